R17 Release 1.2: one make signoff from a clean checkout
=======================================================

Commit ``9ec2a2d`` was cloned into an empty folder with an empty build
folder, with the lock folder beside it, and built with ``make signoff
SIGNOFF_FLAGS=--record``: both levels from their sources to GDS, the
sign-off command on the partition and then the top beside the project's own
checks, and the hand-off views with their read-back. The whole target took
103 minutes, and every part of it passed::

    SIGNOFF PASS tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    tracker 0
    chest 0
    own 0
    views 0

The release runs on the same build, with the lock and the recorded
figures compared::

    SIGNOFF PASS tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts are the same, file for file, as those of R16c, whose power,
slack, electrical and clocks checks ran in scratch builds. The testbench
files are those of release 1.1, which the lock check compares, and every
run of the bench in the design description passed at both levels (bench
19 of 19 at the top).

Layout stages, ECO and recovery::

    tracker  eco: round 1, setup 36.17 ps, hold 9.26 ps, 0 limit violations
    tracker  recover: 3631 cells in all
    tracker  eco: final, setup 25.12 ps, hold 9.26 ps, 0 limit violations, 0 cells added
    chest    eco: round 1, setup 31.93 ps, hold 6.41 ps, 0 limit violations
    chest    recover: 2166 cells in all
    chest    eco: final, setup 30.09 ps, hold 6.41 ps, 0 limit violations, 0 cells added

Own checks of the run::

    PASS slvt_share: 6070 of 127258 standard cells (4.8%, limit 32%), taps and fill not counted
    PASS chains: 67 chains of 353 to 356 flops (limit 400, longest within 5% of the shortest)
    flat-timing: func SS setup WNS 25.1 ps TNS 0.0 ps, hold WNS 25.9 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: func FF setup WNS 243.2 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: shift FF setup WNS 657.4 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps, limit 0 ps: PASS
    shift-separation: least 1706.3 ps (SS, scan_clk_top -> scan_clk_part0), limit 1600 ps
    clock-slew: worst of chest at SS 57.7 ps (func, u_skew0.hold_q[5][15]$_DFFE_PP_/CLK)
    scan-enable: chest SS arrival from 744.6 to 7498.1 ps after the clock edge at the partitions' clock pins
    scan-enable: chest FF arrival from 516.6 to 7247.4 ps after the clock edge at the partitions' clock pins
    scan-enable: PASS
    PASS power_ratio: idle 1.956 mW is 4.58% of full load 42.701 mW (limit 15%)
    PASS ir_sum: 14.19 mV at top VSS is 2.25% of 0.63 V at 1.25 times full load (limit 3%)
    PASS shift_ir: worst window drop 1.66% of 0.63 V (limit 3%)
    views-check: wrapper shift typical: 134 ports, worst difference +2.64 ps at scan_in[48] hold
    views-check: wrapper capture typical: 135 ports, worst difference +2.64 ps at scan_in[48] hold
    views-check: PASS

Power before and after
----------------------

The breakdown of R14 was made again on this build (``make power-breakdown
POWER_BUILD=<R17 build>``). Sign-off's figures at workload and TT:

.. list-table:: Release 1.1 (R13) against release 1.2 (R17), mW
   :header-rows: 1

   * - figure
     - tracker R13
     - tracker R17
     - chest R13
     - chest R17
   * - standard cells (power less macros)
     - 8.797
     - 7.868 (-10.6%)
     - 18.911
     - 16.925 (-10.5%)
   * - clock power
     - 1.167
     - 1.001
     - 4.769
     - 3.629
   * - sequential power
     - 3.054
     - 2.708
     - 7.717
     - 7.434
   * - combinational power
     - 4.577
     - 4.159
     - 6.424
     - 5.863
   * - leakage (with the SRAMs)
     - 0.292
     - 0.282
     - 0.575
     - 0.560
   * - macros
     - 9.322
     - 4.330
     - 91.645
     - 64.923
   * - level power
     - 18.119
     - 12.198
     - 110.555
     - 81.848

The whole block's standard cells draw 48.40 mW against 54.10 mW (-10.5%),
and the whole block 81.85 mW against 110.56 mW. The chest's macro figure
holds the four partitions at their own runs' power.

By cell kind, the partition's clock tree fell from 1.102 to 0.960 mW, its
timing buffers from 0.744 to 0.668 mW and its hold buffers from 0.223 to
0.099 mW. At the top the clock tree fell from 4.315 to 3.506 mW, the
timing buffers from 2.144 to 1.984 mW and the hold buffers from 0.799 to
0.522 mW, while the flops went from 7.717 to 7.434 mW. The hold repair
now puts 8,174 cells at the top, most of them the kit's one-input delay
cells, where it put 4,689 buffers, so the top has 43,658 cells against
40,066.

Standard-cell leakage, from the breakdown's own sessions (mW)::

    level    corner  R13    R17
    tracker  TT      0.035  0.024
    tracker  FF      0.021  0.014
    chest    TT      0.059  0.044
    chest    FF      0.033  0.025

The partition's SRAMs now draw 0.024 and 0.047 mW of internal power
against 2.53 mW each, because their clocks run only in the cycles of an
access. The four skew SRAMs are enabled in 70% of cycles and fell from
2.60 to 1.85 mW each. Each SRAM still carries the fixed 2.0 mW of the
specification's drop budget.

Drop
----

The drop figures rose although the power fell, and all stay within their
limits:

.. list-table:: Static drop, R13 against R17
   :header-rows: 1

   * - figure
     - limit
     - R13
     - R17
   * - top grid, sign-off, workload
     - 1.8%
     - VDD 1.61%, VSS 1.35%
     - VDD 1.51%, VSS 1.68%
   * - partition grid, sign-off, workload
     - 0.6%
     - VDD 0.32%, VSS 0.30%
     - VDD 0.12%, VSS 0.12%
   * - whole hierarchy at 1.25 times full load, own check
     - 3%
     - 2.04% (P3 VDD)
     - 2.25% (top VSS)
   * - worst shift window, own check
     - 3%
     - 1.22% (P3 window)
     - 1.66% (top window)

The shift windows draw about the same power as in R13 (top window
34.36 mW against 34.63 mW over 2 ns), so the change is in where the
current is drawn. The top's worst VSS point lies at (187.1, 179.3) um, at
the north mouth of the central channel. A box of 16 x 12 um there holds
253 cells against 94 in R13: 145 inverters, 62 delay cells and 29 flops.
We have not traced which nets the inverters and delay cells serve, nor
tried to spread them.

Where power is left
-------------------

The breakdown of R17 names what the next round could take:

- The top's LLR output registers (``llr_data_q`` and ``u_merge.llr_data``,
  384 flops, 0.70 mW) load on their valid since R16, but synthesis left
  their enables as multiplexers, so they are still clocked in every cycle.
  The enables come from the partitions' pins.
- The skew buffers hold 1,552 flops with load enables on an ungated clock
  (1.96 mW), most of them per-carrier counters and pointers under eight
  bits an enable.
- Timing buffers take 0.67 mW in each partition and 1.98 mW at the top.

What was not checked
--------------------

The idle and shift figures come from the project's own gate-level runs,
which leave out glitches. The SRAM figures rest on the typical-only views
and are estimates. The recovery pass moves cells by threshold only.

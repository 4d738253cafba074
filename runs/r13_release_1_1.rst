R13 Release 1.1: one make signoff from a clean checkout
=======================================================

Commit ``656fb67`` was cloned into an empty folder with an empty build
folder, with the lock folder beside it, and built with ``make signoff
SIGNOFF_FLAGS=--record``: both levels from their sources to GDS, the
sign-off command on the partition and then the top beside the project's own
checks, and the hand-off views with their read-back. The whole target took
96 minutes, and every part of it passed::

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

The layouts are the same, file for file, as those of R12's last build: the
flow repeats exactly with its thread counts pinned. The release runs
(``signoff run --release``) were made on the same build afterwards.

Layout stages and ECO::

    tracker  eco: round 1, setup 41.01 ps, hold 9.77 ps, 0 limit violations
    tracker  eco: final, setup 41.01 ps, hold 9.77 ps, 0 limit violations, 0 cells added
    chest    eco: round 1, setup 61.39 ps, hold 7.51 ps, 0 limit violations
    chest    eco: final, setup 61.39 ps, hold 7.51 ps, 0 limit violations, 0 cells added

Own checks of the run::

    PASS slvt_share: 10910 of 125298 standard cells (8.7%, limit 32%), taps and fill not counted
    PASS chains: 67 chains of 353 to 356 flops (limit 400, longest within 5% of the shortest)
    flat-timing: func SS setup WNS 41.0 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: func FF setup WNS 269.9 ps TNS 0.0 ps, hold WNS 3.9 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: shift FF setup WNS 759.7 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps, limit 0 ps: PASS
    shift-separation: least 1799.1 ps (SS, scan_clk_part0 -> scan_clk_part1), limit 1600 ps
    clock-slew: worst of chest at SS 47.5 ps (func, clkbuf_2_0_0__13246_/A)
    scan-enable: chest SS arrival from 572.2 to 7315.7 ps after the clock edge at the partitions' clock pins
    scan-enable: chest FF arrival from 433.0 to 7160.2 ps after the clock edge at the partitions' clock pins
    scan-enable: PASS
    PASS power_ratio: idle 2.609 mW is 5.47% of full load 47.734 mW (limit 15%)
    PASS ir_sum: 12.84 mV at P3 VDD is 2.04% of 0.63 V at 1.25 times full load (limit 3%)
    PASS shift_ir: worst window drop 1.22% of 0.63 V (limit 3%)
    views-check: wrapper shift fast: 134 ports, worst difference -2.12 ps at scan_in[38] setup
    views-check: wrapper capture typical: 135 ports, worst difference +2.15 ps at scan_in[41] hold
    views-check: PASS

.. list-table:: Release 1.0 (R10) against release 1.1 (R13)
   :header-rows: 1

   * - figure
     - R10
     - R13
   * - partition setup / hold (sign-off)
     - +14.0 / +7.3 ps
     - +46.0 / +9.4 ps
   * - top setup / hold (sign-off)
     - +77.5 / +6.4 ps
     - +64.0 / +6.3 ps
   * - flat setup / hold
     - +8.1 / +7.7 ps
     - +41.0 / +3.9 ps
   * - cells added by the top's ECO stage
     - 428 (R08)
     - 0
   * - worst test-mode hold before the top's ECO
     - -124.8 ps (R08)
     - +7.5 ps
   * - partition drop VDD / VSS
     - 0.18 / 0.23%
     - 0.32 / 0.30%
   * - top drop VDD / VSS
     - 1.62 / 1.35%
     - 1.61 / 1.35%
   * - hierarchy drop at 1.25 times full load
     - 1.87%
     - 2.04%
   * - worst shift window
     - 1.20%
     - 1.22%
   * - least shift-edge separation
     - 1786 ps
     - 1799 ps
   * - workload power (TT)
     - 110.99 mW
     - 110.56 mW
   * - SLVT share
     - 8.0%
     - 8.7%
   * - die
     - 62,798 um2
     - 62,840 um2

The top's worst sign-off hold is in shift at FF, from ``scan_in[22]`` to
partition 2's scan input, the boundary that the specification names as
the hardest hold in shift. The layout stages repaired it before routing,
but only to +6.3 ps. The flat func FF hold fell to +3.9 ps, within a
partition. The partition's drop rose from 0.18% to 0.32% with its new
layout (limit 0.6%), and the die grew by 42 um2 with the six flops of R11,
which the floorplan sizes from.

What is not checked here: every timing figure through an SRAM, the macros'
power and every drop figure rest on the SRAMs' typical-only views and are
estimates. The three SPEF views of a level are one extraction.

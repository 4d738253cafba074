R20 Release 1.3: one make signoff from a clean checkout
=======================================================

Commit ``f6faf5a`` was cloned into an empty folder with an empty build
folder, with the lock folder beside it, and built with ``make signoff
SIGNOFF_FLAGS=--record``: both levels from their sources to GDS, the
sign-off command on the partition and then the top beside the project's own
checks, and the hand-off views with their read-back. The whole target took
105 minutes, and every part of it passed::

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

The testbench files are those of release 1.1, which the lock check
compares, and every run of the bench in the design description passed at
both levels (bench 19 of 19 at the top).

A first build, of commit ``12a6d10``, failed at the partition::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Placement repair had split the net of the partition's ``scan_en`` port and
put the root clock gate's test enable on it beside the port's buffer. In
R17 a hold cell at the port had hidden the same split, and the new scan
order gave placement repair another net to work on. The ECO stage now gives
every input port whose net meets logic a buffer of its own, in a round that
leaves timing alone, and stops if one is left. In this build it added that
one buffer to the partition and rerouted two nets, and the partition's
figures did not move. The top was laid out again against the partition's
new views, which is why its figures differ from those of the candidates in
R19.

Layout stages, ECO and recovery::

    tracker  eco: round 1, buffer at port scan_en
    tracker  eco: final, setup 22.02 ps, hold 4.47 ps, 0 limit violations, 1 cells added
    chest    eco: round 1, setup 26.54 ps, hold 3.82 ps, 0 limit violations
    chest    eco: final, setup 29.07 ps, hold 3.57 ps, 0 limit violations, 147 cells added
    chest    tree of ring_clk: 13 buffers at its root, mean arrival 550.1 ps against 588.8 ps of clk
    chest    partition u_tracker0: 1 buffers at its clock pin, registers at 581.4 ps against 588.8 ps of the top
    chest    partition u_tracker1: 1 buffers at its clock pin, registers at 602.8 ps against 588.8 ps of the top
    chest    partition u_tracker2: 0 buffers at its clock pin, registers at 581.5 ps against 588.8 ps of the top
    chest    partition u_tracker3: 0 buffers at its clock pin, registers at 580.1 ps against 588.8 ps of the top

Own checks of the run::

    PASS slvt_share: 5920 of 117622 standard cells (5.0%, limit 32%), taps and fill not counted
    PASS chains: 67 chains of 353 to 356 flops (limit 400, longest within 5% of the shortest)
    flat-timing: func SS setup WNS 22.0 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: func FF setup WNS 234.7 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: shift FF setup WNS 683.1 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps, limit 0 ps: PASS
    shift-separation: least 1793.5 ps (SS, scan_clk_part0 -> scan_clk_part1), limit 1600 ps
    clock-slew: worst of chest at SS 43.7 ps (func, u_tracker0/clockgate$_4/CLK)
    PASS power_ratio: idle 1.973 mW is 4.63% of full load 42.664 mW (limit 15%)
    PASS ir_sum: 12.36 mV at top VSS is 1.96% of 0.63 V at 1.25 times full load (limit 3%)
    PASS shift_ir: worst window drop 1.42% of 0.63 V (limit 3%)
    views-check: wrapper shift slow: 134 ports, worst difference +2.02 ps at scan_in[18] hold
    views-check: PASS

Hold cells before and after
---------------------------

R18's classes, on the routed layouts of R17 and R20 (R20 timed on the
flow's own extraction at FF):

.. list-table:: Hold cells by the path that they serve
   :header-rows: 1

   * - level
     - class
     - R17 cells
     - R20 cells
     - R20 ends that meet hold routed without their chain
   * - top
     - scan step
     - 6,387
     - 154
     - 132 of 146
   * - top
     - flop to flop inside the top
     - 1,169
     - 967
     - 339 of 455
   * - top
     - input ports
     - 426
     - 419
     - 0 of 136
   * - top
     - ``scan_in`` ports
     - 168
     - 144
     - 5 of 26
   * - top
     - between the levels, and ``scan_en``
     - 36
     - 15
     - none timed
   * - top
     - all
     - 8,186
     - 1,699
     - 476 of 763
   * - partition
     - scan step
     - 737
     - 5
     - 4 of 5
   * - partition
     - flop to flop inside the partition
     - 266
     - 99
     - 24 of 24
   * - partition
     - input ports
     - 267
     - 215
     - 8 of 206
   * - partition
     - all
     - 1,270
     - 319
     - 36 of 235

The ends that still meet hold without their chains are those whose chains
the ECO added to bring them from under 2 ps to 6 ps, and those that the
tree stage mended on estimated wires which routing then made faster.
Input ports keep their chains in full: the derate on a tree of 340 ps
at FF against a reference register on another branch sets their need
(R18).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R17
     - R20
   * - top cells: after synthesis, added by layout, routed
     - 30,064, 13,594, 43,658
     - 30,064, 7,414, 37,478
   * - partition cells: after synthesis, added by layout, routed
     - 18,058, 2,842, 20,900
     - 18,058, 1,978, 20,036
   * - top standard-cell area
     - 7,438.6 um2
     - 7,099.0 um2
   * - setup at func SS, sign-off: partition, top, flat
     - +31.5, +28.8, +25.1 ps
     - +27.7, +25.0, +22.0 ps
   * - hold, sign-off: partition, top, flat
     - +8.7, +5.2, +4.2 ps
     - +3.3, +2.3, +3.6 ps
   * - standard-cell power at workload, TT: partition, top
     - 7.868, 16.925 mW
     - 7.865, 16.915 mW
   * - standard-cell leakage, TT (sign-off's power check): partition, top
     - 0.02377, 0.04449 mW
     - 0.02336, 0.04417 mW
   * - top drop at workload, VDD and VSS
     - 1.51%, 1.68%
     - 1.26%, 1.47%
   * - partition drop at workload, VDD and VSS
     - 0.12%, 0.12%
     - 0.14%, 0.15%
   * - drop of the hierarchy at 1.25 times full load (own check)
     - 2.25% (top VSS)
     - 1.96% (top VSS)
   * - worst shift window (own check)
     - 1.66% (top window)
     - 1.42% (top window)
   * - clock slew at SS, worst pin of any tree
     - 57.7 ps
     - 43.7 ps
   * - least shift-edge separation at SS
     - 1,706.3 ps (top to P0)
     - 1,793.5 ps (P0 to P1), top to P0 1,811.6 ps
   * - idle against full load
     - 4.58%
     - 4.63%
   * - SLVT share over all levels
     - 4.8%
     - 5.0%

The top's worst drop is still at (187.1, 179.3) um, the north mouth of
the central channel, now 10.3 mV against 11.7 mV, and the worst shift
window peaks at the same place (8.92 mV at top VSS in the top's window,
which draws 33.55 mW over 2 ns against 34.36 mW in R17).

Every target of release 1.3 is met but one. The worst shift window drops
1.42% against the 1.4% aimed at (the specification allows 3%). Only the
removal of hold cells acted on it, so the item stands in
``signoff/pending`` as open, not as a miss after three attempts. The
standard-cell power meets its target of no more than R17 by 0.003 mW in
the partition and 0.010 mW at the top.

What was not checked
--------------------

The idle and shift figures come from the project's own gate-level runs,
which leave out glitches. The SRAM figures rest on the typical-only views
and are estimates. The hold census of R20 uses the flow's extraction, not
sign-off's.

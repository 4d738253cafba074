R22 Release 1.3 built again with the channel grid
=================================================

Commit ``f543ca8``, the grid fix of R21 on top of R20's commit, was cloned
into an empty folder with an empty build folder, with the lock folder
beside it, and built with ``make signoff SIGNOFF_FLAGS=--record``: both
levels from their sources to GDS, the sign-off command on the partition
and then the top beside the project's own checks, and the hand-off views
with their read-back. The whole target took 108 minutes, and every part
of it passed::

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
both levels (bench 13 of 13 at the partition, 19 of 19 at the top). The
clone's ``signoff/pending`` still held the project's own row for the
shift-window aim, which the sign-off command does not read; the commit
that lands this record empties it and changes no input of the build.

The partition came out as in R20, to the byte: its final layout, its
ECO line and its sign-off figures are R20's. The top's final layout is the
one that R21's scratch layout gave, to the byte, since the top's inputs
are the same.

Layout stages, ECO and recovery::

    tracker  eco: round 1, buffer at port scan_en
    tracker  eco: final, setup 22.02 ps, hold 4.47 ps, 0 limit violations, 1 cells added
    chest    eco: round 1, setup 25.95 ps, hold 3.64 ps, 0 limit violations
    chest    eco: final, setup 25.96 ps, hold 3.64 ps, 0 limit violations, 155 cells added
    chest    tree of ring_clk: 13 buffers at its root, mean arrival 550.1 ps against 588.8 ps of clk
    chest    partition u_tracker0: 1 buffers at its clock pin, registers at 581.4 ps against 588.8 ps of the top
    chest    partition u_tracker1: 1 buffers at its clock pin, registers at 602.8 ps against 588.8 ps of the top
    chest    partition u_tracker2: 0 buffers at its clock pin, registers at 581.5 ps against 588.8 ps of the top
    chest    partition u_tracker3: 0 buffers at its clock pin, registers at 580.1 ps against 588.8 ps of the top
    chest    scan stitch: 12455 flops in 35 chains of 355 to 356, 3 lockup latches

Own checks of the run::

    PASS slvt_share: 5905 of 117603 standard cells (5.0%, limit 32%), taps and fill not counted
    PASS chains: 67 chains of 353 to 356 flops (limit 400, longest within 5% of the shortest)
    flat-timing: func SS setup WNS 22.0 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: func FF setup WNS 242.4 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: shift FF setup WNS 676.7 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps, limit 0 ps: PASS
    shift-separation: least 1792.1 ps (SS, scan_clk_part0 -> scan_clk_part1), limit 1600 ps
    clock-slew: worst of chest at SS 43.7 ps (func, u_tracker0/clockgate$_4/CLK)
    PASS power_ratio: idle 1.970 mW is 4.62% of full load 42.668 mW (limit 15%)
    PASS ir_sum: 10.11 mV at P3 VDD is 1.60% of 0.63 V at 1.25 times full load (limit 3%)
      top window (scan_clk_top): 33.56 mW over 2.0 ns (propagated bound 29.93 mW), worst 6.44 mV at top VSS (1.02%)
      part0 window (scan_clk_part0): 16.34 mW over 2.0 ns (propagated bound 33.57 mW), worst 6.71 mV at P0 VSS (1.06%)
      part1 window (scan_clk_part1): 21.67 mW over 2.0 ns (propagated bound 33.56 mW), worst 6.99 mV at P1 VDD (1.11%)
      part2 window (scan_clk_part2): 16.45 mW over 2.0 ns (propagated bound 33.57 mW), worst 7.27 mV at P2 VDD (1.15%)
      part3 window (scan_clk_part3): 16.39 mW over 2.0 ns (propagated bound 33.56 mW), worst 7.54 mV at P3 VDD (1.20%)
    PASS shift_ir: worst window drop 1.20% of 0.63 V (limit 3%)
    views-check: wrapper shift slow: 134 ports, worst difference +1.90 ps at scan_in[18] hold
    views-check: PASS

Hold cells before and after
---------------------------

R18's classes at the top, on the routed layouts of R17, R20 and R22 (R20
and R22 timed on the flow's own extraction at FF, with the scratch census
scripts of R18). The partition's layout is R20's, so its table in R20
holds for R22 too (319 cells).

.. list-table:: Hold cells at the top by the path that they serve
   :header-rows: 1

   * - class
     - R17 cells
     - R20 cells
     - R22 cells
     - R22 ends that meet hold routed without their chain
   * - scan step
     - 6,387
     - 154
     - 162
     - 137 of 149
   * - flop to flop inside the top
     - 1,169
     - 967
     - 986
     - 339 of 459
   * - input ports
     - 426
     - 419
     - 398
     - 0 of 136
   * - ``scan_in`` ports
     - 168
     - 144
     - 142
     - 6 of 26
   * - between the levels, and ``scan_en``
     - 36
     - 15
     - 15
     - none timed
   * - all
     - 8,186
     - 1,699
     - 1,703
     - 482 of 770

The grid moved the top's hold cells by a few in each class and left their
causes as R20 found them.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R17 (release 1.2)
     - R20 (first build of 1.3)
     - R22 (release 1.3)
   * - hold cells: top, partition
     - 8,186, 1,270
     - 1,699, 319
     - 1,703, 319
   * - top cells: after synthesis, added by layout, routed
     - 30,064, 13,594, 43,658
     - 30,064, 7,414, 37,478
     - 30,064, 7,395, 37,459
   * - top standard-cell area
     - 7,438.6 um2
     - 7,099.0 um2
     - 7,098.2 um2
   * - setup at func SS, sign-off: partition, top, flat
     - +31.5, +28.8, +25.1 ps
     - +27.7, +25.0, +22.0 ps
     - +27.7, +21.9, +22.0 ps
   * - hold, sign-off: partition, top, flat
     - +8.7, +5.2, +4.2 ps
     - +3.3, +2.3, +3.6 ps
     - +3.3, +2.3, +3.7 ps
   * - standard-cell power at workload, TT: partition, top
     - 7.868, 16.925 mW
     - 7.865, 16.915 mW
     - 7.865, 16.920 mW
   * - standard-cell leakage, TT (sign-off's power check): partition, top
     - 0.02377, 0.04449 mW
     - 0.02336, 0.04417 mW
     - 0.02336, 0.04410 mW
   * - top drop at workload, VDD and VSS
     - 1.51%, 1.68%
     - 1.26%, 1.47%
     - 1.12%, 0.91%
   * - partition drop at workload, VDD and VSS
     - 0.12%, 0.12%
     - 0.14%, 0.15%
     - 0.14%, 0.15%
   * - drop of the hierarchy at 1.25 times full load (own check)
     - 2.25% (top VSS)
     - 1.96% (top VSS)
     - 1.60% (P3 VDD)
   * - worst shift window (own check)
     - 1.66% (top window)
     - 1.42% (top window)
     - 1.20% (P3 window); top window 1.02%
   * - clock slew at SS, worst pin of any tree
     - 57.7 ps
     - 43.7 ps
     - 43.7 ps
   * - least shift-edge separation at SS
     - 1,706.3 ps (top to P0)
     - 1,793.5 ps (P0 to P1)
     - 1,792.1 ps (P0 to P1), top to P0 1,814.0 ps
   * - idle against full load
     - 4.58%
     - 4.63%
     - 4.62%
   * - SLVT share over all levels
     - 4.8%
     - 5.0%
     - 5.0%
   * - views read back, worst difference
     - 2.64 ps
     - 2.02 ps
     - 1.90 ps

The top's worst drop at workload is now at partition 3's supply pins
(7.81 mV on VDD at (243.6, 55.2) um) and on VSS at partition 0's
(6.38 mV). The channel's mouth no longer sets either. In the top's shift
window the worst point moved to the north-west corner of the skew strip,
(47.8, 193.9) um, the die corner farthest from a bump of its rail. The
worst shift window is now partition 3's, whose figures did not change,
since the partition did not.

Every target of release 1.3 is met: hold cells at the top 1,703 against
R13's 4,689 and in the partition 319 against R17's 1,270; the top's area
under R17's; hold met at each level and flat; the top's drop at most 1.6%
on each rail, the hierarchy at most 2.1%, every shift window at most 1.4%;
clock slew at most 50 ps at SS; adjacent shift edges at least 1.75 ns
apart; standard-cell power and leakage at each level no higher than R17's
(the top by 0.005 mW); idle at most 15%; setup at least +20 ps at func SS
at each level (the top by 1.9 ps); SLVT at most 32%; the chains, the
throughput and the die.

What was not checked
--------------------

The idle and shift figures come from the project's own gate-level runs,
which leave out glitches. The SRAM figures rest on the typical-only views
and are estimates. The hold census of R22 uses the flow's extraction, not
sign-off's, and covers the top only, since the partition is R20's.

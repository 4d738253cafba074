Helvite-CHEST releases
======================

A release of Helvite-CHEST is one commit, built by one ``make signoff``
from a clean checkout with an empty build folder and the lock folder
beside it. Every part of that run must pass: SIGNOFF PASS at each level,
the project's own checks, and the hand-off views with their read-back.
``signoff run --release`` on the same build then compares the lock and the
figures that the clean run recorded. From release 1.4 one commit carries
two products, the 32-carrier build (``LANES`` = 2, levels ``tracker`` and
``chest``) and the 16-carrier build (``LANES`` = 1, levels ``tracker16``
and ``chest16``), and each build is signed off on its own.

Figures that rest on the SRAMs' typical-only views (paths through a macro,
macro power, the partition's views at the top, every drop figure) are
estimates in every release.

Release 1.6
-----------

Release 1.6 mends two faults of the RTL and lays both builds out again. It
is the build of commit ``f2808db`` (run record R31): one clean checkout,
with ``make signoff`` and ``make signoff LANES=1``, gave SIGNOFF PASS at
``tracker``, ``chest``, ``tracker16`` and ``chest16``, and every own
check, both sets of hand-off views and their read-back passed.
``signoff run --release`` on that build gave SIGNOFF PASS at all four
levels. The first build, at ``b1f5878`` (R30), failed the own feed-point
check at both tops, because the dies had grown, and R31 carries the new
feed points.

What changed:

- The skew buffer's write queue holds eight words, and the lane's room
  falls once more than six words wait. With four words, partitions whose
  symbols start at an offset from one another kept 2,560, 2,136 and 2,561
  REs per 1000 cycles at offsets of 5, 52 and 125 cycles, because
  ``smp_ready`` is the AND of the four lanes' room and their low phases
  added up (design review R8). The bench run ``workload_offset`` now
  measures 2,986, 2,985 and 2,985 at two lanes and 1,493 at one.
- The top has 40 scan chains at two lanes and 43 at one, so the scan bus
  is 72 and 75 bits wide, because the queues add 1,676 flops to the top
  (design review J1).
- Every functional assertion is armed once a reset has lasted eight
  cycles, and ``test_mode`` disarms it until the next such reset, so no
  assertion fails in shift, in capture or before the reset after a test
  (design review J2, bench run ``scan_entry``).
- The die is derived from the synthesized cells as before, and grew to
  319.0 x 199.3 um (63,570 um2) and 262.2 x 164.2 um (43,047 um2) at one
  lane, inside both die goals. The partitions are 96.2 x 76.7 um and
  78.3 x 58.9 um.

The RTL of the partition changed in its assertions only, but synthesis
took another route through the same logic and gave 4 cells fewer at two
lanes (R30). The routed netlists were not compared with release 1.5's,
since the top's logic changed. Sign-off's RTL and equivalence checks
prove each level's netlists against the RTL.

The metal-only ECO stage stays in the tree, with its change files A and B
and their sign-off configurations. They were qualified on release 1.5's
bases (commit ``53d8278``, stage at ``bc08fff``, R29) and were not run on
release 1.6's bases. Release 1.6 uses no change.

Release 1.5
-----------

Release 1.5 puts spare cells into the base layers of both builds and adds
a metal-only ECO stage. It is the build of commit ``53d8278`` (run record
R29): one clean checkout, with ``make signoff`` and ``make signoff
LANES=1``, gave SIGNOFF PASS at ``tracker``, ``chest``, ``tracker16`` and
``chest16``, and every own check, both sets of hand-off views and their
read-back passed. ``signoff run --release`` on that build gave SIGNOFF
PASS at all four levels. The RTL stays frozen at ``5fc3a4c``. The first
build of the release, at ``75cb3f1`` (R28), failed sign-off's electrical
check at the 16-carrier top, and R29 carries the fix.

What changed:

- Every level carries spare groups of 16 cells (Helvite-CHEST
  specification, Spare cells), found by query on the layout and placed
  after global placement: 17 groups at ``tracker``, 65 at ``chest``, 13
  at ``tracker16`` and 50 at ``chest16``. Each stage after placement checks
  every spare's master, place and ties (R26).
- The metal-only ECO stage ``flow/metal_eco.tcl`` applies a change file
  to a routed base with spares only, and stops on a start other than the
  base's recorded digest, on a target that matches nothing and on a gate
  with no spare in reach (R27). It is qualified by two change files on
  both tops (R29). Release 1.5 uses no change.
- The 16-carrier top's clock stage reads its own partition's view for the
  partition's insertion delay, where it had read the 32-carrier
  partition's view (R26, design review H1).
- The ECO and the power recovery check data slews at SS in a session of
  one mode and corner, 5% under the kit's limit, since the session of
  every mode and corner read recovered cells at their old slews (R28,
  design review H4).
- The own shift-edge and ``scan_en`` checks and the floorplan check leave
  the spares out (design review H2).

The synthesized netlists of both builds are those of release 1.4, and the
routed netlists are equal to release 1.4's register by register, in the
functional mode, with the spare flops and clock gates as the only
registers without a partner (``tools/release_equivalence.mk``, R29).

Release 1.4
-----------

Release 1.4 adds the 16-carrier build from the same sources as the
32-carrier one. It is the build of commit ``b3ca5d0`` (run record R25):
one clean checkout, with ``make signoff`` for the 32-carrier build and
``make signoff LANES=1`` for the 16-carrier build, gave SIGNOFF PASS at
``tracker``, ``chest``, ``tracker16`` and ``chest16``, and every own
check, both sets of hand-off views and their read-back passed.
``signoff run --release`` on that build gave SIGNOFF PASS at all four
levels. The RTL of both builds is frozen at ``5fc3a4c``, the last RTL
change before the first full pass of the 16-carrier build (R23). The
first build of the release, at ``5b9961d`` (R24), passed sign-off at all
four levels but failed the 16-carrier flat timing and missed release
1.3's clock-slew aim at the 32-carrier top, and R25 carries the fixes.

What changed for the 16-carrier build:

- The channel and tracked stores use the wrapper ``sram_128x64`` on one
  fakeram7_128x64, and each skew buffer uses ``sram_128x128``, two of these
  macros at one address (low and high 64 bits). The build has 16 macros:
  two per skew buffer at the top, stacked in the west column, and two in
  each partition. The units take their wrapper from ``LANES``.
- The project has its own model of the fakeram7_128x64, written from the
  macro's view, since the kit's Verilog for it is an empty stub. Every
  file list names all four wrappers and all three SRAM models, because the
  simulator elaborates the branches of a generate that are not taken.
- The number of the top's scan chains follows ``LANES`` in the package:
  35 at two lanes (a 67-bit scan bus) and 37 at one lane (69 bits). The
  partition keeps 8 chains in both builds.
- The flow builds either product from one set of scripts, into
  ``build/tracker16`` and ``build/chest16`` for the 16-carrier build, and
  takes its chain counts from the package at the build's lane count.
- The 16-carrier hand-off views carry the suffix 16 in their file names
  (``tracker16.lef``, ``chest16_slow.lib``, ``chest16.v``) and in the
  library names of every Liberty view.
- The drop budget of the 16-carrier build is split as 2.0% for the top and
  0.4% for each partition at workload (design review, D3).

What changed for both builds:

- The offset of the top's M5 straps is computed from the channels between
  partition columns (Helvite-CHEST specification, Bumps and power grid).
  For the 32-carrier floorplan it comes out at 1.3 um, the hand-set value
  of release 1.3. On the RTL of release 1.3 the flow's 32-carrier
  synthesis, unit areas, plans, floorplans and bump lists came out
  byte-identical to release 1.3's.
- The own summary check counts the M5 and M6 straps of each rail in each
  channel and fails where a channel holds fewer than fit. It passes on
  release 1.3's layout and fails on R20's, whose hand-set 0.3 um offset
  left each central channel with one VSS strap of two::

      FAIL straps: u_tracker0-u_tracker1 M6 VSS 1 VDD 1 of 1, u_tracker0-u_tracker2 M5 VSS 1 VDD 2 of 2, u_tracker1-u_tracker3 M5 VSS 1 VDD 2 of 2, u_tracker2-u_tracker3 M6 VSS 1 VDD 1 of 1 (planned: as many as fit with 1.0 um to each 1.08 um halo)

- The sign-off configurations keep the rules that both builds share in a
  file of rules per level, so each level's configuration holds only its
  design, files, macros and bump feed points.
- Fill takes the macros' half-density strips out first, so it closes
  every row, and the floorplan cuts a strip at any tap column under it
  (R23, design review E1 and E2).
- The ECO gives each hold end that repair leaves under its margin a
  buffer at its pin (R23, design review E5).
- The ECO reads the clock slews on the written parasitics and gives a
  clock buffer the next size where its net passes the leaves' limit of
  48 ps (R24, design review E8).
- Flat timing keeps the port budgets' reference at the top's own
  registers (R24, design review E9).
- The 32-carrier top's bump feed points are generated again from its
  floorplan, and an own check compares each top's configuration with its
  floorplan's feed points (R23, design review E6).
- The bump array may move in x by whole mesh pitches, set from each
  build's drop solve. The 32-carrier array stays centred, and the
  16-carrier array moves 16.2 um west (design review E4).

The new wrappers and model enter the 32-carrier file lists too, so the
inputs of the released levels change. The generate branches put the
SRAM macros and their clock gates one scope deeper, so the 32-carrier
netlists differ from release 1.3's in those names. The equivalence
checker proves both levels equal to release 1.3's, register by register,
the top flat with its partitions (R23, R25), and the build is signed off
again.

Release 1.3
-----------

Release 1.3 is the build of commit ``f543ca8``, whose ``make signoff`` from
a clean checkout gave SIGNOFF PASS at both levels (R22), with the hand-off
views and their read-back inside the same run. ``signoff run --release``
on that build gave SIGNOFF PASS at ``tracker`` (28 checks) and at
``chest`` (30 checks), with the lock and the recorded figures compared.
The RTL and the testbench are those of release 1.2. The first build of
release 1.3, commit ``f6faf5a`` (R20), passed sign-off as well but missed
the aim for the worst shift window (1.42% against 1.4%). R21 traced that
miss to the central channel's grid, and R22 is release 1.3 built again
with the grid fixed.

Release 1.3 took back, at their causes, the cells and margins that
release 1.2 had spent (R18, R19):

- Scan chains are stitched one clock gate at a time. A scan step between
  two gates' branches is timed with the derate on both, with no pessimism
  removed, and took a hold cell in nearly every case: 5,642 of the top's
  hold cells in R17 sat on scan inputs. The top now has 158 such steps
  instead of 7,612 (specification, Test).
- Hold is repaired to the margin that sign-off needs. The tree and
  global-route stages mend only ends that miss, without padding, and the
  ECO brings ends under 2 ps on extracted wires to 6 ps. The old margins
  had put hold cells on 5,223 ends at the top that met hold routed without
  them (specification, Budgets).
- The clock tree's leaves are built to 48 ps and every buffer of a tree is
  sized until no pin of its net is over 43 ps on estimated wires. The
  ring's tree in test modes leads the core's by 50 ps on estimates, and
  each partition's clock pin is buffered until its registers' mean meets
  the top's (specification, Clocks and modes).
- The ECO gives a buffer to any input port whose net meets logic, which a
  first build of release 1.3 failed at the partition's ``scan_en`` (R20).
- The top's M5 straps start 1.3 um into the core, so that the central
  channel holds two straps of each rail. At 0.3 um the VSS strap beside P0
  fell at the edge of P0's halo and was left out, and the top's worst drop
  and its shift window peaked where that strap ended, at the channel's
  north mouth (R21).

.. list-table:: Release 1.3 (R22) against its aims and release 1.2 (R17)
   :header-rows: 1

   * - target
     - limit
     - release 1.3 (R22)
     - release 1.2 (R17)
   * - hold cells (layout stages)
     - top under R13's 4,689, partition no more than R17's
     - top 1,703, partition 319
     - 8,186 / 1,270
   * - cells added by the layout stages
     - none
     - top 7,395 (37,459 routed from 30,064), partition 1,978 (20,036
       from 18,058)
     - 13,594 / 2,842
   * - the top's standard-cell area
     - under R17's
     - 7,098.2 um2
     - 7,438.6 um2
   * - setup at func SS, partition, top, flat
     - at least +20 ps at each level, flat at least 0
     - +27.7, +21.9, +22.0 ps
     - +31.5, +28.8, +25.1 ps
   * - hold, partition, top, flat
     - at least 0
     - +3.3, +2.3, +3.7 ps
     - +8.7, +5.2, +4.2 ps
   * - standard-cell power at workload, TT
     - no higher than release 1.2 at each level
     - partition 7.865 mW, top 16.920 mW
     - 7.868 / 16.925 mW
   * - standard-cell leakage, TT
     - no higher than release 1.2
     - partition 0.02336 mW, top 0.04410 mW
     - 0.02377 / 0.04449 mW
   * - static IR, top, at workload
     - at most 1.6% on each rail
     - VDD 1.12%, VSS 0.91%
     - VDD 1.51%, VSS 1.68%
   * - IR of the hierarchy at 1.25 x full load
     - at most 2.1%
     - 1.60% (P3 VDD)
     - 2.25%
   * - shift-window IR, every window
     - at most 1.4%
     - 1.20% (P3 window), top window 1.02%
     - 1.66%
   * - clock-network slew at SS
     - at most 50 ps
     - 43.7 ps
     - 57.7 ps
   * - adjacent shift edges at the flops
     - at least 1.75 ns
     - 1.792 ns (P0 to P1, SS), top to P0 1.814 ns
     - 1.706 ns

Release 1.3 met the target of no more standard-cell power than release
1.2 by 0.003 mW in the partition and 0.005 mW at the top. The hold cells
that it removed drew little at workload (0.13 mW at the top, R18), and
the sharper clock leaves spent about as much in the clock trees. The grid
fix of R21 cost the top 0.005 mW and 3.1 ps of setup against R20, as its
routing went round the moved straps.

Release 1.2
-----------

Release 1.2 is the build of commit ``9ec2a2d``, whose ``make signoff`` from
a clean checkout gave SIGNOFF PASS at both levels (R17), with the hand-off
views and their read-back inside the same run. ``signoff run --release``
on that build gave SIGNOFF PASS at ``tracker`` (28 checks) and at
``chest`` (30 checks). The testbench is the one that signed off release
1.1.

Release 1.2 cut the standard-cell power by about 10.5% at both levels
against release 1.1 (partition 8.797 to 7.868 mW, top 18.911 to
16.925 mW at workload and TT), and the whole block from 110.56 to
81.85 mW. The power was recovered at its causes, each measured by
sign-off's power check on a routed layout:

- Synthesis gives one clock gate to up to 128 bits of an enable. Gates of
  13 to 15 bits had put 699 gates on the top's ungated tree (R14, R15).
- The pipeline's data registers load only when their stage holds an RE,
  so synthesis gates them in empty slots (specification, Pipeline).
- Each SRAM is clocked through a gate on its chip enable, since the
  macros' views charge clock energy on every edge (specification,
  Memories). This cut the macro power, not the standard-cell power.
- The ECO stage ends with a recovery pass that moves logic cells with
  setup slack one threshold up, and hold repair may use the kit's delay
  cells (R15).

The saving lies only about 0.5 points under the target of 10% below
release 1.1 at both levels (R16, R17). Most of it is in the clock: gates
of up to 128 bits, the stage enables and the SRAM gates. The hold repair
of release 1.2 put 8,186 cells at the top, most of them on scan steps,
which release 1.3 took back.

Release 1.1
-----------

Release 1.1 is the build of commit ``656fb67``, whose ``make signoff`` from
a clean checkout passed in every part (R13). ``signoff run --release`` on
that build gave SIGNOFF PASS at ``tracker`` (28 checks) and at ``chest``
(30 checks). It changed these against release 1.0:

- Each update lane of the partition has its own decision-level registers,
  since a select shared by both lanes set the partition's worst setup
  path (R11). The partition's setup at func SS rose from +14.0 to
  +46.0 ps.
- Placement, the repair after the clock tree and the routing repairs time
  the func, shift and capture modes, with the flow constraints kept as a
  fourth mode (R12). Hold between the staggered scan clocks is therefore
  repaired in the layout stages, and the top's ECO added no cell, where
  it had added 428 (R08).
- ``scan_en`` is timed in both test modes, in a window 8.2 to 8.9 ns after
  the mean arrival of ``scan_clk_top``, with a multicycle path of 2 to the
  partitions' clocks (specification, Scan enable timing). Shift is timed
  with ``scan_en`` switching, as capture is.
- The top has Liberty views of its own for shift and capture, and the
  read-back times them in a chip-level wrapper against the top's own STA.

.. list-table:: Release 1.0 (R10) against release 1.1 (R13)
   :header-rows: 1

   * - figure
     - R10
     - R13
   * - setup / hold, partition (sign-off)
     - +14.0 / +7.3 ps
     - +46.0 / +9.4 ps
   * - setup / hold, top (sign-off)
     - +77.5 / +6.4 ps
     - +64.0 / +6.3 ps
   * - setup / hold, flat
     - +8.1 / +7.7 ps
     - +41.0 / +3.9 ps
   * - drop at workload, top VDD / VSS
     - 1.62 / 1.35%
     - 1.61 / 1.35%
   * - drop at workload, partition VDD / VSS
     - 0.18 / 0.23%
     - 0.32 / 0.30%
   * - drop of the hierarchy at 1.25 times full load
     - 1.87%
     - 2.04%
   * - worst shift window
     - 1.20%
     - 1.22%
   * - workload power (TT)
     - 110.99 mW
     - 110.56 mW
   * - die
     - 62,798 um2
     - 62,840 um2

Release 1.0
-----------

Release 1.0 is the build of commit ``6fad7db``, the first ``make signoff``
from a clean checkout (R10). It gave SIGNOFF PASS at both levels, and the
release runs on the same build gave SIGNOFF PASS at ``tracker`` (28
checks) and ``chest`` (30 checks). It holds the single bump array of
6 x 4 bumps (R07) and the clock structure of R08, and its shift-window
power comes from gate-level shift runs (R09).

The hand-off views failed in that run with every file missing, because
the views and their read-back ran side by side as two goals of one make.
Commit ``3327ab2`` runs them one after the other, and the views and their
read-back then passed on the same build, since the fix touches no build
input.

Known weaknesses
----------------

These are the weaknesses that we know of. The first group is new with
release 1.6.

- The standard-cell power at workload misses release 1.3's aim of the last
  release's within 1% at both 32-carrier levels: the partition is 1.7%
  and the top 2.8% above release 1.5 (R31). The top carries the larger
  skew queues, and the partition's ECO added 116 cells where release
  1.5's added one.
- The bench measures full load at three offsets between the partitions
  (5, 52 and 125 cycles). No run or proof covers every offset.
- The 16-carrier top's VSS drop at workload is 1.89% against 2.0% (R31),
  and the 16-carrier partition keeps +2.8 ps of hold at FF.
- The die follows the synthesized cells, so an RTL change that grows a
  level moves the bump array, and the feed points in the tops' sign-off
  configurations must be written again from the floorplan's bump list.
  Only the own feed-point check finds a stale one (R30), since sign-off's
  drop check passed on the old points.
- The partition's synthesized netlist differs from release 1.5's by four
  cells, and the routed netlists of release 1.6 were not compared with
  release 1.5's. Each is proved against the RTL by sign-off.
- The metal-only changes A and B were qualified on release 1.5's bases
  and were not run on release 1.6's.

The weaknesses new with release 1.5:

- The tops' spares come to about 2.7% of their routed cells against the
  plan's 1.5%, because their row area is strips round the partitions and
  macros, and the reach alone sets the count. By area they are 1.7% of the
  top's cells.
- Groups that had to go into a pin strip are legalized with the design
  and spread up to 44 um (one at ``chest16``, three at ``chest``), so
  their cells are farther from the group's point than the reach assumes.
- The sessions that time every mode and corner together read cells that
  the power recovery swapped at their old slews (R28). Only the data slew
  is checked again in a session of one mode and corner. Setup and hold
  after the recovery still come from the joint session, and sign-off has
  read them within a few ps so far.
- Every cell pin is on M1, so a metal-only change always rewires M1, and
  the frozen check keeps the base layers and placement but not M1.
- The metal-only stage's end check (no cell added, removed, moved or
  resized) was not seen to fail, because no change file can move a cell.
  It compares the same digest that the moved-fill case failed.
- The metal-only stage does not repair clock slew. Half of a clock gate's
  48 registers on one spare BUFx6f reached 70.1 ps at SS (R29's first
  change A), so a split now moves the share of the loads that its change
  file gives, and that share is chosen by the block owner, not computed.
- A change moves clocks and wires beyond its targets. At the 16-carrier
  top change A raised the thinnest ends that it took, but the worst hold
  at FF fell from +7.0 to +4.2 ps on a scan step that it did not list
  (R29).
- A group's two HB1xp67 spares are named with their kind and an index,
  ``hold10`` and ``hold11``, which reads as one number.
- The equivalence with release 1.4 pairs registers one to one and lets the
  spare flops and clock gates stand unpaired by count, because the
  checker's key for unread registers needs free registers.

The weaknesses new with release 1.4:

- The 16-carrier hand-off views are named apart in their files, but their
  cells keep the module names ``chest`` and ``tracker``. A chip that holds
  both products would load two cells of each name, so its netlists,
  abstracts and Liberty views could not be read together without
  renaming.
- At one lane each skew buffer is two macros stacked in the west column,
  at the column's ends, so the west column holds eight macros over one
  bump of the seven-bump rail. The bump array sits 16.2 um west of the
  centre to serve them, and the 16-carrier top's VSS drop at workload is
  1.80% against 2.0% (R25), the nearest of its figures to a limit. The
  move was chosen from four own drop solves on one layout, not from a
  search, and the stacks were not moved toward the bump.
- The 32-carrier top's clock slew is 49.6 ps at SS against release 1.3's
  aim of 50 ps, on one gate's 48 registers behind the largest clock
  buffer, and its shift-edge separation is 1,760.5 ps against the aim of
  1,750 ps (R25). Both lost margin when the renamed macros moved the
  layout.
- The ECO times on its session's own extraction, which gave a long clock
  net half the slew that the written parasitics and sign-off's extraction
  give (R24). Only the clock-slew step reads the written parasitics.
- The 16-carrier partition's ECO added 171 hold cells and the 32-carrier
  partition's 292, since their routed hold fell under the 2 ps margin and
  the repair pads ends to 6 ps. The tops' ECOs added none.
- The project's model of the fakeram7_128x64 is written from the macro's
  view, because the kit's Verilog for it is an empty stub. The bench at one
  lane therefore checks the design against our reading of the macro, not
  against a model from its maker.
- The 32-carrier file lists name the 128-word wrappers and their model,
  which that build does not use, because the simulator elaborates the
  branches of a generate that are not taken.
- The offset of the top's M5 straps is computed, but the M6 straps keep a
  fixed offset of 0.513 um. The strap check counts the M6 straps in the
  channels between partition rows and fails a short channel, but the flow
  does not move them.
- The strap check counts a strap only where it runs along at least 90% of
  the channel, and it takes the halo and clearance from the flow's
  settings. It looks at the channels between partitions only, so a strap
  that the grid generator drops elsewhere at a halo's edge is still found
  only by the drop checks. The generator gives no warning that the flow
  reads.
- ``make ci`` runs the bench with coverage and mutants at both lane
  counts, but the layout steps (placement, equivalence, early sign-off,
  floorplan check) for the 32-carrier levels only. The 16-carrier layout
  is checked by its own ``make signoff LANES=1``.
- Flat timing chooses the port budgets' reference among the top's own
  registers with a copy of the constraints' rule in the flat session
  (R24), and takes the register arrivals from the sign-off command's own
  SDC procedures.

The weaknesses carried from earlier releases:

- Hold margins are thinner than in release 1.2, because the layout stages
  no longer pad hold and the ECO aims only 6 ps past its 2 ps margin. In
  release 1.4 the 32-carrier top keeps +2.6 ps at FF, the 16-carrier top
  +5.2 ps and the partitions +8.3 and +8.0 ps, each on top of the 8 ps
  hold uncertainty (R25).
- In R10 and before, sign-off's STA timed no flop behind a clock gate in
  shift, because ``scan_en`` held at 1 by case analysis makes STA drop the
  rising arc of the kit's clock gate. Shift is now timed with ``scan_en``
  switching, which also times the functional paths on the scan clocks
  (more than shift needs). A chip's STA of shift must do the same
  (integration notes, Scan enable).
- The multicycle path of 2 from ``scan_en`` to the partitions' scan clocks
  is argued in the specification (Scan enable timing) and checked by
  timing against the window, not by a testbench assertion. The window is
  counted from the top's mean clock arrival, so its place at the pins
  moves with the layout (about 0.44 to 1.31 ns after ``scan_clk_part3`` in
  R12).
- The flow keeps its own constraints as a fourth mode in the layout
  stages, because ``test_mode`` is constant in every sign-off mode and its
  nets would otherwise get no slew repair.
- The partition's worst setup path of R10 was a select shared by both
  update lanes (R11). The stage-0 operand selects and the slicer levels
  still fan out to both lanes' products, and part of the gain of R11 is
  placement, not the fix.
- Every figure through an SRAM, the macros' power and every drop figure
  rest on the SRAMs' typical-only views and are estimates.
- The shift-window power comes from an alternating fill and three random
  fills, which do not prove a worst case, and the propagated figure is no
  bound in the top's window (R09). The SRAM views give power on the
  falling clock edge too, which may overstate the quiet windows.
- Mutants that no port shows are argued in the testbench notes rather
  than caught: the second-half register of the skew buffer that always
  loads, the partition's clock gate held open, the channel store held
  enabled, the tracked store written on prefetch and, since release 1.2,
  the partition's LLR output register loading in empty cycles. The
  partition's unit bench could catch the last one, but it is not one of
  the benches that the mutant check runs.
- The SRAM clock gates remove 5.0 mW of macro power from each partition
  because the macros' Liberty charges clock energy on every edge whatever
  the chip enable. A real memory may draw less when idle, so that saving
  is an estimate like every other macro figure. Behind its gate a memory
  holds its last read word in idle cycles, where the model drives X. The
  design reads a memory only in the cycle after a read.
- Detailed routing can cost the top much of its setup (26.8 to 16.5 ps in
  one candidate of R19), so the top's ECO repairs setup to 27 ps, which
  added 155 cells in R22, and the power recovery keeps what the ECO left.
  Sign-off read the top at +21.9 ps, 1.9 ps above the target. The
  recovery moves only logic cells by threshold, never by size, so a
  smaller drive is not tried. The partition recovers down to 22 ps in the
  flow, which sign-off read as +27.7 ps.
- The layout's clock steps were reviewed (design review, C1 to C5): the
  partition match and the ring's match stop at a cap of buffers with only
  a printed line, the ring's buffers go where the walk from its first
  register reaches, and the tree's buffers are sized in at most four
  passes. None of these acted in R20 or R22, and the own checks measure
  their results.
- Scan chains cut from the middle of a band end up to about 150 um from
  the scan ports, whose paths sign-off and the flat check time.
- The estimate registers and the buffers that drive the estimate bus into
  all four partitions still crowd the north mouth of the central channel
  (R18). With the channel's second VSS strap in place (R21) the drop there
  is no longer the top's worst, but the cells were not spread.
- The SRAM gates take ``scan_en`` as their test enable, as every gate
  does, so in shift the macros are still clocked with their chip enables
  low (design review, P1). No test sees the new enables, beyond the
  survivor argued in the testbench notes (P2).
- The top's LLR output registers load on their valid, but synthesis left
  their enables as multiplexers, so they are clocked in every cycle
  (0.70 mW, R17). Releases 1.3 and 1.4 left them so.
- The three SPEF views of a level are one extraction, since the kit has
  one set of extraction rules. The test-mode Liberty views carry no OCV
  derate in their clock-to-output arcs, and their port budgets refer to
  pins inside the block, which a chip's STA must give as numbers
  (integration notes, Views).

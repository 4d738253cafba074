Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A
second reading of the plan added cases S1 to S6. Each row gives the
failing case, its severity, the fix now in the specification and the bench
run or flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The group-0 prefetch of symbol n+1 is issued in group 30 of symbol
       n, before a flag set at the start of n+1, so group 0 is reseeded a
       symbol late and a reseed mixes two symbols. At start-up group 0 of
       the first symbol is sliced against an unloaded register.
     - serious
     - The reseed is decided when the group-0 prefetch is issued and covers
       groups 0 to 30 of that symbol. A carrier is unseeded (zero LLRs, no
       write-back) until then.
     - ``test=reseed``
   * - R2
     - With the state on a ten-stage ring, a partition whose clock stops or
       whose lane idles meets carrier c with the state of another slot.
     - serious
     - An eight-entry state file indexed by the RE's carrier; the top makes
       each partition's gate enable; an assertion checks the ten-cycle
       spacing of one carrier's REs.
     - ``test=gaps``
   * - R3
     - A reset or an apply during idle never reaches logic behind a closed
       root gate, so counters and credits keep stale or random values.
     - serious
     - Every root gate enable includes the level's reset and pending
       crossing requests; synchronizers sit on the ungated clock.
     - ``test=idle_reset``
   * - R4
     - A core reset in mid-traffic writes reset state over live tracked
       entries, loses a pending commit and trips a false skew overflow.
     - serious
     - After a reset every carrier is unseeded and writes nothing back until
       a commit received after the reset; REs are discarded up to each
       carrier's next first-RE flag.
     - ``test=reset``
   * - R5
     - A ready flop with a synchronous reset stays high on the edge where
       the logic behind it is cleared, so a beat is lost while the sender
       counts it delivered.
     - serious
     - ``smp_ready`` and ``dmrs_ready`` fall one cycle before the logic
       enters reset and rise only after it has left it.
     - ``test=reset_min``
   * - R6
     - One lane needs two cycles an RE, so LANES = 1 cannot carry 32
       carriers and the eight-slot map collides.
     - serious
     - LANES = 1 is a 16-carrier build with five two-cycle slots; the
       32-carrier throughput holds at LANES = 2 only.
     - the bench built with one lane; cell counts at both values in the
       synthesis run record
   * - R7
     - A die at 54% leaves the partitions no room to be at 54% too.
     - serious
     - 54% is the die's starting utilization; the partitions are sized
       from what is left, and the floorplan check holds both figures.
     - the first floorplan run
   * - R8
     - After a release, rounds alternate eight reads and none, and at the
       full lane rate three words wait every other round. ``smp_ready`` is
       the AND of the four lanes' room, so where the partitions' symbols
       start at an offset, their low phases add up. With four words the
       block kept 72% to 86% of full load at offsets of 5 to 125 cycles.
     - serious
     - A write queue of eight words with reads first, whose room falls
       once more than six words wait.
     - ``test=skew``, ``test=workload_offset``
   * - R9
     - With the gate test enable on ``test_mode``, gates stay open and
       resets forced off through capture, so their logic is untestable.
     - minor
     - The gate test enable is ``scan_en``; ``test_mode`` holds only the
       reset synchronizer outputs.
     - capture-mode timing
   * - R10
     - A new estimate overwrites the store that a reseed is reading.
     - minor
     - Superseded by S4.
     - ``test=reseed``
   * - R11
     - Shift-edge separation judged on mean insertion delays hides 414 ps
       between the latest and earliest flops.
     - minor
     - Each adjacent pair, the wrap from P3 to the top included, is
       measured at the flops with 5% OCV.
     - the shift-separation script on the routed design
   * - R12
     - A partition takes at most 0.8 RE a cycle, so back-to-back carriers
       stall the shared input.
     - minor
     - The interface document states the rate and the stall.
     - ``test=workload``
   * - S1
     - An estimate committed during the downlink gap, after the carrier's
       group-0 prefetch, is not used for the next symbol, which is sliced
       against a channel milliseconds old.
     - serious
     - A commit while the carrier waits between its group-0 prefetch and
       the next symbol reseeds that symbol; if the symbol's first RE wins
       the race, the following symbol is reseeded.
     - ``test=reseed``
   * - S2
     - The partition clock stops with estimate beats and the last channel
       update still to be written.
     - serious
     - ``re_active`` rises with each estimate beat as well as each RE and
       stays high for 512 cycles after the last of them.
     - ``test=gaps``, ``test=reseed``
   * - S3
     - Without a symbol number at the input, carriers stay a symbol apart
       after a reset and the tags are wrong.
     - serious
     - A 4-bit symbol number per lane (``smp_symbol``) gives the tag and
       orders the release; a carrier that is a symbol behind is released
       alone.
     - ``test=reset``, ``test=skew``
   * - S4
     - A new estimate overwrites the channel store while a running reseed
       still reads it, so a symbol mixes two estimates.
     - serious
     - At the reseed decision the carrier's 31 entries are copied to the
       tracked store, beats wait during the copy and the old symbol's late
       write-backs are dropped.
     - ``test=reseed``
   * - S5
     - An estimate cut by a reset is committed with groups that were never
       written.
     - serious
     - Pairs are sent in order; after a reset a carrier's beats are dropped
       until its pair 0, and only a complete sequence commits.
     - ``test=reset``
   * - S6
     - Enabling a carrier in mid-symbol pairs REs across symbols, and a
       carrier re-enabled takes a stale prefetched channel.
     - serious
     - Admission starts and stops only at a first-RE flag, and an enabled
       carrier becomes unseeded.
     - ``test=config``

Second table: closure findings
------------------------------

A reading of the first full sign-off pass found the cases F1 to F9. The
changes to the bump array, the grid and the shift power (F1 to F4) then
went to one further reader, who had only the requirements and the changed
plan. That reading ran while the first layout with the new array (R07) was
built, and its findings V1 to V6 were applied after it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - VDD and VSS feed points on two 50 um lattices offset by (25, 25) um
       put bumps 35.4 um apart, 42 on the die, so every drop figure was
       optimistic.
     - serious
     - One array at 50 um pitch, 6 x 4, centred, rails as a checkerboard.
       The floorplan check fails on bumps closer than the pitch.
     - R07, floorplan check
   * - F2
     - The upper grid was sized by trial of bump offsets; M8 and M9 held
       about a tenth of each layer.
     - serious
     - The mesh is derived from the bump and partition currents and a
       split of the drop budget by path, and holds 30% of M8 and M9 for
       each rail.
     - R07
   * - F3
     - The shift-window power propagated an activity of 1.0 from the flops
       through the datapath, treating correlated inputs as independent.
     - serious
     - Activity from a gate-level shift simulation with alternating and
       random chain fills, counted per 2 ns window. The propagated figure
       stays as a bound.
     - own check ``shift_ir``
   * - F4
     - The SRAM enables follow functional flops, so the macros could fire
       in every shift cycle.
     - serious
     - Each wrapper holds its macro enable low while ``scan_en`` is high.
     - bench assertion, own check ``shift_ir``
   * - F5
     - The clock pins of the top's scan-clock muxes saw 81.6 ps of slew,
       because the muxes sat far from their ports on an unbuffered wire.
     - serious
     - Clock muxes and root gates are placed by query beside their ports,
       the constraints limit the clock-path transition, and the tree is
       built to meet it at SS.
     - own check ``clock_slew``
   * - F6
     - Flat hold margins (+2.1 ps) came from layouts that had changed
       since.
     - moderate
     - Flat timing runs on the final layouts, every mode at SS and FF, and
       names the worst path of each.
     - own check ``flat_timing``
   * - F7
     - Mutants survived whose behaviour the specification states: the
       ready hold counter, the scan-clock select and the apply decode.
     - moderate
     - Readies checked cycle by cycle round each reset, a capture-mode run
       on the scan clocks, the apply latency checked; a written argument
       for mutants that no port shows.
     - bench runs, ``mutants``
   * - F8
     - Figures resting on the typical-only SRAM model were not marked.
     - minor
     - They are marked as estimates in the README and the run records.
     - README
   * - F9
     - The pending row on the cell limits was not a miss: the locked
       figure is twice each level's planned size by design.
     - minor
     - The row is removed; the size table keeps planned and measured
       counts.
     - ``signoff/pending``
   * - V1
     - The disk model of the mesh gave 0.5% where a solve of the strap
       mesh gives 1.2% to 1.6% at the die corners at 1.25 times full
       load, over the 0.75% share that the plan gave it.
     - serious
     - The split gives the mesh 1.1% and M7 with its vias 0.15%, whose
       drop is about 0.6 mV. The mesh already holds near the most that
       the deck allows, and a seventh bump column does not fit. The
       measured top drop stands as the proof.
     - R07 (1.64% and 1.36% against 1.8%)
   * - V2
     - The shift bound was taken at SS, while the sign-off drop runs at
       TT, where the same switching draws 0.7 / 0.63 more current.
     - moderate
     - The partition pins are sized for the bound at TT (59 mA).
     - own check ``shift_ir``
   * - V3
     - A count in fixed windows could charge late toggles to the next
       window, and leaves out glitches, internal power and leakage.
     - moderate
     - The simulation runs with the routed delays at SS, so glitches
       count, and no toggle was seen to spill into the next window.
       Internal power and leakage come from the power analysis of each
       window, and the propagated figure is printed beside the count.
     - own check ``shift_ir``
   * - V4
     - The path from ``scan_en`` to the macro enables is a constant in
       every mode and is never timed, and the gate's ``scan_en`` input is
       not observed by capture.
     - minor
     - ``scan_en`` is timed in both test modes, to the macro enable gates
       as to every scan select and clock-gate test enable, with a window
       late in the scan period (run record R12). A stuck
       enable gate stops every macro in function, which any functional
       test finds. No observation flop is added.
     - own check ``scan-enable``, sign-off timing
   * - V5
     - The die width was given as 317.1 um and 316.9 um.
     - minor
     - One figure, 316.9 x 198.2 um, from the floorplan.
     - specification
   * - V6
     - The strap pitch does not divide the bump pitch, so a pad could lie
       over two or three straps of its net.
     - minor
     - Every pad lies over three straps of its net in the floorplan (288
       feed points, 12 a bump). No change.
     - R07, floorplan check

Third table: the power changes of release 1.2
---------------------------------------------

The stage registers that hold in empty slots, the SRAM clock gates and the
clock gates of up to 128 bits went to one reader with only the
requirements and the changed plan, while the release run (R17) was built.
The reader worked resets of one domain in mid-traffic and the cycle after,
reads and writes of one store in consecutive cycles, one lane, the root
gate closing behind an open SRAM gate and ``scan_en`` at the gate latches,
and found these two cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The SRAM gates take ``scan_en`` as their test enable, as every gate
       does, so in shift every macro is still clocked while its chip
       enable is held low. The gate saves nothing in shift, and the
       macros' read data goes unknown in the shift simulation.
     - minor
     - None in release 1.2. Shift behaves as in release 1.1, the shift
       windows' power counts the macro clocks, and the scan simulation
       already takes the read data as unknown. A gate whose test enable is
       tied low would be the one gate outside the rule that ``scan_en``
       opens every gate, which the ``scan-enable`` check holds.
     - own checks ``scan``, ``shift_ir``, ``scan-enable``
   * - P2
     - No test sees the new enables: a stage enable or an SRAM gate enable
       stuck at 1 changes no port of the top, and ``soft_*`` hold only at
       the partition's ports.
     - minor
     - None in release 1.2. The survivor that the mutant check found is
       argued in ``tb/README.rst``. An SRAM gate enable stuck at 0 stops
       its memory, which every functional test finds. Bound assertions
       that each gated register holds while its valid is low are the
       proposed fix.
     - ``tb/README.rst``, functional runs

Fourth table: the clock and scan changes of release 1.3
-------------------------------------------------------

The scan order by clock gate, the hold repair without padding, the tree's
slew aims, the ring's lead and the partitions' matched clock pins went to
one reader with only the requirements and the changed plan (and the two
scripts that the plan describes), while the release run (R20) was built.
The reader worked chain ends and lengths, the lockup latch after a chain's
first flop, hold and setup between the staggered scan clocks with the
partitions' clock pins moved, the shift-edge separation with the wrap from
P3 to the top, the ``scan_en`` window against the moved partition clocks,
port budgets and hold without padding, which held, and found these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The partition match reads the first value of the model's clock tree
       path tables. A model that gives the path as a scalar, or none,
       stops the tree stage with an error, and one written with ideal
       clocks (both paths 0) lets the loop add its cap of ten buffers to
       each partition with only a printed line.
     - minor
     - None in release 1.3. Our partition model gives both paths as
       tables (R20). Ending the stage on a zero path or at the cap is the
       proposed fix.
     - tree stage log, flat timing
   * - C2
     - The ring's match buffers go on the net that the walk from the ring's
       first listed register reaches through buffers. If that register sat
       behind a clock gate, only that gate's flops would be delayed, by up
       to 60 buffers, and the separation from P0 would fail.
     - minor
     - None in release 1.3: its buffers sit right after the ring's clock
       select (R20). Finding the root at the select by name, and ending
       the stage at the cap, is the proposed fix.
     - own check ``shift-separation``
   * - C3
     - The partition match uses no lead for routing, although routing
       shortens only the top's part of a partition's clock path, so the
       partitions may land up to about 20 ps late after routing, and the
       loop adds nothing to a partition that starts late.
     - minor
     - None in release 1.3. The flat check times every path between the
       levels on routed wires at SS and FF (R20).
     - own check ``flat-timing``
   * - C4
     - Chains are cut from the band walk at equal counts, so a chain cut
       from the middle of a band has its lowest gates, and both ends, up
       to about 150 um above the south edge, against the plan's claim.
     - minor
     - The plan now says so. The scan ports' paths from such ends are timed
       by sign-off and by the flat check, and pass (R20).
     - sign-off ``slack``, own check ``flat-timing``
   * - C5
     - The tree's buffers are sized in at most four passes, with no check
       of what is left over the aim, and the match buffers come after it.
     - minor
     - None in release 1.3. The own clock-slew check measures every pin of
       every tree on the routed layout.
     - own check ``clock-slew``
   * - C6
     - The plan put the latest arrival of ``scan_en`` 1.57 ns after the edge
       of ``scan_clk_part3``, where its own figures give 1.45 ns.
     - minor
     - Corrected, with the figures of R20.
     - specification, Scan enable timing

Fifth table: the 16-carrier build of release 1.4
------------------------------------------------

The plan for a second product from the same sources, the 16-carrier build
at one lane, was reviewed before its first synthesis, and these cases were
found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The one-lane stores need the fakeram7_128x64, whose Verilog in the
       kit is an empty stub, so nothing can simulate them. The 32-carrier
       file lists must name the new wrappers and model too, because the
       simulator elaborates the branches of a generate that are not taken,
       so the inputs of the released levels change.
     - serious
     - A model of our own, written from the macro's view, named in every
       file list with all four wrappers. The 32-carrier netlists are
       checked equivalent to release 1.3's, and the build is signed off
       again.
     - the bench at one lane, the equivalence check against release 1.3
       (both levels equal, register by register, R23, R24 and R25), ``make
       signoff`` of both builds from one commit (run record R25)
   * - D2
     - With the chain counts fixed in the package, the top's chains at one
       lane would lie 5.5% from the partitions', over the 5% rule.
     - serious
     - The counts follow ``LANES`` in the package (the top 40 chains at two
       lanes, 43 at one), and the flow reads them from the package.
     - the chains check of both builds (run record R25)
   * - D3
     - The smaller die carries 5 x 3 bumps, with one VSS bump in the west
       column under eight macros, about 18.4 mA a VSS bump at 1.25 times
       full load against the 16.5 mA that the 32-carrier mesh was sized
       for, so the 32-carrier split of the drop does not hold.
     - serious
     - The drop is split as 2.0% for the top and 0.4% for each partition
       at workload, and the grid pitch and bump phase are derived from
       this build's power before its floorplan is frozen.
     - sign-off's drop check at both levels, the own hierarchy and
       shift-window checks (run record R25)
   * - D4
     - The 16-carrier limits hold no die goal, so sign-off would not hold
       the die to the size that the specification derives for it.
     - moderate
     - The derived outline, within 2%, becomes a goal in the 16-carrier
       top's sign-off configuration at the first floorplan.
     - the floorplan check of both builds (run record
       R23)
   * - D5
     - The hand-off views of both builds would carry the same file and
       library names, so one product's views could overwrite or be taken
       for the other's.
     - moderate
     - The 16-carrier views carry the suffix 16 in their file names and in
       the library names of every Liberty view. Their cells keep the module
       names of the 32-carrier views (Helvite-CHEST releases, Known
       weaknesses).
     - the views read-back of both builds (run record R25)
   * - D6
     - The hand-set offset of the top's M5 straps holds only for the
       floorplan that it was worked out for, and a new floorplan can lose a
       strap at a halo's edge without a message.
     - moderate
     - The offset is computed from the channels, and a check counts the
       straps of each rail in each channel.
     - the strap check, seen to fail on R20's layout at the old offset of
       0.3 um and to pass on R22's, on both builds (run record
       R25)

Sixth table: the one-lane changes as built
------------------------------------------

The first layouts of the 16-carrier build and a clean build of the
32-carrier one with the shared changes (run record R23) found these cases,
which no reading of the plan had.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - In the smaller partition a tap column falls under a macro's
       half-density strip, and detailed placement stops on fixed cells
       under a blockage.
     - moderate
     - The floorplan cuts a strip at any tap column under it.
     - the partition's placement check (R23, R25)
   * - E2
     - Fill stays out of the strips, so they cut the n-well of their rows,
       and the rows between the two strips of the 16-carrier partition
       reach no tap.
     - serious
     - Fill takes the strips out first, in both builds.
     - sign-off's well check at both partitions (R25)
   * - E3
     - At one lane the enables and step codes of carriers 4 to 7 and the
       top bit of the estimate's carrier reach no logic in the partition.
     - minor
     - Listed as unread inputs in ``signoff/tracker16.toml``.
     - sign-off's structure check at ``tracker16`` (R25)
   * - E4
     - The 16-carrier top drops 2.17% on VSS at workload, against 2.0%, at
       the skew macros at the ends of the west column.
     - serious
     - The bump array moves 16.2 um west, from a drop solve of the first
       layout (specification, The 16-carrier build).
     - sign-off's drop check at ``chest16`` and the own hierarchy and
       shift-window checks (R25)
   * - E5
     - With the renamed macros the 32-carrier top's layout moves, and two
       ``scan_in`` hold ends to a partition miss by 0.9 ps at sign-off,
       which the flow's repair left at 1 ps.
     - serious
     - The ECO buffers each end that repair leaves under its margin.
     - sign-off's slack check at ``chest`` (R25)
   * - E6
     - The bump feed points in the 32-carrier top's configuration lay
       0.27 um from the floorplan's, and nothing compared them.
     - minor
     - Generated again, and an own check compares them with the
       floorplan's (seen to fail on the old file).
     - the own bump-sources check of both builds (R25)
   * - E7
     - At one lane the bench's gapped estimate sequences go to carrier 4,
       which does not exist, so a stuck pair comparison survives.
     - minor
     - A one-lane extra bench sends such sequences to every carrier.
     - the mutants of ``chest16`` (R25)
   * - E8
     - With the renamed macros the 32-carrier top's layout moves, and one
       clock gate's 48 registers on a single buffer reach 50.9 ps at SS,
       over release 1.3's 50 ps. The ECO's own extraction saw half that.
     - moderate
     - The ECO reads the clock slews on the written parasitics and sizes up
       a buffer whose net passes the leaves' limit.
     - the own clock-slew check at ``chest`` (R24, R25)
   * - E9
     - Flat, the partitions' registers join the mean clock arrival that
       the port budgets count from, which moved the 16-carrier top's
       reference 11 ps early and failed its flat hold at func FF by 2 ps.
     - moderate
     - The flat session chooses the reference among the top's own
       registers, as the hierarchical timing does.
     - the own flat timing of both builds (R24, R25)

Seventh table: spare cells and metal-only changes of release 1.5
----------------------------------------------------------------

The plan's section on spare cells and metal-only changes, as first
written, was read for what fails at limits, errors and mode changes and
against the budgets. Its first version gated the top's LLR register banks
with spare clock gates as the first change. G2 to G5 removed that change,
and the stage is qualified with change files instead.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Spare flops set dont_touch stop the tree builder, at every level of
       both builds.
     - serious
     - Only the logic kinds and the tie cells are dont_touch. The flop and
       the clock gate are free, with their clock pins tied low, the stitch
       and the clock stages skip every ``spare_*`` cell by name, and every
       stage after placement checks each spare's master, place and ties.
     - the spare check at every stage of all four levels, seen to fail on
       a resized and a moved spare (R26)
   * - G2
     - One spare clock gate of the ``clock_gate`` size on a 67-flop bank
       gives about 150 ps of transition at SS before any wire, against
       60 ps at every pin and 49.6 ps already at the 32-carrier top, and
       the stage may not resize or add cells.
     - serious
     - The LLR gating change is dropped, and the stage is qualified on
       changes sized to the spares.
     - change A's clock buffer and change B (R29)
   * - G3
     - Gating a bank delays its capture clock by about 25 ps at FF, so
       the ``soft_*`` paths from the partitions and the scan steps into it
       fail hold, one hold spare an end, with few groups in reach.
     - serious
     - The grid is denser where release 1.4's hold census puts the thin
       hold ends (the top's skew buffers and merge, and a band round each
       partition), and change A measures how many ends the spares in reach
       can take.
     - change A on both tops (R29)
   * - G4
     - The merge's output banks are the LLR ports' registers, and a gate
       adds 45 to 60 ps at SS to their clock, against sign-off's
       port-register arrival check and the 500 ps output budget, with no
       setup repair in the stage.
     - serious
     - No change gates port registers. Dropping the change covers it.
     - G2's fix
   * - G5
     - The banks run on ``core_gated_clk`` behind the top's root gate,
       which is closed at idle, so the change saved nothing at idle and
       about 0.1 mW at workload.
     - serious
     - The change is dropped.
     - G2's fix
   * - G6
     - The ``[frozen]`` start is the base rebuilt in the same run, which
       proves a metal-only change against the rebuild, not the released
       base.
     - minor
     - A digest of the base's masters, places, orientations and fill is
       recorded, and the stage stops when its start differs.
     - the stage's digest stop, seen once on a base with one fill cell
       moved (R27), and the release digests (R29)
   * - G7
     - The router also moves neighbouring wires and clock trunks, and the
       32-carrier top sits at 49.6 ps of clock slew and 1.7605 ns of
       shift-edge separation against aims of 50 ps and 1.75 ns.
     - minor
     - The own clock-slew, shift-edge and flat timing checks run on every
       ECO database.
     - the ECO runs of both tops (R29)
   * - G8
     - A spare plain flop used by a later change would add a register
       outside scan.
     - minor
     - The spare flop is a scan flop with its scan pins tied.
     - the group's contents (specification, Spare cells)

Eighth table: the spare cells as built
--------------------------------------

The first layouts with spares (R26), the first runs of the metal-only
stage (R27) and the first build of release 1.5 (R28) found these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The 16-carrier top's clock stage read the 32-carrier partition's
       view for the partition's insertion delay, which existed only
       because both builds ran in one folder.
     - moderate
     - The stage reads the view of the build's own partition.
     - the clean 16-carrier builds of R28 and R29
   * - H2
     - The own shift-edge and ``scan_en`` checks stopped on the spares'
       clock pins and enables, which no clock or ``scan_en`` reaches, and
       the floorplan check counted the spare flops as flops outside every
       chain.
     - minor
     - The checks leave out pins on a spare tie net and count them.
     - the own checks of both builds (R29)
   * - H3
     - Left to the legalizer, spares in crowded rows spread up to 34 um.
     - minor
     - Each spare is fixed on its nearest free site before legalization.
       Groups in pin strips still spread (up to 44 um at the 32-carrier
       top).
     - the spare check and the group spans (R26, R29)
   * - H4
     - The power recovery took two hold cells at SRAM pins to RVT, which
       the session of every mode and corner read at their old slew, and
       sign-off failed the 16-carrier top at 323.6 ps against 320 ps.
     - serious
     - Data slews are checked at SS in a session of one mode and corner,
       5% under the limit, after the ECO's rounds and after the recovery.
     - sign-off's electrical check at ``chest16`` (R28, R29)
   * - H5
     - Every cell pin of the kit is on M1, so a metal-only change always
       rewires M1 and ``[frozen]`` cannot keep it.
     - minor
     - The change's configurations keep the base layers, placement, pins,
       pin order, outline and ports, and not M1.
     - the frozen checks of both changes (R27, R29)

Ninth table: the skew queue and the check arming of release 1.6
---------------------------------------------------------------

The write queue of eight words and the arming of the assertions by reset
and ``test_mode`` were read against the chain limits, the scan entry and
the reset sequence of the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Four more queue words in each skew buffer add 1,676 flops at the
       top, so its 35 chains would hold 404 flops, over the 400 limit and
       14% from the partitions' chains. At one lane the 37 chains would
       lie 16% from them.
     - serious
     - The top has 40 chains at two lanes and 43 at one, so the scan bus
       is 72 and 75 bits wide.
     - the chains check of both builds (R31)
   * - J2
     - The partitions shift 2 to 8 ns after the top, so at a scan entry a
       partition takes the top's RE register a period early, and the
       spacing and credit counts are off until a reset. The assertions,
       enabled by the reset alone, failed in shift and at the first edge
       after the clocks restart.
     - minor
     - Each level arms its assertions once a reset has lasted eight cycles,
       and ``test_mode`` disarms them until the next such reset. The SRAM
       wrappers' ``scan_en`` check stays on.
     - ``test=scan_entry``

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - both
     - synthesis
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,968 / 11,056
     - ``r01_first_synthesis.rst``
   * - R02
     - tracker
     - sign-off, PASS
     - +29.1 (func SS)
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 3,035
     - ``r02_tracker_signoff.rst``
   * - R03
     - chest
     - sign-off, IR open
     - +45.2 (func SS)
     - 0
     - +7.1 (shift FF)
     - 0
     - 0
     - 7,356
     - ``r03_top_signoff.rst``
   * - R04
     - both
     - own checks
     - +21.4 (flat, func SS)
     - 0
     - +2.1 (flat, func FF)
     - n/a
     - n/a
     - n/a
     - ``r04_own_checks.rst``
   * - R05
     - both
     - partition sign-off, own IR checks
     - +29.1 (tracker)
     - 0
     - +8.1 (tracker)
     - 0
     - 0
     - 3,035
     - ``r05_grid_rerun.rst``
   * - R06
     - chest
     - sign-off, IR open
     - +45.2 (func SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 7,518
     - ``r06_top_signoff.rst``
   * - R07
     - chest
     - power and drop only, on one bump array
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``r07_bump_array.rst``
   * - R08
     - both
     - own timing, partition timing sign-off
     - +14.0 (tracker), +8.1 (flat)
     - 0
     - +7.3 (tracker), +7.7 (flat, shift FF)
     - 0
     - n/a
     - n/a
     - ``r08_clock_structure.rst``
   * - R09
     - both
     - own drop checks on gate-level shift activity
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r09_shift_windows.rst``
   * - R10
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, release runs
     - +14.0 (tracker), +77.5 (chest), +8.1 (flat)
     - 0
     - +7.3 (tracker), +6.4 (chest), +7.7 (flat)
     - 0
     - 0
     - 3,020 / 7,412
     - ``r10_make_signoff.rst``
   * - R11
     - tracker
     - partition layout, timing sign-off checks only
     - +32.3 (tracker)
     - 0
     - +8.7 (tracker)
     - n/a
     - 0
     - 3,017
     - ``r11_partition_setup.rst``
   * - R12
     - both
     - layout stages in every mode, scan_en timed, timing and electrical sign-off groups
     - +46.0 (tracker), +69.6 (chest)
     - 0
     - +9.4 (tracker), +8.3 (chest)
     - 0
     - n/a
     - n/a
     - ``r12_test_mode_timing.rst``
   * - R13
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, release runs
     - +46.0 (tracker), +64.0 (chest), +41.0 (flat)
     - 0
     - +9.4 (tracker), +6.3 (chest), +3.9 (flat)
     - 0
     - 0
     - 3,053 / 7,360
     - ``r13_release_1_1.rst``
   * - R14
     - both
     - power breakdown of the R13 layouts, no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r14_power_breakdown.rst``
   * - R15
     - both
     - routed layouts in scratch builds, sign-off power check only
     - +25.3 (tracker), +27.5 (chest), flow figures (R15b)
     - 0
     - +9.8 (tracker), +8.5 (chest), flow figures (R15b)
     - 0
     - 0
     - 2,963 / 7,401 (R15b)
     - ``r15_flow_power.rst``
   * - R16
     - both
     - routed layouts in scratch builds, sign-off power, slack, electrical and clocks checks, own timing checks
     - +31.5 (tracker), +28.8 (chest, R16c)
     - 0
     - +8.7 (tracker), +5.2 (chest)
     - 0
     - 0
     - 3,002 / 7,439
     - ``r16_power_candidate.rst``
   * - R17
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, release runs
     - +31.5 (tracker), +28.8 (chest), +25.1 (flat)
     - 0
     - +8.7 (tracker), +5.2 (chest), +4.2 (flat)
     - 0
     - 0
     - 3,002 / 7,439
     - ``r17_release_1_2.rst``
   * - R18
     - both
     - census of the R17 layouts, no new layout
     - as R17
     - 0
     - as R17
     - 0
     - 0
     - 3,002 / 7,439
     - ``r18_hold_census.rst``
   * - R19
     - both
     - routed candidates in scratch builds, flow figures, sign-off's power, slack and drop checks and the own timing checks on some
     - +27.7 (tracker, sign-off, e), +26.9 (chest, sign-off, g), +22.0 (flat, g)
     - 0
     - +3.3 (tracker, sign-off, e), +2.7 (chest, sign-off, g), +4.3 (flat, g)
     - 0
     - 0
     - 2,951 / 7,092 (e, h)
     - ``r19_hold_candidates.rst``
   * - R20
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, release runs
     - +27.7 (tracker), +25.0 (chest), +22.0 (flat)
     - 0
     - +3.3 (tracker), +2.3 (chest), +3.6 (flat)
     - 0
     - 0
     - 2,951 / 7,099
     - ``r20_release_1_3.rst``
   * - R21
     - chest
     - the top with the channel grid, routed in a scratch build against R20's partition, sign-off's electrical, slack, corners, power, drop and clock checks, the own shift-window check
     - +21.9 (chest, sign-off)
     - 0
     - +2.3 (chest, sign-off)
     - 0
     - not run
     - 7,098 (top)
     - ``r21_channel_grid.rst``
   * - R22
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, release runs
     - +27.7 (tracker), +21.9 (chest), +22.0 (flat)
     - 0
     - +3.3 (tracker), +2.3 (chest), +3.7 (flat)
     - 0
     - 0
     - 2,951 / 7,098
     - ``r22_release_1_3.rst``
   * - R23
     - tracker16, chest16; tracker, chest (clone of ``b7d07a6``)
     - make signoff LANES=1 in the working build, all own checks and views passing; the 32-carrier clone through its sign-off runs; drop solves of the moved bump array
     - +28.4 (tracker16), +44.1 (chest16), +22.3 (flat 16); +27.5 (tracker), +27.7 (chest)
     - 0
     - +8.0 (tracker16), +6.7 (chest16); -0.86 (chest, fixed by the ECO)
     - 0
     - 0
     - 2,053 / 5,509; 2,971 / 7,074
     - ``r23_sixteen_carrier.rst``
   * - R24
     - all four
     - release 1.4's first build at ``5b9961d`` (both make signoff runs from one clean checkout), SIGNOFF PASS at all four levels, partitions' release runs passing; the 16-carrier flat timing failed and the 32-carrier top's clock slew (50.9 ps at SS) missed release 1.3's aim
     - +27.5 (tracker), +30.7 (chest), +28.4 (tracker16), +32.7 (chest16)
     - 0
     - +8.3 (tracker), +2.6 (chest), +8.0 (tracker16), +5.2 (chest16); flat 16: -2.0 (fixed in the check)
     - 0
     - 0
     - 2,972 / 7,010; 2,053 / 5,490
     - ``r24_release_1_4_first.rst``
   * - R25
     - all four
     - release 1.4 at ``b3ca5d0``: make signoff of both builds from one clean checkout, SIGNOFF PASS at all four levels, every own check and both sets of views passing, release runs passing
     - +27.5 (tracker), +30.5 (chest), +22.1 (flat); +28.4 (tracker16), +32.7 (chest16), +22.3 (flat 16)
     - 0
     - +8.3, +2.6, +4.2 (flat); +8.0, +5.2, +6.2 (flat 16)
     - 0
     - 0
     - 2,972 / 7,010; 2,053 / 5,490
     - ``r25_release_1_4.rst``
   * - R26
     - all four
     - spare cells in the base layers: R25's hold census, the spare grid and placement, make signoff and make signoff LANES=1 in the working build (spares as placed cells, ``11e352b``); SIGNOFF PASS at tracker, tracker16 and chest16, chest failed only the recorded cell area; the own shift-edge and scan_en checks stopped on the spares (fixed)
     - +28.5 (tracker), +27.0 (chest); +30.3 (tracker16), +35.9 (chest16)
     - 0
     - +3.7, +6.0; +7.7, +4.9
     - 0
     - 0
     - 2,985 / 7,175; 2,081 / 5,586
     - ``r26_spare_cells.rst``
   * - R27
     - chest, chest16
     - the metal-only ECO stage, changes A and B on the development tops, the three stops; sign-off frozen, equiv, rtl and timing passing but for M1, which is not kept
     - A: +23.9 (chest16), +27.0 (chest); B: +23.8, +27.0
     - 0
     - A: +9.5, +8.4; B: +3.8, +6.0
     - 0
     - not run
     - n/a
     - ``r27_metal_eco_stage.rst``
   * - R28
     - all four
     - release 1.5's first build at ``75cb3f1``; tracker16 SIGNOFF PASS, chest16 failed electrical on two recovered hold cells (323.6 ps against 320 ps at SS); stopped
     - n/a
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - ``r28_release_1_5_first.rst``
   * - R29
     - all four
     - release 1.5 at ``53d8278``: make signoff of both builds from one clean checkout, SIGNOFF PASS at all four levels, every own check and both sets of views passing, release runs passing; the metal-only ECO qualified by changes A and B on both tops (stage at ``bc08fff``), frozen, equivalence, RTL and timing groups passing
     - +26.8 (tracker), +34.1 (chest), +22.1 (flat); +28.8 (tracker16), +40.6 (chest16), +22.4 (flat 16)
     - 0
     - +2.0, +5.9, +5.8 (flat); +8.6, +7.0, +5.3 (flat 16)
     - 0
     - 0
     - 2,983 / 7,163; 2,079 / 5,575
     - ``r29_release_1_5.rst``
   * - R30
     - all four
     - release 1.6's first build at ``b1f5878``; SIGNOFF PASS at all four levels, the own feed-point check failed at both tops (the dies grew with the top's synthesis and the sign-off configurations held the old feed points)
     - +28.3 (tracker), +33.8 (chest), +22.0 (flat); +27.4 (tracker16), +38.4 (chest16), +22.0 (flat 16)
     - 0
     - +8.3, +6.2, +6.1 (flat); +2.8, +5.6, +5.6 (flat 16)
     - 0
     - 0
     - 2,988 / 7,951; 2,080 / 6,324
     - ``r30_release_1_6_first.rst``
   * - R31
     - all four
     - release 1.6 at ``f2808db``: make signoff of both builds from one clean checkout, SIGNOFF PASS at all four levels, every own check and both sets of views passing, release runs passing; the layouts of R30 with the new feed points
     - +28.3 (tracker), +33.8 (chest), +22.0 (flat); +27.4 (tracker16), +38.4 (chest16), +22.0 (flat 16)
     - 0
     - +8.3, +6.2, +6.1 (flat); +2.8, +5.6, +5.6 (flat 16)
     - 0
     - 0
     - 2,988 / 7,951; 2,080 / 6,324
     - ``r31_release_1_6.rst``

R25 Release 1.4
===============

Release 1.4 is the build of commit ``b3ca5d0``: one clean checkout with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` for the
32-carrier build and ``make signoff LANES=1 SIGNOFF_FLAGS=--record`` for
the 16-carrier build started ten minutes later beside it, and then
``signoff run signoff/LEVEL.toml --release`` at each of the four levels on
that build. It differs from R24 by the two fixes that R24 found: the ECO's
clock-slew step and the flat timing's reference. The partitions' layouts
and the 16-carrier top's came out byte-identical to R24's, and the
32-carrier top differs by one clock buffer of the next size.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - make signoff
     - release run
     - setup, func SS
     - hold (worst mode, corner)
     - standard-cell power, TT
     - drop at workload
   * - ``tracker``
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (28)
     - +27.5 ps
     - +8.3 ps (capture FF)
     - 7.903 mW
     - VDD 0.22%, VSS 0.21%
   * - ``chest``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - +30.5 ps
     - +2.6 ps (capture FF)
     - 16.992 mW
     - VDD 1.11%, VSS 1.06%
   * - ``tracker16``
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (28)
     - +28.4 ps
     - +8.0 ps (capture FF)
     - 4.583 mW
     - VDD 0.18%, VSS 0.15%
   * - ``chest16``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - +32.7 ps
     - +5.2 ps (capture FF)
     - 11.426 mW
     - VDD 1.16%, VSS 1.80%

``make signoff`` took 119 minutes and ``make signoff LANES=1``
88 minutes, side by side. Both ended with every part at 0::

    tracker 0      tracker16 0
    chest 0        chest16 0
    own 0          own 0
    views 0        views 0

``runs/signoff.csv`` holds the four levels' figures recorded by this run.
Sign-off's power figures count the block at 2.0 mW a macro: 82.05 mW for
the 32-carrier block (12.23 mW a partition) and 71.71 mW for the
16-carrier block (8.88 mW a partition), at workload and TT.

The 32-carrier netlists are equal to release 1.3's (R22), register by
register, the top flat with its partitions::

    make -f tools/release_equivalence.mk RELEASE_BUILD=<build of f543ca8>
    EQUIVALENT (mode strict)
      golden: tracker with 77 outputs, 2862 stores, 150 box inputs
    EQUIVALENT (mode strict)
      golden: chest with 351 outputs, 24062 stores, 1156 box inputs

The last lines of the release runs::

    SIGNOFF PASS tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tracker16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS chest16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 32 carriers
     - 16 carriers
   * - flat timing, worst setup and hold
     - +22.1 ps (func SS), +4.2 ps (shift FF)
     - +22.3 ps (func SS), +6.2 ps (FF)
   * - shift-edge separation
     - 1,760.5 ps (P0 to P1, SS)
     - 1,832.6 ps (top to P0, SS)
   * - clock slew at SS, TT, FF
     - 49.6, 45.1, 44.6 ps
     - 44.3, 37.7, 35.9 ps
   * - ``scan_en`` timed
     - every pin, SS and FF
     - every pin, SS and FF
   * - idle against full load
     - 4.69% (2.01 of 42.92 mW)
     - 5.39% (1.40 of 25.99 mW)
   * - hierarchy drop at 1.25 times full load
     - 1.78% (P3 VDD)
     - 1.84% (top VSS)
   * - worst shift window
     - 1.17% (P3), top window 0.93%
     - 1.32% (P2), top window 0.97%
   * - chains
     - 67 of 353 to 356 flops
     - 69 of 271 to 274 flops
   * - straps in each channel
     - M5 2 of each rail, M6 1
     - M5 2 of each rail, M6 2
   * - bump feed points
     - as the floorplan writes them
     - as the floorplan writes them
   * - SLVT share
     - 5.5% (6,528 of 118,284)
     - 4.8% (4,095 of 84,662)
   * - four-state simulation, scan shift
     - pass
     - pass
   * - views read back
     - within 1.64 ps
     - within 3.01 ps

The partition's ECO added 292 hold cells in the 32-carrier build and 171
in the 16-carrier build; both tops' ECOs added none, and the 32-carrier
top's sized up one clock buffer.

Release 1.3's aims for the 32-carrier build
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - aim
     - R22
     - R25
   * - setup at least +20 ps at func SS
     - +27.7, +21.9, flat +22.0 ps
     - +27.5, +30.5, flat +22.1 ps
   * - hold met
     - +3.3, +2.3, flat +3.7 ps
     - +8.3, +2.6, flat +4.2 ps
   * - top's drop at most 1.6% a rail
     - VDD 1.12%, VSS 0.91%
     - VDD 1.11%, VSS 1.06%
   * - hierarchy at most 2.1%
     - 1.60%
     - 1.78%
   * - shift windows at most 1.4%
     - 1.20%
     - 1.17%
   * - clock slew at most 50 ps at SS
     - 43.7 ps
     - 49.6 ps
   * - shift edges at least 1.75 ns apart
     - 1.792 ns
     - 1.7605 ns
   * - standard-cell power within 1% of R22
     - 7.865 and 16.920 mW
     - 7.903 (+0.48%) and 16.992 mW (+0.43%)

The layout moved because the generate branches renamed the macros and
their clock gates, and with them the order in which the flow meets them.
The partition's hold rose from +3.3 to +8.3 ps and its ECO padded 292
ends, the top's setup rose from +21.9 to +30.5 ps, the top's worst clock
pin moved to a skew buffer's gate at 49.6 ps after the ECO's resize, and
the shift-edge separation fell from 1,792.1 to 1,760.5 ps.

Layout
------

.. image:: r25/chest16_layout.png
   :width: 480

The routed 16-carrier top: the eight skew macros in two stacks of two at
each end of the west column, facing the array, the 2x2 array of partitions
(as their abstracts), and the merge in the east column. The 32-carrier top
is the README's picture.

What was not checked
--------------------

- The SRAM views are typical only, so every path through a macro, the
  macro power and every drop figure is an estimate, in both builds.
- The top's shift windows come from four fill patterns, which bound no
  worst case (as in every release).
- The hand-off views of both builds keep the module names as their cells,
  so a chip that holds both products must rename one set.

R07 One bump array and a full upper mesh
========================================

The feed points of R03 to R06 put VDD on one 50 um lattice and VSS on a
second one offset by (25, 25) um. Neighbouring bumps were 35.4 um apart and
the die carried 24 VDD and 18 VSS bumps, denser than a 50 um array allows,
so every drop figure before this run was optimistic. The upper grid had
been sized by trial of bump offsets: M8 held two 1.6 um straps in every
25 um and M9 three under each bump column, about a tenth of each layer.

The floorplan now places one array at 50 um pitch, one bump in each 50 um
square of the die (6 x 4), centred, with VDD and VSS as a checkerboard. M8
and M9 carry a mesh of both rails, 1.6 um straps at 5.4 um for each rail
(30% of each layer for each rail), sized in the specification (Bumps and
power grid) from 16.5 mA a bump at 1.25 times full load. Each bump feeds
the M9 straps of its net under its pad, at 4 um steps, and the sign-off
feed points were written again from that list.

The floorplan check gained three items, and fails on the old offset
lattice (``tests/cases/bumps_offset_lattice.txt``)::

    PASS bump_pitch: 24 bumps, nearest centres 50.0 um apart (at least 50)
    PASS bump_rails: 12 VDD and 12 VSS, neighbours alternate
    PASS bump_feeds: 288 feed points, each under a pad of its net

    FAIL bump_pitch: 12 bumps, nearest centres 35.4 um apart (at least 50)
    FAIL bump_rails: 6 VDD and 6 VSS, neighbours on one rail: 33.400,24.100 and 83.400,24.100; ...
    FAIL bump_feeds: 288 feed points, 252 under no pad of their net, such as VSS 89.560,18.090

The top's power and drop were then run alone (``--only power,ir``) on the
routed layout::

    PASS  power        4 of 4 items passed, 324 s
    drop/VDD: 1.64 % (at most 1.8), 11.5 mV at u_tracker3 (243.678, 55.173)
    drop/VSS: 1.3634 % (at most 1.8), 9.54 mV at u_tracker0 (136.35, 140.373)

.. list-table::
   :header-rows: 1

   * - figure
     - R03 / R06
     - R07
   * - bumps (VDD, VSS)
     - 24, 18 on two lattices
     - 12, 12 on one array
   * - nearest bump centres
     - 35.4 um
     - 50.0 um
   * - M8 and M9 share of each rail
     - about 10%
     - 30%
   * - top drop VDD (limit 1.8%)
     - 1.965% (R06)
     - 1.64%
   * - top drop VSS (limit 1.8%)
     - 2.27% (R03)
     - 1.36%
   * - workload power
     - 111.06 mW
     - 111.14 mW

The worst points of both rails are the partitions' own nodes, where the
analysis puts a partition's current. Away from the partitions the drop map
stays under 7 mV on a 20 um raster. Both figures rest on the typical-only
SRAM model and are estimates. The hierarchy sum at 1.25 times full load
and the shift windows were not rerun here.

R26 Spare cells in the base layers, first layouts
=================================================

This run puts spare groups into every level of both builds and takes them
through layout and sign-off in the working build, to find what the spares
do to the flow, the checks and the figures of release 1.4. The layouts of
the first pass (commit ``11e352b``) went through ``make signoff`` and
``make signoff LANES=1``. Every fix below went into the commit that release
1.5 is built from (R29).

Hold census of release 1.4
--------------------------

The grid is to be denser where the base's thinnest hold ends lie. We timed
each routed level of R25 at FF in every sign-off mode on its written
parasitics and placed every end with less than 10 ps of hold slack
(``runs/r26/hold_census.tcl``).

.. list-table:: Hold ends under 10 ps at FF in R25, by unit
   :header-rows: 1

   * - level
     - ends
     - skew buffers
     - merge
     - partition pins
     - ring and step map
     - other
   * - ``chest``
     - 48
     - 25
     - 11
     - 5
     - 4
     - 3 (top registers)
   * - ``chest16``
     - 64
     - 48
     - 10
     - 0
     - 3
     - 3
   * - ``tracker``
     - 3
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 (2 within 10 um of the edge)
   * - ``tracker16``
     - 2
     - n/a
     - n/a
     - n/a
     - n/a
     - 2

The plan had expected the hold ends at the partitions' scan and port
boundaries. At the tops most of them lie in the skew buffers, at the pins
of their macros, so the top's dense areas are the skew buffers, the merge,
the ring, the step map and a 10 um band round each partition. A partition
has too few thin ends to place by, and its dense areas are its update loop
and a 10 um band inside its edges, where its ports are.

Grid
----

A first grid put a staggered lattice at the reach over the whole core, a
second one at half the reach in the dense areas, and then a group at every
row bin that was still out of reach. At the 16-carrier top that gave 69
groups (3.9% of the routed cells): the row area there is strips round the
partitions and macros, and the lattice points that fall off a strip are
lost, so the coverage pass added groups one bin at a time. The grid now
seeds the dense areas only and then adds groups by a greedy cover
(``scripts/spare_cover.py``), each where it brings the most row area
within the reach.

.. list-table:: Groups at the 16-carrier top by dense lattice (place stage)
   :header-rows: 1

   * - dense lattice spacing
     - band
     - groups
     - of which by cover
   * - reach / 2
     - 10 um
     - 59
     - 11
   * - reach / 1.414
     - 10 um
     - 46
     - 21
   * - reach / 1 (control units only)
     - 0
     - 51
     - 35
   * - reach / 0.5
     - 0
     - 46
     - 40

The cover alone needs about 45 groups at the top, and a dense lattice at
reach / 1.414 costs no more, so the tops take that spacing and the
partitions take reach / 2 (13 groups at ``tracker16``, 1.5% of its routed
cells). On the 32-carrier top 500 um2 of rows between the skew macros lay
out of reach of every place outside the pin strips, so a group may go into
a strip as a last resort.

Placement
---------

Created as placed cells at their group's point, the spares were spread by
the legalizer in crowded rows: 7 of the 50 groups of ``chest16`` spanned
more than 8 um (up to 34.3 um, x plus y), and 6 of 65 at ``chest`` (up to
25.8 um). Each spare now goes to the free site nearest its place in the
group, FIRM, before the design is legalized, and the design's cells move
off it. Every group then spans 2.6 um or less, but for the groups in pin
strips, which the legalizer must place (a fixed cell under a blockage
fails its check): one at ``chest16`` (25.8 um) and three at ``chest`` (up
to 44.3 um).

The repair stages now set every spare dont_touch while they run, and each
stage stores the flops and clock gates free again, because a dont_touch
flop stops the tree builder.

Findings
--------

- The 16-carrier top's clock stage read the partition's insertion delay
  from ``build/tracker/``, the 32-carrier partition's view, to match each
  partition's clock pin to the top's registers. In R25 that view existed
  only because both builds ran in one folder. With its own view, each
  16-carrier partition takes one match buffer, where R25's had none. A
  clean 16-carrier build alone stopped on the missing file.
- The own shift-edge check stopped on the spare flops' and clock gates'
  clock pins, which no scan clock reaches. It now leaves out clock pins on
  a spare tie net and counts them (133 at the 32-carrier top, flat).
- The floorplan check counted the spare flops as scan flops outside every
  chain. It now leaves them out and reports the utilization with and
  without the spares.
- The spare check failed as it must on a copy of the ``tracker16`` final
  database with one spare resized and one moved:

  .. code-block:: text

     spare check: spare_g000_nand2: master NAND2x2_ASAP7_75t_R, recorded NAND2x1_ASAP7_75t_R
     spare check: spare_g001_aoi21: at 32454 7020 R0, recorded 32292 7020 R0
     SPARE CHECK CASE PASS: spare check: 2 faults in 208 spares

First sign-off
--------------

The first layouts (spares as placed cells, ``11e352b``) went through
sign-off in the working build:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (func SS)
     - hold (FF)
   * - ``tracker16``
     - SIGNOFF PASS (28)
     - +30.3 ps
     - +7.7 ps
   * - ``chest16``
     - SIGNOFF PASS (30)
     - +35.9 ps
     - +4.9 ps
   * - ``tracker``
     - SIGNOFF PASS (28)
     - +28.5 ps
     - +3.7 ps

Sign-off needed no entry for the spares. A layout of both builds with the
fixes above then gave, in the flow's final timing, setup +22.4 / +30.4 ps
and hold +8.5 / +5.3 ps at one lane, and +22.1 / +30.3 ps and
+2.0 / +5.8 ps at two lanes. On that 32-carrier layout the own checks read
46.9 ps of clock slew at SS, 1,804.7 ps of least shift-edge separation and
+22.1 ps of flat setup, inside release 1.3's aims.

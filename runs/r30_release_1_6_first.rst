R30 Release 1.6, first build
============================

The first build of release 1.6 ran ``make signoff SIGNOFF_FLAGS=--record``
and ``make signoff LANES=1 SIGNOFF_FLAGS=--record`` side by side in one
clean checkout of ``b1f5878``, the commit with the eight-word skew queue,
the 40 and 43 top chains and the new check arming. Every level gave
SIGNOFF PASS, but the own checks failed at both tops on one item, so this
build is no release. Release 1.6 was built again from ``f2808db`` (R31).

What failed
-----------

.. code-block:: text

   FAIL bump_sources: signoff/chest.toml differs from the feed points of build/chest/bumps.txt
   FAIL bump_sources: signoff/chest16.toml differs from the feed points of build/chest16/bumps.txt

The die is derived from the synthesized cells of all levels at 54%
starting utilization and 1.6:1 (specification, Floorplan). The skew
queue added 1,676 flops at the top, and its synthesis grew from 30,064 to
32,245 cells at two lanes, so the die grew with it:

.. list-table::
   :header-rows: 1

   * - build
     - die, release 1.5 (R29)
     - die, R30
     - first bump, R29 to R30
   * - 32 carriers
     - 316.3 x 197.6 um (62,520 um2)
     - 319.0 x 199.3 um (63,570 um2)
     - (33.2, 23.8) to (34.5, 24.6) um
   * - 16 carriers
     - 260.1 x 162.5 um (42,271 um2)
     - 262.2 x 164.2 um (43,047 um2)
     - moved with the core

Both dies stay inside their goals (61,600 to 64,100 um2, and 41,425 to
43,116 um2 at one lane). The bump array follows the core, and the feed
points that sign-off's drop analysis reads stood at the old places in both
sign-off configurations, 0.81 um below the straps' points at two lanes.
Sign-off's drop check passed on them, since each still lies on an M9 strap
of its net, but it did not read the layout's own bumps.

Fix
---

The ``[power]`` tables of ``signoff/chest.toml`` and
``signoff/chest16.toml`` were written again by ``scripts/bump_sources.py``
from this build's bump lists (``f2808db``). Nothing else changed, so the
layouts of R31 are those of this build.

What else this build showed
---------------------------

- ``tracker`` and ``tracker16`` gave SIGNOFF PASS (27), ``chest`` and
  ``chest16`` SIGNOFF PASS (29), with the old feed points.
- The partition's synthesized netlist is not that of release 1.5: 18,054
  cells against 18,058 (two INVx1 and two OAI21x1 fewer), with the same
  registers. The RTL change inside the partition is in assertions alone,
  so synthesis took a different route through the same logic. Sign-off's
  RTL and equivalence checks passed on both partitions.
- Every other own check passed at both lane counts: 72 chains of 353 to
  354 flops and 75 of 272 to 274, scan shift through every chain, the
  four-state simulation, flat timing, shift-edge separation, clock slew
  and the ``scan_en`` paths.

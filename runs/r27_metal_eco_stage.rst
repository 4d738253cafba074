R27 The metal-only ECO stage, first runs
========================================

This run builds the metal-only ECO stage (``flow/metal_eco.tcl``) and its
two qualification changes, and tries them on the first bases with spares:
the 16-carrier top of the first spare grid (69 groups) and the 32-carrier
top of R26's first pass (65 groups). The stage, its change-file format, its
stops and the sign-off configurations of a change went into the commit
that release 1.5 is built from, and the qualification of record runs on
that release's tops (R29).

The changes
-----------

Change A leaves the function as it is. The 32 ends with the least hold
slack at FF in any mode, among those with 80 ps of setup slack, each take
a spare delay cell where one is in reach, and the slowest clock net gives
the far half of its loads to a spare clock buffer. Change B is a logic
change in the register ring: the CONTROL register's CLEAR bit clears
itself once the core acknowledges the apply that took it, three gates
(two inverters and a NOR2) at the bit's D pin, with its RTL patch in
``tests/cases/change_b.patch``.

A first change B held ``smp_ready`` low during a pending apply. It sits on
the ``dmrs_valid`` port path, which has about 21 ps to spare at SS, and
missed setup by 24.2 ps with an inverter and a NOR2, and by 29.5 ps with
one AO22. A change on a port path must fit the port budget, and spares
reached from the ring register do not load it.

Results
-------

.. list-table:: The stage's own figures, start to end (ps; setup SS, hold FF)
   :header-rows: 1

   * - run
     - setup func
     - hold, worst mode
     - clock slew
     - nets rerouted
     - spares
   * - ``chest16`` A
     - 29.4 to 17.6
     - 2.8 to 10.4
     - 47.6 to 50.9
     - 88
     - 33 (32 ends taken)
   * - ``chest16`` B
     - 29.4
     - 2.8
     - 47.6
     - 6
     - 3
   * - ``chest`` A
     - 29.6 to 29.3
     - 5.1 to 9.0
     - 45.8 to 57.8
     - 96
     - 37 (31 ends taken, 1 without a spare)
   * - ``chest`` B
     - 29.6
     - 5.1
     - 45.8
     - 6
     - 3

On the 32-carrier top the clock split took hold to -17.9 ps before its
repair, and five further spare delay cells brought it to +9.0 ps.

.. list-table:: Sign-off of the changes (setup SS / hold FF, ps)
   :header-rows: 1

   * - run
     - func
     - shift and capture
     - added / removed / resized / moved
     - nets rerouted
     - checks
   * - ``chest16`` A
     - 23.9 / 9.5
     - 347.8 / 9.5
     - 0 / 0 / 0 / 0
     - 98
     - equiv, rtl, timing PASS
   * - ``chest16`` B
     - 23.8 / 3.8
     - 349.2 / 3.6
     - 0 / 0 / 0 / 0
     - 6
     - rtl (patched RTL), timing PASS
   * - ``chest`` A
     - 27.0 / 8.4
     - 280.2 / 8.4
     - 0 / 0 / 0 / 0
     - 98
     - equiv, rtl, timing PASS
   * - ``chest`` B
     - 27.0 / 6.0
     - 282.2 / 6.0
     - 0 / 0 / 0 / 0
     - 6
     - rtl, timing PASS

Every run failed only ``frozen``'s item ``layer/M1``. Every cell pin of the
kit is on M1, so each new connection adds a via and a wire there, and all
the M1 changes lay on nets that the stage had touched (82 and 90 for
change A, 6 for each change B). The configurations therefore keep the base
layers, placement, pins, pin order, outline and ports, and not M1.

On the 32-carrier top the own checks read the changed layout at 57.8 ps
of clock slew at SS (45.8 ps on the base, limit 60 ps), 1,773.8 ps of least
shift-edge separation and +22.0 ps of flat setup. The split took half of
a clock gate's 48 registers behind an RVT BUFx6f, whose net is slower than
the base's.

Stops
-----

Each stop ended the stage with its own message, once each on the
16-carrier top:

.. code-block:: text

   missing: metal eco: stopped, target absent ... matches nothing
   far: metal eco: stopped, no free spare of kind inv within 2 um of (67.4, 0.0)
   moved: metal eco: stopped, the start's digest ... is not the base's (... FILLER_0_391 ...)

Findings
--------

- Sign-off counts 98 nets rerouted for change A where the stage touched 88
  and 96: the router moves neighbouring wires too.
- The stage's clock-slew figure is the worst over every clock pin, and it
  reads above sign-off's clock check (50.9 against 29.9 ps at one lane).
  The own clock-slew check is the figure that the release aims use.
- Clock nets are not slew-repaired by the stage. A second spare buffer in
  a clock branch of a 16-carrier partition copy took setup from -37 to
  -104 ps.
- The end check (no cell added, removed, moved or resized) was not seen
  to fail, because no change file can move a cell. It compares the same
  digest that the moved-fill case failed.

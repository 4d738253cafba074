R28 Release 1.5, first build
============================

The first build of release 1.5 ran ``make signoff`` and ``make signoff
LANES=1`` side by side in one clean checkout of ``75cb3f1``. It was
stopped when ``chest16`` failed sign-off, and release 1.5 was built again
from the fixed commit (R29).

What failed
-----------

``tracker16`` gave SIGNOFF PASS (27). ``chest16`` failed sign-off's
electrical check at SS in every mode, on two hold cells in front of the
data pins of a skew macro (``u_skew0``):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 644 s
     fail slew/func/SS: 2 pins over; worst hold7970/Y 0.3236 ns (at most 0.32), hold7972/Y 0.3229 ns (at most 0.32)

The ECO stage had found no limit violation there. Both cells were
HB1xp67 in SLVT after the ECO's rounds and went to RVT in the power
recovery, which checks the limits after each pass. Timed on the same
final database with the same parasitics, the two sessions disagree:

.. list-table:: Slew at ``hold7970/Y``, SS, on the final database
   :header-rows: 1

   * - session
     - slew
   * - every mode at SS and FF, as the ECO and the recovery time it
     - 221.8 ps (the value of the SLVT cell before the recovery)
   * - func mode at SS alone
     - 318.2 ps
   * - sign-off
     - 323.6 ps

The session of every mode and corner kept the swapped cells at their old
slews, so the recovery gave nothing back. The first change A on this base
failed the same electrical item, on the base's own pins.

Fix
---

- The ECO and the power recovery check data nets at SS in a session of
  one mode and corner (``scripts/slew_scan.tcl``), as sign-off times them,
  against 304 ps, 95% of the kit's 320 ps limit. The remaining 1.7% is
  what sign-off's extraction reads above the flow's here.
- The recovery gives back every cell that drives a net over that aim, and
  fails if one is left. The ECO puts a buffer beside the driver of a slow
  net that it finds in a round.
- The metal-only ECO adds the same check to its slew repair.

On a copy of this build's 16-carrier top the recovery gave back the two
cells, and the scan then found no data net over 304 ps. The rest of the
layout is unchanged, since a give-back swaps a cell for its own layout.

What else this build showed
---------------------------

- The layouts are reproducible. A copy of the tree at the same settings
  gave the same flow figures at every level (for example the 16-carrier
  top's setup +30.39 ps and hold +5.30 ps at the end of the ECO).
- ``tracker`` passed slack, electrical, corners, power and drop before the
  build was stopped.

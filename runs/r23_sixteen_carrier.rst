R23 The 16-carrier build, first layouts
=======================================

This run takes the 16-carrier build (``LANES`` = 1, levels ``tracker16``
and ``chest16``) from its first synthesis to a full ``make signoff
LANES=1`` in the working build, and the 32-carrier build once through
``make signoff`` in a clean clone of ``b7d07a6``, to find what the shared
changes of release 1.4 do to it. Every fix below went into the commit
that release 1.4 is built from (R24, R25).

First synthesis and size
------------------------

.. list-table:: First synthesis, SS, cells as sign-off counts them
   :header-rows: 1

   * - level
     - cells
     - flops
     - macros
   * - ``tracker16``
     - 12,498
     - 2,187
     - 2 fakeram7_128x64
   * - ``chest16`` (own logic)
     - 22,573
     - 10,045
     - 8 fakeram7_128x64
   * - all levels
     - 72,565
     - 18,793
     - 16

The top's chains follow from these counts. Eight partition chains hold
273 or 274 flops, and 37 top chains 271 to 274, so ``CHEST_CHAINS`` is 37
at one lane (35 would leave the chains 5.5% apart). The two-lane
netlists differ from release 1.3's only in the names of the macros and
their clock gates, which the generate branches put one scope deeper. The
equivalence checker proved both levels equal to release 1.3's netlists,
register by register, the top flat with its partitions
(``tools/release_equivalence.mk``).

Outline and floorplan
---------------------

The plan of the 16-carrier build, from its own unit areas at 54%:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 260.064 x 162.540 um, 42,271 um2, 1.600:1
   * - partition
     - 79.164 x 58.320 um, 4,617 um2
   * - west column
     - 57.5 um, set by its least width (two macro columns and the gap)
   * - east column, north and south strips
     - 22.0, 11.7 and 11.9 um
   * - channels
     - 9.97 to 9.98 um
   * - M5 strap offset, computed
     - 2.4 um, two straps of each rail in the central channel
   * - bumps
     - 5 x 3 at 50 um, centred first at (30.03, 31.27) um

The die-area goal of ``signoff/chest16.toml`` is 41,425 to 43,116 um2,
the derived area within 2%. The same scripts give the 32-carrier plan,
floorplans and bump lists byte-identical to release 1.3's, with the
computed offset at 1.3 um.

Faults found and fixed
----------------------

- The partition's half-density strips beside its macros lay over 40 tap
  cells, and detailed placement stopped (``DPL-0033``). The floorplan now
  cuts a strip at any tap column under it.
- Sign-off's well check failed at ``tracker16``: "40 n-wells reach no tap
  (fill every row)". Fill stays out of a placement blockage, so the
  strips stayed empty and cut the n-well of their rows. Between the two
  strips of the 16-carrier partition the rows had no tap. Fill now takes
  the strips out first, in both builds.
- Sign-off's structure check failed at ``tracker16`` on 17 unread
  inputs: the enables and step codes of carriers 4 to 7 and the top bit
  of the estimate's carrier, which one lane does not use. They are
  listed in ``signoff/tracker16.toml``.
- ``chest16`` failed sign-off's drop at workload on VSS, 2.166% against
  2.0%, at the north-west skew macros (see the next section).
- The 32-carrier top of ``b7d07a6`` failed sign-off's hold by 0.86 ps
  in shift and capture at FF, on ``scan_in[10]`` and ``scan_in[11]`` to
  ``u_tracker1``. The flow saw 1 ps there, under its 2 ps margin, and its
  repair left both, although their func setup had 53 ps. The ECO now
  gives each end left under the margin a buffer at its pin. A scratch ECO
  of that top gave sign-off setup +27.5 ps and hold +4.7 ps
  (``--only slack,electrical``).
- The bump feed points in ``signoff/chest.toml`` lay 0.27 um lower along
  the M9 straps than the floorplan's, still under the same pads. The file
  is generated again, and an own check now fails where a top's
  configuration differs from its floorplan's feed points (seen to fail on
  the old file).
- The merge unit bench left the skew buffer's ``scan_en`` unconnected,
  which failed its run in the four-state simulator at both lane counts.
- At one lane the testbench's gapped estimate sequences go to carrier 4,
  which one lane lacks, so a stuck pair comparison in the estimate
  acceptance survived. A one-lane extra bench now catches it.

Strap check
-----------

The summary check counts the M5 and M6 straps of each rail that run along
each channel between partitions, and fails where a channel holds fewer
than fit with 1 um to each halo. On release 1.3's layout (R22) it passes,
and on R20's, with the hand-set 0.3 um offset, it fails::

    PASS straps: u_tracker0-u_tracker1 M6 VSS 1 VDD 1 of 1, u_tracker0-u_tracker2 M5 VSS 2 VDD 2 of 2,
      u_tracker1-u_tracker3 M5 VSS 2 VDD 2 of 2, u_tracker2-u_tracker3 M6 VSS 1 VDD 1 of 1
    FAIL straps: u_tracker0-u_tracker1 M6 VSS 1 VDD 1 of 1, u_tracker0-u_tracker2 M5 VSS 1 VDD 2 of 2,
      u_tracker1-u_tracker3 M5 VSS 1 VDD 2 of 2, u_tracker2-u_tracker3 M6 VSS 1 VDD 1 of 1

On the 16-carrier top it finds two straps of each rail in each channel.
The check that compares a top's configuration with its floorplan's feed
points failed on the committed 32-carrier file and passed once it was
generated again.

The bump array and the drop
---------------------------

The 32-carrier grid was sized for 16.5 mA a bump at 1.25 times full load.
The 16-carrier die holds 5 x 3 bumps, so one rail has seven. With VDD on
the even squares, VSS has one bump in the west column, in its middle,
and the skew macros at both ends of the column draw their VSS current
from bumps 60 to 70 um away. Swapping the checkerboard's rails gives VSS
the corners and moves the same shortage to VDD, so the phase stays as in
the 32-carrier build. The mesh already covers 30% of M8 and M9 for each
rail, near the deck's 33%, so a finer pitch has nothing to give.

The array can move in x by whole mesh pitches and keep every pad over
three straps of its net. The own drop session (``scripts/view_drop.tcl``)
was run on the routed ``chest16`` with its full-load view and the feed
points moved:

.. list-table:: Top's own drop, 1.25 times full load, SS (own session)
   :header-rows: 1

   * - array moved in x
     - VDD
     - VSS
   * - 0 (centred)
     - 8.09 mV
     - 14.43 mV
   * - -5.4 um
     - 7.88 mV
     - 13.52 mV
   * - -10.8 um
     - 7.87 mV
     - 12.61 mV
   * - -16.2 um
     - 8.18 mV
     - 11.76 mV

Three pitches west leaves the west pads 5.8 um inside the die's edge, and
a fourth would put them 0.4 um from it. Sign-off's drop check on the same layout with those feed points
gave VDD 1.16% and VSS 1.80% at workload, against 2.0%. A nearest-bump
split of the load (``runs/r23/bump_currents.py``) had pointed to a move
in y instead, and did not predict the solve, so the solve decided. The
32-carrier array stays centred.

First sign-off of the 16-carrier build
--------------------------------------

The working build before the bump move (``make signoff LANES=1``):

.. list-table::
   :header-rows: 1

   * - check
     - ``tracker16``
     - ``chest16``
   * - sign-off
     - every check but the record (no row yet) after the two fixes above
     - every check but the drop, the partition's report and the record
   * - setup and hold, sign-off
     - +28.4 ps, +8.0 ps
     - +44.1 ps, +6.7 ps
   * - power at workload, TT
     - 8.879 mW
     - 71.73 mW
   * - ECO cells added
     - 171
     - 584, all hold buffers

Every own check passed: flat timing (setup +22.3 ps at func SS, hold
+7.7 ps at FF), shift-edge separation 1,840.5 ps, clock slew 45.2 ps at
SS, ``scan_en`` timed at every select, test enable and SRAM enable, idle
5.44% of full load, the hierarchy's drop 2.29% at 1.25 times full load,
the worst shift window 1.19%, 69 chains of 271 to 274 flops, the straps
(two of each rail in each central M5 channel) and the views' read-back
within 2.74 ps.

The route stage left the top's hold at -0.75 ps (shift, FF), and the ECO
round that this started padded every end under 2 ps to 6 ps, so the top's
ECO added 584 hold buffers, 2% of its cells. The 32-carrier top's route
stage had left +3.6 ps in R22 and its ECO added setup repairs only.

What was not run
----------------

The 32-carrier clone was stopped after its sign-off runs, with part of
its own checks run (all passed), once the release build had started.
Its partition passed sign-off (setup +27.5 ps, hold +6.6 ps,
12.227 mW); its top failed only the hold above, with power 82.25 mW.

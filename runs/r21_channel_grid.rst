R21 The central channel's grid
==============================

Release 1.3 (R20) missed one aim: its worst shift window, the top's,
dropped 1.42% of the supply against the 1.4% that the release aimed at.
This run finds the cause in the grid of the central channel, tries one
fix on a scratch layout of the top, and keeps it.

The grid in the channel
-----------------------

The drop of R20 peaks at the north mouth of the central channel, at
(187.1, 179.3) um, on VSS both at workload (10.29 mV, sign-off's check)
and in the top's shift window (8.92 mV, own check). R18 put the peak down
to a crowd of cells there and to "a single M5 strap of each rail" in the
channel. The M5 straps of R20's routed top round the channel are::

    net  layer  x from   y from    x to     y to  (um)
    VSS  M5     186.000  180.729   186.120  195.503
    VDD  M5     186.192    2.407   186.312  195.233
    VSS  M5     191.400    2.137   191.520  195.503
    VDD  M5     191.592    2.407   191.712  195.233

P0's east edge lies at x = 184.908 um and its halo ends at 185.988 um.
The top's M5 straps start 0.3 um into the core at a 5.4 um pitch, which
put the VSS strap beside P0 12 nm outside the halo. The grid left that
strap out wherever it passes the partitions, and kept it only in the
north strip above them. VDD has two straps the whole length of the
channel, VSS one. R18's line was wrong for VDD; the shortage was VSS's
alone, which is why VSS set the worst drop at workload and in the
window, right where the strap ends at the channel's mouth.

The channel is 10.02 um wide and 7.86 um of it lies outside both halos.
A pair of straps takes 0.312 um, so two pairs 5.4 um apart fit with
1.0 um or more to each halo if the first starts between 186.99 and
187.14 um. An offset of 1.3 um puts the straps at 187.000 and 192.400
um (VSS) and 187.192 and 192.592 um (VDD). The partition keeps its own
straps at 0.3 um and a 2.7 um pitch, so only the top changes.

Estimate on the R20 placement
-----------------------------

A scratch script tore the grid out of R20's routed top, drew it again
with the flow's grid script and each offset, and loaded the top window's
power view:

.. list-table:: Top window, top VSS, placement of R20 (scratch grid)
   :header-rows: 1

   * - M5 offset
     - worst drop
     - worst point
   * - 0.3 um, the flow's own grid of R20 (own check)
     - 8.92 mV
     - (187.1, 179.3)
   * - 0.3 um, drawn again on the routed top
     - 10.58 mV
     - (187.1, 179.3)
   * - 1.3 um, drawn again on the routed top
     - 5.74 mV
     - (47.7, 193.9)

Drawn again on a routed layout, the grid at 0.3 um came out 1.7 mV worse
than the one that the floorplan drew before placement, so the script's
figures compare offsets with each other and not with sign-off. At 1.3 um
the peak left the channel for the north-west corner of the skew strip,
the die corner farthest from a bump of its rail.

Layout of the top with the new grid
-----------------------------------

With R20's partition and views, the top was laid out again from its
floorplan with the offset at 1.3 um (commit ``f543ca8``; the partition
does not change, and its stages were not run). The layout took 7
minutes. The flow's ECO ended at setup +25.96 ps and hold +3.64 ps, with
155 cells added (R20: +29.07 ps, +3.57 ps, 147 cells). The top then ran
sign-off's electrical, slack, corners, power, drop and clock checks
(``--only``, so no sign-off), which all passed, and the project's own
shift-window check:

.. list-table:: Top, R20 against the channel grid (R21)
   :header-rows: 1

   * - figure
     - R20
     - R21
   * - drop at workload, sign-off, worst rail
     - 1.47% (VSS, 10.29 mV at the channel's mouth)
     - 1.12% (VDD, 7.81 mV at P3's supply pins); VSS 0.91%
   * - top window, own check
     - 8.92 mV, 1.42%
     - 6.44 mV, 1.02% at (47.8, 193.9)
   * - worst shift window, own check
     - 1.42% (top window)
     - 1.20% (P3's window, at P3's VDD, as in R20)
   * - hold cells at the top
     - 1,699
     - 1,703
   * - setup at func SS, sign-off
     - +25.0 ps
     - +21.9 ps
   * - hold, sign-off (shift FF)
     - +2.3 ps
     - +2.3 ps
   * - standard-cell power at workload, TT
     - 16.915 mW
     - 16.920 mW
   * - standard-cell leakage, TT
     - 0.04417 mW
     - 0.04410 mW

The grid fix takes the top window from the worst of the five to the
best, and every window now meets the release's 1.4%. The setup margin
fell by 3.1 ps and the standard-cell power rose by 0.005 mW: the top's
routing went round the moved straps, and both still meet release 1.3's
targets (at least +20 ps, at most 16.925 mW), the power by 0.005 mW.

Decision: kept. It is the first of the three attempts that the issue
allows before a miss is accepted, and it met the aim, so no other was
made. Spreading the estimate registers and their bus buffers at the
channel's mouth, the other candidate, was not tried. Release 1.3 was
built again from a clean checkout with this grid (R22).

Commands
--------

The scratch grid script (``runs/r21/grid_redraw.tcl``) and the strap listing
(``runs/r21/straps.tcl``) ran on R20's databases in
the router's Tcl shell. The scratch layout ran the flow's stages by hand,
``flow/floorplan.tcl`` and then place to ECO with ``LEVEL=chest``, then::

    signoff run signoff/chest.toml -j 4 --only power,ir,slack,corners,clocks,electrical --out build/so_a
    make own-shift-ir

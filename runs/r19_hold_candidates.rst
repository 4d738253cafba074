R19 Hold cells and clock trees at their causes: candidates
=========================================================

We judged the fixes that R18 points to on scratch layouts, each started
from the R17 database at the stage that the change touches and laid out
to the final database, with the flow's own timing on extracted wires.
Candidates a to c kept R17's partition views at the top, so their top
figures show the top's own change; d to f are whole builds with both
levels.

.. list-table:: Candidates against R17 (top unless stated; flow figures)
   :header-rows: 1

   * - candidate
     - change
     - top hold cells
     - partition hold cells
     - top cells / area (um2)
     - setup func SS / hold FF (ps)
   * - R17
     - release 1.2
     - 8,186
     - 1,270
     - 43,658 / 7,438.6
     - +30.1 / +6.4
   * - a
     - hold margins 0 at the tree and global route, ECO target 6 ps
     - 5,520
     - 1,144
     - 40,993 / 7,282.3
     - +30.6 / +5.7
   * - b
     - margins just under 0, no padding
     - 3,766
     - 1,042
     - 39,239 / 7,180.6
     - +30.2 / +4.0
   * - c
     - b, scan chains gate by gate, leaves at 55 ps, ring lead 30 ps
     - 1,596
     - 538
     - 37,267 / 7,056.8
     - +30.4 / +4.6
   * - d
     - c with leaves at 48 ps, whole build
     - 1,495
     - 482
     - 37,180 / 7,055.5
     - +27.0 / +3.1
   * - e
     - d, chain ends at the ports, tree pins sized, partition recovery to
       22 ps
     - 1,859
     - 319
     - 38,033 / 7,122.9
     - +23.1 / +1.6
   * - f
     - e with the partitions' clock pins matched to the top
     - 1,763
     - 319
     - 37,573 / 7,082.3
     - +22.3 / +4.2
   * - g
     - f with the top's ECO repairing setup to 27 ps
     - 1,781
     - 319
     - 37,654 / 7,091.3
     - +26.7 / +4.3

Hold margins
------------

Candidate a set the tree and global-route margins to 0, but the repair
still padded the ends that met narrowly (973 of them in the partition's
route stage, 455 cells; the tools notes give the message), so b set them
just under 0, which the repair takes as no padding. The ECO stage, on extracted wires, then mends what
is left to 6 ps. In b the partition's ECO stopped in the power recovery:
a swap off the failing path had moved its hold through the pin load on a
net of the path (hold 3.00 ps against a floor of 3.08 ps), and the
recovery gave back only swaps on the path. It now gives back the loads
of the path's nets too, and the stage passed.

Scan order
----------

Candidate c stitches the chains gate by gate. At the top the steps
between two gates fell from 7,612 to 158, and the hold cells of the top
to 1,596. Its chains ran to wherever the walk of gates was cut, and
candidate d failed the flat check on the top's scan ports: setup -16.1 ps
from ``u_merge.g_lane[0].entry_q[3][62]`` to ``scan_out[58]`` at func
SS, with the launching flop near the north edge, and hold -2.8 ps at func
FF into a chain's first flop. Each chain now climbs through every other
gate of its share and comes back through the rest, so both of its ends lie
near the scan ports. Laid out at the top alone, the flat check then
passed on every top port.

Clock slew
----------

With the leaves aimed at 48 ps (four fifths of it on estimated wires),
candidate d reached 49.5 ps at the top's flops at SS, but 53.0 ps at the
inputs of six leaf buffers in the partition, all on one BUFx6f that drives
them over 50 um. The builder does not hold these pins. Their estimate was
51.6 ps, close to the routed figure, so the tree's buffers are now sized
until no pin of their nets is over 43 ps on estimated wires; ten were
resized in the partition and two at the top.

The leaves at 48 ps cost clock power (1.048 against 1.001 mW in the
partition), which the hold cells' removal pays for.

Partition clock pins
--------------------

Candidate e's top closed at +23.1 ps of setup and +1.6 ps of hold after
three ECO rounds, both on the same paths: ``scan_in`` into the partitions,
which take 350 ps of hold cells in shift against the partition's own clock
pin and must still meet the func budget counted from the top's mean
arrival. A flat timing of candidate d put the partitions' registers 22 ps
ahead of the top's on average at SS and FF (585.2 against 606.8 ps at SS),
because the tree builder balances a partition's clock pin against the
largest insertion delay of its model, that of its latest register.
Candidate f gives each partition's clock pin one or two buffers, which
bring its registers' mean to within 10 ps of the top's mean on estimated
wires (tracker0 646.5, tracker1 633.6, tracker2 653.9, tracker3 638.9
against 641.6 ps).

Candidate f's top lost setup in detailed routing: 26.8 ps after the repair
on global routes, 16.5 ps routed, from ``smp_lane_valid[3]`` into the lane
registers of ``u_skew3``, which the ECO brought back to 22.3 ps under its
20 ps margin. R17 had gained in detailed routing (30.0 to 32.9 ps), so we
did not find a cause in the changes, and sign-off has read the top's port
paths up to 6.3 ps under the flow (R16). Candidate g lets the top's ECO
repair setup to 27 ps, which it reached in three rounds with 317 cells.

Partition
---------

The partition of candidate e, at sign-off's power, slack and drop checks:
setup +27.7 ps and hold +3.3 ps, standard-cell power 7.865 mW at workload
against 7.868 mW in R17 (clock 1.048 mW, registers 2.692 mW, logic
4.125 mW), leakage 0.2812 mW with the memories against 0.2816 mW, 1,444
SLVT cells against 1,468, and a drop of 0.15%. Candidate d, before the
recovery margin of 22 ps, had 1,559 SLVT cells and 0.6 uW more leakage
than R17.

Own checks and sign-off on the candidates
-----------------------------------------

.. list-table:: Checks on the whole-build candidates (sign-off where marked)
   :header-rows: 1

   * - check
     - d
     - g
     - h (g with the ring's lead at 50 ps)
   * - flat timing, worst setup / hold
     - -16.1 ps (func SS, ``scan_out[58]``) / -2.8 ps (func FF, ``scan_in[48]``)
     - +22.0 ps (func SS) / +4.3 ps (shift FF)
     - not run
   * - least shift-edge separation at SS
     - 1,735.1 ps (top to P0)
     - 1,748.5 ps (top to P0, ring flop ``u_ring.doppler_q[20][3]``)
     - 1,768.0 ps (P0 to P1), top to P0 1,773.6 ps
   * - clock slew at SS, worst pin
     - 53.0 ps (partition, a leaf buffer's input)
     - 49.3 ps (top, a flop of ``u_skew3``), partition 43.7 ps
     - not run
   * - top: sign-off setup / hold
     - not run
     - +26.9 ps / +2.7 ps
     - not run
   * - top: standard-cell power at workload, TT (sign-off)
     - 16.886 mW
     - 16.871 mW
     - 16.853 mW
   * - top: standard-cell leakage, TT (sign-off)
     - not run
     - 0.04474 mW
     - 0.04463 mW
   * - top: drop at workload (sign-off)
     - 1.33%
     - 1.48%
     - not run

R17 had 16.925 mW and 0.04449 mW at the top. Candidate h still had 226
SLVT cells at the top against R17's 198, and its leakage stayed 0.14 uW
over R17's. Two passes of the recovery were tried on h's routed top, each
judged by sign-off's power check. A third step of 30 ps for every cell
swapped 75 cells and gave back 115 on the paths that then fell under the
floor, so it recovered fewer cells in all. A last step for SLVT cells
alone at 31 ps took the SLVT count to 215 and the leakage to 0.04453 mW,
0.04 uW over R17; at 29 ps it gave back more than it took (219 SLVT
cells). The release keeps the pass at 31 ps.

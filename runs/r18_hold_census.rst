R18 Where the added cells of release 1.2 come from
=================================================

This record reads the R17 layouts (commit ``9ec2a2d``) before any change.
The layout stages add 13,594 cells to the top's 30,064 and 2,842 to the
partition's 18,058. Of these, 8,186 at the top and 1,270 in the partition
are hold cells. We traced every hold cell to the pins that its chain
serves and timed each of those ends on the sign-off extraction of R17 at
FF, in func and shift mode, once with the chain and once without its
delay. A chain is the run of hold cells in series between a driver and
its loads.

Hold cells by class
-------------------

.. list-table:: Hold cells of R17 by the path that they serve
   :header-rows: 1

   * - level
     - class
     - chains
     - cells
     - added at the tree stage
     - added on global and detailed routes
     - ends timed
     - ends that meet hold routed without the chain
   * - top
     - scan step (a flop's output to the next flop's scan input)
     - 5,611
     - 6,387
     - 5,114
     - 1,273
     - 5,611
     - 4,852
   * - top
     - flop to flop inside the top (data pins)
     - 957
     - 1,169
     - 752
     - 417
     - 602
     - 368
   * - top
     - input ports (``dmrs_*``, ``smp_*``, ``ring_in*``, ``llr_ready``)
     - 272
     - 426
     - 419
     - 7
     - 136
     - 0
   * - top
     - ``scan_in`` ports, to the top's chains and the partitions' pins
     - 65
     - 168
     - 127
     - 41
     - 31
     - 2
   * - top
     - partition outputs to the top, and ``scan_en``
     - 36
     - 36
     - 36
     - 0
     - 1
     - 1
   * - partition
     - scan step
     - 712
     - 737
     - 460
     - 277
     - 712
     - 661
   * - partition
     - flop to flop inside the partition
     - 257
     - 266
     - 145
     - 121
     - 106
     - 106
   * - partition
     - input ports (``est_*``, ``re_*``, ``cfg_*``, ``scan_in``, ``scan_en``)
     - 210
     - 267
     - 209
     - 58
     - 208
     - 6

Ends behind combinational logic were not timed one by one, which is why
the counts of ends are below those of chains. Top to partition paths took
no hold cells at the top, because the partition's model carries its own
insertion delay (115 to 188 ps at FF), against which the top's tree is
already balanced.

Scan steps
----------

Three hold cells in four sit on scan steps. A step from one clock gate's
flops to another's crosses two branches of the tree that part near its
root, so the 5% derate works on some 150 ps of unshared clock path at
each end with no pessimism removed, which takes 15 ps of a step whose
clock-to-output time is about 26 ps against 8 ps of uncertainty and 4 ps
of hold time. A step under one gate shares its clock path up to the last
buffer and keeps its margin. The chains were cut by location alone, and
7,612 of the top's 12,415 steps (1,739 of 2,824 in the partition) crossed
from one gate's flops to another's, because bit slices of different
registers lie side by side.

.. list-table:: Scan steps with hold cells in R17, by their clocks
   :header-rows: 1

   * - level
     - steps with hold cells
     - crossing between gates
     - needing the cells on routed wires
     - nominal capture minus launch arrival at FF, median of those needing them
   * - top
     - 5,642
     - 5,548
     - 777 (all between gates but 11)
     - 1.8 ps
   * - partition
     - 720
     - 718
     - 59 (all between gates)
     - 5.1 ps

The nominal skew of these steps is small. What the repair paid for is the
derate on unshared branches, and, far more often, its own padding.

Repair margins against sign-off
-------------------------------

The tree stage repaired hold to 10 ps on estimated wires and global
routing to 5 ps, on top of the constraints' 8 ps of uncertainty, and both
padded ends that met their margin narrowly. On the routed wires of R17,
5,223 of the top's 6,381 timed ends behind hold cells and 773 of the
partition's 1,026 met hold without their chains. At the top, 5,470 hold
cells sit in chains whose every timed end meets hold without them. They
take 321 um2 of the 516 um2 of hold cells and 0.13 mW of the hold cells'
0.52 mW at workload, by sign-off's power check.

Input ports have a minimum delay of 0 ps from the mean clock arrival at
the top's registers. The reference pin and the capturing register are
timed on different clock paths, so the derate gives about 35 ps on a
340 ps tree at FF, to which the uncertainty and the hold time add. The
estimate inputs ``dmrs_data`` take two delay cells a bit (63 ps), all of
them needed. The chains sit at the capturing registers, which lie at the
north mouth of the central channel.

Timing buffers and port buffers at the top
------------------------------------------

.. list-table:: Repair cells of the top in R17 by the nets that they drive
   :header-rows: 1

   * - cells
     - nets
     - count
   * - timing buffers
     - estimate registers to the four partitions' ``est_*`` pins
     - 290
   * - timing buffers
     - other drivers to partition pins
     - 296
   * - timing buffers
     - partition pins to the top's logic
     - 51
   * - timing buffers
     - to or from ports
     - 562
   * - timing buffers
     - into the LLR merge
     - 693
   * - timing buffers
     - in and out of the skew buffers
     - 442
   * - timing buffers
     - other logic of the top
     - 900
   * - port buffers
     - one a port
     - 796
   * - logic rebuilt by repair
     - logic of the top
     - 169

The drop's worst tiles
----------------------

The top's worst VSS point at workload lies at (187.1, 179.3) um, where the
central channel between P0 and P2 meets the north strip. The drop there is
11.7 mV, against 6.4 mV at the worst point of any other 20 um tile, so
the peak is local. In the channel the grid has a single M5 strap of each
rail, since the straps beside the partitions fall inside their halos, and
M6 stubs every 5.4 um tie it to the M7 stripe above. (Corrected in R21:
VDD has two straps along the channel; only VSS's strap beside P0 is left
out.) The 16 x 12 um box
round the point holds 255 cells drawing 0.44 mW:

- 29 flops of ``u_estimate`` (the estimate input registers);
- 62 delay cells, 60 of them the hold chains of the ``dmrs_data``,
  ``dmrs_carrier``, ``dmrs_pair`` and ``dmrs_last`` inputs into those
  flops;
- about 160 inverters and buffers, nearly all of which drive the estimate
  bus from those flops into the ``est_*`` pins of all four partitions,
  which lie along the north edges of P0 and P2 and, through this channel,
  of P1 and P3.

The cells gather there because the estimate registers are drawn to the
middle of the four partitions' estimate pins, and the hold chains are put
at the registers that they serve.

Clock slew and shift-edge separation
------------------------------------

The worst clock slew, 57.7 ps at SS, is at ``u_skew0.hold_q[5][*]``: the
clock gate ``clockgate$_9`` drives a single BUFx12f, which drives the 48
flops of that register. The tree builder estimated 46.1 ps there, and the
routed wires add a quarter. The tree above is a BUFx16f leaf of 11 loads
behind two BUFx12f/BUFx8 levels of the top's trunk.

The least shift-edge separation, 1,706.3 ps at SS, is from the top to P0.
Its latest top flop is ``u_doppler.step_q[0][0]`` at 671.0 ps (with the
derate), on the ring's tree, which takes ``scan_clk_top`` in the test
modes behind 16 match buffers. Its earliest P0 flop is
``u_tracker0/fields_0[52]`` at 377.3 ps. The match buffers brought the
ring's estimated mean arrival to 620.5 ps against the core tree's
599.9 ps, but the routed means at SS are 625.6 ps and 586.7 ps in func
mode (607.3 ps and 553.1 ps in shift), so the ring ends up 39 to 54 ps
late. The core tree's estimate is wire-bound and falls when routed; the
match chain is cell-bound and does not.

What was not traced
-------------------

Chains whose loads are combinational cells were classed by their driver
only. The nominal arrivals come from the sign-off timing at FF in shift
mode. The power of the removable chains is the sign-off power check's
figure for their instances at workload.

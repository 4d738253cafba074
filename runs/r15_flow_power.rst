R15 Power in the layout flow: clock gates, repairs and threshold recovery
=========================================================================

R14 put 8.80 mW of standard-cell power in each partition and 18.91 mW in
the top at workload (TT). Four causes there lie in the flow rather than in
the RTL:

- Synthesis gave each clock gate 13 to 15 bits, so one enable of 48 or 67
  bits got four or five gates. The top had 699 gates and the partition
  104, and the ungated tree reached every gate's clock pin in every cycle.
  At the top 278 leaf buffers ran at the full clock rate and took 2.96 mW.
- Placement's repair gave every bit of slack to speed. In the partition it
  changed 5,867 cells (4,915 of them to another threshold) while no
  endpoint failed.
- Hold repair used chains of ``BUFx2`` and ``BUFx4``, because the kit's
  one-input delay cells carry a fractional size and fell under the bar on
  such cells. The top had 4,689 hold buffers (0.80 mW).
- No step moved cells back to a higher threshold once the layout met
  timing. Of the partition's cells 2,525 were SLVT and 6,767 LVT.

We tried the fixes on the R13 layouts and on new layouts in scratch
builds, and judged each by sign-off's power check alone
(``signoff run ... --only power`` with its own output folder) on the
routed layout, since the flow from synthesis to the routed layout takes
under ten minutes at both levels.

Runs
----

.. list-table:: Standard-cell power at workload, TT, from sign-off's power check (mW)
   :header-rows: 1

   * - run
     - change against R13
     - tracker
     - chest
   * - R13
     - none
     - 8.797
     - 18.911
   * - R15a
     - R13 layout, threshold recovery in the ECO stage
     - 8.692
     - not run
   * - R15b
     - gates of up to 128 bits, repairs spend spare slack, delay cells for hold, recovery, setup margins raised
     - 8.218
     - 17.128
   * - R15c
     - R15b without spending spare slack
     - 8.246
     - not run
   * - R15d
     - R15c, and timing-driven placement keeps no buffers of its own
     - 8.254
     - 17.492

R15b is the flow that we kept. Spending spare slack gains little in the
partition (0.03 mW). Of the two variants laid out at the top, R15b reached
17.13 mW and R15d 17.49 mW, and R15d also lost 2 to 4 ps of hold at both
levels. The clock power
fell from 1.167 to 0.984 mW in the partition and from 4.769 to 3.488 mW at
the top, and synthesis infers 22 gates in the partition and 147 at the top.

Threshold recovery
------------------

The recovery pass (``flow/recover.tcl``) runs in the ECO stage once the
last violations are repaired, with every sign-off mode timed at both
corners on extracted wires. It finds by query the logic cells whose worst
setup slack is over 60 ps, then over 35 ps, moves each one threshold up
(SLVT to LVT, LVT to RVT) and gives back every cell on a path that falls
under 25 ps of setup, under the hold that the ECO left, or over a slew
limit. The three thresholds share one layout, so no wire moves. On the R13
partition it moved 3,216 cells and left setup at 25.1 ps and hold at
9.77 ps::

    recover: step 60 ps, 3472 swaps, 0 given back, setup 25.00 ps, hold 9.77 ps
    recover: step 35 ps, 1066 swaps, 651 given back, setup 25.13 ps, hold 9.77 ps
    recover: 3216 cells in all

Two first versions failed and were mended before R15a:

- Cells were given back only from the pass that had moved them, so a
  path slowed by both passes stayed under the margin, and setup ended at
  0.73 ps. Every moved cell can now be given back.
- Registers were moved too, and hold fell from 9.77 to 7.55 ps on paths
  none of whose cells had moved. A register's clock pin of another
  threshold loads its leaf buffer differently and shifts its neighbours'
  arrivals. Registers, clock gates and every cell on a clock net now keep
  their threshold.

Recovery alone saved 0.11 mW in the partition (1.2%), most of it internal
power of SLVT cells. The standard-cell leakage at TT is only 0.034 mW a
partition, so leakage moves little in milliwatts.

Clock slew at the top
---------------------

In R15b the top's ungated trunk got a 160 um net from one buffer to two
others, and global routing read 105 ps of slew at the far buffer against
the 60 ps limit. The estimate after the tree had shown none, and the ECO
cannot repair a clock net. The tree builder now places a buffer at least
every 50 um (``cts_buffer_distance``), and R15d and the later layouts have
no slew violation.

What was not checked
--------------------

These runs judged power, the flow's own timing reports and the router's
DRC only. Sign-off's timing, electrical and layout checks ran on the
integrated layout (R16) and in the release run.

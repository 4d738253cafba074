R11 Decision levels per lane in the partition's update
======================================================

The partition's sign-off setup margin at func SS had fallen from +29.1 ps
(R02) to +14.0 ps (R08, R10). We read the 50 worst func SS setup paths of
the R10 layout on its extracted wires, with the flow's own scripts, and
grouped them by their start and end registers.

.. list-table:: 50 worst func SS setup paths of R10, router timing
   :header-rows: 1

   * - group
     - paths
     - worst (ps)
   * - stage-4 decision levels into the gradient products (``u_update.level_q_4``, ``level_i_4``)
     - 4
     - +8.1
   * - stage-0 samples and channel into the combine products and squares
     - 14
     - +11.0
   * - combined values and power into the slicer terms
     - 20
     - +15.1
   * - slicer levels into the stage-4 error
     - 3
     - +21.7
   * - ``re_carrier`` ports into the tracked store
     - 9
     - +29.3

Cause
-----

The worst path is a select fan-out. The levels of stage 4 were one
register for both lanes, so each bit chose the partial products of the
gradient products of both lanes (``e conj(x)``, four products a lane). The
start of the worst path reads::

    Fanout   Cap   Slew  Delay    Time   Description
        4   4.04  44.04  87.35  311.27 v u_update.level_q_4[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       23  15.88  89.42  49.16  360.43 ^ _29784_/Y (INVx2_ASAP7_75t_SL)
       39  25.60  98.43  59.73  420.17 ^ rebuffer1329/Y (BUFx3_ASAP7_75t_SL)
        1   1.99  23.81  62.81  482.98 ^ _30801_/Y (OR2x2_ASAP7_75t_R)
    ...
                                  8.13   slack (MET)

The flop and its two fan-out stages take 196 ps, and the OR2 behind the
98 ps edge another 63 ps, before the first adder cell. The adder tree
behind it is ordinary. At placement this endpoint had +73.7 ps and was
not the worst, but the worst endpoints of every group lost 55 to 75 ps
between placement and the routed layout, so the order at placement says
little. The clock is not the cause. The launch clock
arrives at 223.9 ps and the capture clock at 190.4 ps, but both
registers share the tree down to the last buffer level, and the
reconvergence credit of 26.9 ps leaves 6.6 ps of real skew. Over the 50
paths the skew left after that credit runs from 6.6 to 28.2 ps, the most
on the channel registers of stage 0, and the worst path has the least.

The second group has the same form in stage 0. ``fields_0[1]`` is bit 1
of lane 0's I sample (not a configuration field), and it reaches an OR2
of 28 loads, the select of a sample pair that both products of that
sample (``product_ii`` and ``product_qi``) share. The slicer levels of
stage 3 drive the error products of both lanes in the same way (a net of
34 loads in the new layout).

Fix
---

Each lane of ``tracker_update`` now registers its own copy of the
decision levels (``u_update.g_lane[n].level_i_4`` and ``level_q_4``),
six flops more at two lanes and none at one lane. Synthesis keeps equal
registers, so both copies survive into the netlist.

Register copies made by synthesis were not used. The level registers have
no reset, and synthesis copies such a register only when it treats the
power-up value of every register as unknown, which changes the netlist of
the whole partition and splits the equivalence proof into two proofs. The
stage-0 registers sit behind inferred clock gates, and synthesis never
copies those.

The new layout was built with ``make gds-tracker`` and timed with the
sign-off command's timing group alone (``signoff run signoff/tracker.toml
--only timing``). All eight timing checks passed::

    PASS  slack        54 of 54 items passed, 168 s
    figures: period_ns=1.0172 setup_slack_ns=0.032342 hold_slack_ns=0.008702 timed_endpoints=17917

.. list-table:: Partition before and after
   :header-rows: 1

   * - figure
     - R10
     - R11
   * - setup slack at sign-off, func SS
     - +14.0 ps
     - +32.3 ps
   * - hold slack at sign-off, func SS
     - +26.3 ps
     - +24.2 ps
   * - hold slack at sign-off, FF
     - +7.3 ps
     - +8.7 ps
   * - router setup slack, func SS
     - +8.1 ps
     - +23.5 ps
   * - router hold slack, func FF
     - +7.0 ps
     - +9.2 ps
   * - worst decision-level path, router, func SS
     - +8.1 ps
     - +40.8 ps
   * - cells after synthesis (registers)
     - 18,591 (2,818)
     - 18,604 (2,824)
   * - cells routed
     - 21,098
     - 20,995
   * - cell area
     - 3,020.4 um2
     - 3,016.8 um2
   * - SLVT share
     - 11.0%
     - 10.9%

The worst decision-level path now starts with one inverter of 41 loads
(43 ps) behind the flop. The partition's worst path moved to the stage-0
group (``fields_0[14]`` to ``u_combine.product_iq[0][27]``, +23.5 ps by
the router), which this change did not touch. That group went from
+11.0 ps to +23.5 ps by placement alone, so only the decision-level paths
can be credited to the fix. In R08 two variants of the clock structure
already moved the partition's worst slack by 5 ps.

Checks and what is open
-----------------------

- The bench, coverage and mutants of the sign-off command pass on the new
  RTL (``make bench``), and the placed netlist is proved equal to the RTL
  (``make equivalence-tracker``).
- Synthesis now warns that a run of its cells from power-up can show an
  unknown where the RTL has a value, which it did not for R10. The
  sign-off command's gate-level runs (``--only gatesim``) pass on the
  synthesized and the routed netlist from three random starts and from
  all ones, 20 of 20 items.
- Neither the top's layout nor the flat timing of both levels was rebuilt.
  The flat func SS figure of R10 (+8.1 ps) is this path, in each of the
  four partitions.
- The sign-off command's logic checks (``--only size,equiv,rtl,structure``)
  pass. As in R10, the RTL check proves all but a few hundred compare
  points of the combine products and leaves them to random cycles (397 of
  8,698, against 394 of 8,680)::

    PASS  rtl          7 of 7 items passed, 397 s
    figures: synth_cells=18604

- No whole sign-off run was made, so crossings, placement, routing, DRC,
  LVS, power and drop are not checked on this layout. The record figures
  of the partition (setup slack, synthesized cells, timed endpoints) now
  differ from the run table of R10, and the specification's cell table
  still gives R10's figures.
- The stage-0 operands and the slicer levels keep their common selects.
  A copy of the sample registers for each product would change the
  partition's stage 0, and could gain at most about 5 ps before the
  power and slicer groups (+28.9 and +32.8 ps by the router) limit
  again, so it was left out.

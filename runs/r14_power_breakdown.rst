R14 Power breakdown of release 1.1
==================================

Release 1.1 (commit ``656fb67``, run R13) draws 110.56 mW at workload and
TT. R14 splits that figure by level, unit, cell kind, layout stage,
threshold voltage and clock gate, so that the next power work starts from
the largest items. Nothing in the design changed. The tables come from
``make power-breakdown POWER_BUILD=<R13 build> POWER_DIR=build/r14_power``,
which reads the build and writes only under ``POWER_DIR``. The inputs were:

- the sign-off power figures and per-instance power at workload, TT, with
  sign-off's own pin activity,
- the project's gate-level activity of the workload and idle runs, read
  into a timing session per level and run (TT for idle, FF for leakage,
  TT again for the workload as a cross-check),
- the routed netlists, the stage layouts and the synthesized netlists of
  both levels,
- an RTL run of the bench's workload test with a monitor bound into every
  partition, which counts register bit changes at the lane multipliers.

A partition counts with the 18.12 mW of its own run at the top, as in
sign-off, so the whole design is the top plus four partitions. The timing
sessions annotated every pin from the activity files, except two pins of
the partition. The logs are
``build/r14_power/*.log``, the tables ``build/r14_power/tables.rst`` and the
simulation log ``build/r14_power/toggles/sim.log``.

Where the power goes
--------------------

Of the 110.56 mW, 54.10 mW is in standard cells and 56.46 mW in macros. The
macros are the twelve SRAMs, which sign-off prices at their Liberty power
plus a fixed 2.0 mW each (Helvite-CHEST specification, Budgets).

.. list-table:: Whole design at workload, TT (mW)
   :header-rows: 1

   * - part
     - top
     - four partitions
     - whole
   * - standard cells
     - 18.91
     - 35.19
     - 54.10
   * - SRAMs from Liberty
     - 11.17
     - 21.29
     - 32.46
   * - SRAMs, fixed estimate
     - 8.00
     - 16.00
     - 24.00
   * - total
     - 38.08
     - 72.48
     - 110.56

Sign-off's level figures, with the standard-cell power taken as the
level's power less its macros::

    figure               tracker  chest
    power                18.119   110.555
    internal power       9.976    21.340
    switching power      3.851    8.165
    leakage power        0.292    0.575
    clock power          1.167    4.769
    sequential power     3.054    7.717
    combinational power  4.577    6.424
    macro power          9.322    91.645
    standard cells       8.797    18.911

The SRAMs' Liberty charges 1.345 pJ on every rising clock edge, whether or
not the chip enable is set. The macro clocks run every cycle, but the
partition's stores are enabled in under 2% of cycles::

    level    macro                            internal  leakage  enable duty  internal without enable
    tracker  u_store.u_channel_store.u_macro  2.531     0.129    0.0092       2.508
    tracker  u_store.u_tracked_store.u_macro  2.532     0.129    0.0176       2.487
    chest    u_skew0.u_sram.u_macro           2.600     0.129    0.6988       0.783
    (u_skew1 to u_skew3 as u_skew0)

Standard cells by unit. A combinational cell belongs to the unit whose
registers it reaches first (majority of the registers), or to the unit of
its driver when it reaches only ports. Clock buffers follow the flops they
clock::

    tracker  unit       cells  mW     %        chest  unit       cells  mW      %
             combine    5468   2.816  32.0            skew       20743  9.638   51.0
             update     3219   1.668  19.0            merge      10946  4.028   21.3
             slicer     2021   1.041  11.8            top stage  4099   3.839   20.3
             top stage  1717   1.026  11.7            estimate   925    0.735   3.9
             state      4592   0.693  7.9             ring       2287   0.396   2.1
             llr        1651   0.647  7.4             clocking   351    0.234   1.2
             delay      305    0.328  3.7             doppler    701    0.037   0.2
             estimate   912    0.300  3.4             scan       14     0.003   0.0
             store      1418   0.274  3.1
             clocking   5      0.005  0.1

Standard cells by kind over the whole design, with idle beside workload::

    kind                  cells   tracker  chest   whole   tracker idle  chest idle  whole idle
    flops                 23751   3.054    7.717   19.933  0.008         0.266       0.299
    synthesized logic     77926   3.402    2.891   16.501  0.015         0.026       0.087
    clock tree            1846    1.102    4.315   8.722   0.004         0.250       0.266
    timing rebuffering    6121    0.744    2.144   5.118   0.005         0.019       0.041
    hold buffers          9297    0.223    0.799   1.691   0.000         0.460       0.461
    port buffers          2114    0.153    0.356   0.966   0.000         0.270       0.271
    clock gates           1115    0.065    0.443   0.704   0.001         0.003       0.005
    repair remapping      1412    0.054    0.089   0.307   0.001         0.001       0.005
    slew and load repair  86      0.000    0.144   0.144   0.000         0.000       0.000
    scan-enable tree      1473    0.001    0.012   0.014   0.001         0.012       0.014
    scan lock-up latches  6       0.000    0.001   0.001   0.000         0.001       0.001
    scan clock chains     12      0.000    0.000   0.000   0.000         0.000       0.000
    tie cells             139     0.000    0.000   0.000   0.000         0.000       0.000
    all                   125298  8.797    18.911  54.100  0.036         1.308       1.451

Cells added by the layout
-------------------------

The design has 125,298 routed standard cells against 104,547 synthesized
(fillers, taps and macros not counted). The layout added 22,506 cells and
removed 1,755 synthesized ones, which leaves the net 20,751. An added cell
is dated by the first stage layout that holds it and named by its kind::

    kind                  first stage   cells  mW
    hold buffers          cts           7772   1.548
    hold buffers          global_route  1525   0.143
    timing rebuffering    place         5311   4.578
    timing rebuffering    cts           810    0.540
    port buffers          place         2114   0.966
    clock tree            cts_tree      1846   8.722
    scan-enable tree      place         1251   0.013
    scan-enable tree      cts           215    0.001
    scan-enable tree      global_route  7      0.000
    repair remapping      place, cts    1412   0.307
    slew and load repair  place, cts    86     0.145
    tie cells             place         139    0.000
    scan clock chains     cts_tree      12     0.000
    scan lock-up latches  place         6      0.001
    all added                           22506  16.963

Of the 22,506 added cells, 9,297 are hold buffers, 6,121 timing
rebuffers, 2,114 port buffers, 1,846 clock-tree buffers and 1,473 the
scan-enable tree. The other 1,655 are 1,412 repair remaps, 86 slew repairs,
139 tie cells and 18 scan clock buffers and lock-up latches. The added cells draw 16.96 mW, 31% of the standard-cell power, and more than
half of that is the clock tree.

Clock gating
------------

Each partition has one root gate in front of 1,492 flops, and 103 gates
inferred by synthesis in front of 1,332 more. The top has a root gate in
front of 2,749 flops and 698 inferred gates. Every inferred gate has 8 to
15 flops. Gated flops are cheap. The partition state's 1,024 flops and
their 80 gates take 0.20 mW at an enable duty of 0.045::

    level    unit       gates  flops  workload duty  idle duty  mW
    tracker  state      80     1024   0.045          0.000      0.202
    tracker  estimate   13     168    0.003          0.000      0.041
    tracker  top stage  10     140    0.699          0.000      0.253
    chest    skew       368    4736   0.130          0.088      2.344
    chest    merge      320    4288   0.044          0.000      1.231
    chest    estimate   10     136    0.979          1.000      0.357

Both root gates are enabled in about 96% (tracker) and 98% (chest) of the
workload's cycles, and closed at idle. The flops behind a root gate alone,
by unit, split by whether synthesis gave them a load enable (register
names ending in ``$_DFFE_`` or ``$_SDFFE_``)::

    level    unit       flops  load enable  loads every cycle  mW     load-enable mW
    tracker  combine    437    0            437                0.802  0.000
    tracker  update     262    0            262                0.514  0.000
    tracker  slicer     198    0            198                0.361  0.000
    tracker  top stage  166    24           142                0.302  0.028
    tracker  delay      154    0            154                0.255  0.000
    tracker  llr        149    0            149                0.243  0.000
    tracker  store      115    65           50                 0.132  0.073
    tracker  estimate   11     8            3                  0.013  0.010
    chest    skew       1732   1328         404                2.307  1.521
    chest    top stage  545    0            545                1.058  0.000
    chest    ring       528    503          25                 0.228  0.213
    chest    merge      329    305          24                 0.551  0.519
    chest    doppler    107    102          5                  0.014  0.013
    chest    clocking   49     36           13                 0.062  0.048

In the partition, 1,395 of these flops load every cycle. Most are the
pipeline stages that the RTL loads every cycle at two lanes (the delay line, the combine
products and sums, the slicer's terms, the update's error, gradient and
step registers, and ``fields_3``/``channel_3``). A flop on the root clock
whose data does not change still takes about 1.09 uW at workload (the
store's ``group`` registers), against 0.2 uW behind a gate. At the top,
1,669 flops on ``clk`` (skew, merge and clocking) have a load enable but
no gate. The ring and Doppler flops are on ``ring_clk`` at 100 MHz and cost
little. Synthesis reports
698 gates for 9,160 bits and no gate for 356 bits in small sets and 276
with a late or untimed enable. Those two counts do not account for all
1,669, and the reason is still open.

Multipliers in cycles without an RE
-----------------------------------

In the workload, 27.3% of the partition's cycles carry no RE. The monitor
counts, at each falling clock edge, the bits that changed in each register
group since the last cycle, split by whether the group's stage holds an RE
(stage valid delayed to the group). The sums are over all four partitions::

    registers         bits  RE cycles  changed %  bit rate  no-RE cycles  changed %  bit rate
    combine_operands  112   209664     100.00     0.4971    78771         0.00       0.0000
    combine_products  348   209664     100.00     0.4117    78771         0.00       0.0000
    combine_sums      89    209664     100.00     0.4272    78771         0.00       0.0000
    update_operands   118   209664     100.00     0.4973    78771         0.05       0.0000
    update_errors     80    209664     100.00     0.4994    78771         0.05       0.0001
    update_gradients  96    209664     100.00     0.4798    78771         0.05       0.0001
    update_steps      76    209664     73.47      0.2959    78771         0.03       0.0000

The operands at stage 0 load only on ``re_valid`` and the stage 3 fields
repeat them, so the multipliers and adder trees see no new operands in
cycles without an RE. Their logic does not switch then, and there is
nothing to recover in the datapath. What those cycles still cost is the
clock of the pipeline registers above.

Idle
----

At idle the standard cells draw 1.45 mW at TT over the whole design (0.036
mW a partition and 1.31 mW at the top), 2.7% of the workload's 54.10 mW.
Both root gates are closed, so the partitions hold only leakage. At the
top, 0.73 mW is in the port buffers and the hold chains behind them,
because the sample and DMRS inputs keep switching in the bench's idle run
(about 2.0 million transitions on ``smp_data`` and 1.3 million on
``dmrs_data`` in 20.9 us). 1,362 of the top's 4,689 hold buffers sit in
chains fed straight from input ports.

Leakage
-------

Standard-cell leakage is small at both corners::

    level    Vt   cells  TT     FF
    tracker  L    6767   0.012  0.006
    tracker  R    12016  0.001  0.001
    tracker  SL   2525   0.022  0.014
    chest    L    15373  0.042  0.023
    chest    R    23883  0.002  0.001
    chest    SL   810    0.015  0.009

The whole design leaks 0.20 mW in standard cells at TT, against 1.55 mW in
the twelve SRAMs. FF leaks less than TT here, because the kit's FF
libraries are characterized at 0 C and TT at 25 C. A hot corner is not in
the kit, so hot leakage is unmeasured.

Findings and candidate remedies
-------------------------------

The gains are sign-off figures at workload and TT, estimated from the
tables above. None was tried in a layout.

.. list-table::
   :header-rows: 1

   * - cause
     - remedy
     - expected gain
   * - SRAM clocks run every cycle, and the partition's stores are enabled
       in under 2% of cycles
     - a clock gate in front of each macro's clock, enabled by the chip
       enable, in the SRAM wrappers
     - 23.1 mW (20.0 in the partitions, 3.1 in the skew units), 21% of
       the total
   * - 1,395 pipeline flops per partition load every cycle, and their
       data is still in the 27.3% of cycles with no RE
     - load on the stage valid in the combine, slicer, update, delay line
       and stage 3 registers, so that synthesis infers gates
     - about 0.4 mW a partition with its leaf buffers, 1.6 mW in all
   * - 1,669 flops with a load enable on the top's root clock have no gate
     - find why synthesis left them ungated, then gate them
     - up to 1.8 mW, less about 0.1 mW for the gates
   * - 545 top stage flops (``re_data_q``, ``llr_data_q`` and their fields)
       load every cycle
     - load on their valid
     - about 0.15 mW
   * - timing rebuffers and hold buffers, 15,418 cells and 6.81 mW
     - power recovery after setup repair, since setup slack is 41 ps at the
       partition and 61 ps at the top, and fewer hold chains on input ports
     - unmeasured, at most 6.8 mW
   * - the clock tree, 8.72 mW, of which the top's leaf buffers take 3.0 mW
     - falls with every flop moved behind a gate (rows above)
     - included above

The first row is a matter of the SRAM model as much as of the design.
Sign-off prices both clock edges of the kit's SRAM at 1.345 pJ each,
whether enabled or not, while a compiled SRAM may already spend little on
a disabled cycle. The bench's SRAM model leaves the read data unknown after
a cycle without an enable, so no logic can depend on it, and a gated clock
that holds the data instead is safe. The gate must still meet the SRAM's
clock latency and enable timing at SS, and it is closed in shift, where the
chip enable is already held low.

What is not measured
--------------------

- Glitch power. All activity comes from runs without cell delays.
- The timing session's cross-check with the project's own gate-level
  activity gives 9.384 mW in a partition and 19.208 mW at the top, 6.7%
  and 1.6% above sign-off's activity (different run windows). The tables
  use sign-off's activity except at idle and FF.
- The partition at idle is the activity of partition 0 alone. The idle
  runs of the four partitions are the same apart from their scope.
- The multiplier monitor ran on the RTL of the worktree, which equals that
  of ``656fb67``, and counts register bits, not the logic between them.
- The gains above are estimates from per-flop figures and duty, not runs.

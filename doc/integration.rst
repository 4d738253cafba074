Integration notes
=================

``chest`` is a hardened ASAP7 block that tracks the uplink channel of 32
carriers at 983.04 MHz. It holds four copies of the partition ``tracker``
in a 2x2 array, with the top's own logic in strips round them: the skew
buffers on the west side, the LLR merge on the east side, the estimate
router on the north side and the ring, clocking and test logic on the south
side. The die is 319.0 x 199.3 um (63,570 um2) and holds 122,376
standard cells (R31) and twelve memories, four 256x128 in the west
column and two 256x64 in each partition.

A second product, the 16-carrier build (levels ``chest16`` and
``tracker16``), comes from the same sources with one antenna lane. It has
the same ports, clocks, modes and budgets, and only ``scan_in`` and
``scan_out`` are wider by three bits. Its die is 262.2 x 164.2 um
(43,047 um2) with 89,131 standard cells
(R31) and 16 memories of 128x64: two for each skew buffer, stacked
in the west column, and two in each partition. Where the two builds
differ, the sections below give both.

We give here what a chip team needs to place the block, feed it and test
it. Port meanings and registers are in *Helvite-CHEST interface*, and the
outcome of every meeting of requests in its section *Where requests meet*.
The arithmetic and the derivation of the sizes are in *Helvite-CHEST
specification*. Figures name the run record they come from. The figures
here are those of release 1.6 (R31), for both builds. Timing and power
that pass through the memories rest on their typical-only Liberty views,
so they are marked as estimates.

Ports and budgets
-----------------

Pins are placed on M4 and M5. The sample and LLR pins are grouped by lane
and face the lane's partition row, lanes 2, 0, 1 and 3 from north to south.
The clock pin sits in the middle of the south edge.

The budgets give the time outside the block, as input and output delay on
every port of an interface, counted from the mean arrival of the port's
clock at the block's registers. The chip's registers that face a port must
therefore be clocked in step with that arrival, which the Liberty views
give as the insertion delay. Every minimum delay is 0, so hold is checked
against an outside path of zero delay.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 16 28

   * - edge
     - ports
     - clock
     - outside budget
     - notes
   * - west
     - ``smp_*``
     - ``clk``
     - 400 ps
     - taken into each skew buffer's lane register
   * - north
     - ``dmrs_*``
     - ``clk``
     - 450 ps
     - taken into the router's beat register
   * - east
     - ``llr_*``
     - ``clk``
     - 500 ps
     - driven from the merge's output registers
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     -
   * - south
     - ``scan_in``, ``scan_out``
     - the chain's scan clock
     - 3.5 ns
     - 35% of the scan period, counted from the partition's clock pin for
       partition chains
   * - south
     - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous
     - bounded inside the block to one core period to the first
       synchronizer stage
   * - south
     - ``scan_en``
     - ``scan_clk_top``
     - 8.2 to 8.9 ns
     - shift and capture, a window late in the scan period (Scan enable);
       held at 0 in func
   * - south
     - ``test_mode``
     - none
     - static
     - held through a test, fixed by case analysis in every mode

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every clock
input by a ``BUFx4_ASAP7_75t_R``. Every output is timed with a load of
4 fF. The chip must drive at least that strongly and load no more.

The constraints carry 30 ps of setup and 8 ps of hold uncertainty on every
clock, which must cover the jitter of the chip's clocks, and a 5% OCV
derate on cells and wires (10% on the memories).

.. list-table:: Timing results (estimates)
   :header-rows: 1

   * - check
     - result
     - run
   * - top, its partitions by their views
     - setup +33.8 ps (func SS), hold +6.2 ps (func FF)
     - R31
   * - partition
     - setup +28.3 ps (func SS), hold +8.3 ps (FF)
     - R31
   * - flat across the hierarchy
     - setup +22.0 ps (func SS), hold +6.1 ps (FF)
     - R31
   * - 16-carrier top, its partitions by their views
     - setup +38.4 ps (func SS), hold +5.6 ps (FF)
     - R31
   * - 16-carrier partition
     - setup +27.4 ps (func SS), hold +2.8 ps (FF)
     - R31
   * - 16-carrier, flat across the hierarchy
     - setup +22.0 ps (func SS), hold +5.6 ps (FF)
     - R31

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - waveform
     - used in
     - drives
   * - ``clk``
     - 983.04 MHz (1017.25 ps)
     - rises at 0
     - func
     - the top's core logic and all four partitions
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - rises at 0
     - func
     - the register ring and the step map
   * - ``scan_clk_top``
     - 100 MHz
     - rises at 0 ns
     - shift, capture
     - the top's core flops and the ring's flops
   * - ``scan_clk_part0`` to ``scan_clk_part3``
     - 100 MHz
     - rises at 2, 4, 6 and 8 ns
     - shift, capture
     - partition 0 to 3

All clocks have a 50% duty cycle. The scan clocks share one period, and
each partition's edge must follow the previous clock's by 2 ns, with the
top's edge 2 ns after partition 3's. Adjacent edges are at least 1.795 ns
apart at the flops (P0 to P1 at SS, R31), against the required 1.6 ns.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``ring_clk``
   * - shift
     - 1
     - 1
     - the five scan clocks, every clock gate open
   * - capture
     - 1
     - 0
     - the five scan clocks, clock gates working normally

``test_mode`` switches the clock selects of the top, which are plain logic
cells and can pass a short pulse while they switch. It must therefore
change only while every clock is stopped. The block gates the clock of
each partition and of its own logic when there is no traffic, and opens the
gates for a reset or an apply, so ``clk`` and ``ring_clk`` must keep running
for either to take effect.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low
     - clears
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles
     - skew buffers, pipelines, merge FIFOs and credits, shadows, status,
       seeding and pending estimates
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - ring registers and any apply in progress

Both are low-active and asynchronous to every clock. Each passes a
two-stage synchronizer on the ungated clock of its domain, and every flop
behind it resets synchronously, so the domain's clock must run while the
reset is low. Both may be asserted at any time and in any order. While
``test_mode`` is 1 the synchronizers hold both resets inactive.

The readies fall one cycle before the core enters reset and rise after it
has left it. ``llr_valid`` falls when the core enters reset, at the third
``clk`` edge after ``rst_n`` falls (the fourth where ``rst_n`` falls close
to an edge), also when the offered beat was not taken, so the decoder
counts a beat as delivered only when it was taken. The ring's previous
node must send no packet from the assertion of ``ring_rst_n`` until three
``ring_clk`` cycles after its release, because a packet cut by the reset
is misframed.

Bring-up
--------

- Start both clocks, hold ``rst_n`` low for at least 64 ``clk`` cycles and
  ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, in any order.
- Over the ring, write ``LLR_SHIFT``, the step thresholds, the Doppler
  values and the carrier enables. Then write ``CONTROL`` = 1 and poll it
  until it reads 0.
- Send a complete estimate (pairs 0 to 15) for every enabled carrier at
  least 512 core cycles before the carrier's first symbol. A carrier
  without one gives zero LLRs until it is seeded.
- Start the samples. Each carrier's first symbol begins at its first-RE
  flag, and REs before it are dropped.

A core reset clears the shadows (``LLR_SHIFT`` included) while the ring
registers keep their values, so the apply must be repeated after it. A ring
reset alone returns the ring registers to their reset values, while the
core runs on with its shadows.

Rates and back-pressure
-----------------------

- Full load is 2.986 REs a cycle over the four lanes (R02). A lane takes
  one RE a cycle into its skew buffer but issues at most 0.8, so the sender
  must honour ``smp_ready``. In the 16-carrier build full load is 1.493
  REs a cycle, a lane issues at most 0.4, and each lane carries carriers
  0 to 3 only. The ready is common to all lanes, so one full
  lane holds the others.
- Every enabled carrier must carry samples. An enabled carrier without them
  holds back the release of the others in its partition until a FIFO
  reaches the high watermark, which sets the partition's overflow bit in
  ``STATUS``. Carriers without traffic should be disabled.
- The decoder may hold ``llr_ready`` low for any time. The block then stalls
  the samples and loses nothing.
- Estimates share one 128-bit stream and the top holds one beat at a time,
  so a beat can be taken at most every second cycle and a 16-beat estimate
  takes at least 32 cycles. A reseed copy stops the stream for about 33
  cycles, and a partition that reseeds all eight carriers at once stops it
  for about 270.

Scan
----

The 32-carrier block has 72 chains of 353 to 354 flops, and the
16-carrier block 75 chains of 272 to 274 flops (R31).
``scan_in`` and ``scan_out`` are 72 bits wide in the 32-carrier build and
75 bits in the 16-carrier build, with their pins on the south edge.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock in shift and capture
     - lockup latches
   * - partition ``p``, 8 chains
     - ``8p`` to ``8p+7``
     - ``scan_clk_part<p>``
     - none
   * - top, 40 chains (32 carriers)
     - 32 to 71
     - ``scan_clk_top``
     - one in each chain that passes from the ring's flops to the core's,
       3 in all (R31)
   * - top, 43 chains (16 carriers)
     - 32 to 74
     - ``scan_clk_top``
     - one in each chain that passes from the ring's flops to the core's,
       3 in all

Chains are stitched one clock gate at a time, so a chain passes between
the flops of two gates only a few times (158 such steps at the top, R19),
and both ends of each chain lie in its lowest gates. The order of flops in
a chain therefore follows the gates and not the layout's rows, and it
changes with every layout. ``build/<level>/scan_chains.txt`` gives each
chain's length, inversions, lockup latches and end flops.

The ring's flops take ``scan_clk_top`` in the test modes over a tree of
their own. They follow the first core flop of the three chains that pass
nearest to them, so no scan port meets them, and the lockup latch on the
ring's clock holds the data for half a cycle where the chain returns to
the core's flops.

The scan flops have only an inverting output, so a chain inverts its data
once per flop, and the pattern generator must take each chain's parity from
its length. No chain ends on the first stage of a synchronizer.

A load of the longest chain takes 354 shift cycles, or 3.54 us at
100 MHz, in the 32-carrier build, and 274 shift cycles in
the 16-carrier build.

Scan enable
~~~~~~~~~~~

``scan_en`` switches between shift and capture while the scan clocks run,
late in the scan period: after the edges of all four partitions and before
the top's next edge. The tester drives it from the edge of
``scan_clk_top``, and the new value must reach the block's pin 8.2 to
8.9 ns after that edge, counted from the clock's mean arrival at the top's
registers (0.53 ns at SS, 0.31 ns at FF in R31). At the pins that is
about 0.50 to 1.42 ns after the edge of ``scan_clk_part3``. The
top takes the change at its next ``scan_clk_top`` edge and each partition at
its edge of the next period, so every level captures in the same period, in
the order of a shift period. The clocks need not be stopped. The first
capture edge after ``scan_en`` falls is therefore the next ``scan_clk_top``
edge, and the first shift edge after it rises likewise.

In both test modes the constraints time ``scan_en`` with this window to
every scan select, clock-gate test enable and SRAM enable gate of both
levels, at SS and FF and for both edges, with a multicycle path of 2 to the
partitions' clocks (Helvite-CHEST specification, Scan enable timing). Shift
does not hold it at 1, because STA then stops the rising clock edge at the
kit's clock gates and leaves every flop behind a gate untimed. A chip's STA
of shift must do the same. Each level builds a buffer tree for it from its
pin, which repair then sizes.

.. list-table:: Arrival of ``scan_en`` at the partitions' pins (32 carriers, R31, SS and FF)
   :header-rows: 1

   * - pin
     - counted from
     - earliest
     - latest
   * - top, ``scan_en``
     - ``scan_clk_top`` at the top's registers
     - 8.2 ns
     - 8.9 ns
   * - partition 0, ``scan_en``
     - its clock edge at its pin
     - 6.44 ns
     - 7.43 ns
   * - partition 1, ``scan_en``
     - its clock edge at its pin
     - 4.50 ns
     - 5.53 ns
   * - partition 2, ``scan_en``
     - its clock edge at its pin
     - 2.47 ns
     - 3.50 ns
   * - partition 3, ``scan_en``
     - its clock edge at its pin
     - 0.50 ns
     - 1.54 ns

A partition allows ``scan_en`` at its pin from its clock edge to 8 ns after
it, and the top meets that. The window leaves 350 ps of setup at the
top's flops and SRAM gates and 401 ps of hold at the partitions (worst of
SS and FF, R31). In the 16-carrier build the arrivals are
0.43 to 7.38 ns after the partitions' clock edges (FF and SS) and the window leaves 305 ps of setup at the top's flops and SRAM gates and 352 ps of hold at the partitions
(R31).
The tester must keep within the window, which holds for every layout that
passes sign-off.

After a test, return ``test_mode`` to 0 with the clocks stopped, then reset
both domains and repeat the apply, because scan leaves every register in an
arbitrary state.

Power
-----

The 32-carrier block is fed from one bump array of 6 x 4 bumps on a 50 um
pitch, centred on the die, with VDD and VSS alternating as a checkerboard
(12 of each). The pads are 16 um square and the first bump is at
(34.5, 24.6) um. The 16-carrier block has 5 x 3 bumps on the same pitch
and pads, VDD on 8 and VSS on 7. Its array is moved 16.2 um west of the
centre, toward the skew macros, with the first bump at (14.9, 32.1) um
(Helvite-CHEST specification, The 16-carrier build).
The bump list in the views gives each bump's name, net and position. The grid uses these layers.

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - straps
   * - partition
     - M1, M2
     - rails along the cell rows
   * - partition
     - M5, M6
     - M5 at a 2.7 um pitch, M6 at 5.4 um, the supply pins on M6
   * - top
     - M1, M2, M5, M6
     - rails, and M5 and M6 at a 5.4 um pitch. The M5 offset is computed so
       that each channel between partition columns holds as many straps of
       each rail as fit with 1 um to each halo (5.2 um in the 32-carrier
       build, 0.3 um in the 16-carrier build)
   * - top
     - M7
     - 0.544 um at a 10.8 um pitch, over the partitions' M6 pins
   * - top
     - M8, M9
     - 1.6 um straps at a 5.4 um pitch for each rail over the whole die
       (5.4 um in the 16-carrier build), VDD and VSS side by
       side, three straps of its net under each bump

The drop budget is split between the levels at workload power, 1.8% for
the top and 0.6% for each partition in the 32-carrier build, and 2.0% for
the top and 0.4% for each partition in the 16-carrier build, whose smaller
die has fewer bumps. Drop is linear in current, so the 2.4% of the two
levels at workload power is the 3% of the whole hierarchy at 1.25 times
full load in both builds. The shift windows have a 3% budget of their own. The
sign-off figures are in percent of the TT supply (0.7 V), the own checks'
in percent of the SS supply (0.63 V), all with ideal supplies at the
bumps, so the package and the chip's own distribution come on top. The
hierarchy figure counts 2.0 mW for each memory. All of them rest on the
memories' typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - drop
     - budget
     - power
     - result
     - run
   * - top grid
     - 1.8%
     - workload
     - VDD 1.20%, VSS 1.13%
     - R31
   * - partition grid
     - 0.6%
     - workload
     - VDD 0.14%, VSS 0.14%
     - R31
   * - bump to cell, whole hierarchy
     - 3%
     - 1.25 times full load
     - 1.75% (top VDD)
     - R31
   * - each 2 ns shift window, flat
     - 3%
     - energy switched in the window over its length
     - 1.22% (P2 window)
     - R31
   * - 16-carrier top grid
     - 2.0%
     - workload
     - VDD 1.16%, VSS 1.89%
     - R31
   * - 16-carrier partition grid
     - 0.4%
     - workload
     - VDD 0.14%, VSS 0.14%
     - R31
   * - 16-carrier, bump to cell, whole hierarchy
     - 3%
     - 1.25 times full load
     - 1.96%, top VSS
     - R31
   * - 16-carrier, each 2 ns shift window, flat
     - 3%
     - energy switched in the window over its length
     - 1.18% worst (P1 window)
     - R31

.. list-table:: Power (32 carriers unless named)
   :header-rows: 1

   * - condition
     - power
     - corner
     - run
   * - idle (clock running, no samples or estimates), standard cells
     - 2.06 mW
     - SS
     - R31
   * - full load, standard cells
     - 43.45 mW
     - SS
     - R31
   * - workload, standard cells (sign-off)
     - 49.19 mW, of which 7.92 mW for each partition
     - TT
     - R31
   * - workload, whole block with memories (estimate)
     - 82.66 mW, of which 12.25 mW for each partition
     - TT
     - R31
   * - shift window of ``scan_clk_top``
     - 35.88 mW over 2.0 ns
     - SS
     - R31
   * - shift window of ``scan_clk_part0`` to ``scan_clk_part3``
     - 15.98, 21.89, 16.07 and 16.03 mW over 2.0 ns
     - SS
     - R31
   * - 16-carrier, idle, standard cells
     - 1.50 mW
     - SS
     - R31
   * - 16-carrier, full load, standard cells
     - 26.30 mW
     - SS
     - R31
   * - 16-carrier, workload, standard cells (sign-off)
     - partition 4.587 mW, top 11.767 mW
     - TT
     - R31
   * - 16-carrier, workload, whole block with memories (estimate)
     - 72.05 mW
     - TT
     - R31
   * - 16-carrier, shift windows of the five scan clocks
     - 33.04, 13.31, 21.25, 13.40 and 13.39 mW over 2.0 ns
     - SS
     - R31

The shift windows come from gate-level shift runs of the routed netlists
with their delays, an alternating fill and three random fills, each level
taking its worst fill in each window. The P1 window also holds the falling
edge of the top's scan clock. ``scan_en`` also holds the memories' enables
off in shift, so the memories work only in the capture period.

Views
-----

We deliver both levels of each build from their final layouts. ``make
views`` writes the 32-carrier views into ``build/views/`` and ``make views
LANES=1`` the 16-carrier views into ``build/views16/``, and ``make
views-check`` with the same ``LANES`` reads them back: the
abstracts and Liberty views in the layout tool and in STA, and the
constraints in STA on the final netlists with their parasitics, with no
object left unmatched. The partition's abstract and timing views are the
ones that the top was built and signed off against. Each Liberty view was
written with one corner loaded and without input driving cells. The
constraints are the sign-off modes with every port budget resolved, so
they read without the sign-off command's procedures. ASAP7 has one set of
extraction rules, so the parasitics of every corner are the same
extraction.

The top has a Liberty view of its own for each mode, and a chip's STA
loads the view of the mode that it times.

.. list-table::
   :header-rows: 1

   * - mode
     - top's Liberty view
     - clock pins
   * - func
     - ``chest_slow.lib``, ``chest_typical.lib``, ``chest_fast.lib``
     - ``clk``, ``ring_clk``
   * - shift
     - ``chest_shift_slow.lib``, ``chest_shift_typical.lib``,
       ``chest_shift_fast.lib``
     - the five scan clocks
   * - capture
     - ``chest_capture_slow.lib``, ``chest_capture_typical.lib``,
       ``chest_capture_fast.lib``
     - the five scan clocks

In the shift and capture views every ``scan_in`` bit has setup and hold
arcs, and every ``scan_out`` bit a clock-to-output arc, against the clock
of its chain (``scan_clk_part<p>`` for bits ``8p`` to ``8p+7``,
``scan_clk_top`` for bits 32 to 71, or 32 to 74 in the 16-carrier
build). The capture views also time
``scan_en`` against all five scan clocks and the data and ring ports
against ``scan_clk_top``. Shift is timed with ``scan_en`` switching, as
capture is (Scan enable), so the shift views hold the same arcs.
The partition's views are written from its flow constraints, in which
``scan_en`` is free, and hold the setup and hold arcs of ``scan_in`` and
``scan_en`` and the clock-to-output arcs of ``scan_out`` against ``clk``.
The top therefore uses the same partition views in every mode.

A chip's STA with these views must take care of two points:

- The constraints count the port budgets from the clock's arrival at a pin
  inside the top (the register nearest the mean arrival, or the
  partition's clock pin for partition chains), which a run that sees the
  top as one cell can't find. Each such delay must be given as a number,
  the late arrival at that pin for a ``-max`` delay and the early one for
  ``-min``, added to an input delay and taken from an output delay. The
  read-back logs list these arrivals for each mode and corner.
- The clock-to-output arcs of the views carry no OCV derate, so the 5%
  derates of the constraints must be applied to them. Without them the
  scan outputs came out up to 41 ps optimistic in capture at SS.

For each test mode and corner the read-back builds a wrapper module that
holds the top as one cell of its view, with every port wired to a wrapper
port of the same name, and times it with the mode's constraints rewritten
as above. The setup and hold slack of every scan port (and of ``scan_en``
in capture) is compared with the top's own STA of the same mode and corner
(the full netlist, the partitions by their views and the final
parasitics). They must agree within 5 ps or 1% of the slack, whichever is
larger. The view's tables are interpolated in slew and load, and the
wrapper sees each port's load through the view's pin capacitance, which
moved a slack by up to 3.0 ps here. The 1% covers the setup slacks of about
6 ns. A port that is missing from a run, or has a slack in one run and none
in the other, fails the check, as do a scan clock that is not a clock pin
and a missing scan arc.

.. list-table:: Read-back of the R31 layouts through the top's test-mode views
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
     - verdict
   * - shift, 144 ports
     - 3.00 ps (``scan_in[4]`` hold)
     - 2.58 ps (``scan_in[40]`` hold)
     - 2.30 ps (``scan_in[4]`` hold)
     - pass
   * - capture, 145 ports
     - 3.00 ps (``scan_in[4]`` hold)
     - 2.58 ps (``scan_in[40]`` hold)
     - 2.30 ps (``scan_in[4]`` hold)
     - pass

The 16-carrier views read back within 3.10 ps
(R31).

The figures are the largest difference between the wrapper and the top's
own run. With ``scan_en`` held at 1 in shift, an earlier version of the
constraints left every flop behind a clock gate untimed in STA, because STA
disables a timing arc without a condition once another arc between the same
pins has a condition that the constants make true. The kit's clock gate has
its rising CLK to GCLK arc only without a condition, and the arc with the
condition ``ENA+(!ENA*SE)`` carries the falling edge alone. The read-back
failed on the top's own chains then, which is why shift now times
``scan_en`` as switching.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - merged layout (memories as abstracts, the kit has no layout for them)
     - ``chest.gds``
   * - abstracts
     - ``tracker.lef``, ``chest.lef``
   * - timing views at SS, TT and FF (estimates through the memories)
     - ``tracker_slow.lib``, ``tracker_typical.lib``, ``tracker_fast.lib``,
       ``chest_slow.lib``, ``chest_typical.lib``, ``chest_fast.lib``
   * - the top's test-mode timing views at SS, TT and FF
     - ``chest_shift_CORNER.lib``, ``chest_capture_CORNER.lib``
   * - netlists
     - ``tracker.v``, ``chest.v`` (no fill or tap cells),
       ``tracker_physical.v``, ``chest_physical.v``
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
   * - bumps
     - ``chest_bumps.txt`` (name, net, centre and pad size in um) and
       ``chest_bump_feeds.txt`` (the feed points on M9 under each pad)
   * - checksums
     - ``md5sums.txt``

The table gives the names of the 32-carrier views. In the 16-carrier views
the level's name in every file name carries the suffix 16
(``tracker16.lef``, ``chest16_slow.lib``, ``chest16_shift_slow.lib``,
``chest16.v``, ``tracker16_slow.spef``, ``chest16_bumps.txt``), and so do
the library names inside every Liberty view (``chest16_slow``,
``tracker16_slow``). The cells in every view keep the names ``tracker``
and ``chest``, so a chip that holds both products must rename the cells
of one before it reads both sets of views.

The power used for the drop checks is a view of its own. ``make
power-views`` writes into ``build/own/final/views/`` (``build/own16/``
in the 16-carrier build) the power of every
instance in each of the five shift windows (the partition as one block at
the top), at 1.25 times full load and at idle. Each file names its
activity source and the fill that set it.

Spare cells and metal-only changes
----------------------------------

Every level carries spare cells in its base layers (Helvite-CHEST
specification, Spare cells). They are in groups of 16 named
``spare_gNNN_<kind>``, each group with its tie cell ``spare_gNNN_tie`` on
the net ``spare_gNNN_lo``. ``build/LEVEL/spares.txt`` lists every spare
with its master, place and orientation, and ``make spare-picture-tracker``
and ``make spare-picture-chest`` draw the groups over each level. Every
row area is within 25 um of a group, measured along x plus y.

A late fix is made in metal alone by the stage ``flow/metal_eco.tcl`` on
a level's routed and filled base. The block owner writes a change file of
one statement a line (the first change file in ``tests/cases/`` explains
each statement):

- ``target`` names the pins, ports or nets that the change acts on, by
  pattern or by a timing query (the thinnest hold ends at a corner, the
  slowest clock net),
- ``net`` names an existing net that drives the change, by a pin on it or
  by its name,
- ``gate`` takes a spare of a kind near a target, with each of its inputs
  on a named net or on another gate's output, and the RTL that it
  implements,
- ``drive`` moves the target pins to a gate's output, ``delay`` puts spare
  delay cells in front of target pins, and ``split`` moves the far half of
  a net's loads behind a spare buffer,
- ``patch`` names the RTL patch that a logic change implements, gate by
  gate, since no tool computes a functional patch.

The stage finds the targets on the base, takes the nearest free spares of
each kind within the reach, connects them, routes the touched nets again,
extracts, and times every sign-off mode at both corners. It repairs hold
and slew with further spares only. It adds, removes, moves and resizes no
cell and leaves the fill where it is. It stops with a message when

- its start differs from the base's recorded digest of masters, places,
  orientations and fill,
- a target matches nothing,
- no free spare of a kind is within the reach of a gate's target.

``make metal-eco-NAME`` runs the change ``tests/cases/change_NAME.eco`` on
the top of the build, and ``make metal-eco-signoff-NAME`` judges it with
sign-off's frozen, equivalence or RTL, and timing checks against the base.
The own clock-slew, shift-edge and flat timing checks must be run on the
changed database too, because the router also moves neighbouring wires
and clock trunks. A logic change is judged by the RTL check against the
patched RTL, which must be synthesized for the equivalence check. Release
1.6 uses no change. The stage is qualified by two change files on both
tops of release 1.5 (run record R29, stage at ``bc08fff``), and was not run
on release 1.6's tops.

What the chip supplies
----------------------

- ``clk`` at 983.04 MHz and ``ring_clk`` at 100 MHz, with jitter inside the
  uncertainty above, and the five staggered scan clocks from the tester.
- Both resets, as in the table above.
- VDD and VSS at every bump, at no less than the corner's supply (0.63 V
  at SS), because the drop figures start from ideal supplies there.
- The real memories. The 32-carrier block uses the kit's placeholder
  macros ``fakeram_256x128`` and ``fakeram_256x64``, and the 16-carrier
  block the ``fakeram7_128x64``, which have no layout and only a typical
  Liberty view. The kit's Verilog for the ``fakeram7_128x64`` is an empty
  stub, so the testbench runs on a model of our own written from its view.
  Memories of the same size and pins must replace them, and the timing and
  power here must then be repeated.
- A sample source that honours ``smp_ready``, an estimate source that
  sends each carrier's pairs in order, a decoder on ``llr_*``, and the
  neighbouring nodes of the register ring.

Open items
----------

Nothing is open at the sign-off of release 1.6 (R31), in either build.
The known weaknesses are these:

- Hold margins are thin, +8.3 ps inside the 32-carrier partition, +6.2 ps
  at its top and +6.1 ps flat at FF in release 1.6, and +2.8 ps inside the
  16-carrier partition, on top of the 8 ps hold uncertainty. The layout stages repair hold to what sign-off needs, with
  no padding of their own.
- No crosstalk delay or noise analysis was run on either level, and the
  layout tool's crosstalk repair was off, so the chip's signal-integrity
  sign-off must cover the block, above all the nets into and over the
  partitions, where the hold margins are thinnest.
- Each memory is clocked through a clock gate on its chip enable, so a
  memory that replaces one of the models must not need clock edges
  without an access. Between accesses its output holds the last word
  read, and the design reads it only in the cycle after a read.
- Every figure through a memory and every drop figure rests on the
  memories' typical-only views.
- The clock selects are plain AO22 cells, not glitch-free, so
  ``test_mode`` must change only with the clocks stopped.
- Every scan stage inverts, so the pattern generator must take each
  chain's parity from its length.
- An enabled carrier that gets no samples holds back release for its whole
  partition until the watermark, which sets the overflow bit. Unused
  carriers should be disabled.
- A ring packet that straddles the end of a ring reset is misframed until
  the next idle cycle. The previous node should stay idle until three ring
  cycles after the reset is released.
- The 16-carrier views keep the cell names ``tracker`` and ``chest`` of the
  32-carrier views, so the two products cannot be read into one chip
  without renaming.
- In the 16-carrier build the west column holds eight memories over one
  VSS bump of the planned 5 x 3 array, and the top's VSS drop at workload
  is 1.89% against 2.0%.
- A metal-only change rewires M1 wherever it connects a spare, and the
  router also moves neighbouring wires, so each change must be signed off
  and timed again as the integration notes above describe.

R08 Clock muxes by their ports and a clock-path slew limit
==========================================================

The own clock-slew check of R04 read 81.6 ps at TT (123.7 ps at SS) at the
inputs of the top's scan-clock muxes in shift and capture, against 60 ps.
The muxes had been placed wherever the placer put them, far from their
ports, and the scan-clock port nets ran to them unbuffered. Repair had
later put slow inverter pairs on some of them.

The fix is a designed clock structure. Before global placement the clock
muxes and root gates are found by query from the clock ports and fixed
beside them: each partition's mux about 2.4 um in front of that
partition's clock pin, the top's own and the ring's mux between their
ports, each root gate beside its mux, and the partition's root gate at its
clock pin. Each scan-clock port then drives its mux through a chain of
BUFx4 cells at most 40 um apart, routed round the partitions and macros and
kept from later repairs. Both levels' constraints now carry
``set_max_transition -clock_path 60``, derived in the specification
(Clocks and modes), and the own check reads every pin of every clock tree
at SS, TT and FF in every mode against the limit it reads back from the
constraints. Lowered to 40 ps, the same check failed on 4,414 pins.

Own checks on the main layouts after the change (``make own-timing``)::

    clock-slew: worst of tracker at SS 46.8 ps (func, u_update.g_lane[1].gradient_q[5]$_DFF_P_/CLK)
    clock-slew: worst of chest at SS 47.4 ps (func, clkbuf_2_0_0__13244_/A)
    clock-slew: worst of chest at TT 41.6 ps (func, clkbuf_2_0_0__13246_/A)
    clock-slew: PASS
    flat-timing: func SS setup WNS 8.1 ps TNS 0.0 ps, hold WNS 26.3 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: func FF setup WNS 266.2 ps TNS 0.0 ps, hold WNS 8.4 ps TNS 0.0 ps, limit 0 ps: PASS
    shift-separation: least 1785.7 ps (SS, scan_clk_part0 -> scan_clk_part1), limit 1600 ps

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R08
   * - worst clock-network slew, SS
     - 106.6 ps (mux input)
     - 47.4 ps
   * - worst clock-network slew, TT
     - 81.6 ps (mux input)
     - 41.6 ps
   * - scan-clock mux inputs, SS
     - up to 123.7 ps
     - 16.3 to 33.2 ps
   * - least shift-edge separation
     - 1741 ps
     - 1786 ps
   * - partition setup at sign-off (func SS)
     - +29.1 ps
     - +14.0 ps
   * - partition hold at sign-off (FF)
     - +8.1 ps
     - +7.3 ps

The partition's setup margin fell with this layout. Its worst path lies in
the LMS update datapath, away from the clock root, and two variants of the
clock structure gave +16.1 and +11.2 ps, so we read it as placement
variation, which is not proven. The top's test-mode hold before its ECO
stage reached -124.8 ps at the partitions' scan inputs, because the flow
constraints do not define the scan clocks. The ECO stage repaired it with
428 buffers. The partition figures come from ``signoff run --only
slack,electrical,clocks`` on the layout with the SRAM enable change, and
paths through the SRAMs are estimates.

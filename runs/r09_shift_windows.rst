R09 Shift-window power from gate-level shift simulation
=======================================================

R05 took each shift window's power from densities propagated from the
flops at an activity of 1.0 through the datapath. That treats correlated
inputs as independent and gave 4.67% in the P3 window against 3%.

The window power now comes from gate-level shift runs of the routed
netlists with the chains stitched, at SS with each level's routed delays:
an alternating fill (every flop toggles each shift cycle) and three seeded
random fills, 364 load cycles and 4 recorded cycles each. The toggles of
every net are counted in each 2 ns window and written as activity by
level, window and fill. The power of every instance in each window comes
from the power analysis with the routed parasitics, each level taking its
worst fill, and these power views are the only input of the drop checks.
The window check fails on a quiet window, a truncated dump and a truncated
view (``make own-shift-cases``).

This run used the routed layouts of R06 (the strap-group grid and the
SRAMs still enabled in shift), so it decided the method, and R10 gives the
figures of the final layouts::

    PASS shift_activity: tests/cases/shift_good.vcd holds toggles in every window
    FAIL shift_activity: no toggles in the window of part2 (u_tracker2)
    FAIL shift_activity: tests/cases/shift_truncated.vcd: ends at 8000 ps, before the last recorded cycle ends at 11000 ps (truncated)
    PASS shift_ir: worst window drop 1.52% of 0.63 V (limit 3%)
    PASS ir_sum: 15.13 mV at top VSS is 2.40% of 0.63 V at 1.25 times full load (limit 3%)

.. list-table:: Window power over 2 ns (mW) and worst drop, SS
   :header-rows: 1

   * - window
     - simulated, worst fill
     - propagated
     - worst drop
   * - top
     - 35.16
     - 32.33
     - 1.15% (top VSS)
   * - P0
     - 16.96
     - 35.98
     - 1.47% (P0 VSS)
   * - P1
     - 22.32
     - 35.97
     - 1.52% (P1 VSS)
   * - P2
     - 17.06
     - 35.98
     - 1.51% (P2 VDD)
   * - P3
     - 17.02
     - 35.97
     - 1.51% (P3 VDD)

The alternating fill sets every level's figure but one. In the top's
window the top's flops dominate (12.7 mW, logic 9.7, SRAMs 3.25, clock
2.2), and in a partition's own window its logic (6.1 mW, flops 3.3, SRAMs
1.6, clock 0.47). The top clock's falling edge puts 8.9 mW into the P1
window. With delays a shifting partition switches 75,600 nets against
50,000 without, so glitches count, and no toggle spilled into a later
window. The propagated figure is not a bound in the top's window, where it
counts the partitions as leaking only.

Not checked or weak: 326 to 1,138 nets stay unknown in the random fills,
behind the channel store's output (none in the alternating fill). About
1,020 wire delays of top nets into the partition pins were not annotated,
and the SRAM models carry no delay. The SRAM views give about 1.6 mW on the
falling clock edge, which may overstate the quiet windows. The drop per
milliwatt of a partition's own grid came out lower than in R05 (0.89 mV
for 11.8 mW against 5.68 mV for 33.4 mW), which doubling the view's power
confirmed to scale, but the difference is not fully explained. The power
views took 50 minutes.

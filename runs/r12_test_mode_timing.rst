R12 Layout stages timed in every mode, and scan_en timed
========================================================

Up to R10 the layout stages read the flow constraints alone, in which the
scan clocks are plain inputs and ``scan_en`` and ``test_mode`` are free. Hold
between the staggered scan clocks at the partitions' scan inputs was
therefore first seen at the ECO stage (R08: -124.8 ps before the ECO, mended
with 428 buffers). ``scan_en`` was a constant in every sign-off mode, so its
tree and its paths were never timed.

Placement, the repair after the clock tree and the routing repairs now read
the func, shift and capture constraints as scenes of their own, with the
flow constraints kept as a fourth mode (below). The clock tree is still
built on the functional clocks, in its own session, and repaired in a second
one. ``scan_en`` has a window in both test modes, late in the scan period after
the edges of all four partitions, and an 8 ns budget at the partition
(Helvite-CHEST specification, Scan enable timing). It was first counted
from the edge of ``scan_clk_part3`` (0.5 to 1.3 ns). Sign-off's SDC check
then judged partition 3's scan ports against the mean arrival of the
registers that ``scan_en`` reaches, the top's own, and failed them by
263 ps, so the window now counts from the mean arrival of ``scan_clk_top``
(8.2 to 8.9 ns), with a multicycle path of 2 to the partitions' clocks. The partition's
decision-level registers of R11 are in these layouts.

Three things came up on the way, each found in a layout of its own:

- With the sign-off modes alone, ``test_mode`` is constant in every mode,
  so no stage timed its nets, and timing-driven placement left an INVx1
  on them. Sign-off's electrical check read 434 ps at the select of the
  partition 0 clock mux against 320 ps. The flow constraints, in which
  ``test_mode`` is free, were added back as a fourth mode, and the check
  then passed.
- Placement now times the scan clocks as clocks, so it gave their ports no
  buffer, and the clock-tree stage stopped on it. That stage now inserts
  the port buffer where none is found.
- The read-back of the new test-mode views found that STA times no flop
  behind a clock gate in shift. With ``scan_en`` held at 1 by case
  analysis, the kit's clock gate keeps only its conditional CLK to GCLK arc,
  which carries the falling edge, and its rising arc is disabled. Sign-off's
  STA had therefore timed only the partition pins and the macros in shift,
  at both levels in R10, while the layout tool timed every flop. Shift
  is now timed with ``scan_en`` switching in the same window as capture.

ECO stage before and after::

    R08   top, before the ECO: test-mode hold -124.8 ps, 428 buffers added
    R12   tracker  eco: round 1, setup 41.01 ps, hold 9.77 ps, 0 limit violations
    R12   tracker  eco: final, setup 41.01 ps, hold 9.77 ps, 0 limit violations, 0 cells added
    R12   chest    eco: round 1, setup 68.97 ps, hold 8.66 ps, 0 limit violations
    R12   chest    eco: final, setup 68.97 ps, hold 8.66 ps, 0 limit violations, 0 cells added

The hold figure before the ECO is the worst of every mode at FF, shift
and capture among them, in the router's own timing on extracted wires.

``make scan-enable`` on the layouts before the shift change, with the
first window (both levels, capture, SS and FF), found every scan select, clock-gate test enable, SRAM
enable and partition pin on a timed path, and failed on a capture mode that
holds ``scan_en`` constant (``make scan-enable-cases``)::

    scan-enable: chest SS 12455 flop pins, 0 untimed, worst setup 558.4 ps, hold 8153.4 ps
    scan-enable: chest SS 699 gate pins, 0 untimed, worst setup 587.4 ps, hold 8265.5 ps
    scan-enable: chest SS 4 partition pins, 0 untimed, worst setup 2341.3 ps, hold 414.0 ps
    scan-enable: chest SS arrival from 560.3 to 7398.2 ps after the clock edge at the partitions' clock pins
    scan-enable-cases: PASS, the constant scan_en failed

.. list-table:: Sign-off timing groups (``--only slack,electrical``)
   :header-rows: 1

   * - layout
     - partition setup / hold
     - top setup / hold
     - electrical
   * - R10
     - +14.0 / +7.3 ps
     - +77.5 / +6.4 ps
     - pass
   * - sign-off modes only
     - +24.9 / +9.5 ps
     - not run
     - not run
   * - with the flow mode
     - +46.0 / +9.4 ps
     - +88.0 / +8.1 ps
     - pass
   * - shift with ``scan_en`` switching
     - +46.0 / +9.4 ps
     - +69.6 / +8.3 ps
     - pass

On the last layouts the hand-off views and their read-back passed (``make
views``, ``make views-check``), the wrapper of each test-mode view within
2.3 ps of the top's own STA at every scan port::

    views-check: wrapper shift slow: 134 ports, worst difference +2.29 ps at scan_in[42] hold
    views-check: wrapper capture fast: 135 ports, worst difference -1.93 ps at scan_in[42] setup
    views-check: PASS

Not checked here: these were timing groups only, and the shift figures
before the last change left out every flop behind a gate. The ECO lines
above are from the last layouts. Before the shift change the top's read
setup 91.38 ps and hold 8.71 ps, also with no cell added. The whole
sign-off of the final layouts is R13.

R10 One make signoff from a clean checkout, and the release runs
================================================================

Commit ``6fad7db`` was cloned into an empty folder with an empty build
folder and built with ``make signoff SIGNOFF_FLAGS=--record``: both levels
from their sources to GDS (about 4 minutes), then the sign-off command on
the partition and the top beside the project's own checks. The clone had
no lock folder beside it, so the ``lock`` item was not applicable there.
The release runs below were made on the same build with the lock beside
it.

::

    SIGNOFF PASS tracker: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's run took 27 minutes and the top's 65, with the own checks
running beside them for 123 minutes, most of it the gate-level workload
and the power views. The whole target took 2 hours 10 minutes. Own checks of the run::

    PASS slvt_share: 9976 of 125358 standard cells (8.0%, limit 32%), taps and fill not counted
    PASS channels: u_tracker0-u_tracker1 10.02, u_tracker0-u_tracker2 10.01, u_tracker1-u_tracker3 10.01, u_tracker2-u_tracker3 10.02 um (limit 12 um)
    PASS chains: 67 chains of 352 to 356 flops (limit 400, longest within 5% of the shortest)
    PASS xprop: 0 unknown control-output samples in 2016 cycles (limit: 0), simulator exit 0
    PASS scan_shift tracker: 8 of 8 chains shift 417 bits (limit: all), longest 353 flops, simulator exit 0
    PASS scan_shift chest: 67 of 67 chains shift 420 bits (limit: all), longest 356 flops, simulator exit 0
    PASS power_ratio: idle 2.562 mW is 5.34% of full load 48.020 mW (limit 15%)
    PASS ir_sum: 11.78 mV at P3 VDD is 1.87% of 0.63 V at 1.25 times full load (limit 3%)
    PASS shift_ir: worst window drop 1.20% of 0.63 V (limit 3%)
    flat-timing: func SS setup WNS 8.1 ps TNS 0.0 ps, hold WNS 26.3 ps TNS 0.0 ps, limit 0 ps: PASS
    flat-timing: shift FF setup WNS 973.7 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps, limit 0 ps: PASS
    shift-separation: least 1786.1 ps (SS, scan_clk_part0 -> scan_clk_part1), limit 1600 ps
    clock-slew: worst of chest at SS 51.0 ps (func, clkbuf_2_0__f_clk_port5767/A)
    clock-slew: PASS

.. list-table:: Shift windows (SS, power over 2 ns)
   :header-rows: 1

   * - window
     - simulated, worst fill
     - propagated
     - worst drop
   * - top
     - 34.98 mW
     - 31.99 mW
     - 1.20% (top VDD)
   * - P0
     - 16.64 mW
     - 36.12 mW
     - 1.08% (P0 VSS)
   * - P1
     - 21.99 mW
     - 36.11 mW
     - 1.10% (P1 VDD)
   * - P2
     - 16.71 mW
     - 36.12 mW
     - 1.14% (P2 VDD)
   * - P3
     - 16.67 mW
     - 36.11 mW
     - 1.18% (P3 VDD)

.. list-table:: Main figures, R06 and earlier against R10
   :header-rows: 1

   * - figure
     - before
     - R10
   * - partition setup / hold (sign-off)
     - +29.1 / +8.1 ps (R05)
     - +14.0 / +7.3 ps
   * - top setup / hold (sign-off)
     - +45.2 / +7.1 ps (R06)
     - +77.5 / +6.4 ps
   * - flat setup / hold
     - +21.4 / +2.1 ps (R04)
     - +8.1 / +7.7 ps
   * - top drop VDD / VSS at workload
     - 1.965% / 2.27% (R06, R03)
     - 1.62% / 1.35%
   * - partition drop VDD / VSS
     - 0.25% (R02)
     - 0.18% / 0.23%
   * - hierarchy drop at 1.25 times full load
     - 2.30% (R05)
     - 1.87%
   * - worst shift window
     - 4.67%, propagated (R05)
     - 1.20%, simulated
   * - worst clock-network slew
     - 81.6 ps at TT (R04)
     - 51.0 ps at SS, 46.1 ps at TT
   * - workload power (TT)
     - 111.06 mW
     - 110.99 mW
   * - die
     - 316.9 x 198.2 um
     - 316.9 x 198.2 um (62,798 um2, goal 61,600 to 64,100)

What failed: the last part of the run, the hand-off views, failed with
every file missing. The views and their read-back were named as two goals
of one make, which ran them side by side under the run's job slots, so the
read-back read an empty folder. Commit ``3327ab2`` runs them one after the
other. The views and their read-back were then run again on the same build
(the fix touches no build input), and passed in 4 minutes::

    views-check: bumps: VDD 12, VSS 12, 288 feed points
    views-check: chest func slow setup 72.8 hold 26.32 (ps)
    views-check: chest func fast setup 262.73 hold 8.45 (ps)
    views-check: PASS

The read-back was seen to fail once on each of three spoiled views
(``make views-check-cases`` on the layouts of R06, while the target was
written): an SDC naming a pin that does not exist, an empty Liberty file,
and an SDC whose driving cells name the slow library at the other
corners. Each failed with its own message.

Every timing figure through an SRAM, the macros' power and every drop
figure rest on the SRAMs' typical-only views and are estimates. The own
drop checks run at SS (0.63 V), the sign-off drop at TT (0.7 V).

Release runs
------------

``signoff run --release`` was run on the same build, with the lock
compared, into folders of their own::

    SIGNOFF PASS tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the lock and the figures that the clean run had recorded
(``record`` 20 of 20 and 21 of 21 items). The partition's release run
took 30 minutes and the top's 52.

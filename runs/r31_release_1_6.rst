R31 Release 1.6
===============

Release 1.6 is commit ``f2808db``, built in one clean checkout (the lock
folder beside it, an empty build folder) with ``make signoff
SIGNOFF_FLAGS=--record`` and ``make signoff LANES=1
SIGNOFF_FLAGS=--record`` side by side. The 16-carrier run took 97
minutes and the 32-carrier run 138 minutes, and both ended with every
part at 0. ``signoff run --release`` then ran on that build for each
level, with its own ``--out``. The layouts are those of R30, whose only
failure was the own feed-point check, since the commits differ in the
feed points alone.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - make signoff
     - ``--release``
     - setup (func SS)
     - hold (FF)
     - standard-cell power (TT)
   * - ``tracker``
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (28)
     - +28.3 ps
     - +8.3 ps
     - 7.923 mW (R29 7.794)
   * - ``chest``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - +33.8 ps
     - +6.2 ps
     - 17.498 mW (R29 17.027)
   * - ``tracker16``
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (28)
     - +27.4 ps
     - +2.8 ps
     - 4.587 mW (R29 4.576)
   * - ``chest16``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - +38.4 ps
     - +5.6 ps
     - 11.767 mW (R29 11.461)

.. code-block:: text

   SIGNOFF PASS chest16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     bench_re_per_kcycle_offset_5=1493 bench_re_per_kcycle_offset_52=1493 bench_re_per_kcycle_offset_125=1493
     drop/VDD 1.159 % (at most 2), drop/VSS 1.89 % (at most 2), 13.2 mV at u_skew2.g_sram_narrow.u_sram.u_macro_high
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     bench_re_per_kcycle_offset_5=2986 bench_re_per_kcycle_offset_52=2985 bench_re_per_kcycle_offset_125=2985
     drop/VDD 1.20 %, drop/VSS 1.13 % (at most 1.8)

Own checks of the 32-carrier build against release 1.3's aims:

.. list-table::
   :header-rows: 1

   * - figure
     - aim
     - R29
     - R31
   * - flat setup / hold
     - +20 ps / met
     - +22.1 / +5.8 ps
     - +22.0 / +6.1 ps
   * - top drop at workload, VDD / VSS
     - 1.6% a rail
     - 1.11 / 0.91%
     - 1.20 / 1.13%
   * - hierarchy at 1.25 times full load
     - 2.1%
     - 1.84% (P3 VDD)
     - 1.75% (top VDD)
   * - worst shift window
     - 1.4%
     - 1.16% (P3), top 0.88%
     - 1.22% (P2), top 0.94%
   * - clock slew at SS
     - 50 ps
     - 46.9 ps
     - 44.9 ps
   * - least shift-edge separation
     - 1,750 ps
     - 1,804.7 ps
     - 1,794.8 ps
   * - standard-cell power at workload
     - R29's within 1%
     - 7.794 / 17.027 mW
     - 7.923 (+1.7%) / 17.498 mW (+2.8%)

The power aim is missed at both levels. The top carries the 1,676 flops of
the larger skew queues and their clock tree. The partition's ECO added 116
cells (115 hold buffers and one ``scan_en`` buffer) where R29's added one,
and its layout changed with its outline (96.2 x 76.7 um, derived from the
new synthesis). Against release 1.4 (R25, 7.903 mW) the partition is 0.3%
higher. Idle is 4.75% of full load, SLVT 4.9%, the views read back within
3.00 ps, and every chain and ``scan_en`` check passed. The 16-carrier
build meets every target of the specification: flat +22.0 / +5.6 ps, top
drop 1.16 / 1.89%, partition 0.14 / 0.14%, hierarchy 1.96%, worst shift
window 1.18%, clock slew 47.8 ps, separation 1,817.0 ps, idle 5.70%, SLVT
4.1%, views within 3.10 ps, throughput 1493.

The 16-carrier top's VSS drop is 1.89% against 2.0%, at a skew macro
in the west column (R29 1.80%), and the 16-carrier partition's hold at FF is
+2.8 ps, where its ECO ended at 3.19 ps in the flow after 237 hold
buffers.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - routed cells
     - share
   * - ``tracker``
     - 17
     - 272
     - 20,308
     - 1.34%
   * - ``chest``
     - 69
     - 1,104
     - 41,144
     - 2.68%
   * - ``tracker16``
     - 12
     - 192
     - 14,300
     - 1.34%
   * - ``chest16``
     - 52
     - 832
     - 31,931
     - 2.61%

Every stage after placement found each spare with its master, place and
ties. The digests of the four bases are in ``runs/r31/base_digests.txt``.

.. image:: r31/chest_spares.png
   :width: 480

The 32-carrier top with its spare groups, numbered. The other pictures are
``r31/tracker_spares.png``, ``r31/chest16_spares.png``,
``r31/tracker16_spares.png`` and the 16-carrier top's layout
``r31/chest16_layout.png``.

What was not run
----------------

- The routed netlists were not compared with release 1.5's, because the
  top's logic changed. Sign-off's RTL and equivalence checks compare each
  level's netlists with the RTL.
- The metal-only changes A and B were not run on these bases.
- The spares' leakage was not measured again.

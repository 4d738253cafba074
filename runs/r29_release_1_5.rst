R29 Release 1.5
===============

Release 1.5 is commit ``53d8278``, built in one clean checkout (the lock
folder beside it, an empty build folder) with ``make signoff
SIGNOFF_FLAGS=--record`` and ``make signoff LANES=1
SIGNOFF_FLAGS=--record`` side by side. The 32-carrier run took 112
minutes and the 16-carrier run 68, and both ended with every part at 0.
``signoff run --release`` then ran on that build for each level, with its
own ``--out``. The metal-only ECO stage was qualified on the tops of that
build, with the stage and change A as committed in ``bc08fff`` (see
Qualification). The base's digests show that every change started from
the released base.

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
     - +26.8 ps
     - +2.0 ps
     - 7.794 mW (R25 7.903)
   * - ``chest``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - +34.1 ps
     - +5.9 ps
     - 17.027 mW (R25 16.992)
   * - ``tracker16``
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (28)
     - +28.8 ps
     - +8.6 ps
     - 4.576 mW (R25 4.583)
   * - ``chest16``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (30)
     - +40.6 ps
     - +7.0 ps
     - 11.461 mW (R25 11.426)

With ``--record`` the record check renews ``runs/signoff.csv`` and has
nothing to judge, so it stands as not applicable in ``make signoff``.

Own checks of the 32-carrier build against release 1.3's aims:

.. list-table::
   :header-rows: 1

   * - figure
     - aim
     - R25
     - R29
   * - flat setup / hold
     - +20 ps / met
     - +22.1 / +4.2 ps
     - +22.1 / +5.8 ps
   * - top drop at workload, VDD / VSS
     - 1.6% a rail
     - 1.11 / 1.06%
     - 1.11 / 0.91%
   * - hierarchy at 1.25 times full load
     - 2.1%
     - 1.78%
     - 1.84% (P3 VDD)
   * - worst shift window
     - 1.4%
     - 1.17%
     - 1.16% (P3), top 0.88%
   * - clock slew at SS
     - 50 ps
     - 49.6 ps
     - 46.9 ps
   * - least shift-edge separation
     - 1,750 ps
     - 1,760.5 ps
     - 1,804.7 ps
   * - standard-cell power at workload
     - R25's within 1%
     - 7.903 / 16.992 mW
     - 7.794 (-1.4%) / 17.027 mW (+0.2%)

The partition's standard-cell power fell by 1.4%, with the ECO's 292 hold
cells of R25 gone (1 cell in R29). Idle is 4.80% of full load, SLVT 5.0%,
the views read back within 1.76 ps, and every chain and ``scan_en`` check
passed. The 16-carrier build meets every target of the specification as in
release 1.4: flat +22.4 / +5.3 ps, top drop 1.16 / 1.80%, partition
0.15 / 0.22%, hierarchy 1.91%, worst shift window 1.28%, clock slew
43.8 ps, separation 1,831.0 ps, idle 5.40%, SLVT 4.7%, views within
2.54 ps, throughput 1493.

The partition's hold at FF is +2.0 ps at sign-off, where R25 had +8.3 ps:
its ECO ended at 2.01 ps in the flow, just over the 2 ps margin, so no
round padded it to 6 ps as in R25.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - routed cells
     - share
     - utilization with / without
     - spares' leakage TT / SS
   * - ``tracker``
     - 17
     - 272
     - 20,302
     - 1.34%
     - 52.98 / 52.41%
     - 0.035 / 0.464 uW (0.15 / 0.25% of the level's cells)
   * - ``chest``
     - 65
     - 1,040
     - 38,045
     - 2.73%
     - 27.75 / 27.26%
     - 0.135 / 1.773 uW (0.30 / 0.40%)
   * - ``tracker16``
     - 13
     - 208
     - 14,312
     - 1.45%
     - 56.72 / 56.04%
     - 0.027 / 0.355 uW (0.16 / 0.27%)
   * - ``chest16``
     - 50
     - 800
     - 29,217
     - 2.74%
     - 28.47 / 27.98%
     - 0.104 / 1.364 uW (0.29 / 0.39%)

The utilization is standard-cell area over the free core, as the
floorplan check reports it on each level's placement. The digests of the
four bases are in ``runs/r29/base_digests.txt``.

.. image:: r29/chest_spares.png
   :width: 480

.. image:: r29/tracker_spares.png
   :width: 320

The 32-carrier top and partition with their spare groups, numbered. The
16-carrier pictures are ``r29/chest16_spares.png`` and
``r29/tracker16_spares.png``.

Equivalence with release 1.4
----------------------------

The synthesized netlists of both builds are byte for byte those of
release 1.4. The routed netlists were proved equal to R25's register by
register, the top flat with its partition, with ``scan_en`` and
``test_mode`` at 0 and the top's scan outputs left out
(``tools/release_equivalence.mk``): EQUIVALENT (strict) at both levels of
both builds. The registers without a partner are the spare flops and
clock gates and nothing else: 34 at ``tracker`` and 266 at ``chest``
flat, and 26 at ``tracker16`` and 204 at ``chest16``.

Qualification
-------------

Change A and change B (``tests/cases/``) ran on the routed top of each
build, with ``RELEASED_DIGEST`` set to the base's value, each into its
own folder, and each result went through sign-off's ``frozen``, ``equiv``
(change A), ``rtl`` and timing groups with its own ``--out``, and through
the own clock-slew, shift-edge and flat timing checks.

.. list-table:: Sign-off of the changes (timing figures at sign-off, setup func SS / hold FF)
   :header-rows: 1

   * - run
     - frozen, equiv, rtl, timing groups
     - added / removed / resized / moved
     - nets rerouted
     - setup / hold, base
     - setup / hold, change
   * - ``chest`` A
     - PASS (11 checks; SIGNOFF PARTIAL, the rest not run)
     - 0 / 0 / 0 / 0
     - 80
     - +34.1 / +5.9 ps
     - +33.7 / +8.4 ps
   * - ``chest`` B
     - PASS (10 checks, ``rtl`` against the patched RTL)
     - 0 / 0 / 0 / 0
     - 6
     - +34.1 / +5.9 ps
     - +34.1 / +5.9 ps
   * - ``chest16`` A
     - PASS (11 checks; SIGNOFF PARTIAL, the rest not run)
     - 0 / 0 / 0 / 0
     - 82
     - +40.6 / +7.0 ps
     - +38.5 / +4.2 ps
   * - ``chest16`` B
     - PASS (10 checks, ``rtl`` against the patched RTL)
     - 0 / 0 / 0 / 0
     - 6
     - +40.6 / +7.0 ps
     - +42.6 / +7.0 ps

``frozen`` kept the base layers, placement, pins, pin order, outline and
ports against the base's final DEF. Change B's RTL check ran against the
patched RTL (``tests/cases/change_b.patch`` on a copy of ``rtl/`` under
``build/``), which elaborates at both lane counts. ``rtl/`` and the
locked bench are unchanged.

.. list-table:: Own checks of the changed tops (SS unless named)
   :header-rows: 1

   * - run
     - clock slew, base to change
     - least shift-edge separation
     - flat setup / hold at FF
   * - ``chest`` A
     - 46.9 to 45.9 ps
     - 1,804.7 ps (unchanged)
     - +22.1 / +5.8 ps (unchanged)
   * - ``chest`` B
     - 46.9 ps (unchanged)
     - 1,804.7 ps (unchanged)
     - +22.1 / +5.8 ps (unchanged)
   * - ``chest16`` A
     - 43.8 to 42.5 ps
     - 1,831.0 ps (unchanged)
     - +22.4 / +4.9 ps (base +5.3)
   * - ``chest16`` B
     - 43.8 ps (unchanged)
     - 1,831.0 ps (unchanged)
     - +22.4 / +5.3 ps (unchanged)

Change A. The 32 thinnest hold ends at FF among those with 80 ps of setup
took a spare delay cell each where one was in reach: 27 of 32 at the
32-carrier top (5 had none within 25 um) and 31 of 32 at the 16-carrier
top. The slowest clock net was a skew buffer's gate with 48 registers at
the 32-carrier top (46.9 ps) and a trunk of 7 buffers at the 16-carrier
top. A quarter of its loads, those nearest to a spare BUFx6f by its far
end, went to that buffer (12 and 2 loads). Both tops' clock slews fell.

The split moves those loads' clock arrival, and in the stage's timing it
took hold at FF to -9.0 ps at the 32-carrier top before repair, on two
scan steps behind the split net (``u_skew3.hold_q``), which two further
spare delay cells mended.
At the 32-carrier top the worst end at sign-off moved from
``u_skew2.symbol_q[4][1]`` to ``u_skew2.symbol_q[5][1]`` (+5.9 ps) to a
scan step in ``u_skew3`` at +8.4 ps. At the 16-carrier top the change
cost more than it gained: the worst end moved from
``u_skew1.symbol_q[3][1]`` to ``symbol_q[2][1]`` (+7.0 ps) to
``u_skew0.pair_q[2][22]`` to ``pair_q[2][46]`` (+4.2 ps), a scan step
whose clock the router's moves or the split delayed, and flat hold fell
from +5.3 to +4.9 ps. The thinnest ends of the base are not the top's
thinnest after a change, because the change itself moves clocks and
wires.

The first change A of this build gave half of the 48 loads to the spare
buffer. Its net reached 70.1 ps at SS, over the 60 ps limit, with 17 limit
misses that the stage cannot mend on a clock net. The stage now moves a
share of the loads (a quarter in change A), those nearest to the spare
(``bc08fff``), and change A was run again on both tops from the same
bases.

Change B. CONTROL's CLEAR bit clears itself once the core acknowledges
the apply: two inverters and a NOR2 at ``u_ring.clear_q``'s D pin.
At each top the three gates came from one group next to the ring
(``spare_g021`` at the 32-carrier top, ``spare_g018`` at the 16-carrier
top), and the stage rerouted the six nets that they touch: the register's
old D net, the synchronizer's output, the three new nets and the group's
tie net. Timing and clock slews stayed as in the base.

Stops
-----

Each stop ran once on the 16-carrier release top (``make metal-eco-stops
LANES=1``) and ended the stage with its own message:

.. code-block:: text

   missing: metal eco: stopped, target absent (pins u_nowhere*/D) matches nothing
   far: metal eco: stopped, no free spare of kind inv within 2 um of (67.4, 0.0) for gate lone near edge
   moved: metal eco: stopped, the start's digest 3c6de22c5884d809ce957143646360b0 is not the base's c07e429dd2407bdddbbe7850f9f1e200 (2 instance lines differ, first {was: FILLER_0_962 FILLER_ASAP7_75t_R 54108 2160 R0 PLACED} {now: FILLER_0_962 FILLER_ASAP7_75t_R 54162 2160 R0 PLACED})

What was not checked
--------------------

- The changed tops went through sign-off's ``frozen``, ``equiv`` (change
  A), ``rtl`` and timing groups only, as the stage's qualification asks,
  so their verdict is SIGNOFF PARTIAL. Drop, DRC, LVS and the rest were
  not run on them.
- Change B was not synthesized, so its netlist was not proved against a
  resynthesis of the patched RTL. The RTL check compared it with the
  patched RTL itself.
- The stage's end check (no cell added, removed, moved or resized) was
  not seen to fail.

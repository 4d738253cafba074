R24 Release 1.4, first build
============================

The first build of release 1.4: one clean checkout of ``5b9961d``, with
``make signoff SIGNOFF_FLAGS=--record`` for the 32-carrier build and
``make signoff LANES=1 SIGNOFF_FLAGS=--record`` for the 16-carrier build
started ten minutes later beside it. All four levels gave SIGNOFF PASS,
and the release runs of both partitions passed. One own check failed,
the 16-carrier flat timing, and the 32-carrier top's clock slew passed
the specification's 60 ps but missed release 1.3's aim of 50 ps, so this
build is not the release. R25 is release 1.4, built the same way from
the commit that fixes both.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup, func SS
     - hold
     - standard-cell power, TT
     - drop at workload
   * - ``tracker``
     - PASS (27), release PASS (28)
     - +27.5 ps
     - +8.3 ps (FF)
     - 7.903 mW
     - 0.22%
   * - ``chest``
     - PASS (29)
     - +30.7 ps
     - +2.6 ps (FF)
     - 16.992 mW
     - VDD 1.11%, VSS 1.06%
   * - ``tracker16``
     - PASS (27), release PASS (28)
     - +28.4 ps
     - +8.0 ps (FF)
     - 4.583 mW
     - 0.18%
   * - ``chest16``
     - PASS (29)
     - +32.7 ps
     - +5.2 ps (FF)
     - 11.426 mW
     - VDD 1.16%, VSS 1.80%

The 32-carrier netlists of this build are equal to release 1.3's, as the
equivalence checker proves register by register, the top flat with its
partitions::

    EQUIVALENT (mode strict)
      golden: tracker with 77 outputs, 2862 stores, 150 box inputs
    EQUIVALENT (mode strict)
      golden: chest with 351 outputs, 24062 stores, 1156 box inputs

The flat timing fault
---------------------

The 16-carrier flat timing failed at func FF::

    flat-timing: func FF setup WNS 255.0 ps TNS 0.0 ps, hold WNS -2.0 ps TNS -15.7 ps, limit 0 ps: FAIL

The worst path ran from ``smp_data[183]`` to ``u_skew3.lane_data_q[39]``,
and the hierarchical timing of the same layout gave it +8.98 ps. The
port budgets count from the register nearest the mean clock arrival at
the top's own registers (Helvite-CHEST specification, Budgets), and
the constraints choose that register among the registers that the
session sees. Flat, the partitions' registers joined the mean, and the
reference arrived 11 ps earlier (247.73 ps against 258.71 ps), which took
11 ps from every input port's hold. The flat session now chooses the
reference among the top's own registers, by the constraints' rule and
arrivals, and reads that path at +8.98 ps, as the hierarchical timing
does. On this build the fixed session gave:

.. list-table:: Flat timing at func FF, hold WNS
   :header-rows: 1

   * - build
     - before
     - after
   * - 16 carriers
     - -2.0 ps (``smp_data[183]``)
     - +6.2 ps (inside the top)
   * - 32 carriers
     - +5.9 ps
     - +5.8 ps

The 32-carrier flat timing had passed in every mode and corner, so the
fault showed only where the partitions' registers pulled the mean
furthest. The other own checks of the 16-carrier build passed, and its
views read back within 3.01 ps.

The 32-carrier clock slew
-------------------------

The own clock-slew check passed at every pin against 60 ps, but its worst
pin at SS read 50.9 ps, over the 50 ps that release 1.3 holds its
figures to (R22: 43.7 ps)::

    clock-slew: chest func SS 28760 pins, worst 50.9 ps at u_skew3.hold_q[1][24]$_DFFE_PP_/CLK
      (SDFHx1_ASAP7_75t_L, clk), sinks 50.9 ps, limit 60 ps: PASS

The 27 pins over 46 ps all hang on one net, a clock gate's 48 registers
of ``u_skew3.hold_q`` behind one BUFx16f with 70 um of wire (33 fF). The
tree builder holds such nets to its aim on estimated wires, and the ECO,
which times on its session's own extraction, saw 25 ps there, while the
router's written parasitics and sign-off's own SS extraction both give
about 50 ps. A scratch ECO that reads the clock slews on the written
parasitics and gives that buffer the next size (BUFx24) took the pin to
49.6 ps after routing, with setup +31.1 ps and hold +4.2 ps in the flow,
and left the 16-carrier top unchanged to the byte. That is the ECO of
R25.

The other 32-carrier figures that ran passed: sign-off as above, the
chains, straps, four-state simulation, scan shift, idle 4.69% of full
load, flat timing (hold +4.2 ps at shift FF), shift-edge separation
1,760.5 ps (release 1.3's aim 1,750 ps) and ``scan_en``. The drop and
shift-window checks were stopped when R25 started.

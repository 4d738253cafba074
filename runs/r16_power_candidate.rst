R16 Power changes together: stage enables, SRAM clock gates and the R15 flow
===========================================================================

R16 lays out both levels from a clean build of the RTL with its two power
changes and the flow of R15b, and judges the layouts with sign-off's power,
slack, electrical and clocks checks and with the project's own timing
checks. Each check ran on its own in a scratch build.

- Stage enables. The partition's wide pipeline registers, and the top's RE
  and LLR channel registers and skew lane register, load only when their
  stage holds an RE (*Helvite-CHEST specification*, Pipeline). R14 measured
  that the lane multipliers and adders already see no operand change in
  empty cycles, so the gain is the clock of the registers and of the leaf
  buffers behind their new gates.
- SRAM clock gates. Each macro takes its clock through a gate on its chip
  enable (*Helvite-CHEST specification*, Memories). The macros' Liberty
  charges 1.345 pJ on every clock edge, and the partition's stores are
  enabled in under 2% of cycles (R14).

R16a is commit ``ffa2fc8`` (stage enables and the R15 flow), R16b is
``3bb6820`` (with the SRAM gates as well), and R16c is R16b with 30 ps of
setup kept by the top's recovery (``9ec2a2d``).

.. list-table:: Sign-off's power at workload, TT (mW)
   :header-rows: 1

   * - run
     - tracker standard cells
     - tracker macros
     - chest standard cells
     - tracker clock
     - chest clock
   * - R13
     - 8.797
     - 9.322
     - 18.911
     - 1.167
     - 4.769
   * - R15b
     - 8.218
     - 9.321
     - 17.128
     - 0.984
     - 3.488
   * - R16a
     - 8.050
     - 9.322
     - not run
     - 1.098
     - not run
   * - R16b
     - 7.868
     - 4.330
     - 16.922
     - 1.001
     - 3.629
   * - R16c
     - 7.868
     - 4.330
     - 16.925
     - 1.001
     - 3.629

The SRAM gates take 5.0 mW of macro power from each partition. The
partition's standard-cell power fell by a further 0.18 mW between R16a and
R16b, which we have not traced to a cause.

Setup at the top
----------------

R16b met every timing check, but sign-off read the top's func SS setup at
+19.9 ps, under the 20 ps that the recovery must leave::

    setup/func/SS 0.019933 ns (at least 0), llr_ready to u_merge.credit_return[2]$_DFF_P_/D

The flow's own figure after recovery was +26.2 ps. The path starts at an
input port, whose delay counts from the mean clock arrival at the
registers, and sign-off takes that mean on its own extraction, so the two
figures differ by 6.3 ps on this path. The top's recovery now keeps
30 ps (``recover_setup_margin``), and recovery never asks for more setup
than the ECO left. In R16c it moved 2,166 cells instead of 2,249, the flow
ended at +30.1 ps and sign-off at +28.8 ps. The standard-cell power rose by
0.003 mW.

.. list-table:: Sign-off timing, every mode, SS and FF
   :header-rows: 1

   * - level
     - run
     - setup (func SS)
     - hold
   * - tracker
     - R16b
     - +31.5 ps
     - +8.7 ps
   * - chest
     - R16b
     - +19.9 ps
     - +5.2 ps (shift FF)
   * - chest
     - R16c
     - +28.8 ps
     - +5.2 ps (shift FF, ``scan_in[1]`` into partition 0)

The slack, electrical and clocks checks passed at both levels on R16b, and
slack, electrical and power again at the top on R16c.

Own checks on R16b
------------------

::

    flat-timing: func SS setup WNS 25.1 ps, hold WNS 25.9 ps: PASS
    flat-timing: func FF hold WNS 4.2 ps: PASS
    shift-separation: least 1706.3 ps (SS, scan_clk_top -> scan_clk_part0), limit 1600 ps
    clock-slew: tracker func SS worst 53.2 ps, chest func SS worst 57.7 ps, limit 60 ps: PASS
    scan-enable: PASS

The least shift-edge separation fell from 1799.1 ps (R13) to 1706.3 ps,
with the top's latest arrival at SS (671.0 ps) at a register of the
Doppler map. We have not traced why that arrival grew. The clock slew at the top
rose from 47.5 to 57.7 ps, at a leaf of the skew buffer's hold registers.
Both are within their limits but closer to them than in release 1.1.

What was not checked
--------------------

DRC, LVS, IR drop, the benches and the rest of sign-off ran only in the
release run (R17).

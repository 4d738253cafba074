[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode holds the synchronizer outputs inactive in the test modes (Helvite-CHEST specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_request_q", "u_ring.apply_ack_q", "u_ring.status_request_q", "u_ring.status_ack_q"]
modes = ["func"]
reason = "apply and status request and acknowledge levels, two stages each (Helvite-CHEST specification, Configuration and status crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.enable_q", "u_ring.llr_shift_q", "u_ring.clear_q", "u_doppler.step_q"]
modes = ["func"]
reason = "ring registers held while the apply request is high, loaded by the core at the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_q"]
modes = ["func"]
reason = "status snapshot held by the core while its acknowledge is high, copied by the ring at the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the ring's flops to the core's"

# Scan ports: 35% of their clock's period outside, as at the partition.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.5]

# scan_en switches in a window late in the scan period, after the edges of
# all four partitions (Helvite-CHEST specification, Scan enable timing).
[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_ns = [8.2, 8.9]

# The top's data ports keep their func budgets against scan_clk_top in the test modes.
[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "dmrs_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "llr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

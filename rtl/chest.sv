// Top level of the channel tracker around its four partitions.
module chest
  import chest_pkg::*;
(
  // WEST, SAMPLES
  input  logic                  smp_valid,
  output logic                  smp_ready,
  input  logic [191:0]          smp_data,
  input  logic [3:0]            smp_lane_valid,
  input  logic [11:0]           smp_carrier,
  input  logic [3:0]            smp_first,
  input  logic [15:0]           smp_symbol,

  // NORTH, ESTIMATES
  input  logic                  dmrs_valid,
  output logic                  dmrs_ready,
  input  logic [127:0]          dmrs_data,
  input  logic [1:0]            dmrs_part,
  input  logic [2:0]            dmrs_carrier,
  input  logic [3:0]            dmrs_pair,
  input  logic                  dmrs_last,

  // EAST, LLRS
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [191:0]          llr_data,
  output logic [3:0]            llr_lane_valid,
  output logic [11:0]           llr_tag_carrier,
  output logic [15:0]           llr_tag_symbol,
  output logic [47:0]           llr_tag_subcarrier,

  // SOUTH, CLOCKS, RING AND TEST
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,
  input  logic                  scan_clk_top,
  input  logic                  scan_clk_part0,
  input  logic                  scan_clk_part1,
  input  logic                  scan_clk_part2,
  input  logic                  scan_clk_part3,
  input  logic                  test_mode,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_WIDTH-1:0] scan_in,               // the top's own chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_WIDTH-1:0] scan_out
);

  localparam int TC = TRACKER_CHAINS;

  // CLOCKING
  logic [PARTITIONS-1:0] part_clk;
  logic                  core_clk;
  logic                  core_gated_clk;
  logic                  ring_clock;
  logic                  core_rst_sync_n;
  logic [PARTITIONS-1:0] part_rst_n;
  logic                  ring_rst_sync_n;
  logic [PARTITIONS-1:0] re_active;
  logic                  gate_next;
  logic                  wake;
  logic [PARTITIONS-1:0] part_event;
  logic                  apply_load;
  logic                  apply_pending;

  chest_clocking u_clocking (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .scan_clk_top    (scan_clk_top),
    .scan_clk_part0  (scan_clk_part0),
    .scan_clk_part1  (scan_clk_part1),
    .scan_clk_part2  (scan_clk_part2),
    .scan_clk_part3  (scan_clk_part3),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .wake            (wake),
    .part_event      (part_event),
    .apply_event     (apply_load),
    .part_clk        (part_clk),
    .core_clk        (core_clk),
    .core_gated_clk  (core_gated_clk),
    .ring_clock      (ring_clock),
    .core_rst_sync_n (core_rst_sync_n),
    .part_rst_n      (part_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .re_active       (re_active),
    .gate_next       (gate_next)
  );

  // CHECK ARMING
  // The assertions start once a reset has lasted eight cycles, and test mode
  // disarms them until the next such reset, because scan leaves every
  // register arbitrary. The pattern keeps a random start state from arming
  // them early.
  logic [7:0]  reset_history;
  logic [15:0] check_arm;
  logic        checks_armed;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], core_rst_sync_n};
    if (test_mode) begin
      check_arm <= '0;
    end else if (reset_history == 8'h00) begin
      check_arm <= 16'h5A3C;
    end
  end

  assign checks_armed = (check_arm == 16'h5A3C) && !test_mode;

  // CONFIGURATION
  logic [PARTITIONS-1:0][7:0]  cfg_enable;
  logic [PARTITIONS-1:0][23:0] cfg_step;
  logic [4:0]                  cfg_llr_shift;
  logic [PARTITIONS-1:0]       overflow;

  // READY IN RESET
  // The top's logic takes the synchronized reset at the next edge. Both
  // readies are gated by it directly, so that they fall in the cycle it
  // asserts, one cycle before that edge. Each rises a cycle after the reset
  // is released.
  logic smp_ready_q;
  logic estimate_ready;

  assign smp_ready = smp_ready_q & core_rst_sync_n;
  assign dmrs_ready = estimate_ready & core_rst_sync_n;

  // SAMPLE ADMISSION
  logic [PARTITIONS-1:0] lane_take;
  logic [PARTITIONS-1:0] lane_room;

  assign lane_take = {PARTITIONS{smp_valid & smp_ready}} & smp_lane_valid;

  always_ff @(posedge core_gated_clk) begin
    smp_ready_q <= (&lane_room) & core_rst_sync_n & gate_next;
  end

  // SKEW BUFFERS
  logic [PARTITIONS-1:0]        skew_valid;
  logic [PARTITIONS-1:0][2:0]   skew_carrier;
  logic [PARTITIONS-1:0][3:0]   skew_symbol;
  logic [PARTITIONS-1:0][11:0]  skew_subcarrier;
  logic [PARTITIONS-1:0][47:0]  skew_data;
  logic [PARTITIONS-1:0]        skew_issue;
  logic [PARTITIONS-1:0]        skew_busy;
  logic [PARTITIONS-1:0]        credit_return;

  chest_skew u_skew0 (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_sync_n),
    .checks_armed  (checks_armed),
    .scan_en       (scan_en),
    .in_valid      (lane_take[0]),
    .in_carrier    (smp_carrier[2:0]),
    .in_first      (smp_first[0]),
    .in_symbol     (smp_symbol[3:0]),
    .in_data       (smp_data[47:0]),
    .in_room       (lane_room[0]),
    .cfg_enable    (cfg_enable[0]),
    .credit_return (credit_return[0]),
    .re_valid      (skew_valid[0]),
    .re_carrier    (skew_carrier[0]),
    .re_symbol     (skew_symbol[0]),
    .re_subcarrier (skew_subcarrier[0]),
    .re_data       (skew_data[0]),
    .issue         (skew_issue[0]),
    .overflow      (overflow[0]),
    .busy          (skew_busy[0])
  );

  chest_skew u_skew1 (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_sync_n),
    .checks_armed  (checks_armed),
    .scan_en       (scan_en),
    .in_valid      (lane_take[1]),
    .in_carrier    (smp_carrier[5:3]),
    .in_first      (smp_first[1]),
    .in_symbol     (smp_symbol[7:4]),
    .in_data       (smp_data[95:48]),
    .in_room       (lane_room[1]),
    .cfg_enable    (cfg_enable[1]),
    .credit_return (credit_return[1]),
    .re_valid      (skew_valid[1]),
    .re_carrier    (skew_carrier[1]),
    .re_symbol     (skew_symbol[1]),
    .re_subcarrier (skew_subcarrier[1]),
    .re_data       (skew_data[1]),
    .issue         (skew_issue[1]),
    .overflow      (overflow[1]),
    .busy          (skew_busy[1])
  );

  chest_skew u_skew2 (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_sync_n),
    .checks_armed  (checks_armed),
    .scan_en       (scan_en),
    .in_valid      (lane_take[2]),
    .in_carrier    (smp_carrier[8:6]),
    .in_first      (smp_first[2]),
    .in_symbol     (smp_symbol[11:8]),
    .in_data       (smp_data[143:96]),
    .in_room       (lane_room[2]),
    .cfg_enable    (cfg_enable[2]),
    .credit_return (credit_return[2]),
    .re_valid      (skew_valid[2]),
    .re_carrier    (skew_carrier[2]),
    .re_symbol     (skew_symbol[2]),
    .re_subcarrier (skew_subcarrier[2]),
    .re_data       (skew_data[2]),
    .issue         (skew_issue[2]),
    .overflow      (overflow[2]),
    .busy          (skew_busy[2])
  );

  chest_skew u_skew3 (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_sync_n),
    .checks_armed  (checks_armed),
    .scan_en       (scan_en),
    .in_valid      (lane_take[3]),
    .in_carrier    (smp_carrier[11:9]),
    .in_first      (smp_first[3]),
    .in_symbol     (smp_symbol[15:12]),
    .in_data       (smp_data[191:144]),
    .in_room       (lane_room[3]),
    .cfg_enable    (cfg_enable[3]),
    .credit_return (credit_return[3]),
    .re_valid      (skew_valid[3]),
    .re_carrier    (skew_carrier[3]),
    .re_symbol     (skew_symbol[3]),
    .re_subcarrier (skew_subcarrier[3]),
    .re_data       (skew_data[3]),
    .issue         (skew_issue[3]),
    .overflow      (overflow[3]),
    .busy          (skew_busy[3])
  );

  // RE CHANNEL REGISTERS
  logic [PARTITIONS-1:0]       re_valid_q;
  logic [PARTITIONS-1:0][2:0]  re_carrier_q;
  logic [PARTITIONS-1:0][3:0]  re_symbol_q;
  logic [PARTITIONS-1:0][11:0] re_subcarrier_q;
  logic [PARTITIONS-1:0][47:0] re_data_q;

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_sync_n) begin
      re_valid_q <= '0;
    end else begin
      re_valid_q <= skew_valid;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (skew_valid[p]) begin
        re_carrier_q[p] <= skew_carrier[p];
        re_symbol_q[p] <= skew_symbol[p];
        re_subcarrier_q[p] <= skew_subcarrier[p];
        re_data_q[p] <= skew_data[p];
      end
    end
  end

  // ESTIMATE ROUTER
  logic [PARTITIONS-1:0] est_valid;
  logic [PARTITIONS-1:0] est_ready;
  logic [2:0]            est_carrier;
  logic [3:0]            est_pair;
  logic                  est_last;
  logic [127:0]          est_data;
  logic [PARTITIONS-1:0] est_pending;
  logic                  estimate_busy;

  chest_estimate u_estimate (
    .clk          (core_gated_clk),
    .rst_n        (core_rst_sync_n),
    .dmrs_valid   (dmrs_valid),
    .dmrs_data    (dmrs_data),
    .dmrs_part    (dmrs_part),
    .dmrs_carrier (dmrs_carrier),
    .dmrs_pair    (dmrs_pair),
    .dmrs_last    (dmrs_last),
    .ready_allow  (core_rst_sync_n & gate_next),
    .dmrs_ready   (estimate_ready),
    .part_open    (re_active & part_rst_n),
    .est_ready    (est_ready),
    .est_valid    (est_valid),
    .est_carrier  (est_carrier),
    .est_pair     (est_pair),
    .est_last     (est_last),
    .est_data     (est_data),
    .pending      (est_pending),
    .busy         (estimate_busy)
  );

  // PARTITIONS
  logic [PARTITIONS-1:0]       soft_valid;
  logic [PARTITIONS-1:0][2:0]  soft_carrier;
  logic [PARTITIONS-1:0][3:0]  soft_symbol;
  logic [PARTITIONS-1:0][11:0] soft_subcarrier;
  logic [PARTITIONS-1:0][47:0] soft_data;

  tracker u_tracker0 (
    .clk             (part_clk[0]),
    .rst_n           (part_rst_n[0]),
    .re_active       (re_active[0]),
    .re_valid        (re_valid_q[0]),
    .re_carrier      (re_carrier_q[0]),
    .re_data         (re_data_q[0]),
    .re_symbol       (re_symbol_q[0]),
    .re_subcarrier   (re_subcarrier_q[0]),
    .est_valid       (est_valid[0]),
    .est_ready       (est_ready[0]),
    .est_carrier     (est_carrier),
    .est_pair        (est_pair),
    .est_last        (est_last),
    .est_data        (est_data),
    .soft_valid      (soft_valid[0]),
    .soft_carrier    (soft_carrier[0]),
    .soft_symbol     (soft_symbol[0]),
    .soft_subcarrier (soft_subcarrier[0]),
    .soft_data       (soft_data[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_step        (cfg_step[0]),
    .cfg_llr_shift   (cfg_llr_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*TC +: TC]),
    .scan_out        (scan_out[0*TC +: TC])
  );

  tracker u_tracker1 (
    .clk             (part_clk[1]),
    .rst_n           (part_rst_n[1]),
    .re_active       (re_active[1]),
    .re_valid        (re_valid_q[1]),
    .re_carrier      (re_carrier_q[1]),
    .re_data         (re_data_q[1]),
    .re_symbol       (re_symbol_q[1]),
    .re_subcarrier   (re_subcarrier_q[1]),
    .est_valid       (est_valid[1]),
    .est_ready       (est_ready[1]),
    .est_carrier     (est_carrier),
    .est_pair        (est_pair),
    .est_last        (est_last),
    .est_data        (est_data),
    .soft_valid      (soft_valid[1]),
    .soft_carrier    (soft_carrier[1]),
    .soft_symbol     (soft_symbol[1]),
    .soft_subcarrier (soft_subcarrier[1]),
    .soft_data       (soft_data[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_step        (cfg_step[1]),
    .cfg_llr_shift   (cfg_llr_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*TC +: TC]),
    .scan_out        (scan_out[1*TC +: TC])
  );

  tracker u_tracker2 (
    .clk             (part_clk[2]),
    .rst_n           (part_rst_n[2]),
    .re_active       (re_active[2]),
    .re_valid        (re_valid_q[2]),
    .re_carrier      (re_carrier_q[2]),
    .re_data         (re_data_q[2]),
    .re_symbol       (re_symbol_q[2]),
    .re_subcarrier   (re_subcarrier_q[2]),
    .est_valid       (est_valid[2]),
    .est_ready       (est_ready[2]),
    .est_carrier     (est_carrier),
    .est_pair        (est_pair),
    .est_last        (est_last),
    .est_data        (est_data),
    .soft_valid      (soft_valid[2]),
    .soft_carrier    (soft_carrier[2]),
    .soft_symbol     (soft_symbol[2]),
    .soft_subcarrier (soft_subcarrier[2]),
    .soft_data       (soft_data[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_step        (cfg_step[2]),
    .cfg_llr_shift   (cfg_llr_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*TC +: TC]),
    .scan_out        (scan_out[2*TC +: TC])
  );

  tracker u_tracker3 (
    .clk             (part_clk[3]),
    .rst_n           (part_rst_n[3]),
    .re_active       (re_active[3]),
    .re_valid        (re_valid_q[3]),
    .re_carrier      (re_carrier_q[3]),
    .re_data         (re_data_q[3]),
    .re_symbol       (re_symbol_q[3]),
    .re_subcarrier   (re_subcarrier_q[3]),
    .est_valid       (est_valid[3]),
    .est_ready       (est_ready[3]),
    .est_carrier     (est_carrier),
    .est_pair        (est_pair),
    .est_last        (est_last),
    .est_data        (est_data),
    .soft_valid      (soft_valid[3]),
    .soft_carrier    (soft_carrier[3]),
    .soft_symbol     (soft_symbol[3]),
    .soft_subcarrier (soft_subcarrier[3]),
    .soft_data       (soft_data[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_step        (cfg_step[3]),
    .cfg_llr_shift   (cfg_llr_shift),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*TC +: TC]),
    .scan_out        (scan_out[3*TC +: TC])
  );

  assign scan_out[SCAN_WIDTH-1:PARTITIONS*TC] = '0;

  // LLR CHANNEL REGISTERS
  logic [PARTITIONS-1:0]       llr_valid_q;
  logic [PARTITIONS-1:0][2:0]  llr_carrier_q;
  logic [PARTITIONS-1:0][3:0]  llr_symbol_q;
  logic [PARTITIONS-1:0][11:0] llr_subcarrier_q;
  logic [PARTITIONS-1:0][47:0] llr_data_q;

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_sync_n) begin
      llr_valid_q <= '0;
    end else begin
      llr_valid_q <= soft_valid;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (soft_valid[p]) begin
        llr_carrier_q[p] <= soft_carrier[p];
        llr_symbol_q[p] <= soft_symbol[p];
        llr_subcarrier_q[p] <= soft_subcarrier[p];
        llr_data_q[p] <= soft_data[p];
      end
    end
  end

  // LLR MERGE
  logic merge_busy;

  chest_merge u_merge (
    .clk                (core_gated_clk),
    .rst_n              (core_rst_sync_n),
    .checks_armed       (checks_armed),
    .soft_valid         (llr_valid_q),
    .soft_carrier       (llr_carrier_q),
    .soft_symbol        (llr_symbol_q),
    .soft_subcarrier    (llr_subcarrier_q),
    .soft_data          (llr_data_q),
    .llr_ready          (llr_ready),
    .llr_valid          (llr_valid),
    .llr_lane_valid     (llr_lane_valid),
    .llr_data           (llr_data),
    .llr_tag_carrier    (llr_tag_carrier),
    .llr_tag_symbol     (llr_tag_symbol),
    .llr_tag_subcarrier (llr_tag_subcarrier),
    .credit_return      (credit_return),
    .busy               (merge_busy)
  );

  // REGISTER RING
  logic                                map_changed;
  logic                                map_settled;
  logic [PARTITIONS*CARRIERS-1:0][7:0] doppler;
  logic [6:0][7:0]                     threshold;
  logic [PARTITIONS-1:0][23:0]         map_step;

  chest_ring u_ring (
    .ring_clock     (ring_clock),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .map_changed    (map_changed),
    .map_settled    (map_settled),
    .doppler        (doppler),
    .threshold      (threshold),
    .map_step       (map_step),
    .core_clk       (core_clk),
    .core_gated_clk (core_gated_clk),
    .core_rst_n     (core_rst_sync_n),
    .overflow       (overflow),
    .cfg_enable     (cfg_enable),
    .cfg_step       (cfg_step),
    .cfg_llr_shift  (cfg_llr_shift),
    .apply_load     (apply_load),
    .apply_pending  (apply_pending)
  );

  // STEP MAP
  chest_doppler u_doppler (
    .clk       (ring_clock),
    .rst_n     (ring_rst_sync_n),
    .changed   (map_changed),
    .doppler   (doppler),
    .threshold (threshold),
    .settled   (map_settled),
    .step      (map_step)
  );

  // ROOT GATE AND PARTITION ENABLES
  assign wake = smp_valid | dmrs_valid | (|skew_busy) | estimate_busy | merge_busy
              | (|re_valid_q) | (|llr_valid_q) | apply_pending;
  assign part_event = skew_issue | est_pending;

endmodule

// Channel tracking partition for the carriers of one lane.
module tracker
  import chest_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      re_active,
  input  logic                      re_valid,
  input  logic [2:0]                re_carrier,
  input  logic [47:0]               re_data,
  input  logic [3:0]                re_symbol,
  input  logic [11:0]               re_subcarrier,
  input  logic                      est_valid,
  output logic                      est_ready,
  input  logic [2:0]                est_carrier,
  input  logic [3:0]                est_pair,
  input  logic                      est_last,
  input  logic [127:0]              est_data,
  output logic                      soft_valid,
  output logic [2:0]                soft_carrier,
  output logic [3:0]                soft_symbol,
  output logic [11:0]               soft_subcarrier,
  output logic [47:0]               soft_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                cfg_enable,     // upper half unused at one lane
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0]               cfg_step,
  input  logic [4:0]                cfg_llr_shift,
  input  logic                      test_mode,      // assertions only
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TRACKER_CHAINS-1:0] scan_in,        // stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [TRACKER_CHAINS-1:0] scan_out
);

  localparam int COMBINE_STAGES = (LANES == 2) ? 2 : 3;
  localparam int FIELD_BITS = 1 + 3 + 4 + 12 + 3 + 5 + 48;

  // CLOCK GATE
  logic core_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (re_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ENTRY POSITION
  // A carrier's REs come in subcarrier order and in whole symbols, so the
  // group flags of its next RE are prepared at its last one. That keeps the
  // subcarrier decode off the paths from the RE ports.
  logic [CARRIER_BITS-1:0] entry_carrier;
  logic                    entry_start;
  logic                    entry_boundary;
  logic                    entry_last_group;
  logic                    entry_live;
  logic [2:0]              entry_step;
  logic [63:0]             entry_channel;
  logic [CARRIERS-1:0]     start_ahead;
  logic [CARRIERS-1:0]     boundary_ahead;
  logic [CARRIERS-1:0]     last_group_ahead;
  logic                    next_start;         // flags of this carrier's next RE
  logic                    next_boundary;
  logic                    next_last_group;

  assign entry_carrier = re_carrier[CARRIER_BITS-1:0];
  assign entry_start = start_ahead[entry_carrier];
  assign entry_boundary = boundary_ahead[entry_carrier];
  assign entry_last_group = last_group_ahead[entry_carrier];
  assign entry_step = cfg_step[3*entry_carrier +: 3];

  always_comb begin
    next_start = re_subcarrier == 12'(SUBCARRIERS - 1);
    next_boundary = next_start;
    for (int group = 1; group < GROUPS; group++) begin
      if (re_subcarrier == 12'(group * GROUP_SIZE - 1)) begin
        next_boundary = 1'b1;
      end
    end
    next_last_group = re_subcarrier >= 12'((GROUPS - 1) * GROUP_SIZE - 1) && !next_start;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_ahead <= '1;
      boundary_ahead <= '1;
      last_group_ahead <= '0;
    end else if (re_valid) begin
      start_ahead[entry_carrier] <= next_start;
      boundary_ahead[entry_carrier] <= next_boundary;
      last_group_ahead[entry_carrier] <= next_last_group;
    end
  end

  // STAGE 0
  // At one lane the second cycle of a slot moves antenna 1 into the place of
  // antenna 0, so that the lane reads registers without a select.
  logic                  valid_0;
  logic [FIELD_BITS-1:0] fields_0;
  logic [63:0]           channel_0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= re_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (re_valid) begin
      fields_0 <= {entry_live, re_carrier, re_symbol, re_subcarrier, entry_step, cfg_llr_shift, re_data};
      channel_0 <= entry_channel;
    end else if (LANES == 1 && valid_0) begin
      fields_0[23:0] <= fields_0[47:24];
      channel_0[31:0] <= channel_0[63:32];
    end
  end

  // COMBINE
  // The combine loads on the valids of the delay line beside it. sum_valid
  // marks the products of both antennas in their registers, which at one
  // lane is a cycle after valid_1.
  logic [COMBINE_STAGES-1:0] combine_valid;
  logic                      valid_1;
  logic                      sum_valid;
  logic                      valid_2;
  logic [FIELD_BITS-1:0]     fields_2;
  logic signed [29:0]        combined_i;
  logic signed [29:0]        combined_q;
  logic [28:0]               power;

  assign valid_1 = combine_valid[0];
  assign sum_valid = combine_valid[COMBINE_STAGES-2];

  tracker_combine u_combine (
    .clk         (core_clk),
    .valid_0     (valid_0),
    .valid_1     (valid_1),
    .sum_valid   (sum_valid),
    .channel     (channel_0[32*LANES-1:0]),
    .samples     (fields_0[24*LANES-1:0]),
    .combined_i  (combined_i),
    .combined_q  (combined_q),
    .power       (power)
  );

  tracker_delay #(
    .WIDTH (FIELD_BITS),
    .DEPTH (COMBINE_STAGES)
  ) u_stage_2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .in_valid    (valid_0),
    .in_data     (fields_0),
    .stage_valid (combine_valid),
    .out_valid   (valid_2),
    .out_data    (fields_2)
  );

  // SLICER
  logic [2:0]            level_i;
  logic [2:0]            level_q;
  logic [5:0][31:0]      terms;

  tracker_slicer u_slicer (
    .clk        (core_clk),
    .load       (valid_2),
    .combined_i (combined_i),
    .combined_q (combined_q),
    .power      (power),
    .level_i    (level_i),
    .level_q    (level_q),
    .terms      (terms)
  );

  // STAGE 3
  // The update reads its channel from the state file a stage early, to keep
  // the read out of its first stage.
  logic                    valid_3;
  logic [FIELD_BITS-1:0]   fields_3;
  logic [CARRIER_BITS-1:0] carrier_2;
  logic [63:0]             channel_2;
  logic [63:0]             channel_3;

  assign carrier_2 = fields_2[72 +: CARRIER_BITS];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (valid_2) begin
      fields_3 <= fields_2;
      channel_3 <= channel_2;
    end else if (LANES == 1 && valid_3) begin
      fields_3[23:0] <= fields_3[47:24];
      channel_3[31:0] <= channel_3[63:32];
    end
  end

  logic                  live_3;
  logic [2:0]            carrier_3;
  logic [3:0]            symbol_3;
  logic [11:0]           subcarrier_3;
  logic [2:0]            step_3;
  logic [4:0]            shift_3;
  logic [24*LANES-1:0]   samples_3;

  assign live_3 = fields_3[75];
  assign carrier_3 = fields_3[74:72];
  assign symbol_3 = fields_3[71:68];
  assign subcarrier_3 = fields_3[67:56];
  assign step_3 = fields_3[55:53];
  assign shift_3 = fields_3[52:48];
  assign samples_3 = fields_3[24*LANES-1:0];

  // LLR OUTPUT
  tracker_llr u_llr (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .term_valid      (valid_3),
    .term_live       (live_3),
    .term_shift      (shift_3),
    .term_carrier    (carrier_3),
    .term_symbol     (symbol_3),
    .term_subcarrier (subcarrier_3),
    .terms           (terms),
    .soft_valid      (soft_valid),
    .soft_carrier    (soft_carrier),
    .soft_symbol     (soft_symbol),
    .soft_subcarrier (soft_subcarrier),
    .soft_data       (soft_data)
  );

  // UPDATE
  logic [CARRIER_BITS-1:0] late_carrier;
  logic [63:0]             late_channel;
  logic [1:0]              write_enable;
  logic [CARRIER_BITS-1:0] write_carrier;
  logic [63:0]             write_channel;

  tracker_update u_update (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .entry_valid   (valid_3),
    .entry_carrier (carrier_3[CARRIER_BITS-1:0]),
    .entry_level_i (level_i),
    .entry_level_q (level_q),
    .entry_step    (step_3),
    .entry_samples (samples_3),
    .entry_channel (channel_3[32*LANES-1:0]),
    .late_carrier  (late_carrier),
    .late_channel  (late_channel),
    .write_enable  (write_enable),
    .write_carrier (write_carrier),
    .write_channel (write_channel)
  );

  // STATE FILE
  logic                    next_write;
  logic [CARRIER_BITS-1:0] next_carrier;
  logic [63:0]             next_channel;
  logic [CARRIER_BITS-1:0] spill_carrier;
  logic [63:0]             spill_channel;

  // CHECK ARMING
  // The checks start once a reset has lasted eight cycles. The pattern that
  // such a reset loads keeps a random or all-ones start state, and a reset
  // glitch from the top before its own reset, from arming them early. Scan
  // leaves every register arbitrary, so test mode disarms them until the
  // next such reset.
  logic [7:0] reset_history;
  logic [15:0] check_arm;
  logic checks_armed;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (test_mode) begin
      check_arm <= '0;
    end else if (reset_history == 8'h00) begin
      check_arm <= 16'h5A3C;
    end
  end

  assign checks_armed = (check_arm == 16'h5A3C) && !test_mode;

  tracker_state u_state (
    .clk            (core_clk),
    .checks_armed   (checks_armed),
    .entry_valid    (re_valid),
    .entry_boundary (entry_boundary),
    .entry_carrier  (entry_carrier),
    .entry_channel  (entry_channel),
    .early_carrier  (carrier_2),
    .early_channel  (channel_2),
    .late_carrier   (late_carrier),
    .late_channel   (late_channel),
    .write_enable   (write_enable),
    .write_carrier  (write_carrier),
    .write_channel  (write_channel),
    .next_write     (next_write),
    .next_carrier   (next_carrier),
    .next_channel   (next_channel),
    .spill_carrier  (spill_carrier),
    .spill_channel  (spill_channel)
  );

  // ESTIMATES
  logic                    copy_next;
  logic                    estimate_request;
  logic                    estimate_grant;
  logic [7:0]              estimate_address;
  logic [63:0]             estimate_channel;
  logic                    commit_valid;
  logic [CARRIER_BITS-1:0] commit_carrier;
  logic                    withdraw_valid;
  logic [CARRIER_BITS-1:0] withdraw_carrier;

  tracker_estimate u_estimate (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .checks_armed     (checks_armed),
    .est_valid        (est_valid),
    .est_ready        (est_ready),
    .est_carrier      (est_carrier),
    .est_pair         (est_pair),
    .est_last         (est_last),
    .est_data         (est_data),
    .copy_next        (copy_next),
    .write_request    (estimate_request),
    .write_grant      (estimate_grant),
    .write_address    (estimate_address),
    .write_channel    (estimate_channel),
    .commit_valid     (commit_valid),
    .commit_carrier   (commit_carrier),
    .withdraw_valid   (withdraw_valid),
    .withdraw_carrier (withdraw_carrier)
  );

  // STORES
  tracker_store u_store (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .checks_armed     (checks_armed),
    .scan_en          (scan_en),
    .entry_valid      (re_valid),
    .entry_carrier    (entry_carrier),
    .entry_start      (entry_start),
    .entry_boundary   (entry_boundary),
    .entry_last_group (entry_last_group),
    .entry_live       (entry_live),
    .enable           (cfg_enable[CARRIERS-1:0]),
    .estimate_request (estimate_request),
    .estimate_grant   (estimate_grant),
    .estimate_address (estimate_address),
    .estimate_channel (estimate_channel),
    .commit_valid     (commit_valid),
    .commit_carrier   (commit_carrier),
    .withdraw_valid   (withdraw_valid),
    .withdraw_carrier (withdraw_carrier),
    .copy_next        (copy_next),
    .spill_carrier    (spill_carrier),
    .spill_channel    (spill_channel),
    .next_write       (next_write),
    .next_carrier     (next_carrier),
    .next_channel     (next_channel)
  );

  // CHECKS
  // The loop closes in ten cycles, so two REs of a carrier must be ten apart,
  // and the prepared group flags must match the subcarrier.
  logic [8:0] recent_valid;
  logic [2:0] recent_carrier [9];

  always_ff @(posedge core_clk) begin
    recent_valid <= {recent_valid[7:0], re_valid && rst_n};
    recent_carrier[0] <= re_carrier;
    for (int lag = 1; lag < 9; lag++) begin
      recent_carrier[lag] <= recent_carrier[lag-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && rst_n && re_valid) begin
      for (int lag = 0; lag < 9; lag++) begin
        assert (!(recent_valid[lag] && recent_carrier[lag] == re_carrier));
      end
      assert (entry_start == (re_subcarrier == 12'd0));
      assert (entry_boundary == (re_subcarrier % 12'(GROUP_SIZE) == 12'd0));
      assert (entry_last_group == (re_subcarrier >= 12'((GROUPS - 1) * GROUP_SIZE)));
      if (LANES == 1) begin
        assert (!recent_valid[0]);
        assert ({1'b0, re_carrier} < 4'(CARRIERS));
      end
    end
  end

endmodule

// LMS step of the tracked channel towards the decision.
module tracker_update
  import chest_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    entry_valid,
  input  logic [CARRIER_BITS-1:0] entry_carrier,
  input  logic [2:0]              entry_level_i,
  input  logic [2:0]              entry_level_q,
  input  logic [2:0]              entry_step,
  input  logic [24*LANES-1:0]     entry_samples,  // at one lane antenna 1 follows a cycle later
  input  logic [32*LANES-1:0]     entry_channel,
  output logic [CARRIER_BITS-1:0] late_carrier,
  input  logic [63:0]             late_channel,   // state of late_carrier
  output logic [1:0]              write_enable,
  output logic [CARRIER_BITS-1:0] write_carrier,
  output logic [63:0]             write_channel
);

  function automatic logic signed [3:0] decision(input logic [2:0] level);
    return {~level[2], level[1:0], 1'b1};
  endfunction

  // LANE ENTRY
  logic lane_valid;
  logic last_antenna;  // the lane writes antenna 1

  if (LANES == 2) begin : g_two_entry
    assign lane_valid = entry_valid;
    assign last_antenna = 1'b0;
  end else begin : g_one_entry
    logic       second;   // antenna 1 enters the lane
    logic [2:0] antenna;  // antenna 1 in stages 4 to 6

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else begin
        second <= entry_valid;
      end
    end

    always_ff @(posedge clk) begin
      antenna <= {antenna[1:0], second};
    end

    assign lane_valid = entry_valid || second;
    assign last_antenna = antenna[2];
  end

  // CONTROL PIPELINE
  logic                    valid_4;
  logic                    valid_5;
  logic                    valid_6;
  logic [CARRIER_BITS-1:0] carrier_4;
  logic [CARRIER_BITS-1:0] carrier_5;
  logic [CARRIER_BITS-1:0] carrier_6;
  logic [2:0]              step_4;
  logic [2:0]              step_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_4 <= lane_valid;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    carrier_4 <= entry_carrier;
    carrier_5 <= carrier_4;
    carrier_6 <= carrier_5;
    step_4 <= entry_step;
    step_5 <= step_4;
  end

  // ROUNDING SHIFT
  logic [3:0]         shift;
  logic signed [24:0] half;

  assign shift = 4'd13 - {1'b0, step_5};
  assign half = 25'sd1 <<< (shift - 4'd1);

  // LANES
  logic [LANES-1:0][31:0] updated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        [31:0] channel_entry;
    logic        [31:0] channel_late;
    logic        [23:0] sample;
    logic signed [15:0] channel_i;
    logic signed [15:0] channel_q;
    logic signed [3:0]  decision_i;
    logic signed [3:0]  decision_q;

    assign channel_entry = entry_channel[32*lane +: 32];
    assign sample = entry_samples[24*lane +: 24];

    if (LANES == 2) begin : g_fixed
      assign channel_late = late_channel[32*lane +: 32];
    end else begin : g_shared
      assign channel_late = last_antenna ? late_channel[63:32] : late_channel[31:0];
    end

    assign channel_i = channel_entry[15:0];
    assign channel_q = channel_entry[31:16];
    assign decision_i = decision(entry_level_i);
    assign decision_q = decision(entry_level_q);

    // STAGE 4, ERROR
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [19:0] error_i;
    logic signed [19:0] error_q;

    assign sample_i = sample[11:0];
    assign sample_q = sample[23:12];

    always_ff @(posedge clk) begin
      if (lane_valid) begin
        error_i <= (20'(sample_i) <<< 4) - (channel_i * decision_i - channel_q * decision_q);
        error_q <= (20'(sample_q) <<< 4) - (channel_i * decision_q + channel_q * decision_i);
      end
    end

    // STAGE 5, E CONJ(X)
    // Each lane keeps its own copy of the decision levels. A shared pair
    // selected the partial products of both lanes and gave the partition its
    // worst setup path.
    logic        [2:0]  level_i_4;
    logic        [2:0]  level_q_4;
    logic signed [3:0]  decision_i_4;
    logic signed [3:0]  decision_q_4;
    logic signed [23:0] gradient_i;
    logic signed [23:0] gradient_q;

    always_ff @(posedge clk) begin
      if (lane_valid) begin
        level_i_4 <= entry_level_i;
        level_q_4 <= entry_level_q;
      end
    end

    assign decision_i_4 = decision(level_i_4);
    assign decision_q_4 = decision(level_q_4);

    always_ff @(posedge clk) begin
      if (valid_4) begin
        gradient_i <= error_i * decision_i_4 + error_q * decision_q_4;
        gradient_q <= error_q * decision_i_4 - error_i * decision_q_4;
      end
    end

    // STAGE 6, ROUNDING SHIFT
    logic signed [24:0] rounded_i;
    logic signed [24:0] rounded_q;
    logic signed [18:0] step_i;
    logic signed [18:0] step_q;

    assign rounded_i = 25'(gradient_i) + half;
    assign rounded_q = 25'(gradient_q) + half;

    always_ff @(posedge clk) begin
      if (valid_5) begin
        step_i <= 19'(rounded_i >>> shift);
        step_q <= 19'(rounded_q >>> shift);
      end
    end

    // STAGE 7, SATURATED ADD
    logic signed [15:0] old_i;
    logic signed [15:0] old_q;
    logic signed [18:0] sum_i;
    logic signed [18:0] sum_q;

    assign old_i = channel_late[15:0];
    assign old_q = channel_late[31:16];
    assign sum_i = 19'(old_i) + step_i;
    assign sum_q = 19'(old_q) + step_q;

    always_comb begin
      if (sum_i[18:15] == 4'b0000 || sum_i[18:15] == 4'b1111) begin
        updated[lane][15:0] = sum_i[15:0];
      end else begin
        updated[lane][15:0] = sum_i[18] ? 16'h8000 : 16'h7fff;
      end
      if (sum_q[18:15] == 4'b0000 || sum_q[18:15] == 4'b1111) begin
        updated[lane][31:16] = sum_q[15:0];
      end else begin
        updated[lane][31:16] = sum_q[18] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  // STATE WRITE
  assign late_carrier = carrier_6;
  assign write_carrier = carrier_6;

  assign write_enable = {valid_6 && (LANES == 2 || last_antenna), valid_6 && (LANES == 2 || !last_antenna)};

  if (LANES == 2) begin : g_two_write
    assign write_channel = {updated[1], updated[0]};
  end else begin : g_one_write
    assign write_channel = {updated[0], updated[0]};
  end

endmodule

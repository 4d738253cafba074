// Bit changes at the lane multipliers of a partition, split by whether their stage holds an RE.
module multiplier_toggles
  import chest_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      valid_0,
  input logic                      valid_2,
  input logic                      valid_3,
  input logic [32*LANES-1:0]       channel_0,
  input logic [24*LANES-1:0]       samples_0,
  input logic [88:0]               sums_2,
  input logic [32*LANES-1:0]       channel_3,
  input logic [24*LANES-1:0]       samples_3,
  input logic [5:0]                levels_3
);

  localparam int GROUPS = 7;
  localparam string NAMES [GROUPS] = '{"combine_operands", "combine_products", "combine_sums",
                                       "update_operands", "update_errors", "update_gradients", "update_steps"};

  // WATCHED REGISTERS
  logic [56*LANES-1:0]  combine_operands;
  logic [174*LANES-1:0] combine_products;
  logic [56*LANES+5:0]  update_operands;
  logic [40*LANES-1:0]  update_errors;
  logic [48*LANES-1:0]  update_gradients;
  logic [38*LANES-1:0]  update_steps;

  assign combine_operands = {channel_0, samples_0};
  assign update_operands = {channel_3, samples_3, levels_3};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign combine_products[174*lane +: 174] = {u_combine.product_ii[lane], u_combine.product_qq[lane],
                                                u_combine.product_iq[lane], u_combine.product_qi[lane],
                                                u_combine.square_i[lane], u_combine.square_q[lane]};
    assign update_errors[40*lane +: 40] = {u_update.g_lane[lane].error_i, u_update.g_lane[lane].error_q};
    assign update_gradients[48*lane +: 48] = {u_update.g_lane[lane].gradient_i, u_update.g_lane[lane].gradient_q};
    assign update_steps[38*lane +: 38] = {u_update.g_lane[lane].step_i, u_update.g_lane[lane].step_q};
  end

  // STAGE OCCUPANCY
  logic valid_1;

  always_ff @(posedge clk) valid_1 <= valid_0;

  // COUNTS
  // Values are taken at the falling edge, half a cycle after the registers load.
  logic [174*LANES-1:0] previous [GROUPS];
  longint cycles [GROUPS][2];
  longint changed [GROUPS][2];
  longint bits [GROUPS][2];
  int width [GROUPS];
  bit started;

  function automatic logic [174*LANES-1:0] value(int group);
    case (group)
      0: return (174*LANES)'(combine_operands);
      1: return combine_products;
      2: return (174*LANES)'(sums_2);
      3: return (174*LANES)'(update_operands);
      4: return (174*LANES)'(update_errors);
      5: return (174*LANES)'(update_gradients);
      default: return (174*LANES)'(update_steps);
    endcase
  endfunction

  function automatic int occupied(int group);
    case (group)
      0: return int'(valid_0);
      1: return int'(valid_1);
      2: return int'(valid_2);
      3: return int'(valid_3);
      4: return int'(u_update.valid_4);
      5: return int'(u_update.valid_5);
      default: return int'(u_update.valid_6);
    endcase
  endfunction

  initial begin
    width = '{56*LANES, 174*LANES, 89, 56*LANES+6, 40*LANES, 48*LANES, 38*LANES};
    foreach (cycles[group, state]) begin
      cycles[group][state] = 0;
      changed[group][state] = 0;
      bits[group][state] = 0;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        logic [174*LANES-1:0] now;
        int count;
        int state;
        now = value(group);
        state = occupied(group);
        if (started) begin
          count = $countones(now ^ previous[group]);
          cycles[group][state] += 1;
          changed[group][state] += longint'(count != 0);
          bits[group][state] += longint'(count);
        end
        previous[group] = now;
      end
      started = 1'b1;
    end else begin
      started = 1'b0;
    end
  end

  final begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int state = 0; state < 2; state++) begin
        $display("TOGGLES %m %s re %0d width %0d cycles %0d changed %0d bits %0d", NAMES[group], state,
                 width[group], cycles[group][state], changed[group][state], bits[group][state]);
      end
    end
  end

endmodule

bind tracker multiplier_toggles u_multiplier_toggles (
  .clk       (core_clk),
  .rst_n     (rst_n),
  .valid_0   (valid_0),
  .valid_2   (valid_2),
  .valid_3   (valid_3),
  .channel_0 (channel_0[32*LANES-1:0]),
  .samples_0 (fields_0[24*LANES-1:0]),
  .sums_2    ({combined_i, combined_q, power}),
  .channel_3 (channel_3[32*LANES-1:0]),
  .samples_3 (samples_3),
  .levels_3  ({level_i, level_q})
);

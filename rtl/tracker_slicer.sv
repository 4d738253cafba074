// 64QAM decision and max-log LLR terms of one resource element.
module tracker_slicer (
  input  logic                   clk,
  input  logic                   load,
  input  logic signed     [29:0] combined_i,
  input  logic signed     [29:0] combined_q,
  input  logic            [28:0] power,
  output logic            [2:0]  level_i,  // thresholds reached, decision 2n - 7
  output logic            [2:0]  level_q,
  output logic [5:0][31:0]       terms
);

  logic signed [31:0] power_1;
  logic signed [31:0] power_2;
  logic signed [31:0] power_4;

  assign power_1 = {3'b000, power};
  assign power_2 = power_1 <<< 1;
  assign power_4 = power_1 <<< 2;

  logic [2:0]         level [2];
  logic signed [31:0] term_0 [2];
  logic signed [31:0] term_1 [2];
  logic signed [31:0] term_2 [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [31:0] value;
    logic signed [31:0] above_6;
    logic signed [31:0] above_4;
    logic signed [31:0] above_2;
    logic signed [31:0] below_2;
    logic signed [31:0] below_4;
    logic signed [31:0] below_6;
    logic               positive;
    logic               outer;
    logic signed [31:0] distance_1;
    logic signed [31:0] distance_2;

    assign value = (axis == 0) ? 32'(combined_i) : 32'(combined_q);

    // THRESHOLD DISTANCES
    assign above_6 = value - power_4 - power_2;
    assign above_4 = value - power_4;
    assign above_2 = value - power_2;
    assign below_2 = value + power_2;
    assign below_4 = value + power_4;
    assign below_6 = value + power_4 + power_2;

    assign positive = !value[31];

    // The thresholds are ordered, so the reached ones form a thermometer code.
    logic [6:0] reached;

    assign reached = {!above_6[31], !above_4[31], !above_2[31], positive, !below_2[31], !below_4[31], !below_6[31]};
    assign level[axis][2] = reached[3];
    assign level[axis][1] = reached[5] || (reached[1] && !reached[3]);
    assign level[axis][0] = reached[6] || (reached[4] && !reached[5]) || (reached[2] && !reached[3])
                         || (reached[0] && !reached[1]);

    // LLR TERMS
    // 4p - |z| and 2p - ||z| - 4p| are taken from the threshold distances.
    assign outer = positive ? !above_4[31] : below_4[31];
    assign distance_1 = positive ? -above_4 : below_4;

    always_comb begin
      if (positive == outer) begin
        distance_2 = positive ? -above_6 : -below_2;
      end else begin
        distance_2 = positive ? above_2 : below_6;
      end
    end

    assign term_0[axis] = value;
    assign term_1[axis] = distance_1;
    assign term_2[axis] = distance_2;
  end

  // STAGE REGISTER
  // At one lane the decision serves the update for two cycles.
  always_ff @(posedge clk) begin
    if (load) begin
      level_i <= level[0];
      level_q <= level[1];
      terms <= {term_2[1], term_2[0], term_1[1], term_1[0], term_0[1], term_0[0]};
    end
  end

endmodule

// Antenna combining against the tracked channel, and the channel power.
module tracker_combine
  import chest_pkg::*;
(
  input  logic                    clk,
  input  logic                    valid_0,       // channel and samples hold an element
  input  logic                    valid_1,       // antenna 1 in place at one lane
  input  logic                    sum_valid,     // products of both antennas registered
  input  logic [32*LANES-1:0]     channel,
  input  logic [24*LANES-1:0]     samples,
  output logic signed [29:0]      combined_i,
  output logic signed [29:0]      combined_q,
  output logic        [28:0]      power
);

  // LANE INPUTS
  // At one lane antenna 1 follows antenna 0 a cycle later in the same place.
  logic signed [15:0] channel_i [LANES];
  logic signed [15:0] channel_q [LANES];
  logic signed [11:0] sample_i [LANES];
  logic signed [11:0] sample_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign channel_i[lane] = channel[32*lane +: 16];
    assign channel_q[lane] = channel[32*lane+16 +: 16];
    assign sample_i[lane] = samples[24*lane +: 12];
    assign sample_q[lane] = samples[24*lane+12 +: 12];
  end

  // PRODUCTS
  // Products are registered apart and summed in the next stage, because a
  // sum of two products does not fit one cycle after the stage 0 register.
  logic signed [27:0] product_ii [LANES];
  logic signed [27:0] product_qq [LANES];
  logic signed [27:0] product_iq [LANES];
  logic signed [27:0] product_qi [LANES];
  logic        [30:0] square_i [LANES];
  logic        [30:0] square_q [LANES];

  // At one lane the products load for antenna 0 and again for antenna 1.
  logic product_load;

  assign product_load = (LANES == 2) ? valid_0 : (valid_0 || valid_1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_products
    always_ff @(posedge clk) begin
      if (product_load) begin
        product_ii[lane] <= channel_i[lane] * sample_i[lane];
        product_qq[lane] <= channel_q[lane] * sample_q[lane];
        product_iq[lane] <= channel_i[lane] * sample_q[lane];
        product_qi[lane] <= channel_q[lane] * sample_i[lane];
        square_i[lane] <= channel_i[lane] * channel_i[lane];
        square_q[lane] <= channel_q[lane] * channel_q[lane];
      end
    end
  end

  // LANE SUM
  logic signed [27:0] other_ii;
  logic signed [27:0] other_qq;
  logic signed [27:0] other_iq;
  logic signed [27:0] other_qi;
  logic        [30:0] other_square_i;
  logic        [30:0] other_square_q;
  logic        [32:0] power_sum;
  logic        [28:0] power_scaled;

  if (LANES == 2) begin : g_two_sum
    assign other_ii = product_ii[1];
    assign other_qq = product_qq[1];
    assign other_iq = product_iq[1];
    assign other_qi = product_qi[1];
    assign other_square_i = square_i[1];
    assign other_square_q = square_q[1];
  end else begin : g_one_sum
    // Antenna 0 waits one cycle for antenna 1 to leave the lane.
    always_ff @(posedge clk) begin
      if (valid_1) begin
        other_ii <= product_ii[0];
        other_qq <= product_qq[0];
        other_iq <= product_iq[0];
        other_qi <= product_qi[0];
        other_square_i <= square_i[0];
        other_square_q <= square_q[0];
      end
    end
  end

  assign power_sum = 33'(square_i[0]) + 33'(square_q[0]) + 33'(other_square_i) + 33'(other_square_q);
  assign power_scaled = 29'(power_sum >> 4);

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      combined_i <= 30'(product_ii[0]) + 30'(product_qq[0]) + 30'(other_ii) + 30'(other_qq);
      combined_q <= 30'(product_iq[0]) - 30'(product_qi[0]) + 30'(other_iq) - 30'(other_qi);
      power <= power_scaled;
    end
  end

endmodule

// Shift and saturation of the LLR terms, and the partition's LLR output.
module tracker_llr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             term_valid,
  input  logic             term_live,
  input  logic [4:0]       term_shift,
  input  logic [2:0]       term_carrier,
  input  logic [3:0]       term_symbol,
  input  logic [11:0]      term_subcarrier,
  input  logic [5:0][31:0] terms,
  output logic             soft_valid,
  output logic [2:0]       soft_carrier,
  output logic [3:0]       soft_symbol,
  output logic [11:0]      soft_subcarrier,
  output logic [47:0]      soft_data
);

  // SHIFT
  logic [5:0][7:0] shifted_byte;
  logic [5:0]      high;
  logic [5:0]      low;

  for (genvar index = 0; index < 6; index++) begin : g_shift
    logic signed [31:0] term;
    logic signed [31:0] shifted;

    assign term = terms[index];
    assign shifted = term >>> term_shift;
    assign shifted_byte[index] = shifted[7:0];
    assign high[index] = !shifted[31] && (shifted[30:7] != '0);
    assign low[index] = shifted[31] && ((shifted[30:7] != '1) || (shifted[6:0] == '0));
  end

  logic            shift_valid;
  logic            shift_live;
  logic [2:0]      shift_carrier;
  logic [3:0]      shift_symbol;
  logic [11:0]     shift_subcarrier;
  logic [5:0][7:0] shift_byte;
  logic [5:0]      shift_high;
  logic [5:0]      shift_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      shift_live <= term_live;
      shift_carrier <= term_carrier;
      shift_symbol <= term_symbol;
      shift_subcarrier <= term_subcarrier;
      shift_byte <= shifted_byte;
      shift_high <= high;
      shift_low <= low;
    end
  end

  // SATURATE
  logic [5:0][7:0] llr;

  // An unseeded carrier gives zero LLRs.
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      if (!shift_live) begin
        llr[index] = 8'h00;
      end else if (shift_high[index]) begin
        llr[index] = 8'h7f;
      end else if (shift_low[index]) begin
        llr[index] = 8'h81;
      end else begin
        llr[index] = shift_byte[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= shift_valid;
    end
  end

  // The tags and LLRs keep their last element while soft_valid is low.
  always_ff @(posedge clk) begin
    if (shift_valid) begin
      soft_carrier <= shift_carrier;
      soft_symbol <= shift_symbol;
      soft_subcarrier <= shift_subcarrier;
      soft_data <= llr;
    end
  end

endmodule

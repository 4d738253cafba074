// Single-port 128x128 SRAM wrapper from two 128x64 macros at one address.
module sram_128x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // SHIFT HOLD
  // The chip enable is held low while the chains shift, because the
  // shifting flops would otherwise fire reads and writes at random.
  logic macro_enable;

  assign macro_enable = enable & !scan_en;

  // CLOCK GATES
  // The macros take their clock power in every clock cycle, enabled or not,
  // so their clocks stop in cycles without an access. Read data then keeps
  // the last word read, where the macro model would go unknown. Each macro
  // has a gate of its own beside it.
  logic low_clk;
  logic high_clk;

  clock_gate u_clock_gate_low (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_clock_gate_high (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // MACROS
  fakeram7_128x64 u_macro_low (
    .rd_out  (read_data[63:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[63:0]),
    .clk     (low_clk),
    .ce_in   (macro_enable)
  );

  fakeram7_128x64 u_macro_high (
    .rd_out  (read_data[127:64]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[127:64]),
    .clk     (high_clk),
    .ce_in   (macro_enable)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(scan_en && macro_enable))
      else $error("SRAM enabled in shift");
  end

endmodule

// Single-port 128x64 SRAM wrapper.
module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // SHIFT HOLD
  // The chip enable is held low while the chains shift, because the
  // shifting flops would otherwise fire reads and writes at random.
  logic macro_enable;

  assign macro_enable = enable & !scan_en;

  // CLOCK GATE
  // The macro takes its clock power in every clock cycle, enabled or not, so
  // its clock stops in cycles without an access. Read data then keeps the
  // last word read, where the macro model would go unknown.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(scan_en && macro_enable))
      else $error("SRAM enabled in shift");
  end

endmodule

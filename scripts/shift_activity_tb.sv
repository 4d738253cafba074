// Staggered scan shift of the whole block, recorded for the power windows.
`timescale 1ns/1ps

module shift_activity_tb;

  // CHAIN TABLE
  // One word a chain, as the scan-shift bench reads it: clock phase in ns
  // (bits 23..20), inversion (bit 16) and length (bits 15..0).
  localparam int MAX_CHAINS = 128;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam real FIRST_EDGE = 1.0;     // ns, rising edge of scan_clk_top in the first cycle
  localparam real PERIOD = 10.0;

  logic [31:0] table_words [MAX_CHAINS];
  int phases [CHAINS];
  int load_cycles;
  int record_cycles;
  int seed;
  bit alternate;
  string fill;
  string dump;

  // CLOCKS
  logic [4:0] scan_clocks = '0;         // top, then partitions 0 to 3
  bit running = 1;

  for (genvar d = 0; d < 5; d++) begin : g_clock
    initial begin
      #(FIRST_EDGE + 2.0 * d);
      while (running) begin
        scan_clocks[d] = 1;
        #(PERIOD / 2) scan_clocks[d] = 0;
        #(PERIOD / 2);
      end
    end
  end

  // DESIGN
  // The clock muxes take the scan clocks in test mode, so clk and ring_clk
  // are held low.
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  chest dut (
    .clk                (1'b0),
    .rst_n              (1'b1),
    .ring_clk           (1'b0),
    .ring_rst_n         (1'b1),
    .smp_valid          (1'b0),
    .smp_ready          (),
    .smp_data           ('0),
    .smp_lane_valid     ('0),
    .smp_carrier        ('0),
    .smp_first          ('0),
    .smp_symbol         ('0),
    .dmrs_valid         (1'b0),
    .dmrs_ready         (),
    .dmrs_data          ('0),
    .dmrs_part          ('0),
    .dmrs_carrier       ('0),
    .dmrs_pair          ('0),
    .dmrs_last          (1'b0),
    .llr_valid          (),
    .llr_ready          (1'b1),
    .llr_data           (),
    .llr_lane_valid     (),
    .llr_tag_carrier    (),
    .llr_tag_symbol     (),
    .llr_tag_subcarrier (),
    .ring_in_valid      (1'b0),
    .ring_in_data       ('0),
    .ring_out_valid     (),
    .ring_out_data      (),
    .scan_clk_top       (scan_clocks[0]),
    .scan_clk_part0     (scan_clocks[1]),
    .scan_clk_part1     (scan_clocks[2]),
    .scan_clk_part2     (scan_clocks[3]),
    .scan_clk_part3     (scan_clocks[4]),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // SETTINGS
  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain table (+chains=FILE)");
    if (!$value$plusargs("load=%d", load_cycles)) $fatal(1, "no load length (+load=N)");
    if (!$value$plusargs("record=%d", record_cycles)) $fatal(1, "no record length (+record=N)");
    if (!$value$plusargs("fill=%s", fill)) $fatal(1, "no fill (+fill=alternate or +fill=random)");
    if (!$value$plusargs("dump=%s", dump)) $fatal(1, "no dump file (+dump=FILE)");
    if (fill == "alternate") alternate = 1;
    else if (fill == "random") alternate = 0;
    else $fatal(1, "unknown fill %s", fill);
    if (!alternate && !$value$plusargs("seed=%d", seed)) $fatal(1, "a random fill needs +seed=N");
    foreach (table_words[i]) table_words[i] = 'x;
    $readmemh(path, table_words);
    foreach (phases[i]) begin
      if ($isunknown(table_words[i])) $fatal(1, "chain %0d missing from %s", i, path);
      phases[i] = table_words[i][23:20];
      if (phases[i] > 8 || phases[i] % 2 != 0) $fatal(1, "chain %0d has phase %0d ns", i, phases[i]);
    end
  end

  // SCAN DATA
  // Each chain's input changes at the falling edge of its own clock. The
  // alternating fill makes every flop toggle at every shift edge, whatever
  // the inversions along the chain.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic [31:0] state;
    int edges = 0;
    wire clock = scan_clocks[phases[c] / 2];

    initial begin
      #0.1;
      state = 32'h1234_5678 ^ (c * 32'h9e37_79b9) ^ (seed * 32'h85eb_ca6b);
      if (state == 0) state = 1;
    end

    always @(negedge clock) begin
      edges <= edges + 1;
      if (alternate) begin
        scan_in[c] <= (edges + c) % 2;
      end else begin
        state <= {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        scan_in[c] <= state[0];
      end
    end
  end

  // RECORD
  // The dump starts half a nanosecond before the first recorded top edge,
  // where nothing switches, so that its first values are settled ones.
  initial begin
    #0.2;
    #(FIRST_EDGE + PERIOD * load_cycles - 0.7);
    $dumpfile(dump);
    $dumpvars(0, shift_activity_tb.dut);
    #(PERIOD * record_cycles + 0.5);
    running = 0;
    $display("SHIFT fill %s seed %0d load %0d record %0d from_ps %0d", fill, seed, load_cycles, record_cycles,
             $rtoi(1000 * (FIRST_EDGE + PERIOD * load_cycles)));
    $finish;
  end

endmodule

// Directed bench of one skew buffer: admission, pairing, release order and the watermark.
`timescale 1ns / 1ps

module chest_skew_tb;
  import chest_pkg::*;

  localparam int RETURN_DELAY = 30;     // partition latency 24 and the top's stages

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic [2:0]  in_carrier;
  logic        in_first;
  logic [3:0]  in_symbol;
  logic [47:0] in_data;
  logic        in_room;
  logic [7:0]  cfg_enable;
  logic        credit_return;
  logic        re_valid;
  logic [2:0]  re_carrier;
  logic [3:0]  re_symbol;
  logic [11:0] re_subcarrier;
  logic [47:0] re_data;
  logic        issue;
  logic        overflow;
  logic        busy;
  logic        scan_en = 1'b0;

  always #0.5 clk = !clk;

  chest_skew dut (.*);

  // SENDER
  // One queue of REs per carrier, taken round robin at one RE a cycle while
  // the registered ready allows.
  typedef struct packed {
    logic        first;
    logic [3:0]  symbol;
    logic [11:0] subcarrier;
  } re_t;

  re_t  send_q [8][$];
  re_t  expect_q [8][$];
  logic ready_q;
  int   turn;
  bit   sender_on = 1'b1;
  int   pace = 1;                       // offer on one cycle in pace
  int   pace_count = 0;

  function automatic logic [47:0] pattern(int carrier, int symbol, int subcarrier);
    return {4'(carrier), 4'(symbol), 12'(subcarrier), 28'(carrier * 7919 + subcarrier * 31 + symbol * 5)};
  endfunction

  task automatic queue_symbol(int carrier, int symbol, int from, int upto, bit admitted);
    for (int s = from; s <= upto; s++) begin
      re_t re;
      re.first = (s == 0);
      re.symbol = 4'(symbol);
      re.subcarrier = 12'(s);
      send_q[carrier].push_back(re);
      if (admitted) begin
        expect_q[carrier].push_back(re);
      end
    end
  endtask

  always @(posedge clk) begin
    ready_q <= in_room & rst_n;
  end

  always_comb begin
    in_valid = 1'b0;
    in_carrier = '0;
    in_first = 1'b0;
    in_symbol = '0;
    in_data = '0;
    for (int k = 0; k < 8; k++) begin
      int c;
      c = (turn + k) % 8;
      if (!in_valid && sender_on && pace_count == 0 && send_q[c].size() != 0) begin
        in_valid = ready_q;
        in_carrier = 3'(c);
        in_first = send_q[c][0].first;
        in_symbol = send_q[c][0].symbol;
        in_data = pattern(c, int'(send_q[c][0].symbol), int'(send_q[c][0].subcarrier));
      end
    end
  end

  always @(posedge clk) begin
    pace_count <= (pace_count + 1 >= pace) ? 0 : pace_count + 1;
    if (in_valid) begin
      void'(send_q[in_carrier].pop_front());
      turn <= (int'(in_carrier) + 1) % 8;
    end
  end

  // CREDITS
  logic [RETURN_DELAY-1:0] credit_line = '0;

  always @(posedge clk) begin
    credit_line <= {credit_line[RETURN_DELAY-2:0], re_valid === 1'b1};
  end

  assign credit_return = credit_line[RETURN_DELAY-1];

  // CHECKER
  int   errors = 0;
  int   outputs = 0;
  int   overflows = 0;
  int   cycle = 0;
  int   last_cycle [8];
  int   first_seen [8][16];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (overflow && rst_n) begin
      overflows <= overflows + 1;
    end
    if (re_valid === 1'b1 && !scan_en) begin
      re_t want;
      outputs <= outputs + 1;
      if (expect_q[re_carrier].size() == 0) begin
        $display("ERROR unexpected RE carrier %0d symbol %0d subcarrier %0d", re_carrier, re_symbol, re_subcarrier);
        errors <= errors + 1;
      end else begin
        want = expect_q[re_carrier].pop_front();
        if (want.symbol != re_symbol || want.subcarrier != re_subcarrier
            || re_data != pattern(int'(re_carrier), int'(re_symbol), int'(re_subcarrier))) begin
          $display("ERROR carrier %0d got symbol %0d subcarrier %0d, want %0d %0d", re_carrier, re_symbol,
                   re_subcarrier, want.symbol, want.subcarrier);
          errors <= errors + 1;
        end
      end
      if (cycle - last_cycle[re_carrier] < ROUND_CYCLES) begin
        $display("ERROR carrier %0d REs %0d cycles apart", re_carrier, cycle - last_cycle[re_carrier]);
        errors <= errors + 1;
      end
      last_cycle[re_carrier] <= cycle;
      if (re_subcarrier == 0) begin
        first_seen[re_carrier][re_symbol] <= cycle;
      end
    end
  end

  // SHIFT
  // The macro pins are watched while scan_en is high, and outputs are not
  // judged then. The requests count shows that the wrapper was asked for
  // an access at all.
  int shift_requests = 0;
  int shift_enables = 0;
  logic       sram_request;
  logic [1:0] macro_enables;

  if (LANES == 2) begin : g_watch_wide
    assign sram_request = dut.g_sram_wide.u_sram.enable;
    assign macro_enables = {1'b0, dut.g_sram_wide.u_sram.u_macro.ce_in};
  end else begin : g_watch_narrow
    assign sram_request = dut.g_sram_narrow.u_sram.enable;
    assign macro_enables = {dut.g_sram_narrow.u_sram.u_macro_high.ce_in,
                            dut.g_sram_narrow.u_sram.u_macro_low.ce_in};
  end

  always @(posedge clk) begin
    if (scan_en) begin
      if (sram_request) begin
        shift_requests++;
      end
      if (macro_enables !== 2'b00) begin
        shift_enables++;
      end
    end
  end

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit empty;
      empty = 1'b1;
      for (int c = 0; c < 8; c++) begin
        if (send_q[c].size() != 0 || expect_q[c].size() != 0) begin
          empty = 1'b0;
        end
      end
      if (empty) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      if (expect_q[c].size() != 0) begin
        $display("ERROR carrier %0d still expects %0d REs", c, expect_q[c].size());
        errors++;
        expect_q[c].delete();
      end
    end
  endtask

  // PHASES
  initial begin
    int start_overflows;
    turn = 0;
    cfg_enable = 8'b0010_0011;
    for (int c = 0; c < 8; c++) begin
      last_cycle[c] = -100;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Admission from the first-RE flag, pairing, a disabled carrier and
    // carrier 5, which has no slot at one lane. Sent below the issue rate so
    // that no FIFO reaches the watermark.
    pace = 6;
    queue_symbol(0, 3, 3270, SYMBOL_LAST, 1'b0);
    queue_symbol(0, 4, 0, SYMBOL_LAST, 1'b1);
    queue_symbol(1, 4, 0, SYMBOL_LAST, 1'b1);
    queue_symbol(2, 4, 0, SYMBOL_LAST, 1'b0);
    queue_symbol(5, 4, 0, SYMBOL_LAST, 5 < CARRIERS);
    queue_symbol(0, 5, 0, SYMBOL_LAST, 1'b1);
    queue_symbol(1, 5, 0, SYMBOL_LAST, 1'b1);
    queue_symbol(5, 5, 0, SYMBOL_LAST, 5 < CARRIERS);
    drain(200000);
    $display("phase admission: %0d REs out, %0d errors, %0d overflow cycles", outputs, errors, overflows);
    if (overflows != 0) begin
      $display("ERROR overflow with aligned carriers");
      errors++;
    end

    pace = 1;
    cfg_enable = 8'b0000_0011;

    // Oldest first: carrier 1 is behind by one symbol, and its symbol 15 is
    // older than carrier 0's symbol 0.
    sender_on = 1'b0;
    queue_symbol(0, 0, 0, 9, 1'b1);
    queue_symbol(1, 15, 0, 9, 1'b1);
    sender_on = 1'b1;
    repeat (200) @(posedge clk);
    if (first_seen[1][15] == 0 || first_seen[0][0] != 0) begin
      $display("ERROR carrier 1 symbol 15 was not released alone");
      errors++;
    end
    queue_symbol(1, 15, 10, SYMBOL_LAST, 1'b1);
    queue_symbol(0, 0, 10, SYMBOL_LAST, 1'b1);
    queue_symbol(1, 0, 0, SYMBOL_LAST, 1'b1);
    drain(400000);
    if (first_seen[0][0] < first_seen[1][15]) begin
      $display("ERROR release order");
      errors++;
    end
    $display("phase oldest: %0d REs out, %0d errors, %0d overflow cycles", outputs, errors, overflows);

    // Watermark: carrier 2 finishes a symbol and stops, so it blocks.
    cfg_enable = 8'b0000_0111;
    start_overflows = overflows;
    queue_symbol(2, 1, 0, SYMBOL_LAST, 1'b1);
    drain(200000);
    queue_symbol(0, 2, 0, 199, 1'b1);
    queue_symbol(1, 2, 0, 199, 1'b1);
    drain(50000);
    $display("phase watermark: %0d REs out, %0d errors, %0d overflow cycles", outputs, errors, overflows);
    if (overflows == start_overflows) begin
      $display("ERROR no overflow from the watermark");
      errors++;
    end

    // A symbol sent in shift, which would write and read the macro. Its REs
    // come out of an SRAM that is held off, so this comes last.
    scan_en = 1'b1;
    queue_symbol(0, 3, 0, 399, 1'b0);
    queue_symbol(1, 3, 0, 399, 1'b0);
    repeat (3000) @(posedge clk);
    scan_en = 1'b0;
    $display("shift: %0d cycles with an SRAM access asked for, %0d with the macro enabled", shift_requests, shift_enables);
    if (shift_enables != 0 || shift_requests == 0) begin
      $display("ERROR macro enabled in shift, or no access asked for");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

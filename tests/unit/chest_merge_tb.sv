// Directed bench of the credit loop: skew buffer, a partition of fixed latency and the LLR merge.
`timescale 1ns / 1ps

module chest_merge_tb;
  import chest_pkg::*;

  localparam int LATENCY = TRACKER_LATENCY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // SKEW BUFFER OF LANE 0
  logic        in_valid;
  logic [2:0]  in_carrier;
  logic        in_first;
  logic [3:0]  in_symbol;
  logic [47:0] in_data;
  logic        in_room;
  logic [PARTITIONS-1:0] credit_return;
  logic        skew_valid;
  logic [2:0]  skew_carrier;
  logic [3:0]  skew_symbol;
  logic [11:0] skew_subcarrier;
  logic [47:0] skew_data;
  logic        issue;
  logic        overflow;
  logic        skew_busy;

  chest_skew skew (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_carrier    (in_carrier),
    .in_first      (in_first),
    .in_symbol     (in_symbol),
    .in_data       (in_data),
    .in_room       (in_room),
    .cfg_enable    (8'hFF),
    .scan_en       (1'b0),
    .credit_return (credit_return[0]),
    .re_valid      (skew_valid),
    .re_carrier    (skew_carrier),
    .re_symbol     (skew_symbol),
    .re_subcarrier (skew_subcarrier),
    .re_data       (skew_data),
    .issue         (issue),
    .overflow      (overflow),
    .busy          (skew_busy)
  );

  // PARTITION MODEL
  // The RE channel register, a fixed latency and the LLR channel register.
  logic [67:0] line [LATENCY + 2] = '{default: '0};

  always @(posedge clk) begin
    line[0] <= {skew_valid === 1'b1, skew_carrier, skew_symbol, skew_subcarrier, ~skew_data};
    for (int i = 1; i < LATENCY + 2; i++) begin
      line[i] <= line[i - 1];
    end
  end

  logic [PARTITIONS-1:0]       soft_valid;
  logic [PARTITIONS-1:0][2:0]  soft_carrier;
  logic [PARTITIONS-1:0][3:0]  soft_symbol;
  logic [PARTITIONS-1:0][11:0] soft_subcarrier;
  logic [PARTITIONS-1:0][47:0] soft_data;

  always_comb begin
    soft_valid = '0;
    soft_carrier = '0;
    soft_symbol = '0;
    soft_subcarrier = '0;
    soft_data = '0;
    {soft_valid[0], soft_carrier[0], soft_symbol[0], soft_subcarrier[0], soft_data[0]} = line[LATENCY + 1];
  end

  // MERGE
  logic                    llr_ready;
  logic                    llr_valid;
  logic [PARTITIONS-1:0]   llr_lane_valid;
  logic [191:0]            llr_data;
  logic [11:0]             llr_tag_carrier;
  logic [15:0]             llr_tag_symbol;
  logic [47:0]             llr_tag_subcarrier;
  logic                    merge_busy;

  chest_merge merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .soft_valid         (soft_valid),
    .soft_carrier       (soft_carrier),
    .soft_symbol        (soft_symbol),
    .soft_subcarrier    (soft_subcarrier),
    .soft_data          (soft_data),
    .llr_ready          (llr_ready),
    .llr_valid          (llr_valid),
    .llr_lane_valid     (llr_lane_valid),
    .llr_data           (llr_data),
    .llr_tag_carrier    (llr_tag_carrier),
    .llr_tag_symbol     (llr_tag_symbol),
    .llr_tag_subcarrier (llr_tag_subcarrier),
    .credit_return      (credit_return),
    .busy               (merge_busy)
  );

  // SENDER
  // Eight carriers, interleaved at one RE a cycle while ready allows.
  int   sent [8];
  int   symbols = 2;
  int   turn = 0;
  logic ready_q;

  function automatic logic [47:0] pattern(int carrier, int symbol, int subcarrier);
    return {4'(carrier), 4'(symbol), 12'(subcarrier), 28'(carrier * 7919 + subcarrier * 31 + symbol * 5)};
  endfunction

  always @(posedge clk) begin
    ready_q <= in_room & rst_n;
  end

  always_comb begin
    int s;
    s = sent[turn];
    in_valid = ready_q && (s < symbols * SUBCARRIERS);
    in_carrier = 3'(turn);
    in_first = (s % SUBCARRIERS == 0);
    in_symbol = 4'(s / SUBCARRIERS);
    in_data = pattern(turn, s / SUBCARRIERS, s % SUBCARRIERS);
  end

  always @(posedge clk) begin
    if (in_valid) begin
      sent[turn] <= sent[turn] + 1;
    end
    if (in_valid || sent[turn] >= symbols * SUBCARRIERS) begin
      turn <= (turn + 1) % CARRIERS;
    end
  end

  // READY PATTERN
  int mode = 0;                         // 0 high, 1 random, 2 low

  always @(posedge clk) begin
    case (mode)
      0: llr_ready <= 1'b1;
      1: llr_ready <= 1'($urandom_range(0, 1));
      default: llr_ready <= 1'b0;
    endcase
  end

  // CHECKER
  int errors = 0;
  int received [8];
  int total = 0;
  int first_cycle = -1;
  int last_cycle = 0;
  int cycle = 0;
  int issue_cycle [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && issue === 1'b1) begin
      if (cycle - issue_cycle[skew.slot_index_q] < ROUND_CYCLES) begin
        $display("ERROR carrier %0d issued twice in a round", skew.slot_index_q);
        errors <= errors + 1;
      end
      issue_cycle[skew.slot_index_q] <= cycle;
    end
    if (llr_valid === 1'b1 && llr_ready === 1'b1 && llr_lane_valid[0] === 1'b1) begin
      int c;
      int n;
      c = int'(llr_tag_carrier[2:0]);
      n = received[c];
      if (int'(llr_tag_symbol[3:0]) != n / SUBCARRIERS || int'(llr_tag_subcarrier[11:0]) != n % SUBCARRIERS
          || llr_data[47:0] != ~pattern(c, n / SUBCARRIERS, n % SUBCARRIERS)) begin
        $display("ERROR carrier %0d LLR %0d has symbol %0d subcarrier %0d", c, n, llr_tag_symbol[3:0],
                 llr_tag_subcarrier[11:0]);
        errors <= errors + 1;
      end
      received[c] <= n + 1;
      total <= total + 1;
      if (first_cycle < 0) begin
        first_cycle <= cycle;
      end
      last_cycle <= cycle;
    end
    if (llr_valid === 1'b1 && llr_lane_valid[PARTITIONS-1:1] !== '0) begin
      $display("ERROR idle lanes valid");
      errors <= errors + 1;
    end
  end

  task automatic wait_outputs(int count, int limit);
    for (int i = 0; i < limit && total < count; i++) begin
      @(posedge clk);
    end
  endtask

  // SEQUENCE
  initial begin
    int rate;
    int held;
    for (int c = 0; c < 8; c++) begin
      sent[c] = 0;
      received[c] = 0;
      issue_cycle[c] = -100;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Full rate with llr_ready high, over two symbols of every carrier.
    wait_outputs(2 * CARRIERS * SUBCARRIERS, 200000);
    rate = (total * 1000) / (last_cycle - first_cycle + 1);
    $display("full rate: %0d LLRs in %0d cycles, %0d per 1000 cycles", total, last_cycle - first_cycle + 1, rate);
    if (rate < 1000 * CARRIERS / ROUND_CYCLES - 5) begin
      $display("ERROR the credit loop limits the rate");
      errors++;
    end

    // Random ready, then a long stall: nothing may be lost.
    symbols = 4;
    mode = 1;
    wait_outputs(3 * CARRIERS * SUBCARRIERS, 300000);
    mode = 2;
    repeat (3000) @(posedge clk);
    held = 0;
    for (int p = 0; p < 1; p++) begin
      held = int'(merge.g_lane[0].count_q);
    end
    $display("stall: merge FIFO holds %0d of %0d", held, LLR_DEPTH);
    if (held != LLR_DEPTH) begin
      $display("ERROR the stalled FIFO is not full");
      errors++;
    end
    mode = 0;
    wait_outputs(4 * CARRIERS * SUBCARRIERS, 200000);
    if (total != 4 * CARRIERS * SUBCARRIERS) begin
      $display("ERROR %0d LLRs of %0d", total, 4 * CARRIERS * SUBCARRIERS);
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
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

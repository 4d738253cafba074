// Testbench of the top for core resets that reach a partition between the
// last beat of an estimate and its commit.
//
// A core reset drops every pending estimate and leaves every carrier
// unseeded (Helvite-CHEST specification, Resets). The reset passes two
// synchronizer stages and the forwarding register, so when it is first
// sampled at the edge that takes a pair 15 beat at the north port, or at the
// edge before, it reaches the partition after the partition has taken that
// beat and before the beat's last write to the channel store, which commits.
// Each trial places the reset at one of these two edges for one partition,
// then sends a symbol on every carrier, whose LLRs must all be zero. A last
// symbol after complete estimates shows that a seeded carrier is seen.
`timescale 1ns / 1ps

module estimate_reset_tb;
  import chest_pkg::*;

  localparam int CONTROL = 'h01;
  localparam int CARRIER_ENABLE = 'h04;
  localparam int WORDS = CARRIERS * SUBCARRIERS;    // REs of one symbol on one lane

  // PORTS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic                  smp_valid = 1'b0;
  logic                  smp_ready;
  logic [191:0]          smp_data = '0;
  logic [3:0]            smp_lane_valid = '0;
  logic [11:0]           smp_carrier = '0;
  logic [3:0]            smp_first = '0;
  logic [15:0]           smp_symbol = '0;
  logic                  dmrs_valid = 1'b0;
  logic                  dmrs_ready;
  logic [127:0]          dmrs_data = '0;
  logic [1:0]            dmrs_part = '0;
  logic [2:0]            dmrs_carrier = '0;
  logic [3:0]            dmrs_pair = '0;
  logic                  dmrs_last = 1'b0;
  logic                  llr_valid;
  logic                  llr_ready = 1'b1;
  logic [191:0]          llr_data;
  logic [3:0]            llr_lane_valid;
  logic [11:0]           llr_tag_carrier;
  logic [15:0]           llr_tag_symbol;
  logic [47:0]           llr_tag_subcarrier;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic [SCAN_WIDTH-1:0] scan_out;

  chest dut (
    .smp_valid          (smp_valid),
    .smp_ready          (smp_ready),
    .smp_data           (smp_data),
    .smp_lane_valid     (smp_lane_valid),
    .smp_carrier        (smp_carrier),
    .smp_first          (smp_first),
    .smp_symbol         (smp_symbol),
    .dmrs_valid         (dmrs_valid),
    .dmrs_ready         (dmrs_ready),
    .dmrs_data          (dmrs_data),
    .dmrs_part          (dmrs_part),
    .dmrs_carrier       (dmrs_carrier),
    .dmrs_pair          (dmrs_pair),
    .dmrs_last          (dmrs_last),
    .llr_valid          (llr_valid),
    .llr_ready          (llr_ready),
    .llr_data           (llr_data),
    .llr_lane_valid     (llr_lane_valid),
    .llr_tag_carrier    (llr_tag_carrier),
    .llr_tag_symbol     (llr_tag_symbol),
    .llr_tag_subcarrier (llr_tag_subcarrier),
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_clk_top       (1'b0),
    .scan_clk_part0     (1'b0),
    .scan_clk_part1     (1'b0),
    .scan_clk_part2     (1'b0),
    .scan_clk_part3     (1'b0),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // CLOCKS
  real period_ns = 1.01725;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  always #5.0 ring_clk = !ring_clk;

  // Rising edges of clk, counted from 1.
  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 10) begin
      $display("ERROR %s", message);
    end
    errors++;
  endtask

  // CHANNELS AND SAMPLES
  function automatic logic [15:0] channel_part(int p, int c, int group, int antenna, int quadrature);
    int value;
    if (quadrature == 0) begin
      value = 900 + 32 * c - 6 * group + 140 * antenna;
    end else begin
      value = 200 - 48 * p + 3 * group - 70 * antenna;
    end
    return 16'(value);
  endfunction

  function automatic logic [63:0] channel_entry(int p, int c, int group);
    logic [63:0] entry;
    for (int a = 0; a < 2; a++) begin
      entry[32*a +: 16] = channel_part(p, c, group, a, 0);
      entry[32*a+16 +: 16] = channel_part(p, c, group, a, 1);
    end
    return entry;
  endfunction

  // A 64QAM point through the channel of the RE's group, with a little noise.
  function automatic logic [47:0] sample_word(int p, int c, int subcarrier);
    logic [47:0] word;
    int group = subcarrier / GROUP_SIZE;
    int si = 2 * int'($urandom_range(7)) - 7;
    int sq = 2 * int'($urandom_range(7)) - 7;
    for (int a = 0; a < 2; a++) begin
      int hi = int'($signed(channel_part(p, c, group, a, 0)));
      int hq = int'($signed(channel_part(p, c, group, a, 1)));
      int yi = (hi * si - hq * sq) / 64 + int'($urandom_range(8)) - 4;
      int yq = (hi * sq + hq * si) / 64 + int'($urandom_range(8)) - 4;
      word[24*a +: 12] = 12'(yi);
      word[24*a+12 +: 12] = 12'(yq);
    end
    return word;
  endfunction

  // The carrier of each partition whose estimate the resets cut.
  function automatic int cut_carrier(int p);
    return (p + 1) % CARRIERS;
  endfunction

  // ESTIMATE SENDER
  typedef struct {
    int p;
    int c;
    int pair;
  } beat_t;

  beat_t estimate_queue [$];
  longint last_taken [PARTITIONS];   // edge that took the partition's last pair 15 beat

  task automatic queue_estimate(int p, int c, int first, int last);
    for (int pair = first; pair <= last; pair++) begin
      estimate_queue.push_back('{p, c, pair});
    end
  endtask

  always @(posedge clk) begin
    if (dmrs_valid && dmrs_ready && dmrs_pair == 4'd15) begin
      last_taken[dmrs_part] = edges + 1;
    end
    if (!dmrs_valid || dmrs_ready) begin
      if (estimate_queue.size() > 0) begin
        automatic beat_t beat = estimate_queue.pop_front();
        dmrs_valid <= 1'b1;
        dmrs_part <= 2'(beat.p);
        dmrs_carrier <= 3'(beat.c);
        dmrs_pair <= 4'(beat.pair);
        dmrs_last <= (beat.pair == 15);
        dmrs_data <= {channel_entry(beat.p, beat.c, 2 * beat.pair + 1), channel_entry(beat.p, beat.c, 2 * beat.pair)};
      end else begin
        dmrs_valid <= 1'b0;
      end
    end
  end

  task automatic wait_estimates();
    int waited = 0;
    while ((estimate_queue.size() > 0 || dmrs_valid) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("estimate beats not taken");
    end
    repeat (300) @(posedge clk);
  endtask

  // SAMPLE SENDER
  // Each lane sends its carriers in turn, subcarrier by subcarrier, and all
  // four lanes move together.
  bit sending = 1'b0;
  int sent = 0;
  int sent_symbol = 0;

  always @(posedge clk) begin
    if (!smp_valid || smp_ready) begin
      if (sending && sent < WORDS) begin
        automatic int c = sent % CARRIERS;
        automatic int subcarrier = sent / CARRIERS;
        smp_valid <= 1'b1;
        smp_lane_valid <= 4'hF;
        for (int p = 0; p < PARTITIONS; p++) begin
          smp_data[48*p +: 48] <= sample_word(p, c, subcarrier);
          smp_carrier[3*p +: 3] <= 3'(c);
          smp_first[p] <= (subcarrier == 0);
          smp_symbol[4*p +: 4] <= 4'(sent_symbol);
        end
        sent++;
      end else begin
        smp_valid <= 1'b0;
      end
    end
  end

  // LLR MONITOR
  localparam int SYMBOLS = 5;

  int words [SYMBOLS];
  int nonzero [SYMBOLS][PARTITIONS][8];
  int next_subcarrier [PARTITIONS][8];

  always @(posedge clk) begin
    if (rst_n && llr_valid && llr_ready) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (llr_lane_valid[p]) begin
          automatic int c = int'(llr_tag_carrier[3*p +: 3]);
          automatic int symbol = int'(llr_tag_symbol[4*p +: 4]);
          automatic int subcarrier = int'(llr_tag_subcarrier[12*p +: 12]);
          if (c >= CARRIERS || symbol >= SYMBOLS) begin
            fail($sformatf("lane %0d gives carrier %0d symbol %0d", p, c, symbol));
          end else begin
            if (subcarrier != next_subcarrier[p][c]) begin
              fail($sformatf("lane %0d carrier %0d gives subcarrier %0d, expected %0d",
                             p, c, subcarrier, next_subcarrier[p][c]));
            end
            next_subcarrier[p][c] = (subcarrier + 1) % SUBCARRIERS;
            words[symbol]++;
            if (llr_data[48*p +: 48] != '0) begin
              nonzero[symbol][p][c]++;
            end
          end
        end
      end
    end
  end

  task automatic send_symbol(int symbol);
    int waited = 0;
    sent_symbol = symbol;
    sent = 0;
    sending = 1'b1;
    while (words[symbol] < PARTITIONS * WORDS && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    sending = 1'b0;
    if (waited >= 200000) begin
      fail($sformatf("symbol %0d: %0d of %0d LLR words", symbol, words[symbol], PARTITIONS * WORDS));
    end
    repeat (100) @(posedge clk);
  endtask

  // RING
  logic [7:0] ring_seen [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_packet(logic [7:0] command, logic [7:0] data, output logic [7:0] answer);
    ring_seen.delete();
    for (int position = 0; position < 3; position++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = (position == 0) ? 8'd0 : (position == 1) ? command : data;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    answer = (ring_seen.size() >= 3) ? ring_seen[2] : 8'hxx;
  endtask

  task automatic ring_write(int address, int value);
    logic [7:0] ignored;
    ring_packet({1'b1, 7'(address)}, 8'(value), ignored);
  endtask

  // Every carrier enabled; the apply loads the shadows, which a core reset
  // clears.
  task automatic enable_all();
    logic [7:0] value;
    int polls = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_write(CARRIER_ENABLE + p, (1 << CARRIERS) - 1);
    end
    ring_write(CONTROL, 1);
    do begin
      ring_packet(8'(CONTROL), 8'h00, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 50);
    if (polls >= 50) begin
      fail("CONTROL.APPLY stays set");
    end
  endtask

  // TRIALS
  // Pairs 0 to 14 of one carrier of each partition, then the four pair 15
  // beats back to back, which the top takes two edges apart. The reset is
  // raised before the negative edge that precedes the edge that takes
  // partition `target`'s beat (early = 0), or the edge before that (early =
  // 1), and so is first sampled at that edge.
  task automatic trial(int target, bit early, int symbol);
    longint first_low = -1;
    bit placed = 1'b0;
    int waited = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      queue_estimate(p, cut_carrier(p), 0, 14);
    end
    wait_estimates();
    for (int p = 0; p < PARTITIONS; p++) begin
      last_taken[p] = -1;
      queue_estimate(p, cut_carrier(p), 15, 15);
    end
    while (!placed && waited < 200) begin
      @(negedge clk);
      waited++;
      if (dmrs_valid && dmrs_part == 2'(target) && dmrs_pair == 4'd15 && (dmrs_ready == !early)) begin
        rst_n = 1'b0;
        first_low = edges + 1;
        placed = 1'b1;
      end
    end
    if (!placed) begin
      fail($sformatf("trial %0d: the pair 15 beat of partition %0d never reached the port", symbol, target));
      rst_n = 1'b0;
    end
    repeat (80) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // The reset must have met the window of the target partition's beat.
    if (!(last_taken[target] == first_low || last_taken[target] == first_low + 1)) begin
      fail($sformatf("trial %0d: reset first sampled at edge %0d, partition %0d's pair 15 taken at edge %0d",
                     symbol, first_low, target, last_taken[target]));
    end
    $display("trial %0d: reset first sampled at edge %0d, pair 15 taken at edges %0d %0d %0d %0d",
             symbol, first_low, last_taken[0], last_taken[1], last_taken[2], last_taken[3]);

    repeat (20) @(posedge clk);
    enable_all();
    wait_estimates();
    send_symbol(symbol);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (nonzero[symbol][p][c] != 0) begin
          fail($sformatf("trial %0d: partition %0d carrier %0d gives %0d nonzero LLR words after a core reset",
                         symbol, p, c, nonzero[symbol][p][c]));
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int least;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (100) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    enable_all();

    trial(0, 1'b0, 0);
    trial(1, 1'b1, 1);
    trial(2, 1'b0, 2);
    trial(3, 1'b1, 3);

    // Complete estimates seed the same carriers for the last symbol.
    for (int p = 0; p < PARTITIONS; p++) begin
      queue_estimate(p, cut_carrier(p), 0, 15);
    end
    wait_estimates();
    send_symbol(4);
    least = SUBCARRIERS;
    for (int p = 0; p < PARTITIONS; p++) begin
      least = (nonzero[4][p][cut_carrier(p)] < least) ? nonzero[4][p][cut_carrier(p)] : least;
    end
    $display("symbol 4 after complete estimates: %0d LLR words, at least %0d nonzero on each seeded carrier",
             words[4], least);
    if (least < SUBCARRIERS * 9 / 10) begin
      fail("a carrier was not seeded by a complete estimate");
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

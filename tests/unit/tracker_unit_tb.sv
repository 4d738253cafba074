// Directed bench of the tracker partition against a plain model of the recurrence.
`timescale 1ns / 1ps
module tracker_unit_tb;
  import chest_pkg::*;

  localparam int LATENCY = (LANES == 2) ? 6 : 7;
  localparam int SHIFT = 12;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      re_active = 1'b1;
  logic                      re_valid = 1'b0;
  logic [2:0]                re_carrier = '0;
  logic [47:0]               re_data = '0;
  logic [3:0]                re_symbol = '0;
  logic [11:0]               re_subcarrier = '0;
  logic                      est_valid = 1'b0;
  logic                      est_ready;
  logic [2:0]                est_carrier = '0;
  logic [3:0]                est_pair = '0;
  logic                      est_last = 1'b0;
  logic [127:0]              est_data = '0;
  logic                      soft_valid;
  logic [2:0]                soft_carrier;
  logic [3:0]                soft_symbol;
  logic [11:0]               soft_subcarrier;
  logic [47:0]               soft_data;
  logic [7:0]                cfg_enable = '0;
  logic [23:0]               cfg_step = '0;
  logic [4:0]                cfg_llr_shift = 5'(SHIFT);
  logic                      scan_en = 1'b0;
  logic [TRACKER_CHAINS-1:0] scan_out;

  tracker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .re_active       (re_active),
    .re_valid        (re_valid),
    .re_carrier      (re_carrier),
    .re_data         (re_data),
    .re_symbol       (re_symbol),
    .re_subcarrier   (re_subcarrier),
    .est_valid       (est_valid),
    .est_ready       (est_ready),
    .est_carrier     (est_carrier),
    .est_pair        (est_pair),
    .est_last        (est_last),
    .est_data        (est_data),
    .soft_valid      (soft_valid),
    .soft_carrier    (soft_carrier),
    .soft_symbol     (soft_symbol),
    .soft_subcarrier (soft_subcarrier),
    .soft_data       (soft_data),
    .cfg_enable      (cfg_enable),
    .cfg_step        (cfg_step),
    .cfg_llr_shift   (cfg_llr_shift),
    .test_mode       (1'b0),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #0.5 clk = ~clk;

  // MODEL
  // Channels are kept as [carrier][group][antenna][I or Q].
  int  estimate [CARRIERS][GROUPS][2][2];
  int  tracked [CARRIERS][GROUPS][2][2];
  bit  seeded [CARRIERS];
  bit  pending [CARRIERS];
  bit  break_model;
  int  cycle;
  int  errors;
  int  checked;
  int  zeros;

  typedef struct {
    logic [2:0]  carrier;
    logic [3:0]  symbol;
    logic [11:0] subcarrier;
    logic [47:0] data;
  } expected_t;

  expected_t expected [$];
  int        entered [$];

  function automatic longint saturate(input longint value, input longint limit_low, input longint limit_high);
    if (value > limit_high) begin
      return limit_high;
    end
    if (value < limit_low) begin
      return limit_low;
    end
    return value;
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic logic [47:0] model_element(input int carrier, input int subcarrier, input int sample [2][2]);
    int          group;
    longint      z [2];
    longint      power;
    longint      level [2];
    longint      terms [6];
    logic [47:0] llr;
    int          k;

    group = subcarrier / GROUP_SIZE;
    if (subcarrier == 0 && pending[carrier]) begin
      tracked[carrier] = estimate[carrier];
      seeded[carrier] = 1;
      pending[carrier] = 0;
    end
    if (!seeded[carrier]) begin
      return '0;
    end

    z[0] = 0;
    z[1] = 0;
    power = 0;
    for (int a = 0; a < 2; a++) begin
      longint hi = tracked[carrier][group][a][0];
      longint hq = tracked[carrier][group][a][1];
      z[0] += hi * sample[a][0] + hq * sample[a][1];
      z[1] += hi * sample[a][1] - hq * sample[a][0];
      power += hi * hi + hq * hq;
    end
    power = power / 16;

    for (int d = 0; d < 2; d++) begin
      int n = 0;
      for (int t = -3; t <= 3; t++) begin
        if (z[d] >= 2 * t * power) begin
          n++;
        end
      end
      level[d] = 2 * n - 7;
      terms[d] = z[d];
      terms[2 + d] = 4 * power - magnitude(z[d]);
      terms[4 + d] = 2 * power - magnitude(magnitude(z[d]) - 4 * power);
    end

    for (int b = 0; b < 6; b++) begin
      longint shifted = terms[b] >>> (break_model ? SHIFT + 1 : SHIFT);
      llr[8*b +: 8] = 8'(saturate(shifted, -127, 127));
    end

    k = 13 - int'(cfg_step[3*carrier +: 3]);
    for (int a = 0; a < 2; a++) begin
      longint hi = tracked[carrier][group][a][0];
      longint hq = tracked[carrier][group][a][1];
      longint ri = hi * level[0] - hq * level[1];
      longint rq = hi * level[1] + hq * level[0];
      longint ei = 16 * sample[a][0] - ri;
      longint eq = 16 * sample[a][1] - rq;
      longint gi = ei * level[0] + eq * level[1];
      longint gq = eq * level[0] - ei * level[1];
      longint di = (gi + (longint'(1) <<< (k - 1))) >>> k;
      longint dq = (gq + (longint'(1) <<< (k - 1))) >>> k;
      tracked[carrier][group][a][0] = int'(saturate(hi + di, -32768, 32767));
      tracked[carrier][group][a][1] = int'(saturate(hq + dq, -32768, 32767));
    end
    return llr;
  endfunction

  // DRIVERS
  task automatic send_estimate(input int carrier);
    for (int pair = 0; pair < 16; pair++) begin
      logic [127:0] beat;
      for (int half = 0; half < 2; half++) begin
        int group = 2 * pair + half;
        for (int a = 0; a < 2; a++) begin
          for (int iq = 0; iq < 2; iq++) begin
            beat[64*half + 32*a + 16*iq +: 16] = (group < GROUPS) ? 16'(estimate[carrier][group][a][iq]) : 16'h0;
          end
        end
      end
      est_valid <= 1'b1;
      est_carrier <= 3'(carrier);
      est_pair <= 4'(pair);
      est_last <= (pair == 15);
      est_data <= beat;
      @(posedge clk);
      while (!est_ready) begin
        @(posedge clk);
      end
    end
    est_valid <= 1'b0;
    pending[carrier] = 1;
  endtask

  task automatic send_element(input int carrier, input int symbol, input int subcarrier, input int sample [2][2]);
    logic [47:0] data;
    for (int a = 0; a < 2; a++) begin
      data[24*a +: 12] = 12'(sample[a][0]);
      data[24*a+12 +: 12] = 12'(sample[a][1]);
    end
    re_valid <= 1'b1;
    re_carrier <= 3'(carrier);
    re_symbol <= 4'(symbol);
    re_subcarrier <= 12'(subcarrier);
    re_data <= data;
    expected.push_back('{3'(carrier), 4'(symbol), 12'(subcarrier), model_element(carrier, subcarrier, sample)});
  endtask

  // A 64QAM point through the carrier's estimate, plus a little noise.
  task automatic make_sample(input int carrier, input int subcarrier, output int sample [2][2]);
    int group = subcarrier / GROUP_SIZE;
    int si = 2 * int'($urandom_range(7)) - 7;
    int sq = 2 * int'($urandom_range(7)) - 7;
    for (int a = 0; a < 2; a++) begin
      int hi = estimate[carrier][group][a][0];
      int hq = estimate[carrier][group][a][1];
      sample[a][0] = (hi * si - hq * sq) / 64 + int'($urandom_range(16)) - 8;
      sample[a][1] = (hi * sq + hq * si) / 64 + int'($urandom_range(16)) - 8;
      if ($urandom_range(15) == 0) begin
        sample[a][0] = int'($urandom_range(4095)) - 2048;
      end
    end
  endtask

  task automatic run_symbol(input int symbol, input int late_carrier);
    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int wait_cycle = 0; wait_cycle < SLOT_CYCLES; wait_cycle++) begin
          if (wait_cycle == 0 && slot < 4) begin
            int sample [2][2];
            make_sample(slot, subcarrier, sample);
            if (symbol == 0 && slot == 3 && subcarrier < 2) begin
              sample = '{'{300, -200}, '{300, -200}};
            end
            send_element(slot, symbol, subcarrier, sample);
          end
          @(posedge clk);
          re_valid <= 1'b0;
        end
      end
      if (subcarrier == 1000 && late_carrier >= 0) begin
        fork
          send_estimate(late_carrier);
        join_none
      end
    end
  endtask

  // CHECKER
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && re_valid) begin
      entered.push_back(cycle);
    end
    if (rst_n && soft_valid) begin
      expected_t item;
      int        latency;
      if (expected.size() == 0) begin
        $error("LLR without an RE");
        errors++;
      end else begin
        item = expected.pop_front();
        latency = cycle - entered.pop_front();
        checked++;
        if (soft_data == '0) begin
          zeros++;
        end
        if (checked == 1) begin
          $display("latency %0d cycles", latency);
        end
        if (item.carrier == 3 && item.symbol == 0 && item.subcarrier == 0) begin
          $display("hand case LLR %h", soft_data);
          if (soft_data != 48'h242a1cea9c7f) begin
            errors++;
          end
        end
        if (latency != LATENCY || soft_carrier != item.carrier || soft_symbol != item.symbol
            || soft_subcarrier != item.subcarrier || soft_data != item.data) begin
          if (errors < 10) begin
            $display("MISMATCH carrier %0d subcarrier %0d latency %0d got %h expected %h",
                     item.carrier, item.subcarrier, latency, soft_data, item.data);
          end
          errors++;
        end
      end
    end
  end

  // SHIFT
  // The stores' macro pins are watched while scan_en is high. The requests
  // count shows that the wrappers were asked for an access at all.
  int shift_requests = 0;
  int shift_enables = 0;
  logic [1:0] store_requests;
  logic [1:0] macro_enables;

  if (LANES == 2) begin : g_watch_wide
    assign store_requests = {dut.u_store.g_channel_wide.u_channel_store.enable,
                             dut.u_store.g_tracked_wide.u_tracked_store.enable};
    assign macro_enables = {dut.u_store.g_channel_wide.u_channel_store.u_macro.ce_in,
                            dut.u_store.g_tracked_wide.u_tracked_store.u_macro.ce_in};
  end else begin : g_watch_narrow
    assign store_requests = {dut.u_store.g_channel_narrow.u_channel_store.enable,
                             dut.u_store.g_tracked_narrow.u_tracked_store.enable};
    assign macro_enables = {dut.u_store.g_channel_narrow.u_channel_store.u_macro.ce_in,
                            dut.u_store.g_tracked_narrow.u_tracked_store.u_macro.ce_in};
  end

  always @(posedge clk) begin
    if (scan_en) begin
      if (|store_requests) begin
        shift_requests++;
      end
      if (macro_enables !== 2'b00) begin
        shift_enables++;
      end
    end
  end

  // HAND CASE
  // Carrier 3 has h = 1024 on both antennas. With y = 300 - 200j, step code 7
  // and shift 12 the first RE gives z = 614400 - 409600j, p = 131072, the
  // decision 5 - 3j, LLR bytes 7f 9c ea 1c 2a 24, and h moves to 1005 - 25j.
  logic [47:0] hand_llr;
  int          hand_channel [2];

  initial begin
    int sample [2][2];
    break_model = $test$plusargs("break_model");
    cycle = 0;
    errors = 0;
    checked = 0;
    zeros = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int a = 0; a < 2; a++) begin
          estimate[carrier][group][a][0] = (carrier == 3) ? 1024 : 200 + 37 * carrier + 11 * group - 150 * a;
          estimate[carrier][group][a][1] = (carrier == 3) ? 0 : -90 + 23 * carrier - 5 * group + 60 * a;
        end
      end
    end

    repeat (70) @(posedge clk);
    rst_n <= 1'b1;
    cfg_enable <= 8'hff;
    cfg_step <= 24'(7 << 9 | 3 << 3 | 7);
    @(posedge clk);

    // Carriers 0 and 3 are seeded before the first symbol, carrier 1 during
    // it, and carrier 2 stays unseeded until the second symbol.
    send_estimate(0);
    send_estimate(3);
    repeat (100) @(posedge clk);

    sample = '{'{300, -200}, '{300, -200}};
    hand_llr = model_element(3, 0, sample);
    hand_channel = '{tracked[3][0][0][0], tracked[3][0][0][1]};
    if (hand_llr != 48'h242a1cea9c7f || hand_channel[0] != 1005 || hand_channel[1] != -25) begin
      $error("model misses the hand case: %h %0d %0d", hand_llr, hand_channel[0], hand_channel[1]);
      errors++;
    end
    tracked[3] = estimate[3];
    seeded[3] = 0;
    pending[3] = 1;

    if ($test$plusargs("bad_spacing")) begin
      send_element(0, 0, 0, sample);
      @(posedge clk);
      re_valid <= 1'b0;
      repeat (4) @(posedge clk);
      send_element(0, 0, 1, sample);
      @(posedge clk);
      re_valid <= 1'b0;
    end

    run_symbol(0, 1);
    run_symbol(1, 2);
    run_symbol(2, -1);
    repeat (20) @(posedge clk);

    // An estimate in shift, which would write the channel store and start a
    // copy. The stores hold nothing useful afterwards, so this comes last.
    scan_en <= 1'b1;
    send_estimate(0);
    repeat (80) @(posedge clk);
    scan_en <= 1'b0;
    $display("shift: %0d cycles with a store access asked for, %0d with a macro enabled", shift_requests, shift_enables);
    if (shift_enables != 0 || shift_requests == 0) begin
      $display("ERROR store macros enabled in shift, or no access asked for");
      errors++;
    end

    $display("checked %0d LLR words, %0d zero", checked, zeros);
    if (errors == 0 && expected.size() == 0 && checked == 3 * 4 * SUBCARRIERS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d left %0d", errors, expected.size());
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

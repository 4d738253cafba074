module chest_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import chest_pkg::*;
  import chest_model::*;

  localparam real RING_HALF = 5.0;
  localparam real SAMPLE_DELAY = 0.1;   // outputs are read this long after the falling edge
  localparam real SCENE_DELAY = 0.2;    // scenario steps run after the read
  localparam int FAILURE_LIMIT = 10;
  localparam int CONTROL = 'h01;
  localparam int LLR_SHIFT = 'h02;
  localparam int STATUS = 'h08;

  // PORTS

  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;

  logic smp_valid = 0;
  logic smp_ready;
  logic [191:0] smp_data = '0;
  logic [3:0] smp_lane_valid = '0;
  logic [11:0] smp_carrier = '0;
  logic [3:0] smp_first = '0;
  logic [15:0] smp_symbol = '0;

  logic dmrs_valid = 0;
  logic dmrs_ready;
  logic [127:0] dmrs_data = '0;
  logic [1:0] dmrs_part = '0;
  logic [2:0] dmrs_carrier = '0;
  logic [3:0] dmrs_pair = '0;
  logic dmrs_last = 0;

  logic llr_valid;
  logic llr_ready = 1;
  logic [191:0] llr_data;
  logic [3:0] llr_lane_valid;
  logic [11:0] llr_tag_carrier;
  logic [15:0] llr_tag_symbol;
  logic [47:0] llr_tag_subcarrier;

  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  bit clk_stopped = 0;      // holds clk low
  bit scan_clocks_on = 0;
  logic scan_clk_top = 0;
  logic scan_clk_part0 = 0;
  logic scan_clk_part1 = 0;
  logic scan_clk_part2 = 0;
  logic scan_clk_part3 = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  chest dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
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
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_clk_top       (scan_clk_top),
    .scan_clk_part0     (scan_clk_part0),
    .scan_clk_part1     (scan_clk_part1),
    .scan_clk_part2     (scan_clk_part2),
    .scan_clk_part3     (scan_clk_part3),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // RUN STATE

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.01725;
  longint cycle = 0;
  longint cycle_limit = 0;
  int errors = 0;
  bit abort_run = 0;
  bit checks_armed = 0;
  bit trace = 0;          // +trace lists the port handshakes around core resets
  Model model;
  Prng noise;
  Stream streams [PARTITIONS][CARRIERS];

  bit [3:0] core_history = '0;   // rst_n at the last rising edges of clk, newest in bit 0
  bit [3:0] ring_history = '0;   // ring_rst_n at the last rising edges of ring_clk
  int core_resets = 0;
  int ring_resets = 0;

  // The bench follows the top's clock: clk, or scan_clk_top while the scan
  // clocks run.
  logic port_clk;

  assign port_clk = scan_clocks_on ? scan_clk_top : clk;

  always @(posedge port_clk) begin
    cycle <= cycle + 1;
    core_history <= {core_history[2:0], rst_n};
  end

  longint ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_history <= {ring_history[2:0], ring_rst_n};
  end

  real clk_rise = 0.0;        // time of the last rising edge of each clock
  real ring_rise = 0.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge ring_clk) ring_rise = $realtime;

  // CLOCKS

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.01725;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk && !clk_stopped;
    end
  end

  // Scan clocks of 10 ns, the top's rising at 0 and partition p's at 2p + 2 ns
  localparam int SCAN_PERIOD = 10;

  initial begin
    forever begin
      wait (scan_clocks_on);
      for (int step = 0; scan_clocks_on; step = (step + 1) % SCAN_PERIOD) begin
        scan_clk_top = step < SCAN_PERIOD / 2;
        scan_clk_part0 = (step + SCAN_PERIOD - 2) % SCAN_PERIOD < SCAN_PERIOD / 2;
        scan_clk_part1 = (step + SCAN_PERIOD - 4) % SCAN_PERIOD < SCAN_PERIOD / 2;
        scan_clk_part2 = (step + SCAN_PERIOD - 6) % SCAN_PERIOD < SCAN_PERIOD / 2;
        scan_clk_part3 = (step + SCAN_PERIOD - 8) % SCAN_PERIOD < SCAN_PERIOD / 2;
        #1;
      end
      {scan_clk_top, scan_clk_part0, scan_clk_part1, scan_clk_part2, scan_clk_part3} = '0;
    end
  end

  // The ring clock starts at an offset that no multiple of the core period
  // meets, so the two domains slide past each other.
  initial begin
    ring_clk = 0;
    #3.37;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // FAILURES

  function automatic void fail(string text);
    errors++;
    if (errors + model.failures() <= 2 * FAILURE_LIMIT)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    check_limit();
  endfunction

  function automatic void stuck(string text);
    fail(text);
    abort_run = 1;
  endfunction

  function automatic void check_limit();
    if (errors + model.failures() >= FAILURE_LIMIT) abort_run = 1;
  endfunction

  // SAMPLE PORT

  bit samples_on = 0;
  bit filler_on = 0;
  bit sample_held = 0;
  int lane_idle_permille = 0;
  longint lane_quiet_until [PARTITIONS] = '{default: 0};

  function automatic void drive_samples();
    longint now = cycle + 1;
    bit [3:0] lanes = '0;
    if (sample_held) return;
    smp_valid = 0;
    smp_data = {noise.next(), noise.next(), noise.next()};
    smp_carrier = 12'(noise.next());
    smp_first = 4'(noise.next());
    smp_symbol = 16'(noise.next());
    smp_lane_valid = 4'(noise.next());
    if (!samples_on && !filler_on) return;
    for (int p = 0; p < PARTITIONS; p++) begin
      Stream pick = null;
      if (lane_idle_permille > 0 && now >= lane_quiet_until[p] && noise.below(1000) < lane_idle_permille)
        lane_quiet_until[p] = now + longint'(3 + noise.below(28));
      if (now < lane_quiet_until[p]) continue;
      if (filler_on) begin
        // REs that never carry a first-RE flag, so no carrier admits them
        if (noise.below(4) != 0) begin
          lanes[p] = 1;
          smp_carrier[3 * p +: 3] = 3'(noise.below(CARRIERS));
          smp_first[p] = 0;
        end
        continue;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (streams[p][c].due(now) && (pick == null || streams[p][c].due_at() < pick.due_at()))
          pick = streams[p][c];
      end
      if (pick != null) begin
        bit first;
        int number;
        samples_t y;
        pick.emit(first, number, y);
        lanes[p] = 1;
        smp_data[48 * p +: 48] = y;
        smp_carrier[3 * p +: 3] = 3'(pick.carrier);
        smp_first[p] = first;
        smp_symbol[4 * p +: 4] = 4'(number);
      end
    end
    smp_lane_valid = lanes;
    smp_valid = (lanes != 0);
    sample_held = smp_valid;
  endfunction

  // ESTIMATE PORT

  typedef struct {
    int part;
    int carrier;
    int pair;
    bit last;
    bit [127:0] data;
    longint not_before;
  } beat_t;

  beat_t estimate_queue [$];
  bit estimate_held = 0;
  int estimate_wait = 0;
  int estimate_waits_long = 0;
  int estimate_wait_max = 0;

  function automatic void drive_estimates();
    beat_t beat;
    if (estimate_held) return;
    dmrs_valid = 0;
    dmrs_data = {noise.next(), noise.next()};
    dmrs_part = 2'(noise.next());
    dmrs_carrier = 3'(noise.next());
    dmrs_pair = 4'(noise.next());
    dmrs_last = 1'(noise.next());
    if (estimate_queue.size() == 0 || estimate_queue[0].not_before > cycle + 1) return;
    beat = estimate_queue.pop_front();
    dmrs_valid = 1;
    dmrs_data = beat.data;
    dmrs_part = 2'(beat.part);
    dmrs_carrier = 3'(beat.carrier);
    dmrs_pair = 4'(beat.pair);
    dmrs_last = beat.last;
    estimate_held = 1;
    estimate_wait = 0;
  endfunction

  // LLR PORT

  int ready_permille = 1000;
  longint words_out = 0;
  longint lane_words [PARTITIONS] = '{default: 0};
  bit offered_since_reset = 0;
  bit apply_open = 0;        // from an APPLY write until CONTROL reads 0
  longint first_out = -1;
  longint last_out = -1;
  real first_out_ns = 0.0;
  real last_out_ns = 0.0;
  longint quiet_cycles = 0;
  longint sample_wait = 0;
  bit hold_pending = 0;
  longint held_cycles = 0;
  logic [191:0] hold_data;
  logic [3:0] hold_lanes;
  logic [75:0] hold_tags;

  function automatic void drive_llr_ready();
    llr_ready = (ready_permille >= 1000) ? 1'b1 : (noise.below(1000) < ready_permille);
  endfunction

  function automatic void observe_core();
    longint now = cycle + 1;
    // The port logic must be out of reach from the third edge after rst_n
    // falls until two edges after it rises. The documents fix the
    // synchronizer at two stages but not the registers behind it, so the
    // falling side allows one more edge. test_mode holds the synchronizer
    // inactive, so no reset reaches the ports while it is high.
    bit reset_edge = checks_armed && !test_mode && (core_history[2:0] == 3'b000 || core_history[1:0] == 2'b01);
    bit reset_quiet = checks_armed && !test_mode && (core_history == 4'b0000 || core_history == 4'b0001);
    bit took = 0;

    if (trace && (core_history != 4'hf || !rst_n))
      $display("TRACE edge %0d rst_n %b history %b smp %b/%b dmrs %b/%b llr_valid %b",
               now, rst_n, core_history, smp_valid, smp_ready, dmrs_valid, dmrs_ready, llr_valid);
    if (checks_armed && $isunknown({smp_ready, dmrs_ready, llr_valid}))
      fail("unknown value on smp_ready, dmrs_ready or llr_valid");

    // After a core reset the partitions' enables are low, so with nothing
    // offered and no apply open the top's root gate stays shut, and the
    // readies, which are registered behind it, must stay low.
    if (checks_armed && !test_mode && !offered_since_reset && core_history[0] &&
        (smp_ready !== 1'b0 || dmrs_ready !== 1'b0))
      fail($sformatf("readies %b/%b after a core reset with nothing offered", smp_ready, dmrs_ready));
    if (!core_history[0]) offered_since_reset = 0;
    if (smp_valid || dmrs_valid || apply_open) offered_since_reset = 1;

    // Nothing is judged before the first reset has acted, because a netlist
    // starts from an arbitrary state.
    if (!checks_armed) return;

    // samples
    if (smp_valid && smp_ready === 1'b1) begin
      if (reset_edge) fail("sample beat accepted while the core is in reset");
      for (int p = 0; p < PARTITIONS; p++) begin
        if (smp_lane_valid[p])
          model.sample(p, int'(smp_carrier[3 * p +: 3]), smp_first[p], int'(smp_symbol[4 * p +: 4]),
                       smp_data[48 * p +: 48], now);
      end
      sample_held = 0;
    end
    if (reset_edge && smp_ready === 1'b1) fail("smp_ready high while the core is in reset");

    // estimates
    if (dmrs_valid) begin
      if (dmrs_ready === 1'b1) begin
        if (reset_edge) fail("estimate beat accepted while the core is in reset");
        model.estimate(int'(dmrs_part), int'(dmrs_carrier), int'(dmrs_pair), dmrs_last, dmrs_data, now);
        estimate_held = 0;
        if (estimate_wait >= 8) estimate_waits_long++;
        if (estimate_wait > estimate_wait_max) estimate_wait_max = estimate_wait;
      end else begin
        estimate_wait++;
      end
    end
    if (reset_edge && dmrs_ready === 1'b1) fail("dmrs_ready high while the core is in reset");

    // LLRs
    if (reset_quiet && llr_valid !== 1'b0) fail("llr_valid high during core reset");
    if (hold_pending && !reset_edge && core_history[0]) begin
      if (llr_valid !== 1'b1 || llr_lane_valid !== hold_lanes || llr_data !== hold_data ||
          {llr_tag_carrier, llr_tag_symbol, llr_tag_subcarrier} !== hold_tags)
        fail("LLR beat changed while llr_ready was low");
    end
    if (llr_valid === 1'b1 && llr_ready) begin
      if (llr_lane_valid == 0) fail("llr_valid with no valid lane");
      for (int p = 0; p < PARTITIONS; p++) begin
        if (llr_lane_valid[p] !== 1'b0) begin
          int c = int'(llr_tag_carrier[3 * p +: 3]);
          if ($isunknown({llr_lane_valid[p], llr_data[48 * p +: 48], llr_tag_carrier[3 * p +: 3],
                          llr_tag_symbol[4 * p +: 4], llr_tag_subcarrier[12 * p +: 12]})) begin
            fail($sformatf("unknown bits in the LLR word of lane %0d", p));
            continue;
          end
          if (c >= CARRIERS) begin
            fail($sformatf("lane %0d names carrier %0d", p, c));
            continue;
          end
          void'(model.llr(p, c, int'(llr_tag_symbol[4 * p +: 4]), int'(llr_tag_subcarrier[12 * p +: 12]),
                          llr_data[48 * p +: 48], $realtime));
          words_out++;
          lane_words[p]++;
          took = 1;
        end
      end
      if (first_out < 0) begin
        first_out = now;
        first_out_ns = $realtime;
      end
      last_out = now;
      last_out_ns = $realtime;
    end
    hold_pending = checks_armed && llr_valid === 1'b1 && !llr_ready;
    if (hold_pending) held_cycles++;
    hold_data = llr_data;
    hold_lanes = llr_lane_valid;
    hold_tags = {llr_tag_carrier, llr_tag_symbol, llr_tag_subcarrier};

    // progress
    if (sample_held && !reset_edge) sample_wait++;
    else sample_wait = 0;
    if (sample_wait == 20000) stuck("sample beat waits 20000 cycles for smp_ready");
    if (estimate_wait == 20000) stuck("estimate beat waits 20000 cycles for dmrs_ready");
    if (!took && llr_ready && core_history[0] && model.outstanding() > 0) quiet_cycles++;
    else quiet_cycles = 0;
    if (quiet_cycles == 30000) stuck("no LLR word for 30000 cycles while REs are outstanding");
    check_limit();
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    noise = new(64'h5eed_0000_0000_0000 + 64'(seed));
    model = new;
    forever begin
      @(negedge port_clk);
      drive_samples();
      drive_estimates();
      drive_llr_ready();
      #(SAMPLE_DELAY);
      observe_core();
    end
  end

  // REGISTER RING

  typedef struct {
    bit [7:0] hop;
    bit [7:0] command;
    bit [7:0] data;
    int id;
  } packet_t;

  packet_t ring_queue [$];
  packet_t ring_packet;
  bit ring_busy = 0;
  int ring_position = 0;
  int ring_next_id = 1;
  bit ring_sent_valid = 0;
  bit [7:0] ring_sent_byte = '0;
  int ring_sent_position = 0;
  packet_t ring_sent_packet;
  int ring_done [int];       // packet id to read value, or -1 when cut by a reset
  int applies = 0;
  int applies_cut = 0;
  longint apply_edge_cycle = -1;

  function automatic void ring_cut();
    if (ring_sent_valid && !ring_done.exists(ring_sent_packet.id)) ring_done[ring_sent_packet.id] = -1;
    if (ring_busy && !ring_done.exists(ring_packet.id)) ring_done[ring_packet.id] = -1;
    ring_busy = 0;
    ring_sent_valid = 0;
  endfunction

  function automatic void observe_ring();
    bit [7:0] expected;
    if (checks_armed && !ring_history[2] && ring_out_valid !== 1'b0)
      fail("ring_out_valid high during ring reset");
    if (!ring_history[2] || !ring_history[1] || !ring_history[0]) begin
      ring_cut();
      return;
    end
    if (!ring_sent_valid) begin
      if (checks_armed && ring_out_valid !== 1'b0) fail("ring_out_valid without a byte to forward");
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring byte %0d of packet %0d not forwarded one cycle later", ring_sent_position, ring_sent_packet.id));
      ring_done[ring_sent_packet.id] = -1;
      return;
    end
    case (ring_sent_position)
      0: if (ring_sent_byte != 0 && ring_out_data !== ring_sent_byte - 8'd1)
           fail($sformatf("ring hop count %0d forwarded as %0d", ring_sent_byte, ring_out_data));
      1: if (ring_out_data !== ring_sent_byte)
           fail($sformatf("ring command %02h forwarded as %02h", ring_sent_byte, ring_out_data));
      default: begin
        bit taken_read = ring_sent_packet.hop == 0 && !ring_sent_packet.command[7];
        if (!taken_read && ring_out_data !== ring_sent_byte)
          fail($sformatf("ring data %02h forwarded as %02h", ring_sent_byte, ring_out_data));
        if ($isunknown(ring_out_data)) fail("unknown ring data byte");
        ring_done[ring_sent_packet.id] = taken_read ? int'(ring_out_data) : 0;
        if (taken_read && ring_sent_packet.command == 8'(CONTROL) && ring_out_data[0] === 1'b0) apply_open = 0;
      end
    endcase
  endfunction

  function automatic void drive_ring();
    bit out_of_reset = ring_rst_n && ring_history[0] && ring_history[1];
    ring_sent_valid = 0;
    if (out_of_reset && !ring_busy && ring_queue.size() > 0) begin
      ring_packet = ring_queue.pop_front();
      ring_busy = 1;
      ring_position = 0;
    end
    if (out_of_reset && ring_busy) begin
      ring_sent_valid = 1;
      ring_sent_position = ring_position;
      ring_sent_packet = ring_packet;
      case (ring_position)
        0: ring_sent_byte = ring_packet.hop;
        1: ring_sent_byte = ring_packet.command;
        default: ring_sent_byte = ring_packet.data;
      endcase
      if (ring_position == 2 && ring_packet.hop == 0 && ring_packet.command == {1'b1, 7'(CONTROL)}) begin
        apply_edge_cycle = cycle;
        if (ring_packet.data[0]) apply_open = 1;
      end
      ring_position++;
      if (ring_position == 3) ring_busy = 0;
    end
    ring_in_valid = ring_sent_valid;
    ring_in_data = ring_sent_valid ? ring_sent_byte : 8'(noise.next());
  endfunction

  initial begin
    forever begin
      @(negedge ring_clk);
      observe_ring();
      drive_ring();
    end
  end

  function automatic int ring_queue_packet(bit [7:0] hop, bit [7:0] command, bit [7:0] data);
    packet_t packet;
    packet.hop = hop;
    packet.command = command;
    packet.data = data;
    packet.id = ring_next_id++;
    ring_queue.push_back(packet);
    return packet.id;
  endfunction

  task automatic ring_wait(int id, output int value);
    while (!ring_done.exists(id)) begin
      @(negedge ring_clk);
      #(SCENE_DELAY);
    end
    value = ring_done[id];
    ring_done.delete(id);
  endtask

  task automatic ring_packet_send(bit [7:0] hop, bit [7:0] command, bit [7:0] data, output int value);
    ring_wait(ring_queue_packet(hop, command, data), value);
  endtask

  task automatic ring_read(int address, output int value);
    ring_packet_send(0, 8'(address), 8'(noise.next()), value);
  endtask

  // REGISTER IMAGE

  bit [7:0] image [128];   // what the ring registers hold

  function automatic bit writable(int address);
    return address == CONTROL || address == LLR_SHIFT || (address >= 4 && address <= 7) ||
           (address >= 'h10 && address <= 'h16) || (address >= 'h20 && address <= 'h3f);
  endfunction

  function automatic void image_reset();
    foreach (image[a]) image[a] = 0;
    image[0] = 'hc5;
    image[LLR_SHIFT] = 'h0a;
    image['h10] = 16;
    image['h11] = 32;
    image['h12] = 48;
    image['h13] = 64;
    image['h14] = 96;
    image['h15] = 128;
    image['h16] = 192;
  endfunction

  task automatic ring_write(int address, int value);
    int ignored;
    ring_packet_send(0, {1'b1, 7'(address)}, 8'(value), ignored);
    if (ignored >= 0 && writable(address) && address != CONTROL) image[address] = 8'(value);
  endtask

  task automatic set_register(int address, int value);
    if (image[address] != 8'(value)) ring_write(address, value);
  endtask

  task automatic expect_register(int address, int value, string what = "");
    int got;
    int mask = (address == LLR_SHIFT) ? 'h1f : (address == CONTROL) ? 'h01 : (address == STATUS) ? 'h0f : 'hff;
    ring_read(address, got);
    if (got < 0) fail($sformatf("read of register %02h cut by a reset %s", address, what));
    else if ((got & mask) != (value & mask))
      fail($sformatf("register %02h reads %02h, expected %02h %s", address, got, value, what));
  endtask

  task automatic check_registers(string what);
    for (int a = 0; a < 'h40; a++) begin
      if (a == STATUS) continue;
      expect_register(a, writable(a) || a == 0 ? int'(image[a]) : 0, what);
    end
    expect_register('h40, 0, what);
    expect_register('h7f, 0, what);
  endtask

  function automatic int step_code(int p, int c);
    int step = 0;
    for (int i = 0; i < 7; i++) if (image['h20 + 8 * p + c] >= image['h10 + i]) step++;
    return step;
  endfunction

  function automatic Settings settings();
    Settings s = new;
    s.shift = int'(image[LLR_SHIFT]) & 'h1f;
    for (int p = 0; p < PARTITIONS; p++) begin
      s.enable[p] = image[4 + p];
      for (int c = 0; c < 8; c++) s.step[p][c] = step_code(p, c);
    end
    return s;
  endfunction

  // Returns whether the apply ran without a reset of either domain, so that
  // its outcome is known.
  task automatic apply(bit clear, output bit complete);
    int value;
    int polls = 0;
    int core_before = core_resets;
    int ring_before = ring_resets;
    model.apply_begin(settings());
    ring_write(CONTROL, clear ? 3 : 1);
    do begin
      ring_read(CONTROL, value);
      polls++;
    end while ((value < 0 || value[0]) && polls < 300 && ring_resets == ring_before);
    if (polls >= 300) stuck("CONTROL.APPLY stays set");
    complete = core_resets == core_before && ring_resets == ring_before && value >= 0 && !value[0];
    applies++;
    if (complete) model.apply_end(cycle);
    else applies_cut++;
  endtask

  task automatic apply_settled(bit clear = 0);
    bit complete;
    for (int i = 0; i < 4; i++) begin
      apply(clear, complete);
      if (complete) return;
      restore_registers();
    end
    fail("apply does not settle");
  endtask

  bit [7:0] wanted [128];   // register values that the test wants in the ring

  // Writes go out back to back, and the image follows each one that the
  // ring took.
  task automatic restore_registers();
    int ids [$];
    int addresses [$];
    int value;
    for (int a = 2; a < 'h40; a++) begin
      if (writable(a) && a != CONTROL && image[a] != wanted[a]) begin
        ids.push_back(ring_queue_packet(0, {1'b1, 7'(a)}, wanted[a]));
        addresses.push_back(a);
      end
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], value);
      if (value >= 0) image[addresses[i]] = wanted[addresses[i]];
    end
  endtask

  // RESETS

  function automatic real phase_offset();
    real fractions [4] = '{0.05, 0.2, 0.45, 0.7};
    return fractions[noise.below(4)] * period_ns;
  endfunction

  real core_assert_phase = 0.0;
  real ring_assert_phase = 0.0;

  // A release comes right after a rising edge, at a later phase than the
  // assertion had, so the reset lasts its number of cycles in time as well
  // as in edges.
  task automatic release_phase(ref logic clock, input real assert_phase, input real period);
    real phase = assert_phase + 0.1 * period;
    if (phase > 0.9 * period) begin
      @(posedge clock);
      phase = 0.05 * period;
    end
    #(phase);
  endtask

  task automatic core_reset_assert();
    #(phase_offset());
    rst_n = 0;
    core_assert_phase = $realtime - clk_rise;
    core_resets++;
    model.core_reset_begin();
  endtask

  task automatic core_reset_release();
    release_phase(clk, core_assert_phase, period_ns);
    rst_n = 1;
    model.core_reset_end();
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles) @(posedge clk);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    #(phase_offset());
    ring_rst_n = 0;
    ring_assert_phase = $realtime - ring_rise;
    ring_resets++;
    image_reset();
  endtask

  task automatic ring_reset_release();
    release_phase(ring_clk, ring_assert_phase, 2.0 * RING_HALF);
    ring_rst_n = 1;
  endtask

  task automatic ring_reset(int ring_cycles);
    ring_reset_assert();
    repeat (ring_cycles) @(posedge ring_clk);
    ring_reset_release();
  endtask

  task automatic both_resets(int cycles, int ring_cycles);
    fork
      core_reset(cycles);
      ring_reset(ring_cycles);
    join
  endtask

  // SCENARIO HELPERS

  task automatic tick(int n = 1);
    repeat (n) begin
      @(negedge port_clk);
      #(SCENE_DELAY);
    end
  endtask

  task automatic wait_until(real target);
    while (real'(cycle) < target) tick();
  endtask

  task automatic start_clean();
    image_reset();
    wanted = image;
    rst_n = 0;
    ring_rst_n = 0;
    model.core_reset_begin();
    repeat (80) @(posedge clk);
    #(0.3) ring_rst_n = 1;
    #(0.41) rst_n = 1;
    model.core_reset_end();
    checks_armed = 1;
    tick(4);
  endtask

  function automatic bit live(int c);
    return c < CARRIERS;
  endfunction

  task automatic want(int address, int value);
    wanted[address] = 8'(value);
  endtask

  // Doppler register of a carrier, and the channel rotation that goes with it
  task automatic want_doppler(int p, int c, int value);
    want('h20 + 8 * p + c, value);
    if (live(c)) streams[p][c].rotation = TWO_PI * 20.0 * value * 0.9 / 28000.0;
  endtask

  function automatic bit [7:0] all_carriers();
    return 8'((1 << CARRIERS) - 1);
  endfunction

  typedef bit [7:0] mask_t [PARTITIONS];

  function automatic mask_t every_carrier();
    mask_t enables;
    foreach (enables[p]) enables[p] = all_carriers();
    return enables;
  endfunction

  task automatic configure(mask_t enables);
    for (int p = 0; p < PARTITIONS; p++) want(4 + p, int'(enables[p]));
    restore_registers();
    apply_settled();
  endtask

  task automatic new_streams(int symbol_base);
    int doppler [8] = '{0, 12, 25, 40, 55, 70, 110, 200};
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        streams[p][c] = new(p, c, 64'(seed));
        streams[p][c].symbol_base = symbol_base;
        want_doppler(p, c, doppler[(c + 3 * p) % 8]);
      end
    end
  endtask

  // Skews spread each partition's carriers over 0 to skew cycles.
  task automatic launch(int p, int c, real start, int symbols, int skew);
    int order = (c * 5 + p) % CARRIERS;
    if (!live(c)) return;
    streams[p][c].launch(start + real'(order * skew) / real'(CARRIERS - 1), symbols);
  endtask

  task automatic launch_all(real start, int symbols, int skew);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) launch(p, c, start, symbols, skew);
    samples_on = 1;
  endtask

  function automatic real symbol_start(int p, int c);
    return streams[p][c].symbol_start;
  endfunction

  // Queue the pairs of one estimate. Pairs from first to last are sent,
  // except skip; group 31 carries noise.
  task automatic push_estimate(int p, int c, int n, real twist = 0.0, int first = 0, int last = 15,
                               int skip = -1, longint not_before = 0);
    if (!live(c)) return;
    for (int k = first; k <= last; k++) begin
      beat_t beat;
      if (k == skip) continue;
      beat.part = p;
      beat.carrier = c;
      beat.pair = k;
      beat.last = (k == 15);
      beat.data[63:0] = streams[p][c].estimate(n, 2 * k, twist);
      beat.data[127:64] = (k == 15) ? {noise.next()} : streams[p][c].estimate(n, 2 * k + 1, twist);
      beat.not_before = not_before;
      estimate_queue.push_back(beat);
    end
  endtask

  task automatic estimates_all(int n);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) push_estimate(p, c, n);
  endtask

  task automatic wait_estimates(longint limit = 20000);
    longint start = cycle;
    while ((estimate_queue.size() > 0 || estimate_held) && cycle - start < limit) tick();
    if (cycle - start >= limit) fail("estimate beats not taken");
  endtask

  function automatic bit streams_done();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) if (streams[p][c].symbols_left > 0) return 0;
    return 1;
  endfunction

  task automatic wait_drained(longint limit = 200000);
    longint start = cycle;
    while ((!streams_done() || sample_held || estimate_queue.size() > 0 || estimate_held ||
            model.outstanding() > 0) && cycle - start < limit && !abort_run) tick();
    if (cycle - start >= limit) fail($sformatf("traffic not drained, %0d REs outstanding", model.outstanding()));
    tick(64);
  endtask

  function automatic bit partition_quiet(int p);
    for (int c = 0; c < CARRIERS; c++) begin
      if (model.carrier[p][c].queue.size() > 0) return 0;
      if (streams[p][c].symbols_left > 0 && streams[p][c].subcarrier != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_partition_quiet(int p, longint limit = 100000);
    longint start = cycle;
    while (!partition_quiet(p) && cycle - start < limit) tick();
    if (cycle - start >= limit) fail($sformatf("partition %0d never went quiet", p));
  endtask

  task automatic delay_next_symbol(int p, int c, real cycles);
    if (live(c)) streams[p][c].symbol_start += cycles;
  endtask

  task automatic expect_status(int value, string what);
    tick(400);   // several status transfers
    expect_register(STATUS, value, what);
  endtask

  // CAPTURE
  // test_mode high, scan_en low, clk held low and the five scan clocks
  // running, so a lane gives LLRs only if its partition runs on its own scan
  // clock and the top on scan_clk_top. One carrier of each partition is
  // reseeded on the scan clocks. The symbols are cut at the end, and a core
  // reset clears them.
  localparam int CAPTURE_CYCLES = 1500;   // a carrier crosses its first group change

  task automatic capture_run();
    longint start;
    int unpaired;
    longint lane_before [PARTITIONS];
    lane_before = lane_words;
    @(negedge clk);
    clk_stopped = 1;
    #(period_ns);
    test_mode = 1;
    #1;
    scan_clocks_on = 1;
    tick(20);
    for (int p = 0; p < PARTITIONS; p++) push_estimate(p, 1, 1);
    wait_estimates();
    tick(600);
    launch_all(real'(cycle + 20), 1, 60);
    tick(CAPTURE_CYCLES);
    samples_on = 0;
    start = cycle;
    while (sample_held && cycle - start < 2000) tick();
    // A carrier cut after an odd number of REs keeps its last one in the
    // pairing register.
    unpaired = 0;
    foreach (streams[p, c]) begin
      if (live(c)) unpaired += streams[p][c].subcarrier % 2;
      streams[p][c].cut_symbol();
    end
    start = cycle;
    while (model.outstanding() > unpaired && cycle - start < 2000 && !abort_run) tick();
    if (model.outstanding() != unpaired)
      fail($sformatf("%0d REs outstanding in capture, %0d of them unpaired", model.outstanding(), unpaired));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (lane_words[p] == lane_before[p]) fail($sformatf("no LLR word from partition %0d in capture", p));
    end
    $display("capture on the scan clocks: %0d, %0d, %0d and %0d LLR words on lanes 0 to 3",
             lane_words[0] - lane_before[0], lane_words[1] - lane_before[1],
             lane_words[2] - lane_before[2], lane_words[3] - lane_before[3]);

    // Every clock is low when the selects change.
    @(negedge scan_clk_part3);
    scan_clocks_on = 0;
    #2;
    test_mode = 0;
    #1;
    clk_stopped = 0;
    tick(4);
    core_reset(64);
  endtask

  // APPLY LATENCY
  // An apply waits for the step map only after a Doppler or threshold write.
  // After a write anywhere else it must end within APPLY_RING_CYCLES of its
  // data byte, where a wait for the map would take more than 32.
  localparam int APPLY_RING_CYCLES = 16;

  task automatic apply_latency();
    int addresses [] = '{'h00, 'h02, 'h03, 'h04, 'h07, 'h08, 'h09, 'h0f, 'h17, 'h18, 'h1f, 'h40, 'h50, 'h56, 'h57, 'h7f};
    int slowest = 0;
    repeat (40) @(posedge ring_clk);
    foreach (addresses[i]) begin
      int value;
      int polls = 0;
      longint from;
      ring_write(addresses[i], int'(image[addresses[i]]));
      model.apply_begin(settings());
      ring_write(CONTROL, 1);
      from = ring_cycle;
      do begin
        ring_read(CONTROL, value);
        polls++;
      end while ((value < 0 || value[0]) && polls < 100);
      model.apply_end(cycle);
      applies++;
      if (ring_cycle - from > longint'(APPLY_RING_CYCLES))
        fail($sformatf("apply after a write to %02h took %0d ring cycles", addresses[i], ring_cycle - from));
      if (int'(ring_cycle - from) > slowest) slowest = int'(ring_cycle - from);
    end
    $display("slowest apply after a write outside the step map: %0d ring cycles", slowest);
  endtask

  // TESTS

  task automatic test_workload();
    real start;
    start_clean();
    new_streams(15);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);

    start = real'(cycle + 20);
    launch_all(start, 2, 300);
    wait_until(start + 0.4 * SYMBOL_CYCLES);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) if ((p + c) % 3 == 0) push_estimate(p, c, 1);
    wait_drained();
    expect_status(0, "after the workload");

    if (last_out > first_out) begin
      longint rate = (words_out * 1000) / (last_out - first_out);
      $display("FIGURE re_per_kcycle %0d", rate);
      // 2980 for the full block, in proportion at one lane
      if (rate * 8 < 2980 * CARRIERS) fail($sformatf("throughput %0d REs per 1000 cycles", rate));
      $display("FIGURE load_from_ns %0d", longint'(first_out_ns));
      $display("FIGURE load_to_ns %0d", longint'(last_out_ns));
    end else fail("no LLR words");
  endtask

  task automatic test_idle();
    longint from;
    start_clean();
    new_streams(0);
    configure(every_carrier());
    tick(1000);
    from = longint'($realtime);
    $display("FIGURE idle_from_ns %0d", from);
    tick(20000);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    if (words_out != 0) fail("LLR words while idle");
    expect_register(0, 'hc5, "in idle");
    expect_status(0, "in idle");
  endtask

  task automatic test_reset();
    real start;
    int value;
    start_clean();
    new_streams(3);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);
    start = real'(cycle + 20);
    launch_all(start, 3, 200);

    // ring reset alone: the shadows stay, traffic runs on
    wait_until(start + 0.25 * SYMBOL_CYCLES);
    fork
      ring_reset(6);
      begin
        #1;
        ring_write('h20 + 9, 77);
      end
    join
    expect_register('h20 + 9, 77, "written in the first ring cycle after reset");
    expect_register(4, 0, "after ring reset");
    expect_register(LLR_SHIFT, 'h0a, "after ring reset");
    restore_registers();
    check_registers("restored after ring reset");

    // pending estimate that the core reset drops, and one cut in two
    wait_until(start + 0.45 * SYMBOL_CYCLES);
    push_estimate(1, 1, 1);
    push_estimate(3, 2, 1);
    wait_until(start + 0.55 * SYMBOL_CYCLES);
    push_estimate(0, 1, 1, 0.0, 0, 7);
    push_estimate(2, 3, 1, 0.0, 0, 7);
    wait_estimates();

    // core reset alone, with a sample beat, an estimate beat and a ring
    // packet waiting for its end
    wait_until(start + 0.65 * SYMBOL_CYCLES);
    core_reset_assert();
    repeat (70) @(posedge clk);
    push_estimate(0, 1, 1, 0.0, 8, 15);
    push_estimate(2, 3, 1, 0.0, 8, 15);
    fork
      core_reset_release();
      ring_read(0, value);
    join
    if (value != 'hc5) fail("ID read across the core reset");
    wait_estimates();
    apply_settled();
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++)
        if (!((p == 0 && c == 1) || (p == 2 && c == 3) || (p == 1 && c == 1) || (p == 3 && c == 2)))
          push_estimate(p, c, 1);
    expect_status(0, "after core reset");

    // both resets together in mid-symbol
    wait_until(start + 1.5 * SYMBOL_CYCLES);
    fork
      both_resets(64, 4);
      begin
        repeat (10) @(posedge clk);
        push_estimate(0, 1, 2, 0.5);
        ring_read(0, value);
      end
    join
    if (value != 'hc5) fail("ID read in the first ring cycle after reset");
    wait_estimates();
    restore_registers();
    apply_settled();
    estimates_all(2);
    wait_drained();
    check_registers("at the end");
  endtask

  // test_mode holds the reset synchronizers inactive and stops every clock.
  // It is raised in the cycle in which a core reset has just lowered the
  // readies, so the readies that the top still holds must show again.
  // Both clocks are low at each change of test_mode, so that the clock
  // selects give no extra edge.
  task automatic test_mode_over_reset();
    int edges = 0;
    if (smp_ready !== 1'b1 || dmrs_ready !== 1'b1) begin
      fail("smp_ready and dmrs_ready are not both high before the test mode check");
      return;
    end
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 0;
    core_assert_phase = $realtime - clk_rise;
    core_resets++;
    model.core_reset_begin();
    do begin
      @(posedge clk);
      #(SAMPLE_DELAY);
      edges++;
    end while (smp_ready === 1'b1 && edges < 4);
    if (smp_ready !== 1'b0 || dmrs_ready !== 1'b0) begin
      fail($sformatf("readies %b/%b, %0d edges after rst_n fell", smp_ready, dmrs_ready, edges));
      return;
    end
    test_mode = 1;
    repeat (20) begin
      #(SAMPLE_DELAY);
      if (smp_ready !== 1'b1 || dmrs_ready !== 1'b1)
        fail($sformatf("readies %b/%b while test_mode holds the reset inactive", smp_ready, dmrs_ready));
      @(posedge clk);
    end
    @(negedge ring_clk);
    @(negedge clk);
    #(SAMPLE_DELAY);
    test_mode = 0;
    #(SAMPLE_DELAY);
    if (smp_ready !== 1'b0 || dmrs_ready !== 1'b0)
      fail($sformatf("readies %b/%b after test_mode fell with rst_n low", smp_ready, dmrs_ready));
    repeat (64) @(posedge clk);
    core_reset_release();
  endtask

  // One apply, and a reset of the given kind a number of core cycles after
  // the ring took the APPLY bit.
  task automatic apply_with_reset(int kind, int offset);
    bit complete;
    apply_edge_cycle = -1;
    fork
      apply(0, complete);
      begin
        while (apply_edge_cycle < 0) @(posedge clk);
        repeat (offset) @(posedge clk);
        case (kind)
          0: core_reset(64);
          1: ring_reset(4);
          default: both_resets(64, 4);
        endcase
      end
    join
    tick(8);
    restore_registers();
    apply_settled();
    expect_register(CONTROL, 0, $sformatf("after reset kind %0d at offset %0d", kind, offset));
    expect_register(LLR_SHIFT, int'(wanted[LLR_SHIFT]), $sformatf("after reset kind %0d at offset %0d", kind, offset));
  endtask

  task automatic test_reset_min();
    real start;
    start_clean();
    new_streams(9);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);
    start = real'(cycle + 20);
    launch_all(start, 1, 100);

    // minimum resets from a scrambled state
    wait_until(start + 3000);
    ring_reset(4);
    restore_registers();
    check_registers("after minimum ring reset");
    wait_until(start + 6000);
    core_reset(64);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) streams[p][c].symbols_left = 0;
    filler_on = 1;
    apply_settled();
    tick(500);
    both_resets(64, 4);
    image_reset();
    wanted = image;
    want(4, int'(all_carriers()));
    want(7, 'h05);
    restore_registers();
    apply_settled();

    // every cycle of an apply transfer, with beats offered on both ports
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 90; offset++) begin
        if (noise.below(3) == 0) push_estimate(noise.below(4), noise.below(CARRIERS), 0, 0.0, 1 + noise.below(8), 15);
        if (offset % 7 == 0) want(LLR_SHIFT, 6 + noise.below(8));
        apply_with_reset(kind, offset);
        if (abort_run) return;
      end
    end
    estimate_queue.delete();
    wait_estimates();

    // both resets during idle, then clean traffic
    filler_on = 0;
    tick(100);
    both_resets(64, 4);
    tick(20);
    want(LLR_SHIFT, 10);
    restore_registers();
    apply_settled();
    check_registers("before the last symbol");
    new_streams(2);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);
    launch_all(real'(cycle + 20), 1, 250);
    wait_drained();
    expect_status(0, "at the end");
  endtask

  task automatic test_idle_reset();
    real start;
    int value;
    start_clean();
    new_streams(11);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);
    start = real'(cycle + 20);
    launch_all(start, 1, 250);
    wait_until(start + 0.3 * SYMBOL_CYCLES);
    expect_register(0, 'hc5, "in traffic");
    check_registers("in traffic");
    wait_until(start + 0.6 * SYMBOL_CYCLES);
    push_estimate(0, 0, 1);
    push_estimate(1, 3, 1);
    push_estimate(2, 2, 1);
    wait_drained();

    // core reset in idle. The enable shadows are cleared, so a symbol that
    // starts before the next apply must be dropped.
    core_reset(100);
    tick(50);
    launch_all(real'(cycle + 20), 1, 0);
    tick(600);
    foreach (streams[p, c]) streams[p][c].cut_symbol();
    samples_on = 0;
    while (sample_held) tick();
    tick(200);
    if (model.outstanding() != 0) fail("REs admitted after a core reset without an apply");
    want(LLR_SHIFT, 9);
    want_doppler(0, 1, 150);
    want_doppler(3, 0, 5);
    restore_registers();
    apply_settled();

    // an apply that the core cannot take while it is held in reset refuses writes
    model.apply_begin(settings());
    core_reset_assert();
    repeat (10) @(posedge clk);
    ring_write(CONTROL, 1);
    ring_write(LLR_SHIFT, 5);
    image[LLR_SHIFT] = 9;
    expect_register(CONTROL, 1, "while the core is in reset");
    expect_register(LLR_SHIFT, 9, "written while APPLY is set");
    repeat (60) @(posedge clk);
    core_reset_release();
    begin
      int polls = 0;
      do begin
        ring_read(CONTROL, value);
        polls++;
      end while (value[0] && polls < 100);
      if (value < 0 || value[0]) fail("apply held across a core reset does not finish");
      model.apply_end(cycle);
    end
    check_registers("after the held apply");

    // traffic after the core reset, half the carriers seeded again. The
    // partitions are idle long enough for their clocks to stop first.
    tick(2000);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) if ((p + c) % 2 == 1) push_estimate(p, c, 1);
    wait_estimates();
    tick(600);
    start = real'(cycle + 20);
    launch_all(start, 1, 250);
    wait_drained();

    // ring reset in idle: registers return to reset, the core keeps its shadows
    ring_reset(5);
    tick(20);
    check_registers("after ring reset in idle");
    start = real'(cycle + 20);
    launch_all(start, 1, 250);
    wait_drained();
    restore_registers();
    check_registers("at the end");

    // test mode over a core reset, then the shadows again
    apply_settled();
    test_mode_over_reset();
    apply_settled();
    check_registers("after the reset under test mode");

    // capture on the scan clocks, seeded in func mode
    estimates_all(0);
    wait_estimates();
    tick(600);
    capture_run();
    apply_settled();
  endtask

  task automatic test_stall();
    real start;
    start_clean();
    new_streams(5);
    configure(every_carrier());
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) begin
        streams[p][c].spacing = 12.0;
        streams[p][c].period = 12.0 * SUBCARRIERS + 200.0;
      end
    estimates_all(0);
    wait_estimates();
    tick(600);
    // Carriers start together, so their group changes fall into one round.
    start = real'(cycle + 20);
    ready_permille = 850;
    launch_all(start, 2, 0);
    wait_until(start + 9000);
    ready_permille = 0;
    tick(6000);
    if (smp_ready !== 1'b0) fail("smp_ready still high after a long llr_ready stall");
    ready_permille = 900;
    wait_until(start + 25000);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) if ((p + c) % 2 == 0) push_estimate(p, c, 1);
    wait_until(start + 45000);
    ready_permille = 1000;
    wait_drained();
    expect_status('hf, "after the stall");
    core_reset(64);
    expect_status(0, "after core reset");
  endtask

  task automatic test_config();
    real start;
    mask_t enables = every_carrier();
    start_clean();
    new_streams(7);
    want('h10, 40);
    want('h11, 10);
    want('h12, 200);
    want('h13, 60);
    want('h14, 60);
    want('h15, 255);
    want('h16, 0);
    enables[3][2] = 0;
    configure(enables);
    estimates_all(0);
    wait_estimates();
    tick(600);
    start = real'(cycle + 20);
    launch_all(start, 3, 200);

    // LLR shift in mid-traffic
    wait_until(start + 0.3 * SYMBOL_CYCLES);
    want(LLR_SHIFT, 7);
    restore_registers();
    apply_settled();

    // disable one carrier in mid-symbol, enable another
    wait_until(start + 0.45 * SYMBOL_CYCLES);
    want(4 + 2, int'(wanted[4 + 2]) & ~'h02);
    restore_registers();
    apply_settled();
    // Carrier 2 of partition 3 got its estimate while disabled. The enable
    // unseeds it, and its first symbol then starts from that estimate.
    wait_until(start + 0.55 * SYMBOL_CYCLES);
    want(4 + 3, int'(wanted[4 + 3]) | 'h04);
    restore_registers();
    apply_settled();

    // ring packets for another node, unlisted and read-only addresses
    begin
      int ignored;
      ring_packet_send(1, {1'b1, 7'(LLR_SHIFT)}, 3, ignored);
      ring_packet_send(2, 8'(STATUS), 'h5a, ignored);
    end
    ring_write(0, 'h12);
    ring_write(STATUS, 'hff);
    ring_write('h03, 'hff);
    ring_write('h17, 'hff);
    check_registers("after writes to read-only and unlisted addresses");

    // estimate for the newly enabled carrier once its first LLR is out, and
    // a gap before the third symbol of partition 1
    wait_until(start + 1.3 * SYMBOL_CYCLES);
    push_estimate(3, 2, 2);
    for (int c = 0; c < CARRIERS; c++) streams[1][c].period += 4000.0;

    // enable again in mid-symbol a carrier that was seeded before
    wait_until(start + 1.45 * SYMBOL_CYCLES);
    want(4 + 2, int'(wanted[4 + 2]) | 'h02);
    restore_registers();
    apply_settled();

    // Doppler of partition 1 changes while its carriers sit between symbols
    wait_until(start + 2.0 * SYMBOL_CYCLES);
    wait_partition_quiet(1);
    for (int c = 0; c < CARRIERS; c++) want_doppler(1, c, 30 + 37 * c);
    restore_registers();
    apply_settled();

    wait_until(start + 2.4 * SYMBOL_CYCLES);
    want(LLR_SHIFT, 12);
    restore_registers();
    apply_settled();
    wait_drained();
    check_registers("at the end");
    apply_latency();
  endtask

  task automatic test_skew();
    real start;
    mask_t enables = every_carrier();
    int newer = CARRIERS / 2 - 1;
    int older = CARRIERS / 2;
    start_clean();
    new_streams(13);
    // partition 3 with two carriers alone
    enables[3] = 8'((1 << newer) | (1 << older));
    configure(enables);
    expect_status(0, "before traffic");
    estimates_all(0);
    wait_estimates();
    tick(600);
    // One carrier of partitions 0 and 3 sends its symbols one number behind
    // the others. It is released alone, so the others reach the watermark.
    streams[0][CARRIERS - 2].symbol_base = 12;
    streams[3][older].symbol_base = 12;
    start = real'(cycle + 20);
    launch_all(start, 2, 300);
    delay_next_symbol(1, 2, 1500.0);
    streams[2][3].symbols_left = 1;
    wait_drained();
    expect_status('b1111, "after skew beyond the limit, a stopped carrier and a carrier one symbol behind");
    ring_write(CONTROL, 2);
    expect_status('b1111, "after CLEAR without APPLY");
    apply_settled(1);
    expect_status(0, "after CLEAR");
  endtask

  task automatic test_reseed();
    real start;
    start_clean();
    new_streams(12);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);
    start = real'(cycle + 20);
    launch_all(start, 3, 250);

    wait_until(start + 0.35 * SYMBOL_CYCLES);
    // plain reseeds
    push_estimate(0, 0, 1);
    push_estimate(1, 1, 1);
    push_estimate(2, 2, 1);
    push_estimate(3, 3, 1);
    // two estimates, the newer one counts
    push_estimate(0, 1, 1, 0.7);
    push_estimate(1, 2, 1, 0.7);
    wait_estimates();
    push_estimate(0, 1, 1);
    push_estimate(1, 2, 1);
    // a complete estimate withdrawn by a sequence that breaks
    push_estimate(0, 2, 1, 0.7);
    push_estimate(1, 3, 1, 0.7);
    wait_estimates();
    push_estimate(0, 2, 1, 0.3, 0, 8, 6);
    push_estimate(1, 3, 1, 0.3, 0, 8, 6);
    // a sequence with a gap that runs on to the last pair commits nothing
    push_estimate(0, 4, 1, 0.5, 0, 15, 6);
    push_estimate(1, 4, 1, 0.5, 0, 15, 11);
    // pairs without a pair 0
    push_estimate(3, 0, 1, 0.3, 1, 15);
    // pair 0 again in mid-sequence
    push_estimate(2, 1, 1, 0.7, 0, 9);
    push_estimate(2, 1, 1);
    wait_estimates();
    // three carriers interleaved, two of them in one partition
    begin
      beat_t beats [$];
      push_estimate(2, 0, 1);
      push_estimate(2, 3, 1);
      push_estimate(3, 1, 1);
      beats = estimate_queue;
      estimate_queue.delete();
      for (int k = 0; k < 16; k++)
        for (int e = 0; e < beats.size() / 16; e++) estimate_queue.push_back(beats[16 * e + k]);
    end
    wait_estimates();

    // early in the next symbol, and late before the one after
    wait_until(start + 1.2 * SYMBOL_CYCLES);
    push_estimate(0, 3, 2);
    for (int p = 2; p < 4; p++)
      for (int c = 0; c < CARRIERS; c++) streams[p][c].period += 6000.0;
    wait_until(symbol_start(1, 0) + streams[1][0].period - 1300.0);
    push_estimate(1, 0, 2);
    wait_estimates();

    // in the gap of partitions 2 and 3, after their last group
    wait_until(start + 2.0 * SYMBOL_CYCLES);
    wait_partition_quiet(2);
    wait_partition_quiet(3);
    estimate_waits_long = 0;
    for (int c = 0; c < CARRIERS; c++) push_estimate(2, c, 2);
    for (int c = 0; c < CARRIERS; c++) begin
      push_estimate(3, c, 2, 0.9);
      push_estimate(3, c, 2);
    end
    wait_estimates();
    $display("estimate beats that waited behind a copy in the gap: %0d, longest wait %0d cycles",
             estimate_waits_long, estimate_wait_max);
    wait_drained();
  endtask

  task automatic test_gaps();
    real start;
    start_clean();
    new_streams(15);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);
    start = real'(cycle + 20);
    lane_idle_permille = 8;
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) begin
        if (c % 3 == 0) streams[p][c].burst = 12;
        launch(p, c, start + 2500.0 * p, 2, 250);
      end
    samples_on = 1;
    wait_until(start + 0.5 * SYMBOL_CYCLES + 7500.0);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 0; c < CARRIERS; c++) if ((p + 2 * c) % 3 == 1) push_estimate(p, c, 1);
    wait_drained();
  endtask

  // Radio heads at different fiber delays: each partition's carriers start
  // together and partition p starts an offset after partition p - 1. The
  // block must keep pace with full load at every offset, so the rate is
  // taken over the output span less the three offsets.
  task automatic test_workload_offset();
    int offsets [3] = '{5, 52, 125};
    start_clean();
    new_streams(15);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);
    foreach (offsets[k]) begin
      real start;
      longint words;
      longint rate;
      start = real'(cycle + 20);
      words = words_out;
      first_out = -1;
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < CARRIERS; c++) launch(p, c, start + real'(offsets[k] * p), 2, 0);
      samples_on = 1;
      wait_drained(400000);
      if (last_out - first_out > 3 * offsets[k]) begin
        rate = ((words_out - words) * 1000) / (last_out - first_out - 3 * offsets[k]);
        $display("FIGURE re_per_kcycle_offset_%0d %0d", offsets[k], rate);
        if (rate * 8 < 2980 * CARRIERS)
          fail($sformatf("throughput %0d REs per 1000 cycles with partitions %0d cycles apart", rate, offsets[k]));
      end else fail("no LLR words");
      tick(600);
    end
    expect_status(0, "after the offset workloads");
  endtask

  // Scan entered with REs in flight: clk stopped, test_mode and scan_en
  // raised, then shift and capture on the five scan clocks. The bench's own
  // checks rest from then until the resets, but every assertion of the
  // design stays on. Both resets, asserted before the clocks start again,
  // and an apply bring the block back, and a symbol of every carrier is
  // checked.
  task automatic test_scan_entry();
    start_clean();
    new_streams(15);
    configure(every_carrier());
    estimates_all(0);
    wait_estimates();
    tick(600);
    launch_all(real'(cycle + 20), 1, 300);
    tick(2000 + noise.below(3000));
    checks_armed = 0;
    samples_on = 0;
    @(negedge clk);
    clk_stopped = 1;
    #(period_ns);
    test_mode = 1;
    scan_en = 1;
    #1;
    scan_clocks_on = 1;
    tick(40);
    @(posedge scan_clk_part3);
    #0.5;
    scan_en = 0;
    tick(20);
    @(negedge scan_clk_part3);
    scan_clocks_on = 0;
    #2;
    test_mode = 0;
    #1;
    // both resets go low while the clocks are still stopped
    rst_n = 0;
    ring_rst_n = 0;
    #1;
    clk_stopped = 0;
    foreach (streams[p, c]) streams[p][c].cut_symbol();
    sample_held = 0;
    smp_valid = 0;
    estimate_queue.delete();
    estimate_held = 0;
    dmrs_valid = 0;
    tick(4);

    start_clean();
    configure(every_carrier());
    estimates_all(1);
    wait_estimates();
    tick(600);
    launch_all(real'(cycle + 20), 1, 300);
    wait_drained();
  endtask

  // RUN

  function automatic longint run_limit(string name);
    case (name)
      "idle": return 40000;
      "workload", "gaps", "skew": return 140000;
      "stall": return 160000;
      "workload_offset": return 340000;
      default: return 260000;
    endcase
  endfunction

  task automatic finish_run();
    int failures = errors + model.failures();
    $display("SUMMARY test=%s REs checked %0d, zero words %0d, mismatches %0d, placement errors %0d, bench errors %0d, cycles %0d",
             test_name, model.checked, model.zero_words, model.mismatches, model.placement_errors, errors, cycle);
    $display("SUMMARY reseeded symbols %0d, LLR shift changes seen %0d, applies %0d (cut by a reset %0d), held LLR beat cycles %0d, estimate beats behind a copy %0d",
             model.reseeds, model.shift_changes, applies, applies_cut, held_cycles, estimate_waits_long);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin
    wait (abort_run);
    $display("stopping after %0d failures", errors + model.failures());
    finish_run();
  end

  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    limit = run_limit(test_name);
    #1;
    fork
      begin
        while (cycle < limit) @(posedge port_clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "reset": test_reset();
      "reset_min": test_reset_min();
      "idle_reset": test_idle_reset();
      "stall": test_stall();
      "config": test_config();
      "skew": test_skew();
      "reseed": test_reseed();
      "gaps": test_gaps();
      "workload_offset": test_workload_offset();
      "scan_entry": test_scan_entry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tick(20);
    if (model.outstanding() != 0) fail($sformatf("%0d REs never left the LLR port", model.outstanding()));
    finish_run();
  end

endmodule

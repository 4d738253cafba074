// Skew buffer of one partition, from the sample lane to the partition's RE input.
module chest_skew
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_armed,   // assertions only
  input  logic        scan_en,

  // SAMPLE LANE
  input  logic        in_valid,
  input  logic [2:0]  in_carrier,
  input  logic        in_first,
  input  logic [3:0]  in_symbol,
  input  logic [47:0] in_data,
  output logic        in_room,          // two more REs fit behind the registered one

  // CONFIGURATION AND CREDIT
  input  logic [7:0]  cfg_enable,
  input  logic        credit_return,

  // RE OUTPUT
  output logic        re_valid,
  output logic [2:0]  re_carrier,
  output logic [3:0]  re_symbol,
  output logic [11:0] re_subcarrier,
  output logic [47:0] re_data,

  // EVENTS
  output logic        issue,
  output logic        overflow,
  output logic        busy
);

  localparam int CW = $clog2(CARRIERS);
  localparam int PW = $clog2(SKEW_WORDS) + 1;
  localparam int QW = $clog2(SKEW_QUEUE);
  localparam int RW = $clog2(ROUND_CYCLES);
  localparam int SHIFT = $clog2(SLOT_CYCLES);
  localparam int KW = $clog2(LLR_DEPTH + 1);

  // LANE REGISTER
  logic        lane_valid_q;
  logic [2:0]  lane_carrier_q;
  logic        lane_first_q;
  logic [3:0]  lane_symbol_q;
  logic [47:0] lane_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lane_carrier_q <= in_carrier;
      lane_first_q <= in_first;
      lane_symbol_q <= in_symbol;
      lane_data_q <= in_data;
    end
  end

  // ADMISSION
  logic [CW-1:0]       lane_index;
  logic                lane_in_range;
  logic [CARRIERS-1:0] admitted_q;
  logic [CARRIERS-1:0] half_q;          // pairing register holds a first RE
  logic                accept;
  logic                complete;

  assign lane_index = lane_carrier_q[CW-1:0];

  if (CW == 3) begin : g_range_all
    assign lane_in_range = 1'b1;
  end else begin : g_range_low
    // Carriers 4 to 7 of a lane have no slot at one lane.
    assign lane_in_range = (lane_carrier_q[2:CW] == '0);
  end

  assign accept = lane_valid_q & lane_in_range
                & (lane_first_q ? cfg_enable[lane_carrier_q] : admitted_q[lane_index]);
  assign complete = accept & !lane_first_q & half_q[lane_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted_q <= '0;
      half_q <= '0;
    end else begin
      if (lane_valid_q && lane_in_range && lane_first_q) begin
        admitted_q[lane_index] <= cfg_enable[lane_carrier_q];
      end
      if (accept) begin
        half_q[lane_index] <= !complete;
      end
    end
  end

  // PAIRING
  logic [47:0] pair_q [CARRIERS];
  logic [3:0]  start_symbol_q [CARRIERS];

  // Every RE in range is written, so the enable waits for no admission
  // decision. A completing RE overwrites its first half in the edge that
  // copies it into the write queue, and a discarded RE a register not in use.
  always_ff @(posedge clk) begin
    if (lane_valid_q && lane_in_range) begin
      pair_q[lane_index] <= lane_data_q;
    end
    if (accept && lane_first_q) begin
      start_symbol_q[lane_index] <= lane_symbol_q;
    end
  end

  // FIFO POINTERS
  logic [PW-1:0] push_ptr_q [CARRIERS];
  logic [PW-1:0] written_ptr_q [CARRIERS];
  logic [PW-1:0] read_ptr_q [CARRIERS];
  logic [PW-1:0] fill [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_fill
    assign fill[c] = push_ptr_q[c] - read_ptr_q[c];
  end

  // WRITE QUEUE
  logic [95:0]   queue_data_q [SKEW_QUEUE];
  logic [2:0]    queue_carrier_q [SKEW_QUEUE];
  logic [PW-2:0] queue_word_q [SKEW_QUEUE];
  logic [QW-1:0] queue_head_q;
  logic [QW-1:0] queue_tail_q;
  logic [QW:0]   queue_count_q;
  logic          queue_pop;

  // The free entry at the tail is written every cycle and kept by moving the
  // tail only for a completed word.
  always_ff @(posedge clk) begin
    if (queue_count_q != (QW+1)'(SKEW_QUEUE) || queue_pop) begin
      queue_data_q[queue_tail_q] <= {lane_data_q, pair_q[lane_index]};
      queue_carrier_q[queue_tail_q] <= lane_carrier_q;
      queue_word_q[queue_tail_q] <= push_ptr_q[lane_index][PW-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (complete) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (QW+1)'(complete) - (QW+1)'(queue_pop);
    end
  end

  // SLOTS
  // The slot of the coming cycle is decoded and checked a cycle early, so
  // the SRAM controls leave a few gates after registers. A carrier released
  // or given a word in that cycle waits for its next slot.
  logic [RW-1:0]       round_q;         // round position of the coming cycle
  logic [RW-SHIFT-1:0] next_slot;
  logic                next_open;
  logic [CW-1:0]       next_index;
  logic                slot_open_q;
  logic [CW-1:0]       slot_index_q;
  logic                eligible_q;
  logic                second_q;
  logic [PW-2:0]       read_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_q <= '0;
    end else if (round_q == RW'(ROUND_CYCLES - 1)) begin
      round_q <= '0;
    end else begin
      round_q <= round_q + 1'b1;
    end
  end

  assign next_slot = round_q[RW-1:SHIFT];
  assign next_index = next_slot[CW-1:0];

  if (SHIFT == 0) begin : g_slot_single
    assign next_open = (next_slot < (RW-SHIFT)'(CARRIERS));
  end else begin : g_slot_double
    // At one lane an RE takes two cycles, and only the first opens the slot.
    assign next_open = (round_q[SHIFT-1:0] == '0) && (next_slot < (RW-SHIFT)'(CARRIERS));
  end

  // ISSUE
  logic [CARRIERS-1:0] released_q;
  logic [11:0]         subcarrier_q [CARRIERS];
  logic [3:0]          symbol_q [CARRIERS];
  logic [KW-1:0]       credit_q;
  logic                credit_ok;
  logic                read_access;
  logic                write_access;
  logic [CARRIERS-1:0] release_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open_q <= 1'b0;
    end else begin
      slot_open_q <= next_open;
    end
  end

  always_ff @(posedge clk) begin
    slot_index_q <= next_index;
    second_q <= subcarrier_q[next_index][0];
    eligible_q <= released_q[next_index]
                & (subcarrier_q[next_index][0] | (written_ptr_q[next_index] != read_ptr_q[next_index]));
    read_word_q <= read_ptr_q[next_index][PW-2:0];
  end

  assign credit_ok = (credit_q != '0) | credit_return;
  assign issue = slot_open_q & eligible_q & credit_ok;
  assign read_access = issue & !second_q;
  assign write_access = !read_access & (queue_count_q != '0);
  assign queue_pop = write_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= KW'(LLR_DEPTH);
    end else begin
      credit_q <= credit_q + KW'(credit_return) - KW'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= '0;
      for (int c = 0; c < CARRIERS; c++) begin
        subcarrier_q[c] <= '0;
        push_ptr_q[c] <= '0;
        written_ptr_q[c] <= '0;
        read_ptr_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (release_now[c]) begin
          released_q[c] <= 1'b1;
        end
      end
      if (issue) begin
        if (subcarrier_q[slot_index_q] == 12'(SYMBOL_LAST)) begin
          subcarrier_q[slot_index_q] <= '0;
          released_q[slot_index_q] <= 1'b0;
        end else begin
          subcarrier_q[slot_index_q] <= subcarrier_q[slot_index_q] + 1'b1;
        end
      end
      if (read_access) begin
        read_ptr_q[slot_index_q] <= read_ptr_q[slot_index_q] + 1'b1;
      end
      if (complete) begin
        push_ptr_q[lane_index] <= push_ptr_q[lane_index] + 1'b1;
      end
      if (write_access) begin
        written_ptr_q[queue_carrier_q[queue_head_q][CW-1:0]] <=
          written_ptr_q[queue_carrier_q[queue_head_q][CW-1:0]] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (release_now[c]) begin
        symbol_q[c] <= start_symbol_q[c];
      end
    end
  end

  // RELEASE
  // A carrier that is not released and holds a word waits with the first
  // word of its newest symbol at the head, because a FIFO is far shorter
  // than a symbol.
  logic [CARRIERS-1:0] waiting;
  logic [CARRIERS-1:0] blocking;
  logic [CARRIERS-1:0] high;
  logic [CARRIERS-1:0] oldest;
  logic                watermark;
  logic                all_waiting;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_wait
    assign waiting[c] = !released_q[c] && (fill[c] != '0);
    assign blocking[c] = cfg_enable[c] && !waiting[c];
    assign high[c] = (fill[c] >= PW'(SKEW_WATERMARK));
  end

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      oldest[c] = waiting[c];
      for (int d = 0; d < CARRIERS; d++) begin
        logic [3:0] age;
        age = start_symbol_q[c] - start_symbol_q[d];
        if (d != c && waiting[d] && age != '0 && !age[3]) begin
          oldest[c] = 1'b0;
        end
      end
    end
  end

  assign watermark = |high;
  assign all_waiting = (|waiting) && !(|blocking);
  assign release_now = watermark ? waiting : (all_waiting ? oldest : '0);
  assign overflow = watermark & (|waiting);

  // SRAM
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] read_data;              // a word fills 96 of the 128 bits
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]   address;
  logic [2:0]   slot_carrier;

  assign slot_carrier = 3'(slot_index_q);
  assign address = read_access ? {slot_carrier, read_word_q}
                               : {queue_carrier_q[queue_head_q], queue_word_q[queue_head_q]};

  if (LANES == 2) begin : g_sram_wide
    sram_256x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_access | write_access),
      .write      (write_access),
      .address    (address),
      .write_data ({32'd0, queue_data_q[queue_head_q]}),
      .read_data  (read_data)
    );
  end else begin : g_sram_narrow
    // Only carriers 0 to 3 are admitted, so the top address bit stays low.
    sram_128x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_access | write_access),
      .write      (write_access),
      .address    (address[6:0]),
      .write_data ({32'd0, queue_data_q[queue_head_q]}),
      .read_data  (read_data)
    );
  end

  // FETCH STAGE
  logic          fetch_valid_q;
  logic          fetch_second_q;
  logic [CW-1:0] fetch_index_q;
  logic [3:0]    fetch_symbol_q;
  logic [11:0]   fetch_subcarrier_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_second_q <= second_q;
    fetch_index_q <= slot_index_q;
    if (issue) begin
      fetch_symbol_q <= symbol_q[slot_index_q];
      fetch_subcarrier_q <= subcarrier_q[slot_index_q];
    end
  end

  // SECOND HALVES
  logic [47:0] hold_q [CARRIERS];

  always_ff @(posedge clk) begin
    if (fetch_valid_q && !fetch_second_q) begin
      hold_q[fetch_index_q] <= read_data[95:48];
    end
  end

  // RE OUTPUT
  // The channel register in the top takes these straight from the macro.
  assign re_valid = fetch_valid_q;
  assign re_carrier = 3'(fetch_index_q);
  assign re_symbol = fetch_symbol_q;
  assign re_subcarrier = fetch_subcarrier_q;
  assign re_data = fetch_second_q ? hold_q[fetch_index_q] : read_data[47:0];

  // INPUT ROOM
  // smp_ready is registered, so room is kept for the RE in the lane register
  // and two more, each of which may complete a word.
  logic room_queue;
  logic room_fifo;

  assign room_queue = (queue_count_q + (QW+1)'(complete)) <= (QW+1)'(SKEW_QUEUE - 2);

  always_comb begin
    room_fifo = 1'b1;
    for (int c = 0; c < CARRIERS; c++) begin
      if (fill[c] > PW'(SKEW_WORDS - 2)) begin
        room_fifo = 1'b0;
      end
    end
  end

  assign in_room = room_queue & room_fifo;

  // ACTIVITY
  logic any_fill;

  always_comb begin
    any_fill = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      any_fill = any_fill | (fill[c] != '0);
    end
  end

  assign busy = lane_valid_q | (queue_count_q != '0) | any_fill | fetch_valid_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(complete && queue_count_q == (QW+1)'(SKEW_QUEUE) && !queue_pop))
        else $error("skew write queue overflow");
      assert (!(complete && fill[lane_index] == PW'(SKEW_WORDS)))
        else $error("skew FIFO overflow");
      assert (!(credit_return && credit_q == KW'(LLR_DEPTH)))
        else $error("credit returned beyond the merge depth");
    end
  end

endmodule

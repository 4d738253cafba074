// Channel and tracked stores with seeding, copies, prefetches and write-backs.
module tracker_store
  import chest_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    checks_armed,   // assertions only
  input  logic                    scan_en,

  input  logic                    entry_valid,
  input  logic [CARRIER_BITS-1:0] entry_carrier,
  input  logic                    entry_start,
  input  logic                    entry_boundary,
  input  logic                    entry_last_group,
  output logic                    entry_live,
  input  logic [CARRIERS-1:0]     enable,

  input  logic                    estimate_request,
  output logic                    estimate_grant,
  input  logic [7:0]              estimate_address,
  input  logic [63:0]             estimate_channel,
  input  logic                    commit_valid,
  input  logic [CARRIER_BITS-1:0] commit_carrier,
  input  logic                    withdraw_valid,
  input  logic [CARRIER_BITS-1:0] withdraw_carrier,
  output logic                    copy_next,

  output logic [CARRIER_BITS-1:0] spill_carrier,
  input  logic [63:0]             spill_channel,
  output logic                    next_write,
  output logic [CARRIER_BITS-1:0] next_carrier,
  output logic [63:0]             next_channel
);

  localparam int LAST_GROUP = GROUPS - 1;

  // CARRIER FLAGS
  logic [CARRIERS-1:0] seeded;
  logic [CARRIERS-1:0] copied;         // a copy for the coming symbol has landed
  logic [CARRIERS-1:0] waiting;        // between the group 0 prefetch and the first RE
  logic [CARRIERS-1:0] pending;        // committed estimate not yet used
  logic [CARRIERS-1:0] spill_request;  // write-back of the prefetch entry
  logic [CARRIERS-1:0] fetch_request;
  logic [CARRIERS-1:0] enable_before;
  logic [4:0]          group [CARRIERS];

  logic [CARRIERS-1:0] seeded_next;
  logic [CARRIERS-1:0] copied_next;
  logic [CARRIERS-1:0] waiting_next;
  logic [CARRIERS-1:0] pending_next;
  logic [CARRIERS-1:0] spill_next;
  logic [CARRIERS-1:0] fetch_next;

  assign entry_live = seeded[entry_carrier] || (copied[entry_carrier] && !entry_last_group);

  // COPY ENGINE
  logic                    copy_reading;
  logic                    copy_landing;
  logic [CARRIER_BITS-1:0] copy_carrier;
  logic [4:0]              copy_index;
  logic [4:0]              copy_land_index;
  logic                    copy_abort;
  logic                    copy_write;
  logic                    copy_first;
  logic                    copy_start;
  logic [CARRIERS-1:0]     copy_candidates;
  logic [CARRIER_BITS-1:0] copy_choice;

  // The copy is chosen on the registered flags. Its first read cycle checks
  // that the carrier still waits and the estimate was not withdrawn, and the
  // first RE of the symbol cancels it until its group 0 has landed.
  assign copy_abort = ((copy_reading && copy_index == 5'd0)
                       && (!waiting[copy_carrier] || !pending[copy_carrier]))
                    || (entry_valid && !entry_last_group && entry_carrier == copy_carrier
                        && ((copy_reading && copy_index == 5'd0) || (copy_landing && copy_land_index == 5'd0)));
  assign copy_write = copy_landing && !copy_abort;
  assign copy_first = copy_write && copy_land_index == 5'd0;

  assign copy_candidates = waiting & pending;
  assign copy_start = !copy_reading && !copy_landing && |copy_candidates && !(|spill_request);

  always_comb begin
    copy_choice = '0;
    for (int carrier = CARRIERS - 1; carrier >= 0; carrier--) begin
      if (copy_candidates[carrier]) begin
        copy_choice = CARRIER_BITS'(carrier);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_reading <= 1'b0;
      copy_landing <= 1'b0;
    end else begin
      copy_landing <= copy_reading && !copy_abort;
      if (copy_start) begin
        copy_reading <= 1'b1;
      end else if (copy_abort || copy_index == 5'(LAST_GROUP)) begin
        copy_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_land_index <= copy_index;
    if (copy_start) begin
      copy_carrier <= copy_choice;
      copy_index <= 5'd0;
    end else if (copy_reading) begin
      copy_index <= copy_index + 5'd1;
    end
  end

  assign copy_next = copy_start || (copy_reading && copy_index != 5'(LAST_GROUP));

  // CHANNEL STORE
  logic [7:0]  channel_address;
  logic [63:0] channel_read;

  assign estimate_grant = estimate_request && !copy_reading;
  assign channel_address = copy_reading ? 8'({copy_carrier, copy_index}) : estimate_address;

  if (LANES == 2) begin : g_channel_wide
    sram_256x64 u_channel_store (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (copy_reading || estimate_request),
      .write      (!copy_reading),
      .address    (channel_address),
      .write_data (estimate_channel),
      .read_data  (channel_read)
    );
  end else begin : g_channel_narrow
    // Four carriers fill 128 words, so the top address bit stays low.
    sram_128x64 u_channel_store (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (copy_reading || estimate_request),
      .write      (!copy_reading),
      .address    (channel_address[6:0]),
      .write_data (estimate_channel),
      .read_data  (channel_read)
    );
  end

  // TRACKED STORE ARBITRATION
  // Copy writes first, then write-backs, then prefetches. A prefetch also
  // waits while a copy reads, so that two landings never meet.
  logic                    spill_grant;
  logic                    fetch_grant;
  logic [CARRIER_BITS-1:0] fetch_carrier;
  logic                    fetch_landing;
  logic [CARRIER_BITS-1:0] fetch_land_carrier;
  logic [4:0]              spill_group;
  logic [4:0]              fetch_group;
  logic [7:0]              tracked_address;
  logic [63:0]             tracked_read;

  always_comb begin
    spill_carrier = '0;
    fetch_carrier = '0;
    for (int carrier = CARRIERS - 1; carrier >= 0; carrier--) begin
      if (spill_request[carrier]) begin
        spill_carrier = CARRIER_BITS'(carrier);
      end
      if (fetch_request[carrier]) begin
        fetch_carrier = CARRIER_BITS'(carrier);
      end
    end
  end

  assign spill_grant = !copy_write && |spill_request;
  assign fetch_grant = !copy_write && !(|spill_request) && !copy_reading && |fetch_request;

  assign spill_group = (group[spill_carrier] == 5'd0) ? 5'(LAST_GROUP) : group[spill_carrier] - 5'd1;
  assign fetch_group = (group[fetch_carrier] == 5'(LAST_GROUP)) ? 5'd0 : group[fetch_carrier] + 5'd1;

  always_comb begin
    if (copy_write) begin
      tracked_address = 8'({copy_carrier, copy_land_index});
    end else if (spill_grant) begin
      tracked_address = 8'({spill_carrier, spill_group});
    end else begin
      tracked_address = 8'({fetch_carrier, fetch_group});
    end
  end

  if (LANES == 2) begin : g_tracked_wide
    sram_256x64 u_tracked_store (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (copy_write || spill_grant || fetch_grant),
      .write      (copy_write || spill_grant),
      .address    (tracked_address),
      .write_data (copy_write ? channel_read : spill_channel),
      .read_data  (tracked_read)
    );
  end else begin : g_tracked_narrow
    sram_128x64 u_tracked_store (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (copy_write || spill_grant || fetch_grant),
      .write      (copy_write || spill_grant),
      .address    (tracked_address[6:0]),
      .write_data (copy_write ? channel_read : spill_channel),
      .read_data  (tracked_read)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_landing <= 1'b0;
    end else begin
      fetch_landing <= fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    fetch_land_carrier <= fetch_carrier;
  end

  // PREFETCH ENTRY
  assign next_write = copy_first || fetch_landing;
  assign next_carrier = copy_first ? copy_carrier : fetch_land_carrier;
  assign next_channel = copy_first ? channel_read : tracked_read;

  // FLAG UPDATES
  always_comb begin
    seeded_next = seeded;
    copied_next = copied;
    waiting_next = waiting;
    pending_next = pending;
    spill_next = spill_request;
    fetch_next = fetch_request;

    if (spill_grant) begin
      spill_next[spill_carrier] = 1'b0;
    end
    if (fetch_grant) begin
      fetch_next[fetch_carrier] = 1'b0;
    end

    // A copy that has landed seeds the carrier at the first RE, and the old
    // symbol's last write-back is dropped.
    if (entry_valid) begin
      waiting_next[entry_carrier] = entry_last_group;
      if (!entry_last_group) begin
        copied_next[entry_carrier] = 1'b0;
        if (copied[entry_carrier]) begin
          seeded_next[entry_carrier] = 1'b1;
        end
      end
      if (entry_boundary) begin
        spill_next[entry_carrier] = seeded[entry_carrier] && !copied[entry_carrier];
        fetch_next[entry_carrier] = seeded[entry_carrier] || copied[entry_carrier];
      end
    end

    if (commit_valid) begin
      pending_next[commit_carrier] = 1'b1;
    end
    if (withdraw_valid) begin
      pending_next[withdraw_carrier] = 1'b0;
    end

    if (copy_first) begin
      pending_next[copy_carrier] = 1'b0;
      copied_next[copy_carrier] = 1'b1;
      fetch_next[copy_carrier] = 1'b0;
    end

    seeded_next = seeded_next & ~(enable & ~enable_before);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeded <= '0;
      copied <= '0;
      waiting <= '1;
      pending <= '0;
      spill_request <= '0;
      fetch_request <= '0;
    end else begin
      seeded <= seeded_next;
      copied <= copied_next;
      waiting <= waiting_next;
      pending <= pending_next;
      spill_request <= spill_next;
      fetch_request <= fetch_next;
    end
  end

  always_ff @(posedge clk) begin
    enable_before <= enable;
    if (entry_valid && entry_boundary) begin
      group[entry_carrier] <= entry_start ? 5'd0 : group[entry_carrier] + 5'd1;
    end
  end

  // Prefetches and write-backs of a group change must be done by the next.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && entry_valid && entry_boundary && (seeded[entry_carrier] || copied[entry_carrier])) begin
      assert (!fetch_request[entry_carrier] && !spill_request[entry_carrier]);
      assert (!(fetch_landing && fetch_land_carrier == entry_carrier));
    end
    if (checks_armed && rst_n) begin
      assert (!(copy_first && fetch_landing));
    end
  end

endmodule

// Acceptance of estimate beats and their writes to the channel store.
module tracker_estimate
  import chest_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    checks_armed,   // assertions only

  input  logic                    est_valid,
  output logic                    est_ready,
  input  logic [2:0]              est_carrier,
  input  logic [3:0]              est_pair,
  input  logic                    est_last,
  input  logic [127:0]            est_data,

  input  logic                    copy_next,      // a copy reads the channel store next cycle
  output logic                    write_request,
  input  logic                    write_grant,
  output logic [7:0]              write_address,
  output logic [63:0]             write_channel,

  output logic                    commit_valid,
  output logic [CARRIER_BITS-1:0] commit_carrier,
  output logic                    withdraw_valid,
  output logic [CARRIER_BITS-1:0] withdraw_carrier
);

  logic [CARRIER_BITS-1:0] carrier;
  logic                    accept;
  logic                    continues;

  assign carrier = est_carrier[CARRIER_BITS-1:0];
  assign accept = est_valid && est_ready;

  // SEQUENCE
  // A beat continues the sequence when it is pair 0, or the expected pair of
  // an open sequence, and carries the last flag exactly on pair 15.
  logic [CARRIERS-1:0] open;
  logic [3:0]          expected [CARRIERS];

  assign continues = (est_last == (est_pair == 4'd15))
                   && (est_pair == 4'd0 || (open[carrier] && est_pair == expected[carrier]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
    end else if (accept) begin
      open[carrier] <= continues && !est_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && continues) begin
      expected[carrier] <= est_pair + 4'd1;
    end
  end

  // BEAT BUFFER
  logic                    beat_valid;
  logic                    beat_high;  // the high entry is written next
  logic                    beat_commit;
  logic [CARRIER_BITS-1:0] beat_carrier;
  logic [3:0]              beat_pair;
  logic [127:0]            beat_data;
  logic                    load;
  logic                    valid_next;
  logic                    high_next;

  assign load = accept && continues;

  always_comb begin
    valid_next = beat_valid;
    high_next = beat_high;
    if (write_grant) begin
      valid_next = !beat_high;
      high_next = 1'b1;
    end
    if (load) begin
      valid_next = 1'b1;
      high_next = 1'b0;
    end
  end

  // The buffer takes a beat only when its last write is sure to go this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      est_ready <= 1'b0;
    end else begin
      beat_valid <= valid_next;
      est_ready <= !copy_next && (!valid_next || high_next);
    end
  end

  always_ff @(posedge clk) begin
    beat_high <= high_next;
    if (load) begin
      beat_commit <= est_last;
      beat_carrier <= carrier;
      beat_pair <= est_pair;
      beat_data <= est_data;
    end
  end

  // CHANNEL STORE WRITE
  assign write_request = beat_valid;
  assign write_address = 8'({beat_carrier, beat_pair, beat_high});
  assign write_channel = beat_high ? beat_data[127:64] : beat_data[63:0];

  // EVENTS
  // Pair 0 withdraws a pending estimate as it is accepted, and the last write
  // of pair 15 commits. On one carrier in one cycle the pair 0 is the newer.
  assign commit_valid = write_grant && beat_high && beat_commit;
  assign commit_carrier = beat_carrier;
  assign withdraw_valid = load && (est_pair == 4'd0);
  assign withdraw_carrier = carrier;

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && accept) begin
      assert (!beat_valid || (beat_high && write_grant));
      assert ({1'b0, est_carrier} < 4'(CARRIERS));
    end
  end

endmodule

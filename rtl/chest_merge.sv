// LLR merge of the four partitions onto the east port.
module chest_merge
  import chest_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              checks_armed,   // assertions only

  // PARTITION LLRS
  input  logic [PARTITIONS-1:0]             soft_valid,
  input  logic [PARTITIONS-1:0][2:0]        soft_carrier,
  input  logic [PARTITIONS-1:0][3:0]        soft_symbol,
  input  logic [PARTITIONS-1:0][11:0]       soft_subcarrier,
  input  logic [PARTITIONS-1:0][47:0]       soft_data,

  // EAST PORT
  input  logic                              llr_ready,
  output logic                              llr_valid,
  output logic [PARTITIONS-1:0]             llr_lane_valid,
  output logic [PARTITIONS*48-1:0]          llr_data,
  output logic [PARTITIONS*3-1:0]           llr_tag_carrier,
  output logic [PARTITIONS*4-1:0]           llr_tag_symbol,
  output logic [PARTITIONS*12-1:0]          llr_tag_subcarrier,

  // CREDITS
  output logic [PARTITIONS-1:0]             credit_return,
  output logic                              busy
);

  localparam int EW = 3 + 4 + 12 + 48;
  localparam int AW = $clog2(LLR_DEPTH);
  localparam int NW = $clog2(LLR_DEPTH + 1);

  logic                  out_load;
  logic [PARTITIONS-1:0] lane_filled;

  // A beat holds while llr_ready is low.
  assign out_load = !llr_valid | llr_ready;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_lane

    // FIFO
    logic [EW-1:0] entry_q [LLR_DEPTH];
    logic [AW-1:0] write_ptr_q;
    logic [AW-1:0] read_ptr_q;
    logic [NW-1:0] count_q;
    logic          pop;
    logic [EW-1:0] head;
    logic [AW-1:0] read_next;
    logic [NW-1:0] count_stay;
    logic [NW-1:0] count_less;

    assign lane_filled[p] = (count_q != '0);
    assign pop = out_load & lane_filled[p];

    always_comb begin
      head = '0;
      for (int i = 0; i < LLR_DEPTH; i++) begin
        if (read_ptr_q == AW'(i)) begin
          head = entry_q[i];
        end
      end
    end

    // llr_ready selects between values that are ready before it arrives.
    assign read_next = (read_ptr_q == AW'(LLR_DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
    assign count_stay = count_q + NW'(soft_valid[p]);
    assign count_less = count_stay - 1'b1;

    always_ff @(posedge clk) begin
      if (soft_valid[p]) begin
        entry_q[write_ptr_q] <= {soft_carrier[p], soft_symbol[p], soft_subcarrier[p], soft_data[p]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
        count_q <= '0;
      end else begin
        if (soft_valid[p]) begin
          write_ptr_q <= (write_ptr_q == AW'(LLR_DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
        end
        if (pop) begin
          read_ptr_q <= read_next;
        end
        count_q <= pop ? count_less : count_stay;
      end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        llr_lane_valid[p] <= 1'b0;
        credit_return[p] <= 1'b0;
      end else begin
        if (out_load) begin
          llr_lane_valid[p] <= lane_filled[p];
        end
        credit_return[p] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        llr_tag_carrier[3*p +: 3] <= head[EW-1 -: 3];
        llr_tag_symbol[4*p +: 4] <= head[EW-4 -: 4];
        llr_tag_subcarrier[12*p +: 12] <= head[EW-8 -: 12];
        llr_data[48*p +: 48] <= head[47:0];
      end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (!(soft_valid[p] && count_q == NW'(LLR_DEPTH) && !pop))
          else $error("merge FIFO overflow");
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else if (out_load) begin
      llr_valid <= |lane_filled;
    end
  end

  assign busy = (|lane_filled) | llr_valid;

endmodule

// Delay line for the fields that travel with a resource element.
module tracker_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [DEPTH-1:0] stage_valid,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    logic             previous_valid;
    logic [WIDTH-1:0] previous_data;

    if (stage == 0) begin : g_first
      assign previous_valid = in_valid;
      assign previous_data = in_data;
    end else begin : g_next
      assign previous_valid = valid[stage-1];
      assign previous_data = data[stage-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= previous_valid;
      end
    end

    // A stage keeps its element until the next one arrives.
    always_ff @(posedge clk) begin
      if (previous_valid) begin
        data[stage] <= previous_data;
      end
    end
  end

  assign stage_valid = valid;
  assign out_valid = valid[DEPTH-1];
  assign out_data = data[DEPTH-1];

endmodule

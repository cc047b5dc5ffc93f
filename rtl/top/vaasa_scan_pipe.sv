// Two register stages on the scan chains that cross the die between the
// edge ports and the tiles. They run on the free clock because a chain
// must move in every shift cycle, and the scan swap leaves them as they are.
module vaasa_scan_pipe #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] chain_in,
  output logic [WIDTH-1:0] chain_out
);

  logic [WIDTH-1:0] near_source_q;
  logic [WIDTH-1:0] near_sink_q;

  always_ff @(posedge clk) begin
    near_source_q <= chain_in;
    near_sink_q <= near_source_q;
  end

  assign chain_out = near_sink_q;

endmodule

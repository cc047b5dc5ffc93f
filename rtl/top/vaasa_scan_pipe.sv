// Two register stages on the scan chains that cross the die between the
// edge ports and the tiles. They carry nothing in functional operation, so
// each stage of each group of GROUP chains is behind its own clock gate,
// which scan_en opens: the stages move in every shift cycle and take no
// clock edge in functional operation. The scan swap leaves them as they are.
module vaasa_scan_pipe #(
  parameter int WIDTH = 32,
  parameter int GROUP = 4
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] chain_in,
  output logic [WIDTH-1:0] chain_out
);

  localparam int GROUPS = WIDTH / GROUP;

  logic [WIDTH-1:0] near_source_q;
  logic [WIDTH-1:0] near_sink_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic source_clk;
    logic sink_clk;

    clock_gate u_source_gate (
      .clk        (clk),
      .enable     (scan_en),
      .test_enable(scan_en),
      .gated_clk  (source_clk)
    );

    clock_gate u_sink_gate (
      .clk        (clk),
      .enable     (scan_en),
      .test_enable(scan_en),
      .gated_clk  (sink_clk)
    );

    always_ff @(posedge source_clk) begin
      near_source_q[g*GROUP+:GROUP] <= chain_in[g*GROUP+:GROUP];
    end

    always_ff @(posedge sink_clk) begin
      near_sink_q[g*GROUP+:GROUP] <= near_source_q[g*GROUP+:GROUP];
    end
  end

  assign chain_out = near_sink_q;

endmodule

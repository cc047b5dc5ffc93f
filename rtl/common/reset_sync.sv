// Two-stage synchronizer for the asynchronous reset input. Both edges are
// taken synchronously, because the kit's scan flops have no asynchronous reset.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= async_rst_n;
    stage2_q <= stage1_q;
  end

  assign sync_rst_n = stage2_q;

endmodule

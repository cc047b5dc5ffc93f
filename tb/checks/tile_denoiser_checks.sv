// Assertions of the denoiser, bound into every tile_denoiser
module tile_denoiser_checks (
  input logic       clk,
  input logic       reset,
  input logic       job_valid,
  input logic       issue_active,
  input logic [2:0] setup,
  input logic [5:0] stage_valid,
  input logic [4:0] finish
);

  // Armed by the first reset, so that a random start state is never judged.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // Jobs never overlap, since the next one comes a whole pass later.
  job_overlap: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    job_valid |-> !issue_active && setup == 3'd0 && stage_valid == 6'd0 && finish == 5'd0);

endmodule

bind tile_denoiser tile_denoiser_checks u_checks (.*);

// Assertions of the H broadcast, bound into vaasa_hbcast
module vaasa_hbcast_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       reset,
  input logic [1:0] hb_valid,
  input logic       e_valid_q,
  input logic [1:0] read_set,
  input logic [1:0] write_hit
);

  // Armed by the first reset, so that a random start state is never judged.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // Broadcast latency: the tile pins carry a slice exactly two cycles after
  // its address flops, and the tiles add their two.
  hb_latency: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    $past(rst_n) && $past(rst_n, 2) |-> hb_valid == {2{$past(e_valid_q, 2)}})
    else $error("H broadcast: hb_valid is not the address valid of two cycles before");

  set_access: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    (read_set & write_hit) == 2'b00)
    else $error("H set read and written in one cycle");

endmodule

bind vaasa_hbcast vaasa_hbcast_checks u_checks (.*);

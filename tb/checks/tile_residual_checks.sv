// Load checks of the residual unit, bound into every tile_residual
module tile_residual_checks
  import vaasa_pkg::*;
  import tile_pkg::*;
(
  input logic           clk,
  input logic           reset,
  input logic           port_valid,
  input slice_control_t port_control,
  input logic           word_enable,
  input logic           onsager_enable,
  input logic           o_enable,
  input logic           base_enable
);

  // Armed by the first reset, so that a random start state is never judged.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // The word of a row is taken with the R slice that completes the row, and
  // the three stages of y*2^8 + o follow it one cycle apart.
  logic       row_done;
  logic [2:0] row_done_q;

  assign row_done = port_valid && !port_control.z && (port_control.ends || port_control.straddles);

  always @(posedge clk) begin
    if (reset) begin
      row_done_q <= '0;
    end else begin
      row_done_q <= {row_done_q[1:0], row_done};
    end
  end

  word_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    word_enable === row_done);

  onsager_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    onsager_enable === row_done_q[0])
    else $error("Onsager stage enable %b, expected %b", onsager_enable, row_done_q[0]);

  o_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    o_enable === row_done_q[1]);

  base_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    base_enable === row_done_q[2]);

endmodule

bind tile_residual tile_residual_checks u_checks (
  .clk           (clk),
  .reset         (reset),
  .port_valid    (port_valid),
  .port_control  (port_control),
  .word_enable   (u_word_gate.enable),
  .onsager_enable(u_onsager_gate.enable),
  .o_enable      (u_o_gate.enable),
  .base_enable   (u_base_gate.enable)
);

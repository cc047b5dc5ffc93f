// Assertions of the MAC lane, bound into every tile_lane
module tile_lane_checks
  import vaasa_pkg::*;
(
  input logic                   clk,
  input logic                   reset,
  input logic                   operand_load,
  input logic [ENTRY_WIDTH-1:0] entry,
  input logic signed [11:0]     h_re,
  input logic signed [12:0]     h_im,
  input logic [12:0]            h_im_next,
  input logic                   conjugate,
  input logic                   operand_zero,
  input logic [15:0]            u,
  input logic [15:0]            v,
  input logic [31:0]            x_extended,
  input logic [ENTRY_WIDTH-1:0] read_data,
  input logic                   x_load,
  input logic                   x_zero,
  input logic [ENTRY_WIDTH-1:0] x_operand
);

  // Armed by the first reset, so that a random start state is never judged.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // The operand register takes the slice one cycle after the port register.
  operand_h_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    operand_load |=> h_re == $past(entry[23:12]) && h_im == $past(h_im_next));

  // A register-file read reaches the operand register one cycle after its
  // address register is loaded. The register file checks that read_data is
  // the addressed entry.
  operand_x_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    operand_load && !conjugate && !operand_zero |=> {u, v} == $past(x_extended));

  x_operand_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    x_load && !x_zero |=> x_operand == $past(read_data));

endmodule

bind tile_lane tile_lane_checks u_checks (.*);

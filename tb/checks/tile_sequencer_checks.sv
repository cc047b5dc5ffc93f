// Assertions of the pass sequencer, bound into every tile_sequencer
module tile_sequencer_checks
  import vaasa_pkg::*;
  import tile_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic                  command_valid,
  input logic                  command_z,
  input logic                  slice_valid,
  input slice_control_t        port_control,
  input logic                  x_load,
  input logic                  r_next,
  input logic                  z_init,
  input logic [LANES-1:0][4:0] lane_address,
  input logic                  address_enable
);

  // Armed by the first reset, so that a random start state is never judged.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // An R slice and a row-0 Z slice never need the lane ports in one cycle.
  lane_port_conflict: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    !(slice_valid && !port_control.z && x_load));

  lane_port_order: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    (r_next && z_init) |=> !(slice_valid && !port_control.z));

  // At L = 2 and 4 a lane only ever addresses its own layers.
  for (genvar l = 0; l < LANES; l++) begin : g_reach_check
    lane_reach: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
      LAYERS % LANES == 0 && (r_next || z_init) |=> 32'(lane_address[l]) % LANES == l);
  end

  // Lane address loads, from the commands, the slice valid and the port
  // stage control. The pass type is followed from the commands, and a command
  // decides for the slice after it.
  logic pass_z;
  logic r_slice;
  logic z_row0;
  logic z_row0_q;

  always @(posedge clk) begin
    if (command_valid) begin
      pass_z <= command_z;
    end
  end

  assign r_slice = command_valid ? !command_z : slice_valid && !pass_z;
  assign z_row0 = slice_valid && port_control.z && (|port_control.init);

  always @(posedge clk) begin
    if (reset) begin
      z_row0_q <= 1'b0;
    end else begin
      z_row0_q <= z_row0;
    end
  end

  address_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    address_enable === (r_slice || z_row0_q))
    else $error("lane address register enable %b, expected %b (R slice %b, row-0 Z slice %b)",
      address_enable, r_slice || z_row0_q, r_slice, z_row0_q);

endmodule

bind tile_sequencer tile_sequencer_checks u_checks (.*, .address_enable(u_address_gate.enable));

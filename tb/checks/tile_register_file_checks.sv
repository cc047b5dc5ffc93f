// Assertions of the register file, bound into every tile_register_file
module tile_register_file_checks
  import vaasa_pkg::*;
(
  input logic                                clk,
  input logic                                reset,
  input logic [LANES-1:0][4:0]               lane_address,
  input logic [LANES-1:0][ENTRY_WIDTH-1:0]   lane_data,
  input logic [2*LAYERS-1:0][ENTRY_WIDTH-1:0] entry,
  input logic                                pair_write,
  input logic [3:0]                          pair_address,
  input logic                                x_write,
  input logic [4:0]                          x_address,
  input logic [2*LAYERS-1:0]                 entry_enable
);

  // Armed by the first reset, so that a random start state is never judged.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // A lane port returns the entry that its address names, for every address
  // it is given, whether or not the address keeps to the lane's own layers.
  for (genvar l = 0; l < LANES; l++) begin : g_reach_check
    lane_read: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
      !$isunknown(lane_address[l]) |-> lane_data[l] === entry[lane_address[l]])
      else $error("register-file lane port %0d: address %0d returned %h, entry holds %h",
        l, lane_address[l], lane_data[l], entry[lane_address[l]]);
  end

  // An entry loads only when a write port names it: ports 0 and 1 by the
  // pair of its layer, port 2 by the entry itself.
  for (genvar e = 0; e < 2 * LAYERS; e++) begin : g_entry_check
    entry_load: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
      entry_enable[e] === ((pair_write && pair_address == 4'(e / 2)) || (x_write && x_address == 5'(e))))
      else $error("register-file entry %0d: clock gate enable %b with pair write %b to %0d, x write %b to %0d",
        e, entry_enable[e], pair_write, pair_address, x_write, x_address);
  end

endmodule

bind tile_register_file tile_register_file_checks u_checks (
  .clk         (clk),
  .reset       (reset),
  .lane_address(lane_address),
  .lane_data   (lane_data),
  .entry       (entry),
  .pair_write  (pair_write),
  .pair_address(pair_address),
  .x_write     (x_write),
  .x_address   (x_address),
  .entry_enable({
    g_entry[31].u_entry_gate.enable,
    g_entry[30].u_entry_gate.enable,
    g_entry[29].u_entry_gate.enable,
    g_entry[28].u_entry_gate.enable,
    g_entry[27].u_entry_gate.enable,
    g_entry[26].u_entry_gate.enable,
    g_entry[25].u_entry_gate.enable,
    g_entry[24].u_entry_gate.enable,
    g_entry[23].u_entry_gate.enable,
    g_entry[22].u_entry_gate.enable,
    g_entry[21].u_entry_gate.enable,
    g_entry[20].u_entry_gate.enable,
    g_entry[19].u_entry_gate.enable,
    g_entry[18].u_entry_gate.enable,
    g_entry[17].u_entry_gate.enable,
    g_entry[16].u_entry_gate.enable,
    g_entry[15].u_entry_gate.enable,
    g_entry[14].u_entry_gate.enable,
    g_entry[13].u_entry_gate.enable,
    g_entry[12].u_entry_gate.enable,
    g_entry[11].u_entry_gate.enable,
    g_entry[10].u_entry_gate.enable,
    g_entry[9].u_entry_gate.enable,
    g_entry[8].u_entry_gate.enable,
    g_entry[7].u_entry_gate.enable,
    g_entry[6].u_entry_gate.enable,
    g_entry[5].u_entry_gate.enable,
    g_entry[4].u_entry_gate.enable,
    g_entry[3].u_entry_gate.enable,
    g_entry[2].u_entry_gate.enable,
    g_entry[1].u_entry_gate.enable,
    g_entry[0].u_entry_gate.enable
  })
);

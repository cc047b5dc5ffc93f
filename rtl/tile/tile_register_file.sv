// x-hat and z store of the tile's two slots, with 32 entries {slot, layer} in
// flip-flops, one clock gate per entry, LANES+2 read ports and three write
// ports. Reads are combinational from the address registers outside, and a read
// in the cycle of a write returns the old value. The z write ports always write
// a layer pair, port 0 the even and port 1 the odd layer, so the two never meet
// on one entry and both win over the denoiser's port 2. Every read port, the
// lanes' included, selects among all 32 entries at every L, as the
// architecture fixes it.
module tile_register_file
  import vaasa_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // read ports 0 to LANES-1
  input  logic [LANES-1:0][4:0]             lane_address,
  output logic [LANES-1:0][ENTRY_WIDTH-1:0] lane_data,

  // read port LANES
  input  logic [4:0]                        denoise_address,
  output logic [ENTRY_WIDTH-1:0]            denoise_data,

  // read port LANES+1
  input  logic [4:0]                        drain_address,
  output logic [ENTRY_WIDTH-1:0]            drain_data,

  // write ports 0 and 1
  input  logic                              pair_write,
  input  logic [3:0]                        pair_address,
  input  logic [ENTRY_WIDTH-1:0]            pair_data_even,
  input  logic [ENTRY_WIDTH-1:0]            pair_data_odd,

  // write port 2
  input  logic                              x_write,
  input  logic [4:0]                        x_address,
  input  logic [ENTRY_WIDTH-1:0]            x_data
);

  localparam int ENTRY_COUNT = 2 * LAYERS;

  logic [ENTRY_COUNT-1:0][ENTRY_WIDTH-1:0] entry;

  // entries
  for (genvar e = 0; e < ENTRY_COUNT; e++) begin : g_entry
    logic                   pair_hit;
    logic                   x_hit;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    assign pair_hit = pair_write && pair_address == 4'(e / 2);
    assign x_hit = x_write && x_address == 5'(e);

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (pair_hit | x_hit),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= pair_hit ? ((e % 2 == 0) ? pair_data_even : pair_data_odd) : x_data;
    end

    assign entry[e] = value;
  end

  // lane read ports
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_data[l] = entry[lane_address[l]];
  end

  // denoiser and drain ports
  assign denoise_data = entry[denoise_address];
  assign drain_data = entry[drain_address];

endmodule

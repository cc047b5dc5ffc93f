// Detector tile: L complex MAC lanes, the x-hat/z register file, the residual
// unit, the denoiser and the sequencer for two interleaved subcarriers.
module det_tile
  import vaasa_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,

  // pass command, one cycle ahead of the first slice
  input  logic                       hb_cmd_valid,
  input  logic                       hb_cmd_z,
  input  logic                       hb_cmd_slot,
  input  logic [1:0]                 hb_cmd_iter,
  input  logic                       hb_cmd_bank,

  // H slice
  input  logic                       hb_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0] hb_data,

  // residual word read for the slice
  input  logic [63:0]                rb_data,

  // r write-back
  output logic                       rw_valid,
  output logic [6:0]                 rw_addr,
  output logic [31:0]                rw_data,

  // configuration writes
  input  logic                       cfg_valid,
  input  logic                       cfg_bank,
  input  logic [5:0]                 cfg_addr,
  input  logic [31:0]                cfg_data,

  // result drain
  output logic [1:0]                 xo_done,
  input  logic                       xo_rd_valid,
  input  logic [4:0]                 xo_rd_addr,
  output logic [SOFT_WIDTH-1:0]      xo_rd_data,

  // scan
  input  logic                       scan_en,
  input  logic [TILE_CHAINS-1:0]     scan_in,
  output logic [TILE_CHAINS-1:0]     scan_out
);

endmodule

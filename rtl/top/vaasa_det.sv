// Vaasa-DET top level: input parser, H feeder and pass scheduler, residual
// feeder with the y load, output collector, 18 SRAMs and eight tiles.
module vaasa_det
  import vaasa_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  // observation and configuration stream
  input  logic                  obs_valid,
  input  logic [63:0]           obs_data,
  output logic                  obs_ready,

  // channel matrix stream
  input  logic                  chan_valid,
  input  logic [63:0]           chan_data,
  output logic                  chan_ready,

  // soft output
  output logic                  soft_valid,
  output logic [SOFT_WIDTH-1:0] soft_data,
  input  logic                  soft_ready,

  // scan
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

endmodule

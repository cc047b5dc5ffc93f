// Reset synchronizer and pipeline. The synchronizer output feeds one early
// stage, from which every top unit and every tile takes its own clone one
// cycle later. The port registers are cleared straight from the synchronizer
// and released only after the late stage, so they go low one cycle before
// the units and come back one cycle after the tiles.
module vaasa_reset
  import vaasa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // port registers
  output logic             obs_port_rst_n,
  output logic             chan_port_rst_n,
  output logic             soft_port_rst_n,

  // top units
  output logic             parser_rst_n,
  output logic             hfeed_rst_n,
  output logic             rfeed_rst_n,
  output logic             collect_rst_n,

  // tile rst_n pins
  output logic [TILES-1:0] tile_rst_n
);

  logic sync_rst_n;
  logic early_q;
  logic late_q;
  logic port_d;
  logic obs_port_q;
  logic chan_port_q;
  logic soft_port_q;
  logic parser_q;
  logic hfeed_q;
  logic rfeed_q;
  logic collect_q;
  logic [TILES-1:0] tile_q;
  logic pipe_clk;

  reset_sync u_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // Clocked only while some stage is low. The clones share the late
  // stage's input, so they equal it and need no term of their own.
  clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (~(sync_rst_n & early_q & late_q & obs_port_q)),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  assign port_d = sync_rst_n & late_q;

  always_ff @(posedge pipe_clk) begin
    early_q <= sync_rst_n;
    late_q <= early_q;
  end

  // unit clones
  always_ff @(posedge pipe_clk) begin
    parser_q <= early_q;
    hfeed_q <= early_q;
    rfeed_q <= early_q;
    collect_q <= early_q;
    tile_q <= {TILES{early_q}};
  end

  // port clones
  always_ff @(posedge pipe_clk) begin
    obs_port_q <= port_d;
    chan_port_q <= port_d;
    soft_port_q <= port_d;
  end

  assign obs_port_rst_n = obs_port_q;
  assign chan_port_rst_n = chan_port_q;
  assign soft_port_rst_n = soft_port_q;
  assign parser_rst_n = parser_q;
  assign hfeed_rst_n = hfeed_q;
  assign rfeed_rst_n = rfeed_q;
  assign collect_rst_n = collect_q;
  assign tile_rst_n = tile_q;

endmodule

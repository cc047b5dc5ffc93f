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

  localparam int SLICE_WIDTH = LANES * ENTRY_WIDTH;

  logic [TILES*TILE_CHAINS-1:0] tile_scan_in;
  logic [TILES*TILE_CHAINS-1:0] tile_scan_out;

  // Resets
  logic             obs_port_rst_n;
  logic             chan_port_rst_n;
  logic             soft_port_rst_n;
  logic             parser_rst_n;
  logic             hfeed_rst_n;
  logic             rfeed_rst_n;
  logic             collect_rst_n;
  logic [TILES-1:0] tile_rst_n;

  vaasa_reset u_reset (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .obs_port_rst_n (obs_port_rst_n),
    .chan_port_rst_n(chan_port_rst_n),
    .soft_port_rst_n(soft_port_rst_n),
    .parser_rst_n   (parser_rst_n),
    .hfeed_rst_n    (hfeed_rst_n),
    .rfeed_rst_n    (rfeed_rst_n),
    .collect_rst_n  (collect_rst_n),
    .tile_rst_n     (tile_rst_n)
  );

  // Input parser
  logic        obs_write;
  logic        obs_write_set;
  logic        obs_write_half;
  logic [7:0]  obs_write_addr;
  logic [63:0] obs_write_data;
  logic        obs_filled;
  logic        obs_filled_set;
  logic        obs_loaded;
  logic        obs_loaded_set;
  logic        bank_done;
  logic        cfg_valid;
  logic        cfg_bank;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_written;
  logic        cfg_written_bank;

  vaasa_parser u_parser (
    .clk             (core_clk),
    .rst_n           (parser_rst_n),
    .port_rst_n      (obs_port_rst_n),
    .scan_en         (scan_en),
    .obs_valid       (obs_valid),
    .obs_data        (obs_data),
    .obs_ready       (obs_ready),
    .obs_write       (obs_write),
    .obs_write_set   (obs_write_set),
    .obs_write_half  (obs_write_half),
    .obs_write_addr  (obs_write_addr),
    .obs_write_data  (obs_write_data),
    .obs_filled      (obs_filled),
    .obs_filled_set  (obs_filled_set),
    .obs_loaded      (obs_loaded),
    .obs_loaded_set  (obs_loaded_set),
    .bank_done       (bank_done),
    .cfg_valid       (cfg_valid),
    .cfg_bank        (cfg_bank),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_written     (cfg_written),
    .cfg_written_bank(cfg_written_bank)
  );

  // H feeder and scheduler
  logic                        y_loaded;
  logic                        drained;
  logic                        drained_slot;
  logic                        last_r_started;
  logic                        ahead_valid;
  logic [6:0]                  ahead_word;
  logic                        slice_valid;
  logic [6:0]                  slice_r_word;
  logic [1:0]                  h_enable;
  logic [1:0]                  h_write;
  logic [1:0][7:0]             h_addr;
  logic [95:0]                 h_wdata;
  logic [1:0][2:0][31:0]       h_rdata;
  logic [1:0]                  hb_cmd_valid;
  logic [1:0]                  hb_cmd_z;
  logic [1:0]                  hb_cmd_slot;
  logic [1:0][1:0]             hb_cmd_iter;
  logic [1:0]                  hb_cmd_bank;
  logic [1:0]                  hb_valid;
  logic [1:0][SLICE_WIDTH-1:0] hb_data;

  vaasa_hfeed u_hfeed (
    .clk             (core_clk),
    .rst_n           (hfeed_rst_n),
    .port_rst_n      (chan_port_rst_n),
    .scan_en         (scan_en),
    .chan_valid      (chan_valid),
    .chan_data       (chan_data),
    .chan_ready      (chan_ready),
    .y_loaded        (y_loaded),
    .cfg_written     (cfg_written),
    .cfg_written_bank(cfg_written_bank),
    .drained         (drained),
    .drained_slot    (drained_slot),
    .last_r_started  (last_r_started),
    .ahead_valid     (ahead_valid),
    .ahead_word      (ahead_word),
    .slice_valid     (slice_valid),
    .slice_r_word    (slice_r_word),
    .h_enable        (h_enable),
    .h_write         (h_write),
    .h_addr          (h_addr),
    .h_wdata         (h_wdata),
    .h_rdata         (h_rdata),
    .hb_cmd_valid    (hb_cmd_valid),
    .hb_cmd_z        (hb_cmd_z),
    .hb_cmd_slot     (hb_cmd_slot),
    .hb_cmd_iter     (hb_cmd_iter),
    .hb_cmd_bank     (hb_cmd_bank),
    .hb_valid        (hb_valid),
    .hb_data         (hb_data)
  );

  // Observation and residual feeder
  logic [1:0][1:0]        obs_enable;
  logic [1:0][1:0]        obs_wen;
  logic [1:0][1:0][7:0]   obs_addr;
  logic [63:0]            obs_wdata;
  logic [1:0][1:0][63:0]  obs_rdata;
  logic [TILES-1:0]       resid_read;
  logic [TILES-1:0][6:0]  resid_read_addr;
  logic [TILES-1:0][63:0] resid_rdata;
  logic [TILES-1:0]       resid_write;
  logic [TILES-1:0][6:0]  resid_write_addr;
  logic [TILES-1:0][63:0] resid_wdata;
  logic [TILES-1:0][63:0] resid_wmask;
  logic [TILES-1:0][63:0] rb_data;
  logic [TILES-1:0]       rw_valid;
  logic [TILES-1:0][6:0]  rw_addr;
  logic [TILES-1:0][31:0] rw_data;

  vaasa_rfeed u_rfeed (
    .clk             (core_clk),
    .rst_n           (rfeed_rst_n),
    .scan_en         (scan_en),
    .ahead_valid     (ahead_valid),
    .ahead_word      (ahead_word),
    .slice_valid     (slice_valid),
    .slice_r_word    (slice_r_word),
    .last_r_started  (last_r_started),
    .y_loaded        (y_loaded),
    .obs_write       (obs_write),
    .obs_write_set   (obs_write_set),
    .obs_write_half  (obs_write_half),
    .obs_write_addr  (obs_write_addr),
    .obs_write_data  (obs_write_data),
    .obs_filled      (obs_filled),
    .obs_filled_set  (obs_filled_set),
    .obs_loaded      (obs_loaded),
    .obs_loaded_set  (obs_loaded_set),
    .obs_enable      (obs_enable),
    .obs_wen         (obs_wen),
    .obs_addr        (obs_addr),
    .obs_wdata       (obs_wdata),
    .obs_rdata       (obs_rdata),
    .resid_read      (resid_read),
    .resid_read_addr (resid_read_addr),
    .resid_rdata     (resid_rdata),
    .resid_write     (resid_write),
    .resid_write_addr(resid_write_addr),
    .resid_wdata     (resid_wdata),
    .resid_wmask     (resid_wmask),
    .rb_data         (rb_data),
    .rw_valid        (rw_valid),
    .rw_addr         (rw_addr),
    .rw_data         (rw_data)
  );

  // Output collector
  logic [TILES-1:0][1:0]            xo_done;
  logic [TILES-1:0]                 xo_rd_valid;
  logic [TILES-1:0][4:0]            xo_rd_addr;
  logic [TILES-1:0][SOFT_WIDTH-1:0] xo_rd_data;

  vaasa_collect u_collect (
    .clk         (core_clk),
    .rst_n       (collect_rst_n),
    .port_rst_n  (soft_port_rst_n),
    .scan_en     (scan_en),
    .xo_done     (xo_done),
    .xo_rd_valid (xo_rd_valid),
    .xo_rd_addr  (xo_rd_addr),
    .xo_rd_data  (xo_rd_data),
    .soft_valid  (soft_valid),
    .soft_data   (soft_data),
    .soft_ready  (soft_ready),
    .bank_done   (bank_done),
    .drained     (drained),
    .drained_slot(drained_slot)
  );

  // H sets: set word bits 32j+31:32j in slice macro j
  h_sram u_hset_0_0 (
    .clk   (core_clk),
    .enable(h_enable[0]),
    .write (h_write[0]),
    .addr  (h_addr[0]),
    .wdata (h_wdata[31:0]),
    .rdata (h_rdata[0][0])
  );

  h_sram u_hset_0_1 (
    .clk   (core_clk),
    .enable(h_enable[0]),
    .write (h_write[0]),
    .addr  (h_addr[0]),
    .wdata (h_wdata[63:32]),
    .rdata (h_rdata[0][1])
  );

  h_sram u_hset_0_2 (
    .clk   (core_clk),
    .enable(h_enable[0]),
    .write (h_write[0]),
    .addr  (h_addr[0]),
    .wdata (h_wdata[95:64]),
    .rdata (h_rdata[0][2])
  );

  h_sram u_hset_1_0 (
    .clk   (core_clk),
    .enable(h_enable[1]),
    .write (h_write[1]),
    .addr  (h_addr[1]),
    .wdata (h_wdata[31:0]),
    .rdata (h_rdata[1][0])
  );

  h_sram u_hset_1_1 (
    .clk   (core_clk),
    .enable(h_enable[1]),
    .write (h_write[1]),
    .addr  (h_addr[1]),
    .wdata (h_wdata[63:32]),
    .rdata (h_rdata[1][1])
  );

  h_sram u_hset_1_2 (
    .clk   (core_clk),
    .enable(h_enable[1]),
    .write (h_write[1]),
    .addr  (h_addr[1]),
    .wdata (h_wdata[95:64]),
    .rdata (h_rdata[1][2])
  );

  // Observation sets: payload word w in half w mod 2
  obs_sram u_obs_0_0 (
    .clk   (core_clk),
    .enable(obs_enable[0][0]),
    .write (obs_wen[0][0]),
    .addr  (obs_addr[0][0]),
    .wdata (obs_wdata),
    .rdata (obs_rdata[0][0])
  );

  obs_sram u_obs_0_1 (
    .clk   (core_clk),
    .enable(obs_enable[0][1]),
    .write (obs_wen[0][1]),
    .addr  (obs_addr[0][1]),
    .wdata (obs_wdata),
    .rdata (obs_rdata[0][1])
  );

  obs_sram u_obs_1_0 (
    .clk   (core_clk),
    .enable(obs_enable[1][0]),
    .write (obs_wen[1][0]),
    .addr  (obs_addr[1][0]),
    .wdata (obs_wdata),
    .rdata (obs_rdata[1][0])
  );

  obs_sram u_obs_1_1 (
    .clk   (core_clk),
    .enable(obs_enable[1][1]),
    .write (obs_wen[1][1]),
    .addr  (obs_addr[1][1]),
    .wdata (obs_wdata),
    .rdata (obs_rdata[1][1])
  );

  // Residual macros, one per tile
  resid_sram u_resid_0 (
    .clk       (core_clk),
    .read      (resid_read[0]),
    .read_addr (resid_read_addr[0]),
    .rdata     (resid_rdata[0]),
    .write     (resid_write[0]),
    .write_addr(resid_write_addr[0]),
    .wdata     (resid_wdata[0]),
    .wmask     (resid_wmask[0])
  );

  resid_sram u_resid_1 (
    .clk       (core_clk),
    .read      (resid_read[1]),
    .read_addr (resid_read_addr[1]),
    .rdata     (resid_rdata[1]),
    .write     (resid_write[1]),
    .write_addr(resid_write_addr[1]),
    .wdata     (resid_wdata[1]),
    .wmask     (resid_wmask[1])
  );

  resid_sram u_resid_2 (
    .clk       (core_clk),
    .read      (resid_read[2]),
    .read_addr (resid_read_addr[2]),
    .rdata     (resid_rdata[2]),
    .write     (resid_write[2]),
    .write_addr(resid_write_addr[2]),
    .wdata     (resid_wdata[2]),
    .wmask     (resid_wmask[2])
  );

  resid_sram u_resid_3 (
    .clk       (core_clk),
    .read      (resid_read[3]),
    .read_addr (resid_read_addr[3]),
    .rdata     (resid_rdata[3]),
    .write     (resid_write[3]),
    .write_addr(resid_write_addr[3]),
    .wdata     (resid_wdata[3]),
    .wmask     (resid_wmask[3])
  );

  resid_sram u_resid_4 (
    .clk       (core_clk),
    .read      (resid_read[4]),
    .read_addr (resid_read_addr[4]),
    .rdata     (resid_rdata[4]),
    .write     (resid_write[4]),
    .write_addr(resid_write_addr[4]),
    .wdata     (resid_wdata[4]),
    .wmask     (resid_wmask[4])
  );

  resid_sram u_resid_5 (
    .clk       (core_clk),
    .read      (resid_read[5]),
    .read_addr (resid_read_addr[5]),
    .rdata     (resid_rdata[5]),
    .write     (resid_write[5]),
    .write_addr(resid_write_addr[5]),
    .wdata     (resid_wdata[5]),
    .wmask     (resid_wmask[5])
  );

  resid_sram u_resid_6 (
    .clk       (core_clk),
    .read      (resid_read[6]),
    .read_addr (resid_read_addr[6]),
    .rdata     (resid_rdata[6]),
    .write     (resid_write[6]),
    .write_addr(resid_write_addr[6]),
    .wdata     (resid_wdata[6]),
    .wmask     (resid_wmask[6])
  );

  resid_sram u_resid_7 (
    .clk       (core_clk),
    .read      (resid_read[7]),
    .read_addr (resid_read_addr[7]),
    .rdata     (resid_rdata[7]),
    .write     (resid_write[7]),
    .write_addr(resid_write_addr[7]),
    .wdata     (resid_wdata[7]),
    .wmask     (resid_wmask[7])
  );

  // Tiles: tile t in column t mod 4, north row for t < 4, east half for columns 2 and 3
  det_tile u_tile_0 (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n[0]),
    .hb_cmd_valid(hb_cmd_valid[0]),
    .hb_cmd_z    (hb_cmd_z[0]),
    .hb_cmd_slot (hb_cmd_slot[0]),
    .hb_cmd_iter (hb_cmd_iter[0]),
    .hb_cmd_bank (hb_cmd_bank[0]),
    .hb_valid    (hb_valid[0]),
    .hb_data     (hb_data[0]),
    .rb_data     (rb_data[0]),
    .rw_valid    (rw_valid[0]),
    .rw_addr     (rw_addr[0]),
    .rw_data     (rw_data[0]),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done[0]),
    .xo_rd_valid (xo_rd_valid[0]),
    .xo_rd_addr  (xo_rd_addr[0]),
    .xo_rd_data  (xo_rd_data[0]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[3:0]),
    .scan_out    (tile_scan_out[3:0])
  );

  det_tile u_tile_1 (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n[1]),
    .hb_cmd_valid(hb_cmd_valid[0]),
    .hb_cmd_z    (hb_cmd_z[0]),
    .hb_cmd_slot (hb_cmd_slot[0]),
    .hb_cmd_iter (hb_cmd_iter[0]),
    .hb_cmd_bank (hb_cmd_bank[0]),
    .hb_valid    (hb_valid[0]),
    .hb_data     (hb_data[0]),
    .rb_data     (rb_data[1]),
    .rw_valid    (rw_valid[1]),
    .rw_addr     (rw_addr[1]),
    .rw_data     (rw_data[1]),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done[1]),
    .xo_rd_valid (xo_rd_valid[1]),
    .xo_rd_addr  (xo_rd_addr[1]),
    .xo_rd_data  (xo_rd_data[1]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[7:4]),
    .scan_out    (tile_scan_out[7:4])
  );

  det_tile u_tile_2 (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n[2]),
    .hb_cmd_valid(hb_cmd_valid[1]),
    .hb_cmd_z    (hb_cmd_z[1]),
    .hb_cmd_slot (hb_cmd_slot[1]),
    .hb_cmd_iter (hb_cmd_iter[1]),
    .hb_cmd_bank (hb_cmd_bank[1]),
    .hb_valid    (hb_valid[1]),
    .hb_data     (hb_data[1]),
    .rb_data     (rb_data[2]),
    .rw_valid    (rw_valid[2]),
    .rw_addr     (rw_addr[2]),
    .rw_data     (rw_data[2]),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done[2]),
    .xo_rd_valid (xo_rd_valid[2]),
    .xo_rd_addr  (xo_rd_addr[2]),
    .xo_rd_data  (xo_rd_data[2]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[11:8]),
    .scan_out    (tile_scan_out[11:8])
  );

  det_tile u_tile_3 (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n[3]),
    .hb_cmd_valid(hb_cmd_valid[1]),
    .hb_cmd_z    (hb_cmd_z[1]),
    .hb_cmd_slot (hb_cmd_slot[1]),
    .hb_cmd_iter (hb_cmd_iter[1]),
    .hb_cmd_bank (hb_cmd_bank[1]),
    .hb_valid    (hb_valid[1]),
    .hb_data     (hb_data[1]),
    .rb_data     (rb_data[3]),
    .rw_valid    (rw_valid[3]),
    .rw_addr     (rw_addr[3]),
    .rw_data     (rw_data[3]),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done[3]),
    .xo_rd_valid (xo_rd_valid[3]),
    .xo_rd_addr  (xo_rd_addr[3]),
    .xo_rd_data  (xo_rd_data[3]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[15:12]),
    .scan_out    (tile_scan_out[15:12])
  );

  det_tile u_tile_4 (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n[4]),
    .hb_cmd_valid(hb_cmd_valid[0]),
    .hb_cmd_z    (hb_cmd_z[0]),
    .hb_cmd_slot (hb_cmd_slot[0]),
    .hb_cmd_iter (hb_cmd_iter[0]),
    .hb_cmd_bank (hb_cmd_bank[0]),
    .hb_valid    (hb_valid[0]),
    .hb_data     (hb_data[0]),
    .rb_data     (rb_data[4]),
    .rw_valid    (rw_valid[4]),
    .rw_addr     (rw_addr[4]),
    .rw_data     (rw_data[4]),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done[4]),
    .xo_rd_valid (xo_rd_valid[4]),
    .xo_rd_addr  (xo_rd_addr[4]),
    .xo_rd_data  (xo_rd_data[4]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[19:16]),
    .scan_out    (tile_scan_out[19:16])
  );

  det_tile u_tile_5 (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n[5]),
    .hb_cmd_valid(hb_cmd_valid[0]),
    .hb_cmd_z    (hb_cmd_z[0]),
    .hb_cmd_slot (hb_cmd_slot[0]),
    .hb_cmd_iter (hb_cmd_iter[0]),
    .hb_cmd_bank (hb_cmd_bank[0]),
    .hb_valid    (hb_valid[0]),
    .hb_data     (hb_data[0]),
    .rb_data     (rb_data[5]),
    .rw_valid    (rw_valid[5]),
    .rw_addr     (rw_addr[5]),
    .rw_data     (rw_data[5]),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done[5]),
    .xo_rd_valid (xo_rd_valid[5]),
    .xo_rd_addr  (xo_rd_addr[5]),
    .xo_rd_data  (xo_rd_data[5]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[23:20]),
    .scan_out    (tile_scan_out[23:20])
  );

  det_tile u_tile_6 (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n[6]),
    .hb_cmd_valid(hb_cmd_valid[1]),
    .hb_cmd_z    (hb_cmd_z[1]),
    .hb_cmd_slot (hb_cmd_slot[1]),
    .hb_cmd_iter (hb_cmd_iter[1]),
    .hb_cmd_bank (hb_cmd_bank[1]),
    .hb_valid    (hb_valid[1]),
    .hb_data     (hb_data[1]),
    .rb_data     (rb_data[6]),
    .rw_valid    (rw_valid[6]),
    .rw_addr     (rw_addr[6]),
    .rw_data     (rw_data[6]),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done[6]),
    .xo_rd_valid (xo_rd_valid[6]),
    .xo_rd_addr  (xo_rd_addr[6]),
    .xo_rd_data  (xo_rd_data[6]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[27:24]),
    .scan_out    (tile_scan_out[27:24])
  );

  det_tile u_tile_7 (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n[7]),
    .hb_cmd_valid(hb_cmd_valid[1]),
    .hb_cmd_z    (hb_cmd_z[1]),
    .hb_cmd_slot (hb_cmd_slot[1]),
    .hb_cmd_iter (hb_cmd_iter[1]),
    .hb_cmd_bank (hb_cmd_bank[1]),
    .hb_valid    (hb_valid[1]),
    .hb_data     (hb_data[1]),
    .rb_data     (rb_data[7]),
    .rw_valid    (rw_valid[7]),
    .rw_addr     (rw_addr[7]),
    .rw_data     (rw_data[7]),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done[7]),
    .xo_rd_valid (xo_rd_valid[7]),
    .xo_rd_addr  (xo_rd_addr[7]),
    .xo_rd_data  (xo_rd_data[7]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[31:28]),
    .scan_out    (tile_scan_out[31:28])
  );

  // Tile chains, two stages each way between the edge ports and the tiles,
  // one clock gate for each tile's chains in each stage
  vaasa_scan_pipe #(
    .WIDTH(TILES * TILE_CHAINS),
    .GROUP(TILE_CHAINS)
  ) u_scan_in_pipe (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .chain_in (scan_in[TILES*TILE_CHAINS-1:0]),
    .chain_out(tile_scan_in)
  );

  vaasa_scan_pipe #(
    .WIDTH(TILES * TILE_CHAINS),
    .GROUP(TILE_CHAINS)
  ) u_scan_out_pipe (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .chain_in (tile_scan_out),
    .chain_out(scan_out[TILES*TILE_CHAINS-1:0])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_PORTS-1:TILES*TILE_CHAINS] = '0;

endmodule

// H feeder: channel input, pass and group scheduler, and the broadcast
module vaasa_hfeed
  import vaasa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              scan_en,

  // channel port
  input  logic                              chan_valid,
  input  logic [63:0]                       chan_data,
  output logic                              chan_ready,

  // group start conditions
  input  logic                              y_loaded,
  input  logic                              cfg_written,
  input  logic                              cfg_written_bank,
  input  logic                              drained,
  input  logic                              drained_slot,

  // residual feeder
  output logic                              last_r_started,
  output logic                              ahead_valid,
  output logic [6:0]                        ahead_word,
  output logic                              slice_valid,
  output logic [6:0]                        slice_r_word,

  // H macro pins, per set
  output logic [1:0]                        h_enable,
  output logic [1:0]                        h_write,
  output logic [1:0][7:0]                   h_addr,
  output logic [95:0]                       h_wdata,
  input  logic [1:0][2:0][31:0]             h_rdata,

  // tile pins, west and east halves
  output logic [1:0]                        hb_cmd_valid,
  output logic [1:0]                        hb_cmd_z,
  output logic [1:0]                        hb_cmd_slot,
  output logic [1:0][1:0]                   hb_cmd_iter,
  output logic [1:0]                        hb_cmd_bank,
  output logic [1:0]                        hb_valid,
  output logic [1:0][LANES*ENTRY_WIDTH-1:0] hb_data
);

  logic [1:0] set_full;
  logic       set_free;
  logic       set_free_index;
  logic       write;
  logic       write_set;
  logic [7:0] write_addr;
  logic       slice_first;
  logic       slice_end;
  logic       slice_z;
  logic       slice_slot;
  logic [1:0] slice_iter;
  logic       slice_group;
  logic [7:0] slice_h_word;
  logic [1:0] slice_phase;
  logic       slice_clamp;

  vaasa_chan_in u_chan (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .chan_valid    (chan_valid),
    .chan_data     (chan_data),
    .chan_ready    (chan_ready),
    .set_full      (set_full),
    .set_free      (set_free),
    .set_free_index(set_free_index),
    .write         (write),
    .write_set     (write_set),
    .write_addr    (write_addr),
    .write_data    (h_wdata)
  );

  vaasa_scheduler u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .set_full        (set_full),
    .y_loaded        (y_loaded),
    .cfg_written     (cfg_written),
    .cfg_written_bank(cfg_written_bank),
    .drained         (drained),
    .drained_slot    (drained_slot),
    .last_r_started  (last_r_started),
    .ahead_valid     (ahead_valid),
    .ahead_word      (ahead_word),
    .slice_valid     (slice_valid),
    .slice_first     (slice_first),
    .slice_end       (slice_end),
    .slice_z         (slice_z),
    .slice_slot      (slice_slot),
    .slice_iter      (slice_iter),
    .slice_group     (slice_group),
    .slice_h_word    (slice_h_word),
    .slice_r_word    (slice_r_word),
    .slice_phase     (slice_phase),
    .slice_clamp     (slice_clamp)
  );

  vaasa_hbcast u_bcast (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_valid   (slice_valid),
    .slice_first   (slice_first),
    .slice_end     (slice_end),
    .slice_z       (slice_z),
    .slice_slot    (slice_slot),
    .slice_iter    (slice_iter),
    .slice_group   (slice_group),
    .slice_h_word  (slice_h_word),
    .slice_phase   (slice_phase),
    .slice_clamp   (slice_clamp),
    .write         (write),
    .write_set     (write_set),
    .write_addr    (write_addr),
    .set_free      (set_free),
    .set_free_index(set_free_index),
    .h_enable      (h_enable),
    .h_write       (h_write),
    .h_addr        (h_addr),
    .h_rdata       (h_rdata),
    .hb_cmd_valid  (hb_cmd_valid),
    .hb_cmd_z      (hb_cmd_z),
    .hb_cmd_slot   (hb_cmd_slot),
    .hb_cmd_iter   (hb_cmd_iter),
    .hb_cmd_bank   (hb_cmd_bank),
    .hb_valid      (hb_valid),
    .hb_data       (hb_data)
  );

endmodule

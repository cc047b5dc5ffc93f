// Ports of the first tile on the workload, as a VCD for the placer's power
// estimate. The bench is locked, so this binds in from outside it.
module tile_port_recorder
  import vaasa_pkg::*;
  import tile_pkg::*;
(
  input logic                         core_clk,
  input logic                         rst_n,
  input logic                         hb_cmd_valid,
  input logic                         hb_cmd_z,
  input logic                         hb_cmd_slot,
  input logic [1:0]                   hb_cmd_iter,
  input logic                         hb_cmd_bank,
  input logic                         hb_valid,
  input logic [LANES*ENTRY_WIDTH-1:0] hb_data,
  input logic [63:0]                  rb_data,
  input logic                         rw_valid,
  input logic [6:0]                   rw_addr,
  input logic [31:0]                  rw_data,
  input logic                         cfg_valid,
  input logic                         cfg_bank,
  input logic [5:0]                   cfg_addr,
  input logic [31:0]                  cfg_data,
  input logic [1:0]                   xo_done,
  input logic                         xo_rd_valid,
  input logic [4:0]                   xo_rd_addr,
  input logic [SOFT_WIDTH-1:0]        xo_rd_data,
  input logic                         scan_en,
  input logic [TILE_CHAINS-1:0]       scan_in,
  input logic [TILE_CHAINS-1:0]       scan_out
);

  string file_name;

  // The dump covers the whole run from reset, because the configuration
  // that the tile takes at the start sets what its units do later.
  initial begin
    if ($value$plusargs("port_vcd=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(1, u_port_recorder);
    end
  end

endmodule

bind vaasa_det_tb.dut.u_tile_0 tile_port_recorder u_port_recorder (.*);

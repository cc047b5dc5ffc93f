// Scan shift through every chain of a stitched netlist, det_tile or vaasa_det
`timescale 1ns / 10ps

module scan_shift_tb;

  import vaasa_pkg::*;

`ifdef SCAN_TOP
  localparam int PORTS = SCAN_PORTS;
`else
  localparam int PORTS = TILE_CHAINS;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 200;
  localparam int MAX_CYCLES = 8192;

  logic             core_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // Every other input is held at zero and reset is released, so only the
  // scan path decides what reaches scan_out.
`ifdef SCAN_TOP
  logic        obs_ready;
  logic        chan_ready;
  logic        soft_valid;
  logic [47:0] soft_data;

  vaasa_det dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .obs_valid (1'b0),
    .obs_data  (64'd0),
    .obs_ready (obs_ready),
    .chan_valid(1'b0),
    .chan_data (64'd0),
    .chan_ready(chan_ready),
    .soft_valid(soft_valid),
    .soft_data (soft_data),
    .soft_ready(1'b0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  logic                  rw_valid;
  logic [6:0]            rw_addr;
  logic [31:0]           rw_data;
  logic [1:0]            xo_done;
  logic [SOFT_WIDTH-1:0] xo_rd_data;

  det_tile dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .hb_cmd_valid(1'b0),
    .hb_cmd_z    (1'b0),
    .hb_cmd_slot (1'b0),
    .hb_cmd_iter (2'd0),
    .hb_cmd_bank (1'b0),
    .hb_valid    (1'b0),
    .hb_data     ('0),
    .rb_data     (64'd0),
    .rw_valid    (rw_valid),
    .rw_addr     (rw_addr),
    .rw_data     (rw_data),
    .cfg_valid   (1'b0),
    .cfg_bank    (1'b0),
    .cfg_addr    (6'd0),
    .cfg_data    (32'd0),
    .xo_done     (xo_done),
    .xo_rd_valid (1'b0),
    .xo_rd_addr  (5'd0),
    .xo_rd_data  (xo_rd_data),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // chains from +chain_N=PORT,LENGTH,INVERSIONS, written by tests/run_scan_shift
  int chain_count = 0;
  int chain_port [PORTS];
  int chain_length [PORTS];
  int chain_inversions [PORTS];
  int cycles = 0;

  bit   in_bits [PORTS][MAX_CYCLES];
  logic out_bits [PORTS][MAX_CYCLES];

  // true when scan_out equals scan_in of length cycles before, inverted or not
  function automatic bit arrives(input int chain, input int length, input bit inverted);
    int port;
    port = chain_port[chain];
    for (int t = length; t < cycles; t++) begin
      if (out_bits[port][t] !== (in_bits[port][t-length] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string text;
    int unsigned state;
    int longest;
    int errors;
    int found;

    longest = 0;
    while ($value$plusargs($sformatf("chain_%0d=%%s", chain_count), text)) begin
      if (chain_count >= PORTS || $sscanf(text, "%d,%d,%d", chain_port[chain_count], chain_length[chain_count],
                                          chain_inversions[chain_count]) != 3) begin
        $display("ERROR cannot read chain %0d: %s", chain_count, text);
        $display("SCAN FAIL");
        $finish;
      end
      longest = chain_length[chain_count] > longest ? chain_length[chain_count] : longest;
      chain_count++;
    end
    cycles = longest + EXTRA_CYCLES;
    if (chain_count == 0 || cycles > MAX_CYCLES) begin
      $display("ERROR %0d chains, %0d cycles", chain_count, cycles);
      $display("SCAN FAIL");
      $finish;
    end

    // one random pattern a port, unrelated between ports
    state = 32'h1d87_2b41;
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        in_bits[p][t] = state[7];
      end
    end

    // Shift: scan_in changes at the falling edge and scan_out is sampled
    // just before the rising edge, so bit t leaves the chain at cycle t+length.
    for (int t = 0; t < cycles; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        scan_in[p] = in_bits[p][t];
      end
      #(PERIOD_NS / 2 - 0.1);
      for (int p = 0; p < PORTS; p++) begin
        out_bits[p][t] = scan_out[p];
      end
      #0.1;
      core_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
    end

    errors = 0;
    for (int c = 0; c < chain_count; c++) begin
      if (arrives(c, chain_length[c], chain_inversions[c] % 2 == 1)) begin
        $display("chain %0d (port %0d): %0d cycles, %s, as expected", c, chain_port[c], chain_length[c],
                 chain_inversions[c] % 2 == 1 ? "inverted" : "not inverted");
        continue;
      end
      errors++;
      found = 0;
      for (int length = 1; length < cycles - EXTRA_CYCLES / 2 && found == 0; length++) begin
        if (arrives(c, length, 1'b0)) found = length;
        if (arrives(c, length, 1'b1)) found = -length;
      end
      if (found == 0) begin
        $display("ERROR chain %0d (port %0d): expected %0d cycles, %s, but the pattern never arrives", c,
                 chain_port[c], chain_length[c], chain_inversions[c] % 2 == 1 ? "inverted" : "not inverted");
      end else begin
        $display("ERROR chain %0d (port %0d): expected %0d cycles, %s, but it arrives after %0d cycles, %s", c,
                 chain_port[c], chain_length[c], chain_inversions[c] % 2 == 1 ? "inverted" : "not inverted",
                 found < 0 ? -found : found, found < 0 ? "inverted" : "not inverted");
      end
    end

    $display("%0d chains, %0d shift cycles at %.1f ns", chain_count, cycles, PERIOD_NS);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d chains fail", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule

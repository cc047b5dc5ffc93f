// Four-state reset check of vaasa_det and of a lone det_tile
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;

  localparam int OBS_DEPTH = 4096;
  localparam int CHAN_DEPTH = 2048;
  localparam int RESET_EDGES = 3;
  localparam int PORT_CLEAR_EDGE = 3;
  localparam int TILE_CLEAR_EDGE = 1;
  localparam int GROUP_WORDS = 256;
  localparam int AFTER_RESET_CYCLES = 1500;
  localparam int READY_FROM_EDGE = 32;
  localparam int CYCLE_LIMIT = 30000;
  localparam int SLICE_WIDTH = LANES * ENTRY_WIDTH;

  // clock and edge count: cycle is the number of the last rising edge
  logic core_clk = 1'b0;
  int cycle = -1;
  real period_ns = 0.709;

  // top-level ports
  logic                  rst_n = 1'b0;
  logic                  obs_valid = 1'b0;
  logic [63:0]           obs_data = 'x;
  logic                  obs_ready;
  logic                  chan_valid = 1'b0;
  logic [63:0]           chan_data = 'x;
  logic                  chan_ready;
  logic                  soft_valid;
  logic [47:0]           soft_data;
  logic                  soft_ready = 1'b0;
  logic [SCAN_PORTS-1:0] scan_out;

  vaasa_det dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .obs_valid (obs_valid),
    .obs_data  (obs_data),
    .obs_ready (obs_ready),
    .chan_valid(chan_valid),
    .chan_data (chan_data),
    .chan_ready(chan_ready),
    .soft_valid(soft_valid),
    .soft_data (soft_data),
    .soft_ready(soft_ready),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // lone tile; its data inputs take new random words every cycle, since the
  // tile's own assertions compare operands and would fail on unknown data
  logic                   tile_rst_n = 1'b0;
  logic                   hb_cmd_valid = 1'b0;
  logic                   hb_cmd_z = 1'b0;
  logic                   hb_cmd_slot = 1'b0;
  logic [1:0]             hb_cmd_iter = 2'd0;
  logic                   hb_valid = 1'b0;
  logic                   cfg_valid = 1'b0;
  logic [5:0]             cfg_addr = '0;
  logic [31:0]            cfg_data = '0;
  logic [SLICE_WIDTH-1:0] hb_data = '0;
  logic [63:0]            rb_data = '0;
  logic                   rw_valid;
  logic [6:0]             rw_addr;
  logic [31:0]            rw_data;
  logic [1:0]             xo_done;
  logic [SOFT_WIDTH-1:0]  xo_rd_data;
  logic [TILE_CHAINS-1:0] tile_scan_out;

  det_tile tile (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n),
    .hb_cmd_valid(hb_cmd_valid),
    .hb_cmd_z    (hb_cmd_z),
    .hb_cmd_slot (hb_cmd_slot),
    .hb_cmd_iter (hb_cmd_iter),
    .hb_cmd_bank (1'b0),
    .hb_valid    (hb_valid),
    .hb_data     (hb_data),
    .rb_data     (rb_data),
    .rw_valid    (rw_valid),
    .rw_addr     (rw_addr),
    .rw_data     (rw_data),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (1'b0),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done),
    .xo_rd_valid (1'b0),
    .xo_rd_addr  (5'd0),
    .xo_rd_data  (xo_rd_data),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (tile_scan_out)
  );

  // results
  int errors = 0;
  int top_checks = 0;
  int tile_checks = 0;
  int soft_taken = 0;
  int rw_pulses = 0;
  int done_pulses [2] = '{0, 0};

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR edge %0d: %s", cycle, text);
    end
  endtask

  // case data
  string case_dir = "tests/cases";
  string case_name = "lanes";
  logic [63:0] obs_words [0:OBS_DEPTH-1];
  logic [63:0] chan_words [0:CHAN_DEPTH-1];
  logic [31:0] case_lengths [0:2];
  int obs_count;
  int chan_count;

  // sources and sink, driven just after each rising edge
  int unsigned random_state = 32'h2545_f491;
  bit streaming = 1'b0;
  int obs_next = 0;
  int chan_next = 0;

  function automatic logic [31:0] next_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return next_word() % 100 < percent;
  endfunction

  always @(posedge core_clk) begin
    if (obs_valid && obs_ready === 1'b1) obs_next++;
    if (chan_valid && chan_ready === 1'b1) chan_next++;
    if (soft_valid === 1'b1 && soft_ready) soft_taken++;

    if (!(obs_valid && obs_ready !== 1'b1)) begin
      obs_valid <= streaming && obs_next < obs_count && chance(80);
      obs_data <= obs_next < obs_count ? obs_words[obs_next] : 'x;
    end
    if (!(chan_valid && chan_ready !== 1'b1)) begin
      chan_valid <= streaming && chan_next < chan_count && chance(80);
      chan_data <= chan_next < chan_count ? chan_words[chan_next] : 'x;
    end
    // soft_ready stays low at first, so that only the reset can clear soft_valid
    soft_ready <= cycle >= READY_FROM_EDGE && chance(70);

    for (int i = 0; i < SLICE_WIDTH; i += 32) begin
      hb_data[i+:32] <= next_word();
    end
    rb_data <= {next_word(), next_word()};
  end

  // checks, on the values left by each rising edge
  always @(negedge core_clk) begin
    if (cycle >= PORT_CLEAR_EDGE) begin
      top_checks++;
      if ($isunknown({obs_ready, chan_ready, soft_valid})) begin
        fail($sformatf("obs_ready=%b chan_ready=%b soft_valid=%b", obs_ready, chan_ready, soft_valid));
      end else if (soft_valid && $isunknown(soft_data)) begin
        fail($sformatf("soft_data %h is unknown while soft_valid is high", soft_data));
      end
    end
    if (cycle >= TILE_CLEAR_EDGE) begin
      tile_checks++;
      if ($isunknown({rw_valid, xo_done})) begin
        fail($sformatf("tile rw_valid=%b xo_done=%b", rw_valid, xo_done));
      end else begin
        rw_pulses += rw_valid;
        done_pulses[0] += xo_done[0];
        done_pulses[1] += xo_done[1];
      end
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Tile: a configuration write, then R and Z passes of slot A in
  // iterations 1 and 4 on random data. It must return 64 r values a pass
  // and pulse xo_done[0] once, after the Z pass of iteration 4.
  task automatic tile_configure();
    for (int field = 0; field < 35; field++) begin
      @(negedge core_clk);
      cfg_valid = 1'b1;
      cfg_addr = field < 3 ? 6'(field) : 6'(field + 29);
      cfg_data = next_word();
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
  endtask

  task automatic tile_pass(input bit z, input logic [1:0] iteration);
    @(negedge core_clk);
    hb_cmd_valid = 1'b1;
    hb_cmd_z = z;
    hb_cmd_iter = iteration;
    @(negedge core_clk);
    hb_cmd_valid = 1'b0;
    hb_cmd_z = 1'bx;
    hb_cmd_iter = 2'bx;
    hb_valid = 1'b1;
    wait_edges(PASS_CYCLES);
    hb_valid = 1'b0;
    wait_edges(100);
  endtask

  task automatic run_tile();
    wait_edges(RESET_EDGES);
    tile_rst_n = 1'b1;
    wait_edges(4);
    tile_configure();
    tile_pass(1'b0, 2'd0);
    tile_pass(1'b1, 2'd0);
    tile_pass(1'b0, 2'd3);
    tile_pass(1'b1, 2'd3);
    wait_edges(100);
  endtask

  // Top: a reset of minimum length from the unknown start, the first group
  // of the case, then a reset of minimum length in mid-traffic.
  task automatic run_top();
    int restart;
    wait_edges(RESET_EDGES);
    rst_n = 1'b1;
    streaming = 1'b1;
    while (soft_taken < GROUP_WORDS && cycle < CYCLE_LIMIT) @(negedge core_clk);
    if (soft_taken < GROUP_WORDS) begin
      fail($sformatf("only %0d soft words by edge %0d", soft_taken, cycle));
    end
    $display("group 0 out by edge %0d, obs word %0d, chan word %0d", cycle, obs_next, chan_next);

    // both sources start again from their first word once the ports are idle
    wait_edges(37);
    rst_n = 1'b0;
    restart = cycle + 1 + PORT_CLEAR_EDGE;
    wait_edges(RESET_EDGES);
    rst_n = 1'b1;
    while (cycle < restart) @(negedge core_clk);
    obs_next = 0;
    chan_next = 0;
    obs_valid = 1'b0;
    chan_valid = 1'b0;
    wait_edges(AFTER_RESET_CYCLES);
    $display("second reset from edge %0d, run ended at edge %0d, obs word %0d, chan word %0d",
             restart - PORT_CLEAR_EDGE, cycle, obs_next, chan_next);
  endtask

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    $readmemh({case_dir, "/", case_name, "/len.hex"}, case_lengths);
    $readmemh({case_dir, "/", case_name, "/obs.hex"}, obs_words);
    $readmemh({case_dir, "/", case_name, "/chan.hex"}, chan_words);
    obs_count = int'(case_lengths[0]);
    chan_count = int'(case_lengths[1]);
    if ($isunknown(case_lengths[1]) || obs_count > OBS_DEPTH || chan_count > CHAN_DEPTH) begin
      $display("ERROR case %s cannot be read", case_name);
      $display("XCHECK FAIL");
      $finish;
    end

    period_ps = int'(period_ns * 1000.0);
    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0);
        cycle++;
        core_clk = 1'b1;
        #((period_ps / 2) / 1000.0);
        core_clk = 1'b0;
      end
    join_none

    fork
      run_top();
      run_tile();
    join

    if (rw_pulses != 2 * ANTENNAS) begin
      fail($sformatf("tile returned %0d r values for two passes of %0d rows", rw_pulses, ANTENNAS));
    end
    if (done_pulses[0] != 1 || done_pulses[1] != 0) begin
      fail($sformatf("tile pulsed xo_done %0d and %0d times, expected once for slot A", done_pulses[0],
                     done_pulses[1]));
    end
    $display("checked %0d edges of the top's ports and %0d of the tile's", top_checks, tile_checks);
    $display("tile: %0d r write-backs, xo_done pulses %0d and %0d", rw_pulses, done_pulses[0], done_pulses[1]);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("%0d errors", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

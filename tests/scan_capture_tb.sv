// Scan capture of the lane operand registers in a det_tile netlist
`timescale 1ns / 10ps

module scan_capture_tb;

  import vaasa_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int ENTRY_COUNT = 2 * LAYERS;
  localparam int FLUSH_EXTRA = 64;
  localparam int MAX_PATTERNS = 512;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_MISS_LINES = 200;

  logic                   core_clk = 1'b0;
  logic                   scan_en = 1'b1;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;
  logic                   rw_valid;
  logic [6:0]             rw_addr;
  logic [31:0]            rw_data;
  logic [1:0]             xo_done;
  logic [SOFT_WIDTH-1:0]  xo_rd_data;

  // Every input but scan_en and scan_in is held, with reset released.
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // table from +table=FILE, written by tests/scan_capture_patterns.py
  int patterns = 0;
  int cycles = 0;
  int chain_length [TILE_CHAINS];
  int chain_inversions [TILE_CHAINS];
  int observe_chain [LANES][ENTRY_WIDTH];
  int observe_cycle [LANES][ENTRY_WIDTH];
  bit observe_invert [LANES][ENTRY_WIDTH];
  int wanted [MAX_PATTERNS][LANES];
  logic [ENTRY_WIDTH-1:0] entry_value [MAX_PATTERNS][ENTRY_COUNT];
  string load_bits [MAX_PATTERNS][TILE_CHAINS];

  logic out_bits [TILE_CHAINS][MAX_CYCLES];

  int errors = 0;
  int reads [2];
  int misses [2];
  int unknown_bits = 0;
  int covered [LANES][ENTRY_COUNT];

  function automatic void fail(input string text);
    $display("ERROR %s", text);
    errors++;
  endfunction

  function automatic void read_table(input string path);
    int fd;
    int code;
    int lane;
    int bit_index;
    int chain;
    int pattern;
    int number;
    int value;
    string keyword;
    string line;
    string bits;
    int lanes_given;
    int chains_given;
    int counts [string];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s", keyword) != 1) continue;
      counts[keyword]++;
      case (keyword)
        "size": begin
          code = $sscanf(line, "size %d %d %d %d", patterns, cycles, lanes_given, chains_given);
          if (code != 4 || lanes_given != LANES || chains_given != TILE_CHAINS || patterns > MAX_PATTERNS
              || cycles > MAX_CYCLES || patterns < 1) begin
            fail($sformatf("table size line does not fit %0d lanes and %0d chains: %s", LANES, TILE_CHAINS, line));
            patterns = 0;
          end
        end
        "chain": begin
          code = $sscanf(line, "chain %d %d %d", chain, number, value);
          if (code != 3 || chain < 0 || chain >= TILE_CHAINS) fail($sformatf("cannot read: %s", line));
          else begin
            chain_length[chain] = number;
            chain_inversions[chain] = value;
          end
        end
        "observe": begin
          code = $sscanf(line, "observe %d %d %d %d %d", lane, bit_index, chain, number, value);
          if (code != 5 || lane < 0 || lane >= LANES || bit_index < 0 || bit_index >= ENTRY_WIDTH || chain < 0
              || chain >= TILE_CHAINS) fail($sformatf("cannot read: %s", line));
          else begin
            observe_chain[lane][bit_index] = chain;
            observe_cycle[lane][bit_index] = number;
            observe_invert[lane][bit_index] = value[0];
          end
        end
        "read": begin
          code = $sscanf(line, "read %d %d %d", pattern, lane, number);
          if (code != 3 || pattern < 0 || pattern >= patterns || lane < 0 || lane >= LANES || number < 0
              || number >= ENTRY_COUNT) fail($sformatf("cannot read: %s", line));
          else wanted[pattern][lane] = number;
        end
        "entry": begin
          code = $sscanf(line, "entry %d %d %h", pattern, number, value);
          if (code != 3 || pattern < 0 || pattern >= patterns || number < 0 || number >= ENTRY_COUNT)
            fail($sformatf("cannot read: %s", line));
          else entry_value[pattern][number] = value[ENTRY_WIDTH-1:0];
        end
        "load": begin
          code = $sscanf(line, "load %d %d %s", pattern, chain, bits);
          if (code != 3 || pattern < 0 || pattern >= patterns || chain < 0 || chain >= TILE_CHAINS
              || bits.len() != cycles) fail($sformatf("cannot read load line of pattern %0d chain %0d", pattern, chain));
          else load_bits[pattern][chain] = bits;
        end
        default: fail($sformatf("cannot read: %s", line));
      endcase
    end
    $fclose(fd);

    // every record present once
    if (counts["size"] != 1 || counts["chain"] != TILE_CHAINS || counts["observe"] != LANES * ENTRY_WIDTH
        || counts["read"] != patterns * LANES || counts["entry"] != patterns * ENTRY_COUNT
        || counts["load"] != patterns * TILE_CHAINS) begin
      fail($sformatf("table %s is incomplete: %0d size, %0d chain, %0d observe, %0d read, %0d entry, %0d load lines",
                     path, counts["size"], counts["chain"], counts["observe"], counts["read"], counts["entry"],
                     counts["load"]));
    end
  endfunction

  // Shift: scan_in changes at the falling edge and scan_out is sampled
  // just before the rising edge.
  task automatic shift(input int pattern, input int count);
    for (int t = 0; t < count; t++) begin
      for (int c = 0; c < TILE_CHAINS; c++) begin
        scan_in[c] = pattern >= 0 ? load_bits[pattern][c][t] == "1" : 1'b0;
      end
      #(PERIOD_NS / 2 - 0.1);
      for (int c = 0; c < TILE_CHAINS; c++) begin
        out_bits[c][t] = scan_out[c];
      end
      #0.1;
      core_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
    end
  endtask

  // one functional clock
  task automatic capture();
    scan_en = 1'b0;
    #(PERIOD_NS / 2);
    core_clk = 1'b1;
    #(PERIOD_NS / 2);
    core_clk = 1'b0;
    scan_en = 1'b1;
  endtask

  // Chain length and polarity, checked the way the scan shift test does
  task automatic flush();
    int unsigned state;
    bit in_bits [TILE_CHAINS][MAX_CYCLES];
    int longest;
    int wrong;

    longest = 0;
    for (int c = 0; c < TILE_CHAINS; c++) longest = chain_length[c] > longest ? chain_length[c] : longest;
    state = 32'h5a3c_96e1;
    for (int t = 0; t < longest + FLUSH_EXTRA; t++) begin
      for (int c = 0; c < TILE_CHAINS; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        in_bits[c][t] = state[11];
        scan_in[c] = in_bits[c][t];
      end
      #(PERIOD_NS / 2 - 0.1);
      for (int c = 0; c < TILE_CHAINS; c++) out_bits[c][t] = scan_out[c];
      #0.1;
      core_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
    end
    for (int c = 0; c < TILE_CHAINS; c++) begin
      wrong = 0;
      for (int t = chain_length[c]; t < longest + FLUSH_EXTRA; t++) begin
        if (out_bits[c][t] !== (in_bits[c][t-chain_length[c]] ^ chain_inversions[c][0])) wrong++;
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d inversions, shift as expected", c, chain_length[c], chain_inversions[c]);
      end else begin
        fail($sformatf("chain %0d: %0d of %0d bits do not come back after %0d cycles with %0d inversions", c, wrong,
                       longest + FLUSH_EXTRA - chain_length[c], chain_length[c], chain_inversions[c]));
      end
    end
  endtask

  // each lane's x_operand against the entry its address selected
  function automatic void check(input int pattern);
    logic [ENTRY_WIDTH-1:0] seen;
    logic [ENTRY_WIDTH-1:0] expected;
    int address;
    int in_class;
    string holder;

    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < ENTRY_WIDTH; b++) begin
        seen[b] = out_bits[observe_chain[l][b]][observe_cycle[l][b]] ^ observe_invert[l][b];
      end
      address = wanted[pattern][l];
      expected = entry_value[pattern][address];
      in_class = address % LANES == l;
      reads[in_class]++;
      covered[l][address]++;
      if (seen === expected) continue;

      misses[in_class]++;
      if ($isunknown(seen)) begin
        unknown_bits += $countbits(seen, 1'bx, 1'bz);
        holder = "unknown bits";
      end else begin
        holder = "held by no entry";
        for (int e = 0; e < ENTRY_COUNT; e++) begin
          if (entry_value[pattern][e] === seen) holder = $sformatf("the value of entry %0d", e);
        end
      end
      if (misses[0] + misses[1] <= MAX_MISS_LINES) begin
        $display("MISS pattern %0d lane %0d address %0d (%s own class): seen %h, %s; entry %0d holds %h", pattern, l,
                 address, in_class ? "inside" : "outside", seen, holder, address, expected);
      end
    end
  endfunction

  initial begin
    string path;
    int uncovered;

    reads = '{0, 0};
    misses = '{0, 0};
    if (!$value$plusargs("table=%s", path)) begin
      fail("no +table=FILE");
    end else begin
      read_table(path);
    end
    if (errors != 0 || patterns == 0) begin
      $display("SCAN CAPTURE FAIL");
      $finish;
    end

    flush();
    if (errors != 0) begin
      $display("SCAN CAPTURE FAIL");
      $finish;
    end

    // Pattern p is shifted in while pattern p-1's capture is shifted out.
    shift(0, cycles);
    for (int p = 0; p < patterns; p++) begin
      capture();
      shift(p + 1 < patterns ? p + 1 : -1, cycles);
      check(p);
    end

    uncovered = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ENTRY_COUNT; e++) begin
        if (covered[l][e] == 0) begin
          fail($sformatf("lane %0d never read entry %0d", l, e));
          uncovered++;
        end
      end
    end

    $display("%0d patterns, %0d lane reads outside own class (%0d missed), %0d inside (%0d missed), %0d unknown bits",
             patterns, reads[0], misses[0], reads[1], misses[1], unknown_bits);
    if (errors == 0 && misses[0] + misses[1] == 0) begin
      $display("SCAN CAPTURE PASS");
    end else begin
      $display("SCAN CAPTURE FAIL");
    end
    $finish;
  end

endmodule

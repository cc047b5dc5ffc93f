// Clock gates of the tile's pin register banks and of the top's scan pipeline
module pin_gates_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;

  localparam int HALF_PERIOD_NS = 5;
  localparam int SLICE_WIDTH = LANES * ENTRY_WIDTH;
  localparam int BANK_WIDTH = SLICE_WIDTH > 64 ? SLICE_WIDTH : 64;
  localparam int BANKS = 5;
  localparam int START_RESET_CYCLES = 4;
  localparam int ERRORS_SHOWN = 12;
  localparam int ERRORS_IN_VERDICT = 1;

  localparam int COMMAND = 0;
  localparam int SLICE = 1;
  localparam int RESID_WORD = 2;
  localparam int CONFIG = 3;
  localparam int READ_ADDRESS = 4;

  // ports
  logic                         core_clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         hb_cmd_valid = 1'b0;
  logic                         hb_cmd_z = 1'b0;
  logic                         hb_cmd_slot = 1'b0;
  logic [1:0]                   hb_cmd_iter = '0;
  logic                         hb_cmd_bank = 1'b0;
  logic                         hb_valid = 1'b0;
  logic [SLICE_WIDTH-1:0]       hb_data = '0;
  logic [63:0]                  rb_data = '0;
  logic                         rw_valid;
  logic [6:0]                   rw_addr;
  logic [31:0]                  rw_data;
  logic                         cfg_valid = 1'b0;
  logic                         cfg_bank = 1'b0;
  logic [5:0]                   cfg_addr = '0;
  logic [31:0]                  cfg_data = '0;
  logic [1:0]                   xo_done;
  logic                         xo_rd_valid = 1'b0;
  logic [4:0]                   xo_rd_addr = '0;
  logic [SOFT_WIDTH-1:0]        xo_rd_data;
  logic                         scan_en = 1'b0;
  logic [TILE_CHAINS-1:0]       scan_in = '0;
  logic [TILE_CHAINS-1:0]       scan_out;

  det_tile dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .hb_cmd_valid(hb_cmd_valid),
    .hb_cmd_z    (hb_cmd_z),
    .hb_cmd_slot (hb_cmd_slot),
    .hb_cmd_iter (hb_cmd_iter),
    .hb_cmd_bank (hb_cmd_bank),
    .hb_valid    (hb_valid),
    .hb_data     (hb_data),
    .rb_data     (rb_data),
    .rw_valid    (rw_valid),
    .rw_addr     (rw_addr),
    .rw_data     (rw_data),
    .cfg_valid   (cfg_valid),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .xo_done     (xo_done),
    .xo_rd_valid (xo_rd_valid),
    .xo_rd_addr  (xo_rd_addr),
    .xo_rd_data  (xo_rd_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // generator of the bench's own, so that a seed repeats in any simulator
  int unsigned random_state = 32'h2b7e_1516;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [BANK_WIDTH-1:0] random_bits();
    logic [BANK_WIDTH-1:0] bits;
    bits = '0;
    for (int i = 0; i < BANK_WIDTH; i += 32) bits = {bits, random_word()};
    return bits;
  endfunction

  // banks as seen in the tile and at the pins
  string bank_names[BANKS] = '{"command", "slice", "residual word", "configuration", "read address"};

  function automatic logic [BANK_WIDTH-1:0] bank_value(input int bank);
    case (bank)
      COMMAND: return BANK_WIDTH'({dut.command_z_q, dut.command_slot_q, dut.command_iteration_q, dut.command_bank_q});
      SLICE: return BANK_WIDTH'(dut.slice_q);
      RESID_WORD: return BANK_WIDTH'(dut.resid_word_q);
      CONFIG: return BANK_WIDTH'({dut.config_bank_q, dut.config_address_q, dut.config_data_q});
      default: return BANK_WIDTH'(dut.read_address_q);
    endcase
  endfunction

  function automatic logic [BANK_WIDTH-1:0] pin_value(input int bank);
    case (bank)
      COMMAND: return BANK_WIDTH'({hb_cmd_z, hb_cmd_slot, hb_cmd_iter, hb_cmd_bank});
      SLICE: return BANK_WIDTH'(hb_data);
      RESID_WORD: return BANK_WIDTH'(rb_data);
      CONFIG: return BANK_WIDTH'({cfg_bank, cfg_addr, cfg_data});
      default: return BANK_WIDTH'(xo_rd_addr);
    endcase
  endfunction

  function automatic logic load_pin(input int bank);
    case (bank)
      COMMAND: return hb_cmd_valid;
      SLICE: return hb_valid;
      RESID_WORD: return hb_valid;
      CONFIG: return cfg_valid;
      default: return xo_rd_valid;
    endcase
  endfunction

  // results
  int    cycle = 0;
  int    errors = 0;
  int    load_checks[BANKS];
  int    hold_checks[BANKS];
  int    shift_checks[BANKS];
  int    bank_errors[BANKS];
  string first_errors[$];

  task automatic report(input string message);
    errors++;
    if (first_errors.size() < ERRORS_IN_VERDICT) first_errors.push_back(message);
    if (errors <= ERRORS_SHOWN) $error("cycle %0d: %s", cycle, message);
  endtask

  // model state after the last edge
  logic [BANK_WIDTH-1:0] expected[BANKS];
  bit                    known[BANKS];
  bit                    loaded[BANKS];
  bit                    shifted[BANKS];

  task automatic model_edge();
    for (int b = 0; b < BANKS; b++) begin
      loaded[b] = load_pin(b) === 1'b1;
      shifted[b] = scan_en === 1'b1;
      if (loaded[b] || shifted[b]) begin
        expected[b] = pin_value(b);
        known[b] = 1'b1;
      end
    end
  endtask

  task automatic check_banks();
    logic [BANK_WIDTH-1:0] value;
    string                 edge_kind;

    for (int b = 0; b < BANKS; b++) begin
      if (!known[b]) continue;
      if (shifted[b]) begin
        shift_checks[b]++;
        edge_kind = "shift";
      end else if (loaded[b]) begin
        load_checks[b]++;
        edge_kind = "load";
      end else begin
        hold_checks[b]++;
        edge_kind = "hold";
      end
      value = bank_value(b);
      if (value !== expected[b]) begin
        bank_errors[b]++;
        report($sformatf("%s bank %0h after a %s edge, want %0h", bank_names[b], value, edge_kind, expected[b]));
      end
    end
  endtask

  // Pins
  // Every input takes new random bits in every cycle. The valid pins are
  // high with a density that changes from phase to phase, so that banks see
  // long runs of loads and of holds. Shift phases hold scan_en high, and
  // short resets fall at random in the functional phases.
  int shift_phases = 0;
  int shift_cycles = 0;
  int resets = 0;

  task automatic drive_pins(input int density, input bit shift, input bit reset_now);
    logic [BANK_WIDTH-1:0] bits;

    rst_n = !reset_now;
    scan_en = shift;
    hb_cmd_valid = random_below(8) < density;
    hb_valid = random_below(8) < density;
    cfg_valid = random_below(8) < density;
    xo_rd_valid = random_below(8) < density;

    bits = random_bits();
    hb_cmd_z = bits[0];
    hb_cmd_slot = bits[1];
    hb_cmd_iter = bits[3:2];
    hb_cmd_bank = bits[4];
    cfg_bank = bits[5];
    cfg_addr = bits[11:6];
    xo_rd_addr = bits[16:12];
    scan_in = bits[16+TILE_CHAINS:17];
    cfg_data = random_word();
    hb_data = SLICE_WIDTH'(random_bits());
    rb_data = 64'(random_bits());
  endtask

  initial begin
    int    seed;
    int    cycle_count;
    int    phase_left;
    int    density;
    int    reset_left;
    bit    shift;
    bit    complete;
    string verdict_errors;
    string counts;

    seed = 1;
    cycle_count = 6000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_count));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    foreach (known[b]) begin
      known[b] = 1'b0;
      loaded[b] = 1'b0;
      shifted[b] = 1'b0;
      load_checks[b] = 0;
      hold_checks[b] = 0;
      shift_checks[b] = 0;
      bank_errors[b] = 0;
    end

    fork
      forever begin
        #(HALF_PERIOD_NS) core_clk = ~core_clk;
      end
    join_none

    shift = 1'b0;
    density = 4;
    phase_left = 0;
    reset_left = START_RESET_CYCLES;

    // Pins change at the falling edge, where the clock gates take their
    // enables, and the banks are read there before the pins change.
    @(negedge core_clk);
    while (cycle < cycle_count) begin
      check_banks();

      // next phase
      if (phase_left == 0 && reset_left == 0) begin
        shift = !shift && random_below(3) == 0;
        if (shift) begin
          phase_left = 4 + random_below(40);
          shift_phases++;
        end else begin
          phase_left = 20 + random_below(300);
          density = random_below(9);
        end
      end
      if (phase_left > 0) phase_left--;

      // reset of three to five cycles
      if (!shift && reset_left == 0 && random_below(400) == 0) begin
        reset_left = 3 + random_below(3);
        resets++;
      end

      if (shift) shift_cycles++;
      drive_pins(density, shift, reset_left > 0);
      if (reset_left > 0) reset_left--;

      @(posedge core_clk);
      model_edge();
      @(negedge core_clk);
      cycle++;
    end
    check_banks();

    // coverage
    complete = shift_phases > 0 && resets > 0;
    for (int b = 0; b < BANKS; b++) begin
      if (load_checks[b] == 0 || hold_checks[b] == 0 || shift_checks[b] == 0) complete = 1'b0;
      $display("%s bank: %0d load, %0d hold and %0d shift edges checked, %0d errors",
               bank_names[b], load_checks[b], hold_checks[b], shift_checks[b], bank_errors[b]);
    end
    if (!complete) begin
      report($sformatf("traffic lacks a case: %0d shift phases, %0d resets, or a bank without a load, hold or shift edge",
                       shift_phases, resets));
    end
    $display("%0d cycles at L = %0d, %0d of them in %0d shift phases, %0d resets after the first, seed %0d",
             cycle, LANES, shift_cycles, shift_phases, resets, seed);

    if (errors == 0) begin
      counts = "";
      for (int b = 0; b < BANKS; b++) begin
        if (b > 0) counts = {counts, ", "};
        counts = {counts, $sformatf("%s %0d/%0d/%0d", bank_names[b], load_checks[b], hold_checks[b], shift_checks[b])};
      end
      $display("PIN GATES TILE PASS: %0d cycles, load/hold/shift edges per bank: %s", cycle, counts);
      $finish;
    end else begin
      verdict_errors = "";
      foreach (first_errors[i]) begin
        if (i > 0) verdict_errors = {verdict_errors, "; "};
        verdict_errors = {verdict_errors, first_errors[i]};
      end
      counts = "";
      for (int b = 0; b < BANKS; b++) begin
        if (b > 0) counts = {counts, ", "};
        counts = {counts, $sformatf("%s %0d", bank_names[b], bank_errors[b])};
      end
      $display("PIN GATES TILE FAIL: %0d cycles, errors per bank: %s, first: %s", cycle, counts, verdict_errors);
      $fatal(1, "pin gates tile bench failed");
    end
  end

endmodule

module pin_gates_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int HALF_PERIOD_NS = 5;
  localparam int WIDTH = 32;
  localparam int GROUP = 4;
  localparam int STAGES = 2;
  localparam int ERRORS_SHOWN = 12;
  localparam int ERRORS_IN_VERDICT = 1;

  // ports
  logic             clk = 1'b0;
  logic             scan_en = 1'b0;
  logic [WIDTH-1:0] chain_in = '0;
  logic [WIDTH-1:0] chain_out;

  vaasa_scan_pipe #(
    .WIDTH(WIDTH),
    .GROUP(GROUP)
  ) dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .chain_in (chain_in),
    .chain_out(chain_out)
  );

  // generator of the bench's own, so that a seed repeats in any simulator
  int unsigned random_state = 32'h7e15_2b16;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // results
  string stage_names[STAGES] = '{"near_source_q", "near_sink_q"};
  int    cycle = 0;
  int    errors = 0;
  int    shift_checks[STAGES];
  int    hold_checks[STAGES];
  int    stage_errors[STAGES];
  string first_errors[$];

  task automatic report(input string message);
    errors++;
    if (first_errors.size() < ERRORS_IN_VERDICT) first_errors.push_back(message);
    if (errors <= ERRORS_SHOWN) $error("cycle %0d: %s", cycle, message);
  endtask

  // model state after the last edge
  logic [WIDTH-1:0] expected[STAGES];
  bit               known[STAGES];
  bit               shifted;

  task automatic model_edge();
    shifted = scan_en === 1'b1;
    if (shifted) begin
      expected[1] = expected[0];
      known[1] = known[0];
      expected[0] = chain_in;
      known[0] = 1'b1;
    end
  endtask

  task automatic check_stages();
    logic [WIDTH-1:0] value;

    for (int s = 0; s < STAGES; s++) begin
      if (!known[s]) continue;
      if (shifted) shift_checks[s]++;
      else hold_checks[s]++;
      value = s == 0 ? dut.near_source_q : dut.near_sink_q;
      if (value !== expected[s]) begin
        stage_errors[s]++;
        report($sformatf("%s %0h after a %s edge, want %0h", stage_names[s], value, shifted ? "shift" : "hold",
                         expected[s]));
      end
    end
    if (known[1] && chain_out !== expected[1]) begin
      report($sformatf("chain_out %0h, want %0h", chain_out, expected[1]));
    end
  endtask

  // Pins
  // chain_in takes new random bits in every cycle. scan_en stays high or low
  // for phases of random length, and some phases last a single cycle.
  int shift_phases = 0;
  int shift_cycles = 0;

  initial begin
    int    seed;
    int    cycle_count;
    int    phase_left;
    bit    complete;
    string verdict_errors;

    seed = 1;
    cycle_count = 3000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_count));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    foreach (known[s]) begin
      known[s] = 1'b0;
      shift_checks[s] = 0;
      hold_checks[s] = 0;
      stage_errors[s] = 0;
    end
    shifted = 1'b0;

    fork
      forever begin
        #(HALF_PERIOD_NS) clk = ~clk;
      end
    join_none

    phase_left = 8;

    @(negedge clk);
    while (cycle < cycle_count) begin
      check_stages();

      if (phase_left == 0) begin
        scan_en = !scan_en;
        phase_left = random_below(4) == 0 ? 1 : 2 + random_below(60);
        if (scan_en) shift_phases++;
      end
      phase_left--;
      if (scan_en) shift_cycles++;
      chain_in = random_word();

      @(posedge clk);
      model_edge();
      @(negedge clk);
      cycle++;
    end
    check_stages();

    // coverage
    complete = shift_phases > 0;
    for (int s = 0; s < STAGES; s++) begin
      if (shift_checks[s] == 0 || hold_checks[s] == 0) complete = 1'b0;
      $display("%s: %0d shift and %0d hold edges checked, %0d errors", stage_names[s], shift_checks[s],
               hold_checks[s], stage_errors[s]);
    end
    if (!complete) report($sformatf("traffic lacks a case: %0d shift phases, or a stage without a shift or hold edge",
                                    shift_phases));
    $display("%0d cycles, %0d of them in %0d shift phases, seed %0d", cycle, shift_cycles, shift_phases, seed);

    if (errors == 0) begin
      $display("PIN GATES SCAN PASS: %0d cycles, shift/hold edges near_source_q %0d/%0d, near_sink_q %0d/%0d", cycle,
               shift_checks[0], hold_checks[0], shift_checks[1], hold_checks[1]);
      $finish;
    end else begin
      verdict_errors = "";
      foreach (first_errors[i]) begin
        if (i > 0) verdict_errors = {verdict_errors, "; "};
        verdict_errors = {verdict_errors, first_errors[i]};
      end
      $display("PIN GATES SCAN FAIL: %0d cycles, %0d near_source_q and %0d near_sink_q errors, first: %s", cycle,
               stage_errors[0], stage_errors[1], verdict_errors);
      $fatal(1, "pin gates scan bench failed");
    end
  end

endmodule

// Unit testbench of the collector's tau floor, with eight modelled tiles
module collect_floor_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;

  localparam int HALF_PERIOD_NS = 5;
  localparam int RESET_EDGES = 4;
  localparam int SLOT_WORDS = TILES * LAYERS;
  localparam int GROUP_WORDS = 2 * SLOT_WORDS;
  localparam int TAU_LOW = TAG_WIDTH;
  localparam int X_LOW = TAG_WIDTH + VAR_WIDTH;
  localparam int IDLE_CYCLES = 64;
  localparam int CYCLES_PER_WORD_LIMIT = 200;
  localparam int ERRORS_SHOWN = 20;

  // ports
  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;
  logic                             port_rst_n = 1'b0;
  logic [TILES-1:0][1:0]            xo_done = '0;
  logic [TILES-1:0]                 xo_rd_valid;
  logic [TILES-1:0][4:0]            xo_rd_addr;
  logic [TILES-1:0][SOFT_WIDTH-1:0] xo_rd_data = '0;
  logic                             soft_valid;
  logic [SOFT_WIDTH-1:0]            soft_data;
  logic                             soft_ready = 1'b0;
  logic                             bank_done;
  logic                             drained;
  logic                             drained_slot;

  vaasa_collect dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (1'b0),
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

  // generator of the bench's own, so that a seed repeats in any simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [SOFT_WIDTH-1:0] soft_word(input logic [X_WIDTH-1:0] x_i,
                                                      input logic [X_WIDTH-1:0] x_q,
                                                      input logic [VAR_WIDTH-1:0] tau,
                                                      input logic [TAG_WIDTH-1:0] tag);
    return {x_i, x_q, tau, tag};
  endfunction

  function automatic logic [SOFT_WIDTH-1:0] random_fields(input logic [VAR_WIDTH-1:0] tau);
    return soft_word(X_WIDTH'(random_word()), X_WIDTH'(random_word()), tau, TAG_WIDTH'(random_word()));
  endfunction

  function automatic logic [VAR_WIDTH-1:0] tau_of(input logic [SOFT_WIDTH-1:0] word);
    return word[TAU_LOW +: VAR_WIDTH];
  endfunction

  function automatic logic [SOFT_WIDTH-1:0] floored(input logic [SOFT_WIDTH-1:0] word);
    logic [SOFT_WIDTH-1:0] result;
    result = word;
    if (tau_of(word) == '0) result[TAU_LOW] = 1'b1;
    return result;
  endfunction

  // Word list
  // The directed words are shuffled in among random ones, so that tau 0
  // and the single bits reach the port from every tile and under every
  // pattern of soft_ready.
  logic [SOFT_WIDTH-1:0] words[$];
  int tau_zero_words = 0;
  int tau_one_words = 0;
  int single_bit_words[VAR_WIDTH];

  task automatic add_word(input logic [SOFT_WIDTH-1:0] word);
    words.push_back(word);
  endtask

  task automatic add_patterns(input logic [VAR_WIDTH-1:0] tau, input int random_count);
    add_word(soft_word('0, '0, tau, '0));
    add_word(soft_word('1, '1, tau, '1));
    repeat (random_count) add_word(random_fields(tau));
  endtask

  task automatic make_words(input int total);
    // tau 0 beside set bits at both edges of the field
    add_patterns(16'h0000, 8);
    add_word(soft_word('0, '0, 16'h0000, 8'h80));
    add_word(soft_word('0, 12'h001, 16'h0000, '0));
    add_word(soft_word(12'h800, '0, 16'h0000, 8'h01));
    add_word(soft_word(12'haaa, 12'h555, 16'h0000, 8'ha5));
    add_word(soft_word(12'h555, 12'haaa, 16'h0000, 8'h5a));

    add_patterns(16'h0001, 4);
    for (int bit_index = 0; bit_index < VAR_WIDTH; bit_index++) begin
      add_patterns(VAR_WIDTH'(1) << bit_index, 2);
    end
    add_patterns(16'hffff, 1);
    add_patterns(16'hfffe, 1);
    add_patterns(16'h0003, 1);

    while (words.size() < total) begin
      case (random_below(16))
        0, 1: add_word(random_fields('0));
        2: add_word(random_fields(16'h0001));
        3: add_word(random_fields(VAR_WIDTH'(1) << random_below(VAR_WIDTH)));
        default: add_word(random_fields(VAR_WIDTH'(random_word())));
      endcase
    end

    for (int i = words.size() - 1; i > 0; i--) begin
      int j;
      logic [SOFT_WIDTH-1:0] swap;
      j = random_below(i + 1);
      swap = words[i];
      words[i] = words[j];
      words[j] = swap;
    end

    foreach (words[i]) begin
      logic [VAR_WIDTH-1:0] tau;
      tau = tau_of(words[i]);
      if (tau == '0) tau_zero_words++;
      if (tau == 16'h0001) tau_one_words++;
      for (int bit_index = 0; bit_index < VAR_WIDTH; bit_index++) begin
        if (tau == VAR_WIDTH'(1) << bit_index) single_bit_words[bit_index]++;
      end
    end
  endtask

  // Tiles
  // A slot's results are written before its xo_done pulse, and the slot is
  // free again once drained names it, when its last word is in the FIFO.
  logic [SOFT_WIDTH-1:0] results[TILES][2][LAYERS];
  bit                    slot_loaded[2];
  bit                    read_valid_1[TILES];
  bit                    read_valid_2[TILES];
  logic [4:0]            read_addr_1[TILES];
  logic [4:0]            read_addr_2[TILES];

  // results
  int cycle = 0;
  int errors = 0;
  int tau_errors = 0;
  int field_errors = 0;
  int protocol_errors = 0;
  int extra_words = 0;
  int received = 0;
  int received_tau_zero = 0;
  int reads = 0;
  int stalled_cycles = 0;
  int drained_count = 0;
  logic [SOFT_WIDTH-1:0] expected[$];

  task automatic report(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $error("cycle %0d: %s", cycle, message);
  endtask

  // A read seen in cycle c is answered in cycle c + 2, and xo_rd_data
  // carries a random word in every other cycle, so a read taken in the
  // wrong cycle shows as a wrong word.
  task automatic tile_cycle();
    for (int tile = 0; tile < TILES; tile++) begin
      if (read_valid_2[tile]) begin
        xo_rd_data[tile] = results[tile][read_addr_2[tile][4]][read_addr_2[tile][3:0]];
      end else begin
        xo_rd_data[tile] = {16'(random_word()), random_word()};
      end
      read_valid_2[tile] = read_valid_1[tile];
      read_addr_2[tile] = read_addr_1[tile];
      read_valid_1[tile] = xo_rd_valid[tile];
      read_addr_1[tile] = xo_rd_addr[tile];
      if (xo_rd_valid[tile]) begin
        reads++;
        if (!slot_loaded[xo_rd_addr[tile][4]]) begin
          protocol_errors++;
          report($sformatf("tile %0d read slot %0d, which holds no results", tile, xo_rd_addr[tile][4]));
        end
      end
    end
  endtask

  // Feeder: slots A and B in turn, with a random gap before each xo_done
  int slot_count;
  int slots_sent = 0;
  int feed_gap = 0;
  int word_index = 0;

  task automatic feed_cycle();
    int slot;
    xo_done = '0;
    if (drained) begin
      drained_count++;
      if (32'(drained_slot) != (drained_count - 1) % 2) begin
        protocol_errors++;
        report($sformatf("drained names slot %0d as drain %0d", drained_slot, drained_count));
      end
      slot_loaded[drained_slot] = 1'b0;
    end
    if (slots_sent == slot_count) return;
    slot = slots_sent % 2;
    if (slot_loaded[slot]) return;
    if (feed_gap > 0) begin
      feed_gap--;
      return;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        results[tile][slot][layer] = words[word_index];
        expected.push_back(words[word_index]);
        word_index++;
      end
    end
    slot_loaded[slot] = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      xo_done[tile][slot] = 1'b1;
    end
    slots_sent++;
    feed_gap = random_below(40);
  endtask

  // Port
  // soft_ready follows one pattern per group: always high, random, long
  // stalls that fill the FIFO, then mostly high.
  bit                    ready_run_high = 1'b1;
  int                    ready_run_left = 0;
  bit                    held = 1'b0;
  logic [SOFT_WIDTH-1:0] held_data;

  task automatic choose_ready();
    case (received / GROUP_WORDS % 4)
      0: soft_ready = 1'b1;
      1: soft_ready = random_below(2) == 0;
      2: begin
        if (ready_run_left == 0) begin
          ready_run_high = !ready_run_high;
          ready_run_left = ready_run_high ? 1 + random_below(12) : 1 + random_below(60);
        end
        ready_run_left--;
        soft_ready = ready_run_high;
      end
      default: soft_ready = random_below(5) != 0;
    endcase
  endtask

  task automatic check_word(input logic [SOFT_WIDTH-1:0] data);
    logic [SOFT_WIDTH-1:0] source;
    logic [SOFT_WIDTH-1:0] want;
    if (expected.size() == 0) begin
      extra_words++;
      report($sformatf("word %h beyond the %0d sent", data, slots_sent * SLOT_WORDS));
      return;
    end
    source = expected.pop_front();
    want = floored(source);
    if (tau_of(source) == '0) received_tau_zero++;
    if (data[SOFT_WIDTH-1:X_LOW] !== want[SOFT_WIDTH-1:X_LOW] || data[TAG_WIDTH-1:0] !== want[TAG_WIDTH-1:0]) begin
      field_errors++;
      report($sformatf("word %0d: x and tag %h %h, tile sent %h %h", received,
                       data[SOFT_WIDTH-1:X_LOW], data[TAG_WIDTH-1:0], want[SOFT_WIDTH-1:X_LOW], want[TAG_WIDTH-1:0]));
    end
    if (tau_of(data) !== tau_of(want)) begin
      tau_errors++;
      report($sformatf("word %0d: tau %h, tile sent %h, port must carry %h", received,
                       tau_of(data), tau_of(source), tau_of(want)));
    end
    received++;
  endtask

  // A word held against soft_ready must stay on the port unchanged.
  task automatic port_cycle();
    if (held && (soft_valid !== 1'b1 || soft_data !== held_data)) begin
      protocol_errors++;
      report($sformatf("held word %h left the port as %b %h before it was taken", held_data, soft_valid, soft_data));
    end
    held = 1'b0;
    choose_ready();
    if (soft_valid === 1'b1) begin
      if (soft_ready) begin
        check_word(soft_data);
      end else begin
        held = 1'b1;
        held_data = soft_data;
        stalled_cycles++;
      end
    end else if (soft_valid !== 1'b0) begin
      protocol_errors++;
      report($sformatf("soft_valid is %b", soft_valid));
    end
  endtask

  // Inputs change at the falling edge, where every output of the collector
  // is settled.
  initial begin
    int seed;
    int groups;
    int total;
    int cycle_limit;
    int idle_left;
    int fewest_single;
    seed = 1;
    groups = 4;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("groups=%d", groups));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    slot_count = 2 * groups;
    total = slot_count * SLOT_WORDS;
    cycle_limit = total * CYCLES_PER_WORD_LIMIT;
    foreach (single_bit_words[b]) single_bit_words[b] = 0;
    foreach (read_valid_1[t]) begin
      read_valid_1[t] = 1'b0;
      read_valid_2[t] = 1'b0;
    end
    slot_loaded[0] = 1'b0;
    slot_loaded[1] = 1'b0;
    make_words(total);

    fork
      forever begin
        #(HALF_PERIOD_NS) clk = ~clk;
      end
    join_none

    // reset
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    port_rst_n = 1'b1;

    // traffic, then a quiet tail in which no further word may appear
    idle_left = IDLE_CYCLES;
    while (idle_left > 0 && cycle < cycle_limit) begin
      @(negedge clk);
      cycle++;
      tile_cycle();
      port_cycle();
      feed_cycle();
      if (slots_sent == slot_count && expected.size() == 0) idle_left--;
    end
    soft_ready = 1'b0;

    // totals
    if (expected.size() > 0) begin
      report($sformatf("%0d of %0d words never reached the port in %0d cycles", expected.size(), total, cycle));
    end
    if (received != total) begin
      report($sformatf("%0d words received, %0d sent", received, total));
    end
    if (drained_count != slot_count) begin
      protocol_errors++;
      report($sformatf("drained pulsed %0d times for %0d slots", drained_count, slot_count));
    end
    if (tau_zero_words == 0 || tau_one_words == 0) begin
      report("the word list holds no tau 0 or no tau 1");
    end
    fewest_single = total;
    foreach (single_bit_words[b]) begin
      if (single_bit_words[b] == 0) report($sformatf("the word list holds no tau of bit %0d alone", b));
      if (single_bit_words[b] < fewest_single) fewest_single = single_bit_words[b];
    end

    $display("word list: %0d words, tau 0 %0d, tau 1 %0d, at least %0d of each tau with one bit set", total,
             tau_zero_words, tau_one_words, fewest_single);
    $display("checked %0d words in %0d cycles, %0d reads, %0d stalled cycles, %0d drains",
             received, cycle, reads, stalled_cycles, drained_count);
    if (errors == 0) begin
      $display("COLLECT FLOOR PASS: %0d words, %0d with tau 0", received, received_tau_zero);
      $finish;
    end else begin
      $display("%0d mismatches", tau_errors + field_errors);
      $display("COLLECT FLOOR FAIL: %0d words of %0d, %0d with tau 0, %0d tau mismatches, %0d other field mismatches, %0d extra, %0d protocol errors",
               received, total, received_tau_zero, tau_errors, field_errors, extra_words, protocol_errors);
      $fatal(1, "collector tau floor failed");
    end
  end

endmodule

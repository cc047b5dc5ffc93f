// Self-checking top-level testbench of vaasa_det
module vaasa_det_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;

  // case storage, sized for the largest case
  localparam int OBS_DEPTH = 65536;
  localparam int CHAN_DEPTH = 32768;
  localparam int SOFT_DEPTH = 32768;
  localparam int GROUP_LIMIT = 128;

  // stream formats
  localparam int MATRIX_WORDS = 384;
  localparam int GROUP_WORDS = 256;
  localparam int SLOT_WORDS = 128;
  localparam logic [7:0] OBSERVATION_TYPE = 8'h10;
  localparam int OBSERVATION_LENGTH = 512;

  // limits
  localparam int INTERVAL_LIMIT = 4300;
  localparam int PASS_CYCLES_AT_FOUR = 256;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int SLOT_STALL_MIN = 1000;
  localparam int SLOT_STALL_MAX = 2500;
  localparam int END_STALL_MIN = 4500;
  localparam int END_STALL_MAX = 6000;
  localparam int GROUP_GAP = 2000;
  localparam int LAST_Z_B_START = 15 * PASS_CYCLES + 7 * Z_IDLE_CYCLES;
  localparam int LATE_RELEASE = LAST_Z_B_START - 9;
  localparam int MIN_RESET_EDGES = 3;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int ERRORS_SHOWN = 12;

  // ports
  logic                  core_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  obs_valid = 1'b0;
  logic [63:0]           obs_data = '0;
  logic                  obs_ready;
  logic                  chan_valid = 1'b0;
  logic [63:0]           chan_data = '0;
  logic                  chan_ready;
  logic                  soft_valid;
  logic [47:0]           soft_data;
  logic                  soft_ready = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string case_dir = "tests/cases";
  string run_name = "";
  int unsigned seed = 1;
  real period_ns = 0.709;
  int initial_reset_edges = 6;
  int input_skip_percent = 0;
  bit input_long_gaps = 1'b0;
  bit channel_late = 1'b0;
  bit group_gap = 1'b0;
  bit reset_in_output = 1'b0;
  bit reset_in_input = 1'b0;
  bit measure_interval = 1'b0;
  bit need_tags = 1'b0;
  bit late_observation = 1'b0;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STRETCHES} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;

  // case data
  logic [63:0] obs_words [0:OBS_DEPTH-1];
  logic [63:0] chan_words [0:CHAN_DEPTH-1];
  logic [47:0] soft_words [0:SOFT_DEPTH-1];
  logic [31:0] case_lengths [0:2];
  bit          obs_header [0:OBS_DEPTH-1];
  int          observation_end [0:GROUP_LIMIT-1];
  int obs_count = 0;
  int chan_count = 0;
  int soft_count = 0;
  int group_count = 0;

  // clock and edge count
  int cycle = 0;
  int period_ps;
  int high_ps;
  int low_ps;

  // reset bookkeeping, written at falling edges only
  int reset_count = 0;
  int first_judged_edge = NEVER;
  int reset_assert_edge = NEVER;
  int reset_release_edge = NEVER;
  int restart_edge = NEVER;
  bit offer_in_reset = 1'b0;

  // flow control of the sources and the sink by the run
  bit channel_held = 1'b0;
  bit hold_soft_ready = 1'b0;
  int obs_pause_index = NEVER;
  int chan_pause_index = NEVER;

  // results
  int error_count = 0;
  int soft_index = 0;
  int soft_compared = 0;
  int soft_mismatches = 0;
  int handshake_checks = 0;
  int handshake_errors = 0;
  int window_checks = 0;
  int window_errors = 0;
  int unknown_checks = 0;
  int unknown_errors = 0;
  int extra_words = 0;
  int completion_edge [0:GROUP_LIMIT-1];
  int last_progress_edge = 0;
  int cycle_limit = NEVER;
  bit run_over = 1'b0;

  // source positions
  int obs_next = 0;
  int chan_next = 0;
  int obs_last_transfer = 0;

  // random numbers: one xorshift state per process keeps runs repeatable
  // in any simulator, whatever order it runs the processes in
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random(state) % span);
  endfunction

  function automatic int unsigned seed_state(input int unsigned salt);
    int unsigned state;
    state = (seed * 32'h9e37_79b9) ^ salt;
    if (state == 0) begin
      state = 32'h1234_5678;
    end
    return state;
  endfunction

  function automatic string soft_fields(input logic [47:0] word);
    return $sformatf("x=(%0d,%0d) tau=%0d tag=0x%02h", $signed(word[47:36]), $signed(word[35:24]),
                     word[23:8], word[7:0]);
  endfunction

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("ERROR %s: edge %0d, %.3f ns: %s", run_name, cycle, $realtime, text);
    end else if (error_count == ERRORS_SHOWN + 1) begin
      $display("ERROR %s: further errors are counted only", run_name);
    end
  endtask

  // summary and verdict
  task automatic end_run(input string reason);
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    if (reason != "") begin
      report_error(reason);
    end
    $display("check soft words: %0d compared, %0d mismatches, %0d unexpected", soft_compared, soft_mismatches,
             extra_words);
    $display("check handshake (soft_valid held, soft_data stable): %0d waits, %0d violations", handshake_checks,
             handshake_errors);
    $display("check ports idle in reset: %0d edges, %0d violations", window_checks, window_errors);
    $display("check unknown port outputs after reset: %0d edges, %0d violations", unknown_checks, unknown_errors);
    $display("check streams taken: obs %0d of %0d, chan %0d of %0d words since the last reset", obs_next, obs_count,
             chan_next, chan_count);
    $display("edges simulated: %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // settings by run
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    run_name = $sformatf("test=%s case=%s seed=%0d", test_name, case_name, seed);

    case (test_name)
      "workload": begin
        measure_interval = 1'b1;
      end
      "backpressure": begin
        ready_mode = READY_STRETCHES;
        need_tags = 1'b1;
      end
      "gaps": begin
        input_skip_percent = 30;
        input_long_gaps = 1'b1;
        ready_mode = READY_RANDOM;
        channel_late = 1'b1;
        group_gap = 1'b1;
      end
      "collision": begin
        late_observation = 1'b1;
      end
      "config", "fullscale", "malformed", "lanes": begin
      end
      "reset_mid": begin
        reset_in_output = 1'b1;
      end
      "reset_start": begin
        initial_reset_edges = MIN_RESET_EDGES;
        reset_in_input = 1'b1;
      end
      default: begin
        end_run($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // case files
  task automatic load_case();
    string base;
    string names [4];
    int file;
    int position;
    int packet_type;
    int packet_length;

    base = {case_dir, "/", case_name, "/"};
    names = '{"len.hex", "obs.hex", "chan.hex", "soft.hex"};
    foreach (names[i]) begin
      file = $fopen({base, names[i]}, "r");
      if (file == 0) begin
        end_run($sformatf("case file %s%s is missing", base, names[i]));
      end
      $fclose(file);
    end

    $readmemh({base, "len.hex"}, case_lengths);
    obs_count = int'(case_lengths[0]);
    chan_count = int'(case_lengths[1]);
    soft_count = int'(case_lengths[2]);
    if (obs_count <= 0 || obs_count > OBS_DEPTH || chan_count <= 0 || chan_count > CHAN_DEPTH
        || soft_count <= 0 || soft_count > SOFT_DEPTH) begin
      end_run($sformatf("case lengths %0d %0d %0d are outside the bench's arrays", obs_count, chan_count,
                        soft_count));
    end
    $readmemh({base, "obs.hex"}, obs_words);
    $readmemh({base, "chan.hex"}, chan_words);
    $readmemh({base, "soft.hex"}, soft_words);
    for (int i = 0; i < obs_count; i++) begin
      if ($isunknown(obs_words[i])) end_run($sformatf("obs.hex has no word %0d", i));
    end
    for (int i = 0; i < chan_count; i++) begin
      if ($isunknown(chan_words[i])) end_run($sformatf("chan.hex has no word %0d", i));
    end
    for (int i = 0; i < soft_count; i++) begin
      if ($isunknown(soft_words[i])) end_run($sformatf("soft.hex has no word %0d", i));
    end

    // packet boundaries and observation packets
    for (int i = 0; i < obs_count; i++) begin
      obs_header[i] = 1'b0;
    end
    position = 0;
    group_count = 0;
    while (position < obs_count) begin
      obs_header[position] = 1'b1;
      packet_type = int'(obs_words[position][63:56]);
      packet_length = int'(obs_words[position][47:32]);
      if (packet_type == int'(OBSERVATION_TYPE) && packet_length == OBSERVATION_LENGTH
          && position + packet_length < obs_count) begin
        if (group_count < GROUP_LIMIT) begin
          observation_end[group_count] = position + packet_length;
        end
        group_count++;
      end
      position += 1 + packet_length;
    end

    $display("case %s: %0d obs words, %0d chan words, %0d soft words, %0d groups", case_name, obs_count, chan_count,
             soft_count, group_count);
    if (group_count > GROUP_LIMIT) begin
      end_run($sformatf("case has %0d groups, more than the bench's %0d", group_count, GROUP_LIMIT));
    end
    if (soft_count != GROUP_WORDS * group_count || chan_count != MATRIX_WORDS * group_count) begin
      end_run($sformatf("case is inconsistent: %0d observation packets, %0d soft words, %0d chan words",
                        group_count, soft_count, chan_count));
    end
  endtask

  // clock from +period_ns, split into whole picoseconds; cycle changes just
  // before each falling edge, so processes on a rising edge see the number
  // of that edge, and at a falling edge the number of the next one
  task automatic run_clock();
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    $display("run %s, clock period %0d ps", run_name, period_ps);
    forever begin
      #(low_ps / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      cycle++;
      core_clk = 1'b0;
    end
  endtask

  // reset of edges_low rising edges, asserted and released between edges;
  // restart_edge is the edge at which the port registers clear, and both
  // sources restart from their first word there
  task automatic assert_reset(input bit offer);
    if (reset_count > 0) begin
      @(negedge core_clk);
    end
    offer_in_reset = offer;
    reset_assert_edge = cycle;
    reset_release_edge = NEVER;
    restart_edge = cycle + 3;
    if (reset_count == 0) begin
      first_judged_edge = cycle + 4;
    end
    reset_count++;
    rst_n = 1'b0;
  endtask

  task automatic release_reset(input int edges_low);
    repeat (edges_low) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_release_edge = cycle;
    $display("reset %0d: rst_n low for edges %0d to %0d, ports checked idle over edges %0d to %0d", reset_count,
             reset_assert_edge, reset_release_edge - 1, reset_assert_edge + 4, reset_release_edge + 5);
  endtask

  // a reset of minimum length in mid-traffic, with both sources offering
  task automatic reset_in_traffic();
    assert_reset(1'b1);
    fork
      release_reset(MIN_RESET_EDGES);
      note_offers();
      begin
        while (cycle < reset_assert_edge + 2) @(negedge core_clk);
        hold_soft_ready = 1'b0;
      end
    join
    check_first_access();
  endtask

  function automatic bit in_port_window(input int edge_number);
    return reset_count > 0 && edge_number >= reset_assert_edge + 4
           && (reset_release_edge == NEVER || edge_number <= reset_release_edge + 5);
  endfunction

  function automatic bit in_reset_span(input int edge_number);
    return reset_count > 0 && edge_number >= reset_assert_edge + 4
           && (reset_release_edge == NEVER || edge_number <= reset_release_edge + 6);
  endfunction

  // observation source
  int unsigned obs_random;
  int obs_gap = 0;

  function automatic bit obs_may_offer(input int index);
    return index < obs_count && index != obs_pause_index;
  endfunction

  always @(posedge core_clk) begin : obs_source
    bit taken;
    taken = obs_valid && obs_ready === 1'b1;
    if (taken) begin
      if (obs_next == 0) begin
        $display("reset %0d: first obs word taken at edge %0d", reset_count, cycle);
      end
      obs_next++;
      obs_last_transfer = cycle;
    end

    if (cycle == restart_edge) begin
      obs_next = 0;
      obs_gap = 0;
      obs_valid <= 1'b1;
      obs_data <= obs_words[0];
    end else if (cycle < restart_edge && cycle >= reset_assert_edge) begin
      if (offer_in_reset && !(obs_valid && !taken)) begin
        obs_valid <= 1'b1;
        obs_data <= obs_words[obs_next < obs_count ? obs_next : 0];
      end
    end else if (restart_edge != NEVER && !(obs_valid && !taken)) begin
      if (obs_gap > 0) begin
        obs_gap--;
        obs_valid <= 1'b0;
      end else if (input_long_gaps && random_range(obs_random, 0, 255) == 0) begin
        obs_gap = random_range(obs_random, 16, 300);
        obs_valid <= 1'b0;
      end else if (input_skip_percent > 0 && random_range(obs_random, 0, 99) < input_skip_percent) begin
        obs_valid <= 1'b0;
      end else if (obs_may_offer(obs_next)) begin
        obs_valid <= 1'b1;
        obs_data <= obs_words[obs_next];
      end else begin
        obs_valid <= 1'b0;
      end
    end
  end

  // channel source
  int unsigned chan_random;
  int chan_gap = 0;

  function automatic bit chan_may_offer(input int index);
    return index < chan_count && index != chan_pause_index && !channel_held;
  endfunction

  always @(posedge core_clk) begin : chan_source
    bit taken;
    taken = chan_valid && chan_ready === 1'b1;
    if (taken) begin
      if (chan_next == 0) begin
        $display("reset %0d: first chan word taken at edge %0d", reset_count, cycle);
      end
      chan_next++;
    end

    if (cycle == restart_edge) begin
      chan_next = 0;
      chan_gap = 0;
      chan_valid <= !channel_held;
      chan_data <= chan_words[0];
    end else if (cycle < restart_edge && cycle >= reset_assert_edge) begin
      if (offer_in_reset && !(chan_valid && !taken)) begin
        chan_valid <= 1'b1;
        chan_data <= chan_words[chan_next < chan_count ? chan_next : 0];
      end
    end else if (restart_edge != NEVER && !(chan_valid && !taken)) begin
      if (chan_gap > 0) begin
        chan_gap--;
        chan_valid <= 1'b0;
      end else if (input_long_gaps && random_range(chan_random, 0, 255) == 0) begin
        chan_gap = random_range(chan_random, 16, 300);
        chan_valid <= 1'b0;
      end else if (input_skip_percent > 0 && random_range(chan_random, 0, 99) < input_skip_percent) begin
        chan_valid <= 1'b0;
      end else if (chan_may_offer(chan_next)) begin
        chan_valid <= 1'b1;
        chan_data <= chan_words[chan_next];
      end else begin
        chan_valid <= 1'b0;
      end
    end
  end

  // soft output: checks on every edge once reset has acted, and soft_ready
  int unsigned ready_random;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [47:0] previous_data = '0;
  bit previous_judged = 1'b0;
  int ready_stretch = 0;
  bit stretch_high = 1'b1;
  int stall_target = NEVER;
  int stall_group = 0;

  // back-pressure: a long stall inside slot B of even groups, where the
  // next group's configuration can reach the bank, and one across the
  // boundary after odd groups; random stretches in between. Slot B of a
  // group is read out early in the next group, whose Z(B) pass of
  // iteration 1 starts about 770 cycles in, so a stall of 1,000 cycles holds
  // that pass. A stall before a group's last word must last about 4,200
  // cycles to hold the Z(A) pass of the group after the next.
  function automatic int next_stall_target(input int group);
    if (group % 2 == 0) begin
      return GROUP_WORDS * group + SLOT_WORDS + random_range(ready_random, 0, 96);
    end
    return GROUP_WORDS * (group + 1) - 1 - random_range(ready_random, 0, 2);
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: begin
        return random_range(ready_random, 0, 99) < 80;
      end
      READY_STRETCHES: begin
        if (soft_index == stall_target) begin
          stall_group++;
          stall_target = stall_group < group_count ? next_stall_target(stall_group) : NEVER;
          stretch_high = 1'b0;
          if ((soft_index - 1) / GROUP_WORDS % 2 == 0) begin
            ready_stretch = random_range(ready_random, SLOT_STALL_MIN, SLOT_STALL_MAX);
          end else begin
            ready_stretch = random_range(ready_random, END_STALL_MIN, END_STALL_MAX);
          end
          $display("backpressure: soft_ready low for %0d cycles after soft word %0d (group %0d, slot %s)",
                   ready_stretch, soft_index - 1, (soft_index - 1) / GROUP_WORDS,
                   (soft_index - 1) % GROUP_WORDS < SLOT_WORDS ? "A" : "B");
        end else if (ready_stretch == 0) begin
          stretch_high = !stretch_high;
          if (stretch_high) begin
            ready_stretch = random_range(ready_random, 8, 256);
          end else if (random_range(ready_random, 0, 7) == 0) begin
            ready_stretch = random_range(ready_random, 300, 2000);
          end else begin
            ready_stretch = random_range(ready_random, 1, 64);
          end
        end else begin
          ready_stretch--;
        end
        return stretch_high && random_range(ready_random, 0, 99) < 85;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin : soft_monitor
    bit judged;
    bit taken;
    int group;
    int word;
    judged = cycle >= first_judged_edge;
    taken = 1'b0;

    if (judged && !run_over) begin
      unknown_checks++;
      if ($isunknown({soft_valid, obs_ready, chan_ready})) begin
        unknown_errors++;
        report_error($sformatf("unknown port output: soft_valid=%b obs_ready=%b chan_ready=%b", soft_valid,
                               obs_ready, chan_ready));
      end

      if (in_port_window(cycle)) begin
        window_checks++;
        if (obs_ready !== 1'b0 || chan_ready !== 1'b0 || soft_valid !== 1'b0) begin
          window_errors++;
          report_error($sformatf("port active in reset: obs_ready=%b chan_ready=%b soft_valid=%b", obs_ready,
                                 chan_ready, soft_valid));
        end
      end

      if (previous_judged && previous_valid && !previous_ready && !in_reset_span(cycle)) begin
        handshake_checks++;
        if (soft_valid !== 1'b1) begin
          handshake_errors++;
          report_error($sformatf("soft_valid fell without a transfer at soft word %0d", soft_index));
        end else if (soft_data !== previous_data) begin
          handshake_errors++;
          report_error($sformatf("soft_data changed from 0x%012h to 0x%012h while soft_ready was low",
                                 previous_data, soft_data));
        end
      end

      taken = soft_valid === 1'b1 && soft_ready === 1'b1;
      if (taken) begin
        last_progress_edge = cycle;
        if (soft_index >= soft_count) begin
          extra_words++;
          report_error($sformatf("soft word 0x%012h beyond the case's %0d words", soft_data, soft_count));
        end else begin
          soft_compared++;
          group = soft_index / GROUP_WORDS;
          word = soft_index % GROUP_WORDS;
          if (soft_data !== soft_words[soft_index]) begin
            soft_mismatches++;
            report_error($sformatf("soft word %0d (group %0d, subcarrier %0d, layer %0d): expected 0x%012h %s, got 0x%012h %s",
                                   soft_index, group, word / 16, word % 16, soft_words[soft_index],
                                   soft_fields(soft_words[soft_index]), soft_data, soft_fields(soft_data)));
          end
          if (word == GROUP_WORDS - 1) begin
            completion_edge[group] = cycle;
          end
          soft_index++;
        end
      end
    end

    previous_judged = judged;
    previous_valid = soft_valid === 1'b1;
    previous_ready = soft_ready === 1'b1;
    previous_data = soft_data;

    if (cycle == restart_edge) begin
      if (reset_count > 1) begin
        $display("reset %0d: %0d soft words taken before it, all compared with the case's prefix", reset_count,
                 soft_index);
      end
      soft_index = 0;
      stall_group = 0;
      stall_target = ready_mode == READY_STRETCHES ? next_stall_target(0) : NEVER;
      last_progress_edge = cycle;
    end
    soft_ready <= hold_soft_ready ? 1'b0 : next_ready();

    if (!run_over && restart_edge != NEVER) begin
      if (obs_valid && obs_ready === 1'b1 || chan_valid && chan_ready === 1'b1) begin
        last_progress_edge = cycle;
      end
      if (cycle - last_progress_edge > PROGRESS_LIMIT) begin
        end_run($sformatf("watchdog: no transfer on any port for %0d cycles (soft word %0d, obs word %0d, chan word %0d)",
                          PROGRESS_LIMIT, soft_index, obs_next, chan_next));
      end
      if (cycle > cycle_limit) begin
        end_run($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      end
    end
  end

  // run sequence
  int unsigned main_random;

  task automatic wait_edges(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // valid in the cycles that end at the edge where the port registers
  // clear and at the first edge with them cleared
  task automatic note_offers();
    while (cycle < restart_edge) @(negedge core_clk);
    $display("reset %0d: at edge %0d, where reset reaches the ports: obs_valid %b chan_valid %b soft_valid %b soft_ready %b",
             reset_count, cycle, obs_valid, chan_valid, soft_valid, soft_ready);
    @(negedge core_clk);
    $display("reset %0d: valid at edge %0d, the first with the ports idle: obs %b chan %b", reset_count, cycle,
             obs_valid, chan_valid);
    if (!obs_valid || !chan_valid) begin
      report_error("the bench did not offer a word while the reset reached the ports");
    end
  endtask

  task automatic check_first_access();
    while (cycle < reset_release_edge + 6) @(negedge core_clk);
    $display("reset %0d: valid at edge %0d, the first that may take a transfer: obs %b chan %b", reset_count, cycle,
             obs_valid, chan_valid);
    if (!obs_valid || !(chan_valid || channel_held)) begin
      report_error("the bench did not offer a word in the first cycle after reset");
    end
  endtask

  // a reset of minimum length while soft words stream out, inside a slot;
  // soft_ready is held low until a word waits, so that soft_valid is high
  // up to the edge at which the reset reaches the port, where it is taken
  task automatic reset_during_output();
    int target;
    int group;
    int slot;
    int deadline;
    group = random_range(main_random, 0, group_count > 2 ? 1 : 0);
    slot = random_range(main_random, 0, 1);
    target = GROUP_WORDS * group + SLOT_WORDS * slot + random_range(main_random, 1, 120);
    if (target >= soft_count) begin
      target = soft_count / 2;
    end
    while (soft_index < target) @(negedge core_clk);
    wait_edges(random_range(main_random, 0, 3));
    hold_soft_ready = 1'b1;
    deadline = cycle + 2000;
    do begin
      @(negedge core_clk);
    end while (!(soft_valid === 1'b1 && soft_ready === 1'b0) && cycle < deadline);
    if (cycle >= deadline) begin
      end_run("no soft word was waiting for the reset");
    end
    $display("reset_mid: reset with soft word %0d waiting, at obs word %0d and chan word %0d", soft_index, obs_next,
             chan_next);
    reset_in_traffic();
  endtask

  // a reset of minimum length inside a channel matrix and inside a packet;
  // the channel stream is held until the observation stream reaches a
  // random word of packet 1 (odd seeds, group 1's configuration staged) or
  // packet 0 (even seeds), so the two streams stand at unrelated points
  task automatic reset_during_input();
    int packet;
    int obs_target;
    int chan_target;
    int deadline;
    packet = seed % 2;
    obs_target = random_range(main_random, observation_end[packet] - OBSERVATION_LENGTH + 1,
                              observation_end[packet] - 300);
    chan_target = random_range(main_random, 1, 250);
    deadline = cycle + PROGRESS_LIMIT;
    while (obs_next < obs_target) begin
      if (cycle > deadline) end_run("the observation stream stopped before the channel stream started");
      @(negedge core_clk);
    end
    channel_held = 1'b0;
    while (!(chan_next >= chan_target && chan_next % MATRIX_WORDS != 0 && obs_next < obs_count
             && !obs_header[obs_next])) begin
      if (cycle > deadline) end_run("could not place the reset inside a matrix and a packet");
      @(negedge core_clk);
    end
    $display("reset_start: reset at chan word %0d (word %0d of matrix %0d) and obs word %0d (observation packet %0d)",
             chan_next, chan_next % MATRIX_WORDS, chan_next / MATRIX_WORDS, obs_next,
             obs_next > observation_end[0] ? 1 : 0);
    reset_in_traffic();
  endtask

  // channel stream held until observation packets 0 and 1 are in and the
  // observation stream has stalled, then a gap of several thousand cycles
  // before group gap_group
  task automatic late_channel_and_gap();
    int deadline;
    int gap_group;
    deadline = cycle + PROGRESS_LIMIT;
    while (obs_next <= observation_end[1]) begin
      if (cycle > deadline) begin
        end_run("observation packets 0 and 1 were not taken while the channel stream was held");
      end
      @(negedge core_clk);
    end
    $display("gaps: observation packets 0 and 1 taken by edge %0d, no channel word sent", cycle);
    deadline = cycle + 3000;
    while (cycle - obs_last_transfer < 200 && cycle < deadline) @(negedge core_clk);
    $display("gaps: channel stream starts at edge %0d, obs word %0d", cycle, obs_next);
    channel_held = 1'b0;

    gap_group = group_count / 2;
    while (soft_index < GROUP_WORDS * gap_group) @(negedge core_clk);
    $display("gaps: group %0d complete at edge %0d, sources stopped at obs word %0d and chan word %0d", gap_group - 1,
             cycle, obs_next, chan_next);
    wait_edges(GROUP_GAP);
    $display("gaps: sources resume at edge %0d", cycle);
    obs_pause_index = NEVER;
    chan_pause_index = NEVER;
  endtask

  // y load against the Z(B) pass of iteration 4. With both streams always
  // valid, group 1 starts as the H set of group 0 frees, and its Z(B) pass
  // of iteration 4 follows 15 passes and 7 idle gaps (3,868 cycles at L = 4)
  // later. The last word of observation packet 2 is held until just before
  // that, so that the y load of group 2 starts with the pass and its writes
  // of slot B words meet the pass's reads of them. Through the latencies of
  // the parser and the sweep's lookahead, releases 3,858 to 3,862 edges after
  // chan_ready rises do that. At 3,859 the load's first slot B write waits
  // four cycles in a row, the most that a pass can hold it at L = 4.
  task automatic late_observation_end();
    int freed_edge;
    if (group_count < 3) begin
      end_run("the collision test needs a case of three groups or more");
    end
    obs_pause_index = observation_end[2];

    // chan_ready rises from low where group 0's last slice frees its H set
    while (chan_ready !== 1'b0) @(negedge core_clk);
    while (chan_ready !== 1'b1) @(negedge core_clk);
    freed_edge = cycle - 1;
    while (cycle < freed_edge + LATE_RELEASE) @(negedge core_clk);
    if (obs_next != observation_end[2]) begin
      report_error($sformatf("observation packet 2 was not waiting at its last word: obs word %0d of %0d", obs_next,
                             observation_end[2]));
    end
    $display("collision: group 1 starts at edge %0d, last word of observation packet 2 offered from edge %0d",
             freed_edge, cycle);
    obs_pause_index = NEVER;
  endtask

  // steady group interval from the groups after the second
  task automatic report_interval();
    int longest;
    int shortest;
    int interval;
    int limit;
    if (group_count < 4) begin
      report_error($sformatf("case has %0d groups, too few to measure the group interval", group_count));
      return;
    end
    longest = 0;
    shortest = NEVER;
    for (int g = 2; g < group_count; g++) begin
      interval = completion_edge[g] - completion_edge[g - 1];
      longest = interval > longest ? interval : longest;
      shortest = interval < shortest ? interval : shortest;
    end
    limit = INTERVAL_LIMIT * PASS_CYCLES / PASS_CYCLES_AT_FOUR;
    $display("group completions at edges %0d (group 0), %0d (group 1), intervals from group 2 on: %0d to %0d cycles",
             completion_edge[0], completion_edge[1], shortest, longest);
    $display("FIGURE group_cycles %0d", longest);
    if (longest > limit) begin
      report_error($sformatf("group interval %0d cycles exceeds %0d at L = %0d", longest, limit, LANES));
    end
  endtask

  initial begin
    int tags_seen;
    read_settings();
    obs_random = seed_state(32'h0b5);
    chan_random = seed_state(32'hc4a);
    ready_random = seed_state(32'h50f);
    main_random = seed_state(32'h3a1);
    load_case();
    cycle_limit = 60000 + group_count * 3 * 16 * PASS_CYCLES;
    if (group_gap) begin
      if (group_count < 4) begin
        end_run("the gaps test needs a case of four groups or more");
      end
      obs_pause_index = observation_end[group_count / 2 - 1] + 1;
      chan_pause_index = MATRIX_WORDS * (group_count / 2);
    end
    if (need_tags) begin
      tags_seen = 0;
      for (int g = 1; g < group_count; g++) begin
        if (soft_words[GROUP_WORDS * g][7:0] != soft_words[GROUP_WORDS * (g - 1)][7:0]) tags_seen++;
      end
      $display("case changes the tag at %0d of %0d group boundaries", tags_seen, group_count - 1);
      if (tags_seen == 0) begin
        end_run("the back-pressure test needs a case whose tag changes between groups");
      end
    end
    channel_held = channel_late || reset_in_input;
    soft_ready = ready_mode == READY_ALWAYS;
    fork
      run_clock();
    join_none

    assert_reset(1'b0);
    release_reset(initial_reset_edges);
    check_first_access();
    if (reset_in_input) begin
      reset_during_input();
    end
    if (reset_in_output) begin
      reset_during_output();
    end
    if (channel_late) begin
      late_channel_and_gap();
    end
    if (late_observation) begin
      late_observation_end();
    end

    while (soft_index < soft_count) @(negedge core_clk);
    $display("all %0d soft words taken by edge %0d", soft_count, cycle);
    wait_edges(1000);
    if (obs_next != obs_count || chan_next != chan_count) begin
      report_error($sformatf("streams not fully taken: obs %0d of %0d, chan %0d of %0d", obs_next, obs_count,
                             chan_next, chan_count));
    end
    if (measure_interval) begin
      report_interval();
    end
    end_run("");
  end

endmodule

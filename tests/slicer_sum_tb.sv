// Unit testbench of one slicer's carry-save sum and slope count
module slicer_sum_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;

  localparam int HALF_PERIOD_NS = 5;
  localparam int STAGES = 4;
  localparam int MULTIPLES = 7;
  localparam int MULTIPLE_WIDTH = 15;
  localparam int SUM_WIDTH = 20;
  localparam int COUNT_WIDTH = 4;
  localparam longint RAMP_LIMIT = 1 << 15;
  localparam int THRESHOLD_STEP = 256;
  localparam int ROUND_SHIFT = 8;
  localparam int GAIN_MAX = (1 << GAIN_WIDTH) - 1;
  localparam int U_MIN = -(1 << (X_WIDTH - 1));
  localparam int U_MAX = (1 << (X_WIDTH - 1)) - 1;
  localparam int MODULATIONS = 4;
  localparam int LOW_BYTES = 256;
  localparam int ERRORS_SHOWN = 12;
  localparam int ERRORS_IN_VERDICT = 3;

  // ports
  logic                                     clk = 1'b0;
  logic [GAIN_WIDTH-1:0]                    gain = '0;
  logic [MULTIPLES-1:0][MULTIPLE_WIDTH-1:0] gain_multiple = '0;
  logic [X_WIDTH-1:0]                       u = '0;
  logic [1:0]                               modulation = '0;
  logic                                     partial_load = 1'b0;
  logic                                     scaled_load = 1'b0;
  logic                                     ramp_load = 1'b0;
  logic                                     sum_load = 1'b0;
  logic [SUM_WIDTH-1:0]                     sum_a;
  logic [SUM_WIDTH-1:0]                     sum_b;
  logic [COUNT_WIDTH-1:0]                   slope_count;

  tile_slicer dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .gain         (gain),
    .gain_multiple(gain_multiple),
    .u            (u),
    .modulation   (modulation),
    .partial_load (partial_load),
    .scaled_load  (scaled_load),
    .ramp_load    (ramp_load),
    .sum_load     (sum_load),
    .sum_a        (sum_a),
    .sum_b        (sum_b),
    .slope_count  (slope_count)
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

  // Reference model
  // The total carries the 2^7 that rs(sum, 8, 12) adds before its shift,
  // because the slicer folds that constant into its two rows.
  typedef struct {
    int gain;
    int u;
    int modulation;
  } slicer_vector_t;

  function automatic int thresholds_each_side(input int modulation_code);
    int levels;
    levels = 2 << modulation_code;
    return levels / 2 - 1;
  endfunction

  function automatic longint ramp_input(input slicer_vector_t vector, input int j);
    longint distance;
    distance = longint'(vector.u) - longint'(THRESHOLD_STEP * j);
    return longint'(vector.gain) * distance;
  endfunction

  function automatic longint ramp_sum(input slicer_vector_t vector);
    longint sum;
    int side;
    sum = 0;
    side = thresholds_each_side(vector.modulation);
    for (int j = -side; j <= side; j++) begin
      longint v;
      v = ramp_input(vector, j);
      if (v > RAMP_LIMIT) v = RAMP_LIMIT;
      if (v < -RAMP_LIMIT) v = -RAMP_LIMIT;
      sum += v;
    end
    return sum;
  endfunction

  function automatic int slope_ramps(input slicer_vector_t vector);
    int count;
    int side;
    count = 0;
    side = thresholds_each_side(vector.modulation);
    for (int j = -side; j <= side; j++) begin
      longint v;
      v = ramp_input(vector, j);
      if (v > -RAMP_LIMIT && v < RAMP_LIMIT) count++;
    end
    return count;
  endfunction

  function automatic longint expected_total(input slicer_vector_t vector);
    return ramp_sum(vector) + (longint'(1) << (ROUND_SHIFT - 1));
  endfunction

  function automatic logic [MULTIPLES-1:0][MULTIPLE_WIDTH-1:0] multiples_of(input int gain_value);
    logic [MULTIPLES-1:0][MULTIPLE_WIDTH-1:0] result;
    for (int j = 1; j <= MULTIPLES; j++) begin
      result[j-1] = MULTIPLE_WIDTH'(j * gain_value);
    end
    return result;
  endfunction

  // Vector list
  slicer_vector_t vectors[$];
  bit             count_listed[MODULATIONS][16];
  int             directed_vectors = 0;

  task automatic add_vector(input int gain_value, input int u_value, input int modulation_code);
    slicer_vector_t vector;
    if (u_value < U_MIN || u_value > U_MAX) return;
    vector.gain = gain_value;
    vector.u = u_value;
    vector.modulation = modulation_code;
    vectors.push_back(vector);
    count_listed[modulation_code][slope_ramps(vector)] = 1'b1;
  endtask

  task automatic add_directed();
    int clip_gains[10] = '{9, 16, 99, 128, 151, 217, 256, 1000, 2731, GAIN_MAX};
    int edge_u[5] = '{U_MIN, -1, 0, 1, U_MAX};

    for (int q = 0; q < MODULATIONS; q++) begin
      int side;
      side = thresholds_each_side(q);

      // zero and full gain
      foreach (edge_u[i]) begin
        add_vector(0, edge_u[i], q);
        add_vector(GAIN_MAX, edge_u[i], q);
      end
      for (int j = -side; j <= side; j++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          add_vector(GAIN_MAX, THRESHOLD_STEP * j + offset, q);
        end
      end

      // v at, just inside and just outside +-2^15
      foreach (clip_gains[i]) begin
        int edge_distance;
        edge_distance = int'(RAMP_LIMIT) / clip_gains[i];
        for (int j = -side; j <= side; j++) begin
          for (int distance = edge_distance - 1; distance <= edge_distance + 1; distance++) begin
            add_vector(clip_gains[i], THRESHOLD_STEP * j + distance, q);
            add_vector(clip_gains[i], THRESHOLD_STEP * j - distance, q);
          end
        end
      end

      // With g = 1 the total is (2^(q+1) - 1)*u + 128, an odd multiple of u,
      // so 256 consecutive u give every low byte of the total.
      for (int u_value = -LOW_BYTES / 2; u_value < LOW_BYTES / 2; u_value++) begin
        add_vector(1, u_value, q);
      end
    end

    // every slope count of each modulation
    for (int q = 0; q < MODULATIONS; q++) begin
      for (int gain_value = 1; gain_value <= 512; gain_value++) begin
        for (int u_value = 0; u_value < THRESHOLD_STEP; u_value += 37) begin
          slicer_vector_t vector;
          vector.gain = gain_value;
          vector.u = u_value;
          vector.modulation = q;
          if (!count_listed[q][slope_ramps(vector)]) add_vector(gain_value, u_value, q);
        end
      end
    end
    directed_vectors = vectors.size();
  endtask

  task automatic add_random(input int count);
    repeat (count) begin
      int gain_value;
      int u_value;
      int q;
      q = random_below(MODULATIONS);
      case (random_below(8))
        0: gain_value = random_below(64);
        1: gain_value = 1 << random_below(GAIN_WIDTH);
        2: gain_value = GAIN_MAX - random_below(16);
        3, 4: gain_value = random_below(512);
        default: gain_value = random_below(GAIN_MAX + 1);
      endcase
      if (random_below(4) == 0) begin
        int side;
        int offset;
        side = thresholds_each_side(q);
        u_value = THRESHOLD_STEP * (random_below(2 * side + 1) - side);
        offset = random_below(65) - 32;
        u_value += offset;
      end else begin
        u_value = random_below(U_MAX - U_MIN + 1) + U_MIN;
      end
      add_vector(gain_value, u_value, q);
    end
  endtask

  // results
  int   cycle = 0;
  int   checked = 0;
  int   errors = 0;
  int   sum_errors = 0;
  int   count_errors = 0;
  int   hold_errors = 0;
  int   low_byte_hits[LOW_BYTES];
  bit   count_seen[MODULATIONS][16];
  int   modulation_hits[MODULATIONS];
  int   off_slope_vectors = 0;
  string first_errors[$];

  task automatic report(input string message);
    errors++;
    if (first_errors.size() < ERRORS_IN_VERDICT) first_errors.push_back(message);
    if (errors <= ERRORS_SHOWN) $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check_vector(input int index);
    slicer_vector_t       vector;
    longint               total;
    logic [SUM_WIDTH-1:0] want;
    logic [SUM_WIDTH-1:0] got;
    int                   count;

    vector = vectors[index];
    total = expected_total(vector);
    want = SUM_WIDTH'(total);
    got = sum_a + sum_b;
    count = slope_ramps(vector);

    // x-hat is total[19:8] only while the total fits 20 bits
    if (total < -(longint'(1) << (SUM_WIDTH - 1)) || total >= (longint'(1) << (SUM_WIDTH - 1))) begin
      report($sformatf("vector %0d: reference total %0d leaves %0d bits", index, total, SUM_WIDTH));
    end

    if ((^{sum_a, sum_b}) === 1'bx || got !== want) begin
      sum_errors++;
      report($sformatf("vector %0d (g %0d, u %0d, q %0d): sum %h + %h = %h, want %h",
                       index, vector.gain, vector.u, vector.modulation, sum_a, sum_b, got, want));
    end
    if (slope_count !== COUNT_WIDTH'(count)) begin
      count_errors++;
      report($sformatf("vector %0d (g %0d, u %0d, q %0d): slope count %0d, want %0d",
                       index, vector.gain, vector.u, vector.modulation, slope_count, count));
    end

    low_byte_hits[want[7:0]]++;
    count_seen[vector.modulation][count] = 1'b1;
    modulation_hits[vector.modulation]++;
    if (count < 2 * thresholds_each_side(vector.modulation) + 1) off_slope_vectors++;
    checked++;
  endtask

  // Pipeline
  // A vector moves one stage a cycle, as in the denoiser, and the loads are
  // the stage valids. Inputs that no stage takes carry random bits, so a
  // value taken in the wrong cycle shows as a wrong sum.
  int                     in_stage[STAGES];
  int                     next_vector = 0;
  logic [SUM_WIDTH-1:0]   last_sum_a;
  logic [SUM_WIDTH-1:0]   last_sum_b;
  logic [COUNT_WIDTH-1:0] last_count;

  task automatic pipeline_cycle(input int issue_percent);
    // result of the last edge
    if (in_stage[STAGES-1] >= 0) begin
      check_vector(in_stage[STAGES-1]);
    end else if (sum_a !== last_sum_a || sum_b !== last_sum_b || slope_count !== last_count) begin
      hold_errors++;
      report($sformatf("outputs changed without sum_load: %h %h %0d, held %h %h %0d",
                       sum_a, sum_b, slope_count, last_sum_a, last_sum_b, last_count));
    end
    last_sum_a = sum_a;
    last_sum_b = sum_b;
    last_count = slope_count;

    for (int stage = STAGES - 1; stage > 0; stage--) begin
      in_stage[stage] = in_stage[stage-1];
    end
    in_stage[0] = -1;
    if (next_vector < vectors.size() && random_below(100) < issue_percent) begin
      in_stage[0] = next_vector;
      next_vector++;
    end

    // partial stage
    partial_load = in_stage[0] >= 0;
    if (partial_load) begin
      gain = GAIN_WIDTH'(vectors[in_stage[0]].gain);
      u = X_WIDTH'(vectors[in_stage[0]].u);
    end else begin
      gain = GAIN_WIDTH'(random_word());
      u = X_WIDTH'(random_word());
    end

    scaled_load = in_stage[1] >= 0;

    // ramp stage
    ramp_load = in_stage[2] >= 0;
    if (ramp_load) begin
      gain_multiple = multiples_of(vectors[in_stage[2]].gain);
      modulation = 2'(vectors[in_stage[2]].modulation);
    end else begin
      for (int j = 0; j < MULTIPLES; j++) begin
        gain_multiple[j] = MULTIPLE_WIDTH'(random_word());
      end
      modulation = 2'(random_word());
    end

    sum_load = in_stage[3] >= 0;
  endtask

  function automatic bit pipeline_empty();
    foreach (in_stage[stage]) begin
      if (in_stage[stage] >= 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Inputs change at the falling edge, where the clock gates take their
  // enables.
  initial begin
    int    seed;
    int    random_count;
    int    fewest_low_byte;
    int    low_bytes_seen;
    int    issue_percent;
    string verdict_errors;

    seed = 1;
    random_count = 20000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%d", random_count));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    foreach (low_byte_hits[b]) low_byte_hits[b] = 0;
    foreach (modulation_hits[q]) modulation_hits[q] = 0;
    foreach (in_stage[stage]) in_stage[stage] = -1;
    add_directed();
    add_random(random_count);

    fork
      forever begin
        #(HALF_PERIOD_NS) clk = ~clk;
      end
    join_none

    // Runs at full rate and with random gaps, then the drain
    issue_percent = 100;
    @(negedge clk);
    last_sum_a = sum_a;
    last_sum_b = sum_b;
    last_count = slope_count;
    while (next_vector < vectors.size() || !pipeline_empty()) begin
      if (cycle % 512 == 0) issue_percent = (cycle / 512) % 2 == 0 ? 100 : 30 + random_below(60);
      pipeline_cycle(issue_percent);
      @(negedge clk);
      cycle++;
    end
    pipeline_cycle(0);

    // coverage
    if (checked != vectors.size()) begin
      report($sformatf("%0d vectors checked of %0d", checked, vectors.size()));
    end
    fewest_low_byte = checked;
    low_bytes_seen = 0;
    foreach (low_byte_hits[b]) begin
      if (low_byte_hits[b] > 0) low_bytes_seen++;
      if (low_byte_hits[b] < fewest_low_byte) fewest_low_byte = low_byte_hits[b];
    end
    if (low_bytes_seen != LOW_BYTES) begin
      report($sformatf("the low byte of the total took %0d of %0d values", low_bytes_seen, LOW_BYTES));
    end
    for (int q = 0; q < MODULATIONS; q++) begin
      for (int count = 0; count <= 2 * thresholds_each_side(q) + 1; count++) begin
        if (!count_seen[q][count]) report($sformatf("modulation %0d never had slope count %0d", q, count));
      end
    end

    $display("vectors: %0d directed, %0d random, seed %0d", directed_vectors, vectors.size() - directed_vectors, seed);
    $display("by modulation: %0d %0d %0d %0d, %0d with a ramp off its slope", modulation_hits[0], modulation_hits[1],
             modulation_hits[2], modulation_hits[3], off_slope_vectors);
    $display("low byte of the total: %0d of %0d values, at least %0d vectors each", low_bytes_seen, LOW_BYTES,
             fewest_low_byte);
    $display("checked %0d vectors in %0d cycles", checked, cycle);
    if (errors == 0) begin
      $display("SLICER SUM PASS: %0d vectors, all %0d low bytes of the total (at least %0d each), every slope count of each modulation",
               checked, LOW_BYTES, fewest_low_byte);
      $finish;
    end else begin
      verdict_errors = "";
      foreach (first_errors[i]) begin
        if (i > 0) verdict_errors = {verdict_errors, "; "};
        verdict_errors = {verdict_errors, first_errors[i]};
      end
      $display("SLICER SUM FAIL: %0d of %0d vectors checked, %0d sum and %0d slope count mismatches, %0d hold errors, first: %s",
               checked, vectors.size(), sum_errors, count_errors, hold_errors, verdict_errors);
      $fatal(1, "slicer sum failed");
    end
  end

endmodule

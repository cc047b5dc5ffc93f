// Unit testbench of the residual unit: r of every row against the specification's R pass
module residual_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;
  import tile_pkg::*;

  localparam int HALF_PERIOD_NS = 5;
  localparam int ROW_LENGTH = LAYERS;
  localparam int SLICES_PER_ROW = LAYERS / LANES;
  localparam int RESULT_DELAY = 4;
  localparam int TILE_LAG = 3;
  localparam int SHORT_LAG = 2;
  localparam int RESET_CYCLES = 3;
  localparam int C_LIMIT = 16380;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int ERRORS_SHOWN = 12;
  localparam int ERRORS_IN_VERDICT = 3;

  // ports
  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   port_valid = 1'b0;
  slice_control_t         port_control = '0;
  logic [63:0]            resid_word = '0;
  logic [63:0]            previous_word = '0;
  logic [1:0][15:0]       slot_c = '0;
  logic                   product_valid = 1'b0;
  slice_control_t         product_control = '0;
  logic [LANES-1:0][29:0] product_re = '0;
  logic [LANES-1:0][29:0] product_im = '0;
  logic                   rw_valid;
  logic [6:0]             rw_addr;
  logic [31:0]            rw_data;

  tile_residual dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .port_valid     (port_valid),
    .port_control   (port_control),
    .resid_word     (resid_word),
    .previous_word  (previous_word),
    .slot_c         (slot_c),
    .product_valid  (product_valid),
    .product_control(product_control),
    .product_re     (product_re),
    .product_im     (product_im),
    .rw_valid       (rw_valid),
    .rw_addr        (rw_addr),
    .rw_data        (rw_data)
  );

  // generator of the bench's own, so that a seed repeats in any simulator
  int unsigned random_state = 32'h7f4a_2c61;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // signed value of the given width, often at or near full scale
  function automatic int random_signed(input int width);
    int low;
    int high;
    low = -(1 << (width - 1));
    high = (1 << (width - 1)) - 1;
    case (random_below(8))
      0: return low;
      1: return high;
      2: return low + random_below(4);
      3: return random_below(9) - 4;
      default: return random_below(high - low + 1) + low;
    endcase
  endfunction

  // results
  int    cycle = 0;
  int    errors = 0;
  int    data_errors = 0;
  int    valid_errors = 0;
  int    rows_checked = 0;
  int    rows_by_lag[4];
  int    first_iteration_rows = 0;
  int    short_lag_onsager_rows = 0;
  int    saturated_high = 0;
  int    saturated_low = 0;
  int    dropped_rows = 0;
  string first_errors[$];

  task automatic report(input string message);
    errors++;
    if (first_errors.size() < ERRORS_IN_VERDICT) first_errors.push_back(message);
    if (errors <= ERRORS_SHOWN) $error("cycle %0d: %s", cycle, message);
  endtask

  // Reference model
  // rs(x, s, w): add 2^(s-1), shift right arithmetically by s, saturate to w bits.
  function automatic longint round_shift(input longint value, input int shift, input int width);
    longint result;
    longint high;
    result = (value + (longint'(1) << (shift - 1))) >>> shift;
    high = (longint'(1) << (width - 1)) - 1;
    if (result > high) result = high;
    if (result < -high - 1) result = -high - 1;
    return result;
  endfunction

  // r(m) = rs(y*2^8 - p + o, 8, 16), o = rs(c*r_prev, 4, 32), o = 0 in iteration 1
  function automatic longint residual_of(input longint y, input longint r_previous, input longint c,
                                         input longint p, input bit first);
    longint o;
    o = first ? 0 : round_shift(c * r_previous, 4, 32);
    return round_shift(y * 256 - p + o, 8, 16);
  endfunction

  // One R or Z pass. Entry e = 16m + k of an R pass carries H(m,k)*x(k),
  // and residual word m holds {y(m), r_prev(m)}. The operands of pass n
  // stand at n*ENTRIES, n*LAYERS and n*ANTENNAS of the queues below.
  typedef struct {
    bit          z;
    bit          slot;
    int          iteration;
    bit          bank;
    int          lag;
    logic [15:0] c;
  } pass_t;

  pass_t       passes[$];
  int          h_re[$];
  int          h_im[$];
  int          x_re[$];
  int          x_im[$];
  logic [63:0] words[$];

  task automatic make_pass(input bit z, input int lag);
    pass_t pass;
    int    h_width;
    int    x_width;
    pass.z = z;
    pass.slot = random_word() % 2;
    pass.iteration = random_below(4);
    pass.bank = random_word() % 2;
    pass.lag = lag;
    // c is below 16,381 for any z and gain
    case (random_below(4))
      0: pass.c = 16'(C_LIMIT);
      1: pass.c = 16'(random_below(16));
      default: pass.c = 16'(random_below(C_LIMIT + 1));
    endcase

    // Small operands keep most r unsaturated, full scale reaches both limits.
    h_width = 2 + random_below(H_WIDTH - 1);
    x_width = 2 + random_below(X_WIDTH - 1);
    repeat (ENTRIES) begin
      h_re.push_back(random_signed(h_width));
      h_im.push_back(random_signed(h_width));
    end
    repeat (LAYERS) begin
      x_re.push_back(random_signed(x_width));
      x_im.push_back(random_signed(x_width));
    end
    repeat (ANTENNAS) begin
      words.push_back({random_word(), random_word()});
    end
    passes.push_back(pass);
  endtask

  function automatic longint product_re_of(input int n, input int e);
    int h;
    int x;
    h = n * ENTRIES + e;
    x = n * LAYERS + e % LAYERS;
    return longint'(h_re[h]) * x_re[x] - longint'(h_im[h]) * x_im[x];
  endfunction

  function automatic longint product_im_of(input int n, input int e);
    int h;
    int x;
    h = n * ENTRIES + e;
    x = n * LAYERS + e % LAYERS;
    return longint'(h_re[h]) * x_im[x] + longint'(h_im[h]) * x_re[x];
  endfunction

  function automatic logic [63:0] word_of(input int n, input int m);
    return words[n * ANTENNAS + m];
  endfunction

  function automatic slice_control_t control_of(input pass_t pass, input int t);
    slice_control_t control;
    int             last;
    last = LANES * t + LANES - 1;
    control.z = pass.z;
    control.slot = pass.slot;
    control.first = pass.iteration == 0;
    control.last = pass.iteration == 3;
    control.bank = pass.bank;
    control.base = 4'((LANES * t) % ROW_LENGTH);
    for (int l = 0; l < LANES; l++) begin
      control.init[l] = LANES * t + l < ROW_LENGTH;
    end
    control.previous = '0;
    control.straddles = 1'b0;
    control.ends = last % ROW_LENGTH == ROW_LENGTH - 1;
    control.row = 6'(last / ROW_LENGTH);
    control.drain = LANES * t <= ENTRIES - LAYERS + 1 && LANES * t + LANES > ENTRIES - LAYERS + 1;
    return control;
  endfunction

  // Schedule
  // Slices enter the port stage one a cycle, with no gap inside a pass, and
  // reach the product stage LAG cycles later. The tile always has LAG = 3.
  // The unit forms y*2^8 + 2^7 + o three cycles after the port stage, and
  // the row total takes it two cycles after the product stage, so LAG = 2 is
  // the shortest the unit supports.
  typedef struct {
    bit valid;
    int pass;
    int t;
  } scheduled_t;

  typedef struct {
    bit          valid;
    logic [6:0]  address;
    logic [31:0] data;
    int          lag;
    bit          first;
    int          saturation;
  } result_t;

  scheduled_t port_at[MAX_CYCLES];
  scheduled_t product_at[MAX_CYCLES];
  bit         reset_at[MAX_CYCLES];
  result_t    result_at[MAX_CYCLES];
  int         schedule_end = 0;
  int         mid_pass_resets = 0;
  int         first_cycle_slices = 0;

  task automatic schedule_result(input int pass_index, input int t, input int product_cycle);
    pass_t       pass;
    logic [63:0] word;
    int          m;
    longint      p_re;
    longint      p_im;
    longint      r_re;
    longint      r_im;
    result_t     result;

    pass = passes[pass_index];
    m = (LANES * t + LANES - 1) / ROW_LENGTH;
    p_re = 0;
    p_im = 0;
    for (int k = 0; k < ROW_LENGTH; k++) begin
      p_re += product_re_of(pass_index, ROW_LENGTH * m + k);
      p_im += product_im_of(pass_index, ROW_LENGTH * m + k);
    end
    word = word_of(pass_index, m);
    r_re = residual_of(longint'($signed(word[63:48])), longint'($signed(word[31:16])), longint'(pass.c), p_re,
                       pass.iteration == 0);
    r_im = residual_of(longint'($signed(word[47:32])), longint'($signed(word[15:0])), longint'(pass.c), p_im,
                       pass.iteration == 0);
    result.valid = 1'b1;
    result.address = {pass.slot, 6'(m)};
    result.data = {16'(r_re), 16'(r_im)};
    result.lag = pass.lag;
    result.first = pass.iteration == 0;
    result.saturation = (r_re == 32767 || r_im == 32767) ? 1 : (r_re == -32768 || r_im == -32768) ? -1 : 0;
    result_at[product_cycle + RESULT_DELAY] = result;
  endtask

  // Builds the whole run ahead. A reset of three to five cycles in mid-pass
  // drops every slice that has not reached the product stage and every row
  // whose r would come after its first cycle. The next pass starts in the
  // first cycle after it.
  task automatic build_schedule(input int pass_count, input int forced_lag);
    int next_port;
    int last_product;
    int reset_slice;
    int reset_start;
    bit after_reset;
    bit z;
    int lag;

    foreach (port_at[i]) begin
      port_at[i].valid = 1'b0;
      product_at[i].valid = 1'b0;
      reset_at[i] = 1'b0;
      result_at[i].valid = 1'b0;
    end
    for (int i = 0; i < RESET_CYCLES; i++) reset_at[i] = 1'b1;
    next_port = RESET_CYCLES;
    last_product = -1;
    after_reset = 1'b1;

    for (int n = 0; n < pass_count; n++) begin
      z = random_below(4) == 0;
      lag = forced_lag > 0 ? forced_lag : (random_below(3) == 0 ? SHORT_LAG : TILE_LAG);
      make_pass(z, lag);

      // Passes may follow without a gap, but two slices never share the
      // product stage.
      if (after_reset) first_cycle_slices++;
      else if (random_below(2) == 0) next_port += random_below(8);
      after_reset = 1'b0;
      if (next_port + lag <= last_product) next_port = last_product - lag + 1;
      reset_slice = random_below(8) == 0 ? random_below(PASS_CYCLES) : -1;

      for (int t = 0; t < PASS_CYCLES; t++) begin
        if (t == reset_slice) begin
          reset_start = next_port;
          for (int i = reset_start; i <= last_product; i++) begin
            product_at[i].valid = 1'b0;
          end
          for (int i = reset_start + 1; i <= last_product + RESULT_DELAY; i++) begin
            if (result_at[i].valid) dropped_rows++;
            result_at[i].valid = 1'b0;
          end
          repeat (RESET_CYCLES + random_below(3)) begin
            reset_at[next_port] = 1'b1;
            next_port++;
          end
          last_product = reset_start - 1;
          mid_pass_resets++;
          after_reset = 1'b1;
          break;
        end

        port_at[next_port].valid = 1'b1;
        port_at[next_port].pass = passes.size() - 1;
        port_at[next_port].t = t;
        product_at[next_port + lag] = port_at[next_port];
        last_product = next_port + lag;
        if (!z && control_of(passes[passes.size() - 1], t).ends) begin
          schedule_result(passes.size() - 1, t, next_port + lag);
        end
        next_port++;
      end
    end
    schedule_end = last_product + RESULT_DELAY + 2;
  endtask

  // Drives cycle i. Inputs that no stage takes carry random bits, so a value
  // taken in the wrong cycle shows in r.
  task automatic drive(input int i);
    pass_t pass;

    reset = reset_at[i];
    previous_word = {random_word(), random_word()};
    resid_word = {random_word(), random_word()};
    port_control = $bits(slice_control_t)'({random_word(), random_word()});
    product_control = $bits(slice_control_t)'({random_word(), random_word()});
    for (int l = 0; l < LANES; l++) begin
      product_re[l] = 30'({random_word(), random_word()});
      product_im[l] = 30'({random_word(), random_word()});
    end
    slot_c = {random_word()};

    port_valid = port_at[i].valid;
    if (port_at[i].valid) begin
      pass = passes[port_at[i].pass];
      port_control = control_of(pass, port_at[i].t);
      if (!pass.z && port_control.ends) resid_word = word_of(port_at[i].pass, port_control.row);
    end

    // c of the running R pass's slot holds from its first word to its last row
    for (int j = i; j >= 0 && j > i - 2 * PASS_CYCLES; j--) begin
      if (port_at[j].valid && !passes[port_at[j].pass].z) begin
        slot_c[passes[port_at[j].pass].slot] = passes[port_at[j].pass].c;
        break;
      end
    end

    product_valid = product_at[i].valid;
    if (product_at[i].valid) begin
      pass = passes[product_at[i].pass];
      product_control = control_of(pass, product_at[i].t);
      for (int l = 0; l < LANES; l++) begin
        int e;
        e = LANES * product_at[i].t + l;
        if (pass.z) continue;
        product_re[l] = 30'(product_re_of(product_at[i].pass, e));
        product_im[l] = 30'(product_im_of(product_at[i].pass, e));
      end
    end
  endtask

  task automatic check(input int i);
    result_t want;
    want = result_at[i];
    if (rw_valid !== want.valid) begin
      valid_errors++;
      report($sformatf("rw_valid %b, want %b", rw_valid, want.valid));
      return;
    end
    if (!want.valid) return;
    rows_checked++;
    rows_by_lag[want.lag]++;
    if (want.first) first_iteration_rows++;
    if (want.lag == SHORT_LAG && !want.first) short_lag_onsager_rows++;
    if (want.saturation > 0) saturated_high++;
    if (want.saturation < 0) saturated_low++;
    if (rw_addr !== want.address || rw_data !== want.data) begin
      data_errors++;
      report($sformatf("row %0d of slot %0d (lag %0d): rw_addr %0d rw_data %h, want %0d %h", want.address[5:0],
                       want.address[6], want.lag, rw_addr, rw_data, want.address, want.data));
    end
  endtask

  initial begin
    int    seed;
    int    pass_count;
    int    forced_lag;
    string verdict_errors;

    seed = 1;
    pass_count = 40;
    forced_lag = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", pass_count));
    void'($value$plusargs("lag=%d", forced_lag));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    foreach (rows_by_lag[lag]) rows_by_lag[lag] = 0;

    if (LAYERS % LANES != 0) begin
      $display("RESIDUAL UNIT FAIL: the bench has no rows that cross a slice, so it cannot run at L = %0d", LANES);
      $fatal(1, "residual unit not run");
    end

    build_schedule(pass_count, forced_lag);
    if (schedule_end >= MAX_CYCLES) begin
      $display("RESIDUAL UNIT FAIL: %0d cycles do not fit the schedule of %0d", schedule_end, MAX_CYCLES);
      $fatal(1, "residual unit not run");
    end

    fork
      forever begin
        #(HALF_PERIOD_NS) clk = ~clk;
      end
    join_none

    // Inputs change at the falling edge, where the clock gates take their
    // enables. The outputs seen there are those of the last rising edge.
    @(negedge clk);
    for (int i = 0; i < schedule_end; i++) begin
      drive(i);
      if (i > RESET_CYCLES) check(i);
      @(negedge clk);
      cycle++;
    end

    // coverage
    // In iteration 1 o is zero, so a late o shows only in later iterations.
    if (rows_by_lag[TILE_LAG] == 0 || (forced_lag == 0 && short_lag_onsager_rows == 0) || first_iteration_rows == 0
        || saturated_high == 0 || saturated_low == 0 || mid_pass_resets == 0) begin
      report($sformatf("traffic lacks a case: %0d and %0d rows at lag 3 and 2 (%0d after iteration 1), %0d in iteration 1, %0d and %0d saturated, %0d resets",
                       rows_by_lag[TILE_LAG], rows_by_lag[SHORT_LAG], short_lag_onsager_rows, first_iteration_rows, saturated_high,
                       saturated_low, mid_pass_resets));
    end

    $display("rows: %0d at lag 3, %0d at lag 2 (%0d after iteration 1), %0d in iteration 1, %0d and %0d saturated high and low, seed %0d",
             rows_by_lag[TILE_LAG], rows_by_lag[SHORT_LAG], short_lag_onsager_rows, first_iteration_rows, saturated_high,
             saturated_low, seed);
    $display("resets: %0d in mid-pass, %0d rows dropped by them, %0d passes starting in the first cycle after reset",
             mid_pass_resets, dropped_rows, first_cycle_slices);
    $display("checked %0d rows in %0d cycles at L = %0d", rows_checked, cycle, LANES);
    if (errors == 0) begin
      $display("RESIDUAL UNIT PASS: %0d rows in %0d cycles, %0d with products two cycles behind the word (%0d of them after iteration 1), %0d saturated",
               rows_checked, cycle, rows_by_lag[SHORT_LAG], short_lag_onsager_rows, saturated_high + saturated_low);
      $finish;
    end else begin
      verdict_errors = "";
      foreach (first_errors[i]) begin
        if (i > 0) verdict_errors = {verdict_errors, "; "};
        verdict_errors = {verdict_errors, first_errors[i]};
      end
      $display("RESIDUAL UNIT FAIL: %0d rows checked, %0d r and %0d valid mismatches, first: %s", rows_checked,
               data_errors, valid_errors, verdict_errors);
      $fatal(1, "residual unit failed");
    end
  end

endmodule

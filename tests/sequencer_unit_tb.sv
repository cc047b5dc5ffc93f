// Unit testbench of the tile sequencer: stage valids, slice control and lane addresses
module sequencer_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;
  import tile_pkg::*;

  localparam int HALF_PERIOD_NS = 5;
  localparam int ROW_LENGTH = LAYERS;
  localparam int LAST_ENTRY = ENTRIES - 1;
  localparam int DRAIN_ENTRY = ENTRIES - LAYERS + 1;
  localparam int RESET_CYCLES = 3;
  localparam int ERRORS_SHOWN = 12;
  localparam int ERRORS_IN_VERDICT = 3;

  // ports
  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  command_valid = 1'b0;
  logic                  command_z = 1'b0;
  logic                  command_slot = 1'b0;
  logic [1:0]            command_iteration = '0;
  logic                  command_bank = 1'b0;
  logic                  slice_valid = 1'b0;
  logic [LANES-1:0][4:0] lane_address;
  logic                  x_load;
  logic                  x_zero;
  slice_control_t        port_control;
  logic                  operand_valid;
  logic                  multiply_valid;
  logic                  product_valid;
  slice_control_t        product_control;

  tile_sequencer dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .command_valid    (command_valid),
    .command_z        (command_z),
    .command_slot     (command_slot),
    .command_iteration(command_iteration),
    .command_bank     (command_bank),
    .slice_valid      (slice_valid),
    .lane_address     (lane_address),
    .x_load           (x_load),
    .x_zero           (x_zero),
    .port_control     (port_control),
    .operand_valid    (operand_valid),
    .multiply_valid   (multiply_valid),
    .product_valid    (product_valid),
    .product_control  (product_control)
  );

  // generator of the bench's own, so that a seed repeats in any simulator
  int unsigned random_state = 32'h51c3_7e0b;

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
  int    cycle = 0;
  int    errors = 0;
  int    valid_errors = 0;
  int    control_errors = 0;
  int    address_errors = 0;
  int    x_errors = 0;
  int    control_checks = 0;
  int    address_checks = 0;
  int    hold_checks = 0;
  int    address_loads = 0;
  int    x_loads = 0;
  string first_errors[$];

  task automatic report(input string message);
    errors++;
    if (first_errors.size() < ERRORS_IN_VERDICT) first_errors.push_back(message);
    if (errors <= ERRORS_SHOWN) $error("cycle %0d: %s", cycle, message);
  endtask

  // Reference model
  // A slice is named by its pass and its number t. Lane l of slice t takes
  // entry e = L*t + l, on row e div 16 and layer e mod 16.
  typedef struct {
    bit valid;
    bit z;
    bit slot;
    int iteration;
    bit bank;
    int t;
  } slice_t;

  function automatic int last_entry_of(input int t);
    int last;
    last = LANES * t + LANES - 1;
    return last > LAST_ENTRY ? LAST_ENTRY : last;
  endfunction

  function automatic bit on_row_zero(input int t, input int l);
    return LANES * t + l < ROW_LENGTH;
  endfunction

  function automatic bit holds_row_zero(input int t);
    return on_row_zero(t, 0);
  endfunction

  // lane entry on the row before the row of the slice's last entry
  function automatic bit on_row_before(input int t, input int l);
    return (LANES * t + l) / ROW_LENGTH < last_entry_of(t) / ROW_LENGTH;
  endfunction

  function automatic logic [4:0] address_for(input bit slot, input int first_entry, input int l);
    return {slot, 4'((first_entry + l) % ROW_LENGTH)};
  endfunction

  // Checks a control word against the slice it belongs to. The row field is
  // defined only for a slice in which a row ends.
  task automatic check_control(input string stage, input slice_control_t control, input slice_t slice);
    int  last;
    int  row;
    bit  straddles;
    bit  ends;
    bit  drain;
    logic [LANES-1:0] init;
    logic [LANES-1:0] previous;

    last = last_entry_of(slice.t);
    for (int l = 0; l < LANES; l++) begin
      init[l] = on_row_zero(slice.t, l);
      previous[l] = on_row_before(slice.t, l);
    end
    straddles = previous[0];
    ends = last % ROW_LENGTH == ROW_LENGTH - 1;
    row = straddles ? last / ROW_LENGTH - 1 : last / ROW_LENGTH;
    drain = LANES * slice.t <= DRAIN_ENTRY && LANES * slice.t + LANES > DRAIN_ENTRY;

    control_checks++;
    if (control.z !== slice.z || control.slot !== slice.slot || control.first !== (slice.iteration == 0)
        || control.last !== (slice.iteration == 3) || control.bank !== slice.bank) begin
      control_errors++;
      report($sformatf("%s control of slice %0d: z %b slot %b first %b last %b bank %b, want %b %b %b %b %b",
                       stage, slice.t, control.z, control.slot, control.first, control.last, control.bank,
                       slice.z, slice.slot, slice.iteration == 0, slice.iteration == 3, slice.bank));
    end
    if (control.base !== 4'((LANES * slice.t) % ROW_LENGTH) || control.init !== init
        || control.previous !== previous || control.straddles !== straddles || control.ends !== ends
        || control.drain !== drain || ((ends || straddles) && control.row !== 6'(row))) begin
      control_errors++;
      report($sformatf("%s control of slice %0d: base %0d init %b previous %b straddles %b ends %b row %0d drain %b, want %0d %b %b %b %b %0d %b",
                       stage, slice.t, control.base, control.init, control.previous, control.straddles,
                       control.ends, control.row, control.drain, (LANES * slice.t) % ROW_LENGTH, init,
                       previous, straddles, ends, row, drain));
    end
  endtask

  // model state after the last edge
  slice_t           operand_stage;
  slice_t           multiply_stage;
  slice_t           product_stage;
  logic [4:0]       address_model[LANES];
  bit               address_known[LANES];
  bit               address_loaded = 1'b0;
  bit               reset_seen = 1'b0;

  task automatic check_outputs(input slice_t port_slice);
    bit want_x_load;

    if (!reset_seen) return;
    if (operand_valid !== operand_stage.valid || multiply_valid !== multiply_stage.valid
        || product_valid !== product_stage.valid) begin
      valid_errors++;
      report($sformatf("stage valids %b %b %b, want %b %b %b", operand_valid, multiply_valid, product_valid,
                       operand_stage.valid, multiply_stage.valid, product_stage.valid));
    end

    if (port_slice.valid) check_control("port", port_control, port_slice);
    if (product_stage.valid) check_control("product", product_control, product_stage);

    want_x_load = multiply_stage.valid && multiply_stage.z && holds_row_zero(multiply_stage.t);
    if (x_load !== want_x_load || (want_x_load && x_zero !== (multiply_stage.iteration == 0))) begin
      x_errors++;
      report($sformatf("x_load %b x_zero %b, want %b %b", x_load, x_zero, want_x_load,
                       multiply_stage.iteration == 0));
    end
    if (want_x_load) x_loads++;

    // Every cycle, loaded or not, so that a load that the rules do not name
    // shows as a changed address.
    for (int l = 0; l < LANES; l++) begin
      if (!address_known[l]) continue;
      address_checks++;
      if (!address_loaded) hold_checks++;
      if (lane_address[l] !== address_model[l]) begin
        address_errors++;
        report($sformatf("lane %0d address %0d, want %0d (%s)", l, lane_address[l], address_model[l],
                         address_loaded ? "loaded" : "held"));
      end
    end
  endtask

  // Lane address loads: an R command, an R slice with no command beside it
  // (for the slice after it), or a Z slice with row-0 entries at the operand
  // stage. Any other cycle holds the address.
  task automatic model_edge(input bit reset_now, input slice_t port_slice, input slice_t command);
    int first_entry;
    bit load;
    bit slot;

    load = 1'b0;
    if (command.valid) begin
      if (!command.z) begin
        load = 1'b1;
        slot = command.slot;
        first_entry = 0;
      end
    end else if (port_slice.valid && !port_slice.z) begin
      load = 1'b1;
      slot = port_slice.slot;
      first_entry = LANES * (port_slice.t + 1);
    end
    if (operand_stage.valid && operand_stage.z && holds_row_zero(operand_stage.t)) begin
      load = 1'b1;
      slot = operand_stage.slot;
      first_entry = LANES * operand_stage.t;
    end
    if (load) begin
      address_loads++;
      for (int l = 0; l < LANES; l++) begin
        address_model[l] = address_for(slot, first_entry, l);
        address_known[l] = 1'b1;
      end
    end
    address_loaded = load;

    product_stage = multiply_stage;
    multiply_stage = operand_stage;
    operand_stage = port_slice;
    if (reset_now) begin
      reset_seen = 1'b1;
      operand_stage.valid = 1'b0;
      multiply_stage.valid = 1'b0;
      product_stage.valid = 1'b0;
    end
  endtask

  // Traffic
  // Passes follow the tile pin rules: a command one cycle ahead of its first
  // slice, the next command no earlier than the last slice of a pass, and at
  // least S idle cycles after the last slice of a Z pass. Command fields
  // outside a command cycle carry random bits.
  int passes_done = 0;
  int r_passes = 0;
  int z_passes = 0;
  int back_to_back = 0;
  int mid_pass_resets = 0;
  int first_cycle_commands = 0;

  initial begin
    int     seed;
    int     pass_count;
    slice_t pass;
    slice_t port_slice;
    slice_t command;
    int     next_t;
    int     reset_left;
    int     reset_at;
    int     last_slice_cycle;
    bit     last_pass_z;
    bit     after_reset;
    bit     may_command;
    string  verdict_errors;

    seed = 1;
    pass_count = 48;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", pass_count));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    operand_stage.valid = 1'b0;
    multiply_stage.valid = 1'b0;
    product_stage.valid = 1'b0;
    foreach (address_known[l]) address_known[l] = 1'b0;

    fork
      forever begin
        #(HALF_PERIOD_NS) clk = ~clk;
      end
    join_none

    pass.valid = 1'b0;
    next_t = 0;
    reset_left = RESET_CYCLES;
    reset_at = -1;
    last_slice_cycle = -1000;
    last_pass_z = 1'b0;
    after_reset = 1'b0;

    // Inputs change at the falling edge, where the clock gates take their
    // enables. The outputs seen there are those of the last rising edge.
    @(negedge clk);
    while (passes_done < pass_count || pass.valid || reset_left > 0) begin
      port_slice.valid = 1'b0;
      command.valid = 1'b0;

      // reset in mid-pass, at least three cycles
      if (reset_left == 0 && pass.valid && next_t == reset_at) begin
        reset_left = RESET_CYCLES + random_below(3);
        mid_pass_resets++;
        pass.valid = 1'b0;
      end

      if (reset_left > 0) begin
        reset = 1'b1;
        reset_left--;
        after_reset = reset_left == 0;
      end else begin
        reset = 1'b0;

        // slice of the running pass
        if (pass.valid) begin
          port_slice = pass;
          port_slice.t = next_t;
          next_t++;
          last_slice_cycle = cycle;
          last_pass_z = pass.z;
        end

        // next command
        may_command = passes_done < pass_count && (!pass.valid || next_t == PASS_CYCLES)
                      && cycle - last_slice_cycle >= (last_pass_z ? Z_IDLE_CYCLES : 0);
        if (may_command && (after_reset || random_below(3) != 0)) begin
          command.valid = 1'b1;
          command.z = random_word() % 2;
          command.slot = random_word() % 2;
          command.iteration = random_below(4);
          command.bank = random_word() % 2;
          command.t = 0;
          if (pass.valid) back_to_back++;
          if (after_reset) first_cycle_commands++;
          if (command.z) z_passes++;
          else r_passes++;
          passes_done++;
          pass = command;
          next_t = 0;
          reset_at = random_below(6) == 0 ? random_below(PASS_CYCLES) : -1;
        end else if (pass.valid && next_t == PASS_CYCLES) begin
          pass.valid = 1'b0;
        end
        after_reset = 1'b0;
      end

      command_valid = command.valid;
      command_z = command.valid ? command.z : 1'(random_word());
      command_slot = command.valid ? command.slot : 1'(random_word());
      command_iteration = command.valid ? 2'(command.iteration) : 2'(random_word());
      command_bank = command.valid ? command.bank : 1'(random_word());
      slice_valid = port_slice.valid;

      check_outputs(port_slice);
      @(posedge clk);
      model_edge(reset, port_slice, command);
      @(negedge clk);
      cycle++;
    end

    // drain
    slice_valid = 1'b0;
    command_valid = 1'b0;
    port_slice.valid = 1'b0;
    command.valid = 1'b0;
    repeat (4) begin
      check_outputs(port_slice);
      @(posedge clk);
      model_edge(1'b0, port_slice, command);
      @(negedge clk);
      cycle++;
    end

    // coverage
    if (r_passes == 0 || z_passes == 0 || back_to_back == 0 || mid_pass_resets == 0 || first_cycle_commands == 0) begin
      report($sformatf("traffic lacks a case: %0d R and %0d Z passes, %0d back to back, %0d mid-pass resets, %0d commands right after reset",
                       r_passes, z_passes, back_to_back, mid_pass_resets, first_cycle_commands));
    end
    if (hold_checks == 0 || x_loads == 0) begin
      report($sformatf("%0d address hold checks and %0d x loads", hold_checks, x_loads));
    end

    $display("passes: %0d R, %0d Z, %0d back to back, %0d reset in mid-pass, %0d commands in the first cycle after reset, seed %0d",
             r_passes, z_passes, back_to_back, mid_pass_resets, first_cycle_commands, seed);
    $display("lane addresses: %0d loads, %0d lane checks, %0d of them in cycles after no load; %0d x loads; %0d control words",
             address_loads, address_checks, hold_checks, x_loads, control_checks);
    $display("checked %0d cycles at L = %0d", cycle, LANES);
    if (errors == 0) begin
      $display("SEQUENCER UNIT PASS: %0d cycles, %0d passes, %0d lane address checks (%0d after no load), %0d control words",
               cycle, passes_done, address_checks, hold_checks, control_checks);
      $finish;
    end else begin
      verdict_errors = "";
      foreach (first_errors[i]) begin
        if (i > 0) verdict_errors = {verdict_errors, "; "};
        verdict_errors = {verdict_errors, first_errors[i]};
      end
      $display("SEQUENCER UNIT FAIL: %0d cycles, %0d address, %0d control, %0d valid and %0d x load errors, first: %s",
               cycle, address_errors, control_errors, valid_errors, x_errors, verdict_errors);
      $fatal(1, "sequencer unit failed");
    end
  end

endmodule

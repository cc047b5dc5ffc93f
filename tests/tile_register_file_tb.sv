// Unit testbench of tile_register_file against a model of its 32 entries
module tile_register_file_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;

  localparam int ENTRY_COUNT = 2 * LAYERS;
  localparam int PORTS = LANES + 2;
  localparam int DENOISE_PORT = LANES;
  localparam int DRAIN_PORT = LANES + 1;
  localparam int RESET_EDGES = 3;
  localparam int ERRORS_SHOWN = 20;
  localparam int HALF_PERIOD_NS = 5;
  localparam int CHECK_DELAY_NS = 2;

  // ports
  logic                              clk = 1'b0;
  logic                              reset = 1'b1;
  logic                              scan_en = 1'b0;
  logic [LANES-1:0][4:0]             lane_address = '0;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] lane_data;
  logic [4:0]                        denoise_address = '0;
  logic [ENTRY_WIDTH-1:0]            denoise_data;
  logic [4:0]                        drain_address = '0;
  logic [ENTRY_WIDTH-1:0]            drain_data;
  logic                              pair_write = 1'b0;
  logic [3:0]                        pair_address = '0;
  logic [ENTRY_WIDTH-1:0]            pair_data_even = '0;
  logic [ENTRY_WIDTH-1:0]            pair_data_odd = '0;
  logic                              x_write = 1'b0;
  logic [4:0]                        x_address = '0;
  logic [ENTRY_WIDTH-1:0]            x_data = '0;

  tile_register_file dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lane_address   (lane_address),
    .lane_data      (lane_data),
    .denoise_address(denoise_address),
    .denoise_data   (denoise_data),
    .drain_address  (drain_address),
    .drain_data     (drain_data),
    .pair_write     (pair_write),
    .pair_address   (pair_address),
    .pair_data_even (pair_data_even),
    .pair_data_odd  (pair_data_odd),
    .x_write        (x_write),
    .x_address      (x_address),
    .x_data         (x_data)
  );

  // reference model
  logic [ENTRY_WIDTH-1:0] model [ENTRY_COUNT];
  bit                     written [ENTRY_COUNT];

  // results
  int cycle = 0;
  int errors = 0;
  int checks [PORTS];
  int outside_checks [LANES];
  int pair_writes = 0;
  int x_writes = 0;
  int pair_wins = 0;
  int write_cycle_reads = 0;
  bit show_every_error = 1'b0;

  // generator of the bench's own, so that a seed repeats in both simulators
  int unsigned random_state = 32'h6b43_a9b5;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] random_entry();
    return ENTRY_WIDTH'(random_word());
  endfunction

  // read ports by number: lanes, then the denoiser and the drain
  function automatic string port_name(input int port);
    if (port == DENOISE_PORT) return "denoiser port";
    if (port == DRAIN_PORT) return "drain port";
    return $sformatf("lane port %0d", port);
  endfunction

  function automatic int port_address(input int port);
    if (port == DENOISE_PORT) return int'(denoise_address);
    if (port == DRAIN_PORT) return int'(drain_address);
    return int'(lane_address[port]);
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] port_data(input int port);
    if (port == DENOISE_PORT) return denoise_data;
    if (port == DRAIN_PORT) return drain_data;
    return lane_data[port];
  endfunction

  task automatic set_address(input int port, input int address);
    if (port == DENOISE_PORT) denoise_address = 5'(address);
    else if (port == DRAIN_PORT) drain_address = 5'(address);
    else lane_address[port] = 5'(address);
  endtask

  task automatic random_addresses();
    for (int port = 0; port < PORTS; port++) begin
      set_address(port, random_below(ENTRY_COUNT));
    end
  endtask

  task automatic all_addresses(input int address);
    for (int port = 0; port < PORTS; port++) begin
      set_address(port, address);
    end
  endtask

  task automatic no_writes();
    pair_write = 1'b0;
    x_write = 1'b0;
    pair_data_even = random_entry();
    pair_data_odd = random_entry();
    x_data = random_entry();
  endtask

  function automatic bit being_written(input int address);
    return (x_write && int'(x_address) == address) || (pair_write && int'(pair_address) == address / 2);
  endfunction

  // Every port is compared with the model as it stood before the coming edge,
  // so a read in the cycle of a write must return the old value.
  task automatic check_reads(input string label);
    for (int port = 0; port < PORTS; port++) begin
      int address;
      logic [ENTRY_WIDTH-1:0] data;
      address = port_address(port);
      data = port_data(port);
      if (!written[address]) continue;
      checks[port]++;
      if (port < LANES && address % LAYERS % LANES != port) outside_checks[port]++;
      if (being_written(address)) write_cycle_reads++;
      if (data !== model[address]) begin
        errors++;
        if (errors <= ERRORS_SHOWN || show_every_error) begin
          $error("%s, cycle %0d: %s address %0d returned %h, entry %0d holds %h", label, cycle,
                 port_name(port), address, data, address, model[address]);
        end
      end
    end
  endtask

  // The pair write goes in last, because it wins over the x write.
  task automatic write_model();
    if (x_write) begin
      model[x_address] = x_data;
      written[x_address] = 1'b1;
      x_writes++;
    end
    if (pair_write) begin
      if (x_write && x_address / 2 == 5'(pair_address)) pair_wins++;
      model[2 * pair_address] = pair_data_even;
      model[2 * pair_address + 1] = pair_data_odd;
      written[2 * pair_address] = 1'b1;
      written[2 * pair_address + 1] = 1'b1;
      pair_writes++;
    end
  endtask

  // Inputs change at the falling edge, reads are compared 2 ns later, and
  // the model takes the writes at the rising edge. Delays are whole
  // nanoseconds because Verilator rounds a fractional delay to the time unit.
  task automatic finish_cycle(input string label);
    #(CHECK_DELAY_NS);
    check_reads(label);
    @(posedge clk);
    write_model();
    @(negedge clk);
    cycle++;
  endtask

  task automatic expect_old(input string label, input int address);
    if (!written[address] || !being_written(address)) begin
      errors++;
      $error("%s: entry %0d is not written in this cycle, or holds no value yet", label, address);
    end
  endtask

  // write every entry through the pair ports, with the entry number in the low bits
  task automatic fill(input string label);
    for (int pair = 0; pair < LAYERS; pair++) begin
      random_addresses();
      pair_write = 1'b1;
      pair_address = 4'(pair);
      pair_data_even = random_entry() << 5 | ENTRY_WIDTH'(2 * pair);
      pair_data_odd = random_entry() << 5 | ENTRY_WIDTH'(2 * pair + 1);
      x_write = 1'b0;
      finish_cycle(label);
    end
  endtask

  // Entries 4 and 5 differ, and every lane reads entry 4, then entry 5. At
  // L = 4 lane 1 is outside the layers of entry 4, and lane 0 of entry 5.
  task automatic neighbour_case();
    no_writes();
    pair_write = 1'b1;
    pair_address = 4'd2;
    pair_data_even = 24'h4a4a4a;
    pair_data_odd = 24'h5b5b5b;
    random_addresses();
    finish_cycle("neighbour, write");
    no_writes();
    for (int address = 4; address <= 5; address++) begin
      random_addresses();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_address[lane] = 5'(address);
      end
      finish_cycle($sformatf("neighbour, lanes read entry %0d", address));
    end
  endtask

  // reads in the cycle of a write, then after it
  task automatic write_cycle_case();
    logic [ENTRY_WIDTH-1:0] value;

    no_writes();
    x_write = 1'b1;
    x_address = 5'd9;
    value = model[9];
    x_data = ~value;
    all_addresses(9);
    expect_old("x write cycle", 9);
    finish_cycle("x write cycle, old value");
    no_writes();
    all_addresses(9);
    finish_cycle("after x write, new value");

    no_writes();
    pair_write = 1'b1;
    pair_address = 4'd6;
    pair_data_even = ~model[12];
    pair_data_odd = ~model[13];
    for (int port = 0; port < PORTS; port++) begin
      set_address(port, 12 + port % 2);
    end
    expect_old("pair write cycle", 12);
    finish_cycle("pair write cycle, old values");
    no_writes();
    for (int port = 0; port < PORTS; port++) begin
      set_address(port, 13 - port % 2);
    end
    finish_cycle("after pair write, new values");

    // the pair write must win on entry 21
    no_writes();
    pair_write = 1'b1;
    pair_address = 4'd10;
    x_write = 1'b1;
    x_address = 5'd21;
    pair_data_even = random_entry();
    pair_data_odd = random_entry();
    x_data = ~pair_data_odd;
    all_addresses(21);
    finish_cycle("pair and x write on entry 21");
    no_writes();
    all_addresses(21);
    finish_cycle("after pair and x write on entry 21");

    // both writes on other entries
    no_writes();
    pair_write = 1'b1;
    pair_address = 4'd15;
    x_write = 1'b1;
    x_address = 5'd0;
    random_addresses();
    finish_cycle("pair write to 15 and x write to 0");
    no_writes();
    for (int port = 0; port < PORTS; port++) begin
      set_address(port, port % 3 == 0 ? 0 : 29 + port % 3);
    end
    finish_cycle("after pair write to 15 and x write to 0");
  endtask

  // every port walks all 32 addresses, each port at its own offset
  task automatic sweep(input string label);
    no_writes();
    for (int step = 0; step < ENTRY_COUNT; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        set_address(port, (step + 5 * port) % ENTRY_COUNT);
      end
      finish_cycle(label);
    end
  endtask

  // random writes: idle, pair, x, or both, sometimes both on one pair
  task automatic random_run(input int count);
    for (int n = 0; n < count; n++) begin
      no_writes();
      case (random_below(4))
        1: pair_write = 1'b1;
        2: x_write = 1'b1;
        3: begin
          pair_write = 1'b1;
          x_write = 1'b1;
        end
        default: ;
      endcase
      pair_address = 4'(random_below(LAYERS));
      x_address = random_below(4) == 0 ? {pair_address, 1'(random_word())} : 5'(random_below(ENTRY_COUNT));
      random_addresses();
      if (random_below(8) == 0) begin
        all_addresses(x_write ? int'(x_address) : 2 * int'(pair_address) + random_below(2));
      end
      finish_cycle("random");
    end
  endtask

  initial begin
    int seed;
    int random_cycles;
    int total;
    seed = 1;
    random_cycles = 4000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    foreach (checks[port]) checks[port] = 0;
    foreach (outside_checks[lane]) outside_checks[lane] = 0;
    foreach (written[e]) written[e] = 1'b0;

    fork
      forever begin
        #(HALF_PERIOD_NS) clk = ~clk;
      end
    join_none

    // reset, which arms the bound checker
    @(negedge clk);
    repeat (RESET_EDGES) begin
      no_writes();
      random_addresses();
      finish_cycle("reset");
    end
    reset = 1'b0;

    // every mismatch of the directed cases is printed
    fill("fill");
    show_every_error = 1'b1;
    neighbour_case();
    write_cycle_case();
    show_every_error = 1'b0;
    fill("refill");
    sweep("sweep");
    random_run(random_cycles);
    fill("refill");
    sweep("sweep");

    // a port that was never compared fails the run
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += checks[port];
      if (checks[port] == 0) begin
        errors++;
        $error("no comparison was made on %s", port_name(port));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (outside_checks[lane] == 0) begin
        errors++;
        $error("lane port %0d was never given an address outside its own layers", lane);
      end
    end
    if (write_cycle_reads == 0 || pair_wins == 0) begin
      errors++;
      $error("%0d reads in a write cycle and %0d pair writes over an x write", write_cycle_reads, pair_wins);
    end

    for (int port = 0; port < PORTS; port++) begin
      if (port < LANES) begin
        $display("%s: %0d checks, %0d outside its own layers", port_name(port), checks[port],
                 outside_checks[port]);
      end else begin
        $display("%s: %0d checks", port_name(port), checks[port]);
      end
    end
    $display("checked %0d reads in %0d cycles at L = %0d, %0d in a write cycle, %0d pair and %0d x writes, %0d pair over x",
             total, cycle, LANES, write_cycle_reads, pair_writes, x_writes, pair_wins);
    if (errors == 0) begin
      $display("REGFILE PASS");
      $finish;
    end else begin
      $display("%0d mismatches", errors);
      $display("REGFILE FAIL");
      $fatal(1, "register file failed at L = %0d", LANES);
    end
  end

endmodule

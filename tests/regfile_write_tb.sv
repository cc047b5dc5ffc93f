// Unit testbench of the register file's write ports against a model of its 32 entries
module regfile_write_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vaasa_pkg::*;

  localparam int HALF_PERIOD_NS = 5;
  localparam int CHECK_DELAY_NS = 2;
  localparam int ENTRY_COUNT = 2 * LAYERS;
  localparam int PAIRS = LAYERS;
  localparam int PORTS = LANES + 2;
  localparam int DENOISE_PORT = LANES;
  localparam int DRAIN_PORT = LANES + 1;
  localparam int RESET_CYCLES = 3;
  localparam int ERRORS_SHOWN = 12;
  localparam int ERRORS_IN_VERDICT = 3;

  // ports
  logic                              clk = 1'b0;
  logic                              reset = 1'b1;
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
    .scan_en        (1'b0),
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

  // generator of the bench's own, so that a seed repeats in any simulator
  int unsigned random_state = 32'h3d9a_c417;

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
  int    reads = 0;
  int    idle_cycles = 0;
  int    pair_writes = 0;
  int    x_writes = 0;
  int    pair_over_x = 0;
  int    idle_pair_seen[PAIRS];
  int    idle_x_seen[ENTRY_COUNT];
  string first_errors[$];

  task automatic report(input string message);
    errors++;
    if (first_errors.size() < ERRORS_IN_VERDICT) first_errors.push_back(message);
    if (errors <= ERRORS_SHOWN) $error("cycle %0d: %s", cycle, message);
  endtask

  // Reference model
  // Port 0 writes entry {slot, 2j} and port 1 entry {slot, 2j+1} of pair
  // address {slot, j}, port 2 writes one entry, and ports 0 and 1 win over
  // port 2. An entry that no enabled port names keeps its value, whatever the
  // addresses and data of the idle ports.
  logic [ENTRY_WIDTH-1:0] model[ENTRY_COUNT];
  bit                     written[ENTRY_COUNT];

  task automatic write_model();
    if (x_write) begin
      model[x_address] = x_data;
      written[x_address] = 1'b1;
      x_writes++;
    end
    if (pair_write) begin
      if (x_write && x_address[4:1] == pair_address) pair_over_x++;
      model[2 * pair_address] = pair_data_even;
      model[2 * pair_address + 1] = pair_data_odd;
      written[2 * pair_address] = 1'b1;
      written[2 * pair_address + 1] = 1'b1;
      pair_writes++;
    end
    if (!pair_write && !x_write) begin
      idle_cycles++;
      idle_pair_seen[pair_address]++;
      idle_x_seen[x_address]++;
    end
  endtask

  // read ports by number: lanes, then the denoiser and the drain
  function automatic string port_name(input int port);
    if (port == DENOISE_PORT) return "denoiser port";
    if (port == DRAIN_PORT) return "drain port";
    return $sformatf("lane port %0d", port);
  endfunction

  task automatic set_address(input int port, input int address);
    if (port == DENOISE_PORT) denoise_address = 5'(address);
    else if (port == DRAIN_PORT) drain_address = 5'(address);
    else lane_address[port] = 5'(address);
  endtask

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

  // The ports read consecutive entries from a start that moves by PORTS a
  // cycle, so every entry is read at least once in every six cycles at L = 4.
  int read_start = 0;

  task automatic rotate_reads();
    for (int port = 0; port < PORTS; port++) begin
      set_address(port, (read_start + port) % ENTRY_COUNT);
    end
    read_start = (read_start + PORTS) % ENTRY_COUNT;
  endtask

  // A read returns the entry as it stood before the coming edge.
  task automatic check_reads(input string phase);
    for (int port = 0; port < PORTS; port++) begin
      int address;
      address = port_address(port);
      if (!written[address]) continue;
      reads++;
      if (port_data(port) !== model[address]) begin
        report($sformatf("%s: %s address %0d returned %h, entry %0d holds %h", phase, port_name(port), address,
                         port_data(port), address, model[address]));
      end
    end
  endtask

  // Write inputs of an idle port carry random bits.
  task automatic idle_ports();
    pair_write = 1'b0;
    x_write = 1'b0;
    pair_address = 4'(random_word());
    x_address = 5'(random_word());
    pair_data_even = ENTRY_WIDTH'(random_word());
    pair_data_odd = ENTRY_WIDTH'(random_word());
    x_data = ENTRY_WIDTH'(random_word());
  endtask

  // Inputs change at the falling edge, where the clock gates take their
  // enables, reads are compared 2 ns later, and the model takes the writes at
  // the rising edge.
  task automatic finish_cycle(input string phase);
    rotate_reads();
    #(CHECK_DELAY_NS);
    check_reads(phase);
    @(posedge clk);
    write_model();
    @(negedge clk);
    cycle++;
  endtask

  // all entries through port 2, then through ports 0 and 1
  task automatic fill(input string phase);
    for (int entry = 0; entry < ENTRY_COUNT; entry++) begin
      idle_ports();
      x_write = 1'b1;
      x_address = 5'(entry);
      finish_cycle(phase);
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      idle_ports();
      pair_write = 1'b1;
      pair_address = 4'(pair);
      finish_cycle(phase);
    end
  endtask

  // every pair address against every x address, with the given write enables
  task automatic address_grid(input string phase, input bit pair_enable, input bit x_enable);
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int entry = 0; entry < ENTRY_COUNT; entry++) begin
        idle_ports();
        pair_write = pair_enable;
        x_write = x_enable;
        pair_address = 4'(pair);
        x_address = 5'(entry);
        finish_cycle(phase);
      end
    end
  endtask

  task automatic random_run(input int count);
    repeat (count) begin
      idle_ports();
      pair_write = random_below(3) == 0;
      x_write = random_below(3) == 0;
      if (random_below(4) == 0) x_address = {pair_address, 1'(random_word())};
      finish_cycle("random");
    end
  endtask

  task automatic idle_run(input string phase, input int count);
    repeat (count) begin
      idle_ports();
      finish_cycle(phase);
    end
  endtask

  initial begin
    int    seed;
    int    random_cycles;
    int    fewest_idle;
    string verdict_errors;

    seed = 1;
    random_cycles = 4000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    foreach (written[e]) written[e] = 1'b0;
    foreach (idle_pair_seen[p]) idle_pair_seen[p] = 0;
    foreach (idle_x_seen[e]) idle_x_seen[e] = 0;

    fork
      forever begin
        #(HALF_PERIOD_NS) clk = ~clk;
      end
    join_none

    @(negedge clk);
    idle_run("reset", RESET_CYCLES);
    reset = 1'b0;

    fill("fill");
    address_grid("no write", 1'b0, 1'b0);
    idle_run("after no write", ENTRY_COUNT);
    address_grid("x write alone", 1'b0, 1'b1);
    address_grid("pair write alone", 1'b1, 1'b0);
    address_grid("pair and x write", 1'b1, 1'b1);
    random_run(random_cycles / 2);

    // The entries keep their values through a reset.
    reset = 1'b1;
    idle_run("reset in traffic", RESET_CYCLES);
    reset = 1'b0;
    random_run(random_cycles - random_cycles / 2);
    address_grid("no write", 1'b0, 1'b0);
    idle_run("after no write", ENTRY_COUNT);

    // coverage
    fewest_idle = idle_cycles;
    foreach (idle_pair_seen[p]) begin
      if (idle_pair_seen[p] < fewest_idle) fewest_idle = idle_pair_seen[p];
    end
    foreach (idle_x_seen[e]) begin
      if (idle_x_seen[e] == 0) report($sformatf("x address %0d never seen with both ports idle", e));
    end
    if (fewest_idle == 0 || pair_over_x == 0) begin
      report($sformatf("a pair address never seen with both ports idle, or no pair write over an x write (%0d)",
                       pair_over_x));
    end

    $display("writes: %0d pair, %0d x, %0d pair over x on one entry; %0d cycles with both ports idle, at least %0d for each pair address, seed %0d",
             pair_writes, x_writes, pair_over_x, idle_cycles, fewest_idle, seed);
    $display("checked %0d reads in %0d cycles at L = %0d", reads, cycle, LANES);
    if (errors == 0) begin
      $display("REGFILE WRITE PASS: %0d reads in %0d cycles, %0d with both write ports idle, every pair and x address with each port idle",
               reads, cycle, idle_cycles);
      $finish;
    end else begin
      verdict_errors = "";
      foreach (first_errors[i]) begin
        if (i > 0) verdict_errors = {verdict_errors, "; "};
        verdict_errors = {verdict_errors, first_errors[i]};
      end
      $display("REGFILE WRITE FAIL: %0d mismatches in %0d reads, %0d cycles, first: %s", errors, reads, cycle,
               verdict_errors);
      $fatal(1, "register file writes failed");
    end
  end

endmodule

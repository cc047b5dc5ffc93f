// Z accumulators and their writeback. The 16 complex accumulators form a ring
// that turns by LANES positions with every Z slice. Lane l adds its product to
// position l and the sum enters at the tail, so position l always holds the
// layer of lane l's entry. At L = 2 and 4 the ring splits into one ring per
// lane. Once layer 1 has its last product, the two z write ports read one layer
// pair a cycle, and the last pair is read no later than the cycle in which the
// next Z pass first turns the ring.
module tile_accumulators
  import vaasa_pkg::*;
  import tile_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // product stage
  input  logic                                add_valid,
  input  slice_control_t                      control,
  input  logic [LANES-1:0][29:0]              product_re,
  input  logic [LANES-1:0][29:0]              product_im,
  input  logic [LANES-1:0][ENTRY_WIDTH-1:0]   x_operand,

  // z write ports 0 (even layer) and 1 (odd layer)
  output logic                                pair_write,
  output logic [3:0]                          pair_address,
  output logic [ENTRY_WIDTH-1:0]              pair_data_even,
  output logic [ENTRY_WIDTH-1:0]              pair_data_odd,

  // denoiser job, once all 16 values are written
  output logic                                job_valid,
  output logic                                job_slot,
  output logic                                job_first,
  output logic                                job_last,
  output logic                                job_bank
);

  localparam int PAIRS = LAYERS / 2;
  localparam int DRAIN_CYCLE = (ENTRIES - LAYERS + 1) / LANES + 1;

  // Ring position of a layer when its pair is read, counted in slices from
  // the start of the pass. The ring stands still after the last slice.
  function automatic int ring_position(input int layer, input int pair);
    int turns;
    turns = DRAIN_CYCLE + pair;
    if (turns > PASS_CYCLES) begin
      turns = PASS_CYCLES;
    end
    ring_position = ((layer - LANES * turns) % LAYERS + LAYERS) % LAYERS;
  endfunction

  function automatic logic [ACC_WIDTH-1:0] saturating_add(input logic [ACC_WIDTH-1:0] a, input logic [29:0] b);
    logic [ACC_WIDTH:0] sum;
    sum = {a[ACC_WIDTH-1], a} + {{3{b[29]}}, b};
    if (sum[ACC_WIDTH] != sum[ACC_WIDTH-1]) begin
      saturating_add = {sum[ACC_WIDTH], {(ACC_WIDTH - 1){~sum[ACC_WIDTH]}}};
    end else begin
      saturating_add = sum[ACC_WIDTH-1:0];
    end
  endfunction

  // rs(a, 14, 12) from bits 31 to 13 of a, the bits below cannot carry
  function automatic logic [X_WIDTH-1:0] narrow(input logic [ACC_WIDTH-1:13] a);
    logic [ACC_WIDTH:13] rounded;
    rounded = {a[ACC_WIDTH-1], a} + 20'd1;
    if (rounded[32:25] != {8{rounded[25]}}) begin
      narrow = {rounded[32], {(X_WIDTH - 1){~rounded[32]}}};
    end else begin
      narrow = rounded[25:14];
    end
  endfunction

  // ring
  logic [LAYERS-1:0][ACC_WIDTH-1:0] ring_re;
  logic [LAYERS-1:0][ACC_WIDTH-1:0] ring_im;
  logic [LANES-1:0][ACC_WIDTH-1:0]  start_re;
  logic [LANES-1:0][ACC_WIDTH-1:0]  start_im;
  logic [LANES-1:0][ACC_WIDTH-1:0]  sum_re;
  logic [LANES-1:0][ACC_WIDTH-1:0]  sum_im;
  logic                             ring_clk;

  // Row 0 starts the accumulator from x-hat * 2^14.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      start_re[l] = control.init[l] ? {{6{x_operand[l][23]}}, x_operand[l][23:12], 14'd0} : ring_re[l];
      start_im[l] = control.init[l] ? {{6{x_operand[l][11]}}, x_operand[l][11:0], 14'd0} : ring_im[l];
      sum_re[l] = saturating_add(start_re[l], product_re[l]);
      sum_im[l] = saturating_add(start_im[l], product_im[l]);
    end
  end

  clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (add_valid),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int p = 0; p < LAYERS - LANES; p++) begin
      ring_re[p] <= ring_re[p+LANES];
      ring_im[p] <= ring_im[p+LANES];
    end
    for (int l = 0; l < LANES; l++) begin
      ring_re[LAYERS-LANES+l] <= sum_re[l];
      ring_im[LAYERS-LANES+l] <= sum_im[l];
    end
  end

  // drain sequence
  logic       drain_start;
  logic       drain_active;
  logic [2:0] drain_pair;
  logic       drain_slot;
  logic       drain_first;
  logic       drain_last;
  logic       drain_bank;
  logic       drain_clk;

  assign drain_start = add_valid & control.drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
    end else if (drain_pair == 3'(PAIRS - 1)) begin
      drain_active <= 1'b0;
    end
  end

  clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (drain_start | drain_active),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (drain_start) begin
      drain_pair <= 3'd0;
      drain_slot <= control.slot;
      drain_first <= control.first;
      drain_last <= control.last;
      drain_bank <= control.bank;
    end else begin
      drain_pair <= drain_pair + 3'd1;
    end
  end

  // pair read
  logic [PAIRS-1:0][ACC_WIDTH-1:0] even_re;
  logic [PAIRS-1:0][ACC_WIDTH-1:0] even_im;
  logic [PAIRS-1:0][ACC_WIDTH-1:0] odd_re;
  logic [PAIRS-1:0][ACC_WIDTH-1:0] odd_im;

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    assign even_re[i] = ring_re[ring_position(2 * i, i)];
    assign even_im[i] = ring_im[ring_position(2 * i, i)];
    assign odd_re[i] = ring_re[ring_position(2 * i + 1, i)];
    assign odd_im[i] = ring_im[ring_position(2 * i + 1, i)];
  end

  logic                  read_valid;
  logic [2:0]            read_pair;
  logic [ACC_WIDTH-1:13] read_even_re;
  logic [ACC_WIDTH-1:13] read_even_im;
  logic [ACC_WIDTH-1:13] read_odd_re;
  logic [ACC_WIDTH-1:13] read_odd_im;
  logic                  read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain_active;
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (drain_active),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pair <= drain_pair;
    read_even_re <= even_re[drain_pair][ACC_WIDTH-1:13];
    read_even_im <= even_im[drain_pair][ACC_WIDTH-1:13];
    read_odd_re <= odd_re[drain_pair][ACC_WIDTH-1:13];
    read_odd_im <= odd_im[drain_pair][ACC_WIDTH-1:13];
  end

  // narrowing into the write port registers
  logic write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_write <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      pair_write <= read_valid;
      job_valid <= read_valid && read_pair == 3'(PAIRS - 1);
    end
  end

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pair_address <= {drain_slot, read_pair};
    pair_data_even <= {narrow(read_even_re), narrow(read_even_im)};
    pair_data_odd <= {narrow(read_odd_re), narrow(read_odd_im)};
  end

  assign job_slot = drain_slot;
  assign job_first = drain_first;
  assign job_last = drain_last;
  assign job_bank = drain_bank;

endmodule

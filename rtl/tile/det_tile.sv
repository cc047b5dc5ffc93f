// Detector tile: L complex MAC lanes, the x-hat/z register file, the residual
// unit, the denoiser and the sequencer for two interleaved subcarriers.
module det_tile
  import vaasa_pkg::*;
  import tile_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,

  // pass command, one cycle ahead of the first slice
  input  logic                       hb_cmd_valid,
  input  logic                       hb_cmd_z,
  input  logic                       hb_cmd_slot,
  input  logic [1:0]                 hb_cmd_iter,
  input  logic                       hb_cmd_bank,

  // H slice
  input  logic                       hb_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0] hb_data,

  // residual word read for the slice
  input  logic [63:0]                rb_data,

  // r write-back
  output logic                       rw_valid,
  output logic [6:0]                 rw_addr,
  output logic [31:0]                rw_data,

  // configuration writes
  input  logic                       cfg_valid,
  input  logic                       cfg_bank,
  input  logic [5:0]                 cfg_addr,
  input  logic [31:0]                cfg_data,

  // result drain
  output logic [1:0]                 xo_done,
  input  logic                       xo_rd_valid,
  input  logic [4:0]                 xo_rd_addr,
  output logic [SOFT_WIDTH-1:0]      xo_rd_data,

  // scan
  input  logic                       scan_en,
  input  logic [TILE_CHAINS-1:0]     scan_in,
  output logic [TILE_CHAINS-1:0]     scan_out
);

  // reset pin register
  logic reset_n_q;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // input pin registers
  logic                         command_valid_q;
  logic                         command_z_q;
  logic                         command_slot_q;
  logic [1:0]                   command_iteration_q;
  logic                         command_bank_q;
  logic                         slice_valid_q;
  logic [LANES*ENTRY_WIDTH-1:0] slice_q;
  logic [63:0]                  resid_word_q;
  logic                         config_valid_q;
  logic                         config_bank_q;
  logic [5:0]                   config_address_q;
  logic [31:0]                  config_data_q;
  logic                         read_valid_q;
  logic [4:0]                   read_address_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      command_valid_q <= 1'b0;
      slice_valid_q <= 1'b0;
      config_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      command_valid_q <= hb_cmd_valid;
      slice_valid_q <= hb_valid;
      config_valid_q <= cfg_valid;
      read_valid_q <= xo_rd_valid;
    end
  end

  // Each pin register bank has its own clock gate, opened by its valid pin:
  // the command fields on a command, the slice and the residual word on a
  // slice, the configuration fields on a configuration write and the drain
  // address on a read request. Every use of a bank is qualified by the valid
  // bit registered beside it, so a bank's value matters only after a load.
  logic command_clk;
  logic slice_clk;
  logic resid_word_clk;
  logic config_clk;
  logic read_address_clk;

  clock_gate u_command_gate (
    .clk        (core_clk),
    .enable     (hb_cmd_valid),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  clock_gate u_slice_gate (
    .clk        (core_clk),
    .enable     (hb_valid),
    .test_enable(scan_en),
    .gated_clk  (slice_clk)
  );

  clock_gate u_resid_word_gate (
    .clk        (core_clk),
    .enable     (hb_valid),
    .test_enable(scan_en),
    .gated_clk  (resid_word_clk)
  );

  clock_gate u_config_gate (
    .clk        (core_clk),
    .enable     (cfg_valid),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  clock_gate u_read_address_gate (
    .clk        (core_clk),
    .enable     (xo_rd_valid),
    .test_enable(scan_en),
    .gated_clk  (read_address_clk)
  );

  always_ff @(posedge command_clk) begin
    command_z_q <= hb_cmd_z;
    command_slot_q <= hb_cmd_slot;
    command_iteration_q <= hb_cmd_iter;
    command_bank_q <= hb_cmd_bank;
  end

  always_ff @(posedge slice_clk) begin
    slice_q <= hb_data;
  end

  always_ff @(posedge resid_word_clk) begin
    resid_word_q <= rb_data;
  end

  always_ff @(posedge config_clk) begin
    config_bank_q <= cfg_bank;
    config_address_q <= cfg_addr;
    config_data_q <= cfg_data;
  end

  always_ff @(posedge read_address_clk) begin
    read_address_q <= xo_rd_addr;
  end

  // Residual word of the slice before. Only L = 3 has slices that start on
  // the previous slice's row.
  logic [63:0] previous_word;

  if (ROW_CROSSING) begin : g_previous
    logic previous_clk;

    clock_gate u_previous_gate (
      .clk        (core_clk),
      .enable     (slice_valid_q),
      .test_enable(scan_en),
      .gated_clk  (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous_word <= resid_word_q;
    end
  end else begin : g_no_previous
    assign previous_word = '0;
  end

  // sequencer
  logic [LANES-1:0][4:0] lane_address;
  logic                  x_load;
  logic                  x_zero;
  slice_control_t        port_control;
  logic                  operand_valid;
  logic                  multiply_valid;
  logic                  product_valid;
  slice_control_t        product_control;

  tile_sequencer u_sequencer (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .command_valid    (command_valid_q),
    .command_z        (command_z_q),
    .command_slot     (command_slot_q),
    .command_iteration(command_iteration_q),
    .command_bank     (command_bank_q),
    .slice_valid      (slice_valid_q),
    .lane_address     (lane_address),
    .x_load           (x_load),
    .x_zero           (x_zero),
    .port_control     (port_control),
    .operand_valid    (operand_valid),
    .multiply_valid   (multiply_valid),
    .product_valid    (product_valid),
    .product_control  (product_control)
  );

  // lanes
  logic [LANES-1:0][ENTRY_WIDTH-1:0] lane_data;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] x_operand;
  logic [LANES-1:0][29:0]            product_re;
  logic [LANES-1:0][29:0]            product_im;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] lane_residual;

    assign lane_residual = (ROW_CROSSING && port_control.previous[l]) ? previous_word[31:0] : resid_word_q[31:0];

    tile_lane u_lane (
      .clk            (core_clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .operand_load   (slice_valid_q),
      .conjugate      (port_control.z),
      .entry          (slice_q[l*ENTRY_WIDTH+:ENTRY_WIDTH]),
      .residual       (lane_residual),
      .operand_zero   (port_control.first),
      .read_data      (lane_data[l]),
      .x_load         (x_load),
      .x_zero         (x_zero),
      .multiply_load  (operand_valid),
      .product_load   (multiply_valid),
      .x_operand      (x_operand[l]),
      .product_re     (product_re[l]),
      .product_im     (product_im[l])
    );
  end

  // Z accumulators
  logic                   pair_write;
  logic [3:0]             pair_address;
  logic [ENTRY_WIDTH-1:0] pair_data_even;
  logic [ENTRY_WIDTH-1:0] pair_data_odd;
  logic                   job_valid;
  logic                   job_slot;
  logic                   job_first;
  logic                   job_last;
  logic                   job_bank;

  tile_accumulators u_accumulators (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .add_valid     (product_valid & product_control.z),
    .control       (product_control),
    .product_re    (product_re),
    .product_im    (product_im),
    .x_operand     (x_operand),
    .pair_write    (pair_write),
    .pair_address  (pair_address),
    .pair_data_even(pair_data_even),
    .pair_data_odd (pair_data_odd),
    .job_valid     (job_valid),
    .job_slot      (job_slot),
    .job_first     (job_first),
    .job_last      (job_last),
    .job_bank      (job_bank)
  );

  // register file
  logic [4:0]             denoise_address;
  logic [ENTRY_WIDTH-1:0] denoise_data;
  logic [ENTRY_WIDTH-1:0] drain_data;
  logic                   x_write;
  logic [4:0]             x_address;
  logic [ENTRY_WIDTH-1:0] x_data;

  tile_register_file u_register_file (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lane_address   (lane_address),
    .lane_data      (lane_data),
    .denoise_address(denoise_address),
    .denoise_data   (denoise_data),
    .drain_address  (read_address_q),
    .drain_data     (drain_data),
    .pair_write     (pair_write),
    .pair_address   (pair_address),
    .pair_data_even (pair_data_even),
    .pair_data_odd  (pair_data_odd),
    .x_write        (x_write),
    .x_address      (x_address),
    .x_data         (x_data)
  );

  // residual unit
  logic [1:0][15:0] slot_c;

  tile_residual u_residual (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .port_valid     (slice_valid_q),
    .port_control   (port_control),
    .resid_word     (resid_word_q),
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

  // configuration banks
  logic                  config_bank;
  logic [4:0]            gain_index;
  logic [GAIN_WIDTH-1:0] gain;
  logic [31:0]           modulation;
  logic [VAR_WIDTH-1:0]  sigma2;
  logic [VAR_WIDTH-1:0]  initial_tau;
  logic [TAG_WIDTH-1:0]  tag;

  tile_config u_config (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write        (config_valid_q),
    .write_bank   (config_bank_q),
    .write_address(config_address_q),
    .write_data   (config_data_q),
    .read_bank    (config_bank),
    .gain_index   (gain_index),
    .gain         (gain),
    .modulation   (modulation),
    .sigma2       (sigma2),
    .initial_tau  (initial_tau),
    .tag          (tag)
  );

  // denoiser
  logic [1:0][VAR_WIDTH-1:0] result_tau;
  logic [1:0][TAG_WIDTH-1:0] result_tag;

  tile_denoiser u_denoiser (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .job_valid   (job_valid),
    .job_slot_in (job_slot),
    .job_first_in(job_first),
    .job_last_in (job_last),
    .job_bank_in (job_bank),
    .read_address(denoise_address),
    .read_data   (denoise_data),
    .x_write     (x_write),
    .x_address   (x_address),
    .x_data      (x_data),
    .config_bank (config_bank),
    .gain_index  (gain_index),
    .gain        (gain),
    .modulation  (modulation),
    .sigma2      (sigma2),
    .initial_tau (initial_tau),
    .tag         (tag),
    .slot_c      (slot_c),
    .result_tau  (result_tau),
    .result_tag  (result_tag),
    .xo_done     (xo_done)
  );

  // result drain
  // The address pin register is the address register of read port LANES+1.
  logic drain_clk;

  clock_gate u_drain_gate (
    .clk        (core_clk),
    .enable     (read_valid_q),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    xo_rd_data <= {drain_data, result_tau[read_address_q[4]], result_tag[read_address_q[4]]};
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule

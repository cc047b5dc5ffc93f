// Pass sequencer of the tile. A pass command arrives one cycle ahead of its
// first slice, and from then on the sequencer counts entries by LANES a slice
// and works out the control of the slice that enters the port register at the
// next edge. That control then travels down four stages beside the lanes. In an
// R pass the lane address registers are loaded at the same edge as the slice
// they serve. For the row-0 slices of a Z pass they are loaded two stages
// later, so that x-hat reaches the accumulators with the first product.
module tile_sequencer
  import vaasa_pkg::*;
  import tile_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // pass command and slice valid from the port registers
  input  logic                  command_valid,
  input  logic                  command_z,
  input  logic                  command_slot,
  input  logic [1:0]            command_iteration,
  input  logic                  command_bank,
  input  logic                  slice_valid,

  // lane read ports of the register file
  output logic [LANES-1:0][4:0] lane_address,
  output logic                  x_load,          // accumulator start value
  output logic                  x_zero,

  // control by stage
  output slice_control_t        port_control,
  output logic                  operand_valid,
  output logic                  multiply_valid,
  output logic                  product_valid,
  output slice_control_t        product_control
);

  localparam int LAST_ENTRY = ENTRIES - 1;
  localparam int DRAIN_ENTRY = ENTRIES - LAYERS + 1;

  // pass register
  logic pass_z;
  logic pass_slot;
  logic pass_first;
  logic pass_last;
  logic pass_bank;
  logic pass_clk;

  clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (command_valid),
    .test_enable(scan_en),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_z <= command_z;
    pass_slot <= command_slot;
    pass_first <= command_iteration == 2'd0;
    pass_last <= command_iteration == 2'd3;
    pass_bank <= command_bank;
  end

  // next slice
  logic [10:0]    entry_q;
  logic [10:0]    next_entry;
  logic [10:0]    next_last_entry;
  logic [5:0]     next_last_row;
  slice_control_t next_control;

  assign next_entry = command_valid ? 11'd0 : entry_q + 11'(LANES);

  always_comb begin
    next_last_entry = next_entry + 11'(LANES - 1);
    if (next_last_entry > 11'(LAST_ENTRY)) begin
      next_last_entry = 11'(LAST_ENTRY);
    end
    next_last_row = next_last_entry[9:4];

    next_control.z = command_valid ? command_z : pass_z;
    next_control.slot = command_valid ? command_slot : pass_slot;
    next_control.first = command_valid ? (command_iteration == 2'd0) : pass_first;
    next_control.last = command_valid ? (command_iteration == 2'd3) : pass_last;
    next_control.bank = command_valid ? command_bank : pass_bank;
    next_control.base = next_entry[3:0];

    for (int l = 0; l < LANES; l++) begin
      next_control.init[l] = next_entry + 11'(l) < 11'(LAYERS);
      next_control.previous[l] = ROW_CROSSING && ((next_entry + 11'(l)) >> 4) < 11'(next_last_row);
    end

    next_control.straddles = next_control.previous[0];
    next_control.ends = next_last_entry[3:0] == 4'd15;
    next_control.row = next_control.straddles ? next_last_row - 6'd1 : next_last_row;
    next_control.drain = next_entry <= 11'(DRAIN_ENTRY) && next_entry + 11'(LANES) > 11'(DRAIN_ENTRY);
  end

  // port stage, registered with the slice
  logic port_clk;

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (command_valid | slice_valid),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    entry_q <= next_entry;
    port_control <= next_control;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= slice_valid;
      multiply_valid <= operand_valid;
      product_valid <= multiply_valid;
    end
  end

  // stage controls
  slice_control_t operand_control;
  slice_control_t multiply_control;
  logic           operand_clk;
  logic           multiply_clk;
  logic           product_clk;

  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (slice_valid),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  clock_gate u_multiply_gate (
    .clk        (clk),
    .enable     (operand_valid),
    .test_enable(scan_en),
    .gated_clk  (multiply_clk)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_control <= port_control;
  end

  always_ff @(posedge multiply_clk) begin
    multiply_control <= operand_control;
  end

  always_ff @(posedge product_clk) begin
    product_control <= multiply_control;
  end

  // lane addresses
  // An R slice reads x-hat for its own operand stage. A row-0 Z slice reads
  // it two stages later, when its product is ready to start the accumulator.
  logic r_next;
  logic z_init;
  logic address_clk;

  assign r_next = (command_valid | slice_valid) & ~next_control.z;
  assign z_init = operand_valid & operand_control.z & (|operand_control.init);

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (r_next | z_init),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  // Every lane port has a 5-bit address register of its own at every L, so
  // that a scan load can put any entry on any lane tree.
  if (ROW_CROSSING) begin : g_lane_address
    always_ff @(posedge address_clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (z_init) begin
          lane_address[l] <= {operand_control.slot, operand_control.base + 4'(l)};
        end else begin
          lane_address[l] <= {next_control.slot, next_entry[3:0] + 4'(l)};
        end
      end
    end
  end else begin : g_row_address
    // At L = 2 and 4 the lanes read one row of their own layers, and the low
    // bits of lane l always load l. Synthesis keeps those bits as registers,
    // because it drops no register for holding a constant.
    localparam int SHIFT = $clog2(LANES);

    always_ff @(posedge address_clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (z_init) begin
          lane_address[l] <= {operand_control.slot, operand_control.base[3:SHIFT], SHIFT'(l)};
        end else begin
          lane_address[l] <= {next_control.slot, next_entry[3:SHIFT], SHIFT'(l)};
        end
      end
    end
  end

  // accumulator start value for row-0 Z slices
  assign x_load = multiply_valid & multiply_control.z & (|multiply_control.init);
  assign x_zero = multiply_control.first;

endmodule

// One complex MAC lane. It multiplies H by x-hat in an R pass and conj(H) by
// r in a Z pass, in two stages. The conjugate is taken at the operand register
// by negating H's Q part, so both passes use one multiplier form. Each 12x16
// product is split at bit 8 of the second operand. The first stage forms the
// eight 12x8 products, and the second adds them into the real and imaginary
// parts.
module tile_lane
  import vaasa_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // operand stage
  input  logic                   operand_load,
  input  logic                   conjugate,
  input  logic [ENTRY_WIDTH-1:0] entry,
  input  logic [31:0]            residual,
  input  logic                   operand_zero,
  input  logic [ENTRY_WIDTH-1:0] read_data,

  // accumulator start value of a row-0 Z slice
  input  logic                   x_load,
  input  logic                   x_zero,

  // multiply stages
  input  logic                   multiply_load,
  input  logic                   product_load,

  output logic [ENTRY_WIDTH-1:0] x_operand,
  output logic [29:0]            product_re,
  output logic [29:0]            product_im
);

  // operand registers
  // The second operand is chosen here rather than in the multiplier, so the
  // pass type reaches no multiplier input.
  logic signed [11:0] h_re;
  logic signed [12:0] h_im;
  logic [15:0]        u;
  logic [15:0]        v;
  logic [12:0]        h_im_next;
  logic [31:0]        x_extended;
  logic               operand_clk;
  logic               x_clk;

  assign h_im_next = conjugate ? -{entry[11], entry[11:0]} : {entry[11], entry[11:0]};
  assign x_extended = operand_zero ? 32'd0 : {{4{read_data[23]}}, read_data[23:12], {4{read_data[11]}}, read_data[11:0]};

  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (operand_load),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    h_re <= entry[23:12];
    h_im <= h_im_next;
    {u, v} <= conjugate ? residual : x_extended;
  end

  clock_gate u_x_gate (
    .clk        (clk),
    .enable     (x_load),
    .test_enable(scan_en),
    .gated_clk  (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_operand <= x_zero ? '0 : read_data;
  end

  // second operand, split at bit 8
  logic signed [8:0] u_low;
  logic signed [8:0] v_low;
  logic signed [7:0] u_high;
  logic signed [7:0] v_high;

  assign u_low = {1'b0, u[7:0]};
  assign v_low = {1'b0, v[7:0]};
  assign u_high = u[15:8];
  assign v_high = v[15:8];

  // First stage, the eight 12x8 products. Each fits 20 bits, because the
  // negated Q part of H never exceeds 2048.
  logic signed [19:0] re_low_a;
  logic signed [19:0] re_low_b;
  logic signed [19:0] re_high_a;
  logic signed [19:0] re_high_b;
  logic signed [19:0] im_low_a;
  logic signed [19:0] im_low_b;
  logic signed [19:0] im_high_a;
  logic signed [19:0] im_high_b;
  logic               multiply_clk;

  clock_gate u_multiply_gate (
    .clk        (clk),
    .enable     (multiply_load),
    .test_enable(scan_en),
    .gated_clk  (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    re_low_a <= h_re * u_low;
    re_low_b <= h_im * v_low;
    re_high_a <= h_re * u_high;
    re_high_b <= h_im * v_high;
    im_low_a <= h_re * v_low;
    im_low_b <= h_im * u_low;
    im_high_a <= h_re * v_high;
    im_high_b <= h_im * u_high;
  end

  // second stage, au - bv and av + bu
  logic [29:0] re_next;
  logic [29:0] im_next;
  logic        product_clk;

  assign re_next = {{2{re_high_a[19]}}, re_high_a, 8'd0} - {{2{re_high_b[19]}}, re_high_b, 8'd0}
                 + {{10{re_low_a[19]}}, re_low_a} - {{10{re_low_b[19]}}, re_low_b};
  assign im_next = {{2{im_high_a[19]}}, im_high_a, 8'd0} + {{2{im_high_b[19]}}, im_high_b, 8'd0}
                 + {{10{im_low_a[19]}}, im_low_a} + {{10{im_low_b[19]}}, im_low_b};

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= re_next;
    product_im <= im_next;
  end

endmodule

// Soft slicer of one real dimension. It forms g*u in two stages, then each
// ramp as v_j = g*u - j*(256*g), clipped to +-2^15, and reduces the ramps to
// two carry-save rows, with the count of ramps on their slope. Ramps outside
// the layer's modulation are left out.
module tile_slicer
  import vaasa_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic [GAIN_WIDTH-1:0] gain,
  input  logic [6:0][14:0]      gain_multiple,   // j*g for j = 1 to 7
  input  logic [X_WIDTH-1:0]    u,
  input  logic [1:0]            modulation,

  input  logic                  partial_load,
  input  logic                  scaled_load,
  input  logic                  ramp_load,
  input  logic                  sum_load,

  output logic [19:0]           sum_a,
  output logic [19:0]           sum_b,
  output logic [3:0]            slope_count
);

  localparam int RAMPS = 15;
  localparam int SPAN = 7;

  // g*u, split at bit 6 of u
  logic signed [12:0] gain_signed;
  logic signed [5:0]  u_high;
  logic [17:0]        partial_low;
  logic signed [17:0] partial_high;
  logic               partial_clk;

  assign gain_signed = {1'b0, gain};
  assign u_high = u[11:6];

  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (partial_load),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= gain * u[5:0];
    partial_high <= gain_signed * u_high;
  end

  logic [23:0] scaled;
  logic        scaled_clk;

  clock_gate u_scaled_gate (
    .clk        (clk),
    .enable     (scaled_load),
    .test_enable(scan_en),
    .gated_clk  (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled <= {partial_high, 6'd0} + {6'd0, partial_low};
  end

  // clipped ramps
  logic [RAMPS-1:0][16:0] ramp_next;
  logic [RAMPS-1:0]       slope_next;

  for (genvar i = 0; i < RAMPS; i++) begin : g_ramp
    localparam int J = i - SPAN;
    localparam int MAGNITUDE = (J < 0) ? -J : J;

    logic [24:0] v;
    logic        active;
    logic        high;
    logic        low;

    if (J == 0) begin : g_centre
      assign v = {scaled[23], scaled};
    end else if (J > 0) begin : g_above
      assign v = {scaled[23], scaled} - {2'd0, gain_multiple[MAGNITUDE-1], 8'd0};
    end else begin : g_below
      assign v = {scaled[23], scaled} + {2'd0, gain_multiple[MAGNITUDE-1], 8'd0};
    end

    // |j| < 2^q keeps the 2^(q+1) - 1 thresholds of the modulation
    assign active = MAGNITUDE < (1 << modulation);
    assign high = ~v[24] & (v[23:15] != 9'd0);
    assign low = v[24] & ~(v[23:15] == 9'h1ff && v[14:0] != 15'd0);

    always_comb begin
      if (!active) begin
        ramp_next[i] = '0;
      end else if (high) begin
        ramp_next[i] = 17'h08000;
      end else if (low) begin
        ramp_next[i] = 17'h18000;
      end else begin
        ramp_next[i] = v[16:0];
      end
    end

    assign slope_next[i] = active & ~high & ~low;
  end

  logic [RAMPS-1:0][16:0] ramp;
  logic [RAMPS-1:0]       slope;
  logic                   ramp_clk;

  clock_gate u_ramp_gate (
    .clk        (clk),
    .enable     (ramp_load),
    .test_enable(scan_en),
    .gated_clk  (ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    ramp <= ramp_next;
    slope <= slope_next;
  end

  // Carry-save tree over the 15 ramps and the rounding constant 2^7. The two
  // rows it leaves are added by the denoiser in the next stage.
  localparam int TERMS = RAMPS + 1;
  localparam int SUM_WIDTH = 20;
  localparam int LEVELS = 6;

  function automatic int terms_at(input int level);
    int count;
    count = TERMS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    terms_at = count;
  endfunction

  logic [TERMS-1:0][SUM_WIDTH-1:0] leaf;

  for (genvar i = 0; i < RAMPS; i++) begin : g_leaf
    assign leaf[i] = {{(SUM_WIDTH - 17){ramp[i][16]}}, ramp[i]};
  end

  assign leaf[RAMPS] = SUM_WIDTH'(128);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = terms_at(level);
    localparam int OUT = terms_at(level + 1);
    localparam int GROUPS = IN / 3;

    logic [IN-1:0][SUM_WIDTH-1:0]  row_in;
    logic [OUT-1:0][SUM_WIDTH-1:0] row_out;

    if (level == 0) begin : g_first
      assign row_in = leaf;
    end else begin : g_next
      assign row_in = g_level[level-1].row_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [SUM_WIDTH-1:0] a;
      logic [SUM_WIDTH-1:0] b;
      logic [SUM_WIDTH-1:0] c;
      logic [SUM_WIDTH-1:0] majority;

      assign a = row_in[3*g];
      assign b = row_in[3*g+1];
      assign c = row_in[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign row_out[2*g] = a ^ b ^ c;
      assign row_out[2*g+1] = {majority[SUM_WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign row_out[r-GROUPS] = row_in[r];
    end
  end

  logic [3:0] count_next;

  always_comb begin
    count_next = '0;
    for (int i = 0; i < RAMPS; i++) begin
      count_next = count_next + 4'(slope[i]);
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_load),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_a <= g_level[LEVELS-1].row_out[0];
    sum_b <= g_level[LEVELS-1].row_out[1];
    slope_count <= count_next;
  end

endmodule

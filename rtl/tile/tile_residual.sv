// Residual unit. It sums the lane products of each R slice, accumulates them
// over the row and, once a row is complete, returns
// r = rs(y*2^8 - p + o, 8, 16) with o = rs(c*r_prev, 4, 32). The residual word
// of the completing row is taken at the port stage, and y*2^8 + o is formed in
// three stages while the row's last products are still in the lanes. At L = 3
// a slice can finish one row and start the next, so the unit keeps a sum for
// each.
module tile_residual
  import vaasa_pkg::*;
  import tile_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // port stage
  input  logic                   port_valid,
  input  slice_control_t         port_control,
  input  logic [63:0]            resid_word,
  input  logic [63:0]            previous_word,
  input  logic [1:0][15:0]       slot_c,

  // product stage
  input  logic                   product_valid,
  input  slice_control_t         product_control,
  input  logic [LANES-1:0][29:0] product_re,
  input  logic [LANES-1:0][29:0] product_im,

  // r write-back
  output logic                   rw_valid,
  output logic [6:0]             rw_addr,
  output logic [31:0]            rw_data
);

  localparam int SUM_WIDTH = 28;

  // residual word of the completing row
  logic        word_load;
  logic        word_valid;
  logic [31:0] word_y;
  logic [31:0] word_r;
  logic [15:0] word_c;
  logic        word_first;
  logic [63:0] word_next;
  logic        word_clk;

  assign word_load = port_valid & ~port_control.z & (port_control.straddles | port_control.ends);
  assign word_next = (ROW_CROSSING && port_control.straddles) ? previous_word : resid_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word_load),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_y <= word_next[63:32];
    word_r <= word_next[31:0];
    word_c <= slot_c[port_control.slot];
    word_first <= port_control.first;
  end

  // c * r_prev, split at bit 8 of r. The three lowest bits of the low part
  // cannot reach bit 4 past the rounding constant, so they are not kept.
  logic signed [16:0] c_signed;
  logic [23:0]        c_r_re_low;
  logic [23:0]        c_r_im_low;
  logic signed [7:0]  r_re_high;
  logic signed [7:0]  r_im_high;
  logic               onsager_valid;
  logic [23:3]        onsager_re_low;
  logic signed [23:0] onsager_re_high;
  logic [23:3]        onsager_im_low;
  logic signed [23:0] onsager_im_high;
  logic               onsager_first;
  logic               onsager_clk;

  assign c_signed = {1'b0, word_c};
  assign c_r_re_low = word_c * word_r[23:16];
  assign c_r_im_low = word_c * word_r[7:0];
  assign r_re_high = word_r[31:24];
  assign r_im_high = word_r[15:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      onsager_valid <= 1'b0;
    end else begin
      onsager_valid <= word_valid;
    end
  end

  clock_gate u_onsager_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clk  (onsager_clk)
  );

  always_ff @(posedge onsager_clk) begin
    onsager_re_low <= c_r_re_low[23:3];
    onsager_re_high <= c_signed * r_re_high;
    onsager_im_low <= c_r_im_low[23:3];
    onsager_im_high <= c_signed * r_im_high;
    onsager_first <= word_first;
  end

  // o = rs(c * r_prev, 4, 32), which always fits, so no clamp follows
  logic        o_valid;
  logic [31:3] product_c_re;
  logic [31:3] product_c_im;
  logic [28:0] o_re;
  logic [28:0] o_im;
  logic        o_clk;

  assign product_c_re = {onsager_re_high, 5'd0} + {8'd0, onsager_re_low} + 29'd1;
  assign product_c_im = {onsager_im_high, 5'd0} + {8'd0, onsager_im_low} + 29'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= onsager_valid;
    end
  end

  clock_gate u_o_gate (
    .clk        (clk),
    .enable     (onsager_valid),
    .test_enable(scan_en),
    .gated_clk  (o_clk)
  );

  // Iteration 1 selects zero for o, since r_prev is not written yet.
  always_ff @(posedge o_clk) begin
    o_re <= onsager_first ? '0 : {product_c_re[31], product_c_re[31:4]};
    o_im <= onsager_first ? '0 : {product_c_im[31], product_c_im[31:4]};
  end

  // y*2^8 + 2^7 + o, formed before the row sum arrives
  // Rows end at least four slices apart, so the word and this sum hold until
  // the row sum meets them.
  logic [29:0] base_re;
  logic [29:0] base_im;
  logic        base_clk;

  clock_gate u_base_gate (
    .clk        (clk),
    .enable     (o_valid),
    .test_enable(scan_en),
    .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_re <= {{6{word_y[31]}}, word_y[31:16], 8'h80} + {o_re[28], o_re};
    base_im <= {{6{word_y[15]}}, word_y[15:0], 8'h80} + {o_im[28], o_im};
  end

  // slice sums
  localparam int SLICE_WIDTH = 26;

  logic [SLICE_WIDTH-1:0] current_re;
  logic [SLICE_WIDTH-1:0] current_im;
  logic [SLICE_WIDTH-1:0] previous_re;
  logic [SLICE_WIDTH-1:0] previous_im;

  always_comb begin
    current_re = '0;
    current_im = '0;
    previous_re = '0;
    previous_im = '0;
    for (int l = 0; l < LANES; l++) begin
      if (ROW_CROSSING && product_control.previous[l]) begin
        previous_re = previous_re + SLICE_WIDTH'($signed(product_re[l][23:0]));
        previous_im = previous_im + SLICE_WIDTH'($signed(product_im[l][23:0]));
      end else begin
        current_re = current_re + SLICE_WIDTH'($signed(product_re[l][23:0]));
        current_im = current_im + SLICE_WIDTH'($signed(product_im[l][23:0]));
      end
    end
  end

  logic                   slice_load;
  logic                   slice_valid;
  logic [SLICE_WIDTH-1:0] slice_current_re;
  logic [SLICE_WIDTH-1:0] slice_current_im;
  logic [SLICE_WIDTH-1:0] slice_previous_re;
  logic [SLICE_WIDTH-1:0] slice_previous_im;
  logic                   slice_straddles;
  logic                   slice_ends;
  logic [6:0]             slice_address;
  logic                   slice_clk;

  assign slice_load = product_valid & ~product_control.z;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= slice_load;
    end
  end

  clock_gate u_slice_gate (
    .clk        (clk),
    .enable     (slice_load),
    .test_enable(scan_en),
    .gated_clk  (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_current_re <= current_re;
    slice_current_im <= current_im;
    slice_ends <= product_control.ends;
    slice_address <= {product_control.slot, product_control.row};
  end

  // part of the slice on the row before
  if (ROW_CROSSING) begin : g_previous
    always_ff @(posedge slice_clk) begin
      slice_previous_re <= previous_re;
      slice_previous_im <= previous_im;
      slice_straddles <= product_control.straddles;
    end
  end else begin : g_no_previous
    assign slice_previous_re = '0;
    assign slice_previous_im = '0;
    assign slice_straddles = 1'b0;
  end

  // row sums
  // The row sum is cleared by reset and after every row, so a row never
  // needs a select in front of its adder.
  logic [SUM_WIDTH-1:0] row_re;
  logic [SUM_WIDTH-1:0] row_im;
  logic [SUM_WIDTH-1:0] row_sum_re;
  logic [SUM_WIDTH-1:0] row_sum_im;
  logic [SUM_WIDTH-1:0] p_re;
  logic [SUM_WIDTH-1:0] p_im;
  logic                 p_valid;
  logic [6:0]           p_address;
  logic                 row_clk;

  assign row_sum_re = row_re + SUM_WIDTH'($signed(slice_current_re));
  assign row_sum_im = row_im + SUM_WIDTH'($signed(slice_current_im));

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= slice_valid & (slice_straddles | slice_ends);
    end
  end

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (slice_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset || slice_ends) begin
      row_re <= '0;
      row_im <= '0;
    end else if (slice_straddles) begin
      row_re <= SUM_WIDTH'($signed(slice_current_re));
      row_im <= SUM_WIDTH'($signed(slice_current_im));
    end else begin
      row_re <= row_sum_re;
      row_im <= row_sum_im;
    end
    p_re <= slice_straddles ? row_re + SUM_WIDTH'($signed(slice_previous_re)) : row_sum_re;
    p_im <= slice_straddles ? row_im + SUM_WIDTH'($signed(slice_previous_im)) : row_sum_im;
    p_address <= slice_address;
  end

  // y*2^8 + 2^7 + o - p
  logic        total_valid;
  logic [29:0] difference_re;
  logic [29:0] difference_im;
  logic [21:0] total_re;
  logic [21:0] total_im;
  logic [6:0]  total_address;
  logic        total_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= p_valid;
    end
  end

  clock_gate u_total_gate (
    .clk        (clk),
    .enable     (p_valid),
    .test_enable(scan_en),
    .gated_clk  (total_clk)
  );

  assign difference_re = base_re - {{2{p_re[SUM_WIDTH-1]}}, p_re};
  assign difference_im = base_im - {{2{p_im[SUM_WIDTH-1]}}, p_im};

  // The low byte only feeds the rounding carry, so it is not kept.
  always_ff @(posedge total_clk) begin
    total_re <= difference_re[29:8];
    total_im <= difference_im[29:8];
    total_address <= p_address;
  end

  // clamp to 16 bits
  function automatic logic [R_WIDTH-1:0] clamp(input logic [21:0] total);
    if (total[21:15] != {7{total[15]}}) begin
      clamp = {total[21], {(R_WIDTH - 1){~total[21]}}};
    end else begin
      clamp = total[15:0];
    end
  endfunction

  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rw_valid <= 1'b0;
    end else begin
      rw_valid <= total_valid;
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (total_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rw_addr <= total_address;
    rw_data <= {clamp(total_re), clamp(total_im)};
  end

endmodule

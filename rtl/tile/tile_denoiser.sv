// Denoiser of the tile. A job starts once a Z pass has written all 16 values
// of z for its slot. It looks up the ramp gain from the slot's current tau,
// then reads one layer a cycle through read port LANES, slices both real
// dimensions and writes x-hat back through write port 2. After the last layer
// it forms c = rs(S, 3, 16) and tau' = min(sigma2 + rs(c*tau, 12, 32), 65535)
// over a few cycles and commits them to the slot. The last job of a slot in
// iteration 4 also loads the slot's result registers and pulses xo_done.
module tile_denoiser
  import vaasa_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // job from the z writeback
  input  logic                             job_valid,
  input  logic                             job_slot_in,
  input  logic                             job_first_in,
  input  logic                             job_last_in,
  input  logic                             job_bank_in,

  // read port LANES
  output logic [4:0]                       read_address,
  input  logic [ENTRY_WIDTH-1:0]           read_data,

  // write port 2
  output logic                             x_write,
  output logic [4:0]                       x_address,
  output logic [ENTRY_WIDTH-1:0]           x_data,

  // configuration bank of the job
  output logic                             config_bank,
  output logic [4:0]                       gain_index,
  input  logic [GAIN_WIDTH-1:0]            gain,
  input  logic [31:0]                      modulation,
  input  logic [VAR_WIDTH-1:0]             sigma2,
  input  logic [VAR_WIDTH-1:0]             initial_tau,
  input  logic [TAG_WIDTH-1:0]             tag,

  // slot state and results
  output logic [1:0][15:0]                 slot_c,
  output logic [1:0][VAR_WIDTH-1:0]        result_tau,
  output logic [1:0][TAG_WIDTH-1:0]        result_tag,
  output logic [1:0]                       xo_done
);

  // job registers
  logic job_slot;
  logic job_first;
  logic job_last;
  logic job_bank;
  logic job_clk;

  clock_gate u_job_gate (
    .clk        (clk),
    .enable     (job_valid),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_slot <= job_slot_in;
    job_first <= job_first_in;
    job_last <= job_last_in;
    job_bank <= job_bank_in;
  end

  assign config_bank = job_bank;

  // setup of tau, gain and gain multiples
  logic [2:0]            setup;
  logic [1:0][15:0]      slot_tau;
  logic [VAR_WIDTH-1:0]  tau;
  logic [GAIN_WIDTH-1:0] g;
  logic [13:0]           g3;
  logic [14:0]           g5;
  logic [14:0]           g7;
  logic [6:0][14:0]      gain_multiple;
  logic                  tau_clk;
  logic                  g_clk;
  logic                  multiple_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup <= '0;
    end else begin
      setup <= {setup[1:0], job_valid};
    end
  end

  // index(tau) = tau below 2, else twice the leading-one position plus the bit below it
  always_comb begin
    gain_index = {4'd0, tau[0]};
    for (int p = 1; p < VAR_WIDTH; p++) begin
      if (tau[p]) begin
        gain_index = 5'(2 * p) + {4'd0, tau[p-1]};
      end
    end
  end

  clock_gate u_tau_gate (
    .clk        (clk),
    .enable     (setup[0]),
    .test_enable(scan_en),
    .gated_clk  (tau_clk)
  );

  always_ff @(posedge tau_clk) begin
    tau <= job_first ? initial_tau : slot_tau[job_slot];
  end

  clock_gate u_g_gate (
    .clk        (clk),
    .enable     (setup[1]),
    .test_enable(scan_en),
    .gated_clk  (g_clk)
  );

  always_ff @(posedge g_clk) begin
    g <= gain;
  end

  clock_gate u_multiple_gate (
    .clk        (clk),
    .enable     (setup[2]),
    .test_enable(scan_en),
    .gated_clk  (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    g3 <= {2'd0, g} + {1'd0, g, 1'b0};
    g5 <= {3'd0, g} + {1'd0, g, 2'b0};
    g7 <= {g, 3'b0} - {3'd0, g};
  end

  assign gain_multiple[0] = {3'd0, g};
  assign gain_multiple[1] = {2'd0, g, 1'b0};
  assign gain_multiple[2] = {1'b0, g3};
  assign gain_multiple[3] = {1'd0, g, 2'b0};
  assign gain_multiple[4] = g5;
  assign gain_multiple[5] = {g3, 1'b0};
  assign gain_multiple[6] = g7;

  // layer issue
  logic       issue_active;
  logic [3:0] issue_layer;
  logic       issue_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
    end else if (job_valid) begin
      issue_active <= 1'b1;
    end else if (issue_layer == 4'd15) begin
      issue_active <= 1'b0;
    end
  end

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (job_valid | issue_active),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (job_valid) begin
      issue_layer <= 4'd0;
    end else begin
      issue_layer <= issue_layer + 4'd1;
      read_address <= {job_slot, issue_layer};
    end
  end

  // layer pipeline valids
  logic [5:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], issue_active};
    end
  end

  // z and modulation of the layer
  logic [ENTRY_WIDTH-1:0] z;
  logic [1:0]             z_modulation;
  logic [3:0]             z_layer;
  logic                   z_clk;

  clock_gate u_z_gate (
    .clk        (clk),
    .enable     (stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (z_clk)
  );

  always_ff @(posedge z_clk) begin
    z <= read_data;
    z_modulation <= modulation[2*read_address[3:0]+:2];
    z_layer <= read_address[3:0];
  end

  // layer and modulation down the slicer stages
  logic [1:0] partial_modulation;
  logic [1:0] scaled_modulation;
  logic [3:0] partial_layer;
  logic [3:0] scaled_layer;
  logic [3:0] ramp_layer;
  logic [3:0] sum_layer;
  logic       partial_clk;
  logic       scaled_clk;
  logic       ramp_clk;
  logic       sum_clk;

  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  clock_gate u_scaled_gate (
    .clk        (clk),
    .enable     (stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (scaled_clk)
  );

  clock_gate u_ramp_gate (
    .clk        (clk),
    .enable     (stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk  (ramp_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_modulation <= z_modulation;
    partial_layer <= z_layer;
  end

  always_ff @(posedge scaled_clk) begin
    scaled_modulation <= partial_modulation;
    scaled_layer <= partial_layer;
  end

  always_ff @(posedge ramp_clk) begin
    ramp_layer <= scaled_layer;
  end

  always_ff @(posedge sum_clk) begin
    sum_layer <= ramp_layer;
  end

  // slicers
  logic [19:0] sum_re_a;
  logic [19:0] sum_re_b;
  logic [19:0] sum_im_a;
  logic [19:0] sum_im_b;
  logic [3:0]  count_re;
  logic [3:0]  count_im;

  tile_slicer u_slicer_re (
    .clk          (clk),
    .scan_en      (scan_en),
    .gain         (g),
    .gain_multiple(gain_multiple),
    .u            (z[23:12]),
    .modulation   (scaled_modulation),
    .partial_load (stage_valid[1]),
    .scaled_load  (stage_valid[2]),
    .ramp_load    (stage_valid[3]),
    .sum_load     (stage_valid[4]),
    .sum_a        (sum_re_a),
    .sum_b        (sum_re_b),
    .slope_count  (count_re)
  );

  tile_slicer u_slicer_im (
    .clk          (clk),
    .scan_en      (scan_en),
    .gain         (g),
    .gain_multiple(gain_multiple),
    .u            (z[11:0]),
    .modulation   (scaled_modulation),
    .partial_load (stage_valid[1]),
    .scaled_load  (stage_valid[2]),
    .ramp_load    (stage_valid[3]),
    .sum_load     (stage_valid[4]),
    .sum_a        (sum_im_a),
    .sum_b        (sum_im_b),
    .slope_count  (count_im)
  );

  // x-hat = rs(sum of ramps, 8, 12), the rounding being in the carry-save
  // rows. The sum stays within 15 * 2^15, so x-hat always fits 12 bits.
  logic [19:0] total_re;
  logic [19:0] total_im;
  logic [8:0]  slope_total;
  logic        x_clk;

  assign total_re = sum_re_a + sum_re_b;
  assign total_im = sum_im_a + sum_im_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_write <= 1'b0;
    end else begin
      x_write <= stage_valid[5];
    end
  end

  clock_gate u_x_gate (
    .clk        (clk),
    .enable     (stage_valid[5]),
    .test_enable(scan_en),
    .gated_clk  (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_address <= {job_slot, sum_layer};
    x_data <= {total_re[19:8], total_im[19:8]};
    slope_total <= ((sum_layer == 4'd0) ? 9'd0 : slope_total) + {5'd0, count_re} + {5'd0, count_im};
  end

  // end of job
  logic [4:0]  finish;
  logic [16:0] slope_sum;
  logic [15:0] c;
  logic [23:8] c_tau_low;
  logic [23:0] c_tau_high;
  logic [19:0] c_tau;
  logic [20:0] tau_sum;
  logic [15:0] tau_next;
  logic [17:0] c_rounded;
  logic [31:0] c_tau_rounded;
  logic        slope_clk;
  logic        c_clk;
  logic        c_tau_partial_clk;
  logic        c_tau_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish <= '0;
    end else begin
      finish <= {finish[3:0], stage_valid[5] && sum_layer == 4'd15};
    end
  end

  clock_gate u_slope_gate (
    .clk        (clk),
    .enable     (finish[0]),
    .test_enable(scan_en),
    .gated_clk  (slope_clk)
  );

  // A ramp on its slope spans less than 2^16 / g of u, so g * n never
  // exceeds 4095 in a dimension and S stays below 2^17.
  always_ff @(posedge slope_clk) begin
    slope_sum <= 17'(g * slope_total);
  end

  // c = rs(S, 3, 16) stays below 16381, so its clamp never acts and is left out.
  assign c_rounded = {1'b0, slope_sum} + 18'd4;

  clock_gate u_c_gate (
    .clk        (clk),
    .enable     (finish[1]),
    .test_enable(scan_en),
    .gated_clk  (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c <= {1'b0, c_rounded[17:3]};
  end

  // The low byte of c * tau[7:0] meets only zeros below bit 8, so it is not kept.
  logic [23:0] c_tau_low_next;

  assign c_tau_low_next = c * tau[7:0];

  clock_gate u_c_tau_partial_gate (
    .clk        (clk),
    .enable     (finish[2]),
    .test_enable(scan_en),
    .gated_clk  (c_tau_partial_clk)
  );

  always_ff @(posedge c_tau_partial_clk) begin
    c_tau_low <= c_tau_low_next[23:8];
    c_tau_high <= c * tau[15:8];
  end

  // rs(c * tau, 12, 32) stays far below 32 bits
  assign c_tau_rounded = {c_tau_high, 8'd0} + {8'd0, c_tau_low, 8'd0} + 32'd2048;

  clock_gate u_c_tau_gate (
    .clk        (clk),
    .enable     (finish[3]),
    .test_enable(scan_en),
    .gated_clk  (c_tau_clk)
  );

  always_ff @(posedge c_tau_clk) begin
    c_tau <= c_tau_rounded[31:12];
  end

  assign tau_sum = {5'd0, sigma2} + {1'b0, c_tau};
  assign tau_next = (tau_sum[20:16] != 5'd0) ? 16'hffff : tau_sum[15:0];

  // commit to the slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                 commit;
    logic                 result_load;
    logic                 slot_clk;
    logic                 result_clk;
    logic [15:0]          c_value;
    logic [15:0]          tau_value;
    logic [VAR_WIDTH-1:0] result_tau_value;
    logic [TAG_WIDTH-1:0] result_tag_value;

    assign commit = finish[4] && job_slot == 1'(s);
    assign result_load = commit && job_last;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (commit),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      c_value <= c;
      tau_value <= tau_next;
    end

    assign slot_c[s] = c_value;
    assign slot_tau[s] = tau_value;

    clock_gate u_result_gate (
      .clk        (clk),
      .enable     (result_load),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_tau_value <= tau_next;
      result_tag_value <= tag;
    end

    assign result_tau[s] = result_tau_value;
    assign result_tag[s] = result_tag_value;

    always_ff @(posedge clk) begin
      if (reset) begin
        xo_done[s] <= 1'b0;
      end else begin
        xo_done[s] <= result_load;
      end
    end
  end

endmodule

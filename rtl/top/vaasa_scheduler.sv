// Pass and group scheduler. The sweep counter runs four cycles ahead of
// the H address registers, so that the y load can see which residual word
// will be read in the cycle in which one of its writes would land. A pass
// starts only when its holds are met, and S idle cycles follow each Z pass.
// Stages B and C only carry the slice, stage D computes its H word,
// residual word and slice phase for the address registers at edge 0.
module vaasa_scheduler
  import vaasa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // group start conditions
  input  logic [1:0]             set_full,
  input  logic                   y_loaded,
  input  logic                   cfg_written,
  input  logic                   cfg_written_bank,
  input  logic                   drained,
  input  logic                   drained_slot,

  // y load: R(B) of iteration 4 has started
  output logic                   last_r_started,

  // lookahead slice, four cycles before its address
  output logic                   ahead_valid,
  output logic [6:0]             ahead_word,

  // stage D, one cycle before the address registers
  output logic                   slice_valid,
  output logic                   slice_first,
  output logic                   slice_end,
  output logic                   slice_z,
  output logic                   slice_slot,
  output logic [1:0]             slice_iter,
  output logic                   slice_group,
  output logic [7:0]             slice_h_word,
  output logic [6:0]             slice_r_word,
  output logic [1:0]             slice_phase,
  output logic                   slice_clamp
);

  localparam int P = PASS_CYCLES;
  localparam int S = Z_IDLE_CYCLES;
  localparam int TW = $clog2(P);
  localparam int EW = $clog2(ENTRIES);

  logic reset;
  assign reset = ~rst_n;

  // Sweep state (stage A)
  logic          a_valid_q;
  logic [TW-1:0] a_t_q;
  logic [3:0]    a_pass_q;
  logic          a_group_q;
  logic [2:0]    idle_q;
  logic          a_last;
  logic [3:0]    next_pass;
  logic          next_group;
  logic          start_group;
  logic          can_start;
  logic          start;
  logic          a_clk;

  // flags kept until the group or pass that needs them starts
  logic          y_ready_q;
  logic [1:0]    cfg_ready_q;
  logic [1:0]    owed_q;

  // a_last_q marks the last slice of a pass, set one cycle ahead
  logic a_last_q;

  assign a_last = a_last_q;
  assign next_pass = a_last ? a_pass_q + 4'd1 : a_pass_q;
  assign next_group = (a_last && a_pass_q == 4'd15) ? ~a_group_q : a_group_q;

  // holds of the pass about to start
  always_comb begin
    can_start = 1'b1;
    case (next_pass)
      4'd0: can_start = set_full[next_group] & y_ready_q & cfg_ready_q[next_group];
      4'd2: can_start = ~owed_q[0];
      4'd3: can_start = ~owed_q[1];
      default: can_start = 1'b1;
    endcase
  end

  // After a Z pass the idle count runs first. Otherwise the next pass starts
  // on the cycle after the last slice, or waits at its start.
  assign start = a_last ? (~a_pass_q[1] & can_start) : (~a_valid_q & idle_q == 3'd0 & can_start);
  assign start_group = start && next_pass == 4'd0;

  clock_gate u_a_gate (
    .clk        (clk),
    .enable     (a_valid_q | start | idle_q != 3'd0 | reset),
    .test_enable(scan_en),
    .gated_clk  (a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (reset) begin
      a_valid_q <= 1'b0;
      a_last_q <= 1'b0;
      a_t_q <= '0;
      a_pass_q <= '0;
      a_group_q <= 1'b0;
      idle_q <= '0;
    end else begin
      a_pass_q <= next_pass;
      a_group_q <= next_group;
      a_last_q <= a_valid_q && !start && !a_last && a_t_q == TW'(P - 2);
      if (start) begin
        a_valid_q <= 1'b1;
        a_t_q <= '0;
      end else if (a_last) begin
        a_valid_q <= 1'b0;
      end else if (a_valid_q) begin
        a_t_q <= a_t_q + TW'(1);
      end
      if (a_last && a_pass_q[1]) begin
        idle_q <= 3'(S - 1);
      end else if (idle_q != 3'd0) begin
        idle_q <= idle_q - 3'd1;
      end
    end
  end

  // Hold flags
  logic flag_clk;
  logic drained_q;
  logic drained_slot_q;
  logic owe_a;
  logic owe_b;

  assign owe_a = start && next_pass == 4'd14;
  assign owe_b = start && next_pass == 4'd15;

  clock_gate u_flag_gate (
    .clk        (clk),
    .enable     (y_loaded | cfg_written | drained_q | start_group | owe_a | owe_b | reset),
    .test_enable(scan_en),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (reset) begin
      y_ready_q <= 1'b0;
      cfg_ready_q <= '0;
      owed_q <= '0;
    end else begin
      if (y_loaded) begin
        y_ready_q <= 1'b1;
      end else if (start_group) begin
        y_ready_q <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (cfg_written && cfg_written_bank == 1'(b)) begin
          cfg_ready_q[b] <= 1'b1;
        end else if (start_group && next_group == 1'(b)) begin
          cfg_ready_q[b] <= 1'b0;
        end
      end
      if (owe_a) begin
        owed_q[0] <= 1'b1;
      end else if (drained_q && !drained_slot_q) begin
        owed_q[0] <= 1'b0;
      end
      if (owe_b) begin
        owed_q[1] <= 1'b1;
      end else if (drained_q && drained_slot_q) begin
        owed_q[1] <= 1'b0;
      end
    end
  end

  // drained comes from the collector at the east end
  logic drained_clk;

  clock_gate u_drained_gate (
    .clk        (clk),
    .enable     (drained | drained_q | reset),
    .test_enable(scan_en),
    .gated_clk  (drained_clk)
  );

  always_ff @(posedge drained_clk) begin
    if (reset) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= drained;
    end
  end

  always_ff @(posedge drained_clk) begin
    drained_slot_q <= drained_slot;
  end

  logic last_r_clk;

  clock_gate u_last_r_gate (
    .clk        (clk),
    .enable     ((start && next_pass == 4'd13) | last_r_started | reset),
    .test_enable(scan_en),
    .gated_clk  (last_r_clk)
  );

  always_ff @(posedge last_r_clk) begin
    if (reset) begin
      last_r_started <= 1'b0;
    end else begin
      last_r_started <= start && next_pass == 4'd13;
    end
  end

  // Lookahead word
  // Row of the slice's last entry, the same for every residual macro.
  function automatic logic [EW-1:0] last_entry(input logic [TW-1:0] t);
    logic [EW+2:0] entry;
    entry = (EW+3)'(t) * (EW+3)'(LANES) + (EW+3)'(LANES - 1);
    if (entry > (EW+3)'(ENTRIES - 1)) begin
      entry = (EW+3)'(ENTRIES - 1);
    end
    return entry[EW-1:0];
  endfunction

  logic [EW-1:0] a_entry;

  assign a_entry = last_entry(a_t_q);
  assign ahead_valid = a_valid_q;
  assign ahead_word = {a_pass_q[0], a_entry[EW-1:4]};

  // Stages B and C
  typedef struct packed {
    logic          first;
    logic          group_end;
    logic [3:0]    pass;
    logic          group;
    logic [TW-1:0] t;
  } slice_t;

  slice_t a_slice;
  slice_t b_q;
  slice_t c_q;
  logic   b_valid_q;
  logic   c_valid_q;
  logic   valid_clk;
  logic   b_clk;
  logic   c_clk;

  assign a_slice.first = a_t_q == '0;
  assign a_slice.group_end = a_last && a_pass_q == 4'd15;
  assign a_slice.pass = a_pass_q;
  assign a_slice.group = a_group_q;
  assign a_slice.t = a_t_q;

  clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (a_valid_q | b_valid_q | c_valid_q | slice_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
      slice_valid <= c_valid_q;
    end
  end

  clock_gate u_b_gate (
    .clk        (clk),
    .enable     (a_valid_q),
    .test_enable(scan_en),
    .gated_clk  (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_q <= a_slice;
  end

  clock_gate u_c_gate (
    .clk        (clk),
    .enable     (b_valid_q),
    .test_enable(scan_en),
    .gated_clk  (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_q <= b_q;
  end

  // Stage D
  logic [EW-1:0] c_entry;
  logic          d_clk;

  assign c_entry = last_entry(c_q.t);

  clock_gate u_d_gate (
    .clk        (clk),
    .enable     (c_valid_q),
    .test_enable(scan_en),
    .gated_clk  (d_clk)
  );

  always_ff @(posedge d_clk) begin
    slice_first <= c_q.first;
    slice_end <= c_q.group_end;
    slice_z <= c_q.pass[1];
    slice_slot <= c_q.pass[0];
    slice_iter <= c_q.pass[3:2];
    slice_group <= c_q.group;
    slice_h_word <= c_entry[EW-1:2];
    slice_r_word <= {c_q.pass[0], c_entry[EW-1:4]};
  end

  // Slice phase
  // When a slice is not exactly one set word (L = 2 or 3), the lanes' picks
  // repeat with t mod 4, except on a last slice that runs past entry 1023.
  if (LANES == 4) begin : g_word_slices
    assign slice_phase = '0;
  end else begin : g_phase
    localparam int PHASE_BITS = (LANES == 2) ? 1 : 2;

    logic [PHASE_BITS-1:0] phase_q;

    always_ff @(posedge d_clk) begin
      phase_q <= c_q.t[PHASE_BITS-1:0];
    end

    assign slice_phase = 2'(phase_q);
  end

  if (LANES * P > ENTRIES) begin : g_clamp
    logic clamp_q;

    always_ff @(posedge d_clk) begin
      clamp_q <= c_q.t == TW'(P - 1);
    end

    assign slice_clamp = clamp_q;
  end else begin : g_no_clamp
    assign slice_clamp = 1'b0;
  end

endmodule

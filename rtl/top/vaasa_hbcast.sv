// H set access and the broadcast to the tiles. Each set has its own address
// flops, loaded with the sweep's read or the channel input's write (edge 0).
// The macros sample at edge 1, and the east and west banks take the slice
// at edge 2 and drive the tile pins. The pass command leaves its own east
// and west flops at edge 1, one cycle ahead of the first slice.
module vaasa_hbcast
  import vaasa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // stage D of the sweep
  input  logic                         slice_valid,
  input  logic                         slice_first,
  input  logic                         slice_end,
  input  logic                         slice_z,
  input  logic                         slice_slot,
  input  logic [1:0]                   slice_iter,
  input  logic                         slice_group,
  input  logic [7:0]                   slice_h_word,
  input  logic [1:0]                   slice_phase,
  input  logic                         slice_clamp,

  // set word write
  input  logic                         write,
  input  logic                         write_set,
  input  logic [7:0]                   write_addr,

  // set released after its group's last read
  output logic                         set_free,
  output logic                         set_free_index,

  // H macro pins, per set
  output logic [1:0]                   h_enable,
  output logic [1:0]                   h_write,
  output logic [1:0][7:0]              h_addr,
  input  logic [1:0][2:0][31:0]        h_rdata,

  // tile pins, west and east halves
  output logic [1:0]                   hb_cmd_valid,
  output logic [1:0]                   hb_cmd_z,
  output logic [1:0]                   hb_cmd_slot,
  output logic [1:0][1:0]              hb_cmd_iter,
  output logic [1:0]                   hb_cmd_bank,
  output logic [1:0]                   hb_valid,
  output logic [1:0][LANES*ENTRY_WIDTH-1:0] hb_data
);

  localparam int SLICE_WIDTH = LANES * ENTRY_WIDTH;

  logic reset;
  assign reset = ~rst_n;

  // Edge 0: set address flops
  logic [1:0] read_set;
  logic [1:0] write_hit;
  logic       set_ctl_clk;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic [7:0] addr_q;
    logic       addr_clk;

    assign read_set[s] = slice_valid && slice_group == 1'(s);
    assign write_hit[s] = write && write_set == 1'(s);

    clock_gate u_addr_gate (
      .clk        (clk),
      .enable     (read_set[s] | write_hit[s]),
      .test_enable(scan_en),
      .gated_clk  (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= read_set[s] ? slice_h_word : write_addr;
    end

    assign h_addr[s] = addr_q;
  end

  clock_gate u_set_ctl_gate (
    .clk        (clk),
    .enable     ((|read_set) | (|write_hit) | (|h_enable) | reset),
    .test_enable(scan_en),
    .gated_clk  (set_ctl_clk)
  );

  always_ff @(posedge set_ctl_clk) begin
    if (reset) begin
      h_enable <= '0;
      h_write <= '0;
    end else begin
      h_enable <= read_set | write_hit;
      h_write <= write_hit;
    end
  end

  // Edge 0: slice control beside the address
  logic                   e_valid_q;
  logic                   e_first_q;
  logic                   e_end_q;
  logic                   e_z_q;
  logic                   e_slot_q;
  logic [1:0]             e_iter_q;
  logic                   e_group_q;
  logic                   valid_clk;
  logic                   e_clk;

  clock_gate u_e_gate (
    .clk        (clk),
    .enable     (slice_valid),
    .test_enable(scan_en),
    .gated_clk  (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_first_q <= slice_first;
    e_end_q <= slice_end;
    e_z_q <= slice_z;
    e_slot_q <= slice_slot;
    e_iter_q <= slice_iter;
    e_group_q <= slice_group;
  end

  // Edge 1: read in the macros, select and release state
  logic                   f_valid_q;
  logic                   f_group_q;
  logic                   f_clk;

  clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (slice_valid | e_valid_q | f_valid_q | hb_valid[0] | set_free | reset),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      e_valid_q <= 1'b0;
      f_valid_q <= 1'b0;
      hb_valid <= '0;
      set_free <= 1'b0;
    end else begin
      e_valid_q <= slice_valid;
      f_valid_q <= e_valid_q;
      hb_valid <= {2{f_valid_q}};
      set_free <= e_valid_q & e_end_q;
    end
  end

  clock_gate u_f_gate (
    .clk        (clk),
    .enable     (e_valid_q),
    .test_enable(scan_en),
    .gated_clk  (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_group_q <= e_group_q;
    set_free_index <= e_group_q;
  end

  // Edge 1: pass command
  logic cmd_valid_clk;
  logic cmd_clk;
  logic cmd_start;

  assign cmd_start = e_valid_q & e_first_q;

  clock_gate u_cmd_valid_gate (
    .clk        (clk),
    .enable     (cmd_start | hb_cmd_valid[0] | reset),
    .test_enable(scan_en),
    .gated_clk  (cmd_valid_clk)
  );

  always_ff @(posedge cmd_valid_clk) begin
    if (reset) begin
      hb_cmd_valid <= '0;
    end else begin
      hb_cmd_valid <= {2{cmd_start}};
    end
  end

  clock_gate u_cmd_gate (
    .clk        (clk),
    .enable     (cmd_start),
    .test_enable(scan_en),
    .gated_clk  (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    hb_cmd_z <= {2{e_z_q}};
    hb_cmd_slot <= {2{e_slot_q}};
    hb_cmd_iter <= {2{e_iter_q}};
    hb_cmd_bank <= {2{e_group_q}};
  end

  // Edge 2: east and west banks
  // The set select is the one gate between a macro output and a flop in
  // the block. The banks must take the data at edge 2, and they sit
  // between the two sets, so the select cannot move behind them.
  logic [95:0]            word;
  logic [SLICE_WIDTH-1:0] slice;
  logic                   data_clk;

  assign word = f_group_q ? h_rdata[1] : h_rdata[0];

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (f_valid_q),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  if (LANES == 4) begin : g_word_slices
    assign slice = word;
  end else begin : g_lane_selects
    // At L = 2 and 3 each lane picks its entry by the slice phase (t mod 4)
    // from the word just read or, at L = 3, from the word before it. A last
    // slice past entry 1023 reads the last word and zeroes the rest.
    localparam int P = PASS_CYCLES;
    localparam int LAST_BASE = LANES * (P - 1);
    localparam int PHASE_BITS = (LANES == 2) ? 1 : 2;

    logic [PHASE_BITS-1:0] e_phase_q;
    logic [PHASE_BITS-1:0] f_phase_q;
    logic                  f_clamp;
    logic [95:0]           hold;

    always_ff @(posedge e_clk) begin
      e_phase_q <= slice_phase[PHASE_BITS-1:0];
    end

    always_ff @(posedge f_clk) begin
      f_phase_q <= e_phase_q;
    end

    if (LANES * P > ENTRIES) begin : g_clamp
      logic e_clamp_q;
      logic f_clamp_q;

      always_ff @(posedge e_clk) begin
        e_clamp_q <= slice_clamp;
      end

      always_ff @(posedge f_clk) begin
        f_clamp_q <= e_clamp_q;
      end

      assign f_clamp = f_clamp_q;
    end else begin : g_no_clamp
      assign f_clamp = 1'b0;
    end

    if (4 % LANES != 0) begin : g_hold
      logic [95:0] hold_q;

      always_ff @(posedge data_clk) begin
        hold_q <= word;
      end

      assign hold = hold_q;
    end else begin : g_no_hold
      assign hold = '0;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [1:0]  position;
      logic        previous;
      logic        zero;
      logic [95:0] source;

      always_comb begin
        position = 2'(LANES * f_phase_q + l);
        previous = ((LANES * f_phase_q + l) >> 2) < ((LANES * f_phase_q + LANES - 1) >> 2);
        zero = 1'b0;
        if (f_clamp) begin
          position = 2'(LAST_BASE + l);
          previous = ((LAST_BASE + l) >> 2) < (ENTRIES / 4 - 1);
          zero = LAST_BASE + l >= ENTRIES;
        end
      end

      assign source = previous ? hold : word;
      assign slice[l*ENTRY_WIDTH+:ENTRY_WIDTH] = zero ? '0 : source[position*ENTRY_WIDTH+:ENTRY_WIDTH];
    end
  end

  always_ff @(posedge data_clk) begin
    hb_data <= {2{slice}};
  end

endmodule

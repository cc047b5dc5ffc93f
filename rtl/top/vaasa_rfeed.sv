// Observation and residual feeder. Every residual macro has its own read
// address flops in its column, loaded from stage D of the sweep so that they
// launch with the H address, and its read word is registered beside it for
// the tile. Writes come from the tile's r write-back or from the y load,
// which copies a full observation set into the y halves one address of the
// set a cycle, and skips a cycle whenever its write would land on the word
// that the sweep reads at that edge.
module vaasa_rfeed
  import vaasa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // sweep
  input  logic                        ahead_valid,
  input  logic [6:0]                  ahead_word,
  input  logic                        slice_valid,
  input  logic [6:0]                  slice_r_word,
  input  logic                        last_r_started,
  output logic                        y_loaded,

  // observation set writes and state
  input  logic                        obs_write,
  input  logic                        obs_write_set,
  input  logic                        obs_write_half,
  input  logic [7:0]                  obs_write_addr,
  input  logic [63:0]                 obs_write_data,
  input  logic                        obs_filled,
  input  logic                        obs_filled_set,
  output logic                        obs_loaded,
  output logic                        obs_loaded_set,

  // observation macro pins, per set and half
  output logic [1:0][1:0]             obs_enable,
  output logic [1:0][1:0]             obs_wen,
  output logic [1:0][1:0][7:0]        obs_addr,
  output logic [63:0]                 obs_wdata,
  input  logic [1:0][1:0][63:0]       obs_rdata,

  // residual macro pins, per tile
  output logic [TILES-1:0]            resid_read,
  output logic [TILES-1:0][6:0]       resid_read_addr,
  input  logic [TILES-1:0][63:0]      resid_rdata,
  output logic [TILES-1:0]            resid_write,
  output logic [TILES-1:0][6:0]       resid_write_addr,
  output logic [TILES-1:0][63:0]      resid_wdata,
  output logic [TILES-1:0][63:0]      resid_wmask,

  // tile pins
  output logic [TILES-1:0][63:0]      rb_data,
  input  logic [TILES-1:0]            rw_valid,
  input  logic [TILES-1:0][6:0]       rw_addr,
  input  logic [TILES-1:0][31:0]      rw_data
);

  localparam int COLUMNS = TILES / 2;
  localparam logic [6:0] LAST_R_WORD = 7'h7f;

  logic reset;
  assign reset = ~rst_n;

  // y load landing, one per column
  logic [COLUMNS-1:0][31:0] y_data_q;
  logic [COLUMNS-1:0][6:0]  y_addr_q;
  logic [COLUMNS-1:0]       y_north_q;
  logic [COLUMNS-1:0]       y_south_q;

  // r write-back capture, one per tile
  logic [TILES-1:0]         rw_valid_q;
  logic [TILES-1:0][6:0]    rw_addr_q;
  logic [TILES-1:0][31:0]   rw_data_q;

  // Residual macros
  for (genvar t = 0; t < TILES; t++) begin : g_resid
    localparam int C = t % COLUMNS;
    localparam bit SOUTH = t >= COLUMNS;

    logic        read_q;
    logic        read_data_q;
    logic [6:0]  read_addr_q;
    logic [63:0] rb_q;
    logic        rw_valid_reg;
    logic [6:0]  rw_addr_reg;
    logic [31:0] rw_data_reg;
    logic        y_write;
    logic read_ctl_clk;
    logic read_addr_clk;
    logic rb_clk;
    logic rw_valid_clk;
    logic rw_clk;

    // read address, launched with the H address
    clock_gate u_read_ctl_gate (
      .clk        (clk),
      .enable     (slice_valid | read_q | read_data_q | reset),
      .test_enable(scan_en),
      .gated_clk  (read_ctl_clk)
    );

    always_ff @(posedge read_ctl_clk) begin
      if (reset) begin
        read_q <= 1'b0;
        read_data_q <= 1'b0;
      end else begin
        read_q <= slice_valid;
        read_data_q <= read_q;
      end
    end

    clock_gate u_read_addr_gate (
      .clk        (clk),
      .enable     (slice_valid),
      .test_enable(scan_en),
      .gated_clk  (read_addr_clk)
    );

    always_ff @(posedge read_addr_clk) begin
      read_addr_q <= slice_r_word;
    end

    assign resid_read[t] = read_q;
    assign resid_read_addr[t] = read_addr_q;

    // read word to the tile at edge 2
    clock_gate u_rb_gate (
      .clk        (clk),
      .enable     (read_data_q),
      .test_enable(scan_en),
      .gated_clk  (rb_clk)
    );

    always_ff @(posedge rb_clk) begin
      rb_q <= resid_rdata[t];
    end

    assign rb_data[t] = rb_q;

    // r write-back from the tile
    clock_gate u_rw_valid_gate (
      .clk        (clk),
      .enable     (rw_valid[t] | rw_valid_reg | reset),
      .test_enable(scan_en),
      .gated_clk  (rw_valid_clk)
    );

    always_ff @(posedge rw_valid_clk) begin
      if (reset) begin
        rw_valid_reg <= 1'b0;
      end else begin
        rw_valid_reg <= rw_valid[t];
      end
    end

    clock_gate u_rw_gate (
      .clk        (clk),
      .enable     (rw_valid[t]),
      .test_enable(scan_en),
      .gated_clk  (rw_clk)
    );

    always_ff @(posedge rw_clk) begin
      rw_addr_reg <= rw_addr[t];
      rw_data_reg <= rw_data[t];
    end

    assign rw_valid_q[t] = rw_valid_reg;
    assign rw_addr_q[t] = rw_addr_reg;
    assign rw_data_q[t] = rw_data_reg;

    // write port: y half from the load, r half from the tile
    assign y_write = SOUTH ? y_south_q[C] : y_north_q[C];
    assign resid_write[t] = y_write | rw_valid_q[t];
    assign resid_write_addr[t] = y_write ? y_addr_q[C] : rw_addr_q[t];
    assign resid_wdata[t] = {y_data_q[C], rw_data_q[t]};
    assign resid_wmask[t] = y_write ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
  end

  // Observation set state
  logic [1:0] obs_full_q;
  logic       y_ptr_q;
  logic       y_held_q;
  logic       armed_q;
  logic       loading_q;
  logic [7:0] load_addr_q;
  logic       last_r_done;
  logic       collide;
  logic       issue;
  logic       load_start;
  logic       load_done;
  logic       state_clk;

  // tiles run in lockstep, so tile 0 tells when R(B) of iteration 4 has
  // written its last r
  assign last_r_done = armed_q & rw_valid_q[0] & (rw_addr_q[0] == LAST_R_WORD);
  assign collide = ahead_valid && ahead_word == {load_addr_q[1], load_addr_q[7:2]};
  assign issue = loading_q & ~collide;
  assign load_start = ~loading_q & ~y_held_q & obs_full_q[y_ptr_q];

  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (obs_filled | load_start | issue | load_done | last_r_started | last_r_done | reset),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      obs_full_q <= '0;
      y_ptr_q <= 1'b0;
      y_held_q <= 1'b0;
      armed_q <= 1'b0;
      loading_q <= 1'b0;
      load_addr_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (obs_filled && obs_filled_set == 1'(s)) begin
          obs_full_q[s] <= 1'b1;
        end else if (load_done && y_ptr_q == 1'(s)) begin
          obs_full_q[s] <= 1'b0;
        end
      end
      y_ptr_q <= y_ptr_q ^ load_done;

      // held from the last read on, so that the load cannot start again
      // on the same set while its last words are still in flight
      if (issue && load_addr_q == 8'hff) begin
        y_held_q <= 1'b1;
      end else if (last_r_done) begin
        y_held_q <= 1'b0;
      end

      if (last_r_started) begin
        armed_q <= 1'b1;
      end else if (last_r_done) begin
        armed_q <= 1'b0;
      end

      if (load_start) begin
        loading_q <= 1'b1;
        load_addr_q <= '0;
      end else if (issue) begin
        loading_q <= load_addr_q != 8'hff;
        load_addr_q <= load_addr_q + 8'd1;
      end
    end
  end

  // y load pipeline
  // Issue (Y0), macro read (Y0+1), macro outputs registered (Y0+2), landing
  // in the columns (Y0+3), residual write (Y0+4).
  logic       read_valid_q;
  logic       read_set_q;
  logic [7:0] read_addr_q;
  logic       s1_valid_q;
  logic       s1_set_q;
  logic [7:0] s1_addr_q;
  logic       s2_valid_q;
  logic       s2_set_q;
  logic [7:0] s2_addr_q;
  logic       pipe_valid_clk;
  logic       read_clk;
  logic       s1_clk;
  logic       s2_clk;

  clock_gate u_pipe_valid_gate (
    .clk        (clk),
    .enable     (issue | read_valid_q | s1_valid_q | s2_valid_q | reset),
    .test_enable(scan_en),
    .gated_clk  (pipe_valid_clk)
  );

  always_ff @(posedge pipe_valid_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      s1_valid_q <= read_valid_q;
      s2_valid_q <= s1_valid_q;
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_set_q <= y_ptr_q;
    read_addr_q <= load_addr_q;
  end

  clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (read_valid_q),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_set_q <= read_set_q;
    s1_addr_q <= read_addr_q;
  end

  clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_valid_q),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_set_q <= s1_set_q;
    s2_addr_q <= s1_addr_q;
  end

  assign load_done = s2_valid_q && s2_addr_q == 8'hff;

  // Observation macro pins
  // The parser writes only a free set and the load reads only a full one,
  // so the two never meet on a set.
  logic [1:0][1:0][63:0] obs_out_q;

  assign obs_wdata = obs_write_data;

  for (genvar s = 0; s < 2; s++) begin : g_obs_set
    logic load_read;

    assign load_read = read_valid_q && read_set_q == 1'(s);

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [63:0] out_q;
      logic        parser_write;
      logic        out_clk;

      assign parser_write = obs_write && obs_write_set == 1'(s) && obs_write_half == 1'(h);
      assign obs_enable[s][h] = parser_write | load_read;
      assign obs_wen[s][h] = parser_write;
      assign obs_addr[s][h] = load_read ? read_addr_q : obs_write_addr;

      // macro outputs registered before the set select
      clock_gate u_out_gate (
        .clk        (clk),
        .enable     (s1_valid_q && s1_set_q == 1'(s)),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
      );

      always_ff @(posedge out_clk) begin
        out_q <= obs_rdata[s][h];
      end

      assign obs_out_q[s][h] = out_q;
    end
  end

  // Column landing
  // Address a holds antenna a div 4 of subcarriers 4q to 4q+3 (q = a mod 4),
  // one per column: the north row for even q, the south row for odd q, and
  // slot q div 2.
  logic landing_valid_clk;
  logic landing_clk;

  clock_gate u_landing_valid_gate (
    .clk        (clk),
    .enable     (s2_valid_q | (|y_north_q) | (|y_south_q) | reset),
    .test_enable(scan_en),
    .gated_clk  (landing_valid_clk)
  );

  always_ff @(posedge landing_valid_clk) begin
    if (reset) begin
      y_north_q <= '0;
      y_south_q <= '0;
    end else begin
      y_north_q <= {COLUMNS{s2_valid_q & ~s2_addr_q[0]}};
      y_south_q <= {COLUMNS{s2_valid_q & s2_addr_q[0]}};
    end
  end

  clock_gate u_landing_gate (
    .clk        (clk),
    .enable     (s2_valid_q),
    .test_enable(scan_en),
    .gated_clk  (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      y_data_q[c] <= obs_out_q[s2_set_q][c/2][32*(c%2)+:32];
      y_addr_q[c] <= {s2_addr_q[1], s2_addr_q[7:2]};
    end
  end

  // Load finished: the set is free and the next group's y is in place
  logic done_clk;

  clock_gate u_done_gate (
    .clk        (clk),
    .enable     (load_done | y_loaded | reset),
    .test_enable(scan_en),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (reset) begin
      y_loaded <= 1'b0;
      obs_loaded <= 1'b0;
    end else begin
      y_loaded <= load_done;
      obs_loaded <= load_done;
    end
  end

  always_ff @(posedge done_clk) begin
    obs_loaded_set <= s2_set_q;
  end

endmodule

// Output collector. Once every tile has reported a slot complete, it reads
// the slot's 128 results in output order and sends them on through a small
// FIFO. Reads go out only against free FIFO entries, so soft_ready low
// stops the reads and no word is lost. Requests travel from a relay at the
// spine centre through the columns from west to east, and the read words
// return along the same chain, so every read takes the same number of
// cycles whichever column it goes to.
module vaasa_collect
  import vaasa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,
  input  logic                             scan_en,

  // tile pins
  input  logic [TILES-1:0][1:0]            xo_done,
  output logic [TILES-1:0]                 xo_rd_valid,
  output logic [TILES-1:0][4:0]            xo_rd_addr,
  input  logic [TILES-1:0][SOFT_WIDTH-1:0] xo_rd_data,

  // soft output port
  output logic                             soft_valid,
  output logic [SOFT_WIDTH-1:0]            soft_data,
  input  logic                             soft_ready,

  // every tile has finished the last denoiser job of slot B
  output logic                             bank_done,

  // a slot has been read out of the tiles
  output logic                             drained,
  output logic                             drained_slot
);

  localparam int COLUMNS = TILES / 2;
  localparam int DEPTH = 8;
  localparam int SLOT_WORDS = TILES * LAYERS;

  logic reset;
  assign reset = ~rst_n;

  // Completion
  // Each column combines its two tiles, the centre combines the columns.
  logic [COLUMNS-1:0][1:0] column_done_q;
  logic [1:0]              all_done_d;
  logic [1:0]              all_done_q;
  logic [1:0]              done_q;
  logic                    done_clk;

  always_comb begin
    all_done_d = '1;
    for (int c = 0; c < COLUMNS; c++) begin
      all_done_d = all_done_d & column_done_q[c];
    end
  end

  clock_gate u_done_gate (
    .clk        (clk),
    .enable     ((|xo_done) | (|column_done_q) | (|all_done_q) | (|done_q) | reset),
    .test_enable(scan_en),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (reset) begin
      column_done_q <= '0;
      all_done_q <= '0;
      done_q <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        column_done_q[c] <= xo_done[c] & xo_done[c+COLUMNS];
      end
      all_done_q <= all_done_d;
      done_q <= all_done_q;
    end
  end

  assign bank_done = all_done_q[1];

  // Drain control
  logic       [1:0] pending_q;
  logic             slot_q;
  logic             reading_q;
  logic       [6:0] read_count_q;
  logic [$clog2(DEPTH+1)-1:0] outstanding_q;
  logic [$clog2(DEPTH+1)-1:0] fifo_count_q;
  logic             drain_start;
  logic             issue;
  logic             fifo_write;
  logic             fifo_pop;
  logic             drain_clk;

  assign drain_start = ~reading_q & pending_q[slot_q];
  assign issue = reading_q && (outstanding_q + fifo_count_q) < ($clog2(DEPTH+1))'(DEPTH);

  clock_gate u_drain_gate (
    .clk        (clk),
    .enable     ((|done_q) | drain_start | issue | fifo_write | reset),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (reset) begin
      pending_q <= '0;
      slot_q <= 1'b0;
      reading_q <= 1'b0;
      read_count_q <= '0;
      outstanding_q <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (done_q[x]) begin
          pending_q[x] <= 1'b1;
        end else if (drain_start && slot_q == 1'(x)) begin
          pending_q[x] <= 1'b0;
        end
      end

      if (drain_start) begin
        reading_q <= 1'b1;
        read_count_q <= '0;
      end else if (issue) begin
        read_count_q <= read_count_q + 7'd1;
        if (read_count_q == 7'(SLOT_WORDS - 1)) begin
          reading_q <= 1'b0;
          slot_q <= ~slot_q;
        end
      end

      outstanding_q <= outstanding_q + ($clog2(DEPTH+1))'(issue) - ($clog2(DEPTH+1))'(fifo_write);
    end
  end

  // Request relay
  // Word w = 16s + k of a slot is layer k of tile w div 16.
  logic       issue_valid_q;
  logic [2:0] issue_tile_q;
  logic [4:0] issue_addr_q;
  logic       relay_valid_q;
  logic [2:0] relay_tile_q;
  logic [4:0] relay_addr_q;
  logic       request_valid_clk;
  logic       issue_clk;
  logic       relay_clk;

  // request chain, column by column
  logic [COLUMNS-1:0]      pass_valid;
  logic [COLUMNS-1:0][2:0] pass_tile;
  logic [COLUMNS-1:0][4:0] addr_q;

  clock_gate u_request_valid_gate (
    .clk        (clk),
    .enable     (issue | issue_valid_q | relay_valid_q | reset),
    .test_enable(scan_en),
    .gated_clk  (request_valid_clk)
  );

  always_ff @(posedge request_valid_clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
      relay_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      relay_valid_q <= issue_valid_q;
    end
  end

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_tile_q <= read_count_q[6:4];
    issue_addr_q <= {slot_q, read_count_q[3:0]};
  end

  clock_gate u_relay_gate (
    .clk        (clk),
    .enable     (issue_valid_q),
    .test_enable(scan_en),
    .gated_clk  (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_tile_q <= issue_tile_q;
    relay_addr_q <= issue_addr_q;
  end

  // Column chain
  // A column drives its tiles' read pins from its own flops, and marks the
  // read word two cycles later to take it from the tile pins.
  logic [COLUMNS-1:0]                 data_valid_q;
  logic [COLUMNS-1:0][SOFT_WIDTH-1:0] data_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                  in_valid;
    logic [2:0]            in_tile;
    logic [4:0]            in_addr;
    logic                  north_reg;
    logic                  south_reg;
    logic [4:0]            addr_reg;
    logic                  north_d1_q;
    logic                  south_d1_q;
    logic                  north_d2_q;
    logic                  south_d2_q;
    logic                  take;
    logic                  taken_q;
    logic [SOFT_WIDTH-1:0] word_q;
    logic                  valid_clk;
    logic                  request_clk;
    logic                  data_clk;

    if (c == 0) begin : g_first
      assign in_valid = relay_valid_q;
      assign in_tile = relay_tile_q;
      assign in_addr = relay_addr_q;
      assign take = north_d2_q | south_d2_q;
    end else begin : g_next
      assign in_valid = pass_valid[c-1];
      assign in_tile = pass_tile[c-1];
      assign in_addr = addr_q[c-1];
      assign take = north_d2_q | south_d2_q | data_valid_q[c-1];
    end

    clock_gate u_valid_gate (
      .clk        (clk),
      .enable     (in_valid | north_reg | south_reg | north_d1_q | south_d1_q | north_d2_q | south_d2_q | pass_valid[c] | taken_q | take | reset),
      .test_enable(scan_en),
      .gated_clk  (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (reset) begin
        north_reg <= 1'b0;
        south_reg <= 1'b0;
        north_d1_q <= 1'b0;
        south_d1_q <= 1'b0;
        north_d2_q <= 1'b0;
        south_d2_q <= 1'b0;
        taken_q <= 1'b0;
      end else begin
        north_reg <= in_valid && in_tile == 3'(c);
        south_reg <= in_valid && in_tile == 3'(c + COLUMNS);
        north_d1_q <= north_reg;
        south_d1_q <= south_reg;
        north_d2_q <= north_d1_q;
        south_d2_q <= south_d1_q;
        taken_q <= take;
      end
    end

    clock_gate u_request_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
      addr_reg <= in_addr;
    end

    // the last column passes nothing on
    if (c < COLUMNS - 1) begin : g_pass
      logic       pass_valid_q;
      logic [2:0] pass_tile_q;

      always_ff @(posedge valid_clk) begin
        if (reset) begin
          pass_valid_q <= 1'b0;
        end else begin
          pass_valid_q <= in_valid;
        end
      end

      always_ff @(posedge request_clk) begin
        pass_tile_q <= in_tile;
      end

      assign pass_valid[c] = pass_valid_q;
      assign pass_tile[c] = pass_tile_q;
    end else begin : g_no_pass
      assign pass_valid[c] = 1'b0;
      assign pass_tile[c] = '0;
    end

    assign addr_q[c] = addr_reg;
    assign xo_rd_valid[c] = north_reg;
    assign xo_rd_valid[c+COLUMNS] = south_reg;
    assign xo_rd_addr[c] = addr_reg;
    assign xo_rd_addr[c+COLUMNS] = addr_reg;

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (take),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    if (c == 0) begin : g_data_first
      always_ff @(posedge data_clk) begin
        word_q <= north_d2_q ? xo_rd_data[c] : xo_rd_data[c+COLUMNS];
      end
    end else begin : g_data_next
      always_ff @(posedge data_clk) begin
        if (north_d2_q) begin
          word_q <= xo_rd_data[c];
        end else if (south_d2_q) begin
          word_q <= xo_rd_data[c+COLUMNS];
        end else begin
          word_q <= data_q[c-1];
        end
      end
    end

    assign data_valid_q[c] = taken_q;
    assign data_q[c] = word_q;
  end

  // FIFO
  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0][SOFT_WIDTH-1:0] fifo_q;
  logic [PW-1:0]                    write_ptr_q;
  logic [PW-1:0]                    read_ptr_q;
  logic                             fifo_clk;

  assign fifo_write = data_valid_q[COLUMNS-1];
  assign fifo_pop = port_rst_n & (fifo_count_q != '0) & (~soft_valid | soft_ready);

  clock_gate u_fifo_gate (
    .clk        (clk),
    .enable     (fifo_write | fifo_pop | reset),
    .test_enable(scan_en),
    .gated_clk  (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (reset) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      fifo_count_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + PW'(fifo_write);
      read_ptr_q <= read_ptr_q + PW'(fifo_pop);
      fifo_count_q <= fifo_count_q + ($clog2(DEPTH+1))'(fifo_write) - ($clog2(DEPTH+1))'(fifo_pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [SOFT_WIDTH-1:0] entry_q;
    logic                  entry_clk;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (fifo_write && write_ptr_q == PW'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= data_q[COLUMNS-1];
    end

    assign fifo_q[i] = entry_q;
  end

  // Output port
  logic soft_valid_clk;
  logic soft_data_clk;

  clock_gate u_soft_valid_gate (
    .clk        (clk),
    .enable     (fifo_pop | soft_valid | ~port_rst_n),
    .test_enable(scan_en),
    .gated_clk  (soft_valid_clk)
  );

  always_ff @(posedge soft_valid_clk) begin
    if (!port_rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= fifo_pop | (soft_valid & ~soft_ready);
    end
  end

  clock_gate u_soft_data_gate (
    .clk        (clk),
    .enable     (fifo_pop),
    .test_enable(scan_en),
    .gated_clk  (soft_data_clk)
  );

  always_ff @(posedge soft_data_clk) begin
    soft_data <= fifo_q[read_ptr_q];
  end

  // Return count: the slot is read out with its last word in the FIFO
  logic       [6:0] return_count_q;
  logic             return_slot_q;
  logic             slot_end;
  logic             return_clk;
  logic             drained_clk;

  assign slot_end = fifo_write && return_count_q == 7'(SLOT_WORDS - 1);

  clock_gate u_return_gate (
    .clk        (clk),
    .enable     (fifo_write | reset),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (reset) begin
      return_count_q <= '0;
      return_slot_q <= 1'b0;
    end else begin
      return_count_q <= return_count_q + 7'd1;
      return_slot_q <= return_slot_q ^ slot_end;
    end
  end

  clock_gate u_drained_gate (
    .clk        (clk),
    .enable     (slot_end | drained | reset),
    .test_enable(scan_en),
    .gated_clk  (drained_clk)
  );

  always_ff @(posedge drained_clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= slot_end;
    end
  end

  always_ff @(posedge drained_clk) begin
    drained_slot <= return_slot_q;
  end

endmodule

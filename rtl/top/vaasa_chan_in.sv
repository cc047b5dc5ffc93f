// Channel input. The port end counts the words of each matrix and holds
// one credit per free H set, so chan_ready can fall before a word would
// have nowhere to go. The set end packs three 64-bit words into two
// 96-bit set words and writes them into the set that is being filled.
module vaasa_chan_in
  import vaasa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // channel port
  input  logic        chan_valid,
  input  logic [63:0] chan_data,
  output logic        chan_ready,

  // set written and set released
  output logic [1:0]  set_full,
  input  logic        set_free,
  input  logic        set_free_index,

  // set word write, registered with the data by the set's address flops
  output logic        write,
  output logic        write_set,
  output logic [7:0]  write_addr,
  output logic [95:0] write_data
);

  localparam int MATRIX_WORDS = 384;
  localparam int SET_WORDS = 256;

  logic reset;
  assign reset = ~rst_n;

  // Port end
  logic        ready_q;
  logic        ready_d;
  logic        take;
  logic        take_q;
  logic [63:0] port_data_q;
  logic [8:0]  word_q;
  logic [1:0]  credit_q;
  logic [1:0]  credit_d;
  logic        matrix_end;
  logic        free_q;
  logic        ready_clk;
  logic        take_clk;
  logic        port_data_clk;
  logic        count_clk;
  logic        free_clk;

  assign take = chan_valid & ready_q;
  assign matrix_end = take && word_q == 9'(MATRIX_WORDS - 1);
  assign credit_d = credit_q - 2'(matrix_end) + 2'(free_q);
  assign ready_d = port_rst_n & (credit_d != 2'd0);
  assign chan_ready = ready_q;

  clock_gate u_ready_gate (
    .clk        (clk),
    .enable     (ready_q | ready_d | ~port_rst_n),
    .test_enable(scan_en),
    .gated_clk  (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  // set release from the spine centre, taken into a flop first
  clock_gate u_free_gate (
    .clk        (clk),
    .enable     (set_free | free_q | reset),
    .test_enable(scan_en),
    .gated_clk  (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (reset) begin
      free_q <= 1'b0;
    end else begin
      free_q <= set_free;
    end
  end

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (take | free_q | reset),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      word_q <= '0;
      credit_q <= 2'd2;
    end else begin
      credit_q <= credit_d;
      if (matrix_end) begin
        word_q <= '0;
      end else if (take) begin
        word_q <= word_q + 9'd1;
      end
    end
  end

  clock_gate u_take_gate (
    .clk        (clk),
    .enable     (take | take_q | reset),
    .test_enable(scan_en),
    .gated_clk  (take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (reset) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take;
    end
  end

  clock_gate u_port_data_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    port_data_q <= chan_data;
  end

  // Set end
  // The landing flops sit beside the H sets, at the far end of the run
  // down from the north edge.
  logic        land_valid_q;
  logic [63:0] land_q;
  logic        land_valid_clk;
  logic        land_clk;

  clock_gate u_land_valid_gate (
    .clk        (clk),
    .enable     (take_q | land_valid_q | reset),
    .test_enable(scan_en),
    .gated_clk  (land_valid_clk)
  );

  always_ff @(posedge land_valid_clk) begin
    if (reset) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= take_q;
    end
  end

  clock_gate u_land_gate (
    .clk        (clk),
    .enable     (take_q),
    .test_enable(scan_en),
    .gated_clk  (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_q <= port_data_q;
  end

  // Packing
  // Phase 0 holds a whole word in the low two thirds of the set word.
  // Phase 1 completes it and keeps its own upper half, which opens the
  // next set word in phase 2.
  logic [1:0]  phase_q;
  logic [7:0]  addr_q;
  logic        fill_q;
  logic        word_done;
  logic        set_done;
  logic        phase_clk;
  logic        low_clk;
  logic        high_clk;
  logic        hold_clk;
  logic [31:0] hold_q;

  assign word_done = land_valid_q && phase_q != 2'd0;
  assign set_done = land_valid_q && phase_q == 2'd2 && addr_q == 8'(SET_WORDS - 1);

  clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (land_valid_q | reset),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (reset) begin
      phase_q <= '0;
      addr_q <= '0;
      fill_q <= 1'b0;
    end else begin
      phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
      if (word_done) begin
        addr_q <= addr_q + 8'd1;
      end
      fill_q <= fill_q ^ set_done;
    end
  end

  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (land_valid_q && phase_q != 2'd1),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (phase_q == 2'd0) begin
      write_data[63:0] <= land_q;
    end else begin
      write_data[63:0] <= {land_q[31:0], hold_q};
    end
  end

  clock_gate u_high_gate (
    .clk        (clk),
    .enable     (land_valid_q && phase_q != 2'd0),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (phase_q == 2'd1) begin
      write_data[95:64] <= land_q[31:0];
    end else begin
      write_data[95:64] <= land_q[63:32];
    end
  end

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (land_valid_q && phase_q == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= land_q[63:32];
  end

  assign write = word_done;
  assign write_set = fill_q;
  assign write_addr = addr_q;

  // Set state
  // A set is full from its last word until its group's last slice has been
  // read. Sets fill in turn, so no matrix can land in a full set: the port
  // end holds a credit only for a released set.
  logic set_clk;

  clock_gate u_set_gate (
    .clk        (clk),
    .enable     (set_done | set_free | reset),
    .test_enable(scan_en),
    .gated_clk  (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (reset) begin
      set_full <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (set_done && fill_q == 1'(s)) begin
          set_full[s] <= 1'b1;
        end else if (set_free && set_free_index == 1'(s)) begin
          set_full[s] <= 1'b0;
        end
      end
    end
  end

endmodule

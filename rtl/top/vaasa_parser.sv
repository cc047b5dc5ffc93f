// Input parser. Words from the observation port pass a two-word skid buffer
// and are decoded one a cycle: configuration packets update the staging
// copy, an OBSERVATION packet commits it and fills the free observation set,
// and anything else is skipped with its payload. After a commit no header
// is taken until the copy has been written into the group's bank in every
// tile, which waits until the group that last used the bank has finished.
module vaasa_parser
  import vaasa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // observation port
  input  logic        obs_valid,
  input  logic [63:0] obs_data,
  output logic        obs_ready,

  // observation set writes
  output logic        obs_write,
  output logic        obs_write_set,
  output logic        obs_write_half,
  output logic [7:0]  obs_write_addr,
  output logic [63:0] obs_write_data,

  // observation set state
  output logic        obs_filled,
  output logic        obs_filled_set,
  input  logic        obs_loaded,
  input  logic        obs_loaded_set,

  // a group has finished its last denoiser job
  input  logic        bank_done,

  // configuration writes to the tiles
  output logic        cfg_valid,
  output logic        cfg_bank,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic        cfg_written,
  output logic        cfg_written_bank
);

  localparam logic [7:0] TYPE_MODULATION = 8'h01;
  localparam logic [7:0] TYPE_VARIANCE = 8'h02;
  localparam logic [7:0] TYPE_GAIN = 8'h03;
  localparam logic [7:0] TYPE_TAG = 8'h04;
  localparam logic [7:0] TYPE_OBSERVATION = 8'h10;
  localparam int GAIN_WORDS = 8;
  localparam int GAIN_ENTRIES = 32;
  localparam int OBS_WORDS = 512;
  localparam int CFG_WORDS = 3 + GAIN_ENTRIES;

  typedef enum logic [1:0] {
    HEADER,
    GAIN,
    OBSERVATION,
    SKIP
  } parse_state_t;

  logic reset;
  assign reset = ~rst_n;

  // Port registers
  // obs_valid and obs_data go straight into flops. They load only while
  // ready is high, and took_q marks the cycles in which they did, so the
  // captured valid needs no reset of its own.
  logic        ready_q;
  logic        ready_d;
  logic        took_q;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        push;
  logic        ready_clk;
  logic        took_clk;
  logic        in_clk;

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

  clock_gate u_took_gate (
    .clk        (clk),
    .enable     (ready_q | took_q | reset),
    .test_enable(scan_en),
    .gated_clk  (took_clk)
  );

  always_ff @(posedge took_clk) begin
    if (reset) begin
      took_q <= 1'b0;
    end else begin
      took_q <= ready_q;
    end
  end

  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (ready_q),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_valid_q <= obs_valid;
    in_data_q <= obs_data;
  end

  assign push = took_q & in_valid_q;
  assign obs_ready = ready_q;

  // Skid buffer
  // The oldest word always sits in head_q, so the decode reads a flop and
  // not a multiplexer.
  logic [63:0] head_q;
  logic [63:0] tail_q;
  logic [1:0]  count_q;
  logic [1:0]  count_d;
  logic        pop;
  logic        head_valid;
  logic        head_load;
  logic        tail_load;
  logic        count_clk;
  logic        head_clk;
  logic        tail_clk;

  assign head_valid = count_q != 2'd0;
  assign count_d = count_q + 2'(push) - 2'(pop);

  // Ready is set for the next cycle assuming that a word arrives at this
  // edge whenever ready is high now, because obs_valid is not looked at.
  assign ready_d = port_rst_n & ((count_d + 2'(ready_q)) <= 2'd1);

  // head_q takes the incoming word when it would be the oldest, else the tail
  assign head_load = (pop & (push | count_q == 2'd2)) | (push & ~head_valid);
  assign tail_load = push & (count_q == 2'd2 || (count_q == 2'd1 && !pop));

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (push | pop | reset),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_d;
    end
  end

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (count_q == 2'd2) ? tail_q : in_data_q;
  end

  clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (tail_load),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_q <= in_data_q;
  end

  // Header decode
  logic [7:0]  head_type;
  logic [15:0] head_length;
  logic        is_modulation;
  logic        is_variance;
  logic        is_gain;
  logic        is_tag;
  logic        is_observation;
  logic        is_known;

  assign head_type = head_q[63:56];
  assign head_length = head_q[47:32];
  assign is_modulation = head_type == TYPE_MODULATION && head_length == 16'd0;
  assign is_variance = head_type == TYPE_VARIANCE && head_length == 16'd0;
  assign is_gain = head_type == TYPE_GAIN && head_length == 16'(GAIN_WORDS);
  assign is_tag = head_type == TYPE_TAG && head_length == 16'd0;
  assign is_observation = head_type == TYPE_OBSERVATION && head_length == 16'(OBS_WORDS);
  assign is_known = is_modulation | is_variance | is_gain | is_tag | is_observation;

  // Parse state
  parse_state_t state_q;
  parse_state_t state_d;
  logic [15:0]  remaining_q;
  logic [15:0]  remaining_d;
  logic [8:0]   word_q;
  logic         group_q;
  logic         commit_pending_q;
  logic   [1:0] obs_busy_q;
  logic         in_header;
  logic         header_hold;
  logic         take_header;
  logic         take_payload;
  logic         commit;
  logic         last_payload;
  logic         obs_last;
  logic         state_clk;
  logic         word_clk;

  assign in_header = state_q == HEADER;
  assign header_hold = commit_pending_q | (is_observation & obs_busy_q[group_q]);
  assign take_header = in_header & head_valid & ~header_hold;
  assign take_payload = ~in_header & head_valid;
  assign pop = take_header | take_payload;
  assign commit = take_header & is_observation;
  assign last_payload = remaining_q == 16'd1;
  assign obs_last = take_payload && state_q == OBSERVATION && last_payload;

  always_comb begin
    state_d = state_q;
    remaining_d = remaining_q;
    if (take_header) begin
      remaining_d = head_length;
      if (is_gain) begin
        state_d = GAIN;
      end else if (is_observation) begin
        state_d = OBSERVATION;
      end else if (!is_known && head_length != 16'd0) begin
        state_d = SKIP;
      end
    end else if (take_payload) begin
      remaining_d = remaining_q - 16'd1;
      if (last_payload) begin
        state_d = HEADER;
      end
    end
  end

  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (pop | reset),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      state_q <= HEADER;
      remaining_q <= '0;
    end else begin
      state_q <= state_d;
      remaining_q <= remaining_d;
    end
  end

  // payload word index within a GAIN or OBSERVATION packet
  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (take_header) begin
      word_q <= '0;
    end else begin
      word_q <= word_q + 9'd1;
    end
  end

  // Staging copy
  logic [31:0]                                modulation_q;
  logic [VAR_WIDTH-1:0]                       sigma2_q;
  logic [VAR_WIDTH-1:0]                       tau_q;
  logic [TAG_WIDTH-1:0]                       tag_q;
  logic [GAIN_ENTRIES-1:0][GAIN_WIDTH-1:0]    gain_q;
  logic                                       modulation_clk;
  logic                                       variance_clk;
  logic                                       tag_clk;

  clock_gate u_modulation_gate (
    .clk        (clk),
    .enable     ((take_header & is_modulation) | reset),
    .test_enable(scan_en),
    .gated_clk  (modulation_clk)
  );

  always_ff @(posedge modulation_clk) begin
    if (reset) begin
      modulation_q <= '0;
    end else begin
      modulation_q <= head_q[31:0];
    end
  end

  clock_gate u_variance_gate (
    .clk        (clk),
    .enable     ((take_header & is_variance) | reset),
    .test_enable(scan_en),
    .gated_clk  (variance_clk)
  );

  always_ff @(posedge variance_clk) begin
    if (reset) begin
      sigma2_q <= '0;
      tau_q <= '0;
    end else begin
      sigma2_q <= head_q[15:0];
      tau_q <= head_q[31:16];
    end
  end

  clock_gate u_tag_gate (
    .clk        (clk),
    .enable     ((take_header & is_tag) | reset),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (reset) begin
      tag_q <= '0;
    end else begin
      tag_q <= head_q[TAG_WIDTH-1:0];
    end
  end

  // gain payload word w holds entries 4w to 4w+3
  for (genvar w = 0; w < GAIN_WORDS; w++) begin : g_gain
    logic [3:0][GAIN_WIDTH-1:0] entry_q;
    logic                       gain_clk;

    clock_gate u_gain_gate (
      .clk        (clk),
      .enable     ((take_payload && state_q == GAIN && word_q[2:0] == 3'(w)) | reset),
      .test_enable(scan_en),
      .gated_clk  (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      for (int j = 0; j < 4; j++) begin
        if (reset) begin
          entry_q[j] <= '0;
        end else begin
          entry_q[j] <= head_q[16*j+:GAIN_WIDTH];
        end
      end
    end

    assign gain_q[4*w+:4] = entry_q;
  end

  // Observation sets
  // group_q is the parity of the next OBSERVATION packet, which is also the
  // observation set and the configuration bank of its group.
  logic obs_write_d;
  logic set_clk;
  logic obs_clk;
  logic filled_clk;

  clock_gate u_set_gate (
    .clk        (clk),
    .enable     (commit | obs_loaded | reset),
    .test_enable(scan_en),
    .gated_clk  (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (reset) begin
      group_q <= 1'b0;
      obs_busy_q <= '0;
    end else begin
      group_q <= group_q ^ commit;
      for (int s = 0; s < 2; s++) begin
        if (commit && group_q == 1'(s)) begin
          obs_busy_q[s] <= 1'b1;
        end else if (obs_loaded && obs_loaded_set == 1'(s)) begin
          obs_busy_q[s] <= 1'b0;
        end
      end
    end
  end

  assign obs_write_d = take_payload && state_q == OBSERVATION;

  clock_gate u_obs_gate (
    .clk        (clk),
    .enable     (obs_write_d | obs_write | reset),
    .test_enable(scan_en),
    .gated_clk  (obs_clk)
  );

  always_ff @(posedge obs_clk) begin
    if (reset) begin
      obs_write <= 1'b0;
    end else begin
      obs_write <= obs_write_d;
    end
  end

  // payload word w goes to half w mod 2 at address w div 2
  logic obs_data_clk;

  clock_gate u_obs_data_gate (
    .clk        (clk),
    .enable     (obs_write_d),
    .test_enable(scan_en),
    .gated_clk  (obs_data_clk)
  );

  always_ff @(posedge obs_data_clk) begin
    obs_write_set <= ~group_q;
    obs_write_half <= word_q[0];
    obs_write_addr <= word_q[8:1];
    obs_write_data <= head_q;
  end

  clock_gate u_filled_gate (
    .clk        (clk),
    .enable     (obs_last | obs_filled | reset),
    .test_enable(scan_en),
    .gated_clk  (filled_clk)
  );

  always_ff @(posedge filled_clk) begin
    if (reset) begin
      obs_filled <= 1'b0;
    end else begin
      obs_filled <= obs_last;
    end
  end

  always_ff @(posedge filled_clk) begin
    obs_filled_set <= ~group_q;
  end

  // Bank state
  // bank_done arrives from the far end of the spine and is taken into a
  // flop before any logic. Groups finish in order, so a toggling pointer
  // names the bank that the finishing group used.
  logic       bank_done_q;
  logic       done_ptr_q;
  logic [1:0] bank_busy_q;
  logic       commit_bank_q;
  logic [5:0] cfg_index_q;
  logic       cfg_writing;
  logic       cfg_last;
  logic       bank_done_clk;
  logic       bank_clk;

  clock_gate u_bank_done_gate (
    .clk        (clk),
    .enable     (bank_done | bank_done_q | reset),
    .test_enable(scan_en),
    .gated_clk  (bank_done_clk)
  );

  always_ff @(posedge bank_done_clk) begin
    if (reset) begin
      bank_done_q <= 1'b0;
    end else begin
      bank_done_q <= bank_done;
    end
  end

  assign cfg_writing = commit_pending_q & ~bank_busy_q[commit_bank_q];
  assign cfg_last = cfg_writing && cfg_index_q == 6'(CFG_WORDS - 1);

  clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (commit | cfg_writing | bank_done_q | reset),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      commit_pending_q <= 1'b0;
      commit_bank_q <= 1'b0;
      cfg_index_q <= '0;
      done_ptr_q <= 1'b0;
      bank_busy_q <= '0;
    end else begin
      if (commit) begin
        commit_pending_q <= 1'b1;
        commit_bank_q <= group_q;
        cfg_index_q <= '0;
      end else if (cfg_last) begin
        commit_pending_q <= 1'b0;
      end else if (cfg_writing) begin
        cfg_index_q <= cfg_index_q + 6'd1;
      end

      done_ptr_q <= done_ptr_q ^ bank_done_q;
      for (int b = 0; b < 2; b++) begin
        if (cfg_last && commit_bank_q == 1'(b)) begin
          bank_busy_q[b] <= 1'b1;
        end else if (bank_done_q && done_ptr_q == 1'(b)) begin
          bank_busy_q[b] <= 1'b0;
        end
      end
    end
  end

  // Configuration writes
  // Fields 0 to 2, then the gain table at addresses 32 to 63. The staging
  // copy cannot change until the last word has left, since no header is
  // taken meanwhile.
  logic [5:0]  cfg_addr_d;
  logic [31:0] cfg_data_d;
  logic [4:0]  gain_index;

  assign gain_index = 5'(cfg_index_q - 6'd3);

  always_comb begin
    cfg_addr_d = cfg_index_q;
    cfg_data_d = 32'(gain_q[gain_index]);
    case (cfg_index_q)
      6'd0: cfg_data_d = modulation_q;
      6'd1: cfg_data_d = {tau_q, sigma2_q};
      6'd2: cfg_data_d = 32'(tag_q);
      default: cfg_addr_d = 6'(cfg_index_q + 6'd29);
    endcase
  end

  // Two stages to the tiles: the first beside the parser, the second a
  // relay near the spine centre, from where every tile pin is in reach.
  logic        send_valid_q;
  logic        send_bank_q;
  logic [5:0]  send_addr_q;
  logic [31:0] send_data_q;
  logic        send_last_q;
  logic        cfg_last_q;
  logic        send_valid_clk;
  logic        send_data_clk;
  logic        relay_valid_clk;
  logic        relay_data_clk;

  clock_gate u_send_valid_gate (
    .clk        (clk),
    .enable     (cfg_writing | send_valid_q | reset),
    .test_enable(scan_en),
    .gated_clk  (send_valid_clk)
  );

  always_ff @(posedge send_valid_clk) begin
    if (reset) begin
      send_valid_q <= 1'b0;
      send_last_q <= 1'b0;
    end else begin
      send_valid_q <= cfg_writing;
      send_last_q <= cfg_last;
    end
  end

  clock_gate u_send_data_gate (
    .clk        (clk),
    .enable     (cfg_writing),
    .test_enable(scan_en),
    .gated_clk  (send_data_clk)
  );

  always_ff @(posedge send_data_clk) begin
    send_bank_q <= commit_bank_q;
    send_addr_q <= cfg_addr_d;
    send_data_q <= cfg_data_d;
  end

  clock_gate u_relay_valid_gate (
    .clk        (clk),
    .enable     (send_valid_q | cfg_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (relay_valid_clk)
  );

  always_ff @(posedge relay_valid_clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
      cfg_last_q <= 1'b0;
    end else begin
      cfg_valid <= send_valid_q;
      cfg_last_q <= send_last_q;
    end
  end

  clock_gate u_relay_data_gate (
    .clk        (clk),
    .enable     (send_valid_q),
    .test_enable(scan_en),
    .gated_clk  (relay_data_clk)
  );

  always_ff @(posedge relay_data_clk) begin
    cfg_bank <= send_bank_q;
    cfg_addr <= send_addr_q;
    cfg_data <= send_data_q;
  end

  // bank written, reported once the last word is at the tile pins
  assign cfg_written = cfg_last_q;
  assign cfg_written_bank = cfg_bank;

endmodule

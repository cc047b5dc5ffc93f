// Assertions of the Z accumulators, bound into every tile_accumulators
module tile_accumulators_checks
  import vaasa_pkg::*;
  import tile_pkg::*;
(
  input logic           clk,
  input logic           reset,
  input logic           add_valid,
  input slice_control_t control,
  input logic           drain_active,
  input logic [2:0]     drain_pair
);

  localparam int PAIRS = LAYERS / 2;

  // Armed by the first reset, so that a random start state is never judged.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // The pair positions assume that the ring stands still from the end of the
  // pass until the last pair is read. At L = 4 the next Z pass may turn it in
  // the very cycle of that read, which still sees the old contents.
  ring_still: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    add_valid && control.init[0] && drain_active |-> drain_pair == 3'(PAIRS - 1));

  // Accumulator reuse check. A layer closes with its row-63 product, and its
  // pair must be read after that and before a row-0 product starts it again.
  logic [10:0]       check_entry;
  logic [10:0]       check_start;
  logic [LAYERS-1:0] check_unread;

  assign check_start = (control.init[0] && control.base == 4'd0) ? 11'd0 : check_entry;

  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      check_unread <= '0;
    end else begin
      if (add_valid) begin
        for (int l = 0; l < LANES; l++) begin
          if (check_start + 11'(l) < 11'(LAYERS)) begin
            layer_start: assert (!armed || !check_unread[check_start[3:0] + 4'(l)])
              else $error("accumulator of layer %0d started before its writeback", check_start[3:0] + 4'(l));
          end
          if (check_start + 11'(l) >= 11'(ENTRIES - LAYERS) && check_start + 11'(l) < 11'(ENTRIES)) begin
            check_unread[check_start[3:0] + 4'(l)] <= 1'b1;
          end
        end
        check_entry <= check_start + 11'(LANES);
      end
      if (drain_active) begin
        pair_read: assert (!armed || (check_unread[2 * drain_pair] && check_unread[2 * drain_pair + 1]))
          else $error("layer pair %0d read before its last product", drain_pair);
        check_unread[2 * drain_pair] <= 1'b0;
        check_unread[2 * drain_pair + 1] <= 1'b0;
      end
    end
  end

endmodule

bind tile_accumulators tile_accumulators_checks u_checks (.*);

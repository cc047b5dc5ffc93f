// Assertions of the observation and residual feeder, bound into vaasa_rfeed
module vaasa_rfeed_checks
  import vaasa_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic [TILES-1:0]      y_write,
  input logic [TILES-1:0]      resid_read,
  input logic [TILES-1:0][6:0] resid_read_addr,
  input logic [TILES-1:0][6:0] resid_write_addr,
  input logic [TILES-1:0]      rw_valid_q,
  input logic [1:0]            load_read,
  input logic                  obs_write,
  input logic                  obs_write_set,
  input logic                  loading,
  input logic                  collide
);

  // Armed by the first reset, so that a random start state is never judged.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // y load writes held back by a read of the same word, printed as a
  // figure so that a run shows whether it met the case at all
  int held_writes = 0;

  always @(posedge clk) begin
    if (reset === 1'b0 && armed && loading === 1'b1 && collide === 1'b1) begin
      held_writes++;
    end
  end

  final begin
    $display("FIGURE y_load_writes_held %0d", held_writes);
    if ($test$plusargs("test=collision") && held_writes == 0) begin
      $error("the collision run held back no y load write");
    end
  end

  // residual macros
  for (genvar t = 0; t < TILES; t++) begin : g_resid
    y_read_collision: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
      !(y_write[t] && resid_read[t] && resid_read_addr[t] == resid_write_addr[t]))
      else $error("y load writes residual word %0d of tile %0d in the cycle it is read", resid_write_addr[t], t);

    write_port_collision: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
      !(y_write[t] && rw_valid_q[t]))
      else $error("y load and r write-back meet on the residual macro of tile %0d", t);
  end

  // observation sets
  for (genvar s = 0; s < 2; s++) begin : g_obs_set
    obs_set_access: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
      !(load_read[s] && obs_write && obs_write_set == 1'(s)))
      else $error("observation set %0d written and loaded in one cycle", s);
  end

endmodule

bind vaasa_rfeed vaasa_rfeed_checks u_checks (
  .clk             (clk),
  .reset           (reset),
  .y_write         ({g_resid[7].y_write, g_resid[6].y_write, g_resid[5].y_write, g_resid[4].y_write,
                     g_resid[3].y_write, g_resid[2].y_write, g_resid[1].y_write, g_resid[0].y_write}),
  .resid_read      (resid_read),
  .resid_read_addr (resid_read_addr),
  .resid_write_addr(resid_write_addr),
  .rw_valid_q      (rw_valid_q),
  .load_read       ({g_obs_set[1].load_read, g_obs_set[0].load_read}),
  .obs_write       (obs_write),
  .obs_write_set   (obs_write_set),
  .loading         (loading_q),
  .collide         (collide)
);

`timescale 1ns/1ps

// CONTEXT CACHE
module qps_ctx_cache_bounds #(
  parameter int SLOTS = 8,
  parameter int SLOT_BITS = 3
) (
  input logic                 clk,
  input logic                 rst,
  input logic [SLOT_BITS-1:0] done_head
);

  // Shows in the log that the bind found its target
  initial $display("index bounds on %m");

  // The reset is taken as active while it is unknown, so the assertion
  // waits for the first synchronized reset.
  done_queue_index: assert property (@(posedge clk) disable iff (rst !== 1'b0) done_head < SLOTS)
    else $error("index out of range: done_queue[done_head] with done_head = %0d, last entry %0d", done_head, SLOTS - 1);

endmodule

// COMPLETION ENGINE
module qps_cmp_engine_bounds #(
  parameter int MACRO_ENTRIES = 3,
  parameter int CQN_ENTRIES = 3,
  parameter int STATE_ENTRIES = 3
) (
  input logic       clk,
  input logic       rst,
  input logic [1:0] write_entry
);

  initial $display("index bounds on %m");

  entry_macro_index: assert property (@(posedge clk) disable iff (rst !== 1'b0) write_entry < MACRO_ENTRIES)
    else $error("index out of range: entry_macro[write_entry] with write_entry = %0d, last entry %0d", write_entry, MACRO_ENTRIES - 1);

  buffer_cqn_index: assert property (@(posedge clk) disable iff (rst !== 1'b0) write_entry < CQN_ENTRIES)
    else $error("index out of range: buffer_cqn[write_entry] with write_entry = %0d, last entry %0d", write_entry, CQN_ENTRIES - 1);

  buffer_state_index: assert property (@(posedge clk) disable iff (rst !== 1'b0) write_entry < STATE_ENTRIES)
    else $error("index out of range: buffer_state[write_entry] with write_entry = %0d, last entry %0d", write_entry, STATE_ENTRIES - 1);

endmodule

// BINDINGS
bind qps_ctx_cache qps_ctx_cache_bounds #(
  .SLOTS     ($size(done_queue)),
  .SLOT_BITS (SLOT_BITS)
) u_index_bounds (
  .clk       (clk),
  .rst       (rst),
  .done_head (done_head)
);

bind qps_cmp_engine qps_cmp_engine_bounds #(
  .MACRO_ENTRIES ($bits(entry_macro)),
  .CQN_ENTRIES   ($size(buffer_cqn)),
  .STATE_ENTRIES ($size(buffer_state))
) u_index_bounds (
  .clk         (clk),
  .rst         (rst),
  .write_entry (write_entry)
);

// Select order proof bench

// Issue select alone, with every entry field, room term and rename outcome free in every cycle
module select_order_proof
  import heathfield_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic [ENTRIES-1:0] entry_valid,
  input logic [ENTRIES-1:0][SEQ_BITS-1:0] entry_seq,
  input logic [ENTRIES-1:0] entry_dst_valid,
  input logic [ENTRIES-1:0][REG_BITS-1:0] entry_dst,
  input logic [ENTRIES-1:0] entry_dst_bank,
  input logic [ENTRIES-1:0][SOURCES-1:0] entry_source_valid,
  input logic [ENTRIES-1:0][SOURCES-1:0][REG_BITS-1:0] entry_source,
  input logic [ENTRIES-1:0][SOURCES-1:0] entry_source_bank,
  input logic [ENTRIES-1:0] entry_memory,
  input logic [ENTRIES-1:0] entry_parked,
  input logic [ENTRIES-1:0][WARP_ENTRIES-1:0] entry_older,
  input logic [ENTRIES-1:0] entry_blocked,
  input logic collector_room,
  input logic waiting_room,
  input logic collector_free,
  input logic result_free,
  input logic load_free,
  input logic result_room,
  input logic load_room,
  input logic [WARPS-1:0] warp_in_collector,
  input logic [WARPS-1:0] warp_bank_wait,
  input logic in_order,
  input logic rename_go
);
  logic parked_ready;
  logic payload_read;
  logic [ENTRY_BITS-1:0] payload_entry;
  logic rename_valid;
  logic [ENTRY_BITS-1:0] rename_entry;
  logic [WARP_BITS-1:0] rename_warp;
  logic [SEQ_BITS-1:0] rename_seq;
  logic rename_dst_valid;
  logic [REG_BITS-1:0] rename_dst;
  logic rename_dst_bank;
  logic rename_memory;
  logic rename_parked;
  logic [SOURCES-1:0] rename_source_valid;
  logic [SOURCES-1:0][REG_BITS-1:0] rename_source;
  logic [SOURCES-1:0] rename_source_bank;
  logic [SOURCES-1:0][ROW_BITS-1:0] rename_source_row;

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
  end

  issue_select u_select (.*);

endmodule

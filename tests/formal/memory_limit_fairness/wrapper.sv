// Memory limit proof bench, fairness patch

// Issue select and alias table, with the rest of the block and the in-order register as free inputs
module memory_limit_proof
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
  input logic [WARPS-1:0] warp_in_collector,
  input logic [WARPS-1:0] warp_bank_wait,
  input logic go_request,
  input logic in_order,
  input logic wb_valid,
  input logic [TAG_BITS-1:0] wb_tag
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
  logic result_room;
  logic load_room;
  logic rename_go;
  logic [SOURCES-1:0] source_pending;
  logic [SOURCES-1:0][TAG_BITS-1:0] source_tag;
  logic [TAG_BITS-1:0] result_tag;
  logic result_available;
  logic load_available;
  logic results_empty;
  logic bank_write;
  logic bank_write_bank;
  logic [ROW_BITS-1:0] bank_write_row;
  logic result_done;
  logic [WARP_BITS-1:0] result_warp;
  logic [SEQ_BITS-1:0] result_seq;

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
  end

  // Assume the rename outcome of collector control
  // The free collector, waiting limit and park terms are left free as go_request.
  assign rename_go = rename_valid & go_request & (~rename_dst_valid | result_available) & (~(rename_memory & rename_dst_valid) | load_available);

  issue_select u_select (.*);
  register_alias_table u_alias_table (.*);

  // Reach the last entry below the limit with the in-order register held at 1 since reset
  logic in_order_since_reset;

  always_ff @(posedge clock) begin
    in_order_since_reset <= reset | (in_order_since_reset & in_order);
  end

  always_comb begin
    if (started && !reset) begin
      load_at_last_entry_in_order: cover (in_order_since_reset && in_order && rename_valid && rename_dst_valid &&
                                          rename_memory && u_alias_table.memory_count == 4'(MEMORY_RESULT_LIMIT - 1));
    end
  end

endmodule

// Memory limit properties

// Assume at most one chosen entry
// The age bits are free inputs here. The assumption holds when those of a warp's valid entries form an order, which
// this proof does not show.
module select_properties
  import heathfield_pkg::*;
(
  input logic [ENTRIES-1:0] chosen
);

  always_comb begin
    one_chosen: assume ((chosen & (chosen - 1'b1)) == '0);
  end

endmodule

// Hold a load in rename below the memory limit
module alias_table_properties
  import heathfield_pkg::*;
(
  input logic                     reset,
  input logic                     rename_valid,
  input logic                     rename_dst_valid,
  input logic                     rename_memory,
  input logic [3:0]               memory_count,
  input logic [RESULTS-1:0]       valid,
  input logic [RESULTS-1:0]       memory,
  input logic                     free_any,
  input logic [TAG_BITS-1:0]      free_index,
  input logic [RESULTS-1:0]       broadcast_onehot
);

  logic [5:0] memory_entries;

  // Count the valid entries of memory instructions
  always_comb begin
    memory_entries = '0;
    for (int i = 0; i < RESULTS; i++) begin
      memory_entries = memory_entries + 6'(valid[i] & memory[i]);
    end
  end

  // Check the limit, with the invariants that make it inductive
  always_comb begin
    if (!reset) begin
      load_below_limit: assert (!(rename_valid && rename_dst_valid && rename_memory) || memory_count < 4'(MEMORY_RESULT_LIMIT));
      count_within_limit: assert (memory_count <= 4'(MEMORY_RESULT_LIMIT));
      count_matches_entries: assert (6'(memory_count) == memory_entries);
      free_entry_invalid: assert (!free_any || !valid[free_index]);
      one_broadcast: assert ((broadcast_onehot & (broadcast_onehot - 1'b1)) == '0);
    end
  end

  // Reach the limit, to show that the assumptions leave it reachable
  always_comb begin
    if (!reset) begin
      limit_reached: cover (memory_count == 4'(MEMORY_RESULT_LIMIT));
      load_at_last_entry: cover (rename_valid && rename_dst_valid && rename_memory && memory_count == 4'(MEMORY_RESULT_LIMIT - 1));
    end
  end

endmodule

bind issue_select select_properties u_select_properties (.*);
bind register_alias_table alias_table_properties u_alias_table_properties (.*);

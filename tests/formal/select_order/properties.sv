// Select order properties

// The order of the warps stays a strict total order, an eligible warp is always granted, and a warp that waits is
// renamed before the selects of other warps made while it waited are renamed eight times
module select_order_properties
  import heathfield_pkg::*;
(
  input logic                         clock,
  input logic                         reset,
  input logic [WARPS-1:0][WARPS-1:0]  served_before,
  input logic [WARPS-1:0]             warp_eligible,
  input logic [WARPS-1:0]             warp_in_rename,
  input logic [WARPS-1:0]             warp_grant,
  input logic                         select_any,
  input logic                         rename_valid,
  input logic                         rename_go,
  input logic [WARP_BITS-1:0]         rename_warp,
  input logic [ENTRIES-1:0]           oldest
);

  // Assume one oldest eligible entry in each warp with an eligible entry
  // The age bits are free inputs here. The assumption holds when those of a warp's valid entries form an order, which
  // this proof does not show.
  for (genvar w = 0; w < WARPS; w++) begin : age_order
    logic [WARP_ENTRIES-1:0] warp_oldest;
    assign warp_oldest = oldest[w * WARP_ENTRIES +: WARP_ENTRIES];
    always_comb begin
      one_oldest: assume ((warp_oldest & (warp_oldest - 1'b1)) == '0 && (!warp_eligible[w] || warp_oldest != '0));
    end
  end

  logic [WARPS-1:0]      waited;
  logic [WARPS-1:0][3:0] passed_count;
  logic [WARPS-1:0][3:0] ahead_count;

  // Note each warp that is eligible and not in rename, for the select's rename in the next cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      waited <= '0;
    end else begin
      waited <= warp_eligible & ~warp_in_rename;
    end
  end

  // Count the renames of other warps selected while a warp waited, back to zero when the warp is renamed
  always_ff @(posedge clock) begin
    for (int v = 0; v < WARPS; v++) begin
      if (reset) begin
        passed_count[v] <= '0;
      end else if (rename_valid && rename_go) begin
        if (rename_warp == WARP_BITS'(v)) begin
          passed_count[v] <= '0;
        end else if (waited[v]) begin
          passed_count[v] <= passed_count[v] + 1'b1;
        end
      end
    end
  end

  // Count the warps ahead of each warp
  always_comb begin
    for (int v = 0; v < WARPS; v++) begin
      ahead_count[v] = '0;
      for (int w = 0; w < WARPS; w++) begin
        ahead_count[v] = ahead_count[v] + 4'(served_before[w][v]);
      end
    end
  end

  always_comb begin
    if (!reset) begin
      one_grant_at_most: assert ((warp_grant & (warp_grant - 1'b1)) == '0);
      grant_when_eligible: assert (!select_any || warp_grant != '0);
    end
  end

  for (genvar a = 0; a < WARPS; a++) begin : order_of
    for (genvar b = 0; b < WARPS; b++) begin : against
      if (a != b) begin : pair
        always_comb begin
          if (!reset) begin
            order_total: assert (served_before[a][b] != served_before[b][a]);
          end
        end
        for (genvar c = 0; c < WARPS; c++) begin : through
          if (c != a && c != b) begin : triple
            always_comb begin
              if (!reset) begin
                order_transitive: assert (!(served_before[a][b] && served_before[b][c]) || served_before[a][c]);
              end
            end
          end
        end
      end
    end
  end

  for (genvar v = 0; v < WARPS; v++) begin : warp
    always_comb begin
      if (!reset) begin
        passed_before_renamed: assert (5'(passed_count[v]) + 5'(ahead_count[v]) <= 5'(WARPS - 1));
        passer_was_ahead: assert (!(rename_valid && waited[v] && rename_warp != WARP_BITS'(v)) ||
                                  served_before[rename_warp][v]);
      end
    end
  end

  // Reach a warp passed seven times, to show that the bound is tight under these inputs
  always_comb begin
    if (!reset) begin
      passed_seven_times: cover (passed_count[0] == 4'(WARPS - 1));
    end
  end

endmodule

bind issue_select select_order_properties u_select_order_properties (.*);

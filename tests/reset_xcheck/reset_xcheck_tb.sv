// Unknown control outputs after reset

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 2;
  localparam int PACKETS = 24;
  localparam int LANE_LATENCY = 8;
  localparam int LAST_CYCLE = 120;

  // Every input has a defined value from time 0, and every register starts unknown.
  logic clk = 1'b1;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic inst_valid = 1'b0;
  wire inst_ready;
  logic [74:0] inst_data = '0;
  wire [7:0] credit_return;
  wire disp_valid;
  logic disp_ready = 1'b1;
  wire [255:0] disp_a;
  wire [255:0] disp_b;
  wire [255:0] disp_c;
  wire [58:0] disp_ctrl;
  logic wb_valid = 1'b0;
  logic [4:0] wb_tag = '0;
  logic [255:0] wb_data = '0;

  heathfield dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .inst_valid(inst_valid),
    .inst_ready(inst_ready),
    .inst_data(inst_data),
    .credit_return(credit_return),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_a(disp_a),
    .disp_b(disp_b),
    .disp_c(disp_c),
    .disp_ctrl(disp_ctrl),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_data(wb_data)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int sent = 0;
  int dispatched = 0;
  int written_back = 0;
  int credits [8];
  logic [74:0] packet;
  logic [5:0] due_tag [0:15];

  initial begin
    for (int warp = 0; warp < 8; warp++) credits[warp] = 4;
    for (int slot = 0; slot < 16; slot++) due_tag[slot] = '0;
  end

  // Build packet n: two sources in different banks, most with a destination, some memory
  // From the second round on, source A is the destination of the warp's packet of the round before, so
  // some sources wait on a broadcast.
  function automatic logic [74:0] packet_of(input int n);
    logic [4:0] source;
    source = n < 8 ? 5'((n * 6) % 32) : 5'(((n - 8) * 7 + 3) % 32);
    packet_of = '0;
    packet_of[73:71] = 3'(n % 8);
    packet_of[70] = (n % 3) != 2;
    packet_of[69:65] = 5'((n * 7 + 3) % 32);
    packet_of[64] = 1'b1;
    packet_of[63:59] = source;
    packet_of[58] = 1'b1;
    packet_of[57:53] = source ^ 5'd1;
    packet_of[46] = (n % 5) == 4;
    packet_of[45:0] = 46'(n);
  endfunction

  // Report one unknown output
  task automatic unknown_output(input string name, input string value);
    unknown++;
    if (unknown <= 20) $display("reset_xcheck: cycle %0d: %s is unknown (%s)", cycle, name, value);
  endtask

  // Count cycles and release reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 == RESET_CYCLES) begin
      rst_n <= 1'b1;
      $display("reset_xcheck: cycle %0d: rst_n released", cycle + 1);
    end
  end

  // Note the outputs before reset acts, which must be unknown for the start to be unknown
  int unknown_at_start = 0;
  always @(negedge clk) begin
    if (cycle == 0) begin
      unknown_at_start = $isunknown({inst_ready, disp_valid, credit_return});
      $display("reset_xcheck: cycle 0: inst_ready %b, disp_valid %b, credit_return %b before reset acts",
               inst_ready, disp_valid, credit_return);
    end
  end

  // Check the control outputs in every cycle from the first in reset
  always @(negedge clk) begin
    if (cycle >= 1) begin
      checked++;
      if ($isunknown(inst_ready)) unknown_output("inst_ready", $sformatf("%b", inst_ready));
      if ($isunknown(disp_valid)) unknown_output("disp_valid", $sformatf("%b", disp_valid));
      if ($isunknown(credit_return)) unknown_output("credit_return", $sformatf("%b", credit_return));
      if (disp_valid === 1'b1) begin
        if ($isunknown(disp_ctrl[58:51])) unknown_output("disp_ctrl warp, seq or dst_valid", $sformatf("%b", disp_ctrl[58:51]));
        if (disp_ctrl[51] === 1'b1 && $isunknown(disp_ctrl[50:46])) unknown_output("disp_ctrl tag", $sformatf("%b", disp_ctrl[50:46]));
      end
    end
  end

  // Play decode: spend a credit on each packet and take back the returned ones
  always @(posedge clk) begin
    if (inst_valid && inst_ready === 1'b1) begin
      credits[inst_data[73:71]]--;
      sent++;
    end
    for (int warp = 0; warp < 8; warp++) begin
      if (credit_return[warp] === 1'b1) credits[warp]++;
    end
    packet = packet_of(sent);
    if (cycle >= RESET_CYCLES && sent < PACKETS && credits[packet[73:71]] > 0) begin
      inst_valid <= 1'b1;
      inst_data <= packet;
    end else begin
      inst_valid <= 1'b0;
      inst_data <= '0;
    end
  end

  // Play the lanes: return each result a fixed latency after its transfer
  always @(posedge clk) begin
    wb_valid <= 1'b0;
    wb_tag <= '0;
    wb_data <= '0;
    if (due_tag[cycle % 16][5]) begin
      wb_valid <= 1'b1;
      wb_tag <= due_tag[cycle % 16][4:0];
      wb_data <= {8{32'(cycle)}};
      due_tag[cycle % 16] <= '0;
      written_back++;
    end
    if (rst_n && disp_valid === 1'b1 && disp_ready) begin
      dispatched++;
      if (disp_ctrl[51] === 1'b1 && !$isunknown(disp_ctrl[50:46])) begin
        due_tag[(cycle + LANE_LATENCY) % 16] <= {1'b1, disp_ctrl[50:46]};
      end
    end
  end

  // Summarize
  initial begin
    wait (cycle == LAST_CYCLE);
    @(negedge clk);
    $display("reset_xcheck: packets %0d, dispatches %0d, writebacks %0d", sent, dispatched, written_back);
    $display("reset_xcheck: cycles_checked %0d", checked);
    $display("reset_xcheck: unknown_outputs %0d", unknown);
    $display("reset_xcheck: unknown_at_start %0d", unknown_at_start);
    if (!unknown_at_start) begin
      $error("reset_xcheck: FAIL, the control outputs were known before reset, so the start was not unknown");
    end else if (unknown != 0) begin
      $error("reset_xcheck: FAIL, %0d unknown control outputs after reset", unknown);
    end else begin
      $display("reset_xcheck: PASS, no unknown control output in %0d cycles from the first in reset", checked);
    end
    $finish;
  end

endmodule

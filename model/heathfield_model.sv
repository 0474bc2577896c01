// Heathfield-OC reference model

package heathfield_model_pkg;

  // sizes
  localparam int WARPS = 8;
  localparam int REGISTERS = 32;
  localparam int LANES = 8;
  localparam int ENTRIES_PER_WARP = 4;
  localparam int RESULTS = 32;
  localparam int MEMORY_RESULT_LIMIT = 12;
  localparam int TAG_SPAN_LIMIT = 8;

  // payload fields used by the testbench lanes
  localparam int PAYLOAD_A_USED = 43;
  localparam int PAYLOAD_B_USED = 44;
  localparam int PAYLOAD_C_USED = 45;

  // disp_ctrl fields
  function automatic logic [2:0] ctrl_warp(logic [58:0] ctrl);
    return ctrl[58:56];
  endfunction

  function automatic logic [3:0] ctrl_seq(logic [58:0] ctrl);
    return ctrl[55:52];
  endfunction

  function automatic logic ctrl_dst_valid(logic [58:0] ctrl);
    return ctrl[51];
  endfunction

  function automatic logic [4:0] ctrl_tag(logic [58:0] ctrl);
    return ctrl[50:46];
  endfunction

  function automatic logic [45:0] ctrl_payload(logic [58:0] ctrl);
    return ctrl[45:0];
  endfunction

  // configuration packet
  function automatic logic [74:0] configuration_packet(logic [7:0] enable, logic [1:0] hash,
                                                       logic [63:0] filler);
    logic [74:0] packet;
    packet = '0;
    packet[74] = 1'b1;
    packet[73:10] = filler;
    packet[9:8] = hash;
    packet[7:0] = enable;
    return packet;
  endfunction

  // bank of register r of warp w
  function automatic int bank_of(int hash, int warp, int register_number);
    logic [2:0] w;
    logic [4:0] r;
    logic h;
    w = warp[2:0];
    r = register_number[4:0];
    case (hash)
      0: h = 1'b0;
      1: h = w[0];
      2: h = w[2] ^ w[1] ^ w[0];
      default: h = w[2] ^ w[1] ^ w[0] ^ r[4] ^ r[3] ^ r[2] ^ r[1];
    endcase
    return int'(r[0] ^ h);
  endfunction

  // Lane operation, a function of the used operands and the payload. Every
  // instruction gets its own constant from its identifier, so a result taken
  // from the wrong instruction or the wrong operand never matches.
  function automatic logic [255:0] lane_result(logic [255:0] a, logic [255:0] b, logic [255:0] c,
                                               logic [45:0] payload);
    logic [255:0] result;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] k;
    logic [31:0] r;
    for (int lane = 0; lane < LANES; lane++) begin
      x = payload[PAYLOAD_A_USED] ? a[32*lane +: 32] : 32'h0;
      y = payload[PAYLOAD_B_USED] ? b[32*lane +: 32] : 32'h0;
      z = payload[PAYLOAD_C_USED] ? c[32*lane +: 32] : 32'h0;
      k = payload[31:0] * 32'h9e37_79b1 + 32'(lane) * 32'h7f4a_7c15 + {payload[39:32], 24'h0};
      case (payload[42:40])
        3'd0: r = x + y + z;
        3'd1: r = (x ^ y) + {z[15:0], z[31:16]};
        3'd2: r = x - y + {z[30:0], 1'b0};
        3'd3: r = {x[23:0], x[31:24]} ^ y ^ z;
        3'd4: r = x + {y[27:0], y[31:28]} - z;
        3'd5: r = (x & 32'h0f0f_0f0f) + (y | 32'h1010_0101) + (z ^ 32'h5555_aaaa);
        3'd6: r = x ^ (y + z);
        default: r = {x[0], x[31:1]} + y + {z[7:0], z[31:8]};
      endcase
      result[32*lane +: 32] = r + k;
    end
    return result;
  endfunction

  // xorshift generator, the same in every simulator
  class heathfield_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in lo to hi inclusive
    function int range(int lo, int hi);
      logic [63:0] value;
      value = next();
      if (hi <= lo) return lo;
      return lo + int'(value[62:32] % 31'(hi - lo + 1));
    endfunction

    // true with a chance of percent in 100
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // one instruction packet and what happens to it
  class heathfield_instruction;
    int unsigned id;
    int warp;
    bit dst_valid;
    int dst;
    bit a_valid;
    int a_reg;
    bit b_valid;
    int b_reg;
    bit c_valid;
    int c_reg;
    bit memory;
    logic [2:0] op;
    logic [7:0] konst;
    int latency;
    bit stream;
    bit no_credit;

    // filled by the model at acceptance
    bit accepted;
    bit kept;
    logic [3:0] seq;
    int unsigned index;
    logic [255:0] a_value;
    logic [255:0] b_value;
    logic [255:0] c_value;
    bit a_known;
    bit b_known;
    bit c_known;
    logic [255:0] result;
    bit result_known;

    // filled by the testbench at the ports
    longint accept_cycle;
    longint appear_cycle;
    longint dispatch_cycle;
    longint writeback_cycle;
    bit discarded;
    bit dispatched;
    bit returned;
    bit gone;
    logic [4:0] tag;
    logic [255:0] wb_data;

    function new(int unsigned id, int warp);
      this.id = id;
      this.warp = warp;
      dst_valid = 0;
      dst = 0;
      a_valid = 0;
      a_reg = 0;
      b_valid = 0;
      b_reg = 0;
      c_valid = 0;
      c_reg = 0;
      memory = 0;
      op = 0;
      konst = 0;
      latency = 8;
      stream = 0;
      no_credit = 0;
      accepted = 0;
      kept = 0;
      seq = 0;
      index = 0;
      a_value = '0;
      b_value = '0;
      c_value = '0;
      a_known = 0;
      b_known = 0;
      c_known = 0;
      result = '0;
      result_known = 0;
      accept_cycle = -1;
      appear_cycle = -1;
      dispatch_cycle = -1;
      writeback_cycle = -1;
      discarded = 0;
      dispatched = 0;
      returned = 0;
      gone = 0;
      tag = 0;
      wb_data = '0;
    endfunction

    function logic [45:0] payload();
      return {c_valid, b_valid, a_valid, op, konst, 32'(id)};
    endfunction

    function logic [74:0] packet();
      return {1'b0, 3'(warp), dst_valid, 5'(dst), a_valid, 5'(a_reg), b_valid, 5'(b_reg),
              c_valid, 5'(c_reg), memory, payload()};
    endfunction

    function string describe();
      string text;
      text = $sformatf("id %0d warp %0d seq %0d", id, warp, seq);
      if (dst_valid) text = {text, $sformatf(" r%0d =", dst)};
      if (a_valid) text = {text, $sformatf(" a:r%0d", a_reg)};
      if (b_valid) text = {text, $sformatf(" b:r%0d", b_reg)};
      if (c_valid) text = {text, $sformatf(" c:r%0d", c_reg)};
      if (memory) text = {text, dst_valid ? " load" : " store"};
      return text;
    endfunction
  endclass

  // Executes each warp's instructions in program order at acceptance, which
  // gives every operand the value that program order gives.
  class heathfield_model;
    logic [255:0] registers[WARPS][REGISTERS];
    bit defined[WARPS][REGISTERS];
    logic [3:0] next_seq[WARPS];
    int unsigned accepted_count[WARPS];
    logic [7:0] warp_enable;
    logic [1:0] hash_select;

    function new();
      for (int w = 0; w < WARPS; w++) begin
        for (int r = 0; r < REGISTERS; r++) begin
          registers[w][r] = '0;
          defined[w][r] = 0;
        end
      end
      reset();
    endfunction

    // Register contents are not reset, but instructions in flight are lost,
    // so every register is undefined afterwards.
    function void reset();
      for (int w = 0; w < WARPS; w++) begin
        next_seq[w] = 0;
        accepted_count[w] = 0;
        for (int r = 0; r < REGISTERS; r++) defined[w][r] = 0;
      end
      warp_enable = 8'hff;
      hash_select = 0;
    endfunction

    // A hash change leaves every register undefined.
    function void configure(logic [7:0] enable, logic [1:0] hash);
      warp_enable = enable;
      if (hash != hash_select) begin
        for (int w = 0; w < WARPS; w++) begin
          for (int r = 0; r < REGISTERS; r++) defined[w][r] = 0;
        end
      end
      hash_select = hash;
    endfunction

    function bit hash_change(logic [1:0] hash);
      return hash != hash_select;
    endfunction

    // Take an accepted instruction packet. Returns 0 when it is dropped.
    function bit accept(heathfield_instruction instruction);
      int w;
      w = instruction.warp;
      instruction.accepted = 1;
      if (instruction.no_credit || !warp_enable[w]) begin
        instruction.kept = 0;
        return 0;
      end
      instruction.kept = 1;
      instruction.seq = next_seq[w];
      instruction.index = accepted_count[w];
      next_seq[w] = next_seq[w] + 4'd1;
      accepted_count[w]++;
      execute(instruction);
      return 1;
    endfunction

    function void execute(heathfield_instruction instruction);
      int w;
      w = instruction.warp;
      instruction.a_known = !instruction.a_valid || defined[w][instruction.a_reg];
      instruction.b_known = !instruction.b_valid || defined[w][instruction.b_reg];
      instruction.c_known = !instruction.c_valid || defined[w][instruction.c_reg];
      instruction.a_value = instruction.a_valid ? registers[w][instruction.a_reg] : '0;
      instruction.b_value = instruction.b_valid ? registers[w][instruction.b_reg] : '0;
      instruction.c_value = instruction.c_valid ? registers[w][instruction.c_reg] : '0;
      instruction.result_known = instruction.a_known && instruction.b_known && instruction.c_known;
      instruction.result = lane_result(instruction.a_value, instruction.b_value,
                                       instruction.c_value, instruction.payload());
      if (instruction.dst_valid) begin
        registers[w][instruction.dst] = instruction.result;
        defined[w][instruction.dst] = instruction.result_known;
      end
    endfunction
  endclass

endpackage

// Hub reference model
package sshub_model;

  import sshub_pkg::*;

  // CRC-16 over header DW0 to DW2, byte 0 first, bit 0 first
  function automatic logic [15:0] crc16(input logic [31:0] dw0, input logic [31:0] dw1,
                                        input logic [31:0] dw2);
    logic [95:0] bits;
    logic [15:0] c;
    logic        f;
    bits = {dw2, dw1, dw0};
    c = 16'hFFFF;
    for (int i = 0; i < 96; i++) begin
      f = bits[i] ^ c[15];
      c = {c[14:0], 1'b0} ^ (f ? 16'h1021 : 16'h0000);
    end
    return ~c;
  endfunction

  // CRC-5 over bits 10:0 of a link control word or link command
  function automatic logic [4:0] crc5(input logic [10:0] value);
    logic [4:0] c;
    logic       f;
    c = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      f = value[i] ^ c[4];
      c = {c[3:0], 1'b0} ^ (f ? 5'h05 : 5'h00);
    end
    return ~c;
  endfunction

  // CRC-32 register step over one payload byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] c, input logic [7:0] value);
    logic [31:0] r;
    logic        f;
    r = c;
    for (int i = 0; i < 8; i++) begin
      f = value[i] ^ r[31];
      r = {r[30:0], 1'b0} ^ (f ? 32'h04C11DB7 : 32'h0);
    end
    return r;
  endfunction

  // CRC-32 field of a payload held in words, byte 0 in bits 7:0
  function automatic logic [31:0] crc32_words(input logic [31:0] words[$], input int unsigned length);
    logic [31:0] c;
    logic [31:0] w;
    c = 32'hFFFFFFFF;
    for (int unsigned i = 0; i < length; i++) begin
      w = words[i / 4];
      c = crc32_byte(c, w[8 * (i % 4) +: 8]);
    end
    return ~c;
  endfunction

  // Scrambler mask for one symbol, advancing eight steps
  function automatic logic [7:0] scramble_mask(inout logic [15:0] s);
    logic [7:0] mask;
    logic       top;
    for (int i = 0; i < 8; i++) begin
      top = s[15];
      mask[i] = top;
      s = {s[14:0], 1'b0} ^ (top ? 16'h0039 : 16'h0000);
    end
    return mask;
  endfunction

  // Scramble or descramble one symbol
  function automatic logic [7:0] scramble_symbol(inout logic [15:0] s, input logic [7:0] value,
                                                 input logic k, input logic in_ts);
    logic [7:0] mask;
    if (k && value == K_COM) begin
      s = 16'hFFFF;
      return value;
    end
    if (k && value == K_SKP)
      return value;
    mask = scramble_mask(s);
    if (k || in_ts)
      return value;
    return value ^ mask;
  endfunction

  // Link control word
  function automatic logic [15:0] lcw(input logic [2:0] seq, input logic delayed,
                                      input logic deferred);
    logic [10:0] low;
    low = {deferred, delayed, 3'b000, 3'b000, seq};
    return {crc5(low), low};
  endfunction

  // DW3 of a header
  function automatic logic [31:0] header_dw3(input logic [31:0] dw0, input logic [31:0] dw1,
                                             input logic [31:0] dw2, input logic [2:0] seq,
                                             input logic delayed, input logic deferred);
    return {lcw(seq, delayed, deferred), crc16(dw0, dw1, dw2)};
  endfunction

  // Header checks seen by a receiver
  function automatic logic header_crc_ok(input logic [31:0] dw0, input logic [31:0] dw1,
                                         input logic [31:0] dw2, input logic [31:0] dw3);
    logic [15:0] control;
    control = dw3[31:16];
    return (dw3[15:0] == crc16(dw0, dw1, dw2)) && (control[15:11] == crc5(control[10:0]));
  endfunction

  // Link command word
  function automatic logic [15:0] link_command(input logic [3:0] kind, input logic [2:0] index);
    logic [10:0] low;
    low = {kind, 4'b0000, index};
    return {crc5(low), low};
  endfunction

  function automatic logic [31:0] link_command_word(input logic [3:0] kind, input logic [2:0] index);
    logic [15:0] command;
    command = link_command(kind, index);
    return {command, command};
  endfunction

  // Parse a link command word
  function automatic logic parse_link_command(input logic [31:0] word, output logic [3:0] kind,
                                              output logic [2:0] index);
    logic [15:0] command;
    command = word[15:0];
    kind = command[10:7];
    index = command[2:0];
    return (word[31:16] == command) && (command[15:11] == crc5(command[10:0])) &&
           (command[6:3] == 4'b0000);
  endfunction

  // Header fields
  function automatic logic [4:0] header_type(input logic [31:0] dw0);
    return dw0[4:0];
  endfunction

  function automatic logic [31:0] make_dw0(input logic [4:0] kind, input logic [19:0] route,
                                           input logic [6:0] address);
    return {address, route, kind};
  endfunction

  // Routing of a downstream header
  typedef enum int {
    DEST_DROP,
    DEST_HUB,
    DEST_PORT,
    DEST_ALL_U0
  } dest_e;

  function automatic dest_e route(input logic [31:0] dw0, input logic depth_valid,
                                  input logic [2:0] hub_depth, output int port);
    logic [3:0] hop;
    port = 0;
    case (header_type(dw0))
      TYPE_ITP: return DEST_ALL_U0;
      TYPE_TP, TYPE_DP: begin
        if (!depth_valid)
          return DEST_HUB;
        if (hub_depth > 3'd4)
          return DEST_DROP;
        hop = dw0[5 + 4 * hub_depth +: 4];
        if (hop == 4'd0)
          return DEST_HUB;
        if (hop <= 4'd4) begin
          port = int'(hop);
          return DEST_PORT;
        end
        return DEST_DROP;
      end
      default: return DEST_DROP;
    endcase
  endfunction

  // What the hub does with a header for a port in a given link state
  typedef enum int {
    ACT_SEND,
    ACT_DEFER_WAKE,
    ACT_DEFER_ONLY,
    ACT_DROP
  } action_e;

  function automatic action_e port_action(input logic [3:0] state);
    case (state)
      LS_U0, LS_RECOVERY: return ACT_SEND;
      LS_U1, LS_U2: return ACT_DEFER_WAKE;
      LS_U3: return ACT_DEFER_ONLY;
      default: return ACT_DROP;
    endcase
  endfunction

  // Credit rule for one more credit
  function automatic logic credit_allowed(input int held, input int free_headers,
                                          input int free_regions);
    return (held < 4) && (held < free_headers) && (held < free_regions + 2);
  endfunction

  // Merge sources in rotation order
  localparam int SRC_PORT1    = 0;
  localparam int SRC_HUB      = 4;
  localparam int SRC_DEFERRED = 5;
  localparam int SOURCES      = 6;

  // Next ready source after the last one served
  function automatic int merge_next(input int last, input logic [SOURCES-1:0] ready);
    int candidate;
    for (int step = 1; step <= SOURCES; step++) begin
      candidate = (last + step) % SOURCES;
      if (ready[candidate])
        return candidate;
    end
    return -1;
  endfunction

  // Payload contents, a function of the packet identifier and word index
  function automatic logic [31:0] payload_word(input logic [31:0] id, input int unsigned index);
    logic [31:0] x;
    x = id ^ (index * 32'h9E3779B1) ^ 32'h5A5A0F0F;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Number of 32-bit words that hold a payload of length bytes
  function automatic int unsigned payload_words(input int unsigned length);
    return (length + 3) / 4;
  endfunction

endpackage

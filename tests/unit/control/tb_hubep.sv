// Hub endpoint and mailbox port sharing
`timescale 1ns / 1ps

module tb_hubep;
  import sshub_pkg::*;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  // Router, merge and register-side stand-ins drive these
  logic        hep_hvalid;
  logic [95:0] hep_hdr;
  logic        hep_hdata;
  logic        hep_dvalid;
  logic [31:0] hep_dword;
  logic        hep_dend;
  logic        hep_dcrc_ok;
  logic        hep_dabort;
  logic        pk_valid;
  logic [95:0] pk_hdr;
  logic        pk_data;
  logic        pk_stored;
  logic        pk_region;
  logic        pk_take;
  logic        rd_start;
  logic        rd_busy;
  logic        rd_valid;
  logic [31:0] rd_word;
  logic        rd_end;
  logic [31:0] rd_crc;
  logic        rd_abort;
  logic        rel;
  logic        mb_req;
  logic        mb_we;
  logic [6:0]  mb_addr;
  logic [31:0] mb_wdata;
  logic        mb_ack;
  logic [31:0] mb_rdata;
  logic        mb_rx_full;
  logic [10:0] mb_rx_len;
  logic        mb_rx_hasdata;
  logic        mb_rx_crc_ok;
  logic        mb_rx_release;
  logic        mb_tx_go;
  logic [10:0] mb_tx_len;
  logic        mb_tx_hasdata;
  logic        mb_tx_busy;
  logic        mb_ev_rx;
  logic        mb_ev_txdone;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [5:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_dout;

  sshub_hubep u_hubep (
    .clk           (clk),
    .rst_n         (rst_n),
    .hep_hvalid    (hep_hvalid),
    .hep_hdr       (hep_hdr),
    .hep_hdata     (hep_hdata),
    .hep_dvalid    (hep_dvalid),
    .hep_dword     (hep_dword),
    .hep_dend      (hep_dend),
    .hep_dcrc_ok   (hep_dcrc_ok),
    .hep_dabort    (hep_dabort),
    .pk_valid      (pk_valid),
    .pk_hdr        (pk_hdr),
    .pk_data       (pk_data),
    .pk_stored     (pk_stored),
    .pk_region     (pk_region),
    .pk_take       (pk_take),
    .rd_start      (rd_start),
    .rd_region     (1'b0),
    .rd_busy       (rd_busy),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .rd_end        (rd_end),
    .rd_crc        (rd_crc),
    .rd_abort      (rd_abort),
    .rel           (rel),
    .rel_region    (1'b0),
    .mb_req        (mb_req),
    .mb_we         (mb_we),
    .mb_addr       (mb_addr),
    .mb_wdata      (mb_wdata),
    .mb_ack        (mb_ack),
    .mb_rdata      (mb_rdata),
    .mb_rx_full    (mb_rx_full),
    .mb_rx_len     (mb_rx_len),
    .mb_rx_hasdata (mb_rx_hasdata),
    .mb_rx_crc_ok  (mb_rx_crc_ok),
    .mb_rx_release (mb_rx_release),
    .mb_tx_go      (mb_tx_go),
    .mb_tx_len     (mb_tx_len),
    .mb_tx_hasdata (mb_tx_hasdata),
    .mb_tx_busy    (mb_tx_busy),
    .mb_ev_rx      (mb_ev_rx),
    .mb_ev_txdone  (mb_ev_txdone),
    .mem_men       (mem_men),
    .mem_wen       (mem_wen),
    .mem_ren       (mem_ren),
    .mem_addr      (mem_addr),
    .mem_din       (mem_din),
    .mem_dout      (mem_dout)
  );

  tb_mailbox_mem u_mem (
    .clk  (clk),
    .men  (mem_men),
    .wen  (mem_wen),
    .ren  (mem_ren),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout)
  );

  // Results
  int    passed;
  int    failed;
  int    errors;
  string current;
  string inject;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("  error in %s at %0t: %s", current, $time, what);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (u_mem.misuse != 0) begin
      check(1'b0, "mailbox read and write in one cycle");
      u_mem.misuse = 0;
    end
  end

  // Bit-serial CRC-32 as the interface page defines it
  function automatic logic [31:0] reference_crc(input logic [7:0] bytes [$]);
    logic [31:0] c;
    logic        f;
    c = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      for (int b = 0; b < 8; b++) begin
        f = bytes[i][b] ^ c[31];
        c = {c[30:0], 1'b0} ^ (f ? 32'h04C11DB7 : 32'h0);
      end
    end
    return ~c;
  endfunction

  function automatic logic [31:0] pack_word(input logic [7:0] bytes [$], input int w);
    logic [31:0] word;
    word = '0;
    for (int b = 0; b < 4; b++) begin
      if (4 * w + b < bytes.size()) begin
        word[8 * b +: 8] = bytes[4 * w + b];
      end
    end
    return word;
  endfunction

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic reset_all();
    rst_n         = 1'b1;
    #1;
    rst_n         = 1'b0;
    hep_hvalid    = 1'b0;
    hep_hdr       = '0;
    hep_hdata     = 1'b0;
    hep_dvalid    = 1'b0;
    hep_dword     = '0;
    hep_dend      = 1'b0;
    hep_dcrc_ok   = 1'b0;
    hep_dabort    = 1'b0;
    pk_take       = 1'b0;
    rd_start      = 1'b0;
    rel           = 1'b0;
    mb_req        = 1'b0;
    mb_we         = 1'b0;
    mb_addr       = '0;
    mb_wdata      = '0;
    mb_rx_release = 1'b0;
    mb_tx_go      = 1'b0;
    mb_tx_len     = '0;
    mb_tx_hasdata = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    cycles(2);
  endtask

  // Register side as the register block drives it
  // The request is withdrawn after limit cycles without mb_ack; an
  // acknowledgement in the cycle after the withdrawal still counts, and none
  // may come later.
  task automatic mb_access(input bit write, input logic [6:0] addr, input logic [31:0] data, input int limit, output bit acked, output logic [31:0] value);
    acked    = 1'b0;
    value    = '0;
    mb_req   = 1'b1;
    mb_we    = write;
    mb_addr  = addr;
    mb_wdata = data;
    for (int t = 0; t < limit && !acked; t++) begin
      @(negedge clk);
      if (mb_ack) begin
        acked = 1'b1;
        value = mb_rdata;
      end
    end
    @(posedge clk);
    #1;
    mb_req = 1'b0;
    if (!acked) begin
      @(negedge clk);
      if (mb_ack) begin
        acked = 1'b1;
        value = mb_rdata;
      end
    end
    for (int t = 0; t < 4; t++) begin
      @(negedge clk);
      check(!mb_ack, "mb_ack after mb_req fell");
    end
    @(posedge clk);
    #1;
  endtask

  // Retry until acknowledged
  task automatic mb_write(input logic [6:0] addr, input logic [31:0] data);
    bit          acked;
    logic [31:0] value;
    acked = 1'b0;
    for (int tries = 0; tries < 50 && !acked; tries++) begin
      mb_access(1'b1, addr, data, 12, acked, value);
    end
    check(acked, "register write never served");
  endtask

  task automatic mb_read(input logic [6:0] addr, output logic [31:0] value);
    bit acked;
    acked = 1'b0;
    for (int tries = 0; tries < 50 && !acked; tries++) begin
      mb_access(1'b0, addr, 32'h0, 12, acked, value);
    end
    check(acked, "register read never served");
  endtask

  // Router stand-in: header, then payload one word per cycle
  logic [6:0] dropped [$];

  // The first payload beat follows the header after lead cycles, in the
  // header's own cycle when lead is 0, as the router allows.
  task automatic router_send(input logic [95:0] hdr, input bit has_data, input logic [31:0] words [$], input bit crc_ok, input bit abort, input int lead, output bit accepted);
    int beat;
    @(posedge clk);
    #1;
    hep_hvalid = 1'b1;
    hep_hdr    = hdr;
    hep_hdata  = has_data;
    for (int t = 0; t < 2000; t++) begin
      beat = t - lead;
      if (has_data && beat >= 0 && beat < words.size()) begin
        hep_dvalid = 1'b1;
        hep_dword  = words[beat];
      end else if (has_data && beat == words.size()) begin
        hep_dend    = 1'b1;
        hep_dcrc_ok = crc_ok;
        hep_dabort  = abort;
      end
      @(negedge clk);
      if (t == 0) begin
        accepted = u_hubep.accept;
        if (!accepted) begin
          dropped.push_back(hdr[31:25]);
        end
      end
      @(posedge clk);
      #1;
      hep_hvalid  = 1'b0;
      hep_hdata   = 1'b0;
      hep_dvalid  = 1'b0;
      hep_dend    = 1'b0;
      hep_dcrc_ok = 1'b0;
      hep_dabort  = 1'b0;
      if (!has_data || beat >= words.size()) begin
        break;
      end
    end
  endtask

  // Merge stand-in: read one payload, check it, and the CRC-32 field
  task automatic merge_read_check(input logic [7:0] bytes [$], input string what);
    logic [31:0] words [$];
    bit          started;
    bit          gap;
    bit          ended;
    int          waited;
    waited = 0;
    while (rd_busy && waited < 200) begin
      cycles(1);
      waited++;
    end
    rd_start = 1'b1;
    cycles(1);
    rd_start = 1'b0;
    words   = {};
    started = 1'b0;
    gap     = 1'b0;
    ended   = 1'b0;
    for (int t = 0; t < 300 && !ended; t++) begin
      @(negedge clk);
      check(!(rd_valid && rd_end), "rd_valid with rd_end");
      if (rd_valid) begin
        check(!gap, $sformatf("%s: gap between payload beats", what));
        words.push_back(rd_word);
        started = 1'b1;
      end else if (rd_end) begin
        ended = 1'b1;
        check(!rd_abort, $sformatf("%s: payload aborted", what));
        check(rd_crc == reference_crc(bytes), $sformatf("%s: CRC-32 %08h, expected %08h", what, rd_crc, reference_crc(bytes)));
      end else if (started) begin
        gap = 1'b1;
      end
    end
    check(ended, $sformatf("%s: no end beat", what));
    check(words.size() == (bytes.size() + 3) / 4, $sformatf("%s: %0d beats for %0d bytes", what, words.size(), bytes.size()));
    for (int w = 0; w < words.size(); w++) begin
      check(words[w] == pack_word(bytes, w), $sformatf("%s: word %0d %08h, expected %08h", what, w, words[w], pack_word(bytes, w)));
    end
    @(posedge clk);
    #1;
  endtask

  task automatic merge_take(output logic [95:0] hdr, output logic data);
    int waited;
    waited = 0;
    while (!pk_valid && waited < 500) begin
      cycles(1);
      waited++;
    end
    check(pk_valid, "no packet offered");
    hdr  = pk_hdr;
    data = pk_data;
    check(pk_stored == pk_data && !pk_region, "pk_stored or pk_region");
    pk_take = 1'b1;
    cycles(1);
    pk_take = 1'b0;
  endtask

  task automatic pulse_go(input int length, input bit has_data);
    mb_tx_len     = 11'(length);
    mb_tx_hasdata = has_data;
    mb_tx_go      = 1'b1;
    cycles(1);
    mb_tx_go = 1'b0;
  endtask

  // Every payload length from 0 to 240 bytes, written behind the port
  task automatic test_crc_sweep();
    logic [7:0]  bytes [$];
    logic [95:0] hdr;
    logic [95:0] got;
    logic        data;
    for (int length = 0; length <= 240; length++) begin
      bytes = {};
      for (int i = 0; i < length; i++) begin
        bytes.push_back(8'($urandom));
      end
      hdr = {32'h0000_0077, 16'(length), 16'h0001, {7'h33, 20'h0, TYPE_DP}};
      u_mem.rows[32] = hdr[63:0];
      u_mem.rows[33] = {32'hDEAD_BEEF, hdr[95:64]};
      for (int r = 0; r < 30; r++) begin
        u_mem.rows[34 + r] = {pack_word(bytes, 2 * r + 1), pack_word(bytes, 2 * r)};
      end
      if (inject == "crc_sweep" && length == 133) begin
        u_mem.rows[40][5] = !u_mem.rows[40][5];
      end
      pulse_go(length, 1'b1);
      merge_take(got, data);
      check(got == hdr && data, $sformatf("length %0d: header", length));
      merge_read_check(bytes, $sformatf("length %0d", length));
      if (length % 17 == 0) begin
        merge_read_check(bytes, $sformatf("length %0d resent", length));
      end
      rel = 1'b1;
      cycles(1);
      rel = 1'b0;
      cycles(1);
      check(!mb_tx_busy, $sformatf("length %0d: still busy after rel", length));
    end

    // A length above the transmit area is sent as 240 bytes
    bytes = {};
    for (int i = 0; i < 240; i++) begin
      bytes.push_back(8'(i));
    end
    for (int r = 0; r < 30; r++) begin
      u_mem.rows[34 + r] = {pack_word(bytes, 2 * r + 1), pack_word(bytes, 2 * r)};
    end
    pulse_go(1023, 1'b1);
    merge_take(got, data);
    merge_read_check(bytes, "length 1023");
    rel = 1'b1;
    cycles(1);
    rel = 1'b0;
    cycles(2);
  endtask

  // A register write that cannot be served while both streams run is
  // withdrawn and has no effect
  task automatic test_withdraw();
    logic [7:0]  bytes [$];
    logic [31:0] words [$];
    logic [95:0] got;
    logic        data;
    bit          accepted;
    bit          acked;
    logic [31:0] value;
    logic [63:0] original;

    bytes = {};
    for (int i = 0; i < 120; i++) begin
      bytes.push_back(8'($urandom));
    end
    for (int r = 0; r < 15; r++) begin
      u_mem.rows[34 + r] = {pack_word(bytes, 2 * r + 1), pack_word(bytes, 2 * r)};
    end
    u_mem.rows[55] = 64'h0123_4567_89AB_CDEF;
    original = u_mem.rows[55];
    pulse_go(120, 1'b1);
    merge_take(got, data);
    words = {};
    for (int i = 0; i < 60; i++) begin
      words.push_back(32'h5000_0000 + 32'(i));
    end
    fork
      router_send({32'h0, 32'h00F0_0001, {7'h12, 20'h0, TYPE_DP}}, 1'b1, words, 1'b1, 1'b0, 0, accepted);
      merge_read_check(bytes, "payload under contention");
      begin
        cycles(inject == "withdraw" ? 90 : 12);
        mb_access(1'b1, 7'(2 * 55), 32'hFFFF_0000, 8, acked, value);
        check(!acked, "register write served while both streams hold the port");
      end
    join
    cycles(4);
    check(u_mem.rows[55] == original, "withdrawn register write changed the row");
    mb_write(7'(2 * 55), 32'hFFFF_0000);
    check(u_mem.rows[55] == {original[63:32], 32'hFFFF_0000}, "register write after the streams ended");
    mb_write(7'(2 * 55 + 1), 32'h1234_5678);
    check(u_mem.rows[55] == {32'h1234_5678, 32'hFFFF_0000}, "high-half register write");
    check(mb_rx_full, "received packet not flagged");
    rel = 1'b1;
    cycles(1);
    rel = 1'b0;
  endtask

  // Drops close to an NRDY being loaded and to a release: every drop is
  // answered, and an ERDY follows each release after a drop
  task automatic collect_responses(input int span, output logic [95:0] seen [$]);
    logic [95:0] got;
    logic        data;
    seen = {};
    for (int t = 0; t < span; t++) begin
      if (pk_valid) begin
        merge_take(got, data);
        seen.push_back(got);
      end else begin
        cycles(1);
      end
    end
  endtask

  function automatic logic [95:0] response(input logic [3:0] subtype, input logic [6:0] device);
    return {32'h0, 28'h0, subtype, device, 20'h0, TYPE_TP};
  endfunction

  task automatic test_response_timing();
    logic [31:0] words [$];
    logic [95:0] seen [$];
    logic [95:0] got;
    logic        data;
    bit          accepted;

    for (int k = 0; k < 4; k++) begin
      reset_all();
      words = {};
      router_send({32'h0, 32'h0, {7'h01, 20'h0, TYPE_TP}}, 1'b0, words, 1'b1, 1'b0, 0, accepted);
      cycles(6);
      check(mb_rx_full, "receive area not full");

      // NRDY for A is offered, B waits; C is dropped k cycles after A is taken
      router_send({32'h0, 32'h0, {7'h0A, 20'h0, TYPE_TP}}, 1'b0, words, 1'b1, 1'b0, 0, accepted);
      router_send({32'h0, 32'h0, {7'h0B, 20'h0, TYPE_TP}}, 1'b0, words, 1'b1, 1'b0, 0, accepted);
      cycles(2);
      fork
        merge_take(got, data);
        begin
          cycles(k);
          if (inject != "response_timing") begin
            router_send({32'h0, 32'h0, {7'h0C, 20'h0, TYPE_TP}}, 1'b0, words, 1'b1, 1'b0, 0, accepted);
          end
        end
      join
      check(got == response(TP_NRDY, 7'h0A), $sformatf("offset %0d: first NRDY", k));
      collect_responses(20, seen);
      check(seen.size() != 0 && seen[seen.size() - 1] == response(TP_NRDY, 7'h0C), $sformatf("offset %0d: drop of C not answered", k));

      // Empty and refill the area, so that no drop is pending, then let D
      // arrive before the release (k 0), in its cycle (k 1) or after it
      mb_rx_release = 1'b1;
      cycles(1);
      mb_rx_release = 1'b0;
      collect_responses(20, seen);
      check(seen.size() == 1 && seen[0] == response(TP_ERDY, 7'h0C), $sformatf("offset %0d: ERDY after the first release", k));
      router_send({32'h0, 32'h0, {7'h0E, 20'h0, TYPE_TP}}, 1'b0, words, 1'b1, 1'b0, 0, accepted);
      cycles(6);
      check(accepted && mb_rx_full, "refill not accepted");
      fork
        begin
          cycles(2);
          mb_rx_release = 1'b1;
          cycles(1);
          mb_rx_release = 1'b0;
        end
        begin
          cycles(k);
          router_send({32'h0, 32'h0, {7'h0D, 20'h0, TYPE_TP}}, 1'b0, words, 1'b1, 1'b0, 0, accepted);
        end
      join
      collect_responses(20, seen);
      if (k <= 1) begin
        check(!accepted && seen.size() == 2 && seen[0] == response(TP_NRDY, 7'h0D) && seen[1] == response(TP_ERDY, 7'h0D),
              $sformatf("offset %0d: NRDY and ERDY for a drop up to the release, %0d responses", k, seen.size()));
      end else begin
        check(accepted && seen.size() == 0, $sformatf("offset %0d: responses with no drop, %0d", k, seen.size()));
      end
    end
  endtask

  // Receive and transmit streams with register traffic, at random times
  typedef struct {
    logic [95:0] hdr;
    bit          has_data;
    int          length;
    bit          crc_ok;
    logic [31:0] words [$];
  } rx_packet_t;

  rx_packet_t  rx_expect [$];
  logic [7:0]  tx_expect [$][$];
  logic [95:0] tx_hdr_expect [$];
  logic [63:0] shadow [14];
  int          rx_sent;
  int          rx_checked;
  int          tx_sent;
  int          tx_checked;
  int          reg_acked;
  int          reg_withdrawn;
  int          responses;
  bit          stress_done;

  localparam int RX_PACKETS = 60;
  localparam int TX_PACKETS = 40;

  task automatic stress_router();
    rx_packet_t packet;
    bit         accepted;
    bit         abort;
    for (int n = 0; n < RX_PACKETS; n++) begin
      cycles($urandom_range(0, 300));
      if ($urandom_range(0, 2) == 0) begin
        // Aim a packet at a payload read under way
        for (int t = 0; t < 400 && !rd_busy; t++) begin
          cycles(1);
        end
      end
      packet.has_data = $urandom_range(0, 5) != 0;
      packet.length   = !packet.has_data || $urandom_range(0, 5) == 0 ? 0 : $urandom_range(1, 300);
      packet.crc_ok   = $urandom_range(0, 7) != 0;
      abort           = packet.has_data && $urandom_range(0, 9) == 0;
      packet.hdr      = {32'($urandom), 16'(packet.length), 16'($urandom), {7'($urandom), 20'($urandom), packet.has_data ? TYPE_DP : TYPE_TP}};
      packet.words    = {};
      for (int i = 0; i < (packet.length + 3) / 4; i++) begin
        packet.words.push_back(32'($urandom));
      end
      router_send(packet.hdr, packet.has_data, packet.words, packet.crc_ok, abort, $urandom_range(0, 3), accepted);
      if (accepted && !abort) begin
        rx_expect.push_back(packet);
      end
      rx_sent++;
    end
  endtask

  task automatic stress_check_rx();
    rx_packet_t  packet;
    logic [31:0] value;
    int          length;
    bit          crc_ok;
    check(rx_expect.size() != 0, "full with no accepted packet");
    if (rx_expect.size() == 0) begin
      return;
    end
    packet = rx_expect.pop_front();
    length = packet.length > 240 ? 240 : packet.length;
    crc_ok = !packet.has_data || (packet.crc_ok && packet.length <= 240);
    check(mb_rx_len == 11'(length) && mb_rx_hasdata == packet.has_data && mb_rx_crc_ok == crc_ok, "receive length and flags");
    mb_read(7'd0, value);
    check(value == packet.hdr[31:0], "received DW0");
    mb_read(7'd1, value);
    check(value == packet.hdr[63:32], "received DW1");
    mb_read(7'd2, value);
    check(value == packet.hdr[95:64], "received DW2");
    for (int w = 0; w < (length + 3) / 4; w++) begin
      mb_read(7'(4 + w), value);
      check(value == packet.words[w], $sformatf("received payload word %0d", w));
    end
    rx_checked++;
    mb_rx_release = 1'b1;
    cycles(1);
    mb_rx_release = 1'b0;
  endtask

  task automatic stress_send_tx();
    logic [7:0]  bytes [$];
    logic [95:0] hdr;
    int          length;
    bit          has_data;
    has_data = $urandom_range(0, 4) != 0;
    length   = has_data ? $urandom_range(0, 112) : 0;
    bytes    = {};
    for (int i = 0; i < length; i++) begin
      bytes.push_back(8'($urandom));
    end
    hdr = {32'($urandom), 16'(length), 16'($urandom), {7'($urandom), 20'h0, has_data ? TYPE_DP : TYPE_TP}};
    mb_write(7'd64, hdr[31:0]);
    mb_write(7'd65, hdr[63:32]);
    mb_write(7'd66, hdr[95:64]);
    for (int w = 0; w < (length + 3) / 4; w++) begin
      mb_write(7'(68 + w), pack_word(bytes, w));
    end
    tx_expect.push_back(bytes);
    tx_hdr_expect.push_back(hdr);
    pulse_go(length, has_data);
    tx_sent++;
  endtask

  task automatic stress_register_op();
    bit          write;
    int          row;
    bit          half;
    bit          acked;
    logic [31:0] data;
    logic [31:0] value;
    write = $urandom_range(0, 1);
    row   = $urandom_range(50, 63);
    half  = $urandom_range(0, 1);
    data  = $urandom;
    mb_access(write, 7'(2 * row + int'(half)), data, $urandom_range(1, 14), acked, value);
    if (acked) begin
      reg_acked++;
      if (write) begin
        shadow[row - 50][32 * half +: 32] = data;
      end else begin
        check(value == shadow[row - 50][32 * half +: 32], $sformatf("register read of row %0d", row));
      end
    end else begin
      reg_withdrawn++;
    end
  endtask

  task automatic stress_micro();
    for (int r = 0; r < 14; r++) begin
      shadow[r] = {32'($urandom), 32'($urandom)};
      u_mem.rows[50 + r] = shadow[r];
    end
    while (rx_sent < RX_PACKETS || mb_rx_full || rx_expect.size() != 0 || tx_checked < TX_PACKETS) begin
      if (mb_rx_full) begin
        stress_check_rx();
      end else if (!mb_tx_busy && tx_sent < TX_PACKETS && tx_sent == tx_checked) begin
        stress_send_tx();
      end else begin
        stress_register_op();
      end
    end
    stress_done = 1'b1;
  endtask

  task automatic stress_merge();
    logic [95:0] got;
    logic        data;
    logic [7:0]  bytes [$];
    logic [95:0] hdr;
    int          waited;
    bit          known;
    while (!stress_done) begin
      if (!pk_valid) begin
        cycles(1);
        continue;
      end
      cycles($urandom_range(0, 20));
      merge_take(got, data);
      if (got[4:0] == TYPE_TP && (got[35:32] == TP_NRDY || got[35:32] == TP_ERDY) && got[95:36] == '0 && got[24:5] == '0 && (tx_hdr_expect.size() == 0 || got != tx_hdr_expect[0])) begin
        responses++;
        known = 1'b0;
        foreach (dropped[i]) begin
          known = known || dropped[i] == got[31:25];
        end
        check(known, $sformatf("response for address %02h, never dropped", got[31:25]));
        continue;
      end
      check(tx_hdr_expect.size() != 0, "transmit packet not sent");
      if (tx_hdr_expect.size() == 0) begin
        continue;
      end
      hdr   = tx_hdr_expect.pop_front();
      bytes = tx_expect.pop_front();
      check(got == hdr, "transmit header");
      if (data) begin
        cycles($urandom_range(0, 20));
        merge_read_check(bytes, $sformatf("transmit packet %0d", tx_checked));
        if ($urandom_range(0, 3) == 0) begin
          merge_read_check(bytes, $sformatf("transmit packet %0d resent", tx_checked));
        end
        cycles($urandom_range(0, 30));
        rel = 1'b1;
        cycles(1);
        rel = 1'b0;
      end
      waited = 0;
      while (mb_tx_busy && waited < 10) begin
        cycles(1);
        waited++;
      end
      check(!mb_tx_busy, "transmit still busy after rel");
      tx_checked++;
    end
  endtask

  // Count the overlaps the stress test is meant to reach
  int overlap_streams;
  int grants_with_tx;
  int grants_with_rx;

  always @(posedge clk) begin
    if (rd_busy && u_hubep.rx_payload) begin
      overlap_streams++;
    end
    if (u_hubep.grant_reg_read || u_hubep.grant_reg_write) begin
      if (rd_busy) begin
        grants_with_tx++;
      end
      if (u_hubep.rx_payload) begin
        grants_with_rx++;
      end
    end
  end

  // When the area is flagged full every row of the packet is in the memory
  bit check_rows;

  always @(posedge clk) begin
    if (check_rows && mb_ev_rx && rx_expect.size() != 0) begin
      rows_complete(rx_expect[0]);
    end
  end

  function automatic void rows_complete(input rx_packet_t packet);
    int length;
    length = packet.length > 240 ? 240 : packet.length;
    check(u_mem.rows[0] == packet.hdr[63:0], "row 0 not written when full is flagged");
    check(u_mem.rows[1] == {32'h0, packet.hdr[95:64]}, "row 1 not written when full is flagged");
    for (int w = 0; w < (length + 3) / 4; w++) begin
      check(u_mem.rows[2 + w / 2][32 * (w % 2) +: 32] == packet.words[w], $sformatf("payload word %0d not written when full is flagged", w));
    end
  endfunction

  task automatic test_stress();
    check_rows      = 1'b1;
    overlap_streams = 0;
    grants_with_tx  = 0;
    grants_with_rx  = 0;
    rx_expect     = {};
    tx_expect     = {};
    tx_hdr_expect = {};
    dropped       = {};
    rx_sent       = 0;
    rx_checked    = 0;
    tx_sent       = 0;
    tx_checked    = 0;
    reg_acked     = 0;
    reg_withdrawn = 0;
    responses     = 0;
    stress_done   = 1'b0;
    fork
      stress_router();
      stress_micro();
      stress_merge();
    join
    check_rows = 1'b0;
    if (inject == "stress") begin
      u_mem.rows[57][40] = !u_mem.rows[57][40];
    end
    for (int r = 0; r < 14; r++) begin
      check(u_mem.rows[50 + r] == shadow[r], $sformatf("row %0d differs from the acknowledged writes", 50 + r));
    end
    check(rx_checked + dropped.size() <= RX_PACKETS, "more packets checked than sent");
    check(tx_checked == TX_PACKETS, $sformatf("%0d of %0d transmit packets checked", tx_checked, TX_PACKETS));
    check(dropped.size() == 0 || responses != 0, "drops without NRDY");
    $display("  %0d received, %0d dropped, %0d responses, %0d sent, %0d register accesses served, %0d withdrawn",
             rx_checked, dropped.size(), responses, tx_checked, reg_acked, reg_withdrawn);
    $display("  %0d cycles with both streams, %0d register grants during a transmit read, %0d during a receive",
             overlap_streams, grants_with_tx, grants_with_rx);
    check(overlap_streams > 0 && grants_with_tx > 0 && grants_with_rx > 0, "stress did not reach the overlaps");
  endtask

  task automatic start_test(input string name);
    reset_all();
    current = name;
    errors  = 0;
    $display("test %s", name);
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", current);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", current, errors);
    end
  endtask

  function automatic bit selected(input string name);
    return inject == "" || inject == name;
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (inject != "") begin
      $display("injecting a fault into test %s", inject);
    end
    if (selected("crc_sweep")) begin
      start_test("crc_sweep");
      test_crc_sweep();
      finish_test();
    end
    if (selected("withdraw")) begin
      start_test("withdraw");
      test_withdraw();
      finish_test();
    end
    if (selected("response_timing")) begin
      start_test("response_timing");
      test_response_timing();
      finish_test();
    end
    if (selected("stress")) begin
      start_test("stress");
      test_stress();
      finish_test();
    end
    if (passed + failed == 0) begin
      $display("no test named %s", inject);
      failed++;
    end
    $display("tb_hubep: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("tb_hubep: timeout");
    $display("tb_hubep: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

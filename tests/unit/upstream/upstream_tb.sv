// Upstream path unit testbench
module upstream_tb;
  import sshub_pkg::*;

  localparam int HEP = 4;
  localparam int DFR = 5;

  // Packet as the testbench sends and expects it
  typedef struct packed {
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [8:0]  words;
    logic [31:0] crc;
    logic        crc_ok;
    logic        abort;
    logic        good;
    logic [2:0]  src;
    logic        stored;
    logic        data;
    logic [1:0]  flags;
    logic        overrun;
  } pkt_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Results
  int    errors = 0;
  int    passed = 0;
  int    failed = 0;
  string test_name = "none";
  string only_name = "";
  string break_name = "";

  function automatic void fail(string msg);
    errors++;
    if (errors < 40) begin
      $display("[upstream] ERROR cycle %0d in %s: %s", cycle, test_name, msg);
    end
  endfunction

  function automatic bit broken();
    return break_name == test_name;
  endfunction

  // Index of the entry after the one-hot read pointer
  function automatic int entry_after(logic [3:0] rd_entry);
    for (int e = 0; e < 4; e++) begin
      if (rd_entry[e]) begin
        return (e + 1) % 4;
      end
    end
    return -1;
  endfunction

  function automatic void expect_int(string what, int got, int want);
    if (got != want) begin
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
    end
  endfunction

  // Payload words and CRC-32 as the interface page defines them
  function automatic logic [31:0] pword(logic [31:0] id, int index);
    return id ^ (32'(index) * 32'h9E37_79B9) ^ {16'(index), 16'h5A5A};
  endfunction

  function automatic logic [31:0] crc32(pkt_t k);
    logic [31:0] c;
    logic [31:0] w;
    logic        f;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < int'(k.words); i++) begin
      w = pword(k.dw2, i);
      for (int b = 0; b < 32; b++) begin
        f = w[b] ^ c[31];
        c = {c[30:0], 1'b0} ^ (f ? 32'h04C1_1DB7 : 32'h0);
      end
    end
    return ~c;
  endfunction

  int seq = 0;

  function automatic pkt_t make_pkt(int src, bit data, int words);
    pkt_t k;
    seq++;
    k        = '0;
    k.src    = 3'(src);
    k.data   = data;
    k.dw0    = {7'(seq * 3 + 1), 20'(seq * 977), data ? TYPE_DP : TYPE_TP};
    k.dw1    = data ? {16'(words * 4), 16'h0000} : {16'h0000, 12'(seq), TP_ACK};
    k.dw2    = {4'hA, 1'b0, 3'(src), 24'(seq)};
    k.words  = data ? 9'(words) : 9'd0;
    k.good   = 1'b1;
    k.crc_ok = 1'b1;
    k.crc    = data ? crc32(k) : 32'h0;
    k.stored = data && src == HEP;
    k.flags  = src == DFR ? 2'b10 : 2'b00;
    return k;
  endfunction

  // Flags that lane 0 must send, {deferred, delayed}
  function automatic logic [1:0] want_flags(pkt_t k);
    return k.src == 3'(DFR) ? 2'b10 : k.flags;
  endfunction

  // DW3 as a device sends it, the LCW flags in bits 26:25 and ones beside them
  function automatic logic [31:0] dw3_word(pkt_t k);
    return 32'hC9FF_0000 | {5'd0, k.flags, 25'd0} | 32'(seq[15:0]);
  endfunction

  // Upstream buffers and their memories
  logic        wr_clear   [4];
  logic        rx_hvalid  [4];
  logic [1:0]  rx_hidx    [4];
  logic [31:0] rx_hword   [4];
  logic        rx_hend    [4];
  logic        rx_hgood   [4];
  logic        rx_dvalid  [4];
  logic [31:0] rx_dword   [4];
  logic        rx_dend    [4];
  logic [31:0] rx_dcrc    [4];
  logic        rx_dcrc_ok [4];
  logic        rx_dabort  [4];
  logic        cred_grant [4];
  logic        cred_adv   [4];
  logic        empty      [4];
  int          mem_conflicts [4];
  int          mem_writes    [4];
  int          mem_reads     [4];

  // Merge sources
  logic        pk_valid  [5];
  logic [95:0] pk_hdr    [5];
  logic        pk_data   [5];
  logic        pk_stored [5];
  logic        pk_region [5];
  logic [1:0]  pk_flags  [5];
  logic        pk_take   [5];
  logic        rd_start  [5];
  logic        rd_region [5];
  logic        rd_busy   [5];
  logic        rd_valid  [5];
  logic [31:0] rd_word   [5];
  logic        rd_end    [5];
  logic [31:0] rd_crc    [5];
  logic        rd_abort  [5];
  logic        rel       [5];
  logic        rel_region[5];
  logic        dfr_valid;
  logic [95:0] dfr_hdr;
  logic        dfr_take;

  // Lane 0
  logic            tx_hvalid;
  logic [95:0]     tx_hdr;
  logic [1:0]      tx_hflags;
  logic            tx_hdata;
  logic [TAGW-1:0] tx_htag;
  logic            tx_hretry;
  logic            tx_hready;
  logic            rt_req;
  logic [TAGW-1:0] rt_tag;
  logic            tx_dreq;
  logic [TAGW-1:0] tx_dtag;
  logic            tx_dvalid;
  logic [31:0]     tx_dword;
  logic            tx_dend;
  logic [31:0]     tx_dcrc;
  logic            tx_dabort;
  logic            tx_acked;
  logic [TAGW-1:0] tx_acktag;
  logic            tx_flush;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic        mem_men;
    logic        mem_wen;
    logic        mem_ren;
    logic [7:0]  mem_addr;
    logic [63:0] mem_din;
    logic [63:0] mem_dout;

    sshub_upbuf u_upbuf (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .wr_clear   (wr_clear[p]),
      .rx_hvalid  (rx_hvalid[p]),
      .rx_hidx    (rx_hidx[p]),
      .rx_hword   (rx_hword[p]),
      .rx_hend    (rx_hend[p]),
      .rx_hgood   (rx_hgood[p]),
      .rx_dvalid  (rx_dvalid[p]),
      .rx_dword   (rx_dword[p]),
      .rx_dend    (rx_dend[p]),
      .rx_dcrc    (rx_dcrc[p]),
      .rx_dcrc_ok (rx_dcrc_ok[p]),
      .rx_dabort  (rx_dabort[p]),
      .cred_grant (cred_grant[p]),
      .cred_adv   (cred_adv[p]),
      .pk_valid   (pk_valid[p]),
      .pk_hdr     (pk_hdr[p]),
      .pk_data    (pk_data[p]),
      .pk_stored  (pk_stored[p]),
      .pk_region  (pk_region[p]),
      .pk_flags   (pk_flags[p]),
      .pk_take    (pk_take[p]),
      .rd_start   (rd_start[p]),
      .rd_region  (rd_region[p]),
      .rd_busy    (rd_busy[p]),
      .rd_valid   (rd_valid[p]),
      .rd_word    (rd_word[p]),
      .rd_end     (rd_end[p]),
      .rd_crc     (rd_crc[p]),
      .rd_abort   (rd_abort[p]),
      .rel        (rel[p]),
      .rel_region (rel_region[p]),
      .empty      (empty[p]),
      .mem_men    (mem_men),
      .mem_wen    (mem_wen),
      .mem_ren    (mem_ren),
      .mem_addr   (mem_addr),
      .mem_din    (mem_din),
      .mem_dout   (mem_dout)
    );

    upstream_mem u_mem (
      .clk       (clk),
      .men       (mem_men),
      .wen       (mem_wen),
      .ren       (mem_ren),
      .addr      (mem_addr),
      .din       (mem_din),
      .dout      (mem_dout),
      .conflicts (mem_conflicts[p]),
      .writes    (mem_writes[p]),
      .reads     (mem_reads[p])
    );

    // Check the header buffer never overflows
    always @(posedge clk) begin
      if (rst_n) begin
        if (u_upbuf.count > 3'd4) begin
          fail($sformatf("port %0d holds %0d headers", p + 1, u_upbuf.count));
        end
        if (rx_hend[p] && rx_hgood[p] && u_upbuf.count == 3'd4) begin
          fail($sformatf("port %0d received a header with its buffer full", p + 1));
        end
      end
    end
  end

  sshub_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .pk_valid   (pk_valid),
    .pk_hdr     (pk_hdr),
    .pk_data    (pk_data),
    .pk_stored  (pk_stored),
    .pk_region  (pk_region),
    .pk_flags   (pk_flags),
    .pk_take    (pk_take),
    .rd_start   (rd_start),
    .rd_region  (rd_region),
    .rd_busy    (rd_busy),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .rd_end     (rd_end),
    .rd_crc     (rd_crc),
    .rd_abort   (rd_abort),
    .rel        (rel),
    .rel_region (rel_region),
    .dfr_valid  (dfr_valid),
    .dfr_hdr    (dfr_hdr),
    .dfr_take   (dfr_take),
    .tx_hvalid  (tx_hvalid),
    .tx_hdr     (tx_hdr),
    .tx_hflags  (tx_hflags),
    .tx_hdata   (tx_hdata),
    .tx_htag    (tx_htag),
    .tx_hretry  (tx_hretry),
    .tx_hready  (tx_hready),
    .rt_req     (rt_req),
    .rt_tag     (rt_tag),
    .tx_dreq    (tx_dreq),
    .tx_dtag    (tx_dtag),
    .tx_dvalid  (tx_dvalid),
    .tx_dword   (tx_dword),
    .tx_dend    (tx_dend),
    .tx_dcrc    (tx_dcrc),
    .tx_dabort  (tx_dabort),
    .tx_acked   (tx_acked),
    .tx_acktag  (tx_acktag),
    .tx_flush   (tx_flush)
  );

  // Expected packets, in order for each source
  // Keep one queue tagged by source, because an array of queues indexed by
  // a variable pops the wrong element in the simulator used (5.046).
  pkt_t exp_all [$];

  function automatic int exp_index(int src, int nth);
    int seen;
    seen = 0;
    foreach (exp_all[i]) begin
      if (int'(exp_all[i].src) == src) begin
        if (seen == nth) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int exp_count(int src);
    int n;
    n = 0;
    foreach (exp_all[i]) begin
      if (int'(exp_all[i].src) == src) begin
        n++;
      end
    end
    return n;
  endfunction

  // Downstream link stand-ins
  pkt_t dev_all     [$];

  function automatic int dev_index_of(int port);
    foreach (dev_all[i]) begin
      if (int'(dev_all[i].src) == port) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int dev_count(int port);
    int n;
    n = 0;
    foreach (dev_all[i]) begin
      if (int'(dev_all[i].src) == port) begin
        n++;
      end
    end
    return n;
  endfunction
  pkt_t dev_cur     [4];
  int   dev_state   [4];
  int   dev_index   [4];
  int   dev_gap     [4];
  int   dev_credits [4];
  int   dev_kill_at [4];
  int   dev_max_gap;
  bit   dev_hold    [4];
  bit   adv_req     [4];
  int   grants      [4];
  bit   clear_req   [4];
  int   port_busy   [4];

  localparam int D_IDLE = 0;
  localparam int D_HDR  = 1;
  localparam int D_HEND = 2;
  localparam int D_WAIT = 3;
  localparam int D_DATA = 4;
  localparam int D_GAP  = 5;

  always @(posedge clk) begin
    int first;
    for (int p = 0; p < 4; p++) begin
      rx_hvalid[p] <= 1'b0;
      rx_hend[p]   <= 1'b0;
      rx_dvalid[p] <= 1'b0;
      rx_dend[p]   <= 1'b0;
      wr_clear[p]  <= 1'b0;
      cred_adv[p]  <= 1'b0;
      if (!rst_n) begin
        dev_state[p]   = D_IDLE;
        dev_credits[p] = 0;
        port_busy[p]   = 0;
      end else begin
        // Follow releases and credits
        if (rel[p]) begin
          if (port_busy[p] == 0) begin
            fail($sformatf("port %0d released a region it did not hold", p + 1));
          end else begin
            port_busy[p]--;
          end
        end
        if (cred_adv[p]) begin
          dev_credits[p] = 0;
        end else if (cred_grant[p]) begin
          grants[p]++;
          dev_credits[p]++;
          if (dev_credits[p] > 4) begin
            fail($sformatf("port %0d device holds %0d credits", p + 1, dev_credits[p]));
          end
        end
        if (adv_req[p]) begin
          adv_req[p]  = 1'b0;
          cred_adv[p] <= 1'b1;
        end
        if (clear_req[p]) begin
          clear_req[p] = 1'b0;
          wr_clear[p]  <= 1'b1;
        end

        // Send headers and payloads
        case (dev_state[p])
          D_IDLE: begin
            first = dev_index_of(p);
            if (!dev_hold[p] && first >= 0 && (dev_credits[p] > 0 || !dev_all[first].good || dev_all[first].overrun)) begin
              dev_cur[p] = dev_all[first];
              dev_all.delete(first);
              if (dev_cur[p].good && !dev_cur[p].overrun) begin
                dev_credits[p]--;
              end
              rx_hvalid[p]   <= 1'b1;
              rx_hidx[p]     <= 2'd0;
              rx_hword[p]    <= dev_cur[p].dw0;
              dev_index[p]   = 1;
              dev_state[p]   = D_HDR;
            end
          end
          D_HDR: begin
            rx_hvalid[p] <= 1'b1;
            rx_hidx[p]   <= 2'(dev_index[p]);
            case (dev_index[p])
              1:       rx_hword[p] <= dev_cur[p].dw1;
              2:       rx_hword[p] <= dev_cur[p].dw2;
              default: rx_hword[p] <= dw3_word(dev_cur[p]);
            endcase
            dev_index[p]++;
            if (dev_index[p] == 4) begin
              dev_state[p] = D_HEND;
            end
          end
          D_HEND: begin
            rx_hend[p]  <= 1'b1;
            rx_hgood[p] <= dev_cur[p].good;
            if (!dev_cur[p].good) begin
              dev_state[p] = D_GAP;
              dev_gap[p]   = 1;
            end else if (dev_cur[p].data) begin
              dev_cur[p].stored = port_busy[p] < 2;
              if (dev_cur[p].stored) begin
                port_busy[p]++;
              end
              dev_state[p] = D_WAIT;
              dev_gap[p]   = 2;
              dev_index[p] = 0;
            end else begin
              if (!dev_cur[p].overrun || broken()) begin
                exp_all.push_back(dev_cur[p]);
              end
              dev_state[p] = D_GAP;
              dev_gap[p]   = 1 + $urandom_range(dev_max_gap);
            end
          end
          D_WAIT: begin
            dev_gap[p]--;
            if (dev_gap[p] == 0) begin
              dev_state[p] = D_DATA;
            end
          end
          D_DATA: begin
            if (dev_index[p] == dev_kill_at[p]) begin
              // Clear the port in mid-payload and lose the packet
              dev_kill_at[p] = -1;
              wr_clear[p]    <= 1'b1;
              if (dev_cur[p].stored) begin
                port_busy[p]--;
              end
              dev_state[p] = D_GAP;
              dev_gap[p]   = 1;
            end else if (dev_index[p] < int'(dev_cur[p].words)) begin
              rx_dvalid[p] <= 1'b1;
              rx_dword[p]  <= pword(dev_cur[p].dw2, dev_index[p]);
              dev_index[p]++;
            end else begin
              rx_dend[p]    <= 1'b1;
              rx_dcrc[p]    <= dev_cur[p].crc;
              rx_dcrc_ok[p] <= dev_cur[p].crc_ok;
              rx_dabort[p]  <= dev_cur[p].abort;
              exp_all.push_back(dev_cur[p]);
              dev_state[p] = D_GAP;
              dev_gap[p]   = 1 + $urandom_range(dev_max_gap);
            end
          end
          default: begin
            dev_gap[p]--;
            if (dev_gap[p] <= 0) begin
              dev_state[p] = D_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Hub endpoint stand-in
  pkt_t hep_q [$];
  pkt_t hep_cur;
  bit   hep_held;
  bit   hep_reading;
  int   hep_wait;
  int   hep_index;
  int   hep_rels;
  int   hep_tail;
  int   hep_tail_left;

  always @(posedge clk) begin
    pkt_t k;
    rd_valid[HEP] <= 1'b0;
    rd_end[HEP]   <= 1'b0;
    if (!rst_n) begin
      hep_held      = 1'b0;
      hep_reading   = 1'b0;
      hep_tail_left = 0;
      rd_busy[HEP]  <= 1'b0;
      pk_valid[HEP] <= 1'b0;
    end else begin
      if (pk_take[HEP]) begin
        k = hep_q.pop_front();
        if (k.stored) begin
          hep_cur  = k;
          hep_held = 1'b1;
        end
      end
      if (rel[HEP]) begin
        if (!hep_held) begin
          fail("hub endpoint release with no transmit packet held");
        end
        if (rel_region[HEP]) begin
          fail("hub endpoint release of region 1");
        end
        hep_held = 1'b0;
        hep_rels++;
      end
      if (rd_start[HEP]) begin
        if (hep_reading || hep_tail_left > 0 || !hep_held) begin
          fail("hub endpoint read started while busy or empty");
        end
        hep_reading = 1'b1;
        hep_wait    = 2;
        hep_index   = 0;
      end else if (hep_reading) begin
        if (hep_wait > 0) begin
          hep_wait--;
        end else if (hep_index < int'(hep_cur.words)) begin
          rd_valid[HEP] <= 1'b1;
          rd_word[HEP]  <= pword(hep_cur.dw2, hep_index);
          hep_index++;
        end else begin
          rd_end[HEP]   <= 1'b1;
          rd_crc[HEP]   <= hep_cur.crc;
          rd_abort[HEP] <= 1'b0;
          hep_reading   = 1'b0;
          hep_tail_left = hep_tail;
        end
      end else if (hep_tail_left > 0) begin
        hep_tail_left--;
      end
      rd_busy[HEP] <= hep_reading || rd_start[HEP] || hep_tail_left > 0;
      if (hep_q.size() != 0 && (!hep_q[0].stored || !hep_held)) begin
        pk_valid[HEP]  <= 1'b1;
        pk_hdr[HEP]    <= {hep_q[0].dw2, hep_q[0].dw1, hep_q[0].dw0};
        pk_data[HEP]   <= hep_q[0].data;
        pk_stored[HEP] <= hep_q[0].stored;
        pk_region[HEP] <= 1'b0;
        pk_flags[HEP]  <= hep_q[0].flags;
      end else begin
        pk_valid[HEP] <= 1'b0;
      end
    end
  end

  // Deferred return stand-in
  pkt_t dfr_q [$];

  // Keep an offer through a reset, so that it stands in the first cycle
  // after the reset ends.
  always @(posedge clk) begin
    if (dfr_take) begin
      void'(dfr_q.pop_front());
    end
    dfr_valid <= dfr_q.size() != 0;
    if (dfr_q.size() != 0) begin
      dfr_hdr <= {dfr_q[0].dw2, dfr_q[0].dw1, dfr_q[0].dw0};
    end
  end

  // Lane 0 transmit stand-in
  bit   l0_open;
  int   l0_ack_delay;
  int   l0_ack_requests;
  bit   l0_flush_req;
  bit   l0_resend_req;
  int   l0_unacked [$];
  int   l0_sent_at [4];
  int   l0_resend [$];
  pkt_t l0_inflight [4];
  int   l0_acked_at [4];
  bit   l0_hold;
  int   l0_hold_tag;
  bit   l0_hold_data;
  int   l0_wire;
  int   l0_wire_count;
  int   l0_wire_tag;
  int   l0_wait;
  int   l0_beats;
  int   first_beat_max;
  int   order_log [$];
  int   payloads;
  int   abort_only;
  int   resends;
  int   headers;
  int   flags_seen [4];
  int   flagged_resends;
  int   rel_expected [5];
  int   rel_seen [5];

  localparam int W_IDLE  = 0;
  localparam int W_HDR   = 1;
  localparam int W_FIRST = 2;
  localparam int W_DATA  = 3;

  always @(posedge clk) begin
    pkt_t k;
    int   t;
    int   src;
    int   first;
    tx_dreq  <= 1'b0;
    tx_acked <= 1'b0;
    tx_flush <= 1'b0;
    if (!rst_n) begin
      tx_hready <= 1'b0;
      rt_req    <= 1'b0;
      rt_tag    <= '0;
      l0_hold   = 1'b0;
      l0_wire   = W_IDLE;
      l0_unacked.delete();
      l0_resend.delete();
    end else begin
      // Accept a header
      if (tx_hvalid && tx_hready) begin
        t = int'(tx_htag);
        if (t > 3) begin
          fail($sformatf("tag %0d out of range", t));
          t = 0;
        end
        if (tx_hretry) begin
          k = l0_inflight[t];
          if (!rt_req || tx_htag != rt_tag) begin
            fail("resend accepted out of turn");
          end
          if (tx_hdr != {k.dw2, k.dw1, k.dw0} || tx_hdata != k.data || tx_hflags != want_flags(k)) begin
            fail($sformatf("resent header for tag %0d differs", t));
          end
          if (l0_resend.size() != 0) begin
            void'(l0_resend.pop_front());
          end
          l0_sent_at[t] = -1;
          resends++;
          if (tx_hflags != 2'b00) begin
            flagged_resends++;
          end
        end else begin
          src = int'(tx_hdr[90:88]);
          if (rt_req) begin
            fail("new header accepted during a resend");
          end
          if (l0_unacked.size() >= 4) begin
            fail("fifth unacknowledged header");
          end
          first = src > DFR ? -1 : exp_index(src, 0);
          if (first < 0) begin
            fail($sformatf("unexpected header %h", tx_hdr));
            k = '0;
          end else begin
            k = exp_all[first];
            exp_all.delete(first);
            if (tx_hdr != {k.dw2, k.dw1, k.dw0}) begin
              fail($sformatf("source %0d header %h, expected %h", src, tx_hdr, {k.dw2, k.dw1, k.dw0}));
            end
            if (tx_hdata != k.data) begin
              fail("data bit differs");
            end
            if (tx_hflags != want_flags(k)) begin
              fail($sformatf("flags %b for source %0d, expected %b", tx_hflags, src, want_flags(k)));
            end
            flags_seen[tx_hflags]++;
          end
          foreach (l0_unacked[i]) begin
            if (l0_unacked[i] == t) begin
              fail($sformatf("tag %0d reused while unacknowledged", t));
            end
          end
          l0_inflight[t] = k;
          l0_acked_at[t] = -1;
          l0_sent_at[t]  = -1;
          order_log.push_back(src);
          l0_unacked.push_back(t);
          headers++;
        end
        if (l0_hold) begin
          fail("header accepted while the link held one");
        end
        l0_hold      = 1'b1;
        l0_hold_tag  = t;
        l0_hold_data = tx_hdata;
      end

      // Send the header and pull its payload
      if (l0_wire == W_IDLE && l0_hold) begin
        l0_hold       = 1'b0;
        l0_wire       = W_HDR;
        l0_wire_count = 5;
        l0_wire_tag   = l0_hold_tag;
        if (l0_sent_at[l0_wire_tag] < 0) begin
          l0_sent_at[l0_wire_tag] = cycle;
        end
      end else if (l0_wire == W_HDR) begin
        l0_wire_count--;
        if (l0_wire_count == 0) begin
          if (l0_inflight[l0_wire_tag].data) begin
            tx_dreq  <= 1'b1;
            tx_dtag  <= TAGW'(l0_wire_tag);
            l0_wire  = W_FIRST;
            l0_wait  = -1;
            l0_beats = 0;
          end else begin
            l0_wire = W_IDLE;
          end
        end
      end

      // Check payload beats
      if (l0_wire == W_FIRST || l0_wire == W_DATA) begin
        k = l0_inflight[l0_wire_tag];
        if (tx_dvalid || tx_dend) begin
          if (l0_wire == W_FIRST && l0_wait > first_beat_max) begin
            first_beat_max = l0_wait;
          end
          l0_wire = W_DATA;
          if (tx_dvalid && tx_dend) begin
            fail("beat with both valid and end");
          end
          if (tx_dvalid) begin
            if (!k.stored) begin
              fail("payload word for a packet that was not stored");
            end else if (l0_beats >= int'(k.words)) begin
              fail("payload longer than sent");
            end else if (tx_dword != pword(k.dw2, l0_beats)) begin
              fail($sformatf("payload word %0d is %h, expected %h", l0_beats, tx_dword, pword(k.dw2, l0_beats)));
            end
            l0_beats++;
          end
          if (tx_dend) begin
            if (k.stored) begin
              if (l0_beats != int'(k.words)) begin
                fail($sformatf("payload of %0d words, expected %0d", l0_beats, k.words));
              end
              if (tx_dcrc != k.crc) begin
                fail($sformatf("CRC-32 %h, expected %h", tx_dcrc, k.crc));
              end
              if (tx_dabort != k.abort) begin
                fail("abort flag differs");
              end
            end else begin
              if (!tx_dabort) begin
                fail("packet that was not stored ended without abort");
              end
              abort_only++;
            end
            payloads++;
            l0_wire = W_IDLE;
          end
        end else if (l0_wire == W_DATA) begin
          fail("gap in payload");
          l0_wire = W_IDLE;
        end else if (l0_wait >= 0) begin
          l0_wait++;
          if (l0_wait > 12) begin
            fail("first payload beat later than 12 cycles");
            l0_wire = W_IDLE;
          end
        end else begin
          l0_wait = 0;
        end
      end else if (tx_dvalid || tx_dend) begin
        fail("payload beat without a request");
      end

      // Acknowledge in order, only headers already on the wire
      if (l0_unacked.size() != 0 && !rt_req && l0_resend.size() == 0 && l0_sent_at[l0_unacked[0]] >= 0) begin
        if ((l0_ack_delay >= 0 && cycle >= l0_sent_at[l0_unacked[0]] + l0_ack_delay) || l0_ack_requests > 0) begin
          t = l0_unacked.pop_front();
          if (l0_ack_requests > 0) begin
            l0_ack_requests--;
          end
          tx_acked  <= 1'b1;
          tx_acktag <= TAGW'(t);
          k = l0_inflight[t];
          if (k.stored && k.src < 5) begin
            rel_expected[k.src]++;
          end
          l0_acked_at[t] = cycle;
        end
      end

      // Forget every unacknowledged header
      if (l0_flush_req) begin
        l0_flush_req = 1'b0;
        tx_flush <= 1'b1;
        foreach (l0_unacked[i]) begin
          k = l0_inflight[l0_unacked[i]];
          if (k.stored && k.src < 5) begin
            rel_expected[k.src]++;
          end
        end
        l0_unacked.delete();
        l0_resend.delete();
      end

      // Resend every unacknowledged header
      if (l0_resend_req) begin
        l0_resend_req = 1'b0;
        l0_resend     = l0_unacked;
      end
      rt_req    <= l0_resend.size() != 0;
      rt_tag    <= l0_resend.size() != 0 ? TAGW'(l0_resend[0]) : '0;
      tx_hready <= l0_open && !l0_hold && (l0_resend.size() != 0 || l0_unacked.size() < 4);
    end
  end

  // Check releases, takes and idle outputs
  // A region must never be released between the start and the end of its
  // own read.
  bit reading     [5];
  bit read_region [5];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        reading[s] = 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (cred_grant[s] || pk_valid[s] || rd_busy[s] || rd_valid[s] || rd_end[s]) begin
          fail($sformatf("port %0d output active in reset", s + 1));
        end
      end
      if (tx_hvalid || tx_dvalid || tx_dend || dfr_take) begin
        fail("merge output active in reset");
      end
    end else begin
      for (int s = 0; s < 5; s++) begin
        if (pk_take[s] && !pk_valid[s]) begin
          fail($sformatf("source %0d taken without an offer", s));
        end
        if (rel[s]) begin
          rel_seen[s]++;
          if (rel_seen[s] > rel_expected[s]) begin
            fail($sformatf("source %0d released before acknowledgement", s));
          end
          if (reading[s] && rel_region[s] == read_region[s]) begin
            fail($sformatf("source %0d region %0d released while it was read", s, rel_region[s]));
          end
        end
        if (rd_start[s]) begin
          reading[s]     = 1'b1;
          read_region[s] = rd_region[s];
        end else if (rd_end[s]) begin
          reading[s] = 1'b0;
        end
      end
      if (dfr_take && !dfr_valid) begin
        fail("deferred header taken without an offer");
      end
      for (int p = 0; p < 4; p++) begin
        if (mem_conflicts[p] != 0) begin
          fail($sformatf("port %0d memory read and written in one cycle", p + 1));
        end
      end
    end
  end

  // Test steps
  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reset_all(bit advertise = 1'b1, bit offer = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    exp_all.delete();
    dev_all.delete();
    for (int p = 0; p < 4; p++) begin
      dev_hold[p]    = 1'b0;
      dev_kill_at[p] = -1;
      adv_req[p]     = 1'b0;
      clear_req[p]   = 1'b0;
    end
    for (int s = 0; s < 5; s++) begin
      rel_expected[s] = 0;
      rel_seen[s]     = 0;
    end
    hep_q.delete();
    dfr_q.delete();
    order_log.delete();
    dev_max_gap     = 2;
    l0_open         = 1'b1;
    l0_ack_delay    = 20;
    l0_ack_requests = 0;
    l0_flush_req    = 1'b0;
    l0_resend_req   = 1'b0;
    payloads        = 0;
    abort_only      = 0;
    resends         = 0;
    headers         = 0;
    flagged_resends = 0;
    for (int f = 0; f < 4; f++) begin
      flags_seen[f] = 0;
    end
    hep_rels        = 0;
    hep_tail        = 0;
    first_beat_max  = 0;
    if (offer) begin
      offer_dfr(make_pkt(DFR, 1'b1, 4));
    end
    cycles(3);
    rst_n = 1'b1;
    // Advertise credits in the first cycle after reset
    for (int p = 0; p < 4; p++) begin
      adv_req[p] = advertise;
    end
    cycles(1);
  endtask

  function automatic bit idle();
    bit quiet;
    quiet = hep_q.size() == 0 && dfr_q.size() == 0 && !l0_hold && l0_wire == W_IDLE
            && !l0_resend_req && l0_resend.size() == 0;
    for (int p = 0; p < 4; p++) begin
      quiet = quiet && dev_state[p] == D_IDLE;
    end
    return quiet && dev_all.size() == 0 && exp_all.size() == 0;
  endfunction

  task automatic wait_idle(int limit);
    int n;
    n = 0;
    while (!idle() && n < limit) begin
      cycles(1);
      n++;
    end
    if (!idle()) begin
      fail($sformatf("traffic not finished after %0d cycles", limit));
      for (int s = 0; s < 6; s++) begin
        if (exp_count(s) != 0) begin
          $display("[upstream]   source %0d still expects %0d packets", s, exp_count(s));
        end
      end
    end
    cycles(4);
  endtask

  task automatic wait_devices(int limit);
    int n;
    bit quiet;
    n = 0;
    do begin
      quiet = 1'b1;
      for (int p = 0; p < 4; p++) begin
        quiet = quiet && dev_state[p] == D_IDLE;
      end
      quiet = quiet && dev_all.size() == 0;
      cycles(1);
      n++;
    end while (!quiet && n < limit);
    cycles(20);
  endtask

  // Wait for every acknowledgement, then check that all is free again
  task automatic drain(int limit);
    int n;
    wait_idle(limit);
    l0_ack_requests = 100;
    n = 0;
    while (l0_unacked.size() != 0 && n < 2000) begin
      cycles(1);
      n++;
    end
    l0_ack_requests = 0;
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      if (!empty[p]) begin
        fail($sformatf("port %0d not empty at the end", p + 1));
      end
      expect_int($sformatf("port %0d regions held", p + 1), port_busy[p], 0);
      expect_int($sformatf("port %0d device credits", p + 1), dev_credits[p], 4);
    end
    for (int s = 0; s < 5; s++) begin
      expect_int($sformatf("source %0d releases", s), rel_seen[s], rel_expected[s]);
    end
    if (hep_held) begin
      fail("hub endpoint packet never released");
    end
  endtask

  task automatic begin_test(string name);
    test_name = name;
    $display("[upstream] %s: start", name);
  endtask

  task automatic end_test(int first_error);
    if (errors == first_error) begin
      passed++;
      $display("[upstream] %s: PASS", test_name);
    end else begin
      failed++;
      $display("[upstream] %s: FAIL (%0d errors)", test_name, errors - first_error);
    end
  endtask

  function automatic bit selected(string name);
    return only_name == "" || only_name == name;
  endfunction

  function automatic void send(int port, pkt_t k);
    k.src = 3'(port);
    dev_all.push_back(k);
  endfunction

  function automatic void offer_hep(pkt_t k);
    hep_q.push_back(k);
    exp_all.push_back(k);
  endfunction

  function automatic void offer_dfr(pkt_t k);
    dfr_q.push_back(k);
    exp_all.push_back(k);
  endfunction

  function automatic void expect_order(int want [$]);
    string got_text;
    string want_text;
    got_text  = "";
    want_text = "";
    foreach (order_log[i]) begin
      got_text = {got_text, $sformatf(" %0d", order_log[i])};
    end
    foreach (want[i]) begin
      want_text = {want_text, $sformatf(" %0d", want[i])};
    end
    if (got_text != want_text) begin
      fail($sformatf("source order%s, expected%s", got_text, want_text));
    end
  endfunction

  // Four credits when idle, again after a new advertisement
  task automatic test_credits_idle();
    int first_error;
    first_error = errors;
    begin_test("credits_idle");
    reset_all(1'b0);
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      expect_int($sformatf("port %0d credits before the advertisement", p + 1), dev_credits[p], 0);
    end
    for (int p = 0; p < 4; p++) begin
      adv_req[p] = 1'b1;
    end
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      expect_int($sformatf("port %0d credits after reset", p + 1), dev_credits[p], broken() ? 3 : 4);
      if (!empty[p]) begin
        fail($sformatf("port %0d not empty after reset", p + 1));
      end
    end
    for (int p = 0; p < 4; p++) begin
      adv_req[p] = 1'b1;
    end
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      expect_int($sformatf("port %0d credits after advertisement", p + 1), dev_credits[p], 4);
    end
    end_test(first_error);
  endtask

  // Rotation order with every source ready, then with some empty
  task automatic test_round_robin();
    int first_error;
    int want [$];
    first_error = errors;
    begin_test("round_robin");
    reset_all();
    l0_open = 1'b0;

    // Start at port 1 after reset
    for (int p = 3; p >= 0; p--) begin
      send(p, make_pkt(p, 1'b0, 0));
    end
    cycles(40);
    l0_open = 1'b1;
    wait_idle(500);
    want = {0, 1, 2, 3};
    expect_order(want);

    // Serve every source in turn
    l0_open = 1'b0;
    order_log.delete();
    offer_dfr(make_pkt(DFR, 1'b0, 0));
    cycles(10);
    for (int p = 0; p < 4; p++) begin
      send(p, make_pkt(p, 1'b0, 0));
      send(p, make_pkt(p, 1'b0, 0));
    end
    offer_hep(make_pkt(HEP, 1'b0, 0));
    offer_hep(make_pkt(HEP, 1'b0, 0));
    offer_dfr(make_pkt(DFR, 1'b0, 0));
    cycles(80);
    l0_open = 1'b1;
    wait_idle(500);
    want = {5, 0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4};
    if (broken()) begin
      want = {5, 1, 0, 2, 3, 4, 5, 0, 1, 2, 3, 4};
    end
    expect_order(want);

    // Skip sources with nothing ready
    l0_open = 1'b0;
    order_log.delete();
    offer_dfr(make_pkt(DFR, 1'b0, 0));
    cycles(10);
    send(1, make_pkt(1, 1'b0, 0));
    send(1, make_pkt(1, 1'b0, 0));
    send(3, make_pkt(3, 1'b0, 0));
    cycles(60);
    l0_open = 1'b1;
    wait_idle(500);
    want = {5, 1, 3, 1};
    expect_order(want);
    drain(500);
    end_test(first_error);
  endtask

  // Two 1,024-byte payloads fill both regions, one with a bad CRC-32
  task automatic test_max_payload();
    int   first_error;
    pkt_t a;
    pkt_t b;
    first_error = errors;
    begin_test("max_payload");
    reset_all();
    l0_open      = 1'b0;
    l0_ack_delay = 40;
    a = make_pkt(0, 1'b1, 256);
    b = make_pkt(0, 1'b1, 256);
    b.crc    = b.crc ^ 32'h8000_0001;
    b.crc_ok = 1'b0;
    send(0, a);
    send(0, b);
    wait_devices(1000);
    expect_int("packets waiting", exp_count(0), 2);
    expect_int("regions held", port_busy[0], 2);
    if (broken()) begin
      b     = exp_all[exp_index(0, 1)];
      b.crc = a.crc;
      exp_all[exp_index(0, 1)] = b;
    end
    l0_open = 1'b1;
    drain(2000);
    expect_int("payloads", payloads, 2);
    expect_int("rows written", mem_writes[0], 256);
    expect_int("cycles from tx_dreq to the first beat", first_beat_max, 7);

    // Forward an aborted payload with its abort flag, and an empty payload
    a = make_pkt(0, 1'b1, 30);
    a.abort = 1'b1;
    send(0, a);
    send(0, make_pkt(0, 1'b1, 0));
    drain(1000);
    expect_int("payloads", payloads, 4);
    expect_int("cycles from tx_dreq to the first or end beat", first_beat_max, 7);

    // Cut a payload longer than 1,024 bytes at 256 words and abort it
    l0_open = 1'b0;
    send(0, make_pkt(0, 1'b1, 100));
    send(0, make_pkt(0, 1'b1, 260));
    wait_devices(1000);
    b       = exp_all[exp_index(0, 1)];
    b.words = 9'd256;
    b.abort = 1'b1;
    exp_all[exp_index(0, 1)] = b;
    l0_open = 1'b1;
    drain(2000);
    expect_int("payloads", payloads, 6);
    end_test(first_error);
  endtask

  // Credits follow free entries and regions, and the buffer never overflows
  task automatic test_credit_rule();
    int first_error;
    int want [5];
    first_error = errors;
    begin_test("credit_rule");
    reset_all();
    l0_open = 1'b0;
    want = '{3, 2, 2, 1, 0};
    if (broken()) begin
      want[0] = 4;
    end
    for (int n = 0; n < 5; n++) begin
      send(1, make_pkt(1, n < 3, 8));
      wait_devices(200);
      expect_int($sformatf("credits after packet %0d", n + 1), dev_credits[1], want[n]);
    end

    // Offer more than the buffer can hold
    for (int n = 0; n < 4; n++) begin
      send(1, make_pkt(1, 1'b0, 0));
    end
    cycles(100);
    expect_int("headers still at the device", dev_count(1), 4);
    expect_int("headers held", int'(g_port[1].u_upbuf.count), 4);
    expect_int("device credits", dev_credits[1], 0);
    l0_open = 1'b1;
    drain(2000);
    expect_int("payloads", payloads, 3);
    end_test(first_error);
  endtask

  // A data packet with no free region is sent with an abort
  task automatic test_no_region();
    int   first_error;
    pkt_t k;
    first_error = errors;
    begin_test("no_region");
    reset_all();
    l0_open = 1'b0;
    send(2, make_pkt(2, 1'b1, 30));
    send(2, make_pkt(2, 1'b1, 30));
    k = make_pkt(2, 1'b1, 30);
    send(2, k);
    wait_devices(500);
    expect_int("regions held", port_busy[2], 2);
    if (exp_count(2) != 3 || exp_all[exp_index(2, 2)].stored) begin
      fail("third packet was expected unstored");
    end
    expect_int("third packet offered unstored", int'(g_port[2].u_upbuf.hdr_stored[entry_after(g_port[2].u_upbuf.rd_entry)]), 0);
    l0_open = 1'b1;
    drain(1000);
    expect_int("abort-only payloads", abort_only, broken() ? 0 : 1);
    expect_int("payloads", payloads, 3);
    end_test(first_error);
  endtask

  // Resend through rt_req, read the payload again, hold a new header back
  task automatic test_resend();
    int first_error;
    int reads_at_start;
    first_error = errors;
    begin_test("resend");
    reset_all();
    reads_at_start = mem_reads[2];
    l0_ack_delay = -1;
    send(2, make_pkt(2, 1'b1, 40));
    send(2, make_pkt(2, 1'b0, 0));
    wait_idle(500);
    expect_int("payloads before resend", payloads, 1);
    l0_open = 1'b0;
    send(3, make_pkt(3, 1'b0, 0));
    cycles(30);
    l0_resend_req = 1'b1;
    l0_open       = 1'b1;
    wait_idle(500);
    expect_order({2, 2, 3});
    expect_int("resent headers", resends, broken() ? 3 : 2);
    expect_int("payloads after resend", payloads, 2);
    expect_int("new headers", headers, 3);
    expect_int("port 3 memory rows read", mem_reads[2] - reads_at_start, 40);
    drain(500);
    end_test(first_error);
  endtask

  // Acknowledgements release regions, never while a payload is read
  task automatic test_ack_release();
    int first_error;
    first_error = errors;
    begin_test("ack_release");
    reset_all();
    l0_ack_delay = -1;
    send(3, make_pkt(3, 1'b1, 100));
    send(3, make_pkt(3, 1'b1, 50));
    wait_idle(1000);
    cycles(10);
    expect_int("releases before acknowledgement", rel_seen[3], 0);
    expect_int("device credits with both regions held", dev_credits[3], 2);
    if (empty[3]) begin
      fail("port 4 empty while regions are held");
    end
    l0_ack_requests = 1;
    cycles(10);
    expect_int("releases after one acknowledgement", rel_seen[3], 1);
    expect_int("device credits with one region held", dev_credits[3], broken() ? 4 : 3);
    l0_ack_requests = 1;
    cycles(10);
    expect_int("releases after two acknowledgements", rel_seen[3], 2);
    expect_int("device credits with no region held", dev_credits[3], 4);
    if (!empty[3]) begin
      fail("port 4 not empty after release");
    end

    // Acknowledge long payloads while they are still on the wire
    l0_ack_delay = 8;
    send(3, make_pkt(3, 1'b1, 256));
    send(3, make_pkt(3, 1'b1, 256));
    send(0, make_pkt(0, 1'b1, 200));
    drain(3000);
    end_test(first_error);
  endtask

  // Port reset in mid-payload while the read side sends an older packet
  task automatic test_port_reset();
    int   first_error;
    int   n;
    pkt_t a;
    pkt_t d;
    pkt_t e;
    first_error = errors;
    begin_test("port_reset");
    reset_all();
    l0_ack_delay = 600;
    a = make_pkt(0, 1'b1, 200);
    send(0, a);
    n = 0;
    while (!(l0_wire == W_DATA && l0_beats > 10) && n < 2000) begin
      cycles(1);
      n++;
    end
    dev_kill_at[0] = 30;
    send(0, make_pkt(0, 1'b1, 120));
    n = 0;
    while (dev_kill_at[0] >= 0 && n < 500) begin
      cycles(1);
      n++;
    end
    expect_int("cleared in mid-payload", dev_kill_at[0], -1);
    if (!(l0_wire == W_DATA)) begin
      fail("older payload was not being read at the clear");
    end
    n = grants[0];
    cycles(8);
    expect_int("credits granted between the clear and the advertisement", grants[0] - n, 0);
    adv_req[0] = 1'b1;
    cycles(20);
    expect_int("device credits with one region held", dev_credits[0], broken() ? 4 : 3);
    send(0, make_pkt(0, 1'b1, 10));
    wait_idle(1000);
    expect_int("payloads", payloads, 2);

    // Clear with a finished packet not yet taken and drop it
    l0_ack_requests = 2;
    cycles(10);
    expect_int("regions held before the second clear", port_busy[0], 0);
    l0_open = 1'b0;
    d = make_pkt(0, 1'b0, 0);
    e = make_pkt(0, 1'b1, 8);
    send(0, d);
    send(0, e);
    wait_devices(200);
    expect_int("packets in the buffer", int'(g_port[0].u_upbuf.count), 1);
    clear_req[0] = 1'b1;
    cycles(1);
    adv_req[0] = 1'b1;
    e = exp_all[exp_index(0, 1)];
    exp_all.delete(exp_index(0, 1));
    if (!e.stored) begin
      fail("dropped packet was expected stored");
    end
    port_busy[0]--;
    cycles(10);
    l0_open = 1'b1;
    send(0, make_pkt(0, 1'b0, 0));
    drain(2000);
    end_test(first_error);
  endtask

  // Hub endpoint packets and deferred returns
  task automatic test_hub_deferred();
    int   first_error;
    int   n;
    pkt_t k;
    first_error = errors;
    begin_test("hub_deferred");
    reset_all();
    k = make_pkt(HEP, 1'b0, 0);
    k.dw1[3:0] = TP_NRDY;
    offer_hep(k);
    offer_hep(make_pkt(HEP, 1'b1, 60));
    offer_hep(make_pkt(HEP, 1'b1, 0));
    offer_dfr(make_pkt(DFR, 1'b1, 16));
    offer_dfr(make_pkt(DFR, 1'b0, 0));
    send(0, make_pkt(0, 1'b1, 12));
    drain(2000);
    expect_int("hub endpoint releases", hep_rels, broken() ? 1 : 2);
    expect_int("abort-only payloads", abort_only, 1);
    expect_int("payloads", payloads, 4);

    // Resend while the hub endpoint still shows busy after its end beat
    hep_tail     = 14;
    l0_ack_delay = -1;
    offer_hep(make_pkt(HEP, 1'b1, 20));
    n = 0;
    while (!(l0_wire == W_DATA && tx_dend) && n < 500) begin
      cycles(1);
      n++;
    end
    l0_resend_req = 1'b1;
    wait_idle(500);
    expect_int("resent headers", resends, 1);
    expect_int("payloads", payloads, 6);
    drain(500);
    end_test(first_error);
  endtask

  // A flush frees every entry and releases stored regions
  task automatic test_flush();
    int first_error;
    first_error = errors;
    begin_test("flush");
    reset_all();
    l0_ack_delay = -1;
    send(1, make_pkt(1, 1'b1, 20));
    send(1, make_pkt(1, 1'b0, 0));
    wait_idle(500);
    expect_int("releases before flush", rel_seen[1], 0);
    l0_flush_req = 1'b1;
    cycles(10);
    expect_int("releases after flush", rel_seen[1], broken() ? 0 : 1);
    for (int n = 0; n < 4; n++) begin
      send(0, make_pkt(0, 1'b0, 0));
    end
    wait_idle(500);
    expect_int("headers unacknowledged", l0_unacked.size(), 4);
    drain(500);
    end_test(first_error);
  endtask

  // Packet reset in mid-traffic, then traffic again
  task automatic test_packet_reset();
    int first_error;
    first_error = errors;
    begin_test("packet_reset");
    reset_all();
    for (int p = 0; p < 4; p++) begin
      send(p, make_pkt(p, 1'b1, 200));
      send(p, make_pkt(p, 1'b1, 100));
    end
    offer_hep(make_pkt(HEP, 1'b1, 50));
    cycles(400);
    if (payloads == 0 || idle()) begin
      fail("reset did not fall in mid-traffic");
    end
    reset_all(1'b1, 1'b1);
    cycles(2);
    expect_int("deferred headers left two cycles after reset", dfr_q.size(), 0);
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      if (!empty[p]) begin
        fail($sformatf("port %0d not empty after reset", p + 1));
      end
    end
    if (u_merge.used != 4'd1) begin
      fail("retry entries other than the deferred header held after reset");
    end
    for (int p = 0; p < 4; p++) begin
      send(p, make_pkt(p, 1'b1, 20));
    end
    drain(2000);
    expect_int("payloads after reset", payloads, broken() ? 6 : 5);
    end_test(first_error);
  endtask

  // LCW flags reach lane 0 from every port and the hub endpoint
  task automatic test_flags();
    int   first_error;
    pkt_t k;
    first_error = errors;
    begin_test("flags");
    reset_all();

    // Fill port 2's entries with all four flag values
    l0_open = 1'b0;
    for (int f = 0; f < 4; f++) begin
      k = make_pkt(1, f % 2 == 1, 6 + f);
      k.flags = 2'(f);
      send(1, k);
    end
    k = make_pkt(HEP, 1'b0, 0);
    k.flags = 2'b01;
    offer_hep(k);
    k = make_pkt(HEP, 1'b1, 5);
    k.flags = 2'b11;
    offer_hep(k);
    offer_dfr(make_pkt(DFR, 1'b1, 3));
    wait_devices(500);
    expect_int("port 2 packets waiting", exp_count(1), 4);
    if (broken()) begin
      k = exp_all[exp_index(1, 2)];
      k.flags = 2'b00;
      exp_all[exp_index(1, 2)] = k;
    end
    l0_open = 1'b1;
    wait_idle(1000);
    expect_int("headers sent with flags 00", flags_seen[0], 1);
    expect_int("headers sent with flags 01", flags_seen[1], 2);
    expect_int("headers sent with flags 10", flags_seen[2], 2);
    expect_int("headers sent with flags 11", flags_seen[3], 2);
    drain(1000);

    // Send a flagged header and data packet from every port
    for (int p = 0; p < 4; p++) begin
      k = make_pkt(p, 1'b0, 0);
      k.flags = 2'(p);
      send(p, k);
      k = make_pkt(p, 1'b1, 12);
      k.flags = 2'(3 - p);
      send(p, k);
    end
    wait_idle(1000);
    expect_int("headers sent with flags 00", flags_seen[0], 3);
    expect_int("headers sent with flags 01", flags_seen[1], 4);
    expect_int("headers sent with flags 10", flags_seen[2], 4);
    expect_int("headers sent with flags 11", flags_seen[3], 4);
    drain(1000);

    // Resend flagged headers from the retry buffer
    l0_ack_delay = -1;
    k = make_pkt(3, 1'b1, 20);
    k.flags = 2'b11;
    send(3, k);
    k = make_pkt(3, 1'b0, 0);
    k.flags = 2'b01;
    send(3, k);
    wait_idle(500);
    l0_resend_req = 1'b1;
    wait_idle(500);
    expect_int("resent headers", resends, 2);
    expect_int("resent headers with flags", flagged_resends, 2);
    drain(500);
    end_test(first_error);
  endtask

  // A header sent without a credit into a full buffer is dropped, even when
  // an entry frees up before the header ends
  task automatic test_overrun();
    int   first_error;
    int   n;
    int   count_at_start;
    int   count_at_end;
    pkt_t k;
    first_error = errors;
    begin_test("overrun");
    reset_all();
    l0_open = 1'b0;
    for (int i = 0; i < 5; i++) begin
      send(0, make_pkt(0, 1'b0, 0));
    end
    wait_devices(500);
    expect_int("headers held", int'(g_port[0].u_upbuf.count), 4);
    expect_int("device credits", dev_credits[0], 0);

    // Overrun the buffer and let the merge take the oldest header meanwhile
    k = make_pkt(0, 1'b0, 0);
    k.overrun = 1'b1;
    send(0, k);
    l0_open        = 1'b1;
    count_at_start = -1;
    count_at_end   = -1;
    n = 0;
    while (count_at_end < 0 && n < 50) begin
      if (rx_hvalid[0] && rx_hidx[0] == 2'd0) begin
        count_at_start = int'(g_port[0].u_upbuf.count);
      end
      if (rx_hend[0] && count_at_start >= 0) begin
        count_at_end = int'(g_port[0].u_upbuf.count);
      end
      cycles(1);
      n++;
    end
    expect_int("headers held when the overrun header started", count_at_start, 4);
    if (count_at_end < 0 || count_at_end > 3) begin
      fail($sformatf("no entry freed before the overrun header ended (%0d held)", count_at_end));
    end
    wait_idle(500);
    expect_int("headers sent", headers, 5);
    drain(1000);
    end_test(first_error);
  endtask

  // Random traffic from every source with random resends
  task automatic test_stress();
    int   first_error;
    int   sent;
    int   n;
    int   src;
    int   words;
    pkt_t k;
    first_error = errors;
    begin_test("stress");
    reset_all();
    l0_ack_delay = 25;
    dev_max_gap  = 3;
    sent = 0;
    for (n = 0; n < 30000 && sent < 400; n++) begin
      cycles(1);
      l0_open = $urandom_range(9) != 0;
      if ($urandom_range(7) == 0) begin
        src   = $urandom_range(5);
        words = $urandom_range(3) == 0 ? $urandom_range(256) : $urandom_range(24);
        k = make_pkt(src, $urandom_range(2) != 0, words);
        if (src != DFR) begin
          k.flags = 2'($urandom_range(3));
        end
        if (src < HEP) begin
          if (k.data && $urandom_range(9) == 0) begin
            k.crc    = ~k.crc;
            k.crc_ok = 1'b0;
          end
          if (k.data && $urandom_range(19) == 0) begin
            k.abort = 1'b1;
          end
          if ($urandom_range(29) == 0) begin
            k.good = 1'b0;
          end
          if (dev_count(src) < 6) begin
            send(src, k);
            sent++;
          end
        end else if (src == HEP && hep_q.size() < 3) begin
          offer_hep(k);
          sent++;
        end else if (src == DFR && dfr_q.size() < 3) begin
          offer_dfr(k);
          sent++;
        end
      end
      if ($urandom_range(599) == 0 && l0_unacked.size() != 0 && !rt_req) begin
        l0_resend_req = 1'b1;
      end
    end
    l0_open = 1'b1;
    drain(30000);
    $display("[upstream]   %0d packets offered, %0d headers, %0d payloads, %0d resends, %0d abort-only",
             sent, headers, payloads, resends, abort_only);
    $display("[upstream]   first payload beat at most %0d cycles after tx_dreq", first_beat_max);
    if (broken()) begin
      expect_int("headers", headers, 0);
    end
    if (resends == 0 || abort_only == 0) begin
      fail("stress run reached no resend or no abort");
    end
    end_test(first_error);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("only=%s", only_name)) begin
      only_name = "";
    end
    if (!$value$plusargs("break=%s", break_name)) begin
      break_name = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int p = 0; p < 4; p++) begin
      rx_hidx[p]    = 2'd0;
      rx_hword[p]   = '0;
      rx_hgood[p]   = 1'b0;
      rx_dword[p]   = '0;
      rx_dcrc[p]    = '0;
      rx_dcrc_ok[p] = 1'b0;
      rx_dabort[p]  = 1'b0;
    end
    rd_word[HEP]   = '0;
    rd_crc[HEP]    = '0;
    rd_abort[HEP]  = 1'b0;
    pk_hdr[HEP]    = '0;
    pk_data[HEP]   = 1'b0;
    pk_stored[HEP] = 1'b0;
    pk_region[HEP] = 1'b0;
    pk_flags[HEP]  = 2'b00;
    dfr_hdr        = '0;
    tx_dtag        = '0;
    tx_acktag      = '0;

    if (selected("credits_idle")) test_credits_idle();
    if (selected("round_robin")) test_round_robin();
    if (selected("max_payload")) test_max_payload();
    if (selected("credit_rule")) test_credit_rule();
    if (selected("no_region")) test_no_region();
    if (selected("resend")) test_resend();
    if (selected("ack_release")) test_ack_release();
    if (selected("port_reset")) test_port_reset();
    if (selected("hub_deferred")) test_hub_deferred();
    if (selected("flush")) test_flush();
    if (selected("packet_reset")) test_packet_reset();
    if (selected("flags")) test_flags();
    if (selected("overrun")) test_overrun();
    if (selected("stress")) test_stress();

    $display("[upstream] %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

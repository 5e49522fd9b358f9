// Router and downstream payload buffer unit testbench
`timescale 1ns / 1ps

module route_tb;
  import sshub_pkg::*;

  // Clock, reset and cycle count
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cyc = 0;

  always #4 clk = !clk;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // Configuration
  logic       depth_valid;
  logic [2:0] hub_depth;

  // Lane 0 receive
  logic        rx_hvalid;
  logic [1:0]  rx_hidx;
  logic [31:0] rx_hword;
  logic        rx_hend;
  logic        rx_hgood;
  logic        rx_dvalid;
  logic [31:0] rx_dword;
  logic        rx_dend;
  logic [31:0] rx_dcrc;
  logic        rx_dcrc_ok;
  logic        rx_dabort;
  logic        cred_grant;
  logic        cred_adv;

  // Ports
  logic [3:0]       port_state [PORTS];
  logic [PORTS-1:0] port_wake;
  logic [PORTS-1:0] ev_deferred;
  logic             tx_hvalid [PORTS];
  logic [95:0]      tx_hdr    [PORTS];
  logic [1:0]       tx_hflags [PORTS];
  logic             tx_hdata  [PORTS];
  logic [TAGW-1:0]  tx_htag   [PORTS];
  logic             tx_hretry [PORTS];
  logic             tx_hready [PORTS];
  logic             rt_req    [PORTS];
  logic [TAGW-1:0]  rt_tag    [PORTS];
  logic             tx_dreq   [PORTS];
  logic [TAGW-1:0]  tx_dtag   [PORTS];
  logic             tx_dvalid [PORTS];
  logic [31:0]      tx_dword  [PORTS];
  logic             tx_dend   [PORTS];
  logic [31:0]      tx_dcrc   [PORTS];
  logic             tx_dabort [PORTS];
  logic             tx_acked  [PORTS];
  logic [TAGW-1:0]  tx_acktag [PORTS];
  logic             tx_flush  [PORTS];

  // Memories
  logic        hs_men;
  logic        hs_wen;
  logic        hs_ren;
  logic [5:0]  hs_addr;
  logic [63:0] hs_din;
  logic [63:0] hs_dout;
  logic        db_men;
  logic        db_wen;
  logic        db_ren;
  logic [7:0]  db_addr;
  logic [63:0] db_din;
  logic [63:0] db_dout;
  int          hs_errors;
  int          db_errors;

  // Payload buffer
  logic        db_wr_start;
  logic        db_wr_ok;
  logic        db_wr_region;
  logic        db_wr_valid;
  logic [31:0] db_wr_word;
  logic        db_wr_end;
  logic [31:0] db_wr_crc;
  logic        db_wr_abort;
  logic        db_rd_start;
  logic        db_rd_region;
  logic        db_rd_busy;
  logic        db_rd_valid;
  logic [31:0] db_rd_word;
  logic        db_rd_end;
  logic [31:0] db_rd_crc;
  logic        db_rd_abort;
  logic        db_rel;
  logic        db_rel_region;
  logic [1:0]  db_free_regions;

  // Merge and hub endpoint
  logic        dfr_valid;
  logic [95:0] dfr_hdr;
  logic        dfr_take;
  logic        hep_hvalid;
  logic [95:0] hep_hdr;
  logic        hep_hdata;
  logic        hep_dvalid;
  logic [31:0] hep_dword;
  logic        hep_dend;
  logic        hep_dcrc_ok;
  logic        hep_dabort;

  sshub_route u_route (
    .clk             (clk),
    .rst_n           (rst_n),
    .depth_valid     (depth_valid),
    .hub_depth       (hub_depth),
    .rx_hvalid       (rx_hvalid),
    .rx_hidx         (rx_hidx),
    .rx_hword        (rx_hword),
    .rx_hend         (rx_hend),
    .rx_hgood        (rx_hgood),
    .rx_dvalid       (rx_dvalid),
    .rx_dword        (rx_dword),
    .rx_dend         (rx_dend),
    .rx_dcrc         (rx_dcrc),
    .rx_dcrc_ok      (rx_dcrc_ok),
    .rx_dabort       (rx_dabort),
    .cred_grant      (cred_grant),
    .cred_adv        (cred_adv),
    .port_state      (port_state),
    .port_wake       (port_wake),
    .ev_deferred     (ev_deferred),
    .tx_hvalid       (tx_hvalid),
    .tx_hdr          (tx_hdr),
    .tx_hflags       (tx_hflags),
    .tx_hdata        (tx_hdata),
    .tx_htag         (tx_htag),
    .tx_hretry       (tx_hretry),
    .tx_hready       (tx_hready),
    .rt_req          (rt_req),
    .rt_tag          (rt_tag),
    .tx_dreq         (tx_dreq),
    .tx_dtag         (tx_dtag),
    .tx_dvalid       (tx_dvalid),
    .tx_dword        (tx_dword),
    .tx_dend         (tx_dend),
    .tx_dcrc         (tx_dcrc),
    .tx_dabort       (tx_dabort),
    .tx_acked        (tx_acked),
    .tx_acktag       (tx_acktag),
    .tx_flush        (tx_flush),
    .hs_men          (hs_men),
    .hs_wen          (hs_wen),
    .hs_ren          (hs_ren),
    .hs_addr         (hs_addr),
    .hs_din          (hs_din),
    .hs_dout         (hs_dout),
    .db_wr_start     (db_wr_start),
    .db_wr_ok        (db_wr_ok),
    .db_wr_region    (db_wr_region),
    .db_wr_valid     (db_wr_valid),
    .db_wr_word      (db_wr_word),
    .db_wr_end       (db_wr_end),
    .db_wr_crc       (db_wr_crc),
    .db_wr_abort     (db_wr_abort),
    .db_rd_start     (db_rd_start),
    .db_rd_region    (db_rd_region),
    .db_rd_busy      (db_rd_busy),
    .db_rd_valid     (db_rd_valid),
    .db_rd_word      (db_rd_word),
    .db_rd_end       (db_rd_end),
    .db_rd_crc       (db_rd_crc),
    .db_rd_abort     (db_rd_abort),
    .db_rel          (db_rel),
    .db_rel_region   (db_rel_region),
    .db_free_regions (db_free_regions),
    .dfr_valid       (dfr_valid),
    .dfr_hdr         (dfr_hdr),
    .dfr_take        (dfr_take),
    .hep_hvalid      (hep_hvalid),
    .hep_hdr         (hep_hdr),
    .hep_hdata       (hep_hdata),
    .hep_dvalid      (hep_dvalid),
    .hep_dword       (hep_dword),
    .hep_dend        (hep_dend),
    .hep_dcrc_ok     (hep_dcrc_ok),
    .hep_dabort      (hep_dabort)
  );

  sshub_dnbuf u_dnbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_start     (db_wr_start),
    .wr_ok        (db_wr_ok),
    .wr_region    (db_wr_region),
    .wr_valid     (db_wr_valid),
    .wr_word      (db_wr_word),
    .wr_end       (db_wr_end),
    .wr_crc       (db_wr_crc),
    .wr_abort     (db_wr_abort),
    .rd_start     (db_rd_start),
    .rd_region    (db_rd_region),
    .rd_busy      (db_rd_busy),
    .rd_valid     (db_rd_valid),
    .rd_word      (db_rd_word),
    .rd_end       (db_rd_end),
    .rd_crc       (db_rd_crc),
    .rd_abort     (db_rd_abort),
    .rel          (db_rel),
    .rel_region   (db_rel_region),
    .free_regions (db_free_regions),
    .mem_men      (db_men),
    .mem_wen      (db_wen),
    .mem_ren      (db_ren),
    .mem_addr     (db_addr),
    .mem_din      (db_din),
    .mem_dout     (db_dout)
  );

  route_mem #(.WORDS (64), .ABITS (6)) u_hsmem (
    .clk    (clk),
    .men    (hs_men),
    .wen    (hs_wen),
    .ren    (hs_ren),
    .addr   (hs_addr),
    .din    (hs_din),
    .dout   (hs_dout),
    .errors (hs_errors)
  );

  route_mem #(.WORDS (256), .ABITS (8)) u_dbmem (
    .clk    (clk),
    .men    (db_men),
    .wen    (db_wen),
    .ren    (db_ren),
    .addr   (db_addr),
    .din    (db_din),
    .dout   (db_dout),
    .errors (db_errors)
  );

  // ---------------------------------------------------------------------
  // Test bookkeeping
  string cur_test = "";
  string brk = "";
  int    test_errors = 0;
  int    n_pass = 0;
  int    n_fail = 0;
  int    err_shown = 0;

  function automatic void check(bit cond, string msg);
    if (!cond) begin
      test_errors++;
      if (err_shown < 40) begin
        $display("    error at cycle %0d: %s", cyc, msg);
      end
      err_shown++;
    end
  endfunction

  // The key expectation of a test, inverted by +break=<test> to show that it can fail
  function automatic void key(bit cond, string msg);
    check(cond ^ (brk == cur_test), {"key: ", msg});
  endfunction

  // Payload contents are a function of the header id in DW2
  function automatic logic [31:0] pword(logic [31:0] id, int i);
    return (id * 32'h9E37_79B1) ^ (32'(i) * 32'h85EB_CA6B) ^ 32'h0F0F_0F0F;
  endfunction

  function automatic logic [31:0] pcrc(logic [31:0] id);
    return id ^ 32'hC0C0_A5A5;
  endfunction

  function automatic logic [31:0] mk_dw0(logic [4:0] kind, logic [19:0] route);
    return {7'h15, route, kind};
  endfunction

  function automatic logic [31:0] mk_dw1(int words);
    return {16'(words * 4), 16'h0000};
  endfunction

  // ---------------------------------------------------------------------
  // Link stand-ins, one per downstream port
  localparam int HOLD_CYCLES = 4;

  // A delay of 5 raises tx_dreq in the sixth cycle after the header is taken,
  // as the link does when it frames DW3 at once
  localparam int LINK_DREQ_DELAY = 5;

  // Lane 0 delivers the first payload word in the commit cycle here, one
  // cycle before the real link does, so the line holds requests up to this
  // delay and overflows at the next
  localparam int LINE_DREQ_DELAY = 14;

  int          credits    [PORTS];
  bit          blocked    [PORTS];
  int          hold       [PORTS];
  bit          auto_ack   [PORTS];
  int          ack_delay  [PORTS];
  int          dreq_delay [PORTS];
  logic [4:0]  ua_tag     [PORTS][$];
  logic [95:0] ua_hdr     [PORTS][$];
  longint      ua_cyc     [PORTS][$];
  bit          ua_done    [PORTS][$];
  bit          rt_on      [PORTS];
  int          rt_pos     [PORTS];
  logic [4:0]  pq_tag     [PORTS][$];
  logic [31:0] pq_id      [PORTS][$];
  longint      pq_cyc     [PORTS][$];
  bit          pl_busy    [PORTS];
  bit          pl_started [PORTS];
  longint      pl_dcyc    [PORTS];
  logic [31:0] pl_id      [PORTS];
  logic [4:0]  pl_tag     [PORTS];
  int          pl_n       [PORTS];
  bit          pl_bad     [PORTS];
  bit          flush_req  [PORTS];
  bit          was_u0     [PORTS];
  bit          pl_drain   [PORTS];
  bit          manual_ack [PORTS];

  // Logs of what each port took
  logic [95:0] acc_hdr   [PORTS][$];
  logic [4:0]  acc_tag   [PORTS][$];
  logic [1:0]  acc_flags [PORTS][$];
  bit          acc_data  [PORTS][$];
  bit          acc_retry [PORTS][$];
  longint      acc_cyc   [PORTS][$];
  logic [31:0] pay_id    [PORTS][$];
  int          pay_n     [PORTS][$];
  logic [31:0] pay_crc   [PORTS][$];
  bit          pay_abort [PORTS][$];
  bit          pay_bad   [PORTS][$];
  int          wake_count [PORTS];
  int          dfr_count  [PORTS];

  function automatic bit tag_in_flight(logic [4:0] tag);
    for (int q = 0; q < PORTS; q++) begin
      foreach (ua_tag[q][i]) begin
        if (ua_tag[q][i] == tag) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void link_reset(int p);
    credits[p]    = 4;
    blocked[p]    = 1'b0;
    hold[p]       = 0;
    auto_ack[p]   = 1'b1;
    ack_delay[p]  = 20;
    dreq_delay[p] = LINK_DREQ_DELAY;
    ua_tag[p].delete();
    ua_hdr[p].delete();
    ua_cyc[p].delete();
    ua_done[p].delete();
    pl_drain[p]   = 1'b0;
    rt_on[p]      = 1'b0;
    rt_pos[p]     = 0;
    pq_tag[p].delete();
    pq_id[p].delete();
    pq_cyc[p].delete();
    pl_busy[p]    = 1'b0;
    pl_started[p] = 1'b0;
    flush_req[p]  = 1'b0;
    manual_ack[p] = 1'b0;
    was_u0[p]     = 1'b1;
    acc_hdr[p].delete();
    acc_tag[p].delete();
    acc_flags[p].delete();
    acc_data[p].delete();
    acc_retry[p].delete();
    acc_cyc[p].delete();
    pay_id[p].delete();
    pay_n[p].delete();
    pay_crc[p].delete();
    pay_abort[p].delete();
    pay_bad[p].delete();
    wake_count[p] = 0;
    dfr_count[p]  = 0;
  endfunction

  // Drop every unacknowledged header, as a link does on flush
  function automatic void link_forget(int p);
    ua_tag[p].delete();
    ua_hdr[p].delete();
    ua_cyc[p].delete();
    ua_done[p].delete();
    pq_tag[p].delete();
    pq_id[p].delete();
    pq_cyc[p].delete();
    rt_on[p] = 1'b0;
    if (pl_busy[p]) begin
      pl_drain[p] = 1'b1;
    end
    pl_busy[p] = 1'b0;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      tx_dreq[p]  <= 1'b0;
      tx_acked[p] <= 1'b0;
      tx_flush[p] <= 1'b0;
      if (!rst_n) begin
        tx_hready[p] <= 1'b0;
        rt_req[p]    <= 1'b0;
        rt_tag[p]    <= '0;
        tx_dtag[p]   <= '0;
        tx_acktag[p] <= '0;
        continue;
      end

      // Forget everything on a flush
      if (flush_req[p]) begin
        tx_flush[p] <= 1'b1;
        flush_req[p] = 1'b0;
        link_forget(p);
      end

      // Take a header
      if (tx_hvalid[p] && tx_hready[p]) begin
        acc_hdr[p].push_back(tx_hdr[p]);
        acc_tag[p].push_back(tx_htag[p]);
        acc_flags[p].push_back(tx_hflags[p]);
        acc_data[p].push_back(tx_hdata[p]);
        acc_retry[p].push_back(tx_hretry[p]);
        acc_cyc[p].push_back(cyc);
        if (rt_req[p]) begin
          check(tx_hretry[p] && tx_htag[p] == rt_tag[p], $sformatf("port %0d: header presented during a resend is not the one asked for", p + 1));
          if (rt_pos[p] < ua_hdr[p].size()) begin
            check(tx_hdr[p] == ua_hdr[p][rt_pos[p]], $sformatf("port %0d: resent header words differ", p + 1));
            ua_cyc[p][rt_pos[p]]  = cyc;
            ua_done[p][rt_pos[p]] = !tx_hdata[p];
          end
          rt_pos[p]++;
        end else begin
          check(!tx_hretry[p], $sformatf("port %0d: resend flag without a request", p + 1));
          check(tx_htag[p] == TAG_ITP || !tag_in_flight(tx_htag[p]), $sformatf("port %0d: tag %0d already in flight", p + 1, tx_htag[p]));
          check(credits[p] > 0, $sformatf("port %0d: header taken with no credit", p + 1));
          credits[p]--;
          ua_tag[p].push_back(tx_htag[p]);
          ua_hdr[p].push_back(tx_hdr[p]);
          ua_cyc[p].push_back(cyc);
          ua_done[p].push_back(!tx_hdata[p]);
        end
        if (tx_hdata[p]) begin
          pq_tag[p].push_back(tx_htag[p]);
          pq_id[p].push_back(tx_hdr[p][95:64]);
          pq_cyc[p].push_back(cyc);
        end
        hold[p] = HOLD_CYCLES;
      end

      // Collect payload beats, or ignore the rest of an abandoned one
      if (pl_drain[p] && !pl_busy[p]) begin
        if (tx_dend[p]) begin
          pl_drain[p] = 1'b0;
        end
      end else if (tx_dvalid[p] || tx_dend[p]) begin
        if (!pl_busy[p] || cyc <= pl_dcyc[p]) begin
          check(1'b0, $sformatf("port %0d: payload beat with no request", p + 1));
        end else begin
          check(!(tx_dvalid[p] && tx_dend[p]), $sformatf("port %0d: word and end beat together", p + 1));
          if (!pl_started[p] && cyc - pl_dcyc[p] > 11) begin
            check(1'b0, $sformatf("port %0d: first beat %0d cycles after the request", p + 1, cyc - pl_dcyc[p]));
            pl_bad[p] = 1'b1;
          end
          pl_started[p] = 1'b1;
          if (tx_dvalid[p]) begin
            if (tx_dword[p] != pword(pl_id[p], pl_n[p])) begin
              pl_bad[p] = 1'b1;
            end
            pl_n[p]++;
          end
          if (tx_dend[p]) begin
            foreach (ua_tag[p][i]) begin
              if (ua_tag[p][i] == pl_tag[p]) begin
                ua_done[p][i] = 1'b1;
              end
            end
            pay_id[p].push_back(pl_id[p]);
            pay_n[p].push_back(pl_n[p]);
            pay_crc[p].push_back(tx_dcrc[p]);
            pay_abort[p].push_back(tx_dabort[p]);
            pay_bad[p].push_back(pl_bad[p]);
            pl_busy[p] = 1'b0;
          end
        end
      end else if (pl_busy[p] && pl_started[p]) begin
        check(1'b0, $sformatf("port %0d: gap in a payload", p + 1));
        pl_bad[p] = 1'b1;
      end else if (pl_busy[p] && cyc - pl_dcyc[p] > 11) begin
        check(1'b0, $sformatf("port %0d: no payload beat within 12 cycles of the request", p + 1));
        pay_id[p].push_back(pl_id[p]);
        pay_n[p].push_back(-1);
        pay_crc[p].push_back('0);
        pay_abort[p].push_back(1'b1);
        pay_bad[p].push_back(1'b1);
        pl_busy[p] = 1'b0;
        pl_drain[p] = 1'b1;
      end

      // Ask for the next payload once the header has gone out
      if (!pl_busy[p] && !pl_drain[p] && pq_tag[p].size() > 0 && cyc >= pq_cyc[p][0] + longint'(dreq_delay[p])) begin
        tx_dreq[p] <= 1'b1;
        tx_dtag[p] <= pq_tag[p][0];
        pl_tag[p]     = pq_tag[p][0];
        pl_busy[p]    = 1'b1;
        pl_started[p] = 1'b0;
        pl_dcyc[p]    = cyc + 1;
        pl_id[p]      = pq_id[p][0];
        pl_n[p]       = 0;
        pl_bad[p]     = 1'b0;
        void'(pq_tag[p].pop_front());
        void'(pq_id[p].pop_front());
        void'(pq_cyc[p].pop_front());
      end

      // Acknowledge in order once the payload has gone, or at once when the
      // test asks; the device frees a header buffer and returns its credit
      if ((manual_ack[p] || (auto_ack[p] && !rt_on[p] && ua_done[p][0]
          && cyc >= ua_cyc[p][0] + longint'(ack_delay[p]))) && ua_tag[p].size() > 0) begin
        manual_ack[p] = 1'b0;
        tx_acked[p]  <= 1'b1;
        tx_acktag[p] <= ua_tag[p][0];
        if (credits[p] < 4) begin
          credits[p]++;
        end
        void'(ua_tag[p].pop_front());
        void'(ua_hdr[p].pop_front());
        void'(ua_cyc[p].pop_front());
        void'(ua_done[p].pop_front());
      end

      // Leaving U0 abandons the payload under way and the requests to come
      if (port_state[p] != LS_U0 && was_u0[p]) begin
        pq_tag[p].delete();
        pq_id[p].delete();
        pq_cyc[p].delete();
        rt_on[p] = 1'b0;
        if (pl_busy[p]) begin
          pl_drain[p] = 1'b1;
          pl_busy[p]  = 1'b0;
        end
      end

      // At U0 entry the device advertises four credits and the link resends
      // every unacknowledged header
      if (port_state[p] == LS_U0 && !was_u0[p]) begin
        credits[p] = 4;
        if (ua_tag[p].size() > 0) begin
          rt_on[p]  = 1'b1;
          rt_pos[p] = 0;
        end
      end
      was_u0[p] = port_state[p] == LS_U0;

      // Resend requests and readiness
      if (rt_on[p] && rt_pos[p] >= ua_tag[p].size()) begin
        rt_on[p] = 1'b0;
      end
      rt_req[p] <= rt_on[p];
      rt_tag[p] <= rt_on[p] ? ua_tag[p][rt_pos[p]] : 5'd0;
      if (hold[p] > 0) begin
        hold[p]--;
      end
      tx_hready[p] <= port_state[p] == LS_U0 && !blocked[p] && hold[p] == 0
                      && (rt_on[p] || (credits[p] > 0 && ua_tag[p].size() < 4));
    end
  end

  // Start a resend of every unacknowledged header, as after LBAD
  task automatic lbad(int p);
    @(posedge clk);
    if (ua_tag[p].size() > 0) begin
      rt_on[p]  = 1'b1;
      rt_pos[p] = 0;
      pq_tag[p].delete();
      pq_id[p].delete();
      pq_cyc[p].delete();
    end
  endtask

  task automatic flush_port(int p);
    flush_req[p] = 1'b1;
    @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Merge and hub endpoint stand-ins
  logic [95:0] dfr_log [$];
  int          dfr_wait = 0;
  int          dfr_slow = 0;
  logic [95:0] hep_log [$];
  bit          hep_data_log [$];
  longint      hep_cyc_log [$];
  int          hep_words [$];
  bit          hep_ok [$];
  int          hep_n = 0;
  bit          hep_bad = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      dfr_take <= 1'b0;
    end else begin
      if (dfr_valid && dfr_take) begin
        dfr_log.push_back(dfr_hdr);
      end
      dfr_take <= 1'b0;
      if (dfr_valid && !dfr_take) begin
        if (dfr_wait == 0) begin
          dfr_take <= 1'b1;
          dfr_wait = $urandom_range(0, 3) + dfr_slow;
        end else begin
          dfr_wait--;
        end
      end

      if (hep_hvalid) begin
        hep_log.push_back(hep_hdr);
        hep_data_log.push_back(hep_hdata);
        hep_cyc_log.push_back(cyc);
        hep_n   = 0;
        hep_bad = 1'b0;
      end
      if (hep_dvalid) begin
        if (hep_dword != pword(hep_log[$][95:64], hep_n)) begin
          hep_bad = 1'b1;
        end
        hep_n++;
      end
      if (hep_dend) begin
        hep_words.push_back(hep_n);
        hep_ok.push_back(!hep_bad && hep_dcrc_ok && !hep_dabort);
      end

      for (int p = 0; p < PORTS; p++) begin
        if (port_wake[p]) begin
          wake_count[p]++;
        end
        if (ev_deferred[p]) begin
          dfr_count[p]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Host credits and the credit rule
  int     host_credits = 0;
  longint last_hend = 0;
  bit     hend_d = 1'b0;
  bit     commit_ready [PORTS];
  int     line_runs = 0;
  int     read_runs = 0;
  int     line_to_read = 0;
  longint last_read_start = 0;
  longint last_dend = 0;
  int held = 0;
  bit hend_good_d = 1'b0;
  int free_slots;

  always_comb begin
    free_slots = 0;
    for (int s = 0; s < 16; s++) begin
      free_slots += int'(u_route.slot_free[s]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      host_credits = 0;
      held         = 0;
      hend_good_d  = 1'b0;
      line_runs    = 0;
      read_runs    = 0;
      line_to_read = 0;
    end else begin
      // Each credit held must be backed by a slot and a region
      if (cred_grant) begin
        check(held < 4, "credit granted with four held");
        check(held + int'(hend_good_d) < free_slots, $sformatf("credit granted with %0d held and %0d free slots", held, free_slots));
        check(held < int'(db_free_regions) + 2, $sformatf("credit granted with %0d held and %0d free regions", held, db_free_regions));
      end
      check(held + int'(hend_good_d) <= free_slots, $sformatf("%0d credits held but %0d free slots", held, free_slots));
      check(held <= int'(db_free_regions) + 2, $sformatf("%0d credits held but %0d free regions", held, db_free_regions));
      check(hs_errors == 0 && db_errors == 0, "memory port misuse");

      if (hend_d) begin
        for (int p = 0; p < PORTS; p++) begin
          commit_ready[p] = tx_hready[p];
        end
      end
      hend_d      = rx_hend;
      hend_good_d = rx_hend && rx_hgood;
      if (rx_hend) begin
        last_hend = cyc;
      end
      if (rx_dend) begin
        last_dend = cyc;
      end

      // Count which source served each payload
      if (u_route.f_state == 2'd1 && u_route.f_hit != 0 && !u_route.f_to_read) begin
        line_runs++;
      end
      if (u_route.f_to_read) begin
        line_to_read++;
      end
      if (db_rd_start) begin
        read_runs++;
        last_read_start = cyc;
      end
      if (cred_adv) begin
        held         = 0;
        host_credits = 0;
      end else begin
        held         = held + int'(cred_grant) - int'(rx_hend && rx_hgood);
        host_credits = host_credits + int'(cred_grant);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Lane 0 driver
  task automatic lane(bit hv, logic [1:0] hidx, logic [31:0] hword, bit hend, bit hgood,
                      bit dv, logic [31:0] dword, bit dend, logic [31:0] dcrc, bit dok, bit dab);
    @(posedge clk);
    rx_hvalid  <= hv;
    rx_hidx    <= hidx;
    rx_hword   <= hword;
    rx_hend    <= hend;
    rx_hgood   <= hgood;
    rx_dvalid  <= dv;
    rx_dword   <= dword;
    rx_dend    <= dend;
    rx_dcrc    <= dcrc;
    rx_dcrc_ok <= dok;
    rx_dabort  <= dab;
  endtask

  task automatic lane_idle(int n);
    repeat (n) begin
      lane(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    end
  endtask

  // Send one header; a rejected one is resent by the host and keeps its credit
  task automatic send_hdr(logic [31:0] d0, logic [31:0] d1, logic [31:0] d2, bit good);
    int waited;
    waited = 0;
    while (host_credits == 0 && waited < 3000) begin
      lane_idle(1);
      waited++;
    end
    check(host_credits > 0, "host holds no credit");
    if (good) begin
      host_credits--;
    end
    lane(1, 0, d0, 0, 0, 0, 0, 0, 0, 0, 0);
    lane(1, 1, d1, 0, 0, 0, 0, 0, 0, 0, 0);
    lane(1, 2, d2, 0, 0, 0, 0, 0, 0, 0, 0);
    lane(1, 3, 32'hD3D3_0000, 0, 0, 0, 0, 0, 0, 0, 0);
    lane(0, 0, 0, 1, good, 0, 0, 0, 0, 0, 0);
  endtask

  // Send a payload right after its header
  task automatic send_pay(logic [31:0] id, int words, bit abort, int gap);
    lane_idle(gap);
    for (int i = 0; i < words; i++) begin
      lane(0, 0, 0, 0, 0, 1, pword(id, i), 0, 0, 0, 0);
    end
    lane(0, 0, 0, 0, 0, 0, 0, 1, pcrc(id), !abort, abort);
  endtask

  // Send a payload with idle cycles after word mid and before the end beat
  task automatic send_pay_gaps(logic [31:0] id, int words, int mid, int mid_gap, int end_gap);
    for (int i = 0; i < words; i++) begin
      lane(0, 0, 0, 0, 0, 1, pword(id, i), 0, 0, 0, 0);
      if (i == mid) begin
        lane_idle(mid_gap);
      end
    end
    lane_idle(end_gap);
    lane(0, 0, 0, 0, 0, 0, 0, 1, pcrc(id), 1, 0);
  endtask

  // Each returns the cycle of the header's check result, as the monitor saw it
  task automatic send_tp(logic [19:0] route, logic [31:0] id, output longint hend_cyc);
    send_hdr(mk_dw0(TYPE_TP, route), 32'h0000_0001, id, 1'b1);
    lane_idle(1);
    hend_cyc = last_hend;
  endtask

  task automatic send_dp(logic [19:0] route, logic [31:0] id, int words, output longint hend_cyc);
    send_hdr(mk_dw0(TYPE_DP, route), mk_dw1(words), id, 1'b1);
    send_pay(id, words, 1'b0, 0);
    lane_idle(1);
    hend_cyc = last_hend;
  endtask

  function automatic logic [95:0] tp_hdr(logic [19:0] route, logic [31:0] id);
    return {id, 32'h0000_0001, mk_dw0(TYPE_TP, route)};
  endfunction

  function automatic logic [95:0] dp_hdr(logic [19:0] route, logic [31:0] id, int words);
    return {id, mk_dw1(words), mk_dw0(TYPE_DP, route)};
  endfunction

  // ---------------------------------------------------------------------
  // Test control
  task automatic start_test(string name);
    rst_n <= 1'b0;
    depth_valid <= 1'b1;
    hub_depth   <= 3'd0;
    cred_adv    <= 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_state[p] <= LS_U0;
      link_reset(p);
    end
    dfr_log.delete();
    dfr_slow = 0;
    hep_log.delete();
    hep_data_log.delete();
    hep_cyc_log.delete();
    hep_words.delete();
    hep_ok.delete();
    lane_idle(4);
    rst_n <= 1'b1;
    cur_test    = name;
    test_errors = 0;
    err_shown   = 0;
    $display("[%0d] test %s", cyc, name);
    lane_idle(12);
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      n_pass++;
      $display("[%0d] pass %s", cyc, cur_test);
    end else begin
      n_fail++;
      $display("[%0d] FAIL %s (%0d errors)", cyc, cur_test, test_errors);
    end
  endtask

  // Wait until every port has drained and acknowledged its headers
  task automatic drain(int limit);
    int n;
    n = 0;
    while (n < limit) begin
      bit busy;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (ua_tag[p].size() > 0 || pq_tag[p].size() > 0 || pl_busy[p] || pl_drain[p] || rt_on[p]) begin
          busy = 1'b1;
        end
      end
      if (!busy && free_slots == 16 && db_free_regions == 2 && !dfr_valid) begin
        break;
      end
      lane_idle(1);
      n++;
    end
    lane_idle(4);
  endtask

  function automatic bit payload_ok(int p, int i, logic [31:0] id, int words);
    return i < pay_id[p].size() && pay_id[p][i] == id && pay_n[p][i] == words
           && pay_crc[p][i] == pcrc(id) && !pay_abort[p][i] && !pay_bad[p][i];
  endfunction

  function automatic bit payload_aborted(int p, int i, logic [31:0] id);
    return i < pay_id[p].size() && pay_id[p][i] == id && pay_n[p][i] == 0 && pay_abort[p][i];
  endfunction

  // ---------------------------------------------------------------------
  // Tests
  task automatic t_direct();
    longint h1;
    longint h2;
    start_test("direct");
    send_tp(20'h00001, 32'h0000_0101, h1);
    send_dp(20'h00001, 32'h0000_0102, 16, h2);
    drain(300);
    check(acc_tag[0].size() == 2, $sformatf("port 1 took %0d headers", acc_tag[0].size()));
    if (acc_tag[0].size() == 2) begin
      key(acc_cyc[0][0] == h1 + 1, $sformatf("header taken in cycle %0d, commit cycle is %0d", acc_cyc[0][0], h1 + 1));
      check(acc_cyc[0][1] == h2 + 1, "data header not launched in its commit cycle");
      check(acc_hdr[0][0] == tp_hdr(20'h00001, 32'h0000_0101), "header words differ");
      check(acc_hdr[0][1] == dp_hdr(20'h00001, 32'h0000_0102, 16), "data header words differ");
      check(acc_flags[0][0] == 2'b00 && acc_flags[0][1] == 2'b00, "direct header carries a flag");
      check(!acc_data[0][0] && acc_data[0][1], "payload flag wrong");
      check(acc_tag[0][0] < 16 && acc_tag[0][1] < 16, "tag is not a slot");
    end
    check(payload_ok(0, 0, 32'h0000_0102, 16), "payload not forwarded intact");
    check(line_runs == 1 && read_runs == 0, $sformatf("payload sources: line %0d, reads %0d", line_runs, read_runs));
    check(free_slots == 16 && db_free_regions == 2, "slots or regions not released");
    end_test();
  endtask

  task automatic t_order();
    longint ha;
    longint hb;
    start_test("queued order");
    credits[1] = 0;
    send_dp(20'h00002, 32'h0000_0201, 8, ha);
    lane_idle(6);
    fork
      begin
        // Return a credit in the check-result cycle of the second header,
        // so that the link is ready in its commit cycle
        @(posedge clk iff (rx_hvalid && rx_hidx == 2'd3));
        credits[1] = 1;
      end
    join_none
    send_dp(20'h00002, 32'h0000_0202, 8, hb);
    lane_idle(30);
    credits[1] = credits[1] + 3;
    drain(400);
    check(commit_ready[1], "link was not ready at the newer header's commit");
    check(acc_tag[1].size() == 2, $sformatf("port 2 took %0d headers", acc_tag[1].size()));
    if (acc_tag[1].size() == 2) begin
      key(acc_hdr[1][0][95:64] == 32'h0000_0201 && acc_hdr[1][1][95:64] == 32'h0000_0202, "newer header overtook the older one");
      check(acc_cyc[1][1] != hb + 1, "newer header took the direct path");
      check(acc_flags[1][0] == 2'b01 && acc_flags[1][1] == 2'b01, "headers from the store must carry the delayed flag");
      check(acc_hdr[1][0] == dp_hdr(20'h00002, 32'h0000_0201, 8), "first header words differ");
      check(acc_hdr[1][1] == dp_hdr(20'h00002, 32'h0000_0202, 8), "second header words differ");
    end
    check(payload_ok(1, 0, 32'h0000_0201, 8), "first stored payload wrong");
    check(payload_ok(1, 1, 32'h0000_0202, 8), "second stored payload wrong");
    end_test();
  endtask

  task automatic t_retry();
    longint h1;
    longint h2;
    start_test("resend");
    auto_ack[2] = 1'b0;
    send_tp(20'h00003, 32'h0000_0301, h1);
    send_dp(20'h00003, 32'h0000_0302, 20, h2);
    lane_idle(60);
    check(acc_tag[2].size() == 2 && pay_id[2].size() == 1, "first sends missing");
    lbad(2);
    lane_idle(80);
    auto_ack[2] = 1'b1;
    drain(300);
    check(acc_tag[2].size() == 4, $sformatf("port 3 took %0d headers", acc_tag[2].size()));
    if (acc_tag[2].size() == 4) begin
      check(acc_retry[2][2] && acc_retry[2][3], "resent headers lack the resend flag");
      check(acc_tag[2][2] == acc_tag[2][0] && acc_tag[2][3] == acc_tag[2][1], "resent tags differ");
      check(acc_hdr[2][2] == acc_hdr[2][0] && acc_hdr[2][3] == acc_hdr[2][1], "resent header words differ");
      check(acc_flags[2][2] == 2'b01 && acc_flags[2][3] == 2'b01, "resent headers lack the delayed flag");
    end
    check(payload_ok(2, 0, 32'h0000_0302, 20), "first payload wrong");
    key(payload_ok(2, 1, 32'h0000_0302, 20), "resent payload not read back intact");
    check(free_slots == 16 && db_free_regions == 2, "slots or regions not released");
    end_test();
  endtask

  task automatic t_deferred();
    longint h1;
    start_test("deferred U1");
    port_state[3] <= LS_U1;
    send_dp(20'h00004, 32'h0000_0401, 8, h1);
    lane_idle(20);
    check(acc_tag[3].size() == 0, "header sent to a port in U1");
    check(dfr_log.size() == 1 && dfr_log[0] == dp_hdr(20'h00004, 32'h0000_0401, 8), "deferred copy not returned upstream");
    check(wake_count[3] == 1, $sformatf("port 4 woken %0d times", wake_count[3]));
    check(dfr_count[3] == 1, "deferred event missing");
    check(free_slots == 15, "deferred header holds no slot");
    check(db_free_regions == 2, "payload of a deferred header was stored");
    port_state[3] <= LS_RECOVERY;
    lane_idle(20);
    port_state[3] <= LS_U0;
    drain(300);
    check(acc_tag[3].size() == 1, $sformatf("port 4 took %0d headers", acc_tag[3].size()));
    if (acc_tag[3].size() == 1) begin
      key(acc_flags[3][0] == 2'b11, $sformatf("flags %b, want deferred and delayed", acc_flags[3][0]));
      check(acc_data[3][0], "payload flag missing");
      check(acc_hdr[3][0] == dp_hdr(20'h00004, 32'h0000_0401, 8), "header words differ");
    end
    check(payload_aborted(3, 0, 32'h0000_0401), "payload not replaced by an abort");
    check(free_slots == 16, "slot not released");
    end_test();
  endtask

  task automatic t_u3();
    longint h1;
    start_test("U3 return");
    port_state[0] <= LS_U3;
    send_tp(20'h00001, 32'h0000_0501, h1);
    lane_idle(30);
    check(dfr_log.size() == 1 && dfr_log[0] == tp_hdr(20'h00001, 32'h0000_0501), "deferred copy not returned upstream");
    check(wake_count[0] == 0, "port in U3 woken");
    check(dfr_count[0] == 1, "deferred event missing");
    check(free_slots == 16, "slot held after the return");
    port_state[0] <= LS_U0;
    lane_idle(60);
    key(acc_tag[0].size() == 0, "header for a port in U3 was sent later");
    end_test();
  endtask

  task automatic t_drop();
    longint h;
    int     taken;
    start_test("drop");
    port_state[1] <= LS_RXDETECT;
    send_tp(20'h00002, 32'h0000_0601, h);
    send_dp(20'h00002, 32'h0000_0602, 4, h);
    send_tp(20'h00007, 32'h0000_0603, h);
    send_hdr(mk_dw0(TYPE_LMP, 20'h00001), 32'h0, 32'h0000_0604, 1'b1);
    lane_idle(1);
    send_hdr(mk_dw0(5'h10, 20'h00001), 32'h0, 32'h0000_0605, 1'b1);
    lane_idle(1);
    send_hdr(mk_dw0(TYPE_TP, 20'h00001), 32'h0, 32'h0000_0606, 1'b0);
    lane_idle(40);
    taken = 0;
    for (int p = 0; p < PORTS; p++) begin
      taken += acc_tag[p].size();
    end
    key(taken == 0 && dfr_log.size() == 0 && hep_log.size() == 0, "a dropped header came out");
    check(free_slots == 16 && db_free_regions == 2, "a dropped header holds a slot or region");
    check(held == 4 && host_credits == 4, $sformatf("credits after drops: held %0d", held));
    end_test();
  endtask

  task automatic t_loss();
    longint h;
    start_test("port loss and Recovery");

    // Recovery keeps waiting headers and their payloads
    blocked[2] = 1'b1;
    send_tp(20'h00003, 32'h0000_0701, h);
    send_tp(20'h00003, 32'h0000_0702, h);
    send_dp(20'h00003, 32'h0000_0703, 8, h);
    port_state[2] <= LS_RECOVERY;
    lane_idle(30);
    check(free_slots == 13 && db_free_regions == 1, "Recovery released slots or regions");
    port_state[2] <= LS_U0;
    blocked[2] = 1'b0;
    drain(400);
    check(acc_tag[2].size() == 3, $sformatf("port 3 took %0d headers after Recovery", acc_tag[2].size()));
    if (acc_tag[2].size() == 3) begin
      check(acc_hdr[2][0][95:64] == 32'h0701 && acc_hdr[2][1][95:64] == 32'h0702 && acc_hdr[2][2][95:64] == 32'h0703, "order lost through Recovery");
    end
    check(payload_ok(2, 0, 32'h0000_0703, 8), "payload lost through Recovery");

    // Leaving the kept states frees waiting and unacknowledged headers
    auto_ack[2] = 1'b0;
    send_dp(20'h00003, 32'h0000_0711, 8, h);
    lane_idle(40);
    blocked[2] = 1'b1;
    send_tp(20'h00003, 32'h0000_0712, h);
    send_dp(20'h00003, 32'h0000_0713, 8, h);
    lane_idle(10);
    check(free_slots == 13 && db_free_regions == 0, $sformatf("before loss: %0d free slots, %0d regions", free_slots, db_free_regions));
    port_state[2] <= LS_DISABLED;
    flush_port(2);
    lane_idle(10);
    key(free_slots == 16 && db_free_regions == 2, $sformatf("after loss: %0d free slots, %0d regions", free_slots, db_free_regions));
    port_state[2] <= LS_U0;
    blocked[2] = 1'b0;
    auto_ack[2] = 1'b1;
    lane_idle(60);
    check(acc_tag[2].size() == 4, "a released header was sent after the port came back");

    // A flush alone releases the headers in flight
    auto_ack[2] = 1'b0;
    send_tp(20'h00003, 32'h0000_0721, h);
    lane_idle(20);
    check(free_slots == 15, "header in flight holds no slot");
    flush_port(2);
    lane_idle(4);
    check(free_slots == 16, "flush did not release the header in flight");
    end_test();
  endtask

  task automatic t_itp();
    longint h;
    start_test("ITP");
    port_state[2] <= LS_U1;
    blocked[3] = 1'b1;
    send_hdr(mk_dw0(TYPE_ITP, 20'h00000), 32'h1234_5678, 32'h0000_0801, 1'b1);
    lane_idle(3);
    h = last_hend;
    check(free_slots == 16, "timestamp took a slot");
    lane_idle(20);
    check(acc_tag[0].size() == 1 && acc_tag[1].size() == 1, "ports in U0 missed the timestamp");
    for (int p = 0; p < 2; p++) begin
      if (acc_tag[p].size() == 1) begin
        check(acc_cyc[p][0] == h + 1, "timestamp not launched in its commit cycle");
        check(acc_tag[p][0] == TAG_ITP && acc_flags[p][0] == 2'b00 && !acc_data[p][0], "timestamp tag or flags wrong");
        check(acc_hdr[p][0] == {32'h0000_0801, 32'h1234_5678, mk_dw0(TYPE_ITP, 20'h00000)}, "timestamp words differ");
      end
    end
    blocked[3] = 1'b0;
    lane_idle(20);
    key(acc_tag[3].size() == 1, "port 4 never got the timestamp");
    if (acc_tag[3].size() == 1) begin
      check(acc_tag[3][0] == TAG_ITP && acc_flags[3][0] == 2'b01, "held timestamp tag or flags wrong");
      check(acc_hdr[3][0] == {32'h0000_0801, 32'h1234_5678, mk_dw0(TYPE_ITP, 20'h00000)}, "held timestamp words differ");
    end
    port_state[2] <= LS_U0;
    lane_idle(30);
    check(acc_tag[2].size() == 0, "port in U1 got the timestamp");
    check(dfr_log.size() == 0 && wake_count[2] == 0, "timestamp deferred or woke a port");
    end_test();
  endtask

  task automatic t_hub();
    longint h1;
    longint h2;
    longint h;
    start_test("hub endpoint and routing");
    depth_valid <= 1'b0;
    send_dp(20'h00002, 32'h0000_0901, 8, h1);
    depth_valid <= 1'b1;
    send_tp(20'h00000, 32'h0000_0902, h2);
    lane_idle(20);
    key(hep_log.size() == 2, $sformatf("hub endpoint took %0d headers", hep_log.size()));
    if (hep_log.size() == 2) begin
      check(hep_log[0] == dp_hdr(20'h00002, 32'h0000_0901, 8) && hep_data_log[0], "first hub header wrong");
      check(hep_log[1] == tp_hdr(20'h00000, 32'h0000_0902) && !hep_data_log[1], "second hub header wrong");
      check(hep_cyc_log[0] == h1 + 1 && hep_cyc_log[1] == h2 + 1, "hub header not passed at commit");
    end
    check(hep_words.size() == 1 && hep_words[0] == 8 && hep_ok[0], "hub payload not passed intact");
    check(acc_tag[1].size() == 0, "port 2 took a header meant for the hub");
    check(db_free_regions == 2 && free_slots == 16, "hub packet took a slot or region");

    // Route by the hop at the hub depth
    hub_depth <= 3'd2;
    send_tp(20'h00300, 32'h0000_0903, h);
    hub_depth <= 3'd5;
    send_tp(20'h00003, 32'h0000_0904, h);
    lane_idle(30);
    check(acc_tag[2].size() == 1 && acc_hdr[2][0][95:64] == 32'h0000_0903, "hop at depth 2 not used");
    end_test();
  endtask

  task automatic t_noregion();
    longint h;
    start_test("no free region");
    blocked[0] = 1'b1;
    send_dp(20'h00001, 32'h0000_0A01, 8, h);
    send_dp(20'h00001, 32'h0000_0A02, 8, h);
    check(db_free_regions == 0, "two payloads did not take both regions");
    send_dp(20'h00001, 32'h0000_0A03, 8, h);
    send_dp(20'h00002, 32'h0000_0A04, 12, h);
    lane_idle(30);
    check(payload_ok(1, 0, 32'h0000_0A04, 12), "direct payload with no region not forwarded");
    blocked[0] = 1'b0;
    drain(600);
    check(acc_tag[0].size() == 3, $sformatf("port 1 took %0d headers", acc_tag[0].size()));
    check(payload_ok(0, 0, 32'h0000_0A01, 8) && payload_ok(0, 1, 32'h0000_0A02, 8), "stored payloads wrong");
    key(payload_aborted(0, 2, 32'h0000_0A03), "payload with no region not replaced by an abort");
    end_test();
  endtask

  task automatic t_credits();
    longint h;
    int     sent;
    int     last;
    start_test("credit rule");
    lane_idle(20);
    key(held == 4 && host_credits == 4, $sformatf("idle host holds %0d credits", held));

    // A greedy host fills the store and then gets no more credits
    blocked[1] = 1'b1;
    sent = 0;
    last = 0;
    while (last < 60 && sent < 24) begin
      if (host_credits > 0) begin
        send_tp(20'h00002, 32'h0000_0B00 + 32'(sent), h);
        sent++;
        last = 0;
      end else begin
        lane_idle(1);
        last++;
      end
    end
    check(sent == 16, $sformatf("host sent %0d headers into 16 slots", sent));
    check(held == 0 && free_slots == 0, "credits left with a full store");
    cred_adv <= 1'b1;
    lane_idle(1);
    cred_adv <= 1'b0;
    lane_idle(20);
    check(held == 0, "credits granted with a full store after restart");
    blocked[1] = 1'b0;
    credits[1] = 16;
    drain(2000);
    check(acc_tag[1].size() == 16, $sformatf("port 2 took %0d of 16", acc_tag[1].size()));
    check(held == 4, "credits not back to four");

    // Payload regions limit the credits
    blocked[1] = 1'b1;
    sent = 0;
    last = 0;
    while (last < 60 && sent < 10) begin
      if (host_credits > 0) begin
        send_dp(20'h00002, 32'h0000_0C00 + 32'(sent), 4, h);
        sent++;
        last = 0;
      end else begin
        lane_idle(1);
        last++;
      end
    end
    check(db_free_regions == 0 && held <= 2, $sformatf("with no free region the host holds %0d", held));
    blocked[1] = 1'b0;
    credits[1] = 16;
    drain(3000);
    check(held == 4, "credits not back to four");
    end_test();
  endtask

  task automatic t_cutthrough();
    longint h;
    start_test("store read during the write");
    blocked[0] = 1'b1;
    fork
      begin
        @(posedge clk iff rx_hend);
        repeat (3) @(posedge clk);
        blocked[0] = 1'b0;
      end
    join_none
    send_dp(20'h00001, 32'h0000_0D01, 64, h);
    drain(400);
    check(acc_tag[0].size() == 1 && acc_flags[0][0] == 2'b01, "header not sent from the store");
    key(read_runs == 1 && last_read_start < last_dend, "stored payload not read while it was still arriving");
    check(payload_ok(0, 0, 32'h0000_0D01, 64), "payload read during its write is wrong");

    // A payload that starts late on lane 0 holds the header back
    blocked[0] = 1'b1;
    dreq_delay[0] = 1;
    fork
      begin
        @(posedge clk iff rx_hend);
        blocked[0] = 1'b0;
      end
    join_none
    send_hdr(mk_dw0(TYPE_DP, 20'h00001), mk_dw1(16), 32'h0000_0D02, 1'b1);
    send_pay(32'h0000_0D02, 16, 1'b0, 12);
    lane_idle(1);
    drain(400);
    check(payload_ok(0, 1, 32'h0000_0D02, 16), "payload starting late read before it was written");
    end_test();
  endtask

  task automatic t_late();
    longint h;
    start_test("late payload request");

    // The link asks after the first word has left the line: read from the region
    dreq_delay[0] = LINE_DREQ_DELAY + 1;
    send_dp(20'h00001, 32'h0000_0E01, 40, h);
    drain(400);
    key(line_to_read == 1 && payload_ok(0, 0, 32'h0000_0E01, 40), "late request not served from the region");

    // With no region the stream is cut with an abort
    blocked[1] = 1'b1;
    send_dp(20'h00002, 32'h0000_0E02, 4, h);
    send_dp(20'h00002, 32'h0000_0E03, 4, h);
    send_dp(20'h00001, 32'h0000_0E04, 40, h);
    lane_idle(60);
    check(pay_id[0].size() == 2 && pay_abort[0][1] && pay_n[0][1] == 0, "overflowed stream with no region not aborted");
    blocked[1] = 1'b0;
    drain(600);
    check(payload_ok(1, 0, 32'h0000_0E02, 4) && payload_ok(1, 1, 32'h0000_0E03, 4), "queued payloads wrong");
    end_test();
  endtask

  task automatic t_late_busy();
    longint h;
    int     n;
    int     served;
    int     cut;
    start_test("late request behind a read");

    // Free the read stream at a later cycle each time, so that it frees just
    // before, at and after the last cycle that still reaches the link in time
    served = 0;
    cut    = 0;
    n      = 0;
    for (int k = 0; k < 16; k++) begin
      blocked[1]    = 1'b1;
      dreq_delay[0] = LINE_DREQ_DELAY + 1;
      send_dp(20'h00002, 32'h0000_1300 + 32'(k), 4, h);
      fork
        automatic int wait_cycles = k;
        begin
          @(posedge clk iff rx_hend);
          repeat (wait_cycles) @(posedge clk);
          blocked[1] = 1'b0;
        end
      join_none
      send_dp(20'h00001, 32'h0000_1380 + 32'(k), 40, h);
      drain(600);
      if (payload_ok(0, n, 32'h0000_1380 + 32'(k), 40)) begin
        served++;
      end else if (payload_aborted(0, n, 32'h0000_1380 + 32'(k))) begin
        cut++;
      end else begin
        check(1'b0, $sformatf("late payload %0d neither whole nor aborted", k));
      end
      check(payload_ok(1, k, 32'h0000_1300 + 32'(k), 4), "stored payload of port 2 wrong");
      n++;
    end
    $display("    %0d served from the region, %0d cut", served, cut);
    key(served > 0 && cut > 0 && line_to_read == served, "late requests behind a read not split between region reads and aborts");
    end_test();
  endtask

  task automatic t_line_depth();
    longint      h;
    logic [31:0] id;
    int          n;
    start_test("line depth");

    // Hold both regions with port 2, so that only the line can serve port 1
    blocked[1] = 1'b1;
    send_dp(20'h00002, 32'h0000_1101, 4, h);
    send_dp(20'h00002, 32'h0000_1102, 4, h);
    check(db_free_regions == 0, "two payloads did not take both regions");

    // Every request delay from the link's own to the longest the line holds
    n = 0;
    for (int d = LINK_DREQ_DELAY; d <= LINE_DREQ_DELAY + 1; d++) begin
      dreq_delay[0] = d;
      id = 32'h0000_1110 + 32'(d);
      send_dp(20'h00001, id, 24, h);
      lane_idle(d + 30);
      if (d <= LINE_DREQ_DELAY) begin
        check(payload_ok(0, n, id, 24), $sformatf("payload with a request delay of %0d not forwarded whole", d));
      end
      n++;
    end
    key(payload_ok(0, n - 2, 32'h0000_1110 + 32'(LINE_DREQ_DELAY), 24), "line does not hold the longest request delay");
    check(payload_aborted(0, n - 1, 32'h0000_1110 + 32'(LINE_DREQ_DELAY + 1)), "request past the line not cut with an abort");
    check(line_to_read == 0 && read_runs == 0, "a region was read with no region stored");
    blocked[1] = 1'b0;
    drain(600);
    check(payload_ok(1, 0, 32'h0000_1101, 4) && payload_ok(1, 1, 32'h0000_1102, 4), "stored payloads wrong");
    end_test();
  endtask

  task automatic t_gaps();
    start_test("lane 0 gaps");

    // An end beat one cycle behind the last word
    send_hdr(mk_dw0(TYPE_DP, 20'h00001), mk_dw1(20), 32'h0000_1201, 1'b1);
    send_pay_gaps(32'h0000_1201, 20, -1, 0, 1);
    lane_idle(40);
    key(payload_ok(0, 0, 32'h0000_1201, 20), "gap before the end beat passed to the link");

    // Gaps inside the payload and before the end beat
    send_hdr(mk_dw0(TYPE_DP, 20'h00002), mk_dw1(30), 32'h0000_1202, 1'b1);
    send_pay_gaps(32'h0000_1202, 30, 9, 2, 2);
    lane_idle(50);
    check(payload_ok(1, 0, 32'h0000_1202, 30), "gaps inside the payload passed to the link");

    // The same payload read back from its region
    blocked[2] = 1'b1;
    send_hdr(mk_dw0(TYPE_DP, 20'h00003), mk_dw1(30), 32'h0000_1203, 1'b1);
    send_pay_gaps(32'h0000_1203, 30, 9, 2, 2);
    lane_idle(10);
    blocked[2] = 1'b0;
    drain(400);
    check(payload_ok(2, 0, 32'h0000_1203, 30), "stored payload with gaps wrong");
    check(line_runs == 2 && read_runs == 1, $sformatf("payload sources: line %0d, reads %0d", line_runs, read_runs));
    end_test();
  endtask

  task automatic t_sizes();
    longint h;
    start_test("payload sizes");

    // A full region sent directly and then resent from the store
    auto_ack[0] = 1'b0;
    send_dp(20'h00001, 32'h0000_0F01, 256, h);
    lane_idle(280);
    check(payload_ok(0, 0, 32'h0000_0F01, 256), "direct full-size payload wrong");
    lbad(0);
    lane_idle(300);
    auto_ack[0] = 1'b1;
    drain(600);
    key(payload_ok(0, 1, 32'h0000_0F01, 256), "resent full-size payload wrong");

    // Empty and one-word payloads, sent and resent
    auto_ack[0] = 1'b0;
    send_dp(20'h00001, 32'h0000_0F02, 0, h);
    lane_idle(30);
    send_dp(20'h00001, 32'h0000_0F03, 1, h);
    lane_idle(30);
    lbad(0);
    lane_idle(60);
    auto_ack[0] = 1'b1;
    drain(300);
    check(acc_tag[0].size() == 6, $sformatf("port 1 took %0d headers", acc_tag[0].size()));
    check(payload_ok(0, 2, 32'h0000_0F02, 0) && payload_ok(0, 3, 32'h0000_0F03, 1), "short payloads wrong");
    check(payload_ok(0, 4, 32'h0000_0F02, 0) && payload_ok(0, 5, 32'h0000_0F03, 1), "resent short payloads wrong");

    // An aborted payload is forwarded as an abort, directly and from the store
    send_hdr(mk_dw0(TYPE_DP, 20'h00001), mk_dw1(8), 32'h0000_0F04, 1'b1);
    send_pay(32'h0000_0F04, 3, 1'b1, 0);
    lane_idle(60);
    check(pay_id[0].size() == 7 && pay_n[0][6] == 3 && pay_abort[0][6] && !pay_bad[0][6], "aborted payload not forwarded as an abort");
    blocked[1] = 1'b1;
    send_hdr(mk_dw0(TYPE_DP, 20'h00002), mk_dw1(8), 32'h0000_0F05, 1'b1);
    send_pay(32'h0000_0F05, 5, 1'b1, 0);
    lane_idle(20);
    blocked[1] = 1'b0;
    drain(300);
    check(pay_id[1].size() == 1 && pay_n[1][0] == 5 && pay_abort[1][0] && !pay_bad[1][0], "stored aborted payload not sent as an abort");
    end_test();
  endtask

  task automatic t_ack_mid_read();
    longint h;
    start_test("acknowledgement during a stored stream");

    // Resend a full region and acknowledge it while it is being read
    auto_ack[0] = 1'b0;
    send_dp(20'h00001, 32'h0000_1201, 200, h);
    lane_idle(230);
    blocked[1] = 1'b1;
    send_dp(20'h00002, 32'h0000_1202, 8, h);
    check(db_free_regions == 0, "both regions should be held");
    lbad(0);
    @(posedge clk iff (db_rd_start));
    lane_idle(20);
    manual_ack[0] = 1'b1;
    lane_idle(2);
    check(db_free_regions == 0, "region released while it is being read");

    // A new payload with no region takes the freed slot and must not read the old region
    send_dp(20'h00001, 32'h0000_1203, 6, h);

    // Having no stored payload, it goes out while the old region is still read
    while (acc_tag[0].size() < 3 && db_rd_busy) begin
      lane_idle(1);
    end
    check(acc_tag[0].size() == 3, "new header waited for the read of the old region");
    lane_idle(300);
    auto_ack[0] = 1'b1;
    blocked[1] = 1'b0;
    drain(600);
    check(acc_tag[0].size() == 3 && acc_tag[0][2] == acc_tag[0][0], "new header did not reuse the freed slot");
    check(payload_ok(0, 1, 32'h0000_1201, 200), "resent payload cut by its acknowledgement");
    key(pay_id[0].size() == 3 && pay_id[0][2] == 32'h0000_1203 && !pay_bad[0][2], "new header read the payload of the old one");
    check(free_slots == 16 && db_free_regions == 2, "slots or regions not released");
    end_test();
  endtask

  task automatic t_collide();
    longint h;
    int     clashes;
    start_test("presentation meets a launch");

    // Sweep the commit of a direct header across the presentation of a stored one
    clashes = 0;
    for (int d = 0; d < 10; d++) begin
      blocked[0] = 1'b1;
      send_tp(20'h00001, 32'h0000_1300 + 32'(d), h);
      lane_idle(4);
      fork
        begin
          repeat (d) @(posedge clk);
          blocked[0] = 1'b0;
        end
      join_none
      lane_idle(6);
      send_tp(20'h00002, 32'h0000_1380 + 32'(d), h);
      lane_idle(20);
      clashes += bus_clashes;
      bus_clashes = 0;
    end
    drain(300);
    key(clashes > 0 && acc_tag[0].size() == 10 && acc_tag[1].size() == 10, $sformatf("%0d clashes, ports took %0d and %0d of 10", clashes, acc_tag[0].size(), acc_tag[1].size()));
    for (int i = 0; i < acc_tag[0].size() && i < 10; i++) begin
      check(acc_hdr[0][i] == tp_hdr(20'h00001, 32'h0000_1300 + 32'(i)), "stored header words differ after a clash");
    end
    end_test();
  endtask

  task automatic t_itp_resend();
    longint h;
    start_test("ITP resend");
    auto_ack[0] = 1'b0;
    send_hdr(mk_dw0(TYPE_ITP, 20'h00000), 32'h0000_0003, 32'h0000_1001, 1'b1);
    lane_idle(20);
    lbad(0);
    lane_idle(30);
    auto_ack[0] = 1'b1;
    drain(200);
    key(acc_tag[0].size() == 2 && acc_retry[0][1] && acc_tag[0][1] == TAG_ITP, "timestamp not resent by its tag");
    if (acc_tag[0].size() == 2) begin
      check(acc_hdr[0][1] == acc_hdr[0][0] && acc_flags[0][1] == 2'b01, "resent timestamp differs");
    end
    end_test();
  endtask

  task automatic t_u2_slow();
    longint h;
    start_test("U2 and a slow merge");
    port_state[2] <= LS_U2;
    port_state[3] <= LS_U2;
    dfr_slow = 40;
    send_tp(20'h00003, 32'h0000_1101, h);
    send_dp(20'h00004, 32'h0000_1102, 6, h);
    send_tp(20'h00003, 32'h0000_1103, h);
    send_tp(20'h00004, 32'h0000_1104, h);
    lane_idle(250);
    check(wake_count[2] == 2 && wake_count[3] == 2, "ports not woken once per header");
    key(dfr_log.size() == 4, $sformatf("%0d of 4 deferred copies returned", dfr_log.size()));
    for (int i = 0; i < dfr_log.size(); i++) begin
      check(dfr_log[i][95:64] >= 32'h1101 && dfr_log[i][95:64] <= 32'h1104, "unknown deferred copy");
      for (int j = 0; j < i; j++) begin
        check(dfr_log[i] != dfr_log[j], "deferred copy returned twice");
      end
    end
    port_state[2] <= LS_U0;
    port_state[3] <= LS_U0;
    drain(400);
    check(acc_tag[2].size() == 2 && acc_tag[3].size() == 2, "deferred headers not all sent");
    if (acc_tag[2].size() == 2 && acc_tag[3].size() == 2) begin
      check(acc_hdr[2][0][95:64] == 32'h1101 && acc_hdr[2][1][95:64] == 32'h1103, "port 3 order");
      check(acc_hdr[3][0][95:64] == 32'h1102 && acc_hdr[3][1][95:64] == 32'h1104, "port 4 order");
      check(acc_flags[2][0] == 2'b11 && acc_flags[3][1] == 2'b11, "deferred flag missing");
    end
    check(payload_aborted(3, 0, 32'h0000_1102), "deferred payload not aborted");
    end_test();
  endtask

  // Random traffic with Recovery, resends and busy links
  logic [31:0] sent_ids [PORTS][$];
  bit          id_data  [logic [31:0]];
  bit          id_store [logic [31:0]];

  int          bus_clashes = 0;
  logic [31:0] slot_id [16];
  bit          id_cut [logic [31:0]];
  int          cut_busy = 0;
  int          cut_unstored = 0;

  always @(posedge clk) begin
    if (rst_n && u_route.cm_valid) begin
      id_store[u_route.dw2] = u_route.cm_stored;
      slot_id[u_route.cm_slot] = u_route.dw2;
    end
    if (rst_n && u_route.pr_present && u_route.bus_busy) begin
      bus_clashes++;
    end
    if (rst_n && u_route.f_run && u_route.f_broken) begin
      id_cut[slot_id[u_route.f_slot]] = 1'b1;
      if (u_route.f_stored) cut_busy++; else cut_unstored++;
    end
  end

  task automatic t_random();
    longint h;
    int     seed;
    int     aborts;
    int     resends;
    bit     done;
    start_test("random traffic");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    void'($urandom(seed));
    for (int p = 0; p < PORTS; p++) begin
      sent_ids[p].delete();
      dreq_delay[p] = $urandom_range(LINK_DREQ_DELAY, LINE_DREQ_DELAY + 2);
      ack_delay[p]  = $urandom_range(8, 60);
    end
    id_data.delete();
    id_store.delete();
    id_cut.delete();
    done = 1'b0;
    fork
      begin
        // Disturb the links while traffic runs
        while (!done) begin
          int p;
          @(posedge clk);
          p = $urandom_range(0, PORTS - 1);
          case ($urandom_range(0, 199))
            0, 1, 2, 3: blocked[p] = !blocked[p];
            4: if (ua_tag[p].size() > 0 && !rt_on[p] && port_state[p] == LS_U0) lbad(p);
            5: if (port_state[p] == LS_U0) begin
                 port_state[p] <= LS_RECOVERY;
                 fork
                   automatic int q = p;
                   begin
                     repeat ($urandom_range(10, 40)) @(posedge clk);
                     port_state[q] <= LS_U0;
                   end
                 join_none
               end
            default: ;
          endcase
        end
      end
    join_none
    for (int n = 0; n < 400; n++) begin
      int          dest;
      int          words;
      logic [31:0] id;
      id   = 32'h0002_0000 + 32'(n);
      dest = $urandom_range(0, 3);
      if ($urandom_range(0, 2) == 0) begin
        words = $urandom_range(0, 1) == 0 ? $urandom_range(0, 16) : $urandom_range(17, 256);
        id_data[id] = 1'b1;
        sent_ids[dest].push_back(id);
        if ($urandom_range(0, 3) == 0) begin
          send_hdr(mk_dw0(TYPE_DP, 20'(dest + 1)), mk_dw1(words), id, 1'b1);
          send_pay_gaps(id, words, $urandom_range(0, 16), $urandom_range(0, 2), $urandom_range(0, 2));
          lane_idle(1);
        end else begin
          send_dp(20'(dest + 1), id, words, h);
        end
      end else begin
        id_data[id] = 1'b0;
        sent_ids[dest].push_back(id);
        send_tp(20'(dest + 1), id, h);
      end
      lane_idle($urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0);
    end
    done = 1'b1;
    lane_idle(50);
    for (int p = 0; p < PORTS; p++) begin
      blocked[p] = 1'b0;
    end
    lane_idle(60);
    drain(20000);

    // Every port took its headers in order, and no payload came out wrong
    aborts  = 0;
    resends = 0;
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] first [$];
      foreach (acc_hdr[p][i]) begin
        if (!acc_retry[p][i]) begin
          first.push_back(acc_hdr[p][i][95:64]);
        end else begin
          resends++;
        end
      end
      key(first.size() == sent_ids[p].size(), $sformatf("port %0d took %0d of %0d headers", p + 1, first.size(), sent_ids[p].size()));
      for (int i = 0; i < first.size() && i < sent_ids[p].size(); i++) begin
        check(first[i] == sent_ids[p][i], $sformatf("port %0d header %0d out of order", p + 1, i));
      end
      foreach (pay_id[p][i]) begin
        check(!pay_bad[p][i], $sformatf("port %0d payload %0h corrupted", p + 1, pay_id[p][i]));
        if (pay_abort[p][i]) begin
          aborts++;
        end
      end
    end

    // A stored payload reaches its port intact at least once
    foreach (id_store[id]) begin
      if (id_store[id] && !id_cut.exists(id)) begin
        bit ok;
        ok = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          foreach (pay_id[p][i]) begin
            if (pay_id[p][i] == id && !pay_abort[p][i] && !pay_bad[p][i]) begin
              ok = 1'b1;
            end
          end
        end
        check(ok, $sformatf("stored payload %0h never delivered intact", id));
        if (!ok) begin
          for (int p = 0; p < PORTS; p++) begin
            foreach (acc_hdr[p][i]) begin
              if (acc_hdr[p][i][95:64] == id) begin
                $display("      port %0d took it in cycle %0d, tag %0d, resend %0d, flags %b", p + 1, acc_cyc[p][i], acc_tag[p][i], acc_retry[p][i], acc_flags[p][i]);
              end
            end
            foreach (pay_id[p][i]) begin
              if (pay_id[p][i] == id) begin
                $display("      port %0d payload of %0d words, abort %0d, wrong %0d", p + 1, pay_n[p][i], pay_abort[p][i], pay_bad[p][i]);
              end
            end
          end
        end
      end
    end
    check(free_slots == 16 && db_free_regions == 2, "slots or regions left after the run");
    $display("    %0d resends, %0d aborted payloads, %0d line streams cut (%0d with the read stream busy, %0d with no region)",
             resends, aborts, cut_busy + cut_unstored, cut_busy, cut_unstored);
    $display("    %0d payloads through the line, %0d region reads, %0d of them for a late request",
             line_runs, read_runs, line_to_read);
    end_test();
  endtask

  // ---------------------------------------------------------------------
  initial begin
    void'($value$plusargs("break=%s", brk));
    rx_hvalid  = 1'b0;
    rx_hidx    = 2'd0;
    rx_hword   = 32'd0;
    rx_hend    = 1'b0;
    rx_hgood   = 1'b0;
    rx_dvalid  = 1'b0;
    rx_dword   = 32'd0;
    rx_dend    = 1'b0;
    rx_dcrc    = 32'd0;
    rx_dcrc_ok = 1'b0;
    rx_dabort  = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      link_reset(p);
      tx_dreq[p]  = 1'b0;
      tx_acked[p] = 1'b0;
      tx_flush[p] = 1'b0;
    end

    t_direct();
    t_order();
    t_retry();
    t_deferred();
    t_u3();
    t_drop();
    t_loss();
    t_itp();
    t_hub();
    t_noregion();
    t_credits();
    t_cutthrough();
    t_late();
    t_late_busy();
    t_line_depth();
    t_gaps();
    t_sizes();
    t_ack_mid_read();
    t_collide();
    t_itp_resend();
    t_u2_slow();
    t_random();

    $display("%0d passed, %0d failed", n_pass, n_fail);
    $finish;
  end

  // Debug trace of one port over a window
  longint trace_from = -1;
  longint trace_to = -1;
  int     trace_port = 0;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("trace_port=%d", trace_port));
  end
  always @(posedge clk) begin
    if (cyc >= trace_from && cyc <= trace_to) begin
      automatic int p = trace_port;
      $display("T %0d st %0d hv %0d hr %0d tag %0d rt %0d/%0d dreq %0d/%0d dv %0d de %0d da %0d ack %0d/%0d | f %0d fp %0d fs %0d rs %0d rp %0d rsl %0d pr %0d prp %0d | send %b sent %b rg %0d%0d/%0d%0d %0d/%0d | rtq %0d ua %0d",
        cyc, port_state[p], tx_hvalid[p], tx_hready[p], tx_htag[p], rt_req[p], rt_tag[p], tx_dreq[p], tx_dtag[p], tx_dvalid[p], tx_dend[p], tx_dabort[p], tx_acked[p], tx_acktag[p],
        u_route.f_state, u_route.f_port, u_route.f_slot, u_route.rs_state, u_route.rs_port, u_route.rs_slot, u_route.pr_state, u_route.pr_port,
        u_route.s_send, u_route.s_sent, u_route.rg_used[0], u_route.rg_link[0], u_route.rg_used[1], u_route.rg_link[1], u_route.rg_slot[0], u_route.rg_slot[1], rt_on[p], ua_tag[p].size());
    end
  end

  // Stop a hung run
  initial begin
    #40000000;
    $display("timeout at cycle %0d", cyc);
    $display("%0d passed, %0d failed", n_pass, n_fail + 1);
    $finish;
  end

endmodule

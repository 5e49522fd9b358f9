// Link unit testbench
`timescale 1ns / 1ps

module link_tb;
  import sshub_pkg::*;

  localparam int LOCK_CYCLES = 16;
  localparam int UP = 0;
  localparam int DN = 1;

  // Reference CRCs, serial as the interface page defines them
  function automatic logic [15:0] ref_crc16(logic [95:0] bits);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int i = 0; i < 96; i++) begin
      c = {c[14:0], 1'b0} ^ ((bits[i] ^ c[15]) ? 16'h1021 : 16'h0);
    end
    return ~c;
  endfunction

  function automatic logic [4:0] ref_crc5(logic [10:0] bits);
    logic [4:0] c;
    c = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      c = {c[3:0], 1'b0} ^ ((bits[i] ^ c[4]) ? 5'h05 : 5'h0);
    end
    return ~c;
  endfunction

  // Packet as the upper layers see it
  class Packet;
    logic [31:0] dw [3];
    logic [1:0]  flags;
    bit          data;
    int          len;
    logic [31:0] words [$];
    logic [31:0] crc;
    bit          crc_good;
    bit          abort;
    bit          line_hit;
    int          gap;
    int          stop;
    int          late;
    bit          want_abort;
    int          hend_cycle;
    int          tag;
  endclass

  function automatic logic [31:0] ref_crc32(Packet p);
    logic [31:0] c;
    logic [7:0]  b;
    c = 32'hFFFFFFFF;
    for (int n = 0; n < p.len; n++) begin
      b = p.words[n / 4][8 * (n % 4) +: 8];
      for (int i = 0; i < 8; i++) begin
        c = {c[30:0], 1'b0} ^ ((b[i] ^ c[31]) ? 32'h04C11DB7 : 32'h0);
      end
    end
    return ~c;
  endfunction

  // Lane from one transmitter to the other receiver, symbol by symbol
  class Line;
    logic [8:0] fifo [$];
    int         add_pairs;
    int         remove_pairs;
    int         adjusted;
    int         corrupt_header;
    int         corrupt_payload;
    int         corrupt_command;
    int         corrupt_start;
    int         corrupt_lcw;
    int         lose_dppstart;
    int         skip_commands;
    int         skip_headers;
    int         drop_count;
    logic [3:0] drop_class;
    int         delay_words;
    int         inject;
    logic [15:0] inject_command;
    bit         inject_next;
    int         injected;
    bit         command_pos;
    logic [15:0] lfsr;
    int         ts_left;
    int         frame_left;
    bit         in_payload;
    int         words;
    int         bad_idle;
    int         bad_commands;
    int         commands [16];
    int         header_pos;
    int         payload_pos;
    int         hits;

    function new();
      add_pairs       = 0;
      remove_pairs    = 0;
      adjusted        = 0;
      corrupt_header  = 0;
      corrupt_payload = 0;
      corrupt_command = 0;
      corrupt_start   = 0;
      corrupt_lcw     = 0;
      lose_dppstart   = 0;
      skip_commands   = 0;
      skip_headers    = 0;
      drop_count      = 0;
      drop_class      = LC_LGOOD;
      delay_words     = 0;
      inject          = 0;
      inject_command  = 16'h0;
      inject_next     = 1'b0;
      injected        = 0;
      command_pos     = 1'b0;
      lfsr            = 16'hFFFF;
      ts_left         = 0;
      frame_left      = 0;
      in_payload      = 1'b0;
      words           = 0;
      bad_idle        = 0;
      bad_commands    = 0;
      for (int i = 0; i < 16; i++) begin
        commands[i] = 0;
      end
      header_pos      = 0;
      payload_pos     = 0;
      hits            = 0;
    endfunction

    function void clear();
      fifo.delete();
      header_pos  = 0;
      payload_pos = 0;
      frame_left  = 0;
      in_payload  = 1'b0;
      ts_left     = 0;
      words       = 0;
    endfunction

    // Descramble one word as the interface page defines it and check what
    // is on the wire: idle words are zero, link commands are well formed
    function logic [31:0] descramble(logic [31:0] data, logic [3:0] datak);
      logic [31:0] plain;
      bit          ts_data;
      plain   = data;
      ts_data = ts_left > 0;
      for (int q = 0; q < 4; q++) begin
        if (datak[q] && data[8*q +: 8] == K_COM) begin
          lfsr = 16'hFFFF;
        end else if (!(datak[q] && data[8*q +: 8] == K_SKP)) begin
          for (int i = 0; i < 8; i++) begin
            if (!datak[q] && !ts_data) begin
              plain[8*q + i] = data[8*q + i] ^ lfsr[15];
            end
            lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
          end
        end
      end
      if (ts_data) begin
        ts_left--;
      end
      return plain;
    endfunction

    function void push(logic [31:0] data, logic [3:0] datak);
      bit          skp_word;
      logic [31:0] plain;
      logic [15:0] command;
      bit          ts_word;
      skp_word = datak == 4'hF && data == W_SKP;

      // Follow the stream as sent
      words++;
      ts_word = ts_left > 0;
      plain = descramble(data, datak);
      if (datak == 4'hF && data == W_COM) begin
        ts_left    = 3;
        frame_left = 0;
        in_payload = 1'b0;
      end else if (datak != 4'h0) begin
        frame_left = (datak == 4'hF && data == W_HPSTART) ? 4 : ((datak == 4'hF && data == W_LCSTART) ? -1 : 0);
        in_payload = datak == 4'hF && data == W_DPPSTART;
      end else if (frame_left == -1) begin
        command = plain[15:0];
        frame_left = 0;
        if (plain[31:16] != command || command[15:11] != ref_crc5(command[10:0])) begin
          bad_commands++;
        end else begin
          commands[command[10:7]]++;
          if (command[10:7] == drop_class && drop_count > 0) begin
            data[3] = !data[3];
            drop_count--;
            hits++;
          end
        end
      end else if (frame_left > 0) begin
        frame_left--;
      end else if (!in_payload && !ts_word && plain != 32'h0) begin
        bad_idle++;
      end

      // Put a link command in place of two idle words. An idle word on the
      // wire is the keystream itself, so the command is that word XOR the
      // command, and LCSTART advances the keystream as the idle word did.
      if (datak == 4'h0 && !in_payload && !ts_word && frame_left == 0 && plain == 32'h0 && ts_left == 0) begin
        if (inject_next) begin
          data = data ^ {inject_command, inject_command};
          inject_next = 1'b0;
          inject--;
          injected++;
        end else if (inject > 0 && words > 8) begin
          data = W_LCSTART;
          datak = 4'hF;
          inject_next = 1'b1;
        end
      end else begin
        inject_next = 1'b0;
      end

      // Hide a whole header by turning one SHP into a data symbol
      if (datak == 4'hF && data == W_HPSTART && corrupt_start > 0) begin
        datak[1] = 1'b0;
        corrupt_start--;
        hits++;
      end

      // Flip one bit of DW1 or of the first payload word when asked
      if (datak == 4'hF && data == W_HPSTART) begin
        header_pos = 1;
      end else if (header_pos != 0) begin
        if (header_pos == 4 && corrupt_lcw > 0) begin
          data[25] = !data[25];
          corrupt_lcw--;
          hits++;
        end
        if (header_pos == 2 && corrupt_header > 0 && skip_headers > 0) begin
          skip_headers--;
        end else if (header_pos == 2 && corrupt_header > 0) begin
          data[11] = !data[11];
          corrupt_header--;
          hits++;
          if (trace) $display("  line corrupts a header");
        end
        header_pos = header_pos == 4 ? 0 : header_pos + 1;
      end
      if (command_pos && corrupt_command > 0 && skip_commands > 0) begin
        skip_commands--;
      end else if (command_pos && corrupt_command > 0) begin
        data[5] = !data[5];
        corrupt_command--;
        hits++;
        if (trace) $display("  line corrupts a link command");
      end
      command_pos = datak == 4'hF && data == W_LCSTART;
      if (datak == 4'hF && data == W_DPPSTART && lose_dppstart > 0) begin
        datak = 4'h0;
        lose_dppstart--;
        hits++;
      end
      if (datak == 4'hF && data == W_DPPSTART) begin
        payload_pos = 1;
      end else if (payload_pos != 0) begin
        if (corrupt_payload > 0 && datak == 4'h0) begin
          data[0] = !data[0];
          corrupt_payload--;
          hits++;
        end
        payload_pos = 0;
      end

      // Add or remove a pair of SKP symbols in a SKP word
      if (skp_word && add_pairs > 0) begin
        repeat (6) fifo.push_back({1'b1, K_SKP});
        add_pairs--;
        adjusted++;
      end else if (skp_word && remove_pairs > 0 && fifo.size() >= 2) begin
        repeat (2) fifo.push_back({1'b1, K_SKP});
        remove_pairs--;
        adjusted++;
      end else begin
        for (int i = 0; i < 4; i++) begin
          fifo.push_back({datak[i], data[8*i +: 8]});
        end
      end
    endfunction

    function bit pop(output logic [31:0] data, output logic [3:0] datak);
      logic [8:0] symbol;
      data  = '0;
      datak = '0;
      if (fifo.size() < 4 * (1 + delay_words)) begin
        return 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        symbol = fifo.pop_front();
        datak[i] = symbol[8];
        data[8*i +: 8] = symbol[7:0];
      end
      return 1'b1;
    endfunction
  endclass

  // Clock, reset, bookkeeping
  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  int   cyc;
  int   errors;
  int   passed;
  int   failed;
  int   brk;
  bit   trace;

  always #4 clk = !clk;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  function automatic void check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("  ERROR cycle %0d: %s", cyc, what);
    end
  endfunction

  // Expected value, or a wrong one when this test is to be broken
  function automatic int expect_value(int id, int value, int broken);
    return brk == id ? broken : value;
  endfunction

  // Link ports, index 0 upstream link (UPSTREAM = 1), 1 downstream link
  logic [31:0]       tx_data        [2];
  logic [3:0]        tx_datak       [2];
  logic              tx_elecidle    [2];
  logic              tx_detectrx    [2];
  logic [1:0]        tx_lfps        [2];
  logic [1:0]        powerdown      [2];
  logic [31:0]       rx_data        [2];
  logic [3:0]        rx_datak       [2];
  logic              rx_valid       [2];
  logic              rx_elecidle    [2];
  logic [2:0]        rx_status      [2];
  logic              phy_status     [2];
  logic [1:0]        rx_lfps        [2];
  logic              port_enable    [2];
  logic              hot_reset_req  [2];
  logic              warm_reset_req [2];
  logic              u3_req         [2];
  logic              wake_req       [2];
  logic              u1_enable      [2];
  logic              u2_enable      [2];
  logic [7:0]        u1_timeout     [2];
  logic [7:0]        u2_timeout     [2];
  logic [3:0]        ltssm_state    [2];
  logic              link_reset     [2];
  logic [EVENTS-1:0] ev             [2];
  logic              rx_hvalid      [2];
  logic [1:0]        rx_hidx        [2];
  logic [31:0]       rx_hword       [2];
  logic              rx_hend        [2];
  logic              rx_hgood       [2];
  logic              rx_dvalid      [2];
  logic [31:0]       rx_dword       [2];
  logic              rx_dend        [2];
  logic [31:0]       rx_dcrc        [2];
  logic              rx_dcrc_ok     [2];
  logic              rx_dabort      [2];
  logic              cred_grant     [2];
  logic              cred_adv       [2];
  logic              tx_hvalid      [2];
  logic [95:0]       tx_hdr         [2];
  logic [1:0]        tx_hflags      [2];
  logic              tx_hdata       [2];
  logic [TAGW-1:0]   tx_htag        [2];
  logic              tx_hretry      [2];
  logic              tx_hready      [2];
  logic              rt_req         [2];
  logic [TAGW-1:0]   rt_tag         [2];
  logic              tx_dreq        [2];
  logic [TAGW-1:0]   tx_dtag        [2];
  logic              tx_dvalid      [2];
  logic [31:0]       tx_dword       [2];
  logic              tx_dend        [2];
  logic [31:0]       tx_dcrc        [2];
  logic              tx_dabort      [2];
  logic              tx_acked       [2];
  logic [TAGW-1:0]   tx_acktag      [2];
  logic              tx_flush       [2];

  sshub_link #(
    .UPSTREAM (1'b1)
  ) u_up (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tx_data        (tx_data[0]),
    .tx_datak       (tx_datak[0]),
    .tx_elecidle    (tx_elecidle[0]),
    .tx_detectrx    (tx_detectrx[0]),
    .tx_lfps        (tx_lfps[0]),
    .powerdown      (powerdown[0]),
    .rx_data        (rx_data[0]),
    .rx_datak       (rx_datak[0]),
    .rx_valid       (rx_valid[0]),
    .rx_elecidle    (rx_elecidle[0]),
    .rx_status      (rx_status[0]),
    .phy_status     (phy_status[0]),
    .rx_lfps        (rx_lfps[0]),
    .port_enable    (port_enable[0]),
    .hot_reset_req  (hot_reset_req[0]),
    .warm_reset_req (warm_reset_req[0]),
    .u3_req         (u3_req[0]),
    .wake_req       (wake_req[0]),
    .u1_enable      (u1_enable[0]),
    .u2_enable      (u2_enable[0]),
    .u1_timeout     (u1_timeout[0]),
    .u2_timeout     (u2_timeout[0]),
    .ltssm_state    (ltssm_state[0]),
    .link_reset     (link_reset[0]),
    .ev             (ev[0]),
    .rx_hvalid      (rx_hvalid[0]),
    .rx_hidx        (rx_hidx[0]),
    .rx_hword       (rx_hword[0]),
    .rx_hend        (rx_hend[0]),
    .rx_hgood       (rx_hgood[0]),
    .rx_dvalid      (rx_dvalid[0]),
    .rx_dword       (rx_dword[0]),
    .rx_dend        (rx_dend[0]),
    .rx_dcrc        (rx_dcrc[0]),
    .rx_dcrc_ok     (rx_dcrc_ok[0]),
    .rx_dabort      (rx_dabort[0]),
    .cred_grant     (cred_grant[0]),
    .cred_adv       (cred_adv[0]),
    .tx_hvalid      (tx_hvalid[0]),
    .tx_hdr         (tx_hdr[0]),
    .tx_hflags      (tx_hflags[0]),
    .tx_hdata       (tx_hdata[0]),
    .tx_htag        (tx_htag[0]),
    .tx_hretry      (tx_hretry[0]),
    .tx_hready      (tx_hready[0]),
    .rt_req         (rt_req[0]),
    .rt_tag         (rt_tag[0]),
    .tx_dreq        (tx_dreq[0]),
    .tx_dtag        (tx_dtag[0]),
    .tx_dvalid      (tx_dvalid[0]),
    .tx_dword       (tx_dword[0]),
    .tx_dend        (tx_dend[0]),
    .tx_dcrc        (tx_dcrc[0]),
    .tx_dabort      (tx_dabort[0]),
    .tx_acked       (tx_acked[0]),
    .tx_acktag      (tx_acktag[0]),
    .tx_flush       (tx_flush[0])
  );

  sshub_link #(
    .UPSTREAM (1'b0)
  ) u_dn (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tx_data        (tx_data[1]),
    .tx_datak       (tx_datak[1]),
    .tx_elecidle    (tx_elecidle[1]),
    .tx_detectrx    (tx_detectrx[1]),
    .tx_lfps        (tx_lfps[1]),
    .powerdown      (powerdown[1]),
    .rx_data        (rx_data[1]),
    .rx_datak       (rx_datak[1]),
    .rx_valid       (rx_valid[1]),
    .rx_elecidle    (rx_elecidle[1]),
    .rx_status      (rx_status[1]),
    .phy_status     (phy_status[1]),
    .rx_lfps        (rx_lfps[1]),
    .port_enable    (port_enable[1]),
    .hot_reset_req  (hot_reset_req[1]),
    .warm_reset_req (warm_reset_req[1]),
    .u3_req         (u3_req[1]),
    .wake_req       (wake_req[1]),
    .u1_enable      (u1_enable[1]),
    .u2_enable      (u2_enable[1]),
    .u1_timeout     (u1_timeout[1]),
    .u2_timeout     (u2_timeout[1]),
    .ltssm_state    (ltssm_state[1]),
    .link_reset     (link_reset[1]),
    .ev             (ev[1]),
    .rx_hvalid      (rx_hvalid[1]),
    .rx_hidx        (rx_hidx[1]),
    .rx_hword       (rx_hword[1]),
    .rx_hend        (rx_hend[1]),
    .rx_hgood       (rx_hgood[1]),
    .rx_dvalid      (rx_dvalid[1]),
    .rx_dword       (rx_dword[1]),
    .rx_dend        (rx_dend[1]),
    .rx_dcrc        (rx_dcrc[1]),
    .rx_dcrc_ok     (rx_dcrc_ok[1]),
    .rx_dabort      (rx_dabort[1]),
    .cred_grant     (cred_grant[1]),
    .cred_adv       (cred_adv[1]),
    .tx_hvalid      (tx_hvalid[1]),
    .tx_hdr         (tx_hdr[1]),
    .tx_hflags      (tx_hflags[1]),
    .tx_hdata       (tx_hdata[1]),
    .tx_htag        (tx_htag[1]),
    .tx_hretry      (tx_hretry[1]),
    .tx_hready      (tx_hready[1]),
    .rt_req         (rt_req[1]),
    .rt_tag         (rt_tag[1]),
    .tx_dreq        (tx_dreq[1]),
    .tx_dtag        (tx_dtag[1]),
    .tx_dvalid      (tx_dvalid[1]),
    .tx_dword       (tx_dword[1]),
    .tx_dend        (tx_dend[1]),
    .tx_dcrc        (tx_dcrc[1]),
    .tx_dabort      (tx_dabort[1]),
    .tx_acked       (tx_acked[1]),
    .tx_acktag      (tx_acktag[1]),
    .tx_flush       (tx_flush[1])
  );

  // Testbench state per side
  Line         line        [2];
  logic        present     [2];
  Packet       send_q      [2][$];
  Packet       unacked_q   [2][$];
  Packet       expect_q    [2][$];
  Packet       by_tag      [2][16];
  int          next_tag    [2];
  int          pay_delay   [2];
  bit          grant_hold  [2];
  int          held        [2];
  int          accepted    [2];
  int          resent      [2];
  int          acked       [2];
  int          good_hdrs   [2];
  int          bad_hdrs    [2];
  int          payloads    [2];
  int          payload_bad [2];
  bit          allow_abort;
  int          aborts      [2];
  int          flushes     [2];
  int          abort_delay [2];
  int          force_grant [2];
  int          power_delay [2];
  bit          offer_once  [2];
  int          short_detect [2];
  int          detect_gap  [2];
  int          detects     [2];
  int          warm_len    [2];
  int          u0_cycles   [2];
  bit          payload_open [2];
  int          rx_beats    [2];
  int          resets      [2];
  int          advs        [2];
  int          visited     [2];
  int          ev_count    [2][EVENTS];
  int          rt_tags     [2][$];
  int          rx_seq      [2];
  int          skp_words   [2];
  int          skp_gap_max [2];
  int          lat_beat    [2][4];
  int          lat_end     [2];
  int          lat_tx      [2];

  initial begin
    for (int s = 0; s < 2; s++) begin
      line[s] = new();
    end
  end

  // Make a packet: a transaction packet, or a data packet of len bytes
  function automatic Packet make_packet(bit data, int len);
    Packet p;
    logic [31:0] w;
    p = new();
    p.data     = data;
    p.len      = data ? len : 0;
    p.dw[0]    = {7'($urandom), 20'($urandom), data ? TYPE_DP : TYPE_TP};
    p.dw[1]    = data ? {16'(len), 16'h0000} : {28'($urandom), TP_ACK};
    p.dw[2]    = $urandom;
    p.flags    = 2'($urandom);
    p.crc_good = 1'b1;
    p.abort    = 1'b0;
    p.line_hit = 1'b0;
    p.gap      = -1;
    p.stop     = -1;
    p.late     = 0;
    p.want_abort = 1'b0;
    for (int i = 0; i < (p.len + 3) / 4; i++) begin
      w = $urandom;
      for (int b = 0; b < 4; b++) begin
        if (4 * i + b >= p.len) begin
          w[8*b +: 8] = 8'h00;
        end
      end
      p.words.push_back(w);
    end
    p.crc = ref_crc32(p);
    return p;
  endfunction

  function automatic void queue_packet(int s, Packet p);
    p.tag = next_tag[s];
    by_tag[s][p.tag] = p;
    next_tag[s] = (next_tag[s] + 1) % 16;
    send_q[s].push_back(p);
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_side
    localparam int O = 1 - s;

    // PHY: power states, receiver detection, lane data and LFPS
    int         lock_count;
    int         status_delay;
    logic       detecting;
    logic       detect_result;
    logic [1:0] last_pd;

    always @(posedge clk or negedge rst_n) begin
      logic [31:0] d;
      logic [3:0]  k;
      bit          got;
      if (!rst_n) begin
        lock_count     <= 0;
        status_delay   <= 0;
        detecting      <= 1'b0;
        detect_result  <= 1'b0;
        last_pd        <= PD_P2;
        phy_status[s]  <= 1'b1;
        rx_status[s]   <= 3'd0;
        rx_data[s]     <= '0;
        rx_datak[s]    <= '0;
        rx_valid[s]    <= 1'b0;
        rx_elecidle[s] <= 1'b1;
        rx_lfps[s]     <= LFPS_NONE;
        line[s].clear();
      end else if (lock_count < LOCK_CYCLES) begin
        lock_count    <= lock_count + 1;
        phy_status[s] <= 1'b1;
        last_pd       <= powerdown[s];
      end else begin
        if (tx_elecidle[O]) begin
          line[s].clear();
        end else begin
          line[s].push(tx_data[O], tx_datak[O]);
        end
        got = line[s].pop(d, k);
        if (got && powerdown[s] == PD_P0) begin
          rx_data[s]  <= d;
          rx_datak[s] <= k;
          rx_valid[s] <= 1'b1;
        end else begin
          rx_data[s]  <= '0;
          rx_datak[s] <= '0;
          rx_valid[s] <= 1'b0;
        end
        rx_elecidle[s] <= tx_elecidle[O];
        rx_lfps[s]     <= tx_lfps[O];
        phy_status[s]  <= 1'b0;
        rx_status[s]   <= 3'd0;
        last_pd        <= powerdown[s];
        if (status_delay != 0) begin
          status_delay <= status_delay - 1;
          if (status_delay == 1) begin
            phy_status[s] <= 1'b1;
            if (detecting) begin
              rx_status[s] <= detect_result ? 3'd3 : 3'd0;
              detecting    <= 1'b0;
            end
          end
        end else if (powerdown[s] != last_pd) begin
          status_delay <= power_delay[s];
        end else if (tx_detectrx[s] && powerdown[s] == PD_P2 && !detecting) begin
          status_delay  <= 4;
          detecting     <= 1'b1;
          detect_result <= present[s];
        end
      end
    end

    // Header source, resends through rt_req
    always @(posedge clk or negedge rst_n) begin
      Packet p;
      if (!rst_n) begin
        tx_hvalid[s] <= 1'b0;
        tx_hdr[s]    <= '0;
        tx_hflags[s] <= '0;
        tx_hdata[s]  <= 1'b0;
        tx_htag[s]   <= '0;
        tx_hretry[s] <= 1'b0;
      end else begin
        if (tx_acked[s]) begin
          check(unacked_q[s].size() != 0 && unacked_q[s][0].tag == int'(tx_acktag[s]),
                $sformatf("side %0d acknowledgement of tag %0d out of order", s, tx_acktag[s]));
          if (unacked_q[s].size() != 0) begin
            void'(unacked_q[s].pop_front());
          end
          acked[s]++;
        end
        if (tx_hvalid[s] && tx_hready[s]) begin
          if (tx_hretry[s]) begin
            resent[s]++;
            check(rt_req[s] && tx_htag[s] == rt_tag[s], $sformatf("side %0d resend accepted for tag %0d", s, tx_htag[s]));
          end else begin
            check(!rt_req[s], $sformatf("side %0d new header accepted during a resend", s));
            check(unacked_q[s].size() < 4, $sformatf("side %0d fifth header accepted", s));
            p = send_q[s].pop_front();
            unacked_q[s].push_back(p);
            expect_q[O].push_back(p);
            accepted[s]++;
          end
        end
        if (tx_flush[s]) begin
          unacked_q[s].delete();
        end
        if (offer_once[s] && !tx_hready[s] && cyc % 64 != 0) begin
          p = null;
          tx_hvalid[s] <= 1'b0;
        end else if (rt_req[s]) begin
          if (tx_htag[s] != rt_tag[s] || !tx_hretry[s] || !tx_hvalid[s]) begin
            rt_tags[s].push_back(int'(rt_tag[s]));
          end
          p = by_tag[s][rt_tag[s]];
          tx_hvalid[s] <= 1'b1;
          tx_hretry[s] <= 1'b1;
        end else if (send_q[s].size() != 0) begin
          p = send_q[s][0];
          tx_hvalid[s] <= 1'b1;
          tx_hretry[s] <= 1'b0;
        end else begin
          p = null;
          tx_hvalid[s] <= 1'b0;
          tx_hretry[s] <= 1'b0;
        end
        if (p != null) begin
          tx_hdr[s]    <= {p.dw[2], p.dw[1], p.dw[0]};
          tx_hflags[s] <= p.flags;
          tx_hdata[s]  <= p.data;
          tx_htag[s]   <= TAGW'(p.tag);
        end
      end
    end

    // Payload source
    Packet pay_q     [$];
    int    pay_start [$];
    Packet pay_cur;
    int    pay_idx;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_dvalid[s] <= 1'b0;
        tx_dword[s]  <= '0;
        tx_dend[s]   <= 1'b0;
        tx_dcrc[s]   <= '0;
        tx_dabort[s] <= 1'b0;
        pay_cur = null;
        pay_q.delete();
        pay_start.delete();
      end else begin
        if (tx_dreq[s]) begin
          pay_q.push_back(by_tag[s][tx_dtag[s]]);
          pay_start.push_back(cyc + (by_tag[s][tx_dtag[s]].late != 0 ? by_tag[s][tx_dtag[s]].late : pay_delay[s]) - 1);
        end
        tx_dvalid[s] <= 1'b0;
        tx_dend[s]   <= 1'b0;
        tx_dabort[s] <= 1'b0;
        if (pay_cur == null && pay_q.size() != 0 && cyc >= pay_start[0]) begin
          pay_cur = pay_q.pop_front();
          void'(pay_start.pop_front());
          pay_idx = 0;
        end
        if (pay_cur != null) begin
          if (pay_idx == pay_cur.stop) begin
            pay_cur = null;
          end else if (pay_idx == pay_cur.gap) begin
            pay_cur.gap = -1;
          end else if (pay_idx < pay_cur.words.size() && !pay_cur.abort) begin
            tx_dvalid[s] <= 1'b1;
            tx_dword[s]  <= pay_cur.words[pay_idx];
            pay_idx++;
          end else begin
            tx_dend[s]   <= 1'b1;
            tx_dcrc[s]   <= pay_cur.crc_good ? pay_cur.crc : pay_cur.crc ^ 32'h80000000;
            tx_dabort[s] <= pay_cur.abort;
            pay_cur = null;
          end
        end
      end
    end

    // Training rules seen on the wire: eight TS received before moving on,
    // sixteen TS2 sent after the first TS2 received, four idle words sent
    // before the first U0 traffic
    int   tx_ts_pos;
    logic tx_ts_two;
    logic tx_ts_reset;
    int   rx_ts_pos;
    logic rx_ts_two;
    int   rx_run;
    int   rx_run_two;
    bit   rx_seen_two;
    int   tx_two_after;
    bit   sending_two;
    bit   sending_idle;
    int   idle_sent;
    int   last_detect;
    int   warm_cycles;
    bit   detect_started;
    bit   rx_got;
    bit   rx_got_two;
    bit   in_training;
    bit   sending_reset;
    bit   rx_ts_with_reset;
    int   rx_run_reset;
    bit   rx_got_reset;
    logic [8:0]  rx_symbols [$];
    logic [8:0]  symbol;
    logic [31:0] rx_word;
    logic [3:0]  rx_word_k;
    bit          rx_word_valid;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_ts_pos    = 0;
        rx_ts_pos    = 0;
        rx_run       = 0;
        rx_run_two   = 0;
        rx_seen_two  = 1'b0;
        tx_two_after = 0;
        sending_two  = 1'b0;
        sending_idle = 1'b0;
        idle_sent    = 0;
        last_detect  = -100000;
        warm_cycles  = 0;
        rx_got       = 1'b0;
        rx_got_two   = 1'b0;
        in_training  = 1'b0;
        sending_reset = 1'b0;
        rx_run_reset = 0;
        rx_got_reset = 1'b0;
      end else begin
        // Received training sets, realigned past SKP symbols
        rx_word_valid = 1'b0;
        if (!rx_valid[s]) begin
          rx_symbols.delete();
        end else begin
          for (int i = 0; i < 4; i++) begin
            if (!(rx_datak[s][i] && rx_data[s][8*i +: 8] == K_SKP)) begin
              rx_symbols.push_back({rx_datak[s][i], rx_data[s][8*i +: 8]});
            end
          end
          if (rx_symbols.size() >= 4) begin
            rx_word_valid = 1'b1;
            for (int i = 0; i < 4; i++) begin
              symbol = rx_symbols.pop_front();
              rx_word_k[i] = symbol[8];
              rx_word[8*i +: 8] = symbol[7:0];
            end
          end
        end
        if (rx_word_valid) begin
          if (rx_word_k == 4'hF && rx_word == W_COM) begin
            rx_ts_pos = 1;
          end else if (rx_ts_pos == 1) begin
            rx_ts_with_reset = rx_word[8];
            rx_ts_pos = 2;
          end else if (rx_ts_pos == 2) begin
            rx_ts_two = rx_word == {4{TS2_ID}};
            rx_ts_pos = 3;
          end else if (rx_ts_pos == 3) begin
            rx_ts_pos = 0;
            rx_run++;
            rx_run_two = rx_ts_two ? rx_run_two + 1 : 0;
            rx_run_reset = rx_ts_two && rx_ts_with_reset ? rx_run_reset + 1 : 0;
            rx_got_reset = rx_got_reset || rx_run_reset >= 8;
            rx_got = rx_got || rx_run >= 8;
            rx_got_two = rx_got_two || rx_run_two >= 8;
            if (rx_ts_two) begin
              rx_seen_two = 1'b1;
            end
          end else begin
            rx_run       = 0;
            rx_run_two   = 0;
            rx_run_reset = 0;
          end
        end

        // Sent training sets and the idle words after them
        if (tx_elecidle[s]) begin
          in_training  = 1'b0;
          tx_ts_pos    = 0;
          sending_two  = 1'b0;
          sending_idle = 1'b0;
          rx_seen_two  = 1'b0;
          tx_two_after = 0;
          rx_got       = 1'b0;
          rx_got_two   = 1'b0;
          rx_got_reset = 1'b0;
        end else if (tx_datak[s] == 4'hF && tx_data[s] == W_COM) begin
          tx_ts_pos = 1;
          if (!in_training) begin
            rx_seen_two  = 1'b0;
            tx_two_after = 0;
            rx_got       = rx_run >= 8;
            rx_got_two   = rx_run_two >= 8;
            rx_got_reset = rx_run_reset >= 8;
          end
          in_training = 1'b1;
          sending_idle = 1'b0;
        end else if (tx_ts_pos == 1) begin
          tx_ts_reset = tx_data[s][8];
          tx_ts_pos = 2;
        end else if (tx_ts_pos == 2) begin
          tx_ts_two = tx_data[s] == {4{TS2_ID}};
          tx_ts_pos = 3;
          if (tx_ts_two && !tx_ts_reset && sending_reset) begin
            check(rx_got_reset, $sformatf("side %0d ended reset TS2 before eight were received", s));
          end
          sending_reset = tx_ts_two && tx_ts_reset;
          if (tx_ts_two && !sending_two) begin
            check(rx_got, $sformatf("side %0d sent TS2 before eight TS were received", s));
          end
          sending_two = tx_ts_two;
        end else if (tx_ts_pos == 3) begin
          tx_ts_pos = 0;
          if (tx_ts_two && rx_seen_two) begin
            tx_two_after++;
          end
        end else if (sending_two) begin
          sending_two  = 1'b0;
          sending_idle = 1'b1;
          idle_sent    = 0;
          check(rx_got_two, $sformatf("side %0d went idle before eight TS2 were received", s));
          check(tx_two_after >= 16 || tx_ts_reset || visited[s][LS_HOTRESET],
                $sformatf("side %0d went idle after %0d TS2 sent", s, tx_two_after));
        end
        if (sending_idle && tx_ts_pos == 0 && !tx_elecidle[s]) begin
          if (tx_datak[s] == 4'h0) begin
            idle_sent++;
          end else begin
            check(idle_sent >= 4, $sformatf("side %0d sent %0d idle words before U0 traffic", s, idle_sent));
            sending_idle = 1'b0;
            in_training  = 1'b0;
          end
        end

        // Detection requests at least 4,096 cycles apart, warm LFPS for 1,024
        if (tx_detectrx[s] && !detect_started) begin
          if (cyc - last_detect < 4090) begin
            short_detect[s]++;
          end
          detect_gap[s] = cyc - last_detect;
          last_detect = cyc;
          detects[s]++;
        end
        detect_started = tx_detectrx[s];
        if (tx_lfps[s] == LFPS_WARM) begin
          warm_cycles++;
        end else if (warm_cycles != 0) begin
          warm_len[s] = warm_cycles;
          warm_cycles = 0;
        end
      end
    end

    // Receive monitor and credit grants
    logic [31:0] hw [4];
    int          beat_next;
    bit          dw3_last;
    Packet       pay_expect;
    logic [31:0] pay_words [$];
    int          grant_pending;
    bit          last_beat;
    int          hp_cycle;
    int          acc_cycle;
    bit          tx_lat_open;
    int          skp_gap;
    bit          skp_seen;
    logic [3:0]  last_state;

    always @(posedge clk or negedge rst_n) begin
      Packet p;
      logic [15:0] lcw;
      int differ;
      logic [31:0] sent_crc;
      bit crc_hit;
      if (!rst_n) begin
        cred_grant[s] <= 1'b0;
        beat_next     = 0;
        last_beat     = 1'b0;
        dw3_last      = 1'b0;
        pay_expect    = null;
        grant_pending = 0;
        tx_lat_open   = 1'b0;
        skp_gap       = 0;
        skp_seen      = 1'b0;
      end else begin
        // Header beats: DW0 to DW3 in consecutive cycles, then the result
        if (rx_hvalid[s]) begin
          check(int'(rx_hidx[s]) == beat_next, $sformatf("side %0d header beat %0d out of order", s, rx_hidx[s]));
          hw[rx_hidx[s]] = rx_hword[s];
          lat_beat[s][rx_hidx[s]] = cyc - hp_cycle;
          beat_next = rx_hidx[s] == 2'd3 ? 0 : int'(rx_hidx[s]) + 1;
        end else begin
          check(beat_next == 0, $sformatf("side %0d gap in header beats", s));
          beat_next = 0;
        end
        check(rx_hend[s] == dw3_last, $sformatf("side %0d header result not one cycle after DW3", s));
        dw3_last = rx_hvalid[s] && rx_hidx[s] == 2'd3;
        if (rx_hend[s]) begin
          lat_end[s] = cyc - hp_cycle;
          if (rx_hgood[s]) begin
            good_hdrs[s]++;
            check(pay_expect == null, $sformatf("side %0d header before the previous payload ended", s));
            check(expect_q[s].size() != 0, $sformatf("side %0d unexpected good header", s));
            if (expect_q[s].size() != 0) begin
              p = expect_q[s].pop_front();
              lcw = hw[3][31:16];
              check(hw[0] == p.dw[0] && hw[1] == p.dw[1] && hw[2] == p.dw[2],
                    $sformatf("side %0d header words differ from tag %0d", s, p.tag));
              check(hw[3][15:0] == ref_crc16({hw[2], hw[1], hw[0]}), $sformatf("side %0d CRC-16 field", s));
              check(lcw[15:11] == ref_crc5(lcw[10:0]), $sformatf("side %0d CRC-5 field", s));
              check(int'(lcw[2:0]) == rx_seq[s], $sformatf("side %0d sequence %0d, expected %0d", s, lcw[2:0], rx_seq[s]));
              check(lcw[10:9] == {p.flags[1], p.flags[0]} && lcw[8:3] == 6'd0, $sformatf("side %0d LCW flags", s));
              rx_seq[s] = (rx_seq[s] + 1) % 8;
              p.hend_cycle = cyc;
              if (p.data) begin
                pay_expect = p;
                pay_words.delete();
              end
            end
          end else begin
            bad_hdrs[s]++;
          end
        end

        // Payload beats only after an accepted data header, without gaps,
        // and the end beat straight after the last one
        check(!(last_beat && !rx_dend[s]), $sformatf("side %0d gap before the payload end beat", s));
        last_beat = rx_dvalid[s] && pay_expect != null && pay_words.size() + 1 == pay_expect.words.size();
        if (rx_dvalid[s]) begin
          rx_beats[s]++;
          check(pay_expect != null, $sformatf("side %0d payload beat without a header", s));
          pay_words.push_back(rx_dword[s]);
        end else if (pay_expect != null && pay_words.size() != 0 && pay_words.size() < pay_expect.words.size() && !rx_dend[s]) begin
          check(1'b0, $sformatf("side %0d gap in payload beats", s));
        end
        if (rx_dend[s]) begin
          check(pay_expect != null, $sformatf("side %0d payload end without a header", s));
          if (pay_expect != null) begin
            if (rx_dabort[s]) begin
              aborts[s]++;
              check(pay_expect.want_abort || allow_abort, $sformatf("side %0d payload of tag %0d aborted", s, pay_expect.tag));
              abort_delay[s] = cyc - pay_expect.hend_cycle;
            end else begin
              check(!pay_expect.want_abort, $sformatf("side %0d payload of tag %0d not aborted", s, pay_expect.tag));
              payloads[s]++;
              if (!rx_dcrc_ok[s]) begin
                payload_bad[s]++;
              end
              // The line flips bit 0 of the first word after DPPSTART, which is
              // the CRC-32 word itself for an empty payload
              sent_crc = pay_expect.crc_good ? pay_expect.crc : pay_expect.crc ^ 32'h80000000;
              crc_hit = rx_dcrc[s] == (sent_crc ^ 32'h1) && pay_expect.words.size() == 0;
              check(rx_dcrc[s] == sent_crc || crc_hit, $sformatf("side %0d CRC-32 word not forwarded unchanged", s));
              check(pay_words.size() == pay_expect.words.size(),
                    $sformatf("side %0d payload of %0d words, expected %0d", s, pay_words.size(), pay_expect.words.size()));
              differ = 0;
              for (int i = 0; i < pay_words.size() && i < pay_expect.words.size(); i++) begin
                if (pay_words[i] != pay_expect.words[i]) begin
                  differ++;
                  check(i == 0 && pay_words[i] == (pay_expect.words[i] ^ 32'h1), $sformatf("side %0d payload word %0d", s, i));
                end
              end
              check(differ <= 1, $sformatf("side %0d %0d payload words differ", s, differ));
              check(pay_expect.line_hit == (differ != 0 || crc_hit) || allow_abort, $sformatf("side %0d line corruption not seen", s));
              check(rx_dcrc_ok[s] == (pay_expect.crc_good && differ == 0 && !crc_hit),
                    $sformatf("side %0d CRC-32 check %0d for tag %0d", s, rx_dcrc_ok[s], pay_expect.tag));
            end
          end
          pay_expect = null;
        end

        payload_open[s] = pay_expect != null;

        // Credits: four at each U0 entry, then one per accepted header. The
        // partner holds what was granted less what it has used, and no
        // accepted header may arrive while it holds none.
        if (cred_grant[s]) begin
          held[s]++;
        end
        if (cred_adv[s]) begin
          advs[s]++;
          grant_pending = 4;
          held[s] = 0;
        end else if (rx_hend[s] && rx_hgood[s]) begin
          check(held[s] > 0, $sformatf("side %0d accepted a header that had no credit", s));
          held[s]--;
          grant_pending++;
        end
        if (force_grant[s] > 0) begin
          cred_grant[s] <= 1'b1;
          force_grant[s]--;
        end else if (!grant_hold[s] && grant_pending > 0 && !cred_adv[s]) begin
          cred_grant[s] <= 1'b1;
          grant_pending--;
        end else begin
          cred_grant[s] <= 1'b0;
        end

        // States, resets, events
        if (trace && ltssm_state[s] != last_state) begin
          $display("  cycle %0d: side %0d state %0d -> %0d, P%0d", cyc, s, last_state, ltssm_state[s], powerdown[s]);
        end
        last_state = ltssm_state[s];
        visited[s] |= 1 << ltssm_state[s];
        if (ltssm_state[s] == LS_U0) begin
          u0_cycles[s]++;
        end
        if (ltssm_state[s] == LS_POLLING || ltssm_state[s] == LS_HOTRESET) begin
          rx_seq[s] = 0;
          expect_q[s].delete();
          pay_expect = null;
        end
        if (tx_flush[s]) begin
          flushes[s]++;
        end
        if (link_reset[s]) begin
          resets[s]++;
        end
        for (int i = 0; i < EVENTS; i++) begin
          ev_count[s][i] += int'(ev[s][i]);
        end

        // Latency marks: HPSTART on rx_data, acceptance, HPSTART on tx_data
        if (rx_valid[s] && rx_datak[s] == 4'hF && rx_data[s] == W_HPSTART) begin
          hp_cycle = cyc;
        end else if (rx_valid[s] && rx_datak[s][3:2] == 2'b11 && rx_data[s][31:16] == {K_SHP, K_SHP}
                     && !(rx_datak[s][1:0] == 2'b11 && rx_data[s][15:0] == {K_SHP, K_SHP})) begin
          hp_cycle = cyc;
        end
        if (tx_hvalid[s] && tx_hready[s]) begin
          acc_cycle   = cyc;
          tx_lat_open = 1'b1;
        end else if (tx_lat_open && tx_datak[s] == 4'hF && tx_data[s] == W_HPSTART) begin
          lat_tx[s]   = cyc - acc_cycle;
          tx_lat_open = 1'b0;
        end

        // SKP words on the transmit side in U0
        if (ltssm_state[s] == LS_U0 && !tx_elecidle[s]) begin
          if (tx_datak[s] == 4'hF && tx_data[s] == W_SKP) begin
            check(skp_gap >= 256 || !skp_seen, $sformatf("side %0d sent SKP %0d words after the last one", s, skp_gap));
            skp_seen = 1'b1;
            skp_words[s]++;
            skp_gap = 0;
          end else begin
            skp_gap++;
            if (skp_gap > skp_gap_max[s]) begin
              skp_gap_max[s] = skp_gap;
            end
          end
        end else begin
          skp_gap = 0;
          skp_seen = 1'b0;
        end
      end
    end
  end

  // Test helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_state(int s, logic [3:0] state, int limit);
    int n;
    n = 0;
    while (ltssm_state[s] != state && n < limit) begin
      @(posedge clk);
      n++;
    end
    check(ltssm_state[s] == state, $sformatf("side %0d did not reach state %0d in %0d cycles", s, state, limit));
  endtask

  task automatic wait_both(logic [3:0] state, int limit);
    int n;
    n = 0;
    while ((ltssm_state[0] != state || ltssm_state[1] != state) && n < limit) begin
      @(posedge clk);
      n++;
    end
    check(ltssm_state[0] == state && ltssm_state[1] == state,
          $sformatf("links in states %0d and %0d, expected %0d", ltssm_state[0], ltssm_state[1], state));
  endtask

  task automatic wait_delivered(int limit);
    int n;
    n = 0;
    while ((send_q[0].size() + send_q[1].size() + unacked_q[0].size() + unacked_q[1].size()
            + expect_q[0].size() + expect_q[1].size() != 0 || payload_open[0] || payload_open[1]) && n < limit) begin
      @(posedge clk);
      n++;
    end
    wait_cycles(40);
    check(send_q[0].size() == 0 && send_q[1].size() == 0, "headers left unsent");
    check(unacked_q[0].size() == 0 && unacked_q[1].size() == 0, "headers left unacknowledged");
    check(expect_q[0].size() == 0 && expect_q[1].size() == 0, "headers never delivered");
  endtask

  int test_errors;

  task automatic begin_test(int id, string name);
    test_errors = errors;
    $display("RUN  %0d %s (cycle %0d)", id, name, cyc);
  endtask

  task automatic end_test(int id, string name);
    for (int s = 0; s < 2; s++) begin
      check(line[s].bad_idle == 0, $sformatf("line %0d carried %0d idle words that did not descramble to zero", s, line[s].bad_idle));
      check(line[s].bad_commands == 0, $sformatf("line %0d carried %0d malformed link commands", s, line[s].bad_commands));
      line[s].bad_idle = 0;
      line[s].bad_commands = 0;
    end
    if (errors == test_errors) begin
      passed++;
      $display("PASS %0d %s", id, name);
    end else begin
      failed++;
      $display("FAIL %0d %s", id, name);
    end
  endtask

  // Tests
  task automatic test_training();
    begin_test(1, "detection and training to U0");
    for (int s = 0; s < 2; s++) begin
      port_enable[s] <= 1'b1;
    end
    wait_both(LS_U0, 3000);
    wait_cycles(20);
    for (int s = 0; s < 2; s++) begin
      check(visited[s][LS_RXDETECT] && visited[s][LS_POLLING], $sformatf("side %0d skipped detection or Polling", s));
      check(visited[s][LS_RECOVERY] == expect_value(1, 0, 1), $sformatf("side %0d went through Recovery", s));
      check(flushes[s] >= 1, $sformatf("side %0d gave no tx_flush", s));
      check(advs[s] == 1, $sformatf("side %0d gave %0d U0 advertisements", s, advs[s]));
      check(powerdown[s] == PD_P0 && !tx_elecidle[s], $sformatf("side %0d not in P0 with the transmitter on", s));
      check(ev_count[s][EV_U0_CYCLE] == u0_cycles[s] && u0_cycles[s] > 0,
            $sformatf("side %0d counted %0d U0 cycles, %0d seen", s, ev_count[s][EV_U0_CYCLE], u0_cycles[s]));
    end
    end_test(1, "detection and training to U0");
  endtask

  task automatic test_headers();
    int base;
    begin_test(2, "header exchange with credits");
    for (int i = 0; i < 6; i++) begin
      queue_packet(UP, make_packet(1'b0, 0));
      queue_packet(DN, make_packet(1'b0, 0));
    end
    wait_delivered(2000);
    check(good_hdrs[0] == 6 && good_hdrs[1] == 6, $sformatf("good headers %0d and %0d", good_hdrs[0], good_hdrs[1]));
    check(acked[0] == 6 && acked[1] == 6, "not every header acknowledged");

    // Withhold credits on the downstream receiver: four headers get through
    grant_hold[DN] = 1'b1;
    base = good_hdrs[DN];
    for (int i = 0; i < 6; i++) begin
      queue_packet(UP, make_packet(1'b0, 0));
    end
    wait_cycles(400);
    check(good_hdrs[DN] - base == expect_value(2, 4, 5), $sformatf("%0d headers passed without credits", good_hdrs[DN] - base));
    check(!tx_hready[UP] && tx_hvalid[UP], "header not held back for lack of credit");
    check(ev_count[UP][EV_NO_CREDIT] > 0, "no-credit event not counted");
    grant_hold[DN] = 1'b0;
    wait_delivered(2000);
    check(good_hdrs[DN] - base == 6, "withheld headers not delivered after the credits came");
    check(bad_hdrs[0] == 0 && bad_hdrs[1] == 0, "headers rejected");
    end_test(2, "header exchange with credits");
  endtask

  task automatic test_data();
    int lengths_up[] = '{0, 1, 3, 4, 5, 64, 1021, 1024};
    int lengths_dn[] = '{2, 7, 100, 1024};
    int delays[] = '{1, 5, 12};
    int words;
    begin_test(3, "data packets with payload and CRC-32");
    for (int i = 0; i < lengths_up.size(); i++) begin
      pay_delay[UP] = delays[i % 3];
      queue_packet(UP, make_packet(1'b1, lengths_up[i]));
      queue_packet(UP, make_packet(1'b0, 0));
    end
    for (int i = 0; i < lengths_dn.size(); i++) begin
      queue_packet(DN, make_packet(1'b1, lengths_dn[i]));
    end
    wait_delivered(8000);
    check(payloads[DN] == expect_value(3, lengths_up.size(), lengths_up.size() + 1),
          $sformatf("downstream received %0d payloads", payloads[DN]));
    check(payloads[UP] == lengths_dn.size(), $sformatf("upstream received %0d payloads", payloads[UP]));
    check(payload_bad[0] == 0 && payload_bad[1] == 0, "payload CRC-32 mismatches");
    words = 0;
    for (int i = 0; i < lengths_up.size(); i++) begin
      words += (lengths_up[i] + 3) / 4;
    end
    check(ev_count[DN][EV_WORD_RX] == words, $sformatf("%0d payload word events, expected %0d", ev_count[DN][EV_WORD_RX], words));
    pay_delay[UP] = 2;
    end_test(3, "data packets with payload and CRC-32");
  endtask

  task automatic test_bad_header();
    Packet first;
    int    lbad_tx;
    int    lbad_rx;
    int    retry;
    begin_test(4, "corrupted header, LBAD, LRTY and resend");
    lbad_tx = ev_count[DN][EV_LBAD_TX];
    lbad_rx = ev_count[UP][EV_LBAD_RX];
    retry   = ev_count[UP][EV_RETRY];
    rt_tags[UP].delete();
    line[DN].corrupt_header = 1;
    first = make_packet(1'b0, 0);
    queue_packet(UP, first);
    queue_packet(UP, make_packet(1'b1, 40));
    queue_packet(UP, make_packet(1'b0, 0));
    wait_delivered(3000);
    check(line[DN].hits == 1, "corruption not applied");
    check(bad_hdrs[DN] >= 1, "corrupted header not rejected");
    check(ev_count[DN][EV_LBAD_TX] - lbad_tx == expect_value(4, 1, 2), "LBAD sent a wrong number of times");
    check(ev_count[UP][EV_LBAD_RX] - lbad_rx == 1, "LBAD not received");
    check(ev_count[UP][EV_RETRY] - retry == 3, $sformatf("%0d headers resent", ev_count[UP][EV_RETRY] - retry));
    check(rt_tags[UP].size() == 3 && rt_tags[UP][0] == first.tag, "rt_tag did not start at the corrupted header");
    for (int i = 1; i < rt_tags[UP].size(); i++) begin
      check(rt_tags[UP][i] == (rt_tags[UP][i - 1] + 1) % 16, "rt_tag not in order");
    end
    end_test(4, "corrupted header, LBAD, LRTY and resend");
  endtask

  task automatic test_bad_crc();
    Packet p;
    int    bad;
    begin_test(5, "bad payload CRC-32 passed through");
    bad = ev_count[DN][EV_CRC32_ERR];
    p = make_packet(1'b1, 29);
    p.crc_good = 1'b0;
    queue_packet(UP, p);
    wait_delivered(2000);
    p = make_packet(1'b1, 16);
    p.line_hit = 1'b1;
    line[DN].corrupt_payload = 1;
    queue_packet(UP, p);
    queue_packet(UP, make_packet(1'b1, 16));
    wait_delivered(2000);
    check(payload_bad[DN] == expect_value(5, 2, 1), $sformatf("%0d payloads flagged bad", payload_bad[DN]));
    check(ev_count[DN][EV_CRC32_ERR] - bad == 2, "CRC-32 error events");
    payload_bad[DN] = 0;
    end_test(5, "bad payload CRC-32 passed through");
  endtask

  task automatic test_skp();
    int base;
    begin_test(6, "SKP insertion and realignment by two symbols");
    base = payloads[DN];
    line[DN].add_pairs = 1;
    wait_cycles(600);
    check(line[DN].adjusted == 1 && line[DN].fifo.size() == 2, "SKP pair not added");
    queue_packet(UP, make_packet(1'b1, 1024));
    queue_packet(UP, make_packet(1'b0, 0));
    queue_packet(UP, make_packet(1'b1, 13));
    wait_delivered(3000);
    check(line[DN].fifo.size() == 2, "stream no longer two symbols into the word");
    check(lat_beat[DN][0] == 5, $sformatf("DW0 %0d cycles after HPSTART with the offset", lat_beat[DN][0]));
    line[DN].remove_pairs = 1;
    wait_cycles(600);
    check(line[DN].adjusted == 2 && line[DN].fifo.size() == 0, "SKP pair not removed");
    queue_packet(UP, make_packet(1'b1, 77));
    wait_delivered(2000);
    check(payloads[DN] - base == expect_value(6, 3, 4), "payloads lost across realignment");
    for (int s = 0; s < 2; s++) begin
      check(skp_words[s] > 0, $sformatf("side %0d sent no SKP", s));
      check(skp_gap_max[s] <= 256 + 260, $sformatf("side %0d went %0d words without SKP", s, skp_gap_max[s]));
    end
    end_test(6, "SKP insertion and realignment by two symbols");
  endtask

  task automatic test_u1();
    int rec[2];
    begin_test(7, "U1 entry by timeout and exit by LFPS");
    for (int s = 0; s < 2; s++) begin
      rec[s] = ev_count[s][EV_RECOVERY];
    end
    u1_timeout[DN] <= 8'd2;
    wait_both(LS_U1, 3000);
    wait_cycles(20);
    check(ltssm_state[DN] == expect_value(7, LS_U1, LS_U2), "downstream link not in U1");
    check(powerdown[0] == PD_P1 && powerdown[1] == PD_P1, $sformatf("PHYs in P%0d and P%0d, not P1", powerdown[0], powerdown[1]));
    check(ev_count[0][EV_U1] == 1 && ev_count[1][EV_U1] == 1, "U1 entries not counted");
    u1_timeout[DN] <= 8'd0;
    wait_cycles(50);

    // A header waiting on the upstream link wakes it
    queue_packet(UP, make_packet(1'b0, 0));
    wait_both(LS_U0, 1000);
    for (int s = 0; s < 2; s++) begin
      check(ev_count[s][EV_RECOVERY] - rec[s] == 1, $sformatf("side %0d did not pass through Recovery once", s));
    end
    queue_packet(DN, make_packet(1'b1, 20));
    wait_delivered(2000);
    end_test(7, "U1 entry by timeout and exit by LFPS");
  endtask

  task automatic test_u3();
    begin_test(8, "U3 entry and wake");
    u3_req[DN] <= 1'b1;
    wait_both(LS_U3, 2000);
    wait_cycles(20);
    check(powerdown[0] == expect_value(8, PD_P3, PD_P2) && powerdown[1] == PD_P3, $sformatf("PHYs in P%0d and P%0d, not P3", powerdown[0], powerdown[1]));
    check(ev_count[0][EV_U3] == 1 && ev_count[1][EV_U3] == 1, "U3 entries not counted");
    u3_req[DN] <= 1'b0;
    wait_both(LS_U0, 1000);

    // Remote wake from the upstream side
    u3_req[DN] <= 1'b1;
    wait_both(LS_U3, 2000);
    wait_cycles(20);
    u3_req[DN] <= 1'b0;
    wake_req[UP] <= 1'b1;
    @(posedge clk);
    wake_req[UP] <= 1'b0;
    wait_both(LS_U0, 1000);
    queue_packet(UP, make_packet(1'b1, 8));
    wait_delivered(2000);
    end_test(8, "U3 entry and wake");
  endtask

  task automatic test_hot_reset();
    int base[2];
    int whole;
    int cut;
    int beats;
    begin_test(9, "hot reset, asked for in mid-payload");
    for (int s = 0; s < 2; s++) begin
      base[s] = resets[s];
      visited[s] = 0;
    end
    whole = payloads[UP];
    cut = aborts[UP];
    queue_packet(DN, make_packet(1'b1, 1024));
    beats = rx_beats[UP];
    while (rx_beats[UP] - beats < 20) begin
      @(posedge clk);
    end
    hot_reset_req[DN] <= 1'b1;
    @(posedge clk);
    hot_reset_req[DN] <= 1'b0;
    wait_both(LS_HOTRESET, 500);
    check(payloads[UP] - whole == expect_value(9, 1, 0) && aborts[UP] == cut, "payload on the line cut by the hot reset");
    wait_both(LS_U0, 2000);
    for (int s = 0; s < 2; s++) begin
      check(resets[s] - base[s] == 1, $sformatf("side %0d gave %0d link resets", s, resets[s] - base[s]));
      check(visited[s][LS_RECOVERY] || s == UP, "downstream side did not start from Recovery");
    end
    queue_packet(UP, make_packet(1'b0, 0));
    queue_packet(DN, make_packet(1'b0, 0));
    wait_delivered(2000);
    end_test(9, "hot reset, asked for in mid-payload");
  endtask

  task automatic test_latency();
    begin_test(10, "header latency");
    for (int s = 0; s < 2; s++) begin
      wait_cycles(300);
      queue_packet(s, make_packet(1'b0, 0));
      wait_delivered(500);
      for (int k = 0; k < 4; k++) begin
        check(lat_beat[1 - s][k] == expect_value(10, 4 + k, 3 + k), $sformatf("side %0d DW%0d %0d cycles after HPSTART", 1 - s, k, lat_beat[1 - s][k]));
      end
      check(lat_end[1 - s] == 8, $sformatf("side %0d check result %0d cycles after HPSTART", 1 - s, lat_end[1 - s]));
      check(lat_tx[s] <= 4, $sformatf("side %0d HPSTART on tx_data %0d cycles after acceptance", s, lat_tx[s]));
      $display("  side %0d receive: DW0 to DW3 in cycles %0d to %0d, result in %0d; side %0d transmit: %0d cycles",
               1 - s, lat_beat[1 - s][0], lat_beat[1 - s][3], lat_end[1 - s], s, lat_tx[s]);
    end
    end_test(10, "header latency");
  endtask

  task automatic test_warm_reset();
    int base[2];
    begin_test(11, "warm reset, with a receiver found on the third detection");
    for (int s = 0; s < 2; s++) begin
      base[s] = resets[s];
      visited[s] = 0;
      detects[s] = 0;
    end
    present[DN] = 1'b0;
    warm_reset_req[DN] <= 1'b1;
    @(posedge clk);
    warm_reset_req[DN] <= 1'b0;
    wait_both(LS_WARMRESET, 100);
    wait_state(DN, LS_RXDETECT, 1200);
    while (detects[DN] < 3) begin
      @(posedge clk);
    end
    present[DN] = 1'b1;
    wait_both(LS_U0, 14000);
    check(warm_len[DN] == expect_value(11, 1024, 1023), $sformatf("warm reset LFPS held for %0d cycles", warm_len[DN]));
    check(short_detect[0] == 0 && short_detect[1] == 0, "detections closer than 4,096 cycles");
    check(detect_gap[DN] == 4096, $sformatf("detections %0d cycles apart", detect_gap[DN]));
    for (int s = 0; s < 2; s++) begin
      check(resets[s] - base[s] == 1, $sformatf("side %0d gave %0d link resets", s, resets[s] - base[s]));
      check(visited[s][LS_RXDETECT] && visited[s][LS_POLLING], $sformatf("side %0d did not retrain", s));
    end
    queue_packet(UP, make_packet(1'b1, 4));
    queue_packet(DN, make_packet(1'b0, 0));
    wait_delivered(2000);
    end_test(11, "warm reset, with a receiver found on the third detection");
  endtask

  task automatic test_refuse();
    int lxu;
    int u1;
    int u2;
    begin_test(12, "U1, U2 and LGO_U3 refusals, U2 by timeout");
    u1 = ev_count[DN][EV_U1];
    u2 = ev_count[DN][EV_U2];
    u1_enable[UP] <= 1'b0;
    u1_timeout[DN] <= 8'd1;
    wait_cycles(1500);
    check((ltssm_state[DN] == LS_U0) == expect_value(12, 1, 0), "downstream link left U0");
    check(ev_count[DN][EV_U1] == u1, "U1 entered although refused");
    u1_timeout[DN] <= 8'd0;
    u1_enable[UP] <= 1'b1;
    u2_enable[UP] <= 1'b0;
    u2_timeout[DN] <= 8'd1;
    wait_cycles(1500);
    check(ltssm_state[DN] == LS_U0 && ev_count[DN][EV_U2] == u2, "U2 entered although refused");
    u2_enable[UP] <= 1'b1;
    wait_both(LS_U2, 2000);
    wait_cycles(20);
    check(powerdown[0] == PD_P2 && powerdown[1] == PD_P2, "PHYs not in P2 in U2");
    check(ev_count[0][EV_U2] == 1 && ev_count[1][EV_U2] - u2 == 1, "U2 entries not counted");
    u2_timeout[DN] <= 8'd0;
    wake_req[DN] <= 1'b1;
    @(posedge clk);
    wake_req[DN] <= 1'b0;
    wait_both(LS_U0, 1000);

    // The device asks for U3: the downstream port refuses with LXU
    lxu = line[UP].commands[LC_LXU];
    line[DN].inject_command = {ref_crc5({LC_LGOU3, 7'd0}), LC_LGOU3, 7'd0};
    line[DN].inject = 1;
    wait_cycles(200);
    check(line[DN].injected == 1, "LGO_U3 not injected");
    check(line[UP].commands[LC_LXU] - lxu == 1, "LGO_U3 from the device not refused with LXU");
    check(ltssm_state[DN] == LS_U0, "downstream link left U0 on LGO_U3 from the device");
    queue_packet(UP, make_packet(1'b0, 0));
    wait_delivered(2000);
    end_test(12, "U1, U2 and LGO_U3 refusals, U2 by timeout");
  endtask


  task automatic test_payload_aborts();
    Packet p;
    Packet late;
    int    base;
    int    beats;
    int    rec;
    logic [2:0] number;
    begin_test(13, "payload aborts, gaps, lost DPPSTART, Recovery in mid-payload");
    base = aborts[DN];

    // Abort as the first beat, then a gap in mid-payload, then a first beat
    // after 14 cycles; each is followed by a data packet that must arrive whole
    p = make_packet(1'b1, 64);
    p.abort = 1'b1;
    p.want_abort = 1'b1;
    queue_packet(UP, p);
    queue_packet(UP, make_packet(1'b1, 32));
    p = make_packet(1'b1, 200);
    p.gap = 20;
    p.want_abort = 1'b1;
    queue_packet(UP, p);
    queue_packet(UP, make_packet(1'b1, 48));
    late = make_packet(1'b1, 40);
    late.late = 14;
    late.want_abort = 1'b1;
    queue_packet(UP, late);
    queue_packet(UP, make_packet(1'b1, 24));
    wait_delivered(3000);
    check(aborts[DN] - base == expect_value(13, 3, 2), $sformatf("%0d payloads aborted", aborts[DN] - base));

    // A source that stops in mid-payload and never sends its end beat: the
    // next data packet must still go
    p = make_packet(1'b1, 120);
    p.stop = 10;
    p.want_abort = 1'b1;
    queue_packet(UP, p);
    queue_packet(UP, make_packet(1'b1, 36));
    wait_delivered(3000);
    check(aborts[DN] - base == expect_value(13, 4, 3), "payload of a stopped source not aborted");

    // A payload whose DPPSTART is lost ends within 16 words of its header
    line[DN].lose_dppstart = 1;
    p = make_packet(1'b1, 400);
    p.want_abort = 1'b1;
    queue_packet(UP, p);
    queue_packet(UP, make_packet(1'b1, 8));
    wait_delivered(3000);
    check(aborts[DN] - base == 5, "lost DPPSTART did not end the payload");
    check(abort_delay[DN] <= 20, $sformatf("abort %0d cycles after the header result", abort_delay[DN]));

    // A length over 1,024 bytes is refused at DPPSTART
    p = make_packet(1'b1, 1100);
    p.want_abort = 1'b1;
    queue_packet(UP, p);
    queue_packet(UP, make_packet(1'b1, 16));
    wait_delivered(3000);
    check(aborts[DN] - base == 6, "payload over 1,024 bytes not refused");

    // Recovery in mid-payload while the source goes on streaming it; the
    // next data packet after Recovery must not pick up the old beats
    p = make_packet(1'b1, 1024);
    p.want_abort = 1'b1;
    queue_packet(UP, p);
    queue_packet(UP, make_packet(1'b1, 40));
    beats = rx_beats[DN];
    while (rx_beats[DN] - beats < 30) begin
      @(posedge clk);
    end
    // No header still unacknowledged can carry this number
    number = 3'(rx_seq[DN] + 3);
    rec = ev_count[UP][EV_RECOVERY];
    line[UP].inject_command = {ref_crc5({LC_LGOOD, 4'd0, number}), LC_LGOOD, 4'd0, number};
    line[UP].inject = 1;
    wait_delivered(3000);
    check(ev_count[UP][EV_RECOVERY] - rec == 1, "LGOOD out of order did not start Recovery");
    check(aborts[DN] - base == 7, "payload cut by Recovery not aborted");
    end_test(13, "payload aborts, gaps, lost DPPSTART, Recovery in mid-payload");
  endtask

  task automatic test_command_errors();
    int rec;
    int bad;
    begin_test(14, "link command errors and credit limits");

    // Drop the LCRD that follows the next LGOOD: the next LCRD index is wrong
    rec = ev_count[UP][EV_RECOVERY];
    line[UP].skip_commands = 1;
    line[UP].corrupt_command = 1;
    queue_packet(UP, make_packet(1'b0, 0));
    wait_delivered(600);
    check(line[UP].corrupt_command == 0, "LCRD not dropped");
    queue_packet(UP, make_packet(1'b0, 0));
    wait_cycles(200);
    check(ev_count[UP][EV_RECOVERY] - rec == expect_value(14, 1, 0), "wrong LCRD index did not start Recovery at once");
    wait_delivered(2000);

    // Flip a flag in the LCW: CRC-5 fails, LBAD, resend with the right flags
    bad = bad_hdrs[DN];
    line[DN].corrupt_lcw = 1;
    queue_packet(UP, make_packet(1'b0, 0));
    queue_packet(UP, make_packet(1'b1, 12));
    wait_delivered(2000);
    check(bad_hdrs[DN] - bad >= 1, "header with a bad CRC-5 accepted");

    // Without LGOODs the sender stops at four headers, then recovers
    rec = ev_count[UP][EV_RECOVERY];
    line[UP].drop_class = LC_LGOOD;
    line[UP].drop_count = 4;
    for (int i = 0; i < 8; i++) begin
      queue_packet(UP, make_packet(1'b0, 0));
    end
    wait_cycles(400);
    check(unacked_q[UP].size() == 4 && send_q[UP].size() == 4, "sender did not stop at four headers");
    wait_delivered(4000);
    line[UP].drop_count = 0;
    check(ev_count[UP][EV_RECOVERY] - rec >= 1, "no Recovery after the LGOOD timeout");

    // A lost LGOOD followed by a corrupted header: the resend starts with a
    // header the partner already holds, and only the timeout ends the loop
    rec = ev_count[UP][EV_RECOVERY];
    line[UP].drop_class = LC_LGOOD;
    line[UP].drop_count = 1;
    line[DN].skip_headers = 1;
    line[DN].corrupt_header = 1;
    queue_packet(UP, make_packet(1'b0, 0));
    queue_packet(UP, make_packet(1'b0, 0));
    queue_packet(UP, make_packet(1'b0, 0));
    wait_delivered(3000);
    check(line[DN].corrupt_header == 0 && line[UP].drop_count == 0, "faults not applied");
    check(ev_count[UP][EV_RECOVERY] - rec == 1, "lost LGOOD and LBAD not resolved by one Recovery");

    // Lost LCRDs leave a header waiting with no credit until the timeout;
    // the source offers it only now and then while the link is not ready
    rec = ev_count[UP][EV_RECOVERY];
    line[UP].drop_class = LC_LCRD;
    line[UP].drop_count = 4;
    offer_once[UP] = 1'b1;
    for (int i = 0; i < 5; i++) begin
      queue_packet(UP, make_packet(1'b0, 0));
    end
    wait_cycles(4000);
    check(send_q[UP].size() == 1 && ev_count[UP][EV_RECOVERY] == rec, "fifth header sent without a credit");
    wait_delivered(1000);
    offer_once[UP] = 1'b0;
    check(ev_count[UP][EV_RECOVERY] - rec == 1, "no Recovery after 4,096 cycles without a credit");

    // Grants given outside U0 are dropped at the next U0 entry
    rec = ev_count[UP][EV_RECOVERY];
    grant_hold[DN] = 1'b1;
    u1_timeout[DN] <= 8'd1;
    wait_both(LS_U1, 2000);
    u1_timeout[DN] <= 8'd0;
    force_grant[DN] = 3;
    wait_cycles(10);
    wake_req[DN] <= 1'b1;
    @(posedge clk);
    wake_req[DN] <= 1'b0;
    wait_both(LS_U0, 1000);
    bad = good_hdrs[DN];
    queue_packet(UP, make_packet(1'b0, 0));
    wait_cycles(300);
    check(good_hdrs[DN] == bad, "header sent on a grant given outside U0");
    check(ev_count[UP][EV_RECOVERY] - rec == 1, "a credit from before the U0 entry reached the partner");
    grant_hold[DN] = 1'b0;
    wait_delivered(2000);
    end_test(14, "link command errors and credit limits");
  endtask

  task automatic warm_reset_and_train();
    warm_reset_req[DN] <= 1'b1;
    @(posedge clk);
    warm_reset_req[DN] <= 1'b0;
    wait_both(LS_WARMRESET, 100);
    wait_both(LS_U0, 4000);
  endtask

  task automatic test_skewed_training();
    int base[2];
    begin_test(15, "training with one end late: line delay, slow PHY");
    for (int s = 0; s < 2; s++) begin
      base[s] = resets[s];
    end
    line[DN].delay_words = 64;
    warm_reset_and_train();
    queue_packet(UP, make_packet(1'b1, 100));
    queue_packet(DN, make_packet(1'b1, 60));
    wait_delivered(3000);
    hot_reset_req[DN] <= 1'b1;
    @(posedge clk);
    hot_reset_req[DN] <= 1'b0;
    wait_both(LS_HOTRESET, 500);
    wait_both(LS_U0, 4000);
    queue_packet(UP, make_packet(1'b0, 0));
    queue_packet(DN, make_packet(1'b1, 8));
    wait_delivered(3000);
    line[DN].delay_words = 0;
    warm_reset_and_train();
    for (int s = 0; s < 2; s++) begin
      check(resets[s] - base[s] == expect_value(15, 3, 4), $sformatf("side %0d gave %0d link resets", s, resets[s] - base[s]));
    end

    // One PHY slow to change power state: the ends start training far apart
    power_delay[UP] = 60;
    u1_timeout[DN] <= 8'd1;
    wait_both(LS_U1, 2000);
    u1_timeout[DN] <= 8'd0;
    wake_req[DN] <= 1'b1;
    @(posedge clk);
    wake_req[DN] <= 1'b0;
    wait_both(LS_U0, 2000);
    power_delay[UP] = 4;
    queue_packet(UP, make_packet(1'b1, 32));
    wait_delivered(2000);
    end_test(15, "training with one end late: line delay, slow PHY");
  endtask

  task automatic test_stress();
    int    total;
    int    queued[2];
    int    adjust;
    int    hits;
    int    lbad;
    int    rec;
    int    cut;
    Packet p;
    begin_test(16, "mixed traffic with corruption and SKP changes");
    allow_abort = 1'b1;
    total = 240;
    adjust = line[0].adjusted + line[1].adjusted;
    hits = line[0].hits + line[1].hits;
    lbad = ev_count[0][EV_LBAD_RX] + ev_count[1][EV_LBAD_RX];
    rec = ev_count[0][EV_RECOVERY] + ev_count[1][EV_RECOVERY];
    cut = aborts[0] + aborts[1];
    for (int s = 0; s < 2; s++) begin
      queued[s] = 0;
      good_hdrs[s] = 0;
    end
    for (int n = 0; n < 90000 && (queued[0] < total || queued[1] < total); n++) begin
      @(posedge clk);
      for (int s = 0; s < 2; s++) begin
        if (queued[s] < total && send_q[s].size() + unacked_q[s].size() < 8 && $urandom_range(3) == 0) begin
          p = make_packet(1'($urandom_range(1)), $urandom_range(3) == 0 ? $urandom_range(1024) : $urandom_range(48));
          queue_packet(s, p);
          queued[s]++;
        end
        if ($urandom_range(399) == 0) begin
          line[s].corrupt_header = 1;
        end
        if ($urandom_range(399) == 0) begin
          line[s].corrupt_payload = 1;
        end
        if ($urandom_range(3999) == 0) begin
          line[s].corrupt_command = 1;
        end
        if ($urandom_range(799) == 0) begin
          line[s].corrupt_start = 1;
        end
        if ($urandom_range(299) == 0) begin
          if (line[s].fifo.size() >= 2) begin
            line[s].remove_pairs = 1;
          end else begin
            line[s].add_pairs = 1;
          end
        end
        if ($urandom_range(199) == 0) begin
          grant_hold[s] = !grant_hold[s];
        end
        if ($urandom_range(49) == 0) begin
          pay_delay[s] = $urandom_range(12, 1);
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      grant_hold[s] = 1'b0;
      line[s].corrupt_header = 0;
      line[s].corrupt_payload = 0;
      line[s].corrupt_command = 0;
      line[s].corrupt_start = 0;
    end
    wait_delivered(40000);
    $display("  %0d and %0d headers delivered, %0d line hits, %0d SKP pair changes, %0d LBAD, %0d Recovery, %0d aborts",
             good_hdrs[0], good_hdrs[1], line[0].hits + line[1].hits - hits, line[0].adjusted + line[1].adjusted - adjust,
             ev_count[0][EV_LBAD_RX] + ev_count[1][EV_LBAD_RX] - lbad, ev_count[0][EV_RECOVERY] + ev_count[1][EV_RECOVERY] - rec,
             aborts[0] + aborts[1] - cut);
    check(good_hdrs[0] == expect_value(16, total, total + 1) && good_hdrs[1] == total, "not every header delivered once");
    check(aborts[0] + aborts[1] - cut <= ev_count[0][EV_RECOVERY] + ev_count[1][EV_RECOVERY] - rec, "payloads aborted without Recovery");
    check(line[0].adjusted + line[1].adjusted - adjust >= 2, "no SKP changes made");
    check(ev_count[0][EV_LBAD_RX] + ev_count[1][EV_LBAD_RX] - lbad >= 1, "no LBAD exchanged");
    allow_abort = 1'b0;
    end_test(16, "mixed traffic with corruption and SKP changes");
  endtask

  task automatic test_test_mode();
    begin_test(17, "test mode holds the PIPE outputs idle");
    test_mode <= 1'b1;
    wait_cycles(5);
    for (int s = 0; s < 2; s++) begin
      check(tx_elecidle[s] && powerdown[s] == expect_value(17, PD_P2, PD_P0) && tx_data[s] == 32'h0 && tx_datak[s] == 4'h0
            && tx_lfps[s] == LFPS_NONE && !tx_detectrx[s], $sformatf("side %0d PIPE outputs not idle", s));
    end
    test_mode <= 1'b0;
    end_test(17, "test mode holds the PIPE outputs idle");
  endtask

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("break=%d", brk)) begin
      brk = 0;
    end
    cyc       = 0;
    allow_abort = 1'b0;
    errors    = 0;
    passed    = 0;
    failed    = 0;
    rst_n     = 1'b0;
    test_mode = 1'b0;
    for (int s = 0; s < 2; s++) begin
      present[s]        = 1'b1;
      next_tag[s]       = 0;
      pay_delay[s]      = 2;
      grant_hold[s]     = 1'b0;
      force_grant[s]    = 0;
      power_delay[s]    = 4;
      offer_once[s]     = 1'b0;
      port_enable[s]    = 1'b0;
      hot_reset_req[s]  = 1'b0;
      warm_reset_req[s] = 1'b0;
      u3_req[s]         = 1'b0;
      wake_req[s]       = 1'b0;
      u1_enable[s]      = 1'b1;
      u2_enable[s]      = 1'b1;
      u1_timeout[s]     = 8'd0;
      u2_timeout[s]     = 8'd0;
      rx_seq[s]         = 0;
    end
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(LOCK_CYCLES + 4);

    test_training();
    test_headers();
    test_data();
    test_bad_header();
    test_bad_crc();
    test_skp();
    test_u1();
    test_u3();
    test_hot_reset();
    test_latency();
    test_warm_reset();
    test_refuse();
    test_payload_aborts();
    test_command_errors();
    test_skewed_training();
    test_stress();
    test_test_mode();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("ERROR: time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

// Link receive path
module sshub_link_rx
  import sshub_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PIPE receive
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_datak,
  input  logic        rx_valid,
  input  logic [2:0]  rx_status,
  input  logic        phy_status,
  input  logic [1:0]  rx_lfps,

  // Own transmit side, looped back in test mode
  input  logic [31:0] loop_data,
  input  logic [3:0]  loop_datak,
  input  logic        loop_elecidle,
  input  logic [1:0]  loop_lfps,

  // Link state
  input  logic        in_u0,
  input  logic        fc_active,
  input  logic        u0_entry,
  input  logic        renumber,

  // PHY status
  output logic        phy_status_q,
  output logic [2:0]  rx_status_q,
  output logic [1:0]  rx_lfps_q,

  // Training sets and idle words
  output logic        ts_valid,
  output logic        ts_two,
  output logic        ts_reset,
  output logic        ts_break,
  output logic        idle_word,

  // Link commands
  output logic        lc_valid,
  output logic [3:0]  lc_class,
  output logic [2:0]  lc_info,

  // Header flow control
  output logic [2:0]  expect_seq,
  output logic        lbad_req,
  output logic        activity,

  // Events
  output logic        ev_hdr_rx,
  output logic        ev_hdr_err,
  output logic        ev_crc_err,

  // Received headers
  output logic        rx_hvalid,
  output logic [1:0]  rx_hidx,
  output logic [31:0] rx_hword,
  output logic        rx_hend,
  output logic        rx_hgood,

  // Received payload
  output logic        rx_dvalid,
  output logic [31:0] rx_dword,
  output logic        rx_dend,
  output logic [31:0] rx_dcrc,
  output logic        rx_dcrc_ok,
  output logic        rx_dabort
);

  // CRC-32 seed for p leading zero bytes: the state that reaches FFFFFFFF
  // after p zero bytes. Each payload is shifted by p bytes into the CRC so
  // that its last word ends exactly on the last payload byte, and the zero
  // padding never enters the CRC.
  function automatic logic [31:0] crc32_seed(input int zero_bytes);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 8 * zero_bytes; i++) begin
      crc = {crc[0], crc[31:1] ^ (crc[0] ? 31'h02608EDB : 31'h00000000)};
    end
    return crc;
  endfunction

  localparam logic [31:0] SEED0 = crc32_seed(0);
  localparam logic [31:0] SEED1 = crc32_seed(1);
  localparam logic [31:0] SEED2 = crc32_seed(2);
  localparam logic [31:0] SEED3 = crc32_seed(3);

  // Receive register, own transmit data in test mode
  logic [31:0] in_data;
  logic [3:0]  in_datak;
  logic        in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data      <= '0;
      in_datak     <= '0;
      in_valid     <= 1'b0;
      phy_status_q <= 1'b0;
      rx_status_q  <= '0;
      rx_lfps_q    <= LFPS_NONE;
    end else if (test_mode) begin
      in_data      <= loop_data;
      in_datak     <= loop_datak;
      in_valid     <= !loop_elecidle;
      phy_status_q <= 1'b0;
      rx_status_q  <= '0;
      rx_lfps_q    <= loop_lfps;
    end else begin
      in_data      <= rx_data;
      in_datak     <= rx_datak;
      in_valid     <= rx_valid;
      phy_status_q <= phy_status;
      rx_status_q  <= rx_status;
      rx_lfps_q    <= rx_lfps;
    end
  end

  // Drop SKP pairs and realign the stream by half words
  logic        skip_low;
  logic        skip_high;
  logic        keep_low;
  logic        keep_high;
  logic [17:0] half_low;
  logic [17:0] half_high;
  logic        pend_valid;
  logic [17:0] pend;
  logic        pend_valid_next;
  logic [17:0] pend_next;
  logic        al_valid_next;
  logic [17:0] al_low_next;
  logic [17:0] al_high_next;
  logic        al_valid;
  logic [31:0] al_data;
  logic [3:0]  al_datak;

  assign skip_low  = in_datak[1:0] == 2'b11 && in_data[15:0] == {K_SKP, K_SKP};
  assign skip_high = in_datak[3:2] == 2'b11 && in_data[31:16] == {K_SKP, K_SKP};
  assign keep_low  = in_valid && !skip_low;
  assign keep_high = in_valid && !skip_high;
  assign half_low  = {in_datak[1:0], in_data[15:0]};
  assign half_high = {in_datak[3:2], in_data[31:16]};

  always_comb begin
    al_valid_next   = 1'b0;
    al_low_next     = half_low;
    al_high_next    = half_high;
    pend_valid_next = pend_valid;
    pend_next       = pend;
    if (!in_valid) begin
      pend_valid_next = 1'b0;
    end else if (!pend_valid) begin
      if (keep_low && keep_high) begin
        al_valid_next = 1'b1;
      end else if (keep_low) begin
        pend_valid_next = 1'b1;
        pend_next       = half_low;
      end else if (keep_high) begin
        pend_valid_next = 1'b1;
        pend_next       = half_high;
      end
    end else begin
      al_low_next = pend;
      if (keep_low) begin
        al_valid_next   = 1'b1;
        al_high_next    = half_low;
        pend_valid_next = keep_high;
        pend_next       = half_high;
      end else if (keep_high) begin
        al_valid_next   = 1'b1;
        al_high_next    = half_high;
        pend_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend       <= '0;
      al_valid   <= 1'b0;
      al_data    <= '0;
      al_datak   <= '0;
    end else begin
      pend_valid <= pend_valid_next;
      pend       <= pend_next;
      al_valid   <= al_valid_next;
      al_data    <= {al_high_next[15:0], al_low_next[15:0]};
      al_datak   <= {al_high_next[17:16], al_low_next[17:16]};
    end
  end

  // Descramble and classify
  logic        al_com;
  logic        al_framing;
  logic [1:0]  ts_pos;
  logic [15:0] descramble;
  logic [15:0] descramble_next;
  logic [31:0] mask;
  logic [31:0] xor_enable;
  logic        r3_valid;
  logic [31:0] r3_data;
  logic [3:0]  r3_datak;
  logic [1:0]  r3_ts_pos;
  logic        r3_com;
  logic        r3_hpstart;
  logic        r3_dppstart;
  logic        r3_lcstart;

  for (genvar q = 0; q < 4; q++) begin : g_symbol
    assign xor_enable[8*q +: 8] = {8{!al_datak[q] && ts_pos == 2'd0}};
  end

  // COM only counts as a whole word, which is how it is always sent; a lone
  // COM symbol is a corrupted word and leaves the descrambler in step
  assign al_framing = al_datak == 4'hF;
  assign al_com     = al_framing && al_data == W_COM;

  sshub_link_scramble u_descramble (
    .state      (descramble),
    .com        (al_com),
    .mask       (mask),
    .state_next (descramble_next)
  );

  // Advance the descrambler with every aligned word. The gates of this link
  // stay open in test mode because the link has no scan enable.
  logic descramble_clk;

  sshub_clkgate u_descramble_gate (
    .clk     (clk),
    .en      (al_valid || test_mode),
    .test_en (1'b0),
    .gclk    (descramble_clk)
  );

  always_ff @(posedge descramble_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_pos     <= 2'd0;
      descramble <= '1;
    end else begin
      descramble <= descramble_next;
      if (al_com) begin
        ts_pos <= 2'd1;
      end else if (ts_pos != 2'd0) begin
        ts_pos <= ts_pos + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid    <= 1'b0;
      r3_data     <= '0;
      r3_datak    <= '0;
      r3_ts_pos   <= 2'd0;
      r3_com      <= 1'b0;
      r3_hpstart  <= 1'b0;
      r3_dppstart <= 1'b0;
      r3_lcstart  <= 1'b0;
    end else begin
      r3_valid    <= al_valid;
      r3_data     <= al_data ^ (mask & xor_enable);
      r3_datak    <= al_datak;
      r3_ts_pos   <= ts_pos;
      r3_com      <= al_valid && al_com;
      r3_hpstart  <= al_valid && al_framing && al_data == W_HPSTART;
      r3_dppstart <= al_valid && al_framing && al_data == W_DPPSTART;
      r3_lcstart  <= al_valid && al_framing && al_data == W_LCSTART;
    end
  end

  assign rx_hword = r3_data;

  // Header beats and checks
  logic        header_start;
  logic        header_last;
  logic [15:0] hcrc;
  logic [15:0] hcrc_in;
  logic [15:0] hcrc_next;
  logic        hbad;
  logic        word_bad;
  logic [4:0]  upper_crc5;
  logic        crc5_ok;
  logic        header_intact;
  logic        seq_ok;
  logic        header_good;
  logic        header_reject;
  logic        wait_lrty;
  logic        dp_header;

  assign header_start  = in_u0 && r3_valid && r3_hpstart && !(rx_hvalid && rx_hidx != 2'd3);
  assign header_last   = rx_hvalid && rx_hidx == 2'd3;
  assign hcrc_in       = rx_hidx == 2'd0 ? 16'hFFFF : hcrc;
  assign word_bad      = !r3_valid || r3_datak != 4'h0;
  assign crc5_ok       = r3_data[31:27] == upper_crc5;
  assign header_intact = !hbad && !word_bad && crc5_ok && r3_data[15:0] == ~hcrc;
  assign seq_ok        = r3_data[18:16] == expect_seq;
  assign header_good   = header_last && header_intact && seq_ok && !wait_lrty && in_u0;
  assign header_reject = header_last && !header_good && !wait_lrty && in_u0;

  sshub_link_crc #(
    .WIDTH (16),
    .BITS  (32),
    .POLY  (32'h1021)
  ) u_hcrc (
    .crc_in  (hcrc_in),
    .data    (r3_data),
    .crc_out (hcrc_next)
  );

  // Check the CRC-5 of the upper half, which is the LCW of DW3 or the
  // second copy of a link command
  logic [4:0] upper_crc5_raw;

  sshub_link_crc #(
    .WIDTH (5),
    .BITS  (11),
    .POLY  (32'h05)
  ) u_crc5 (
    .crc_in  (5'h1F),
    .data    (r3_data[26:16]),
    .crc_out (upper_crc5_raw)
  );

  assign upper_crc5 = ~upper_crc5_raw;

  logic hcrc_clk;

  sshub_clkgate u_hcrc_gate (
    .clk     (clk),
    .en      ((rx_hvalid && rx_hidx != 2'd3) || test_mode),
    .test_en (1'b0),
    .gclk    (hcrc_clk)
  );

  always_ff @(posedge hcrc_clk or negedge rst_n) begin
    if (!rst_n) begin
      hcrc <= '0;
    end else begin
      hcrc <= hcrc_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_hvalid  <= 1'b0;
      rx_hidx    <= 2'd0;
      hbad       <= 1'b0;
      dp_header  <= 1'b0;
      rx_hend    <= 1'b0;
      rx_hgood   <= 1'b0;
      ev_hdr_rx  <= 1'b0;
      ev_hdr_err <= 1'b0;
      lbad_req   <= 1'b0;
      wait_lrty  <= 1'b0;
      expect_seq <= 3'd0;
    end else begin
      rx_hvalid <= header_start || (rx_hvalid && rx_hidx != 2'd3);
      if (header_start) begin
        rx_hidx <= 2'd0;
      end else if (rx_hvalid) begin
        rx_hidx <= rx_hidx + 2'd1;
      end
      if (rx_hvalid && rx_hidx != 2'd3) begin
        hbad <= (rx_hidx != 2'd0 && hbad) || word_bad;
      end
      if (rx_hvalid && rx_hidx == 2'd0) begin
        dp_header <= r3_data[4:0] == TYPE_DP;
      end

      rx_hend    <= header_last;
      rx_hgood   <= header_good;
      ev_hdr_rx  <= header_good;
      ev_hdr_err <= header_last && !(header_intact && seq_ok);
      lbad_req   <= header_reject;
      if (u0_entry) begin
        wait_lrty <= 1'b0;
      end else if (header_reject) begin
        wait_lrty <= 1'b1;
      end else if (lc_valid && lc_class == LC_LRTY) begin
        wait_lrty <= 1'b0;
      end
      if (u0_entry && renumber) begin
        expect_seq <= 3'd0;
      end else if (header_good) begin
        expect_seq <= expect_seq + 3'd1;
      end
    end
  end

  // Payload after an accepted data packet header
  typedef enum logic [1:0] {
    P_NONE,
    P_WAIT,
    P_DATA,
    P_SKIP
  } payload_state_t;

  payload_state_t pstate;
  payload_state_t pstate_next;
  logic [3:0]     wait_count;
  logic [8:0]     words_left;
  logic [1:0]     pad;
  logic           too_long;
  logic           first_word;
  logic [31:0]    pcrc;
  logic [31:0]    pcrc_next;
  logic [55:0]    window;
  logic [31:0]    crc_word;
  logic           crc_match;
  logic           beat;
  logic           load_field;
  logic           seed;
  logic           end_beat;
  logic           end_abort;
  logic           count_wait;

  assign window    = {r3_data, first_word ? 24'h0 : rx_dword[31:8]};
  assign crc_match = r3_data == ~pcrc;

  always_comb begin
    case (pad)
      2'd0:    crc_word = window[55:24];
      2'd1:    crc_word = window[47:16];
      2'd2:    crc_word = window[39:8];
      default: crc_word = window[31:0];
    endcase
  end

  sshub_link_crc #(
    .WIDTH (32),
    .BITS  (32),
    .POLY  (32'h04C11DB7)
  ) u_pcrc (
    .crc_in  (pcrc),
    .data    (crc_word),
    .crc_out (pcrc_next)
  );

  always_comb begin
    pstate_next = pstate;
    beat        = 1'b0;
    load_field  = 1'b0;
    seed        = 1'b0;
    end_beat    = 1'b0;
    end_abort   = 1'b0;
    count_wait  = 1'b0;
    case (pstate)
      P_NONE: begin
        if (in_u0 && r3_valid && r3_dppstart) begin
          pstate_next = P_SKIP;
        end
      end
      P_SKIP: begin
        if (!in_u0 || (r3_valid && r3_datak != 4'h0)) begin
          pstate_next = P_NONE;
        end
      end
      P_WAIT: begin
        if (!in_u0) begin
          end_beat  = 1'b1;
          end_abort = 1'b1;
        end else if (r3_valid) begin
          if (r3_dppstart) begin
            if (too_long) begin
              end_beat  = 1'b1;
              end_abort = 1'b1;
            end else begin
              seed        = 1'b1;
              pstate_next = P_DATA;
            end
          end else if ((r3_datak != 4'h0 && !r3_lcstart) || wait_count == 4'd15) begin
            end_beat  = 1'b1;
            end_abort = 1'b1;
          end else begin
            count_wait = 1'b1;
          end
        end
      end
      // End with the CRC-32 word, in the cycle after the last payload beat,
      // because the route forwards the beats to a transmitter that takes no
      // gap before the end beat; DPPEND is not waited for
      default: begin
        if (!in_u0 || word_bad) begin
          end_beat  = 1'b1;
          end_abort = 1'b1;
        end else if (words_left != 9'd0) begin
          beat = 1'b1;
        end else begin
          load_field = 1'b1;
          end_beat   = 1'b1;
        end
      end
    endcase
    if (end_beat) begin
      pstate_next = P_NONE;
    end
    if (header_good && dp_header) begin
      pstate_next = P_WAIT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pstate     <= P_NONE;
      wait_count <= '0;
      first_word <= 1'b0;
      rx_dvalid  <= 1'b0;
      rx_dend    <= 1'b0;
      rx_dcrc_ok <= 1'b0;
      rx_dabort  <= 1'b0;
      ev_crc_err <= 1'b0;
    end else begin
      pstate <= pstate_next;

      if (header_good && dp_header) begin
        wait_count <= '0;
      end else if (count_wait) begin
        wait_count <= wait_count + 4'd1;
      end
      if (seed) begin
        first_word <= 1'b1;
      end else if (beat) begin
        first_word <= 1'b0;
      end
      rx_dvalid  <= beat;
      rx_dend    <= end_beat;
      rx_dcrc_ok <= end_beat && !end_abort && crc_match;
      rx_dabort  <= end_beat && end_abort;
      ev_crc_err <= end_beat && !end_abort && !crc_match;
    end
  end

  assign rx_dcrc = rx_dword;

  // Length, decoded from DW1; no payload is in progress by then
  logic length_load;
  logic length_clk;

  assign length_load = (rx_hvalid && rx_hidx == 2'd1) || beat;

  sshub_clkgate u_length_gate (
    .clk     (clk),
    .en      (length_load || test_mode),
    .test_en (1'b0),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      pad        <= 2'd0;
      too_long   <= 1'b0;
    end else if (rx_hvalid && rx_hidx == 2'd1) begin
      words_left <= 9'((r3_data[26:16] + 11'd3) >> 2);
      pad        <= 2'd0 - r3_data[17:16];
      too_long   <= r3_data[31:27] != 5'd0 || (r3_data[26] && r3_data[25:16] != 10'd0);
    end else begin
      words_left <= words_left - 9'd1;
    end
  end

  // Running CRC-32 and the payload word
  logic pcrc_clk;
  logic dword_clk;

  sshub_clkgate u_pcrc_gate (
    .clk     (clk),
    .en      (seed || beat || test_mode),
    .test_en (1'b0),
    .gclk    (pcrc_clk)
  );

  sshub_clkgate u_dword_gate (
    .clk     (clk),
    .en      (beat || load_field || test_mode),
    .test_en (1'b0),
    .gclk    (dword_clk)
  );

  always_ff @(posedge pcrc_clk or negedge rst_n) begin
    if (!rst_n) begin
      pcrc <= '0;
    end else if (seed) begin
      case (pad)
        2'd0:    pcrc <= SEED0;
        2'd1:    pcrc <= SEED1;
        2'd2:    pcrc <= SEED2;
        default: pcrc <= SEED3;
      endcase
    end else begin
      pcrc <= pcrc_next;
    end
  end

  always_ff @(posedge dword_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_dword <= '0;
    end else begin
      rx_dword <= r3_data;
    end
  end

  // Link commands: LCSTART, then the command twice
  logic command_next;
  logic command_ok;

  assign command_ok = command_next && !word_bad && r3_data[31:16] == r3_data[15:0] && crc5_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_next <= 1'b0;
      lc_valid     <= 1'b0;
      lc_class     <= 4'd0;
      lc_info      <= 3'd0;
    end else begin
      command_next <= fc_active && r3_valid && r3_lcstart;
      lc_valid     <= command_ok;
      lc_class     <= r3_data[10:7];
      lc_info      <= r3_data[2:0];
    end
  end

  // Training sets: COM word, link functions, identifier twice
  logic       ts_ok;
  logic       ts_id_two;
  logic       ts_function_reset;
  logic       id_one;
  logic       id_two;

  assign id_one = r3_datak == 4'h0 && r3_data == {4{TS1_ID}};
  assign id_two = r3_datak == 4'h0 && r3_data == {4{TS2_ID}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_ok             <= 1'b0;
      ts_id_two         <= 1'b0;
      ts_function_reset <= 1'b0;
      ts_valid          <= 1'b0;
      ts_two            <= 1'b0;
      ts_reset          <= 1'b0;
      ts_break          <= 1'b0;
      idle_word         <= 1'b0;
      activity          <= 1'b0;
    end else begin
      ts_valid <= 1'b0;
      ts_break <= 1'b0;
      if (r3_valid && r3_com) begin
        ts_ok    <= 1'b1;
        ts_break <= r3_ts_pos != 2'd0;
      end else if (r3_valid) begin
        case (r3_ts_pos)
          2'd0: begin
            ts_break <= 1'b1;
          end
          2'd1: begin
            ts_ok             <= ts_ok && r3_datak == 4'h0 && r3_data[7:0] == 8'h00 && r3_data[31:16] == 16'h0000;
            ts_function_reset <= r3_data[8];
          end
          2'd2: begin
            ts_ok     <= ts_ok && (id_one || id_two);
            ts_id_two <= id_two;
          end
          default: begin
            ts_valid <= ts_ok && (ts_id_two ? id_two : id_one);
            ts_break <= !(ts_ok && (ts_id_two ? id_two : id_one));
            ts_two   <= ts_id_two;
            ts_reset <= ts_function_reset;
          end
        endcase
      end
      idle_word <= r3_valid && r3_datak == 4'h0 && r3_ts_pos == 2'd0 && r3_data == 32'h0;
      activity  <= in_u0 && r3_valid && (r3_hpstart || r3_lcstart || r3_dppstart);
    end
  end

endmodule

// Link transmit path
module sshub_link_tx
  import sshub_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // PIPE transmit
  output logic [31:0]     tx_data,
  output logic [3:0]      tx_datak,
  output logic            tx_elecidle,
  output logic            tx_detectrx,
  output logic [1:0]      tx_lfps,
  output logic [1:0]      powerdown,

  // Loopback to the receive register
  output logic [31:0]     loop_data,
  output logic [3:0]      loop_datak,
  output logic            loop_elecidle,
  output logic [1:0]      loop_lfps,

  // What the LTSSM wants on the line
  input  logic            frame_u0,
  input  logic            frame_idle,
  input  logic            frame_ts,
  input  logic            frame_ts2,
  input  logic            frame_reset,
  input  logic            quiesce,
  input  logic            pipe_detectrx,
  input  logic [1:0]      pipe_lfps,
  input  logic [1:0]      pipe_powerdown,

  // Header to send
  input  logic [95:0]     tx_hdr,
  input  logic [1:0]      tx_hflags,
  input  logic            tx_hdata,
  input  logic [TAGW-1:0] tx_htag,
  input  logic            tx_hretry,
  input  logic            hdr_accept,
  input  logic [2:0]      hdr_seq,
  input  logic            hdr_drop,
  input  logic            hdr_block,
  output logic            hdr_busy,
  output logic            hdr_busy_stay,

  // Link commands
  input  logic            cmd_valid,
  input  logic [10:0]     cmd_code,
  output logic            cmd_take,
  output logic            cmd_sent,
  output logic [3:0]      cmd_sent_class,

  // Payload
  output logic            tx_dreq,
  output logic [TAGW-1:0] tx_dtag,
  input  logic            tx_dvalid,
  input  logic [31:0]     tx_dword,
  input  logic            tx_dend,
  input  logic [31:0]     tx_dcrc,
  input  logic            tx_dabort,
  output logic            payload_busy,
  output logic            frame_free,

  // Status
  output logic            ts_sent,
  output logic            ts_sent_two,
  output logic            idle_sent,
  output logic            activity,
  output logic            ev_hdr_tx,
  output logic            ev_retry,
  output logic            ev_word_tx
);

  typedef enum logic [2:0] {
    F_FREE,
    F_HEADER,
    F_COMMAND,
    F_WAIT,
    F_PAYLOAD,
    F_END
  } frame_state_t;

  // Header holding register
  logic [95:0]     hold_hdr;
  logic [1:0]      hold_flags;
  logic            hold_data;
  logic [TAGW-1:0] hold_tag;
  logic [2:0]      hold_seq;
  logic            hold_retry;
  logic            hold_started;

  // Framing state
  frame_state_t    fstate;
  frame_state_t    fstate_next;
  logic [1:0]      hidx;
  logic [1:0]      ts_word;
  logic            ts_kind_two;
  logic            ts_kind_reset;
  logic [10:0]     cmd_hold;
  logic [3:0]      wait_count;
  logic [8:0]      skp_count;
  logic            drain;
  logic [3:0]      drain_quiet;

  // Payload beat register
  logic            beat_valid;
  logic            beat_end;
  logic            beat_abort;
  logic [31:0]     beat_word;
  logic            in_beat;

  // Header words and DW3
  logic [31:0]     hword;
  logic [15:0]     tcrc;
  logic [15:0]     tcrc_next;
  logic [10:0]     lcw;
  logic [4:0]      lcw_crc5;
  logic [31:0]     dw3;
  logic [4:0]      cmd_crc5;
  logic [15:0]     cmd_word;

  assign in_beat = tx_dvalid || tx_dend;

  always_comb begin
    case (hidx)
      2'd0:    hword = hold_hdr[31:0];
      2'd1:    hword = hold_hdr[63:32];
      default: hword = hold_hdr[95:64];
    endcase
  end

  assign lcw = {hold_flags[1], hold_flags[0], 3'b000, 3'b000, hold_seq};
  assign dw3 = {lcw_crc5, lcw, ~tcrc};
  assign cmd_word = {cmd_crc5, cmd_hold};

  sshub_link_crc #(
    .WIDTH (16),
    .BITS  (32),
    .POLY  (32'h1021)
  ) u_tcrc (
    .crc_in  (tcrc),
    .data    (hword),
    .crc_out (tcrc_next)
  );

  logic [4:0] lcw_crc5_raw;
  logic [4:0] cmd_crc5_raw;

  sshub_link_crc #(
    .WIDTH (5),
    .BITS  (11),
    .POLY  (32'h05)
  ) u_lcw_crc5 (
    .crc_in  (5'h1F),
    .data    (lcw),
    .crc_out (lcw_crc5_raw)
  );

  sshub_link_crc #(
    .WIDTH (5),
    .BITS  (11),
    .POLY  (32'h05)
  ) u_cmd_crc5 (
    .crc_in  (5'h1F),
    .data    (cmd_hold),
    .crc_out (cmd_crc5_raw)
  );

  assign lcw_crc5 = ~lcw_crc5_raw;
  assign cmd_crc5 = ~cmd_crc5_raw;

  // Choose the next word
  logic        skp_due;
  logic        start_header;
  logic        frame_dw2;
  logic        frame_dw3;
  logic        start_command;
  logic        start_payload;
  logic        payload_word;
  logic        set_drain;
  logic        frame_skp;
  logic        frame_ts_word;
  logic        ts_continue;
  logic [31:0] d_next;
  logic [3:0]  k_next;
  logic        scramble_next;
  logic        advance_next;
  logic        com_next;
  logic        elecidle_next;

  assign skp_due     = skp_count[8];
  assign ts_continue = ts_word != 2'd0 && (frame_ts || frame_idle);

  always_comb begin
    fstate_next   = fstate;
    d_next        = 32'h0;
    k_next        = 4'h0;
    scramble_next = 1'b1;
    advance_next  = 1'b1;
    com_next      = 1'b0;
    elecidle_next = 1'b0;
    start_header  = 1'b0;
    frame_dw2     = 1'b0;
    frame_dw3     = 1'b0;
    start_command = 1'b0;
    start_payload = 1'b0;
    payload_word  = 1'b0;
    set_drain     = 1'b0;
    frame_skp     = 1'b0;
    frame_ts_word = 1'b0;
    if (frame_ts || ts_continue) begin
      frame_ts_word = 1'b1;
      scramble_next = 1'b0;
      fstate_next   = F_FREE;
      case (ts_word)
        2'd0: begin
          d_next   = W_COM;
          k_next   = 4'hF;
          com_next = 1'b1;
        end
        2'd1: begin
          d_next = {16'h0000, 7'h00, ts_kind_reset, 8'h00};
        end
        default: begin
          d_next = {4{ts_kind_two ? TS2_ID : TS1_ID}};
        end
      endcase
    end else if (frame_idle) begin
      fstate_next = F_FREE;
    end else if (!frame_u0) begin
      fstate_next   = F_FREE;
      advance_next  = 1'b0;
      elecidle_next = 1'b1;
    end else begin
      case (fstate)
        F_HEADER: begin
          d_next = hidx == 2'd3 ? dw3 : hword;
          frame_dw2 = hidx == 2'd2;
          frame_dw3 = hidx == 2'd3;
          if (frame_dw3) begin
            fstate_next = hold_data ? F_WAIT : F_FREE;
          end
        end
        F_COMMAND: begin
          d_next      = {cmd_word, cmd_word};
          fstate_next = F_FREE;
        end
        F_PAYLOAD: begin
          if (beat_valid && !beat_end) begin
            d_next       = beat_word;
            payload_word = 1'b1;
          end else if (beat_valid && !beat_abort) begin
            d_next      = beat_word;
            fstate_next = F_END;
          end else begin
            d_next      = W_DPPABORT;
            k_next      = 4'hF;
            set_drain   = !beat_valid && !tx_dend;
            fstate_next = F_FREE;
          end
        end
        F_END: begin
          d_next      = W_DPPEND;
          k_next      = 4'hF;
          fstate_next = F_FREE;
        end
        F_WAIT: begin
          if (in_beat && tx_dend && tx_dabort) begin
            d_next      = W_DPPABORT;
            k_next      = 4'hF;
            fstate_next = F_FREE;
          end else if (in_beat) begin
            d_next        = W_DPPSTART;
            k_next        = 4'hF;
            start_payload = 1'b1;
            fstate_next   = F_PAYLOAD;
          end else if (wait_count == 4'd12) begin
            d_next      = W_DPPABORT;
            k_next      = 4'hF;
            set_drain   = 1'b1;
            fstate_next = F_FREE;
          end else if (skp_due) begin
            frame_skp = 1'b1;
          end
        end
        default: begin
          if (skp_due) begin
            frame_skp = 1'b1;
          end else if (cmd_valid && !quiesce) begin
            d_next        = W_LCSTART;
            k_next        = 4'hF;
            start_command = 1'b1;
            fstate_next   = F_COMMAND;
          end else if (hdr_busy && !hold_started && !hdr_block && !hdr_drop && !(drain && hold_data) && !quiesce) begin
            d_next       = W_HPSTART;
            k_next       = 4'hF;
            start_header = 1'b1;
            fstate_next  = F_HEADER;
          end
        end
      endcase
      if (frame_skp) begin
        d_next        = W_SKP;
        k_next        = 4'hF;
        scramble_next = 1'b0;
        advance_next  = 1'b0;
      end
    end
  end

  assign cmd_take   = start_command;
  assign frame_free = fstate == F_FREE;

  // Hold one header until its last data word is framed
  assign hdr_busy_stay = hdr_busy && frame_u0 && !frame_dw2 && !(hdr_drop && !hold_started);

  assign payload_busy = fstate == F_WAIT || fstate == F_PAYLOAD || fstate == F_END || drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_started <= 1'b0;
      hdr_busy     <= 1'b0;
    end else begin
      hdr_busy     <= hdr_busy_stay || (hdr_accept && !hdr_drop);
      hold_started <= hdr_busy && (hold_started || start_header);
    end
  end

  // Follow the offered header while the register is free, so that the load
  // needs no decode of the acceptance. DW3 and tx_dreq of the last header
  // are taken in the first free cycle, before the first reload. The gates
  // of this link stay open in test mode because the link has no scan
  // enable.
  logic hold_clk;

  sshub_clkgate u_hold_gate (
    .clk     (clk),
    .en      (!hdr_busy || test_mode),
    .test_en (1'b0),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_hdr   <= '0;
      hold_flags <= '0;
      hold_data  <= 1'b0;
      hold_tag   <= '0;
      hold_seq   <= '0;
      hold_retry <= 1'b0;
    end else begin
      hold_hdr   <= tx_hdr;
      hold_flags <= tx_hflags;
      hold_data  <= tx_hdata;
      hold_tag   <= tx_htag;
      hold_seq   <= hdr_seq;
      hold_retry <= tx_hretry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fstate        <= F_FREE;
      hidx          <= 2'd0;
      ts_word       <= 2'd0;
      ts_kind_two   <= 1'b0;
      ts_kind_reset <= 1'b0;
      wait_count    <= '0;
      skp_count     <= '0;
      drain         <= 1'b0;
      drain_quiet   <= '0;
      beat_valid    <= 1'b0;
      beat_end      <= 1'b0;
      beat_abort    <= 1'b0;
      beat_word     <= '0;
      tx_dreq       <= 1'b0;
      tx_dtag       <= '0;
      cmd_sent      <= 1'b0;
      cmd_sent_class <= 4'd0;
      ts_sent       <= 1'b0;
      ts_sent_two   <= 1'b0;
      idle_sent     <= 1'b0;
      activity      <= 1'b0;
      ev_hdr_tx     <= 1'b0;
      ev_retry      <= 1'b0;
      ev_word_tx    <= 1'b0;
    end else begin
      fstate <= fstate_next;

      // Header word index
      if (start_header) begin
        hidx <= 2'd0;
      end else if (fstate == F_HEADER && frame_u0) begin
        hidx <= hidx + 2'd1;
      end

      // Training set words
      if (frame_ts_word) begin
        ts_word <= ts_word + 2'd1;
        if (ts_word == 2'd0) begin
          ts_kind_two   <= frame_ts2;
          ts_kind_reset <= frame_reset;
        end
      end else begin
        ts_word <= 2'd0;
      end
      ts_sent     <= frame_ts_word && ts_word == 2'd3;
      ts_sent_two <= ts_kind_two;
      idle_sent   <= frame_idle && !frame_ts_word;

      // Link command
      cmd_sent       <= fstate == F_COMMAND && frame_u0;
      cmd_sent_class <= cmd_hold[10:7];

      // Payload request and first-beat wait
      tx_dreq <= frame_dw3 && hold_data;
      if (frame_dw3) begin
        tx_dtag <= hold_tag;
      end
      if (frame_dw3) begin
        wait_count <= 4'd0;
      end else if (fstate == F_WAIT) begin
        wait_count <= wait_count + 4'd1;
      end
      beat_valid <= in_beat;
      beat_end   <= tx_dend;
      beat_abort <= tx_dabort;
      beat_word  <= tx_dend ? tx_dcrc : tx_dword;

      // Ignore beats until the end beat of an abandoned payload. The source
      // may still be streaming it after a Recovery, so only that end beat
      // clears the flag, or 16 cycles without a beat, which mean that the
      // source itself has stopped (it was reset, for example).
      if (set_drain) begin
        drain <= 1'b1;
      end else if (!frame_u0 && (fstate == F_WAIT || (fstate == F_PAYLOAD && !(beat_valid && beat_end))) && !tx_dend) begin
        drain <= 1'b1;
      end else if (tx_dend || drain_quiet == 4'd15) begin
        drain <= 1'b0;
      end
      if (!drain || in_beat) begin
        drain_quiet <= 4'd0;
      end else begin
        drain_quiet <= drain_quiet + 4'd1;
      end

      // SKP interval
      if (!frame_u0 || frame_skp) begin
        skp_count <= '0;
      end else if (!skp_due) begin
        skp_count <= skp_count + 9'd1;
      end

      activity   <= start_header || start_command || start_payload;
      ev_hdr_tx  <= start_header && !hold_retry;
      ev_retry   <= start_header && hold_retry;
      ev_word_tx <= payload_word;
    end
  end

  // CRC-16 over DW0 to DW2 as they are framed
  logic tcrc_load;
  logic tcrc_clk;

  assign tcrc_load = start_header || (fstate == F_HEADER && frame_u0 && hidx != 2'd3);

  sshub_clkgate u_tcrc_gate (
    .clk     (clk),
    .en      (tcrc_load || test_mode),
    .test_en (1'b0),
    .gclk    (tcrc_clk)
  );

  always_ff @(posedge tcrc_clk or negedge rst_n) begin
    if (!rst_n) begin
      tcrc <= '1;
    end else begin
      tcrc <= start_header ? 16'hFFFF : tcrc_next;
    end
  end

  // Link command held for its second word
  logic cmd_clk;

  sshub_clkgate u_cmd_gate (
    .clk     (clk),
    .en      (start_command || test_mode),
    .test_en (1'b0),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_hold <= '0;
    end else begin
      cmd_hold <= cmd_code;
    end
  end

  // Scramble the chosen word into the PIPE transmit register
  logic [15:0] scramble;
  logic [15:0] scramble_state_next;
  logic [31:0] mask;
  logic [31:0] xor_enable;
  logic [31:0] data_q;
  logic [3:0]  datak_q;
  logic        elecidle_q;

  for (genvar q = 0; q < 4; q++) begin : g_symbol
    assign xor_enable[8*q +: 8] = {8{scramble_next && !k_next[q]}};
  end

  sshub_link_scramble u_scramble (
    .state      (scramble),
    .com        (com_next),
    .mask       (mask),
    .state_next (scramble_state_next)
  );

  logic scramble_clk;

  sshub_clkgate u_scramble_gate (
    .clk     (clk),
    .en      (com_next || advance_next || test_mode),
    .test_en (1'b0),
    .gclk    (scramble_clk)
  );

  always_ff @(posedge scramble_clk or negedge rst_n) begin
    if (!rst_n) begin
      scramble <= '1;
    end else begin
      scramble <= scramble_state_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q     <= '0;
      datak_q    <= '0;
      elecidle_q <= 1'b1;
    end else begin
      data_q     <= d_next ^ (mask & xor_enable);
      datak_q    <= k_next;
      elecidle_q <= elecidle_next;
    end
  end

  // Hold the PHY idle in test mode
  assign tx_data     = test_mode ? 32'h0 : data_q;
  assign tx_datak    = test_mode ? 4'h0 : datak_q;
  assign tx_elecidle = test_mode || elecidle_q;
  assign tx_detectrx = !test_mode && pipe_detectrx;
  assign tx_lfps     = test_mode ? LFPS_NONE : pipe_lfps;
  assign powerdown   = test_mode ? PD_P2 : pipe_powerdown;

  assign loop_data     = data_q;
  assign loop_datak    = datak_q;
  assign loop_elecidle = elecidle_q;
  assign loop_lfps     = pipe_lfps;

endmodule

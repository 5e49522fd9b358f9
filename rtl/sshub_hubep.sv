// Hub endpoint responder and mailbox
module sshub_hubep
  import sshub_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Packets from the router
  input  logic        hep_hvalid,
  input  logic [95:0] hep_hdr,
  input  logic        hep_hdata,
  input  logic        hep_dvalid,
  input  logic [31:0] hep_dword,
  input  logic        hep_dend,
  input  logic        hep_dcrc_ok,
  input  logic        hep_dabort,

  // Packets offered to the merge
  output logic        pk_valid,
  output logic [95:0] pk_hdr,
  output logic        pk_data,
  output logic        pk_stored,
  output logic        pk_region,
  input  logic        pk_take,
  input  logic        rd_start,
  input  logic        rd_region,
  output logic        rd_busy,
  output logic        rd_valid,
  output logic [31:0] rd_word,
  output logic        rd_end,
  output logic [31:0] rd_crc,
  output logic        rd_abort,
  input  logic        rel,
  input  logic        rel_region,

  // Register side
  input  logic        mb_req,
  input  logic        mb_we,
  input  logic [6:0]  mb_addr,
  input  logic [31:0] mb_wdata,
  output logic        mb_ack,
  output logic [31:0] mb_rdata,
  output logic        mb_rx_full,
  output logic [10:0] mb_rx_len,
  output logic        mb_rx_hasdata,
  output logic        mb_rx_crc_ok,
  input  logic        mb_rx_release,
  input  logic        mb_tx_go,
  input  logic [10:0] mb_tx_len,
  input  logic        mb_tx_hasdata,
  output logic        mb_tx_busy,
  output logic        mb_ev_rx,
  output logic        mb_ev_txdone,

  // Memory, read data registered in the wrapper
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [5:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);

  // Mailbox layout
  localparam logic [5:0] ROW_RX_HEADER0 = 6'd0;
  localparam logic [5:0] ROW_RX_HEADER1 = 6'd1;
  localparam logic [5:0] ROW_RX_PAYLOAD = 6'd2;
  localparam logic [5:0] ROW_TX_HEADER0 = 6'd32;
  localparam logic [5:0] ROW_TX_HEADER1 = 6'd33;
  localparam logic [5:0] ROW_TX_PAYLOAD = 6'd34;
  localparam logic [5:0] AREA_WORDS     = 6'd60;
  localparam logic [7:0] AREA_BYTES     = 8'd240;

  // What the mailbox port does in a cycle
  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_WRITE,
    SLOT_TX,
    SLOT_LOAD,
    SLOT_REG
  } slot_t;

  typedef enum logic [1:0] {
    OFFER_NRDY,
    OFFER_ERDY,
    OFFER_TX
  } offer_t;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_READ,
    REG_WRITE
  } reg_t;

  // Port state, registered with the memory controls
  slot_t slot_kind;
  slot_t kind_d1;
  slot_t kind_d2;

  // Receive state
  logic        rx_busy;
  logic        rx_payload;
  logic        rx_ended;
  logic [5:0]  rx_words;
  logic [31:0] rx_low;
  logic [95:0] rx_hdr;
  logic        rx_row0_due;
  logic        rx_row1_due;
  logic        rx_tail_due;
  logic        rx_trunc;
  logic        row_pending;
  logic [5:0]  row_addr;

  // Transmit state
  logic        tx_loading;
  logic [5:0]  load_next;
  logic [5:0]  load_cur;
  logic        load_busy;
  logic [31:0] load_word;
  logic [1:0]  fold;
  logic        fold_last;
  logic        tx_loaded;
  logic        tx_offered;
  logic        tx_taken;
  logic        tx_data;
  logic [7:0]  tx_bytes;
  logic [95:0] tx_hdr;
  logic [4:0]  tx_rows_left;
  logic [5:0]  tx_row;
  logic        tx_skip;
  logic [5:0]  tx_words_left;
  logic        tx_high;
  logic [31:0] crc;
  logic [5:0]  tx_words;

  // Offer and response state
  offer_t      offer;
  logic [6:0]  offer_addr;
  logic [6:0]  drop_addr;
  logic        nrdy_due;
  logic        erdy_armed;
  logic        erdy_due;

  // Register side state
  reg_t        reg_state;

  // Port arbitration
  slot_t       next_kind;
  logic [5:0]  next_addr;
  logic        din_load;
  logic [63:0] din_next;
  logic        read_ok;
  logic        grant_tail;
  logic        grant_row0;
  logic        grant_row1;
  logic        grant_load;
  logic        grant_reg_read;
  logic        grant_reg_write;

  // Receive stream
  // The first payload word, or the end beat of an empty payload, can arrive
  // in the cycle of its header. The header is therefore held and its two rows
  // are written in free slots around the payload rows. A word in the header's
  // cycle is word 0, a low half, so a row never completes in that cycle and
  // the row path does not depend on the header.
  logic        accept;
  logic        drop;
  logic        payload_on;
  logic [5:0]  word_index;
  logic        trunc_now;
  logic        word_in;
  logic        end_in;
  logic        row_new;
  logic [63:0] row_new_data;
  logic [5:0]  row_new_addr;
  logic [15:0] rx_length;
  logic        rx_done;

  assign accept       = hep_hvalid && !rx_busy && !mb_rx_full;
  assign drop         = hep_hvalid && !accept;
  assign payload_on   = rx_payload || (accept && hep_hdata);
  assign word_index   = accept ? 6'd0 : rx_words;
  assign trunc_now    = accept ? hep_hdata && rx_length > 16'(AREA_BYTES) : rx_trunc;
  assign word_in      = payload_on && hep_dvalid && word_index != AREA_WORDS;
  assign end_in       = payload_on && hep_dend;
  assign row_new      = rx_payload && hep_dvalid && rx_words[0];
  assign row_new_data = {hep_dword, rx_low};
  assign row_new_addr = ROW_RX_PAYLOAD + {1'b0, rx_words[5:1]};
  assign rx_length    = hep_hdr[63:48];
  assign rx_done      = rx_ended && !row_pending && !rx_row0_due && !rx_row1_due && !rx_tail_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_busy       <= 1'b0;
      rx_payload    <= 1'b0;
      rx_ended      <= 1'b0;
      rx_words      <= 6'd0;
      rx_low        <= '0;
      rx_hdr        <= '0;
      rx_trunc      <= 1'b0;
      mb_rx_full    <= 1'b0;
      mb_rx_len     <= 11'd0;
      mb_rx_hasdata <= 1'b0;
      mb_rx_crc_ok  <= 1'b0;
      mb_ev_rx      <= 1'b0;
    end else begin
      mb_ev_rx <= 1'b0;

      if (accept) begin
        rx_busy       <= 1'b1;
        rx_payload    <= hep_hdata;
        rx_ended      <= !hep_hdata;
        rx_words      <= 6'd0;
        rx_hdr        <= hep_hdr;
        rx_trunc      <= trunc_now;
        mb_rx_hasdata <= hep_hdata;
        mb_rx_crc_ok  <= !hep_hdata;
        if (!hep_hdata) begin
          mb_rx_len <= 11'd0;
        end else if (rx_length > 16'(AREA_BYTES)) begin
          mb_rx_len <= 11'(AREA_BYTES);
        end else begin
          mb_rx_len <= rx_length[10:0];
        end
      end

      if (word_in) begin
        rx_words <= word_index + 6'd1;
        if (!word_index[0]) begin
          rx_low <= hep_dword;
        end
      end

      // Keep the packet at its end beat, or discard it when aborted
      if (end_in) begin
        rx_payload <= 1'b0;
        if (hep_dabort) begin
          rx_busy <= 1'b0;
        end else begin
          rx_ended     <= 1'b1;
          mb_rx_crc_ok <= hep_dcrc_ok && !trunc_now;
        end
      end

      // Flag the packet once every row is written
      if (rx_done) begin
        rx_busy    <= 1'b0;
        rx_ended   <= 1'b0;
        mb_rx_full <= 1'b1;
        mb_ev_rx   <= 1'b1;
      end else if (mb_rx_release) begin
        mb_rx_full <= 1'b0;
      end
    end
  end

  // Rows still to write
  // A payload row that completes in the cycle before a transmit read waits
  // in the wrapper's input and is written in the next slot, which a transmit
  // read never takes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      row_addr    <= 6'd0;
      rx_row0_due <= 1'b0;
      rx_row1_due <= 1'b0;
      rx_tail_due <= 1'b0;
    end else begin
      row_pending <= row_new && next_kind == SLOT_TX;
      if (row_new) begin
        row_addr <= row_new_addr;
      end

      if (end_in && hep_dabort) begin
        rx_row0_due <= 1'b0;
        rx_row1_due <= 1'b0;
      end else begin
        if (accept) begin
          rx_row0_due <= 1'b1;
          rx_row1_due <= 1'b1;
        end
        if (grant_row0) begin
          rx_row0_due <= 1'b0;
        end
        if (grant_row1) begin
          rx_row1_due <= 1'b0;
        end
      end

      if (end_in) begin
        rx_tail_due <= !hep_dabort && word_index[0];
      end else if (grant_tail) begin
        rx_tail_due <= 1'b0;
      end
    end
  end

  // NRDY while full, ERDY after the release
  // A drop in the cycle of a release still gets its ERDY, because it was
  // dropped while the area was full.
  logic load_nrdy;
  logic load_erdy;
  logic load_tx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_addr  <= 7'd0;
      nrdy_due   <= 1'b0;
      erdy_armed <= 1'b0;
      erdy_due   <= 1'b0;
    end else begin
      if (drop) begin
        drop_addr <= hep_hdr[31:25];
      end

      nrdy_due <= (nrdy_due && !load_nrdy) || drop;

      if (mb_rx_release && (erdy_armed || drop)) begin
        erdy_armed <= 1'b0;
        erdy_due   <= 1'b1;
      end else begin
        if (drop) begin
          erdy_armed <= 1'b1;
        end
        if (load_erdy) begin
          erdy_due <= 1'b0;
        end
      end
    end
  end

  // Offer one packet at a time, responses first
  assign load_nrdy = !pk_valid && nrdy_due;
  assign load_erdy = !pk_valid && !nrdy_due && erdy_due;
  assign load_tx   = !pk_valid && !nrdy_due && !erdy_due && tx_loaded && !tx_offered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid   <= 1'b0;
      offer      <= OFFER_NRDY;
      offer_addr <= 7'd0;
    end else if (load_nrdy || load_erdy) begin
      pk_valid   <= 1'b1;
      offer      <= load_nrdy ? OFFER_NRDY : OFFER_ERDY;
      offer_addr <= drop_addr;
    end else if (load_tx) begin
      pk_valid <= 1'b1;
      offer    <= OFFER_TX;
    end else if (pk_take) begin
      pk_valid <= 1'b0;
    end
  end

  // Header-only packets have no stored payload and are complete when taken.
  // Only the transmit packet with a payload waits for rel, so the untagged
  // rel always belongs to it.
  always_comb begin
    pk_hdr = {32'd0, 28'd0, TP_NRDY, offer_addr, 20'd0, TYPE_TP};
    if (offer == OFFER_ERDY) begin
      pk_hdr[35:32] = TP_ERDY;
    end else if (offer == OFFER_TX) begin
      pk_hdr = tx_hdr;
    end
  end

  assign pk_data   = offer == OFFER_TX && tx_data;
  assign pk_stored = pk_data;
  assign pk_region = 1'b0;

  // Transmit packet
  // At tx_go the header rows and then each payload word are read once,
  // through low-priority reads, and the payload is folded into the CRC-32
  // two bytes per cycle. The packet is offered when this is done, so the
  // payload stream itself carries no CRC logic and a resend reuses the sum.
  logic       tx_start;
  logic       tx_finish;
  logic [5:0] load_total;
  logic       load_due;
  logic       load_done;
  logic [5:0] load_payload;
  logic [1:0] word_bytes;
  logic [31:0] fold_next;

  assign tx_start     = mb_tx_go && !mb_tx_busy;
  assign tx_finish    = mb_tx_busy && tx_taken && (!tx_data || rel);
  assign tx_words     = 6'((9'(tx_bytes) + 9'd3) >> 2);
  assign load_total   = tx_data ? tx_words + 6'd2 : 6'd2;
  assign load_due     = tx_loading && load_next != load_total && !load_busy;
  assign load_done    = tx_loading && load_next == load_total && !load_busy && fold == 2'd0;
  assign load_payload = load_cur - 6'd2;
  assign word_bytes   = fold_last ? tx_bytes[1:0] : 2'd0;

  // Fold the low half of the word, then the high half if it holds payload
  sshub_hubep_crc u_crc (
    .crc_in  (crc),
    .data    (fold == 2'd1 ? load_word[15:0] : load_word[31:16]),
    .two     (fold == 2'd1 ? word_bytes != 2'd1 : word_bytes != 2'd3),
    .crc_out (fold_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_tx_busy   <= 1'b0;
      mb_ev_txdone <= 1'b0;
      tx_loading   <= 1'b0;
      load_next    <= 6'd0;
      load_cur     <= 6'd0;
      load_busy    <= 1'b0;
      load_word    <= '0;
      fold         <= 2'd0;
      fold_last    <= 1'b0;
      crc          <= '1;
      tx_loaded    <= 1'b0;
      tx_offered   <= 1'b0;
      tx_taken     <= 1'b0;
      tx_data      <= 1'b0;
      tx_bytes     <= 8'd0;
      tx_hdr       <= '0;
    end else begin
      mb_ev_txdone <= tx_finish;

      if (tx_start) begin
        mb_tx_busy <= 1'b1;
        tx_loading <= 1'b1;
        load_next  <= 6'd0;
        crc        <= '1;
        tx_data    <= mb_tx_hasdata;
        tx_bytes   <= mb_tx_len > 11'(AREA_BYTES) ? AREA_BYTES : mb_tx_len[7:0];
      end else if (tx_finish) begin
        mb_tx_busy <= 1'b0;
        tx_loaded  <= 1'b0;
        tx_offered <= 1'b0;
        tx_taken   <= 1'b0;
      end

      // Read the rows
      if (grant_load) begin
        load_busy <= 1'b1;
        load_cur  <= load_next;
        load_next <= load_next + 6'd1;
      end

      if (kind_d2 == SLOT_LOAD) begin
        load_busy <= 1'b0;
        if (load_cur == 6'd0) begin
          tx_hdr[63:0] <= mem_dout;
        end else if (load_cur == 6'd1) begin
          tx_hdr[95:64] <= mem_dout[31:0];
        end else begin
          load_word <= load_payload[0] ? mem_dout[63:32] : mem_dout[31:0];
          fold      <= 2'd1;
          fold_last <= load_payload == tx_words - 6'd1;
        end
      end

      // Fold two bytes per cycle
      if (fold == 2'd1) begin
        crc  <= fold_next;
        fold <= word_bytes == 2'd1 || word_bytes == 2'd2 ? 2'd0 : 2'd2;
      end else if (fold == 2'd2) begin
        crc  <= fold_next;
        fold <= 2'd0;
      end

      if (load_done) begin
        tx_loading <= 1'b0;
        tx_loaded  <= 1'b1;
      end

      if (load_tx) begin
        tx_offered <= 1'b1;
      end
      if (pk_take && offer == OFFER_TX) begin
        tx_taken <= 1'b1;
      end
    end
  end

  // Payload read for the merge
  // Rows are read every second cycle and the words are taken straight from
  // the wrapper's register, the low half in the cycle it arrives and the
  // high half in the next. No other read may therefore use the slot right
  // after a transmit read.
  logic read_held;
  logic rd_accept;
  logic rd_first;
  logic tx_issue;
  logic [4:0] tx_rows;
  logic rd_last;

  assign tx_rows   = 5'((7'(tx_words) + 7'd1) >> 1);
  assign read_held = mb_tx_busy && tx_loaded && tx_data;
  assign rd_accept = rd_start && !rd_busy;
  assign rd_first  = rd_accept && read_held && tx_words != 6'd0;
  assign tx_issue  = rd_first || (tx_rows_left != 5'd0 && !tx_skip);
  assign rd_valid  = kind_d2 == SLOT_TX || tx_high;
  assign rd_word   = tx_high ? mem_dout[63:32] : mem_dout[31:0];
  assign rd_last   = tx_words_left == 6'd1;
  assign rd_crc    = ~crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_busy       <= 1'b0;
      rd_end        <= 1'b0;
      rd_abort      <= 1'b0;
      tx_rows_left  <= 5'd0;
      tx_row        <= 6'd0;
      tx_skip       <= 1'b0;
      tx_words_left <= 6'd0;
      tx_high       <= 1'b0;
    end else begin
      rd_end   <= 1'b0;
      rd_abort <= 1'b0;

      if (rd_accept) begin
        rd_busy       <= 1'b1;
        tx_words_left <= tx_words;
        if (!read_held) begin
          rd_end   <= 1'b1;
          rd_abort <= 1'b1;
        end else if (tx_words == 6'd0) begin
          rd_end <= 1'b1;
        end else begin
          tx_rows_left <= tx_rows - 5'd1;
          tx_row       <= ROW_TX_PAYLOAD + 6'd1;
          tx_skip      <= 1'b1;
        end
      end else begin
        if (tx_issue) begin
          tx_rows_left <= tx_rows_left - 5'd1;
          tx_row       <= tx_row + 6'd1;
          tx_skip      <= 1'b1;
        end else begin
          tx_skip <= 1'b0;
        end

        if (rd_valid) begin
          tx_words_left <= tx_words_left - 6'd1;
          tx_high       <= !tx_high && !rd_last;
          rd_end        <= rd_last;
        end

        if (rd_end) begin
          rd_busy <= 1'b0;
        end
      end
    end
  end

  // Register side
  // A request is served by a read of its row. A write then merges its half
  // with the other half read back and writes the row in a later free slot.
  // mb_ack is given only while mb_req is still high, so a withdrawn request
  // never completes.
  logic        reg_want_read;
  logic        reg_want_write;
  logic [63:0] reg_row;

  assign reg_want_read  = mb_req && !mb_ack && reg_state == REG_IDLE;
  assign reg_want_write = mb_req && reg_state == REG_WRITE;
  assign reg_row        = mb_addr[0] ? {mb_wdata, mb_rdata} : {mb_rdata, mb_wdata};

  // Choose the next slot
  // Priority: transmit read, receive payload row, the rest of the receive
  // packet, transmit header, register access.
  assign read_ok = slot_kind != SLOT_TX;

  always_comb begin
    next_kind       = SLOT_NONE;
    next_addr       = mem_addr;
    din_load        = row_new;
    din_next        = row_new_data;
    grant_tail      = 1'b0;
    grant_row0      = 1'b0;
    grant_row1      = 1'b0;
    grant_load      = 1'b0;
    grant_reg_read  = 1'b0;
    grant_reg_write = 1'b0;
    if (tx_issue) begin
      next_kind = SLOT_TX;
      next_addr = rd_first ? ROW_TX_PAYLOAD : tx_row;
    end else if (row_pending) begin
      next_kind = SLOT_WRITE;
      next_addr = row_addr;
    end else if (row_new) begin
      next_kind = SLOT_WRITE;
      next_addr = row_new_addr;
    end else if (rx_tail_due) begin
      next_kind  = SLOT_WRITE;
      next_addr  = ROW_RX_PAYLOAD + {1'b0, rx_words[5:1]};
      din_load   = 1'b1;
      din_next   = {32'd0, rx_low};
      grant_tail = 1'b1;
    end else if (rx_row0_due) begin
      next_kind  = SLOT_WRITE;
      next_addr  = ROW_RX_HEADER0;
      din_load   = 1'b1;
      din_next   = rx_hdr[63:0];
      grant_row0 = 1'b1;
    end else if (rx_row1_due) begin
      next_kind  = SLOT_WRITE;
      next_addr  = ROW_RX_HEADER1;
      din_load   = 1'b1;
      din_next   = {32'd0, rx_hdr[95:64]};
      grant_row1 = 1'b1;
    end else if (load_due && read_ok) begin
      next_kind  = SLOT_LOAD;
      next_addr  = load_next == 6'd0 ? ROW_TX_HEADER0 : ROW_TX_HEADER1 + {1'b0, load_next[5:1]};
      grant_load = 1'b1;
    end else if (reg_want_read && read_ok) begin
      next_kind      = SLOT_REG;
      next_addr      = mb_addr[6:1];
      grant_reg_read = 1'b1;
    end else if (reg_want_write) begin
      next_kind       = SLOT_WRITE;
      next_addr       = mb_addr[6:1];
      din_load        = 1'b1;
      din_next        = reg_row;
      grant_reg_write = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men   <= 1'b0;
      mem_wen   <= 1'b0;
      mem_ren   <= 1'b0;
      mem_addr  <= 6'd0;
      mem_din   <= '0;
      slot_kind <= SLOT_NONE;
      kind_d1   <= SLOT_NONE;
      kind_d2   <= SLOT_NONE;
    end else begin
      mem_men   <= next_kind != SLOT_NONE;
      mem_wen   <= next_kind == SLOT_WRITE;
      mem_ren   <= next_kind != SLOT_NONE && next_kind != SLOT_WRITE;
      mem_addr  <= next_addr;
      slot_kind <= next_kind;
      kind_d1   <= slot_kind;
      kind_d2   <= kind_d1;
      if (din_load) begin
        mem_din <= din_next;
      end
    end
  end

  // Serve the register side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_state <= REG_IDLE;
      mb_ack    <= 1'b0;
      mb_rdata  <= '0;
    end else begin
      mb_ack <= grant_reg_write;
      case (reg_state)
        REG_IDLE: begin
          if (grant_reg_read) begin
            reg_state <= REG_READ;
          end
        end
        REG_READ: begin
          if (kind_d2 == SLOT_REG) begin
            if (!mb_req) begin
              reg_state <= REG_IDLE;
            end else if (!mb_we) begin
              reg_state <= REG_IDLE;
              mb_ack    <= 1'b1;
              mb_rdata  <= mb_addr[0] ? mem_dout[63:32] : mem_dout[31:0];
            end else begin
              reg_state <= REG_WRITE;
              mb_rdata  <= mb_addr[0] ? mem_dout[31:0] : mem_dout[63:32];
            end
          end
        end
        REG_WRITE: begin
          if (!mb_req || grant_reg_write) begin
            reg_state <= REG_IDLE;
          end
        end
        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  // A payload row is never replaced in the wrapper's input before it is
  // written, because a transmit read takes at most every second slot.
  assert property (@(posedge clk) disable iff (!rst_n) !(row_new && row_pending));

endmodule

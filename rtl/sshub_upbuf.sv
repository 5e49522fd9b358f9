// Upstream buffer control for one downstream port
module sshub_upbuf
  import sshub_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_clear,

  // Receive from the port's link
  input  logic        rx_hvalid,
  input  logic [1:0]  rx_hidx,
  input  logic [31:0] rx_hword,
  input  logic        rx_hend,
  input  logic        rx_hgood,
  input  logic        rx_dvalid,
  input  logic [31:0] rx_dword,
  input  logic        rx_dend,
  input  logic [31:0] rx_dcrc,
  input  logic        rx_dcrc_ok,
  input  logic        rx_dabort,
  output logic        cred_grant,
  input  logic        cred_adv,

  // Packets offered to the merge
  output logic        pk_valid,
  output logic [95:0] pk_hdr,
  output logic        pk_data,
  output logic        pk_stored,
  output logic        pk_region,
  output logic [1:0]  pk_flags,
  input  logic        pk_take,

  // Payload reads for the merge
  input  logic        rd_start,
  input  logic        rd_region,
  output logic        rd_busy,
  output logic        rd_valid,
  output logic [31:0] rd_word,
  output logic        rd_end,
  output logic [31:0] rd_crc,
  output logic        rd_abort,

  // Region release after the host's acknowledgement
  input  logic        rel,
  input  logic        rel_region,
  output logic        empty,

  // Memory, read data registered in the wrapper
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);

  // Receive header buffer, DW0 to DW2 and the LCW flags of four headers
  logic [31:0] hdr_word [4][3];
  logic [1:0]  hdr_flags [4];
  logic        hdr_stored [4];
  logic        hdr_region [4];
  logic [1:0]  wr_ptr;
  logic [3:0]  rd_entry;
  logic [2:0]  count;
  logic        rx_open;
  logic        rx_is_data;

  // Payload being written
  logic        pend;
  logic        pend_stored;
  logic        pend_region;
  logic [8:0]  wcount;
  logic        overflow;
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic        row_late;

  // Regions
  logic [1:0]  busy;
  logic [1:0]  taken;
  logic [8:0]  region_words [2];
  logic [31:0] region_crc [2];
  logic [1:0]  region_abort;

  // Credits held by the device
  logic [2:0]  held;
  logic        grant;
  logic        advertised;

  // Payload read
  logic        rd_active;
  logic        rd_sel;
  logic        issue;
  logic [6:0]  rd_row;
  logic [6:0]  last_row;
  logic        odd_words;
  logic        zero_words;
  logic        p1_valid;
  logic        p1_two;
  logic        p1_last;
  logic        p1_zero;
  logic        p2_valid;
  logic        p2_two;
  logic        p2_last;
  logic        p2_zero;
  logic        high_beat;
  logic        high_last;
  logic        end_beat;

  // Decode this cycle's events
  logic        full;
  logic        accept;
  logic        take;
  logic        free_any;
  logic        alloc_region;
  logic        word_in;
  logic        store_word;
  logic        payload_end;
  logic        row_ready;
  logic        read_now;
  logic        write_now;
  logic [6:0]  wr_row;
  logic [1:0]  free_regions;
  logic [2:0]  free_entries;
  logic        grant_ok;

  assign full         = count[2];
  assign accept       = rx_hend && rx_hgood && rx_open && !full;
  assign take         = pk_take && pk_valid;
  assign free_any     = !busy[0] || !busy[1];
  assign alloc_region = busy[0];
  assign word_in      = rx_dvalid && pend && pend_stored;
  assign store_word   = word_in && !wcount[8];
  assign payload_end  = rx_dend && pend;

  // Complete a row on an odd word, or at the end with one word left over
  assign row_ready = (store_word && wcount[0]) || (payload_end && pend_stored && wcount[0]);

  // Give a read its cycle and write a row that meets it one cycle later
  assign read_now  = issue && !zero_words;
  assign write_now = (row_ready && !wr_clear) || row_late;
  assign wr_row    = wcount[7:1] - {6'd0, row_late && !wcount[0]};

  // Drive the macro
  always_comb begin
    mem_men = read_now || write_now;
    mem_ren = read_now;
    mem_wen = write_now && !read_now;
    if (read_now) begin
      mem_addr = {rd_sel, rd_row};
    end else begin
      mem_addr = {pend_region, wr_row};
    end
    if (row_late) begin
      mem_din = {high_word, low_word};
    end else begin
      mem_din = {rx_dword, low_word};
    end
  end

  // Capture header words and flags at the write pointer
  // These flip-flops carry no reset, because an entry is offered only after
  // all four beats of its header were written into it.
  logic capture;

  assign capture = rx_hvalid && !full;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar w = 0; w < 4; w++) begin : g_beat
      logic beat_clk;

      sshub_clkgate u_gate (
        .clk     (clk),
        .en      (capture && wr_ptr == 2'(e) && rx_hidx == 2'(w)),
        .test_en (scan_en),
        .gclk    (beat_clk)
      );

      if (w < 3) begin : g_word
        logic [31:0] word_q;

        always_ff @(posedge beat_clk) begin
          word_q <= rx_hword;
        end

        assign hdr_word[e][w] = word_q;
      end else begin : g_lcw
        logic [1:0] flags_q;

        // Keep the deferred and delayed bits of the LCW
        always_ff @(posedge beat_clk) begin
          flags_q <= {rx_hword[26], rx_hword[25]};
        end

        assign hdr_flags[e] = flags_q;
      end
    end
  end

  // Note the packet type from DW0
  // A header cut by wr_clear is never committed, because its DW0 went to an
  // entry that the clear gave up. A header that starts while the buffer is
  // full is dropped even if an entry frees up before its end, because its
  // DW0 was not written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_open    <= 1'b0;
      rx_is_data <= 1'b0;
    end else if (rx_hvalid && rx_hidx == 2'd0) begin
      rx_open    <= !wr_clear && !full;
      rx_is_data <= rx_hword[4:0] == TYPE_DP;
    end else if (rx_hend || wr_clear) begin
      rx_open <= 1'b0;
    end
  end

  // Commit, pop and clear the header buffer
  logic [2:0] count_next;
  logic       pend_next;

  always_comb begin
    count_next = count;
    pend_next  = pend;
    if (wr_clear) begin
      count_next = 3'd0;
      pend_next  = 1'b0;
    end else begin
      if (accept) begin
        pend_next = rx_is_data;
      end else if (payload_end) begin
        pend_next = 1'b0;
      end
      count_next = count + {2'd0, accept} - {2'd0, take};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr   <= 2'd0;
      rd_entry <= 4'b0001;
      count    <= 3'd0;
      pend     <= 1'b0;
      pk_valid <= 1'b0;
    end else begin
      if (wr_clear) begin
        wr_ptr   <= 2'd0;
        rd_entry <= 4'b0001;
      end else begin
        if (accept) begin
          wr_ptr <= wr_ptr + 2'd1;
        end
        if (take) begin
          rd_entry <= {rd_entry[2:0], rd_entry[3]};
        end
      end
      count    <= count_next;
      pend     <= pend_next;
      pk_valid <= count_next > 3'd1 || (count_next == 3'd1 && !pend_next);
    end
  end

  // Record the region of each header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        hdr_stored[e] <= 1'b0;
        hdr_region[e] <= 1'b0;
      end
    end else if (accept) begin
      hdr_stored[wr_ptr] <= rx_is_data && free_any;
      hdr_region[wr_ptr] <= alloc_region;
    end
  end

  // Offer the oldest header
  // The read pointer is one-hot, because a binary pointer on the heavy select
  // pins of four-input multiplexers made the slowest path of the unit.
  always_comb begin
    pk_hdr    = '0;
    pk_flags  = 2'b00;
    pk_stored = 1'b0;
    pk_region = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (rd_entry[e]) begin
        pk_hdr    = pk_hdr | {hdr_word[e][2], hdr_word[e][1], hdr_word[e][0]};
        pk_flags  = pk_flags | hdr_flags[e];
        pk_stored = pk_stored | hdr_stored[e];
        pk_region = pk_region | hdr_region[e];
      end
    end
  end

  assign pk_data = pk_hdr[4:0] == TYPE_DP;

  // Track the payload being written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_stored <= 1'b0;
      pend_region <= 1'b0;
      wcount      <= 9'd0;
      overflow    <= 1'b0;
      row_late    <= 1'b0;
    end else begin
      if (accept) begin
        pend_stored <= rx_is_data && free_any;
        pend_region <= alloc_region;
        wcount      <= 9'd0;
        overflow    <= 1'b0;
      end else if (store_word) begin
        wcount <= wcount + 9'd1;
      end else if (word_in) begin
        overflow <= 1'b1;
      end
      row_late <= row_ready && read_now && !wr_clear;
    end
  end

  // Hold payload words until their row is written
  // The words carry no reset, because each is used only in the row write
  // that follows it.
  logic low_clk;
  logic high_clk;

  sshub_clkgate u_low_gate (
    .clk     (clk),
    .en      (store_word && !wcount[0]),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  sshub_clkgate u_high_gate (
    .clk     (clk),
    .en      (store_word && wcount[0] && read_now),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= rx_dword;
  end

  always_ff @(posedge high_clk) begin
    high_word <= rx_dword;
  end

  // Allocate, fill, hand over and release regions
  logic [1:0] busy_next;
  logic [1:0] taken_next;

  always_comb begin
    busy_next  = busy;
    taken_next = taken;
    if (accept && rx_is_data && free_any) begin
      busy_next[alloc_region] = 1'b1;
    end
    if (take && pk_stored) begin
      taken_next[pk_region] = 1'b1;
    end
    if (rel) begin
      busy_next[rel_region]  = 1'b0;
      taken_next[rel_region] = 1'b0;
    end
    if (wr_clear) begin
      busy_next = busy_next & taken_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 2'b00;
      taken <= 2'b00;
    end else begin
      busy  <= busy_next;
      taken <= taken_next;
    end
  end

  // Record each region's length, CRC-32 and abort flag at the payload end
  // The CRC-32 word carries no reset, because a region is read only after
  // its payload has ended.
  for (genvar r = 0; r < 2; r++) begin : g_region
    logic        region_clk;
    logic [8:0]  words_q;
    logic        abort_q;
    logic [31:0] crc_q;

    sshub_clkgate u_gate (
      .clk     (clk),
      .en      (payload_end && pend_stored && !wr_clear && pend_region == 1'(r)),
      .test_en (scan_en),
      .gclk    (region_clk)
    );

    always_ff @(posedge region_clk or negedge rst_n) begin
      if (!rst_n) begin
        words_q <= 9'd0;
        abort_q <= 1'b0;
      end else begin
        words_q <= wcount;
        abort_q <= rx_dabort || overflow;
      end
    end

    always_ff @(posedge region_clk) begin
      crc_q <= rx_dcrc;
    end

    assign region_words[r] = words_q;
    assign region_abort[r] = abort_q;
    assign region_crc[r]   = crc_q;
  end

  // Count the device's credits and grant while the rule allows
  assign free_regions = {1'b0, !busy[0]} + {1'b0, !busy[1]};
  assign free_entries = 3'd4 - count;
  assign grant_ok     = advertised && held < 3'd4 && held < free_entries && held < {1'b0, free_regions} + 3'd2;

  // Grant nothing from a reset or a clear until the link is back in U0,
  // because credits only mean something after the advertisement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 3'd0;
      grant      <= 1'b0;
      advertised <= 1'b0;
    end else if (wr_clear) begin
      held       <= 3'd0;
      grant      <= 1'b0;
      advertised <= 1'b0;
    end else if (cred_adv) begin
      held       <= 3'd0;
      grant      <= 1'b0;
      advertised <= 1'b1;
    end else begin
      held  <= held + {2'd0, grant_ok} - {2'd0, accept && held != 3'd0};
      grant <= grant_ok;
    end
  end

  assign cred_grant = grant;

  // Start a read and step through its rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active  <= 1'b0;
      rd_sel     <= 1'b0;
      issue      <= 1'b0;
      rd_row     <= 7'd0;
      last_row   <= 7'd0;
      odd_words  <= 1'b0;
      zero_words <= 1'b0;
    end else if (rd_start && !rd_active) begin
      rd_active  <= 1'b1;
      rd_sel     <= rd_region;
      issue      <= 1'b1;
      rd_row     <= 7'd0;
      last_row   <= region_words[rd_region][7:1] - {6'd0, !region_words[rd_region][0]};
      odd_words  <= region_words[rd_region][0];
      zero_words <= region_words[rd_region] == 9'd0;
    end else begin
      if (rd_end) begin
        rd_active <= 1'b0;
      end
      if (issue) begin
        rd_row <= rd_row + 7'd1;
        issue  <= 1'b0;
      end else if (p1_valid && !p1_last) begin
        issue <= 1'b1;
      end
    end
  end

  // Follow each row from request to the wrapper register
  logic issue_last;

  assign issue_last = zero_words || rd_row == last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid  <= 1'b0;
      p1_two    <= 1'b0;
      p1_last   <= 1'b0;
      p1_zero   <= 1'b0;
      p2_valid  <= 1'b0;
      p2_two    <= 1'b0;
      p2_last   <= 1'b0;
      p2_zero   <= 1'b0;
      high_beat <= 1'b0;
      high_last <= 1'b0;
      end_beat  <= 1'b0;
    end else begin
      p1_valid  <= issue;
      p1_two    <= !(issue_last && odd_words);
      p1_last   <= issue_last;
      p1_zero   <= zero_words;
      p2_valid  <= p1_valid;
      p2_two    <= p1_two;
      p2_last   <= p1_last;
      p2_zero   <= p1_zero;
      high_beat <= p2_valid && !p2_zero && p2_two;
      high_last <= p2_last;
      end_beat  <= (p2_valid && !p2_zero && !p2_two && p2_last) || (high_beat && high_last);
    end
  end

  // Give beats from the wrapper register, low half first
  assign rd_busy  = rd_active;
  assign rd_valid = (p2_valid && !p2_zero) || high_beat;
  assign rd_word  = high_beat ? mem_dout[63:32] : mem_dout[31:0];
  assign rd_end   = end_beat || (p2_valid && p2_zero);
  assign rd_crc   = region_crc[rd_sel];
  assign rd_abort = region_abort[rd_sel];

  assign empty = count == 3'd0 && !pend && busy == 2'b00;

endmodule

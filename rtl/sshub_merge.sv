// Upstream merge and lane 0 header retry buffer
module sshub_merge
  import sshub_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Sources 0 to 3 are the upstream buffers, 4 is the hub endpoint
  input  logic             pk_valid  [5],
  input  logic [95:0]      pk_hdr    [5],
  input  logic             pk_data   [5],
  input  logic             pk_stored [5],
  input  logic             pk_region [5],
  input  logic [1:0]       pk_flags  [5],
  output logic             pk_take   [5],
  output logic             rd_start  [5],
  output logic             rd_region [5],
  input  logic             rd_busy   [5],
  input  logic             rd_valid  [5],
  input  logic [31:0]      rd_word   [5],
  input  logic             rd_end    [5],
  input  logic [31:0]      rd_crc    [5],
  input  logic             rd_abort  [5],
  output logic             rel       [5],
  output logic             rel_region[5],

  // Deferred headers from the router
  input  logic             dfr_valid,
  input  logic [95:0]      dfr_hdr,
  output logic             dfr_take,

  // Lane 0 transmit
  output logic             tx_hvalid,
  output logic [95:0]      tx_hdr,
  output logic [1:0]       tx_hflags,
  output logic             tx_hdata,
  output logic [TAGW-1:0]  tx_htag,
  output logic             tx_hretry,
  input  logic             tx_hready,
  input  logic             rt_req,
  input  logic [TAGW-1:0]  rt_tag,
  input  logic             tx_dreq,
  input  logic [TAGW-1:0]  tx_dtag,
  output logic             tx_dvalid,
  output logic [31:0]      tx_dword,
  output logic             tx_dend,
  output logic [31:0]      tx_dcrc,
  output logic             tx_dabort,
  input  logic             tx_acked,
  input  logic [TAGW-1:0]  tx_acktag,
  input  logic             tx_flush
);

  localparam int SOURCES  = 6;
  localparam int DEFERRED = 5;

  // Retry buffer, one entry per tag
  logic [95:0] ent_hdr      [4];
  logic [1:0]  ent_flags    [4];
  logic        ent_data     [4];
  logic [2:0]  ent_source   [4];
  logic        ent_region   [4];
  logic        ent_stored   [4];
  logic [3:0]  used;
  logic [3:0]  sent;
  logic [3:0]  done;

  // Source selection
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant;
  logic [2:0]         last;
  logic [2:0]         grant_index;
  logic [1:0]         grant_tag;
  logic [1:0]         free_tag;
  logic               free_any;
  logic               take;

  // Header waiting for the link and header presented
  logic        stage_valid;
  logic        out_valid;
  logic [3:0]  out_entry;
  logic [1:0]  out_tag;
  logic        out_retry;
  logic        accepted;

  // Payload read
  logic        read_hold;
  logic [1:0]  read_tag;
  logic [4:0]  read_source;
  logic        read_wait;
  logic [4:0]  listen;
  logic        read_reg;
  logic        inject;
  logic [4:0]  start;
  logic        s1_valid;
  logic        s1_end;
  logic        s1_abort;
  logic [31:0] s1_word;
  logic        s2_valid;
  logic        s2_end;
  logic        s2_abort;
  logic [31:0] s2_word;
  logic [4:0]  source_busy;
  logic        s1_next_valid;
  logic        s1_next_end;
  logic        s1_next_abort;
  logic [31:0] s1_next_word;

  // Release of acknowledged entries
  logic [4:0]  release_pulse;
  logic        release_region;

  for (genvar s = 0; s < 5; s++) begin : g_request
    assign request[s] = pk_valid[s];
  end
  assign request[DEFERRED] = dfr_valid;

  // Pick the next source after the one served last
  always_comb begin
    logic       found;
    logic [3:0] index;
    pick  = '0;
    found = 1'b0;
    for (int k = 1; k <= SOURCES; k++) begin
      index = {1'b0, last} + 4'(k);
      if (index >= 4'(SOURCES)) begin
        index = index - 4'(SOURCES);
      end
      if (!found && request[index[2:0]]) begin
        pick[index[2:0]] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // Find a free entry
  always_comb begin
    free_tag = 2'd0;
    free_any = 1'b0;
    for (int e = 3; e >= 0; e--) begin
      if (!used[e]) begin
        free_tag = 2'(e);
        free_any = 1'b1;
      end
    end
  end

  // Grant one source and take it in the next cycle if it still offers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant     <= '0;
      grant_tag <= 2'd0;
    end else if (!stage_valid && grant == '0 && free_any) begin
      grant     <= pick;
      grant_tag <= free_tag;
    end else begin
      grant <= '0;
    end
  end

  assign take = |(grant & request);

  for (genvar s = 0; s < 5; s++) begin : g_take
    assign pk_take[s] = grant[s] && pk_valid[s];
  end
  assign dfr_take = grant[DEFERRED] && dfr_valid;

  // Select the granted source's header
  logic [95:0] in_hdr;
  logic [1:0]  in_flags;
  logic        in_data;
  logic        in_stored;
  logic        in_region;

  // A deferred return goes up with the deferred flag set
  always_comb begin
    in_hdr      = grant[DEFERRED] ? dfr_hdr : '0;
    in_flags    = {grant[DEFERRED], 1'b0};
    in_data     = grant[DEFERRED] && dfr_hdr[4:0] == TYPE_DP;
    in_stored   = 1'b0;
    in_region   = 1'b0;
    grant_index = 3'(DEFERRED);
    for (int s = 0; s < 5; s++) begin
      if (grant[s]) begin
        in_hdr      = in_hdr | pk_hdr[s];
        in_flags    = in_flags | pk_flags[s];
        in_data     = in_data | pk_data[s];
        in_stored   = in_stored | pk_stored[s];
        in_region   = in_region | pk_region[s];
        grant_index = 3'(s);
      end
    end
  end

  // Write the taken header into its entry
  // Header and flags carry no reset, because an entry is presented and read
  // only after its take. The fields that steer releases and reads keep theirs.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [95:0] hdr_q;
    logic [1:0]  flags_q;
    logic        data_q;
    logic [2:0]  source_q;
    logic        region_q;
    logic        stored_q;

    sshub_clkgate u_gate (
      .clk     (clk),
      .en      (take && grant_tag == 2'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hdr_q   <= in_hdr;
      flags_q <= in_flags;
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q   <= 1'b0;
        source_q <= 3'd0;
        region_q <= 1'b0;
        stored_q <= 1'b0;
      end else begin
        data_q   <= in_data;
        source_q <= grant_index;
        region_q <= in_region;
        stored_q <= in_stored;
      end
    end

    assign ent_hdr[e]    = hdr_q;
    assign ent_flags[e]  = flags_q;
    assign ent_data[e]   = data_q;
    assign ent_source[e] = source_q;
    assign ent_region[e] = region_q;
    assign ent_stored[e] = stored_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 3'(DEFERRED);
    end else if (take) begin
      last <= grant_index;
    end
  end

  // Present a resend, or else the staged header
  // After every acceptance one idle cycle follows, so that a resend is
  // presented only once the link has moved rt_tag on. tx_hvalid is masked
  // by the link's own rt_req and rt_tag, so a header that was loaded a cycle
  // before a resend started is never shown as new while rt_req is high.
  // The staged header's entry is grant_tag, which holds because no grant is
  // made while a header is staged.
  logic shown;

  assign out_tag  = {out_entry[3] || out_entry[2], out_entry[3] || out_entry[1]};
  assign shown    = out_valid && (out_retry ? rt_req && rt_tag == TAGW'(out_tag) : !rt_req);
  assign accepted = shown && tx_hready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_entry   <= 4'b0001;
      out_retry   <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (accepted) begin
        out_valid <= 1'b0;
      end else if (rt_req) begin
        out_valid <= 1'b1;
        out_entry <= 4'b0001 << rt_tag[1:0];
        out_retry <= 1'b1;
      end else if (stage_valid || take) begin
        out_valid <= 1'b1;
        out_entry <= 4'b0001 << grant_tag;
        out_retry <= 1'b0;
      end else begin
        out_valid <= 1'b0;
      end
      if (take) begin
        stage_valid <= 1'b1;
      end else if (accepted && !out_retry) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // Select the presented entry with a one-hot register, so that the selects
  // of the header bits come straight from flip-flops
  always_comb begin
    tx_hdr    = '0;
    tx_hflags = 2'b00;
    tx_hdata  = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (out_entry[e]) begin
        tx_hdr    = tx_hdr | ent_hdr[e];
        tx_hflags = tx_hflags | ent_flags[e];
        tx_hdata  = tx_hdata | ent_data[e];
      end
    end
  end

  assign tx_hvalid = shown;
  assign tx_htag   = TAGW'(out_tag);
  assign tx_hretry = out_retry;

  // Pick one acknowledged or flushed entry to release
  // An entry whose payload is still being read is kept, because the host
  // can acknowledge a header while its payload is on the wire.
  logic [1:0] free_pick;
  logic       free_now;

  always_comb begin
    free_pick = 2'd0;
    free_now  = 1'b0;
    for (int e = 3; e >= 0; e--) begin
      if (done[e] && !(read_hold && read_tag == 2'(e))) begin
        free_pick = 2'(e);
        free_now  = 1'b1;
      end
    end
  end

  // Track entries through acceptance, acknowledgement and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 4'd0;
      sent <= 4'd0;
      done <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (take && grant_tag == 2'(e)) begin
          used[e] <= 1'b1;
        end
        if (accepted && !out_retry && out_entry[e]) begin
          sent[e] <= 1'b1;
        end
        if (tx_flush && (sent[e] || (accepted && !out_retry && out_entry[e]))) begin
          sent[e] <= 1'b0;
          done[e] <= 1'b1;
        end else if (tx_acked && tx_acktag == TAGW'(e) && sent[e]) begin
          sent[e] <= 1'b0;
          done[e] <= 1'b1;
        end
        if (free_now && free_pick == 2'(e)) begin
          used[e] <= 1'b0;
          done[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pulse  <= 5'd0;
      release_region <= 1'b0;
    end else begin
      release_pulse <= 5'd0;
      if (free_now && ent_stored[free_pick]) begin
        release_pulse[ent_source[free_pick]] <= 1'b1;
        release_region <= ent_region[free_pick];
      end
    end
  end

  for (genvar s = 0; s < 5; s++) begin : g_release
    assign rel[s]        = release_pulse[s];
    assign rel_region[s] = release_region;
  end

  // Look up the entry of a payload request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold   <= 1'b0;
      read_tag    <= 2'd0;
      read_source <= 5'd0;
      read_wait   <= 1'b0;
      listen      <= 5'd0;
      read_reg    <= 1'b0;
      inject      <= 1'b0;
      start       <= 5'd0;
    end else begin
      start <= 5'd0;
      if (tx_dreq && !read_hold) begin
        read_hold   <= 1'b1;
        read_tag    <= tx_dtag[1:0];
        read_source <= 5'd0;
        read_reg    <= ent_region[tx_dtag[1:0]];
        if (ent_stored[tx_dtag[1:0]] && ent_data[tx_dtag[1:0]] && used[tx_dtag[1:0]]) begin
          read_source[ent_source[tx_dtag[1:0]]] <= 1'b1;
          read_wait <= 1'b1;
        end else begin
          inject <= 1'b1;
        end
      end else if (inject) begin
        inject    <= 1'b0;
        read_hold <= 1'b0;
      end else if (read_wait) begin
        if ((read_source & source_busy) == 5'd0) begin
          start     <= read_source;
          read_wait <= 1'b0;
          listen    <= read_source;
        end
      end else if (listen != 5'd0 && s1_next_end) begin
        listen    <= 5'd0;
        read_hold <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 5; s++) begin : g_start
    assign source_busy[s] = rd_busy[s];
    assign rd_start[s]    = start[s];
    assign rd_region[s]   = read_reg;
  end

  // Collect beats from the source being read
  // A beat's word and the end beat's CRC-32 share one field in both
  // pipeline registers, because a beat carries one or the other.
  always_comb begin
    s1_next_valid = 1'b0;
    s1_next_end   = 1'b0;
    s1_next_abort = 1'b0;
    s1_next_word  = '0;
    for (int s = 0; s < 5; s++) begin
      if (listen[s]) begin
        s1_next_valid = s1_next_valid | rd_valid[s];
        s1_next_end   = s1_next_end | rd_end[s];
        s1_next_abort = s1_next_abort | (rd_end[s] && rd_abort[s]);
        s1_next_word  = s1_next_word | (rd_end[s] ? rd_crc[s] : rd_word[s]);
      end
    end
    if (inject) begin
      s1_next_end   = 1'b1;
      s1_next_abort = 1'b1;
    end
  end

  // Pass beats through two registers to the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end   <= 1'b0;
      s1_abort <= 1'b0;
      s1_word  <= '0;
      s2_valid <= 1'b0;
      s2_end   <= 1'b0;
      s2_abort <= 1'b0;
      s2_word  <= '0;
    end else begin
      s1_valid <= s1_next_valid;
      s1_end   <= s1_next_end;
      s1_abort <= s1_next_abort;
      s1_word  <= s1_next_word;
      s2_valid <= s1_valid;
      s2_end   <= s1_end;
      s2_abort <= s1_abort;
      s2_word  <= s1_word;
    end
  end

  assign tx_dvalid = s2_valid;
  assign tx_dword  = s2_word;
  assign tx_dend   = s2_end;
  assign tx_dcrc   = s2_word;
  assign tx_dabort = s2_abort;

endmodule

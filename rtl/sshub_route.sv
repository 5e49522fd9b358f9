// Downstream router and header store control
module sshub_route
  import sshub_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Configuration
  input  logic             depth_valid,
  input  logic [2:0]       hub_depth,

  // Lane 0 receive
  input  logic             rx_hvalid,
  input  logic [1:0]       rx_hidx,
  input  logic [31:0]      rx_hword,
  input  logic             rx_hend,
  input  logic             rx_hgood,
  input  logic             rx_dvalid,
  input  logic [31:0]      rx_dword,
  input  logic             rx_dend,
  input  logic [31:0]      rx_dcrc,
  input  logic             rx_dcrc_ok,
  input  logic             rx_dabort,
  output logic             cred_grant,
  input  logic             cred_adv,

  // Downstream port states and wake requests, bit or entry 0 is port 1
  input  logic [3:0]       port_state [PORTS],
  output logic [PORTS-1:0] port_wake,
  output logic [PORTS-1:0] ev_deferred,

  // Downstream link transmit, one entry per port
  output logic             tx_hvalid [PORTS],
  output logic [95:0]      tx_hdr    [PORTS],
  output logic [1:0]       tx_hflags [PORTS],
  output logic             tx_hdata  [PORTS],
  output logic [TAGW-1:0]  tx_htag   [PORTS],
  output logic             tx_hretry [PORTS],
  input  logic             tx_hready [PORTS],
  input  logic             rt_req    [PORTS],
  input  logic [TAGW-1:0]  rt_tag    [PORTS],
  input  logic             tx_dreq   [PORTS],
  input  logic [TAGW-1:0]  tx_dtag   [PORTS],
  output logic             tx_dvalid [PORTS],
  output logic [31:0]      tx_dword  [PORTS],
  output logic             tx_dend   [PORTS],
  output logic [31:0]      tx_dcrc   [PORTS],
  output logic             tx_dabort [PORTS],
  input  logic             tx_acked  [PORTS],
  input  logic [TAGW-1:0]  tx_acktag [PORTS],
  input  logic             tx_flush  [PORTS],

  // Header store memory, read data registered in the wrapper
  output logic             hs_men,
  output logic             hs_wen,
  output logic             hs_ren,
  output logic [5:0]       hs_addr,
  output logic [63:0]      hs_din,
  input  logic [63:0]      hs_dout,

  // Downstream payload buffer
  output logic             db_wr_start,
  input  logic             db_wr_ok,
  input  logic             db_wr_region,
  output logic             db_wr_valid,
  output logic [31:0]      db_wr_word,
  output logic             db_wr_end,
  output logic [31:0]      db_wr_crc,
  output logic             db_wr_abort,
  output logic             db_rd_start,
  output logic             db_rd_region,
  input  logic             db_rd_busy,
  input  logic             db_rd_valid,
  input  logic [31:0]      db_rd_word,
  input  logic             db_rd_end,
  input  logic [31:0]      db_rd_crc,
  input  logic             db_rd_abort,
  output logic             db_rel,
  output logic             db_rel_region,
  input  logic [1:0]       db_free_regions,

  // Deferred headers returned upstream
  output logic             dfr_valid,
  output logic [95:0]      dfr_hdr,
  input  logic             dfr_take,

  // Packets for the hub endpoint
  output logic             hep_hvalid,
  output logic [95:0]      hep_hdr,
  output logic             hep_hdata,
  output logic             hep_dvalid,
  output logic [31:0]      hep_dword,
  output logic             hep_dend,
  output logic             hep_dcrc_ok,
  output logic             hep_dabort
);

  localparam int SLOTS = 16;

  // Destination classes
  localparam logic [1:0] DEST_DROP = 2'd0;
  localparam logic [1:0] DEST_HUB  = 2'd1;
  localparam logic [1:0] DEST_PORT = 2'd2;
  localparam logic [1:0] DEST_ITP  = 2'd3;

  // Stored header reader states
  localparam logic [1:0] PR_IDLE = 2'd0;
  localparam logic [1:0] PR_READ = 2'd1;
  localparam logic [1:0] PR_SHOW = 2'd2;

  // Payload read stream reservation states
  localparam logic [1:0] RS_IDLE  = 2'd0;
  localparam logic [1:0] RS_HELD  = 2'd1;
  localparam logic [1:0] RS_ARMED = 2'd2;
  localparam logic [1:0] RS_RUN   = 2'd3;

  // Direct payload stream states
  localparam logic [1:0] FS_IDLE  = 2'd0;
  localparam logic [1:0] FS_ARMED = 2'd1;
  localparam logic [1:0] FS_RUN   = 2'd2;

  // Elastic line of the direct payload path
  // The link asks for the payload 6 cycles after it takes the header, or 13
  // behind an aborted payload, a SKP word and two link commands. Sixteen
  // stages cover that with three cycles to spare.
  localparam int                   LINE_BITS = 4;
  localparam logic [LINE_BITS-1:0] LINE_LAST = '1;

  // Port inputs
  logic [PORTS-1:0] in_u0;
  logic [PORTS-1:0] in_rec;
  logic [PORTS-1:0] in_sleep;
  logic [PORTS-1:0] in_u3;
  logic [PORTS-1:0] lost;
  logic [PORTS-1:0] hready;
  logic [PORTS-1:0] rtreq;
  logic [PORTS-1:0] rt_prev;
  logic [PORTS-1:0] rt_rise;
  logic [PORTS-1:0] dreq;
  logic [PORTS-1:0] flush;

  // Header capture and decode
  logic [31:0] dw0;
  logic [31:0] dw1;
  logic [31:0] dw2;
  logic [95:0] rx_hdr;
  logic [3:0]  hop;
  logic [1:0]  dest_next;
  logic [1:0]  dec_dest;
  logic [1:0]  dec_port;
  logic        dec_data;

  // Slot table
  logic [SLOTS-1:0] s_send;
  logic [SLOTS-1:0] s_sent;
  logic [SLOTS-1:0] s_ret;
  logic [SLOTS-1:0] s_data;
  logic [SLOTS-1:0] s_dfr;
  logic [1:0]       s_port [SLOTS];
  logic [3:0]       s_next [SLOTS];
  logic [SLOTS-1:0] s_read;
  logic [SLOTS-1:0] s_region;
  logic [SLOTS-1:0] slot_free;
  logic             free_any;
  logic [3:0]       free_first;
  logic [4:0]       free_total;
  logic [SLOTS-1:0] ack_hit;
  logic [SLOTS-1:0] slot_rel;

  // Check result and commit
  logic             hdr_slot_ok;
  logic [3:0]       hdr_slot;
  logic             hdr_in;
  logic             to_port;
  logic             take_send;
  logic             take_ret;
  logic             take_store;
  logic             take_direct;
  logic             cm_valid;
  logic             cm_valid_d;
  logic             cm_send;
  logic             cm_ret;
  logic             cm_dfr;
  logic             cm_direct;
  logic             cm_hub;
  logic             cm_itp;
  logic [PORTS-1:0] cm_itp_mask;
  logic [1:0]       cm_port;
  logic [3:0]       cm_slot;
  logic             cm_data;
  logic             cm_stored;
  logic             cm_region;
  logic             cm_launch;
  logic [PORTS-1:0] cm_acc;
  logic             direct_acc;
  logic             cm_alloc;
  logic             pay_hub;

  // Payload regions
  logic       rg_used [2];
  logic       rg_link [2];
  logic [3:0] rg_slot [2];
  logic       wr_on;
  logic       wr_sel;
  logic [2:0] wr_words;
  logic [1:0] rel_ok;

  // Per-port queues
  logic [3:0]       q_head [PORTS];
  logic [3:0]       q_tail [PORTS];
  logic [PORTS-1:0] q_busy;
  logic             enq;
  logic             deq;

  // Header store port
  logic       st_first;
  logic       st_second;
  logic       st_pres;
  logic       st_dfr;
  logic       hs_dest;
  logic       hs_high;
  logic [2:0] rq1;
  logic [2:0] rq2;

  // Deferred returns
  logic       dl_busy;
  logic [1:0] dl_issue;
  logic [3:0] dl_slot;
  logic       dl_done;

  // Timestamp register
  logic [95:0]      itp_hdr;
  logic [PORTS-1:0] itp_pend;
  logic [PORTS-1:0] itp_pend_next;
  logic [PORTS-1:0] itp_offer;
  logic [PORTS-1:0] itp_offer_next;
  logic [PORTS-1:0] itp_acc;
  logic             itp_any;

  // Stored header reader
  logic [1:0]  scan;
  logic        pick;
  logic        pick_retry;
  logic        pick_new;
  logic        pick_itp;
  logic [4:0]  pick_tag;
  logic [3:0]  pick_slot;
  logic        pick_region;
  logic        pick_read;
  logic        pick_read_ok;
  logic [1:0]  pr_state;
  logic [1:0]  pr_issue;
  logic [1:0]  pr_port;
  logic [4:0]  pr_tag;
  logic [3:0]  pr_slot;
  logic        pr_retry;
  logic        pr_itp;
  logic        pr_data;
  logic        pr_dfr;
  logic [31:0] pr_dw2;
  logic        pr_low;
  logic [1:0]  pr_state_next;
  logic [1:0]  pr_port_next;
  logic        pr_present;
  logic        pr_acc;
  logic        pr_drop;
  logic        pr_sent;
  logic        bus_busy;

  // Header offers, one flip-flop per port
  logic             itp_now;
  logic [PORTS-1:0] offer_new;
  logic [PORTS-1:0] offer_new_next;
  logic [PORTS-1:0] offer_pr;
  logic [PORTS-1:0] offer_pr_next;
  logic [PORTS-1:0] new_hv;
  logic [PORTS-1:0] new_acc;
  logic [PORTS-1:0] pr_ok;
  logic [PORTS-1:0] pr_hv;

  // Header bus
  logic [95:0]     hdr_bus;
  logic [TAGW-1:0] tag_bus;
  logic [1:0]      flags_bus;
  logic            hdata_bus;
  logic            hretry_bus;

  // Payload read stream
  logic [1:0]       rs_state;
  logic [1:0]       rs_port;
  logic [3:0]       rs_slot;
  logic             rs_region;
  logic [PORTS-1:0] rs_hit;
  logic             rs_cancel;

  // Direct payload stream
  logic [1:0]       f_state;
  logic [1:0]       f_port;
  logic [3:0]       f_slot;
  logic             f_in_end;
  logic             f_seen;
  logic [LINE_BITS-1:0] f_age;
  logic [LINE_BITS-1:0] f_tap;
  logic             f_broken;
  logic             f_pulled;
  logic [2:0]       f_wait;
  logic             f_arm;
  logic             f_take;
  logic             f_run;
  logic [PORTS-1:0] f_hit;
  logic             f_cancel;
  logic             f_stored;
  logic             f_region;
  logic             f_full;
  logic             f_want;
  logic             f_to_read;
  logic [LINE_BITS-1:0] line_tap;
  logic             line_valid;
  logic             line_end;
  logic             line_abort;
  logic [31:0]      line_word;
  logic             f_out_valid;
  logic             f_out_end;
  logic             f_out_abort;

  // Payload outputs
  logic [PORTS-1:0] abort_now;
  logic [31:0]      read_word;
  logic [PORTS-1:0] line_mine;
  logic [PORTS-1:0] read_mine;
  logic [PORTS-1:0] beat_valid;
  logic [PORTS-1:0] beat_end;
  logic [PORTS-1:0] beat_abort;
  logic [PORTS-1:0] beat_line;
  logic [31:0]      line_word_q;
  logic [31:0]      read_word_q;

  // Credits
  logic [2:0] cred_held;
  logic [4:0] free_count;
  logic [4:0] cred_need;
  logic [3:0] cred_sum;

  // Classify the port states
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      in_u0[p]    = port_state[p] == LS_U0;
      in_rec[p]   = port_state[p] == LS_RECOVERY;
      in_sleep[p] = port_state[p] == LS_U1 || port_state[p] == LS_U2;
      in_u3[p]    = port_state[p] == LS_U3;
      lost[p]     = !(in_u0[p] || in_rec[p] || in_sleep[p] || in_u3[p]);
      hready[p]   = tx_hready[p];
      rtreq[p]    = rt_req[p];
      dreq[p]     = tx_dreq[p];
      flush[p]    = tx_flush[p];
    end
  end

  assign rt_rise = rtreq & ~rt_prev;

  // Capture DW0 to DW2
  assign rx_hdr = {dw2, dw1, dw0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dw0 <= 32'd0;
      dw1 <= 32'd0;
      dw2 <= 32'd0;
    end else if (rx_hvalid) begin
      case (rx_hidx)
        2'd0:    dw0 <= rx_hword;
        2'd1:    dw1 <= rx_hword;
        2'd2:    dw2 <= rx_hword;
        default: ;
      endcase
    end
  end

  // Select the hop at the hub depth
  always_comb begin
    case (hub_depth)
      3'd0:    hop = dw0[8:5];
      3'd1:    hop = dw0[12:9];
      3'd2:    hop = dw0[16:13];
      3'd3:    hop = dw0[20:17];
      3'd4:    hop = dw0[24:21];
      default: hop = 4'hF;
    endcase

    dest_next = DEST_DROP;
    if (dw0[4:0] == TYPE_ITP) begin
      dest_next = DEST_ITP;
    end else if (dw0[4:0] == TYPE_TP || dw0[4:0] == TYPE_DP) begin
      if (!depth_valid || hop == 4'd0) begin
        dest_next = DEST_HUB;
      end else if (hop <= 4'd4) begin
        dest_next = DEST_PORT;
      end
    end
  end

  // Decode in the cycle after DW0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_dest <= DEST_DROP;
      dec_port <= 2'd0;
      dec_data <= 1'b0;
    end else if (rx_hvalid && rx_hidx == 2'd1) begin
      dec_dest <= dest_next;
      dec_port <= hop[1:0] - 2'd1;
      dec_data <= dw0[4:0] == TYPE_DP;
    end
  end

  // Slot is free when it neither waits to be sent nor holds a deferred copy
  assign slot_free = ~(s_send | s_ret);

  // Find the lowest free slot and count the free ones
  always_comb begin
    free_any   = |slot_free;
    free_first = 4'd0;
    free_total = 5'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_first = 4'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      free_total = free_total + {4'd0, slot_free[s]};
    end
  end

  // Mark slots whose send reads a stored payload, and the region it uses
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic hit0;
      logic hit1;
      hit0        = rg_used[0] && rg_link[0] && rg_slot[0] == 4'(s);
      hit1        = rg_used[1] && rg_link[1] && rg_slot[1] == 4'(s);
      s_read[s]   = s_data[s] && !s_dfr[s] && (hit0 || hit1);
      s_region[s] = hit1;
    end
  end

  // Release slots on acknowledgement, flush or port loss
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ack_hit[s] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (tx_acked[p] && tx_acktag[p] == {1'b0, 4'(s)}) begin
          ack_hit[s] = 1'b1;
        end
      end
      slot_rel[s] = s_send[s] && (lost[s_port[s]] || (s_sent[s] && (flush[s_port[s]] || ack_hit[s])));
    end
  end

  // Reserve the slot for the first store write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_slot_ok <= 1'b0;
      hdr_slot    <= 4'd0;
    end else if (rx_hvalid && rx_hidx == 2'd3) begin
      hdr_slot_ok <= free_any;
      hdr_slot    <= free_first;
    end
  end

  // Decide at the check result (cycle 8)
  // A data header for a port that the read stream serves waits in the store,
  // because that port's link would ask for the payload too late for the line.
  assign hdr_in      = rx_hend && rx_hgood;
  assign to_port     = hdr_in && dec_dest == DEST_PORT && hdr_slot_ok;
  assign take_send   = to_port && (in_u0[dec_port] || in_rec[dec_port] || in_sleep[dec_port]);
  assign take_ret    = to_port && (in_sleep[dec_port] || in_u3[dec_port]);
  assign take_store  = take_send && dec_data && !in_sleep[dec_port];
  assign take_direct = take_send && in_u0[dec_port] && !q_busy[dec_port]
                       && (!dec_data || (f_state == FS_IDLE && !(rs_state != RS_IDLE && rs_port == dec_port)));

  // Open a payload region for every payload that may be sent later
  assign db_wr_start = take_store;

  // Register the decision for the commit (cycle 9)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_valid    <= 1'b0;
      cm_valid_d  <= 1'b0;
      cm_send     <= 1'b0;
      cm_ret      <= 1'b0;
      cm_dfr      <= 1'b0;
      cm_direct   <= 1'b0;
      cm_hub      <= 1'b0;
      cm_itp      <= 1'b0;
      cm_itp_mask <= '0;
      cm_port     <= 2'd0;
      cm_slot     <= 4'd0;
      cm_data     <= 1'b0;
      cm_stored   <= 1'b0;
      cm_region   <= 1'b0;
      port_wake   <= '0;
      ev_deferred <= '0;
    end else begin
      cm_valid    <= hdr_in;
      cm_valid_d  <= cm_valid;
      cm_send     <= take_send;
      cm_ret      <= take_ret;
      cm_dfr      <= take_send && in_sleep[dec_port];
      cm_direct   <= take_direct;
      cm_hub      <= hdr_in && dec_dest == DEST_HUB;
      cm_itp      <= hdr_in && dec_dest == DEST_ITP;
      cm_itp_mask <= in_u0;
      cm_port     <= dec_port;
      cm_slot     <= hdr_slot;
      cm_data     <= dec_data;
      cm_stored   <= take_store && db_wr_ok;
      cm_region   <= db_wr_region;
      port_wake   <= '0;
      ev_deferred <= '0;
      if (take_send && in_sleep[dec_port]) begin
        port_wake[dec_port] <= 1'b1;
      end
      if (take_ret) begin
        ev_deferred[dec_port] <= 1'b1;
      end
    end
  end

  // Launch the header straight from the capture registers
  assign cm_launch = cm_direct || cm_itp;

  // Offer launches and timestamps to ports whose rt_req is low
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      new_hv[p]  = offer_new[p] && !rtreq[p];
      new_acc[p] = new_hv[p] && hready[p];
      cm_acc[p]  = cm_launch && new_acc[p];
      itp_acc[p] = !cm_launch && new_acc[p];
    end
  end

  // A port lost in the commit cycle itself is cleaned up one cycle later by
  // the release, which keeps the port state off the queue write path.
  assign direct_acc = cm_direct && |new_acc;
  assign cm_alloc   = cm_send;

  // Hub endpoint
  assign hep_hvalid  = cm_hub;
  assign hep_hdr     = rx_hdr;
  assign hep_hdata   = cm_data;
  assign hep_dvalid  = rx_dvalid && pay_hub;
  assign hep_dword   = rx_dword;
  assign hep_dend    = rx_dend && pay_hub;
  assign hep_dcrc_ok = rx_dcrc_ok;
  assign hep_dabort  = rx_dabort;

  // Release a region nobody owns or uses
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rel_ok[r] = rg_used[r] && !rg_link[r]
                  && !(wr_on && wr_sel == 1'(r))
                  && !(rs_state != RS_IDLE && rs_region == 1'(r))
                  && !(cm_stored && cm_region == 1'(r));
    end
  end

  assign db_rel        = |rel_ok;
  assign db_rel_region = !rel_ok[0];

  // Write the payload as it arrives
  assign db_wr_valid = rx_dvalid && wr_on;
  assign db_wr_word  = rx_dword;
  assign db_wr_end   = rx_dend && wr_on;
  assign db_wr_crc   = rx_dcrc;
  assign db_wr_abort = rx_dabort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        rg_used[r] <= 1'b0;
        rg_link[r] <= 1'b0;
        rg_slot[r] <= 4'd0;
      end
      wr_on    <= 1'b0;
      wr_sel   <= 1'b0;
      wr_words <= 3'd0;
      pay_hub  <= 1'b0;
    end else begin
      // Follow the write stream
      if (wr_on && rx_dvalid && !wr_words[2]) begin
        wr_words <= wr_words + 3'd1;
      end
      if (rx_dend) begin
        wr_on   <= 1'b0;
        pay_hub <= 1'b0;
      end

      // Open a region at the check result
      if (take_store && db_wr_ok) begin
        rg_used[db_wr_region] <= 1'b1;
        rg_link[db_wr_region] <= 1'b0;
        rg_slot[db_wr_region] <= hdr_slot;
        wr_on    <= 1'b1;
        wr_sel   <= db_wr_region;
        wr_words <= 3'd0;
      end
      if (hdr_in && dec_dest == DEST_HUB && dec_data) begin
        pay_hub <= 1'b1;
      end

      // Drop the owner when its slot is released
      for (int r = 0; r < 2; r++) begin
        if (rg_link[r] && !s_send[rg_slot[r]]) begin
          rg_link[r] <= 1'b0;
        end
      end

      // Give the region to the slot at commit
      if (cm_stored && cm_alloc) begin
        rg_link[cm_region] <= 1'b1;
      end

      // Free an orphaned region
      if (db_rel) begin
        rg_used[db_rel_region] <= 1'b0;
      end
    end
  end

  // Per-port queues of waiting slots, linked through s_next
  assign enq = cm_alloc && !direct_acc;
  assign deq = pr_acc && !pr_retry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        q_head[p] <= 4'd0;
        q_tail[p] <= 4'd0;
        q_busy[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (lost[p]) begin
          q_busy[p] <= 1'b0;
        end else if (enq && cm_port == 2'(p)) begin
          q_tail[p] <= cm_slot;
          q_busy[p] <= 1'b1;
          if (!q_busy[p]) begin
            q_head[p] <= cm_slot;
          end
        end else if (deq && pr_port == 2'(p)) begin
          if (q_head[p] == q_tail[p]) begin
            q_busy[p] <= 1'b0;
          end else begin
            q_head[p] <= s_next[pr_slot];
          end
        end
      end
    end
  end

  // Header writes in cycles 8 and 9 take the store port first
  assign st_first  = rx_hvalid && rx_hidx == 2'd3 && free_any;
  assign st_second = hs_wen && !hs_addr[0];
  assign st_pres   = pr_state == PR_READ && !pr_issue[1];
  assign st_dfr    = dl_busy && !dl_issue[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_men  <= 1'b0;
      hs_wen  <= 1'b0;
      hs_ren  <= 1'b0;
      hs_addr <= 6'd0;
      hs_dest <= 1'b0;
      hs_high <= 1'b0;
      rq1     <= 3'd0;
      rq2     <= 3'd0;
    end else begin
      hs_men <= st_first || st_second || st_pres || st_dfr;
      hs_wen <= st_first || st_second;
      hs_ren <= !st_first && !st_second && (st_pres || st_dfr);
      if (st_first) begin
        hs_addr <= {1'b0, free_first, 1'b0};
      end else if (st_second) begin
        hs_addr <= {hs_addr[5:1], 1'b1};
      end else if (st_pres) begin
        hs_addr <= {1'b0, pr_tag[3:0], !pr_issue[0]};
        hs_dest <= 1'b0;
        hs_high <= !pr_issue[0];
      end else if (st_dfr) begin
        hs_addr <= {1'b0, dl_slot, dl_issue[0]};
        hs_dest <= 1'b1;
        hs_high <= dl_issue[0];
      end
      rq1 <= {hs_ren, hs_dest, hs_high};
      rq2 <= rq1;
    end
  end

  // Row 2s holds DW1 and DW0, row 2s+1 holds DW2 with a zero upper half
  assign hs_din = hs_addr[0] ? {32'd0, dw2} : {dw1, dw0};

  // Return deferred copies to the merge
  assign dl_done = rq2[2] && rq2[1] && rq2[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_busy   <= 1'b0;
      dl_issue  <= 2'd0;
      dl_slot   <= 4'd0;
      dfr_valid <= 1'b0;
      dfr_hdr   <= 96'd0;
    end else begin
      // Scan the slots for a copy still to return
      if (!dl_busy && !dfr_valid) begin
        if (s_ret[dl_slot]) begin
          dl_busy  <= 1'b1;
          dl_issue <= 2'd0;
        end else begin
          dl_slot <= dl_slot + 4'd1;
        end
      end

      if (st_dfr && !st_first && !st_second && !st_pres) begin
        dl_issue <= dl_issue + 2'd1;
      end

      // Load the copy from the store
      if (rq2[2] && rq2[1]) begin
        if (rq2[0]) begin
          dfr_hdr[95:64] <= hs_dout[31:0];
          dfr_valid      <= 1'b1;
          dl_busy        <= 1'b0;
          dl_slot        <= dl_slot + 4'd1;
        end else begin
          dfr_hdr[63:0] <= hs_dout;
        end
      end

      if (dfr_valid && dfr_take) begin
        dfr_valid <= 1'b0;
      end
    end
  end

  // Update the slot table
  assign pr_sent = pr_acc && !pr_retry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_send <= '0;
      s_sent <= '0;
      s_ret  <= '0;
      s_data <= '0;
      s_dfr  <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        s_port[s] <= 2'd0;
        s_next[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_rel[s]) begin
          s_send[s] <= 1'b0;
          s_sent[s] <= 1'b0;
        end
      end

      if (pr_sent) begin
        s_sent[pr_slot] <= 1'b1;
      end

      if (dl_done) begin
        s_ret[dl_slot] <= 1'b0;
      end

      // Fill the slot at commit
      if (cm_send || cm_ret) begin
        s_port[cm_slot] <= cm_port;
        s_data[cm_slot] <= cm_data;
        s_dfr[cm_slot]  <= cm_dfr;
      end
      if (cm_alloc) begin
        s_send[cm_slot] <= 1'b1;
        s_sent[cm_slot] <= direct_acc;
      end
      if (cm_ret) begin
        s_ret[cm_slot] <= 1'b1;
      end

      // Link the slot behind the port's last waiting one
      if (enq && q_busy[cm_port]) begin
        s_next[q_tail[cm_port]] <= cm_slot;
      end
    end
  end

  // Hold the timestamp for ports that could not take it at commit
  assign itp_any = |itp_offer;

  always_comb begin
    if (cm_itp) begin
      itp_pend_next = cm_itp_mask & ~cm_acc;
    end else begin
      itp_pend_next = itp_pend & ~itp_acc;
    end
    itp_pend_next = itp_pend_next & in_u0;

    // Offer it one cycle later to a port that is ready and not being served
    for (int p = 0; p < PORTS; p++) begin
      itp_offer_next[p] = itp_pend_next[p] && hready[p] && !rtreq[p]
                          && !(pr_state != PR_IDLE && pr_port == 2'(p))
                          && !(pick && scan == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      itp_hdr   <= 96'd0;
      itp_pend  <= '0;
      itp_offer <= '0;
    end else begin
      if (cm_itp) begin
        itp_hdr <= rx_hdr;
      end
      itp_pend  <= itp_pend_next;
      itp_offer <= itp_offer_next;
    end
  end

  // Look at one port per cycle for a stored header to present
  // The resend tag and the queue head are looked up side by side, so that
  // the link's rt_req only chooses between the two results.
  always_comb begin
    logic [4:0] retry_tag;
    logic [3:0] head_slot;
    retry_tag  = rt_tag[scan];
    head_slot  = q_head[scan];
    pick_retry = rtreq[scan] && hready[scan] && in_u0[scan];
    pick_new   = !rtreq[scan] && hready[scan] && in_u0[scan] && q_busy[scan] && !itp_offer[scan];
    pick_tag   = rtreq[scan] ? retry_tag : {1'b0, head_slot};
    pick_itp   = rtreq[scan] && retry_tag[4];
    pick_slot  = pick_tag[3:0];

    // A stored payload needs the read stream, and a payload still arriving
    // needs two rows in the buffer so that the read never passes the write.
    if (rtreq[scan]) begin
      pick_region = s_region[retry_tag[3:0]];
      pick_read   = !retry_tag[4] && s_read[retry_tag[3:0]];
    end else begin
      pick_region = s_region[head_slot];
      pick_read   = s_read[head_slot];
    end
    pick_read_ok = rs_state == RS_IDLE && !db_rd_busy && !f_want
                   && (!(wr_on && wr_sel == pick_region) || wr_words[2]);
    pick         = pr_state == PR_IDLE && (pick_retry || pick_new) && (!pick_read || pick_read_ok);
  end

  // Present the header in the cycle its DW1 and DW0 row leaves the wrapper
  // The wrapper register holds a row for that one cycle only, so a header
  // that meets a launch or a timestamp on the bus reads the row again.
  assign pr_slot    = pr_tag[3:0];
  assign pr_low     = rq2[2] && !rq2[1] && !rq2[0];
  assign pr_present = pr_state == PR_SHOW || (pr_state == PR_READ && pr_low);
  assign bus_busy   = cm_valid || itp_any;

  // Gate the presentation with the link's own state, rt_req and rt_tag
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pr_ok[p] = pr_retry ? (rtreq[p] && rt_tag[p] == pr_tag) : !rtreq[p];
      pr_hv[p] = offer_pr[p] && in_u0[p] && pr_ok[p];
    end
  end

  assign pr_acc  = |(pr_hv & hready);
  assign pr_drop = pr_present && !bus_busy && !pr_acc;

  always_comb begin
    pr_state_next = pr_state;
    pr_port_next  = pr_port;
    if (pr_state == PR_IDLE) begin
      if (pick) begin
        pr_state_next = pick_itp ? PR_SHOW : PR_READ;
        pr_port_next  = scan;
      end
    end else if (pr_acc || pr_drop) begin
      pr_state_next = PR_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_state <= PR_IDLE;
      pr_port  <= 2'd0;
      pr_tag   <= 5'd0;
      pr_issue <= 2'd0;
      pr_retry <= 1'b0;
      pr_itp   <= 1'b0;
      pr_data  <= 1'b0;
      pr_dfr   <= 1'b0;
      pr_dw2   <= 32'd0;
      scan     <= 2'd0;
    end else begin
      pr_state <= pr_state_next;
      pr_port  <= pr_port_next;
      case (pr_state)
        PR_IDLE: begin
          scan <= scan + 2'd1;
          if (pick) begin
            pr_tag   <= pick_itp ? TAG_ITP : pick_tag;
            pr_issue <= 2'd0;
            pr_retry <= pick_retry;
            pr_itp   <= pick_itp;
            pr_data  <= !pick_itp && s_data[pick_slot];
            pr_dfr   <= !pick_itp && s_dfr[pick_slot];
          end
        end
        PR_READ: begin
          if (st_pres && !st_first && !st_second) begin
            pr_issue <= pr_issue + 2'd1;
          end
          if (!pr_acc && !pr_drop && pr_present) begin
            pr_issue <= 2'd1;
          end
        end
        default: ;
      endcase

      // Keep DW2 from the first row read
      if (rq2[2] && !rq2[1] && rq2[0]) begin
        pr_dw2 <= hs_dout[31:0];
      end
    end
  end

  // Register next cycle's offers, one per port
  // The links take tx_hvalid into their resend record and training timers
  // in the same cycle, so each offer leaves from a flip-flop and only the
  // port's own state, rt_req and rt_tag are gated in on the way out. The
  // flip-flops hold what the commit registers, the timestamp offers and the
  // reader state give in that cycle, so the offers are as before.
  assign itp_now = hdr_in && dec_dest == DEST_ITP;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      offer_new_next[p] = (take_direct && dec_port == 2'(p)) || (itp_now && in_u0[p])
                          || (itp_offer_next[p] && !take_direct && !itp_now);
      offer_pr_next[p]  = pr_port_next == 2'(p) && !hdr_in && !(|itp_offer_next)
                          && (pr_state_next == PR_SHOW || (pr_state_next == PR_READ && rq1 == 3'b100));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_new <= '0;
      offer_pr  <= '0;
    end else begin
      offer_new <= offer_new_next;
      offer_pr  <= offer_pr_next;
    end
  end

  // Drive one header bus shared by the four ports
  always_comb begin
    if (cm_launch) begin
      hdr_bus    = rx_hdr;
      tag_bus    = cm_itp ? TAG_ITP : {1'b0, cm_slot};
      flags_bus  = 2'b00;
      hdata_bus  = cm_direct && cm_data;
      hretry_bus = 1'b0;
    end else if (itp_any) begin
      hdr_bus    = itp_hdr;
      tag_bus    = TAG_ITP;
      flags_bus  = 2'b01;
      hdata_bus  = 1'b0;
      hretry_bus = 1'b0;
    end else begin
      hdr_bus    = pr_itp ? itp_hdr : {pr_dw2, hs_dout};
      tag_bus    = pr_tag;
      flags_bus  = {pr_dfr, 1'b1};
      hdata_bus  = pr_data;
      hretry_bus = pr_retry;
    end

    for (int p = 0; p < PORTS; p++) begin
      tx_hvalid[p] = new_hv[p] || pr_hv[p];
      tx_hdr[p]    = hdr_bus;
      tx_htag[p]   = tag_bus;
      tx_hflags[p] = flags_bus;
      tx_hdata[p]  = hdata_bus;
      tx_hretry[p] = hretry_bus;
    end
  end

  // Start the read stream on the link's payload request
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rs_hit[p] = dreq[p] && rs_state == RS_ARMED && rs_port == 2'(p)
                  && tx_dtag[p] == {1'b0, rs_slot};
    end
  end

  // Give up an armed read when the link can no longer ask for it
  assign rs_cancel = !in_u0[rs_port] || flush[rs_port] || rt_rise[rs_port] || !s_send[rs_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_state     <= RS_IDLE;
      rs_port      <= 2'd0;
      rs_slot      <= 4'd0;
      rs_region    <= 1'b0;
      db_rd_start  <= 1'b0;
      db_rd_region <= 1'b0;
    end else begin
      db_rd_start <= 1'b0;
      case (rs_state)
        RS_IDLE: begin
          if (f_to_read) begin
            rs_state     <= RS_RUN;
            rs_port      <= f_port;
            rs_slot      <= f_slot;
            rs_region    <= f_region;
            db_rd_start  <= 1'b1;
            db_rd_region <= f_region;
          end else if (pick && pick_read) begin
            rs_state  <= RS_HELD;
            rs_port   <= scan;
            rs_slot   <= pick_slot;
            rs_region <= pick_region;
          end
        end
        RS_HELD: begin
          if (pr_acc) begin
            rs_state <= RS_ARMED;
          end else if (pr_drop) begin
            rs_state <= RS_IDLE;
          end
        end
        RS_ARMED: begin
          if (|rs_hit) begin
            rs_state     <= RS_RUN;
            db_rd_start  <= 1'b1;
            db_rd_region <= rs_region;
          end else if (rs_cancel) begin
            rs_state <= RS_IDLE;
          end
        end
        default: begin
          if (db_rd_end) begin
            rs_state <= RS_IDLE;
          end
        end
      endcase
    end
  end

  // Direct payload stream through the elastic line
  assign f_arm  = take_direct && dec_data;
  assign f_take = f_state != FS_IDLE && !f_in_end;
  assign f_run  = f_state == FS_RUN;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      f_hit[p] = dreq[p] && f_state == FS_ARMED && f_port == 2'(p)
                 && tx_dtag[p] == {1'b0, f_slot};
    end
  end

  assign f_cancel = !in_u0[f_port] || flush[f_port] || rt_rise[f_port] || !s_send[f_slot];

  // Serve a stream that outgrew the line from its region when the read
  // stream is free, which covers a link that starts the header late.
  always_comb begin
    f_stored = 1'b0;
    f_region = 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (rg_used[r] && rg_link[r] && rg_slot[r] == f_slot) begin
        f_stored = 1'b1;
        f_region = 1'(r);
      end
    end
  end

  // The first beat must reach the link within 12 cycles of its request and a
  // region read gives it five cycles after the decision, so the line waits at
  // most six cycles for the read stream before it sends an abort. That keeps
  // one cycle in hand.
  assign f_full    = f_broken || (f_seen && f_age == LINE_LAST);
  assign f_want    = f_state == FS_ARMED && f_stored && ((|f_hit && f_full) || f_pulled);
  assign f_to_read = f_want && rs_state == RS_IDLE && !db_rd_busy;

  sshub_route_elastic #(
    .PW (LINE_BITS)
  ) u_elastic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (f_take && rx_dvalid),
    .in_end    (f_take && rx_dend),
    .in_abort  (rx_dabort),
    .in_word   (rx_dend ? rx_dcrc : rx_dword),
    .tap       (f_tap),
    .out_tap   (line_tap),
    .out_valid (line_valid),
    .out_end   (line_end),
    .out_abort (line_abort),
    .out_word  (line_word)
  );

  // Cut a stream that outgrew the line with an abort end beat
  assign f_out_valid = f_run && !f_broken && line_valid;
  assign f_out_end   = f_run && (f_broken || line_end);
  assign f_out_abort = f_run && (f_broken || (line_end && line_abort));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_state  <= FS_IDLE;
      f_port   <= 2'd0;
      f_slot   <= 4'd0;
      f_in_end <= 1'b0;
      f_seen   <= 1'b0;
      f_age    <= '0;
      f_tap    <= '0;
      f_broken <= 1'b0;
      f_pulled <= 1'b0;
      f_wait   <= 3'd0;
    end else begin
      if (f_take && rx_dend) begin
        f_in_end <= 1'b1;
      end

      case (f_state)
        FS_IDLE: begin
          if (f_arm) begin
            f_state  <= FS_ARMED;
            f_port   <= dec_port;
            f_slot   <= hdr_slot;
            f_in_end <= 1'b0;
            f_seen   <= 1'b0;
            f_broken <= 1'b0;
            f_pulled <= 1'b0;
            f_wait   <= 3'd0;
          end
        end
        FS_ARMED: begin
          // Follow the first beat down the line
          if (f_seen) begin
            f_age <= f_age + 1'b1;
            if (f_age == LINE_LAST) begin
              f_broken <= 1'b1;
            end
          end else if (f_take && (rx_dvalid || rx_dend)) begin
            f_seen <= 1'b1;
            f_age  <= '0;
          end

          // Read the stage where the first beat will be next cycle
          if (cm_direct && cm_data) begin
            if (!direct_acc) begin
              f_state <= FS_IDLE;
            end
          end else if (f_to_read) begin
            f_state <= FS_IDLE;
          end else if (f_pulled) begin
            f_wait <= f_wait + 3'd1;
            if (f_wait == 3'd5 || !f_stored) begin
              f_state <= FS_RUN;
            end
          end else if (|f_hit && f_want) begin
            f_pulled <= 1'b1;
            f_broken <= 1'b1;
          end else if (|f_hit) begin
            f_state <= FS_RUN;
            f_tap   <= f_seen ? f_age + 1'b1 : '0;
          end else if (f_cancel) begin
            f_state <= FS_IDLE;
          end
        end
        default: begin
          f_tap <= line_tap;
          if (f_out_end) begin
            f_state <= FS_IDLE;
          end
        end
      endcase
    end
  end

  // Answer a payload request with no payload behind it by an abort end beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_now <= '0;
      rt_prev   <= '0;
    end else begin
      abort_now <= dreq & ~rs_hit & ~f_hit;
      rt_prev   <= rtreq;
    end
  end

  assign read_word = db_rd_end ? db_rd_crc : db_rd_word;

  // Register the payload beats for the links
  // The link decodes a beat into its framing and scrambler in the same cycle,
  // so the line tap and the read stream mux would leave it too little time.
  // The register costs one cycle of the 12 that the link waits for a first beat.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      line_mine[p] = f_run && f_port == 2'(p);
      read_mine[p] = rs_state == RS_RUN && rs_port == 2'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= '0;
      beat_end    <= '0;
      beat_abort  <= '0;
      beat_line   <= '0;
      line_word_q <= 32'd0;
      read_word_q <= 32'd0;
    end else begin
      beat_valid  <= (line_mine & {PORTS{f_out_valid}}) | (read_mine & {PORTS{db_rd_valid}});
      beat_end    <= (line_mine & {PORTS{f_out_end}}) | (read_mine & {PORTS{db_rd_end}});
      beat_abort  <= (line_mine & {PORTS{f_out_abort}}) | (read_mine & {PORTS{db_rd_end && db_rd_abort}});
      beat_line   <= line_mine;
      line_word_q <= line_word;
      read_word_q <= read_word;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      tx_dvalid[p] = beat_valid[p];
      tx_dend[p]   = beat_end[p] || abort_now[p];
      tx_dabort[p] = beat_abort[p] || abort_now[p];
      tx_dword[p]  = beat_line[p] ? line_word_q : read_word_q;
      tx_dcrc[p]   = tx_dword[p];
    end
  end

  // Count the credits the host holds
  // A header between its check result and the registered free count is
  // counted as holding a slot for two cycles.
  assign cred_need  = {2'd0, cred_held} + {4'd0, cm_valid || cm_valid_d};
  assign cred_grant = !cred_adv && cred_held < 3'd4 && cred_need < free_count
                      && {1'b0, cred_held} < {2'd0, db_free_regions} + 4'd2;
  assign cred_sum   = {1'b0, cred_held} + {3'd0, cred_grant};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cred_held  <= 3'd0;
      free_count <= 5'd0;
    end else begin
      free_count <= free_total;
      if (cred_adv) begin
        cred_held <= 3'd0;
      end else if (hdr_in && cred_sum != 4'd0) begin
        cred_held <= 3'(cred_sum - 4'd1);
      end else begin
        cred_held <= 3'(cred_sum);
      end
    end
  end

endmodule

// Link commands, credits and header acknowledgement
module sshub_link_lcmd
  import sshub_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Link state
  input  logic            in_u0,
  input  logic            u0_next,
  input  logic            u0_entry,
  input  logic            renumber,
  input  logic            fc_active,
  input  logic            fc_start,
  input  logic            flush,

  // Receive path
  input  logic            lc_valid,
  input  logic [3:0]      lc_class,
  input  logic [2:0]      lc_info,
  input  logic            hdr_accepted,
  input  logic            lbad_req,
  input  logic [2:0]      expect_seq,

  // Power management commands
  input  logic            pm_ini_req,
  input  logic [3:0]      pm_ini_class,
  input  logic            pm_ans_req,
  input  logic [3:0]      pm_ans_class,
  input  logic            pm_block,

  // Transmit path
  input  logic            hdr_busy,
  input  logic            hdr_busy_stay,
  input  logic            payload_busy,
  input  logic            cmd_take,
  output logic            cmd_valid,
  output logic [10:0]     cmd_code,
  output logic            hdr_accept,
  output logic [2:0]      hdr_seq,
  output logic            hdr_drop,
  output logic            hdr_block,

  // Upper layer
  input  logic            tx_hvalid,
  input  logic [TAGW-1:0] tx_htag,
  input  logic            tx_hretry,
  output logic            tx_hready,
  output logic            rt_req,
  output logic [TAGW-1:0] rt_tag,
  output logic            tx_acked,
  output logic [TAGW-1:0] tx_acktag,
  input  logic            cred_grant,

  // LTSSM
  output logic            quiet,
  output logic            recover,

  // Events
  output logic            ev_lbad_rx,
  output logic            ev_no_credit
);

  // Unacknowledged headers, oldest at head, in sequence order
  logic [TAGW-1:0] tags [4];
  logic [3:0]      need_credit;
  logic [1:0]      head;
  logic [2:0]      count;
  logic [2:0]      head_seq;
  logic            resend;
  logic [2:0]      resend_offset;
  logic [2:0]      retire;
  logic            adv_wait;
  logic            lrty_pend;
  logic [9:0]      ack_timer;

  // Credits held, and link commands waiting to go out
  logic [2:0]      credits;
  logic [1:0]      credit_index;
  logic            lbad_pend;
  logic [2:0]      lgood_pend;
  logic [2:0]      lgood_seq;
  logic [2:0]      lcrd_pend;
  logic [1:0]      lcrd_index;
  logic            ans_pend;
  logic [3:0]      ans_class;
  logic            ini_pend;
  logic [3:0]      ini_class;

  // Decode received commands
  logic       got_lgood;
  logic       got_lcrd;
  logic       got_lbad;
  logic       advert;
  logic       ack_ok;
  logic       credit_ok;
  logic [2:0] advert_span;

  assign got_lgood   = fc_active && lc_valid && lc_class == LC_LGOOD;
  assign got_lcrd    = fc_active && lc_valid && lc_class == LC_LCRD;
  assign got_lbad    = fc_active && lc_valid && lc_class == LC_LBAD;
  assign advert      = got_lgood && adv_wait;
  assign ack_ok      = count != 3'd0 && lc_info == head_seq;
  assign credit_ok   = lc_info == {1'b0, credit_index} && credits != 3'd4;
  assign advert_span = lc_info + 3'd1 - head_seq;

  // Pick the next link command
  logic take_lrty;
  logic take_lbad;
  logic take_ans;
  logic take_lgood;
  logic take_lcrd;
  logic take_ini;

  always_comb begin
    // Nothing goes out in the U0 entry cycle, where the counts still hold
    // what was left over from before
    cmd_valid  = in_u0 && !u0_entry && (lrty_pend || lbad_pend || ans_pend || lgood_pend != 3'd0 || lcrd_pend != 3'd0 || ini_pend);
    take_lrty  = 1'b0;
    take_lbad  = 1'b0;
    take_ans   = 1'b0;
    take_lgood = 1'b0;
    take_lcrd  = 1'b0;
    take_ini   = 1'b0;
    if (lrty_pend) begin
      cmd_code  = {LC_LRTY, 7'd0};
      take_lrty = cmd_take;
    end else if (lbad_pend) begin
      cmd_code  = {LC_LBAD, 7'd0};
      take_lbad = cmd_take;
    end else if (ans_pend) begin
      cmd_code = {ans_class, 7'd0};
      take_ans = cmd_take;
    end else if (lgood_pend != 3'd0) begin
      cmd_code   = {LC_LGOOD, 4'd0, lgood_seq};
      take_lgood = cmd_take;
    end else if (lcrd_pend != 3'd0) begin
      cmd_code  = {LC_LCRD, 5'd0, lcrd_index};
      take_lcrd = cmd_take;
    end else begin
      cmd_code = {ini_class, 7'd0};
      take_ini = cmd_take;
    end
  end

  // Header acceptance
  logic       accept_new;
  logic       accept_retry;
  logic [1:0] tail;
  logic [1:0] resend_index;
  logic       pop;

  assign hdr_accept   = tx_hvalid && tx_hready;
  assign accept_new   = hdr_accept && !tx_hretry;
  assign accept_retry = hdr_accept && tx_hretry;
  assign tail         = head + count[1:0];
  assign resend_index = head + resend_offset[1:0];
  assign hdr_seq      = tx_hretry ? head_seq + resend_offset : head_seq + count;
  assign pop          = retire != 3'd0 || (got_lgood && !adv_wait && ack_ok);
  assign hdr_drop     = got_lbad;
  assign hdr_block    = lrty_pend;

  // Next state of the retry queue
  logic [1:0] head_next;
  logic [2:0] head_seq_next;
  logic [2:0] retire_next;
  logic       adv_wait_next;
  logic       lrty_pend_next;
  logic       restart_resend;
  logic [2:0] count_stay;
  logic [2:0] offset_stay;
  logic [2:0] credits_stay;
  logic [3:0] need_stay;
  logic       resend_stay;
  logic       rt_stay;
  logic [2:0] count_next;
  logic [2:0] offset_sum;
  logic [2:0] resend_offset_next;
  logic [2:0] credits_next;
  logic [3:0] need_credit_next;
  logic       resend_next;
  logic       rt_req_next;
  logic       ready_next;
  logic       spend;

  assign spend = accept_new || (accept_retry && need_credit[resend_index]);

  always_comb begin
    // Changes that do not depend on this cycle's acceptance
    head_next      = head + {1'b0, pop};
    head_seq_next  = head_seq + {2'd0, pop};
    retire_next    = retire != 3'd0 ? retire - 3'd1 : 3'd0;
    adv_wait_next  = adv_wait;
    lrty_pend_next = lrty_pend && !take_lrty;
    restart_resend = 1'b0;
    if (advert) begin
      adv_wait_next  = 1'b0;
      retire_next    = advert_span <= count ? advert_span : 3'd0;
      restart_resend = 1'b1;
    end
    if (got_lbad) begin
      lrty_pend_next = 1'b1;
      restart_resend = 1'b1;
    end
    if (fc_start) begin
      adv_wait_next  = 1'b1;
      retire_next    = 3'd0;
      lrty_pend_next = 1'b0;
      if (renumber) begin
        head_seq_next = 3'd0;
      end
    end
    if (flush) begin
      retire_next    = 3'd0;
      lrty_pend_next = 1'b0;
    end

    // The queue if no header is accepted in this cycle
    count_stay   = flush ? 3'd0 : count - {2'd0, pop};
    offset_stay  = restart_resend ? 3'd0 : resend_offset - {2'd0, pop && resend_offset != 3'd0};
    credits_stay = fc_start ? 3'd0 : credits + {2'd0, got_lcrd && credit_ok};
    need_stay    = fc_start ? 4'hF : need_credit;
    resend_stay  = !fc_start && !flush && (resend || restart_resend) && (offset_stay < count_stay || retire_next != 3'd0);

    // The queue with this cycle's acceptance
    offset_sum         = resend_offset + {2'd0, accept_retry};
    count_next         = flush ? 3'd0 : count + {2'd0, accept_new} - {2'd0, pop};
    resend_offset_next = restart_resend ? 3'd0 : offset_sum - {2'd0, pop && offset_sum != 3'd0};
    credits_next       = fc_start ? 3'd0 : credits + {2'd0, got_lcrd && credit_ok} - {2'd0, spend};
    need_credit_next   = need_stay;
    if (accept_new) begin
      need_credit_next[tail] = 1'b0;
    end
    if (accept_retry) begin
      need_credit_next[resend_index] = 1'b0;
    end
    resend_next = !fc_start && !flush && (resend || restart_resend) && (resend_offset_next < count_next || retire_next != 3'd0);
    rt_req_next = u0_next && resend_next && resend_offset_next < count_next && retire_next == 3'd0 && !lrty_pend_next;

    // Ready for the next cycle. An acceptance now fills the holding
    // register, so the rest is worked out on the queue without it, which
    // keeps tx_hvalid out of the long paths. A resend is taken only once
    // rt_req and rt_tag have been seen for a cycle, so that a registered
    // upper layer never has a new header accepted in place of the one asked
    // for.
    rt_stay    = u0_next && resend_stay && offset_stay < count_stay && retire_next == 3'd0 && !lrty_pend_next;
    ready_next = !hdr_accept && in_u0 && u0_next && !flush && !hdr_busy_stay && !pm_block && !adv_wait_next
                 && !lrty_pend_next && retire_next == 3'd0;
    if (rt_stay) begin
      ready_next = ready_next && rt_req && resend_index == head_next + offset_stay[1:0]
                   && (!need_stay[resend_index] || credits_stay != 3'd0);
    end else begin
      ready_next = ready_next && !resend_stay && count_stay != 3'd4 && credits_stay != 3'd0;
    end
  end

  // Timer for the oldest unacknowledged header and for the advertisement.
  // Resends do not restart it: after a lost LGOOD and an LBAD, the resend of
  // a header the partner already holds is refused as out of sequence every
  // time, and only Recovery and its advertisement end the loop.
  logic timer_run;

  assign timer_run = in_u0 && (adv_wait || count != 3'd0);

  // Timer for a header waiting with no credit, so that a lost LCRD cannot
  // stop the link for good. A header counts as waiting from the first cycle
  // it is offered while no credit is held, because an upper layer may take
  // an offer back and wait for tx_hready before offering it again.
  logic        starved;
  logic [11:0] credit_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= 2'd0;
      count         <= 3'd0;
      head_seq      <= 3'd0;
      resend        <= 1'b0;
      resend_offset <= 3'd0;
      retire        <= 3'd0;
      adv_wait      <= 1'b0;
      lrty_pend     <= 1'b0;
      need_credit   <= 4'h0;
      credits       <= 3'd0;
      credit_index  <= 2'd0;
      tx_hready     <= 1'b0;
      rt_req        <= 1'b0;
      rt_tag        <= '0;
      tx_acked      <= 1'b0;
      tx_acktag     <= '0;
      ack_timer     <= '0;
      starved       <= 1'b0;
      credit_wait   <= '0;
      recover       <= 1'b0;
      ev_lbad_rx    <= 1'b0;
      ev_no_credit  <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        tags[i] <= '0;
      end
    end else begin
      head          <= head_next;
      count         <= count_next;
      head_seq      <= head_seq_next;
      resend        <= resend_next;
      resend_offset <= resend_offset_next;
      retire        <= retire_next;
      adv_wait      <= adv_wait_next;
      lrty_pend     <= lrty_pend_next;
      need_credit   <= need_credit_next;
      credits       <= credits_next;
      tx_hready     <= ready_next;
      rt_req        <= rt_req_next;
      rt_tag        <= tags[head_next + resend_offset_next[1:0]];
      if (accept_new) begin
        tags[tail] <= tx_htag;
      end
      if (fc_start) begin
        credit_index <= 2'd0;
      end else if (got_lcrd && credit_ok) begin
        credit_index <= credit_index + 2'd1;
      end
      tx_acked  <= pop && !flush;
      tx_acktag <= tags[head];
      if (!timer_run || pop || u0_entry) begin
        ack_timer <= '0;
      end else begin
        ack_timer <= ack_timer + 10'd1;
      end
      starved <= in_u0 && credits == 3'd0 && (starved || tx_hvalid);
      if (starved && credits == 3'd0) begin
        credit_wait <= credit_wait + 12'd1;
      end else begin
        credit_wait <= '0;
      end
      recover      <= (got_lgood && !adv_wait && !ack_ok) || (got_lcrd && !credit_ok) || (timer_run && ack_timer == 10'd1023)
                      || credit_wait == 12'd4095;
      ev_lbad_rx   <= got_lbad;
      ev_no_credit <= in_u0 && credits == 3'd0 && (starved || tx_hvalid);
    end
  end

  // Link commands waiting to go out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbad_pend  <= 1'b0;
      lgood_pend <= 3'd0;
      lgood_seq  <= 3'd0;
      lcrd_pend  <= 3'd0;
      lcrd_index <= 2'd0;
      ans_pend   <= 1'b0;
      ans_class  <= 4'd0;
      ini_pend   <= 1'b0;
      ini_class  <= 4'd0;
    end else begin
      if (u0_entry) begin
        lbad_pend  <= 1'b0;
        lgood_pend <= 3'd1;
        lgood_seq  <= renumber ? 3'd7 : expect_seq - 3'd1;
        lcrd_pend  <= 3'd0;
        lcrd_index <= 2'd0;
      end else begin
        if (lbad_req) begin
          lbad_pend <= 1'b1;
        end else if (take_lbad) begin
          lbad_pend <= 1'b0;
        end
        lgood_pend <= lgood_pend + {2'd0, hdr_accepted} - {2'd0, take_lgood};
        if (take_lgood) begin
          lgood_seq <= lgood_seq + 3'd1;
        end
        if (cred_grant && !take_lcrd && lcrd_pend != 3'd4) begin
          lcrd_pend <= lcrd_pend + 3'd1;
        end else if (take_lcrd && !cred_grant) begin
          lcrd_pend <= lcrd_pend - 3'd1;
        end
        if (take_lcrd) begin
          lcrd_index <= lcrd_index + 2'd1;
        end
      end
      if (!in_u0) begin
        ans_pend <= 1'b0;
        ini_pend <= 1'b0;
      end else begin
        if (pm_ans_req) begin
          ans_pend  <= 1'b1;
          ans_class <= pm_ans_class;
        end else if (take_ans) begin
          ans_pend <= 1'b0;
        end
        if (pm_ini_req) begin
          ini_pend  <= 1'b1;
          ini_class <= pm_ini_class;
        end else if (take_ini) begin
          ini_pend <= 1'b0;
        end
      end
    end
  end

  assign quiet = count == 3'd0 && !hdr_busy && !payload_busy && !tx_hvalid && !adv_wait && !resend && !lrty_pend
                 && !lbad_pend && lgood_pend == 3'd0;

endmodule

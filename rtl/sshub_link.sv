// Link layer
module sshub_link
  import sshub_pkg::*;
#(
  parameter bit UPSTREAM = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // PIPE transmit
  output logic [31:0]      tx_data,
  output logic [3:0]       tx_datak,
  output logic             tx_elecidle,
  output logic             tx_detectrx,
  output logic [1:0]       tx_lfps,
  output logic [1:0]       powerdown,

  // PIPE receive
  input  logic [31:0]      rx_data,
  input  logic [3:0]       rx_datak,
  input  logic             rx_valid,
  input  logic             rx_elecidle,
  input  logic [2:0]       rx_status,
  input  logic             phy_status,
  input  logic [1:0]       rx_lfps,

  // Port control
  input  logic             port_enable,
  input  logic             hot_reset_req,
  input  logic             warm_reset_req,
  input  logic             u3_req,
  input  logic             wake_req,
  input  logic             u1_enable,
  input  logic             u2_enable,
  input  logic [7:0]       u1_timeout,
  input  logic [7:0]       u2_timeout,
  output logic [3:0]       ltssm_state,
  output logic             link_reset,
  output logic [EVENTS-1:0] ev,

  // Received headers
  output logic             rx_hvalid,
  output logic [1:0]       rx_hidx,
  output logic [31:0]      rx_hword,
  output logic             rx_hend,
  output logic             rx_hgood,

  // Received payload
  output logic             rx_dvalid,
  output logic [31:0]      rx_dword,
  output logic             rx_dend,
  output logic [31:0]      rx_dcrc,
  output logic             rx_dcrc_ok,
  output logic             rx_dabort,

  // Credits given to the partner
  input  logic             cred_grant,
  output logic             cred_adv,

  // Headers to send
  input  logic             tx_hvalid,
  input  logic [95:0]      tx_hdr,
  input  logic [1:0]       tx_hflags,
  input  logic             tx_hdata,
  input  logic [TAGW-1:0]  tx_htag,
  input  logic             tx_hretry,
  output logic             tx_hready,
  output logic             rt_req,
  output logic [TAGW-1:0]  rt_tag,

  // Payload to send
  output logic             tx_dreq,
  output logic [TAGW-1:0]  tx_dtag,
  input  logic             tx_dvalid,
  input  logic [31:0]      tx_dword,
  input  logic             tx_dend,
  input  logic [31:0]      tx_dcrc,
  input  logic             tx_dabort,

  // Acknowledgements
  output logic             tx_acked,
  output logic [TAGW-1:0]  tx_acktag,
  output logic             tx_flush
);

  // Receive path
  logic [31:0] loop_data;
  logic [3:0]  loop_datak;
  logic        loop_elecidle;
  logic [1:0]  loop_lfps;
  logic        in_u0;
  logic        u0_next;
  logic        u0_entry;
  logic        renumber;
  logic        fc_active;
  logic        fc_start;
  logic        flush;
  logic        phy_status_q;
  logic [2:0]  rx_status_q;
  logic [1:0]  rx_lfps_q;
  logic        ts_valid;
  logic        ts_two;
  logic        ts_reset;
  logic        ts_break;
  logic        idle_word;
  logic        lc_valid;
  logic [3:0]  lc_class;
  logic [2:0]  lc_info;
  logic [2:0]  expect_seq;
  logic        lbad_req;
  logic        rx_activity;
  logic        ev_hdr_rx;
  logic        ev_hdr_err;
  logic        ev_crc_err;

  sshub_link_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rx_data       (rx_data),
    .rx_datak      (rx_datak),
    .rx_valid      (rx_valid),
    .rx_status     (rx_status),
    .phy_status    (phy_status),
    .rx_lfps       (rx_lfps),
    .loop_data     (loop_data),
    .loop_datak    (loop_datak),
    .loop_elecidle (loop_elecidle),
    .loop_lfps     (loop_lfps),
    .in_u0         (in_u0),
    .fc_active     (fc_active),
    .u0_entry      (u0_entry),
    .renumber      (renumber),
    .phy_status_q  (phy_status_q),
    .rx_status_q   (rx_status_q),
    .rx_lfps_q     (rx_lfps_q),
    .ts_valid      (ts_valid),
    .ts_two        (ts_two),
    .ts_reset      (ts_reset),
    .ts_break      (ts_break),
    .idle_word     (idle_word),
    .lc_valid      (lc_valid),
    .lc_class      (lc_class),
    .lc_info       (lc_info),
    .expect_seq    (expect_seq),
    .lbad_req      (lbad_req),
    .activity      (rx_activity),
    .ev_hdr_rx     (ev_hdr_rx),
    .ev_hdr_err    (ev_hdr_err),
    .ev_crc_err    (ev_crc_err),
    .rx_hvalid     (rx_hvalid),
    .rx_hidx       (rx_hidx),
    .rx_hword      (rx_hword),
    .rx_hend       (rx_hend),
    .rx_hgood      (rx_hgood),
    .rx_dvalid     (rx_dvalid),
    .rx_dword      (rx_dword),
    .rx_dend       (rx_dend),
    .rx_dcrc       (rx_dcrc),
    .rx_dcrc_ok    (rx_dcrc_ok),
    .rx_dabort     (rx_dabort)
  );

  // Transmit path
  logic        frame_u0;
  logic        frame_idle;
  logic        frame_ts;
  logic        frame_ts2;
  logic        frame_reset;
  logic        quiesce;
  logic        frame_free;
  logic        pipe_detectrx;
  logic [1:0]  pipe_lfps;
  logic [1:0]  pipe_powerdown;
  logic        hdr_accept;
  logic [2:0]  hdr_seq;
  logic        hdr_drop;
  logic        hdr_block;
  logic        hdr_busy;
  logic        hdr_busy_stay;
  logic        cmd_valid;
  logic [10:0] cmd_code;
  logic        cmd_take;
  logic        cmd_sent;
  logic [3:0]  cmd_sent_class;
  logic        payload_busy;
  logic        ts_sent;
  logic        ts_sent_two;
  logic        idle_sent;
  logic        tx_activity;
  logic        ev_hdr_tx;
  logic        ev_retry;
  logic        ev_word_tx;

  sshub_link_tx u_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tx_data        (tx_data),
    .tx_datak       (tx_datak),
    .tx_elecidle    (tx_elecidle),
    .tx_detectrx    (tx_detectrx),
    .tx_lfps        (tx_lfps),
    .powerdown      (powerdown),
    .loop_data      (loop_data),
    .loop_datak     (loop_datak),
    .loop_elecidle  (loop_elecidle),
    .loop_lfps      (loop_lfps),
    .frame_u0       (frame_u0),
    .frame_idle     (frame_idle),
    .frame_ts       (frame_ts),
    .frame_ts2      (frame_ts2),
    .frame_reset    (frame_reset),
    .quiesce        (quiesce),
    .pipe_detectrx  (pipe_detectrx),
    .pipe_lfps      (pipe_lfps),
    .pipe_powerdown (pipe_powerdown),
    .tx_hdr         (tx_hdr),
    .tx_hflags      (tx_hflags),
    .tx_hdata       (tx_hdata),
    .tx_htag        (tx_htag),
    .tx_hretry      (tx_hretry),
    .hdr_accept     (hdr_accept),
    .hdr_seq        (hdr_seq),
    .hdr_drop       (hdr_drop),
    .hdr_block      (hdr_block),
    .hdr_busy       (hdr_busy),
    .hdr_busy_stay  (hdr_busy_stay),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cmd_take       (cmd_take),
    .cmd_sent       (cmd_sent),
    .cmd_sent_class (cmd_sent_class),
    .tx_dreq        (tx_dreq),
    .tx_dtag        (tx_dtag),
    .tx_dvalid      (tx_dvalid),
    .tx_dword       (tx_dword),
    .tx_dend        (tx_dend),
    .tx_dcrc        (tx_dcrc),
    .tx_dabort      (tx_dabort),
    .payload_busy   (payload_busy),
    .frame_free     (frame_free),
    .ts_sent        (ts_sent),
    .ts_sent_two    (ts_sent_two),
    .idle_sent      (idle_sent),
    .activity       (tx_activity),
    .ev_hdr_tx      (ev_hdr_tx),
    .ev_retry       (ev_retry),
    .ev_word_tx     (ev_word_tx)
  );

  // Flow control
  logic       pm_ini_req;
  logic [3:0] pm_ini_class;
  logic       pm_ans_req;
  logic [3:0] pm_ans_class;
  logic       pm_block;
  logic       quiet;
  logic       recover;
  logic       ev_lbad_rx;
  logic       ev_no_credit;

  sshub_link_lcmd u_lcmd (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_u0         (in_u0),
    .u0_next       (u0_next),
    .u0_entry      (u0_entry),
    .renumber      (renumber),
    .fc_active     (fc_active),
    .fc_start      (fc_start),
    .flush         (flush),
    .lc_valid      (lc_valid),
    .lc_class      (lc_class),
    .lc_info       (lc_info),
    .hdr_accepted  (ev_hdr_rx),
    .lbad_req      (lbad_req),
    .expect_seq    (expect_seq),
    .pm_ini_req    (pm_ini_req),
    .pm_ini_class  (pm_ini_class),
    .pm_ans_req    (pm_ans_req),
    .pm_ans_class  (pm_ans_class),
    .pm_block      (pm_block),
    .hdr_busy      (hdr_busy),
    .hdr_busy_stay (hdr_busy_stay),
    .payload_busy  (payload_busy),
    .cmd_take      (cmd_take),
    .cmd_valid     (cmd_valid),
    .cmd_code      (cmd_code),
    .hdr_accept    (hdr_accept),
    .hdr_seq       (hdr_seq),
    .hdr_drop      (hdr_drop),
    .hdr_block     (hdr_block),
    .tx_hvalid     (tx_hvalid),
    .tx_htag       (tx_htag),
    .tx_hretry     (tx_hretry),
    .tx_hready     (tx_hready),
    .rt_req        (rt_req),
    .rt_tag        (rt_tag),
    .tx_acked      (tx_acked),
    .tx_acktag     (tx_acktag),
    .cred_grant    (cred_grant),
    .quiet         (quiet),
    .recover       (recover),
    .ev_lbad_rx    (ev_lbad_rx),
    .ev_no_credit  (ev_no_credit)
  );

  // Training and power states
  logic ev_recovery;
  logic ev_u1;
  logic ev_u2;
  logic ev_u3;

  sshub_link_ltssm #(
    .UPSTREAM (UPSTREAM)
  ) u_ltssm (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_enable    (port_enable),
    .hot_reset_req  (hot_reset_req),
    .warm_reset_req (warm_reset_req),
    .u3_req         (u3_req),
    .wake_req       (wake_req),
    .u1_enable      (u1_enable),
    .u2_enable      (u2_enable),
    .u1_timeout     (u1_timeout),
    .u2_timeout     (u2_timeout),
    .tx_hvalid      (tx_hvalid),
    .phy_status_q   (phy_status_q),
    .rx_status_q    (rx_status_q),
    .rx_lfps_q      (rx_lfps_q),
    .ts_valid       (ts_valid),
    .ts_two         (ts_two),
    .ts_reset       (ts_reset),
    .ts_break       (ts_break),
    .idle_word      (idle_word),
    .lc_valid       (lc_valid),
    .lc_class       (lc_class),
    .rx_activity    (rx_activity),
    .ts_sent        (ts_sent),
    .ts_sent_two    (ts_sent_two),
    .idle_sent      (idle_sent),
    .tx_activity    (tx_activity),
    .cmd_sent       (cmd_sent),
    .cmd_sent_class (cmd_sent_class),
    .frame_free     (frame_free),
    .quiet          (quiet),
    .recover        (recover),
    .pm_ini_req     (pm_ini_req),
    .pm_ini_class   (pm_ini_class),
    .pm_ans_req     (pm_ans_req),
    .pm_ans_class   (pm_ans_class),
    .pm_block       (pm_block),
    .state          (ltssm_state),
    .in_u0          (in_u0),
    .u0_next        (u0_next),
    .u0_entry       (u0_entry),
    .renumber       (renumber),
    .fc_active      (fc_active),
    .fc_start       (fc_start),
    .flush          (flush),
    .tx_flush       (tx_flush),
    .link_reset     (link_reset),
    .frame_u0       (frame_u0),
    .frame_idle     (frame_idle),
    .frame_ts       (frame_ts),
    .frame_ts2      (frame_ts2),
    .frame_reset    (frame_reset),
    .quiesce        (quiesce),
    .pipe_detectrx  (pipe_detectrx),
    .pipe_lfps      (pipe_lfps),
    .pipe_powerdown (pipe_powerdown),
    .ev_recovery    (ev_recovery),
    .ev_u1          (ev_u1),
    .ev_u2          (ev_u2),
    .ev_u3          (ev_u3)
  );

  assign cred_adv = u0_entry;

  // Event pulses, all from registers
  logic ev_lbad_tx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_lbad_tx <= 1'b0;
    end else begin
      ev_lbad_tx <= cmd_take && cmd_code[10:7] == LC_LBAD;
    end
  end

  always_comb begin
    ev               = '0;
    ev[EV_HDR_RX]    = ev_hdr_rx;
    ev[EV_HDR_TX]    = ev_hdr_tx;
    ev[EV_WORD_RX]   = rx_dvalid;
    ev[EV_WORD_TX]   = ev_word_tx;
    ev[EV_LBAD_TX]   = ev_lbad_tx;
    ev[EV_LBAD_RX]   = ev_lbad_rx;
    ev[EV_RETRY]     = ev_retry;
    ev[EV_RECOVERY]  = ev_recovery;
    ev[EV_U1]        = ev_u1;
    ev[EV_U2]        = ev_u2;
    ev[EV_U3]        = ev_u3;
    ev[EV_CRC32_ERR] = ev_crc_err;
    ev[EV_HDR_ERR]   = ev_hdr_err;
    ev[EV_NO_CREDIT] = ev_no_credit;
    ev[EV_U0_CYCLE]  = in_u0;
  end

endmodule

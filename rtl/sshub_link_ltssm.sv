// Link training and status state machine
module sshub_link_ltssm
  import sshub_pkg::*;
#(
  parameter bit UPSTREAM = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,

  // Port control
  input  logic       port_enable,
  input  logic       hot_reset_req,
  input  logic       warm_reset_req,
  input  logic       u3_req,
  input  logic       wake_req,
  input  logic       u1_enable,
  input  logic       u2_enable,
  input  logic [7:0] u1_timeout,
  input  logic [7:0] u2_timeout,
  input  logic       tx_hvalid,

  // PHY status
  input  logic       phy_status_q,
  input  logic [2:0] rx_status_q,
  input  logic [1:0] rx_lfps_q,

  // Receive path
  input  logic       ts_valid,
  input  logic       ts_two,
  input  logic       ts_reset,
  input  logic       ts_break,
  input  logic       idle_word,
  input  logic       lc_valid,
  input  logic [3:0] lc_class,
  input  logic       rx_activity,

  // Transmit path
  input  logic       ts_sent,
  input  logic       ts_sent_two,
  input  logic       idle_sent,
  input  logic       tx_activity,
  input  logic       cmd_sent,
  input  logic [3:0] cmd_sent_class,
  input  logic       frame_free,

  // Flow control
  input  logic       quiet,
  input  logic       recover,
  output logic       pm_ini_req,
  output logic [3:0] pm_ini_class,
  output logic       pm_ans_req,
  output logic [3:0] pm_ans_class,
  output logic       pm_block,

  // State
  output logic [3:0] state,
  output logic       in_u0,
  output logic       u0_next,
  output logic       u0_entry,
  output logic       renumber,
  output logic       fc_active,
  output logic       fc_start,
  output logic       flush,
  output logic       tx_flush,
  output logic       link_reset,

  // Line and PHY control
  output logic       frame_u0,
  output logic       frame_idle,
  output logic       frame_ts,
  output logic       frame_ts2,
  output logic       frame_reset,
  output logic       quiesce,
  output logic       pipe_detectrx,
  output logic [1:0] pipe_lfps,
  output logic [1:0] pipe_powerdown,

  // Events
  output logic       ev_recovery,
  output logic       ev_u1,
  output logic       ev_u2,
  output logic       ev_u3
);

  // Training phases; Rx.Detect, U1 to U3 and Warm Reset use the first two
  localparam logic [1:0] PH_LFPS   = 2'd0;
  localparam logic [1:0] PH_ACTIVE = 2'd1;
  localparam logic [1:0] PH_CONFIG = 2'd2;
  localparam logic [1:0] PH_IDLE   = 2'd3;
  localparam logic [1:0] PH_RESET  = 2'd0;

  // Power management handshake in U0
  typedef enum logic [2:0] {
    PM_IDLE,
    PM_LGO,
    PM_LPMA,
    PM_ANSWER,
    PM_ENTRY
  } pm_state_t;

  logic [1:0]  phase;
  logic [16:0] timer;
  logic        pd_busy;
  logic [3:0]  ts_rx_count;
  logic [4:0]  ts_tx_count;
  logic        ts2_seen;
  logic [1:0]  idle_rx_count;
  logic [2:0]  idle_tx_count;
  logic        hot_pend;
  pm_state_t   pm;
  logic [3:0]  pm_target;
  logic        pm_hold;
  logic [7:0]  idle_cycles;
  logic [7:0]  idle_units;

  // Next state
  logic [3:0]  state_next;
  logic [1:0]  phase_next;
  logic        enter;
  logic        enter_state;
  pm_state_t   pm_next;
  logic [3:0]  pm_target_next;
  logic        burst;
  logic        detect_next;
  logic        warm_next;
  logic [1:0]  pd_want;
  logic        pd_ready;
  logic        training;
  logic        counted;
  logic        sticky_rx;
  logic        u1_due;
  logic        u2_due;
  logic        wake;
  logic        got_lgo;
  logic        answer_accept;

  assign pd_ready    = !pd_busy && pipe_powerdown == PD_P0;
  assign training    = state == LS_POLLING || state == LS_RECOVERY || state == LS_HOTRESET;
  assign sticky_rx   = ts_rx_count[3];
  assign u1_due      = u1_enable && u1_timeout != 8'd0 && idle_units >= u1_timeout;
  assign u2_due      = u2_enable && u2_timeout != 8'd0 && idle_units >= u2_timeout;
  assign got_lgo     = in_u0 && lc_valid && (lc_class == LC_LGOU1 || lc_class == LC_LGOU2 || lc_class == LC_LGOU3);
  assign pm_block    = pm != PM_IDLE;

  always_comb begin
    case (lc_class)
      LC_LGOU1: answer_accept = u1_enable && quiet;
      LC_LGOU2: answer_accept = u2_enable && quiet;
      default:  answer_accept = UPSTREAM;
    endcase
  end

  // Own reasons to leave U1, U2 or U3
  always_comb begin
    wake = wake_req || hot_pend;
    if (state != LS_U3) begin
      wake = wake || tx_hvalid;
    end else if (!UPSTREAM) begin
      wake = wake || !u3_req;
    end
  end

  // TS counted towards the current phase
  always_comb begin
    counted = 1'b0;
    if (state == LS_HOTRESET) begin
      counted = ts_two && (phase == PH_RESET ? ts_reset : !ts_reset);
    end else if (phase == PH_CONFIG) begin
      counted = ts_two;
    end else begin
      counted = 1'b1;
    end
  end

  always_comb begin
    state_next     = state;
    phase_next     = phase;
    pm_next        = pm;
    pm_target_next = pm_target;
    burst          = 1'b0;
    detect_next    = pipe_detectrx;
    warm_next      = pipe_lfps == LFPS_WARM;
    pm_ini_req     = 1'b0;
    pm_ini_class   = LC_LGOU1;
    pm_ans_req     = 1'b0;
    pm_ans_class   = LC_LXU;
    case (state)
      LS_DISABLED: begin
        if (port_enable) begin
          state_next = LS_RXDETECT;
          phase_next = 2'd0;
        end
      end

      // Detect a receiver, then every 4,096 cycles until one is found
      LS_RXDETECT: begin
        if (phase == 2'd0) begin
          if (!pd_busy && pipe_powerdown == PD_P2) begin
            detect_next = 1'b1;
            phase_next  = 2'd1;
          end
        end else if (phase == 2'd1) begin
          if (phy_status_q) begin
            detect_next = 1'b0;
            if (rx_status_q == 3'd3) begin
              state_next = LS_POLLING;
              phase_next = PH_LFPS;
            end else begin
              phase_next = 2'd2;
            end
          end
        end else if (timer[11:0] == 12'd4095) begin
          detect_next = 1'b1;
          phase_next  = 2'd1;
        end
      end

      // LFPS, TS1, TS2, idle
      LS_POLLING, LS_RECOVERY, LS_HOTRESET: begin
        if (timer[16]) begin
          state_next = LS_INACTIVE;
          phase_next = 2'd0;
        end else if (state == LS_RECOVERY && ts_valid && ts_two && ts_reset) begin
          state_next = LS_HOTRESET;
          phase_next = PH_RESET;
        end else begin
          case (phase)
            PH_LFPS: begin
              if (state == LS_POLLING) begin
                if (rx_lfps_q == LFPS_BURST) begin
                  burst      = 1'b1;
                  phase_next = PH_ACTIVE;
                end else if (pd_ready && timer[6:0] == 7'd0) begin
                  burst = 1'b1;
                end
              end else if (sticky_rx || (ts2_seen && ts_valid && ts_two && !ts_reset)) begin
                phase_next = PH_CONFIG;
              end
            end
            PH_ACTIVE: begin
              if (sticky_rx) begin
                if (state == LS_RECOVERY && hot_pend) begin
                  state_next = LS_HOTRESET;
                  phase_next = PH_RESET;
                end else begin
                  phase_next = PH_CONFIG;
                end
              end
            end
            PH_CONFIG: begin
              if (sticky_rx && (state == LS_HOTRESET || ts_tx_count[4])) begin
                phase_next = PH_IDLE;
              end
            end
            default: begin
              if (idle_rx_count[1] && idle_tx_count[2]) begin
                state_next = LS_U0;
              end
            end
          endcase
        end
      end

      LS_U0: begin
        if (recover || ts_valid || (hot_pend && frame_free)) begin
          state_next = LS_RECOVERY;
          phase_next = PH_ACTIVE;
          pm_next    = PM_IDLE;
        end else begin
          case (pm)
            PM_IDLE: begin
              if (got_lgo) begin
                pm_ans_req     = 1'b1;
                pm_ans_class   = answer_accept ? LC_LAU : LC_LXU;
                pm_target_next = lc_class;
                pm_next        = PM_ANSWER;
              end else if (!UPSTREAM && quiet && !pm_hold && !hot_pend && (u3_req || u2_due || u1_due)) begin
                pm_ini_req     = 1'b1;
                pm_ini_class   = u3_req ? LC_LGOU3 : (u2_due ? LC_LGOU2 : LC_LGOU1);
                pm_target_next = pm_ini_class;
                pm_next        = PM_LGO;
              end
            end
            PM_LGO: begin
              if (lc_valid && lc_class == LC_LAU) begin
                pm_ini_req   = 1'b1;
                pm_ini_class = LC_LPMA;
                pm_next      = PM_LPMA;
              end else if (lc_valid && lc_class == LC_LXU) begin
                pm_next = PM_IDLE;
              end else if (got_lgo) begin
                pm_ans_req   = 1'b1;
                pm_ans_class = LC_LXU;
              end else if (timer[10]) begin
                state_next = LS_RECOVERY;
                phase_next = PH_ACTIVE;
                pm_next    = PM_IDLE;
              end
            end
            PM_LPMA: begin
              if (cmd_sent && cmd_sent_class == LC_LPMA) begin
                pm_next = PM_IDLE;
                state_next = pm_target == LC_LGOU3 ? LS_U3 : (pm_target == LC_LGOU2 ? LS_U2 : LS_U1);
                phase_next = 2'd0;
              end
            end
            PM_ANSWER: begin
              if (cmd_sent && cmd_sent_class == LC_LAU) begin
                pm_next = PM_ENTRY;
              end else if (cmd_sent && cmd_sent_class == LC_LXU) begin
                pm_next = PM_IDLE;
              end
            end
            default: begin
              if ((lc_valid && lc_class == LC_LPMA) || timer[10]) begin
                pm_next = PM_IDLE;
                state_next = pm_target == LC_LGOU3 ? LS_U3 : (pm_target == LC_LGOU2 ? LS_U2 : LS_U1);
                phase_next = 2'd0;
              end
            end
          endcase
        end
      end

      // Low power: LFPS burst, back to P0, then Recovery
      LS_U1, LS_U2, LS_U3: begin
        if (phase == 2'd0) begin
          if (rx_lfps_q == LFPS_BURST || wake) begin
            burst      = 1'b1;
            phase_next = 2'd1;
          end
        end else if (pd_ready) begin
          state_next = LS_RECOVERY;
          phase_next = PH_ACTIVE;
        end
      end

      // Send warm reset LFPS for 1,024 cycles, or follow the received one
      LS_WARMRESET: begin
        if (phase == 2'd0) begin
          if (timer[9:0] == 10'd1023) begin
            warm_next  = 1'b0;
            state_next = LS_RXDETECT;
            phase_next = 2'd0;
          end
        end else if (rx_lfps_q != LFPS_WARM) begin
          state_next = LS_RXDETECT;
          phase_next = 2'd0;
        end
      end

      default: begin
      end
    endcase

    // Resets and port disable override every state
    if (!UPSTREAM && warm_reset_req && state != LS_DISABLED) begin
      state_next = LS_WARMRESET;
      phase_next = 2'd0;
      warm_next  = 1'b1;
    end else if (rx_lfps_q == LFPS_WARM && state != LS_DISABLED && state != LS_WARMRESET) begin
      state_next = LS_WARMRESET;
      phase_next = 2'd1;
    end
    if (!port_enable) begin
      state_next = LS_DISABLED;
      phase_next = 2'd0;
      warm_next  = 1'b0;
    end
    if (state_next != LS_U0) begin
      pm_next = PM_IDLE;
    end
    if (state_next != LS_RXDETECT) begin
      detect_next = 1'b0;
    end
    if (state_next != LS_WARMRESET) begin
      warm_next = 1'b0;
    end
    enter_state = state_next != state;
    enter       = enter_state || phase_next != phase || pm_next != pm;

    // Time detections from start to start
    if (state == LS_RXDETECT && state_next == LS_RXDETECT && phase_next == 2'd2) begin
      enter = 1'b0;
    end
  end

  assign u0_next = state_next == LS_U0;

  logic fc_next;

  assign fc_next = state_next == LS_U0 || ((state_next == LS_POLLING || state_next == LS_RECOVERY || state_next == LS_HOTRESET)
                                           && phase_next == PH_IDLE);
  assign flush   = enter_state && (state_next == LS_POLLING || state_next == LS_HOTRESET || state_next == LS_RXDETECT
                                   || state_next == LS_DISABLED || state_next == LS_INACTIVE || state_next == LS_WARMRESET);

  // Power state wanted by each state
  always_comb begin
    case (state)
      LS_DISABLED, LS_U3: pd_want = PD_P3;
      LS_U1:              pd_want = PD_P1;
      LS_RXDETECT, LS_U2, LS_INACTIVE, LS_WARMRESET: pd_want = PD_P2;
      default:            pd_want = PD_P0;
    endcase
    if ((state == LS_U1 || state == LS_U2 || state == LS_U3) && phase != 2'd0) begin
      pd_want = PD_P0;
    end
  end

  // What goes on the line
  always_comb begin
    frame_u0    = in_u0;
    frame_idle  = training && phase == PH_IDLE && pd_ready;
    frame_ts    = training && pd_ready && (phase == PH_ACTIVE || phase == PH_CONFIG || (state == LS_HOTRESET && phase == PH_RESET));
    frame_ts2   = phase == PH_CONFIG || state == LS_HOTRESET;
    frame_reset = state == LS_HOTRESET && phase == PH_RESET;
  end

  // Let the packet on the line finish before a requested hot reset
  assign quiesce = hot_pend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= LS_DISABLED;
      in_u0          <= 1'b0;
      phase          <= 2'd0;
      timer          <= '0;
      pipe_powerdown <= PD_P2;
      pd_busy        <= 1'b0;
      pipe_detectrx  <= 1'b0;
      pipe_lfps      <= LFPS_NONE;
      ts_rx_count    <= '0;
      ts_tx_count    <= '0;
      ts2_seen       <= 1'b0;
      idle_rx_count  <= '0;
      idle_tx_count  <= '0;
      hot_pend       <= 1'b0;
      pm             <= PM_IDLE;
      pm_target      <= LC_LGOU1;
      pm_hold        <= 1'b0;
      idle_cycles    <= '0;
      idle_units     <= '0;
      u0_entry       <= 1'b0;
      renumber       <= 1'b0;
      fc_active      <= 1'b0;
      fc_start       <= 1'b0;
      tx_flush       <= 1'b1;
      link_reset     <= 1'b0;
      ev_recovery    <= 1'b0;
      ev_u1          <= 1'b0;
      ev_u2          <= 1'b0;
      ev_u3          <= 1'b0;
    end else begin
      state <= state_next;
      in_u0 <= state_next == LS_U0;
      phase <= phase_next;
      pm    <= pm_next;
      pm_target <= pm_target_next;

      // Timer restarts with every state, phase or handshake step; in
      // Polling.LFPS it waits for P0 so that the first burst goes out at once
      if (enter || (state == LS_POLLING && phase == PH_LFPS && !pd_ready)) begin
        timer <= '0;
      end else if (!timer[16]) begin
        timer <= timer + 17'd1;
      end

      // Power state changes complete at the next PhyStatus pulse
      if (!pd_busy && pipe_powerdown != pd_want) begin
        pipe_powerdown <= pd_want;
        pd_busy        <= 1'b1;
      end else if (phy_status_q) begin
        pd_busy <= 1'b0;
      end
      pipe_detectrx <= detect_next;
      if (burst) begin
        pipe_lfps <= LFPS_BURST;
      end else if (warm_next) begin
        pipe_lfps <= LFPS_WARM;
      end else begin
        pipe_lfps <= LFPS_NONE;
      end

      // Training counts, cleared at every phase change
      if (enter) begin
        ts_rx_count   <= '0;
        ts_tx_count   <= '0;
        ts2_seen      <= 1'b0;
        idle_rx_count <= '0;
        idle_tx_count <= '0;
      end else begin
        if (!sticky_rx) begin
          if (ts_valid && counted) begin
            ts_rx_count <= ts_rx_count + 4'd1;
          end else if (ts_valid || ts_break) begin
            ts_rx_count <= '0;
          end
        end
        if (ts_valid && ts_two && (state != LS_HOTRESET || ts_reset)) begin
          ts2_seen <= 1'b1;
        end
        if (ts_sent && ts_sent_two && ts2_seen && !ts_tx_count[4]) begin
          ts_tx_count <= ts_tx_count + 5'd1;
        end
        if (idle_word && !idle_rx_count[1]) begin
          idle_rx_count <= idle_rx_count + 2'd1;
        end
        if (idle_sent && !idle_tx_count[2]) begin
          idle_tx_count <= idle_tx_count + 3'd1;
        end
      end

      // Hot reset asked for on a downstream port
      if (UPSTREAM || state_next == LS_HOTRESET) begin
        hot_pend <= 1'b0;
      end else if (!(state_next == LS_U0 || state_next == LS_U1 || state_next == LS_U2 || state_next == LS_U3
                     || state_next == LS_RECOVERY)) begin
        hot_pend <= 1'b0;
      end else if (hot_reset_req) begin
        hot_pend <= 1'b1;
      end

      // Inactivity in U0, in units of 256 cycles
      if (!in_u0 || rx_activity || tx_activity || (lc_valid && lc_class == LC_LXU)) begin
        idle_cycles <= '0;
        idle_units  <= '0;
      end else begin
        idle_cycles <= idle_cycles + 8'd1;
        if (idle_cycles == 8'd255 && idle_units != 8'd255) begin
          idle_units <= idle_units + 8'd1;
        end
      end
      if (lc_valid && lc_class == LC_LXU && pm == PM_LGO) begin
        pm_hold <= 1'b1;
      end else if (idle_cycles == 8'd255 || !in_u0) begin
        pm_hold <= 1'b0;
      end

      // State entry pulses. Flow control restarts with the idle phase
      // before U0, because the partner may reach U0 and send its
      // advertisement before this end has counted its own idle words.
      u0_entry  <= enter_state && state_next == LS_U0;
      fc_active <= fc_next;
      fc_start  <= fc_next && !fc_active;
      if (fc_next && !fc_active) begin
        renumber <= state_next != LS_RECOVERY;
      end
      tx_flush    <= flush;
      link_reset  <= enter_state && (state_next == LS_HOTRESET || state_next == LS_WARMRESET);
      ev_recovery <= enter_state && state_next == LS_RECOVERY;
      ev_u1       <= enter_state && state_next == LS_U1;
      ev_u2       <= enter_state && state_next == LS_U2;
      ev_u3       <= enter_state && state_next == LS_U3;
    end
  end

endmodule

// Over-current time wrap miter
module oc_time_wrap_miter
  import sshub_pkg::*;
#(
  parameter int EVENT_COUNTERS = 4
) (
  input  logic             clk,
  input  logic             hard_rst_n,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             req,
  input  logic             we,
  input  logic [15:0]      addr,
  input  logic [31:0]      wdata,
  input  logic             up_reset,
  input  logic [3:0]       lane0_state,
  input  logic             mbist_busy,
  input  logic             up_vbus,
  input  logic             local_pwr,
  input  logic [PORTS-1:0] port_oc_n,
  input  logic [3:0]       port_state [PORTS],
  input  logic             mb_ack,
  input  logic [31:0]      mb_rdata,
  input  logic             mb_rx_full,
  input  logic [10:0]      mb_rx_len,
  input  logic             mb_rx_hasdata,
  input  logic             mb_rx_crc_ok,
  input  logic             mb_tx_busy,
  input  logic             mb_ev_rx,
  input  logic             mb_ev_txdone,
  input  logic [31:0]      ec_count,
  input  logic [3:0]       ec_sel
);

  // Collect the outputs of each copy
  typedef struct packed {
    logic             ack;
    logic [31:0]      rdata;
    logic             soft_reset;
    logic             depth_valid;
    logic [2:0]       hub_depth;
    logic             suspend;
    logic             up_enable;
    logic             up_wake;
    logic [PORTS-1:0] port_pwr_en;
    logic             irq_n;
    logic [PORTS-1:0] port_enable;
    logic [PORTS-1:0] port_hot_reset;
    logic [PORTS-1:0] port_warm_reset;
    logic [PORTS-1:0] port_u3_req;
    logic [PORTS-1:0] port_wake;
    logic [PORTS-1:0] port_u1_en;
    logic [PORTS-1:0] port_u2_en;
    logic [7:0]       u1_timeout;
    logic [7:0]       u2_timeout;
    logic             mb_req;
    logic             mb_we;
    logic [6:0]       mb_addr;
    logic [31:0]      mb_wdata;
    logic             mb_rx_release;
    logic             mb_tx_go;
    logic [10:0]      mb_tx_len;
    logic             mb_tx_hasdata;
    logic             ec_sel_we;
    logic [1:0]       ec_port;
    logic [3:0]       ec_index;
    logic [3:0]       ec_sel_wdata;
    logic             ec_clear;
  } outputs_t;

  outputs_t design_out;
  outputs_t mutant_out;

  // Instantiate the design and the mutant on the same inputs
  sshub_regs #(
    .EVENT_COUNTERS (EVENT_COUNTERS)
  ) design_regs (
    .clk             (clk),
    .hard_rst_n      (hard_rst_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req             (req),
    .we              (we),
    .addr            (addr),
    .wdata           (wdata),
    .ack             (design_out.ack),
    .rdata           (design_out.rdata),
    .soft_reset      (design_out.soft_reset),
    .up_reset        (up_reset),
    .depth_valid     (design_out.depth_valid),
    .hub_depth       (design_out.hub_depth),
    .lane0_state     (lane0_state),
    .suspend         (design_out.suspend),
    .up_enable       (design_out.up_enable),
    .up_wake         (design_out.up_wake),
    .mbist_busy      (mbist_busy),
    .up_vbus         (up_vbus),
    .local_pwr       (local_pwr),
    .port_oc_n       (port_oc_n),
    .port_pwr_en     (design_out.port_pwr_en),
    .irq_n           (design_out.irq_n),
    .port_state      (port_state),
    .port_enable     (design_out.port_enable),
    .port_hot_reset  (design_out.port_hot_reset),
    .port_warm_reset (design_out.port_warm_reset),
    .port_u3_req     (design_out.port_u3_req),
    .port_wake       (design_out.port_wake),
    .port_u1_en      (design_out.port_u1_en),
    .port_u2_en      (design_out.port_u2_en),
    .u1_timeout      (design_out.u1_timeout),
    .u2_timeout      (design_out.u2_timeout),
    .mb_req          (design_out.mb_req),
    .mb_we           (design_out.mb_we),
    .mb_addr         (design_out.mb_addr),
    .mb_wdata        (design_out.mb_wdata),
    .mb_ack          (mb_ack),
    .mb_rdata        (mb_rdata),
    .mb_rx_full      (mb_rx_full),
    .mb_rx_len       (mb_rx_len),
    .mb_rx_hasdata   (mb_rx_hasdata),
    .mb_rx_crc_ok    (mb_rx_crc_ok),
    .mb_rx_release   (design_out.mb_rx_release),
    .mb_tx_go        (design_out.mb_tx_go),
    .mb_tx_len       (design_out.mb_tx_len),
    .mb_tx_hasdata   (design_out.mb_tx_hasdata),
    .mb_tx_busy      (mb_tx_busy),
    .mb_ev_rx        (mb_ev_rx),
    .mb_ev_txdone    (mb_ev_txdone),
    .ec_sel_we       (design_out.ec_sel_we),
    .ec_port         (design_out.ec_port),
    .ec_index        (design_out.ec_index),
    .ec_sel_wdata    (design_out.ec_sel_wdata),
    .ec_clear        (design_out.ec_clear),
    .ec_count        (ec_count),
    .ec_sel          (ec_sel)
  );

  sshub_regs_mutant #(
    .EVENT_COUNTERS (EVENT_COUNTERS)
  ) mutant_regs (
    .clk             (clk),
    .hard_rst_n      (hard_rst_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req             (req),
    .we              (we),
    .addr            (addr),
    .wdata           (wdata),
    .ack             (mutant_out.ack),
    .rdata           (mutant_out.rdata),
    .soft_reset      (mutant_out.soft_reset),
    .up_reset        (up_reset),
    .depth_valid     (mutant_out.depth_valid),
    .hub_depth       (mutant_out.hub_depth),
    .lane0_state     (lane0_state),
    .suspend         (mutant_out.suspend),
    .up_enable       (mutant_out.up_enable),
    .up_wake         (mutant_out.up_wake),
    .mbist_busy      (mbist_busy),
    .up_vbus         (up_vbus),
    .local_pwr       (local_pwr),
    .port_oc_n       (port_oc_n),
    .port_pwr_en     (mutant_out.port_pwr_en),
    .irq_n           (mutant_out.irq_n),
    .port_state      (port_state),
    .port_enable     (mutant_out.port_enable),
    .port_hot_reset  (mutant_out.port_hot_reset),
    .port_warm_reset (mutant_out.port_warm_reset),
    .port_u3_req     (mutant_out.port_u3_req),
    .port_wake       (mutant_out.port_wake),
    .port_u1_en      (mutant_out.port_u1_en),
    .port_u2_en      (mutant_out.port_u2_en),
    .u1_timeout      (mutant_out.u1_timeout),
    .u2_timeout      (mutant_out.u2_timeout),
    .mb_req          (mutant_out.mb_req),
    .mb_we           (mutant_out.mb_we),
    .mb_addr         (mutant_out.mb_addr),
    .mb_wdata        (mutant_out.mb_wdata),
    .mb_ack          (mb_ack),
    .mb_rdata        (mb_rdata),
    .mb_rx_full      (mb_rx_full),
    .mb_rx_len       (mb_rx_len),
    .mb_rx_hasdata   (mb_rx_hasdata),
    .mb_rx_crc_ok    (mb_rx_crc_ok),
    .mb_rx_release   (mutant_out.mb_rx_release),
    .mb_tx_go        (mutant_out.mb_tx_go),
    .mb_tx_len       (mutant_out.mb_tx_len),
    .mb_tx_hasdata   (mutant_out.mb_tx_hasdata),
    .mb_tx_busy      (mb_tx_busy),
    .mb_ev_rx        (mb_ev_rx),
    .mb_ev_txdone    (mb_ev_txdone),
    .ec_sel_we       (mutant_out.ec_sel_we),
    .ec_port         (mutant_out.ec_port),
    .ec_index        (mutant_out.ec_index),
    .ec_sel_wdata    (mutant_out.ec_sel_wdata),
    .ec_clear        (mutant_out.ec_clear),
    .ec_count        (ec_count),
    .ec_sel          (ec_sel)
  );


  // Hold both resets in the first cycle
  // The flops have no initial value, so every later state is one that the
  // asynchronous resets and the free inputs can reach.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_at_start: assume (!rst_n && !hard_rst_n);
    end
  end

  // Compare every output
  always_comb begin
    outputs_equal: assert (design_out == mutant_out);
  end

`ifdef HELPERS
  // Collect every flop except the four times
  typedef struct packed {
    logic [PORTS+1:0]   sync_meta;
    logic [PORTS+1:0]   sync_q;
    logic [2:0]         bus;
    logic               ack;
    logic [31:0]        rdata;
    logic               mb_req;
    logic               depth_valid;
    logic [2:0]         hub_depth;
    logic [8:0]         irq_enable;
    logic [7:0]         u1_timeout;
    logic [7:0]         u2_timeout;
    logic [10:0]        mb_tx_len;
    logic               mb_tx_hasdata;
    logic [PORTS-1:0]   port_power;
    logic [PORTS-1:0]   port_disable;
    logic [PORTS-1:0]   port_u3_req;
    logic [PORTS-1:0]   port_u1_en;
    logic [PORTS-1:0]   port_u2_en;
    logic               up_wake;
    logic [PORTS-1:0]   port_hot_reset;
    logic [PORTS-1:0]   port_warm_reset;
    logic [PORTS-1:0]   port_wake;
    logic               mb_rx_release;
    logic               mb_tx_go;
    logic               ec_clear;
    logic               ec_sel_we;
    logic               soft_reset;
    logic [3:0]         soft_count;
    logic [7:0]         oc_filter;
    logic [9:0]         oc_prescale;
    logic [PORTS-1:0]   oc_latched;
    logic [PORTS-1:0]   port_pwr_en;
    logic [PORTS-1:0]   port_enable;
    logic [8:0]         irq_status;
    logic               irq;
    logic               suspend;
    logic [3:0]         lane0_state_q;
    logic [4*PORTS-1:0] port_state_q;
  } state_t;

  state_t design_state;
  state_t mutant_state;

  `define OC_TIME_WRAP_STATE(dst, inst) \
    assign dst.sync_meta       = inst.u_pin_sync.meta; \
    assign dst.sync_q          = inst.u_pin_sync.q; \
    assign dst.bus             = inst.bus; \
    assign dst.ack             = inst.ack; \
    assign dst.rdata           = inst.rdata; \
    assign dst.mb_req          = inst.mb_req; \
    assign dst.depth_valid     = inst.depth_valid; \
    assign dst.hub_depth       = inst.hub_depth; \
    assign dst.irq_enable      = inst.irq_enable; \
    assign dst.u1_timeout      = inst.u1_timeout; \
    assign dst.u2_timeout      = inst.u2_timeout; \
    assign dst.mb_tx_len       = inst.mb_tx_len; \
    assign dst.mb_tx_hasdata   = inst.mb_tx_hasdata; \
    assign dst.port_power      = inst.port_power; \
    assign dst.port_disable    = inst.port_disable; \
    assign dst.port_u3_req     = inst.port_u3_req; \
    assign dst.port_u1_en      = inst.port_u1_en; \
    assign dst.port_u2_en      = inst.port_u2_en; \
    assign dst.up_wake         = inst.up_wake; \
    assign dst.port_hot_reset  = inst.port_hot_reset; \
    assign dst.port_warm_reset = inst.port_warm_reset; \
    assign dst.port_wake       = inst.port_wake; \
    assign dst.mb_rx_release   = inst.mb_rx_release; \
    assign dst.mb_tx_go        = inst.mb_tx_go; \
    assign dst.ec_clear        = inst.ec_clear; \
    assign dst.ec_sel_we       = inst.ec_sel_we; \
    assign dst.soft_reset      = inst.soft_reset; \
    assign dst.soft_count      = inst.soft_count; \
    assign dst.oc_filter       = inst.oc_filter; \
    assign dst.oc_prescale     = inst.oc_prescale; \
    assign dst.oc_latched      = inst.oc_latched; \
    assign dst.port_pwr_en     = inst.port_pwr_en; \
    assign dst.port_enable     = inst.port_enable; \
    assign dst.irq_status      = inst.irq_status; \
    assign dst.irq             = inst.irq; \
    assign dst.suspend         = inst.suspend; \
    assign dst.lane0_state_q   = inst.lane0_state_q; \
    assign dst.port_state_q    = {inst.port_state_q[3], inst.port_state_q[2], \
                                  inst.port_state_q[1], inst.port_state_q[0]};

  `OC_TIME_WRAP_STATE(design_state, design_regs)
  `OC_TIME_WRAP_STATE(mutant_state, mutant_regs)

  // Check H1, the shared flops
  always_comb begin
    shared_state_equal: assert (design_state == mutant_state);
  end

  // Check H2, a split time only at saturation and latched
  // The times split at a tick that finds both at 255, and the fault then
  // sets both latches at that same edge. Every use of the fault is masked
  // by the latch, and a low oc_active clears both times, so H2 holds.
  for (genvar p = 0; p < PORTS; p++) begin : g_time
    always_comb begin
      if (design_regs.oc_time[p] != mutant_regs.oc_time[p]) begin
        time_split_saturated_latched: assert (design_regs.oc_time[p] == 8'd255
                                              && design_regs.oc_latched[p]
                                              && mutant_regs.oc_latched[p]);
      end
    end
  end
`endif

endmodule

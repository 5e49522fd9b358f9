// Registers, port power and over-current, interrupt
module sshub_regs
  import sshub_pkg::*;
#(
  parameter int EVENT_COUNTERS = 8
) (
  input  logic             clk,
  input  logic             hard_rst_n,
  input  logic             rst_n,
  input  logic             scan_en,

  // Register bus from the SPI bridge
  input  logic             req,
  input  logic             we,
  input  logic [15:0]      addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,

  // Resets and hub state
  output logic             soft_reset,
  input  logic             up_reset,
  output logic             depth_valid,
  output logic [2:0]       hub_depth,
  input  logic [3:0]       lane0_state,
  output logic             suspend,
  output logic             up_enable,
  output logic             up_wake,
  input  logic             mbist_busy,

  // Board pins, raw
  input  logic             up_vbus,
  input  logic             local_pwr,
  input  logic [PORTS-1:0] port_oc_n,
  output logic [PORTS-1:0] port_pwr_en,
  output logic             irq_n,

  // Downstream port control and status, bit or entry 0 is port 1
  input  logic [3:0]       port_state [PORTS],
  output logic [PORTS-1:0] port_enable,
  output logic [PORTS-1:0] port_hot_reset,
  output logic [PORTS-1:0] port_warm_reset,
  output logic [PORTS-1:0] port_u3_req,
  output logic [PORTS-1:0] port_wake,
  output logic [PORTS-1:0] port_u1_en,
  output logic [PORTS-1:0] port_u2_en,
  output logic [7:0]       u1_timeout,
  output logic [7:0]       u2_timeout,

  // Mailbox
  output logic             mb_req,
  output logic             mb_we,
  output logic [6:0]       mb_addr,
  output logic [31:0]      mb_wdata,
  input  logic             mb_ack,
  input  logic [31:0]      mb_rdata,
  input  logic             mb_rx_full,
  input  logic [10:0]      mb_rx_len,
  input  logic             mb_rx_hasdata,
  input  logic             mb_rx_crc_ok,
  output logic             mb_rx_release,
  output logic             mb_tx_go,
  output logic [10:0]      mb_tx_len,
  output logic             mb_tx_hasdata,
  input  logic             mb_tx_busy,
  input  logic             mb_ev_rx,
  input  logic             mb_ev_txdone,

  // Event counters
  output logic             ec_sel_we,
  output logic [1:0]       ec_port,
  output logic [3:0]       ec_index,
  output logic [3:0]       ec_sel_wdata,
  output logic             ec_clear,
  input  logic [31:0]      ec_count,
  input  logic [3:0]       ec_sel
);

  localparam logic [31:0] ID_VALUE = 32'h55B50001;

  // Word addresses in page 0, byte address bits 7:2
  localparam logic [5:0] W_ID          = 6'h00;
  localparam logic [5:0] W_CTRL        = 6'h01;
  localparam logic [5:0] W_STATUS      = 6'h02;
  localparam logic [5:0] W_IRQ_STATUS  = 6'h03;
  localparam logic [5:0] W_IRQ_ENABLE  = 6'h04;
  localparam logic [5:0] W_TIMEOUT     = 6'h05;
  localparam logic [5:0] W_PORT_STATUS = 6'h08;
  localparam logic [5:0] W_PORT_CTRL   = 6'h0C;
  localparam logic [5:0] W_MBOX_CTRL   = 6'h10;
  localparam logic [5:0] W_MBOX_RX_LEN = 6'h11;
  localparam logic [5:0] W_MBOX_TX_LEN = 6'h12;

  // Interrupt status bits
  localparam int IRQ_MB_RX    = 4;
  localparam int IRQ_MB_TX    = 5;
  localparam int IRQ_UP_RESET = 6;
  localparam int IRQ_OC       = 7;
  localparam int IRQ_LANE0    = 8;

  // Board pins into PCLK
  // The over-current flags are inverted ahead of the synchronizer, so that
  // its reset value reads as no over-current.
  logic [PORTS-1:0] oc_active;
  logic             vbus_sync;
  logic             pwr_sync;

  sshub_sync #(
    .WIDTH (PORTS + 2)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({local_pwr, up_vbus, ~port_oc_n}),
    .q     ({pwr_sync, vbus_sync, oc_active})
  );

  assign up_enable = vbus_sync;

  // Decode the bus address
  logic       page_regs;
  logic       page_count;
  logic       page_select;
  logic       page_mbox;
  logic [5:0] word;
  logic       counter_ok;

  assign page_regs   = addr[15:8] == 8'h00;
  assign page_count  = addr[15:8] == 8'h01;
  assign page_select = addr[15:8] == 8'h02;
  assign page_mbox   = addr[15:9] == 7'h08;
  assign word        = addr[7:2];
  assign counter_ok  = 32'(addr[5:2]) < EVENT_COUNTERS;

  assign ec_port      = addr[7:6];
  assign ec_index     = addr[5:2];
  assign ec_sel_wdata = wdata[3:0];
  assign mb_we        = we;
  assign mb_addr      = addr[8:2];
  assign mb_wdata     = wdata;

  // Sequence bus accesses
  // A mailbox access that the bridge withdraws can still be acknowledged
  // once, in the cycle after mb_req falls, because the hub endpoint may have
  // committed it in the cycle before.
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_REG,
    BUS_MBOX,
    BUS_DRAIN,
    BUS_ACK
  } bus_t;

  bus_t        bus;
  logic        wr;
  logic [31:0] read_value;

  assign wr = bus == BUS_REG && we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus    <= BUS_IDLE;
      ack    <= 1'b0;
      rdata  <= '0;
      mb_req <= 1'b0;
    end else begin
      ack <= 1'b0;
      case (bus)
        BUS_IDLE: begin
          if (req && !ack) begin
            bus    <= page_mbox ? BUS_MBOX : BUS_REG;
            mb_req <= page_mbox;
          end
        end
        BUS_REG: begin
          bus   <= BUS_ACK;
          ack   <= 1'b1;
          rdata <= read_value;
        end
        BUS_MBOX: begin
          if (mb_ack) begin
            bus    <= BUS_ACK;
            ack    <= 1'b1;
            rdata  <= mb_rdata;
            mb_req <= 1'b0;
          end else if (!req) begin
            bus    <= BUS_DRAIN;
            mb_req <= 1'b0;
          end
        end
        BUS_DRAIN: begin
          if (mb_ack) begin
            bus   <= BUS_ACK;
            ack   <= 1'b1;
            rdata <= mb_rdata;
          end else begin
            bus <= BUS_IDLE;
          end
        end
        default: begin
          bus <= BUS_IDLE;
        end
      endcase
    end
  end

  // Register state
  logic [8:0]       irq_status;
  logic [8:0]       irq_enable;
  logic [8:0]       irq_set;
  logic [8:0]       irq_clear;
  logic             irq;
  logic [PORTS-1:0] port_power;
  logic [PORTS-1:0] port_disable;
  logic [PORTS-1:0] oc_latched;
  logic [3:0]       port_state_q [PORTS];
  logic [3:0]       lane0_state_q;

  // Read multiplexer
  always_comb begin
    read_value = '0;
    if (page_regs) begin
      case (word)
        W_ID: begin
          read_value = ID_VALUE;
        end
        W_CTRL: begin
          read_value[1]   = depth_valid;
          read_value[4:2] = hub_depth;
        end
        W_STATUS: begin
          read_value[3:0] = lane0_state;
          read_value[4]   = vbus_sync;
          read_value[5]   = pwr_sync;
          read_value[6]   = suspend;
          read_value[7]   = mbist_busy;
        end
        W_IRQ_STATUS: begin
          read_value[8:0] = irq_status;
        end
        W_IRQ_ENABLE: begin
          read_value[8:0] = irq_enable;
        end
        W_TIMEOUT: begin
          read_value[15:0] = {u2_timeout, u1_timeout};
        end
        W_MBOX_CTRL: begin
          read_value[0] = mb_rx_full;
          read_value[2] = mb_tx_busy;
          read_value[3] = mb_rx_crc_ok;
        end
        W_MBOX_RX_LEN: begin
          read_value[10:0] = mb_rx_len;
          read_value[16]   = mb_rx_hasdata;
        end
        W_MBOX_TX_LEN: begin
          read_value[10:0] = mb_tx_len;
          read_value[16]   = mb_tx_hasdata;
        end
        default: begin
          for (int p = 0; p < PORTS; p++) begin
            if (word == W_PORT_STATUS + 6'(p)) begin
              read_value[3:0] = port_state[p];
              read_value[4]   = port_pwr_en[p];
              read_value[5]   = oc_latched[p];
              read_value[6]   = port_enable[p];
            end
            if (word == W_PORT_CTRL + 6'(p)) begin
              read_value[0] = port_power[p];
              read_value[1] = port_disable[p];
              read_value[4] = port_u3_req[p];
              read_value[6] = port_u1_en[p];
              read_value[7] = port_u2_en[p];
            end
          end
        end
      endcase
    end else if (page_count && counter_ok) begin
      read_value = ec_count;
    end else if (page_select && counter_ok) begin
      read_value[3:0] = ec_sel;
    end
  end

  // Write strobes
  logic             wr_ctrl;
  logic             wr_irq_status;
  logic             wr_irq_enable;
  logic             wr_timeout;
  logic             wr_mbox_ctrl;
  logic             wr_mbox_tx_len;
  logic [PORTS-1:0] wr_port_ctrl;

  assign wr_ctrl        = wr && page_regs && word == W_CTRL;
  assign wr_irq_status  = wr && page_regs && word == W_IRQ_STATUS;
  assign wr_irq_enable  = wr && page_regs && word == W_IRQ_ENABLE;
  assign wr_timeout     = wr && page_regs && word == W_TIMEOUT;
  assign wr_mbox_ctrl   = wr && page_regs && word == W_MBOX_CTRL;
  assign wr_mbox_tx_len = wr && page_regs && word == W_MBOX_TX_LEN;

  for (genvar p = 0; p < PORTS; p++) begin : g_wr_port
    assign wr_port_ctrl[p] = wr && page_regs && word == W_PORT_CTRL + 6'(p);
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_valid   <= 1'b0;
      hub_depth     <= 3'd0;
      irq_enable    <= '0;
      u1_timeout    <= 8'd0;
      u2_timeout    <= 8'd0;
      mb_tx_len     <= 11'd0;
      mb_tx_hasdata <= 1'b0;
      port_power    <= '0;
      port_disable  <= '0;
      port_u3_req   <= '0;
      port_u1_en    <= '1;
      port_u2_en    <= '1;
    end else begin
      if (up_reset) begin
        depth_valid <= 1'b0;
      end else if (wr_ctrl) begin
        depth_valid <= wdata[1];
      end

      if (wr_ctrl) begin
        hub_depth <= wdata[4:2];
      end

      if (wr_irq_enable) begin
        irq_enable <= wdata[8:0];
      end

      if (wr_timeout) begin
        u1_timeout <= wdata[7:0];
        u2_timeout <= wdata[15:8];
      end

      if (wr_mbox_tx_len) begin
        mb_tx_len     <= wdata[10:0];
        mb_tx_hasdata <= wdata[16];
      end

      for (int p = 0; p < PORTS; p++) begin
        if (wr_port_ctrl[p]) begin
          port_power[p]   <= wdata[0];
          port_disable[p] <= wdata[1];
          port_u3_req[p]  <= wdata[4];
          port_u1_en[p]   <= wdata[6];
          port_u2_en[p]   <= wdata[7];
        end
      end
    end
  end

  // Self-clearing bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_wake         <= 1'b0;
      port_hot_reset  <= '0;
      port_warm_reset <= '0;
      port_wake       <= '0;
      mb_rx_release   <= 1'b0;
      mb_tx_go        <= 1'b0;
      ec_clear        <= 1'b0;
      ec_sel_we       <= 1'b0;
    end else begin
      up_wake       <= wr_ctrl && wdata[8];
      mb_rx_release <= wr_mbox_ctrl && wdata[0];
      mb_tx_go      <= wr_mbox_ctrl && wdata[1];
      ec_clear      <= wr && page_count && counter_ok;
      ec_sel_we     <= wr && page_select && counter_ok;
      for (int p = 0; p < PORTS; p++) begin
        port_hot_reset[p]  <= wr_port_ctrl[p] && wdata[2];
        port_warm_reset[p] <= wr_port_ctrl[p] && wdata[3];
        port_wake[p]       <= wr_port_ctrl[p] && wdata[5];
      end
    end
  end

  // Soft reset pulse
  // Reset by the hard reset alone, because the pulse resets the rest of
  // this block.
  logic [3:0] soft_count;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      soft_reset <= 1'b0;
      soft_count <= 4'd0;
    end else if (wr_ctrl && wdata[0]) begin
      soft_reset <= 1'b1;
      soft_count <= 4'd15;
    end else if (soft_reset) begin
      if (soft_count == 4'd0) begin
        soft_reset <= 1'b0;
      end else begin
        soft_count <= soft_count - 4'd1;
      end
    end
  end

  // Over-current latches and port outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oc_latched  <= '0;
      port_pwr_en <= '0;
      port_enable <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (oc_active[p]) begin
          oc_latched[p] <= 1'b1;
        end else if (wr_port_ctrl[p] && wdata[0]) begin
          oc_latched[p] <= 1'b0;
        end
      end
      port_pwr_en <= port_power & ~oc_latched & ~oc_active;
      port_enable <= port_power & ~port_disable & ~oc_latched & ~oc_active;
    end
  end

  // Interrupt status
  always_comb begin
    irq_set = '0;
    for (int p = 0; p < PORTS; p++) begin
      irq_set[p] = port_state[p] != port_state_q[p];
    end
    irq_set[IRQ_MB_RX]    = mb_ev_rx;
    irq_set[IRQ_MB_TX]    = mb_ev_txdone;
    irq_set[IRQ_UP_RESET] = up_reset;
    irq_set[IRQ_OC]       = |(oc_active & ~oc_latched);
    irq_set[IRQ_LANE0]    = lane0_state != lane0_state_q;
  end

  // An event in the cycle of a clearing write is kept
  assign irq_clear = wr_irq_status ? wdata[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status    <= '0;
      irq           <= 1'b0;
      suspend       <= 1'b0;
      lane0_state_q <= LS_DISABLED;
      for (int p = 0; p < PORTS; p++) begin
        port_state_q[p] <= LS_DISABLED;
      end
    end else begin
      irq_status    <= (irq_status & ~irq_clear) | irq_set;
      irq           <= |(irq_status & irq_enable);
      suspend       <= lane0_state == LS_U3;
      lane0_state_q <= lane0_state;
      for (int p = 0; p < PORTS; p++) begin
        port_state_q[p] <= port_state[p];
      end
    end
  end

  assign irq_n = !irq;

endmodule

// SPI register bridge, PCLK side
module sshub_spi_bridge (
  input  logic        clk,
  input  logic        hard_rst_n,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // Request from the frame logic, SCK flops held while it is pending
  input  logic        req_toggle,
  input  logic        req_we,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,

  // Answer to the frame logic
  output logic        ack_toggle,
  output logic        resp_ready,
  output logic [31:0] resp_data,

  // Register bus
  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  // An access that is not acknowledged in ACCESS_LIMIT cycles is withdrawn.
  // An acknowledgement can still arrive for DRAIN_LIMIT cycles after that,
  // from a mailbox access that the hub endpoint committed just before.
  localparam logic [3:0] ACCESS_LIMIT = 4'd11;
  localparam logic [3:0] DRAIN_LIMIT  = 4'd3;

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_ACCESS,
    BRIDGE_DRAIN
  } bridge_t;

  // Request toggle into PCLK
  logic req_seen;

  sshub_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (hard_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  // Let the synchronizer settle after the hard reset
  // A request toggled while the PCLK domain was in hard reset reaches the
  // synchronizer's output only after its reset, and is answered not ready.
  logic [1:0] settle;
  logic       live;

  assign live = settle == 2'd3;

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      settle <= 2'd0;
    end else if (!live) begin
      settle <= settle + 2'd1;
    end
  end

  // Sequence each request
  // These flops are reset by the hard reset only, so that the answer to the
  // write that starts a soft reset survives it.
  bridge_t    state;
  logic [3:0] timer;
  logic       pending;
  logic       start;
  logic       answer;
  logic       answer_ok;
  logic       withdraw;

  assign pending = req_seen != ack_toggle;
  assign start   = state == BRIDGE_IDLE && pending && live && !core_in_reset;

  always_comb begin
    answer    = 1'b0;
    answer_ok = 1'b0;
    withdraw  = 1'b0;
    case (state)
      BRIDGE_IDLE: begin
        answer = pending && (!live || core_in_reset);
      end
      BRIDGE_ACCESS: begin
        answer    = ack;
        answer_ok = ack;
        withdraw  = !ack && (core_in_reset || timer == ACCESS_LIMIT);
      end
      BRIDGE_DRAIN: begin
        answer    = ack || timer == DRAIN_LIMIT;
        answer_ok = ack;
      end
      default: begin
        answer = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      state      <= BRIDGE_IDLE;
      timer      <= 4'd0;
      ack_toggle <= 1'b0;
      resp_ready <= 1'b0;
      resp_data  <= '0;
    end else begin
      if (start) begin
        state <= BRIDGE_ACCESS;
        timer <= 4'd0;
      end else if (withdraw) begin
        state <= BRIDGE_DRAIN;
        timer <= 4'd0;
      end else if (answer) begin
        state <= BRIDGE_IDLE;
      end else if (state != BRIDGE_IDLE) begin
        timer <= timer + 4'd1;
      end

      if (answer) begin
        ack_toggle <= !ack_toggle;
        resp_ready <= answer_ok;
      end

      if (answer_ok) begin
        resp_data <= rdata;
      end
    end
  end

  // Drive the register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req   <= 1'b0;
      we    <= 1'b0;
      addr  <= '0;
      wdata <= '0;
    end else if (start) begin
      req   <= 1'b1;
      we    <= req_we;
      addr  <= req_addr;
      wdata <= req_wdata;
    end else if (ack || withdraw) begin
      req   <= 1'b0;
    end
  end

endmodule

// SPI target and register bridge
module sshub_spi (
  // SCK domain
  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        rst_n,
  input  logic        test_mode,

  // PCLK domain
  input  logic        pclk,
  input  logic        hard_rst_n,
  input  logic        prst_n,
  input  logic        core_in_reset,
  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  // Crossing between the frame logic and the bridge
  logic        req_toggle;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        resp_ready;
  logic [31:0] resp_data;

  sshub_spi_frame u_frame (
    .sck           (sck),
    .cs_n          (cs_n),
    .mosi          (mosi),
    .miso          (miso),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .req_toggle    (req_toggle),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data),
    .core_in_reset (core_in_reset)
  );

  sshub_spi_bridge u_bridge (
    .clk           (pclk),
    .hard_rst_n    (hard_rst_n),
    .rst_n         (prst_n),
    .core_in_reset (core_in_reset),
    .req_toggle    (req_toggle),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data),
    .req           (req),
    .we            (we),
    .addr          (addr),
    .wdata         (wdata),
    .ack           (ack),
    .rdata         (rdata)
  );

endmodule

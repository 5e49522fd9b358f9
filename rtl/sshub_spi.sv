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
  input  logic        prst_n,
  input  logic        core_in_reset,
  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);
endmodule

// PCLK domain reset control
module sshub_rstctl (
  input  logic clk,
  input  logic rst_pad_n,
  input  logic test_mode,
  input  logic phy_status_any,
  input  logic soft_reset,
  input  logic mbist_busy,
  input  logic up_reset,
  output logic hard_rst_n,
  output logic func_rst_n,
  output logic pkt_rst_n,
  output logic core_in_reset
);

  logic pad_rst_n;
  logic phy_quiet;
  logic hard_q;
  logic func_q;
  logic pkt_q;
  logic busy_q;
  logic func_next;

  // Synchronize the pad reset
  sshub_rstsync u_pad_sync (
    .clk       (clk),
    .rst_n_in  (rst_pad_n),
    .test_mode (test_mode),
    .rst_n_out (pad_rst_n)
  );

  // Wait for PhyStatus to fall
  // The inverted status is synchronized so that the synchronizer's reset
  // value reads as "PHY not ready" and the hard reset is never released early.
  sshub_sync #(.WIDTH (1)) u_phy_sync (
    .clk   (clk),
    .rst_n (pad_rst_n),
    .d     (!phy_status_any),
    .q     (phy_quiet)
  );

  // Hold the hard reset until the PLL has locked
  always_ff @(posedge clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      hard_q <= 1'b0;
    end else if (phy_quiet) begin
      hard_q <= 1'b1;
    end
  end

  // Functional and packet resets
  assign func_next = hard_q && !soft_reset && !mbist_busy;

  always_ff @(posedge clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      func_q <= 1'b0;
      pkt_q  <= 1'b0;
      busy_q <= 1'b1;
    end else begin
      func_q <= func_next;
      pkt_q  <= func_next && !up_reset;
      busy_q <= !func_next;
    end
  end

  // Bypass every reset in test mode
  assign hard_rst_n    = test_mode ? rst_pad_n : hard_q;
  assign func_rst_n    = test_mode ? rst_pad_n : func_q;
  assign pkt_rst_n     = test_mode ? rst_pad_n : pkt_q;
  assign core_in_reset = busy_q;

endmodule

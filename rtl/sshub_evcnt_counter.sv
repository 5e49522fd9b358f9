// One event counter with its select
module sshub_evcnt_counter
  import sshub_pkg::*;
#(
  parameter logic [3:0] RESET_SELECT = 4'd0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] ev,
  input  logic              sel_we,
  input  logic [3:0]        sel_wdata,
  input  logic              clear,
  output logic [31:0]       count,
  output logic [3:0]        sel
);

  // Register the selected event
  logic hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= ev[sel];
    end
  end

  // Gate the clock to the counter and its select
  logic gclk;

  sshub_clkgate u_gate (
    .clk     (clk),
    .en      (hit || clear || sel_we),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Count, clear or load the select
  // A clear in the cycle of an event wins, so the event is not counted.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sel   <= RESET_SELECT;
    end else begin
      count <= clear ? '0 : count + {31'd0, hit};
      if (sel_we) begin
        sel <= sel_wdata;
      end
    end
  end

endmodule

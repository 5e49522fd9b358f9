// Event counters
module sshub_evcnt
  import sshub_pkg::*;
#(
  parameter int EVENT_COUNTERS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] ev [PORTS],

  // Register access
  input  logic              sel_we,
  input  logic [1:0]        port,
  input  logic [3:0]        index,
  input  logic [3:0]        sel_wdata,
  input  logic              clear,
  output logic [31:0]       count,
  output logic [3:0]        sel
);

  logic [31:0] counts [PORTS][EVENT_COUNTERS];
  logic [3:0]  sels   [PORTS][EVENT_COUNTERS];

  // Counters
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar k = 0; k < EVENT_COUNTERS; k++) begin : g_counter
      logic addressed;

      assign addressed = port == 2'(p) && index == 4'(k);

      sshub_evcnt_counter #(
        .RESET_SELECT (4'(k % EVENTS))
      ) u_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .ev        (ev[p]),
        .sel_we    (sel_we && addressed),
        .sel_wdata (sel_wdata),
        .clear     (clear && addressed),
        .count     (counts[p][k]),
        .sel       (sels[p][k])
      );
    end
  end

  // Register the addressed counter and select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sel   <= 4'd0;
    end else begin
      count <= '0;
      sel   <= 4'd0;
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < EVENT_COUNTERS; k++) begin
          if (port == 2'(p) && index == 4'(k)) begin
            count <= counts[p][k];
            sel   <= sels[p][k];
          end
        end
      end
    end
  end

endmodule

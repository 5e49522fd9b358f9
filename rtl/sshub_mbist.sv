// March C+ engines, one per memory group
module sshub_mbist (
  input  logic         clk,
  input  logic         rst_n,

  // From the TAP, asynchronous
  input  logic [2:0]   group_en,
  input  logic         start,
  output logic         ack,
  output logic [35:0]  status,
  output logic         busy,

  // Memory BIST ports: 0 upbuf1, 1 upbuf2, 2 upbuf3, 3 upbuf4, 4 mailbox, 5 hdrstore, 6 dnbuf
  output logic         bist_en   [7],
  output logic         bist_men  [7],
  output logic         bist_wen  [7],
  output logic         bist_ren  [7],
  output logic [7:0]   bist_addr [7],
  output logic [63:0]  bist_din  [7],
  input  logic [63:0]  bist_dout [7]
);

  // Synchronize the request
  logic       start_sync;
  logic [2:0] group_sync;

  sshub_sync #(.WIDTH (1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_sync)
  );

  sshub_sync #(.WIDTH (3)) u_group_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (group_en),
    .q     (group_sync)
  );

  // Accept a start only after it has been seen low since reset
  // A request that is still high when the reset ends counts as taken, so
  // it is acknowledged and dropped rather than run again.
  logic [1:0] settle;
  logic       ready;
  logic       taken;
  logic       accept;
  logic       waiting;
  logic [2:0] wait_count;
  logic [4:0] tail_count;
  logic [2:0] go;
  logic [2:0] active;

  assign ready  = settle[1];
  assign accept = ready && start_sync && !taken && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      taken  <= 1'b1;
      ack    <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (ready && !start_sync) begin
        taken <= 1'b0;
      end else if (accept) begin
        taken <= 1'b1;
      end
      ack <= ready && start_sync && (taken || accept);
    end
  end

  // Let the functional reset take hold, then start every enabled group
  // The functional logic enters reset two cycles after busy rises, and its
  // memory enables must be low for a cycle before A_BIST_EN rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      waiting    <= 1'b0;
      wait_count <= 3'd0;
      tail_count <= 5'd0;
      go         <= 3'b000;
    end else begin
      go <= 3'b000;
      if (accept) begin
        busy       <= 1'b1;
        waiting    <= 1'b1;
        wait_count <= 3'd0;
      end else if (waiting) begin
        wait_count <= wait_count + 3'd1;
        if (wait_count == 3'd3) begin
          waiting <= 1'b0;
          go      <= group_sync;
        end
      end
      if (waiting || go != 3'b000 || active != 3'b000) begin
        tail_count <= 5'd16;
      end else if (busy) begin
        tail_count <= tail_count - 5'd1;
        if (tail_count == 5'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Group engines
  logic       group_en_out   [3];
  logic       group_wen      [3];
  logic       group_ren      [3];
  logic [7:0] group_addr     [3];
  logic       group_data     [3];
  logic       g0_men         [2];
  logic       g1_men         [3];
  logic       g2_men         [2];
  logic [63:0] g0_dout       [2];
  logic [63:0] g1_dout       [3];
  logic [63:0] g2_dout       [2];

  assign g0_dout[0] = bist_dout[0];
  assign g0_dout[1] = bist_dout[1];
  assign g1_dout[0] = bist_dout[2];
  assign g1_dout[1] = bist_dout[3];
  assign g1_dout[2] = bist_dout[4];
  assign g2_dout[0] = bist_dout[5];
  assign g2_dout[1] = bist_dout[6];

  sshub_mbist_group #(
    .MACROS (2),
    .SMALL  (3'b000)
  ) u_group0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (accept),
    .go        (go[0]),
    .active    (active[0]),
    .status    (status[11:0]),
    .bist_en   (group_en_out[0]),
    .bist_men  (g0_men),
    .bist_wen  (group_wen[0]),
    .bist_ren  (group_ren[0]),
    .bist_addr (group_addr[0]),
    .bist_data (group_data[0]),
    .bist_dout (g0_dout)
  );

  sshub_mbist_group #(
    .MACROS (3),
    .SMALL  (3'b100)
  ) u_group1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (accept),
    .go        (go[1]),
    .active    (active[1]),
    .status    (status[23:12]),
    .bist_en   (group_en_out[1]),
    .bist_men  (g1_men),
    .bist_wen  (group_wen[1]),
    .bist_ren  (group_ren[1]),
    .bist_addr (group_addr[1]),
    .bist_data (group_data[1]),
    .bist_dout (g1_dout)
  );

  sshub_mbist_group #(
    .MACROS (2),
    .SMALL  (3'b001)
  ) u_group2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (accept),
    .go        (go[2]),
    .active    (active[2]),
    .status    (status[35:24]),
    .bist_en   (group_en_out[2]),
    .bist_men  (g2_men),
    .bist_wen  (group_wen[2]),
    .bist_ren  (group_ren[2]),
    .bist_addr (group_addr[2]),
    .bist_data (group_data[2]),
    .bist_dout (g2_dout)
  );

  // Fan each group out to its macros
  assign bist_men[0] = g0_men[0];
  assign bist_men[1] = g0_men[1];
  assign bist_men[2] = g1_men[0];
  assign bist_men[3] = g1_men[1];
  assign bist_men[4] = g1_men[2];
  assign bist_men[5] = g2_men[0];
  assign bist_men[6] = g2_men[1];

  for (genvar m = 0; m < 7; m++) begin : g_port
    localparam int GROUP = (m < 2) ? 0 : (m < 5) ? 1 : 2;

    assign bist_en[m]   = group_en_out[GROUP];
    assign bist_wen[m]  = group_wen[GROUP];
    assign bist_ren[m]  = group_ren[GROUP];
    assign bist_addr[m] = group_addr[GROUP];
    assign bist_din[m]  = {64{group_data[GROUP]}};
  end

endmodule

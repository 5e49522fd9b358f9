// SPI frame logic
module sshub_spi_frame (
  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        rst_n,
  input  logic        test_mode,

  // Request to the bridge, held until it is answered
  output logic        req_toggle,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  // Answer from the bridge, PCLK flops qualified by ack_toggle
  input  logic        ack_toggle,
  input  logic        resp_ready,
  input  logic [31:0] resp_data,
  input  logic        core_in_reset
);

  localparam logic [7:0] CMD_READ   = 8'h0B;
  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_STATUS = 8'h05;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_READ,
    KIND_WRITE,
    KIND_STATUS
  } kind_t;

  // Frame resets
  // The frame logic is held in reset while spi_cs_n is high, so it needs no
  // SCK edge to leave reset. In test mode the pad reset alone controls it.
  logic frame_rst_n;
  logic idle_rst_n;

  assign frame_rst_n = test_mode ? rst_n : (rst_n && !cs_n);
  assign idle_rst_n  = test_mode ? rst_n : !cs_n;

  // Answer and core state into SCK
  logic ack_sync;
  logic reset_sync;

  sshub_sync #(
    .WIDTH (2)
  ) u_answer_sync (
    .clk   (sck),
    .rst_n (rst_n),
    .d     ({core_in_reset, ack_toggle}),
    .q     ({reset_sync, ack_sync})
  );

  // Mark a frame that saw an SCK edge
  // This flop is not reset by rst_n, so a frame logic that leaves reset in
  // mid-frame finds it set on its first edge and ignores the frame.
  logic started;

  always_ff @(posedge sck or negedge idle_rst_n) begin
    if (!idle_rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Frame state
  logic [6:0]  edges;
  logic [6:0]  edge_now;
  logic        fresh;
  kind_t       kind;
  logic [31:0] shift;
  logic [31:0] mosi_word;
  logic [15:0] frame_addr;
  logic        issued;
  logic        ready;
  logic        answered;
  logic        ready_now;
  logic        issue_read;
  logic        issue_write;
  logic        load_data;
  logic        miso_next;

  assign edge_now  = edges + 7'd1;
  assign mosi_word = {shift[30:0], mosi};
  assign answered  = ack_sync == req_toggle;
  assign ready_now = issued && answered && resp_ready;

  assign issue_read  = kind == KIND_READ && edge_now == 7'd24 && answered;
  assign issue_write = kind == KIND_WRITE && edge_now == 7'd56 && answered;
  assign load_data   = kind == KIND_READ && edge_now == 7'd32;

  // Choose the bit launched at this edge
  always_comb begin
    miso_next = 1'b0;
    case (kind)
      KIND_READ: begin
        if (load_data) begin
          miso_next = ready_now && resp_data[31];
        end else if (edge_now > 7'd32 && edge_now < 7'd64) begin
          miso_next = shift[31];
        end else if (edge_now == 7'd70) begin
          miso_next = reset_sync;
        end else if (edge_now == 7'd71) begin
          miso_next = ready;
        end
      end
      KIND_WRITE: begin
        if (edge_now == 7'd62) begin
          miso_next = reset_sync;
        end else if (edge_now == 7'd63) begin
          miso_next = ready_now;
        end
      end
      KIND_STATUS: begin
        if (edge_now == 7'd14) begin
          miso_next = reset_sync;
        end else if (edge_now == 7'd15) begin
          miso_next = answered && resp_ready;
        end
      end
      default: begin
        miso_next = 1'b0;
      end
    endcase
  end

  // Shift, decode and launch
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edges      <= 7'd0;
      fresh      <= 1'b0;
      kind       <= KIND_NONE;
      shift      <= '0;
      frame_addr <= '0;
      issued     <= 1'b0;
      ready      <= 1'b0;
      miso       <= 1'b0;
    end else begin
      if (edges != 7'd127) begin
        edges <= edge_now;
      end

      if (edges == 7'd0) begin
        fresh <= !started;
      end

      if (edge_now == 7'd8) begin
        if (!fresh) begin
          kind <= KIND_NONE;
        end else if (mosi_word[7:0] == CMD_READ) begin
          kind <= KIND_READ;
        end else if (mosi_word[7:0] == CMD_WRITE) begin
          kind <= KIND_WRITE;
        end else if (mosi_word[7:0] == CMD_STATUS) begin
          kind <= KIND_STATUS;
        end else begin
          kind <= KIND_NONE;
        end
      end

      if (load_data) begin
        shift <= ready_now ? {resp_data[30:0], 1'b0} : '0;
        ready <= ready_now;
      end else begin
        shift <= mosi_word;
      end

      if (edge_now == 7'd24) begin
        frame_addr <= mosi_word[15:0];
      end

      if (issue_read || issue_write) begin
        issued <= 1'b1;
      end

      miso <= miso_next;
    end
  end

  // Hold the request for the bridge
  // These flops survive the end of the frame, because a write whose status
  // is left unclocked still completes in the PCLK domain.
  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_we     <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
    end else if (issue_read) begin
      req_toggle <= !req_toggle;
      req_we     <= 1'b0;
      req_addr   <= mosi_word[15:0];
    end else if (issue_write) begin
      req_toggle <= !req_toggle;
      req_we     <= 1'b1;
      req_addr   <= frame_addr;
      req_wdata  <= mosi_word;
    end
  end

endmodule

// Downstream payload buffer control
module sshub_dnbuf (
  input  logic        clk,
  input  logic        rst_n,

  // Write stream from the router
  input  logic        wr_start,
  output logic        wr_ok,
  output logic        wr_region,
  input  logic        wr_valid,
  input  logic [31:0] wr_word,
  input  logic        wr_end,
  input  logic [31:0] wr_crc,
  input  logic        wr_abort,

  // Read stream to the router
  input  logic        rd_start,
  input  logic        rd_region,
  output logic        rd_busy,
  output logic        rd_valid,
  output logic [31:0] rd_word,
  output logic        rd_end,
  output logic [31:0] rd_crc,
  output logic        rd_abort,

  // Region release
  input  logic        rel,
  input  logic        rel_region,
  output logic [1:0]  free_regions,

  // Memory, read data registered in the wrapper
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);

  // Region state
  logic [1:0]  used;
  logic [1:0]  ended;
  logic [1:0]  aborted;
  logic [8:0]  count [2];
  logic [31:0] crc [2];

  // Write stream
  logic        wr_active;
  logic        wr_sel;
  logic        low_valid;
  logic [31:0] low_word;
  logic [63:0] row_data;
  logic [7:0]  row_addr;
  logic        row_pending;
  logic        row_done;
  logic [7:0]  row_addr_next;

  // Read stream
  logic        rd_active;
  logic        rd_sel;
  logic [6:0]  rd_row;
  logic [8:0]  rd_index;
  logic        rd_pipe1;
  logic        rd_pipe2;
  logic        rd_stream;
  logic        rd_mark1;
  logic        rd_mark2;
  logic        rd_here;
  logic        high_turn;
  logic [31:0] high_word;
  logic        start_ok;
  logic        read_next;
  logic        write_next;
  logic        out_step;
  logic        out_word;
  logic [8:0]  rd_count;
  logic        rd_ended;

  // Allocate a free region at the start of a write
  assign wr_ok        = !(used[0] && used[1]);
  assign wr_region    = used[0];
  assign free_regions = 2'd2 - {1'b0, used[0]} - {1'b0, used[1]};

  // Pack two words per row
  assign row_done = wr_active && ((wr_valid && low_valid) || (wr_end && low_valid));

  always_comb begin
    row_addr_next = {wr_sel, count[wr_sel][7:1]};
  end

  // Give the port to a read every other cycle, writes take the cycles between
  // A completed row waits at most one cycle, and row_data stays unchanged for
  // two cycles after it is loaded, so mem_din needs no register of its own.
  assign start_ok   = rd_start && !rd_busy;
  assign read_next  = start_ok || (rd_active && !mem_ren);
  assign write_next = (row_done || row_pending) && !read_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= 8'd0;
    end else begin
      mem_men <= read_next || write_next;
      mem_wen <= write_next;
      mem_ren <= read_next;
      if (read_next) begin
        mem_addr <= start_ok ? {rd_region, 7'd0} : {rd_sel, rd_row};
      end else if (write_next) begin
        mem_addr <= row_done ? row_addr_next : row_addr;
      end
    end
  end

  assign mem_din = row_data;

  // Write stream and region state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used        <= 2'b00;
      ended       <= 2'b00;
      aborted     <= 2'b00;
      count[0]    <= 9'd0;
      count[1]    <= 9'd0;
      crc[0]      <= 32'd0;
      crc[1]      <= 32'd0;
      wr_active   <= 1'b0;
      wr_sel      <= 1'b0;
      low_valid   <= 1'b0;
      low_word    <= 32'd0;
      row_data    <= 64'd0;
      row_addr    <= 8'd0;
      row_pending <= 1'b0;
    end else begin
      // Release a region
      if (rel) begin
        used[rel_region] <= 1'b0;
      end

      // Open a region
      if (wr_start && wr_ok) begin
        used[wr_region]    <= 1'b1;
        ended[wr_region]   <= 1'b0;
        aborted[wr_region] <= 1'b0;
        count[wr_region]   <= 9'd0;
        wr_active          <= 1'b1;
        wr_sel             <= wr_region;
        low_valid          <= 1'b0;
      end else if (wr_active) begin
        // Take a word
        if (wr_valid) begin
          count[wr_sel] <= count[wr_sel] + 9'd1;
          low_valid     <= !low_valid;
          if (!low_valid) begin
            low_word <= wr_word;
          end
        end

        // Close the region with its CRC-32 and abort flag
        if (wr_end) begin
          ended[wr_sel]   <= 1'b1;
          aborted[wr_sel] <= wr_abort;
          crc[wr_sel]     <= wr_crc;
          wr_active       <= 1'b0;
          low_valid       <= 1'b0;
        end
      end

      // Hold a completed row until the port is free
      if (row_done) begin
        row_data <= {wr_word, low_word};
        row_addr <= row_addr_next;
      end
      row_pending <= (row_done || row_pending) && read_next;
    end
  end

  // Read stream
  // Row data is in the wrapper register two cycles after the read. The low
  // word goes out in that cycle and the high word one cycle later, so one
  // row per two cycles keeps the stream without gaps.
  assign rd_count = count[rd_sel];
  assign rd_ended = ended[rd_sel];
  assign rd_here  = rd_pipe2 && rd_mark2 == rd_stream;
  assign out_step = rd_active && (rd_here || high_turn);
  assign out_word = rd_index < rd_count;
  assign rd_valid = out_step && out_word;
  assign rd_end   = out_step && !out_word;
  assign rd_word  = high_turn ? high_word : mem_dout[31:0];
  assign rd_crc   = crc[rd_sel];
  assign rd_busy  = rd_active;

  // A word not yet written ends the stream with an abort, which the
  // router's start rule never lets happen.
  assign rd_abort = rd_end && (aborted[rd_sel] || !rd_ended);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      rd_sel    <= 1'b0;
      rd_row    <= 7'd0;
      rd_index  <= 9'd0;
      rd_pipe1  <= 1'b0;
      rd_pipe2  <= 1'b0;
      rd_stream <= 1'b0;
      rd_mark1  <= 1'b0;
      rd_mark2  <= 1'b0;
      high_turn <= 1'b0;
      high_word <= 32'd0;
    end else begin
      // Mark each read with its stream, so that rows read ahead for a
      // stream that has ended are dropped and a new stream can start at once
      rd_pipe1 <= mem_ren;
      rd_pipe2 <= rd_pipe1;
      rd_mark1 <= rd_stream;
      rd_mark2 <= rd_mark1;

      // Start a stream
      if (start_ok) begin
        rd_stream <= !rd_stream;
        rd_active <= 1'b1;
        rd_sel    <= rd_region;
        rd_row    <= 7'd1;
        rd_index  <= 9'd0;
        high_turn <= 1'b0;
      end else if (read_next) begin
        rd_row <= rd_row + 7'd1;
      end

      // Step through the words, then close
      if (out_step) begin
        rd_index  <= rd_index + 9'd1;
        high_turn <= rd_here && out_word;
        if (rd_here) begin
          high_word <= mem_dout[63:32];
        end
        if (!out_word) begin
          rd_active <= 1'b0;
        end
      end
    end
  end

endmodule

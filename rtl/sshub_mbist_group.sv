// March C+ engine for one memory group
module sshub_mbist_group #(
  parameter int         MACROS = 2,
  parameter logic [2:0] SMALL  = 3'b000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         go,
  output logic         active,
  output logic [11:0]  status,

  output logic         bist_en,
  output logic         bist_men [MACROS],
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  input  logic [63:0]  bist_dout [MACROS]
);

  typedef enum logic [1:0] {
    IDLE,
    ENABLE,
    RUN,
    FLUSH
  } phase_t;

  phase_t     phase;
  logic [1:0] macro;
  logic [2:0] element;
  logic [1:0] op;
  logic [7:0] addr;
  logic [2:0] flush_count;

  // Decode the current March operation
  logic [7:0] last_row;
  logic       down;
  logic       single;
  logic       write;
  logic       data;
  logic       last_op;
  logic       last_addr;
  logic       last_element;
  logic       last_macro;

  assign last_row     = SMALL[macro] ? 8'd63 : 8'd255;
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign single       = (element == 3'd0) || (element == 3'd5);
  assign write        = (element == 3'd0) || (op == 2'd1);
  assign last_op      = single || (op == 2'd2);
  assign last_addr    = down ? (addr == 8'd0) : (addr == last_row);
  assign last_element = (element == 3'd5);
  assign last_macro   = (macro == 2'(MACROS - 1));

  always_comb begin
    case (element)
      3'd1,
      3'd3:    data = (op != 2'd0);
      3'd2,
      3'd4:    data = (op == 2'd0);
      default: data = 1'b0;
    endcase
  end

  // Step through elements, addresses and macros
  logic [2:0] next_element;
  logic [7:0] first_addr;

  assign next_element = element + 3'd1;
  assign first_addr   = ((next_element == 3'd3) || (next_element == 3'd4)) ? last_row : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      macro       <= 2'd0;
      element     <= 3'd0;
      op          <= 2'd0;
      addr        <= 8'd0;
      flush_count <= 3'd0;
      bist_en     <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (go) begin
            phase   <= ENABLE;
            bist_en <= 1'b1;
          end
        end
        ENABLE: begin
          phase   <= RUN;
          macro   <= 2'd0;
          element <= 3'd0;
          op      <= 2'd0;
          addr    <= 8'd0;
        end
        RUN: begin
          if (!last_op) begin
            op <= op + 2'd1;
          end else begin
            op <= 2'd0;
            if (!last_addr) begin
              addr <= down ? addr - 8'd1 : addr + 8'd1;
            end else if (!last_element) begin
              element <= next_element;
              addr    <= first_addr;
            end else if (!last_macro) begin
              macro   <= macro + 2'd1;
              element <= 3'd0;
              addr    <= 8'd0;
            end else begin
              phase       <= FLUSH;
              flush_count <= 3'd0;
            end
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 3'd1;
          if (flush_count == 3'd1) begin
            bist_en <= 1'b0;
          end
          if (flush_count == 3'd4) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign active = (phase != IDLE);

  // Register the operation at the macro pins
  logic [1:0] issue_macro;
  logic       issue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= 8'd0;
      bist_data   <= 1'b0;
      issue_macro <= 2'd0;
      issue_read  <= 1'b0;
    end else begin
      bist_wen    <= (phase == RUN) && write;
      bist_ren    <= (phase == RUN) && !write;
      bist_addr   <= addr;
      bist_data   <= data;
      issue_macro <= macro;
      issue_read  <= (phase == RUN) && !write;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_men
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_men[m] <= 1'b0;
      end else begin
        bist_men[m] <= (phase == RUN) && (macro == 2'(m));
      end
    end
  end

  // Follow each read to its data, two cycles after the request, and to the
  // registered compare one cycle later
  logic       read_valid;
  logic       read_data;
  logic [1:0] read_macro;
  logic [7:0] read_addr;
  logic       check_valid [2];
  logic       check_data  [2];
  logic [1:0] check_macro [2];
  logic [7:0] check_addr  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data  <= 1'b0;
      read_macro <= 2'd0;
      read_addr  <= 8'd0;
      for (int s = 0; s < 2; s++) begin
        check_valid[s] <= 1'b0;
        check_data[s]  <= 1'b0;
        check_macro[s] <= 2'd0;
        check_addr[s]  <= 8'd0;
      end
    end else begin
      read_valid     <= issue_read;
      read_data      <= bist_data;
      read_macro     <= issue_macro;
      read_addr      <= bist_addr;
      check_valid[0] <= read_valid;
      check_data[0]  <= read_data;
      check_macro[0] <= read_macro;
      check_addr[0]  <= read_addr;
      check_valid[1] <= check_valid[0];
      check_data[1]  <= check_data[0];
      check_macro[1] <= check_macro[0];
      check_addr[1]  <= check_addr[0];
    end
  end

  // Compare read data with all zeros or all ones
  // Each macro's reduction is registered on its own, near its read register,
  // because a group's macros stand apart and the compare across them took
  // the whole read cycle.
  logic [3:0] all_zero;
  logic [3:0] all_one;
  logic       mismatch;

  for (genvar m = 0; m < 4; m++) begin : g_compare
    if (m < MACROS) begin : g_used
      logic dout_zero;
      logic dout_one;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          dout_zero <= 1'b1;
          dout_one  <= 1'b1;
        end else begin
          dout_zero <= ~|bist_dout[m];
          dout_one  <= &bist_dout[m];
        end
      end

      assign all_zero[m] = dout_zero;
      assign all_one[m]  = dout_one;
    end else begin : g_unused
      assign all_zero[m] = 1'b1;
      assign all_one[m]  = 1'b1;
    end
  end

  assign mismatch = check_valid[1] && (check_data[1] ? !all_one[check_macro[1]] : !all_zero[check_macro[1]]);

  // Keep the first failure
  logic       done;
  logic       fail;
  logic [1:0] fail_macro;
  logic [7:0] fail_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_macro <= 2'd0;
      fail_addr  <= 8'd0;
    end else if (clear) begin
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_macro <= 2'd0;
      fail_addr  <= 8'd0;
    end else begin
      if (mismatch && !fail) begin
        fail       <= 1'b1;
        fail_macro <= check_macro[1];
        fail_addr  <= check_addr[1];
      end
      if (phase == FLUSH && flush_count == 3'd4) begin
        done <= 1'b1;
      end
    end
  end

  assign status = {fail_addr, fail_macro, fail, done};

endmodule

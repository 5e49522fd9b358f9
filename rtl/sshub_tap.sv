// IEEE 1149.1 test access port
module sshub_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Boundary scan: inputs seen at the pads, outputs from the core and to the pads
  input  logic [9:0]  bs_pad_in,
  input  logic [6:0]  bs_core_out,
  output logic [6:0]  bs_pad_out,
  output logic        extest,

  // Memory test
  output logic [2:0]  mbist_group_en,
  output logic        mbist_start,
  input  logic        mbist_ack,
  input  logic [35:0] mbist_status
);

  // Controller states, with the encoding suggested by the standard
  localparam logic [3:0] EXIT2_DR   = 4'h0;
  localparam logic [3:0] EXIT1_DR   = 4'h1;
  localparam logic [3:0] SHIFT_DR   = 4'h2;
  localparam logic [3:0] PAUSE_DR   = 4'h3;
  localparam logic [3:0] SELECT_IR  = 4'h4;
  localparam logic [3:0] UPDATE_DR  = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR  = 4'h7;
  localparam logic [3:0] EXIT2_IR   = 4'h8;
  localparam logic [3:0] EXIT1_IR   = 4'h9;
  localparam logic [3:0] SHIFT_IR   = 4'hA;
  localparam logic [3:0] PAUSE_IR   = 4'hB;
  localparam logic [3:0] RUN_IDLE   = 4'hC;
  localparam logic [3:0] UPDATE_IR  = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET      = 4'hF;

  localparam logic [3:0]  I_EXTEST       = 4'b0000;
  localparam logic [3:0]  I_IDCODE       = 4'b0001;
  localparam logic [3:0]  I_SAMPLE       = 4'b0010;
  localparam logic [3:0]  I_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  I_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE         = 32'h15B5_0001;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      RESET:      state_next = tms ? RESET     : RUN_IDLE;
      RUN_IDLE:   state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  state_next = tms ? RESET     : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      default:    state_next = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register, updated on the falling edge as the standard asks
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= I_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        default:    ir_shift <= ir_shift;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir     <= I_IDCODE;
      extest <= 1'b0;
    end else if (state == RESET) begin
      ir     <= I_IDCODE;
      extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir     <= ir_shift;
      extest <= (ir_shift == I_EXTEST);
    end
  end

  // Decode the data register
  logic sel_idcode;
  logic sel_bsr;
  logic sel_ctrl;
  logic sel_status;
  logic sel_bypass;

  assign sel_idcode = (ir == I_IDCODE);
  assign sel_bsr    = (ir == I_EXTEST) || (ir == I_SAMPLE);
  assign sel_ctrl   = (ir == I_MBIST_CTRL);
  assign sel_status = (ir == I_MBIST_STATUS);
  assign sel_bypass = !(sel_idcode || sel_bsr || sel_ctrl || sel_status);

  // Bring the memory test handshake into TCK
  logic       ack_sync;
  logic [2:0] done_sync;

  sshub_sync #(.WIDTH (1)) u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_ack),
    .q     (ack_sync)
  );

  // The failure fields are settled before done rises, so only done is
  // synchronized and the rest is captured as held data.
  sshub_sync #(.WIDTH (3)) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_status[24], mbist_status[12], mbist_status[0]}),
    .q     (done_sync)
  );

  // Capture values
  logic [35:0] capture;
  logic [35:0] status_capture;

  always_comb begin
    status_capture     = mbist_status;
    status_capture[0]  = done_sync[0];
    status_capture[12] = done_sync[1];
    status_capture[24] = done_sync[2];
  end

  always_comb begin
    capture = 36'd0;
    if (sel_idcode) begin
      capture[31:0] = IDCODE;
    end
    if (sel_bsr) begin
      capture[16:0] = {bs_core_out, bs_pad_in};
    end
    if (sel_ctrl) begin
      capture[4:0] = {ack_sync, mbist_start, mbist_group_en};
    end
    if (sel_status) begin
      capture = status_capture;
    end
  end

  // Shift through one register whose length follows the instruction
  // Every data register is captured before it is shifted, so the data
  // registers share one shift stage and only the update stages are separate.
  logic [35:0] dr;
  logic [35:0] dr_shifted;

  always_comb begin
    dr_shifted     = {tdi, dr[35:1]};
    dr_shifted[0]  = sel_bypass ? tdi : dr[1];
    dr_shifted[4]  = sel_ctrl ? tdi : dr[5];
    dr_shifted[16] = sel_bsr ? tdi : dr[17];
    dr_shifted[31] = sel_idcode ? tdi : dr[32];
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= 36'd0;
    end else begin
      case (state)
        CAPTURE_DR: dr <= capture;
        SHIFT_DR:   dr <= dr_shifted;
        default:    dr <= dr;
      endcase
    end
  end

  // Launch TDO on the rising edge with the bit that the next edge samples
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      case (state)
        CAPTURE_DR: tdo <= capture[0];
        SHIFT_DR:   tdo <= dr_shifted[0];
        CAPTURE_IR: tdo <= 1'b1;
        SHIFT_IR:   tdo <= ir_shift[1];
        default:    tdo <= tdo;
      endcase
      tdo_en <= (state_next == SHIFT_DR) || (state_next == SHIFT_IR);
    end
  end

  // Update stages, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bs_pad_out     <= 7'd0;
      mbist_group_en <= 3'd0;
      mbist_start    <= 1'b0;
    end else if (state == RESET) begin
      bs_pad_out     <= 7'd0;
      mbist_group_en <= 3'd0;
      mbist_start    <= 1'b0;
    end else if (state == UPDATE_DR && sel_bsr) begin
      bs_pad_out <= dr[16:10];
    end else if (state == UPDATE_DR && sel_ctrl) begin
      mbist_group_en <= dr[2:0];
      mbist_start    <= dr[3];
    end else if (ack_sync) begin
      mbist_start <= 1'b0;
    end
  end

endmodule

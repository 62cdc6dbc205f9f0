// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST control and status registers.
module chn_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        mbist_start_ack,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic [10:0] mbist_pass,
  input  logic [3:0]  mbist_fail_macro,
  input  logic [8:0]  mbist_fail_addr,
  output logic        mbist_start_req,
  output logic [10:0] mbist_mask
);

  localparam logic [31:0] IDCODE_VALUE = 32'h15C4_E001;

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STAT = 4'b1001;

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n reaches the state register without a synchronizer. tms is high across the release, so
  // the first edge after it keeps Test-Logic-Reset whatever the recovery time.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= INSTR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= INSTR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // MBIST STATUS FROM CLK
  logic ack_sync;
  logic done_sync;
  logic busy_sync;

  chn_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_start_ack),
    .q     (ack_sync)
  );

  chn_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  chn_sync u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  // A run counts as busy from the start request on, so that busy never gaps before the clk side
  // answers. The status fields are read only while done is high and no start is in flight,
  // because the clk side holds them static only then.
  logic        run_busy;
  logic        start_pending;
  logic        status_valid;
  logic [25:0] status;

  assign run_busy = busy_sync | start_pending | mbist_start_req | ack_sync;
  assign status_valid = done_sync & !mbist_start_req & !ack_sync;
  assign status[25:2] = status_valid ? {mbist_fail_addr, mbist_fail_macro, mbist_pass} : 24'd0;
  assign status[1] = run_busy;
  assign status[0] = status_valid;

  // DATA REGISTERS
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:     dr_shift <= IDCODE_VALUE;
        INSTR_MBIST_CTRL: dr_shift <= {20'd0, run_busy, mbist_mask};
        INSTR_MBIST_STAT: dr_shift <= {6'd0, status};
        default:          dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:     dr_shift <= {tdi, dr_shift[31:1]};
        INSTR_MBIST_CTRL: dr_shift[11:0] <= {tdi, dr_shift[11:1]};
        INSTR_MBIST_STAT: dr_shift[25:0] <= {tdi, dr_shift[25:1]};
        default:          dr_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST START REQUEST
  // Four-phase handshake: the request rises one edge after Update-DR with start at 1 and falls when the
  // acknowledge arrives. The mask is held static while a request or a run is in flight. The mask is
  // written at Update-DR, so trst_n falling at that edge keeps the request low, and falling at the edge
  // that raises the request finds the mask whole.
  logic start_update;

  assign start_update = (state == UPDATE_DR) && (instruction == INSTR_MBIST_CTRL) && !run_busy;

  // The mask has no reset. A trst_n that lands while a start crosses must not hand the clk side
  // an empty mask, so only Update-DR changes it.
  always_ff @(posedge tck) begin
    if (start_update) begin
      mbist_mask <= dr_shift[10:0];
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      mbist_start_req <= 1'b0;
    end else begin
      start_pending <= start_update & dr_shift[11];
      if (start_pending) begin
        mbist_start_req <= 1'b1;
      end else if (ack_sync) begin
        mbist_start_req <= 1'b0;
      end
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

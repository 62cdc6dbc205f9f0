// Analysis lattice engine with its working and state memories and the commutator write port.
module chn_ana_lattice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        slot_go,
  input  logic [6:0]  slot_index,
  input  logic [3:0]  slot_block,
  input  logic        clear_run,
  input  logic [8:0]  clear_addr,
  input  logic        com_valid,
  input  logic [7:0]  com_addr,
  input  logic        com_mask_high,
  input  logic [15:0] com_data,
  input  logic [15:0] bank_history,
  input  logic [31:0] ana_coef,
  input  logic [10:0] bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        ana_coef_bank,
  output logic [4:0]  ana_coef_index,
  output logic        lat_valid,
  output logic [2:0]  lat_beam,
  output logic [2:0]  lat_pair,
  output logic [31:0] lat_data,
  output logic        sat_event,
  output logic        bist_fail_ana_work,
  output logic        bist_fail_ana_state
);

  // INPUT REGISTERS
  logic [6:0]  slot_index_q;
  logic [3:0]  slot_block_q;
  logic        clear_run_q;
  logic [8:0]  clear_addr_q;
  logic        com_valid_q;
  logic [7:0]  com_addr_q;
  logic        com_mask_high_q;
  logic [15:0] com_data_q;
  logic [15:0] bank_history_q;
  logic [31:0] ana_coef_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_q <= 7'd0;
      slot_block_q <= 4'd0;
      clear_run_q <= 1'b0;
      clear_addr_q <= 9'd0;
      com_valid_q <= 1'b0;
      bank_history_q <= 16'd0;
    end else begin
      if (slot_go) begin
        slot_index_q <= slot_index;
        slot_block_q <= slot_block;
      end
      clear_run_q <= clear_run;
      clear_addr_q <= clear_addr;
      com_valid_q <= com_valid;
      bank_history_q <= bank_history;
    end
  end

  always_ff @(posedge clk) begin
    com_addr_q <= com_addr;
    com_mask_high_q <= com_mask_high;
    com_data_q <= com_data;
    ana_coef_q <= ana_coef;
  end

  // SLOT PHASE
  // The phase restarts on the raw slot_go, so it is 0 in unit phase 0 of an active slot and keeps
  // counting through held slots, which last exactly 8 cycles.
  logic [2:0] phase;
  logic       slot_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      slot_live <= 1'b0;
    end else begin
      if (slot_go) begin
        phase <= 3'd0;
      end else begin
        phase <= phase + 3'd1;
      end
      slot_live <= slot_go || (slot_live && (phase != 3'd7));
    end
  end

  // ISSUE
  // Beam b of block t runs in slots 16b to 16b+7 of frame t+1, two slots per stage, pairs 0 to 3
  // in the first slot and 4 to 7 in the second, one rotation in every even phase.
  logic       issue;
  logic [2:0] issue_beam;
  logic [1:0] issue_stage;
  logic [2:0] issue_pair;
  logic [3:0] data_block;
  logic       data_half;
  logic [7:0] issue_work_addr;
  logic [7:0] issue_state_addr;
  logic       issue_state_read;

  assign issue = slot_live && !phase[0] && !slot_index_q[3];
  assign issue_beam = slot_index_q[6:4];
  assign issue_stage = slot_index_q[2:1];
  assign issue_pair = {slot_index_q[0], phase[2:1]};
  assign data_block = slot_block_q - 4'd1;
  assign data_half = data_block[0];
  assign issue_work_addr = {1'b0, data_half, issue_beam, issue_pair};
  assign issue_state_addr = {issue_beam, issue_pair, issue_stage};
  assign issue_state_read = issue && (issue_stage != 2'd0);

  // COEFFICIENT REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ana_coef_bank <= 1'b0;
      ana_coef_index <= 5'd0;
    end else if (issue) begin
      ana_coef_bank <= bank_history_q[data_block];
      ana_coef_index <= {issue_stage, issue_pair};
    end
  end

  // ROTATION PIPELINE
  // Cycle k after the issue is stage k of the pipe. Read data arrives in cycle 3, the rotator
  // registers operands, products and saturated sums, and the write-back is issued in cycle 6.
  logic [3:1] valid_pipe;
  logic [7:0] state_addr_pipe [1:6];
  logic       half_pipe [1:6];
  logic       operand_stage_zero;   // stage 0 in cycle 3, decoded a cycle early for the operand select

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    state_addr_pipe[1] <= issue_state_addr;
    operand_stage_zero <= state_addr_pipe[2][1:0] == 2'd0;
    half_pipe[1] <= data_half;
    for (int k = 2; k <= 6; k++) begin
      state_addr_pipe[k] <= state_addr_pipe[k-1];
      half_pipe[k] <= half_pipe[k-1];
    end
  end

  // OPERANDS
  // Stage 0 takes both legs from the pair word and has no state word. Later stages take the older
  // c from the high half of their state word.
  logic [31:0] work_rdata;
  logic [31:0] state_rdata;
  logic [15:0] operand_a;
  logic [15:0] operand_d;
  logic [31:0] state_next [4:6];

  assign operand_a = work_rdata[15:0];
  assign operand_d = operand_stage_zero ? work_rdata[31:16] : state_rdata[31:16];

  always_ff @(posedge clk) begin
    state_next[4] <= {state_rdata[15:0], work_rdata[31:16]};
    state_next[5] <= state_next[4];
    state_next[6] <= state_next[5];
  end

  // ROTATOR
  logic        result_valid;
  logic [15:0] result_a;
  logic [15:0] result_c;
  logic        result_saturated;

  chn_rotator #(
    .INVERSE (1'b0)
  ) u_rotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (valid_pipe[3]),
    .in_a          (operand_a),
    .in_d          (operand_d),
    .coef_cos      (ana_coef_q[15:0]),
    .coef_sin      (ana_coef_q[31:16]),
    .out_valid     (result_valid),
    .out_first     (result_a),
    .out_second    (result_c),
    .out_saturated (result_saturated)
  );

  // OUTPUT DELAY ACCESS
  // Stage 3 also reads the word {0, c_3[t-1]} at index 0 in cycle 3 and writes back {0, c_3[t]}
  // in cycle 7, both odd cycles, so they sit between the even reads and write-backs.
  logic        result_stage_zero;
  logic        result_last_stage;
  logic        delay_read;
  logic [7:0]  delay_read_addr;
  logic        delay_write;
  logic [7:0]  delay_write_addr;
  logic [15:0] delay_current;
  logic        state_read;
  logic [7:0]  state_read_addr;

  assign result_stage_zero = state_addr_pipe[6][1:0] == 2'd0;
  assign result_last_stage = state_addr_pipe[6][1:0] == 2'd3;
  assign delay_read = valid_pipe[3] && (state_addr_pipe[3][1:0] == 2'd3);
  assign delay_read_addr = {state_addr_pipe[3][7:2], 2'd0};
  assign delay_write = lat_valid;
  assign delay_write_addr = {lat_beam, lat_pair, 2'd0};
  assign state_read = issue_state_read || delay_read;
  assign state_read_addr = delay_read ? delay_read_addr : issue_state_addr;

  always_ff @(posedge clk) begin
    if (result_valid && result_last_stage) begin
      delay_current <= result_c;
    end
  end

  // WRITE PORTS
  // Write-backs fall on even phases, commutator writes on phase 3 and output delay writes on odd
  // phases, so they never meet.
  logic        work_write;
  logic [7:0]  work_write_addr;
  logic [31:0] work_write_data;
  logic [31:0] work_write_mask;
  logic        state_write;
  logic [7:0]  state_write_addr;
  logic [31:0] state_write_data;
  logic [7:0]  writeback_work_addr;

  assign writeback_work_addr = {1'b0, half_pipe[6], state_addr_pipe[6][7:2]};

  always_comb begin
    if (clear_run_q) begin
      work_write = !clear_addr_q[8];
      work_write_addr = clear_addr_q[7:0];
      work_write_data = 32'd0;
      work_write_mask = 32'hffff_ffff;
    end else if (result_valid) begin
      work_write = 1'b1;
      work_write_addr = writeback_work_addr;
      work_write_data = {result_c, result_a};
      work_write_mask = 32'hffff_ffff;
    end else begin
      work_write = com_valid_q;
      work_write_addr = com_addr_q;
      work_write_data = {com_data_q, com_data_q};
      work_write_mask = com_mask_high_q ? 32'hffff_0000 : 32'h0000_ffff;
    end
  end

  always_comb begin
    if (clear_run_q) begin
      state_write = !clear_addr_q[8];
      state_write_addr = clear_addr_q[7:0];
      state_write_data = 32'd0;
    end else if (delay_write) begin
      state_write = 1'b1;
      state_write_addr = delay_write_addr;
      state_write_data = {16'd0, delay_current};
    end else begin
      state_write = result_valid && !result_stage_zero;
      state_write_addr = state_addr_pipe[6];
      state_write_data = state_next[6];
    end
  end

  // MEMORIES
  chn_sram_2p #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_ana_work (
    .clk         (clk),
    .a_read      (issue),
    .a_addr      (issue_work_addr),
    .a_rdata     (work_rdata),
    .b_write     (work_write),
    .b_addr      (work_write_addr),
    .b_wdata     (work_write_data),
    .b_mask      (work_write_mask),
    .bist_enable (bist_enable[0]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_ana_work)
  );

  chn_sram_2p #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_ana_state (
    .clk         (clk),
    .a_read      (state_read),
    .a_addr      (state_read_addr),
    .a_rdata     (state_rdata),
    .b_write     (state_write),
    .b_addr      (state_write_addr),
    .b_wdata     (state_write_data),
    .b_mask      (32'hffff_ffff),
    .bist_enable (bist_enable[1]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_ana_state)
  );

  logic [8:0] unused_bist_enable;

  assign unused_bist_enable = bist_enable[10:2];

  // STAGE 3 OUTPUT
  // The c leg leaves one block late, from the output delay word that arrives in cycle 6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_valid <= 1'b0;
      lat_beam <= 3'd0;
      lat_pair <= 3'd0;
      sat_event <= 1'b0;
    end else begin
      lat_valid <= result_valid && result_last_stage;
      if (result_valid && result_last_stage) begin
        lat_beam <= state_addr_pipe[6][7:5];
        lat_pair <= state_addr_pipe[6][4:2];
      end
      sat_event <= result_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_last_stage) begin
      lat_data <= {state_rdata[15:0], result_a};
    end
  end

  // ASSERTIONS
  // Six-cycle rule: every state write-back is issued 6 cycles after the read of the same word, and
  // the output delay word 4 cycles after its read.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(result_valid && !result_stage_zero) || ($past(issue_state_read, 6) && ($past(state_read_addr, 6) == state_write_addr)));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !delay_write || ($past(delay_read, 4) && ($past(state_read_addr, 4) == state_write_addr) && state_write));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !$past(issue, 6) || (result_valid && work_write && (state_write || result_stage_zero)));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(delay_write && result_valid));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(delay_read && issue));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(result_valid && com_valid_q));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !com_valid_q || phase[0]);

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(clear_run_q && (issue || com_valid_q)));

endmodule

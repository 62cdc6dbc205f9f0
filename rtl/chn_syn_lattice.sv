// Synthesis lattice engine with its working and state memories and the output commutator.
module chn_syn_lattice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        slot_go,
  input  logic [6:0]  slot_index,
  input  logic [3:0]  slot_block,
  input  logic        clear_run,
  input  logic [8:0]  clear_addr,
  input  logic [15:0] bank_history,
  input  logic [2:0]  regroup_delay,
  input  logic        mw_valid,
  input  logic [7:0]  mw_addr,
  input  logic [1:0]  mw_mask,
  input  logic [31:0] mw_data,
  input  logic [31:0] syn_coef,
  input  logic [10:0] bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        syn_coef_bank,
  output logic [4:0]  syn_coef_index,
  output logic        out_valid,
  output logic [2:0]  out_beam,
  output logic [15:0] out_data,
  output logic        sat_event,
  output logic        bist_fail_syn_state,
  output logic        bist_fail_syn_work
);

  // INPUT REGISTERS
  logic [6:0]  slot_index_q;
  logic [3:0]  slot_block_q;
  logic        clear_run_q;
  logic [8:0]  clear_addr_q;
  logic [15:0] bank_history_q;
  logic [2:0]  delay_q;
  logic [31:0] syn_coef_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_q <= 7'd0;
      slot_block_q <= 4'd0;
      clear_run_q <= 1'b0;
      clear_addr_q <= 9'd0;
      bank_history_q <= 16'd0;
      delay_q <= 3'd2;
    end else begin
      if (slot_go) begin
        slot_index_q <= slot_index;
        slot_block_q <= slot_block;
      end
      clear_run_q <= clear_run;
      clear_addr_q <= clear_addr;
      bank_history_q <= bank_history;
      delay_q <= regroup_delay;
    end
  end

  always_ff @(posedge clk) begin
    syn_coef_q <= syn_coef;
  end

  // MODULATION WRITE QUEUE
  // The queue entries are the input registers of the mw port. Writes leave on odd phases only, and
  // the modulation sends at most one write every two cycles, so two entries leave a spare.
  logic [41:0] queue_entry [0:1];
  logic        queue_write_ptr;
  logic        queue_read_ptr;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic [41:0] queue_head;

  always_ff @(posedge clk) begin
    if (mw_valid) begin
      queue_entry[queue_write_ptr] <= {mw_addr, mw_mask, mw_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (mw_valid) begin
        queue_write_ptr <= !queue_write_ptr;
      end
      if (queue_pop) begin
        queue_read_ptr <= !queue_read_ptr;
      end
      if (mw_valid && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop && !mw_valid) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  assign queue_head = queue_entry[queue_read_ptr];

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

  assign queue_pop = phase[0] && (queue_count != 2'd0) && !clear_run_q;

  // ISSUE
  // Beam b of block u runs in slots 128 (u+D) + 114 + 32 (b div 2) + 8 (b mod 2) + [0, 8),
  // stages 3, 2, 1, 0 with two slots each. The window offset is the slot minus 114, modulo 128.
  logic       issue;
  logic [6:0] window_offset;
  logic [1:0] issue_step;
  logic [2:0] issue_beam;
  logic [1:0] issue_stage;
  logic [2:0] issue_pair;
  logic       issue_late;
  logic [3:0] issue_block;
  logic [3:0] issue_bank_block;
  logic [7:0] issue_work_addr;
  logic [7:0] issue_state_addr;

  assign window_offset = slot_index_q + 7'd14;
  assign issue = slot_live && !phase[0] && !window_offset[4];
  assign issue_step = window_offset[2:1];
  assign issue_beam = {window_offset[6:5], window_offset[3]};
  assign issue_stage = 2'd3 - issue_step;
  assign issue_pair = {window_offset[0], phase[2:1]};
  assign issue_late = slot_index_q < 7'd114;
  assign issue_block = slot_block_q - {1'b0, delay_q} - {3'd0, issue_late};
  assign issue_bank_block = issue_block - {1'b0, issue_step, 1'b1};
  assign issue_work_addr = {issue_block[1:0], issue_beam, issue_pair};
  assign issue_state_addr = {issue_beam, issue_pair, issue_stage};

  // COEFFICIENT REQUEST
  // Stage s of block u uses the bank of block u - 1 - 2 (3 - s).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_coef_bank <= 1'b0;
      syn_coef_index <= 5'd0;
    end else if (issue) begin
      syn_coef_bank <= bank_history_q[issue_bank_block];
      syn_coef_index <= {issue_stage, issue_pair};
    end
  end

  // OUTPUT READ
  // Sample (b, n) of block u leaves in slot 128 (u+D) + 224 + 8n + b. The read is issued in phase 1
  // of every active slot, between the lattice reads.
  logic [6:0] output_position;
  logic [3:0] output_sample;
  logic       output_early;
  logic [1:0] output_block;
  logic [2:0] output_pair;
  logic       output_read;
  logic [7:0] output_read_addr;
  logic       output_half;
  logic [2:0] output_beam;
  logic [4:1] output_pipe;

  assign output_position = slot_index_q + 7'd32;
  assign output_sample = output_position[6:3];
  assign output_early = slot_index_q >= 7'd96;
  assign output_block = slot_block_q[1:0] - delay_q[1:0] - 2'd2 + {1'b0, output_early};
  assign output_pair = output_sample[3] ? output_sample[2:0] : ~output_sample[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pipe <= 4'd0;
    end else begin
      output_pipe <= {output_pipe[3:1], slot_live && (phase == 3'd0)};
    end
  end

  assign output_read = output_pipe[1];

  always_ff @(posedge clk) begin
    if (slot_live && (phase == 3'd0)) begin
      output_read_addr <= {output_block, output_position[2:0], output_pair};
      output_half <= !output_sample[3];
      output_beam <= output_position[2:0];
    end
  end

  // ROTATION PIPELINE
  // Cycle k after the issue is stage k of the pipe. Read data arrives in cycle 3, the rotator
  // registers operands, products and saturated sums, and the write-back is issued in cycle 6.
  logic [3:1] valid_pipe;
  logic [1:0] block_pipe [1:6];
  logic [7:0] state_addr_pipe [1:6];
  logic       operand_stage_three;   // stage 3 in cycle 3, decoded a cycle early for the operand select

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    block_pipe[1] <= issue_block[1:0];
    state_addr_pipe[1] <= issue_state_addr;
    operand_stage_three <= state_addr_pipe[2][1:0] == 2'd3;
    for (int k = 2; k <= 6; k++) begin
      block_pipe[k] <= block_pipe[k-1];
      state_addr_pipe[k] <= state_addr_pipe[k-1];
    end
  end

  // OPERANDS
  // The e leg comes from the state word and the f leg from the high half of the pair word. Stage 3
  // keeps w[p] one block in the low half of its word, later stages keep the g of the stage before,
  // which they find in the low half of the pair word, two blocks as {older, newer}.
  logic [31:0] work_rdata;
  logic [31:0] state_rdata;
  logic [15:0] operand_e;
  logic [15:0] state_keep;
  logic [31:0] state_next [4:6];

  assign operand_e = operand_stage_three ? state_rdata[15:0] : state_rdata[31:16];
  assign state_keep = operand_stage_three ? 16'd0 : state_rdata[15:0];

  always_ff @(posedge clk) begin
    state_next[4] <= {state_keep, work_rdata[15:0]};
    state_next[5] <= state_next[4];
    state_next[6] <= state_next[5];
  end

  // ROTATOR
  logic        result_valid;
  logic [15:0] result_g;
  logic [15:0] result_h;
  logic        result_saturated;

  chn_rotator #(
    .INVERSE (1'b1)
  ) u_rotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (valid_pipe[3]),
    .in_a          (operand_e),
    .in_d          (work_rdata[31:16]),
    .coef_cos      (syn_coef_q[15:0]),
    .coef_sin      (syn_coef_q[31:16]),
    .out_valid     (result_valid),
    .out_first     (result_g),
    .out_second    (result_h),
    .out_saturated (result_saturated)
  );

  // WRITE PORTS
  // Write-backs fall on even phases and modulation writes on odd phases, so they never meet.
  logic        work_write;
  logic [7:0]  work_write_addr;
  logic [31:0] work_write_data;
  logic [31:0] work_write_mask;
  logic        state_write;
  logic [7:0]  state_write_addr;
  logic [31:0] state_write_data;

  always_comb begin
    if (clear_run_q) begin
      work_write = !clear_addr_q[8];
      work_write_addr = clear_addr_q[7:0];
      work_write_data = 32'd0;
      work_write_mask = 32'hffff_ffff;
    end else if (result_valid) begin
      work_write = 1'b1;
      work_write_addr = {block_pipe[6], state_addr_pipe[6][7:2]};
      work_write_data = {result_h, result_g};
      work_write_mask = 32'hffff_ffff;
    end else begin
      work_write = queue_pop;
      work_write_addr = queue_head[41:34];
      work_write_data = queue_head[31:0];
      work_write_mask = {{16{queue_head[33]}}, {16{queue_head[32]}}};
    end
  end

  always_comb begin
    if (clear_run_q) begin
      state_write = !clear_addr_q[8];
      state_write_addr = clear_addr_q[7:0];
      state_write_data = 32'd0;
    end else begin
      state_write = result_valid;
      state_write_addr = state_addr_pipe[6];
      state_write_data = state_next[6];
    end
  end

  // MEMORIES
  logic       work_read;
  logic [7:0] work_read_addr;

  assign work_read = issue || output_read;
  assign work_read_addr = output_read ? output_read_addr : issue_work_addr;

  chn_sram_2p #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_syn_work (
    .clk         (clk),
    .a_read      (work_read),
    .a_addr      (work_read_addr),
    .a_rdata     (work_rdata),
    .b_write     (work_write),
    .b_addr      (work_write_addr),
    .b_wdata     (work_write_data),
    .b_mask      (work_write_mask),
    .bist_enable (bist_enable[10]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_syn_work)
  );

  chn_sram_2p #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_syn_state (
    .clk         (clk),
    .a_read      (issue),
    .a_addr      (issue_state_addr),
    .a_rdata     (state_rdata),
    .b_write     (state_write),
    .b_addr      (state_write_addr),
    .b_wdata     (state_write_data),
    .b_mask      (32'hffff_ffff),
    .bist_enable (bist_enable[9]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_syn_state)
  );

  logic [8:0] unused_bist_enable;

  assign unused_bist_enable = bist_enable[8:0];

  // OUTPUT STAGE
  // The output is sat(4 z), with z from the half of the pair word that holds sample n.
  logic [15:0] output_z;
  logic        output_over;

  assign output_z = output_half ? work_rdata[31:16] : work_rdata[15:0];
  assign output_over = (output_z[15:13] != 3'b000) && (output_z[15:13] != 3'b111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_beam <= 3'd0;
      out_data <= 16'd0;
      sat_event <= 1'b0;
    end else begin
      out_valid <= output_pipe[4];
      if (output_pipe[4]) begin
        out_beam <= output_beam;
        if (!output_over) begin
          out_data <= {output_z[13:0], 2'b00};
        end else if (output_z[15]) begin
          out_data <= 16'h8000;
        end else begin
          out_data <= 16'h7fff;
        end
      end
      sat_event <= result_saturated || (output_pipe[4] && output_over);
    end
  end

  // ASSERTIONS
  // Six-cycle rule: every state write-back is issued 6 cycles after the read of the same word.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !result_valid || ($past(issue, 6) && ($past(issue_state_addr, 6) == state_write_addr)));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !$past(issue, 6) || (result_valid && state_write && work_write));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(result_valid && phase[0]));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(issue && output_read));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(mw_valid && (queue_count == 2'd2) && !queue_pop));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(clear_run_q && (issue || mw_valid)));

endmodule

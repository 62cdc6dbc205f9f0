// Three-tap equalizer of every subband along blocks, on one multiplier.
module chn_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        slot_go,
  input  logic [6:0]  slot_index,
  input  logic [3:0]  slot_block,
  input  logic        clear_run,
  input  logic [8:0]  clear_addr,
  input  logic [15:0] bank_history,
  input  logic        mod_valid,
  input  logic [2:0]  mod_beam,
  input  logic [3:0]  mod_subband,
  input  logic [3:0]  mod_block,
  input  logic [15:0] mod_data,
  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_high,
  input  logic [8:0]  table_addr,
  input  logic [31:0] table_wdata,
  input  logic [10:0] bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        eq_valid,
  output logic [2:0]  eq_beam,
  output logic [3:0]  eq_subband,
  output logic [3:0]  eq_block,
  output logic [15:0] eq_data,
  output logic        sat_event,
  output logic        table_ack,
  output logic [31:0] table_rdata,
  output logic        bist_fail_eq_coef,
  output logic        bist_fail_eq_state
);

  localparam logic signed [33:0] HALF = 34'sd8192;

  // INPUT REGISTERS
  logic        clear_run_q;
  logic [8:0]  clear_addr_q;
  logic [15:0] bank_history_q;
  logic        mod_valid_q;
  logic [2:0]  mod_beam_q;
  logic [3:0]  mod_subband_q;
  logic [3:0]  mod_block_q;
  logic [15:0] mod_data_q;
  logic        table_request_q;
  logic        table_write_q;
  logic        table_high_q;
  logic [7:0]  table_addr_q;
  logic [31:0] table_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_run_q <= 1'b0;
      clear_addr_q <= 9'd0;
      bank_history_q <= 16'd0;
      mod_valid_q <= 1'b0;
      mod_beam_q <= 3'd0;
      mod_subband_q <= 4'd0;
      mod_block_q <= 4'd0;
      table_request_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      clear_run_q <= clear_run;
      clear_addr_q <= clear_addr;
      bank_history_q <= bank_history;
      mod_valid_q <= mod_valid;
      mod_beam_q <= mod_beam;
      mod_subband_q <= mod_subband;
      mod_block_q <= mod_block;
      table_request_q <= table_request;
      table_write_q <= table_write;
    end
  end

  // The half select has no reset, so the write mask stays whole when rst_n falls at the edge of a write.
  always_ff @(posedge clk) begin
    table_high_q <= table_high;
    mod_data_q <= mod_data;
    table_addr_q <= table_addr[7:0];
    table_wdata_q <= table_wdata;
  end

  // The equalizer follows its input samples and needs no slot timing.
  logic [12:0] unused_inputs;

  assign unused_inputs = {slot_go, slot_index, slot_block, table_addr[8]};

  // SAMPLE PIPELINE
  // Cycle k after the sample arrives is step k. The memories answer in step 3, the three products
  // follow in steps 4 to 6 and the sum is complete in step 8. Samples come at least a slot apart,
  // so the sample registers hold through step 8.
  logic [8:1] step_pipe;
  logic [2:0] sample_beam;
  logic [3:0] sample_subband;
  logic [3:0] sample_block;
  logic [15:0] sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pipe <= 8'd0;
    end else begin
      step_pipe <= {step_pipe[7:1], mod_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (mod_valid_q) begin
      sample_beam <= mod_beam_q;
      sample_subband <= mod_subband_q;
      sample_block <= mod_block_q;
      sample_data <= mod_data_q;
    end
  end

  // SAMPLE READ DECISION
  // A copy of mod_valid_q without reset selects the coefficient address and blocks the AHB write, so
  // a rst_n that clears mod_valid_q never turns them while the wrapper samples them.
  logic sample_read;

  always_ff @(posedge clk) begin
    sample_read <= mod_valid;
  end

  // TABLE ACCESS
  // AHB takes a cycle without a sample read, so it waits at most one cycle.
  logic       table_busy;
  logic       table_start;
  logic [2:0] table_pipe;

  assign table_start = table_request_q && !table_busy && !sample_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_pipe <= 3'd0;
      table_ack <= 1'b0;
    end else begin
      table_busy <= table_start || (table_busy && table_request_q);
      table_pipe <= {table_pipe[1:0], table_start};
      table_ack <= table_pipe[2];
    end
  end

  // COEFFICIENT MEMORY
  // The word is {0, q2, q1, q0}. The AHB port writes one 32-bit half by bit mask.
  logic        coef_read;
  logic        coef_write;
  logic [7:0]  sample_coef_addr;
  logic [7:0]  coef_addr;
  logic [63:0] coef_mask;
  logic [63:0] coef_rdata;

  assign coef_read = sample_read || (table_start && !table_write_q);
  assign coef_write = table_start && table_write_q;
  assign sample_coef_addr = {bank_history_q[mod_block_q], mod_beam_q, mod_subband_q};
  assign coef_addr = sample_read ? sample_coef_addr : table_addr_q;
  assign coef_mask = table_high_q ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  chn_sram_1p #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_eq_coef (
    .clk         (clk),
    .read        (coef_read),
    .write       (coef_write),
    .addr        (coef_addr),
    .wdata       ({2{table_wdata_q}}),
    .mask        (coef_mask),
    .rdata       (coef_rdata),
    .bist_enable (bist_enable[3]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_eq_coef)
  );

  // Read data has a reset, so chn_cfg never takes an unknown word with the acknowledge of a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= 32'd0;
    end else if (table_pipe[2] && !table_write_q) begin
      table_rdata <= table_high_q ? coef_rdata[63:32] : coef_rdata[31:0];
    end
  end

  // STATE MEMORY
  // The word is {X(t-2), X(t-1)}. It is written back as {X(t-1), X(t)} in step 3, and only this
  // unit reads it, so its read data holds through step 5.
  logic        state_write;
  logic [7:0]  state_write_addr;
  logic [31:0] state_write_data;
  logic [31:0] state_rdata;

  always_comb begin
    if (clear_run_q) begin
      state_write = !clear_addr_q[8];
      state_write_addr = clear_addr_q[7:0];
      state_write_data = 32'd0;
    end else begin
      state_write = step_pipe[3];
      state_write_addr = {1'b0, sample_beam, sample_subband};
      state_write_data = {state_rdata[15:0], sample_data};
    end
  end

  chn_sram_2p #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_eq_state (
    .clk         (clk),
    .a_read      (mod_valid_q),
    .a_addr      ({1'b0, mod_beam_q, mod_subband_q}),
    .a_rdata     (state_rdata),
    .b_write     (state_write),
    .b_addr      (state_write_addr),
    .b_wdata     (state_write_data),
    .b_mask      (32'hffff_ffff),
    .bist_enable (bist_enable[4]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_eq_state)
  );

  logic [8:0] unused_bist_enable;

  assign unused_bist_enable = {bist_enable[10:5], bist_enable[2:0]};

  // MULTIPLIER
  // q0 X in step 4, q1 X(t-1) in step 5, q2 X(t-2) in step 6. The coefficients are taken in step 3
  // because AHB may read the coefficient memory after it.
  logic [15:0]        coef_q1_q;
  logic [15:0]        coef_q2_q;
  logic [15:0]        operand_coef;
  logic [15:0]        operand_data;
  logic signed [31:0] product_q;

  always_ff @(posedge clk) begin
    if (step_pipe[3]) begin
      coef_q1_q <= coef_rdata[31:16];
      coef_q2_q <= coef_rdata[47:32];
      operand_coef <= coef_rdata[15:0];
      operand_data <= sample_data;
    end else if (step_pipe[4]) begin
      operand_coef <= coef_q1_q;
      operand_data <= state_rdata[15:0];
    end else if (step_pipe[5]) begin
      operand_coef <= coef_q2_q;
      operand_data <= state_rdata[31:16];
    end
    product_q <= $signed(operand_coef) * $signed(operand_data);
  end

  logic [15:0] unused_coef;

  assign unused_coef = coef_rdata[63:48];

  // SUM
  // The rounding offset of rnd(sum, 14) starts the sum.
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    if (step_pipe[5]) begin
      sum_q <= HALF + 34'(product_q);
    end else if (step_pipe[6] || step_pipe[7]) begin
      sum_q <= sum_q + 34'(product_q);
    end
  end

  // OUTPUT
  logic        sum_fits;
  logic [15:0] sum_limited;

  assign sum_fits = (sum_q[33:29] == 5'h00) || (sum_q[33:29] == 5'h1f);
  assign sum_limited = sum_fits ? sum_q[29:14] : (sum_q[33] ? 16'h8000 : 16'h7fff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_beam <= 3'd0;
      eq_subband <= 4'd0;
      eq_block <= 4'd0;
      sat_event <= 1'b0;
    end else begin
      eq_valid <= step_pipe[8];
      if (step_pipe[8]) begin
        eq_beam <= sample_beam;
        eq_subband <= sample_subband;
        eq_block <= sample_block;
      end
      sat_event <= step_pipe[8] && !sum_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (step_pipe[8]) begin
      eq_data <= sum_limited;
    end
  end

  // ASSERTIONS
  // A sample must not arrive before the previous one reaches step 8, or its registers would change.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(mod_valid_q && (step_pipe[7:1] != 7'd0)));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(clear_run_q && (mod_valid_q || (step_pipe != 8'd0))));

  sample_read_copy: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    sample_read == mod_valid_q);

endmodule

// Frame buffer of equalized subbands and the route-driven read for the synthesis.
module chn_regroup (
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
  input  logic        eq_valid,
  input  logic [2:0]  eq_beam,
  input  logic [3:0]  eq_subband,
  input  logic [3:0]  eq_block,
  input  logic [15:0] eq_data,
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
  output logic        rg_valid,
  output logic [2:0]  rg_beam,
  output logic [3:0]  rg_subband,
  output logic [15:0] rg_data,
  output logic        table_ack,
  output logic [31:0] table_rdata,
  output logic        bist_fail_rg_buf0,
  output logic        bist_fail_rg_buf1,
  output logic        bist_fail_route
);

  // INPUT REGISTERS
  logic [6:0]  slot_index_q;
  logic [3:0]  slot_block_q;
  logic        clear_run_q;
  logic [8:0]  clear_addr_q;
  logic [15:0] bank_history_q;
  logic [2:0]  delay_q;
  logic        eq_valid_q;
  logic [2:0]  eq_beam_q;
  logic [3:0]  eq_subband_q;
  logic [2:0]  eq_block_q;
  logic [15:0] eq_data_q;
  logic        table_request_q;
  logic        table_write_q;
  logic [7:0]  table_addr_q;
  logic [15:0] table_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_q <= 7'd0;
      slot_block_q <= 4'd0;
      clear_run_q <= 1'b0;
      clear_addr_q <= 9'd0;
      bank_history_q <= 16'd0;
      delay_q <= 3'd2;
      eq_valid_q <= 1'b0;
      eq_beam_q <= 3'd0;
      eq_subband_q <= 4'd0;
      eq_block_q <= 3'd0;
      table_request_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      if (slot_go) begin
        slot_index_q <= slot_index;
        slot_block_q <= slot_block;
      end
      clear_run_q <= clear_run;
      clear_addr_q <= clear_addr;
      bank_history_q <= bank_history;
      delay_q <= regroup_delay;
      eq_valid_q <= eq_valid;
      eq_beam_q <= eq_beam;
      eq_subband_q <= eq_subband;
      eq_block_q <= eq_block[2:0];
      table_request_q <= table_request;
      table_write_q <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    eq_data_q <= eq_data;
    table_addr_q <= table_addr[7:0];
    table_wdata_q <= table_wdata[15:0];
  end

  logic [18:0] unused_inputs;

  assign unused_inputs = {eq_block[3], table_high, table_addr[8], table_wdata[31:16]};

  // SLOT PHASE
  // The phase counts from the raw slot_go, so it reads 0 in the cycle in which slot_go_q would be
  // high and keeps counting through held slots.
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

  // ROUTE READ DECISION
  // The route read selects the table address and blocks the AHB write, so it is a flop without reset,
  // decided a cycle ahead. A rst_n that clears phase and slot_live at different times then never turns
  // the table address or the write decision while the wrapper samples them.
  logic route_read;

  always_ff @(posedge clk) begin
    route_read <= slot_go;
  end

  // READ DECODE
  // Output pair j of block u is read in slots 128 (u+D) + 48 + 32 j + [0, 32). Slot i of that
  // window carries output beam 2j + (i mod 2) and output subband i div 2.
  logic [6:0] read_offset;
  logic [3:0] read_block;
  logic [2:0] read_beam;
  logic [3:0] read_subband;
  logic [7:0] route_read_addr;

  assign read_offset = slot_index_q - 7'd48;
  assign read_block = slot_block_q - {1'b0, delay_q} - {3'd0, slot_index_q < 7'd48};
  assign read_beam = {read_offset[6:5], read_offset[0]};
  assign read_subband = read_offset[4:1];
  assign route_read_addr = {bank_history_q[read_block], read_beam, read_subband};

  // READ PIPELINE
  // The route word arrives in phase 3 and selects the buffer word, read in phase 4 from the macro
  // of the block's parity. Its data arrives in phase 7 and leaves in the next cycle. Everything
  // happens inside the slot, so a held next slot changes nothing.
  logic [2:0]  buffer_block;
  logic [15:0] route_rdata;
  logic        route_enable_q;
  logic [2:0]  source_beam_q;
  logic [3:0]  source_subband_q;
  logic        buffer_read;
  logic [8:0]  buffer_read_addr;
  logic [15:0] buffer_rdata [2];

  always_ff @(posedge clk) begin
    if (route_read) begin
      buffer_block <= read_block[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_enable_q <= 1'b0;
    end else if (slot_live && (phase == 3'd3)) begin
      route_enable_q <= route_rdata[15];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_live && (phase == 3'd3)) begin
      source_beam_q <= route_rdata[6:4];
      source_subband_q <= route_rdata[3:0];
    end
  end

  assign buffer_read = slot_live && (phase == 3'd4) && route_enable_q;
  assign buffer_read_addr = {buffer_block[2:1], source_beam_q, source_subband_q};

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rg_valid <= 1'b0;
      rg_beam <= 3'd0;
      rg_subband <= 4'd0;
    end else begin
      rg_valid <= slot_live && (phase == 3'd7);
      if (slot_live && (phase == 3'd7)) begin
        rg_beam <= read_beam;
        rg_subband <= read_subband;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_live && (phase == 3'd7)) begin
      rg_data <= route_enable_q ? buffer_rdata[buffer_block[0]] : 16'd0;
    end
  end

  // TABLE ACCESS
  // AHB takes a cycle without a route read, so it waits at most one cycle.
  logic       table_busy;
  logic       table_start;
  logic [2:0] table_pipe;

  assign table_start = table_request_q && !table_busy && !route_read;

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

  // Read data has a reset, so chn_cfg never takes an unknown word with the acknowledge of a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= 32'd0;
    end else if (table_pipe[2] && !table_write_q) begin
      table_rdata <= {16'd0, route_rdata};
    end
  end

  // ROUTE TABLE
  chn_sram_1p #(
    .ADDR_BITS (8),
    .DATA_BITS (16)
  ) u_route (
    .clk         (clk),
    .read        (route_read || (table_start && !table_write_q)),
    .write       (table_start && table_write_q),
    .addr        (route_read ? route_read_addr : table_addr_q),
    .wdata       (table_wdata_q),
    .mask        (16'hffff),
    .rdata       (route_rdata),
    .bist_enable (bist_enable[7]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_route)
  );

  // FRAME BUFFERS
  // E of block t goes to {t[2:1], beam, subband} in the macro of t[0].
  logic [1:0]  buffer_write;
  logic [8:0]  buffer_write_addr;
  logic [15:0] buffer_write_data;

  always_comb begin
    if (clear_run_q) begin
      buffer_write = 2'b11;
      buffer_write_addr = clear_addr_q;
      buffer_write_data = 16'd0;
    end else begin
      buffer_write = {eq_valid_q && eq_block_q[0], eq_valid_q && !eq_block_q[0]};
      buffer_write_addr = {eq_block_q[2:1], eq_beam_q, eq_subband_q};
      buffer_write_data = eq_data_q;
    end
  end

  chn_sram_2p #(
    .ADDR_BITS (9),
    .DATA_BITS (16)
  ) u_rg_buf0 (
    .clk         (clk),
    .a_read      (buffer_read && !buffer_block[0]),
    .a_addr      (buffer_read_addr),
    .a_rdata     (buffer_rdata[0]),
    .b_write     (buffer_write[0]),
    .b_addr      (buffer_write_addr),
    .b_wdata     (buffer_write_data),
    .b_mask      (16'hffff),
    .bist_enable (bist_enable[5]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_rg_buf0)
  );

  chn_sram_2p #(
    .ADDR_BITS (9),
    .DATA_BITS (16)
  ) u_rg_buf1 (
    .clk         (clk),
    .a_read      (buffer_read && buffer_block[0]),
    .a_addr      (buffer_read_addr),
    .a_rdata     (buffer_rdata[1]),
    .b_write     (buffer_write[1]),
    .b_addr      (buffer_write_addr),
    .b_wdata     (buffer_write_data),
    .b_mask      (16'hffff),
    .bist_enable (bist_enable[6]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_rg_buf1)
  );

  logic [7:0] unused_bist_enable;

  assign unused_bist_enable = {bist_enable[10:8], bist_enable[4:0]};

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(clear_run_q && (eq_valid_q || slot_live)));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(table_start && route_read));

  route_read_ahead: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    route_read == (slot_live && (phase == 3'd0)));

endmodule

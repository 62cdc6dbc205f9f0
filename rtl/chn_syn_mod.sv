// Synthesis DCT-IV over output beam pairs, with its two vector sets and the cosine table.
module chn_syn_mod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        slot_go,
  input  logic [6:0]  slot_index,
  input  logic [3:0]  slot_block,
  input  logic [15:0] bank_history,
  input  logic [2:0]  regroup_delay,
  input  logic        rg_valid,
  input  logic [2:0]  rg_beam,
  input  logic [3:0]  rg_subband,
  input  logic [15:0] rg_data,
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
  output logic        mw_valid,
  output logic [7:0]  mw_addr,
  output logic [1:0]  mw_mask,
  output logic [31:0] mw_data,
  output logic        sat_event,
  output logic        table_ack,
  output logic [31:0] table_rdata,
  output logic        bist_fail_cos_syn
);

  // INPUT REGISTERS
  logic [6:0]  slot_index_q;
  logic [3:0]  slot_block_q;
  logic [15:0] bank_history_q;
  logic [2:0]  delay_q;
  logic        rg_valid_q;
  logic [1:0]  rg_beam_q;
  logic [3:0]  rg_subband_q;
  logic [15:0] rg_data_q;
  logic        table_request_q;
  logic        table_write_q;
  logic [7:0]  table_addr_q;
  logic [31:0] table_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_q <= 7'd0;
      slot_block_q <= 4'd0;
      bank_history_q <= 16'd0;
      delay_q <= 3'd2;
      rg_valid_q <= 1'b0;
      rg_beam_q <= 2'd0;
      table_request_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      if (slot_go) begin
        slot_index_q <= slot_index;
        slot_block_q <= slot_block;
      end
      bank_history_q <= bank_history;
      delay_q <= regroup_delay;
      rg_valid_q <= rg_valid;
      rg_beam_q <= rg_beam[1:0];
      table_request_q <= table_request;
      table_write_q <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    rg_subband_q <= rg_subband;
    rg_data_q <= rg_data;
    table_addr_q <= table_addr[7:0];
    table_wdata_q <= table_wdata;
  end

  logic [2:0] unused_inputs;

  assign unused_inputs = {rg_beam[2], table_high, table_addr[8]};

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

  // LANE READ DECISION
  // The lane read selects the table address and blocks the AHB write, so it is a flop without reset,
  // decided a cycle ahead. A rst_n that clears phase and slot_live at different times then never turns
  // the table address or the write decision while the wrapper samples them.
  logic lane_read;

  always_ff @(posedge clk) begin
    lane_read <= slot_go || (slot_live && phase[0] && (phase != 3'd7));
  end

  // LANE READS
  // Output pair j of block u runs in slots 128 (u+D) + 80 + 32 j + [0, 32), group g in four of
  // them. The lanes read words {bank, g, i} in the even phases, four per slot.
  logic [6:0] work_offset;
  logic [3:0] work_block;
  logic [3:0] lane_index;
  logic [7:0] lane_addr;
  logic [6:0] lane_tag;

  assign work_offset = slot_index_q - 7'd80;
  assign work_block = slot_block_q - {1'b0, delay_q} - {3'd0, slot_index_q < 7'd80};
  assign lane_index = {work_offset[1:0], phase[2:1]};
  assign lane_addr = {bank_history_q[work_block], work_offset[4:2], lane_index};
  assign lane_tag = {work_block[1:0], work_offset[6:5], work_offset[4:2]};

  // READ PIPELINE
  logic [2:0] read_pipe;
  logic [3:0] index_pipe [3];
  logic [6:0] tag_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], lane_read};
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[0] <= lane_index;
    tag_pipe[0] <= lane_tag;
    for (int k = 1; k < 3; k++) begin
      index_pipe[k] <= index_pipe[k-1];
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  // TABLE ACCESS
  // AHB takes a cycle without a lane read, so it waits at most one cycle.
  logic       table_busy;
  logic       table_start;
  logic [2:0] table_pipe;

  assign table_start = table_request_q && !table_busy && !lane_read;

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

  // COSINE TABLE
  logic        cos_read;
  logic        cos_write;
  logic [7:0]  cos_addr;
  logic [31:0] cos_rdata;

  assign cos_read = lane_read || (table_start && !table_write_q);
  assign cos_write = table_start && table_write_q;
  assign cos_addr = lane_read ? lane_addr : table_addr_q;

  chn_sram_1p #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_cos_syn (
    .clk         (clk),
    .read        (cos_read),
    .write       (cos_write),
    .addr        (cos_addr),
    .wdata       (table_wdata_q),
    .mask        (32'hffff_ffff),
    .rdata       (cos_rdata),
    .bist_enable (bist_enable[8]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_cos_syn)
  );

  logic [9:0] unused_bist_enable;

  assign unused_bist_enable = {bist_enable[10:9], bist_enable[7:0]};

  // Read data has a reset, so chn_cfg never takes an unknown word with the acknowledge of a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= 32'd0;
    end else if (table_pipe[2] && !table_write_q) begin
      table_rdata <= cos_rdata;
    end
  end

  // VECTOR SETS
  // Set j mod 2 holds output pair j. The regroup delivers Y[k] of beam 2j and then of beam 2j+1
  // for k = 0 to 15, and each sample shifts in as one word, so after 32 loads element k of the
  // even beam sits in word 31-2k and of the odd beam in word 30-2k. A clock gate per set takes the
  // place of the load enables.
  logic [1:0]   load_set;
  logic [255:0] even_vector [2];
  logic [255:0] odd_vector [2];

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic         set_clock;
    logic [511:0] words;

    assign load_set[s] = rg_valid_q && (rg_beam_q[1] == 1'(s));

    chn_clkgate u_gate (
      .clk     (clk),
      .enable  (load_set[s]),
      .scan_en (scan_en),
      .gclk    (set_clock)
    );

    always_ff @(posedge set_clock or negedge rst_n) begin
      if (!rst_n) begin
        words <= '0;
      end else begin
        words <= {words[495:0], rg_data_q};
      end
    end

    for (genvar k = 0; k < 16; k++) begin : g_element
      assign even_vector[s][16*k +: 16] = words[16*(31-2*k) +: 16];
      assign odd_vector[s][16*k +: 16] = words[16*(30-2*k) +: 16];
    end
  end

  // LANES
  logic        word_set;
  logic [3:0]  word_index;
  logic        result_valid;
  logic [6:0]  result_tag;
  logic [63:0] result;
  logic [3:0]  result_saturated;

  assign word_set = tag_pipe[2][3];
  assign word_index = index_pipe[2];

  chn_mod_lanes #(
    .TAG_BITS (7)
  ) u_lanes (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .word_valid       (read_pipe[2]),
    .word_first       (word_index == 4'd0),
    .word_last        (word_index == 4'd15),
    .word             (cos_rdata),
    .element_even     (even_vector[word_set][16*word_index +: 16]),
    .element_odd      (odd_vector[word_set][16*word_index +: 16]),
    .word_tag         (tag_pipe[2]),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result           (result),
    .result_saturated (result_saturated)
  );

  // WORKING MEMORY WRITES
  // The results of a group are ready in an odd phase. The four writes leave in the next four even
  // phases, so the synthesis lattice can pass each one to its working memory in the odd phase after
  // it. Beam 2j goes first because its lattice reads pair 0, whose high half is w[15] of group 7,
  // two slots after the last group. w[n] goes to pair n, low half, for n < 8 and to pair 15-n,
  // high half, for n >= 8.
  logic [6:1] write_pipe;
  logic       write_step;
  logic       write_odd_beam;
  logic       write_lane;
  logic [2:0] write_group;
  logic [2:0] write_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pipe <= 6'd0;
    end else begin
      write_pipe <= {write_pipe[5:1], result_valid};
    end
  end

  assign write_step = result_valid || write_pipe[2] || write_pipe[4] || write_pipe[6];
  assign write_odd_beam = write_pipe[4] || write_pipe[6];
  assign write_lane = result_valid || write_pipe[4];
  assign write_group = result_tag[2:0];
  assign write_pair = write_lane ? ~write_group : write_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mw_valid <= 1'b0;
      mw_addr <= 8'd0;
      mw_mask <= 2'd0;
      sat_event <= 1'b0;
    end else begin
      mw_valid <= write_step;
      if (write_step) begin
        mw_addr <= {result_tag[6:5], result_tag[4:3], write_odd_beam, write_pair};
        mw_mask <= write_lane ? 2'b10 : 2'b01;
      end
      sat_event <= write_step && result_saturated[{write_lane, write_odd_beam}];
    end
  end

  always_ff @(posedge clk) begin
    if (write_step) begin
      mw_data <= {2{result[16*{write_lane, write_odd_beam} +: 16]}};
    end
  end

  // ASSERTIONS
  // Work on a pair reads its set from the first word of group 0 to the last word of group 7. A
  // load into the set in that time would overwrite an element before its last use. Without held
  // slots, and counting slots from 128 (u+D), the last use of pair j is in phase 1 of slot
  // 112 + 32 j and the first load of pair j + 2 in phase 1 of slot 113 + 32 j. The last load of
  // pair j comes in phase 1 of slot 80 + 32 j, two cycles before its first use. Held slots only
  // widen both gaps.
  logic [1:0] first_use;
  logic [1:0] last_use;
  logic [1:0] set_in_use;
  logic [1:0] set_used;
  logic [5:0] load_count [2];

  for (genvar s = 0; s < 2; s++) begin : g_check
    assign first_use[s] = read_pipe[2] && (word_set == 1'(s)) && (word_index == 4'd0)
      && (tag_pipe[2][2:0] == 3'd0);
    assign last_use[s] = read_pipe[2] && (word_set == 1'(s)) && (word_index == 4'd15)
      && (tag_pipe[2][2:0] == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_in_use[s] <= 1'b0;
        set_used[s] <= 1'b0;
        load_count[s] <= 6'd0;
      end else begin
        if (first_use[s]) begin
          set_in_use[s] <= 1'b1;
          set_used[s] <= 1'b1;
        end else if (last_use[s]) begin
          set_in_use[s] <= 1'b0;
        end
        if (first_use[s]) begin
          load_count[s] <= 6'd0;
        end else if (load_set[s]) begin
          load_count[s] <= load_count[s] + 6'd1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(load_set[s] && (first_use[s] || (set_in_use[s] && !last_use[s]))));

    // Every use after the first since reset finds a complete fill.
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(first_use[s] && set_used[s] && (load_count[s] != 6'd32)));

    // Loads come in the order that the word positions assume.
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(load_set[s] && set_used[s] && ((rg_beam_q[0] != load_count[s][0])
        || (rg_subband_q != load_count[s][4:1]))));
  end

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(result_valid && (write_pipe != 6'd0)));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(mw_valid && phase[0]));

  lane_read_ahead: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    lane_read == (slot_live && !phase[0]));

endmodule

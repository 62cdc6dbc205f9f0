// Analysis DCT-IV over beam pairs, with its two vector sets and the cosine table.
module chn_ana_mod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        slot_go,
  input  logic [6:0]  slot_index,
  input  logic [3:0]  slot_block,
  input  logic [15:0] bank_history,
  input  logic        lat_valid,
  input  logic [2:0]  lat_beam,
  input  logic [2:0]  lat_pair,
  input  logic [31:0] lat_data,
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
  output logic        mod_valid,
  output logic [2:0]  mod_beam,
  output logic [3:0]  mod_subband,
  output logic [3:0]  mod_block,
  output logic [15:0] mod_data,
  output logic        sat_event,
  output logic        table_ack,
  output logic [31:0] table_rdata,
  output logic        bist_fail_cos_ana
);

  // INPUT REGISTERS
  logic [6:0]  slot_index_q;
  logic [3:0]  slot_block_q;
  logic [15:0] bank_history_q;
  logic        lat_valid_q;
  logic [1:0]  lat_beam_q;
  logic [2:0]  lat_pair_q;
  logic [31:0] lat_data_q;
  logic        table_request_q;
  logic        table_write_q;
  logic [7:0]  table_addr_q;
  logic [31:0] table_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_q <= 7'd0;
      slot_block_q <= 4'd0;
      bank_history_q <= 16'd0;
      lat_valid_q <= 1'b0;
      lat_beam_q <= 2'd0;
      table_request_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      if (slot_go) begin
        slot_index_q <= slot_index;
        slot_block_q <= slot_block;
      end
      bank_history_q <= bank_history;
      lat_valid_q <= lat_valid;
      lat_beam_q <= lat_beam[1:0];
      table_request_q <= table_request;
      table_write_q <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    lat_pair_q <= lat_pair;
    lat_data_q <= lat_data;
    table_addr_q <= table_addr[7:0];
    table_wdata_q <= table_wdata;
  end

  logic [2:0] unused_inputs;

  assign unused_inputs = {lat_beam[2], table_high, table_addr[8]};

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
  // Pair j of block t runs in slots 128 (t+1) + 32 + 32 j + [0, 32), group g in four of them. The
  // lanes read words {bank, g, i} in the even phases, four per slot.
  logic [6:0] work_offset;
  logic [3:0] work_block;
  logic [3:0] lane_index;
  logic [7:0] lane_addr;
  logic [8:0] lane_tag;

  assign work_offset = slot_index_q - 7'd32;
  assign work_block = slot_block_q - 4'd1 - {3'd0, slot_index_q[6:5] == 2'd0};
  assign lane_index = {work_offset[1:0], phase[2:1]};
  assign lane_addr = {bank_history_q[work_block], work_offset[4:2], lane_index};
  assign lane_tag = {work_offset[6:5], work_offset[4:2], work_block};

  // READ PIPELINE
  logic [2:0] read_pipe;
  logic [3:0] index_pipe [3];
  logic [8:0] tag_pipe [3];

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
  ) u_cos_ana (
    .clk         (clk),
    .read        (cos_read),
    .write       (cos_write),
    .addr        (cos_addr),
    .wdata       (table_wdata_q),
    .mask        (32'hffff_ffff),
    .rdata       (cos_rdata),
    .bist_enable (bist_enable[2]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_cos_ana)
  );

  logic [9:0] unused_bist_enable;

  assign unused_bist_enable = {bist_enable[10:3], bist_enable[1:0]};

  // Read data has a reset, so chn_cfg never takes an unknown word with the acknowledge of a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= 32'd0;
    end else if (table_pipe[2] && !table_write_q) begin
      table_rdata <= cos_rdata;
    end
  end

  // VECTOR SETS
  // Set j mod 2 holds pair j. Each stage 3 result shifts in as one word, beam 2j pairs 0 to 7 and
  // then beam 2j+1, so after 16 loads pair p of the even beam sits in word 15-p and of the odd beam
  // in word 7-p. A clock gate per set takes the place of the load enables.
  logic [1:0]   load_set;
  logic [255:0] even_vector [2];
  logic [255:0] odd_vector [2];

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic         set_clock;
    logic [511:0] words;

    assign load_set[s] = lat_valid_q && (lat_beam_q[1] == 1'(s));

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
        words <= {words[479:0], lat_data_q};
      end
    end

    for (genvar p = 0; p < 8; p++) begin : g_pair
      assign even_vector[s][16*p +: 16] = words[32*(15-p) +: 16];
      assign even_vector[s][16*(15-p) +: 16] = words[32*(15-p)+16 +: 16];
      assign odd_vector[s][16*p +: 16] = words[32*(7-p) +: 16];
      assign odd_vector[s][16*(15-p) +: 16] = words[32*(7-p)+16 +: 16];
    end
  end

  // LANES
  logic        word_set;
  logic [3:0]  word_index;
  logic        result_valid;
  logic [8:0]  result_tag;
  logic [63:0] result;
  logic [3:0]  result_saturated;

  assign word_set = tag_pipe[2][7];
  assign word_index = index_pipe[2];

  chn_mod_lanes #(
    .TAG_BITS (9)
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

  // OUTPUT
  // The results of a group are ready in phase 7 of the slot after its last word. They leave one
  // every 8 cycles whether or not slots are held, beam 2j subband g, beam 2j+1 subband g, then
  // subband g+8 of both. The next group needs at least 32 cycles, so the last one leaves in time.
  logic       emit_active;
  logic [1:0] emit_count;
  logic [2:0] emit_timer;
  logic       emit;

  assign emit = emit_active && (emit_timer == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_count <= 2'd0;
      emit_timer <= 3'd0;
    end else if (result_valid) begin
      emit_active <= 1'b1;
      emit_count <= 2'd0;
      emit_timer <= 3'd0;
    end else if (emit_active) begin
      emit_timer <= emit_timer + 3'd1;
      if (emit) begin
        emit_active <= emit_count != 2'd3;
        emit_count <= emit_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_valid <= 1'b0;
      mod_beam <= 3'd0;
      mod_subband <= 4'd0;
      mod_block <= 4'd0;
      sat_event <= 1'b0;
    end else begin
      mod_valid <= emit;
      if (emit) begin
        mod_beam <= {result_tag[8:7], emit_count[0]};
        mod_subband <= {emit_count[1], result_tag[6:4]};
        mod_block <= result_tag[3:0];
      end
      sat_event <= emit && result_saturated[emit_count];
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      mod_data <= result[16*emit_count +: 16];
    end
  end

  // ASSERTIONS
  // Work on a pair reads its set from the first word of group 0 to the last word of group 7. A
  // load into the set in that time would overwrite an element before its last use. Without held
  // slots, and counting slots from 128 (t+1), the last use of pair j is in phase 1 of slot 64 + 32 j
  // and the first load of pair j + 2 in phase 0 of slot 71 + 32 j. The last load of pair j comes in
  // phase 6 of slot 24 + 32 j, 8 slots before its first use.
  logic [1:0] first_use;
  logic [1:0] last_use;
  logic [1:0] set_in_use;
  logic [1:0] set_used;
  logic [4:0] load_count [2];

  for (genvar s = 0; s < 2; s++) begin : g_check
    assign first_use[s] = read_pipe[2] && (word_set == 1'(s)) && (word_index == 4'd0)
      && (tag_pipe[2][6:4] == 3'd0);
    assign last_use[s] = read_pipe[2] && (word_set == 1'(s)) && (word_index == 4'd15)
      && (tag_pipe[2][6:4] == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_in_use[s] <= 1'b0;
        set_used[s] <= 1'b0;
        load_count[s] <= 5'd0;
      end else begin
        if (first_use[s]) begin
          set_in_use[s] <= 1'b1;
          set_used[s] <= 1'b1;
        end else if (last_use[s]) begin
          set_in_use[s] <= 1'b0;
        end
        if (first_use[s]) begin
          load_count[s] <= 5'd0;
        end else if (load_set[s]) begin
          load_count[s] <= load_count[s] + 5'd1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(load_set[s] && (first_use[s] || (set_in_use[s] && !last_use[s]))));

    // Every use after the first since reset finds a complete fill.
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(first_use[s] && set_used[s] && (load_count[s] != 5'd16)));

    // Loads come in the order that the word positions assume.
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !(load_set[s] && ((lat_pair_q != load_count[s][2:0])
        || (lat_beam_q[0] != load_count[s][3]))));
  end

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(result_valid && emit_active));

  lane_read_ahead: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    lane_read == (slot_live && !phase[0]));

endmodule

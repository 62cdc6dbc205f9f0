// Input stream slave with tag check, slot sequencer, memory clear and commutator.
module chn_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // The commutator stores x >>> 2, so the two lowest bits are never used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axis_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]  s_axis_tid,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        slot_go,
  output logic [6:0]  slot_index,
  output logic [3:0]  slot_block,
  output logic        clear_run,
  output logic [8:0]  clear_addr,
  output logic        clear_busy,
  output logic        com_valid,
  output logic [7:0]  com_addr,
  output logic        com_mask_high,
  output logic [15:0] com_data,
  output logic        tag_event
);

  localparam int FIFO_DEPTH = 4;

  logic [13:0] in_data;        // x >>> 2 without its sign extension
  logic [2:0]  in_tid;
  logic        in_valid;
  logic        in_ready;       // ready in the cycle the input flops sampled
  logic        ready;
  logic [2:0]  expected_beam;
  logic        accepted;
  logic        keep;
  logic        drop;

  logic [13:0] fifo_data [FIFO_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;

  logic [2:0]  phase;
  logic        issue;
  logic        slot_active;
  logic [10:0] next_slot;      // {block, slot} of the next active slot
  logic [6:0]  current_slot;
  logic [3:0]  current_block;
  logic [13:0] sample;

  logic [1:0]  com_delay;
  logic [2:0]  pair;

  logic        clearing;
  logic        clearing_next;
  logic [8:0]  clear_count;

  // INPUT FLOPS
  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata[15:2];
    in_tid <= s_axis_tid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid;
      in_ready <= ready;
    end
  end

  // TAG CHECK
  assign accepted = in_valid & in_ready;
  assign keep = accepted & (in_tid == expected_beam);
  assign drop = accepted & (in_tid != expected_beam);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_beam <= 3'd0;
      tag_event <= 1'b0;
    end else begin
      if (keep) begin
        expected_beam <= expected_beam + 3'd1;
      end
      tag_event <= drop;
    end
  end

  // INPUT FIFO
  assign issue = (phase == 3'd7) & (fifo_count != 3'd0);
  assign fifo_count_next = fifo_count + {2'b00, keep} - {2'b00, issue};

  always_ff @(posedge clk) begin
    if (keep) begin
      fifo_data[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (keep) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // READY
  // The ready flop cannot see whether a sample arrives at this edge, so it counts one whenever
  // ready was high. A full FIFO then takes exactly one sample per slot from a source that is
  // always valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~clearing_next & ((fifo_count_next + {2'b00, ready}) < 3'(FIFO_DEPTH));
    end
  end

  assign s_axis_tready = ready;

  // MEMORY CLEAR
  assign clearing_next = clearing & (clear_count != 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= 9'd0;
    end else begin
      clearing <= clearing_next;
      if (clearing) begin
        clear_count <= clear_count + 9'd1;
      end
    end
  end

  assign clear_run = clearing;
  assign clear_busy = clearing;
  assign clear_addr = clear_count;

  // SLOT SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      slot_active <= 1'b0;
      next_slot <= 11'd0;
      current_slot <= 7'd0;
      current_block <= 4'd0;
    end else begin
      phase <= phase + 3'd1;
      slot_active <= issue;
      if (issue) begin
        current_block <= next_slot[10:7];
        current_slot <= next_slot[6:0];
        next_slot <= next_slot + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sample <= fifo_data[read_pointer];
    end
  end

  assign slot_go = slot_active;
  assign slot_index = current_slot;
  assign slot_block = current_block;

  // COMMUTATOR
  // Sample n from 8 on is x[8+p] in the low half of pair n - 8, and sample n below 8 is x[7-p] in
  // the high half of pair 7 - n.
  assign pair = current_slot[6] ? current_slot[5:3] : ~current_slot[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      com_delay <= 2'b00;
      com_valid <= 1'b0;
      com_addr <= 8'd0;
      com_mask_high <= 1'b0;
    end else begin
      com_delay <= {com_delay[0], slot_active};
      com_valid <= com_delay[1];
      com_addr <= {1'b0, current_block[0], current_slot[2:0], pair};
      com_mask_high <= !current_slot[6];
    end
  end

  always_ff @(posedge clk) begin
    com_data <= {{2{sample[13]}}, sample};
  end

  // ASSERTIONS
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(keep && !issue && fifo_count == 3'(FIFO_DEPTH)));

  commutator_three_cycles: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    com_valid == $past(slot_active, 3));

endmodule

// Register block, bank control and table access on clk behind the register crossing.
module chn_cfg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // access crossing from hclk
  input  logic        cross_request,
  input  logic [3:0]  cross_target,
  input  logic [8:0]  cross_address,
  input  logic        cross_high,
  input  logic        cross_write,
  input  logic [31:0] cross_wdata,
  output logic        cross_acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        response_bank,
  output logic [2:0]  response_delay,
  // refresh crossing from hclk
  input  logic        refresh_request,
  output logic        refresh_acknowledge,
  output logic        refresh_bank,
  output logic [2:0]  refresh_delay,
  // hclk copy, sampled once, 12 cycles after reset
  input  logic        copy_bank,
  input  logic [2:0]  copy_delay,
  input  logic        copy_void,
  // data path
  input  logic        slot_go,
  input  logic [6:0]  slot_index,
  input  logic [3:0]  slot_block,
  input  logic [4:0]  table_ack,
  input  logic [31:0] table_rdata_cos_ana,
  input  logic [31:0] table_rdata_eq_coef,
  input  logic [31:0] table_rdata_route,
  input  logic [31:0] table_rdata_cos_syn,
  input  logic [31:0] table_rdata_latcoef,
  input  logic [4:0]  sat_event,
  input  logic        tag_event,
  input  logic        drop_event,
  input  logic        clear_busy,
  input  logic        mbist_busy,
  output logic [15:0] bank_history,
  output logic [2:0]  regroup_delay,
  output logic [4:0]  table_request,
  output logic        table_write,
  output logic        table_high,
  output logic [8:0]  table_addr,
  output logic [31:0] table_wdata
);

  localparam logic [2:0] REGISTER_CTRL = 3'd0;
  localparam logic [2:0] REGISTER_BANK = 3'd1;
  localparam logic [2:0] REGISTER_SWAP = 3'd2;
  localparam logic [2:0] REGISTER_STATUS = 3'd3;
  localparam logic [2:0] REGISTER_SAT_COUNT = 3'd4;
  localparam logic [2:0] REGISTER_DROP_COUNT = 3'd5;
  localparam logic [2:0] REGISTER_TAG_COUNT = 3'd6;
  localparam logic [2:0] OWNER_LATCOEF = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    ACKNOWLEDGE,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        refresh_sync;
  logic        refresh_held;
  logic [3:0]  load_wait;      // clk cycles until bank and D are restored
  logic        load_copy;
  logic        loaded;
  logic        void_sync;
  logic        restore_bank;
  logic [2:0]  restore_delay;

  // entry registers
  logic        slot_go_q;
  logic [6:0]  slot_index_q;
  logic [3:0]  slot_block_q;
  logic [4:0]  table_ack_q;
  logic [31:0] table_rdata_q;
  logic [4:0]  sat_event_q;
  logic        tag_event_q;
  logic        drop_event_q;
  logic        clear_busy_q;
  logic        mbist_busy_q;

  // registers
  logic        current_bank;
  logic [2:0]  delay;
  logic        pending;
  logic        armed;          // swap requested, block F not started yet
  logic [3:0]  release_block;  // block F + D + 8
  logic        running;
  logic        frame_end;      // slot 127 started, slot 0 not yet
  logic        tag_error;
  logic        output_drop;
  logic        saturation;
  logic [15:0] sat_count;
  logic [15:0] drop_count;
  logic [15:0] tag_count;
  logic [2:0]  table_owner;
  logic        abandoned;      // request fell during the table access

  // access decode
  logic        start;
  logic        is_table;
  logic [2:0]  index;
  logic        table_bank;
  logic        access_error;
  logic        ctrl_write;
  logic        swap_write;
  logic        status_write;
  logic        sat_clear;
  logic        drop_clear;
  logic        tag_clear;
  logic        swap_accept;
  logic        block_start;
  logic        bank_next;
  logic [2:0]  delay_next;
  logic [31:0] register_rdata;
  logic        table_done;

  // SYNCHRONIZERS
  chn_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_request),
    .q     (request_sync)
  );

  chn_sync u_refresh_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (refresh_request),
    .q     (refresh_sync)
  );

  // No reset, so that it follows the flag while rst_n is asserted.
  chn_sync u_void_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (copy_void),
    .q     (void_sync)
  );

  // ENTRY REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_go_q <= 1'b0;
      slot_index_q <= 7'd0;
      slot_block_q <= 4'd0;
      table_ack_q <= 5'd0;
      sat_event_q <= 5'd0;
      tag_event_q <= 1'b0;
      drop_event_q <= 1'b0;
      clear_busy_q <= 1'b1;
      mbist_busy_q <= 1'b0;
    end else begin
      slot_go_q <= slot_go;
      slot_index_q <= slot_index;
      slot_block_q <= slot_block;
      table_ack_q <= table_ack;
      sat_event_q <= sat_event;
      tag_event_q <= tag_event;
      drop_event_q <= drop_event;
      clear_busy_q <= clear_busy;
      mbist_busy_q <= mbist_busy;
    end
  end

  // Only the owner of the access in progress is taken in.
  always_ff @(posedge clk) begin
    case (table_owner)
      3'd0: table_rdata_q <= table_rdata_cos_ana;
      3'd1: table_rdata_q <= table_rdata_eq_coef;
      3'd2: table_rdata_q <= table_rdata_route;
      3'd3: table_rdata_q <= table_rdata_cos_syn;
      default: table_rdata_q <= table_rdata_latcoef;
    endcase
  end

  // ACCESS DECODE
  // The held access is read only in the cycle that starts it.
  assign start = (state == IDLE) & request_sync & loaded;
  assign is_table = cross_target[3];
  assign index = cross_target[2:0];
  assign table_bank = (index == OWNER_LATCOEF) ? cross_address[5] : cross_address[7];

  always_comb begin
    access_error = 1'b0;
    if (is_table) begin
      access_error = mbist_busy_q
                   | (cross_write & pending)
                   | (cross_write & running & (table_bank == current_bank));
    end else if (cross_write && index == REGISTER_CTRL) begin
      access_error = pending | (cross_wdata[2:0] < 3'd2);
    end else if (cross_write && index == REGISTER_SWAP) begin
      access_error = pending;
    end
  end

  assign ctrl_write = start & ~is_table & cross_write & (index == REGISTER_CTRL) & ~access_error;
  assign swap_write = start & ~is_table & cross_write & (index == REGISTER_SWAP) & ~access_error;
  assign status_write = start & ~is_table & cross_write & (index == REGISTER_STATUS);
  assign sat_clear = start & ~is_table & cross_write & (index == REGISTER_SAT_COUNT);
  assign drop_clear = start & ~is_table & cross_write & (index == REGISTER_DROP_COUNT);
  assign tag_clear = start & ~is_table & cross_write & (index == REGISTER_TAG_COUNT);
  assign swap_accept = swap_write & cross_wdata[0];

  always_comb begin
    case (index)
      REGISTER_CTRL: register_rdata = {29'd0, delay};
      REGISTER_BANK: register_rdata = {30'd0, pending, current_bank};
      REGISTER_STATUS: register_rdata = {26'd0, running, clear_busy_q, mbist_busy_q, saturation, output_drop, tag_error};
      REGISTER_SAT_COUNT: register_rdata = {16'd0, sat_count};
      REGISTER_DROP_COUNT: register_rdata = {16'd0, drop_count};
      REGISTER_TAG_COUNT: register_rdata = {16'd0, tag_count};
      default: register_rdata = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  assign table_done = (state == TABLE_WAIT) & table_ack_q[table_owner];
  assign bank_next = current_bank ^ swap_accept;
  assign delay_next = ctrl_write ? cross_wdata[2:0] : delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_acknowledge <= 1'b0;
      table_request <= 5'd0;
      table_write <= 1'b0;
      table_high <= 1'b0;
      table_owner <= 3'd0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && is_table && !access_error) begin
            table_request <= 5'd1 << index;
            table_write <= cross_write;
            table_high <= cross_high;
            table_owner <= index;
            abandoned <= 1'b0;
            state <= TABLE_WAIT;
          end else if (start) begin
            state <= RESPOND;
          end
        end
        // A request that fell during the access was abandoned by hresetn. It gets no answer,
        // since a new request may already be up.
        TABLE_WAIT: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (table_done) begin
            table_request <= 5'd0;
            state <= (request_sync && !abandoned) ? RESPOND : IDLE;
          end
        end
        // The response was written at the edge before, so a reset falling at the edge that raises the
        // acknowledge finds it whole, and one falling at the writing edge keeps the acknowledge low.
        RESPOND: begin
          if (request_sync) begin
            cross_acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            cross_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_addr <= cross_address;
      table_wdata <= cross_wdata;
    end
  end

  // RESPONSE
  // No reset: an acknowledge already in the hclk synchronizer when rst_n falls still finds its data.
  always_ff @(posedge clk) begin
    if (start) begin
      response_rdata <= (is_table || cross_write) ? 32'd0 : register_rdata;
      response_error <= access_error;
      response_bank <= bank_next;
      response_delay <= delay_next;
    end else if (table_done) begin
      response_rdata <= table_rdata_q;
      response_bank <= current_bank;
      response_delay <= delay;
    end
  end

  // REFRESH ANSWER
  // As for an access, bank and D are written one edge before the acknowledge rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_held <= 1'b0;
      refresh_acknowledge <= 1'b0;
    end else begin
      refresh_held <= refresh_sync & loaded;
      refresh_acknowledge <= refresh_sync & refresh_held;
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_sync && loaded && !refresh_held) begin
      refresh_bank <= current_bank;
      refresh_delay <= delay;
    end
  end

  // BANK AND DELAY
  // Both are restored 12 cycles after reset, from the hclk copy or, if it is void, to the defaults. The wait
  // lets a void flag set up to 2 hclk cycles after the rst_n release resolve and cross, so the load always
  // sees it, and no access or refresh is answered before the load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait <= 4'd12;
    end else if (!loaded) begin
      load_wait <= load_wait - 4'd1;
    end
  end

  assign load_copy = load_wait == 4'd1;
  assign loaded = load_wait == 4'd0;

  assign restore_bank = copy_bank & ~void_sync;
  assign restore_delay = void_sync ? 3'd2 : copy_delay;

  // A change of D reaches the data path from the start of slot 127 until the cycle before slot 0 starts,
  // so every unit reads one D for the whole frame. The raw slot_go closes that window in time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
      delay <= 3'd2;
      regroup_delay <= 3'd2;
      frame_end <= 1'b0;
    end else begin
      if (load_copy) begin
        current_bank <= restore_bank;
        delay <= restore_delay;
      end else begin
        current_bank <= bank_next;
        delay <= delay_next;
      end
      if (slot_go) begin
        frame_end <= 1'b0;
      end else if (slot_go_q && slot_index_q == 7'd127) begin
        frame_end <= 1'b1;
      end
      if (!running || (slot_go_q && slot_index_q == 7'd127) || (frame_end && !slot_go)) begin
        regroup_delay <= delay;
      end
    end
  end

  // SWAP CONTROL
  assign block_start = slot_go_q & (slot_index_q == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_history <= 16'd0;
      pending <= 1'b0;
      armed <= 1'b0;
      release_block <= 4'd0;
    end else begin
      // blocks from before the reset read the restored bank
      if (load_copy) begin
        bank_history <= {16{restore_bank}};
      end else if (block_start) begin
        bank_history[slot_block_q] <= current_bank;
      end
      if (swap_accept) begin
        pending <= 1'b1;
        armed <= 1'b1;
      end else if (block_start && armed) begin
        armed <= 1'b0;
        release_block <= slot_block_q + {1'b0, delay} + 4'd8;
      end else if (block_start && pending && slot_block_q == release_block) begin
        pending <= 1'b0;
      end
    end
  end

  // STATUS AND COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tag_error <= 1'b0;
      output_drop <= 1'b0;
      saturation <= 1'b0;
      sat_count <= 16'd0;
      drop_count <= 16'd0;
      tag_count <= 16'd0;
    end else begin
      if (slot_go_q) begin
        running <= 1'b1;
      end
      tag_error <= tag_event_q | (tag_error & ~(status_write & cross_wdata[0]));
      output_drop <= drop_event_q | (output_drop & ~(status_write & cross_wdata[1]));
      saturation <= (|sat_event_q) | (saturation & ~(status_write & cross_wdata[2]));
      sat_count <= counter_next(sat_count, sat_clear, |sat_event_q);
      drop_count <= counter_next(drop_count, drop_clear, drop_event_q);
      tag_count <= counter_next(tag_count, tag_clear, tag_event_q);
    end
  end

  function automatic logic [15:0] counter_next(logic [15:0] count, logic clear, logic event_seen);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    return (event_seen && base != 16'hFFFF) ? base + 16'd1 : base;
  endfunction

  // ASSERTIONS
  one_table_request: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (table_request & (table_request - 5'd1)) == 5'd0);

  acknowledge_only_when_answering: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !cross_acknowledge || (state == ACKNOWLEDGE));

endmodule

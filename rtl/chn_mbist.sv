// March C- controller that drives the BIST ports of every selected macro in parallel.
module chn_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_start_req,
  input  logic [10:0] mbist_mask,
  input  logic [10:0] bist_fail,
  output logic        mbist_start_ack,
  output logic        mbist_done,
  output logic        mbist_busy,
  output logic [10:0] mbist_pass,
  output logic [3:0]  mbist_fail_macro,
  output logic [8:0]  mbist_fail_addr,
  output logic [10:0] bist_enable,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic        bist_port_b,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect
);

  // START HANDSHAKE
  // The acknowledge follows the synchronized request. A request that finds a run going is
  // acknowledged and dropped.
  logic request_sync;
  logic start;

  chn_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start_req),
    .q     (request_sync)
  );

  assign start = request_sync && !mbist_start_ack && !mbist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_ack <= 1'b0;
    end else begin
      mbist_start_ack <= request_sync;
    end
  end

  // SEQUENCER
  // The macro's BIST enable settles for LEAD_CYCLES before the first access and stays on for
  // DRAIN_CYCLES after the last, while the last compares come back.
  localparam int LEAD_CYCLES = 2;
  localparam int DRAIN_CYCLES = 8;

  localparam logic [2:0] ELEMENT_WRITE0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_UP_R0 = 3'd5;
  localparam logic [2:0] ELEMENT_PORT_B_R0 = 3'd6;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    LEAD  = 2'd1,
    MARCH = 2'd2,
    DRAIN = 2'd3
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic [3:0] wait_count;
  logic [10:0] mask_q;

  logic element_down;
  logic element_two_ops;
  logic op_read;
  logic op_value;
  logic address_last;
  logic element_last;
  logic [2:0] element_next;
  logic element_next_down;

  assign element_down = (element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0);
  assign element_two_ops = (element != ELEMENT_WRITE0) && (element != ELEMENT_UP_R0) && (element != ELEMENT_PORT_B_R0);
  assign op_read = (element != ELEMENT_WRITE0) && !second_op;

  // Data of the current operation: the value read, or the value written
  always_comb begin
    case (element)
      ELEMENT_UP_R0_W1:   op_value = second_op;
      ELEMENT_UP_R1_W0:   op_value = !second_op;
      ELEMENT_DOWN_R0_W1: op_value = second_op;
      ELEMENT_DOWN_R1_W0: op_value = !second_op;
      default:            op_value = 1'b0;
    endcase
  end

  assign element_next = element + 3'd1;
  assign element_next_down = (element_next == ELEMENT_DOWN_R0_W1) || (element_next == ELEMENT_DOWN_R1_W0);
  assign address_last = element_down ? (address == 9'd0) : (address == 9'd511);
  assign element_last = element == ELEMENT_PORT_B_R0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= ELEMENT_WRITE0;
      second_op <= 1'b0;
      address <= 9'd0;
      wait_count <= 4'd0;
      mask_q <= 11'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LEAD;
            element <= ELEMENT_WRITE0;
            second_op <= 1'b0;
            address <= 9'd0;
            wait_count <= 4'(LEAD_CYCLES - 1);
            mask_q <= mbist_mask;
          end
        end

        LEAD: begin
          if (wait_count == 4'd0) begin
            phase <= MARCH;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        MARCH: begin
          if (element_two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (element_last) begin
              phase <= DRAIN;
              wait_count <= 4'(DRAIN_CYCLES - 1);
            end else begin
              element <= element_next;
              address <= element_next_down ? 9'd511 : 9'd0;
            end
          end
        end

        DRAIN: begin
          if (wait_count == 4'd0) begin
            phase <= IDLE;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // BIST PORT DRIVE
  logic marching;

  assign marching = phase == MARCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 11'd0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_port_b <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_enable <= (phase != IDLE) ? mask_q : 11'd0;
      bist_men <= marching;
      bist_wen <= marching && !op_read;
      bist_ren <= marching && op_read;
      bist_port_b <= marching && (element == ELEMENT_PORT_B_R0);
      bist_addr <= address;
      bist_data <= op_value;
      bist_check <= marching && op_read;
      bist_expect <= op_value;
    end
  end

  // FAIL COLLECTION
  // A mismatch pulse comes back five cycles after the access left this unit: wrapper input
  // register, array, read data register, compare register, and the entry register here.
  logic [10:0]     fail_q;
  logic [4:0][8:0] address_history;
  logic [10:0]     failed;
  logic            finishing;
  logic [10:0]     fail_new;
  logic [3:0]      fail_lowest;

  assign fail_new = fail_q & mask_q;

  always_comb begin
    fail_lowest = 4'd0;
    for (int index = 10; index >= 0; index--) begin
      if (fail_new[index]) begin
        fail_lowest = 4'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 11'd0;
      address_history <= '0;
    end else begin
      fail_q <= bist_fail & {11{mbist_busy}};
      address_history <= {address_history[3:0], bist_addr};
    end
  end

  // RUN STATUS
  // Status is held static while done is high, until the next run starts. The fields have no reset, since
  // rst_n would otherwise change them under a TAP capture. rst_n clears done, and the TAP reads the
  // fields only while done is high. The fields are written in the cycle in which the run ends, and done
  // rises one edge later, in the finishing cycle, so a reset falling at the writing edge keeps done low
  // and one falling at the edge that raises done finds the fields whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      finishing <= 1'b0;
      failed <= 11'd0;
    end else begin
      finishing <= mbist_busy & (phase == IDLE) & ~finishing;
      if (start) begin
        mbist_busy <= 1'b1;
        mbist_done <= 1'b0;
        failed <= 11'd0;
      end else if (mbist_busy) begin
        failed <= failed | fail_new;
        if (finishing) begin
          mbist_busy <= 1'b0;
          mbist_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mbist_pass <= 11'd0;
      mbist_fail_macro <= 4'd0;
      mbist_fail_addr <= 9'd0;
    end else if (mbist_busy && !finishing) begin
      if (failed == 11'd0 && fail_new != 11'd0) begin
        mbist_fail_macro <= fail_lowest;
        mbist_fail_addr <= address_history[4];
      end
      if (phase == IDLE) begin
        mbist_pass <= mask_q & ~(failed | fail_new);
      end
    end
  end

endmodule

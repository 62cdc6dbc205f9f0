// Two DCT-IV MAC lanes that apply each cosine word to the even and then the odd beam of a pair.
module chn_mod_lanes #(
  parameter int TAG_BITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   word_valid,        // cosine word i, 3 cycles after its read
  input  logic                   word_first,        // i = 0
  input  logic                   word_last,         // i = 15
  input  logic [31:0]            word,
  input  logic [15:0]            element_even,      // element i of beam 2j
  input  logic [15:0]            element_odd,       // element i of beam 2j+1
  input  logic [TAG_BITS-1:0]    word_tag,          // with the last word
  output logic                   result_valid,      // 6 cycles after the last word
  output logic [TAG_BITS-1:0]    result_tag,
  output logic [63:0]            result,            // 16 bits per {lane, beam}
  output logic [3:0]             result_saturated
);

  localparam logic [19:0] HALF = 20'd16384;

  // STEP PIPELINE
  // After a word arrives, bit 0 multiplies the even beam, bit 1 adds the low half of the even beam
  // and multiplies the odd beam, bit 2 adds the high half of the even beam and the low half of the
  // odd beam, bit 3 the high half of the odd beam. After the last word bits 3 and 4 take the
  // results.
  logic [4:0] valid_pipe;
  logic [2:1] first_pipe;
  logic [4:0] last_pipe;
  logic       word_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 5'd0;
      first_pipe <= 2'd0;
      last_pipe <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], word_valid};
      first_pipe <= {first_pipe[1], valid_pipe[0] && word_first_q};
      last_pipe <= {last_pipe[3:0], word_valid && word_last};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      word_first_q <= word_first;
    end
  end

  // OPERANDS
  logic [15:0] coef_q [2];
  logic [15:0] element_q;
  logic [15:0] element_odd_q;
  logic [TAG_BITS-1:0] result_tag_q;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      coef_q[0] <= word[15:0];
      coef_q[1] <= word[31:16];
      element_odd_q <= element_odd;
    end
    if (word_valid) begin
      element_q <= element_even;
    end else if (valid_pipe[0]) begin
      element_q <= element_odd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_last) begin
      result_tag_q <= word_tag;
    end
  end

  // PRODUCTS
  logic signed [31:0] product_q [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      product_q[lane] <= $signed(coef_q[lane]) * $signed(element_q);
    end
  end

  // ACCUMULATORS
  // Each 40-bit accumulation takes two cycles, bits 19:0 with the carry registered and then bits
  // 39:20, so no adder is wider than 20 bits. A beam adds every other cycle, so the halves never
  // wait for each other. The rounding offset of rnd(acc, 15) starts every sum.
  logic [19:0] accumulator_low_q [2][2];
  logic [19:0] accumulator_high_q [2][2];
  logic        low_step;
  logic        low_odd;
  logic        low_first;
  logic        high_step;
  logic        high_odd;
  logic        high_first_q;
  logic [19:0] low_base [2];
  logic [20:0] low_total [2];
  logic        carry_q [2];
  logic [11:0] product_high_q [2];
  logic [19:0] high_base [2];
  logic [19:0] high_total [2];

  assign low_step = valid_pipe[1] || valid_pipe[2];
  assign low_odd = valid_pipe[2];
  assign low_first = low_odd ? first_pipe[2] : first_pipe[1];
  assign high_step = valid_pipe[2] || valid_pipe[3];
  assign high_odd = valid_pipe[3];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      low_base[lane] = low_first ? HALF : accumulator_low_q[lane][low_odd];
      low_total[lane] = {1'b0, low_base[lane]} + {1'b0, product_q[lane][19:0]};
      high_base[lane] = high_first_q ? 20'd0 : accumulator_high_q[lane][high_odd];
      high_total[lane] = high_base[lane] + {{8{product_high_q[lane][11]}}, product_high_q[lane]}
        + {19'd0, carry_q[lane]};
    end
  end

  always_ff @(posedge clk) begin
    high_first_q <= low_first;
    for (int lane = 0; lane < 2; lane++) begin
      carry_q[lane] <= low_total[lane][20];
      product_high_q[lane] <= product_q[lane][31:20];
      if (low_step) begin
        accumulator_low_q[lane][low_odd] <= low_total[lane][19:0];
      end
      if (high_step) begin
        accumulator_high_q[lane][high_odd] <= high_total[lane];
      end
    end
  end

  // RESULTS
  // The sum is already offset, so its bits 30:15 are rnd(acc, 15) when bits 39:30 agree.
  function automatic logic [16:0] saturate(input logic [39:15] sum);
    if ((sum[39:30] == 10'h000) || (sum[39:30] == 10'h3ff)) begin
      return {1'b0, sum[30:15]};
    end else if (sum[39]) begin
      return {1'b1, 16'h8000};
    end else begin
      return {1'b1, 16'h7fff};
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= last_pipe[4];
    end
  end

  // The even beam is taken one cycle before the odd beam, because the first low-half sum of the
  // next group overwrites its accumulator in the cycle after.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (last_pipe[3]) begin
        {result_saturated[2*lane], result[32*lane +: 16]} <=
          saturate({accumulator_high_q[lane][0], accumulator_low_q[lane][0][19:15]});
      end
      if (last_pipe[4]) begin
        {result_saturated[2*lane+1], result[32*lane+16 +: 16]} <=
          saturate({accumulator_high_q[lane][1], accumulator_low_q[lane][1][19:15]});
      end
    end
    if (last_pipe[4]) begin
      result_tag <= result_tag_q;
    end
  end

  // ASSERTIONS
  // Words come at least two cycles apart, so the operand register alternates between the beams and
  // the adders serve one beam at a time.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(word_valid && valid_pipe[0]));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(valid_pipe[1] && valid_pipe[2]));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(last_pipe[4] && !valid_pipe[4]));

endmodule

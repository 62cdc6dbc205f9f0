// Plain plane rotation with registered operands, four multipliers, round half up and saturation, three cycles deep.
module chn_rotator #(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_a,
  input  logic [15:0] in_d,
  input  logic [15:0] coef_cos,
  input  logic [15:0] coef_sin,
  output logic        out_valid,
  output logic [15:0] out_first,
  output logic [15:0] out_second,
  output logic        out_saturated
);

  localparam logic signed [32:0] HALF = 33'sd16384;

  // OPERANDS
  // The operands are registered first, so that the multipliers start from flops and not from the
  // memories' read data and its select. Saturation moves into the sum stage, which keeps the
  // depth at three cycles.
  logic               operand_valid;
  logic signed [15:0] cos_q;
  logic signed [15:0] sin_q;
  logic        [15:0] a_q;
  logic        [15:0] d_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cos_q <= coef_cos;
    sin_q <= coef_sin;
    a_q <= in_a;
    d_q <= in_d;
  end

  // PARTIAL PRODUCTS
  // Each data operand is split into a signed high byte and an unsigned low byte, so that every
  // multiplier is 16 by 9 bits and the byte sums move into the sum stage.
  logic signed [8:0]  a_high;
  logic signed [8:0]  a_low;
  logic signed [8:0]  d_high;
  logic signed [8:0]  d_low;
  logic               product_valid;
  logic signed [24:0] cos_a_high;
  logic signed [24:0] cos_a_low;
  logic signed [24:0] sin_d_high;
  logic signed [24:0] sin_d_low;
  logic signed [24:0] sin_a_high;
  logic signed [24:0] sin_a_low;
  logic signed [24:0] cos_d_high;
  logic signed [24:0] cos_d_low;

  assign a_high = {a_q[15], a_q[15:8]};
  assign a_low = {1'b0, a_q[7:0]};
  assign d_high = {d_q[15], d_q[15:8]};
  assign d_low = {1'b0, d_q[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    cos_a_high <= cos_q * a_high;
    cos_a_low <= cos_q * a_low;
    sin_d_high <= sin_q * d_high;
    sin_d_low <= sin_q * d_low;
    sin_a_high <= sin_q * a_high;
    sin_a_low <= sin_q * a_low;
    cos_d_high <= cos_q * d_high;
    cos_d_low <= cos_q * d_low;
  end

  // SUMS WITH ROUNDING OFFSET
  // rot gives (C a - S d, S a + C d) and irot gives (C a + S d, C d - S a).
  logic signed [32:0] product_cos_a;
  logic signed [32:0] product_sin_d;
  logic signed [32:0] product_sin_a;
  logic signed [32:0] product_cos_d;
  logic signed [32:0] total_first;
  logic signed [32:0] total_second;
  logic [14:0]        unused_fraction;
  logic signed [17:0] sum_first;
  logic signed [17:0] sum_second;

  assign product_cos_a = {cos_a_high, 8'd0} + {{8{cos_a_low[24]}}, cos_a_low};
  assign product_sin_d = {sin_d_high, 8'd0} + {{8{sin_d_low[24]}}, sin_d_low};
  assign product_sin_a = {sin_a_high, 8'd0} + {{8{sin_a_low[24]}}, sin_a_low};
  assign product_cos_d = {cos_d_high, 8'd0} + {{8{cos_d_low[24]}}, cos_d_low};

  if (INVERSE) begin : g_inverse
    assign total_first = product_cos_a + product_sin_d + HALF;
    assign total_second = product_cos_d - product_sin_a + HALF;
  end else begin : g_forward
    assign total_first = product_cos_a - product_sin_d + HALF;
    assign total_second = product_sin_a + product_cos_d + HALF;
  end

  assign unused_fraction = total_first[14:0] ^ total_second[14:0];
  assign sum_first = total_first[32:15];
  assign sum_second = total_second[32:15];

  // SATURATE
  logic over_first;
  logic over_second;

  assign over_first = (sum_first[17:15] != 3'b000) && (sum_first[17:15] != 3'b111);
  assign over_second = (sum_second[17:15] != 3'b000) && (sum_second[17:15] != 3'b111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      out_valid <= product_valid;
      out_saturated <= product_valid && (over_first || over_second);
    end
  end

  always_ff @(posedge clk) begin
    if (!over_first) begin
      out_first <= sum_first[15:0];
    end else if (sum_first[17]) begin
      out_first <= 16'h8000;
    end else begin
      out_first <= 16'h7fff;
    end

    if (!over_second) begin
      out_second <= sum_second[15:0];
    end else if (sum_second[17]) begin
      out_second <= 16'h8000;
    end else begin
      out_second <= 16'h7fff;
    end
  end

endmodule

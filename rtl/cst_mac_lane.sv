module cst_mac_lane
  import cst_pkg::*;
#(
  parameter int TAG_WIDTH = TARGET_WIDTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SHIFT_WIDTH-1:0]        shift,
  input  logic                          op_valid,
  input  logic                          op_first,
  input  logic                          op_last,
  input  logic                          op_subtract,
  input  logic [TAG_WIDTH-1:0]          op_tag,
  input  logic signed [STATE_WIDTH-1:0] state_operand,
  input  logic signed [COEF_WIDTH-1:0]  coef_operand,
  input  logic signed [STATE_WIDTH-1:0] preload_value,
  input  logic                          preload_negate,
  output logic                          wb_valid,
  output logic [TAG_WIDTH-1:0]          wb_tag,
  output logic signed [STATE_WIDTH-1:0] wb_data,
  output logic                          wb_saturated
);

  localparam int PRELOAD_WIDTH = STATE_WIDTH + 1;
  localparam logic signed [ACC_WIDTH-1:0] STATE_MAX = ACC_WIDTH'((1 <<< (STATE_WIDTH - 1)) - 1);
  localparam logic signed [ACC_WIDTH-1:0] STATE_MIN = -ACC_WIDTH'(1 <<< (STATE_WIDTH - 1));

  // operand stage: the coefficient is recoded into radix-4 booth digits here, and a
  // subtraction only flips the digits' signs, which also covers -(-2^17)
  localparam int DIGITS = COEF_WIDTH / 2;
  localparam int ROW_WIDTH = STATE_WIDTH + 2;
  localparam int ROWS = DIGITS + 2;

  logic [COEF_WIDTH:0]           coef_bits;
  logic [DIGITS-1:0]             digit_single;
  logic [DIGITS-1:0]             digit_double;
  logic [DIGITS-1:0]             digit_negative;
  logic [PRELOAD_WIDTH-1:0]      preload_signed;
  logic [ACC_WIDTH-1:0]          preload_scaled;

  assign coef_bits = {coef_operand, 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic [2:0] digit;
      digit = coef_bits[2*j +: 3];
      digit_single[j] = digit[1] ^ digit[0];
      digit_double[j] = (digit == 3'b100) || (digit == 3'b011);
      digit_negative[j] = digit[2] ^ op_subtract;
    end
  end

  logic                          operand_valid;
  logic                          operand_first;
  logic                          operand_last;
  logic [TAG_WIDTH-1:0]          operand_tag;
  logic signed [STATE_WIDTH-1:0] operand_state;
  logic [DIGITS-1:0]             operand_single;
  logic [DIGITS-1:0]             operand_double;
  logic [DIGITS-1:0]             operand_negative;
  logic [ACC_WIDTH-1:0]          operand_preload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= op_valid;
    end
  end

  // the preload enters the first product's tree as one more row
  assign preload_signed = preload_negate ? -PRELOAD_WIDTH'(preload_value) : PRELOAD_WIDTH'(preload_value);
  assign preload_scaled = ACC_WIDTH'($signed(preload_signed)) << shift;

  always_ff @(posedge clk) begin
    operand_first <= op_first;
    operand_last <= op_last;
    operand_tag <= op_tag;
    operand_state <= state_operand;
    operand_single <= digit_single;
    operand_double <= digit_double;
    operand_negative <= digit_negative;
    operand_preload <= op_first ? preload_scaled : '0;
  end

  // multiply stage: booth rows reduced to carry-save form
  logic [ACC_WIDTH-1:0]            rows [ROWS];
  logic [ACC_WIDTH-1:0]            product_sum_next;
  logic [ACC_WIDTH-1:0]            product_carry_next;

  // each row is kept to its own columns: the sign extension becomes an inverted sign bit
  // above the row plus one constant, which shares the last row with the negation carries
  always_comb begin
    logic [ACC_WIDTH-1:0] corrections;
    corrections = '0;
    for (int j = 0; j < DIGITS; j++) begin
      logic [ROW_WIDTH-1:0] magnitude;
      logic [ROW_WIDTH-1:0] partial;
      magnitude = '0;
      if (operand_single[j]) begin
        magnitude = ROW_WIDTH'(operand_state);
      end else if (operand_double[j]) begin
        magnitude = ROW_WIDTH'(operand_state) << 1;
      end
      partial = operand_negative[j] ? ~magnitude : magnitude;
      rows[j] = ACC_WIDTH'({~partial[ROW_WIDTH-1], partial}) << (2 * j);
      corrections[2*j] = operand_negative[j];
      corrections = corrections - (ACC_WIDTH'(1) << (2 * j + ROW_WIDTH));
    end
    rows[DIGITS] = corrections;
    rows[DIGITS+1] = operand_preload;
  end

  logic [ACC_WIDTH-1:0] level1 [8];
  logic [ACC_WIDTH-1:0] level2 [6];
  logic [ACC_WIDTH-1:0] level3 [4];
  logic [ACC_WIDTH-1:0] level4 [3];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    level1[7] = rows[10];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {product_carry_next, product_sum_next} = compress(level4[0], level4[1], level4[2]);
  end

  logic                        product_valid;
  logic                        product_first;
  logic                        product_last;
  logic [TAG_WIDTH-1:0]        product_tag;
  logic [ACC_WIDTH-1:0]        product_sum;
  logic [ACC_WIDTH-1:0]        product_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    product_tag <= operand_tag;
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // accumulate stage
  logic                        acc_valid;
  logic [TAG_WIDTH-1:0]        acc_tag;
  logic signed [ACC_WIDTH-1:0] acc;
  logic [ACC_WIDTH-1:0]        acc_base;
  logic [ACC_WIDTH-1:0]        acc_sum;

  assign acc_base = product_first ? '0 : acc;
  assign acc_sum = acc_base + product_sum + product_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    acc_tag <= product_tag;
    if (product_valid) begin
      acc <= acc_sum;
    end
  end

  // write-back: round to nearest with ties away from zero, shift, saturate
  logic [SHIFT_MAX-1:0]        round_half;
  logic                        round_on;
  logic signed [ACC_WIDTH-1:0] rounded;
  logic signed [ACC_WIDTH-1:0] scaled;
  logic                        overflow;

  // the shift only changes with the configuration, so its half step is decoded a cycle ahead
  always_ff @(posedge clk) begin
    round_on <= shift != '0;
    round_half <= '0;
    if (shift != '0) begin
      round_half <= SHIFT_MAX'(1) << (shift - 1'b1);
    end
  end

  assign rounded = acc + ACC_WIDTH'(round_half) - ACC_WIDTH'(round_on && acc[ACC_WIDTH-1]);
  assign scaled = rounded >>> shift;
  assign overflow = (scaled > STATE_MAX) || (scaled < STATE_MIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_tag <= acc_tag;
    wb_saturated <= overflow;
    if (!overflow) begin
      wb_data <= scaled[STATE_WIDTH-1:0];
    end else if (scaled[ACC_WIDTH-1]) begin
      wb_data <= STATE_MIN[STATE_WIDTH-1:0];
    end else begin
      wb_data <= STATE_MAX[STATE_WIDTH-1:0];
    end
  end

  function automatic logic [2*ACC_WIDTH-1:0] compress(
    input logic [ACC_WIDTH-1:0] a,
    input logic [ACC_WIDTH-1:0] b,
    input logic [ACC_WIDTH-1:0] c
  );
    logic [ACC_WIDTH-1:0] sum;
    logic [ACC_WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

endmodule

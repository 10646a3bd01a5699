module cst_solver_multiplier #(
  parameter int PRODUCT_WIDTH = 44
) (
  input  logic signed [23:0]       multiplicand,
  input  logic signed [17:0]       multiplier,
  input  logic                     negate,
  output logic [PRODUCT_WIDTH-1:0] sum,
  output logic [PRODUCT_WIDTH-1:0] carry
);

  localparam int DIGITS = 9;
  localparam int ROWS = DIGITS + 1;

  // each row's sign bit is inverted, so the rows' weights of -2^(24+2i) are paid here once
  function automatic logic [PRODUCT_WIDTH-1:0] sign_correction();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (PRODUCT_WIDTH'(1) << (24 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  logic [PRODUCT_WIDTH-1:0] rows [ROWS];

  // radix-4 booth rows
  always_comb begin
    logic [18:0] recoded;
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        minus;
    logic [24:0] magnitude;
    logic [24:0] selected;
    recoded = {multiplier, 1'b0};
    rows[DIGITS] = SIGN_CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      triple = recoded[2*i +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b100) || (triple == 3'b011);
      minus = triple[2] ^ negate;
      if (one) begin
        magnitude = {multiplicand[23], multiplicand};
      end else if (two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = magnitude ^ {25{minus}};
      rows[i] = PRODUCT_WIDTH'({~selected[24], selected[23:0]}) << (2 * i);
      rows[DIGITS][2*i] = minus;
    end
  end

  // carry-save reduction; sum + carry is the product modulo 2^PRODUCT_WIDTH
  always_comb begin
    logic [PRODUCT_WIDTH-1:0] level [ROWS];
    logic [PRODUCT_WIDTH-1:0] next [ROWS];
    level = rows;
    for (int count = ROWS; count > 2; count = count - count / 3) begin
      next = level;
      for (int g = 0; g < count / 3; g++) begin
        next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
        next[2*g+1] = ((level[3*g] & level[3*g+1])
                     | (level[3*g] & level[3*g+2])
                     | (level[3*g+1] & level[3*g+2])) << 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        next[2*(count/3) + r] = level[3*(count/3) + r];
      end
      level = next;
    end
    sum = level[0];
    carry = level[1];
  end

endmodule

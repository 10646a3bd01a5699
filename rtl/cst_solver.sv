module cst_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [10*18-1:0]   zth,
  input  logic [8*18-1:0]    rsw,
  input  logic [3:0]         sw,
  input  logic [4:0]         shift,
  input  logic               e_valid,
  input  logic [1:0]         e_index,
  input  logic signed [23:0] e_data,
  output logic               ic_valid,
  output logic [4*24-1:0]    ic,
  output logic               fault,
  output logic               saturated
);

  // register words
  typedef enum logic [4:0] {
    Z01, Z02, Z03, Z11, Z12, Z13, Z22, Z23, Z33,
    V0, V1, V2, V3,
    L10, L20, L30, L21, L31, L32,
    RM0, RM1, RM2, RM3,
    ACC, NONE
  } word_t;

  typedef enum logic [1:0] {
    UPDATE,
    FACTOR,
    DIVIDE
  } kind_t;

  typedef struct packed {
    logic       valid;
    logic       waits;
    logic [1:0] wait_index;
    kind_t      kind;
    word_t      a;
    word_t      b;
    word_t      addend;
    word_t      target;
  } operation_t;

  localparam logic [5:0] LAST_COUNT = 6'd54;

  function automatic operation_t mac(word_t a, word_t b, word_t addend, word_t target);
    operation_t op;
    op.valid = 1'b1;
    op.waits = 1'b0;
    op.wait_index = 2'd0;
    op.a = a;
    op.b = b;
    op.addend = addend;
    op.target = target;
    if (b inside {RM0, RM1, RM2, RM3}) begin
      op.kind = (a inside {V0, V1, V2, V3}) ? DIVIDE : FACTOR;
    end else begin
      op.kind = UPDATE;
    end
    return op;
  endfunction

  function automatic operation_t after_e(logic [1:0] index, operation_t op);
    operation_t held;
    held = op;
    held.waits = 1'b1;
    held.wait_index = index;
    return held;
  endfunction

  function automatic logic signed [23:0] coefficient(logic [17:0] value);
    return {{2{value[17]}}, value, 4'b0000};
  endfunction

  function automatic logic signed [18:0] impedance(logic [17:0] thevenin, logic [17:0] resistance);
    return 19'(signed'(thevenin)) + 19'(signed'(resistance));
  endfunction

  function automatic logic signed [23:0] widen(logic [18:0] value);
    return {value[18], value, 4'b0000};
  endfunction

  // storage; each vector word holds e, then y, then x, then ic
  logic signed [18:0] first_pivot;
  logic signed [23:0] pivot_word [1:3];
  logic signed [23:0] cross_word [3];
  logic signed [17:0] factor [6];
  logic        [16:0] mantissa [4];
  logic        [4:0]  position [4];
  logic signed [23:0] vector [4];

  // schedule
  logic       busy;
  logic [5:0] count;
  logic [3:0] arrived;
  operation_t scheduled;
  logic       launch;
  logic       hold;

  // a dependent op sits 3 counts after its producer, 2 if it only adds the result,
  // and 6 after the launch of the reciprocal it uses
  always_comb begin
    scheduled = '0;
    launch = 1'b0;
    case (count)
      // pivot 0
      6'd6:  scheduled = mac(Z01, RM0, NONE, L10);
      6'd7:  scheduled = mac(Z02, RM0, NONE, L20);
      6'd8:  scheduled = mac(Z03, RM0, NONE, L30);
      6'd9:  scheduled = mac(Z01, L10, Z11, Z11);
      6'd10: scheduled = mac(Z02, L10, Z12, Z12);
      6'd11: scheduled = mac(Z03, L10, Z13, Z13);
      6'd12: begin
        scheduled = mac(Z02, L20, Z22, Z22);
        launch = 1'b1;
      end
      6'd13: scheduled = mac(Z03, L20, Z23, Z23);
      6'd14: scheduled = mac(Z03, L30, Z33, Z33);
      // pivot 1
      6'd18: scheduled = mac(Z12, RM1, NONE, L21);
      6'd19: scheduled = mac(Z13, RM1, NONE, L31);
      6'd21: scheduled = mac(Z12, L21, Z22, Z22);
      6'd22: scheduled = mac(Z13, L21, Z23, Z23);
      6'd23: scheduled = mac(Z13, L31, Z33, Z33);
      6'd24: launch = 1'b1;
      // pivot 2 and forward substitution
      6'd30: scheduled = mac(Z23, RM2, NONE, L32);
      6'd31: scheduled = after_e(2'd1, mac(V0, L10, V1, V1));
      6'd33: scheduled = mac(Z23, L32, Z33, Z33);
      6'd34: scheduled = after_e(2'd2, mac(V0, L20, V2, ACC));
      6'd35: scheduled = mac(V1, L21, ACC, V2);
      6'd36: launch = 1'b1;
      6'd37: scheduled = after_e(2'd3, mac(V0, L30, V3, ACC));
      6'd38: scheduled = mac(V1, L31, ACC, ACC);
      6'd39: scheduled = mac(V2, L32, ACC, V3);
      // diagonal
      6'd40: scheduled = mac(V0, RM0, NONE, V0);
      6'd41: scheduled = mac(V1, RM1, NONE, V1);
      6'd42: scheduled = mac(V3, RM3, NONE, V3);
      6'd43: scheduled = mac(V2, RM2, NONE, V2);
      // back substitution
      6'd45: scheduled = mac(V3, L32, V2, V2);
      6'd47: scheduled = mac(V3, L31, V1, ACC);
      6'd48: scheduled = mac(V2, L21, ACC, V1);
      6'd49: scheduled = mac(V3, L30, V0, ACC);
      6'd50: scheduled = mac(V2, L20, ACC, ACC);
      6'd51: scheduled = mac(V1, L10, ACC, V0);
      default: ;
    endcase
  end

  // the count holds at a forward step until its word of e has arrived, and everything
  // behind it waits too, so no word may be read after the op that overwrites it
  assign hold = scheduled.waits && !arrived[scheduled.wait_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      arrived <= '0;
      ic_valid <= 1'b0;
    end else begin
      ic_valid <= busy && count == LAST_COUNT;
      if (start) begin
        busy <= 1'b1;
        count <= 6'd1;
        arrived <= '0;
      end else if (busy) begin
        if (!hold) begin
          count <= count + 6'd1;
        end
        if (count == LAST_COUNT) begin
          busy <= 1'b0;
        end
        if (e_valid) begin
          arrived[e_index] <= 1'b1;
        end
      end
    end
  end

  // pivot reciprocal
  logic        recip_start;
  logic [1:0]  pivot_index;
  logic        recip_done;
  logic [16:0] recip_mantissa;
  logic [4:0]  recip_position;
  logic        recip_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_start <= 1'b0;
    end else begin
      recip_start <= start || (busy && launch);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pivot_index <= 2'd0;
    end else if (busy && launch) begin
      pivot_index <= pivot_index + 2'd1;
    end
  end

  logic signed [23:0] pivot;

  always_comb begin
    case (pivot_index)
      2'd0:    pivot = widen(first_pivot);
      2'd1:    pivot = pivot_word[1];
      2'd2:    pivot = pivot_word[2];
      default: pivot = pivot_word[3];
    endcase
  end

  cst_pivot_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .pivot    (pivot),
    .done     (recip_done),
    .mantissa (recip_mantissa),
    .position (recip_position),
    .fault    (recip_fault)
  );

  always_ff @(posedge clk) begin
    if (recip_done) begin
      mantissa[pivot_index] <= recip_mantissa;
      position[pivot_index] <= recip_position;
    end
  end

  // issue
  logic  issue_valid;
  kind_t issue_kind;
  word_t issue_a;
  word_t issue_b;
  word_t issue_addend;
  word_t issue_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= busy && scheduled.valid && !hold;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= scheduled.kind;
    issue_a <= scheduled.a;
    issue_b <= scheduled.b;
    issue_addend <= scheduled.addend;
    issue_target <= scheduled.target;
  end

  // operand read and partial products
  logic signed [23:0] operand_a;
  logic signed [17:0] operand_b;
  logic        [4:0]  operand_position;
  logic        [4:0]  shift_limited;
  logic        [5:0]  operand_shift;

  always_comb begin
    case (issue_a)
      Z01:     operand_a = coefficient(zth[1*18 +: 18]);
      Z02:     operand_a = coefficient(zth[2*18 +: 18]);
      Z03:     operand_a = coefficient(zth[3*18 +: 18]);
      Z12:     operand_a = cross_word[0];
      Z13:     operand_a = cross_word[1];
      Z23:     operand_a = cross_word[2];
      V0:      operand_a = vector[0];
      V1:      operand_a = vector[1];
      V2:      operand_a = vector[2];
      V3:      operand_a = vector[3];
      default: operand_a = '0;
    endcase
  end

  always_comb begin
    operand_position = position[0];
    case (issue_b)
      L10:     operand_b = factor[0];
      L20:     operand_b = factor[1];
      L30:     operand_b = factor[2];
      L21:     operand_b = factor[3];
      L31:     operand_b = factor[4];
      L32:     operand_b = factor[5];
      RM0:     operand_b = {1'b0, mantissa[0]};
      RM1: begin
        operand_b = {1'b0, mantissa[1]};
        operand_position = position[1];
      end
      RM2: begin
        operand_b = {1'b0, mantissa[2]};
        operand_position = position[2];
      end
      RM3: begin
        operand_b = {1'b0, mantissa[3]};
        operand_position = position[3];
      end
      default: operand_b = '0;
    endcase
  end

  // rounding shift: p + 1 for L, p + 15 - s for x, 16 otherwise
  assign shift_limited = (shift > 5'd19) ? 5'd19 : shift;

  always_comb begin
    case (issue_kind)
      FACTOR:  operand_shift = {1'b0, operand_position} + 6'd1;
      DIVIDE:  operand_shift = {1'b0, operand_position} + 6'd15 - {1'b0, shift_limited};
      default: operand_shift = 6'd16;
    endcase
  end

  logic [43:0] partial_sum;
  logic [43:0] partial_carry;

  cst_solver_multiplier #(
    .PRODUCT_WIDTH (44)
  ) u_multiplier (
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .negate       (issue_kind == UPDATE),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  logic        product_valid;
  logic [43:0] product_sum;
  logic [43:0] product_carry;
  logic [5:0]  product_shift;
  kind_t       product_kind;
  word_t       product_addend;
  word_t       product_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= partial_sum;
    product_carry <= partial_carry;
    product_shift <= operand_shift;
    product_kind <= issue_kind;
    product_addend <= issue_addend;
    product_target <= issue_target;
  end

  // addend and final add
  logic signed [23:0] addend_word;
  logic        [43:0] addend;
  logic        [43:0] scaled_sum;
  logic        [43:0] scaled_carry;
  logic               total_valid;
  logic signed [43:0] total;
  logic        [5:0]  total_shift;
  logic               total_narrow;
  word_t              total_target;

  always_comb begin
    case (product_addend)
      Z11:     addend_word = pivot_word[1];
      Z12:     addend_word = cross_word[0];
      Z13:     addend_word = cross_word[1];
      Z22:     addend_word = pivot_word[2];
      Z23:     addend_word = cross_word[2];
      Z33:     addend_word = pivot_word[3];
      V0:      addend_word = vector[0];
      V1:      addend_word = vector[1];
      V2:      addend_word = vector[2];
      V3:      addend_word = vector[3];
      default: addend_word = '0;
    endcase
    addend = (product_addend == ACC) ? total : {{4{addend_word[23]}}, addend_word, 16'h0000};

    // the diagonal step takes y * rm * 4
    scaled_sum = (product_kind == DIVIDE) ? product_sum << 2 : product_sum;
    scaled_carry = (product_kind == DIVIDE) ? product_carry << 2 : product_carry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      total <= addend + scaled_sum + scaled_carry;
      total_shift <= product_shift;
      total_narrow <= product_kind == FACTOR;
      total_target <= product_target;
    end
  end

  // round, shift and clamp
  logic [44:0]        extended;
  logic [44:0]        shifted;
  logic               sticky;
  logic               fits;
  logic               increment;
  logic signed [25:0] rounded;
  logic               clamped;
  logic signed [23:0] result;

  // only 25 bits of the shifted total are kept, with the round bit below them, so the
  // range of the rest is checked on the total itself, alongside the shift
  always_comb begin
    logic [43:0] upper;
    extended = {total, 1'b0};
    shifted = 45'($signed(extended) >>> total_shift);
    sticky = |(extended & ~({45{1'b1}} << total_shift));
    upper = {44{1'b1}} << (total_shift + (total_narrow ? 6'd18 : 6'd24));
    fits = ((total ^ {44{total[43]}}) & upper) == '0;
    increment = shifted[0] && (!total[43] || sticky);
    rounded = {shifted[25], shifted[25:1]} + 26'(increment);
    if (!fits) begin
      clamped = 1'b1;
    end else if (total_narrow) begin
      clamped = rounded[25:17] != {9{rounded[25]}};
    end else begin
      clamped = rounded[25:23] != {3{rounded[25]}};
    end
    if (!clamped) begin
      result = rounded[23:0];
    end else if (total_narrow) begin
      result = total[43] ? -24'sd131072 : 24'sd131071;
    end else begin
      result = total[43] ? -24'sd8388608 : 24'sd8388607;
    end
  end

  // write back
  logic written;

  assign written = total_valid && total_target != ACC;

  // impedance at start, then the factor updates
  always_ff @(posedge clk) begin
    if (start) begin
      first_pivot <= impedance(zth[0*18 +: 18], sw[0] ? rsw[0*18 +: 18] : rsw[1*18 +: 18]);
      pivot_word[1] <= widen(impedance(zth[4*18 +: 18], sw[1] ? rsw[2*18 +: 18] : rsw[3*18 +: 18]));
      pivot_word[2] <= widen(impedance(zth[7*18 +: 18], sw[2] ? rsw[4*18 +: 18] : rsw[5*18 +: 18]));
      pivot_word[3] <= widen(impedance(zth[9*18 +: 18], sw[3] ? rsw[6*18 +: 18] : rsw[7*18 +: 18]));
      cross_word[0] <= coefficient(zth[5*18 +: 18]);
      cross_word[1] <= coefficient(zth[6*18 +: 18]);
      cross_word[2] <= coefficient(zth[8*18 +: 18]);
    end else if (written) begin
      case (total_target)
        Z11:     pivot_word[1] <= result;
        Z12:     cross_word[0] <= result;
        Z13:     cross_word[1] <= result;
        Z22:     pivot_word[2] <= result;
        Z23:     cross_word[2] <= result;
        Z33:     pivot_word[3] <= result;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (written) begin
      case (total_target)
        L10:     factor[0] <= result[17:0];
        L20:     factor[1] <= result[17:0];
        L30:     factor[2] <= result[17:0];
        L21:     factor[3] <= result[17:0];
        L31:     factor[4] <= result[17:0];
        L32:     factor[5] <= result[17:0];
        default: ;
      endcase
    end
  end

  // each word of e by its own compare: a write at a variable index beside the case
  // below leaves the equivalence reference an open address
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (busy && e_valid && e_index == 2'(k)) begin
        vector[k] <= e_data;
      end
    end
    if (written) begin
      case (total_target)
        V0:      vector[0] <= result;
        V1:      vector[1] <= result;
        V2:      vector[2] <= result;
        V3:      vector[3] <= result;
        default: ;
      endcase
    end
  end

  // step flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
      saturated <= 1'b0;
    end else if (start) begin
      fault <= 1'b0;
      saturated <= 1'b0;
    end else begin
      if (recip_done && recip_fault) begin
        fault <= 1'b1;
      end
      if (written && clamped) begin
        saturated <= 1'b1;
      end
    end
  end

  assign ic = {vector[3], vector[2], vector[1], vector[0]};

endmodule

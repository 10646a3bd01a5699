module cst_pivot_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [23:0] pivot,
  output logic               done,
  output logic [16:0]        mantissa,
  output logic [4:0]         position,
  output logic               fault
);

  typedef logic [15:0] seed_table_t [256];

  // seed[k] = round(2^26 / (513 + 2k)), half up; every entry lies in [2^16, 2^17), so bit 16 is not stored
  function automatic seed_table_t seed_table();
    seed_table_t table_words;
    for (int k = 0; k < 256; k++) begin
      table_words[k] = 16'((2 ** 27 + 513 + 2 * k) / (2 * (513 + 2 * k)));
    end
    return table_words;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // one pivot at a time: a new start must wait for done, so the
  // stage registers below hold their value instead of shifting
  logic [4:0]  stage;
  logic [21:0] fraction;
  logic [4:0]  zeros;
  logic        faulted;
  logic [15:0] seed;
  logic [22:0] correction;
  logic [39:0] product_sum;
  logic [39:0] product_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], start};
    end
  end

  // fault test and normalisation
  logic [22:0] normal;
  logic [4:0]  normal_zeros;

  always_comb begin
    normal = pivot[22:0];
    normal_zeros[4] = normal[22:7] == '0;
    if (normal_zeros[4]) begin
      normal = normal << 16;
    end
    normal_zeros[3] = normal[22:15] == '0;
    if (normal_zeros[3]) begin
      normal = normal << 8;
    end
    normal_zeros[2] = normal[22:19] == '0;
    if (normal_zeros[2]) begin
      normal = normal << 4;
    end
    normal_zeros[1] = normal[22:21] == '0;
    if (normal_zeros[1]) begin
      normal = normal << 2;
    end
    normal_zeros[0] = !normal[22];
    if (normal_zeros[0]) begin
      normal = normal << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fraction <= normal[21:0];
      zeros <= normal_zeros;
      faulted <= pivot[23] || pivot[22:4] == '0;
    end
  end

  // seed lookup
  always_ff @(posedge clk) begin
    if (stage[0]) begin
      seed <= SEED[fraction[21:14]];
    end
  end

  // shared multiplier: m * seed first, then seed * f
  logic [23:0] multiplicand;
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;

  assign multiplicand = stage[3] ? {1'b0, correction} : {2'b01, fraction};

  cst_solver_multiplier #(
    .PRODUCT_WIDTH (40)
  ) u_multiplier (
    .multiplicand (multiplicand),
    .multiplier   ({2'b01, seed}),
    .negate       (1'b0),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  always_ff @(posedge clk) begin
    if (stage[1] || stage[3]) begin
      product_sum <= partial_sum;
      product_carry <= partial_carry;
    end
  end

  // shared adder: f = (2^40 - t) >> 17 from the inverted pair, which gives -t and so
  // 2^40 - t, then y1 = (seed * f + 2^21) >> 22
  logic [39:0] total;

  always_comb begin
    if (stage[4]) begin
      total = product_sum + product_carry + 40'(1 << 21);
    end else begin
      total = ~product_sum + ~product_carry + 40'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      correction <= total[39:17];
    end
  end

  // clamp and fault result, registered by the solver
  assign done = stage[4];
  assign fault = faulted;
  assign position = faulted ? 5'd4 : 5'd22 - zeros;
  assign mantissa = (faulted || total[39]) ? 17'h1ffff : total[38:22];

endmodule

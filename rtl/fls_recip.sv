module fls_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] d,
  output logic        busy,
  output logic        done,
  output logic [31:0] r
);

  // Restoring division of 2^49 by the 24-bit significand, two quotient bits a
  // cycle, with three times the divisor formed at the start. The leading
  // quotient bit is always 1 and is taken at the start edge, 12 cycles give
  // the other 23 fraction bits and the round bit, and the next edge rounds.
  // done is therefore high 14 cycles after the cycle with start, and busy is
  // high in the 13 cycles between them, so the next start may come with done.
  // A power of two is exact and bypasses the quotient, because 2^49 over it
  // would need a 27th bit.

  localparam logic [3:0] STEPS = 4'd12;

  logic [3:0] step;
  logic       finish;

  assign finish = busy && step == STEPS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 4'd1;
      end
    end
  end

  // clock gates

  logic operand_clk;
  logic divide_clk;
  logic result_clk;
  logic iterate;

  assign iterate = busy && step != STEPS;

  fls_clock_gate operand_gate (.clk(clk), .enable(start),           .test_enable(scan_en), .gclk(operand_clk));
  fls_clock_gate divide_gate  (.clk(clk), .enable(start | iterate), .test_enable(scan_en), .gclk(divide_clk));
  fls_clock_gate result_gate  (.clk(clk), .enable(finish),          .test_enable(scan_en), .gclk(result_clk));

  // operand classes

  logic        divisor_sign;
  logic [22:0] divisor_fraction;
  logic [7:0]  divisor_exponent;
  logic        divisor_nan;
  logic        divisor_inf;
  logic        divisor_zero;
  logic [25:0] divisor_triple;

  always_ff @(posedge operand_clk) begin
    divisor_sign     <= d[31];
    divisor_fraction <= d[22:0];
    divisor_exponent <= d[30:23];
    divisor_nan      <= d[30:23] == 8'hFF && d[22:0] != 23'd0;
    divisor_inf      <= d[30:23] == 8'hFF && d[22:0] == 23'd0;
    divisor_zero     <= d[30:23] == 8'h00;
    divisor_triple   <= {2'b01, d[22:0], 1'b0} + {3'b001, d[22:0]};
  end

  // two quotient bits a cycle from three trial differences side by side

  logic [24:0]      remainder;
  logic [24:0]      quotient;
  logic [24:0]      start_remainder;
  logic [26:0]      doubled;
  logic [2:0][26:0] multiple;
  logic [2:0][26:0] trial;
  logic [1:0]       digit;
  logic [24:0]      next_remainder;

  assign start_remainder = 25'h100_0000 - {2'b01, d[22:0]};
  assign doubled         = {1'b0, remainder, 1'b0};
  assign multiple[0]     = {4'b0001, divisor_fraction};
  assign multiple[1]     = {3'b001, divisor_fraction, 1'b0};
  assign multiple[2]     = {1'b0, divisor_triple};

  // Each trial difference is a carry-select subtraction in three 9-bit
  // blocks, so that the flow's ripple-carry adder cells stay short.
  for (genvar index = 0; index < 3; index++) begin : subtract
    logic [9:0] low;
    logic [9:0] middle_borrow;
    logic [9:0] middle_plain;
    logic [9:0] high_borrow;
    logic [9:0] high_plain;
    logic [9:0] middle;
    logic [9:0] high;

    assign low           = {1'b0, doubled[8:0]} - {1'b0, multiple[index][8:0]};
    assign middle_plain  = {1'b0, doubled[17:9]} - {1'b0, multiple[index][17:9]};
    assign middle_borrow = {1'b0, doubled[17:9]} - {1'b0, multiple[index][17:9]} - 10'd1;
    assign high_plain    = {1'b0, doubled[26:18]} - {1'b0, multiple[index][26:18]};
    assign high_borrow   = {1'b0, doubled[26:18]} - {1'b0, multiple[index][26:18]} - 10'd1;
    assign middle        = low[9] ? middle_borrow : middle_plain;
    assign high          = middle[9] ? high_borrow : high_plain;
    assign trial[index]  = {high[8:0], middle[8:0], low[8:0]};
  end

  always_comb begin
    if (!trial[2][26]) begin
      digit          = 2'd3;
      next_remainder = trial[2][24:0];
    end else if (!trial[1][26]) begin
      digit          = 2'd2;
      next_remainder = trial[1][24:0];
    end else if (!trial[0][26]) begin
      digit          = 2'd1;
      next_remainder = trial[0][24:0];
    end else begin
      digit          = 2'd0;
      next_remainder = {remainder[23:0], 1'b0};
    end
  end

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= {start_remainder[23:0], 1'b0};
      quotient  <= 25'd1;
    end else begin
      remainder <= {next_remainder[23:0], 1'b0};
      quotient  <= {quotient[22:0], digit};
    end
  end

  // Round and pack. 1/m for 1 < m < 2 is at most 1 - 2^-23 + 2^-46, which
  // never rounds up to 1, so the fraction increment cannot carry into the
  // exponent.

  logic              power_of_two;
  logic              round_up;
  logic [22:0]       fraction;
  logic [5:0][22:0]  ones_below;
  logic [22:0]       incremented;
  logic [22:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       result;

  assign power_of_two  = divisor_fraction == 23'd0;
  assign fraction      = quotient[23:1];
  assign round_up      = quotient[0] & (remainder != 25'd0 | quotient[1]);
  assign ones_below[0] = fraction;

  // prefix AND of the trailing ones, and each bit as a selection rather than
  // an XOR with its carry, which the flow's adder extraction would ripple
  for (genvar level = 0; level < 5; level++) begin : ones_level
    for (genvar i = 0; i < 23; i++) begin : ones_node
      if (i >= (1 << level)) begin : combine
        assign ones_below[level+1][i] = ones_below[level][i] & ones_below[level][i-(1 << level)];
      end else begin : pass
        assign ones_below[level+1][i] = ones_below[level][i];
      end
    end
  end

  assign incremented[0] = ~fraction[0];
  for (genvar i = 1; i < 23; i++) begin : increment
    assign incremented[i] = fraction[i] ? ~ones_below[5][i] : ones_below[5][i-1];
  end

  assign rounded  = round_up ? incremented : fraction;
  assign exponent = (power_of_two ? 10'sd254 : 10'sd253) - $signed({2'b00, divisor_exponent});

  always_comb begin
    if (divisor_nan)
      result = 32'h7FC0_0000;
    else if (divisor_inf)
      result = {divisor_sign, 31'd0};
    else if (divisor_zero)
      result = {divisor_sign, 8'hFF, 23'd0};
    else if (exponent <= 10'sd0)
      result = {divisor_sign, 31'd0};
    else if (power_of_two)
      result = {divisor_sign, exponent[7:0], 23'd0};
    else
      result = {divisor_sign, exponent[7:0], rounded};
  end

  always_ff @(posedge result_clk)
    r <= result;

endmodule

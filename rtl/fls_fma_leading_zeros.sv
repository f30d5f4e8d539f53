module fls_fma_leading_zeros (
  input  logic [75:0] value,
  output logic [6:0]  count
);

  // Tree of 2-bit groups over the value padded with ones to 128 bits, so that
  // a zero value counts 76.
  logic [127:0]      padded;
  logic [63:0]       group2_zero;
  logic [63:0]       group2_count;
  logic [31:0]       group4_zero;
  logic [31:0][1:0]  group4_count;
  logic [15:0]       group8_zero;
  logic [15:0][2:0]  group8_count;
  logic [7:0]        group16_zero;
  logic [7:0][3:0]   group16_count;
  logic [3:0]        group32_zero;
  logic [3:0][4:0]   group32_count;
  logic [1:0]        group64_zero;
  logic [1:0][5:0]   group64_count;

  assign padded = {value, {52{1'b1}}};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      group2_zero[i]  = ~(padded[2*i+1] | padded[2*i]);
      group2_count[i] = ~padded[2*i+1];
    end
    for (int i = 0; i < 32; i++) begin
      group4_zero[i]  = group2_zero[2*i+1] & group2_zero[2*i];
      group4_count[i] = group2_zero[2*i+1] ? {1'b1, group2_count[2*i]} : {1'b0, group2_count[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      group8_zero[i]  = group4_zero[2*i+1] & group4_zero[2*i];
      group8_count[i] = group4_zero[2*i+1] ? {1'b1, group4_count[2*i]} : {1'b0, group4_count[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      group16_zero[i]  = group8_zero[2*i+1] & group8_zero[2*i];
      group16_count[i] = group8_zero[2*i+1] ? {1'b1, group8_count[2*i]} : {1'b0, group8_count[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      group32_zero[i]  = group16_zero[2*i+1] & group16_zero[2*i];
      group32_count[i] = group16_zero[2*i+1] ? {1'b1, group16_count[2*i]} : {1'b0, group16_count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      group64_zero[i]  = group32_zero[2*i+1] & group32_zero[2*i];
      group64_count[i] = group32_zero[2*i+1] ? {1'b1, group32_count[2*i]} : {1'b0, group32_count[2*i+1]};
    end
    count = group64_zero[1] ? {1'b1, group64_count[0]} : {1'b0, group64_count[1]};
  end

endmodule

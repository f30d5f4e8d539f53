module fls_crc32 (
  input  logic [31:0]  crc_in,
  input  logic [127:0] data,
  output logic [31:0]  crc_out,
  output logic         residue_match
);

  // conventions of IEEE 802.3, clause 3.2.9

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] PRESET     = 32'hFFFF_FFFF;

  function automatic logic [31:0] reflect(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = value[31 - i];
    return result;
  endfunction

  localparam logic [31:0] REFLECTED = reflect(POLYNOMIAL);

  // bytes in order, least significant bit first, are the data bits in ascending order
  function automatic logic [31:0] advance(input logic [31:0] register, input logic [127:0] bits, input int count);
    logic [31:0] value;
    logic        feedback;
    value = register;
    for (int i = 0; i < 128; i++) begin
      if (i < count) begin
        feedback = value[0] ^ bits[i];
        value = {1'b0, value[31:1]} ^ ({32{feedback}} & REFLECTED);
      end
    end
    return value;
  endfunction

  // The residue is derived rather than quoted: the register after a message
  // of twelve zero bytes followed by its complemented register, sent least
  // significant byte first. It is the same for every message
  // ("CRC Checking and the Residue", sections 2 and 3).
  localparam logic [31:0] MESSAGE_REGISTER = advance(PRESET, 128'd0, 96);
  localparam logic [31:0] RESIDUE          = advance(MESSAGE_REGISTER, {96'd0, ~MESSAGE_REGISTER}, 32);

  // Each output bit is the parity of its taps, found one input bit at a time,
  // so that synthesis builds balanced trees rather than the 128-deep chain of
  // the recurrence.
  function automatic logic [127:0] find_data_taps(input logic [4:0] k);
    logic [127:0] taps;
    logic [31:0]  response;
    for (int j = 0; j < 128; j++) begin
      response = advance(32'd0, 128'd1 << j, 128);
      taps[j] = response[k];
    end
    return taps;
  endfunction

  function automatic logic [31:0] find_register_taps(input logic [4:0] k);
    logic [31:0] taps;
    logic [31:0] response;
    for (int j = 0; j < 32; j++) begin
      response = advance(32'd1 << j, 128'd0, 128);
      taps[j] = response[k];
    end
    return taps;
  endfunction

  for (genvar k = 0; k < 32; k++) begin : parity
    localparam logic [127:0] DATA_TAPS     = find_data_taps(5'(k));
    localparam logic [31:0]  REGISTER_TAPS = find_register_taps(5'(k));

    assign crc_out[k] = ^(data & DATA_TAPS) ^ ^(crc_in & REGISTER_TAPS);
  end

  assign residue_match = crc_out == RESIDUE;

endmodule

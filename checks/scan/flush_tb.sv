`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire                s_axis_tready;
  wire  [127:0]       m_axis_tdata;
  wire                m_axis_tvalid;
  wire                m_axis_tlast;
  wire                irq_done;

  annaba_fls dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .irq_done(irq_done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int                length [CHAINS];
  bit                parity [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [31:0]       lfsr [CHAINS];
  real               period_ns;
  int                cycles;
  int                extra;
  int                file;
  int                chain;
  int                status;
  bit                passed;
  string             chain_file;
  logic              expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FLUSH FAIL no +chains= file");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("extra=%d", extra))
      extra = 128;

    // chain table
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL cannot open %s", chain_file);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      status = $fscanf(file, "%d %d %d\n", chain, length[k], parity[k]);
      if (status != 3 || chain != k || length[k] < 1) begin
        $display("SCAN FLUSH FAIL bad line %0d in %s", k, chain_file);
        $finish;
      end
    end
    $fclose(file);

    cycles = extra;
    for (int k = 0; k < CHAINS; k++)
      if (length[k] + extra > cycles)
        cycles = length[k] + extra;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL %0d cycles exceed the table", cycles);
      $finish;
    end

    // one x^32 + x^22 + x^2 + x + 1 sequence per chain
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h9E3779B9 ^ (32'h01000193 * (k + 1));
      compared[k] = 0;
      mismatches[k] = 0;
    end

    // scan_in changes half a period ahead of the rising edge, and scan_out is
    // sampled a quarter period after it, once the flop outputs have settled.
    // reset is synchronous, so its pulse in the first cycles must leave the
    // shift alone.
    for (int c = 0; c < cycles; c++) begin
      rst_n = c >= 8;
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = lfsr[k][0];
        lfsr[k] = lfsr[k][0] ? (lfsr[k] >> 1) ^ 32'h80200003 : lfsr[k] >> 1;
      end
      driven[c] = scan_in;
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 4);
      for (int k = 0; k < CHAINS; k++) begin
        if (c >= length[k] - 1) begin
          expected = driven[c - length[k] + 1][k] ^ parity[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, c, scan_out[k], expected);
          end
        end
      end
      #(period_ns / 4) clk = 1'b0;
    end

    passed = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d parity %0d compared %0d mismatches %0d",
               k, length[k], parity[k], compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] == 0)
        passed = 1'b0;
    end
    $display("shift cycles %0d at %0.1f ns", cycles, period_ns);
    if (passed)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule

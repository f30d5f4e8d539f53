module mem_tb;

  localparam int CYCLES = 4096;

  logic clk;
  logic scan_en;
  int   cycle;
  int   errors;
  int   checks;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // bank under test
  logic         bank_valid;
  logic         bank_write;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic [127:0] bank_rd_data;

  fls_bank u_bank (
    .clk(clk),
    .scan_en(scan_en),
    .req_valid(bank_valid),
    .req_write(bank_write),
    .req_addr(bank_addr),
    .req_wdata(bank_wdata),
    .rd_data(bank_rd_data)
  );

  // staging under test
  logic         stage_wr_valid;
  logic [6:0]   stage_wr_addr;
  logic [127:0] stage_wr_data;
  logic         stage_rd_valid;
  logic [6:0]   stage_rd_addr;
  logic [127:0] stage_rd_data;

  fls_staging u_staging (
    .clk(clk),
    .scan_en(scan_en),
    .wr_valid(stage_wr_valid),
    .wr_addr(stage_wr_addr),
    .wr_data(stage_wr_data),
    .rd_valid(stage_rd_valid),
    .rd_addr(stage_rd_addr),
    .rd_data(stage_rd_data)
  );

  // register file alone, for the write mask
  logic        file_ren;
  logic [6:0]  file_raddr;
  logic [63:0] file_rdata;
  logic        file_wen;
  logic [6:0]  file_waddr;
  logic [63:0] file_wdata;
  logic [63:0] file_wmask;

  fakeregfile_128x64 u_file (
    .rclk(clk),
    .ren_in(file_ren),
    .raddr_in(file_raddr),
    .rdata_out(file_rdata),
    .wclk(clk),
    .wen_in(file_wen),
    .waddr_in(file_waddr),
    .wdata_in(file_wdata),
    .wmask_in(file_wmask)
  );

  // reference contents and expected read data by cycle
  logic [127:0] bank_ref [256];
  logic [127:0] stage_ref [128];
  logic [127:0] bank_expect [CYCLES];
  logic         bank_expect_valid [CYCLES];
  logic [127:0] stage_expect [CYCLES];
  logic         stage_expect_valid [CYCLES];
  logic [127:0] bank_last;
  logic [127:0] stage_last;
  logic         bank_seen;
  logic         stage_seen;

  function automatic logic [127:0] word(input int seed);
    word = {32'(seed * 32'h9e37_79b9), 32'(seed ^ 32'h5a5a_1234), 32'(seed * 7 + 1), 32'(seed)};
  endfunction

  // one request a call, presented in the cycle that follows
  task automatic bank_request(input logic valid, input logic write, input int addr, input logic [127:0] data);
    @(negedge clk);
    bank_valid = valid;
    bank_write = write;
    bank_addr = 8'(addr);
    bank_wdata = data;
    if (valid && write && !scan_en) begin
      bank_ref[addr] = data;
    end
    if (valid && !write && !scan_en) begin
      bank_expect[cycle + 3] = bank_ref[addr];
      bank_expect_valid[cycle + 3] = 1'b1;
    end
  endtask

  task automatic stage_request(input logic wr_valid, input int wr_addr, input logic [127:0] wr_data,
                               input logic rd_valid, input int rd_addr);
    @(negedge clk);
    stage_wr_valid = wr_valid;
    stage_wr_addr = 7'(wr_addr);
    stage_wr_data = wr_data;
    stage_rd_valid = rd_valid;
    stage_rd_addr = 7'(rd_addr);
    if (rd_valid && !scan_en) begin
      stage_expect[cycle + 3] = stage_ref[rd_addr];
      stage_expect_valid[cycle + 3] = 1'b1;
    end
    if (wr_valid && !scan_en) begin
      stage_ref[wr_addr] = wr_data;
    end
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      bank_valid = 1'b0;
      stage_wr_valid = 1'b0;
      stage_rd_valid = 1'b0;
    end
  endtask

  task automatic fail(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s read %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  // read data checks: the expected word in its cycle, otherwise the last word held
  always @(negedge clk) begin
    if (cycle < CYCLES && bank_expect_valid[cycle]) begin
      checks++;
      if (bank_rd_data !== bank_expect[cycle]) begin
        fail("bank", bank_rd_data, bank_expect[cycle]);
      end
      bank_last <= bank_expect[cycle];
      bank_seen <= 1'b1;
    end else if (bank_seen && bank_rd_data !== bank_last) begin
      fail("bank (held)", bank_rd_data, bank_last);
    end
    if (cycle < CYCLES && stage_expect_valid[cycle]) begin
      checks++;
      if (stage_rd_data !== stage_expect[cycle]) begin
        fail("staging", stage_rd_data, stage_expect[cycle]);
      end
      stage_last <= stage_expect[cycle];
      stage_seen <= 1'b1;
    end else if (stage_seen && stage_rd_data !== stage_last) begin
      fail("staging (held)", stage_rd_data, stage_last);
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    checks = 0;
    bank_seen = 1'b0;
    stage_seen = 1'b0;
    scan_en = 1'b0;
    file_ren = 1'b0;
    file_wen = 1'b0;
    file_raddr = '0;
    file_waddr = '0;
    file_wdata = '0;
    file_wmask = '0;
    for (int i = 0; i < CYCLES; i++) begin
      bank_expect_valid[i] = 1'b0;
      stage_expect_valid[i] = 1'b0;
    end
    idle(2);

    // fill both memories so that every read has a known word
    for (int i = 0; i < 256; i++) begin
      bank_request(1'b1, 1'b1, i, word(i + 1000));
    end
    for (int i = 0; i < 128; i++) begin
      stage_request(1'b1, i, word(i + 2000), 1'b0, 0);
    end
    idle(3);

    // second write replaces the first
    bank_request(1'b1, 1'b1, 5, {128{1'b1}} ^ 128'h1);
    bank_request(1'b1, 1'b1, 5, 128'h0123_4567_89ab_cdef_0011_2233_4455_6676);
    bank_request(1'b1, 1'b0, 5, '0);
    stage_request(1'b1, 9, {128{1'b1}} ^ 128'h1, 1'b0, 0);
    stage_request(1'b1, 9, 128'h0123_4567_89ab_cdef_0011_2233_4455_6676, 1'b0, 0);
    stage_request(1'b0, 0, '0, 1'b1, 9);
    idle(5);

    // back-to-back reads of distinct words pin the latency to three cycles
    for (int i = 0; i < 16; i++) begin
      bank_request(1'b1, 1'b0, 16 + i, '0);
    end
    for (int i = 0; i < 16; i++) begin
      stage_request(1'b0, 0, '0, 1'b1, 16 + i);
    end
    idle(4);

    // a read in the cycle after a write to the same address sees the new word
    for (int i = 0; i < 8; i++) begin
      bank_request(1'b1, 1'b1, 40 + i, word(i + 3000));
      bank_request(1'b1, 1'b0, 40 + i, '0);
    end
    idle(4);

    // both staging ports every cycle, reading two words behind the writes
    for (int i = 0; i < 40; i++) begin
      stage_request(1'b1, 50 + i, word(i + 4000), i >= 2, 48 + i);
    end
    idle(4);

    // The same staging word written and read in one cycle reads the old word.
    stage_request(1'b1, 100, word(5000), 1'b1, 100);
    stage_request(1'b0, 0, '0, 1'b1, 100);
    idle(4);

    // macro read data holds through a write and an idle cycle
    bank_request(1'b1, 1'b0, 16, '0);
    bank_request(1'b1, 1'b1, 17, word(5500));
    idle(3);
    checks++;
    if (u_bank.rd_out !== bank_ref[16]) begin
      fail("bank macro (held)", u_bank.rd_out, bank_ref[16]);
    end

    // requests under scan_en reach no macro
    scan_en = 1'b1;
    bank_request(1'b1, 1'b1, 5, word(6000));
    stage_request(1'b1, 9, word(6001), 1'b1, 9);
    idle(2);
    @(negedge clk);
    scan_en = 1'b0;
    idle(2);
    bank_request(1'b1, 1'b0, 5, '0);
    stage_request(1'b0, 0, '0, 1'b1, 9);
    idle(4);

    // random traffic on a few addresses
    for (int i = 0; i < 1500; i++) begin
      fork
        bank_request($urandom_range(0, 3) != 0, $urandom_range(0, 1) == 1, $urandom_range(0, 7), word($urandom));
        stage_request($urandom_range(0, 1) == 1, $urandom_range(0, 7), word($urandom), $urandom_range(0, 1) == 1, $urandom_range(0, 7));
      join
    end
    idle(6);

    // register file write mask
    @(negedge clk);
    file_wen = 1'b1;
    file_waddr = 7'd3;
    file_wdata = 64'h1111_2222_3333_4444;
    file_wmask = {64{1'b1}};
    @(negedge clk);
    file_wdata = 64'haaaa_bbbb_cccc_dddd;
    file_wmask = 64'hffff_0000_ff00_000f;
    @(negedge clk);
    file_wen = 1'b0;
    file_ren = 1'b1;
    file_raddr = 7'd3;
    @(negedge clk);
    file_ren = 1'b0;
    checks++;
    if (file_rdata !== 64'haaaa_2222_cc33_444d) begin
      fail("register file mask", {64'h0, file_rdata}, {64'h0, 64'haaaa_2222_cc33_444d});
    end

    if (errors == 0 && checks > 0) begin
      $display("%0d checks", checks);
      $display("MEM PASS");
    end else begin
      $display("%0d errors in %0d checks", errors, checks);
      $display("MEM FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("MEM FAIL watchdog");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'bx;
  logic         m_axis_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire          irq_done;
  wire  [7:0]   scan_out;

  annaba_fls dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .irq_done(irq_done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  int  reset_cycles;
  int  cycles;
  int  unknown_cycles;
  int  known_from;
  int  checked;
  int  data_unknown;
  int  scan_unknown;

  wire [3:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, irq_done};

  task automatic check_controls(input int cycle);
    checked++;
    if ($isunknown(control) || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("cycle %0d after reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b irq_done %b",
                 cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, irq_done);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 500;
    unknown_cycles = 0;
    checked = 0;
    known_from = -1;

    fork
      forever #(period_ns / 2) clk = ~clk;
    join_none

    // reset at its minimum length
    for (int c = 1; c <= reset_cycles; c++) begin
      @(posedge clk);
      #(period_ns / 4);
      if ($isunknown(control))
        known_from = -1;
      else if (known_from < 0)
        known_from = c;
    end
    @(negedge clk);
    rst_n = 1'b1;

    // idle after reset
    for (int c = 1; c <= cycles; c++) begin
      @(posedge clk);
      #(period_ns / 4);
      check_controls(c);
    end

    data_unknown = 0;
    scan_unknown = 0;
    for (int i = 0; i < 128; i++)
      data_unknown += $isunknown(m_axis_tdata[i]);
    for (int i = 0; i < 8; i++)
      scan_unknown += $isunknown(scan_out[i]);
    $display("reset cycles %0d, idle cycles %0d, samples %0d, samples with an unknown control output %0d",
             reset_cycles, cycles, checked, unknown_cycles);
    if (known_from > 0)
      $display("control outputs known from reset cycle %0d", known_from);
    else
      $display("control outputs still unknown at the end of reset");
    $display("unknown bits at the end: m_axis_tdata %0d, scan_out %0d (not control)", data_unknown, scan_unknown);
    if (unknown_cycles == 0 && checked == cycles && cycles > 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule

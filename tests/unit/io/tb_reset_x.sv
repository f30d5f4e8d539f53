module tb_reset_x;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'bx;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tready;
  logic         stage_wr_valid;
  logic [6:0]   stage_wr_addr;
  logic [127:0] stage_wr_data;
  logic [7:0]   commit_ptr;
  logic [7:0]   read_ptr = 'x;
  logic         config_drop;
  logic         format_drop;

  fls_ingress ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .stage_wr_valid(stage_wr_valid),
    .stage_wr_addr(stage_wr_addr),
    .stage_wr_data(stage_wr_data),
    .commit_ptr(commit_ptr),
    .read_ptr(read_ptr),
    .config_drop(config_drop),
    .format_drop(format_drop)
  );

  logic        wr_valid = 1'bx;
  logic [31:0] rd_data;
  logic        rd_unmapped;
  logic        pulse = 1'bx;
  logic [31:0] pivot_floor;
  logic [31:0] status;
  logic        irq_pending_enabled;

  fls_config config_registers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .wr_valid(wr_valid),
    .wr_addr(8'hxx),
    .wr_data(32'hxxxx_xxxx),
    .rd_addr(8'h03),
    .rd_data(rd_data),
    .rd_unmapped(rd_unmapped),
    .config_drop(pulse),
    .format_drop_arrival(pulse),
    .format_drop_taken(pulse),
    .state_drop(pulse),
    .status_in(17'd0),
    .pivot_fail(pulse),
    .pivot_fail_state(7'bxxxxxxx),
    .slot_map(15'h4688),
    .solve_cycles(32'd0),
    .marg_cycles(32'd0),
    .phase_done(pulse),
    .pivot_floor(pivot_floor),
    .status(status),
    .irq_pending_enabled(irq_pending_enabled)
  );

  logic         push_valid = 1'bx;
  logic [127:0] push_data = 'x;
  logic         push_last = 1'bx;
  logic [4:0]   free_slots;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'bx;
  logic         irq_done;

  fls_egress egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_last(push_last),
    .free_slots(free_slots),
    .irq_in(irq_pending_enabled),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .irq_done(irq_done)
  );

  always #5 clk = ~clk;

  int   failures = 0;
  logic checking = 1'b0;
  int   beats_out = 0;

  // control outputs, checked between edges once reset has acted

  // Icarus gives $isunknown of a concatenation as 1 whatever its bits, so the
  // reduction xor is tested instead.
  always @(negedge clk) begin
    if (checking) begin
      if ((^{s_axis_tready, stage_wr_valid, commit_ptr, config_drop, format_drop}) === 1'bx) begin
        failures++;
        $display("%0t: ingress control output unknown", $time);
      end
      if ((^{rd_data, rd_unmapped, pivot_floor, status[16:3], irq_pending_enabled}) === 1'bx) begin
        failures++;
        $display("%0t: register output unknown", $time);
      end
      if ((^{free_slots, m_axis_tvalid, m_axis_tlast, irq_done}) === 1'bx) begin
        failures++;
        $display("%0t: egress control output unknown", $time);
      end
      if (m_axis_tvalid && m_axis_tready)
        beats_out++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b0;
    s_axis_tvalid <= 1'b0;
    wr_valid <= 1'b0;
    pulse <= 1'b0;
    push_valid <= 1'b0;
    read_ptr <= 8'd0;
    m_axis_tready <= 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (7) @(posedge clk);
    rst_n <= 1'b1;

    // a good register read packet and a push from the first cycle after reset
    s_axis_tdata <= 128'h758a_01fd_0000_0000_0000_0000_0000_0311;
    s_axis_tvalid <= 1'b1;
    s_axis_tlast <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    while (!s_axis_tready)
      @(posedge clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= 'x;
    s_axis_tlast <= 1'bx;
    push_valid <= 1'b1;
    push_data <= 128'd5;
    push_last <= 1'b1;
    @(posedge clk);
    push_valid <= 1'b0;
    push_data <= 'x;
    push_last <= 1'bx;
    repeat (10) @(posedge clk);

    if (commit_ptr !== 8'd1 || beats_out != 1)
      failures++;
    $display("four-state reset: %0d failures, commit_ptr %0d, %0d beat out: %s", failures, commit_ptr, beats_out,
             failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

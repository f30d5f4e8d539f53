module annaba_fls
  import fls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         irq_done,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $error("annaba_fls is built for LANES = 3 or 4, not %0d", LANES);
  end

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // reset: pin register, one tree stage, then one register per unit

  // The port units leave reset one cycle after the others, so that the ready,
  // valid and interrupt registers stay low for four cycles after the pin
  // register rises. The units' resets arrive three edges after rst_n falls,
  // so the pin itself clears these three registers as well, which covers
  // those edges for any reset of the minimum length.
  logic reset_pin;
  logic reset_tree;
  logic reset_tree_late;
  logic rst_ingress;
  logic rst_config;
  logic rst_egress;
  logic rst_sequencer;
  logic rst_assembler;
  logic rst_row_buffer;
  logic rst_recip;
  logic rst_feed;
  logic [LANES-1:0] rst_lane;
  logic port_hold_n;

  always_ff @(posedge clk) begin
    reset_pin      <= rst_n;
    reset_tree      <= reset_pin;
    reset_tree_late <= reset_tree;
    rst_ingress     <= reset_tree & reset_tree_late;
    rst_config      <= reset_tree;
    rst_egress      <= reset_tree & reset_tree_late;
    rst_sequencer  <= reset_tree;
    rst_assembler  <= reset_tree;
    rst_row_buffer <= reset_tree;
    rst_recip      <= reset_tree;
    rst_feed       <= reset_tree;
    rst_lane       <= {LANES{reset_tree}};
  end

  assign port_hold_n = rst_n;

  // ingress and staging

  logic         stage_wr_valid;
  logic [6:0]   stage_wr_addr;
  logic [127:0] stage_wr_data;
  logic         stage_rd_valid;
  logic [6:0]   stage_rd_addr;
  logic [127:0] stage_rd_data;
  logic [7:0]   commit_ptr;
  logic [7:0]   read_ptr;
  logic         config_drop;
  logic         format_drop;

  fls_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_ingress),
    .port_hold_n(port_hold_n),
    .scan_en(scan_en),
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

  // configuration

  logic        cfg_wr_valid;
  logic [7:0]  cfg_wr_addr;
  logic [31:0] cfg_wr_data;
  logic [7:0]  cfg_rd_addr;
  logic [31:0] cfg_rd_data;
  logic        cfg_rd_unmapped;
  logic        format_drop_taken;
  logic        state_drop;
  logic [16:0] status_in;
  logic        pivot_fail;
  logic [6:0]  pivot_fail_state;
  logic [14:0] slot_map;
  logic [31:0] solve_cycles;
  logic [31:0] marg_cycles;
  logic        phase_done;
  logic [31:0] pivot_floor;
  logic [31:0] status;
  logic        irq_pending_enabled;

  fls_config u_config (
    .clk(clk),
    .rst_n(rst_config),
    .scan_en(scan_en),
    .wr_valid(cfg_wr_valid),
    .wr_addr(cfg_wr_addr),
    .wr_data(cfg_wr_data),
    .rd_addr(cfg_rd_addr),
    .rd_data(cfg_rd_data),
    .rd_unmapped(cfg_rd_unmapped),
    .config_drop(config_drop),
    .format_drop_arrival(format_drop),
    .format_drop_taken(format_drop_taken),
    .state_drop(state_drop),
    .status_in(status_in),
    .pivot_fail(pivot_fail),
    .pivot_fail_state(pivot_fail_state),
    .slot_map(slot_map),
    .solve_cycles(solve_cycles),
    .marg_cycles(marg_cycles),
    .phase_done(phase_done),
    .pivot_floor(pivot_floor),
    .status(status),
    .irq_pending_enabled(irq_pending_enabled)
  );

  // egress

  logic         push_valid;
  logic [127:0] push_data;
  logic         push_last;
  logic [4:0]   free_slots;

  fls_egress u_egress (
    .clk(clk),
    .rst_n(rst_egress),
    .port_hold_n(port_hold_n),
    .scan_en(scan_en),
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

  // sequencer and assembler

  logic                  recip_start;
  logic [31:0]           recip_d;
  logic                  recip_done;
  logic [31:0]           recip_r;
  logic                  pivot_parity;
  logic [6:0]            pivot_state;
  logic [3:0][31:0]      result;
  logic                  row_start;
  logic                  row_gradient_only;
  logic [4:0]            row_positions;
  logic [4:0][2:0]       row_order;
  logic [4:0]            row_beats;
  logic [31:0]           row_residual;
  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic                  row_ready;
  logic                  walk_busy;
  logic                  assembler_idle;
  logic                  assembler_emit;
  logic                  assembler_desc_valid;
  op_desc_t              assembler_desc;
  logic                  can_emit;
  logic [1:0]            half_busy;
  logic [6:0]            read_request;
  logic [6:0][7:0]       read_address;
  logic                  row_read;
  logic [3:0]            row_w_half;
  logic [4:0]            row_w_word;
  logic [3:0]            row_w_through;
  operand_select_t       select;
  op_late_t              result_stage;

  fls_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_sequencer),
    .scan_en(scan_en),
    .stage_rd_valid(stage_rd_valid),
    .stage_rd_addr(stage_rd_addr),
    .stage_rd_data(stage_rd_data),
    .commit_ptr(commit_ptr),
    .read_ptr(read_ptr),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_rd_addr(cfg_rd_addr),
    .cfg_rd_data(cfg_rd_data),
    .cfg_rd_unmapped(cfg_rd_unmapped),
    .format_drop_taken(format_drop_taken),
    .state_drop(state_drop),
    .status_in(status_in),
    .pivot_fail(pivot_fail),
    .pivot_fail_state(pivot_fail_state),
    .slot_map(slot_map),
    .solve_cycles(solve_cycles),
    .marg_cycles(marg_cycles),
    .phase_done(phase_done),
    .pivot_floor(pivot_floor),
    .status(status),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_last(push_last),
    .free_slots(free_slots),
    .recip_start(recip_start),
    .recip_d(recip_d),
    .pivot_parity(pivot_parity),
    .pivot_state(pivot_state),
    .result(result),
    .row_start(row_start),
    .row_gradient_only(row_gradient_only),
    .row_positions(row_positions),
    .row_order(row_order),
    .row_beats(row_beats),
    .row_residual(row_residual),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .row_ready(row_ready),
    .walk_busy(walk_busy),
    .assembler_idle(assembler_idle),
    .assembler_emit(assembler_emit),
    .assembler_desc_valid(assembler_desc_valid),
    .assembler_desc(assembler_desc),
    .can_emit(can_emit),
    .half_busy(half_busy),
    .read_request(read_request),
    .read_address(read_address),
    .row_read(row_read),
    .row_w_half(row_w_half),
    .row_w_word(row_w_word),
    .row_w_through(row_w_through),
    .select(select),
    .result_stage(result_stage)
  );

  logic         load_valid;
  logic         load_half;
  logic [4:0]   load_word;
  logic [127:0] load_data;
  logic         residual_valid;
  logic         residual_half;
  logic [31:0]  residual_data;

  fls_assembler u_assembler (
    .clk(clk),
    .rst_n(rst_assembler),
    .scan_en(scan_en),
    .row_start(row_start),
    .row_gradient_only(row_gradient_only),
    .row_positions(row_positions),
    .row_order(row_order),
    .row_beats(row_beats),
    .row_residual(row_residual),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .row_ready(row_ready),
    .load_valid(load_valid),
    .load_half(load_half),
    .load_word(load_word),
    .load_data(load_data),
    .residual_valid(residual_valid),
    .residual_half(residual_half),
    .residual_data(residual_data),
    .walk_busy(walk_busy),
    .can_emit(can_emit),
    .half_busy(half_busy),
    .idle(assembler_idle),
    .emit(assembler_emit),
    .desc_valid(assembler_desc_valid),
    .desc(assembler_desc)
  );

  // row buffer

  logic [3:0][31:0] word_value;
  logic [1:0][31:0] residual;
  logic [1:0][31:0] rho;
  logic [1:0][31:0] z;

  fls_row_buffer u_row_buffer (
    .clk(clk),
    .rst_n(rst_row_buffer),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_half(load_half),
    .load_word(load_word),
    .load_data(load_data),
    .residual_valid(residual_valid),
    .residual_half(residual_half),
    .residual_data(residual_data),
    .read_valid(row_read),
    .w_half(row_w_half),
    .w_word(row_w_word),
    .w_through(row_w_through),
    .result_stage(result_stage),
    .result(result),
    .recip_done(recip_done),
    .recip_result(recip_r),
    .pivot_parity(pivot_parity),
    .pivot_state(pivot_state),
    .word_value(word_value),
    .residual(residual),
    .rho(rho),
    .z(z)
  );

  // banks and crossbar

  logic [6:0]         bank_valid;
  logic [6:0]         bank_write;
  logic [6:0][7:0]    bank_address;
  logic [127:0]       bank_wdata;
  logic [6:0][127:0]  bank_data;
  logic [1:0][3:0][31:0] l_value;
  logic               op_valid;
  logic [3:0][1:0]    op_mode;
  logic               op_negate;
  logic [3:0][31:0]   op_a;
  logic [3:0][31:0]   op_b;
  logic [3:0][31:0]   op_c;

  fls_xbar u_xbar (
    .read_request(read_request),
    .read_address(read_address),
    .select(select),
    .result_stage(result_stage),
    .bank_data(bank_data),
    .word_value(word_value),
    .residual(residual),
    .rho(rho),
    .z(z),
    .result(result),
    .l_value(l_value),
    .bank_valid(bank_valid),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_wdata(bank_wdata),
    .op_valid(op_valid),
    .op_mode(op_mode),
    .op_negate(op_negate),
    .op_a(op_a),
    .op_b(op_b),
    .op_c(op_c)
  );

  fls_bank u_bank_w0 (.clk(clk), .scan_en(scan_en), .req_valid(bank_valid[0]), .req_write(bank_write[0]), .req_addr(bank_address[0]), .req_wdata(bank_wdata), .rd_data(bank_data[0]));
  fls_bank u_bank_w1 (.clk(clk), .scan_en(scan_en), .req_valid(bank_valid[1]), .req_write(bank_write[1]), .req_addr(bank_address[1]), .req_wdata(bank_wdata), .rd_data(bank_data[1]));
  fls_bank u_bank_w2 (.clk(clk), .scan_en(scan_en), .req_valid(bank_valid[2]), .req_write(bank_write[2]), .req_addr(bank_address[2]), .req_wdata(bank_wdata), .rd_data(bank_data[2]));
  fls_bank u_bank_w3 (.clk(clk), .scan_en(scan_en), .req_valid(bank_valid[3]), .req_write(bank_write[3]), .req_addr(bank_address[3]), .req_wdata(bank_wdata), .rd_data(bank_data[3]));
  fls_bank u_bank_p0 (.clk(clk), .scan_en(scan_en), .req_valid(bank_valid[4]), .req_write(bank_write[4]), .req_addr(bank_address[4]), .req_wdata(bank_wdata), .rd_data(bank_data[4]));
  fls_bank u_bank_p1 (.clk(clk), .scan_en(scan_en), .req_valid(bank_valid[5]), .req_write(bank_write[5]), .req_addr(bank_address[5]), .req_wdata(bank_wdata), .rd_data(bank_data[5]));
  fls_bank u_bank_p2 (.clk(clk), .scan_en(scan_en), .req_valid(bank_valid[6]), .req_write(bank_write[6]), .req_addr(bank_address[6]), .req_wdata(bank_wdata), .rd_data(bank_data[6]));

  // split-word stage and lanes

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][1:0]  lane_mode;
  logic [LANES-1:0]       lane_negate;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_c;
  logic [LANES-1:0][31:0] lane_result;

  fls_lane_feed u_lane_feed (
    .clk(clk),
    .rst_n(rst_feed),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_mode(op_mode),
    .op_negate(op_negate),
    .op_a(op_a),
    .op_b(op_b),
    .op_c(op_c),
    .lane_valid(lane_valid),
    .lane_mode(lane_mode),
    .lane_negate(lane_negate),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .lane_c(lane_c),
    .lane_result(lane_result),
    .result(result),
    .l_capture(result_stage.cap_l),
    .l_parity(result_stage.l_parity),
    .l_value(l_value)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    fls_lane u_lane (
      .clk(clk),
      .rst_n(rst_lane[i]),
      .scan_en(scan_en),
      .in_valid(lane_valid[i]),
      .in_mode(lane_mode[i]),
      .in_negate(lane_negate[i]),
      .in_a(lane_a[i]),
      .in_b(lane_b[i]),
      .in_c(lane_c[i]),
      .out_result(lane_result[i])
    );
  end

  // reciprocal

  fls_recip u_recip (
    .clk(clk),
    .rst_n(rst_recip),
    .scan_en(scan_en),
    .start(recip_start),
    .d(recip_d),
    .busy(),
    .done(recip_done),
    .r(recip_r)
  );

endmodule

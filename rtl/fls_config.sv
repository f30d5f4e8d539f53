module fls_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_unmapped,
  input  logic        config_drop,
  input  logic        format_drop_arrival,
  input  logic        format_drop_taken,
  input  logic        state_drop,
  input  logic [16:0] status_in,
  input  logic        pivot_fail,
  input  logic [6:0]  pivot_fail_state,
  input  logic [14:0] slot_map,
  input  logic [31:0] solve_cycles,
  input  logic [31:0] marg_cycles,
  input  logic        phase_done,
  output logic [31:0] pivot_floor,
  output logic [31:0] status,
  output logic        irq_pending_enabled
);

  localparam logic [7:0] ID_ADDRESS           = 8'h00;
  localparam logic [7:0] PIVOT_FLOOR_ADDRESS  = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS       = 8'h02;
  localparam logic [7:0] IRQ_ADDRESS          = 8'h03;
  localparam logic [7:0] CONFIG_DROPS_ADDRESS = 8'h04;
  localparam logic [7:0] STATE_DROPS_ADDRESS  = 8'h05;
  localparam logic [7:0] FORMAT_DROPS_ADDRESS = 8'h06;
  localparam logic [7:0] CLEAR_ADDRESS        = 8'h07;
  localparam logic [7:0] SLOT_MAP_ADDRESS     = 8'h08;
  localparam logic [7:0] SOLVE_CYCLES_ADDRESS = 8'h09;
  localparam logic [7:0] MARG_CYCLES_ADDRESS  = 8'h0A;

  localparam logic [31:0] ID = 32'h464C_5301;

  // register writes

  logic write_floor;
  logic write_irq;
  logic clear_pivot;
  logic clear_counters;

  assign write_floor    = wr_valid && wr_addr == PIVOT_FLOOR_ADDRESS;
  assign write_irq      = wr_valid && wr_addr == IRQ_ADDRESS;
  assign clear_pivot    = wr_valid && wr_addr == CLEAR_ADDRESS && wr_data[0];
  assign clear_counters = wr_valid && wr_addr == CLEAR_ADDRESS && wr_data[1];

  // pivot floor

  logic floor_clk;

  fls_clock_gate floor_gate (.clk(clk), .enable(write_floor | !rst_n), .test_enable(scan_en), .gclk(floor_clk));

  always_ff @(posedge floor_clk) begin
    if (!rst_n)
      pivot_floor <= 32'd0;
    else
      pivot_floor <= wr_data;
  end

  // pivot flag and first failing state

  // A failure in the cycle of a clear lands after it, so the flag is set
  // and the new state recorded.

  logic       pivot_flag;
  logic [6:0] failing_state;
  logic       pivot_load;
  logic       record_state;
  logic       pivot_clk;

  assign pivot_load   = pivot_fail | clear_pivot;
  assign record_state = pivot_fail & (!pivot_flag | clear_pivot);

  fls_clock_gate pivot_gate (.clk(clk), .enable(pivot_load | !rst_n), .test_enable(scan_en), .gclk(pivot_clk));

  always_ff @(posedge pivot_clk) begin
    if (!rst_n) begin
      pivot_flag    <= 1'b0;
      failing_state <= 7'd0;
    end else begin
      pivot_flag <= pivot_fail;
      if (record_state)
        failing_state <= pivot_fail_state;
      else if (clear_pivot)
        failing_state <= 7'd0;
    end
  end

  // interrupt

  logic done_pending;
  logic irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      irq_enable   <= 1'b1;
    end else begin
      done_pending <= phase_done | (done_pending & !(write_irq & wr_data[0]));
      if (write_irq)
        irq_enable <= wr_data[8];
    end
  end

  assign irq_pending_enabled = done_pending & irq_enable;

  // drop counters

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] pulses);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, pulses};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // A clear lands before the pulses of its own cycle, which are counted from
  // zero.

  logic [15:0] config_drops;
  logic [15:0] state_drops;
  logic [15:0] format_drops;
  logic [15:0] config_base;
  logic [15:0] state_base;
  logic [15:0] format_base;
  logic [1:0]  format_pulses;
  logic        config_load;
  logic        state_load;
  logic        format_load;
  logic        config_clk;
  logic        state_clk;
  logic        format_clk;

  assign config_base   = clear_counters ? 16'd0 : config_drops;
  assign state_base    = clear_counters ? 16'd0 : state_drops;
  assign format_base   = clear_counters ? 16'd0 : format_drops;
  assign format_pulses = {1'b0, format_drop_arrival} + {1'b0, format_drop_taken};

  assign config_load = config_drop | clear_counters | !rst_n;
  assign state_load  = state_drop | clear_counters | !rst_n;
  assign format_load = format_drop_arrival | format_drop_taken | clear_counters | !rst_n;

  fls_clock_gate config_gate (.clk(clk), .enable(config_load), .test_enable(scan_en), .gclk(config_clk));
  fls_clock_gate state_gate  (.clk(clk), .enable(state_load),  .test_enable(scan_en), .gclk(state_clk));
  fls_clock_gate format_gate (.clk(clk), .enable(format_load), .test_enable(scan_en), .gclk(format_clk));

  always_ff @(posedge config_clk) begin
    if (!rst_n)
      config_drops <= 16'd0;
    else
      config_drops <= saturate(config_base, {1'b0, config_drop});
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n)
      state_drops <= 16'd0;
    else
      state_drops <= saturate(state_base, {1'b0, state_drop});
  end

  always_ff @(posedge format_clk) begin
    if (!rst_n)
      format_drops <= 16'd0;
    else
      format_drops <= saturate(format_base, format_pulses);
  end

  // status word

  assign status = {15'd0, status_in[16:11], failing_state, pivot_flag, status_in[2:0]};

  // register read

  always_comb begin
    rd_data     = 32'd0;
    rd_unmapped = 1'b0;
    case (rd_addr)
      ID_ADDRESS:           rd_data = ID;
      PIVOT_FLOOR_ADDRESS:  rd_data = pivot_floor;
      STATUS_ADDRESS:       rd_data = status;
      IRQ_ADDRESS:          rd_data = {23'd0, irq_enable, 7'd0, done_pending};
      CONFIG_DROPS_ADDRESS: rd_data = {16'd0, config_drops};
      STATE_DROPS_ADDRESS:  rd_data = {16'd0, state_drops};
      FORMAT_DROPS_ADDRESS: rd_data = {16'd0, format_drops};
      CLEAR_ADDRESS:        rd_data = 32'd0;
      SLOT_MAP_ADDRESS:     rd_data = {17'd0, slot_map};
      SOLVE_CYCLES_ADDRESS: rd_data = solve_cycles;
      MARG_CYCLES_ADDRESS:  rd_data = marg_cycles;
      default:              rd_unmapped = 1'b1;
    endcase
  end

endmodule

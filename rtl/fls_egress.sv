module fls_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_hold_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_last,
  output logic [4:0]   free_slots,
  input  logic         irq_in,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         irq_done
);

  localparam int DEPTH = 16;

  // output fifo

  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic [4:0] write_ptr_next;
  logic [4:0] read_ptr_next;
  logic [4:0] occupancy_next;
  logic       pop;
  logic       skid_valid;

  assign pop            = write_ptr != read_ptr && !skid_valid;
  assign write_ptr_next = write_ptr + 5'(push_valid);
  assign read_ptr_next  = read_ptr + 5'(pop);
  assign occupancy_next = write_ptr_next - read_ptr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 5'd0;
      read_ptr   <= 5'd0;
      free_slots <= 5'd0;
    end else begin
      write_ptr  <= write_ptr_next;
      read_ptr   <= read_ptr_next;
      free_slots <= 5'(DEPTH) - occupancy_next;
    end
  end

  logic [128:0] entry_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic         entry_clk;
    logic [127:0] data;
    logic         last;

    fls_clock_gate entry_gate (
      .clk(clk),
      .enable(push_valid && write_ptr[3:0] == 4'(i)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      last <= push_last;
    end

    assign entry_word[i] = {last, data};
  end

  logic [127:0] head_data;
  logic         head_last;

  assign {head_last, head_data} = entry_word[read_ptr[3:0]];

  // output skid register

  // The fifo pops only while the skid register is empty, so m_axis_tready
  // reaches no pointer and only steers the two registers below.

  logic         out_load;
  logic         out_fill;
  logic         skid_load;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic         skid_last;

  assign out_load        = !m_axis_tvalid | m_axis_tready;
  assign out_fill        = out_load & (skid_valid | pop);
  assign skid_load       = pop & !out_load;
  assign skid_valid_next = skid_valid ? !out_load : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (!port_hold_n)
        m_axis_tvalid <= 1'b0;
      else if (out_load)
        m_axis_tvalid <= skid_valid | pop;
      if (out_fill)
        m_axis_tlast <= skid_valid ? skid_last : head_last;
      skid_valid <= skid_valid_next;
    end
  end

  logic out_clk;
  logic skid_clk;

  fls_clock_gate out_gate  (.clk(clk), .enable(out_fill),  .test_enable(scan_en), .gclk(out_clk));
  fls_clock_gate skid_gate (.clk(clk), .enable(skid_load), .test_enable(scan_en), .gclk(skid_clk));

  always_ff @(posedge out_clk)
    m_axis_tdata <= skid_valid ? skid_data : head_data;

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_last <= head_last;
  end

  // interrupt

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_done <= 1'b0;
    else
      irq_done <= port_hold_n & irq_in;
  end

endmodule

module fls_row_buffer
  import fls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load_valid,
  input  logic                 load_half,
  input  logic [4:0]           load_word,
  input  logic [127:0]         load_data,
  input  logic                 residual_valid,
  input  logic                 residual_half,
  input  logic [31:0]          residual_data,
  input  logic                 read_valid,
  input  logic [3:0]           w_half,
  input  logic [4:0]           w_word,
  input  logic [3:0]           w_through,
  input  op_late_t             result_stage,
  input  logic [3:0][31:0]     result,
  input  logic                 recip_done,
  input  logic [31:0]          recip_result,
  input  logic                 pivot_parity,
  input  logic [6:0]           pivot_state,
  output logic [3:0][31:0]     word_value,
  output logic [1:0][31:0]     residual,
  output logic [1:0][31:0]     rho,
  output logic [1:0][31:0]     z
);

  // capture enables of the result of cycle 8
  logic [1:0][3:0] capture;

  always_comb begin
    capture = '0;
    if (result_stage.cap_w) begin
      case (result_stage.cap_tag[6:5])
        SPACE_HALF0: capture[0] = result_stage.cap_mask;
        SPACE_HALF1: capture[1] = result_stage.cap_mask;
        default: begin
          capture[0] = result_stage.cap_mask & 4'b0101;
          capture[1] = result_stage.cap_mask & 4'b1010;
        end
      endcase
    end
  end

  // reciprocals

  logic [1:0][31:0] rho_held;
  logic [1:0]       rho_clk;

  for (genvar p = 0; p < 2; p++) begin : g_rho
    fls_clock_gate rho_gate (.clk(clk), .enable(recip_done && pivot_parity == 1'(p)), .test_enable(scan_en), .gclk(rho_clk[p]));

    always_ff @(posedge rho_clk[p])
      rho_held[p] <= recip_result;

    // the first S op of a step reads the reciprocal in the cycle it arrives
    assign rho[p] = recip_done && pivot_parity == 1'(p) ? recip_result : rho_held[p];
  end

  // Entry k of the current half takes rho(k) for the diagonal solve. The
  // write shares the lane's write bus with the captures, so it waits while a
  // capture uses that lane.
  logic       rho_pending;
  logic       rho_pending_half;
  logic [6:0] rho_pending_entry;
  logic       rho_blocked;
  logic       rho_write;
  logic       rho_entry_clk;

  assign rho_blocked = load_valid || capture[0][rho_pending_entry[1:0]] || capture[1][rho_pending_entry[1:0]];
  assign rho_write   = rho_pending && !rho_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rho_pending <= 1'b0;
    else if (recip_done)
      rho_pending <= 1'b1;
    else if (rho_write)
      rho_pending <= 1'b0;
  end

  fls_clock_gate rho_entry_gate (.clk(clk), .enable(recip_done), .test_enable(scan_en), .gclk(rho_entry_clk));

  always_ff @(posedge rho_entry_clk) begin
    rho_pending_half  <= pivot_parity;
    rho_pending_entry <= pivot_state;
  end

  // write bus of each lane column

  logic [3:0][31:0] write_bus;

  for (genvar l = 0; l < 4; l++) begin : g_bus
    always_comb begin
      if (load_valid)
        write_bus[l] = load_data[32 * l +: 32];
      else if (rho_write && rho_pending_entry[1:0] == 2'(l))
        write_bus[l] = rho_held[rho_pending_half];
      else
        write_bus[l] = result[l];
    end
  end

  // entries

  logic [1:0][79:0][31:0] entry;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar e = 0; e < 80; e++) begin : g_entry
      logic write;
      logic entry_clk;

      assign write = (load_valid && load_half == 1'(h) && load_word == 5'(e / 4))
                   || (capture[h][e % 4] && result_stage.cap_tag[4:0] == 5'(e / 4))
                   || (rho_write && rho_pending_half == 1'(h) && rho_pending_entry == 7'(e));

      fls_clock_gate entry_gate (.clk(clk), .enable(write), .test_enable(scan_en), .gclk(entry_clk));

      always_ff @(posedge entry_clk)
        entry[h][e] <= write_bus[e % 4];
    end
  end

  // read registers of cycle 2: a one-hot AND-OR over the 40 words of each
  // lane column, which maps to far fewer cells than a mux tree

  logic [19:0]      word_select;
  logic [3:0][31:0] word_read;

  always_comb begin
    for (int w = 0; w < 20; w++)
      word_select[w] = w_word == 5'(w);
    for (int l = 0; l < 4; l++) begin
      word_read[l] = '0;
      for (int w = 0; w < 20; w++) begin
        word_read[l] = word_read[l]
                     | ({32{word_select[w] & !w_half[l]}} & entry[0][4 * w + l])
                     | ({32{word_select[w] & w_half[l]}} & entry[1][4 * w + l]);
      end
    end
  end

  logic read_clk;

  fls_clock_gate read_gate (.clk(clk), .enable(read_valid), .test_enable(scan_en), .gclk(read_clk));

  always_ff @(posedge read_clk) begin
    for (int l = 0; l < 4; l++)
      word_value[l] <= w_through[l] ? result[l] : word_read[l];
  end

  // row residuals

  for (genvar h = 0; h < 2; h++) begin : g_residual
    logic residual_clk;

    fls_clock_gate residual_gate (.clk(clk), .enable(residual_valid && residual_half == 1'(h)), .test_enable(scan_en), .gclk(residual_clk));

    always_ff @(posedge residual_clk)
      residual[h] <= residual_data;
  end

  // z(k) by step parity

  for (genvar p = 0; p < 2; p++) begin : g_z
    logic z_clk;

    fls_clock_gate z_gate (.clk(clk), .enable(result_stage.cap_z && result_stage.cap_z_parity == 1'(p)), .test_enable(scan_en), .gclk(z_clk));

    always_ff @(posedge z_clk)
      z[p] <= result[result_stage.cap_lane];
  end

endmodule

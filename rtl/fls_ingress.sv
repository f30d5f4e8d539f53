module fls_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_hold_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         stage_wr_valid,
  output logic [6:0]   stage_wr_addr,
  output logic [127:0] stage_wr_data,
  output logic [7:0]   commit_ptr,
  input  logic [7:0]   read_ptr,
  output logic         config_drop,
  output logic         format_drop
);

  // input skid register

  logic         accept;
  logic         take;
  logic         main_valid;
  logic         main_load;
  logic         main_fill;
  logic [127:0] main_data;
  logic         main_last;
  logic         spare_valid;
  logic         spare_load;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         main_valid_next;
  logic         spare_valid_next;

  assign accept           = s_axis_tvalid & s_axis_tready;
  assign main_load        = !main_valid | take;
  assign main_fill        = main_load & (spare_valid | accept);
  assign spare_load       = accept & !main_load;
  assign main_valid_next  = main_load ? spare_valid | accept : 1'b1;
  assign spare_valid_next = spare_valid ? !main_load : spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      main_valid    <= main_valid_next;
      spare_valid   <= spare_valid_next;
      s_axis_tready <= port_hold_n & !spare_valid_next;
    end
  end

  logic main_clk;
  logic spare_clk;

  fls_clock_gate main_gate  (.clk(clk), .enable(main_fill),  .test_enable(scan_en), .gclk(main_clk));
  fls_clock_gate spare_gate (.clk(clk), .enable(spare_load), .test_enable(scan_en), .gclk(spare_clk));

  always_ff @(posedge spare_clk) begin
    spare_data <= s_axis_tdata;
    spare_last <= s_axis_tlast;
  end

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : s_axis_tdata;
    main_last <= spare_valid ? spare_last : s_axis_tlast;
  end

  // packet type and length

  logic [7:0] packet_type;
  logic [4:0] slot_mask;
  logic [2:0] block_count;
  logic       is_row;
  logic       is_command;
  logic       is_config;
  logic [4:0] data_beats;

  assign packet_type = main_data[7:0];
  assign slot_mask   = main_data[12:8];
  assign block_count = 3'(slot_mask[0]) + 3'(slot_mask[1]) + 3'(slot_mask[2]) + 3'(slot_mask[3]) + 3'(slot_mask[4]);
  assign is_row      = packet_type == 8'h01 || packet_type == 8'h02;
  assign is_command  = packet_type >= 8'h03 && packet_type <= 8'h06;
  assign is_config   = packet_type == 8'h10 || packet_type == 8'h11;
  assign data_beats  = {block_count, 2'b00} - 5'd1;

  // residue check

  logic residue_match;

  fls_crc32 crc (
    .crc_in(32'hFFFF_FFFF),
    .data(main_data),
    .crc_out(),
    .residue_match(residue_match)
  );

  // parser

  logic       row_active;
  logic [4:0] remaining;
  logic       discarding;
  logic [7:0] write_ptr;
  logic [7:0] start_ptr;
  logic       header;
  logic       wants_space;
  logic       full;

  assign header      = !row_active & !discarding;
  assign wants_space = row_active | (header & (is_row | is_command | is_config));
  assign full        = (write_ptr ^ read_ptr) == 8'h80;
  assign take        = main_valid & !(wants_space & full);

  logic       write_candidate;
  logic       write;
  logic       commit;
  logic       rewind;
  logic       config_drop_next;
  logic       format_drop_next;
  logic       row_active_next;
  logic [4:0] remaining_next;
  logic       discarding_next;

  always_comb begin
    write_candidate  = 1'b0;
    write            = 1'b0;
    commit           = 1'b0;
    rewind           = 1'b0;
    config_drop_next = 1'b0;
    format_drop_next = 1'b0;
    row_active_next  = row_active;
    remaining_next   = remaining;
    discarding_next  = discarding;
    if (take) begin
      if (discarding) begin
        discarding_next = !main_last;
      end else if (row_active) begin
        write_candidate = 1'b1;
        if (remaining == 5'd0) begin
          row_active_next  = 1'b0;
          write            = main_last;
          commit           = main_last;
          rewind           = !main_last;
          format_drop_next = !main_last;
          discarding_next  = !main_last;
        end else begin
          row_active_next  = !main_last;
          remaining_next   = remaining - 5'd1;
          write            = !main_last;
          rewind           = main_last;
          format_drop_next = main_last;
        end
      end else if (is_row) begin
        if (slot_mask == 5'd0 || main_last) begin
          format_drop_next = 1'b1;
          discarding_next  = !main_last;
        end else begin
          write_candidate = 1'b1;
          write           = 1'b1;
          row_active_next = 1'b1;
          remaining_next  = data_beats;
        end
      end else if (is_command) begin
        write_candidate  = main_last;
        write            = main_last;
        commit           = main_last;
        format_drop_next = !main_last;
        discarding_next  = !main_last;
      end else if (is_config) begin
        // The residue gates only the write and the commit, never take, so the
        // check stays out of the skid control path.
        write_candidate  = main_last;
        write            = main_last & residue_match;
        commit           = main_last & residue_match;
        config_drop_next = !(main_last & residue_match);
        discarding_next  = !main_last;
      end else begin
        format_drop_next = 1'b1;
        discarding_next  = !main_last;
      end
    end
  end

  // staging pointers

  logic [7:0] write_ptr_next;
  logic [7:0] start_ptr_next;

  assign write_ptr_next = rewind ? start_ptr : write ? write_ptr + 8'd1 : write_ptr;
  assign start_ptr_next = commit ? write_ptr + 8'd1 : start_ptr;

  // commit_ptr follows start_ptr by one cycle so that it moves only after the
  // staging input registers have taken the last beat, and a read that the
  // sequencer starts from it reaches the macro after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active     <= 1'b0;
      remaining      <= 5'd0;
      discarding     <= 1'b0;
      write_ptr      <= 8'd0;
      start_ptr      <= 8'd0;
      commit_ptr     <= 8'd0;
      stage_wr_valid <= 1'b0;
      config_drop    <= 1'b0;
      format_drop    <= 1'b0;
    end else begin
      row_active     <= row_active_next;
      remaining      <= remaining_next;
      discarding     <= discarding_next;
      write_ptr      <= write_ptr_next;
      start_ptr      <= start_ptr_next;
      commit_ptr     <= start_ptr;
      stage_wr_valid <= write;
      config_drop    <= config_drop_next;
      format_drop    <= format_drop_next;
    end
  end

  // staging write registers

  logic write_clk;

  fls_clock_gate write_gate (.clk(clk), .enable(write_candidate), .test_enable(scan_en), .gclk(write_clk));

  always_ff @(posedge write_clk) begin
    stage_wr_addr <= write_ptr[6:0];
    stage_wr_data <= main_data;
  end

endmodule

module fls_sequencer
  import fls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // staging read port
  output logic                 stage_rd_valid,
  output logic [6:0]           stage_rd_addr,
  input  logic [127:0]         stage_rd_data,
  input  logic [7:0]           commit_ptr,
  output logic [7:0]           read_ptr,

  // configuration
  output logic                 cfg_wr_valid,
  output logic [7:0]           cfg_wr_addr,
  output logic [31:0]          cfg_wr_data,
  output logic [7:0]           cfg_rd_addr,
  input  logic [31:0]          cfg_rd_data,
  input  logic                 cfg_rd_unmapped,
  output logic                 format_drop_taken,
  output logic                 state_drop,
  output logic [16:0]          status_in,
  output logic                 pivot_fail,
  output logic [6:0]           pivot_fail_state,
  output logic [14:0]          slot_map,
  output logic [31:0]          solve_cycles,
  output logic [31:0]          marg_cycles,
  output logic                 phase_done,
  input  logic [31:0]          pivot_floor,
  input  logic [31:0]          status,

  // output FIFO
  output logic                 push_valid,
  output logic [127:0]         push_data,
  output logic                 push_last,
  input  logic [4:0]           free_slots,

  // reciprocal
  output logic                 recip_start,
  output logic [31:0]          recip_d,
  output logic                 pivot_parity,
  output logic [6:0]           pivot_state,

  // lane results of cycle 8
  input  logic [3:0][31:0]     result,

  // assembler
  output logic                 row_start,
  output logic                 row_gradient_only,
  output logic [4:0]           row_positions,
  output logic [4:0][2:0]      row_order,
  output logic [4:0]           row_beats,
  output logic [31:0]          row_residual,
  output logic                 beat_valid,
  output logic [127:0]         beat_data,
  input  logic                 row_ready,
  output logic                 walk_busy,
  input  logic                 assembler_idle,
  input  logic                 assembler_emit,
  input  logic                 assembler_desc_valid,
  input  op_desc_t             assembler_desc,
  output logic                 can_emit,
  output logic [1:0]           half_busy,

  // datapath controls
  output logic [6:0]           read_request,
  output logic [6:0][7:0]      read_address,
  output logic                 row_read,
  output logic [3:0]           row_w_half,
  output logic [4:0]           row_w_word,
  output logic [3:0]           row_w_through,
  output operand_select_t      select,
  output op_late_t             result_stage
);

  // window and prior state

  logic [1:0]  matrix_state;
  logic [2:0]  count;
  logic        prior_valid;
  logic [2:0]  prior_count;
  logic [79:0] failed;

  assign status_in = {prior_count, count, 8'd0, prior_valid, matrix_state};

  // staging reads: a tag per read, the data arrives three cycles later

  typedef enum logic [3:0] {
    INTAKE_FETCH,
    INTAKE_WAIT,
    INTAKE_DECODE,
    INTAKE_ROW_WAIT,
    INTAKE_ROW_DATA,
    INTAKE_WINDOW,
    INTAKE_PHASE_WAIT,
    INTAKE_PHASE,
    INTAKE_MARG_DONE,
    INTAKE_PUSH_WAIT,
    INTAKE_PRIOR,
    INTAKE_WRITE
  } intake_state_t;

  intake_state_t intake;

  logic [7:0]  fetch_ptr;
  logic [2:0]  header_tag;
  logic [2:0]  data_tag;
  logic        header_arrive;
  logic        data_arrive;
  logic        fetch_header;
  logic        fetch_data;
  logic [4:0]  data_left;
  logic        skip;
  logic [4:0]  skip_beats;

  assign header_arrive  = header_tag[2];
  assign data_arrive    = data_tag[2];
  assign stage_rd_valid = fetch_header | fetch_data;
  assign stage_rd_addr  = fetch_ptr[6:0];
  assign beat_valid     = data_arrive;
  assign beat_data      = stage_rd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_tag <= 3'd0;
      data_tag   <= 3'd0;
      fetch_ptr  <= 8'd0;
      read_ptr   <= 8'd0;
    end else begin
      header_tag <= {header_tag[1:0], fetch_header};
      data_tag   <= {data_tag[1:0], fetch_data};
      fetch_ptr  <= fetch_ptr + 8'(stage_rd_valid) + (skip ? {3'd0, skip_beats} : 8'd0);
      read_ptr   <= read_ptr + 8'(header_arrive | data_arrive) + (skip ? {3'd0, skip_beats} : 8'd0);
    end
  end

  // header register

  logic [127:0] header;
  logic         header_clk;

  fls_clock_gate header_gate (.clk(clk), .enable(header_arrive), .test_enable(scan_en), .gclk(header_clk));

  always_ff @(posedge header_clk)
    header <= stage_rd_data;

  // header decode

  logic [7:0]      header_type;
  logic [4:0]      slot_mask;
  logic [2:0]      block_count;
  logic [4:0][2:0] slot_position;
  logic            slot_outside;
  logic [4:0]      positions;
  logic [4:0][2:0] order;
  logic [2:0]      window_count;
  logic            window_bad;

  assign header_type  = header[7:0];
  assign slot_mask    = header[12:8];
  assign window_count = header[10:8];
  assign window_bad   = window_count == 3'd0 || window_count > 3'd5;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      slot_position[s] = 3'd0;
      for (int p = 0; p < 5; p++) begin
        if (slot_map[3 * p +: 3] == 3'(s))
          slot_position[s] = 3'(p);
      end
    end
    block_count  = 3'd0;
    slot_outside = 1'b0;
    positions    = 5'd0;
    for (int s = 0; s < 5; s++) begin
      block_count = block_count + 3'(slot_mask[s]);
      if (slot_mask[s]) begin
        positions[slot_position[s]] = 1'b1;
        if (slot_position[s] >= count)
          slot_outside = 1'b1;
      end
    end
  end

  // block b of the row is the b-th set bit of the slot mask
  logic [4:0][2:0] slot_rank;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      slot_rank[s] = 3'd0;
      for (int t = 0; t < 5; t++) begin
        if (t < s)
          slot_rank[s] = slot_rank[s] + 3'(slot_mask[t]);
      end
    end
    for (int b = 0; b < 5; b++) begin
      order[b] = 3'd0;
      for (int s = 0; s < 5; s++) begin
        if (slot_mask[s] && slot_rank[s] == 3'(b))
          order[b] = order[b] | slot_position[s];
      end
    end
  end

  // op sources: the walk, or the assembler between them

  logic     walk_desc_valid;
  op_desc_t walk_desc;
  logic     desc_valid;
  op_desc_t desc;
  logic     start_window;
  logic     start_factor;
  logic     start_prior;
  logic     marginalize;
  logic     factor_marginalize;
  logic [4:0] takes_prior;
  logic     pivot_valid;
  logic     pivot_pass;
  logic     pivot_consume;
  logic     emit;
  logic     walk_emit;
  logic     op_valid;
  op_t      op;
  logic     first_decided;
  logic     header_decided;
  logic     pipe_empty;
  logic     quiet;

  assign desc_valid = walk_desc_valid | assembler_desc_valid;
  assign desc       = walk_desc_valid ? walk_desc : assembler_desc;

  fls_seq_walk u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_window(start_window),
    .start_factor(start_factor),
    .start_prior(start_prior),
    .marginalize(factor_marginalize),
    .count(count),
    .takes_prior(takes_prior),
    .can_emit(can_emit),
    .pivot_valid(pivot_valid),
    .pivot_pass(pivot_pass),
    .pivot_consume(pivot_consume),
    .busy(walk_busy),
    .emit(walk_emit),
    .desc_valid(walk_desc_valid),
    .desc(walk_desc)
  );

  fls_seq_expand u_expand (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc(desc),
    .count(count),
    .failed(failed),
    .op_valid(op_valid),
    .op(op)
  );

  assign emit = walk_emit | assembler_emit;

  fls_seq_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op(op),
    .emit(emit),
    .can_emit(can_emit),
    .free_slots(free_slots),
    .first_decided(first_decided),
    .header_decided(header_decided),
    .read_request(read_request),
    .read_address(read_address),
    .row_read(row_read),
    .row_w_half(row_w_half),
    .row_w_word(row_w_word),
    .row_w_through(row_w_through),
    .select(select),
    .result_stage(result_stage),
    .half_busy(half_busy),
    .pipe_empty(pipe_empty)
  );

  assign quiet = pipe_empty && !walk_busy && assembler_idle;

  // a factor can start in the decode cycle, before the command register loads
  assign factor_marginalize = intake == INTAKE_DECODE ? header_type == TYPE_MARGINALIZE : marginalize;

  // pivot test on the captured diagonal entry

  logic [31:0] pivot;
  logic        floor_nan;
  logic        pivot_ok;

  assign pivot     = result[result_stage.cap_lane];
  assign floor_nan = pivot_floor[30:23] == 8'hFF && pivot_floor[22:0] != 23'd0;

  always_comb begin
    pivot_ok = !pivot[31] && pivot[30:23] != 8'h00 && pivot[30:23] != 8'hFF && !floor_nan;
    if (!pivot_floor[31] && pivot_floor[30:23] != 8'h00 && pivot[30:0] < pivot_floor[30:0])
      pivot_ok = 1'b0;
  end

  assign recip_start = result_stage.cap_d;
  assign recip_d     = pivot;

  logic pivot_state_clk;

  fls_clock_gate pivot_state_gate (.clk(clk), .enable(result_stage.cap_d), .test_enable(scan_en), .gclk(pivot_state_clk));

  always_ff @(posedge pivot_state_clk)
    pivot_state <= result_stage.state;

  assign pivot_parity = pivot_state[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
      pivot_pass  <= 1'b0;
      pivot_fail  <= 1'b0;
    end else begin
      pivot_fail <= result_stage.cap_d && !pivot_ok;
      if (result_stage.cap_d) begin
        pivot_valid <= 1'b1;
        pivot_pass  <= pivot_ok;
      end else if (pivot_consume || start_factor) begin
        pivot_valid <= 1'b0;
      end
    end
  end

  assign pivot_fail_state = pivot_state;

  // phase cycle counter

  logic [31:0] cycles;
  logic        counting;
  logic [1:0]  marg_end_delay;
  logic        marg_end;
  logic        solve_end;

  assign solve_end = result_stage.phase_last && result_stage.out && !marginalize;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting       <= 1'b0;
      marg_end_delay <= 2'd0;
    end else begin
      if (first_decided)
        counting <= 1'b1;
      else if (solve_end || marg_end)
        counting <= 1'b0;
      marg_end_delay <= {marg_end_delay[0], result_stage.phase_last && marginalize};
    end
  end

  assign marg_end = marg_end_delay[1];

  logic cycles_clk;

  fls_clock_gate cycles_gate (.clk(clk), .enable(first_decided | counting), .test_enable(scan_en), .gclk(cycles_clk));

  always_ff @(posedge cycles_clk) begin
    if (first_decided)
      cycles <= 32'd1;
    else
      cycles <= cycles + 32'd1;
  end

  // sequencer pushes into the output FIFO

  logic         seq_push;
  logic [127:0] seq_data;
  logic         seq_last;

  assign push_valid = seq_push | result_stage.out;
  assign push_data  = result_stage.out ? result : seq_data;
  assign push_last  = result_stage.out ? result_stage.last : seq_last;

  // intake and phase control

  logic         push_request;
  logic [127:0] push_word;
  logic         push_word_last;
  logic [7:0]   command;
  logic [127:0] marg_done_word;
  logic [31:0]  marg_status;
  logic [2:0]   retained;
  logic [14:0]  shifted_map;

  // the packet leaves with the phase end, so it carries the values written then
  assign retained       = count - 3'd1;
  assign shifted_map    = {slot_map[2:0], slot_map[14:3]};
  assign marg_status    = {15'd0, retained, 3'd0, status[10:3], 1'b1, STATE_NONE};
  assign marg_done_word = {32'd0, marg_status, cycles, 1'b0, shifted_map, 5'd0, retained, TYPE_MARGINALIZE_DONE};

  always_comb begin
    fetch_header      = 1'b0;
    fetch_data        = 1'b0;
    skip              = 1'b0;
    skip_beats        = {block_count, 2'b00};
    row_start         = 1'b0;
    start_window      = 1'b0;
    start_factor      = 1'b0;
    start_prior       = 1'b0;
    push_request      = 1'b0;
    push_word         = '0;
    push_word_last    = 1'b1;
    cfg_wr_valid      = 1'b0;
    format_drop_taken = 1'b0;
    state_drop        = 1'b0;
    phase_done        = 1'b0;

    case (intake)
      INTAKE_FETCH: begin
        fetch_header = fetch_ptr != commit_ptr;
      end

      INTAKE_DECODE: begin
        if (header_type == TYPE_ROW || header_type == TYPE_GRADIENT_ROW) begin
          if (matrix_state != STATE_ASSEMBLING) begin
            state_drop = 1'b1;
            skip       = 1'b1;
          end else if (slot_outside) begin
            format_drop_taken = 1'b1;
            skip              = 1'b1;
          end
        end else if (header_type == TYPE_WINDOW_START && window_bad) begin
          format_drop_taken = 1'b1;
        end else if (header_type == TYPE_SOLVE || header_type == TYPE_MARGINALIZE) begin
          state_drop   = matrix_state != STATE_ASSEMBLING;
          start_factor = matrix_state == STATE_ASSEMBLING && quiet;
        end
      end

      INTAKE_ROW_WAIT: begin
        row_start = row_ready;
      end

      INTAKE_ROW_DATA: begin
        fetch_data = 1'b1;
      end

      INTAKE_WINDOW: begin
        start_window = assembler_idle && !walk_busy;
      end

      INTAKE_PHASE_WAIT: begin
        start_factor = quiet;
      end

      INTAKE_PHASE: begin
        if (marg_end && free_slots != 5'd0) begin
          push_word    = marg_done_word;
          push_request = 1'b1;
          phase_done   = 1'b1;
        end
      end

      INTAKE_MARG_DONE: begin
        push_word    = {32'd0, status, marg_cycles, 1'b0, slot_map, 5'd0, prior_count, TYPE_MARGINALIZE_DONE};
        push_request = free_slots != 5'd0;
        phase_done   = push_request;
      end

      INTAKE_PUSH_WAIT: begin
        if (quiet && free_slots != 5'd0) begin
          push_request = 1'b1;
          case (command)
            TYPE_PRIOR_READ: begin
              push_word      = {116'd0, prior_count, prior_valid, TYPE_PRIOR};
              push_word_last = !prior_valid;
              start_prior    = prior_valid;
            end
            TYPE_REGISTER_READ: begin
              push_word = {64'd0, cfg_rd_data, 15'd0, cfg_rd_unmapped, cfg_rd_addr, TYPE_REGISTER_VALUE};
            end
            default: begin
              push_word = {64'd0, status, 16'd0, command, TYPE_REFUSED};
            end
          endcase
        end
      end

      INTAKE_WRITE: begin
        cfg_wr_valid = quiet;
      end

      default: begin
      end
    endcase

    if (solve_end)
      phase_done = 1'b1;
  end

  assign cfg_wr_addr = header[15:8];
  assign cfg_wr_data = header[63:32];
  assign cfg_rd_addr = header[15:8];

  logic [4:0] takes_next;

  always_comb begin
    for (int p = 0; p < 5; p++)
      takes_next[p] = prior_valid && 3'(p) < window_count && 3'(p) < prior_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake       <= INTAKE_FETCH;
      matrix_state <= STATE_NONE;
      count        <= 3'd0;
      prior_valid  <= 1'b0;
      prior_count  <= 3'd0;
      slot_map     <= 15'h4688;
      seq_push     <= 1'b0;
      data_left    <= 5'd0;
    end else begin
      seq_push <= push_request | header_decided;

      case (intake)
        INTAKE_FETCH: begin
          if (fetch_header)
            intake <= INTAKE_WAIT;
        end

        INTAKE_WAIT: begin
          if (header_arrive)
            intake <= INTAKE_DECODE;
        end

        INTAKE_DECODE: begin
          intake <= INTAKE_FETCH;
          case (header_type)
            TYPE_ROW, TYPE_GRADIENT_ROW: begin
              if (!skip)
                intake <= INTAKE_ROW_WAIT;
            end
            TYPE_WINDOW_START: begin
              if (!window_bad)
                intake <= INTAKE_WINDOW;
            end
            TYPE_SOLVE, TYPE_MARGINALIZE: begin
              if (matrix_state != STATE_ASSEMBLING)
                intake <= INTAKE_PUSH_WAIT;
              else if (start_factor)
                intake <= INTAKE_PHASE;
              else
                intake <= INTAKE_PHASE_WAIT;
              if (start_factor && header_type == TYPE_SOLVE)
                matrix_state <= STATE_FACTORED;
            end
            TYPE_REGISTER_WRITE: begin
              intake <= INTAKE_WRITE;
            end
            default: begin
              intake <= INTAKE_PUSH_WAIT;
            end
          endcase
        end

        INTAKE_ROW_WAIT: begin
          if (row_ready) begin
            intake    <= INTAKE_ROW_DATA;
            data_left <= {block_count, 2'b00};
          end
        end

        INTAKE_ROW_DATA: begin
          data_left <= data_left - 5'd1;
          if (data_left == 5'd1)
            intake <= INTAKE_FETCH;
        end

        INTAKE_WINDOW: begin
          if (start_window) begin
            intake       <= INTAKE_FETCH;
            matrix_state <= STATE_ASSEMBLING;
            count        <= window_count;
          end
        end

        INTAKE_PHASE_WAIT: begin
          if (start_factor) begin
            intake <= INTAKE_PHASE;
            if (!marginalize)
              matrix_state <= STATE_FACTORED;
          end
        end

        INTAKE_PHASE: begin
          if (solve_end)
            intake <= INTAKE_FETCH;
          if (marg_end) begin
            if (push_request)
              intake <= INTAKE_FETCH;
            else
              intake <= INTAKE_MARG_DONE;
            prior_valid  <= 1'b1;
            prior_count  <= retained;
            slot_map     <= shifted_map;
            matrix_state <= STATE_NONE;
            count        <= 3'd0;
          end
        end

        INTAKE_MARG_DONE: begin
          if (push_request)
            intake <= INTAKE_FETCH;
        end

        INTAKE_PUSH_WAIT: begin
          if (push_request)
            intake <= INTAKE_FETCH;
        end

        INTAKE_WRITE: begin
          if (cfg_wr_valid)
            intake <= INTAKE_FETCH;
        end

        default: begin
          intake <= INTAKE_FETCH;
        end
      endcase
    end
  end

  // command and window context registers

  logic decode_clk;

  fls_clock_gate decode_gate (.clk(clk), .enable(intake == INTAKE_DECODE), .test_enable(scan_en), .gclk(decode_clk));

  always_ff @(posedge decode_clk) begin
    command           <= header_type;
    marginalize       <= header_type == TYPE_MARGINALIZE;
    row_gradient_only <= header_type == TYPE_GRADIENT_ROW;
    row_positions     <= positions;
    row_order         <= order;
    row_beats         <= {block_count, 2'b00};
    row_residual      <= header[63:32];
  end

  logic takes_clk;

  fls_clock_gate takes_gate (.clk(clk), .enable(start_window), .test_enable(scan_en), .gclk(takes_clk));

  always_ff @(posedge takes_clk)
    takes_prior <= takes_next;

  // failed states of the current factor

  always_ff @(posedge clk) begin
    if (!rst_n)
      failed <= '0;
    else if (start_factor)
      failed <= '0;
    else if (pivot_fail)
      failed[pivot_state] <= 1'b1;
  end

  // cycle counts and the increment header, which goes out in the cycle
  // after the last BS op is chosen, ahead of every increment word

  logic [31:0] header_count;

  assign header_count = cycles + 32'(HEADER_AHEAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_cycles <= 32'd0;
      marg_cycles  <= 32'd0;
    end else begin
      if (header_decided)
        solve_cycles <= header_count;
      if (marg_end)
        marg_cycles <= cycles;
    end
  end

  logic push_clk;

  fls_clock_gate push_gate (.clk(clk), .enable(push_request | header_decided), .test_enable(scan_en), .gclk(push_clk));

  always_ff @(posedge push_clk) begin
    if (header_decided) begin
      seq_data <= {32'd0, status, header_count, 1'b0, slot_map, 5'd0, count, TYPE_INCREMENT};
      seq_last <= 1'b0;
    end else begin
      seq_data <= push_word;
      seq_last <= push_word_last;
    end
  end

endmodule

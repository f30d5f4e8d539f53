module fls_assembler
  import fls_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             row_start,
  input  logic             row_gradient_only,
  input  logic [4:0]       row_positions,
  input  logic [4:0][2:0]  row_order,
  input  logic [4:0]       row_beats,
  input  logic [31:0]      row_residual,
  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  output logic             row_ready,
  output logic             load_valid,
  output logic             load_half,
  output logic [4:0]       load_word,
  output logic [127:0]     load_data,
  output logic             residual_valid,
  output logic             residual_half,
  output logic [31:0]      residual_data,
  input  logic             walk_busy,
  input  logic             can_emit,
  input  logic [1:0]       half_busy,
  output logic             idle,
  output logic             emit,
  output logic             desc_valid,
  output op_desc_t         desc
);

  typedef enum logic [2:0] {
    HALF_FREE,
    HALF_LOADING,
    HALF_LOADED,
    HALF_GENERATING,
    HALF_DRAINING
  } half_state_t;

  half_state_t      half_state [2];
  logic [1:0][4:0]  half_positions;
  logic [1:0]       half_gradient_only;
  logic             load_target;
  logic             generate_target;

  // row intake

  logic [4:0]      beat_count;
  logic [4:0]      beat_total;
  logic [4:0][2:0] order;
  logic [2:0]      beat_position;
  logic            intake_clk;

  assign row_ready     = half_state[load_target] == HALF_FREE;
  assign beat_position = order[beat_count[4:2]];

  assign load_valid     = beat_valid;
  assign load_half      = load_target;
  assign load_word      = {beat_position, beat_count[1:0]};
  assign load_data      = beat_data;
  assign residual_valid = row_start;
  assign residual_half  = load_target;
  assign residual_data  = row_residual;

  fls_clock_gate intake_gate (.clk(clk), .enable(row_start | beat_valid), .test_enable(scan_en), .gclk(intake_clk));

  always_ff @(posedge intake_clk) begin
    if (row_start) begin
      beat_count <= 5'd0;
      beat_total <= row_beats;
      order      <= row_order;
    end else begin
      beat_count <= beat_count + 5'd1;
    end
  end

  // op walk of one row: for each row group of a named position, the load of
  // its entries into an L register (one row group ahead), then its lower words
  // in the tiles of named positions, then the gradient words

  // row group m = 4 * tile_row + group

  typedef enum logic [1:0] {
    ASM_LOAD_FIRST,
    ASM_LOAD_NEXT,
    ASM_UPDATE,
    ASM_GRADIENT
  } asm_state_t;

  asm_state_t phase;
  asm_state_t phase_next;
  logic [2:0] tile_row;
  logic [2:0] tile_column;
  logic [3:0] col;
  logic [1:0] group;
  logic       row_first;
  logic [2:0] tile_row_next;
  logic [2:0] tile_column_next;
  logic [3:0] col_next;
  logic [1:0] group_next;
  logic       row_first_next;
  logic       generating;
  logic       finish;
  logic       begin_row;
  logic [4:0] positions;
  logic       gradient_only;
  op_desc_t   out;

  function automatic logic [2:0] next_named(input logic [4:0] mask, input logic [2:0] from);
    logic [2:0] found;
    found = 3'd7;
    for (int p = 4; p >= 0; p--) begin
      if (mask[p] && 3'(p) >= from)
        found = 3'(p);
    end
    return found;
  endfunction

  assign positions     = half_positions[generate_target];
  assign gradient_only = half_gradient_only[generate_target];
  assign generating    = half_state[generate_target] == HALF_GENERATING;
  assign begin_row     = half_state[generate_target] == HALF_LOADED && !walk_busy;

  // the row group after this one, and the one after that
  logic [2:0] next_row;
  logic [1:0] next_group;
  logic       next_exists;
  logic [2:0] after_row;
  logic       after_exists;
  logic [2:0] first_named;
  logic [3:0] col_last;

  assign first_named  = next_named(positions, 3'd0);
  assign next_row     = group == 2'd3 ? next_named(positions, tile_row + 3'd1) : tile_row;
  assign next_group   = group + 2'd1;
  assign next_exists  = next_row != 3'd7;
  assign after_row    = next_group == 2'd3 ? next_named(positions, next_row + 3'd1) : next_row;
  assign after_exists = next_exists && after_row != 3'd7;
  assign col_last     = tile_column == tile_row ? {group, 2'b11} : 4'd15;

  always_comb begin
    phase_next       = phase;
    tile_row_next    = tile_row;
    tile_column_next = tile_column;
    col_next         = col;
    group_next       = group;
    row_first_next   = row_first;
    finish           = 1'b0;
    emit             = generating && can_emit;

    out       = '0;
    out.first = row_first;
    out.half  = generate_target;
    out.m     = {tile_row, group};
    case (phase)
      ASM_LOAD_FIRST: out.kind = OP_AL;
      ASM_LOAD_NEXT: begin
        out.kind = OP_AL;
        out.m    = {next_row, next_group};
      end
      ASM_UPDATE: begin
        out.kind = OP_AS;
        out.j    = {tile_column, col};
      end
      default: begin
        out.kind = OP_AG;
        out.j    = 7'(GRADIENT);
      end
    endcase

    if (emit) begin
      row_first_next = 1'b0;
      case (phase)
        ASM_LOAD_FIRST: begin
          tile_column_next = first_named;
          col_next         = 4'd0;
          if (next_exists)
            phase_next = ASM_LOAD_NEXT;
          else
            phase_next = ASM_UPDATE;
        end
        ASM_LOAD_NEXT: begin
          phase_next = ASM_UPDATE;
        end
        ASM_UPDATE: begin
          if (col != col_last) begin
            col_next = col + 4'd1;
          end else if (tile_column != tile_row) begin
            tile_column_next = next_named(positions, tile_column + 3'd1);
            col_next         = 4'd0;
          end else if (next_exists) begin
            tile_row_next    = next_row;
            group_next       = next_group;
            tile_column_next = first_named;
            col_next         = 4'd0;
            if (after_exists)
              phase_next = ASM_LOAD_NEXT;
          end else begin
            phase_next    = ASM_GRADIENT;
            tile_row_next = first_named;
            group_next    = 2'd0;
          end
        end
        default: begin
          group_next = group + 2'd1;
          if (group == 2'd3) begin
            tile_row_next = next_named(positions, tile_row + 3'd1);
            if (!next_exists)
              finish = 1'b1;
          end
        end
      endcase
    end

    if (begin_row) begin
      tile_row_next    = first_named;
      tile_column_next = first_named;
      col_next         = 4'd0;
      group_next       = 2'd0;
      row_first_next   = 1'b1;
      if (gradient_only)
        phase_next = ASM_GRADIENT;
      else
        phase_next = ASM_LOAD_FIRST;
    end
  end

  logic walk_clk;

  fls_clock_gate walk_gate (.clk(clk), .enable(emit | begin_row), .test_enable(scan_en), .gclk(walk_clk));

  always_ff @(posedge walk_clk) begin
    tile_row       <= tile_row_next;
    tile_column    <= tile_column_next;
    col            <= col_next;
    group          <= group_next;
    phase          <= phase_next;
    row_first      <= row_first_next;
  end

  // half states

  logic [2:0] drain_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state[0]   <= HALF_FREE;
      half_state[1]   <= HALF_FREE;
      load_target     <= 1'b0;
      generate_target <= 1'b0;
      drain_wait      <= 3'd0;
    end else begin
      if (row_start)
        half_state[load_target] <= HALF_LOADING;
      if (beat_valid && beat_count == beat_total - 5'd1) begin
        half_state[load_target] <= HALF_LOADED;
        load_target             <= !load_target;
      end
      if (begin_row)
        half_state[generate_target] <= HALF_GENERATING;
      if (finish) begin
        half_state[generate_target] <= HALF_DRAINING;
        generate_target             <= !generate_target;
      end

      // Ops still on their way to the op queue are not yet seen by the half
      // flags, so a half is released only after the expand latency.
      if (finish)
        drain_wait <= 3'd5;
      else if (drain_wait != 3'd0)
        drain_wait <= drain_wait - 3'd1;
      for (int h = 0; h < 2; h++) begin
        if (half_state[h] == HALF_DRAINING && !half_busy[h] && drain_wait == 3'd0)
          half_state[h] <= HALF_FREE;
      end
    end
  end

  logic row_clk;

  fls_clock_gate row_gate (.clk(clk), .enable(row_start), .test_enable(scan_en), .gclk(row_clk));

  always_ff @(posedge row_clk) begin
    half_positions[load_target]     <= row_positions;
    half_gradient_only[load_target] <= row_gradient_only;
  end

  // descriptor register

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_valid <= 1'b0;
    else
      desc_valid <= emit;
  end

  logic desc_clk;

  fls_clock_gate desc_gate (.clk(clk), .enable(emit), .test_enable(scan_en), .gclk(desc_clk));

  always_ff @(posedge desc_clk)
    desc <= out;

  assign idle = half_state[0] != HALF_LOADING && half_state[0] != HALF_LOADED && half_state[0] != HALF_GENERATING
             && half_state[1] != HALF_LOADING && half_state[1] != HALF_LOADED && half_state[1] != HALF_GENERATING;

endmodule

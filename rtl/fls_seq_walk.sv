module fls_seq_walk
  import fls_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start_window,
  input  logic       start_factor,
  input  logic       start_prior,
  input  logic       marginalize,
  input  logic [2:0] count,
  input  logic [4:0] takes_prior,
  input  logic       can_emit,
  input  logic       pivot_valid,
  input  logic       pivot_pass,
  output logic       pivot_consume,
  output logic       busy,
  output logic       emit,
  output logic       desc_valid,
  output op_desc_t   desc
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_WINDOW,
    WALK_WINDOW_GRADIENT,
    WALK_LOAD,
    WALK_LOAD_GRADIENT,
    WALK_PIVOT,
    WALK_SCALE,
    WALK_UPDATE,
    WALK_GRADIENT,
    WALK_DIAGONAL,
    WALK_BACK,
    WALK_OUT,
    WALK_PRIOR
  } walk_state_t;

  walk_state_t state;
  walk_state_t state_next;

  // loop counters

  logic [4:0] group;
  logic [6:0] column;
  logic [6:0] step;
  logic [4:0] block;
  logic [1:0] row;
  logic [4:0] target;
  logic [9:0] word;
  logic [2:0] tile_row;
  logic [2:0] tile_column;
  logic [3:0] tile_col;
  logic [1:0] tile_group;
  logic       copy;
  logic       is_marg;

  logic [4:0] group_next;
  logic [6:0] column_next;
  logic [6:0] step_next;
  logic [4:0] block_next;
  logic [1:0] row_next;
  logic [4:0] target_next;
  logic [9:0] word_next;
  logic [2:0] tile_row_next;
  logic [2:0] tile_column_next;
  logic [3:0] tile_col_next;
  logic [1:0] tile_group_next;
  logic       copy_next;

  op_desc_t   out;

  // state activity

  function automatic logic active_state(input logic [6:0] index, input logic [2:0] keyframes);
    return ({1'b0, index[6:4]} < {1'b0, keyframes}) && index[3:0] != 4'd15;
  endfunction

  logic [6:0] last_step;
  logic [6:0] step_plus;
  logic [4:0] first_group;
  logic [6:0] update_last;

  assign last_step   = is_marg ? 7'd14 : 7'd79;
  assign step_plus   = step + 7'd1;
  assign first_group = step_plus[6:2];
  assign update_last = ({group, 2'b11} > 7'd79) ? 7'd79 : {group, 2'b11};

  // Beginning of step begin_step: a skipped step loads the next column, a
  // tested step waits for its pivot, and the last step ends the factor.

  logic [6:0]  begin_step;
  walk_state_t begin_state;
  logic [6:0]  begin_column;

  assign begin_step   = state == WALK_LOAD_GRADIENT ? column : step_plus;
  assign begin_column = begin_step + 7'd1;

  always_comb begin
    if ((begin_step > last_step || begin_step == 7'd79) && is_marg)
      begin_state = WALK_IDLE;
    else if (begin_step > last_step || begin_step == 7'd79)
      begin_state = WALK_DIAGONAL;
    else if (!active_state(begin_step, count))
      begin_state = WALK_LOAD;
    else
      begin_state = WALK_PIVOT;
  end

  // descriptor of this cycle

  always_comb begin
    out              = '0;
    emit             = 1'b0;
    pivot_consume    = 1'b0;
    state_next       = state;
    group_next       = group;
    column_next      = column;
    step_next        = step;
    block_next       = block;
    row_next         = row;
    target_next      = target;
    word_next        = word;
    tile_row_next    = tile_row;
    tile_column_next = tile_column;
    tile_col_next    = tile_col;
    tile_group_next  = tile_group;
    copy_next        = copy;

    case (state)
      WALK_WINDOW: begin
        out.kind  = OP_WS;
        out.first = tile_row == 3'd0 && tile_col == 4'd0 && tile_group == 2'd0;
        out.m     = {tile_row, tile_group};
        out.j     = {tile_column, tile_col};
        out.w     = word;
        out.mark  = takes_prior[tile_row] && takes_prior[tile_column];
        if (can_emit) begin
          emit = 1'b1;
          if (tile_row != 3'd4)
            word_next = word + 10'd1;
          if (tile_group != 2'd3) begin
            tile_group_next = tile_group + 2'd1;
          end else if (tile_col != 4'd15) begin
            tile_col_next   = tile_col + 4'd1;
            tile_group_next = tile_row == tile_column ? 2'((tile_col + 4'd1) >> 2) : 2'd0;
          end else if (tile_column != tile_row) begin
            tile_col_next    = 4'd0;
            tile_group_next  = 2'd0;
            tile_column_next = tile_column + 3'd1;
          end else if (tile_row != 3'd4) begin
            tile_col_next    = 4'd0;
            tile_group_next  = 2'd0;
            tile_column_next = 3'd0;
            tile_row_next    = tile_row + 3'd1;
          end else begin
            state_next = WALK_WINDOW_GRADIENT;
            group_next = 5'd0;
            word_next  = 10'(PRIOR_GRADIENT_BASE);
          end
        end
      end

      WALK_WINDOW_GRADIENT: begin
        out.kind = OP_WS;
        out.m    = group;
        out.j    = 7'(GRADIENT);
        out.w    = word;
        out.mark = takes_prior[group[4:2]];
        if (can_emit) begin
          emit       = 1'b1;
          word_next  = word + 10'd1;
          group_next = group + 5'd1;
          if (group == 5'd19)
            state_next = WALK_IDLE;
        end
      end

      // loads of the next column, part of the step before it
      WALK_LOAD: begin
        out.kind        = OP_LD;
        out.first       = group == column[6:2];
        out.phase_first = column == 7'd0 && group == 5'd0;
        out.m           = group;
        out.j           = column;
        out.k           = column;
        out.mark        = group == column[6:2] && active_state(column, count);
        if (can_emit) begin
          emit = 1'b1;
          if (group == 5'd19)
            state_next = WALK_LOAD_GRADIENT;
          else
            group_next = group + 5'd1;
        end
      end

      WALK_LOAD_GRADIENT: begin
        out.kind = OP_LD;
        out.m    = column[6:2];
        out.j    = 7'(GRADIENT);
        out.k    = column;
        out.mark = 1'b1;
        if (can_emit) begin
          emit        = 1'b1;
          state_next  = begin_state;
          step_next   = column;
          column_next = column + 7'd1;
          group_next  = 5'(column[6:2] + 5'(column[1:0] == 2'd3));
          if (begin_state == WALK_DIAGONAL)
            group_next = 5'd0;
        end
      end

      // The first op of a tested step is chosen from the pivot test in the
      // cycle the result arrives.
      WALK_PIVOT: begin
        out.kind       = OP_S;
        out.first      = 1'b1;
        out.wait_pivot = 1'b1;
        out.m          = first_group;
        out.k          = step;
        if (pivot_valid && can_emit) begin
          emit          = 1'b1;
          pivot_consume = 1'b1;
          group_next    = first_group;
          if (pivot_pass || (is_marg && step == last_step)) begin
            out.copy    = !pivot_pass;
            copy_next   = !pivot_pass;
            column_next = step_plus;
            if (first_group == 5'd19)
              state_next = WALK_UPDATE;
            else
              state_next = WALK_SCALE;
          end else begin
            out.kind    = OP_LD;
            out.j       = step_plus;
            out.k       = step_plus;
            out.mark    = active_state(step_plus, count);
            column_next = step_plus;
            group_next  = first_group + 5'd1;
            if (first_group == 5'd19)
              state_next = WALK_LOAD_GRADIENT;
            else
              state_next = WALK_LOAD;
          end
        end
      end

      WALK_SCALE: begin
        out.kind = OP_S;
        out.m    = group + 5'd1;
        out.k    = step;
        out.copy = copy;
        if (can_emit) begin
          emit        = 1'b1;
          column_next = step_plus;
          state_next  = WALK_UPDATE;
        end
      end

      WALK_UPDATE: begin
        out.kind       = OP_U;
        out.m          = group;
        out.j          = column;
        out.k          = step;
        out.copy       = copy;
        out.look_ahead = column == step_plus;
        out.mark       = column == step_plus && group == first_group && active_state(step_plus, count);
        out.to_prior   = is_marg && step == last_step && column >= 7'd16;
        if (can_emit) begin
          emit = 1'b1;
          if (column == update_last)
            state_next = WALK_GRADIENT;
          else
            column_next = column + 7'd1;
        end
      end

      WALK_GRADIENT: begin
        out.kind       = OP_G;
        out.m          = group;
        out.j          = 7'(GRADIENT);
        out.k          = step;
        out.copy       = copy;
        out.mark       = group == first_group && step != 7'd79;
        out.to_prior   = is_marg && step == last_step && group >= 5'd4;
        out.phase_last = is_marg && step == last_step && group == 5'd19;
        if (can_emit) begin
          emit = 1'b1;
          if (group != 5'd19) begin
            group_next  = group + 5'd1;
            column_next = step_plus;
            if (group == 5'd18)
              state_next = WALK_UPDATE;
            else
              state_next = WALK_SCALE;
          end else begin
            state_next  = begin_state;
            step_next   = step_plus;
            column_next = begin_column;
            group_next  = begin_column[6:2];
            if (begin_state == WALK_DIAGONAL)
              group_next = 5'd0;
          end
        end
      end

      WALK_DIAGONAL: begin
        out.kind  = OP_DS;
        out.first = group == 5'd0;
        out.m     = group;
        out.j     = 7'(GRADIENT);
        if (can_emit) begin
          emit       = 1'b1;
          group_next = group + 5'd1;
          if (group == 5'd19) begin
            state_next  = WALK_BACK;
            block_next  = 5'd19;
            row_next    = 2'd3;
            target_next = 5'd19;
          end
        end
      end

      WALK_BACK: begin
        out.kind = OP_BS;
        out.m    = block;
        out.j    = {2'b00, target};
        out.r    = row;
        out.mark = block == 5'd0 && row == 2'd1;
        if (can_emit) begin
          emit = 1'b1;
          if (target != 5'd0) begin
            target_next = target - 5'd1;
          end else if (block == 5'd0 && row == 2'd1) begin
            state_next = WALK_OUT;
            group_next = 5'd0;
          end else if (row != 2'd0) begin
            row_next    = row - 2'd1;
            target_next = row == 2'd1 ? block - 5'd1 : block;
          end else begin
            block_next  = block - 5'd1;
            row_next    = 2'd3;
            target_next = block - 5'd1;
          end
        end
      end

      WALK_OUT: begin
        out.kind       = OP_OUT;
        out.j          = {2'b00, group};
        out.mark       = group == 5'd19;
        out.phase_last = group == 5'd19;
        if (can_emit) begin
          emit       = 1'b1;
          group_next = group + 5'd1;
          if (group == 5'd19)
            state_next = WALK_IDLE;
        end
      end

      WALK_PRIOR: begin
        out.kind       = OP_OUT;
        out.from_prior = 1'b1;
        out.w          = word;
        out.mark       = word == 10'(PRIOR_WORDS - 1);
        if (can_emit) begin
          emit      = 1'b1;
          word_next = word + 10'd1;
          if (word == 10'(PRIOR_WORDS - 1))
            state_next = WALK_IDLE;
        end
      end

      default: begin
      end
    endcase

    // starts
    if (start_window) begin
      state_next       = WALK_WINDOW;
      tile_row_next    = 3'd0;
      tile_column_next = 3'd0;
      tile_col_next    = 4'd0;
      tile_group_next  = 2'd0;
      word_next        = 10'd0;
    end
    if (start_factor) begin
      state_next     = WALK_LOAD;
      column_next    = 7'd0;
      group_next     = 5'd0;
      step_next      = 7'd0;
      copy_next      = 1'b0;
    end
    if (start_prior) begin
      state_next = WALK_PRIOR;
      word_next  = 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
    end else begin
      state <= state_next;
    end
  end

  logic count_clk;

  fls_clock_gate count_gate (
    .clk(clk),
    .enable(emit | start_window | start_factor | start_prior | pivot_consume),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    group       <= group_next;
    column      <= column_next;
    step        <= step_next;
    block       <= block_next;
    row         <= row_next;
    target      <= target_next;
    word        <= word_next;
    tile_row    <= tile_row_next;
    tile_column <= tile_column_next;
    tile_col    <= tile_col_next;
    tile_group  <= tile_group_next;
    copy        <= copy_next;
  end

  logic mode_clk;

  fls_clock_gate mode_gate (.clk(clk), .enable(start_factor), .test_enable(scan_en), .gclk(mode_clk));

  always_ff @(posedge mode_clk)
    is_marg <= marginalize;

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

  assign busy = state != WALK_IDLE;

endmodule

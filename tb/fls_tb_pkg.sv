package fls_tb_pkg;

  // input packet types
  localparam logic [7:0] TYPE_ROW = 8'h01;
  localparam logic [7:0] TYPE_GRADIENT_ROW = 8'h02;
  localparam logic [7:0] TYPE_WINDOW_START = 8'h03;
  localparam logic [7:0] TYPE_SOLVE = 8'h04;
  localparam logic [7:0] TYPE_MARGINALIZE = 8'h05;
  localparam logic [7:0] TYPE_PRIOR_READ = 8'h06;
  localparam logic [7:0] TYPE_REGISTER_WRITE = 8'h10;
  localparam logic [7:0] TYPE_REGISTER_READ = 8'h11;

  // output packet types
  localparam logic [7:0] TYPE_INCREMENT = 8'h81;
  localparam logic [7:0] TYPE_MARGINALIZE_DONE = 8'h82;
  localparam logic [7:0] TYPE_REGISTER_VALUE = 8'h83;
  localparam logic [7:0] TYPE_PRIOR = 8'h84;
  localparam logic [7:0] TYPE_REFUSED = 8'h85;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PIVOT_FLOOR = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_IRQ = 8'h03;
  localparam logic [7:0] REG_CONFIG_DROPS = 8'h04;
  localparam logic [7:0] REG_STATE_DROPS = 8'h05;
  localparam logic [7:0] REG_FORMAT_DROPS = 8'h06;
  localparam logic [7:0] REG_CLEAR = 8'h07;
  localparam logic [7:0] REG_SLOT_MAP = 8'h08;
  localparam logic [7:0] REG_SOLVE_CYCLES = 8'h09;
  localparam logic [7:0] REG_MARG_CYCLES = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h464C_5301;
  localparam logic [31:0] IRQ_RESET = 32'h0000_0100;
  localparam logic [31:0] SLOT_MAP_RESET = 32'h0000_4688;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] NEGATIVE_ONE = 32'hBF80_0000;
  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam logic [31:0] HALF = 32'h3F00_0000;
  localparam logic [31:0] INFINITY = 32'h7F80_0000;
  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF80_0000;
  localparam logic [31:0] LARGE = 32'h7180_0000;
  localparam logic [31:0] NEGATIVE_LARGE = 32'hF180_0000;

  // Entries of the row of queue_infinite_window: +-1, +-infinity and +-2^100,
  // whose square overflows.
  localparam logic [31:0] INFINITE_ROW[15] = '{ONE, NEGATIVE_INFINITY, NEGATIVE_ONE, INFINITY, LARGE, NEGATIVE_ONE,
                                               NEGATIVE_INFINITY, ONE, NEGATIVE_LARGE, INFINITY, NEGATIVE_INFINITY, ONE,
                                               LARGE, NEGATIVE_INFINITY, NEGATIVE_ONE};

  // the product of two of those entries, rounded once
  function automatic logic [31:0] row_product(logic [31:0] first, logic [31:0] second);
    logic [30:0] magnitude;
    if (first[30:0] == INFINITY[30:0] || second[30:0] == INFINITY[30:0] ||
        first[30:0] == LARGE[30:0] && second[30:0] == LARGE[30:0]) begin
      magnitude = INFINITY[30:0];
    end else if (first[30:0] == LARGE[30:0] || second[30:0] == LARGE[30:0]) begin
      magnitude = LARGE[30:0];
    end else begin
      magnitude = ONE[30:0];
    end
    return {first[31] ^ second[31], magnitude};
  endfunction

  localparam int LANES = fls_pkg::LANES;

  // The specification's throughput limits are 28,000 and 12,000 cycles at four
  // lanes and scale as 4 / LANES.
  localparam int SOLVE_LIMIT = 28000 * 4 / LANES;
  localparam int MARG_LIMIT = 12000 * 4 / LANES;

  // beats of the output FIFO, not counting the output skid register
  localparam int OUTPUT_FIFO_BEATS = 16;

  // the short model case that follows every reset
  localparam string SHORT_CASE = "short";

  // the reset is held at least this long
  localparam int RESET_CYCLES = 8;

  // the ports keep s_axis_tready, m_axis_tvalid and irq_done low for this many
  // cycles after the sampled reset rises.
  localparam int RESET_QUIET_CYCLES = 4;

  // edges from the first edge that samples rst_n low until the ports must be
  // low: they are low while the sampled reset is low.
  localparam int RESET_ACT_EDGES = 1;

  // port count minus reported count allowed for a command with nothing queued
  // ahead of it. The path holds the input skid register, the packet check, the
  // staging write and its synchronous read with the registers beside the macro
  // pins, the sequencer's intake, the output FIFO and the output skid register,
  // about twelve registers, and the margin covers the cycle at which each
  // count starts and ends. A count ends on its phase's own event at either
  // lane count, so the allowance does not depend on LANES.
  localparam int PORT_LATENCY = 16;

  // reflected CRC-32 of IEEE 802.3, register preset to all ones, no complement
  function automatic logic [31:0] crc32_update(logic [31:0] register, logic [7:0] data);
    /* verilator no_inline_task */
    logic [31:0] next;
    next = register ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] frame_check(logic [95:0] bytes);
    /* verilator no_inline_task */
    logic [31:0] register;
    register = 32'hFFFF_FFFF;
    for (int index = 0; index < 12; index++) begin
      register = crc32_update(register, bytes[8 * index +: 8]);
    end
    return ~register;
  endfunction

  function automatic logic frame_check_passes(logic [127:0] beat);
    /* verilator no_inline_task */
    logic [31:0] register;
    register = 32'hFFFF_FFFF;
    for (int index = 0; index < 16; index++) begin
      register = crc32_update(register, beat[8 * index +: 8]);
    end
    return register == 32'hDEBB_20E3;
  endfunction

  // input beats
  function automatic logic [127:0] config_beat(logic [7:0] kind, logic [7:0] address, logic [31:0] value);
    /* verilator no_inline_task */
    logic [95:0] body;
    body = {32'h0, value, 16'h0, address, kind};
    return {frame_check(body), body};
  endfunction

  function automatic logic [127:0] write_beat(logic [7:0] address, logic [31:0] value);
    return config_beat(TYPE_REGISTER_WRITE, address, value);
  endfunction

  function automatic logic [127:0] read_beat(logic [7:0] address);
    return config_beat(TYPE_REGISTER_READ, address, 32'h0);
  endfunction

  function automatic logic [127:0] command_beat(logic [7:0] kind);
    return {120'h0, kind};
  endfunction

  function automatic logic [127:0] window_start_beat(logic [2:0] count);
    return {117'h0, count, TYPE_WINDOW_START};
  endfunction

  function automatic logic [127:0] row_header(logic [7:0] kind, logic [4:0] slots, logic [31:0] residual);
    return {64'h0, residual, 19'h0, slots, kind};
  endfunction

  // expected output beats
  function automatic logic [127:0] register_value(logic [7:0] address, logic [31:0] value, logic unmapped);
    return {64'h0, value, 15'h0, unmapped, address, TYPE_REGISTER_VALUE};
  endfunction

  function automatic logic [127:0] refused_packet(logic [7:0] kind, logic [31:0] status);
    return {64'h0, status, 16'h0, kind, TYPE_REFUSED};
  endfunction

  function automatic logic [127:0] prior_header(logic valid, logic [2:0] keyframes);
    return {116'h0, keyframes, valid, TYPE_PRIOR};
  endfunction

  function automatic logic [127:0] increment_header(logic [2:0] count, logic [14:0] slot_map, logic [31:0] cycles,
                                                    logic [31:0] status);
    return {32'h0, status, cycles, 1'b0, slot_map, 5'h0, count, TYPE_INCREMENT};
  endfunction

  function automatic logic [127:0] marginalize_done(logic [2:0] keyframes, logic [14:0] slot_map, logic [31:0] cycles,
                                                    logic [31:0] status);
    return {32'h0, status, cycles, 1'b0, slot_map, 5'h0, keyframes, TYPE_MARGINALIZE_DONE};
  endfunction

  function automatic logic [31:0] status_word(logic [1:0] state, logic prior_valid, logic pivot_flag,
                                              logic [6:0] first_failing, logic [2:0] count, logic [2:0] prior_keyframes);
    return {15'h0, prior_keyframes, count, first_failing, pivot_flag, prior_valid, state};
  endfunction

  // slot map after shifting the oldest slot to position 4
  function automatic logic [14:0] shifted_map(logic [14:0] slot_map);
    return {slot_map[2:0], slot_map[14:3]};
  endfunction

  // output packets caused by an input packet: solve, marginalize and prior read
  // of one beat, and a register read of one beat whose check passes.
  function automatic logic causes_output(logic [127:0] header, int beats);
    if (beats != 1) begin
      return 1'b0;
    end
    case (header[7:0])
      TYPE_SOLVE, TYPE_MARGINALIZE, TYPE_PRIOR_READ: return 1'b1;
      TYPE_REGISTER_READ: return frame_check_passes(header);
      default: return 1'b0;
    endcase
  endfunction

  function automatic string with_commas(longint value);
    string text;
    longint rest;
    longint group;
    rest = value < 0 ? -value : value;
    text = "";
    do begin
      group = rest % 1000;
      rest = rest / 1000;
      text = {rest > 0 ? $sformatf(",%03d", group) : $sformatf("%0d", group), text};
    end while (rest > 0);
    return value < 0 ? {"-", text} : text;
  endfunction

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic mark;
    logic [31:0] wait_packets;
    logic [31:0] command;
  } input_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [127:0] mask;
    logic [7:0] kind;
    logic last;
    logic first;
    logic predicted;
    logic [15:0] index;
    logic [31:0] command;
    logic [31:0] packet;
  } output_beat_t;

  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // the cycle count field of a result packet is compared on its own
  localparam logic [127:0] COUNT_MASK = ~{64'h0, 32'hFFFF_FFFF, 32'h0};

  // input beats queued for the source, output beats expected at the sink, and
  // the solves and marginalizations measured between them.
  class scoreboard;

    string test_name = "";
    string case_folder = "tests/cases";
    longint cycle = 0;
    int errors = 0;
    string first_error = "";
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    // streams
    input_beat_t source_queue[$];
    output_beat_t expected_queue[$];
    longint offered = 0;
    longint expected_pushed = 0;
    longint expected_done = 0;
    longint packets_pushed = 0;
    longint packets_done = 0;
    longint causes_pushed = 0;
    longint beats_received = 0;
    bit expected_opens = 1'b1;
    int expected_index = 0;
    logic [7:0] expected_kind = 8'h0;
    longint marked_taken[$];

    // the packet being queued at the input
    logic [127:0] packet_header;
    int packet_beats = 0;
    longint previous_cause = -1;

    // commands and their result packets
    int commands_pushed = 0;
    longint command_taken[int];
    longint command_previous[int];
    longint packet_command[longint];
    longint packet_first_cycle[longint];
    longint packet_last_cycle[longint];
    logic [127:0] header_seen[int];
    logic [127:0] header_expected[int];
    bit header_predicted[int];
    bit compare_counts = 1'b1;
    int solves_measured = 0;
    int margs_measured = 0;
    int latency_checked = 0;
    longint latency_smallest = -1;
    longint latency_largest = -1;
    longint solve_latency_smallest = -1;
    longint marg_latency_largest = -1;
    longint solve_reported_max = -1;
    longint marg_reported_max = -1;
    longint last_solve_reported = 0;
    longint last_marg_reported = 0;

    function void fail(string text);
      errors++;
      if (errors <= 12) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
      if (first_error == "") begin
        first_error = text;
      end
    endfunction

    // random numbers from the run's own seed
    function logic [63:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % 64'(limit));
    endfunction

    function logic [127:0] random_beat();
      return {random_word(), random_word()};
    endfunction

    function logic [31:0] random_float();
      return {random_word() [0], 8'(120 + random_below(12)), random_word() [22:0]};
    endfunction

    // random beats shaped like packets, so that the block parses and acts on some
    function logic [127:0] random_traffic_beat();
      logic [127:0] beat;
      int choice;
      beat = random_beat();
      choice = random_below(100);
      if (choice < 10) begin
        beat = window_start_beat(3'(1 + random_below(5)));
      end else if (choice < 30) begin
        beat[7:0] = TYPE_ROW;
        beat[12:8] = 5'(1 << random_below(5)) | 5'(1 << random_below(5));
      end else if (choice < 34) begin
        beat = command_beat(random_below(2) == 0 ? TYPE_SOLVE : TYPE_MARGINALIZE);
      end else if (choice < 37) begin
        beat = command_beat(TYPE_PRIOR_READ);
      end else if (choice < 45) begin
        beat = write_beat(8'(random_below(12)), random_word() [31:0]);
      end else if (choice < 50) begin
        beat = read_beat(8'(random_below(12)));
      end
      return beat;
    endfunction

    function bit busy();
      return source_queue.size() > 0 || expected_done < expected_pushed;
    endfunction

    // the source and sink are reset with the block, so whatever they still
    // hold is dropped.
    function void reset_streams();
      source_queue.delete();
      expected_queue.delete();
      expected_done = expected_pushed;
      packets_done = packets_pushed;
      expected_opens = 1'b1;
      packet_beats = 0;
      previous_cause = -1;
      last_solve_reported = 0;
      last_marg_reported = 0;
    endfunction

    // queue one input beat, with a barrier when every earlier result must be out first
    function void send(logic [127:0] data, logic last, bit barrier = 1'b0);
      input_beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.mark = 1'b0;
      beat.wait_packets = barrier ? 32'(causes_pushed) : 32'h0;
      beat.command = NONE;
      if (packet_beats == 0) begin
        packet_header = data;
      end
      packet_beats++;
      if (last) begin
        if (causes_output(packet_header, packet_beats)) begin
          if (packet_header[7:0] == TYPE_SOLVE || packet_header[7:0] == TYPE_MARGINALIZE) begin
            beat.command = 32'(commands_pushed);
            command_previous[commands_pushed] = previous_cause;
            packet_command[causes_pushed] = commands_pushed;
            commands_pushed++;
          end
          previous_cause = causes_pushed;
          causes_pushed++;
        end else begin
          previous_cause = -1;
        end
        packet_beats = 0;
      end
      source_queue.push_back(beat);
    endfunction

    function void send_packet(logic [127:0] data, bit barrier = 1'b0);
      send(data, 1'b1, barrier);
    endfunction

    function void send_row(logic [7:0] kind, logic [4:0] slots, logic [31:0] residual, int blocks);
      send(row_header(kind, slots, residual), blocks == 0);
      for (int index = 0; index < 4 * blocks; index++) begin
        send({random_float(), random_float(), random_float(), random_float()}, index == 4 * blocks - 1);
      end
    endfunction

    // queue one expected beat of the next output packet
    function void expect_beat(logic [127:0] data, logic last, logic [127:0] mask = '1, bit predicted = 1'b0);
      output_beat_t beat;
      beat.data = data;
      beat.mask = mask;
      beat.last = last;
      beat.first = expected_opens;
      if (beat.first) begin
        expected_kind = data[7:0];
      end
      beat.kind = expected_kind;
      beat.predicted = predicted;
      beat.index = 16'(beat.first ? 0 : expected_index + 1);
      beat.packet = 32'(packets_pushed);
      beat.command = packet_command.exists(packets_pushed) ? 32'(packet_command[packets_pushed]) : NONE;
      expected_index = beat.index;
      expected_opens = last;
      if (last) begin
        packets_pushed++;
      end
      expected_pushed++;
      expected_queue.push_back(beat);
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] value, bit barrier = 1'b0);
      send_packet(write_beat(address, value), barrier);
    endfunction

    function void read_register(logic [7:0] address, logic [31:0] value, bit barrier = 1'b0, logic unmapped = 1'b0);
      send_packet(read_beat(address), barrier);
      expect_beat(register_value(address, value, unmapped), 1'b1);
    endfunction

    // the count fields are left out of the comparison
    function void read_count_register(logic [7:0] address);
      read_register(address, 32'h0);
      expected_queue[$].mask[63:32] = '0;
    endfunction

    function void expect_zero_increment(logic [2:0] count, logic [14:0] slot_map, logic [31:0] status);
      expect_beat(increment_header(count, slot_map, 32'h0, status), 1'b0, COUNT_MASK);
      for (int index = 0; index < 20; index++) begin
        expect_beat('0, index == 19);
      end
    endfunction

    // global index of the first increment beat still expected
    function longint first_increment();
      foreach (expected_queue[index]) begin
        if (expected_queue[index].first && expected_queue[index].data[7:0] == TYPE_INCREMENT) begin
          return expected_done + longint'(index);
        end
      end
      return -1;
    endfunction

    // one beat a line, and a line that starts with F ends the file
    function bit read_hex(string path, int digits, ref logic [131:0] lines[$]);
      int file;
      string text;
      logic [131:0] value;
      int count;
      byte character;
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot read %s", path));
        return 1'b0;
      end
      lines.delete();
      while (!$feof(file)) begin
        text = "";
        if ($fgets(text, file) == 0) begin
          break;
        end
        value = '0;
        count = 0;
        for (int index = 0; index < text.len(); index++) begin
          character = text[index];
          if (character == "#") begin
            break;
          end
          if (character >= "0" && character <= "9") begin
            value = {value[127:0], 4'(character - "0")};
            count++;
          end else if (character >= "a" && character <= "f") begin
            value = {value[127:0], 4'(character - "a" + 10)};
            count++;
          end else if (character >= "A" && character <= "F") begin
            value = {value[127:0], 4'(character - "A" + 10)};
            count++;
          end
        end
        character = text.len() > 0 ? text[0] : 8'h0;
        if ((character == "F" || character == "f") && (count != digits || digits == 33 && value[131:128] == 4'hF)) begin
          $fclose(file);
          return 1'b1;
        end
        if (count == 0) begin
          continue;
        end
        if (count != digits) begin
          fail($sformatf("%s: line %0d has %0d hex digits, not %0d", path, lines.size() + 1, count, digits));
          $fclose(file);
          return 1'b0;
        end
        lines.push_back(value);
      end
      $fclose(file);
      fail($sformatf("%s has no final F line", path));
      return 1'b0;
    endfunction

    // queue a model case. With sync set, an ID read goes ahead of every solve
    // and marginalize, and the command waits for its value, so that nothing is
    // queued ahead of the command when it enters the block. A positive packets
    // queues the case only up to the input packet that causes its output
    // packet of that number, with the expected packets up to it.
    function bit queue_case(string name, bit sync = 1'b0, int packets = 0);
      logic [131:0] inputs[$];
      logic [131:0] outputs[$];
      logic [131:0] masks[$];
      longint synced_reads[$];
      longint first_packet;
      int output_packets;
      int beats;
      int input_beats;
      int output_beats;
      int case_packets;
      logic [127:0] data;
      if (!read_hex({case_folder, "/", name, ".in.hex"}, 33, inputs) ||
          !read_hex({case_folder, "/", name, ".out.hex"}, 33, outputs) ||
          !read_hex({case_folder, "/", name, ".mask.hex"}, 32, masks)) begin
        return 1'b0;
      end
      if (outputs.size() != masks.size()) begin
        fail($sformatf("case %s: %0d output beats but %0d masks", name, outputs.size(), masks.size()));
        return 1'b0;
      end
      output_packets = 0;
      foreach (outputs[index]) begin
        output_packets += int'(outputs[index][128]);
      end
      if (packets > output_packets) begin
        fail($sformatf("case %s has %0d output packets, not %0d", name, output_packets, packets));
        return 1'b0;
      end
      if (packets > 0) begin
        output_packets = packets;
      end

      first_packet = causes_pushed;
      beats = 0;
      input_beats = 0;
      foreach (inputs[index]) begin
        if (packets > 0 && beats == 0 && causes_pushed - first_packet - synced_reads.size() == longint'(packets)) begin
          break;
        end
        data = inputs[index][127:0];
        beats++;
        input_beats++;
        if (sync && inputs[index][128] && beats == 1 && (data[7:0] == TYPE_SOLVE || data[7:0] == TYPE_MARGINALIZE)) begin
          send_packet(read_beat(REG_ID), inputs[index][129]);
          synced_reads.push_back(causes_pushed - 1);
          send_packet(data, 1'b1);
        end else begin
          send(data, inputs[index][128], inputs[index][129]);
        end
        if (inputs[index][128]) begin
          beats = 0;
        end
      end
      if (causes_pushed - first_packet != longint'(output_packets + synced_reads.size())) begin
        fail($sformatf("case %s: the model gives %0d output packets, but its input causes %0d", name, output_packets,
                       causes_pushed - first_packet - synced_reads.size()));
        return 1'b0;
      end
      output_beats = 0;
      case_packets = 0;
      foreach (outputs[index]) begin
        if (case_packets == output_packets) begin
          break;
        end
        while (synced_reads.size() > 0 && synced_reads[0] == packets_pushed) begin
          void'(synced_reads.pop_front());
          expect_beat(register_value(REG_ID, ID_VALUE, 1'b0), 1'b1);
        end
        expect_beat(outputs[index][127:0], outputs[index][128], masks[index][127:0], 1'b1);
        output_beats++;
        case_packets += int'(outputs[index][128]);
      end
      $display("case %s: %0d input beats, %0d output beats in %0d packets", name, input_beats, output_beats, output_packets);
      return 1'b1;
    endfunction

    // One keyframe whose only row has entry 2.0 on state 0 and residual 1.0.
    // State 0 gets A = 4, g = 2 and x = 0.5 exactly, and states 1 to 14 fail
    // their zero pivots, so the first failing state is 1.
    function void queue_single_row();
      send_packet(window_start_beat(3'd1));
      send(row_header(TYPE_ROW, 5'b00001, ONE), 1'b0);
      send({96'h0, TWO}, 1'b0);
      send('0, 1'b0);
      send('0, 1'b0);
      send('0, 1'b1);
      send_packet(command_beat(TYPE_SOLVE));
      expect_beat(increment_header(3'd1, SLOT_MAP_RESET[14:0], 32'h0, status_word(2'd2, 1'b0, 1'b1, 7'd1, 3'd1, 3'd0)),
                  1'b0, COUNT_MASK);
      expect_beat({96'h0, HALF}, 1'b0);
      for (int index = 1; index < 20; index++) begin
        expect_beat('0, index == 19);
      end
    endfunction

    // Two keyframes, the first without rows, and one row on the second with
    // the entries of INFINITE_ROW and residual 1.0. Assembly gives
    // A(i, j) = v(i) v(j) and g(i) = v(i), with infinite and overflowing
    // products added to +0. Every pivot of the first keyframe is zero and fails, so
    // its last step copies the block into the prior, which the prior read
    // returns as tile (0, 0) and the first four gradient words.
    function void queue_infinite_window();
      logic [127:0] word;
      int row;
      send_packet(window_start_beat(3'd2));
      send(row_header(TYPE_ROW, 5'b00010, ONE), 1'b0);
      for (int beat = 0; beat < 4; beat++) begin
        word = '0;
        for (int entry = 0; entry < 4 && 4 * beat + entry < 15; entry++) begin
          word[32 * entry +: 32] = INFINITE_ROW[4 * beat + entry];
        end
        send(word, beat == 3);
      end
      send_packet(command_beat(TYPE_MARGINALIZE));
      expect_beat(marginalize_done(3'd1, shifted_map(SLOT_MAP_RESET[14:0]), 32'h0,
                                   status_word(2'd0, 1'b1, 1'b1, 7'd0, 3'd0, 3'd1)), 1'b1, COUNT_MASK);
      send_packet(command_beat(TYPE_PRIOR_READ));
      expect_beat(prior_header(1'b1, 3'd1), 1'b0);
      for (int column = 0; column < 16; column++) begin
        for (int group = column / 4; group < 4; group++) begin
          word = '0;
          for (int entry = 0; entry < 4; entry++) begin
            row = 4 * group + entry;
            if (row >= column && row < 15) begin
              word[32 * entry +: 32] = row_product(INFINITE_ROW[row], INFINITE_ROW[column]);
            end
          end
          expect_beat(word, 1'b0);
        end
      end
      for (int index = 40; index < 544; index++) begin
        expect_beat('0, 1'b0);
      end
      for (int group = 0; group < 16; group++) begin
        word = '0;
        for (int entry = 0; entry < 4 && group < 4 && 4 * group + entry < 15; entry++) begin
          word[32 * entry +: 32] = INFINITE_ROW[4 * group + entry];
        end
        expect_beat(word, group == 15);
      end
    endfunction

    // after a reset: a row and a solve that must be refused for the matrix
    // state, the registers at their reset values and an invalid prior, then
    // the short model case, or the single-row window where the reset is one of
    // a series. The row's header is the beat offered as the reset ends.
    function longint after_reset(bit full = 1'b1);
      send_row(TYPE_ROW, 5'b00001, ONE, 1);
      send_packet(command_beat(TYPE_SOLVE));
      expect_beat(refused_packet(TYPE_SOLVE, 32'h0), 1'b1);
      read_register(REG_STATUS, 32'h0);
      read_register(REG_STATE_DROPS, 32'd2);
      read_register(REG_FORMAT_DROPS, 32'h0);
      read_register(REG_CONFIG_DROPS, 32'h0);
      read_register(REG_PIVOT_FLOOR, 32'h0);
      read_register(REG_IRQ, IRQ_RESET);
      read_register(REG_SLOT_MAP, SLOT_MAP_RESET);
      read_register(REG_SOLVE_CYCLES, 32'h0);
      read_register(REG_MARG_CYCLES, 32'h0);
      send_packet(command_beat(TYPE_PRIOR_READ));
      expect_beat(prior_header(1'b0, 3'h0), 1'b1);
      write_register(REG_CLEAR, 32'h2);
      if (!full) begin
        queue_single_row();
      end else if (!queue_case(SHORT_CASE)) begin
        return -1;
      end
      return first_increment();
    endfunction

    // input beat taken at this cycle
    function void take_input();
      input_beat_t beat;
      beat = source_queue.pop_front();
      offered++;
      if (beat.command != NONE) begin
        command_taken[int'(beat.command)] = cycle;
      end
      if (beat.mark) begin
        marked_taken.push_back(cycle);
      end
    endfunction

    // compare one output beat with the next expected one
    function void take_output(logic [128:0] beat);
      output_beat_t expected;
      logic [127:0] data;
      logic [7:0] kind;
      data = beat[127:0];
      beats_received++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected output beat %0d: last %b data %h", beats_received - 1, beat[128], data));
        return;
      end
      expected = expected_queue.pop_front();
      expected_done++;
      if (((data ^ expected.data) & expected.mask) != '0 || beat[128] != expected.last) begin
        fail($sformatf("output mismatch in %s, packet %0d beat %0d: expected last %b data %h mask %h, got last %b data %h",
                       test_name, expected.packet, expected.index, expected.last, expected.data, expected.mask, beat[128],
                       data));
      end
      kind = expected.data[7:0];
      if (expected.first) begin
        packet_first_cycle[longint'(expected.packet)] = cycle;
        if (kind == TYPE_REGISTER_VALUE && expected.mask[63:32] != '1 && data[7:0] == TYPE_REGISTER_VALUE) begin
          check_count_register(expected, data);
        end
        if (expected.command != NONE && (kind == TYPE_INCREMENT || kind == TYPE_MARGINALIZE_DONE)) begin
          header_seen[int'(expected.command)] = data;
          header_expected[int'(expected.command)] = expected.data;
          header_predicted[int'(expected.command)] = expected.predicted;
        end
      end
      if (expected.last) begin
        packets_done++;
        packet_last_cycle[longint'(expected.packet)] = cycle;
        if (expected.command != NONE && header_seen.exists(int'(expected.command))) begin
          check_counts(int'(expected.command));
        end
      end
    endfunction

    // SOLVE_CYCLES and MARG_CYCLES read back the counts of the last result packets
    function void check_count_register(output_beat_t expected, logic [127:0] data);
      longint value;
      value = longint'(data[63:32]);
      if (data[15:8] == REG_SOLVE_CYCLES && value != last_solve_reported) begin
        fail($sformatf("SOLVE_CYCLES reads %0d, the last increment packet reported %0d", value, last_solve_reported));
      end
      if (data[15:8] == REG_MARG_CYCLES && value != last_marg_reported) begin
        fail($sformatf("MARG_CYCLES reads %0d, the last marginalize done packet reported %0d", value, last_marg_reported));
      end
      if (compare_counts && expected.predicted && data[63:32] != expected.data[63:32]) begin
        fail($sformatf("register 0x%02h reads %0d cycles, the model gives %0d", data[15:8], data[63:32],
                       expected.data[63:32]));
      end
    endfunction

    // Both counts end in the cycle in which the last beat of the result is
    // handed to the output. The increment words go from the lanes into the
    // output FIFO, while the sequencer forms the done packet, which may take
    // one cycle more.
    function void check_done_latency();
      if (solve_latency_smallest >= 0 && marg_latency_largest > solve_latency_smallest + 1) begin
        fail($sformatf("port count minus reported count is %0d cycles for a marginalize but %0d for a solve",
                       marg_latency_largest, solve_latency_smallest));
      end
    endfunction

    // the counts of one solve or marginalize against the ports and the model
    function void check_counts(int command);
      logic [127:0] header;
      string name;
      longint reported;
      longint predicted;
      longint port;
      longint previous;
      int limit;
      bit is_solve;
      header = header_seen[command];
      is_solve = header_expected[command][7:0] == TYPE_INCREMENT;
      name = is_solve ? "solve" : "marginalize";
      limit = is_solve ? SOLVE_LIMIT : MARG_LIMIT;
      reported = longint'(header[63:32]);
      predicted = longint'(header_expected[command][63:32]);
      if (!command_taken.exists(command)) begin
        fail($sformatf("%s %0d: result packet without its command at the input", name, command));
        return;
      end
      port = cycle - command_taken[command];
      if (is_solve) begin
        solves_measured++;
        last_solve_reported = reported;
        if (reported > solve_reported_max) begin
          solve_reported_max = reported;
        end
      end else begin
        margs_measured++;
        last_marg_reported = reported;
        if (reported > marg_reported_max) begin
          marg_reported_max = reported;
        end
      end
      $display("%s %0d: reported %s cycles, model %s, at the ports %s", name, command, with_commas(reported),
               header_predicted[command] ? with_commas(predicted) : "none", with_commas(port));
      if (reported > port) begin
        fail($sformatf("%s %0d: reported count %0d exceeds the port count %0d", name, command, reported, port));
      end

      // nothing queued ahead when the packet before the command had its result
      // out first, and the sink is always ready where counts are compared
      previous = command_previous[command];
      if (compare_counts && previous >= 0 && packet_last_cycle.exists(previous) &&
          packet_last_cycle[previous] <= command_taken[command]) begin
        latency_checked++;
        if (latency_smallest < 0 || port - reported < latency_smallest) begin
          latency_smallest = port - reported;
        end
        if (port - reported > latency_largest) begin
          latency_largest = port - reported;
        end
        if (port - reported > PORT_LATENCY) begin
          fail($sformatf("%s %0d: port count %0d exceeds the reported count %0d by more than %0d cycles with nothing queued ahead",
                         name, command, port, reported, PORT_LATENCY));
        end
        if (is_solve && (solve_latency_smallest < 0 || port - reported < solve_latency_smallest)) begin
          solve_latency_smallest = port - reported;
        end
        if (!is_solve && port - reported > marg_latency_largest) begin
          marg_latency_largest = port - reported;
        end
        check_done_latency();
      end

      if (compare_counts && header_predicted[command] && reported != predicted) begin
        fail($sformatf("%s %0d: reported count %s differs from the model's %s", name, command, with_commas(reported),
                       with_commas(predicted)));
      end
      if (compare_counts && reported > limit) begin
        fail($sformatf("%s %0d: reported count %s exceeds %s", name, command, with_commas(reported), with_commas(limit)));
      end
    endfunction

  endclass

endpackage

package iseo_dss_model;

  localparam int LINES     = 16384;
  localparam int FUNCTIONS = 64;
  localparam int TAG_WORDS = 4096;

  localparam int RECORD_LINE  = 1;
  localparam int RECORD_END   = 2;

  localparam int CODE_ZERO     = 0;
  localparam int CODE_REPEAT   = 1;
  localparam int CODE_BYTE     = 2;
  localparam int CODE_HALFWORD = 3;
  localparam int CODE_RAW      = 4;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    logic [63:0]  header;
    byte unsigned bytes [72];
    int           length;
    bit           last;
  } record_t;

  // word codes and records

  function automatic int word_code(logic [31:0] word, logic [31:0] previous, int index);
    if (word == 32'h0) begin
      return CODE_ZERO;
    end
    if (index > 0 && word == previous) begin
      return CODE_REPEAT;
    end
    if (word[31:7] == '0 || word[31:7] == '1) begin
      return CODE_BYTE;
    end
    if (word[31:15] == '0 || word[31:15] == '1) begin
      return CODE_HALFWORD;
    end
    return CODE_RAW;
  endfunction

  function automatic int payload_length(int code);
    case (code)
      CODE_BYTE:     return 1;
      CODE_HALFWORD: return 2;
      CODE_RAW:      return 4;
      default:       return 0;
    endcase
  endfunction

  function automatic logic [63:0] line_header(logic [13:0] address, logic [511:0] data);
    logic [63:0] header;
    logic [31:0] previous;
    header = '0;
    header[1:0] = 2'(RECORD_LINE);
    header[15:2] = address;
    previous = '0;
    for (int j = 0; j < 16; j++) begin
      header[16 + 3 * j +: 3] = 3'(word_code(data[32 * j +: 32], previous, j));
      previous = data[32 * j +: 32];
    end
    return header;
  endfunction

  function automatic byte_queue_t line_record(logic [13:0] address, logic [511:0] data);
    byte_queue_t bytes;
    logic [63:0] header;
    int          code;
    header = line_header(address, data);
    for (int i = 0; i < 8; i++) begin
      bytes.push_back(header[8 * i +: 8]);
    end
    for (int j = 0; j < 16; j++) begin
      code = int'(header[16 + 3 * j +: 3]);
      for (int i = 0; i < payload_length(code); i++) begin
        bytes.push_back(data[32 * j + 8 * i +: 8]);
      end
    end
    return bytes;
  endfunction

  // record length from its header, 0 for a header that no record may carry
  function automatic int record_length(logic [63:0] header);
    int length;
    int code;
    case (int'(header[1:0]))
      RECORD_LINE: begin
        length = 8;
        for (int j = 0; j < 16; j++) begin
          code = int'(header[16 + 3 * j +: 3]);
          if (code > CODE_RAW) begin
            return 0;
          end
          length += payload_length(code);
        end
        return length;
      end
      RECORD_END:   return 8;
      default:      return 0;
    endcase
  endfunction

  function automatic logic [63:0] end_header(int lines, int round, bit error);
    logic [63:0] header;
    header = '0;
    header[1:0] = 2'(RECORD_END);
    header[31:16] = 16'(lines);
    header[39:32] = 8'(round);
    header[40] = error;
    return header;
  endfunction

  function automatic int function_of(int address);
    return (address >> 8) & 63;
  endfunction

  // tag word number, with the bank in bits 3:0 and the word of the bank in bits 11:4
  function automatic int tag_word_of(int address);
    return (((address >> 6) & 255) << 4) | (address & 15);
  endfunction

  function automatic int word_index_of(int address);
    return (address >> 6) & 255;
  endfunction

  // dma side of the stream
  //
  // beats are cut into records by their headers. A tlast beat must end an
  // end-of-round record. A null beat (tlast with no valid byte) is an abort in
  // whatever state the parser is, and the bytes held for the round are dropped
  // so that the next beat starts a record.

  class dma_model;

    byte unsigned buffer [$];
    record_t      records [$];
    bit           discarding;
    int           aborts;
    int           broken;

    function new();
      clear();
      aborts = 0;
      broken = 0;
    endfunction

    function void clear();
      buffer.delete();
      records.delete();
      discarding = 0;
    endfunction

    function bit inside_record();
      return buffer.size() != 0;
    endfunction

    function string beat(logic [255:0] data, logic [31:0] keep, bit last);
      string   problem;
      int      count;
      int      length;
      record_t record;
      problem = "";
      count = $countones(keep);

      // abort
      if (count == 0 && last) begin
        aborts++;
        buffer.delete();
        discarding = 0;
        if (data != '0) begin
          problem = "abort beat with nonzero tdata";
        end
        return problem;
      end

      if (keep != 32'((64'd1 << count) - 1) || count == 0) begin
        problem = $sformatf("tkeep %08h is not contiguous from byte 0", keep);
      end else if (!last && count != 32) begin
        problem = $sformatf("tkeep %08h on a beat without tlast", keep);
      end
      if (discarding) begin
        if (last) begin
          discarding = 0;
          buffer.delete();
        end
        return problem;
      end
      for (int i = 0; i < count; i++) begin
        buffer.push_back(data[8 * i +: 8]);
      end

      // cut records
      while (buffer.size() >= 8) begin
        record.header = '0;
        for (int i = 0; i < 8; i++) begin
          record.header[8 * i +: 8] = buffer[i];
        end
        length = record_length(record.header);
        if (length == 0) begin
          if (problem == "") begin
            problem = $sformatf("header %016h has no valid record type or code", record.header);
          end
          buffer.delete();
          discarding = !last;
          return problem;
        end
        if (buffer.size() < length) begin
          break;
        end
        record.length = length;
        for (int i = 0; i < 72; i++) begin
          record.bytes[i] = i < length ? buffer.pop_front() : 8'h00;
        end
        record.last = last && buffer.size() == 0;
        records.push_back(record);
      end

      // a tlast inside a record is a fault, and the parser starts again after it
      if (last && buffer.size() != 0) begin
        broken++;
        buffer.delete();
        if (problem == "") begin
          problem = "tlast beat ends inside a record";
        end
      end
      return problem;
    endfunction

  endclass

  // stamps and rounds
  //
  // each line's stamp is known to be one value, or one of two neighbours
  // (stamp or stamp + 1) after a write that met the scan at a time the
  // ports cannot resolve. Writes inside a round's scan window are held
  // per line until the end-of-round record, where the observed requests
  // settle them. A write is early when the scan cannot yet have reached
  // its word six cycles later, so it must go out in the running round.

  class stamp_model;

    byte unsigned generation [FUNCTIONS];
    byte unsigned stamp      [LINES];
    bit           either     [LINES];
    bit           requested  [LINES];
    bit           write_open [LINES];
    bit           write_late [LINES];
    bit           write_early [LINES];
    bit           word_read  [TAG_WORDS];

    bit           running;
    logic [63:0]  mask;
    logic [63:0]  full;
    int           round_number;
    int           round_lines;

    bit           pending;
    logic [63:0]  pending_mask;
    logic [63:0]  pending_full;

    // functions whose first round since the core reset is still to come, and those that the
    // running round took from it
    logic [63:0]  full_pending;
    logic [63:0]  full_taken;

    function new();
      reset_core();
    endfunction

    function void clear_round_marks();
      for (int a = 0; a < LINES; a++) begin
        requested[a] = 0;
        write_open[a] = 0;
        write_late[a] = 0;
        write_early[a] = 0;
      end
      for (int w = 0; w < TAG_WORDS; w++) begin
        word_read[w] = 0;
      end
    endfunction

    function void reset_core();
      for (int f = 0; f < FUNCTIONS; f++) begin
        generation[f] = 0;
      end
      for (int a = 0; a < LINES; a++) begin
        stamp[a] = 0;
        either[a] = 0;
      end
      clear_round_marks();
      running = 0;
      mask = '0;
      full = '0;
      round_number = 0;
      round_lines = 0;
      pending = 0;
      pending_mask = '0;
      pending_full = '0;
      full_pending = '1;
      full_taken = '0;
    endfunction

    function bit selected(int address);
      return running && mask[function_of(address)];
    endfunction

    function bit may_hold(int address, byte unsigned value);
      return stamp[address] == value || (either[address] && 8'(stamp[address] + 1) == value);
    endfunction

    function bit must_hold(int address, byte unsigned value);
      return !either[address] && stamp[address] == value;
    endfunction

    // a START that the core will take, at once or when the running round has ended
    function void round_start(logic [63:0] new_mask, logic [63:0] new_full);
      if (running) begin
        pending = 1;
        pending_mask = new_mask;
        pending_full = new_full;
        return;
      end
      running = 1;
      mask = new_mask;
      full_taken = full_pending & new_mask;
      full = new_full | full_taken;
      full_pending = full_pending & ~new_mask;
      round_number++;
      round_lines = 0;
      for (int f = 0; f < FUNCTIONS; f++) begin
        if (mask[f]) begin
          generation[f]++;
        end
      end
      clear_round_marks();
    endfunction

    // the latest START never reached the core, so nothing was requested in it
    function void round_cancel();
      int f;
      if (pending) begin
        pending = 0;
        return;
      end
      if (!running) begin
        return;
      end
      for (int a = 0; a < LINES; a++) begin
        f = function_of(a);
        if (mask[f] && (write_open[a] || write_late[a] || write_early[a])) begin
          stamp[a] = generation[f];
          either[a] = 0;
        end
      end
      for (int i = 0; i < FUNCTIONS; i++) begin
        if (mask[i]) begin
          generation[i]--;
        end
      end
      full_pending = full_pending | full_taken;
      running = 0;
      round_number--;
    endfunction

    // an update that the core accepted
    function void update(int address, bit early);
      int f;
      f = function_of(address);
      if (selected(address)) begin
        if (word_read[tag_word_of(address)]) begin
          write_late[address] = 1;
        end else if (early) begin
          write_early[address] = 1;
        end else begin
          write_open[address] = 1;
        end
      end else begin
        stamp[address] = 8'(generation[f] + 1);
        either[address] = 0;
      end
    endfunction

    // an update that the core may or may not have taken, outside any round
    function void update_unsure(int address);
      int f;
      f = function_of(address);
      if (stamp[address] != 8'(generation[f] + 1)) begin
        stamp[address] = generation[f];
        either[address] = 1;
      end
    endfunction

    // a request transferred in the running round, returning what is wrong with it
    function string request(int address);
      int f;
      f = function_of(address);
      if (!running) begin
        return $sformatf("line %04h requested with no round running", address);
      end
      if (!mask[f]) begin
        return $sformatf("line %04h requested but function %0d is not in the mask", address, f);
      end
      if (requested[address]) begin
        return $sformatf("line %04h requested twice in round %0d", address, round_number);
      end
      requested[address] = 1;
      word_read[tag_word_of(address)] = 1;
      round_lines++;
      if (!full[f] && !write_open[address] && !write_early[address] && !may_hold(address, generation[f])) begin
        return $sformatf("line %04h requested in round %0d but its stamp %0d%s is not generation %0d",
                         address, round_number, stamp[address], either[address] ? "+" : "",
                         generation[f]);
      end
      return "";
    endfunction

    // settles the round's stamps and returns the first few lost lines
    function void round_end(ref string lost[$]);
      int           f;
      byte unsigned g;
      bit           required;
      lost.delete();
      for (int a = 0; a < LINES; a++) begin
        f = function_of(a);
        if (!mask[f]) begin
          continue;
        end
        g = generation[f];
        required = full[f] || must_hold(a, g) || write_early[a];
        if (required && !requested[a] && lost.size() < 8) begin
          lost.push_back($sformatf("line %04h not sent in round %0d (stamp %0d%s, generation %0d, full %0d, early write %0d)",
                                   a, round_number, stamp[a], either[a] ? "+" : "", g, full[f], write_early[a]));
        end
        if (write_late[a]) begin
          stamp[a] = 8'(g + 1);
          either[a] = 0;
        end else if (write_open[a]) begin
          stamp[a] = requested[a] ? g : 8'(g + 1);
          either[a] = requested[a];
        end else if (write_early[a]) begin
          stamp[a] = g;
          either[a] = 0;
        end else if (!full[f] && either[a] && may_hold(a, g)) begin
          if (requested[a]) begin
            stamp[a] = g;
          end else if (stamp[a] == g) begin
            stamp[a] = 8'(g + 1);
          end
          either[a] = 0;
        end
      end
      running = 0;
      if (pending) begin
        pending = 0;
        round_start(pending_mask, pending_full);
      end
    endfunction

  endclass

endpackage

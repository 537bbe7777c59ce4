module iseo_reset_runs;
  import iseo_dss_model::*;

  localparam int HIGH = 0;
  localparam int RANDOM = 1;
  localparam int LOW = 4;

  localparam int DATA_ZERO = 0;
  localparam int DATA_RAW = 1;
  localparam int DATA_MIXED = 2;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MASK_LO = 12'h008;
  localparam logic [11:0] ROUND_INFO = 12'h018;
  localparam logic [11:0] RET_ERRORS = 12'h01c;

  // registers hold their reset values after an APB reset
  function void registers_reset();
    iseo_dss_tb.steps.written_mask = '0;
    iseo_dss_tb.steps.written_full = '0;
    iseo_dss_tb.steps.configured = 1;
  endfunction

  task automatic wait_inside_record(input longint beats);
    int waited;
    waited = 0;
    while ((iseo_dss_tb.board.beats_total < beats || !iseo_dss_tb.board.dma.inside_record()) && waited < 20000) begin
      @(negedge iseo_dss_tb.core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      iseo_dss_tb.steps.fail("the stream never stopped inside a record");
    end
  endtask

  task automatic clear_aborted();
    logic [31:0] value;
    iseo_dss_tb.steps.read(STATUS, value);
    iseo_dss_tb.steps.write(STATUS, 32'h4);
    iseo_dss_tb.steps.read(STATUS, value);
  endtask

  // a running round may or may not survive an APB reset, and the first refresh tells which
  task automatic settle_after_apb_reset(input int rounds_before);
    logic [31:0] value;
    registers_reset();
    iseo_dss_tb.steps.apb_cycles(32);
    iseo_dss_tb.steps.read(STATUS, value);
    if (iseo_dss_tb.board.model.running) begin
      iseo_dss_tb.steps.wait_rounds(rounds_before + 1, 40000);
    end
    iseo_dss_tb.steps.wait_not_busy();
  endtask

  // a round cut by a core reset, then lines written after the clear in a round without full bits
  task automatic scan_then_reset(input int cycles);
    int          address;
    bit          accepted;
    logic [31:0] value;

    iseo_dss_tb.steps.update_traffic(0, '0, 64);
    iseo_dss_tb.steps.environment(HIGH, LOW, 10, 20, DATA_MIXED);
    for (int k = 0; k < 8; k++) begin
      iseo_dss_tb.updates.send((20 << 8) | $urandom_range(255));
    end
    iseo_dss_tb.steps.wait_directed();
    iseo_dss_tb.steps.start(64'h30_0000, '0, accepted);
    iseo_dss_tb.steps.core_cycles(cycles);
    iseo_dss_tb.core_reset(40.0);
    iseo_dss_tb.steps.first_cycle_accesses(1);
    iseo_dss_tb.steps.wait_clear();
    clear_aborted();
    iseo_dss_tb.steps.read(ROUND_INFO, value);
    for (int f = 20; f < 22; f++) begin
      for (int word = 0; word < 4; word++) begin
        for (int bank = 0; bank < 16; bank++) begin
          address = (f << 8) | (word << 6) | ($urandom_range(3) << 4) | bank;
          iseo_dss_tb.updates.send(address);
        end
      end
    end
    iseo_dss_tb.steps.wait_directed();
    iseo_dss_tb.steps.round(64'h30_0000, '0, 20000);
    iseo_dss_tb.steps.round(64'h30_0000, '0, 20000);
  endtask

  // core reset alone
  task automatic core_reset_run();
    bit          accepted;
    int          target;
    logic [31:0] value;

    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_RAW);
    iseo_dss_tb.steps.power_up(50.0, 50.0);
    iseo_dss_tb.steps.update_traffic(30, '1, 64);

    // mid-record with tready high, then an access on every port in the first cycle
    iseo_dss_tb.steps.start(64'hf, 64'hf, accepted);
    wait_inside_record(iseo_dss_tb.board.beats_total + 100);
    iseo_dss_tb.core_reset(60.0);
    iseo_dss_tb.steps.first_cycle_accesses(1);
    iseo_dss_tb.steps.wait_clear();
    clear_aborted();

    // mid-record with tready low through the reset and after it
    iseo_dss_tb.steps.start(64'hf, 64'hf, accepted);
    wait_inside_record(iseo_dss_tb.board.beats_total + 100);
    iseo_dss_tb.dma.pattern.mode = LOW;
    iseo_dss_tb.steps.core_cycles(20);
    iseo_dss_tb.core_reset(60.0);
    iseo_dss_tb.steps.first_cycle_accesses(0);
    iseo_dss_tb.steps.core_cycles(30);
    iseo_dss_tb.dma.pattern.mode = HIGH;
    iseo_dss_tb.steps.wait_clear();
    clear_aborted();

    // thirty-two reads outstanding across a minimum core reset, their returns spread over the clear
    iseo_dss_tb.steps.environment(HIGH, HIGH, 150, 168, DATA_MIXED);
    iseo_dss_tb.steps.start(64'hff, 64'hff, accepted);
    iseo_dss_tb.steps.wait_all_outstanding();
    iseo_dss_tb.core_reset(40.0);
    iseo_dss_tb.steps.first_cycle_accesses(1);
    iseo_dss_tb.steps.wait_clear();
    if (iseo_dss_tb.memory.pending_tag.size() != 0) begin
      iseo_dss_tb.steps.fail("bench fault: returns of reads issued before the reset still due after the clear");
    end
    iseo_dss_tb.steps.read(RET_ERRORS, value);
    clear_aborted();
    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_MIXED);
    iseo_dss_tb.steps.round(64'hff, 64'hff, 20000);

    // returns with unknown tags during a round and between rounds
    iseo_dss_tb.steps.environment(HIGH, HIGH, 20, 40, DATA_MIXED);
    target = iseo_dss_tb.board.rounds_ended + 1;
    iseo_dss_tb.steps.start(64'h1, 64'h1, accepted);
    iseo_dss_tb.steps.wait_requests(iseo_dss_tb.board.requests_total + 20, 2000);
    iseo_dss_tb.memory.unknown_returns = 3;
    iseo_dss_tb.steps.wait_rounds(target, 20000);
    iseo_dss_tb.steps.wait_not_busy();
    iseo_dss_tb.memory.unknown_returns = 1;
    iseo_dss_tb.steps.apb_cycles(40);
    iseo_dss_tb.steps.read(RET_ERRORS, value);
    if (value != 32'd4) begin
      iseo_dss_tb.steps.fail($sformatf("RET_ERRORS reads %0d after four dropped returns", value));
    end
    iseo_dss_tb.steps.round(64'h2, 64'h2, 20000);

    // core reset in the middle of the scan and after it, then written lines in a round without full bits
    scan_then_reset(150);
    scan_then_reset(1500);

    // core reset with no round running, and a START taken during the tag clear
    iseo_dss_tb.steps.configure(64'h10, 64'h10);
    iseo_dss_tb.core_reset(40.0);
    iseo_dss_tb.steps.first_cycle_accesses(1);
    iseo_dss_tb.steps.apb_cycles(2);
    target = iseo_dss_tb.board.rounds_ended + 1;
    iseo_dss_tb.steps.start(64'h10, 64'h10, accepted);
    if (iseo_dss_tb.board.live()) begin
      iseo_dss_tb.steps.fail("bench fault: the START came after the tag clear");
    end
    iseo_dss_tb.steps.read(STATUS, value);
    iseo_dss_tb.steps.wait_rounds(target, 20000);
    iseo_dss_tb.steps.wait_not_busy();
    iseo_dss_tb.steps.read(STATUS, value);

    // a long core reset shows CLEARING and refuses START
    fork
      iseo_dss_tb.core_reset(1000.0);
    join_none
    iseo_dss_tb.steps.apb_cycles(50);
    iseo_dss_tb.steps.read(STATUS, value);
    iseo_dss_tb.steps.start(64'h1, 64'h1, accepted);
    if (accepted) begin
      iseo_dss_tb.steps.fail("START accepted during a core reset");
    end
    while (!iseo_dss_tb.core_rst_n) begin
      @(negedge iseo_dss_tb.core_clk);
    end
    iseo_dss_tb.steps.wait_clear();
    iseo_dss_tb.steps.round(64'h1, 64'h1, 20000);
    iseo_dss_tb.steps.read(ROUND_INFO, value);
  endtask

  // apb reset alone
  task automatic apb_reset_run();
    bit          accepted;
    int          target;
    logic [31:0] value;

    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 40, DATA_MIXED);
    iseo_dss_tb.steps.power_up(50.0, 50.0);
    iseo_dss_tb.steps.update_traffic(30, '1, 64);

    // in the middle of a long round, with select and enable held up inside the reset
    target = iseo_dss_tb.board.rounds_ended + 1;
    iseo_dss_tb.steps.start(64'hff, 64'hff, accepted);
    iseo_dss_tb.steps.wait_requests(iseo_dss_tb.board.requests_total + 500, 4000);
    fork
      iseo_dss_tb.apb_reset(60.0);
      begin
        #15.0;
        iseo_dss_tb.apb.hold(STATUS, 1);
      end
    join
    registers_reset();
    iseo_dss_tb.steps.read(MASK_LO, value);
    iseo_dss_tb.steps.apb_cycles(35);
    iseo_dss_tb.steps.read(STATUS, value);
    iseo_dss_tb.steps.wait_rounds(target, 40000);
    iseo_dss_tb.steps.wait_not_busy();
    iseo_dss_tb.steps.read(ROUND_INFO, value);

    // start soon after an APB reset, taken by the core when the running round ends
    target = iseo_dss_tb.board.rounds_ended + 1;
    iseo_dss_tb.steps.start(64'hff, 64'hff, accepted);
    iseo_dss_tb.steps.wait_requests(iseo_dss_tb.board.requests_total + 300, 4000);
    iseo_dss_tb.apb_reset(40.0);
    registers_reset();
    iseo_dss_tb.steps.start(64'h100, 64'h100, accepted);
    $display("%t NOTE START %0s right after the APB reset", $realtime, accepted ? "accepted" : "refused");
    iseo_dss_tb.steps.wait_rounds(target + int'(accepted), 40000);
    iseo_dss_tb.steps.wait_not_busy();
    iseo_dss_tb.steps.read(ROUND_INFO, value);

    // APB reset while idle
    iseo_dss_tb.apb_reset(40.0);
    registers_reset();
    iseo_dss_tb.steps.read(STATUS, value);
    iseo_dss_tb.steps.apb_cycles(32);
    for (int offset = 0; offset < 8; offset++) begin
      iseo_dss_tb.steps.read(12'(offset << 2), value);
    end
    iseo_dss_tb.steps.round(64'h3, '0, 20000);
  endtask

  // resets at their minimum length
  task automatic minimum_resets();
    bit          accepted;
    int          earlier_rounds;
    int          kind;
    logic [31:0] value;

    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_ZERO);
    iseo_dss_tb.steps.power_up(40.0, 40.0);

    // core reset at each point of a START transfer
    for (int offset = 0; offset < 17; offset++) begin
      iseo_dss_tb.steps.start(64'h1, 64'h1, accepted);
      #(offset * 5.0 + $urandom_range(400) / 100.0);
      iseo_dss_tb.core_reset(40.0);
      iseo_dss_tb.steps.first_cycle_accesses(1);
      iseo_dss_tb.steps.wait_clear();
      clear_aborted();
      iseo_dss_tb.steps.core_cycles(300);
    end

    // APB reset at each point of a START transfer
    for (int offset = 0; offset < 17; offset++) begin
      earlier_rounds = iseo_dss_tb.board.rounds_ended;
      iseo_dss_tb.steps.start(64'h2, 64'h2, accepted);
      #(offset * 5.0 + $urandom_range(400) / 100.0);
      iseo_dss_tb.apb_reset(40.0);
      settle_after_apb_reset(earlier_rounds);
    end
    $display("%t NOTE %0d of 17 STARTs met by an APB reset did not reach the core", $realtime,
             iseo_dss_tb.registers.starts_lost);

    // both together, released in either order
    for (int offset = 0; offset < 9; offset++) begin
      iseo_dss_tb.steps.start(64'h4, 64'h4, accepted);
      #(offset * 10.0 + $urandom_range(900) / 100.0);
      iseo_dss_tb.both_reset(40.0, $urandom_range(1));
      registers_reset();
      iseo_dss_tb.steps.wait_clear();
      iseo_dss_tb.steps.read(STATUS, value);
      iseo_dss_tb.steps.core_cycles(300);
    end

    // at random points of traffic
    iseo_dss_tb.steps.environment(RANDOM, RANDOM, 5, 100, DATA_MIXED);
    iseo_dss_tb.memory.pattern.percent = 80;
    iseo_dss_tb.dma.pattern.percent = 80;
    iseo_dss_tb.steps.update_traffic(40, '1, 64);
    for (int i = 0; i < 9; i++) begin
      earlier_rounds = iseo_dss_tb.board.rounds_ended;
      iseo_dss_tb.steps.start({$urandom, $urandom}, 64'(1) << i, accepted);
      iseo_dss_tb.steps.core_cycles($urandom_range(600, 20));
      kind = i % 3;
      case (kind)
        0: iseo_dss_tb.core_reset(40.0);
        1: iseo_dss_tb.apb_reset(40.0);
        default: iseo_dss_tb.both_reset(40.0, $urandom_range(1));
      endcase
      if (kind == 1) begin
        settle_after_apb_reset(earlier_rounds);
      end else begin
        if (kind == 2) begin
          registers_reset();
        end
        iseo_dss_tb.steps.wait_clear();
        clear_aborted();
      end
    end
  endtask

  // lines written before a core reset
  int          dirty_lines [$];

  function automatic void write_dirty(input logic [63:0] functions, input int count);
    int address;
    dirty_lines.delete();
    for (int f = 0; f < 64; f++) begin
      if (!functions[f]) begin
        continue;
      end
      for (int k = 0; k < count; k++) begin
        address = (f << 8) | $urandom_range(255);
        dirty_lines.push_back(address);
        iseo_dss_tb.updates.send(address);
      end
    end
  endfunction

  // read right after the round, while the model still holds its requests
  function automatic void check_dirty_sent(input logic [63:0] functions);
    foreach (dirty_lines[i]) begin
      if (functions[function_of(dirty_lines[i])] && !iseo_dss_tb.board.model.requested[dirty_lines[i]]) begin
        iseo_dss_tb.steps.fail($sformatf("line %04h written before the core reset was not sent in the first round of function %0d after it",
                                         dirty_lines[i], function_of(dirty_lines[i])));
      end
    end
  endfunction

  task automatic quiet_after_clear(input int cycles);
    longint requests;
    requests = iseo_dss_tb.board.requests_total;
    iseo_dss_tb.steps.core_cycles(cycles);
    if (iseo_dss_tb.board.requests_total != requests || iseo_dss_tb.rdreq_valid) begin
      iseo_dss_tb.steps.fail("a read was requested after the core reset with no START written since");
    end
  endtask

  // a core reset inside the START handshake, and STARTs written during the reset and the clear
  task automatic reset_start();
    bit          accepted;
    int          target;
    int          dropped;
    int          running;
    longint      requests;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] value;

    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_ZERO);
    iseo_dss_tb.steps.power_up(50.0, 50.0);
    iseo_dss_tb.steps.round(64'hf0, 64'hf0, 20000);

    // The CTRL write starts one apb_clk cycle after the call and is accepted 25 ns later. The
    // reset falls from that acceptance to 75 ns after it, past the registers seeing the core's
    // acknowledge. The START is abandoned wherever the reset falls, and each function's first
    // round after the reset sends all its lines.
    running = 0;
    for (int offset = 0; offset < 26; offset++) begin
      first = offset % 2 == 0 ? 64'h30 : 64'hc0;
      second = first ^ 64'hf0;
      write_dirty(64'hf0, 6);
      iseo_dss_tb.steps.wait_directed();
      iseo_dss_tb.steps.configure(first, '0);
      requests = iseo_dss_tb.board.requests_total;
      @(negedge iseo_dss_tb.apb_clk);
      fork
        begin
          #(35.0 + offset * 3.0 + $urandom_range(300) / 100.0);
          iseo_dss_tb.core_reset(40.0);
        end
      join_none
      iseo_dss_tb.steps.start(first, '0, accepted);
      #100.0;
      while (!iseo_dss_tb.core_rst_n) begin
        @(negedge iseo_dss_tb.core_clk);
      end
      if (iseo_dss_tb.board.requests_total != requests) begin
        running++;
      end
      iseo_dss_tb.steps.wait_clear();
      quiet_after_clear(60);
      clear_aborted();
      iseo_dss_tb.steps.round(first, '0, 20000);
      check_dirty_sent(first);
      iseo_dss_tb.steps.round(first & 64'h50, '0, 20000);
      iseo_dss_tb.steps.round(second, '0, 20000);
      check_dirty_sent(second);
    end
    $display("%t NOTE %0d of 26 core resets met a round that had already requested reads", $realtime, running);

    // A START written just before the core reset falls may be accepted before the registers see
    // the reset. It is dropped, so no round runs after the clear. A START once they see it is refused.
    write_dirty(64'hf0, 6);
    iseo_dss_tb.steps.wait_directed();
    iseo_dss_tb.steps.configure(64'h30, '0);
    dropped = 0;
    for (int lead = 5; lead <= 35; lead += 5) begin
      fork
        begin
          #(lead * 1.0);
          iseo_dss_tb.core_reset(400.0);
        end
      join_none
      iseo_dss_tb.steps.start(64'h30, '0, accepted);
      if (accepted && !iseo_dss_tb.core_rst_n) begin
        dropped++;
      end
      iseo_dss_tb.steps.apb_cycles(6);
      iseo_dss_tb.steps.start(64'h30, '0, accepted);
      if (accepted) begin
        iseo_dss_tb.steps.fail("START accepted while the registers see the core reset");
      end
      while (!iseo_dss_tb.core_rst_n) begin
        @(negedge iseo_dss_tb.core_clk);
      end
      iseo_dss_tb.steps.wait_clear();
      quiet_after_clear(100);
      clear_aborted();
    end
    $display("%t NOTE %0d of 7 STARTs were accepted after the core reset fell and then dropped", $realtime, dropped);
    if (dropped == 0) begin
      iseo_dss_tb.steps.fail("bench fault: no START was accepted between the fall of the core reset and the registers seeing it");
    end

    // START in the tag clear, taken when the clear ends
    iseo_dss_tb.core_reset(40.0);
    iseo_dss_tb.steps.apb_cycles(3);
    target = iseo_dss_tb.board.rounds_ended + 1;
    iseo_dss_tb.steps.start(64'h30, '0, accepted);
    if (!accepted || iseo_dss_tb.board.live()) begin
      iseo_dss_tb.steps.fail("bench fault: the START did not fall in the tag clear");
    end
    iseo_dss_tb.steps.read(STATUS, value);
    iseo_dss_tb.steps.wait_rounds(target, 20000);
    iseo_dss_tb.steps.wait_not_busy();
    check_dirty_sent(64'h30);
    clear_aborted();
    iseo_dss_tb.steps.round(64'hc0, '0, 20000);
    check_dirty_sent(64'hc0);
    iseo_dss_tb.steps.round(64'hf0, '0, 20000);
  endtask

  // a dma that sees only the beats, never the reset
  dma_model    stream_parser;
  bit          parse_stream = 0;
  longint      parsed_records = 0;

  initial begin
    stream_parser = new();
  end

  // Beats are taken only while core_rst_n is high. Before the first reset reaches the port
  // registers their state is unknown, and a netlist started from random values can show a
  // valid beat there.
  always @(posedge iseo_dss_tb.core_clk) begin
    string   problem;
    record_t record;
    if (parse_stream && iseo_dss_tb.core_rst_n && iseo_dss_tb.rec_tvalid && iseo_dss_tb.rec_tready) begin
      problem = stream_parser.beat(iseo_dss_tb.rec_tdata, iseo_dss_tb.rec_tkeep, iseo_dss_tb.rec_tlast);
      if (problem != "") begin
        iseo_dss_tb.steps.fail($sformatf("dma that sees no reset: %0s", problem));
      end
      while (stream_parser.records.size() != 0) begin
        record = stream_parser.records.pop_front();
        parsed_records++;
        if (!(int'(record.header[1:0]) == RECORD_LINE && !record.last) &&
            !(int'(record.header[1:0]) == RECORD_END && record.last)) begin
          iseo_dss_tb.steps.fail($sformatf("dma that sees no reset: record %016h%0s", record.header,
                                           record.last ? " ends a tlast beat" : ""));
        end
      end
    end
  end

  // rec_tready is high for exactly one sampling edge
  task automatic step_beat();
    iseo_dss_tb.dma.pattern.mode = HIGH;
    @(negedge iseo_dss_tb.core_clk);
    iseo_dss_tb.dma.pattern.mode = LOW;
    @(negedge iseo_dss_tb.core_clk);
  endtask

  // state of the dma after the beats it has taken: 0 inside a split end-of-round header, 1 inside
  // a split line header, 2 inside a line payload, 3 between two line records
  function automatic bit parser_in(input int state, input longint round_beats);
    int size;
    size = iseo_dss_tb.board.dma.buffer.size();
    case (state)
      0:       return size > 0 && size < 8 && iseo_dss_tb.board.dma.buffer[0][1:0] == 2'(RECORD_END);
      1:       return size > 0 && size < 8 && iseo_dss_tb.board.dma.buffer[0][1:0] == 2'(RECORD_LINE);
      2:       return size >= 8;
      default: return size == 0 && round_beats > 0;
    endcase
  endfunction

  // The stream is let through one beat at a time until the dma is in the wanted state, then the
  // core is reset with the next beat waiting. The first beat after the reset must be the null
  // abort beat, and a dma that never saw the reset must find the next record after it.
  task automatic abort_beat();
    string       states [4] = '{"inside a split end-of-round header", "inside a split line header",
                                "inside a line payload", "between two records"};
    bit          accepted;
    bit          found;
    int          target;
    int          resets;
    longint      beats;
    logic [63:0] functions;

    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_MIXED);
    parse_stream = 1;
    iseo_dss_tb.steps.power_up(50.0, 50.0);
    resets = 1;
    iseo_dss_tb.steps.round(64'hf00, 64'hf00, 20000);

    for (int scenario = 0; scenario < 8; scenario++) begin
      found = 0;
      for (int attempt = 0; attempt < 40 && !found; attempt++) begin
        functions = 64'h100 << (attempt % 4);
        write_dirty(functions, $urandom_range(12, 2));
        iseo_dss_tb.steps.wait_directed();
        iseo_dss_tb.dma.pattern.mode = LOW;
        target = iseo_dss_tb.board.rounds_ended + 1;
        iseo_dss_tb.steps.start(functions, '0, accepted);
        beats = iseo_dss_tb.board.beats_total;
        @(negedge iseo_dss_tb.core_clk);
        while (iseo_dss_tb.board.rounds_ended < target && !found) begin
          if (parser_in(scenario % 4, iseo_dss_tb.board.beats_total - beats)) begin
            found = 1;
          end else begin
            step_beat();
          end
        end
        if (!found) begin
          iseo_dss_tb.dma.pattern.mode = HIGH;
          iseo_dss_tb.steps.wait_not_busy();
        end
      end
      if (!found) begin
        iseo_dss_tb.steps.fail($sformatf("bench fault: the stream never stopped with the dma %0s", states[scenario % 4]));
        continue;
      end
      $display("%t NOTE core reset with the dma %0s (%0d bytes held)", $realtime, states[scenario % 4],
               iseo_dss_tb.board.dma.buffer.size());

      // the second pass keeps rec_tready low through the reset and 30 cycles after it
      iseo_dss_tb.steps.core_cycles($urandom_range(8));
      iseo_dss_tb.core_reset(40.0);
      resets++;
      iseo_dss_tb.steps.first_cycle_accesses(scenario < 4);
      if (scenario >= 4) begin
        iseo_dss_tb.steps.core_cycles(30);
        iseo_dss_tb.dma.pattern.mode = HIGH;
      end
      iseo_dss_tb.steps.wait_clear();
      clear_aborted();
      iseo_dss_tb.steps.round(64'hf00, 64'hf00, 20000);
    end

    iseo_dss_tb.steps.round(64'hf00, '0, 20000);
    if (stream_parser.aborts != resets || parsed_records != iseo_dss_tb.board.records_total) begin
      iseo_dss_tb.steps.fail($sformatf("the dma that sees no reset found %0d aborts and %0d records; %0d core resets and %0d records were sent",
                                       stream_parser.aborts, parsed_records, resets, iseo_dss_tb.board.records_total));
    end
    parse_stream = 0;
  endtask

endmodule

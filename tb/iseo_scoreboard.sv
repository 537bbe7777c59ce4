module iseo_scoreboard (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [3:0]   upd_valid,
  input logic [55:0]  upd_addr,
  input logic         rdreq_valid,
  input logic         rdreq_ready,
  input logic [13:0]  rdreq_addr,
  input logic [4:0]   rdreq_tag,
  input logic         rdret_valid,
  input logic [4:0]   rdret_tag,
  input logic [511:0] rdret_data,
  input logic         rec_tvalid,
  input logic         rec_tready,
  input logic [255:0] rec_tdata,
  input logic [31:0]  rec_tkeep,
  input logic         rec_tlast
);
  import iseo_dss_model::*;

  // cycles for a reset edge to pass the two-stage synchronizer and act
  localparam int GRACE = 6;
  localparam int CLEAR = 256;
  localparam int CLEAR_SLACK = 12;
  localparam int ABORT_DEADLINE = 6;

  typedef enum int {BEFORE, GRACE_WINDOW, IN_RESET, IN_CLEAR, CLEAR_END, LIVE} phase_t;

  stamp_model model;
  dma_model   dma;

  int          errors = 0;
  longint      cycle = 0;
  phase_t      phase = BEFORE;

  bit          pin_low = 0;
  bit          reset_seen = 0;
  longint      fall_cycle = 0;
  longint      release_cycle = 0;
  bit          expect_abort = 0;
  bit          abort_presented = 0;

  bit          outstanding [32];
  logic [13:0] outstanding_address [32];
  longint      outstanding_since [32];
  int          outstanding_count = 0;
  int          outstanding_peak = 0;

  bit          request_waiting = 0;
  logic [13:0] waiting_address = '0;
  logic [4:0]  waiting_tag = '0;

  bit          beat_waiting = 0;
  logic [255:0] waiting_data = '0;
  logic [31:0] waiting_keep = '0;
  logic        waiting_last = 0;

  logic [13:0] expected_address [$];
  logic [511:0] expected_data [$];

  // running round
  int          tracked_round = -1;
  longint      scan_floor = 0;
  bit          round_requested = 0;
  int          round_error = 0;
  int          round_records = 0;
  longint      first_request [TAG_WORDS];

  // unknown returns met with no read outstanding or waiting, judged at the end of the round
  // against its last genuine return
  longint      last_genuine = -1;
  longint      loose_cycle [$];
  bit          loose_requested [$];

  // finished rounds
  int          rounds_ended = 0;
  int          rounds_flagged = 0;
  bit          info_valid = 0;
  int          info_lines = 0;
  int          info_round = 0;
  bit          previous_info_valid = 0;
  int          previous_info_lines = 0;
  int          previous_info_round = 0;
  realtime     info_time = 0;

  // dropped returns since the core reset, a range because some fall where the clear ends
  int          ret_errors_low = 0;
  int          ret_errors_high = 0;
  realtime     ret_errors_time [$];
  int          ret_errors_low_log [$];
  int          ret_errors_high_log [$];

  // counters for the runs
  longint      requests_total = 0;
  longint      beats_total = 0;
  longint      returns_total = 0;
  longint      returns_ignored = 0;
  longint      records_total = 0;
  longint      updates_total = 0;
  longint      updates_dropped = 0;
  longint      updates_early = 0;
  longint      last_update [4];
  longint      last_request_cycle = 0;
  longint      last_beat_cycle = 0;
  bit          request_now = 0;
  bit          beat_now = 0;
  longint      stream_idle = 0;

  initial begin
    model = new();
    dma = new();
    for (int t = 0; t < 32; t++) begin
      outstanding[t] = 0;
      outstanding_address[t] = '0;
      outstanding_since[t] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      last_update[n] = -10;
    end
    for (int w = 0; w < TAG_WORDS; w++) begin
      first_request[w] = -1;
    end
  end

  function void fail(string message);
    errors++;
    $display("%t BENCH ERROR %s", $realtime, message);
  endfunction

  function void log_ret_errors();
    ret_errors_time.push_back($realtime);
    ret_errors_low_log.push_back(ret_errors_low);
    ret_errors_high_log.push_back(ret_errors_high);
    if (ret_errors_time.size() > 64) begin
      void'(ret_errors_time.pop_front());
      void'(ret_errors_low_log.pop_front());
      void'(ret_errors_high_log.pop_front());
    end
  endfunction

  // every round the model starts gets fresh bookkeeping
  function void note_round_start();
    if (!model.running || model.round_number == tracked_round) begin
      return;
    end
    tracked_round = model.round_number;
    scan_floor = cycle;
    if (phase != LIVE && cycle < release_cycle + CLEAR) begin
      scan_floor = release_cycle + CLEAR;
    end
    round_requested = 0;
    round_error = 0;
    round_records = 0;
    last_genuine = -1;
    loose_cycle.delete();
    loose_requested.delete();
    for (int w = 0; w < TAG_WORDS; w++) begin
      first_request[w] = -1;
    end
  endfunction

  // called by the register monitor when a START is accepted
  function void start_accepted(logic [63:0] mask, logic [63:0] full);
    model.round_start(mask, full);
    note_round_start();
  endfunction

  function void start_cancelled();
    model.round_cancel();
    tracked_round = model.round_number;
  endfunction

  function void core_reset_acts();
    model.reset_core();
    dma.clear();
    expected_address.delete();
    expected_data.delete();
    for (int t = 0; t < 32; t++) begin
      outstanding[t] = 0;
    end
    outstanding_count = 0;
    request_waiting = 0;
    beat_waiting = 0;
    tracked_round = -1;
    round_error = 0;
    last_genuine = -1;
    loose_cycle.delete();
    loose_requested.delete();
    info_valid = 0;
    previous_info_valid = 0;
    ret_errors_low = 0;
    ret_errors_high = 0;
    log_ret_errors();
    expect_abort = 1;
    abort_presented = 0;
  endfunction

  function phase_t phase_now();
    if (!reset_seen) begin
      return BEFORE;
    end
    if (pin_low) begin
      return cycle - fall_cycle < GRACE ? GRACE_WINDOW : IN_RESET;
    end
    if (cycle - release_cycle < CLEAR) begin
      return IN_CLEAR;
    end
    if (cycle - release_cycle < CLEAR + CLEAR_SLACK) begin
      return CLEAR_END;
    end
    return LIVE;
  endfunction

  function bit live();
    return phase == LIVE;
  endfunction

  // returns

  task automatic check_return();
    if (!rdret_valid) begin
      return;
    end
    returns_total++;
    if (phase == BEFORE || phase == GRACE_WINDOW || phase == IN_RESET || phase == IN_CLEAR) begin
      returns_ignored++;
      return;
    end
    if (outstanding[rdret_tag]) begin
      expected_address.push_back(outstanding_address[rdret_tag]);
      expected_data.push_back(rdret_data);
      outstanding[rdret_tag] = 0;
      outstanding_count--;
      last_genuine = cycle;
      return;
    end
    if (ret_errors_high < 65535) begin
      ret_errors_high++;
    end
    if (phase == LIVE && ret_errors_low < 65535) begin
      ret_errors_low++;
    end
    log_ret_errors();
    if (model.running) begin
      if (phase == LIVE && (outstanding_count > 0 || rdreq_valid)) begin
        round_error = 1;
      end else if (phase == LIVE) begin
        loose_cycle.push_back(cycle);
        loose_requested.push_back(round_requested);
      end else if (round_error == 0) begin
        round_error = 2;
      end
    end
  endtask

  // 1 when the round must be flagged, 0 when it must not, 2 when the ports cannot tell
  function int expected_flag();
    int expected;
    expected = round_error;
    foreach (loose_cycle[i]) begin
      if (expected == 1) begin
        break;
      end
      // after the last genuine return the flag depends on when the scan ended, which the
      // ports do not show
      if (last_genuine >= 0 && loose_cycle[i] > last_genuine) begin
        expected = 2;
        continue;
      end
      if (last_genuine >= 0 && loose_requested[i]) begin
        expected = 1;
      end else begin
        expected = 2;
      end
    end
    return expected;
  endfunction

  // requests

  task automatic check_request();
    string problem;
    if (phase == BEFORE || phase == GRACE_WINDOW) begin
      request_waiting = 0;
      return;
    end
    if (phase == IN_RESET || phase == IN_CLEAR) begin
      if (rdreq_valid) begin
        fail($sformatf("rdreq_valid high %0s (%0d cycles after the reset edge)",
                       phase == IN_RESET ? "during the core reset" : "during the tag clear",
                       phase == IN_RESET ? cycle - fall_cycle : cycle - release_cycle));
      end
      request_waiting = 0;
      return;
    end
    if (request_waiting && (!rdreq_valid || rdreq_addr != waiting_address || rdreq_tag != waiting_tag)) begin
      fail($sformatf("request %04h tag %0d withdrawn or changed before its transfer (now valid %0d, %04h tag %0d)",
                     waiting_address, waiting_tag, rdreq_valid, rdreq_addr, rdreq_tag));
    end
    request_waiting = rdreq_valid && !rdreq_ready;
    waiting_address = rdreq_addr;
    waiting_tag = rdreq_tag;
    if (!(rdreq_valid && rdreq_ready)) begin
      return;
    end
    request_now = 1;
    requests_total++;
    last_request_cycle = cycle;
    if (outstanding[rdreq_tag]) begin
      fail($sformatf("tag %0d reused for %04h while outstanding for %04h since cycle %0d",
                     rdreq_tag, rdreq_addr, outstanding_address[rdreq_tag], outstanding_since[rdreq_tag]));
    end else begin
      outstanding_count++;
    end
    outstanding[rdreq_tag] = 1;
    outstanding_address[rdreq_tag] = rdreq_addr;
    outstanding_since[rdreq_tag] = cycle;
    if (outstanding_count > outstanding_peak) begin
      outstanding_peak = outstanding_count;
    end
    problem = model.request(int'(rdreq_addr));
    if (problem != "") begin
      fail(problem);
    end
    round_requested = 1;
    if (first_request[tag_word_of(int'(rdreq_addr))] < 0) begin
      first_request[tag_word_of(int'(rdreq_addr))] = cycle;
    end
  endtask

  // updates

  task automatic check_updates();
    int  address;
    bit  early;
    for (int n = 0; n < 4; n++) begin
      if (!upd_valid[n]) begin
        continue;
      end
      address = int'(upd_addr[14 * n +: 14]);
      if (((address >> 2) & 3) != n) begin
        fail($sformatf("bench fault: lane %0d carries %04h of bank %0d", n, address, address & 15));
      end
      if (last_update[n] == cycle - 1) begin
        fail($sformatf("bench fault: lane %0d updates in two cycles in a row", n));
      end
      last_update[n] = cycle;
      updates_total++;
      case (phase)
        LIVE: begin
          early = model.selected(address) && cycle + 6 <= scan_floor + word_index_of(address);
          if (early) begin
            updates_early++;
          end
          model.update(address, early);
        end
        CLEAR_END: model.update_unsure(address);
        default:   updates_dropped++;
      endcase
    end
  endtask

  // stream

  function void check_line_record(record_t record);
    byte_queue_t expected;
    logic [13:0] address;
    logic [511:0] data;
    round_records++;
    if (record.last) begin
      fail($sformatf("tlast on line record %04h, which ends no round", record.header[15:2]));
    end
    if (expected_address.size() == 0) begin
      fail($sformatf("line record %016h with no return waiting for it", record.header));
      return;
    end
    address = expected_address.pop_front();
    data = expected_data.pop_front();
    expected = line_record(address, data);
    if (record.length != expected.size()) begin
      fail($sformatf("line record for %04h is %0d bytes (header %016h), expected %0d (header %016h)",
                     address, record.length, record.header, expected.size(), line_header(address, data)));
      return;
    end
    for (int i = 0; i < record.length; i++) begin
      if (record.bytes[i] != expected[i]) begin
        fail($sformatf("line record for %04h differs at byte %0d: %02h, expected %02h (header %016h, expected %016h)",
                       address, i, record.bytes[i], expected[i], record.header, line_header(address, data)));
        return;
      end
    end
  endfunction

  function void check_end_record(record_t record);
    string lost[$];
    int    lines;
    int    round;
    int    expected;
    bit    flag;
    lines = int'(record.header[31:16]);
    round = int'(record.header[39:32]);
    flag = record.header[40];
    if (!record.last) begin
      fail("end-of-round record is not the last record of a tlast beat");
    end
    if (record.header[15:2] != 0 || record.header[63:41] != 0) begin
      fail($sformatf("end-of-round record %016h has nonzero reserved bits", record.header));
    end
    if (!model.running) begin
      fail($sformatf("end-of-round record %016h with no round started", record.header));
      return;
    end
    if (lines != model.round_lines || lines != round_records) begin
      fail($sformatf("end-of-round record of round %0d counts %0d lines; %0d were requested and %0d line records sent",
                     model.round_number, lines, model.round_lines, round_records));
    end
    if (round != (model.round_number & 255)) begin
      fail($sformatf("end-of-round record carries round %0d, expected %0d", round, model.round_number & 255));
    end
    expected = expected_flag();
    if (expected == 1 && flag) begin
      rounds_flagged++;
    end
    if (expected != 2 && flag != expected[0]) begin
      fail($sformatf("end-of-round record of round %0d has error flag %0d, expected %0d (last genuine return in cycle %0d, %0d unknown returns with no read outstanding%0s)",
                     model.round_number, flag, expected, last_genuine, loose_cycle.size(),
                     loose_cycle.size() != 0 ? $sformatf(", first in cycle %0d", loose_cycle[0]) : ""));
    end
    if (expected_address.size() != 0) begin
      fail($sformatf("end-of-round record of round %0d while %0d returned lines were not sent",
                     model.round_number, expected_address.size()));
    end
    if (outstanding_count != 0) begin
      fail($sformatf("end-of-round record of round %0d with %0d reads outstanding", model.round_number, outstanding_count));
    end
    previous_info_valid = info_valid;
    previous_info_lines = info_lines;
    previous_info_round = info_round;
    info_valid = 1;
    info_lines = lines;
    info_round = round;
    info_time = $realtime;
    model.round_end(lost);
    foreach (lost[i]) begin
      fail(lost[i]);
    end
    rounds_ended++;
    note_round_start();
  endfunction

  task automatic check_stream();
    string   problem;
    int      aborts_before;
    record_t record;
    if (phase == BEFORE || phase == GRACE_WINDOW) begin
      beat_waiting = 0;
      return;
    end
    if (phase == IN_RESET) begin
      if (rec_tvalid) begin
        fail($sformatf("rec_tvalid high during the core reset (%0d cycles after its edge)", cycle - fall_cycle));
      end
      beat_waiting = 0;
      return;
    end
    if (beat_waiting && (!rec_tvalid || rec_tdata != waiting_data || rec_tkeep != waiting_keep || rec_tlast != waiting_last)) begin
      fail("stream beat withdrawn or changed before its transfer");
    end
    if (phase == LIVE && !rec_tvalid) begin
      stream_idle++;
    end
    beat_waiting = rec_tvalid && !rec_tready;
    waiting_data = rec_tdata;
    waiting_keep = rec_tkeep;
    waiting_last = rec_tlast;
    if (expect_abort && rec_tvalid) begin
      abort_presented = 1;
    end
    if (expect_abort && !abort_presented && cycle - release_cycle > ABORT_DEADLINE) begin
      fail($sformatf("abort record not presented %0d cycles after the core reset ended", ABORT_DEADLINE));
      abort_presented = 1;
    end
    if (!(rec_tvalid && rec_tready)) begin
      return;
    end
    beat_now = 1;
    beats_total++;
    last_beat_cycle = cycle;
    if (expect_abort) begin
      if (rec_tdata != '0 || rec_tkeep != '0 || !rec_tlast) begin
        fail($sformatf("first beat after the core reset is %016h keep %08h last %0d, not the null abort beat",
                       rec_tdata[63:0], rec_tkeep, rec_tlast));
      end
      expect_abort = 0;
      return;
    end
    aborts_before = dma.aborts;
    problem = dma.beat(rec_tdata, rec_tkeep, rec_tlast);
    if (problem != "") begin
      fail(problem);
    end
    if (dma.aborts != aborts_before) begin
      fail("abort beat with no core reset");
    end
    while (dma.records.size() != 0) begin
      record = dma.records.pop_front();
      records_total++;
      case (int'(record.header[1:0]))
        RECORD_LINE: check_line_record(record);
        RECORD_END:  check_end_record(record);
        default:     fail($sformatf("record %016h of type %0d in a round", record.header, record.header[1:0]));
      endcase
    end
  endtask

  // ports are taken in a fixed order, so that a return frees its tag before a request of the
  // same edge takes it, and a request marks its word read before an update of the same edge
  always @(posedge core_clk) begin
    cycle++;
    request_now = 0;
    beat_now = 0;
    if (!core_rst_n && !pin_low) begin
      pin_low = 1;
      reset_seen = 1;
      fall_cycle = cycle;
      core_reset_acts();
    end else if (core_rst_n && pin_low) begin
      pin_low = 0;
      release_cycle = cycle;
    end
    phase = phase_now();
    check_return();
    check_request();
    check_updates();
    check_stream();
  end

endmodule

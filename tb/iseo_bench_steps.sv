module iseo_bench_steps (
  input logic core_clk,
  input logic apb_clk
);
  import iseo_dss_model::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MASK_LO = 12'h008;
  localparam logic [11:0] MASK_HI = 12'h00c;
  localparam logic [11:0] FULL_LO = 12'h010;
  localparam logic [11:0] FULL_HI = 12'h014;
  localparam logic [11:0] ROUND_INFO = 12'h018;
  localparam logic [11:0] RET_ERRORS = 12'h01c;

  localparam int HIGH = 0;
  localparam int RANDOM = 1;
  localparam int PULSE = 2;
  localparam int BURST = 3;
  localparam int LOW = 4;

  localparam int DATA_ZERO = 0;
  localparam int DATA_RAW = 1;
  localparam int DATA_MIXED = 2;

  int          errors = 0;
  logic [63:0] written_mask = '0;
  logic [63:0] written_full = '0;
  bit          configured = 0;

  function void fail(string message);
    errors++;
    $display("%t BENCH ERROR %s", $realtime, message);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // registers

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error);
    bit done;
    iseo_dss_tb.apb.access(write, address, data, rdata, error, done);
    if (!done) begin
      error = 1;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    access(1, address, data, rdata, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    access(0, address, '0, data, error);
  endtask

  task automatic configure(input logic [63:0] mask, input logic [63:0] full);
    if (!configured || mask[31:0] != written_mask[31:0]) write(MASK_LO, mask[31:0]);
    if (!configured || mask[63:32] != written_mask[63:32]) write(MASK_HI, mask[63:32]);
    if (!configured || full[31:0] != written_full[31:0]) write(FULL_LO, full[31:0]);
    if (!configured || full[63:32] != written_full[63:32]) write(FULL_HI, full[63:32]);
    written_mask = mask;
    written_full = full;
    configured = 1;
  endtask

  // the register monitor judges whether the START had to be taken
  task automatic start(input logic [63:0] mask, input logic [63:0] full, output bit accepted);
    logic [31:0] rdata;
    bit          error;
    configure(mask, full);
    access(1, CTRL, 32'h1, rdata, error);
    accepted = !error;
  endtask

  task automatic wait_rounds(input int target, input int limit_cycles);
    int waited;
    waited = 0;
    while (iseo_dss_tb.board.rounds_ended < target && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (iseo_dss_tb.board.rounds_ended < target) begin
      fail($sformatf("round %0d did not end within %0d cycles (%0d requests, %0d reads outstanding)",
                     iseo_dss_tb.board.model.round_number, limit_cycles,
                     iseo_dss_tb.board.model.round_lines, iseo_dss_tb.board.outstanding_count));
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int i = 0; i < 24; i++) begin
      read(STATUS, status);
      if (!status[0]) begin
        return;
      end
    end
    fail("STATUS.BUSY still set long after the end-of-round record");
  endtask

  task automatic round(input logic [63:0] mask, input logic [63:0] full, input int limit_cycles);
    bit accepted;
    int target;
    target = iseo_dss_tb.board.rounds_ended + 1;
    start(mask, full, accepted);
    if (!accepted) begin
      fail("START refused while idle");
      return;
    end
    wait_rounds(target, limit_cycles);
    wait_not_busy();
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    while (!iseo_dss_tb.board.live()) begin
      @(negedge core_clk);
    end
    for (int i = 0; i < 24; i++) begin
      read(STATUS, status);
      if (!status[1]) begin
        return;
      end
    end
    fail("STATUS.CLEARING still set long after the tag clear");
  endtask

  task automatic wait_requests(input longint count, input int limit_cycles);
    int waited;
    waited = 0;
    while (iseo_dss_tb.board.requests_total < count && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // a full tag table before a reset, so that returns of all 32 reads meet the clear
  task automatic wait_all_outstanding();
    int waited;
    waited = 0;
    while (iseo_dss_tb.board.outstanding_count < 32 && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (iseo_dss_tb.board.outstanding_count < 32) begin
      fail($sformatf("only %0d reads outstanding before the reset", iseo_dss_tb.board.outstanding_count));
    end
  endtask

  task automatic wait_beats(input longint count, input int limit_cycles);
    int waited;
    waited = 0;
    while (iseo_dss_tb.board.beats_total < count && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_directed();
    while (!iseo_dss_tb.updates.directed_empty()) begin
      @(negedge core_clk);
    end
    core_cycles(2);
  endtask

  function void environment(input int ready_mode, input int tready_mode, input int latency_min,
                            input int latency_max, input int data_mode);
    iseo_dss_tb.memory.pattern.mode = ready_mode;
    iseo_dss_tb.dma.pattern.mode = tready_mode;
    iseo_dss_tb.memory.latency_min = latency_min;
    iseo_dss_tb.memory.latency_max = latency_max;
    iseo_dss_tb.memory.data_mode = data_mode;
  endfunction

  function void update_traffic(input int rate, input logic [63:0] functions, input int hot_lines);
    iseo_dss_tb.updates.rate_percent = rate;
    iseo_dss_tb.updates.functions = functions;
    iseo_dss_tb.updates.hot_lines = hot_lines;
  endfunction

  // both resets are low from time 0, and a later test of the same run pulls them low again
  task automatic power_up(input realtime core_length, input realtime apb_length);
    if (iseo_dss_tb.core_rst_n || iseo_dss_tb.apb_rst_n) begin
      @(negedge core_clk);
      #0.1;
      iseo_dss_tb.core_rst_n = 1'b0;
      iseo_dss_tb.apb_rst_n = 1'b0;
      written_mask = '0;
      written_full = '0;
      configured = 1;
    end
    fork
      begin
        #(core_length);
        @(negedge core_clk);
        #0.1 iseo_dss_tb.core_rst_n = 1'b1;
      end
      begin
        #(apb_length);
        @(negedge apb_clk);
        #0.1 iseo_dss_tb.apb_rst_n = 1'b1;
      end
    join
    wait_clear();
  endtask

  // an access on every port in the first cycle after a core reset ends
  task automatic first_cycle_accesses(input bit stream_ready);
    logic [31:0] status;
    for (int n = 0; n < 4; n++) begin
      iseo_dss_tb.updates.send((($urandom_range(255)) << 6) | ($urandom_range(3) << 4) | (n << 2) | $urandom_range(3));
    end
    iseo_dss_tb.memory.unknown_returns = 1;
    iseo_dss_tb.memory.pattern.mode = HIGH;
    if (stream_ready) begin
      iseo_dss_tb.dma.pattern.mode = HIGH;
    end
    read(STATUS, status);
  endtask

  // every run ends idle, with the registers read once more
  task automatic finish();
    logic [31:0] value;
    int          waited;
    update_traffic(0, '0, 64);
    iseo_dss_tb.memory.pattern.mode = HIGH;
    iseo_dss_tb.dma.pattern.mode = HIGH;
    waited = 0;
    while ((iseo_dss_tb.board.model.running || iseo_dss_tb.board.outstanding_count != 0 ||
            iseo_dss_tb.memory.pending_tag.size() != 0) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("the block did not come to rest at the end of the run");
    end
    apb_cycles(40);
    read(STATUS, value);
    read(ROUND_INFO, value);
    read(RET_ERRORS, value);
  endtask

endmodule

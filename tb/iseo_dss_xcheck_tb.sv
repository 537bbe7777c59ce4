`timescale 1ns / 1ps

module iseo_dss_xcheck_tb;

  // cycles for a reset edge to pass the synchronizer and act
  localparam integer GRACE = 6;
  localparam integer RETURN_DELAY = 24;

  reg          core_clk = 1'b0;
  reg          apb_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          apb_rst_n = 1'b0;
  reg  [3:0]   upd_valid = 4'h0;
  reg  [55:0]  upd_addr = 56'h0;
  reg          rdreq_ready = 1'b0;
  reg          rdret_valid = 1'b0;
  reg  [4:0]   rdret_tag = 5'h0;
  reg  [511:0] rdret_data = 512'h0;
  reg          rec_tready = 1'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'h0;
  reg  [31:0]  apb_pwdata = 32'h0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_core_in = 16'h0;
  reg          scan_apb_in = 1'b0;

  wire         rdreq_valid;
  wire [13:0]  rdreq_addr;
  wire [4:0]   rdreq_tag;
  wire         rec_tvalid;
  wire [255:0] rec_tdata;
  wire [31:0]  rec_tkeep;
  wire         rec_tlast;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_core_out;
  wire         scan_apb_out;

  iseo_dss dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .upd_valid     (upd_valid),
    .upd_addr      (upd_addr),
    .rdreq_valid   (rdreq_valid),
    .rdreq_ready   (rdreq_ready),
    .rdreq_addr    (rdreq_addr),
    .rdreq_tag     (rdreq_tag),
    .rdret_valid   (rdret_valid),
    .rdret_tag     (rdret_tag),
    .rdret_data    (rdret_data),
    .rec_tvalid    (rec_tvalid),
    .rec_tready    (rec_tready),
    .rec_tdata     (rec_tdata),
    .rec_tkeep     (rec_tkeep),
    .rec_tlast     (rec_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_core_in  (scan_core_in),
    .scan_core_out (scan_core_out),
    .scan_apb_in   (scan_apb_in),
    .scan_apb_out  (scan_apb_out)
  );

  // clocks
  always begin
    #0.454 core_clk = 1'b1;
    #0.455 core_clk = 1'b0;
  end

  always begin
    #5.0 apb_clk = 1'b1;
    #5.0 apb_clk = 1'b0;
  end

  integer errors = 0;
  integer core_cycle = 0;
  integer core_reset_cycle = 0;
  integer apb_cycle = 0;
  integer apb_reset_cycle = 0;
  integer ends_of_round = 0;
  integer beats = 0;
  integer requests = 0;
  integer wait_count = 0;
  integer chain_unknown = 0;
  integer i;
  integer k;
  integer m;

  // In a final netlist each chain output is the last flop of its chain, which may be a data
  // register without reset, so +stitched_chains counts its unknown cycles instead of failing.
  reg          stitched_chains = 1'b0;

  initial begin
    stitched_chains = $test$plusargs("stitched_chains");
  end

  reg          return_valid [0:RETURN_DELAY - 1];
  reg  [4:0]   return_tag [0:RETURN_DELAY - 1];

  initial begin
    for (i = 0; i < RETURN_DELAY; i = i + 1) begin
      return_valid[i] = 1'b0;
      return_tag[i] = 5'h0;
    end
  end

  task report(input [8 * 64 - 1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("%0.3f ns XCHECK ERROR %0s unknown", $realtime, what);
      end
    end
  endtask

  // core side, judged from the edge at which the reset has acted
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!core_rst_n && core_reset_cycle == 0) begin
      core_reset_cycle = core_cycle;
    end
    if (core_reset_cycle != 0 && core_cycle - core_reset_cycle >= GRACE) begin
      if (^{rdreq_valid, rec_tvalid} === 1'bx) report("rdreq_valid or rec_tvalid");
      if (rec_tvalid !== 1'b0 && ^{rec_tlast, rec_tkeep} === 1'bx) report("rec_tlast or rec_tkeep");
      if (^scan_core_out === 1'bx) begin
        if (stitched_chains) chain_unknown = chain_unknown + 1;
        else report("scan_core_out");
      end
      if (rdreq_valid === 1'b1 && ^{rdreq_addr, rdreq_tag} === 1'bx) report("rdreq_addr or rdreq_tag");
      if (rec_tvalid === 1'b1) begin
        for (k = 0; k < 32; k = k + 1) begin
          if (rec_tkeep[k] === 1'b1 && ^rec_tdata[8 * k +: 8] === 1'bx) report("rec_tdata byte under tkeep");
        end
      end
    end
  end

  // apb side
  always @(posedge apb_clk) begin
    apb_cycle = apb_cycle + 1;
    if (!apb_rst_n && apb_reset_cycle == 0) begin
      apb_reset_cycle = apb_cycle;
    end
    if (apb_reset_cycle != 0 && apb_cycle - apb_reset_cycle >= GRACE) begin
      if (^{apb_pready, apb_pslverr} === 1'bx) report("apb_pready or apb_pslverr");
      if (^scan_apb_out === 1'bx) begin
        if (stitched_chains) chain_unknown = chain_unknown + 1;
        else report("scan_apb_out");
      end
      if (apb_pready === 1'b1 && !apb_pwrite && ^apb_prdata === 1'bx) report("apb_prdata");
    end
  end

  // read returns after a fixed delay, tready mostly high, updates on every lane
  always @(posedge core_clk) begin
    if (rdreq_valid === 1'b1 && rdreq_ready) begin
      requests = requests + 1;
    end
    if (rec_tvalid === 1'b1 && rec_tready) begin
      beats = beats + 1;
      if (rec_tlast === 1'b1 && rec_tdata[1:0] !== 2'd3) begin
        ends_of_round = ends_of_round + 1;
      end
    end
    for (m = RETURN_DELAY - 1; m > 0; m = m - 1) begin
      return_valid[m] <= return_valid[m - 1];
      return_tag[m] <= return_tag[m - 1];
    end
    return_valid[0] <= rdreq_valid === 1'b1 && rdreq_ready;
    return_tag[0] <= rdreq_tag;
  end

  always @(negedge core_clk) begin
    rdret_valid = return_valid[RETURN_DELAY - 1];
    rdret_tag = return_tag[RETURN_DELAY - 1];
    rdret_data = {16{$random}};
    rdreq_ready = (core_cycle % 5) != 3;
    rec_tready = (core_cycle % 7) != 2;
    upd_valid = 4'h0;
    upd_addr = {$random, $random};
    if (core_cycle % 2 == 0) begin
      upd_valid[(core_cycle / 2) % 4] = 1'b1;
      upd_addr[14 * ((core_cycle / 2) % 4) + 2 +: 2] = (core_cycle / 2) % 4;
    end
  end

  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      wait_count = 0;
      while (apb_pready !== 1'b1 && wait_count < 20) begin
        @(negedge apb_clk);
        wait_count = wait_count + 1;
      end
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task apb_read(input [11:0] address);
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      wait_count = 0;
      while (apb_pready !== 1'b1 && wait_count < 20) begin
        @(negedge apb_clk);
        wait_count = wait_count + 1;
      end
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // a full round of two functions, a core reset inside the next one, an APB reset, then idle
  initial begin
    #60.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #400.0;
    apb_write(12'h008, 32'h3);
    apb_write(12'h010, 32'h3);
    apb_write(12'h000, 32'h1);
    #2500.0;
    apb_write(12'h000, 32'h1);
    #400.0;
    core_rst_n = 1'b0;
    #45.0;
    core_rst_n = 1'b1;
    #400.0;
    apb_rst_n = 1'b0;
    #45.0;
    apb_rst_n = 1'b1;
    #400.0;
    apb_read(12'h004);
    apb_read(12'h01c);
    #200.0;
    $display("%0.3f ns XCHECK %0d requests, %0d beats, %0d ends of round, %0d unknown values",
             $realtime, requests, beats, ends_of_round, errors);
    if (stitched_chains) begin
      $display("XCHECK %0d cycles with an unknown chain output, not judged", chain_unknown);
    end
    if (errors == 0 && ends_of_round > 0 && requests > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

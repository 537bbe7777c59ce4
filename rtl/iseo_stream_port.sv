module iseo_stream_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         landing_valid,
  input  logic [255:0] landing_data,
  input  logic         landing_end,
  input  logic [31:0]  end_keep,
  output logic         second_free,
  output logic         third_free,

  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [255:0] rec_tdata,
  output logic [31:0]  rec_tkeep,
  output logic         rec_tlast,

  output logic         eor_sent
);

  // oldest beat in the port register, then second, then third
  logic         port_valid;
  logic         port_end;
  logic         second_valid;
  logic [255:0] second_data;
  logic         second_end;
  logic         third_valid;
  logic [255:0] third_data;
  logic         third_end;

  // rec_tready drives the pop and the port load enables directly
  logic       pop;
  logic [1:0] port_count;
  logic [1:0] count_next;

  assign pop         = port_valid & rec_tready;
  assign port_count  = {1'b0, port_valid} + {1'b0, second_valid} + {1'b0, third_valid};
  assign count_next  = port_count - {1'b0, pop} + {1'b0, landing_valid};
  assign second_free = ~second_valid;
  assign third_free  = ~third_valid;

  // port register
  // the reset loads the abort beat with port_valid set and rec_tvalid is
  // masked by the reset, so the beat is presented in the first cycle after it
  logic         port_load;
  logic         port_clk;
  logic [255:0] port_source;
  logic         port_source_end;

  assign port_load       = pop | ~port_valid;
  assign port_source     = ({256{second_valid}} & second_data) | ({256{~second_valid}} & landing_data);
  assign port_source_end = second_valid ? second_end : landing_end;

  iseo_clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((port_load & (second_valid | landing_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      rec_tdata <= '0;
      rec_tkeep <= '0;
      rec_tlast <= 1'b1;
      port_end  <= 1'b0;
    end else begin
      rec_tdata <= port_source;
      rec_tkeep <= port_source_end ? end_keep : 32'hffff_ffff;
      rec_tlast <= port_source_end;
      port_end  <= port_source_end;
    end
  end

  // skid entries
  logic second_load;
  logic second_clk;
  logic third_clk;

  assign second_load = pop | ~second_valid;

  iseo_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load & (third_valid | landing_valid)),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  iseo_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (landing_valid),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= ({256{third_valid}} & third_data) | ({256{~third_valid}} & landing_data);
    if (third_valid) begin
      second_end <= third_end;
    end else begin
      second_end <= landing_end;
    end
  end

  always_ff @(posedge third_clk) begin
    third_data <= landing_data;
    third_end  <= landing_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid   <= 1'b1;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
    end else begin
      port_valid   <= count_next != 2'd0;
      second_valid <= count_next[1];
      third_valid  <= count_next == 2'd3;
    end
  end

  assign rec_tvalid = port_valid & ~reset;

  // end-of-round beat transferred
  always_ff @(posedge clk) begin
    if (reset) begin
      eor_sent <= 1'b0;
    end else begin
      eor_sent <= pop & port_end;
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic reset_seen;

  iseo_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_seen)
  );

  no_overrun : assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(port_count == 2'd3 && landing_valid && !pop));
`endif

endmodule

module iseo_generations (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic [63:0]  start_mask,
  input  logic [63:0]  start_full,
  output logic [511:0] generation,
  output logic [63:0]  mask,
  output logic [63:0]  full
);

  // a start advances every function of its mask
  for (genvar f = 0; f < 64; f++) begin : entry
    logic       entry_clk;
    logic [7:0] value;
    logic [7:0] stepped;

    iseo_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (start && start_mask[f])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    iseo_generation_step u_step (
      .generation      (value),
      .next_generation (stepped)
    );

    // the reset shifts in zeros, and it lasts far longer than the 8 cycles this needs
    always_ff @(posedge entry_clk) begin
      value <= {stepped[7:1], stepped[0] && !reset};
    end

    assign generation[8*f +: 8] = value;
  end

  // full pending since the core reset
  // The tag clear leaves every stamp at 0, so a function's first round after the reset
  // must send all its lines whatever FULL holds. A start clears the bits of its mask.
  logic        pending_clk;
  logic [63:0] full_pending;

  iseo_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (reset || start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      full_pending <= '1;
    end else begin
      full_pending <= full_pending & ~start_mask;
    end
  end

  // round configuration
  logic config_clk;

  iseo_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // no reset: read only while a round runs, and a round always loads it first
  always_ff @(posedge config_clk) begin
    mask <= start_mask;
    full <= start_full | full_pending;
  end

endmodule

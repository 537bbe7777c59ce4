module iseo_reset_seen (
  input  logic clk,
  input  logic reset,
  output logic seen
);

  // the flag starts from its declared value, not from the random start state, because
  // the synchronized reset it watches is itself random until two clock edges have passed
  logic asserted = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      asserted <= 1'b1;
    end
  end

  assign seen = asserted;

endmodule

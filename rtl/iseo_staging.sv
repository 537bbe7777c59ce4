module iseo_staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         return_valid,
  input  logic [511:0] return_data,
  input  logic         ret_accept,
  input  logic [13:0]  ret_addr,

  input  logic         eor_valid,

  output logic         line_valid,
  output logic         line_end,
  output logic [13:0]  line_address,
  output logic [511:0] line_data,
  input  logic         line_taken,

  output logic         slot_release
);

  // slot pointers
  // write and read both arrive late in the cycle, so the next counts are
  // prepared from the registers and only selected by them
  logic       write;
  logic       read;
  logic [6:0] write_slot;
  logic [6:0] read_slot;
  logic [7:0] staged;
  logic       staged_any;
  logic [7:0] staged_next;
  logic       staged_any_next;

  assign write = return_valid & ret_accept;

  always_comb begin
    case ({write, read})
      2'b10: begin
        staged_next     = staged + 8'd1;
        staged_any_next = 1'b1;
      end
      2'b01: begin
        staged_next     = staged - 8'd1;
        staged_any_next = staged != 8'd1;
      end
      default: begin
        staged_next     = staged;
        staged_any_next = staged_any;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      read_slot  <= '0;
      staged     <= '0;
      staged_any <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= write_slot + 7'd1;
      end
      if (read) begin
        read_slot <= read_slot + 7'd1;
      end
      staged     <= staged_next;
      staged_any <= staged_any_next;
    end
  end

  // read issue
  // a read is issued only if its line is sure of a place when it lands,
  // counting a line that the compressor takes in this cycle but none in the next
  logic       fetch_valid;
  logic       fetch_end;
  logic       fetch_pair;
  logic       hold_valid;
  logic [1:0] held;
  logic       room;
  logic       conflict;
  logic       end_pending;
  logic       inject;

  assign held     = {1'b0, line_valid} + {1'b0, hold_valid} + {1'b0, fetch_valid};
  assign room     = (held <= 2'd1) | (line_taken & (held == 2'd2));
  assign conflict = return_valid & (write_slot[0] == read_slot[0]);
  assign read     = room & staged_any & ~conflict;
  assign inject   = room & end_pending & ~staged_any;

  // the end-of-round record enters behind the last line staged before it
  always_ff @(posedge clk) begin
    if (reset) begin
      end_pending <= 1'b0;
    end else if (eor_valid) begin
      end_pending <= 1'b1;
    end else if (inject) begin
      end_pending <= 1'b0;
    end
  end

  // address fifo
  logic [13:0] slot_address;
  logic [13:0] fetch_address;

  iseo_address_fifo u_address (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (write),
    .write_slot    (write_slot),
    .write_address (ret_addr),
    .read_slot     (read_slot),
    .read_address  (slot_address)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid   <= 1'b0;
      fetch_end     <= 1'b0;
      fetch_pair    <= 1'b0;
      fetch_address <= '0;
    end else begin
      fetch_valid   <= read | inject;
      fetch_end     <= inject;
      fetch_pair    <= read_slot[0];
      fetch_address <= slot_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= read;
    end
  end

  // staging macros, pair 0 holds even slots and pair 1 odd slots
  logic [1:0]   pair_write;
  logic [1:0]   pair_read;
  logic [5:0]   pair_row [2];
  logic [255:0] low_read [2];
  logic [255:0] high_read [2];

  for (genvar p = 0; p < 2; p++) begin : gen_pair
    logic write_side;

    assign write_side    = return_valid & (write_slot[0] == 1'(p));
    assign pair_write[p] = write & (write_slot[0] == 1'(p));
    assign pair_read[p]  = read & (read_slot[0] == 1'(p));
    assign pair_row[p]   = write_side ? write_slot[6:1] : read_slot[6:1];
  end

  iseo_sram_64x256 u_s0 (
    .clk          (clk),
    .chip_enable  (pair_write[0] | pair_read[0]),
    .write_enable (pair_write[0]),
    .address      (pair_row[0]),
    .write_data   (return_data[255:0]),
    .read_data    (low_read[0])
  );

  iseo_sram_64x256 u_s1 (
    .clk          (clk),
    .chip_enable  (pair_write[0] | pair_read[0]),
    .write_enable (pair_write[0]),
    .address      (pair_row[0]),
    .write_data   (return_data[511:256]),
    .read_data    (high_read[0])
  );

  iseo_sram_64x256 u_s2 (
    .clk          (clk),
    .chip_enable  (pair_write[1] | pair_read[1]),
    .write_enable (pair_write[1]),
    .address      (pair_row[1]),
    .write_data   (return_data[255:0]),
    .read_data    (low_read[1])
  );

  iseo_sram_64x256 u_s3 (
    .clk          (clk),
    .chip_enable  (pair_write[1] | pair_read[1]),
    .write_enable (pair_write[1]),
    .address      (pair_row[1]),
    .write_data   (return_data[511:256]),
    .read_data    (high_read[1])
  );

  // line register and holding register
  // the wide selects are and-or terms, since the library has no multiplexer
  logic [511:0] even_line;
  logic [511:0] odd_line;
  logic [511:0] landing;
  logic [511:0] line_source;
  logic [511:0] hold_data;
  logic [13:0]  hold_address;
  logic         hold_end;
  logic         line_load;
  logic         line_clk;
  logic         hold_clk;

  assign even_line = {high_read[0], low_read[0]};
  assign odd_line  = {high_read[1], low_read[1]};
  assign landing   = ({512{~fetch_pair}} & even_line) | ({512{fetch_pair}} & odd_line);

  assign line_source = ({512{hold_valid}} & hold_data)
                     | ({512{~hold_valid & ~fetch_pair}} & even_line)
                     | ({512{~hold_valid & fetch_pair}} & odd_line);

  assign line_load = (line_taken | ~line_valid) & (hold_valid | fetch_valid);

  iseo_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  iseo_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= line_source;
    if (hold_valid) begin
      line_address <= hold_address;
      line_end     <= hold_end;
    end else begin
      line_address <= fetch_address;
      line_end     <= fetch_end;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_data    <= landing;
    hold_address <= fetch_address;
    hold_end     <= fetch_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (line_taken) begin
      line_valid <= held >= 2'd2;
      hold_valid <= held == 2'd3;
    end else begin
      line_valid <= held != 2'd0;
      hold_valid <= held >= 2'd2;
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

  // returns must not outrun the staging credits or the end of the round
  overflow : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(write && staged == 8'd128));
  no_spill : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(held == 2'd3 && !line_taken));
  one_end  : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(eor_valid && end_pending));
  in_round : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(write && end_pending));
`endif

endmodule

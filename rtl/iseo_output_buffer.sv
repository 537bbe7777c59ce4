module iseo_output_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [5:0]   beat_count,
  output logic         beat_ready,

  input  logic         second_free,
  input  logic         third_free,
  output logic         landing_valid,
  output logic [255:0] landing_data,
  output logic         landing_end,
  output logic [31:0]  end_keep
);

  // beat pointers, beat k in macro k mod 2
  logic       write;
  logic       read;
  logic [6:0] write_slot;
  logic [6:0] read_slot;
  logic [7:0] stored;
  logic       stored_any;
  logic       stored_full;
  logic [7:0] stored_next;
  logic       stored_any_next;
  logic       stored_full_next;

  // write arrives late, so the next count and flags are selected, not computed
  always_comb begin
    case ({write, read})
      2'b10: begin
        stored_next      = stored + 8'd1;
        stored_any_next  = 1'b1;
        stored_full_next = stored == 8'd127;
      end
      2'b01: begin
        stored_next      = stored - 8'd1;
        stored_any_next  = stored != 8'd1;
        stored_full_next = 1'b0;
      end
      default: begin
        stored_next      = stored;
        stored_any_next  = stored_any;
        stored_full_next = stored_full;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot  <= '0;
      read_slot   <= '0;
      stored      <= '0;
      stored_any  <= 1'b0;
      stored_full <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= write_slot + 7'd1;
      end
      if (read) begin
        read_slot <= read_slot + 7'd1;
      end
      stored      <= stored_next;
      stored_any  <= stored_any_next;
      stored_full <= stored_full_next;
    end
  end

  // reads are decided from registers only, so the port stage holds three beats
  // (one on the port and two landing while rec_tready is low) to keep one beat a cycle
  logic in_flight;
  logic port_space;

  assign port_space = second_free | (third_free & ~in_flight);
  assign read       = stored_any & port_space;

  // a read wins its macro and the write waits a cycle
  assign beat_ready = ~stored_full & ~(read & (read_slot[0] == write_slot[0]));
  assign write      = beat_valid & beat_ready;

  // the one end-of-round beat in the buffer
  logic       end_stored;
  logic [6:0] end_slot;
  logic [5:0] end_count;
  logic       end_read;

  assign end_read = read & end_stored & (read_slot == end_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      end_stored <= 1'b0;
      end_slot   <= '0;
      end_count  <= '0;
    end else begin
      if (write & beat_last) begin
        end_stored <= 1'b1;
        end_slot   <= write_slot;
        end_count  <= beat_count;
      end else if (end_read) begin
        end_stored <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : gen_keep
    assign end_keep[i] = 6'(i) < end_count;
  end

  // output buffer macros
  logic [1:0]   macro_write;
  logic [1:0]   macro_read;
  logic [255:0] macro_data [2];

  for (genvar m = 0; m < 2; m++) begin : gen_macro
    assign macro_write[m] = write & (write_slot[0] == 1'(m));
    assign macro_read[m]  = read & (read_slot[0] == 1'(m));
  end

  iseo_sram_64x256 u_o0 (
    .clk          (clk),
    .chip_enable  (macro_write[0] | macro_read[0]),
    .write_enable (macro_write[0]),
    .address      (macro_read[0] ? read_slot[6:1] : write_slot[6:1]),
    .write_data   (beat_data),
    .read_data    (macro_data[0])
  );

  iseo_sram_64x256 u_o1 (
    .clk          (clk),
    .chip_enable  (macro_write[1] | macro_read[1]),
    .write_enable (macro_write[1]),
    .address      (macro_read[1] ? read_slot[6:1] : write_slot[6:1]),
    .write_data   (beat_data),
    .read_data    (macro_data[1])
  );

  // read in flight, data on the macro outputs for one cycle
  logic flight_macro;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight    <= 1'b0;
      flight_macro <= 1'b0;
      landing_end  <= 1'b0;
    end else begin
      in_flight    <= read;
      flight_macro <= read_slot[0];
      landing_end  <= end_read;
    end
  end

  assign landing_valid = in_flight;
  assign landing_data  = ({256{flight_macro}} & macro_data[1]) | ({256{~flight_macro}} & macro_data[0]);

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic reset_seen;

  iseo_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_seen)
  );

  // the next end-of-round beat is only written after this one has left the port
  keep_held : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(write && beat_last && end_stored));
`endif

endmodule

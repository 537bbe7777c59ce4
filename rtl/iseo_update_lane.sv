module iseo_update_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         clearing,
  input  logic         start,

  input  logic         upd_valid,
  input  logic [13:0]  upd_addr,

  input  logic [511:0] generation,
  input  logic [63:0]  mask,

  input  logic [35:0]  scan_pointer,
  input  logic [3:0]   scan_read,
  input  logic [127:0] read_data,

  output logic [3:0]   bank_read,
  output logic [7:0]   read_word,
  output logic [3:0]   bank_write,
  output logic [7:0]   write_word,
  output logic [31:0]  write_data
);

  logic         port_valid;
  logic [7:0]   port_word;
  logic [1:0]   port_byte;
  logic [1:0]   port_bank;
  logic [8:0]   port_pointer;
  logic         port_blocked;
  logic         port_issue;

  logic         data_valid;
  logic [1:0]   data_bank;
  logic [7:0]   data_word;
  logic [1:0]   data_byte;
  logic         data_scanned;
  logic         data_at_pointer;
  logic [575:0] entries;
  logic [7:0]   data_generation;
  logic         data_selected;
  logic [7:0]   following;
  logic         word_scanned;
  logic [7:0]   stamp;
  logic         bypass;
  logic [31:0]  tag_read;

  logic         merge_valid;
  logic [1:0]   merge_bank;
  logic [7:0]   merge_word;
  logic [7:0]   merge_stamp;
  logic [3:0]   take_stamp;
  logic [3:0]   take_written;
  logic [3:0]   take_read;
  logic [7:0]   written_stamp;

  // port register, t+1

  // the read waits one cycle when the previous update writes this bank at the same edge
  assign port_blocked = port_valid && merge_valid && merge_bank == port_bank;

  assign port_issue = port_valid && !port_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (!port_blocked) begin
      port_valid <= upd_valid && !clearing;
    end
  end

  // address bits 3:2 name the lane and are not used
  always_ff @(posedge clk) begin
    if (!port_blocked) begin
      port_word <= upd_addr[13:6];
      port_byte <= upd_addr[5:4];
      port_bank <= upd_addr[1:0];
    end
  end

  // tag read at t+2
  always_comb begin
    bank_read = '0;
    bank_read[port_bank] = port_issue;
  end

  assign read_word = port_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= port_issue;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= port_bank;
    data_word <= port_word;
    data_byte <= port_byte;
  end

  // The scan position is compared with the word a cycle early. The update's own read
  // keeps the scan off the bank at that edge, so only a round start moves the pointer.
  // A start counts every word as unread, which holds because the scan's first read
  // waits four edges for its function look-up and so falls after this write.
  assign port_pointer = scan_pointer[9*port_bank +: 9];

  always_ff @(posedge clk) begin
    data_scanned    <= !start && {1'b0, port_word} < port_pointer;
    data_at_pointer <= !start && port_pointer[7:0] == port_word;
  end

  // stamp decision in the read data cycle
  for (genvar f = 0; f < 64; f++) begin : entry
    assign entries[9*f +: 9] = {generation[8*f +: 8], mask[f]};
  end

  iseo_table_read #(
    .ENTRIES (64),
    .WIDTH   (9)
  ) u_lookup (
    .index   (data_word[7:2]),
    .entries (entries),
    .result  ({data_generation, data_selected})
  );

  // scanned means read before this update's write edge, the scan read at the next edge included
  assign word_scanned = data_scanned || (data_at_pointer && scan_read[data_bank]);

  iseo_generation_step u_step (
    .generation      (data_generation),
    .next_generation (following)
  );

  assign stamp = (data_selected && !word_scanned) ? data_generation : following;

  // the previous update writes this word at the next edge, after this read. Both
  // read the same word, since the port allows no write between their reads, so the
  // bypass needs only the previous stamp and its byte
  assign bypass = merge_valid && merge_bank == data_bank && merge_word == data_word;

  always_ff @(posedge clk) begin
    tag_read <= read_data[32*data_bank +: 32];
  end

  always_ff @(posedge clk) begin
    merge_bank  <= data_bank;
    merge_word  <= data_word;
    merge_stamp <= stamp;
  end

  // byte selects are zero when idle, so the lane then drives zero, which the tag clear writes
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid  <= 1'b0;
      take_stamp   <= '0;
      take_written <= '0;
      take_read    <= '0;
    end else begin
      merge_valid <= data_valid;
      for (int i = 0; i < 4; i++) begin
        take_stamp[i]   <= data_valid && data_byte == 2'(i);
        take_written[i] <= data_valid && data_byte != 2'(i) && bypass && take_stamp[i];
        take_read[i]    <= data_valid && data_byte != 2'(i) && !(bypass && take_stamp[i]);
      end
    end
  end

  // merge and write back at t+4, a path that cannot take a register
  for (genvar i = 0; i < 4; i++) begin : lane_byte
    assign write_data[8*i +: 8] = ({8{take_stamp[i]}} & merge_stamp)
                                | ({8{take_written[i]}} & written_stamp)
                                | ({8{take_read[i]}} & tag_read[8*i +: 8]);
  end

  always_comb begin
    bank_write = '0;
    bank_write[merge_bank] = merge_valid;
  end

  assign write_word = merge_word;

  // stamp of the previous write for the bypass
  always_ff @(posedge clk) begin
    written_stamp <= merge_stamp;
  end

endmodule

// Asynchronous lane FIFO with Gray pointers and a flop array.
module dei_chan_lane_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [20:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_flush,     // synchronous clear of the read side
  output logic        head_valid,
  output logic [20:0] head_data,
  input  logic        head_pop
);

  logic [20:0] entries [32];

  // WRITE SIDE
  logic [5:0] write_binary;
  logic [5:0] write_gray;
  logic [5:0] write_binary_next;
  logic [5:0] read_gray_synced;

  assign write_binary_next = write_binary + 6'd1;
  assign full = write_gray == {~read_gray_synced[5:4], read_gray_synced[3:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write && !full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The array has no reset, because an entry is read only after the
  // write pointer that covers it has crossed.
  always_ff @(posedge write_clk) begin
    if (write && !full) begin
      entries[write_binary[4:0]] <= write_data;
    end
  end

  // POINTER CROSSINGS
  logic [5:0] read_gray;
  logic [5:0] write_gray_synced;

  dei_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  dei_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // READ SIDE
  logic [5:0] read_binary;
  logic [5:0] read_binary_next;
  logic [5:0] write_gray_seen;
  logic       empty;
  logic       head_load;

  // A lane reset clears the write pointer at once and reaches read_flush
  // through a two-stage synchronizer. The third stage here makes sure that
  // the cleared pointer arrives no earlier than the flush, which holds the
  // read side at zero until the lane is out of reset.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  assign read_binary_next = read_binary + 6'd1;
  assign empty = read_gray == write_gray_seen;
  assign head_load = !empty && (!head_valid || head_pop);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (read_flush) begin
        read_binary <= '0;
        read_gray <= '0;
        head_valid <= 1'b0;
      end else if (head_load) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (head_load) begin
      head_data <= entries[read_binary[4:0]];
    end
  end

endmodule

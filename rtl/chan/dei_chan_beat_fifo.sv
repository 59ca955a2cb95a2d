// Small synchronous FIFO of chain beats in flops.
module dei_chan_beat_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 256
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     write,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_ready,
  output logic [$clog2(DEPTH+1)-1:0] free
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic                    push;
  logic                    pop;

  assign full = count == COUNT_BITS'(DEPTH);
  assign push = write && !full;
  assign pop = read_valid && read_ready;
  assign read_valid = count != '0;
  assign read_data = entries[read_pointer];
  assign free = COUNT_BITS'(DEPTH) - count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // The sender keeps credit, so a full FIFO means a lost beat
  always_ff @(posedge clk) begin
    if (rst_n && write && full) begin
      $error("beat written into a full FIFO");
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= write_data;
    end
  end

endmodule

// Up-chain write beat buffer in two SRAM banks between the chain head and the write path.
module dei_write_buffer #(
  parameter int STALL_DELAY = 4           // cycles from up_stall to the chain
) (
  input  logic              clk,
  input  logic              rst_n,

  // up-chain beats from the chain head
  input  logic              in_valid,
  input  logic [1:0]        in_chan,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [31:0]       in_addr,
  input  logic [31:0]       in_strb,
  input  logic [255:0]      in_data,
  output logic              up_stall,
  output logic              pace,

  // beats to the write path
  input  logic              out_stall,
  output logic              out_valid,
  output logic [1:0]        out_chan,
  output logic              out_first,
  output logic              out_last,
  output logic [31:0]       out_addr,
  output logic [31:0]       out_strb,
  output logic [255:0]      out_data
);

  localparam int DEPTH = 128;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = PTR_BITS + 1;
  localparam int MACROS = 5;

  // BANK PHASE
  // Bank b takes writes in the cycles in which the phase equals b and
  // reads in the others, so a read never waits for a write. Entries
  // alternate banks, so a stream of reads or of writes, once in step with
  // the phase, goes on at a beat a cycle. A beat that arrives out of step
  // waits a cycle in the staging register, and each later beat of the same
  // stream takes its place as it leaves.
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // STAGING REGISTER
  localparam int WORD_BITS = MACROS * 64;

  logic [WORD_BITS-1:0]  arrival_word;
  logic [WORD_BITS-1:0]  staged_word;
  logic                  staged_valid;
  logic [WORD_BITS-1:0]  write_word;
  logic                  write_go;
  logic                  arrival_direct;

  assign arrival_word = {1'b0, in_chan, in_first, in_last, in_addr[31:5], in_strb, in_data};

  // POINTERS AND FILL COUNTS
  // The fill count takes a beat as it arrives and gives it up when its
  // read is issued; the written count only holds beats that a read may
  // take.
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] written;
  logic                  read_go;

  assign arrival_direct = in_valid && !staged_valid && write_ptr[0] == phase;
  assign write_go = staged_valid || arrival_direct;
  assign write_word = staged_valid ? staged_word : arrival_word;
  assign read_go = !out_stall && written != '0 && read_ptr[0] != phase;
  assign count_next = count + COUNT_BITS'(in_valid) - COUNT_BITS'(read_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      written <= '0;
    end else begin
      staged_valid <= in_valid && !arrival_direct;
      if (write_go) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read_go) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      written <= written + COUNT_BITS'(write_go) - COUNT_BITS'(read_go);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !arrival_direct) begin
      staged_word <= arrival_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && count == COUNT_BITS'(DEPTH)))
        else $error("write buffer: overflow");
      assert (!(staged_valid && write_ptr[0] != phase))
        else $error("write buffer: staged beat out of step with its bank");
    end
  end

  // CHAIN STALL
  // High in the cycles in which the buffer holds DEPTH - STALL_DELAY
  // entries or more. The chain sees it STALL_DELAY cycles later and brings
  // at most one beat in each of those cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_stall <= 1'b0;
    end else begin
      up_stall <= (count_next >= COUNT_BITS'(DEPTH - STALL_DELAY));
    end
  end

  // BLOCK PACE
  // A write stall of the port budget leaves AXI W barely enough for four
  // channels at one block per 268 cycles, and not for faster engines. The
  // partitions are asked to pace their blocks from the first time the
  // buffer holds PACE_LEVEL beats, which only a write stall brings about,
  // until it has stayed below that for PACE_HOLD cycles.
  localparam int PACE_LEVEL = 32;
  localparam int PACE_HOLD = 4096;

  logic [$clog2(PACE_HOLD)-1:0] pace_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace <= 1'b0;
      pace_count <= '0;
    end else if (count >= COUNT_BITS'(PACE_LEVEL)) begin
      pace <= 1'b1;
      pace_count <= '0;
    end else if (pace) begin
      pace_count <= pace_count + 1'b1;
      if (pace_count == '1) begin
        pace <= 1'b0;
      end
    end
  end

  // BANKS
  logic [WORD_BITS-1:0] read_word [2];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic       bank_write;
    logic       bank_read;
    logic [5:0] bank_addr;

    assign bank_write = write_go && phase == 1'(b);
    assign bank_read = read_go && phase != 1'(b);
    assign bank_addr = bank_write ? write_ptr[PTR_BITS-1:1] : read_ptr[PTR_BITS-1:1];

    for (genvar m = 0; m < MACROS; m++) begin : gen_macro
      dei_sram_64x64 u_sram (
        .clk    (clk),
        .enable (bank_write | bank_read),
        .write  (bank_write),
        .addr   (bank_addr),
        .wdata  (write_word[m*64 +: 64]),
        .wmask  ('1),
        .rdata  (read_word[b][m*64 +: 64])
      );
    end
  end

  // READ PIPELINE
  // Read data leaves the wrapper's register two cycles after the read.
  logic [1:0] read_valid;
  logic [1:0] read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], read_ptr[0]};
  end

  logic [WORD_BITS-1:0] out_word;

  assign out_word = read_word[read_bank[1]];
  assign out_valid = read_valid[1];
  assign out_chan = out_word[318:317];
  assign out_first = out_word[316];
  assign out_last = out_word[315];
  assign out_addr = {out_word[314:288], 5'd0};
  assign out_strb = out_word[287:256];
  assign out_data = out_word[255:0];

endmodule

// Block SAD of 16x8 luma at N horizontally adjacent positions in two reference fields, one window word a step.
module dei_sad_array #(
  parameter int N = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [1:0]      in_step,    // word 0, 1 or 2 of a pass line
  input  logic            in_first,   // line 0, word 0
  input  logic            in_last,    // line 7, word 2
  input  logic [2:0]      in_shift,   // offset of position 0 in the line group
  input  logic            in_second,  // second pass of a pair
  input  logic [63:0]     in_prev,
  input  logic [63:0]     in_back,
  input  logic [63:0]     in_cur,
  output logic            out_valid,
  output logic [N*15-1:0] out_prev,
  output logic [N*15-1:0] out_back
);

  localparam int SPAN = N + 7;

  // CONTROL PIPELINE
  logic launch;
  logic launch_clear;
  logic launch_done;
  logic clear_pending;
  logic s1_valid;
  logic s1_clear;
  logic s1_done;
  logic s1_bank;
  logic s2_valid;
  logic s2_clear;
  logic s2_done;
  logic s2_bank;
  logic s3_valid;
  logic s3_clear;
  logic s3_done;
  logic s3_bank;

  assign launch       = in_valid && (in_step != 2'd0);
  assign launch_clear = in_step == 2'd1 && clear_pending;
  assign launch_done  = in_step == 2'd2 && in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      s1_valid      <= 1'b0;
      s1_clear      <= 1'b0;
      s1_done       <= 1'b0;
      s2_valid      <= 1'b0;
      s2_clear      <= 1'b0;
      s2_done       <= 1'b0;
      s3_valid      <= 1'b0;
      s3_clear      <= 1'b0;
      s3_done       <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (in_valid && in_step == 2'd0) begin
        clear_pending <= in_first;
      end else if (launch) begin
        clear_pending <= 1'b0;
      end
      s1_valid  <= launch;
      s1_clear  <= launch && launch_clear;
      s1_done   <= launch && launch_done;
      s2_valid  <= s1_valid;
      s2_clear  <= s1_clear;
      s2_done   <= s1_done;
      s3_valid  <= s2_valid;
      s3_clear  <= s2_clear;
      s3_done   <= s2_done;
      out_valid <= s3_valid && s3_done;
    end
  end

  // CLOCK GATE
  // The datapath clock runs only while a step is in flight.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = in_valid || s1_valid || s2_valid || s3_valid;

  dei_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // CURRENT WORDS AND BANKS
  // The second pass of a pair compares the same current line, so it keeps
  // the words that the first one read.
  logic [63:0] cur_a;
  logic [63:0] cur_b;
  logic [63:0] pair_cur;

  always_ff @(posedge datapath_clk) begin
    if (in_valid && in_step == 2'd0 && !in_second) begin
      cur_a <= in_cur;
    end
    if (in_valid && in_step == 2'd1 && !in_second) begin
      cur_b <= in_cur;
    end
    if (launch) begin
      s1_bank <= in_second;
    end
    if (s1_valid) begin
      s2_bank <= s1_bank;
    end
    if (s2_valid) begin
      s3_bank <= s2_bank;
    end
  end

  assign pair_cur = (in_step == 2'd1) ? cur_a : cur_b;

  // REFERENCE DATAPATHS
  // Datapath 0 compares the previous field, datapath 1 the two-back field.
  for (genvar r = 0; r < 2; r++) begin : g_ref
    logic [63:0] in_ref;
    logic [63:0] ref_a;
    logic [63:0] ref_b;

    assign in_ref = (r == 0) ? in_prev : in_back;

    always_ff @(posedge datapath_clk) begin
      if (in_valid && in_step == 2'd0) begin
        ref_a <= in_ref;
      end
      if (in_valid && in_step == 2'd1) begin
        ref_b <= in_ref;
      end
    end

    // STAGE 1: ABSOLUTE DIFFERENCES
    // Step 1 compares current pixels 0..7 with words 0 and 1, step 2 pixels
    // 8..15 with words 1 and 2.
    logic [127:0] pair;
    logic [7:0]   aligned [SPAN];
    logic [7:0]   s1_diff [N][8];

    assign pair = (in_step == 2'd1) ? {in_ref, ref_a} : {in_ref, ref_b};

    always_comb begin
      for (int i = 0; i < SPAN; i++) begin
        aligned[i] = pair[8*(i + int'(in_shift)) +: 8];
      end
    end

    always_ff @(posedge datapath_clk) begin
      if (launch) begin
        for (int q = 0; q < N; q++) begin
          for (int t = 0; t < 8; t++) begin
            if (pair_cur[8*t +: 8] >= aligned[q + t]) begin
              s1_diff[q][t] <= pair_cur[8*t +: 8] - aligned[q + t];
            end else begin
              s1_diff[q][t] <= aligned[q + t] - pair_cur[8*t +: 8];
            end
          end
        end
      end
    end

    // STAGE 2: PARTIAL SUMS
    logic [9:0] s2_low [N];
    logic [9:0] s2_high [N];

    always_ff @(posedge datapath_clk) begin
      if (s1_valid) begin
        for (int q = 0; q < N; q++) begin
          s2_low[q]  <= 10'(s1_diff[q][0]) + 10'(s1_diff[q][1]) + 10'(s1_diff[q][2]) + 10'(s1_diff[q][3]);
          s2_high[q] <= 10'(s1_diff[q][4]) + 10'(s1_diff[q][5]) + 10'(s1_diff[q][6]) + 10'(s1_diff[q][7]);
        end
      end
    end

    // STAGE 3: SUM DELAY
    // The sums wait a cycle, so that the array keeps the latency of its
    // control pipeline.
    logic [9:0] s3_low [N];
    logic [9:0] s3_high [N];

    always_ff @(posedge datapath_clk) begin
      if (s2_valid) begin
        s3_low  <= s2_low;
        s3_high <= s2_high;
      end
    end

    // STAGE 4: ACCUMULATE
    // One accumulator set for each pass of a pair
    logic [14:0]    accumulator [2][N];
    logic [14:0]    accumulator_next [N];
    logic [N*15-1:0] sums;

    always_comb begin
      for (int q = 0; q < N; q++) begin
        accumulator_next[q] = (s3_clear ? 15'd0 : accumulator[s3_bank][q]) + 15'(s3_low[q]) + 15'(s3_high[q]);
      end
    end

    always_ff @(posedge datapath_clk) begin
      if (s3_valid) begin
        for (int q = 0; q < N; q++) begin
          accumulator[s3_bank][q] <= accumulator_next[q];
        end
      end
      if (s3_valid && s3_done) begin
        for (int q = 0; q < N; q++) begin
          sums[15*q +: 15] <= accumulator_next[q];
        end
      end
    end
  end

  assign out_prev = g_ref[0].sums;
  assign out_back = g_ref[1].sums;

endmodule

// Candidate vectors, the choice between the two reference fields, vector writes and block statistics.
module dei_decision #(
  parameter int N = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  // FIELD
  input  logic               field_start,
  input  logic               stop,
  input  logic [6:0]         width,
  input  logic [6:0]         height,
  input  logic               temporal_zero,
  input  logic [11:0]        pen_zero,
  input  logic [11:0]        pen_spatial,
  input  logic [11:0]        pen_temporal,
  input  logic [11:0]        pen_update,

  // CANDIDATES OF THE BLOCK IN PASSES
  input  logic               block_start,
  input  logic [2:0]         cand_index,
  output logic               cand_ready,
  output logic signed [7:0]  cand_vx,
  output logic signed [1:0]  cand_vy,
  output logic [11:0]        cand_penalty,

  // SETTLED MINIMA
  input  logic               result_final,
  input  logic [15:0]        prev_cost,
  input  logic signed [7:0]  prev_h,
  input  logic signed [1:0]  prev_vy,
  input  logic [15:0]        back_cost,
  input  logic signed [7:0]  back_h,
  input  logic signed [1:0]  back_vy,

  // DECIDED BLOCK
  output logic               decided,
  output logic [15:0]        decided_vector,
  output logic [6:0]         decided_row,
  output logic [6:0]         decided_col,
  output logic [12:0]        decided_count,
  output logic [15:0]        decided_cost,

  // VECTOR STORE
  output logic               vread_valid,
  output logic [16:0]        vread_data,
  input  logic               vread_ready,
  input  logic               vreply_valid,
  input  logic [1:0]         vreply_tag,
  input  logic [15:0]        vreply_data,
  output logic               vwrite_valid,
  output logic [29:0]        vwrite_data,
  input  logic               vwrite_ready,
  output logic               vreads_idle,

  // STATISTICS
  input  logic               written,
  input  logic               written_paired,
  input  logic [15:0]        written_cost,
  output logic [31:0]        weave_count,
  output logic [31:0]        paired_count,
  output logic [31:0]        cost_sum
);

  localparam logic signed [8:0] STEP = 9'(N);

  // PASS BLOCK POSITION
  logic [6:0]  pass_row;
  logic [6:0]  pass_col;
  logic [12:0] pass_index;
  logic        pass_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_row     <= '0;
      pass_col     <= '0;
      pass_index   <= '0;
      pass_started <= 1'b0;
    end else if (field_start) begin
      pass_row     <= '0;
      pass_col     <= '0;
      pass_index   <= '0;
      pass_started <= 1'b0;
    end else if (block_start) begin
      pass_started <= 1'b1;
      if (pass_started) begin
        pass_index <= pass_index + 13'd1;
        if (pass_col == width - 7'd1) begin
          pass_col <= '0;
          pass_row <= pass_row + 7'd1;
        end else begin
          pass_col <= pass_col + 7'd1;
        end
      end
    end
  end

  // PREPARED BLOCK POSITION
  // Vector reads run one block ahead of the passes.
  logic [6:0]  prep_row;
  logic [6:0]  prep_col;
  logic        prep_live;
  logic [6:0]  prep_row_next;
  logic [6:0]  prep_col_next;
  logic        prep_last;

  assign prep_last     = prep_row == height - 7'd1 && prep_col == width - 7'd1;
  assign prep_col_next = (prep_col == width - 7'd1) ? 7'd0 : prep_col + 7'd1;
  assign prep_row_next = (prep_col == width - 7'd1) ? prep_row + 7'd1 : prep_row;

  // CANDIDATE SETS
  logic [15:0] next_vector  [4];
  logic [3:0]  next_have;
  logic [3:0]  next_pending;
  logic [3:0]  next_issued;
  logic [15:0] cur_vector   [4];
  logic [3:0]  cur_have;
  logic [3:0]  cur_pending;
  logic [3:0]  cur_missing;
  logic [3:0]  zero_rule;
  logic [1:0]  issue_tag;
  logic        issue_any;
  logic        issue_cur;
  logic        upper_next_ok;
  logic        upper_cur_ok;

  assign zero_rule[0] = prep_row == 7'd0;
  assign zero_rule[1] = temporal_zero;
  assign zero_rule[2] = temporal_zero || prep_row == height - 7'd1;
  assign zero_rule[3] = temporal_zero || prep_col == width - 7'd1;

  // UPPER BLOCK DECIDED
  // The upper candidate is read only after its block has been decided and
  // its VWRITE has left, because the prepared block can be as close as one
  // block behind it (W = 2), or be the block in passes (W = 1). Registered,
  // and cleared while the block indices move on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_next_ok <= 1'b0;
      upper_cur_ok  <= 1'b0;
    end else if (field_start || block_start) begin
      upper_next_ok <= 1'b0;
      upper_cur_ok  <= 1'b0;
    end else begin
      upper_next_ok <= 14'(decided_count) + 14'(width) >= 14'(pass_index) + 14'd2;
      upper_cur_ok  <= 14'(decided_count) + 14'(width) >= 14'(pass_index) + 14'd1;
    end
  end

  // A read that was not issued for the prepared block is issued for the
  // block in passes, ahead of any read for the next one.
  always_comb begin
    issue_any = 1'b0;
    issue_tag = 2'd0;
    issue_cur = 1'b0;
    for (int t = 3; t >= 0; t--) begin
      if (prep_live && !next_issued[t] && !zero_rule[t] && !cur_pending[t] && !cur_missing[t]
          && (t != 0 || (upper_next_ok && !vwrite_valid))) begin
        issue_any = 1'b1;
        issue_tag = 2'(t);
      end
    end
    for (int t = 3; t >= 0; t--) begin
      if (cur_missing[t] && (t != 0 || (upper_cur_ok && !vwrite_valid))) begin
        issue_any = 1'b1;
        issue_tag = 2'(t);
        issue_cur = 1'b1;
      end
    end
  end

  logic [6:0] read_row;
  logic [6:0] read_col;

  assign vread_valid = issue_any && !stop;
  assign vreads_idle = next_pending == 4'd0 && cur_pending == 4'd0;
  assign read_row    = issue_cur ? pass_row : prep_row;
  assign read_col    = issue_cur ? pass_col : prep_col;

  always_comb begin
    vread_data        = '0;
    vread_data[1:0]   = issue_tag;
    vread_data[2]     = issue_tag != 2'd0;
    vread_data[9:3]   = read_row;
    vread_data[16:10] = read_col;
    case (issue_tag)
      2'd0: vread_data[9:3] = read_row - 7'd1;
      2'd2: vread_data[9:3] = read_row + 7'd1;
      2'd3: vread_data[16:10] = read_col + 7'd1;
      default: ;
    endcase
  end

  // Reads, replies and zero candidates of this cycle are folded in before a
  // block start hands the prepared set over, so that none of them is lost.
  logic [3:0]  next_have_new;
  logic [3:0]  next_pending_new;
  logic [3:0]  next_issued_new;
  logic [3:0]  cur_have_new;
  logic [3:0]  cur_pending_new;
  logic [3:0]  cur_missing_new;
  logic [15:0] next_vector_new [4];
  logic [15:0] cur_vector_new  [4];

  always_comb begin
    next_have_new    = next_have;
    next_pending_new = next_pending;
    next_issued_new  = next_issued;
    cur_have_new     = cur_have;
    cur_pending_new  = cur_pending;
    cur_missing_new  = cur_missing;
    for (int t = 0; t < 4; t++) begin
      next_vector_new[t] = next_vector[t];
      cur_vector_new[t]  = cur_vector[t];
    end

    // Zero candidates need no read
    for (int t = 0; t < 4; t++) begin
      if (prep_live && !next_issued[t] && zero_rule[t]) begin
        next_issued_new[t] = 1'b1;
        next_have_new[t]   = 1'b1;
        next_vector_new[t] = '0;
      end
    end

    if (vread_valid && vread_ready) begin
      if (issue_cur) begin
        cur_missing_new[issue_tag] = 1'b0;
        cur_pending_new[issue_tag] = 1'b1;
      end else begin
        next_issued_new[issue_tag]  = 1'b1;
        next_pending_new[issue_tag] = 1'b1;
      end
    end

    if (vreply_valid) begin
      if (next_pending[vreply_tag]) begin
        next_pending_new[vreply_tag] = 1'b0;
        next_have_new[vreply_tag]    = 1'b1;
        next_vector_new[vreply_tag]  = vreply_data;
      end else begin
        cur_pending_new[vreply_tag] = 1'b0;
        cur_have_new[vreply_tag]    = 1'b1;
        cur_vector_new[vreply_tag]  = vreply_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_row     <= '0;
      prep_col     <= '0;
      prep_live    <= 1'b0;
      next_have    <= '0;
      next_pending <= '0;
      next_issued  <= '0;
      cur_have     <= '0;
      cur_pending  <= '0;
      cur_missing  <= '0;
    end else if (field_start) begin
      prep_row     <= '0;
      prep_col     <= '0;
      prep_live    <= 1'b1;
      next_have    <= '0;
      next_pending <= '0;
      next_issued  <= '0;
      cur_have     <= '0;
      cur_pending  <= '0;
      cur_missing  <= '0;
    end else if (stop) begin
      // A stopped field reads no more candidates, and only takes in the
      // replies that are still on their way.
      prep_live    <= 1'b0;
      cur_missing  <= '0;
      next_have    <= next_have_new;
      next_pending <= next_pending_new;
      next_issued  <= next_issued_new;
      cur_have     <= cur_have_new;
      cur_pending  <= cur_pending_new;
    end else if (block_start) begin
      cur_have     <= next_have_new;
      cur_pending  <= next_pending_new;
      cur_missing  <= prep_live ? ~next_issued_new : 4'd0;
      next_have    <= '0;
      next_pending <= '0;
      next_issued  <= '0;
      prep_live    <= prep_live && !prep_last;
      prep_row     <= prep_row_next;
      prep_col     <= prep_col_next;
    end else begin
      next_have    <= next_have_new;
      next_pending <= next_pending_new;
      next_issued  <= next_issued_new;
      cur_have     <= cur_have_new;
      cur_pending  <= cur_pending_new;
      cur_missing  <= cur_missing_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      next_vector[t] <= next_vector_new[t];
      cur_vector[t]  <= block_start ? next_vector_new[t] : cur_vector_new[t];
    end
  end

  // LEFT CANDIDATE
  // The left neighbour is the block decided last, read from its vector.
  logic [11:0]       decided_fields;
  logic signed [7:0] left_vx;
  logic signed [1:0] left_vy;
  logic              left_ready;

  assign decided_vector = {4'd0, decided_fields};
  assign left_vx        = decided_fields[7:0];
  assign left_vy        = decided_fields[9:8];

  assign left_ready = pass_col == 7'd0 || decided_count == pass_index;

  // UPDATE CANDIDATES
  logic              even_block;
  logic signed [8:0] left_sum;
  logic signed [7:0] left_update_vx;
  logic signed [2:0] upper_sum;
  logic signed [1:0] upper_update_vy;
  logic signed [7:0] left_base_vx;
  logic signed [7:0] upper_vx;
  logic signed [1:0] upper_vy;

  assign even_block   = (pass_row[0] ^ pass_col[0]) == 1'b0;
  assign left_base_vx = (pass_col == 7'd0) ? 8'sd0 : left_vx;
  assign left_sum     = even_block ? 9'(left_base_vx) + STEP : 9'(left_base_vx) - STEP;
  assign upper_vx     = cur_vector[0][7:0];
  assign upper_vy     = cur_vector[0][9:8];
  assign upper_sum    = even_block ? 3'(upper_vy) + 3'sd1 : 3'(upper_vy) - 3'sd1;

  always_comb begin
    if (left_sum > 9'sd80) begin
      left_update_vx = 8'sd80;
    end else if (left_sum < -9'sd80) begin
      left_update_vx = -8'sd80;
    end else begin
      left_update_vx = 8'(left_sum);
    end
    if (upper_sum > 3'sd1) begin
      upper_update_vy = 2'sd1;
    end else if (upper_sum < -3'sd1) begin
      upper_update_vy = -2'sd1;
    end else begin
      upper_update_vy = 2'(upper_sum);
    end
  end

  // CANDIDATE SELECT
  always_comb begin
    cand_ready   = 1'b1;
    cand_vx      = 8'sd0;
    cand_vy      = 2'sd0;
    cand_penalty = pen_zero;
    case (cand_index)
      3'd1: begin
        cand_ready   = left_ready;
        cand_vx      = left_base_vx;
        cand_vy      = (pass_col == 7'd0) ? 2'sd0 : left_vy;
        cand_penalty = pen_spatial;
      end
      3'd2: begin
        cand_ready   = cur_have[0];
        cand_vx      = upper_vx;
        cand_vy      = upper_vy;
        cand_penalty = pen_spatial;
      end
      3'd3, 3'd4, 3'd5: begin
        cand_ready   = cur_have[2'(cand_index - 3'd2)];
        cand_vx      = cur_vector[2'(cand_index - 3'd2)][7:0];
        cand_vy      = cur_vector[2'(cand_index - 3'd2)][9:8];
        cand_penalty = pen_temporal;
      end
      3'd6: begin
        cand_ready   = left_ready;
        cand_vx      = left_update_vx;
        cand_vy      = (pass_col == 7'd0) ? 2'sd0 : left_vy;
        cand_penalty = pen_update;
      end
      3'd7: begin
        cand_ready   = cur_have[0];
        cand_vx      = upper_vx;
        cand_vy      = upper_update_vy;
        cand_penalty = pen_update;
      end
      default: ;
    endcase
  end

  // CHOICE
  // The previous field wins ties. Weave follows the previous field's best
  // match alone: zero motion, half a line below or above.
  logic              prev_wins;
  logic signed [7:0] chosen_h;
  logic signed [1:0] chosen_vy;
  logic [15:0]       chosen_cost;
  logic              chosen_paired;

  assign prev_wins     = prev_cost <= back_cost;
  assign chosen_h      = prev_wins ? prev_h : back_h;
  assign chosen_vy     = prev_wins ? prev_vy : back_vy;
  assign chosen_cost   = prev_wins ? prev_cost : back_cost;
  assign chosen_paired = prev_h != 8'sd0 || prev_vy == 2'sd1;

  // The minima hold until the next block's first pass, so the cost still
  // stands in the decided cycle.
  assign decided_cost = chosen_cost;

  logic [6:0] write_row;
  logic [6:0] write_col;

  // FIELD STATISTICS
  // A block counts once its frame block is written, so that a stop, which
  // drops the block being written, leaves no block counted that is not
  // written whole. A field has at most 8191 blocks, so both counts fit 13
  // bits and the cost sum, at most 8191 x 65535, fits 29 bits and never
  // reaches the saturation of the 32-bit report.
  logic [12:0] weave_blocks;
  logic [12:0] paired_blocks;
  logic [28:0] cost_blocks;

  assign weave_count  = 32'(weave_blocks);
  assign paired_count = 32'(paired_blocks);
  assign cost_sum     = 32'(cost_blocks);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided       <= 1'b0;
      decided_count <= '0;
      decided_row   <= '0;
      decided_col   <= '0;
      weave_blocks  <= '0;
      paired_blocks <= '0;
      cost_blocks   <= '0;
      vwrite_valid  <= 1'b0;
    end else if (field_start) begin
      decided       <= 1'b0;
      decided_count <= '0;
      decided_row   <= '0;
      decided_col   <= '0;
      weave_blocks  <= '0;
      paired_blocks <= '0;
      cost_blocks   <= '0;
      vwrite_valid  <= 1'b0;
    end else begin
      decided <= result_final;
      if (vwrite_valid && vwrite_ready) begin
        vwrite_valid <= 1'b0;
      end
      if (result_final) begin
        vwrite_valid <= 1'b1;
      end
      if (written) begin
        if (written_paired) begin
          paired_blocks <= paired_blocks + 13'd1;
        end else begin
          weave_blocks <= weave_blocks + 13'd1;
        end
        cost_blocks <= cost_blocks + 29'(written_cost);
      end
      if (decided) begin
        decided_count <= decided_count + 13'd1;
        if (decided_col == width - 7'd1) begin
          decided_col <= '0;
          decided_row <= decided_row + 7'd1;
        end else begin
          decided_col <= decided_col + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_final) begin
      decided_fields <= {!prev_wins, chosen_paired, chosen_vy, chosen_h};
      write_row      <= decided_row;
      write_col      <= decided_col;
    end
  end

  assign vwrite_data = {decided_vector, write_col, write_row};

  always_ff @(posedge clk) begin
    if (rst_n && written) begin
      assert (14'(weave_blocks) + 14'(paired_blocks) < 14'd8191 && 30'(cost_blocks) + 30'(written_cost) < 30'h2000_0000)
        else $error("field statistics beyond the blocks of a field");
    end
  end

  // A current-field read asks for a block that this field has decided.
  always_ff @(posedge clk) begin
    if (rst_n && vread_valid && !vread_data[2]) begin
      assert (14'(vread_data[9:3]) * 14'(width) + 14'(vread_data[16:10]) < 14'(decided_count))
        else $error("vector read of block (%0d, %0d), which the field has not decided", vread_data[9:3],
                    vread_data[16:10]);
    end
  end

  // One vector write at a time: blocks are decided a slot apart.
  always_ff @(posedge clk) begin
    if (rst_n && result_final) begin
      assert (!vwrite_valid || vwrite_ready)
        else $error("vector write still pending at the next decision");
    end
  end

endmodule

// West end of the memory chain: up-chain head register and down-chain side messages.
module dei_chain_head (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         up_stall,

  // up chain from chan0
  input  logic         up_valid,
  input  logic [1:0]   up_chan,
  input  logic         up_first,
  input  logic         up_last,
  input  logic [31:0]  up_addr,
  input  logic [31:0]  up_strb,
  input  logic [255:0] up_data,
  input  logic         up_side_valid,
  input  logic [1:0]   up_side_chan,
  input  logic [2:0]   up_side_kind,
  input  logic [47:0]  up_side_data,

  // up-chain beats and messages, each valid for exactly one cycle
  output logic         beat_valid,
  output logic [1:0]   beat_chan,
  output logic         beat_first,
  output logic         beat_last,
  output logic [31:0]  beat_addr,
  output logic [31:0]  beat_strb,
  output logic [255:0] beat_data,
  output logic         side_valid,
  output logic [1:0]   side_chan,
  output logic [2:0]   side_kind,
  output logic [47:0]  side_data,

  // down-chain side sources
  input  logic         vreply_valid,
  input  logic [1:0]   vreply_chan,
  input  logic [1:0]   vreply_tag,
  input  logic [15:0]  vreply_data,
  input  logic [3:0]   fence_request,
  output logic [3:0]   fence_grant,
  input  logic         param_valid,
  input  logic [1:0]   param_chan,
  input  logic [2:0]   param_number,
  input  logic [31:0]  param_value,
  output logic         param_grant,

  // down-chain side messages to chan0
  output logic         dn_side_valid,
  output logic [1:0]   dn_side_hop,
  output logic [1:0]   dn_side_kind,
  output logic [5:0]   dn_side_addr,
  output logic [31:0]  dn_side_data
);

  localparam logic [1:0] KIND_PARAM = 2'd0;
  localparam logic [1:0] KIND_VREPLY = 2'd1;
  localparam logic [1:0] KIND_FENCE_DONE = 2'd2;

  logic         head_valid;
  logic [1:0]   head_chan;
  logic         head_first;
  logic         head_last;
  logic [31:5]  head_addr;     // bursts are 32-byte aligned
  logic [31:0]  head_strb;
  logic [255:0] head_data;
  logic         head_side_valid;
  logic [1:0]   head_side_chan;
  logic [2:0]   head_side_kind;
  logic [47:0]  head_side_data;

  logic         fence_any;
  logic [1:0]   fence_chan;
  logic [2:0]   slot;
  logic [2:0]   slot_next;

  // UP-CHAIN HEAD REGISTER
  // The head holds with the rest of the chain, so a beat sitting here in a
  // stall cycle is passed on only in the next free cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_side_valid <= 1'b0;
    end else if (!up_stall) begin
      head_valid <= up_valid;
      head_side_valid <= up_side_valid;
    end
  end

  logic head_clk;

  dei_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~up_stall),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_chan <= up_chan;
    head_first <= up_first;
    head_last <= up_last;
    head_addr <= up_addr[31:5];
    head_strb <= up_strb;
    head_data <= up_data;
    head_side_chan <= up_side_chan;
    head_side_kind <= up_side_kind;
    head_side_data <= up_side_data;
  end

  assign beat_valid = head_valid & ~up_stall;
  assign beat_chan = head_chan;
  assign beat_first = head_first;
  assign beat_last = head_last;
  assign beat_addr = {head_addr, 5'd0};
  assign beat_strb = head_strb;
  assign beat_data = head_data;
  assign side_valid = head_side_valid & ~up_stall;
  assign side_chan = head_side_chan;
  assign side_kind = head_side_kind;
  assign side_data = head_side_data;

  always_ff @(posedge clk) begin
    if (rst_n && !up_stall && up_valid && up_first) begin
      assert (up_addr[4:0] == 5'd0)
        else $error("up chain: burst address %h not 32-byte aligned", up_addr);
    end
  end

  // UP-CHAIN SLOT COUNTER
  // It names the slot of the beat on chan0's up_out. CHAN_INDEX carries the
  // value that it has while the message sits on chan0's dn_in, so that
  // every partition can align its own counter.
  assign slot_next = up_stall ? slot : slot + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot_next;
    end
  end

  // DOWN SIDE ARBITER
  // Vector replies are never held back, the reply pipeline has no room.
  always_comb begin
    fence_any = |fence_request;
    fence_chan = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (fence_request[c]) begin
        fence_chan = 2'(c);
      end
    end
  end

  always_comb begin
    fence_grant = '0;
    param_grant = 1'b0;
    if (!vreply_valid) begin
      if (fence_any) begin
        fence_grant[fence_chan] = 1'b1;
      end else begin
        param_grant = param_valid;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_side_valid <= 1'b0;
    end else begin
      dn_side_valid <= vreply_valid | fence_any | param_valid;
    end
  end

  logic [2:0] side_addr;

  assign dn_side_addr = {3'd0, side_addr};

  always_ff @(posedge clk) begin
    if (vreply_valid) begin
      dn_side_hop <= vreply_chan;
      dn_side_kind <= KIND_VREPLY;
      side_addr <= {1'b0, vreply_tag};
      dn_side_data <= {16'd0, vreply_data};
    end else if (fence_any) begin
      dn_side_hop <= fence_chan;
      dn_side_kind <= KIND_FENCE_DONE;
      side_addr <= 3'd0;
      dn_side_data <= 32'd0;
    end else begin
      dn_side_hop <= param_chan;
      dn_side_kind <= KIND_PARAM;
      side_addr <= param_number;
      dn_side_data <= param_value;
      if (param_number == 3'd0) begin
        dn_side_data[4:2] <= slot_next;
      end
    end
  end

endmodule

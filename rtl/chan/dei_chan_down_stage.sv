// Down-chain register stage with beat take-off and parameter registers.
module dei_chan_down_stage (
  input  logic         clk,
  input  logic         rst_n,

  // Down chain from the west
  input  logic         dn_in_valid,
  input  logic [1:0]   dn_in_hop,
  input  logic [1:0]   dn_in_stream,
  input  logic [255:0] dn_in_data,
  input  logic         dn_in_side_valid,
  input  logic [1:0]   dn_in_side_hop,
  input  logic [1:0]   dn_in_side_kind,
  input  logic [5:0]   dn_in_side_addr,
  input  logic [31:0]  dn_in_side_data,

  // Down chain to the east
  output logic         dn_out_valid,
  output logic [1:0]   dn_out_hop,
  output logic [1:0]   dn_out_stream,
  output logic [255:0] dn_out_data,
  output logic         dn_out_side_valid,
  output logic [1:0]   dn_out_side_hop,
  output logic [1:0]   dn_out_side_kind,
  output logic [5:0]   dn_out_side_addr,
  output logic [31:0]  dn_out_side_data,

  // Beats taken here
  output logic         beat_valid,
  output logic [1:0]   beat_stream,
  output logic [255:0] beat_data,

  // Side messages taken here
  output logic         vreply_valid,
  output logic [1:0]   vreply_tag,
  output logic [15:0]  vreply_data,
  output logic         fence_done,
  output logic         index_load,
  output logic [2:0]   index_slot,

  // Parameters
  output logic         p_enable,
  output logic [1:0]   p_chan_index,
  output logic [6:0]   p_width,
  output logic [6:0]   p_height,
  output logic [11:0]  p_pen_zero,
  output logic [11:0]  p_pen_spatial,
  output logic [11:0]  p_pen_temporal,
  output logic [11:0]  p_pen_update,
  output logic         p_pace
);

  localparam logic [1:0] KIND_PARAM = 2'd0;
  localparam logic [1:0] KIND_VREPLY = 2'd1;
  localparam logic [1:0] KIND_FENCE_DONE = 2'd2;

  localparam logic [5:0] PARAM_CHAN_INDEX = 6'd0;
  localparam logic [5:0] PARAM_ENABLE = 6'd1;
  localparam logic [5:0] PARAM_GEOMETRY = 6'd2;
  localparam logic [5:0] PARAM_PENALTY_A = 6'd3;
  localparam logic [5:0] PARAM_PENALTY_B = 6'd4;
  localparam logic [5:0] PARAM_PACE = 6'd5;

  // CHAIN REGISTERS
  // One register holds the beat for both the east output and the local
  // take-off, and the hop is counted down before it.
  logic side_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_out_valid <= 1'b0;
      beat_valid <= 1'b0;
      dn_out_side_valid <= 1'b0;
      side_local <= 1'b0;
    end else begin
      dn_out_valid <= dn_in_valid && (dn_in_hop != 2'd0);
      beat_valid <= dn_in_valid && (dn_in_hop == 2'd0);
      dn_out_side_valid <= dn_in_side_valid && (dn_in_side_hop != 2'd0);
      side_local <= dn_in_side_valid && (dn_in_side_hop == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    dn_out_hop <= dn_in_hop - 2'd1;
    dn_out_stream <= dn_in_stream;
    dn_out_data <= dn_in_data;
    dn_out_side_hop <= dn_in_side_hop - 2'd1;
    dn_out_side_kind <= dn_in_side_kind;
    dn_out_side_addr <= dn_in_side_addr;
    dn_out_side_data <= dn_in_side_data;
  end

  assign beat_stream = dn_out_stream;
  assign beat_data = dn_out_data;

  // SIDE MESSAGES
  logic param_write;

  assign param_write = side_local && (dn_out_side_kind == KIND_PARAM);
  assign vreply_valid = side_local && (dn_out_side_kind == KIND_VREPLY);
  assign vreply_tag = dn_out_side_addr[1:0];
  assign vreply_data = dn_out_side_data[15:0];
  assign fence_done = side_local && (dn_out_side_kind == KIND_FENCE_DONE);
  assign index_load = param_write && (dn_out_side_addr == PARAM_CHAN_INDEX);
  assign index_slot = dn_out_side_data[4:2];

  // PARAMETER REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_enable <= 1'b0;
      p_chan_index <= 2'd0;
      p_width <= 7'd120;
      p_height <= 7'd68;
      p_pen_zero <= 12'h000;
      p_pen_spatial <= 12'h010;
      p_pen_temporal <= 12'h020;
      p_pen_update <= 12'h040;
      p_pace <= 1'b0;
    end else if (param_write) begin
      case (dn_out_side_addr)
        PARAM_CHAN_INDEX: begin
          p_chan_index <= dn_out_side_data[1:0];
        end
        PARAM_ENABLE: begin
          p_enable <= dn_out_side_data[0];
        end
        PARAM_GEOMETRY: begin
          p_width <= dn_out_side_data[6:0];
          p_height <= dn_out_side_data[22:16];
        end
        PARAM_PENALTY_A: begin
          p_pen_zero <= dn_out_side_data[11:0];
          p_pen_spatial <= dn_out_side_data[27:16];
        end
        PARAM_PENALTY_B: begin
          p_pen_temporal <= dn_out_side_data[11:0];
          p_pen_update <= dn_out_side_data[27:16];
        end
        PARAM_PACE: begin
          p_pace <= dn_out_side_data[0];
        end
        default: begin
        end
      endcase
    end
  end

endmodule

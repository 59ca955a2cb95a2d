// APB4 subordinate in the APB clock domain, forwarding each transfer to the core by handshake.
module dei_apb_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core state, already synchronized to this clock
  input  logic        core_running,

  // crossing to the core domain
  output logic        request,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  output logic [3:0]  request_strb,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_RELEASE = 2'd2;
  localparam logic [1:0] STATE_RESET = 2'd3;

  logic [1:0] state;
  logic       ack_sync;
  logic       start;

  dei_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // A transfer is taken in its setup phase or, right after a reset, in its
  // access phase. The cycle that completes a transfer starts none. The
  // reset state differs from WAIT and RELEASE in one bit each, so that no
  // start is seen while a reset clears the state, and the held words stay
  // as they are until the core side has seen the reset.
  assign start = psel & ~pready & (state == STATE_IDLE) & ~ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_RESET;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      case (state)
        STATE_IDLE: begin
          if (start && !core_running) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (start) begin
            state <= STATE_WAIT;
            request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (!core_running) begin
            state <= STATE_RELEASE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (ack_sync) begin
            state <= STATE_RELEASE;
            request <= 1'b0;
            pready <= 1'b1;
            prdata <= core_rdata;
          end
        end
        STATE_RELEASE: begin
          if (!ack_sync || !core_running) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // CROSSING REGISTERS
  // No reset: they are read by the core only while the request is high.
  always_ff @(posedge clk) begin
    if (start) begin
      request_addr <= paddr;
      request_wdata <= pwdata;
      request_write <= pwrite;
      request_strb <= pwrite ? pstrb : 4'd0;
    end
  end

endmodule

`timescale 1ns/1ps

module dei_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [1:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  // PLANE LAYOUT
  localparam logic [31:0] FIELD_STRIDE = 32'h0027_E000;
  localparam logic [31:0] LUMA_STRIDE = 32'h000F_F000;
  localparam logic [31:0] FRAME_STRIDE = 32'h004F_B000;
  localparam logic [31:0] VECTOR_STRIDE = 32'h0000_5000;
  localparam int PLANE_FIELD = 0;
  localparam int PLANE_LUMA = 1;
  localparam int PLANE_FRAME = 2;
  localparam int PLANE_VECTOR = 3;

  typedef struct packed {
    logic [1:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [7:0]  beats;
    logic [63:0] ready;
    logic        error;
    logic        held;    // its beats reach the store with the response
  } burst_t;

  typedef struct {
    bit [26:0]    index;
    logic [255:0] data;
    logic [31:0]  strobe;
  } held_beat_t;

  // STORAGE
  // The beat store and its queries live in a class, because class methods are compiled
  // once while module functions are expanded at every call.
  class beat_store;
    logic [255:0] data [bit [26:0]];           // bytes never written read as zero
    real          write_time [bit [26:0]];
    real          response_time [bit [26:0]];
    int           pending [bit [26:0]];        // write bursts accepted on AW and not yet answered

    function logic [255:0] peek(input bit [26:0] beat);
      return data.exists(beat) ? data[beat] : '0;
    endfunction

    // Bytes address .. address + count - 1, the first in bits 7:0.
    function logic [319:0] read_bytes(input logic [31:0] address, input int count);
      logic [319:0] result;
      logic [255:0] beat;
      bit [26:0]    beat_index;
      int           offset;
      result = '0;
      beat_index = address[31:5];
      offset = address[4:0];
      beat = peek(beat_index);
      for (int i = 0; i < count; i++) begin
        result[8*i +: 8] = beat[8*offset +: 8];
        offset++;
        if (offset == 32) begin
          offset = 0;
          beat_index++;
          beat = peek(beat_index);
        end
      end
      return result;
    endfunction

    function bit beat_pending(input bit [26:0] beat_index);
      return pending.exists(beat_index) && pending[beat_index] > 0;
    endfunction

    // Beats of address .. address + count - 1 that were written after moment, or whose
    // write has no response yet or got it after moment.
    function int late_beats(input logic [31:0] address, input int count, input real moment);
      int late;
      late = 0;
      for (bit [26:0] beat_index = address[31:5]; beat_index <= (address + count - 1) >> 5; beat_index++) begin
        if (beat_pending(beat_index)) late++;
        else if (write_time.exists(beat_index) && write_time[beat_index] > moment) late++;
        else if (response_time.exists(beat_index) && response_time[beat_index] > moment) late++;
      end
      return late;
    endfunction

    // Beats wholly inside address .. address + count - 1 that were written after moment.
    function int written_after(input logic [31:0] address, input int count, input real moment);
      int found;
      bit [26:0] first, last;
      found = 0;
      first = (address + 31) >> 5;
      last = ((address + count) >> 5);
      for (bit [26:0] beat_index = first; beat_index < last; beat_index++)
        if (write_time.exists(beat_index) && write_time[beat_index] > moment) found++;
      return found;
    endfunction

    // Beats touching address .. address + count - 1 that were last written after moment.
    function int touched_after(input logic [31:0] address, input int count, input real moment);
      int found;
      found = 0;
      for (bit [26:0] beat_index = address[31:5]; beat_index <= (address + count - 1) >> 5; beat_index++)
        if (write_time.exists(beat_index) && write_time[beat_index] > moment) found++;
      return found;
    endfunction

    // Beats touching address .. address + count - 1 that were never written, or not since moment.
    function int stale_beats(input logic [31:0] address, input int count, input real moment);
      int found;
      found = 0;
      for (bit [26:0] beat_index = address[31:5]; beat_index <= (address + count - 1) >> 5; beat_index++)
        if (!write_time.exists(beat_index) || write_time[beat_index] <= moment) found++;
      return found;
    endfunction

    function void write(input bit [26:0] beat_index, input logic [255:0] wdata, input logic [31:0] strobe);
      logic [255:0] merged;
      merged = peek(beat_index);
      for (int i = 0; i < 32; i++) if (strobe[i]) merged[8*i +: 8] = wdata[8*i +: 8];
      data[beat_index] = merged;
      write_time[beat_index] = $realtime;
    endfunction

    function void accept(input bit [26:0] beat_index);
      pending[beat_index] = pending.exists(beat_index) ? pending[beat_index] + 1 : 1;
    endfunction

    function void respond(input bit [26:0] beat_index);
      if (pending.exists(beat_index)) pending[beat_index] = pending[beat_index] - 1;
      response_time[beat_index] = $realtime;
    endfunction

    function void clear();
      data.delete();
      write_time.delete();
      response_time.delete();
      pending.delete();
    endfunction
  endclass

  beat_store store = new;

  // SETTINGS
  int          width;
  int          height;
  bit   [3:0]  enabled;
  logic [31:0] field_base [0:3];
  logic [31:0] luma_base [0:3];
  logic [31:0] frame_base [0:3];
  logic [31:0] vector_base [0:3];
  bit          idle_required;     // no request may be made
  int          aw_low_percent;
  int          ar_low_percent;
  int          ar_hold_percent;   // chance of a long ARREADY-low run
  bit          ar_trap_armed;     // ARREADY answers ARVALID, and the first AR inside the trap is held
  logic [1:0]  ar_trap_id;
  logic [31:0] ar_trap_low;
  logic [31:0] ar_trap_high;
  bit          write_stalls;      // WREADY-low episodes of at most 96 cycles, 200 apart
  bit          hold_wready_low;
  bit          bound_stalls;      // WREADY and AWREADY low 96 cycles, then high 200, repeated
  int          wready_stall;      // WREADY alone low this many cycles, repeated, when above 0
  int          wready_gap;        // then high this many cycles
  int          wready_gap_max;    // or a number drawn up to this, when above wready_gap
  int          r_gap_percent;
  int          read_latency_min;
  int          read_latency_max;
  int          long_latency_percent;
  int          vector_latency;    // latency of vector-plane reads when above 0
  int          vector_latency_max;  // drawn up to this when above vector_latency
  int          b_latency_min;
  int          b_latency_max;
  bit          interleave;
  int          bresp_errors [0:3];
  int          rresp_errors [0:3];
  int          b_hold_min;        // B responses held back in stretches of these many cycles
  int          b_hold_max;
  int          b_free_min;        // and let through for these many cycles in between
  int          b_free_max;
  bit          write_on_response; // written data is seen by reads only once the burst has its response

  // STATUS
  longint      cycle;
  int          errors;
  int          reset_cycles;
  longint      plane_read_beats;  // R beats of field store and luma planes
  longint      write_beats;
  longint      read_beats;
  longint      aw_count;
  longint      ar_count;
  longint      last_aw_cycle;
  longint      last_ar_cycle;
  int          last_ar_len;
  int          longest_wready_low;
  bit          ar_trapped;        // cleared by the testbench together with ar_hold_left
  longint      ar_trap_cycle;

  // INTERNAL STATE
  burst_t      aw_queue [$];
  burst_t      b_queue [4][$];
  burst_t      r_queue [4][$];
  int          r_head_beats [0:3];
  logic [63:0] b_last_ready [0:3];
  logic [63:0] r_last_ready [0:3];
  int          current_r_id;
  int          stall_left;
  int          stall_gap;
  bit          stall_solid;
  int          ar_hold_left;
  int          wready_low_run;
  int          bound_phase;
  int          wready_phase;
  int          wready_period;
  int          since_reset;
  bit          aw_waiting, w_waiting, ar_waiting;
  logic [47:0] aw_held;
  logic [288:0] w_held;
  logic [47:0] ar_held;
  held_beat_t  held_beats [4][$];
  bit          b_holding;
  int          b_phase_left;
  int          longest_b_hold;

  function automatic void report(input string text);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns axi: %s", $realtime, text);
  endfunction

  // ACCESS FROM THE TESTBENCH
  function automatic logic [319:0] read_bytes(input logic [31:0] address, input int count);
    return store.read_bytes(address, count);
  endfunction

  function automatic int late_beats(input logic [31:0] address, input int count, input real moment);
    return store.late_beats(address, count, moment);
  endfunction

  function automatic int written_after(input logic [31:0] address, input int count, input real moment);
    return store.written_after(address, count, moment);
  endfunction

  function automatic int touched_after(input logic [31:0] address, input int count, input real moment);
    return store.touched_after(address, count, moment);
  endfunction

  function automatic int stale_beats(input logic [31:0] address, input int count, input real moment);
    return store.stale_beats(address, count, moment);
  endfunction

  function automatic void clear();
    store.clear();
  endfunction

  function automatic void quiet_settings();
    aw_low_percent = 0;
    ar_low_percent = 0;
    ar_hold_percent = 0;
    ar_trap_armed = 0;
    write_stalls = 0;
    hold_wready_low = 0;
    bound_stalls = 0;
    r_gap_percent = 0;
    read_latency_min = 4;
    read_latency_max = 4;
    long_latency_percent = 0;
    b_latency_min = 1;
    b_latency_max = 1;
    interleave = 0;
    b_hold_min = 0;
    b_hold_max = 0;
    b_free_min = 0;
    b_free_max = 0;
    write_on_response = 0;
  endfunction

  // ADDRESS MAP
  // Finds the plane buffer holding address for channel id, with the byte offset in it.
  function automatic bit locate(input logic [1:0] id, input logic [31:0] address,
                                output int plane, output int buffer, output logic [31:0] offset);
    logic [31:0] start;
    plane = -1;
    buffer = -1;
    offset = 0;
    for (int b = 0; b < 4; b++) begin
      start = field_base[id] + b * FIELD_STRIDE;
      if (address >= start && address - start < width * 544 * 40) begin
        plane = PLANE_FIELD;
        buffer = b;
        offset = address - start;
        return 1;
      end
      start = luma_base[id] + b * LUMA_STRIDE;
      if (address >= start && address - start < width * 544 * 16) begin
        plane = PLANE_LUMA;
        buffer = b;
        offset = address - start;
        return 1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      start = frame_base[id] + b * FRAME_STRIDE;
      if (address >= start && address - start < width * 1088 * 40) begin
        plane = PLANE_FRAME;
        buffer = b;
        offset = address - start;
        return 1;
      end
      start = vector_base[id] + b * VECTOR_STRIDE;
      if (address >= start && address - start < height * 256) begin
        plane = PLANE_VECTOR;
        buffer = b;
        offset = address - start;
        return 1;
      end
    end
    return 0;
  endfunction

  // Whether byte offset lies on a line (or vector row) that exists.
  function automatic bit in_use(input int plane, input logic [31:0] offset);
    case (plane)
      PLANE_FIELD:  return offset / (544 * 40) < width && (offset % (544 * 40)) / 40 < 8 * height;
      PLANE_LUMA:   return offset / (544 * 16) < width && (offset % (544 * 16)) / 16 < 8 * height;
      PLANE_FRAME:  return offset / (1088 * 40) < width && (offset % (1088 * 40)) / 40 < 16 * height;
      PLANE_VECTOR: return offset / 256 < height;
      default:      return 0;
    endcase
  endfunction

  function automatic string plane_name(input int plane);
    case (plane)
      PLANE_FIELD:  return "field store";
      PLANE_LUMA:   return "luma plane";
      PLANE_FRAME:  return "frame";
      PLANE_VECTOR: return "vector plane";
      default:      return "no plane";
    endcase
  endfunction

  function automatic void check_burst(input string kind, input logic [1:0] id, input logic [31:0] address,
                                      input logic [7:0] len, input logic [2:0] size, input logic [1:0] burst,
                                      input int max_len);
    int plane, buffer;
    logic [31:0] offset;
    if (size !== 3'b101) report($sformatf("%s size %b at %h", kind, size, address));
    if (burst !== 2'b01) report($sformatf("%s burst type %b at %h", kind, burst, address));
    if (address[4:0] != 0) report($sformatf("%s address %h not 32-byte aligned", kind, address));
    if (len + 1 > max_len) report($sformatf("%s of %0d beats at %h", kind, len + 1, address));
    if ({20'd0, address[11:0]} + (len + 1) * 32 > 4096)
      report($sformatf("%s at %h of %0d beats crosses 4 KB", kind, address, len + 1));
    if (!enabled[id]) report($sformatf("%s with ID %0d of a disabled channel at %h", kind, id, address));
    for (int i = 0; i <= len; i++) begin
      if (!locate(id, address + i * 32, plane, buffer, offset))
        report($sformatf("%s beat at %h outside the planes of channel %0d", kind, address + i * 32, id));
      else if (kind == "read" && plane == PLANE_FRAME)
        report($sformatf("read of channel %0d frame at %h", id, address + i * 32));
      else if (kind == "read" && !in_use(plane, offset))
        report($sformatf("read beat at %h beyond the lines of channel %0d %s", address + i * 32, id,
                         plane_name(plane)));
      if (kind == "read" && store.beat_pending(27'(address[31:5] + i)))
        report($sformatf("read of %h issued while a write to it awaits its response", address + i * 32));
    end
  endfunction

  function automatic longint latency(input int low, input int high);
    if (high <= low) return low;
    return low + $urandom_range(high - low, 0);
  endfunction

  // RESET
  function automatic void reset_state();
    aw_queue.delete();
    for (int i = 0; i < 4; i++) begin
      b_queue[i].delete();
      r_queue[i].delete();
      r_head_beats[i] = 0;
      b_last_ready[i] = 0;
      r_last_ready[i] = 0;
      held_beats[i].delete();
    end
    b_holding = 0;
    b_phase_left = 0;
    store.pending.delete();
    current_r_id = -1;
    stall_left = 0;
    stall_gap = 200;
    stall_solid = 0;
    ar_hold_left = 0;
    wready_low_run = 0;
    bound_phase = 0;
    wready_phase = 0;
    wready_period = wready_stall + wready_gap;
    since_reset = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
  endfunction

  initial begin
    width = 1;
    height = 1;
    enabled = 0;
    for (int c = 0; c < 4; c++) begin
      field_base[c] = 0;
      luma_base[c] = 0;
      frame_base[c] = 0;
      vector_base[c] = 0;
      bresp_errors[c] = 0;
      rresp_errors[c] = 0;
    end
    idle_required = 0;
    quiet_settings();
    if ($value$plusargs("vector_latency=%d", vector_latency))
      $display("vector-plane reads answered after %0d cycles", vector_latency);
    else
      vector_latency = 0;
    if (!$value$plusargs("vector_latency_max=%d", vector_latency_max)) vector_latency_max = 0;
    if (!$value$plusargs("wready_stall=%d", wready_stall)) wready_stall = 0;
    if (!$value$plusargs("wready_gap=%d", wready_gap)) wready_gap = 200;
    if (!$value$plusargs("wready_gap_max=%d", wready_gap_max)) wready_gap_max = 0;
    if (wready_stall > 0)
      $display("WREADY low for %0d cycles, then high for %0d to %0d, through the run", wready_stall, wready_gap,
               wready_gap_max > wready_gap ? wready_gap_max : wready_gap);
    cycle = 0;
    errors = 0;
    reset_cycles = 0;
    plane_read_beats = 0;
    write_beats = 0;
    read_beats = 0;
    aw_count = 0;
    ar_count = 0;
    last_aw_cycle = -1;
    last_ar_cycle = -1;
    last_ar_len = 0;
    longest_wready_low = 0;
    ar_trapped = 0;
    ar_trap_cycle = 0;
    ar_trap_id = 0;
    ar_trap_low = 0;
    ar_trap_high = 0;
    aw_held = '0;
    w_held = '0;
    ar_held = '0;
    longest_b_hold = 0;
    reset_state();
    axi_awready = 0;
    axi_wready = 0;
    axi_bid = 0;
    axi_bresp = 0;
    axi_bvalid = 0;
    axi_arready = 0;
    axi_rid = 0;
    axi_rdata = '0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_rvalid = 0;
  end

  // CLOCKED MODEL
  // Handshakes are judged on the values before the edge, and every output is updated
  // with a nonblocking assignment so that the design samples the old value.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
      axi_awready <= 0;
      axi_wready <= 0;
      axi_bvalid <= 0;
      axi_arready <= 0;
      axi_rvalid <= 0;
      axi_rlast <= 0;
    end else begin
      bit aw_fire, w_fire, b_fire, ar_fire, r_fire;
      burst_t entry;
      bit [26:0] beat_index;
      int plane, buffer, candidates, pick, n, highest;
      logic [31:0] offset, address;
      logic [63:0] ready;

      cycle++;
      since_reset++;

      // PROTOCOL SAMPLING
      if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid}))
        report("AXI valid unknown outside reset");
      if (since_reset > 8 && (axi_bready !== 1'b1 || axi_rready !== 1'b1))
        report($sformatf("BREADY %b RREADY %b outside reset", axi_bready, axi_rready));
      if (idle_required && (axi_awvalid || axi_wvalid || axi_arvalid))
        report("AXI request while every channel is disabled after a reset");
      if (aw_waiting && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} !== aw_held))
        report("AW changed or dropped before AWREADY");
      if (w_waiting && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} !== w_held))
        report("W changed or dropped before WREADY");
      if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} !== ar_held))
        report("AR changed or dropped before ARREADY");

      aw_fire = axi_awvalid && axi_awready;
      w_fire = axi_wvalid && axi_wready;
      b_fire = axi_bvalid && axi_bready;
      ar_fire = axi_arvalid && axi_arready;
      r_fire = axi_rvalid && axi_rready;

      aw_waiting = axi_awvalid && !axi_awready;
      aw_held = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      w_waiting = axi_wvalid && !axi_wready;
      w_held = {axi_wdata, axi_wstrb, axi_wlast};
      ar_waiting = axi_arvalid && !axi_arready;
      ar_held = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

      // WRITE ADDRESS
      if (aw_fire) begin
        check_burst("write", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, 2);
        entry = '0;
        entry.id = axi_awid;
        entry.addr = axi_awaddr;
        entry.len = axi_awlen;
        entry.held = write_on_response;
        aw_queue.push_back(entry);
        for (int i = 0; i <= axi_awlen; i++) begin
          beat_index = axi_awaddr[31:5] + i;
          store.accept(beat_index);
        end
        aw_count++;
        last_aw_cycle = cycle;
      end

      // WRITE DATA
      if (w_fire) begin
        if (aw_queue.size() == 0) begin
          report("W beat before its AW");
        end else begin
          entry = aw_queue[0];
          address = entry.addr + entry.beats * 32;
          beat_index = address[31:5];
          if (axi_wstrb == 0) report($sformatf("W beat at %h with no strobe set", address));
          if (axi_wlast !== (entry.beats == entry.len))
            report($sformatf("WLAST %b on beat %0d of a %0d-beat burst at %h", axi_wlast, entry.beats,
                             entry.len + 1, entry.addr));
          highest = 0;
          for (int i = 0; i < 32; i++) if (axi_wstrb[i]) highest = i;
          if (locate(entry.id, address + highest, plane, buffer, offset) && !in_use(plane, offset))
            report($sformatf("write of channel %0d %s at %h beyond its lines (strobes %h)", entry.id,
                             plane_name(plane), address, axi_wstrb));
          if (entry.held) held_beats[entry.id].push_back('{beat_index, axi_wdata, axi_wstrb});
          else store.write(beat_index, axi_wdata, axi_wstrb);
          write_beats++;
          entry.beats++;
          if (entry.beats > entry.len) begin
            void'(aw_queue.pop_front());
            ready = cycle + latency(b_latency_min, b_latency_max);
            if (ready < b_last_ready[entry.id]) ready = b_last_ready[entry.id];
            b_last_ready[entry.id] = ready;
            entry.ready = ready;
            if (bresp_errors[entry.id] > 0) begin
              entry.error = 1;
              bresp_errors[entry.id]--;
            end
            b_queue[entry.id].push_back(entry);
          end else begin
            aw_queue[0] = entry;
          end
        end
      end

      if (aw_fire) begin
        n = 0;
        foreach (aw_queue[i]) if (aw_queue[i].beats == 0) n++;
        if (n > 4) report($sformatf("AW runs %0d bursts ahead of W", n));
      end

      // WRITE RESPONSE
      if (b_fire) begin
        if (b_queue[axi_bid].size() == 0) begin
          report("B handshake with no burst");
        end else begin
          entry = b_queue[axi_bid].pop_front();
          for (int i = 0; i <= entry.len; i++) begin
            beat_index = entry.addr[31:5] + i;
            if (entry.held) begin
              held_beat_t beat;
              beat = held_beats[axi_bid].pop_front();
              if (beat.index != beat_index) report($sformatf("held beat %h answered as %h", beat.index, beat_index));
              store.write(beat.index, beat.data, beat.strobe);
            end
            store.respond(beat_index);
          end
        end
      end

      // READ ADDRESS
      if (ar_fire) begin
        check_burst("read", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, 16);
        entry = '0;
        entry.id = axi_arid;
        entry.addr = axi_araddr;
        entry.len = axi_arlen;
        if ($urandom_range(99, 0) < long_latency_percent) ready = cycle + latency(100, 250);
        else ready = cycle + latency(read_latency_min, read_latency_max);
        if (vector_latency > 0 && locate(axi_arid, axi_araddr, plane, buffer, offset) && plane == PLANE_VECTOR)
          ready = cycle + latency(vector_latency, vector_latency_max);
        if (ready < r_last_ready[axi_arid]) ready = r_last_ready[axi_arid];
        r_last_ready[axi_arid] = ready;
        entry.ready = ready;
        if (rresp_errors[axi_arid] > 0) begin
          entry.error = 1;
          rresp_errors[axi_arid]--;
        end
        r_queue[axi_arid].push_back(entry);
        ar_count++;
        last_ar_cycle = cycle;
        last_ar_len = axi_arlen + 1;
      end

      // READ DATA
      if (r_fire && r_queue[axi_rid].size() == 0) begin
        report("R handshake with no burst");
      end else if (r_fire) begin
        read_beats++;
        entry = r_queue[axi_rid][0];
        if (locate(entry.id, entry.addr + r_head_beats[axi_rid] * 32, plane, buffer, offset)
            && (plane == PLANE_FIELD || plane == PLANE_LUMA))
          plane_read_beats++;
        r_head_beats[axi_rid]++;
        if (r_head_beats[axi_rid] > entry.len) begin
          void'(r_queue[axi_rid].pop_front());
          r_head_beats[axi_rid] = 0;
          if (current_r_id == axi_rid) current_r_id = -1;
        end
      end

      // NEXT OUTPUTS
      axi_awready <= ($urandom_range(99, 0) >= aw_low_percent);

      // While the trap is armed, ARREADY rises only in the cycle after ARVALID, so that the
      // trapped request is seen before it can be taken.
      if (ar_hold_left > 0) begin
        ar_hold_left--;
        axi_arready <= 0;
      end else if (ar_trap_armed) begin
        if (axi_arvalid && !ar_fire && axi_arid == ar_trap_id && axi_araddr >= ar_trap_low
            && axi_araddr < ar_trap_high) begin
          ar_trap_armed = 0;
          ar_trapped = 1;
          ar_trap_cycle = cycle;
          ar_hold_left = 1 << 30;
          axi_arready <= 0;
        end else begin
          axi_arready <= axi_arvalid && !ar_fire;
        end
      end else if (ar_hold_percent > 0 && $urandom_range(999, 0) < ar_hold_percent) begin
        ar_hold_left = 10 + $urandom_range(30, 0);
        axi_arready <= 0;
      end else begin
        axi_arready <= ($urandom_range(99, 0) >= ar_low_percent);
      end

      // A stall episode keeps WREADY low for at most 96 cycles in all, solid or broken up,
      // and the next one starts at least 200 cycles after it.
      if (hold_wready_low) begin
        axi_wready <= 0;
      end else if (stall_left > 0) begin
        stall_left--;
        axi_wready <= stall_solid ? 1'b0 : ($urandom_range(1, 0) == 1);
        if (stall_left == 0) stall_gap = 200 + $urandom_range(400, 0);
      end else begin
        if (stall_gap > 0) stall_gap--;
        if (write_stalls && stall_gap == 0 && $urandom_range(49, 0) == 0) begin
          stall_left = ($urandom_range(2, 0) == 0) ? 80 + $urandom_range(16, 0) : 1 + $urandom_range(95, 0);
          stall_solid = $urandom_range(1, 0);
          axi_wready <= 0;
          stall_left--;
          if (stall_left == 0) stall_gap = 200 + $urandom_range(400, 0);
        end else begin
          axi_wready <= 1;
        end
      end
      // Stalls at the bound override both, and a long hold keeps WREADY low through them.
      if (bound_stalls) begin
        axi_awready <= bound_phase >= 96;
        axi_wready <= bound_phase >= 96 && !hold_wready_low;
        bound_phase = bound_phase == 295 ? 0 : bound_phase + 1;
      end else begin
        bound_phase = 0;
      end

      // Stalls of WREADY alone, from the reset on
      if (wready_stall > 0) begin
        if (wready_phase < wready_stall) axi_wready <= 0;
        wready_phase++;
        if (wready_phase >= wready_period) begin
          wready_phase = 0;
          wready_period = wready_stall + (wready_gap_max > wready_gap ? $urandom_range(wready_gap_max, wready_gap)
                                                                      : wready_gap);
        end
      end

      if (!axi_wready) wready_low_run++;
      else wready_low_run = 0;
      if (wready_low_run > longest_wready_low) longest_wready_low = wready_low_run;

      // B HOLD
      // Responses are held back in long stretches with short gaps between, which the
      // protocol allows, since it bounds no write response latency.
      if (b_hold_max > 0) begin
        if (b_phase_left == 0) begin
          b_holding = !b_holding;
          b_phase_left = b_holding ? latency(b_hold_min, b_hold_max) : latency(b_free_min, b_free_max);
          if (b_holding && b_phase_left > longest_b_hold) longest_b_hold = b_phase_left;
        end
        b_phase_left--;
      end else begin
        b_holding = 0;
      end

      if (b_holding && !(axi_bvalid && !b_fire)) begin
        axi_bvalid <= 0;
      end else if (!(axi_bvalid && !b_fire)) begin
        candidates = 0;
        pick = -1;
        for (int i = 0; i < 4; i++)
          if (b_queue[i].size() > 0 && b_queue[i][0].ready <= cycle) begin
            candidates++;
            if ($urandom_range(candidates - 1, 0) == 0) pick = i;
          end
        if (pick >= 0) begin
          axi_bvalid <= 1;
          axi_bid <= pick[1:0];
          axi_bresp <= b_queue[pick][0].error ? 2'b10 : 2'b00;
        end else begin
          axi_bvalid <= 0;
        end
      end

      if (!(axi_rvalid && !r_fire)) begin
        pick = -1;
        if (!interleave && current_r_id >= 0) begin
          pick = current_r_id;
        end else begin
          candidates = 0;
          for (int i = 0; i < 4; i++)
            if (r_queue[i].size() > 0 && r_queue[i][0].ready <= cycle) begin
              candidates++;
              if ($urandom_range(candidates - 1, 0) == 0) pick = i;
            end
        end
        if (pick >= 0 && r_gap_percent > 0 && $urandom_range(99, 0) < r_gap_percent) pick = -1;
        if (pick >= 0) begin
          entry = r_queue[pick][0];
          address = entry.addr + r_head_beats[pick] * 32;
          beat_index = address[31:5];
          if (store.beat_pending(beat_index))
            report($sformatf("read of %h returned while a write to it awaits its response", address));
          current_r_id = pick;
          axi_rvalid <= 1;
          axi_rid <= pick[1:0];
          axi_rdata <= store.peek(beat_index);
          axi_rresp <= entry.error ? 2'b10 : 2'b00;
          axi_rlast <= (r_head_beats[pick] == entry.len);
        end else begin
          axi_rvalid <= 0;
          axi_rlast <= 0;
        end
      end
    end
  end

  // Valid signals are judged from the third edge in reset, once the reset has reached
  // every register.
  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 0;
    end else begin
      if (reset_cycles >= 3 && ((axi_awvalid !== 1'b0) || (axi_wvalid !== 1'b0) || (axi_arvalid !== 1'b0)))
        report("AXI valid not low in reset");
      reset_cycles <= reset_cycles + 1;
    end
  end

endmodule

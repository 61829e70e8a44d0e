// Update writer and frame state

module dda_update_writer
  import dda_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // update port
  input  logic                 upd_valid,
  output logic                 upd_ready,
  input  logic [UPD_BITS-1:0]  upd_data,

  // cluster state
  input  logic                 core_up,
  input  logic                 drained,
  output logic                 ray_allow_quiet,
  output logic                 ray_allow_offered,

  // macrocell bitmap words and the clear, over the dispatch bus
  output logic                 broadcast_valid,
  output logic [1:0]           broadcast_kind,
  output logic [74:0]          broadcast_data,

  // SRAM access, macros 0-1 brick, 2-3 base, 4-7 pool
  output logic [7:0]           write_ce,
  output logic                 write_we,
  output logic [7:0]           write_addr,
  output logic [1:0][63:0]     brick_wdata,
  output logic [1:0][63:0]     base_wdata,
  output logic [3:0][127:0]    pool_wdata,
  input  logic [1:0][63:0]     brick_rdata,
  input  logic [1:0][63:0]     base_rdata,
  input  logic [3:0][127:0]    pool_rdata,

  // BIST
  input  logic                 bist_request,
  output logic                 bist_start,
  input  logic                 bist_busy,

  // status and events
  output logic                 frame_open,
  output logic                 bist_waiting,
  output logic                 writer_idle,
  output logic                 error_target,
  output logic                 error_index,
  output logic                 error_parity,
  output logic                 frame_closed
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_OPEN,
    STATE_CLOSE,
    STATE_BIST
  } state_t;

  localparam logic [3:0] TARGET_MACRO = 4'd0;
  localparam logic [3:0] TARGET_BRICK = 4'd1;
  localparam logic [3:0] TARGET_BASE = 4'd2;
  localparam logic [3:0] TARGET_POOL = 4'd3;
  localparam logic [3:0] TARGET_END = 4'd4;

  state_t                      state;
  state_t                      state_quiet;
  state_t                      state_offered;
  state_t                      state_next;
  logic                        pending;
  logic                        pending_next;
  logic                        start_now;
  logic                        close_done;
  logic                        bist_over;
  logic                        bist_seen;
  logic [1:0]                  hold;
  logic [1:0]                  hold_quiet;
  logic [1:0]                  hold_load;
  logic [1:0]                  hold_next;
  logic                        ready_quiet;
  logic                        port_holds;
  logic                        ready_next;
  logic                        open_next;
  logic                        accept;
  logic [3:0]                  port_target;
  logic                        port_sram;
  logic                        port_end;

  logic                        beat_valid;
  logic [UPD_BITS-1:0]         beat;
  logic                        beat_clk;
  logic [63:0]                 beat_word;
  logic [7:0]                  beat_parity;
  logic [7:0]                  beat_enable;
  logic [11:0]                 beat_index;
  logic [3:0]                  beat_target;
  logic                        bad_target;
  logic                        index_in_range;
  logic                        bad_index;
  logic [7:0]                  parity_wrong;
  logic                        bad_parity;
  logic                        good;
  logic                        sram_target;

  logic                        broadcast_next;
  logic                        broadcast_clk;
  logic                        read_phase;
  logic                        wait_phase;
  logic                        write_phase;
  logic [7:0]                  target_macro;
  logic [7:0]                  target_addr;
  logic                        pool_half;
  logic [15:0]                 pool_enable;
  logic                        ready_q;

  // A beat for an SRAM holds the port for two more cycles, an end of frame
  // for one, so that its checks can close the frame first.
  // The unit's reset is one stage after the core synchronizer, so the port
  // closes with that stage, at the edge the interface names, while the
  // flip-flops here reset at the next; no beat is taken inside that the
  // port did not show.
  assign upd_ready = ready_q && !rst;
  assign accept = upd_valid && upd_ready;
  assign port_target = upd_data[95:92];
  assign port_sram = (port_target >= TARGET_BRICK) && (port_target <= TARGET_POOL);
  assign port_end = port_target == TARGET_END;

  // Count the hold down, or load it from an offered beat when the port is
  // ready. The port is ready only with the hold at zero, so the load just
  // sets bits, and upd_valid enters at the last gate.
  assign hold_quiet = (hold != 2'd0) ? hold - 2'd1 : 2'd0;
  assign hold_load = {upd_ready && port_sram, upd_ready && port_end};

  dda_late_set #(
    .WIDTH(2)
  ) u_hold_set (
    .late(upd_valid),
    .set(hold_load),
    .value(hold_quiet),
    .result(hold_next)
  );

  // Capture the beat. upd_valid arrives late, so the gate opens on
  // upd_ready alone and the register takes the port's data in every ready
  // cycle; beat_valid says whether it holds a beat. While a beat is in use
  // (the read, wait and write cycles of an SRAM beat, the closing cycle of
  // an end of frame) upd_ready is low, so it stays.
  dda_clock_gate u_beat_gate (
    .clk(clk),
    .enable(upd_ready || rst),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beat <= '0;
    end else begin
      beat <= upd_data;
    end
  end

  assign {beat_target, beat_index, beat_enable, beat_parity, beat_word} = beat;

  // check target, index and parity in that order
  assign bad_target = beat_target > TARGET_END;

  always_comb begin
    case (beat_target)
      TARGET_MACRO: index_in_range = beat_index < 12'd8;
      TARGET_BRICK: index_in_range = beat_index < 12'd512;
      TARGET_BASE: index_in_range = beat_index < 12'd256;
      TARGET_POOL: index_in_range = beat_index < 12'd2048;
      default: index_in_range = beat_index == 12'd0;
    endcase
  end

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : gen_parity
    assign parity_wrong[byte_index] = (^beat_word[8 * byte_index +: 8]) != beat_parity[byte_index];
  end

  assign bad_index = !bad_target && !index_in_range;
  assign bad_parity = !bad_target && index_in_range && (parity_wrong != 8'd0);
  assign good = beat_valid && !bad_target && index_in_range && (parity_wrong == 8'd0);
  assign sram_target = (beat_target >= TARGET_BRICK) && (beat_target <= TARGET_POOL);

  // Read in the cycle after the beat, before the checks have settled, and
  // write two cycles later only if the beat passed them
  assign read_phase = beat_valid && sram_target;

  always_comb begin
    target_macro = 8'd0;
    target_addr = 8'd0;
    case (beat_target)
      TARGET_BRICK: begin
        target_macro[int'(beat_index[0])] = 1'b1;
        target_addr = beat_index[8:1];
      end
      TARGET_BASE: begin
        target_macro[2 + int'(beat_index[0])] = 1'b1;
        target_addr = {1'b0, beat_index[7:1]};
      end
      default: begin
        target_macro[4 + int'(beat_index[1:0])] = 1'b1;
        target_addr = beat_index[10:3];
      end
    endcase
  end

  // No access follows the read, so each macro still holds the old word in
  // the write cycle. Merge the enabled bytes into it next to each macro,
  // which keeps the path from the macro's output back to its input short.
  assign pool_half = beat_index[2];
  assign pool_enable = {pool_half ? beat_enable : 8'd0, pool_half ? 8'd0 : beat_enable};

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : gen_merge
    for (genvar side = 0; side < 2; side++) begin : gen_side
      assign brick_wdata[side][8 * byte_index +: 8] = beat_enable[byte_index] ? beat_word[8 * byte_index +: 8]
                                                                              : brick_rdata[side][8 * byte_index +: 8];
      assign base_wdata[side][8 * byte_index +: 8] = beat_enable[byte_index] ? beat_word[8 * byte_index +: 8]
                                                                             : base_rdata[side][8 * byte_index +: 8];
    end
  end

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : gen_pool_merge
    for (genvar pool = 0; pool < 4; pool++) begin : gen_pool
      assign pool_wdata[pool][8 * byte_index +: 8] = pool_enable[byte_index] ? beat_word[8 * (byte_index % 8) +: 8]
                                                                             : pool_rdata[pool][8 * byte_index +: 8];
    end
  end

  assign write_ce = (read_phase || write_phase) ? target_macro : 8'd0;
  assign write_we = write_phase;
  assign write_addr = target_addr;

  // step the frame state as if no beat were offered
  assign start_now = (state == STATE_IDLE) && pending && drained;
  assign close_done = (state == STATE_CLOSE) && !wait_phase && !write_phase;
  assign bist_over = (state == STATE_BIST) && bist_seen && !bist_busy;

  always_comb begin
    state_quiet = state;
    case (state)
      STATE_IDLE: begin
        if (start_now) begin
          state_quiet = STATE_BIST;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_quiet = STATE_OPEN;
        end
      end
      STATE_OPEN: begin
        if (good && (beat_target == TARGET_END)) begin
          state_quiet = STATE_CLOSE;
        end
      end
      STATE_CLOSE: begin
        if (close_done) begin
          state_quiet = STATE_IDLE;
        end
      end
      default: begin
        if (bist_seen && !bist_busy) begin
          state_quiet = STATE_IDLE;
        end
      end
    endcase
  end

  // An offered beat opens a frame from idle, or as the BIST ends
  always_comb begin
    state_offered = state_quiet;
    if ((state == STATE_IDLE) && !start_now && !pending && core_up) begin
      state_offered = STATE_DRAIN;
    end
    if (bist_over) begin
      state_offered = STATE_DRAIN;
    end
  end

  assign state_next = upd_valid ? state_offered : state_quiet;

  always_comb begin
    pending_next = pending;
    if (bist_request && !pending && (state != STATE_BIST)) begin
      pending_next = 1'b1;
    end
    if (start_now) begin
      pending_next = 1'b0;
    end
  end

  // The port opens in a frame once the hold has run out. A frame opens or
  // stays open whatever upd_valid is, so only a beat that starts a hold
  // clears it.
  assign open_next = state_quiet == STATE_OPEN;
  assign ready_quiet = open_next && (hold_quiet == 2'd0);
  assign port_holds = upd_ready && (port_sram || port_end);

  dda_late_mask u_ready_mask (
    .late(upd_valid),
    .clear(port_holds),
    .value(ready_quiet),
    .result(ready_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      pending <= 1'b0;
      bist_seen <= 1'b0;
      bist_start <= 1'b0;
      hold <= '0;
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
      wait_phase <= 1'b0;
      write_phase <= 1'b0;
      error_target <= 1'b0;
      error_index <= 1'b0;
      error_parity <= 1'b0;
      frame_closed <= 1'b0;
    end else begin
      state <= state_next;
      pending <= pending_next;
      bist_seen <= (state == STATE_BIST) && (bist_seen || bist_busy);
      bist_start <= start_now;
      hold <= hold_next;
      ready_q <= ready_next;
      beat_valid <= accept;
      wait_phase <= good && sram_target;
      write_phase <= wait_phase;
      error_target <= beat_valid && bad_target;
      error_index <= beat_valid && bad_index;
      error_parity <= beat_valid && bad_parity;
      frame_closed <= close_done;
    end
  end

  // Rays wait while a frame or a BIST request is open. The port flop sees
  // the next state, so ray_ready falls in the cycle after upd_valid. A
  // frame offered during a BIST opens as the BIST ends, so rays stay out.
  // Dispatch applies upd_valid at its port flop. With a beat offered, the
  // state stays or becomes idle only as a frame closes.
  assign ray_allow_quiet = core_up && !pending_next && (((state == STATE_IDLE) && !start_now) || close_done || bist_over);
  assign ray_allow_offered = core_up && !pending_next && close_done;

  // register macrocell bitmap words, and the clear at the BIST start
  assign broadcast_next = start_now || (good && (beat_target == TARGET_MACRO));

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= broadcast_next;
    end
  end

  dda_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(broadcast_next || rst),
    .scan_en(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (rst) begin
      broadcast_kind <= DISP_RAY;
      broadcast_data <= '0;
    end else begin
      broadcast_kind <= start_now ? DISP_MACRO_CLEAR : DISP_MACRO_WORD;
      broadcast_data <= {beat_index[2:0], beat_enable, beat_word};
    end
  end

  // report the state
  assign frame_open = (state == STATE_DRAIN) || (state == STATE_OPEN) || (state == STATE_CLOSE);
  // a test is no longer pending or running from the cycle that sees it end
  assign bist_waiting = pending || ((state == STATE_BIST) && !bist_over);
  assign writer_idle = (state == STATE_IDLE) && !pending;

  // beats arrive only inside an open frame
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(accept && (state != STATE_OPEN)));
      assert (!(start_now && good));
      assert (!(upd_ready && (hold != 2'd0)));
    end
  end

  // arm the assertions after the first reset
  logic checking;

  dda_check_enable u_check (
    .clk(clk),
    .rst(rst),
    .checking(checking)
  );

endmodule

// Interval merger and output FIFO

module dda_interval_merger
  import dda_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // FIFO slots reserved by picks
  input  logic reserve,
  output logic pick_allow,
  input  logic release_slot,

  // records of the step unit
  input  logic record_valid,
  input  fixed_record_t record,

  // misses from ray setup
  input  logic miss_valid,
  input  logic [RAY_ID_BITS-1:0] miss_ray_id,
  output logic miss_ready,

  // interval collector
  input  logic tile_ivl_credit,
  output logic tile_ivl_valid,
  output logic [IVL_BITS-1:0] tile_ivl_data
);

  localparam int POINTER_BITS = $clog2(IVL_FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(IVL_FIFO_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(TILE_IVL_CREDITS + 1);

  logic [COUNT_WIDTH-1:0] reserved;
  logic [COUNT_WIDTH-1:0] filled;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0] credits;
  logic credit_in;
  logic miss_take;
  logic push;
  logic pop;
  fixed_record_t push_record;
  fixed_record_t head;
  fixed_record_t entry_term [IVL_FIFO_DEPTH];
  logic output_clk;

  // convert a fixed time below 2^24 to FP32
  function automatic logic [31:0] to_float(input logic [RAY_TIME_BITS-1:0] value);
    logic [4:0] top;
    logic [RAY_TIME_BITS-1:0] shifted;
    top = '0;
    for (int i = 0; i < RAY_TIME_BITS; i++) begin
      if (value[i]) begin
        top = 5'(i);
      end
    end
    shifted = value << (5'd23 - top);

    // the leading one lands in bit 23 unless the value is zero
    if (shifted[23]) begin
      to_float = {1'b0, 8'(top) + 8'd115, shifted[22:0]};
    end else begin
      to_float = '0;
    end
  endfunction

  // a miss waits for a cycle without a step record and with two free slots
  assign pick_allow = reserved < COUNT_WIDTH'(IVL_FIFO_DEPTH);
  assign miss_ready = !record_valid && (reserved < COUNT_WIDTH'(IVL_FIFO_DEPTH - 1));
  assign miss_take = miss_valid && miss_ready;
  assign push = record_valid || miss_take;
  assign pop = (filled != '0) && (credits != '0);

  always_comb begin
    if (record_valid) begin
      push_record = record;
    end else begin
      push_record = '0;
      push_record.ray_id = miss_ray_id;
      push_record.empty = 1'b1;
      push_record.last = 1'b1;
    end
  end

  // count reserved slots, entries and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      filled <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credits <= CREDIT_BITS'(TILE_IVL_CREDITS);
      credit_in <= 1'b0;
    end else begin
      reserved <= reserved + COUNT_WIDTH'(reserve) + COUNT_WIDTH'(miss_take)
                - COUNT_WIDTH'(release_slot) - COUNT_WIDTH'(pop);
      filled <= filled + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(IVL_FIFO_DEPTH - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(IVL_FIFO_DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      credits <= credits - CREDIT_BITS'(pop) + CREDIT_BITS'(credit_in);
      credit_in <= tile_ivl_credit;
    end
  end

  for (genvar e = 0; e < IVL_FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;
    fixed_record_t value;

    // load an entry only when it is written
    dda_clock_gate u_gate (
      .clk(clk),
      .enable((push && (write_pointer == POINTER_BITS'(e))) || rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= push_record;
      end
    end

    assign entry_term[e] = (read_pointer == POINTER_BITS'(e)) ? value : '0;
  end

  // read the head entry
  always_comb begin
    head = '0;
    for (int e = 0; e < IVL_FIFO_DEPTH; e++) begin
      head = head | entry_term[e];
    end
  end

  // output register, converted to FP32
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ivl_valid <= 1'b0;
    end else begin
      tile_ivl_valid <= pop;
    end
  end

  dda_clock_gate u_output_gate (
    .clk(clk),
    .enable(pop || rst),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      tile_ivl_data <= '0;
    end else begin
      tile_ivl_data <= {head.ray_id, to_float(head.t_enter), to_float(head.t_exit), head.last, head.empty, head.count};
    end
  end

  // The tile is hardened from its netlist, and synthesis ignores
  // assertions, so they and their enable stand only in simulation. They are
  // armed after the first reset, as at the center.
`ifndef SYNTHESIS
  logic checking;

  dda_check_enable u_check (
    .clk(clk),
    .rst(rst),
    .checking(checking)
  );

  // reservations keep the FIFO from overflowing
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(push && !pop && (filled == COUNT_WIDTH'(IVL_FIFO_DEPTH))));
    end
  end
`endif

endmodule

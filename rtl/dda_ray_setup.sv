// Ray queue and setup

module dda_ray_setup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ray_valid,
  input  logic [271:0] ray_data,
  output logic         queue_credit,
  output logic         load_valid,
  output logic [15:0]  load_ray_id,
  output logic [2:0]   load_sign,
  output logic [2:0]   load_static,
  output logic [71:0]  load_inv,
  output logic [20:0]  load_cell,
  output logic [95:0]  load_tnext,
  output logic [31:0]  load_t_entry,
  output logic [31:0]  load_t_exit,
  output logic         miss_valid,
  output logic [15:0]  miss_ray_id,
  input  logic         miss_ready
);

  typedef struct packed {
    logic [15:0]      ray_id;
    logic             miss;
    logic [23:0]      t_min;
    logic [23:0]      t_max;
    logic [2:0]       sign;
    logic [2:0]       static_axis;
    logic [2:0][23:0] inverse;
    logic [2:0][25:0] origin;
  } ray_entry_t;

  // converted ray fields
  logic [2:0]       origin_sign;
  logic [2:0][23:0] origin_mantissa;
  logic [2:0][4:0]  origin_shift;
  logic [2:0][23:0] origin_magnitude;
  logic [2:0]       origin_fraction;
  logic [2:0]       origin_above;
  logic [2:0]       unused_origin_nan;
  logic [2:0]       inverse_sign;
  logic [2:0][23:0] unused_inverse_mantissa;
  logic [2:0][4:0]  unused_inverse_shift;
  logic [2:0][23:0] inverse_magnitude;
  logic [2:0]       inverse_above;
  logic [2:0]       inverse_nan;
  logic             t_min_sign;
  logic [23:0]      unused_t_min_mantissa;
  logic [4:0]       unused_t_min_shift;
  logic [23:0]      t_min_magnitude;
  logic             t_min_above;
  logic             t_min_nan;
  logic             t_max_sign;
  logic [23:0]      unused_t_max_mantissa;
  logic [4:0]       unused_t_max_shift;
  logic [23:0]      t_max_magnitude;
  logic             t_max_above;
  logic             t_max_nan;
  logic [2:0]       flip;
  logic [2:0]       round_up;
  logic [2:0][24:0] signed_origin;
  logic [2:0][25:0] negated_origin;
  logic [2:0][6:0]  static_cell;
  logic [2:0]       cell_inside;
  logic [2:0]       axis_miss;
  ray_entry_t       arriving;

  // queue
  logic [1:0]       entry_clk;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       queue_count;
  logic             queue_pop;
  ray_entry_t       head;

  // multiply stage
  logic             multiply_clk;
  logic             multiply_valid;
  logic [2:0]       multiply_step;
  logic             multiply_last;
  logic             multiply_advance;
  logic [15:0]      multiply_ray_id;
  logic             multiply_miss;
  logic [23:0]      multiply_t_min;
  logic [23:0]      multiply_t_max;
  logic [2:0]       multiply_sign;
  logic [2:0]       multiply_static;
  logic [2:0][25:0] multiplicand;
  logic [2:0][23:0] multiplier;
  logic [2:0][37:0] product;

  // slab and cell stage
  logic             slab_clk;
  logic [7:0]       phase;
  logic             transfer;
  logic             slab_free;
  logic             slab_leave;
  logic [15:0]      ray_id;
  logic             miss;
  logic [23:0]      t_entry;
  logic [23:0]      t_exit;
  logic [1:0]       divide_index;
  logic [2:0][23:0] axis_entry;
  logic [2:0][23:0] axis_exit;
  logic [2:0]       axis_reject;
  logic [3:0][23:0] entry_candidate;
  logic [3:0][23:0] exit_candidate;
  logic [3:0]       entry_wins;
  logic [3:0]       exit_wins;
  logic [23:0]      latest_entry;
  logic [23:0]      earliest_exit;

  // convert the origin and inverse of each axis
  for (genvar a = 0; a < 3; a++) begin : g_convert
    dda_float_to_fixed u_origin (
      .value(ray_data[32 * a +: 32]),
      .sign(origin_sign[a]),
      .mantissa(origin_mantissa[a]),
      .shift(origin_shift[a]),
      .magnitude(origin_magnitude[a]),
      .above_range(origin_above[a]),
      .nan(unused_origin_nan[a])
    );

    dda_float_to_fixed u_inverse (
      .value(ray_data[96 + 32 * a +: 32]),
      .sign(inverse_sign[a]),
      .mantissa(unused_inverse_mantissa[a]),
      .shift(unused_inverse_shift[a]),
      .magnitude(inverse_magnitude[a]),
      .above_range(inverse_above[a]),
      .nan(inverse_nan[a])
    );

    // origin bits below 2^-12
    assign origin_fraction[a] = (origin_mantissa[a] & ~(24'hFF_FFFF << origin_shift[a])) != 24'd0;

    // ofix for a negative inverse and -ofix otherwise, as one increment
    assign flip[a] = inverse_sign[a] == origin_sign[a];
    assign round_up[a] = flip[a] ^ (origin_sign[a] & origin_fraction[a]);
    assign signed_origin[a] = ({1'b0, origin_magnitude[a]} ^ {25{flip[a]}}) + 25'(round_up[a]);

    // -u, with 524288 taken off for a negative inverse
    assign negated_origin[a] = {signed_origin[a][24], signed_origin[a]} - {6'd0, inverse_sign[a], 19'd0};

    // cell of an axis that never crosses
    assign static_cell[a] = origin_magnitude[a][18:12] ^ {7{inverse_sign[a]}};
    assign cell_inside[a] = origin_sign[a] ? (origin_magnitude[a] == 24'd0 && !origin_fraction[a]) : (origin_magnitude[a][23:19] == 5'd0);

    // origin outside (-4096, 4096), or inverse NaN, below 2^-12, or static outside the grid
    assign axis_miss[a] = origin_above[a] || inverse_nan[a] || (inverse_above[a] ? !cell_inside[a] : inverse_magnitude[a] == 24'd0);

    assign arriving.sign[a] = inverse_sign[a];
    assign arriving.static_axis[a] = inverse_above[a];
    assign arriving.inverse[a] = inverse_magnitude[a];
    assign arriving.origin[a] = inverse_above[a] ? {19'd0, static_cell[a]} : negated_origin[a];
  end

  // convert the time range
  dda_float_to_fixed u_t_min (
    .value(ray_data[223:192]),
    .sign(t_min_sign),
    .mantissa(unused_t_min_mantissa),
    .shift(unused_t_min_shift),
    .magnitude(t_min_magnitude),
    .above_range(t_min_above),
    .nan(t_min_nan)
  );

  dda_float_to_fixed u_t_max (
    .value(ray_data[255:224]),
    .sign(t_max_sign),
    .mantissa(unused_t_max_mantissa),
    .shift(unused_t_max_shift),
    .magnitude(t_max_magnitude),
    .above_range(t_max_above),
    .nan(t_max_nan)
  );

  assign arriving.ray_id = ray_data[271:256];
  assign arriving.t_min = t_min_sign ? 24'd0 : t_min_magnitude;
  assign arriving.t_max = t_max_sign ? 24'd0 : (t_max_above ? 24'hFF_FFFF : t_max_magnitude);
  assign arriving.miss = (|axis_miss) || t_min_nan || t_max_nan || (!t_min_sign && t_min_above);

  // write a queue entry
  for (genvar i = 0; i < 2; i++) begin : g_entry
    ray_entry_t stored;

    dda_clock_gate u_entry_gate (
      .clk(clk),
      .enable((ray_valid && write_pointer == 1'(i)) || rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= arriving;
      end
    end
  end

  // queue pointers
  assign queue_pop = queue_count != 2'd0 && (!multiply_valid || (multiply_last && slab_free));
  assign head = read_pointer ? g_entry[1].stored : g_entry[0].stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
      queue_credit <= 1'b0;
    end else begin
      // dispatch sends a ray only with a queue credit in hand: asserted at
      // the end of this module, armed after the first reset
      write_pointer <= write_pointer ^ ray_valid;
      read_pointer <= read_pointer ^ queue_pop;
      queue_count <= queue_count + 2'(ray_valid) - 2'(queue_pop);
      queue_credit <= queue_pop;
    end
  end

  // multiply stage control
  assign multiply_last = multiply_valid && multiply_step == 3'd7;
  assign multiply_advance = multiply_valid && (!multiply_last || slab_free);
  assign transfer = multiply_last && slab_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      multiply_step <= 3'd0;
    end else if (queue_pop) begin
      multiply_valid <= 1'b1;
      multiply_step <= 3'd0;
    end else if (multiply_advance) begin
      multiply_valid <= !multiply_last;
      multiply_step <= multiply_step + 3'd1;
    end
  end

  // multiply stage fields
  dda_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(queue_pop | rst),
    .scan_en(scan_en),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (rst) begin
      multiply_ray_id <= '0;
      multiply_miss <= 1'b0;
      multiply_t_min <= '0;
      multiply_t_max <= '0;
      multiply_sign <= '0;
      multiply_static <= '0;
    end else begin
      multiply_ray_id <= head.ray_id;
      multiply_miss <= head.miss;
      multiply_t_min <= head.t_min;
      multiply_t_max <= head.t_max;
      multiply_sign <= head.sign;
      multiply_static <= head.static_axis;
    end
  end

  // -u times inverse, one multiplier per axis
  for (genvar a = 0; a < 3; a++) begin : g_multiply
    dda_setup_multiplier u_multiplier (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(queue_pop),
      .advance(multiply_advance),
      .step(multiply_step),
      .multiplicand_in(head.origin[a]),
      .multiplier_in(head.inverse[a]),
      .multiplicand(multiplicand[a]),
      .multiplier(multiplier[a]),
      .product(product[a])
    );
  end

  // phase 0 bounds, 1 clip, 2 span, 3 to 5 divide, 6 next plane, 7 result
  assign slab_leave = phase[7] && (!miss || miss_ready);
  assign slab_free = phase == 8'd0 || slab_leave;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 8'd0;
    end else if (transfer) begin
      phase <= 8'd1;
    end else if (slab_leave || !phase[7]) begin
      phase <= phase << 1;
    end
  end

  assign divide_index = {phase[5], phase[4]};

  // grid entry and exit of each axis
  for (genvar a = 0; a < 3; a++) begin : g_axis
    dda_setup_axis u_axis (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .transfer(transfer),
      .product(product[a]),
      .inverse_in(multiplier[a]),
      .static_cell_in(multiplicand[a][6:0]),
      .sign_in(multiply_sign[a]),
      .static_in(multiply_static[a]),
      .bound_step(phase[0]),
      .span_step(phase[2]),
      .divide_step(phase[3] | phase[4] | phase[5]),
      .divide_index(divide_index),
      .plane_step(phase[6]),
      .t_entry(t_entry),
      .entry_time(axis_entry[a]),
      .exit_time(axis_exit[a]),
      .reject(axis_reject[a]),
      .sign(load_sign[a]),
      .static_axis(load_static[a]),
      .inverse(load_inv[24 * a +: 24]),
      .entry_cell(load_cell[7 * a +: 7]),
      .next_plane(load_tnext[32 * a +: 32])
    );
  end

  // latest entry and earliest exit, ties to the lower index
  assign entry_candidate = {axis_entry, t_entry};
  assign exit_candidate = {axis_exit, t_exit};

  always_comb begin
    entry_wins = 4'hF;
    exit_wins = 4'hF;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          if (entry_candidate[i] >= entry_candidate[j]) begin
            entry_wins[j] = 1'b0;
          end else begin
            entry_wins[i] = 1'b0;
          end
          if (exit_candidate[i] <= exit_candidate[j]) begin
            exit_wins[j] = 1'b0;
          end else begin
            exit_wins[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    latest_entry = 24'd0;
    earliest_exit = 24'd0;
    for (int i = 0; i < 4; i++) begin
      latest_entry |= entry_wins[i] ? entry_candidate[i] : 24'd0;
      earliest_exit |= exit_wins[i] ? exit_candidate[i] : 24'd0;
    end
  end

  // ray fields and the time range
  dda_clock_gate u_slab_gate (
    .clk(clk),
    .enable(transfer | phase[1] | phase[2] | rst),
    .scan_en(scan_en),
    .gated_clk(slab_clk)
  );

  always_ff @(posedge slab_clk) begin
    if (rst) begin
      ray_id <= '0;
      miss <= 1'b0;
      t_entry <= '0;
      t_exit <= '0;
    end else if (transfer) begin
      ray_id <= multiply_ray_id;
      miss <= multiply_miss;
      t_entry <= multiply_t_min;
      t_exit <= multiply_t_max;
    end else if (phase[1]) begin
      miss <= miss || (|axis_reject);
      t_entry <= latest_entry;
      t_exit <= earliest_exit;
    end else begin
      miss <= miss || t_entry >= t_exit;
    end
  end

  // context or miss record
  assign load_valid = phase[7] && !miss;
  assign load_ray_id = ray_id;
  assign load_t_entry = {8'd0, t_entry};
  assign load_t_exit = {8'd0, t_exit};
  assign miss_valid = phase[7] && miss;
  assign miss_ray_id = ray_id;

  // Synthesis ignores assertions, so they and their enable stand only in
  // simulation. Every register starts unknown at power-up, the reset stages
  // at the center too, so the queue's credit rule is armed after the first
  // reset, as in the other units.
`ifndef SYNTHESIS
  logic checking;

  dda_check_enable u_check (
    .clk(clk),
    .rst(rst),
    .checking(checking)
  );

  // dispatch sends a ray only with a queue credit in hand
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(ray_valid && queue_count == 2'd2 && !queue_pop));
    end
  end
`endif

endmodule

// Setup slab and entry cell of one axis

module dda_setup_axis (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               transfer,
  input  logic signed [37:0] product,
  input  logic [23:0]        inverse_in,
  input  logic [6:0]         static_cell_in,
  input  logic               sign_in,
  input  logic               static_in,
  input  logic               bound_step,
  input  logic               span_step,
  input  logic               divide_step,
  input  logic [1:0]         divide_index,
  input  logic               plane_step,
  input  logic [23:0]        t_entry,
  output logic [23:0]        entry_time,
  output logic [23:0]        exit_time,
  output logic               reject,
  output logic               sign,
  output logic               static_axis,
  output logic [23:0]        inverse,
  output logic [6:0]         entry_cell,
  output logic [31:0]        next_plane
);

  logic               operand_clk;
  logic               work_clk;
  logic signed [37:0] entry_plane;
  logic signed [37:0] work;
  logic [37:0]        addend_a;
  logic [37:0]        addend_b;
  logic [1:0]         shift;
  logic [37:0]        operand;
  logic               invert;
  logic               carry;
  logic [37:0]        sum;

  // product and axis fields
  dda_clock_gate u_operand_gate (
    .clk(clk),
    .enable(transfer | rst),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      entry_plane <= '0;
      inverse <= '0;
      sign <= 1'b0;
      static_axis <= 1'b0;
    end else begin
      entry_plane <= product;
      inverse <= inverse_in;
      sign <= sign_in;
      static_axis <= static_in;
    end
  end

  // clamp both planes to the time range, a zero exit fails the clip later
  assign entry_time = (static_axis || entry_plane[37]) ? 24'd0 : entry_plane[23:0];
  assign exit_time = (static_axis || (!work[37] && work[36:24] != 13'd0)) ? 24'hFF_FFFF : work[23:0];
  assign reject = !static_axis && ((!entry_plane[37] && entry_plane[36:24] != 13'd0) || work[37]);

  // share one adder between the steps
  // bound: entry + 128 * inverse; span: exit - t_entry - 1
  // divide: remainder - 2^k * inverse; plane: t_entry + remainder + 1
  assign shift = bound_step ? 2'd3 : 2'd2 - divide_index;
  assign addend_a = bound_step ? entry_plane : work;
  assign operand = (span_step || plane_step) ? {14'd0, t_entry} : {10'd0, inverse, 4'd0} << shift;
  assign invert = span_step || divide_step;
  assign addend_b = operand ^ {38{invert}};
  assign carry = divide_step || plane_step;

  assign sum = addend_a + addend_b + 38'(carry);

  // work holds the exit plane, then the remainder, then the next plane
  dda_clock_gate u_work_gate (
    .clk(clk),
    .enable(transfer | bound_step | span_step | divide_step | plane_step | rst),
    .scan_en(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (rst) begin
      work <= '0;
      entry_cell <= '0;
    end else if (transfer) begin
      entry_cell <= static_in ? static_cell_in : 7'd0;
    end else if (divide_step) begin
      // a negative difference keeps the remainder and sets the cell bit
      if (!static_axis) begin
        entry_cell[3'd6 - 3'(divide_index)] <= sum[31];
      end
      if (!sum[31]) begin
        work <= sum;
      end
    end else begin
      work <= sum;
    end
  end

  assign next_plane = static_axis ? 32'hFFFF_FFFF : work[31:0];

endmodule

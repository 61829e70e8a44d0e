// Core-side status registers

module dda_status_regs (
  input  logic        clk,
  input  logic        rst,

  // register access from the APB block
  input  logic        creg_valid,
  input  logic        creg_write,
  input  logic [3:0]  creg_index,
  input  logic [31:0] creg_wdata,
  output logic [31:0] creg_rdata,

  // events and state from the center
  input  logic [7:0]  step_pulses,
  input  logic        ray_taken,
  input  logic        record_sent,
  input  logic        error_target,
  input  logic        error_index,
  input  logic        error_parity,
  input  logic        frame_closed,
  input  logic        frame_open,
  input  logic        bist_waiting,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        cluster_idle,

  // BIST request to the center
  output logic        bist_request
);

  // The registers sit at the west end with the APB block, so events and
  // requests cross the spine through this many register stages.
  localparam int LINK_STAGES = 3;
  localparam int LINK_BITS = 4 + 6 + 5;

  localparam logic [3:0] INDEX_CONTROL = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_STEPS = 4'd4;
  localparam logic [3:0] INDEX_CYCLES = 4'd5;
  localparam logic [3:0] INDEX_RAYS = 4'd6;
  localparam logic [3:0] INDEX_RECORDS = 4'd7;
  localparam logic [3:0] INDEX_ERRORS = 4'd8;
  localparam logic [3:0] INDEX_FRAMES = 4'd9;

  logic [3:0]           step_count;
  logic [LINK_BITS-1:0] link [LINK_STAGES];
  logic [LINK_STAGES-1:0] request_link;
  logic [3:0]           link_steps;
  logic                 link_ray;
  logic                 link_record;
  logic                 link_error_target;
  logic                 link_error_index;
  logic                 link_error_parity;
  logic                 link_frame;
  logic [4:0]           link_status;

  logic                 write_control;
  logic                 clear;
  logic                 read_steps;
  logic [31:0]          steps;
  logic [31:0]          cycles;
  logic [31:0]          cycles_captured;
  logic [31:0]          rays;
  logic [31:0]          records;
  logic [7:0]           errors_target;
  logic [7:0]           errors_index;
  logic [7:0]           errors_parity;
  logic [31:0]          frames;
  logic [31:0]          read_value;

  // CONTROL has two bits
  logic                 unused_wdata;

  // add up the step pulses of the eight tiles
  always_comb begin
    step_count = 4'd0;
    for (int tile = 0; tile < 8; tile++) begin
      step_count = step_count + 4'(step_pulses[tile]);
    end
  end

  // carry events west and the BIST request east
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LINK_STAGES; stage++) begin
        link[stage] <= '0;
      end
      request_link <= '0;
    end else begin
      link[0] <= {step_count, ray_taken, record_sent, error_target, error_index, error_parity, frame_closed,
                  cluster_idle, bist_fail, bist_done, bist_waiting, frame_open};
      for (int stage = 1; stage < LINK_STAGES; stage++) begin
        link[stage] <= link[stage - 1];
      end
      request_link <= {request_link[LINK_STAGES-2:0], write_control && creg_wdata[0]};
    end
  end

  assign {link_steps, link_ray, link_record, link_error_target, link_error_index, link_error_parity, link_frame,
          link_status} = link[LINK_STAGES - 1];
  assign bist_request = request_link[LINK_STAGES - 1];

  // decode the access
  assign write_control = creg_valid && creg_write && (creg_index == INDEX_CONTROL);
  assign clear = write_control && creg_wdata[1];
  assign read_steps = creg_valid && !creg_write && (creg_index == INDEX_STEPS);
  assign unused_wdata = ^creg_wdata[31:2];

  // count
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      steps <= '0;
      cycles <= '0;
      cycles_captured <= '0;
      rays <= '0;
      records <= '0;
      errors_target <= '0;
      errors_index <= '0;
      errors_parity <= '0;
      frames <= '0;
    end else begin
      steps <= steps + 32'(link_steps);
      cycles <= cycles + 32'd1;
      if (read_steps) begin
        cycles_captured <= cycles;
      end
      rays <= rays + 32'(link_ray);
      records <= records + 32'(link_record);
      if (link_error_target && (errors_target != 8'hFF)) begin
        errors_target <= errors_target + 8'd1;
      end
      if (link_error_index && (errors_index != 8'hFF)) begin
        errors_index <= errors_index + 8'd1;
      end
      if (link_error_parity && (errors_parity != 8'hFF)) begin
        errors_parity <= errors_parity + 8'd1;
      end
      frames <= frames + 32'(link_frame);
    end
  end

  // select and register the read data
  always_comb begin
    case (creg_index)
      INDEX_STATUS: read_value = {27'd0, link_status};
      INDEX_STEPS: read_value = steps;
      INDEX_CYCLES: read_value = cycles_captured;
      INDEX_RAYS: read_value = rays;
      INDEX_RECORDS: read_value = records;
      INDEX_ERRORS: read_value = {8'd0, errors_parity, errors_index, errors_target};
      INDEX_FRAMES: read_value = frames;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      creg_rdata <= '0;
    end else if (creg_valid) begin
      creg_rdata <= creg_write ? 32'd0 : read_value;
    end
  end

endmodule

// APB register block

module dda_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_up,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [3:0]  creg_index,
  output logic [31:0] creg_wdata,
  input  logic [31:0] creg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h0DDA_0001;
  localparam logic [31:0] CONTEXTS_VALUE = 32'(dda_pkg::CONTEXTS);
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONTEXTS = 4'd1;
  localparam logic [3:0] INDEX_LAST = 4'd9;

  // Serve a request only once the core has been up for 31 cycles. A
  // request that the pclk side abandoned on seeing the core in reset can
  // still look high here up to about 43 ns after core_up fell, so without
  // the hold-off it could be served after a 32-cycle reset.
  localparam int HOLD_OFF_BITS = 5;

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    REQUEST
  } apb_state_t;

  logic prst;
  logic core_up_pclk;
  logic acknowledge_pclk;
  apb_state_t state;
  logic access;
  logic [3:0] index;
  logic mapped;
  logic core_side;
  logic [31:0] local_rdata;
  logic raise;
  logic request;
  logic request_write;
  logic [3:0] request_index;
  logic [31:0] request_wdata;

  logic request_core;
  logic [HOLD_OFF_BITS-1:0] up_cycles;
  logic service_enabled;
  logic issue;
  logic capture;
  logic acknowledge;
  logic [31:0] holding;

  // synchronize reset and status into pclk
  dda_reset_sync u_preset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst(prst)
  );

  dda_sync #(
    .WIDTH(2)
  ) u_pclk_sync (
    .clk(pclk),
    .d({core_up, acknowledge}),
    .q({core_up_pclk, acknowledge_pclk})
  );

  // decode the access phase
  assign access = apb_sel && apb_enable && !apb_ready;
  assign index = apb_addr[5:2];
  assign mapped = (apb_addr[11:6] == 6'd0) && (index <= INDEX_LAST);
  assign core_side = index > INDEX_CONTEXTS;
  assign local_rdata = (index == INDEX_ID) ? ID_VALUE : CONTEXTS_VALUE;
  assign raise = (state == IDLE) && access && mapped && core_side && core_up_pclk;

  // pclk side of the handshake
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= WAIT_LOW;
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      case (state)
        WAIT_LOW: begin
          if (!acknowledge_pclk) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (raise) begin
            request <= 1'b1;
            state <= REQUEST;
          end else if (access) begin
            apb_ready <= 1'b1;
            apb_slverr <= !mapped || core_side;
            apb_rdata <= (mapped && !core_side && !apb_write) ? local_rdata : '0;
          end
        end
        REQUEST: begin
          // the acknowledge wins over a core reset seen in the same cycle
          if (acknowledge_pclk) begin
            request <= 1'b0;
            state <= WAIT_LOW;
            apb_ready <= 1'b1;
            apb_rdata <= request_write ? '0 : holding;
          end else if (!core_up_pclk) begin
            request <= 1'b0;
            state <= WAIT_LOW;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // Hold the request payload while the request is up. The reset clears it
  // only once the request is down, because the core side can still take
  // the payload in the cycles after an APB reset drops the request.
  always_ff @(posedge pclk) begin
    if (prst) begin
      if (!request) begin
        request_write <= 1'b0;
        request_index <= '0;
        request_wdata <= '0;
      end
    end else if (raise) begin
      request_write <= apb_write;
      request_index <= index;
      request_wdata <= apb_wdata;
    end
  end

  // synchronize the request into clk
  dda_sync #(
    .WIDTH(1)
  ) u_clk_sync (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  // count cycles since the core came up
  always_ff @(posedge clk) begin
    if (core_rst || !core_up) begin
      up_cycles <= '0;
    end else if (!service_enabled) begin
      up_cycles <= up_cycles + 1'b1;
    end
  end

  assign service_enabled = &up_cycles;
  assign issue = request_core && service_enabled && !acknowledge && !creg_valid && !capture;

  // clk side of the handshake
  always_ff @(posedge clk) begin
    if (core_rst) begin
      creg_valid <= 1'b0;
      capture <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      creg_valid <= issue;
      capture <= creg_valid;
      if (capture) begin
        acknowledge <= request_core;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // take the payload from the stable pclk registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      creg_write <= 1'b0;
      creg_index <= '0;
      creg_wdata <= '0;
    end else if (issue) begin
      creg_write <= request_write;
      creg_index <= request_index;
      creg_wdata <= request_wdata;
    end
  end

  // Keep the read data through a core reset while a request is up. An
  // acknowledge raised just before the reset can still reach pclk, which
  // then takes this register.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      if (!request_core) begin
        holding <= '0;
      end
    end else if (capture) begin
      holding <= creg_rdata;
    end
  end

endmodule

// Idle cluster bench for power

`timescale 1ns/1ps

module idle_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int APB_TIMEOUT = 20;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam int STATUS_IDLE = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic [11:0] apb_addr = '0;
  wire ray_ready;
  wire ivl_valid;
  wire [95:0] ivl_data;
  wire upd_ready;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [19:0] scan_out;

  real from_ns = 2000.25;
  real to_ns = 4000.25;
  int errors = 0;
  bit in_window = 1'b0;

  // Every input but the clocks, the resets and the APB select is held
  dda_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_valid(1'b0),
    .ray_ready(ray_ready),
    .ray_data(272'b0),
    .ivl_valid(ivl_valid),
    .ivl_ready(1'b1),
    .ivl_data(ivl_data),
    .upd_valid(1'b0),
    .upd_ready(upd_ready),
    .upd_data(96'b0),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(1'b0),
    .apb_addr(apb_addr),
    .apb_wdata(32'b0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  // Clocks, pclk offset so that its edges never meet clk's
  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5 pclk = ~pclk;
  end

  task automatic report(string message);
    errors++;
    if (errors <= 5) begin
      $display("idle: FAIL %s at %0.1f ns", message, $realtime);
    end
  endtask

  // Check the ports stay idle through the window
  always @(negedge clk) begin
    if (in_window && {ray_ready, upd_ready, ivl_valid} !== 3'b100) begin
      report($sformatf("not idle: ray_ready %b upd_ready %b ivl_valid %b", ray_ready, upd_ready, ivl_valid));
    end
  end

  always @(negedge pclk) begin
    if (in_window && apb_ready !== 1'b0) begin
      report($sformatf("apb_ready %b with no access", apb_ready));
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_addr = address;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (apb_ready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited++;
      @(negedge pclk);
    end
    data = apb_rdata;
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0) begin
      report($sformatf("APB read of %h: ready %b slverr %b", address, apb_ready, apb_slverr));
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = '0;
  endtask

  // Resets at twice their minimum length, both clocks running
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // Reset, one read on each side, settle, then the window
  initial begin
    logic [31:0] value;
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_to_ns=%f", to_ns));
    wait (rst_n && presetn);
    repeat (100) @(negedge clk);
    apb_read(REG_ID, value);
    if (value !== 32'h0DDA_0001) begin
      report($sformatf("ID read %h", value));
    end
    apb_read(REG_STATUS, value);
    if (value !== 32'h1 << STATUS_IDLE) begin
      report($sformatf("STATUS read %h, not idle", value));
    end
    $display("idle: reset done, ID and STATUS read by %0.1f ns", $realtime);
    if ($realtime + 500.0 > from_ns) begin
      report($sformatf("window from %0.2f ns leaves under 500 ns to settle", from_ns));
    end

    // Start away from every clock edge (a quarter cycle after a falling edge by default)
    #(from_ns - $realtime);
    in_window = 1'b1;
    $display("FIGURE idle_start_ns %0.2f", $realtime);
    #(to_ns - from_ns);
    in_window = 1'b0;
    $display("FIGURE idle_end_ns %0.2f", $realtime);
    $display("FIGURE idle_cycles %0.0f", to_ns - from_ns);
    if (errors == 0) begin
      $display("IDLE BENCH PASS");
    end else begin
      $display("IDLE BENCH FAIL: %0d errors", errors);
    end

    // End past the window, after the dump's last timestamp
    #10;
    $finish;
  end

endmodule

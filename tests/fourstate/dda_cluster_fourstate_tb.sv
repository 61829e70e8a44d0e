// Four-state reset bench of the cluster

`timescale 1ns/1ps

module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int KNOWN_AFTER = 3;
  localparam int LOW_AFTER_RELEASE = 5;
  localparam int IDLE_CYCLES = 300;
  localparam int APB_TIMEOUT = 20;
  localparam int RECORD_TIMEOUT = 2000;

  // Ray from (-1, 10.25, 20.75) along (1, 0.5, 0.25), ID 0x1234
  localparam logic [271:0] RAY = {16'h1234, 32'h447A0000, 32'h00000000, 32'h40800000, 32'h40000000,
                                  32'h3F800000, 32'h41A60000, 32'h41240000, 32'hBF800000};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ray_valid = 1'b0;
  logic [271:0] ray_data = '0;
  logic ivl_ready = 1'b1;
  logic upd_valid = 1'b0;
  logic [95:0] upd_data = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire ray_ready;
  wire ivl_valid;
  wire [95:0] ivl_data;
  wire upd_ready;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [19:0] scan_out;

  int clk_edges = 0;
  int pclk_edges = 0;
  int core_release = 1 << 30;
  int errors = 0;
  int records = 0;

  dda_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .ivl_valid(ivl_valid),
    .ivl_ready(ivl_ready),
    .ivl_data(ivl_data),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  // Clocks, pclk offset so that the edges never line up
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // Icarus's $isunknown misreads a concatenation of nets, so the bits are reduced
  function automatic logic unknown(logic [271:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count an error, print the first few
  task automatic report(string message);
    errors++;
    if (errors <= 5) begin
      $display("fourstate: FAIL %s at %0.1f ns", message, $realtime);
    end
  endtask

  // Check the core controls between clk edges once the reset has acted
  always @(posedge clk) clk_edges++;

  always @(negedge clk) begin
    if (clk_edges >= KNOWN_AFTER) begin
      if (unknown({ray_ready, ivl_valid, upd_ready})) begin
        report($sformatf("unknown core control: ray_ready %b ivl_valid %b upd_ready %b", ray_ready, ivl_valid, upd_ready));
      end else if (clk_edges < core_release + LOW_AFTER_RELEASE && {ray_ready, ivl_valid, upd_ready} != 3'b000) begin
        report($sformatf("core control high in reset: ray_ready %b ivl_valid %b upd_ready %b", ray_ready, ivl_valid, upd_ready));
      end
      if (ivl_valid === 1'b1) begin
        records++;
        if (unknown(ivl_data)) begin
          report($sformatf("unknown record %h", ivl_data));
        end
      end
    end
  end

  // Check the APB controls between pclk edges once the reset has acted
  always @(posedge pclk) pclk_edges++;

  always @(negedge pclk) begin
    if (pclk_edges >= KNOWN_AFTER) begin
      if (unknown({apb_ready, apb_slverr})) begin
        report($sformatf("unknown APB control: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
      end else if (!presetn && apb_ready !== 1'b0) begin
        report("apb_ready high in reset");
      end
    end
  end

  // One APB read, with its completion checked
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic check_value);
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
    if (apb_ready !== 1'b1) begin
      report($sformatf("APB read of %h not complete after %0d pclk cycles", address, APB_TIMEOUT));
    end else if (unknown({apb_slverr, apb_rdata}) || apb_slverr !== 1'b0) begin
      report($sformatf("APB read of %h: slverr %b data %h", address, apb_slverr, apb_rdata));
    end else if (check_value && apb_rdata !== expected) begin
      report($sformatf("APB read of %h gave %h", address, apb_rdata));
    end else begin
      $display("fourstate: APB read of %h gave %h in %0d pclk cycles of access", address, apb_rdata, waited + 2);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // Core reset from power-up at its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = clk_edges;
    $display("fourstate: rst_n released after %0d clk cycles", CORE_RESET_CYCLES);
  end

  // APB reset from power-up at its minimum length
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    $display("fourstate: presetn released after %0d pclk cycles", APB_RESET_CYCLES);
  end

  // Idle, then one APB access on each side and one ray
  initial begin
    wait (rst_n && presetn);
    repeat (IDLE_CYCLES) @(negedge clk);
    if (records != 0 || ray_ready !== 1'b1 || upd_ready !== 1'b0) begin
      report($sformatf("after %0d idle cycles: %0d records, ray_ready %b, upd_ready %b", IDLE_CYCLES, records, ray_ready, upd_ready));
    end
    $display("fourstate: %0d idle cycles done", IDLE_CYCLES);
    apb_read(12'h000, 32'h0DDA0001, 1'b1);
    apb_read(12'h00C, 32'h0, 1'b0);

    @(negedge clk);
    ray_valid = 1'b1;
    ray_data = RAY;
    while (ray_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    ray_valid = 1'b0;
    ray_data = '0;
    $display("fourstate: ray taken");
    for (int cycle = 0; cycle < RECORD_TIMEOUT && records == 0; cycle++) begin
      @(negedge clk);
    end
    if (records == 0) begin
      report("no record for the ray");
    end else begin
      $display("fourstate: ray gave its record");
    end
    repeat (50) @(negedge clk);
    if (records != 1) begin
      report($sformatf("%0d records for one ray", records));
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Hangzhou-DDA cluster BIST bench: a March C- test over SRAMs with and
// without a stuck cell
//
// Written from the interface (APB registers, BIST). The SRAM models take a
// cell stuck at 1 from the command line: +sram_fault=1 in every
// fakeram_256x64, 2 in every fakeram7_128x64, 3 in every fakeram_256x128.
// A test then sets STATUS bit 3 (BIST failed) beside bit 2 (BIST done); with
// no fault, bit 2 alone. Each run makes two tests, since the start of a test
// clears bits 2 and 3.

module dda_cluster_bist_tb;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int APB_TIMEOUT = 200;
  localparam int BIST_TIMEOUT_READS = 2000;
  localparam real DRIVE_NS = 0.1;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h0DDA_0001;

  localparam int STATUS_FRAME = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAILED = 3;
  localparam int STATUS_IDLE = 4;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real period_ns;

  logic ray_valid;
  logic ray_ready;
  logic [271:0] ray_data;
  logic ivl_valid;
  logic ivl_ready;
  logic [95:0] ivl_data;
  logic upd_valid;
  logic upd_ready;
  logic [95:0] upd_data;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int fault;
  bit failed;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, "%s", message);
  endtask

  // clocks: clk from +period_ns, pclk at 10 ns and out of phase with it
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(0.37);
    forever begin
      #(5.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog: no end in %0d cycles", WATCHDOG_CYCLES));
  end

  // One APB access, called right after a pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int cycles;
    apb_sel <= #(DRIVE_NS) 1'b1;
    apb_enable <= #(DRIVE_NS) 1'b0;
    apb_write <= #(DRIVE_NS) write;
    apb_addr <= #(DRIVE_NS) address;
    apb_wdata <= #(DRIVE_NS) data;
    @(posedge pclk);
    apb_enable <= #(DRIVE_NS) 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h not completed in %0d cycles", address, APB_TIMEOUT));
      end
    end while (!apb_ready);
    read_data = apb_rdata;
    error = apb_slverr;
    apb_sel <= #(DRIVE_NS) 1'b0;
    apb_enable <= #(DRIVE_NS) 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    apb_access(1'b0, REG_STATUS, 32'd0, status, error);
    if (error) begin
      fail($sformatf("STATUS read ended with apb_slverr at %0t", $time));
    end
    if (status[31:5] != 0) begin
      fail($sformatf("STATUS %08h has bits above 4 set", status));
    end
    if (status[STATUS_IDLE] && (status[STATUS_FRAME] || status[STATUS_BIST_BUSY])) begin
      fail($sformatf("STATUS %08h shows the cluster idle with a frame open or a BIST pending or running", status));
    end
  endtask

  // One test: request it, read STATUS until pending-or-running clears, and
  // check done and failed against the fault given
  task automatic run_bist(input int number);
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    int reads;
    bit seen_busy;
    bit seen_running;
    apb_access(1'b1, REG_CONTROL, 32'h1, unused, error);
    if (error) begin
      fail("CONTROL write ended with apb_slverr");
    end
    seen_busy = 1'b0;
    seen_running = 1'b0;
    reads = 0;
    forever begin
      read_status(status);
      reads++;
      if (status[STATUS_BIST_BUSY]) begin
        seen_busy = 1'b1;
        // A previous test's done may stand while the request is pending;
        // the start clears it, and it comes back only as bit 1 falls.
        if (!status[STATUS_BIST_DONE]) begin
          seen_running = 1'b1;
        end else if (seen_running) begin
          fail($sformatf("test %0d: STATUS %08h shows BIST done while it is pending or running", number, status));
        end
      end else if (seen_busy) begin
        break;
      end else if (reads > 2) begin
        fail($sformatf("test %0d: STATUS %08h never showed the BIST pending or running", number, status));
      end
      if (reads > BIST_TIMEOUT_READS) begin
        fail($sformatf("test %0d: BIST still pending or running after %0d reads", number, reads));
      end
    end
    if (!status[STATUS_BIST_DONE]) begin
      fail($sformatf("test %0d: STATUS %08h after the test has BIST done clear", number, status));
    end
    if (status[STATUS_BIST_FAILED] != failed) begin
      fail($sformatf("test %0d: STATUS %08h after the test has BIST failed %0d with +sram_fault=%0d",
                     number, status, status[STATUS_BIST_FAILED], fault));
    end
    $display("test %0d: STATUS %08h after %0d reads", number, status, reads);
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    fault = 0;
    void'($value$plusargs("sram_fault=%d", fault));
    failed = fault != 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;
    ivl_ready = 1'b1;
    upd_valid = 1'b0;
    upd_data = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (20) @(posedge clk);
    rst_n <= #(DRIVE_NS) 1'b1;
    @(posedge pclk);
    presetn <= #(DRIVE_NS) 1'b1;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, REG_ID, 32'd0, value, error);
    if (error || value != ID_VALUE) begin
      fail($sformatf("ID read %08h, error %0d", value, error));
    end
    // wait for the core to come up and show itself idle
    repeat (50) begin
      read_status(value);
      if (value[STATUS_IDLE]) begin
        break;
      end
    end
    if (value != 32'h10) begin
      fail($sformatf("STATUS %08h after reset, not idle alone", value));
    end
    run_bist(1);
    run_bist(2);
    if (ivl_valid) begin
      fail("an interval record offered with no ray given");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Four-state reset bench of the tile

`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 32;
  localparam int KNOWN_AFTER = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int RECORD_TIMEOUT = 1000;

  // Ray from (-1, 10.25, 20.75) along (1, 0.5, 0.25), ID 0x1234
  localparam logic [271:0] RAY = {16'h1234, 32'h447A0000, 32'h00000000, 32'h40800000, 32'h40000000,
                                  32'h3F800000, 32'h41A60000, 32'h41240000, 32'hBF800000};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic disp_valid = 1'b0;
  logic [1:0] disp_kind = 2'b0;
  logic [271:0] disp_data = '0;
  wire queue_credit;
  wire req_valid;
  wire req_kind;
  wire [3:0] req_context;
  wire [10:0] req_addr;
  wire tile_ivl_valid;
  wire [95:0] tile_ivl_data;
  wire tile_step;
  wire [1:0] scan_out;

  int edges = 0;
  int errors = 0;
  int credits = 0;
  int records = 0;

  dda_tile dut (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b0),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_kind(disp_kind),
    .disp_data(disp_data),
    .queue_credit(queue_credit),
    .req_valid(req_valid),
    .req_kind(req_kind),
    .req_context(req_context),
    .req_addr(req_addr),
    .ret_valid(1'b0),
    .ret_context(4'b0),
    .ret_data(64'b0),
    .ret_base(11'b0),
    .tile_ivl_valid(tile_ivl_valid),
    .tile_ivl_data(tile_ivl_data),
    .tile_ivl_credit(1'b0),
    .tile_step(tile_step)
  );

  always #0.5 clk = ~clk;

  // Icarus's $isunknown misreads a concatenation of nets, so the bits are reduced
  function automatic logic unknown(logic [271:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count an error, print the first few
  task automatic report(string message);
    errors++;
    if (errors <= 5) begin
      $display("fourstate: FAIL %s at %0.1f ns (edge %0d)", message, $realtime, edges);
    end
  endtask

  // Check the controls between edges once the reset has acted
  always @(posedge clk) edges++;

  always @(negedge clk) begin
    if (edges >= KNOWN_AFTER) begin
      if (unknown({queue_credit, req_valid, tile_ivl_valid, tile_step})) begin
        report($sformatf("unknown control: queue_credit %b req_valid %b tile_ivl_valid %b tile_step %b",
                         queue_credit, req_valid, tile_ivl_valid, tile_step));
      end
      if (req_valid === 1'b1 && unknown({req_kind, req_context, req_addr})) begin
        report("unknown request");
      end
      if (tile_ivl_valid === 1'b1 && unknown(tile_ivl_data)) begin
        report($sformatf("unknown record %h", tile_ivl_data));
      end
      credits += queue_credit === 1'b1;
      records += tile_ivl_valid === 1'b1;
    end
  end

  // Reset from power-up, idle, one ray
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    $display("fourstate: reset released after %0d cycles", RESET_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk);
    if (credits != 0 || records != 0) begin
      report($sformatf("idle tile gave %0d queue credits and %0d records", credits, records));
    end
    $display("fourstate: %0d idle cycles done, sending a ray", IDLE_CYCLES);
    disp_valid = 1'b1;
    disp_kind = 2'd0;
    disp_data = RAY;
    @(negedge clk);
    disp_valid = 1'b0;
    disp_data = '0;
    for (int cycle = 0; cycle < RECORD_TIMEOUT && records == 0; cycle++) begin
      @(negedge clk);
    end
    if (records == 0) begin
      report("no record for the ray");
    end else begin
      $display("fourstate: ray gave its record, %0d queue credits", credits);
    end
    repeat (20) @(negedge clk);
    if (credits != 1 || records != 1) begin
      report($sformatf("%0d queue credits and %0d records for one ray", credits, records));
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

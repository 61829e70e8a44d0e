// Memory BIST, March C-

module dda_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic         bist_active,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_wbit,
  input  logic [63:0]  brick_rdata0,
  input  logic [63:0]  brick_rdata1,
  input  logic [63:0]  base_rdata0,
  input  logic [63:0]  base_rdata1,
  input  logic [127:0] pool_rdata0,
  input  logic [127:0] pool_rdata1,
  input  logic [127:0] pool_rdata2,
  input  logic [127:0] pool_rdata3
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Odd elements write 1 and read 0, even ones
  // write 0 and read 1, except element 0, which only writes 0.
  localparam logic [2:0] FIRST_DOWN = 3'd3;
  localparam logic [2:0] LAST_DOWN = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic second;
  logic two_operations;
  logic descending;
  logic [2:0] next_element;
  logic next_descending;
  logic address_done;
  logic element_done;
  logic test_done;
  logic [7:0] next_address;
  logic accept;
  logic read_issued;
  logic check;
  logic check_base;
  logic expected;
  logic [7:0] mismatch;
  logic [1:0] finishing;

  // describe the current element
  assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == FIRST_DOWN) || (element == LAST_DOWN);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == FIRST_DOWN) || (next_element == LAST_DOWN);

  // find the end of an address, an element and the test
  assign address_done = !two_operations || second;
  assign element_done = address_done && (descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255));
  assign test_done = element_done && (element == LAST_ELEMENT);

  // An element that turns direction starts at the address where the last
  // one ended. Otherwise the address wraps from one end to the other.
  always_comb begin
    if (!address_done) begin
      next_address = bist_addr;
    end else if (element_done && (next_descending != descending)) begin
      next_address = bist_addr;
    end else if (descending) begin
      next_address = bist_addr - 8'd1;
    end else begin
      next_address = bist_addr + 8'd1;
    end
  end

  assign accept = start && !busy;

  // step the March sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_wbit <= 1'b0;
      bist_addr <= '0;
      element <= '0;
      second <= 1'b0;
    end else if (accept) begin
      bist_ce <= 1'b1;
      bist_we <= 1'b1;
      bist_wbit <= 1'b0;
      bist_addr <= '0;
      element <= '0;
      second <= 1'b0;
    end else if (bist_ce) begin
      bist_ce <= !test_done;
      bist_we <= !address_done || ((element == 3'd0) && !element_done);
      bist_wbit <= !address_done && element[0];
      bist_addr <= next_address;
      second <= two_operations && !second;
      if (element_done) begin
        element <= next_element;
      end
    end
  end

  // own the SRAMs until the last read data have been compared
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= accept || bist_ce;
    end
  end

  // track each read to the cycle of its data
  assign read_issued = bist_ce && !bist_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      check_base <= 1'b0;
      expected <= 1'b0;
    end else begin
      check <= read_issued;
      check_base <= read_issued && !bist_addr[7];
      expected <= !element[0];
    end
  end

  // compare each SRAM against the expected word
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= '0;
    end else begin
      mismatch[0] <= check && (brick_rdata0 != {64{expected}});
      mismatch[1] <= check && (brick_rdata1 != {64{expected}});
      mismatch[2] <= check_base && (base_rdata0 != {64{expected}});
      mismatch[3] <= check_base && (base_rdata1 != {64{expected}});
      mismatch[4] <= check && (pool_rdata0 != {128{expected}});
      mismatch[5] <= check && (pool_rdata1 != {128{expected}});
      mismatch[6] <= check && (pool_rdata2 != {128{expected}});
      mismatch[7] <= check && (pool_rdata3 != {128{expected}});
    end
  end

  // finish two cycles after the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      finishing <= '0;
    end else begin
      finishing[0] <= bist_ce && test_done;
      finishing[1] <= finishing[0];
    end
  end

  // report busy, done and fail
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (busy) begin
      fail <= fail || (mismatch != 8'd0);
      if (finishing[1]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule

// Hangzhou-DDA cluster testbench

module dda_cluster_tb;

  // case bounds
  localparam int MAX_PHASES = 8;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_RAYS = 8192;
  localparam int MAX_RECORDS = 16384;
  localparam int META_WORDS = 1 + 5 * MAX_PHASES;

  // scoreboard and limits
  localparam int STORE_SIZE = 65536;
  localparam int ERROR_LIMIT = 30;
  localparam int STALL_CYCLES = 6000;
  localparam int APB_TIMEOUT = 200;
  localparam int WATCHDOG_CYCLES = 250000;

  // Drive inputs this long after a clock edge. With a plain nonblocking
  // assignment from a task, the design can see the new value at that same edge.
  localparam real DRIVE_NS = 0.1;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTEXTS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_STEPS = 12'h010;
  localparam logic [11:0] REG_CYCLES = 12'h014;
  localparam logic [11:0] REG_RAYS = 12'h018;
  localparam logic [11:0] REG_RECORDS = 12'h01C;
  localparam logic [11:0] REG_ERRORS = 12'h020;
  localparam logic [11:0] REG_FRAMES = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h0DDA_0001;

  // status bits
  localparam int STATUS_FRAME = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAILED = 3;
  localparam int STATUS_IDLE = 4;

  // end-of-frame beat: target 4, index 0, no data
  localparam logic [95:0] END_OF_FRAME = {4'd4, 12'd0, 8'd0, 8'd0, 64'd0};

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real period_ns;
  real clk_rise_ns;

  // ray port
  logic ray_valid;
  logic ray_ready;
  logic [271:0] ray_data;

  // interval port
  logic ivl_valid;
  logic ivl_ready;
  logic [95:0] ivl_data;

  // update port
  logic upd_valid;
  logic upd_ready;
  logic [95:0] upd_data;

  // APB port
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // test port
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

  // run state
  string test_name;
  string case_name;
  int seed;
  int error_count;
  longint cycle;
  int contexts;

  // case contents
  int phase_count;
  int phase_flags [MAX_PHASES];
  int phase_beats [MAX_PHASES];
  int phase_rays [MAX_PHASES];
  int phase_records [MAX_PHASES];
  logic [31:0] phase_errors [MAX_PHASES];
  logic [31:0] meta_words [0:META_WORDS];
  logic [95:0] frame_memory [0:MAX_PHASES*MAX_BEATS];
  logic [271:0] ray_memory [0:MAX_PHASES*MAX_RAYS];
  logic [95:0] expect_memory [0:MAX_PHASES*MAX_RECORDS];
  int group_first [0:MAX_PHASES*MAX_RAYS-1];
  int group_size [0:MAX_PHASES*MAX_RAYS-1];

  // scoreboard: expected records of each ray ID in flight
  logic [95:0] store [0:STORE_SIZE-1];
  int store_fill;
  int id_begin [0:65535];
  int id_next [0:65535];
  int id_end [0:65535];
  bit id_active [0:65535];
  bit id_dropped [0:65535];
  int outstanding;
  longint last_progress;

  // port counts since the last clear
  int rays_counted;
  int records_counted;
  int frames_counted;
  int bad_target_count;
  int bad_index_count;
  int bad_parity_count;
  int rays_total;

  // core reset tracking
  int reset_edges;
  int last_reset_length;
  int release_edges;
  longint release_cycle;
  bit reset_seen;
  bit release_bypassed;

  // APB reset tracking
  int apb_reset_edges;

  // per-cycle violations, reported once per run of failing cycles
  bit reset_ports_failing;
  bit idle_ready_failing;
  bit frame_ray_failing;

  // interval port protocol
  bit ivl_held;
  logic [95:0] ivl_held_data;

  // frame tracking
  bit frame_open;
  int upd_hold;
  longint frame_open_cycle;

  // stream blocking during BIST
  bit block_armed;
  real block_from;
  real first_ray_high;
  real first_upd_high;

  // random streams
  localparam int RANDOM_RAY = 0;
  localparam int RANDOM_UPDATE = 1;
  localparam int RANDOM_INTERVAL = 2;
  localparam int RANDOM_APB = 3;
  localparam int RANDOM_TEST = 4;
  logic [31:0] random_state [5];

  // interval ready pattern
  int ivl_mode;
  int ivl_low_percent;
  int ivl_stop;

  // port values just before each rising edge
  logic s_rst_n;
  logic s_test_mode;
  logic s_ray_valid;
  logic s_ray_ready;
  logic s_ivl_valid;
  logic s_ivl_ready;
  logic [95:0] s_ivl_data;
  logic s_upd_valid;
  logic s_upd_ready;
  logic [95:0] s_upd_data;
  logic s_presetn;
  logic s_apb_ready;
  logic s_apb_slverr;
  logic [31:0] s_apb_rdata;

  // APB request to the master process
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  bit apb_reply_abandoned;

  // directed frame stimulus
  event frame_gap_event;
  event frame_pause_event;
  bit frame_pause_done;

  // report and stop
  function automatic void finish_run();
    if (outstanding > 0 && error_count == 0) begin
      $display("BENCH FAIL %0d rays still have records outstanding at the end", outstanding);
      error_count++;
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    error_count++;
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // record text for messages
  function automatic string record_text(input logic [95:0] record);
    return $sformatf("{id %04h enter %08h exit %08h last %0d empty %0d count %0d}",
                     record[95:80], record[79:48], record[47:16], record[15], record[14], record[13:0]);
  endfunction

  // empty last record of a ray
  function automatic logic [95:0] empty_record(input logic [15:0] id);
    return {id, 32'd0, 32'd0, 1'b1, 1'b1, 14'd0};
  endfunction

  // update beat classes: 0 good, 1 bad target, 2 bad index, 3 bad parity
  function automatic int beat_class(input logic [95:0] beat);
    logic [3:0] target;
    logic [11:0] index;
    int limit;
    target = beat[95:92];
    index = beat[91:80];
    if (target > 4'd4) begin
      return 1;
    end
    case (target)
      4'd0: limit = 7;
      4'd1: limit = 511;
      4'd2: limit = 255;
      4'd3: limit = 2047;
      default: limit = 0;
    endcase
    if (int'(index) > limit) begin
      return 2;
    end
    for (int i = 0; i < 8; i++) begin
      if ((^beat[8*i +: 8]) != beat[64+i]) begin
        return 3;
      end
    end
    return 0;
  endfunction

  // a beat of class 1 (bad target), 2 (bad index) or 3 (bad parity)
  function automatic logic [95:0] bad_beat(input int kind);
    logic [95:0] beat;
    int target;
    int limit;
    int flipped;
    beat = random_beat();
    target = pick(RANDOM_UPDATE, 0, 4);
    case (target)
      0: limit = 7;
      1: limit = 511;
      2: limit = 255;
      3: limit = 2047;
      default: limit = 0;
    endcase
    if (kind == 1) begin
      beat[95:92] = 4'(pick(RANDOM_UPDATE, 5, 15));
    end else if (kind == 2) begin
      beat[95:92] = 4'(target);
      beat[91:80] = 12'(pick(RANDOM_UPDATE, limit + 1, 4095));
    end else begin
      beat[95:92] = 4'(target);
      beat[91:80] = 12'(pick(RANDOM_UPDATE, 0, limit));
      for (int i = 0; i < 8; i++) begin
        beat[64+i] = ^beat[8*i +: 8];
      end
      flipped = pick(RANDOM_UPDATE, 0, 7);
      beat[64+flipped] = !beat[64+flipped];
    end
    return beat;
  endfunction

  function automatic logic [31:0] expected_errors();
    return {8'd0, 8'(bad_parity_count), 8'(bad_index_count), 8'(bad_target_count)};
  endfunction

  // Give each stream its own generator. Verilator's $urandom is shared by all
  // processes, so its values would follow the order in which they run.
  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  // uniform in low to high
  function automatic int pick(input int stream, input int low, input int high);
    return low + int'(next_random(stream) % 32'(high - low + 1));
  endfunction

  function automatic logic [271:0] random_ray();
    logic [271:0] word;
    for (int i = 0; i < 9; i++) begin
      word[32*i +: 32] = next_random(RANDOM_RAY);
    end
    return word;
  endfunction

  function automatic logic [95:0] random_beat();
    return {next_random(RANDOM_UPDATE), next_random(RANDOM_UPDATE), next_random(RANDOM_UPDATE)};
  endfunction

  // case loading

  task automatic load_case(input string name);
    string folder;
    int ray_base;
    int record_base;
    int beat_base;
    int group;
    int start;
    logic [95:0] record;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i <= META_WORDS; i++) begin
      meta_words[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "meta.hex"}, meta_words);
    phase_count = int'(meta_words[0]);
    if (meta_words[0] == 32'hFFFF_FFFF || phase_count < 1 || phase_count > MAX_PHASES) begin
      fail($sformatf("case %s: meta.hex is missing or gives %0d phases", name, meta_words[0]));
      finish_run();
    end
    if (meta_words[5*phase_count] == 32'hFFFF_FFFF || meta_words[1+5*phase_count] != 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: meta.hex does not hold exactly %0d words", name, 1 + 5 * phase_count));
    end

    // fill every region with a marker that no file line can match by accident
    for (int i = 0; i <= MAX_PHASES * MAX_BEATS; i++) begin
      frame_memory[i] = '1;
    end
    for (int i = 0; i <= MAX_PHASES * MAX_RAYS; i++) begin
      ray_memory[i] = '1;
    end
    for (int i = 0; i <= MAX_PHASES * MAX_RECORDS; i++) begin
      expect_memory[i] = '1;
    end

    for (int p = 0; p < phase_count; p++) begin
      phase_flags[p] = int'(meta_words[1+5*p]);
      phase_beats[p] = int'(meta_words[2+5*p]);
      phase_rays[p] = int'(meta_words[3+5*p]);
      phase_records[p] = int'(meta_words[4+5*p]);
      phase_errors[p] = meta_words[5+5*p];
      if (phase_beats[p] > MAX_BEATS || phase_rays[p] > MAX_RAYS || phase_records[p] > MAX_RECORDS) begin
        fail($sformatf("case %s phase %0d: counts %0d %0d %0d exceed the bounds", name, p,
                       phase_beats[p], phase_rays[p], phase_records[p]));
        finish_run();
      end
      beat_base = p * MAX_BEATS;
      ray_base = p * MAX_RAYS;
      record_base = p * MAX_RECORDS;

      // read the phase's files at its region
      if (phase_beats[p] > 0) begin
        $readmemh($sformatf("%sframe%0d.hex", folder, p), frame_memory, beat_base);
        if (frame_memory[beat_base+phase_beats[p]-1] == '1 || frame_memory[beat_base+phase_beats[p]] != '1) begin
          fail($sformatf("case %s: frame%0d.hex is missing or does not hold %0d lines", name, p, phase_beats[p]));
        end
      end
      if (phase_rays[p] > 0) begin
        $readmemh($sformatf("%srays%0d.hex", folder, p), ray_memory, ray_base);
        if (ray_memory[ray_base+phase_rays[p]-1] == '1 || ray_memory[ray_base+phase_rays[p]] != '1) begin
          fail($sformatf("case %s: rays%0d.hex is missing or does not hold %0d lines", name, p, phase_rays[p]));
        end
      end
      if (phase_records[p] > 0) begin
        $readmemh($sformatf("%sexpect%0d.hex", folder, p), expect_memory, record_base);
        if (expect_memory[record_base+phase_records[p]-1] == '1 || expect_memory[record_base+phase_records[p]] != '1) begin
          fail($sformatf("case %s: expect%0d.hex is missing or does not hold %0d lines", name, p, phase_records[p]));
        end
      end

      // split the expected records into one group per ray
      group = 0;
      start = 0;
      for (int i = 0; i < phase_records[p]; i++) begin
        record = expect_memory[record_base+i];
        if (group >= phase_rays[p]) begin
          fail($sformatf("case %s phase %0d: expect line %0d lies past the last ray's last record", name, p, i));
          break;
        end
        if (record[95:80] != ray_memory[ray_base+group][271:256]) begin
          fail($sformatf("case %s phase %0d: expect line %0d has ray ID %04h, ray %0d has %04h", name, p, i,
                         record[95:80], group, ray_memory[ray_base+group][271:256]));
          break;
        end
        if (record[15]) begin
          group_first[ray_base+group] = record_base + start;
          group_size[ray_base+group] = i - start + 1;
          group++;
          start = i + 1;
        end
      end
      if (group != phase_rays[p] || start != phase_records[p]) begin
        fail($sformatf("case %s phase %0d: %0d last records for %0d rays", name, p, group, phase_rays[p]));
      end
      note($sformatf("case %s phase %0d: flags %0d, %0d beats, %0d rays, %0d records, errors %08h", name, p,
                     phase_flags[p], phase_beats[p], phase_rays[p], phase_records[p], phase_errors[p]));
    end
  endtask

  // scoreboard

  function automatic logic [271:0] ray_word(input int phase, input int index, input logic [15:0] id_add);
    logic [271:0] word;
    word = ray_memory[phase*MAX_RAYS+index];
    word[271:256] = word[271:256] + id_add;
    return word;
  endfunction

  function automatic void register_ray(input int phase, input int index, input logic [15:0] id_add,
                                       input bit empty_grid);
    logic [15:0] id;
    logic [95:0] record;
    int first;
    id = ray_memory[phase*MAX_RAYS+index][271:256] + id_add;
    if (id_active[id]) begin
      fail($sformatf("ray ID %04h sent while an earlier ray with that ID is in flight (case IDs overlap)", id));
      return;
    end
    id_dropped[id] = 1'b0;
    id_begin[id] = store_fill;
    id_next[id] = store_fill;
    if (empty_grid) begin
      store[store_fill%STORE_SIZE] = empty_record(id);
      store_fill++;
    end else begin
      first = group_first[phase*MAX_RAYS+index];
      for (int i = 0; i < group_size[phase*MAX_RAYS+index]; i++) begin
        record = expect_memory[first+i];
        record[95:80] = id;
        store[store_fill%STORE_SIZE] = record;
        store_fill++;
      end
    end
    id_end[id] = store_fill;
    id_active[id] = 1'b1;
    outstanding++;
    rays_total++;
  endfunction

  function automatic void check_record(input logic [95:0] record);
    logic [15:0] id;
    logic [95:0] wanted;
    id = record[95:80];
    last_progress = cycle;
    if (!id_active[id]) begin
      if (id_dropped[id]) begin
        fail($sformatf("record for ray %04h, sent before the last core reset: %s", id, record_text(record)));
      end else begin
        fail($sformatf("record for ray %04h, which has no record outstanding: %s", id, record_text(record)));
      end
      return;
    end
    wanted = store[id_next[id]%STORE_SIZE];
    if (record !== wanted) begin
      fail($sformatf("ray %04h record %0d of %0d: expected %s got %s", id, id_next[id] - id_begin[id] + 1,
                     id_end[id] - id_begin[id], record_text(wanted), record_text(record)));
    end
    id_next[id]++;
    if (id_next[id] == id_end[id]) begin
      id_active[id] = 1'b0;
      outstanding--;
    end
  endfunction

  // mark every ray in flight as dropped by a core reset
  function automatic void drop_in_flight();
    int dropped;
    dropped = 0;
    for (int id = 0; id < 65536; id++) begin
      if (id_active[id]) begin
        id_active[id] = 1'b0;
        id_dropped[id] = 1'b1;
        dropped++;
      end
    end
    outstanding = 0;
    if (dropped > 0) begin
      note($sformatf("core reset dropped %0d rays in flight", dropped));
    end
  endfunction

  function automatic void report_missing(input string what);
    int shown;
    shown = 0;
    fail($sformatf("%s: %0d rays still miss records", what, outstanding));
    for (int id = 0; id < 65536; id++) begin
      if (id_active[id]) begin
        if (shown < 10) begin
          $display("  ray %04h: got %0d of %0d records, next expected %s", id[15:0], id_next[id] - id_begin[id],
                   id_end[id] - id_begin[id], record_text(store[id_next[id]%STORE_SIZE]));
        end
        shown++;
        id_active[id] = 1'b0;
      end
    end
    outstanding = 0;
  endfunction

  // clocks

  initial begin
    clk = 1'b0;
    clk_rise_ns = -1.0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        clk_rise_ns = $realtime;
      end
      clk = ~clk;
    end
  end

  // offset pclk by a non-integer phase so that its edges never meet clk's
  initial begin
    pclk = 1'b0;
    #3.37;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // watchdog
  initial begin
    #1;
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog: test %s did not finish in %0d cycles", test_name, WATCHDOG_CYCLES));
    finish_run();
  end

  // Sample every port at the falling edge, where it is stable. A task resumed
  // at a rising edge can see the design's new outputs in Verilator, so every
  // handshake decision reads these copies instead.
  always @(negedge clk) begin
    s_rst_n = rst_n;
    s_test_mode = test_mode;
    s_ray_valid = ray_valid;
    s_ray_ready = ray_ready;
    s_ivl_valid = ivl_valid;
    s_ivl_ready = ivl_ready;
    s_ivl_data = ivl_data;
    s_upd_valid = upd_valid;
    s_upd_ready = upd_ready;
    s_upd_data = upd_data;
  end

  always @(negedge pclk) begin
    s_presetn = presetn;
    s_apb_ready = apb_ready;
    s_apb_slverr = apb_slverr;
    s_apb_rdata = apb_rdata;
  end

  // stop at the error limit
  always @(posedge clk) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // interval ready pattern, held low while ivl_stop counts down
  always @(posedge clk) begin
    if (ivl_stop > 0) begin
      ivl_ready <= #(DRIVE_NS) 1'b0;
      ivl_stop = ivl_stop - 1;
    end else begin
      case (ivl_mode)
        0: begin
          ivl_ready <= #(DRIVE_NS) 1'b1;
        end
        1: begin
          ivl_ready <= #(DRIVE_NS) (pick(RANDOM_INTERVAL, 0, 99) >= ivl_low_percent);
        end
        default: begin
          if (pick(RANDOM_INTERVAL, 0, 999) < 4) begin
            ivl_ready <= #(DRIVE_NS) 1'b0;
            ivl_stop = pick(RANDOM_INTERVAL, 40, 300);
          end else begin
            ivl_ready <= #(DRIVE_NS) (pick(RANDOM_INTERVAL, 0, 99) >= ivl_low_percent);
          end
        end
      endcase
    end
  end

  // core-side port monitor
  always @(posedge clk) begin
    cycle = cycle + 1;

    // track the core reset pin
    if (!s_rst_n) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
      if (reset_edges >= 6) begin
        reset_seen = 1'b1;
      end
    end else begin
      if (reset_edges > 0) begin
        last_reset_length = reset_edges;
        reset_edges = 0;
        release_edges = 1;
        release_cycle = cycle;
        release_bypassed = s_test_mode;
        if (last_reset_length >= 6) begin
          drop_in_flight();
          rays_counted = 0;
          records_counted = 0;
          frames_counted = 0;
          bad_target_count = 0;
          bad_index_count = 0;
          bad_parity_count = 0;
        end
      end else if (release_edges < 1000) begin
        release_edges = release_edges + 1;
      end
    end

    // Ports close from the third edge after rst_n falls and stay closed up
    // to the fifth edge after it rises. Each sample here is the value after
    // the previous edge. In scan test the synchronizer is bypassed, so the
    // ports may open earlier.
    if ((reset_edges >= 4
         || (reset_seen && last_reset_length >= 6 && !release_bypassed && release_edges >= 1 && release_edges <= 5))
        && (s_ray_ready || s_upd_ready || s_ivl_valid)) begin
      if (!reset_ports_failing) begin
        fail($sformatf("core reset: ray_ready %0d upd_ready %0d ivl_valid %0d, all must be low", s_ray_ready,
                       s_upd_ready, s_ivl_valid));
      end
      reset_ports_failing = 1'b1;
    end else begin
      reset_ports_failing = 1'b0;
    end

    // interval records
    if (reset_seen && reset_edges < 6) begin
      if (ivl_held && s_rst_n) begin
        if (!s_ivl_valid) begin
          fail("ivl_valid fell before ivl_ready took the record");
        end else if (s_ivl_data !== ivl_held_data) begin
          fail($sformatf("ivl_data changed while waiting for ivl_ready: %s became %s", record_text(ivl_held_data),
                         record_text(s_ivl_data)));
        end
      end
      if (s_ivl_valid && s_ivl_ready) begin
        check_record(s_ivl_data);
        records_counted++;
      end
    end
    ivl_held = reset_seen && s_rst_n && s_ivl_valid && !s_ivl_ready;
    ivl_held_data = s_ivl_data;

    // rays taken
    if (reset_seen && s_rst_n && s_ray_valid && s_ray_ready) begin
      rays_counted++;
    end

    // update frames
    if (!s_rst_n) begin
      frame_open = 1'b0;
      upd_hold = 0;
    end else if (reset_seen) begin
      if (!frame_open) begin
        if (s_upd_ready && !idle_ready_failing) begin
          fail("upd_ready high while no frame is open");
        end
        idle_ready_failing = s_upd_ready;
        if (s_upd_valid) begin
          frame_open = 1'b1;
          frame_open_cycle = cycle;
        end
      end else begin
        if (s_ray_ready && !frame_ray_failing) begin
          fail($sformatf("ray_ready high inside an update frame (opened at cycle %0d)", frame_open_cycle));
        end
        frame_ray_failing = s_ray_ready;
        if (upd_hold > 0) begin
          if (s_upd_ready) begin
            fail("upd_ready high within two cycles of an SRAM beat");
          end
          upd_hold = upd_hold - 1;
        end
        if (s_upd_valid && s_upd_ready) begin
          last_progress = cycle;
          case (beat_class(s_upd_data))
            0: begin
              if (s_upd_data[95:92] == 4'd4) begin
                frame_open = 1'b0;
                frames_counted++;
              end else if (s_upd_data[95:92] != 4'd0) begin
                upd_hold = 2;
              end
            end
            1: begin
              bad_target_count = (bad_target_count < 255) ? bad_target_count + 1 : 255;
            end
            2: begin
              bad_index_count = (bad_index_count < 255) ? bad_index_count + 1 : 255;
            end
            default: begin
              bad_parity_count = (bad_parity_count < 255) ? bad_parity_count + 1 : 255;
            end
          endcase
        end
      end
    end

    // streams held by a BIST request
    if (block_armed && $realtime >= block_from) begin
      if (s_ray_ready && first_ray_high < 0.0) begin
        first_ray_high = $realtime;
      end
      if (s_upd_ready && first_upd_high < 0.0) begin
        first_upd_high = $realtime;
      end
    end
  end

  // APB-side monitor
  always @(posedge pclk) begin
    if (!s_presetn) begin
      apb_reset_edges = apb_reset_edges + 1;
    end else begin
      apb_reset_edges = 0;
    end
    // allow the synchronizer's two edges and the ready register's own
    if (apb_reset_edges >= 4 && s_apb_ready) begin
      fail("apb_ready high during APB reset");
    end
  end

  // APB master

  // Serve one access at a time. The setup phase is driven in the time step of
  // the request, so a request made right after a pclk edge starts in that cycle.
  initial begin
    int waits;
    forever begin
      wait (apb_request);
      apb_reply_data = 32'd0;
      apb_reply_error = 1'b0;
      apb_reply_abandoned = 1'b0;
      apb_sel <= #(DRIVE_NS) 1'b1;
      apb_enable <= #(DRIVE_NS) 1'b0;
      apb_write <= #(DRIVE_NS) apb_request_write;
      apb_addr <= #(DRIVE_NS) apb_request_address;
      apb_wdata <= #(DRIVE_NS) apb_request_data;
      @(posedge pclk);
      if (!s_presetn) begin
        apb_reply_abandoned = 1'b1;
      end else begin
        apb_enable <= #(DRIVE_NS) 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk);
          if (!s_presetn) begin
            apb_reply_abandoned = 1'b1;
            break;
          end
          if (s_apb_ready) begin
            apb_reply_data = s_apb_rdata;
            apb_reply_error = s_apb_slverr;
            break;
          end
          waits++;
          if (waits > APB_TIMEOUT) begin
            fail($sformatf("APB %s of %03h: no apb_ready in %0d pclk cycles", apb_request_write ? "write" : "read",
                           apb_request_address, APB_TIMEOUT));
            apb_reply_error = 1'b1;
            break;
          end
        end
      end
      apb_sel <= #(DRIVE_NS) 1'b0;
      apb_enable <= #(DRIVE_NS) 1'b0;
      apb_write <= #(DRIVE_NS) 1'b0;
      apb_addr <= #(DRIVE_NS) next_random(RANDOM_APB);
      apb_wdata <= #(DRIVE_NS) next_random(RANDOM_APB);
      apb_request = 1'b0;
    end
  end

  // Call right after a pclk edge: the setup phase is driven at once.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit abandoned);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_reply_data;
    error = apb_reply_error;
    abandoned = apb_reply_abandoned;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit abandoned;
    @(posedge pclk);
    apb_transfer(1'b0, address, 32'd0, data, error, abandoned);
    if (abandoned) begin
      fail($sformatf("APB read of %03h abandoned by an unplanned APB reset", address));
    end
    // the cluster is idle only with no frame open and no BIST pending or running
    if (address == REG_STATUS && !error && data[STATUS_IDLE] && (data[STATUS_FRAME] || data[STATUS_BIST_BUSY])) begin
      fail($sformatf("STATUS %08h shows the cluster idle with a frame open or a BIST pending or running", data));
    end
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] data, output bit error);
    bit abandoned;
    logic [31:0] unused;
    @(posedge pclk);
    apb_transfer(1'b1, address, data, unused, error, abandoned);
    if (abandoned) begin
      fail($sformatf("APB write of %03h abandoned by an unplanned APB reset", address));
    end
  endtask

  // read a register that must answer without error
  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("APB read of %03h completed with apb_slverr", address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] data;
    read_value(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, wanted));
    end
  endtask

  task automatic write_value(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write_register(address, data, error);
    if (error) begin
      fail($sformatf("APB write of %08h to %03h completed with apb_slverr", data, address));
    end
  endtask

  task automatic read_contexts();
    logic [31:0] data;
    read_expect(REG_ID, ID_VALUE, "ID");
    read_value(REG_CONTEXTS, data);
    contexts = int'(data);
    $display("FIGURE contexts %0d", contexts);
    if (contexts < 6 || contexts > 12) begin
      fail($sformatf("CONTEXTS reads %0d, outside 6 to 12", contexts));
      contexts = 8;
    end
  endtask

  // compare the frame counters with the ports and the case
  task automatic check_frame_registers(input int phase, input bit with_case);
    logic [31:0] data;
    read_value(REG_ERRORS, data);
    if (data !== expected_errors()) begin
      fail($sformatf("ERRORS reads %08h, the beats sent give %08h", data, expected_errors()));
    end
    if (with_case && expected_errors() !== phase_errors[phase]) begin
      fail($sformatf("case %s phase %0d gives ERRORS %08h, the beats sent give %08h", case_name, phase,
                     phase_errors[phase], expected_errors()));
    end
    read_expect(REG_FRAMES, 32'(frames_counted), "FRAMES");
  endtask

  task automatic check_counters();
    read_expect(REG_RAYS, 32'(rays_counted), "RAYS");
    read_expect(REG_RECORDS, 32'(records_counted), "RECORDS");
    read_expect(REG_FRAMES, 32'(frames_counted), "FRAMES");
    read_expect(REG_ERRORS, expected_errors(), "ERRORS");
  endtask

  // Read STEPS, which captures CYCLES, then CYCLES. The count started
  // between bench cycles start_low and start_high, and the capture lies
  // within the STEPS read.
  task automatic check_cycles(input longint start_low, input longint start_high, input string what);
    logic [31:0] steps_value;
    logic [31:0] cycles_value;
    longint read_start;
    longint read_end;
    longint low;
    longint high;
    read_start = cycle;
    read_value(REG_STEPS, steps_value);
    read_end = cycle;
    read_value(REG_CYCLES, cycles_value);
    low = read_start - start_high - 8;
    high = read_end - start_low;
    if (longint'(cycles_value) < low || longint'(cycles_value) > high) begin
      fail($sformatf("CYCLES reads %0d %s, expected %0d to %0d", cycles_value, what, low, high));
    end
  endtask

  // stream sources

  // Start driving a stream only right after a rising clk edge, so that the
  // falling-edge samples see every change before the design does.
  task automatic align_clk();
    if ($realtime != clk_rise_ns) begin
      @(posedge clk);
    end
  endtask

  task automatic send_rays(input int phase, input int first, input int count, input logic [15:0] id_add,
                           input bit empty_grid, input int gap_percent);
    int index;
    longint waiting;
    align_clk();
    index = first;
    while (index < first + count) begin
      if (gap_percent > 0 && pick(RANDOM_RAY, 0, 99) < gap_percent) begin
        ray_valid <= #(DRIVE_NS) 1'b0;
        ray_data <= #(DRIVE_NS) random_ray();
        @(posedge clk);
        continue;
      end
      ray_valid <= #(DRIVE_NS) 1'b1;
      ray_data <= #(DRIVE_NS) ray_word(phase, index, id_add);
      waiting = cycle;
      @(posedge clk);
      while (!s_ray_ready && s_rst_n && cycle - waiting < STALL_CYCLES) begin
        @(posedge clk);
      end
      if (!s_ray_ready) begin
        if (s_rst_n) begin
          fail($sformatf("ray_ready low for %0d cycles with ray %0d of phase %0d offered", STALL_CYCLES, index,
                         phase));
        end
        break;
      end
      register_ray(phase, index, id_add, empty_grid);
      index++;
    end
    ray_valid <= #(DRIVE_NS) 1'b0;
    ray_data <= #(DRIVE_NS) random_ray();
  endtask

  // Send beats. Beat gap_after (and second_gap_after) is followed by a one-cycle
  // gap in upd_valid, beat pause_after by a pause until the pause process is done.
  task automatic send_beats(input int phase, input int first, input int count, input int gap_percent,
                            input int gap_after, input int second_gap_after, input int pause_after,
                            output bit complete);
    int index;
    longint waiting;
    align_clk();
    index = first;
    complete = 1'b0;
    while (index < first + count) begin
      if (gap_percent > 0 && pick(RANDOM_UPDATE, 0, 99) < gap_percent) begin
        upd_valid <= #(DRIVE_NS) 1'b0;
        upd_data <= #(DRIVE_NS) random_beat();
        @(posedge clk);
        continue;
      end
      upd_valid <= #(DRIVE_NS) 1'b1;
      upd_data <= #(DRIVE_NS) frame_memory[phase*MAX_BEATS+index];
      waiting = cycle;
      @(posedge clk);
      while (!s_upd_ready && s_rst_n && cycle - waiting < STALL_CYCLES) begin
        @(posedge clk);
      end
      if (!s_upd_ready) begin
        if (s_rst_n) begin
          fail($sformatf("upd_ready low for %0d cycles with beat %0d of phase %0d offered", STALL_CYCLES, index,
                         phase));
        end
        break;
      end
      if (index == gap_after || index == second_gap_after) begin
        upd_valid <= #(DRIVE_NS) 1'b0;
        upd_data <= #(DRIVE_NS) random_beat();
        ->frame_gap_event;
        @(posedge clk);
      end
      if (index == pause_after) begin
        upd_valid <= #(DRIVE_NS) 1'b0;
        upd_data <= #(DRIVE_NS) random_beat();
        frame_pause_done = 1'b0;
        ->frame_pause_event;
        wait (frame_pause_done);
        @(posedge clk);
      end
      index++;
    end
    upd_valid <= #(DRIVE_NS) 1'b0;
    upd_data <= #(DRIVE_NS) random_beat();
    complete = (index == first + count);
  endtask

  task automatic send_frame(input int phase, input int gap_percent);
    bit complete;
    note($sformatf("frame of phase %0d: %0d beats", phase, phase_beats[phase]));
    send_beats(phase, 0, phase_beats[phase], gap_percent, -1, -1, -1, complete);
  endtask

  // send one beat outside the case
  task automatic send_single_beat(input logic [95:0] beat, input string what);
    longint waiting;
    align_clk();
    upd_valid <= #(DRIVE_NS) 1'b1;
    upd_data <= #(DRIVE_NS) beat;
    waiting = cycle;
    @(posedge clk);
    while (!s_upd_ready && s_rst_n && cycle - waiting < STALL_CYCLES) begin
      @(posedge clk);
    end
    if (!s_upd_ready && s_rst_n) begin
      fail($sformatf("upd_ready low for %0d cycles with %s offered", STALL_CYCLES, what));
    end
    upd_valid <= #(DRIVE_NS) 1'b0;
    upd_data <= #(DRIVE_NS) random_beat();
  endtask

  // Send rounds of one bad beat of each class, then close the frame. Past
  // 255 beats of a class its ERRORS field must hold at 255.
  task automatic send_bad_frame(input int rounds);
    logic [95:0] beat;
    note($sformatf("frame of %0d bad beats", 3 * rounds));
    for (int i = 0; i < rounds; i++) begin
      for (int kind = 1; kind <= 3; kind++) begin
        beat = bad_beat(kind);
        if (beat_class(beat) != kind) begin
          fail($sformatf("bench: beat %024h drawn as class %0d is class %0d", beat, kind, beat_class(beat)));
        end
        send_single_beat(beat, "a bad beat");
      end
    end
    send_single_beat(END_OF_FRAME, "the end-of-frame beat after the bad beats");
  endtask

  // waits

  task automatic wait_records(input string what);
    last_progress = cycle;
    while (outstanding > 0 && cycle - last_progress < STALL_CYCLES) begin
      @(posedge clk);
    end
    if (outstanding > 0) begin
      report_missing(what);
    end
  endtask

  task automatic wait_ray_ready(input string what);
    longint start;
    start = cycle;
    @(posedge clk);
    while (!s_ray_ready && cycle - start < STALL_CYCLES) begin
      @(posedge clk);
    end
    if (!s_ray_ready) begin
      fail($sformatf("ray_ready did not rise %s", what));
    end
  endtask

  task automatic wait_frame_closed(input string what);
    longint start;
    start = cycle;
    while (frame_open && cycle - start < STALL_CYCLES) begin
      @(posedge clk);
    end
    if (frame_open) begin
      fail($sformatf("frame did not close %s", what));
    end
    wait_ray_ready($sformatf("after the frame %s", what));
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n <= #(DRIVE_NS) 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= #(DRIVE_NS) 1'b1;
  endtask

  // Call right after a pclk edge.
  task automatic apb_reset(input int length);
    presetn <= #(DRIVE_NS) 1'b0;
    repeat (length) @(posedge pclk);
    presetn <= #(DRIVE_NS) 1'b1;
  endtask

  // BIST

  task automatic check_blocked(input real limit_ns, input string what);
    if (first_ray_high >= 0.0 && first_ray_high <= limit_ns) begin
      fail($sformatf("ray_ready high at %0.1f ns while BIST was %s", first_ray_high, what));
    end
    if (first_upd_high >= 0.0 && first_upd_high <= limit_ns) begin
      fail($sformatf("upd_ready high at %0.1f ns while BIST was %s", first_upd_high, what));
    end
  endtask

  // poll STATUS until BIST is done, giving the time since start_ns
  task automatic wait_bist(input real start_ns, output real duration_ns);
    logic [31:0] status;
    real poll_start;
    int polls;
    bit running_seen;
    polls = 0;
    running_seen = 1'b0;
    forever begin
      poll_start = $realtime;
      read_value(REG_STATUS, status);
      // with no second request, done never shows beside pending or running once the test has started
      if (status[STATUS_BIST_BUSY] && status[STATUS_BIST_DONE] && running_seen) begin
        fail($sformatf("STATUS %08h shows BIST done while still pending or running", status));
      end
      if (status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE]) begin
        running_seen = 1'b1;
      end
      if (status[STATUS_BIST_BUSY]) begin
        check_blocked(poll_start, "pending or running");
      end else if (status[STATUS_BIST_DONE]) begin
        break;
      end else begin
        fail($sformatf("STATUS %08h after a BIST request shows neither busy nor done", status));
        break;
      end
      polls++;
      if (polls > 4000) begin
        fail("BIST did not finish within 4000 STATUS reads");
        break;
      end
    end
    block_armed = 1'b0;
    if (status[STATUS_BIST_FAILED]) begin
      fail($sformatf("BIST failed: STATUS %08h", status));
    end
    duration_ns = $realtime - start_ns;
    note($sformatf("BIST done after %0.1f ns, STATUS %08h", duration_ns, status));
  endtask

  task automatic request_bist();
    logic [31:0] status;
    write_value(REG_CONTROL, 32'd1);
    first_ray_high = -1.0;
    first_upd_high = -1.0;
    block_from = $realtime + 3.0 * period_ns;
    block_armed = 1'b1;
    read_value(REG_STATUS, status);
    if (!status[STATUS_BIST_BUSY]) begin
      fail($sformatf("STATUS %08h right after a BIST request does not show it pending", status));
    end
  endtask

  // phases

  task automatic run_phase_setup(input int phase, input int upd_gap);
    real duration;
    if (phase_flags[phase][0]) begin
      note($sformatf("phase %0d: BIST", phase));
      request_bist();
      wait_bist($realtime, duration);
    end
    if (phase_beats[phase] > 0) begin
      send_frame(phase, upd_gap);
      wait_frame_closed($sformatf("of phase %0d", phase));
      check_frame_registers(phase, 1'b1);
    end
  endtask

  // Each phase's frame starts while the previous phase's rays are still in flight.
  task automatic run_phases(input int first_phase, input int ray_gap, input int upd_gap);
    for (int p = first_phase; p < phase_count; p++) begin
      run_phase_setup(p, upd_gap);
      wait_records($sformatf("phase %0d", p - 1));
      note($sformatf("phase %0d: %0d rays", p, phase_rays[p]));

      // offset each phase's ray IDs, so that the high ID bits toggle too
      send_rays(p, 0, phase_rays[p], 16'(p) << 12, 1'b0, ray_gap);
    end
    wait_records($sformatf("phase %0d", phase_count - 1));
  endtask

  task automatic start_run();
    fork
      begin
        repeat (40) @(posedge clk);
        rst_n <= #(DRIVE_NS) 1'b1;
      end
      begin
        repeat (6) @(posedge pclk);
        presetn <= #(DRIVE_NS) 1'b1;
      end
    join
    repeat (10) @(posedge clk);
    read_contexts();
  endtask

  // throughput window: between two STEPS reads while rays are still queued
  task automatic measure(input string name, input int count, output real start_ns, output real end_ns);
    int fill;
    int start_rays;
    int stop_rays;
    logic [31:0] steps0;
    logic [31:0] steps1;
    logic [31:0] cycles0;
    logic [31:0] cycles1;
    longint bench0;
    longint bench1;
    int rays0;
    int rays1;
    real ratio;
    fill = 8 * (contexts + 2);
    start_rays = (count / 10 > 2 * fill) ? count / 10 : 2 * fill;
    stop_rays = count - ((count / 10 > fill) ? count / 10 : fill);
    if (stop_rays <= start_rays + fill) begin
      fail($sformatf("case %s has %0d rays, too few to measure %s throughput", case_name, count, name));
      start_ns = 0.0;
      end_ns = 0.0;
      return;
    end
    wait (rays_total >= start_rays);
    repeat (100) @(posedge clk);
    read_value(REG_STEPS, steps0);
    start_ns = $realtime;
    bench0 = cycle;
    rays0 = rays_total;
    read_value(REG_CYCLES, cycles0);
    wait (rays_total >= stop_rays);
    read_value(REG_STEPS, steps1);
    end_ns = $realtime;
    bench1 = cycle;
    rays1 = rays_total;
    read_value(REG_CYCLES, cycles1);
    if (cycles1 - cycles0 == 0 || steps1 - steps0 == 0) begin
      fail($sformatf("%s window: STEPS %0d to %0d, CYCLES %0d to %0d", name, steps0, steps1, cycles0, cycles1));
      return;
    end
    if (longint'(cycles1 - cycles0) > bench1 - bench0 + 100 || longint'(cycles1 - cycles0) + 100 < bench1 - bench0) begin
      fail($sformatf("CYCLES advanced %0d over a window of %0d clk cycles", cycles1 - cycles0, bench1 - bench0));
    end
    ratio = real'(steps1 - steps0) / real'(cycles1 - cycles0);
    if (ratio > 8.0) begin
      fail($sformatf("%0.3f steps per cycle is above the step units' ceiling of 8", ratio));
    end
    note($sformatf("%s window: %0d steps in %0d cycles, %0d rays taken", name, steps1 - steps0, cycles1 - cycles0,
                   rays1 - rays0));
    $display("FIGURE %s_steps_per_cycle %0.3f", name, ratio);
    $display("FIGURE %s_rays_per_cycle %0.3f", name, real'(rays1 - rays0) / real'(cycles1 - cycles0));
  endtask

  // tests

  task automatic test_throughput(input string name);
    real start_ns;
    real end_ns;
    load_case(name);
    start_run();
    if (phase_count != 1 || phase_beats[0] == 0) begin
      fail($sformatf("case %s must have one phase with a frame", name));
    end
    send_frame(0, 0);
    wait_frame_closed("of the scene");
    check_frame_registers(0, 1'b1);
    fork
      send_rays(0, 0, phase_rays[0], 16'd0, 1'b0, 0);
      measure(name, phase_rays[0], start_ns, end_ns);
    join
    if (name == "peak") begin
      $display("FIGURE peak_start_ns %0.1f", start_ns);
      $display("FIGURE peak_end_ns %0.1f", end_ns);
    end
    wait_records("the throughput run");
    check_counters();
  endtask

  task automatic test_random(input int ray_gap, input int upd_gap);
    load_case("random");
    start_run();
    run_phases(0, ray_gap, upd_gap);
    check_counters();
  endtask

  task automatic test_edges();
    load_case("edges");
    start_run();
    run_phase_setup(0, 10);

    // Stall the interval port and send two rays per tile, whose records fill
    // the tile FIFOs. The rays after them then meet full FIFOs.
    ivl_stop = 900;
    note($sformatf("phase 0: %0d rays, the interval port stalled for the first 16", phase_rays[0]));
    send_rays(0, 0, 16, 16'd0, 1'b0, 0);
    repeat (300) @(posedge clk);
    send_rays(0, 16, phase_rays[0] - 16, 16'd0, 1'b0, 10);
    wait_records("phase 0");
    check_counters();
  endtask

  // rays offered from the first cycle after reset
  task automatic test_flood();
    load_case("flood");
    if (phase_beats[0] != 0) begin
      fail("case flood must have no frame in phase 0");
    end
    fork
      begin
        repeat (40) @(posedge clk);
        rst_n <= #(DRIVE_NS) 1'b1;
        send_rays(0, 0, phase_rays[0], 16'd0, 1'b0, 0);
      end
      begin
        repeat (6) @(posedge pclk);
        presetn <= #(DRIVE_NS) 1'b1;
        read_contexts();
      end
    join
    run_phases(1, 0, 0);
    check_counters();
  endtask

  task automatic test_frames();
    logic [15:0] old_add;
    logic [31:0] status;
    int middle;
    int last;
    bit complete;
    load_case("frames");
    start_run();
    if (phase_count < 2 || phase_beats[1] < 4) begin
      fail("case frames must have a second phase with a frame of at least four beats");
      return;
    end

    // phase 0 on an idle cluster
    run_phase_setup(0, 0);
    send_rays(0, 0, phase_rays[0], 16'd0, 1'b0, 0);
    wait_records("phase 0");

    // a ray and the first beat rise together on the idle cluster
    old_add = 16'h8000;
    middle = phase_beats[1] / 2;
    note("ray and update rise together; one-cycle gaps in upd_valid with a ray waiting");
    wait_ray_ready("on the idle cluster");
    fork
      begin
        send_beats(1, 0, phase_beats[1], 0, 0, middle, phase_beats[1] - 2, complete);
      end
      begin
        ray_valid <= #(DRIVE_NS) 1'b1;
        ray_data <= #(DRIVE_NS) ray_word(0, 0, old_add);
        @(posedge clk);
        if (s_ray_ready) begin
          register_ray(0, 0, old_add, 1'b0);
        end else begin
          fail("ray offered with the first update beat on an idle cluster was not taken");
        end
        ray_valid <= #(DRIVE_NS) 1'b0;
        ray_data <= #(DRIVE_NS) random_ray();
      end
      begin
        @(frame_gap_event);
        send_rays(1, 0, phase_rays[1], 16'd0, 1'b0, 0);
      end
      begin
        @(frame_pause_event);
        read_value(REG_STATUS, status);
        if (!status[STATUS_FRAME]) begin
          fail($sformatf("STATUS %08h inside a frame does not show it open", status));
        end
        frame_pause_done = 1'b1;
      end
    join
    if (frame_open) begin
      fail("frame of phase 1 still open after all its beats");
    end
    check_frame_registers(1, 1'b1);
    wait_records("phase 1");
    read_value(REG_STATUS, status);
    if (status[STATUS_FRAME] || !status[STATUS_IDLE]) begin
      fail($sformatf("STATUS %08h after the frames does not show an idle cluster with no frame", status));
    end

    // later phases
    run_phases(2, 20, 20);
    check_counters();

    // saturate every ERRORS field, then trace rays on the unchanged scene
    send_bad_frame(260);
    wait_frame_closed("of bad beats");
    check_frame_registers(0, 1'b0);
    last = phase_count - 1;
    send_rays(last, 0, (phase_rays[last] < 128) ? phase_rays[last] : 128, 16'h4000, 1'b0, 0);
    wait_records("rays after the bad beats");
    check_counters();

    // STATUS bits taken from one moment as a frame opens
    status_frame_sweep();
    check_counters();
  endtask

  // Read STATUS with a one-beat frame offered at each clk cycle of the read
  task automatic status_frame_sweep();
    logic [31:0] status;
    note("STATUS read against a frame offered at each cycle of the read");
    for (int offset = 0; offset < 48; offset++) begin
      @(posedge pclk);
      fork
        begin
          read_value(REG_STATUS, status);
        end
        begin
          repeat (offset) @(posedge clk);
          send_single_beat(END_OF_FRAME, "a one-beat frame against a STATUS read");
        end
      join
      wait_frame_closed("of one beat against a STATUS read");
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] rays_value;
    bit error;
    longint start;
    longint clear_end;
    logic [11:0] unlisted [13];
    load_case("random");
    start_run();

    // registers after reset
    read_expect(12'h001, ID_VALUE, "ID at 001");
    read_expect(12'h003, ID_VALUE, "ID at 003");
    read_expect(12'h007, 32'(contexts), "CONTEXTS at 007");
    read_expect(REG_CONTROL, 32'd0, "CONTROL");
    read_value(REG_STATUS, data);
    if (data[4:0] !== 5'b10000) begin
      fail($sformatf("STATUS after reset reads %08h, expected idle only", data));
    end
    read_expect(REG_CYCLES, 32'd0, "CYCLES before the first STEPS read");
    read_expect(REG_STEPS, 32'd0, "STEPS after reset");
    check_cycles(release_cycle, release_cycle + 10, "after reset");
    read_value(REG_CYCLES, data);
    read_value(REG_CYCLES, other);
    if (other !== data) begin
      fail($sformatf("CYCLES changed from %0d to %0d without a STEPS read", data, other));
    end
    read_expect(REG_RAYS, 32'd0, "RAYS after reset");
    read_expect(REG_RECORDS, 32'd0, "RECORDS after reset");
    read_expect(REG_ERRORS, 32'd0, "ERRORS after reset");
    read_expect(REG_FRAMES, 32'd0, "FRAMES after reset");

    // counters after traffic
    run_phase_setup(0, 0);
    send_rays(0, 0, phase_rays[0], 16'd0, 1'b0, 20);
    wait_records("phase 0");
    check_counters();
    read_value(REG_STEPS, data);
    read_value(REG_CYCLES, other);
    if (data == 0 || data > 8 * other) begin
      fail($sformatf("STEPS reads %0d over %0d cycles", data, other));
    end
    check_cycles(release_cycle, release_cycle + 10, "after traffic");

    // writes to read-only registers have no effect and no error
    rays_value = 32'(rays_counted);
    write_value(REG_ID, 32'h0);
    write_value(REG_CONTEXTS, 32'h0);
    write_value(REG_STATUS, 32'hFFFF_FFFF);
    write_value(REG_STEPS, 32'h0);
    write_value(REG_CYCLES, 32'h0);
    write_value(REG_RAYS, 32'h0);
    write_value(REG_RECORDS, 32'h0);
    write_value(REG_ERRORS, 32'h0);
    write_value(REG_FRAMES, 32'h0);
    write_value(REG_CONTROL, 32'h0);
    read_expect(REG_ID, ID_VALUE, "ID after a write");
    read_expect(REG_CONTEXTS, 32'(contexts), "CONTEXTS after a write");
    read_expect(REG_CONTROL, 32'd0, "CONTROL");
    check_counters();

    // unlisted addresses give an error and no effect
    unlisted = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h100, 12'h208, 12'h408,
                 12'h808, 12'hFFC, 12'h02B};
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], data, error);
      if (!error) begin
        fail($sformatf("read of unlisted address %03h completed without apb_slverr", unlisted[i]));
      end
      apb_write_register(unlisted[i], 32'h3, error);
      if (!error) begin
        fail($sformatf("write to unlisted address %03h completed without apb_slverr", unlisted[i]));
      end
    end
    read_value(REG_STATUS, data);
    if (data[STATUS_BIST_BUSY] || data[STATUS_BIST_DONE]) begin
      fail($sformatf("STATUS %08h: a write to an unlisted address started BIST", data));
    end
    check_counters();

    // clear the counters
    start = cycle;
    write_value(REG_CONTROL, 32'd2);
    clear_end = cycle;
    rays_counted = 0;
    records_counted = 0;
    frames_counted = 0;
    bad_target_count = 0;
    bad_index_count = 0;
    bad_parity_count = 0;
    read_expect(REG_STEPS, 32'd0, "STEPS after clear");
    read_value(REG_CYCLES, data);
    if (longint'(data) > cycle - start) begin
      fail($sformatf("CYCLES reads %0d, %0d clk cycles after the clear started", data, cycle - start));
    end
    check_cycles(start, clear_end, "after clear");
    check_counters();

    // core-side access while the core is in reset
    note("APB access with the core in reset");
    fork
      core_reset(400);
      begin
        #60.0;
        apb_read(REG_STATUS, data, error);
        if (!error || data !== 32'd0) begin
          fail($sformatf("STATUS read with the core in reset: slverr %0d data %08h", error, data));
        end
        apb_read(REG_RAYS, data, error);
        if (!error || data !== 32'd0) begin
          fail($sformatf("RAYS read with the core in reset: slverr %0d data %08h", error, data));
        end
        apb_write_register(REG_CONTROL, 32'd1, error);
        if (!error) begin
          fail("CONTROL write with the core in reset completed without apb_slverr");
        end
        read_expect(REG_ID, ID_VALUE, "ID with the core in reset");
        read_expect(REG_CONTEXTS, 32'(contexts), "CONTEXTS with the core in reset");
      end
    join
    error = 1'b1;
    for (int i = 0; i < 10 && error; i++) begin
      apb_read(REG_STATUS, data, error);
    end
    if (error) begin
      fail("core-side registers still give apb_slverr long after core reset");
    end
    if (data[STATUS_BIST_BUSY] || data[STATUS_BIST_DONE]) begin
      fail($sformatf("STATUS %08h: a CONTROL write during core reset started BIST", data));
    end
    check_counters();

    // Every capture lands on the same clk parity, because pclk is exactly
    // ten clk cycles and each access starts at a pclk edge. Resets of both
    // parities make CYCLES captured at odd and at even counts.
    for (int length = 32; length < 34; length++) begin
      core_reset(length);
      error = 1'b1;
      for (int i = 0; i < 10 && error; i++) begin
        apb_read(REG_STATUS, data, error);
      end
      check_cycles(release_cycle, release_cycle + 10, $sformatf("after a %0d-cycle core reset", length));
    end
    check_counters();

    // An access offered while the APB reset acts: apb_ready stays low until
    // presetn has risen (interface, Resets), however long the access is
    // held, and the access is abandoned. The reset acts from the third pclk
    // edge after presetn falls; an ID read would otherwise end in 2 cycles.
    note("APB access held while the APB reset acts");
    @(posedge pclk);
    presetn <= #(DRIVE_NS) 1'b0;
    repeat (3) @(posedge pclk);
    apb_sel <= #(DRIVE_NS) 1'b1;
    apb_enable <= #(DRIVE_NS) 1'b0;
    apb_write <= #(DRIVE_NS) 1'b0;
    apb_addr <= #(DRIVE_NS) REG_ID;
    @(posedge pclk);
    apb_enable <= #(DRIVE_NS) 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(posedge pclk);
      if (s_apb_ready) begin
        fail($sformatf("apb_ready high %0d pclk cycles into an access held during the APB reset", i + 1));
      end
    end
    apb_sel <= #(DRIVE_NS) 1'b0;
    apb_enable <= #(DRIVE_NS) 1'b0;
    @(posedge pclk);
    presetn <= #(DRIVE_NS) 1'b1;
    read_expect(REG_ID, ID_VALUE, "ID after an access held during the APB reset");
    check_counters();
  endtask

  task automatic test_bist();
    real first_duration;
    real duration;
    real start_ns;
    logic [31:0] status;
    bit complete;
    int last_beat;
    load_case("bist");
    start_run();
    if (phase_count < 3 || !phase_flags[1][0] || phase_beats[2] == 0) begin
      fail("case bist must have a scene, a BIST phase and a reload");
      return;
    end
    last_beat = phase_beats[2] - 1;
    if (beat_class(frame_memory[2*MAX_BEATS+last_beat]) != 0 || frame_memory[2*MAX_BEATS+last_beat][95:80] != 16'h4000) begin
      fail("case bist: the reload frame does not end with a plain end-of-frame beat");
    end

    // scene, then BIST while its rays are in flight, then rays on the empty grid
    run_phase_setup(0, 0);
    send_rays(0, 0, phase_rays[0], 16'd0, 1'b0, 0);
    note("BIST requested with rays in flight");
    request_bist();
    wait_bist($realtime, first_duration);
    wait_records("phase 0");
    send_rays(1, 0, phase_rays[1], 16'd0, 1'b0, 0);
    wait_records("phase 1");
    run_phase_setup(2, 0);
    send_rays(2, 0, phase_rays[2], 16'd0, 1'b0, 0);
    wait_records("phase 2");

    // BIST requested inside a frame waits for its end
    note("BIST requested inside a frame");
    send_beats(2, 0, last_beat, 0, -1, -1, -1, complete);
    repeat (20) @(posedge clk);
    read_value(REG_STATUS, status);
    if (!status[STATUS_FRAME]) begin
      fail($sformatf("STATUS %08h inside a frame does not show it open", status));
    end
    request_bist();
    read_value(REG_STATUS, status);
    if (!status[STATUS_FRAME] || !status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]) begin
      fail($sformatf("STATUS %08h: BIST started inside an open frame", status));
    end
    block_armed = 1'b0;
    send_single_beat(frame_memory[2*MAX_BEATS+last_beat], "the end-of-frame beat while BIST waits for it");
    start_ns = $realtime;
    first_ray_high = -1.0;
    first_upd_high = -1.0;
    block_from = $realtime + 3.0 * period_ns;
    block_armed = 1'b1;
    repeat (200) @(posedge clk);

    // a second request while running is ignored
    write_value(REG_CONTROL, 32'd1);
    wait_bist(start_ns, duration);
    if (duration > 1.5 * first_duration + 1000.0) begin
      fail($sformatf("BIST took %0.1f ns against %0.1f ns alone: the request while running was not ignored",
                     duration, first_duration));
    end
    send_rays(1, 0, phase_rays[1], 16'h4000, 1'b0, 0);
    wait_records("rays after the second BIST");

    // upd_valid while BIST runs waits for its end
    note("frame offered while BIST runs");
    write_value(REG_CONTROL, 32'd1);
    start_ns = $realtime;
    status = 32'hFFFF_FFFF;
    for (int i = 0; i < 50 && status[STATUS_BIST_DONE]; i++) begin
      read_value(REG_STATUS, status);
    end
    if (status[STATUS_BIST_DONE] || !status[STATUS_BIST_BUSY]) begin
      fail($sformatf("STATUS %08h: BIST did not start on an idle cluster", status));
    end
    first_ray_high = -1.0;
    first_upd_high = -1.0;
    block_from = $realtime;
    block_armed = 1'b1;
    fork
      begin
        send_frame(2, 0);
        wait_frame_closed("offered during BIST");
      end
      wait_bist(start_ns, duration);
    join
    send_rays(2, 0, phase_rays[2], 16'h8000, 1'b0, 0);
    wait_records("rays after the frame offered during BIST");
    read_value(REG_STATUS, status);
    if (status[STATUS_FRAME] || status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE] || !status[STATUS_IDLE]) begin
      fail($sformatf("STATUS %08h at the end, expected BIST done and idle", status));
    end
    check_counters();
  endtask

  // core-side read that a core reset may race
  function automatic bit racing_read_ok(input logic [31:0] data, input bit error, input logic [31:0] previous);
    if (error) begin
      return data == 32'd0;
    end
    return data == previous || data == 32'd0;
  endfunction

  task automatic test_resets();
    logic [15:0] epoch;
    logic [31:0] data;
    logic [31:0] frames_value;
    bit error;
    bit abandoned;
    longint start;
    int length_pclk;
    int length_clk;
    int count;
    bit complete;
    int base;
    load_case("random");
    epoch = 16'h0000;
    count = phase_rays[0];

    // random stimulus before any reset
    rst_n <= #(DRIVE_NS) 1'b1;
    presetn <= #(DRIVE_NS) 1'b1;
    ivl_mode = 1;
    ivl_low_percent = 50;
    note("random stimulus before any reset");
    fork
      repeat (60) begin
        @(posedge clk);
        ray_valid <= #(DRIVE_NS) pick(RANDOM_RAY, 0, 1);
        ray_data <= #(DRIVE_NS) random_ray();
        upd_valid <= #(DRIVE_NS) pick(RANDOM_UPDATE, 0, 1);
        upd_data <= #(DRIVE_NS) random_beat();
      end
      repeat (6) begin
        @(posedge pclk);
        apb_sel <= #(DRIVE_NS) pick(RANDOM_APB, 0, 1);
        apb_enable <= #(DRIVE_NS) pick(RANDOM_APB, 0, 1);
        apb_write <= #(DRIVE_NS) pick(RANDOM_APB, 0, 1);
        apb_addr <= #(DRIVE_NS) next_random(RANDOM_APB);
        apb_wdata <= #(DRIVE_NS) next_random(RANDOM_APB);
      end
    join
    ray_valid <= #(DRIVE_NS) 1'b0;
    upd_valid <= #(DRIVE_NS) 1'b0;
    apb_sel <= #(DRIVE_NS) 1'b0;
    apb_enable <= #(DRIVE_NS) 1'b0;

    // both resets at minimum length, then an access in the first cycle after each
    note("both resets at minimum length");
    @(posedge pclk);
    fork
      begin
        core_reset(32);
        send_rays(0, 0, 1, epoch, 1'b1, 0);
      end
      begin
        apb_reset(4);
        apb_transfer(1'b0, REG_ID, 32'd0, data, error, abandoned);
        if (error || abandoned || data !== ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after APB reset: %08h slverr %0d", data, error));
        end
        read_contexts();
      end
    join
    wait_records("the first ray after reset");
    check_counters();

    // traffic with backpressure
    ivl_mode = 2;
    ivl_low_percent = 30;
    run_phase_setup(0, 20);
    epoch = epoch + 16'h2000;
    send_rays(0, 0, count, epoch, 1'b0, 20);
    wait_records("traffic after reset");
    check_counters();

    // core reset alone in mid-traffic, after which the macrocell bitmap is empty
    note("core reset in mid-traffic");
    epoch = epoch + 16'h2000;
    base = rays_total;
    fork
      send_rays(0, 0, count, epoch, 1'b0, 0);
      begin
        wait (rays_total >= base + count / 3);
        repeat (pick(RANDOM_TEST, 10, 40)) @(posedge clk);
        core_reset(32 + pick(RANDOM_TEST, 0, 7));
        epoch = epoch + 16'h2000;
        send_rays(0, 0, (count < 64) ? count : 64, epoch, 1'b1, 0);
      end
    join
    wait_records("empty-grid rays after the core reset");
    check_counters();

    // core reset in mid-frame, then the frame again from the first cycle after it
    note("core reset in mid-frame");
    fork
      send_beats(0, 0, phase_beats[0], 0, -1, -1, -1, complete);
      begin
        repeat (3 * phase_beats[0] / 2 + 10) @(posedge clk);
        core_reset(32);
        send_beats(0, 0, phase_beats[0], 0, -1, -1, -1, complete);
      end
    join
    wait_frame_closed("after the core reset");
    epoch = epoch + 16'h2000;
    send_rays(0, 0, count, epoch, 1'b0, 20);
    wait_records("rays after the frame repeated past a core reset");
    check_counters();

    // APB reset alone in each cycle of one access, with traffic running
    read_value(REG_FRAMES, frames_value);
    @(posedge pclk);
    start = cycle;
    apb_transfer(1'b0, REG_FRAMES, 32'd0, data, error, abandoned);
    length_clk = int'(cycle - start);
    length_pclk = (length_clk + 9) / 10;
    note($sformatf("core-side read takes %0d clk cycles; APB reset in each of its cycles", length_clk));
    epoch = epoch + 16'h2000;
    fork
      send_rays(0, 0, count, epoch, 1'b0, 30);
      for (int j = 0; j <= length_pclk + 1; j++) begin
        @(posedge pclk);
        fork
          begin
            apb_transfer(1'b0, REG_FRAMES, 32'd0, data, error, abandoned);
            if (!abandoned && (error || data !== frames_value)) begin
              fail($sformatf("FRAMES read cut by APB reset %0d: %08h slverr %0d", j, data, error));
            end
          end
          begin
            repeat (j) @(posedge pclk);
            presetn <= #(DRIVE_NS) 1'b0;
            repeat (4) @(posedge pclk);
            presetn <= #(DRIVE_NS) 1'b1;
          end
        join
        apb_transfer(1'b0, REG_FRAMES, 32'd0, data, error, abandoned);
        if (error || abandoned || data !== frames_value) begin
          fail($sformatf("FRAMES read in the first cycle after APB reset %0d: %08h slverr %0d", j, data, error));
        end
      end
    join
    wait_records("traffic during the APB resets");
    check_counters();

    // core reset in each clk cycle of one access and a few past its end
    note($sformatf("core reset in each of %0d clk cycles of a core-side read", length_clk + 12));
    for (int d = 0; d < length_clk + 12; d++) begin
      send_single_beat(END_OF_FRAME, "a one-beat frame");
      wait_frame_closed("of one beat");
      frames_value = 32'(frames_counted);
      @(posedge pclk);
      fork
        begin
          apb_transfer(1'b0, REG_FRAMES, 32'd0, data, error, abandoned);
          if (abandoned || !racing_read_ok(data, error, frames_value)) begin
            fail($sformatf("FRAMES read cut by core reset at %0d: %08h slverr %0d", d, data, error));
          end
        end
        begin
          repeat (d) @(posedge clk);
          rst_n <= #(DRIVE_NS) 1'b0;
          repeat (32) @(posedge clk);
          rst_n <= #(DRIVE_NS) 1'b1;
        end
      join
      error = 1'b1;
      for (int i = 0; i < 10 && error; i++) begin
        @(posedge pclk);
        apb_transfer(1'b0, REG_FRAMES, 32'd0, data, error, abandoned);
        if (abandoned || data !== 32'd0) begin
          fail($sformatf("FRAMES read %0d after core reset at %0d: %08h slverr %0d", i, d, data, error));
        end
      end
      if (error) begin
        fail($sformatf("core-side reads still fail long after core reset at %0d", d));
      end
    end

    // both together in mid-traffic, then rays on the empty grid
    note("both resets at minimum length in mid-traffic");
    run_phase_setup(0, 0);
    epoch = epoch + 16'h2000;
    fork
      send_rays(0, 0, count, epoch, 1'b0, 0);
      begin
        repeat (200) @(posedge clk);
        @(posedge pclk);
        fork
          begin
            core_reset(32);
            epoch = epoch + 16'h2000;
            send_rays(0, 0, (count < 64) ? count : 64, epoch, 1'b1, 0);
          end
          begin
            apb_reset(4);
            apb_transfer(1'b0, REG_CONTEXTS, 32'd0, data, error, abandoned);
            if (error || abandoned || data !== 32'(contexts)) begin
              fail($sformatf("CONTEXTS read in the first cycle after APB reset: %08h slverr %0d", data, error));
            end
          end
        join
      end
    join
    wait_records("empty-grid rays after both resets");
    check_counters();

    // The core reset passes its synchronizer first and acts from the third
    // edge after rst_n falls, so ray_ready is still high after the second.
    // In scan test both synchronizers are bypassed, and the core reset acts
    // at the first edge. scan_en stays low, so the clock gates still open.
    for (int scan = 0; scan < 2; scan++) begin
      note($sformatf("core reset with test_mode %0d", scan));
      wait_ray_ready($sformatf("before the reset with test_mode %0d", scan));
      @(posedge pclk);
      align_clk();
      test_mode <= #(DRIVE_NS) 1'(scan);
      @(posedge clk);
      fork
        begin
          rst_n <= #(DRIVE_NS) 1'b0;
          repeat (2) @(posedge clk);
          if (scan == 1 && s_ray_ready) begin
            fail("with test_mode high, ray_ready still high after the first edge after rst_n fell");
          end
          @(posedge clk);
          if (scan == 0 && !s_ray_ready) begin
            fail("ray_ready low after the second edge after rst_n fell, before the synchronized reset acts");
          end
          repeat (29) @(posedge clk);
          rst_n <= #(DRIVE_NS) 1'b1;
          repeat (4) @(posedge clk);
          test_mode <= #(DRIVE_NS) 1'b0;
        end
        begin
          @(posedge pclk);
          if (scan == 1) begin
            apb_reset(4);
          end
        end
      join
    end

    // In scan test the APB reset synchronizer is bypassed too, so the APB
    // reset acts at the first pclk edge after presetn falls. An ID read whose
    // access phase begins as presetn falls, and is held, gets no apb_ready
    // until presetn rises; through the synchronizer the reset would act two
    // edges later, and the read would end at the first.
    note("APB access held while the APB reset acts with test_mode high");
    @(posedge pclk);
    test_mode <= #(DRIVE_NS) 1'b1;
    @(posedge pclk);
    apb_sel <= #(DRIVE_NS) 1'b1;
    apb_enable <= #(DRIVE_NS) 1'b0;
    apb_write <= #(DRIVE_NS) 1'b0;
    apb_addr <= #(DRIVE_NS) REG_ID;
    @(posedge pclk);
    apb_enable <= #(DRIVE_NS) 1'b1;
    presetn <= #(DRIVE_NS) 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(posedge pclk);
      if (s_apb_ready) begin
        fail($sformatf("with test_mode high, apb_ready high %0d pclk cycles into an access held during the APB reset",
                       i + 1));
      end
    end
    apb_sel <= #(DRIVE_NS) 1'b0;
    apb_enable <= #(DRIVE_NS) 1'b0;
    @(posedge pclk);
    presetn <= #(DRIVE_NS) 1'b1;
    @(posedge pclk);
    test_mode <= #(DRIVE_NS) 1'b0;
    read_expect(REG_ID, ID_VALUE, "ID after an APB reset with test_mode high");

    wait_ray_ready("after the resets with test_mode high");
    epoch = epoch + 16'h2000;
    send_rays(0, 0, (count < 64) ? count : 64, epoch, 1'b1, 0);
    wait_records("empty-grid rays after the resets with test_mode high");
    read_contexts();
    check_counters();
  endtask

  // sequence
  initial begin
    rst_n = 1'b0;
    s_rst_n = 1'b0;
    s_test_mode = 1'b0;
    s_ray_valid = 1'b0;
    s_ray_ready = 1'b0;
    s_ivl_valid = 1'b0;
    s_ivl_ready = 1'b0;
    s_ivl_data = '0;
    s_upd_valid = 1'b0;
    s_upd_ready = 1'b0;
    s_upd_data = '0;
    s_presetn = 1'b0;
    s_apb_ready = 1'b0;
    s_apb_slverr = 1'b0;
    s_apb_rdata = '0;
    presetn = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;
    ivl_ready = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_request = 1'b0;
    apb_request_write = 1'b0;
    apb_request_address = '0;
    apb_request_data = '0;
    apb_reply_data = '0;
    apb_reply_error = 1'b0;
    apb_reply_abandoned = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    cycle = 0;
    contexts = 8;
    store_fill = 0;
    outstanding = 0;
    last_progress = 0;
    rays_counted = 0;
    records_counted = 0;
    frames_counted = 0;
    bad_target_count = 0;
    bad_index_count = 0;
    bad_parity_count = 0;
    rays_total = 0;
    reset_edges = 0;
    last_reset_length = 0;
    release_edges = 0;
    release_cycle = 0;
    reset_seen = 1'b0;
    release_bypassed = 1'b0;
    apb_reset_edges = 0;
    ivl_held = 1'b0;
    ivl_held_data = '0;
    reset_ports_failing = 1'b0;
    idle_ready_failing = 1'b0;
    frame_ray_failing = 1'b0;
    frame_open = 1'b0;
    upd_hold = 0;
    frame_open_cycle = 0;
    block_armed = 1'b0;
    block_from = 0.0;
    first_ray_high = -1.0;
    first_upd_high = -1.0;
    ivl_mode = 0;
    ivl_low_percent = 0;
    ivl_stop = 0;
    frame_pause_done = 1'b0;
    for (int id = 0; id < 65536; id++) begin
      id_active[id] = 1'b0;
      id_dropped[id] = 1'b0;
      id_begin[id] = 0;
      id_next[id] = 0;
      id_end[id] = 0;
    end
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 5; i++) begin
      random_state[i] = 32'(seed) * 32'h9E37_79B9 + 32'(i + 1) * 32'h85EB_CA6B;
    end
    #1;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "sustained": begin
        test_throughput("sustained");
      end
      "peak": begin
        test_throughput("peak");
      end
      "random": begin
        test_random(30, 20);
      end
      "backpressure": begin
        ivl_mode = 2;
        ivl_low_percent = 40;
        test_random(30, 30);
      end
      "flood": begin
        test_flood();
      end
      "frames": begin
        test_frames();
      end
      "resets": begin
        test_resets();
      end
      "apb": begin
        test_apb();
      end
      "bist": begin
        test_bist();
      end
      "edges": begin
        ivl_mode = 1;
        ivl_low_percent = 20;
        test_edges();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule

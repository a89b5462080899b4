// =============================================================================
// mle_top_tb.sv  Self-checking testbench of mle_top
// =============================================================================

module mle_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int WIDTH = mle_pkg::MUL_WIDTH;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_DEAD_TIME     = 12'h008;
  localparam logic [11:0] REG_STEP_LIMIT    = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_RESULT_COUNT  = 12'h014;
  localparam logic [11:0] REG_TABLE_ADDR    = 12'h018;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h01C;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h020;
  localparam logic [11:0] REG_MBIST_FAIL    = 12'h024;

  localparam logic [31:0] ID_VALUE          = 32'h4D4C_4502;
  localparam int          RESET_DEAD_TIME   = 40;
  localparam int          RESET_STEP_LIMIT  = 2048;

  localparam int STATUS_CORE_RESET  = 0;
  localparam int STATUS_CFG_PENDING = 1;
  localparam int STATUS_IDLE        = 2;
  localparam int STATUS_MBIST_DONE  = 3;
  localparam int STATUS_MBIST_FAIL  = 4;

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_ABANDONED = 2;

  localparam int MAX_CASES   = 10;
  localparam int MAX_BEATS   = 65536;
  localparam int CASE_BEATS  = 32768;
  localparam int MAX_PIXELS  = 512;
  localparam int MAX_TICKETS = 4096;
  localparam int MAX_RESULTS = 4096;
  localparam int AHB_SLOTS   = 64;
  localparam int ERROR_LIMIT = 40;

  // Core reset and fabric reset, each at the specification's minimum length
  localparam real RESET_MIN_NS = 40.0;

  // A configuration write is taken as in force for every pixel whose first
  // beat is accepted this long after the write completed on AHB.
  localparam real SETTLE_NS = 80.0;

  // Inputs change this long after the clock edge and outputs are sampled at
  // the edge. The simulator commits a resumed process's non-blocking writes
  // before the design's flops sample that edge, so inputs driven at the edge
  // would be taken a cycle early.
  localparam real DRIVE_SKEW = 0.1;

  // Fields of the result word that the bench checks itself
  localparam logic [63:0] RESULT_OWN_FIELDS = (64'h3 << 52) | (64'hFF << 20);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  core_period   = 1.0;
  real  fabric_period = 2.5;
  real  fabric_phase  = 0.35;
  logic core_clk      = 1'b0;
  logic fabric_clk    = 1'b0;

  // A stop holds each clock low from its next falling edge until the stop
  // ends. A stretch lengthens one low phase of fabric_clk, which moves the
  // fabric edges against the core edges from then on.
  bit  clocks_stop       = 1'b0;
  bit  core_stopped      = 1'b0;
  bit  fabric_stopped    = 1'b0;
  real fabric_stretch_ns = 0.0;
  real last_core_edge_ns = 0.0;

  always @(posedge core_clk) begin
    last_core_edge_ns = $realtime;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (!core_clk && clocks_stop) begin
        core_stopped = 1'b1;
        wait (!clocks_stop);
        core_stopped = 1'b0;
      end
    end
  end

  initial begin
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
      if (!fabric_clk && fabric_stretch_ns > 0.0) begin
        #(fabric_stretch_ns);
        fabric_stretch_ns = 0.0;
      end
      if (!fabric_clk && clocks_stop) begin
        fabric_stopped = 1'b1;
        wait (!clocks_stop);
        fabric_stopped = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        core_rst_n      = 1'b0;
  logic        fabric_rst_n    = 1'b0;
  logic [63:0] s_axis_tdata    = '0;
  logic [7:0]  s_axis_tkeep    = '0;
  logic        s_axis_tlast    = 1'b0;
  logic        s_axis_tvalid   = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready   = 1'b0;
  logic        ahb_hsel        = 1'b0;
  logic [11:0] ahb_haddr       = '0;
  logic [1:0]  ahb_htrans      = 2'b00;
  logic        ahb_hwrite      = 1'b0;
  logic [2:0]  ahb_hsize       = 3'b010;
  logic [31:0] ahb_hwdata      = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        test_scan_en    = 1'b0;
  logic        test_mbist_en   = 1'b0;
  logic [39:0] test_scan_in    = '0;
  logic [39:0] test_scan_out;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  // The bench is the only AHB master and mle_top the only slave
  logic        garbage_mode    = 1'b0;
  logic        garbage_hready  = 1'b1;

  assign ahb_hready = garbage_mode ? garbage_hready : ahb_hreadyout;

  mle_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .test_scan_en    (test_scan_en),
    .test_mbist_en   (test_mbist_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Port checkers
  // ---------------------------------------------------------------------------

  logic checks_armed        = 1'b0;
  logic result_checks_armed = 1'b1;
  int   ingest_errors;
  int   result_errors;
  int   ahb_errors;

  mle_stream_checker #(.WIDTH(73), .NAME("s_axis")) u_ingest_checker (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .armed   (checks_armed && !garbage_mode),
    .blocked (test_mbist_en),
    .valid   (s_axis_tvalid),
    .ready   (s_axis_tready),
    .payload ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .errors  (ingest_errors)
  );

  mle_stream_checker #(.WIDTH(65), .NAME("m_axis")) u_result_checker (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .armed   (checks_armed && result_checks_armed),
    .blocked (test_mbist_en),
    .valid   (m_axis_tvalid),
    .ready   (m_axis_tready),
    .payload ({m_axis_tlast, m_axis_tdata}),
    .errors  (result_errors)
  );

  mle_ahb_checker u_ahb_checker (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .armed     (checks_armed && !garbage_mode),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .errors    (ahb_errors)
  );

  // ---------------------------------------------------------------------------
  // Error count and end of run
  // ---------------------------------------------------------------------------

  int    errors    = 0;
  string test_name = "workload";

  function automatic int total_errors();
    return errors + ingest_errors + result_errors + ahb_errors;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fatal(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish(0);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Design assertions
  // ---------------------------------------------------------------------------

  // The design's assertions judge it from its first reset on. A run that
  // starts with random input activity and no reset (reset_random) would
  // otherwise have them judge a random power-up state, which a start from
  // random register values (netlist simulation) makes inconsistent.
  initial begin
    $assertoff(0, dut);
    do begin
      @(posedge core_clk);
    end while (core_rst_n !== 1'b0);
    $asserton(0, dut);
  end

  // ---------------------------------------------------------------------------
  // SRAM use, from the access counts of the SRAM models
  // ---------------------------------------------------------------------------

  // True if text holds part
  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The counts start at the first release of the core reset after the bench
  // arms its checks. Before it, the design may run from its power-up state or
  // from random input activity, and the edge after a reset's assertion may
  // still read a word written before. The models' own counts are never
  // cleared, because the BIST runs take each edge's accesses from their
  // change.
  bit              sram_counts_started = 1'b0;
  longint unsigned use_reads_from  [string];
  longint unsigned use_writes_from [string];

  always @(posedge core_rst_n) begin
    if (checks_armed && !sram_counts_started) begin
      sram_counts_started = 1'b1;
      foreach (mle_sram_access_pkg::reads[name]) begin
        use_reads_from[name]  = mle_sram_access_pkg::reads[name];
        use_writes_from[name] = mle_sram_access_pkg::writes[name];
      end
    end
  end

  // A burst-buffer bank is read only for a beat that ingest wrote to it
  // (specification, sections 4 and 11: no SRAM enabled without an access), so
  // no bank is read more often than it was written. All nineteen SRAMs must
  // have reported, or the check cannot judge.
  function automatic void check_sram_use();
    int              srams;
    int              banks;
    longint unsigned reads;
    longint unsigned writes;
    srams = 0;
    banks = 0;
    if (!sram_counts_started) begin
      fail("the SRAM access counts never started: no core reset was released after the checks were armed");
      return;
    end
    foreach (mle_sram_access_pkg::reads[name]) begin
      srams++;
      if (holds(name, "burst_bank")) begin
        banks++;
        reads  = mle_sram_access_pkg::reads[name] - use_reads_from[name];
        writes = mle_sram_access_pkg::writes[name] - use_writes_from[name];
        if (reads > writes) begin
          fail($sformatf("burst bank %s read %0d times, more than the %0d words written to it", name, reads,
                         writes));
        end
      end
    end
    if (srams != 19 || banks != 2) begin
      fail($sformatf("%0d SRAMs and %0d burst banks reported their accesses, not 19 and 2", srams, banks));
    end
  endfunction

  task automatic finish_run();
    core_cycles(4);
    check_sram_use();
    access_summary();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors (bench %0d, s_axis %0d, m_axis %0d, AHB %0d)", test_name,
               total_errors(), errors, ingest_errors, result_errors, ahb_errors);
    end
    $finish(0);
  endtask

  // Error limit
  always @(posedge core_clk) begin
    if (total_errors() > ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
      $finish(0);
    end
  end

  // Watchdog
  real watchdog_ns = 150000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, $realtime);
    $finish(0);
  end

  // ---------------------------------------------------------------------------
  // Time helpers
  // ---------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  function automatic int to_cycles(real ns);
    return int'(ns / core_period);
  endfunction

  // Both clocks low and held
  task automatic stop_clocks();
    clocks_stop = 1'b1;
    wait (core_stopped && fabric_stopped);
  endtask

  // The first core edge follows half a core period later, the first fabric
  // edge half a fabric period later
  function automatic void start_clocks();
    clocks_stop = 1'b0;
  endfunction

  // Returns at a fabric edge that lies after_core_ns after a core edge. The
  // next fabric edge lies half a fabric period further on.
  task automatic fabric_phase_to(real after_core_ns);
    real next;
    real stretch;
    @(posedge fabric_clk);
    next    = $realtime + fabric_period - last_core_edge_ns;
    stretch = after_core_ns - (next - core_period * $floor(next / core_period));
    if (stretch < 0.0) begin
      stretch = stretch + core_period;
    end
    fabric_stretch_ns = stretch;
    @(posedge fabric_clk);
  endtask

  // Bench random numbers, independent of the simulator's own seed
  logic [31:0] random_state = 32'h1234_5679;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Test cases from the reference model
  // ---------------------------------------------------------------------------

  string       case_name        [MAX_CASES];
  int          case_dead_time   [MAX_CASES];
  int          case_step_limit  [MAX_CASES];
  int          case_pixels      [MAX_CASES];
  int          case_first_pixel [MAX_CASES];
  int          case_count       = 0;

  logic [75:0] beat_memory      [MAX_BEATS];
  int          beat_fill        = 0;
  int          pixel_first_beat [MAX_PIXELS];
  int          pixel_beats      [MAX_PIXELS];
  int          pixel_photons    [MAX_PIXELS];
  logic [63:0] pixel_result     [MAX_PIXELS];
  int          pixel_fill       = 0;

  logic [75:0] file_beats       [CASE_BEATS];
  logic [63:0] file_results     [MAX_PIXELS];
  logic [31:0] file_config      [4];
  logic [63:0] pulse_table      [256];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  string case_root = "tests/cases";

  function automatic string case_path(string name, string suffix);
    return $sformatf("%s/w%0d/%s.%s", case_root, WIDTH, name, suffix);
  endfunction

  function automatic int load_case(string name);
    int id;
    int beats;
    int pixels;
    int pixel;
    int records;

    // Files
    if (!file_exists(case_path(name, "cfg")) || !file_exists(case_path(name, "beats.hex"))
        || !file_exists(case_path(name, "results.hex"))) begin
      fatal($sformatf("case %s is missing under %s/w%0d", name, case_root, WIDTH));
      return -1;
    end
    for (int i = 0; i < 4; i++) begin
      file_config[i] = '1;
    end
    $readmemh(case_path(name, "cfg"), file_config);
    beats  = int'(file_config[2]);
    pixels = int'(file_config[3]);
    if (beats <= 0 || beats > CASE_BEATS || pixels <= 0 || pixel_fill + pixels > MAX_PIXELS
        || beat_fill + beats > MAX_BEATS) begin
      fatal($sformatf("case %s: configuration lines unreadable or too large (%0d beats, %0d pixels)",
                     name, beats, pixels));
      return -1;
    end
    for (int i = 0; i < beats; i++) begin
      file_beats[i] = '1;
    end
    for (int i = 0; i < pixels; i++) begin
      file_results[i] = '1;
    end
    $readmemh(case_path(name, "beats.hex"), file_beats, 0, beats - 1);
    $readmemh(case_path(name, "results.hex"), file_results, 0, pixels - 1);

    // Pixels split at tlast
    id                   = case_count;
    case_name[id]        = name;
    case_dead_time[id]   = int'(file_config[0]);
    case_step_limit[id]  = int'(file_config[1]);
    case_pixels[id]      = pixels;
    case_first_pixel[id] = pixel_fill;
    pixel                = pixel_fill;
    pixel_first_beat[pixel] = beat_fill;
    pixel_photons[pixel]    = 0;
    for (int i = 0; i < beats; i++) begin
      if (file_beats[i][75:73] != 3'b000) begin
        fatal($sformatf("case %s: beat %0d is unreadable", name, i));
        return -1;
      end
      beat_memory[beat_fill + i] = file_beats[i];
      records = 0;
      for (int r = 0; r < 4; r++) begin
        if (file_beats[i][64 + 2 * r] && !file_beats[i][16 * r + 14]) begin
          records++;
        end
      end
      pixel_photons[pixel] += records;
      if (file_beats[i][72]) begin
        if (pixel - pixel_fill >= pixels) begin
          fatal($sformatf("case %s: more pixels than its configuration says", name));
          return -1;
        end
        pixel_beats[pixel] = beat_fill + i + 1 - pixel_first_beat[pixel];
        pixel_result[pixel] = queued_word(file_results[pixel - pixel_fill]);
        pixel = pixel + 1;
        if (pixel < MAX_PIXELS) begin
          pixel_first_beat[pixel] = beat_fill + i + 1;
          pixel_photons[pixel]    = 0;
        end
      end
    end
    if (pixel - pixel_fill != pixels) begin
      fatal($sformatf("case %s: %0d pixels in its beats, %0d in its configuration", name,
                     pixel - pixel_fill, pixels));
      return -1;
    end
    for (int i = 0; i < pixels; i++) begin
      if (file_results[i] == '1) begin
        fatal($sformatf("case %s: result %0d is missing", name, i));
        return -1;
      end
    end
    beat_fill  = beat_fill + beats;
    pixel_fill = pixel_fill + pixels;
    case_count = case_count + 1;
    return id;
  endfunction

  // The case files hold the lanes' words, and the result ring sets SUSPECT
  // (bit 49) on a word with any flag as it queues it.
  function automatic logic [63:0] queued_word(logic [63:0] word);
    return {word[63:50], word[49] | (|word[48:44]), word[48:0]};
  endfunction

  function automatic void load_pulse_table(string file = "pulse_table.hex");
    string path;
    path = {case_root, "/", file};
    if (!file_exists(path)) begin
      fatal({path, " is missing"});
      return;
    end
    for (int k = 0; k < 256; k++) begin
      pulse_table[k] = '1;
    end
    $readmemh(path, pulse_table);
    for (int k = 0; k < 256; k++) begin
      if (pulse_table[k][63]) begin
        fatal($sformatf("pulse table entry %0d is missing or has bit 63 set", k));
        return;
      end
    end
  endfunction

  function automatic int case_id(string name);
    for (int i = 0; i < case_count; i++) begin
      if (case_name[i] == name) begin
        return i;
      end
    end
    fatal($sformatf("case %s was not loaded", name));
    return 0;
  endfunction

  function automatic int global_pixel(int id, int index);
    return case_first_pixel[id] + index;
  endfunction

  // Another case holds the same photons under a different dead time
  // (deadtime20 repeats the first pixels of workload), which gives the
  // expected word of a pixel under either configuration.
  function automatic bit same_photons(int first, int second);
    if (pixel_beats[first] != pixel_beats[second]) begin
      return 1'b0;
    end
    for (int i = 0; i < pixel_beats[first]; i++) begin
      if (beat_memory[pixel_first_beat[first] + i] != beat_memory[pixel_first_beat[second] + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit result_under(int id, int index, int dead_time, int step_limit,
                                      output logic [63:0] word);
    int pixel;
    pixel = global_pixel(id, index);
    word  = '0;
    if (case_dead_time[id] == dead_time && case_step_limit[id] == step_limit) begin
      word = pixel_result[pixel];
      return 1'b1;
    end
    for (int other = 0; other < case_count; other++) begin
      for (int j = 0; j < case_pixels[other]; j++) begin
        if (case_dead_time[other] == dead_time && case_step_limit[other] == step_limit
            && same_photons(pixel, global_pixel(other, j))) begin
          word = pixel_result[global_pixel(other, j)];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration history
  // ---------------------------------------------------------------------------

  // The bench mirror of the registers, and each change of the dead time with
  // the window in which the core may still hold the old value.
  int  register_run        = 0;
  int  register_dead_time  = RESET_DEAD_TIME;
  int  register_step_limit = RESET_STEP_LIMIT;
  int  change_count        = 0;
  real change_start_ns [256];
  real change_done_ns  [256];
  int  change_old      [256];
  int  change_new      [256];

  function automatic void record_change(real start_ns, real done_ns, int old_value, int new_value);
    if (change_count < 256) begin
      change_start_ns[change_count] = start_ns;
      change_done_ns[change_count]  = done_ns;
      change_old[change_count]      = old_value;
      change_new[change_count]      = new_value;
      change_count = change_count + 1;
    end
  endfunction

  function automatic void dead_time_at(real when_ns, output int first, output int second);
    first  = RESET_DEAD_TIME;
    second = RESET_DEAD_TIME;
    for (int i = 0; i < change_count; i++) begin
      if (change_start_ns[i] <= when_ns) begin
        if (when_ns >= change_done_ns[i] + SETTLE_NS) begin
          first  = change_new[i];
          second = change_new[i];
        end else begin
          first  = change_old[i];
          second = change_new[i];
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pixel tickets and expected results
  // ---------------------------------------------------------------------------

  int          ticket_count      = 0;
  int          ticket_case       [MAX_TICKETS];
  int          ticket_index      [MAX_TICKETS];
  bit          ticket_lane_zero  [MAX_TICKETS];
  int          ticket_beats_done [MAX_TICKETS];
  int          ticket_state      [MAX_TICKETS];
  int          ticket_sequence   [MAX_TICKETS];
  real         ticket_first_ns   [MAX_TICKETS];
  real         ticket_last_ns    [MAX_TICKETS];
  real         ticket_result_ns  [MAX_TICKETS];
  logic [63:0] ticket_expected   [MAX_TICKETS];
  logic [63:0] ticket_other      [MAX_TICKETS];
  bit          ticket_either     [MAX_TICKETS];
  logic [63:0] ticket_result     [MAX_TICKETS];
  bit          ticket_free_check [MAX_TICKETS];
  int          ticket_gap        [MAX_TICKETS];

  localparam int TICKET_QUEUED  = 0;
  localparam int TICKET_SENDING = 1;
  localparam int TICKET_SENT    = 2;
  localparam int TICKET_DONE    = 3;
  localparam int TICKET_LOST    = 4;

  int   stream_gap_percent = 0;
  int   expect_queue [$];
  int   next_sequence   = 0;
  int   results_seen    = 0;
  real  result_ns       [MAX_RESULTS];
  int   lane_results    [4];
  bit   lane_zero_only  = 1'b0;

  function automatic int new_ticket(int id, int index);
    int t;
    t = ticket_count;
    if (t >= MAX_TICKETS) begin
      fail("too many pixels for the ticket table");
      return 0;
    end
    ticket_count         = ticket_count + 1;
    ticket_case[t]       = id;
    ticket_index[t]      = index;
    ticket_lane_zero[t]  = lane_zero_only;
    ticket_beats_done[t] = 0;
    ticket_state[t]      = TICKET_QUEUED;
    ticket_sequence[t]   = -1;
    ticket_first_ns[t]   = 0.0;
    ticket_last_ns[t]    = 0.0;
    ticket_result_ns[t]  = 0.0;
    ticket_expected[t]   = '0;
    ticket_other[t]      = '0;
    ticket_either[t]     = 1'b0;
    ticket_result[t]     = '0;
    ticket_free_check[t] = 1'b0;
    ticket_gap[t]        = ticket_beat_count(t) > 1000 ? 0 : stream_gap_percent;
    return t;
  endfunction

  // The configuration in force when the first beat is accepted decides the
  // expected word.
  function automatic void on_first_beat(int t);
    int first;
    int second;
    logic [63:0] word;
    ticket_first_ns[t] = $realtime;
    ticket_sequence[t] = next_sequence;
    next_sequence      = (next_sequence + 1) % 256;
    ticket_state[t]    = TICKET_SENDING;
    if (!ticket_free_check[t]) begin
      dead_time_at($realtime, first, second);
      if (!result_under(ticket_case[t], ticket_index[t], first, register_step_limit, word)) begin
        fail($sformatf("no expected result for %s pixel %0d with dead time %0d",
                       case_name[ticket_case[t]], ticket_index[t], first));
      end
      ticket_expected[t] = word;
      ticket_other[t]    = word;
      if (second != first) begin
        if (!result_under(ticket_case[t], ticket_index[t], second, register_step_limit, word)) begin
          fail($sformatf("no expected result for %s pixel %0d with dead time %0d",
                         case_name[ticket_case[t]], ticket_index[t], second));
        end
        ticket_other[t]  = word;
        ticket_either[t] = 1'b1;
      end
    end
    expect_queue.push_back(t);
  endfunction

  function automatic void on_last_beat(int t);
    ticket_last_ns[t] = $realtime;
    ticket_state[t]   = TICKET_SENT;
  endfunction

  function automatic string result_fields(logic [63:0] word);
    return $sformatf("tau %05h seq %02h signal %04h flags %05b suspect %0b lane %0d zero bits %03h/%01h",
                     word[19:0], word[27:20], word[43:28], word[48:44], word[49], word[53:52], word[63:54],
                     word[51:50]);
  endfunction

  // Expected word with the sequence and lane that the bench expects
  function automatic logic [63:0] own_fields(logic [63:0] word, int t, logic [63:0] actual);
    logic [63:0] shown;
    shown        = word;
    shown[27:20] = 8'(ticket_sequence[t]);
    shown[53:52] = ticket_lane_zero[t] ? 2'd0 : actual[53:52];
    return shown;
  endfunction

  function automatic void check_result(logic [63:0] word);
    int          t;
    bit          match;
    logic [63:0] own_fields_mask;
    if (results_seen < MAX_RESULTS) begin
      result_ns[results_seen] = $realtime;
    end
    results_seen = results_seen + 1;
    lane_results[word[53:52]]++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result %s", result_fields(word)));
      return;
    end
    t = expect_queue.pop_front();
    ticket_result[t]    = word;
    ticket_result_ns[t] = $realtime;
    ticket_state[t]     = TICKET_DONE;

    // SUSPECT is the OR of the five flags on every word. A word that breaks
    // this is named here alone, and the comparison below leaves its bit 49
    // out.
    own_fields_mask = RESULT_OWN_FIELDS;
    if (word[49] != |word[48:44]) begin
      fail($sformatf("%s pixel %0d: SUSPECT %0b with flags %05b", case_name[ticket_case[t]], ticket_index[t],
                     word[49], word[48:44]));
      own_fields_mask[49] = 1'b1;
    end

    if (ticket_free_check[t]) begin
      return;
    end
    match = ((word & ~own_fields_mask) == (ticket_expected[t] & ~own_fields_mask))
         || ((word & ~own_fields_mask) == (ticket_other[t] & ~own_fields_mask));
    if (!match) begin
      fail($sformatf("%s pixel %0d: expected %s, got %s", case_name[ticket_case[t]], ticket_index[t],
                     result_fields(own_fields(ticket_expected[t], t, word)), result_fields(word)));
      if (ticket_either[t]) begin
        note($sformatf("the other configuration gives %s",
                       result_fields(own_fields(ticket_other[t], t, word))));
      end
    end
    if (word[27:20] != 8'(ticket_sequence[t])) begin
      fail($sformatf("%s pixel %0d: expected sequence %0d, got %0d", case_name[ticket_case[t]],
                     ticket_index[t], ticket_sequence[t], word[27:20]));
    end
    if (ticket_lane_zero[t] && word[53:52] != 2'd0) begin
      fail($sformatf("%s pixel %0d: processed by lane %0d, expected lane 0", case_name[ticket_case[t]],
                     ticket_index[t], word[53:52]));
    end
  endfunction

  // Result stream
  int m_ready_percent = 100;

  always @(posedge core_clk) begin
    if (checks_armed && core_rst_n && m_axis_tvalid) begin
      if (!m_axis_tlast) begin
        fail("m_axis_tlast low on a result beat");
      end
      if (m_axis_tready) begin
        check_result(m_axis_tdata);
      end
    end
    #(DRIVE_SKEW);
    if (m_ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else if (m_ready_percent <= 0) begin
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = random_below(100) < m_ready_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset: pixels in flight are lost and sequence numbers restart
  // ---------------------------------------------------------------------------

  bit stream_abort = 1'b0;

  always @(negedge core_rst_n) begin
    if (checks_armed) begin
      #0.001;
      if (s_axis_tready) begin
        fail("s_axis_tready still high after core_rst_n fell");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid still high after core_rst_n fell");
      end
    end
  end

  always @(negedge core_rst_n) begin
    while (expect_queue.size() > 0) begin
      ticket_state[expect_queue.pop_front()] = TICKET_LOST;
    end
    next_sequence = 0;
    stream_abort  = 1'b1;
    record_change($realtime, $realtime - SETTLE_NS, register_dead_time, register_dead_time);
  end

  // ---------------------------------------------------------------------------
  // Ingest stream driver
  // ---------------------------------------------------------------------------

  int job_queue [$];
  bit stream_pause       = 1'b0;
  int current_ticket     = -1;
  int current_beat       = 0;
  int beats_accepted     = 0;

  function automatic logic [75:0] ticket_beat(int t, int b);
    return beat_memory[pixel_first_beat[global_pixel(ticket_case[t], ticket_index[t])] + b];
  endfunction

  function automatic int ticket_beat_count(int t);
    return pixel_beats[global_pixel(ticket_case[t], ticket_index[t])];
  endfunction

  always @(posedge core_clk) begin
    logic [75:0] beat;
    bit          present;
    bit          offer;
    if (!garbage_mode) begin

      // Handshake at this edge
      if (s_axis_tvalid && s_axis_tready && core_rst_n && current_ticket >= 0) begin
        beats_accepted = beats_accepted + 1;
        if (current_beat == 0) begin
          on_first_beat(current_ticket);
        end
        ticket_beats_done[current_ticket]++;
        if (current_beat + 1 == ticket_beat_count(current_ticket)) begin
          on_last_beat(current_ticket);
          current_ticket = -1;
        end else begin
          current_beat = current_beat + 1;
        end
        present = 1'b0;
      end else begin
        present = s_axis_tvalid;
      end

      // A core reset drops the pixel in progress
      if (stream_abort) begin
        if (current_ticket >= 0) begin
          ticket_state[current_ticket] = TICKET_LOST;
        end
        current_ticket = -1;
        present        = 1'b0;
        stream_abort   = 1'b0;
      end

      // Next pixel
      if (current_ticket < 0 && job_queue.size() > 0 && !stream_pause) begin
        current_ticket = job_queue.pop_front();
        current_beat   = 0;
      end

      // A beat once offered is held until it is taken
      offer = current_ticket >= 0 && (present || random_below(100) >= ticket_gap[current_ticket]);
      if (offer) begin
        beat = ticket_beat(current_ticket, current_beat);
      end
      #(DRIVE_SKEW);
      if (offer) begin
        s_axis_tvalid = 1'b1;
        s_axis_tlast  = beat[72];
        s_axis_tkeep  = beat[71:64];
        s_axis_tdata  = beat[63:0];
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  function automatic void send_pixel(int id, int index);
    job_queue.push_back(new_ticket(id, index));
  endfunction

  function automatic void send_case(int id, int first, int count);
    for (int i = first; i < first + count; i++) begin
      send_pixel(id, i);
    end
  endfunction

  function automatic bit stream_quiet();
    return job_queue.size() == 0 && current_ticket < 0 && expect_queue.size() == 0;
  endfunction

  task automatic wait_results(real limit_ns, string what);
    real start;
    start = $realtime;
    while (!stream_quiet()) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %0d pixels queued, %0d results outstanding after %0.0f ns", what,
                       job_queue.size() + (current_ticket >= 0 ? 1 : 0), expect_queue.size(), limit_ns));
        return;
      end
    end
  endtask

  task automatic wait_ticket_beats(int t, int beats);
    while (ticket_beats_done[t] < beats && ticket_state[t] != TICKET_LOST) begin
      @(posedge core_clk);
    end
  endtask

  // Reads STATUS back to back until the pixel's result is out
  task automatic watch_status(int t, real limit_ns);
    logic [31:0] status;
    real         start;
    start = $realtime;
    while (ticket_state[t] != TICKET_DONE && ticket_state[t] != TICKET_LOST && $realtime - start < limit_ns) begin
      read_register(REG_STATUS, status);
    end
  endtask

  task automatic wait_ticket_result(int t, real limit_ns);
    real start;
    start = $realtime;
    while (ticket_state[t] != TICKET_DONE) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns || ticket_state[t] == TICKET_LOST) begin
        fail($sformatf("no result for %s pixel %0d", case_name[ticket_case[t]], ticket_index[t]));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  // One list of transfers is run at a time, pipelined address and data
  // phases, so a transfer can follow another in its first free cycle.
  logic [11:0] ahb_list_addr  [AHB_SLOTS];
  bit          ahb_list_write [AHB_SLOTS];
  logic [31:0] ahb_list_wdata [AHB_SLOTS];
  logic [2:0]  ahb_list_size  [AHB_SLOTS];
  logic [31:0] ahb_list_rdata [AHB_SLOTS];
  int          ahb_list_resp  [AHB_SLOTS];
  int          ahb_list_waits [AHB_SLOTS];
  real         ahb_list_start [AHB_SLOTS];
  real         ahb_list_done  [AHB_SLOTS];
  int          ahb_list_count = 0;
  bit          ahb_busy       = 1'b0;

  task automatic ahb_lock();
    while (ahb_busy) begin
      @(posedge fabric_clk);
    end
    ahb_busy       = 1'b1;
    ahb_list_count = 0;
  endtask

  function automatic void ahb_unlock();
    ahb_busy = 1'b0;
  endfunction

  function automatic void ahb_add(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size);
    ahb_list_addr[ahb_list_count]  = addr;
    ahb_list_write[ahb_list_count] = write;
    ahb_list_wdata[ahb_list_count] = wdata;
    ahb_list_size[ahb_list_count]  = size;
    ahb_list_rdata[ahb_list_count] = '0;
    ahb_list_resp[ahb_list_count]  = RESP_ABANDONED;
    ahb_list_waits[ahb_list_count] = 0;
    ahb_list_start[ahb_list_count] = 0.0;
    ahb_list_done[ahb_list_count]  = 0.0;
    ahb_list_count = ahb_list_count + 1;
  endfunction

  // Starts at the next fabric_clk edge and drives the first address phase
  // after it.
  task automatic ahb_run();
    int  next;
    int  address_slot;
    int  data_slot;
    bit  data_dropped;
    bit  drive_data;
    next         = 0;
    address_slot = -1;
    data_slot    = -1;
    data_dropped = 1'b0;
    forever begin
      @(posedge fabric_clk);

      // Edge: complete the data phase, capture the address phase
      drive_data = 1'b0;
      if (ahb_hready) begin
        if (data_slot >= 0) begin
          ahb_list_rdata[data_slot] = ahb_hrdata;
          ahb_list_done[data_slot]  = $realtime;
          if (data_dropped || !fabric_rst_n) begin
            ahb_list_resp[data_slot] = RESP_ABANDONED;
          end else begin
            ahb_list_resp[data_slot] = ahb_hresp ? RESP_ERROR : RESP_OKAY;
          end
        end
        data_slot    = address_slot;
        data_dropped = !fabric_rst_n;
        if (data_slot >= 0) begin
          ahb_list_start[data_slot] = $realtime;
          drive_data = ahb_list_write[data_slot];
        end
        address_slot = next < ahb_list_count ? next : -1;
        next         = next < ahb_list_count ? next + 1 : next;
        if (data_slot < 0 && address_slot < 0) begin
          #(DRIVE_SKEW);
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          break;
        end

        // Drive the data and the next address phase
        #(DRIVE_SKEW);
        if (drive_data) begin
          ahb_hwdata = ahb_list_wdata[data_slot];
        end
        if (address_slot >= 0) begin
          ahb_hsel   = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr  = ahb_list_addr[address_slot];
          ahb_hwrite = ahb_list_write[address_slot];
          ahb_hsize  = ahb_list_size[address_slot];
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
        end
      end else if (data_slot >= 0) begin
        ahb_list_waits[data_slot]++;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output int resp);
    ahb_lock();
    ahb_add(addr, 1'b1, data, 3'b010);
    ahb_run();
    resp = ahb_list_resp[0];
    ahb_unlock();
  endtask

  // STATUS is one snapshot, so IDLE with a busy lane is never consistent
  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output int resp);
    ahb_lock();
    ahb_add(addr, 1'b0, '0, 3'b010);
    ahb_run();
    data = ahb_list_rdata[0];
    resp = ahb_list_resp[0];
    ahb_unlock();
    if (addr == REG_STATUS && resp == RESP_OKAY && data[STATUS_IDLE] && data[8:5] != 4'd0) begin
      fail($sformatf("STATUS %08h shows IDLE with lanes busy", data));
    end
  endtask

  function automatic string resp_name(int resp);
    return resp == RESP_OKAY ? "OKAY" : resp == RESP_ERROR ? "ERROR" : "no response";
  endfunction

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, int want, string what);
    int resp;
    ahb_write(addr, data, resp);
    if (resp != want) begin
      fail($sformatf("%s: write %03h answered %s, expected %s", what, addr, resp_name(resp),
                     resp_name(want)));
    end
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    int          resp;
    ahb_read(addr, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("%s: read %03h answered %s", what, addr, resp_name(resp)));
    end else if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, data, value,
                     mask));
    end
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_read(addr, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("read %03h answered %s", addr, resp_name(resp)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration writes
  // ---------------------------------------------------------------------------

  task automatic write_dead_time(int value);
    real start;
    int  resp;
    start = $realtime;
    ahb_write(REG_DEAD_TIME, 32'(value), resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("DEAD_TIME write answered %s", resp_name(resp)));
      return;
    end
    record_change(start, $realtime, register_dead_time, value & 8'hFF);
    register_dead_time = value & 8'hFF;
  endtask

  // Every configuration write sends RUN, D and the step limit together, so
  // the first pixel after RUN is set from a stop carries the registers' D.
  task automatic write_run(int run);
    int resp;
    if ((run & 1) && !register_run) begin
      record_change($realtime, $realtime - SETTLE_NS, register_dead_time, register_dead_time);
    end
    ahb_write(REG_CTRL, 32'(run), resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("CTRL write answered %s", resp_name(resp)));
    end
    register_run = run & 1;
  endtask

  // ---------------------------------------------------------------------------
  // Pulse-table writes
  // ---------------------------------------------------------------------------

  task automatic load_table();
    int okay;
    expect_write(REG_TABLE_ADDR, 32'd0, RESP_OKAY, "table load");
    for (int base = 0; base < 256; base += 16) begin
      ahb_lock();
      for (int k = base; k < base + 16; k++) begin
        ahb_add(REG_TABLE_DATA_LO, 1'b1, pulse_table[k][31:0], 3'b010);
        ahb_add(REG_TABLE_DATA_HI, 1'b1, {1'b0, pulse_table[k][62:32]}, 3'b010);
      end
      ahb_run();
      okay = 0;
      for (int i = 0; i < 32; i++) begin
        if (ahb_list_resp[i] == RESP_OKAY) begin
          okay++;
        end
      end
      ahb_unlock();
      if (okay != 32) begin
        fail($sformatf("table load: %0d of 32 writes from entry %0d answered OKAY", okay, base));
      end
    end
    expect_read(REG_TABLE_ADDR, 32'hFF, 32'h0, "TABLE_ADDR after 256 entries");
  endtask

  // One entry, returning the response of its TABLE_DATA_HI write
  task automatic write_entry(int addr, logic [63:0] entry, output int resp, output int waits);
    ahb_lock();
    ahb_add(REG_TABLE_ADDR, 1'b1, 32'(addr), 3'b010);
    ahb_add(REG_TABLE_DATA_LO, 1'b1, entry[31:0], 3'b010);
    ahb_add(REG_TABLE_DATA_HI, 1'b1, {1'b0, entry[62:32]}, 3'b010);
    ahb_run();
    resp  = ahb_list_resp[2];
    waits = ahb_list_waits[2];
    ahb_unlock();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Outputs are judged once the reset has acted, because a netlist starts
  // from a random state.
  task automatic reset_both_at_start();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #10.0;
    checks_armed = 1'b1;
    #(RESET_MIN_NS);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  function automatic void fabric_registers_reset();
    record_change($realtime, $realtime, register_dead_time, RESET_DEAD_TIME);
    register_run        = 0;
    register_dead_time  = RESET_DEAD_TIME;
    register_step_limit = RESET_STEP_LIMIT;
  endfunction

  // Asserts core_rst_n at a phase of a core cycle and holds it
  task automatic core_reset_pulse(real phase_ns, real hold_ns);
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b0;
    #(hold_ns);
    core_rst_n = 1'b1;
  endtask

  // Asserts fabric_rst_n at a phase of a fabric cycle, holds it for whole
  // fabric cycles, and has a write and a read to TABLE_ADDR address-phased in
  // the first cycle after the release.
  task automatic fabric_reset_pulse(int delay, real phase_ns, int cycles, logic [7:0] probe, string what);
    fabric_cycles(delay + 1);
    #(phase_ns);
    fabric_rst_n = 1'b0;
    fabric_cycles(cycles - 1);
    ahb_lock();
    ahb_add(REG_TABLE_ADDR, 1'b1, 32'(probe), 3'b010);
    ahb_add(REG_TABLE_ADDR, 1'b0, '0, 3'b010);
    fork
      ahb_run();
      begin
        @(posedge fabric_clk);
        #(phase_ns);
        fabric_rst_n = 1'b1;
        fabric_registers_reset();
      end
    join
    if (ahb_list_resp[0] != RESP_OKAY || ahb_list_resp[1] != RESP_OKAY) begin
      fail($sformatf("%s: write and read after fabric reset answered %s and %s", what,
                     resp_name(ahb_list_resp[0]), resp_name(ahb_list_resp[1])));
    end else if (ahb_list_rdata[1][7:0] != probe) begin
      fail($sformatf("%s: TABLE_ADDR written in the first cycle after fabric reset reads %02h, expected %02h",
                     what, ahb_list_rdata[1][7:0], probe));
    end
    ahb_unlock();
  endtask

  // Waits until the core has left reset and has its configuration
  task automatic wait_core_ready(string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_register(REG_STATUS, status);
      if (!status[STATUS_CORE_RESET] && !status[STATUS_CFG_PENDING]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS still shows CORE_RESET or CFG_PENDING (%08h)", what, status));
  endtask

  task automatic start_design();
    reset_both_at_start();
    fabric_cycles(4);
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    wait_core_ready("start");
  endtask

  // ---------------------------------------------------------------------------
  // Status checks
  // ---------------------------------------------------------------------------

  // Status is a snapshot at most about 40 fabric cycles old
  task automatic check_status(logic [31:0] mask, logic [31:0] value, string what);
    fabric_cycles(48);
    expect_read(REG_STATUS, mask, value, what);
  endtask

  task automatic check_result_count(int count, string what);
    fabric_cycles(48);
    expect_read(REG_RESULT_COUNT, 32'hFFFF_FFFF, 32'(count), what);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int  workload;
    int  t;
    int  lanes;
    int  steady;
    real interval;
    real longest;
    int  edge_case;
    workload  = load_case("workload");
    edge_case = load_case("edge");
    start_design();
    load_table();
    write_run(1);
    wait_core_ready("workload");

    // Sustained pixels, with the status read under full load
    send_case(workload, 0, case_pixels[workload]);
    fork
      wait_results(60000.0, "workload");
      begin
        core_cycles(3000);
        expect_read(REG_STATUS, 32'h1E4, 32'h1E0, "STATUS with every lane busy");
      end
    join

    // From idle each lane takes two pixels, one per buffer, lowest lane first
    for (int i = 0; i < 8; i++) begin
      if (ticket_result[i][53:52] != 2'(i / 2)) begin
        fail($sformatf("workload pixel %0d went to lane %0d, expected lane %0d", i, ticket_result[i][53:52],
                       i / 2));
      end
    end
    lanes = 0;
    for (int l = 0; l < 4; l++) begin
      if (lane_results[l] > 0) begin
        lanes++;
      end
    end
    if (lanes != 4) begin
      fail($sformatf("workload: results came from %0d lanes, expected all four (%0d %0d %0d %0d)", lanes,
                     lane_results[0], lane_results[1], lane_results[2], lane_results[3]));
    end
    steady = results_seen >= 16 ? 8 : 1;
    if (results_seen >= 2) begin
      interval = (result_ns[results_seen - 1] - result_ns[steady - 1]) / real'(results_seen - steady);
      $display("FIGURE pixel_interval_cycles %0d", to_cycles(interval + core_period / 2.0));
      $display("FIGURE power_start_ns %0d", int'(result_ns[steady - 1]));
      $display("FIGURE power_end_ns %0d", int'(result_ns[results_seen - 1]));
      if (to_cycles(interval) > 454) begin
        fail($sformatf("workload: %0.1f cycles between results, the specification allows 454",
                       interval / core_period));
      end
    end

    // One pixel in flight, last beat accepted to result out
    longest = 0.0;
    for (int i = 0; i < 2; i++) begin
      t = new_ticket(workload, i);
      job_queue.push_back(t);
      wait_ticket_result(t, 5000.0);
      if (ticket_result_ns[t] - ticket_last_ns[t] > longest) begin
        longest = ticket_result_ns[t] - ticket_last_ns[t];
      end
    end
    $display("FIGURE lane_pixel_cycles %0d", to_cycles(longest + core_period / 2.0));

    // The same path for a pixel without photons, which passes through the
    // spine and a lane with no pass
    t = new_ticket(edge_case, 8);
    job_queue.push_back(t);
    wait_ticket_result(t, 5000.0);
    note($sformatf("last beat to result: %0d cycles for 512 photons, %0d for no photon",
                   to_cycles(longest + core_period / 2.0),
                   to_cycles(ticket_result_ns[t] - ticket_last_ns[t] + core_period / 2.0)));
    if (to_cycles(longest) > 1800) begin
      fail($sformatf("workload: %0d cycles from last beat to result, the specification allows 1800",
                     to_cycles(longest)));
    end
    check_result_count(results_seen, "RESULT_COUNT after workload");
  endtask

  // ---------------------------------------------------------------------------
  // Run: idle
  // ---------------------------------------------------------------------------

  task automatic run_idle();
    real start;
    start_design();

    // Reset values
    expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL reset value");
    expect_read(REG_DEAD_TIME, 32'hFF, 32'd40, "DEAD_TIME reset value");
    expect_read(REG_STEP_LIMIT, 32'hFFF, 32'd2048, "STEP_LIMIT reset value");
    expect_read(REG_RESULT_COUNT, 32'hFFFF_FFFF, 32'h0, "RESULT_COUNT reset value");
    expect_read(REG_TABLE_ADDR, 32'hFF, 32'h0, "TABLE_ADDR reset value");
    expect_read(REG_TABLE_DATA_LO, 32'hFFFF_FFFF, 32'h0, "TABLE_DATA_LO reset value");
    expect_read(REG_TABLE_DATA_HI, 32'h7FFF_FFFF, 32'h0, "TABLE_DATA_HI reset value");
    expect_read(REG_MBIST_FAIL, 32'h7_FFFF, 32'h0, "MBIST_FAIL reset value");
    check_status(32'h1FF, 32'h004, "STATUS after reset");

    // Read and write back
    expect_write(REG_DEAD_TIME, 32'h1234_56A5, RESP_OKAY, "DEAD_TIME");
    expect_read(REG_DEAD_TIME, 32'hFF, 32'hA5, "DEAD_TIME");
    expect_write(REG_STEP_LIMIT, 32'hFFFF_F9AB, RESP_OKAY, "STEP_LIMIT");
    expect_read(REG_STEP_LIMIT, 32'hFFF, 32'h9AB, "STEP_LIMIT");
    expect_write(REG_TABLE_ADDR, 32'h0000_01C3, RESP_OKAY, "TABLE_ADDR");
    expect_read(REG_TABLE_ADDR, 32'hFF, 32'hC3, "TABLE_ADDR");
    expect_write(REG_TABLE_DATA_LO, 32'hDEAD_BEEF, RESP_OKAY, "TABLE_DATA_LO");
    expect_read(REG_TABLE_DATA_LO, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "TABLE_DATA_LO");
    expect_write(REG_DEAD_TIME, 32'd40, RESP_OKAY, "DEAD_TIME restore");
    expect_write(REG_STEP_LIMIT, 32'd2048, RESP_OKAY, "STEP_LIMIT restore");
    expect_write(REG_TABLE_ADDR, 32'd0, RESP_OKAY, "TABLE_ADDR restore");

    // Unlisted addresses and sizes
    expect_read(12'h028, 32'hFFFF_FFFF, 32'h0, "unlisted 028");
    expect_write(12'h100, 32'hFFFF_FFFF, RESP_OKAY, "unlisted 100");
    expect_read(12'h100, 32'hFFFF_FFFF, 32'h0, "unlisted 100");
    expect_read(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unlisted FFC");
    begin
      ahb_lock();
      ahb_add(REG_ID, 1'b0, '0, 3'b001);
      ahb_add(REG_DEAD_TIME, 1'b1, 32'd77, 3'b000);
      ahb_add(REG_DEAD_TIME, 1'b0, '0, 3'b010);
      ahb_run();
      if (ahb_list_resp[0] != RESP_ERROR || ahb_list_resp[1] != RESP_ERROR) begin
        fail($sformatf("16-bit read and 8-bit write answered %s and %s, expected ERROR",
                       resp_name(ahb_list_resp[0]), resp_name(ahb_list_resp[1])));
      end
      if (ahb_list_resp[2] != RESP_OKAY || ahb_list_rdata[2][7:0] != 8'd40) begin
        fail($sformatf("DEAD_TIME after an 8-bit write reads %0d (%s), expected 40",
                       ahb_list_rdata[2][7:0], resp_name(ahb_list_resp[2])));
      end
      ahb_unlock();
    end

    // Running with no photons
    m_ready_percent = 100;
    write_run(1);
    check_status(32'h1FF, 32'h000, "STATUS while running idle");
    start = $realtime;
    core_cycles(3000);
    $display("FIGURE power_start_ns %0d", int'(start));
    $display("FIGURE power_end_ns %0d", int'($realtime));
    if (results_seen != 0) begin
      fail($sformatf("idle: %0d results with no photons", results_seen));
    end
    check_result_count(0, "RESULT_COUNT while idle");
    write_run(0);
    check_status(32'h1FF, 32'h004, "STATUS after RUN cleared");
  endtask

  // ---------------------------------------------------------------------------
  // Run: quarter load
  // ---------------------------------------------------------------------------

  task automatic run_quarter();
    int  workload;
    int  t;
    real start;
    workload = load_case("workload");
    start_design();
    load_table();
    write_run(1);
    wait_core_ready("quarter");
    lane_zero_only = 1'b1;
    @(posedge core_clk);
    start = $realtime;
    for (int i = 0; i < 5; i++) begin
      t = new_ticket(workload, i);
      job_queue.push_back(t);
      if (i == 2) begin
        core_cycles(900);
        expect_read(REG_STATUS, 32'h1E0, 32'h020, "STATUS with lane 0 alone busy");
        core_cycles(4 * 454 - 900 - 40);
      end else begin
        core_cycles(4 * 454);
      end
    end
    wait_results(5000.0, "quarter");
    $display("FIGURE power_start_ns %0d", int'(start));
    $display("FIGURE power_end_ns %0d", int'(start + 5.0 * 4.0 * 454.0 * core_period));
    for (int i = 0; i < ticket_count; i++) begin
      if (ticket_state[i] == TICKET_DONE) begin
        note($sformatf("quarter pixel %0d: %0d cycles from last beat to result", i,
                       to_cycles(ticket_result_ns[i] - ticket_last_ns[i])));
      end
    end
    if (lane_results[1] + lane_results[2] + lane_results[3] != 0) begin
      fail("quarter: lanes other than lane 0 produced results");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lanes finishing together
  // ---------------------------------------------------------------------------

  // Every result must leave, in sequence order, and the stream must go on
  // (interface specification, section 6: lanes finishing together). A lost
  // result stops the in-order drain for good, so the run then recovers with
  // a core reset.
  task automatic results_in_order(real limit_ns, string what);
    real start;
    int  taken_before;
    int  waiting;
    start  = $realtime;
    taken_before = results_seen;
    while (!stream_quiet() && $realtime - start < limit_ns) begin
      @(posedge core_clk);
    end
    if (stream_quiet()) begin
      return;
    end
    waiting = expect_queue.size();
    if (waiting > 0) begin
      fail($sformatf("%s: %0d results left m_axis, then none for %0.0f ns while sequence %0d and %0d results %s",
                     what, results_seen - taken_before, limit_ns, ticket_sequence[expect_queue[0]], waiting - 1,
                     "behind it wait (interface specification, section 6: lanes finishing together, none is lost)"));
    end else begin
      fail($sformatf("%s: %0d pixels not taken by ingest after %0.0f ns", what,
                     job_queue.size() + (current_ticket >= 0 ? 1 : 0), limit_ns));
    end
    core_reset_pulse(0.3, RESET_MIN_NS);
    wait_core_ready({what, ": after the core reset"});
  endtask

  // ---------------------------------------------------------------------------
  // Run: edge pixels and a long result stall
  // ---------------------------------------------------------------------------

  task automatic run_edge();
    int  edge_case;
    int  short_case;
    int  together;
    int  sparse;
    int  results_before;
    edge_case  = load_case("edge");
    short_case = load_case("short");
    together   = load_case("together");
    sparse     = load_case("sparse");
    start_design();
    load_table();
    write_run(1);
    wait_core_ready("edge");

    // Edge pixels with gaps on both streams
    stream_gap_percent = 10;
    m_ready_percent    = 70;
    send_case(edge_case, 0, case_pixels[edge_case]);
    wait_results(60000.0, "edge");

    // Long stall on m_axis_tready
    stream_gap_percent = 0;
    m_ready_percent    = 0;
    results_before     = results_seen;
    send_case(short_case, 0, case_pixels[short_case]);
    core_cycles(4000);
    if (results_seen != results_before) begin
      fail("results taken while m_axis_tready was low");
    end
    if (!m_axis_tvalid) begin
      fail("no result offered after 4000 cycles of stall");
    end
    m_ready_percent = 100;
    wait_results(10000.0, "edge after stall");
    if (results_seen != case_pixels[edge_case] + case_pixels[short_case]) begin
      fail($sformatf("edge: %0d results, expected %0d", results_seen,
                     case_pixels[edge_case] + case_pixels[short_case]));
    end
    check_result_count(results_seen, "RESULT_COUNT after edge");

    // From idle, long pixels in lanes 0 to 3 that end within a few cycles of
    // each other, each with an empty pixel behind it in the same lane, then
    // two short pixels
    send_case(together, 0, 8);
    send_case(short_case, 0, 2);
    results_in_order(5000.0, "lanes finishing together");

    // Pixels of no to three photons behind long pixels
    send_case(sparse, 0, case_pixels[sparse]);
    results_in_order(5000.0, "sparse pixels behind long pixels");
  endtask

  // ---------------------------------------------------------------------------
  // Garbage entry and its observation
  // ---------------------------------------------------------------------------

  // A table entry written with large values, which changes the result of a
  // pixel that reads it, and the result that the pixel then gives.
  localparam logic [63:0] GARBAGE_ENTRY = {1'b0, 21'h03_FFFF, 21'h1C_0001, 21'h03_FFFF};

  int          probe_case   = 0;
  int          probe_index  = 0;
  int          probe_entry  = 128;
  logic [63:0] probe_garbage_result = '0;

  // Sends one pixel and returns its result word
  task automatic probe_pixel(output logic [63:0] word, output bit ok);
    int t;
    t = new_ticket(probe_case, probe_index);
    ticket_free_check[t] = 1'b1;
    job_queue.push_back(t);
    wait_ticket_result(t, 5000.0);
    word = ticket_result[t];
    ok   = ticket_state[t] == TICKET_DONE;
  endtask

  function automatic bit same_result(logic [63:0] first, logic [63:0] second);
    return (first & ~RESULT_OWN_FIELDS) == (second & ~RESULT_OWN_FIELDS);
  endfunction

  // Picks the short pixel with most photons, and an entry near the pulse
  // centre whose garbage value changes its result.
  task automatic calibrate_probe(int short_case);
    int          resp;
    int          waits;
    logic [63:0] word;
    bit          ok;
    probe_case  = short_case;
    probe_index = 0;
    for (int i = 1; i < case_pixels[short_case]; i++) begin
      if (pixel_photons[global_pixel(short_case, i)] > pixel_photons[global_pixel(short_case, probe_index)]) begin
        probe_index = i;
      end
    end
    for (int k = 0; k < 5; k++) begin
      probe_entry = 128 + (k % 2 == 1 ? -(k + 1) / 2 : k / 2);
      write_entry(probe_entry, GARBAGE_ENTRY, resp, waits);
      if (resp != RESP_OKAY) begin
        fail($sformatf("garbage entry %0d answered %s with the core stopped", probe_entry, resp_name(resp)));
      end
      write_run(1);
      probe_pixel(word, ok);
      write_run(0);
      write_entry(probe_entry, pulse_table[probe_entry], resp, waits);
      if (resp != RESP_OKAY) begin
        fail($sformatf("entry %0d restore answered %s", probe_entry, resp_name(resp)));
      end
      if (ok && !same_result(word, pixel_result[global_pixel(probe_case, probe_index)])) begin
        probe_garbage_result = word;
        note($sformatf("probe: short pixel %0d (%0d photons), entry %0d, garbage result %s", probe_index,
                       pixel_photons[global_pixel(probe_case, probe_index)], probe_entry,
                       result_fields(word)));
        return;
      end
    end
    fail("no table entry near the pulse centre changes the probe pixel's result");
  endtask

  // ---------------------------------------------------------------------------
  // Run: tables
  // ---------------------------------------------------------------------------

  task automatic run_tables();
    int          known;
    int          short_case;
    int          t;
    int          resp;
    int          waits;
    logic [63:0] word;
    bit          ok;
    int          okay_count;
    int          error_count;
    int          narrow;
    known      = load_case("known");
    short_case = load_case("short");
    narrow     = load_case("narrow");
    start_design();

    // Load with every lane idle, then the known pixel
    load_table();
    write_run(1);
    send_pixel(known, 0);
    wait_results(5000.0, "known pixel after table load");

    // Write while RUN is set
    write_entry(probe_entry, GARBAGE_ENTRY, resp, waits);
    if (resp != RESP_ERROR) begin
      fail($sformatf("table write with RUN set answered %s", resp_name(resp)));
    end
    expect_read(REG_TABLE_ADDR, 32'hFF, 32'(probe_entry), "TABLE_ADDR after a rejected write");

    // Write while a lane is busy and RUN is clear, which is not IDLE either
    t = new_ticket(known, 0);
    job_queue.push_back(t);
    wait_ticket_beats(t, 1);
    write_run(0);
    write_entry(probe_entry, GARBAGE_ENTRY, resp, waits);
    if (resp != RESP_ERROR) begin
      fail($sformatf("table write with a pixel in process answered %s", resp_name(resp)));
    end
    check_status(32'h1E4, 32'h000, "STATUS with RUN clear and the pixel in ingest");
    wait_ticket_beats(t, ticket_beat_count(t));
    core_cycles(200);
    check_status(32'h1E4, 32'h020, "STATUS with RUN clear and lane 0 busy");
    watch_status(t, 5000.0);
    wait_results(5000.0, "pixel during a rejected table write");
    check_status(32'h1E4, 32'h004, "STATUS with RUN clear after the pixel");

    // Table write racing a pixel start
    calibrate_probe(short_case);
    okay_count  = 0;
    error_count = 0;
    for (int offset = -28; offset < 36; offset++) begin
      write_run(1);
      ahb_lock();
      ahb_add(REG_TABLE_ADDR, 1'b1, 32'(probe_entry), 3'b010);
      ahb_add(REG_TABLE_DATA_LO, 1'b1, GARBAGE_ENTRY[31:0], 3'b010);
      ahb_run();
      ahb_list_count = 0;
      ahb_add(REG_CTRL, 1'b1, 32'h0, 3'b010);
      ahb_add(REG_TABLE_DATA_HI, 1'b1, {1'b0, GARBAGE_ENTRY[62:32]}, 3'b010);
      t = new_ticket(probe_case, probe_index);
      ticket_free_check[t] = 1'b1;
      fork
        begin
          if (offset < 0) begin
            core_cycles(-offset);
          end
          ahb_run();
        end
        begin
          if (offset > 0) begin
            core_cycles(offset);
          end
          job_queue.push_back(t);
        end
      join
      register_run = 0;
      resp = ahb_list_resp[1];
      ahb_unlock();
      if (resp == RESP_OKAY) begin
        okay_count++;
        if (ticket_state[t] != TICKET_QUEUED) begin
          fail($sformatf("race offset %0d: table write OKAY after the pixel's first beat was taken", offset));
        end
        core_cycles(200);
        if (ticket_state[t] != TICKET_QUEUED) begin
          fail($sformatf("race offset %0d: beat taken with RUN clear", offset));
        end
        write_run(1);
        wait_ticket_result(t, 5000.0);
        if (!same_result(ticket_result[t], probe_garbage_result)) begin
          fail($sformatf("race offset %0d: write answered OKAY but the pixel gave %s", offset,
                         result_fields(ticket_result[t])));
        end
        write_run(0);
        write_entry(probe_entry, pulse_table[probe_entry], resp, waits);
        if (resp != RESP_OKAY) begin
          fail($sformatf("race offset %0d: restore answered %s", offset, resp_name(resp)));
        end
      end else if (resp == RESP_ERROR) begin
        error_count++;
        if (ticket_state[t] == TICKET_QUEUED) begin
          fail($sformatf("race offset %0d: table write ERROR with no pixel taken", offset));
          write_run(1);
        end
        wait_ticket_result(t, 5000.0);
        if (!same_result(ticket_result[t], pixel_result[global_pixel(probe_case, probe_index)])) begin
          fail($sformatf("race offset %0d: write answered ERROR but the pixel gave %s", offset,
                         result_fields(ticket_result[t])));
        end
        write_run(0);
      end else begin
        fail($sformatf("race offset %0d: table write got no response", offset));
      end
    end
    note($sformatf("race: %0d writes performed before the pixel, %0d rejected", okay_count, error_count));
    if (okay_count == 0 || error_count == 0) begin
      fail("race: the offsets did not reach both outcomes");
    end

    // Table intact
    write_run(1);
    send_pixel(known, 0);
    wait_results(5000.0, "known pixel after the race");

    // Narrow pulse table, whose tail photons reach the largest curvature
    // and gradient products, then the ordinary table again
    write_run(0);
    check_status(32'h1E4, 32'h004, "STATUS before the narrow table load");
    load_pulse_table("pulse_table_narrow.hex");
    load_table();
    write_run(1);
    send_case(narrow, 0, case_pixels[narrow]);
    wait_results(100000.0, "narrow case");
    write_run(0);
    check_status(32'h1E4, 32'h004, "STATUS before the table reload");
    load_pulse_table();
    load_table();
    write_run(1);
    send_pixel(known, 0);
    wait_results(5000.0, "known pixel after the table reload");
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST: SRAM accesses edge by edge
  // ---------------------------------------------------------------------------

  // The SRAM models count their accesses in mle_sram_access_pkg from zero at
  // time zero, so the access that an SRAM makes on a core edge is the change
  // of its counts, read at the falling edge that follows. Cycle k is the k-th
  // rising edge of core_clk. Two windows are judged:
  //
  //   hold   No SRAM is enabled. For a reset asserted between edges e and
  //          e + 1, the spine's three SRAMs are judged from edge e + 1,
  //          because their engines take the synchronizer's asynchronously
  //          asserted output, and the lanes' sixteen from e + 2, because a
  //          lane registers its reset pin. The window ends at the second
  //          edge after the release, while the spine is still held by the
  //          two-stage synchronizer.
  //   power  The power-up reset is low from time zero without a falling
  //          edge, so from an unknown start the synchronizer is cleared by
  //          edge 1. The spine's SRAMs are judged from edge 2. A lane takes
  //          the reset in its reset register at edge 2 and in its other
  //          registers, the BIST select among them, at edge 3. Until then
  //          a lane SRAM can be enabled through its functional port, so the
  //          photon buffers are judged from edge 4 and the pulse tables,
  //          whose read enables are pipeline flops without reset behind the
  //          photon valid bit, from edge 5.
  //   march  From the edge after that, every access is the next operation of
  //          March C- from w0: (w0) up or down, (r0, w1) up, (r1, w0) up,
  //          (r0, w1) down, (r1, w0) down, (r0) up or down. The two elements
  //          of free order take their direction from their first address.
  //
  // At test_mbist_done every SRAM of N words must have made exactly its 10N
  // operations since the release, 5N writes and 5N reads.
  localparam int NEVER = 32'h7FFF_FFFF;

  int  core_cycle      = 0;
  real core_edge_ns    = 0.0;
  bit  sram_edges_on   = 1'b0;
  int  hold_spine_from = NEVER;
  int  hold_lane_from  = NEVER;
  int  hold_table_from = NEVER;
  int  hold_until      = NEVER;
  int  march_from      = NEVER;

  longint unsigned seen_reads     [string];
  longint unsigned seen_writes    [string];
  longint unsigned seen_unknown   [string];
  int              hold_enables   [string];
  bit              hold_reported  [string];
  int              march_step     [string];
  int              march_reads    [string];
  int              march_writes   [string];
  bit              march_down_w0  [string];
  bit              march_down_r0  [string];
  bit              march_reported [string];

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_ns = $realtime;
  end

  function automatic void bist_miss(string message);
    errors = errors + 1;
    $display("MISS cycle %0d (edge at %0.3f ns): %s", core_cycle, core_edge_ns, message);
  endfunction

  // Instance path from the design's top down
  function automatic string sram_label(string name);
    for (int i = 0; i + 5 <= name.len(); i++) begin
      if (name.substr(i, i + 4) == ".dut.") begin
        return name.substr(i + 5, name.len() - 1);
      end
    end
    return name;
  endfunction

  function automatic string access_text(bit write, int address);
    return $sformatf("%s word %0d", write ? "write" : "read", address);
  endfunction

  // Operation number step of March C- on an SRAM of the given words
  function automatic void march_operation(int step, int words, bit down_w0, bit down_r0,
                                          output bit write, output int address);
    int pair_step;
    int element;
    int word;
    if (step < words) begin
      write   = 1'b1;
      address = down_w0 ? words - 1 - step : step;
    end
    else if (step < 9 * words) begin
      pair_step = step - words;
      element   = pair_step / (2 * words);
      word      = (pair_step % (2 * words)) / 2;
      write     = pair_step % 2 == 1;
      address   = element < 2 ? word : words - 1 - word;
    end
    else begin
      write   = 1'b0;
      address = down_r0 ? 10 * words - 1 - step : step - 9 * words;
    end
  endfunction

  function automatic void march_access(string name, int reads, int writes, bit unknown, int address);
    int    words;
    int    step;
    bit    want_write;
    int    want_address;
    string fault;
    words = int'(mle_sram_access_pkg::words[name]);
    step  = march_step[name];
    march_step[name]   = step + reads + writes;
    march_reads[name]  = march_reads[name] + reads;
    march_writes[name] = march_writes[name] + writes;
    if (step == 0) begin
      march_down_w0[name] = address == words - 1;
    end
    if (step == 9 * words) begin
      march_down_r0[name] = address == words - 1;
    end
    march_operation(step, words, march_down_w0[name], march_down_r0[name], want_write, want_address);
    fault = "";
    if (unknown) begin
      fault = "enable, write enable or address unknown";
    end
    else if (reads + writes != 1) begin
      fault = $sformatf("%0d accesses on one edge", reads + writes);
    end
    else if (step >= 10 * words) begin
      fault = $sformatf("%s after the %0d operations of March C-", access_text(writes == 1, address), 10 * words);
    end
    else if ((writes == 1) != want_write || address != want_address) begin
      fault = $sformatf("operation %0d of March C- is %s, expected %s", step, access_text(writes == 1, address),
                        access_text(want_write, want_address));
    end
    if (fault != "" && !march_reported[name]) begin
      march_reported[name] = 1'b1;
      bist_miss($sformatf("%s: %s", sram_label(name), fault));
    end
  endfunction

  always @(negedge core_clk) begin
    longint unsigned reads;
    longint unsigned writes;
    longint unsigned unknown;
    int              read_step;
    int              write_step;
    bit              new_unknown;
    int              address;
    int              hold_from;
    if (sram_edges_on) begin
      foreach (mle_sram_access_pkg::reads[name]) begin
        reads   = mle_sram_access_pkg::reads[name];
        writes  = mle_sram_access_pkg::writes[name];
        unknown = mle_sram_access_pkg::unknown[name];
        read_step          = int'(reads - (seen_reads.exists(name) ? seen_reads[name] : 0));
        write_step         = int'(writes - (seen_writes.exists(name) ? seen_writes[name] : 0));
        new_unknown        = unknown != (seen_unknown.exists(name) ? seen_unknown[name] : 0);
        seen_reads[name]   = reads;
        seen_writes[name]  = writes;
        seen_unknown[name] = unknown;
        if (read_step + write_step == 0 && !new_unknown) begin
          continue;
        end
        address   = int'(mle_sram_access_pkg::address[name]);
        hold_from = !holds(name, "u_lane") ? hold_spine_from
                  : holds(name, "pulse_table") ? hold_table_from : hold_lane_from;
        if (core_cycle >= hold_from && core_cycle <= hold_until) begin
          hold_enables[name] = hold_enables.exists(name) ? hold_enables[name] + 1 : 1;
          if (!hold_reported.exists(name)) begin
            hold_reported[name] = 1'b1;
            bist_miss($sformatf("%s: enabled (%s) while the reset is held, judged from cycle %0d",
                                sram_label(name), new_unknown ? "unknown" : access_text(write_step > 0, address),
                                hold_from));
          end
        end
        else if (core_cycle >= march_from) begin
          march_access(name, read_step, write_step, new_unknown, address);
        end
      end
    end
  end

  // A reset asserts between the current edge and the next
  function automatic void march_hold();
    hold_spine_from = core_cycle + 1;
    hold_lane_from  = core_cycle + 2;
    hold_table_from = core_cycle + 2;
    hold_until      = NEVER;
    hold_reported.delete();
  endfunction

  // The reset has been low since time zero
  function automatic void march_power_up();
    hold_spine_from = 2;
    hold_lane_from  = 4;
    hold_table_from = 5;
    hold_until      = NEVER;
    hold_reported.delete();
  endfunction

  // The reset is released between the current edge and the next
  function automatic void march_release();
    hold_until = core_cycle + 2;
    march_from = core_cycle + 3;
    march_step.delete();
    march_reads.delete();
    march_writes.delete();
    march_down_w0.delete();
    march_down_r0.delete();
    march_reported.delete();
    foreach (mle_sram_access_pkg::words[name]) begin
      march_step[name]     = 0;
      march_reads[name]    = 0;
      march_writes[name]   = 0;
      march_down_w0[name]  = 1'b0;
      march_down_r0[name]  = 1'b0;
      march_reported[name] = 1'b0;
    end
  endfunction

  function automatic void march_stop();
    hold_spine_from = NEVER;
    hold_lane_from  = NEVER;
    hold_table_from = NEVER;
    hold_until      = NEVER;
    march_from      = NEVER;
  endfunction

  // Operations since the release, at test_mbist_done
  function automatic void march_check_counts(string what);
    int srams;
    int words;
    int sizes [int];
    srams = 0;
    foreach (hold_enables[name]) begin
      bist_miss($sformatf("%s: enabled on %0d of the edges judged in reset", sram_label(name),
                          hold_enables[name]));
    end
    foreach (march_step[name]) begin
      srams++;
      words = int'(mle_sram_access_pkg::words[name]);
      if (march_writes[name] != 5 * words || march_reads[name] != 5 * words) begin
        bist_miss($sformatf("%s: %0d writes and %0d reads %s, expected %0d of each for %0d words",
                            sram_label(name), march_writes[name], march_reads[name], what, 5 * words, words));
      end
      else begin
        sizes[words] = sizes.exists(words) ? sizes[words] + 1 : 1;
      end
    end
    if (srams != 19) begin
      bist_miss($sformatf("%0d SRAMs counted %s, not 19", srams, what));
    end
    foreach (sizes[words]) begin
      note($sformatf("%0d SRAMs of %0d words made exactly %0d writes and %0d reads %s", sizes[words], words,
                     5 * words, 5 * words, what));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // SRAM access time and address order
  // ---------------------------------------------------------------------------

  // Each SRAM is clocked through a gate of its own on core_clk (specification,
  // section 8.3), so a model's counts may change only in the time step of a
  // rising edge of core_clk. The counts are sampled a quarter and three
  // quarters of a period after every edge, and a change between the two
  // samples is an access off the core edge. A macro clocked on the falling
  // edge makes the same accesses with the same data, so only its time shows
  // it. Judging starts at the edge after the first one with core_rst_n low,
  // once the power-up reset has acted.
  //
  // The access of each edge, the change from the late sample of the edge
  // before to the early sample, is also held to the address order of the
  // specification, section 5.7, in functional mode. The photon buffers are
  // judged from the third edge after that first reset edge and the pulse
  // tables from the fourth, the bounds of the BIST runs' power-up window.
  localparam int SRAM_SPINE   = 0;
  localparam int SRAM_BUFFER  = 1;
  localparam int SRAM_TABLE_A = 2;
  localparam int SRAM_TABLE_B = 3;

  string           access_names   [$];
  int              access_kinds   [$];
  int              access_lanes   [$];
  longint unsigned early_reads    [$];
  longint unsigned early_writes   [$];
  longint unsigned late_reads     [$];
  longint unsigned late_writes    [$];
  int              fill_next      [$];
  int              fill_words     [$];
  int              read_next      [$];
  int              access_edge    = 0;
  real             access_edge_ns = 0.0;
  int              reset_edge     = NEVER;
  int              timed_edges    = 0;
  int              ordered_buffer = 0;
  int              ordered_table  = 0;

  // Table writes and table reads of the current edge
  int table_writes;
  int table_write_word;
  int table_read_a [4];
  int table_read_b [4];

  function automatic void access_list();
    access_names.delete();
    foreach (mle_sram_access_pkg::reads[name]) begin
      access_names.push_back(name);
      access_kinds.push_back(holds(name, "photon_buf") ? SRAM_BUFFER
                           : holds(name, "pulse_table_a") ? SRAM_TABLE_A
                           : holds(name, "pulse_table_b") ? SRAM_TABLE_B : SRAM_SPINE);
      access_lanes.push_back(holds(name, "u_lane1") ? 1 : holds(name, "u_lane2") ? 2
                           : holds(name, "u_lane3") ? 3 : 0);
      early_reads.push_back(mle_sram_access_pkg::reads[name]);
      early_writes.push_back(mle_sram_access_pkg::writes[name]);
      late_reads.push_back(mle_sram_access_pkg::reads[name]);
      late_writes.push_back(mle_sram_access_pkg::writes[name]);
      fill_next.push_back(-1);
      fill_words.push_back(0);
      read_next.push_back(-1);
    end
  endfunction

  function automatic void order_miss(string label, string message);
    errors = errors + 1;
    $error("SRAM address order at the core edge at %0.3f ns: %s: %s", access_edge_ns, label, message);
  endfunction

  // Every dead time that the configuration has held in this run
  function automatic bit dead_time_known(int value);
    if (value == RESET_DEAD_TIME) begin
      return 1'b1;
    end
    for (int i = 0; i < change_count; i++) begin
      if (change_old[i] == value || change_new[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One edge's access of SRAM i
  function automatic void order_access(int i, longint unsigned reads, longint unsigned writes);
    int    kind;
    int    word;
    string label;
    kind = access_kinds[i];
    if (reads + writes == 0 || kind == SRAM_SPINE || test_mbist_en !== 1'b0) begin
      return;
    end
    if (access_edge < reset_edge + (kind == SRAM_BUFFER ? 3 : 4)) begin
      return;
    end
    label = sram_label(access_names[i]);
    word  = int'(mle_sram_access_pkg::address[access_names[i]]);
    if (kind == SRAM_BUFFER) begin
      ordered_buffer++;
    end
    else begin
      ordered_table++;
    end
    if (reads + writes > 1) begin
      order_miss(label, $sformatf("%0d reads and %0d writes on one edge", reads, writes));
      return;
    end

    // Photon buffer: a fill writes from word 0 up, a pass reads from word 0 up
    if (kind == SRAM_BUFFER) begin
      if (writes == 1) begin
        if (word != 0 && word != fill_next[i]) begin
          order_miss(label, fill_next[i] < 0 ? $sformatf("write to word %0d, expected word 0", word)
                          : $sformatf("write to word %0d, expected word 0 or %0d", word, fill_next[i]));
        end
        fill_next[i]  = word + 1;
        fill_words[i] = word + 1;
      end
      else begin
        if (word != 0 && word != read_next[i]) begin
          order_miss(label, read_next[i] < 0 ? $sformatf("read of word %0d, expected word 0", word)
                          : $sformatf("read of word %0d, expected word 0 or %0d", word, read_next[i]));
        end
        else if (word >= fill_words[i]) begin
          order_miss(label, $sformatf("read of word %0d, beyond the %0d words of the last fill", word,
                                      fill_words[i]));
        end
        read_next[i] = word + 1;
      end
      return;
    end

    // Pulse tables: a write goes to one word of all eight copies
    if (writes == 1) begin
      table_writes++;
      if (table_write_word < 0) begin
        table_write_word = word;
      end
      else if (word != table_write_word) begin
        order_miss(label, $sformatf("table write to word %0d, while another copy is written at word %0d", word,
                                    table_write_word));
      end
    end
    else if (kind == SRAM_TABLE_A) begin
      table_read_a[access_lanes[i]] = word;
    end
    else begin
      table_read_b[access_lanes[i]] = word;
    end
  endfunction

  // A photon's two table reads lie the pixel's dead time apart
  function automatic void order_tables();
    if (table_writes != 0 && table_writes != 8) begin
      order_miss("pulse tables", $sformatf("a table write reached %0d of the eight copies", table_writes));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (table_read_a[lane] >= 0 && table_read_b[lane] >= 0
          && !dead_time_known(table_read_b[lane] - table_read_a[lane])) begin
        order_miss($sformatf("lane %0d pulse tables", lane),
                   $sformatf("table A read at word %0d and table B at word %0d, %0d apart, %s", table_read_a[lane],
                             table_read_b[lane], table_read_b[lane] - table_read_a[lane],
                             "which is no dead time of this run"));
      end
    end
  endfunction

  // Early sample: the access of this edge, then the counts
  function automatic void access_early();
    longint unsigned reads;
    longint unsigned writes;
    table_writes     = 0;
    table_write_word = -1;
    for (int lane = 0; lane < 4; lane++) begin
      table_read_a[lane] = -1;
      table_read_b[lane] = -1;
    end
    for (int i = 0; i < access_names.size(); i++) begin
      reads  = mle_sram_access_pkg::reads[access_names[i]];
      writes = mle_sram_access_pkg::writes[access_names[i]];
      order_access(i, reads - late_reads[i], writes - late_writes[i]);
      early_reads[i]  = reads;
      early_writes[i] = writes;
    end
    order_tables();
  endfunction

  // Late sample: no count may have moved since the early one
  function automatic void access_late();
    longint unsigned reads;
    longint unsigned writes;
    timed_edges++;
    for (int i = 0; i < access_names.size(); i++) begin
      reads  = mle_sram_access_pkg::reads[access_names[i]];
      writes = mle_sram_access_pkg::writes[access_names[i]];
      if (reads != early_reads[i] || writes != early_writes[i]) begin
        errors = errors + 1;
        $error("SRAM access off the core edge: %s made %0d reads and %0d writes between %0.3f ns and %0.3f ns, %s",
               sram_label(access_names[i]), reads - early_reads[i], writes - early_writes[i],
               access_edge_ns + core_period / 4.0, access_edge_ns + 3.0 * core_period / 4.0,
               $sformatf("after the rising edge of core_clk at %0.3f ns", access_edge_ns));
      end
      late_reads[i]  = reads;
      late_writes[i] = writes;
    end
  endfunction

  // Both checks must have judged every SRAM by its kind
  function automatic void access_summary();
    int buffers;
    int tables;
    buffers = 0;
    tables  = 0;
    foreach (access_kinds[i]) begin
      buffers += access_kinds[i] == SRAM_BUFFER ? 1 : 0;
      tables  += access_kinds[i] == SRAM_TABLE_A || access_kinds[i] == SRAM_TABLE_B ? 1 : 0;
    end
    if (reset_edge == NEVER || timed_edges == 0) begin
      fail("the SRAM access time check never started: core_rst_n was never low at a core edge");
    end
    else if (access_names.size() != 19 || buffers != 8 || tables != 8) begin
      fail($sformatf("the SRAM access checks found %0d SRAMs, %0d photon buffers and %0d pulse tables, %s",
                     access_names.size(), buffers, tables, "not 19, 8 and 8"));
    end
    note($sformatf("SRAM accesses: time judged on %0d edges, address order on %0d photon buffer and %0d %s",
                   timed_edges, ordered_buffer, ordered_table, "table accesses"));
  endfunction

  always @(posedge core_clk) begin
    access_edge++;
    access_edge_ns = $realtime;
    if (reset_edge == NEVER && core_rst_n === 1'b0) begin
      reset_edge = access_edge;
      access_list();
    end
    else if (reset_edge != NEVER) begin
      #(core_period / 4.0);
      access_early();
      #(core_period / 2.0);
      access_late();
    end
  end

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  // The macro models take +sram_fault_256x64 and +sram_fault_128x64, each
  // a decoder fault in every instance of that macro.
  function automatic logic [31:0] fault_mask();
    logic [31:0] mask;
    mask = '0;
    if ($test$plusargs("sram_fault_256x64")) begin
      mask = mask | 32'h0000_0007;
      for (int lane = 0; lane < 4; lane++) begin
        mask = mask | (32'h3 << (5 + 4 * lane));
      end
    end
    if ($test$plusargs("sram_fault_128x64")) begin
      for (int lane = 0; lane < 4; lane++) begin
        mask = mask | (32'h3 << (3 + 4 * lane));
      end
    end
    return mask;
  endfunction

  // test_mbist_fail must rise on the cycle set by the read that meets the
  // fault, counted back from the rise of test_mbist_done. Each model's
  // decoder fault (a write to the aggressor word also writes bit 17 of word
  // 5) is met first at word 5's read in March C-'s first descending element,
  // operation 5N + 2(N - 6) of the 10N operations of an N-word engine, and an
  // engine raises done or fail two cycles after its last or failing
  // operation. Done follows the lanes' 256-word engines, the last to end. The
  // lanes' engines start 4 cycles after the spine's (the lane reset passes
  // the spine's two lane-reset stages and the lane's own, and the enable the
  // lane's register), and a lane's flags reach the pins 2 cycles after the
  // spine's (the lane's status register and the spine's lane register). A
  // faulty spine engine therefore leads done by 10 * 256 - 1 - op + 6 cycles,
  // a faulty lane engine by 10 * 256 - 1 - op, and the first to fail sets the
  // lead. An engine that visits the words in another order meets the fault
  // on another cycle.
  function automatic int fault_op(int words);
    return 5 * words + 2 * (words - 6);
  endfunction

  function automatic void check_fail_lead(int done_cycle, int fail_cycle);
    int expected;
    expected = -1;
    if ($test$plusargs("sram_fault_256x64")) begin
      // the spine's burst banks and result queue, and the lanes' tables
      expected = 10 * 256 - 1 - fault_op(256) + 6;
    end
    if ($test$plusargs("sram_fault_128x64")) begin
      // the lanes' photon buffers
      if (10 * 256 - 1 - fault_op(128) > expected) begin
        expected = 10 * 256 - 1 - fault_op(128);
      end
    end
    if (fail_cycle < 0) begin
      fail("test_mbist_fail never rose during BIST with a fault");
    end else if (done_cycle - fail_cycle != expected) begin
      fail($sformatf("test_mbist_fail rose %0d cycles before test_mbist_done, expected %0d from the March C- order",
                     done_cycle - fail_cycle, expected));
    end
  endfunction

  // Power-up reset of a BIST run, both resets held for hold_ns once the
  // checks are armed
  task automatic mbist_reset_start(real hold_ns);
    if ($realtime != 0.0 || core_rst_n !== 1'b0) begin
      fail("a BIST run must start at time zero with core_rst_n low");
    end
    core_rst_n    = 1'b0;
    fabric_rst_n  = 1'b0;
    sram_edges_on = 1'b1;
    march_power_up();
    #10.0;
    checks_armed = 1'b1;
    #(hold_ns);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    march_release();
  endtask

  // Cycles from the release to test_mbist_done, and to the first cycle with
  // test_mbist_fail high
  task automatic mbist_wait_done(bit faulty, output int cycles, output int fail_cycle);
    cycles     = 0;
    fail_cycle = -1;
    while (!test_mbist_done && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
      if (test_mbist_fail === 1'b1 && fail_cycle < 0) begin
        fail_cycle = cycles;
        if (!faulty) begin
          bist_miss("test_mbist_fail high in a BIST without a fault");
        end
      end
    end
  endtask

  task automatic mbist_results(bit faulty, int cycles, int fail_cycle);
    $display("NOTE memory BIST done after %0d cycles, test_mbist_fail first high at cycle %0d", cycles,
             fail_cycle);
    if (!test_mbist_done) begin
      fail("test_mbist_done did not rise within 4000 cycles");
    end else if (cycles > 3000) begin
      fail($sformatf("memory BIST took %0d cycles, more than 3000", cycles));
    end
    march_check_counts("from the release to test_mbist_done");
    if (faulty) begin
      check_fail_lead(cycles, fail_cycle);
    end
    core_cycles(20);
    march_stop();
    if (test_mbist_fail != faulty) begin
      fail($sformatf("test_mbist_fail is %b after BIST, expected %b", test_mbist_fail, faulty));
    end
    if (ticket_beats_done[0] != 0) begin
      fail("a beat was taken during BIST");
    end
    expect_read(REG_MBIST_FAIL, 32'h7_FFFF, fault_mask(), "MBIST_FAIL");
    check_status(32'h18, faulty ? 32'h18 : 32'h08, "STATUS after BIST");
  endtask

  // test_mbist_en raised while both clocks are stopped, with an ingest beat
  // offered and taken on every edge before the stop and a result waiting on
  // m_axis. Neither stream may complete a handshake from the pin's change on
  // (interface specification, sections 2 and 5).
  localparam real PIN_SETTLE_NS = 12.0;

  task automatic mbist_with_clocks_stopped(int edge_case);
    int t;
    int taken;
    int seen;

    // Functional mode, the pin changed with both resets held
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #1.0;
    test_mbist_en = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    fabric_registers_reset();
    wait_core_ready("functional mode after BIST");

    // A result waiting, then a long pixel in ingest
    m_ready_percent = 0;
    write_run(1);
    t = new_ticket(edge_case, 8);
    ticket_free_check[t] = 1'b1;
    job_queue.push_back(t);
    while (!m_axis_tvalid) begin
      @(posedge core_clk);
    end
    t = new_ticket(edge_case, 1);
    ticket_free_check[t] = 1'b1;
    job_queue.push_back(t);
    wait_ticket_beats(t, 40);

    // Clocks stopped with the next beat offered
    stop_clocks();
    if (!(s_axis_tvalid && s_axis_tready && m_axis_tvalid)) begin
      fail($sformatf("BIST pin with clocks stopped: s_axis_tvalid %b, s_axis_tready %b, m_axis_tvalid %b %s",
                     s_axis_tvalid, s_axis_tready, m_axis_tvalid, "at the stop, expected all high"));
    end
    #(PIN_SETTLE_NS);

    // The stream checker counts a valid that falls before its handshake as
    // an error, and the pin drops the waiting result's valid here by design,
    // so m_axis is checked by this task alone from the pin's change on.
    result_checks_armed = 1'b0;
    test_mbist_en = 1'b1;
    #(DRIVE_SKEW);
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready still high %0.1f ns after test_mbist_en rose with both clocks stopped %s %s",
                     DRIVE_SKEW, "(interface specification, section 5:",
                     "no stream handshake while test_mbist_en is high)"));
    end
    if (m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid still high %0.1f ns after test_mbist_en rose with both clocks stopped",
                     DRIVE_SKEW));
    end
    #(PIN_SETTLE_NS - DRIVE_SKEW);

    // Clocks restarted: no beat taken, and the result not offered
    taken = ticket_beats_done[t];
    seen  = results_seen;
    m_ready_percent = 100;
    start_clocks();
    core_cycles(20);
    if (ticket_beats_done[t] != taken) begin
      fail($sformatf("%0d beats taken from the first core edge after the clocks restarted with test_mbist_en high",
                     ticket_beats_done[t] - taken));
    end
    if (results_seen != seen) begin
      fail($sformatf("%0d results taken with test_mbist_en high", results_seen - seen));
    end
  endtask

  task automatic run_mbist(bit faulty);
    int cycles;
    int fail_cycle;
    int edge_case;
    int resp;
    int waits;
    edge_case = load_case("edge");
    if (faulty && fault_mask() == '0) begin
      fail("mbist_fault needs +sram_fault_256x64 or +sram_fault_128x64");
    end
    if (!faulty && fault_mask() != '0) begin
      fail("mbist runs without an injected fault");
    end

    // BIST from reset, with a beat offered and results accepted
    test_mbist_en   = 1'b1;
    m_ready_percent = 100;
    mbist_reset_start(RESET_MIN_NS);
    send_pixel(edge_case, 8);
    fork
      mbist_wait_done(faulty, cycles, fail_cycle);
      begin
        fabric_cycles(100);
        write_entry(0, pulse_table[0], resp, waits);
        if (resp != RESP_ERROR) begin
          fail($sformatf("table write during BIST answered %s", resp_name(resp)));
        end
        expect_read(REG_TABLE_ADDR, 32'hFF, 32'h0, "TABLE_ADDR after a table write during BIST");
      end
    join
    mbist_results(faulty, cycles, fail_cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Run: memory BIST with resets
  // ---------------------------------------------------------------------------

  // Both resets are held 100 ns with BIST enabled. 1,900 cycles after the
  // release, when the 128-word engines have finished and the 256-word ones
  // are in their fifth element (past the models' decoder fault), core_rst_n
  // alone is held for the minimum length. The run must then start again from
  // w0, keeping no done or fail from before.
  localparam real MBIST_HOLD_NS  = 100.0;
  localparam int  MBIST_RESET_AT = 1900;

  task automatic run_mbist_reset();
    bit faulty;
    int cycles;
    int fail_cycle;
    int edge_case;
    int asserted;
    edge_case = load_case("edge");
    faulty    = fault_mask() != '0;

    // Power-up reset held with BIST enabled, then the run
    test_mbist_en   = 1'b1;
    m_ready_percent = 100;
    mbist_reset_start(MBIST_HOLD_NS);
    send_pixel(edge_case, 8);
    for (int i = 1; i <= MBIST_RESET_AT; i++) begin
      @(posedge core_clk);
      if (test_mbist_done !== 1'b0) begin
        bist_miss($sformatf("test_mbist_done high %0d cycles after the release", i));
        break;
      end
      if (!faulty && test_mbist_fail !== 1'b0) begin
        bist_miss("test_mbist_fail high in a BIST without a fault");
        break;
      end
    end
    if (faulty && test_mbist_fail !== 1'b1) begin
      bist_miss($sformatf("test_mbist_fail still low %0d cycles into a BIST with a fault", MBIST_RESET_AT));
    end

    // Core reset in the run. Done and fail are spine registers, so they are
    // low from the second edge of the reset on.
    #(DRIVE_SKEW);
    core_rst_n = 1'b0;
    march_hold();
    asserted = core_cycle;
    for (int i = 1; i <= to_cycles(RESET_MIN_NS); i++) begin
      @(posedge core_clk);
      if (i >= 2 && (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)) begin
        bist_miss($sformatf("test_mbist_done %b and test_mbist_fail %b while core_rst_n is held",
                            test_mbist_done, test_mbist_fail));
        break;
      end
    end
    #(DRIVE_SKEW);
    core_rst_n = 1'b1;
    march_release();
    note($sformatf("core_rst_n held from cycle %0d to cycle %0d", asserted, core_cycle));

    // The run from w0
    mbist_wait_done(faulty, cycles, fail_cycle);
    mbist_results(faulty, cycles, fail_cycle);

    // Functional mode again, with pixels that need no table
    test_mbist_en = 1'b0;
    reset_both_at_start();
    wait_core_ready("after BIST");
    write_run(1);
    send_pixel(edge_case, 3);
    send_pixel(edge_case, 8);
    wait_results(5000.0, "empty pixels after BIST");
    mbist_with_clocks_stopped(edge_case);
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset alone
  // ---------------------------------------------------------------------------

  // The pixels are sent again from the first, and the first beat is offered
  // before the release, so it stands in the first cycle after it. A reset
  // long enough for the status snapshot also checks CORE_RESET and a table
  // write.
  task automatic core_reset_in_traffic(int dead20, real phase_ns, real hold_ns, string what);
    int resp;
    int waits;
    fork
      core_reset_pulse(phase_ns, hold_ns);
      begin
        @(negedge core_rst_n);
        while (job_queue.size() > 0) begin
          ticket_state[job_queue.pop_front()] = TICKET_LOST;
        end
        send_case(dead20, 0, case_pixels[dead20]);
        if (hold_ns > 200.0) begin
          fabric_cycles(44);
          expect_read(REG_STATUS, 32'h1, 32'h1, {what, ": STATUS.CORE_RESET in reset"});
          write_entry(0, pulse_table[0], resp, waits);
          if (resp != RESP_ERROR) begin
            fail($sformatf("%s: table write in core reset answered %s", what, resp_name(resp)));
          end
          note($sformatf("%s: table write answered after %0d wait cycles", what, waits));
        end
        wait (core_rst_n);
        expect_read(REG_DEAD_TIME, 32'hFF, 32'd20, {what, ": DEAD_TIME after core reset"});
      end
    join
  endtask

  task automatic run_core_reset();
    int dead20;
    int workload;
    int t;
    workload = load_case("workload");
    dead20   = load_case("deadtime20");
    start_design();
    load_table();
    write_dead_time(20);
    write_run(1);
    wait_core_ready("core reset");

    // In ingest, at minimum length, just after an edge
    send_case(dead20, 0, case_pixels[dead20]);
    t = ticket_count - 6;
    wait_ticket_beats(t, 30);
    if (ticket_state[t] != TICKET_SENDING) begin
      fail("core reset: pixel 2 was not in ingest");
    end
    core_reset_in_traffic(dead20, 0.02, RESET_MIN_NS, "reset in ingest");

    // With every lane busy, mid-cycle
    core_cycles(1300);
    core_reset_in_traffic(dead20, 0.55, RESET_MIN_NS, "reset in processing");

    // With results waiting on a stalled stream, just before an edge
    m_ready_percent = 0;
    while (!m_axis_tvalid) begin
      @(posedge core_clk);
    end
    core_cycles(50);
    core_reset_in_traffic(dead20, 0.98, RESET_MIN_NS, "reset with results waiting");
    m_ready_percent = 100;

    // Longer, and the rest to the end
    core_cycles(700);
    core_reset_in_traffic(dead20, 0.3, 10.0 * RESET_MIN_NS, "longer reset");
    wait_results(20000.0, "core reset");
    if (results_seen < case_pixels[dead20]) begin
      fail($sformatf("core reset: %0d results, expected at least %0d", results_seen, case_pixels[dead20]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: fabric reset alone
  // ---------------------------------------------------------------------------

  task automatic run_fabric_reset();
    int  dead20;
    int  workload;
    int  probe;
    int  t;
    real release_ns;
    int  started;
    int  resp;
    int  waits;
    workload = load_case("workload");
    dead20   = load_case("deadtime20");
    probe    = load_case("probe");
    race_load();
    start_design();
    load_table();
    write_dead_time(20);
    write_run(1);
    wait_core_ready("fabric reset");

    // Mid-pixel, at minimum length, with a write during the reset
    send_case(dead20, 0, case_pixels[dead20]);
    t = ticket_count - 6;
    wait_ticket_beats(t, 20);
    fork
      fabric_reset_pulse(0, 0.4, 16, 8'h5A, "fabric reset in ingest");
      begin
        fabric_cycles(3);
        ahb_write(REG_DEAD_TIME, 32'd33, resp);
      end
    join
    release_ns = $realtime;
    expect_read(REG_DEAD_TIME, 32'hFF, 32'd40, "DEAD_TIME after fabric reset");
    expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL after fabric reset");

    // The core finishes the pixel in progress and stops
    core_cycles(1500);
    started = 0;
    for (int i = 0; i < ticket_count; i++) begin
      if (ticket_state[i] != TICKET_QUEUED) begin
        started++;
        if (ticket_first_ns[i] > release_ns + SETTLE_NS) begin
          fail($sformatf("pixel %0d started %0.0f ns after fabric reset with RUN reset", i,
                         ticket_first_ns[i] - release_ns));
        end
        if (ticket_state[i] == TICKET_SENDING) begin
          fail($sformatf("pixel %0d was not taken to its last beat", i));
        end
      end
    end
    if (started == 0 || started == ticket_count) begin
      fail($sformatf("fabric reset: %0d of %0d pixels started before the reset took effect", started,
                     ticket_count));
    end

    // From the next pixel on the reset values
    write_run(1);
    core_cycles(600);

    // At minimum length with a table write waiting in its data phase
    fork
      fabric_reset_pulse(5, 1.9, 16, 8'hA7, "fabric reset with a table write waiting");
      begin
        write_entry(0, pulse_table[0], resp, waits);
        if (resp != RESP_ABANDONED) begin
          note($sformatf("table write before fabric reset answered %s", resp_name(resp)));
        end
      end
    join
    expect_read(REG_CTRL, 32'h1, 32'h0, "CTRL after the second fabric reset");
    core_cycles(200);
    write_run(1);

    // A configuration write meeting a fabric reset, with no pixel starting
    wait_results(20000.0, "fabric reset");
    stream_pause = 1'b1;
    write_dead_time(20);
    fabric_reset_pulse(0, 0.9, 16, 8'h11, "fabric reset after a configuration write");
    expect_read(REG_DEAD_TIME, 32'hFF, 32'd40, "DEAD_TIME after the third fabric reset");
    fabric_cycles(40);
    write_run(1);
    send_case(workload, 4, 2);
    core_cycles(100);
    stream_pause = 1'b0;
    wait_results(10000.0, "pixels after the third fabric reset");

    // RUN cleared by a fabric reset against pixel starts, then fabric
    // resets across table writes, both with the random pulse table
    race_sweep(1'b1);
    table_write_resets(probe);
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset across a table write
  // ---------------------------------------------------------------------------

  // Entry 9 of the random pulse table is written with its own value, and a
  // 40 ns fabric reset starts in the TABLE_DATA_HI data phase, at 25 ps
  // steps over its first four fabric cycles, which hold the request's
  // crossing of the core's four-stage synchronizer when it leaves at the
  // second edge. Each trial first moves the fabric edges 100 ps further
  // from the core edges. Entry 9 may or may not be written, and no entry
  // may change (interface specification, section 5, and integration notes,
  // section 8), which the probe pixel shows: its result changes when any
  // one entry is cleared.
  localparam int  TABLE_RESET_CYCLES = 4;
  localparam real TABLE_RESET_STEP   = 0.025;
  localparam int  TABLE_RESET_ENTRY  = 9;

  // The probe pixel against the table as loaded
  task automatic table_probe(int probe, string what);
    int t;
    write_run(1);
    wait_core_ready(what);
    t = new_ticket(probe, 0);
    ticket_free_check[t] = 1'b1;
    job_queue.push_back(t);
    wait_ticket_result(t, 5000.0);
    write_run(0);
    if (ticket_state[t] == TICKET_DONE
        && !same_result(ticket_result[t], pixel_result[global_pixel(probe, 0)])) begin
      fail($sformatf("%s: the probe pixel gave %s, the table as loaded gives %s: an entry changed %s %s", what,
                     result_fields(ticket_result[t]),
                     result_fields(own_fields(pixel_result[global_pixel(probe, 0)], t, ticket_result[t])),
                     "(interface specification, section 5: a fabric reset abandons a table write,",
                     "and the tables keep their contents)"));
    end
  endtask

  task automatic table_write_resets(int probe);
    int  trials;
    int  okay;
    int  rejected;
    int  abandoned;
    real offset;
    table_probe(probe, "probe before the fabric resets across table writes");
    trials    = int'(real'(TABLE_RESET_CYCLES) * fabric_period / TABLE_RESET_STEP);
    okay      = 0;
    rejected  = 0;
    abandoned = 0;
    for (int i = 0; i < trials; i++) begin
      offset = real'(i) * TABLE_RESET_STEP;
      fabric_phase_to(0.05 + 0.1 * real'(i % 10));
      ahb_lock();
      ahb_add(REG_TABLE_ADDR, 1'b1, 32'(TABLE_RESET_ENTRY), 3'b010);
      ahb_add(REG_TABLE_DATA_LO, 1'b1, pulse_table[TABLE_RESET_ENTRY][31:0], 3'b010);
      ahb_add(REG_TABLE_DATA_HI, 1'b1, {1'b0, pulse_table[TABLE_RESET_ENTRY][62:32]}, 3'b010);
      fork
        ahb_run();
        begin
          // The data phase of the third transfer starts at the fourth edge
          fabric_cycles(4);
          #(offset);
          fabric_rst_n = 1'b0;
          #(RESET_MIN_NS);
          fabric_rst_n = 1'b1;
          fabric_registers_reset();
        end
      join
      case (ahb_list_resp[2])
        RESP_OKAY:  okay++;
        RESP_ERROR: rejected++;
        default:    abandoned++;
      endcase
      ahb_unlock();
      wait_core_ready($sformatf("fabric reset %0.3f ns into a table write", offset));
    end
    note($sformatf("fabric resets across table writes: %0d trials, %0d OKAY, %0d ERROR, %0d ended by the reset",
                   trials, okay, rejected, abandoned));
    table_probe(probe, $sformatf("probe after %0d fabric resets across table writes", trials));
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets from a random start and in a table-write handshake
  // ---------------------------------------------------------------------------

  task automatic garbage_inputs(int cycles);
    garbage_mode = 1'b1;
    repeat (cycles) begin
      @(posedge core_clk);
      #(DRIVE_SKEW);
      s_axis_tvalid  <= random32() % 2;
      s_axis_tdata   <= {random32(), random32()};
      s_axis_tkeep   <= random32();
      s_axis_tlast   <= random_below(8) == 0;
      ahb_hsel       <= random32() % 2;
      ahb_htrans     <= random32();
      ahb_haddr      <= 12'((random32() % 12) << 2);
      ahb_hwrite     <= random32() % 2;
      ahb_hsize      <= random_below(4) == 0 ? 3'(random32()) : 3'b010;
      ahb_hwdata     <= random32();
      garbage_hready <= random_below(4) != 0;
    end
  endtask

  task automatic end_garbage();
    s_axis_tvalid <= 1'b0;
    ahb_hsel      <= 1'b0;
    ahb_htrans    <= 2'b00;
    ahb_hwrite    <= 1'b0;
    ahb_hsize     <= 3'b010;
    garbage_mode  <= 1'b0;
  endtask

  // Both resets at minimum length, released together or in either order
  task automatic reset_both(real phase_ns, real core_extra_ns, real fabric_extra_ns);
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    checks_armed = 1'b1;
    end_garbage();
    fork
      begin
        #(RESET_MIN_NS + core_extra_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(RESET_MIN_NS + fabric_extra_ns);
        fabric_rst_n = 1'b1;
        fabric_registers_reset();
      end
    join
  endtask

  task automatic check_reset_values(string what);
    expect_read(REG_CTRL, 32'h1, 32'h0, {what, ": CTRL"});
    expect_read(REG_DEAD_TIME, 32'hFF, 32'd40, {what, ": DEAD_TIME"});
    expect_read(REG_STEP_LIMIT, 32'hFFF, 32'd2048, {what, ": STEP_LIMIT"});
    expect_read(REG_TABLE_ADDR, 32'hFF, 32'h0, {what, ": TABLE_ADDR"});
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID"});
  endtask

  // A reset at each cycle of the crossing of one table entry. The entry
  // holds garbage before, so the probe pixel shows whether it was written.
  task automatic crossing_trial(bit core_side, int offset);
    int          resp;
    int          waits;
    logic [63:0] word;
    bit          ok;
    string       what;
    what = $sformatf("%s reset at %0d of the table-write handshake", core_side ? "core" : "fabric", offset);
    write_entry(probe_entry, GARBAGE_ENTRY, resp, waits);
    if (resp != RESP_OKAY) begin
      fail($sformatf("%s: garbage entry answered %s", what, resp_name(resp)));
    end
    ahb_lock();
    ahb_add(REG_TABLE_ADDR, 1'b1, 32'(probe_entry), 3'b010);
    ahb_add(REG_TABLE_DATA_LO, 1'b1, pulse_table[probe_entry][31:0], 3'b010);
    ahb_add(REG_TABLE_DATA_HI, 1'b1, {1'b0, pulse_table[probe_entry][62:32]}, 3'b010);
    fork
      ahb_run();
      begin
        fabric_cycles(2);
        if (core_side) begin
          #(real'(offset) * core_period + 0.3);
          core_rst_n = 1'b0;
          #(RESET_MIN_NS);
          core_rst_n = 1'b1;
        end else begin
          fabric_cycles(offset);
          #0.6;
          fabric_rst_n = 1'b0;
          #(RESET_MIN_NS);
          fabric_rst_n = 1'b1;
          fabric_registers_reset();
        end
      end
    join
    resp = ahb_list_resp[2];
    ahb_unlock();
    wait_core_ready(what);
    write_run(1);
    probe_pixel(word, ok);
    write_run(0);
    if (!ok) begin
      return;
    end
    if (same_result(word, pixel_result[global_pixel(probe_case, probe_index)])) begin
      if (resp == RESP_ERROR) begin
        fail($sformatf("%s: ERROR, but the entry was written", what));
      end
    end else if (same_result(word, probe_garbage_result)) begin
      if (resp == RESP_OKAY) begin
        fail($sformatf("%s: OKAY, but the entry was not written", what));
      end
    end else begin
      fail($sformatf("%s: probe pixel gave %s, neither the written nor the garbage result", what,
                     result_fields(word)));
    end
    if (!core_side && resp != RESP_ABANDONED) begin
      note($sformatf("%s: the master saw %s", what, resp_name(resp)));
    end
  endtask

  task automatic run_reset_random();
    int          short_case;
    int          seed;
    int          resp;
    int          waits;
    int          span_core;
    int          span_fabric;
    short_case = load_case("short");
    seed       = 7;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);

    // Random input activity from time zero, then both resets together
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    m_ready_percent = 50;
    garbage_inputs(200 + random_below(200));
    reset_both(real'(random_below(1000)) / 1000.0, 0.0, 0.0);
    m_ready_percent = 100;
    check_reset_values("after both resets from a random start");
    wait_core_ready("after both resets from a random start");
    core_cycles(200);
    if (results_seen != 0) begin
      fail($sformatf("%0d results after both resets with no pixel sent", results_seen));
    end

    // Both resets in traffic, released in either order
    load_table();
    write_run(1);
    send_case(short_case, 0, 8);
    core_cycles(300 + random_below(300));
    reset_both(real'(random_below(1000)) / 1000.0, 0.0, 7.5);
    check_reset_values("after both resets, core released first");
    wait_core_ready("after both resets, core released first");
    write_run(1);
    send_case(short_case, 8, 8);
    core_cycles(200 + random_below(200));
    reset_both(real'(random_below(1000)) / 1000.0, 5.0, 0.0);
    check_reset_values("after both resets, fabric released first");
    wait_core_ready("after both resets, fabric released first");
    write_run(1);
    send_case(short_case, 0, 4);
    wait_results(10000.0, "short pixels after both resets");
    write_run(0);

    // Length of an undisturbed table-write handshake
    calibrate_probe(short_case);
    write_entry(probe_entry, pulse_table[probe_entry], resp, waits);
    span_fabric = waits + 3;
    span_core   = to_cycles(real'(span_fabric) * fabric_period) + 2;
    note($sformatf("table write handshake: %0d wait cycles", waits));

    // A reset in each cycle of it
    for (int offset = 0; offset < span_core; offset++) begin
      crossing_trial(1'b1, offset);
    end
    for (int offset = 0; offset < span_fabric; offset++) begin
      crossing_trial(1'b0, offset);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: pile-up, open sky and histogram extremes
  // ---------------------------------------------------------------------------

  task automatic run_pileup();
    int pileup5;
    int pileup10;
    int sky;
    int extreme;
    int flags;
    int first;
    int last;
    pileup5  = load_case("pileup5");
    pileup10 = load_case("pileup10");
    sky      = load_case("sky");
    extreme  = load_case("extreme");
    flags    = load_case("flags");
    start_design();
    load_table();
    write_run(1);
    wait_core_ready("pileup");
    send_case(pileup5, 0, case_pixels[pileup5]);
    send_case(pileup10, 0, case_pixels[pileup10]);
    first = ticket_count;
    send_case(sky, 0, case_pixels[sky]);
    last = ticket_count;
    send_case(extreme, 0, case_pixels[extreme]);
    send_case(flags, 0, case_pixels[flags]);
    wait_results(80000.0, "pileup, sky and extreme");
    for (int t = first; t < last; t++) begin
      if (ticket_state[t] == TICKET_DONE && !ticket_result[t][48]) begin
        fail($sformatf("sky pixel %0d ended without LOW_SIGNAL: %s", ticket_index[t],
                       result_fields(ticket_result[t])));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // RUN cleared against pixel starts
  // ---------------------------------------------------------------------------

  // One-beat pixels are offered back to back, a first beat every 9 core
  // cycles, while the core's copy goes from RUN set under D 249 and step limit
  // 63 to RUN clear. Either STEP_LIMIT = 5, CTRL = 0 and DEAD_TIME = 19 are
  // written back to back, so that (RUN 0, D 19, step limit 5) follows
  // (RUN 1, D 249, step limit 5) in one update, or a fabric reset sends
  // (RUN 0, D 40, step limit 2048). Each trial starts the pixels one core
  // cycle later against the writes or the reset, over the 9 cycles of the
  // pixel period, and each set of 9 trials moves the fabric edges 100 ps
  // further from the core edges. Every pixel taken must carry a copy with
  // RUN set (interface specification, section 4.1), which its result word
  // shows under the random pulse table.
  localparam int RACE_OFFSETS = 9;
  localparam int RACE_PHASES  = 10;
  localparam int RACE_BURST   = 8;
  localparam int RACE_LEFT    = 4;

  localparam string RACE_RULE = {"a beat was taken after RUN was cleared in the core copy ",
                                 "(interface specification, section 4.1)"};

  int    race_set;
  int    race_step5;
  int    race_cleared;
  int    race_reset;
  int    race_next = 0;
  int    race_tickets [$];
  string race_what     [MAX_TICKETS];
  real   race_clear_ns [MAX_TICKETS];

  task automatic race_load();
    race_set     = load_case("race");
    race_step5   = load_case("race_step5");
    race_cleared = load_case("race_cleared");
    race_reset   = load_case("race_reset");
  endtask

  // RUN set under D 249 and step limit 63, written as one list
  task automatic race_start(string what);
    real start;
    start = $realtime;
    ahb_lock();
    ahb_add(REG_STEP_LIMIT, 1'b1, 32'd63, 3'b010);
    ahb_add(REG_DEAD_TIME, 1'b1, 32'd249, 3'b010);
    ahb_add(REG_CTRL, 1'b1, 32'd1, 3'b010);
    ahb_run();
    for (int i = 0; i < 3; i++) begin
      if (ahb_list_resp[i] != RESP_OKAY) begin
        fail($sformatf("%s: configuration write %0d answered %s", what, i, resp_name(ahb_list_resp[i])));
      end
    end
    ahb_unlock();
    record_change(start, $realtime, register_dead_time, 249);
    register_run        = 1;
    register_dead_time  = 249;
    register_step_limit = 63;
    wait_core_ready(what);
  endtask

  // STEP_LIMIT = 5, CTRL = 0 and DEAD_TIME = 19 back to back
  task automatic race_clear(string what);
    real start;
    start = $realtime;
    ahb_lock();
    ahb_add(REG_STEP_LIMIT, 1'b1, 32'd5, 3'b010);
    ahb_add(REG_CTRL, 1'b1, 32'd0, 3'b010);
    ahb_add(REG_DEAD_TIME, 1'b1, 32'd19, 3'b010);
    ahb_run();
    for (int i = 0; i < 3; i++) begin
      if (ahb_list_resp[i] != RESP_OKAY) begin
        fail($sformatf("%s: configuration write %0d answered %s", what, i, resp_name(ahb_list_resp[i])));
      end
    end
    ahb_unlock();
    record_change(start, $realtime, register_dead_time, 19);
    register_run        = 0;
    register_dead_time  = 19;
    register_step_limit = 5;
  endtask

  // The result of one pixel of the trial against the configurations that
  // had RUN set
  function automatic void race_judge(int t, bit by_reset, real clear_ns, string what);
    logic [63:0] word;
    int          index;
    index = ticket_index[t];
    word  = ticket_result[t];
    if (word[27:20] != 8'(ticket_sequence[t])) begin
      fail($sformatf("%s: race pixel %0d: expected sequence %0d, got %0d", what, index, ticket_sequence[t],
                     word[27:20]));
    end
    if (same_result(word, pixel_result[global_pixel(race_set, index)])
        || (!by_reset && same_result(word, pixel_result[global_pixel(race_step5, index)]))) begin
      return;
    end
    if (same_result(word, pixel_result[global_pixel(race_cleared, index)])) begin
      fail($sformatf("%s: race pixel %0d, first beat taken %0.1f ns after the writes began, %s %s", what, index,
                     ticket_first_ns[t] - clear_ns, "carries D 19 and step limit 5 from a copy with RUN clear:",
                     RACE_RULE));
    end else if (same_result(word, pixel_result[global_pixel(race_reset, index)])) begin
      fail($sformatf("%s: race pixel %0d, first beat taken %0.1f ns after the fabric reset began, %s %s", what,
                     index, ticket_first_ns[t] - clear_ns,
                     "carries D 40 and step limit 2048 from the reset's copy with RUN clear:", RACE_RULE));
    end else begin
      fail($sformatf("%s: race pixel %0d gave %s, which no configuration of the trial gives", what, index,
                     result_fields(word)));
    end
  endfunction

  task automatic race_trial(bit by_reset, int offset, real phase_ns);
    string what;
    string cause;
    int    tickets [$];
    int    t;
    int    taken;
    real   clear_ns;
    cause = by_reset ? "a fabric reset" : "writes";
    what  = $sformatf("RUN cleared by %s, pixels %0d cycles on, fabric edges %0.2f ns after core edges", cause,
                      offset, phase_ns);
    race_start(what);

    // Lanes with room for the pixels, so that ingest is held by nothing
    // but the pixel gap
    while (expect_queue.size() > RACE_LEFT) begin
      @(posedge core_clk);
    end
    fabric_phase_to(phase_ns);

    // The writes follow 4 fabric cycles after the aligned edge, and the
    // fabric reset's configuration about 13 ns after its release, so each
    // lands inside the pixels' 72 cycles.
    fork
      begin
        core_cycles((by_reset ? 40 : 0) + offset);
        for (int i = 0; i < RACE_BURST; i++) begin
          t = new_ticket(race_set, race_next);
          race_next = (race_next + 1) % case_pixels[race_set];
          ticket_free_check[t] = 1'b1;
          tickets.push_back(t);
          job_queue.push_back(t);
        end
      end
      begin
        if (by_reset) begin
          #(DRIVE_SKEW);
          clear_ns     = $realtime;
          fabric_rst_n = 1'b0;
          #(RESET_MIN_NS);
          fabric_rst_n = 1'b1;
          fabric_registers_reset();
        end else begin
          fabric_cycles(4);
          clear_ns = $realtime;
          race_clear(what);
        end
      end
    join
    core_cycles(40);

    // Pixels not yet offered are dropped. The one offered stays offered and
    // is taken when the next trial sets RUN.
    job_queue.delete();
    taken = 0;
    foreach (tickets[i]) begin
      race_tickets.push_back(tickets[i]);
      race_what[tickets[i]]     = what;
      race_clear_ns[tickets[i]] = clear_ns;
      taken += ticket_state[tickets[i]] != TICKET_QUEUED ? 1 : 0;
    end
    if (taken == 0 || taken == RACE_BURST) begin
      fail($sformatf("%s: %0d of %0d pixels taken, so RUN did not clear inside the pixels", what, taken,
                     RACE_BURST));
    end
  endtask

  // Every offset at every phase, with the random pulse table, then every
  // result judged
  task automatic race_sweep(bit by_reset);
    write_run(0);
    wait_results(5000.0, "before the RUN-clear race");
    load_pulse_table("pulse_table_random.hex");
    load_table();
    race_tickets.delete();
    for (int phase = 0; phase < RACE_PHASES; phase++) begin
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        race_trial(by_reset, offset, 0.05 + 0.1 * real'(phase));
      end
    end
    for (int i = 0; i < 5000 && expect_queue.size() > 0; i++) begin
      @(posedge core_clk);
    end
    if (expect_queue.size() > 0) begin
      fail($sformatf("RUN-clear race: %0d results outstanding 5000 cycles after the last trial",
                     expect_queue.size()));
    end
    foreach (race_tickets[i]) begin
      if (ticket_state[race_tickets[i]] == TICKET_DONE) begin
        race_judge(race_tickets[i], by_reset, race_clear_ns[race_tickets[i]], race_what[race_tickets[i]]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: configuration writes in mid-pixel
  // ---------------------------------------------------------------------------

  task automatic config_mid_pixel(int t, int value);
    wait_ticket_beats(t, 10);
    write_dead_time(value);
    if (ticket_state[t] != TICKET_SENDING) begin
      fail($sformatf("configuration write meant for mid-pixel ended after pixel %0d", t));
    end
  endtask

  task automatic run_config();
    int  workload;
    int  dead20;
    int  first;
    real stop_ns;
    workload = load_case("workload");
    dead20   = load_case("deadtime20");
    race_load();
    start_design();
    load_table();
    write_run(1);
    wait_core_ready("config");

    // Dead time changed in mid-pixel, twice
    first = ticket_count;
    send_case(workload, 0, 8);
    config_mid_pixel(first + 1, 20);
    config_mid_pixel(first + 4, 40);

    // RUN cleared in mid-pixel: that pixel ends, the next waits
    wait_ticket_beats(first + 6, 10);
    write_run(0);
    stop_ns = $realtime;
    core_cycles(800);
    if (ticket_state[first + 6] != TICKET_SENT && ticket_state[first + 6] != TICKET_DONE) begin
      fail("the pixel in progress when RUN was cleared was not taken to its last beat");
    end
    if (ticket_state[first + 7] != TICKET_QUEUED) begin
      fail($sformatf("a pixel started %0.0f ns after RUN was cleared", ticket_first_ns[first + 7] - stop_ns));
    end
    write_dead_time(20);
    write_run(1);
    wait_results(20000.0, "config");
    for (int t = first; t < ticket_count; t++) begin
      if (ticket_either[t]) begin
        fail($sformatf("pixel %0d started inside the settling window of a configuration write", t));
      end
    end
    check_status(32'h2, 32'h0, "STATUS.CFG_PENDING after configuration writes");

    // RUN cleared by back-to-back writes against pixel starts
    race_sweep(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    for (int l = 0; l < 4; l++) begin
      lane_results[l] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    load_pulse_table();
    $display("NOTE run %s, MUL_WIDTH %0d, core_clk %0.3f ns", test_name, WIDTH, core_period);
    case (test_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "quarter":      run_quarter();
      "edge":         run_edge();
      "tables":       run_tables();
      "mbist":        run_mbist(1'b0);
      "mbist_fault":  run_mbist(1'b1);
      "mbist_reset":  run_mbist_reset();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "reset_random": run_reset_random();
      "pileup":       run_pileup();
      "config":       run_config();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule

// =============================================================================
// reset_x_tb.sv  Control outputs known after reset from an unknown start
// =============================================================================

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RESET_LENGTH = 40.0ns;
  localparam realtime RUN_LENGTH   = 3000.0ns;
  localparam int      REPORTED     = 10;

  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mbist_done;
  logic        test_mbist_fail;
  logic        checking     = 1'b0;
  int          misses       = 0;

  // Clocks at their functional periods, the fabric clock offset from the core
  always #0.5ns core_clk = ~core_clk;

  initial begin
    #0.3ns;
    forever #1.25ns fabric_clk = ~fabric_clk;
  end

  // Every input idle, the result stream ready
  mle_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .s_axis_tdata    (64'd0),
    .s_axis_tkeep    (8'd0),
    .s_axis_tlast    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (),
    .ahb_hresp       (ahb_hresp),
    .test_scan_en    (1'b0),
    .test_mbist_en   (1'b0),
    .test_scan_in    (40'd0),
    .test_scan_out   (),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------

  // Lane ports are read through the hierarchy, so this bench is not a
  // sign-off bench.
  localparam int TOP_SIGNALS  = 5;
  localparam int LANE_SIGNALS = 8;
  localparam int CORE_SIGNALS = TOP_SIGNALS + 4 * LANE_SIGNALS;
  localparam int AHB_SIGNALS  = 2;

  logic [CORE_SIGNALS-1:0] core_signals;
  logic [AHB_SIGNALS-1:0]  ahb_signals;
  string                   core_names   [CORE_SIGNALS];
  string                   ahb_names    [AHB_SIGNALS];
  realtime                 core_unknown [CORE_SIGNALS];
  realtime                 ahb_unknown  [AHB_SIGNALS];

  assign core_signals[TOP_SIGNALS-1:0] = {test_mbist_fail, test_mbist_done, m_axis_tlast,
                                          m_axis_tvalid, s_axis_tready};

  assign core_signals[TOP_SIGNALS + 0 * LANE_SIGNALS +: LANE_SIGNALS] =
    {dut.u_lane0.stat_mbist_fail, dut.u_lane0.stat_mbist_done, dut.u_lane0.stat_busy,
     dut.u_lane0.stat_buf_release, dut.u_lane0.res_valid};
  assign core_signals[TOP_SIGNALS + 1 * LANE_SIGNALS +: LANE_SIGNALS] =
    {dut.u_lane1.stat_mbist_fail, dut.u_lane1.stat_mbist_done, dut.u_lane1.stat_busy,
     dut.u_lane1.stat_buf_release, dut.u_lane1.res_valid};
  assign core_signals[TOP_SIGNALS + 2 * LANE_SIGNALS +: LANE_SIGNALS] =
    {dut.u_lane2.stat_mbist_fail, dut.u_lane2.stat_mbist_done, dut.u_lane2.stat_busy,
     dut.u_lane2.stat_buf_release, dut.u_lane2.res_valid};
  assign core_signals[TOP_SIGNALS + 3 * LANE_SIGNALS +: LANE_SIGNALS] =
    {dut.u_lane3.stat_mbist_fail, dut.u_lane3.stat_mbist_done, dut.u_lane3.stat_busy,
     dut.u_lane3.stat_buf_release, dut.u_lane3.res_valid};

  assign ahb_signals = {ahb_hresp, ahb_hreadyout};

  initial begin
    core_names[0] = "s_axis_tready";
    core_names[1] = "m_axis_tvalid";
    core_names[2] = "m_axis_tlast";
    core_names[3] = "test_mbist_done";
    core_names[4] = "test_mbist_fail";
    for (int lane = 0; lane < 4; lane++) begin
      core_names[TOP_SIGNALS + LANE_SIGNALS * lane + 0] = $sformatf("u_lane%0d.res_valid", lane);
      core_names[TOP_SIGNALS + LANE_SIGNALS * lane + 1] = $sformatf("u_lane%0d.stat_buf_release", lane);
      core_names[TOP_SIGNALS + LANE_SIGNALS * lane + 2] = $sformatf("u_lane%0d.stat_busy", lane);
      core_names[TOP_SIGNALS + LANE_SIGNALS * lane + 3] = $sformatf("u_lane%0d.stat_mbist_done", lane);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        core_names[TOP_SIGNALS + LANE_SIGNALS * lane + 4 + bit_index] =
          $sformatf("u_lane%0d.stat_mbist_fail[%0d]", lane, bit_index);
      end
    end
    ahb_names[0] = "ahb_hreadyout";
    ahb_names[1] = "ahb_hresp";
    foreach (core_unknown[index]) begin
      core_unknown[index] = -1.0ns;
    end
    foreach (ahb_unknown[index]) begin
      ahb_unknown[index] = -1.0ns;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // miss(TEXT): count it, print the first few
  task automatic miss(input string text);
    misses++;
    if (misses <= REPORTED) begin
      $display("MISS  %s", text);
    end
  endtask

  // known(NAME, LAST): the last edge at which an output was unknown
  function automatic string known(input string name, input realtime last);
    if (last < 0.0ns) begin
      return $sformatf("%s never unknown", name);
    end
    return $sformatf("%s last unknown at %0.1f ns", name, last);
  endfunction

  // Every output is sampled between edges, in reset too for the record, and
  // must be known from the release on.
  always @(negedge core_clk) begin
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      if ($isunknown(core_signals[index])) begin
        core_unknown[index] = $realtime;
        if (checking) begin
          miss($sformatf("%s unknown at %0.1f ns", core_names[index], $realtime));
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    for (int index = 0; index < AHB_SIGNALS; index++) begin
      if ($isunknown(ahb_signals[index])) begin
        ahb_unknown[index] = $realtime;
        if (checking) begin
          miss($sformatf("%s unknown at %0.1f ns", ahb_names[index], $realtime));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both resets are held for the minimum length from time 0 and released off
  // the clock edges.
  initial begin
    #(RESET_LENGTH + 0.2ns);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    checking     = 1'b1;
    $display("INFO  resets released at %0.1f ns", $realtime);
    #(RUN_LENGTH);
    checking = 1'b0;

    // Verdict
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      $display("INFO  %s", known(core_names[index], core_unknown[index]));
    end
    for (int index = 0; index < AHB_SIGNALS; index++) begin
      $display("INFO  %s", known(ahb_names[index], ahb_unknown[index]));
    end
    if (misses == 0) begin
      $display("PASS  %0d outputs known at every edge for %0.1f ns from the release",
               CORE_SIGNALS + AHB_SIGNALS, RUN_LENGTH);
    end
    else begin
      $display("FAIL  %0d misses", misses);
      $error("reset check: %0d misses", misses);
    end
    $finish;
  end

endmodule

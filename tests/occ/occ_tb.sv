// Shift and capture rounds at the pins with both clock controllers observed.
`timescale 1ns/1ps
module occ_tb;

  localparam int FUNC    = 0;
  localparam int SHIFT   = 1;
  localparam int CAPTURE = 2;
  localparam int SETTLE  = 3;
  localparam int START   = 4;

  logic        cam_clk;
  logic        core_clk;
  logic        scan_clk;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        cam_rst_n  = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [19:0] cam_data   = '0;
  logic        cam_lv     = 1'b0;
  logic        cam_fv     = 1'b0;
  logic [7:0]  scan_in    = '0;
  wire         hgt_clk;
  wire  [19:0] hgt_data;
  wire         hgt_valid;
  wire  [7:0]  scan_out;

  mezdra dut (.*);

  // CONTROLLER OUTPUTS
`ifdef NETLIST
  `define CAM_OCC dut.\u_core.u_cam_occ.u_clock_or.u_cell .X
  `define CORE_OCC dut.\u_core.u_core_occ.u_clock_or.u_cell .X
`else
  `define CAM_OCC dut.u_core.u_cam_occ.u_clock_or.u_cell.X
  `define CORE_OCC dut.u_core.u_core_occ.u_clock_or.u_cell.X
`endif
  wire cam_occ  = `CAM_OCC;
  wire core_occ = `CORE_OCC;

  // start state of the parked runs, generated per design
  occ_state start_state ();

  int mode    = SETTLE;
  bit check_x = 1'b0;

  occ_monitor #(.NAME("cam_clk"), .PERIOD(20.0)) cam_monitor (
    .clk_out  (cam_occ),
    .func_clk (cam_clk),
    .scan_clk (scan_clk),
    .mode     (mode),
    .check_x  (check_x)
  );

  occ_monitor #(.NAME("core_clk"), .PERIOD(10.0)) core_monitor (
    .clk_out  (core_occ),
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .mode     (mode),
    .check_x  (check_x)
  );

  // SETTINGS
  int seed       = 1;
  int state;
  int rounds     = 8;
  int capture_ps = 0;  // nonzero overrides the scan_en low time
  string start   = "";  // ones, zeros or random start with scan_clk parked high
  bit drop_pulses      = 1'b0;
  bit reset_in_capture = 1'b0;
  int sweep;            // phase offset of the scan_en falls, in thousandths
  int errors     = 0;
  int violations = 0;
  int captures   = 0;

  function automatic int pick(input int low, input int high);
    return low + {$random(state)} % (high - low + 1);
  endfunction

  // Tester times are whole even picoseconds and functional clock edges odd
  // ones, so no controller edge can have two sources.
  function automatic realtime even_ps(input int low_ps, input int high_ps);
    return 0.002 * pick(low_ps / 2, high_ps / 2);
  endfunction

  int cam_phase_ps;   // first toggle, a rising edge half a period later
  int core_phase_ps;

  function automatic int phase_ps(input longint at_ps, input int rise_ps, input int period_ps);
    return int'((at_ps - rise_ps) % period_ps + period_ps) % period_ps;
  endfunction

  // TESTER PROTOCOL
  realtime scan_fall      = -1000.0;
  realtime scan_en_fall   = -1000.0;
  realtime scan_en_rise   = -1000.0;

  task automatic violation(input string text);
    violations++;
    $display("PROTOCOL at %0.3f ns: %s", $realtime, text);
  endtask

  always @(negedge scan_clk)
    scan_fall = $realtime;

  always @(negedge scan_en)
    if (test_mode) begin
      if (scan_clk !== 1'b0 || $realtime - scan_fall < 40.0)
        violation("scan_clk not low for a period before scan_en falls");
      scan_en_fall = $realtime;
    end

  always @(posedge scan_en)
    if (test_mode) begin
      if ($realtime - scan_en_fall < 160.0)
        violation($sformatf("scan_en low for %0.3f ns", $realtime - scan_en_fall));
      scan_en_rise = $realtime;
    end

  always @(posedge scan_clk)
    if (test_mode) begin
      if (!scan_en)
        violation("scan_clk pulse during capture");
      else if ($realtime - scan_en_rise < 40.0)
        violation("scan_clk pulse within a period after scan_en rises");
    end

  always @(test_mode or cam_rst_n or core_rst_n)
    if (test_mode === 1'b1) begin
      if (cam_rst_n !== 1'b1)
        violation("cam_rst_n low while test_mode is 1");
      if (core_rst_n !== 1'b1)
        violation("core_rst_n low while test_mode is 1");
    end

  // TESTER
  task automatic check(input bit ok, input string kind, input string text);
    if (!ok) begin
      errors++;
      $display("ERROR %s at %0.3f ns: %s", kind, $realtime, text);
    end
  endtask

  task automatic clear_counts();
    cam_monitor.clear();
    core_monitor.clear();
  endtask

  task automatic shift(input int pulses);
    clear_counts();
    mode = SHIFT;
    repeat (pulses) begin
      scan_clk = 1'b1;
      #10;
      scan_in = 8'($random(state));
      #10;
      scan_clk = 1'b0;
      #20;
    end
    check(cam_monitor.scan_count == pulses && core_monitor.scan_count == pulses, "shift",
          $sformatf("%0d scan_clk pulses gave %0d on cam_clk and %0d on core_clk", pulses,
                    cam_monitor.scan_count, core_monitor.scan_count));
  endtask

  task automatic func_window(input realtime length, input int settle = SETTLE);
    mode = settle;
    #100;
    clear_counts();
    mode = FUNC;
    fork
      #(length);
      if (start == "")
        repeat (int'(length / 40.0)) begin
          scan_clk = 1'b1;
          #20;
          scan_clk = 1'b0;
          #20;
        end
    join
    mode = SETTLE;
    check(cam_monitor.func_count == cam_monitor.source_count
          && core_monitor.func_count == core_monitor.source_count, "func",
          $sformatf("cam_clk %0d of %0d pulses, core_clk %0d of %0d", cam_monitor.func_count,
                    cam_monitor.source_count, core_monitor.func_count,
                    core_monitor.source_count));
  endtask

  function automatic string first_pulse(input realtime rise, input realtime fall);
    if (rise < 0.0)
      return "none";
    return $sformatf("%0.3f ns", rise - fall);
  endfunction

  // One shift and one capture. The shift ends on a virtual rising edge of
  // scan_clk, and scan_en changes 4 to 20 ns after such an edge. Each round
  // starts where the scan_en fall lands on the next phase of a golden-ratio
  // sequence over the cam_clk period. The sequence spreads the falls evenly
  // over the core_clk period as well, where steps of period / rounds would
  // repeat every phase twice.
  task automatic round(input int index);
    int      pulses;
    int      periods;
    realtime fall_offset;
    realtime rise_offset;
    realtime low;
    realtime fall;
    longint  fall_ps;
    int      target_ps;
    int      wait_ps;
    real     turns;

    pulses      = pick(2, 12);
    fall_offset = even_ps(4000, 20000);

    fall_ps   = longint'($realtime * 1000.0) + 40000 * (pulses + 1) + int'(fall_offset * 1000.0);
    turns     = 0.001 * sweep + 0.6180339887 * index;
    target_ps = 2 * int'($floor(10000.0 * (turns - $floor(turns)))) + 1;
    wait_ps   = (target_ps - phase_ps(fall_ps, cam_phase_ps + 10000, 20000) + 20000) % 20000;
    #(0.001 * (wait_ps + 20000 * pick(0, 3)));
    shift(pulses);

    periods     = index == 0 ? 4 : pick(4, 6);
    rise_offset = index == 0 ? fall_offset
                : periods == 4 ? even_ps(int'(fall_offset * 1000.0), 20000)
                : even_ps(4000, 20000);
    low = 40.0 * periods + rise_offset - fall_offset;
    if (capture_ps > 0)
      low = 0.001 * capture_ps;

    #(40.0 + fall_offset);
    clear_counts();
    scan_en = 1'b0;
    mode    = CAPTURE;
    fall    = $realtime;
    fork
      #(low);
      if (reset_in_capture && (index == 1 || index == 2)) begin
        #40;
        if (index == 1)
          cam_rst_n = 1'b0;
        else
          core_rst_n = 1'b0;
        #20;
        cam_rst_n  = 1'b1;
        core_rst_n = 1'b1;
      end
    join
    scan_en = 1'b1;
    mode    = SHIFT;
    captures++;
    check(cam_monitor.func_count == 2 && core_monitor.func_count == 2, "capture",
          $sformatf("window %0d of %0.3f ns gave %0d cam_clk and %0d core_clk pulses", index,
                    low, cam_monitor.func_count, core_monitor.func_count));

    fall_ps = longint'(fall * 1000.0);
    $display({"FIRST PULSE window %0d, fall at phase %0.3f ns of cam_clk and %0.3f ns of ",
              "core_clk: cam_clk %s, core_clk %s"}, index,
             0.001 * phase_ps(fall_ps, cam_phase_ps + 10000, 20000),
             0.001 * phase_ps(fall_ps, core_phase_ps + 5000, 10000),
             first_pulse(cam_monitor.first_rise, fall),
             first_pulse(core_monitor.first_rise, fall));

    // scan_clk stays low for a period after the rise
    clear_counts();
    #(80.0 - rise_offset);
  endtask

  // FUNC WITH scan_clk PARKED HIGH
  // The window covers 60 cam_clk periods after 100 ns of settling.
  task automatic parked_window();
    fork
      begin
        #100;
        cam_rst_n  = 1'b1;
        core_rst_n = 1'b1;
        check_x    = 1'b1;
      end
      if (drop_pulses) begin
        #500;
        @(negedge cam_clk);
        #5;
        force `CAM_OCC = 1'b0;
        repeat (3) @(negedge cam_clk);
        #5;
        release `CAM_OCC;
      end
      func_window(1200.0, START);
    join
  endtask

  task automatic report();
    errors += cam_monitor.errors + core_monitor.errors;
    if (errors == 0 && violations == 0)
      $display("OCC PASS seed %0d, %0d capture windows", seed, captures);
    else
      $display("OCC FAIL seed %0d, %0d errors, %0d protocol violations", seed, errors, violations);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    int missed;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("capture_ps=%d", capture_ps));
    void'($value$plusargs("start=%s", start));
    drop_pulses      = $test$plusargs("drop_pulses");
    reset_in_capture = $test$plusargs("reset_in_capture");
    state = seed * 32'h9e3779b9;
    repeat (4) void'($random(state));

    // In a parked run all three clocks are high before any value reaches the
    // gates, so the deposits land on closed latches. A deposit on an open
    // latch would never be overwritten, because the cell model drives the
    // latch net only when its own output changes.
    scan_clk = start != "";
    cam_clk  = scan_clk;
    core_clk = scan_clk;
    if (start != "") begin
      start_state.deposit(start, state, missed);
      check(missed == 0, "start", $sformatf("%0d deposits did not take", missed));
    end

    // functional clocks
    cam_phase_ps  = 2 * pick(0, 9999) + 1;
    core_phase_ps = 2 * pick(0, 4999) + 1;
    sweep         = pick(0, 999);
    $display("seed %0d, cam_clk phase %0.3f ns, core_clk phase %0.3f ns", seed,
             0.001 * cam_phase_ps, 0.001 * core_phase_ps);
    fork
      begin
        #(0.001 * cam_phase_ps);
        forever #10 cam_clk = ~cam_clk;
      end
      begin
        #(0.001 * core_phase_ps);
        forever #5 core_clk = ~core_clk;
      end
    join_none

    if (start != "") begin
      parked_window();
      report();
    end

    #100;
    cam_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    #50;
    check_x = 1'b1;

    func_window(400.0);

    // shift and capture
    #(even_ps(0, 40000));
    mode      = SETTLE;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #240;
    for (int index = 0; index < rounds; index++)
      round(index);
    shift(pick(2, 12));

    #80;
    mode      = SETTLE;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    func_window(400.0);
    report();
  end

endmodule

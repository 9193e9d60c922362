// Pulse checker on the output of one clock controller.
`timescale 1ns/1ps
module occ_monitor #(
  parameter string NAME   = "cam",
  parameter real   PERIOD = 20.0  // functional clock, ns
) (
  input logic clk_out,
  input logic func_clk,
  input logic scan_clk,
  input int   mode,
  input logic check_x
);

  localparam int FUNC     = 0;
  localparam int SHIFT    = 1;
  localparam int CAPTURE  = 2;
  localparam int SETTLE   = 3;
  localparam int START    = 4;
  localparam real SCAN_PERIOD = 40.0;

  int errors       = 0;
  int func_count   = 0;  // output pulses from the functional clock
  int scan_count   = 0;  // output pulses from scan_clk
  int source_count = 0;  // functional clock edges at the pad

  realtime func_rise = -1.0;
  realtime scan_rise = -1.0;
  realtime out_rise  = -1.0;
  realtime out_fall  = -1.0;
  realtime capture_rise;
  realtime first_rise = -1.0;  // first output rise after clear()
  realtime func_edge;
  int      rise_mode;
  bit      rise_from_scan;

  task automatic fail(input string kind, input string text);
    errors++;
    $display("ERROR %s %s at %0.3f ns: %s", kind, NAME, $realtime, text);
  endtask

  task automatic clear();
    func_count   = 0;
    scan_count   = 0;
    source_count = 0;
    first_rise   = -1.0;
  endtask

  always @(posedge func_clk) begin
    func_rise = $realtime;
    source_count++;
  end

  always @(posedge scan_clk)
    scan_rise = $realtime;

  // RISING EDGE
  // The source edges are recorded in the same time step as the output edge,
  // so the classification waits for them with #0.
  always @(posedge clk_out) begin
    realtime now;
    now = $realtime;
    #0;
    if (mode == START) begin
      out_rise = -1.0;  // start-up edges are not checked
      out_fall = -1.0;
    end else begin
      if (out_fall >= 0.0 && now - out_fall < 0.45 * PERIOD)
        fail("runt", $sformatf("low phase of %0.3f ns", now - out_fall));
      out_rise  = now;
      rise_mode = mode;
      if (mode == CAPTURE && first_rise < 0.0)
        first_rise = now;
      if (scan_clk === 1'b1 && scan_rise == now) begin
        rise_from_scan = 1'b1;
        case (mode)
          FUNC:    fail("scan", "scan_clk pulse in func mode");
          CAPTURE: fail("scan", "scan_clk pulse during capture");
          default: scan_count++;
        endcase
      end else if (func_clk === 1'b1 && func_rise == now) begin
        rise_from_scan = 1'b0;
        case (mode)
          SHIFT: fail("shift", "functional pulse during shift");
          CAPTURE: begin
            if (func_count == 0)
              capture_rise = now;
            else if (now - capture_rise > 1.001 * PERIOD || now - capture_rise < 0.999 * PERIOD)
              fail("rate", $sformatf("capture pulses %0.3f ns apart", now - capture_rise));
            func_count++;
          end
          default: func_count++;
        endcase
      end else begin
        rise_from_scan = 1'b0;
        fail("glitch", "rising edge without a rising clock edge at its source");
      end
    end
  end

  // MISSING PULSES
  always @(posedge func_clk)
    if (mode == FUNC) begin
      func_edge = $realtime;
      #(0.25 * PERIOD);
      if (mode == FUNC && out_rise != func_edge)
        fail("missing", $sformatf("no output pulse for the edge at %0.3f ns", func_edge));
    end

  // FALLING EDGE
  always @(negedge clk_out) begin
    realtime high;
    high = $realtime - out_rise;
    if (out_rise >= 0.0) begin
      if (high < 0.45 * (rise_from_scan ? SCAN_PERIOD : PERIOD))
        fail("runt", $sformatf("high phase of %0.3f ns", high));
      if (mode != rise_mode && mode != SETTLE && rise_mode != SETTLE)
        fail("straddle", "pulse across a change of scan_en");
    end
    out_fall = mode == START ? -1.0 : $realtime;
  end

  // UNKNOWN LEVELS
  always @(clk_out or check_x)
    if (check_x && clk_out !== 1'b0 && clk_out !== 1'b1)
      fail("x", $sformatf("output is %b", clk_out));

endmodule

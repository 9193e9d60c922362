// Access counter at the state SRAM macros and idle check of the lane and readout clock gates.
`timescale 1ns/1ps
module sram_monitor;

  // PROBES
  // Index 4 * lane + SRAM for the macros, and lane 0, lane 1, readout for the gates.
  logic [7:0]  a_clk;
  logic [7:0]  a_enable;
  logic [31:0] a_mask [8];
  logic [7:0]  b_clk;
  logic [7:0]  b_enable;
  logic [2:0]  gated_clk;
  logic        core_reset_n;   // control and lanes
  logic        sync_reset_n;   // readout
  logic [31:0] control_now;    // state register
  logic [31:0] readout_now;    // ro_start, busy, reading
  logic [31:0] lane_now [2];   // pipeline valid flags and write enables

  // The run writes the paths, which differ between the RTL and a flat netlist.
  `include "access_probes.svh"

  // RESET VALUES
  // A netlist may recode the control state and keep a flag inverted behind a
  // reset-only flop, so each watched vector is compared with the value that it
  // holds in reset. It is taken at every falling core_clk edge while the
  // bench holds core_rst_n low.
  logic [31:0] control_reset;
  logic [31:0] readout_reset;
  logic [31:0] lane_reset [2];
  int          reset_samples = 0;
  bit          reset_probes_low = 1'b1;

  // IDLE
  // A unit is idle in a core cycle when both synchronized core resets are
  // released, the control state is IDLE (a held start does not matter), and
  // ro_start and the readout's busy and reading flags are low. For a lane,
  // its pipeline must also be empty: every stage valid flag and every SRAM
  // write enable low. All are read at the falling core_clk edge ahead of the
  // gated edge, because in a zero-delay netlist they change in the same time
  // step as the clock.
  logic [7:0]  a_enable_held = '0;
  logic [31:0] a_mask_held [8];
  logic [7:0]  b_enable_held = '0;
  logic [2:0]  idle_held = '0;
  logic        readout_running_held = 1'b0;
  logic        core_idle;
  longint      idle_cycles [3] = '{0, 0, 0};

  always @(negedge mezdra_tb.core_clk) begin
    if (!mezdra_tb.core_rst_n) begin
      control_reset = control_now;
      readout_reset = readout_now;
      lane_reset[0] = lane_now[0];
      lane_reset[1] = lane_now[1];
      reset_samples++;
      if (reset_samples > 4) reset_probes_low = reset_probes_low && !core_reset_n && !sync_reset_n;
    end

    core_idle = reset_samples > 0 && core_reset_n && sync_reset_n && control_now == control_reset
                && readout_now == readout_reset;
    idle_held[0] = core_idle && lane_now[0] == lane_reset[0];
    idle_held[1] = core_idle && lane_now[1] == lane_reset[1];
    idle_held[2] = core_idle;
    for (int g = 0; g < 3; g++) idle_cycles[g] += longint'(idle_held[g]);

    // A read of SRAM 2 or 3 is legal only while the readout runs, because
    // the readout alone reads the cold word.
    readout_running_held = reset_samples > 0 && readout_now != readout_reset;

    a_enable_held = a_enable;
    b_enable_held = b_enable;
    for (int i = 0; i < 8; i++) a_mask_held[i] = a_mask[i];
  end

  // ACCESS COUNTS
  for (genvar i = 0; i < 8; i++) begin : g_macro
    longint a_enabled = 0;
    longint a_mask_bits = 0;
    longint b_enabled = 0;
    longint scan_reads = 0;

    always @(posedge a_clk[i]) begin
      if (a_enable_held[i]) begin
        a_enabled++;
        a_mask_bits += $countones(a_mask_held[i]);
      end
    end

    always @(posedge b_clk[i]) begin
      if (b_enable_held[i]) begin
        b_enabled++;
        if (i % 4 >= 2 && !readout_running_held) begin
          if (scan_reads == 0)
            $display("ACCESS FAIL cold read in a scan, lane %0d SRAM %0d at %0.3f ns", i / 4,
                     i % 4, $realtime);
          scan_reads++;
        end
      end
    end

    final begin
      $display("ACCESS count lane=%0d sram=%0d port=A enabled=%0d mask_bits=%0d", i / 4, i % 4,
               a_enabled, a_mask_bits);
      $display("ACCESS count lane=%0d sram=%0d port=B enabled=%0d", i / 4, i % 4, b_enabled);
      if (i % 4 >= 2) $display("ACCESS cold lane=%0d sram=%0d scan_reads=%0d", i / 4, i % 4,
                               scan_reads);
    end
  end

  // GATED EDGES WHILE IDLE
  for (genvar g = 0; g < 3; g++) begin : g_gate
    localparam string Unit = g == 0 ? "lane0" : g == 1 ? "lane1" : "readout";
    longint idle_edges = 0;

    always @(posedge gated_clk[g]) begin
      if (idle_held[g]) begin
        if (idle_edges == 0)
          $display("ACCESS FAIL %s gate passed an edge while idle at %0.3f ns", Unit, $realtime);
        idle_edges++;
      end
    end

    final $display("ACCESS gate unit=%s idle_cycles=%0d idle_edges=%0d", Unit, idle_cycles[g],
                   idle_edges);
  end

  // RUN SUMMARY
  final begin
    if (reset_samples <= 4) $display("ACCESS FAIL no core reset of more than four cycles seen");
    else if (!reset_probes_low) $display("ACCESS FAIL reset probes high during the core reset");
    if (!core_reset_n || !sync_reset_n) $display("ACCESS FAIL reset probes low at the end");
    $display("ACCESS time ns=%0.3f reset_samples=%0d", $realtime, reset_samples);
  end

endmodule

bind mezdra_tb sram_monitor u_sram_monitor ();

r11: release 2.0 layout with 53 spare clusters and the clock-pin slew step
==========================================================================

The layout of r10 was built again from placement with the spare-cell rule of commit
4c0bebc (the 53 tiles with the most logic), in the working build at 8 threads.

Spare cells and tap
-------------------

::

  Spare cells: the chosen tiles hold 91 logic cells or more
  Spare cells: 424 in 53 clusters, 3 regions

The tap step again started from a dlygate4sd1 and a buf_4 and closed the window in
two rounds, this time with two buf_2 cells::

  tap window now:    setup 0.254 hold 0.103 (sg13g2_dlygate4sd1_1 sg13g2_buf_4)
  tap window chosen: setup 0.214 hold 0.216 (sg13g2_buf_2 sg13g2_buf_2)
  tap window now:    setup 0.213 hold 0.218 (sg13g2_buf_2 sg13g2_buf_2)
  height tap: window within 0.05 ns after round 2

Clock-pin slew
--------------

Sign-off on this layout (views rebuilt, commit 4c0bebc) failed one check, and every
other check that ran passed. DRC was stopped before its end::

  FAIL  clocks       18 of 21 items passed
        fail slew/func/typ_1p20V_25C: 159.75 ps (at most 150), u_core.u_lane1.write_addr[3]$_DFF_P_/CLK; 1 of 4021 pins over

The pin is one of seven loads of a leaf net of the lane 1 tree. Its driver, a
buf_16 at (845, 954) um, serves five loads within 130 um and two more 435 and 594 um
away across the lane channel: the register and another leaf buffer, whose input
reads 162 ps. Sign-off judges register and SRAM clock pins, not buffer inputs. The
flow's corners are slow and fast, and at the typical corner only sign-off looks. At
the slow corner the register arrives 0.19 ns before the latest register of core_clk,
so it has room for a buffer's delay.

A first attempt routed the net again with double width and spacing on Metal4 and
Metal5, which took the pin only from 160 to 157 ps (the flow's extraction reads
0.160 ns too, the same as sign-off). The clock-slew step of commit 6eca00b instead
puts a buffer beside the pin::

  clock slew u_core.u_lane1.write_addr[3]$_DFF_P_/CLK 0.160 ns on clknet_5_13__leaf_clock_tap_lane1_net_10262
  clock slew: 4037 clock pins, worst 0.160 ns, 1 nets over 0.135 ns
  clock slew: clock_slew_10824 drives 1 pins of clknet_5_13__leaf_clock_tap_lane1_net_10262
  clock slew: 4037 clock pins, worst 0.097 ns, 0 nets over 0.135 ns

The final stage and the fill ran again from that database, and the views were
rebuilt.

Sign-off
--------

The views were rebuilt, committed (6eca00b, tree clean), and ``make signoff
SIGNOFF_RECORD=1`` ran with 8 cores::

  PASS  clocks       21 of 21 items passed
  PASS  slack        51 of 51 items passed
  PASS  drc          3 of 3 items passed, 1408 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mezdra: 30 passed; not applicable: frozen, levels, faults, record
  failed steps: netlist
  signoff: 7 passed, 1 failed

The netlist step failed because the release notes still listed release 1.0's
netlist; they now list this one's. Sign-off's worst clock-pin slew is 96.8 ps. The
height window reads 0.198 ns before the edge (func, slow) and 0.238 ns after it
(capture, slow), so its two sides lie 0.04 ns apart in sign-off's extraction as
well. The worst hold moved to the scan hop into the buffered register::

  hold/func/fast_1p32V_m40C 0.054315 ns, u_core.u_lane1.stage_centre[1][12]$_DFF_P_/Q to u_core.u_lane1.write_addr[3]$_DFF_P_/SCD

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r10
     - r11
   * - height window before / after the edge (ns)
     - 0.205 / 0.231
     - 0.198 / 0.238
   * - worst hold (ns)
     - 0.073
     - 0.054
   * - worst clock-pin slew at typical (ps)
     - under 150
     - 96.8
   * - core_clk insertion / skew at slow (ns)
     - not recorded
     - 3.101 / 0.572
   * - spare clusters
     - 49
     - 53
   * - power on the workload (mW)
     - 104.7
     - 104.8

The clock-tree report passed 164 items. Each SRAM clock pin leads its capture
registers by 0.59 to 0.70 ns at slow, with at least 0.18 ns of input hold and 1.9 ns
of read slack. The divider sits 0.22 ns after the output registers at slow in func
and 0.26 ns in capture, inside its 0.15 to 0.45 ns band.

.. image:: r11_final.png
   :width: 300

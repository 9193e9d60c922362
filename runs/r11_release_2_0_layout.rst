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

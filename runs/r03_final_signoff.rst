r03: own clock trunks, post-route repair, fill, and a passing sign-off
======================================================================

The flow of commit 66e3658 rebuilt the layout from the floorplan, and
``make signoff`` (SIGNOFF_RECORD=1) ran the signoff command and the project's
own scripts on it.

Changes since r02
-----------------

* The tree builder no longer touches the pad-to-controller nets (it had left
  four controller registers without a clock). Own trunk buffers run from the
  core controller along the spine to the lane gates, the readout gate and the
  height registers, and the tree builder fills in behind each tap. A flow check
  stops the run if any clock pin is off a driven net.
* Each lane gate drives its SRAM clock pins ahead of the register tree, and the
  hgt_clk divider has its own tap after the height registers.
* A post-route stage repairs hold and capacitance on the extracted layout and
  reroutes the touched nets.
* Port pins sit on Metal5 over their bond pads, the ring feeds keep clear of
  the grid's own TopVia2 cuts, and the GDS is filled for density.
* Constraints: scan_in and scan_en keep crossing bounds, the tester protocol
  holds the resets high in shift and gives scan_en two periods.

Result
------

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       21 of 21 items passed
  PASS  drc          3 of 3 items passed, 1233 s
  PASS  lvs          23 of 23 items passed, 745 s
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS mezdra: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - worst setup (ns)
     - -9.03 (constraint), registers met
     - 0.458
   * - worst hold (ns)
     - -0.171
     - 0.070
   * - height outputs setup / hold at slow (ns)
     - 0.75 / -0.091
     - 0.508 / 0.337
   * - core_clk insertion / skew at slow (ns)
     - 5.17 / 1.66
     - 3.06 / 0.48
   * - shift skew at slow (ns)
     - 2.94
     - 0.48
   * - clock slew at typical (ps)
     - 220
     - 98
   * - DRC markers
     - 265 and density
     - 0
   * - IR drop
     - not run
     - 0.34% (4.0 mV)
   * - power on the workload
     - not run
     - 104 mW
   * - utilization
     - 49.7%
     - 49.4%

.. image:: r03_final.png
   :width: 300

Own scripts on the same layout: clock controllers on the final netlist
(two pulses per capture, none in shift, no runt), four-state reset check,
scan flush of all eight chains, clock-tree figures (134 passed at three
corners and three modes), TopMetal2 spacing (no violation), outline (aspect
1.500; utilization open). The divider offset is held to its window at the slow
corner only (+0.40 ns there, +0.14 ns at fast), as the plan now states; the
pin window, which sign-off checks at every corner, holds with 0.33 ns to spare.

Not run: the kit's extra DRC rules, which a release of this size also leaves
out. The parasitics come from the flow's nominal rules scaled by 1.12 and 0.88
for the corners, as sign-off notes.

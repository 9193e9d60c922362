r04: closure at the frozen outline
==================================

The flow of commit 2d51b8f rebuilt the layout from synthesis in build/flow at 8
threads, and ``make signoff`` (SIGNOFF_RECORD=1, 12 cores) ran the signoff command and
the project's own scripts on it. The provenance that make signoff wrote before the
flow started (runs/signoff_provenance.txt) names that commit. It lists one untracked
path, runs/signoff_provenance.txt itself, left by an attempt a few minutes earlier
that stopped at once because it asked for ``--record`` and ``--release`` together;
the tracked tree was that of the commit. The release run that followed starts from a
clean tree and has its own record (r05).

Changes since r03
-----------------

* Outline: die 2414 x 3621 um (8.741 mm2) against 2460 x 3690 um. The east pad row
  keeps one core pair (36 pads), the other moved to the south edge.
* RTL: each clock controller's OR became an AND-OR with test_mode on the scan input
  (review finding L2). Nothing else changed in the RTL.
* Constraints: duty-cycle range as uncertainty (L1), resets held in capture (L4), read
  pointer bound at 5 ns (L5), scan enable bound of 10 ns in shift (L3), scan_clk duty.
* Flow: 424 spare cells in 53 clusters with 159 tie cells, added after global
  placement in the lane channels and the central band.

Two attempts on the way, each found by the checks named and fixed at the cause:

* The first spare flops had their clock pins tied low. Sign-off's early run failed
  them (``53 register clock pins have no clock``), and the flow's own clock-pin check
  stopped the tree on them. They now hang on the local clock net.
* A tie net named like its tie cell (``spare_00_tie_0``) gave the exported netlist one
  name for a wire and a cell. Yosys then stopped in structure, crossings, equivalence
  and gate-level simulation, and the 159 tie nets had no parasitics.

Result
------

::

  PASS  slack        51 of 51 items passed, 93 s
  PASS  clocks       21 of 21 items passed, 178 s
  PASS  ir           2 of 2 items passed, 438 s
  PASS  lvs          25 of 25 items passed, 679 s
  PASS  drc          3 of 3 items passed, 1144 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS mezdra: 30 passed; not applicable: frozen, levels, faults, record
  clock_tree: 134 passed, 0 failed
  PASS  outline_aspect  height over width 1.5000, target 1.5 within 0.001
  PASS  utilization_pct  52.13% of the core, target 52% within 0.5 points
  signoff: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - die (mm2)
     - 9.077
     - 8.741 (goal at most 8.75)
   * - utilization
     - 49.4%
     - 52.13%
   * - worst setup (ns)
     - 0.458
     - 0.277 (hgt_data at fast, with the duty range)
   * - worst hold (ns)
     - 0.070
     - 0.055 (hgt_data at slow, capture, with the duty range)
   * - height window at slow, setup / hold (ns)
     - 0.508 / 0.337
     - 0.326 / 0.092 (func)
   * - core_clk insertion / skew at slow (ns)
     - 3.06 / 0.48
     - 3.05 / 0.55
   * - clock slew at typical (ps)
     - 98
     - 140 (limit 150)
   * - IR drop, VDD / VSS
     - 0.34%
     - 0.35% (4.25 mV) / 0.20% (2.4 mV)
   * - power on the workload
     - 104.4 mW
     - 104.5 mW (typical corner)
   * - cells
     - 0.436 mm2
     - 0.444 mm2, spares included
   * - DRC, LVS
     - 0, pass
     - 0, pass

Worst paths by mode
-------------------

Setup at the slow corner and hold at the fast corner, from sign-off's reports. Clock
arrivals include the edge time.

::

  func, setup, slow: slack 0.326
    startpoint u_core.u_transmitter.hgt_data[10]$_SDFF_PN0_ (rising edge, core_clk_occ)
    endpoint   hgt_data[10] (output port clocked by hgt_clk)
    launch     core_clk_occ rise, 12.556 at the register
    capture    hgt_clk fall, 21.628 at the divider output
  func, hold, fast: slack 0.080
    startpoint u_core.u_transmitter.hgt_data[7]$_SDFF_PN0_ (rising edge, core_clk_occ)
    endpoint   u_core.u_lane1.stage_centre[6][3]$_DFF_P_/SCD (rising edge, core_clk_occ)
    launch     core_clk_occ rise, 0.959
    capture    core_clk_occ rise, 1.219
  shift, setup, slow: slack 4.337
    startpoint scan_en (input, 20.0 ns after scan_clk)
    endpoint   u_core.u_lane0.kept[0][404]$_DFF_P_/SCE, under the 30 ns scan enable bound
  shift, hold, fast: slack 0.080
    startpoint u_core.u_transmitter.hgt_data[7]$_SDFF_PN0_ (rising edge, scan_clk)
    endpoint   u_core.u_lane1.stage_centre[6][3]$_DFF_P_/SCD (rising edge, scan_clk)
    launch     scan_clk rise, 1.065
    capture    scan_clk rise, 1.336
  capture, setup, slow: slack 0.359
    startpoint u_core.u_transmitter.hgt_data[10]$_SDFF_PN0_ (rising edge, core_clk_occ)
    endpoint   hgt_data[10] (output port clocked by hgt_clk)
    launch     core_clk_occ rise, 12.557
    capture    hgt_clk fall, 21.661
  capture, hold, fast: slack 0.080
    same scan path as in func

The height window binds setup in func and capture. The data leave one core tree
branch and hgt_clk another, and the output pads' rise and fall differ, so the margin
is set by the divider tap (+0.34 ns after the output registers at slow) and by the
0.2 ns of duty range on each side. The hold at fast is a scan path from the
transmitter to a lane register, 1.3 mm apart, where the capture flop's clock arrives
0.26 ns after the launch. What we would try next: tap the divider about 0.1 ns
earlier, still inside its 0.15 to 0.45 ns window, to even out the two sides of the
height window (about 0.23 setup and 0.15 hold at slow), and stitch the transmitter's
registers next to their neighbours rather than across the die.

Height window at both duty extremes
-----------------------------------

Sign-off times the height outputs with 0.2 ns of uncertainty on each side for
core_clk at 48 and 52% duty. The margins at the pins are:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup at the extremes (ns)
     - hold at the extremes (ns)
     - setup / hold at 50% (ns)
   * - func, slow
     - 0.326
     - 0.092
     - 0.526 / 0.292
   * - func, typical
     - 0.284
     - 0.312
     - 0.484 / 0.512
   * - func, fast
     - 0.277
     - 0.489
     - 0.477 / 0.689
   * - capture, slow
     - 0.359
     - 0.055
     - 0.559 / 0.255
   * - capture, typical
     - 0.306
     - 0.288
     - 0.506 / 0.488
   * - capture, fast
     - 0.290
     - 0.474
     - 0.490 / 0.674

The camera setup at the duty extremes (cam_clk 45 and 55%) is 2.01 ns at slow, 2.41
at typical and 2.61 at fast, and the camera hold at slow is 0.444 ns. The hold
reports at typical and fast hold no camera path among their worst, so there it is
at least the mode's worst hold (0.149 and 0.080 ns).

The crossing bounds hold with room: the read pointer's Gray bits have 4.18 ns of
slack under their 5 ns bound (capture, slow) and the FIFO clear 3.53 ns (func, slow).

Clock trees
-----------

From ``make clock-tree`` on sign-off's extraction of this layout (limits 3.5 ns
insertion and 0.6 ns skew in every domain and mode):

.. list-table::
   :header-rows: 1

   * - corner
     - cam_clk insertion / skew
     - core_clk insertion / skew
     - scan_clk in shift
     - hgt_clk divider offset
   * - slow
     - 2.18 / 0.14
     - 3.05 / 0.55
     - 3.33 / 0.55
     - +0.34 (func), +0.37 (capture)
   * - typical
     - 1.39 / 0.09
     - 1.98 / 0.39
     - 2.15 / 0.39
     - not judged
   * - fast
     - 0.93 / 0.07
     - 1.35 / 0.29
     - 1.47 / 0.29
     - not judged

Every SRAM's clock pins arrive 0.60 to 0.82 ns (slow) ahead of the mean of their
capture registers, and the 21 height registers lie within 0.055 ns.

Static drop
-----------

::

  drop/VDD  0.35433 % (at most 3), 4.25 mV at clkbuf_5_16__f_clock_tap_lane1_net_10226 (1209.84, 857.552)
  drop/VSS  0.19958 % (at most 3), 2.4 mV at clkbuf_0_clock_tap_lane0_net_10223 (1230, 2253.27)

Moving one core pair from the east to the south edge left the drop where it was
(0.34% in r03). The worst point lies in the lane 1 channel, not near the east edge.

Congestion before detailed routing
----------------------------------

The global router ended with no overflow on any layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          710342         79459           11.19%             0 /  0 /  0
  Metal3          915008         71265            7.79%             0 /  0 /  0
  Metal4          713991         17116            2.40%             0 /  0 /  0
  Metal5          945663          9582            1.01%             0 /  0 /  0

``make congestion`` on 5_1_grt.odb (the viewer's map, mean and peak of each region
and the routing cells at full use)::

  region           layer     cells   mean %   peak %     full
  west column      Metal2     6045     48.4    100.0      767
  west column      Metal4     6045     44.7    100.0      767
  spine            Metal2     3010     59.7    100.0      408
  spine            Metal4     3010     52.7    100.0      408
  east column      Metal2     6045     52.7    100.0       94
  east column      Metal3     6045     36.3     82.4        0
  lane 0 channel   Metal2     6355     54.8    100.0      320
  lane 0 channel   Metal3     6355     52.1    100.0       25
  central band     Metal2    26035     52.9    100.0     1379
  central band     Metal3    26035     42.0    100.0        4
  lane 1 channel   Metal2     6150     54.0    100.0      292
  lane 1 channel   Metal3     6150     51.2    100.0       17

The map counts capacity that the power grid's via stacks take as used, so a region
with few signal wires still reads 35 to 50%, and the full cells on Metal2 and Metal4
of a side column or the spine come in equal numbers at the same places. Against that
floor the spine and the lane channels carry the most signal wiring (Metal2 55 to 60%,
Metal3 52% in the channels), and the 100 um side columns carry little. Detailed
routing ended with no violation.

.. image:: r04_final.png
   :width: 300

Not run or not judged
---------------------

* The kit's extra DRC rules, which sign-off leaves out at this size; their run on the
  same GDS is in r05.
* The hgt_clk divider offset is judged at the slow corner only, as the plan states;
  the pin window, which sign-off checks at every corner, binds elsewhere.
* Parasitics come from the flow's nominal rules scaled by 1.12 and 0.88 for the
  corners, as sign-off notes.

r14: release 2.1, hot and cold state words, layout and sign-off
===============================================================

Release 2.1 splits each pixel's state into a hot word, read and written in every
frame, and a cold word, written only at frame 0, on a new peak and in the frame
after one, and read only by the readout (plan, section "Pixel state"). The bench
and its cases are release 2.0's, byte for byte. This record covers the power of 2.0
by unit, the RTL and its checks, the outline, the clock tree and the sign-off of
the 2.1 layout in the working build at 8 threads.

Where 2.0's power goes
----------------------

``make power-units`` (scripts/power_units.py) sums sign-off's power instance table
by unit. It places every named cell by its hierarchy, the flow's own cells by their
role, and every other cell by the units that its output reaches. On release 2.0's
sign-off output (working build of commit a07280e, whose netlist equals release
2.0's, 46dede35...), 0 of 593,784 instances were left unattributed::

  ======================  ======  ==========  =========
  Unit                     Cells  Power (mW)  Share (%)
  ======================  ======  ==========  =========
  lane 0                    3392       5.177       4.94
  lane 1                    3369       5.173       4.94
  readout                   7955       0.945       0.90
  receiver                   147       0.165       0.16
  camera FIFO               1465       0.853       0.81
  control                   1466       0.851       0.81
  transmitter                117       0.122       0.12
  reset                       33       0.041       0.04
  clock controllers           50       0.066       0.06
  clock tree                1204      13.866      13.23
  lane 0 SRAM 0              259       8.649       8.25
  lane 0 SRAM 1              259       8.625       8.23
  lane 0 SRAM 2              259       8.642       8.25
  lane 0 SRAM 3              259       8.638       8.24
  lane 1 SRAM 0              259       8.649       8.25
  lane 1 SRAM 1              259       8.625       8.23
  lane 1 SRAM 2              259       8.641       8.25
  lane 1 SRAM 3              259       8.638       8.24
  pads                       253       8.049       7.68
  spare cells                583       0.222       0.21
  hold buffers               416       0.146       0.14
  fill and antenna cells  571262       0.000       0.00
  unattributed                 0       0.000       0.00
  total                   593784     104.785     100.00
  ======================  ======  ==========  =========

The eight SRAMs take 69.1 mW, each between 8.63 and 8.65 mW, because every lane
reads and writes all four of its SRAMs for every pixel in every frame. The clock tree
takes 13.9 mW and the pads 8.0 mW, 6.9 mW of that in the hgt_clk pad. A lane's logic
and registers take 5.2 mW.

RTL and its checks
------------------

The lane now carries the hot word's 54 bits through its pipeline instead of 118,
and synthesis gives 3,452 registers against 3,966 in 2.0 (514 fewer) and 12,989
cells against 13,632 (sign-off size). The cold write enable and mask come from the
peak comparison that already selects the write data, so the write stage keeps its
depth, and the latency stays at 29 cycles in the workload run and 30 at most. The
lane clocks no longer run while a start command waits for word 0 of a line, nor
in reset, since the lanes reset asynchronously. The locked bench passes on the RTL,
on files.synth and on the final netlist (sign-off bench and gatesim).

``make check-model`` regenerates all 36 case files byte for byte from the model,
which now keeps the hot and cold words and counts every SRAM port's accesses. On
the workload it counts 65,536 pixel-frames, 4,096 at frame 0, 27,242 new peaks and
4,097 frames after a peak, as the plan estimated. In the frame after a peak only
SRAM 3 is enabled, because Mf and the after flag both lie in it, so the cold word
takes 4,097 fewer writes than the plan counted.

``make sram-access`` passed on the RTL and on the final netlist, 16 of 16 items
each: every count equals the model's, no cold word was read during a scan, and the
lane and readout gates passed no edge in 149 idle cycles of the workload run and
492 of the quarter run. ``make sram-access-faults`` passed 7 of 7, each fault
failing for its own reason::

  fault a: sram-access: rtl workload cold reads in a scan: FAIL, lane 0 SRAM 2 30720, ...
  fault b: sram-access: rtl workload lane0 gate while idle: FAIL, 42 edges in 149 idle cycles
  fault c: sram-access: rtl workload counts against model: FAIL, 1 differ, first lane 1 SRAM 3 port A (17715, 364533) against (17716, 364533)
  fault seed4_16: sram-access: rtl workload readout gate while idle: FAIL, 149 edges in 149 idle cycles
  fault seed5_105: sram-access: rtl workload counts against model: FAIL, 1 differ, first lane 0 SRAM 2 port A (13624, 435968) against (15672, 501504)

The first three are the prepared faults (a copy that reads the cold word every
frame, one that keeps the held-start term of the lane clocks, and a model count
one too high). The other four are the survivors of sign-off's mutant draws with
seeds 4 and 5 that change only a clock gate or an SRAM enable (seed 4 mutants 16
and 103, seed 5 mutants 18 and 105).

Sign-off's default mutant draw catches 28 of 30 and 20 of 20. The seeds 2 to 5 give
28, 30, 25 and 28 of 30 and 19, 20, 17 and 16 of 20, so seed 4 falls one short of
its bar of 26. None of the 19 survivors changes an output in a use that the
interface note allows, and tb/README.rst lists each with its seed, proof verdict
and reason. Line coverage is 99.56% and branch coverage 99.42%.

Outline
-------

Placed in the 2.0 die, the 2.1 netlist measured 0.357 mm2 of cells, 50.36% of the
core, where 2.0 measured 0.394 mm2 and 51.11% at the same stage and ended at 52.17%.
With 2.0's growth of 0.051 mm2 after placement, 2.1 would have ended near 51.4%,
below the band of 52% +/- 0.5 points, and the placed-design check of CI wants
50.5% at placement. The outline was therefore recomputed by the rule of RTL freeze
(plan, section "Floorplan"): die 2,404 x 3,606 um, core 1,683.84 x 2,880.36 um, the
pads packed at the middle of each row as before. The final layout measures::

  die           2404.00 x 3606.00 um, 8.669 mm2
  core          1683.84 x 2880.36 um, 4.850 mm2, margins 360.00 362.88 360.16 362.76 um (west south east north)
  cells         20689, 0.398 mm2 (568597 fill, decap and tap cells left out)
  PASS  outline_aspect  height over width 1.5000, target 1.5 within 0.001
  PASS  utilization_pct  51.78% of the core, target 52% within 0.5 points

The spare-cell stage again placed 424 cells in 53 clusters. With fewer registers in
the lanes, its tiles with the most logic hold 50 logic cells or more, against 91 in
2.0.

Clock tree
----------

Z4 is fixed at its cause. Each lane's registers lie mostly in its channel and
partly in the central band (681 and 170 in lane 0, 690 and 160 in lane 1), and
each part now has a tap of its own, so the tree builder never groups sinks from
both sides of an SRAM row under one leaf net. make clock-tree reports the longest
leaf net and fails on one whose pins lie on both sides of a row. On release 2.0's
routed database it failed as it must::

  FAIL  slow_1p08V_125C/func/leaf_nets  670 leaf nets, longest span 571 um on clknet_5_4_0_clock_tap_core_net_10272, 4 of 4 SRAM rows found, 1 cross a row {clknet_5_18__leaf_clock_tap_lane1_net_10262 (8 pins, span 493 um)}

The first 2.1 tree hung both lane taps on the lane gate. The gate cell
(sg13g2_slgcp_1) has one drive strength, and with a third load its delay grew from
0.30 to 0.58 and 0.77 ns at the slow corner (lane 0 and lane 1). The balance after
the tree then delayed every other branch to match, and the flow's own report of the
routed layout read::

  clock slow   core_clk_occ   sinks  3059  min  3.166  max  4.101  mean  3.662  skew  0.935

against 2.0's maximum of 3.030 and skew of 0.546 on the same report, and lane 1's
SRAMs led their capture registers by only 0.31 to 0.41 ns. A second try hung the
band tap on the first SRAM clock buffer instead. At the tree stage its 160 sinks
still came about 0.48 ns later than 2.0's lanes, because that buffer also drives the
500 um wire down the spine, and it was stopped there. The tree that stands gives
the gate the two loads that it had in 2.0, its SRAM chain and one buffer beside it,
and that buffer drives the channel tap and the band tap. The balance target at the
tree stage is then 3.221 ns (2.0: 3.182), and the SRAM lead on the earliest
capture register is 0.450 ns (2.0: 0.319).

Height tap
----------

The tap step can swap the masters of the divider's delay cells but not change
their number, which the clock-tree stage sets. Started 0.3 ns behind the height
registers as in 2.0, the tree stage gave three cells, and even their fastest
masters left the window short on the hold side::

  tap window now:    setup 0.301 hold -0.013 (sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_4)
  tap window chosen: setup 0.249 hold 0.136 (sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8)

That run was stopped in its second round. Started 0.2 ns behind, the tree stage gave
one delay cell, whose choices are 0.11 ns apart, and the step stopped as it must::

  tap window now:    setup 0.168 hold 0.277 (sg13g2_buf_1)
  Error: height_tap.tcl, 144 tap: no choice of masters brings the window within 0.05 ns, best setup 0.168 hold 0.277

The clock-tree stage now gives the divider exactly two buf_2, the pair that 2.0's
step ended with, and the step closed in one round::

  tap window now:    setup 0.220 hold 0.205 (sg13g2_buf_2 sg13g2_buf_2)
  tap window chosen: setup 0.216 hold 0.216 (sg13g2_buf_1 sg13g2_buf_8)
  height tap: window within 0.05 ns after round 1

The slew step found nothing to buffer::

  clock slew: 3523 clock pins, worst 0.117 ns, 0 nets over 0.135 ns
  clock slew: every clock pin within the limit

Capacitance
-----------

Sign-off of that layout (commit a9a0caa) failed one
check, and every other check and own step passed::

  FAIL  electrical   25 of 28 items passed, 119 s
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout9919/X 332 fF (at most 300), fanout9920/X 305.6 fF (at most 300)

Both are buf_1 buffers that repair_design made in the post-route hook. The hook
judges each driver's load against its limit, but on an extraction taken before
repair_design, so the nets that it created were judged without their wires. The
flow's own extraction of the final layout read 298 and 274 fF on them, over the
hook's threshold of 255 fF. Commit 4aca98a extracts the routed layout again after
the incremental route and applies the same rule once more::

  Post-route repair: 2 long nets buffered on the routed wiring
  Post-route repair: 13 routed nets touched

The tap and slew steps gave the same results as above on the new routing.

Sign-off
--------

The views were rebuilt and committed (4aca98a) and ``make signoff
SIGNOFF_RECORD=1`` ran with 8 cores in the working build. The tree held the edited
documents of this record and the new step-fault case, none of them read by the
flow or sign-off::

  SIGNOFF PASS mezdra: 30 passed; not applicable: frozen, levels, faults, record
  failed steps: none
  signoff: 9 passed, 0 failed

The record was written again, because the new RTL and layout move every figure of
the record but the bench figures, exceptions and period: power 104.785 to 66.924 mW,
setup slack 0.198 to 0.212 ns, hold slack 0.054 to 0.071 ns, synthesized cells 13,632
to 12,989, die 8.741 to 8.669 mm2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r11)
     - release 2.1 (this run)
   * - power on the workload, typical
     - 104.8 mW
     - 66.9 mW
   * - SRAM macros (sign-off macro_power_mw)
     - 69.1 mW
     - 37.5 mW
   * - clock power (sign-off clock_power_mw)
     - 13.9 mW
     - 10.3 mW
   * - worst setup, all modes and corners
     - 0.198 ns (height window)
     - 0.212 ns (height window, typical)
   * - worst hold
     - 0.054 ns (fast, scan hop into the buffered lane 1 register)
     - 0.071 ns (fast, a scan path into the control unit)
   * - height window before / after the edge
     - 0.198 / 0.238 ns
     - 0.212 / 0.224 ns
   * - camera window setup / hold at slow
     - 2.06 / 0.466 ns
     - 1.97 / 0.297 ns
   * - core_clk insertion / skew at slow
     - 3.10 / 0.57 ns
     - 3.02 / 0.44 ns
   * - cam_clk insertion / skew at slow
     - 2.18 / 0.13 ns
     - 2.39 / 0.17 ns
   * - scan_clk insertion / skew in shift at slow
     - 3.37 / 0.57 ns
     - 3.43 / 0.44 ns
   * - clock pin slew, typical
     - 97 ps
     - 97 ps
   * - static IR drop, VDD / VSS
     - 0.36 / 0.21%
     - 0.23 / 0.13%
   * - latency, workload / all runs
     - 29 / 30 cycles
     - 29 / 30 cycles
   * - die, utilization
     - 2414 x 3621 um, 52.17%
     - 2404 x 3606 um, 51.78%

make clock-tree (173 items) found no leaf net across an SRAM row and gave each
SRAM's lead, input hold, bit-mask hold and read slack::

  PASS  slow_1p08V_125C/func/leaf_nets  567 leaf nets, longest span 525 um on clock_sram_1_net_9508, 4 of 4 SRAM rows found, 0 cross a row {}

The longest leaf net is lane 1's SRAM clock net in its channel, whose eight pins lie
in the two rows that face the channel. Over the eight SRAMs in func mode the lead is
0.56 to 0.61 ns at slow and 0.26 to 0.28 ns at fast, the input hold slack 0.17 to
0.36 ns at slow and 0.07 to 0.16 ns at fast, and the read slack at least 1.92 ns at
slow. The bit-mask pins of SRAM 3 have 0.245 and 0.194 ns of hold slack at slow and
0.118 and 0.095 ns at fast (lanes 0 and 1). The mask pins of SRAMs 0 to 2 are tied.

Power after
-----------

``make power-units`` on this run::

  ======================  ======  ==========  =========
  Unit                     Cells  Power (mW)  Share (%)
  ======================  ======  ==========  =========
  lane 0                    2788       3.904       5.83
  lane 1                    2717       3.901       5.83
  readout                   7997       0.889       1.33
  receiver                   149       0.167       0.25
  camera FIFO               1463       0.851       1.27
  control                   1450       0.855       1.28
  transmitter                124       0.120       0.18
  reset                       22       0.039       0.06
  clock controllers           54       0.067       0.10
  clock tree                 970      10.223      15.28
  lane 0 SRAM 0              259       8.166      12.20
  lane 0 SRAM 1              259       8.149      12.18
  lane 0 SRAM 2              260       1.079       1.61
  lane 0 SRAM 3              230       1.373       2.05
  lane 1 SRAM 0              259       8.166      12.20
  lane 1 SRAM 1              259       8.148      12.18
  lane 1 SRAM 2              260       1.078       1.61
  lane 1 SRAM 3              230       1.372       2.05
  pads                       255       8.048      12.03
  spare cells                583       0.223       0.33
  hold buffers               292       0.107       0.16
  fill and antenna cells  568664       0.000       0.00
  unattributed                 0       0.000       0.00
  total                   589544      66.924     100.00
  ======================  ======  ==========  =========

The hot SRAMs draw 8.15 to 8.17 mW each, against 8.63 to 8.65 in 2.0, because
frame 0 no longer reads them. The cold SRAMs draw 1.08 mW (SRAM 2) and 1.37 mW
(SRAM 3). Each lane's logic and registers fell from 5.18 to 3.90 mW and the clock
tree from 13.87 to 10.22 mW, with 514 registers fewer and the lane clocks stopped
while a start waits. The pads are unchanged at 8.05 mW.

make sram-access gives both figures for the SRAMs side by side::

         run    writes     reads  energy uJ   time us  by count mW  sign-off mW
    workload    197845    139264     18.378    375.75        48.91        37.53

Counted by access with the macro's energies of 58.9 pJ per write and 48.3 pJ per
read, the workload takes 18.38 uJ, against 28.89 uJ for 2.0's pattern. Sign-off
weights each conditional power entry of the macro by the product of its pins'
duties, taken as independent, which gives 37.53 mW (14.10 uJ over the 375.75 us of
the workload), against 69.11 mW for 2.0. The hot SRAMs' duties are high and change
little, while the cold SRAMs' low duties are squared by that rule, so the two
figures part further than in 2.0 (0.77 of the count against 0.90).

Step faults on the 2.1 databases
--------------------------------

``make step-faults`` ran on the routed databases of this layout. The tap step
stopped as it must::

  step faults: tap: height_tap.sh failed as expected:
      Error: height_tap.tcl, 144 tap: no choice of masters brings the window within 0.05 ns, best setup 1.733 hold -3.331

The slew step at first passed on its prepared database, and the target failed::

  step faults: slew: clock_slew.sh passed on a database that it cannot close

The prepared net (a readout leaf with four loads) kept its pins under the limit
with two loads moved 800 um apart to the left and right edges, because the tree's
leaf buffer and its Metal4 and Metal5 wires drive them well. The case now moves the
two loads to opposite corners of the core, in the side columns, and the step
stopped as it must::

  clock slew u_core.u_readout.u_cordic.stage[0][299]$_DFF_P_/CLK 0.200 ns on clknet_leaf_125_clock_tap_readout_net_9513
  clock slew: pins still over the limit after buffering: clock_slew_net_9935 {...}

(the two pins at 1.059 and 0.908 ns after the step's buffer).

Not run here
------------

* The kit's extra rules on the release GDS, in a run of their own (r16).
* The clean-checkout run of the release commit is r15.


Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it
and reported faults that they could show. A second round of cases came from a reading
of the plan and the requirements. Every row below holds for the plan as it stood, and
the plan was changed as stated. The last column names the bench run (tb/README.rst),
script or run record that covers the case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The height was taken as 4m + 2 phi/pi, but the terms give a = (pi/2)(c - h), so a surface at 101.00 frames came out at 99.00. A model written from the same formula agrees with the RTL.
     - high
     - psi = (c - 2 phi/pi) mod 4, and h = 4m + psi nearest the coarse height c + d, with the peak index stored as c = k - 2.
     - model check against synthetic surfaces of known height; bench run quarter
   * - R2
     - The window compared whole fringe orders, so near h = 4m + 2 two neighbours 0.02 frame apart differ by one order. On a flat surface at 102.0 frames 53 of 200 pixels were moved by 4 frames.
     - high
     - Median of the five heights, invalid pixels left out; a height more than 2 frames from it is moved by 4 round((median - h)/4).
     - bench run window
   * - R3
     - A reset of one domain reached the other FIFO side only through a synchronizer. A camera reset with the write pointer at 6 could show the core 7, 1 or 0, and a core reset with cam_clk stopped left six stale entries.
     - high
     - Either reset clears both FIFO sides and the unpacker, the core side first blocking reads, then clearing the FIFO through a register that the camera side releases through its own synchronizer.
     - bench runs cam_reset, core_reset, reset_sweep
   * - R4
     - The controller's mux switched on raw scan_en while scan_clk was high, which gave a runt at each switch and could cut capture pulses.
     - high
     - scan_clk passes its own latch gate enabled by scan_en, the gated clocks are combined, and the tester protocol keeps scan_clk low around each scan_en change.
     - clock-controller simulation (make occ), on RTL and netlist
   * - R5
     - A falling-edge register at the head of a chain captures 20 ns after the rising edge, when scan_in may still change. At the fast corner it missed setup by 0.15 to 0.4 ns.
     - high
     - Every chain starts with a rising-edge register, then a low-transparent lockup latch ahead of the falling-edge registers.
     - shift-mode timing in sign-off; scan flush simulation
   * - R6
     - Frames 0 to 3 wrote only samples, so an old peak (or random SRAM contents) could block every update and report an old index.
     - medium
     - Frame 0 writes the whole 128-bit word with zero modulation fields and cleared flags.
     - bench run second_dimmer; gate simulation from random starts
   * - R7
     - An asynchronous core reset of the output registers and the divider changed the pins at any phase of hgt_clk and gave hgt_clk a short phase.
     - medium
     - The output registers and the divider take a synchronized reset synchronously.
     - bench run output_reset
   * - R8
     - The one-lane fallback kept the 50 MHz camera, which outruns one lane after about 64 pixels, and cannot meet the throughput target.
     - medium
     - Two lanes unless the two-lane count overruns 31,000 by more than one lane falls short; one lane needs a 25 MHz camera and a decided change of the target.
     - first-synthesis cell count in the run records
   * - R9
     - At the height pins the data may lead the clock edge by at most 0.90 ns and lag by 1.45 ns. The pads' rise and fall differ by 0.55 ns, so 0.4 ns of tree skew broke setup.
     - medium
     - The divider is tapped about 0.3 ns after the output registers, and that branch holds its skew within 0.15 ns.
     - sign-off output budgets on hgt_data and hgt_valid
   * - R10
     - The planned core was 1,780 um wide, but an SRAM row with spine and side columns is 1,801 um, and the east pad row sets a floor on the height.
     - medium
     - Start from a 2.53 x 3.80 mm die; the outline at freeze is the largest of the area at 52%, the row width and the longest pad row.
     - floorplan check in CI; utilization script
   * - R11
     - The cell table summed to 29,900, not the total stated.
     - low
     - Total corrected.
     - first-synthesis cell count in the run records

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The median of an even number of heights was not defined. At a true step 100, 100, 110, 110 pixel 1 has four window heights, and the mean of the middle two moves it to 104.
     - medium
     - For an even count the middle height nearer to the pixel's own is taken, the lower one on a tie. Shortened windows at the line ends and the rounding of halves are stated.
     - bench run window; model
   * - S2
     - cam_rst_n cleared the unpacker's strobe asynchronously while a configuration register, which is not on that reset, sampled it. A write of 0x0100 over 0x00FF could end as 0x01FF.
     - high
     - The core side sees cam_rst_n through a synchronizer, blocks configuration writes and FIFO reads first, and clears the FIFO one cycle later.
     - bench runs cam_reset, reset_sweep
   * - S3
     - With the camera 100 ppm fast and one blank word per line, the FIFO filled after about 156 frames, and pixels then went to wrong addresses.
     - high
     - Minimum blanking of 8 camera periods a line and a clock tolerance of 100 ppm are specified, and only entries that hold a valid word are written.
     - bench run fifo_rate
   * - S4
     - The transmitter used an asynchronously asserted reset as synchronous data, so hgt_valid could be captured high with some height bits already cleared.
     - high
     - The transmitter and the readout take a reset from two core_clk flops without an asynchronous clear, so assertion is synchronous too.
     - bench run output_reset
   * - S5
     - A start command during a scan had no defined outcome. Read literally, it restarted the scan at the next frame and the running scan gave no heights.
     - medium
     - A start during a scan or a readout is held until the readout has ended, at most one is held, and core_rst_n clears it.
     - bench run config
   * - S6
     - A fringe-order correction could make a height negative, which wraps to a valid-looking 4095.5 frames in unsigned 12.8.
     - medium
     - The correction is computed with a sign, and a result below 0 or above 0xFFFFE is sent as the invalid code.
     - bench run window; model

Review of the first full pass
-----------------------------

These cases come from a reading of the constraints, RTL, flow scripts and run records
of the first full layout (r03); nothing was run for the reading itself. Each was then
given the test, assertion or timing check named in the last column, and that was run
on the design as it stood. Where it failed, the design was fixed at the cause.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - #
     - failing case
     - fix and result
     - covered by
   * - L1
     - hgt_clk's edges come from falling edges of core_clk and the height data from its rising edges, while the constraints assumed exactly 50% duty. With r03's margins at the pins (setup 0.508 ns, hold 0.337 ns) a 55% oscillator moves every hgt_clk edge by 0.5 ns and leaves about -0.16 ns of hold. The camera's half-cycle captures depend on cam_clk's duty in the same way.
     - Fixed. The interface note gives each clock's duty range at its pin (cam_clk 45 to 55%, core_clk 48 to 52%, scan_clk 40 to 60%). The constraints add the range as inter-clock uncertainty on half-cycle paths and on every path into the height window, so sign-off times both extremes.
     - sign-off setup and hold on the height and camera ports in func and capture at every corner; r04: height window 0.277 ns setup and 0.055 ns hold at the duty extremes
   * - L2
     - The scan clock gate's latch is transparent only while scan_clk is low. With scan_clk parked high from power-up it keeps its power-up value, and a 1 there holds the controller's OR output high, so no functional edge passes. func.sdc assumed the gated output at 0.
     - Fixed. The OR cell became an AND-OR cell whose scan input is enabled by test_mode, so func mode does not depend on the latch. The interface note allows scan_clk at either level in operation.
     - clock-controller simulation runs with scan_clk high from all-ones and random starts, RTL and final netlist; they failed on the RTL and netlist of r03 and pass on r04
   * - L3
     - scan_en's fall into capture was timed only against scan_clk with a multicycle of two periods (80 ns), while the first capture pulse leaves a controller about two functional cycles after the fall reaches its synchronizer. A slow scan_en net would leave some flops shifting at the launch pulse.
     - Fixed. shift.sdc bounds scan_en to every scan enable pin (scan flops and the lane and readout clock gates) at 10 ns from its fall at the pin. The clock-controller simulation measures the shortest fall-to-pulse time and fails unless it is 1.5 times that bound.
     - sign-off slack on the bound in shift mode (4.34 ns at slow, r04); clock-controller simulation (shortest fall-to-pulse 20.0 ns)
   * - L4
     - In capture test_mode bypasses the reset synchronizers, but capture.sdc held neither reset, their 10 ns bound referred to no edge, and removal was never checked, while the tester protocol held them high only in shift.
     - Fixed. The protocol holds both resets high whenever test_mode is 1, capture.sdc holds them by case analysis as shift.sdc does, and the clock-controller simulation's protocol monitor flags a reset low in a test mode.
     - capture.sdc; protocol monitor with an expected-fail run (r04)
   * - L5
     - The read pointer's Gray bits were bounded at 10 ns, which equals the shortest time between two of its changes. Path spread under that bound plus the source tree's skew can exceed the interval, so the camera side can capture a code that is neither the old nor the new pointer.
     - Fixed. Each pointer's bits are bounded to half the shortest time between its changes: 5 ns for the read pointer (an entry with one valid word pops in one core cycle) and 10 ns for the write pointer (one write a cam_clk period).
     - sign-off slack on the crossing bounds in func and capture (read pointer 4.18 ns under 5 ns, r04)
   * - L6
     - r03 was credited to a commit, but nothing tied the signed layout to it, and the flow ran in another build folder.
     - Fixed. make signoff writes the commit and the tree's changes before the flow starts, marks a run from a changed tree, and keeps the record beside the figures in runs/. r04 was built and signed from a committed state in the default build folder.
     - runs/signoff_provenance.txt of r04
   * - L7
     - The plan promised spare cells for metal-only changes, and the layout had none.
     - Fixed. A scripted stage adds clusters of gates, a scan flop with reset and tie cells after global placement, in the lane channels and the central band beside the logic.
     - r04 layout (424 spares in 53 clusters); sign-off structure, equivalence and clock checks
   * - L8
     - The die was 4% over the area that 52% utilization gives, because the east row of 38 pads (two core pairs) set its height.
     - Fixed. The east edge keeps one core pair (36 pads) and the other moves south; the die is 2,414 x 3,621 um, held by a goal of at most 8.75 mm2 on die_area_um2.
     - sign-off goals; own outline check on r04 (8.741 mm2, aspect 1.500, 52.13%)

Review of release 1.0
---------------------

These cases come from a reading of the repository at release 1.0's last record
(commit 1b94798) and from one clean-checkout ``make signoff`` of it; nothing else
was run for the reading. Each row ends with its resolution: fixed, already handled,
wrong, or still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - failing case
     - fix and result
     - covered by
   * - V1
     - The README gave core_clk skew 0.55 ns as meeting 0.6 ns, but that figure covers only the registers behind the controllers. The SRAM clock pins arrive 0.60 to 0.82 ns ahead of their capture registers by design, so the spread over every core_clk sink is at least 0.82 ns, and nothing said so.
     - Fixed. The plan's definition stays: the skew target is taken over the registers behind each controller, and each SRAM pin leads its capture registers for the 7.6 ns read path. The definition now stands beside every skew figure in the README, the plan and the integration notes. make clock-tree also prints the spread over every sink of each domain, SRAM pins, the controllers' registers, lockup latches and spare flops included, for each mode and corner. On release 1.0 at the slow corner it is 2.19 ns for core_clk in func, 0.97 ns behind the controller.
     - make clock-tree (both layouts in make signoff); its sink check fails on a copy with the SRAM clock pins cut
   * - V2
     - scripts/extra_drc_stand.csv pinned M2.c1 at 14 markers while its own reason said that a whole-die run of the rule finds 32, so the tiles lose markers and "no marker lies in the project's own drawing" was not shown. The script also ran again a check that sign-off makes (decks.extra_rules).
     - Fixed. scripts/extra_drc.py, its list and its plate left make signoff and the repository, and r06 stays as the record of what was run. signoff/mezdra_extra_rules.toml is release 1.0's configuration with decks.extra_rules on and the same locked limits. Its run with --only drc on the release layout passed in 3 h 53 min with 0 markers (862 rules). Sign-off takes the kit's SRAM, pads and bond pads as black boxes, so nothing inside them is judged and signoff/pending needs no row. The README says so.
     - sign-off drc with the extra rules (r08)
   * - V3
     - The hgt_clk divider tap is set open-loop from placement estimates with fixed delay steps and is not checked again after routing. At 50% duty the height window is 0.30 ns out of balance at slow (capture: setup 0.559 ns, hold 0.255 ns), which the duty range turns into the design's worst slack, 0.055 ns of hold, while fast keeps 0.489 ns. The plan gave the pad's falling-edge lag as both 0.55 and 0.64 ns.
     - Still open, listed in the README. The plan now gives each pad figure once with its source: the output pads are slower on a rising edge, by 0.16 to 0.20 ns at slow, and the core_clk input pad lags on a falling edge by 0.67 ns at slow and 0.28 ns at fast. The rebalance (the tap about 0.15 ns earlier, set from slow hold against fast setup and checked after routing one corner per session) moves cells, which a metal-only release cannot do, so it waited for a new base layout. Fixed in release 2.0: the tap step sets the tap on the routed layout from the flow's extraction, one corner a session, until both sides are within 0.05 ns.
     - sign-off slack on the height ports: 0.055 ns of hold in releases 1.0 and 1.1; 0.198 ns before and 0.238 ns after the edge in release 2.0 (r11, r12)
   * - V4
     - The plan said that a spare flop sits with its clock low and joins no tree, while the 53 spare flops hang on the lane and core clock nets. An ECO or a clock-power estimate made from the plan gets the wrong load.
     - Fixed. The plan describes the spare flop as a sink of the local tree, and the clock-tree report counts the sinks of each domain by kind: 53 spare flops on core_clk in func and capture and on scan_clk in shift.
     - make clock-tree (sink table; fails where a spare flop is missing from the sinks)
   * - V5
     - Figures disagreed or cited no run: 99.6% line coverage had no record, the latency "30 at most" stood against 29 in runs/signoff.csv, and r05 gave the extra-rules runset three hours where r06 gave 3 h 20 min.
     - Fixed. Coverage is 99.56% of lines (451 of 453) and 99.39% of branches in a function run of release 1.0 in r07. The recorded latency is the workload run's, 29 cycles; the largest over all runs is 30, in fifo_rate, from the same run. r05 wrote the three hours when that run was stopped, and no log kept the stop time, so three hours stands and r06 carries a note.
     - r07
   * - V6
     - A clean-checkout make signoff of 1b94798 (build/ empty, 15 cores) reproduced release 1.0 (same final netlist, SIGNOFF PASS with 31 checks, 8 of 8 own steps) but took 79 minutes to the end of the seventh own script and 222 minutes in all, against the README's 41 minutes and about 80 more for the extra-DRC step.
     - Fixed. Run times now give the machine's core count and the pinned thread counts, and say that they vary between machines. make signoff no longer runs the tiled extra rules (V2); it now rebuilds and signs off both releases, which took 65 minutes from a clean checkout on 15 cores (r08).
     - r08

Review of the withdraw ECO plan
-------------------------------

These cases come from a reading of the ECO plan (plan, section "Release 1.1:
withdraw command") against the control RTL, the spare-cell stage and sign-off's
frozen table. The plan was fixed as stated before the edit was made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - failing case
     - fix and result
     - covered by
   * - W1
     - scan_active's next state reads start_held's next state only through its idle term. A plain clear of scan_active on a withdraw would stop the lane clocks in the middle of a scan that holds a second command.
     - Fixed in the plan. Only start_held's next state takes the clear, and the edit moves both loads of start_held_next, the start_held flop and the idle-term gate, to the new next state. The cone comparison lists start_held and scan_active as the changed registers, and the edit checks that each of their flops reads the rewired net.
     - sign-off equiv and rtl on the ECO layout; bench run withdraw, a withdraw during a scan with a command held
   * - W2
     - The router moves neighbouring wires and clock trunks whatever their wire type, so an incremental route of the changed nets would also change clock wiring that the frozen clock tree and the timing depend on.
     - Fixed. The changed nets are routed in a scratch session in which every other net is special wiring of its own shapes, and only their wiring is copied back. Every clock net is then compared with release 1.0 step by step: 874 clock nets unchanged, and 12 nets rerouted in all.
     - clock-wiring comparison (fails on a copy of 1.0 with one clock wire lengthened by 1 um); make clock-tree and sign-off slack on the ECO layout; frozen clock_tree
   * - W3
     - The spares and their tie nets carry dont_touch, which an edit that connects them must lift, and a mark that stays off leaves the remaining spares open to repair in a later round.
     - Fixed. The edit lifts the mark from the five spares and two tie nets that it uses and sets it again after the edit.
     - the ECO stage's edit; the clock-wiring step checks that all 530 marked spares and 159 tie nets of 1.0 are still marked

Review of the release 2.0 plan
------------------------------

These cases come from a reading of the release 2.0 plan (plan, section "Release 2.0:
the next base layout") against the kit's SRAM and pad timing, the clock-tree stage,
the sign-off order and the scan stitching. The plan was fixed as stated before the
new layout was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - failing case
     - fix and result
     - covered by
   * - Y1
     - A first draft balanced the SRAM clock pins into the register window to bring every sink of core_clk within 0.6 ns. The kit gives the SRAM an input hold of 0.85 to 1.03 ns on A_DIN and 0.67 to 0.85 ns on the address pins at slow (0.25 to 0.40 ns at fast), against a register clock-to-Q near 0.5 ns. Without the lead about 350 write-port pins miss hold by roughly 0.4 ns at slow in every mode, as r01 already showed with ideal clocks.
     - Fixed. The lead stays, derived from the read path and the SRAM input hold. The clock-tree report gives each SRAM's input hold slack and read slack beside its lead.
     - make clock-tree; sign-off slack at slow and fast in every mode
   * - Y2
     - The tap step read sign-off's extraction, which exists only after fill and the final GDS, while the extra-rules run was to start as soon as a filled GDS existed. A tap swap after that start changes the base layers, so the four-hour run would check a layout that is never handed off.
     - Fixed. The tap is closed on the routed database with the flow's own extraction, before the final stage. The extra rules start on the final filled GDS only.
     - the tap step's report; sign-off's extra rules on the 2.0 GDS
   * - Y3
     - The plan said that the test team reuses the test program. Chains are stitched from placement, and synthesis keeps other members of merged register groups, so every chain's length and bit order change, and 1.x patterns fail at the first unload.
     - Fixed. The pin map, tester protocol and timing sets carry over. The chain list is regenerated from the 2.0 netlist and handed off with it, checked by the scan flush.
     - make scan-flush on the 2.0 netlist; integration notes

Restitching the transmitter's scan registers would not raise the 0.080 ns hold
minimum at fast, which comes from the 0.26 ns clock offset to lane 1 and the hold
repair margin, not from the length of the hop, so the restitch was taken out of the
plan. The height-window arithmetic, the read path with the lead kept, the withdraw
term against 1.1's gates and the outline were read and found sound.

Review of release 1.1
---------------------

These cases come from a reading of the repository at commit 2f72a8b and from one
clean-checkout ``make signoff`` of it; nothing else was run for the reading. Each row
ends with its resolution. Three of them were left half done by release 2.0 and were
finished with the review of release 2.0 below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - failing case
     - fix and result
     - covered by
   * - X1
     - The kit's extra rules had run on release 1.0's layout only, while release 1.1's GDS is the part handed off. That its 12 changed nets pass the main rules is an argument, not a run.
     - Fixed. Sign-off with the extra rules on (signoff/mezdra_extra_rules.toml, built for the 1.1 layout, ``--only drc``) passed on the 1.1 GDS with 0 markers, 862 rules, in 4 h 20 min.
     - sign-off drc with the extra rules on the 1.1 GDS (r09)
   * - X2
     - second_dimmer ran in the 1.1 configuration as an extra bench on the RTL only. Sign-off does not count an extra bench at a release, so no netlist of 1.1 ran the readout arithmetic case.
     - Fixed in release 2.0. The configuration has no extra bench, and the quarter run plays second_dimmer right after its own case, so sign-off's gate-level runs cover it on files.synth and on the final netlist.
     - sign-off bench and gatesim, 24 netlist runs (r11, r12)
   * - X3
     - The withdraw survivors were set aside by reasoning. Sign-off replaces a mutant that a proof shows to change no output, so the record must say whether the proof was undecided, and for which seed.
     - Not fixed in release 2.0, whose notes named the survivors without mutant, seed or verdict (Z3). Resolved with Z3.
     - sign-off mutants with the seeds named under Z3 (r13)
   * - X4
     - The plan derived the SRAM clock lead from the read path alone and never named the SRAM's input hold (0.85 to 1.03 ns on A_DIN at slow), which the same lead pays for. A later trim of the lead for skew would break hold at about 350 write-port pins.
     - Partly fixed in release 2.0: make clock-tree gives each SRAM's input hold slack and read slack beside its lead, and the 2.0 summary of the plan names the input hold, but the section "SRAM read path" still derived the lead from the read path (Z6). Fixed with Z6.
     - make clock-tree; plan, section "SRAM read path"
   * - X5
     - V3 stayed open in 1.1. The height window was 0.30 ns out of balance, and its hold at slow in capture, 0.055 ns, was the design's worst slack.
     - Fixed in release 2.0. The tap step closes the window on the routed layout: sign-off reads 0.198 ns before the edge and 0.238 ns after it.
     - the tap step's report; sign-off slack on the height ports (r11, r12)
   * - X6
     - The clean-checkout run of 2f72a8b reproduced both releases, but the release-netlist step failed, so the commit's make signoff ended "15 passed, 1 failed" against the README's 16 of 16, taken from c965d02. The step took the first SHA-256 under mezdra.v in doc/release.rst, which then belonged to 1.1.
     - Not fixed in release 2.0: the step still read the release notes and passed only because the 2.0 section came first (Z2). Fixed with Z2. The README's figures name the run and the commit that they come from.
     - make signoff, release-sums step, and its failing run (r13)

Review of release 2.0
---------------------

These cases come from a reading of the repository at commit 115faaa and from one
clean-checkout ``make signoff`` of it (build/ empty, 15 cores, 79 minutes), which
gave SIGNOFF PASS with 31 checks, 8 of 8 own steps, the final netlist equal to its
listed sum, and the README's figures. Nothing else was run for the reading. Release
2.0's layout and GDS stay as they are, so Z4 waits for the next layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - failing case
     - fix and result
     - covered by
   * - Z1
     - The findings of the release 1.1 reading (X1 to X6) had no table with their results, so a reader could not tell which were fixed.
     - Fixed. The X table above gives each its result.
     - this document
   * - Z2
     - X6 was not fixed. The release-netlist step still took the first SHA-256 under "mezdra.v" in doc/release.rst. It passed only because the 2.0 section came first, and it would break again when a section moved or the notes quoted another netlist.
     - Fixed. Each release's sums are a data file (doc/sums/release_1_0.csv, release_1_1.csv, release_2_0.csv) that the release notes quote as a table. The release-sums step of make signoff (scripts/release_sums.sh) reads the current release's file, fails on a line that it cannot parse, and compares the netlist and the chain list. It failed as it must on tests/cases/release_sums_wrong.csv, which lists 1.1's netlist sum for mezdra.v.
     - make signoff, release-sums step; its failing run (r13)
   * - Z3
     - X3 was not fixed. tb/README.rst said that draws with other seeds leave survivors in the withdraw logic, with no mutant, seed or proof verdict, so nobody could repeat them or tell an undecided proof from a missing test.
     - Fixed. Draws with seeds 2 to 5 left 27 survivors, and seed 4 fell below the bar with 24 of 30. Three new cases (edges, fringe_order at the fringe-order boundary, line_joint with two lines back to back) and a run with scan_clk parked high now catch nine of them, and seed 4 passes. The other 18, the two withdraw survivors among them, change no output in any use that the interface note allows. tb/README.rst lists each with its seed, mutant, sign-off's proof verdict (12 not equivalent through the scan pins, 6 undecided) and the reason. The default draw keeps its one survivor in the CORDIC.
     - sign-off mutants with seeds 2 to 5 (r13)
   * - Z4
     - The clock-pin slew step buffers a lane 1 register after routing, because one leaf net of the tree, driven by a buf_16, reaches two loads 435 and 594 um away across the lane channel. The buffer delays that register, which makes the scan hop into it the chip's worst hold, 0.054 ns at fast. The cause is the tree build's leaf clustering, not the pin.
     - Fixed in release 2.1. The lane's registers in its channel and those in the central band get taps of their own behind one buffer at the lane gate, so the tree builder never groups sinks from both sides of an SRAM row under one leaf. make clock-tree reports the longest leaf net and fails on one with pins on both sides of a row; it failed on the 2.0 routed layout (one leaf of lane 1, 493 um). On 2.1 it finds 567 leaf nets, none across a row, the longest 525 um (lane 1's SRAM clock net in its channel). The slew step found nothing to buffer (worst 0.117 ns), and the worst hold is 0.071 ns at fast.
     - make clock-tree, the slew step's report, and sign-off clocks and slack on the 2.1 layout (r14)
   * - Z5
     - The tap and slew steps stop the flow when they cannot close, but neither had been seen to fail on a bad input. A step that is never seen to fail cannot be trusted to guard the next layout.
     - Fixed. make step-faults prepares two databases from the flow's own and runs each step on its copy. With the hgt_clk pad swapped to the kit's 4 mA cell, the tap step stopped in its second round with "no choice of masters brings the window within 0.05 ns" (best setup 1.730 ns, hold -3.326 ns). With two loads of one clock net moved to the core's edges, the slew step buffered them and stopped with three pins still at 0.27 to 0.28 ns. The target passes only when both steps stop for that reason.
     - make step-faults (r13)
   * - Z6
     - X4 was only partly fixed. The plan's section "SRAM read path" still derived the lead from the read path alone, and the SRAM input hold appeared only in the 2.0 summary.
     - Fixed. The section derives the lead from the read path and the input hold, and gives the clock-tree report's lead, input hold slack and read slack at slow and fast.
     - plan, section "SRAM read path"; make clock-tree

Review of the release 2.1 plan
------------------------------

These cases come from a reading of the release 2.1 plan (plan, section "Release
2.1") against the requirements, the lane, the SRAM
wrapper, the readout, the model, the kit's SRAM Liberty and models, and release 2.0's
sign-off outputs, with a few seconds of the model over the committed cases. The plan
was fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - failing case
     - fix and result
     - covered by
   * - P1
     - About 510 registers fewer (about 32,000 um2 of cells) take the utilization from 52.17% to about 51.5 to 51.6%, at or below the edge of the outline check's 52% +/- 0.5 points, while the plan kept the die and claimed every target held.
     - Fixed. Placed in the 2.0 die, release 2.1 measured 50.36% (2.0: 51.11% at the same stage, 52.17% final), which with 2.0's growth after placement ends near 51.4%, below the band. The outline was recomputed by the rule of RTL freeze: die 2,404 x 3,606 um (8.669 mm2), pads at the same pitch, and the final layout measures 51.78%. The integration notes and doc/pads.rst give the new die and pad positions. No cells were added.
     - make outline and sign-off goals on the 2.1 layout (r14)
   * - P2
     - The cases had no pixel with a peak above THRESHOLD at c = 2 or c = F - 3, and no scan at THRESHOLD 0, so a before-valid taken from frame 4 instead of frame 5, or a cold word left uncleared at frame 0, would give other heights that no run sees. Locking the bench as it stood would have locked that gap.
     - Fixed. The quarter run plays the edges case after second_dimmer: peaks at c = 2, 3, F - 4 and F - 3 above THRESHOLD, then a scan at THRESHOLD 0 over pixels that peaked before and have no modulation. It passes on the 2.0 RTL, files.synth and the 2.0 final netlist. Three edits of the lane on copies of the 2.0 RTL (before-valid at c = 2, after-valid at c = F - 3, peak fields kept through frame 0) each fail the quarter run at the scan meant for them. The fringe_order case, added for Z3, also shows a fraction d8 one step off, as a wrong Mb or Mf would give, in pixels whose fringe order it decides.
     - the edges case in the quarter run, on the RTL, files.synth and the 2.0 final netlist; each fault seen to fail (r13)
   * - P3
     - The estimate counted accesses, while sign-off weights each conditional power entry of the macro by the product of its pins' duties. Release 2.0's 69.1 mW is 26.0 uJ by that rule, not 28.9, and the 2.1 figure depends on how the port enables are wired.
     - Fixed. The wiring stays (MEN with WEN on port A, MEN with REN on port B). make sram-access reports both figures for the workload: 18.38 uJ by access count (48.9 mW over the run) against sign-off's 37.5 mW for the SRAMs, where 2.0 had 28.89 uJ (76.9 mW) against 69.1 mW. Sign-off's power on the workload is 66.9 mW, 36% below 2.0 and below the plan's expected 71 to 80 mW, mainly because the clock tree fell from 13.9 to 10.3 mW, which the estimate did not count.
     - make sram-access on the RTL and the final netlist; sign-off power on the 2.1 layout (r14)

Review of the bench edge-scan job
---------------------------------

These cases come from a reading of the edges, fringe_order and line_joint cases,
the bench's changes, the three lane faults and their failing lines in r13, the
release-sums step and its sums files, the step-faults script and the review tables
at commit 1aa3711. The locked bench was tried in a scratch copy. It passes on
1aa3711 and 5fddd6c, and fails on a changed case file, a changed bench and on
0a3d5dc. No flow was run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - failing case
     - fix and result
     - covered by
   * - Q1
     - The README named 0a3d5dc as the commit that rebuilds release 2.0. With the bench and cases locked as at 1aa3711, that commit's older bench and cases no longer compare equal, so its sign-off fails the lock.
     - Fixed. The README and the release notes name 1aa3711, which builds the same netlist and chain list as 0a3d5dc (r13), for release 2.0.
     - README; release notes, section "Release 2.0"

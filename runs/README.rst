Run records
===========

One row per run that decided something. Slack is in ns at the slow corner for
setup and at the fast corner for hold, read by the flow's own timer; sign-off
figures are marked as such. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - r01
     - see record
     - detailed placement
     - 1.553 (core_clk_occ); hgt_clk not judged, see record
     - 0 outside hgt_clk
     - -0.270 (ideal clocks)
     - GPL 0.099
     - not run
     - 0.39
     - r01_trial_placement.rst
   * - r02
     - 3ad26af
     - GDS, full sign-off to LVS and main DRC
     - setup met on every register path; -9.03 from scan_in (constraint)
     - see record
     - -0.171 (slow, func)
     - 0
     - 0 router; DRC: TopVia2 324, density
     - 0.45
     - r02_first_full_signoff.rst
   * - r03
     - 66e3658
     - filled GDS, full sign-off: SIGNOFF PASS
     - 0.458
     - 0
     - 0.070
     - 0
     - 0
     - 0.44
     - r03_final_signoff.rst
   * - r04
     - 2d51b8f
     - filled GDS at the frozen outline, full sign-off: SIGNOFF PASS
     - 0.277 (sign-off, hgt_data at fast)
     - 0
     - 0.055 (sign-off, hgt_data at slow)
     - 0
     - 0
     - 0.44
     - r04_closure_signoff.rst
   * - r05
     - b9c5103
     - clean checkout to filled GDS, release sign-off: SIGNOFF PASS
     - 0.277 (sign-off, same layout as r04)
     - 0
     - 0.055 (sign-off)
     - 0
     - 0
     - 0.44
     - r05_release.rst
   * - r06
     - 4356d3f
     - the kit's extra DRC rules on the r05 GDS, in 16 tiles
     - not run (same layout as r04)
     - not run
     - not run
     - not run
     - extra rules: markers only inside the kit's cells, listed as standing
     - 0.44
     - r06_extra_drc.rst
   * - r07
     - see record (working tree of the release 1.1 commit)
     - withdraw ECO on the r05 database, filled GDS, full sign-off of both releases: SIGNOFF PASS
     - 0.277 (sign-off, unchanged from 1.0)
     - 0
     - 0.055 (sign-off, unchanged)
     - 0
     - 0
     - 0.44
     - r07_eco_withdraw.rst
   * - r08
     - c965d02
     - clean checkout to both releases' filled GDS, full sign-off of both: SIGNOFF PASS
     - 0.277 (sign-off, both releases)
     - 0
     - 0.055 (sign-off, both releases)
     - 0
     - 0; the kit's extra rules in sign-off on 1.0: 0
     - 0.44
     - r08_release_1_1.rst
   * - r09
     - b06b342
     - the kit's extra rules in sign-off on the release 1.1 GDS
     - not run (same layout as r08)
     - not run
     - not run
     - not run
     - extra rules in sign-off on 1.1: 0
     - 0.44
     - r09_extra_rules_1_1.rst
   * - r10
     - 1a85ca9
     - release 2.0: filled GDS with the tap step, full sign-off: every layout check passes, record and netlist sum still 1.0's
     - 0.205 (sign-off, height window at slow)
     - 0
     - 0.073 (sign-off, fast)
     - 0
     - 0
     - 0.44
     - r10_release_2_0_first_layout.rst
   * - r11
     - 4c0bebc, 6eca00b
     - release 2.0 with 53 spare clusters: clock-pin slew miss, slew step, full sign-off: SIGNOFF PASS
     - 0.198 (sign-off, height window at slow)
     - 0
     - 0.054 (sign-off, fast)
     - 0
     - 0
     - 0.45
     - r11_release_2_0_layout.rst
   * - r12
     - 0a3d5dc
     - release 2.0 from a clean checkout, and the kit's extra rules on its GDS
     - 0.198 (sign-off, same layout as r11)
     - 0
     - 0.054 (sign-off)
     - 0
     - 0; extra rules in sign-off on 2.0: 0
     - 0.45
     - r12_release_2_0.rst
   * - r13
     - 0e72f42 to 5fddd6c
     - bench edge scans, fringe-order and line-joint cases, other mutant draws, failing runs of the release-sums, tap and slew steps; release 2.0 from a clean checkout
     - 0.198 (sign-off, same layout as r11)
     - 0
     - 0.054 (sign-off)
     - 0
     - 0
     - 0.45
     - r13_bench_edges.rst
   * - r14
     - 1a7a35a to 4aca98a
     - release 2.1: power by unit of 2.0, hot and cold state words, make sram-access, outline recomputed, lane taps per side of the SRAM rows, divider tap, post-route load check, full sign-off: SIGNOFF PASS
     - 0.212 (sign-off, height window at typical)
     - 0
     - 0.071 (sign-off, fast)
     - 0
     - 0
     - 0.40
     - r14_release_2_1_layout.rst
   * - r15
     - 4f1a35b
     - release 2.1 from a clean checkout: SIGNOFF PASS with the record compared, 9 of 9 own steps; CI on a clean clone
     - 0.212 (sign-off, same layout as r14)
     - 0
     - 0.071 (sign-off)
     - 0
     - 0
     - 0.40
     - r15_release_2_1_clean.rst
   * - r16
     - 4f1a35b
     - the kit's extra rules in sign-off on the release 2.1 GDS
     - not timed
     - not timed
     - not timed
     - not routed
     - extra rules in sign-off on 2.1: 0
     - 0.40
     - r16_extra_rules_2_1.rst
   * - r17
     - dc0fee7
     - every stage's input list names the files that its scripts and reports source, an edit of clock_wires.tcl reruns the tree; release 2.1 from a clean checkout: SIGNOFF PASS with the record compared, 9 of 9 own steps; CI on a clean clone
     - 0.212 (sign-off, same layout as r14)
     - 0
     - 0.071 (sign-off)
     - 0
     - 0
     - 0.40
     - r17_stage_inputs.rst
   * - r18
     - bc504cd
     - the release 2.1 GDS rebuilt from a clean folder; the kit's decks where pad cells abut and a strict antenna deck, both failing on it (82 Cnt.b markers at two IOVDD pad edges, 5 SRAM address nets at 223.5 to 255.5)
     - not run (same layout as r14)
     - not run
     - not run
     - not run
     - pad drc 82 markers, antenna 10 gates over 200
     - 0.40
     - r18_pad_and_antenna_checks.rst
   * - r19
     - 783f127
     - release 2.1.1: fillers beside every supply pad, diodes at the SRAM pins, the tap step sizing the divider buffer, the slew step's buffer at the pins; full sign-off with the record written, 10 of 11 own steps
     - 0.184 (sign-off, height window at slow)
     - 0
     - 0.044 (sign-off, fast, shift)
     - 0
     - 0
     - 0.41
     - r19_release_2_1_1_layout.rst
   * - r20
     - 2895205
     - release 2.1.2: the diode join stage (11 diodes) on the r19 layout; full sign-off with the record compared, 11 of 11 own steps; rebuilt from a clean checkout with the same databases, SIGNOFF PASS and 11 of 11 own steps, worst gate in the antenna deck 189.9; the kit's extra rules passed on its GDS
     - 0.183 (sign-off, height window at slow)
     - 0
     - 0.044 (sign-off, fast, shift)
     - 0
     - 0
     - 0.41
     - r20_release_2_1_2_layout.rst

r17: stage inputs of the flow, and release 2.1 from a clean checkout of dc0fee7
================================================================================

Cause and fix
-------------

flow/clock_tree.tcl sources flow/clock_wires.tcl, which sets the clock wire RC that
the tree is built on, but the clock-tree stage's input list in flow/flow.mk held only
clock_tree.tcl, clock_pins.tcl and post_cts.tcl. clock_wires.tcl was listed for the
final stage alone. An edit of it in a working build therefore left cts.done current,
and ``make final`` or ``make signoff`` reran only the final stage and its reports on
a tree built with the old settings. The same gap was in the reports that the tree
and global-route stages run (place_report.tcl and clock_report.tcl, which source
clock_wires.tcl, clock_pins.tcl and the flow SDC), and in the tap and slew steps,
whose reroute sources fastroute.tcl and pre_global_route.tcl. The place report
depended on its script by date.

Commit dc0fee7 makes every list from the tree on name each file of the repository
that the stage's scripts and reports source, the flow SDC and its parts included,
and gives the place report a content hash. At the placement stage place_report.tcl
sources no clock file (its clock section is skipped before the tree is built), so
its list holds the script alone. The synthesis, floorplan and placement lists are
unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - files added to its list
   * - clock tree
     - flow SDC and parts, clock_wires.tcl, place_report.tcl, clock_report.tcl
   * - global route
     - flow SDC and parts, place_report.tcl, clock_wires.tcl, clock_pins.tcl
   * - tap, slew
     - flow SDC and parts, fastroute.tcl, pre_global_route.tcl
   * - final
     - flow SDC and parts
   * - place report
     - content hash of place_report.tcl, in place of its date

An edit in a working build
--------------------------

A clone of dc0fee7 with its own empty build folder ran ``make cts place-report``
at 4 threads (19:19 to 19:26 UTC), then three more times. The stamps' times::

  after the build          synth 19:19:28  floorplan 19:19:54  place 19:21:41  cts 19:24:54  place_report 19:25:53
  again, nothing changed   no stage ran, every stamp as above
  touch place_report.tcl
    and clock_wires.tcl    no stage ran, every stamp as above
  clock_wires.tcl edited   cts 19:28:34, the other stamps as above

The edit changed the Metal5 clock wire resistance (``-h_resistance 6.84051E-04`` to
``7.52456E-04``). The fourth run's own lines show the tree stage and its reports
running again on the edited file::

  make --no-print-directory -C /opt/orfs/flow ... NUM_CORES=4 clean_cts
  make --no-print-directory -C /opt/orfs/flow ... NUM_CORES=4 do-cts
  make ... run RUN_SCRIPT=.../flow/place_report.tcl REPORT_STAGE=cts RUN_LOG_NAME_STEM=cts_report
  for corner in slow fast; do CLOCK_ODB=.../4_cts.odb CLOCK_CORNER=$corner ... RUN_SCRIPT=.../flow/clock_report.tcl ...

The edit was then undone and that build was not used again. The tap, slew and final
stages were not run in it. Their lists were read with ``make`` and each file found
present.

Release 2.1 from a clean checkout
---------------------------------

A fresh clone of dc0fee7, with build/ a link to an empty folder, ran ``make
signoff`` with 8 cores on the 15-core machine::

  commit dc0fee76523a4a1388095391b4035e305e30c02b
  started 2026-12-27T19:18:42Z
  tree clean

The flow repeated r14 and r15 step for step::

  Post-route repair: 2 long nets buffered on the routed wiring
  tap window chosen: setup 0.216 hold 0.216 (sg13g2_buf_1 sg13g2_buf_8)
  height tap: window within 0.05 ns after round 1
  clock slew: every clock pin within the limit

The routed database and the netlist are those of release 2.1, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 of this run
     - release 2.1
   * - 6_final.odb
     - 143e928b05ca4332...
     - 143e928b05ca4332... (r16)
   * - mezdra.v
     - db14ac4955e02185...
     - db14ac4955e02185... (doc/sums/release_2_1.csv)
   * - mezdra_scan_chains.txt
     - 86e962f702a4d6c6...
     - 86e962f702a4d6c6... (doc/sums/release_2_1.csv)

The filled GDS and the SPEF files carry their time of writing, so their sums differ
from the release's (7843d190... for this GDS). They are written from the routed
database above.

Sign-off compared its figures with the record that r14 wrote, and every own step
passed::

  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=12989 die_area_um2=8.6688e+06 ... power_mw=66.924 period_ns=10 setup_slack_ns=0.2125 hold_slack_ns=0.071478 ...
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults
  === release-sums: pass
  === occ: pass
  === xcheck: pass
  === scan-flush: pass
  === clock-tree: pass
  === sram-access: pass
  === tm2-spacing: pass
  === outline: pass
  signoff: 9 passed, 0 failed

The whole run took 96 minutes: the flow 41, the fill and the views 8, sign-off 39
(its DRC 2,352 s) and the own steps 8. It is slower than r15's 54 minutes because
the working-build run above shared the machine for its first 10 minutes and CI for
9 minutes during sign-off.

CI on another fresh clone of 94f5819 (this fix and the interface note's changes),
with an empty HOME, passed 6 of 6 steps in 541 s at 8 threads and low priority::

  === model: pass
  === sram-access: pass
  === function: pass
  === place: pass
  === floorplan: pass
  === early: pass
  ci: 6 passed, 0 failed

Not run here: the kit's extra rules (r16, on the GDS of the same routed database)
and make step-faults (last run in r14).

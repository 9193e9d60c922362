r15: release 2.1 from a clean checkout
======================================

A fresh clone of commit 4f1a35b, with build/ a link to an empty folder, ran ``make
signoff`` with 8 cores on the 15-core machine. The extra rules of r16 ran beside it
on one or two cores. The provenance reads::

  commit 4f1a35bc9b48cc45252a859f0c1da1fab8d6abcc
  started 2026-12-27T09:10:42Z
  tree clean

The flow repeated the working build of r14 step for step::

  Post-route repair: 2 long nets buffered on the routed wiring
  tap window chosen: setup 0.216 hold 0.216 (sg13g2_buf_1 sg13g2_buf_8)
  height tap: window within 0.05 ns after round 1
  clock slew: every clock pin within the limit

Its routed database is byte for byte the working build's, and its netlist and chain
list have the sums of doc/sums/release_2_1.csv (db14ac49... and 86e962f7...).
Sign-off compared its figures with the record that r14 wrote, and every own step
passed::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults
  figures: ... synth_cells=12989 die_area_um2=8.6688e+06 ... power_mw=66.924 period_ns=10 setup_slack_ns=0.2125 hold_slack_ns=0.071478 ...
  === release-sums: pass
  === occ: pass
  === xcheck: pass
  === scan-flush: pass
  === clock-tree: pass
  === sram-access: pass
  === tm2-spacing: pass
  === outline: pass
  signoff: 9 passed, 0 failed

The whole run took 54 minutes, 32 of them for the flow, the fill and the views.

CI on another fresh clone of 4f1a35b, with an empty HOME, passed 6 of 6 steps in
5 minutes at 8 threads, at low priority beside this run::

  === sram-access: pass
  === function: pass
  === place: pass
  === floorplan: pass
  === early: pass
  ci: 6 passed, 0 failed

Not run here: the kit's extra rules (r16) and make step-faults, which ran on the
working build's databases in r14.

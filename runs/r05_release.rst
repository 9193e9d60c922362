r05: release 1.0 from a clean checkout
======================================

A fresh clone of commit b9c5103, with build/ an empty folder, ran
``make signoff SIGNOFF_RELEASE=1`` (flow at 8 threads, sign-off with 8 cores), which
built the layout from synthesis, filled it, built the views and ran
``signoff run --release`` and the project's own scripts. Its provenance::

  commit b9c510309075270d8f9976c16afe9ed806757f56
  started 2026-12-26T02:05:20Z
  tree clean

Result
------

::

  PASS  rebuilt      8 of 8 items passed, 0 s
  PASS  drc          3 of 3 items passed
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults
  === occ: pass
  === xcheck: pass
  === scan-flush: pass
  === clock-tree: pass
  === tm2-spacing: pass
  === outline: pass
  signoff: 7 passed, 0 failed

``make signoff`` took 2,449 s (41 minutes) on the empty build folder, while the extra
DRC run below used up to 15 threads beside it. ``make views`` afterwards took under a
second, because make signoff had built every view. Built alone from a finished layout,
the views take about 4 minutes: 2.3 minutes for sign-off's extraction in a run of its
own and 1.7 minutes for the models, pin table, pad list and read-back at 4 jobs.

The rebuilt layout is the layout of r04: 6_final.odb and the final netlist have the
same SHA-256 as r04's, the record check found every figure of r04 again, and
KLayout's strmxor found no difference between the two filled GDS files ("No
differences found"). The GDS and SPEF bytes differ only in the times written into
them.

Two runs before this one failed and were fixed at the cause:

* The release of commit 87340c3 in the working build folder passed (31 passed,
  SIGNOFF PASS) with views built there. A clean checkout of the next commit then
  failed rebuilt: write_timing_model had listed the two timing groups of cam_rst_n
  in the other order (``2 entries differ ... mezdra/cam_rst_n/timing``). The models'
  timing groups are now sorted before they are written.
* CI's placed-design check held the placed design to the final 52% and failed at
  51.1%; it now asks 50.5% at placement, and 52% stays on the final layout.

Extra DRC rules
---------------

Sign-off leaves the kit's extra rules out above 10,000 cells. The kit's run_drc.py
was run once on sign-off's checked copy of the r04 GDS (pins on datatype 20 as well),
with the extra rules on and density left to sign-off::

  run_drc.py --path=checked.gds --topcell=mezdra --run_dir=run --mp=4 --no_density

The 37 tables of the main rule set all
finished (the longest, angle, in 13 minutes). Their only markers are recommended
rules at the bond pads::

  861 Pad.fR_M2   103 Pad.fR_M3   103 Pad.fR_M4   103 Pad.fR_M5
  103 Pad.fR_TM1  157 Pad.fR_TM2
  "6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um"

All 1,430 lie within 143 um of the die edge, in the bond pads and pad cells of all
103 pads, and none elsewhere. They concern the metal leaving the kit's bond pad into
the kit's I/O cell, which the project places but does not draw, and they are
recommended, not required. They stand, with that reason.

The extra-rules runset (sg13g2_maximal) started at 00:44 on 15 threads and had
written nothing past its set-up after three hours (about 180 CPU minutes) when the
session had to end; it logs only at its end. It was stopped unfinished, so the extra
rules have no result: this stays open, and a run of that runset alone, given several
hours on the release GDS, is what would close it.

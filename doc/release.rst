Mezdra-WLI release 1.0
======================

Release 1.0 is the layout at the frozen outline that the committed flow builds from
commit b9c5103. A clean checkout of that commit with an empty build folder ran
``make signoff SIGNOFF_RELEASE=1``: the flow from synthesis to the filled GDS at 8
threads, the views, ``signoff run signoff/mezdra.toml --release`` with 8 cores, and
the project's own scripts, in 41 minutes. The provenance written before the flow
started reads ``commit b9c5103 ... tree clean``. The run is recorded in
runs/r05_release.rst. It rebuilt the layout of r04 (runs/r04_closure_signoff.rst)
exactly, the same 6_final.odb and netlist, and the release's record check matched
r04's figures.

Verdict
-------

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults
  signoff: 7 passed, 0 failed

The own scripts were the clock-controller simulation (36 runs), the four-state reset
check, the scan flush of all eight chains, the clock-tree figures (134 items), the
TopMetal2 spacing check and the outline check.

Views
-----

The small views are committed, and sign-off's rebuilt check held them to the views
that ``make views`` built from the release layout:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - views/mezdra.lef
   * - timing models
     - views/mezdra_slow_1p08V_125C.lib, views/mezdra_typ_1p20V_25C.lib, views/mezdra_fast_1p32V_m40C.lib
   * - constraints
     - views/mezdra_func.sdc, views/mezdra_shift.sdc, views/mezdra_capture.sdc
   * - pad list
     - doc/pads.rst

The GDS, netlist and SPEF are build products of ``make views`` (build/views), with
these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - mezdra.gds (filled, top cell mezdra)
     - 15f3c8c08028b2169166b6a1a589d653e633331a3254045161c9488e7f4c9f21
   * - mezdra.v
     - 396134e5adc6da143418b5a0b815786e6b9303a8e2cbaa82faa470063e451bc4
   * - mezdra_slow_1p08V_125C.spef
     - 0f4844056e9fe05a3d667b146b2d925be20f0cd32fc608a7ec62245922bbda00
   * - mezdra_typ_1p20V_25C.spef
     - 8cf05b03b4f9651edbb5f716c708f7e15a565c37c2c5fa3783154914da7d5a43
   * - mezdra_fast_1p32V_m40C.spef
     - e23e13bbeeca82d88e14acb9114e94a0c3500255c50acc77d422a7fc3dc1352f

The GDS carries the time of writing in its library and structure headers, and each
SPEF in its ``*DATE`` line, so another build of the same commit gives the same
netlist but other sums for these files. The LEF, the models and the SDCs have no
such field.

Open items
----------

The release run passed with signoff/pending empty. The kit's extra DRC rules, which
sign-off leaves out above 10,000 cells, ran after it on the same layout:

* The kit's run_drc.py ran once on the release layout. Its main tables found only
  1,430 markers of recommended Pad.fR rules at the kit's bond pads, which stand
  (runs/r05_release.rst). Its extra-rules runset had not finished after three hours
  and was stopped.
* The extra-rules runset then ran in 16 tiles (``make extra-drc``, run r06). Its
  markers lie only inside the kit's cells: TopVia2 under every bond pad's opening and
  the pad opening 8.14 um from the I/O cell's Activ (recommended rules), and Via1
  end-caps in the SRAM's row decoders. They stand with their reasons. The tiled result
  is not shown to equal a whole-die run, which did not finish
  (runs/r06_extra_drc.rst).

These stand, each described where named:

* One mutant survives the bench (tb/README.rst), and a shift-only path that no bench
  run covers is covered by the scan flush instead.
* The hgt_clk divider offset is held to its window at the slow corner only; the pin
  window, which sign-off checks at every corner, binds at the others.
* The height window after each hgt_clk edge has 0.055 ns of margin at slow in
  capture with core_clk at the edge of its duty range (r04).

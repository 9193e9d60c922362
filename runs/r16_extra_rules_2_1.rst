r16: the kit's extra rules on the release 2.1 GDS
=================================================

signoff/mezdra_extra_rules.toml is the release configuration with
``decks.extra_rules = true``, the same locked limits and a patience of 12. It ran
with ``--only drc`` and 6 cores on a copy of the final filled GDS of r14, streamed
from the routed database that the clean checkout of r15 rebuilt byte for byte. The
GDS itself carries its time of writing, so a rebuild gives other bytes::

  6_final_fill.gds  3597875222539b4f8e8e2bbc2b743be38f68a5d940a00983bb94e7bbef72f6e9
  6_final.odb       143e928b05ca4332f6b5af8a9d5671dbb045618d3536ae5634036a81e4a25467

Two earlier runs of the same configuration were stopped before their longest part
had ended, and gave no verdict. One had started at 08:41 on this GDS beside r15,
and one at 08:02 on the first filled GDS of the 2.1 layout, before the post-route
load check of commit 4aca98a added two buffers and rerouted 13 nets. Their other
eight parts had found nothing outside the kit's cells.

The complete run
----------------

The run that gives the verdict started at 10:21 UTC on 2026-12-27 on the same copy,
with nothing else running on the machine. The main rules, the density rules and
the extra runset in six parts each ran on one core:

.. list-table::
   :header-rows: 1

   * - part
     - ended after (min)
     - markers
   * - extra2
     - 12
     - 0
   * - density
     - 17
     - 0
   * - extra1
     - 17
     - 0
   * - front
     - 21
     - 0
   * - wells
     - 22
     - 0
   * - back
     - 25
     - 1,430 in the kit's cells
   * - extra5
     - 26
     - 0
   * - extra3
     - 32
     - 0
   * - extra0
     - 83
     - 0
   * - extra4
     - 223
     - 0

The run ended after 3 hours 43 minutes::

  PASS  drc          3 of 3 items passed, 13396 s
          note: not counted: 1430 markers inside black boxes, where a bond pad meets its I/O
                cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  gds/wires  0 shapes of the database are missing from the GDS
  gds/cells  0 cells differ between the GDS and the database
  deck       ran 862 KLayout rules, density; drc_violations 0

PARTIAL is the verdict of a run with ``--only``. The kit's extra rules find nothing
in the project's own drawing of release 2.1, as on 2.0 (r12), 1.1 (r09) and 1.0
(r08). The 1,430 markers of the back part are the same as in r12. They lie where a
bond pad meets its I/O cell, inside the kit's cells, which sign-off reads as black
boxes for these rules as for the main ones and does not count.

Not checked here: the inside of the kit's SRAM, pads, bond pads and fillers, and
every check of sign-off other than drc, which r14 and r15 ran on the same layout.

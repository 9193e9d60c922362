r16: the kit's extra rules on the release 2.1 GDS
=================================================

signoff/mezdra_extra_rules.toml is the release configuration with
``decks.extra_rules = true``, the same locked limits and a patience of 12. It ran
with ``--only drc`` and 6 cores on a copy of the final filled GDS of r14 (the GDS
that r15 rebuilt; SHA-256 3597875222539b4f8e8e2bbc2b743b...), started at 08:41,
beside r15.

An earlier run of the same configuration had started at 08:02 on the first filled
GDS of the 2.1 layout, before the post-route load check of commit 4aca98a added two
buffers and rerouted 13 nets. It was left running, because it covers every other
shape of the release layout.

State at the time of writing
----------------------------

The deck runs in nine parts. In r12 the longest, extra4, took 237 minutes on one
core. At 10:13 eight parts had ended on each GDS, and extra4 was still running on
both:

.. list-table::
   :header-rows: 1

   * - part
     - final GDS, markers
     - first GDS, markers
   * - front, back, wells, density
     - 0, 1,430 in the kit's cells, 0, 0
     - 0, 1,430 in the kit's cells, 0, 0
   * - extra1, extra2, extra3, extra5
     - 0
     - 0
   * - extra0
     - 0 (87 minutes)
     - 0
   * - extra4
     - running
     - running

The 1,430 markers of the back part lie where a bond pad meets its I/O cell, inside
the kit's cells, which sign-off reads as black boxes and does not count, as in r12.
No verdict exists until extra4 ends.

r12: release 2.0 from a clean checkout, and the kit's extra rules on its GDS
============================================================================

A clean checkout of commit 0a3d5dc beside the project's other checkouts, with an
empty build folder, ran ``make signoff SIGNOFF_RECORD=1`` on a machine with 15
cores: the flow from synthesis at 8 threads, the tap and slew steps, the final stage
and fill, the views with sign-off's extraction, sign-off with 8 cores and the
project's own scripts. The provenance written before the flow started reads
``commit 0a3d5dc ... tree clean``.

Result
------

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      8 of 8 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mezdra: 30 passed; not applicable: frozen, levels, faults, record
  failed steps: none
  signoff: 8 passed, 0 failed

The record was written into the checkout and left runs/signoff.csv unchanged, so
every figure equals r11's. The rebuilt netlist is the one that the release notes
list::

  listed 46dede3505c7969dca993bf7f484b71e4d8a6eb9e9f2a762cefd6d0e42ff038d
  built  46dede3505c7969dca993bf7f484b71e4d8a6eb9e9f2a762cefd6d0e42ff038d

The tapped and slew-repaired 5_2_route.odb, the 6_final.odb, the 6_final.def and the
netlist are byte for byte those of r11's working build, and so is the chain list.
The tap step took the same two rounds and the slew step buffered the same pin. The
own scripts passed: the clock-controller simulation (36 runs), the four-state reset
check (10), the scan flush (10), the clock-tree figures (164) and the TopMetal2
spacing and outline checks.

Time
----

The whole run took 56 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - ended at (min)
   * - synthesis, floorplan, placement, clock tree, global route
     - 5
   * - detailed route with post-route repair
     - 17
   * - tap step, two rounds
     - 24
   * - slew step
     - 25
   * - final stage, GDS and clock reports
     - 31
   * - fill and views, with sign-off's extraction
     - 35
   * - sign-off with 8 cores
     - 55
   * - own scripts
     - 56

The kit's extra rules
---------------------

signoff/mezdra_extra_rules.toml is the release configuration with
``decks.extra_rules = true``, the same locked limits and a patience of 12. Its
``signoff run ... --only drc -j 6`` started on r11's filled GDS in the working build
once the slew step had converged, at 20:30 UTC, beside the runs above. Since the
clean checkout rebuilt the same layout, it checks the release's drawing.

The main rules, the density rules and the extra runset in six parts, each on one
core:

.. list-table::
   :header-rows: 1

   * - part
     - ended after (min)
     - markers
   * - extra2
     - 14
     - 0
   * - extra1
     - 19
     - 0
   * - extra5
     - 31
     - 0
   * - extra3
     - 38
     - 0
   * - extra0
     - 89
     - 0
   * - extra4
     - 237
     - 0

The run ended after 3 hours 57 minutes (14,222 s)::

  PASS  drc          3 of 3 items passed, 14222 s
          note: not counted: 1430 markers inside black boxes, where a bond pad meets its I/O
                cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  deck    ran 862 KLayout rules, density; drc_violations 0

PARTIAL is the verdict of a run with ``--only``. The kit's extra rules find nothing
in the project's own drawing of release 2.0. The kit's SRAM, pads and bond pads are
black boxes for sign-off, for these rules as for the main ones.

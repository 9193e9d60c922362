r20: release 2.1.2, the diode join stage
========================================

Release 2.1.2 is the release 2.1.1 layout of r19 with one more flow stage, the
diode join, between the slew step and fill. This record covers the tracing of
r19's last antenna fault, the stage, its first run on a copy of the r19 working
build, and the sign-off of commit 2895205: ``make signoff`` in the working build,
then from a clean checkout, and the kit's extra rules on the clean checkout's GDS.

The r19 fault
-------------

``make antenna-gds`` on the r19 GDS reported two gates inside lane 1's SRAM 0, at
(823.04, 706.775) and (823.04, 708.8) um, with a ratio of 230.5 from Metal2 on. A
KLayout probe of a 70 x 250 um cut of the GDS around them, with the deck's layers
joined up to Metal2 only, gave their island::

  gate   0.201 um2 (2 polygons)
  diode  0 um2
  Metal1 0.182 um2
  Metal2 46.111 um2 (15 shapes, 707.9 to 922.0 um)

The island's Metal2 leaves the macro through the pin at x 825.425 to 825.685 um,
which is A_ADDR[1] (net8555), not A_ADDR[0] (net8558) as r19 said; A_ADDR[0]'s
diode joins its net on Metal2 at 19 um and protects it. In the routed database
net8555 runs from the pin straight up on Metal2 to y 921.9 um, rises to Metal3 and
reaches its driver (place8556, buf_1) 10 um to the east. Its diode
(block_diode_1649) lies 7 um west of the pin, in the first row outside the halo, and
the router joined it by a Metal3 jog at y 763.1 um. The deck therefore counts the
diode only from Metal3, and at Metal2 the island holds the macro's own wire
(the SRAM's LEF gives the pin ANTENNAPARTIALMETALAREA 11.0851 on Metal2, gate area
0.20085 and a maximum cumulative ratio of 56.1) and 174 um of routed Metal2.

The flow's check_antennas sees the same gate area, but counts the net's driver and
diode at every layer, so it passed the net.

The stage
---------

flow/diode_join.py rebuilds each routed net's shapes from its wire (segments with
their width, the pads of each via) and its pins, and joins them layer by layer. For
each layer it sums the metal of that layer in every island over the gate area that
the island joins, skips islands that a diffusion of more than 0.16 um2 joins (an
output pin's or a diode's area from the LEF), and adds a macro pin's own ratio at
the pin's layer; a gate's figure is the sum over the layers, as a share of the
technology LEF's cumulative limit (200 on every routing layer). On the r19 routed
database it gives net8555's pin 1.156 of the limit (the deck: 230.5 / 200 = 1.153),
and no other of its 42,883 gates above 0.988.

A first version divided each island's metal by the one gate's area, not by the area
of all the gates that the island joins, and put 61 gates over 80% (up to 3.2 of the
limit on a fanout net of six buffers) that the deck passes. It was corrected before
any layout change.

Every gate over 0.8 of the limit gets an sg13g2_antennanp in a free place under a
vertical Metal2 wire of its own Metal2 island: the cell's origin lies 0.48 um left
of the wire, the offset at which the router put a Via1_YY on the pin of
block_diode_1645 in r19, in a row of the cell's orientation, with no cell, blockage or other
net's Metal1 in its area. The via joins the wire by a branch that starts at a
junction at one end of the wire and runs back along it to the via, so that no other
wire moves. diode_join_drc.tcl then runs the router's check (drt::check_drc) in a
box 5 um around each new cell and fails on any violation. The stage's key lines::

  Diode join: 42883 gates, 16 over 80% of the ratio limit, worst 1.156 of it (net8555 u_core.u_lane1.u_sram0.u_macro/A_ADDR[1])
  Diode join: block_diode_join_0 on net8555 for u_core.u_lane1.u_sram0.u_macro/A_ADDR[1] (1.156 of the limit), via 25.3 um from the pin
  Diode join: block_diode_join_1 on net9017 for u_core.u_lane0_gate.u_cell/SCE (0.988 of the limit), via 3.7 um from the pin
  Diode join: block_diode_join_2 on _02104_ for _15950_/D (0.978 of the limit), via 19.6 um from the pin
  Diode join: block_diode_join_3 on net9505 for place9505/A (0.948 of the limit), via 4.0 um from the pin
  Diode join: block_diode_join_4 on u_core.out_height\[8\] for _16838_/B_N (0.929 of the limit), via 3.5 um from the pin
  Diode join: block_diode_join_5 on net9529 for place8588/A (0.921 of the limit), via 2.7 um from the pin
  Diode join: block_diode_join_6 on clknet_2_0__leaf_clock_tap_height_net_9566 for u_core.u_transmitter.hgt_data\[8\]$_SDFF_PN0_/CLK (0.885 of the limit), via 3.6 um from the pin
  Diode join: block_diode_join_7 on net9017 for u_core.u_readout_gate.u_cell/SCE (0.881 of the limit), via 11.8 um from the pin
  Diode join: block_diode_join_8 on u_core.fifo_wr_data\[29\] for _16183_/A (0.878 of the limit), via 3.6 um from the pin
  Diode join: block_diode_join_9 on clknet_5_30_0_clock_tap_lane1_band_net_9559 for u_core.u_lane1.stage_valid\[1\]$_DFF_PN0_/CLK (0.813 of the limit), via 3.6 um from the pin
  Diode join: block_diode_join_10 on net8356 for load_slew9517/A (0.811 of the limit), via 30.9 um from the pin
  Diode join: no free place under the Metal2 of clock_delay_lane1_band_9610/A on clock_split_lane1_net_9557 (0.942 of the limit)
  Diode join: no free place under the Metal2 of _15937_/A1 on _02058_ (0.922 of the limit)
  Diode join: no free place under the Metal2 of _15902_/A2 on _02058_ (0.905 of the limit)
  Diode join: 11 diodes added, 3 gates over 80%, worst 0.942 of the limit (clock_split_lane1_net_9557 clock_delay_lane1_band_9610/A)
  Diode join check: 11 places, 0 routing violations

The three gates that found no place lie under the limit and stay as they are.

Seen to fail:

* The measuring step alone (no output database) on the slew step's database, the
  r19 layout before the stage: exit 1, "Diode join: FAIL,
  net8555 u_core.u_lane1.u_sram0.u_macro/A_ADDR[1] stays over the ratio limit"
  (1.156). On the joined database it passes, worst 0.942.
* drt::check_drc on a copy of the joined database with a Via1 branch dropped from
  net8555's Metal2 onto the VDD rail at (825.6, 850.26): a Short between net8555
  and VDD and a Metal1 Min Area, both on Metal1. The same box on the joined
  database gives none.

Weakness: the branch retraces the wire from its junction to the via. Sign-off's
wire length grew by 413 um (1,315,279 to 1,315,693 um) for the 11 branches, and the
extraction counts each retraced piece as a second wire beside the first, which adds
a little resistance and capacitance to these 11 nets. One of them is a leaf of the
height tap's clock (clknet_2_0__leaf); sign-off's worst setup, on the height window,
moved from 0.184 to 0.183 ns, and make clock-tree gives the output registers' skew
0.022 ns at slow against 0.021 in r19.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1.1 (r19)
     - release 2.1.2 (r20)
   * - placed cells (sign-off)
     - 23,468
     - 23,479
   * - cell area (sign-off)
     - 413,406 um2
     - 413,465 um2
   * - wire length (sign-off)
     - 1,315,279 um
     - 1,315,693 um
   * - setup slack, worst (sign-off)
     - 0.184 ns (height window, slow, func)
     - 0.183 ns (height window, slow, func)
   * - hold slack, worst (sign-off)
     - 0.044 ns (fast, shift)
     - 0.044 ns (fast, shift)
   * - power on the workload (sign-off)
     - 67.16 mW
     - 67.16 mW
   * - antenna ratio in the GDS, worst gate (strict deck)
     - 230.5 (A_ADDR[1] of lane 1's SRAM 0)
     - 189.9 (clock_delay_lane1_band_9610/A), none over 200

The netlist (71b528d8...) and the chain list (75a1fc16...) are r19's, because the
written netlist leaves the antenna cells out. In make views only the three Liberty
models changed, by at most 2 ps.

Sign-off
--------

In the working build, ``make signoff`` ran with 8 cores at commit 2895205 with a
clean tree (provenance: commit 2895205, started 08:32 UTC, tree clean). It gave
SIGNOFF PASS with 31 checks, the record compared 19 of 19 figures within 2% of
r19's, and all 11 own steps passed. A first clean checkout, started beside it,
wrote the same routed and final databases and also gave SIGNOFF PASS, but its
machine stopped before its antenna step ended. The run of record is a second
clean checkout, on a new machine.

A clean clone of commit 2895205 with build/ linked to an empty folder ran ``make
signoff`` (provenance: commit 2895205, started 22:19 UTC, tree clean; flow at 8
threads, sign-off with 8 cores). Its final database (6_final.odb, sha256
c3d491e4...), netlist (71b528d8...) and chain list (75a1fc16...) equal the working
build's, the diode join printed the same lines as above, and ``make views`` gave
the committed LEF and Liberty models byte for byte. Sign-off::

  PASS  rebuilt      8 of 8 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  structure    7 of 7 items passed, 13 s
  PASS  equiv        6 of 6 items passed, 16 s
  PASS  crossings    12 of 12 items passed, 35 s
  PASS  bench        17 of 17 items passed, 39 s
  PASS  antenna      1 of 1 items passed, 76 s
  PASS  placement    3 of 3 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 114 s
  PASS  parasitics   3 of 3 items passed, 125 s
  PASS  electrical   28 of 28 items passed, 130 s
  PASS  slack        51 of 51 items passed, 137 s
  PASS  corners      15 of 15 items passed, 140 s
  PASS  macros       7 of 7 items passed, 182 s
  PASS  grid         11 of 11 items passed, 182 s
  PASS  power        4 of 4 items passed, 186 s
  PASS  constrained  26 of 26 items passed, 220 s
  PASS  clocks       21 of 21 items passed, 220 s
  PASS  sdc          31 of 31 items passed, 221 s
  PASS  exceptions   3 of 3 items passed, 221 s
  PASS  gatesim      24 of 24 items passed, 241 s
  PASS  ir           2 of 2 items passed, 403 s
  PASS  routing      6 of 6 items passed, 416 s
  PASS  mutants      2 of 2 items passed, 447 s
  PASS  rtl          6 of 6 items passed, 486 s
  PASS  lvs          25 of 25 items passed, 738 s
  PASS  drc          3 of 3 items passed, 1181 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults

The record compared 19 of 19 figures within 2% of r19's, so runs/signoff.csv and
runs/signoff_provenance.txt stay r19's. Sign-off's own figures equal the working
build's: worst setup 0.183 ns, worst hold 0.044 ns, 23,479 cells placed, cell
area 413,465 um2, wire length 1,315,693 um, 67.16 mW. The own steps::

  release-sums, occ, xcheck, scan-flush, clock-tree, sram-access, tm2-spacing,
  outline       pass
  pad-drc       pass   pad drc: pass, no marker within 5 um of 220 shared edges
  antenna-gds   pass   antenna gds: pass, no gate above a ratio of 200
  failed steps: none
  signoff: 11 passed, 0 failed

The run took 92 minutes: the flow and fill 46, the views 2, sign-off 20 (its DRC
1,181 s) and the own steps 24. The extra-rules run below and the deck probe shared
the machine during the own steps.

The GDS and the SPEF files carry the time of writing, so their sums in
doc/sums/release_2_1_2.csv are this run's; the netlist and chain list sums are
release 2.1.1's.

The strict deck reports only gates over its limit. To read the worst ratio under
it, a copy of the strict deck with the Ant.b limit set to 120 ran once on the same
GDS, outside the repository. It marked 101 gates, of which the worst are::

  189.9  Ant.b_Metal4  clock_delay_lane1_band_9610/A (buf_4)
  188.1  Ant.b_Metal3  _15937_ (a22oi_1)
  182.0  Ant.b_Metal3  _15902_ (o21ai_1)
  158.7  Ant.b_Metal2  a camera receiver flop (sdfrbpq_1)

The cells were found by the markers' positions in the final database. The three
worst are the three gates for which the diode join found no place, and the stage's
own measure gave them 188.4, 184.4 and 181.0, so it reads up to 2% below the deck.
The stage's threshold of 80% of the limit leaves room for that. The deck's worst
gate went from 230.5 (r19) to 189.9 against the limit of 200.

CI
--

``HOME=$(mktemp -d) .ci/run`` on a clean clone of 0fb86b1, the commit that records
this run, ended with ``ci: 6 passed, 0 failed`` in 4 min 46 s at 8 threads, beside
the extra-rules run.

Extra rules
-----------

The kit's extra-rules configuration (signoff/mezdra_extra_rules.toml, ``--only drc``,
3 cores) ran from 23:26 UTC on copies of the clean checkout's synthesized netlist,
final database and filled GDS (sha256 735e6665...), beside the end of the own steps,
the deck probe and CI for its first 45 minutes. Each part ran on one core:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
     - markers
   * - front
     - 272
     - 0
   * - extra5
     - 274
     - 0
   * - back
     - 284
     - 1,430 in the kit's cells
   * - extra3
     - 451
     - 0
   * - extra2
     - 459
     - 0
   * - wells
     - 630
     - 0
   * - extra1
     - 785
     - 0
   * - density
     - 850
     - 0
   * - extra0
     - 5,062
     - 0
   * - extra4
     - 13,347
     - 0

It ended at 03:13 UTC::

  PASS  drc          3 of 3 items passed, 13595 s
          note: not counted: 1430 markers inside black boxes, where a bond pad meets its I/O
                cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  SIGNOFF PARTIAL mezdra_extra_rules (not signed off): 1 passed; not run: ...

PARTIAL is the verdict of a run with ``--only``. The extra rules find nothing in the
project's own drawing, and the 1,430 markers of the back part are the count of r16,
where a bond pad meets its I/O cell. Not checked here: the inside of the kit's SRAM,
pads, bond pads and fillers.

Mezdra-WLI releases
===================

Release 2.1.2
-------------

Release 2.1.2 is release 2.1.1 with the last antenna fault of its GDS removed. The
address net into A_ADDR[1] of lane 1's SRAM 0 measured 230.5 against 200 in the
kit's deck, because its diode joined it only through Metal3 (r19, r20).

A new flow stage, the diode join (flow/diode_join.py), runs on the routed database
after the slew step. It measures every gate as the kit's deck does, layer by layer,
and gives every gate over 80% of the limit one more sg13g2_antennanp under a vertical
Metal2 wire of the gate's own Metal2 island, joined by a Via1 on that wire, so that
no other wire moves. The router's own check then runs around each new cell. On this
layout it added 11 diodes, one of them for the SRAM pin. Three gates found no free
place and stay under the limit, at 189.9, 188.1 and 182.0 in the kit's deck. The
netlist, chain list, pads, LEF and SRAM placement are release 2.1.1's. The GDS, SPEF
and Liberty models are new, and the models move by at most 2 ps.

The layout is built by commit 2895205. A clean checkout of it ran ``make signoff``
(run r20)::

  PASS  slack        51 of 51 items passed, 137 s
  PASS  lvs          25 of 25 items passed, 738 s
  PASS  drc          3 of 3 items passed, 1181 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults
  own steps: release-sums, occ, xcheck, scan-flush, clock-tree, sram-access,
             tm2-spacing, outline, pad-drc, antenna-gds pass

Sign-off compared its figures with the record of r19 and found them within 2%, so
the record stands. ``make antenna-gds`` finds no gate above 200, and ``make pad-drc``
no marker at any of the 220 shared pad edges. The kit's extra DRC rules, in their
own configuration (signoff/mezdra_extra_rules.toml), passed on the same GDS, with
the 1,430 markers where a bond pad meets its I/O cell left uncounted, as in r16.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.1.2 (r20)
   * - scan and readout throughput
     - 2 pixels and 1 height per core cycle
     - 2.0 and 1.0
   * - latency
     - 38 core cycles
     - 29 in the workload run, 30 at most
   * - setup and hold in func, shift and capture
     - slow with OCV, hold also at fast
     - worst setup 0.183 ns (height window, slow), worst hold 0.044 ns (fast, shift)
   * - camera window
     - 1.5 to 5.5 ns after each edge
     - met at every corner with 45 to 55% cam_clk duty; setup 2.22 ns, hold 0.433 ns at slow
   * - height window
     - stable 3.5 ns around each hgt_clk edge, 8 pF
     - 0.183 ns before the edge (slow, func), 0.210 ns after it (slow, capture)
   * - insertion and skew per domain and mode
     - 3.5 ns and 0.6 ns
     - core_clk 3.11 / 0.46, cam_clk 2.20 / 0.15, scan_clk in shift 3.37 / 0.46 ns (slow)
   * - clock pin slew
     - 150 ps at typical
     - 97 ps
   * - static IR drop
     - 3% per rail
     - 0.22% on VDD, 0.13% on VSS
   * - outline
     - aspect 1.5 at 52% utilization
     - 2404 x 3606 um (1.500, 8.669 mm2), 52.10%
   * - power on the workload
     - at most 83.8 mW (release 2.1's goal)
     - 67.2 mW, SRAMs 37.5 mW
   * - kit rules where pads abut
     - no marker
     - none at 220 shared edges
   * - antenna ratio, SRAMs' own wiring and gates included
     - at most 200
     - worst gate 189.9, none over 200 (release 2.1.1: 230.5 on one net)

Views
~~~~~

The Liberty models in views/ were rebuilt from this layout, and the clean checkout
of r20 gave them again byte for byte. The LEF, the mode SDCs and doc/pads.rst are
release 2.1.1's. The sums of the GDS, netlist, chain list and SPEF of r20's clean
checkout are in doc/sums/release_2_1_2.csv, which the release-sums step of ``make
signoff`` reads for the netlist and the chain list. The netlist and chain list have
release 2.1.1's sums.

.. csv-table::
   :file: sums/release_2_1_2.csv
   :header-rows: 1

Open items
~~~~~~~~~~

signoff/pending is empty. These stand:

* Antenna margin. The three gates that found no place for a joined diode stand at
  189.9, 188.1 and 182.0 against 200 in the kit's deck, and the stage's own measure
  reads up to 2% below the deck.
* Mutants. The default draw leaves two survivors: the CORDIC's decision at N = 0,
  whose case the testbench notes argue by reasoning, and a frame-0 bit of Mf that
  is never read before a write that sets it. Draws with seeds 2 to 5 leave 17 more
  that change no output in any use that the interface note allows, and seed 4
  catches 25 of 30, one short of its bar. The four among them that change only a
  clock or SRAM enable fail make sram-access. tb/README.rst lists each with its
  seed, proof verdict and reason.

Release 2.1.1
-------------

Release 2.1.1 is release 2.1 with its layout corrected where the kit's rules were
broken outside sign-off's view (runs r18 and r19). Every supply pad has a 1 um I/O
filler on each side that faces another pad, because some of the kit's supply pads
break its Cnt.b and TV2.b spacing rules where they abut another pad. Every SRAM
input but the two clock pins, and every gate that an SRAM output drives, has an
antenna diode beside it, because the flow's antenna check passed SRAM address nets
whose gates break the ratio limit once a diode or driver counts only from the layer
that joins it. The RTL, bench, constraints, die and SRAM placement are release
2.1's, and the pads keep their order and cells. Pads beside a supply pad moved along
their edge by up to 6 um on the north and west edges, 8 um on the south and 14 um on
the east (integration notes, Pads). The flow's tap step now also sizes the buffer
that drives the hgt_clk divider, and the slew step places its buffer at the pins that
it drives (r19).

The layout comes from the working build of commit 783f127, with the views rebuilt
and committed and the documents edited. Sign-off gave SIGNOFF PASS with 30 checks
and wrote the record in runs/signoff.csv (run r19), but one own step fails, so the
release is not signed off. No clean checkout rebuilt this layout.

Sign-off
~~~~~~~~

::

  PASS  slack        51 of 51 items passed, 181 s
  PASS  drc          3 of 3 items passed, 1367 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS mezdra: 30 passed; not applicable: frozen, levels, faults, record
  own steps: release-sums, occ, xcheck, scan-flush, clock-tree, sram-access,
             tm2-spacing, outline, pad-drc pass; antenna-gds FAIL

The own steps are release 2.1's nine and two more. ``make pad-drc`` runs the kit's
main and maximal decks on the ring's cells where they abut and passed with no
marker at any of the 220 shared edges. ``make antenna-gds`` runs a strict copy of the
kit's antenna deck on the filled GDS. It finds one net over the limit, the address
net into A_ADDR[1] of lane 1's SRAM 0 at 230.5 on Metal2 (release 2.1: five nets at
223.5 to 255.5), so ``make signoff`` ends with 10 of 11 own steps passed and
signoff/pending lists the miss.

The kit's extra DRC rules were not run on the 2.1.1 GDS; the full-die run takes about
four hours (r16). ``make pad-drc`` runs the maximal deck, which holds them, on the pad
ring.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.1.1 (r19)
   * - scan and readout throughput
     - 2 pixels and 1 height per core cycle
     - 2.0 and 1.0
   * - latency
     - 38 core cycles
     - 29 in the workload run, 30 at most
   * - setup and hold in func, shift and capture
     - slow with OCV, hold also at fast
     - worst setup 0.184 ns (height window, slow), worst hold 0.044 ns (fast, shift)
   * - camera window
     - 1.5 to 5.5 ns after each edge
     - met at every corner with 45 to 55% cam_clk duty; setup 2.22 ns, hold 0.433 ns at slow
   * - height window
     - stable 3.5 ns around each hgt_clk edge, 8 pF
     - 0.184 ns before the edge (slow, func), 0.210 ns after it (slow, capture)
   * - insertion and skew per domain and mode
     - 3.5 ns and 0.6 ns
     - core_clk 3.11 / 0.46, cam_clk 2.20 / 0.15, scan_clk in shift 3.37 / 0.46 ns (slow)
   * - clock pin slew
     - 150 ps at typical
     - 97 ps
   * - static IR drop
     - 3% per rail
     - 0.22% on VDD, 0.13% on VSS
   * - outline
     - aspect 1.5 at 52% utilization
     - 2404 x 3606 um (1.500, 8.669 mm2), 52.10%
   * - power on the workload
     - at most 83.8 mW (release 2.1's goal)
     - 67.2 mW, SRAMs 37.5 mW
   * - kit rules where pads abut
     - no marker
     - none at 220 shared edges (release 2.1: 82 Cnt.b markers at two)
   * - antenna ratio, SRAMs' own wiring and gates included
     - at most 200
     - 230.5 on one net (release 2.1: five nets, up to 255.5)

Views
~~~~~

The small views in views/ and the pad list in doc/pads.rst were rebuilt from this
layout; the LEF's pins moved with their pads. The sums of the GDS, netlist, chain
list and SPEF of r19 are in doc/sums/release_2_1_1.csv, which the release-sums step
of ``make signoff`` reads for the netlist and the chain list.

.. csv-table::
   :file: sums/release_2_1_1.csv
   :header-rows: 1

Open items
~~~~~~~~~~

signoff/pending lists the one own step that fails. These stand:

* Antennas. One net still breaks the kit's ratio in the GDS: the address net into
  A_ADDR[1] of lane 1's SRAM 0 reaches 230.5 on Metal2 against 200 (release 2.1:
  five nets, 223.5 to 255.5). It runs 174 um on Metal2 from the pin before it rises
  to Metal3, and the router joined its diode, 7 um beside the pin, over Metal3, so
  the diode protects the gate only from that layer. signoff/pending lists it under
  antenna-gds, so ``make signoff`` ends with one own step failed. Release 2.1.2
  fixes it.
* Not rebuilt from a clean checkout. The layout of r19 comes from a working build
  whose flow files equal commit 783f127; no clean checkout rebuilt and signed it
  off, and the kit's extra DRC rules were not run on its GDS.
* Mutants. The default draw leaves two survivors: the CORDIC's decision at N = 0,
  whose case the testbench notes argue by reasoning, and a frame-0 bit of Mf that
  is never read before a write that sets it. Draws with seeds 2 to 5 leave 17 more
  that change no output in any use that the interface note allows, and seed 4
  catches 25 of 30, one short of its bar. The four among them that change only a
  clock or SRAM enable fail make sram-access. tb/README.rst lists each with its
  seed, proof verdict and reason.

Release 2.1
-----------

Release 2.1 keeps the function, pins and SRAM placement of release 2.0 and cuts the
workload's power from 104.8 to 66.9 mW at the typical corner, 36% less, against a
goal of at most 83.8 mW. Each pixel's state is split into a hot word (SRAMs 0 and 1
of its lane), read and written in every frame, and a cold word (SRAMs 2 and 3),
written only at frame 0, on a new envelope peak and in the frame after one, and read
only by the readout (plan, section "Pixel state"). Frame 0 reads nothing, and the
lane clocks stop while a start command waits for a line. The bench and its cases
are release 2.0's, byte for byte. With 514 registers fewer the outline was
recomputed, so the die is 2,404 x 3,606 um and the pads keep their order, cells and
pitch (integration notes, Pads). It is built by commit dc0fee7. A clean checkout
of that commit with an empty build folder ran ``make signoff`` in 96 minutes on
15 cores (flow at 8 threads, sign-off with 8 cores), with the provenance ``commit
dc0fee7 ... tree clean``. It rebuilt the routed database of r14 byte for byte, its
netlist and chain list have the sums below, and sign-off compared its figures with
the record that r14 wrote (run r17). The layout's development is recorded in r14.

Sign-off
~~~~~~~~

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults
  failed steps: none
  signoff: 9 passed, 0 failed

The own steps were the release sums, the clock-controller simulation, the
four-state reset check, the scan flush through the handed-off netlist and chain
list, the clock-tree figures (173 items, with the leaf-net check and each SRAM's
input hold, bit-mask hold and read slack), make sram-access on the final netlist,
and the TopMetal2 spacing and outline checks. The record in runs/signoff.csv was
written again in r14, because the new RTL and layout move its figures.

The kit's extra DRC rules, which sign-off leaves out above 10,000 cells, ran on the
release GDS (SHA-256 3597875222539b4f...) in a configuration of their own
(signoff/mezdra_extra_rules.toml, ``--only drc``, 6 cores). They passed with 862
rules and the density rules in 3 h 43 min, with no marker outside the kit's cells
(run r16)::

  PASS  drc          3 of 3 items passed, 13396 s

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0 (mW)
     - release 2.1 (mW, r14)
   * - total on the workload (sign-off)
     - 104.8
     - 66.9
   * - SRAM macros (sign-off)
     - 69.1
     - 37.5
   * - clock tree (sign-off clock power)
     - 13.9
     - 10.3
   * - hot SRAMs, each (per-unit table)
     - 8.63 to 8.65
     - 8.15 to 8.17
   * - cold SRAMs, each (per-unit table)
     - 8.64
     - 1.08 (SRAM 2), 1.37 (SRAM 3)
   * - each lane's logic and registers (per-unit table)
     - 5.18
     - 3.90
   * - pads (sign-off)
     - 8.05
     - 8.05

The per-unit table comes from ``make power-units`` on each release's sign-off
output, and runs/r14_release_2_1_layout.rst gives it in full. Counted by access
with the macro's energies of 58.9 pJ per write and 48.3 pJ per read, the workload's
SRAM accesses take 18.38 uJ (28.89 uJ with 2.0's pattern), which make sram-access
reports as 48.9 mW over the run beside sign-off's 37.5 mW.

Access counts against the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make sram-access counts at the macro pins, on the RTL and on the final netlist, and
every count equals ``model/access_counts.py`` for the same cases. No cold word was
read during a scan, and no lane or readout clock edge passed while its unit was idle.

.. list-table::
   :header-rows: 1

   * - run, lane 0 / lane 1
     - SRAMs 0 and 1, each
     - SRAM 2
     - SRAM 3
   * - workload, port A (enabled cycles)
     - 32,768 / 32,768
     - 15,672 / 15,666
     - 17,720 / 17,715
   * - workload, port A (mask bits)
     - 32 each cycle
     - 32 each cycle
     - 364,640 / 364,533
   * - workload, port B
     - 32,768 / 32,768
     - 2,048 / 2,048
     - 2,048 / 2,048
   * - quarter run, port A
     - 61,440 / 61,440
     - 28,967 / 28,948
     - 33,655 / 33,636
   * - quarter run, port B
     - 61,440 / 61,440
     - 5,120 / 5,120
     - 5,120 / 5,120

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.1
     - run
   * - scan and readout throughput
     - 2 pixels and 1 height per core cycle
     - 2.0 and 1.0
     - r14, bench run workload
   * - latency
     - 38 core cycles
     - 29 in the workload run, 30 at most
     - r14, bench
   * - setup and hold in func, shift and capture
     - slow with OCV, hold also at fast
     - worst setup 0.212 ns (height window, typical), worst hold 0.071 ns (fast)
     - r14, sign-off slack
   * - camera window
     - 1.5 to 5.5 ns after each edge
     - setup 1.97 ns, hold 0.297 ns at slow, with 45 to 55% cam_clk duty
     - r14, sign-off slack
   * - height window
     - stable 3.5 ns around each hgt_clk edge, 8 pF
     - 0.213 ns before the edge (typical, func), 0.224 ns after it (slow, capture)
     - r14, sign-off slack
   * - insertion and skew per domain and mode
     - 3.5 ns and 0.6 ns
     - core_clk 3.02 / 0.44, cam_clk 2.39 / 0.17, scan_clk in shift 3.43 / 0.44 ns (slow)
     - r14, make clock-tree
   * - clock controllers
     - two full pulses per capture, none in shift, no runt
     - pass on RTL and the final netlist
     - r14, make occ
   * - static IR drop
     - 3% per rail
     - 0.23% on VDD, 0.13% on VSS
     - r14, sign-off ir
   * - layers
     - signals on Metal1 to Metal5
     - met
     - r14, sign-off routing
   * - outline
     - aspect 1.5 at 52% utilization
     - 2404 x 3606 um (1.500, 8.669 mm2), 51.78%
     - r14, make outline and sign-off goals
   * - power on the workload
     - at most 83.8 mW (this release's goal)
     - 66.9 mW
     - r14, sign-off goals

Views
~~~~~

The small views are committed in views/ and the pad list is doc/pads.rst, both
rebuilt from this layout. The LEF and the pad list give the new die. The mode SDCs
are those of 2.0. The GDS, netlist, chain list and SPEF are build products in
build/views, and their SHA-256 sums from r14 are kept in doc/sums/release_2_1.csv,
which the release-sums step of ``make signoff`` read at commit dc0fee7. The GDS and
the SPEF files carry their time of writing, so a rebuild gives other sums for them.

.. csv-table::
   :file: sums/release_2_1.csv
   :header-rows: 1

Open items
~~~~~~~~~~

signoff/pending is empty. This stands, as described in the testbench notes:

* Two mutants of the default draw survive: the CORDIC decision at N = 0, argued
  and not proven, and a frame-0 bit of Mf that is never read before a write that
  sets it. Draws with seeds 2 to 5 leave 17 more that change no output in a legal
  use, and seed 4 catches 25 of 30, one short of its bar (tb/README.rst).


Release 2.0
-----------

Release 2.0 is a new base layout with the function of release 1.1: rtl/ is release
1.0's with the withdraw command, and the bench runs every case of 1.1 within its
twelve runs, second_dimmer behind quarter. The pins, pad order, pad cells, bond
pads, outline and SRAM placement are those of 1.x, and the LEF, the mode SDCs and
doc/pads.rst are unchanged. It was released from commit 0a3d5dc, and since the bench
and its cases were locked for release 2.1 it is built by commit 1aa3711, which gives
the same netlist and chain list (run r13). A clean checkout of 0a3d5dc with an
empty build folder ran ``make signoff SIGNOFF_RECORD=1`` in 56 minutes on 15 cores
(flow at 8 threads, sign-off with 8 cores). The provenance reads ``commit 0a3d5dc ...
tree clean``. The run is recorded in runs/r12_release_2_0.rst, and the layout's
development in r10 and r11. It rebuilt r11's layout and netlist byte for byte, and
its record left runs/signoff.csv unchanged.

Sign-off
~~~~~~~~

::

  SIGNOFF PASS mezdra: 30 passed; not applicable: frozen, levels, faults, record
  failed steps: none
  signoff: 8 passed, 0 failed

The own scripts were the clock-controller simulation (36 runs), the four-state reset
check, the scan flush through the handed-off netlist and chain list, the clock-tree
figures (164 items, with each SRAM's input hold and read slack), the TopMetal2
spacing and outline checks, and the comparison of the rebuilt netlist with the sum
below.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 and 1.1
     - release 2.0 (r11)
   * - height window before each hgt_clk edge
     - 0.277 ns (fast)
     - 0.198 ns (slow, func)
   * - height window after each hgt_clk edge
     - 0.055 ns (slow, capture)
     - 0.238 ns (slow, capture)
   * - worst hold, all paths
     - 0.055 ns
     - 0.054 ns (fast, a scan hop)
   * - core_clk insertion / skew at slow
     - 3.05 / 0.55 ns
     - 3.10 / 0.57 ns
   * - spare clusters
     - 53
     - 53
   * - power on the workload
     - 104.5 mW
     - 104.8 mW

The flow has two new stages on the routed layout, ahead of the final stage. The tap
step sets the hgt_clk divider tap from the flow's own extraction until both sides of
the height window are within 0.05 ns; it swapped the tap's dlygate4sd1 and buf_4 for
two buf_2 cells. The slew step holds every register and SRAM clock pin to sign-off's
150 ps at the typical corner; it put one buffer ahead of a lane 1 register whose pin
read 160 ps. The spare-cell stage now takes the 53 tiles with the most logic, so the
count stays that of 1.0. The scan chains are stitched from the new placement, so the
chain list is a hand-off view of its own (integration notes, Test).

Views
~~~~~

The small views are committed in views/ (mezdra.lef, the three mezdra_CORNER.lib and
the three mezdra_MODE.sdc) and the pad list is doc/pads.rst. The LEF, the SDCs and
the pad list equal those of 1.0 and 1.1. The GDS, netlist, chain list and SPEF are
build products in build/views. Their SHA-256 sums from r11 are kept in
doc/sums/release_2_0.csv, which the release-sums step of ``make signoff`` reads for
the netlist and the chain list. The GDS is the filled one, with top cell mezdra.

.. csv-table::
   :file: sums/release_2_0.csv
   :header-rows: 1

The GDS and the SPEF carry the time of writing, so another build gives the same
netlist and chain list but other sums for these files.

Bench and checks after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL, layout, GDS and views are unchanged. Later commits added to the
bench and to the own checks only:

* The quarter run plays the edges case: peaks at the first two and the last two
  centres of a scan, and a scan at THRESHOLD 0 right behind a bright one. Each of
  three edits of the lane that these scans are meant for fails the run.
* The fifo_rate run parks scan_clk high and plays the fringe_order case, whose
  isolated pixels lie at the fringe-order boundary. The test_mode run plays the
  line_joint case with two lines back to back. With these, mutant draws with seeds 2
  to 5 pass the bars, and the survivors that remain change no output in any legal
  use (tb/README.rst).
* The sums above are the data file doc/sums/release_2_0.csv, which the release-sums
  step of ``make signoff`` reads.
* ``make step-faults`` shows the tap and slew steps stopping on databases that they
  cannot close.

A clean checkout of commit 5fddd6c, the last of these, rebuilt the same netlist and
chain list and gave SIGNOFF PASS with 31 checks and 8 of 8 own steps in 51 minutes
(run r13).

Open items
~~~~~~~~~~

signoff/pending is empty. The kit's extra DRC rules passed in sign-off on the release
2.0 GDS with 0 markers outside the kit's cells (signoff/mezdra_extra_rules.toml,
``--only drc``, 862 rules, 3 h 57 min, run r12). These stand, each described where
named:

* One mutant of the default draw survives, in the CORDIC, and draws with other seeds
  leave 18 survivors that change no output in any use that the interface note
  allows (tb/README.rst).
* The slew step delays the buffered pin by about 0.1 ns at slow and does not check
  the skew itself. The clock-tree report and sign-off judge it after: core_clk skew
  is 0.572 ns at slow against 0.6, and the scan hop into that register has the
  chip's smallest hold, 0.054 ns at fast. Its cause, a leaf net of the tree across
  the lane channel, needed a new layout and is fixed in release 2.1 (design review,
  Z4).

Release 1.1
-----------

Release 1.1 is release 1.0 with the withdraw command of the interface note (a
write of 0 to CONTROL withdraws a held start command), made by a metal-only ECO on
release 1.0's routed database. It is built by commit c965d02: ``make`` rebuilds
release 1.0 from rtl/ as before, and ``make eco`` applies the patches of
eco/withdraw and runs the ECO stage on that database. A clean checkout of the commit
with an empty build folder ran ``make signoff SIGNOFF_RECORD=1``, which built both
releases and signed both off, in 65 minutes on a machine with 15 cores (flow and
ECO routing at 8 threads, sign-off with 8 and 6 cores side by side). The provenance
reads ``commit c965d02 ... tree clean``. The run is recorded in
runs/r08_release_1_1.rst, and the ECO itself in runs/r07_eco_withdraw.rst.

Verdict
~~~~~~~

::

  SIGNOFF PASS mezdra: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS mezdra_withdraw: 31 passed; not applicable: levels, faults, record
  signoff: 16 passed, 0 failed

The own scripts ran on both layouts: the clock-controller simulation, the
four-state reset check and the scan flush on each final netlist, the clock-tree
figures (164 items), the TopMetal2 spacing and the outline checks, the comparison of
the rebuilt 1.0 netlist with the sum below, and for 1.1 the comparison of every
clock net's wiring with 1.0.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

Sign-off's frozen table held 1.1 to release 1.0's database:

.. list-table::
   :header-rows: 1

   * - kept
     - result
   * - ports, pins, pin order, outline
     - 0 changes
   * - placement, base layers (cells and fill)
     - 0 changes
   * - clock tree
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 12

Five spare gates of one cluster (spare_31: a NAND2, a NOR2, two inverters and an
AOI21) were connected. The old and new wiring of the 12 nets lies on Metal1, Metal2,
Metal3, Metal4, Via1, Via2 and Via3. Metal5, TopMetal1, TopMetal2, the vias above
Via3, the power grid and all 874 clock nets are as in 1.0, and no antenna diode was
added. The metal fill was written again from the new GDS, and the base layers' fill
is unchanged. Sign-off's worst slacks are those of 1.0: setup 0.2765 ns and hold
0.0554 ns.

Views
~~~~~

The small views are committed in views/withdraw/ (mezdra.lef, the three
mezdra_CORNER.lib and the three mezdra_MODE.sdc) and the pad list is doc/pads.rst,
shared with 1.0. Sign-off's rebuilt check held them to the views that ``make
eco-views`` built. The LEF and the SDCs equal 1.0's, and the timing models differ
from 1.0's only through the changed nets. The GDS, netlist and SPEF are build
products in build/eco/withdraw/views, with these SHA-256 sums in r08:

.. csv-table::
   :file: sums/release_1_1.csv
   :header-rows: 1

As for 1.0, the GDS and the SPEF carry the time of writing, so another build gives
the same netlist but other sums for these files.

Open items
~~~~~~~~~~

signoff/pending is empty. These stand, each described where named:

* The kit's extra DRC rules passed in sign-off on release 1.0's layout (0 markers
  outside the kit's cells, r08), and later on release 1.1's GDS as well (0 markers,
  run r09, with the configuration of commit b06b342).
* The height window after each hgt_clk edge has 0.055 ns of hold at slow in capture
  with core_clk at the edge of its duty range. The rebalance of the hgt_clk divider
  tap moves cells, so it waits for a new base layout (doc/design_review.rst, V3).
* One mutant survives the bench as in 1.0, and draws with other seeds leave
  survivors in the withdraw logic that no test at the pins can catch
  (build/eco/withdraw/tb/README.rst after ``make eco-sources``, and r07). Release
  2.0's bench lists each survivor of other draws with its seed, proof verdict and
  reason (tb/README.rst, r13).
* The bench holds twelve runs, so second_dimmer runs on the 1.1 RTL but not on its
  netlists (r07). Release 2.0's bench plays it behind the quarter case, on every
  netlist.


Release 1.0
-----------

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
~~~~~~~

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults
  signoff: 7 passed, 0 failed

The own scripts were the clock-controller simulation (36 runs), the four-state reset
check, the scan flush of all eight chains, the clock-tree figures (134 items), the
TopMetal2 spacing check and the outline check.

Views
~~~~~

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

.. csv-table::
   :file: sums/release_1_0.csv
   :header-rows: 1

The GDS carries the time of writing in its library and structure headers, and each
SPEF in its ``*DATE`` line, so another build of the same commit gives the same
netlist but other sums for these files. The LEF, the models and the SDCs have no
such field.

Open items
~~~~~~~~~~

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
  (runs/r06_extra_drc.rst). The target was withdrawn later, and sign-off runs the
  extra rules in a configuration of its own (review of release 1.0, V2).

These stand, each described where named:

* One mutant survives the bench (tb/README.rst), and a shift-only path that no bench
  run covers is covered by the scan flush instead.
* The hgt_clk divider offset is held to its window at the slow corner only; the pin
  window, which sign-off checks at every corner, binds at the others.
* The height window after each hgt_clk edge has 0.055 ns of margin at slow in
  capture with core_clk at the edge of its duty range (r04).

r18: kit rules that sign-off does not see, on the release 2.1 GDS
=================================================================

The release 2.1 layout passed sign-off (r14, r17), but two kinds of fault in its
GDS lie where sign-off does not look. Sign-off reads no marker inside a pad cell,
and some of the kit's supply pads break the contact and TopVia2 spacing rules where
they abut another pad. Its antenna check (check_antennas) counts a net's driver from
the first metal, while a driver or diode protects a gate only from the layer that
joins it to the net. Two own steps now run the kit's decks on what sign-off leaves
out, and both were run first on the release 2.1 GDS, which must fail them.

The release 2.1 GDS
-------------------

A checkout of bc504cd (the tree of release 2.1, with documents changed since
dc0fee7) rebuilt the release layout in an empty build folder at 8 threads. Its
routed database and netlist have the release's sums (6_final.odb 143e928b...,
6_final.v db14ac49...), so the filled GDS is the release's layout.

Pad abutments
-------------

To learn which pairs break the rules, a layout of every ordered pair of the seven
pad cells that the ring uses was built from the kit's I/O GDS, once with the two pads
abutting and once with a 1 um sg13g2_Filler200 between them, and the kit's runner
(run_drc.py, main deck and maximal deck, no density) ran on both. Abutting, Cnt.b
(contact space 0.18 um) and TV2.b (TopVia2 space) fired at seven pairs; with the
filler, nothing fired at any shared edge. In the pad's own frame, with the first pad
on the left:

.. list-table::
   :header-rows: 1

   * - left pad
     - right pads that break a rule
   * - sg13g2_IOPadIOVdd
     - IOPadIOVdd, IOPadIOVss, IOPadIn, IOPadVdd, IOPadVss
   * - sg13g2_IOPadVdd
     - IOPadVdd, IOPadIOVdd

The flow placed a 1 um filler only between two supply pads, so a supply pad beside a
signal pad abutted it. ``make pad-drc`` (scripts/pad_drc.py) copies the ring's cells
from the GDS in their places, and beside that copy the same cells split into sets
in which no two abut, each cell still in its place. It runs the kit's main and
maximal decks on both and judges every marker within 5 um of an edge that two ring
cells share. A marker there fails unless one of the two cells has the same marker in
its own set too, because some of the kit's own markers depend on where a cell is
placed (metal1_pin_Offgrid in the input and output pads). On the release 2.1 GDS::

  pad drc: 152 ring cells, 103 pads, 152 shared edges
  pad drc: the ring, and its cells in 3 sets that do not abut
  pad drc: FAIL, 82 markers at 2 shared edges (Cnt.b 82)

The two edges are those of the two IOVDD pads whose right-hand neighbour is a signal
pad: u_pad_w_iovdd_0 against cam_data[10] at y = 1683 um on the west edge, and
u_pad_n_iovdd_0 against core_clk at x = 1122 um on the north edge. On the layout of
pairs above the step failed with Cnt.b 400 and TV2.b 112 at the seven pairs' edges.

SRAM antennas
-------------

``make antenna-gds`` (scripts/antenna_gds.py) writes a copy of the kit's antenna
deck into the build folder in which a diode counts only from the layer that joins it
and every gate is judged by the limit without a diode, 200, which is the technology
LEF's ANTENNACUMAREARATIO. It runs on the filled GDS with the wiring and gates inside
the SRAMs and pads, and fails on any marker. On the release 2.1 GDS it took 14
minutes::

  antenna gds: 10 Ant.b_Metal2 markers  (the same 10 gates on every layer above)
    ratio   255.5 from Ant.b_Metal2  gates at x = 1608.5, y = 707 to 709
    ratio   251.7 from Ant.b_Metal2  gates at x = 810.3, y = 698 to 701
    ratio   251.2 from Ant.b_Metal2  gates at x = 810.3, y = 2905 to 2908
    ratio   236.7 from Ant.b_Metal2  gates at x = 823.0, y = 2897 to 2899
    ratio   223.5 from Ant.b_Metal2  gates at x = 823.0, y = 715 to 718
  antenna gds: FAIL, 10 gates above a ratio of 200

Every marker is a pair of gates inside an SRAM, a few microns above or below its pin
edge: lane 1 SRAM 1, lane 1 SRAM 0 (twice) and lane 0 SRAM 0 (twice), by the SRAM
placement. Each ratio is reached on Metal2, so each of these nets had more than 200
times its gate area in Metal2 joined to the SRAM before any diffusion joined it.
The flow's check_antennas found no violation on the same layout. The kit's own
antenna deck, which counts the driver from the first metal, was not run here.

What was not run
----------------

The kit's full decks were not run again on the whole release 2.1 GDS (r16 ran the
extra rules there), since the pad step covers the ring's abutments and the rest of
the die is unchanged.

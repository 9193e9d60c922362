r19: release 2.1.1, fillers beside the supply pads and diodes at the SRAM pins
==============================================================================

Release 2.1.1 is release 2.1's RTL, bench, constraints, die and SRAM placement with
the two layout faults of r18 removed. This record covers the layout in the working
build at 8 threads, whose flow files equal commit 783f127, the attempts that did not
serve, and the sign-off of the result.

Pads
----

flow/floorplan.tcl now leaves 1 um between a supply pad and every pad beside it,
where it left 1 um only between two supply pads, and place_io_fill fills each gap
with sg13g2_Filler200. The rows grow by the new gaps and stay packed at the middle of
their edges::

  before (2.1)   IO_WEST 2320  IO_EAST 2880  IO_NORTH 1600  IO_SOUTH 1441 um
  after          IO_WEST 2332  IO_EAST 2908  IO_NORTH 1612  IO_SOUTH 1457 um

The east row still fits its 2,966 um between the corners. The placed-design check of
``make ci`` gains pad_fillers, which fails on a supply pad that abuts another pad. It
failed on the release 2.1 placement (69 places where one of its 36 supply pads
abuts a signal pad) and passed on this one.

SRAM diodes
-----------

flow/block_diodes.tcl places an sg13g2_antennanp in the first row outside the halo
beside every SRAM input, and beside every gate that an SRAM output drives. It runs
at the end of the tree stage, after the post-tree repair, and again after the
post-route repair and in the slew step, where a new buffer can leave an SRAM pin
without a diode on its net within 40 um. The stage reports print the count::

  4_1_cts     Block diodes: 2764 pins, 2714 diodes added
  5_1_grt     Block diodes: 2764 pins, 18 without a diode within 40.0 um
  5_2_route   Block diodes: 2764 pins, 10 diodes added
  6_report    Block diodes: 2764 pins, 0 without a diode within 40.0 um

At global routing the flow's repair had put fanout buffers into the bit-mask nets of
each lane's SRAM 3, where one mask signal drives several pins, and 18 pins were left
on new nets without a diode. The post-route pass gave them their diodes. Pins that
share a net within reach (MEN with WEN on port A, for example) share one diode.

Attempts that did not serve
---------------------------

* Diodes also beside every gate that a pad drives. The flow's repair at global
  routing then inserted a buffer (wire9970) for which detailed placement found no
  legal place (DPL-0036), and the stage stopped. The diodes count as loads against
  the kit's fanout limit of 8, and the nets from the north pads reach their loads
  across the SRAM row. Pads were left out, and make antenna-gds judges their nets
  with the rest.
* A second diode pass inside the global-route hook, between global_route
  -start_incremental and -end_incremental with a detailed placement. The detailed
  route passed, but the tap step's incremental route then stopped on 63 wires that it
  read as non-orthogonal (DRT-1010), at SRAM and pad pins. The pass was removed and
  the post-route pass does that work.
* Diodes beside the SRAM clock pins. Each lane's SRAM clock net was routed on other
  layers, and its eight pins went from 0.10-0.12 ns of slew at the typical corner
  (release 2.1 layout) to 0.14-0.17 ns, over the slew step's 0.135 ns. The step's
  buffer then made them worse (0.30-0.35 ns) and the step stopped. The clock pins
  now get no diode.

Tap and slew steps
------------------

With the pads moved, the routed layout's height window had no choice of the tap's two
delay cells within 0.05 ns: the nearest pair was 0.166/0.233 ns (buf_2, buf_1) and
0.216/0.159 ns (dlygate4sd1_1, buf_4) after rerouting, and the step stopped after
its second round. The tap step now also sizes the buffer that drives the divider
(clock_divider), 245 choices a corner in place of 49. Near the balance the buffer
moves the window by 5 to 75 ps a size. The step took two rounds::

  tap window now:    setup 0.123 hold 0.282 (sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_16)
  tap window chosen: setup 0.198 hold 0.199 (sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_buf_1)
  tap window now:    setup 0.199 hold 0.197 (sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_buf_1)
  height tap: window within 0.05 ns after round 2

The slew step then found lane 1's SRAM clock net 1 ps over its limit. It placed its
buffer at the mean of the pins' cells' origins, which for an SRAM lies hundreds of
microns from its clock pins, so the buffer landed far from the pins and the slew rose
to 0.171 ns. It now places the buffer at the mean of the pins themselves, which gave
0.117 ns. With that buf_4 in front of lane 1's SRAMs 1 and 3, a first sign-off of
the layout failed hold at the typical corner by 0.9 ps in every mode, on the
bit-mask pins of SRAM 3, whose input hold the clock's lead pays::

  fail hold/func/typ_1p20V_25C: -0.000869 ns (at least 0),
    u_core.u_lane1.cold_rest_write$_DFF_P_/Q to u_core.u_lane1.u_sram3.u_macro/A_BM[15]

Timed with the slew step's own extraction at the typical corner, swapping that
buffer took A_BM[15]'s hold from 0.00 to 0.04 ns (buf_8) and 0.05 ns (buf_16), and
its setup stayed at 9.3 ns. SRAM clock pins now get a buf_16 from the step::

  clock slew: 3523 clock pins, worst 0.136 ns, 1 nets over 0.135 ns
  clock slew: clock_slew_10000 drives 4 pins of clock_sram_1_net_9555
  clock slew: 3523 clock pins, worst 0.122 ns, 0 nets over 0.135 ns

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r14)
     - release 2.1.1 (r19)
   * - standard-cell area, final (flow report)
     - 2,511,608 um2
     - 2,526,744 um2
   * - routing violations after detailed routing
     - 0
     - 0
   * - antenna violations after global-route repair (check_antennas)
     - 0
     - 0
   * - hold slack, worst over modes and corners (sign-off)
     - 0.071 ns (fast)
     - 0.044 ns (fast, shift, a FIFO pointer into its synchronizer)
   * - setup slack, worst (sign-off)
     - 0.212 ns (height window, typical)
     - 0.184 ns (height window, slow, func)
   * - height window before / after the edge (sign-off, worst corner)
     - 0.212 / 0.224 ns
     - 0.184 / 0.210 ns
   * - power on the workload, SRAMs (sign-off)
     - 66.9 mW, 37.5 mW
     - 67.2 mW, 37.5 mW
   * - static IR drop, VDD / VSS
     - 0.23 / 0.13%
     - 0.22 / 0.13%
   * - utilization (sign-off)
     - 51.78%
     - 52.10%

The utilization rose by the diodes (2,724 sg13g2_antennanp of 5.4 um2, about
0.015 mm2) and stays inside the outline check's band of 52% +/- 0.5 points.

Sign-off
--------

``make signoff SIGNOFF_RECORD=1`` ran with 8 cores in the working build, after the
flow, ``make views`` and ``make views-update``. The provenance names commit 36a343e
with the tree changed; of the changed files only flow/clock_slew.tcl is read by the
flow, and it equals that of commit 783f127, so the layout is 783f127's. Sign-off
wrote the record in runs/signoff.csv, because the layout moves its figures (hold
0.071 to 0.044 ns, setup 0.212 to 0.184 ns, power 66.92 to 67.16 mW, cell area
398,270 to 413,406 um2)::

  PASS  slack        51 of 51 items passed, 181 s
  PASS  lvs          25 of 25 items passed, 870 s
  PASS  drc          3 of 3 items passed, 1367 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS mezdra: 30 passed; not applicable: frozen, levels, faults, record

The own steps were stopped with their parent script after sign-off had started, and
were then run by hand with the same commands and arguments as scripts/signoff.sh,
on the same build. All passed but antenna-gds::

  release-sums  pass   (mezdra.v 71b528d8..., the chain list 75a1fc16...)
  occ, xcheck, scan-flush, clock-tree, sram-access, tm2-spacing, outline  pass
  pad-drc       pass   no marker within 5 um of 220 shared edges
  antenna-gds   FAIL   one net at 230.5 on Metal2, the address net into A_ADDR[1] of lane 1's SRAM 0

This record first named the pin A_ADDR[0], the pin beside it. r20 traced the
deck's gate to A_ADDR[1] (net8555), whose diode the router joined over Metal3.

The first hand run of antenna-gds stopped without a verdict: the deck opens a
relative report path from the layout's folder, and the step, given a relative
output folder by make, found no report and failed. The script now passes absolute
paths.

``make step-faults`` ran on this layout's routed databases, before the slew step's
buffer change. Both steps stopped for the expected reason: the tap step with the
hgt_clk pad swapped to the 4 mA cell ("no choice of masters brings the window within
0.05 ns, best setup 1.673 hold -3.234"), the slew step with a leaf stretched beyond
repair. CI (``.ci/run``) passed 6 of 6 on clean clones with an empty HOME, of
98f5652 in 378 s and of ba0e846 in 396 s.

Not run: a clean-checkout rebuild of this layout, and the kit's extra rules on its
GDS (about four hours, r16).

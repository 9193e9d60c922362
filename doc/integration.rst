Mezdra-WLI integration notes
============================

Mezdra-WLI is the height-extraction chip of a vertical-scanning white-light
profiler, a complete IHP SG13G2 die with its own pad ring. It takes one line of a
2,048-pixel line-scan camera per focus step on a 50 MHz DDR bus, keeps a state for
every pixel in eight on-chip SRAMs, and after the last frame of a scan sends one
20-bit height per 100 MHz core cycle on a forwarded-clock DDR bus. The pins and
registers are defined in the interface note (Mezdra-WLI interface), and everything
behind them in the plan (Mezdra-WLI plan).

Measured figures carry the run that produced them. Figures marked (r20) come from
run r20, the sign-off of the release 2.1.2 layout (die 2404 x 3606 um), and the model
figures from ``make views`` on the same layout. Figures of older runs are marked with
theirs where the layout does not change them.

Deliverables
------------

This repository builds release 2.1.2. Its layout is built by commit 2895205, and a
clean checkout of that commit signed it off with every project check passed, and
the kit's extra DRC rules passed on its GDS (r20).

Release 2.1.2 is release 2.1 with a 1 um I/O filler on each side of every supply
pad that faces another pad, an antenna diode beside every SRAM input but the clocks
and beside every gate that an SRAM output drives, and one more diode, joined on
Metal2, on each net whose antenna ratio the routed layout took over 80% of the
limit. The function, pins, die and SRAM placement are release 2.1's, and the pads
keep their order and cells, but pads beside a supply pad moved along their edge by
up to 14 um (Pads below), so the bond plan must take the new positions. The netlist,
chain list, pads and LEF are those of release 2.1.1, whose GDS broke the antenna
ratio on one SRAM address net. Release 2.1 kept the function and pins of release
2.0 and split each pixel's state into a hot and a cold SRAM word, so that the
workload draws 66.9 mW instead of 104.8 (r14), and its die is 2,404 x 3,606 um
instead of 2,414 x 3,621 um. Release 2.1 is built by commit dc0fee7, release 2.0 by
commit 1aa3711, and releases 1.0 and 1.1 by commit c965d02. The release notes keep
their records.

``make views`` writes every view into build/views. The small views (LEF, Liberty
models and the three mode SDCs) are also kept in views/, and the pad list in
doc/pads.rst. Sign-off compares those committed files with a fresh build of the same
layout. A README written next to the views names the layout they come from. The
SHA-256 sums of the GDS, netlist and SPEF of the release are in the release notes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``mezdra.gds``
     - final layout with density fill
   * - abstract
     - ``mezdra.lef``
     - pins and blockages, occupied layers bloated
   * - netlist
     - ``mezdra.v``
     - final netlist with the stitched scan chains
   * - scan chains
     - ``mezdra_scan_chains.txt``
     - every chain of ``mezdra.v`` in shift order, one register or lockup latch a line
   * - timing model
     - ``mezdra_<corner>.lib``
     - func mode, one file per corner
   * - parasitics
     - ``mezdra_<corner>.spef``
     - one file per corner
   * - constraints
     - ``mezdra_func.sdc``, ``mezdra_shift.sdc``, ``mezdra_capture.sdc``
     - one standalone file per mode, the mode's SDC with its sourced files inlined

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The
SPEF files are sign-off's extraction of exactly this layout, from a sign-off run of
its own, with the capacitance scaled to each corner.

Note that a mode's SDC must be read with ``::clock_tree_built`` set to 1. Without it
every clock except hgt_clk stays ideal.

Pads
----

The pad table below is written from the final layout.

.. include:: pads.rst

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - pad cell
     - timing reference
   * - cam_clk
     - in
     - west
     - sg13g2_IOPadIn
     - 50 MHz, both edges used
   * - cam_data[19:0], cam_lv, cam_fv
     - in
     - west
     - sg13g2_IOPadIn
     - both edges of cam_clk
   * - core_clk
     - in
     - north
     - sg13g2_IOPadIn
     - 100 MHz
   * - scan_clk
     - in
     - north
     - sg13g2_IOPadIn
     - 25 MHz, test modes only
   * - cam_rst_n, core_rst_n
     - in
     - north
     - sg13g2_IOPadIn
     - asynchronous assertion
   * - test_mode
     - in
     - north
     - sg13g2_IOPadIn
     - static in each mode
   * - scan_en, scan_in[7:0]
     - in
     - north
     - sg13g2_IOPadIn
     - scan_clk
   * - hgt_clk
     - out
     - east
     - sg13g2_IOPadOut30mA
     - core_clk divided by two
   * - hgt_data[19:0], hgt_valid
     - out
     - east
     - sg13g2_IOPadOut30mA
     - both edges of hgt_clk
   * - scan_out[7:0]
     - out
     - south
     - sg13g2_IOPadOut16mA
     - scan_clk

The supply pads follow three rules:

* The west, north and south edges carry at least two VDD/VSS pairs each, and the
  east edge carries one.
* The east edge carries one IOVDD/IOVSS pair for every four outputs, which gives six
  pairs for its 22 outputs.
* Every supply pad has a 1 um I/O filler (sg13g2_Filler200) on each side that faces
  another pad, because some of the kit's supply pads break its contact and TopVia2
  spacing rules where they abut another pad.

The east row is the longest. Its 36 pads of 80 um and 28 fillers take 2,908 um of the
2,966 um between the corner cells. Every row is packed at the middle of its edge.
Against release 2.1 every pad keeps its neighbours and its cell, and the fillers
move pads along their edge by up to 6 um on the north and west edges, 8 um on the
south edge and 14 um on the east edge. doc/pads.rst gives every position. Every core supply pad feeds the same
TopMetal1/TopMetal2 ring, so the east side of the core is fed through the ring, and
the static drop stayed at 0.22% with one core pair on that edge (r20).

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - corner
     - core VDD (V)
     - IOVDD (V)
     - temperature (C)
   * - slow_1p08V_125C
     - 1.08
     - 3.0
     - 125
   * - typ_1p20V_25C
     - 1.20
     - 3.3
     - 25
   * - fast_1p32V_m40C
     - 1.32
     - 3.6
     - -40

The kit has a fast view of the SRAM at -55 C only, so the fast timing model uses it.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - value
   * - static IR drop per rail
     - 3%
     - 0.22% on VDD (2.66 mV), 0.13% on VSS (r20)
   * - power on the workload
     -
     - 67.2 mW at the typical corner, of which 37.5 mW in the SRAMs (r20); release 2.1
       drew 66.9 mW (r14) and release 2.0 104.8 mW

Power is given for the bench's workload case, which receives two pixels per core
cycle during a line and sends one height per core cycle in readout.

Every timing figure in these notes assumes the same board:

* Every output drives 8 pF.
* Every input is driven like an sg13g2_buf_4.

The 8 pF is above the output pads' Liberty limit but inside their tables, so
sign-off accepts it. A heavier load is not covered by any figure here.

Pad timing at the pins
----------------------

Camera words are at the pins 1.5 to 5.5 ns after every cam_clk edge and are captured
on the following edge, 10 ns later. The capture registers sit right behind their
pads, so the pad-to-register path tracks the camera clock tree. Sign-off met the
camera window at every corner, with the camera registers' clocks within 0.119 ns of
the mean at slow (r20). cam_clk may have 45 to 55% duty, which sign-off adds to the
half-cycle paths.

Every height bit is stable at the pins from 3.5 ns before to 3.5 ns after each
hgt_clk edge, into 8 pF. hgt_clk edges lie half a core period after the core_clk
rising edges, and the data change once per core cycle, so 1.5 ns of budget is left
on each side. The hgt_clk divider is tapped after the output registers, because
the pad's falling edge lags its rising edge, and the tap is set on the routed layout
until both sides of the window are within 0.05 ns of each other. The offset was
+0.178 ns at slow in func (r20). core_clk may have 48 to 52% duty, which moves every hgt_clk edge by up to
0.2 ns against the data, and sign-off adds it to both sides of the window.

The table gives sign-off's worst slack at the pins in func mode, with both duty
extremes included (r20), beside the models' figures. For camera hold at the
typical and fast corners sign-off's reports list no camera path, whose slack is
then above the paths they list, and the table gives none. The models keep only the latest
clock-to-output of each arc and leave out derates, uncertainty and the duty range, so
their height figures are the data valid time before and after each hgt_clk edge,
against the 3.5 ns that the interface asks for.

.. list-table::
   :header-rows: 1

   * - window
     - corner
     - sign-off slack (ns, r20)
     - model (ns, r20)
   * - camera setup
     - slow
     - 2.22
     - setup 0.289 rising, 0.421 falling
   * - camera setup
     - typical
     - 2.54
     - setup 0.125 rising, 0.209 falling
   * - camera setup
     - fast
     - 2.69
     - setup 0.023 rising, 0.111 falling
   * - camera hold
     - slow
     - 0.433
     - hold 0.809 rising, 0.665 falling
   * - camera hold
     - typical
     - not listed
     - hold 0.530 rising, 0.432 falling
   * - camera hold
     - fast
     - not listed
     - hold 0.362 rising, 0.257 falling
   * - height, before the edge
     - slow
     - 0.183
     - 4.972 valid before
   * - height, before the edge
     - typical
     - 0.188
     - 4.766 valid before
   * - height, before the edge
     - fast
     - 0.206
     - 4.680 valid before
   * - height, after the edge
     - slow
     - 0.247
     - 4.607 valid after
   * - height, after the edge
     - typical
     - 0.419
     - 4.551 valid after
   * - height, after the edge
     - fast
     - 0.568
     - 4.601 valid after

The camera model figures are the setup and hold that a reader's input must meet at
the cam_data pins against cam_clk. In capture mode the height window's slack after
the edge is 0.210 ns at slow (r20), and the smallest at any pin is the 0.183 ns before
the edge in func at the slow corner.

Each timing model is written by OpenROAD's ``write_timing_model`` from the corner's
SPEF and func.sdc with propagated clocks. We write one corner per session, because
with several corners loaded every model got the slow corner's clock-to-output. The
board's driving cell is left out while the SDC is read, because the model would
otherwise count it into every arc from an input, clock ports included. The generated
clocks are removed, so every arc refers to cam_clk or core_clk.

The models leave out:

* Early (minimum) delays, since write_timing_model keeps the latest arc only.
* The 5% early and late derates, the clock uncertainty, the duty range and the
  board's driving cell.
* hgt_clk as a clock. It is an output with a clock-to-output arc from core_clk, and
  a reader creates its own generated clock on it.
* Shift and capture, which are timed only in sign-off.
* Arcs on the supply pins.

Clock trees
-----------

Each domain's insertion delay stays within 3.5 ns and its skew within 0.6 ns in every
mode and at every corner. Skew is taken over the registers behind the domain's clock
controller, spare flops included. The controllers' own registers sit ahead of their
gates, and each SRAM clock pin leads its capture registers by design (0.56 to
0.61 ns at the slow corner), so both are held to the insertion limit only. Beside the
skew we give the all-sink spread, the latest minus the earliest arrival over every
clocked sink of the domain (registers, the controllers' own registers, lockup
latches, spare flops and SRAM clock pins). It is reported and not bounded. The
figures come from make clock-tree on the release 2.1.2 layout (r20), in ns. Capture
is within 0.002 ns of func:

.. list-table::
   :header-rows: 1

   * - domain, mode
     - corner
     - insertion
     - skew
     - all-sink spread
   * - cam_clk, func
     - slow / typical / fast
     - 2.198 / 1.397 / 0.940
     - 0.153 / 0.102 / 0.077
     - 1.761 / 1.119 / 0.762
   * - core_clk, func
     - slow / typical / fast
     - 3.110 / 1.974 / 1.335
     - 0.458 / 0.299 / 0.221
     - 2.187 / 1.391 / 0.952
   * - scan_clk, shift
     - slow / typical / fast
     - 3.370 / 2.135 / 1.442
     - 0.458 / 0.299 / 0.221
     - 0.859 / 0.538 / 0.375

The all-sink spread in func starts at the controllers' own registers (0.92 ns on
core_clk at the slow corner). Behind the controller, core_clk spreads over 0.86 ns,
which the SRAM clock pins set. The clock pins of lane 1's SRAMs 1 and 3 sit behind a
buffer of the slew step and lead their capture registers by 0.42 ns at slow, the
other SRAMs' by 0.54 to 0.58 ns. The 53 spare flops are sinks of the core_clk tree
in func and capture and of the scan_clk tree in shift. Each SRAM's input hold slack
(at least 0.045 ns over all corners), the hold slack of SRAM 3's bit-mask pins (at
least 0.045 ns) and its read slack (at least 1.85 ns at slow) are listed beside its
lead in the clock-tree report (r20).

Motion controller
-----------------

The motion controller starts a scan with a write of 1 to CONTROL during frame
blanking and times its stage moves on the scan's first height. From release 1.1 it
can also withdraw a queued scan with a write of 0 to CONTROL, for example after a
stage fault. The withdraw keeps FRAMES and THRESHOLD, which core_rst_n would reset,
and it never stops a scan that has started. The interface note (section "Scan
sequence") gives the outcome of each case, and of a withdraw and a start in one
packet. The rule for the controller is simple, because the part takes the words of
the bus in order: a withdraw that is on the bus before word 0 of the next line
cancels the queued scan, and one that follows word 0 finds the scan already running
and changes nothing. Release 1.0 ignores a write of 0 to CONTROL, so a controller
that must work with both releases can only stop a queued scan with core_rst_n.

Release 2.0 has the pins, pad order, pad cells, bond pads and outline of releases
1.0 and 1.1, so the pad list and the bond plan carry over. Its placement, clock tree,
timing models and SPEF are its own. The pin map, the tester protocol and the timing
sets carry over to test, while the scan chains are stitched anew (see Test).

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - registers are clocked by
     - constraints
   * - func
     - 0
     - 0
     - cam_clk and core_clk
     - func.sdc
   * - shift
     - 1
     - 1
     - scan_clk
     - shift.sdc
   * - capture
     - 1
     - 0
     - two pulses of cam_clk and two of core_clk
     - capture.sdc

All three files source the same clock file, so they share the uncertainty, the
derates and the board load. The setup uncertainty is 3% of each period and the hold
uncertainty 50 ps.

In func.sdc we assume of the board:

* test_mode and scan_en are tied low. test_mode = 0 blocks the scan clock after its
  gate in each controller, so scan_clk may be stopped at either level or run.
* The clocks keep the duty cycles of the interface note (cam_clk 45 to 55%, core_clk
  48 to 52%, scan_clk 40 to 60%). The range is added as setup uncertainty on
  half-cycle paths, and as setup and hold uncertainty on the height outputs.
* scan_in is ignored, because scan_en = 0 deselects the scan data pins. Its path
  keeps a 30 ns bound and no hold check.
* The resets assert at any time and are released through synchronizers, so they
  only get a 10 ns bound and no hold check.
* The camera FIFO's Gray pointers are bounded to half the shortest time between two
  of their changes: 10 ns for the write pointer and 5 ns for the read pointer.
* scan_out stays low, because it is the AND of the chain end and test_mode.

In shift.sdc we assume of the tester:

* test_mode is high and both resets are high for the whole shift.
* The functional clock gates stay closed, because the pulse counter only opens them
  in the first two cycles after scan_en falls.
* Every input is applied 4 to 20 ns after a scan_clk edge and every output is
  strobed 20 ns before the next one.
* scan_en gets two periods (multicycle 2) against scan_clk, because scan_clk stays
  low for a whole period before scan_en falls and after it rises.
* scan_en must also reach every scan enable pin (scan flops and the lane and readout
  clock gates) within 10 ns of its fall at the pin, because the first capture pulse
  leaves the core controller 20.0 ns after the fall at the earliest. The
  clock-controller simulation measures that time.
* hgt_clk is not compared, because its divider launches on the falling edge of
  scan_clk, at the strobe.
* scan_clk pulses only while scan_en is high, so the camera inputs reach no register
  and are not timed in shift.
* scan_en reaches each clock controller's two-flop synchronizer within a 30 ns bound.

In capture.sdc we assume of the tester:

* test_mode is high and scan_en low, with the scan clock gates closed.
* Both resets are high, as in shift, because test_mode bypasses their
  synchronizers.
* cam_clk and core_clk run at their own periods, and the camera bus keeps the same
  1.5 to 5.5 ns window as in operation.
* scan_out is not strobed during capture, only in the next shift.
* scan_in has a 30 ns bound and no hold check, as in func.

Test
----

The part has full scan with eight chains, scan_in[i] to scan_out[i]. Chain 0 holds
every register of the camera domain. Chains 1 to 7 share the core domain in equal
parts, cut from one serpentine over the die, so no chain crosses clocks. The clock
controllers' own registers are not in a chain.

The chains are stitched from placement, and synthesis keeps one register of each
group of equal registers, not always the same one. The chain list therefore belongs
to one netlist. Release 2.0's chains had the lengths of 1.0's, but 3,864 of their
3,960 positions held another register than in 1.0. Release 2.1 has 514 registers
fewer, so its chains are shorter (3,447 positions), and patterns for earlier
releases fail at the first unload. Release 2.1.1 was placed again with its pads
moved, and its chains hold other registers at most positions than 2.1's, so 2.1's
patterns fail on it too. Release 2.1.2 keeps 2.1.1's netlist and chain list. The chain list ``mezdra_scan_chains.txt`` is handed off with
``mezdra.v``, and patterns must be generated from that pair. The pin map, the tester
protocol below and the timing sets are unchanged.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - registers
   * - 0
     - cam_clk
     - 439 (r20)
   * - 1
     - core_clk
     - 430 (r20)
   * - 2
     - core_clk
     - 430 (r20)
   * - 3
     - core_clk
     - 431 (r20)
   * - 4
     - core_clk
     - 429 (r20)
   * - 5
     - core_clk
     - 429 (r20)
   * - 6
     - core_clk
     - 429 (r20)
   * - 7
     - core_clk
     - 429 (r20)

The chain order follows these rules:

* Every chain starts with a rising-edge register, because scan_in may change until
  20 ns after the rising edge.
* A low-transparent lockup latch follows, ahead of the falling-edge registers (such
  as the camera registers of the falling edge and the hgt_clk divider).
* The remaining rising-edge registers come after those.
* No chain ends on the first stage of a synchronizer.

The latch adds no cycle, so a chain shifts in exactly as many scan_clk cycles as it
has flip-flops. Each scan_out is the AND of its last register and test_mode, so the
pins stay low in operation.

The tester protocol is:

#. In operation test_mode and scan_en are low. scan_clk may run or be held at
   either level.
#. With both resets high, test_mode rises. The capture pulse counter is parked in
   operation, so test mode is entered with the functional gates closed.
#. scan_en rises, and scan_clk stays low for one more period (40 ns).
#. Shift runs at 40 ns. scan_in is applied 4 to 20 ns after each rising edge of
   scan_clk and scan_out is strobed 20 ns before the next one.
#. For a capture scan_clk stays low for one period, then scan_en falls and stays low
   for at least four scan_clk periods (160 ns) with cam_clk and core_clk running.
   scan_en then rises and scan_clk stays low for one more period before shift
   resumes.
#. To leave test mode scan_en falls with scan_clk low, then test_mode falls, and
   both resets are applied, because every register holds scan data.

Both resets are held high through every shift and capture, because test_mode
bypasses the reset synchronizers and the resets act directly.

Each clock controller passes its functional clock through a latch-based gate in func
and capture, so both modes see the same insertion delay. In capture a two-flop
synchronizer carries the fall of scan_en into the functional clock and starts a
two-bit counter, which opens the gate for exactly two cycles and then waits for
scan_en to rise. scan_clk has a latch-based gate of its own, enabled by scan_en, and
the two gated clocks are joined by an OR. A change of scan_en therefore never cuts a
pulse. In the camera controller the synchronizer and both pulses take at most five
cam_clk periods (two for the synchronizer, one for its phase and two pulses), which
fits the 160 ns capture window.

The clock-controller simulation passed on the RTL and on the final netlist (r14, and
on the 2.1.2 netlist in r20). The figures below are r14's.
Its runs with scan_clk held high from power-up, with the controllers started at all
ones and at random, passed too; the r03 netlist, which had an OR in place of the
AND-OR, failed them. The shortest time from the scan_en fall at the pin to the first
capture pulse was 20.0 ns for core_clk and 40.1 ns for cam_clk, over 128 captures.
Every capture gave exactly two full pulses of each functional clock, one period
apart, shift gave none, and no runt was seen. Every high and low phase at a
controller output was at least 45% of its period. Its deliberate failing run holds
scan_en low for only 60 ns, and the protocol monitor and pulse checks flag it. The
bench's test_mode run applies the same sequence to the whole chip and sees exactly
two hgt_clk edges per capture and none in shift.

The scan flush shifted a marker and a random sequence into all eight chains at once
through the handed-off netlist and chain list, and every scan_out returned them after
exactly the number of flip-flops in its chain (r20). Its failing run takes one flop out of chain 3 of the
chain list, and chain 3 alone then fails. The flush uses flop and latch models with
0.1 ns of output delay, because with zero delay the lockup latch and the falling
registers behind it differ by delta cycles only.

Resets
------

cam_rst_n and core_rst_n are independent pads. Each asserts asynchronously and is
released through a two-flop synchronizer in its domain. Each must be held low for at
least 100 ns (10 core_clk and 5 cam_clk periods) while core_clk runs. cam_clk may be
stopped during either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - camera words after release
   * - cam_rst_n
     - receiver, camera FIFO, unpacker, and a running scan that has not reached readout
     - configuration registers, a held start command, a readout in progress
     - dropped before 2 cam_clk periods, accepted from 6 periods
   * - core_rst_n
     - everything, including the configuration registers, a held start command and a readout in progress
     - nothing
     - dropped before 2 cam_clk periods, accepted from 8 periods

A word in between may be dropped or accepted whole, and every word after an accepted
one is accepted, so the camera should send only idle words until the accepted
period. A configuration write is applied completely or not at all, even when
cam_rst_n cuts into it. A scan that a reset abandons gives no heights.

The height outputs take core_rst_n synchronously. hgt_valid and hgt_data go low by
the third core_clk rising edge of the reset and hgt_clk is low from the falling edge
after it. After the release hgt_clk toggles again with whole phases from the falling
edge after the third rising edge at the latest.

The bench runs cam_reset, core_reset, reset_sweep, output_reset and first_access
cover these rules, and every bench run passed in r14. reset_sweep asserts cam_rst_n,
core_rst_n and both for 100 ns at 16 offsets from a cam_clk rising edge, each
followed by a complete scan. The four-state reset check starts with no register
initialised and holds both resets low for 100 ns, and it saw no unknown output in
r14.

Latency, throughput and readout
-------------------------------

A scan starts with the first line after a start command (a write of 1 to CONTROL)
and runs for FRAMES lines, one line per focus step. After the last word of the last
frame the readout starts at once and sends the 2,048 heights, pixel 0 first, on
2,048 consecutive core cycles with hgt_valid high. Which hgt_clk edge carries pixel
0 is not fixed, so the receiver must align on hgt_valid.

The motion controller relies on this timing:

* The first height is at the pins within 38 core cycles of the last camera word of
  the scan.
* The readout ends about 2,080 core cycles after that word.
* A line whose first word arrives less than 2,048 core cycles after that word is
  discarded, and one that arrives 2,100 or more core cycles after it can begin a
  held scan.
* A start command sent during a scan or a readout is held, and at most one is held.

The objective can therefore return during the readout, because lines are discarded
then. A held scan begins with the first line that starts 2,100 core cycles (21 us at
100 MHz) or more after the last word, or with an earlier one that starts 2,048 cycles
or more after it.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - measured
     - source
   * - scan throughput
     - 2 pixels per core cycle
     - 2.0 (r20)
     - bench run workload
   * - readout throughput
     - 1 height per core cycle
     - 1.0 (r20)
     - bench run workload
   * - latency, last camera word to first height
     - 38 core cycles
     - 30 at most, 29 in every run but fifo_rate (r20)
     - every bench run
   * - readout length
     - 2,048 consecutive core cycles
     - met (r20)
     - every bench run

The camera must keep these rules for the counts to hold:

* Every line has exactly 1,024 pixel words.
* At least 8 cam_clk periods with cam_lv low follow every line and every
  configuration packet, except a packet of at most four writes that a line follows.
* A configuration packet holds at most 16 writes.
* cam_clk stays within 100 ppm of 50 MHz.

A line of another length puts the following pixels at wrong positions until the next
reset.

Known limits and open items
---------------------------

* The height window has 0.183 ns of margin before the edge and 0.210 ns after it at
  the pins, with the full duty range of core_clk (r20). A board whose core_clk
  oscillator cannot hold 48 to 52% has little margin left.
* The worst hold on the chip is 0.044 ns at fast in shift, from a FIFO pointer into
  its synchronizer, and the smallest SRAM input hold slack is 0.045 ns at fast (r20).
* The SRAM power depends on the access pattern. Sign-off's 37.5 mW for the SRAMs
  weights each of the macro's conditional entries by its pins' duties; counted by
  access with the kit's energies the workload's SRAM accesses take 48.9 mW (r14,
  make sram-access). A scan with more new envelope peaks per pixel writes the cold
  word more often.
* The models cover func mode only and carry no early delays, derates or
  uncertainty, so the shift and capture figures and every hold figure come from
  sign-off alone.
* The parasitics come from the flow's nominal rules, scaled by 1.12 and 0.88 for the
  corners.
* Three gates stand at 189.9, 188.1 and 182.0 against the antenna ratio limit of 200
  in the kit's deck, where the flow found no free place for another diode (r20).
* Two mutants of sign-off's default draw survive. A CORDIC decision at N = 0 can only
  affect pixels that are sent as invalid, which is argued and not proven, and a
  frame-0 bit of Mf is never read before a write that sets it. Draws with other seeds
  leave survivors that change no output in a legal use, listed in the testbench
  notes.

Mezdra-WLI integration notes
============================

Mezdra-WLI is the height-extraction chip of a vertical-scanning white-light
profiler, a complete IHP SG13G2 die with its own pad ring. It takes one line of a
2,048-pixel line-scan camera per focus step on a 50 MHz DDR bus, keeps a state for
every pixel in eight on-chip SRAMs, and after the last frame of a scan sends one
20-bit height per 100 MHz core cycle on a forwarded-clock DDR bus. The pins and
registers are defined in the interface note (Mezdra-WLI interface), and everything
behind them in the plan (Mezdra-WLI plan).

Measured figures carry the run that produced them. Figures marked (r03) come from
run r03, the last full sign-off, on a die of 2460 x 3690 um (r03). We are rebuilding
the layout on a smaller die with a shorter east pad row, and these figures will be
replaced by that run's.

Deliverables
------------

``make views`` writes every view from the final layout into build/views. The small
views (LEF, Liberty models and the three mode SDCs) are also kept in views/ of the
repository, and the pad list in doc/pads.rst. Sign-off compares those committed files
with a fresh build of the same layout. A README written next to the views names the
layout they come from. The SHA-256 sums of the GDS, netlist and SPEF of the release
are in the release notes.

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
* An I/O filler is placed between supply pads that would otherwise abut.

The east row is the longest and sets the die height. In r03 it held 38 pads of
80 um with two VDD/VSS pairs (r03). One of those pairs has moved to the south edge,
which shortens the east row by two pads. Every core supply pad feeds the same
TopMetal1/TopMetal2 ring, so the east side of the core is fed through the ring, and
the static drop of the new layout will show the effect.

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
     - 0.34%, 4.0 mV (r03)
   * - power on the workload
     -
     - 104 mW (r03)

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
camera window with a port skew of 0.29 ns (r03).

Every height bit is stable at the pins from 3.5 ns before to 3.5 ns after each
hgt_clk edge, into 8 pF. hgt_clk edges lie half a core period after the core_clk
rising edges, and the data change once per core cycle, so 1.5 ns of budget is left
on each side. The hgt_clk divider is tapped 0.3 +/- 0.15 ns after the output
registers at the slow corner, because the pad's falling edge lags its rising edge.
The offset was +0.40 ns at slow and +0.14 ns at fast (r03). At the other corners
only the pin window is held, and sign-off found at least 0.33 ns to spare in it at
every corner (r03).

.. list-table::
   :header-rows: 1

   * - window
     - corner
     - sign-off slack (ns)
     - model slack (ns)
   * - camera setup
     - slow
     - not measured
     - not measured
   * - camera setup
     - typical
     - not measured
     - not measured
   * - camera setup
     - fast
     - not measured
     - not measured
   * - camera hold
     - slow
     - not measured
     - not measured
   * - camera hold
     - typical
     - not measured
     - not measured
   * - camera hold
     - fast
     - not measured
     - not measured
   * - height setup
     - slow
     - 0.508 (r03)
     - not measured
   * - height setup
     - typical
     - not measured
     - not measured
   * - height setup
     - fast
     - not measured
     - not measured
   * - height hold
     - slow
     - 0.337 (r03)
     - not measured
   * - height hold
     - typical
     - not measured
     - not measured
   * - height hold
     - fast
     - not measured
     - not measured

Each timing model is written by OpenROAD's ``write_timing_model`` from the corner's
SPEF and func.sdc with propagated clocks. We write one corner per session, because
with several corners loaded every model got the slow corner's clock-to-output. The
board's driving cell is left out while the SDC is read, because the model would
otherwise count it into every arc from an input, clock ports included. The generated
clocks are removed, so every arc refers to cam_clk or core_clk.

The models leave out:

* The 5% early and late derates and the board's driving cell.
* hgt_clk as a clock. It is an output with a clock-to-output arc from core_clk, and
  a reader creates its own generated clock on it.
* Shift and capture, which are timed only in sign-off.
* Arcs on the supply pins.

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

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - registers
   * - 0
     - cam_clk
     - not measured
   * - 1
     - core_clk
     - not measured
   * - 2
     - core_clk
     - not measured
   * - 3
     - core_clk
     - not measured
   * - 4
     - core_clk
     - not measured
   * - 5
     - core_clk
     - not measured
   * - 6
     - core_clk
     - not measured
   * - 7
     - core_clk
     - not measured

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

The clock-controller simulation passed on the RTL and on the final netlist (r03).
Every capture gave exactly two full pulses of each functional clock, one period
apart, shift gave none, and no runt was seen. Every high and low phase at a
controller output was at least 45% of its period. Its deliberate failing run holds
scan_en low for only 60 ns, and the protocol monitor and pulse checks flag it. The
bench's test_mode run applies the same sequence to the whole chip and sees exactly
two hgt_clk edges per capture and none in shift.

The scan flush shifted a marker and a random sequence into all eight chains at once
on the r03 layout, and every scan_out returned them after exactly the number of
flip-flops in its chain (r03). Its failing run takes one flop out of chain 3 of the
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

A word in between may be dropped or accepted whole, so the camera should send only
idle words until the accepted period. A configuration write is applied completely or
not at all, even when cam_rst_n cuts into it. A scan that a reset abandons gives no
heights.

The height outputs take core_rst_n synchronously. hgt_valid and hgt_data go low by
the third core_clk rising edge of the reset, hgt_clk stops low, and after the release
hgt_clk restarts with whole phases.

The bench runs cam_reset, core_reset, reset_sweep, output_reset and first_access
cover these rules, and every bench run passed in r03. reset_sweep asserts cam_rst_n,
core_rst_n and both for 100 ns at 16 offsets from a cam_clk rising edge, each
followed by a complete scan. The four-state reset check starts with no register
initialised and holds both resets low for 100 ns, and it saw no unknown output in
r03.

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
then. The next scan begins with the first line at least 2,100 core cycles (21 us at
100 MHz) after the last word.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - measured
     - source
   * - scan throughput
     - 2 pixels per core cycle
     - 2.0 (r03)
     - bench run workload
   * - readout throughput
     - 1 height per core cycle
     - 1.0 (r03)
     - bench run workload
   * - latency, last camera word to first height
     - 38 core cycles
     - 30 at most, 29 in every run but fifo_rate (r03)
     - every bench run
   * - readout length
     - 2,048 consecutive core cycles
     - met (r03)
     - every bench run

The camera must keep three rules for the counts to hold. Every line has exactly
1,024 pixel words, at least 8 cam_clk periods with cam_lv low follow every line and
every configuration packet, and cam_clk stays within 100 ppm of 50 MHz. A line of
another length puts the following pixels at wrong positions until the next reset.

Known limits and open items
---------------------------

* Every figure marked (r03) comes from the larger die and will be replaced by the
  run on the smaller one.
* Utilization was 49.4% against a target of 52% (r03), because the east pad row set
  the die. The smaller die is meant to close this.
* The per-corner pin slacks at typical and fast, the camera window slacks, every
  timing model figure and the chain lengths have not been recorded yet.
* The models cover func mode only and carry no derates, so the shift and capture
  figures come from sign-off alone.
* The hgt_clk divider offset is held to its window at the slow corner only. At the
  other corners the pin window binds.
* The parasitics come from the flow's nominal rules, scaled by 1.12 and 0.88 for the
  corners (r03).
* The kit's extra DRC rules were not run (r03).
* Two bench mutants survive. A CORDIC decision at N = 0 can only affect pixels that
  are sent as invalid, which is argued and not proven. A scan_clk cut from the camera
  domain only shows in shift, and the scan flush covers it instead.

Mezdra-WLI plan
===============

Mezdra-WLI is the height-extraction processor of a vertical-scanning white-light
profiler. A 2,048-pixel line-scan camera sends one line per focus step while the
objective moves by an eighth of a wavelength per frame. The part keeps a 128-bit
state for every pixel in eight 1024x32 two-port SRAMs, finds each pixel's fringe
envelope peak during the scan, and after the last frame sends one 20-bit height per
core cycle. It is a complete chip in IHP SG13G2 with its own pad ring, built flat as
one level named ``mezdra``. The pins are described in the interface note; this plan
is the specification of everything behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
     - cells (estimate)
     - cells (r01)
   * - receiver
     - mezdra_receiver
     - cam_clk
     - DDR capture of data, cam_lv and cam_fv on both edges, pairing of two words into one FIFO entry
     - 800
     - 91
   * - camera FIFO
     - mezdra_cam_fifo
     - cam_clk, core_clk
     - 8 entries of 44 bits in flops, Gray pointers, two-flop synchronizers
     - 1,500
     - 948
   * - unpacker and control
     - mezdra_control
     - core_clk
     - separates pixel words from configuration writes, holds the registers, counts words and frames, starts the readout
     - 1,500
     - 495
   * - pixel lane (two)
     - mezdra_lane
     - core_clk, gated
     - one pixel per cycle: state read, five-frame terms, modulation, peak update, state write
     - 6,500 each
     - 1,784 each
   * - readout
     - mezdra_readout
     - core_clk, gated
     - reads both lanes alternately, parabolic fit, CORDIC arctangent, fringe order, window correction
     - 12,500
     - 5,624
   * - transmitter
     - mezdra_transmitter
     - core_clk
     - output registers and the hgt_clk divider
     - 400
     - 45
   * - clock controllers (two)
     - mezdra_clock_ctrl
     - cam_clk or core_clk, scan_clk
     - functional clock, two capture pulses, shift clock
     - 200
     - 65 with resets
   * - total
     -
     -
     -
     - 29,900
     - 10,836

The number of pixel lanes is the parameter ``LANES`` of the top. It is 2. One lane
would own all eight SRAMs as two banks, would need a 25 MHz camera clock and would
halve the scan throughput, which is a change of the specification. The cell count at
the first synthesis decides it: ``LANES`` stays 2 unless the two-lane count is above
31,000 by more than the one-lane count is below it. The count and the decision are in
the run records.

The first synthesis (r01) counted 10,836 logic cells by unit in a hierarchical run,
as in the last column, and 13,637 cells in the flow's flat run, 3,860 of them flops.
The estimates assumed wider datapaths than the arithmetic needs, so the two-lane
design is far below 31,000 and ``LANES`` stays 2. Nothing is padded or cut. The
planned size is corrected to 14,000 cells beside the first estimate of 31,000.

Data flow
---------

Lane i takes the pixels p with p mod 2 = i, so lane 0 gets the even pixels and both
lanes use SRAM address j = p / 2. Each camera word j carries pixels 2j and 2j+1, so one
word feeds both lanes in one core cycle.

A FIFO entry holds a word captured on a falling cam_clk edge and the word captured on
the following rising edge, each with its cam_lv and cam_fv bits (2 x 22 = 44 bits).
An entry is written only when at least one of its words has cam_lv high. The
unpacker takes one word per core cycle, so a full entry takes two cycles and a
half-filled one a single cycle. Camera and core rates are equal, so the FIFO only
absorbs the synchronizer delay and the clock tolerance (interface note, "Camera
bus"). Eight entries leave at least three free after the pointer synchronizers.

The unpacker counts pixel words modulo 1,024 and frames from 0 to F - 1. It issues a
pixel pair to the lanes with the address j, the frame number k and a flag for the
last frame. After the last word of frame F - 1 has been issued it starts the
readout. The readout reads pixel 0 in the next cycle, because pixel 0 of the last
frame was written about 1,000 cycles earlier, and it owns the SRAM read ports until
pixel 2,047 has been read. The lanes issue no reads during readout, because lines
are discarded then.

Pixel state
-----------

Frames are counted from 0 in a scan, and I[k] is a pixel's sample in frame k. At
frame k the lane reads the stored samples I[k-4] to I[k-1] and forms

* N = 2 (I[k-3] - I[k-1]) and D = 2 I[k-2] - I[k-4] - I[k], both 12-bit signed;
* M = max(abs(N), abs(D)) + floor(min(abs(N), abs(D)) / 2), 12-bit unsigned.

With 10-bit samples abs(N) and abs(D) are at most 2,046, so M is at most
2,046 + 1,023 = 3,069. M belongs to frame c = k - 2, the centre of the five samples.
Frames 0 to 3 only store samples.

A pixel owns one address in the four SRAMs of its lane, so its state has 128 bits.
We split them into a hot word in SRAMs 0 and 1, which changes in every frame, and a
cold word in SRAMs 2 and 3, which is written only in frame 0, at a new peak and in
the frame after a peak. SRAM 0 holds hot bits 31:0 and SRAM 1 hot bits 63:32. SRAM 2
holds cold bits 31:0 and SRAM 3 cold bits 63:32.

.. list-table:: Hot word
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - sample I[k] of the last frame written
   * - 19:10
     - I[k-1]
   * - 29:20
     - I[k-2]
   * - 39:30
     - I[k-3]
   * - 51:40
     - previous modulation, or 4,095 for after pending
   * - 63:52
     - peak modulation Ma

.. list-table:: Cold word
   :header-rows: 1

   * - cold bits
     - SRAM bits
     - field
   * - 11:0
     - SRAM 2, 11:0
     - peak index c
   * - 23:12
     - SRAM 2, 23:12
     - modulation before the peak Mb
   * - 35:24
     - SRAM 2, 31:24 (N[7:0]) and SRAM 3, 3:0 (N[11:8])
     - N at the peak, signed
   * - 47:36
     - SRAM 3, 15:4
     - D at the peak, signed
   * - 59:48
     - SRAM 3, 27:16
     - modulation after the peak Mf
   * - 60
     - SRAM 3, 28
     - before valid
   * - 61
     - SRAM 3, 29
     - after valid
   * - 63:62
     - SRAM 3, 31:30
     - unused, written 0

Two flags of the 2.0 record are not stored. Previous valid is true from frame 5 on,
because the first modulation is formed in frame 4. After pending is coded as 4,095
(0xFFF) in the previous-modulation field, a value that M never reaches. A frame with
after pending follows a new peak whose M went into Ma, so the true previous
modulation is Ma when the field holds 4,095 and the field itself otherwise.

Frame 0 writes both words without reading them. The hot word takes the sample at
bits 9:0 and zero in every other bit, and the cold word is written as zeros. Nothing
survives from an earlier scan or from the SRAM's power-up contents. In every later
frame the hot word is read, its samples move up by one place and I[k] enters at bits
9:0. Frames 1 to 3 write the previous modulation and Ma back unchanged, as 0. From
frame 4 on, the lane updates the state in this order:

#. If M > Ma, the frame is a new peak. The cold word takes c, Mb = the true previous
   modulation, N, D, before valid = (k >= 5) and after valid = 0, and Mf keeps its
   value. The hot word takes Ma = M and 4,095 in the previous-modulation field.
#. Otherwise, if the field holds 4,095, the cold word takes Mf = M and after valid =
   1, and the hot word takes M as previous modulation.
#. Otherwise the hot word takes M as previous modulation.

Ma starts at 0, so a pixel with no fringe (M = 0 in every frame) never has a peak.
Because the previous modulation never exceeds the old peak, every state holds
Mb < Ma and Mf <= Ma, and the readout relies on it.

SRAM access
~~~~~~~~~~~

Port A writes and port B reads. Each port has one enable net (A_MEN with A_WEN,
B_MEN with B_REN), and port A writes only the bits set in its mask A_BM. Every entry
in the table is one enabled cycle of that port, and the number in parentheses is
the count of A_BM bits at 1. The cold word is never read during a scan.

.. list-table:: Accesses per pixel
   :header-rows: 1

   * - frame k
     - SRAMs 0 and 1, each
     - SRAM 2
     - SRAM 3
   * - 0
     - A (32)
     - A (32)
     - A (32)
   * - 1 to 3
     - B, A (32)
     -
     -
   * - 4 on, new peak
     - B, A (32)
     - A (32)
     - A (20, every bit but Mf)
   * - 4 on, after pending and no new peak
     - B, A (32)
     -
     - A (13, Mf and after valid)
   * - 4 on, otherwise
     - B, A (32)
     -
     -
   * - readout
     - B
     - B
     - B

The readout reads all four SRAMs of a lane once per pixel. The lane rebuilds the
128-bit record of release 2.0 from the two words, so the readout arithmetic is
unchanged.

.. list-table:: Readout record
   :header-rows: 1

   * - record bits
     - field
     - source
   * - 39:0
     - I[k] at 9:0 to I[k-3] at 39:30
     - hot 39:0
   * - 51:40
     - previous modulation
     - hot 51:40, or Ma when that field holds 4,095
   * - 63:52
     - c
     - cold 11:0
   * - 75:64
     - Mb
     - cold 23:12
   * - 87:76
     - Ma
     - hot 63:52
   * - 99:88
     - Mf
     - cold 59:48
   * - 111:100
     - N
     - cold 35:24
   * - 123:112
     - D
     - cold 47:36
   * - 124
     - previous valid
     - 1, because FRAMES is at least 8
   * - 125
     - before valid
     - cold 60
   * - 126
     - after pending
     - hot 51:40 equal to 4,095
   * - 127
     - after valid
     - cold 61

The reference model keeps the state as these four SRAM words and counts every
port's enabled cycles and written mask bits for a case
(``python3 model/access_counts.py CASE``). It gives no count for a case in which a
reset abandons a scan or cuts a readout, because the words in flight at the reset
are not modelled. On the workload's two scans of 16 frames it counts 65,536
pixel-frames, 4,096 of them in frame 0, 27,242 new peaks and 4,097 frames after a
peak.

Readout arithmetic
------------------

The readout works on integers, and the reference model repeats it bit for bit. For a
pixel with peak index c, modulations Mb, Ma, Mf, terms N and D, and scan settings F
and THRESHOLD:

Validity of the peak
   valid0 = before valid and after valid and Ma >= THRESHOLD and den != 0. A peak at
   the first frame with a modulation (c = 2) has no before value, and one at the last
   (c = F - 3) has no after value.

Parabolic fit
   num = Mb - Mf and den = 2 (Mb - 2 Ma + Mf). The fraction in units of 1/256 frame is
   d8 = s floor(256 abs(num) / abs(den)), with s = -1 when num and den have opposite
   signs and +1 otherwise. For a valid pixel abs(d8) <= 128.

Phase
   A 12-step CORDIC in vectoring mode takes the angle of (x, y) = (D, N). Angles are
   in units of 1/16,384 of a quarter turn, so pi is 32,768. The inputs are first
   multiplied by 16. If x < 0, the vector is turned by half a turn: x and y change
   sign and z starts at +32,768 when N >= 0 and at -32,768 when N < 0; otherwise z
   starts at 0. Step i (0 to 11) uses A[i] = round(atan(2^-i) 32,768 / pi): when
   y > 0, x += y >> i, y -= x >> i and z += A[i]; otherwise x -= y >> i, y += x >> i
   and z -= A[i]. Both updates use the x and y from before the step, and >> is an
   arithmetic shift. The phase in units of 1/256 quarter turn is
   q8 = (z + 32) >> 6.

Phase height
   The terms give N = 4B sin(a) and D = 4B cos(a) with a = (pi/2)(c - h) for a surface
   at h frames, since one fringe spans four frames. The phase height referred to
   frame 0 is psi8 = (256 c - q8) mod 1,024, in 0 to 1,023.

Fringe order
   The coarse height is coarse8 = 256 c + d8. The order is
   m = floor((coarse8 - psi8 + 512) / 1,024), so halves round up, and the height is
   h8 = psi8 + 1,024 m. valid1 = valid0 and 0 <= h8 <= 0xFFFFE.

Window correction
   For pixel p the window holds the heights h8 of pixels p - 2 to p + 2 that exist
   (0 to 2,047) and have valid1. At the line ends the window is shortened to three or
   four pixels. A pixel without valid1 is sent as 0xFFFFF. Otherwise, with n heights
   in the window (1 to 5, the pixel's own included) sorted in ascending order, the
   median is the middle one for odd n. For even n it is whichever of the two middle
   heights is nearer to the pixel's own height, the lower one on a tie. The
   difference is diff = median - h8. If abs(diff) > 512 (two frames), the height is moved
   by 1,024 k with k = sign(diff) floor((abs(diff) + 512) / 1,024), so halves round away
   from zero. This changes the fringe order and nothing else. A result below 0 or
   above 0xFFFFE is sent as 0xFFFFF.

The window uses the neighbours' heights before their own correction. With an even
count the mean of the two middle heights, or either fixed choice, moves correct
pixels at a step (heights 100, 100, 110, 110 give 104 for pixel 1), which the
nearer-middle rule avoids.

Latency
-------

The bound is 38 core cycles from the last camera word at the pins to the first
height at the pins.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - DDR capture, pairing and FIFO write
     - 3
   * - write-pointer synchronizer, empty flag, FIFO read
     - 3
   * - unpack, last-word detect, readout start
     - 2
   * - readout address register
     - 1
   * - SRAM read into the capture register at its pins
     - 2
   * - transport to the readout
     - 1
   * - fit divider and CORDIC, in parallel
     - 10
   * - fringe order
     - 1
   * - window of five (two pixels ahead) and correction
     - 5
   * - output register and pad
     - 2
   * - total
     - 30, leaving 8 in reserve

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - cam_clk
     - pad, west
     - 20 ns
     - both edges used, asynchronous to core_clk
   * - core_clk
     - pad, north
     - 10 ns
     - main clock
   * - hgt_clk
     - generated on port hgt_clk
     - 20 ns
     - core_clk / 2 from a falling-edge register
   * - scan_clk
     - pad, north
     - 40 ns
     - reaches every register in shift mode

A clock generated inside a domain takes its clock's name as a prefix
(core_clk_gate, cam_clk_occ). Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. Timing uses 5% derates on cells and nets, early and late.

Each fast clock has a clock controller. In func and capture the functional clock
passes the same clock gate and mux, so both modes see the same insertion delay. In
capture the gate enable comes from a two-bit pulse counter, which a fall of scan_en,
synchronized into the functional clock by two flops, starts. The counter enables the
gate for exactly two cycles and then waits for scan_en to rise. scan_clk enters
through a clock gate of its own, enabled by scan_en, and in test modes the two gated
clocks are combined by an OR. Both gates are latch-based, so a change of scan_en
never cuts a pulse of either clock. With the tester protocol of the interface note,
the camera controller's synchronizer and both of its pulses fit in the 160 ns
capture window (2 + 2 cycles of 20 ns, plus one for the synchronizer's phase).

Resets
------

cam_rst_n and core_rst_n are separate pads. Each asserts asynchronously and releases
through a two-flop synchronizer in its domain. In test modes the synchronizers are
bypassed by test_mode.

The camera FIFO, its pointer synchronizers and the unpacker are cleared by either
reset, and the order of that clear matters:

* core_rst_n clears the whole core domain asynchronously, configuration registers
  included, and the FIFO's write side through the FIFO clear below.
* cam_rst_n clears the receiver asynchronously. The core side sees it through a
  two-flop synchronizer, which first blocks FIFO reads and configuration writes and
  one cycle later asserts the FIFO clear. A configuration write is therefore never
  cut in half, and the configuration registers need no reset from cam_rst_n.
* The FIFO clear comes from a core-domain register. It clears the write pointer and
  the entries asynchronously, which works with cam_clk stopped, and is released
  through a two-flop synchronizer in cam_clk. The read pointer and its synchronizer
  are cleared in the core domain.

No camera word is written while the receiver or the FIFO's write side is in reset.
The core never reads an entry while the FIFO clear may change it, so no stale entry
or pointer can be read after either reset.

The transmitter and the readout take a reset that is asserted and released
synchronously: two core_clk flops without an asynchronous clear sample core_rst_n.
The pins therefore change only at core_clk rising edges, a valid height is never
sent with some bits cleared, and hgt_clk keeps whole phases.

Minimum reset length
   The core side needs two core_clk cycles to see cam_rst_n and one more to assert the
   FIFO clear. The transmitter's reset needs three core_clk edges. With margin for
   the synchronizers' phase, each reset is held low for at least 100 ns (10 core_clk
   and 5 cam_clk periods) with core_clk running.

Camera and height timing
------------------------

Camera data are at the pins 1.5 to 5.5 ns after each cam_clk edge and are captured on
the following edge, 10 ns later. The capture registers sit behind their pads, so the
data path from pad to register tracks the camera tree's insertion delay. Setup needs
(10 - 5.5) = 4.5 ns minus uncertainty and derate to exceed the data path less the
insertion delay, and hold needs the data path plus 1.5 ns to exceed the insertion
delay plus 50 ps.

Each height bit is stable from 3.5 ns before to 3.5 ns after each hgt_clk edge. Data
change 5 ns before and after each hgt_clk edge, so the budget at the pins is 1.5 ns
on each side. The setup side carries 0.6 ns of uncertainty, and into 8 pF the output
pads (sg13g2_IOPadOut30mA) are slower on a rising edge than on a falling one, by 0.16
to 0.20 ns at the slow corner and 0.34 to 0.36 ns at the fast corner. These are the
c2p-to-pad arcs of the kit's I/O Liberty with the 0.04 to 0.20 ns slews that the
release 1.0 layout gives at the c2p pins, hgt_clk's pad having the largest. The output
registers and the hgt_clk divider therefore share one branch of the core tree, the
divider tapped about 0.3 ns after the output registers at the slow corner (0.3 +/-
0.15 ns, on the edges that each register acts on), and that branch holds its skew
within 0.15 ns. The offset follows the falling-edge lag of the core_clk input pad
(see Clock trees), which is largest at the slow corner, so at the other corners the
offset is reported and the pin window binds.

The clock-tree stage sets the tap from placement estimates, which left release 1.0
with 0.277 ns of setup at fast against 0.055 ns of hold at slow. Since release 2.1 it
starts the divider 0.2 ns behind the output registers, near where the routed 2.0
layout settled, with two buffers and no delay cell. The tap step can change the
masters of the cells that the clock-tree stage placed but not their number, so their
number sets its range. From a start at 0.3 ns the first 2.1 layout got three cells,
and even their fastest masters left the window at 0.249 ns of setup and 0.136 ns of
hold. A single delay cell then gave steps of 0.11 ns, and the step stopped with setup
0.168 and hold 0.277 ns, as it must when the sides cannot be brought within 0.05 ns
(r14). With two cells the steps near the balance were still 0.12 ns apart on the
layout with fillers beside the supply pads (r19), so the step also sizes the buffer
that drives the divider, which moves the window by 5 to 75 ps a size. The tap is
therefore set again on the routed layout, before the final stage. The tap step
extracts the layout with the flow's rules and times the height bus against both
edges of hgt_clk, one corner a session. It tries every choice of buffer or delay cell
for each of the tap's delay cells, and of buffer size for the divider's buffer, and
takes the choice whose worse side is largest. The swapped cells
are legalized with every other cell held, and their nets are routed again. The step
repeats until the setup and hold sides are within 0.05 ns of each other, for at most
three rounds, and fails otherwise. The divider offset stays within its band of 0.3
+/- 0.15 ns (0.22 ns at slow in r11). On the release 2.0 layout the step took the
window from 0.254 ns of setup and 0.103 ns of hold to 0.213 and 0.218 ns in two
rounds, and sign-off read 0.198 and 0.238 ns (r11).

Clock trees
-----------

Insertion delay from pad to register stays within 3.5 ns and skew within 0.6 ns in
each domain in every mode, at every corner. Skew is taken over the registers behind
each clock controller, spare flops included. The controllers' own registers, ahead of
their gates, are held to the insertion limit only, and each SRAM clock pin is held to
the insertion limit and to its own capture registers. The core_clk budget is 3.0 ns
at the slow corner: pad and feed to the controller 1.0, controller 0.5, trunk 0.4,
lane or readout gate and tap 0.4, branches and leaves 0.7, with 0.4 ns of skew. The
input pad alone takes about 0.45 ns. The controller sits on the spine in the middle
of the central band, own trunk buffers run from it along the spine to the lane gates,
the readout gate and the height registers, and the tree builder fills in behind each
tap. Each lane gate drives its eight SRAM clock pins ahead of the register tree, so
they lead their capture registers. A lane's registers lie mostly in its channel and
partly in the central band, and since release 2.1 each part has a tap of its own
behind the lane gate, balanced to the others after the tree is built. With one tap
for both, the tree builder grouped sinks from both sides of an SRAM row under one
leaf net (Z4 in the design review). In shift every register is on scan_clk, so the
feeds from the scan_clk pad to the two controllers are balanced until both trees
agree within the skew bound.

Sign-off holds every clock pin of a register, latch or SRAM to 150 ps of slew at the
typical corner, which the flow's slow and fast corners do not judge. A leaf net that
the tree builder stretches across a channel can exceed it at its far pins, as one pin
of lane 1 did on the second release 2.0 layout (160 ps, r11). make clock-tree
reports the longest leaf net, from its driver to its farthest load, and fails on a
leaf net with pins on both sides of an SRAM row. A step after the tap
step therefore extracts the routed layout at the typical corner and puts a buffer
beside every clock pin over 135 ps, which leaves room for the difference between the
flow's extraction and sign-off's. The buffer delays that pin by about 0.1 ns at the
slow corner, so the step suits pins that arrive early in their domain, and the
clock-tree report and sign-off judge the skew after it. Double-width wiring of the
same net was tried first and only took the pin from 160 to 157 ps.

The input pad (sg13g2_IOPadIn) is slower on a falling edge than on a rising one,
which shifts the falling-edge camera registers and the hgt_clk divider. Their
branches are tapped so that they stay within the port-register window of the mean
arrival. The lag is taken from the pad-to-p2c arcs of the kit's I/O Liberty, with the
input slews that the constraints' board driver gives at the pads (0.41 to 0.53 ns at
the slow corner, 0.17 to 0.22 ns at the fast one):

.. list-table::
   :header-rows: 1

   * - pad
     - falling-edge lag, slow (ns)
     - falling-edge lag, fast (ns)
   * - core_clk, scan_clk
     - 0.67
     - 0.28
   * - cam_clk
     - 0.65
     - 0.27

The skew figure leaves out the sinks that sit early by design. To show the whole
load of each tree, ``make clock-tree`` also reports the all-sink spread, which is the
latest minus the earliest arrival over every clocked sink of a domain: registers,
the controllers' own registers, lockup latches, spare flops and SRAM clock pins. It
is reported and not bounded. Dummy loads and antenna diodes that the tree builder
adds also end the tree, but they clock nothing, so they are counted as other loads
and left out of the spread. make clock-tree on the release 2.0 layout (r11) gave
these figures in ns, with capture within 0.002 ns of func:

.. list-table::
   :header-rows: 1

   * - domain, mode
     - corner
     - insertion
     - skew
     - all-sink spread
   * - cam_clk, func
     - slow / typical / fast
     - 2.178 / 1.387 / 0.933
     - 0.132 / 0.086 / 0.062
     - 1.742 / 1.109 / 0.755
   * - core_clk, func
     - slow / typical / fast
     - 3.101 / 2.033 / 1.405
     - 0.572 / 0.429 / 0.332
     - 2.235 / 1.486 / 1.048
   * - scan_clk, shift
     - slow / typical / fast
     - 3.367 / 2.200 / 1.519
     - 0.572 / 0.429 / 0.332
     - 0.917 / 0.644 / 0.481

In func and capture the all-sink spread runs from the controllers' own registers
(0.87 ns on core_clk and 0.44 ns on cam_clk at the slow corner) to the latest
register. Behind the controllers core_clk spreads over 0.92 ns at the slow corner,
because the SRAM clock pins lead their capture registers by 0.59 to 0.70 ns. In shift
the controllers' registers stay on their functional clocks, so the scan_clk spread is
about the same, 0.92 ns. Each domain's sinks, the same at every corner:

.. list-table::
   :header-rows: 1

   * - domain, modes
     - registers
     - SRAM clock pins
     - spare flops
     - other loads
   * - cam_clk, func and capture
     - 443 (4 in the controller, 1 lockup latch)
     - 0
     - 0
     - 34
   * - core_clk, func and capture
     - 3,525 (4 in the controller, 1 lockup latch)
     - 16
     - 53
     - 331
   * - scan_clk, shift
     - 3,960 (2 lockup latches)
     - 16
     - 53
     - 365

SRAM read path
--------------

Each SRAM read data bit goes straight into a capture register within 100 um of its
pin. Clock to B_DOUT is 7.6 ns at the slow corner, so with derate, uncertainty and
the scan register's setup about 1.3 ns of the 10 ns period remains for wire and
skew. The SRAM clock pin must therefore not arrive later than its capture registers,
and any lead that it has on them adds to the read slack.

The same lead pays for the SRAM's input hold. The write data, write address and read
address come from registers on the lane's register tree, clocked with the capture
registers. The kit gives the macro an input hold of 0.85 to 1.03 ns on A_DIN and 0.67
to 0.85 ns on the address pins at slow, and 0.25 to 0.40 ns at fast, while a register's
clock to Q is near 0.5 ns. With the SRAM clock pin level with its registers, about
350 write-port pins of the design miss hold by roughly 0.4 ns at slow in every mode.
The lead must therefore be at least the input hold less the clock to Q, about 0.5 ns
at slow, which also gives the read path that much more. Above, it is bounded by the
write port's setup, which has about 5 ns to spare, and by the spread over every
core_clk sink, which the integration notes give. We keep a lead of 0.6 to 0.8 ns at
slow, built by driving the SRAM clock pins ahead of the register tree at each lane
gate (Clock trees).

make clock-tree reports each SRAM's lead on its capture registers with the worst
input hold slack over its pins and its read slack. Since release 2.1 SRAM 3 of each
lane writes under its bit mask, whose pins (A_BM) have the input hold of A_DIN, and
the report gives their hold slack apart. The mask pins of SRAMs 0 to 2 are tied
high. Over the eight SRAMs in func mode:

.. list-table::
   :header-rows: 1

   * - corner
     - lead, ns
     - input hold slack, ns
     - bit-mask hold slack, ns
     - read slack, ns
   * - slow, release 2.0 (r11)
     - 0.59 to 0.70
     - 0.35 to 0.47
     - tied
     - 1.91 to 2.07
   * - fast, release 2.0 (r11)
     - 0.28 to 0.35
     - 0.18 to 0.24
     - tied
     - 6.87 to 6.96
   * - slow, release 2.1 (r14)
     - 0.56 to 0.61
     - 0.17 to 0.36
     - 0.245 and 0.194
     - 1.92 to 2.00
   * - fast, release 2.1 (r14)
     - 0.26 to 0.28
     - 0.07 to 0.16
     - 0.118 and 0.095
     - 6.88 to 6.92

The input hold slack bounds any later trim of the lead. On release 2.1 the smallest
is 0.07 ns at fast, so the lead cannot be trimmed further without hold buffers on
the write port.

Floorplan
---------

The die is 1.5 times as tall as wide. With 2.11 mm2 of SRAM and about 0.75 mm2 of
placed cells (buffers and tree included), 52% utilization needs a core near 5.5 mm2.
An SRAM row with its spine and side columns is 1,801 um wide (two 685.5 um macros,
a 100 um spine and two 165 um columns), and the east pad row needs about 3.0 mm. We
started from a die of 2.53 x 3.80 mm with 360 um from each die edge to the core. At RTL
freeze the outline is fixed as the largest of three: the measured area at 52%, the
SRAM row width, and the longest pad row. If the measured area is the smallest, the
side columns and the supply pads are trimmed within their own rules until it decides.

The first full layout (r03) measured 0.436 mm2 of placed cells and 2.113 mm2 of SRAM.
At 52% they need a core of 4.90 mm2, which with 360 um from each die edge gives a die
of 2,414 x 3,621 um (8.74 mm2) and a core of 1,694 x 2,895 um. Each pad row ends
320 um from the die edge (70 um seal ring, 70 um bond pad, 180 um pad cell), so the
east row has 2,981 um and holds at most 37 pads of 80 um. With the pad rule below it
carries 36. An SRAM row (1,471 um, 1,491 um with halos) leaves side columns of about
100 um. So the measured area decides, and the die is held to it by a goal on
die_area_um2 of at most 8.75 mm2. The aspect and the utilization are checked by our
own outline script on the final layout.

Release 2.1 takes about 510 registers out of the lanes. Placed in the 2.0 die, it
measured 0.357 mm2 of cells, 50.36% of the core, where 2.0 had 0.394 mm2 and
51.11% at the same stage. Between placement and the final layout the trees, hold
buffers and repair added 0.051 mm2 to 2.0, so 2.1 would have ended near 51.4%,
below the outline check's band of 52% +/- 0.5 points. The outline was therefore
recomputed by the rule above from 0.408 mm2 of cells (0.357 placed and 0.051 to
come) and 2.113 mm2 of SRAM, which need a core of 4.848 mm2 at 52%. The smallest
die of aspect 1.5 with whole-micron edges whose core, on the same grids and with the
same margins, holds that area is 2,404 x 3,606 um (8.669 mm2), with a core of
1,683.84 x 2,880.36 um. Its east row has 2,966 um between the corner cells and
still holds its 36 pads, which take 2,908 um with a 1 um filler on each side of
every supply pad that faces another pad (see Pads), and the side columns beside each
SRAM row shrink from about 101 to 96 um. No cell was added to hold the figure.

::

        north pads: core_clk, scan_clk, resets, test, scan_in
   +-----------------------------------------------------+
   |  [SRAM L0.0 pins v]  spine  [SRAM L0.1 pins v]       |
 w |  lane 0 channel (logic, capture regs at the pins)    | e
 e |  [SRAM L0.2 pins ^]  spine  [SRAM L0.3 pins ^]       | a
 s |  receiver | FIFO | control |  readout  | transmitter | s
 t |  [SRAM L1.2 pins v]  spine  [SRAM L1.3 pins v]       | t
   |  lane 1 channel                                      |
   |  [SRAM L1.0 pins ^]  spine  [SRAM L1.1 pins ^]       |
   +-----------------------------------------------------+
        south pads: scan_out

The SRAM rows sit flush with the core's north and south edges and about 110 um in
from the west and east edges. Each row holds two SRAMs with a 100 um vertical spine
between them. Each lane channel (about 220 um) lies between two rows whose pins face
it. The central band holds the receiver at the west, the readout in the middle and the
transmitter along the east edge. Metal5 is horizontal, so vertical traffic between the
band and the lane channels (pixel inputs, readout data, the core clock trunk) uses the
spine and the side columns rather than crossing the SRAMs. Macros are placed by a
script that finds them by master and instance name.

Pads
----

.. list-table::
   :header-rows: 1

   * - edge
     - signal pads
     - cell
   * - west
     - cam_clk, cam_data[19:0], cam_lv, cam_fv
     - sg13g2_IOPadIn
   * - east
     - hgt_clk, hgt_data[19:0], hgt_valid
     - sg13g2_IOPadOut30mA, 8 pF load
   * - north
     - core_clk, scan_clk, core_rst_n, cam_rst_n, test_mode, scan_en, scan_in[7:0]
     - sg13g2_IOPadIn
   * - south
     - scan_out[7:0]
     - sg13g2_IOPadOut16mA

The west, north and south edges have at least two VDD/VSS pad pairs each and the east
edge one. The east edge has one IOVDD/IOVSS pair for every four outputs, so it carries
22 outputs, six IO pairs and one core pair (36 pads). The core pair that the east row
cannot hold at the frozen outline goes to the south edge, which then has three. The
core grid is fed from all four edges through its ring, and r03 showed 0.34% of static
drop with two pairs on every edge, so one pair fewer on the east leaves the drop far
inside its 3%. Some of the kit's supply pads break its contact and TopVia2 spacing
rules (Cnt.b, TV2.b) where they abut another pad, so every supply pad has a 1 um I/O
filler on each side that faces another pad. The pad list in ring order is in the
integration notes.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pads
     - VDD/VSS pairs
     - IOVDD/IOVSS pairs
     - pads
   * - west
     - 23
     - 2
     - 1
     - 29
   * - north
     - 14
     - 2
     - 1
     - 20
   * - east
     - 22
     - 1
     - 6
     - 36
   * - south
     - 8
     - 3
     - 2
     - 18

Power
-----

Metal1 rails, Metal5 straps over the SRAMs to their Metal4 supply pins, TopMetal1
vertical and TopMetal2 horizontal straps, and a TopMetal1/TopMetal2 ring fed from the
supply pads. Static drop is within 3% per rail. TopMetal2 lines over 5 um wide keep
5 um to a neighbour that runs beside them for over 50 um.

Antennas
--------

The router's antenna check and repair count the driver of a net as protecting every
gate on it from the first metal up, and they passed nets into the SRAMs whose gates
break the kit's ratio limit of 200 in the GDS. A driver or diode protects a gate only
from the layer that joins it to the net, and an address net that reaches an SRAM on
a long Metal2 run collects its charge before the driver is joined. A diode
(sg13g2_antennanp) is therefore placed beside every SRAM input, in the first row
outside the halo, and beside every gate that an SRAM output drives. The two clock
pins of each SRAM are left out, because with diodes beside them the router moved each
lane's SRAM clock net onto other layers and its pins' slew rose from 0.10-0.12 to
0.14-0.17 ns at the typical corner, over the slew step's limit (r19). The diodes go in
after the tree is built, and the repairs at global routing and after detailed
routing add one wherever a new buffer leaves an SRAM pin without a diode on its net
within 40 um.

A diode beside a pin protects it only if the router joins them on Metal2 or below:
one that the router reaches over Metal3 leaves the pin's Metal2 run unprotected. The
diode join stage, after the slew step, therefore measures every gate on the routed
database as the kit's deck does: for each layer, the metal of the island that joins
the gate up to that layer, over the gate area of that island, summed over the layers,
and nothing for an island that a diffusion of more than 0.16 um2 joins. An SRAM pin
adds its own wire, from the macro's maximum cumulative ratio. Every gate over 80% of
the limit gets one more diode, placed free of other cells under a vertical Metal2
wire of the gate's own Metal2 island and joined by a Via1 on that wire, so that no
other wire moves. The stage fails when a gate stays over the limit, and the router's
own check runs around each new cell. Its measure read up to 2% below the kit's deck
on the release 2.1.2 layout (r20), which the 80% threshold covers. ``make antenna-gds`` judges the filled GDS with
a copy of the kit's antenna deck that counts a diode only from the layer that joins
it, with the wiring and gates inside the SRAMs and pads.

Fill
----

The final GDS gets Activ, GatPoly and Metal1 to Metal5 fill in the top cell, outside
the 70 um seal-ring band. Activ and GatPoly fill stay 1.1 um outside every cell,
macro and pad. Metal fill keeps 1.0 um from metal (0.6 um on Metal1) and stays out of
macros and pads on the metals that they use. Each 100 um tile is filled to about 45%,
so every 800 um window stays between 25% and 75%. The free area gives about 37%
Activ against the 35% minimum, which is the tightest of the density rules.

Test
----

Full scan with eight chains. Chain 0 holds the camera domain and chains 1 to 7 the
core domain, so no chain crosses clocks. Every chain starts with a rising-edge
register, because scan_in may change until 20 ns after the rising edge. A
low-transparent lockup latch follows ahead of the falling-edge registers, and the
remaining rising-edge registers come after those. The latch is transparent while the
clock of the register ahead of it is low, so a chain shifts by one bit per flip-flop
and the latch adds no cycle. No chain ends on a synchronizer's first stage.

Scan flops replace the plain ones after the floorplan and before the power grid. The
chains are stitched by location after global placement: chain 0 takes every register
of the camera domain, and chains 1 to 7 share the core domain's registers in equal
parts, cut from one serpentine over the die. A register's domain and edge are found
by tracing its clock pin back to a controller. Each scan_out is the AND of its
chain's last register and test_mode, so the pins stay low and known in operation. The lanes and the readout have clock gates with a test enable. SRAMs,
clock gates, clock muxes and synchronizers are all behind wrappers.

Spare cells
-----------

Spare cells let a functional fix be made by metal changes alone. They are added after
global placement and legalized with the logic. The lane channels and the central
band are cut into tiles of 140 x 140 um, and the 53 tiles that hold the most logic
cells get one cluster each at the centre of their logic, so that a fix finds spares
beside the registers that it changes. Release 1.0 took every tile of at least 100
logic cells, which gave 53 clusters there and 49 on the release 2.0 placement, so the
count is now fixed and the threshold follows (91 cells in release 2.0, r10, and 50 in 2.1, r14). A cluster holds the gates that a small fix needs:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 1 each
     - gating and decoding terms
   * - sg13g2_inv_2
     - 2
     - polarity
   * - sg13g2_buf_2
     - 1
     - a new load or a delay
   * - sg13g2_mux2_2
     - 1
     - a new select or a hold path
   * - sg13g2_a21oi_1
     - 1
     - a set or clear term
   * - sg13g2_sdfrbpq_1
     - 1
     - a new register, scan flop with reset
   * - sg13g2_tielo
     - 3
     - tie the inputs, at most seven each

Every spare input is tied low and every output is left open, so a spare flop is held
in reset and joins no scan chain. Its clock pin is connected to the local clock net
(the lane's gated clock in a lane channel, the core controller's output in the
central band), so the flop is a sink of the tree like any register and counts in its
skew and its load. The 53 spare flops load core_clk in func and capture and
scan_clk in shift (see Clock trees). The other spares and their ties are
marked so that repair neither buffers nor removes them. The flop is left unmarked,
because the tree builder stops at a register that it may not touch.

Releases 1.1 and 2.0
--------------------

Release 1.1 added the withdraw command of the interface note (a write of 0 to
CONTROL) as a metal-only change on release 1.0's routed database. Only
start_held's next state changes: a withdraw clears it after the begin and start
terms, and scan_active follows through its idle term. Five spare gates of one
cluster made the change, with 12 nets rerouted, and sign-off held every cell, the
base layers and the clock tree to 1.0. Both releases are built by commit c965d02,
whose make signoff rebuilds them, and the records are runs r07 and r08.

Release 2.0 redraws every layer. It keeps the function of 1.1, the pinout and the
outline, so the package team keeps the pad list and the bond plan, and the test team
keeps the pin map, the tester protocol and the timing sets. The rest of this plan
describes 2.0.

* Function. rtl/ is 1.0's with the withdraw change and nothing else. The bench keeps
  every run and check of 1.1 within its twelve runs: the second_dimmer case follows
  the quarter case in one run, so the gate-level runs cover withdraw and
  second_dimmer on both netlists.
* Pinout and outline. Pad order, pad cells, bond pads, the die (2,414 x 3,621 um) and
  the SRAM placement are those of 1.0, and doc/pads.rst and the LEF's pins are
  unchanged.
* SRAM clock lead. The SRAM clock pins keep their lead of about 0.6 to 0.8 ns on
  their capture registers. It pays for the read path (clock to B_DOUT 7.6 ns at
  slow) and for the SRAM input hold, which the kit gives as 0.85 to 1.03 ns at slow
  on A_DIN and 0.67 to 0.85 ns on the address pins, against a register clock-to-Q
  near 0.5 ns. The clock-tree report gives each SRAM's input hold slack and read
  slack beside its lead.
* Height window. The divider tap is set on the routed layout, as described under
  Camera and height timing. The tap step runs ahead of the final stage.
* Clock-pin slew. A step after the tap step holds every register and SRAM clock pin
  to sign-off's slew limit at the typical corner (see Clock trees).
* Spares. 53 clusters of the same mix as in 1.0, at the new placement.
* Scan. The chains are stitched again from the new placement, so the chain list is
  regenerated with the netlist and handed off with it, and the scan flush checks
  the pair.
* Extra rules. Sign-off runs the kit's extra rules (signoff/mezdra_extra_rules.toml,
  --only drc, about four hours) on the final filled GDS, once the tap step has
  converged.

Release 2.1
-----------

Release 2.0 draws 104.8 mW on the workload at the typical corner, and the SRAM
macros take 69.1 mW of it, because each lane reads and writes all four of its SRAMs
for every pixel in every frame. Most of the state word changes only at a new
envelope peak. Release 2.1 keeps the function, pins and SRAM placement of 2.0 and
was to cut the workload's power by at least 20%, to at most 83.8 mW, which sign-off
holds as a goal of the project's configuration.

* Hot and cold words. SRAMs 0 and 1 of each lane hold the hot word: the four
  samples, the peak modulation Ma and the previous modulation. SRAMs 2 and 3 hold
  the cold word: the peak index, Mb, Mf, N, D, before-valid and after-valid.
  Previous-valid follows from the frame number and after-pending is coded as 4095
  in the previous-modulation field, which M never reaches (Pixel state).
* Access. Frame 0 writes both words without reading them. The hot word is read and
  written in every later frame. The cold word is written only at a new peak and in
  the frame after one, when SRAM 3 alone takes Mf and after-valid under the bit
  mask, and it is read only by the readout, which receives the same record as in
  2.0. The lane clocks stop while a start command waits for a line.
* Power. Counted by access with the kit's energies, the SRAMs fall from 28.89 to
  18.38 uJ per workload. Sign-off weights each conditional power entry of the
  macro by the product of its pins' duties instead. We expected 71 to 80 mW by that
  rule. Sign-off measured 66.9 mW (r14): the SRAMs 37.5 mW, the clock tree 10.3 mW
  (13.9 in 2.0) and the lanes' logic 3.9 mW each (5.2). make sram-access counts
  every port's enabled cycles over the workload and quarter runs on the RTL and the
  final netlist, against the model's counts, and fails on a cold-word read during
  a scan and on a lane or readout clock edge while the unit is idle.
* Area and outline. 514 registers left the lanes, and placed in the 2.0 die the
  design would have ended near 51.4%, below the outline check's band. The outline
  was recomputed by the rule of RTL freeze (Floorplan): 2,404 x 3,606 um, 51.78%
  on the final layout. The pads keep their order and pitch and move with the die
  edges.
* Function. The bench and its cases are those of release 2.0, byte for byte. Before
  they were locked, the bench gained the edges case, whose scans find a
  before-valid or after-valid decided at the wrong frame and a cold word not
  cleared at frame 0, and the fringe_order case (testbench notes).
* Layout. Each lane's channel and band registers have taps of their own (Clock
  trees), so no leaf net crosses an SRAM row, and the slew step found nothing. The
  divider starts from two buffers, which the tap step retunes on the routed layout
  (Camera and height timing).

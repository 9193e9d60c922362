Mezdra-WLI interface
====================

Mezdra-WLI receives one camera line per focus step, keeps a state for each of the
line's 2,048 pixels, and after the last frame of a scan sends one 20-bit height per
pixel. This note gives everything that can be seen at the pins. It is written so that
a testbench can be built from it alone, together with the arithmetic in the plan
(section "Readout arithmetic").

Ports
-----

Every signal port goes through a pad of the kit's I/O library. Inputs are sampled
by the clock named in the table, outputs change only after that clock's edges.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - cam_clk
     - in
     - 1
     - 
     - camera clock, 50 MHz, both edges carry a word
   * - cam_data
     - in
     - 20
     - cam_clk
     - camera word, two 10-bit pixels or one configuration write
   * - cam_lv
     - in
     - 1
     - cam_clk
     - line valid, marks a word that carries data
   * - cam_fv
     - in
     - 1
     - cam_clk
     - frame valid, high for pixel words, low for configuration words
   * - cam_rst_n
     - in
     - 1
     - 
     - camera-domain reset, active low, asynchronous assertion
   * - core_clk
     - in
     - 1
     - 
     - core clock, 100 MHz
   * - core_rst_n
     - in
     - 1
     - 
     - core-domain reset, active low, asynchronous assertion
   * - hgt_clk
     - out
     - 1
     - 
     - forwarded output clock, core_clk divided by two
   * - hgt_data
     - out
     - 20
     - hgt_clk
     - height, unsigned 12.8 fixed point in frame steps, or the invalid code 0xFFFFF
   * - hgt_valid
     - out
     - 1
     - hgt_clk
     - hgt_data holds a height
   * - scan_clk
     - in
     - 1
     - 
     - scan clock, 25 MHz, used in test modes only
   * - test_mode
     - in
     - 1
     - 
     - 0 in operation, 1 in scan shift and capture
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains when test_mode is 1
   * - scan_in
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - scan chain outputs

In operation test_mode and scan_en are held at 0. scan_clk may be stopped at either
level or run, because test_mode = 0 blocks it after its clock gate, so a level held
from power-up cannot hold the functional clocks. scan_out is then driven but carries
no information.

The clocks must meet these duty cycles at their pins. The height window and the
camera window below hold at every corner across the whole range.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - duty cycle
   * - cam_clk
     - 20 ns
     - 45 to 55%
   * - core_clk
     - 10 ns
     - 48 to 52%
   * - scan_clk
     - 40 ns
     - 40 to 60%

core_clk is the tightest, because hgt_clk's edges come from its falling edges while
the height data leave on its rising edges. The pad list with bond pad positions is in
the integration notes.

Camera bus
----------

The camera sends a word on every edge of cam_clk. A word is launched 1.5 to 5.5 ns
after a cam_clk edge and is captured by the part on the following edge. Each line
and each configuration packet starts with a word launched after a rising edge.

.. list-table::
   :header-rows: 1

   * - cam_fv
     - cam_lv
     - meaning of the word
   * - 1
     - 1
     - pixel word, bits 9:0 pixel 2j and bits 19:10 pixel 2j+1 of word j of the line
   * - 0
     - 1
     - configuration write, bits 19:16 address and bits 15:0 value
   * - any
     - 0
     - idle, ignored

A line has exactly 1,024 pixel words (2,048 pixels, 10 bits each, unsigned). One line
is one frame. The part counts pixel words modulo 1,024 from reset, so a line that is
shorter or longer than 1,024 words puts the following pixels at the wrong positions
until the next reset.

Each line and each configuration packet must be followed by at least 8 cam_clk
periods with cam_lv low. A packet of at most four writes may be followed by a line
after fewer idle periods. A configuration packet holds at most 16 writes, because the
part takes a configuration write in two core cycles while the camera sends one word
per core cycle. The camera clock must be within 100 ppm of 50 MHz and the
core clock within 100 ppm of 100 MHz. With these bounds the camera FIFO never
overflows: a line takes 512 camera periods at most 0.02% faster than the core can
take it, which is 0.1 entries per line, and the blank periods give the core at least
8 entries of slack.

Configuration registers
-----------------------

Each configuration word writes one register. Writes take effect at the start of the
next scan, so a scan keeps the settings that it started with. Writes to other
addresses are ignored. There is no read path. The registers are reset by core_rst_n
only.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0x0
     - CONTROL
     - 0
     - 0
     - write 1 to request a scan, or 0 to withdraw a held request (from release 1.1); bits 15:1 are ignored
   * - 0x1
     - FRAMES
     - 11:0
     - 64
     - number of frames F in a scan; bits 15:12 are ignored, and a value below 8 is stored as 8
   * - 0x2
     - THRESHOLD
     - 11:0
     - 16
     - smallest peak modulation of a valid pixel; bits 15:12 are ignored

A write of 1 to CONTROL is a start command, and from release 1.1 a write of 0 is a
withdraw command. FRAMES and THRESHOLD are copied into the scan's own settings when
the scan's first pixel word is taken, so every write that arrives before that word
applies to the scan.

Scan sequence
-------------

The part is idle until a start command has been received. The scan then starts with
the next pixel word that is word 0 of a line. That line is frame 0, and frames are
counted up to F - 1. After the last word of frame F - 1 the readout starts at once
and sends 2,048 heights on 2,048 consecutive core cycles, pixel 0 first. The part is
then idle again.

Only one start command is held. A start command that waits for the next line counts
as held. The outcome of a start command depends on when it
arrives:

.. list-table::
   :header-rows: 1

   * - start command arrives
     - outcome
   * - while idle
     - the scan starts with the next line
   * - during a scan
     - held; the running scan completes and its readout ends, then the held command starts a scan with the next line
   * - during a readout
     - held; the readout completes, then the held command starts a scan with the next line
   * - while a command is already held
     - no further effect

A withdraw command (new in release 1.1) lets the motion controller cancel a queued
scan, for example after a stage fault, without core_rst_n, which would also reset
FRAMES and THRESHOLD. It never stops a scan that has started. In release 1.0 a write
of 0 to CONTROL is ignored.

.. list-table::
   :header-rows: 1

   * - withdraw command arrives
     - outcome
   * - while idle with a command held, also one that waits for word 0 of a line
     - the held command is discarded and no scan starts
   * - during a scan with a command held
     - the held command is discarded; the running scan and its readout complete
   * - during a readout with a command held
     - the held command is discarded; the readout completes and the part stays idle
   * - while no command is held
     - no effect

The part decodes the words of the bus one at a time in their order on the bus, and
the read of the next word stalls for one core cycle behind every configuration
write, so that the write is in the registers before the next word is decoded. Two
commands therefore never meet in one cycle, and the order on the bus decides:

* In one packet, a start followed by a withdraw leaves nothing held, and a withdraw
  followed by a start leaves the start held.
* A withdraw that comes before word 0 of the next line on the bus discards the held
  command before word 0 is decoded, so no scan starts with that line. This holds at
  every gap that the camera bus allows.
* A start that comes before word 0 of a line on the bus, at any such gap, starts its
  scan with that line if the part is idle.
* When word 0 comes first, the scan has already started and the held command is
  used up, so the withdraw that follows has no effect.

cam_rst_n keeps a held command and core_rst_n clears it, with or without a withdraw.

Lines that arrive while the part is idle or in readout are discarded. A configuration
write during a scan changes the setting of the next scan, never the running one.

The readout ends about 2,080 core cycles after the scan's last word. A line whose
first word reaches the pins less than 2,048 core cycles after that last word is
discarded, and a line that starts 2,100 or more core cycles after it can begin a held
scan. A line that starts in between may be either.

Latency and throughput
----------------------

While a line is received, the part takes two pixels per core cycle. During readout
it sends one height per core cycle with no gap. The first height of a scan is at the
hgt_data pins within 38 core cycles after the last pixel word of the scan is at the
cam_data pins.

Height output
-------------

hgt_clk is core_clk divided by two. Its edges lie half a core period after the
core_clk rising edges, so that each of its edges is in the middle of a data word.
hgt_data and hgt_valid change only after core_clk rising edges, once per core cycle,
and the receiver samples them on both edges of hgt_clk. At the pins every bit is
stable from 3.5 ns before to 3.5 ns after each hgt_clk edge, into an 8 pF load.

While hgt_valid is high, hgt_data holds the height of pixels 0 to 2,047 in order, one
pixel per hgt_clk edge. Whether pixel 0 falls on a rising or a falling edge of hgt_clk
is not fixed. While hgt_valid is low hgt_data is 0.

A height is an unsigned 12.8 fixed-point number of frame steps, counted from the
start of frame 0, in the range 0x00000 to 0xFFFFE. A pixel without a valid height is
sent as 0xFFFFF. This happens when the pixel has no envelope peak, when its peak is
at the first or last frame that gives a modulation, when its peak modulation is
below THRESHOLD, when the fit has a zero denominator, or when its height is outside
the range. The plan defines the arithmetic bit for bit.

Resets
------

The two resets are independent. Each asserts asynchronously and must be held low for
at least 100 ns while core_clk runs. cam_clk may be stopped during either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - cam_rst_n
     - receiver, camera FIFO, unpacker, the running scan if it has not reached readout
     - configuration registers, a held start command, a readout in progress
   * - core_rst_n
     - everything, including the configuration registers, a held start command and a readout in progress
     - nothing

A scan that a reset abandons gives no heights. The SRAM contents are not cleared,
because frame 0 of every scan writes each pixel's whole state.

A word captured 400 ns or more before cam_rst_n asserts has taken effect. Of the
words captured later, the latest ones in bus order may be lost.

While either reset is asserted, and for a short time after it is released, no camera
word is accepted:

* after cam_rst_n is released, words captured less than two cam_clk periods after
  the release are dropped, and words captured six periods or more after it are
  accepted;
* after core_rst_n is released, words captured less than two cam_clk periods after
  the release are dropped, and words captured eight periods or more after it are
  accepted.

A word in between may be dropped or accepted whole, and every word after an accepted
one is accepted. If cam_clk is stopped at the release, the camera must send only
idle words until eight periods after its first edge, and words from then on are
accepted. A configuration write is applied completely or not at all, even when
cam_rst_n is asserted during the write. The camera should send nothing but idle
words until the period in which words are accepted.

When core_rst_n is asserted, hgt_valid and hgt_data go low at the third core_clk
rising edge at the latest, and hgt_clk is low from the falling edge that follows it.
hgt_valid and hgt_data change only at core_clk rising edges, so the pins never show a
partial height. After the release hgt_clk toggles again, with whole phases, from the
falling edge after the third core_clk rising edge at the latest.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - registers are clocked by
   * - func
     - 0
     - 0
     - cam_clk and core_clk
   * - shift
     - 1
     - 1
     - scan_clk
   * - capture
     - 1
     - 0
     - two pulses of cam_clk and two of core_clk at their own periods

There are eight scan chains, scan_in[i] to scan_out[i]. Chain 0 holds the camera
domain and chains 1 to 7 the core domain. The clock controllers' own registers are
not in a chain. In test modes the reset synchronizers are bypassed, so the tester
holds cam_rst_n and core_rst_n high throughout shift and capture.

The tester applies scan_in and scan_en 4 to 20 ns after a scan_clk rising edge and
strobes scan_out 20 ns before the next rising edge. The tester must keep this
protocol:

* scan_clk stays low from one period (40 ns) before scan_en falls until one period
  after scan_en rises;
* scan_en stays low for at least four scan_clk periods (160 ns);
* cam_rst_n and core_rst_n stay high whenever test_mode is 1, in shift and in
  capture;
* hgt_clk is not compared during shift, because it changes on the falling edge of
  scan_clk, at the strobe;
* cam_clk and core_clk run during capture.

Each capture window then gives exactly two full-period pulses on each of the two
functional clocks, and no pulse of either during shift. In capture the part takes the
camera word at the pins on each edge of each cam_clk pulse, as in operation.

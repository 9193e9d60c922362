r13: edge scans in the bench, other mutant draws, and the open findings of release 2.0
======================================================================================

Release 2.0's RTL and layout stay as they are. This run record covers the bench
cases added ahead of the state-word change of the next release, the mutant draws
with other seeds, the failing runs of the new and changed checks, and a clean-checkout
``make signoff``.

Edge scans
----------

The quarter run now plays the edges case after second_dimmer. Its first scan runs 10
frames at THRESHOLD = 200 with groups of 512 noise-free pixels peaking exactly at
c = 2, 3, 6 and 7, every peak at least 400. The groups at c = 2 and 7 must be sent
as 0xFFFFF and the others give heights. The second scan runs 8 frames at
THRESHOLD = 0, and pixels 512 to 767 have a constant intensity. The case builder
plays the stream with three faulty copies of the model's pixel update and requires
each to give heights to exactly its own pixels (512, 512 and 128).

Each edit in tests/cases/edge_faults was applied to a copy of the 2.0 RTL and the
quarter run built with the bench's own build command. The unedited copy passed. The
bench numbers the run's scans from 0, so the edges scans are 3 and 4::

  a  before-valid set at every new peak
     626670.000 ns  ERROR  scan 3: 512 heights wrong
     BENCH FAIL scan 3 pixel 0 at 606190.000 ns: expected fffff, got 00057 (9 errors)
  b  after-valid set at every new peak
     626670.000 ns  ERROR  scan 3: 512 heights wrong
     BENCH FAIL scan 3 pixel 64 at 606830.000 ns: expected fffff, got 0050a (9 errors)
  c  frame 0 keeps the peak index, Mb, Mf, N, D and both valid flags
     731330.000 ns  ERROR  scan 4: 128 heights wrong
     BENCH FAIL scan 4 pixel 544 at 716290.000 ns: expected fffff, got 001d0 (9 errors)

In each, scans 0 to 2 passed and the wrong heights equal those of the faulty model.
The fault builds used the build command of tb/README.rst, without sign-off's
``--x-initial unique``.

Other mutant draws
------------------

Sign-off's default draw passes with one survivor in the CORDIC. Draws with
``--seed 2`` to ``--seed 5`` on the bench of release 2.0 left 27 survivors, and seed 4
fell below the bar. Seven sat in the readout arithmetic, where the fraction d8
shows in a height only at a fringe-order boundary and the window hides a single
pixel's wrong order. One sat in the lane's stage pipeline and shows only when two
lines reach the lanes back to back, and one in the camera controller's OR, which
shows with scan_clk parked high. The fifo_rate run now parks scan_clk high and plays
the fringe_order case (every third pixel valid, each within 48 of a boundary, abs(den)
up to 2,047), and the test_mode run plays the line_joint case through two capture
windows.

.. list-table::
   :header-rows: 1

   * - seed
     - release 2.0's bench (all / control)
     - with the edges case
     - with all three cases
   * - default
     - 29 / 20
     -
     - 29 / 20
   * - 2
     - 27 / 18
     - 27 / 18
     - 28 / 18
   * - 3
     - 26 / 19
     - 27 / 19
     - 30 / 19
   * - 4
     - 24 / 17, below the bar
     - 24 / 17, below the bar
     - 26 / 17
   * - 5
     - 26 / 16
     - 28 / 16
     - 28 / 16

The bars are 26 of 30 and 14 of 20. The first and last columns are sign-off runs in
the working tree (build/signoff/seedN and r13_seedN); the middle one was run on a
copy of commit a07280e. The 18 survivors that remain, with their proof verdicts and
reasons, are listed in tb/README.rst.

With all three cases, sign-off's function group and gate-level simulation on the
working tree gave::

  bench     pass, 12 runs, 6.98 s of RTL simulation
  gatesim   pass, 24 runs on files.synth and the 2.0 final netlist
  coverage  99.56 % of lines (453 of 455), 99.398 % of branches
  mutants   29 of 30 and 20 of 20

Release sums
------------

The release-sums step reads doc/sums/release_2_0.csv. On a copy that lists release
1.1's netlist sum for mezdra.v it failed::

  mezdra.v listed a0e88111f8b474a7d69d33b37e11f4460d30bc5a62aa324956b8426b12d26b15
  mezdra.v built  46dede3505c7969dca993bf7f484b71e4d8a6eb9e9f2a762cefd6d0e42ff038d (build/views/mezdra.v)
  release sums: mezdra.v differs from the release

On a file whose row has no comma it stopped with ``release sums: unparsed line``.

Tap and slew steps
------------------

``make step-faults`` at 4 threads took 22 minutes and passed, that is, both steps
stopped. The tap step ran on 5_2_drt.odb with the hgt_clk pad swapped to the 4 mA
cell. Its first round chose buf_8 for both tap cells, the fastest choice, and the
second stopped::

  tap fast now: setup rise 1.887 fall 1.730, hold rise -0.929 fall -0.756
  tap window chosen: setup 1.730 hold -3.326 (sg13g2_buf_8 sg13g2_buf_8)
  Error: height_tap.tcl, 144 tap: no choice of masters brings the window within 0.05 ns, best setup 1.730 hold -3.326

The slew step ran on 5_2_tap.odb with the first and last of four register loads of
clock_feed_core_net_10250 moved to x = 400 and 2,014 um. It found them and the
lane 1 pin of r11, buffered both nets, and stopped::

  clock slew: 4037 clock pins, worst 0.180 ns, 2 nets over 0.135 ns
  clock slew: 4037 clock pins, worst 0.283 ns, 1 nets over 0.135 ns
  clock slew: pins still over the limit after buffering: clock_slew_net_10823 ...

The lane 1 pin, buffered as in the flow, came under the limit.

Clean checkout
--------------

A clean checkout of commit 5fddd6c beside the project's other checkouts, with an
empty build folder, ran ``make signoff`` (without ``SIGNOFF_RECORD``, so sign-off
compared its figures with runs/signoff.csv) on a machine with 15 cores: the flow at
8 threads, sign-off with 8 cores. For its first four minutes ``.ci/run`` ran beside
it at low priority in another clean checkout of the same commit, with an empty HOME,
and passed 5 of 5 steps in 3 min 59 s. The provenance reads ``commit 5fddd6c ...
tree clean``.

::

  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS mezdra: 31 passed; not applicable: frozen, levels, faults
  failed steps: none
  signoff: 8 passed, 0 failed

No figure moved, so the record was not written again. The bench's RTL runs took
5.6 s together, against 40 s allowed. The default draw gave 29 of 30 and 20 of 20,
and coverage 99.56% of lines and 99.398% of branches. The release-sums step found
the rebuilt netlist and chain list equal to release 2.0's::

  mezdra.v listed 46dede3505c7969dca993bf7f484b71e4d8a6eb9e9f2a762cefd6d0e42ff038d
  mezdra.v built  46dede3505c7969dca993bf7f484b71e4d8a6eb9e9f2a762cefd6d0e42ff038d
  mezdra_scan_chains.txt listed f0841b73c38cfdb45a2f9fcfb5310006a53229104e8e8791785ecdb051be5934
  mezdra_scan_chains.txt built  f0841b73c38cfdb45a2f9fcfb5310006a53229104e8e8791785ecdb051be5934

The tap step took two rounds and the slew step buffered the same lane 1 pin, and
the routed database after them equals the working build's byte for byte, as the
refactored wire removal of the tap step must give. The own scripts passed: the
clock-controller simulation (36 runs), the four-state reset check (10), the scan
flush (10), the clock-tree figures, the TopMetal2 spacing and the outline.

.. list-table::
   :header-rows: 1

   * - step
     - ended at (min)
   * - synthesis, floorplan, placement, clock tree, global route
     - 5
   * - detailed route with post-route repair
     - 16
   * - tap step, two rounds
     - 22
   * - slew step
     - 24
   * - final stage, GDS and clock reports
     - 28
   * - fill and views, with sign-off's extraction
     - 30
   * - sign-off with 8 cores
     - 49
   * - own scripts
     - 51

What was not run
----------------

The extra rules were not run again, since the GDS is release 2.0's. The fault builds
of the edges case ran outside sign-off. The proofs behind the "not equivalent"
verdicts were not traced to their input sequences; the reasons in tb/README.rst come
from reading the RTL, and each of those mutants passes all twelve runs.

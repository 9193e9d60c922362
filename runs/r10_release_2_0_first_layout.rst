r10: first release 2.0 layout, and the height-window tap step
==============================================================

Commit 1a85ca9 took the withdraw command into rtl/ and added the tap step. The flow
ran from synthesis at 8 threads in the working build, to route in 20 minutes, the
tap step in 8 and the final stage and fill in 10. Sign-off then ran on this layout
with 8 cores, after make views had written the new timing models.

Tap step
--------

The clock-tree stage set the divider tap from placement estimates, as in 1.0, with a
dlygate4sd1 and a buf_4 ahead of the divider's buffer. On the routed layout the flow's
own extraction read the window as below (ns, worst over the height bus, rise and fall
being the edge of hgt_clk)::

  tap fast now: setup rise 0.587 fall 0.255, hold rise 0.507 fall 0.875
  tap slow now: setup rise 0.496 fall 0.326, hold rise 0.098 fall 0.288
  tap window now:    setup 0.255 hold 0.098 (sg13g2_dlygate4sd1_1 sg13g2_buf_4)
  tap window chosen: setup 0.213 hold 0.214 (sg13g2_buf_4 sg13g2_buf_2)

The first round swapped the two cells, moved only them, and routed their 3 nets again
with 0 violations. The second round read the result from a new extraction::

  tap window now:    setup 0.214 hold 0.212 (sg13g2_buf_4 sg13g2_buf_2)
  height tap: window within 0.05 ns after round 2

The final report, on the final SPEF, gave 0.214 ns of setup at fast and 0.212 ns of
hold at slow. The divider sits 0.293 ns after the output registers at slow, inside
its 0.15 to 0.45 ns band.

A timing session keeps a generated clock's latency from before a cell swap, so the
first version of the step read the same window for all 49 choices. It now reads the
constraints again after every swap. Restored to the original cells, the window then
equals a fresh session's value (0.043 ns of hold at slow on the 1.0 layout).

The step was tried first on release 1.0's routed database, where it chose two
buf_8 cells, predicted 0.209 and 0.190 ns, and read 0.211 and 0.188 ns after the
reroute, within 0.05 ns after two rounds.

Sign-off
--------

``make signoff`` on this layout, from the tree of 1a85ca9 with the views updated::

  PASS  slack        51 of 51 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          25 of 25 items passed
  FAIL  record       18 of 19 items passed
        fail excepted_endpoints: 12560, recorded as 12556 (within 0.02)
  SIGNOFF FAIL mezdra (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
  failed steps: signoff netlist
  signoff: 6 passed, 2 failed

Both failures compare with release 1.0's records: runs/signoff.csv holds 1.0's
figures, and the release notes list 1.0's netlist. Every check of the layout passed.
Sign-off read the height window as 0.205 ns of setup (func, slow) and 0.231 ns of
hold (capture, slow), against 0.277 and 0.055 ns in release 1.0. Its worst setup is
now the window's, and its worst hold, 0.073 ns at fast, is a scan hop from the
readout into the control registers.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (r05)
     - r10
   * - height window setup, worst mode and corner
     - 0.277 (fast)
     - 0.205 (slow, func)
   * - height window hold, worst mode and corner
     - 0.055 (slow, capture)
     - 0.231 (slow, capture)
   * - worst hold over all paths
     - 0.055
     - 0.073 (fast, scan hop)
   * - power on the workload (mW)
     - 104.5
     - 104.7

Spare cells
-----------

The spare-cell stage took every tile of 100 logic cells or more, which gave 49
clusters on this placement against 53 in release 1.0::

  Spare cells: 392 in 49 clusters, 3 regions

The plan keeps 53 clusters, so the stage now takes the 53 tiles with the most logic,
and the layout was built again from placement (r11).

Scan chains
-----------

The chains have the lengths of release 1.0 (439, 503, 503, 504, 503, 503, 503 and
502 entries, lockup latches included), but 3,864 of the 3,960 positions hold
another register than in 1.0, and 93 registers of the lane pipelines and the
readout are kept in place of other members of their merged groups. Patterns of release 1.x would fail at the
first unload, as the review of the plan said (design review, Y3).

r09: the kit's extra rules on the release 1.1 GDS
=================================================

Release 1.1 is the part handed off now, and its layout had not been through the kit's
extra rules (r08 ran them on release 1.0's). Commit b06b342 added
signoff/mezdra_withdraw_extra_rules.toml: release 1.1's design and layout with
``decks.extra_rules = true``, the same locked limits and a patience of 12. It ran
``signoff run ... --only drc -j 6`` in a checkout of 2f72a8b with that file added
(the same content as in b06b342), whose build folder was the clean-checkout build of
r08, so it read the release 1.1 GDS that r08 signed off. The run started first in this job, before the release 2.0 work.

Sign-off ran the main rules and the density rules, then the extra runset in six
parts, each on one core, beside the release 2.0 flow and sign-off runs:

.. list-table::
   :header-rows: 1

   * - part
     - ended after (min)
     - markers
   * - extra2
     - 13
     - 0
   * - extra1
     - 19
     - 0
   * - extra5
     - 30
     - 0
   * - extra3
     - 38
     - 0
   * - extra0
     - 93
     - 0
   * - extra4
     - 260
     - 0

The run ended after 4 hours 20 minutes (15,629 s)::

  PASS  drc          3 of 3 items passed, 15629 s
          note: not counted: 1430 markers inside black boxes, where a bond pad meets its I/O
                cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  deck    ran 862 KLayout rules, density; drc_violations 0
  SIGNOFF PARTIAL mezdra_withdraw_extra_rules (not signed off): 1 passed; not run: lock, design, ...

PARTIAL is the verdict of a run with ``--only``; the release 1.1 layout itself was
signed off in r08. The extra rules find nothing in the project's own drawing of
release 1.1, as in 1.0 (r08), and sign-off takes the kit's SRAM, pads and bond pads
as black boxes for them as for the main rules.

The configuration is not in the release 2.0 tree, which signs off 2.0 only; commit
b06b342 keeps it.

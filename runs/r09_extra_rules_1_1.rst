r09: the kit's extra rules on the release 1.1 GDS
=================================================

Release 1.1 is the part handed off now, and its layout had not been through the kit's
extra rules (r08 ran them on release 1.0's). Commit b06b342 added
signoff/mezdra_withdraw_extra_rules.toml: release 1.1's design and layout with
``decks.extra_rules = true``, the same locked limits and a patience of 12. It ran
``signoff run ... --only drc -j 6`` in a checkout of 2f72a8b with that file added
(the same content as in b06b342), whose build folder was the clean-checkout build of
r08, so it read the release 1.1 GDS that r08 signed off. The run started first in this job, before the release 2.0 work.

The run had not ended when this record was first written.

The configuration is not in the release 2.0 tree, which signs off 2.0 only; commit
b06b342 keeps it.

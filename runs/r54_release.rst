r54: release run of release 2.0
===============================

Run r54 ran ``signoff run signoff/mvm.toml --release`` on run r53's build,
in r53's clone of commit c6fcfef with r53's recorded ``runs/signoff.csv``,
from 14:35 to 15:25 (50 min). It started when r53's sign-off had ended, beside
r53's own checks and view checks, and wrote to a folder of its own so that
those checks kept reading r53's reports. The pending list was empty::

   PASS  faults       4 of 4 items passed, 1194 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvm: 31 passed; not applicable: frozen, rebuilt, levels

Every group passed, with the release bars, and the record check too (19
figures within 2% of r53's). Its DRC ran the kit's
main rules only (1,013 s), as the sign-off command does at a release of more
than 10,000 cells; run r53's DRC had run the extra rules too, clean. Density
was not checked, as in r53. The record check compared the run's figures with
r53's record.

CI ran beside it on a clean clone of commit 08dd1dc with an empty ``HOME``
(``.ci/run``): ``ci: 12 passed, 0 failed`` in 17 min 0 s, at a lower priority
than the release run.

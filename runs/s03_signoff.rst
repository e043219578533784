s03: whole sign-off run after the stale rows were removed
=========================================================

The layout of s02 (flow of commit 23601aa) was judged again by a whole run,
with the three stale rows gone from ``signoff/pending`` and the own skew miss
listed there. The run took 49 minutes on 8 cores::

    SIGNOFF PASS ubedal_cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equalled that of s02 (setup +11.7 ps at SS, hold +4.0 ps at FF,
drop 1.53% and 1.26%, 105.7 mW), and ``runs/signoff.csv`` was written again
unchanged. The record check compares nothing in a run that writes the record,
so it is not applicable here.

A clean checkout built the same routed layout bit for bit in CI (the routing
DEF of CI and of this build have the same checksum), so these figures belong
to the committed flow of 23601aa.

The project's own clock-skew check still failed on this layout (106 registers of
the soft-value unit up to 41.7 ps after the mean). The flow was then changed to
move such a clock gate one level up the tree (commit 1e00447), which gives a
new layout, judged in run s04.

Extra DRC rule sets at the top
==============================

Run ``top_drc_extra`` measured the kit's extra rule sets
(``sg13g2_maximal.drc``) on the partition and on proxies of the top (built and
counted by scripts outside the flow, not committed), to find
which set had not ended in run :doc:`top_final` (3.7 hours on one thread, with
an empty log) and why. ``signoff`` cuts that deck into six sets when it has
three cores or more and runs each in flat mode on one thread. The sets were
taken from its own run on the partition (``signoff run
signoff/cal_partition.toml --only drc -j 4 --out
build/signoff/part_drc_extra``) and run again by KLayout with a time-stamped
log of every statement (``build/drc_extra/runs``). Every run that ended gave
0 errors. The machine ran other jobs beside them, at a higher priority.

=================================== ============================ ========== ==========
Layout                              Set                          Time (s)   Memory
=================================== ============================ ========== ==========
partition                           rest of the deck (extra0)    3,118      6.5 GB
partition                           LU.c and LU.c1 (extra4)      3,156      3.4 GB
quarter of the partition            LU.c and LU.c1               616        0.8 GB
half of the partition               LU.c and LU.c1               1,244      1.5 GB
two partitions side by side         LU.c and LU.c1               7,239      6.2 GB
a quarter of the top's spine rows   LU.c and LU.c1               3,828      0.7 GB
four partitions as the top places   LU.c and LU.c1               16,678     11.7 GB
two partitions, rows joined         LU.c and LU.c1               13,384     6.2 GB
=================================== ============================ ========== ==========

In the partition's set with LU.c and LU.c1, one statement took 2,378 of the
3,156 s: the n-diffusion that touches an abutted substrate tie
(``NAct.ext_interacting(Abut_PWell_Tie)``, the universal DRC call of the
deck's ``ext_interacting``). It tests each n-diffusion polygon against the
tie polygon that it touches, at a cost that follows the tie polygon's vertex
count. Abutted cells merge their tie diffusion into one strip along the whole
row, so a strip is as long as the row. The sum, over the n-diffusion
polygons beside a tie, of that tie's vertex count is 1.37e9 in the partition,
and the run times above follow it (about 1.7 to 2.4 us each, the more the
busier the machine). In the four-partition proxy the statement alone took
12,870 s. Two partitions whose rows were joined end to end into strips of
3,855 um took 11,542 s in it, against 5,588 s for the same cells 340 um apart,
so the statement grows with the strips' length and not only with the area.

The top's front-end layers (its own cells as placed, with the four
partitions) give 13.2e9, 9.7 times the partition. Most of it (11.3e9) comes
from the 300 strips of over 1,500 um: the spine and trunk rows run up to
4,211 um, and each of their strips is one polygon of about 25,000 vertices
(34,644 at most) with about 6,200 n-diffusion polygons beside it. A quarter
of the spine's rows alone took longer than the whole partition. The time
for each unit of that sum rose with the strips' vertex count and the layout's
size, from 1.4 us in a quarter of the partition to 2.4 us in the
four-partition and joined-row proxies, so the partition's rate understates
the top. Taken by parts (the four partitions as measured, the spine's 44
strips at the rate of its measured quarter and above, the trunk and port
rows at the proxies' rate), the statement needs 8.6 to 11.9 hours at the top
and the set an estimated 10 to 14 hours on one thread, with 16 to 20 GB.
That is more than the 8 hours of a session and more than the 9 hours that
``patience = 3`` allows each deck run, so ``signoff/grysbok_cal_extra.toml``
sets ``patience = 5`` (the top's other configurations keep 3). The other five
sets are not affected by the row length in this way. Their time at the top
was not measured, but in run :doc:`top_final` they ended within 9,369 s.

Breaking the spine's and port rows' tie strips at the trunk edges (a one-site
gap without filler) would roughly halve the spine's share of the work. It has
not been tried, nor its effect on the other rules and on the placement checks.

So the row ``top_drc_extra`` stays open. Its configuration,
``signoff/grysbok_cal_extra.toml`` (the same locked limits, release 1.1's
files, ``decks.extra_rules = true`` and ``patience = 5``), has not been run.
On this machine the set cannot end within one session, even alone.

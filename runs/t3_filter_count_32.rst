=====================================
T3: both levels at FILTER_COUNT = 32
=====================================

Runs P3 and T3 placed commit 59a5169, the first at ``FILTER_COUNT`` = 32,
with ``make report`` from an empty build folder. Both levels are placed
within 5% of the period at the slow corner. The worst path of the top level
is still the pacing decision into the ingress ready register; the partition
keeps about 100 ps of margin::

   detailed place report_worst_slack
   worst slack max -41.51
   tns max -465.09

Going from 64 to 32 filters took 5,700 cells out of the partition at
synthesis and moved the top level by about 1,200, because the match and
report-mask paths narrow. The total is about 97,800 cells at synthesis,
about twice the specification's 50,000, so the size stays open.

=======================  ==========  ==========  ==========  ==========
Figure                   P2          P3          T2          T3
=======================  ==========  ==========  ==========  ==========
FILTER_COUNT             64          32          64          32
Cells at synthesis       19,011      13,323      85,643      84,434
Cells after placement    18,873      13,126      83,211      82,194
Utilization (%)          52.2        52.7        52.2 flat   52.8 flat
Setup WNS (ps)           +98.4       +100.6      -53.3       -41.5
Setup TNS (ps)           0           0           -64.1       -465.1
Hold WNS at FF (ps)      -5.7        +4.8        -10.4       -10.2
Die (um)                 126.8 x     102.6 x     449.3 x     432.0 x
                         104.8       100.4       112.3       108.0
=======================  ==========  ==========  ==========  ==========

The top's TNS grew with more endpoints just short on the pacing path, while
the worst one improved; the clock tree stage's repair is the next place to
judge them. Not run: hold repair, the clock tree, routing and IR drop.

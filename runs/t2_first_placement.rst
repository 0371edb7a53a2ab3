================================
T2: both levels placed within 5%
================================

Runs P2 and T2 placed the RTL of commit 534105e at ``FILTER_COUNT`` = 64
with ``make report``. The partition met setup with 98 ps to spare. The top
level missed by 53.3 ps on two endpoints, inside the 62 ps (5% of 1.25 ns)
that placement may miss by before the clock tree. The worst path runs from
the classifier's carried-state select through the tag-close count into the
ingress ready register::

   Startpoint: u_front/u_classifier/g_compose[1].entry_state[4]$_DFF_P_
   Endpoint: u_front/u_ingress/ready$_SDFF_PN0_
   worst slack max -53.28
   tns max -64.15

That path is the pacing decision, which needs the exact close count of the
beat that the lexer resolved in the same cycle. The placement stage ran no
timing repair, so the clock tree stage's repair is the next place to judge
it; the RTL can also move the count one lane group earlier if repair does
not close it.

The cell counts of this run set ``FILTER_COUNT``. Synthesis gave 85,643
cells at the top level (the partition as a black box) and 19,011 in the
partition, about 104,700 in all, against the 50,000 of the specification.
The front end alone is about 58,000 to 73,000 cells, depending on the
mapping script, mostly the two hash product arrays (about 7,700 cells each),
the lexer's 1,024 flip-flops of start-state maps, the 64 by 40-bit hash file
and the 8-entry beat queue. Each filter costs about 105 flip-flops and 200
cells in the partition, so ``FILTER_COUNT`` = 32, the smallest accepted
value, comes nearest 50,000 (commit 59a5169). The total stays far above the
target, and the front end's area is listed as open.

=======================  ===============  ===============
Figure                   P2 (partition)   T2 (top)
=======================  ===============  ===============
Cells at synthesis       19,011           85,643
Flip-flops               9,078            12,080
Cells after placement    18,873           83,211
Utilization (%)          52.2             52.2 flat
Setup WNS / TNS (ps)     +98.4 / 0        -53.3 / -64.1
Hold WNS at FF (ps)      -5.7             -10.4
SLVT share (%)           0.0              0.0
=======================  ===============  ===============

Not checked in this run: hold repair, the clock tree, routing and IR drop.

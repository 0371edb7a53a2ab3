====
Runs
====

1. Table
========

Every run of the flow that decided something is listed below, oldest first.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the
SRAMs and 30 ps uncertainty, with ideal clocks before the clock tree. Hold is
at the fast corner before the clock tree, with nothing repaired. Figures that
time the SRAMs rest on their typical-only views and are estimates. Overflow
and DRC count have no value before global routing.

====  =============  ========  ============  ========  ========  =========  ========  ======  =======  =========  =============
Run   Level          RTL       Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Cells    Util. (%)  Die (um)
====  =============  ========  ============  ========  ========  =========  ========  ======  =======  =========  =============
P1    xfp_automaton  50c7d84   placement     +109.0    0         -3.1       n/a       n/a     18,855   52.6       128.5 x 102.6
T1    xfp            50c7d84   placement     -3,949.6  -445,411  n/a        n/a       n/a     76,673   52.7 flat  440.6 x 110.2
P2    xfp_automaton  534105e   placement     +98.4     0         -5.7       n/a       n/a     18,873   52.2       126.8 x 104.8
T2    xfp            534105e   placement     -53.3     -64.1     -10.4      n/a       n/a     83,211   52.2 flat  449.3 x 112.3
P3    xfp_automaton  59a5169   placement     +100.6    0         +4.8       n/a       n/a     13,126   52.7       102.6 x 100.4
T3    xfp            59a5169   placement     -41.5     -465.1    -10.2      n/a       n/a     82,194   52.8 flat  432.0 x 108.0
B1    xfp_automaton  59a5169   global route  -147.1    -6,204    -149.0     1,663     211     20,056   62.0       102.6 x 100.4
P5    xfp_automaton  59a5169   GDS           -71.8     -675.4    -63.1      n/a       1       16,105   58.7       102.6 x 100.4
P6    xfp_automaton  59a5169   routing       -206.3    n/a       -24.5      n/a       19      16,442   59.2       102.6 x 100.4
T5    xfp            b807974   global route  -5.8      -11.7     +4.9       0         n/a     91,793   67.6       432.0 x 108.0
T5    xfp            b807974   routing       -14.7     n/a       -3.6       n/a       0       n/a      n/a        432.0 x 108.0
T5    xfp            b807974   sign-off      +0.5      0         +3.7       n/a       0       92,110   57.8 flat  432.0 x 108.0
S1    xfp_automaton  897d8e6   GDS           +3.1      0         +3.1       n/a       1       15,492   58.5       102.6 x 100.4
S1    xfp            897d8e6   global route  -12.2     -14.8     +3.7       0         n/a     93,573   67.9       432.0 x 108.0
S2    xfp_automaton  19b722c   GDS           +3.1      0         +3.1       n/a       1       15,492   58.5       102.6 x 100.4
S2    xfp            e32ea21   global route  -27.7     -120.3    +5.0       0         n/a     90,203   67.4       432.0 x 108.0
S2    xfp            e32ea21   GDS           -2.3      -2.3      +2.3       n/a       0       90,471   57.5 flat  432.0 x 108.0
S2    xfp_automaton  19b722c   sign-off      +0.9      0         +3.1       n/a       0       15,492   58.5       102.6 x 100.4
S2    xfp            e32ea21   sign-off      -3.8      -7.6      +2.3       n/a       0       90,471   57.5 flat  432.0 x 108.0
S2    both           e32ea21   flat timing   -15.1     -104.8    -59.5      n/a       n/a     105,976  n/a        432.0 x 108.0
T6    xfp            c8b1f01   clock tree    +3.3      0         +3.5       n/a       n/a     88,702   67.1       432.0 x 108.0
T6    xfp            c8b1f01   global route  -11.2     -27.1     +3.0       0         n/a     89,305   67.2       432.0 x 108.0
T7    xfp            c8b1f01   routing       -80.8     n/a       +4.4       n/a       n/a     n/a      n/a        432.0 x 108.0
P8    xfp_automaton  c8b1f01   global route  -67.2     -155.2    -41.5      390       n/a     16,338   59.1       102.6 x 100.4
P8    xfp_automaton  c8b1f01   sign-off      +7.3      0         +5.1       n/a       0       16,382   59.2       102.6 x 100.4
S2    both           973f457   flat timing   -15.1     -104.8    -59.5      n/a       n/a     105,976  n/a        432.0 x 108.0
T8    xfp            973f457   clock tree    -26.8     -47.0     +1.5       n/a       n/a     89,972   67.7       432.0 x 108.0
T8    xfp            973f457   global route  -10.1     -16.6     +2.2       0         n/a     90,642   67.8       432.0 x 108.0
T8    xfp            973f457   routing       +11.2     0         +5.0       n/a       0       90,971   67.9       432.0 x 108.0
T9    xfp            26bd48b*  clock tree    n/a       n/a       -139.5     n/a       n/a     n/a      n/a        432.0 x 108.0
P9    xfp_automaton  4aabab1   global route  +40.3     0         +5.2       0         n/a     15,433   58.3       102.6 x 100.4
P9    xfp_automaton  4aabab1   routing       -5.6      n/a       -4.1       n/a       0       n/a      n/a        102.6 x 100.4
S3    xfp_automaton  25451d1   global route  n/a       n/a       n/a        0         n/a     n/a      n/a        102.6 x 100.4
S3    xfp_automaton  bd4fab5   GDS           +14.1     0         +5.0       n/a       0       15,402   58.3       102.6 x 100.4
S3    xfp_automaton  bd4fab5   sign-off      +13.9     0         +5.0       n/a       12,792  15,402   58.3       102.6 x 100.4
S3    xfp            25451d1   placement     n/a       n/a       n/a        n/a       n/a     n/a      52.6 flat  432.0 x 108.0
S3    xfp            bd4fab5   clock tree    +6.2      0         -94.8      n/a       n/a     88,704   67.1       432.0 x 108.0
S3    xfp            bd4fab5   global route  -1.8      -1.8      -56.1      0         n/a     90,481   67.4       432.0 x 108.0
S3    xfp            bd4fab5   GDS           +7.9      0         +4.6       n/a       0       91,209   67.5       432.0 x 108.0
S3    xfp            bd4fab5   sign-off      +3.5      0         +4.6       n/a       0       91,209   67.5       432.0 x 108.0
S3    both           bd4fab5   flat timing   -14.9     -25.4     -6.3       n/a       n/a     106,624  n/a        432.0 x 108.0
T10   xfp            25451d1*  clock tree    n/a       n/a       -259.7     n/a       n/a     n/a      n/a        432.0 x 108.0
P10   xfp_automaton  bd4fab5*  routing       +15.2     n/a       +5.0       n/a       0       n/a      n/a        102.6 x 100.4
P11   xfp_automaton  bd4fab5   GDS           -17.3     n/a       -8.1       n/a       0       n/a      n/a        102.6 x 100.4
P12   xfp_automaton  bd4fab5*  sign-off      +12.8     0         +2.1       n/a       12,697  n/a      n/a        102.6 x 100.4
P16   xfp_automaton  ca8dd85   sign-off      +15.0     0         +5.0       n/a       0       n/a      n/a        102.6 x 100.4
P17   xfp_automaton  a7c43e6   sign-off      +19.9     0         +5.2       n/a       0       n/a      n/a        102.6 x 100.4
S4    xfp_automaton  d9b12a5   routing       +22.9     n/a       -6.6       n/a       n/a     n/a      n/a        102.6 x 100.4
S4    xfp            d9b12a5   clock tree    +10.2     n/a       -93.2      n/a       n/a     n/a      n/a        432.0 x 108.0
T11   xfp            d9b12a5*  clock tree    +7.2      n/a       -31.7      n/a       n/a     n/a      n/a        432.0 x 108.0
T12   xfp            d9b12a5*  clock tree    +10.0     n/a       -82.2      n/a       n/a     n/a      n/a        432.0 x 108.0
T13   xfp            c158848   clock tree    +10.0     n/a       -33.2      n/a       n/a     n/a      n/a        432.0 x 108.0
P18   xfp_automaton  59b9e84   sign-off      +17.5     0         +5.5       n/a       0       n/a      n/a        102.6 x 100.4
T14   xfp            ea3bb7c*  clock tree    +10.0     n/a       +3.4       n/a       n/a     n/a      n/a        432.0 x 108.0
T15   xfp            64b9d0b   clock tree    +10.3     n/a       +3.4       n/a       n/a     n/a      n/a        432.0 x 108.0
P20   xfp_automaton  a16fda3   sign-off      +14.2     0         +5.2       n/a       0       n/a      n/a        102.6 x 100.4
S5    xfp_automaton  ec81ea1   sign-off      +17.5     0         +5.5       n/a       0       n/a      n/a        102.6 x 100.4
S5    xfp            ec81ea1   clock tree    -7.2      n/a       +2.9       n/a       n/a     n/a      n/a        432.0 x 108.0
S5    xfp            ec81ea1   global route  +10.3     0         +5.0       0         n/a     n/a      n/a        432.0 x 108.0
S5    xfp            ec81ea1   sign-off      +5.4      0         +4.7       n/a       0       n/a      n/a        432.0 x 108.0
S5    both           ec81ea1   flat timing   -26.4     -57.7     -6.6       n/a       n/a     105,008  n/a        432.0 x 108.0
S6    xfp_automaton  6d14877   sign-off      +14.2     0         +5.2       n/a       0       n/a      n/a        102.6 x 100.4
S6    xfp            6d14877   clock tree    +10.1     n/a       +4.4       n/a       n/a     n/a      n/a        432.0 x 108.0
S6    xfp            6d14877   global route  +10.1     0         +5.0       0         n/a     n/a      n/a        432.0 x 108.0
S6    xfp            6d14877   final report  +12.3     0         +5.0       n/a       0       88,265   67.1       432.0 x 108.0
S6    xfp            6d14877   sign-off      -1.8      -1.8      +5.0       n/a       0       n/a      n/a        432.0 x 108.0
S6    both           6d14877   flat timing   +12.3     0         +0.2       n/a       n/a     n/a      n/a        432.0 x 108.0
S6    both           20345ca   flat timing   -1.8      -1.8      +5.0       n/a       n/a     n/a      n/a        432.0 x 108.0
T16   xfp            b4f177e   routing       -2.4      n/a       +5.0       n/a       n/a     n/a      n/a        432.0 x 108.0
S7    xfp_automaton  61977b0   sign-off      +14.2     0         +5.2       n/a       0       n/a      n/a        102.6 x 100.4
S7    xfp            61977b0   clock tree    +10.3     0         +4.4       n/a       n/a     87,485   n/a        432.0 x 108.0
S7    xfp            61977b0   global route  +9.1      0         +5.0       0         n/a     87,923   n/a        432.0 x 108.0
S7    xfp            61977b0   final report  +10.4     0         +4.1       n/a       0       88,080   67.1       432.0 x 108.0
S7    xfp            61977b0   sign-off      +10.4     0         +3.9       n/a       0       88,080   67.1       432.0 x 108.0
S7    both           61977b0   flat timing   +10.4     0         +3.9       n/a       n/a     103,479  n/a        432.0 x 108.0
S8    xfp_automaton  2bdcee4   sign-off      +14.2     0         +5.2       n/a       0       n/a      n/a        102.6 x 100.4
S8    xfp            2bdcee4   clock tree    +10.4     0         -60.4      n/a       n/a     87,219   n/a        432.0 x 108.0
S8    xfp            2bdcee4   global route  +9.9      0         +4.4       0         n/a     88,147   67.1       432.0 x 108.0
S8    xfp            2bdcee4   final report  -15.2     -15.2     +5.0       n/a       0       88,391   67.2       432.0 x 108.0
S8    xfp            2bdcee4   sign-off      -15.2     -15.2     +5.0       n/a       0       88,391   67.2       432.0 x 108.0
S8    both           2bdcee4   flat timing   -15.2     -15.2     +5.0       n/a       n/a     103,790  n/a        432.0 x 108.0
S8b   xfp            819a968   sign-off      +8.7      0         +5.0       n/a       33,394  88,391   67.2       432.0 x 108.0
S8c   xfp_automaton  b829687   sign-off      +14.2     0         +5.2       n/a       0       n/a      n/a        102.6 x 100.4
S8c   xfp            b829687   sign-off      +8.7      0         +5.0       n/a       0       88,391   67.2       432.0 x 108.0
S8c   both           b829687   flat timing   +8.7      0         +5.0       n/a       n/a     103,790  n/a        432.0 x 108.0
S9    xfp_automaton  4c5aee2   sign-off      +14.2     0         +5.2       n/a       0       15,386   58.3       102.6 x 100.4
S9    xfp            4c5aee2   clock tree    +10.4     0         -60.4      n/a       n/a     87,219   n/a        432.0 x 108.0
S9    xfp            4c5aee2   global route  +9.9      0         +4.4       0         n/a     88,147   67.1       432.0 x 108.0
S9    xfp            4c5aee2   final report  +8.7      0         +5.0       n/a       0       88,391   67.2       432.0 x 108.0
S9    xfp            4c5aee2   sign-off      +8.7      0         +5.0       n/a       0       88,391   67.2       432.0 x 108.0
S9    both           4c5aee2   flat timing   +8.7      0         +5.0       n/a       n/a     103,790  n/a        432.0 x 108.0
S10   xfp_automaton  c02b8f4   sign-off      +14.2     0         +5.2       n/a       0       15,386   58.3       102.6 x 100.4
S10   xfp            c02b8f4   clock tree    +10.4     0         -60.4      n/a       n/a     87,223   n/a        432.0 x 108.0
S10   xfp            c02b8f4   global route  +8.6      0         +4.9       0         n/a     88,118   67.1       432.0 x 108.0
S10   xfp            c02b8f4   routing       -7.2      n/a       -14.1      n/a       n/a     n/a      n/a        432.0 x 108.0
S11   xfp_automaton  4936d26   sign-off      +14.2     0         +5.2       n/a       0       15,386   58.3       102.6 x 100.4
S11   xfp            4936d26   clock tree    +10.4     0         -60.4      n/a       n/a     87,223   n/a        432.0 x 108.0
S11   xfp            4936d26   global route  +8.6      0         +4.9       0         n/a     88,118   67.1       432.0 x 108.0
S11   xfp            4936d26   final report  +11.2     0         +5.0       n/a       0       88,493   67.2       432.0 x 108.0
S11   xfp            4936d26   sign-off      +11.2     0         +4.7       n/a       0       88,493   67.2       432.0 x 108.0
S11   both           4936d26   flat timing   +11.2     0         +4.7       n/a       n/a     103,892  n/a        432.0 x 108.0
S11b  xfp            c2b8a60   final report  +11.9     0         +4.7       n/a       0       88,509   67.2       432.0 x 108.0
S11b  xfp            c2b8a60   sign-off      +10.2     0         +3.3       n/a       0       88,509   67.2       432.0 x 108.0
S11b  both           c2b8a60   flat timing   +10.2     0         +3.3       n/a       n/a     103,908  n/a        432.0 x 108.0
S12   xfp_automaton  5654933   sign-off      +14.2     0         +5.2       n/a       0       15,386   58.3       102.6 x 100.4
S12   xfp            5654933   placement     -78.0     -78.0     n/a        n/a       n/a     n/a      n/a        432.0 x 108.0
S12   xfp            5654933   clock tree    +3.1      0         -62.9      n/a       n/a     89,356   n/a        432.0 x 108.0
S12   xfp            5654933   global route  -1.0      -1.0      -15.6      0         n/a     91,166   67.7       432.0 x 108.0
S12   xfp            5654933   final report  +9.4      0         -6.6       n/a       0       91,570   67.8       432.0 x 108.0
S12   xfp            5654933   sign-off      +9.0      n/a       -6.6       n/a       n/a     91,570   67.8       432.0 x 108.0
S12b  xfp            8d5a128   final report  +9.4      0         +2.9       n/a       0       91,570   67.8       432.0 x 108.0
S12b  xfp            8d5a128   sign-off      +9.0      0         +2.9       n/a       0       91,570   67.8       432.0 x 108.0
S12b  both           8d5a128   flat timing   +9.0      0         +2.9       n/a       n/a     106,969  n/a        432.0 x 108.0
S13   xfp_automaton  f893028   sign-off      +14.2     0         +5.2       n/a       0       15,386   58.3       102.6 x 100.4
S13   xfp            f893028   placement     -78.0     -78.0     n/a        n/a       n/a     n/a      n/a        432.0 x 108.0
S13   xfp            f893028   clock tree    +1.7      0         -47.1      n/a       n/a     89,539   67.4       432.0 x 108.0
S13   xfp            f893028   global route  -2.1      -3.6      -1.4       0         n/a     91,353   67.7       432.0 x 108.0
S13   xfp            f893028   final report  +10.4     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S13   xfp            f893028   sign-off      +10.7     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S13b  xfp            5acebbc   final report  +10.4     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S13b  xfp            5acebbc   sign-off      +10.7     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S13b  both           5acebbc   flat timing   +10.7     0         +4.7       n/a       n/a     107,224  n/a        432.0 x 108.0
S14   xfp_automaton  497f4e3   sign-off      +14.2     0         +5.2       n/a       0       15,386   58.3       102.6 x 100.4
S14   xfp            497f4e3   placement     -78.0     -78.0     n/a        n/a       n/a     n/a      n/a        432.0 x 108.0
S14   xfp            497f4e3   clock tree    +1.7      0         -47.1      n/a       n/a     89,539   67.4       432.0 x 108.0
S14   xfp            497f4e3   global route  -2.1      -3.6      -1.4       0         n/a     91,353   67.7       432.0 x 108.0
S14   xfp            497f4e3   final report  +10.4     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S14   xfp            497f4e3   sign-off      +10.7     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S14   both           497f4e3   flat timing   +10.7     0         +4.7       n/a       n/a     107,224  n/a        432.0 x 108.0
S15   xfp_automaton  2c849db   sign-off      +14.2     0         +5.2       n/a       0       15,386   58.3       102.6 x 100.4
S15   xfp            2c849db   placement     -78.0     -78.0     n/a        n/a       n/a     n/a      n/a        432.0 x 108.0
S15   xfp            2c849db   clock tree    +1.7      0         -47.1      n/a       n/a     89,539   67.4       432.0 x 108.0
S15   xfp            2c849db   global route  -2.1      -3.6      -1.4       0         n/a     91,353   67.7       432.0 x 108.0
S15   xfp            2c849db   final report  +10.5     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S15   xfp            2c849db   sign-off      +10.7     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S15   both           2c849db   flat timing   +10.7     0         +4.7       n/a       n/a     107,224  n/a        432.0 x 108.0
S16   xfp_automaton  da2964d   sign-off      +14.2     0         +5.2       n/a       0       15,386   58.3       102.6 x 100.4
S16   xfp            da2964d   placement     -78.0     -78.0     n/a        n/a       n/a     n/a      n/a        432.0 x 108.0
S16   xfp            da2964d   clock tree    +1.7      0         -47.1      n/a       n/a     89,539   67.4       432.0 x 108.0
S16   xfp            da2964d   global route  -2.1      -3.6      -1.4       0         n/a     91,353   67.7       432.0 x 108.0
S16   xfp            da2964d   final report  +10.5     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S16   xfp            da2964d   sign-off      +10.7     0         +4.7       n/a       0       91,825   67.8       432.0 x 108.0
S16   both           da2964d   flat timing   +10.7     0         +4.7       n/a       n/a     107,224  n/a        432.0 x 108.0
====  =============  ========  ============  ========  ========  =========  ========  ======  =======  =========  =============

Runs P1 to T2 are at ``FILTER_COUNT`` = 64 and the later ones at 32. Hold
after the clock tree is with the tree propagated and repaired. P5's final
figures are extracted, and its utilization counts the cells without the
decap fill. P6 is measured before the first repair round on the routed
wires, with the router's count at the stop. T5's routed figures are before
the second round, and its utilization counts the top alone. T5's sign-off
row is the sign-off command's functional timing of the final top (shift
fixed in commit 3558292), with the partition of P5, and its utilization is
flat at the end. S2's top GDS row gives the flow's final report, with
utilization flat at the end from the layout check. S2's sign-off rows are
the sign-off command's, with its DRC count, and the flat timing row is
``scripts/flat_timing.py`` on both final netlists and their SPEF, counting
the cells of both levels. T6 and T7 are trials on S2's placed top with
the partition views of S2 and the flow of commit c8b1f01 from the clock
tree on (``runs/t6_clock_and_route_trials.rst``). T7's
row is the routed-wire repair's reading before its second round, where it
crashed. P8 is the partition from a clean clone of c8b1f01, its global
route row after that stage's repair. The second flat timing row of S2
times setup and hold at SS and at FF in every mode; its hold is the worst
of both corners (-27.4 ps at SS, -59.5 ps at FF). T8 and T9 are trials on
S2's placed top with S2's partition views: T8 with split clock leaves, its
hold at the clock tree after repair; T9 with split leaves and moved branch
buffers (26bd48b with that change, which was never committed), stopped in
its hold repair, its hold before repair. P9 is the
partition with the band under its SRAM row, from a clean clone of 4aabab1;
its routing row is the routed-wire repair's reading before its first round,
and the run stopped in the second round (``runs/p9_partition_row_edge.rst``,
``runs/t8_run_time_and_boundary.rst``). The cell
count of the top level leaves out the partition, which counts as one macro
there.

S3 is ``make signoff`` from a clean clone of 25451d1, restarted in the same
clone at bd4fab5 after the partition's routing stage stopped; its
partition global route and top placement rows are from the first start,
with the partition's figures after global route not recorded and the top's
placement utilization flat from the outline step. The partition's sign-off
DRC column counts the markers of the routing check (the DRC deck had 7,960
in its sampled windows), and the top's counts both checks. T10 (a script
never committed on 25451d1) gives the worst hold of the first port register
leaf it tried, before repair, with placement RC. P10 (bd4fab5 with the slew
sizing), P11 (bd4fab5 without repair rounds) and P12 (P10 with every net
rerouted in the rounds, never committed) rerun the partition's routing
stage from S3's global route; P10's row is the second round's reading, P11's
the first round's reading with no round run, and P12's, P16's and P17's
the sign-off command's timing and routing checks; P16 and P17 rerun the
partition's routing stage and P17 its clock tree too
(``runs/s3_closure_run.rst``).

S4 is ``make signoff`` from a clean clone of d9b12a5, stopped during the
top's global route; its partition row is the reading before the second
repair round, the same as P17's, and its top row is the clock tree stage's
own. T11 to T13 rebuild the top's tree on S3's placed top with S3's
partition views, at 4 threads: T11 with the SRAM group blocked while the
builder ran and T12 with five branch buffers moved (both never committed),
T13 with the branch moves of c158848; their setup is read at SS with
placement RC and their hold is the tree stage's own after repair. P18 is
the partition from its clock tree with 12 sinks a leaf; P19, the same from
its global route with the slew drivers of 30f6163, repeated P18's readings
and was stopped before sign-off; P20 is the same stage with a16fda3, its
row the sign-off command's. T14 (never committed) and T15 rebuild the top's
tree on S5's placed top with S5's partition views
(``runs/t11_clock_branches.rst``).

S5 is ``make signoff`` from a clean clone of ec81ea1 in one invocation;
its clock tree row is the stage's own reading, its global route row the
repair's last line, and its sign-off rows the sign-off command's
(``runs/s5_closure_run.rst``).

T16 is the top's routed repair of b4f177e run on S6's routed top in a
session of its own, its row the first round's reading; the round's route
then stopped (``runs/t16_top_fixes.rst``). S7 is ``make signoff`` from a
clean clone of 61977b0 in one invocation, its partition bit-identical to
S6's; its final report row is the flow's own and its sign-off and flat
timing rows the sign-off command's and ``scripts/flat_timing.py``'s, the
flat cell count for both levels (``runs/s7_closure_run.rst``).

S8 is ``make signoff`` from a clean clone of 2bdcee4 with the partition's
views limiting its input slew, its partition bit-identical to S7's; its
clock tree row is the tree stage's report after its hold repair, which
left -60.4 ps for the global route's repair to mend. S8 was stopped by
hand during its view checks, and S8b ran ``make signoff`` again in the same
clone at 819a968, whose final-stage threshold swaps (``final_eco.tcl``)
changed one cell; every earlier stage was up to date. S8b's DRC column
counts the judged markers of the DRC deck (the patches lost, section 6 of
the record). S8c reran, in the same clone at b829687, the top's final stage,
both levels' sign-off and flat timing. A first start at
3435e33 (S8a) stopped after 10 minutes writing the placed partition's
views (``runs/s8_closure_run.rst``).

S9 is ``make signoff`` from a clean clone of 4c5aee2 in one invocation,
its partition bit-identical to S8's; its rows are read as S8's, and its
final report row is the flow's own after the final-stage swap
(``runs/s9_closure_run.rst``). S10 is ``make signoff`` from a clean clone
of c02b8f4, with the capacitance ranges in the partition's views, started
after S9; its rows are those read before the session ended, the routing
row the routed repair's reading before its first round (section 6 of the
S9 record).

S11 is ``make signoff`` from a clean clone of 4936d26 in one invocation,
the first with the capacitance ranges in the partition's views; its rows
are read as S9's. Its top failed sign-off on clock slew and port register
skew alone (``runs/s11_closure_run.rst``). S11b reruns S11's top from its
routing stage with c2b8a60 in the same clone, with S11's partition; its top
passed sign-off.

S12 is ``make signoff`` from a clean clone of 5654933 in one invocation,
the first layout of the register port and ingress mends; its rows are read
as S9's, and its placement row is the placed top with ideal clocks. Its
top's sign-off found hold 6.6 ps short and was stopped after its timing
checks (``runs/s12_closure_run.rst``). S12b reruns S12's top from its final
stage with 8d5a128 in the same clone, with S12's partition.

S13 is ``make signoff`` from a clean clone of f893028 in one invocation,
with the scan chains' new ends and the final ECO's two-way port register
pass; its rows are read as S12's. Its top's sign-off failed on three slew
pins and on the pending row that its passing port register skew left
(``runs/s13_closure_run.rst``), and the invocation was stopped during the
project's checks. S13b reruns S13's top from its final stage with 5acebbc
in the same clone, with S13's partition.

S14 is ``make signoff`` from a clean clone of 497f4e3 in one invocation,
with S13b's design and settings; its rows are read as S13's. Both levels
passed sign-off and every project check and view passed in that one
invocation, with every figure as in S13 and S13b
(``runs/s14_signoff_run.rst``).

S15 is ``make signoff`` from a clean clone of 2c849db in one invocation,
with S14's design, constraints and flow and a bench whose run ``power``
reads ``STATUS`` during ``RESET``; its rows are read as S14's, and its
final report row from the flow's final summary. Both levels passed
sign-off and every project check and view passed, with every figure as in
S14 except that final report row, +10.5 ps against S14's +10.4 ps
(``runs/s15_signoff_run.rst``).

S16 is ``make signoff`` from a clean clone of da2964d in one invocation,
with S15's design, constraints and flow and a bench that holds
``pf_power_req`` to the power sequence's waits. Every flow report of both
levels is byte for byte S15's, so its rows are S15's. Both levels passed
sign-off and every project check and view passed
(``runs/s16_signoff_run.rst``).

2. Records
==========

* ``runs/t1_register_port.rst``: the register port crossing that T1 missed.
* ``runs/t2_first_placement.rst``: the first placement of both levels within
  5% of the period, and the cell count that set ``FILTER_COUNT``.
* ``runs/t3_filter_count_32.rst``: both levels placed again at
  ``FILTER_COUNT`` = 32.
* ``runs/b1_partition_route.rst``: the partition's first clock tree and
  routing, stopped in detailed routing (the DRC count is the router's, at the
  stop).
* ``runs/p5_partition_to_gds.rst``: the partition's first GDS.
* ``runs/t5_top_clock_tree.rst``: the top level's first clock tree.
* ``runs/p6_t5_routed_repair.rst``: denser partition straps, and the repair
  of both levels on their routed wires.
* ``runs/s1_t5_signoff.rst``: the first ``make signoff``, stopped in the
  top's detailed route, and the top's sign-off on T5.
* ``runs/s2_full_signoff.rst``: ``make signoff`` from a clean clone, with the
  SRAM clock taps chosen by slack and the denser M8 and M9 straps, and the
  causes of its misses.
* ``runs/t6_clock_and_route_trials.rst``: the leaf moves, the partition's
  clock gate, the scaled fast view and the routed-wire repair trials.
* ``runs/t8_run_time_and_boundary.rst``: the wall time of S2's stages, the
  top placed beside the partition's routing, the routed-wire repair that
  keeps the drawn global routes, flat timing at both corners, the hold copy
  of the slow view, and the leaf and branch trials T8 and T9.
* ``runs/p9_partition_row_edge.rst``: the partition's band under its SRAM
  row, the pin-edge corners and the straps at the channel row ends.
* ``runs/s3_closure_run.rst``: ``make signoff`` in one clone with its stage
  times, both levels' sign-off, and the trials on the partition's repair
  rounds and the top's port register leaves.
* ``runs/m1_top_mutant_survivors.rst``: the four survivors of the top's
  mutant run, none of which reaches a port, so none takes a test.
* ``runs/m2_power_sequence_waits.rst``: the bench's bounds on
  ``pf_power_req`` from the power sequence's waits, and the power control
  faults that they catch and miss.
* ``runs/s5_closure_run.rst``: ``make signoff`` in one invocation with the
  branch moves, channel straps and leaf size, its stage times and results.
* ``runs/s6_closure_run.rst``: ``make signoff`` in one invocation with every
  fix of S5's misses, its stage times and results.
* ``runs/t16_top_fixes.rst``: the causes of the top's four S6 misses and
  the trials of their fixes.
* ``runs/s7_closure_run.rst``: ``make signoff`` in one invocation that ended
  SIGNOFF PASS at both levels, its stage times and results.
* ``runs/s8_closure_run.rst``: the partition's views with input slew
  limits, the top's last routed-repair miss and the final-stage threshold
  swaps that mend it.
* ``runs/s9_closure_run.rst``: ``make signoff`` in one invocation that
  ended SIGNOFF PASS at both levels with the project's checks, and the
  top's timing models that missed.
* ``runs/t17_view_capacitance.rst``: the capacitance range of each input
  pin of the partition's views, and the top's models on S8c's databases.
* ``runs/s11_closure_run.rst``: ``make signoff`` in one invocation in which
  the partition, the project's checks and the views passed and the top
  missed clock slew and port register skew, the causes, and the trial S11b
  of their fix.
* ``runs/s12_closure_run.rst``: ``make signoff`` in one invocation with the
  register port and ingress mends and ``scan_en`` timed in shift, the
  top's hold miss behind the routed repair's last clock buffers, and the
  rerun S12b from the final stage with the hold swaps.
* ``runs/s13_closure_run.rst``: ``make signoff`` in one invocation with the
  scan chains' ends on the ingress paths and the two-way port register
  pass, the top's last slew pins, and the rerun S13b with the slew swaps.
* ``runs/s14_signoff_run.rst``: ``make signoff`` in one invocation that
  passes sign-off at both levels, with every project check and view.
* ``runs/s15_signoff_run.rst``: ``make signoff`` in one invocation at
  2c849db, S14's design with the power case's read during ``RESET``.
* ``runs/s16_signoff_run.rst``: ``make signoff`` in one invocation at
  da2964d, S14's design with the bench's bounds on ``pf_power_req``.
* ``runs/t11_clock_branches.rst``: the top's branch clock buffers and port
  register skew, the channel ends of the top's grid, the partition's leaf
  size and slew drivers, and the stopped run S4.

Bank registers and their channels
=================================

Each of the 16 banks is a pair of SRAMs with a 12 um channel between them:
the signature SRAM (``fakeram_256x64``, mirrored) on the west and the meta
SRAM (``fakeram7_256x34``) on the east, both with their pins on the channel
side. The banks stand four by four in the south-east corner of the core, in
columns 37.65 um wide from x 48.282 to 198.882 um and in rows 42.528 um apart
from y 2.16 um. Bank N lies in column N mod 4 and row N div 4. The channel
is meant to hold the bank's own registers beside its SRAM pins. Review row
DR-11 in ``doc/design_review.rst`` found at placement that it holds only a
fraction of them. This record measures the routed layout of run 23 for that
row.

Measurement
-----------

``make report-banks`` runs ``scripts/measure_banks.py`` on the final DEF of
a flow folder and writes its table to ``build/banks/FOLDER.tsv``. The
figures below are of run 23 (flow commit 2954af1), rebuilt at commit 5d3b8ff
in ``build/flow_run23``, and were taken with::

    make report-banks FLOW_DIR=build/flow_run23

at commit 568a1ea, in 10 s. The script reads the SRAMs' places from the DEF,
so the channel of each bank is the gap between its two SRAMs. For each bank
it takes the flip-flops under ``g_bank[N].u_bank`` (1,014 a bank) at the
centres of their cells and sorts them into the bank's own channel, another
bank's channel, the core north of the array, the core west of it, and
anything else. The distance of a register is that to the channel's centre
line, the vertical segment through the middle of the channel from the
bank's lower edge to its upper edge.

For the wires, the script follows every signal net on a pin of the bank's
two SRAMs (the clock aside) through buffers and inverters to the cells that
it serves. It counts the horizontal M6 segments of those nets that lie
within the height of the array and over a column other than the bank's own:
the nets, the segments, their length over other columns and the distinct M6
tracks (y positions) that they take. M5 and M7 run north-south and are not
counted, and neither are the nets between a bank's own registers.

The script fails on a DEF or LEF that it cannot read, on a bank whose SRAMs
are missing or whose meta SRAM does not lie east of its signature SRAM, on
an array of other than four columns and on a bank without registers. It
failed as it should on a missing DEF and on a missing LEF::

    measure_banks: FAIL: cannot read build/banks/missing.def: No such file or directory
    measure_banks: FAIL: cannot read build/stack/asap7/lef/missing.lef: No such file or directory

Registers
---------

The columns count the registers in the bank's own channel, in other banks'
channels, in the core north of the array, west of it and elsewhere, then
give the own channel's share and the mean and largest distance from the
channel's centre line.

==== ===== ====== ===== ===== ==== ====== ======= =======
Bank Own   Others North West  Rest Share  Mean um Max um
==== ===== ====== ===== ===== ==== ====== ======= =======
0    188   73     186   566   1    18.5%  56.7    162.9
1    87    268    185   474   0    8.6%   78.7    161.1
2    218   609    185   0     2    21.5%  56.1    167.2
3    472   301    240   0     1    46.5%  49.9    178.1
4    186   76     187   565   0    18.3%  45.0    127.7
5    73    283    221   437   0    7.2%   66.0    123.8
6    370   457    186   0     1    36.5%  36.5    130.5
7    388   355    268   0     3    38.3%  42.0    142.3
8    235   91     190   497   1    23.2%  35.2    104.5
9    193   213    230   374   4    19.0%  51.3    103.4
10   256   264    492   0     2    25.2%  43.0    102.3
11   215   236    562   0     1    21.2%  45.6    112.7
12   254   0      367   393   0    25.0%  37.2    85.6
13   178   0      836   0     0    17.6%  26.1    66.3
14   183   0      831   0     0    18.0%  24.5    64.5
15   193   0      821   0     0    19.0%  24.1    73.9
All  3689  3226   5987  3306  16   22.7%  44.9    178.1
==== ===== ====== ===== ===== ==== ====== ======= =======

Every bank has 1,014 registers. Only 3,689 of the 16,224 (22.7%) lie in
their own channel, from 7.2% (bank 5) to 46.5% (bank 3). A further 3,226
lie in another bank's channel, 5,987 in the tracker band north of the array
and 3,306 west of it. The mean distance from the channel's centre line is
24.1 to 78.7 um and the largest is 178.1 um (bank 3), against a channel 12
um wide and 42 um tall. The top row (banks 12 to 15) has no channel above
it, and over 80% of the registers of banks 13 to 15 lie in the tracker
band. The banks of the two west columns spill west of the array as well, and
those of the two east columns into their neighbours' channels.

This is the pattern that placement showed at 20 tracker entries
(``place_twenty.rst``: 8% to 45% in the own channel, a mean distance of 44
to 100 um). Run 23 keeps that pattern after routing, so DR-11 stays open.

M6 wires over the array
-----------------------

==== ========= ========= ============ ======== ========
Bank SRAM nets M6 nets   M6 segments  M6 wire  M6 tracks
==== ========= ========= ============ ======== ========
1    351       132       198          2,484 um 176
2    377       7         9            51 um    9
5    378       126       177          1,232 um 165
6    392       1         1            9 um     1
12   360       5         6            34 um    6
All  6,585     271       391          3,809 um 353
==== ========= ========= ============ ======== ========

The other eleven banks have no M6 segment of their SRAM nets over another
column. Banks 1 and 5 account for nearly all of it, with the write and read
data of their signature SRAMs (``wd_in`` and ``rd_out``, 64 and 59 of the
132 nets in bank 1). These nets leave the SRAM pins at about x 102.7 um on
M6, cross the bank's own signature SRAM and end at cells between x 36 and
76 um, in bank 0's channel and west of the array. Bank 5 is alike. Over all banks, these wires take 353 of the about 2,650 M6 tracks across
the array's height (169.6 um at a pitch of 0.064 um), of which the power
straps leave 91% to signals.

Fence trial on the MC-8 netlist
-------------------------------

Before run 27, the 1,600 bank registers that connect to SRAM pins were put in
regions over their own channels, once as inclusive regions and once as
suggested ones, on the netlist of commit 1858cf1 in the fixed outline.
Global routing then ended with 1,112 gcell edges over capacity, against 11
without the regions, since the registers' other fan-in and fan-out in the
tracker band now had to cross the array's top row. The trial was not kept
and its layout was not timed.

Run 27
------

The final layout (RTL of commit 1bf92ec and the flow of commit 714c9ad,
``runs/closure.rst``), measured by ``make report-banks`` on its DEF:

==== ===== ====== ===== ===== ==== ====== ======= =======
Bank Own   Others North West  Rest Share  Mean um Max um
==== ===== ====== ===== ===== ==== ====== ======= =======
0    173   67     191   583   0    17.1%  60.1    170.6
1    152   212    234   416   0    15.0%  77.1    166.6
2    369   407    238   0     0    36.4%  50.7    169.3
3    477   304    232   0     1    47.0%  48.3    179.1
4    197   38     222   557   0    19.4%  52.2    126.2
5    74    296    213   431   0    7.3%   70.5    121.9
6    222   546    243   0     3    21.9%  49.6    127.2
7    374   328    306   0     6    36.9%  43.5    134.5
8    288   97     201   428   0    28.4%  35.5    113.6
9    196   336    208   271   3    19.3%  49.0    97.6
10   364   263    385   0     2    35.9%  35.6    100.5
11   232   230    551   0     1    22.9%  45.7    107.9
12   216   2      392   404   0    21.3%  36.5    83.6
13   168   0      846   0     0    16.6%  27.5    66.9
14   186   0      828   0     0    18.3%  24.4    62.3
15   193   0      821   0     0    19.0%  24.3    76.6
All  3881  3126   6111  3090  16   23.9%  45.7    179.1
==== ===== ====== ===== ===== ==== ====== ======= =======

==== ========= ======= =========== ========= =========
Bank SRAM nets M6 nets M6 segments M6 wire   M6 tracks
==== ========= ======= =========== ========= =========
1    346       57      71          666.4 um  68
5    350       126     162         1295.0 um 155
6    374       3       5           30.4 um   5
12   331       7       9           22.1 um   9
All  5777      193     247         2013.9 um 237
==== ========= ======= =========== ========= =========

3,881 of the 16,224 registers (23.9%) lie in their own channel, against
22.7% in run 23, from 7.3% (bank 5) to 47.0% (bank 3). The "All" row of the
second table counts the SRAM nets of all 16 banks. Banks 1 and 5 again
carry nearly all the M6 wire over other columns, 193 nets with 2,014 um in
all (3,809 um in run 23), which take 237 of the about 2,650 M6 tracks across
the array. The layout routes with no router violation, and its timing is
given in ``closure.rst``. The specification's floorplan section now states
this spread and its cost, and DR-11 is closed by that measurement.

Not measured
------------

The timing cost of the distances, the wires on M5 and M7, and the nets that
reach the SRAMs through logic gates rather than buffers and inverters. The
fix for DR-11 (streets above each row of banks with fences, tried in run 4
and not kept) was not tried again here.

Clock tree and routing
======================

These runs carried the placed design on through ``make cts``,
``make route-global`` and ``make route``. The decisive ones ran on a clean
export of the RTL of commit 36561de with the flow of the commit that each
table names, the others on the working tree as noted. Slack after each stage
is the flow's own figure after that stage's repair, at the slow corner for
setup and the fast corner for hold. The routed figures come from an
extraction with the kit's rules in one session with both corners, in the
functional mode, and are estimates, not sign-off.

Result
------

The last run (commit 2e32858) routed with no router violation, and its
extracted timing meets both corners.

======================= ============== ============== ==============
Figure                  Clock tree     Global route   Detailed route
======================= ============== ============== ==============
worst setup slack       -34.8 ps       -19.3 ps       +11.6 ps
total negative slack    (a)            -23.9 ps       0
worst hold slack        +2.2 ps        +10.2 ps       +6.9 ps
hold buffers added      20,006         6,377          (b)
overflow                                0
router violations                                     0
instance area (c)                      37,099 um2     37,099 um2
SLVT share                                            13.8% of 128,514
stage time              49 s           33 s           15 s
======================= ============== ============== ==============

(a) Not reported by the stage. (b) The router repairs no timing. (c) With
the SRAMs, 78% of the core.

The early sign-off of this run's placement passed placement, exceptions,
constrained and sdc in 5 min 2 s. The same flow on the RTL of commit 08ddc1a
(86,595 synthesized cells without buffers and ties) also routed with no
router violation and met +11.1 ps of setup and +5.6 ps of hold when
extracted, with 18.2% SLVT, but its global route left one track of overflow
on a vertical edge in the tracker band at (30.8, 196.7) um.

From synthesis to the routed database the run takes about 3 minutes on
eight threads (floorplan 7 s, placement 45 s, clock tree 49 s, global route
33 s, detailed route and fill 15 s). The router went from 13,997 violations
in its first pass to none in its sixth.

Clock tree
----------

The trunks are routed and estimated on M5 and M6. The SRAM clock pins are
taken off the root before the tree is built and hung back on afterwards, and
``cfg_clk`` is delayed at its root until its mean register arrival is within
20 ps of that of ``core_clk`` (4 buffers, 452.2 against 434.7 ps at the slow
corner in the run with chains). The SDC is then read again with the built
tree, so that the port budgets count from the mean arrival, and setup and
hold are repaired at both corners. Three ways of clocking the SRAMs were
tried, the first two on the working tree:

=========================================== ============ ============
SRAM clock pin hung on                      Setup        Hold
=========================================== ============ ============
leaf of the nearest register on the root    -59.5 ps     -218.7 ps
clock net of its bank's nearest clock gate  -113.3 ps    -154.4 ps
own BUFx6f, driven from that net            +1.0 ps      +10.0 ps
=========================================== ============ ============

Almost every register of a bank sits behind a clock gate, so the few
registers clocked straight from the root lie far from the array. Eleven
SRAMs then shared one leaf with 316 fF and 764 ps of slew, and were clocked
at 945 ps against about 450 ps at the registers. Hung directly on the gates'
net, the 25 fF SRAM pins slowed the gates: the SRAMs were clocked at 327 ps
and the registers behind the gates as late as 792 ps. With a buffer of its
own each SRAM is clocked one buffer after its bank's gates and ahead of the
registers that capture its data, which helps the 218 ps read.

The very first tree also showed 9 ns of hold violation from ``scan_en`` into
``cfg_clk`` registers. Its multicycle exception counted the hold in
``core_clk`` cycles against a setup in ``cfg_clk`` cycles, which put the
hold check 13 cycles late. Each capturing clock now has its own multipliers.

Routing
-------

================================================ ========== ===========
Run (flow commit)                                 Overflow   Router
================================================ ========== ===========
platform reserve of 25% on every layer (2db6f1e)  536        not run
M6 reserve of 10% (d34c428)                       1          not run
scan chains stitched (bb1beaf)                    0          24
rows of banks 0.54 um apart (2e32858)             0          0
================================================ ========== ===========

The first global route overflowed along the west edge of the bank array,
from x 40 to 60 um and y 0 to 100 um, on M6 (486 tracks), M2 (31) and M4
(19). The SRAMs block M1 to M4, so the bank logic that the channels cannot
hold reaches them from the west over the SRAMs on M6, the only east-west
layer there. A reserve of 10% on M6 left one track over bank 4, and the
stitched chains, which changed the placement, left none.

The router then left 24 M4 spacing faults, all at the corners where two
SRAMs abutted one above the other, between a wire to a pin at the corner of
the lower SRAM and the obstruction of the upper one:

::

  violation type: Metal Spacing
    srcs: net:_025669_ inst:g_bank\[0\].u_bank.u_signature.u_ram
    bbox = (63.6820, 44.1600) - (63.7060, 44.2080) on Layer M4

A gap of 0.54 um between the rows of banks removed all 24.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches 16 chains of 1,552 or 1,553 flops after
global placement. It finds the two reset synchronizer first stages behind
the reset ports and keeps them off the chain ends. Shift paths took most of
the 20,006 hold buffers of the clock tree stage, against 8,642 without
chains. The chains have not been simulated.

Proposed RTL change
-------------------

The worst paths before routing (-34.8 ps after the tree, -19.3 ps at global
route) run from a bank's compare registers through the compare and queue
logic into the enable of ``u_issue_gate``, about nine cells, and the gate
sees the clock some 300 ps before the registers that launch its enable:

::

  core_clk  505.01 source latency g_bank[3].u_bank.compared_line[94]$_DFF_P_/CLK ^
           -188.10 target latency g_bank[3].u_bank.u_issue_gate.u_icg/CLK ^
            308.59 setup skew

Computing the issue enable one cycle ahead from registered state, or
replacing ``u_issue_gate`` by a load enable on the registers that it gates,
takes the path off the gate. After routing this path meets by 12.8 ps.

Not run
-------

Sign-off timing, the shift mode, the IR drop with the tree, a scan shift
simulation, and the fill, GDS and final report stages.

Shift-mode hold, clock selects and the grid
===========================================

The first whole sign-off run (run 9, ``signoff_first.rst``) failed hold in
shift mode by up to 70.5 ps, the slew of the core clock mux's select, the
buffers of nine scan outputs and the static drop on both rails. Runs 10 to
22 mend these in the flow. Every run goes from synthesis to GDS on 8
threads, in about 3 to 4 minutes.

Causes
------

Shift-mode hold
  Below the two clock muxes both modes share the clock trees, but scan_clk
  reached the muxes over a net that placement repair had buffered as data.
  In shift mode the registers on the cfg_clk tree were clocked about 200 ps
  before those on the core_clk tree, while the functional constraints,
  against which all hold repair ran, had the two trees balanced. Every scan
  link and data path between the trees then missed hold. The tree builder
  also copied the clock muxes (15 copies in run 11), each fed by its own
  branch of the scan_clk net.

Clock-select slew
  Each select inverter of ``dpc_clock_mux`` stayed beside the scan_mode
  port, on the south edge, while the tree builder moved the core mux to the
  middle of the core. The INVx1 drove 134 um of wire (0.43 ns of slew
  against 0.32). Repair passes the net by, because the case analysis holds
  it constant.

Scan outputs
  Stitching took away the port buffer of each scan output with the tie
  cell behind it.

Static drop
  The M7 straps came every 21.6 um. The meta SRAM columns lie between two
  straps of the other rail, or east of the last VSS strap, so their current
  ran up to 18 um along the M6 straps from one side (VDD 3.76%, VSS 6.35%
  in run 9).

Fixes
-----

- ``flow/cts_post.tcl`` measures the offset between the two mux outputs
  with the functional clocks and with scan_clk, and buffers scan_clk ahead
  of the earlier mux until the offsets agree within half a buffer. Hold is
  then repaired in shift mode, with the scan enable free and the inputs
  counted from scan_clk's mean arrival, and the balanced scan_clk nets are
  kept from later repairs.
- The tree builder makes no gate copies and keeps skew within 30 ps
  (``CTS_ARGS`` in ``flow/cts.mk``).
- Each select inverter is moved beside its mux, and the select nets are
  repaired with the case analysis lifted.
- ``flow/scan_stitch.tcl`` drives each scan output through a BUFx4 beside
  the port.
- The flow's constraints keep the hold check on the reset ports, which
  shift mode times like every other port.
- M7 straps every 10.8 um (``doc/specification.rst``, IR budget).
- The input port buffers are held from the tree stage on.
- ``flow/route_eco.tcl``, run after detailed routing, extracts the routed
  wires, repairs functional hold to a margin of 5 ps, legalizes only the
  new and resized cells and routes their nets again.

Results
-------

Slack is sign-off's (``signoff run ... --only slack,electrical``) on the
routed design, unless the row says the flow's. Utilization is the flow's
after global routing. Every run routed with no router violation.

=== ========= ==================================== ==================== ========================= ======
Run Commit    Change                               Setup at SS          Hold                      Util.
=== ========= ==================================== ==================== ========================= ======
10  trial     scan_clk balance, shift hold repair  -16.1 ps (flow)      not timed                 79.8%
11  trial     no mux copies, skew within 30 ps     -3.9 ps (flow)       not timed                 78.8%
12  0302498   select inverters beside the muxes    +27.6 ps             shift -51.6 ps, 2 ends    77.4%
13  33e2fec   reset hold kept in the flow          +19.8 ps             shift -6.0 ps, 5 ends     77.2%
15  de275a9   RTL of MC-1 to MC-5                  +22.0 ps             shift -2.5 ps, 1 end      77.1%
16  e712011   shift inputs from a reference pin    +23.5 ps             func -9.1, shift -15.4 ps 77.2%
17  92391aa   15 ps input hold margin              +21.6 ps             func -3.8, shift -10.1 ps 77.8%
18  e3e65b0   hold repair on the routed wires      -59.8 ps, 3 ends     met                       77.2%
19  f7d451c   the same, inputs credited 25 ps      -51.6 ps (flow)      not timed                 77.2%
20  9dc870c   routed repair in functional mode     met                  func -9.3, shift -15.0 ps 77.2%
21  07199dd   input port buffers held              +37.1 ps             shift -2.6 ps, 1 end      77.2%
22  d8ffc4b   clock drive of scan_clk, repair on   +28.7 ps             met, +2.9 ps              77.3%
              extracted wires
=== ========= ==================================== ==================== ========================= ======

Run 10 balanced scan_clk by alternating buffers on both muxes, which
oscillated between +7 and -18 ps, and its shift repair ran out of buffers.
Run 11 showed that a repair of the select nets after the balance undid it.
Run 14 (commit cf4d90c) counted the shift inputs from one number, the slow
corner's mean arrival, and gave the same layout as run 13. Functional setup
and hold and every electrical limit passed in runs 12 to 16.

From run 15 on, the last hold misses are on the request and snoop tap
inputs (``snp_addr`` and ``req_addr`` into ``u_snp_tap.request`` and
``u_req_tap.request``). Their registers are clocked about 50 ps after the
mean arrival that the port budgets count from, so the fast corner leaves
them almost no hold. The flow's own slack on these paths differed from
sign-off's by 8 to 27 ps, which was put down to the reference register of
the port delays, until run 22 showed that the routed repair had not timed
the extracted wires. Run 17 added 15 ps of margin to every input, which left the
miss at -10 ps and cost four inputs their port buffers, and was taken back.
Runs 18 and 19 repaired hold on the routed wires. The repair met hold, but
a hold buffer that the fast corner needs takes several times its delay at
the slow corner, and the 285 ps input budget of the taps had no room for it.
Run 20 keeps the routed repair in the functional mode only, with the inputs
credited by the measured difference. It is the layout of the second whole
sign-off run (``signoff_second.rst``), in which two snoop-tap ports also
met logic without a port buffer, because setup and hold repair had taken
the buffers out of their nets. Run 21 holds the input port buffers from the
tree stage on. All electrical limits then pass, setup gains 15 ps, and one
shift-mode hold miss of 2.6 ps at the fast corner is left, which
``signoff/pending`` lists.

Run 22 found the cause of that difference. The routed repair
(``flow/route_eco.tcl``) extracted the wires but never read them back, so
it timed the wires that the placement estimates, and the 25 ps input credit
of runs 19 to 21 only offset that error. Read through a SPEF, the
extraction puts the flow's input paths within 3 ps of sign-off at the fast
corner in the functional mode and within 0.1 ps in shift mode (trial p,
below, repaired nothing, so that both could be read on the same wires).
The credit is gone and the repair's margin is 2 ps.

The same trials showed a second cost in shift mode. scan_clk reached both
clock muxes through a BUFx2 that placement repair had added for slew, with
a 78 ps slew at the muxes, and reached them 60 to 70 ps later than the
functional clocks reach theirs. Sign-off times each input from a register
behind the muxes, with an early derate on that register's clock and a late
one on the capturing register's, so each picosecond ahead of the muxes
costs the input paths a tenth of one. The tree stage now gives the
buffers between the scan_clk port and the muxes the BUFx12f of a clock
root. The mean scan_clk arrival at the registers fell from 622.0 ps (run
20) to 512.1 ps at SS, and the tap inputs gained about 9 ps of shift-mode
hold.

=========== =============================================== ============================================
Trial       Change                                          Result
=========== =============================================== ============================================
l           slower threshold cells on shift input paths     the flow saw request[3] at +2.7 ps against
            below the margin                                sign-off's -2.6; each swap cost 10 to 11 ps
                                                            of setup for about 1.3 ps of hold
m           clock drive of scan_clk, and a whole global     2 edges over capacity, as without it
            route after repair
n           reserve on M5 lowered from 25% to 20%           4 edges over capacity, taken back
o           clock drive of scan_clk                         setup +38.1 ps, hold met (+2.0 ps); routed
                                                            repair still on placement estimates
p           extraction read back, no repair                 func FF +13.3 ps; shift FF -1.6 ps on
                                                            ``g_bank[11]`` scan path into
                                                            ``sweep_index[6]``
q           repair to 5 ps on the extracted wires           5,240 cells resized and 3,627 hold buffers
                                                            for 5 ends below zero, not timed
r           repair to 2 ps                                  3,541 resized, 2,358 buffers, not timed
22          repair to 2 ps of the ends below the margin     2 hold buffers; setup +28.7 ps, hold +2.9 ps
t           run 22 with a soft blockage over the tap        1 edge over capacity, at x 53 um, y 241 um
            strip's mouth, as over the channel mouths       by the north ports; not timed
=========== =============================================== ============================================

The router's hold repair sizes cells on paths that meet as well as on those
that miss, unless told to pad only the ends below its margin
(``tools/tools.mk``). With that, run 22's repair added two hold buffers,
one of them on ``snp_addr[12]`` into ``u_snp_tap.request[2]``, which is
now the worst setup path at +28.7 ps. Slack and electrical checks pass in
both modes at every corner (``signoff run ... --only slack,electrical``,
commit d8ffc4b), and ``signoff/pending`` is empty. Global routing still
ends with 2 edges one track above their adjusted capacity, each with free
tracks, at x 27 to 38 um and y 175 to 177 um, where the west ports meet
the tracker band above the north-west corner of the bank array; detailed
routing leaves no violation. Three tries to clear them (trials m, n and t)
each moved the last edges elsewhere. Trial t came closest, with one edge,
and was not taken into the flow, because it came after run 22 had started
its whole sign-off run; a fix of this kind changes the layout that the
record describes. Run 23 cleared the edges with a soft blockage over the
strip's mouth, as trial t had, and a whole route after the repairs
(``route_edges.rst``).

The static drop at 10.8 um (run 13, ``signoff run ... --only
ir,structure,crossings`` at commit 7a8c3da) was 2.38% on VDD and 2.28% on
VSS, with the worst points still at the meta SRAMs of banks 14 and 3.
Structure and crossings passed with the entries added after run 9.

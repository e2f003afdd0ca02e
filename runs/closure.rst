Layout of the MC-8 netlist
==========================

Three RTL changes followed the freeze: the early retire of MC-8 (commit
1858cf1, with the review's fixes), the split mark of MC-10 (c26d14a) and the
snoop reclaim of MC-11 (1bf92ec). Each netlist is placed in the outline
that the freeze fixed (die 201.042 x 250.29 um, core 196.722 x 245.97 um).
This record gives runs 24 to 28, the two causes met on the way and what
is still open. Every run was built on 8 threads, and runs 24 to 26 were
judged by ``signoff run ... --only slack,electrical -j 4`` in folders of
their own (``build/so_v4``, ``build/so_rc09``, ``build/so_rc09b``), and run
28 the same way (``build/so_r28``) before its whole sign-off.

Runs
----

===  ========  ============================================  =====  ====  =========  ========  =======
Run  RTL       Layout change                                 Edges  DRC   Setup      Hold      Cells
===  ========  ============================================  =====  ====  =========  ========  =======
24   c26d14a   soft strip along the array's west edge        1      0     +4.74 ps   +0.73 ps  88,867
25   c26d14a   as 24, placer aims at 90% of capacity         0      0     -1.25 ps   +4.29 ps  88,867
26   c26d14a   as 25, faster cells on input setup misses     0      0     +6.33 ps   +4.29 ps  88,867
27   1bf92ec   flow of 26 (commit 714c9ad)                   1      0     +19.53 ps  +2.21 ps  88,834
28   1bf92ec   as 27, relief round after the whole route     0      0     +20.41 ps  +1.87 ps  88,834
===  ========  ============================================  =====  ====  =========  ========  =======

Edges are the gcell edges over their adjusted capacity after the last whole
global route (``make check-overflow``), DRC the detailed router's
violations. Setup is sign-off's worst in the func mode at SS and hold the
worst over both modes and all corners. Cells are synthesized cells with
buffers and ties (88,545 and 88,433 without them, against 89,189 at the
freeze). Utilization is 65.79% at the floorplan in runs 24 to 26 and 65.78%
in run 27, and 77.9% and 75.7% after routing. Run 27's figures come from
the whole sign-off run of ``make signoff`` in a clean clone
(``signoff_fifth.rst``), where slack and electrical passed in both modes at
every corner. Its worst setup end is a request-tap input
(``u_req_tap.request[60]``) and its worst hold end the shift-mode fill-tap
input ``u_tap_fil.input_poison[1]`` at FF (``correlation.rst``).

Global-route overflow
---------------------

With the netlists of the MC-8 change, the whole global route that follows
the repairs of the global-route stage ended with 11 gcell edges over
capacity, at the array's west edge (x 47.9 to 48.5 um), at the pin edge of
the column-0 signature SRAMs (x 64.4 um) beside the row gaps, and in the
tracker band north-west of the array. Cells placed against the array's west
edge sat under the wires that climb from the tracker to M6 to cross the
SRAMs. A 4 um soft blockage along that edge (``ARRAY_EDGE_STRIP``) left one
edge, one track over (run 24). Strips of 3, 5 and 6 um, a wider macro
halo, a placement density of 0.60 or 0.64 and other row gaps each left
between 1 and 7 edges on the netlist of 1858cf1, and regions for the bank
registers next to the SRAM pins left 1,112 (``banks.rst``).

The one edge that remained moved with each change, always in the tracker
band, where the placer's routing estimate ended with its top 1% of gcells at
1.01 of capacity: the routability mode swells cells until demand meets
capacity, and no further. Run 25 aims that swelling at 90% of capacity
(``-routability_target_rc_metric 0.9``). The estimate then ended at 1.09 of
the lower aim (0.98 of capacity), and the whole route of run 25 ended with
no edge over capacity.

Run 27, the same flow on the MC-11 netlist, ends with one edge again, and
its placer's estimate ended at 1.13 of the aim. A
separate route of its database, with a congestion report after every
round, places it at x 63.84 to 64.41 um, y 235.41 to 235.98 um, horizontal
(M4), with a demand of 21 tracks against a capacity of 20. The rounds stop
there after 18 of 30 with one track over. The edge has free tracks, and
detailed routing ends with no violation. The three attempts above (the west
strip, the placer's aim, and the density, halo, gap and region trials) each
moved or removed an edge on one netlist, and none removed it on every
netlist, so the target stays open with this figure. ``make check-overflow``
fails on run 27, and CI reports it as a listed miss.

Relief round (run 28)
---------------------

The nets on the edge of run 27 are mostly local. Of its 23 nets, 12 join
gates within 12 um of it, and seven have 19 to 31 pins on gates that stand
mostly in one column at x 62 to 70 um, from y 221 to 245 um. The gates beside
the edge abut, so every pin there brings its wire into the edge's gcell. A whole route of the
same placement in a session of its own ends again with one edge, one track
over, so the edge follows the placement and not the route's history.

The global-route stage now ends with up to three relief rounds
(``ROUTE_RELIEF_ROUNDS`` in ``flow/route.mk``). After a whole route that
leaves an edge over capacity, the cells within 1.5 um of each such edge are
legalized again with one site of room on each side, and the placement is
routed again as a whole. The markers of the earlier route are removed first,
since a route that stores none writes the old ones into its report. In run
28 the first round padded 78 cells, moved none by more than 0.6 um, and the
whole route that followed ended with no edge over capacity. A probe with two
sites of room on the same cells moved the edge to the gcell below, one track
over, and was not taken.

::

    route_whole: relief round 1: 1 gcell edges over capacity, 78 cells within 1.5 um get 1 sites each side
    M4              834492        355020           42.54%             0 /  0 /  0
    Total          5812047       1972366           33.94%             0 /  0 /  0
    route_whole: ... 1 relief rounds, 0 gcell edges over capacity

Detailed routing of run 28 ended with no violation. Sign-off's slack and
electrical checks read +20.41 ps of setup (func, SS) and +1.87 ps of hold
(shift, FF, the fill-tap input ``u_tap_fil.input_poison[1]`` again), where
run 27 read +19.53 ps and +2.21 ps. ``make check-overflow`` passes on run 28
and its bad case still fails on a table with one edge added.

Reset bound
-----------

Run 25 met hold but missed setup by 1.25 ps at SS on the path from
``core_rst_n`` into ``u_core_reset_sync.stage_first``. The constraints bound
that path by one period from the mean clock arrival, and hold repair had
padded it with five buffers for the shift mode, where the reset port is
timed like every other port:

::

    0.4952 ^ u_tap_fil.input_check[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.4994 v core_rst_n (in)
    0.5306 v hold60251/Y (BUFx2_ASAP7_75t_R)
    0.6235 v hold56502/Y (HB3xp67_ASAP7_75t_R)
    0.6912 v u_core_reset_sync.stage_first$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
    0.7090    max_delay
   -0.0013    slack (VIOLATED)

The routed repair now looks at functional input paths below 5 ps of setup
(``ECO_INPUT_SETUP_MARGIN``) and gives a cell of the path a faster threshold
where shift-mode hold keeps its 4 ps margin. In run 26 it read the path at
+1.1 ps, changed ``hold60251`` from RVT to LVT, and read +8.7 ps with a
shift-mode hold of +7.4 ps. Sign-off then read +6.33 ps of setup with hold
unchanged at +4.29 ps. In run 27 no input path was below the margin and the
step changed nothing.

Not checked
-----------

Runs 24 to 26 and 28 were judged by slack and electrical only before the
whole sign-off of run 28 (``signoff_sixth.rst``). The global-route
attempts were judged at global routing, and only runs 24 to 28 were routed
in detail.

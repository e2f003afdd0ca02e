Runs
====

Each layout run that decided something has a record in this folder. The
table gives the last stage each run reached and its figures there. Slack is
at the slow corner for setup and the fast corner for hold, from the flow's
own timing, in the functional mode. Area is the instance area with the
SRAMs. The commit is that of the flow, and of the RTL where it differs.

=== ================== ============== ========= =========== ======== ======== === ======== ====================
Run Record             Stage reached  WNS       TNS         Hold     Overflow DRC Area um2 Commit
=== ================== ============== ========= =========== ======== ======== === ======== ====================
1   place_first.rst    placement      -277.4 ps -1,073.6 ns                       43,525   799a18a
2   place_twenty.rst   placement      -165.7 ps -15.9 ns                          34,834   47cc030
3   place_twenty.rst   placement      +6.3 ps   0                                 34,672   10be535, RTL 47cc030
4   place_twenty.rst   placement      -240.8 ps -35.2 ns                          34,880   trial, RTL 36561de
5   tree_and_route.rst global route   +12.8 ps  0           +10.0 ps 1            35,837   d34c428, RTL 36561de
6   tree_and_route.rst detailed route -24.4 ps  -40.8 ps    +10.0 ps 0        24  36,692   bb1beaf, RTL 36561de
7   tree_and_route.rst detailed route +11.6 ps  0           +6.9 ps  0        0   37,099   2e32858, RTL 36561de
8   tree_and_route.rst detailed route +11.1 ps  0           +5.6 ps  1        0   36,919   08ddc1a
9   signoff_first.rst  GDS            +18.1 ps  0           +5.4 ps  1        0   (a)      7f0a1ed
10  shift_and_grid.rst GDS            -16.1 ps  -18.6 ps             1        0   38,123   trial
12  shift_and_grid.rst GDS            +27.6 ps  0           (b)      2        0   36,945   0302498
13  shift_and_grid.rst GDS            +19.8 ps  0           (b)      14       0   36,891   33e2fec
15  shift_and_grid.rst GDS            +22.0 ps  0           (b)               0   37,146   de275a9
16  shift_and_grid.rst GDS            +23.5 ps  0           (b)               0            e712011
17  shift_and_grid.rst GDS            +21.6 ps  0           (b)               0            92391aa
18  shift_and_grid.rst GDS            -59.8 ps  -117.9 ps   +5.9 ps           0            e3e65b0
20  signoff_second.rst GDS            (c)                            5        0            9dc870c
21  shift_and_grid.rst GDS            +37.1 ps  0           (b)               0            07199dd
22  shift_and_grid.rst GDS            +28.7 ps  0           +2.9 ps  2        0   37,230   d8ffc4b
23  route_edges.rst    GDS            +24.6 ps  0           +0.5 ps  0        0   37,408   2954af1
24  closure.rst        GDS            +4.7 ps   0           +0.7 ps  1        0   37,685   trial, RTL c26d14a
25  closure.rst        GDS            -1.3 ps   -1.3 ps     +4.3 ps  0        0   37,691   trial, RTL c26d14a
26  closure.rst        GDS            +6.3 ps   0           +4.3 ps  0        0   37,691   714c9ad, RTL c26d14a
27  closure.rst        GDS            +19.5 ps  0           +2.2 ps  1        0   36,618   714c9ad, RTL 1bf92ec
28  closure.rst        GDS            +20.4 ps  0           +1.9 ps  0        0   36,618   a750fde, RTL 1bf92ec
29  eco1.rst           GDS            +20.7 ps  0           +2.0 ps  0        0   36,619   (d)
30  eco2.rst           GDS            +22.9 ps  0           +3.6 ps  0        0   37,531   (e)
31  eco2.rst           GDS            +32.1 ps  0           +2.9 ps  0        0   37,463   (f)
32  eco2.rst           GDS            +14.3 ps  0           +1.1 ps  0        0   38,168   (g)
=== ================== ============== ========= =========== ======== ======== === ======== ====================

Run 4 tried bank fences and streets, which were not kept. The slack of run 6
is that of its global route, since its routed design was not timed. The
slack of runs 7 and 8 comes from an extraction of the routed design and is
an estimate, not a sign-off figure. Run 8 is the flow of run 7 on the RTL of
commit 08ddc1a.

Run 9 is the first whole sign-off run, with the slack from sign-off's
extracted timing in the functional mode; (a) 127,085 placed cells, area not
read.

From run 12 on, the slack comes from sign-off's timing of the routed design,
except in run 10, whose figures are the flow's own. (b) Hold is given per
mode in ``shift_and_grid.rst``. (c) Run 20 is the second whole sign-off
run, recorded in ``signoff_second.rst``. Runs 11, 14 and 19 are described
in ``shift_and_grid.rst`` only.

The picture ``redstart_dpc_place.png`` shows the placement of run 7. The overflow of runs
20 and 22 is the number of global-route edges left one track above their
adjusted capacity, each with free tracks. Run 22's hold is the worst over
both modes and all corners; its whole sign-off run, which passed, is
recorded in ``signoff_third.rst``. Run 23 ends global routing with no
edge over capacity (``route_edges.rst``); its slack is sign-off's of the
routed design, setup in the func mode at SS and hold the worst over both
modes and all corners, and its whole sign-off run is recorded in
``signoff_fourth.rst``. The hand-off views are recorded in ``views.rst``.

Runs 24 to 27 place the netlists of the RTL changes after the freeze in the
freeze's outline (``closure.rst``). Their slack is sign-off's, setup in the
func mode at SS and hold the worst over both modes and all corners. Runs 24
to 26 were judged by slack and electrical alone, and run 27 by the whole
sign-off run of ``make signoff`` in a clean clone (``signoff_fifth.rst``).
Run 28 adds a relief round to the global route and is release 1.0, signed
off by ``make signoff SIGNOFF_ARGS=--release`` in a clean clone
(``signoff_sixth.rst``). ``redstart_dpc_final.png`` now shows run 28.

Run 29 is functional ECO 1 on the routed database of run 28 (``eco1.rst``):
(d) the ECO stage of commit 81f4747 and later, with the RTL patch of
c0e8c42, on the flow of a750fde. Its area is run 28's with the 1.4 um2 of
the seven added cells, and its overflow is that of a whole global route of
the patched placement. It is release 1.1, and ``redstart_dpc_eco1.png``
shows it, drawn by ``flow/picture.tcl`` from its final DEF. Its clean-clone
``make signoff`` is recorded in ``signoff_seventh.rst``, where the sign-off
command ran out of memory, and in ``signoff_eighth.rst``, where it gave
SIGNOFF PASS.

Run 30 is functional ECO 2 (``eco2.rst``): (e) the release flow of
a750fde on the RTL of release 1.1 with the tracker repairs of commit
771c6ed, laid out anew by ``make eco`` of commit 7ebd3a4. Its slack and
hold are sign-off's, setup in the func mode at SS and hold the worst over
both modes and all corners, and its area is the instance area with the
SRAMs that sign-off's placement check reads (77.6% of the core). Its
clean-clone ``make signoff`` is recorded in ``signoff_ninth.rst``, where the
port audit did not finish.

Run 31 is functional ECO 2 with the snoop's decision repaired as well
(``eco2.rst``): (f) the release flow of a750fde on the RTL of release 1.1
with the tracker repairs of commits 771c6ed and b04b8fe, laid out by ``make
eco`` of commit b04b8fe. Its figures are taken as for run 30, and its area
is the flow's instance area with the SRAMs (77.4% of the core). Its
clean-clone ``make signoff`` is recorded in ``signoff_tenth.rst``, where the
port audit did not finish.

Run 32 is functional ECO 2 with the reclaim at completion repaired as well
(``eco2.rst``): (g) the release flow of a750fde on the RTL of release 1.1
with the tracker repairs of commits 771c6ed, b04b8fe and 495660b, laid out
by ``make eco`` of commit 495660b. Its slack is that of the timing sessions
of its whole sign-off, setup in the func mode at SS and hold the worst over
both modes and all corners, and its area is the flow's instance area with
the SRAMs (78.9% of the core). It is the candidate for release 1.2, and
``redstart_dpc_eco2.png`` shows it, drawn by ``flow/picture.tcl`` from
its final DEF.

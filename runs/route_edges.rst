The last global-route edges
===========================

Runs 20 to 22 ended global routing with 2 to 5 gcell edges one track above
their adjusted capacity, each with free tracks, and detailed routing with
no violation. Run 23 ends global routing with none. This record gives the
cause, the trials and run 23. Every trial starts from run 22's flow (flow
commit d8ffc4b) and runs on 8 threads.

Cause
-----

The global-route stage routes the placement from the clock tree as a whole,
with up to 30 extra rounds against congestion, and then repairs it three
times: the design rules, timing and power. After each repair it routes again
only the nets that the repair changed, without the extra rounds. In run 22:

============================== ===========================
Step of the stage              Edges over capacity
============================== ===========================
whole route                    3
after the design repair        3
after the timing repair        6
after the power recovery       2
============================== ===========================

The last two edges lay at x 37.6 to 38.2 um, y 176.1 to 177.3 um, on the
vertical layers. That is the mouth of the tap strip: the column between the
west ports and the bank array (x 2.16 to 48.28 um), which opens at the top
of the array (y 171.78 um) into the tracker band. The taps' wires climb
there from the strip into the band, where their requests and lines go on to
the tracker. The channel mouths of the top row of banks already had soft
blockages for the same reason; the strip's mouth had none.

Trials
------

======= ======================================================= =================================================
Trial   Change                                                  Global route
======= ======================================================= =================================================
u       run 22, then a whole route after the repairs, timed     2 edges over capacity
        as the stage's own (critical nets by slack)
v       as u, with the whole route not timed                    1 edge, x 29.6 to 30.2 um, y 175.6 to 176.1 um
w       as v, with up to 100 extra rounds                       1 edge, the same; the rounds ended at the 15th
--      run 22's repaired placement routed in a session         no edge; not a valid route, since without the
        without the constraints                                 SDC the clock nets were routed as signals on
                                                                M2 to M7 and not on their M5 and M6
23      a soft blockage over the tap strip's mouth (x 2.16 to   no edge; detailed routing 0 violations
        48.28 um, y 171.78 to 175.78 um, 4 um as over the
        channel mouths), and the whole route of v
======= ======================================================= =================================================

Trial t of ``shift_and_grid.rst``, a soft blockage over the strip's mouth
alone, left one edge by the north ports. In run 23 the stage went:

============================== ===========================
Step of the stage              Edges over capacity
============================== ===========================
whole route                    0
after the design repair        0
after the timing repair        1
after the power recovery       0
whole route, not timed         0
============================== ===========================

The whole route after the repairs makes the guides that detailed routing
follows, so the last route of the stage, not an incremental one, sets the
overflow. It is not timed: with the critical nets routed by slack, trial u
kept two edges where trial v kept one. Setup at sign-off fell from +28.7 ps
(run 22) to +24.6 ps (``signoff run ... -D flow=flow_y --only
slack,electrical``, commit 2954af1); the two changes were not timed apart.

Run 23
------

Flow commit 2954af1. Global route: no edge over capacity, 1,456,909 um of
wire. Detailed routing: 0 violations. The routed hold repair added or
resized 34 cells and made no threshold swap. Utilization after routing
77.7% (run 22: 77.3%), design area 37,408 um2. Slack and electrical pass in
both modes at every corner: setup +24.6 ps (func SS,
``g_bank[6].u_bank.ready`` to a slot's clock-gate enable), hold +0.46 ps
(FF, a scan path into ``g_bank[3]``), both at commit 2954af1. A second build
into an empty flow folder, from the same synthesized netlist, took 3 min
59 s on 8 threads and gave the DEF and netlist of the first byte for byte.

The overflow check
------------------

``make check-overflow`` (``scripts/check_overflow.py``) reads the log of the
global-route stage and fails unless its last route is a whole one whose
final congestion table shows no edge over capacity on any layer; it also
fails on a log it cannot read or a table it cannot parse. On run 23 it
passed (the table of the whole route after the repairs, the second of two).
On run 22's log it failed, because incremental routes followed the stage's
only whole route. ``make check-overflow-bad`` damages run 23's log twice and
sees the check fail on each copy::

    check_overflow: FAIL: 1 gcell edges over capacity after the last whole route (horizontal 0, vertical 1; by layer: M5 1)
    check_overflow: FAIL: an incremental route (line 368) follows the last whole route (line 340)

CI runs both after the flow.

Second whole sign-off run
=========================

Run 20 is the layout of commit 9dc870c, with the RTL of commit de275a9
(the tracker decisions MC-1 to MC-5), judged by a whole ``signoff run
signoff/redstart_dpc.toml -j 4 --record`` started at 04:25 UTC. Its
last four checks had not ended when the session closed, so the run gave no
verdict and wrote no ``runs/signoff.csv``.

Verdict
-------

Of the 34 checks, 21 passed, 2 failed (electrical and slack), 3 had
nothing to judge and 4 had not ended. Clocks, sdc, constrained and exceptions wait for a port
audit in one session per mode, which walks all 1,273 ports twice through
the 150,000 cells. After 75 minutes the functional session had finished
the first pass and 178 ports of the second, so these four checks are not
known for this layout. Levels, goals, faults and record come at the end of
a finished run.

======================= ========= ==========================================================
Check                   Result    Lines from the report
======================= ========= ==========================================================
lock                    pass      2 of 2 items
placement               pass      4 of 4 items
size                    pass      2 of 2 items
grid                    pass      7 of 7 items
structure               pass      7 of 7; 4 constant outputs and 28 unread inputs listed
design                  pass      14 of 14 items
equiv                   pass      6 of 6, compared with scan_en = 0
lvs                     pass      7 of 7; SRAMs taken as their LEF pins
crossings               pass      4 of 4 items
coverage                pass      3 of 3 items
bench                   pass      17 of 17 items
parasitics              pass      3 of 3 items
electrical              fail      port_buffers: snp_addr[22], snp_addr[35] meet logic with
                                  no buffer
slack                   fail      hold/func/FF -9.3 ps (2 ends), hold/shift/FF -15.0 ps (4
                                  ends), hold/shift/TT -9.0 ps, all from snp_addr into
                                  u_snp_tap.request; setup met
corners                 pass      11 of 11 items
rtl                     pass      6 of 6, compared with scan_en = 0
power                   pass      4 of 4 items
routing                 pass      6 of 6 items
macros                  pass      11 of 11 items
ir                      pass      VDD 2.37%, VSS 1.38% (at most 3%)
gatesim                 pass      24 of 24 items
drc                     pass      3 of 3; 110 of 546 windows; 59,783 markers in 13 rules
                                  that stock blocks break too
mutants                 pass      2 of 2 items
antenna                 n/a       the kit has no antenna rules
frozen, rebuilt         n/a       nothing frozen or rebuilt is listed
clocks, sdc             not ended port audit still running
constrained             not ended port audit still running
exceptions              not ended port audit still running
======================= ========= ==========================================================

Against the first run
---------------------

Shift-mode hold on the scan chains (-70.5 ps in run 9) is met, and the last
hold misses are on a few snoop-tap inputs. Electrical fails again, on two
snoop-tap input ports whose buffers repair had taken out, not on the clock
selects or the scan outputs of run 9. The clock-select slew, the scan port
buffers, the IR drop
(3.76% and 6.35% in run 9), structure, crossings and the mutant score
(24 of 30 in run 9) all pass. The causes and fixes are in
``shift_and_grid.rst``.

The two electrical and hold items of this run were mended by run 21
(commit 07199dd), whose timing and electrical checks (``signoff run
--only slack,electrical``) leave one shift-mode hold miss of 2.6 ps at FF,
listed in ``signoff/pending``. The other checks of this run were not
repeated on run 21, whose layout differs from run 20 only by the held input
port buffers and the repairs that follow them.

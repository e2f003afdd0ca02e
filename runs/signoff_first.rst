First whole sign-off run
========================

``make final`` took the RTL and flow of commit 7f0a1ed from synthesis to
GDS in about 3.5 minutes on eight threads (86,945 synthesized cells, 127,085
placed cells, no router violation), and ``signoff run
signoff/redstart_dpc.toml -j 4`` then judged the result. The run took about
an hour with the mutant run of another check beside it.

Results
-------

============ ======= ===========================================================
Check        Verdict Lines from the report
============ ======= ===========================================================
lock, design PASS
placement    PASS    4 of 4 items
size         PASS    2 of 2 items
grid         PASS    7 of 7 items
equiv        PASS    6 of 6 items
rtl          PASS    6 of 6 items
lvs          PASS    7 of 7 items
macros       PASS    11 of 11 items
bench        PASS    17 of 17 items, beats per cycle 3, fault latency 9
gatesim      PASS    24 of 24 items
coverage     PASS    3 of 3 items
corners      PASS    11 of 11 items
parasitics   PASS    3 of 3 items
routing      PASS    6 of 6 items
power        PASS    4 of 4 items
drc          PASS    3 of 3 items
structure    FAIL    4 constant outputs (``axi_bresp``, ``axi_rresp``) and 28
                     unread inputs not listed under ``[[allow]]``
crossings    FAIL    ``core_rst_n`` and ``cfg_rst_n`` into their synchronizers
                     with no ``[[crossing]]`` entry
electrical   FAIL    slew 0.430 ns at ``u_core_clock_mux.u_select/A2`` (at
                     most 0.32); 9 ``scan_out`` ports with no buffer
slack        FAIL    32 of 36 items; shift hold -70.5 ps at SS, -62.6 ps at TT,
                     -61.1 ps at FF on scan inputs; shift output hold -8.3 ps
ir           FAIL    VDD 3.76% (23.7 mV), VSS 6.35% (40 mV), both at SRAMs of
                     the bank array
mutants      FAIL    24 of 30 caught (85% needed), with the testbench of that
                     commit
============ ======= ===========================================================

The checks clocks, sdc, constrained, exceptions, goals and faults had not
reported when this record was written. The testbench cases added after this
run catch 28 of 30 and 19 of 20 mutants (``signoff run --only
lock,design,bench,coverage,mutants`` at commit f939243, SIGNOFF PARTIAL with
all five checks passing).

In the functional mode the extracted timing meets at every corner: the worst
setup slack is +18.1 ps at SS and the worst hold slack +5.4 ps at FF (+8.4 ps
at SS), from the run's ``timing/func`` reports.

Causes and next steps
---------------------

The structure and crossing failures are missing entries, not design faults.
The always-OKAY responses and the unused address, protection, DataID and Resp
bits are now listed under ``[[allow]]``, and the two reset synchronizers under
``[[crossing]]``, with reasons. A whole run has not yet confirmed them.

The shift-mode hold misses are on scan inputs. The flow repairs hold with the
functional constraints only, so the chains stitched after placement get no
repair against ``scan_clk``. The repair after the clock tree needs the shift
constraints too, and the scan outputs need a port buffer.

The slew miss is the inverter that drives the select of the ``core_clk`` mux
alone across the die; it needs a stronger cell or a buffer.

The static drop of 6.35% on VSS and 3.76% on VDD peaks at SRAMs in the bank
array, fed from the nine M7 pin shapes of each net. The grid over the SRAM
columns needs more M5 and M6 straps or wider M7 straps; this has not been
tried.

Every miss stands in ``signoff/pending`` with its figure.

Scan shift and four-state reset simulations
===========================================

Two short simulations check the scan chains and the reset values of the
routed design. The scan shift run shifts a pattern through all 16 scan chains, and the
four-state run checks that no control output is unknown after both resets.
Both passed on the routed netlist of the flow run described below, and each
failed as intended on a damaged copy of its input.

You run them with ``make scan-flush xcheck``, and their failing cases with
``make scan-flush-bad xcheck-bad``. Every target writes its logs into
``build/scan_sim``. The four targets took 8.1 s together.

The checks ran at commit 818a0c9. The netlist is ``6_final.v`` (17,985,442
bytes), written by a flow run at commit b61c8fd whose work tree held changes
to ``flow/`` that were not committed yet. Among them are the ``scan_out`` port
buffers of the stitching script, and the netlist contains these 16 buffers.
Its stitching log is older than the netlist, as the check requires.

Scan shift
----------

The netlist is copied with its flow logs before the run, since the flow can
rewrite them at any time. The expected length of each chain is taken from the
lines ``scan_stitch: chain N has M flops`` that the stitching step prints into
the placement log (``3_3_place_gp.log``), not from the netlist. The check
refuses to run when the log is newer than the netlist, or when the chain
lengths do not add up to the 24,897 SDFH cells in the netlist. Every SDFH
cell drives QN with the inverse of SI, so a chain of odd length returns its
pattern inverted. The polarity is expected from the flop count alone. Timing
repair put inverters (``rebuffer`` cells) on chain 7 at least, and every chain
still came out with the expected polarity. A repair that left an odd number
of inverters on a chain would fail the check.

The simulation holds ``scan_mode`` and ``scan_en`` at 1, stops the functional
clocks and runs ``scan_clk`` at 10 ns. Each chain gets its own pseudo-random
pattern, and 1,717 shift cycles give 160 compared bits beyond the longest
chain. The netlist runs with the platform's RVT cell models (LVT and SLVT cells are
mapped to them), a behavioural model of both SRAMs, and no delays or timing
checks.

=========== ============ ================ =======
Chains      Flops        Polarity         Result
=========== ============ ================ =======
0 to 14     1,556 each   not inverted     pass
15          1,557        inverted         pass
=========== ============ ================ =======

``make scan-flush-bad`` damages a copy of the same netlist in four ways and
expects the simulation to exit with an error that names each fault. It failed
as expected, and the other eleven chains passed.

==================================================== ==========================================================
Change in the copy                                   Simulation message
==================================================== ==========================================================
``scan_out[1]`` and ``scan_out[2]`` swapped          ``chain 1 FAIL: carries chain 2's pattern (1556 flops,
                                                     not inverted)``, and the same for chain 2
``scan_out[5]`` inverted                             ``chain 5 FAIL: polarity: inverted, expected not
                                                     inverted``
SI of the third flop from the end of chain 7 low     ``chain 7 FAIL: no pattern at the output, stuck at 1``
Last flop of chain 9 connected past two flops        ``chain 9 FAIL: 1554 flops, expected 1556``
==================================================== ==========================================================

Four-state reset
----------------

The four-state run starts every register at X. Both resets are low from time
0 with the clocks running. ``core_rst_n`` is released after 4 cycles of
``core_clk`` and ``cfg_rst_n`` after 4 cycles of ``cfg_clk``, which is the
minimum that the specification allows. Every other input is held at 0, and
``scan_mode`` and ``scan_en`` are 0. From the release on, nine outputs are
sampled in the middle of each of 320 ``core_clk`` cycles. These are the two
fault flags and the AXI4-Lite ready, valid and response outputs. This takes
the run past the 256-cycle bank sweep. ``axi_rdata`` carries data and is not
checked, and neither is ``scan_out`` in the functional mode. The run fails
unless some output is unknown in its first cycle, which shows that it did
start from X.

=============== ====================== ======================== ===================
Design          Unknown in cycle 1     Unknown after the resets Time of the target
=============== ====================== ======================== ===================
RTL             7 of 9 outputs         none in 320 cycles       0.6 s
Routed netlist  7 of 9 outputs         none in 320 cycles       2.3 s
=============== ====================== ======================== ===================

``make xcheck-bad`` runs the RTL with a copy of ``rtl/dpc_fault_log.sv`` from
which the reset of ``flt_poison_err`` is removed. The run failed with
``flt_poison_err FAIL: unknown in 320 of 320 cycles, first in cycle 0 after
the resets``. The other eight outputs stayed known.

What was not checked
--------------------

Both runs are zero-delay, so they prove the connections and the reset values
but not the timing. The shift-mode hold misses on the scan inputs that the
first whole sign-off run reported (``runs/signoff_first.rst``) are not seen
here. Only the shift itself was simulated. No capture cycle with ``scan_en``
at 0 was run, and no test pattern was generated. The SRAM model is
behavioural, and it returns X on a cycle without enable. The four-state run
holds every input idle, so it says nothing about outputs after traffic or
register accesses.

Reset tests
===========

The block has two resets, ``core_rst_n`` and ``cfg_rst_n``. Each is
synchronized by two flip-flops in its own domain and then clears its
registers in one edge, so the minimum length is 4 cycles of the reset's own
clock. A core reset also starts the bank sweep, and the taps take nothing until
STATUS.READY. Every reset test is a step of the testbench's ``reset`` run,
which prints the name of each step as it starts. You run it with the bench
check of sign-off (``signoff run signoff/redstart_dpc.toml --only bench``), or
build the bench with the simulator and pass ``+test=reset``.

Every reset in the run is held for exactly 4 cycles of its own clock, except
in the step ``long resets with requests waiting`` (12 and 10 cycles). The pins
change at falling edges of ``core_clk``, so a reset can start in either half of
a ``cfg_clk`` cycle.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Requirement
     - Step of the ``reset`` run
     - What it asserts
   * - ``core_rst_n`` alone, in mid-traffic
     - ``core reset alone, in mid-traffic``, and the rounds of ``resets of the
       minimum length from random states`` that reset the core side alone
     - Counters, flags, log and SUSPENDED cleared, CONFIG kept, waiting
       entries gone (their data counts as orphans), stored lines invalid
   * - ``cfg_rst_n`` alone, in mid-traffic
     - ``cfg reset alone, in mid-traffic``, and the rounds that reset the cfg
       side alone
     - CONFIG at its reset value, and the core side keeps counting, logging
       and storing: waiting entries complete and stored lines are compared
   * - Register access in the first cycle after each reset
     - The first access after every reset of the run, and ``first cycle after
       the reset`` (8 cases: core alone, cfg alone, both with either ending
       last, each with a read or a write first)
     - The transfer is taken within 4 ``cfg_clk`` cycles of the end of the
       last reset, and a write takes effect
   * - Tap access in the first cycle after each reset
     - ``first cycle after the reset``
     - Beats and requests in the cycle whose edge first sees the reset high are
       ignored behind a core reset (nothing counted, their later data is
       orphaned) and taken behind a cfg reset alone
   * - Minimum lengths, alone and together, from a random state
     - The same 8 cases, and 12 rounds from random states: configuration,
       loaded counters, stored and poisoned lines, 0 to 17 log records,
       waiting entries, now and then a suspended checker, and traffic through
       the reset, with random resets and skews
     - As for each reset alone, and for both resets the union of the two
   * - Minimum lengths from a random power-up state
     - Sign-off's gate-level check, which runs every run of the bench, this
       one included, from three random starts and from all ones on both
       netlists
     - Every check of the run
   * - No port accepts a transfer while the logic behind it is in reset
       (release 1.1)
     - ``slave closed in reset``, a step of the ECO's bench patch
       (``eco/2_slave_closed_in_reset.bench.patch``): 128 passes of a core
       reset of the minimum length through every cycle of a counter write
       and a counter read, alone and with a cfg reset, from random CONFIG
       and counter values in both phases of ``cfg_clk``
     - No handshake and no ready or valid of the slave from the edge at
       which the logic behind it is in reset until it reopens, the data
       flag cleared at edge 5, the reopening edge, the outcome of the
       transfer in flight and the first access after the resets
   * - Reset in each cycle of a request crossing to ``core_clk``, cfg reset
     - ``cfg reset in each cycle of a register transfer`` (log pop and flag
       clear, 8 offsets), ``counter write against a cfg reset`` (16 offsets,
       each with the request toggle at both levels)
     - A LOG1 read that was answered has popped, one abandoned has not. A
       counter write that was answered has acted. The counter holds the old or
       the new value, and the reset repeats no request.
   * - Reset in each cycle of a request crossing to ``core_clk``, core reset
     - ``core reset in each cycle of a register transfer`` (8 offsets), ``log
       read held over a core reset``, ``counter write against a core reset``
       (16 offsets), ``counter write and read in the first edges of a core
       reset`` (6 cases, handshakes at edges 0 to 4 and after the reset)
     - Reads complete with the old or the reset value. A pop held over the
       reset leaves the record logged after it. A counter write taken after
       the reset acts. One taken by edge 2 of the reset reads 0, and one
       taken at edge 3 or 4 acts after the reset. A read taken at edge 3 or 4
       returns the reset value.
   * - Core reset reaching the cfg side
     - The bench's slave monitor, in every step
     - Ready and valid outputs low from the first ``cfg_clk`` edge two
       ``core_clk`` edges after the core side clears, while it stays in reset,
       also at minimum length

Checks seen to fail
-------------------

Each new check was run once on a bad input, a scratch copy of the RTL or of
the testbench under ``build/``, with the ``reset`` run alone.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - Bad input
     - First failure
   * - Slave monitor at minimum length
     - Slave enable without the core reset
     - ``cycle 356: AXI slave active in reset: awready 1 wready 1 arready 1
       bvalid 0 rvalid 0``, in the first 4-cycle core reset (the earlier
       monitor, which needed 6 low edges, first failed at cycle 11,614, in the
       12-cycle reset)
   * - Slave monitor window
     - Window started one ``core_clk`` edge earlier
     - ``cycle 354: AXI slave active in reset``
   * - Rounds from random states
     - SUSPENDED cleared by REARM alone
     - ``random start 1, core reset alone at edge 1, after the reset:
       STATUS.SUSPENDED: expected 0x0, seen 0x1``
   * - First cycle after the reset
     - Beats expected to count behind a core reset
     - ``core reset alone at edge 0, read first: ORPHAN is 4, expected 7``
   * - Counter write against a core reset
     - Expected 0 for every write taken before the end of the reset
     - ``counter write taken before the end of a core reset at offset -3:
       TIMEOUT 0x5a000107, expected 0 or 0x5a000107``
   * - Counter write against a cfg reset
     - Request toggles also cleared by ``cfg_rst_n``
     - ``counter write, cfg reset at offset -1, pass 2: PARITY_FIL is 4098,
       expected 4099``

The first form of the cfg sweep wrote the same counter in every pass, so a
request that the reset repeated wrote the value already there, and the run
passed with the toggles cleared by ``cfg_rst_n``. A load of PARITY_FIL that a
DataCheck error then moves on now sits between the sweep's writes, and every
second pass adds a spare request, so that the toggle is high at the reset in
one of the two passes of each offset.

Results
-------

The run passes on the RTL. It grew from 12,123 to 46,513 ``core_clk`` cycles
and takes 1.1 s. The crossing sweeps reached these outcomes:

================================== =====================================================
Sweep                              Outcome
================================== =====================================================
Counter write, core reset          7 cleared, 9 written, 7 of them taken after the reset
First edges of a core reset        3 cleared (edges 0 to 2), 3 written (edges 3, 4 and 9)
Counter write, cfg reset           6 kept, 26 written
================================== =====================================================

Two counter writes of the core-reset sweep were taken in the first edges of
the reset, before the slave went quiet, and acted after it. The interface now
states this outcome by the edge of the handshake, counted from the first
``core_clk`` edge that samples ``core_rst_n`` low, and both sweeps check each
write against it. The step ``counter write and read in the first edges of a
core reset`` took writes and reads at edges 0 to 4, in both phases of the
reset against ``cfg_clk``. The writes at edges 0 to 2 read 0 after the reset,
the writes at edges 3 and 4 kept their value, and the reads at edges 3 and 4
returned 0.

In release 1.0 the slave could still complete a handshake at a ``cfg_clk``
edge one ``core_clk`` edge after the core side first cleared, because its
enable is registered on ``cfg_clk``, and the monitor allowed that edge
(design review IR-3). Release 1.1 closes the slave before the logic behind
it takes the reset (``runs/eco1.rst``). The released RTL fails the step
``slave closed in reset`` at edge 3 of the first core reset, and the
patched RTL passes it. The step ``counter write and read in the first edges
of a core reset`` now expects a read at the closing edge to return the value
from before the reset when the slave closes at edge 3.

What was not checked
--------------------

- An assertion close to a rising edge. The simulation has no delays, and the
  pins change at falling edges, so no edge misses a reset.
- The effect of a CONTROL write against a core reset, which clears whatever
  the write would clear.
- A pop that crosses a core reset and acts after it. It would act in the sweep
  on an empty log, where no test can see it.
- CONFIG crossing to ``core_clk`` in each cycle of a cfg reset. The rounds only
  show that waiting entries survive it.
- Random power-up values in the RTL run. With random initial values
  (``+verilator+rand+reset+2``, seeds 3 to 11) the ``reset`` and ``regs`` runs
  passed by hand, and sign-off covers the netlists.

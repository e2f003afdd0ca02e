Tracker size from the first synthesis
=====================================

``TRACKER_ENTRIES`` is set to the value whose synthesized netlist comes
nearest 85,000 cells, buffers and ties aside. Every run below is ``make synth``
with ``tools/synth.tcl`` at the slow corner on eight threads or four, on a copy
of ``rtl/`` with only the package parameter changed.

======= =========== ============================ ==========================
Entries RTL commit  Cells without buffers, ties  Note
======= =========== ============================ ==========================
56      799a18a     133,439                      first placement run
32      (a)         100,965
20      (a)         85,832
19      a2e52a5     84,022
20      a2e52a5     85,106                       chosen
======= =========== ============================ ==========================

(a) The working tree between commits 03a4252 and a2e52a5, whose tracker and
banks equal those of a2e52a5 in size.

The fit over the first three runs gives about 1,260 cells an entry and about
60,600 cells for the rest of the block (banks 45,000, fault log 6,500, taps
2,000). At the bottom of the planned range of 40 entries the block would hold
about 111,000 cells, above what one sign-off run fits on this machine, so the
parameter goes below that range, as the specification allows for this case.
20 entries come nearest 85,000 cells (85,106).

The entry costs more than the planned 1,000 cells because the kit's flops only
have an inverted output (about 250 inverters an entry), and the retire read
and the three lost-line read ports add about 370 cells an entry. A bank costs
about 2,830 cells against a planned 1,700, since each line is carried through a
four-line queue and two pipeline registers.

Twenty entries hold the workload of the testbench, whose keys arrive shortly
before their data. A slice whose fills wait on memory for longer will fill the
tracker sooner, and the excess is counted as TRACKER_FULL and left unchecked.

.. ============================================================================
.. fill-check-1.rst
.. Fill counts against bitmaps in every RTL run of the slice's bench
.. ============================================================================

=====================================================================
fill-check-1: fill counts against bitmaps in every RTL run of the bench
=====================================================================

The Figurine-SBUF Plan, section 3.5, states that each bank's fill count
equals the set bits of its bitmap whenever no grant, read or correction of
that bank is in flight, and design review item 4 (a read of a free address
that lowers the count) relies on it. Until 156c07c an assertion in
``sbuf_slice`` checked this by hierarchical name. That commit removed it,
because the tile's netlist and the mutated copies that the sign-off
simulates have no such names, and from then on nothing in the RTL or the
bench compared a count with its bitmap: the ``violations`` run sees a
drift only once it changes a grant, a credit, a pointer or a FILL read,
and the allocation model proves the invariant only at its reduced size.

``make check-fill`` (f82b6fe) restores the comparison for RTL runs only.
``tb/sbuf_fill_check.sv`` is bound into ``sbuf_slice`` and is compiled
only by this check, with the flags of the sign-off's bench build and a
behavioral model of the clock gate cell (``tb/models``); the sign-off's
bench, gate-level and mutant runs never read it. In each core cycle it
compares every bank for which that cycle and the five before it held no
grant in the matcher, no busy read, no command at M and no correction,
from the eighth cycle after the core reset rises. ``checks/fill_check.py``
runs the bench once for each of the ten runs of the design file, and
requires in each: exit 0, last BENCH line BENCH PASS, no ``%Error``, and a
summary with comparisons in all 16 banks and no mismatch. It then runs
each line of ``tests/cases/fill_fault.txt``, whose checker raises one
bank's count register by one for a cycle, and requires that run to fail
on that bank's count.

1 Results
=========

Run at c9a6f65 by ``make ci`` on a clean clone with an empty HOME (CI
passed in 848 s, at nice 10 beside a ``make signoff``), and before that at
f82b6fe's content in the working checkout, and again by ``make ci`` at
53db535 (CI passed in 544 s; the checker's comment changed only); each
gave the figures below. Verilator 5.046, ``+verilator+seed+1``,
``+period_ns=1.111``.

======================  ============  ==================  ==========
Run                     Comparisons   With a count not 0  Mismatches
======================  ============  ==================  ==========
``test=workload``             29,078               3,830           0
``test=nearfull``            102,493               6,785           0
``test=violations``          124,484               7,051           0
``test=backtoback``           61,045               4,108           0
``test=northsouth``           37,579               2,585           0
``test=ring``                132,210               8,321           0
``test=reset_core``           89,078               5,008           0
``test=reset_ring``          117,534               7,798           0
``test=reset_both``           74,504               4,343           0
``test=reset_sweep``         100,912                   0           0
======================  ============  ==================  ==========

A comparison is one bank in one cycle. Every bank was compared in every
run. ``reset_sweep`` compares only empty banks: its cells never stand in
a bank while the bank is quiet.

Bad inputs, each failing as it must:

- ``+test=workload +fill_fault_bank=0 +fill_fault_cycle=2000``: "fill
  count of bank 0 is 118, its bitmap holds 117 (core cycle 2075)".
- ``+test=violations +fill_fault_bank=13 +fill_fault_cycle=3000``: "fill
  count of bank 13 is 257, its bitmap holds 256 (core cycle 3000)", in a
  full bank.

2 The quiet window
==================

Scratch copies of the checker, not kept, were run on all ten runs at the
same content:

=========================================  ================================
Copy                                       Result
=========================================  ================================
History of 4 cycles instead of 5           all ten pass
Without the busy term                      all ten pass
Without the matcher's grant term           all ten pass
No window: every bank in every cycle       ``workload`` fails in core cycle
                                           77 (bank 0: count 1, bitmap 0);
                                           ``violations`` in cycle 77 too
                                           (count 511, bitmap 0)
=========================================  ================================

So the window is wider than these runs need, and it leaves out some cycles
in which the two would agree; without it the check fails at the first
grant. The window follows the pipeline of the Figurine-SBUF Plan, section
3.5 (a command at M changes its bitmap at the end of cycle c + 2 and its
correction lands at the end of c + 5), not the narrowest window that
passes.

3 Not done
==========

- The check runs on the RTL only. The tile's netlist and the sign-off's
  mutants are not checked against their bitmaps; the mutants are judged
  by the sign-off's own benches.
- Cycles inside a bank's window are not judged.
- The check has no mutant run of its own: its bad inputs are the two
  forced counts above.

.. ============================================================================
.. README.rst
.. Flat timing reports
.. ============================================================================

Flat timing reports
===================

Generated files: each report is written by ``checks/flat_timing.tcl`` under
``make check-flat``, one mode and corner a run, from the final netlists and
SPEF that sign-off leaves for both levels. The reports here come from
the fifth ``make signoff`` (37acc71; its checks ran at 51a4386):
tile-route-9 and slice-route-8 (see runs/slice-route-8.rst, section 4).
All four pass; func SS setup reads +6.1 ps on a tile's SRAM input, the
tile's own worst path. The check counts
the port budgets from the register that a slice-level session
(``checks/port_reference.tcl``) chose; the header of each report names
both the slice's mean clock arrival and the flat netlist's mean with the
tiles' registers counted.

Before that change the check read the SDC's ``at_mean_arrival`` in the
flat netlist, where the tiles' 13,108 registers on ``clk`` (mean arrival
567.2 ps at SS) joined the slice's 15,787 (538.4 ps) and moved the mean to
551.5 ps. The input budgets then started 13 to 15 ps later than at the
slice's sign-off, which is why func SS setup read -24.3 ps flat against
-9.9 ps at sign-off on the same paths (slice-route-6). Counted from the
slice's register, those layouts read -9.8 ps (TNS -14.0 ps), in line with
sign-off, and slice-route-7's read -8.5 ps, as its sign-off does.

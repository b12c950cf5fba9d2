.. ============================================================================
.. README.rst
.. Flat timing reports
.. ============================================================================

Flat timing reports
===================

Generated files: each report is written by ``checks/flat_timing.tcl`` under
``make check-flat``, one mode and corner a run, from the final netlists and
SPEF that sign-off leaves for both levels. The reports here come from
``make signoff`` on a clean checkout of c7d5b5f: tile-route-9 and
slice-route-6 (see runs/slice-route-6.rst, section 6).

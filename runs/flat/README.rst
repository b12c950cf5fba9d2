.. ============================================================================
.. README.rst
.. Flat timing reports
.. ============================================================================

Flat timing reports
===================

Generated files: each report is written by ``checks/flat_timing.tcl`` under
``make check-flat``, one mode and corner a run, from the final netlists and
SPEF that sign-off leaves for both levels. The reports here come from
``make signoff`` on a clean checkout of 8d4fe9b: tile-route-7 and
slice-route-4 (see runs/slice-route-4.rst, section 4).

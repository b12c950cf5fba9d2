.. ============================================================================
.. README.rst
.. Flat timing reports
.. ============================================================================

Flat timing reports
===================

Generated files: each report is written by ``checks/flat_timing.tcl`` under
``make check-flat``, one mode and corner a run, from the final netlists and
SPEF that sign-off leaves for both levels. The reports here come from
tile-route-6 and slice-route-3's routed layout before any ECO (see
runs/slice-route-3.rst, section 6).

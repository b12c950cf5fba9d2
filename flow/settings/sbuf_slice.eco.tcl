# ============================================================================
# sbuf_slice.eco.tcl
# ECO-only settings of the slice: read by the ECO stage alone (flow/eco.tcl),
# so that a change here redoes the ECO and what follows it, not the stages
# before it. The ECO's other settings stand in the level's settings file.
# ============================================================================

# Layer assignment of the nets that the ECO routes again: resistance-aware
# for the 10% most critical. With assignment by congestion alone, the first
# ECO round of the fourth make signoff put the long nets from the read
# ports to the read command, on M4 after the main route (net5634: 93.2 um),
# on M2 and M3 (95.8 um of M2 guides), and its route took 20.6 ps of setup
# from the repair's +11.8 ps on those paths (runs/slice-route-7, section 3).
# The same round with this setting gave those nets M6 and M7 guides.
set eco_critical_nets      10

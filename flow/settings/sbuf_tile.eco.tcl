# ============================================================================
# sbuf_tile.eco.tcl
# ECO-only settings of the tile: read by the ECO stage alone (flow/eco.tcl),
# so that a change here redoes the ECO and what follows it, not the stages
# before it. The ECO's other settings stand in the level's settings file.
# ============================================================================

# None: the tile's ECO routes again with the router's assignment by
# congestion (no eco_critical_nets).

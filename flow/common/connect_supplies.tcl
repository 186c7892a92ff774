# ============================================================================
# connect_supplies.tcl : tie new cells' supply pins to the grid nets
# ============================================================================

# Buffers and resized cells added by placement and repair come without supply
# connections. The platform's global connection rules are applied again.
global_connect

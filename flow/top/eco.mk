# ============================================================================
# eco.mk : mctf_top ECO stage settings
# ============================================================================

# Repair on extracted parasitics, then routing in the loaded database
# (flow/top/eco_route.tcl). Setup repair ends 10 ps inside, because sign-off
# extracts anew.
export ECO_ROUTE_SCRIPT = $(PROJECT_ROOT)/flow/top/eco_route.tcl
export ECO_SETUP_MARGIN = 10

# Hold repair ends 8 ps inside. On rel6's routed top a round at 6 ps left
# the pclk scan hops at +4.7 ps at SS once its buffers were routed, and
# flat timing in the top must hold more than the sign-off at the top alone.
export ECO_HOLD_MARGIN = 8

# One round: a round routes every signal net again and took 58 minutes on
# eight threads beside another flow run (trial on rel6's routed top)
export ECO_ROUNDS         = 1
export ECO_BUDGET_MINUTES = 90

# ============================================================================
# sim.mk - simulator thread count
# ============================================================================

# Kept apart from tools.mk, whose content every layout stage's stamp holds.
# The simulator takes every core by default; four leave room for layout runs.
SIM := $(SIM) --threads 4

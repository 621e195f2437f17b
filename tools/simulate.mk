# ==========================================================================
# simulate.mk : how the project's own RTL checks call the simulator
# ==========================================================================

# Kept apart from tools.mk, which every layout stage's inputs name, so that
# a change here reruns only the checks that use it.

# RTL runs of the project's own checks (the SRAM duty and the invariant
# checkers), with the thread count pinned so that each run repeats exactly.
SIMULATE_PINNED = $(SIMULATE) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

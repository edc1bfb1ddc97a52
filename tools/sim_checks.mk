# ============================================================================
# sim_checks.mk : simulator commands of the scan and four-state checks
# ============================================================================

POPPY             ?= poppy
SIM_CHECK_THREADS ?= 3

# The scripts replace {top} with the bench and {files} with its file list.
# Paths and timing checks are off, so every cell switches without delay.
# poppy starts every register, latch and memory at X.
SIM_CHECK_COMMAND = $(POPPY) sim -nospecify --threads $(SIM_CHECK_THREADS) \
    --build-threads $(SIM_CHECK_THREADS) --top {top} -f {files}

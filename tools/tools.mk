# ============================================================================
# tools.mk : commands of the team's tools
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# $(call synth_command,DESIGN,OUT,SDC,RTL,BLACK_BOXES,VIEWS)
synth_command = $(GATESYN) tools/synth.tcl design $(1) out $(2) sdc $(3) \
    threads $(THREADS) files "$(4)" blackbox "$(5)" views "$(6)"

# ============================================================================
# Place and route
# ============================================================================

# $(call pnr_command,SCRIPT), run from the repository root
pnr_command = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) $(1)

# ============================================================================
# Equivalence
# ============================================================================

# $(call equiv_command,DESIGN,NETLIST,CLOCKS,BLACK_BOXES,RTL)
equiv_command = env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) \
    sh tools/equiv.sh $(1) $(2) "$(3)" "$(4)" -- $(5)

# ============================================================================
# Project checks
# ============================================================================

# The project's checks run their timing Tcl in the router, which takes the
# same commands as OpenSTA's sta and reads both levels flat in a fraction of
# its time
CHECK_STA ?= $(LAYPNR)

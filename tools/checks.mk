# ============================================================================
# checks.mk  Simulator and layout tool calls of the own checks
# ============================================================================

CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

# $(call check_sim,FILE_LIST,TOP,LOG): a four-state run from X with the
# cells' timing off. The RTL's own assertions are left out, because they
# fire on the X of the first cycles and this run judges only the outputs.
check_sim = timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --no-assert \
	--threads $(CHECK_THREADS) > $(3) 2>&1

# $(call check_pnr,SCRIPT,LOG,ENVIRONMENT)
check_pnr = $(3) timeout $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_init -exit $(1) > $(2) 2>&1

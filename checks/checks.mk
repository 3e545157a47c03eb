# ===========================================================================
# checks.mk : the project's own checks beside sign-off
# ===========================================================================
# The layout checks read the routed stage. CHECK_STAGE (a stage, or latest)
# and CHECK_PARASITICS=estimate let them run on an earlier one, and the logs
# say so.

CHECK_OUT        := $(BUILD)/checks
CHECK_STAGE      ?=
CHECK_PARASITICS ?=
CHECK_ENV         = CHECK_STAGE=$(CHECK_STAGE) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_OUT=$(CHECK_OUT)
CHECK_OPENROAD    = openroad -no_init -no_splash -exit -threads $(THREADS) checks/check.tcl
CHECK_STA         = sta -no_init -no_splash -exit -threads $(THREADS) checks/check.tcl
CHECK_LEVELS     := correlator_tile promontory
CHECK_CORNERS    := ss ff
CHECK_MODES      := func shift

# $(call check_log,COMMAND,NAME): COMMAND's output into build/checks/NAME.log,
# with its figures and verdict on the console
check_log = set -o pipefail; mkdir -p $(CHECK_OUT); \
  { echo "command: $(1)"; } > $(CHECK_OUT)/$(2).log; \
  $(1) 2>&1 | tee -a $(CHECK_OUT)/$(2).log | grep -E '^(FIGURE|MISS|NOTE|PASS|FAIL)'

CHECK_TARGETS := checks-utilization checks-channels checks-vt-mix checks-clock-tree \
                 checks-flat-timing checks-scan-shift checks-ir checks-assertions \
                 checks-assertion-mutants checks-status-flags checks-reset-overlap

.PHONY: checks $(CHECK_TARGETS)

# Every check runs, and the failures are listed at the end
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# ---------------------------------------------------------------------------
# Utilization, channels and Vt mix on the routed databases
# ---------------------------------------------------------------------------
checks-utilization:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(call check_log,env $(CHECK_ENV) CHECK_SCRIPT=checks/utilization.tcl CHECK_BLOCK=$$level $(CHECK_OPENROAD),utilization_$$level) || status=1; \
	done; exit $$status

checks-channels:
	@$(call check_log,env $(CHECK_ENV) CHECK_SCRIPT=checks/channels.tcl $(CHECK_OPENROAD),channels)

# The leakage recoveries must hold the mix as well
checks-vt-mix:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(call check_log,env $(CHECK_ENV) CHECK_SCRIPT=checks/vt_mix.tcl CHECK_BLOCK=$$level $(CHECK_OPENROAD),vt_mix_$$level) || status=1; \
	  $(call check_log,env $(CHECK_ENV) CHECK_STAGE=leakage CHECK_SCRIPT=checks/vt_mix.tcl CHECK_BLOCK=$$level $(CHECK_OPENROAD),vt_mix_$${level}_leakage) || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Clock insertion and skew of each level, at SS, TT and FF
# ---------------------------------------------------------------------------
CLOCK_TREE_CORNERS := ss tt ff

checks-clock-tree:
	@status=0; for corner in $(CLOCK_TREE_CORNERS); do \
	  for level in $(CHECK_LEVELS); do \
	    $(call check_log,env $(CHECK_ENV) CHECK_SCRIPT=checks/clock_tree.tcl CHECK_BLOCK=$$level CHECK_CORNER=$$corner $(CHECK_OPENROAD),clock_tree_$${level}_$$corner) || status=1; \
	  done; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Flat timing of the hierarchy, one session per corner and mode
# ---------------------------------------------------------------------------
# The delivered top and its leakage recovery, or the stage that CHECK_STAGE
# names. The first session of a stage writes the joined SPEF into
# CHECK_OUT/flat_timing_STAGE, and the others reuse it.
FLAT_STAGES := $(or $(CHECK_STAGE),final leakage)

checks-flat-timing:
	@status=0; for stage in $(FLAT_STAGES); do \
	  for corner in $(CHECK_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	      $(call check_log,env $(CHECK_ENV) CHECK_STAGE=$$stage PYTHON_EXE=$(PYTHON_EXE) CHECK_SCRIPT=checks/flat_timing.tcl CHECK_CORNER=$$corner CHECK_MODE=$$mode $(CHECK_STA),flat_timing_$${stage}_$${mode}_$$corner) || status=1; \
	    done; \
	  done; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Scan shift through every chain, the tile alone and then the top
# ---------------------------------------------------------------------------
checks-scan-shift:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(call check_log,$(PYTHON_EXE) checks/scan_shift.py $$level $(if $(CHECK_STAGE),--stage $(CHECK_STAGE)) --out $(CHECK_OUT)/scan_shift_$$level,scan_shift_$$level) || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Static drop of the top, each tile's power spread over the top's drops
# ---------------------------------------------------------------------------
checks-ir:
	@$(call check_log,env $(CHECK_ENV) PYTHON_EXE=$(PYTHON_EXE) CHECK_SCRIPT=checks/ir_tiles.tcl $(CHECK_OPENROAD),ir_tiles)

# ---------------------------------------------------------------------------
# Assertions bound into the RTL, on copies of it under build/checks
# ---------------------------------------------------------------------------
# Every bench run of both levels with the assertions silent, the mutants that
# no port shows each caught by its assertion, and the directed benches of the
# STATUS flags and of overlapping resets
ASSERTION_RUN = $(PYTHON_EXE) checks/assertions.py --out $(CHECK_OUT)/assertions --threads $(THREADS)

checks-assertions:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(call check_log,$(ASSERTION_RUN) $$level,assertions_$$level) || status=1; \
	done; exit $$status

checks-assertion-mutants:
	@$(call check_log,$(ASSERTION_RUN) mutants,assertion_mutants)

checks-status-flags:
	@$(call check_log,$(ASSERTION_RUN) flags,status_flags)

checks-reset-overlap:
	@$(call check_log,$(ASSERTION_RUN) resets,reset_overlap)

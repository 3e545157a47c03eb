# ===========================================================================
# Makefile : stage-by-stage build of the hardened levels
# ===========================================================================
# Each stage keeps a stamp of its inputs' contents beside its database and
# reruns only when that stamp changes, so a fresh checkout with new file
# dates reuses a kept build/.

THREADS    ?= 4
BUILD      ?= build
PYTHON_EXE ?= python3
SHELL      := /bin/bash

FLOW_LIB   := $(sort $(wildcard flow/lib/*.tcl))
OPENROAD   := openroad -no_init -exit -threads $(THREADS)
KIT        := $$FLOW_HOME/platforms/asap7
STAGES     := synth floorplan place cts groute route repair final

.PHONY: all ci FORCE
all:
FORCE:

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# $(call stamp,STAMP,FILES,SETUP,SECTIONS,TEXT): hashes of FILES, of the
# ruled SECTIONS of the block's SETUP file and of TEXT. A section's title
# stands between two rules, so a comment right after a rule is no title.
# The stamp is rewritten only when the hashes differ.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2 && \
	  awk -v keep='$4' '/^# -+$$/ && title != "" { section = title } { title = "" } \
	    previous ~ /^# -+$$/ && /^# [A-Z]/ { title = substr($$0, 3) } \
	    section ~ "^(" keep ")$$" { print } { previous = $$0 }' $3 | sha256sum && \
	  echo '$5'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

# Setup sections that each stage reads, its own and all before it
SECTIONS_synth     := Common|Synthesis
SECTIONS_floorplan := $(SECTIONS_synth)|Floorplan
SECTIONS_place     := $(SECTIONS_floorplan)|Placement
SECTIONS_cts       := $(SECTIONS_place)|Clock tree
SECTIONS_groute    := $(SECTIONS_cts)|Routing
SECTIONS_route     := $(SECTIONS_groute)
SECTIONS_repair    := $(SECTIONS_route)|Repair
SECTIONS_eco       := $(SECTIONS_repair)|Electrical ECO
SECTIONS_final     := $(SECTIONS_repair)|Finish
SECTIONS_leakage   := $(SECTIONS_final)|Leakage

YOSYS_VERSION    = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)

# ---------------------------------------------------------------------------
# Stages of one block
# ---------------------------------------------------------------------------
# $(call block_flow,BLOCK): targets BLOCK-STAGE for every stage, the views,
# GDS, picture and floorplan check, each writing under build/BLOCK/.
define block_flow
$(1)_OUT    := $(BUILD)/$(1)
$(1)_SETUP  := flow/$(1)/setup.tcl
$(1)_SDC    := constraints/$(1).func.sdc constraints/$(1).shift.sdc
$(1)_RTL     = $$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$$($(1)_DESIGN)"))["files"]))')
$(1)_ENV    := FLOW_BLOCK=$(1) FLOW_OUT=$$($(1)_OUT) FLOW_DIR=flow FLOW_SDC_DIR=constraints THREADS=$(THREADS)
$(1)_FILES  := $$($(1)_SDC) $(FLOW_LIB)

.PHONY: $(1) $(foreach stage,$(STAGES) views gds image check early,$(1)-$(stage))
$(1): $(1)-views $(1)-gds $(1)-image

# Synthesis
$$($(1)_OUT)/synth/inputs.sha: FORCE
	$$(call stamp,$$@,$$($(1)_DESIGN) $$($(1)_RTL) flow/synth.tcl flow/lib/kit.tcl flow/lib/constraints.tcl constraints/$(1).func.sdc,$$($(1)_SETUP),$(SECTIONS_synth),$$(YOSYS_VERSION))
$$($(1)_OUT)/synth/$(1).v: $$($(1)_OUT)/synth/inputs.sha
	rm -f $$@
	time $$($(1)_ENV) FLOW_RTL="$$($(1)_RTL)" yosys -q -c flow/synth.tcl -l $$(@D)/synth.log
$(1)-synth: $$($(1)_OUT)/synth/$(1).v

# Floorplan, placement, clock tree and routing, one database each
$$(eval $$(call openroad_stage,$(1),floorplan,synth/$(1).v,flow/floorplan.tcl flow/$(1)/floorplan.tcl,))
$$(eval $$(call openroad_stage,$(1),place,floorplan/$(1).odb,flow/place.tcl,))
$$(eval $$(call openroad_stage,$(1),cts,place/$(1).odb,flow/cts.tcl flow/$(1)/clock.tcl,))

# Global route with its repairs, then, for a block that names a script in
# BLOCK_GROUTE_SHIFT, a second session of the stage that repairs the shift
# mode's hold on the same database
$$($(1)_OUT)/groute/inputs.sha: $$($(1)_OUT)/cts/$(1).odb FORCE
	$$(call stamp,$$@,$$($(1)_OUT)/cts/$(1).odb flow/route.tcl $$($(1)_GROUTE_SHIFT) $$($(1)_FILES),$$($(1)_SETUP),$(SECTIONS_groute),$$(OPENROAD_VERSION) FLOW_ROUTE=global)
$$($(1)_OUT)/groute/$(1).odb: $$($(1)_OUT)/groute/inputs.sha
	rm -f $$@
	time $$($(1)_ENV) FLOW_ROUTE=global $(OPENROAD) flow/route.tcl > $$(@D)/groute.log 2>&1 || { tail -20 $$(@D)/groute.log; exit 1; }
	$$(if $$($(1)_GROUTE_SHIFT),time $$($(1)_ENV) $(OPENROAD) $$($(1)_GROUTE_SHIFT) > $$(@D)/shift.log 2>&1 || { tail -20 $$(@D)/shift.log; rm -f $$@; exit 1; })
$(1)-groute: $$($(1)_OUT)/groute/$(1).odb

$$(eval $$(call openroad_stage,$(1),route,groute/$(1).odb,flow/route.tcl,FLOW_ROUTE=detailed))

# Repair of the routed design: the routed database's parasitics, then one
# round a mode, the shift round routing the changes of both. Each session
# is a target of its own, so that a stopped stage restarts at the session
# that did not finish (the top's shift round alone routes for hours).
$$($(1)_OUT)/repair/inputs.sha: $$($(1)_OUT)/route/$(1).odb FORCE
	$$(call stamp,$$@,$$< flow/repair.tcl $$($(1)_FILES),$$($(1)_SETUP),$(SECTIONS_repair),$$(OPENROAD_VERSION))
$$($(1)_OUT)/repair/route.spef: $$($(1)_OUT)/repair/inputs.sha
	rm -f $$@ $$(@D)/func/$(1).odb $$(@D)/$(1).odb
	time $$($(1)_ENV) $(OPENROAD) flow/repair.tcl > $$(@D)/parasitics.log 2>&1 || { tail -20 $$(@D)/parasitics.log; exit 1; }
$$($(1)_OUT)/repair/func/$(1).odb: $$($(1)_OUT)/repair/route.spef
	rm -f $$@ $$($(1)_OUT)/repair/$(1).odb
	time $$($(1)_ENV) FLOW_MODE=func $(OPENROAD) flow/repair.tcl > $$($(1)_OUT)/repair/func.log 2>&1 || { tail -20 $$($(1)_OUT)/repair/func.log; exit 1; }
$$($(1)_OUT)/repair/$(1).odb: $$($(1)_OUT)/repair/func/$(1).odb
	rm -f $$@
	time $$($(1)_ENV) FLOW_MODE=shift $(OPENROAD) flow/repair.tcl > $$(@D)/shift.log 2>&1 || { tail -20 $$(@D)/shift.log; exit 1; }
$(1)-repair: $$($(1)_OUT)/repair/$(1).odb

# Electrical fixes by flavour swaps on the repaired database, for a block
# that sets BLOCK_ECO, and for a block that names a script in
# BLOCK_ROUTE_ECO, fixes by added cells and a route of the nets that they
# change; the finish reads the last of these databases.
$(if $($(1)_ECO),$$(eval $$(call eco_stage,$(1))))
$(if $($(1)_ROUTE_ECO),$$(eval $$(call route_eco_stage,$(1))))
$$(eval $$(call openroad_stage,$(1),final,$(call finish_input,$(1))/$(1).odb,flow/finish.tcl,$(if $(filter-out repair,$(call finish_input,$(1))),FLOW_FINISH_INPUT=$(call finish_input,$(1)))))

# Timing views, one corner a session, and the GDS
$(1)-views: $$(foreach corner,ss tt ff,$$($(1)_OUT)/views/$(1)_$$(corner).lib)
$$(eval $$(call view_rules,$(1),final,views))
$(1)-gds: $$($(1)_OUT)/final/$(1).gds
$$(eval $$(call gds_rule,$(1),final,$(1)_MACRO_GDS))

# Pictures of the placed and routed layout
# The stamps come from a pattern rule, so make would delete them as
# intermediate files and redraw the pictures every time.
$(1)-image: $$($(1)_OUT)/place/$(1).png $$($(1)_OUT)/final/$(1).png
.PRECIOUS: $$($(1)_OUT)/%/image.sha
$$($(1)_OUT)/%/image.sha: $$($(1)_OUT)/%/$(1).odb FORCE
	$$(call stamp,$$@,$$< flow/image.tcl,$$($(1)_SETUP),$(SECTIONS_final),)
$$($(1)_OUT)/%/$(1).png: $$($(1)_OUT)/%/image.sha
	QT_QPA_PLATFORM=offscreen $$($(1)_ENV) FLOW_STAGE=$$* $(OPENROAD) flow/image.tcl > $$(@D)/image.log 2>&1

# Floorplan and scan targets, and sign-off's early checks, on the placed design
$(1)-check: $$($(1)_OUT)/place/$(1).odb
	$$($(1)_ENV) FLOW_CHECK=$$< $(OPENROAD) flow/check_floorplan.tcl
$(1)-early: $$($(1)_OUT)/place/$(1).odb
	signoff run signoff/$(1).toml --early $$<

clean-$(1):
	rm -rf $$($(1)_OUT)
endef

# $(call view_rules,BLOCK,STAGE,FOLDER,FILES,ENV): timing views of a
# stage's database and parasitics in FOLDER, one corner a session, with the
# extra inputs named by the variable FILES
define view_rules
$$($(1)_OUT)/$(3)/inputs.sha: $$($(1)_OUT)/$(2)/$(1).odb FORCE
	$$(call stamp,$$@,$$< $$($(1)_OUT)/$(2)/$(1).spef flow/views.tcl $$($(1)_FILES) $$($(4)),$$($(1)_SETUP),$(SECTIONS_$(2)),$$(OPENROAD_VERSION))
$$($(1)_OUT)/$(3)/$(1)_%.lib: $$($(1)_OUT)/$(3)/inputs.sha
	$$($(1)_ENV) $(5) FLOW_VIEW_STAGE=$(2) FLOW_VIEW_DIR=$$(@D) FLOW_CORNER=$$* $(OPENROAD) flow/views.tcl > $$(@D)/views_$$*.log 2>&1 || { tail -20 $$(@D)/views_$$*.log; exit 1; }
endef

# $(call gds_rule,BLOCK,STAGE,MACRO_GDS): GDS of a stage's DEF with the
# kit's cells as instances, and the block's macros from the layouts that
# the variable MACRO_GDS names, or left empty where they have none
define gds_rule
$$($(1)_OUT)/$(2)/gds.sha: $$($(1)_OUT)/$(2)/$(1).odb FORCE
	$$(call stamp,$$@,$$($(1)_OUT)/$(2)/$(1).def flow/gds.py $$($(3)),/dev/null,,$$($(1)_BLACKBOXES))
$$($(1)_OUT)/$(2)/$(1).gds: $$($(1)_OUT)/$(2)/gds.sha
	klayout -zz -rd tech=$$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$$(KIT)/lef/asap7_tech_1x_201209.lef $$(foreach vt,R L SL,$$(KIT)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef)" \
	  -rd gds="$$(foreach vt,R L SL,$$(KIT)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $$($(3))" \
	  -rd blackboxes="$$($(1)_BLACKBOXES)" \
	  -rd design=$$($(1)_OUT)/$(2)/$(1).def -rd top=$(1) -rd out=$$@ \
	  -r flow/gds.py > $$(@D)/gds.log 2>&1 || { tail $$(@D)/gds.log; rm -f $$@; exit 1; }
endef

# $(call leakage_flow,BLOCK): threshold-voltage swaps on the final
# database, one mode a session, then the finish of the swapped database,
# its leakage record at TT, its views and its GDS, under build/BLOCK/leakage.
# A block with macros reads their recovered views, BLOCK_LEAKAGE_FILES, and
# their recovered layouts, BLOCK_LEAKAGE_MACRO_GDS.
define leakage_flow
.PHONY: $(1)-leakage
$(1)-leakage: $$($(1)_OUT)/leakage/leakage_tt.rpt $$($(1)_OUT)/leakage/$(1).gds \
              $$(foreach corner,ss tt ff,$$($(1)_OUT)/leakage/views/$(1)_$$(corner).lib)

$$($(1)_OUT)/leakage/inputs.sha: $$($(1)_OUT)/final/$(1).odb $$($(1)_LEAKAGE_FILES) FORCE
	$$(call stamp,$$@,$$< $$($(1)_OUT)/final/$(1).spef flow/leakage.tcl flow/view_pins.tcl flow/finish.tcl $$($(1)_FILES) $$($(1)_LEAKAGE_FILES),$$($(1)_SETUP),$(SECTIONS_leakage),$$(OPENROAD_VERSION))
$$($(1)_OUT)/leakage/$(1).odb: $$($(1)_OUT)/leakage/inputs.sha
	rm -f $$@
	time $$($(1)_ENV) FLOW_LEAKAGE=1 FLOW_MODE=func $(OPENROAD) flow/leakage.tcl > $$(@D)/func.log 2>&1 || { tail -20 $$(@D)/func.log; exit 1; }
	time $$($(1)_ENV) FLOW_LEAKAGE=1 FLOW_MODE=shift $(OPENROAD) flow/leakage.tcl > $$(@D)/shift.log 2>&1 || { tail -20 $$(@D)/shift.log; exit 1; }
	time $$($(1)_ENV) FLOW_LEAKAGE=1 FLOW_FINISH_INPUT=leakage/shift FLOW_FINISH_STAGE=leakage $(OPENROAD) flow/finish.tcl > $$(@D)/finish.log 2>&1 || { tail -20 $$(@D)/finish.log; exit 1; }
$$($(1)_OUT)/leakage/leakage_tt.rpt: $$($(1)_OUT)/leakage/$(1).odb
	$$($(1)_ENV) FLOW_LEAKAGE=1 $(OPENROAD) flow/leakage.tcl > $$(@D)/record.log 2>&1 || { tail -20 $$(@D)/record.log; exit 1; }

$$(eval $$(call view_rules,$(1),leakage,leakage/views,$(1)_LEAKAGE_FILES,FLOW_LEAKAGE=1))
$$(eval $$(call gds_rule,$(1),leakage,$(1)_LEAKAGE_MACRO_GDS))
endef

# $(call eco_stage,BLOCK): the electrical ECO, one session a mode
define eco_stage
.PHONY: $(1)-eco
$$($(1)_OUT)/eco/inputs.sha: $$($(1)_OUT)/repair/$(1).odb FORCE
	$$(call stamp,$$@,$$< $$($(1)_OUT)/repair/shift/$(1).spef flow/eco.tcl flow/view_pins.tcl $$($(1)_FILES),$$($(1)_SETUP),$(SECTIONS_eco),$$(OPENROAD_VERSION))
$$($(1)_OUT)/eco/$(1).odb: $$($(1)_OUT)/eco/inputs.sha
	rm -f $$@
	time $$($(1)_ENV) FLOW_MODE=func $(OPENROAD) flow/eco.tcl > $$(@D)/func.log 2>&1 || { tail -20 $$(@D)/func.log; exit 1; }
	time $$($(1)_ENV) FLOW_MODE=shift $(OPENROAD) flow/eco.tcl > $$(@D)/shift.log 2>&1 || { tail -20 $$(@D)/shift.log; exit 1; }
$(1)-eco: $$($(1)_OUT)/eco/$(1).odb
endef

# $(call route_eco_stage,BLOCK): the block's script BLOCK_ROUTE_ECO on the
# electrical ECO's database, one session
define route_eco_stage
.PHONY: $(1)-route_eco
$$($(1)_OUT)/route_eco/inputs.sha: $$($(1)_OUT)/eco/$(1).odb FORCE
	$$(call stamp,$$@,$$< $$($(1)_OUT)/repair/shift/$(1).spef $$($(1)_ROUTE_ECO) $$($(1)_FILES),$$($(1)_SETUP),$(SECTIONS_eco),$$(OPENROAD_VERSION))
$$($(1)_OUT)/route_eco/$(1).odb: $$($(1)_OUT)/route_eco/inputs.sha
	rm -f $$@
	time $$($(1)_ENV) $(OPENROAD) $$($(1)_ROUTE_ECO) > $$(@D)/route_eco.log 2>&1 || { tail -20 $$(@D)/route_eco.log; exit 1; }
$(1)-route_eco: $$($(1)_OUT)/route_eco/$(1).odb
endef

# $(call finish_input,BLOCK): the stage whose database the finish reads
finish_input = $(if $($(1)_ROUTE_ECO),route_eco,$(if $($(1)_ECO),eco,repair))

# $(call openroad_stage,BLOCK,STAGE,INPUT,SCRIPT,ENV)
define openroad_stage
$$($(1)_OUT)/$(2)/inputs.sha: $$($(1)_OUT)/$(3) FORCE
	$$(call stamp,$$@,$$($(1)_OUT)/$(3) $(4) $$($(1)_FILES),$$($(1)_SETUP),$(SECTIONS_$(2)),$$(OPENROAD_VERSION) $(5))
$$($(1)_OUT)/$(2)/$(1).odb: $$($(1)_OUT)/$(2)/inputs.sha
	rm -f $$@
	time $$($(1)_ENV) $(5) $(OPENROAD) $(firstword $(4)) > $$(@D)/$(2).log 2>&1 || { tail -20 $$(@D)/$(2).log; exit 1; }
$(1)-$(2): $$($(1)_OUT)/$(2)/$(1).odb
endef

# ---------------------------------------------------------------------------
# Blocks
# ---------------------------------------------------------------------------
include flow/correlator_tile/block.mk
include flow/promontory/block.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The model's tests, the four-state reset check, the benches with their
# mutants and coverage at both levels, the tile through global placement with its
# floorplan check and early sign-off, and the top's early sign-off on its
# synthesized netlist. The parts run side by side.
BENCH_THREADS ?= 3
.PHONY: ci-parts ci-model ci-xcheck ci-bench-correlator_tile ci-bench-promontory ci-early-promontory
ci:
	$(MAKE) -j 4 ci-parts THREADS=$(THREADS)
ci-parts: ci-model ci-xcheck ci-bench-correlator_tile ci-bench-promontory \
          correlator_tile-check correlator_tile-early ci-early-promontory

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-xcheck:
	bash tests/xcheck/run.sh

ci-bench-correlator_tile:
	signoff run signoff/correlator_tile.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench_correlator_tile -j $(BENCH_THREADS)

ci-bench-promontory:
	signoff run signoff/promontory.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench_promontory -j $(BENCH_THREADS)

ci-early-promontory: $(BUILD)/promontory/synth/promontory.v
	signoff run signoff/promontory.toml --early $<

# ---------------------------------------------------------------------------
# Own checks and sign-off
# ---------------------------------------------------------------------------
include checks/checks.mk

# Every level to GDS and its hand-off views, and each level's leakage
# recovery, then each level's floorplan and scan check on its placed
# database, the sign-off command on each configuration and the project's
# own checks. Each part runs whatever the others give, and the target
# fails if any of them failed.
.PHONY: signoff
signoff: correlator_tile correlator_tile-leakage promontory promontory-leakage
	@failed=""; \
	for level in correlator_tile promontory; do \
	  $(MAKE) --no-print-directory $$level-check THREADS=$(THREADS) || failed="$$failed $$level-check"; \
	done; \
	for level in correlator_tile correlator_tile.leakage promontory promontory.leakage; do \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level -j $(THREADS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory checks THREADS=$(THREADS) || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi

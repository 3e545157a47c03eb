# ===========================================================================
# block.mk : top-level stages and checks
# ===========================================================================

promontory_DESIGN ?= design.json
# The shift mode's hold repair in a second session of the global route
promontory_GROUTE_SHIFT := flow/promontory/route_shift.tcl
# Slew and capacitance misses that the repair's detailed route leaves are
# fixed by flavour swaps on the routed database (flow/eco.tcl)
promontory_ECO := 1
# Hold, slew and chain-end misses that the ECO's swaps cannot mend are
# fixed by added cells and a route of the changed nets
promontory_ROUTE_ECO := flow/promontory/route_eco.tcl
$(eval $(call block_flow,promontory))

# The tile is a hard macro of the top: its abstract and timing views are
# inputs of every stage from the floorplan on.
TILE_VIEWS := $(BUILD)/correlator_tile/final/correlator_tile.lef \
              $(BUILD)/correlator_tile/views/correlator_tile_ss.lib \
              $(BUILD)/correlator_tile/views/correlator_tile_ff.lib
promontory_FILES += $(TILE_VIEWS) flow/promontory/pins.tcl flow/promontory/scan.tcl
$(BUILD)/promontory/floorplan/inputs.sha: $(TILE_VIEWS)
$(BUILD)/correlator_tile/final/correlator_tile.lef: $(BUILD)/correlator_tile/final/correlator_tile.odb

# The SRAMs have no layout in the kit and stay black boxes in the GDS
promontory_MACRO_GDS  := $(BUILD)/correlator_tile/final/correlator_tile.gds
promontory_BLACKBOXES := fakeram_256x128
$(BUILD)/promontory/final/gds.sha: $(BUILD)/correlator_tile/final/correlator_tile.gds

all: promontory

# The sign-off configuration's power feed points, written from the
# floorplan's M9 straps; the table is pasted into signoff/promontory.common.toml
.PHONY: promontory-bumps
promontory-bumps: $(BUILD)/promontory/floorplan/power_sources.toml
$(BUILD)/promontory/floorplan/power_sources.toml: $(BUILD)/promontory/floorplan/promontory.odb flow/promontory/bumps.tcl
	$(promontory_ENV) FLOW_STAGE=floorplan $(OPENROAD) flow/promontory/bumps.tcl > $(@D)/bumps.log 2>&1 || { tail -20 $(@D)/bumps.log; exit 1; }

# The top's leakage recovery, on the tile's recovered views and layout
promontory_LEAKAGE_FILES     := $(BUILD)/correlator_tile/leakage/correlator_tile.lef \
                                $(foreach corner,ss tt ff,$(BUILD)/correlator_tile/leakage/views/correlator_tile_$(corner).lib)
promontory_LEAKAGE_MACRO_GDS := $(BUILD)/correlator_tile/leakage/correlator_tile.gds
$(BUILD)/promontory/leakage/gds.sha: $(promontory_LEAKAGE_MACRO_GDS)
$(BUILD)/correlator_tile/leakage/correlator_tile.lef: $(BUILD)/correlator_tile/leakage/correlator_tile.odb
$(eval $(call leakage_flow,promontory))

include tools/tools.mk

BUILD ?= build
TILE_DESIGN ?= designs/mxu_tile.json
TOP_DESIGN ?= design.json
export PLATFORM_DIR

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL = $(call design_files,$(TILE_DESIGN))
TOP_RTL = $(call design_files,$(TOP_DESIGN))
TILE = $(BUILD)/mxu_tile
TOP = $(BUILD)/mxu
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

.PHONY: test tile-synth tile-place tile-views tile-equiv top-synth top-place check-floorplan test-check-floorplan
tile-synth: $(TILE)/synth.v
tile-place: $(TILE)/5_place.odb
tile-views: $(TILE)/mxu_tile.lef
tile-equiv: $(TILE)/equivalence.pass
top-synth: $(TOP)/synth.v
top-place: $(TOP)/5_place.odb
check-floorplan: $(TILE)/floorplan.pass $(TOP)/floorplan.pass
test-check-floorplan: $(TILE)/floorplan_north_pin.fail $(TOP)/floorplan_upright_south_tile.fail

# the landing checks
test:
	tests/run.sh

# tile
$(TILE)/%: export DESIGN_NAME = mxu_tile
$(TILE)/%: export RESULTS_DIR = $(TILE)
$(TILE)/%: export REPORTS_DIR = $(TILE)/reports
$(TILE)/%: export SDC_FILE = constraints/mxu_tile.sdc
$(TILE)/%: export NETLIST = $(TILE)/synth.v
$(TILE)/%: export CORE_UTILIZATION = 58
$(TILE)/%: export CORE_ASPECT_RATIO = 2.0
$(TILE)/%: export PLACE_DENSITY = 0.65
$(TILE)/%: export MIN_ROUTING_LAYER = M2
$(TILE)/%: export MAX_ROUTING_LAYER = M6
$(TILE)/%: export SCAN_CHAINS = core_clk 4
$(TILE)/%: export ADDITIONAL_LEFS =
$(TILE)/%: export ADDITIONAL_LIBS =

$(TILE)/synth.v: $(TILE_RTL) constraints/mxu_tile.sdc tools/synth.tcl
	mkdir -p $(TILE)/reports
	$(call synthesize,mxu_tile,$(TILE_RTL),constraints/mxu_tile.sdc)

$(TILE)/1_floorplan.odb: $(TILE)/synth.v flow/mxu_tile.floorplan.tcl flow/read_libraries.tcl
	$(call layout_step,flow/mxu_tile.floorplan.tcl)

$(TILE)/2_pdn.odb: $(TILE)/1_floorplan.odb flow/mxu_tile.pdn.tcl
	$(call layout_step,flow/mxu_tile.pdn.tcl)

$(TILE)/3_scan.odb: $(TILE)/2_pdn.odb flow/scan_swap.tcl
	$(call layout_step,flow/scan_swap.tcl)

$(TILE)/4_global_place.odb: $(TILE)/3_scan.odb flow/global_place.tcl flow/scan_chains.tcl
	$(call layout_step,flow/global_place.tcl,timed)

$(TILE)/5_place.odb: $(TILE)/4_global_place.odb flow/detail_place.tcl
	$(call layout_step,flow/detail_place.tcl,timed placement power_grid)

# views of the placed tile, each corner in a session of its own, without the port drivers
$(TILE)/mxu_tile.lef: $(TILE)/5_place.odb flow/views.tcl
	for corner in SS TT FF; do CORNER=$$corner SDC_PORT_DRIVERS=0 $(call layout_step,flow/views.tcl); done

$(TILE)/equivalence.pass: $(TILE)/5_place.odb
	$(call equivalence,mxu_tile,$(TILE_RTL),$(TILE)/5_place.v)

# top, with the tile as a hard macro by its views
$(TOP)/%: export DESIGN_NAME = mxu
$(TOP)/%: export RESULTS_DIR = $(TOP)
$(TOP)/%: export REPORTS_DIR = $(TOP)/reports
$(TOP)/%: export SDC_FILE = constraints/mxu.sdc
$(TOP)/%: export NETLIST = $(TOP)/synth.v
$(TOP)/%: export PLACE_DENSITY = 0.60
$(TOP)/%: export MIN_ROUTING_LAYER = M2
$(TOP)/%: export MAX_ROUTING_LAYER = M7
$(TOP)/%: export SCAN_CHAINS = core_clk 8 fab_clk 2
$(TOP)/%: export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE)/mxu_tile.lef
$(TOP)/%: export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE)/mxu_tile.SS.lib

$(TOP)/synth.v: $(TOP_RTL) constraints/mxu.sdc tools/synth.tcl $(TILE)/mxu_tile.lef
	mkdir -p $(TOP)/reports
	$(call synthesize,mxu,$(TOP_RTL),constraints/mxu.sdc,$(SRAM_LIBS) $(TILE)/mxu_tile.SS.lib,mxu_tile)

$(TOP)/1_floorplan.odb: $(TOP)/synth.v flow/mxu.floorplan.tcl flow/read_libraries.tcl
	$(call layout_step,flow/mxu.floorplan.tcl)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/mxu.pdn.tcl
	$(call layout_step,flow/mxu.pdn.tcl)

$(TOP)/3_scan.odb: $(TOP)/2_pdn.odb flow/scan_swap.tcl
	$(call layout_step,flow/scan_swap.tcl)

$(TOP)/4_global_place.odb: $(TOP)/3_scan.odb flow/global_place.tcl flow/scan_chains.tcl
	$(call layout_step,flow/global_place.tcl,timed)

$(TOP)/5_place.odb: $(TOP)/4_global_place.odb flow/detail_place.tcl
	$(call layout_step,flow/detail_place.tcl,timed placement power_grid)

# floorplan and scan targets of each placed level
%/floorplan.pass: %/5_place.odb flow/check_floorplan.tcl
	DEF=$*/5_place.def openroad -no_init -exit flow/check_floorplan.tcl > $*/floorplan.log 2>&1 \
		|| { grep -E '^(FAIL|floorplan)' $*/floorplan.log; exit 1; }
	grep '^floorplan' $*/floorplan.log
	touch $@

# each deliberately bad input must fail the check, on the item that it breaks
expect_failure = DEF=$*/5_place.def BAD_DEF=$*/$(1).def openroad -no_init -exit tests/cases/$(1).tcl > $*/$(1).log 2>&1 \
	&& ! DEF=$*/$(1).def openroad -no_init -exit flow/check_floorplan.tcl > $*/$(1).check.log 2>&1 \
	&& grep -q -F 'FAIL  $(2)' $*/$(1).check.log && echo 'fails as it must: $(2)' && touch $@

%/floorplan_north_pin.fail: %/5_place.odb flow/check_floorplan.tcl tests/cases/floorplan_north_pin.tcl
	$(call expect_failure,floorplan_north_pin,signal pins on their planned edges)

%/floorplan_upright_south_tile.fail: %/5_place.odb flow/check_floorplan.tcl tests/cases/floorplan_upright_south_tile.tcl
	$(call expect_failure,floorplan_upright_south_tile,tiles 0 to 3 upright)

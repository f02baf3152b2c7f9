include tools/tools.mk

BUILD ?= build
TILE_DESIGN ?= designs/mxu_tile.json
TOP_DESIGN ?= design.json
export PLATFORM_DIR

# a copy of each source in the build folder, written only when its content changes, so that a new
# checkout of unchanged files redoes no step; an unchanged source takes the copy's date, and the check
# runs under make -n too, so that -n shows only what a real call would redo
SOURCE = $(BUILD)/source
$(SOURCE)/%: %
	+@mkdir -p $(@D)
	+@cmp -s $< $@ && touch -r $@ $< || cp $< $@

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
TILE_RTL = $(call design_files,$(TILE_DESIGN))
TOP_RTL = $(call design_files,$(TOP_DESIGN))
# the levels of the 1.2 GHz grade, each in a folder of its level's name
TILE = $(BUILD)/mxu_tile_1200
TOP = $(BUILD)/mxu_wide_1200
ECO = $(BUILD)/mxu_eco
METAL = $(BUILD)/mxu_metal
SRAMS = fakeram7_256x256 fakeram_256x64 fakeram7_256x32
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_VIEWS = $(foreach sram,$(SRAMS),$(BUILD)/sram/$(sram))
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the routed layout with the cells' and blocks' own layouts; the kit ships the SRAMs as views alone
merge_gds = klayout -zz -r flow/merge_gds.py -rd def=$(1) -rd lefs="$(CELL_LEFS) $(2)" -rd gds="$(CELL_GDS)" -rd blocks="$(3)" \
	-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='^fakeram' -rd out=$@ > $(basename $@).gds.log 2>&1 \
	|| { tail -20 $(basename $@).gds.log; exit 1; }

.PHONY: test signoff tile-synth tile-place tile-cts tile-route tile-final tile-gds tile-views tile-equiv \
	top-synth top-place top-cts top-route top-final top-gds flat-timing test-flat-timing check-floorplan test-check-floorplan
tile-synth: $(TILE)/synth.v
tile-place: $(TILE)/5_place.odb
tile-cts: $(TILE)/6_2_repair.odb
tile-route: $(TILE)/8_detail_route.odb
tile-final: $(TILE)/final.odb $(TILE)/final.gds $(TILE)/mxu_tile.lef
tile-gds: $(TILE)/final.gds
tile-views: $(TILE)/mxu_tile.lef
tile-equiv: $(TILE)/equivalence.pass
top-synth: $(TOP)/synth.v
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_2_repair.odb
top-route: $(TOP)/8_detail_route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds
top-gds: $(TOP)/final.gds
flat-timing: $(TOP)/flat_timing.SS.pass $(TOP)/flat_timing.FF.pass
test-flat-timing: $(TOP)/flat_timing_stall_cut.fail $(TOP)/flat_timing_broadcast_late.fail $(TOP)/flat_timing_skew_spread.fail \
	$(TOP)/flat_timing_weight_slow_read.fail $(TOP)/flat_timing_sram_hold.fail $(TOP)/flat_timing_spread_target.fail \
	$(TOP)/flat_timing_weight_tile_cut.fail
check-floorplan: $(TILE)/floorplan.pass $(TOP)/floorplan.pass $(TOP)/floorplan_final.pass
test-check-floorplan: $(TILE)/floorplan_north_pin.fail $(TILE)/floorplan_slvt_share.fail $(TOP)/floorplan_upright_south_tile.fail \
	$(TOP)/floorplan_wide_channel.fail $(TOP)/floorplan_macro_power.fail $(TILE)/floorplan_low_utilization.fail \
	$(TILE)/floorplan_square_tile.fail $(TILE)/floorplan_grid_on_m7.fail $(TILE)/floorplan_routing_layer.fail \
	$(TILE)/floorplan_wide_tile.fail $(TOP)/floorplan_turned_weight_sram.fail

# the landing checks
test:
	tests/run.sh

# the wide-memory derivative of release 1.3.2 at 1.2 GHz: the tile of release 1.3.1 and the top rebuilt from their
# sources to the final layout, the top on the tile's own views, with the release 1.1 top whose abstract the top
# keeps; the project's own checks and their bad inputs; then both levels judged, the tile first, since the top's
# sign-off reads the tile's views and power, and the tile's power broken down from its run; last, the flow's
# final slacks against sign-off's
signoff:
	rm -rf $(TILE) $(TOP) $(BUILD)/sram $(SCAN) $(BUILD)/ratios $(BUILD)/power $(BUILD)/proofs
	$(MAKE) tile-final tile-equiv check-clock-gates top-final release-1.1
	$(MAKE) check-insertion $(TILE)/clock_gates_final.pass flat-timing check-floorplan check-grid xcheck scan-shift \
		check-tile-views check-pin-edges crossing-ratios crossing-ratios-final status-latency proofs test-check-insertion \
		test-check-clock-gates test-flat-timing test-check-floorplan test-check-grid test-scan-shift test-handoff \
		test-scan-reorder test-crossing-ratios test-status-latency test-proofs test-check-tile-views test-check-pin-edges
	tile=0; top=0; \
	signoff run signoff/mxu_tile_1200.toml -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/mxu_tile_1200 || tile=$$?; \
	$(MAKE) power-breakdown test-power-breakdown tile-toggles test-tile-toggles || tile=$$?; \
	signoff run signoff/mxu_wide_1200.toml -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/mxu_wide_1200 || top=$$?; \
	$(MAKE) check-flow-slack test-check-flow-slack || top=$$?; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

# release 1.1 built from its commit in a worktree under the build folder: the start of the top's frozen
# abstract, which releases 1.2 and 1.3 kept, and the pins that the top's floorplan takes; its tile is
# release 1.0's, unchanged up to 1.3, whose pins the grade's tile takes
RELEASE_1_1 = $(BUILD)/release-1.1
RELEASE_1_1_COMMIT = 937af92e577ed15fd7bebae20791fcdaa7835d71
.PHONY: release-1.1
release-1.1: $(RELEASE_1_1)/mxu_inject/final.def

define release_1_1_make
	git worktree prune
	test -d $(RELEASE_1_1)/src || git worktree add --detach $(RELEASE_1_1)/src $(RELEASE_1_1_COMMIT)
	test "$$(git -C $(RELEASE_1_1)/src rev-parse HEAD)" = $(RELEASE_1_1_COMMIT) && git -C $(RELEASE_1_1)/src diff --quiet HEAD
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(RELEASE_1_1)/src BUILD=$(abspath $(RELEASE_1_1)) THREADS=$(THREADS) $(1)
endef

$(RELEASE_1_1)/mxu_inject/final.def:
	$(call release_1_1_make,eco-final)

$(RELEASE_1_1)/mxu_tile/final.def:
	$(call release_1_1_make,tile-final)

# the workload at the first tile's ports, by which synthesis and the tile's placement and repairs price
# power: the bench of release 1.3.1 at 1.2 GHz on the sources (test=workload, seed 2, at 833.33 ps), 2 us
# from 2 us on; the bench is taken from that release's commit, so that a later change of the bench moves
# no cell of the tile
POWER_BENCH_COMMIT = 0e1811fbd503670e58204eb3c8f1b1d5fa6993be
POWER_BENCH = $(BUILD)/power/bench
POWER_BENCH_FILES = $(addprefix $(POWER_BENCH)/,model/mxu_model_pkg.sv tb/mxu_tb_pkg.sv tb/mxu_tb_ahb.sv tb/mxu_tb_core.sv \
	tb/mxu_tb_link.sv tb/mxu_tb.sv)
$(POWER_BENCH)/%:
	mkdir -p $(@D)
	git show $(POWER_BENCH_COMMIT):$* > $@.part
	mv $@.part $@

WORKLOAD_SOURCES = $(TOP_RTL) $(wildcard model/sram/*.sv) tests/scan/clock_gate_cell.sv

# the tile's power test runs on the sources of release 1.3.1 at 1.2 GHz, taken from its commit (that of release
# 1.3.2, whose change lay in a patch), so that a later change of the top's sources moves no cell of the tile
POWER_SOURCES_COMMIT = 615366b9fb30d73be6ca06bf10a47403d0730baf
POWER_SOURCES = $(BUILD)/power/sources
POWER_SOURCE_FILES = $(addprefix $(POWER_SOURCES)/,$(shell git show $(POWER_SOURCES_COMMIT):design.json \
	| python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') \
	model/sram/fakeram_256x128.sv model/sram/fakeram_256x64.sv model/sram/fakeram7_256x32.sv tests/scan/clock_gate_cell.sv)
$(POWER_SOURCES)/%:
	mkdir -p $(@D)
	git show $(POWER_SOURCES_COMMIT):$* > $@.part
	mv $@.part $@

POWER_TEST = $(BUILD)/power/tile_ports.vcd
$(POWER_TEST): $(POWER_SOURCE_FILES) $(SOURCE)/tests/power/tile_ports_dump.sv $(POWER_BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(POWER_SOURCE_FILES) $(POWER_BENCH_FILES) tests/power/tile_ports_dump.sv > $(@D)/tile_ports.f
	$(call simulate_dump,mxu_tb,$(@D)/tile_ports.f,tile_ports_dump,+test=workload +seed=2 +period_ns=0.83333 +dump_file=$@)
	grep -q 'BENCH PASS' $(basename $@).log

# the first tile's register groups through the workload's passes (the bench's window, 950 to 7,967.5 ns):
# the cycles in which each group's clock runs and those in which its word changes
.PHONY: register-activity
register-activity: $(BUILD)/power/register_activity.txt
$(BUILD)/power/register_activity.txt: $(addprefix $(SOURCE)/,$(WORKLOAD_SOURCES) tests/power/tile_register_activity.sv) \
		$(POWER_BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(WORKLOAD_SOURCES) $(POWER_BENCH_FILES) tests/power/tile_register_activity.sv > $(@D)/register_activity.f
	$(call simulate_dump,mxu_tb,$(@D)/register_activity.f,tile_register_activity,+test=workload +seed=2 +period_ns=0.83333 \
		+activity_file=$@ +from_ns=950 +to_ns=7967.5)
	grep -q 'BENCH PASS' $(basename $@).log
	cat $@

# tile
$(TILE)/%: export DESIGN_NAME = mxu_tile
$(TILE)/%: export RESULTS_DIR = $(TILE)
$(TILE)/%: export REPORTS_DIR = $(TILE)/reports
$(TILE)/%: export SDC_FILE = constraints/mxu_tile.sdc
$(TILE)/%: export NETLIST = $(TILE)/synth.v
# the outline of the 1.125 GHz grade as a fixed input (45.79 x 89.64 um), so that the top keeps its
# floorplan; it was sized at 58% utilization and 1:2 from release 1.0's synthesis
$(TILE)/%: export CORE_UTILIZATION =
$(TILE)/%: export CORE_ASPECT_RATIO =
$(TILE)/%: export DIE_AREA = 0 0 45.792 89.64
$(TILE)/%: export CORE_AREA = 1.08 1.08 44.712 88.56
$(TILE)/%: export PLACE_DENSITY = 0.65
$(TILE)/%: export MIN_ROUTING_LAYER = M2
$(TILE)/%: export MAX_ROUTING_LAYER = M6
$(TILE)/%: export SCAN_CHAINS = core_clk 4
$(TILE)/%: export ADDITIONAL_LEFS =
$(TILE)/%: export ADDITIONAL_LIBS =
$(TILE)/%: export MACRO_VIEWS =
$(TILE)/%: export BLOCK_VIEWS =
# the tree aims at 50 ps of clock-pin slew at the slow corner, under the 60 ps limit at the typical one
$(TILE)/%: export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(TILE)/%: export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
$(TILE)/%: export CTS_MAX_SLEW = 50
$(TILE)/%: export CTS_MAX_SKEW = 20
# hold inside a tile reads a few ps worse in flat timing than alone
# the tile has no SRAMs and is timed alone, so it sets none of the top's clock-chain values, which
# it would otherwise inherit when a top target reaches it
$(TILE)/%: export SRAM_CLOCK_LEAD =
$(TILE)/%: export SRAM_CLOCK_STEP =
$(TILE)/%: export SRAM_CLOCK_EXTRA =
$(TILE)/%: export CLOCK_SPREAD_LIMIT =
$(TILE)/%: export SRAM_CLOCK_MARGIN =
$(TILE)/%: export SETUP_MARGIN = 10
$(TILE)/%: export HOLD_MARGIN = 10
$(TILE)/%: export ROUTING_ADJUSTMENT = 0.25
$(TILE)/%: export SIGNAL_WIRE_LAYERS =
$(TILE)/%: export GDS_LEFS =
$(TILE)/%: export GDS_BLOCKS =
$(TILE)/%: export PLACE_KEEP_REPAIRS =
$(TILE)/%: export HOLD_MISSED_ONLY =
$(TILE)/%: export SPARE_CELLS =
$(TILE)/%: export SPARE_CENTRES =
$(TILE)/%: export RECOVER_SETUP_MARGIN =
$(TILE)/%: export RECOVER_SLEW_LIMIT =
# the pins of the released tile, whose order the grade keeps
$(TILE)/%: export PIN_PLACEMENT_DEF = $(RELEASE_1_1)/mxu_tile/final.def
$(TILE)/settings: LEVEL_SETTINGS = PIN_PLACEMENT_DEF SYNTH_DERATE SYNTH_POWER CLOCK_LEAF_CELLS CLOCK_BALANCE_PULL \
	CLOCK_BALANCE_SLEW RECOVER_MARGIN CLOCK_TRIM_TOLERANCE CLOCK_TRIM_ROOT_TOLERANCE CLOCK_TRIM_FIRST_CELLS CLOCK_TRIM_ROOT_CELLS \
	CLOCK_TRIM_CELLS
$(TILE)/%: export ROUTED_HOLD_MARGIN =
# synthesis prices power at the workload's activity beside period and area, with a late derate of 6%:
# the grade's released tile met every path group by 33.6 ps or more at sign-off where synthesis aimed at
# 3 ps under a 10% derate (make path-groups, run 49), and the revision's target is 15 ps
$(TILE)/%: export SYNTH_DERATE = 1.06
$(TILE)/%: export SYNTH_POWER = 1
$(TILE)/%: export SYNTH_ACTIVITY = $(POWER_TEST)
$(TILE)/%: export SYNTH_ACTIVITY_SCOPE = mxu_tb/dut/u_tile_0
# placement and repairs price the same workload's power, glitches included, and give slack beyond their
# aim for power and area
$(TILE)/%: export POWER_TEST_VCD = $(POWER_TEST)
$(TILE)/%: export POWER_TEST_SCOPE = mxu_tb/dut/u_tile_0
# the tree's leaf buffers sized for their load and its balance, from the tree's own cells, the smaller
# buffers and the delay cells
$(TILE)/%: export CLOCK_LEAF_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
$(TILE)/%: export CLOCK_BALANCE_PULL = 4
# the routed tree's balance may slow its edges to 60 ps at SS, about 42 ps at TT against sign-off's 60 ps
$(TILE)/%: export CLOCK_BALANCE_SLEW = 60
# threshold recovery after global routing keeps this much setup slack on the routes' estimate, which
# sign-off's extraction has read 10 to 15 ps better
$(TILE)/%: export RECOVER_MARGIN = 20

$(TILE)/7_recover.odb: $(TILE)/7_global_route.odb $(SOURCE)/flow/recover_power.tcl $(SOURCE)/flow/repair_settings.tcl
	CORNERS="SS FF" $(call layout_step,flow/recover_power.tcl,placement setup hold limits)

$(TILE)/8_detail_route.odb: $(TILE)/7_recover.odb $(SOURCE)/flow/detail_route.tcl
	CORNERS="SS FF" ROUTE_INPUT=7_recover $(call layout_step,flow/detail_route.tcl,routed route_violations)

# the routed tree's mean insertion delay brought back to the released tile's, to which the top is balanced,
# and the tree balanced again on its extraction, then hold repaired; measured as the reference was, without
# the port drivers
$(TILE)/%: export CLOCK_LATENCY_REFERENCE = runs/tile_insertion_run49.txt
$(TILE)/%: export CLOCK_TRIM_TOLERANCE = 2.5
$(TILE)/%: export CLOCK_TRIM_ROOT_TOLERANCE = 4
# the mean is brought back by the root's loads first, all to one cell, which keeps the root's answer to the
# slew at the clock pin, then by the root, then by one buffer ahead of it
$(TILE)/%: export CLOCK_TRIM_FIRST_CELLS = BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
$(TILE)/%: export CLOCK_TRIM_ROOT_CELLS = BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL \
	BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_R \
	BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R \
	BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_L \
	BUFx24_ASAP7_75t_R BUFx24_ASAP7_75t_SL
$(TILE)/%: export CLOCK_TRIM_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R \
	BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
	HB4xp67_ASAP7_75t_R

$(TILE)/10_trim.odb: $(TILE)/10_fill.odb $(SOURCE)/flow/clock_trim.tcl $(SOURCE)/flow/repair_settings.tcl $(SOURCE)/runs/tile_insertion_run49.txt
	CORNERS="SS FF" SDC_PORT_DRIVERS=0 $(call layout_step,flow/clock_trim.tcl,placement routed route_violations)

$(TILE)/final.odb: $(TILE)/10_trim.odb $(SOURCE)/flow/final.tcl
	CORNERS="SS FF" FINAL_INPUT=10_trim $(call layout_step,flow/final.tcl,placement routed route_violations setup hold limits)

$(TILE)/synth.v: $(addprefix $(SOURCE)/,$(TILE_RTL)) $(SOURCE)/constraints/mxu_tile.sdc $(SOURCE)/tools/synth.tcl $(POWER_TEST)
	mkdir -p $(TILE)/reports
	$(call synthesize,mxu_tile,$(TILE_RTL),constraints/mxu_tile.sdc)

$(TILE)/1_floorplan.odb: $(TILE)/synth.v $(TILE)/settings $(POWER_TEST) $(SOURCE)/flow/mxu_tile.floorplan.tcl $(SOURCE)/flow/read_libraries.tcl \
		$(SOURCE)/flow/released_pins.tcl $(RELEASE_1_1)/mxu_tile/final.def
	$(call layout_step,flow/mxu_tile.floorplan.tcl)

$(TILE)/2_pdn.odb: $(TILE)/1_floorplan.odb $(SOURCE)/flow/mxu_tile.pdn.tcl
	$(call layout_step,flow/mxu_tile.pdn.tcl)

$(TILE)/3_scan.odb: $(TILE)/2_pdn.odb $(SOURCE)/flow/scan_swap.tcl
	$(call layout_step,flow/scan_swap.tcl)

$(TILE)/4_global_place.odb: $(TILE)/3_scan.odb $(SOURCE)/flow/global_place.tcl $(SOURCE)/flow/scan_chains.tcl $(SOURCE)/flow/wire_rc.tcl
	$(call layout_step,flow/global_place.tcl,timed)

$(TILE)/5_place.odb: $(TILE)/4_global_place.odb $(SOURCE)/flow/detail_place.tcl $(SOURCE)/flow/wire_rc.tcl
	$(call layout_step,flow/detail_place.tcl,timed placement power_grid)

# the tile's worst setup slack at the slow corner by the logic in front of each endpoint, on sign-off's
# extraction of the routed tile
.PHONY: path-groups
path-groups: $(TILE)/path_groups.txt

$(TILE)/path_groups.txt: $(TILE)/final_signoff.pass $(SOURCE)/flow/path_groups.tcl
	CORNER=SS NETLIST=$(TILE)/final.v SPEF=$(TILE)/final_signoff/parasitics/SS.spef OUT=$@ \
		$(call layout_script,flow/path_groups.tcl) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	cat $@

# views of the routed tile, each corner in a session of its own, without the port drivers
$(TILE)/mxu_tile.lef: $(TILE)/final.odb $(SOURCE)/flow/views.tcl
	for corner in SS TT FF; do CORNER=$$corner SDC_PORT_DRIVERS=0 $(call layout_step,flow/views.tcl); done

# synthesis infers no clock gates: every gate cell of the tile's netlist is the one inside an instance of
# the design's own gate, whose test enable is the scan enable, and a netlist with a gate of another name fails
clock_gate_check = awk '$$1 ~ /^ICG/ { gates++; if ($$2 !~ /[.]u_icg$$/) { print "clock gate check fails: " $$2 " is no instance of the design'"'"'s gate"; bad++ } } \
	END { if (!gates) { print "clock gate check fails: no clock gates"; exit 1 } if (bad) exit 1; print "clock gate check: " gates " gates, each inside the design'"'"'s gate" }' $(1)
.PHONY: check-clock-gates test-check-clock-gates
check-clock-gates: $(TILE)/clock_gates.pass
test-check-clock-gates: $(TILE)/clock_gates_inferred.fail

$(TILE)/clock_gates.pass: $(TILE)/synth.v
	$(call clock_gate_check,$<)
	touch $@

# and layout copies none
$(TILE)/clock_gates_final.pass: $(TILE)/final.odb
	$(call clock_gate_check,$(TILE)/final.v)
	touch $@

$(TILE)/clock_gates_inferred.fail: $(TILE)/synth.v
	awk '!done && $$1 ~ /^ICG/ { $$2 = "clockgate$$_1"; done = 1 } { print }' $< > $(basename $@).v
	! $(call clock_gate_check,$(basename $@).v) > $(basename $@).log
	grep -x 'clock gate check fails: clockgate[$$]_1 is no instance of the design.s gate' $(basename $@).log
	echo 'fails as it must: a clock gate that synthesis put in'
	touch $@

$(TILE)/equivalence.pass: $(TILE)/5_place.odb
	$(call equivalence,mxu_tile,$(TILE_RTL),$(TILE)/5_place.v)

# the SRAMs' one typical view under a library name for each corner, since a session of several
# corners reads each library once
$(BUILD)/sram/%.lib: $(SRAM_LIBS)
	mkdir -p $(@D)
	sed '1s/^library(\(.*\))/library(\1_$(subst .,,$(suffix $*)))/' $(PLATFORM_DIR)/lib/NLDM/$(basename $*).lib > $@

# top, with the tile as a hard macro by its views
$(TOP)/%: export DESIGN_NAME = mxu
$(TOP)/%: export SYNTH_DERATE =
$(TOP)/%: export SYNTH_POWER =
$(TOP)/%: export SYNTH_ACTIVITY =
$(TOP)/%: export POWER_TEST_VCD =
$(TOP)/%: export CLOCK_LEAF_CELLS =
$(TOP)/%: export CLOCK_BALANCE_PULL =
$(TOP)/%: export CLOCK_BALANCE_SLEW =
$(TOP)/%: export RESULTS_DIR = $(TOP)
$(TOP)/%: export REPORTS_DIR = $(TOP)/reports
$(TOP)/%: export SDC_FILE = constraints/mxu.sdc
$(TOP)/%: export NETLIST = $(TOP)/synth.v
$(TOP)/%: export CORE_UTILIZATION =
$(TOP)/%: export CORE_ASPECT_RATIO =
$(TOP)/%: export DIE_AREA =
$(TOP)/%: export CORE_AREA =
$(TOP)/%: export PLACE_DENSITY = 0.60
$(TOP)/%: export MIN_ROUTING_LAYER = M2
$(TOP)/%: export MAX_ROUTING_LAYER = M7
$(TOP)/%: export SCAN_CHAINS = core_clk 8 fab_clk 2
# every stage reads the tile that this checkout builds, whose views sign-off names for mxu_tile
$(TOP)/%: export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE)/mxu_tile.lef
$(TOP)/%: export ADDITIONAL_LIBS =
$(TOP)/%: export MACRO_VIEWS = $(SRAM_VIEWS)
$(TOP)/%: export BLOCK_VIEWS = $(TILE)/mxu_tile
$(TOP)/%: export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(TOP)/%: export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
$(TOP)/%: export CTS_MAX_SLEW = 50
$(TOP)/%: export CTS_MAX_SKEW = 20
# each SRAM's clock pin 40 ps at SS ahead of the median of its launching registers, on a chain of
# buffers 35 um apart with up to two more, from the plan's clocking section
TOP_SRAM_CLOCK_LEAD ?= 40
$(TOP)/%: export SRAM_CLOCK_LEAD = $(TOP_SRAM_CLOCK_LEAD)
$(TOP)/%: export SRAM_CLOCK_STEP = 35
$(TOP)/%: export SRAM_CLOCK_EXTRA = 2
# never earlier than the latest register less the specification's 100 ps spread and 20 ps for routing
$(TOP)/%: export CLOCK_SPREAD_LIMIT = 100
$(TOP)/%: export SRAM_CLOCK_MARGIN = 20
# repair aims at 25 ps at SS: the load port's 400 ps budget leaves its entry registers about 47 ps at
# best, so a higher aim would only add buffers
TOP_SETUP_MARGIN ?= 25
$(TOP)/%: export SETUP_MARGIN = $(TOP_SETUP_MARGIN)
$(TOP)/%: export HOLD_MARGIN = 12
$(TOP)/%: export ROUTING_ADJUSTMENT = 0.25
# signal wires estimated as the M6 and M7 that the long buses of the band, the spine and the link take
$(TOP)/%: export SIGNAL_WIRE_LAYERS = M6 M7
$(TOP)/%: export GDS_LEFS = $(SRAM_LEFS) $(TILE)/mxu_tile.lef
$(TOP)/%: export GDS_BLOCKS = $(TILE)/final.gds
# the top's own settings, which the tile does not have, so that the tile's settings stay as released
$(TOP)/settings: LEVEL_SETTINGS = PLACE_KEEP_REPAIRS HOLD_MISSED_ONLY SPARE_CELLS SPARE_CENTRES PIN_PLACEMENT_DEF ROUTED_HOLD_MARGIN \
	READ_REGISTER_STRIP RECOVER_SETUP_MARGIN RECOVER_SLEW_LIMIT
# hold margin of the routed layout, on sign-off's own extraction
$(TOP)/%: export ROUTED_HOLD_MARGIN = 4
# the pins of release 1.1, whose abstract the top keeps
$(TOP)/%: export PIN_PLACEMENT_DEF = $(RELEASE_1_1)/mxu_inject/final.def
# placement keeps only the buffering of its later timing pass, made on a spread placement
$(TOP)/%: export PLACE_KEEP_REPAIRS = 0.2
# hold repair pads only the ends under its margin, which allows for what routing takes
$(TOP)/%: export HOLD_MISSED_ONLY = 1
# the weight SRAMs' read registers are left to the placer (0), or held in a strip of this width (um) beside the
# read outputs
READ_REGISTER_STRIP ?= 0
$(TOP)/%: export READ_REGISTER_STRIP := $(READ_REGISTER_STRIP)
# spare cells for metal-only changes, each cluster at the centre (um) that the derivative's first layout found
# as the median of its module's cells, so that a changed global placement moves none of them
$(TOP)/%: export SPARE_CELLS = 1
$(TOP)/%: export SPARE_CENTRES = checker {116.0 105.1} host {60.5 306.6} seq {65.7 276.3} out {105.1 126.8}

# the tile's view that synthesis reads is listed with its checksum beside the netlist
$(TOP)/synth.v: $(addprefix $(SOURCE)/,$(TOP_RTL)) $(SOURCE)/constraints/mxu.sdc $(SOURCE)/tools/synth.tcl $(TILE)/mxu_tile.lef
	mkdir -p $(TOP)/reports
	$(call synthesize,mxu,$(TOP_RTL),constraints/mxu.sdc,$(SRAM_LIBS) $(TILE)/mxu_tile.SS.lib,mxu_tile)
	sha256sum $(TILE)/mxu_tile.SS.lib > $(TOP)/synth.views.txt

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(TOP)/settings $(SOURCE)/flow/mxu.floorplan.tcl $(SOURCE)/flow/read_libraries.tcl \
		$(SOURCE)/flow/released_pins.tcl \
		$(RELEASE_1_1)/mxu_inject/final.def \
		$(foreach view,$(SRAM_VIEWS),$(view).SS.lib $(view).TT.lib $(view).FF.lib)
	$(call layout_step,flow/mxu.floorplan.tcl)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(SOURCE)/flow/mxu.pdn.tcl
	$(call layout_step,flow/mxu.pdn.tcl)

$(TOP)/3_scan.odb: $(TOP)/2_pdn.odb $(SOURCE)/flow/scan_swap.tcl
	$(call layout_step,flow/scan_swap.tcl)

$(TOP)/4_global_place.odb: $(TOP)/3_scan.odb $(SOURCE)/flow/global_place.tcl $(SOURCE)/flow/scan_chains.tcl $(SOURCE)/flow/wire_rc.tcl $(SOURCE)/flow/spare_cells.tcl
	$(call layout_step,flow/global_place.tcl,timed)

$(TOP)/5_place.odb: $(TOP)/4_global_place.odb $(SOURCE)/flow/detail_place.tcl $(SOURCE)/flow/wire_rc.tcl
	$(call layout_step,flow/detail_place.tcl,timed placement power_grid)

# after global routing, repair buffers come out where the paths through them keep the setup aim at SS and the
# hold margin at FF without them, judged on the routes' estimate after each removal; a removal that misses
# either, or slows an edge past the recovery's slew limit, is put back
RECOVER_SETUP_MARGIN ?= 40
$(TOP)/%: export RECOVER_SETUP_MARGIN := $(RECOVER_SETUP_MARGIN)
# 320 ps is the cells' own limit; repair keeps 20% of it in hand, and the routed wires take more
$(TOP)/%: export RECOVER_SLEW_LIMIT = 200

$(TOP)/7_recover.odb: $(TOP)/7_global_route.odb $(SOURCE)/flow/recover_buffers.tcl $(SOURCE)/flow/repair_settings.tcl
	CORNERS="SS FF" $(call layout_step,flow/recover_buffers.tcl,placement setup hold limits)

$(TOP)/8_detail_route.odb: $(TOP)/7_recover.odb $(SOURCE)/flow/detail_route.tcl
	CORNERS="SS FF" ROUTE_INPUT=7_recover $(call layout_step,flow/detail_route.tcl,routed route_violations)

# at the top, the routed layout is read once more as sign-off reads it: its own extraction of the routed
# metal, with the scan inputs timed; the ends still under the hold margin get delay cells, placed with
# every routed cell held, and only the nets that they split are routed again
# hold is judged after those delay cells, in the final step, since an end can lose more than the hold
# margin between the routes' estimate and the routed wires (19.2 ps at a weight bus scan input)
$(TOP)/10_routed.odb: $(TOP)/10_fill.odb $(SOURCE)/flow/final.tcl
	CORNERS="SS FF" FINAL_OUTPUT=10_routed $(call layout_step,flow/final.tcl,placement routed route_violations setup limits)

# sign-off's extraction of the routed top, with the tile's views that its configuration names
$(TOP)/routed_signoff/parasitics/FF.spef: $(TOP)/10_routed.odb $(TILE)/mxu_tile.lef
	signoff run signoff/mxu_wide_1200.toml -D build=$(BUILD) -D stage=10_routed --only parasitics --out $(TOP)/routed_signoff \
		> $(TOP)/routed_signoff.log 2>&1 || { tail -5 $(TOP)/routed_signoff.log; exit 1; }

$(TOP)/11_hold.odb: $(TOP)/10_routed.odb $(TOP)/routed_signoff/parasitics/FF.spef $(SOURCE)/flow/hold_eco.tcl \
		$(SOURCE)/flow/repair_settings.tcl
	CORNERS="SS FF" SIGNOFF_PARASITICS=$(TOP)/routed_signoff/parasitics $(call layout_step,flow/hold_eco.tcl,placement routed route_violations)

$(TOP)/final.odb: $(TOP)/11_hold.odb $(SOURCE)/flow/final.tcl
	CORNERS="SS FF" FINAL_INPUT=11_hold $(call layout_step,flow/final.tcl,placement routed route_violations setup hold limits)

# each repair stage's own slack of every endpoint (setup at SS, hold at FF) against the slack that
# sign-off's timing run found, endpoint by endpoint; placement runs at the slow corner alone, as its step does
OFFSET_STAGES = 5_place 6_2_repair 7_global_route 7_recover 10_routed
SIGNOFF_TIMING = $(BUILD)/signoff/mxu_wide_1200/timing/func
.PHONY: setup-offsets
setup-offsets: $(TOP)/offsets/offsets.rst

$(TOP)/offsets/%.setup.txt: $(TOP)/%.odb $(SOURCE)/flow/setup_offsets.tcl $(SOURCE)/flow/read_libraries.tcl $(SOURCE)/flow/wire_rc.tcl
	mkdir -p $(@D)
	CORNERS="$(if $(filter 5_place,$*),SS,SS FF)" OFFSET_STAGE=$* OFFSET_DATABASE=$< OFFSET_DIR=$(@D) \
		$(call layout_script,flow/setup_offsets.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(TOP)/offsets/offsets.rst: $(foreach stage,$(OFFSET_STAGES),$(TOP)/offsets/$(stage).setup.txt) $(SOURCE)/flow/setup_offsets.py \
		$(SIGNOFF_TIMING)/SS/sta.tsv $(SIGNOFF_TIMING)/FF/sta.tsv
	python3 flow/setup_offsets.py --run $(notdir $(TOP)) $(@D) $(BUILD)/signoff/mxu_wide_1200 --out $(@D) \
		--stages 5_place,6_2_repair,7_global_route,7_recover,10_routed --hold-stages 7_global_route,7_recover,10_routed

# every step's database is kept
.SECONDARY:

# the settings of a level's layout, rewritten only when one changes, so that a new setting redoes that
# level's layout from the floorplan
LAYOUT_SETTINGS = THREADS CORE_UTILIZATION CORE_ASPECT_RATIO DIE_AREA CORE_AREA PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	SCAN_CHAINS CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SLEW CTS_MAX_SKEW SRAM_CLOCK_LEAD SRAM_CLOCK_STEP \
	SRAM_CLOCK_EXTRA CLOCK_SPREAD_LIMIT SRAM_CLOCK_MARGIN SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT \
	SIGNAL_WIRE_LAYERS
.PHONY: FORCE
%/settings: FORCE
	+@mkdir -p $(@D)
	+@printf '%s\n' $(foreach setting,$(LAYOUT_SETTINGS) $(LEVEL_SETTINGS),"$(setting)=$($(setting))") | cmp -s - $@ \
		|| printf '%s\n' $(foreach setting,$(LAYOUT_SETTINGS) $(LEVEL_SETTINGS),"$(setting)=$($(setting))") > $@

# clock tree, repair, routing and the final layout of each level
# several corners in one session where cells are repaired or routed by slack, the slow and the fast
%/6_1_clock_tree.odb: %/5_place.odb $(SOURCE)/flow/clock_tree.tcl $(SOURCE)/flow/wire_rc.tcl $(SOURCE)/flow/scan_reorder.tcl
	$(call layout_step,flow/clock_tree.tcl,placement)

%/6_2_repair.odb: %/6_1_clock_tree.odb $(SOURCE)/flow/repair_timing.tcl $(SOURCE)/flow/repair_settings.tcl
	CORNERS="SS FF" $(call layout_step,flow/repair_timing.tcl,placement hold limits)

%/7_global_route.odb: %/6_2_repair.odb $(SOURCE)/flow/global_route.tcl $(SOURCE)/flow/repair_settings.tcl
	CORNERS="SS FF" $(call layout_step,flow/global_route.tcl,placement setup hold limits)

%/8_detail_route.odb: %/7_global_route.odb $(SOURCE)/flow/detail_route.tcl
	CORNERS="SS FF" $(call layout_step,flow/detail_route.tcl,routed route_violations)

%/9_antennas.odb: %/8_detail_route.odb $(SOURCE)/flow/antennas.tcl
	$(call layout_step,flow/antennas.tcl,antennas)

%/10_fill.odb: %/9_antennas.odb $(SOURCE)/flow/fill.tcl
	$(call layout_step,flow/fill.tcl,placement)

%/final.odb: %/10_fill.odb $(SOURCE)/flow/final.tcl
	CORNERS="SS FF" $(call layout_step,flow/final.tcl,placement routed route_violations setup hold limits)

%/final.gds: %/final.odb $(SOURCE)/flow/merge_gds.py
	$(call merge_gds,$*/final.def,$(GDS_LEFS),$(GDS_BLOCKS))

$(TOP)/final.gds: $(TILE)/final.gds

# sign-off's own extraction of each level's final layout, which the flat timing reads
%/final_signoff.pass: %/final.odb
	signoff run signoff/$(notdir $*).toml -D build=$(BUILD) --only parasitics --out $*/final_signoff \
		> $*/final_signoff.log 2>&1 || { tail -5 $*/final_signoff.log; exit 1; }
	touch $@
$(TOP)/final_signoff.pass: $(TILE)/mxu_tile.lef

# flat timing of both levels at the slow and the fast corner, the tiles by their routed netlists, on
# sign-off's extraction of each; the spread across the hierarchy is held to the specification's 100 ps,
# which is also the grade's target
# the report beside the log is the one handed off
SPREAD_TARGET = 100
flat_timing_run = CORNER=$(1) BLOCK_VIEWS= NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final_signoff/parasitics/$(1).spef \
	TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/final_signoff/parasitics/$(1).spef SKEW_LIMIT=$(CLOCK_SPREAD_LIMIT) \
	SPREAD_TARGET=$(2) FLAT_TIMING_REPORT=$(basename $@).rpt
$(TOP)/flat_timing.%.pass: $(TOP)/final.odb $(TILE)/final.odb $(TOP)/final_signoff.pass $(TILE)/final_signoff.pass \
		$(SOURCE)/flow/flat_timing.tcl
	$(call flat_timing_run,$*,$(SPREAD_TARGET)) $(call layout_step,flow/flat_timing.tcl)
	grep '^section\|^flat timing' $(basename $@).log
	touch $@

# each bad set of constraints must fail the flat timing on the section that it breaks, and on no other
$(TOP)/flat_timing_%.fail: $(TOP)/final.odb $(TILE)/final.odb $(TOP)/final_signoff.pass $(TILE)/final_signoff.pass \
		$(SOURCE)/flow/flat_timing.tcl $(SOURCE)/tests/cases/flat_timing_%.sdc
	! $(call flat_timing_run,SS,$(SPREAD_TARGET)) SDC_FILE=tests/cases/flat_timing_$*.sdc $(call layout_run,flow/flat_timing.tcl)
	grep -q 'flat timing at SS fails: $(FLAT_TIMING_FAILURE_$*)$$' $(basename $@).log
	echo 'fails as it must: $(FLAT_TIMING_FAILURE_$*)'
	touch $@

# a spread target under the layout's spread must fail the flat timing on the spread alone
$(TOP)/flat_timing_spread_target.fail: $(TOP)/final.odb $(TILE)/final.odb $(TOP)/final_signoff.pass $(TILE)/final_signoff.pass \
		$(SOURCE)/flow/flat_timing.tcl
	! $(call flat_timing_run,SS,40) $(call layout_run,flow/flat_timing.tcl)
	grep -q 'flat timing at SS fails: skew: core_clk spread [0-9.]* ps over the target of 40 ps$$' $(basename $@).log
	echo 'fails as it must: skew: core_clk spread over the target of 40 ps'
	touch $@

FLAT_TIMING_FAILURE_stall_cut = stall setup: no path; stall hold: no path
FLAT_TIMING_FAILURE_broadcast_late = broadcast setup: slack -[0-9.]* ps
FLAT_TIMING_FAILURE_skew_spread = skew: core_clk spread [0-9.]* ps over 100 ps
FLAT_TIMING_FAILURE_weight_slow_read = weight setup: slack -[0-9.]* ps
FLAT_TIMING_FAILURE_sram_hold = sram hold: slack -[0-9.]* ps
FLAT_TIMING_FAILURE_weight_tile_cut = weight: u_wbuf_0.u_macro feeds 3 tiles, not 4; weight: u_tile_5 takes weights from 0 SRAMs

# floorplan and scan targets of each placed level
%/floorplan.pass: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl
	DEF=$*/5_place.def openroad -no_init -exit flow/check_floorplan.tcl > $*/floorplan.log 2>&1 \
		|| { grep -E '^(FAIL|floorplan)' $*/floorplan.log; exit 1; }
	grep '^floorplan' $*/floorplan.log
	touch $@

# the top's final layout, after the hold repair on the routed layout
$(TOP)/floorplan_final.pass: $(TOP)/final.odb $(SOURCE)/flow/check_floorplan.tcl
	DEF=$(TOP)/final.def openroad -no_init -exit flow/check_floorplan.tcl > $(TOP)/floorplan_final.log 2>&1 \
		|| { grep -E '^(FAIL|floorplan)' $(TOP)/floorplan_final.log; exit 1; }
	grep '^floorplan' $(TOP)/floorplan_final.log
	touch $@

# each deliberately bad input must fail the check, on the item that it breaks and on no other
expect_failure = DEF=$*/5_place.def BAD_DEF=$*/$(1).def openroad -no_init -exit tests/cases/$(1).tcl > $*/$(1).log 2>&1 \
	&& ! DEF=$*/$(1).def openroad -no_init -exit flow/check_floorplan.tcl > $*/$(1).check.log 2>&1 \
	&& grep -q -F 'FAIL  $(2)' $*/$(1).check.log && grep -q -x 'floorplan check: 1 failed' $*/$(1).check.log \
	&& echo 'fails as it must: $(2)' && touch $@

%/floorplan_north_pin.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_north_pin.tcl
	$(call expect_failure,floorplan_north_pin,signal pins on their planned edges)

%/floorplan_slvt_share.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_slvt_share.tcl
	$(call expect_failure,floorplan_slvt_share,SLVT cells)

%/floorplan_low_utilization.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_low_utilization.tcl
	$(call expect_failure,floorplan_low_utilization,placed utilization)

%/floorplan_square_tile.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_square_tile.tcl
	$(call expect_failure,floorplan_square_tile,core)

%/floorplan_wide_tile.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_wide_tile.tcl
	$(call expect_failure,floorplan_wide_tile,die)

%/floorplan_grid_on_m7.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_grid_on_m7.tcl
	$(call expect_failure,floorplan_grid_on_m7,grid on M1)

%/floorplan_wide_channel.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_wide_channel.tcl
	$(call expect_failure,floorplan_wide_channel,channels between tile columns at most 10 um)

# a configuration that gives the wide weight SRAMs no power must fail the check
%/floorplan_macro_power.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/macro_power_missing.toml
	DEF=$*/5_place.def POWER_CONFIGS="tests/cases/macro_power_missing.toml signoff/mxu_wide_1200.toml" \
		openroad -no_init -exit flow/check_floorplan.tcl > $*/floorplan_macro_power.log 2>&1 \
		&& exit 1; grep -q -x -F 'FAIL  every placed macro has a power for the drop analysis: fakeram7_256x256 missing' \
		$*/floorplan_macro_power.log && grep -q -x 'floorplan check: 1 failed' $*/floorplan_macro_power.log \
		&& echo 'fails as it must: every placed macro has a power' && touch $@

# a tile setting that lets signals route on M7 must fail the check
%/floorplan_routing_layer.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl
	DEF=$*/5_place.def MAX_ROUTING_LAYER=M7 openroad -no_init -exit flow/check_floorplan.tcl > $*/floorplan_routing_layer.log 2>&1 \
		&& exit 1; grep -q -F 'FAIL  signal routing ends on M6' $*/floorplan_routing_layer.log \
		&& grep -q -x 'floorplan check: 1 failed' $*/floorplan_routing_layer.log \
		&& echo 'fails as it must: signal routing ends on M6' && touch $@

%/floorplan_upright_south_tile.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_upright_south_tile.tcl
	$(call expect_failure,floorplan_upright_south_tile,tiles 0 to 3 upright)

%/floorplan_turned_weight_sram.fail: %/5_place.odb $(SOURCE)/flow/check_floorplan.tcl $(SOURCE)/tests/cases/floorplan_turned_weight_sram.tcl
	$(call expect_failure,floorplan_turned_weight_sram,weight SRAMs over their tile column pairs)

# the supply pins and the power grid of each level against the released layout that make builds from release
# 1.1's commit (its tile is release 1.0's): the tile keeps its whole grid; the top keeps its supply pins and M7
# to M9 everywhere, and M1 to M6 below the SRAM band and the gap under it, whose grid follows the macros and is
# judged by sign-off's grid check and drop; the gap begins at the top of the north tile row (129.6 + 89.64 um)
# the grid generator trims each strap at its last via, and ten M7 straps end 1.076 um lower or higher at the die's
# north edge where the weight SRAMs left or came, so the upper end of an M7 strap in the band is left free
GRID_COMPARE = python3 flow/grid_compare.py
GRID_BAND_BOTTOM = 219.24
top_grid_compare = $(GRID_COMPARE) --start $(1) --final $(2) --layers M7 M8 M9 --trimmed-ends M7 \
	--below-band M1 M2 M3 M4 M5 M6 --band-bottom $(GRID_BAND_BOTTOM) > $(3) 2>&1
.PHONY: check-grid test-check-grid
check-grid: $(TILE)/grid.pass $(TOP)/grid.pass
test-check-grid: $(TOP)/grid_moved_strap.fail $(TOP)/grid_moved_lower_strap.fail $(TOP)/grid_moved_band_m8.fail \
	$(TOP)/grid_moved_band_m7.fail

$(TILE)/grid.pass: $(TILE)/final.odb $(RELEASE_1_1)/mxu_tile/final.def $(SOURCE)/flow/grid_compare.py
	$(GRID_COMPARE) --start $(RELEASE_1_1)/mxu_tile/final.def --final $(TILE)/final.def --layers M1 M2 M3 M4 M5 M6 \
		> $(basename $@).log 2>&1 || { cat $(basename $@).log; exit 1; }
	cat $(basename $@).log
	touch $@

$(TOP)/grid.pass: $(TOP)/final.odb $(RELEASE_1_1)/mxu_inject/final.def $(SOURCE)/flow/grid_compare.py
	$(call top_grid_compare,$(RELEASE_1_1)/mxu_inject/final.def,$(TOP)/final.def,$(basename $@).log) \
		|| { cat $(basename $@).log; exit 1; }
	cat $(basename $@).log
	touch $@

# copies of the top with one strap moved must fail the comparison on the layers of that strap alone: the first
# M9 strap one track to the east, the first M5 strap below the band 80 nm to the east, the first M8 strap over
# the band 80 nm to the north, and the first M7 strap that ends in the band 80 nm to the east, whose free upper
# end must not hide the move (the DEF counts 1,000 units to the micron)
GRID_CEILING = $(shell awk 'BEGIN { printf "%d", $(GRID_BAND_BOTTOM) * 1000 }')
GRID_MOVE_strap = $$1 == "NEW" && $$2 == "M9" && $$11 == "(" { $$8 += 80; $$12 += 80
GRID_MOVE_lower_strap = $$1 == "NEW" && $$2 == "M5" && $$11 == "(" && $$8 == $$12 && $$9 < $(GRID_CEILING) && $$13 < $(GRID_CEILING) \
	{ $$8 += 80; $$12 += 80
GRID_MOVE_band_m8 = $$1 == "NEW" && $$2 == "M8" && $$11 == "(" && $$9 >= $(GRID_CEILING) && $$13 >= $(GRID_CEILING) { $$9 += 80; $$13 += 80
GRID_MOVE_band_m7 = $$1 == "NEW" && $$2 == "M7" && $$11 == "(" && $$8 == $$12 && $$13 >= $(GRID_CEILING) { $$8 += 80; $$12 += 80
GRID_UPPER = M7 M8 M9 \(upper ends of upright M7 straps in the band free\)
GRID_FAILURE_strap = FAIL  (VDD|VSS) on $(GRID_UPPER): 1 segments lost, 1 gained
GRID_FAILURE_lower_strap = FAIL  (VDD|VSS) on M1 M2 M3 M4 M5 M6 below the SRAM band at y = $(GRID_BAND_BOTTOM) um: 1 segments lost, 1 gained
GRID_FAILURE_band_m8 = FAIL  (VDD|VSS) on $(GRID_UPPER): 1 segments lost, 1 gained
GRID_FAILURE_band_m7 = FAIL  (VDD|VSS) on $(GRID_UPPER): 1 segments lost, 1 gained
$(TOP)/grid_moved_%.fail: $(TOP)/final.odb $(SOURCE)/flow/grid_compare.py
	grep -q -x 'UNITS DISTANCE MICRONS 1000 ;' $(TOP)/final.def
	awk '!done && $(GRID_MOVE_$*); done = 1 } { print }' $(TOP)/final.def > $(basename $@).def
	! cmp -s $(TOP)/final.def $(basename $@).def
	! $(call top_grid_compare,$(TOP)/final.def,$(basename $@).def,$(basename $@).log)
	grep -E '^$(GRID_FAILURE_$*)$$' $(basename $@).log
	grep -x 'grid comparison: 1 failed' $(basename $@).log
	echo 'fails as it must: one strap moved ($*)'
	rm $(basename $@).def
	touch $@

# every stage of the top, synthesis included, reads the tile views that sign-off names for mxu_tile, by checksum
TOP_STAGES = 1_floorplan 2_pdn 3_scan 4_global_place 5_place 6_1_clock_tree 6_2_repair 7_global_route 7_recover 8_detail_route \
	9_antennas 10_fill 10_routed 11_hold final
TOP_RECORDS = $(foreach stage,$(TOP_STAGES),$(TOP)/$(stage).record.json)
tile_views_check = python3 flow/tile_views_check.py --config signoff/mxu_wide_1200.toml --build $(BUILD) --records $(1) \
	--synthesis $(TOP)/synth.views.txt > $(2) 2>&1
.PHONY: check-tile-views test-check-tile-views
check-tile-views: $(TOP)/tile_views.pass
test-check-tile-views: $(TOP)/tile_views_other_liberty.fail

$(TOP)/tile_views.pass: $(TOP)/final.odb $(TILE)/mxu_tile.lef $(SOURCE)/flow/tile_views_check.py
	$(call tile_views_check,$(TOP_RECORDS),$(basename $@).log) || { cat $(basename $@).log; exit 1; }
	tail -1 $(basename $@).log
	touch $@

# a copy of the repair stage's record whose slow tile Liberty has another checksum must fail on that stage alone
$(TOP)/tile_views_other_liberty.fail: $(TOP)/final.odb $(TILE)/mxu_tile.lef $(SOURCE)/flow/tile_views_check.py
	mkdir -p $(basename $@)
	python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
		entry = next(entry for entry in record["inputs"] if entry["path"].endswith("mxu_tile.SS.lib")); \
		entry["sha256"] = "0" * 64; json.dump(record, open(sys.argv[2], "w"))' \
		$(TOP)/6_2_repair.record.json $(basename $@)/6_2_repair.record.json
	! $(call tile_views_check,$(filter-out $(TOP)/6_2_repair.record.json,$(TOP_RECORDS)) $(basename $@)/6_2_repair.record.json,$(basename $@).log)
	grep -E '^FAIL  6_2_repair reads .*mxu_tile.SS.lib \(000000000000\), not sign-off' $(basename $@).log
	test "$$(grep -c '^FAIL ' $(basename $@).log)" = 1
	echo 'fails as it must: one stage read another slow tile view'
	touch $@

# the flow's final setup and hold slacks within 2% of the period of sign-off's, once sign-off has judged the top
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/mxu_wide_1200
flow_slack_check = python3 flow/flow_slack_check.py --log $(TOP)/final.log --report $(1) > $(2) 2>&1
.PHONY: check-flow-slack test-check-flow-slack
check-flow-slack: $(TOP)/flow_slack.pass
test-check-flow-slack: $(TOP)/flow_slack_moved.fail

$(TOP)/flow_slack.pass: $(TOP_SIGNOFF_RUN)/report.json $(TOP)/final.odb $(SOURCE)/flow/flow_slack_check.py
	$(call flow_slack_check,$<,$(basename $@).log) || { cat $(basename $@).log; exit 1; }
	cat $(basename $@).log
	touch $@

# a copy of sign-off's figures with the setup slack 20 ps better must fail on setup alone
$(TOP)/flow_slack_moved.fail: $(TOP_SIGNOFF_RUN)/report.json $(TOP)/final.odb $(SOURCE)/flow/flow_slack_check.py
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["setup_slack_ns"] += 0.020; \
		json.dump(report, open(sys.argv[2], "w"))' $< $(basename $@).json
	! $(call flow_slack_check,$(basename $@).json,$(basename $@).log)
	grep -E '^FAIL  setup: ' $(basename $@).log
	! grep -E '^FAIL  hold: ' $(basename $@).log
	echo 'fails as it must: sign-off setup slack moved by 20 ps'
	touch $@

# the wide weight SRAMs' pin edges: no overflowed gcell along them at the first global route, and a routed wire
# on every data pin
WIDE_SRAM = fakeram7_256x256
WIDE_SRAM_LEF = $(PLATFORM_DIR)/lef/$(WIDE_SRAM).lef
pin_edge_congestion = python3 flow/pin_edge_congestion.py --def $(TOP)/5_place.def --lef $(WIDE_SRAM_LEF) --macro $(WIDE_SRAM) \
	--report $(1) > $(2) 2>&1
pin_access_check = python3 flow/pin_access_check.py --def $(1) --lef $(WIDE_SRAM_LEF) --macro $(WIDE_SRAM) > $(2) 2>&1
.PHONY: check-pin-edges test-check-pin-edges
check-pin-edges: $(TOP)/pin_edge_congestion.pass $(TOP)/pin_access.pass
test-check-pin-edges: $(TOP)/pin_edge_overflow.fail $(TOP)/pin_access_unrouted.fail

$(TOP)/pin_edge_congestion.pass: $(TOP)/7_global_route.odb $(SOURCE)/flow/pin_edge_congestion.py
	$(call pin_edge_congestion,$(TOP)/reports/7_congestion.rpt,$(basename $@).log) || { cat $(basename $@).log; exit 1; }
	cat $(basename $@).log
	touch $@

# the report with one overflowed gcell added beside u_wbuf_1's read outputs must fail on that macro alone
$(TOP)/pin_edge_overflow.fail: $(TOP)/7_global_route.odb $(SOURCE)/flow/pin_edge_congestion.py
	cp $(TOP)/reports/7_congestion.rpt $(basename $@).rpt
	printf '%s\n' 'violation type: Horizontal congestion' '	srcs: net:case' '	comment: capacity:20 usage:21 congestion:1' \
		'	bbox = (158.8800, 240.2100) - (159.4500, 240.7800) on Layer -' >> $(basename $@).rpt
	! $(call pin_edge_congestion,$(basename $@).rpt,$(basename $@).log)
	grep -E '^FAIL  u_wbuf_1\.u_macro \(N\): 512 data pins .* 1 overflowed gcells' $(basename $@).log
	test "$$(grep -c '^FAIL ' $(basename $@).log)" = 1
	echo 'fails as it must: an overflowed gcell beside a pin edge'
	touch $@

$(TOP)/pin_access.pass: $(TOP)/final.odb $(SOURCE)/flow/pin_access_check.py
	$(call pin_access_check,$(TOP)/final.def,$(basename $@).log) || { cat $(basename $@).log; exit 1; }
	cat $(basename $@).log
	touch $@

# a copy of the routed layout without the wires of one read output's net must fail on that pin alone
$(TOP)/pin_access_unrouted.fail: $(TOP)/final.odb $(SOURCE)/flow/pin_access_check.py $(SOURCE)/tests/cases/pin_access_unrouted.py
	python3 tests/cases/pin_access_unrouted.py $(TOP)/final.def $(basename $@).def
	! $(call pin_access_check,$(basename $@).def,$(basename $@).log)
	grep -F 'FAIL  u_wbuf_0.u_macro: 511 of 512 data pins reached by a routed wire on their own layer, 0 without a net, 1 with a net whose wires miss the pin: rd_out[5]' \
		$(basename $@).log
	test "$$(grep -c '^FAIL ' $(basename $@).log)" = 1
	rm $(basename $@).def
	echo 'fails as it must: one read output without its wires'
	touch $@

# the tile's clock insertion delay to its registers, early and late, at the slow and the fast corner, from
# its views, against run 49's: the top's tree, SRAM taps and tile-port registers are balanced to it, and
# neither level's sign-off sees it move
INSERTION_REFERENCE = runs/tile_insertion_run49.txt
# the figures of the layout in folder $(1) at corner $(2), written to folder $(3)
insertion_delay = CORNER=$(2) SDC_PORT_DRIVERS=0 RESULTS_DIR=$(1) OUT=$(3)/insertion.$(2).txt \
	$(call layout_script,flow/insertion_delay.tcl) > $(3)/insertion.$(2).log 2>&1 || { tail -1 $(3)/insertion.$(2).log; exit 1; }
# the timing view's clock-tree rows are judged up to the slew that the top's tree gives the tiles' clock
# pins, at most 43.7 ps at SS and 25.7 ps at FF on sign-off's extraction of the grade's top (run 50)
INSERTION_SLEWS = SS=44 FF=26
insertion_compare = python3 flow/insertion_compare.py --reference $(INSERTION_REFERENCE) --slew $(INSERTION_SLEWS) \
	--measured $(1)/insertion.SS.txt $(1)/insertion.FF.txt > $(2) 2>&1
.PHONY: check-insertion test-check-insertion
check-insertion: $(TILE)/insertion.pass
test-check-insertion: $(TILE)/insertion_shifted_tree.fail

$(TILE)/insertion.%.txt: $(TILE)/final.odb $(TILE)/mxu_tile.lef $(SOURCE)/flow/insertion_delay.tcl
	$(call insertion_delay,$(TILE),$*,$(TILE))

$(TILE)/insertion.pass: $(TILE)/insertion.SS.txt $(TILE)/insertion.FF.txt $(SOURCE)/flow/insertion_compare.py \
		$(SOURCE)/$(INSERTION_REFERENCE)
	$(call insertion_compare,$(TILE),$(basename $@).log) || { grep '^insertion delay' $(basename $@).log; exit 1; }
	grep '^insertion delay' $(basename $@).log
	touch $@

# a copy of the tile with one more buffer between the clock port and the root of its tree, taken through
# the views and the same measurement, must fail on the first figure, the late mean at SS
$(TILE)/insertion_shifted_tree.fail: $(TILE)/final.odb $(SOURCE)/tests/cases/insertion_shifted_tree.tcl $(SOURCE)/flow/views.tcl \
		$(SOURCE)/flow/insertion_delay.tcl $(SOURCE)/flow/insertion_compare.py $(SOURCE)/$(INSERTION_REFERENCE)
	rm -rf $(basename $@)
	mkdir -p $(basename $@)
	GOOD_ODB=$(TILE)/final.odb BAD_ODB=$(basename $@)/final.odb $(call layout_script,tests/cases/insertion_shifted_tree.tcl) \
		> $(basename $@)/case.log 2>&1 || { tail -1 $(basename $@)/case.log; exit 1; }
	grep '^shifted tree:' $(basename $@)/case.log
	for corner in SS FF; do CORNER=$$corner SDC_PORT_DRIVERS=0 RESULTS_DIR=$(basename $@) $(call layout_step,flow/views.tcl); done
	for corner in SS FF; do $(call insertion_delay,$(basename $@),$$corner,$(basename $@)); done
	! $(call insertion_compare,$(basename $@),$(basename $@)/compare.log)
	grep -E '^insertion delay fails: SS registers late mean [0-9.]+ ps against [0-9.]+ ps in the reference, \+[0-9.]+ ps ' \
		$(basename $@)/compare.log
	echo 'fails as it must: one more buffer ahead of the root of the tree'
	touch $@

# the tile's power by kind, class, unit and register group from a sign-off run of it, and each instance's class
# and unit beside it, by which toggle counts are grouped
SIGNOFF_RUN ?= $(BUILD)/signoff/mxu_tile_1200
POWER_BREAKDOWN = python3 flow/power_breakdown.py --lefs $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: power-breakdown test-power-breakdown
power-breakdown: $(TILE)/power_breakdown.rst
test-power-breakdown: $(TILE)/power_breakdown_dropped_line.fail

$(TILE)/power_breakdown.rst: $(SIGNOFF_RUN)/report.json $(SOURCE)/flow/power_breakdown.py
	mkdir -p $(@D)
	$(POWER_BREAKDOWN) --run $(SIGNOFF_RUN) --out $@ --instances-out $(@D)/power_instances.tsv

# a copy of the run whose instance table lost the line of its largest cell, a clock buffer, must fail on a sum
$(TILE)/power_breakdown_dropped_line.fail: $(SIGNOFF_RUN)/report.json $(SOURCE)/flow/power_breakdown.py
	rm -rf $(basename $@)
	mkdir -p $(basename $@)/power
	ln -s $(abspath $(SIGNOFF_RUN))/report.json $(abspath $(SIGNOFF_RUN))/activity $(abspath $(SIGNOFF_RUN))/layout $(basename $@)
	awk -F '\t' 'NR == FNR { if (FNR > 1 && (FNR == 2 || $$6 + 0 > largest + 0)) { largest = $$6; name = $$1 } next } \
		$$1 != name' $(SIGNOFF_RUN)/power/instances.tsv $(SIGNOFF_RUN)/power/instances.tsv > $(basename $@)/power/instances.tsv
	! cmp -s $(SIGNOFF_RUN)/power/instances.tsv $(basename $@)/power/instances.tsv
	! $(POWER_BREAKDOWN) --run $(basename $@) --out $(basename $@).rst > $(basename $@).log 2>&1
	grep -E '^power breakdown: the [a-z ]+ row sums to [0-9.]+ mW, report.json.s [a-z_]+ is [0-9.]+ \(limit 0\.5%\)$$' $(basename $@).log
	echo 'fails as it must: the instance table without its largest cell'
	rm -r $(basename $@)
	touch $@

# the reference written anew from the layout folder of run 49's tile, which make does not build
INSERTION_RUN ?=
.PHONY: insertion-reference
insertion-reference:
	@test -n "$(INSERTION_RUN)" || { echo 'the reference needs the layout folder of run 49: make INSERTION_RUN=DIR ...'; exit 1; }
	mkdir -p $(BUILD)/insertion_run49
	for corner in SS FF; do SDC_FILE=constraints/mxu_tile.sdc DESIGN_NAME=mxu_tile \
		$(call insertion_delay,$(INSERTION_RUN),$$corner,$(BUILD)/insertion_run49); done
	python3 flow/insertion_compare.py --write $(INSERTION_REFERENCE) --measured $(BUILD)/insertion_run49/insertion.SS.txt \
		$(BUILD)/insertion_run49/insertion.FF.txt --source "run 49's tile, the grade's released tile"

# the scan chains' new order keeps each flop's logic loads: on the placed top, a chain's last flop gets
# a lone buffer and then a buffer that also drives a logic cell, and the reorder must leave that cell on
# it; copies of the reorder with the old tail search, and with its own check removed as well, must fail
.PHONY: test-scan-reorder
test-scan-reorder: $(TOP)/scan_reorder_fork.pass $(TOP)/scan_reorder_fork_old_tail.fail $(TOP)/scan_reorder_fork_unchecked.fail

scan_reorder_case = PLACED_ODB=$(TOP)/5_place.odb REORDER_SCRIPT=$(1) $(call layout_script,tests/cases/scan_reorder_fork.tcl) \
	> $(basename $@).log 2>&1

$(TOP)/scan_reorder_fork.pass: $(TOP)/5_place.odb $(SOURCE)/flow/scan_reorder.tcl $(SOURCE)/tests/cases/scan_reorder_fork.tcl
	$(call scan_reorder_case,flow/scan_reorder.tcl) || { tail -3 $(basename $@).log; exit 1; }
	grep 'scan reorder case passed' $(basename $@).log
	touch $@

$(TOP)/scan_reorder_fork_%.fail: $(TOP)/5_place.odb $(SOURCE)/flow/scan_reorder.tcl $(SOURCE)/tests/cases/scan_reorder_fork.tcl \
		$(SOURCE)/tests/cases/scan_reorder_%.sed
	sed -f tests/cases/scan_reorder_$*.sed flow/scan_reorder.tcl > $(basename $@).tcl
	! cmp -s flow/scan_reorder.tcl $(basename $@).tcl
	! $(call scan_reorder_case,$(basename $@).tcl)
	grep -q -F '$(SCAN_REORDER_FAILURE_$*)' $(basename $@).log
	echo 'fails as it must: $(SCAN_REORDER_FAILURE_$*)'
	touch $@

SCAN_REORDER_FAILURE_old_tail = changed when its chain moved
SCAN_REORDER_FAILURE_unchecked = case_logic no longer hangs on

# no control output unknown after reset, from X in the four-state simulator, with the kit's model of the clock gate
.PHONY: xcheck
xcheck: $(BUILD)/xcheck/xcheck.pass

$(BUILD)/xcheck/xcheck.pass: $(addprefix $(SOURCE)/,$(TOP_RTL)) $(SOURCE)/tests/xcheck/mxu_xcheck_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(wildcard model/sram/*.sv) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		tests/xcheck/mxu_xcheck_tb.sv > $(@D)/files.f
	$(call simulate_four_state,mxu_xcheck_tb,$(@D)/files.f)
	grep 'XCHECK PASS' $(basename $@).log
	touch $@

# views of the routed top, each corner in a session of its own, without the port drivers
# the top's views read the revised tile's
$(TOP)/mxu.lef: $(TOP)/final.odb $(TILE)/mxu_tile.lef $(SOURCE)/flow/views.tcl
	for corner in SS TT FF; do CORNER=$$corner BLOCK_VIEWS=$(TILE)/mxu_tile SDC_PORT_DRIVERS=0 $(call layout_step,flow/views.tcl); done

# hand-off views of the wide-memory derivative: its top with the flat timing report of the stall, broadcast and
# weight paths, and the tile of release 1.3.1, with a list of the release that each file comes from
HANDOFF = $(BUILD)/handoff
HANDOFF_SDC = $(foreach mode,func shift,$(TOP)/mxu.$(mode).sdc $(TILE)/mxu_tile.$(mode).sdc)
.PHONY: handoff test-handoff
handoff: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/mxu.lef $(TILE)/final.odb $(TILE)/final.gds \
		$(TILE)/mxu_tile.lef $(addsuffix .pass,$(HANDOFF_SDC)) $(TOP)/flat_timing.SS.pass $(TOP)/flat_timing.FF.pass
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP)/final.odb $(HANDOFF)/mxu.odb
	cp $(TOP)/final.def $(HANDOFF)/mxu.def
	cp $(TOP)/final.gds $(HANDOFF)/mxu.gds
	cp $(TOP)/mxu.lef $(TOP)/mxu.SS.lib $(TOP)/mxu.TT.lib $(TOP)/mxu.FF.lib $(HANDOFF)/
	cp $(TOP)/final.v $(HANDOFF)/mxu.v
	cp $(TOP)/final.spef $(HANDOFF)/mxu.spef
	cp $(TILE)/final.odb $(HANDOFF)/mxu_tile.odb
	cp $(TILE)/final.def $(HANDOFF)/mxu_tile.def
	cp $(TILE)/final.gds $(HANDOFF)/mxu_tile.gds
	cp $(TILE)/mxu_tile.lef $(TILE)/mxu_tile.SS.lib $(TILE)/mxu_tile.TT.lib $(TILE)/mxu_tile.FF.lib $(HANDOFF)/
	cp $(TILE)/final.v $(HANDOFF)/mxu_tile.v
	cp $(TILE)/final.spef $(HANDOFF)/mxu_tile.spef
	cp $(HANDOFF_SDC) $(HANDOFF)/
	cp $(TOP)/flat_timing.SS.rpt $(TOP)/flat_timing.FF.rpt $(HANDOFF)/
	for file in $(HANDOFF)/*; do \
		name=$${file##*/}; \
		case $$name in \
			mxu_tile*) release="1.3.1 at 1.2 GHz, level mxu_tile_1200, unchanged in 1.3.2 and in the wide-memory derivative";; \
			*) release="wide-memory derivative of 1.3.2 at 1.2 GHz with the top's area recovery and the load port's reset repair, level mxu_wide_1200 (weight buffer in two fakeram7_256x256; the derivative as first released is 5f1d28a, with the area recovery alone 61a2ee6)";; \
		esac; \
		printf '%-24s release %s\n' "$$name" "$$release"; \
	done > $(HANDOFF).manifest
	mv $(HANDOFF).manifest $(HANDOFF)/MANIFEST

# the changed top's abstract holds release 1.3.1's pins, shapes and obstructions, which the writer may list in
# another order; one with a pin's shape moved must fail the comparison
$(METAL)/abstract.pass: $(METAL)/mxu.lef $(TOP)/mxu.lef $(SOURCE)/flow/lef_compare.py
	python3 flow/lef_compare.py $(TOP)/mxu.lef $(METAL)/mxu.lef > $(basename $@).log || { cat $(basename $@).log; exit 1; }
	cat $(basename $@).log
	touch $@

$(METAL)/abstract_moved_pin.fail: $(METAL)/mxu.lef $(TOP)/mxu.lef $(SOURCE)/flow/lef_compare.py
	awk '!done && /RECT/ && ++count == 100 { sub(/RECT  /, "RECT  1"); done = 1 } { print }' $(METAL)/mxu.lef > $(basename $@).lef
	! cmp -s $(METAL)/mxu.lef $(basename $@).lef
	! python3 flow/lef_compare.py $(TOP)/mxu.lef $(basename $@).lef > $(basename $@).log 2>&1
	grep -E '^lef compare: 1 differences: pin ' $(basename $@).log
	touch $@

# the flat timing's own reports where it writes them, else its logs
FLAT_TIMING_REPORTS = $(or $(wildcard $(TOP)/flat_timing.*.rpt),$(TOP)/flat_timing.SS.log $(TOP)/flat_timing.FF.log)

# the constraints of each mode as written from the final layout, so that they stand alone: budgets as
# numbers from a named register's clock arrival, and the SRAMs under the kit's own library names
$(TILE)/mxu_tile.%.sdc: $(TILE)/final.odb $(SOURCE)/flow/handoff_sdc.tcl $(SOURCE)/constraints/mxu_tile.sdc
	SIGNOFF_MODE=$* $(call layout_step,flow/handoff_sdc.tcl)

$(TOP)/mxu.%.sdc: $(TOP)/final.odb $(TILE)/mxu_tile.lef $(SOURCE)/flow/handoff_sdc.tcl $(SOURCE)/constraints/mxu.sdc
	SIGNOFF_MODE=$* BLOCK_VIEWS=$(TILE)/mxu_tile MACRO_VIEWS= ADDITIONAL_LIBS="$(SRAM_LIBS)" $(call layout_step,flow/handoff_sdc.tcl)

$(ECO)/mxu.%.sdc: $(ECO)/final.odb $(SOURCE)/flow/handoff_sdc.tcl $(SOURCE)/constraints/mxu.sdc
	SIGNOFF_MODE=$* MACRO_VIEWS= ADDITIONAL_LIBS="$(SRAM_LIBS)" $(call layout_step,flow/handoff_sdc.tcl)

# each one read back in a session of its own with the final netlist, at the slow and the fast corner,
# without the mode variable
HANDOFF_LIBS_mxu = $(SRAM_LIBS)
check_sdc = env -u SIGNOFF_MODE -u SDC_PORT_DRIVERS CORNER=$(2) SDC=$(1) NETLIST=$(@D)/final.v \
	ADDITIONAL_LIBS="$(HANDOFF_LIBS_$(DESIGN_NAME))" sta -no_init -exit flow/check_sdc.tcl > $(3) 2>&1

%.sdc.pass: %.sdc $(SOURCE)/flow/check_sdc.tcl
	for corner in SS FF; do \
		$(call check_sdc,$<,$$corner,$*.check.$$corner.log) || { grep -E '^(FAIL|ports|Error)' $*.check.$$corner.log; exit 1; }; \
		grep '^sdc check' $*.check.$$corner.log || exit 1; \
	done
	touch $@

# a set that lost one port's budget line, or names a port that is not there, must fail the check
test-handoff: $(TOP)/handoff_sdc_lost_budget.fail $(TOP)/handoff_sdc_broken_name.fail

$(TOP)/handoff_sdc_%.fail: $(TOP)/mxu.func.sdc $(SOURCE)/flow/check_sdc.tcl $(SOURCE)/tests/cases/handoff_sdc_%.sed
	sed -f tests/cases/handoff_sdc_$*.sed $< > $(basename $@).sdc
	! cmp -s $< $(basename $@).sdc
	! $(call check_sdc,$(basename $@).sdc,SS,$(basename $@).log)
	grep -x -F '$(HANDOFF_SDC_FAILURE_$*)' $(basename $@).log
	echo 'fails as it must: $(HANDOFF_SDC_FAILURE_$*)'
	touch $@

HANDOFF_SDC_FAILURE_lost_budget = ports without a budget: fault (max)
HANDOFF_SDC_FAILURE_broken_name = FAIL  read alone, every name found

# the top's cells by origin, and its own power by group where a sign-off run of it is named
# (COUNT_POWER_RUN=build/signoff/mxu_wide_1200); the same count of release 1.1 (count-cells-1.1) and the one
# recorded for release 1.2 stand beside it; another count's table stands beside the top's (COUNT_REFERENCE), by
# default release 1.3.1's, written by this script from run 56's layout and sign-off run, with each group and each
# weight bus that grows by more than 10% marked
.PHONY: count-cells count-cells-1.1
count-cells: $(TOP)/cells.rst
count-cells-1.1: $(RELEASE_1_1)/cells.rst
COUNT_POWER_RUN ?=
COUNT_POWER_RUN_1_1 ?=
COUNT_REFERENCE ?= runs/cells_release_1_3_1.tsv
count_power = $(if $(1),POWER_DIR=$(1)/power REPORT_JSON=$(1)/report.json TILE_REPORT_JSON=$(BUILD)/signoff/mxu_tile_1200/report.json)
count_cells = ODB=$(1) SYNTH="$(2)" ECO_CELLS=$(3) $(call count_power,$(4)) REFERENCE=$(5) OUT=$@ \
	$(call layout_script,flow/count_cells.tcl) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

$(TOP)/cells.rst: $(TOP)/final.odb $(SOURCE)/flow/count_cells.tcl $(COUNT_REFERENCE)
	$(call count_cells,$<,$(TOP)/synth.v,,$(COUNT_POWER_RUN),$(COUNT_REFERENCE))

$(RELEASE_1_1)/cells.rst: $(RELEASE_1_1)/mxu_inject/final.def $(SOURCE)/flow/count_cells.tcl
	$(call count_cells,$(RELEASE_1_1)/mxu_inject/final.odb,$(RELEASE_1_1)/mxu/synth.v $(RELEASE_1_1)/mxu_inject/synth.v,$(RELEASE_1_1)/mxu_inject/eco_cells.txt,$(COUNT_POWER_RUN_1_1))

# every repair buffer, hold cell and rebuilt cell of the top by origin, group, the stage that inserted it, its
# slack at SS and FF on sign-off's extraction, the wires of its nets and its power
.PHONY: measure-repairs
measure-repairs: $(TOP)/repairs/summary.rst
MEASURE_STAGES = 4_global_place 5_place 6_1_clock_tree 6_2_repair 7_global_route 7_recover 8_detail_route 9_antennas \
	10_routed 11_hold final
MEASURE_SIGNOFF_RUN ?= $(BUILD)/signoff/mxu_wide_1200
comma = ,
empty =
space = $(empty) $(empty)
measure_script = $(call layout_script,flow/repair_measure.tcl) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

$(TOP)/repairs/instances.count.tsv: $(TOP)/final.odb $(TOP)/synth.v $(SOURCE)/flow/count_cells.tcl
	mkdir -p $(@D)
	ODB=$< SYNTH=$(TOP)/synth.v OUT=$(@D)/cells.rst INSTANCES_OUT=$@ \
		$(call layout_script,flow/count_cells.tcl) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

$(TOP)/repairs/stages/%.tsv: $(TOP)/%.odb $(SOURCE)/flow/repair_measure.tcl
	mkdir -p $(@D)
	MODE=names ODB=$< OUT=$@ $(measure_script)

$(TOP)/repairs/timing.%.tsv: $(TOP)/final.odb $(TOP)/final_signoff.pass $(TOP)/repairs/instances.count.tsv \
		$(SOURCE)/flow/repair_measure.tcl
	MODE=timing CORNER=$* ODB=$< SPEF=$(TOP)/final_signoff/parasitics/$*.spef INSTANCES=$(word 3,$^) OUT=$@ $(measure_script)

$(TOP)/repairs/estimate.%.spef: $(TOP)/%.odb $(SOURCE)/flow/repair_measure.tcl
	MODE=estimate CORNER=SS ODB=$< OUT=$@ $(measure_script)

$(TOP)/repairs/summary.rst: $(TOP)/repairs/instances.count.tsv $(TOP)/cells.tsv $(TOP)/synth.v \
		$(foreach stage,$(MEASURE_STAGES),$(TOP)/repairs/stages/$(stage).tsv) \
		$(TOP)/repairs/timing.SS.tsv $(TOP)/repairs/timing.FF.tsv $(TOP)/final.def \
		$(TOP)/final_signoff.pass $(TOP)/repairs/estimate.final.spef $(TOP)/repairs/estimate.6_2_repair.spef \
		$(MEASURE_SIGNOFF_RUN)/power/instances.tsv $(SOURCE)/flow/repair_measure.py
	python3 flow/repair_measure.py --title "the top ($(notdir $(TOP)))" --layout $(TOP)/final.odb \
		--count $< --cells $(TOP)/cells.tsv --synthesis $(TOP)/synth.v --stages $(TOP)/repairs/stages \
		--stage-list $(subst $(space),$(comma),$(MEASURE_STAGES)) \
		--setup $(TOP)/repairs/timing.SS.tsv --hold $(TOP)/repairs/timing.FF.tsv --definition $(TOP)/final.def \
		--signoff-spef $(TOP)/final_signoff/parasitics/SS.spef --estimate $(TOP)/repairs/estimate.final.spef \
		--early-estimate $(TOP)/repairs/estimate.6_2_repair.spef --power $(MEASURE_SIGNOFF_RUN)/power/instances.tsv \
		--out $(@D)/top
	mv $(@D)/top.summary.rst $@
	mv $(@D)/top.instances.tsv $(@D)/instances.tsv

# layout pictures for the documents
.PHONY: pictures
pictures: $(TOP)/mxu_layout.png $(TILE)/mxu_tile_layout.png

# the viewer draws offscreen, and it only warns where it writes no image
picture = rm -f $@; QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=$(1) openroad -gui -no_init -exit flow/picture.tcl \
	> $(basename $@).log 2>&1 && test -s $@ || { tail -20 $(basename $@).log; exit 1; }

$(TOP)/mxu_layout.png: $(TOP)/final.def $(SOURCE)/flow/picture.tcl
	$(call picture,0.3)

# the final top with a mark where each buffer that the recovery after global routing took out stood
.PHONY: recovery-picture
recovery-picture: $(TOP)/mxu_recovery.png
$(TOP)/mxu_recovery.png: $(TOP)/final.def $(TOP)/7_recover.odb $(SOURCE)/flow/recovery_picture.tcl
	rm -f $@; QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.3 REMOVALS=$(TOP)/reports/7_recover.removals.tsv \
		openroad -gui -no_init -exit flow/recovery_picture.tcl > $(basename $@).log 2>&1 && test -s $@ \
		|| { tail -20 $(basename $@).log; exit 1; }

$(TILE)/mxu_tile_layout.png: $(TILE)/final.def $(SOURCE)/flow/picture.tcl
	$(call picture,0.12)

# listed cells highlighted on the area that holds them: the cells that an ECO added, the top's spares, or
# the spares that a metal-only change uses with the nets that it routed
.PHONY: eco-picture spare-picture metal-picture
eco-picture: $(ECO)/eco_cells.png
spare-picture: $(TOP)/mxu_spare_cells.png
metal-picture: $(METAL)/mxu_metal_change.png
cell_picture = rm -f $@; QT_QPA_PLATFORM=offscreen DEF=$(1) CELLS=$(2) NETS=$(4) IMAGE=$@ RESOLUTION=$(3) \
	openroad -gui -no_init -exit flow/eco_picture.tcl > $(basename $@).log 2>&1 && test -s $@ || { tail -20 $(basename $@).log; exit 1; }

$(ECO)/eco_cells.png: $(ECO)/final.def $(ECO)/final.odb $(SOURCE)/flow/eco_picture.tcl
	$(call cell_picture,$<,$(ECO)/eco_cells.txt,0.25)

$(TOP)/spare_names.txt: $(TOP)/final.odb
	awk 'NR > 1 { print $$1 }' $(TOP)/spare_cells.txt > $@

$(TOP)/mxu_spare_cells.png: $(TOP)/final.def $(TOP)/spare_names.txt $(SOURCE)/flow/eco_picture.tcl
	$(call cell_picture,$<,$(TOP)/spare_names.txt,0.3)

$(METAL)/spares_used.txt: $(METAL)/edits.tcl
	sed -n 's/^set eco_spares {\(.*\)}$$/\1/p' $< | tr ' ' '\n' > $@
	test -s $@

$(METAL)/mxu_metal_change.png: $(METAL)/final.def $(METAL)/spares_used.txt $(SOURCE)/flow/eco_picture.tcl
	$(call cell_picture,$<,$(METAL)/spares_used.txt,0.04,$(METAL)/eco_nets.txt)

# maps of the static drop on both rails from one sign-off run, over the die of the level that it judged
DROP_RUN ?= build/signoff/mxu_wide_1200
DROP_DEF ?= $(TOP)/final.def
DROP_MAPS = $(BUILD)/drop_maps/$(notdir $(DROP_RUN))
.PHONY: drop-maps
drop-maps: $(DROP_MAPS)/VDD.png $(DROP_MAPS)/VSS.png

$(DROP_MAPS)/%.png: $(DROP_RUN)/ir/%.voltage.csv $(DROP_DEF) $(SOURCE)/flow/drop_map.py
	mkdir -p $(@D)
	python3 flow/drop_map.py $< $(DROP_DEF) $@

# scan shift through every chain of both levels, on copies of the final layouts
SCAN = $(BUILD)/scan
SCAN_CELL_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)
SCAN_MODELS_mxu = $(wildcard model/sram/*.sv) $(SCAN)/mxu_tile/final.v
.PHONY: scan-shift test-scan-shift
scan-shift: $(SCAN)/mxu_tile/shift.pass $(SCAN)/mxu/shift.pass
test-scan-shift: $(SCAN)/crossed_chains/shift.fail

scan_trace_run = DEF=$(1) CHAINS=$(@D)/chains.txt SCAN_CHAINS="$(2)" openroad -no_init -exit flow/scan_trace.tcl > $(@D)/trace.log 2>&1
scan_trace = $(call scan_trace_run,$(1),$(2)) || { rm -f $@; grep -E '^(FAIL|scan trace)' $(@D)/trace.log; exit 1; }
scan_files = printf '%s\n' $(SCAN)/cells.v tests/scan/clock_gate_cell.sv $(1) $(@D)/scan_shift_tb.sv > $(@D)/files.f
scan_bench = python3 tests/scan/scan_shift_tb.py --netlist $(1) --top $(2) --chains $(3) --output $(@D)/scan_shift_tb.sv

# the cells' models from the kit's Liberty, which leaves out the clock gate
$(SCAN)/cells.v: $(SCAN_CELL_LIBS)
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' > $(@D)/cells.log 2>&1

# the copies depend only on files that no rule makes, so that nothing here rebuilds a layout
$(SCAN)/mxu_tile/final.def: $(TILE)/final.def $(TILE)/final.v
	mkdir -p $(@D)
	cp $(TILE)/final.v $(TILE)/mxu_tile.lef $(@D)/
	cp $(TILE)/final.def $@

$(SCAN)/mxu/final.def: $(TOP)/final.def $(TOP)/final.v
	mkdir -p $(@D)
	cp $(TOP)/final.v $(@D)/
	cp $(TOP)/final.def $@

$(SCAN)/mxu_tile/chains.txt: $(SCAN)/mxu_tile/final.def $(SOURCE)/flow/scan_trace.tcl
	$(call scan_trace,$<,core_clk 4)

$(SCAN)/mxu/chains.txt: $(SCAN)/mxu/final.def $(SCAN)/mxu_tile/chains.txt $(SOURCE)/flow/scan_trace.tcl
	ADDITIONAL_LEFS="$(SRAM_LEFS) $(SCAN)/mxu_tile/mxu_tile.lef" BLOCK_CHAINS="mxu_tile $(SCAN)/mxu_tile/chains.txt" \
		$(call scan_trace,$<,core_clk 40 fab_clk 2)

$(SCAN)/%/shift.pass: $(SCAN)/%/chains.txt $(SCAN)/cells.v $(SOURCE)/tests/scan/scan_shift_tb.py $(SOURCE)/tests/scan/clock_gate_cell.sv
	$(call scan_bench,$(@D)/final.v,$*,$<)
	$(call scan_files,$(SCAN_MODELS_$*) $(@D)/final.v)
	$(call simulate_netlist,scan_shift_tb,$(@D)/files.f)
	grep 'SCAN SHIFT PASS' $(basename $@).log
	touch $@

# a copy of the tile whose first two chains trade their first flops must fail the trace, and the
# shift against the chains of the good layout
$(SCAN)/crossed_chains/shift.fail: $(SCAN)/mxu_tile/chains.txt $(SCAN)/cells.v $(SOURCE)/tests/cases/scan_crossed_chains.tcl \
		$(SOURCE)/flow/scan_trace.tcl $(SOURCE)/tests/scan/scan_shift_tb.py $(SOURCE)/tests/scan/clock_gate_cell.sv
	mkdir -p $(@D)
	DEF=$(SCAN)/mxu_tile/final.def CHAINS=$< BAD_DEF=$(@D)/final.def BAD_NETLIST=$(@D)/final.v \
		openroad -no_init -exit tests/cases/scan_crossed_chains.tcl > $(@D)/case.log 2>&1
	! $(call scan_trace_run,$(@D)/final.def,core_clk 4)
	grep -F 'FAIL  chain 0 ends at scan_out[1]' $(@D)/trace.log
	$(call scan_bench,$(@D)/final.v,mxu_tile,$<)
	$(call scan_files,$(@D)/final.v)
	! $(call simulate_netlist_run,scan_shift_tb,$(@D)/files.f)
	grep -F 'SCAN SHIFT FAIL: 2 of 4 chains' $(basename $@).log
	echo 'fails as it must: chains 0 and 1 crossed'
	touch $@

# a functional change made as an ECO on the routed top, whose sources and scripts stay as they are: the
# change to the sources is a patch (ECO_PATCH) applied to a copy of them
ECO_PATCH ?=
ECO_COPIED = $(TOP_RTL) $(call bench_files,$(TOP_DESIGN)) $(TOP_DESIGN)
ECO_RTL = $(addprefix $(ECO)/src/,$(TOP_RTL))
.PHONY: eco-source eco-final eco-flat-timing eco-check-floorplan eco-xcheck eco-scan-shift
eco-source: $(ECO)/design.json $(addprefix $(ECO)/src/,$(ECO_COPIED))
eco-final: eco-source $(ECO)/final.odb $(ECO)/final.gds
eco-flat-timing: $(ECO)/flat_timing.SS.pass $(ECO)/flat_timing.FF.pass
eco-check-floorplan: $(ECO)/floorplan.pass
eco-xcheck: $(ECO)/xcheck/xcheck.pass
eco-scan-shift: $(SCAN)/mxu_eco/shift.pass

# the sources patched in folder $(1) by patch $(2), and a design file that names them from the project's root
define patch_sources
	rm -rf $(1)/patched
	mkdir -p $(1)/patched
	cp --parents $(ECO_COPIED) $(1)/patched/
	patch -s -p1 -d $(1)/patched < $(2)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); root = sys.argv[2] + "/"; \
		design["files"] = [root + name for name in design["files"]]; \
		design["bench"]["files"] = [root + name for name in design["bench"]["files"]]; \
		design["model"] = root + design["model"]; json.dump(design, sys.stdout, indent=2)' \
		$(1)/patched/$(TOP_DESIGN) $(1)/src > $@
endef

$(ECO)/design.json: $(addprefix $(SOURCE)/,$(ECO_COPIED) $(ECO_PATCH))
	@test -n "$(ECO_PATCH)" || { echo 'an ECO needs its patch: make ECO_PATCH=FILE ...'; exit 1; }
	$(call patch_sources,$(ECO),$(ECO_PATCH))

# each patched source copied where it is read only when its content changes, as the sources are, so
# that a new testbench redoes no layout
$(ECO)/patched/%: $(ECO)/design.json ;

$(ECO)/src/%: $(ECO)/patched/%
	+@mkdir -p $(@D)
	+@cmp -s $< $@ && touch -r $@ $< || cp $< $@

# the layout settings of the released top, and the ECO's own
$(ECO)/%: export DESIGN_NAME = mxu
$(ECO)/%: export RESULTS_DIR = $(ECO)
$(ECO)/%: export REPORTS_DIR = $(ECO)/reports
$(ECO)/%: export SDC_FILE = constraints/mxu.sdc
$(ECO)/%: export NETLIST = $(ECO)/synth.v
$(ECO)/%: export CORE_UTILIZATION =
$(ECO)/%: export CORE_ASPECT_RATIO =
$(ECO)/%: export PLACE_DENSITY = 0.60
$(ECO)/%: export MIN_ROUTING_LAYER = M2
$(ECO)/%: export MAX_ROUTING_LAYER = M7
$(ECO)/%: export SCAN_CHAINS = core_clk 8 fab_clk 2
$(ECO)/%: export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE)/mxu_tile.lef
$(ECO)/%: export ADDITIONAL_LIBS =
$(ECO)/%: export MACRO_VIEWS = $(SRAM_VIEWS)
$(ECO)/%: export BLOCK_VIEWS = $(TILE)/mxu_tile
$(ECO)/%: export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(ECO)/%: export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
$(ECO)/%: export CTS_MAX_SLEW = 50
$(ECO)/%: export CTS_MAX_SKEW = 20
$(ECO)/%: export SRAM_CLOCK_LEAD = 40
$(ECO)/%: export SRAM_CLOCK_STEP = 35
$(ECO)/%: export SRAM_CLOCK_EXTRA = 2
$(ECO)/%: export CLOCK_SPREAD_LIMIT = 100
$(ECO)/%: export SRAM_CLOCK_MARGIN = 20
$(ECO)/%: export SETUP_MARGIN = 70
$(ECO)/%: export HOLD_MARGIN = 12
$(ECO)/%: export PLACE_KEEP_REPAIRS = 0.2
$(ECO)/%: export HOLD_MISSED_ONLY = 1
$(ECO)/%: export SPARE_CELLS =
$(ECO)/%: export PIN_PLACEMENT_DEF =
$(ECO)/%: export ROUTED_HOLD_MARGIN =
$(ECO)/%: export ROUTING_ADJUSTMENT = 0.25
$(ECO)/%: export SIGNAL_WIRE_LAYERS = M6 M7
$(ECO)/%: export GDS_LEFS = $(SRAM_LEFS) $(TILE)/mxu_tile.lef
$(ECO)/%: export GDS_BLOCKS = $(TILE)/final.gds
# hold at the patch's endpoints is padded this far past the margin before its nets are routed
$(ECO)/%: export ECO_HOLD_ROUTING = 10

$(ECO)/settings: FORCE
	+@mkdir -p $(@D)
	+@printf '%s\n' $(foreach setting,$(LAYOUT_SETTINGS) PLACE_KEEP_REPAIRS HOLD_MISSED_ONLY ECO_HOLD_ROUTING,"$(setting)=$($(setting))") | cmp -s - $@ \
		|| printf '%s\n' $(foreach setting,$(LAYOUT_SETTINGS) PLACE_KEEP_REPAIRS HOLD_MISSED_ONLY ECO_HOLD_ROUTING,"$(setting)=$($(setting))") > $@

$(ECO)/synth.v: $(ECO_RTL) $(SOURCE)/constraints/mxu.sdc $(SOURCE)/tools/synth.tcl $(TILE)/mxu_tile.lef
	mkdir -p $(ECO)/reports
	$(call synthesize,mxu,$(ECO_RTL),constraints/mxu.sdc,$(SRAM_LIBS) $(TILE)/mxu_tile.SS.lib,mxu_tile)

# what the changed sources add to the routed top, found by simulating both netlists
ECO_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) $(SRAM_LIBS) $(TILE)/mxu_tile.SS.lib
$(ECO)/patch.tcl: $(ECO)/synth.v $(TOP)/final.odb $(SOURCE)/flow/eco_patch.py
	python3 flow/eco_patch.py --old $(TOP)/final.v --new $(ECO)/synth.v --liberty $(ECO_LIBERTY) \
		$(foreach vt,L R SL,$(foreach size,1 2 3,--scan-twin DFFHQNx$(size)_ASAP7_75t_$(vt) SDFHx$(size)_ASAP7_75t_$(vt))) \
		--layout-port 'scan_out*' --out $@ --report $(ECO)/patch.rpt > $(ECO)/patch.log 2>&1 || { tail -5 $(ECO)/patch.log; exit 1; }
	cat $(ECO)/patch.log

# the patch on the routed top, its new cells placed with every released cell held, and the changed nets
# routed globally; the flow's own steps route, fill and finish it
$(ECO)/7_global_route.odb: $(ECO)/patch.tcl $(TOP)/final.odb $(ECO)/settings $(SOURCE)/flow/eco.tcl \
		$(SOURCE)/flow/read_libraries.tcl $(SOURCE)/flow/repair_settings.tcl $(SOURCE)/flow/wire_rc.tcl
	mkdir -p $(ECO)/reports
	CORNERS="SS FF" ECO_START=$(TOP)/final.odb ECO_SPEF=$(TOP)/final.spef ECO_PATCH=$(ECO)/patch.tcl \
		$(call layout_step,flow/eco.tcl,placement)
	grep '^eco:' $(basename $@).log | grep -v ' ahead of '

$(ECO)/final.gds: $(TILE)/final.gds

# views of the top after the ECO, each corner in a session of its own, without the port drivers
$(ECO)/mxu.lef: $(ECO)/final.odb $(SOURCE)/flow/views.tcl
	for corner in SS TT FF; do CORNER=$$corner SDC_PORT_DRIVERS=0 $(call layout_step,flow/views.tcl); done

$(ECO)/flat_timing.%.pass: $(ECO)/final.odb $(TILE)/final.odb $(SOURCE)/flow/flat_timing.tcl
	CORNER=$* BLOCK_VIEWS= NETLIST=$(ECO)/final.v TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/final.spef SKEW_LIMIT=$(CLOCK_SPREAD_LIMIT) \
		FLAT_TIMING_REPORT=$(basename $@).rpt $(call layout_step,flow/flat_timing.tcl)
	grep '^section\|^flat timing' $(basename $@).log
	touch $@

$(ECO)/floorplan.pass: $(ECO)/final.odb $(SOURCE)/flow/check_floorplan.tcl
	DEF=$(ECO)/final.def openroad -no_init -exit flow/check_floorplan.tcl > $(ECO)/floorplan.log 2>&1 \
		|| { grep -E '^(FAIL|floorplan)' $(ECO)/floorplan.log; exit 1; }
	grep '^floorplan' $(ECO)/floorplan.log
	touch $@

$(ECO)/xcheck/xcheck.pass: $(ECO_RTL) $(SOURCE)/tests/xcheck/mxu_xcheck_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) $(wildcard model/sram/*.sv) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		tests/xcheck/mxu_xcheck_tb.sv > $(@D)/files.f
	$(call simulate_four_state,mxu_xcheck_tb,$(@D)/files.f)
	grep 'XCHECK PASS' $(basename $@).log
	touch $@

# scan shift through every chain after the ECO, its new flops included
$(SCAN)/mxu_eco/final.def: $(ECO)/final.def $(ECO)/final.v
	mkdir -p $(@D)
	cp $(ECO)/final.v $(@D)/
	cp $(ECO)/final.def $@

$(SCAN)/mxu_eco/chains.txt: $(SCAN)/mxu_eco/final.def $(SCAN)/mxu_tile/chains.txt $(SOURCE)/flow/scan_trace.tcl
	ADDITIONAL_LEFS="$(SRAM_LEFS) $(SCAN)/mxu_tile/mxu_tile.lef" BLOCK_CHAINS="mxu_tile $(SCAN)/mxu_tile/chains.txt" \
		$(call scan_trace,$<,core_clk 40 fab_clk 2)

$(SCAN)/mxu_eco/shift.pass: $(SCAN)/mxu_eco/chains.txt $(SCAN)/cells.v $(SOURCE)/tests/scan/scan_shift_tb.py $(SOURCE)/tests/scan/clock_gate_cell.sv
	$(call scan_bench,$(@D)/final.v,mxu,$<)
	$(call scan_files,$(SCAN_MODELS_mxu) $(@D)/final.v)
	$(call simulate_netlist,scan_shift_tb,$(@D)/files.f)
	grep 'SCAN SHIFT PASS' $(basename $@).log
	touch $@

# a metal-only change on the spare cells of the routed top, whose sources and scripts stay as they are: the
# change to the sources is a patch (METAL_PATCH) applied to a copy, and its description (METAL_CHANGE) names
# the gates and flops that the change puts on the spares and the nets that they join, and its sign-off
# configuration (METAL_CONFIG) judges the changed top
METAL_PATCH ?=
METAL_CHANGE ?=
METAL_CONFIG ?=
METAL_RTL = $(addprefix $(METAL)/src/,$(TOP_RTL))
METAL_LEFS = $(CELL_LEFS) $(SRAM_LEFS) $(TILE)/mxu_tile.lef
.PHONY: metal-source metal-final metal-flat-timing metal-check-floorplan metal-xcheck metal-scan-shift \
	metal-changes test-metal
metal-changes: $(METAL)/changes.txt
metal-source: $(METAL)/design.json $(addprefix $(METAL)/src/,$(ECO_COPIED))
metal-final: metal-source $(METAL)/final.odb $(METAL)/final.gds $(METAL)/final/equivalence_netlists.pass
metal-flat-timing: $(METAL)/flat_timing.SS.pass $(METAL)/flat_timing.FF.pass
metal-check-floorplan: $(METAL)/floorplan_final.pass
metal-xcheck: $(METAL)/xcheck/xcheck.pass
metal-scan-shift: $(SCAN)/mxu_metal/shift.pass

$(METAL)/design.json: $(addprefix $(SOURCE)/,$(ECO_COPIED) $(METAL_PATCH) $(METAL_CHANGE))
	@test -n "$(METAL_PATCH)" && test -n "$(METAL_CHANGE)" \
		|| { echo 'a metal-only change needs its patch and description: make METAL_PATCH=FILE METAL_CHANGE=FILE ...'; exit 1; }
	$(call patch_sources,$(METAL),$(METAL_PATCH))

$(METAL)/patched/%: $(METAL)/design.json ;

$(METAL)/src/%: $(METAL)/patched/%
	+@mkdir -p $(@D)
	+@cmp -s $< $@ && touch -r $@ $< || cp $< $@

# the layout settings of the released top
$(METAL)/%: export DESIGN_NAME = mxu
$(METAL)/%: export RESULTS_DIR = $(METAL)
$(METAL)/%: export REPORTS_DIR = $(METAL)/reports
$(METAL)/%: export SDC_FILE = constraints/mxu.sdc
$(METAL)/%: export NETLIST = $(METAL)/synth.v
$(METAL)/%: export MIN_ROUTING_LAYER = M2
$(METAL)/%: export MAX_ROUTING_LAYER = M7
# the flow times the released top on the tile's own views, as its own stages did
$(METAL)/%: export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE)/mxu_tile.lef
$(METAL)/%: export ADDITIONAL_LIBS =
$(METAL)/%: export MACRO_VIEWS = $(SRAM_VIEWS)
$(METAL)/%: export BLOCK_VIEWS = $(TILE)/mxu_tile
$(METAL)/%: export SIGNAL_WIRE_LAYERS = M6 M7
$(METAL)/%: export GDS_LEFS = $(SRAM_LEFS) $(TILE)/mxu_tile.lef
$(METAL)/%: export GDS_BLOCKS = $(TILE)/final.gds
$(METAL)/%: export SCAN_CHAINS = core_clk 8 fab_clk 2
$(METAL)/%: export HOLD_MISSED_ONLY =
$(METAL)/%: export SPARE_CELLS =
$(METAL)/%: export PIN_PLACEMENT_DEF =
$(METAL)/%: export CLOCK_SPREAD_LIMIT = 100

# the changed sources synthesized, the reference of the change's equivalence
$(METAL)/synth.v: $(METAL_RTL) $(SOURCE)/constraints/mxu.sdc $(SOURCE)/tools/synth.tcl $(TILE)/mxu_tile.lef
	mkdir -p $(METAL)/reports
	$(call synthesize,mxu,$(METAL_RTL),constraints/mxu.sdc,$(SRAM_LIBS) $(TILE)/mxu_tile.SS.lib,mxu_tile)

# the registers whose next state the change alters, by proof of the released netlist against the changed
# sources; an empty difference stops here
METAL_PROOF = MACRO_LIBS="$(abspath $(SRAM_LIBS) $(TILE)/mxu_tile.SS.lib)" BLACKBOXES=mxu_tile CLOCKS="core_clk fab_clk" \
	CONTROL_RULE=off PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
$(METAL)/difference.txt: $(TOP)/synth.v $(METAL_RTL)
	$(METAL_PROOF) $(call difference,mxu,$(abspath $(METAL_RTL)),$(abspath $(TOP)/synth.v),$@)

# the difference mapped onto the host cluster's spares, counted by kind against the cluster and by net
# against the bound, before any edit
METAL_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) $(SRAM_LIBS) $(TILE)/mxu_tile.SS.lib
$(METAL)/edits.tcl: $(METAL)/difference.txt $(TOP)/final.odb $(SOURCE)/$(METAL_CHANGE) \
		$(SOURCE)/flow/eco_gates.py $(SOURCE)/flow/eco_patch.py
	python3 flow/eco_gates.py --netlist $(TOP)/final.v --def $(TOP)/final.def --liberty $(METAL_LIBERTY) \
		--change $(METAL_CHANGE) --difference $< --spares $(TOP)/spare_cells.txt --cluster host \
		--out $@ --report $(METAL)/mapping.txt --register-map $(METAL)/register_map.txt \
		> $(METAL)/mapping.log 2>&1 || { tail -5 $(METAL)/mapping.log; exit 1; }
	cat $(METAL)/mapping.txt

# the edit on the routed top: only connections change, and the changed nets lose their wires
$(METAL)/1_edit.odb: $(METAL)/edits.tcl $(TOP)/final.odb $(SOURCE)/flow/eco_metal.tcl
	ECO_START=$(TOP)/final.odb ECO_EDITS=$< $(call layout_step,flow/eco_metal.tcl)
	grep '^eco:' $(basename $@).log

# the edited netlist proved equal to the changed sources before it is routed, in two steps: the changed
# sources against their synthesis, and the edited netlist against that synthesis register by register, each
# spare flop used named as the register that it holds
$(METAL)/equivalence.pass: $(METAL)/synth.v $(METAL_RTL)
	$(METAL_PROOF) $(call equivalence,mxu,$(abspath $(METAL_RTL)),$(abspath $(METAL)/synth.v))

$(METAL)/edit/equivalence_netlists.pass: $(METAL)/1_edit.odb $(METAL)/equivalence.pass $(SOURCE)/tools/equivalence_netlists.sh
	mkdir -p $(@D)
	$(METAL_PROOF) tools/equivalence_netlists.sh mxu $(METAL)/synth.v $(METAL)/1_edit.v $(METAL)/register_map.txt $(@D)

# the routed netlist, which the hand-off carries, proved the same way
$(METAL)/final/equivalence_netlists.pass: $(METAL)/final.odb $(METAL)/equivalence.pass $(SOURCE)/tools/equivalence_netlists.sh
	mkdir -p $(@D)
	$(METAL_PROOF) tools/equivalence_netlists.sh mxu $(METAL)/synth.v $(METAL)/final.v $(METAL)/register_map.txt $(@D)

# the changed nets routed with every other wire held, and spliced into the edited layout
METAL_BOTTOM_LAYER = M2
METAL_TOP_LAYER = M3
# a held net that the new wiring cannot pass is released to the router in the next run, at most two such runs
METAL_ROUTE_RUNS = 3
$(METAL)/2_route.def: $(METAL)/edit/equivalence_netlists.pass $(SOURCE)/flow/eco_route.py
	mkdir -p $(METAL)/reports
	: > $(METAL)/released_nets.txt
	for run in $$(seq $(METAL_ROUTE_RUNS)); do \
		rm -f $(METAL)/reports/eco_route.neighbours.txt; \
		ECO_LEFS="$(METAL_LEFS)" ECO_DEF=$(METAL)/1_edit.def ECO_CHANGED_NETS=$(METAL)/eco_nets.txt \
			ECO_RELEASED_NETS=$(METAL)/released_nets.txt ECO_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) \
			ECO_TOP_LAYER=$(METAL_TOP_LAYER) ECO_THREADS=$(THREADS) ECO_REPORTS=$(METAL)/reports \
			ECO_SCRATCH_DEF=$(METAL)/2_route_scratch.def ECO_ROUTED_DEF=$@ \
			openroad -python -no_init -exit flow/eco_route.py > $(basename $@).$$run.log 2>&1 \
			&& { cp $(basename $@).$$run.log $(basename $@).log; break; }; \
		grep '^eco route:' $(basename $@).$$run.log; \
		test -s $(METAL)/reports/eco_route.neighbours.txt && test $$run -lt $(METAL_ROUTE_RUNS) \
			|| { tail -20 $(basename $@).$$run.log; exit 1; }; \
		cat $(METAL)/reports/eco_route.neighbours.txt >> $(METAL)/released_nets.txt; \
	done
	grep '^eco route:' $(basename $@).log

$(METAL)/3_routed.odb: $(METAL)/2_route.def $(SOURCE)/flow/eco_read.tcl
	ECO_LEFS="$(METAL_LEFS)" ECO_ROUTED_DEF=$< ECO_HELD=$(METAL)/eco_held.txt ECO_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) \
		ECO_TOP_LAYER=$(METAL_TOP_LAYER) $(call layout_step,flow/eco_read.tcl,placement routed route_violations)
	grep '^eco:' $(basename $@).log

$(METAL)/final.odb: $(METAL)/3_routed.odb $(SOURCE)/flow/final.tcl
	CORNERS="SS FF" FINAL_INPUT=3_routed $(call layout_step,flow/final.tcl,placement routed route_violations setup hold limits)

$(METAL)/final.gds: $(TILE)/final.gds

# sign-off's own extraction of the changed top, under its own configuration
$(METAL)/final_signoff.pass: $(METAL)/final.odb $(TILE)/mxu_tile.lef
	@test -n "$(METAL_CONFIG)" || { echo 'a metal-only change needs its sign-off configuration: make METAL_CONFIG=FILE ...'; exit 1; }
	signoff run $(METAL_CONFIG) -D build=$(BUILD) --only parasitics --out $(METAL)/final_signoff \
		> $(METAL)/final_signoff.log 2>&1 || { tail -5 $(METAL)/final_signoff.log; exit 1; }
	touch $@

# flat timing of the changed top with the tiles, on sign-off's extraction of each; the tree is the
# released top's, so the spread may differ from release 1.3.1's (run 56: 68.75 ps at SS, 43.13 ps at FF)
# by 1 ps at most
METAL_SPREAD_TARGET_SS = 69.75
METAL_SPREAD_TARGET_FF = 44.13
$(METAL)/flat_timing.%.pass: $(METAL)/final.odb $(TILE)/final.odb $(METAL)/final_signoff.pass $(TILE)/final_signoff.pass \
		$(SOURCE)/flow/flat_timing.tcl
	CORNER=$* BLOCK_VIEWS= NETLIST=$(METAL)/final.v TOP_SPEF=$(METAL)/final_signoff/parasitics/$*.spef \
		TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/final_signoff/parasitics/$*.spef SKEW_LIMIT=$(CLOCK_SPREAD_LIMIT) \
		SPREAD_TARGET=$(METAL_SPREAD_TARGET_$*) FLAT_TIMING_REPORT=$(basename $@).rpt $(call layout_step,flow/flat_timing.tcl)
	grep '^section\|^flat timing' $(basename $@).log
	touch $@

# the slack of every path through a cell that the change uses or rewires, at each corner on sign-off's extraction
.PHONY: metal-slack
metal-slack: $(METAL)/eco_slack.SS.txt $(METAL)/eco_slack.FF.txt
$(METAL)/eco_slack.%.txt: $(METAL)/final.odb $(METAL)/final_signoff.pass $(TILE)/final_signoff.pass $(SOURCE)/flow/eco_slack.tcl
	CORNER=$* BLOCK_VIEWS= NETLIST=$(METAL)/final.v TOP_SPEF=$(METAL)/final_signoff/parasitics/$*.spef \
		TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/final_signoff/parasitics/$*.spef ECO_EDITS=$(METAL)/edits.tcl \
		ECO_SLACK_REPORT=$@.part $(call layout_step,flow/eco_slack.tcl)
	mv $@.part $@
	grep '^eco slack' $(basename $@).log

$(METAL)/floorplan_final.pass: $(METAL)/final.odb $(SOURCE)/flow/check_floorplan.tcl
	DEF=$(METAL)/final.def openroad -no_init -exit flow/check_floorplan.tcl > $(METAL)/floorplan_final.log 2>&1 \
		|| { grep -E '^(FAIL|floorplan)' $(METAL)/floorplan_final.log; exit 1; }
	grep '^floorplan' $(METAL)/floorplan_final.log
	touch $@

$(METAL)/xcheck/xcheck.pass: $(METAL_RTL) $(SOURCE)/tests/xcheck/mxu_xcheck_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(METAL_RTL) $(wildcard model/sram/*.sv) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		tests/xcheck/mxu_xcheck_tb.sv > $(@D)/files.f
	$(call simulate_four_state,mxu_xcheck_tb,$(@D)/files.f)
	grep 'XCHECK PASS' $(basename $@).log
	touch $@

# scan shift through every chain of the changed top, whose chains are the released top's
$(SCAN)/mxu_metal/final.def: $(METAL)/final.def $(METAL)/final.v
	mkdir -p $(@D)
	cp $(METAL)/final.v $(@D)/
	cp $(METAL)/final.def $@

$(SCAN)/mxu_metal/chains.txt: $(SCAN)/mxu_metal/final.def $(SCAN)/mxu_tile/chains.txt $(SOURCE)/flow/scan_trace.tcl
	ADDITIONAL_LEFS="$(SRAM_LEFS) $(SCAN)/mxu_tile/mxu_tile.lef" BLOCK_CHAINS="mxu_tile $(SCAN)/mxu_tile/chains.txt" \
		$(call scan_trace,$<,core_clk 40 fab_clk 2)

$(SCAN)/mxu_metal/shift.pass: $(SCAN)/mxu_metal/chains.txt $(SCAN)/cells.v $(SOURCE)/tests/scan/scan_shift_tb.py \
		$(SOURCE)/tests/scan/clock_gate_cell.sv
	$(call scan_bench,$(@D)/final.v,mxu,$<)
	$(call scan_files,$(SCAN_MODELS_mxu) $(@D)/final.v)
	$(call simulate_netlist,scan_shift_tb,$(@D)/files.f)
	grep 'SCAN SHIFT PASS' $(basename $@).log
	touch $@

# the nets and layers that the change touched, against the released layout
$(METAL)/changes.txt: $(METAL)/final.odb $(SOURCE)/flow/eco_changes.py
	python3 flow/eco_changes.py --start $(TOP)/final.def --final $(METAL)/final.def --report $@

# views of the changed top, each corner in a session of its own, without the port drivers
$(METAL)/mxu.lef: $(METAL)/final.odb $(TILE)/mxu_tile.lef $(SOURCE)/flow/views.tcl
	for corner in SS TT FF; do CORNER=$$corner BLOCK_VIEWS=$(TILE)/mxu_tile SDC_PORT_DRIVERS=0 $(call layout_step,flow/views.tcl); done

$(METAL)/mxu.%.sdc: $(METAL)/final.odb $(TILE)/mxu_tile.lef $(SOURCE)/flow/handoff_sdc.tcl $(SOURCE)/constraints/mxu.sdc
	SIGNOFF_MODE=$* BLOCK_VIEWS=$(TILE)/mxu_tile MACRO_VIEWS= ADDITIONAL_LIBS="$(SRAM_LIBS)" $(call layout_step,flow/handoff_sdc.tcl)

# the stage's stops, each seen on a bad input: sources without the change give an empty difference, and
# an edit that adds, removes, moves or resizes a cell is refused
test-metal: $(METAL)/empty_difference.fail $(foreach kind,added removed moved resized,$(METAL)/eco_cell_$(kind).fail) \
	$(METAL)/keep_share.fail $(METAL)/change_without_flop.fail $(METAL)/route_one_layer.fail \
	$(METAL)/changes_moved_cell.fail $(METAL)/loop_without_inverter.fail $(METAL)/abstract_moved_pin.fail

# a description that leaves out a register which the proof finds new must stop the mapping
$(METAL)/change_without_flop.fail: $(METAL)/edits.tcl
	python3 -c 'import json, sys; change = json.load(open(sys.argv[1])); change["flops"] = change["flops"][1:]; \
		json.dump(change, open(sys.argv[2], "w"))' $(METAL_CHANGE) $(basename $@).json
	! python3 flow/eco_gates.py --netlist $(TOP)/final.v --def $(TOP)/final.def --liberty $(METAL_LIBERTY) \
		--change $(basename $@).json --difference $(METAL)/difference.txt --spares $(TOP)/spare_cells.txt --cluster host \
		--out $(basename $@).tcl --report $(basename $@).txt --register-map $(basename $@).map > $(basename $@).log 2>&1
	grep -F "new registers" $(basename $@).log
	touch $@

# a hold loop on a spare flop without its inverter turns the bit over every cycle, and the proof must fail it
$(METAL)/loop_without_inverter.fail: $(METAL)/edit/equivalence_netlists.pass
	mkdir -p $(basename $@)
	sed 's/\.D(eco_snapshot_report_next)/.D(eco_snapshot_report_hold_n)/' $(METAL)/1_edit.v > $(basename $@)/1_edit.v
	! cmp -s $(METAL)/1_edit.v $(basename $@)/1_edit.v
	! $(METAL_PROOF) tools/equivalence_netlists.sh mxu $(METAL)/synth.v $(basename $@)/1_edit.v $(METAL)/register_map.txt \
		$(basename $@) > $(basename $@).log 2>&1
	grep -E 'NOT-EQUIVALENT|Verdict: NOT' $(basename $@).log
	echo 'fails as it must: the snapshot mark held without the inverter in its loop'
	touch $@

$(METAL)/empty_difference.fail: $(TOP)/synth.v $(addprefix $(SOURCE)/,$(TOP_RTL))
	mkdir -p $(METAL)/empty
	! $(METAL_PROOF) $(call difference,mxu,$(abspath $(TOP_RTL)),$(abspath $(TOP)/synth.v),$(METAL)/empty/difference.txt) \
		> $(METAL)/empty/difference.out 2>&1
	grep -F 'so the change is empty' $(METAL)/empty/difference.out
	touch $@

$(METAL)/eco_cell_%.fail: $(METAL)/edits.tcl $(TOP)/final.odb $(SOURCE)/flow/eco_metal.tcl $(SOURCE)/tests/cases/eco_cell_%.tcl
	mkdir -p $(METAL)/eco_cell_$*
	! ECO_START=$(TOP)/final.odb ECO_EDITS=tests/cases/eco_cell_$*.tcl ECO_GOOD_EDITS=$< RESULTS_DIR=$(METAL)/eco_cell_$* \
		$(call layout_run,flow/eco_metal.tcl)
	grep -F 'eco: 1 cells $*' $(basename $@).log
	touch $@

# a share kept for later changes that the edit cannot leave must stop the mapping
$(METAL)/keep_share.fail: $(METAL)/edits.tcl
	! python3 flow/eco_gates.py --netlist $(TOP)/final.v --def $(TOP)/final.def --liberty $(METAL_LIBERTY) \
		--change $(METAL_CHANGE) --difference $(METAL)/difference.txt --spares $(TOP)/spare_cells.txt --cluster host \
		--keep-share 0.75 --out $(METAL)/keep_share.tcl --report $(METAL)/keep_share.txt \
		--register-map $(METAL)/keep_share_map.txt > $(basename $@).log 2>&1
	grep -F 'would leave less than 75% for later changes' $(basename $@).log
	touch $@

# the changed nets on M2 alone cannot be routed, and the route must say so
$(METAL)/route_one_layer.fail: $(METAL)/1_edit.odb $(SOURCE)/flow/eco_route.py
	mkdir -p $(METAL)/route_one_layer
	! ECO_LEFS="$(METAL_LEFS)" ECO_DEF=$(METAL)/1_edit.def ECO_CHANGED_NETS=$(METAL)/eco_nets.txt \
		ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M2 ECO_THREADS=$(THREADS) ECO_REPORTS=$(METAL)/route_one_layer \
		ECO_SCRATCH_DEF=$(METAL)/route_one_layer/scratch.def ECO_ROUTED_DEF=$(METAL)/route_one_layer/routed.def \
		openroad -python -no_init -exit flow/eco_route.py > $(basename $@).log 2>&1
	grep -E '^eco route: [0-9]+ (changed nets left unrouted|routing violations,)' $(basename $@).log
	touch $@

# a layout with one cell moved must fail the comparison with the released layout
$(METAL)/changes_moved_cell.fail: $(METAL)/final.odb $(SOURCE)/flow/eco_changes.py
	awk '!done && / FIXED \( | PLACED \( / && /spare_host_inv_15 / { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' \
		$(METAL)/final.def > $(basename $@).def
	! cmp -s $(METAL)/final.def $(basename $@).def
	! python3 flow/eco_changes.py --start $(TOP)/final.def --final $(basename $@).def --report $(basename $@).txt > $(basename $@).log 2>&1
	grep -F 'the COMPONENTS section differs' $(basename $@).log
	rm $(basename $@).def
	touch $@

# the bench at other ratios of the clocks, which reads the names above
include tests/ratios.mk

# transitions of the routed tile's cells by unit over a stretch of the workload, with the typical corner's delays
# and without them, on the ports that the tile saw in the top's testbench; the parasitics are those of a sign-off
# run of the tile (SIGNOFF_RUN), else (SIGNOFF_RUN=) the flow's own extraction, and the units are those of the power
# breakdown of that run, else the summary's own grouping
TOGGLES = $(TILE)/toggles
TOGGLE_SPEF = $(if $(SIGNOFF_RUN),$(SIGNOFF_RUN)/parasitics/TT.spef,$(TILE)/views.TT.spef)
TOGGLE_BREAKDOWN = $(if $(SIGNOFF_RUN),$(TILE)/power_breakdown.rst)
TOGGLE_UNITS = $(if $(SIGNOFF_RUN),$(TILE)/power_instances.tsv)
# 4,000 cycles from cycle 2,000, where the workload's passes run back to back
TOGGLE_FROM = 2000
TOGGLE_CYCLES = 4000
# the top's port registers are clocked with the tile's registers and reach its pins about 65 ps later at TT, their
# clock-to-output of about 54 ps and the inverter behind them
TOGGLE_PORT_DELAY = 0.065
# the workload run as sign-off runs it, at the first clock's period
TOGGLE_WORKLOAD := $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(next(run for run in design["bench"]["plusargs"] if "workload" in run), "+period_ns=%s" % design["clocks"][0]["period_ns"])' \
	$(TOP_DESIGN))
TOGGLE_PERIOD = $(patsubst +period_ns=%,%,$(filter +period_ns=%,$(TOGGLE_WORKLOAD)))
TOGGLE_RTL_FILES = $(WORKLOAD_SOURCES) tests/power/mxu_tile_port_recorder.sv
TOGGLE_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
TOGGLE_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)

.PHONY: tile-toggles test-tile-toggles
tile-toggles: $(TILE)/toggles.rst
test-tile-toggles: $(TOGGLES)/changed_output.fail $(TOGGLES)/missing_nets.fail $(TOGGLES)/missing_wire.fail

# the tile's ports at every core edge of the workload, on the sources
$(TOGGLES)/tile_ports.txt: $(addprefix $(SOURCE)/,$(TOGGLE_RTL_FILES)) $(POWER_BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(TOGGLE_RTL_FILES) $(POWER_BENCH_FILES) > $(@D)/sources.f
	$(call simulate_activity,mxu_tb mxu_tile_port_recorder,$(@D)/sources.f,$(TOGGLE_WORKLOAD) +tile_ports=$@.part) \
		|| { tail -5 $(basename $@).log; exit 1; }
	grep -q -x 'BENCH PASS' $(basename $@).log && ! grep -q 'BENCH FAIL' $(basename $@).log
	mv $@.part $@

# the routed tile's delays at the typical corner, at which power is judged
$(TOGGLES)/tt.sdf: $(TILE)/final.odb $(TOGGLE_SPEF) $(SOURCE)/flow/write_sdf.tcl $(SOURCE)/flow/read_libraries.tcl \
		$(SOURCE)/constraints/mxu_tile.sdc
	mkdir -p $(@D)
	CORNER=TT ODB=$(TILE)/final.odb SPEF=$(TOGGLE_SPEF) SDF=$@ $(call layout_script,flow/write_sdf.tcl) \
		> $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	grep '^mean clock arrival' $(basename $@).log

# the flow's extraction of the routed tile, which its views write
$(TILE)/views.TT.spef: $(TILE)/mxu_tile.lef ;

# the kit's cell models name the regular threshold alone, so those of the other two are derived from them
$(TOGGLES)/cells.f: $(TOGGLE_KIT_MODELS)
	test -n '$^'
	rm -rf $(TOGGLES)/cells
	mkdir -p $(TOGGLES)/cells
	for model in $^; do \
		for threshold in L:LVT SL:SLVT; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${threshold%:*}/g" $$model \
				> $(TOGGLES)/cells/$$(basename $$model | sed "s/_RVT_/_$${threshold#*:}_/"); \
		done; \
	done
	printf '%s\n' $^ $(TOGGLES)/cells/*.v > $@

$(TOGGLES)/replay.f: $(TOGGLES)/cells.f $(TILE)/final.v $(SOURCE)/rtl/mxu_pkg.sv $(SOURCE)/tests/power/mxu_tile_replay_tb.sv
	cat $< > $@
	printf '%s\n' rtl/mxu_pkg.sv $(TILE)/final.v tests/power/mxu_tile_replay_tb.sv >> $@

# the recording $(1) replayed on the routed netlist through the stretch, with the SDF file $(2) or without delays,
# its activity from the stretch's first edge written to $(3); the inputs change when the top's port registers,
# clocked at the tile's mean clock arrival, reach its pins
toggle_replay = input_ns=$$(awk '/^mean clock arrival/ { printf "%.4f", $$(NF - 1) / 1000 + $(TOGGLE_PORT_DELAY) }' \
		$(TOGGLES)/tt.log); \
	from_ns=$$(awk 'BEGIN { printf "%.4f", ($(TOGGLE_FROM) + 0.5) * $(TOGGLE_PERIOD) - 0.005 }'); \
	test -n "$$input_ns" || { echo '$(TOGGLES)/tt.log: no mean clock arrival'; exit 1; }; \
	$(call simulate_activity,mxu_tile_replay_tb,$(TOGGLES)/replay.f,$(call toggle_plusargs,$(1)),$(2),mxu_tile_replay_tb.u_tile,$$from_ns,$(3))
toggle_plusargs = +tile_ports=$(1) +edges=$$(($(TOGGLE_FROM) + $(TOGGLE_CYCLES))) +period_ns=$(TOGGLE_PERIOD) +input_ns=$$input_ns

$(TOGGLES)/%.saif: $(TOGGLES)/replay.f $(TOGGLES)/tile_ports.txt $(TOGGLES)/tt.sdf
	$(call toggle_replay,$(TOGGLES)/tile_ports.txt,$(if $(filter delayed,$*),$(TOGGLES)/tt.sdf),$@.part) \
		|| { tail -3 $(basename $@).log; exit 1; }
	grep 'REPLAY PASS' $(basename $@).log
	mv $@.part $@

toggle_summary = python3 tests/power/toggle_summary.py --netlist $(TILE)/final.v --liberty $(TOGGLE_LIBS) \
	--spef $(or $(3),$(TOGGLE_SPEF)) --delayed $(TOGGLES)/delayed.saif --zero $(1) --cycles $(TOGGLE_CYCLES) \
	--period-ns $(TOGGLE_PERIOD) $(if $(TOGGLE_UNITS),--units $(TOGGLE_UNITS)) --out $(2)

$(TILE)/toggles.rst: $(TOGGLES)/delayed.saif $(TOGGLES)/zero.saif $(TOGGLE_BREAKDOWN) $(SOURCE)/tests/power/toggle_summary.py \
		$(TOGGLES)/power.txt
	$(call toggle_summary,$(TOGGLES)/zero.saif,$@)
	cat $@ $(TOGGLES)/power.txt

# the power that each replay's activity gives at the typical corner, on the sign-off run's layout, extraction
# and port loads, so that glitches count in the one with delays
$(TOGGLES)/power.%.txt: $(TOGGLES)/%.saif $(SIGNOFF_RUN)/report.json $(SOURCE)/tests/power/saif_activity.py $(SOURCE)/flow/toggle_power.tcl
	python3 tests/power/saif_activity.py $< $(TOGGLES)/activity.$*.tcl
	SIGNOFF_RUN=$(SIGNOFF_RUN) ACTIVITY=$(TOGGLES)/activity.$*.tcl openroad -threads 2 -no_init -exit flow/toggle_power.tcl \
		> $(basename $@).log 2>&1 || { tail -3 $(basename $@).log; exit 1; }
	awk '$$1 == "Total" { print "$*", $$5 * 1e3, "mW"; found = 1 } END { if (!found) exit 1 }' $(basename $@).log > $@

$(TOGGLES)/power.txt: $(TOGGLES)/power.delayed.txt $(TOGGLES)/power.zero.txt
	awk '{ printf "power over the stretch at TT, %s: %.3f mW\n", $$1 == "delayed" ? "with delays" : "without delays", $$2 }' $^ > $@

# a recording whose first valid drain output is changed must fail the replay at that edge
$(TOGGLES)/changed_output.fail: $(TOGGLES)/replay.f $(TOGGLES)/tile_ports.txt $(TOGGLES)/tt.sdf
	awk '!done && $$15 == "1" { $$17 = ($$17 == "00" ? "01" : "00"); done = 1 } { print }' $(TOGGLES)/tile_ports.txt \
		> $(basename $@).txt
	! cmp -s $(TOGGLES)/tile_ports.txt $(basename $@).txt
	! { $(call toggle_replay,$(basename $@).txt,,); }
	grep -E "^REPLAY FAIL edge $$(awk '$$15 == "1" { print NR - 2; exit }' $(basename $@).txt): netlist " $(basename $@).log
	echo 'fails as it must: the first valid drain output changed'
	touch $@

# an activity file without the nets of the tile's output ports must fail the summary on exactly those
$(TOGGLES)/missing_nets.fail: $(TOGGLES)/delayed.saif $(TOGGLES)/zero.saif $(TOGGLE_BREAKDOWN) \
		$(SOURCE)/tests/power/toggle_summary.py
	sed '/^(drn_/d' $(TOGGLES)/zero.saif > $(basename $@).saif
	! cmp -s $(TOGGLES)/zero.saif $(basename $@).saif
	! $(call toggle_summary,$(basename $@).saif,$(basename $@).rst) > $(basename $@).log 2>&1
	grep -E '^toggle summary: 50 output nets have no activity in both files, 50 of them in ' $(basename $@).log
	echo 'fails as it must: the output ports'"'"' nets missing'
	touch $@

# parasitics without the wires of one loaded net, the hundredth of the file, must fail the summary on that net; a net
# that drives nothing has no wire and counts its load alone
$(TOGGLES)/missing_wire.fail: $(TOGGLES)/delayed.saif $(TOGGLES)/zero.saif $(TOGGLE_BREAKDOWN) $(TOGGLE_SPEF) \
		$(SOURCE)/tests/power/toggle_summary.py
	awk '/^\*D_NET/ { count++ } count == 100 && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip { print }' \
		$(TOGGLE_SPEF) > $(basename $@).spef
	! cmp -s $(TOGGLE_SPEF) $(basename $@).spef
	! $(call toggle_summary,$(TOGGLES)/zero.saif,$(basename $@).rst,$(basename $@).spef) > $(basename $@).log 2>&1
	grep -E '^toggle summary: net [^ ]+ of [^ ]+ is not in ' $(basename $@).log
	echo 'fails as it must: a loaded net without its wires'
	rm $(basename $@).spef
	touch $@

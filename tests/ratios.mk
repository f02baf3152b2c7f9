# the locked testbench at two more core periods, on the sources and on the grade's synthesized netlists
# at the grade's 833.33 ps the fabric clock (1.66667 ns) is almost exactly two core periods, so the crossing runs walk
# through almost no phases, which 888.89 ps (a ratio of 15/8) and 784.31 ps (17/8) restore
RATIOS = $(BUILD)/ratios
RATIO_NAMES = 15_8 17_8
RATIO_PERIOD_15_8 = 0.88889
RATIO_PERIOD_17_8 = 0.78431
RATIO_BENCH := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(TOP_DESIGN))

# every run of the bench by a name made of its plusargs (test_normal.seed_1), one line "NAME PLUSARGS" each
bench_runs = python3 -c 'import json, sys; [print(arguments.replace("+", "").replace("=", "_").replace(" ", "."), arguments) \
	for arguments in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(TOP_DESIGN)
RATIO_RUNS := $(shell $(bench_runs) | cut -d ' ' -f 1)

RATIO_BENCH_FILES := $(call bench_files,$(TOP_DESIGN))
RATIO_MODELS := $(wildcard model/sram/*.sv) tests/scan/clock_gate_cell.sv
RATIO_RTL_FILES := $(TOP_RTL) $(RATIO_MODELS) $(RATIO_BENCH_FILES)

# the tile is a black box in the top's netlist, and the bench's model reads the sources' package
RATIO_NETLIST_FILES := $(SCAN)/cells.v $(RATIO_MODELS) $(filter %_pkg.sv,$(TOP_RTL)) $(TILE)/synth.v $(TOP)/synth.v \
	$(RATIO_BENCH_FILES)

.PHONY: crossing-ratios test-crossing-ratios
crossing-ratios: $(foreach level,rtl netlist,$(foreach ratio,$(RATIO_NAMES),$(foreach run,$(RATIO_RUNS), \
	$(RATIOS)/$(level)/$(ratio)/$(run).pass)))

$(RATIOS)/rtl/files.f: $(addprefix $(SOURCE)/,$(RATIO_RTL_FILES))
	mkdir -p $(@D)
	printf '%s\n' $(RATIO_RTL_FILES) > $@

$(RATIOS)/netlist/files.f: $(addprefix $(SOURCE)/,$(filter-out $(SCAN)/% $(TILE)/% $(TOP)/%,$(RATIO_NETLIST_FILES))) \
		$(SCAN)/cells.v $(TILE)/synth.v $(TOP)/synth.v
	mkdir -p $(@D)
	printf '%s\n' $(RATIO_NETLIST_FILES) > $@

# every run at each ratio, as RATIO/NAME
$(RATIOS)/%/runs.txt: $(SOURCE)/$(TOP_DESIGN) $(SOURCE)/tests/ratios.mk
	mkdir -p $(@D)
	$(bench_runs) > $(@D)/bench_runs.txt
	( $(foreach ratio,$(RATIO_NAMES),sed 's|^\([^ ]*\)\(.*\)$$|$(ratio)/\1\2 +period_ns=$(RATIO_PERIOD_$(ratio))|' $(@D)/bench_runs.txt;) ) > $@

# one compile of each level for all its runs; a run without an exit code, such as one of a compile that failed,
# stops here
$(RATIOS)/%/runs.done: $(RATIOS)/%/files.f $(RATIOS)/%/runs.txt
	$(call simulate_runs,$(RATIO_BENCH),$<,$(@D)/runs.txt,$(@D)/logs) || true
	cut -d ' ' -f 1 $(@D)/runs.txt | while read -r name; do \
		test -s $(@D)/logs/$$name.status || { tail -20 $(@D)/logs/simulator.log; echo "$$name: no result"; exit 1; }; \
	done
	touch $@

# a run passes when it exits 0 and its last line is BENCH PASS, with no BENCH FAIL before it
ratio_verdict = test "$$(cat $(1).status)" = 0 && test "$$(tail -n 1 $(1).log)" = 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1).log \
	|| { grep -m 3 'BENCH FAIL' $(1).log || tail -n 5 $(1).log; echo "$(1).log: the run failed"; exit 1; }

$(RATIOS)/rtl/%.pass: $(RATIOS)/rtl/runs.done
	mkdir -p $(@D)
	$(call ratio_verdict,$(RATIOS)/rtl/logs/$*)
	touch $@

$(RATIOS)/netlist/%.pass: $(RATIOS)/netlist/runs.done
	mkdir -p $(@D)
	$(call ratio_verdict,$(RATIOS)/netlist/logs/$*)
	touch $@

# handshake mutants, each a copy of one source or of the top's netlist edited by its case, on which the self-test
# run must fail at each ratio named with the line given
RATIO_MUTANT_RUN = test_inject.seed_8
RATIO_RTL_MUTANTS = ratio_start_acknowledge_pulse ratio_status_crossing_slow ratio_status_acknowledge_pulse
RATIO_NETLIST_MUTANTS = ratio_netlist_start_acknowledge_pulse ratio_netlist_status_crossing_slow \
	ratio_netlist_status_acknowledge_pulse

test-crossing-ratios: $(foreach mutant,$(RATIO_RTL_MUTANTS),$(RATIOS)/rtl_mutants/$(mutant)/mutant.fail) \
	$(foreach mutant,$(RATIO_NETLIST_MUTANTS),$(RATIOS)/netlist_mutants/$(mutant)/mutant.fail)

RATIO_SOURCE_ratio_start_acknowledge_pulse = rtl/mxu_host_start.sv
RATIO_FAILS_ratio_start_acknowledge_pulse = 15_8 17_8
RATIO_FAILURE_ratio_start_acknowledge_pulse_15_8 = start of pass [0-9]+ answered ERROR
RATIO_FAILURE_ratio_start_acknowledge_pulse_17_8 = PENDING low before STATUS shows the accepted pass

# passes at the grade's own period, where the fabric clock stays at two core periods
RATIO_SOURCE_ratio_status_crossing_slow = rtl/mxu_host_status.sv
RATIO_FAILS_ratio_status_crossing_slow = 15_8 17_8
RATIO_FAILURE_ratio_status_crossing_slow_15_8 = read of 008: error 0 data [0-9a-f]+, expected [0-9a-f]+ under mask 00000007
RATIO_FAILURE_ratio_status_crossing_slow_17_8 = START write sampled at fabric edge [0-9]+ answered ERROR

# passes at the grade's own period and at 15/8, since only at 17/8 can the status request fall for two core cycles,
# less than a fabric cycle
RATIO_SOURCE_ratio_status_acknowledge_pulse = rtl/mxu_host_status.sv
RATIO_FAILS_ratio_status_acknowledge_pulse = 17_8
RATIO_FAILURE_ratio_status_acknowledge_pulse_17_8 = register 008 reads [0-9a-f]+ \(error 0\), expected [0-9a-f]+ under mask ffff0007

# the same changes in the top's netlist
RATIO_FAILS_ratio_netlist_start_acknowledge_pulse = $(RATIO_FAILS_ratio_start_acknowledge_pulse)
RATIO_FAILURE_ratio_netlist_start_acknowledge_pulse_15_8 = $(RATIO_FAILURE_ratio_start_acknowledge_pulse_15_8)
RATIO_FAILURE_ratio_netlist_start_acknowledge_pulse_17_8 = $(RATIO_FAILURE_ratio_start_acknowledge_pulse_17_8)

RATIO_FAILS_ratio_netlist_status_crossing_slow = $(RATIO_FAILS_ratio_status_crossing_slow)
RATIO_FAILURE_ratio_netlist_status_crossing_slow_15_8 = $(RATIO_FAILURE_ratio_status_crossing_slow_15_8)
RATIO_FAILURE_ratio_netlist_status_crossing_slow_17_8 = $(RATIO_FAILURE_ratio_status_crossing_slow_17_8)

RATIO_FAILS_ratio_netlist_status_acknowledge_pulse = $(RATIO_FAILS_ratio_status_acknowledge_pulse)
RATIO_FAILURE_ratio_netlist_status_acknowledge_pulse_17_8 = $(RATIO_FAILURE_ratio_status_acknowledge_pulse_17_8)

# the mutant's copy in place of its original in the level's list, which must change
define ratio_mutant_files
	mkdir -p $(@D)
	! cmp -s $(1) $(@D)/$(notdir $(1))
	sed 's|^$(1)$$|$(@D)/$(notdir $(1))|' $(2) > $@
	grep -q -x -F '$(@D)/$(notdir $(1))' $@
endef

$(RATIOS)/rtl_mutants/%/files.f: $(RATIOS)/rtl/files.f $(SOURCE)/tests/cases/%.sed
	mkdir -p $(@D)
	sed -f tests/cases/$*.sed $(RATIO_SOURCE_$*) > $(@D)/$(notdir $(RATIO_SOURCE_$*))
	$(call ratio_mutant_files,$(RATIO_SOURCE_$*),$<)

$(RATIOS)/netlist_mutants/%/files.f: $(RATIOS)/netlist/files.f $(SOURCE)/tests/cases/%.py
	mkdir -p $(@D)
	python3 tests/cases/$*.py $(TOP)/synth.v $(@D)/synth.v
	$(call ratio_mutant_files,$(TOP)/synth.v,$<)

# the mutant's run at each ratio that it must fail, as RATIO
define ratio_mutant_runs
	mkdir -p $(@D)
	$(bench_runs) | grep '^$(RATIO_MUTANT_RUN) ' > $(@D)/bench_run.txt
	( $(foreach ratio,$(RATIO_FAILS_$*),sed 's|^[^ ]*\(.*\)$$|$(ratio)\1 +period_ns=$(RATIO_PERIOD_$(ratio))|' $(@D)/bench_run.txt;) ) > $@
endef

$(RATIOS)/rtl_mutants/%/runs.txt: $(SOURCE)/$(TOP_DESIGN) $(SOURCE)/tests/ratios.mk
	$(ratio_mutant_runs)

$(RATIOS)/netlist_mutants/%/runs.txt: $(SOURCE)/$(TOP_DESIGN) $(SOURCE)/tests/ratios.mk
	$(ratio_mutant_runs)

$(RATIOS)/%/mutant.fail: $(RATIOS)/%/files.f $(RATIOS)/%/runs.txt
	! { $(call simulate_runs,$(RATIO_BENCH),$<,$(@D)/runs.txt,$(@D)/logs); }
	$(foreach ratio,$(RATIO_FAILS_$(notdir $*)), \
		test "$$(cat $(@D)/logs/$(ratio).status)" != 0 || { echo '$(notdir $*) passed at $(ratio)'; exit 1; }; \
		grep -m 1 -E 'BENCH FAIL .*$(RATIO_FAILURE_$(notdir $*)_$(ratio))' $(@D)/logs/$(ratio).log \
			|| { tail -n 5 $(@D)/logs/$(ratio).log; echo '$(notdir $*) at $(ratio): not the failure that it must give'; exit 1; }; \
		echo 'fails as it must at $(ratio): $(RATIO_FAILURE_$(notdir $*)_$(ratio))';)
	touch $@

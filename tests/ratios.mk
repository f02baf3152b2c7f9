# the locked testbench at two more core periods, on the sources and on the grade's synthesized netlists
# at the grade's 833.33 ps the fabric clock (1.66667 ns) is almost exactly two core periods, so the crossing runs walk
# through almost no phases, which 888.89 ps (a ratio of 15/8) and 784.31 ps (17/8) restore
RATIOS = $(BUILD)/ratios
RATIO_NAMES = 15_8 17_8
RATIO_PERIOD_2_1 = 0.83333
RATIO_PERIOD_15_8 = 0.88889
RATIO_PERIOD_17_8 = 0.78431
RATIO_BENCH := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(TOP_DESIGN))

# every run of the bench of design file $(1) by a name made of its plusargs (test_normal.seed_1), one line
# "NAME PLUSARGS" each
design_runs = python3 -c 'import json, sys; [print(arguments.replace("+", "").replace("=", "_").replace(" ", "."), arguments) \
	for arguments in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(1)
bench_runs = $(call design_runs,$(TOP_DESIGN))
RATIO_RUNS := $(shell $(bench_runs) | cut -d ' ' -f 1)

RATIO_BENCH_FILES := $(call bench_files,$(TOP_DESIGN))
RATIO_MODELS := $(wildcard model/sram/*.sv) tests/scan/clock_gate_cell.sv
# on the sources, checks bound to the start and status handshakes, whose names no netlist keeps
RATIO_RTL_FILES := $(TOP_RTL) $(RATIO_MODELS) $(RATIO_BENCH_FILES) tb/mxu_tb_start_copy.sv \
	tb/mxu_tb_status_handshake.sv

# the tile is a black box in the top's netlist, and the bench's model reads the sources' package
RATIO_NETLIST_FILES := $(SCAN)/cells.v $(RATIO_MODELS) $(filter %_pkg.sv,$(TOP_RTL)) $(TILE)/synth.v $(TOP)/synth.v \
	$(RATIO_BENCH_FILES)
RATIO_FINAL_FILES := $(SCAN)/cells.v $(RATIO_MODELS) $(filter %_pkg.sv,$(TOP_RTL)) $(TILE)/final.v $(TOP)/final.v \
	$(RATIO_BENCH_FILES)

# the sources and synthesized netlists in CI; the final netlists of both levels, and the sources at the grade's own
# period, in the sign-off run beside sign-off's own runs at that period
.PHONY: crossing-ratios crossing-ratios-final status-latency test-crossing-ratios
crossing-ratios: $(foreach level,rtl netlist,$(foreach ratio,$(RATIO_NAMES),$(foreach run,$(RATIO_RUNS), \
	$(RATIOS)/$(level)/$(ratio)/$(run).pass)))
crossing-ratios-final: $(foreach ratio,$(RATIO_NAMES),$(foreach run,$(RATIO_RUNS),$(RATIOS)/final/$(ratio)/$(run).pass))

$(RATIOS)/rtl/files.f: $(addprefix $(SOURCE)/,$(RATIO_RTL_FILES))
	mkdir -p $(@D)
	printf '%s\n' $(RATIO_RTL_FILES) > $@

$(RATIOS)/netlist/files.f: $(addprefix $(SOURCE)/,$(filter-out $(SCAN)/% $(TILE)/% $(TOP)/%,$(RATIO_NETLIST_FILES))) \
		$(SCAN)/cells.v $(TILE)/synth.v $(TOP)/synth.v
	mkdir -p $(@D)
	printf '%s\n' $(RATIO_NETLIST_FILES) > $@

$(RATIOS)/final/files.f: $(addprefix $(SOURCE)/,$(filter-out $(SCAN)/% $(TILE)/% $(TOP)/%,$(RATIO_FINAL_FILES))) \
		$(SCAN)/cells.v $(TILE)/final.v $(TOP)/final.v
	mkdir -p $(@D)
	printf '%s\n' $(RATIO_FINAL_FILES) > $@

# every run at each ratio, as RATIO/NAME; the sources also at the grade's own period for the status latency
$(RATIOS)/%/runs.txt: $(SOURCE)/$(TOP_DESIGN) $(SOURCE)/tests/ratios.mk
	mkdir -p $(@D)
	$(bench_runs) > $(@D)/bench_runs.txt
	( $(foreach ratio,$(RATIO_NAMES),sed 's|^\([^ ]*\)\(.*\)$$|$(ratio)/\1\2 +period_ns=$(RATIO_PERIOD_$(ratio))|' $(@D)/bench_runs.txt;) ) > $@

$(RATIOS)/rtl_2_1/runs.txt: $(SOURCE)/$(TOP_DESIGN) $(SOURCE)/tests/ratios.mk
	mkdir -p $(@D)
	$(bench_runs) | sed 's|^\([^ ]*\)\(.*\)$$|2_1/\1\2 +period_ns=$(RATIO_PERIOD_2_1)|' > $@

$(RATIOS)/rtl_2_1/files.f: $(RATIOS)/rtl/files.f
	mkdir -p $(@D)
	cp $< $@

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

$(RATIOS)/final/%.pass: $(RATIOS)/final/runs.done
	mkdir -p $(@D)
	$(call ratio_verdict,$(RATIOS)/final/logs/$*)
	touch $@

$(RATIOS)/rtl_2_1/%.pass: $(RATIOS)/rtl_2_1/runs.done
	mkdir -p $(@D)
	$(call ratio_verdict,$(RATIOS)/rtl_2_1/logs/$*)
	touch $@

# the status latency at the three periods on the sources and at two on the final netlists: the largest of each
# field, from the runs' figure lines, and every miss of the specification's 12 fabric cycles, which fails
# LEVEL/RATIO/NAME's log
ratio_log = $(RATIOS)/$(firstword $(subst /, ,$(1)))/logs/$(patsubst $(firstword $(subst /, ,$(1)))/%,%,$(1)).log
STATUS_LATENCY_RUNS = $(foreach run,$(RATIO_RUNS),rtl_2_1/2_1/$(run) \
	$(foreach level,rtl final,$(foreach ratio,$(RATIO_NAMES),$(level)/$(ratio)/$(run))))
status-latency: $(RATIOS)/status_latency.txt
$(RATIOS)/status_latency.txt: $(SOURCE)/tests/status_latency.py $(STATUS_LATENCY_RUNS:%=$(RATIOS)/%.pass)
	python3 tests/status_latency.py $(foreach run,$(STATUS_LATENCY_RUNS),$(call ratio_log,$(run))) \
		> $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# the latency summary passes a run without a miss, and fails one whose figures are gone
STATUS_LATENCY_CLEAN = rtl/logs/17_8/test_workload.seed_2.log
.PHONY: test-status-latency
test-status-latency: $(RATIOS)/status_latency_clean.pass $(RATIOS)/status_latency_no_figure.fail
$(RATIOS)/status_latency_clean.pass: $(SOURCE)/tests/status_latency.py $(RATIOS)/rtl/17_8/test_workload.seed_2.pass
	python3 tests/status_latency.py $(RATIOS)/$(STATUS_LATENCY_CLEAN) > $(basename $@).log || { cat $(basename $@).log; exit 1; }
	touch $@

$(RATIOS)/status_latency_no_figure.fail: $(SOURCE)/tests/status_latency.py $(RATIOS)/rtl/17_8/test_workload.seed_2.pass
	mkdir -p $(dir $(basename $@)/$(STATUS_LATENCY_CLEAN))
	grep -v '^FIGURE status_latency' $(RATIOS)/$(STATUS_LATENCY_CLEAN) > $(basename $@)/$(STATUS_LATENCY_CLEAN)
	! python3 tests/status_latency.py $(basename $@)/$(STATUS_LATENCY_CLEAN) > $(basename $@).log
	grep -q 'no status latency figure' $(basename $@).log
	echo 'the summary fails a run without figures, as it must'
	touch $@

# handshake mutants, each a copy of one source or of the top's netlist edited by its case, on which the self-test
# run must fail at each ratio named with the line given
RATIO_MUTANT_RUN = test_inject.seed_8
RATIO_RTL_MUTANTS = ratio_start_acknowledge_pulse ratio_status_crossing_slow ratio_status_acknowledge_pulse \
	status_acknowledge_seven start_accept_reset
RATIO_NETLIST_MUTANTS = ratio_netlist_start_acknowledge_pulse ratio_netlist_status_crossing_slow \
	ratio_netlist_status_acknowledge_pulse

test-crossing-ratios: $(foreach mutant,$(RATIO_RTL_MUTANTS),$(RATIOS)/rtl_mutants/$(mutant)/mutant.fail) \
	$(foreach mutant,$(RATIO_NETLIST_MUTANTS),$(RATIOS)/netlist_mutants/$(mutant)/mutant.fail)

RATIO_SOURCE_ratio_start_acknowledge_pulse = rtl/mxu_host_start.sv
RATIO_MUTANT_RUNS_ratio_start_acknowledge_pulse = test_normal.seed_1 test_inject.seed_8
RATIO_FAILS_ratio_start_acknowledge_pulse = 2_1 15_8 17_8
RATIO_FAILURE_ratio_start_acknowledge_pulse = status: read of 008 .*which the core side has not held

# the status crossing slowed by two fabric and five core stages, the specification's 12 fabric cycles missed
RATIO_SOURCE_ratio_status_crossing_slow = rtl/mxu_host_status.sv
RATIO_MUTANT_RUNS_ratio_status_crossing_slow = test_normal.seed_1 test_inject.seed_8
RATIO_FAILS_ratio_status_crossing_slow = 2_1 15_8 17_8
RATIO_FAILURE_ratio_status_crossing_slow = status: read of 0[01][08c] .*a value the core side held before

# only at 17/8 can the status request fall for two core cycles, less than a fabric cycle, so that the bench sees the
# handshake fail; at every period the check bound to the status handshake sees the core's acknowledge fall while the
# fabric side still holds it
RATIO_SOURCE_ratio_status_acknowledge_pulse = rtl/mxu_host_status.sv
RATIO_MUTANT_RUNS_ratio_status_acknowledge_pulse = test_normal.seed_1 test_inject.seed_8
RATIO_FAILS_ratio_status_acknowledge_pulse = 2_1 15_8 17_8
RATIO_FAILURE_LINE_ratio_status_acknowledge_pulse = mxu_tb_status_handshake.sv:[0-9]+: .*assertion failed

RATIO_SOURCE_status_acknowledge_seven = rtl/mxu_host_status.sv
RATIO_MUTANT_RUNS_status_acknowledge_seven = test_normal.seed_1 test_workload.seed_2 test_inject.seed_8
RATIO_FAILS_status_acknowledge_seven = 2_1 15_8 17_8
RATIO_FAILURE_status_acknowledge_seven = status: read of 0[01][08c] .*a value the core side held before

# no port shows the copy that loads at the first edge of a fabric reset, so the check bound to the start handshake
# in the sources' runs, which asserts that the copy changes only at an acceptance or in reset, catches it
RATIO_SOURCE_start_accept_reset = rtl/mxu_host_start.sv
RATIO_MUTANT_RUNS_start_accept_reset = test_resets.seed_6 test_inject.seed_8 test_crossings.seed_9
RATIO_FAILS_start_accept_reset = 2_1 15_8 17_8
RATIO_FAILURE_LINE_start_accept_reset = mxu_tb_start_copy.sv:[0-9]+: .*assertion failed

# the same changes in the top's netlist
RATIO_MUTANT_RUNS_ratio_netlist_start_acknowledge_pulse = $(RATIO_MUTANT_RUNS_ratio_start_acknowledge_pulse)
RATIO_FAILS_ratio_netlist_start_acknowledge_pulse = 15_8 17_8
RATIO_FAILURE_ratio_netlist_start_acknowledge_pulse = $(RATIO_FAILURE_ratio_start_acknowledge_pulse)

RATIO_MUTANT_RUNS_ratio_netlist_status_crossing_slow = $(RATIO_MUTANT_RUNS_ratio_status_crossing_slow)
RATIO_FAILS_ratio_netlist_status_crossing_slow = 15_8 17_8
RATIO_FAILURE_ratio_netlist_status_crossing_slow = $(RATIO_FAILURE_ratio_status_crossing_slow)

RATIO_FAILS_ratio_netlist_status_acknowledge_pulse = 17_8
RATIO_FAILURE_ratio_netlist_status_acknowledge_pulse = .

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

# the mutant's runs at each ratio that it must fail, as RATIO/NAME
define ratio_mutant_runs
	mkdir -p $(@D)
	$(bench_runs) | grep $(foreach run,$(or $(RATIO_MUTANT_RUNS_$*),$(RATIO_MUTANT_RUN)),-e '^$(run) ') > $(@D)/bench_runs.txt
	( $(foreach ratio,$(RATIO_FAILS_$*),sed 's|^\([^ ]*\)\(.*\)$$|$(ratio)/\1\2 +period_ns=$(RATIO_PERIOD_$(ratio))|' \
		$(@D)/bench_runs.txt;) ) > $@
endef

$(RATIOS)/rtl_mutants/%/runs.txt: $(SOURCE)/$(TOP_DESIGN) $(SOURCE)/tests/ratios.mk
	$(ratio_mutant_runs)

$(RATIOS)/netlist_mutants/%/runs.txt: $(SOURCE)/$(TOP_DESIGN) $(SOURCE)/tests/ratios.mk
	$(ratio_mutant_runs)

# caught at a ratio when one of its runs there fails with the line given, a bench failure unless the mutant
# names a line of its own
ratio_failure = $(or $(RATIO_FAILURE_LINE_$(1)),BENCH FAIL .*$(or $(RATIO_FAILURE_$(1)_$(2)),$(RATIO_FAILURE_$(1))))

$(RATIOS)/%/mutant.fail: $(RATIOS)/%/files.f $(RATIOS)/%/runs.txt
	! { $(call simulate_runs,$(RATIO_BENCH),$<,$(@D)/runs.txt,$(@D)/logs); }
	$(foreach ratio,$(RATIO_FAILS_$(notdir $*)), \
		grep -m 1 -E '$(call ratio_failure,$(notdir $*),$(ratio))' $(@D)/logs/$(ratio)/*.log \
			|| { echo '$(notdir $*) at $(ratio): no run gave the failure that it must give'; exit 1; }; \
		echo 'fails as it must at $(ratio)';)
	touch $@

# proofs on the sources, each in a folder of its own, with the checkout's paths put into its script; a proof passes
# only when the solver proves it, and its bad input must fail
PROOFS = $(BUILD)/proofs
PROOF_FILES = $(wildcard tests/proofs/*)
run_proof = rm -rf $(@D) && mkdir -p $(@D) && sed -e 's|@PROOFS@|$(abspath tests/proofs)|' -e 's|@RTL@|$(abspath $(2))|' \
	-e 's|@MUTANT@|$(abspath $(3))|' -e 's|@SOURCE@|$(abspath .)|' tests/proofs/$(1).sby > $(@D)/$(1).sby \
	&& cd $(@D) && sby -f -d work $(1).sby > sby.log 2>&1

.PHONY: proofs test-proofs proof-stall-after-scale-write
proofs: $(PROOFS)/column_beat_unread/proof.pass $(PROOFS)/start_accept_reset/proof.pass
test-proofs: $(PROOFS)/column_beat_unread_bad/proof.fail $(PROOFS)/start_accept_reset_bad/proof.fail \
	$(PROOFS)/stall_after_scale_write_bad/proof.fail

# the checker's column_beat is never read while it holds its reset value, so the mutant of that value is
# equivalent outside scan; the bad input drops column_valid's reset
$(PROOFS)/column_beat_unread/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	$(call run_proof,column_beat_unread,rtl) || { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

$(PROOFS)/column_beat_unread_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	rm -rf $(PROOFS)/mutants/column_valid_reset
	mkdir -p $(PROOFS)/mutants/column_valid_reset
	cp rtl/*.sv $(PROOFS)/mutants/column_valid_reset/
	sed -i '/^      column_beat <= .0;$$/{n;/^      column_valid <= 1.b0;$$/d}' $(PROOFS)/mutants/column_valid_reset/mxu_checker.sv
	! cmp -s rtl/mxu_checker.sv $(PROOFS)/mutants/column_valid_reset/mxu_checker.sv
	! ( $(call run_proof,column_beat_unread,$(PROOFS)/mutants/column_valid_reset) )
	grep 'failed assertion' $(@D)/sby.log
	touch $@

# the start acceptance without its reset term gives the same bus responses and start pulses, and the same copy
# while a pass may read it, as the sources; the bad input is the start acknowledge fed as the one-cycle accept,
# which the bus shows
$(PROOFS)/start_accept_reset/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL) tests/cases/start_accept_reset.sed)
	mkdir -p $(PROOFS)/mutants/start_accept_reset
	sed -f tests/cases/start_accept_reset.sed rtl/mxu_host_start.sv > $(PROOFS)/mutants/start_accept_reset/mxu_host_start.sv
	$(call run_proof,start_accept_reset,rtl,$(PROOFS)/mutants/start_accept_reset/mxu_host_start.sv) \
		|| { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

$(PROOFS)/start_accept_reset_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL) \
		tests/cases/ratio_start_acknowledge_pulse.sed)
	mkdir -p $(PROOFS)/mutants/start_acknowledge_pulse
	sed -f tests/cases/ratio_start_acknowledge_pulse.sed rtl/mxu_host_start.sv \
		> $(PROOFS)/mutants/start_acknowledge_pulse/mxu_host_start.sv
	! ( $(call run_proof,start_accept_reset,rtl,$(PROOFS)/mutants/start_acknowledge_pulse/mxu_host_start.sv) )
	grep 'failed assertion' $(@D)/sby.log
	touch $@

# no_stall_after_scale_write on the top's sources, which would show the tile's survivor equivalent; it was not
# decided within its time-out and stands as undecided, so it is outside the sign-off run; its bad input lets a
# scale beat leave during a pass
proof-stall-after-scale-write: $(PROOFS)/stall_after_scale_write/proof.pass
$(PROOFS)/stall_after_scale_write/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	$(call run_proof,stall_after_scale_write,rtl) || { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

$(PROOFS)/stall_after_scale_write_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	rm -rf $(PROOFS)/mutants/scale_write_in_pass
	mkdir -p $(PROOFS)/mutants/scale_write_in_pass
	cp rtl/*.sv $(PROOFS)/mutants/scale_write_in_pass/
	sed -i 's/^  assign idle = ~busy & ~start & ~stall;$$/  assign idle = ~start \& ~stall;/' \
		$(PROOFS)/mutants/scale_write_in_pass/mxu_load.sv
	! cmp -s rtl/mxu_load.sv $(PROOFS)/mutants/scale_write_in_pass/mxu_load.sv
	! ( $(call run_proof,stall_after_scale_write,$(PROOFS)/mutants/scale_write_in_pass) )
	grep 'failed assertion' $(@D)/sby.log
	touch $@

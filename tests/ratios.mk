# the locked testbench at three core periods, on the sources and on the synthesized and final netlists
# at the grade's 833.33 ps the fabric clock (1.66667 ns) is almost exactly two core periods, so the crossing runs walk
# through almost no phases, which 888.89 ps (a ratio of 15/8) and 784.31 ps (17/8) restore
RATIOS = $(BUILD)/ratios
RATIO_NAMES = 2_1 15_8 17_8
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
# on the sources, checks bound to the start and status handshakes and to the status snapshot, whose names no
# netlist keeps
RATIO_BOUND_FILES = tb/mxu_tb_start_copy.sv tb/mxu_tb_status_handshake.sv tb/mxu_tb_snapshot_hold.sv
RATIO_RTL_FILES := $(TOP_RTL) $(RATIO_MODELS) $(RATIO_BENCH_FILES) $(RATIO_BOUND_FILES)

# the tile is a black box in the top's netlist, and the bench's model reads the sources' package
RATIO_NETLIST_FILES := $(SCAN)/cells.v $(RATIO_MODELS) $(filter %_pkg.sv,$(TOP_RTL)) $(TILE)/synth.v $(TOP)/synth.v \
	$(RATIO_BENCH_FILES)
RATIO_FINAL_FILES := $(SCAN)/cells.v $(RATIO_MODELS) $(filter %_pkg.sv,$(TOP_RTL)) $(TILE)/final.v $(TOP)/final.v \
	$(RATIO_BENCH_FILES)

# the sources and synthesized netlists in CI, the sources apart, since they need no synthesis; the final netlists of
# both levels in the sign-off run
.PHONY: crossing-ratios crossing-ratios-rtl crossing-ratios-netlist crossing-ratios-final status-latency \
	test-status-latency test-crossing-ratios test-crossing-ratios-rtl test-crossing-ratios-netlist
crossing-ratios: crossing-ratios-rtl crossing-ratios-netlist
ratio_passes = $(foreach ratio,$(RATIO_NAMES),$(foreach run,$(RATIO_RUNS),$(RATIOS)/$(1)/$(ratio)/$(run).pass))
crossing-ratios-rtl: $(call ratio_passes,rtl)
crossing-ratios-netlist: $(call ratio_passes,netlist)
crossing-ratios-final: $(call ratio_passes,final)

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

# the runs "NAME PLUSARGS" of $(1) at each ratio of $(2), as RATIO/NAME
ratio_runs = ( $(foreach ratio,$(2),sed 's|^\([^ ]*\)\(.*\)$$|$(ratio)/\1\2 +period_ns=$(RATIO_PERIOD_$(ratio))|' $(1);) )

# every run of the design file at each ratio, the runs that it adds included without a change here
$(RATIOS)/%/runs.txt: $(SOURCE)/$(TOP_DESIGN) $(SOURCE)/tests/ratios.mk
	mkdir -p $(@D)
	$(bench_runs) > $(@D)/bench_runs.txt
	$(call ratio_runs,$(@D)/bench_runs.txt,$(RATIO_NAMES)) > $@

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

# the status latency of every run of the three levels, LEVEL/RATIO/NAME: the largest of each field, from the runs'
# figure lines; a run that did not pass, such as one with a PENDING later than the specification's 12 fabric cycles,
# fails the summary
ratio_log = $(RATIOS)/$(firstword $(subst /, ,$(1)))/logs/$(patsubst $(firstword $(subst /, ,$(1)))/%,%,$(1)).log
STATUS_LATENCY_RUNS = $(foreach level,rtl netlist final,$(foreach ratio,$(RATIO_NAMES),$(foreach run,$(RATIO_RUNS), \
	$(level)/$(ratio)/$(run))))
status-latency: $(RATIOS)/status_latency.txt
$(RATIOS)/status_latency.txt: $(SOURCE)/tests/status_latency.py $(STATUS_LATENCY_RUNS:%=$(RATIOS)/%.pass)
	python3 tests/status_latency.py $(foreach run,$(STATUS_LATENCY_RUNS),$(call ratio_log,$(run))) \
		> $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# the latency summary passes a run without a miss, and fails one whose figures are gone and the runs of the old
# PENDING term
STATUS_LATENCY_CLEAN = rtl/logs/17_8/test_workload.seed_2.log
test-status-latency: $(RATIOS)/status_latency_clean.pass $(RATIOS)/status_latency_no_figure.fail \
	$(RATIOS)/status_latency_old_term.fail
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

# the summary fails the old term's runs on their late PENDING reads, which the bench failed on its PENDING line alone
OLD_TERM = $(RATIOS)/rtl_mutants/pending_old_term
old_term_logs = $$(cut -d ' ' -f 1 $(OLD_TERM)/runs.txt | sed 's|.*|$(OLD_TERM)/logs/&.log|')
$(RATIOS)/status_latency_old_term.fail: $(SOURCE)/tests/status_latency.py $(OLD_TERM)/mutant.fail
	! python3 tests/status_latency.py $(old_term_logs) > $(basename $@).log
	grep -E '^PENDING misses of 12 fabric cycles: [1-9]' $(basename $@).log
	grep -m 3 -E '^FAIL .*: PENDING late, [0-9.]+ fabric cycles' $(basename $@).log
	! grep '^FAIL ' $(basename $@).log | grep -v -E ': the run did not end in BENCH PASS$$|: PENDING late, |: status latency of pending [0-9.]+ fabric cycles, over 12$$|^FAIL and [0-9]+ more$$'
	! grep -h '^BENCH FAIL' $(old_term_logs) | grep -v -E '$(PENDING_FAILURE)|^BENCH FAIL [0-9]+ errors$$'
	! grep -h 'assertion failed' $(old_term_logs)
	echo 'the summary fails the runs of the old PENDING term, as it must'
	touch $@

# handshake mutants, each a copy of sources or of the top's netlist edited by its case, on which the bench must fail
# at each ratio named with the line given; RATIO_MUTANT_RUN unless the mutant names its runs
RATIO_MUTANT_RUN = test_inject.seed_8
RATIO_RTL_MUTANTS = ratio_start_acknowledge_pulse ratio_status_crossing_slow ratio_status_acknowledge_pulse \
	status_acknowledge_seven start_accept_reset snapshot_load_inverted pending_old_term load_ready_unmasked
RATIO_NETLIST_MUTANTS = ratio_netlist_start_acknowledge_pulse ratio_netlist_status_crossing_slow \
	ratio_netlist_status_acknowledge_pulse

test-crossing-ratios: test-crossing-ratios-rtl test-crossing-ratios-netlist
test-crossing-ratios-rtl: $(foreach mutant,$(RATIO_RTL_MUTANTS),$(RATIOS)/rtl_mutants/$(mutant)/mutant.fail)
test-crossing-ratios-netlist: $(foreach mutant,$(RATIO_NETLIST_MUTANTS),$(RATIOS)/netlist_mutants/$(mutant)/mutant.fail)

# the bench's failure of a PENDING later than the specification's 12 fabric cycles from edge A+1
PENDING_FAILURE = status: STATUS read at fabric edge [0-9]+: PENDING still high [0-9]+ fabric edges after edge A\+1

# the four-phase start handshake withdraws the request on the synchronized pulse, if the fabric side sees it at all,
# and PENDING then waits for an acknowledge that has already fallen
RATIO_SOURCE_ratio_start_acknowledge_pulse = rtl/mxu_host_start.sv
RATIO_MUTANT_RUNS_ratio_start_acknowledge_pulse = test_normal.seed_1 test_inject.seed_8
RATIO_FAILS_ratio_start_acknowledge_pulse = 2_1 15_8 17_8
RATIO_FAILURE_ratio_start_acknowledge_pulse = status: STATUS read .*PENDING still high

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

# the status snapshot loading while the request is high gives the fabric side's copy a fresher value that no port
# can tell from a correct one in a run without delays, so the check bound to the snapshot catches it
RATIO_SOURCE_snapshot_load_inverted = rtl/mxu_host_status.sv
RATIO_MUTANT_RUNS_snapshot_load_inverted = test_normal.seed_1 test_inject.seed_8
RATIO_FAILS_snapshot_load_inverted = 2_1 15_8 17_8
RATIO_FAILURE_LINE_snapshot_load_inverted = mxu_tb_snapshot_hold.sv:[0-9]+: .*assertion failed

# the load port's ready without the core reset's mask takes a beat at the first edge that the reset holds, which the
# bench's check of the held edges sees in the resets runs at every period
RATIO_SOURCE_load_ready_unmasked = rtl/mxu_load.sv
RATIO_MUTANT_RUNS_load_ready_unmasked = test_resets.seed_6 test_load_resets.seed_11
RATIO_FAILS_load_ready_unmasked = 2_1 15_8 17_8
RATIO_FAILURE_load_ready_unmasked = load beat to [0-9a-f]+ accepted at core edge [0-9]+, edge 3 after core_rst_n fell, which the reset holds

# the old PENDING term: the host of release 1.3.1, whose core holds its start acknowledge until a status transfer has
# carried the pass, in every run; its sources lack the snapshot's mark, so the check bound to it is left out
RATIO_OLD_TERM_SOURCES = rtl/mxu_host.sv rtl/mxu_host_start.sv rtl/mxu_host_status.sv
RATIO_MUTANT_RUNS_pending_old_term = $(RATIO_RUNS)
RATIO_FAILS_pending_old_term = 2_1 15_8 17_8
RATIO_FAILURE_pending_old_term = $(PENDING_FAILURE)

# the same changes in the top's netlist, which keeps no name that a check could be bound to, so the status
# acknowledge pulse is seen only at 17/8, where the status handshake stalls and PENDING stays high
RATIO_MUTANT_RUNS_ratio_netlist_start_acknowledge_pulse = $(RATIO_MUTANT_RUNS_ratio_start_acknowledge_pulse)
RATIO_FAILS_ratio_netlist_start_acknowledge_pulse = 2_1 15_8 17_8
RATIO_FAILURE_ratio_netlist_start_acknowledge_pulse = $(RATIO_FAILURE_ratio_start_acknowledge_pulse)

RATIO_MUTANT_RUNS_ratio_netlist_status_crossing_slow = $(RATIO_MUTANT_RUNS_ratio_status_crossing_slow)
RATIO_FAILS_ratio_netlist_status_crossing_slow = 2_1 15_8 17_8
RATIO_FAILURE_ratio_netlist_status_crossing_slow = $(RATIO_FAILURE_ratio_status_crossing_slow)

RATIO_FAILS_ratio_netlist_status_acknowledge_pulse = 17_8
RATIO_FAILURE_ratio_netlist_status_acknowledge_pulse = status: STATUS read .*PENDING still high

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

# release 1.3.1's host in place of the sources', each file of it changed, and the list without the snapshot's check
$(OLD_TERM)/files.f: $(RATIOS)/rtl/files.f $(SOURCE)/tests/cases/pending_old_term.patch \
		$(addprefix $(SOURCE)/,$(RATIO_OLD_TERM_SOURCES))
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(RATIO_OLD_TERM_SOURCES) $(@D)/rtl/
	patch -s -p1 -d $(@D) < tests/cases/pending_old_term.patch
	sed $(foreach file,$(RATIO_OLD_TERM_SOURCES),-e 's|^$(file)$$|$(@D)/$(file)|') -e '\|^tb/mxu_tb_snapshot_hold.sv$$|d' \
		$< > $@
	$(foreach file,$(RATIO_OLD_TERM_SOURCES),! cmp -s $(file) $(@D)/$(file) && grep -q -x -F '$(@D)/$(file)' $@ &&) true
	! grep -q -x -F tb/mxu_tb_snapshot_hold.sv $@

$(RATIOS)/netlist_mutants/%/files.f: $(RATIOS)/netlist/files.f $(SOURCE)/tests/cases/%.py
	mkdir -p $(@D)
	python3 tests/cases/$*.py $(TOP)/synth.v $(@D)/synth.v
	$(call ratio_mutant_files,$(TOP)/synth.v,$<)

# the mutant's runs at each ratio that it must fail, as RATIO/NAME
define ratio_mutant_runs
	mkdir -p $(@D)
	$(bench_runs) | grep $(foreach run,$(or $(RATIO_MUTANT_RUNS_$*),$(RATIO_MUTANT_RUN)),-e '^$(run) ') > $(@D)/bench_runs.txt
	$(call ratio_runs,$(@D)/bench_runs.txt,$(RATIO_FAILS_$*)) > $@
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
proofs: $(foreach proof,column_beat_unread start_accept_reset report_loaded start_ready_hold group_bound, \
	$(PROOFS)/$(proof)/proof.pass)
test-proofs: $(foreach proof,column_beat_unread start_accept_reset stall_after_scale_write report_loaded start_ready_hold \
	group_bound,$(PROOFS)/$(proof)_bad/proof.fail)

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

# the drawn mutant of report_pending's clear term changes the flag only between edges that read it, since a start
# never meets the mark of the last pass's snapshot (report_loaded) while the sequencer holds start_ready low for as
# long as start_ready_hold shows
$(PROOFS)/report_loaded/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	$(call run_proof,report_loaded,rtl) || { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

# the bad input holds the start pulse high, so that it meets the mark of its own pass's snapshot
$(PROOFS)/report_loaded_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	rm -rf $(PROOFS)/mutants/start_held
	mkdir -p $(PROOFS)/mutants/start_held
	cp rtl/*.sv $(PROOFS)/mutants/start_held/
	sed -i 's/^      start <= accept;$$/      start <= accept | start;/' $(PROOFS)/mutants/start_held/mxu_host_start.sv
	! cmp -s rtl/mxu_host_start.sv $(PROOFS)/mutants/start_held/mxu_host_start.sv
	! ( $(call run_proof,report_loaded,$(PROOFS)/mutants/start_held) )
	grep -E 'failed assertion .* step [0-9]+$$' $(@D)/sby.log
	touch $@

$(PROOFS)/start_ready_hold/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	$(call run_proof,start_ready_hold,rtl) || { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

# the bad input takes start_ready from the registered busy, which is still low at the edge after a start
$(PROOFS)/start_ready_hold_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	rm -rf $(PROOFS)/mutants/start_ready_late
	mkdir -p $(PROOFS)/mutants/start_ready_late
	cp rtl/*.sv $(PROOFS)/mutants/start_ready_late/
	sed -i 's/^      start_ready <= ~busy_next & load_empty_next;$$/      start_ready <= ~busy \& load_empty_next;/' \
		$(PROOFS)/mutants/start_ready_late/mxu_seq.sv
	! cmp -s rtl/mxu_seq.sv $(PROOFS)/mutants/start_ready_late/mxu_seq.sv
	! ( $(call run_proof,start_ready_hold,$(PROOFS)/mutants/start_ready_late) )
	grep -E 'failed assertion .* step [0-9]+$$' $(@D)/sby.log
	touch $@

# a group number that the checker logs is at most 264, and a pass's fault count at most 269, so the drawn mutants
# of bit 15 of the checker's head group and bit 14 of the fault count are equivalent; the bad input counts a group
# at every edge at which a stall holds the last sum
$(PROOFS)/group_bound/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	$(call run_proof,group_bound,rtl) || { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

$(PROOFS)/group_bound_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES) $(TOP_RTL))
	rm -rf $(PROOFS)/mutants/push_in_stall
	mkdir -p $(PROOFS)/mutants/push_in_stall
	cp rtl/*.sv $(PROOFS)/mutants/push_in_stall/
	sed -i 's/^  assign push = sum_done & ~stall;$$/  assign push = sum_done;/' $(PROOFS)/mutants/push_in_stall/mxu_predictor.sv
	! cmp -s rtl/mxu_predictor.sv $(PROOFS)/mutants/push_in_stall/mxu_predictor.sv
	! ( $(call run_proof,group_bound,$(PROOFS)/mutants/push_in_stall) )
	grep -E 'failed assertion .* step [0-9]+$$' $(@D)/sby.log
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

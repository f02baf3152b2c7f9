# the patched bench of the metal-only change at the three core periods, on the patched sources and on the change's
# final netlist; the runs and bench files are read from the patched design file when a level's lists are written, so
# that runs which the patch adds take part without a change here
PENDING = $(RATIOS)/pending
PENDING_DESIGN = $(METAL)/design.json
PENDING_RATIOS = 2_1 15_8 17_8
PENDING_NETLIST ?= $(METAL)/final.v

# the patched package, which the bench's model reads on the netlist too
pending_package = $(filter %_pkg.sv,$(call design_files,$(PENDING_DESIGN)))

# the runs "NAME PLUSARGS" of file $(2) at each ratio of $(1), as RATIO/NAME
ratio_runs = $(foreach ratio,$(1),sed 's|^\([^ ]*\)\(.*\)$$|$(ratio)/\1\2 +period_ns=$(RATIO_PERIOD_$(ratio))|' $(2);)

.PHONY: pending-ratios pending-ratios-rtl pending-ratios-final status-latency-pending test-status-latency-pending \
	test-pending-mutants
pending-ratios: pending-ratios-rtl pending-ratios-final
pending-ratios-rtl: $(PENDING)/rtl/runs.pass
pending-ratios-final: $(PENDING)/final/runs.pass

# on the sources, the checks bound to the start and status handshakes, as on the release's sources, and the
# patch's own check that the status snapshot holds while the fabric side may copy it
PENDING_BOUND = $(METAL)/src/tb/mxu_tb_snapshot_hold.sv
$(PENDING)/rtl/files.f: $(PENDING_DESIGN) $(addprefix $(METAL)/src/,$(ECO_COPIED)) $(PENDING_BOUND) \
		$(addprefix $(SOURCE)/,$(RATIO_MODELS) tb/mxu_tb_start_copy.sv tb/mxu_tb_status_handshake.sv)
	mkdir -p $(@D)
	printf '%s\n' $(call design_files,$(PENDING_DESIGN)) $(RATIO_MODELS) $(call bench_files,$(PENDING_DESIGN)) \
		tb/mxu_tb_start_copy.sv tb/mxu_tb_status_handshake.sv $(PENDING_BOUND) > $@

$(PENDING)/final/files.f: $(PENDING_DESIGN) $(addprefix $(METAL)/src/,$(ECO_COPIED)) $(addprefix $(SOURCE)/,$(RATIO_MODELS)) \
		$(SCAN)/cells.v $(TILE)/final.v $(PENDING_NETLIST)
	mkdir -p $(@D)
	printf '%s\n' $(SCAN)/cells.v $(RATIO_MODELS) $(pending_package) $(TILE)/final.v $(PENDING_NETLIST) \
		$(call bench_files,$(PENDING_DESIGN)) > $@

$(PENDING)/rtl/runs.txt $(PENDING)/final/runs.txt: $(PENDING_DESIGN) $(SOURCE)/tests/pending.mk
	mkdir -p $(@D)
	$(call design_runs,$(PENDING_DESIGN)) > $(@D)/bench_runs.txt
	( $(call ratio_runs,$(PENDING_RATIOS),$(@D)/bench_runs.txt) ) > $@

# every run of the level's list passes, each judged as ratios.mk judges one
$(PENDING)/%/runs.pass: $(PENDING)/%/runs.done
	failed=0; \
	for name in $$(cut -d ' ' -f 1 $(@D)/runs.txt); do \
		( $(call ratio_verdict,$(@D)/logs/$$name) ) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "$*: $$failed of $$(wc -l < $(@D)/runs.txt) runs failed"; exit 1; }
	echo "$*: $$(wc -l < $(@D)/runs.txt) runs passed"
	touch $@

# the status latency of every run of both levels, which must show no PENDING miss
pending_logs = $$(cut -d ' ' -f 1 $(PENDING)/$(1)/runs.txt | sed 's|.*|$(PENDING)/$(1)/logs/&.log|')
status-latency-pending: $(PENDING)/status_latency.txt
$(PENDING)/status_latency.txt: $(SOURCE)/tests/status_latency.py $(PENDING)/rtl/runs.pass $(PENDING)/final/runs.pass
	python3 tests/status_latency.py $(call pending_logs,rtl) $(call pending_logs,final) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# the same summary on the release's runs, the change's before figure, fails on their PENDING misses alone
test-status-latency-pending: $(PENDING)/status_latency_release.fail
$(PENDING)/status_latency_release.fail: $(SOURCE)/tests/status_latency.py $(STATUS_LATENCY_RUNS:%=$(RATIOS)/%.pass)
	mkdir -p $(@D)
	! python3 tests/status_latency.py $(foreach run,$(STATUS_LATENCY_RUNS),$(call ratio_log,$(run))) > $(basename $@).log
	grep '^PENDING misses of 12 fabric cycles: [1-9]' $(basename $@).log
	grep -m 3 -E '^FAIL .*: PENDING fell [0-9.]+ fabric cycles after the acceptance' $(basename $@).log
	! grep '^FAIL ' $(basename $@).log | grep -v -E 'PENDING fell|^FAIL and [0-9]+ more$$'
	echo 'the summary fails the release on its PENDING misses, as it must'
	touch $@

# mutants on the patched sources, whose bench must fail at each ratio named with the line given: the release's
# handshake mutants and the patch's own, each its case applied to the patched copy, and the old PENDING term, which
# is the release's own sources without the check bound to the snapshot's mark
PENDING_MUTANTS = $(addprefix pending_,$(RATIO_RTL_MUTANTS) snapshot_load_inverted) pending_old_term
test-pending-mutants: $(foreach mutant,$(PENDING_MUTANTS),$(PENDING)/mutants/$(mutant)/mutant.fail)

# the patched bench's failure of a PENDING later than the specification's 12 fabric cycles
PENDING_FAILURE = status: STATUS read at fabric edge [0-9]+: PENDING still high [0-9]+ fabric edges after edge A\+1
RATIO_FAILS_pending_old_term = $(PENDING_RATIOS)
RATIO_FAILURE_pending_old_term = $(PENDING_FAILURE)

# the four-phase start handshake withdraws the request on the synchronized pulse, if the fabric side sees it at all,
# and PENDING then waits for an acknowledge that has already fallen
RATIO_MUTANT_RUNS_pending_ratio_start_acknowledge_pulse = $(RATIO_MUTANT_RUNS_ratio_start_acknowledge_pulse)
RATIO_FAILS_pending_ratio_start_acknowledge_pulse = $(RATIO_FAILS_ratio_start_acknowledge_pulse)
RATIO_FAILURE_pending_ratio_start_acknowledge_pulse = status: STATUS read .*PENDING still high

RATIO_MUTANT_RUNS_pending_ratio_status_crossing_slow = $(RATIO_MUTANT_RUNS_ratio_status_crossing_slow)
RATIO_FAILS_pending_ratio_status_crossing_slow = $(RATIO_FAILS_ratio_status_crossing_slow)
RATIO_FAILURE_pending_ratio_status_crossing_slow = $(RATIO_FAILURE_ratio_status_crossing_slow)

RATIO_MUTANT_RUNS_pending_ratio_status_acknowledge_pulse = $(RATIO_MUTANT_RUNS_ratio_status_acknowledge_pulse)
RATIO_FAILS_pending_ratio_status_acknowledge_pulse = $(RATIO_FAILS_ratio_status_acknowledge_pulse)
RATIO_FAILURE_LINE_pending_ratio_status_acknowledge_pulse = $(RATIO_FAILURE_LINE_ratio_status_acknowledge_pulse)

RATIO_MUTANT_RUNS_pending_status_acknowledge_seven = $(RATIO_MUTANT_RUNS_status_acknowledge_seven)
RATIO_FAILS_pending_status_acknowledge_seven = $(RATIO_FAILS_status_acknowledge_seven)
RATIO_FAILURE_pending_status_acknowledge_seven = $(RATIO_FAILURE_status_acknowledge_seven)

RATIO_MUTANT_RUNS_pending_start_accept_reset = $(RATIO_MUTANT_RUNS_start_accept_reset)
RATIO_FAILS_pending_start_accept_reset = $(RATIO_FAILS_start_accept_reset)
RATIO_FAILURE_LINE_pending_start_accept_reset = $(RATIO_FAILURE_LINE_start_accept_reset)

# the status snapshot loading while the request is high gives the fabric side's copy a fresher value that no port
# can tell from a correct one in a run without delays, so the check bound to the snapshot catches it
RATIO_SOURCE_snapshot_load_inverted = rtl/mxu_host_status.sv
RATIO_MUTANT_RUNS_pending_snapshot_load_inverted = test_normal.seed_1 test_inject.seed_8
RATIO_FAILS_pending_snapshot_load_inverted = $(PENDING_RATIOS)
RATIO_FAILURE_LINE_pending_snapshot_load_inverted = mxu_tb_snapshot_hold.sv:[0-9]+: .*assertion failed

$(PENDING)/mutants/pending_old_term/files.f: $(PENDING)/rtl/files.f $(addprefix $(SOURCE)/,$(TOP_RTL))
	mkdir -p $(@D)
	! { $(foreach file,$(TOP_RTL),cmp -s $(file) $(METAL)/src/$(file) &&) true; }
	sed -e 's|^$(METAL)/src/rtl/|rtl/|' -e '\|^$(PENDING_BOUND)$$|d' $< > $@
	! grep -q '^$(METAL)/src/rtl/' $@

$(PENDING)/mutants/pending_%/files.f: $(PENDING)/rtl/files.f $(SOURCE)/tests/cases/%.sed
	mkdir -p $(@D)
	sed -f tests/cases/$*.sed $(METAL)/src/$(RATIO_SOURCE_$*) > $(@D)/$(notdir $(RATIO_SOURCE_$*))
	$(call ratio_mutant_files,$(METAL)/src/$(RATIO_SOURCE_$*),$<)

# the old term in every run of the list, the runs that the patch adds included
$(PENDING)/mutants/pending_old_term/runs.txt: $(PENDING_DESIGN) $(SOURCE)/tests/pending.mk
	mkdir -p $(@D)
	$(call design_runs,$(PENDING_DESIGN)) > $(@D)/bench_runs.txt
	( $(call ratio_runs,$(RATIO_FAILS_pending_old_term),$(@D)/bench_runs.txt) ) > $@

$(PENDING)/mutants/%/runs.txt: $(PENDING_DESIGN) $(SOURCE)/tests/pending.mk
	mkdir -p $(@D)
	$(call design_runs,$(PENDING_DESIGN)) | grep $(foreach run,$(RATIO_MUTANT_RUNS_$*),-e '^$(run) ') > $(@D)/bench_runs.txt
	( $(call ratio_runs,$(RATIO_FAILS_$*),$(@D)/bench_runs.txt) ) > $@

# proofs on the patched sources; the drawn mutant of report_pending's clear term changes the flag only between
# edges that read it, since a start never meets the mark of the last pass's snapshot (report_loaded) while the
# sequencer holds start_ready low for as long as start_ready_hold shows
.PHONY: pending-proofs test-pending-proofs
pending-proofs: $(PROOFS)/pending_report_loaded/proof.pass $(PROOFS)/pending_start_ready_hold/proof.pass \
	$(PROOFS)/pending_group_bound/proof.pass
test-pending-proofs: $(PROOFS)/pending_report_loaded_bad/proof.fail $(PROOFS)/pending_start_ready_hold_bad/proof.fail \
	$(PROOFS)/pending_group_bound_bad/proof.fail

$(PROOFS)/pending_report_loaded/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES)) $(METAL_RTL)
	$(call run_proof,report_loaded,$(METAL)/src/rtl) || { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

# the bad input holds the start pulse high, so that it meets the mark of its own pass's snapshot
$(PROOFS)/pending_report_loaded_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES)) $(METAL_RTL)
	rm -rf $(PROOFS)/mutants/start_held
	mkdir -p $(PROOFS)/mutants/start_held
	cp $(METAL)/src/rtl/*.sv $(PROOFS)/mutants/start_held/
	sed -i 's/^      start <= accept;$$/      start <= accept | start;/' $(PROOFS)/mutants/start_held/mxu_host_start.sv
	! cmp -s $(METAL)/src/rtl/mxu_host_start.sv $(PROOFS)/mutants/start_held/mxu_host_start.sv
	! ( $(call run_proof,report_loaded,$(PROOFS)/mutants/start_held) )
	grep -E 'failed assertion .* step [0-9]+$$' $(@D)/sby.log
	touch $@

$(PROOFS)/pending_start_ready_hold/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES)) $(METAL_RTL)
	$(call run_proof,start_ready_hold,$(METAL)/src/rtl) || { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

# the bad input takes start_ready from the registered busy, which is still low at the edge after a start
$(PROOFS)/pending_start_ready_hold_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES)) $(METAL_RTL)
	rm -rf $(PROOFS)/mutants/start_ready_late
	mkdir -p $(PROOFS)/mutants/start_ready_late
	cp $(METAL)/src/rtl/*.sv $(PROOFS)/mutants/start_ready_late/
	sed -i 's/^      start_ready <= ~busy_next & load_empty_next;$$/      start_ready <= ~busy \& load_empty_next;/' \
		$(PROOFS)/mutants/start_ready_late/mxu_seq.sv
	! cmp -s $(METAL)/src/rtl/mxu_seq.sv $(PROOFS)/mutants/start_ready_late/mxu_seq.sv
	! ( $(call run_proof,start_ready_hold,$(PROOFS)/mutants/start_ready_late) )
	grep -E 'failed assertion .* step [0-9]+$$' $(@D)/sby.log
	touch $@

# a group number that the checker logs is at most 264, and a pass's fault count at most 269, so the drawn mutants
# of bit 15 of the checker's head group and bit 14 of the fault count are equivalent; the bad input counts a group
# at every edge at which a stall holds the last sum
$(PROOFS)/pending_group_bound/proof.pass: $(addprefix $(SOURCE)/,$(PROOF_FILES)) $(METAL_RTL)
	$(call run_proof,group_bound,$(METAL)/src/rtl) || { tail -5 $(@D)/sby.log; exit 1; }
	touch $@

$(PROOFS)/pending_group_bound_bad/proof.fail: $(addprefix $(SOURCE)/,$(PROOF_FILES)) $(METAL_RTL)
	rm -rf $(PROOFS)/mutants/push_in_stall
	mkdir -p $(PROOFS)/mutants/push_in_stall
	cp $(METAL)/src/rtl/*.sv $(PROOFS)/mutants/push_in_stall/
	sed -i 's/^  assign push = sum_done & ~stall;$$/  assign push = sum_done;/' $(PROOFS)/mutants/push_in_stall/mxu_predictor.sv
	! cmp -s $(METAL)/src/rtl/mxu_predictor.sv $(PROOFS)/mutants/push_in_stall/mxu_predictor.sv
	! ( $(call run_proof,group_bound,$(PROOFS)/mutants/push_in_stall) )
	grep -E 'failed assertion .* step [0-9]+$$' $(@D)/sby.log
	touch $@

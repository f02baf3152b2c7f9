GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# synthesis: $(1) top, $(2) sources, $(3) constraints, $(4) macro views, $(5) black boxes
synthesize = RTL_FILES="$(2)" SDC_FILE=$(3) MACRO_LIBS="$(4)" BLACKBOXES="$(5)" \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl $(1) $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# one layout run of script $(1), ending on the checks $(2), with its exit code
# a name in the constraints that matches nothing stops it, as does anything else that the tool would drop or guess
layout_run = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) --no-guess --run-record $(basename $@).record.json -threads $(THREADS) -no_splash -exit \
	-log $(basename $@).log tools/hooks/stage.tcl > /dev/null

# a script run on a saved layout outside the flow's steps, such as a count of its cells
layout_script = $(LAYPNR) -no_init -exit $(1)

# one layout step, which stops make where the run fails
layout_step = $(call layout_run,$(1),$(2)) || { tail -20 $(basename $@).log; exit 1; }

# equivalence of a layout's netlist with the sources: $(1) top, $(2) sources, $(3) netlist
equivalence = tools/equivalence.sh $(1) "$(2)" $(3) $(@D)

# the registers whose next state differs between a netlist and changed sources, by proof: $(1) top,
# $(2) sources, $(3) netlist, $(4) the list to write
difference = tools/difference.sh $(1) "$(2)" $(3) $(4)

# four-state simulation of testbench $(1) on the file list $(2)
simulate_four_state = $(POPPY) sim -f $(2) --top $(1) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

# gate-level simulation of testbench $(1) on the file list $(2), from X and without delays, with its exit code
simulate_netlist_run = $(POPPY) sim -f $(2) --top $(1) --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify \
	> $(basename $@).log 2>&1

# one that stops make where the run fails
simulate_netlist = $(call simulate_netlist_run,$(1),$(2)) || { tail -20 $(basename $@).log; exit 1; }

# runs of testbench $(1) on the file list $(2) from one compile, one for each line "NAME +PLUSARG ..." of $(3), from X
# and without delays; each leaves its output in $(4)/NAME.log and its exit code in $(4)/NAME.status, the simulator's
# own log is $(4)/simulator.log, and the exit code is 0 only if every run's is
simulate_runs = rm -rf $(4) && mkdir -p $(4) && cut -d ' ' -f 2- $(3) > $(4)/plusargs.txt && \
	( $(POPPY) batch --plain -f $(2) --top $(1) --lanes $(4)/plusargs.txt --out $(4)/simulator -j 4 --threads 1 \
		--timeout 600 --timescale 1ns/1ps -nospecify > $(4)/simulator.log 2>&1; status=$$?; row=0; \
	while read -r name plusargs; do \
		mkdir -p $$(dirname $(4)/$$name); \
		cat $(4)/simulator/rows/$$row/stdout $(4)/simulator/rows/$$row/stderr > $(4)/$$name.log 2> /dev/null; \
		sed -n "s/^$$row V EXIT status=//p" $(4)/simulator/records.txt > $(4)/$$name.status 2> /dev/null; \
		row=$$((row + 1)); \
	done < $(3); exit $$status )

# a run of the testbench tops $(1) on the file list $(2) with the plusargs $(3), from X, with its exit code; with the
# SDF file $(4) on instance $(5), else without delays; where $(7) is named, the activity of instance $(5) from time
# $(6) ns is written to it, the start given as a count of 1 ps ticks
simulate_activity = $(POPPY) sim -f $(2) $(addprefix --top ,$(1)) --threads 2 --build-threads 2 --timescale 1ns/1ps \
	$(if $(4),-sdf typ:$(5)=$(4) -sdf_port_wires,-nospecify) \
	$(if $(7),--activity $(7) --activity-scope $(5) --activity-from $$(awk -v time=$(6) 'BEGIN { printf "%d", time * 1000 }')) \
	$(3) > $(basename $@).log 2>&1

# a run of testbench $(1) on the file list $(2) beside a second top $(3) that dumps what it names, with plusargs $(4)
simulate_dump = $(POPPY) sim -f $(2) --top $(1) --top $(3) --timescale 1ns/1ps $(4) > $(basename $@).log 2>&1 \
	|| { tail -20 $(basename $@).log; exit 1; }

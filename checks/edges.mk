# clock edges of the macros and read registers over the workload
# The final netlists are the default. PART_NETLIST, TOP_NETLIST or CHECK_STAGE given on the command line
# take over, since checks.mk sets its own default stage for the other netlist checks.
EDGES := $(CHECKS)/edges
EDGES_JOBS ?= 4
EDGES_TIMEOUT ?= 3600
edges_given = $(filter command line environment,$(origin $(1)))
EDGES_STAGE = $(if $(call edges_given,CHECK_STAGE),$(CHECK_STAGE),6_final)
EDGES_PART = $(if $(call edges_given,PART_NETLIST),$(PART_NETLIST),$(BUILD)/flow/fcb_part/$(EDGES_STAGE).v)
EDGES_TOP = $(if $(call edges_given,TOP_NETLIST),$(TOP_NETLIST),$(BUILD)/flow/fcb_top/$(EDGES_STAGE).v)

.PHONY: check-edges check-edges-part check-edges-top check-edges-fault

check-edges: check-edges-part check-edges-top

# $(call edges_build,DESIGN,NETLISTS,OUT): find the macros, write the monitor and build the simulation
edges_build = rm -rf $(3) && mkdir -p $(3) && \
	python3 scripts/checks/edges.py monitor $(2) --design $(1) --models $(MODEL_PATHS) --sram $(SRAM_MODELS) \
		--out $(3)/monitor.sv --files $(3)/files.f --plusargs $(3)/plusargs --nets $(3)/nets.txt && \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(EDGES_JOBS) \
		--top-module edges_run -Mdir $(3)/obj -o run -f $(3)/files.f > $(3)/build.log 2>&1

# $(call edges_sim,OUT,COUNT): the workload run, then the table. The run goes on past bench errors and the
# table is written even when the run fails, so that a bad netlist shows which macro it breaks.
edges_sim = ( timeout $(EDGES_TIMEOUT) $(1)/obj/run $$(cat $(1)/plusargs) +verilator+error+limit+1000 \
		+activity=$(1)/activity.txt \
		> $(1)/sim.log 2>&1; \
	python3 scripts/checks/edges.py report $(1)/activity.txt --nets $(1)/nets.txt --log $(1)/sim.log \
		--count $(2) > $(1)/table.txt; status=$$?; cat $(1)/table.txt; exit $$status )

check-edges-part: $(CELL_MODELS)
	test -f $(EDGES_PART)
	$(call edges_build,$(PART_DESIGN),$(EDGES_PART),$(EDGES)/fcb_part) \
		|| { tail -n 20 $(EDGES)/fcb_part/build.log; exit 1; }
	$(call edges_sim,$(EDGES)/fcb_part,7)

check-edges-top: $(CELL_MODELS)
	test -f $(EDGES_PART)
	test -f $(EDGES_TOP)
	$(call edges_build,$(TOP_DESIGN),$(EDGES_PART) $(EDGES_TOP),$(EDGES)/fcb_top) \
		|| { tail -n 20 $(EDGES)/fcb_top/build.log; exit 1; }
	$(call edges_sim,$(EDGES)/fcb_top,56)

# bad inputs
# Each netlist is the partition's with one gate broken. The check must fail on it for that macro alone, and
# on an activity file that is missing or has a line cut short.
EDGES_FAULTS := $(CHECKS)/faults/edges
edges_fault = python3 scripts/checks/edges.py fault $(EDGES_PART) $(EDGES_FAULTS)/$(1).v --design $(PART_DESIGN) \
		--models $(MODEL_PATHS) --sram $(SRAM_MODELS) --macro $(2) --gate $(3) --kind $(4) && \
	$(call edges_build,$(PART_DESIGN),$(EDGES_FAULTS)/$(1).v,$(EDGES_FAULTS)/$(1)) && \
	! $(call edges_sim,$(EDGES_FAULTS)/$(1),7) && \
	grep -q '^FAIL  $(2)/u_ram: $(5)' $(EDGES_FAULTS)/$(1)/table.txt && \
	test $$(grep -o '^FAIL  [^ ]*/u_ram:' $(EDGES_FAULTS)/$(1)/table.txt | sort -u | wc -l) -eq 1

check-edges-fault: check-edges-part
	mkdir -p $(EDGES_FAULTS)
	$(call edges_fault,ram_tied,u_coef,ram,tie,macro clock)
	$(call edges_fault,ram_late,u_state_l1,ram,delay,macro clock)
	$(call edges_fault,rd_tied,u_nav,rd,tie,read clock)
	$(call edges_fault,rd_late,u_dline_l2,rd,delay,read clock)
	! python3 scripts/checks/edges.py report $(EDGES_FAULTS)/missing.txt --nets $(EDGES)/fcb_part/nets.txt \
		--log $(EDGES)/fcb_part/sim.log --count 7 > $(EDGES_FAULTS)/missing.log
	cat $(EDGES_FAULTS)/missing.log
	grep -q '^FAIL  activity file .*missing.txt: No such file' $(EDGES_FAULTS)/missing.log
	awk 'NR == 200 { $$NF = "" } { print }' $(EDGES)/fcb_part/activity.txt > $(EDGES_FAULTS)/unparsed.txt
	! python3 scripts/checks/edges.py report $(EDGES_FAULTS)/unparsed.txt --nets $(EDGES)/fcb_part/nets.txt \
		--log $(EDGES)/fcb_part/sim.log --count 7 > $(EDGES_FAULTS)/unparsed.log
	cat $(EDGES_FAULTS)/unparsed.log
	grep -q '^FAIL  .*unparsed.txt line 200: cannot parse' $(EDGES_FAULTS)/unparsed.log

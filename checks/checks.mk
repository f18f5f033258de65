include tools/checks.mk

# netlists
# Later stages (clock tree, route, final) are checked by setting CHECK_STAGE or a netlist path on the
# command line.
BUILD ?= build
CHECKS ?= $(BUILD)/checks
PART_DESIGN ?= designs/fcb_part.json
TOP_DESIGN ?= designs/fcb_top.json
PART_RESULTS ?= $(BUILD)/flow/fcb_part
TOP_RESULTS ?= $(BUILD)/flow/fcb_top
CHECK_STAGE ?= 3_place
PART_NETLIST ?= $(BUILD)/flow/fcb_part/$(CHECK_STAGE).v
TOP_NETLIST ?= $(BUILD)/flow/fcb_top/$(CHECK_STAGE).v
# The chains are stitched again by clock leaf once the tree is built.
PART_STITCHED ?= $(BUILD)/flow/fcb_part/$(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),scan_chains.txt,scan_chains_cts.txt)
TOP_STITCHED ?= $(BUILD)/flow/fcb_top/$(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),scan_chains.txt,scan_chains_cts.txt)
PART_SYNTH ?= $(BUILD)/flow/fcb_part/synth.v
TOP_SYNTH ?= $(BUILD)/flow/fcb_top/synth.v

.PHONY: checks check-scan check-scan-part check-scan-top check-xprop check-xprop-rtl-part check-xprop-rtl-top \
	check-xprop-synth-part check-xprop-synth-top check-xprop-netlist-part check-xprop-netlist-top check-mbist \
	check-arrival check-floorplan check-targets check-faults check-scan-fault check-xprop-fault \
	check-mbist-fault check-targets-fault check-phase check-phase-fault

checks: check-scan check-xprop check-mbist check-targets check-bumps check-pins check-macro-clock check-edges check-buffers
check-scan: check-scan-part check-scan-top
check-xprop: check-xprop-rtl-part check-xprop-rtl-top check-xprop-synth-part check-xprop-synth-top \
	check-xprop-netlist-part check-xprop-netlist-top
check-faults: check-scan-fault check-xprop-fault check-mbist-fault check-targets-fault check-phase-fault \
	check-bumps-fault check-pins-fault check-edges-fault check-macro-clock-fault check-buffers-fault \
	check-correlation-fault

# cell models
# Zero-delay models written from the slow-corner Liberty of the three thresholds. Flops and latches update
# in the NBA region, so clock gates and clock buffers in a netlist give no race.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SRAM_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*))

$(CELL_MODELS): scripts/checks/liberty_cells.py
	mkdir -p $(@D)
	test -n "$(LIBERTY)"
	python3 scripts/checks/liberty_cells.py --out $@.new \
		--empty-from $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(LIBERTY)
	mv $@.new $@

# shared make functions
# scan_width reads the scan port width of a netlist, rtl_files the file list of a design description.
scan_width = $$(( $$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' $(1) | head -n 1) + 1 ))
rtl_scan_width = $$(sed -n 's/.*SCAN_CHAINS = \([0-9]*\);/\1/p' rtl/fcb_pkg.sv)
rtl_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
passed = grep -q '^$(2)' $(1) || { grep -v warning $(1) | tail -n 20; exit 1; }
MODEL_PATHS = $(CELL_MODELS) $(SRAM_MODELS)

# scan shift
# $(call scan_part,NETLIST,OUT): trace and list the chains, then shift a pattern through all of them.
scan_part = mkdir -p $(2) && rm -f $(2)/scan.log $(2)/scan_chains.txt $(2)/scan_expect.txt && \
	python3 scripts/checks/scan_chains.py $(1) --models $(MODEL_PATHS) --stitched $(PART_STITCHED) \
		--list $(2)/scan_chains.txt --expect $(2)/scan_expect.txt && \
	printf '%s\n' -DSCAN_CHAINS=$(call scan_width,$(1)) $(MODEL_PATHS) $(1) tests/netlist/scan_shift_tb.sv \
		> $(2)/scan.f && \
	$(call check_sim,$(2)/scan.f,scan_shift_tb,$(2)/scan.log,+expect=$(2)/scan_expect.txt)

check-scan-part: $(CELL_MODELS)
	$(call scan_part,$(PART_NETLIST),$(CHECKS)/fcb_part) || { grep -sv warning $(CHECKS)/fcb_part/scan.log | tail -n 20; exit 1; }
	@$(call passed,$(CHECKS)/fcb_part/scan.log,SCAN SHIFT PASS)
	@tail -n 1 $(CHECKS)/fcb_part/scan.log

# The top shifts through scan_sel 0 to 8 with the partition netlist in all eight instances.
check-scan-top: check-scan-part
	mkdir -p $(CHECKS)/fcb_top
	rm -f $(CHECKS)/fcb_top/scan.log $(CHECKS)/fcb_top/scan_chains.txt $(CHECKS)/fcb_top/scan_expect.txt
	python3 scripts/checks/scan_chains.py $(TOP_NETLIST) --models $(MODEL_PATHS) $(PART_NETLIST) \
		--stitched $(TOP_STITCHED) --block-list $(CHECKS)/fcb_part/scan_chains.txt \
		--list $(CHECKS)/fcb_top/scan_chains.txt --expect $(CHECKS)/fcb_top/scan_expect.txt
	printf '%s\n' -DSCAN_CHAINS=$(call scan_width,$(TOP_NETLIST)) -DTOP_LEVEL $(MODEL_PATHS) $(PART_NETLIST) \
		$(TOP_NETLIST) tests/netlist/scan_shift_tb.sv > $(CHECKS)/fcb_top/scan.f
	$(call check_sim,$(CHECKS)/fcb_top/scan.f,scan_shift_tb,$(CHECKS)/fcb_top/scan.log,+expect=$(CHECKS)/fcb_top/scan_expect.txt) \
		|| { grep -sv warning $(CHECKS)/fcb_top/scan.log | tail -n 20; exit 1; }
	@$(call passed,$(CHECKS)/fcb_top/scan.log,SCAN SHIFT PASS)
	@tail -n 1 $(CHECKS)/fcb_top/scan.log

# four-state runs
# $(call xprop,WIDTH,DEFINES,FILES,OUT): reset, clearing pass, an epoch and the first samples, with every
# control output known from the fortieth cycle of reset on.
# The SRAM clocks and gate enables that it also watches are listed from the design by
# $(call xprop_watch,TOP,COUNT,NETLISTS or --rtl,OUT).
xprop = mkdir -p $(dir $(4)) && rm -f $(4).log && \
	printf '%s\n' -DSCAN_CHAINS=$(1) $(2) $(MODEL_PATHS) $(3) $(4)_watch.sv tests/netlist/xprop_tb.sv > $(4).f && \
	$(call check_sim,$(4).f,xprop_tb,$(4).log)
xprop_watch = mkdir -p $(dir $(4)) && python3 scripts/checks/edges.py watch $(3) --top $(1) --count $(2) \
	--models $(MODEL_PATHS) --sram $(SRAM_MODELS) --out $(4)_watch.sv

check-xprop-rtl-part: $(CELL_MODELS)
	$(call xprop_watch,fcb_part,7,--rtl,$(CHECKS)/fcb_part/xprop_rtl)
	$(call xprop,$(call rtl_scan_width),,$(call rtl_files,$(PART_DESIGN)),$(CHECKS)/fcb_part/xprop_rtl) \
		|| { tail -n 20 2>/dev/null $(CHECKS)/fcb_part/xprop_rtl.log; exit 1; }
	@$(call passed,$(CHECKS)/fcb_part/xprop_rtl.log,XPROP PASS)
	@grep '^xprop:' $(CHECKS)/fcb_part/xprop_rtl.log

check-xprop-rtl-top: $(CELL_MODELS)
	$(call xprop_watch,fcb_top,56,--rtl,$(CHECKS)/fcb_top/xprop_rtl)
	$(call xprop,$(call rtl_scan_width),-DTOP_LEVEL,$(call rtl_files,$(TOP_DESIGN)),$(CHECKS)/fcb_top/xprop_rtl) \
		|| { tail -n 20 2>/dev/null $(CHECKS)/fcb_top/xprop_rtl.log; exit 1; }
	@$(call passed,$(CHECKS)/fcb_top/xprop_rtl.log,XPROP PASS)
	@grep '^xprop:' $(CHECKS)/fcb_top/xprop_rtl.log

check-xprop-synth-part: $(CELL_MODELS)
	$(call xprop_watch,fcb_part,7,$(PART_SYNTH),$(CHECKS)/fcb_part/xprop_synth)
	$(call xprop,$(call scan_width,$(PART_SYNTH)),,$(PART_SYNTH),$(CHECKS)/fcb_part/xprop_synth) \
		|| { tail -n 20 2>/dev/null $(CHECKS)/fcb_part/xprop_synth.log; exit 1; }
	@$(call passed,$(CHECKS)/fcb_part/xprop_synth.log,XPROP PASS)
	@grep '^xprop:' $(CHECKS)/fcb_part/xprop_synth.log

check-xprop-synth-top: $(CELL_MODELS)
	$(call xprop_watch,fcb_top,56,$(PART_SYNTH) $(TOP_SYNTH),$(CHECKS)/fcb_top/xprop_synth)
	$(call xprop,$(call scan_width,$(TOP_SYNTH)),-DTOP_LEVEL,$(PART_SYNTH) $(TOP_SYNTH),$(CHECKS)/fcb_top/xprop_synth) \
		|| { tail -n 20 2>/dev/null $(CHECKS)/fcb_top/xprop_synth.log; exit 1; }
	@$(call passed,$(CHECKS)/fcb_top/xprop_synth.log,XPROP PASS)
	@grep '^xprop:' $(CHECKS)/fcb_top/xprop_synth.log

check-xprop-netlist-part: $(CELL_MODELS)
	$(call xprop_watch,fcb_part,7,$(PART_NETLIST),$(CHECKS)/fcb_part/xprop_$(CHECK_STAGE))
	$(call xprop,$(call scan_width,$(PART_NETLIST)),,$(PART_NETLIST),$(CHECKS)/fcb_part/xprop_$(CHECK_STAGE)) \
		|| { tail -n 20 2>/dev/null $(CHECKS)/fcb_part/xprop_$(CHECK_STAGE).log; exit 1; }
	@$(call passed,$(CHECKS)/fcb_part/xprop_$(CHECK_STAGE).log,XPROP PASS)
	@grep '^xprop:' $(CHECKS)/fcb_part/xprop_$(CHECK_STAGE).log

check-xprop-netlist-top: $(CELL_MODELS)
	$(call xprop_watch,fcb_top,56,$(PART_NETLIST) $(TOP_NETLIST),$(CHECKS)/fcb_top/xprop_$(CHECK_STAGE))
	$(call xprop,$(call scan_width,$(TOP_NETLIST)),-DTOP_LEVEL,$(PART_NETLIST) $(TOP_NETLIST),$(CHECKS)/fcb_top/xprop_$(CHECK_STAGE)) \
		|| { tail -n 20 2>/dev/null $(CHECKS)/fcb_top/xprop_$(CHECK_STAGE).log; exit 1; }
	@$(call passed,$(CHECKS)/fcb_top/xprop_$(CHECK_STAGE).log,XPROP PASS)
	@grep '^xprop:' $(CHECKS)/fcb_top/xprop_$(CHECK_STAGE).log

# memory test
# $(call mbist,NETLIST,SRAM_MODELS,OUT)
mbist = mkdir -p $(dir $(3)) && rm -f $(3).log && \
	printf '%s\n' -DSCAN_CHAINS=$(call scan_width,$(1)) $(CELL_MODELS) $(2) $(1) tests/netlist/mbist_tb.sv > $(3).f && \
	$(call check_sim,$(3).f,mbist_tb,$(3).log)

check-mbist: $(CELL_MODELS)
	$(call mbist,$(PART_NETLIST),$(SRAM_MODELS),$(CHECKS)/fcb_part/mbist) \
		|| { tail -n 20 2>/dev/null $(CHECKS)/fcb_part/mbist.log; exit 1; }
	@$(call passed,$(CHECKS)/fcb_part/mbist.log,MBIST PASS)
	@grep '^MBIST' $(CHECKS)/fcb_part/mbist.log

# targets
# Arrival and alignment come from the top RTL with the partition RTL, probed at the partition input
# registers. Utilization and channels come from the flow's own floorplan check.
check-arrival: $(CELL_MODELS)
	mkdir -p $(CHECKS)/fcb_top
	rm -f $(CHECKS)/fcb_top/arrival.log
	printf '%s\n' $(MODEL_PATHS) $(call rtl_files,$(TOP_DESIGN)) tests/netlist/arrival_tb.sv \
		> $(CHECKS)/fcb_top/arrival.f
	$(call check_sim,$(CHECKS)/fcb_top/arrival.f,arrival_tb,$(CHECKS)/fcb_top/arrival.log) \
		|| { tail -n 20 2>/dev/null $(CHECKS)/fcb_top/arrival.log; exit 1; }

# The three runs go on after a failure, so that every log is kept, and the target fails at the end.
check-floorplan: LAYOUT_THREADS = 4
check-floorplan:
	mkdir -p $(CHECKS)/fcb_part $(CHECKS)/fcb_top
	rm -f $(CHECKS)/fcb_part/floorplan.log $(CHECKS)/fcb_part/floorplan_placed.log $(CHECKS)/fcb_top/floorplan.log
	status=0; \
	STAGE=3_place $(call layout,fcb_part,flow/checks/floorplan.tcl,$(CHECKS)/fcb_part/floorplan_placed.log) || status=1; \
	STAGE=$(CHECK_STAGE) RESULTS=$(PART_RESULTS) \
		$(call layout,fcb_part,flow/checks/floorplan.tcl,$(CHECKS)/fcb_part/floorplan.log) || status=1; \
	STAGE=$(CHECK_STAGE) RESULTS=$(TOP_RESULTS) PART_VIEWS=$(PART_RESULTS)/views \
		$(call layout,fcb_top,flow/checks/floorplan.tcl,$(CHECKS)/fcb_top/floorplan.log) || status=1; \
	grep -H -E '^(FAIL|checks:)' $(CHECKS)/fcb_part/floorplan_placed.log $(CHECKS)/fcb_part/floorplan.log \
		$(CHECKS)/fcb_top/floorplan.log; \
	exit $$status

check-targets: check-scan check-arrival check-floorplan
	python3 scripts/checks/targets.py --cells-script flow/checks/cells.py \
		--netlist $(PART_NETLIST) fcb_part --netlist $(TOP_NETLIST) fcb_top \
		--chains $(CHECKS)/fcb_part/scan_chains.txt --chains $(CHECKS)/fcb_top/scan_chains.txt \
		--arrival $(CHECKS)/fcb_top/arrival.log \
		--floorplan $(CHECKS)/fcb_part/floorplan_placed.log --floorplan $(CHECKS)/fcb_part/floorplan.log \
		--floorplan $(CHECKS)/fcb_top/floorplan.log \
		--sdc-root constraints | tee $(CHECKS)/targets.txt
	@! grep -q '^FAIL' $(CHECKS)/targets.txt

# bad inputs
# Each target passes only when its check fails on the bad input, for the reason given.
FAULTS := $(CHECKS)/faults

# one flop in the middle of chain 5 captures its functional input, because its SE pin is tied low
check-scan-fault: check-scan-part
	mkdir -p $(FAULTS)/scan
	python3 scripts/checks/faults.py $(PART_NETLIST) $(FAULTS)/scan/netlist.v \
		--chain-list $(CHECKS)/fcb_part/scan_chains.txt --chain 5 --position 100 --pin SE --value 0
	! ( $(call scan_part,$(FAULTS)/scan/netlist.v,$(FAULTS)/scan) )
	grep -E '^scan select 0 chain 5: [0-9]+ of [0-9]+ bits wrong' $(FAULTS)/scan/scan.log
	grep -q 'SCAN SHIFT FAIL' $(FAULTS)/scan/scan.log

# the D pin of the flop behind l1_valid is left open
check-xprop-fault: $(CELL_MODELS)
	mkdir -p $(FAULTS)/xprop
	python3 scripts/checks/faults.py $(PART_NETLIST) $(FAULTS)/xprop/netlist.v --models $(MODEL_PATHS) \
		--driver-of l1_valid --pin D --value open
	$(call xprop_watch,fcb_part,7,$(FAULTS)/xprop/netlist.v,$(FAULTS)/xprop/xprop)
	! ( $(call xprop,$(call scan_width,$(PART_NETLIST)),,$(FAULTS)/xprop/netlist.v,$(FAULTS)/xprop/xprop) )
	grep 'unknown control output' $(FAULTS)/xprop/xprop.log
	grep -q 'XPROP FAIL' $(FAULTS)/xprop/xprop.log
	python3 scripts/checks/faults.py $(PART_NETLIST) $(FAULTS)/xprop/enable.v --models $(MODEL_PATHS) \
		--instance 'u_coef/rd_sel_q$$_DFF_P_' --pin D --value open
	$(call xprop_watch,fcb_part,7,$(FAULTS)/xprop/enable.v,$(FAULTS)/xprop/enable)
	! ( $(call xprop,$(call scan_width,$(PART_NETLIST)),,$(FAULTS)/xprop/enable.v,$(FAULTS)/xprop/enable) )
	grep 'unknown SRAM clock or gate enable' $(FAULTS)/xprop/enable.log
	grep -q 'XPROP FAIL' $(FAULTS)/xprop/enable.log

# bit 17 of word 0x5a of every 256x64 macro is stuck at 1
check-mbist-fault: $(CELL_MODELS)
	! ( $(call mbist,$(PART_NETLIST),tests/faults/fakeram_256x64_stuck.sv rtl/models/fakeram7_64x256.sv,$(FAULTS)/mbist/mbist) )
	grep 'bist_fail high' $(FAULTS)/mbist/mbist.log
	grep -q 'MBIST FAIL' $(FAULTS)/mbist/mbist.log

# a chain of 251 flops, a chain through a partition, an arrival log that does not exist, and a top floorplan
# log with seven failures whose channel lines are correct
check-targets-fault:
	mkdir -p $(FAULTS)/targets
	! python3 scripts/checks/targets.py --chains tests/faults/scan_chains_bad.txt \
		--arrival $(FAULTS)/targets/missing.log > $(FAULTS)/targets/targets.txt
	cat $(FAULTS)/targets/targets.txt
	grep -q '^FAIL  scan chain length: longest 251' $(FAULTS)/targets/targets.txt
	grep -q '^FAIL  scan chain boundary' $(FAULTS)/targets/targets.txt
	grep -q '^FAIL  arrival simulation' $(FAULTS)/targets/targets.txt
	! python3 scripts/checks/targets.py --floorplan tests/cases/floorplan/fcb_top_failed.log \
		> $(FAULTS)/targets/floorplan.txt
	cat $(FAULTS)/targets/floorplan.txt
	grep -q '^FAIL  floorplan check: 819 pins on their edges and layers' $(FAULTS)/targets/floorplan.txt
	grep -q '^FAIL  floorplan check: u_part3 MY PLACED' $(FAULTS)/targets/floorplan.txt
	grep -q '^FAIL  floorplan check: 82 passed, 7 failed (floorplan/fcb_top_failed.log)' $(FAULTS)/targets/floorplan.txt
	grep -q '^pass  channels between partitions: 7 channels' $(FAULTS)/targets/floorplan.txt

# boundary clock phase
# The mean clk arrival that sign-off reports at each corner for the top, against the clocking document's
# windows. It reads the top's finished sign-off report, so make signoff runs it after the top's run.
check-phase:
	mkdir -p $(CHECKS)
	python3 scripts/checks/phase.py $(BUILD)/signoff/fcb_top/report.json | tee $(CHECKS)/phase.txt; \
		exit $${PIPESTATUS[0]}

# run 039's figures (SS 4 ps under its window) and a report without the TT figure must each fail
check-phase-fault:
	mkdir -p $(FAULTS)/phase
	! python3 scripts/checks/phase.py tests/cases/phase/fcb_top_run039.json > $(FAULTS)/phase/run039.txt
	cat $(FAULTS)/phase/run039.txt
	grep -q '^FAIL  boundary clock phase SS: mean clk arrival 1.2558 ns' $(FAULTS)/phase/run039.txt
	grep -q '^pass  boundary clock phase TT' $(FAULTS)/phase/run039.txt
	! python3 scripts/checks/phase.py tests/cases/phase/fcb_top_no_tt.json > $(FAULTS)/phase/no_tt.txt
	cat $(FAULTS)/phase/no_tt.txt
	grep -q '^FAIL  boundary clock phase TT: no figure' $(FAULTS)/phase/no_tt.txt
	grep -q '^pass  boundary clock phase SS' $(FAULTS)/phase/no_tt.txt

# flat timing of both levels
# Each mode and corner runs in a timer session of its own, on the netlists, per-corner parasitics, resolved
# top constraints and sequential libraries that sign-off wrote for both levels. SIGNOFF_DIR can name another
# build's sign-off folder, which is only read. Any negative slack, any loaded net without parasitics, any
# missing input and any unread report line fails. With FLAT_WAIT a session waits for its files, so that the
# check can run beside the top's sign-off; a session takes about 8 GB.
FLAT := $(CHECKS)/flat
FLAT_MODES ?= func mbist scan_shift
FLAT_CORNERS ?= ss tt ff
FLAT_TIMEOUT ?= 1800
FLAT_THREADS ?= 4
FLAT_JOBS ?= 2
FLAT_WAIT ?= 0
SIGNOFF_DIR ?= $(BUILD)/signoff
flat_session = FLOW_HOME=$(FLOW_HOME) timeout $(FLAT_TIMEOUT) sta -threads $(FLAT_THREADS) -no_splash -exit \
	flow/checks/flat_timing.tcl > $(1) 2>&1

.PHONY: check-flat check-flat-fault check-flat-fault-spef check-flat-fault-nets check-flat-fault-clock \
	check-flat-fault-sdc
check-flat:
	python3 scripts/checks/flat_run.py --signoff $(SIGNOFF_DIR) --out $(FLAT) --modes $(FLAT_MODES) \
		--corners $(FLAT_CORNERS) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT) \
		--wait $(FLAT_WAIT)

# bad inputs
# Each runs func at SS and passes only when the session fails for the reason given. A bad sign-off folder
# holds links to the files of SIGNOFF_DIR that a session reads, but for the one taken away or changed.
FLAT_FAULTS := $(FAULTS)/flat
flat_links = rm -rf $(1) && \
	for level in fcb_part fcb_top; do \
		mkdir -p $(1)/$$level/layout $(1)/$$level/parasitics && \
		ln -s $(abspath $(SIGNOFF_DIR))/$$level/layout/final.v $(1)/$$level/layout/ && \
		ln -s $(abspath $(SIGNOFF_DIR))/$$level/parasitics/*.spef $(1)/$$level/parasitics/ || exit 1; \
	done && \
	ln -s $(abspath $(SIGNOFF_DIR))/fcb_part/liberty $(1)/fcb_part/liberty && \
	mkdir -p $(1)/fcb_top/timing/func/SS && \
	ln -s $(abspath $(SIGNOFF_DIR))/fcb_top/timing/func/SS/effective.sdc $(1)/fcb_top/timing/func/SS/
flat_fault = ! CORNER=ss MODE=func SIGNOFF=$(1) REPORT=$(1)/flat_func_ss.rpt $(call flat_session,$(1)/flat_func_ss.log)
check-flat-fault: check-flat-fault-spef check-flat-fault-nets check-flat-fault-clock check-flat-fault-sdc

# the top without SS parasitics
check-flat-fault-spef:
	$(call flat_links,$(FLAT_FAULTS)/spef)
	rm $(FLAT_FAULTS)/spef/fcb_top/parasitics/SS.spef
	$(call flat_fault,$(FLAT_FAULTS)/spef)
	grep 'FAIL flat timing func ss: .*fcb_top/parasitics/SS.spef is missing' $(FLAT_FAULTS)/spef/flat_func_ss.log

# the top without its resolved func constraints at SS
check-flat-fault-sdc:
	$(call flat_links,$(FLAT_FAULTS)/sdc)
	rm $(FLAT_FAULTS)/sdc/fcb_top/timing/func/SS/effective.sdc
	$(call flat_fault,$(FLAT_FAULTS)/sdc)
	grep 'FAIL flat timing func ss: .*fcb_top/timing/func/SS/effective.sdc is missing' $(FLAT_FAULTS)/sdc/flat_func_ss.log

# a partition SPEF without forty of its inner nets (past the port nets, which come first)
check-flat-fault-nets:
	$(call flat_links,$(FLAT_FAULTS)/nets)
	rm $(FLAT_FAULTS)/nets/fcb_part/parasitics/SS.spef
	awk '/^\*D_NET / { nets++; cut = nets > 1000 && nets <= 1040 } !cut { print } /^\*END/ { cut = 0 }' \
		$(SIGNOFF_DIR)/fcb_part/parasitics/SS.spef > $(FLAT_FAULTS)/nets/fcb_part/parasitics/SS.spef
	test $$(grep -c '^\*D_NET ' $(FLAT_FAULTS)/nets/fcb_part/parasitics/SS.spef) -eq \
		$$(( $$(grep -c '^\*D_NET ' $(SIGNOFF_DIR)/fcb_part/parasitics/SS.spef) - 40 ))
	$(call flat_fault,$(FLAT_FAULTS)/nets)
	grep -h '^parasitics:\|^FAIL' $(FLAT_FAULTS)/nets/flat_func_ss.log
	grep -q 'FAIL flat timing func ss: [0-9]* drivers with load have no parasitics' $(FLAT_FAULTS)/nets/flat_func_ss.log

# the main clock cut to half its period
check-flat-fault-clock:
	$(call flat_links,$(FLAT_FAULTS)/clock)
	rm $(FLAT_FAULTS)/clock/fcb_top/timing/func/SS/effective.sdc
	sed 's/^create_clock -name clk -period 0.992000 /create_clock -name clk -period 0.496000 /' \
		$(SIGNOFF_DIR)/fcb_top/timing/func/SS/effective.sdc > $(FLAT_FAULTS)/clock/fcb_top/timing/func/SS/effective.sdc
	grep -q '^create_clock -name clk -period 0.496000 ' $(FLAT_FAULTS)/clock/fcb_top/timing/func/SS/effective.sdc
	$(call flat_fault,$(FLAT_FAULTS)/clock)
	grep 'FAIL flat timing func ss: negative slack' $(FLAT_FAULTS)/clock/flat_func_ss.log
	grep -q 'setup -' $(FLAT_FAULTS)/clock/flat_func_ss.rpt

# static drop of the top
# The router's own drop analysis with the kit's resistances as sign-off takes them, the power of each
# instance from the top's last sign-off run and of each partition from its own, and the pads of the supply
# model as sources. On the layout of run 011 it read the same 10.39% and 19.65% as sign-off. MESH (a grid
# script) and IDEAL (layers taken as ideal) try other meshes on the same layout.
IR := $(CHECKS)/ir
IR_POWER ?= $(BUILD)/signoff/fcb_top/power/instances.tsv
.PHONY: ir-estimate check-bumps check-bumps-fault
ir-estimate:
	mkdir -p $(IR)
	power=$$(awk -F, '$$1 == "fcb_part" && $$2 == "power_mw" {print $$3 / 1000}' runs/signoff.csv); \
		test -n "$$power" && \
		awk -F'\t' -v part=$$power 'NR > 1 { watts = ($$2 == "fcb_part") ? part : $$6; \
			if (watts > 0) printf "%s\t%s\n", $$1, watts }' $(IR_POWER) > $(IR)/power.tsv
	test -s $(IR)/power.tsv
	python3 scripts/power/bumps.py --grid flow/fcb_top/pdn.tcl --vsrc $(IR)/sources
	for net in VDD VSS; do \
		RESULTS=$(TOP) OUT=$(IR) PART_VIEWS=$(PART)/views POWER=$(IR)/power.tsv SOURCES=$(IR)/sources_$$net.csv \
			NET=$$net openroad -threads $(LAYOUT_THREADS) -no_splash -exit flow/checks/ir_estimate.tcl \
			> $(IR)/$$net.log 2>&1 || exit 1; \
	done
	grep -H 'Percentage drop' $(IR)/VDD.log $(IR)/VSS.log

# the sign-off sources are those that the supply model gives on the committed grid
check-bumps:
	mkdir -p $(IR)
	python3 scripts/power/bumps.py --grid flow/fcb_top/pdn.tcl --toml $(IR)/bumps.toml
	cmp $(IR)/bumps.toml signoff/fcb_top.bumps.toml

# a grid with its M9 straps moved must not match
check-bumps-fault:
	mkdir -p $(IR)
	sed 's/\(-layer M9 .* -offset\) [0-9.]*/\1 3.0/' flow/fcb_top/pdn.tcl > $(IR)/moved.tcl
	! cmp -s $(IR)/moved.tcl flow/fcb_top/pdn.tcl
	python3 scripts/power/bumps.py --grid $(IR)/moved.tcl --toml $(IR)/moved.toml
	! cmp -s $(IR)/moved.toml signoff/fcb_top.bumps.toml

# partition outline and pins
# The partition's outline, pins and pin order are those of release 1.1, whose LEF gave the committed list.
.PHONY: check-pins check-pins-fault check-macro-clock check-macro-clock-fault
PART_LEF ?= $(PART_RESULTS)/views/fcb_part.lef
PINS_EXPECTED := tests/cases/fcb_part_pins_1.1.txt

check-pins:
	python3 scripts/checks/lef_pins.py $(PART_LEF) --macro fcb_part --against $(PINS_EXPECTED)

check-pins-fault:
	mkdir -p $(CHECKS)/pins_fault
	awk '/^  PIN epoch$$/ {moved = 1} moved && /^ *RECT / && !done {$$2 = $$2 + 0.144; $$4 = $$4 + 0.144; done = 1} 1' \
		$(PART_LEF) > $(CHECKS)/pins_fault/fcb_part.lef
	! python3 scripts/checks/lef_pins.py $(CHECKS)/pins_fault/fcb_part.lef --macro fcb_part --against $(PINS_EXPECTED)

# SRAM clock arrivals
# Each SRAM's clock arrival at SS and FF against its 1.1 arrival, its gate's enable setup and the buffers
# ahead of its inputs, from the final database. An arrival more than 10 ps from its target fails.
check-macro-clock:
	mkdir -p $(CHECKS)
	REPORT=$(CHECKS)/macro_clock.rpt $(call layout,fcb_part,flow/checks/macro_clock.tcl,$(CHECKS)/macro_clock.log)
	cat $(CHECKS)/macro_clock.rpt
	@$(call passed,$(CHECKS)/macro_clock.rpt,SRAM CLOCK PASS)

# a target table with the SS target of u_nav 30 ps later
check-macro-clock-fault:
	mkdir -p $(FAULTS)/macro_clock
	awk '$$1 == "u_nav/u_ram" {$$2 = $$2 + 30} 1' tests/cases/sram_clock_1.1.txt > $(FAULTS)/macro_clock/targets.txt
	! cmp -s $(FAULTS)/macro_clock/targets.txt tests/cases/sram_clock_1.1.txt
	TARGETS=$(FAULTS)/macro_clock/targets.txt REPORT=$(FAULTS)/macro_clock/macro_clock.rpt \
		$(call layout,fcb_part,flow/checks/macro_clock.tcl,$(FAULTS)/macro_clock/macro_clock.log)
	grep '^SRAM CLOCK FAIL: u_nav/u_ram SS' $(FAULTS)/macro_clock/macro_clock.rpt
	! grep -q '^SRAM CLOCK PASS' $(FAULTS)/macro_clock/macro_clock.rpt

include checks/edges.mk

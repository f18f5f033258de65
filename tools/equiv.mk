# equivalence of the partition's last netlist with its RTL, in two proofs
# The synthesized netlist is proved against the RTL with the synthesis hints, and the layout netlist against
# the synthesized one register by register. A direct proof of the layout netlist against the RTL gave no
# answer in 25 minutes. The checker refuses paths through a symbolic link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.

EQUIV_SYNTH ?= $(BUILD)/flow/fcb_part/synth.v
EQUIV_NETLIST ?= $(BUILD)/flow/fcb_part/3_place.v
EQUIV_HINTS ?= $(BUILD)/flow/fcb_part/stages
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV := $(BUILD)/equiv/fcb_part
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQUIV_LIB_DIR)/fakeram7_64x256.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib
comma := ,
equiv_libs = liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

# $(call equiv_run,FOLDER): run the job in FOLDER, keep the verdict line, fail on any exit but 0
equiv_run = cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log | tail -n 1; echo "exit $$status" > verdict.txt; exit $$status

.PHONY: equiv-fcb_part equiv-rtl-fcb_part equiv-layout-fcb_part
equiv-fcb_part: equiv-rtl-fcb_part equiv-layout-fcb_part

equiv-rtl-fcb_part: | $(BUILD)
	rm -rf $(EQUIV)/rtl
	mkdir -p $(EQUIV)/rtl/in
	gatesyn ref --top fcb_part $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(EQUIV)/rtl/in/ref.v --findings $(EQUIV)/rtl/ref.findings \
		$$(python3 -c 'import json; print(" ".join(json.load(open("designs/fcb_part.json"))["files"]))') \
		> $(EQUIV)/rtl/ref.log 2>&1
	python3 scripts/remove_port.py $(EQUIV_SYNTH) fcb_part scan_out $(EQUIV)/rtl/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fcb_part'"; \
	  echo "verilog_design2_top: 'fcb_part'"; \
	  echo "$(equiv_libs)"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(EQUIV_HINTS))']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV)/rtl/job.yaml
	$(call equiv_run,$(EQUIV)/rtl)

# $(call equiv_layout,TOP,SYNTH,NETLIST,LIBERTY_LINE,FOLDER): a netlist against its synthesized one, register
# by register
equiv_layout = rm -rf $(5) && mkdir -p $(5)/in && \
	python3 scripts/remove_port.py $(2) $(1) scan_out $(5)/in/synth.v && \
	python3 scripts/remove_port.py $(3) $(1) scan_out $(5)/in/net.v && \
	{ echo "input_paths: ['in/synth.v', 'in/net.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "$(4)"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(5)/job.yaml && \
	$(call equiv_run,$(5))

equiv-layout-fcb_part: | $(BUILD)
	$(call equiv_layout,fcb_part,$(EQUIV_SYNTH),$(EQUIV_NETLIST),$(equiv_libs),$(EQUIV)/layout)

# the top's last netlist against its synthesized one, register by register, with the partition as a box
# at its pins (its Liberty view)
EQUIV_TOP_SYNTH ?= $(BUILD)/flow/fcb_top/synth.v
EQUIV_TOP_NETLIST ?= $(BUILD)/flow/fcb_top/6_final.v
EQUIV_TOP_VIEWS ?= $(BUILD)/flow/fcb_part/views
EQUIV_TOP ?= $(BUILD)/equiv/fcb_top
equiv_top_libs = liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(realpath $(EQUIV_TOP_VIEWS))/fcb_part_ss.lib,'$(lib)'))]

.PHONY: equiv-layout-fcb_top
equiv-layout-fcb_top: | $(BUILD)
	$(call equiv_layout,fcb_top,$(EQUIV_TOP_SYNTH),$(EQUIV_TOP_NETLIST),$(equiv_top_libs),$(EQUIV_TOP)/layout)

# buffers on data nets
# Buffer and delay cells on data nets of the final netlist against the synthesized one, by cell type. A limit
# left empty reports only. Slack tables in BUFFERS_ENDPOINTS_PART or _TOP (sign-off's sta.tsv of some modes at one
# corner) also sort the new buffers by the hold endpoint classes that they reach. The limits are release 1.3's
# goals: at least 7,000 fewer than the 13,326 that release 1.2 added in a partition (run 026), and no more
# than its 22,766 at the top.
BUFFERS := $(CHECKS)/buffers
BUFFERS_MAX_PART ?= 6326
BUFFERS_MAX_TOP ?= 22766
BUFFERS_ENDPOINTS_PART ?=
BUFFERS_ENDPOINTS_TOP ?=
PART_FINAL ?= $(PART_RESULTS)/6_final.v
TOP_FINAL ?= $(TOP_RESULTS)/6_final.v
PART_VIEWS ?= $(PART_RESULTS)/views
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LEF = $(FLOW_HOME)/platforms/asap7/lef
buffer_views = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*))) \
	$(NLDM)/fakeram7_64x256.lib $(NLDM)/fakeram_256x64.lib \
	$(foreach vt,R L SL,--lef $(CELL_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(CELL_LEF)/fakeram7_64x256.lef --lef $(CELL_LEF)/fakeram_256x64.lef
top_buffer_views = $(buffer_views) $(PART_VIEWS)/fcb_part_ss.lib --lef $(PART_VIEWS)/fcb_part.lef

.PHONY: check-buffers check-buffers-part check-buffers-top check-buffers-fault

check-buffers: check-buffers-part check-buffers-top

check-buffers-part:
	mkdir -p $(BUFFERS)
	python3 scripts/checks/buffers.py $(PART_SYNTH) $(PART_FINAL) $(buffer_views) \
		$(if $(BUFFERS_MAX_PART),--max $(BUFFERS_MAX_PART)) --list $(BUFFERS)/fcb_part_added.txt \
		$(foreach table,$(BUFFERS_ENDPOINTS_PART),--endpoints $(table)) \
		| tee $(BUFFERS)/fcb_part.txt; exit $${PIPESTATUS[0]}

check-buffers-top:
	mkdir -p $(BUFFERS)
	python3 scripts/checks/buffers.py $(TOP_SYNTH) $(TOP_FINAL) $(top_buffer_views) \
		$(if $(BUFFERS_MAX_TOP),--max $(BUFFERS_MAX_TOP)) --list $(BUFFERS)/fcb_top_added.txt \
		$(foreach table,$(BUFFERS_ENDPOINTS_TOP),--endpoints $(table)) \
		| tee $(BUFFERS)/fcb_top.txt; exit $${PIPESTATUS[0]}

# a netlist cut off in the middle of an instance, a missing netlist, a cell that no view describes and a
# limit one below the count must each fail
check-buffers-fault:
	mkdir -p $(FAULTS)/buffers
	head -c 200000 $(PART_FINAL) > $(FAULTS)/buffers/truncated.v
	! python3 scripts/checks/buffers.py $(PART_SYNTH) $(FAULTS)/buffers/truncated.v $(buffer_views) \
		> $(FAULTS)/buffers/truncated.txt 2>&1
	grep -q 'cannot read\|unexpected end' $(FAULTS)/buffers/truncated.txt
	! python3 scripts/checks/buffers.py $(PART_SYNTH) $(FAULTS)/buffers/missing.v $(buffer_views) \
		> $(FAULTS)/buffers/missing.txt 2>&1
	grep -q 'missing.v' $(FAULTS)/buffers/missing.txt
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_UNKNOWN /' $(PART_FINAL) > $(FAULTS)/buffers/unknown.v
	! python3 scripts/checks/buffers.py $(PART_SYNTH) $(FAULTS)/buffers/unknown.v $(buffer_views) \
		> $(FAULTS)/buffers/unknown.txt 2>&1
	grep -q 'BUFx2_UNKNOWN' $(FAULTS)/buffers/unknown.txt
	python3 scripts/checks/buffers.py $(PART_SYNTH) $(PART_FINAL) $(buffer_views) > $(FAULTS)/buffers/count.txt
	added=$$(awk '$$1 == "total" {print $$4}' $(FAULTS)/buffers/count.txt); test -n "$$added"; \
		! python3 scripts/checks/buffers.py $(PART_SYNTH) $(PART_FINAL) $(buffer_views) --max $$((added - 1)) \
			> $(FAULTS)/buffers/limit.txt
	grep -q '^FAIL' $(FAULTS)/buffers/limit.txt
	tail -n 2 $(FAULTS)/buffers/limit.txt

# endpoint slack of the router's extraction
# Every setup and hold endpoint of the final layout, timed by OpenROAD on the router's own parasitics, one
# session for each mode and corner, in the column layout of sign-off's timing table.
CORRELATION := $(CHECKS)/correlation
SLACK_MODES ?= func mbist scan_shift
SLACK_CORNERS ?= ss tt ff
SIGNOFF_RESULTS ?= $(BUILD)/signoff
CORRELATION_CSV ?= $(CORRELATION)/correlation.csv

.PHONY: endpoint-slack endpoint-slack-fcb_part endpoint-slack-fcb_top correlation check-correlation-fault

endpoint-slack: endpoint-slack-fcb_part endpoint-slack-fcb_top

# $(call endpoint_slack,BLOCK,RESULTS)
endpoint_slack = mkdir -p $(CORRELATION)/$(1) && \
	sed 's/^\*DIVIDER \/$$/*DIVIDER |/' $(2)/6_final.spef > $(CORRELATION)/$(1)/6_final.spef || exit 1; \
	status=0; \
	for mode in $(SLACK_MODES); do \
		for corner in $(SLACK_CORNERS); do \
			BLOCK=$(1) MODE=$$mode CORNER=$$corner RESULTS=$(2) PART_VIEWS=$(PART_VIEWS) \
				SPEF=$(CORRELATION)/$(1)/6_final.spef TABLE=$(CORRELATION)/$(1)/$${mode}_$$corner.tsv \
				openroad -threads $(CHECK_THREADS) -no_splash -exit flow/checks/endpoint_slack.tcl \
				> $(CORRELATION)/$(1)/$${mode}_$$corner.log 2>&1 || status=1; \
			tail -n 1 $(CORRELATION)/$(1)/$${mode}_$$corner.log; \
		done; \
	done; \
	rm -f $(CORRELATION)/$(1)/6_final.spef; \
	exit $$status

endpoint-slack-fcb_part:
	$(call endpoint_slack,fcb_part,$(PART_RESULTS))

endpoint-slack-fcb_top:
	$(call endpoint_slack,fcb_top,$(TOP_RESULTS))

# router's extraction against sign-off
# Each table of endpoint-slack is compared with sign-off's table of the same level, mode and corner. The
# distributions by endpoint class go to one CSV and each comparison's listing to a text file beside it.
correlation:
	mkdir -p $(CORRELATION)
	rm -f $(CORRELATION_CSV)
	status=0; \
	for level in fcb_part fcb_top; do \
		for mode in $(SLACK_MODES); do \
			for corner in $(SLACK_CORNERS); do \
				tag=$$(echo $$corner | tr a-z A-Z); \
				python3 scripts/checks/correlation.py $(CORRELATION)/$$level/$${mode}_$$corner.tsv \
					$(SIGNOFF_RESULTS)/$$level/timing/$$mode/$$tag/sta.tsv --label $$level,$$mode,$$corner \
					--csv $(CORRELATION_CSV) > $(CORRELATION)/$$level/$${mode}_$$corner.txt || \
					{ status=1; tail -n 1 $(CORRELATION)/$$level/$${mode}_$$corner.txt; }; \
			done; \
		done; \
	done; \
	exit $$status
	@echo "distributions in $(CORRELATION_CSV)"

# partition alone against flat
# FLAT_SLACK holds the flat timing's endpoint tables (MODE_CORNER.tsv). Each endpoint of the partition is
# compared with its worst copy among the eight instances, or with one copy when FLAT_INSTANCE names it.
FLAT_SLACK ?= $(CHECKS)/flat
FLAT_INSTANCE ?= pooled

.PHONY: correlation-flat
correlation-flat:
	mkdir -p $(CORRELATION)/flat
	rm -f $(CORRELATION)/flat.csv
	status=0; \
	for mode in $(SLACK_MODES); do \
		for corner in $(SLACK_CORNERS); do \
			python3 scripts/checks/correlation.py $(CORRELATION)/fcb_part/$${mode}_$$corner.tsv \
				$(FLAT_SLACK)/$${mode}_$$corner.tsv --flat second --instance $(FLAT_INSTANCE) \
				--label fcb_part,$$mode,$$corner --csv $(CORRELATION)/flat.csv \
				> $(CORRELATION)/flat/$${mode}_$$corner.txt || \
				{ status=1; tail -n 1 $(CORRELATION)/flat/$${mode}_$$corner.txt; }; \
		done; \
	done; \
	exit $$status

# A partition table compared with a flat one must pass and name the worst copy. A slack row cut short, a
# slack that is not a number, a timing report in place of a table, a missing table and, with --strict, an
# endpoint in one table only must each fail.
CORRELATION_CASES := tests/cases/correlation

check-correlation-fault:
	mkdir -p $(FAULTS)/correlation
	python3 scripts/checks/correlation.py $(CORRELATION_CASES)/partition.tsv $(CORRELATION_CASES)/flat.tsv \
		--flat second --instance pooled > $(FAULTS)/correlation/pooled.txt
	grep -q '^hold: worst copy u_part0 2 u_part1 4$$' $(FAULTS)/correlation/pooled.txt
	grep -q '^hold: 1 endpoints in the second table only' $(FAULTS)/correlation/pooled.txt
	for case in columns.tsv number.tsv report.rpt missing.tsv; do \
		! python3 scripts/checks/correlation.py $(CORRELATION_CASES)/partition.tsv $(CORRELATION_CASES)/$$case \
			> $(FAULTS)/correlation/$$case.txt || exit 1; \
		grep '^FAIL correlation' $(FAULTS)/correlation/$$case.txt || exit 1; \
	done
	! python3 scripts/checks/correlation.py $(CORRELATION_CASES)/partition.tsv $(CORRELATION_CASES)/flat.tsv \
		--flat second --instance u_part1 --strict > $(FAULTS)/correlation/strict.txt
	grep '^FAIL correlation' $(FAULTS)/correlation/strict.txt

# hand-off tables and reports
# They are made from the copies in $(HANDOFF), so each describes exactly the views that are handed off.
# HANDOFF_RUN names the run of the layouts in the committed tables.
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MODES := func scan_shift mbist
HANDOFF_RUN ?=
HANDOFF_PART ?= $(PART)
HANDOFF_TOP ?= $(TOP)
HANDOFF_SIGNOFF_PART ?= $(HANDOFF_SIGNOFF)/fcb_part
HANDOFF_SIGNOFF_TOP ?= $(HANDOFF_SIGNOFF)/fcb_top
handoff_run = $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN))
# The pin tables read each mode's constraints at SS, where the port budgets bind.
part_sdc = $(foreach mode,$(HANDOFF_MODES),--sdc $(mode) $(1)/fcb_part_$(mode)_ss.sdc)

.PHONY: handoff-reports handoff-pins handoff-scan handoff-flat handoff-ir handoff-faults handoff-pins-fault \
	handoff-scan-fault handoff-flat-fault handoff-ir-fault

handoff-reports: handoff-pins handoff-scan handoff-flat handoff-ir

# partition pins and budgets
handoff-pins:
	python3 scripts/handoff/partition_pins.py --lef $(HANDOFF)/fcb_part.lef --macro fcb_part \
		$(call part_sdc,$(HANDOFF)) --budgets signoff/fcb_part.toml $(handoff_run) --out doc/partition_pins.rst

# scan chains of both levels
handoff-scan: $(CELL_MODELS)
	mkdir -p $(HANDOFF_REPORTS)
	python3 scripts/handoff/scan_list.py --part $(HANDOFF)/fcb_part.v --top $(HANDOFF)/fcb_top.v \
		--models $(MODEL_PATHS) --functions $(CELL_MODELS) $(handoff_run) \
		--list $(HANDOFF_REPORTS)/scan_chains.txt --summary doc/scan_chains.rst

# flat timing of both levels
# The summary is that of make check-flat, which make signoff runs on the same layouts, and the check runs
# here only where it has not passed. Its nine sessions take about 8 GB and 12 minutes each.
handoff-flat:
	mkdir -p $(HANDOFF_REPORTS)
	{ grep -q '^PASS flat timing' $(BUILD)/flat_checks.log && test -f $(FLAT)/flat_summary.txt; } || $(MAKE) check-flat
	cp $(FLAT)/flat_summary.txt $(HANDOFF_REPORTS)/flat_summary.txt

# static drop of each rail at each level, from the sign-off runs of the final layouts
handoff-ir:
	mkdir -p $(HANDOFF_REPORTS)
	python3 scripts/handoff/ir_report.py --report fcb_part $(HANDOFF_SIGNOFF_PART)/report.json \
		--report fcb_top $(HANDOFF_SIGNOFF_TOP)/report.json --out $(HANDOFF_REPORTS)/ir.txt

# bad inputs
# Each target passes only when its script fails on the bad input, for the reason given.
HANDOFF_FAULTS := $(HANDOFF)/faults

handoff-faults: handoff-pins-fault handoff-scan-fault handoff-flat-fault handoff-ir-fault

# the LEF without the pin of upd_valid, which the constraints still time
handoff-pins-fault:
	mkdir -p $(HANDOFF_FAULTS)/pins
	grep -q '^  PIN upd_valid$$' $(HANDOFF)/fcb_part.lef
	sed '/^  PIN upd_valid$$/,/^  END upd_valid$$/d' $(HANDOFF)/fcb_part.lef > $(HANDOFF_FAULTS)/pins/fcb_part.lef
	! grep -q 'upd_valid' $(HANDOFF_FAULTS)/pins/fcb_part.lef
	! python3 scripts/handoff/partition_pins.py --lef $(HANDOFF_FAULTS)/pins/fcb_part.lef --macro fcb_part \
		$(call part_sdc,$(HANDOFF)) --budgets signoff/fcb_part.toml --out $(HANDOFF_FAULTS)/pins/partition_pins.rst \
		2> $(HANDOFF_FAULTS)/pins/error.txt
	cat $(HANDOFF_FAULTS)/pins/error.txt
	grep -q 'upd_valid is constrained in func but is not a pin' $(HANDOFF_FAULTS)/pins/error.txt

# the scan input of flop 100 of chain 5 left open, so the chain ends at flop 99 short of scan_out[5]
handoff-scan-fault: $(CELL_MODELS)
	mkdir -p $(HANDOFF_FAULTS)/scan
	python3 scripts/handoff/scan_list.py --part $(HANDOFF)/fcb_part.v --models $(MODEL_PATHS) \
		--functions $(CELL_MODELS) --list $(HANDOFF_FAULTS)/scan/good.txt
	flop=$$(awk '/^chain /{chain = $$2} chain == 5 && $$1 == 100 {print $$2}' $(HANDOFF_FAULTS)/scan/good.txt); \
		test -n "$$flop" && python3 scripts/checks/faults.py $(HANDOFF)/fcb_part.v \
		$(HANDOFF_FAULTS)/scan/fcb_part.v --instance "$$flop" --pin SI --value open
	! python3 scripts/handoff/scan_list.py --part $(HANDOFF_FAULTS)/scan/fcb_part.v --models $(MODEL_PATHS) \
		--functions $(CELL_MODELS) --list $(HANDOFF_FAULTS)/scan/bad.txt 2> $(HANDOFF_FAULTS)/scan/error.txt
	cat $(HANDOFF_FAULTS)/scan/error.txt
	grep -q 'chain 5: 99 flops on clk, .*does not reach its scan_out port' $(HANDOFF_FAULTS)/scan/error.txt

# a flat report with a line that the summary does not know
handoff-flat-fault:
	mkdir -p $(HANDOFF_FAULTS)/flat
	sed '3a Corner: unknown' $(FLAT)/flat_func_ss.rpt > $(HANDOFF_FAULTS)/flat/flat_func_ss.rpt
	! python3 scripts/handoff/flat_summary.py --reports $(HANDOFF_FAULTS)/flat --modes func --corners ss \
		--out $(HANDOFF_FAULTS)/flat/flat_summary.txt 2> $(HANDOFF_FAULTS)/flat/error.txt
	cat $(HANDOFF_FAULTS)/flat/error.txt
	grep -q "flat_func_ss.rpt:4: unparsed line 'Corner: unknown'" $(HANDOFF_FAULTS)/flat/error.txt

# a sign-off report whose static drop check is missing
handoff-ir-fault:
	mkdir -p $(HANDOFF_FAULTS)/ir
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["checks"]["ir"]; json.dump(r, open(sys.argv[2], "w"))' \
		$(HANDOFF_SIGNOFF_TOP)/report.json $(HANDOFF_FAULTS)/ir/report.json
	! python3 scripts/handoff/ir_report.py --report fcb_top $(HANDOFF_FAULTS)/ir/report.json \
		--out $(HANDOFF_FAULTS)/ir/ir.txt 2> $(HANDOFF_FAULTS)/ir/error.txt
	cat $(HANDOFF_FAULTS)/ir/error.txt
	grep -q 'has no static drop items' $(HANDOFF_FAULTS)/ir/error.txt

# roatan-fcb: model, benches, synthesis, layout, checks and sign-off

SHELL := /bin/bash
BUILD ?= build

.PHONY: all bench ci signoff release handoff clean

all: model bench

$(BUILD):
	mkdir -p $@

include model/model.mk
include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include tools/equiv.mk
include flow/handoff.mk
include checks/correlation.mk

# sign-off command: lock, design rules and every bench run at both levels
bench: | $(BUILD)
	signoff run signoff/fcb_part.toml --only lock,design,bench --out $(BUILD)/signoff/bench_fcb_part
	signoff run signoff/fcb_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_fcb_top

# every level from synthesis to GDS, the sign-off command on each level, partition first, and the
# project's own checks on the final netlists with the flat timing of both levels. The own checks and the
# flat timing run beside the top's sign-off. The flat timing reads the netlists, parasitics and resolved
# constraints that the top's run writes, so the old folder is removed first and each flat session waits for
# its files. Their logs follow the verdict.
signoff: gds | $(BUILD)
	status=0; \
	signoff run signoff/fcb_part.toml --record --out $(BUILD)/signoff/fcb_part || status=1; \
	rm -rf $(BUILD)/signoff/fcb_top; \
	$(MAKE) checks CHECK_STAGE=6_final CHECK_THREADS=3 > $(BUILD)/own_checks.log 2>&1 & \
	checks=$$!; \
	$(MAKE) check-flat FLAT_WAIT=9000 FLAT_JOBS=2 FLAT_THREADS=2 > $(BUILD)/flat_checks.log 2>&1 & \
	flat=$$!; \
	signoff run signoff/fcb_top.toml --record -j 8 --out $(BUILD)/signoff/fcb_top || status=1; \
	wait $$checks || status=1; \
	wait $$flat || status=1; \
	cat $(BUILD)/own_checks.log $(BUILD)/flat_checks.log; \
	$(MAKE) check-phase || status=1; \
	exit $$status

# the release bars on both levels; the partition first, since the top reads the partition's power from its run
release: gds | $(BUILD)
	signoff run signoff/fcb_part.toml --release --out $(BUILD)/signoff/fcb_part
	signoff run signoff/fcb_top.toml --release --out $(BUILD)/signoff/fcb_top

# hand-off views of both levels, then the tables and reports made from them
handoff: handoff-views
	$(MAKE) handoff-reports

# the test command of the README, run by CI
ci: | $(BUILD)
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

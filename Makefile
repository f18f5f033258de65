# roatan-fcb: model, benches, synthesis, layout, the release 1.1 ECO, checks and sign-off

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
include eco/eco.mk

# sign-off command: lock, design rules and every bench run at both levels, for 1.0 and for 1.1
bench: eco-src | $(BUILD)
	signoff run signoff/fcb_part.toml --only lock,design,bench --out $(BUILD)/signoff/bench_fcb_part
	signoff run signoff/fcb_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_fcb_top
	signoff run signoff/fcb_part_eco.toml --only lock,design,bench --out $(BUILD)/signoff/bench_fcb_part_eco
	signoff run signoff/fcb_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/bench_fcb_top_eco

# release 1.1: every level from synthesis to its 1.0 GDS, the ECO on both levels, the sign-off command on
# each level's 1.1 configuration (partition first), then the project's own checks, the flat timing and the
# equivalence proofs on the 1.1 netlists
signoff: eco-src eco-gds | $(BUILD)
	status=0; \
	signoff run signoff/fcb_part_eco.toml --record --out $(BUILD)/signoff/fcb_part_eco || status=1; \
	signoff run signoff/fcb_top_eco.toml --record --out $(BUILD)/signoff/fcb_top_eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-equiv || status=1; \
	exit $$status

# the release bars on both levels of release 1.1; the partition first, since the top reads the partition's
# power from its run
release: eco-src eco-gds | $(BUILD)
	signoff run signoff/fcb_part_eco.toml --release --out $(BUILD)/signoff/fcb_part_eco
	signoff run signoff/fcb_top_eco.toml --release --out $(BUILD)/signoff/fcb_top_eco

# hand-off views of release 1.1, then the tables and reports made from them
handoff: eco-handoff

# the test command of the README, run by CI
ci: | $(BUILD)
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/comb
SEEDS ?= 1 2 3 4
RTL := $(ROOT)/rtl/fcb_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/chan_acc.sv $(ROOT)/rtl/chan_comb.sv
BENCH := $(ROOT)/tests/unit/icg_model.sv comb_tb.sv

.PHONY: all l1 l2

all: l1 l2

$(BUILD)/band%/Vcomb_tb: $(RTL) $(BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -j 2 -CFLAGS -O0 -GBAND=$* --top-module comb_tb \
	  --Mdir $(BUILD)/band$* $(RTL) $(BENCH)

$(BUILD)/band%.log: $(BUILD)/band%/Vcomb_tb
	rm -f $@
	for seed in $(SEEDS); do \
	  $< +seed=$$seed +verilator+error+limit+20 | grep -v "^-" | tail -n 11 | sed "s/^/seed $$seed: /" >> $@; \
	done
	cat $@
	test $$(grep -c "BENCH PASS" $@) -eq $(words $(SEEDS))

l1: $(BUILD)/band1.log
l2: $(BUILD)/band2.log

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/synth/unit
CONFIGS ?= 1_8 1_12 1_16 2_8 2_12 2_16
RTL := $(addprefix $(ROOT)/rtl/,fcb_pkg.sv clock_gate.sv signed_multiplier.sv register_bank.sv \
       synth_ifft.sv synth_fir.sv)
BENCH := $(ROOT)/tests/unit/icg_model.sv synth_tb.sv

.PHONY: all $(CONFIGS)

all: $(CONFIGS)

$(BUILD)/%/Vsynth_tb: $(RTL) $(BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module synth_tb \
	  -GBAND=$(word 1,$(subst _, ,$*)) -GBENCH_TAPS=$(word 2,$(subst _, ,$*)) \
	  --Mdir $(BUILD)/$* $(RTL) $(BENCH) > $(BUILD)/$*.build.log 2>&1 || (tail -30 $(BUILD)/$*.build.log; false)

$(CONFIGS): %: $(BUILD)/%/Vsynth_tb
	cd $(BUILD) && for run in "test=exact +seed=1" "test=exact +seed=2" "test=carrier +seed=3"; do \
	  ./$*/Vsynth_tb +verilator+error+limit+1000 +$$run | tail -n 20 > $*.$${run%% *}.$${run##*=}.log; \
	  grep -h "^band\|^carrier max" $*.$${run%% *}.$${run##*=}.log; \
	  grep -q "^BENCH PASS" $*.$${run%% *}.$${run##*=}.log || exit 1; \
	done

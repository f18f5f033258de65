# release 1.1: the ECO on the routed 1.0 databases
# The 1.0 sources stay as committed. The ECO's RTL and benches are a patched copy under $(ECO)/src.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
.PHONY: eco-src

# $(call eco_patch,FOLDER,PATCH): a patched copy of FOLDER, swapped in whole once the patch applies
eco_patch = rm -rf $(ECO_SRC)/$(1).new && mkdir -p $(ECO_SRC)/$(1).new && cp -r $(1)/. $(ECO_SRC)/$(1).new/ && \
	patch -d $(ECO_SRC)/$(1).new -p2 --quiet --no-backup-if-mismatch < $(2) && \
	rm -rf $(ECO_SRC)/$(1) && mv $(ECO_SRC)/$(1).new $(ECO_SRC)/$(1)

eco-src: $(ECO_SRC)/rtl.patched $(ECO_SRC)/tb.patched
$(ECO_SRC)/rtl.patched: $(call stamped,eco/rtl.patch $(wildcard rtl/*.sv rtl/models/*.sv))
	$(call eco_patch,rtl,eco/rtl.patch)
	touch $@
$(ECO_SRC)/tb.patched: $(call stamped,eco/tb.patch $(wildcard tb/*.sv))
	$(call eco_patch,tb,eco/tb.patch)
	touch $@

# synthesis of the patched RTL, as for release 1.0
ECO_PART := $(ECO)/fcb_part
ECO_TOP := $(ECO)/fcb_top

# file lists, rewritten only when they change
$(ECO)/%/files.f: designs/%_eco.json FORCE
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(ECO_PART)/synth.v: $(ECO_PART)/files.f $(ECO_SRC)/rtl.patched \
		$(call stamped,constraints/ocv.sdc $(wildcard constraints/fcb_part/*.sdc) tools/synth.tcl)
	KEEP_MODULES="$(PART_KEEP)" $(call synthesize,fcb_part,$(@D)/files.f,constraints/fcb_part/func.sdc,$(@D))

$(ECO_TOP)/synth.v: $(ECO_TOP)/files.f $(ECO_SRC)/rtl.patched $(ECO_PART)/views/fcb_part.lef \
		$(call stamped,constraints/ocv.sdc $(wildcard constraints/fcb_top/*.sdc) tools/synth.tcl)
	BLACK_BOXES=fcb_part KEEP_MODULES="$(TOP_KEEP)" BLOCK_LIBS="$(ECO_PART)/views/fcb_part_ss.lib" \
		$(call synthesize,fcb_top,$(@D)/files.f,constraints/fcb_top/func.sdc,$(@D))

# functional patch
# The registers whose logic differs between the 1.0 netlist and the patched one, searched in the modules
# that the patch changes, with the patched netlist's fan-in cones as edits for the layout.
CONE_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
cones = python3 scripts/eco/cones.py $(1) $(2) --top $(3) --modules $(4) --liberty $(CONE_LIBS) \
	--models $(SRAM_MODELS) $(5) --edits $(6)

$(ECO_PART)/edits.tcl: $(PART)/synth.v $(ECO_PART)/synth.v $(call stamped,scripts/eco/cones.py)
	$(call cones,$(PART)/synth.v,$(ECO_PART)/synth.v,fcb_part,ring_node,,$@) > $(ECO_PART)/cones.txt
	cat $(ECO_PART)/cones.txt

$(ECO_TOP)/edits.tcl: $(TOP)/synth.v $(ECO_TOP)/synth.v $(call stamped,scripts/eco/cones.py)
	$(call cones,$(TOP)/synth.v,$(ECO_TOP)/synth.v,fcb_top,ring_master,rtl/fcb_part.sv,$@) > $(ECO_TOP)/cones.txt
	cat $(ECO_TOP)/cones.txt

# layout ECO
# Each level starts from its routed 1.0 database and writes its 1.1 database, netlist, parasitics and scan
# chain list into its own folder, which the timing, abstract and GDS steps then read as RESULTS.
$(ECO_PART)/6_final.odb: $(PART)/6_final.odb $(ECO_PART)/edits.tcl \
		$(call stamped,flow/functional_eco.tcl flow/fcb_part/functional_eco.tcl)
	ECO_RESULTS=$(ECO_PART) ECO_EDITS=$(ECO_PART)/edits.tcl \
		$(call layout,fcb_part,flow/functional_eco.tcl,$(ECO_PART)/eco.log)

$(ECO_PART)/6_final.gds: $(ECO_PART)/6_final.odb $(call stamped,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_PART)/6_final.def $(gds_inputs) $@ > $(ECO_PART)/6_final_gds.log 2>&1

$(ECO_PART)/views/fcb_part.lef: $(ECO_PART)/6_final.odb $(call stamped,flow/fcb_part/abstract.tcl)
	mkdir -p $(@D)
	for corner in ss tt ff; do \
		RESULTS=$(ECO_PART) CORNERS=$$corner \
			$(call layout,fcb_part,flow/fcb_part/abstract.tcl,$(ECO_PART)/views/abstract_$$corner.log) || exit 1; \
	done

$(ECO_TOP)/6_final.odb: $(TOP)/6_final.odb $(ECO_TOP)/edits.tcl $(ECO_PART)/views/fcb_part.lef \
		$(call stamped,flow/functional_eco.tcl flow/fcb_top/functional_eco.tcl)
	PART_VIEWS=$(ECO_PART)/views ECO_RESULTS=$(ECO_TOP) ECO_EDITS=$(ECO_TOP)/edits.tcl \
		$(call layout,fcb_top,flow/functional_eco.tcl,$(ECO_TOP)/eco.log)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_PART)/6_final.gds $(call stamped,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_TOP)/6_final.def $(gds_inputs) --lef $(ECO_PART)/views/fcb_part.lef \
		--gds $(ECO_PART)/6_final.gds $@ > $(ECO_TOP)/6_final_gds.log 2>&1

$(ECO_TOP)/views/fcb_top.lef: $(ECO_TOP)/6_final.odb $(call stamped,flow/fcb_top/abstract.tcl)
	mkdir -p $(@D)
	for corner in ss tt ff; do \
		RESULTS=$(ECO_TOP) PART_VIEWS=$(ECO_PART)/views CORNERS=$$corner \
			$(call layout,fcb_top,flow/fcb_top/abstract.tcl,$(ECO_TOP)/views/abstract_$$corner.log) || exit 1; \
	done

.PHONY: eco-fcb_part eco-fcb_top eco-gds eco-timing eco-checks eco-signoff eco-release
eco-fcb_part: $(ECO_PART)/6_final.gds $(ECO_PART)/views/fcb_part.lef
eco-fcb_top: $(ECO_TOP)/6_final.gds
eco-gds: eco-fcb_part eco-fcb_top

# timing reports of each mode, as for 1.0
eco-timing: eco-gds
	for mode in func mbist scan_shift; do \
		RESULTS=$(ECO_PART) STAGE=6_final \
			$(call layout_mode,fcb_part,flow/timing.tcl,$$mode,$(ECO_PART)/timing_final_$$mode.log) || exit 1; \
		RESULTS=$(ECO_TOP) PART_VIEWS=$(ECO_PART)/views STAGE=6_final \
			$(call layout_mode,fcb_top,flow/timing.tcl,$$mode,$(ECO_TOP)/timing_final_$$mode.log) || exit 1; \
	done

# the project's own checks on the 1.1 netlists
ECO_CHECKS := $(BUILD)/checks_eco
eco_check_vars = CHECKS=$(ECO_CHECKS) CHECK_STAGE=6_final PART_DESIGN=designs/fcb_part_eco.json \
	TOP_DESIGN=designs/fcb_top_eco.json PART_RESULTS=$(ECO_PART) TOP_RESULTS=$(ECO_TOP) \
	PART_NETLIST=$(ECO_PART)/6_final.v TOP_NETLIST=$(ECO_TOP)/6_final.v PART_STITCHED=$(ECO_PART)/scan_chains.txt \
	TOP_STITCHED=$(ECO_TOP)/scan_chains.txt PART_SYNTH=$(ECO_PART)/synth.v TOP_SYNTH=$(ECO_TOP)/synth.v \
	FLAT=$(ECO_CHECKS)/flat
eco-checks: eco-gds
	$(MAKE) checks check-flat $(eco_check_vars)

# equivalence of each level's 1.1 netlist with its patched synthesized netlist, register by register
ECO_EQUIV := $(BUILD)/equiv_eco
.PHONY: eco-equiv eco-equiv-fault
eco-equiv: eco-gds
	$(MAKE) equiv-layout-fcb_part EQUIV_SYNTH=$(ECO_PART)/synth.v EQUIV_NETLIST=$(ECO_PART)/6_final.v \
		EQUIV=$(ECO_EQUIV)/fcb_part
	$(MAKE) equiv-layout-fcb_top EQUIV_TOP_SYNTH=$(ECO_TOP)/synth.v EQUIV_TOP_NETLIST=$(ECO_TOP)/6_final.v \
		EQUIV_TOP_VIEWS=$(ECO_PART)/views EQUIV_TOP=$(ECO_EQUIV)/fcb_top

# the 1.1 partition netlist against the 1.0 synthesized one must be found different (exit 1), not undecided
eco-equiv-fault: eco-fcb_part
	! $(MAKE) equiv-layout-fcb_part EQUIV_SYNTH=$(PART)/synth.v EQUIV_NETLIST=$(ECO_PART)/6_final.v \
		EQUIV=$(ECO_EQUIV)/fault
	grep -qx 'exit 1' $(ECO_EQUIV)/fault/layout/verdict.txt

# hand-off views of release 1.1, as for 1.0, from each level's ECO folder
ECO_HANDOFF_VARS = HANDOFF_PART=$(ECO_PART) HANDOFF_TOP=$(ECO_TOP) \
	HANDOFF_SIGNOFF_PART=$(BUILD)/signoff/fcb_part_eco HANDOFF_SIGNOFF_TOP=$(BUILD)/signoff/fcb_top_eco
.PHONY: eco-handoff-views eco-handoff
eco-handoff-views: eco-timing $(ECO_TOP)/views/fcb_top.lef
	mkdir -p $(HANDOFF)
	find $(HANDOFF) -maxdepth 1 -type f -delete
	for level in fcb_part fcb_top; do \
		folder=$(ECO)/$$level; \
		cp $$folder/6_final.gds $(HANDOFF)/$$level.gds; \
		cp $$folder/6_final.v $(HANDOFF)/$$level.v; \
		for corner in ss tt ff; do \
			cp $$folder/6_final.spef $(HANDOFF)/$${level}_$$corner.spef; \
		done; \
		for mode in func mbist scan_shift; do \
			cp $$folder/6_final_$$mode.sdc $(HANDOFF)/$${level}_$$mode.sdc; \
		done; \
		cp $$folder/views/$$level.lef $$folder/views/$${level}_ss.lib $$folder/views/$${level}_tt.lib \
			$$folder/views/$${level}_ff.lib $(HANDOFF)/; \
	done

eco-handoff: eco-handoff-views
	$(MAKE) handoff-reports $(ECO_HANDOFF_VARS)

# pictures of the routed 1.1 layouts
.PHONY: eco-picture
eco-picture: eco-gds
	for level in fcb_part fcb_top; do \
		QT_QPA_PLATFORM=offscreen BLOCK=$$level RESULTS=$(ECO)/$$level STAGE=6_final IMAGE=$(ECO)/$$level/6_final.png \
			openroad -no_splash -exit flow/picture.tcl > $(ECO)/$$level/picture.log 2>&1 || exit 1; \
	done
	convert $(ECO_PART)/6_final.png -resize 640x640 -colors 32 doc/images/fcb_part_routed.png
	convert $(ECO_TOP)/6_final.png -resize 1400x1400 -colors 32 doc/images/fcb_top_routed.png

FLOW := $(BUILD)/flow
PART := $(FLOW)/fcb_part
TOP := $(FLOW)/fcb_top
PART_KEEP := sig_gen chan_acc chan_comb synth_ifft synth_fir upd_apply shared_port ring_node ring_regs \
	part_ctrl bist_engine mem_64x256 mem_256x64
TOP_KEEP := reset_dist ring_reset scen_dist bcast_pipe time_base mbist_ctrl ring_master out_align scan_out_mux

.PHONY: synth floorplan place timing picture flow-check early taps gds handoff-views eco-port-fcb_top \
	synth-fcb_part floorplan-fcb_part place-fcb_part cts-fcb_part timing-fcb_part picture-fcb_part check-fcb_part \
	early-fcb_part synth-fcb_top floorplan-fcb_top place-fcb_top timing-fcb_top picture-fcb_top \
	check-fcb_top early-fcb_top

synth: synth-fcb_part synth-fcb_top
floorplan: floorplan-fcb_part floorplan-fcb_top
place: place-fcb_part place-fcb_top
timing: timing-fcb_part timing-fcb_top
picture: picture-fcb_part picture-fcb_top
flow-check: check-fcb_part check-fcb_top
early: early-fcb_part early-fcb_top

# file lists from the design descriptions
# Synthesis reads a copy of the package, in which PACKAGE_SET (such as SCAN_CHAINS=58) may change parameters for
# a trial without touching the committed file.
PACKAGE_SET ?=
package_edits = $(foreach setting,$(PACKAGE_SET),-e 's/parameter int $(word 1,$(subst =, ,$(setting))) = [0-9]*;/parameter int $(word 1,$(subst =, ,$(setting))) = $(word 2,$(subst =, ,$(setting)));/')

$(FLOW)/%/files.f: designs/%.json rtl/fcb_pkg.sv FORCE
	mkdir -p $(@D)
	sed -e '' $(package_edits) rtl/fcb_pkg.sv > $(@D)/fcb_pkg.sv.new
	cmp -s $(@D)/fcb_pkg.sv.new $(@D)/fcb_pkg.sv || mv $(@D)/fcb_pkg.sv.new $(@D)/fcb_pkg.sv
	rm -f $(@D)/fcb_pkg.sv.new
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< \
		| sed 's|^rtl/fcb_pkg.sv$$|$(@D)/fcb_pkg.sv|' > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

.PHONY: FORCE
FORCE:

# content stamps
# A stage is redone when the content of a source it reads changes, not its date: each source has a stamp
# that is rewritten only when the file's hash differs.
STAMPS := $(BUILD)/stamps
stamped = $(patsubst %,$(STAMPS)/%.sha,$(1))
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# GDS inputs of every level
# The streams take the platform's KLayout technology for the layer map, and its cell libraries of all three
# thresholds. The SRAMs have no layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
gds_inputs = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --allow-empty fakeram

# partition
synth-fcb_part: $(PART)/synth.v
$(PART)/synth.v: $(PART)/files.f $(PART)/fcb_pkg.sv $(call stamped,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fcb_part.json"))["files"]))')) \
		$(call stamped,constraints/ocv.sdc) $(call stamped,$(wildcard constraints/fcb_part/*.sdc)) $(call stamped,tools/synth.tcl)
	KEEP_MODULES="$(PART_KEEP)" $(call synthesize,fcb_part,$(PART)/files.f,constraints/fcb_part/func.sdc,$(PART))
	python3 flow/checks/cells.py $@ fcb_part --slvt-limit 32 > $(PART)/cells.txt

floorplan-fcb_part: $(PART)/1_floorplan.odb
$(PART)/1_floorplan.odb: $(PART)/synth.v $(call stamped,flow/platform.tcl) $(call stamped,flow/fcb_part/setup.tcl) $(call stamped,flow/fcb_part/floorplan.tcl) \
		$(call stamped,flow/fcb_part/pdn.tcl) $(call stamped,flow/scan/swap.tcl)
	$(call layout,fcb_part,flow/fcb_part/floorplan.tcl,$(PART)/1_floorplan.log)

place-fcb_part: $(PART)/3_place.odb
$(PART)/3_place.odb: $(PART)/1_floorplan.odb $(call stamped,flow/place.tcl) $(call stamped,flow/scan/stitch.tcl flow/scan/clock_port.tcl)
	$(call layout,fcb_part,flow/place.tcl,$(PART)/3_place.log)

cts-fcb_part: $(PART)/4_cts.odb
$(PART)/4_cts.odb: $(PART)/3_place.odb $(call stamped,flow/cts.tcl flow/scan/restitch.tcl flow/scan/clock_port.tcl)
	$(call layout,fcb_part,flow/cts.tcl,$(PART)/4_cts.log)

route-fcb_part: $(PART)/5_2_route.odb
$(PART)/5_2_route.odb: $(PART)/4_cts.odb $(call stamped,flow/route.tcl)
	$(call layout,fcb_part,flow/route.tcl,$(PART)/5_route.log)

# SRAM clocks on the routed partition
# Each round measures the layout in OpenROAD as sign-off extracts it, and the layout tool then adjusts and
# routes it, until every SRAM is within 10 ps of its target. The third round only measures, and fails there.
sram-fcb_part: $(PART)/5_2_sram.odb
$(PART)/5_2_sram.odb: $(PART)/5_2_route.odb \
		$(call stamped,flow/sram_clock.tcl flow/sram_clock_measure.tcl flow/signoff_parasitics.tcl tests/cases/sram_clock_1.1.txt)
	rm -f $@
	from=5_2_route; \
	for round in 1 2 3; do \
		STAGE=$$from openroad -no_splash -exit -threads $(LAYOUT_THREADS) flow/sram_clock_measure.tcl \
			> $(PART)/5_2_sram_measure_$$round.log 2>&1 || { tail -n 20 $(PART)/5_2_sram_measure_$$round.log; exit 1; }; \
		SRAM_FROM=$$from SRAM_ROUND_TO=5_2_sram_$$round SRAM_LAST=$$((round == 3)) \
			$(call layout,fcb_part,flow/sram_clock.tcl,$(PART)/5_2_sram_$$round.log) || exit 1; \
		test -f $@ && break; \
		from=5_2_sram_$$round; \
	done

# The partition's shift paths meet hold after the func round, so it has no scan_shift round.
eco-fcb_part: $(PART)/5_3_eco.odb
$(PART)/5_3_eco.odb: $(PART)/5_2_sram.odb $(call stamped,flow/eco.tcl)
	ECO_FROM=5_2_sram $(call layout,fcb_part,flow/eco.tcl,$(PART)/5_3_eco.log)

# hold on sign-off's parasitics
# Each round extracts the layout as sign-off does and times it in every mode and corner, one a session, then
# puts a delay cell before each endpoint still short of the margin and routes it. The loop ends when a round
# adds nothing, and fails after four rounds or where no cell fits.
HOLD_MODES := func scan_shift mbist
define hold_loop
	from=$(3); \
	for round in 1 2 3 4; do \
		prefix=$(2)/5_4_hold_$$round; \
		CORNERS=ff MODE=func BLOCK=$(1) RESULTS=$(2) HOLD_FROM=$$from TABLE=$${prefix}_func_ff.txt SPEF=$${prefix}.spef \
			openroad -no_splash -exit -threads 4 flow/hold_measure.tcl > $${prefix}_func_ff.log 2>&1 \
			|| { tail -n 20 $${prefix}_func_ff.log; exit 1; }; \
		pids=; \
		for mode in $(HOLD_MODES); do \
			for corner in ss tt ff; do \
				test $$mode$$corner = funcff && continue; \
				CORNERS=$$corner MODE=$$mode BLOCK=$(1) RESULTS=$(2) HOLD_FROM=$$from EXTRACT=0 SPEF=$${prefix}.spef \
					TABLE=$${prefix}_$${mode}_$$corner.txt openroad -no_splash -exit -threads 2 flow/hold_measure.tcl \
					> $${prefix}_$${mode}_$$corner.log 2>&1 & \
				pids="$$pids $$!"; \
			done; \
		done; \
		for pid in $$pids; do wait $$pid || { echo "hold measure failed in round $$round"; exit 1; }; done; \
		HOLD_FROM=$$from HOLD_TO=5_4_hold_$$round HOLD_TABLES="$$(ls $${prefix}_*_*.txt)" \
			$(call layout,$(1),flow/hold_fix.tcl,$${prefix}_fix.log) || exit 1; \
		grep 'hold fix:' $${prefix}_fix.log; \
		from=5_4_hold_$$round; \
		if grep -q 'hold fix: 0 delay cells added' $${prefix}_fix.log; then \
			grep -q 'no delay cell fits' $${prefix}_fix.log && exit 1; \
			cp $(2)/$$from.odb $(2)/5_4_hold.odb && cp $(2)/$$from.def $(2)/5_4_hold.def && exit 0; \
		fi; \
	done; \
	echo "hold on sign-off's parasitics still short after four rounds"; exit 1
endef

hold-fcb_part: $(PART)/5_4_hold.odb
$(PART)/5_4_hold.odb: $(PART)/5_3_eco.odb $(call stamped,flow/hold_measure.tcl flow/hold_fix.tcl flow/signoff_parasitics.tcl \
		flow/route_edits.tcl)
	$(call hold_loop,fcb_part,$(PART),5_3_eco)

final-fcb_part: $(PART)/6_final.odb
$(PART)/6_final.odb: $(PART)/5_4_hold.odb $(call stamped,flow/final.tcl)
	FINAL_FROM=5_4_hold $(call layout,fcb_part,flow/final.tcl,$(PART)/6_final.log)

gds-fcb_part: $(PART)/6_final.gds
$(PART)/6_final.gds: $(PART)/6_final.odb $(call stamped,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $(PART)/6_final.def $(gds_inputs) $@ > $(PART)/6_final_gds.log 2>&1

timing-fcb_part: $(PART)/3_place.odb
	for mode in func mbist scan_shift; do \
		$(call layout_mode,fcb_part,flow/timing.tcl,$$mode,$(PART)/timing_$$mode.log); \
	done

timing-final-fcb_part: $(PART)/6_final.odb
	for mode in func mbist scan_shift; do \
		STAGE=6_final $(call layout_mode,fcb_part,flow/timing.tcl,$$mode,$(PART)/timing_final_$$mode.log); \
	done

picture-fcb_part: $(PART)/3_place.odb
	QT_QPA_PLATFORM=offscreen BLOCK=fcb_part IMAGE=$(PART)/3_place.png openroad -no_splash -exit flow/picture.tcl \
		> $(PART)/picture.log 2>&1
	convert $(PART)/3_place.png -resize 640x640 -colors 32 doc/images/fcb_part_placed.png

picture-routed-fcb_part: $(PART)/6_final.odb
	QT_QPA_PLATFORM=offscreen BLOCK=fcb_part STAGE=6_final IMAGE=$(PART)/6_final.png openroad -no_splash -exit \
		flow/picture.tcl > $(PART)/picture_routed.log 2>&1
	convert $(PART)/6_final.png -resize 640x640 -colors 32 doc/images/fcb_part_routed.png

check-fcb_part: $(PART)/3_place.odb
	$(call layout,fcb_part,flow/checks/floorplan.tcl,$(PART)/check.log)

# cores of an early sign-off run, all of the machine's unless EARLY_JOBS is given
EARLY_JOBS ?=
early_jobs = $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

early-fcb_part: $(PART)/3_place.odb
	signoff run signoff/fcb_part.toml --early $(PART)/3_place.def $(early_jobs)

# cell counts at three filter lengths
# Each build takes a copy of the package with TAPS changed and leaves the committed one alone.
taps: $(foreach taps,8 12 16,$(FLOW)/taps$(taps)/synth.v)
$(FLOW)/taps%/synth.v: $(PART)/files.f $(call stamped,tools/synth.tcl)
	mkdir -p $(@D)
	sed 's/parameter int TAPS = [0-9]*;/parameter int TAPS = $*;/' $(PART)/fcb_pkg.sv > $(@D)/fcb_pkg.sv
	sed 's|^$(PART)/fcb_pkg.sv$$|$(@D)/fcb_pkg.sv|' $(PART)/files.f > $(@D)/files.f
	KEEP_MODULES="$(PART_KEEP)" $(call synthesize,fcb_part,$(@D)/files.f,constraints/fcb_part/func.sdc,$(@D))
	python3 flow/checks/cells.py $@ fcb_part > $(@D)/cells.txt

# top
synth-fcb_top: $(TOP)/synth.v
$(TOP)/synth.v: $(TOP)/files.f $(TOP)/fcb_pkg.sv $(call stamped,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fcb_top.json"))["files"]))' 2>/dev/null)) \
		$(call stamped,constraints/ocv.sdc) $(call stamped,$(wildcard constraints/fcb_top/*.sdc)) $(call stamped,tools/synth.tcl) $(PART)/views/fcb_part.lef
	BLACK_BOXES=fcb_part KEEP_MODULES="$(TOP_KEEP)" BLOCK_LIBS="$(PART)/views/fcb_part_ss.lib" \
		$(call synthesize,fcb_top,$(TOP)/files.f,constraints/fcb_top/func.sdc,$(TOP))
	python3 flow/checks/cells.py $@ fcb_top --slvt-limit 32 > $(TOP)/cells.txt

floorplan-fcb_top: $(TOP)/1_floorplan.odb
$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(PART)/views/fcb_part.lef $(call stamped,flow/platform.tcl) $(call stamped,flow/fcb_top/setup.tcl) \
		$(call stamped,flow/fcb_top/floorplan.tcl) $(call stamped,flow/fcb_top/pdn.tcl) $(call stamped,flow/scan/swap.tcl)
	$(call layout,fcb_top,flow/fcb_top/floorplan.tcl,$(TOP)/1_floorplan.log)

place-fcb_top: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(TOP)/1_floorplan.odb $(call stamped,flow/place.tcl) $(call stamped,flow/scan/stitch.tcl flow/scan/clock_port.tcl)
	$(call layout,fcb_top,flow/place.tcl,$(TOP)/3_place.log)

cts-fcb_top: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(call stamped,flow/fcb_top/cts.tcl flow/scan/restitch.tcl flow/scan/clock_port.tcl)
	$(call layout,fcb_top,flow/fcb_top/cts.tcl,$(TOP)/4_cts.log)

route-fcb_top: $(TOP)/5_2_route.odb
$(TOP)/5_2_route.odb: $(TOP)/4_cts.odb $(call stamped,flow/route.tcl)
	$(call layout,fcb_top,flow/route.tcl,$(TOP)/5_route.log)

eco-fcb_top: $(TOP)/5_4_eco.odb
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb $(call stamped,flow/eco.tcl)
	$(call layout,fcb_top,flow/eco.tcl,$(TOP)/5_3_eco.log)
$(TOP)/5_4_eco.odb: $(TOP)/5_3_eco.odb $(call stamped,flow/eco.tcl)
	MODE=scan_shift ECO_FROM=5_3_eco ECO_TO=5_4_eco $(call layout,fcb_top,flow/eco.tcl,$(TOP)/5_4_eco.log)

# input port ECO: each corner extracted and timed by OpenROAD in a session of its own, as sign-off does,
# then the chosen swaps made and routed; twice, the second pass on the first one's routed result
port_measure = pids=; \
	for corner in ss tt ff; do \
		ECO_FROM=$(1) ECO_TO=$(2) CORNERS=$$corner openroad -no_splash -exit -threads 4 flow/fcb_top/port_measure.tcl \
			> $(TOP)/$(2)_measure_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in ss tt ff; do \
		test -s $(TOP)/$(2)_$$corner.txt || { tail -n 20 $(TOP)/$(2)_measure_$$corner.log; exit 1; }; \
	done; \
	test -z "$$status" || { tail -n 20 $(TOP)/$(2)_measure_*.log; exit 1; }
eco-port-fcb_top: $(TOP)/5_5_port.odb
$(TOP)/5_5_port.odb: $(TOP)/5_4_eco.odb $(call stamped,flow/fcb_top/port_eco.tcl flow/fcb_top/port_steps.tcl flow/fcb_top/port_measure.tcl \
		flow/signoff_parasitics.tcl flow/route_edits.tcl)
	rm -f $(TOP)/5_5_1_port_*.txt $(TOP)/5_5_port_*.txt
	status=; $(call port_measure,5_4_eco,5_5_1_port)
	ECO_FROM=5_4_eco ECO_TO=5_5_1_port $(call layout,fcb_top,flow/fcb_top/port_eco.tcl,$(TOP)/5_5_1_port.log)
	status=; $(call port_measure,5_5_1_port,5_5_port)
	ECO_FROM=5_5_1_port ECO_TO=5_5_port $(call layout,fcb_top,flow/fcb_top/port_eco.tcl,$(TOP)/5_5_port.log)

final-fcb_top: $(TOP)/6_final.odb
$(TOP)/6_final.odb: $(TOP)/5_5_port.odb $(call stamped,flow/final.tcl)
	FINAL_FROM=5_5_port $(call layout,fcb_top,flow/final.tcl,$(TOP)/6_final.log)

gds-fcb_top: $(TOP)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PART)/6_final.gds $(call stamped,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $(TOP)/6_final.def $(gds_inputs) --lef $(PART)/views/fcb_part.lef \
		--gds $(PART)/6_final.gds $@ > $(TOP)/6_final_gds.log 2>&1

timing-fcb_top: $(TOP)/3_place.odb
	for mode in func mbist scan_shift; do \
		$(call layout_mode,fcb_top,flow/timing.tcl,$$mode,$(TOP)/timing_$$mode.log); \
	done

picture-fcb_top: $(TOP)/3_place.odb
	QT_QPA_PLATFORM=offscreen BLOCK=fcb_top IMAGE=$(TOP)/3_place.png openroad -no_splash -exit flow/picture.tcl \
		> $(TOP)/picture.log 2>&1
	convert $(TOP)/3_place.png -resize 1400x1400 -colors 32 doc/images/fcb_top_placed.png

picture-routed-fcb_top: $(TOP)/6_final.odb
	QT_QPA_PLATFORM=offscreen BLOCK=fcb_top STAGE=6_final IMAGE=$(TOP)/6_final.png openroad -no_splash -exit \
		flow/picture.tcl > $(TOP)/picture_routed.log 2>&1
	convert $(TOP)/6_final.png -resize 1400x1400 -colors 32 doc/images/fcb_top_routed.png

timing-final-fcb_top: $(TOP)/6_final.odb
	for mode in func mbist scan_shift; do \
		STAGE=6_final $(call layout_mode,fcb_top,flow/timing.tcl,$$mode,$(TOP)/timing_final_$$mode.log); \
	done

check-fcb_top: $(TOP)/3_place.odb
	$(call layout,fcb_top,flow/checks/floorplan.tcl,$(TOP)/check.log)

early-fcb_top: $(TOP)/synth.v
	signoff run signoff/fcb_top.toml --early $(TOP)/synth.v $(early_jobs)

# partition abstract for the top: a LEF and one Liberty view for each corner, each in a session of its own
$(PART)/views/fcb_part.lef: $(PART)/6_final.odb $(call stamped,flow/fcb_part/abstract.tcl)
	mkdir -p $(@D)
	for corner in ss tt ff; do \
		CORNERS=$$corner $(call layout,fcb_part,flow/fcb_part/abstract.tcl,$(PART)/views/abstract_$$corner.log) || exit 1; \
	done

# every level to GDS
# The top is placed against the routed partition's abstract and merges its GDS, so this one target rebuilds
# both levels from synthesis in order.
gds: gds-fcb_part gds-fcb_top

# hand-off views
# GDS and netlist of both levels, with sign-off's parasitics of each corner (the files that the flat timing
# reads). The Liberty views and the constraints of each mode are written in sessions of one corner that read
# that corner's parasitics, so that the views and each port's reference register are those that sign-off
# times. The top's sessions read the partition's hand-off views, so those are written first. The views of an
# earlier hand-off are removed first, so that the folder holds only this build's.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORNERS := ss tt ff
handoff_session = CORNERS=$(2) SPEF=$(HANDOFF)/$(1)_$(2).spef PART_VIEWS=$(HANDOFF) \
	ANNOTATION=$(HANDOFF_LOGS)/$(1)_$(3)_$(2).parasitics
handoff-views: LAYOUT_THREADS = 2
handoff-views: gds
	rm -rf $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS)
	find $(HANDOFF) -maxdepth 1 -type f -delete
	for level in fcb_part fcb_top; do \
		cp $(FLOW)/$$level/6_final.gds $(HANDOFF)/$$level.gds; \
		cp $(FLOW)/$$level/6_final.v $(HANDOFF)/$$level.v; \
		for corner in $(HANDOFF_CORNERS); do \
			spef=$(HANDOFF_SIGNOFF)/$$level/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
			test -s $$spef || { echo "missing sign-off parasitics $$spef"; exit 1; }; \
			cp $$spef $(HANDOFF)/$${level}_$$corner.spef; \
		done; \
	done
	for level in fcb_part fcb_top; do \
		pids=; \
		for corner in $(HANDOFF_CORNERS); do \
			$(call handoff_session,$${level},$${corner},views) VIEWS=$(HANDOFF) \
				$(call layout,$$level,flow/$$level/abstract.tcl,$(HANDOFF_LOGS)/$${level}_views_$$corner.log) & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || { tail -n 20 $(HANDOFF_LOGS)/$${level}_views_*.log; exit 1; }; done; \
	done
	pids=; \
	for level in fcb_part fcb_top; do \
		for mode in func mbist scan_shift; do \
			for corner in $(HANDOFF_CORNERS); do \
				$(call handoff_session,$${level},$${corner},$${mode}) MODE=$$mode OUT=$(HANDOFF)/$${level}_$${mode}_$$corner.sdc \
					$(call layout,$$level,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$${level}_$${mode}_$$corner.log) & \
				pids="$$pids $$!"; \
			done; \
		done; \
		for pid in $$pids; do wait $$pid || { tail -n 20 $(HANDOFF_LOGS)/$${level}_*_*.log; exit 1; }; done; \
		pids=; \
	done

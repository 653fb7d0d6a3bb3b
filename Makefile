SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN      ?= arno_sda
DESIGN_JSON ?= design.json
NUM_CORES   ?= 8
# Every flow stage runs at this thread count whatever NUM_CORES is, and each stamp holds it: the placer, the
# clock-tree builder, the repairs and the router give a different result at another count.
FLOW_THREADS := 12
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad

# outline width in um; the height and every other floorplan size follow from it
ARNO_WIDTH ?= 269

BUILD := build/$(DESIGN)
STAMP := $(BUILD)/stamps
LOGS  := $(BUILD)/logs

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# the platform overwrites DONT_USE_CELLS, so the whole list goes on the command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_HOME NUM_CORES FLOW_THREADS ARNO_WIDTH DONT_USE_CELLS
export BUILD_DIR := $(BUILD)

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)

# stamp files hold a hash of a stage's inputs and settings, and are rewritten only when that hash changes
define stamp
	@mkdir -p $(dir $@)
	@{ for file in $(1); do test -f "$$file" || { echo "missing input $$file" >&2; exit 1; }; sha256sum "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# once flow/scan_insert.tcl is tracked, a checkout without it is an error
SCAN_TCL := $(wildcard flow/scan_insert.tcl)
export SCAN_REQUIRED := $(if $(shell git ls-files flow/scan_insert.tcl 2>/dev/null),1,0)
FLOW_TCL := flow/kit.tcl flow/outline.tcl
.PHONY: FORCE

.PHONY: synth floorplan place cts grt route eco final gds image image-final clean-flow

# synthesis
ORFS_WORK := $(CURDIR)/build/flow/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	PROJECT_DIR=$(CURDIR) RTL_FILES='$(RTL_FILES)' NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

synth: $(BUILD)/1_synth.v

$(STAMP)/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files listed in $(DESIGN_JSON)" >&2; exit 1; }
	$(call stamp,$(RTL_FILES) flow/config.mk,$(RTL_FILES) $(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/1_synth.v: $(STAMP)/synth
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(BUILD)/reports
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan: outline, macros, pins, taps and power grid
floorplan: $(BUILD)/2_floorplan.odb

$(STAMP)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v constraints/func.sdc $(FLOW_TCL) flow/floorplan.tcl flow/taps.tcl flow/grid.tcl flow/pdn.tcl $(SCAN_TCL),$(ARNO_WIDTH) $(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/2_floorplan.odb: $(STAMP)/floorplan
	mkdir -p $(LOGS) $(BUILD)/reports
	STAGE=floorplan $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log
	STAGE=taps $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/2_2_taps.log
	STAGE=pdn $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log
	cp $(BUILD)/2_3_pdn.odb $@

# placement, then the checks that stop CI
place: $(BUILD)/3_place.odb

$(STAMP)/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb constraints/func.sdc $(FLOW_TCL) flow/place.tcl flow/vt_share.tcl flow/check_place.tcl $(SCAN_TCL),$(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/3_place.odb: $(STAMP)/place
	mkdir -p $(LOGS) $(BUILD)/reports
	STAGE=place $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/3_place.log
	tclsh flow/check_place.tcl $(LOGS)/3_place.log $(BUILD)/reports
	cp $(BUILD)/3_3_place_dp.odb $@

# clock tree, with the port budgets read again against it and repair at both corners
cts: $(BUILD)/4_cts.odb

STAGE_TCL := $(FLOW_TCL) flow/reports.tcl flow/vt_share.tcl

$(STAMP)/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb constraints/func.sdc $(STAGE_TCL) flow/clone_gates.tcl flow/repairs.tcl flow/cts.tcl,$(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/4_cts.odb: $(STAMP)/cts
	mkdir -p $(LOGS) $(BUILD)/reports
	STAGE=cts $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/4_cts.log

# global route, which stops on any overflow, with the clock network's slew repairs on its estimates; then a
# route of their result and repair on its estimates
grt: $(BUILD)/5_1_grt.odb

$(STAMP)/grt_clock: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb constraints/func.sdc $(STAGE_TCL) flow/supplies.tcl flow/repairs.tcl flow/grt_clock.tcl,$(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/5_0_clock.odb: $(STAMP)/grt_clock
	mkdir -p $(LOGS) $(BUILD)/reports
	STAGE=grt_clock $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/5_0_clock.log

$(STAMP)/grt: $(BUILD)/5_0_clock.odb FORCE
	$(call stamp,$(BUILD)/5_0_clock.odb constraints/func.sdc $(STAGE_TCL) flow/supplies.tcl flow/repairs.tcl flow/swaps.tcl flow/global_route.tcl,$(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/5_1_grt.odb: $(STAMP)/grt
	STAGE=global_route $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# detailed route
route: $(BUILD)/5_2_route.odb

$(STAMP)/route: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb constraints/func.sdc $(STAGE_TCL) flow/detail_route.tcl,threads=$(FLOW_THREADS))

$(BUILD)/5_2_route.odb: $(STAMP)/route
	STAGE=detail_route $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# A build folder restored from a checkpoint (below) holds no database before 5_4_eco_repair, so there the chain
# starts at the repairs' route, once the sources that built the checkpoint are found unchanged
RESTORED := $(wildcard $(BUILD)/checkpoint/sources.sha256)
ECO_ROUTE_FROM := $(if $(RESTORED),checkpoint-sources,$(BUILD)/5_4_eco_repair.odb)

# Post-route repair on the extracted parasitics of the routed database, in five stages: threshold-voltage swaps
# for setup, which keep every wire; swaps for hold, then, only where the database still misses a bar, repairs
# that add and resize cells (clock-net and data slew, setup, hold) with an incremental global route; the
# detailed route of that database in a session of its own, which passes an unchanged database on; the swaps for
# setup again on its extraction; and swaps for hold on the same extraction (runs/closure.rst)
eco: $(BUILD)/5_7_eco_hold.odb

$(STAMP)/eco: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.odb constraints/func.sdc $(STAGE_TCL) flow/extraction.tcl flow/swaps.tcl flow/eco.tcl,$(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/5_3_eco.odb: $(STAMP)/eco
	STAGE=eco ECO_IN=5_2_route ECO_OUT=5_3_eco $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

$(STAMP)/eco_repair: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$(BUILD)/5_3_eco.odb constraints/func.sdc $(STAGE_TCL) flow/supplies.tcl flow/extraction.tcl flow/repairs.tcl flow/swaps.tcl flow/eco_repair.tcl,$(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/5_4_eco_repair.odb: $(STAMP)/eco_repair
	STAGE=eco_repair $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/5_4_eco_repair.log

$(STAMP)/eco_route: $(ECO_ROUTE_FROM) FORCE
	$(call stamp,$(BUILD)/5_4_eco_repair.odb flow/kit.tcl flow/supplies.tcl flow/eco_route.tcl,threads=$(FLOW_THREADS))

$(BUILD)/5_5_eco_route.odb: $(STAMP)/eco_route
	STAGE=eco_route $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/5_5_eco_route.log

$(STAMP)/eco_swap: $(BUILD)/5_5_eco_route.odb FORCE
	$(call stamp,$(BUILD)/5_5_eco_route.odb constraints/func.sdc $(STAGE_TCL) flow/extraction.tcl flow/swaps.tcl flow/eco.tcl,$(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/5_6_eco.odb: $(STAMP)/eco_swap
	STAGE=eco ECO_IN=5_5_eco_route ECO_OUT=5_6_eco $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/5_6_eco.log

# hold by threshold-voltage swaps on the same extraction, wires unchanged
$(STAMP)/eco_hold: $(BUILD)/5_6_eco.odb FORCE
	$(call stamp,$(BUILD)/5_6_eco.odb $(BUILD)/5_5_eco_route.spef constraints/func.sdc $(STAGE_TCL) flow/swaps.tcl flow/eco_hold.tcl,$(DONT_USE_CELLS) threads=$(FLOW_THREADS))

$(BUILD)/5_7_eco_hold.odb: $(STAMP)/eco_hold
	STAGE=eco_hold $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/5_7_eco_hold.log

# fill, final database and DEF
final: $(BUILD)/6_final.odb

$(STAMP)/final: $(BUILD)/5_7_eco_hold.odb FORCE
	$(call stamp,$(BUILD)/5_7_eco_hold.odb constraints/func.sdc $(STAGE_TCL) flow/supplies.tcl flow/finish.tcl,threads=$(FLOW_THREADS))

$(BUILD)/6_final.odb: $(STAMP)/final
	STAGE=finish $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS streamed by KLayout from the DEF and the cells' layouts; the fakerams have no layout and stay empty
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# whole sign-off on the final layout, then the project's own checks of it
.PHONY: signoff
signoff: $(BUILD)/6_final.gds $(BUILD)/1_synth.v
	scripts/run_signoff

# layout picture of the placed design
image: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/image.tcl flow/image.py
	STAGE=image $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/image.log

# layout picture of the final routed design
image-final: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/image_final.tcl flow/image.py
	STAGE=image_final $(OPENROAD_RUN) flow/stage.tcl 2>&1 | tee $(LOGS)/image_final.log

clean-flow:
	rm -rf build/flow/orfs $(STAMP) $(BUILD)/checkpoint
	rm -f $(BUILD)/[123456]_* $(BUILD)/bumps.tsv $(BUILD)/klayout.lyt $(LOGS)/[123456]_* $(LOGS)/image* $(BUILD)/reports/[123456]_*

# Checkpoint of the chain after the post-route repairs. The chain from an empty build/ to the GDS takes longer
# than a working session on the project's machine, and that machine can be replaced between sessions, so the
# files that the repairs' route, the last stages and the sign-off read are packed, with their stamps and the
# hashes of every source that the stages up to 5_4_eco_repair read, into a file that is committed
# (checkpoints/README.md). `make restore` unpacks it into an empty build folder; `make clean-flow` drops it.
CHECKPOINT ?= checkpoints/$(DESIGN)_5_4_eco_repair.tar.xz
CHECKPOINT_FILES := 1_synth.v 3_place.odb scan_chains.txt 5_4_eco_repair.odb stamps reports logs
CHECKPOINT_SOURCES = design.json $(RTL_FILES) flow/config.mk constraints/func.sdc flow/stage.tcl $(FLOW_TCL) \
	flow/floorplan.tcl flow/taps.tcl flow/grid.tcl flow/pdn.tcl $(SCAN_TCL) flow/place.tcl flow/vt_share.tcl \
	flow/check_place.tcl flow/reports.tcl flow/clone_gates.tcl flow/repairs.tcl flow/cts.tcl flow/supplies.tcl \
	flow/grt_clock.tcl flow/swaps.tcl flow/global_route.tcl flow/detail_route.tcl flow/extraction.tcl flow/eco.tcl \
	flow/eco_repair.tcl
CHECKPOINT_SETTINGS = $(ARNO_WIDTH) $(DONT_USE_CELLS) threads=$(FLOW_THREADS)
PACK := build/checkpoint_pack

.PHONY: checkpoint restore checkpoint-sources

checkpoint: $(BUILD)/5_4_eco_repair.odb
	rm -rf $(PACK) && mkdir -p $(PACK)/checkpoint $(dir $(CHECKPOINT))
	sha256sum $(CHECKPOINT_SOURCES) > $(PACK)/checkpoint/sources.sha256
	echo '$(CHECKPOINT_SETTINGS)' > $(PACK)/checkpoint/settings
	git rev-parse HEAD > $(PACK)/checkpoint/commit
	tar -C $(BUILD) -cf - $(CHECKPOINT_FILES) -C $(CURDIR)/$(PACK) checkpoint | xz -9 -T$(NUM_CORES) > $(CHECKPOINT).new
	mv $(CHECKPOINT).new $(CHECKPOINT)
	@ls -l $(CHECKPOINT)

restore:
	@test ! -e $(BUILD)/5_4_eco_repair.odb || { echo "$(BUILD) already holds 5_4_eco_repair.odb" >&2; exit 1; }
	mkdir -p $(BUILD)
	xz -d -c $(CHECKPOINT) | tar -C $(BUILD) -xf -
	$(MAKE) --no-print-directory checkpoint-sources
	@echo "restored $(CHECKPOINT), made at commit $$(cat $(BUILD)/checkpoint/commit)"

checkpoint-sources:
	@test -f $(BUILD)/checkpoint/sources.sha256 || { echo "no checkpoint in $(BUILD)" >&2; exit 1; }
	@sha256sum --quiet --check $(BUILD)/checkpoint/sources.sha256 || \
		{ echo "sources changed since the checkpoint was made: make clean-flow and build from synthesis" >&2; exit 1; }
	@echo '$(CHECKPOINT_SETTINGS)' | cmp -s - $(BUILD)/checkpoint/settings || \
		{ echo "settings differ from the checkpoint's: $$(cat $(BUILD)/checkpoint/settings)" >&2; exit 1; }

# reference model and bank map
.PHONY: model-check bench check-floorplan scan-sim four-state bumps

model-check:
	python3 model/check_bank_map.py
	python3 model/test_walk_order.py
	python3 model/cycle_model.py

# sign-off of sources and bench, on its own out folder
bench:
	signoff run signoff/arno_sda.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff_bench

# placed database against the floorplan and scan targets
check-floorplan: $(BUILD)/3_place.odb
	scripts/check_floorplan $(BUILD)/3_place.odb

scan-sim: $(BUILD)/3_place.odb
	scripts/scan_shift_sim $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt

four-state: $(BUILD)/1_synth.v
	scripts/four_state_sim $(BUILD)/1_synth.v

# bump feed points for sign-off, from the outline
bumps:
	python3 scripts/bumps.py --width $(ARNO_WIDTH)

# hand-off views of the final database
include flow/views.mk

# ============================================================================
# Makefile
# Figurine-SBUF implementation flow by level and stage
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
# Every OpenROAD stage runs at one thread count, so that a run repeats
# exactly; the recorded runs ran at 8 (flow/platform.tcl fixed that count
# until runs/slice-route-3, whatever THREADS said).
THREADS     ?= 8
OPENROAD    := openroad -exit -no_init -threads $(THREADS)
BUILD       ?= build

export FLOW_HOME

-include model/murphi/model.mk
-include ci.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

TILE_RTL    := rtl/sbuf_tile.sv rtl/sbuf_bank.sv rtl/sbuf_sram.sv rtl/sbuf_clock_gate.sv
SLICE_RTL   := $(wildcard rtl/*.sv)

PLATFORM    := $(FLOW_HOME)/platforms/asap7
NLDM        := $(PLATFORM)/lib/NLDM
LIBERTY     := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(BUILD)/platform/asap7_$(vt)_$(corner).lib))

FLOW_COMMON := flow/platform.tcl $(LIBERTY)

.SECONDARY: $(LIBERTY:.lib=.sig)

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------

# A stage depends on the signature of its inputs, which is rewritten only
# when their content changes, so touching a file rebuilds nothing.
define sign
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(call run,DESIGN,LOG,COMMAND)
define run
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	if DESIGN=$(1) OUTPUT_DIR=$(BUILD)/$(1) $(3) > $(BUILD)/$(1)/$(2).log 2>&1; then \
	  echo "   $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/$(2).log; \
	else \
	  tail -n 40 $(BUILD)/$(1)/$(2).log; echo "FAILED: $(1) $(2), see $(BUILD)/$(1)/$(2).log"; exit 1; \
	fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

$(BUILD)/platform/asap7_%.sig: flow/merge_liberty.py FORCE
	$(sign)

$(BUILD)/platform/asap7_%.lib: $(BUILD)/platform/asap7_%.sig
	$(PYTHON) flow/merge_liberty.py --name asap7_$* --output $@ \
	  $(sort $(wildcard $(NLDM)/asap7sc7p5t_*_$*_nldm_2*.lib*))

.PHONY: platform
platform: $(LIBERTY)

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(call level,PREFIX,DESIGN,RTL,VIEWS,BLOCK_GDS,CHAIN_SCRIPT)
# CHAIN_SCRIPT, where given, runs in the tree's stage after the tree, in a
# session of its own, and rewrites 4_cts.odb.
define level
$(BUILD)/$(2)/1_synth.sig: $(3) flow/synth.tcl flow/settings/$(2).tcl $(LIBERTY) FORCE
	$$(sign)
$(BUILD)/$(2)/1_synth.v: $(BUILD)/$(2)/1_synth.sig
	$$(call run,$(2),1_synth,RTL_FILES="$(3)" yosys -c flow/synth.tcl)

$(BUILD)/$(2)/2_floorplan.sig: $(BUILD)/$(2)/1_synth.v flow/floorplan.tcl flow/settings/$(2).tcl $(FLOW_COMMON) $(4) FORCE
	$$(sign)
$(BUILD)/$(2)/2_floorplan.odb: $(BUILD)/$(2)/2_floorplan.sig
	$$(call run,$(2),2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/$(2)/2_pdn.sig: $(BUILD)/$(2)/2_floorplan.odb flow/pdn.tcl flow/settings/$(2).tcl $(FLOW_COMMON) FORCE
	$$(sign)
$(BUILD)/$(2)/2_pdn.odb: $(BUILD)/$(2)/2_pdn.sig
	$$(call run,$(2),2_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/$(2)/3_global_place.sig: $(BUILD)/$(2)/2_pdn.odb flow/global_place.tcl flow/settings/$(2).tcl $(FLOW_COMMON) constraints/$(2).func.sdc FORCE
	$$(sign)
$(BUILD)/$(2)/3_global_place.odb: $(BUILD)/$(2)/3_global_place.sig
	$$(call run,$(2),3_global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/$(2)/3_scan.sig: $(BUILD)/$(2)/3_global_place.odb flow/scan.tcl flow/settings/$(2).tcl $(FLOW_COMMON) constraints/$(2).func.sdc FORCE
	$$(sign)
$(BUILD)/$(2)/3_scan.odb: $(BUILD)/$(2)/3_scan.sig
	$$(call run,$(2),3_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/$(2)/3_place.sig: $(BUILD)/$(2)/3_scan.odb flow/place.tcl flow/settings/$(2).tcl $(FLOW_COMMON) constraints/$(2).func.sdc FORCE
	$$(sign)
$(BUILD)/$(2)/3_place.odb: $(BUILD)/$(2)/3_place.sig
	$$(call run,$(2),3_place,$(OPENROAD) flow/place.tcl)

$(BUILD)/$(2)/4_cts.sig: $(BUILD)/$(2)/3_place.odb flow/cts.tcl flow/clock_blocks.tcl $(6) flow/settings/$(2).tcl $(FLOW_COMMON) constraints/$(2).func.sdc FORCE
	$$(sign)
$(BUILD)/$(2)/4_cts.odb: $(BUILD)/$(2)/4_cts.sig
	$$(call run,$(2),4_cts,$(OPENROAD) flow/cts.tcl)
	$(if $(6),$$(call run,$(2),4_chains,$(OPENROAD) $(6)))

$(BUILD)/$(2)/4_ir.sig: $(BUILD)/$(2)/4_cts.odb flow/ir.tcl flow/settings/$(2).tcl $(FLOW_COMMON) constraints/$(2).func.sdc signoff/$(2).toml FORCE
	$$(sign)
$(BUILD)/$(2)/4_ir.rpt: $(BUILD)/$(2)/4_ir.sig
	$$(call run,$(2),4_ir,$(OPENROAD) flow/ir.tcl)

$(BUILD)/$(2)/5_1_grt.sig: $(BUILD)/$(2)/4_cts.odb flow/global_route.tcl flow/settings/$(2).tcl $(FLOW_COMMON) constraints/$(2).func.sdc FORCE
	$$(sign)
$(BUILD)/$(2)/5_1_grt.odb: $(BUILD)/$(2)/5_1_grt.sig
	$$(call run,$(2),5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/$(2)/5_2_aim.sig: $(BUILD)/$(2)/5_1_grt.odb flow/aim_clocks.tcl flow/settings/$(2).tcl $(FLOW_COMMON) constraints/$(2).func.sdc FORCE
	$$(sign)
$(BUILD)/$(2)/5_2_aim.odb: $(BUILD)/$(2)/5_2_aim.sig
	$$(call run,$(2),5_2_aim,$(OPENROAD) flow/aim_clocks.tcl)

$(BUILD)/$(2)/5_3_route.sig: $(BUILD)/$(2)/5_2_aim.odb flow/detail_route.tcl flow/settings/$(2).tcl $(FLOW_COMMON) FORCE
	$$(sign)
$(BUILD)/$(2)/5_3_route.odb: $(BUILD)/$(2)/5_3_route.sig
	$$(call run,$(2),5_3_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/$(2)/5_4_eco.sig: $(BUILD)/$(2)/5_3_route.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/ndr_spacing.py flow/settings/$(2).tcl flow/settings/$(2).eco.tcl $(FLOW_COMMON) constraints/$(2).func.sdc FORCE
	$$(sign)
$(BUILD)/$(2)/5_4_eco.odb: $(BUILD)/$(2)/5_4_eco.sig
	$$(call run,$(2),5_4_extract,EXTRACT_DB=$(BUILD)/$(2)/5_3_route.odb EXTRACT_SPEF=$(BUILD)/$(2)/5_4_eco_before.spef $(OPENROAD) flow/extract.tcl)
	$$(call run,$(2),5_4_eco,$(OPENROAD) flow/eco.tcl)
	$$(call run,$(2),5_4_eco_route,bash flow/eco_route.sh $(OPENROAD))
	$$(call run,$(2),5_4_eco_2,ECO_ROUND=2 $(OPENROAD) flow/eco.tcl)
	$$(call run,$(2),5_4_eco_route_2,bash flow/eco_route.sh $(OPENROAD))
	$$(call run,$(2),5_4_eco_3,ECO_ROUND=3 $(OPENROAD) flow/eco.tcl)
	$$(call run,$(2),5_4_eco_route_3,bash flow/eco_route.sh $(OPENROAD))
	@rm -f $(BUILD)/$(2)/5_4_eco_before.spef

$(BUILD)/$(2)/6_final.sig: $(BUILD)/$(2)/5_4_eco.odb flow/final.tcl flow/settings/$(2).tcl $(FLOW_COMMON) constraints/$(2).func.sdc FORCE
	$$(sign)
$(BUILD)/$(2)/6_final.odb: $(BUILD)/$(2)/6_final.sig
	$$(call run,$(2),6_final,$(OPENROAD) flow/final.tcl)

$(BUILD)/$(2)/6_final.gds.sig: $(BUILD)/$(2)/6_final.odb $(5) FORCE
	$$(sign)
$(BUILD)/$(2)/6_final.gds: $(BUILD)/$(2)/6_final.gds.sig
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(2)/klayout.lyt --reference-dir $(BUILD)/$(2) \
	  --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef $(filter %.lef,$(4))
	$$(call run,$(2),6_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) \
	  -rd in_def=$(BUILD)/$(2)/6_final.def -rd in_files="$(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds $(5)" -rd seal_file= -rd out_file=$(BUILD)/$(2)/6_final.gds \
	  -rd tech_file=$(BUILD)/$(2)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/$(2)/3_place.png: $(BUILD)/$(2)/3_place.odb flow/picture.tcl
	$$(call run,$(2),3_picture,xvfb-run -a openroad -no_init -gui flow/picture.tcl)

$(BUILD)/$(2)/6_final.png: $(BUILD)/$(2)/6_final.odb flow/picture.tcl
	$$(call run,$(2),6_picture,PICTURE_STAGE=6_final xvfb-run -a openroad -no_init -gui flow/picture.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-scan $(1)-place $(1)-cts $(1)-ir $(1)-picture $(1)-check \
        $(1)-grt $(1)-aim $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-synth:        $(BUILD)/$(2)/1_synth.v
$(1)-floorplan:    $(BUILD)/$(2)/2_floorplan.odb
$(1)-pdn:          $(BUILD)/$(2)/2_pdn.odb
$(1)-global-place: $(BUILD)/$(2)/3_global_place.odb
$(1)-scan:         $(BUILD)/$(2)/3_scan.odb
$(1)-place:        $(BUILD)/$(2)/3_place.odb
$(1)-cts:          $(BUILD)/$(2)/4_cts.odb
$(1)-ir:           $(BUILD)/$(2)/4_ir.rpt
$(1)-picture:      $(BUILD)/$(2)/3_place.png $(BUILD)/$(2)/6_final.png
$(1)-grt:          $(BUILD)/$(2)/5_1_grt.odb
$(1)-aim:          $(BUILD)/$(2)/5_2_aim.odb
$(1)-route:        $(BUILD)/$(2)/5_3_route.odb
$(1)-eco:          $(BUILD)/$(2)/5_4_eco.odb
$(1)-final:        $(BUILD)/$(2)/6_final.odb
$(1)-gds:          $(BUILD)/$(2)/6_final.gds

$(1)-check: $(BUILD)/$(2)/3_place.odb
	openroad -python -exit flow/check_floorplan.py --settings flow/settings/$(2).tcl \
	  --floorplan $(BUILD)/$(2)/2_floorplan.odb --placed $(BUILD)/$(2)/3_place.odb
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

TILE_VIEWS := $(BUILD)/sbuf_tile/views/sbuf_tile.lef \
              $(foreach corner,slow typical fast,$(BUILD)/sbuf_tile/views/sbuf_tile_$(corner).lib)

$(eval $(call level,tile,sbuf_tile,$(TILE_RTL),))
$(eval $(call level,slice,sbuf_slice,$(SLICE_RTL),$(TILE_VIEWS),$(BUILD)/sbuf_tile/6_final.gds,flow/scan_reorder.tcl))

# Tile views for the slice from the routed tile, one corner a
# session
$(BUILD)/sbuf_tile/views/abstract.sig: $(BUILD)/sbuf_tile/6_final.odb flow/abstract.tcl $(FLOW_COMMON) constraints/sbuf_tile.func.sdc FORCE
	$(sign)

$(TILE_VIEWS) &: $(BUILD)/sbuf_tile/views/abstract.sig
	@mkdir -p $(BUILD)/sbuf_tile/views
	$(call run,sbuf_tile,views_slow,VIEW_CORNER=slow $(OPENROAD) flow/abstract.tcl)
	$(call run,sbuf_tile,views_typical,VIEW_CORNER=typical $(OPENROAD) flow/abstract.tcl)
	$(call run,sbuf_tile,views_fast,VIEW_CORNER=fast $(OPENROAD) flow/abstract.tcl)

.PHONY: tile-views
tile-views: $(TILE_VIEWS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The tile through placement, with the flow's own checks in every stage:
# constraints that match nothing or leave an endpoint untimed, illegal
# macros and unconnected supplies all stop it.
.PHONY: ci-flow
ci-flow: tile-place tile-check
	openroad -python -exit flow/check_floorplan.py --settings flow/settings/sbuf_tile.tcl \
	  --floorplan tests/cases/bad_tile.def --placed tests/cases/bad_tile.def --expect-failure

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/sbuf_tile $(BUILD)/sbuf_slice $(BUILD)/platform

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

-include checks/sims.mk
-include checks/metrics.mk

# Both levels to GDS, then the sign-off command at each level and the
# project's own checks. Every step runs, and the target fails at the end if
# any of them failed. Steps that read nothing of each other overlap: the
# tile's sign-off runs while the slice is built (the slice's flow reads only
# the tile's views and GDS), and the scan and four-state simulations and
# the fill check run beside the slice's sign-off. The slice's sign-off waits for the tile's,
# whose folder it reads; flat timing and the metrics read both folders and
# come last. The cell models that both simulations read are made before
# they start. Each background step writes its console to its own file under
# $(BUILD), shown when it has ended.
SIGNOFF_STEPS := signoff-tile signoff-slice check-flat check-metrics check-scan check-fourstate check-fill
SIGNOFF_LOGS  := $(BUILD)/signoff-console

.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	$(MAKE) --no-print-directory tile-gds tile-views || { echo "signoff: failed: tile build"; exit 1; }; \
	echo "== signoff-tile in the background, console in $(SIGNOFF_LOGS)/signoff-tile.out"; \
	$(MAKE) --no-print-directory signoff-tile > $(SIGNOFF_LOGS)/signoff-tile.out 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory slice-gds || failed="$$failed slice-build"; \
	$(MAKE) --no-print-directory $(CELL_MODELS) || failed="$$failed cell-models"; \
	pids=""; \
	for step in check-scan check-fourstate check-fill; do \
	  echo "== $$step in the background, console in $(SIGNOFF_LOGS)/$$step.out"; \
	  $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.out 2>&1 & pids="$$pids $$step:$$!"; \
	done; \
	wait $$tile || failed="$$failed signoff-tile"; \
	echo "== signoff-tile ended"; cat $(SIGNOFF_LOGS)/signoff-tile.out; \
	$(MAKE) --no-print-directory signoff-slice || failed="$$failed signoff-slice"; \
	for entry in $$pids; do \
	  wait $${entry#*:} || failed="$$failed $${entry%%:*}"; \
	  echo "== $${entry%%:*} ended"; cat $(SIGNOFF_LOGS)/$${entry%%:*}.out; \
	done; \
	for step in check-flat check-metrics; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-tile:
	signoff run signoff/sbuf_tile.toml -j 8 --record

signoff-slice:
	signoff run signoff/sbuf_slice.toml -j 8 --record

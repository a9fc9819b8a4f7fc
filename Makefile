# Tethys-TXPWM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES
export TMPDIR := /tmp

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# Settings that the own stages take from a level's configuration
STAGE_SETTINGS := SDC_FILE CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
  GPL_TIMING_DRIVEN GPL_OVERFLOW MAX_WIRE_LENGTH REMOVE_ABC_BUFFERS MACRO_PLACE_HALO \
  SETUP_SLACK_MARGIN
read_settings = $(shell MAKEFLAGS= make -s --no-print-directory -f flow/$(1)/config.mk DESIGN_CONFIG=flow/$(1)/config.mk \
  --eval 'print-settings: ; @echo $(foreach name,$(2),$(name)=\"$$($(name))\")' print-settings)
read_setting = $(shell MAKEFLAGS= make -s --no-print-directory -f flow/$(1)/config.mk DESIGN_CONFIG=flow/$(1)/config.mk \
  --eval 'print-%: ; @echo $$($$*)' print-$(2))

# Run an own stage script of a level in openroad, with a log and its run time
# $(1) level, $(2) script, $(3) further settings
define openroad_stage
	@mkdir -p build/$(1)/logs
	@echo "Running $(2) of $(1)"
	start=$$(date +%s); \
	env LEVEL=$(1) $($(1)_ENV) $(3) $(OPENROAD) $(2) 2>&1 | tee build/$(1)/logs/$(basename $(notdir $@)).log && \
	echo "FIGURE $(basename $(notdir $@)) run time: $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/$(basename $(notdir $@)).log
endef

COMMON := flow/common/platform.tcl flow/common/report.tcl

# Tile
TILE := build/txpwm_tile
TILE_CONFIG := flow/txpwm_tile/config.mk
TILE_ORFS := $(abspath $(TILE))/orfs/results/ihp-sg13g2/txpwm_tile/base
TILE_RTL := $(call read_setting,txpwm_tile,VERILOG_FILES)
TILE_SDC := constraints/txpwm_tile_func.sdc constraints/txpwm_tile_shift.sdc
txpwm_tile_ENV := $(call read_settings,txpwm_tile,$(STAGE_SETTINGS))
CORNERS := slow typ fast

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-gpl tile-stitch tile-place tile-grt tile-abstract
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_1_floorplan.odb
tile-scan: $(TILE)/2_2_scan.odb
tile-pdn: $(TILE)/2_3_pdn.odb
tile-gpl: $(TILE)/3_gpl.odb
tile-stitch: $(TILE)/3_stitch.odb
tile-place: $(TILE)/3_dpl.odb
tile-grt: $(TILE)/4_grt.odb
tile-abstract: $(TILE)/abstract/txpwm_tile.lef $(foreach corner,$(CORNERS),$(TILE)/abstract/txpwm_tile_$(corner).lib)

$(TILE)/1_synth.v: $(TILE_CONFIG) flow/common/synth_keep.tcl flow/common/kept_registers.py $(TILE_RTL) $(TILE_SDC)
	@mkdir -p $(TILE)/logs
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) clean_synth
	start=$$(date +%s); \
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) $(TILE_ORFS)/1_2_yosys.v 2>&1 | tee $(TILE)/logs/1_synth.log && \
	echo "FIGURE 1_synth run time: $$(( $$(date +%s) - start )) s" | tee -a $(TILE)/logs/1_synth.log
	cp $(TILE_ORFS)/1_2_yosys.v $@
	python3 flow/common/kept_registers.py $(TILE_ORFS)/1_1_kept_registers.txt $@ | tee $(TILE)/logs/1_kept.log

$(TILE)/2_1_floorplan.odb: $(TILE)/1_synth.v $(TILE_CONFIG) flow/txpwm_tile/floorplan.tcl flow/common/outline.tcl \
  flow/common/pins.tcl $(COMMON) $(TILE_SDC)
	$(call openroad_stage,txpwm_tile,flow/txpwm_tile/floorplan.tcl)

$(TILE)/2_2_scan.odb: $(TILE)/2_1_floorplan.odb flow/common/scan_swap.tcl flow/common/scan.tcl $(COMMON)
	$(call openroad_stage,txpwm_tile,flow/common/scan_swap.tcl)

$(TILE)/2_3_pdn.odb: $(TILE)/2_2_scan.odb flow/txpwm_tile/pdn.tcl $(COMMON)
	$(call openroad_stage,txpwm_tile,flow/txpwm_tile/pdn.tcl)

$(TILE)/3_gpl.odb: $(TILE)/2_3_pdn.odb flow/common/global_place.tcl $(COMMON)
	$(call openroad_stage,txpwm_tile,flow/common/global_place.tcl)

$(TILE)/3_stitch.odb: $(TILE)/3_gpl.odb flow/txpwm_tile/stitch.tcl flow/common/scan.tcl $(COMMON)
	$(call openroad_stage,txpwm_tile,flow/txpwm_tile/stitch.tcl)

$(TILE)/3_dpl.odb: $(TILE)/3_stitch.odb flow/common/detail_place.tcl $(COMMON)
	$(call openroad_stage,txpwm_tile,flow/common/detail_place.tcl)

# Trial global route, for congestion and wire timing
$(TILE)/4_grt.odb: $(TILE)/3_dpl.odb flow/common/global_route.tcl flow/common/congestion.tcl $(COMMON)
	$(call openroad_stage,txpwm_tile,flow/common/global_route.tcl)

# Tile views, one corner a session, from an SDC without driving cells: write_timing_model would count the
# clock port's driver into every arc. They come from the routed tile; CI's early check of the top takes them
# from the placed tile (TILE_VIEW_SOURCE=3_dpl), whose outline and pins are the same.
TILE_VIEW_SOURCE ?= 6_final
$(TILE)/abstract/model.sdc: constraints/txpwm_tile_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TILE)/abstract/txpwm_tile_%.lib: $(TILE)/$(TILE_VIEW_SOURCE).odb $(TILE)/abstract/model.sdc flow/common/abstract.tcl $(COMMON)
	$(call openroad_stage,txpwm_tile,flow/common/abstract.tcl,CORNER=$* SDC_FILE=$(TILE)/abstract/model.sdc \
	  VIEW_SOURCE=$(TILE_VIEW_SOURCE))

$(TILE)/abstract/txpwm_tile.lef: $(TILE)/abstract/txpwm_tile_slow.lib

# Tile clock tree, routing and layout, timed at the slow and fast corners
CLOCKED := $(COMMON) flow/common/corners.tcl constraints/txpwm_tile_func.sdc
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: tile-cts tile-route tile-final
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_drt.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds

$(TILE)/4_cts.odb: $(TILE)/3_dpl.odb flow/txpwm_tile/cts.tcl $(CLOCKED)
	$(call openroad_stage,txpwm_tile,flow/txpwm_tile/cts.tcl)

$(TILE)/5_grt.odb: $(TILE)/4_cts.odb flow/common/route.tcl flow/common/congestion.tcl $(CLOCKED)
	$(call openroad_stage,txpwm_tile,flow/common/route.tcl)

$(TILE)/5_drt.odb: $(TILE)/5_grt.odb flow/common/detail_route.tcl $(CLOCKED)
	$(call openroad_stage,txpwm_tile,flow/common/detail_route.tcl,ROUTE_SOURCE=5_grt ROUTE_TARGET=5_drt)

$(TILE)/6_final.odb: $(TILE)/5_drt.odb flow/common/final.tcl $(CLOCKED)
	$(call openroad_stage,txpwm_tile,flow/common/final.tcl,ROUTED_STAGE=5_drt)

$(TILE)/6_final.def: $(TILE)/6_final.odb

# Stream out with KLayout as the stock flow does. The technology file names its LEFs from the DEF's folder,
# so it is written there; from elsewhere the GDS loses its vias with only a warning.
# $(1) level folder, $(2) further LEFs
define klayout_tech
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(2) \
	  --reference-dir $(abspath $(1)) --map-files $(PLATFORM_DIR)/sg13g2.map
endef

# $(1) level, $(2) GDS files merged in, $(3) LEF cells that may stay empty
define stream_out
	start=$$(date +%s); \
	GDS_ALLOW_EMPTY="$(3)" klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def -rd in_files="$(2)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/6_gds.log && \
	echo "FIGURE 6_gds run time: $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/6_gds.log
endef

$(TILE)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(call klayout_tech,$(TILE))

$(TILE)/6_final.gds: $(TILE)/6_final.def $(TILE)/klayout.lyt $(KIT_GDS)
	$(call stream_out,txpwm_tile,$(KIT_GDS))

# Top
TOP := build/txpwm
TOP_CONFIG := flow/txpwm/config.mk
TOP_ORFS := $(abspath $(TOP))/orfs/results/ihp-sg13g2/txpwm/base
TOP_RTL := $(call read_setting,txpwm,VERILOG_FILES)
TOP_SDC := constraints/txpwm_func.sdc constraints/txpwm_shift.sdc
TILE_VIEWS := $(TILE)/abstract/txpwm_tile.lef $(foreach corner,$(CORNERS),$(TILE)/abstract/txpwm_tile_$(corner).lib)
txpwm_ENV := $(call read_settings,txpwm,$(STAGE_SETTINGS))

.PHONY: top-synth top-floorplan top-scan top-pdn top-gpl top-stitch top-place top-grt
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-scan: $(TOP)/2_2_scan.odb
top-pdn: $(TOP)/2_3_pdn.odb
top-gpl: $(TOP)/3_gpl.odb
top-stitch: $(TOP)/3_stitch.odb
top-place: $(TOP)/3_dpl.odb
top-grt: $(TOP)/4_grt.odb

$(TOP)/1_synth.v: $(TOP_CONFIG) flow/txpwm/synth_canonicalize.tcl flow/common/synth_keep.tcl flow/common/kept_registers.py $(TOP_RTL) $(TOP_SDC)
	@mkdir -p $(TOP)/logs
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) clean_synth
	start=$$(date +%s); \
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) $(TOP_ORFS)/1_2_yosys.v 2>&1 | tee $(TOP)/logs/1_synth.log && \
	echo "FIGURE 1_synth run time: $$(( $$(date +%s) - start )) s" | tee -a $(TOP)/logs/1_synth.log
	cp $(TOP_ORFS)/1_2_yosys.v $@
	python3 flow/common/kept_registers.py $(TOP_ORFS)/1_1_kept_registers.txt $@ | tee $(TOP)/logs/1_kept.log

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(TOP_CONFIG) $(TILE_VIEWS) flow/txpwm/floorplan.tcl flow/common/outline.tcl \
  flow/common/pins.tcl $(COMMON) $(TOP_SDC)
	$(call openroad_stage,txpwm,flow/txpwm/floorplan.tcl)

$(TOP)/2_2_scan.odb: $(TOP)/2_1_floorplan.odb flow/common/scan_swap.tcl flow/common/scan.tcl $(COMMON)
	$(call openroad_stage,txpwm,flow/common/scan_swap.tcl)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_scan.odb flow/txpwm/pdn.tcl $(COMMON)
	$(call openroad_stage,txpwm,flow/txpwm/pdn.tcl)

$(TOP)/3_gpl.odb: $(TOP)/2_3_pdn.odb flow/common/global_place.tcl $(COMMON)
	$(call openroad_stage,txpwm,flow/common/global_place.tcl)

$(TOP)/3_stitch.odb: $(TOP)/3_gpl.odb flow/txpwm/stitch.tcl flow/common/scan.tcl $(COMMON)
	$(call openroad_stage,txpwm,flow/txpwm/stitch.tcl)

$(TOP)/3_dpl.odb: $(TOP)/3_stitch.odb flow/common/detail_place.tcl $(COMMON)
	$(call openroad_stage,txpwm,flow/common/detail_place.tcl)

$(TOP)/4_grt.odb: $(TOP)/3_dpl.odb flow/common/global_route.tcl flow/common/congestion.tcl $(COMMON)
	$(call openroad_stage,txpwm,flow/common/global_route.tcl)

# Top clock tree, routing and layout
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME := RM_IHPSG13_1P_256x16_c2_bm_bist
TOP_CLOCKED := $(COMMON) flow/common/corners.tcl constraints/txpwm_func.sdc $(TILE_VIEWS)

.PHONY: top-cts top-route top-eco top-final
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_drt.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

$(TOP)/4_cts.odb: $(TOP)/3_dpl.odb flow/txpwm/cts.tcl $(TOP_CLOCKED)
	$(call openroad_stage,txpwm,flow/txpwm/cts.tcl)

$(TOP)/5_grt.odb: $(TOP)/4_cts.odb flow/common/route.tcl flow/common/congestion.tcl $(TOP_CLOCKED)
	$(call openroad_stage,txpwm,flow/common/route.tcl)

$(TOP)/5_drt.odb: $(TOP)/5_grt.odb flow/common/detail_route.tcl $(TOP_CLOCKED)
	$(call openroad_stage,txpwm,flow/common/detail_route.tcl,ROUTE_SOURCE=5_grt ROUTE_TARGET=5_drt)

# Repair the last misses on the extracted wires, then route the repaired netlist again
$(TOP)/5_eco_grt.odb: $(TOP)/5_drt.odb flow/common/eco.tcl flow/common/congestion.tcl $(TOP_CLOCKED)
	$(call openroad_stage,txpwm,flow/common/eco.tcl)

$(TOP)/5_eco.odb: $(TOP)/5_eco_grt.odb flow/common/detail_route.tcl $(TOP_CLOCKED)
	$(call openroad_stage,txpwm,flow/common/detail_route.tcl,ROUTE_SOURCE=5_eco_grt ROUTE_TARGET=5_eco)

$(TOP)/6_final.odb: $(TOP)/5_eco.odb flow/common/final.tcl $(TOP_CLOCKED)
	$(call openroad_stage,txpwm,flow/common/final.tcl,ROUTED_STAGE=5_eco)

$(TOP)/6_final.def: $(TOP)/6_final.odb

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(TILE)/abstract/txpwm_tile.lef
	$(call klayout_tech,$(TOP),$(SRAM_DIR)/lef/$(SRAM_NAME).lef $(abspath $(TILE)/abstract/txpwm_tile.lef))

# The SRAM LEF also holds the bit-cell kit's edge and corner cells, which the design never places and whose
# layout is not in the SRAM's GDS
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(KIT_GDS) $(TILE)/6_final.gds
	$(call stream_out,txpwm,$(KIT_GDS) $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(abspath $(TILE)/6_final.gds),RM_IHPSG13_1P_BITKIT_.*)

# Top views, one corner a session as for the tile
$(TOP)/abstract/model.sdc: constraints/txpwm_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/abstract/txpwm_%.lib: $(TOP)/6_final.odb $(TOP)/abstract/model.sdc flow/common/abstract.tcl $(COMMON) $(TILE_VIEWS)
	$(call openroad_stage,txpwm,flow/common/abstract.tcl,CORNER=$* SDC_FILE=$(TOP)/abstract/model.sdc VIEW_SOURCE=6_final)

$(TOP)/abstract/txpwm.lef: $(TOP)/abstract/txpwm_slow.lib

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and the constraints by mode
HANDOFF := build/handoff
TOP_VIEWS := $(TOP)/abstract/txpwm.lef $(foreach corner,$(CORNERS),$(TOP)/abstract/txpwm_$(corner).lib)

.PHONY: handoff
handoff: $(TILE)/6_final.gds $(TILE_VIEWS) $(TOP)/6_final.gds $(TOP_VIEWS)
	@for level in txpwm_tile txpwm; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	  echo "Hand-off views of $$level:"; ls -l $(HANDOFF)/$$level; \
	done

# Whole sign-off: both levels built to GDS, the signoff command at each level, then the own checks
.PHONY: signoff
signoff: handoff
	bash scripts/signoff.sh

# CI gate: the tile placed, then constraints, legality and supplies checked in each mode
.PHONY: ci-place
ci-place: $(TILE)/3_dpl.odb flow/common/ci_check.tcl
	@for mode in func shift; do \
	  echo "Checking the placed tile in $$mode mode"; \
	  env LEVEL=txpwm_tile $(txpwm_tile_ENV) CHECK_DB=$(TILE)/3_dpl.odb SDC_FILE=constraints/txpwm_tile_$$mode.sdc \
	    $(OPENROAD) flow/common/ci_check.tcl 2>&1 | tee $(TILE)/logs/ci_check_$$mode.log || exit 1; \
	done

# Print the figures of every stage run so far
.PHONY: figures
figures:
	@for level in txpwm_tile txpwm; do \
	  for log in build/$$level/logs/[1234]_*.log; do \
	    [ -f $$log ] && grep -H '^FIGURE' $$log; \
	  done; \
	done; true

# Landing checks, as the README gives them
.PHONY: ci
ci:
	bash scripts/ci.sh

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
STAGE_SETTINGS := SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
  GPL_TIMING_DRIVEN GPL_OVERFLOW MAX_WIRE_LENGTH REMOVE_ABC_BUFFERS MACRO_PLACE_HALO \
  SETUP_SLACK_MARGIN
read_settings = $(shell MAKEFLAGS= make -s --no-print-directory -f flow/$(1)/config.mk DESIGN_CONFIG=flow/$(1)/config.mk \
  --eval 'print-settings: ; @echo $(foreach name,$(2),$(name)=\"$$($(name))\")' print-settings)
read_setting = $(shell MAKEFLAGS= make -s --no-print-directory -f flow/$(1)/config.mk DESIGN_CONFIG=flow/$(1)/config.mk \
  --eval 'print-%: ; @echo $$($$*)' print-$(2))

# Stage stamps
# A stage's target depends on its stamp, and on the stages that it starts from in order only. The stamp holds the
# stage's settings and the hashes of its input files and of those stages' stamps, and it is rewritten only when
# that changes. A stage that ends well keeps a copy of its stamp (TARGET.built), and scripts/stamp.sh dates the
# stamp before any target while the two agree, so that file dates alone never redo a stage. A stage that fails or
# is stopped leaves no copy and is redone.
# The stamp is written while make expands its recipe, which is then empty, so make -n writes it too and lists
# the stages that a change redoes without a line for each stamp. A failed write stops make.
# $(1) target, $(2) stages it starts from, $(3) input files, $(4) settings
define stamp_rule
$(1): $(1).stamp | $(2)
$(1).stamp: $(2:%=%.stamp) $(3) FORCE
	+$$(shell bash scripts/stamp.sh $$@ '$(subst $(CURDIR)/,,$(4))' $(3) $(2:%=%.stamp) >&2)$$(if \
	  $$(filter-out 0,$$(.SHELLSTATUS)),$$(error Cannot write $$@))
$(1)_SETTINGS := $(4)
STAMPED += $(1)
endef
stamp = $(eval $(call stamp_rule,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4))))

# Keep the stamp that the target was built from, as the last step of every stage
keep_stamp = cp $@.stamp $@.built

# Run an own stage script of a level in openroad with the settings that its stamp holds, with a log and its run time
# $(1) level, $(2) script
define openroad_stage
	@mkdir -p build/$(1)/logs
	@echo "Running $(2) of $(1)"
	start=$$(date +%s); \
	env $($@_SETTINGS) $(OPENROAD) $(2) 2>&1 | tee build/$(1)/logs/$(basename $(notdir $@)).log && \
	echo "FIGURE $(basename $(notdir $@)) run time: $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/$(basename $(notdir $@)).log
	$(keep_stamp)
endef

# Kit files that the stages read
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME := RM_IHPSG13_1P_256x16_c2_bm_bist
KIT_GDS := $(STDCELL_DIR)/gds/sg13g2_stdcell.gds
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SYNTH_KIT := $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/cells_latch.v $(PLATFORM_DIR)/cells_clkgate.v
TILE_KIT := $(KIT_LEFS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(STDCELL_DIR)/lib/sg13g2_stdcell_$(corner).lib)
TOP_KIT := $(TILE_KIT) $(SRAM_DIR)/lef/$(SRAM_NAME).lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_DIR)/lib/$(SRAM_NAME)_$(corner).lib)

COMMON := flow/common/platform.tcl flow/common/report.tcl

# Tile
TILE := build/txpwm_tile
TILE_CONFIG := flow/txpwm_tile/config.mk
TILE_ORFS := $(abspath $(TILE))/orfs/results/ihp-sg13g2/txpwm_tile/base
TILE_RTL := $(patsubst $(CURDIR)/%,%,$(call read_setting,txpwm_tile,VERILOG_FILES))
TILE_SDC := constraints/txpwm_tile_func.sdc constraints/txpwm_tile_shift.sdc
txpwm_tile_ENV := $(call read_settings,txpwm_tile,$(STAGE_SETTINGS))
TILE_SETTINGS := LEVEL=txpwm_tile $(txpwm_tile_ENV)
TILE_INPUTS := $(COMMON) $(TILE_KIT)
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

$(call stamp,$(TILE)/1_synth.v,,$(TILE_CONFIG) flow/common/synth_keep.tcl flow/common/kept_registers.py $(TILE_RTL) \
  $(TILE_SDC) $(SYNTH_KIT),DESIGN_CONFIG=$(TILE_CONFIG))
$(TILE)/1_synth.v:
	@mkdir -p $(TILE)/logs
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) clean_synth
	start=$$(date +%s); \
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) $(TILE_ORFS)/1_2_yosys.v 2>&1 | tee $(TILE)/logs/1_synth.log && \
	echo "FIGURE 1_synth run time: $$(( $$(date +%s) - start )) s" | tee -a $(TILE)/logs/1_synth.log
	cp $(TILE_ORFS)/1_2_yosys.v $@
	python3 flow/common/kept_registers.py $(TILE_ORFS)/1_1_kept_registers.txt $@ | tee $(TILE)/logs/1_kept.log
	$(keep_stamp)

$(call stamp,$(TILE)/2_1_floorplan.odb,$(TILE)/1_synth.v,$(TILE_CONFIG) flow/txpwm_tile/floorplan.tcl \
  flow/common/outline.tcl flow/common/pins.tcl $(TILE_SDC) $(TILE_INPUTS),$(TILE_SETTINGS))
$(TILE)/2_1_floorplan.odb:
	$(call openroad_stage,txpwm_tile,flow/txpwm_tile/floorplan.tcl)

$(call stamp,$(TILE)/2_2_scan.odb,$(TILE)/2_1_floorplan.odb,flow/common/scan_swap.tcl flow/common/scan.tcl \
  $(TILE_INPUTS),$(TILE_SETTINGS))
$(TILE)/2_2_scan.odb:
	$(call openroad_stage,txpwm_tile,flow/common/scan_swap.tcl)

$(call stamp,$(TILE)/2_3_pdn.odb,$(TILE)/2_2_scan.odb,flow/txpwm_tile/pdn.tcl $(TILE_INPUTS),$(TILE_SETTINGS))
$(TILE)/2_3_pdn.odb:
	$(call openroad_stage,txpwm_tile,flow/txpwm_tile/pdn.tcl)

$(call stamp,$(TILE)/3_gpl.odb,$(TILE)/2_3_pdn.odb,flow/common/global_place.tcl $(TILE_INPUTS),$(TILE_SETTINGS))
$(TILE)/3_gpl.odb:
	$(call openroad_stage,txpwm_tile,flow/common/global_place.tcl)

$(call stamp,$(TILE)/3_stitch.odb,$(TILE)/3_gpl.odb,flow/txpwm_tile/stitch.tcl flow/common/scan.tcl \
  $(TILE_INPUTS),$(TILE_SETTINGS))
$(TILE)/3_stitch.odb:
	$(call openroad_stage,txpwm_tile,flow/txpwm_tile/stitch.tcl)

$(call stamp,$(TILE)/3_dpl.odb,$(TILE)/3_stitch.odb,flow/common/detail_place.tcl $(TILE_INPUTS),$(TILE_SETTINGS))
$(TILE)/3_dpl.odb:
	$(call openroad_stage,txpwm_tile,flow/common/detail_place.tcl)

# Trial global route, for congestion and wire timing
$(call stamp,$(TILE)/4_grt.odb,$(TILE)/3_dpl.odb,flow/common/global_route.tcl flow/common/congestion.tcl \
  $(TILE_INPUTS),$(TILE_SETTINGS))
$(TILE)/4_grt.odb:
	$(call openroad_stage,txpwm_tile,flow/common/global_route.tcl)

# Tile views, one corner a session, from an SDC without driving cells: write_timing_model would count the
# clock port's driver into every arc. They come from the routed tile; CI's early check of the top takes them
# from the placed tile (TILE_VIEW_SOURCE=3_dpl), whose outline and pins are the same.
TILE_VIEW_SOURCE ?= 6_final
$(call stamp,$(TILE)/abstract/model.sdc,,constraints/txpwm_tile_func.sdc)
$(TILE)/abstract/model.sdc:
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' constraints/txpwm_tile_func.sdc > $@
	$(keep_stamp)

$(foreach corner,$(CORNERS),$(call stamp,$(TILE)/abstract/txpwm_tile_$(corner).lib, \
  $(TILE)/$(TILE_VIEW_SOURCE).odb $(TILE)/abstract/model.sdc,flow/common/abstract.tcl $(TILE_INPUTS), \
  $(TILE_SETTINGS) CORNER=$(corner) SDC_FILE=$(TILE)/abstract/model.sdc VIEW_SOURCE=$(TILE_VIEW_SOURCE)))
$(TILE)/abstract/txpwm_tile_%.lib:
	$(call openroad_stage,txpwm_tile,flow/common/abstract.tcl)

$(TILE)/abstract/txpwm_tile.lef: $(TILE)/abstract/txpwm_tile_slow.lib

# Tile clock tree, routing and layout, timed at the slow and fast corners
CLOCKED := flow/common/corners.tcl constraints/txpwm_tile_func.sdc $(TILE_INPUTS)

.PHONY: tile-cts tile-route tile-final
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_drt.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds

$(call stamp,$(TILE)/4_cts.odb,$(TILE)/3_dpl.odb,flow/txpwm_tile/cts.tcl $(CLOCKED),$(TILE_SETTINGS))
$(TILE)/4_cts.odb:
	$(call openroad_stage,txpwm_tile,flow/txpwm_tile/cts.tcl)

$(call stamp,$(TILE)/5_grt.odb,$(TILE)/4_cts.odb,flow/common/route.tcl flow/common/congestion.tcl $(CLOCKED), \
  $(TILE_SETTINGS))
$(TILE)/5_grt.odb:
	$(call openroad_stage,txpwm_tile,flow/common/route.tcl)

$(call stamp,$(TILE)/5_drt.odb,$(TILE)/5_grt.odb,flow/common/detail_route.tcl $(CLOCKED), \
  $(TILE_SETTINGS) ROUTE_SOURCE=5_grt ROUTE_TARGET=5_drt)
$(TILE)/5_drt.odb:
	$(call openroad_stage,txpwm_tile,flow/common/detail_route.tcl)

$(call stamp,$(TILE)/6_final.odb,$(TILE)/5_drt.odb,flow/common/final.tcl $(CLOCKED),$(TILE_SETTINGS) ROUTED_STAGE=5_drt)
$(TILE)/6_final.odb:
	$(call openroad_stage,txpwm_tile,flow/common/final.tcl)

# Stream out with KLayout as the stock flow does. The technology file names its LEFs from the DEF's folder,
# so it is written there; from elsewhere the GDS loses its vias with only a warning.
# $(1) level folder, $(2) further LEFs
define klayout_tech
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	  --lef-files $(KIT_LEFS) $(2) --reference-dir $(abspath $(1)) --map-files $(PLATFORM_DIR)/sg13g2.map
	$(keep_stamp)
endef
KLAYOUT_TECH := $(FLOW_HOME)/util/generate_klayout_tech.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(KIT_LEFS)

# The settings name the LEF cells that may stay empty in GDS_ALLOW_EMPTY
# $(1) level folder, $(2) GDS files merged in, $(3) design, if not the folder's name
define stream_out
	start=$$(date +%s); \
	env $($@_SETTINGS) klayout -zz -rd design_name=$(or $(3),$(1)) -rd in_def=build/$(1)/6_final.def -rd in_files="$(2)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/6_gds.log && \
	echo "FIGURE 6_gds run time: $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/6_gds.log
	$(keep_stamp)
endef
STREAM_OUT := $(FLOW_HOME)/util/def2stream.py $(PLATFORM_DIR)/sg13g2.map

$(call stamp,$(TILE)/klayout.lyt,,$(KLAYOUT_TECH))
$(TILE)/klayout.lyt:
	$(call klayout_tech,$(TILE))

$(call stamp,$(TILE)/6_final.gds,$(TILE)/6_final.odb $(TILE)/klayout.lyt,$(KIT_GDS) $(STREAM_OUT),GDS_ALLOW_EMPTY=)
$(TILE)/6_final.gds:
	$(call stream_out,txpwm_tile,$(KIT_GDS))

# Top
TOP := build/txpwm
TOP_CONFIG := flow/txpwm/config.mk
TOP_ORFS := $(abspath $(TOP))/orfs/results/ihp-sg13g2/txpwm/base
TOP_RTL := $(patsubst $(CURDIR)/%,%,$(call read_setting,txpwm,VERILOG_FILES))
TOP_SDC := constraints/txpwm_func.sdc constraints/txpwm_shift.sdc
TILE_VIEWS := $(TILE)/abstract/txpwm_tile.lef $(foreach corner,$(CORNERS),$(TILE)/abstract/txpwm_tile_$(corner).lib)
txpwm_ENV := $(call read_settings,txpwm,$(STAGE_SETTINGS))
TOP_SETTINGS := LEVEL=txpwm $(txpwm_ENV)
# The top reads the tile's views as it reads the kit's macros, by their content
TOP_INPUTS := $(COMMON) $(TOP_KIT) $(TILE_VIEWS)

.PHONY: top-synth top-floorplan top-scan top-pdn top-gpl top-stitch top-place top-grt
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-scan: $(TOP)/2_2_scan.odb
top-pdn: $(TOP)/2_3_pdn.odb
top-gpl: $(TOP)/3_gpl.odb
top-stitch: $(TOP)/3_stitch.odb
top-place: $(TOP)/3_dpl.odb
top-grt: $(TOP)/4_grt.odb

$(call stamp,$(TOP)/1_synth.v,,$(TOP_CONFIG) flow/txpwm/synth_canonicalize.tcl flow/common/synth_keep.tcl \
  flow/common/kept_registers.py $(TOP_RTL) $(TOP_SDC) $(SYNTH_KIT) $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib, \
  DESIGN_CONFIG=$(TOP_CONFIG))
$(TOP)/1_synth.v:
	@mkdir -p $(TOP)/logs
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) clean_synth
	start=$$(date +%s); \
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) $(TOP_ORFS)/1_2_yosys.v 2>&1 | tee $(TOP)/logs/1_synth.log && \
	echo "FIGURE 1_synth run time: $$(( $$(date +%s) - start )) s" | tee -a $(TOP)/logs/1_synth.log
	cp $(TOP_ORFS)/1_2_yosys.v $@
	python3 flow/common/kept_registers.py $(TOP_ORFS)/1_1_kept_registers.txt $@ | tee $(TOP)/logs/1_kept.log
	$(keep_stamp)

$(call stamp,$(TOP)/2_1_floorplan.odb,$(TOP)/1_synth.v,$(TOP_CONFIG) flow/txpwm/floorplan.tcl flow/common/outline.tcl \
  flow/common/pins.tcl $(TOP_SDC) $(TOP_INPUTS),$(TOP_SETTINGS))
$(TOP)/2_1_floorplan.odb:
	$(call openroad_stage,txpwm,flow/txpwm/floorplan.tcl)

$(call stamp,$(TOP)/2_2_scan.odb,$(TOP)/2_1_floorplan.odb,flow/common/scan_swap.tcl flow/common/scan.tcl \
  $(TOP_INPUTS),$(TOP_SETTINGS))
$(TOP)/2_2_scan.odb:
	$(call openroad_stage,txpwm,flow/common/scan_swap.tcl)

$(call stamp,$(TOP)/2_3_pdn.odb,$(TOP)/2_2_scan.odb,flow/txpwm/pdn.tcl $(TOP_INPUTS),$(TOP_SETTINGS))
$(TOP)/2_3_pdn.odb:
	$(call openroad_stage,txpwm,flow/txpwm/pdn.tcl)

$(call stamp,$(TOP)/3_gpl.odb,$(TOP)/2_3_pdn.odb,flow/common/global_place.tcl $(TOP_INPUTS),$(TOP_SETTINGS))
$(TOP)/3_gpl.odb:
	$(call openroad_stage,txpwm,flow/common/global_place.tcl)

$(call stamp,$(TOP)/3_stitch.odb,$(TOP)/3_gpl.odb,flow/txpwm/stitch.tcl flow/txpwm/sram_registers.tcl \
  flow/common/scan.tcl $(TOP_INPUTS), \
  $(TOP_SETTINGS))
$(TOP)/3_stitch.odb:
	$(call openroad_stage,txpwm,flow/txpwm/stitch.tcl)

$(call stamp,$(TOP)/3_dpl.odb,$(TOP)/3_stitch.odb,flow/common/detail_place.tcl $(TOP_INPUTS),$(TOP_SETTINGS))
$(TOP)/3_dpl.odb:
	$(call openroad_stage,txpwm,flow/common/detail_place.tcl)

$(call stamp,$(TOP)/4_grt.odb,$(TOP)/3_dpl.odb,flow/common/global_route.tcl flow/common/congestion.tcl \
  $(TOP_INPUTS),$(TOP_SETTINGS))
$(TOP)/4_grt.odb:
	$(call openroad_stage,txpwm,flow/common/global_route.tcl)

# Top clock tree, routing and layout
TOP_CLOCKED := flow/common/corners.tcl constraints/txpwm_func.sdc $(TOP_INPUTS)

.PHONY: top-cts top-route top-eco top-final
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_drt.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

$(call stamp,$(TOP)/4_cts.odb,$(TOP)/3_dpl.odb,flow/txpwm/cts.tcl flow/txpwm/clock_plan.tcl $(TOP_CLOCKED),$(TOP_SETTINGS))
$(TOP)/4_cts.odb:
	$(call openroad_stage,txpwm,flow/txpwm/cts.tcl)

$(call stamp,$(TOP)/5_grt.odb,$(TOP)/4_cts.odb,flow/common/route.tcl flow/common/congestion.tcl $(TOP_CLOCKED), \
  $(TOP_SETTINGS))
$(TOP)/5_grt.odb:
	$(call openroad_stage,txpwm,flow/common/route.tcl)

$(call stamp,$(TOP)/5_drt.odb,$(TOP)/5_grt.odb,flow/common/detail_route.tcl $(TOP_CLOCKED), \
  $(TOP_SETTINGS) ROUTE_SOURCE=5_grt ROUTE_TARGET=5_drt)
$(TOP)/5_drt.odb:
	$(call openroad_stage,txpwm,flow/common/detail_route.tcl)

# Repair the last misses on the extracted wires, then route the nets that the repair changed
$(call stamp,$(TOP)/5_eco_grt.odb,$(TOP)/5_drt.odb,flow/common/eco.tcl flow/common/congestion.tcl $(TOP_CLOCKED), \
  $(TOP_SETTINGS))
$(TOP)/5_eco_grt.odb:
	$(call openroad_stage,txpwm,flow/common/eco.tcl)

$(call stamp,$(TOP)/5_eco.odb,$(TOP)/5_eco_grt.odb,flow/common/detail_route.tcl $(TOP_CLOCKED), \
  $(TOP_SETTINGS) ROUTE_SOURCE=5_eco_grt ROUTE_TARGET=5_eco)
$(TOP)/5_eco.odb:
	$(call openroad_stage,txpwm,flow/common/detail_route.tcl)

$(call stamp,$(TOP)/6_final.odb,$(TOP)/5_eco.odb,flow/common/final.tcl $(TOP_CLOCKED),$(TOP_SETTINGS) ROUTED_STAGE=5_eco)
$(TOP)/6_final.odb:
	$(call openroad_stage,txpwm,flow/common/final.tcl)

$(call stamp,$(TOP)/klayout.lyt,,$(KLAYOUT_TECH) $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(TILE)/abstract/txpwm_tile.lef)
$(TOP)/klayout.lyt:
	$(call klayout_tech,$(TOP),$(SRAM_DIR)/lef/$(SRAM_NAME).lef $(abspath $(TILE)/abstract/txpwm_tile.lef))

# The SRAM LEF also holds the bit-cell kit's edge and corner cells, which the design never places and whose
# layout is not in the SRAM's GDS
TOP_GDS_FILES := $(KIT_GDS) $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(TILE)/6_final.gds
$(call stamp,$(TOP)/6_final.gds,$(TOP)/6_final.odb $(TOP)/klayout.lyt,$(TOP_GDS_FILES) $(STREAM_OUT), \
  GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_.*")
$(TOP)/6_final.gds:
	$(call stream_out,txpwm,$(KIT_GDS) $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(abspath $(TILE)/6_final.gds))

# Top views, one corner a session as for the tile
$(call stamp,$(TOP)/abstract/model.sdc,,constraints/txpwm_func.sdc)
$(TOP)/abstract/model.sdc:
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' constraints/txpwm_func.sdc > $@
	$(keep_stamp)

$(foreach corner,$(CORNERS),$(call stamp,$(TOP)/abstract/txpwm_$(corner).lib,$(TOP)/6_final.odb $(TOP)/abstract/model.sdc, \
  flow/common/abstract.tcl $(TOP_INPUTS),$(TOP_SETTINGS) CORNER=$(corner) SDC_FILE=$(TOP)/abstract/model.sdc VIEW_SOURCE=6_final))
$(TOP)/abstract/txpwm_%.lib:
	$(call openroad_stage,txpwm,flow/common/abstract.tcl)

$(TOP)/abstract/txpwm.lef: $(TOP)/abstract/txpwm_slow.lib

TOP_VIEWS := $(TOP)/abstract/txpwm.lef $(foreach corner,$(CORNERS),$(TOP)/abstract/txpwm_$(corner).lib)

# Picture of the top's clock distribution: trunk, H-tree and bank feed wires with the fixed clock cells marked.
# It draws a routed database as it stands, the top's final one unless PICTURE_DB names another, and runs no stage.
PICTURE_DB ?= $(TOP)/6_final.odb
PICTURE_DIR ?= build/pictures

.PHONY: clock-picture
clock-picture:
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(PICTURE_DIR)/txpwm_clock.tsv PICTURE_CLOCK=1 \
	  $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(PICTURE_DIR)/txpwm_clock.tsv \
	  -rd png=$(PICTURE_DIR)/txpwm_clock.png -rd width=1200 -rd legend=1

# Picture of the routed top, its cells coloured by unit
.PHONY: routed-picture
routed-picture:
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(PICTURE_DIR)/txpwm_routed.tsv $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(PICTURE_DIR)/txpwm_routed.tsv \
	  -rd png=$(PICTURE_DIR)/txpwm_routed.png -rd width=900

# Whole sign-off: layouts and views of both levels, the signoff command at each level, then the own checks
.PHONY: signoff
signoff: $(TILE)/6_final.gds $(TILE_VIEWS) $(TOP)/6_final.gds $(TOP_VIEWS)
	bash scripts/signoff.sh

# Hand-off views of both levels from the current build; the script rebuilds no stage
.PHONY: handoff
handoff:
	bash scripts/handoff.sh

# Adopt an existing build once: write the stamps of the stage targets there without running any stage, and
# keep each as the stamp that its target was built from. This asserts that the build was made from the inputs of
# this checkout. The inner make is named through a variable, so that make -n only prints it.
STAMPS_MAKE := $(MAKE) -s --no-print-directory
ADOPTED = $(wildcard $(STAMPED))
.PHONY: stamps
stamps:
	$(if $(ADOPTED),$(STAMPS_MAKE) $(addprefix -o ,$(STAMPED)) $(ADOPTED:%=%.stamp))
	@for target in $(ADOPTED); do \
	  cp $$target.stamp $$target.built; \
	  echo "Adopted $$target"; \
	done

FORCE:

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

# Own proof of the level search's ready time after two pulse widths
.PHONY: formal
formal:
	mkdir -p build/formal
	cd tb/formal && sby -f --prefix ../../build/formal/ready_final ready_final.sby

# Own check of the register file alone: each configuration group loads in the cycle in which its write is
# answered, which no port of the block shows
.PHONY: regfile-check
regfile-check:
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module txpwm_regfile_load_tb \
	  -Mdir build/regfile_load -o check tb/models/sg13g2_slgcp_1.sv rtl/txpwm_pkg.sv rtl/txpwm_clock_gate.sv \
	  rtl/txpwm_regfile.sv tb/gating/txpwm_regfile_load_tb.sv
	build/regfile_load/check

# Landing checks, as the README gives them
.PHONY: ci
ci:
	bash scripts/ci.sh

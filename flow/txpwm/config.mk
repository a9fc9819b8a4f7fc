# Top flow settings

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = txpwm
export DESIGN_NICKNAME = txpwm
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(ROOT)/build/txpwm/orfs

export VERILOG_FILES = $(addprefix $(ROOT)/, \
  $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ROOT)/design.json))
export SDC_FILE = $(ROOT)/constraints/txpwm_func.sdc

# Macros: the hardened tile and the table SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x16_c2_bm_bist
export SYNTH_BLACKBOXES = txpwm_tile
# Strip the tile instances' parameters, and move each keep attribute onto its flops
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/txpwm/synth_canonicalize.tcl
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Synthesis
# slang reads the SystemVerilog package and unpacked ports that the stock frontend rejects
export SYNTH_HDL_FRONTEND = slang
# Map with the area script, whose ABC steps map for delay: the default script gives slower logic on IHP
export ABC_AREA = 1
# Skip the generic ABC pass inside synth, so that only the flow's mapping pass runs
export SYNTH_ARGS = -noabc
# Drop the buffers that ABC leaves, since placement repair sizes the nets it sees
export REMOVE_ABC_BUFFERS = 1

# Own stages from the floorplan on; the Makefile hands these to openroad
# Route signals on Metal2 to Metal5; TopMetal1 carries the grid and TopMetal2 belongs to the chip
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Keep cells 20 um off each SRAM
export MACRO_PLACE_HALO = 20 20
# Split wires longer than 400 um in repair: without it, nets from shared registers to the SRAMs reached 2.7 ns
# of slew against their 0.6 ns limit after legalization
export MAX_WIRE_LENGTH = 400
# Spread the strip logic a little beyond its utilization to leave room for repair buffers
export PLACE_DENSITY = 0.65
# Place without timing weights: timing-driven global placement with scan flops stops in its repair on IHP
export GPL_TIMING_DRIVEN = 0
# Stop global placement at 15% overflow and let legalization settle the rest: the placer stalls near 10% between
# the SRAM and tile blockages and then diverges (GPL-0305), with the SRAM tie cells fixed outside the halos too
export GPL_OVERFLOW = 0.15
# Repair setup to 0.4 ns of slack at placement. The ideal clocks here miss the skew of the tree built later,
# which took 0.30 ns from the top's worst path in run P11, and legalization after the repair loses about 0.1 ns.
export SETUP_SLACK_MARGIN = 0.4

# Tile flow settings

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = txpwm_tile
export DESIGN_NICKNAME = txpwm_tile
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(ROOT)/build/txpwm_tile/orfs

# Take only the tile's own RTL files, as its design file lists them, so that a change to the top's RTL leaves
# the tile's stages as they are
export VERILOG_FILES = $(addprefix $(ROOT)/, \
  $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ROOT)/designs/txpwm_tile.json))
export SDC_FILE = $(ROOT)/constraints/txpwm_tile_func.sdc

# Synthesis
# slang reads the SystemVerilog package and unpacked ports that the stock frontend rejects
export SYNTH_HDL_FRONTEND = slang
# Move each keep attribute onto its flops, so that the replicated slot, select and pulse-width copies stay apart
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/common/synth_keep.tcl
# Map with the area script, whose ABC steps map for delay: the default script gives slower logic on IHP
export ABC_AREA = 1
# Skip the generic ABC pass inside synth, so that only the flow's mapping pass runs
export SYNTH_ARGS = -noabc
# Drop the buffers that ABC leaves, since placement repair sizes the nets it sees
export REMOVE_ABC_BUFFERS = 1

# Own stages from the floorplan on; the Makefile hands these to openroad
# The floorplan stage lays out the frozen die of the specification (Floorplan); no utilization setting sizes it
# Route signals on Metal2 to Metal4 and leave Metal5 to the grid that the top lands on
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
# Split wires longer than 400 um in repair, as the top does
export MAX_WIRE_LENGTH = 400
# Spread the cells a little beyond the core utilization to leave room for repair buffers
export PLACE_DENSITY = 0.65
# Place without timing weights: timing-driven global placement with scan flops stops in its repair on IHP
export GPL_TIMING_DRIVEN = 0
# Stop global placement at 10% overflow and let legalization settle the rest
export GPL_OVERFLOW = 0.10
# Repair setup to 0.4 ns of slack at placement. The ideal clocks here miss the skew of the tree built later,
# which took 0.17 ns from the tile's worst path in run P11, and legalization after the repair loses about 0.1 ns.
export SETUP_SLACK_MARGIN = 0.4

# Tile synthesis settings

export DESIGN_NAME = dda_tile
export DESIGN_NICKNAME = dda_tile
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open("$(PROJECT_ROOT)/designs/dda_tile.json"))["files"]))')
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/dda_tile.sdc
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LVT gives the flops and clock buffers; SLVT only where the mapper needs it
export ASAP7_USE_VT = LVT RVT SLVT

# Keep module names for the reports
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders from the generic mapper, which the slow corner prefers to FAx1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

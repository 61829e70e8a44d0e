# Cluster synthesis settings for ORFS

export DESIGN_NAME = dda_cluster
export DESIGN_NICKNAME = dda_cluster
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/dda_cluster.sdc
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT

# Adders from the generic mapper: the kit's half-adder chain made the
# 32-bit status counters a 1.9 ns ripple
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Tile views from the tile flow
TILE_VIEWS ?= $(PROJECT_ROOT)/build/dda_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/dda_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/dda_tile_slow.lib

# Tile and SRAMs stay black boxes, read from their Liberty views
export ADDITIONAL_LEFS = $(TILE_LEF) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) \
  $(LIB_DIR)/fakeram_256x64.lib \
  $(LIB_DIR)/fakeram7_128x64.lib \
  $(LIB_DIR)/fakeram_256x128.lib

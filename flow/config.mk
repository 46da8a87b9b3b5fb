export PLATFORM    = asap7
export DESIGN_NAME = potoo_fdm

PFDM_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))..)
PFDM_MACROS  = fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64

# SOURCES
# The package goes first because read_slang takes every file in one elaboration.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(PFDM_ROOT)/rtl/pfdm_pkg.sv \
                            $(filter-out %/pfdm_pkg.sv,$(sort $(wildcard $(PFDM_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(PFDM_ROOT)/flow/potoo_fdm.func.sdc

# MACROS
# Black boxes from their Liberty views; each has a typical view only.
export ADDITIONAL_LEFS = $(foreach macro,$(PFDM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PFDM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The platform's default corner is the fast one, so synthesis is pointed at the slow corner.
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 914
export SYNTH_HIERARCHICAL     = 0

# The stock full-adder map and ABC's own pass inside synth gave slow adders at this size, so both
# are off and the flow's ABC run maps the logic. LVT comes first, so flops and clock buffers are
# LVT; SLVT stays available to repair against its limit of 28% of the cells.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ABC's area script maps in one pass. The speed script took 28 minutes on the flat netlist and gave
# 13% more cells, most of them buffers that placement repair replaces anyway.
export ABC_AREA       = 1
export ASAP7_USE_VT   = LVT RVT SLVT

export DESIGN_NAME = ulc_top
export PLATFORM = asap7

# SOURCES
# The partition is hardened on its own and is a black box here. Its RTL is
# still elaborated, so its SRAMs' Liberty is read as well.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/common/ulc_sram_delay.sv \
                       rtl/common/ulc_sram_256x64.sv \
                       rtl/common/ulc_sram_256x32.sv \
                       rtl/common/ulc_clock_gate.sv \
                       rtl/common/ulc_reset_sync.sv \
                       $(sort $(wildcard rtl/pair/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
export SYNTH_BLACKBOXES = ulc_pair
export SDC_FILE = constraints/ulc_top.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# Mapped at the slow corner with LVT first, so flops and clock buffers are LVT.
# The stock adder map gives slow ripple adders at this period.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# The black-boxed partition has no area for the size threshold, so every
# module of the top keeps its hierarchy.
export SYNTH_MINIMUM_KEEP_SIZE =
export ABC_CLOCK_PERIOD_IN_PS = 889

# The phasor's cosine table is a 256 by 20 bit constant, which becomes logic.
export SYNTH_MEMORY_MAX_BITS = 8192

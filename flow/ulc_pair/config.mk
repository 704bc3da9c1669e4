export DESIGN_NAME = ulc_pair
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/common/ulc_sram_delay.sv \
                       rtl/common/ulc_sram_256x64.sv \
                       rtl/common/ulc_sram_256x32.sv \
                       rtl/common/ulc_clock_gate.sv \
                       $(sort $(wildcard rtl/pair/*.sv))
export VERILOG_TOP_PARAMS = FARROW_ORDER $(FARROW_ORDER)
export SDC_FILE = constraints/ulc_pair.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# Mapped at the slow corner with LVT first, so flops and clock buffers are LVT.
# The stock adder map gives slow ripple adders at this period.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 889

export PLATFORM    = asap7
export DESIGN_NAME = arno_sda

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# libraries
# LVT comes first because the platform takes flops, clock buffers and tie cells from the first Vt
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# the stock adder map (FAx1, HAxp5) and the generic abc pass both give slow arithmetic at this period
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

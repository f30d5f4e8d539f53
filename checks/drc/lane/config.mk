export PLATFORM = asap7
export DESIGN_NAME = fls_lane

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
export VERILOG_FILES = $(project_root)/rtl/fls_clock_gate.sv \
                       $(project_root)/rtl/fls_fma_leading_zeros.sv \
                       $(project_root)/rtl/fls_lane.sv
export SDC_FILE = $(project_root)/checks/drc/lane/constraint.sdc

# The RTL is SystemVerilog and the lane's clock gates are LVT cells.
# Everything else is the platform's default.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT

export CORE_UTILIZATION = 55
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.65

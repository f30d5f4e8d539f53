export PLATFORM = asap7
export DESIGN_NAME = fls_sequencer

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
export VERILOG_FILES = $(project_root)/rtl/fls_pkg.sv \
                       $(project_root)/rtl/fls_clock_gate.sv \
                       $(project_root)/rtl/fls_seq_walk.sv \
                       $(project_root)/rtl/fls_seq_expand.sv \
                       $(project_root)/rtl/fls_seq_issue.sv \
                       $(project_root)/rtl/fls_sequencer.sv
export SDC_FILE = $(project_root)/checks/drc/sequencer/constraint.sdc

# The RTL is SystemVerilog and the clock gates are LVT cells.
# Everything else is the platform's default.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT

export CORE_UTILIZATION = 55
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.65

export DESIGN_NAME   = fls_recip
export DESIGN_NICKNAME = fls_recip
export PLATFORM      = asap7
export CORNER        = WC
export ASAP7_USE_VT  = LVT
export VERILOG_FILES = $(ROOT)/rtl/fls_recip.sv $(ROOT)/rtl/fls_clock_gate.sv
export SDC_FILE      = $(ROOT)/tests/unit/fp/lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/mem
RAM_MODEL ?= $(ROOT)/tb/macros/fakeram_256x128.sv

SOURCES := \
	$(ROOT)/tb/macros/ICGx1_ASAP7_75t_L.sv \
	$(RAM_MODEL) \
	$(ROOT)/tb/macros/fakeregfile_128x64.sv \
	$(ROOT)/rtl/fls_clock_gate.sv \
	$(ROOT)/rtl/fls_bank.sv \
	$(ROOT)/rtl/fls_staging.sv \
	mem_tb.sv

.PHONY: all verilator icarus clean

all: verilator icarus

verilator:
	mkdir -p $(OUT)/verilator
	verilator --binary --timing -j 4 -Wno-fatal --top-module mem_tb -Mdir $(OUT)/verilator -o mem_tb $(SOURCES) > $(OUT)/verilator/build.log 2>&1 || (cat $(OUT)/verilator/build.log; exit 1)
	$(OUT)/verilator/mem_tb | tee $(OUT)/verilator/run.log
	grep -qx "MEM PASS" $(OUT)/verilator/run.log && ! grep -q "MEM FAIL" $(OUT)/verilator/run.log

icarus:
	mkdir -p $(OUT)/icarus
	iverilog -g2012 -s mem_tb -o $(OUT)/icarus/mem_tb.vvp $(SOURCES)
	vvp -n $(OUT)/icarus/mem_tb.vvp | tee $(OUT)/icarus/run.log
	grep -qx "MEM PASS" $(OUT)/icarus/run.log && ! grep -q "MEM FAIL" $(OUT)/icarus/run.log

clean:
	rm -rf $(OUT)

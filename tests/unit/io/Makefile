# Ingress, CRC, configuration and egress unit tests. Every output goes to build/h_io.

HERE   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT   := $(abspath $(HERE)/../../..)
OUT    := $(ROOT)/build/h_io
RTL    := $(ROOT)/rtl
JOBS   ?= 4
SEED   ?= 1
SHELL  := /bin/bash

CRC_COUNT     ?= 200000
INGRESS_COUNT ?= 20000
CONFIG_COUNT  ?= 300000
EGRESS_COUNT  ?= 200000

# The clock gate wraps a kit cell, so simulation gets a behavioural model of
# that cell, written here.
ICG_MODEL := $(OUT)/ICGx1_ASAP7_75t_L.sv

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -Wall -Wno-fatal -Wno-PINCONNECTEMPTY \
                   --x-assign unique --x-initial unique -CFLAGS -O2 -CFLAGS -I$(HERE)

.PHONY: all lint crc ingress config egress xcheck mutant clean

all: lint crc ingress config egress xcheck

$(ICG_MODEL):
	mkdir -p $(OUT)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

GATE := $(RTL)/fls_clock_gate.sv $(ICG_MODEL)

lint: $(ICG_MODEL)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY $(RTL)/fls_ingress.sv $(RTL)/fls_crc32.sv $(GATE) --top-module fls_ingress
	verilator --lint-only -Wall $(HERE)/lint.vlt $(RTL)/fls_config.sv $(GATE) --top-module fls_config
	verilator --lint-only -Wall $(RTL)/fls_egress.sv $(GATE) --top-module fls_egress
	verilator --lint-only -Wall $(RTL)/fls_crc32.sv --top-module fls_crc32

$(OUT)/crc/Vfls_crc32: $(RTL)/fls_crc32.sv $(HERE)/tb_crc32.cpp $(HERE)/io_common.h
	verilator $(VERILATOR_FLAGS) --top-module fls_crc32 -Mdir $(OUT)/crc \
	  $(RTL)/fls_crc32.sv $(HERE)/tb_crc32.cpp > $(OUT)/crc_build.log 2>&1 || (tail -30 $(OUT)/crc_build.log; exit 1)

$(OUT)/ingress/Vfls_ingress: $(RTL)/fls_ingress.sv $(RTL)/fls_crc32.sv $(GATE) $(HERE)/tb_ingress.cpp $(HERE)/io_common.h
	verilator $(VERILATOR_FLAGS) --public-flat-rw --top-module fls_ingress -Mdir $(OUT)/ingress \
	  $(RTL)/fls_ingress.sv $(RTL)/fls_crc32.sv $(GATE) $(HERE)/tb_ingress.cpp > $(OUT)/ingress_build.log 2>&1 \
	  || (tail -30 $(OUT)/ingress_build.log; exit 1)

$(OUT)/config/Vfls_config: $(RTL)/fls_config.sv $(GATE) $(HERE)/tb_config.cpp $(HERE)/io_common.h
	verilator $(VERILATOR_FLAGS) --top-module fls_config -Mdir $(OUT)/config \
	  $(RTL)/fls_config.sv $(GATE) $(HERE)/tb_config.cpp > $(OUT)/config_build.log 2>&1 \
	  || (tail -30 $(OUT)/config_build.log; exit 1)

$(OUT)/egress/Vfls_egress: $(RTL)/fls_egress.sv $(GATE) $(HERE)/tb_egress.cpp $(HERE)/io_common.h
	verilator $(VERILATOR_FLAGS) --public-flat-rw --top-module fls_egress -Mdir $(OUT)/egress \
	  $(RTL)/fls_egress.sv $(GATE) $(HERE)/tb_egress.cpp > $(OUT)/egress_build.log 2>&1 \
	  || (tail -30 $(OUT)/egress_build.log; exit 1)

crc: $(OUT)/crc/Vfls_crc32
	set -o pipefail; $< $(SEED) $(CRC_COUNT) | tee $(OUT)/crc.log

ingress: $(OUT)/ingress/Vfls_ingress
	set -o pipefail; $< $(SEED) $(INGRESS_COUNT) | tee $(OUT)/ingress.log

config: $(OUT)/config/Vfls_config
	set -o pipefail; $< $(SEED) $(CONFIG_COUNT) | tee $(OUT)/config.log

egress: $(OUT)/egress/Vfls_egress
	set -o pipefail; $< $(SEED) $(EGRESS_COUNT) | tee $(OUT)/egress.log

# four-state simulation from an unknown start: no control output is unknown
# once reset has acted
xcheck: $(ICG_MODEL)
	mkdir -p $(OUT)/icarus
	iverilog -g2012 -o $(OUT)/icarus/reset_x.vvp -s tb_reset_x $(HERE)/tb_reset_x.sv $(RTL)/fls_ingress.sv \
	  $(RTL)/fls_crc32.sv $(RTL)/fls_config.sv $(RTL)/fls_egress.sv $(GATE)
	set -o pipefail; vvp -n $(OUT)/icarus/reset_x.vvp | tee $(OUT)/xcheck.log
	grep -q PASS $(OUT)/xcheck.log

# Both benches must reject a CRC unit built with a wrong polynomial or with a
# residue derived without the complement. Copies are changed, never the RTL
# itself, and the target fails if a bench passes.
MUTANTS := polynomial residue
polynomial_SED := s/32'h04C1_1DB7/32'h04C1_1DB6/
residue_SED    := s/{96'd0, ~MESSAGE_REGISTER}/{96'd0, MESSAGE_REGISTER}/

mutant: $(ICG_MODEL)
	set -e; for name in $(MUTANTS); do \
	  dir=$(OUT)/mutant/$$name; mkdir -p $$dir; \
	  if [ $$name = polynomial ]; then expr="$(polynomial_SED)"; else expr="$(residue_SED)"; fi; \
	  sed "$$expr" $(RTL)/fls_crc32.sv > $$dir/fls_crc32.sv; \
	  if cmp -s $(RTL)/fls_crc32.sv $$dir/fls_crc32.sv; then echo "$$name: mutation not applied"; exit 1; fi; \
	  verilator $(VERILATOR_FLAGS) --top-module fls_crc32 -Mdir $$dir/crc \
	    $$dir/fls_crc32.sv $(HERE)/tb_crc32.cpp > $$dir/crc_build.log 2>&1; \
	  verilator $(VERILATOR_FLAGS) --public-flat-rw --top-module fls_ingress -Mdir $$dir/ingress \
	    $(RTL)/fls_ingress.sv $$dir/fls_crc32.sv $(GATE) $(HERE)/tb_ingress.cpp > $$dir/ingress_build.log 2>&1; \
	  if $$dir/crc/Vfls_crc32 $(SEED) 20000 > $$dir/crc.log; then echo "$$name: crc bench passed"; exit 1; fi; \
	  if $$dir/ingress/Vfls_ingress $(SEED) 2000 > $$dir/ingress.log; then echo "$$name: ingress bench passed"; exit 1; fi; \
	  echo "$$name: $$(tail -n 1 $$dir/crc.log)"; \
	  echo "$$name: $$(tail -n 1 $$dir/ingress.log)"; \
	done
	@echo "broken CRC constants rejected"

clean:
	rm -rf $(OUT)/crc $(OUT)/ingress $(OUT)/config $(OUT)/egress $(OUT)/icarus $(OUT)/mutant $(OUT)/*.log

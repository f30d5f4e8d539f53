# Every run of design4.json on the four-lane build, with the split-word and
# row buffer checkers of tb/assertions.mk bound into the block.

ASSERTIONS4_WORK ?= build/bench_assertions4

ASSERTIONS4_SOURCES = tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_L.sv \
	$(shell python3 -c "import json; d = json.load(open('design4.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	tb/fls_split_check.sv tb/fls_row_buffer_check.sv

ASSERTIONS4_DEFINES = $(shell python3 -c "import json; print(' '.join('-D%s=%s' % item for item in json.load(open('design4.json'))['defines'].items()))")

ASSERTIONS4_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ':') for a in json.load(open('design4.json'))['bench']['plusargs']))")

.PHONY: bench-assertions4

bench-assertions4:
	mkdir -p $(ASSERTIONS4_WORK)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-assign unique --x-initial unique $(ASSERTIONS4_DEFINES) --top-module annaba_fls_tb \
	  --Mdir $(ASSERTIONS4_WORK)/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(ASSERTIONS4_SOURCES) \
	  > $(ASSERTIONS4_WORK)/build.log 2>&1 || { tail -20 $(ASSERTIONS4_WORK)/build.log; exit 1; }
	@failed=0; \
	for run in $(ASSERTIONS4_RUNS); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  log=$(ASSERTIONS4_WORK)/run.$$(echo $$run | sed 's/:+case_folder=.*//' | tr -d '+' | tr ':' ',').log; \
	  $(ASSERTIONS4_WORK)/obj/bench $$args +period_ns=1.176 > $$log 2>&1; status=$$?; \
	  if grep -qx "BENCH PASS" $$log && grep -q "^split-word check: " $$log \
	     && grep -q "^row buffer check: " $$log && ! grep -q "BENCH FAIL\|%Error" $$log && test $$status -eq 0; then \
	    echo "pass $$args"; \
	  else \
	    echo "FAIL $$args: $$(grep -m1 "%Error\|BENCH FAIL" $$log)"; failed=1; \
	  fi; \
	done; \
	grep -qx "FIGURE lanes 4" $(ASSERTIONS4_WORK)/run.test=workload.log \
	  || { echo "bench-assertions4: the workload did not print FIGURE lanes 4"; failed=1; }; \
	test $$failed -eq 0 || { echo "bench-assertions4: a run failed, see $(ASSERTIONS4_WORK)"; exit 1; }
	@echo "bench-assertions4: every four-lane run passes with the assertions bound"

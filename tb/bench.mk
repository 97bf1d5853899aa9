# Testbench build and runs

BENCH_DIR := build/bench
BENCH_READ := python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_TOP := $(shell $(BENCH_READ) 'design["bench"]["top"]')
BENCH_PERIOD := $(shell $(BENCH_READ) 'design["clocks"][0]["period_ns"]')
BENCH_SOURCES := $(shell $(BENCH_READ) '" ".join(design["files"] + design["bench"]["files"])')
BENCH_VIEWS := views/fakeram7_64x256.v views/fakeram7_128x64.v views/ICGx2_ASAP7_75t_L.v
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Verilator's own closing report follows the bench's last line, so it is left out when that line is read
BENCH_REPORT_LINES := ^- (S i m u l a t i o n|Verilator:|.*: Verilog \$$finish)

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_VIEWS) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP) in $(BENCH_DIR)"
	verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -j 8 -o V$(BENCH_TOP) \
	  $(BENCH_VIEWS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@$(BENCH_READ) '"\n".join(design["bench"]["plusargs"])' > $(BENCH_DIR)/runs.txt
	@failed=0; runs=0; start=$$(date +%s.%N); \
	while read -r arguments; do \
	  [ -n "$$arguments" ] || continue; \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  run_start=$$(date +%s.%N); \
	  status=0; \
	  $(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) $$run_start" | awk '{printf "%.2f", $$1 - $$2}'); \
	  last=$$(grep -v -E '$(BENCH_REPORT_LINES)' $$log | tail -n 1 || true); \
	  figures=$$(grep '^FIGURE' $$log | tr '\n' ' ' || true); \
	  runs=$$((runs + 1)); \
	  if [ "$$status" -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "bench: pass  $$name ($$seconds s) $$figures"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench: FAIL  $$name ($$seconds s, exit $$status), log $$log"; \
	    grep -E 'ERROR|BENCH FAIL|%Error|Assertion' $$log | head -n 8 | sed 's/^/    /' || true; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	total=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
	echo "bench: $$runs runs in $$total s"; \
	echo "bench: $$((runs - failed)) passed, $$failed failed"; \
	[ "$$runs" -gt 0 ] && [ "$$failed" -eq 0 ]

# SUSTAINED RATE TABLE
# Our own Verilator build of the bench, outside signoff. Each run is the workload test at one list length and
# host read latency, and prints one line of the table. The table runs outside CI.
RATES_WORK ?= build/rates
RATES_SEEDS ?= $(shell seq 1 320)
RATES_LENGTHS ?= 6 16 22 50
RATES_LATENCIES ?= 1:1 10:10 100:100
RATES_BENCH = $(RATES_WORK)/obj/Vtme_tb
RATES_SOURCES = $(wildcard rtl/macros/*.sv) $(shell cat rtl/files.f) model/tme_model.sv tb/tme_axi_pkg.sv tb/tme_tb.sv

.PHONY: rates regress

$(RATES_BENCH): $(RATES_SOURCES)
	@mkdir -p $(RATES_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --cc --main --exe --build \
	  -j $(NUM_CORES) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-groups $(NUM_CORES) --output-split-cfuncs 1000 \
	  --top-module tme_tb -Imodel -Itb -Irtl --Mdir $(RATES_WORK)/obj -o Vtme_tb $(RATES_SOURCES) \
	  > $(RATES_WORK)/build.log 2>&1 || { tail -n 20 $(RATES_WORK)/build.log; exit 1; }

# The 16-block lists at 20 to 60 aclk are the bench's own workload and appear once, in the length rows.
rates: $(RATES_BENCH)
	@failed=0; \
	printf '%-8s %-14s %-5s %s\n' blocks "read latency" seed "cycles per arrival"; \
	run() { \
	  log=$(RATES_WORK)/workload_$$1_$$2-$$3_$$4.log; \
	  $(RATES_BENCH) +test=workload +seed=$$4 +list_blocks=$$1 +read_latency_min=$$2 +read_latency_max=$$3 > $$log 2>&1; \
	  figure=$$(sed -n 's/^FIGURE cycles_per_arrival //p' $$log); \
	  if grep -q '^BENCH PASS' $$log && [ -n "$$figure" ]; then result=$$figure; \
	  else result="$${figure:-no figure}, bench failed ($$log)"; failed=$$((failed + 1)); fi; \
	  latency="$$2 to $$3"; [ $$2 -eq $$3 ] && latency=$$2; \
	  printf '%-8s %-14s %-5s %s\n' $$1 "$$latency aclk" $$4 "$$result"; \
	}; \
	for blocks in $(RATES_LENGTHS); do \
	  for seed in $(RATES_SEEDS); do run $$blocks 20 60 $$seed; done; \
	done; \
	for latency in $(RATES_LATENCIES); do \
	  for seed in $(RATES_SEEDS); do run 16 $${latency%:*} $${latency#*:} $$seed; done; \
	done; \
	echo "rates: $$failed runs failed"; \
	test $$failed -eq 0

# REGRESSIONS
# Runs of the same build that once stopped on legal traffic, one line of plusargs each. CI runs them.
REGRESS_CASES = tests/cases/regressions.txt
regress: $(RATES_BENCH) $(REGRESS_CASES)
	@test -s $(REGRESS_CASES) || { echo "regress: no cases in $(REGRESS_CASES)"; exit 1; }; \
	failed=0; count=0; \
	while read -r args; do \
	  count=$$((count + 1)); \
	  log=$(RATES_WORK)/regress_$$count.log; \
	  if $(RATES_BENCH) $$args < /dev/null > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then echo "passed: $$args"; \
	  else echo "failed: $$args ($$log)"; grep -m 3 -i 'error' $$log; failed=$$((failed + 1)); fi; \
	done < $(REGRESS_CASES); \
	echo "regress: $$count runs, $$failed failed"; \
	test $$failed -eq 0

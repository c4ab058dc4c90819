# The top-level bench at the design's other weight table sizes, included by the Makefile.
#
# The bench (tb/jember_warp_tb.sv) instantiates the design with its default PHASES of 16,
# so the decodes and widths of PHASES 32 and 64 are never elaborated by it. These builds
# compile the same bench on a copy of the top level whose default PHASES is 32 or 64, made
# under the build folder by the rule below (one line differs, and the rule fails unless
# exactly that line does), and run three of its runs on the cases written for that
# setting in tests/cases/phasesN.

BENCH_PHASES_SETTINGS := 32 64
BENCH_PHASES_RUNS := test=geometry test=switch test=apb
BENCH_PHASES_PROGRAMS := $(foreach p,$(BENCH_PHASES_SETTINGS),$(BENCH_DIR)/phases$(p)/obj/jember_warp_tb)

$(BENCH_DIR)/phases%/obj/jember_warp_tb: $(BENCH_SOURCES) tests/phases/phases.mk
	mkdir -p $(BENCH_DIR)/phases$*
	sed 's/^    parameter int PHASES = 16$$/    parameter int PHASES = $*/' rtl/jember_warp.sv \
		> $(BENCH_DIR)/phases$*/jember_warp.sv
	@changed=$$(diff rtl/jember_warp.sv $(BENCH_DIR)/phases$*/jember_warp.sv | grep -c '^> '); \
	if [ "$$changed" != 1 ] || ! grep -q '^    parameter int PHASES = $*$$' $(BENCH_DIR)/phases$*/jember_warp.sv; then \
		echo "phases$*: the copy of rtl/jember_warp.sv differs in $$changed lines, not in its PHASES line alone"; \
		exit 1; \
	fi
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --x-initial unique --x-assign unique --top-module jember_warp_tb \
		--Mdir $(BENCH_DIR)/phases$*/obj -o jember_warp_tb \
		$(BENCH_DIR)/phases$*/jember_warp.sv $(filter-out rtl/jember_warp.sv,$(BENCH_SOURCES)) \
		> $(BENCH_DIR)/phases$*/build.log 2>&1 \
		|| (tail -n 30 $(BENCH_DIR)/phases$*/build.log; exit 1)

# Each case's first line names the PHASES it was written for, and every case of the folder
# must name this build's. A run passes as in the bench: its last line, Verilator's closing
# lines and figures aside, is BENCH PASS.
.PHONY: bench-phases
bench-phases: $(BENCH_PHASES_PROGRAMS)
	@failed=""; \
	for phases in $(BENCH_PHASES_SETTINGS); do \
		cases=tests/cases/phases$$phases; \
		files=$$(ls $$cases/*.hex 2>/dev/null | wc -l); \
		named=$$(head -q -n 1 $$cases/*.hex 2>/dev/null | grep -c ", PHASES $$phases)$$"); \
		if [ "$$files" = 0 ] || [ "$$named" != "$$files" ]; then \
			echo "FAIL phases$$phases: $$named of $$files case files in $$cases were written for PHASES $$phases"; \
			failed="$$failed phases$$phases"; \
			continue; \
		fi; \
		for run in $(BENCH_PHASES_RUNS); do \
			plusargs="+$$(echo $$run | sed 's/,/ +/g') +case_dir=$$cases"; \
			log="$(BENCH_DIR)/phases$$phases/$$run.log"; \
			start=$$(date +%s%N); \
			$(BENCH_DIR)/phases$$phases/obj/jember_warp_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1; \
			code=$$?; \
			milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
			last=$$(grep -v -e '^- ' -e '^FIGURE ' "$$log" | sed '/^[[:space:]]*$$/d' | tail -n 1); \
			if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$$log"; then \
				echo "PASS phases$$phases $$run ($$milliseconds ms)"; \
			else \
				echo "FAIL phases$$phases $$run ($$milliseconds ms): $$last"; \
				failed="$$failed phases$$phases:$$run"; \
			fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-phases failed:$$failed"; exit 1; fi; \
	echo "bench-phases passed"

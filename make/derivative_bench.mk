# Bench of the two-lane derivative on its own runs

TWO_LANE_DESIGN ?= design_2l.json
TWO_LANE_LIMITS := signoff/pucch_detector_2l.limits.toml
TWO_LANE_BENCH := build/two_lane_bench
TWO_LANE_CASES := worst_page prb4_2l late_list
TWO_LANE_BROKEN_RTL := $(TWO_LANE_BENCH)/broken/rtl
VERILATOR ?= verilator

.PHONY: two-lane-bench two-lane-bench-broken two-lane-bench-broken-monitor two-lane-trace

# The worst page must meet the derivative's limits, and every run must pass
two-lane-bench:
	python3 -B scripts/check_two_lane_bench.py --design $(TWO_LANE_DESIGN) --limits $(TWO_LANE_LIMITS) \
		--out $(TWO_LANE_BENCH)/design --simulator '$(VERILATOR) --threads 1' --jobs $(THREADS) $(TWO_LANE_CASES)

# The same check must fail on release 1.1's RTL with two lanes, before the derivative's changes
two-lane-bench-broken:
	@rm -rf $(TWO_LANE_BROKEN_RTL)
	@mkdir -p $(TWO_LANE_BROKEN_RTL)
	@cp rtl/*.sv $(TWO_LANE_BROKEN_RTL)/
	@sed -i 's/^\(  parameter int LANES = \)1$$/\12/' $(TWO_LANE_BROKEN_RTL)/pucch_detector.sv
	@grep -q '^  parameter int LANES = 2$$' $(TWO_LANE_BROKEN_RTL)/pucch_detector.sv || \
		{ echo "two-lane-bench-broken: FAIL, LANES could not be set to 2"; exit 1; }
	@python3 -B scripts/check_two_lane_bench.py --design design.json --rtl $(TWO_LANE_BROKEN_RTL) \
		--limits $(TWO_LANE_LIMITS) --out $(TWO_LANE_BENCH)/broken --simulator '$(VERILATOR) --threads 1' \
		--jobs $(THREADS) $(TWO_LANE_CASES) > $(TWO_LANE_BENCH)/broken.log 2>&1; status=$$?; \
		cat $(TWO_LANE_BENCH)/broken.log; \
		if [ $$status -eq 0 ]; then echo "two-lane-bench-broken: FAIL, the check passed on the unchanged two-lane RTL"; exit 1; fi
	@grep -q '^two-lane bench: worst_page: .* above the limit' $(TWO_LANE_BENCH)/broken.log || \
		{ echo "two-lane-bench-broken: FAIL, the check did not fail on the worst page's figures"; exit 1; }
	@echo "two-lane-bench-broken: PASS, the check fails on the unchanged two-lane RTL"

# The consistency check must fail when one word of the worst page is moved after the run
two-lane-bench-broken-monitor:
	@mkdir -p $(TWO_LANE_BENCH)
	@python3 -B scripts/check_two_lane_bench.py --design $(TWO_LANE_DESIGN) --limits $(TWO_LANE_LIMITS) \
		--out $(TWO_LANE_BENCH)/broken_monitor --simulator '$(VERILATOR) --threads 1' --jobs $(THREADS) --break \
		worst_page > $(TWO_LANE_BENCH)/broken_monitor.log 2>&1; status=$$?; \
		cat $(TWO_LANE_BENCH)/broken_monitor.log; \
		if [ $$status -eq 0 ]; then echo "two-lane-bench-broken-monitor: FAIL, the check passed with a moved word"; exit 1; fi
	@grep -q '^two-lane bench: worst_page: monitor FAIL, printed prb_slot_cycles .* is not the formula' \
		$(TWO_LANE_BENCH)/broken_monitor.log || \
		{ echo "two-lane-bench-broken-monitor: FAIL, the check did not fail on consistency"; exit 1; }
	@echo "two-lane-bench-broken-monitor: PASS, the consistency check fails on a moved word"

# Trace the workload with the two-lane monitor bound in and print the tail of each slot
TWO_LANE_TRACE_CASES ?= workload
two-lane-trace:
	python3 -B scripts/trace_two_lane.py --design $(TWO_LANE_DESIGN) --out build/two_lane_trace \
		--simulator '$(VERILATOR) --threads 1' --jobs $(THREADS) $(TWO_LANE_TRACE_CASES)

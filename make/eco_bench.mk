# Bench of release 1.1 on the patched sources

ECO_SRC ?= build/eco/src
ECO_BENCH ?= build/eco/bench
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_NEW_CASES := antenna_interferer antenna_count antenna_all_off antenna_apply
# The two-lane derivative's runs are no part of release 1.1's bench
ECO_DERIVATIVE_CASES := worst_page prb4_2l late_list f2_round f2_threshold
ECO_OLD_CASES := workload \
	$(filter-out workload $(ECO_DERIVATIVE_CASES),$(notdir $(patsubst %/schedule.txt,%,$(wildcard tests/cases/*/schedule.txt))))
ECO_UNPATCHED_RTL ?= rtl
ECO_RUN_SECONDS ?= 300

# Word counts of the line that ends a case
ECO_COUNTS := \([0-9]*\) result words received of \([0-9]*\) expected, \([0-9]*\) mismatches

# The bench runs in the simulator of the netlist checks, which takes RTL as well
ECO_SIM = $(or $(SIM),$(SIM_GATES))
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_KIT_MODELS := $(addprefix $(ECO_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
	$(addprefix $(ECO_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

.PHONY: eco-cases eco-bench eco-bench-unpatched eco-bench-unpatched-broken
eco-cases: $(ECO_BENCH)/cases.done

# Generate the new cases beside release 1.0's
# The patched model must also give release 1.0's cases again, since their ring images leave antenna_off clear.
$(ECO_BENCH)/cases.done: $(ECO_SRC)/stamp $(wildcard tests/cases/*/*)
	@mkdir -p $(ECO_BENCH) $(ECO_CASES)
	@echo "eco-cases: model self-check"
	@python3 -B $(ECO_SRC)/model/test_model.py > $(ECO_BENCH)/test_model.log 2>&1 || \
		{ grep '^FAIL' $(ECO_BENCH)/test_model.log; tail -3 $(ECO_BENCH)/test_model.log; \
		echo "eco-cases: FAIL, the model self-check failed"; exit 1; }
	@for name in $(ECO_OLD_CASES); do rm -rf $(ECO_CASES)/$$name; cp -r tests/cases/$$name $(ECO_CASES)/; done
	@echo "eco-cases: generating $(ECO_NEW_CASES) into $(ECO_CASES)"
	@python3 -B $(ECO_SRC)/model/gen_cases.py $(ECO_CASES) $(ECO_NEW_CASES) > $(ECO_BENCH)/cases.log 2>&1 || \
		{ tail -20 $(ECO_BENCH)/cases.log; echo "eco-cases: FAIL, the generator stopped"; exit 1; }
	@grep -E '^antenna_' $(ECO_BENCH)/cases.log
	@for name in $(ECO_NEW_CASES); do test -s $(ECO_CASES)/$$name/schedule.txt || \
		{ echo "eco-cases: FAIL, $$name has no schedule"; exit 1; }; done
	@echo "eco-cases: regenerating release 1.0's cases with the patched model"
	@rm -rf $(ECO_BENCH)/regenerated
	@python3 -B $(ECO_SRC)/model/gen_cases.py $(ECO_BENCH)/regenerated $(ECO_OLD_CASES) \
		> $(ECO_BENCH)/regenerated.log 2>&1 || \
		{ tail -20 $(ECO_BENCH)/regenerated.log; echo "eco-cases: FAIL, the generator stopped"; exit 1; }
	@for name in $(ECO_OLD_CASES); do diff -r -q $(ECO_BENCH)/regenerated/$$name tests/cases/$$name || \
		{ echo "eco-cases: FAIL, the patched model changes case $$name"; exit 1; }; done
	@echo "eco-cases: PASS, $(words $(ECO_NEW_CASES)) new cases, release 1.0's $(words $(ECO_OLD_CASES)) cases unchanged"
	@touch $@

# Write the bench's file list (RTL folder, list)
# The package comes first, then the other RTL files, the kit's models as libraries and the bench.
define eco_file_list
	@mkdir -p $(dir $(2))
	@{ echo $(1)/pucch_pkg.sv; ls $(1)/*.sv | grep -v '/pucch_pkg\.sv$$'; \
		for model in $(ECO_KIT_MODELS); do \
			test -f $$model || { echo "eco-bench: FAIL, kit model $$model is missing" >&2; exit 1; }; \
			echo "-v $$model"; done; \
		echo $(ECO_SRC)/tb/pucch_detector_tb.sv; } > $(2)
endef

# Run one case alone (file list, case, log), leaving its exit status in status and its time in seconds
define eco_run
	started=$$(date +%s%N); \
	timeout $(ECO_RUN_SECONDS) $(ECO_SIM) -f $(1) +case=$(2) +case_dir=$(ECO_CASES) > $(3) 2>&1; status=$$?; \
	elapsed=$$((($$(date +%s%N) - started) / 1000000)); \
	seconds=$$((elapsed / 1000)).$$((elapsed % 1000 / 100))
endef

# Every case, old and new, on the patched RTL
# Each case runs alone, so the figures of workload and antenna_all_off come from that case only.
eco-bench: $(ECO_BENCH)/cases.done
	$(call eco_file_list,$(ECO_SRC)/rtl,$(ECO_BENCH)/patched/files.f)
	@failed=""; for name in $(ECO_OLD_CASES) $(ECO_NEW_CASES); do \
		log=$(ECO_BENCH)/patched/$$name.log; \
		$(call eco_run,$(ECO_BENCH)/patched/files.f,$$name,$$log); \
		if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && \
			grep -q "case $$name ends: .* 0 errors, PASS$$" $$log; then \
			echo "eco-bench: $$name PASS in $$seconds s"; \
		else \
			echo "eco-bench: $$name FAIL in $$seconds s, exit $$status, log $$log"; \
			grep -m 5 '^ERROR' $$log | sed 's/^/    /'; \
			failed="$$failed $$name"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "eco-bench: FAIL,$$failed"; exit 1; }

	@# Check the workload figures against their limits, and antenna_all_off's against workload's
	@figure() { sed -n "s/^FIGURE $$1 \([0-9][0-9]*\)$$/\1/p" $(ECO_BENCH)/patched/$$2.log; }; \
	pitch=$$(figure prb_slot_cycles workload); latency=$$(figure f1_latency_cycles workload); \
	off_pitch=$$(figure prb_slot_cycles antenna_all_off); off_latency=$$(figure f1_latency_cycles antenna_all_off); \
	for value in "$$pitch" "$$latency" "$$off_pitch" "$$off_latency"; do \
		test -n "$$value" || { echo "eco-bench: FAIL, a figure of workload or antenna_all_off is missing"; exit 1; }; \
	done; \
	echo "eco-bench: workload $$pitch cycles per PRB-slot (at most 336), latency $$latency cycles (at most 2,500)"; \
	echo "eco-bench: antenna_all_off $$off_pitch cycles per PRB-slot, latency $$off_latency cycles"; \
	test $$pitch -le 336 -a $$latency -le 2500 || \
		{ echo "eco-bench: FAIL, the workload figures exceed their limits"; exit 1; }; \
	test $$off_pitch -eq $$pitch -a $$off_latency -eq $$latency || \
		{ echo "eco-bench: FAIL, antenna_all_off's figures differ from workload's"; exit 1; }
	@echo "eco-bench: PASS, $(words $(ECO_OLD_CASES) $(ECO_NEW_CASES)) cases"

# Run the new cases on an RTL folder whose file list is written (output folder)
# Each must run to its end with all of its words and fail on their values, so a run that cannot start or stops
# early does not count as a failure of the case.
define eco_unpatched_runs
	passed=""; for name in $(ECO_NEW_CASES); do \
		log=$(1)/$$name.log; \
		$(call eco_run,$(1)/files.f,$$name,$$log); \
		set -- $$(sed -n "s/.* case $$name ends: $(ECO_COUNTS).*/\1 \2 \3/p" $$log); \
		if [ $$# -eq 3 ] && [ $$1 -eq $$2 ] && [ $$3 -gt 0 ] && grep -qx 'BENCH FAIL' $$log; then \
			echo "eco-bench-unpatched: $$name fails as it must in $$seconds s, $$3 of $$2 result words differ"; \
		else \
			echo "eco-bench-unpatched: $$name did not fail on its result words in $$seconds s, exit $$status, log $$log"; \
			passed="$$passed $$name"; \
		fi; \
	done; \
	test -z "$$passed" || { echo "eco-bench-unpatched: FAIL,$$passed"; exit 1; }
endef

# The new cases on the unpatched RTL, which ignores ring byte 2 bits 7:4
eco-bench-unpatched: $(ECO_BENCH)/cases.done
	$(call eco_file_list,$(ECO_UNPATCHED_RTL),$(ECO_BENCH)/unpatched/files.f)
	@$(call eco_unpatched_runs,$(ECO_BENCH)/unpatched)
	@echo "eco-bench-unpatched: PASS, all $(words $(ECO_NEW_CASES)) new cases fail on $(ECO_UNPATCHED_RTL)"

# The same runs must fail on the patched RTL, where every new case passes
eco-bench-unpatched-broken: $(ECO_BENCH)/cases.done
	$(call eco_file_list,$(ECO_SRC)/rtl,$(ECO_BENCH)/unpatched_broken/files.f)
	@if ( $(call eco_unpatched_runs,$(ECO_BENCH)/unpatched_broken) ) > $(ECO_BENCH)/unpatched_broken.log 2>&1; then \
		echo "eco-bench-unpatched-broken: FAIL, the patched RTL went unnoticed"; exit 1; fi
	@for name in $(ECO_NEW_CASES); do \
		grep -q "^eco-bench-unpatched: $$name did not fail" $(ECO_BENCH)/unpatched_broken.log || \
		{ echo "eco-bench-unpatched-broken: FAIL, $$name not named"; exit 1; }; done
	@echo "eco-bench-unpatched-broken: PASS, the unpatched runs fail on the patched RTL and name every new case"

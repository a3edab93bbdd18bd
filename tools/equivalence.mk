# Equivalence of a netlist with the RTL

EQUIVALENCE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
EQUIVALENCE_LIBS := $(EQUIVALENCE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(EQUIVALENCE_MACROS),$(EQUIVALENCE_KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
EQUIVALENCE_BUDGET_S := 3600
# Synthesis stage hints speed the proof of a netlist before layout repair (35 s for the placed one, over 9 minutes
# without), and lead it astray after (no answer in 1,046 s with them, about a minute without)
EQUIVALENCE_HINTS ?=
EQUIVALENCE_REF := gatesyn ref --top pucch_detector --threads $(THREADS) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out
EQUIVALENCE_RUN := eqcheck --config job.yaml
comma := ,
EQUIVALENCE_LIB_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIVALENCE_LIBS)))

# Prove netlist $(1) equal to the RTL in folder $(2) after the netlist edits $(3)
# The checker refuses paths through a symbolic link and inputs in its own folder, so $(2) is a real path and the inputs go into in/.
define equivalence
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@echo "equivalence: reference from $(firstword $(EQUIVALENCE_RTL)) and $(words $(wordlist 2,999,$(EQUIVALENCE_RTL))) more files"
	@$(EQUIVALENCE_REF) --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(EQUIVALENCE_RTL) > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; echo "EQUIVALENCE FAIL"; exit 1; }
	@python3 -B scripts/netlist.py copy $(1) $(2)/in/net.v --drop-port scan_out $(3) || { echo "EQUIVALENCE FAIL"; exit 1; }
	@sed -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|" \
		tools/eqcheck_job.yaml.in > $(2)/job.yaml
	@if [ -n "$(EQUIVALENCE_HINTS)" ]; then cp -r $(BUILD)/synth/stages $(2)/in/stages; echo "hints: ['in/stages']" >> $(2)/job.yaml; fi
	@echo "equivalence: checking $(1) in $(2), up to $(EQUIVALENCE_BUDGET_S) s"
	@cd $(2) && started=$$(date +%s); \
		timeout $$(($(EQUIVALENCE_BUDGET_S) + 300)) $(EQUIVALENCE_RUN) > run.log 2>&1; status=$$?; \
		grep -E 'Verdict|diagnosis' run.log | cut -c1-400; \
		echo "equivalence: $$(($$(date +%s) - started)) s, exit $$status, log $(2)/run.log"; echo $$status > status; \
		if [ $$status -eq 0 ]; then echo "EQUIVALENCE PASS"; else echo "EQUIVALENCE FAIL"; exit 1; fi
endef

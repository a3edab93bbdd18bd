# Worst paths by class and the flow's figures against sign-off's

PATHS ?= build/paths
PATHS_SDC ?= constraints/func.sdc
PATHS_CONFIG ?= signoff/pucch_detector.toml
# The configuration's variable that names the layout's build folder
PATHS_VIEW_VAR ?= flow
FINAL_DIR ?= build/flow/final
# Sign-off's parasitics of the final layout itself: the second ECO pass's own folder holds those of its input
PATHS_PARASITICS := $(PATHS)/parasitics
SPEF_DIR ?= $(PATHS_PARASITICS)/parasitics
PATHS_SYNTH_DIR ?= build/flow/synth
PATHS_SIGNOFF ?= $(PATHS)/signoff
CORRELATION_LOGS ?= $(LOGS)/route.log $(LOGS)/finish.log $(LOGS)/eco2.log
.PHONY: paths paths-broken paths-parasitics paths-signoff correlation correlation-broken

# Let sign-off read the final layout through a folder view, as in the ECO passes
define paths_view
	@mkdir -p $(PATHS)/view $(PATHS)/logs
	@ln -sfn $$(realpath --relative-to=$(PATHS)/view $(FINAL_DIR)) $(PATHS)/view/final
	@ln -sfn $$(realpath --relative-to=$(PATHS)/view $(PATHS_SYNTH_DIR)) $(PATHS)/view/synth
endef

# Make sign-off's parasitics of the final layout, unless those of the same DEF are there
# The targets here never name a layout file as a prerequisite, since the flow's rules would then rebuild the layout.
define paths_parasitics
	@test -f $(FINAL_DIR)/final.def || { echo "paths: FAIL, $(FINAL_DIR)/final.def is missing"; exit 1; }
	$(paths_view)
	@checksum=$$(sha256sum < $(FINAL_DIR)/final.def); \
	if [ "$$checksum" != "$$(cat $(PATHS_PARASITICS)/final.sha 2>/dev/null)" ]; then \
		echo "paths: sign-off's parasitics of $(FINAL_DIR)/final.def"; \
		$(SIGNOFF) run $(PATHS_CONFIG) -D $(PATHS_VIEW_VAR)=$(patsubst build/%,%,$(PATHS))/view --only parasitics --out $(PATHS_PARASITICS) \
			> $(PATHS)/logs/parasitics.log 2>&1 || { tail -20 $(PATHS)/logs/parasitics.log; exit 1; }; \
		grep -E '^(PASS|FAIL) ' $(PATHS)/logs/parasitics.log; \
		echo "$$checksum" > $(PATHS_PARASITICS)/final.sha; \
	fi
endef

# Worst setup and hold path of each class on the final layout, timed on sign-off's parasitics
paths:
	@test -f $(FINAL_DIR)/final.odb || { echo "paths: FAIL, $(FINAL_DIR)/final.odb is missing"; exit 1; }
	$(if $(filter $(PATHS_PARASITICS)/parasitics,$(SPEF_DIR)),$(paths_parasitics))
	@mkdir -p $(PATHS)/logs
	FLOW_IN=$(FINAL_DIR)/final.odb FLOW_SPEF_DIR=$(SPEF_DIR) FLOW_SDC=$(PATHS_SDC) FLOW_OUT=$(PATHS) \
		$(PNR) -log $(PATHS)/logs/paths.log flow/paths.tcl > /dev/null 2>&1 || { grep '^paths:' $(PATHS)/logs/paths.log; tail -5 $(PATHS)/logs/paths.log; exit 1; }
	@grep -E '^paths: [^ ]' $(PATHS)/logs/paths.log

paths-parasitics:
	$(paths_parasitics)

# The path report must fail on a class whose query finds no path
paths-broken:
	@test -f $(SPEF_DIR)/slow_1p08V_125C.spef || { echo "paths-broken: FAIL, no parasitics in $(SPEF_DIR); run make paths first"; exit 1; }
	@mkdir -p $(PATHS)/broken/logs
	@if FLOW_IN=$(FINAL_DIR)/final.odb FLOW_SPEF_DIR=$(SPEF_DIR) FLOW_SDC=$(PATHS_SDC) FLOW_OUT=$(PATHS)/broken \
		FLOW_PATHS_BREAK='ring image' $(PNR) -log $(PATHS)/broken/logs/paths.log flow/paths.tcl > /dev/null 2>&1; then \
		echo "paths-broken: FAIL, the empty class went unnoticed"; exit 1; fi
	@grep -q 'paths: FAIL, ring image has no setup path' $(PATHS)/broken/logs/paths.log || { echo "paths-broken: FAIL, the empty class not named"; exit 1; }
	@echo "paths-broken: PASS, the path report fails on a class without paths"

# Sign-off's slack and electrical checks of the final layout, for the correlation table
paths-signoff:
	$(paths_view)
	$(SIGNOFF) run $(PATHS_CONFIG) -D $(PATHS_VIEW_VAR)=$(patsubst build/%,%,$(PATHS))/view --only slack,electrical --out $(PATHS_SIGNOFF) \
		> $(PATHS)/logs/signoff.log 2>&1 || { tail -20 $(PATHS)/logs/signoff.log; exit 1; }
	@grep -E '^(PASS|FAIL|SIGNOFF) ' $(PATHS)/logs/signoff.log

# Flow stage figures against sign-off's
correlation:
	@mkdir -p $(PATHS)
	python3 -B scripts/correlation.py $(addprefix --flow ,$(CORRELATION_LOGS)) --signoff $(PATHS_SIGNOFF)/report.json \
		> $(PATHS)/correlation.rst || { cat $(PATHS)/correlation.rst; exit 1; }
	@cat $(PATHS)/correlation.rst

# The table must fail on a log without its hold lines
correlation-broken:
	@if python3 -B scripts/correlation.py $(addprefix --flow ,$(CORRELATION_LOGS)) --signoff $(PATHS_SIGNOFF)/report.json \
		--break > $(PATHS)/correlation_broken.txt; then echo "correlation-broken: FAIL, the missing hold lines went unnoticed"; exit 1; fi
	@grep -q 'hold WNS' $(PATHS)/correlation_broken.txt || { echo "correlation-broken: FAIL, the hold lines not named"; exit 1; }
	@echo "correlation-broken: PASS, the table fails on a log without its hold lines"

# Worst paths with an estimate of the density fill, which neither the database nor sign-off's extraction holds
# Every net's capacitance is scaled, but those of the nets that fill keeps clear of.
FILL_ESTIMATE_SCALE ?= 1.10
FILL_NETS_FILE ?= $(FINAL_DIR)/fill_nets.txt
FILL_ESTIMATE := $(PATHS)/fill_estimate
.PHONY: paths-fill-estimate
paths-fill-estimate:
	@test -f $(SPEF_DIR)/slow_1p08V_125C.spef || { echo "paths: FAIL, no parasitics in $(SPEF_DIR); run make paths first"; exit 1; }
	@test -f $(FILL_NETS_FILE) || { echo "paths: FAIL, $(FILL_NETS_FILE) is missing"; exit 1; }
	@mkdir -p $(FILL_ESTIMATE)/parasitics
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		python3 -B scripts/scale_spef.py --scale $(FILL_ESTIMATE_SCALE) --keep $(FILL_NETS_FILE) \
			$(SPEF_DIR)/$$corner.spef $(FILL_ESTIMATE)/parasitics/$$corner.spef || exit 1; \
	done
	@$(MAKE) --no-print-directory paths PATHS=$(FILL_ESTIMATE) SPEF_DIR=$(FILL_ESTIMATE)/parasitics

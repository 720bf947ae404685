# Continuous integration: make ci

CI_DIR ?= $(BUILD_DIR)/ci
SIGNOFF_CONFIG := signoff/$(SIGNOFF_LEVEL).toml

# step and its time limit in minutes, in order
CI_STEPS ?= ci-bench:25 ci-power-window:5 check-techlef:5 bad-techlef:5 place:20 place-equiv:25 ci-early:15 check:10 ci-damaged:10 \
  ci-sram-clocks:5 ci-release12:20 ci-derivative:30 ci-grade:30

.PHONY: ci ci-bench ci-power-window ci-early ci-damaged ci-release12 ci-derivative ci-grade

# seven-layer technology LEF, which synthesis and layout both read
$(TECH_LEF): flow/techlef.tcl
	tclsh flow/techlef.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $@

# The sign-off command allows one run at a time on a machine, so a step waits
# up to half an hour for another to end. The bracket keeps pgrep from finding
# this shell.
define signoff_idle
	@for minute in $$(seq 30); do \
	  pgrep -f '[s]ignoff run' > /dev/null || exit 0; \
	  echo "waiting for the sign-off command to be free"; sleep 60; \
	done; exit 1
endef

ci-bench:
	$(signoff_idle)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

# A level's file may set variables of its sign-off configuration for the
# placed design (CI_EARLY_ARGS).
ci-early: $(BUILD_DIR)/place/$(DESIGN).odb
	$(signoff_idle)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/$(DESIGN).def $(CI_EARLY_ARGS) --out $(CI_DIR)/early

# $(call damaged_floorplans,STAGE,FOLDER): damaged copies of a stage's DEF,
# which the floorplan check must fail, in FOLDER under the build folder.
# One turns an SRAM upside down, one moves scan_out[0] to the south edge, one
# loses a piece of an M1 rail, one loses a VSS strap on M5 and one loses a
# scan flop's scan input, which breaks its chain.
define damaged_floorplans
	@mkdir -p $(addprefix $(BUILD_DIR)/$(2)/,orientation south_pin rail strap chain)
	awk '!done && /fakeram/ && / (N|FN) ;$$/ { sub(/ (N|FN) ;$$/, " S ;"); done = 1 } { print }' \
	  $(BUILD_DIR)/$(1)/$(DESIGN).def > $(BUILD_DIR)/$(2)/orientation/$(DESIGN).def
	awk '/^ *- scan_out\[0\] / { pin = 1 } pin && /FIXED|PLACED/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( " $$4 " 128 )"); pin = 0 } { print }' \
	  $(BUILD_DIR)/$(1)/$(DESIGN).def > $(BUILD_DIR)/$(2)/south_pin/$(DESIGN).def
	awk '!done && /^ *NEW M1 .*FOLLOWPIN/ { done = 1; next } { print }' \
	  $(BUILD_DIR)/$(1)/$(DESIGN).def > $(BUILD_DIR)/$(2)/rail/$(DESIGN).def
	awk '/^ *- VSS \( PIN VSS / { ground = 1 } ground && !done && / M5 [0-9]+ \+ SHAPE STRIPE / { done = 1; next } { print }' \
	  $(BUILD_DIR)/$(1)/$(DESIGN).def > $(BUILD_DIR)/$(2)/strap/$(DESIGN).def
	awk '/^NETS / { nets = 1 } nets && !done && sub(/ \( [^ ]+ SI \)/, "") { done = 1 } { print }' \
	  $(BUILD_DIR)/$(1)/$(DESIGN).def > $(BUILD_DIR)/$(2)/chain/$(DESIGN).def
	@for folder in orientation south_pin rail strap chain; do \
	  cmp -s $(BUILD_DIR)/$(1)/$(DESIGN).def $(BUILD_DIR)/$(2)/$$folder/$(DESIGN).def \
	    && { echo "$$folder: the copy is not damaged"; exit 1; }; \
	  { STAGE=$(2)/$$folder openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/$(2)/$$folder/check.log 2>&1; echo $$? > $(BUILD_DIR)/$(2)/$$folder/check.status; } & \
	done; wait
	@for damage in orientation:sram_orientation south_pin:pins rail:supplies strap:grid_balance chain:scan_chains; do \
	  folder=$${damage%:*}; item=$${damage#*:}; \
	  [ "$$(cat $(BUILD_DIR)/$(2)/$$folder/check.status)" != 0 ] \
	    || { echo "$$folder: the check passed a damaged design"; exit 1; }; \
	  grep -q "^FAIL $$item " $(BUILD_DIR)/$(2)/$$folder/check.log \
	    || { echo "$$folder: $$item did not fail"; tail -5 $(BUILD_DIR)/$(2)/$$folder/check.log; exit 1; }; \
	  echo "$$folder: $$(grep "^FAIL $$item " $(BUILD_DIR)/$(2)/$$folder/check.log | cut -c1-120)"; \
	done
endef

# damaged copies of the placed design
ci-damaged: $(BUILD_DIR)/place/$(DESIGN).odb scripts/check_floorplan.tcl
	$(call damaged_floorplans,place,ci)

# release 1.0's placement, which releases 1.1 and 1.2 keep, and its early
# sign-off without the exception of the pin reset gates
ci-release12:
	$(MAKE) --no-print-directory LEVEL=willemite_cls_1_2 place ci-early

# the six-dimension derivative through synthesis and placement, its early
# sign-off and its floorplan check
ci-derivative:
	$(MAKE) --no-print-directory LEVEL=willemite_cls_d6 place ci-early check

# and the derivative's 1.2 GHz grade, the same way
ci-grade:
	$(MAKE) --no-print-directory LEVEL=willemite_cls_d6_1200 place ci-early check

# Each step runs under its limit into its own log, and the first failure ends
# the run with the end of that log.
ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	@for step in $(CI_STEPS); do \
	  target=$${step%:*}; minutes=$${step#*:}; start=$$(date +%s); \
	  timeout $${minutes}m $(MAKE) --no-print-directory $$target > $(CI_DIR)/$$target.log 2>&1; status=$$?; \
	  printf '%-12s %5d s  exit %d\n' $$target $$(( $$(date +%s) - start )) $$status | tee -a $(CI_DIR)/times.txt; \
	  [ $$status -eq 0 ] || { tail -20 $(CI_DIR)/$$target.log; exit 1; }; \
	done
	@awk '{ total += $$2 } END { printf "total %d s\n", total }' $(CI_DIR)/times.txt

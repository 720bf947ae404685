# Drop maps of each rail from the level's sign-off run, for doc/ir

IR_MAP_SCRIPT := scripts/ir_map.py
IR_MAP_RUN ?= $(POWER_RUN)
IR_MAP_DEF ?= $(FINAL_DEF)
IR_MAP_DIR ?= doc/ir
IR_MAP_NAME ?= $(SIGNOFF_LEVEL)
IR_MAP_TITLE ?= $(SIGNOFF_LEVEL), power window
IR_MAP_CONFIG ?= $(WINDOW_CONFIG)

.PHONY: ir-maps ir-cause

# The run's files are not make targets, so nothing here rebuilds the layout,
# and a missing file fails.
ir-maps: $(IR_MAP_SCRIPT)
	@mkdir -p $(IR_MAP_DIR)
	@for net in VDD VSS; do \
	  python3 $(IR_MAP_SCRIPT) draw --voltage $(IR_MAP_RUN)/ir/$$net.voltage.csv --net $$net --def $(IR_MAP_DEF) \
	    --title "$(IR_MAP_TITLE)" --out $(IR_MAP_DIR)/$(IR_MAP_NAME)_$$net.png || exit 1; \
	done

# the worst point of each rail, and the power placed around it and along
# the die
ir-cause: $(IR_MAP_SCRIPT)
	@for net in VDD VSS; do \
	  python3 $(IR_MAP_SCRIPT) cause --run $(IR_MAP_RUN) --net $$net --def $(IR_MAP_DEF) --title "$(IR_MAP_TITLE)" \
	    --config $(IR_MAP_CONFIG) || exit 1; \
	done

# Release 1.2 of the five-dimension level in the power window, through a
# configuration of its own, for release 1.3's power goal and the drop maps.
# The goal must stand at 81% of the run's power_mw.
WINDOW_RUNS_DIR := $(BUILD_ROOT)/signoff-window
RELEASE12_POWER_RUN := $(WINDOW_RUNS_DIR)/willemite_cls_1_2
.PHONY: power-release12
power-release12:
	$(MAKE) --no-print-directory final-checksums LEVEL=willemite_cls_1_2
	signoff run signoff/willemite_cls_1_2.toml --only power,ir --out $(RELEASE12_POWER_RUN)
	python3 -c 'import json, sys, tomllib; \
	  power = json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"]; \
	  goals = tomllib.load(open(sys.argv[2], "rb"))["goal"]; \
	  limit = [goal["max"] for goal in goals if goal["figure"] == "sram_own_power_mw"][0]; \
	  print(f"release 1.2 in the window: {power:.3f} mW, 81% is {0.81 * power:.2f} mW, goal {limit} mW"); \
	  sys.exit(abs(0.81 * power - limit) > 0.01)' $(RELEASE12_POWER_RUN)/report.json signoff/willemite_cls.toml
	$(MAKE) --no-print-directory ir-maps LEVEL=willemite_cls_1_2 IR_MAP_RUN=$(RELEASE12_POWER_RUN) \
	  IR_MAP_NAME=willemite_cls_1_2 IR_MAP_TITLE="willemite_cls release 1.2, power window"

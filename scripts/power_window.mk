# Power window of the level's sign-off: the packets over which the bench
# measures throughput, from the project's own trace of the workload run

WINDOW_SCRIPT := scripts/power_window.py
WINDOW_CONFIG ?= signoff/$(SIGNOFF_LEVEL).toml
WINDOW_DIR := $(CHECKS_DIR)/power_window
WINDOW_TRACE := $(WINDOW_DIR)/trace.txt
WINDOW_BENCH := model/cls_model.sv tb/cls_traffic.sv tb/willemite_cls_tb.sv tb/power_window_bind.sv

.PHONY: power-window-trace power-window power-window-write check-power_window bad-power_window

# The trace does not depend on the configuration, which the window is written
# into, although the run takes its plusargs from there.
$(WINDOW_TRACE): $(CHECK_RTL) $(WINDOW_BENCH) $(WINDOW_SCRIPT)
	@mkdir -p $(@D)
	$(call simulate,willemite_cls_tb,$(CHECK_RTL) $(wildcard models/*.v) $(WINDOW_BENCH),\
	  $$(python3 $(WINDOW_SCRIPT) plusargs --config $(WINDOW_CONFIG)) +power_window_trace=$(abspath $@).part) \
	  > $(WINDOW_DIR)/bench.log 2>&1 || { tail -20 $(WINDOW_DIR)/bench.log; exit 1; }
	grep -q '^FIGURE mpps' $(WINDOW_DIR)/bench.log || { echo "the workload printed no throughput"; exit 1; }
	mv $@.part $@
power-window-trace: $(WINDOW_TRACE)

# the configured window against the trace's, and the trace's written in
power-window: $(WINDOW_TRACE)
	python3 $(WINDOW_SCRIPT) generate --trace $(WINDOW_TRACE) --config $(WINDOW_CONFIG)
power-window-write: $(WINDOW_TRACE)
	python3 $(WINDOW_SCRIPT) generate --trace $(WINDOW_TRACE) --config $(WINDOW_CONFIG) --write

# the configured window, as the trace gives it, in sustained traffic: stream,
# results and no AXI4-Lite transfer
check-power_window: $(WINDOW_TRACE)
	$(call own_check,power_window,sh -c 'python3 $(WINDOW_SCRIPT) generate --trace $(WINDOW_TRACE) --config $(WINDOW_CONFIG) \
	  && python3 $(WINDOW_SCRIPT) check --trace $(WINDOW_TRACE) --config $(WINDOW_CONFIG)')

# A copy of the configuration whose window starts 1,000 cycles after the
# reset's release, in the table upload. Both the check and the comparison
# with the trace must fail on it.
bad-power_window: $(WINDOW_TRACE)
	@mkdir -p $(BAD_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  start = float(open(sys.argv[2]).readlines()[1].split()[1]) + 1000 * 0.909; \
	  length = float(re.search(r"^to_ns = (.*)$$", text, re.M)[1]) - float(re.search(r"^from_ns = (.*)$$", text, re.M)[1]); \
	  text = re.sub(r"^from_ns = .*$$", f"from_ns = {start:.3f}", text, flags=re.M); \
	  text = re.sub(r"^to_ns = .*$$", f"to_ns = {start + length:.3f}", text, flags=re.M); \
	  open(sys.argv[3], "w").write(text)' $(WINDOW_CONFIG) $(WINDOW_TRACE) $(BAD_DIR)/power_window.toml
	$(call expect_miss,power_window,python3 $(WINDOW_SCRIPT) check --trace $(WINDOW_TRACE) --config $(BAD_DIR)/power_window.toml,AXI4-Lite transfers in the window)
	$(call expect_miss,power_window,python3 $(WINDOW_SCRIPT) generate --trace $(WINDOW_TRACE) --config $(BAD_DIR)/power_window.toml,differs)

# every level's window, and that of release 1.2, which release 1.3's power
# goal is set against
ci-power-window:
	@for level in willemite_cls_1_2 $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level check-power_window bad-power_window || exit 1; \
	done

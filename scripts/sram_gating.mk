# SRAM clock gates against the macros' chip enables

SRAM_GATING_BENCH := model/cls_model.sv tb/cls_traffic.sv tb/willemite_cls_tb.sv
SRAM_GATING_TEST := +test=mixed

# four header-buffer SRAMs, the parse graph, the action memory and one
# interval memory a dimension
gating_dimensions := $(patsubst CLS_DIMENSIONS=%,%,$(filter CLS_DIMENSIONS=%,$(CHECK_DEFINES)))
SRAM_GATING_MACROS := $(if $(gating_dimensions),$(shell expr 6 + $(gating_dimensions)),0)
SRAM_GATING_ARGS := $(SRAM_GATING_TEST) +sram_macros=$(SRAM_GATING_MACROS)

# the RTL and its models, with a copy of the action memory's wrapper in place
# of the original
gating_rtl = $(subst rtl/cls_sram_256x32.sv,$(1),$(CHECK_RTL)) $(wildcard models/*.v)

.PHONY: check-sram_gating check-sram_gating_final bad-sram_gating bad-sram_gating_final bad-sram_gating_low

# on the RTL
check-sram_gating: $(CHECK_RTL) $(SRAM_GATING_BENCH) tb/sram_gating_bind.sv
	$(call own_check,sram_gating,$(call simulate,willemite_cls_tb,$(CHECK_RTL) $(wildcard models/*.v) \
	  $(SRAM_GATING_BENCH) tb/sram_gating_bind.sv,$(SRAM_GATING_ARGS)))

# on the final netlist, from unknown flops
check-sram_gating_final: $(FINAL_NETLIST) $(SRAM_GATING_BENCH) tb/sram_gating_bind.sv $(CELL_MODELS)
	$(call own_check,sram_gating_final,$(call simulate_netlist,willemite_cls_tb,$(SRAM_MODELS) $(SRAM_GATING_BENCH) \
	  tb/sram_gating_bind.sv $(FINAL_NETLIST),$(CELL_MODELS),$(SRAM_GATING_ARGS) +gating_check=sram_gating_final))

# The action memory's gate is held open in a copy of its wrapper.
bad-sram_gating: $(CHECK_RTL) $(SRAM_GATING_BENCH) tb/sram_gating_bind.sv
	@mkdir -p $(BAD_DIR)/sram_gating
	sed "s/^\( *\.enable *\)(enable),$$/\1(1'b1),/" rtl/cls_sram_256x32.sv > $(BAD_DIR)/sram_gating/cls_sram_256x32.sv
	@cmp -s rtl/cls_sram_256x32.sv $(BAD_DIR)/sram_gating/cls_sram_256x32.sv \
	  && { echo "bad-sram_gating: no pin changed"; exit 1; } || true
	$(call expect_miss,sram_gating,$(call simulate,willemite_cls_tb,$(call gating_rtl,$(BAD_DIR)/sram_gating/cls_sram_256x32.sv) \
	  $(SRAM_GATING_BENCH) tb/sram_gating_bind.sv,$(SRAM_GATING_ARGS)),u_action_memory.u_macro .*rose with the chip enable low)

# The same gate's ENA is tied high in a copy of the final netlist.
bad-sram_gating_final: $(FINAL_NETLIST) $(SRAM_GATING_BENCH) tb/sram_gating_bind.sv $(CELL_MODELS)
	@mkdir -p $(BAD_DIR)
	awk 'index($$0, "\\u_rule_select.u_action_memory.g_clock_gate.u_clock_gate.u_cell ") {hit = 1} \
	  hit && sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)") {hit = 0} 1' $(FINAL_NETLIST) > $(BAD_DIR)/sram_gating_final.v
	@cmp -s $(FINAL_NETLIST) $(BAD_DIR)/sram_gating_final.v && { echo "bad-sram_gating_final: no pin changed"; exit 1; } || true
	$(call expect_miss,sram_gating_final,$(call simulate_netlist,willemite_cls_tb,$(SRAM_MODELS) $(SRAM_GATING_BENCH) \
	  tb/sram_gating_bind.sv $(BAD_DIR)/sram_gating_final.v,$(CELL_MODELS),$(SRAM_GATING_ARGS) \
	  +gating_check=sram_gating_final),u_action_memory.u_macro .*rose with the chip enable low)

# With the gate held shut the macro never sees a clock, which the bench's own
# checks must find without the bound check. The bench ends with $finish
# whether it passes or not, so its verdict line becomes the figure.
SRAM_GATING_LOW_LOG := $(BAD_DIR)/sram_gating_low/bench.log
gating_comma := ,
bad-sram_gating_low: $(CHECK_RTL) $(SRAM_GATING_BENCH)
	@mkdir -p $(BAD_DIR)/sram_gating_low
	sed "s/^\( *\.enable *\)(enable),$$/\1(1'b0),/" rtl/cls_sram_256x32.sv > $(BAD_DIR)/sram_gating_low/cls_sram_256x32.sv
	@cmp -s rtl/cls_sram_256x32.sv $(BAD_DIR)/sram_gating_low/cls_sram_256x32.sv \
	  && { echo "bad-sram_gating_low: no pin changed"; exit 1; } || true
	$(call expect_miss,sram_gating_low,bash -c '$(call simulate,willemite_cls_tb,$(call gating_rtl,$(BAD_DIR)/sram_gating_low/cls_sram_256x32.sv) \
	  $(SRAM_GATING_BENCH),$(SRAM_GATING_TEST)) > $(SRAM_GATING_LOW_LOG) 2>&1; \
	  grep "^ERROR" $(SRAM_GATING_LOW_LOG) | head -n 5; \
	  verdict=$$(grep -xE "BENCH (PASS|FAIL)" $(SRAM_GATING_LOW_LOG) | tail -n 1); \
	  echo "sram_gating_low  $${verdict:-no verdict}$(gating_comma) $$(grep "^test " $(SRAM_GATING_LOW_LOG) | tail -n 1)"; \
	  [ "$$verdict" = "BENCH PASS" ]',BENCH FAIL)

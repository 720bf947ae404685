# Clock gates of the SRAM macros, on the final layout and in CI on the placed one

sram_clock_check = python3 scripts/check_sram_clocks.py $(1) $(CHECK_LEFS)

.PHONY: check-sram_clock_gates bad-sram_clock_gates ci-sram-clocks

check-sram_clock_gates: $(FINAL_DEF) scripts/check_sram_clocks.py
	$(call own_check,sram_clock_gates,$(call sram_clock_check,$(FINAL_DEF)))

# $(call move_sram_connection,DEF,COPY,CONNECTION,ONTO): COPY is DEF with the
# connection (instance and pin) moved onto the net of the other one. The
# names go through the environment, since awk -v would eat their backslashes.
define move_sram_connection
	MOVE='( $(strip $(3)) )' ONTO='( $(strip $(4)) )' awk ' \
	  FNR == 1 { pass++; nets = 0 } \
	  /^NETS / { nets = 1 } \
	  /^END NETS/ { nets = 0 } \
	  nets && $$1 == "-" { net = $$2 } \
	  pass == 1 { if (nets && index($$0, ENVIRON["ONTO"])) target = net; next } \
	  nets && (at = index($$0, ENVIRON["MOVE"])) { \
	    $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["MOVE"]) + 1); moved++ } \
	  nets && $$1 == "-" && net == target { \
	    at = index($$0, "- " target " ") + length(target) + 3; \
	    $$0 = substr($$0, 1, at - 1) ENVIRON["MOVE"] " " substr($$0, at); added++ } \
	  { print } \
	  END { exit !(target != "" && moved == 1 && added == 1) }' $(1) $(1) > $(2)
	@! cmp -s $(1) $(2) || { echo "$(2): the copy is not damaged"; exit 1; }
endef

# $(call damaged_sram_clocks,DEF): two damaged copies of DEF in BAD_DIR,
# which the check must fail. One hangs the first header-buffer SRAM back on
# the net that feeds its gate, the other puts the action SRAM's gate enable
# on the macro's write enable.
SRAM_CLOCKS_HUNG := u_header_buffer.srams\[0\].u_sram
SRAM_CLOCKS_MISWIRED := u_rule_select.u_action_memory
SRAM_CLOCKS_GATE := g_clock_gate.u_clock_gate.u_cell

define damaged_sram_clocks
	@mkdir -p $(BAD_DIR)
	$(call move_sram_connection,$(1),$(BAD_DIR)/sram_clock_hung.def,$(SRAM_CLOCKS_HUNG).u_macro clk,\
	  $(SRAM_CLOCKS_HUNG).$(SRAM_CLOCKS_GATE) CLK)
	$(call expect_miss,sram_clock_gates,$(call sram_clock_check,$(BAD_DIR)/sram_clock_hung.def),not by a clock gate)
	$(call move_sram_connection,$(1),$(BAD_DIR)/sram_clock_enable.def,$(SRAM_CLOCKS_MISWIRED).$(SRAM_CLOCKS_GATE) ENA,\
	  $(SRAM_CLOCKS_MISWIRED).u_macro we_in)
	$(call expect_miss,sram_clock_gates,$(call sram_clock_check,$(BAD_DIR)/sram_clock_enable.def),ENA off the chip enable)
endef

bad-sram_clock_gates: $(FINAL_DEF) scripts/check_sram_clocks.py
	$(call damaged_sram_clocks,$(FINAL_DEF))

# the placed design and its damaged copies, in CI's folder
ci-sram-clocks: BAD_DIR = $(CI_DIR)/sram_clocks
ci-sram-clocks: $(BUILD_DIR)/place/$(DESIGN).odb scripts/check_sram_clocks.py
	$(call sram_clock_check,$(BUILD_DIR)/place/$(DESIGN).def)
	$(call damaged_sram_clocks,$(BUILD_DIR)/place/$(DESIGN).def)

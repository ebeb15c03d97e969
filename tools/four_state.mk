# RESET CHECK IN FOUR STATES
# scripts/checks.mk must be included first, for check_netlist and check_inputs.
POPPY           ?= poppy
RESET_X         := $(BUILD)/checks/reset_x
RESET_X_BENCH   := tb/reset_x_tb.sv
RESET_X_MACROS  := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
RESET_X_RTL     ?= $(sort $(RTL_head_tile) $(RTL_kriens_attn)) $(RESET_X_MACROS) tb/models/ICGx1_ASAP7_75t_R.v
RESET_X_CELLS   := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
RESET_X_NETLIST = $(RESET_X)/cells.v $(RESET_X_MACROS) $(call check_netlist,head_tile) $(call check_netlist,kriens_attn)

# Both runs start every flop and memory at X. The netlist's cells have no timing.
reset_x_sim = $(POPPY) sim -f $(1) --top reset_x_tb --timescale 1ns/1ps --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) $(2)

# Only exit 0 with the bench's own verdict line is a pass, so a run that stops early fails.
define reset_x_run
@mkdir -p $(RESET_X)
@printf '%s\n' $(2) $(RESET_X_BENCH) > $(RESET_X)/$(1).f
$(call reset_x_sim,$(RESET_X)/$(1).f,$(3)) > $(RESET_X)/$(1).log 2>&1; \
status=$$?; grep -m 20 -E '^(ERROR|reset_x_tb)' $(RESET_X)/$(1).log || tail -20 $(RESET_X)/$(1).log; \
test $$status -eq 0 && grep -q '^reset_x_tb: PASS' $(RESET_X)/$(1).log
endef

.PHONY: reset-x reset-x-rtl reset-x-netlist

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RESET_X_RTL) $(RESET_X_BENCH)
	$(call reset_x_run,rtl,$(RESET_X_RTL))

reset-x-netlist: $(RESET_X)/cells.v $(call check_inputs,head_tile) $(call check_inputs,kriens_attn) $(RESET_X_BENCH)
	$(call reset_x_run,netlist,$(RESET_X_NETLIST),-nospecify)

$(RESET_X)/cells.v: scripts/cell_models.py $(RESET_X_CELLS)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@ $(RESET_X_CELLS)

.NOTPARALLEL: reset-x

# PROJECT CHECKS
CHECKS        := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_STAGE   ?= place
STA           ?= sta
OPENROAD      ?= openroad

.PHONY: checks flat-timing clock-flat clock-tile tile-budgets vt-share scan-shift scan-shift-head_tile scan-shift-kriens_attn

checks: flat-timing clock-flat clock-tile tile-budgets vt-share reset-x scan-shift spare-reach

# INPUTS
# Each level is taken at its placement until sign-off has written its final netlist and parasitics
# (CHECK_STAGE_LEVEL=final). The placed DEF then gives the netlist and estimated parasitics. A placed level has no
# clock tree yet, so flat slack is timed with ideal clocks unless both levels are final, while the clock budgets
# always see the clock nets as they are.
CHECK_STAGE_head_tile   ?= $(CHECK_STAGE)
CHECK_STAGE_kriens_attn ?= $(CHECK_STAGE)
SIGNOFF_OUT_head_tile   ?= $(BUILD)/signoff/head_tile
SIGNOFF_OUT_kriens_attn ?= $(BUILD)/signoff/kriens_attn

$(foreach level,$(LEVELS),$(if $(filter-out place final,$(CHECK_STAGE_$(level))),\
  $(error CHECK_STAGE_$(level) is place or final, not $(CHECK_STAGE_$(level)))))

# Sign-off names its corners after the kit's libraries
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF

is_final      = $(filter final,$(CHECK_STAGE_$(1)))
check_netlist = $(if $(is_final),$(SIGNOFF_OUT_$(1))/layout/final.v,$(CHECKS)/$(1)/place.v)
check_spef    = $(if $(is_final),$(SIGNOFF_OUT_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef,$(CHECKS)/$(1)/place.spef)
check_layout  = $(if $(is_final),IN_NETLIST=$(SIGNOFF_OUT_$(1))/layout/final.v TOP=$(1),IN_DEF=$(BUILD)/$(1)/place/$(1).def)
check_inputs  = $(if $(is_final),,$(CHECKS)/$(1)/place.v $(CHECKS)/$(1)/place.spef)
CHECK_CLOCK_TREE := $(if $(filter place,$(CHECK_STAGE_head_tile) $(CHECK_STAGE_kriens_attn)),0,1)

CHECK_LIBS_slow := $(SLOW_LIBS) $(SRAM_LIBS)
CHECK_LIBS_fast := $(FAST_LIBS) $(SRAM_LIBS)

# PLACEMENT ESTIMATES
define export_rule
$(CHECKS)/$(1)/place.v $(CHECKS)/$(1)/place.spef &: $(BUILD)/$(1)/place/$(1).def scripts/export_placed.tcl
	@mkdir -p $(CHECKS)/$(1)
	LEFS="$(LEFS_$(1))" LIBS="$(SYNTH_LIBS_$(1))" IN_DEF=$(BUILD)/$(1)/place/$(1).def IN_SDC=$(SDC_$(1)) \
	WIRE_RC=$(PLATFORM_DIR)/setRC.tcl OUT_NETLIST=$(CHECKS)/$(1)/place.v OUT_SPEF=$(CHECKS)/$(1)/place.spef \
	$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/export_placed.tcl > $(CHECKS)/$(1)/export.log 2>&1 \
	|| { tail -20 $(CHECKS)/$(1)/export.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call export_rule,$(level))))

# FLAT TIMING
# The top with the tile at every instance, one session for each mode and corner
FLAT_TILES  := u_tile0 u_tile1 u_tile2 u_tile3
FLAT_RUNS   := func-slow func-fast shift-slow shift-fast
FLAT_INPUTS := $(call check_inputs,head_tile) $(call check_inputs,kriens_attn) scripts/flat_timing.tcl scripts/read_design.tcl

flat_design = LIBS="$(CHECK_LIBS_$(1))" \
	NETLISTS="$(call check_netlist,head_tile) $(call check_netlist,kriens_attn)" TOP=kriens_attn \
	SPEFS="$(call check_spef,kriens_attn,$(1)) $(foreach tile,$(FLAT_TILES),$(tile)=$(call check_spef,head_tile,$(1)))"

define flat_timing
{ mkdir -p $(CHECKS)/flat; \
  log=$(CHECKS)/flat/$(1)_$(2).log; \
  $(call flat_design,$(2)) SDC=$(SDC_kriens_attn) SIGNOFF_MODE=$(1) CORNER=$(2) CLOCK_TREE=$(CHECK_CLOCK_TREE) \
  $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
  status=$$?; \
  grep '^flat ' $$log || tail -20 $$log; \
  test $$status -eq 0; }
endef

flat-timing: $(FLAT_INPUTS)
	@failed=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat_timing,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run)))) || failed=1;) \
	test $$failed -eq 0

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_INPUTS)
	@$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# CLOCK BUDGETS
# Flat, over both levels with 5% on-chip variation, for each clock of the block with the same limits. The tile
# alone is judged on its nominal arrivals.
FLAT_CLOCKS := clk pclk

define clock_flat
$(call flat_design,slow) SDC=$(SDC_kriens_attn) SIGNOFF_MODE=func CLOCK=$(1) OCV=0.05 \
MAX_INSERTION=595 MAX_SKEW=100 \
$(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_budget.tcl > $(CHECKS)/clock/flat_$(1).log 2>&1; \
status=$$?; sed -n '/^clock $(1) /,$$p' $(CHECKS)/clock/flat_$(1).log | grep . || tail -20 $(CHECKS)/clock/flat_$(1).log; \
test $$status -eq 0
endef

clock-flat: $(FLAT_INPUTS) scripts/clock_budget.tcl
	@mkdir -p $(CHECKS)/clock
	@failed=0; \
	$(foreach clock,$(FLAT_CLOCKS),{ $(call clock_flat,$(clock)); } || failed=1;) \
	test $$failed -eq 0

clock-tile: $(call check_inputs,head_tile) scripts/clock_budget.tcl scripts/read_design.tcl
	@mkdir -p $(CHECKS)/clock
	LIBS="$(CHECK_LIBS_slow)" NETLISTS=$(call check_netlist,head_tile) TOP=head_tile \
	SPEFS=$(call check_spef,head_tile,slow) SDC=$(SDC_head_tile) SIGNOFF_MODE=func CLOCK=clk OCV=0 \
	MAX_INSERTION=240 MAX_SKEW=25 \
	$(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_budget.tcl > $(CHECKS)/clock/tile.log 2>&1; \
	status=$$?; sed -n '/^clock clk /,$$p' $(CHECKS)/clock/tile.log | grep . || tail -20 $(CHECKS)/clock/tile.log; \
	test $$status -eq 0

# TILE PORT BUDGETS
# The top-side delay of each tile port group, flat at the slow corner in both modes, against the tile's budget.
# scan_en is timed in shift mode only, since func mode holds it.
define tile_budgets
$(call flat_design,slow) SDC=$(SDC_kriens_attn) SIGNOFF_MODE=$(1) TILES="$(FLAT_TILES)" TILE_SDC=$(SDC_head_tile) \
OUT_CSV=$(CHECKS)/budgets/tile_budgets_$(1).csv \
$(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/tile_budgets.tcl > $(CHECKS)/budgets/tile_$(1).log 2>&1; \
status=$$?; sed -n '/^mode /,$$p' $(CHECKS)/budgets/tile_$(1).log | grep . || tail -20 $(CHECKS)/budgets/tile_$(1).log; \
test $$status -eq 0
endef

tile-budgets: $(FLAT_INPUTS) scripts/tile_budgets.tcl $(SDC_head_tile)
	@mkdir -p $(CHECKS)/budgets
	@rm -f $(CHECKS)/budgets/tile_budgets.csv
	$(call tile_budgets,func)
	$(call tile_budgets,shift)
	{ cat $(CHECKS)/budgets/tile_budgets_func.csv; tail -n +2 $(CHECKS)/budgets/tile_budgets_shift.csv; } \
	  > $(CHECKS)/budgets/tile_budgets.csv

# SLVT SHARE
vt-share: $(addprefix vt-share-,$(LEVELS))

$(addprefix vt-share-,$(LEVELS)): vt-share-%: scripts/vt_share.tcl
	@mkdir -p $(CHECKS)/$*
	$(call check_layout,$*) LEFS="$(LEFS_$*)" LEVEL=$* MAX_SHARE=35 \
	$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/vt_share.tcl > $(CHECKS)/$*/vt_share.log 2>&1; \
	status=$$?; grep -A8 '^standard cells' $(CHECKS)/$*/vt_share.log || tail -20 $(CHECKS)/$*/vt_share.log; \
	test $$status -eq 0

.NOTPARALLEL: checks flat-timing clock-flat clock-tile vt-share

# SCAN SHIFT
# Every chain of the level's netlist is shifted with scan_en high and every
# flop is compared with its place in the chain file; the top runs with the
# tile netlist joined, and both its clocks take the shift clock.
scan-shift: scan-shift-head_tile scan-shift-kriens_attn

scan-shift-head_tile: $(call check_inputs,head_tile)
	python3 scripts/scan_shift.py --top head_tile --netlist $(call check_netlist,head_tile) \
	  --chains $(BUILD)/head_tile/scan/chains.txt --work $(CHECKS)/scan/head_tile --jobs $(CHECK_THREADS)

scan-shift-kriens_attn: $(call check_inputs,head_tile) $(call check_inputs,kriens_attn)
	python3 scripts/scan_shift.py --top kriens_attn --clock clk --clock pclk --netlist $(call check_netlist,kriens_attn) \
	  --netlist $(call check_netlist,head_tile) --chains $(BUILD)/kriens_attn/scan/chains.txt \
	  --work $(CHECKS)/scan/kriens_attn --jobs $(CHECK_THREADS)

# SPARE CELLS
# Reach, cluster contents and share on the level's placed or final DEF
spare_def = $(if $(call is_final,$(1)),$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/place/$(1).def)

.PHONY: spare-reach $(addprefix spare-reach-,$(LEVELS))
spare-reach: $(addprefix spare-reach-,$(LEVELS))

$(addprefix spare-reach-,$(LEVELS)): spare-reach-%:
	python3 scripts/spare_reach.py --def $(call spare_def,$*) \
	  --reach $(call setting_of,$*,SPARE_REACH)

# HAND-OFF
# The rules read finished layouts and sign-off runs and never start a layout
# stage. The HANDOFF_* variables can point the inputs at copies.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF)/work
HANDOFF_THREADS ?= 4
# The tile's budget table comes from this build's own tile-budgets check,
# so that it always belongs to the layouts handed off.
TILE_BUDGETS    ?= $(BUILD)/checks/budgets/tile_budgets.csv
HANDOFF_MACROS  := $(basename $(notdir $(SRAM_LEFS)))

$(foreach level,$(LEVELS),$(eval HANDOFF_FINAL_$(level) ?= $(BUILD)/$(level)/final))
$(foreach level,$(LEVELS),$(eval HANDOFF_ODB_$(level) ?= $(call results_of,$(level))/6_final.odb))
$(foreach level,$(LEVELS),$(eval HANDOFF_SIGNOFF_$(level) ?= $(BUILD)/signoff/$(level)))

# The view check compares each port group at both corners. With the view's
# timer set to read the inputs of a gate as sign-off does (VIEW_SETTINGS),
# the two timers differed by at most 1.0 ps on release 1.2's top; the router's
# default had put 10.5 ps on the APB setup figures.
VIEW_TOLERANCE_PS       ?= 10
VIEW_GROUPS_head_tile   := ctl_ in_ live_ out_ prob_ qrd_ rst_ scan_
VIEW_GROUPS_kriens_attn := npu_in_ npu_out_ apb_ scan_ rst_n presetn

# The handed-off SDC takes one reference pin for each clock and mode, the register nearest the mean at both
# corners, where sign-off takes one a corner. The slack through a port may differ by the two pins' offset.
HANDOFF_MODES    := func shift
SDC_TOLERANCE_PS ?= 2

# Clock arrivals at every register under the project's SDC, one session a mode and corner, on the routed database
# with sign-off's parasitics
define clock_arrivals
LIBS="$(call corner_libs,$(corner_tag_$(3))) $(SRAM_LIBS) $(call tile_lib_of,$(1),$(3))" \
IN_ODB=$(HANDOFF_ODB_$(1)) IN_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=$(SDC_$(1)) \
SIGNOFF_MODE=$(2) CORNER=$(3) OUT=$(HANDOFF_WORK)/$(1)/arrivals_$(2)_$(3).tsv \
$(PNR_COMMAND) scripts/resolve_sdc.tcl \
> $(HANDOFF_WORK)/$(1)/arrivals_$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/arrivals_$(2)_$(3).log; exit 1; };
endef

# Port slacks under one SDC, as a table for mode_sdc.py compare
define sdc_ports
LIBS="$(call corner_libs,$(corner_tag_$(3))) $(SRAM_LIBS) $(call tile_lib_of,$(1),$(3))" \
NETLISTS=$(HANDOFF)/$(1)/$(1)_sim.v TOP=$(1) SPEFS=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=$(4) STANDALONE=$(5) \
SIGNOFF_MODE=$(2) CORNER=$(3) OUT=$(HANDOFF_WORK)/$(1)/ports_$(2)_$(3)_$(6).tsv \
$(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/sdc_ports.tcl \
> $(HANDOFF_WORK)/$(1)/ports_$(2)_$(3)_$(6).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/ports_$(2)_$(3)_$(6).log; exit 1; };
endef

# GDS contents
HANDOFF_CELLS_head_tile      := $(HANDOFF_MACROS)
HANDOFF_CELLS_kriens_attn    := head_tile $(HANDOFF_MACROS)
HANDOFF_NETLISTS_head_tile   := $(HANDOFF)/head_tile/head_tile_sim.v
HANDOFF_NETLISTS_kriens_attn := $(HANDOFF)/kriens_attn/kriens_attn_sim.v $(HANDOFF)/head_tile/head_tile_sim.v
HANDOFF_SAME_kriens_attn     := --same-as head_tile=$(HANDOFF)/head_tile/head_tile.gds

# Files that the sign-off run read, as READ=NOW. The GDS and the tile views
# are checked as handed off.
HANDOFF_READ_head_tile   := $(BUILD)/head_tile/final/head_tile.gds=$(HANDOFF)/head_tile/head_tile.gds \
	$(BUILD)/head_tile/final/head_tile.def=$(HANDOFF_FINAL_head_tile)/head_tile.def
HANDOFF_READ_kriens_attn := $(BUILD)/kriens_attn/final/kriens_attn.gds=$(HANDOFF)/kriens_attn/kriens_attn.gds \
	$(BUILD)/kriens_attn/final/kriens_attn.def=$(HANDOFF_FINAL_kriens_attn)/kriens_attn.def \
	$(BUILD)/head_tile/final/head_tile.gds=$(HANDOFF)/head_tile/head_tile.gds \
	$(TILE_LEF)=$(HANDOFF)/head_tile/head_tile.lef \
	$(TILE_SLOW_LIB)=$(HANDOFF)/head_tile/head_tile_slow.lib \
	$(TILE_FAST_LIB)=$(HANDOFF)/head_tile/head_tile_fast.lib

# Inputs that must exist. The Makefile takes every file as secondary, so a
# missing input would otherwise leave an older hand-off file in place.
handoff_inputs = $(addprefix $(HANDOFF_FINAL_$(1))/$(1).,gds def) $(HANDOFF_ODB_$(1)) $(HANDOFF_SIGNOFF_$(1))/report.json \
	$(foreach corner,slow fast,$(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner_tag_$(corner)).spef) \
	$(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds gds_check.txt $(1).lef $(1)_slow.lib $(1)_fast.lib \
	$(1).v $(1)_sim.v $(1)_slow.spef $(1)_fast.spef $(1)_func.sdc $(1)_shift.sdc reference_pins.tsv sdc_check.txt \
	pin_order.csv signoff_inputs.txt)
HANDOFF_FILES_head_tile   := $(call handoff_files,head_tile) $(HANDOFF)/head_tile/tile_budgets.csv \
	$(HANDOFF)/head_tile/view_check.txt
HANDOFF_FILES_kriens_attn := $(call handoff_files,kriens_attn) $(HANDOFF)/kriens_attn/view_check.txt

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.tsv)

# EACH LEVEL
# The manifest is removed before anything else, so that a hand-off that stops
# half way has none.
define handoff_level
.PHONY: handoff-open-$(1)
handoff-open-$(1):
	@rm -f $(HANDOFF)/$(1)/manifest.tsv
	@missing=0; for input in $(call handoff_inputs,$(1)); do \
	  test -f $$$$input || { echo "missing input $$$$input"; missing=1; }; done; test $$$$missing -eq 0

$(HANDOFF_FILES_$(1)): | handoff-open-$(1)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FINAL_$(1))/$(1).gds
$(HANDOFF)/$(1)/$(1)_slow.spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner_tag_slow).spef
$(HANDOFF)/$(1)/$(1)_fast.spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner_tag_fast).spef
HANDOFF_COPIES += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef

$(HANDOFF)/$(1)/gds_check.txt: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF_NETLISTS_$(1)) scripts/gds_contents.py
	python3 scripts/gds_contents.py $$< --top $(1) $(addprefix --netlist ,$(HANDOFF_NETLISTS_$(1))) \
	  $(addprefix --cell ,$(HANDOFF_CELLS_$(1))) $(addprefix --black-box ,$(HANDOFF_MACROS)) $(HANDOFF_SAME_$(1)) \
	  > $$@ 2>&1; status=$$$$?; cat $$@; test $$$$status -eq 0

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_sim.v &: $(HANDOFF_ODB_$(1)) scripts/write_netlists.tcl
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	IN_ODB=$(HANDOFF_ODB_$(1)) OUT_FULL=$(HANDOFF)/$(1)/$(1).v OUT_SIM=$(HANDOFF)/$(1)/$(1)_sim.v \
	$$(PNR_COMMAND) scripts/write_netlists.tcl > $(HANDOFF_WORK)/$(1)/netlists.log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/$(1)/netlists.log; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/reference_$(mode).tsv): $(HANDOFF_WORK)/$(1)/reference_%.tsv: \
	$(HANDOFF_ODB_$(1)) $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef $(SDC_$(1)) \
	scripts/resolve_sdc.tcl scripts/mode_sdc.py $(call tile_lib_of,$(1),slow) \
	$(call tile_lib_of,$(1),fast)
	@mkdir -p $$(@D)
	$(foreach corner,slow fast,$(call clock_arrivals,$(1),$$*,$(corner)))
	python3 scripts/mode_sdc.py pick --out $$@ $(foreach corner,slow fast,$(HANDOFF_WORK)/$(1)/arrivals_$$*_$(corner).tsv)

$(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc &: signoff/$(1).toml $(SDC_$(1)) scripts/mode_sdc.py \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/reference_$(mode).tsv)
	python3 scripts/mode_sdc.py write signoff/$(1).toml $(1) $(HANDOFF)/$(1) $(addprefix --mode ,$(HANDOFF_MODES)) \
	  $(foreach mode,$(HANDOFF_MODES),--resolved $(HANDOFF_WORK)/$(1)/reference_$(mode).tsv)
	{ cat $(HANDOFF_WORK)/$(1)/reference_func.tsv; tail -n +2 $(HANDOFF_WORK)/$(1)/reference_shift.tsv; } \
	  > $(HANDOFF)/$(1)/reference_pins.tsv

# Each handed-off SDC is timed in a session that can source nothing, and the slack through every port must equal
# that under the project's SDC, which sign-off read, within the tolerance
$(HANDOFF)/$(1)/sdc_check.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) \
	$(HANDOFF)/$(1)/$(1)_sim.v $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef $(SDC_$(1)) \
	scripts/sdc_ports.tcl scripts/mode_sdc.py scripts/read_design.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	  $(call sdc_ports,$(1),$(mode),$(corner),$(SDC_$(1)),0,project) \
	  $(call sdc_ports,$(1),$(mode),$(corner),$(HANDOFF)/$(1)/$(1)_$(mode).sdc,1,copy)))
	python3 scripts/mode_sdc.py compare --tolerance $(SDC_TOLERANCE_PS) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_WORK)/$(1)/ports_$(mode)_$(corner)_project.tsv \
	  $(HANDOFF_WORK)/$(1)/ports_$(mode)_$(corner)_copy.tsv)) > $$@ 2>&1; status=$$$$?; cat $$@; test $$$$status -eq 0

$(HANDOFF)/$(1)/pin_order.csv: $(HANDOFF_FINAL_$(1))/$(1).def scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $$< $$@

# The sign-off run's parasitics and verdict hold only for the files that it read
$(HANDOFF)/$(1)/signoff_inputs.txt: $(foreach pair,$(HANDOFF_READ_$(1)),$(lastword $(subst =, ,$(pair)))) \
	scripts/signoff_inputs.py FORCE
	python3 scripts/signoff_inputs.py $(HANDOFF_SIGNOFF_$(1))/report.json $(addprefix --as ,$(HANDOFF_READ_$(1))) \
	  > $$@ 2>&1; status=$$$$?; cat $$@; test $$$$status -eq 0

$(HANDOFF)/$(1)/manifest.tsv: $(HANDOFF_FILES_$(1)) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $$@ $(HANDOFF_FILES_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# TILE VIEWS
# The tile hands off the views that the top was timed with.
$(HANDOFF)/head_tile/head_tile.lef: $(TILE_LEF)
$(HANDOFF)/head_tile/head_tile_slow.lib: $(TILE_SLOW_LIB)
$(HANDOFF)/head_tile/head_tile_fast.lib: $(TILE_FAST_LIB)
HANDOFF_COPIES += $(HANDOFF)/head_tile/head_tile.lef $(HANDOFF)/head_tile/head_tile_slow.lib \
	$(HANDOFF)/head_tile/head_tile_fast.lib

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/head_tile/tile_budgets.csv: FORCE
	@mkdir -p $(@D)
	@test -f $(TILE_BUDGETS) || { echo "$(TILE_BUDGETS) does not exist yet: run make tile-budgets CHECK_STAGE=final"; \
	  echo "on the final layouts first, since the tile's hand-off is not complete without it."; exit 1; }
	@head -1 $(TILE_BUDGETS) | tr -d '\r' | grep -qx 'mode,port_group,budget_ps,top_side_delay_ps,margin_ps' \
	  || { echo "$(TILE_BUDGETS) must start with the columns mode,port_group,budget_ps,top_side_delay_ps,margin_ps"; exit 1; }
	@awk -F, 'NR > 1 && (NF != 5 || $$1 !~ /^(func|shift)$$/ || $$2 == "" || $$3 !~ /^-?[0-9.]+$$/ \
	  || $$4 !~ /^-?[0-9.]+$$/ || $$5 !~ /^-?[0-9.]+$$/) \
	  { print FILENAME ":" NR ": not a mode and port group with three figures in ps"; bad = 1 } END { exit bad }' \
	  $(TILE_BUDGETS)
	@grep -q '^shift,scan_en input,' $(TILE_BUDGETS) || { echo "$(TILE_BUDGETS) has no scan_en row"; exit 1; }
	cp $(TILE_BUDGETS) $@

# TOP VIEWS
# Written like the tile's, one session a corner and from constraints without
# the input driver, but with sign-off's parasitics of that corner. The flow's
# own extraction takes other via resistances, and port figures from it moved
# by up to 30 ps against sign-off's.
define timing_view
@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
IN_ODB=$(HANDOFF_ODB_$(1)) IN_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef IN_SDC=$(SDC_$(1)) \
LIBS="$(call corner_libs,$(corner_tag_$(2))) $(SRAM_LIBS) $(call tile_lib_of,$(1),$(2))" CORNER=$(2) SIGNOFF_MODE=func \
LEVEL=$(1) OUT_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib OUT_LEF=$(3) VIEW_SETTINGS=$(VIEW_SETTINGS) \
$(PNR_COMMAND) flow/common/timing_view.tcl > $(HANDOFF_WORK)/$(1)/view_$(2).log 2>&1 \
|| { tail -20 $(HANDOFF_WORK)/$(1)/view_$(2).log; exit 1; }
endef

TOP_VIEW_INPUTS := $(HANDOFF_ODB_kriens_attn) $(SDC_kriens_attn) flow/common/timing_view.tcl $(VIEW_SETTINGS)

$(HANDOFF)/kriens_attn/kriens_attn_slow.lib $(HANDOFF)/kriens_attn/kriens_attn.lef &: $(TOP_VIEW_INPUTS) \
	$(HANDOFF)/kriens_attn/kriens_attn_slow.spef $(TILE_SLOW_LIB)
	$(call timing_view,kriens_attn,slow,$(HANDOFF)/kriens_attn/kriens_attn.lef)

$(HANDOFF)/kriens_attn/kriens_attn_fast.lib: $(TOP_VIEW_INPUTS) $(HANDOFF)/kriens_attn/kriens_attn_fast.spef $(TILE_FAST_LIB)
	$(call timing_view,kriens_attn,fast,)

# VIEW CHECK
# The top's view is timed as a parent times it, as one instance, and the
# routed top with the handed-off parasitics, both in the func mode.
view_figures = LIBS="$(call corner_libs,$(corner_tag_$(2))) $(SRAM_LIBS) $(call tile_lib_of,$(1),$(2)) $(5)" \
	NETLISTS="$(4)" TOP=$(3) SPEFS="$(6)" SDC=$(SDC_$(1)) SIGNOFF_MODE=func OUT=$(HANDOFF_WORK)/$(1)/$(3)_$(2).tsv \
	$(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/compare_views.tcl \
	> $(HANDOFF_WORK)/$(1)/$(3)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(3)_$(2).log; exit 1; }

define view_check
$(call view_figures,$(1),$(2),$(1),$(HANDOFF)/$(1)/$(1)_sim.v,,$(HANDOFF)/$(1)/$(1)_$(2).spef)
$(call view_figures,$(1),$(2),$(1)_view,$(HANDOFF_WORK)/$(1)/$(1)_view.v,$(HANDOFF)/$(1)/$(1)_$(2).lib,)

endef

# Each level's check reads its handed-off views against its routed netlist
# with sign-off's parasitics. The tile's views come from the flow's own
# extraction, so its check also covers that difference.
define view_check_level
@mkdir -p $(HANDOFF_WORK)/$(1)
python3 scripts/compare_views.py wrapper $(HANDOFF)/$(1)/$(1)_sim.v $(1) $(HANDOFF_WORK)/$(1)/$(1)_view.v
$(foreach corner,slow fast,$(call view_check,$(1),$(corner)))
python3 scripts/compare_views.py compare --cell $(1) --tolerance $(VIEW_TOLERANCE_PS) \
  $(addprefix --group ,$(VIEW_GROUPS_$(1))) \
  $(foreach corner,slow fast,--corner $(corner) $(HANDOFF_WORK)/$(1)/$(1)_view_$(corner).tsv \
    $(HANDOFF_WORK)/$(1)/$(1)_$(corner).tsv) \
  > $(HANDOFF)/$(1)/view_check.txt 2>&1; status=$$?; cat $(HANDOFF)/$(1)/view_check.txt; test $$status -eq 0
endef

VIEW_CHECK_INPUTS := scripts/compare_views.tcl scripts/compare_views.py scripts/read_design.tcl

$(HANDOFF)/head_tile/view_check.txt: $(foreach corner,slow fast,$(HANDOFF)/head_tile/head_tile_$(corner).lib \
	$(HANDOFF)/head_tile/head_tile_$(corner).spef) $(HANDOFF)/head_tile/head_tile_sim.v $(SDC_head_tile) $(VIEW_CHECK_INPUTS)
	$(call view_check_level,head_tile)

$(HANDOFF)/kriens_attn/view_check.txt: $(foreach corner,slow fast,$(HANDOFF)/kriens_attn/kriens_attn_$(corner).lib \
	$(HANDOFF)/kriens_attn/kriens_attn_$(corner).spef) $(HANDOFF)/kriens_attn/kriens_attn_sim.v $(SDC_kriens_attn) \
	$(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(VIEW_CHECK_INPUTS)
	$(call view_check_level,kriens_attn)

# RELEASE
# Layouts, both sign-off runs, the project's checks and the hand-off, in that
# order. SIGNOFF_STEPS names steps to run alone, and SIGNOFF_DRY_RUN=1 lists
# the steps without running them.
SIGNOFF_REPORT  ?= $(BUILD)/signoff
PENDING         ?= signoff/pending
SIGNOFF_STEPS   ?=
SIGNOFF_DRY_RUN ?= 0

.PHONY: signoff
signoff:
	MAKE_COMMAND=$(MAKE_COMMAND) SIGNOFF_REPORT=$(SIGNOFF_REPORT) PENDING=$(PENDING) SIGNOFF_DRY_RUN=$(SIGNOFF_DRY_RUN) \
	scripts/signoff.sh $(SIGNOFF_STEPS)

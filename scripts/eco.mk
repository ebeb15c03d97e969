# METAL-ONLY CHANGES
# make eco-LEVEL ECO=FILE takes a patch of the level's RTL onto the spare
# cells of its routed database, in build/eco/LEVEL/NAME, checks its base
# layers and signs it off.
ECO        ?=
ECO_NAME    = $(basename $(notdir $(ECO)))
eco_dir     = $(BUILD)/eco/$(1)/$(ECO_NAME)
eco_work    = $(CURDIR)/$(call eco_dir,$(1))/orfs
eco_results = $(call eco_work,$(1))/results/asap7/$(1)/base
PYTHON_EXE ?= python3
setting_of  = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)


eco-layout-%: $(BUILD)/%/final.done FORCE
	@test -f "$(ECO)" || { echo "ECO must name a patch of the RTL"; exit 1; }
	rm -rf $(call eco_dir,$*)
	mkdir -p $(call eco_dir,$*)/src $(call eco_dir,$*)/final
	cp -r rtl $(call eco_dir,$*)/src/
	patch -d $(call eco_dir,$*)/src -p1 --forward --quiet < $(ECO)
	sed 's|"rtl/|"$(call eco_dir,$*)/src/rtl/|' designs/$*.json > $(call eco_dir,$*)/$*.json

	@echo "eco-$*: synthesis of the changed RTL"
	$(call synthesize,$*,$(call eco_dir,$*)/synth,$(addprefix $(call eco_dir,$*)/src/,$(RTL_$*)),$(call eco_dir,$*)/synth.seconds)

	@echo "eco-$*: the changed logic and its spares"
	@# A mapping that needs more of a complex type than lies within reach is
	@# made again without that type. Inverters, buffers, NAND2 and NOR2 remain.
	python3 scripts/eco_patch.py extract --top $* --liberty $(SYNTH_LIBS_$*) \
	  --released $(BUILD)/$*/final/$*.v --changed $(call eco_dir,$*)/synth/$*.v --hold scan_en=0 \
	  --out $(call eco_dir,$*) > $(call eco_dir,$*)/extract.txt 2>&1; \
	  status=$$?; cat $(call eco_dir,$*)/extract.txt; test $$status -eq 0
	leave_out=""; \
	for round in 1 2 3 4 5; do \
	  python3 scripts/spare_lib.py $(call eco_dir,$*)/spares.lib --lib-dir $(LIB_DIR) --leave-out $$leave_out || exit 1; \
	  rm -f $(call eco_dir,$*)/patch_mapped.v $(call eco_dir,$*)/short.txt; \
	  $(MAKE) --no-print-directory $(call eco_dir,$*)/patch_mapped.v ECO_DIR=$(call eco_dir,$*) \
	    ECO_LIB=$(call eco_dir,$*)/spares.lib ECO_TOP=$* || exit 1; \
	  python3 scripts/eco_patch.py assign --patch $(call eco_dir,$*)/patch.json \
	    --mapped $(call eco_dir,$*)/patch_mapped.v --released $(BUILD)/$*/final/$*.v \
	    --def $(BUILD)/$*/final/$*.def --reach $(call setting_of,$*,SPARE_REACH) \
	    --out $(call eco_dir,$*) > $(call eco_dir,$*)/assign.txt 2>&1; \
	  status=$$?; \
	  short=$$(grep -sv 'INVx\|BUFx\|NAND2x1\|NOR2x1\|flop' $(call eco_dir,$*)/short.txt | tr '\n' ' '); \
	  if [ $$status -eq 0 ] || [ -z "$$short" ]; then break; fi; \
	  echo "mapping $$round: short of $$short near the change, mapped again without them"; \
	  leave_out="$$leave_out $$short"; \
	done; \
	cat $(call eco_dir,$*)/assign.txt; test $$status -eq 0
	@# The changed RTL's own synthesis may rebuild logic that the change does
	@# not touch, which the equivalence check with the changed layout then
	@# cannot decide. Where the patch allows, that check takes the released
	@# synthesis with the same patch; the rtl check proves the layout against
	@# the changed RTL either way.
	python3 scripts/eco_reference.py --released $(BUILD)/$*/synth/netlist.v --changed $(call eco_dir,$*)/synth/$*.v \
	  --patch $(call eco_dir,$*)/patch.json --mapped $(call eco_dir,$*)/patch_mapped.v \
	  --out $(call eco_dir,$*)/synth/reference.v > $(call eco_dir,$*)/reference.txt; \
	  status=$$?; cat $(call eco_dir,$*)/reference.txt; test $$status -eq 0

	@echo "eco-$*: rewiring and routing the changed nets"
	mkdir -p $(call eco_results,$*)
	cp $(call results_of,$*)/5_route.sdc $(call eco_results,$*)/5_route.sdc
	IN_ODB=$(call results_of,$*)/6_final.odb ECO_EDITS=$(call eco_dir,$*)/edits.tcl \
	OUT_ODB=$(call eco_results,$*)/5_route.odb ECO_DIR=$(call eco_dir,$*) \
	ROUTING_LAYERS="$(call setting_of,$*,MIN_ROUTING_LAYER) $(call setting_of,$*,MAX_ROUTING_LAYER)" \
	/usr/bin/time -f '%e' -o $(call eco_dir,$*)/route.seconds \
	$(PNR_COMMAND) flow/common/eco_route.tcl > $(call eco_dir,$*)/route.log 2>&1 \
	  || { tail -20 $(call eco_dir,$*)/route.log; exit 1; }
	@grep -h 'DRT-0199\|^eco' $(call eco_dir,$*)/route.log | tail -4

	@echo "eco-$*: final database, DEF, netlist, parasitics and GDS"
	$(call orfs,$*,$(call eco_work,$*)) do-finish do-gds > $(call eco_dir,$*)/finish.log 2>&1 \
	  || { tail -20 $(call eco_dir,$*)/finish.log; exit 1; }
	$(foreach kind,def gds v spef,cp $(call eco_results,$*)/6_final.$(kind) $(call eco_dir,$*)/final/$*.$(kind);)
	python3 scripts/gds_stamp.py $(call eco_dir,$*)/final/$*.gds

	@echo "eco-$*: base layers against the released layout"
	$(PYTHON_EXE) scripts/base_layers.py --top $* \
	  --def-before $(BUILD)/$*/final/$*.def --def-after $(call eco_dir,$*)/final/$*.def \
	  --gds-before $(BUILD)/$*/final/$*.gds --gds-after $(call eco_dir,$*)/final/$*.gds \
	  > $(call eco_dir,$*)/base_layers.txt 2>&1; \
	  status=$$?; cat $(call eco_dir,$*)/base_layers.txt; test $$status -eq 0

# The sign-off run is recorded under the change's name. eco-signoff-LEVEL
# runs it alone, on the layout that eco-layout-LEVEL left.
eco-signoff-%: FORCE
	@echo "eco-$*: sign-off of the changed level"
	signoff run signoff/$*_eco.toml -D eco=$(ECO_NAME) -D final=$(call eco_dir,$*)/final \
	  $(if $(filter kriens_attn,$*),-D outline=$(OUTLINE)) \
	  -D synth=$(call eco_dir,$*)/synth/reference.v -D design=$(call eco_dir,$*)/$*.json \
	  --record -j $(NUM_CORES) --out $(call eco_dir,$*)/signoff > $(call eco_dir,$*)/signoff.log 2>&1; \
	  grep -E '^(FAIL|ERROR|OPEN) ' $(call eco_dir,$*)/signoff.log; tail -1 $(call eco_dir,$*)/signoff.log

eco-%: eco-layout-% FORCE
	$(MAKE) --no-print-directory eco-signoff-$* ECO=$(ECO)

-include tools/eco_map.mk

# TILE CHANGE AT THE TOP
# make eco-top-head_tile ECO=FILE carries a tile change, made and signed off
# by make eco-head_tile ECO=FILE, into the top. The top keeps its released
# DEF, netlist and parasitics, and only the tile's views and GDS change.
eco_tile = $(call eco_dir,head_tile)

.PHONY: eco-top-head_tile eco-top-inputs eco-tile-views eco-top-gds eco-top-signoff eco-top-checks
.NOTPARALLEL: eco-top-head_tile

eco-top-head_tile: eco-tile-views eco-top-gds eco-top-signoff eco-top-checks

eco-top-inputs: FORCE
	@test -n "$(ECO)" || { echo "ECO must name the patch that make eco-head_tile took"; exit 1; }
	@missing=0; for input in $(addprefix $(eco_tile)/final/head_tile.,def gds v spef) \
	  $(call eco_results,head_tile)/6_final.odb $(eco_tile)/signoff/report.json; do \
	  test -s $$input || { echo "missing $$input, from make eco-head_tile ECO=$(ECO)"; missing=1; }; done; \
	  test $$missing -eq 0

# TILE VIEWS
# As the released views, one session for each corner, from the changed
# tile's final database and parasitics
define eco_tile_views
IN_ODB=$(call eco_results,head_tile)/6_final.odb IN_SPEF=$(eco_tile)/final/head_tile.spef IN_SDC=$(SDC_head_tile) \
LIBS="$(call corner_libs,$(corner_tag_$(1))) $(SRAM_LIBS)" CORNER=$(1) SIGNOFF_MODE=func OUT_DIR=$(eco_tile)/abstract \
VIEW_SETTINGS=$(VIEW_SETTINGS) $(PNR_COMMAND) flow/common/abstract.tcl > $(eco_tile)/abstract/$(1).log 2>&1 \
|| { tail -20 $(eco_tile)/abstract/$(1).log; exit 1; }

endef

eco-tile-views: eco-top-inputs
	@echo "eco-top: views of the changed tile"
	rm -rf $(eco_tile)/abstract
	mkdir -p $(eco_tile)/abstract
	$(foreach corner,slow typical fast,$(call eco_tile_views,$(corner)))

# MERGED GDS
# The flow's own merge streams the released top DEF with the tile's GDS. It
# runs first with the released tile and must give the released top GDS byte
# for byte, so that the top's own layout is known to come through unchanged.
ECO_TOP         = $(eco_tile)/top
ECO_TOP_RESULTS = $(ECO_TOP)/orfs/results/asap7/kriens_attn/base

merge_top_gds = $(call orfs,kriens_attn,$(CURDIR)/$(ECO_TOP)/orfs) do-gds \
	TILE_VIEWS=$(CURDIR)/$(1) ADDITIONAL_GDS=$(CURDIR)/$(2) > $(ECO_TOP)/$(3).log 2>&1 \
	|| { tail -20 $(ECO_TOP)/$(3).log; exit 1; }; \
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/$(3).gds; \
	python3 scripts/gds_stamp.py $(ECO_TOP)/$(3).gds

eco-top-gds: eco-top-inputs
	@echo "eco-top: top GDS with the changed tile"
	rm -rf $(ECO_TOP)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/orfs/logs/asap7/kriens_attn/base
	cp $(BUILD)/kriens_attn/final/kriens_attn.def $(ECO_TOP_RESULTS)/6_final.def
	$(call merge_top_gds,$(TILE_VIEWS),$(BUILD)/head_tile/final/head_tile.gds,released)
	cmp $(ECO_TOP)/released.gds $(BUILD)/kriens_attn/final/kriens_attn.gds \
	  || { echo "the merge with the released tile does not give the released top GDS"; exit 1; }
	rm $(ECO_TOP)/released.gds
	$(call merge_top_gds,$(eco_tile)/abstract,$(eco_tile)/final/head_tile.gds,kriens_attn)
	python3 scripts/gds_contents.py $(ECO_TOP)/kriens_attn.gds --top kriens_attn \
	  --netlist $(BUILD)/kriens_attn/final/kriens_attn.v --netlist $(eco_tile)/final/head_tile.v \
	  --cell head_tile $(foreach macro,$(basename $(notdir $(SRAM_LEFS))),--cell $(macro) --black-box $(macro)) \
	  --same-as head_tile=$(eco_tile)/final/head_tile.gds > $(ECO_TOP)/gds_check.txt 2>&1; \
	  status=$$?; cat $(ECO_TOP)/gds_check.txt; test $$status -eq 0

# TOP SIGN-OFF
# The top's released layout with the changed tile's views, GDS and RTL. The
# levels check takes the tile change's own sign-off run. A partial run for
# work in progress can be had with ECO_TOP_SIGNOFF_ARGS="--only CHECKS".
ECO_TOP_SIGNOFF      ?= $(eco_tile)/top_signoff
ECO_TOP_SIGNOFF_ARGS ?= --record

eco-top-signoff: eco-top-inputs
	@echo "eco-top: sign-off of the top with the changed tile"
	sed 's|"rtl/|"$(eco_tile)/src/rtl/|' designs/kriens_attn.json > $(eco_tile)/kriens_attn.json
	signoff run signoff/kriens_attn_tile_eco.toml -D eco=$(ECO_NAME) -D outline=$(OUTLINE) \
	  -D design=$(eco_tile)/kriens_attn.json -D gds=$(ECO_TOP)/kriens_attn.gds \
	  -D tile_views=$(eco_tile)/abstract -D tile_gds=$(eco_tile)/final/head_tile.gds \
	  -D tile_report=$(eco_tile)/signoff/report.json \
	  $(ECO_TOP_SIGNOFF_ARGS) -j $(NUM_CORES) --out $(ECO_TOP_SIGNOFF) > $(ECO_TOP_SIGNOFF).log 2>&1; \
	  status=$$?; grep -E '^(FAIL|ERROR|OPEN) ' $(ECO_TOP_SIGNOFF).log; tail -1 $(ECO_TOP_SIGNOFF).log; \
	  test $$status -eq 0

# FLAT CHECKS
# Both levels from the two sign-off runs' final netlists and parasitics
ECO_TOP_CHECKS ?= $(eco_tile)/checks

eco-top-checks: eco-top-inputs
	@echo "eco-top: flat timing, flat clock and tile port budgets"
	$(MAKE) --no-print-directory -k flat-timing clock-flat tile-budgets CHECK_STAGE=final CHECKS=$(ECO_TOP_CHECKS) \
	  SIGNOFF_OUT_head_tile=$(eco_tile)/signoff SIGNOFF_OUT_kriens_attn=$(ECO_TOP_SIGNOFF)

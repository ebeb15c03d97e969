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
	  -D synth=$(call eco_dir,$*)/synth/$*.v -D design=$(call eco_dir,$*)/$*.json \
	  --record -j $(NUM_CORES) --out $(call eco_dir,$*)/signoff > $(call eco_dir,$*)/signoff.log 2>&1; \
	  grep -E '^(FAIL|ERROR|OPEN) ' $(call eco_dir,$*)/signoff.log; tail -1 $(call eco_dir,$*)/signoff.log

eco-%: eco-layout-% FORCE
	$(MAKE) --no-print-directory eco-signoff-$* ECO=$(ECO)

-include tools/eco_map.mk

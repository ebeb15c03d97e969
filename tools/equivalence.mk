# EQUIVALENCE
EQCHECK         ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S  ?= 1800
EQCHECK_LEVELS  := head_tile

# The last netlist of each level's flow, which is synthesis's until the flow
# writes a placed one. Its scan outputs come off both designs and scan_en is
# held low, so the proof covers the functional mode.
EQCHECK_NETLIST_head_tile   ?= $(BUILD)/head_tile/synth/netlist.v
EQCHECK_REMOVE_head_tile    := scan_out
EQCHECK_CLOCKS_head_tile    := clk
EQCHECK_CONSTANTS_head_tile := scan_en: 0

equivalence-head_tile: $(EQCHECK_NETLIST_head_tile)

eqcheck_comma := ,
eqcheck_list   = $(subst ' ','$(eqcheck_comma) ',$(patsubst %,'%',$(strip $(1))))

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved build folder and reads from in/ below.
# Only exit 0 is a pass, since a real difference can also end without an
# answer.
$(addprefix equivalence-,$(EQCHECK_LEVELS)): equivalence-%: FORCE
	@rm -rf $(BUILD)/eqcheck/$*
	@mkdir -p $(BUILD)/eqcheck/$*/in $(BUILD)/eqcheck/$*/out
	$(GATESYN) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS_$*)) --ignore-assertions \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVE_$*)) --findings $(BUILD)/eqcheck/$*/in/ref.findings \
	  -o $(BUILD)/eqcheck/$*/in/ref.v $(RTL_$*) > $(BUILD)/eqcheck/$*/out/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/eqcheck/$*/out/ref.log; exit 1; }
	python3 tools/remove_ports.py $* $(EQCHECK_NETLIST_$*) $(BUILD)/eqcheck/$*/in/netlist.v $(EQCHECK_REMOVE_$*)
	sed -e "s|@TOP@|$*|" \
	  -e "s|@LIBERTY@|$(call eqcheck_list,$(SYNTH_LIBS_$*))|" \
	  -e "s|@CLOCKS@|$(call eqcheck_list,$(EQCHECK_CLOCKS_$*))|" \
	  -e "s|@CONSTANTS@|$(EQCHECK_CONSTANTS_$*)|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e "s|@WALL@|$(EQCHECK_WALL_S)|" \
	  tools/eqcheck.yaml > $(BUILD)/eqcheck/$*/job.yaml
	folder=$$(realpath -e $(BUILD)/eqcheck/$*) && cd $$folder && { \
	  /usr/bin/time -f '%e' -o out/seconds $(EQCHECK) --config job.yaml > out/run.log 2>&1; \
	  status=$$?; \
	  grep -h 'Verdict:' out/run.log; \
	  echo "eqcheck-$*: exit $$status after $$(tail -1 out/seconds) s"; \
	  test $$status -eq 0; }

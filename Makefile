include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
NUM_CORES    ?= 8
BUILD        := build
LEVELS       := head_tile kriens_attn

# The top's outline, from flow/kriens_attn/outline_NAME.mk. Sign-off reads
# the same name for the top's bump pads.
OUTLINE      ?= aligned
export OUTLINE

.DEFAULT_GOAL := all
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all FORCE

all: $(foreach level,$(LEVELS),check-$(level) image-$(level))

# LIBRARIES
# Synthesis maps to the slow corner. The first library read sets the units,
# and the SRAM views come last.
VTS            := LVT RVT SLVT
corner_libs     = $(foreach vt,$(VTS), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS      := $(call corner_libs,SS)
TYPICAL_LIBS   := $(call corner_libs,TT)
FAST_LIBS      := $(call corner_libs,FF)
SRAM_LIBS      := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
TECH_LEF       := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS      := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef

# DFFHQx4 has no scan twin, so neither synthesis nor the flow may use it.
# The flow takes the list from make's command line, as its platform file
# overwrites its own.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
PNR_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

# LEVELS
RTL_head_tile   ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
RTL_kriens_attn ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)

TILE_VIEWS     := $(BUILD)/head_tile/abstract
TILE_LEF       := $(TILE_VIEWS)/head_tile.lef
TILE_SLOW_LIB  := $(TILE_VIEWS)/head_tile_slow.lib
TILE_FAST_LIB  := $(TILE_VIEWS)/head_tile_fast.lib

# Constraints come from constraints/ once they exist; until then a clock
# alone times the level.
sdc_of          = $(firstword $(wildcard constraints/$(1)_func.sdc constraints/$(1).sdc) $(BUILD)/$(1)/clock.sdc)
SDC_head_tile   := $(call sdc_of,head_tile)
SDC_kriens_attn := $(call sdc_of,kriens_attn)

SYNTH_LIBS_head_tile   := $(SLOW_LIBS) $(SRAM_LIBS)
SYNTH_LIBS_kriens_attn := $(SLOW_LIBS) $(SRAM_LIBS) $(TILE_SLOW_LIB)

SYNTH_INPUTS_head_tile   := $(RTL_head_tile) $(SDC_head_tile) tools/synth.tcl
SYNTH_INPUTS_kriens_attn := $(RTL_kriens_attn) $(SDC_kriens_attn) tools/synth.tcl $(TILE_SLOW_LIB)

FLOORPLAN_INPUTS_head_tile   := flow/head_tile/config.mk flow/head_tile/macros.tcl flow/head_tile/pdn.tcl \
                                flow/common/tapcell.tcl flow/common/scan_swap.tcl flow/common/wire_rc.tcl
FLOORPLAN_INPUTS_kriens_attn := flow/kriens_attn/config.mk flow/kriens_attn/outline_$(OUTLINE).mk \
                                flow/kriens_attn/outline.tcl flow/kriens_attn/macros.tcl flow/kriens_attn/pdn.tcl \
                                flow/common/tapcell.tcl flow/common/scan_swap.tcl \
                                $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

PLACE_INPUTS_head_tile   := flow/head_tile/pins.tcl flow/head_tile/global_place_start.tcl flow/common/spares.tcl \
                            flow/common/clock_source.tcl flow/common/scan_stitch.tcl
PLACE_INPUTS_kriens_attn := flow/kriens_attn/pins.tcl flow/kriens_attn/global_place_end.tcl flow/common/spares.tcl flow/common/clock_source.tcl \
                            flow/common/scan_stitch.tcl tools/repair_settings.tcl \
                            $(BUILD)/head_tile/scan/chains.txt

CTS_INPUTS_head_tile   := flow/head_tile/clock_input.tcl flow/common/cts_repair.tcl flow/common/report_timing.tcl
GRT_INPUTS_head_tile   := flow/common/report_timing.tcl
ROUTE_INPUTS_head_tile := flow/head_tile/detail_route_end.tcl flow/head_tile/clock_trim.tcl flow/common/clock_trim.tcl \
                          tools/route_repair.tcl flow/common/report_timing.tcl
FINAL_INPUTS_head_tile := flow/common/report_final.tcl flow/common/image.tcl scripts/gds_stamp.py

CTS_INPUTS_kriens_attn   := flow/kriens_attn/clock_trunk.tcl flow/kriens_attn/clock_balance.tcl \
                            flow/kriens_attn/clock_branches.tcl flow/kriens_attn/pclk_gates.tcl flow/common/cts_repair.tcl \
                            flow/common/report_timing.tcl
GRT_INPUTS_kriens_attn   := flow/common/report_timing.tcl flow/kriens_attn/global_route_final.tcl \
                            flow/kriens_attn/clock_rebalance.tcl flow/kriens_attn/clock_branches.tcl
ROUTE_INPUTS_kriens_attn := flow/kriens_attn/detail_route_end.tcl flow/kriens_attn/clock_trim.tcl flow/common/clock_trim.tcl \
                            flow/kriens_attn/clock_branches.tcl flow/kriens_attn/pclk_gates.tcl tools/route_repair.tcl \
                            flow/common/report_timing.tcl
FINAL_INPUTS_kriens_attn := flow/common/report_final.tcl flow/common/image.tcl scripts/gds_stamp.py \
                            $(BUILD)/head_tile/final/head_tile.gds

LEFS_head_tile   := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
LEFS_kriens_attn := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)

# CONTENT KEYS
# A stage's key is a hash of its settings and of the names and contents of its
# inputs. It is rewritten only when that hash changes, and make does not redo
# what depends on a file that its recipe left untouched, so a stage runs
# again when an input's content changes, not its date. Each key feeds one
# target only: make takes a key that two targets share as changed once its
# recipe has run, even when the file stayed as it was.
define write_key
@mkdir -p $(@D)
@{ echo "$(strip $(2))"; sha256sum $(1) /dev/null; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# TEMPORARY CLOCKS
$(BUILD)/head_tile/clock.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name clk -period 909 [get_ports clk]' > $@

$(BUILD)/kriens_attn/clock.sdc:
	@mkdir -p $(@D)
	echo 'create_clock -name clk -period 909 [get_ports clk]' > $@
	echo 'create_clock -name pclk -period 10000 [get_ports pclk]' >> $@
	echo 'set_clock_groups -asynchronous -group clk -group pclk' >> $@

# SYNTHESIS
synth-%: $(BUILD)/%/synth/netlist.v
	@cat $(BUILD)/$*/synth/vt.txt

$(BUILD)/%/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS_$*),$(SYNTH_LIBS_$*) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(BUILD)/kriens_attn/synth.key: $(BUILD)/head_tile/abstract.done

# A level's RTL files into a folder, as LEVEL.v, with the time in seconds
define synthesize
mkdir -p $(2)
SYNTH_TOP=$(1) \
SYNTH_OUT=$(2) \
SYNTH_FILES="$(3)" \
SYNTH_SDC=$(SDC_$(1)) \
SYNTH_SDC_DIR=/opt/signoff \
SYNTH_LIBS="$(SYNTH_LIBS_$(1))" \
SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
SYNTH_THREADS=$(SYNTH_THREADS) \
SYNTH_EFFORT=$(SYNTH_EFFORT) \
/usr/bin/time -f '%e' -o $(4) \
$(SYNTH_COMMAND) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
endef

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.key
	$(call synthesize,$*,$(@D),$(RTL_$*),$(BUILD)/$*/synth.seconds)
	mv $(@D)/$*.v $@

# FLOW
# Each level runs the stock flow in its own work folder. Its synthesis step
# only copies the netlist, and -o keeps later calls from repeating it.
results_of = $(CURDIR)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base
logs_of    = $(CURDIR)/$(BUILD)/$(1)/orfs/logs/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(or $(2),$(CURDIR)/$(BUILD)/$(1)/orfs) \
	LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) \
	LEVEL_SDC=$(CURDIR)/$(SDC_$(1)) \
	TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) \
	NUM_CORES=$(NUM_CORES) \
	OUTLINE=$(OUTLINE) \
	DONT_USE_CELLS="$(PNR_DONT_USE)" \
	-o $(call results_of,$(1))/1_2_yosys.v \
	-o $(call results_of,$(1))/1_2_yosys.sdc

floorplan-%: $(BUILD)/%/floorplan.done ;

$(BUILD)/%/floorplan.key: $(BUILD)/%/synth/netlist.v FORCE
	$(call write_key,$< $(SDC_$*) $(FLOORPLAN_INPUTS_$*),$(PNR_DONT_USE))

$(BUILD)/kriens_attn/floorplan.key: $(BUILD)/head_tile/abstract.done

$(BUILD)/%/floorplan.done: $(BUILD)/%/floorplan.key
	rm -rf $(BUILD)/$*/orfs
	mkdir -p $(call results_of,$*)
	$(call orfs,$*) do-yosys > $(BUILD)/$*/copy_netlist.log
	/usr/bin/time -f '%e' -o $(BUILD)/$*/floorplan.seconds $(call orfs,$*) floorplan
	touch $@

place-%: $(BUILD)/%/place.done ;

$(BUILD)/%/place.key: $(BUILD)/%/synth/netlist.v FORCE
	$(call write_key,$< $(SDC_$*) $(FLOORPLAN_INPUTS_$*) $(PLACE_INPUTS_$*),$(PNR_DONT_USE))

$(BUILD)/%/place.done: $(BUILD)/%/place.key $(BUILD)/%/floorplan.done
	$(call orfs,$*) clean_place
	/usr/bin/time -f '%e' -o $(BUILD)/$*/place.seconds $(call orfs,$*) place
	@mkdir -p $(BUILD)/$*/place
	IN_ODB=$(call results_of,$*)/3_place.odb OUT_DEF=$(BUILD)/$*/place/$*.def \
	$(PNR_COMMAND) flow/common/write_def.tcl > $(BUILD)/$*/place/write_def.log 2>&1
	IN_ODB=$(call results_of,$*)/3_place.odb IN_SDC=$(SDC_$*) LIBS="$(SYNTH_LIBS_$*)" \
	WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(PNR_COMMAND) flow/common/report_place.tcl > $(BUILD)/$*/place/timing.txt 2>&1
	@grep -E '^(wns|tns)' $(BUILD)/$*/place/timing.txt
	touch $@

# The top times each tile by the tile's view of the same corner
tile_lib_of = $(if $(filter kriens_attn,$(1)),$(TILE_VIEWS)/head_tile_$(2).lib)

# SIGN-OFF CORNERS
# Reports and views load one corner in each session, as sign-off does. With
# several loaded, the fast view would get the slow clock-to-output.
corner_tag_slow    := SS
corner_tag_typical := TT
corner_tag_fast    := FF

define report_final
IN_ODB=$(call results_of,$(1))/6_final.odb IN_SPEF=$(BUILD)/$(1)/final/$(1).spef IN_SDC=$(SDC_$(1)) \
LIBS="$(call corner_libs,$(corner_tag_$(3))) $(SRAM_LIBS) $(call tile_lib_of,$(1),$(3))" CORNER=$(3) SIGNOFF_MODE=$(2) \
$(PNR_COMMAND) flow/common/report_final.tcl > $(BUILD)/$(1)/final/timing_$(2)_$(3).txt 2>&1 \
|| { tail -20 $(BUILD)/$(1)/final/timing_$(2)_$(3).txt; exit 1; }

endef

define write_views
IN_ODB=$(call results_of,$(1))/6_final.odb IN_SPEF=$(BUILD)/$(1)/final/$(1).spef IN_SDC=$(SDC_$(1)) \
LIBS="$(call corner_libs,$(corner_tag_$(2))) $(SRAM_LIBS)" CORNER=$(2) SIGNOFF_MODE=func OUT_DIR=$(BUILD)/$(1)/abstract \
VIEW_SETTINGS=$(VIEW_SETTINGS) $(PNR_COMMAND) flow/common/abstract.tcl > $(BUILD)/$(1)/abstract/$(2).log 2>&1 \
|| { tail -20 $(BUILD)/$(1)/abstract/$(2).log; exit 1; }

endef

# CLOCK TREE
cts-%: $(BUILD)/%/cts.done ;

$(BUILD)/%/cts.key: FORCE
	$(call write_key,$(CTS_INPUTS_$*),$(PNR_DONT_USE))

$(BUILD)/%/cts.done: $(BUILD)/%/cts.key $(BUILD)/%/place.done
	$(call orfs,$*) clean_cts
	/usr/bin/time -f '%e' -o $(BUILD)/$*/cts.seconds $(call orfs,$*) cts
	@mkdir -p $(BUILD)/$*/cts
	grep -E '^(corner|Design area)' $(call logs_of,$*)/4_1_cts.log | tee $(BUILD)/$*/cts/timing.txt
	touch $@

# ROUTING
# Global routing is judged on its own before detailed routing starts.
grt-%: $(BUILD)/%/grt.done ;

$(BUILD)/%/grt.key: FORCE
	$(call write_key,$(GRT_INPUTS_$*),$(PNR_DONT_USE))

$(BUILD)/%/grt.done: $(BUILD)/%/grt.key $(BUILD)/%/cts.done
	$(call orfs,$*) clean_route
	/usr/bin/time -f '%e' -o $(BUILD)/$*/grt.seconds $(call orfs,$*) grt
	@mkdir -p $(BUILD)/$*/grt
	grep -E '^(corner|Design area|\[INFO GRT-0096\])' $(call logs_of,$*)/5_1_grt.log | tee $(BUILD)/$*/grt/timing.txt
	touch $@

# CONGESTION MAP
# The top's final global route, drawn from its guides (doc/images/congestion_*.png)
.PHONY: congestion-map
congestion-map: $(BUILD)/kriens_attn/grt.done scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(BUILD)/kriens_attn/place/kriens_attn.def \
	  --guide $(call results_of,kriens_attn)/route_final.guide $(addprefix --lef ,$(SRAM_LEFS) $(TILE_LEF)) \
	  --out $(BUILD)/kriens_attn/grt/congestion.png

route-%: $(BUILD)/%/route.done ;

$(BUILD)/%/route.key: FORCE
	$(call write_key,$(ROUTE_INPUTS_$*),$(PNR_DONT_USE))

$(BUILD)/%/route.done: $(BUILD)/%/route.key $(BUILD)/%/grt.done
	rm -f $(call results_of,$*)/5_2_route.odb $(call results_of,$*)/5_3_fillcell.odb \
	  $(call results_of,$*)/5_route.odb $(call results_of,$*)/5_route.sdc
	/usr/bin/time -f '%e' -o $(BUILD)/$*/route.seconds $(call orfs,$*) route
	@mkdir -p $(BUILD)/$*/route
	grep -E '^(corner|Design area|\[INFO DRT-0199\])' $(call logs_of,$*)/5_2_route.log | tee $(BUILD)/$*/route/timing.txt
	touch $@

# FINISH
# The final report, the database and DEF, the netlist, the extracted
# parasitics and the GDS. Copies of these go to the level's final folder,
# the GDS with fixed dates so that a rebuild gives the same file.
final-%: $(BUILD)/%/final.done ;
gds-%: $(BUILD)/%/final.done ;

$(BUILD)/%/final.key: FORCE
	$(call write_key,$(FINAL_INPUTS_$*) $(SDC_$*),$(PNR_DONT_USE) slow fast func shift)

$(BUILD)/%/final.done: $(BUILD)/%/final.key $(BUILD)/%/route.done
	$(call orfs,$*) clean_finish
	/usr/bin/time -f '%e' -o $(BUILD)/$*/final.seconds $(call orfs,$*) finish
	@mkdir -p $(BUILD)/$*/final
	cp $(call results_of,$*)/6_final.def $(BUILD)/$*/final/$*.def
	cp $(call results_of,$*)/6_final.gds $(BUILD)/$*/final/$*.gds
	python3 scripts/gds_stamp.py $(BUILD)/$*/final/$*.gds
	cp $(call results_of,$*)/6_final.v $(BUILD)/$*/final/$*.v
	cp $(call results_of,$*)/6_final.spef $(BUILD)/$*/final/$*.spef
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call report_final,$*,$(mode),$(corner))))
	@grep -h '^corner' $(BUILD)/$*/final/timing_*.txt
	LEFS="$(LEFS_$*)" IN_DEF=$(BUILD)/$*/final/$*.def OUT_PNG=$(BUILD)/$*/final/layout.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/common/image.tcl > $(BUILD)/$*/final/image.log 2>&1
	touch $@

# TILE VIEWS
# One session for each corner, from constraints without driving cells, so
# that each view carries its own clock-to-output and no input is delayed
# twice. The views come from the routed tile with its extracted wires.
abstract-head_tile: $(BUILD)/head_tile/abstract.done ;

$(BUILD)/head_tile/abstract.key: FORCE
	$(call write_key,$(SDC_head_tile) flow/common/abstract.tcl $(VIEW_SETTINGS),slow typical fast func)

$(BUILD)/head_tile/abstract.done: $(BUILD)/head_tile/abstract.key $(BUILD)/head_tile/final.done
	@mkdir -p $(TILE_VIEWS)
	$(foreach corner,slow typical fast,$(call write_views,head_tile,$(corner)))
	touch $@

# PICTURES AND CHECKS
image-%: $(BUILD)/%/place/layout.png ;

$(BUILD)/%/place/layout.png: $(BUILD)/%/place.done
	LEFS="$(LEFS_$*)" IN_DEF=$(BUILD)/$*/place/$*.def OUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/common/image.tcl > $(BUILD)/$*/place/image.log 2>&1

# Pictures of the routed levels for the documents, scaled down and stripped
# of dates
DOC_IMAGE_WIDTH_head_tile   := 500
DOC_IMAGE_WIDTH_kriens_attn := 900

.PHONY: doc-images
doc-images: $(foreach level,$(LEVELS),doc/images/$(level)_routed.png doc/images/$(level)_spares.png)

doc/images/%_routed.png: $(BUILD)/%/final.done
	convert $(BUILD)/$*/final/layout.png -resize $(DOC_IMAGE_WIDTH_$*)x -colors 64 -strip $@

# The spare clusters are marked in yellow on a picture of the die.
doc/images/%_spares.png: $(BUILD)/%/final.done scripts/spare_image.tcl scripts/spare_marks.py
	LEFS="$(LEFS_$*)" IN_DEF=$(BUILD)/$*/final/$*.def OUT_PNG=$(BUILD)/$*/final/die.png WIDTH=2000 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/spare_image.tcl > $(BUILD)/$*/final/die.log 2>&1
	python3 scripts/spare_marks.py $(BUILD)/$*/final/$*.def --width 2000 > $(BUILD)/$*/final/spares.draw
	convert $(BUILD)/$*/final/die.png -fill none -stroke yellow -strokewidth 6 -draw "$$(cat $(BUILD)/$*/final/spares.draw)" \
	  -resize $(DOC_IMAGE_WIDTH_$*)x -colors 64 -strip $@

CONFIG_head_tile   := flow/head_tile/config.mk
CONFIG_kriens_attn := flow/kriens_attn/config.mk flow/kriens_attn/outline_$(OUTLINE).mk

check-%: $(BUILD)/%/place.done
	LEFS="$(LEFS_$*)" IN_DEF=$(BUILD)/$*/place/$*.def LEVEL=$* CONFIG="$(CONFIG_$*)" \
	openroad -exit -no_init scripts/check_floorplan.tcl

# BUMP PADS
# The top's feed points for sign-off's drop analysis, printed from the placed
# top's M9 straps for the outline in use
.PHONY: feed-points
feed-points: $(BUILD)/kriens_attn/place.done
	{ echo "# Printed by scripts/feed_points.py from the placed top (make feed-points OUTLINE=$(OUTLINE))."; \
	  echo "# Each rail's bumps stand 50 um apart, 25 um from the other rail's, as 16 um pads that touch"; \
	  echo "# each of the rail's M9 straps under them over the pad's length."; \
	  echo "[power]"; \
	  python3 scripts/feed_points.py $(BUILD)/kriens_attn/place/kriens_attn.def; } > signoff/kriens_attn_power_$(OUTLINE).toml.new
	mv signoff/kriens_attn_power_$(OUTLINE).toml.new signoff/kriens_attn_power_$(OUTLINE).toml

clean-%:
	rm -rf $(BUILD)/$*

# LANDING CHECKS
.PHONY: ci
ci:
	scripts/ci.sh

include tools/equivalence.mk
include scripts/checks.mk
include tools/four_state.mk
include scripts/handoff.mk
include scripts/eco.mk

include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
NUM_CORES    ?= 8
BUILD        := build
LEVELS       := head_tile kriens_attn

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
                                flow/common/tapcell.tcl flow/common/scan_swap.tcl
FLOORPLAN_INPUTS_kriens_attn := flow/kriens_attn/config.mk flow/kriens_attn/macros.tcl flow/kriens_attn/pdn.tcl \
                                flow/common/tapcell.tcl flow/common/scan_swap.tcl \
                                $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

PLACE_INPUTS_head_tile   := flow/head_tile/pins.tcl
PLACE_INPUTS_kriens_attn := flow/kriens_attn/pins.tcl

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

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.key
	@mkdir -p $(@D)
	SYNTH_TOP=$* \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(RTL_$*)" \
	SYNTH_SDC=$(SDC_$*) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_LIBS_$*)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	/usr/bin/time -f '%e' -o $(BUILD)/$*/synth.seconds \
	$(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	mv $(@D)/$*.v $@

# FLOW
# Each level runs the stock flow in its own work folder. Its synthesis step
# only copies the netlist, and -o keeps later calls from repeating it.
results_of = $(CURDIR)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
	LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) \
	LEVEL_SDC=$(CURDIR)/$(SDC_$(1)) \
	TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) \
	NUM_CORES=$(NUM_CORES) \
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

# TILE VIEWS
# One session for each corner, from constraints without driving cells, so
# that each view carries its own clock-to-output and no input is delayed
# twice.
abstract-head_tile: $(BUILD)/head_tile/abstract.done ;

$(BUILD)/head_tile/abstract.key: $(BUILD)/head_tile/synth/netlist.v FORCE
	$(call write_key,$< $(SDC_head_tile) $(FLOORPLAN_INPUTS_head_tile) $(PLACE_INPUTS_head_tile) flow/common/abstract.tcl,$(PNR_DONT_USE) slow typical fast)

$(BUILD)/head_tile/abstract.done: $(BUILD)/head_tile/abstract.key $(BUILD)/head_tile/place.done
	@mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell $(SDC_head_tile) > $(TILE_VIEWS)/views.sdc
	IN_ODB=$(call results_of,head_tile)/3_place.odb IN_SDC=$(TILE_VIEWS)/views.sdc \
	LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" CORNER=slow OUT_DIR=$(TILE_VIEWS) WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(PNR_COMMAND) flow/common/abstract.tcl > $(TILE_VIEWS)/slow.log 2>&1
	IN_ODB=$(call results_of,head_tile)/3_place.odb IN_SDC=$(TILE_VIEWS)/views.sdc \
	LIBS="$(TYPICAL_LIBS) $(SRAM_LIBS)" CORNER=typical OUT_DIR=$(TILE_VIEWS) WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(PNR_COMMAND) flow/common/abstract.tcl > $(TILE_VIEWS)/typical.log 2>&1
	IN_ODB=$(call results_of,head_tile)/3_place.odb IN_SDC=$(TILE_VIEWS)/views.sdc \
	LIBS="$(FAST_LIBS) $(SRAM_LIBS)" CORNER=fast OUT_DIR=$(TILE_VIEWS) WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	$(PNR_COMMAND) flow/common/abstract.tcl > $(TILE_VIEWS)/fast.log 2>&1
	touch $@

# PICTURES AND CHECKS
image-%: $(BUILD)/%/place/layout.png ;

$(BUILD)/%/place/layout.png: $(BUILD)/%/place.done
	LEFS="$(LEFS_$*)" IN_DEF=$(BUILD)/$*/place/$*.def OUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/common/image.tcl > $(BUILD)/$*/place/image.log 2>&1

check-%: $(BUILD)/%/place.done
	LEFS="$(LEFS_$*)" IN_DEF=$(BUILD)/$*/place/$*.def LEVEL=$* CONFIG=flow/$*/config.mk \
	openroad -exit -no_init scripts/check_floorplan.tcl

clean-%:
	rm -rf $(BUILD)/$*

# LANDING CHECKS
.PHONY: ci
ci:
	scripts/ci.sh

include tools/eqcheck.mk

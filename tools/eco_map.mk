# METAL-ONLY CHANGE: PATCH ONTO SPARE TYPES
# gatesyn reads the Liberty of the spare types alone (ECO_LIB, written by
# scripts/spare_lib.py). Outputs that carry the same net as another output or
# an input are written as assign, since a port buffer would take a spare of
# its own.
ECO_LIB ?= $(BUILD)/eco/spares_SS.lib

.PHONY: eco-map

eco-map: $(ECO_DIR)/patch_mapped.v

$(ECO_DIR)/patch_mapped.v: $(ECO_DIR)/patch.v $(ECO_LIB)
	$(GATESYN) -e 'read_liberty $(ECO_LIB)' \
	  'read_rtl -top eco_patch $(ECO_DIR)/patch.v' \
	  'set_port_buffer -none' \
	  'set_layout_estimate -no_port_buffers' \
	  'set_design_rules -same_polarity' \
	  'synthesize' \
	  'report_cell_usage' \
	  'write_netlist $@' > $(ECO_DIR)/map.log 2>&1 || { tail -20 $(ECO_DIR)/map.log; exit 1; }
	@echo "eco-$(ECO_TOP): patch mapped onto $$(grep -c '_ASAP7_75t_L ' $@) spare cells"

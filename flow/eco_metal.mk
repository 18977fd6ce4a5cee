# ============================================================================
# eco_metal.mk : metal-only ECO revision on the base's spares
# ============================================================================

ECO_METAL_DIR      := $(BUILD)/eco_metal
ECO_METAL_PATCH    := $(ECO_METAL_DIR)/patch/patch.tcl
ECO_METAL_BOUND    := $(ECO_METAL_DIR)/patch/bound.tcl
ECO_METAL_ROUTE_DB := $(ECO_METAL_DIR)/route/$(DESIGN).odb
ECO_METAL_FINAL_DB := $(ECO_METAL_DIR)/final/$(DESIGN).odb
ECO_METAL_GDS      := $(ECO_METAL_DIR)/final/$(DESIGN).gds

.PHONY: eco-metal eco-metal-patch eco-metal-route eco-metal-final clean-eco-metal

# The patch's cones cut against the base's final database, mapped to the spare types, and each gate bound
# to a spare of the base.
eco-metal-patch: eco-synth eco-base
	@$(STAGE) $(ECO_METAL_DIR)/patch "$(ECO_CONNECTIVITY) $(ECO_SYNTH_JSON) flow/eco_patch.py flow/eco_bind.py $(SLOW_LIBS)" \
	  "types=$(SPARE_TYPES) remap=$(SPARE_REMAP_SCRIPT)" -- \
	  sh -c 'python3 flow/eco_patch.py --base $(ECO_CONNECTIVITY) --new $(ECO_SYNTH_JSON) --liberty $(SLOW_LIBS) \
	      --scan-master sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-master sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	      --remap $(SLOW_STDCELL_LIB) --remap-script "$(SPARE_REMAP_SCRIPT)" --allow-only $(SPARE_TYPES) \
	      --patch $(ECO_METAL_PATCH) --report $(ECO_METAL_DIR)/patch/report.txt && \
	    python3 flow/eco_bind.py --patch $(ECO_METAL_PATCH) --connectivity $(ECO_CONNECTIVITY) \
	      --out $(ECO_METAL_BOUND) --report $(ECO_METAL_DIR)/patch/binding.txt'
	@head -n 20 $(ECO_METAL_DIR)/patch/binding.txt

eco-metal-route: eco-metal-patch
	@$(STAGE) $(ECO_METAL_DIR)/route "$(ECO_BASE_DB) $(ECO_METAL_BOUND) flow/eco_metal.tcl $(FILL_FILES) $(STAGE_LIBS)" \
	  "threads=$(THREADS)" -- \
	  env ECO_BASE_DB=$(ECO_BASE_DB) ECO_BOUND=$(ECO_METAL_BOUND) $(OR) flow/eco_metal.tcl

eco-metal-final: eco-metal-route
	@$(STAGE) $(ECO_METAL_DIR)/final "$(ECO_METAL_ROUTE_DB) $(ECO_BASE_DB) flow/eco_final.tcl flow/stream.py $(FILL_FILES) $(STAGE_LIBS) \
	  $(RCX_RULES) $(KIT_GDS) $(LAYER_MAP)" "threads=$(THREADS)" -- \
	  sh -c 'env ECO_DIR=$(ECO_METAL_DIR) ECO_KEEP_FILL=1 ECO_BASE_DB=$(ECO_BASE_DB) $(OR) flow/eco_final.tcl && \
	    klayout -zz -r flow/stream.py -rd def_file=$(ECO_METAL_DIR)/final/$(DESIGN).def -rd top_cell=$(DESIGN) \
	    -rd layer_map=$(LAYER_MAP) -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd out_file=$(ECO_METAL_GDS)'
	@cat $(ECO_METAL_DIR)/final/record.txt

eco-metal: eco-metal-final

clean-eco-metal:
	rm -rf $(ECO_METAL_DIR)

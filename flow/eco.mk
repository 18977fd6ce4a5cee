# ============================================================================
# eco.mk : ECO revision on the routed base database
# ============================================================================

ECO_DIR         := $(BUILD)/eco
ECO_BASE_DB     ?= $(FINAL_DB)
ECO_BASE_CHAINS ?= $(BUILD)/scan/chains.txt
ECO_DESIGN_JSON ?= $(ECO_COPY_JSON)
ECO_CELL_LIMIT  ?= 250
ECO_SYNTH_V     := $(ECO_DIR)/synth/$(DESIGN).v
ECO_SYNTH_JSON  := $(ECO_DIR)/synth/$(DESIGN).json
ECO_CONNECTIVITY:= $(ECO_DIR)/base/connectivity.txt
ECO_PATCH       := $(ECO_DIR)/patch/patch.tcl
ECO_ROUTE_DB    := $(ECO_DIR)/route/$(DESIGN).odb
# The checks below judge the revision in ECO_OUT, built by the target ECO_FROM: the placement ECO by default,
# the metal-only one with ECO_OUT=$(BUILD)/eco_metal ECO_FROM=eco-metal-final (see scripts/signoff.sh).
ECO_OUT         ?= $(ECO_DIR)
ECO_FROM        ?= eco-final
ECO_CHAINS      ?= $(ECO_OUT)/route/chains.txt
ECO_FINAL_DB    := $(ECO_OUT)/final/$(DESIGN).odb
ECO_FINAL_GDS   := $(ECO_OUT)/final/$(DESIGN).gds
ECO_FINAL_V     := $(ECO_OUT)/final/$(DESIGN).v
ECO_FINAL_SDF   := $(ECO_OUT)/final/$(DESIGN).sdf
SLOW_LIBS       := $(filter %slow_1p08V_125C.lib,$(KIT_LIBS))
SLOW_STDCELL_LIB:= $(filter %sg13g2_stdcell_slow_1p08V_125C.lib,$(KIT_LIBS))
# The copied logic is mapped again for delay by &nf, whose relaxation of 15% over the best delay recovers
# area, and ABC's buffering keeps every fanout at 8 or less. An area-only mapping turned the luma tile's adder
# into a ripple chain (run 11, trial B), and &nf takes no delay target (-D made no difference here).
ECO_REMAP_SCRIPT:= +strash;&get,-n;&dch,-f;&nf,-R,15;&put;topo;stime,-c;buffer,-c,-N,8
ECO_DONT_USE    := sg13g2_sighold 'sg13g2_dlygate*' 'sg13g2_lgcp*' 'sg13g2_slgcp*'

# The metal-only ECO maps its cones with the same script as the spare plan. On run 22's base, whose tile groups
# hold four buf_8 each, the mapping balanced for depth (&sopb first) needed 448 gates where the plan and the freed
# gates had room for fewer near the tiles, put 59 of them on the sparse grid and routed to -1.764 ns, against
# -0.721 ns with this mapping (268 gates, 2 on the grid) (runs/run22_release_1_2.rst).
SPARE_REMAP_SCRIPT:= $(ECO_REMAP_SCRIPT)

# The spare types: the restricted synthesis of the patch may use these alone (specification, spare cells).
SPARE_TYPES     := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                   sg13g2_mux2_1 sg13g2_buf_2
SPARE_MIX_DIR   := $(BUILD)/spare_mix

# RTL files of the patched copy, read from its design.json (paths from the project's root) when the recipe
# runs, since eco-rtl writes it first.
ECO_RTL_FILES = $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))

.PHONY: spare-mix eco eco-synth eco-base eco-patch eco-route eco-final eco-check eco-check-selftest eco-scan-sim \
        eco-scan-sim-selftest eco-clock-check eco-clock-check-selftest eco-layout-check eco-layout-check-selftest \
        eco-views-compare eco-views-compare-selftest eco-checks clean-eco

# ---- stages -----------------------------------------------------------------------------------------------
eco-synth: eco-rtl
	@files="$(ECO_RTL_FILES)"; test -n "$$files" || { echo "no RTL in $(ECO_DESIGN_JSON)"; exit 1; }; \
	$(STAGE) $(ECO_DIR)/synth "$$files flow/synth.tcl $(FLOW_CONFIG) $(KIT_LIBS)" "threads=$(THREADS)" -- \
	  sh -c "env OUT_DIR=$(ECO_DIR)/synth RTL_FILES='$$files' RTL_INC= yosys -c flow/synth.tcl && \
	    yosys -q -p 'read_liberty -lib $(SLOW_LIBS); read_verilog $(ECO_SYNTH_V); write_json $(ECO_SYNTH_JSON)'"
	@cat $(ECO_DIR)/synth/synth_cells.txt

# The patch's cones on the base's synthesized netlist, mapped to the spare types alone and counted by tile into
# flow/spare_plan.tcl. Fails while the committed plan differs from the fresh one.
spare-mix: eco-synth floorplan
	@$(STAGE) $(SPARE_MIX_DIR) "$(FP_DB) $(ECO_SYNTH_JSON) flow/eco_base.tcl flow/eco_patch.py flow/spare_mix.py $(SLOW_LIBS)" \
	  "types=$(SPARE_TYPES) remap=$(ECO_REMAP_SCRIPT)" -- \
	  sh -c 'env ECO_BASE_DB=$(FP_DB) ECO_BASE_OUT=$(SPARE_MIX_DIR) $(OR) flow/eco_base.tcl && \
	    python3 flow/eco_patch.py --base $(SPARE_MIX_DIR)/connectivity.txt --new $(ECO_SYNTH_JSON) --liberty $(SLOW_LIBS) \
	      --scan-master sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-master sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	      --remap $(SLOW_STDCELL_LIB) --remap-script "$(ECO_REMAP_SCRIPT)" --allow-only $(SPARE_TYPES) \
	      --patch $(SPARE_MIX_DIR)/patch.tcl --report $(SPARE_MIX_DIR)/report.txt && \
	    python3 flow/spare_mix.py --patch $(SPARE_MIX_DIR)/patch.tcl --connectivity $(SPARE_MIX_DIR)/connectivity.txt \
	      --out $(SPARE_MIX_DIR)/spare_plan.tcl'
	@grep -A4 '^spare_mix:' $(SPARE_MIX_DIR)/log
	@diff flow/spare_plan.tcl $(SPARE_MIX_DIR)/spare_plan.tcl || \
	  { echo "flow/spare_plan.tcl differs from $(SPARE_MIX_DIR)/spare_plan.tcl"; exit 1; }

eco-base:
	@$(STAGE) $(ECO_DIR)/base "$(ECO_BASE_DB) flow/eco_base.tcl $(LIB_TCL)" "" -- \
	  env ECO_BASE_DB=$(ECO_BASE_DB) $(OR) flow/eco_base.tcl

eco-patch: eco-synth eco-base
	@$(STAGE) $(ECO_DIR)/patch "$(ECO_CONNECTIVITY) $(ECO_SYNTH_JSON) flow/eco_patch.py $(SLOW_LIBS)" "remap=$(ECO_REMAP_SCRIPT)" -- \
	  python3 flow/eco_patch.py --base $(ECO_CONNECTIVITY) --new $(ECO_SYNTH_JSON) --liberty $(SLOW_LIBS) \
	    --scan-master sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-master sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	    --remap $(SLOW_STDCELL_LIB) --remap-script '$(ECO_REMAP_SCRIPT)' --dont-use $(ECO_DONT_USE) \
	    --patch $(ECO_PATCH) --report $(ECO_DIR)/patch/report.txt
	@cat $(ECO_DIR)/patch/report.txt | head -n 8

eco-route: eco-patch
	@$(STAGE) $(ECO_DIR)/route "$(ECO_BASE_DB) $(ECO_PATCH) $(ECO_BASE_CHAINS) flow/eco.tcl $(FILL_FILES) $(STAGE_LIBS)" \
	  "threads=$(THREADS) limit=$(ECO_CELL_LIMIT)" -- \
	  env ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$(ECO_PATCH) ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) \
	    ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) $(OR) flow/eco.tcl

eco-final: eco-route
	@$(STAGE) $(ECO_DIR)/final "$(ECO_ROUTE_DB) $(ECO_BASE_DB) flow/eco_final.tcl flow/stream.py $(FILL_FILES) $(STAGE_LIBS) $(RCX_RULES) $(KIT_GDS) \
	  $(LAYER_MAP)" "threads=$(THREADS)" -- \
	  sh -c 'env ECO_BASE_DB=$(ECO_BASE_DB) $(OR) flow/eco_final.tcl && klayout -zz -r flow/stream.py \
	    -rd def_file=$(ECO_DIR)/final/$(DESIGN).def -rd top_cell=$(DESIGN) -rd layer_map=$(LAYER_MAP) \
	    -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd out_file=$(ECO_DIR)/final/$(DESIGN).gds'
	@cat $(ECO_DIR)/final/record.txt

eco: eco-final

# ---- checks outside the sign-off command ----------------------------------------------------------------------
# Cells added, removed and moved, the clock tree, the supply wires and the latency against the base.
eco-check: $(ECO_FROM)
	@mkdir -p $(ECO_OUT)/check
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_FINAL_DB) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
	  ECO_REPORT=$(ECO_OUT)/check/report.txt $(OR) scripts/check_eco.tcl > $(ECO_OUT)/check/log 2>&1 \
	  || { grep '^\[sarez\]' $(ECO_OUT)/check/log; tail -n 5 $(ECO_OUT)/check/log; exit 1; }
	@grep '^\[sarez\]' $(ECO_OUT)/check/log

# Each part of the check must fail on an ECO database spoilt in that part alone.
eco-check-selftest: $(ECO_FROM)
	@mkdir -p $(ECO_OUT)/check_selftest
	@for item in "cells:cells added plus moved" "clock:clock cells as in the base" "supply:supply wires" "fill:fill changed only" "latency:latency"; do \
	  part=$${item%%:*}; failure=$${item#*:}; log=$(ECO_OUT)/check_selftest/$$part.log; \
	  if CHECK_ECO_DAMAGE=$$part ECO_BASE_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_FINAL_DB) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
	       $(OR) scripts/check_eco.tcl > $$log 2>&1; then \
	    echo "ECO check passed a database spoilt in $$part"; exit 1; \
	  elif grep -q "FAIL: $$failure" $$log; then \
	    echo "ECO check fails on spoilt $$part: good ($$(grep -m1 "FAIL: $$failure" $$log | sed 's/.*FAIL: //'))"; \
	  else tail -n 20 $$log; echo "ECO check could not run on spoilt $$part"; exit 1; fi; \
	done

eco-scan-sim: $(ECO_FROM)
	scripts/scan_shift.sh $(ECO_FINAL_V) $(ECO_FINAL_SDF) $(ECO_CHAINS) $(ECO_OUT)/scan_sim

eco-scan-sim-selftest: $(ECO_FROM)
	scripts/scan_shift.sh --selftest $(ECO_FINAL_V) $(ECO_FINAL_SDF) $(ECO_CHAINS) $(ECO_OUT)/scan_sim_selftest

# ---- the base revision's own checks on the ECO revision ------------------------------------------------------
# The ECO routes the upper tree's wide-wire nets afresh, so the tree is measured again, each corner alone.
eco-clock-check: $(ECO_FROM)
	@$(STAGE) $(ECO_OUT)/clock_check "$(ECO_FINAL_DB) scripts/check_clock_tree.tcl $(STAGE_LIBS) $(RCX_RULES)" "" -- \
	  sh -c 'failed=0; for corner in slow typ fast; do BUILD=$(ECO_OUT) CHECK_DB=$(ECO_FINAL_DB) CHECK_CORNER=$$corner \
	    $(OR) scripts/check_clock_tree.tcl || failed=1; done; exit $$failed'

eco-clock-check-selftest: $(ECO_FROM)
	@mkdir -p $(ECO_OUT)/clock_check_selftest
	@log=$(ECO_OUT)/clock_check_selftest/log; \
	if BUILD=$(ECO_OUT)/clock_check_selftest CHECK_DB=$(ECO_FINAL_DB) CHECK_CORNER=slow CHECK_DAMAGE=1 \
	    $(OR) scripts/check_clock_tree.tcl > $$log 2>&1; then \
	  echo "clock check passed a damaged ECO tree"; exit 1; \
	elif grep -q 'FAIL: slow: .* clock .* read-data registers' $$log; then \
	  grep 'FAIL:' $$log; echo "clock check fails on a damaged ECO tree: good"; \
	else tail -n 20 $$log; echo "clock check could not run on the ECO database"; exit 1; fi

# The floorplan items read the base's floorplan database, which the ECO revision shares.
eco-layout-check: $(ECO_FROM)
	@$(STAGE) $(ECO_OUT)/layout_check "$(FP_DB) $(ECO_FINAL_DB) scripts/check_floorplan.tcl $(LIB_TCL) $(SDC_FUNC) $(KIT_LIBS)" "" -- \
	  env FLOORPLAN_DB=$(FP_DB) PLACE_DB=$(ECO_FINAL_DB) $(OR) scripts/check_floorplan.tcl

# Copies of the ECO database, with the last grading channel overfilled, pix_clk lifted off the south edge,
# a ring node register moved out of the ring region or a read-data register moved from its macro, must each
# fail in that item.
eco-layout-check-selftest: $(ECO_FROM)
	@mkdir -p $(ECO_OUT)/layout_check_selftest
	@for item in "density:channel density" "pin:ports on edge S" "ring:ring region" "anchor:read-data registers within"; do \
	  damage=$${item%%:*}; failure=$${item#*:}; log=$(ECO_OUT)/layout_check_selftest/$$damage.log; \
	  db=$(ECO_OUT)/layout_check_selftest/$$damage.odb; \
	  DAMAGE=$$damage DAMAGE_SOURCE_DB=$(ECO_FINAL_DB) DAMAGE_DB=$$db $(OR) scripts/layout_damage.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "the ECO database could not be spoilt in $$damage"; exit 1; }; \
	  if FLOORPLAN_DB=$(FP_DB) PLACE_DB=$$db $(OR) scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "layout check passed an ECO database spoilt in $$damage"; exit 1; \
	  elif grep -q "FAIL: .*$$failure" $$log; then \
	    echo "layout check fails on spoilt $$damage: good ($$(grep -m1 "FAIL: .*$$failure" $$log | sed 's/.*FAIL: //'))"; \
	    rm -f $$db; \
	  else tail -n 20 $$log; echo "layout check could not run on spoilt $$damage"; exit 1; fi; \
	done

# Port timing and pins of the ECO views against the base's. Both folders come from make views, which this
# target does not run, so a missing view fails it.
ECO_VIEWS_DIR  ?= $(BUILD)/views/eco
BASE_VIEWS_DIR := $(BUILD)/views/base

eco-views-compare:
	python3 scripts/compare_views.py $(BASE_VIEWS_DIR) $(ECO_VIEWS_DIR)

eco-views-compare-selftest:
	python3 scripts/compare_views.py --selftest $(BASE_VIEWS_DIR) $(ECO_VIEWS_DIR) $(ECO_OUT)/views_damaged

eco-checks: eco-check eco-check-selftest eco-scan-sim eco-scan-sim-selftest eco-clock-check eco-clock-check-selftest \
            eco-layout-check eco-layout-check-selftest

clean-eco:
	rm -rf $(ECO_DIR)/synth $(ECO_DIR)/base $(ECO_DIR)/patch $(ECO_DIR)/route $(ECO_DIR)/final $(ECO_DIR)/check \
	       $(ECO_DIR)/check_selftest $(ECO_DIR)/scan_sim $(ECO_DIR)/scan_sim_selftest $(ECO_DIR)/clock_check \
	       $(ECO_DIR)/clock_check_selftest $(ECO_DIR)/layout_check $(ECO_DIR)/layout_check_selftest $(ECO_DIR)/views_damaged

# ============================================================================
# backend.mk : scan, clock tree, routing, GDS and hand-off views
# ============================================================================

RESET_TREE_DB  := $(BUILD)/reset_tree/$(DESIGN).odb
SPARES_DB      := $(BUILD)/spares/$(DESIGN).odb
SCAN_DB        := $(BUILD)/scan/$(DESIGN).odb
CTS_DB         := $(BUILD)/cts/$(DESIGN).odb
CTS_REPAIR_DB  := $(BUILD)/cts_repair/$(DESIGN).odb
GRT_DB         := $(BUILD)/grt/$(DESIGN).odb
ROUTE_DB       := $(BUILD)/route/$(DESIGN).odb
BALANCE_DB     := $(BUILD)/clock_balance/$(DESIGN).odb
REPAIR_DB      := $(BUILD)/route_repair/$(DESIGN).odb
ECO_DB         := $(BUILD)/route_eco/$(DESIGN).odb
FINAL_DB       := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS      := $(BUILD)/final/$(DESIGN).gds
FINAL_V        := $(BUILD)/final/$(DESIGN).v
FINAL_SDF      := $(BUILD)/final/$(DESIGN).sdf
STAGE_LIBS     := $(LIB_TCL) $(SDC_FUNC) $(KIT_LIBS) flow/layer_rc.tcl
KIT_GDS        := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM)/gds/$(MACRO).gds
LAYER_MAP      := $(PLATFORM)/sg13g2.map
RCX_RULES      := $(PLATFORM)/IHP_rcx_patterns.rules
FILL_FILES     := flow/fill.tcl flow/metal_fill.json

.PHONY: spares scan cts cts-repair grt route clock-balance route-repair route-eco final gds backend backend-summary clock-check \
        clock-check-selftest scan-sim scan-sim-selftest layout-check gds-check gds-check-selftest backend-checks signoff \
        views spare-inventory pin-table views-check views-check-selftest abstract-trial \
        abstract-trial-selftest provision-check provision-check-selftest fill-bounds fill-bounds-selftest fill-capacitance clean-backend

# ---- stages ---------------------------------------------------------------------------------------
# Spare cell groups beside the grading tiles' sum stages and on a sparse grid, on free sites.
spares: reset-tree
	@$(STAGE) $(BUILD)/spares "$(RESET_TREE_DB) flow/spares.tcl flow/spare_plan.tcl $(STAGE_LIBS)" "threads=$(THREADS)" -- \
	  $(OR) flow/spares.tcl
	@tail -n 12 $(BUILD)/spares/groups.txt

scan: spares
	@$(STAGE) $(BUILD)/scan "$(SPARES_DB) flow/scan.tcl $(STAGE_LIBS)" "threads=$(THREADS)" -- \
	  $(OR) flow/scan.tcl

# The pixel reset's designed buffer tree in place of the placement repair's buffering.
.PHONY: reset-tree
reset-tree: place
	@$(STAGE) $(BUILD)/reset_tree "$(PLACE_DB) flow/reset_tree.tcl $(STAGE_LIBS)" "threads=$(THREADS)" -- \
	  $(OR) flow/reset_tree.tcl
	@cat $(BUILD)/reset_tree/reset_tree.txt

cts: scan
	@$(STAGE) $(BUILD)/cts "$(SCAN_DB) flow/cts.tcl flow/cts_gates.tcl flow/clock_plan.tcl $(STAGE_LIBS)" "threads=$(THREADS)" -- \
	  sh -c '$(OR) flow/cts.tcl && $(OR) flow/cts_gates.tcl'

cts-repair: cts
	@$(STAGE) $(BUILD)/cts_repair "$(CTS_DB) flow/cts_repair.tcl $(STAGE_LIBS)" "threads=$(THREADS)" -- \
	  $(OR) flow/cts_repair.tcl

grt: cts-repair
	@$(STAGE) $(BUILD)/grt "$(CTS_REPAIR_DB) flow/grt.tcl flow/clock_plan.tcl $(STAGE_LIBS)" "threads=$(THREADS)" -- \
	  $(OR) flow/grt.tcl

route: grt
	@$(STAGE) $(BUILD)/route "$(GRT_DB) flow/route.tcl $(FILL_FILES) $(STAGE_LIBS) $(RCX_RULES)" "threads=$(THREADS)" -- \
	  $(OR) flow/route.tcl

# The clock tree balanced once more on extracted wires, and the touched nets routed again.
clock-balance: route
	@$(STAGE) $(BUILD)/clock_balance "$(ROUTE_DB) flow/clock_balance.tcl flow/clock_plan.tcl flow/extract.tcl $(FILL_FILES) $(STAGE_LIBS) $(RCX_RULES)" \
	  "threads=$(THREADS)" -- \
	  sh -c 'EXTRACT_STAGE=route EXTRACT_DIR=$(BUILD)/clock_balance $(OR) flow/extract.tcl && $(OR) flow/clock_balance.tcl'

# Two rounds of repair on extracted wires; the second starts from the first's database.
REPAIR_ROUNDS ?= 2
route-repair: clock-balance
	@$(STAGE) $(BUILD)/route_repair "$(BALANCE_DB) flow/route_repair.tcl flow/clock_hold.tcl flow/extract.tcl $(FILL_FILES) $(STAGE_LIBS) $(RCX_RULES)" \
	  "threads=$(THREADS) rounds=$(REPAIR_ROUNDS)" -- \
	  sh -c 'input=clock_balance; for round in $$(seq $(REPAIR_ROUNDS)); do \
	    EXTRACT_STAGE=$$input EXTRACT_DIR=$(BUILD)/route_repair $(OR) flow/extract.tcl && \
	    REPAIR_INPUT=$$input $(OR) flow/route_repair.tcl || exit 1; input=route_repair; done'

# Hold in scan shift (first round), then nets over a slew, load or fanout limit get a stronger driver.
ECO_ROUNDS ?= 3
route-eco: route-repair
	@$(STAGE) $(BUILD)/route_eco "$(REPAIR_DB) flow/route_shift.tcl flow/route_eco.tcl flow/spef_opens.py flow/clock_hold.tcl flow/route_parasitics.tcl flow/extract.tcl $(FILL_FILES) $(STAGE_LIBS) $(SDC_SHIFT) $(RCX_RULES)" \
	  "threads=$(THREADS) rounds=$(ECO_ROUNDS)" -- \
	  sh -c 'input=route_repair; for round in $$(seq $(ECO_ROUNDS)); do \
	    EXTRACT_STAGE=$$input EXTRACT_DIR=$(BUILD)/route_eco $(OR) flow/extract.tcl || exit 1; \
	    if [ $$round -eq 1 ]; then ECO_INPUT=$$input $(OR) flow/route_shift.tcl || exit 1; \
	      source=$(BUILD)/route_eco/shift_input.odb; else source=$(BUILD)/route_eco/$(DESIGN).odb; fi; \
	    ECO_SOURCE=$$source $(OR) flow/route_eco.tcl || exit 1; input=route_eco; done'

# The final database, netlist and DEF, then the GDS streamed from the DEF by KLayout.
final: route-eco
	@$(STAGE) $(BUILD)/final "$(ECO_DB) flow/final.tcl flow/stream.py $(FILL_FILES) $(STAGE_LIBS) $(KIT_GDS) $(LAYER_MAP)" "threads=$(THREADS)" -- \
	  sh -c '$(OR) flow/final.tcl && klayout -zz -r flow/stream.py \
	    -rd def_file=$(BUILD)/final/$(DESIGN).def -rd top_cell=$(DESIGN) -rd layer_map=$(LAYER_MAP) \
	    -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd out_file=$(FINAL_GDS)'
	@$(MAKE) --no-print-directory backend-summary

gds: final

backend: final

backend-summary:
	@{ printf "%-12s %8s %10s %8s %9s %8s %7s %9s %6s\n" stage wns_ns tns_ns hold_ns overflow drc cells area_um2 util; \
	   cat $(foreach s,reset_tree spares scan cts cts_repair grt route clock_balance route_repair route_eco final,$(wildcard $(BUILD)/$(s)/record.txt)); } \
	  | tee $(BUILD)/backend_summary.txt

# ---- checks outside the sign-off command ---------------------------------------------------------------
# Insertion delay, skew and the macro-before-register rule on the routed layout, each corner alone.
clock-check: final
	@$(STAGE) $(BUILD)/clock_check "$(FINAL_DB) scripts/check_clock_tree.tcl $(STAGE_LIBS) $(RCX_RULES)" "" -- \
	  sh -c 'failed=0; for corner in slow typ fast; do CHECK_CORNER=$$corner $(OR) scripts/check_clock_tree.tcl || failed=1; done; exit $$failed'

# Setup at the slow corner and hold at the fast one, each mode, with the metal fill taken out.
FILL_BOUNDS_DB ?= $(FINAL_DB)
FILL_BOUNDS_DIR ?= $(BUILD)/fill_bounds
fill-bounds: final
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  CHECK_DB=$(FILL_BOUNDS_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(FILL_BOUNDS_DIR)/$$mode/$$corner \
	    $(OR) scripts/check_fill_bounds.tcl > $(FILL_BOUNDS_DIR).$$mode.$$corner.log 2>&1 || failed=1; \
	  grep -E '^\[sarez\] (ok|FAIL)' $(FILL_BOUNDS_DIR).$$mode.$$corner.log || tail -n 5 $(FILL_BOUNDS_DIR).$$mode.$$corner.log; \
	done; done; exit $$failed

# Capacitance that the fill adds, by layer and net class (a report, not a check).
fill-capacitance: final
	@mkdir -p $(FILL_BOUNDS_DIR)/capacitance
	@for keep in none Metal2 Metal3 Metal4 Metal5 all; do \
	  CHECK_DB=$(FILL_BOUNDS_DB) FILL_KEEP=$$keep CHECK_OUT=$(FILL_BOUNDS_DIR)/capacitance/$$keep.spef \
	    $(OR) scripts/fill_capacitance.tcl > $(FILL_BOUNDS_DIR)/capacitance/$$keep.log 2>&1 || \
	    { tail -n 5 $(FILL_BOUNDS_DIR)/capacitance/$$keep.log; exit 1; }; \
	done
	@cd $(FILL_BOUNDS_DIR)/capacitance && python3 $(CURDIR)/scripts/fill_capacitance.py --none none.spef \
	  --clocks none.spef.clocks Metal2=Metal2.spef Metal3=Metal3.spef Metal4=Metal4.spef Metal5=Metal5.spef \
	  all=all.spef | tee ../capacitance.txt

# The same check with 1 ns more uncertainty must fail.
fill-bounds-selftest: final
	@mkdir -p $(FILL_BOUNDS_DIR)_selftest
	@if CHECK_DB=$(FILL_BOUNDS_DB) CHECK_MODE=func CHECK_CORNER=fast CHECK_DAMAGE=1 CHECK_OUT=$(FILL_BOUNDS_DIR)_selftest \
	    $(OR) scripts/check_fill_bounds.tcl > $(FILL_BOUNDS_DIR)_selftest/log 2>&1; then \
	  echo "fill bounds check passed with 1 ns more uncertainty"; exit 1; \
	elif grep -q 'FAIL: hold func at fast' $(FILL_BOUNDS_DIR)_selftest/log; then \
	  grep 'FAIL:' $(FILL_BOUNDS_DIR)_selftest/log; echo "fill bounds check fails with more uncertainty: good"; \
	else tail -n 20 $(FILL_BOUNDS_DIR)_selftest/log; echo "fill bounds check could not run"; exit 1; fi

# The same check with one SRAM clocked through four delay cells must fail.
clock-check-selftest: final
	@mkdir -p $(BUILD)/clock_check_selftest
	@if BUILD=$(BUILD)/clock_check_selftest CHECK_DB=$(FINAL_DB) CHECK_CORNER=slow CHECK_DAMAGE=1 \
	    $(OR) scripts/check_clock_tree.tcl > $(BUILD)/clock_check_selftest/log 2>&1; then \
	  echo "clock check passed a damaged tree"; exit 1; \
	elif grep -q 'FAIL:' $(BUILD)/clock_check_selftest/log; then \
	  grep 'FAIL:' $(BUILD)/clock_check_selftest/log; echo "clock check fails on a damaged tree: good"; \
	else tail -n 20 $(BUILD)/clock_check_selftest/log; echo "clock check could not run"; exit 1; fi

# Shift a pattern through every chain of the final netlist.
scan-sim: final
	scripts/scan_shift.sh $(FINAL_V) $(FINAL_SDF) $(BUILD)/scan/chains.txt $(BUILD)/scan_sim

# The same simulation on a netlist with one chain cut must fail.
scan-sim-selftest: final
	scripts/scan_shift.sh --selftest $(FINAL_V) $(FINAL_SDF) $(BUILD)/scan/chains.txt $(BUILD)/scan_sim_selftest

# Floorplan, pin and utilisation targets on the final database.
layout-check: final
	@$(STAGE) $(BUILD)/layout_check "$(FP_DB) $(FINAL_DB) scripts/check_floorplan.tcl $(LIB_TCL) $(SDC_FUNC) $(KIT_LIBS)" "" -- \
	  env PLACE_DB=$(FINAL_DB) $(OR) scripts/check_floorplan.tcl

# No TopMetal2 shape in the GDS, and on Metal2 to Metal5 no-fill markers and every 800 um window at 25%; each
# selftest spoils one of them and must fail.
GDS_CHECK_FILE ?= $(FINAL_GDS)
# The selftest's logs go to the revision's own folder, since make signoff checks the revisions side by side.
GDS_CHECK_LOG_DIR ?= $(BUILD)
gds-check: final
	klayout -zz -r scripts/check_gds_layers.py -rd gds=$(GDS_CHECK_FILE)

gds-check-selftest: final
	@for damage in topmetal2 nofill sparse; do \
	  if klayout -zz -r scripts/check_gds_layers.py -rd gds=$(GDS_CHECK_FILE) -rd selftest=$$damage > $(GDS_CHECK_LOG_DIR)/gds_check_$$damage.log 2>&1; then \
	    echo "GDS check passed with damage $$damage"; exit 1; \
	  elif grep -q '^FAIL:' $(GDS_CHECK_LOG_DIR)/gds_check_$$damage.log; then \
	    echo "GDS check fails on $$damage: good ($$(grep -m1 '^FAIL:' $(GDS_CHECK_LOG_DIR)/gds_check_$$damage.log))"; \
	  else tail -n 5 $(GDS_CHECK_LOG_DIR)/gds_check_$$damage.log; echo "GDS check could not run"; exit 1; fi; \
	done

# ECO provision of the grading tiles on the final database (sum-stage slack, clock leaf room; their density is
# layout-check's); the selftest damages copies of its report.
PROVISION_REPORT := $(BUILD)/final/path_groups.txt
provision-check: final
	@REPORT_STAGE=final $(OR) flow/report_paths.tcl > $(BUILD)/final/path_report.log 2>&1 || \
	  { tail -n 20 $(BUILD)/final/path_report.log; exit 1; }
	python3 scripts/check_provision.py $(PROVISION_REPORT)

provision-check-selftest:
	@test -f $(PROVISION_REPORT) || { echo "no $(PROVISION_REPORT): run make provision-check first"; exit 1; }
	@mkdir -p $(BUILD)/provision_selftest
	@cd $(BUILD)/provision_selftest && \
	  awk '$$1 == "grading_tile_sum" { $$2 = "0.650" } { print }' $(abspath $(PROVISION_REPORT)) > slack.txt && \
	  awk '$$1 == "grade_luma_gain" && NF == 4 && $$4 !~ /\./ { $$3 = "0" } { print }' $(abspath $(PROVISION_REPORT)) > leaves.txt && \
	  awk '/^tile .*leaf_nets/ { exit } { print }' $(abspath $(PROVISION_REPORT)) > section.txt && \
	  for damaged in slack leaves section; do \
	    if python3 $(CURDIR)/scripts/check_provision.py $$damaged.txt > $$damaged.log 2>&1; then \
	      echo "check_provision accepted the damaged report $$damaged.txt"; exit 1; fi; \
	    echo "$$damaged: $$(tail -n 1 $$damaged.log)"; \
	  done
	@echo "check_provision rejects every damaged report: good"

backend-checks: clock-check clock-check-selftest scan-sim scan-sim-selftest layout-check gds-check gds-check-selftest \
                views-check views-check-selftest abstract-trial abstract-trial-selftest

# The whole block from its sources to GDS, the sign-off command and the checks it does not make.
# RECORD=1 writes the run's figures to runs/signoff.csv.
signoff:
	scripts/signoff.sh

clean-backend:
	rm -rf $(BUILD)/reset_tree $(BUILD)/spares $(BUILD)/scan $(BUILD)/cts $(BUILD)/cts_repair $(BUILD)/grt $(BUILD)/route $(BUILD)/clock_balance $(BUILD)/route_repair $(BUILD)/route_eco $(BUILD)/final \
	       $(BUILD)/clock_check $(BUILD)/clock_check_selftest $(BUILD)/scan_sim $(BUILD)/scan_sim_selftest $(BUILD)/views \
	       $(BUILD)/layout_check $(BUILD)/signoff_steps $(BUILD)/views_damaged \
	       $(BUILD)/abstract_trial

# ---- hand-off views ---------------------------------------------------------------------------------
# One folder a revision. Another revision names its database and the target that builds it, e.g.
#   make views REVISION=eco VIEWS_DB=build/eco/final/sarez_scc.odb VIEWS_FROM=eco-final
REVISION   ?= base
VIEWS_DB   ?= $(FINAL_DB)
VIEWS_GDS  ?= $(VIEWS_DB:.odb=.gds)
VIEWS_FROM ?= final
VIEWS_DIR  := $(BUILD)/views/$(REVISION)

views: $(VIEWS_FROM)
	@$(STAGE) $(VIEWS_DIR) "$(VIEWS_DB) $(VIEWS_GDS) flow/views.tcl $(STAGE_LIBS) $(SDC_SHIFT) $(RCX_RULES)" \
	  "threads=$(THREADS) revision=$(REVISION)" -- \
	  env VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) sh -c ' \
	    for corner in slow typ fast; do VIEW_CORNER=$$corner $(OR) flow/views.tcl || exit 1; done; \
	    for mode in func shift; do VIEW_MODE=$$mode $(OR) flow/views.tcl || exit 1; done; \
	    cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN).gds'
	@ls -l $(VIEWS_DIR)

# Every spare cell of the revision, with its place and, for a flop, clock gate and scan chain.
spare-inventory: $(VIEWS_FROM)
	@mkdir -p $(VIEWS_DIR)
	INVENTORY_DB=$(VIEWS_DB) INVENTORY_CHAINS=$(BUILD)/scan/chains.txt INVENTORY_CSV=$(VIEWS_DIR)/$(DESIGN)_spares.csv \
	  $(OR) scripts/spare_inventory.tcl > $(VIEWS_DIR)/spare_inventory.log 2>&1 || { tail -n 5 $(VIEWS_DIR)/spare_inventory.log; exit 1; }
	@grep '^\[sarez\]' $(VIEWS_DIR)/spare_inventory.log

# The pin order table of doc/integration.rst, rewritten from the revision's abstract.
pin-table: views
	python3 scripts/pin_table.py $(VIEWS_DIR)/$(DESIGN).lef doc/integration.rst

# Pins, obstructions, supplies and corners of the views against each other and the pin settings.
views-check: views
	python3 scripts/check_views.py $(VIEWS_DIR) $(FLOW_CONFIG)

views-check-selftest: views
	python3 scripts/check_views.py --selftest $(VIEWS_DIR) $(FLOW_CONFIG) $(BUILD)/views_damaged

# The abstract in a small chip: a TopMetal2 grid joined to every strap, wires routed to seven pins.
abstract-trial: views
	@$(STAGE) $(BUILD)/abstract_trial/$(REVISION) "$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_typ.lib \
	  scripts/abstract_trial.tcl scripts/abstract_trial.v $(LIB_TCL)" "threads=$(THREADS)" -- \
	  env VIEWS_DIR=$(VIEWS_DIR) TRIAL_DIR=$(BUILD)/abstract_trial/$(REVISION) $(OR) scripts/abstract_trial.tcl

# The same with a TopMetal2 obstruction over the block must fail to join the straps.
abstract-trial-selftest: views
	@mkdir -p $(BUILD)/abstract_trial/selftest
	@if env VIEWS_DIR=$(VIEWS_DIR) TRIAL_DIR=$(BUILD)/abstract_trial/selftest TRIAL_DAMAGE=1 \
	    $(OR) scripts/abstract_trial.tcl > $(BUILD)/abstract_trial/selftest/log 2>&1; then \
	  echo "abstract trial passed a TopMetal2 obstruction"; exit 1; \
	elif grep -E 'PDN-0006|straps without TopVia2' $(BUILD)/abstract_trial/selftest/log; then \
	  echo "abstract trial fails on a TopMetal2 obstruction: good"; \
	else tail -n 20 $(BUILD)/abstract_trial/selftest/log; echo "abstract trial could not run"; exit 1; fi

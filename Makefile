# ============================================================================
# Makefile : synthesis, layout and checks of sarez_scc
# ============================================================================

BUILD       ?= build
THREADS     ?= 8
IR_ACTIVITY ?= 0.2
DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.tcl
DESIGN      := sarez_scc

export BUILD THREADS FLOW_CONFIG IR_ACTIVITY
# yosys-abc hangs with a long TMPDIR or no TERM.
export TMPDIR := /tmp
export TERM   ?= xterm

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO    := RM_IHPSG13_1P_256x32_c2_bm_bist
KIT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM)/lef/$(MACRO).lef
KIT_LIBS := $(foreach c,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM)/lib/sg13g2_stdcell_$(c).lib) \
            $(foreach c,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM)/lib/$(MACRO)_$(c).lib)

# RTL from design.json "files" (paths relative to the JSON's folder).
RTL_FILES ?= $(shell python3 -c 'import json,os,sys; p=sys.argv[1]; d=json.load(open(p)); r=os.path.dirname(os.path.abspath(p)); print(" ".join(f if os.path.isabs(f) else os.path.join(r,f) for f in d["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INC ?= $(shell python3 -c 'import json,os,sys; p=sys.argv[1]; d=json.load(open(p)); r=os.path.dirname(os.path.abspath(p)); print(" ".join(f if os.path.isabs(f) else os.path.join(r,f) for f in (d.get("inc") or [])))' $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES RTL_INC

LIB_TCL  := flow/setup.tcl flow/lib.tcl $(FLOW_CONFIG)
SDC_FUNC := constraints/sarez_scc_func.sdc
SDC_SHIFT:= constraints/sarez_scc_shift.sdc
STAGE    := flow/stage.sh
OR       := openroad -no_init -exit

SYNTH_V  := $(BUILD)/synth/$(DESIGN).v
FP_DB    := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB   := $(BUILD)/pdn/$(DESIGN).odb
PLACE_DB := $(BUILD)/place/$(DESIGN).odb

.PHONY: all synth floorplan pdn place checks check-floorplan ci-flow ir check-floorplan-damaged \
        check-floorplan-selftest summary clean rtl-check

all: ci-flow

rtl-check:
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) is missing or has no \"files\""; exit 1; }

synth: rtl-check
	@$(STAGE) $(BUILD)/synth "$(RTL_FILES) flow/synth.tcl $(FLOW_CONFIG) $(KIT_LIBS)" "threads=$(THREADS) inc=$(RTL_INC)" -- \
	  env OUT_DIR=$(BUILD)/synth yosys -c flow/synth.tcl
	@cat $(BUILD)/synth/synth_cells.txt

floorplan: synth
	@$(STAGE) $(BUILD)/floorplan "$(SYNTH_V) flow/floorplan.tcl $(LIB_TCL) $(SDC_FUNC) $(KIT_LEFS) $(KIT_LIBS)" "threads=$(THREADS)" -- \
	  $(OR) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) $(BUILD)/pdn "$(FP_DB) flow/pdn.tcl $(LIB_TCL)" "threads=$(THREADS)" -- \
	  $(OR) flow/pdn.tcl

place: pdn
	@$(STAGE) $(BUILD)/place "$(PDN_DB) flow/place.tcl $(LIB_TCL) $(SDC_FUNC) $(KIT_LIBS) flow/layer_rc.tcl" "threads=$(THREADS)" -- \
	  $(OR) flow/place.tcl
	@cat $(BUILD)/place/timing.txt

# The CI checks at the end of placement, in both modes (layout checks with func).
checks: place
	@$(STAGE) $(BUILD)/checks/func "$(PLACE_DB) flow/checks.tcl $(LIB_TCL) $(SDC_FUNC) $(KIT_LIBS)" "threads=$(THREADS)" -- \
	  env CHECK_MODE=func $(OR) flow/checks.tcl
	@$(STAGE) $(BUILD)/checks/shift "$(PLACE_DB) flow/checks.tcl $(LIB_TCL) $(SDC_SHIFT) $(KIT_LIBS)" "threads=$(THREADS)" -- \
	  env CHECK_MODE=shift $(OR) flow/checks.tcl

check-floorplan: place
	@$(STAGE) $(BUILD)/check_floorplan "$(FP_DB) $(PLACE_DB) scripts/check_floorplan.tcl $(LIB_TCL) $(SDC_FUNC) $(KIT_LIBS)" "" -- \
	  $(OR) scripts/check_floorplan.tcl

ci-flow: checks check-floorplan spares summary

# Static IR-drop estimate on the placed design (not part of ci-flow).
ir: place
	@$(STAGE) $(BUILD)/ir "$(PLACE_DB) flow/ir.tcl $(LIB_TCL) $(SDC_FUNC) $(KIT_LIBS)" "threads=$(THREADS) activity=$(IR_ACTIVITY)" -- \
	  $(OR) flow/ir.tcl
	@grep -E "^Net|Total power|Worstcase IR|Percentage" $(BUILD)/ir/log

summary:
	@echo "==== $(DESIGN) in $(BUILD)"
	@cat $(BUILD)/synth/synth_cells.txt $(BUILD)/floorplan/cells.txt $(BUILD)/place/summary.txt $(BUILD)/place/timing.txt \
	     $(BUILD)/checks/timing_func.txt $(BUILD)/checks/timing_shift.txt 2>/dev/null || true
	@cat $(BUILD)/*/runtime.txt $(BUILD)/checks/*/runtime.txt 2>/dev/null || true

# A damaged copy of the settings: TopMetal2 allowed, the lower macros unmirrored, two curves
# swapped. check_floorplan must fail on it (this target then exits non-zero, as it should).
DAMAGED := $(BUILD)/damaged/config.tcl
check-floorplan-damaged:
	@mkdir -p $(dir $(DAMAGED))
	@sed -e 's/^set MAX_ROUTING_LAYER .*/set MAX_ROUTING_LAYER   TopMetal2/' \
	     -e 's/^set TILE_LOWER_ORIENT .*/set TILE_LOWER_ORIENT   R0/' \
	     -e 's/^set TILES_NORTH .*/set TILES_NORTH         {grade_rotation qual_hue grade_hue_gain}/' \
	     $(FLOW_CONFIG) > $(DAMAGED)
	@diff $(FLOW_CONFIG) $(DAMAGED) || true
	FLOW_CONFIG=$(DAMAGED) $(OR) scripts/check_floorplan.tcl

# Passes when check_floorplan rejects the damaged settings (for CI).
check-floorplan-selftest:
	@mkdir -p $(BUILD)/damaged
	@if $(MAKE) --no-print-directory check-floorplan-damaged > $(BUILD)/damaged/log 2>&1; then \
	  echo "check_floorplan accepted damaged settings"; exit 1; \
	else grep -E 'FAIL' $(BUILD)/damaged/log; echo "check_floorplan rejects damaged settings: good"; fi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/checks $(BUILD)/ir \
	       $(BUILD)/check_floorplan $(BUILD)/damaged

# ----------------------------------------------------------------------------
# Verification outside the sign-off command
# ----------------------------------------------------------------------------
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SRAM)/verilog/$(MACRO).v \
              $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four-state reset check: every output known after reset, with unloaded tables.
.PHONY: xcheck xcheck-fails-without-reset ci
xcheck:
	@mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/xcheck/xcheck.vvp -s sarez_scc_xcheck_tb \
	  tb/sarez_scc_xcheck_tb.sv $(RTL_FILES) $(KIT_MODELS) 2> $(BUILD)/xcheck/compile.log
	vvp -n $(BUILD)/xcheck/xcheck.vvp | tee $(BUILD)/xcheck/log
	@tail -n 2 $(BUILD)/xcheck/log | grep -q '^XCHECK PASS'

# The same check with the resets held off must fail.
xcheck-fails-without-reset:
	@mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/xcheck/xcheck.vvp -s sarez_scc_xcheck_tb \
	  tb/sarez_scc_xcheck_tb.sv $(RTL_FILES) $(KIT_MODELS) 2> $(BUILD)/xcheck/compile.log
	@if vvp -n $(BUILD)/xcheck/xcheck.vvp +skip_reset | tail -n 3 | grep -q '^XCHECK FAIL'; then \
	  echo "xcheck fails without reset: good"; else echo "xcheck passed without reset"; exit 1; fi

# Reset assertion against clock edges with a skewed reset tree. RTL_DIR takes
# another copy of the RTL, with the file names of RTL_FILES.
RTL_DIR         ?= rtl
RESET_RACE_OUT  ?= $(BUILD)/reset_race
RESET_RACE_RTL   = $(addprefix $(RTL_DIR)/,$(notdir $(RTL_FILES)))
UNMENDED_RTL    := $(BUILD)/reset_race/unmended_rtl

.PHONY: reset-race reset-race-selftest
reset-race: rtl-check
	@mkdir -p $(RESET_RACE_OUT)
	@iverilog -g2012 -DFUNCTIONAL -o $(RESET_RACE_OUT)/reset_race.vvp -s reset_race_tb \
	  tb/reset_race_tb.sv $(RESET_RACE_RTL) $(KIT_MODELS) 2> $(RESET_RACE_OUT)/compile.log \
	  || { cat $(RESET_RACE_OUT)/compile.log; echo "RESET RACE FAIL compile"; exit 1; }
	@vvp -n $(RESET_RACE_OUT)/reset_race.vvp > $(RESET_RACE_OUT)/log 2>&1 || true
	@grep -v '\$$finish called' $(RESET_RACE_OUT)/log | tee $(RESET_RACE_OUT)/report
	@tail -n 1 $(RESET_RACE_OUT)/report | grep -q '^RESET RACE PASS$$'

# The bench on a copy of the RTL with the reset mend taken out again
# (tb/reset_mend.patch, applied in reverse), whose resets assert straight from
# the pins, must fail its cases; this target then passes.
reset-race-selftest:
	@rm -rf $(UNMENDED_RTL) $(RESET_RACE_OUT)/unmended
	@mkdir -p $(RESET_RACE_OUT)/unmended
	@cp -r rtl $(UNMENDED_RTL)
	@patch -s -R -p2 -d $(UNMENDED_RTL) < tb/reset_mend.patch \
	  || { echo "tb/reset_mend.patch does not take out of the RTL"; exit 1; }
	@if $(MAKE) --no-print-directory reset-race RTL_DIR=$(UNMENDED_RTL) \
	     RESET_RACE_OUT=$(RESET_RACE_OUT)/unmended > $(RESET_RACE_OUT)/unmended/make.log 2>&1; then \
	  echo "the reset race bench passes on the unmended RTL"; exit 1; \
	elif tail -n 1 $(RESET_RACE_OUT)/unmended/report | grep -q '^RESET RACE FAIL$$' \
	     && grep -q '^CASE .* : FAIL, [0-9]* errors' $(RESET_RACE_OUT)/unmended/report; then \
	  grep -E '^(CASE .* : FAIL|SWEEP|RESET RACE)' $(RESET_RACE_OUT)/unmended/report; \
	  echo "the reset race bench fails on the unmended RTL: good"; \
	else cat $(RESET_RACE_OUT)/unmended/make.log; exit 1; fi

# Port equivalence of a mutant that no test can reach, at the specified clocks,
# and the same proof on a mutant that changes the ports, which must fail. Then the
# hold of the table read-back's selects over two edges (the SDC's multicycle paths),
# and over three, which must fail.
.PHONY: formal
formal:
	formal/prove.sh placeholder_inverted pass
	formal/prove.sh request_idle_stuck fail
	formal/read_hold.sh 2 pass
	formal/read_hold.sh 3 fail

# The test command of every landing.
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# make picture PICTURE_STAGE=place writes $(BUILD)/place/placement.png
PICTURE_STAGE ?= place
PICTURE_WIDTH ?= 1400
.PHONY: picture
picture:
	PICTURE_DB=$(BUILD)/$(PICTURE_STAGE)/$(DESIGN).odb PICTURE_CSV=$(BUILD)/$(PICTURE_STAGE)/instances.csv \
	  $(OR) scripts/instance_boxes.tcl > $(BUILD)/$(PICTURE_STAGE)/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/$(PICTURE_STAGE)/instances.csv \
	  -rd png=$(BUILD)/$(PICTURE_STAGE)/placement.png -rd width=$(PICTURE_WIDTH)

# make floorplan-picture writes $(BUILD)/final/floorplan.png: cells by unit, SRAMs, ring region, pixel
# clock trunk and tree, pins and spare cells (FLOORPLAN_DB names another database)
FLOORPLAN_DB  ?= $(BUILD)/final/$(DESIGN).odb
FLOORPLAN_PNG ?= $(BUILD)/final/floorplan.png
.PHONY: floorplan-picture
floorplan-picture:
	@mkdir -p $(dir $(FLOORPLAN_PNG))
	PICTURE_DB=$(FLOORPLAN_DB) PICTURE_CSV=$(FLOORPLAN_PNG:.png=.csv) \
	  $(OR) scripts/floorplan_boxes.tcl > $(FLOORPLAN_PNG:.png=.log) 2>&1 || { tail -n 5 $(FLOORPLAN_PNG:.png=.log); exit 1; }
	@grep '^\[sarez\]' $(FLOORPLAN_PNG:.png=.log)
	klayout -zz -r scripts/floorplan_picture.py -rd boxes=$(FLOORPLAN_PNG:.png=.csv) -rd png=$(FLOORPLAN_PNG) \
	  -rd width=$(PICTURE_WIDTH)

# Slack by path group and tile channel density of one stage, into $(BUILD)/$(REPORT_STAGE)/path_groups.txt
REPORT_STAGE ?= place
.PHONY: report-paths
report-paths:
	REPORT_STAGE=$(REPORT_STAGE) $(OR) flow/report_paths.tcl

# make gds-picture writes $(BUILD)/final/layout.png from the final GDS
KLAYOUT_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: gds-picture
gds-picture:
	klayout -zz -r scripts/gds_picture.py -rd gds=$(BUILD)/final/$(DESIGN).gds -rd png=$(BUILD)/final/layout.png \
	  -rd lyp=$(KLAYOUT_LYP) -rd width=$(PICTURE_WIDTH)

# make clock-picture writes $(BUILD)/final/clock_tree.png: clock wires (Metal4 and Metal5 red, lower
# layers blue), tree buffers from the trunk to the taps, other clock cells and sinks
.PHONY: clock-picture
clock-picture:
	klayout -zz -r scripts/clock_picture.py -rd def_file=$(BUILD)/final/$(DESIGN).def \
	  -rd png=$(BUILD)/final/clock_tree.png -rd width=$(PICTURE_WIDTH)

include flow/backend.mk
include eco/rtl.mk
include flow/eco.mk
include flow/eco_metal.mk

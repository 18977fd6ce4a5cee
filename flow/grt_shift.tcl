# ============================================================================
# grt_shift.tcl : hold repair in scan shift at global route
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set out $BUILD/grt/shift
file mkdir $out
set_thread_count $THREADS

# The functional SDC leaves the resets without hold checks; shift times them like any input, against
# the scan clock that also reaches the ring domain through its mux.
load_db grt {slow fast}
apply_rc
apply_dont_use
read_sdc_strict $SDC(shift) {clock_tree_built 1}
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENTS { set_global_routing_layer_adjustment $layer $adjustment }

global_route -allow_congestion
estimate_parasitics -global_routing
report_stage_timing grt_shift_before $out
repair_timing -hold -hold_margin $HOLD_MARGIN -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_shift.rpt
global_connect

estimate_parasitics -global_routing
report_stage_timing grt_shift $out
write_db [stage_db grt]
if {[file exists $out/congestion_shift.rpt]} { error "overflow after the shift repair (see $out/congestion_shift.rpt)" }

# ============================================================================
# route_eco.tcl : slew and load fixes on the routed database
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set out $BUILD/route_eco
file mkdir $out
set_thread_count $THREADS

# The repaired database, or this stage's own from the round before (ECO_INPUT=route_eco).
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route_repair"}]
load_db $input {slow fast}
apply_rc
apply_dont_use
read_flow_sdc {clock_tree_built 1}
set_max_transition $REPAIR_MAX_SLEW [current_design]
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENTS { set_global_routing_layer_adjustment $layer $adjustment }
read_extracted {slow fast} $out

# ---- nets over a slew, load or fanout limit, from extracted wires ------------------------------------------
# Repair before detailed routing estimates the wires, and a few long nets into the SRAMs came out
# far over the SRAM pins' slew limit (0.38 ns at the fast corner) once routed. Rebuffering also fails
# on a net whose straight path crosses an SRAM (RSZ-0075), which left one such net at 4.8 ns of slew,
# so the repair stages' limit of 0.9 ns applies here too.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets [[sta::sta_to_db_net $net] getName] }
  }
  return [lsort -unique $nets]
}

set violators [limit_violators]
say "nets over a limit: [llength $violators] {[lrange $violators 0 19]}"

# ---- fixes: a stronger driver, or a buffer at the driver ------------------------------------------------------
set ECO_BUFFER sg13g2_buf_8
set block [ord::get_db_block]
set before [net_terminals]
global_route -start_incremental
set upsized 0
set buffered 0
foreach name $violators {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} { say "left alone: $name (clock tree)"; continue }
  set driver ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
  if {$driver eq ""} { say "left alone: $name (driven by a port)"; continue }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_(1|2|4)$} $master -> kind]} {
    replace_cell [$inst getName] sg13g2_${kind}_8
    incr upsized
  } else {
    set box [$driver getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net $name -buffer_cell $ECO_BUFFER -location [list $x $y] -buffer_name eco_buffer_$buffered
    incr buffered
  }
}
say "drivers upsized: $upsized, buffers inserted: $buffered"
detailed_placement
global_connect

# ---- route the touched nets again -------------------------------------------------------------------------------
set touched 0
dict for {name terms} [net_terminals] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
say "nets touched by the fixes: $touched"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $out/drc.rpt -droute_end_iter $DRT_END_ITERATION -or_seed $DRT_SEED -verbose 1]
set markers [route_clean $route_args $out]

# ---- reports on extracted wires, after the database is written (extraction drops the router's patches) ------
write_db $out/$DESIGN.odb
write_extracted {slow fast} $out
read_extracted {slow fast} $out
set left [limit_violators]
say "nets over a limit after the fixes: [llength $left] {[lrange $left 0 19]}"
report_stage_timing route_eco $out
record_stage route_eco $out - $markers
report_stage_summary route_eco $out/summary.txt

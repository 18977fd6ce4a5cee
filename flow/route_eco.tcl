# ============================================================================
# route_eco.tcl : last slew, load and setup fixes after routing
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fill.tcl]
source [file join [file dirname [info script]] clock_hold.tcl]
source [file join [file dirname [info script]] route_parasitics.tcl]
set out $BUILD/route_eco
file mkdir $out
set_thread_count $THREADS

# The repaired database, or this stage's own from the round before (ECO_INPUT=route_eco).
# The first round starts from the shift session's database, whose repaired nets are routed here; the
# second from the first round's, so it also checks those nets on extracted wires.
read_db $::env(ECO_SOURCE)
load_libs {slow fast}
apply_rc
apply_dont_use
set released [release_rules]
read_flow_sdc {clock_tree_built 1}
set_max_transition $REPAIR_MAX_SLEW [current_design]
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layer adjustment} $REPAIR_GRT_ADJUSTMENTS { set_global_routing_layer_adjustment $layer $adjustment }
# The first round reads the shift session's database, which holds no fill.
if {[fill_net] ne "NULL"} { remove_metal_fill }
read_extracted_on_routes {slow fast} $out

# ---- nets that detailed routing left open ------------------------------------------------------------------
# The router can end without a marker and still leave a net in two pieces (run 22: a spare tie net, 2 of its
# 9 pins apart from the tie, found by the sign-off extraction). Such nets are routed again below.
set spef_opens [file join [file dirname [info script]] spef_opens.py]
proc open_nets {spef} {
  set names {}
  foreach line [split [exec python3 $::spef_opens $spef] "\n"] {
    if {[string trim $line] ne ""} { lappend names [lindex [split [string trim $line] " "] 0] }
  }
  return $names
}
set opened [open_nets $out/slow.spef]
say "nets left open by routing: [llength $opened] {[lrange $opened 0 9]}"

# ---- endpoints that still miss ------------------------------------------------------------------------------
# Only endpoints under a small margin are repaired here, since the repair rounds left every path near zero.
# An endpoint that misses on extracted wires was estimated fixed in a round before (run 16: a pin swap
# estimated at +0.149 ns gained nothing), so it is repaired with 0.15 ns more setup uncertainty.
set ECO_SETUP_MARGIN     0.01
set SDC_SETUP_UNCERTAINTY 0.2
set RETRY_UNCERTAINTY    0.15
set retried 0
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set clock_pin [get_pins -quiet [string range $endpoint 0 [string last / $endpoint]]CLK]
  if {[llength $clock_pin] == 0} continue
  set base $SDC_SETUP_UNCERTAINTY
  foreach pattern $ECO_SUM_CLOCK_PINS { if {[string match $pattern [get_full_name $clock_pin]]} { set base $ECO_SUM_UNCERTAINTY } }
  set_clock_uncertainty -setup [expr {$base + $RETRY_UNCERTAINTY}] $clock_pin
  incr retried
}
say "endpoints missing on extracted wires, repaired with more uncertainty: $retried"

# ---- nets over a slew, load or fanout limit, from extracted wires ------------------------------------------
set violators [limit_violators]
say "nets over a limit: [llength $violators] {[lrange $violators 0 19]}"

# ---- fixes: a stronger driver, or a buffer at the driver ------------------------------------------------------
set block [ord::get_db_block]
set before [net_terminals]
set masters [cell_masters]

# A net whose driver is already a buf or inv of size 8 or 16 (a repair before strengthened it) gets a buf_8
# among its far loads, those beyond half the farthest load's distance from the driver, which then takes
# the long wire. Run 21: net11876, from a buf_8 at (714, 828) um to an SRAM data pin at (435, 268), kept
# 0.643 ns of slew at the slow corner against the SRAM's 0.595 through three rounds of this stage.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set strong {}
set weak {}
foreach name $violators {
  set net [$block findNet $name]
  set driver ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
  if {$driver ne "" && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch] &&
      [regexp {^sg13g2_(buf|inv)_(8|16)$} [[[$driver getInst] getMaster] getName]]} {
    lappend strong [list $name $driver]
  } else {
    lappend weak $name
  }
}
set repeaters 0
foreach item $strong {
  lassign $item name driver
  lassign [centre_of [$driver getInst]] dx dy
  set loads {}
  set farthest 0.0
  foreach it [[$block findNet $name] getITerms] {
    if {![$it isInputSignal] || [[[$it getInst] getMaster] getName] eq $ANTENNA_DIODE} continue
    lassign [centre_of [$it getInst]] x y
    set d [expr {abs($x - $dx) + abs($y - $dy)}]
    set farthest [expr {max($farthest, $d)}]
    lappend loads [list $d $it $x $y]
  }
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach item $loads {
    lassign $item d it x y
    if {$d <= $farthest / 2} continue
    lappend pins [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {![llength $pins]} continue
  set at [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
  while {[$block findInst eco_repeater_$repeaters] ne "NULL"} { incr repeaters }
  insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $at -buffer_name eco_repeater_$repeaters
  say "repeater eco_repeater_$repeaters on $name for [llength $pins] of [llength $loads] loads at ([format %.1f [lindex $at 0]] [format %.1f [lindex $at 1]]) um"
  incr repeaters
}
strengthen_nets $weak eco_buffer

# ---- setup misses left by the shift session's hold buffers or the last routing ----------------------------
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -match_cell_footprint
repair_timing -hold -hold_margin 0.0 -match_cell_footprint
set held [concat [hold_clock_cells] [hold_unchanged_cells $masters]]
detailed_placement
release_cells $held
global_connect

# ---- route the touched nets again -------------------------------------------------------------------------------
set touched 0
dict for {name terms} [net_terminals] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms && $name ni $released} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[$net getSigType] eq "CLOCK"} { lappend touched_clocks $name }
  incr touched
}
if {[info exists touched_clocks]} { say "clock nets touched: [llength $touched_clocks] {[lrange $touched_clocks 0 9]}" }
say "nets touched by the fixes: $touched"
foreach name $opened {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL"} { error "open net $name is not in the database" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $out/drc.rpt -droute_end_iter $DRT_END_ITERATION -or_seed $DRT_SEED -verbose 1]
set markers [route_clean $route_args $out]
add_metal_fill

# ---- reports on extracted wires, after the database is written (extraction drops the router's patches) ------
write_db $out/$DESIGN.odb
write_extracted {slow fast} $out
set still_open [open_nets $out/slow.spef]
if {[llength $still_open]} { error "nets open after routing: [llength $still_open] {[lrange $still_open 0 9]}" }
read_extracted {slow fast} $out
set left [limit_violators]
say "nets over a limit after the fixes: [llength $left] {[lrange $left 0 19]}"
report_stage_timing route_eco $out
record_stage route_eco $out - $markers
report_stage_summary route_eco $out/summary.txt

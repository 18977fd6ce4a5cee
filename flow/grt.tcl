# ============================================================================
# grt.tcl : antenna diodes at the macros, global route and repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set out $BUILD/grt
file mkdir $out
set_thread_count $THREADS

load_db cts_repair {slow fast}
apply_rc
apply_dont_use
read_flow_sdc {clock_tree_built 1}
set_max_transition $REPAIR_MAX_SLEW [current_design]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---- diodes at the SRAMs ---------------------------------------------------------------------------
# The SRAM's LEF states no antenna areas, so the checker sees neither its gates nor its drivers.
# One diode beside each driven SRAM input, and one beside each gate that an SRAM output drives.
set diode_master [[ord::get_db] findMaster $ANTENNA_DIODE]
set diode_pin [lindex [lmap m [$diode_master getMTerms] {expr {[$m getSigType] eq "SIGNAL" ? [$m getName] : [continue]}}] 0]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diode_pin diodes
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  $diode setLocation [to_dbu $x] [to_dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm $diode_pin] connect $net
  incr diodes
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach macro [block_insts] {
  foreach it [$macro getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$it isInputSignal]} {
      set driver [lsearch -inline -not [lmap o [$net getITerms] {expr {[$o isOutputSignal] ? [$o getInst] : "-"}}] -]
      if {$driver eq "" || [llength [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]] == 0} continue
      add_diode $net {*}[pin_centre $it]
    } elseif {[$it isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} { add_diode $net {*}[pin_centre $load] }
      }
    }
  }
}
say "SRAM antenna diodes: $diodes"
detailed_placement
global_connect

# ---- global route ------------------------------------------------------------------------------------
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENTS { set_global_routing_layer_adjustment $layer $adjustment }

# Overflow: the sum over the router's congestion report, which it writes only when there is some.
proc overflow_in {report} {
  if {![file exists $report]} { return 0 }
  set total 0
  set fh [open $report]
  foreach line [split [read $fh] \n] {
    if {[regexp {overflow:(\d+)} $line -> n]} { incr total $n }
  }
  close $fh
  return $total
}
file delete {*}[glob -nocomplain $out/congestion*.rpt]

global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $out/congestion.rpt
set overflow [overflow_in $out/congestion.rpt]
say "global route overflow: $overflow"
estimate_parasitics -global_routing
report_stage_timing grt_first $out

# ---- clock balance on global-route wires: leaf buffer sizes, SRAMs ahead of their read-data registers ------
source [file join [file dirname [info script]] clock_plan.tcl]
set sinks [clock_sinks $CTS_CLOCK_PORT]
global_route -start_incremental
set resized [clock_balance $sinks $CTS_BALANCE_ROUNDS $CTS_BALANCE_WINDOW $CTS_MACRO_LEAD {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}]
detailed_placement
global_route -end_incremental -allow_congestion
say "clock balance: $resized cells resized"
report_stage_timing grt_balanced $out

# ---- repair with global-route parasitics ---------------------------------------------------------------
# The balance's own cells and nets leave the estimator with stale entries (EST-0104): estimate afresh.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -match_cell_footprint
repair_timing -setup -repair_tns $PLACE_TNS_END_PERCENT -setup_margin $SETUP_MARGIN -match_cell_footprint
repair_timing -hold -hold_margin $HOLD_MARGIN -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt
set overflow [overflow_in $out/congestion_repair.rpt]
global_connect

# ---- antennas by the technology's rules ------------------------------------------------------------------
set held [release_dont_touch_nets]
repair_antennas $ANTENNA_DIODE -iterations 5 -ratio_margin $ANTENNA_MARGIN
hold_dont_touch_nets $held
check_placement -verbose
check_antennas -report_file $out/antennas.rpt

# ---- reports ---------------------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing grt $out
record_stage grt $out $overflow
report_stage_summary grt $out/summary.txt
write_db $out/$DESIGN.odb
if {$overflow != 0} { error "global route leaves $overflow overflow (see $out/congestion_repair.rpt)" }

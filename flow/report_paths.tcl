# ============================================================================
# report_paths.tcl : slack by path group and tile channel density
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
set out $BUILD/$stage
set_thread_count $THREADS

load_db $stage {slow fast}
apply_rc

# Extracted wires and the built tree where the stage has them, placement estimates before
if {[file exists $out/slow.spef] && [file exists $out/fast.spef]} {
  read_signoff_sdc {clock_tree_built 1}
  set_propagated_clock [all_clocks]
  read_extracted {slow fast} $out
} else {
  read_signoff_sdc
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# Each group is a set of endpoints (or startpoints, for the SRAM read) named
# by query. A group that matches nothing is an error, so a renamed register
# cannot drop out of the report unseen.
proc worst_slack {label args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "path group $label: no path"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc register_pins {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "no register pin matches $pattern"
  }
  return $pins
}

set macros [get_cells -quiet -filter "ref_name == $MACRO_MASTER" *]
if {[llength $macros] != 12} {
  error "expected 12 macros, found [llength $macros]"
}
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]

set groups [list \
  sram_read          [list -from $macros] \
  sram_inputs        [list -to $macro_inputs] \
  tile_product       [list -to [register_pins {u_*.term_7*/D}]] \
  grading_tile_sum   [list -to [register_pins {u_grade_*.value*/D}]] \
  qualifier_tile_sum [list -to [register_pins {u_qual_*.value*/D}]] \
  grading            [list -to [register_pins {u_grading.*/D}]] \
  back_converter     [list -to [register_pins {u_back_converter.*/D}]] \
  qualifier          [list -to [register_pins {u_qualifier.*/D}]] \
  blend              [list -to [register_pins {u_blend.*/D}]] \
  converter          [list -to [register_pins {u_converter.*/D}]] \
  all                [list] \
]

set fh [open $out/path_groups.txt w]
puts $fh [format "%-20s %10s" group slack_ns]
foreach {label query} $groups {
  puts $fh [format "%-20s %10.3f" $label [worst_slack $label {*}$query]]
}

# ----------------------------------------------------------------------------
# Channel density
# ----------------------------------------------------------------------------
# A channel is the box between the facing pin edges of a tile's two macros.
set block [ord::get_db_block]
puts $fh ""
puts $fh [format "%-16s %12s %12s %8s" tile channel_um2 cells_um2 density]
foreach curve [concat $TILES_NORTH $TILES_SOUTH] {
  set boxes {}
  foreach inst [macro_insts] {
    if {[lindex [curve_of $inst] 0] eq $curve} {
      lappend boxes [inst_box $inst]
    }
  }
  if {[llength $boxes] != 2} {
    error "tile $curve: expected two macros, found [llength $boxes]"
  }
  lassign [lsort -real -index 1 $boxes] lower upper
  set x0 [lindex $lower 0]
  set x1 [lindex $lower 2]
  set y0 [lindex $lower 3]
  set y1 [lindex $upper 1]
  set channel [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set cx [expr {[um $ix] + [um [$master getWidth]] / 2.0}]
    set cy [expr {[um $iy] + [um [$master getHeight]] / 2.0}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts $fh [format "%-16s %12.0f %12.0f %8.3f" $curve $channel $used [expr {$used / $channel}]]
}

# ----------------------------------------------------------------------------
# Clock leaf headroom of the grading tiles
# ----------------------------------------------------------------------------
# A leaf is a clock net that reaches a register clock pin; its room is the fanout limit less its loads.
puts $fh ""
puts $fh [format "%-16s %10s %12s %10s" tile leaf_nets with_room free_sinks]
foreach tile {grade_rotation grade_hue_gain grade_luma_gain} {
  set leaves 0
  set roomy 0
  set free 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set in_tile 0
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      incr loads
      set inst [$it getInst]
      if {[[$inst getMaster] isSequential] && [string match u_${tile}.* [$inst getName]]} { set in_tile 1 }
    }
    if {!$in_tile} continue
    incr leaves
    if {$loads < $CTS_LEAF_LIMIT} {
      incr roomy
      incr free [expr {$CTS_LEAF_LIMIT - $loads}]
    }
  }
  puts $fh [format "%-16s %10d %12d %10d" $tile $leaves $roomy $free]
}
close $fh

set fh [open $out/path_groups.txt r]
puts [read $fh]
close $fh

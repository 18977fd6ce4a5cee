# ============================================================================
# check_eco.tcl : ECO database against its base
# ============================================================================
# CHECK_ECO_DAMAGE=cells|clock|supply|fill|latency spoils the ECO database in memory first: the check
# named must then fail.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow fill.tcl]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
read_db $::env(ECO_DB)
set base [[$base_db getChip] getBlock]
set eco  [ord::get_db_block]
set limit  [expr {[info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 250}]
set damage [expr {[info exists ::env(CHECK_ECO_DAMAGE)] ? $::env(CHECK_ECO_DAMAGE) : ""}]
set report [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "/dev/null"}]
set fh [open $report w]
proc note {text} { puts $::fh $text; say $text }

proc cells_of {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set found [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return ""
}

# ---- damage for the selftests ----------------------------------------------------------------------------------
proc first_clock_buffer {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} { return [$driver getInst] }
  }
  error "no clock buffer"
}

switch -- $damage {
  cells {
    # Shift 251 base cells by one site: more than the limit moved.
    set count 0
    foreach inst [$eco getInsts] {
      if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock] || [$base findInst [$inst getName]] eq "NULL"} continue
      if {[lsearch -exact [lmap it [$inst getITerms] {expr {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"}}] 1] >= 0} continue
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 480}] $y
      if {[incr count] > $limit} break
    }
  }
  clock {
    set buffer [first_clock_buffer $eco]
    $buffer setPlacementStatus PLACED
    lassign [$buffer getLocation] x y
    $buffer setLocation [expr {$x + 480}] $y
  }
  supply {
    foreach net [$eco getNets] {
      if {[$net getSigType] ne "POWER"} continue
      set swire [lindex [$net getSWires] 0]
      odb::dbSBox_destroy [lindex [$swire getWires] 0]
      break
    }
  }
  fill {
    set wire [lindex [[$eco findNet $FILL_NET] getSWires] 0]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer Metal5] 0 0 1000 1000 DRCFILL
  }
  latency {
    # Bypass the register that drives m_axis_tvalid.
    set net [[$eco findBTerm m_axis_tvalid] getNet]
    while {![is_register [set inst [[driver_of $net] getInst]]]} {
      set net [[lindex [lmap it [$inst getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0] getNet]
    }
    set d [[$inst findITerm D] getNet]
    set q [[$inst findITerm Q] getNet]
    foreach it [$q getITerms] {
      if {[$it isInputSignal]} { $it disconnect; $it connect $d }
    }
    foreach bt [$q getBTerms] { $bt disconnect; $bt connect $d }
  }
}

# ---- cells added, removed, resized and moved ----------------------------------------------------------------------
set before [cells_of $base]
set after  [cells_of $eco]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $after {
  if {![dict exists $before $name]} { lappend added $name; continue }
  lassign [dict get $before $name] master place orient
  lassign $state new_master new_place new_orient
  if {$master ne $new_master} { lappend resized $name }
  if {$place ne $new_place || $orient ne $new_orient} { lappend moved $name }
}
dict for {name state} $before { if {![dict exists $after $name]} { lappend removed $name } }
note [format "%-24s %6d" "cells added" [llength $added]]
note [format "%-24s %6d" "cells removed" [llength $removed]]
note [format "%-24s %6d" "cells resized" [llength $resized]]
note [format "%-24s %6d" "cells moved" [llength $moved]]
foreach name [lrange $moved 0 19] { note "  moved $name" }
foreach name [lrange $resized 0 19] { note "  resized $name" }
foreach name [lsort $added] { puts $fh "  added $name [lindex [dict get $after $name] 0]" }
foreach name [lsort $removed] { puts $fh "  removed $name [lindex [dict get $before $name] 0]" }
expect {[llength $added] + [llength $moved] <= $limit} "cells added plus moved [expr {[llength $added] + [llength $moved]}], at most $limit"
expect {[llength $moved] == 0} "no base cell moved"
if {$limit == 0} {
  expect {[llength $removed] + [llength $resized] == 0} "no base cell removed or resized (a metal-only change)"
}

# ---- clock tree -------------------------------------------------------------------------------------------------
# Clock cells drive clock nets and are not registers; a leaf is a clock net with register or macro clock pins.
proc clock_tree {block} {
  set cells [dict create]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver ne "" && ![is_register [$driver getInst]]} {
      set inst [$driver getInst]
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set sinks {}
    foreach it [$net getITerms] {
      if {[$it isInputSignal] && [is_register [$it getInst]]} {
        lappend sinks [[$it getInst] getName]
      }
    }
    if {[llength $sinks]} { dict set leaves [$net getName] [lsort $sinks] }
  }
  return [list $cells $leaves]
}

proc tile_of {name} { return [lindex [split [string map {\\ {}} $name] .] 0] }

lassign [clock_tree $base] base_cells base_leaves
lassign [clock_tree $eco] eco_cells eco_leaves
set changed_cells {}
dict for {name state} $base_cells {
  if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne $state} { lappend changed_cells $name }
}
dict for {name state} $eco_cells { if {![dict exists $base_cells $name]} { lappend changed_cells $name } }
set new_sinks 0
set lost_sinks {}
set foreign {}
set widest 0
dict for {net sinks} $eco_leaves {
  set widest [expr {max($widest, [llength $sinks])}]
  set old [expr {[dict exists $base_leaves $net] ? [dict get $base_leaves $net] : {}}]
  set tiles [lsort -unique [lmap name $old {tile_of $name}]]
  foreach name $sinks {
    if {$name in $old} continue
    incr new_sinks
    note "  new sink $name on $net ([llength $sinks] sinks)"
    if {[tile_of $name] ni $tiles} { lappend foreign $name }
  }
}
dict for {net sinks} $base_leaves {
  set now [expr {[dict exists $eco_leaves $net] ? [dict get $eco_leaves $net] : {}}]
  foreach name $sinks { if {$name ni $now} { lappend lost_sinks $name } }
}
note [format "%-24s %6d" "clock cells" [dict size $eco_cells]]
note [format "%-24s %6d" "clock leaves" [dict size $eco_leaves]]
note [format "%-24s %6d" "sinks added" $new_sinks]
note [format "%-24s %6d" "most sinks on a leaf" $widest]
expect {[llength $changed_cells] == 0} "clock cells as in the base (changed: [lrange $changed_cells 0 9])"
expect {[llength $lost_sinks] == 0} "every base sink on its base leaf (lost: [lrange $lost_sinks 0 9])"
expect {[llength $foreign] == 0} "new sinks only on leaves of their own tile (others: [lrange $foreign 0 9])"
expect {$widest <= $CTS_LEAF_LIMIT} "at most $CTS_LEAF_LIMIT sinks on a leaf"

# ---- supply wires -------------------------------------------------------------------------------------------------
proc supply_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [$net getName] eq $::FILL_NET} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getName]
        } else {
          set layer [[$box getBlockVia] getName]
        }
        lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
  }
  return [lsort $shapes]
}
set base_shapes [supply_shapes $base]
set eco_shapes  [supply_shapes $eco]
note [format "%-24s %6d" "supply shapes" [llength $eco_shapes]]
expect {$base_shapes eq $eco_shapes} "supply wires as in the base ([llength $base_shapes] shapes)"

# ---- metal fill ---------------------------------------------------------------------------------------------------
# The ECO fills again only the 20 um tiles that its changed routes touch (flow/fill.tcl), so fill may
# differ only within a tile's diagonal and the guide margin of a net that is new, gone or routed
# differently.
set FILL_MARGIN [to_dbu 32.0]
# A net's area as its global-route guides (a net without guides counts by the boxes of the cells it
# connects).
proc net_area {block name} {
  set net [$block findNet $name]
  set boxes [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  if {![llength $boxes]} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set base_fill [fill_shapes $base]
set eco_fill  [fill_shapes $eco]
set base_wires [wire_states $base]
set eco_wires  [wire_states $eco]
set areas {}
set rerouted 0
dict for {name state} $eco_wires {
  if {[dict exists $base_wires $name] && [dict get $base_wires $name] eq $state} continue
  lappend areas {*}[net_area $eco $name]
  incr rerouted
}
dict for {name state} $base_wires {
  if {[dict exists $eco_wires $name]} continue
  lappend areas {*}[net_area $base $name]
  incr rerouted
}

# Area boxes, grown by the margin, in bins of 20 um
set BIN [to_dbu 20.0]
array set bins {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set x0 [expr {$x0 - $FILL_MARGIN}]; set y0 [expr {$y0 - $FILL_MARGIN}]
  set x1 [expr {$x1 + $FILL_MARGIN}]; set y1 [expr {$y1 + $FILL_MARGIN}]
  for {set bx [expr {$x0 / $BIN}]} {$bx <= $x1 / $BIN} {incr bx} {
    for {set by [expr {$y0 / $BIN}]} {$by <= $y1 / $BIN} {incr by} { lappend bins($bx,$by) [list $x0 $y0 $x1 $y1] }
  }
}
array set in_base {}
foreach shape $base_fill { set in_base($shape) 1 }
array set in_eco {}
foreach shape $eco_fill { set in_eco($shape) 1 }
set changed {}
foreach shape $eco_fill { if {![info exists in_base($shape)]} { lappend changed $shape } }
foreach shape $base_fill { if {![info exists in_eco($shape)]} { lappend changed $shape } }
set outside {}
foreach shape $changed {
  lassign $shape layer x0 y0 x1 y1
  set near 0
  set key "[expr {$x0 / $BIN}],[expr {$y0 / $BIN}]"
  if {[info exists bins($key)]} {
    foreach area $bins($key) {
      lassign $area ax0 ay0 ax1 ay1
      if {$x1 > $ax0 && $x0 < $ax1 && $y1 > $ay0 && $y0 < $ay1} { set near 1; break }
    }
  }
  if {!$near} { lappend outside $shape }
}
note [format "%-24s %6d" "fill shapes" [llength $eco_fill]]
note [format "%-24s %6d" "fill shapes changed" [llength $changed]]
note [format "%-24s %6d" "nets routed anew" $rerouted]
foreach shape [lrange $outside 0 9] { note "  fill changed away from the ECO's wires: $shape" }
expect {[llength $base_fill] > 0 && [llength $eco_fill] > 0} "metal fill in both databases"
expect {[llength $outside] == 0} "fill changed only within [um $FILL_MARGIN] um of the ECO's wires ([llength $outside] shapes elsewhere)"

# ---- latency ------------------------------------------------------------------------------------------------------
# Registers from the video input to each video output, counted along the fewest: every register and SRAM
# read is one stage.
proc register_depth {block} {
  set depth [dict create]
  set queue {}
  foreach bt [$block getBTerms] {
    if {[$bt getIoType] eq "INPUT" && [string match s_axis_* [$bt getName]] && [$bt getNet] ne "NULL"} {
      dict set depth [[$bt getNet] getName] 0
      lappend queue [$bt getNet]
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      set d [dict get $depth [$net getName]]
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        set pin [[$it getMTerm] getName]
        set step 0
        if {[is_register $inst]} {
          if {[$net getSigType] eq "CLOCK" || $pin in {SCD SCE RESET_B}} continue
          set step 1
        } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
          continue
        }
        foreach o [$inst getITerms] {
          set out [$o getNet]
          if {![$o isOutputSignal] || $out eq "NULL" || [dict exists $depth [$out getName]]} continue
          dict set depth [$out getName] [expr {$d + $step}]
          lappend next $out
        }
      }
    }
    set queue $next
  }
  return $depth
}
# The ECO adds no stage, so its latency must equal the base's as measured here.
proc latency_counts {block} {
  set depth [register_depth $block]
  set counts [dict create]
  foreach bt [$block getBTerms] {
    if {![string match m_axis_* [$bt getName]] || [$bt getNet] eq "NULL"} continue
    set net [$bt getNet]
    if {![dict exists $depth [$net getName]]} continue
    dict lappend counts [dict get $depth [$net getName]] [$bt getName]
  }
  return $counts
}
set base_counts [latency_counts $base]
set counts [latency_counts $eco]
dict for {stages names} $base_counts { note [format "%-24s %6d  %s" "base latency, outputs" $stages "[llength $names] of m_axis_*"] }
dict for {stages names} $counts { note [format "%-24s %6d  %s" "latency, outputs" $stages "[llength $names] of m_axis_*"] }
expect {[dict size $base_counts] == 1 && [dict keys $counts] eq [dict keys $base_counts]} \
  "latency [dict keys $counts] cycles at every video output, the base's [dict keys $base_counts]"

close $fh
finish_checks check_eco

# ============================================================================
# floorplan_boxes.tcl : floorplan by unit, as CSV
# ============================================================================
# openroad -no_init -exit scripts/floorplan_boxes.tcl with PICTURE_DB and PICTURE_CSV set
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $THREADS
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set fh [open $::env(PICTURE_CSV) w]

proc row {kind label detail box} {
  puts $::fh [join [concat [list $kind [string map {\\ "" , _} $label] $detail] [lmap v $box {format %.3f $v}]] ,]
}
proc rect_um {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# ---- outline and ring region ------------------------------------------------------------------------
row die die "" [die_box]
row core core "" [core_box]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
row region ring_region "" [list $core_x0 [expr {$core_y1 - $RING_REGION_HEIGHT}] [expr {$core_x0 + $RING_REGION_WIDTH}] $core_y1]

# ---- SRAMs and their pin edges ------------------------------------------------------------------------
set macros 0
foreach macro [macro_insts] {
  lassign [curve_of $macro] curve bank
  if {$curve eq ""} { error "SRAM [$macro getName] belongs to no curve" }
  set bank [string index $bank end]
  row macro $curve $bank [inst_box $macro]
  set pins {}
  foreach it [$macro getITerms] {
    if {[$it getNet] eq "NULL" || [[$it getNet] getSigType] ne "SIGNAL"} continue
    lappend pins [rect_um [$it getBBox]]
  }
  if {[llength $pins]} {
    row macro_pins $curve $bank [list [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 0}]] [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 1}]] \
      [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 2}]] [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 3}]]]
  }
  incr macros
}

# ---- standard cells by unit -----------------------------------------------------------------------
# Grouped as flow/place.tcl groups them: a register by its own unit, any other cell by the unit
# whose registers or macro inputs are the only ones that it reaches.
proc sequential {inst} { set master [$inst getMaster]; expr {[$master isBlock] || [$master isSequential]} }
proc unit_of {inst} {
  if {[regexp {^u_([a-z_]+)[.]} [string map {\\ ""} [$inst getName]] -> unit]} { return $unit }
  return ""
}
array set reaches {}
proc reached_units {inst} {
  global reaches
  set id [$inst getId]
  if {[info exists reaches($id)]} { return $reaches($id) }
  set reaches($id) {}
  set units {}
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
    if {[llength [[$it getNet] getBTerms]]} { lappend units port }
    foreach load [[$it getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[sequential $other]} { lappend units [unit_of $other] } else { lappend units {*}[reached_units $other] }
    }
  }
  set reaches($id) [lsort -unique $units]
}

# Clock buffers and muxes would take the unit of their sinks, so they are a class of their own.
proc drives_clock {inst} {
  set outputs 0
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
    if {[[$it getNet] getSigType] ne "CLOCK"} { return 0 }
    incr outputs
  }
  return [expr {$outputs > 0}]
}

array set classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string match spare_* $name]} {
    set class spare
  } elseif {[sequential $inst]} {
    set class [unit_of $inst]
  } elseif {[drives_clock $inst]} {
    set class clock
  } else {
    set units [reached_units $inst]
    set class [expr {[llength $units] > 1 ? "shared" : [lindex $units 0]}]
  }
  if {$class eq ""} { set class other }
  incr classes($class)
  row cell $class [$master getName] [inst_box $inst]
}

# ---- pins by edge ------------------------------------------------------------------------------------
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    lassign [rect_um [$bpin getBBox]] x0 y0 x1 y1
    set gaps [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    row pin [$bterm getName] $edge [list $x0 $y0 $x1 $y1]
    incr pins
  }
}

# ---- pixel clock trunk and designed tree ----------------------------------------------------------
# From the clock pin through the trunk buffers to the root, and through the tree's nodes to the taps.
# Routed nets give their wires; unrouted ones a line from the driver to every load.
proc centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set tree_cell {^clk_(trunk|upper|channel|band|west|east)_buffer_}
set port_net [[$block findBTerm $CTS_CLOCK_PORT] getNet]
set nets {}
foreach it [$port_net getITerms] {
  if {[$it isInputSignal] && [regexp {^clk_trunk_buffer_} [[$it getInst] getName]]} { set nets [list $port_net trunk] }
}
set clock_cells 0
set clock_wires 0
set clock_links 0
while {[llength $nets]} {
  set nets [lassign $nets net level]
  if {$net eq $port_net} {
    set driver [centre [rect_um [[$block findBTerm $CTS_CLOCK_PORT] getBBox]]]
  } else {
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [centre [inst_box [$it getInst]]] } }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        row clock_wire [$net getName] $level [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        incr clock_wires
      }
    }
  }
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set load [$it getInst]
    if {![regexp $tree_cell [$load getName] -> kind]} continue
    set cell_level [expr {$kind eq "trunk" ? "trunk" : $kind eq "upper" ? "node" : "tap"}]
    row clock_cell [$load getName] $cell_level [inst_box $load]
    incr clock_cells
    if {$wire eq "NULL"} {
      row clock_link [$net getName] $level [concat $driver [centre [inst_box $load]]]
      incr clock_links
    }
    if {$cell_level eq "tap"} continue
    foreach out [$load getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] [expr {$kind eq "trunk" ? "trunk" : "tree"}] }
    }
  }
}
close $fh

# ---- summary --------------------------------------------------------------------------------------
say "$::env(PICTURE_CSV): $macros SRAMs, $pins pins, $clock_cells trunk and tree cells, $clock_wires clock wire segments, $clock_links clock links"
foreach class [lsort [array names classes]] { say [format "  %-16s %6d cells" $class $classes($class)] }

# ============================================================================
# reset_tree.tcl : designed buffer tree of the pixel reset
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set out $BUILD/reset_tree
file mkdir $out
set_thread_count $THREADS

load_db place {slow fast}
read_flow_sdc
apply_rc
apply_routing_settings
apply_dont_use

set block [ord::get_db_block]
set report {}
proc note {line} { lappend ::report $line; say $line }

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "cell $name not in the libraries" }
  return $master
}

proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return ""
}

proc loads_of {net} {
  return [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
}

proc connected {inst direction} {
  set check [expr {$direction eq "in" ? "isInputSignal" : "isOutputSignal"}]
  return [lmap it [$inst getITerms] {expr {[$it $check] && [$it getNet] ne "NULL" ? $it : [continue]}}]
}

proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $name]} { return buffer }
  if {[regexp {^sg13g2_inv_[0-9]+$} $name]} { return inverter }
  return other
}

proc is_sink {it} { return [expr {[[$it getMTerm] getName] eq $::RESET_TREE_SINK_PIN}] }

proc pin_xy {it} {
  lassign [$it getAvgXY] found x y
  if {!$found} {
    lassign [inst_box [$it getInst]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return [list [um $x] [um $y]]
}

# Ports in the fan-in of a net, a few cells deep.
proc fanin_ports {net depth} {
  set ports [lmap bt [$net getBTerms] {$bt getName}]
  set driver [driver_of $net]
  if {$driver eq "" || $depth == 0} { return $ports }
  foreach it [connected [$driver getInst] in] { lappend ports {*}[fanin_ports [$it getNet] [expr {$depth - 1}]] }
  return [lsort -unique $ports]
}

# ---- the distribution's root: from the synchronizer through the test-mode select -------------------------
set source_pins [get_pins -quiet $RESET_TREE_SOURCE]
if {[llength $source_pins] != 1} { error "reset source $RESET_TREE_SOURCE matches [llength $source_pins] pins, not one" }
set source_name [get_full_name $source_pins]
set source_inst [sta::sta_to_db_inst [$source_pins instance]]
set net [[$source_inst findITerm [string range $source_name [expr {[string last / $source_name] + 1}] end]] getNet]

set select {}
while 1 {
  set loads [loads_of $net]
  set tree_loads [lmap it $loads {expr {[is_sink $it] || [cell_kind [$it getInst]] ne "other" ? $it : [continue]}}]
  if {[llength $tree_loads]} break
  if {[llength $loads] != 1} { error "reset net [$net getName] has [llength $loads] loads and none of them is a buffer or a sink" }
  set load [lindex $loads 0]
  set inst [$load getInst]
  foreach it [connected $inst in] {
    if {$it eq $load} continue
    if {$TEST_MODE_PORT ni [fanin_ports [$it getNet] 3]} {
      error "[$inst getName] on the reset path takes [[$it getMTerm] getName] from outside the test-mode select"
    }
  }
  set outputs [connected $inst out]
  if {[llength $outputs] != 1} { error "[$inst getName] on the reset path has [llength $outputs] outputs" }
  lappend select "[$inst getName] ([[$inst getMaster] getName])"
  set net [[lindex $outputs 0] getNet]
}
set root_net $net
set root_driver [driver_of $root_net]
if {$root_driver eq ""} { error "reset root net [$root_net getName] has no driver" }
note "source $source_name, through {$select}, root net [$root_net getName] driven by [[$root_driver getInst] getName]"

# ---- the buffering that repair left, and the sinks below it --------------------------------------------------
set old_buffers {}
set old_nets {}
set sinks {}
proc collect {net depth} {
  global old_buffers old_nets sinks
  if {[llength [$net getBTerms]]} { error "reset net [$net getName] reaches a port" }
  set deepest $depth
  foreach it [loads_of $net] {
    set inst [$it getInst]
    switch [cell_kind $inst] {
      buffer {
        lappend old_buffers $inst
        set below [[$inst findITerm X] getNet]
        lappend old_nets $below
        set deepest [expr {max($deepest, [collect $below [expr {$depth + 1}]])}]
      }
      inverter { error "inverter [$inst getName] in the reset distribution: the tree keeps no polarity" }
      default { lappend sinks $it }
    }
  }
  return $deepest
}
set old_levels [collect $root_net 0]
set reset_sinks [lmap it $sinks {expr {[is_sink $it] ? $it : [continue]}}]
if {![llength $reset_sinks]} { error "no $RESET_TREE_SINK_PIN pin below [$root_net getName]" }
set other_sinks [lmap it $sinks {expr {[is_sink $it] ? [continue] : "[[$it getInst] getName]/[[$it getMTerm] getName]"}}]
note "sinks: [llength $sinks] ([llength $reset_sinks] $RESET_TREE_SINK_PIN pins, others {$other_sinks})"
note "before: [llength $old_buffers] buffers of the placement repair, $old_levels levels"

# ---- slew, insertion and slack of the distribution, each loaded corner ------------------------------------------
proc pin_slews {pins scene} {
  set worst 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -scenes $scene -digits 4 $pin
    set text [string trim [sta::redirect_string_end]]
    if {![regexp {^\S+ \^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)$} $text -> rise_min rise_max fall_min fall_max]} {
      error "report_slews: unparsed answer '$text'"
    }
    set worst [expr {max($worst, $rise_max, $fall_max)}]
  }
  return $worst
}

proc sta_pin {it} {
  set pin [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for [[$it getInst] getName]/[[$it getMTerm] getName]" }
  return $pin
}
proc sta_pins {iterms} { return [lmap it $iterms {sta_pin $it}] }

proc tree_pins {net} {
  set pins {}
  foreach it [loads_of $net] {
    lappend pins $it
    if {[cell_kind [$it getInst]] eq "buffer"} { lappend pins {*}[tree_pins [[[$it getInst] findITerm X] getNet]] }
  }
  return $pins
}

# Worst slack of the reset pins' recovery (max) or removal (min) checks, and the latest arrival
# below the root driver, in one scene.
proc sink_checks {delay scene} {
  global reset_sinks root_driver
  set root_pin [get_full_name [sta_pin $root_driver]]
  set paths [find_timing_paths -path_delay $delay -to [sta_pins $reset_sinks] -scenes $scene \
               -group_path_count [llength $reset_sinks] -endpoint_path_count 1]
  if {[llength $paths] != [llength $reset_sinks]} {
    error "$delay checks at $scene: [llength $paths] paths for [llength $reset_sinks] reset pins"
  }
  set worst ""
  set insertion 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    set start ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      if {[get_full_name [get_property $point pin]] eq $root_pin} { set start $arrival }
    }
    if {$start eq ""} { error "$delay path to [get_full_name [get_property $path endpoint]] misses $root_pin" }
    set insertion [expr {max($insertion, $arrival - $start)}]
  }
  return [list $worst $insertion]
}

set figures {}
proc measure {label} {
  global root_net figures
  estimate_parasitics -placement
  set pins [sta_pins [tree_pins $root_net]]
  foreach scene [sta::scenes] {
    lassign [sink_checks max $scene] recovery insertion
    lassign [sink_checks min $scene] removal
    lappend figures [format "%-8s %-7s %8.3f %13.3f %12.3f %11.3f" \
                       $label $scene [pin_slews $pins $scene] $insertion $recovery $removal]
    say [lindex $figures end]
  }
}
measure repair

# ---- take the repair buffers out ----------------------------------------------------------------------------------
foreach it $sinks { $it disconnect }
foreach inst $old_buffers { odb::dbInst_destroy $inst }
foreach net $old_nets {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "net [$net getName] still connected" }
  odb::dbNet_destroy $net
}
if {[llength [$root_net getITerms]] != 1} { error "root net [$root_net getName] keeps loads outside the distribution" }

# ---- clusters, from the sinks up -----------------------------------------------------------------------------------
# Split a set of nodes into groups at the longer side of its box, each half taking groups in
# proportion to its nodes, until every group holds at most the fanout limit.
proc split_nodes {nodes groups} {
  if {$groups <= 1} { return [list $nodes] }
  set xs [lmap node $nodes {lindex $node 2}]
  set ys [lmap node $nodes {lindex $node 3}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 2 : 3}] $nodes]
  set left [expr {$groups / 2}]
  set cut [expr {[llength $nodes] * $left / $groups}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                 [split_nodes [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

proc centroid {nodes} {
  set sx 0.0
  set sy 0.0
  foreach node $nodes { set sx [expr {$sx + [lindex $node 2]}]; set sy [expr {$sy + [lindex $node 3]}] }
  return [list [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]]
}

# Off the macros and their halos, to the nearest side.
proc clear_of_macros {x y} {
  foreach macro [block_insts] {
    lassign [inst_box $macro] x0 y0 x1 y1
    set x0 [expr {$x0 - $::MACRO_HALO - 2}]
    set y0 [expr {$y0 - $::MACRO_HALO - 2}]
    set x1 [expr {$x1 + $::MACRO_HALO + 2}]
    set y1 [expr {$y1 + $::MACRO_HALO + 2}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $moves 0] distance x y
  }
  lassign [core_box] cx0 cy0 cx1 cy1
  return [list [expr {min(max($x, $cx0 + 5), $cx1 - 5)}] [expr {min(max($y, $cy0 + 5), $cy1 - 5)}]]
}

# Nodes are {sink ITERM x y} or {cluster CHILDREN x y}.
set nodes [lmap it $sinks {list sink $it {*}[pin_xy $it]}]
while {[llength $nodes] > 1 || [lindex $nodes 0 0] eq "sink"} {
  set next {}
  foreach group [split_nodes $nodes [expr {int(ceil(double([llength $nodes]) / $RESET_TREE_FANOUT))}]] {
    if {[llength $group] > $RESET_TREE_FANOUT} { error "a cluster of [llength $group] nodes" }
    lappend next [list cluster $group {*}[clear_of_macros {*}[centroid $group]]]
  }
  set nodes $next
}

# ---- buffers and nets, from the root down -------------------------------------------------------------------------
set small [master_of [lindex $RESET_TREE_CELLS 0]]
set tree_buffers {}
set tree_nets [list $root_net]
proc place_buffer {name x y} {
  global block small tree_buffers
  if {[$block findInst $name] ne "NULL"} { error "instance $name exists already" }
  set inst [odb::dbInst_create $block $small $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend tree_buffers $inst
  return $inst
}
proc output_net {inst name} {
  global block tree_nets
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm X] connect $net
  lappend tree_nets $net
  return $net
}

# A load farther from its driver than the spacing is reached through repeaters on the straight line.
set repeaters 0
proc join_load {net from load to} {
  global RESET_TREE_SPACING RESET_TREE_PREFIX repeaters
  lassign $from x0 y0
  lassign $to x1 y1
  set stages [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $RESET_TREE_SPACING)) - 1}]
  for {set k 1} {$k <= $stages} {incr k} {
    set fraction [expr {double($k) / ($stages + 1)}]
    lassign [clear_of_macros [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]] x y
    set repeater [place_buffer ${RESET_TREE_PREFIX}_repeater_$repeaters $x $y]
    [$repeater findITerm A] connect $net
    set net [output_net $repeater ${RESET_TREE_PREFIX}_repeater_net_$repeaters]
    incr repeaters
  }
  $load connect $net
}

array set made {}
proc build {node net from level} {
  global made RESET_TREE_PREFIX
  lassign $node kind item x y
  if {$kind eq "sink"} { join_load $net $from $item [list $x $y]; return }
  set index [expr {[info exists made($level)] ? $made($level) : 0}]
  set made($level) [expr {$index + 1}]
  set buffer [place_buffer ${RESET_TREE_PREFIX}_${level}_$index $x $y]
  join_load $net $from [$buffer findITerm A] [list $x $y]
  set below [output_net $buffer ${RESET_TREE_PREFIX}_net_${level}_$index]
  foreach child $item { build $child $below [list $x $y] [expr {$level + 1}] }
}
# The root buffer stands beside the select, whose small gate would otherwise drive the trunk.
set top [lindex $nodes 0]
lset top 2 [lindex [clear_of_macros {*}[pin_xy $root_driver]] 0]
lset top 3 [lindex [clear_of_macros {*}[pin_xy $root_driver]] 1]
build $top $root_net [pin_xy $root_driver] 1
note "tree: [llength $tree_buffers] buffers, [array size made] cluster levels with {[lmap level [lsort -integer [array names made]] {set made($level)}]} buffers, $repeaters repeaters"

# ---- sizes: the smallest buffer under the target slew at the reporting corner -----------------------------------------
proc resize {} {
  global tree_buffers RESET_TREE_CELLS RESET_TREE_TARGET_SLEW REPORT_CORNER
  set changed 0
  foreach inst $tree_buffers {
    set net [[$inst findITerm X] getNet]
    if {[pin_slews [sta_pins [loads_of $net]] $REPORT_CORNER] <= $RESET_TREE_TARGET_SLEW} continue
    set size [lsearch $RESET_TREE_CELLS [[$inst getMaster] getName]]
    if {$size + 1 >= [llength $RESET_TREE_CELLS]} continue
    $inst swapMaster [master_of [lindex $RESET_TREE_CELLS [expr {$size + 1}]]]
    incr changed
  }
  return $changed
}
# Sized again once legal, as the legaliser moves buffers off their centroids.
foreach pass {placed legal} {
  set total 0
  for {set round 1} {$round <= $RESET_TREE_SIZING_ROUNDS} {incr round} {
    estimate_parasitics -placement
    set changed [resize]
    say "sizing, $pass, round $round: $changed buffers upsized"
    incr total $changed
    if {!$changed} break
  }
  if {$pass eq "placed" || $total} { detailed_placement }
}

# ---- legal placement, kept by the later repairs ------------------------------------------------------------------------
global_connect
check_placement -verbose
foreach inst $tree_buffers { $inst setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }

# ---- report ----------------------------------------------------------------------------------------------------------
proc depths {net depth} {
  global depth_of sink_depths
  foreach it [loads_of $net] {
    set inst [$it getInst]
    if {[cell_kind $inst] eq "buffer"} {
      lappend depth_of($depth) [[$inst getMaster] getName]
      depths [[$inst findITerm X] getNet] [expr {$depth + 1}]
    } else {
      lappend sink_depths [expr {$depth - 1}]
    }
  }
}
array set depth_of {}
set sink_depths {}
depths $root_net 1
note [format "levels: %d to %d buffers from the root to a sink" \
        [tcl::mathfunc::min {*}$sink_depths] [tcl::mathfunc::max {*}$sink_depths]]
foreach depth [lsort -integer [array names depth_of]] {
  set cells [dict create]
  foreach name $depth_of($depth) { dict incr cells $name }
  note [format "  level %d: %2d buffers %s" $depth [llength $depth_of($depth)] $cells]
}
measure tree
note [format "%-8s %-7s %8s %13s %12s %11s" buffers corner slew_ns insertion_ns recovery_ns removal_ns]
foreach line $figures { note $line }

set worst [pin_slews [sta_pins [tree_pins $root_net]] $REPORT_CORNER]
if {$worst > $RESET_TREE_MAX_SLEW} {
  error [format "reset tree slew %.3f ns at %s over the bound of %.3f ns" $worst $REPORT_CORNER $RESET_TREE_MAX_SLEW]
}
note [format "slew at %s: %.3f ns, target %.3f ns, bound %.3f ns" $REPORT_CORNER $worst $RESET_TREE_TARGET_SLEW $RESET_TREE_MAX_SLEW]

set fh [open $out/reset_tree.txt w]
puts $fh "placement estimates, ideal clocks, flow SDC ($FLOW_MODE)"
puts $fh [join $report \n]
close $fh

report_stage_timing reset_tree $out
record_stage reset_tree $out
report_stage_summary reset_tree $out/summary.txt
write_db $out/$DESIGN.odb

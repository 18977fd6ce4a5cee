# ============================================================================
# spares.tcl : spare cell groups on free sites
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]
set out $BUILD/spares
file mkdir $out
set_thread_count $THREADS

load_db reset_tree {slow fast}
read_flow_sdc
apply_rc

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [site_size] site_w row_h

# ---- free sites -------------------------------------------------------------------------------------
# Each row's free intervals in um, from every placed cell, each macro with its halo, and the grading
# tiles' channels, which the ECO provision keeps under 60% density.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] rx ry
  set box [$row getBBox]
  lappend rows [list [um $ry] [$row getOrient] [um [$box xMin]] [um [$box xMax]]]
}
set rows [lsort -real -index 0 $rows]
array set rows_at {}
for {set i 0} {$i < [llength $rows]} {incr i} {
  lappend rows_at([expr {round(([lindex $rows $i 0] - $core_y0) / $row_h)}]) $i
}

proc rows_under {y0 y1} {
  set found {}
  set first [expr {int(floor(($y0 - $::core_y0) / $::row_h + 1e-6))}]
  set last [expr {int(ceil(($y1 - $::core_y0) / $::row_h - 1e-6)) - 1}]
  for {set n $first} {$n <= $last} {incr n} {
    if {[info exists ::rows_at($n)]} { lappend found {*}$::rows_at($n) }
  }
  return $found
}

array set taken {}
proc take {x0 y0 x1 y1} {
  foreach i [rows_under $y0 $y1] { lappend ::taken($i) [list $x0 $x1] }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  lassign [inst_box $inst] x0 y0 x1 y1
  if {[[$inst getMaster] isBlock]} {
    take [expr {$x0 - $MACRO_HALO}] [expr {$y0 - $MACRO_HALO}] [expr {$x1 + $MACRO_HALO}] [expr {$y1 + $MACRO_HALO}]
  } else {
    take $x0 $y0 $x1 $y1
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set tiles [dict create]
foreach macro [macro_insts] { dict lappend tiles [lindex [curve_of $macro] 0] [inst_box $macro] }
# The gaps between neighbouring tiles carry the wiring between the tiles and the band: no spare stands
# in them (in a first trial spares there detoured a sum-stage net to 0.197 pF, 1 ns of setup).
set tile_boxes {}
dict for {tile boxes} $tiles {
  lassign [lsort -real -index 1 $boxes] lower upper
  lappend tile_boxes [list [lindex $lower 0] [lindex $lower 1] [lindex $upper 2] [lindex $upper 3]]
}
foreach a $tile_boxes {
  foreach b $tile_boxes {
    set gap [expr {[lindex $b 0] - [lindex $a 2]}]
    if {abs([lindex $a 1] - [lindex $b 1]) > 1.0 || $gap <= 0 || $gap > 2 * $TILE_GAP} continue
    take [expr {[lindex $a 2] - $MACRO_HALO}] [lindex $a 1] [expr {[lindex $b 0] + $MACRO_HALO}] [lindex $a 3]
  }
}

set channels [dict create]
foreach tile $CTS_TIGHT_TILES {
  lassign [lsort -real -index 1 [dict get $tiles $tile]] lower upper
  dict set channels $tile [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
}

# The free site nearest a point that takes a cell of the given width: {distance row x}, or {}.
proc nearest_site {tx ty width radius} {
  set best {}
  set order [lsort -real -index 1 [lmap i [rows_under [expr {$ty - $radius}] [expr {$ty + $radius}]] {
    list $i [expr {abs([lindex $::rows $i 0] + $::row_h / 2 - $ty)}] }]]
  foreach entry $order {
    lassign $entry i dy
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set rx0 [lindex $::rows $i 2]
    foreach interval $::free($i) {
      lassign $interval a b
      set a [expr {$rx0 + ceil(($a - $rx0) / $::site_w - 1e-6) * $::site_w}]
      if {$b - $a < $width - 1e-6} continue
      set x [expr {min(max($tx - $width / 2, $a), $b - $width)}]
      set x [expr {$rx0 + floor(($x - $rx0) / $::site_w + 1e-6) * $::site_w}]
      if {$x < $a - 1e-6} { set x $a }
      set d [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $i $x] }
    }
  }
  return $best
}

proc occupy_box {x0 y0 x1 y1} {
  foreach i [rows_under $y0 $y1] { occupy $i $x0 [expr {$x1 - $x0}] }
}

proc occupy {i x width} {
  set kept {}
  foreach interval $::free($i) {
    lassign $interval a b
    if {$x + $width <= $a + 1e-6 || $x >= $b - 1e-6} { lappend kept $interval; continue }
    if {$x > $a + 1e-6} { lappend kept [list $a $x] }
    if {$x + $width < $b - 1e-6} { lappend kept [list [expr {$x + $width}] $b] }
  }
  set ::free($i) $kept
}

# ---- groups ----------------------------------------------------------------------------------------
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "cell $name not in the libraries" }
  return $master
}

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
  }
  return $pins
}

# A group: {name target_x target_y cells}, each cell {master role clock_net}.
set groups {}

proc mean_place {points} {
  set n [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / $n}] \
               [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / $n}]]
}

# The sum stage's logic lies between the base nets that the change reads and the sum registers, which
# may stand on either side of an SRAM: the groups of a tile are centred on the median place of those
# nets' drivers and of the registers, which lies among the more numerous operands.
proc sum_stage_centre {tile} {
  set points {}
  set found 0
  set reads [dict get $::SPARE_PATCH_READS $tile]
  foreach name $reads {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach it [$net getITerms] {
      if {![$it isOutputSignal]} continue
      lassign [inst_box [$it getInst]] x0 y0 x1 y1
      lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      incr found
    }
  }
  if {$found < [llength $reads] / 2} { error "$tile: only $found of the [llength $reads] nets that the change reads found" }
  foreach inst [$::block getInsts] {
    if {![string match "u_${tile}.value*" [string map {\\ ""} [$inst getName]]]} continue
    if {![[$inst getMaster] isSequential]} continue
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set n [llength $points]
  return [list [lindex [lsort -real [lmap p $points {lindex $p 0}]] [expr {$n / 2}]] \
               [lindex [lsort -real [lmap p $points {lindex $p 1}]] [expr {$n / 2}]]]
}

# A stage gate's spare flops stand among the registers of that gate.
proc gate_centre {net} {
  set points {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    lassign [inst_box [$it getInst]] x0 y0 x1 y1
    lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  if {![llength $points]} { error "clock net [$net getName] has no sinks" }
  return [mean_place $points]
}

proc gate_clock {tile stage} {
  set gate [$::block findInst "u_${tile}.u_stage_${stage}_gate.u_cell"]
  if {$gate eq "NULL"} { error "no clock gate u_${tile}.u_stage_${stage}_gate.u_cell" }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { error "[$gate getName] drives no clock" }
  return $net
}

set pix_clock [[$block findBTerm $CTS_CLOCK_PORT] getNet]

# Beside each grading tile's sum stage: its share of the patch times the factor, in groups of at most
# SPARE_GROUP_CELLS logic cells, each with a wire buffer, diodes and delay cells. Apart from them, each clock
# gate that the patch touches gets its flops among its own registers.
set tile_groups [dict create]
dict for {tile needs} $SPARE_PATCH_CELLS {
  lassign [sum_stage_centre $tile] tx ty
  set logic {}
  foreach {master count} $needs {
    if {$master eq $SPARE_FLOP} continue
    for {set k 0} {$k < int(ceil($count * $SPARE_FACTOR))} {incr k} { lappend logic [list $master logic {}] }
  }
  set count [expr {int(ceil(double([llength $logic]) / $SPARE_GROUP_CELLS))}]
  for {set g 0} {$g < $count} {incr g} {
    set cells {}
    for {set k $g} {$k < [llength $logic]} {incr k $count} { lappend cells [lindex $logic $k] }
    for {set k 0} {$k < $SPARE_WIRE_BUFFERS} {incr k} { lappend cells [list $SPARE_WIRE_BUFFER logic {}] }
    for {set k 0} {$k < $SPARE_DIODES} {incr k} { lappend cells [list $SPARE_DIODE diode {}] }
    for {set k 0} {$k < $SPARE_DELAYS} {incr k} { lappend cells [list $SPARE_DELAY_CELL delay {}] }
    lappend groups [list "${tile}_[expr {$g + 1}]" $tx $ty $cells]
    dict lappend tile_groups $tile [lindex $groups end]
  }
  foreach stage $SPARE_PATCH_STAGES {
    set clock [gate_clock $tile $stage]
    set cells {}
    for {set k 0} {$k < $SPARE_FLOPS_PER_GATE} {incr k} { lappend cells [list $SPARE_FLOP flop $clock] }
    lappend groups [list "${tile}_stage_${stage}" {*}[gate_centre $clock] $cells]
  }
}

# A grading channel takes its tile's groups only while its density stays within SPARE_CHANNEL_LIMIT.
proc area_in {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    lassign [inst_box $inst] ix0 iy0 ix1 iy1
    set w [expr {min($ix1, $x1) - max($ix0, $x0)}]
    set h [expr {min($iy1, $y1) - max($iy0, $y0)}]
    if {$w > 0 && $h > 0} { set area [expr {$area + $w * $h}] }
  }
  return $area
}
proc planned_area {groups} {
  set area 0.0
  set inputs 0
  foreach group $groups {
    foreach cell [lindex $group 3] {
      set master [master_of [lindex $cell 0]]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr inputs [llength [signal_inputs $master]]
    }
  }
  set tie [master_of sg13g2_tielo]
  return [expr {$area + ceil($inputs / double($::SPARE_TIE_LOADS)) * [um [$tie getWidth]] * [um [$tie getHeight]]}]
}
set excluded {}
dict for {tile box} $channels {
  lassign $box x0 y0 x1 y1
  set rows_area [expr {($x1 - $x0) * floor(($y1 - $y0) / $row_h) * $row_h}]
  set density [expr {[area_in $box] / $rows_area}]
  set with [expr {$density + [planned_area [dict get $tile_groups $tile]] / $rows_area}]
  set admitted [expr {$with <= $SPARE_CHANNEL_LIMIT}]
  if {!$admitted} { lappend excluded $box }
  say [format "channel %-16s density %.1f%%, %.1f%% with its spares: %s" $tile [expr {100 * $density}] \
    [expr {100 * $with}] [expr {$admitted ? "spares may stand in it" : "kept clear of spares"}]]
}

array set free {}
for {set i 0} {$i < [llength $rows]} {incr i} {
  lassign [lindex $rows $i] ry orient rx0 rx1
  set intervals {}
  set x $rx0
  set spans [expr {[info exists taken($i)] ? [lsort -real -index 0 $taken($i)] : {}}]
  foreach span $spans {
    lassign $span a b
    if {$a > $x + 1e-6} { lappend intervals [list $x [expr {min($a, $rx1)}]] }
    set x [expr {max($x, $b)}]
    if {$x >= $rx1} break
  }
  if {$x < $rx1 - 1e-6} { lappend intervals [list $x $rx1] }
  set free($i) $intervals
}


# The sparse grid: one group in each grid cell whose centre is not over a macro, its halo or a grading
# tile's channel.
lassign $SPARE_GRID columns grid_rows
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $grid_rows} {incr r} {
    set gx [expr {$core_x0 + ($c + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set gy [expr {$core_y0 + ($r + 0.5) * ($core_y1 - $core_y0) / $grid_rows}]
    set over 0
    foreach macro [macro_insts] {
      lassign [inst_box $macro] x0 y0 x1 y1
      if {$gx > $x0 - $MACRO_HALO && $gx < $x1 + $MACRO_HALO && $gy > $y0 - $MACRO_HALO && $gy < $y1 + $MACRO_HALO} { set over 1 }
    }
    foreach channel [dict values $channels] {
      lassign $channel x0 y0 x1 y1
      if {$gx > $x0 && $gx < $x1 && $gy > $y0 && $gy < $y1} { set over 1 }
    }
    if {$over} continue
    set cells {}
    foreach {master count} $SPARE_GRID_GROUP {
      for {set k 0} {$k < $count} {incr k} { lappend cells [list $master logic {}] }
    }
    for {set k 0} {$k < $SPARE_GRID_FLOPS} {incr k} {
      lappend cells [list $SPARE_FLOP flop $pix_clock]
      lappend cells [list sg13g2_mux2_1 hold_mux $k]
    }
    for {set k 0} {$k < $SPARE_GRID_DIODES} {incr k} { lappend cells [list $SPARE_DIODE diode {}] }
    for {set k 0} {$k < $SPARE_GRID_DELAYS} {incr k} { lappend cells [list $SPARE_DELAY_CELL delay {}] }
    lappend groups [list "grid_[expr {$c + 1}]_[expr {$r + 1}]" $gx $gy $cells]
  }
}

# ---- cells, ties and connections -----------------------------------------------------------------------
# Every input is tied low through the group's own tie cells, at most SPARE_TIE_LOADS to a cell, but for
# a flop's reset, tied high so that the flop shifts, and its scan pins, which the scan stage stitches.
# A grid flop's D comes from its hold mux. Outputs stay open. Flops are left free of dont-touch until the
# final stage, because the scan stage and the tree builder connect their pins.

# The stage gates' flops are placed first, among their registers even in a channel kept clear of the
# groups, then the channels are closed.
set groups [concat [lsearch -all -inline -regexp -index 0 $groups {_stage_\d+$}] \
                   [lsearch -all -inline -not -regexp -index 0 $groups {_stage_\d+$}]]
set stage_groups [llength [lsearch -all -regexp -index 0 $groups {_stage_\d+$}]]
set spare_insts {}
set held_insts {}
set hold_flops {}
set report {}
set fh [open $out/spares.txt w]
set placed_groups 0
foreach group $groups {
  if {[incr placed_groups] == $stage_groups + 1} {
    foreach box $excluded { occupy_box {*}$box }
  }
  lassign $group name tx ty cells
  set insts {}
  set low_pins {}
  set high_pins {}
  set index 0
  set hold_muxes {}
  foreach cell $cells {
    lassign $cell master role clock
    set inst [odb::dbInst_create $block [master_of $master] [format "spare_%s_%02d" $name $index]]
    incr index
    lappend insts [list $inst $role]
    switch -- $role {
      flop {
        [$inst findITerm CLK] connect $clock
        lappend high_pins [$inst findITerm RESET_B]
        if {$clock eq $pix_clock} {
          lappend hold_flops $inst
        } else {
          lappend low_pins [$inst findITerm D]
        }
      }
      hold_mux {
        set flop [lindex $hold_flops end]
        set net [odb::dbNet_create $block "[$flop getName]_D"]
        [$inst findITerm X] connect $net
        [$flop findITerm D] connect $net
        $net setDoNotTouch 1
        foreach pin {A0 A1 S} { lappend low_pins [$inst findITerm $pin] }
      }
      diode {}
      default {
        foreach pin [signal_inputs [master_of $master]] { lappend low_pins [$inst findITerm $pin] }
      }
    }
  }
  foreach {level pins master output} [list low $low_pins sg13g2_tielo L_LO high $high_pins sg13g2_tiehi L_HI] {
    for {set k 0} {$k < [llength $pins]} {incr k $SPARE_TIE_LOADS} {
      set tie [odb::dbInst_create $block [master_of $master] [format "spare_%s_tie_%s_%d" $name $level [expr {$k / $SPARE_TIE_LOADS}]]]
      set net [odb::dbNet_create $block "[$tie getName]_level"]
      [$tie findITerm $output] connect $net
      foreach it [lrange $pins $k [expr {$k + $SPARE_TIE_LOADS - 1}]] { $it connect $net }
      $net setDoNotTouch 1
      set insts [linsert $insts 0 [list $tie tie]]
    }
  }

  # Ties first, so that they stand in the middle of the group, then the rest by size, largest first.
  set ordered [concat [lsearch -all -inline -index 1 $insts tie] \
    [lsort -decreasing -command {apply {{a b} {
      expr {[[[lindex $a 0] getMaster] getWidth] - [[[lindex $b 0] getMaster] getWidth]}}}} \
      [lsearch -all -inline -not -index 1 $insts tie]]]
  set farthest 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $ordered {
    lassign $entry inst role
    set width [um [[$inst getMaster] getWidth]]
    set site [nearest_site $tx $ty $width $SPARE_RADIUS]
    if {$site eq ""} { set site [nearest_site $tx $ty $width [expr {4 * $SPARE_RADIUS}]] }
    if {$site eq ""} { error "no free site for [$inst getName] within [expr {4 * $SPARE_RADIUS}] um of its group" }
    lassign $site d i x
    lassign [lindex $rows $i] ry orient
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $ry]
    $inst setPlacementStatus FIRM
    if {$role ne "flop"} { lappend held_insts $inst }
    occupy $i $x $width
    set cx [expr {$x + $width / 2}]
    set cy [expr {$ry + $row_h / 2}]
    set farthest [expr {max($farthest, hypot($cx - $tx, $cy - $ty))}]
    set sum_x [expr {$sum_x + $cx}]
    set sum_y [expr {$sum_y + $cy}]
    lappend spare_insts $inst
    puts $fh [format "%-36s %-22s %-9s %-28s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $role $name $x $ry]
  }
  set n [llength $ordered]
  if {$farthest > $SPARE_RADIUS} { say [format "group %s: farthest cell %.1f um away, beyond the %.0f um searched first" $name $farthest $SPARE_RADIUS] }
  lappend report [format "group %-22s %3d cells for (%7.1f %6.1f): centre %5.1f um away, farthest cell %5.1f um" \
    $name $n $tx $ty [expr {hypot($sum_x / $n - $tx, $sum_y / $n - $ty)}] $farthest]
}
close $fh
# Supplies first: global_connect passes over dont-touch cells, which run 21's sign-off found as 2,002
# supply pins on no net, every logic spare's and tie's.
global_connect
set unsupplied {}
foreach inst $spare_insts {
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getSigType] in {POWER GROUND} && [$it getNet] eq "NULL"} { lappend unsupplied [$inst getName]/[[$it getMTerm] getName] }
  }
}
if {[llength $unsupplied]} { error "[llength $unsupplied] spare supply pins on no net: [lrange $unsupplied 0 9]" }
foreach inst $held_insts { $inst setDoNotTouch 1 }

# ---- report ------------------------------------------------------------------------------------------
set by_master [dict create]
set area 0.0
foreach inst $spare_insts {
  dict incr by_master [[$inst getMaster] getName]
  set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set fh [open $out/groups.txt w]
puts $fh [join $report \n]
puts $fh "spare cells [llength $spare_insts] in [llength $groups] groups, [format %.0f $area] um2"
dict for {master count} [lsort -stride 2 -index 0 $by_master] { puts $fh [format "  %-24s %4d" $master $count] }
close $fh
say [join $report "\n\[sarez\] "]
say "spare cells [llength $spare_insts] in [llength $groups] groups, [format %.0f $area] um2"

check_placement -verbose
report_stage_summary spares $out/summary.txt
estimate_parasitics -placement
report_stage_timing spares $out
record_stage spares $out
write_db $out/$DESIGN.odb

# ============================================================================
# check_floorplan.tcl : floorplan and settings against the targets
# ============================================================================
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# ---- targets --------------------------------------------------------------------------------------
set T(util)          0.50     ;# (std cells + macros) / core at floorplan
set T(util_tol)      0.015    ;# stated tolerance at floorplan
set T(util_growth)   0.06     ;# placement's repair buffers may add at most this much
set T(aspect)        2.0      ;# core width : height
set T(aspect_tol)    0.01
set T(north)         {qual_hue grade_rotation grade_hue_gain}   ;# west to east
set T(south)         {qual_sat qual_luma grade_luma_gain}
set T(lower_orient)  MX       ;# lower macro of a tile, pins on its top edge
set T(upper_orient)  R0       ;# upper macro, pins on its bottom edge
set T(channel)       140.0    ;# um between a tile's macros
set T(channel_tol)   4.0      ;# the upper macro snaps up to the row grid (3.78 um)
set T(gap)           40.0     ;# um between tiles
set T(west)          420.0    ;# um from the west core edge to the first tile
set T(pos_tol)       4.0
set T(edge_tol)      4.0      ;# a tile row's outer edge lies within this of its core edge
set T(east_min)      270.0    ;# um east region: planned about 360, at most 25% less
set T(band_min)      280.0    ;# um middle band, at least (62.8% full clear of the keep-outs, specification section 7)
set T(halo_min)      1.0      ;# um keep-out around each macro, at least
set T(halo_max)      10.0     ;# and small enough that channels keep their rows
set T(max_layer)     Metal5
set T(no_layers)     {TopMetal2}
set T(supply_layer)  TopMetal1
set T(track_x)       0.48
set T(track_y)       0.42
set T(clock_east)    60.0     ;# um: pix_clk within this of the east core edge, the eastmost south pin
set T(eco_tiles)     {grade_rotation grade_hue_gain grade_luma_gain}
set T(eco_density)   0.60     ;# placement density of their channels, at most
set T(read_count)    32       ;# registers on each SRAM's data outputs
set T(read_distance) 18.90    ;# um from a read-data register to its macro's pin edge, at most (specification section 7)
# Port groups and their edges.
set T(edges) {
  W {s_axis_tvalid s_axis_tdata* s_axis_tuser s_axis_tlast}
  E {m_axis_tvalid m_axis_tdata* m_axis_tuser m_axis_tlast}
  N {ring_clk ring_rst_n ring_in_data* ring_in_frame ring_out_data* ring_out_frame}
  S {pix_clk pix_rst_n test_mode scan_en scan_in* scan_out*}
}
set T(north_west_only) {ring_*}                       ;# north pins stay above the west region
set T(south_west_only) {test_mode scan_en scan_in* scan_out*}

set fp_db    [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : [stage_db floorplan]}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : [stage_db place]}]
say "settings $FLOW_CONFIG"
say "floorplan $fp_db"
say "placed    $place_db"

proc near {a b tol} { return [expr {abs($a - $b) <= $tol}] }

# ---- 1. the settings ----------------------------------------------------------------------------------
expect {[near $CORE_UTILIZATION $T(util) 1e-6]} "setting CORE_UTILIZATION $CORE_UTILIZATION is the target $T(util)"
expect {[near $CORE_ASPECT_RATIO $T(aspect) 1e-6]} "setting CORE_ASPECT_RATIO $CORE_ASPECT_RATIO is $T(aspect):1"
expect {$TILES_NORTH eq $T(north)} "setting TILES_NORTH {$TILES_NORTH} is {$T(north)}"
expect {$TILES_SOUTH eq $T(south)} "setting TILES_SOUTH {$TILES_SOUTH} is {$T(south)}"
expect {$TILE_LOWER_ORIENT eq $T(lower_orient) && $TILE_UPPER_ORIENT eq $T(upper_orient)} \
  "setting orientations lower $TILE_LOWER_ORIENT / upper $TILE_UPPER_ORIENT are $T(lower_orient) / $T(upper_orient)"
expect {[near $TILE_CHANNEL $T(channel) 1e-6]} "setting TILE_CHANNEL $TILE_CHANNEL is $T(channel) um"
expect {[near $TILE_GAP $T(gap) 1e-6]} "setting TILE_GAP $TILE_GAP is $T(gap) um"
expect {[near $TILE_WEST_OFFSET $T(west) 1e-6]} "setting TILE_WEST_OFFSET $TILE_WEST_OFFSET is $T(west) um"
expect {$MACRO_HALO >= $T(halo_min) && $MACRO_HALO <= $T(halo_max)} "setting MACRO_HALO $MACRO_HALO um within \[$T(halo_min), $T(halo_max)\]"
expect {$MAX_ROUTING_LAYER eq $T(max_layer)} "setting MAX_ROUTING_LAYER $MAX_ROUTING_LAYER is $T(max_layer)"
expect {[lsearch -exact {Metal1 Metal2 Metal3 Metal4 Metal5} $MIN_ROUTING_LAYER] >= 0} "setting MIN_ROUTING_LAYER $MIN_ROUTING_LAYER is at most Metal5"
foreach l $T(no_layers) { expect {[lsearch -exact $FORBIDDEN_LAYERS $l] >= 0} "setting FORBIDDEN_LAYERS holds $l" }
expect {[lsort $TRACK_LAYERS] eq {Metal1 Metal2 Metal3 Metal4 Metal5} && [near $TRACK_X_PITCH $T(track_x) 1e-6] && [near $TRACK_Y_PITCH $T(track_y) 1e-6]} \
  "setting tracks $TRACK_X_PITCH x $TRACK_Y_PITCH on Metal1-5"
foreach {edge pats} $T(edges) {
  set var [dict get {W PINS_WEST E PINS_EAST N PINS_NORTH S {PINS_SOUTH_TEST PINS_SOUTH_CLOCK}} $edge]
  set have {}
  foreach v $var { set have [concat $have [set $v]] }
  expect {[lsort $have] eq [lsort $pats]} "setting pins on edge $edge: {$have}"
}
expect {[lindex $PINS_SOUTH_CLOCK end] eq "pix_clk"} "setting pix_clk is the eastmost south pin"

# ---- 2. the floorplan: utilisation, outline, keep-outs (its own database) -----------------------------------
set fpd [odb::dbDatabase_create]
odb::read_db $fpd $fp_db
set fpb [[$fpd getChip] getBlock]
set u [$fpb getDbUnitsPerMicron]
set r [$fpb getCoreArea]
set fcx0 [expr {[$r xMin] / double($u)}]; set fcy0 [expr {[$r yMin] / double($u)}]
set fcx1 [expr {[$r xMax] / double($u)}]; set fcy1 [expr {[$r yMax] / double($u)}]
set r [$fpb getDieArea]
set fdw [expr {([$r xMax] - [$r xMin]) / double($u)}]; set fdh [expr {([$r yMax] - [$r yMin]) / double($u)}]
set core_w [expr {$fcx1 - $fcx0}]; set core_h [expr {$fcy1 - $fcy0}]
set area 0.0
set fmacros {}
foreach inst [$fpb getInsts] {
  set m [$inst getMaster]
  if {[$m isFiller]} continue
  set area [expr {$area + [$m getWidth] * double([$m getHeight]) / $u / $u}]
  if {[$m isBlock]} { lappend fmacros $inst }
}
set util_fp [expr {$area / ($core_w * $core_h)}]
expect {[near $util_fp $T(util) $T(util_tol)]} [format "floorplan utilisation %.4f within %.3f of %.2f (core %.2f x %.2f um)" $util_fp $T(util_tol) $T(util) $core_w $core_h]
expect {[near [expr {$core_w / $core_h}] $T(aspect) $T(aspect_tol)]} [format "core aspect %.4f is %.1f:1" [expr {$core_w / $core_h}] $T(aspect)]
expect {[near [expr {$fdw / $fdh}] $T(aspect) $T(aspect_tol)]} [format "die aspect %.4f is %.1f:1" [expr {$fdw / $fdh}] $T(aspect)]
# Placement blockages cover each macro's keep-out (clipped to the core).
foreach inst $fmacros {
  set bb [$inst getBBox]
  set h [expr {round(($T(halo_min) - 0.001) * $u)}]
  set covered 0
  foreach b [$fpb getBlockages] {
    set br [$b getBBox]
    if {[$br xMin] <= max([$bb xMin] - $h, [expr {round($fcx0 * $u)}]) && [$br yMin] <= max([$bb yMin] - $h, [expr {round($fcy0 * $u)}]) &&
        [$br xMax] >= min([$bb xMax] + $h, [expr {round($fcx1 * $u)}]) && [$br yMax] >= min([$bb yMax] + $h, [expr {round($fcy1 * $u)}])} { set covered 1; break }
  }
  expect {$covered} "floorplan: keep-out of at least $T(halo_min) um around [$inst getName]"
}
# Cell names at the floorplan
set fp_names [dict create]
foreach inst [$fpb getInsts] { dict set fp_names [$inst getName] 1 }
odb::dbDatabase_destroy $fpd

# ---- 3. the placed design ---------------------------------------------------------------------------------
read_db $place_db
lassign [core_box] cx0 cy0 cx1 cy1
lassign [die_box] dx0 dy0 dx1 dy1
lassign [site_size] site_w row_h
set util [expr {([std_cell_area] + [block_area]) / (($cx1 - $cx0) * ($cy1 - $cy0))}]
expect {$util <= $T(util) + $T(util_tol) + $T(util_growth)} [format "placed utilisation %.4f at most %.3f" $util [expr {$T(util) + $T(util_tol) + $T(util_growth)}]]

# Macros by master, matched to curves by name; each tile = lower (bank0) + upper (bank1).
set macros [block_insts]
expect {[llength $macros] == 12} "12 macros ([llength $macros])"
array unset M
foreach inst $macros {
  expect {[[$inst getMaster] getName] eq $MACRO_MASTER} "[$inst getName] is a $MACRO_MASTER"
  set cb [curve_of $inst]
  if {$cb eq ""} { fail "[$inst getName] matches no curve"; continue }
  lassign $cb curve bank
  set M($curve,[expr {$bank eq $TILE_LOWER_BANK ? "lower" : "upper"}]) $inst
}

# The side of a macro that carries its signal pins, from the placed pin shapes.
proc pin_side {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  set n(N) 0; set n(S) 0; set n(E) 0; set n(W) 0
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getSigType] in {POWER GROUND}} continue
    foreach lr [$it getGeometries] {
      lassign $lr layer r
      set d(S) [expr {[um [$r yMin]] - $y0}]; set d(N) [expr {$y1 - [um [$r yMax]]}]
      set d(W) [expr {[um [$r xMin]] - $x0}]; set d(E) [expr {$x1 - [um [$r xMax]]}]
      set best S
      foreach s {N E W} { if {$d($s) < $d($best)} { set best $s } }
      incr n($best)
    }
  }
  set side S
  foreach s {N E W} { if {$n($s) > $n($side)} { set side $s } }
  return $side
}

set tiles {}
foreach row {north south} curves [list $T(north) $T(south)] {
  set prev_x1 ""
  set k 0
  foreach curve $curves {
    if {![info exists M($curve,lower)] || ![info exists M($curve,upper)]} { fail "tile $curve lacks a macro"; continue }
    set lo $M($curve,lower); set up $M($curve,upper)
    lassign [inst_box $lo] lx0 ly0 lx1 ly1
    lassign [inst_box $up] ux0 uy0 ux1 uy1
    expect {[$lo getOrient] eq $T(lower_orient) && [$up getOrient] eq $T(upper_orient)} \
      "tile $curve: lower [$lo getOrient], upper [$up getOrient]"
    set ls [pin_side $lo]; set us [pin_side $up]
    expect {$ls eq "N" && $us eq "S" && $ly1 <= $uy0} "tile $curve: pins face the channel (lower's on its $ls edge, upper's on its $us edge)"
    set ch [expr {$uy0 - $ly1}]
    expect {$ch >= $T(channel) - 0.001 && $ch <= $T(channel) + $T(channel_tol)} [format "tile %s: channel %.2f um (target %.0f, +%.1f)" $curve $ch $T(channel) $T(channel_tol)]
    expect {[near $lx0 $ux0 0.001]} "tile $curve: macros aligned in x"
    if {$k == 0} {
      expect {[near [expr {$lx0 - $cx0}] $T(west) $T(pos_tol)]} [format "row %s starts %.2f um from the west core edge (target %.0f)" $row [expr {$lx0 - $cx0}] $T(west)]
    } else {
      expect {[near [expr {$lx0 - $prev_x1}] $T(gap) $T(pos_tol)]} [format "gap before %s %.2f um (target %.0f)" $curve [expr {$lx0 - $prev_x1}] $T(gap)]
    }
    if {$row eq "north"} {
      expect {$cy1 - $uy1 >= -0.001 && $cy1 - $uy1 <= $T(edge_tol)} [format "tile %s hangs from the north core edge (%.2f um below)" $curve [expr {$cy1 - $uy1}]]
    } else {
      expect {$ly0 - $cy0 >= -0.001 && $ly0 - $cy0 <= $T(edge_tol)} [format "tile %s stands on the south core edge (%.2f um above)" $curve [expr {$ly0 - $cy0}]]
    }
    set prev_x1 $lx1
    lappend tiles [list $curve $row $lx0 $ly1 $lx1 $uy0 $ly0 $uy1]
    incr k
  }
  if {$prev_x1 ne ""} {
    expect {$cx1 - $prev_x1 >= $T(east_min)} [format "east region after the %s row %.1f um (at least %.0f)" $row [expr {$cx1 - $prev_x1}] $T(east_min)]
  }
}
# Middle band between the rows.
set south_top -1e9; set north_bot 1e9
foreach t $tiles {
  lassign $t curve row x0 chy0 x1 chy1 ty0 ty1
  if {$row eq "south"} { set south_top [expr {max($south_top, $ty1)}] } else { set north_bot [expr {min($north_bot, $ty0)}] }
}
expect {$north_bot - $south_top >= $T(band_min)} [format "middle band %.1f um (at least %.0f)" [expr {$north_bot - $south_top}] $T(band_min)]

# Channels hold standard cells; no cell within a macro's keep-out.
set in_channel [dict create]
set channel_area [dict create]
set intruders 0
set keep {}
foreach inst $macros { lassign [inst_box $inst] x0 y0 x1 y1; lappend keep [list [expr {$x0 - $T(halo_min) + 0.001}] [expr {$y0 - $T(halo_min) + 0.001}] [expr {$x1 + $T(halo_min) - 0.001}] [expr {$y1 + $T(halo_min) - 0.001}]] }
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [inst_box $inst] x0 y0 x1 y1
  set mx [expr {($x0 + $x1) / 2}]; set my [expr {($y0 + $y1) / 2}]
  foreach t $tiles {
    lassign $t curve row tx0 chy0 tx1 chy1
    if {$mx > $tx0 && $mx < $tx1 && $my > $chy0 && $my < $chy1} {
      dict incr in_channel $curve
      if {![[$inst getMaster] isFiller]} { dict set channel_area $curve [expr {($x1 - $x0) * ($y1 - $y0) + ([dict exists $channel_area $curve] ? [dict get $channel_area $curve] : 0.0)}] }
      break
    }
  }
  foreach k $keep {
    lassign $k kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} { incr intruders; break }
  }
}
foreach t $tiles {
  set curve [lindex $t 0]
  set n [expr {[dict exists $in_channel $curve] ? [dict get $in_channel $curve] : 0}]
  expect {$n > 0} "tile $curve: its channel holds $n standard cells"
}
# Density over the channel's rows, the area that cells can take.
proc row_area_in {bx0 by0 bx1 by1} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    set w [expr {min([um [$r xMax]], $bx1) - max([um [$r xMin]], $bx0)}]
    set h [expr {min([um [$r yMax]], $by1) - max([um [$r yMin]], $by0)}]
    if {$w > 0 && $h > 0} { set area [expr {$area + $w * $h}] }
  }
  return $area
}
foreach t $tiles {
  lassign $t curve row tx0 chy0 tx1 chy1
  if {$curve ni $T(eco_tiles)} continue
  set used [expr {[dict exists $channel_area $curve] ? [dict get $channel_area $curve] : 0.0}]
  set density [expr {$used / [row_area_in $tx0 $chy0 $tx1 $chy1]}]
  expect {$density <= $T(eco_density)} [format "tile %s: channel density %.3f at most %.2f" $curve $density $T(eco_density)]
}
expect {$intruders == 0} "no standard cell inside a macro's $T(halo_min) um keep-out ($intruders)"

# Read-data registers beside their macro's pin edge. The gap to the edge counts on either side of it,
# so a register moved across its macro fails too.
set read_registers 0
set short {}
set beyond 0
set worst_read 0.0
set worst_read_name ""
foreach inst $macros {
  lassign [inst_box $inst] mx0 my0 mx1 my1
  set edge [expr {[$inst getOrient] eq $T(lower_orient) ? $my1 : $my0}]
  set registers {}
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
    foreach load [[$it getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ([$master isBlock] || [$master isSequential])} { lappend registers [$load getInst] }
    }
  }
  if {[llength $registers] != $T(read_count)} { lappend short "[$inst getName]:[llength $registers]" }
  foreach register $registers {
    lassign [inst_box $register] x0 y0 x1 y1
    set dx [expr {max($mx0 - $x1, $x0 - $mx1, 0.0)}]
    set dy [expr {max($y0 - $edge, $edge - $y1, 0.0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance > $T(read_distance) + 0.001} { incr beyond }
    if {$distance > $worst_read} { set worst_read $distance; set worst_read_name [$register getName] }
    incr read_registers
  }
}
expect {[llength $short] == 0} "read-data registers: $T(read_count) on each macro's data outputs, $read_registers in all[expr {[llength $short] ? ": not [lrange $short 0 5]" : ""}]"
expect {$read_registers > 0 && $beyond == 0} [format "read-data registers within %.2f um of their macro's pin edge (%d beyond, worst %.2f um at %s)" \
  $T(read_distance) $beyond $worst_read $worst_read_name]

# Ring region. Members are selected as the placement selects them (a unit's registers, and the cells
# whose every register input reached is that unit's), less the command FIFO's pix_clk registers.
# Buffers that later stages add for these units are placed beside the cells they serve, so only cells
# of the floorplan's netlist are members and the others are counted apart.
load_libs {slow}
read_signoff_sdc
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
lassign [list $cx0 [expr {$cy1 - $RING_REGION_HEIGHT}] [expr {$cx0 + $RING_REGION_WIDTH}] $cy1] rx0 ry0 rx1 ry1
array set ring {members 0 outside 0 worst 0.0 name "" added 0 added_outside 0 added_worst 0.0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[sequential $inst]} {
    set unit [unit_of $inst]
  } else {
    set units [reached_units $inst]
    set unit [expr {[llength $units] == 1 ? [lindex $units 0] : ""}]
  }
  if {$unit ni $RING_REGION_UNITS} continue
  if {[sequential $inst] && [clocked_by [sta::find_pin "[$inst getName]/CLK"] $CTS_CLOCK_PORT]} continue
  lassign [inst_box $inst] x0 y0 x1 y1
  set distance [expr {max($rx0 - $x0, $x1 - $rx1, $ry0 - $y0, $y1 - $ry1, 0.0)}]
  if {[dict exists $fp_names [$inst getName]]} {
    incr ring(members)
    if {$distance > 0.001} { incr ring(outside) }
    if {$distance > $ring(worst)} { set ring(worst) $distance; set ring(name) [$inst getName] }
  } else {
    incr ring(added)
    if {$distance > 0.001} { incr ring(added_outside) }
    set ring(added_worst) [expr {max($ring(added_worst), $distance)}]
  }
}
expect {$ring(members) > 0 && $ring(outside) == 0} [format "ring region (%.2f %.2f %.2f %.2f) holds its %d members (%d outside, worst %.2f um%s)" \
  $rx0 $ry0 $rx1 $ry1 $ring(members) $ring(outside) $ring(worst) [expr {$ring(outside) ? " at $ring(name)" : ""}]]
say [format "figures: %d cells added after the floorplan serve only the ring units, %d of them outside the region, up to %.2f um" \
  $ring(added) $ring(added_outside) $ring(added_worst)]

# ---- 4. pins ---------------------------------------------------------------------------------------------
proc edge_of {bt} {
  global dx0 dy0 dx1 dy1
  set r [[lindex [$bt getBPins] 0] getBBox]
  set x0 [um [$r xMin]]; set y0 [um [$r yMin]]; set x1 [um [$r xMax]]; set y1 [um [$r yMax]]
  if {$y0 <= $dy0 + 0.001} { return S }
  if {$y1 >= $dy1 - 0.001} { return N }
  if {$x0 <= $dx0 + 0.001} { return W }
  if {$x1 >= $dx1 - 0.001} { return E }
  return "inside"
}
proc pin_x {bt} { set r [[lindex [$bt getBPins] 0] getBBox]; return [expr {([um [$r xMin]] + [um [$r xMax]]) / 2}] }
foreach {edge pats} $T(edges) {
  set bad {}
  set bts [bterms_matching $pats]
  foreach bt $bts {
    if {[llength [$bt getBPins]] == 0} { lappend bad "[$bt getName](unplaced)"; continue }
    if {[edge_of $bt] ne $edge} { lappend bad "[$bt getName]([edge_of $bt])" }
  }
  expect {[llength $bts] > 0 && [llength $bad] == 0} "[llength $bts] ports on edge $edge[expr {[llength $bad] ? ": wrong [lrange $bad 0 5]" : ""}]"
}
set all_signal [bterms_matching *]
set grouped {}
foreach {edge pats} $T(edges) { set grouped [concat $grouped [bterms_matching $pats]] }
expect {[llength $all_signal] == [llength [lsort -unique $grouped]]} "every signal port belongs to a group ([llength $all_signal] ports)"
foreach {key pats} [list north $T(north_west_only) south $T(south_west_only)] {
  set bad {}
  foreach bt [bterms_matching $pats] { if {[pin_x $bt] > $cx0 + $T(west)} { lappend bad [$bt getName] } }
  expect {[llength $bad] == 0} "$key pins {$pats} lie over the west region (x < [expr {$cx0 + $T(west)}])[expr {[llength $bad] ? ": not [lrange $bad 0 5]" : ""}]"
}
set clk [bterms_matching pix_clk]
if {[llength $clk] == 1} {
  set cxp [pin_x $clk]
  set eastmost 1
  foreach bt [bterms_matching *] { if {$bt ne $clk && [edge_of $bt] eq "S" && [pin_x $bt] > $cxp} { set eastmost 0 } }
  expect {[edge_of $clk] eq "S" && $cx1 - $cxp <= $T(clock_east) && $eastmost} \
    [format "pix_clk at the south edge's east end (%.1f um from the east core edge, eastmost: %d)" [expr {$cx1 - $cxp}] $eastmost]
} else { fail "pix_clk port not found" }

# ---- 5. layers -------------------------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set maxnum [[$tech findLayer $T(max_layer)] getRoutingLevel]
set bad_pins {}
foreach bt [[ord::get_db_block] getBTerms] {
  set supply [expr {[$bt getSigType] in {POWER GROUND}}]
  foreach bp [$bt getBPins] {
    foreach box [$bp getBoxes] {
      set l [$box getTechLayer]
      if {$supply ? [$l getName] ne $T(supply_layer) : [$l getRoutingLevel] > $maxnum} { lappend bad_pins "[$bt getName]:[$l getName]" }
    }
  }
}
expect {[llength $bad_pins] == 0} "signal pins at most on $T(max_layer), supply pins on $T(supply_layer)[expr {[llength $bad_pins] ? ": [lrange $bad_pins 0 5]" : ""}]"
set forbidden 0
foreach net [[ord::get_db_block] getNets] {
  foreach sw [$net getSWires] {
    foreach w [$sw getWires] {
      if {[$w isVia]} {
        set v [$w getBlockVia]
        if {$v ne "NULL"} { set ls [list [[$v getTopLayer] getName]] } else { set ls [list [[[$w getTechVia] getTopLayer] getName]] }
      } else { set ls [list [[$w getTechLayer] getName]] }
      foreach l $ls { if {$l in $T(no_layers)} { incr forbidden } }
    }
  }
}
foreach ob [[ord::get_db_block] getObstructions] {
  if {[[[$ob getBBox] getTechLayer] getName] in $T(no_layers)} { incr forbidden }
}
expect {$forbidden == 0} "no supply wire or obstruction on {$T(no_layers)} ($forbidden found)"
set tm1_signal 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} { incr tm1_signal }
}
expect {$tm1_signal == 0} "only the supplies have special wiring ($tm1_signal signal nets do)"

say [format "figures: core %.2f x %.2f um, floorplan utilisation %.4f, placed %.4f" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $util_fp $util]
finish_checks "check_floorplan"

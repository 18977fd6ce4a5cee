# ============================================================================
# layout_damage.tcl : spoilt database copies for the layout check
# ============================================================================
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set damage $::env(DAMAGE)
set out    $::env(DAMAGE_DB)

read_db $::env(DAMAGE_SOURCE_DB)
set block [ord::get_db_block]

# ---- density: the last grading channel filled past its limit ---------------------------------------------
if {$damage eq "density"} {
  set curve [lindex $CTS_TIGHT_TILES end]
  foreach macro [block_insts] {
    lassign [curve_of $macro] name bank
    if {$name eq $curve} { set box($bank) [inst_box $macro] }
  }
  if {![info exists box($TILE_LOWER_BANK)] || ![info exists box($TILE_UPPER_BANK)]} { error "tile $curve not found" }
  lassign $box($TILE_LOWER_BANK) x0 lower_y0 x1 y0
  set y1 [lindex $box($TILE_UPPER_BANK) 1]

  # The channel's box is at least its rows' area, so 65% of the box is over 60% of the rows.
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [inst_box $inst] ix0 iy0 ix1 iy1
    set mx [expr {($ix0 + $ix1) / 2}]
    set my [expr {($iy0 + $iy1) / 2}]
    if {$mx > $x0 && $mx < $x1 && $my > $y0 && $my < $y1} { set used [expr {$used + ($ix1 - $ix0) * ($iy1 - $iy0)}] }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set wanted [expr {0.65 * ($x1 - $x0) * ($y1 - $y0)}]
  set added 0
  while {$used < $wanted} {
    set cell [odb::dbInst_create $block $master "damage_fill_$added"]
    $cell setLocation [to_dbu [expr {($x0 + $x1) / 2}]] [to_dbu [expr {($y0 + $y1) / 2}]]
    $cell setPlacementStatus PLACED
    set used [expr {$used + $area}]
    incr added
  }
  say [format "damaged: %d buffers in the %s channel, %.0f of %.0f um2 of its box" $added $curve $used [expr {($x1 - $x0) * ($y1 - $y0)}]]

# ---- pin: pix_clk moved off the south edge -----------------------------------------------------------------
} elseif {$damage eq "pin"} {
  set port [$block findBTerm $CTS_CLOCK_PORT]
  if {$port eq "NULL"} { error "no port $CTS_CLOCK_PORT" }
  set lift [to_dbu 10.0]
  foreach pin [$port getBPins] {
    set shapes [lmap shape [$pin getBoxes] {list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]}]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    foreach shape $shapes {
      lassign $shape layer bx0 by0 bx1 by1
      odb::dbBox_create $pin $layer $bx0 [expr {$by0 + $lift}] $bx1 [expr {$by1 + $lift}]
    }
    $pin setPlacementStatus PLACED
  }
  say "damaged: $CTS_CLOCK_PORT lifted 10 um off the south edge"

# ---- ring: one ring node register 50 um south of the ring region -----------------------------------------
} elseif {$damage eq "ring"} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set region_y0 [expr {$core_y1 - $RING_REGION_HEIGHT}]
  set unit [lindex $RING_REGION_UNITS 0]
  set member ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isSequential] || ![string match "u_$unit.*" [string map {\\ ""} [$inst getName]]]} continue
    lassign [inst_box $inst] x0 y0 x1 y1
    if {$y0 >= $region_y0 && $x1 <= $core_x0 + $RING_REGION_WIDTH} { set member $inst; break }
  }
  if {$member eq ""} { error "no register of $unit inside the ring region" }
  $member setLocation [lindex [$member getLocation] 0] [to_dbu [expr {$region_y0 - 50.0}]]
  say "damaged: [$member getName] moved 50 um south of the ring region"

# ---- anchor: one read-data register 60 um from its macro's pin edge ----------------------------------------
} elseif {$damage eq "anchor"} {
  set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]] 0]
  set register ""
  foreach it [$macro getITerms] {
    if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
    foreach load [[$it getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { set register [$load getInst]; break }
    }
    if {$register ne ""} break
  }
  if {$register eq ""} { error "no read-data register on [$macro getName]" }
  set away [expr {[$macro getOrient] eq $TILE_LOWER_ORIENT ? 60.0 : -60.0}]
  lassign [$register getLocation] x y
  $register setLocation $x [expr {$y + [to_dbu $away]}]
  say "damaged: [$register getName] moved 60 um from the pin edge of [$macro getName]"
} else {
  error "unknown damage $damage"
}

write_db $out

# ============================================================================
# scan.tcl : scan chains stitched by placement, with lockup latches
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set out $BUILD/scan
file mkdir $out
set_thread_count $THREADS

load_db spares {slow fast}
read_flow_sdc
set_max_transition $REPAIR_MAX_SLEW [current_design]
apply_rc
apply_routing_settings
apply_dont_use

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

proc has_mterms {master names} {
  foreach name $names { if {[$master findMTerm $name] eq "NULL"} { return 0 } }
  return 1
}

proc centre {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc inputs_of {inst} {
  set found {}
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend found $it }
  }
  return $found
}

proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return ""
}

# Upstream through buffers and inverters: {port NAME}, {tie INST}, {cell INST} or {}.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bt [$net getBTerms] { return [list port [$bt getName]] }
      return {}
    }
    set inst [$driver getInst]
    set inputs [inputs_of $inst]
    if {[llength $inputs] == 0} { return [list tie $inst] }
    if {[llength $inputs] > 1} { return [list cell $inst] }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# ---- scan cells and their clock domains ------------------------------------------------------------
set cells {}
foreach inst [$block getInsts] {
  if {[has_mterms [$inst getMaster] {SCD SCE D Q CLK}]} { lappend cells $inst }
}
if {![llength $cells]} { error "no scan cells in the design" }

foreach inst $cells {
  set clocks [lsort -unique [lmap c [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_name $c}]]
  if {[llength $clocks] != 1} { error "[$inst getName] is clocked by {$clocks}, not by one clock" }
  set domain($inst) [lindex $clocks 0]
  dict incr domain_size $domain($inst)
}
# Smaller domains first, so that each meets the largest once.
set domains [dict keys [lsort -stride 2 -index 1 -integer $domain_size]]
say "scan cells: [llength $cells]; by domain: $domain_size"

# ---- synchroniser first stages ------------------------------------------------------------------------
# A chain must not end on one, nor pass from one into a lockup latch: the stage would then feed
# something other than the next stage in functional mode.
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [sta::sta_to_db_inst $inst] 1 }
foreach inst [block_insts] { dict set registers $inst 1 }

proc reached_from {start_nets} {
  global registers
  set seen [dict create]
  set queue $start_nets
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        if {[dict exists $registers $inst]} continue
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend next [$o getNet] }
        }
      }
    }
    set queue $next
  }
  return $seen
}

foreach d $domains {
  set nets {}
  foreach inst $cells {
    set q [[$inst findITerm Q] getNet]
    if {$domain($inst) eq $d && $q ne "NULL"} { lappend nets $q }
  }
  set reach($d) [reached_from $nets]
}

# The reset synchronizers sample their ports at D, and the test-mode select stands between a port and
# any RESET_B pin.
set reset_ports {}
foreach port $SCAN_RESET_PORTS {
  if {[$block findBTerm $port] eq "NULL"} { error "reset port $port not in the design" }
  lappend reset_ports $port
}

# First stages: data from another domain, from a reset port, or a tied input released by a reset port.
set avoid [dict create]
foreach inst $cells {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} continue
  set first 0
  foreach other $domains {
    if {$other ne $domain($inst) && [dict exists $reach($other) $d_net]} { set first 1 }
  }
  lassign [source_of $d_net] kind name
  if {$kind eq "port" && $name in $reset_ports} { set first 1 }
  if {$kind eq "tie" && [lindex [source_of [[$inst findITerm RESET_B] getNet]] 0] eq "port"} { set first 1 }
  if {$first} { dict set avoid $inst 1 }
}
say "reset ports {$reset_ports}; [dict size $avoid] cells take data across domains"

# ---- order: a snake over upright strips, west to east, from the north-west corner -----------------
proc snake {insts} {
  global core_x0 SCAN_STRIP_WIDTH
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {int(floor(($x - $core_x0) / $SCAN_STRIP_WIDTH))}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

set order {}
foreach d $domains {
  set members {}
  foreach inst $cells { if {$domain($inst) eq $d} { lappend members $inst } }
  set order [concat $order [snake $members]]
}

# ---- chains of balanced length ---------------------------------------------------------------------------
set scan_in  [lsort -dictionary [lmap bt [bterms_matching $SCAN_IN_PORTS] {$bt getName}]]
set scan_out [lsort -dictionary [lmap bt [bterms_matching $SCAN_OUT_PORTS] {$bt getName}]]
if {[llength $scan_in] != $SCAN_CHAINS || [llength $scan_out] != $SCAN_CHAINS} {
  error "$SCAN_CHAINS chains need as many ports: scan in {$scan_in}, scan out {$scan_out}"
}
set total [llength $order]
set base  [expr {$total / $SCAN_CHAINS}]
set extra [expr {$total % $SCAN_CHAINS}]
set start 0
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  set length [expr {$base + ($k < $extra)}]
  set chain($k) [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# Move a first stage away from a chain's end and from the cell before a lockup latch: swap it with the
# nearest earlier cell of its domain that is not one.
proc settle {list index} {
  global avoid domain
  set inst [lindex $list $index]
  if {![dict exists $avoid $inst]} { return $list }
  for {set j [expr {$index - 1}]} {$j >= 0} {incr j -1} {
    set other [lindex $list $j]
    if {$domain($other) eq $domain($inst) && ![dict exists $avoid $other]} {
      return [lreplace [lreplace $list $j $j $inst] $index $index $other]
    }
  }
  error "no cell to swap with [$inst getName]"
}

for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  set list $chain($k)
  for {set i 0} {$i < [llength $list] - 1} {incr i} {
    if {$domain([lindex $list $i]) ne $domain([lindex $list [expr {$i + 1}]])} { set list [settle $list $i] }
  }
  set chain($k) [settle $list [expr {[llength $list] - 1}]]
}

# ---- stitching ---------------------------------------------------------------------------------------------
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "cell $name not in the libraries" }
  return $master
}

proc port_net {name} {
  set bt [[ord::get_db_block] findBTerm $name]
  set net [$bt getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bt connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set it [$inst findITerm $pin]
  set net [$it getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $it connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A scan input must never be the ninth load of a register output: the chain then takes a buffer.
proc chain_source {net inst name} {
  global block SCAN_FANOUT_LIMIT SCAN_BUFFER_CELL
  set loads [llength [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]]
  if {$loads < $SCAN_FANOUT_LIMIT} { return $net }
  set buffer [odb::dbInst_create $block [master_of $SCAN_BUFFER_CELL] $name]
  lassign [centre $inst] x y
  place_near $buffer $x $y
  [$buffer findITerm A] connect $net
  return [output_net $buffer X]
}
set chain_buffers 0

set scan_en_net [port_net $SCAN_ENABLE_PORT]
set latch_master [master_of $SCAN_LOCKUP_CELL]
set tie_master   [master_of $SCAN_LOCKUP_TIE]
set lockups 0
set report {}
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  set previous [port_net [lindex $scan_in $k]]
  set previous_inst ""
  set lines {}
  set crossings 0
  foreach inst $chain($k) {
    if {$previous_inst ne "" && $domain($previous_inst) ne $domain($inst)} {
      # Lockup latch, open while the launching clock is low, so the receiving domain sees the bit
      # half a period later whichever clock arrives first.
      set name "scan_lockup_${k}_$crossings"
      set clock_net [[$previous_inst findITerm CLK] getNet]
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
      lassign [centre $previous_inst] xa ya
      lassign [centre $inst] xb yb
      place_near $latch [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]
      place_near $tie   [expr {($xa + $xb) / 2 + 8}] [expr {($ya + $yb) / 2}]
      set source [chain_source $previous $latch "scan_buffer_${k}_l$crossings"]
      if {$source ne $previous} { incr chain_buffers }
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect $clock_net
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous [output_net $latch Q]
      lappend lines "  lockup $name $SCAN_LOCKUP_CELL on [$clock_net getName]: $domain($previous_inst) -> $domain($inst)"
      incr crossings
      incr lockups
    }
    set source [chain_source $previous $inst "scan_buffer_${k}_[llength $lines]"]
    if {$source ne $previous} { incr chain_buffers; lappend lines "  buffer on [$previous getName] (fanout limit)" }
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $scan_en_net
    lassign [centre $inst] x y
    lappend lines [format "  %-64s %-9s %8.2f %8.2f" [$inst getName] $domain($inst) $x $y]
    set previous [output_net $inst Q]
    set previous_inst $inst
  }

  # The output port leaves its tie cell for the chain's last cell.
  set bt [$block findBTerm [lindex $scan_out $k]]
  set old [$bt getNet]
  if {$old ne "NULL"} {
    foreach it [$old getITerms] {
      set tie [$it getInst]
      $it disconnect
      if {![llength [inputs_of $tie]] && [lsearch -not [lmap o [$tie getITerms] {$o getNet}] NULL] < 0} { odb::dbInst_destroy $tie }
    }
    $bt disconnect
    odb::dbNet_destroy $old
  }
  $bt connect $previous
  lappend report "chain $k [lindex $scan_in $k] [lindex $scan_out $k] length [llength $chain($k)] lockups $crossings" {*}$lines
}
set fh [open $out/chains.txt w]
puts $fh [join $report \n]
close $fh
say "stitched $SCAN_CHAINS chains, lengths [lmap k [lsort -integer [array names chain]] {llength $chain($k)}], $lockups lockup latches, $chain_buffers buffers at the fanout limit"

# ---- port buffers, electrical repair, legal placement -----------------------------------------------------
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
global_connect
check_placement -verbose

# ---- reports ---------------------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing scan $out
record_stage scan $out
report_stage_summary scan $out/summary.txt
write_db $out/$DESIGN.odb

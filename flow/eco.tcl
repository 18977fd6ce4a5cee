# ============================================================================
# eco.tcl : functional ECO on the routed base database
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fill.tcl]
set out $BUILD/eco/route
file mkdir $out
set_thread_count $THREADS

read_db $::env(ECO_BASE_DB)
load_libs {slow fast}
apply_rc
apply_dont_use
read_signoff_sdc {clock_tree_built 1}
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENTS { set_global_routing_layer_adjustment $layer $adjustment }
set block [ord::get_db_block]

# ---- base state --------------------------------------------------------------------------------------------
set base_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set base_status [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
# Antenna violations that the base brings along stay the base flow's: run 15's database was built without
# antenna rounds and had 30, and diodes on them would count against the ECO's cells.
proc antenna_nets {report} {
  set nets {}
  set fh [open $report]
  foreach line [split [read $fh] \n] { if {[regexp {^Net:\s+(\S+)} $line -> net]} { lappend nets $net } }
  close $fh
  return $nets
}
check_antennas -report_file $out/antennas_base.rpt
set base_antenna_nets [antenna_nets $out/antennas_base.rpt]
say "antenna violations of the base: [llength $base_antenna_nets] nets, left to the base"

# The incremental router routes the nets created or changed after it starts, and those alone.
remove_fillers
set base_fill [fill_shapes $block]
set base_wire_states [wire_states $block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set base_block [[$base_db getChip] getBlock]
remove_metal_fill
set before [net_terminals]
global_route -start_incremental

# ---- the patch -----------------------------------------------------------------------------------------------
set patch_cells {}
set patch_registers {}
set patch_connects {}
set fh [open $::env(ECO_PATCH)]
foreach line [split [read $fh] \n] {
  switch -- [lindex $line 0] {
    cell     { lappend patch_cells [lrange $line 1 end] }
    register { lappend patch_registers [lrange $line 1 end] }
    connect  { lappend patch_connects [lrange $line 1 end] }
  }
}
close $fh
say "patch: [llength $patch_cells] cells, [llength $patch_registers] registers, [llength $patch_connects] pins"

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "cell $name not in the libraries" }
  return $master
}

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
  return $net
}

set added {}
proc add_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name: the name is taken" }
  lappend ::added $inst
  return $inst
}

# A reference of the patch: a new net, a base net, a tie or an added register's output.
proc patch_net {ref} {
  lassign $ref kind name pin
  switch -- $kind {
    net {
      if {[string match eco_net_* $name]} { return [new_net $name] }
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} { error "base net $name not found" }
      return $net
    }
    tie {
      # The cell and its net need different names, or the written netlist declares one name twice.
      set tie_name [expr {$name ? "eco_tie_high" : "eco_tie_low"}]
      set net [[ord::get_db_block] findNet ${tie_name}_level]
      if {$net ne "NULL"} { return $net }
      set inst [add_cell [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}] $tie_name]
      set net [new_net ${tie_name}_level]
      [$inst findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
    register {
      set it [[[ord::get_db_block] findInst $name] findITerm $pin]
      if {[$it getNet] eq "NULL"} { $it connect [new_net "[string map {\\ {}} $name]_$pin"] }
      return [$it getNet]
    }
  }
  error "unknown reference $ref"
}

proc place_at {inst x y} {
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# ---- clock leaves ----------------------------------------------------------------------------------------------
proc is_clock_pin {it} { return [expr {[[$it getMTerm] getName] in {CLK GATE_N}}] }
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]
}

# Nets below a clock net, through buffers and inverters, that drive register clock pins.
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      if {[is_buffer $inst]} {
        foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend queue [$o getNet] } }
      } elseif {[is_clock_pin $it]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

proc sink_count {net} {
  set count 0
  foreach it [$net getITerms] {
    if {[$it isInputSignal] && [[$it getInst] getMaster] ne [master_of $::ANTENNA_DIODE]} { incr count }
  }
  return $count
}

# Mean place of a leaf's register sinks, in um.
proc sink_centre {net} {
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal] || ![is_clock_pin $it]} continue
    lassign [[$it getInst] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# ---- scan chains ---------------------------------------------------------------------------------------------
# Words of a chains.txt line, taken as they stand: names hold backslashes.
proc words {line} { return [regexp -all -inline {\S+} $line] }

set chains {}
set fh [open $::env(ECO_BASE_CHAINS)]
foreach line [split [string trimright [read $fh]] \n] {
  if {[lindex [words $line] 0] eq "chain"} { lappend chains [list $line {}]; continue }
  set last [lindex $chains end]
  lset chains end 1 [concat [lindex $last 1] [list $line]]
}
close $fh
array set domain_of {}
foreach chain $chains {
  foreach line [lindex $chain 1] {
    lassign [words $line] name domain
    if {$name ne "lockup"} { set domain_of($name) $domain }
  }
}

proc chain_length {chain} { return [lindex [words [lindex $chain 0]] 5] }

# Put a new scan cell into the shortest chain, after the nearest cell of its domain whose successor
# is of the same domain, so that no lockup latch is needed. The new cell shares its predecessor's scan
# enable, so a predecessor whose enable net already has the kit's 8 loads is passed over.
set fanout_limit 8
proc stitch {inst domain x y} {
  set lengths [lmap chain $::chains {chain_length $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best {}
  for {set k 0} {$k < [llength $::chains]} {incr k} {
    if {[lindex $lengths $k] != $shortest} continue
    set lines [lindex $::chains $k 1]
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
      set this [words [lindex $lines $i]]
      set next [words [lindex $lines [expr {$i + 1}]]]
      if {[lindex $this 0] eq "lockup" || [lindex $next 0] eq "lockup"} continue
      if {[lindex $this 1] ne $domain || [lindex $next 1] ne $domain} continue
      set cell [[ord::get_db_block] findInst [lindex $this 0]]
      if {[sink_count [[$cell findITerm SCE] getNet]] >= $::fanout_limit} continue
      lassign [$cell getLocation] cx cy
      set d [expr {abs([um $cx] - $x) + abs([um $cy] - $y)}]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $k $i] }
    }
  }
  if {$best eq ""} { error "no place in the scan chains for [$inst getName]" }
  lassign $best d k i
  set lines [lindex $::chains $k 1]
  set previous [[ord::get_db_block] findInst [lindex [words [lindex $lines $i]] 0]]
  set next     [[ord::get_db_block] findInst [lindex [words [lindex $lines [expr {$i + 1}]]] 0]]
  [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [new_net "[string map {\\ {}} [$inst getName]]_Q"]
    [$inst findITerm Q] connect $q
  }
  set scd [$next findITerm SCD]
  $scd disconnect
  $scd connect $q
  set header [words [lindex $::chains $k 0]]
  lset header 5 [expr {[lindex $header 5] + 1}]
  lset ::chains $k 0 [join $header]
  lset ::chains $k 1 [linsert $lines [expr {$i + 1}] [format "  %-64s %-9s %8.2f %8.2f" [$inst getName] $domain $x $y]]
  say "scan: [$inst getName] into chain $k after [$previous getName], [format %.1f $d] um away"
}

# ---- added registers -------------------------------------------------------------------------------------------
foreach item $patch_registers {
  lassign $item name master origin x y
  set inst [add_cell $master $name]
  lassign $origin kind source
  switch -- $kind {
    gate { set root [[[$block findInst $source] findITerm GCLK] getNet] }
    port { set root [[$block findBTerm $source] getNet] }
    default { error "$name: clock from $origin, which is neither a clock gate nor a port" }
  }
  # The leaf whose sinks lie nearest the register's fan-in, and the register among those sinks, so that
  # the leaf's wire and its skew hardly change.
  set best {}
  foreach leaf [clock_leaves $root] {
    if {[sink_count $leaf] >= $CTS_LEAF_LIMIT} continue
    lassign [sink_centre $leaf] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $leaf $lx $ly] }
  }
  if {$best eq ""} { error "$name: every leaf below $source has $CTS_LEAF_LIMIT sinks" }
  lassign $best d leaf x y
  place_at $inst $x $y
  [$inst findITerm CLK] connect $leaf
  say "clock: $name on [$leaf getName], now [sink_count $leaf] sinks, placed among them [format %.1f $d] um from its fan-in"
  set domain ""
  foreach it [$leaf getITerms] {
    set other [[$it getInst] getName]
    if {[info exists domain_of($other)]} { set domain $domain_of($other); break }
  }
  if {$domain eq ""} { error "$name: no scan cell on [$leaf getName] to take the domain from" }
  stitch $inst $domain $x $y
}

# ---- added logic -----------------------------------------------------------------------------------------------
foreach item $patch_cells {
  lassign $item name master connections
  set inst [add_cell $master $name]
  foreach {pin ref} $connections { [$inst findITerm $pin] connect [patch_net $ref] }
}

# ---- changed pins ----------------------------------------------------------------------------------------------
set released {}
foreach item $patch_connects {
  lassign $item name pin ref
  set it [[$block findInst $name] findITerm $pin]
  if {[$it getNet] ne "NULL"} {
    lappend released [[$it getNet] getName]
    $it disconnect
  }
  $it connect [patch_net $ref]
}

# ---- dead logic ----------------------------------------------------------------------------------------------
# A cell is dead when no cell input (antenna diodes aside) and no port reads any of its outputs.
# Registers and macros stay: none of them loses its loads in this patch, and the check of added and
# removed cells would show it if one did.
proc is_load {it} {
  return [expr {[$it isInputSignal] && [[[$it getInst] getMaster] getName] ne $::ANTENNA_DIODE}]
}
set removed [dict create]
set queue $released
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  if {[lsearch -exact [lmap it [$net getITerms] {is_load $it}] 1] >= 0} continue
  set driver ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} continue
    set live 0
    foreach it [$driver getITerms] {
      if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [$it getNet] ne $net} { set live 1 }
    }
    if {$live} continue
    foreach it [$driver getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend queue [[$it getNet] getName] }
    }
    dict incr removed [$master getName]
    odb::dbInst_destroy $driver
  }
  foreach it [$net getITerms] {
    set diode [$it getInst]
    dict incr removed [[$diode getMaster] getName]
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
}
set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]
say "removed cells: $removed_count {$removed}"

# ---- placement of the added cells ------------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells that it connects to, new ones included from the
# second round on. Nets of more than 16 pins (the scan enable, ties) do not pull.
set new_names [lmap inst $added {$inst getName}]
set anchored [lmap item $patch_registers {lindex $item 0}]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    if {[$inst getName] in $anchored} continue
    set xs {}
    set ys {}
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set terms [$net getITerms]
      if {[llength $terms] > 16} continue
      foreach other $terms {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] getName] eq $ANTENNA_DIODE} continue
        if {$round == 0 && [$neighbour getName] in $new_names} continue
        if {[$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] nx ny
        lappend xs [um $nx]
        lappend ys [um $ny]
      }
    }
    if {![llength $xs]} continue
    place_at $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] has no placed neighbour" }
}

# ---- drive of long new nets ----------------------------------------------------------------------------------
# A new gate whose output spans more than 100 um takes its _2 size where the library has one: the
# patch copies gates sized for the new netlist's own placement, and some now drive across the tile.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    lassign [[$it getInst] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set long_net 100.0
set resized 0
foreach inst $added {
  if {![regexp {^(sg13g2_\w+)_1$} [[$inst getMaster] getName] -> family]} continue
  set stronger [[ord::get_db] findMaster ${family}_2]
  if {$stronger eq "NULL"} continue
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
    if {[net_span [$it getNet]] > $long_net} {
      $inst swapMaster $stronger
      incr resized
      break
    }
  }
}
say "new gates on nets over $long_net um, sized up: $resized"

# Base cells are LOCKED while the new cells are legalized, then PLACED again, so only new cells move.
dict for {name state} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $state 1] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement

# ---- setup on the patch's endpoints ----------------------------------------------------------------------------
# Every new gate on a path that ends below the target slack on a patch endpoint is tried at each size of its
# family and keeps the one that gives the patch's endpoints the best worst slack, then the best total negative
# slack, without a new slew or load violation. Base cells are never resized, because the check of moved cells
# would count them. The target leaves room for the routed wires. Sizing every such gate one step up, as the
# stage did before, sized two buffers behind an xnor2_1, which has no larger size, from buf_2 to buf_16, and
# their 0.032 pF put 0.918 ns on the xnor2 (run 22's development build, hue gain sum stage, -0.137 ns).
set endpoint_pins {}
foreach item $patch_connects { lappend endpoint_pins [get_pins -quiet "[lindex $item 0]/[lindex $item 1]"] }
foreach item $patch_registers { lappend endpoint_pins [get_pins -quiet "[lindex $item 0]/D"] }
if {[llength $endpoint_pins] != [llength $patch_connects] + [llength $patch_registers]} {
  error "the timer does not find every endpoint of the patch"
}
set new_names [lmap inst $added {$inst getName}]

proc endpoint_paths {} {
  return [find_timing_paths -path_delay max -to $::endpoint_pins -group_path_count [llength $::endpoint_pins] \
            -endpoint_path_count 1 -sort_by_slack]
}

proc next_size {inst} {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { return "" }
  if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> family size]} { return "" }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${family}_(\\d+)\$" [$master getName] -> other] || $other <= $size} continue
      if {[$master getName] in $::DONT_USE_CELLS} continue
      if {$best eq "" || $other < [lindex $best 0]} { set best [list $other $master] }
    }
  }
  return [lindex $best 1]
}

proc worst_endpoint_slack {} { return [sta::time_sta_ui [[lindex [endpoint_paths] 0] slack]] }

# Every size of the gate's family that the flow may use, the gate's own among them.
proc family_masters {inst} {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { return {} }
  if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> family size]} { return {} }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${family}_(\\d+)\$" [$master getName]] || [$master getName] in $::DONT_USE_CELLS} continue
      lappend found $master
    }
  }
  return $found
}

# Worst slack and total negative slack of the patch's endpoints.
proc patch_score {} {
  set worst 1e9
  set total 0.0
  foreach path [endpoint_paths] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  return [list $worst $total]
}

proc score_better {a b} {
  lassign $a a_worst a_total
  lassign $b b_worst b_total
  if {$a_worst > $b_worst + 0.001} { return 1 }
  if {$a_worst < $b_worst - 0.001} { return 0 }
  return [expr {$a_total > $b_total + 0.001}]
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Tries the sizes of the new gates on the paths under the target, in rounds until one changes nothing, and
# returns the number of gates whose size changed. The timer follows each swap on the parasitics in hand.
proc tune_new_gates {rounds} {
  global block new_names
  set changed [dict create]
  set electrical [electrical_violations]
  for {set round 0} {$round < $rounds} {incr round} {
    set score [patch_score]
    set candidates {}
    foreach path [endpoint_paths] {
      if {[sta::time_sta_ui [$path slack]] >= $::setup_target} break
      foreach pin [[$path path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst getName] ni $new_names || $inst in $candidates} continue
        if {[llength [family_masters $inst]] > 1} { lappend candidates $inst }
      }
    }
    set moves 0
    foreach inst $candidates {
      set from [$inst getMaster]
      set best $from
      foreach master [family_masters $inst] {
        if {$master eq $from} continue
        $inst swapMaster $master
        set trial [patch_score]
        if {[score_better $trial $score] && [electrical_violations] <= $electrical} {
          set best $master
          set score $trial
        }
      }
      if {[$inst getMaster] ne $best} { $inst swapMaster $best }
      if {$best ne $from} {
        incr moves
        dict set changed [$inst getName] 1
      }
    }
    say "sizing round [expr {$round + 1}]: [llength $candidates] gates tried, $moves changed, worst patch endpoint\
      [format %.3f [lindex $score 0]] ns, total [format %.3f [lindex $score 1]] ns"
    if {!$moves} break
  }
  return [dict size $changed]
}

set setup_target 0.3
estimate_parasitics -placement
set slack_before [worst_endpoint_slack]
set sized [tune_new_gates 4]
say "new gates sized for setup: $sized, worst patch endpoint [format %.3f $slack_before] ->\
  [format %.3f [worst_endpoint_slack]] ns on placement estimates"
detailed_placement
dict for {name state} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $state 1] eq "PLACED"} { $inst setPlacementStatus PLACED }
}
global_connect
check_placement -verbose

set moved 0
dict for {name state} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $state 0]} { incr moved }
}
say "cells added [llength $added], removed $removed_count, base cells moved $moved"

# ---- route the touched nets again --------------------------------------------------------------------------
set touched {}
dict for {name terms} [net_terminals] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend touched $name
}

# The router breaks the upper tree's kept wide wires when it works round them (seven of those nets were left
# open by run 16's first ECO), so they are routed afresh under their rule, as in the repairs after routing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getName] in $touched} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend touched [$net getName]
}
say "nets touched by the patch, with the wide-wire nets: [llength $touched]"
global_route -end_incremental -allow_congestion

# ---- long wires of the patch ----------------------------------------------------------------------------------
# Placement estimates miss the detours around the macros: in trial C's first layout a nand3b_1 in the luma
# channel drove 640 um of wire around its SRAM to the band of value registers, at 1.64 ns. A net with more
# than 40 fF of wire on a patch path below the target slack gets a buffer beside its driver, which takes the
# net's loads (only the new ones and the patch's sink pins where the driver is a base cell). This runs on
# global-route estimates, and again on extracted wires after the first detailed route, because the estimates
# came out up to 0.6 ns better than the extraction on detoured nets. Buffers stop short of the ECO's limit by
# room for antenna diodes: run 19's ECO took 4 and run 22's none, and a 236-cell patch (run 22) left room
# for only 4 buffers with 10 kept back, so that an xor2_1 drove value[12] of the rotation tile through 2.2 ns
# of wire unbuffered. A diode past the limit fails the ECO's cell goal.
set diode_reserve 2
set wire_limit 0.04
# Any net that a new cell drives gets a buffer, whatever its path's slack, above this much wire: on run 21's
# base with spares, eco_cell_121 drove 0.323 pF round the rotation tile's lower SRAM to value[0], over the
# kit's 300 fF and 2.5 ns limits on a path with slack to spare.
set electrical_wire_limit 0.15
set sink_pins [lmap item $patch_connects {string cat [lindex $item 0]/[lindex $item 1]}]
set buffered 0
proc wire_load {net} { return [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]] }

# Returns the number of buffers, whose nets it routes globally; the caller runs the detailed route.
proc buffer_long_wires {} {
  global block new_names sink_pins buffered added base_status touched
  set budget [expr {$::env(ECO_CELL_LIMIT) - $::diode_reserve - [llength $added]}]
  # The kit's slew and load limits bind whatever the slack, so the nets over the electrical limit come first
  # (run 22: with the paths' nets first, 6 pins behind new cells ended over 2.5 ns of slew).
  set long [dict create]
  foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach it [$inst getITerms] {
      if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
      set net [get_nets -quiet [list [[$it getNet] getName]]]
      if {$net ne "" && [wire_load $net] > $::electrical_wire_limit} { dict set long [get_full_name $net] $net }
    }
  }
  foreach path [endpoint_paths] {
    if {[sta::time_sta_ui [$path slack]] >= $::setup_target} break
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [wire_load $net] > $::wire_limit} { dict set long [get_full_name $net] $net }
    }
  }
  global_route -start_incremental
  set before [net_terminals]
  set count 0
  set upsized 0
  # Past the cell limit a new driver on a long wire is sized up to its largest size instead.
  dict for {name sta_net} $long {
    set wire [wire_load $sta_net]
    set net [sta::sta_to_db_net $sta_net]
    set driver [[$net getFirstOutput] getInst]
    if {$count >= $budget} {
      if {[$driver getName] ni $new_names || [next_size $driver] eq ""} continue
      set from [[$driver getMaster] getName]
      while {[set size [next_size $driver]] ne ""} { $driver swapMaster $size }
      say "long wire: $name, [format %.3f $wire] pF, no buffer left, [$driver getName] sized from $from to [[$driver getMaster] getName]"
      incr upsized
      continue
    }
    # A second buffer beside a wire buffer leaves the wire as long as before.
    if {[string match eco_wire_buffer_* [$driver getName]]} continue
    set own_driver [expr {[$driver getName] in $new_names}]
    set loads {}
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set load [$it getInst]
      if {$own_driver || [$load getName] in $new_names || "[$load getName]/[[$it getMTerm] getName]" in $sink_pins} {
        lappend loads $it
      }
    }
    if {![llength $loads]} continue
    set buffer [add_cell [expr {$wire > 0.1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] eco_wire_buffer_$buffered]
    set output [new_net eco_wire_net_$buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach it $loads { $it disconnect; $it connect $output }
    lassign [$driver getLocation] x y
    place_at $buffer [um $x] [um $y]
    lappend new_names [$buffer getName]
    say "long wire: [$net getName], [format %.3f $wire] pF, [llength $loads] loads behind [[$buffer getMaster] getName]"
    incr buffered
    incr count
  }
  if {$count || $upsized} {
    dict for {name state} $base_status {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [lindex $state 1] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {name state} $base_status {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [lindex $state 1] eq "PLACED"} { $inst setPlacementStatus PLACED }
    }
    global_connect
    dict for {name terms} [net_terminals] {
      if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend touched $name
    }
  }
  global_route -end_incremental -allow_congestion
  set ::sized_drivers $upsized
  return $count
}

estimate_parasitics -global_routing
set slack_estimated [worst_endpoint_slack]
set placed [buffer_long_wires]
estimate_parasitics -global_routing
say "wire buffers on global-route estimates: $placed, worst patch endpoint [format %.3f $slack_estimated] ->\
  [format %.3f [worst_endpoint_slack]] ns"

# New and resized cells are legalized with the base locked, and every net whose pins changed or moved loses its
# wires, inside an incremental global route that the caller opened with the terminals in $before.
proc legalize_and_release {before} {
  global block base_status touched
  dict for {name state} $base_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $state 1] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {name state} $base_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $state 1] eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  global_connect
  dict for {name terms} [net_terminals] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
  }
}

# ---- places of gates that have no larger size ----------------------------------------------------------------
# The mean place puts a gate between its drivers and its loads, so a gate that cannot be sized up can be left
# driving the long part of a wire: in run 23's kept ECO an xnor2_1 stood 220 um from the two buffers that it
# drives and took 0.53 ns on 46 fF, on the hue gain select path that missed by 0.013 ns. Such a gate on a path
# below the target, with more than 30 fF of wire on its output, is tried at the mean place of its loads, its
# nets routed globally again, and keeps the place that gives the patch's endpoints the better score.
proc output_loads_centre {inst} {
  set xs {}
  set ys {}
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
    foreach other [[$it getNet] getITerms] {
      if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc move_and_route {inst place} {
  global_route -start_incremental
  $inst setLocation {*}$place
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

proc place_unsizable_drivers {} {
  global block new_names
  set candidates {}
  foreach path [endpoint_paths] {
    if {[sta::time_sta_ui [$path slack]] >= $::setup_target} break
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst getName] ni $new_names || $inst in $candidates} continue
      if {[string match eco_wire_buffer_* [$inst getName]] || [next_size $inst] ne ""} continue
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [wire_load $net] > 0.03} { lappend candidates $inst }
    }
  }
  set score [patch_score]
  set electrical [electrical_violations]
  set moves 0
  foreach inst $candidates {
    set centre [output_loads_centre $inst]
    if {![llength $centre]} continue
    set from [$inst getLocation]
    move_and_route $inst $centre
    set trial [patch_score]
    say "[$inst getName] ([[$inst getMaster] getName]) to the mean place of its loads: worst patch endpoint\
      [format %.3f [lindex $score 0]] -> [format %.3f [lindex $trial 0]] ns"
    if {[score_better $trial $score] && [electrical_violations] <= $electrical} {
      set score $trial
      incr moves
    } else {
      move_and_route $inst $from
    }
  }
  return [list [llength $candidates] $moves]
}

set terminals_before_moves [net_terminals]
lassign [place_unsizable_drivers] tried moved_drivers
if {$moved_drivers} {
  global_route -start_incremental
  legalize_and_release $terminals_before_moves
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
say "gates without a larger size tried at their loads: $tried, moved $moved_drivers, worst patch endpoint\
  [format %.3f [worst_endpoint_slack]] ns on global-route estimates"

set route_args [list -output_drc $out/drc.rpt -droute_end_iter $DRT_END_ITERATION -or_seed $DRT_SEED -verbose 1]
detailed_route {*}$route_args

# ---- antennas -------------------------------------------------------------------------------------------------
# repair_antennas crashed on this database (in its diode placement), in this session and in a fresh one,
# so a diode goes beside each gate pin over the ratio and its net is routed again like the patch
# (place_antenna_diodes in flow/lib.tcl, shared with the stages after routing).
# Only the violations that the base does not have are repaired, from a copy of the report with their nets.
proc own_antenna_report {report own} {
  set keep 0
  set count 0
  set fh [open $report]
  set lines {}
  foreach line [split [read $fh] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set keep [expr {$net ni $::base_antenna_nets || $net in $::touched}]
      incr count $keep
    }
    if {$keep} { lappend lines $line }
  }
  close $fh
  set fh [open $own w]
  puts $fh [join $lines \n]
  close $fh
  return $count
}

# Diodes for the patch's own antenna violations, a round at a time. Where the violations outnumber the cells
# left under the limit, each violated new gate that has a larger size takes it first, since its larger gate
# area lowers the ratio: run 24's build with the moved xnor2 met setup but needed 5 diodes against 2 left.
# This runs once after the first detailed route, so that the sizing on extracted wires sees the sized gates,
# and again after that sizing's own route.
proc repair_own_antennas {pass} {
  global out added diodes touched new_names block route_args
  for {set round 1} {$round <= $::ANTENNA_ROUNDS} {incr round} {
    set report $out/antennas_${pass}_$round.rpt
    set own $out/antennas_own_${pass}_$round.rpt
    if {![check_antennas -report_file $report]} break
    if {![own_antenna_report $report $own]} break
    set violations [antenna_violations $own]
    set left [expr {$::env(ECO_CELL_LIMIT) - [llength $added]}]
    if {[dict size $violations] > $left} {
      set before [net_terminals]
      set upsized {}
      dict for {pin net} $violations {
        set gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {[$gate getName] ni $new_names || $gate in $upsized || [set size [next_size $gate]] eq ""} continue
        $gate swapMaster $size
        lappend upsized $gate
      }
      if {[llength $upsized]} {
        global_route -start_incremental
        legalize_and_release $before
        global_route -end_incremental -allow_congestion
        say "antenna round $round ($pass): [dict size $violations] violations, [llength $upsized] gates sized up\
          instead of diodes"
        detailed_route {*}$route_args
        continue
      }
    }
    set fresh [place_antenna_diodes $own eco_antenna]
    lappend added {*}$fresh
    lappend diodes {*}$fresh
    foreach diode $fresh { lappend touched [[[$diode findITerm A] getNet] getName] }
    say "antenna round $round ($pass): [llength $fresh] diodes"
    detailed_route {*}$route_args
  }
}

set diodes {}
repair_own_antennas first_route

# ---- sizing on extracted wires ---------------------------------------------------------------------------------
# The sizes are tried again on the extracted wires, whose detours the placement estimates miss, and the changed
# gates are legalized and their nets routed again, once. Repeating the pass on fresh extractions did not
# converge: each reroute moved the worst endpoint by up to 0.2 ns (runs/run23_eco_sizing.rst). The target
# is lowered to 0.1 ns here, so that fewer gates change and fewer nets are routed again: with 0.3 ns the pass
# reached +0.306 ns on the extraction and the routed result was -0.008 ns (runs/run24_release_1_2.rst).
file mkdir $out/extracted
refill_around $base_fill [changed_route_boxes $block $base_block $base_wire_states]
write_extracted {slow fast} $out/extracted
read_extracted {slow fast} $out/extracted
remove_metal_fill
set slack_extracted [worst_endpoint_slack]
set setup_target 0.1
set placed [buffer_long_wires]
global_route -start_incremental
set before [net_terminals]
set retuned [tune_new_gates 3]
if {$retuned} { legalize_and_release $before }
global_route -end_incremental -allow_congestion
if {$placed || $sized_drivers || $retuned} { detailed_route {*}$route_args }
say "wire buffers on extracted wires: $placed, drivers sized up $sized_drivers, new gates sized again $retuned,\
  worst patch endpoint before them [format %.3f $slack_extracted] ns"
file delete -force $out/extracted

repair_own_antennas after_timing

set antennas [check_antennas -report_file $out/antennas.rpt]
set own_antennas [own_antenna_report $out/antennas.rpt $out/antennas_own.rpt]
set markers [detailed_route_num_drvs]
say "antenna diodes [llength $diodes], antenna violations left $antennas ($own_antennas not the base's),\
  router markers $markers"
set new_names [lmap inst $added {$inst getName}]
set touched [lsort -unique $touched]

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open [$net getName] }
}
if {[llength $open]} { error "[llength $open] nets left unrouted: [lrange $open 0 9]" }

# ---- outputs --------------------------------------------------------------------------------------------------
refill_around $base_fill [changed_route_boxes $block $base_block $base_wire_states]
write_db $out/$DESIGN.odb
set fh [open $out/chains.txt w]
foreach chain $chains { puts $fh [join [concat [list [lindex $chain 0]] [lindex $chain 1]] \n] }
close $fh
set fh [open $out/patch_cells.txt w]
puts $fh "added   [join $new_names]"
puts $fh "removed $removed"
puts $fh "touched [join $touched]"
puts $fh "endpoints [join [lsort -unique [lmap item $patch_connects {string cat [lindex $item 0]/[lindex $item 1]}]]]"
close $fh
set fh [open $out/markers.txt w]
puts $fh $markers
close $fh

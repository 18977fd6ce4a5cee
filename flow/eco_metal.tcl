# ============================================================================
# eco_metal.tcl : metal-only ECO on the base's spare cells
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fill.tcl]
set out $BUILD/eco_metal/route
file mkdir $out
set_thread_count $THREADS

read_db $::env(ECO_BASE_DB)
load_libs {slow fast}
apply_rc
read_signoff_sdc {clock_tree_built 1}
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
foreach {layer adjustment} $GRT_ADJUSTMENTS { set_global_routing_layer_adjustment $layer $adjustment }
set block [ord::get_db_block]

# ---- base state --------------------------------------------------------------------------------------------
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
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

# Fill cells stay, since no cell moves. The metal fill is taken out for routing and put back where routes changed.
set base_fill [fill_shapes $block]
set base_wire_states [wire_states $block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set base_block [[$base_db getChip] getBlock]
remove_metal_fill
set before [net_terminals]

# ---- hold before the patch ---------------------------------------------------------------------------------
# Endpoints under the hold margin, with their slack in ns, on global-route estimates (the same estimate before
# and after the patch, so that only the patch's own change counts). Placement estimates run straight: run 21's
# patch nets read up to 0.37 pF extracted where they went round an SRAM, and about a fifth of that there.
proc hold_short {} {
  estimate_parasitics -global_routing
  set short [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $::HOLD_MARGIN] {
    dict set short [get_full_name [$end pin]] [list [expr {[$end slack] * 1e9}] [$end pin]]
  }
  return $short
}
global_route -start_incremental
set base_hold_short [hold_short]
say "hold: [dict size $base_hold_short] endpoints of the base under the [format %.3f $HOLD_MARGIN] ns margin on estimates"

# ---- the bound patch ---------------------------------------------------------------------------------------
set bound_cells {}
set bound_registers {}
set patch_connects {}
set freed_cells {}
set fh [open $::env(ECO_BOUND)]
foreach line [split [read $fh] \n] {
  switch -- [lindex $line 0] {
    cell     { lappend bound_cells [lrange $line 1 end] }
    register { lappend bound_registers [lrange $line 1 end] }
    connect  { lappend patch_connects [lrange $line 1 end] }
    freed    { lappend freed_cells [lindex $line 1] }
  }
}
close $fh
say "bound patch: [llength $bound_cells] gates, [llength $bound_registers] registers, [llength $patch_connects] pins,\
  [llength $freed_cells] base gates freed by the patch"

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
  return $net
}

proc centre {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# ---- tie nets ----------------------------------------------------------------------------------------------
# Constant inputs go to the nearest tie net, of either level where the pin is dead, with room under the kit's
# fanout limit. Every register's own reset tie and the spare groups' ties are candidates.
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
  set pin [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  if {[$pin getNet] eq "NULL"} continue
  lappend ties [list $inst [expr {$master eq "sg13g2_tiehi"}] [$pin getNet] {*}[centre $inst]]
}
proc load_count {net} {
  set count 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} { incr count } }
  return $count
}
proc tie_net {level x y} {
  set best {}
  foreach tie $::ties {
    lassign $tie inst high net tx ty
    if {$level ne "any" && $high != $level} continue
    if {[load_count $net] >= $::CTS_LEAF_LIMIT} continue
    set d [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
  }
  if {$best eq ""} { error "no tie net of level $level with room near ($x $y)" }
  [lindex $best 1] setDoNotTouch 0
  return [lindex $best 1]
}

# A spare taken for the patch: dont-touch off and its tied inputs free.
proc take_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "spare $name not found" }
  if {![string match spare_* [$inst getName]]} { error "$name is not a spare" }
  $inst setDoNotTouch 0
  foreach it [$inst getITerms] {
    if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
    set net [$it getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    $net setDoNotTouch 0
    $it disconnect
  }
  return $inst
}

# A base gate that the patch frees (eco_bind.py lists them) and binds again: every signal pin leaves its old
# net first. Its output's remaining loads must all be freed gates or diodes, since the changed pins have left
# already; the old nets join the walk for dead logic below.
set reuse_nets {}
set reused {}
proc take_cell {name} {
  if {[string match spare_* $name]} { return [take_spare $name] }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "freed gate $name not found" }
  if {$name ni $::freed_cells} { error "$name is neither a spare nor a gate that the patch frees" }
  foreach it [$inst getITerms] {
    if {![$it isInputSignal] && ![$it isOutputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    if {[$it isOutputSignal]} {
      if {[llength [$net getBTerms]]} { error "$name drives a port" }
      foreach load [$net getITerms] {
        if {$load eq $it || ![$load isInputSignal]} continue
        set other [$load getInst]
        if {[[$other getMaster] getName] eq $::ANTENNA_DIODE || [$other getName] in $::freed_cells} continue
        error "$name still drives [$other getName]/[[$load getMTerm] getName], which the patch does not free"
      }
    }
    $net setDoNotTouch 0
    lappend ::reuse_nets [$net getName]
    $it disconnect
  }
  $inst setDoNotTouch 0
  lappend ::reused $name
  return $inst
}

set registers [dict create]
foreach item $bound_registers {
  lassign $item rtl_name spare master
  set inst [take_spare $spare]
  if {[[$inst getMaster] getName] ne $master} { error "$spare is no $master" }
  dict set registers $rtl_name $inst
  say "register $rtl_name on spare [$inst getName]"
}

proc patch_net {ref x y} {
  lassign $ref kind name pin
  switch -- $kind {
    net {
      if {[string match eco_net_* $name]} { return [new_net $name] }
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} { error "base net $name not found" }
      return $net
    }
    tie { return [tie_net $name $x $y] }
    register {
      set it [[[ord::get_db_block] findInst $name] findITerm $pin]
      if {[$it getNet] eq "NULL"} { $it connect [new_net "[string map {\\ {}} $name]_$pin"] }
      return [$it getNet]
    }
  }
  error "unknown reference $ref"
}

# ---- changed pins ------------------------------------------------------------------------------------------
set released {}
foreach item $patch_connects {
  lassign $item name pin ref
  set inst [$block findInst $name]
  set it [$inst findITerm $pin]
  if {[$it getNet] ne "NULL"} {
    lappend released [[$it getNet] getName]
    $it disconnect
  }
  lassign [centre $inst] x y
  $it connect [patch_net $ref $x $y]
}

# ---- gates on spares and freed gates ---------------------------------------------------------------------
set bound {}
foreach item $bound_cells {
  lassign $item patch_name spare master connections
  set inst [take_cell $spare]
  if {[[$inst getMaster] getName] ne $master} { error "$spare is no $master" }
  lappend bound $inst
  lassign [centre $inst] x y
  foreach {pin ref} $connections {
    set it [$inst findITerm $pin]
    if {[$it getNet] ne "NULL"} { $it disconnect }
    $it connect [patch_net $ref $x $y]
  }
}

# ---- dead logic becomes spare ------------------------------------------------------------------------------
# A gate whose outputs no longer reach a load keeps its place. Its inputs go to tie nets and its output net,
# with any diode on it, is taken away. Registers, macros and clock cells stay as they are.
proc is_load {it} {
  return [expr {[$it isInputSignal] && [[[$it getInst] getMaster] getName] ne $::ANTENNA_DIODE}]
}
set dead [dict create]
set dead_names {}
set freed_diodes 0
set queue [concat $released $reuse_nets]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact [lmap it [$net getITerms] {is_load $it}] 1] >= 0} continue
  set driver ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
  if {$driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} continue
  if {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} continue
  set live 0
  foreach it [$driver getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [$it getNet] ne $net} { set live 1 }
  }
  if {$live} continue
  lassign [centre $driver] x y
  foreach it [$driver getITerms] {
    if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
    lappend queue [[$it getNet] getName]
    $it disconnect
    $it connect [tie_net any $x $y]
  }
  foreach it [$net getITerms] {
    if {[[[$it getInst] getMaster] getName] eq $ANTENNA_DIODE} { incr freed_diodes }
    $it disconnect
  }
  odb::dbNet_destroy $net
  dict incr dead [$master getName]
  lappend dead_names [$driver getName]
}
# Old nets of the bound freed gates that are left with no driver: their diodes are freed and the net goes.
foreach name [lsort -unique $reuse_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  if {[lsearch -exact [lmap it [$net getITerms] {expr {[$it isOutputSignal] || [is_load $it]}}] 1] >= 0} continue
  foreach it [$net getITerms] { incr freed_diodes; $it disconnect }
  odb::dbNet_destroy $net
}
say "gates left dead, now spares: [llength $dead_names] {$dead}, diodes freed $freed_diodes"
say "freed gates bound again: [llength $reused]"
# The patch's freed gates are exactly those bound again and those found dead here.
set found [lsort [concat $reused $dead_names]]
if {$found ne [lsort $freed_cells]} {
  set missing [lmap n $freed_cells {expr {$n in $found ? [continue] : $n}}]
  set extra [lmap n $found {expr {$n in $freed_cells ? [continue] : $n}}]
  error "freed gates differ from eco_bind.py's: not found dead [lrange $missing 0 9], found dead besides [lrange $extra 0 9]"
}

# ---- global routes of the patch ---------------------------------------------------------------------------
# Inside an incremental session a changed net has no route, and the estimate gives it its pins' capacitance
# alone (run 21: +2.5 ns at the worst patch endpoint). So every edit below is made in a session of its own,
# and the estimate is read once the session has ended and the router has routed the changed nets, detours
# round the SRAMs included.
proc routed_estimate {} {
  global_route -end_incremental -allow_congestion
  if {![grt::have_routes]} { error "no global routes to estimate on after the incremental route" }
  estimate_parasitics -global_routing
}
proc touched_nets {before} {
  set names {}
  dict for {name terms} [net_terminals] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend names $name
  }
  return $names
}
say "nets changed by the patch: [llength [touched_nets $before]]"
routed_estimate

# ---- setup: free buffers on the patch's long nets ----------------------------------------------------------
# The spares are of the smallest drive. On global-route estimates, a patch endpoint whose setup slack is under
# 0.15 ns has its worst path read: the heaviest net over 30 fF there that a bound gate drives, or a base gate whose
# net the patch reads, gets a free buffer, a spare or a gate of the buf family that the patch freed, the one
# nearest the driver and no further from it than 150 um (a net round an SRAM is far longer than its box). The
# buffer takes all the loads behind a bound gate, and only the patch's loads behind a base gate. A buffer that
# does not raise the endpoint's slack by 10 ps is taken out again. Nothing is added or moved.
set setup_cap_limit 30e-15
set setup_target    0.15      ;# ns on global-route estimates, for the routed wires' excess over them
set setup_buffers {}
set patch_drivers [concat [lmap inst $bound {$inst getName}] [lmap inst [dict values $registers] {$inst getName}]]
set endpoint_names [lsort -unique [lmap item $patch_connects {string cat [lindex $item 0]/[lindex $item 1]}]]
foreach {rtl inst} $registers { lappend endpoint_names "[$inst getName]/D" }
proc free_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {![string match spare_* [$inst getName]] && [$inst getName] ni $::dead_names} continue
    if {[[$inst findITerm X] getNet] ne "NULL"} continue
    lappend found $inst
  }
  return $found
}
proc net_box {net} {
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [centre [$it getInst]] x y; lappend xs $x; lappend ys $y }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc endpoint_slack {name} { return [get_property [sta::find_pin $name] slack_max] }
# The loads of a net that the buffer takes: all of them behind a bound gate, only the patch's own behind a
# base gate whose net the patch reads.
proc move_loads {from to driver {only {}}} {
  foreach it [$from getITerms] {
    if {$it eq $driver || ![$it isInputSignal]} continue
    if {[llength $only] && [[$it getInst] getName] ni $only} continue
    $it disconnect
    $it connect $to
  }
}
proc patch_loads {net} {
  set names {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal] && [[$it getInst] getName] in $::patch_drivers} { lappend names [[$it getInst] getName] }
  }
  return $names
}
set tried {}
for {set round 1} {$round <= 60} {incr round} {
  set failing {}
  foreach name $endpoint_names {
    set slack [endpoint_slack $name]
    if {$slack < $setup_target} { lappend failing [list $slack $name] }
  }
  if {![llength $failing]} break
  set done 0
  foreach item [lsort -real -index 0 $failing] {
    lassign $item slack name
    set end [lindex [find_timing_paths -path_delay max -to [sta::find_pin $name] -group_path_count 1] 0]
    set best {}
    foreach pin [[$end path] pins] {
      if {![$pin is_driver]} continue
      set it [sta::sta_to_db_pin $pin]
      if {$it eq "NULL" || $it eq ""} continue
      set driver [$it getInst]
      if {[$driver getName] in $setup_buffers} continue
      set net [$it getNet]
      if {[$net getName] in $tried} continue
      if {[$driver getName] ni $patch_drivers && ![llength [patch_loads $net]]} continue
      set cap [[$pin net] capacitance [sta::cmd_scene] max]
      if {$cap > $setup_cap_limit && ($best eq "" || $cap > [lindex $best 0])} { set best [list $cap $it $net] }
    }
    if {$best eq ""} continue
    lassign $best cap it net
    lappend tried [$net getName]
    lassign [centre [$it getInst]] x y
    lassign [net_box $net] x0 y0 x1 y1
    set reach 150.0
    set choice {}
    foreach buffer [free_buffers] {
      lassign [centre $buffer] bx by
      set d [expr {abs($bx - $x) + abs($by - $y)}]
      if {$d <= $reach && ($choice eq "" || $d < [lindex $choice 0])} { set choice [list $d $buffer] }
    }
    if {$choice eq ""} { say "setup: $name at [format %.3f $slack] ns: no free buffer within [format %.0f $reach] um of [[$it getInst] getName]"; continue }
    lassign $choice d buffer
    set buffer_name [$buffer getName]
    global_route -start_incremental
    if {[string match spare_* $buffer_name]} { take_spare $buffer_name } else {
      $buffer setDoNotTouch 0
      foreach bit [$buffer getITerms] { if {[$bit isInputSignal] && [$bit getNet] ne "NULL"} { $bit disconnect } }
    }
    set fresh [new_net "eco_setup_[llength $setup_buffers]_[llength $tried]"]
    set only [expr {[[$it getInst] getName] in $patch_drivers ? {} : [patch_loads $net]}]
    move_loads $net $fresh $it $only
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $fresh
    routed_estimate
    set after [endpoint_slack $name]
    if {$after < $slack + 0.010} {
      # No gain: the loads go back and the buffer is free again, its input tied.
      global_route -start_incremental
      [$buffer findITerm X] disconnect
      [$buffer findITerm A] disconnect
      move_loads $fresh $net $it
      odb::dbNet_destroy $fresh
      lassign [centre $buffer] bx by
      [$buffer findITerm A] connect [tie_net any $bx $by]
      routed_estimate
      say "setup: $name [format %.3f $slack] ns, [format %.0f [expr {$cap * 1e15}]] fF on [$net getName]: $buffer_name gave [format %.3f $after], taken out"
      continue
    }
    lappend setup_buffers $buffer_name
    lappend patch_drivers $buffer_name
    say "setup: $name [format %.3f $slack] -> [format %.3f $after] ns, [format %.0f [expr {$cap * 1e15}]] fF on [$net getName] driven by [[$it getInst] getName], buffered by $buffer_name [format %.1f $d] um away"
    set done 1
    break
  }
  if {!$done} break
}
set worst [tcl::mathfunc::min {*}[lmap name $endpoint_names {endpoint_slack $name}]]
say "setup: [llength $setup_buffers] free buffers taken, worst patch endpoint [format %.3f $worst] ns on global-route estimates"

# ---- hold: spare delay cells -----------------------------------------------------------------------------------
# A patch endpoint that the patch takes under the hold margin, or further under it than the base had it, gets the
# free spare delay cell nearest it in series before its pin. Nothing is added: the delay cells are the spares' own.
proc free_spares_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]} continue
    set used 0
    foreach it [$inst getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { set used 1 } }
    if {!$used} { lappend found $inst }
  }
  return $found
}
set hold_delays {}
set hold_pins {}
set hold_now [hold_short]
global_route -start_incremental
# Only the patch's own endpoints count: the base's others read the same wires as before, and the estimate of
# the first session (routes read back from the database's guides) sets them apart from the later ones by a few
# ps (run 21: 45 base endpoints, SRAM addresses among them, would have taken every spare delay cell).
set patch_pins [lmap name $endpoint_names {get_full_name [sta::find_pin $name]}]
dict for {pin short} $hold_now {
  lassign $short slack sta_pin
  if {$pin ni $patch_pins} continue
  if {[dict exists $base_hold_short $pin] && $slack >= [lindex [dict get $base_hold_short $pin] 0] - 0.005} continue
  set it [sta::sta_to_db_pin $sta_pin]
  if {$it eq "NULL" || $it eq ""} { error "hold endpoint $pin: no instance pin" }
  set inst [$it getInst]
  set net [$it getNet]
  lassign [centre $inst] x y
  set best {}
  foreach delay [free_spares_of $SPARE_DELAY_CELL] {
    lassign [centre $delay] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $delay] }
  }
  if {$best eq ""} { error "hold: no free spare delay cell for $pin ([format %.3f $slack] ns)" }
  lassign $best d delay
  take_spare [$delay getName]
  [$delay findITerm A] connect $net
  $it disconnect
  set fixed [new_net "eco_hold_[llength $hold_delays]"]
  $it connect $fixed
  [$delay findITerm X] connect $fixed
  lappend hold_delays [$delay getName]
  lappend hold_pins $pin
  say "hold: $pin at [format %.3f $slack] ns takes [$delay getName], [format %.1f $d] um away"
}
routed_estimate
if {[llength $hold_pins]} {
  set after [hold_short]
  foreach pin $hold_pins {
    set slack [expr {[dict exists $after $pin] ? [format %.3f [lindex [dict get $after $pin] 0]] : "over the margin"}]
    say "hold: $pin after its delay cell: $slack"
  }
}
say "hold: [llength $hold_delays] spare delay cells taken"

# ---- nothing added, moved or resized -------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} { lappend changed "added $name"; continue }
  lassign [dict get $base_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} { lappend changed "resized $name" }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend changed "moved $name" }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} { lappend changed "cells removed" }
if {[llength $changed]} { error "the metal-only ECO changed cells: [lrange $changed 0 9]" }

# ---- route the touched nets again ----------------------------------------------------------------------------
global_route -start_incremental
set touched [touched_nets $before]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getName] in $touched} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend touched [$net getName]
}
say "nets touched by the patch, with the wide-wire nets: [llength $touched]"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $out/drc.rpt -droute_end_iter $DRT_END_ITERATION -or_seed $DRT_SEED -verbose 1]
detailed_route {*}$route_args

# ---- antennas: spare diodes --------------------------------------------------------------------------------
# A free spare diode nearest the gate over the ratio joins its net, and the net is routed again.
proc free_diodes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::ANTENNA_DIODE || ![string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm A] getNet] eq "NULL"} { lappend found $inst }
  }
  return $found
}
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
set diodes {}
for {set round 1} {$round <= $ANTENNA_ROUNDS} {incr round} {
  if {![check_antennas -report_file $out/antennas_$round.rpt]} break
  if {![own_antenna_report $out/antennas_$round.rpt $out/antennas_own_$round.rpt]} break
  global_route -start_incremental
  set nets {}
  dict for {pin net} [antenna_violations $out/antennas_own_$round.rpt] {
    set gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    lassign [centre $gate] x y
    set best {}
    foreach diode [free_diodes] {
      lassign [centre $diode] dx dy
      set d [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $diode] }
    }
    if {$best eq ""} { error "no free spare diode for $pin" }
    lassign $best d diode
    $diode setDoNotTouch 0
    [$diode findITerm A] connect [$block findNet $net]
    lappend diodes [$diode getName]
    lappend nets $net
    say "antenna: $pin on $net takes [$diode getName], [format %.1f $d] um away"
  }
  foreach net [lsort -unique $nets] {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $net
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $out/antennas.rpt]
set own_antennas [own_antenna_report $out/antennas.rpt $out/antennas_own.rpt]
set markers [detailed_route_num_drvs]
say "spare diodes [llength $diodes], antenna violations left $antennas ($own_antennas not the base's), router markers $markers"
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
set fh [open $out/patch_cells.txt w]
puts $fh "added"
puts $fh "bound   [join [concat [lmap inst $bound {$inst getName}] [lmap inst [dict values $registers] {$inst getName}]]]"
puts $fh "reused  [join $reused]"
puts $fh "dead    [join $dead_names]"
puts $fh "diodes  [join $diodes]"
puts $fh "delays  [join $hold_delays]"
puts $fh "buffers [join $setup_buffers]"
puts $fh "touched [join $touched]"
puts $fh "endpoints [join [lsort -unique [lmap item $patch_connects {string cat [lindex $item 0]/[lindex $item 1]}]]]"
close $fh
set fh [open $out/markers.txt w]
puts $fh $markers
close $fh

# ============================================================================
# check_clock_tree.tcl : pix_clk insertion delay, skew and macro timing
# ============================================================================
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set db     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_db final]}]
set damage [expr {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE)}]
set out $BUILD/clock_check
file mkdir $out
set_thread_count $THREADS

# One corner a session, on extracted wires.
read_db $db
load_libs [list $corner]
set block [ord::get_db_block]

# ---- a damaged copy: four delay cells in front of the first SRAM's clock pin ----------------------------
# With CHECK_DAMAGE set, so that the check can be seen to fail.
if {$damage} {
  set macro [lindex [block_insts] 0]
  set pin [lindex [lmap it [$macro getITerms] {expr {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK" ? $it : [continue]}}] 0]
  set feed [$pin getNet]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  for {set i 0} {$i < 4} {incr i} {
    set cell [odb::dbInst_create $block $master "damage_delay_$i"]
    $cell setLocation [[$macro getBBox] xMin] [[$macro getBBox] yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    set feed [odb::dbNet_create $block "damage_net_$i"]
    [$cell findITerm X] connect $feed
  }
  $pin disconnect
  $pin connect $feed
  say "damaged: [$macro getName] clocked through four delay cells"
}

# ---- parasitics ------------------------------------------------------------------------------------------
write_extracted [list $corner] $out
read_extracted [list $corner] $out
read_sdc_strict $SDC(func) {clock_tree_built 1}
set_propagated_clock [all_clocks]

# ---- insertion delay and skew over register and macro clock pins ------------------------------------------
set sinks [clock_sinks $CTS_CLOCK_PORT]
if {![llength $sinks]} { error "no sink of $CTS_CLOCK_PORT found" }

set latest 0.0
set mid_max -1e9
set mid_min 1e9
set unclocked {}
sta::worst_slack_cmd max
foreach pin $sinks {
  set times [sink_latency $pin]
  if {![llength $times]} { lappend unclocked [get_full_name $pin]; continue }
  lassign $times late early mid
  set mid_of([get_full_name $pin]) $mid
  if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
  if {$mid > $mid_max} { set mid_max $mid; set max_pin [get_full_name $pin] }
  if {$mid < $mid_min} { set mid_min $mid; set min_pin [get_full_name $pin] }
}
set skew [expr {$mid_max - $mid_min}]
expect {[llength $unclocked] == 0} "$corner: a rising edge reaches every sink[expr {[llength $unclocked] ? ", not [lrange $unclocked 0 4]" : ""}]"

expect {$latest <= $CTS_MAX_INSERTION} [format "%s: insertion delay %.3f ns at most %.1f (%s, %d sinks)" $corner $latest $CTS_MAX_INSERTION $latest_pin [llength $sinks]]
expect {$skew <= $CTS_MAX_SKEW} [format "%s: skew %.3f ns at most %.1f (%s %.3f, %s %.3f)" $corner $skew $CTS_MAX_SKEW $max_pin $mid_max $min_pin $mid_min]

# ---- each SRAM's clock pin no later than its read-data registers -----------------------------------------
set readers [block_readers $sinks]
foreach macro [block_insts] {
  if {![dict exists $readers $macro clock] || ![dict exists $readers $macro readers]} {
    fail "[$macro getName]: no clock pin or no read-data register found"
    continue
  }
  set macro_time $mid_of([get_full_name [dict get $readers $macro clock]])
  set first [tcl::mathfunc::min {*}[lmap p [dict get $readers $macro readers] {set mid_of([get_full_name $p])}]]
  expect {$macro_time <= $first} [format "%s: %s clock %.3f ns, its %d read-data registers from %.3f" \
    $corner [$macro getName] $macro_time [llength [dict get $readers $macro readers]] $first]
}

# ---- leaf buffers: sinks each, fewer in the grading tiles ---------------------------------------------------
set tight {}
foreach curve $CTS_TIGHT_TILES {
  set xs {}
  set ys {}
  foreach macro [block_insts] {
    if {[lindex [curve_of $macro] 0] ne $curve} continue
    lassign [inst_box $macro] x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  lappend tight [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set sink_insts [dict create]
foreach pin $sinks { dict set sink_insts [sta::sta_to_db_inst [$pin instance]] 1 }
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set count 0
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set driver [$it getInst] } elseif {[dict exists $sink_insts [$it getInst]]} { incr count }
  }
  if {$driver eq "" || $count == 0 || [[$driver getMaster] getName] ni $CTS_BUFFERS} continue
  lassign [inst_box $driver] bx0 by0 bx1 by1
  set limit $CTS_LEAF_LIMIT
  foreach box $tight {
    lassign $box x0 y0 x1 y1
    if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1} { set limit $CTS_LEAF_SINKS }
  }
  if {$count > $limit} { lappend over "[$driver getName] $count > $limit" }
}
expect {[llength $over] == 0} "$corner: every leaf buffer within its sink limit[expr {[llength $over] ? ": [lrange $over 0 4]" : ""}]"

set fh [open $out/$corner.txt w]
puts $fh [format "corner %s sinks %d insertion_ns %.3f skew_ns %.3f mean_min_ns %.3f mean_max_ns %.3f" \
  $corner [llength $sinks] $latest $skew $mid_min $mid_max]
close $fh
finish_checks "clock tree ($corner)"

# ============================================================================
# check_reset_tree.tcl : pixel reset slew, recovery and removal
# ============================================================================
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "reset_tree"}]
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
set_thread_count $THREADS

# One corner a session, placement estimates, the sign-off SDC.
load_db $stage [list $corner]
apply_rc
read_signoff_sdc [list clock_tree_built $propagated]
estimate_parasitics -placement
say "stage $stage, corner $corner, [expr {$propagated ? "propagated" : "ideal"}] clocks, placement estimates"

# ---- the distribution: every path from the synchronizer to a reset pin ----------------------------------
set source [get_pins -quiet $RESET_TREE_SOURCE]
if {[llength $source] != 1} { error "reset source $RESET_TREE_SOURCE matches [llength $source] pins, not one" }

# Each path as {endpoint slack pins buffers}, read at once: a later path search frees the paths.
proc reset_paths {delay} {
  global source RESET_TREE_SINK_PIN
  set found {}
  foreach path [find_timing_paths -path_delay $delay -from $source -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match */$RESET_TREE_SINK_PIN $endpoint]} continue
    set pins {}
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend pins [get_full_name $pin]
      set inst [$pin instance]
      if {[get_property $pin direction] eq "output" && [regexp {^sg13g2_buf_[0-9]+$} [get_property $inst ref_name]]} {
        lappend buffers [list [get_full_name $inst] [get_property $inst ref_name]]
      }
    }
    lappend found [list $endpoint [get_property $path slack] $pins $buffers]
  }
  return $found
}
set recovery [reset_paths max]
set removal  [reset_paths min]
if {![llength $recovery]} { error "no $RESET_TREE_SINK_PIN pin is reached from $RESET_TREE_SOURCE" }
if {[llength $recovery] != [llength $removal]} {
  error "[llength $recovery] recovery checks but [llength $removal] removal checks"
}

set pins [dict create]
set buffers [dict create]
set levels {}
foreach path $recovery {
  lassign $path endpoint slack names on_path
  foreach name $names { dict set pins $name 1 }
  foreach buffer $on_path { dict set buffers {*}$buffer }
  lappend levels [llength $on_path]
}

# ---- figures ---------------------------------------------------------------------------------------------
set worst_slew 0.0
foreach name [dict keys $pins] {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 4 [get_pins $name]
  set text [string trim [sta::redirect_string_end]]
  if {![regexp {^\S+ \^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)$} $text -> rise fall]} {
    error "report_slews: unparsed answer '$text'"
  }
  if {max($rise, $fall) > $worst_slew} { set worst_slew [expr {max($rise, $fall)}]; set slew_pin $name }
}
proc worst {paths} {
  set slack ""
  foreach path $paths {
    lassign $path endpoint value
    if {$slack eq "" || $value < $slack} { set slack $value; set pin $endpoint }
  }
  return [list $slack $pin]
}
lassign [worst $recovery] recovery_slack recovery_pin
lassign [worst $removal] removal_slack removal_pin
set cells [dict create]
dict for {name cell} $buffers { dict incr cells $cell }

say [format "sinks %d, buffers %d %s, levels %d to %d" [llength $recovery] [dict size $buffers] $cells \
       [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
say [format "worst slew %.3f ns at %s" $worst_slew $slew_pin]
say [format "recovery slack %.3f ns at %s" $recovery_slack $recovery_pin]
say [format "removal slack %.3f ns at %s" $removal_slack $removal_pin]

# ---- verdict: the slew bound holds at the slow corner, recovery and removal at every corner ---------------------
if {$corner eq "slow"} {
  expect {$worst_slew <= $RESET_TREE_MAX_SLEW} [format "slew %.3f ns within the bound of %.3f ns" $worst_slew $RESET_TREE_MAX_SLEW]
}
expect {$recovery_slack >= 0} [format "recovery met at %s (%.3f ns)" $corner $recovery_slack]
expect {$removal_slack >= 0} [format "removal met at %s (%.3f ns)" $corner $removal_slack]
finish_checks "reset tree at $corner"

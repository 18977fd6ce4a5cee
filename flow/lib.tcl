# ============================================================================
# lib.tcl : procedures shared by the stages
# ============================================================================
# ---- messages and failures ---------------------------------------------------------------------
proc say {args} { puts "\[sarez\] [join $args]"; flush stdout }

# Collected failures of a check script: note them all, then stop once with a non-zero exit.
set ::failures {}
proc fail {what} { lappend ::failures $what; puts "\[sarez\] FAIL: $what"; flush stdout }
proc pass {what} { puts "\[sarez\] ok:   $what"; flush stdout }
proc expect {cond what} { if {[uplevel 1 [list expr $cond]]} { pass $what } else { fail $what } }
proc finish_checks {name} {
  if {[llength $::failures]} {
    puts "\[sarez\] $name: [llength $::failures] check(s) FAILED"
    foreach f $::failures { puts "  - $f" }
    exit 1
  }
  puts "\[sarez\] $name: all checks passed"
}

# ---- views -------------------------------------------------------------------------------------
proc load_lefs {} {
  read_lef $::TECH_LEF
  read_lef $::SC_LEF
  read_lef $::MACRO_LEF
}

# Liberty for the given corner roles (first one is the reporting corner). One scene per corner.
proc load_libs {corners} {
  define_corners {*}$corners
  foreach c $corners {
    foreach lib $::CORNER_LIBS($c) { read_liberty -corner $c $lib }
  }
}

proc load_db {stage corners} {
  read_db [stage_db $stage]
  load_libs $corners
}

proc apply_rc {} {
  # Layer and via parasitics of estimate_parasitics, fitted to this block's extraction.
  source $::ROOT/flow/layer_rc.tcl
}

proc apply_routing_settings {} {
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER -clock $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER
  set_global_routing_layer_adjustment $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER $::GRT_LAYER_ADJUST
}

proc apply_dont_use {} {
  foreach cell $::DONT_USE_CELLS { set_dont_use [get_lib_cells */$cell] }
}

# ---- constraints ---------------------------------------------------------------------------------
# Read an SDC so that any name which matches nothing is an error, not a warning.
# vars: Tcl globals the SDC reads (e.g. flow_scan_en_free 1, clock_tree_built 1).
proc read_sdc_strict {file {vars {}}} {
  foreach {k v} $vars { set ::$k $v }
  rename ::sta::sta_warn ::sarez_sta_warn_orig
  proc ::sta::sta_warn {id msg} {
    if {[regexp -nocase {not found|matches nothing|no .* match} $msg]} {
      error "SDC name matches nothing (STA-$id): $msg"
    }
    ::sarez_sta_warn_orig $id $msg
  }
  set rc [catch {read_sdc $file} err opts]
  rename ::sta::sta_warn {}
  rename ::sarez_sta_warn_orig ::sta::sta_warn
  if {$rc} { return -options $opts "reading $file: $err" }
}

# The SDC of the flow: the mode in FLOW_MODE, scan_en left free when FLOW_SCAN_EN_FREE.
# In func mode the grading tiles' sum registers get the ECO provision's setup uncertainty (flow/config.tcl).
proc read_flow_sdc {{extra {}}} {
  read_signoff_sdc $extra
  if {$::FLOW_MODE eq "func"} { apply_eco_provision }
}

# The same SDC without the provision: the final stage's written SDC and reports, and the ECO stage.
proc read_signoff_sdc {{extra {}}} {
  read_sdc_strict $::SDC($::FLOW_MODE) [concat [list flow_scan_en_free $::FLOW_SCAN_EN_FREE] $extra]
}

proc apply_eco_provision {} {
  set pins {}
  foreach pattern $::ECO_SUM_CLOCK_PINS {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} { error "ECO provision: no register clock pin matches $pattern" }
    lappend pins {*}$found
  }
  set_clock_uncertainty -setup $::ECO_SUM_UNCERTAINTY $pins
  say "ECO provision: setup uncertainty $::ECO_SUM_UNCERTAINTY ns on [llength $pins] sum-stage register clock pins"
}

# ---- geometry queries ----------------------------------------------------------------------------
proc dbu {} { return [[ord::get_db_block] getDbUnitsPerMicron] }
proc um {v} { return [expr {double($v) / [dbu]}] }
proc to_dbu {v} { return [expr {round($v * [dbu])}] }

proc core_box {} {
  set r [[ord::get_db_block] getCoreArea]
  return [list [um [$r xMin]] [um [$r yMin]] [um [$r xMax]] [um [$r yMax]]]
}
proc die_box {} {
  set r [[ord::get_db_block] getDieArea]
  return [list [um [$r xMin]] [um [$r yMin]] [um [$r xMax]] [um [$r yMax]]]
}
proc inst_box {inst} {
  set b [$inst getBBox]
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set s [$lib findSite $::PLACE_SITE]
    if {$s ne "NULL"} { return [list [um [$s getWidth]] [um [$s getHeight]]] }
  }
  error "site $::PLACE_SITE not found"
}

# Instances of the tile macro master, found by master (names are whatever flattening gives).
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::MACRO_MASTER} { lappend found $inst }
  }
  return $found
}
proc block_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# {curve bank} of a macro instance, from its (possibly escaped, flattened) name; {} if none.
proc curve_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach curve [concat $::TILES_NORTH $::TILES_SOUTH] {
    foreach bank [list $::TILE_LOWER_BANK $::TILE_UPPER_BANK] {
      if {[regexp "(^|\[./\])u_${curve}\[./\]${bank}\[./\]u_sram$" $name]} { return [list $curve $bank] }
    }
  }
  return {}
}

# Standard-cell area (um2): every placed-able instance that is not a block, filler or tap.
proc std_cell_area {} {
  set a 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m isFiller]} continue
    set a [expr {$a + [um [$m getWidth]] * [um [$m getHeight]]}]
  }
  return $a
}
proc block_area {} {
  set a 0.0
  foreach inst [block_insts] {
    set m [$inst getMaster]
    set a [expr {$a + [um [$m getWidth]] * [um [$m getHeight]]}]
  }
  return $a
}
proc std_cell_count {} {
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {![$m isBlock] && ![$m isFiller]} { incr n }
  }
  return $n
}

# Ports of the design matching a list of get_ports-style patterns.
proc bterms_matching {patterns} {
  set found {}
  foreach bt [[ord::get_db_block] getBTerms] {
    set sig [$bt getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} continue
    foreach p $patterns { if {[string match $p [$bt getName]]} { lappend found $bt; break } }
  }
  return $found
}

# ---- reports ---------------------------------------------------------------------------------------
proc report_stage_summary {stage file} {
  set fh [open $file w]
  lassign [core_box] cx0 cy0 cx1 cy1
  set core [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set std [std_cell_area]
  set mac [block_area]
  puts $fh "stage            $stage"
  puts $fh "core_um          [format %.2f [expr {$cx1 - $cx0}]] x [format %.2f [expr {$cy1 - $cy0}]]"
  puts $fh "core_area_um2    [format %.0f $core]"
  puts $fh "std_cells        [std_cell_count]"
  puts $fh "std_cell_area_um2 [format %.0f $std]"
  puts $fh "macro_area_um2   [format %.0f $mac]"
  puts $fh "utilization      [format %.4f [expr {($std + $mac) / $core}]]"
  close $fh
  set fh [open $file r]; puts [read $fh]; close $fh
}

# ---- back-end records ------------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one (or the scenes given), to timing.txt and the paths to .rpt files.
proc report_stage_timing {stage out {setup_scene slow} {hold_scene fast}} {
  report_checks -path_delay max -scenes $setup_scene -group_path_count 5 -sort_by_slack -digits 3 \
    -fields {slew cap fanout} -format full_clock_expanded > $out/setup_slow.rpt
  report_checks -path_delay min -scenes $hold_scene -group_path_count 5 -sort_by_slack -digits 3 \
    -format full_clock_expanded > $out/hold_fast.rpt
  set fh [open $out/timing.txt w]
  puts $fh [format "setup_wns_ns %.3f" [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
  puts $fh [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $fh [format "hold_worst_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $fh
  say "$stage: [string map {\n {, }} [string trim [read [set fh [open $out/timing.txt]]]]]"
  close $fh
}

# One line a stage: setup WNS and TNS, hold, global-route overflow, router markers, cells, utilisation.
proc record_stage {stage out {overflow -} {markers -}} {
  lassign [core_box] x0 y0 x1 y1
  set util [expr {([std_cell_area] + [block_area]) / (($x1 - $x0) * ($y1 - $y0))}]
  set fh [open $out/record.txt w]
  puts $fh [format "%-12s %8.3f %10.3f %8.3f %9s %8s %7d %9.0f %6.4f" $stage \
    [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    $overflow $markers [std_cell_count] [std_cell_area] $util]
  close $fh
}

# Extracted parasitics for each given corner: the extraction rules' nominal capacitance scaled by the
# corner (up 12% at slow, down 12% at fast), as dir/CORNER.spef. Extraction drops the router's patches, so
# a session that extracts routes nothing afterwards.
proc write_extracted {corners dir} {
  array set scale {slow 1.12 typ 1.0 fast 0.88}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::PLATFORM/IHP_rcx_patterns.rules
  write_spef $dir/nominal.spef
  set fh [open $dir/nominal.spef]
  set nominal [read $fh]
  close $fh
  file delete $dir/nominal.spef
  foreach corner $corners {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale($corner) PF" spef]} { error "no C_UNIT in the extracted SPEF" }
    set fh [open $dir/$corner.spef w]
    puts -nonewline $fh $spef
    close $fh
  }
}

proc read_extracted {corners dir} {
  foreach corner $corners { read_spef -corner $corner $dir/$corner.spef }
}

# ---- clock sinks ---------------------------------------------------------------------------------------
proc clocked_by {pin clock} { return [expr {$clock in [lmap c [get_property $pin clocks] {get_name $c}]}] }

# Register clock pins and macro clock pins that the clock reaches in the loaded mode.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins] { if {[clocked_by $pin $clock]} { lappend sinks $pin } }
  foreach macro [block_insts] {
    foreach it [$macro getITerms] {
      if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
      set pin [sta::find_pin "[$macro getName]/[[$it getMTerm] getName]"]
      if {[clocked_by $pin $clock]} { lappend sinks $pin }
    }
  }
  return $sinks
}

# Latency of the rising edge at a clock pin in ns: {late early mean}, or {} where no edge arrives.
# Arrivals must be up to date (any slack query brings them up to date).
proc sink_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} { return {} }
  set late  [sta::time_sta_ui [$late arrival]]
  set early [sta::time_sta_ui [$early arrival]]
  return [list $late $early [expr {($late + $early) / 2}]]
}

# The block whose output drives the net through buffers at most, or "".
proc block_upstream {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return $inst }
    set inputs [lmap it [$inst getITerms] {expr {[$it isInputSignal] && [$it getNet] ne "NULL" ? $it : [continue]}}]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Each block's clock pin and the register clock pins that take its outputs on D: {block {clock readers}}.
proc block_readers {sinks} {
  set found [dict create]
  foreach pin $sinks {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict set found $inst clock $pin
      continue
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    set block [block_upstream [$d getNet]]
    if {$block eq ""} continue
    set readers [expr {[dict exists $found $block readers] ? [dict get $found $block readers] : {}}]
    dict set found $block readers [lappend readers $pin]
  }
  return $found
}

# ---- nets over a limit on extracted wires ------------------------------------------------------------------
# Repair before detailed routing estimates the wires, and a few long nets into the SRAMs came out
# far over the SRAM pins' slew limit (0.38 ns at the fast corner) once routed. Rebuffering also fails
# on a net whose straight path crosses an SRAM (RSZ-0075), which left one such net at 4.8 ns of slew.
# Names of the nets with a pin over a slew, load or fanout limit of the loaded corners and SDC.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets [[sta::sta_to_db_net $net] getName] }
  }
  return [lsort -unique $nets]
}

# A small buffer or inverter driving such a net becomes its _8 size; any other driver gets a buf_8
# beside it. Clock nets are left to the tree.
proc strengthen_nets {names prefix} {
  set block [ord::get_db_block]
  set upsized 0
  set buffered 0
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} { say "left alone: $name (clock tree)"; continue }
    if {[$net isDoNotTouch]} { say "left alone: $name (dont-touch: reset tree or spare)"; continue }
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} { say "left alone: $name (driven by a port)"; continue }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|inv)_(1|2|4)$} [[$inst getMaster] getName] -> kind]} {
      replace_cell [$inst getName] sg13g2_${kind}_8
      incr upsized
    } else {
      set box [$driver getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name ${prefix}_$buffered
      incr buffered
    }
  }
  say "drivers upsized: $upsized, buffers inserted: $buffered"
}

# Each net's terminals, their cells and where they sit, to find the nets that a repair touched.
proc net_terminals {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach it [$net getITerms] {
      set inst [$it getInst]
      lappend terms "[$inst getName]/[[$it getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set found [$net getName] [lsort $terms]
  }
  return $found
}

# The gate pins over the antenna ratio in a check_antennas report, each with its net. A report that
# the checker counted violations in but that names no violated pin is an error, not an empty list.
proc antenna_violations {report} {
  set found [dict create]
  set fh [open $report]
  set net ""
  set pin ""
  foreach line [split [read $fh] \n] {
    regexp {^Net:\s+(\S+)} $line -> net
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} { error "antenna report $report: violation before any net and pin" }
      dict set found $pin $net
    }
  }
  close $fh
  if {![dict size $found]} { error "antenna report $report names no violated pin" }
  return $found
}

# An antenna diode beside each gate pin in the report, the other cells LOCKED while the new ones are
# legalised, and the violated nets routed again through the incremental global route. repair_antennas
# is not used after detailed routing: its own global route of the diode nets leaves guides marked
# congested, which the detailed router then refuses (DRT-0352, runs 14 and 15). Returns the diodes,
# named PREFIX_N.
proc place_antenna_diodes {report {prefix antenna_diode}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::ANTENNA_DIODE]
  set violations [antenna_violations $report]
  global_route -start_incremental
  set fresh {}
  set index 0
  dict for {pin net} $violations {
    set gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set net_obj [$block findNet $net]
    if {$gate eq "NULL" || $net_obj eq "NULL"} { error "antenna report $report: $pin on $net not in the design" }
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set held [$net_obj isDoNotTouch]
    $net_obj setDoNotTouch 0
    [$diode findITerm A] connect $net_obj
    $net_obj setDoNotTouch $held
    lappend fresh $diode
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $fresh} { $inst setPlacementStatus LOCKED; lappend held $inst }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_connect
  foreach net [lsort -unique [dict values $violations]] {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  say "antenna diodes placed: [llength $fresh] on [llength [lsort -unique [dict values $violations]]] nets"
  global_route -end_incremental -allow_congestion
  return $fresh
}

# Dont-touch nets (the reset tree, the spares' ties) take antenna diodes like any other: the flag is lifted
# around repair_antennas and put back.
proc release_dont_touch_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0; lappend held $net }
  }
  return $held
}
proc hold_dont_touch_nets {nets} {
  foreach net $nets { $net setDoNotTouch 1 }
}

# Detailed route, then antenna diodes and routing again while the checker finds any; returns the
# router's markers.
proc route_clean {route_args out} {
  detailed_route {*}$route_args
  for {set round 1} {$round <= $::ANTENNA_ROUNDS && [check_antennas -report_file $out/antennas_$round.rpt]} {incr round} {
    lappend ::antenna_diodes {*}[place_antenna_diodes $out/antennas_$round.rpt]
    detailed_route {*}$route_args
  }
  set antennas [check_antennas -report_file $out/antennas.rpt]
  set markers [detailed_route_num_drvs]
  say "router markers $markers, antenna violations $antennas"
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open [$net getName] }
  }
  if {[llength $open]} { error "[llength $open] nets left unrouted: [lrange $open 0 9]" }
  return $markers
}

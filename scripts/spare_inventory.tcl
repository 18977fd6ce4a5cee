# ============================================================================
# spare_inventory.tcl : spare cells of a final database
# ============================================================================
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(INVENTORY_DB)
set block [ord::get_db_block]

# ---- scan chains: chain and place in it of every cell --------------------------------------------------
array set chain_of {}
set chain -1
set position 0
set fh [open $::env(INVENTORY_CHAINS)]
foreach line [split [read $fh] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  if {[lindex $words 0] eq "chain"} { set chain [lindex $words 1]; set position 0; continue }
  incr position
  set chain_of([string map {\\ ""} [lindex $words 0]]) [list $chain $position]
}
close $fh

proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return ""
}

# The clock gate or port behind a clock pin, through the tree's buffers and inverters.
proc clock_source {it} {
  set net [$it getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bt [$net getBTerms] { return "port [$bt getName]" }
      return "none"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} { return "gate [$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

proc role_of {master} {
  switch -glob -- $master {
    sg13g2_sdfrbpq_*   { return flop }
    sg13g2_antennanp   { return diode }
    sg13g2_dlygate*    { return delay }
    sg13g2_tie*        { return tie }
    default            { return logic }
  }
}

# A spare is used when an output reaches a load other than a scan input, directly or through used spares;
# a diode when its pin is on a net.
proc spare_loads {inst} {
  set loads {}
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
    foreach load [[$it getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} { lappend loads [$load getInst] }
    }
  }
  return $loads
}

# ---- inventory ---------------------------------------------------------------------------------------------
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(tie_(low|high)_\d+|\d+)$} [$inst getName]]} { lappend spares $inst }
}
array set used {}
foreach inst $spares {
  set used($inst) [expr {[[$inst getMaster] getName] eq $ANTENNA_DIODE && [[$inst findITerm A] getNet] ne "NULL"}]
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $spares {
    if {$used($inst)} continue
    foreach load [spare_loads $inst] {
      if {![info exists used($load)] || $used($load)} { set used($inst) 1; set changed 1; break }
    }
  }
}

set rows {}
foreach inst $spares {
  set name [$inst getName]
  regexp {^spare_(.+)_(tie_(low|high)_\d+|\d+)$} $name -> group
  set master [[$inst getMaster] getName]
  set role [role_of $master]
  lassign [$inst getLocation] x y
  set clock -
  set chain -
  set position -
  if {$role eq "flop"} {
    set clock [lindex [clock_source [$inst findITerm CLK]] 1]
    if {![info exists chain_of($name)]} { error "spare flop $name is in no scan chain" }
    lassign $chain_of($name) chain position
  }
  set state [expr {$role eq "tie" ? "tie" : ($used($inst) ? "used" : "free")}]
  lappend rows [list $name $master $role $group [format %.2f [um $x]] [format %.2f [um $y]] [$inst getOrient] \
                     $state $clock $chain $position]
}
if {![llength $rows]} { error "no spare cells in $::env(INVENTORY_DB)" }

set fh [open $::env(INVENTORY_CSV) w]
puts $fh "# Spare cells of $DESIGN, written by scripts/spare_inventory.tcl (make spare-inventory) from [file tail $::env(INVENTORY_DB)]"
puts $fh "instance,cell,role,group,x_um,y_um,orient,state,clock_gate,chain,chain_position"
foreach row [lsort -index 0 $rows] { puts $fh [join $row ,] }
close $fh

set totals [dict create]
foreach row $rows { dict incr totals "[lindex $row 2] [lindex $row 7]" }
say "spare cells: [llength $rows]; by role and state: [lsort -stride 2 -index 0 $totals]"

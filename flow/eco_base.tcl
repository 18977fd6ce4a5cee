# ============================================================================
# eco_base.tcl : connectivity and places of the base database
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set out [expr {[info exists ::env(ECO_BASE_OUT)] ? $::env(ECO_BASE_OUT) : "$BUILD/eco/base"}]
file mkdir $out

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# ---- one line a cell, a pin or a port -------------------------------------------------------------
set fh [open $out/connectivity.txt w]
foreach bt [$block getBTerms] {
  if {[$bt getSigType] in {POWER GROUND}} continue
  set net [$bt getNet]
  puts $fh "port\t[$bt getName]\t[$bt getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  lassign [$inst getLocation] x y
  puts $fh "cell\t[$inst getName]\t[$master getName]\t[um $x]\t[um $y]\t[$inst getOrient]\t[$inst getPlacementStatus]"
  foreach it [$inst getITerms] {
    if {[$it getSigType] in {POWER GROUND}} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$it isOutputSignal] ? "output" : "input"}]
    puts $fh "pin\t[[$it getMTerm] getName]\t$direction\t[$net getName]\t[$net getSigType]"
  }
}
close $fh
say "base connectivity: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# ============================================================================
# eco_final.tcl : fill, final database, DEF and netlist of the ECO
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$BUILD/eco"}]
set out $eco_dir/final
file mkdir $out
set_thread_count $THREADS

read_db $eco_dir/route/$DESIGN.odb
load_libs {slow fast}
apply_dont_use

# ---- fill ------------------------------------------------------------------------------------------------
# Every fill cell of the base goes back under its own name and place unless a new cell covers part of it;
# new fill cells, under a prefix of their own, take the gaps that remain.
set block [ord::get_db_block]
if {[info exists ::env(ECO_KEEP_FILL)] && $::env(ECO_KEEP_FILL)} {
  say "fill cells kept as the base's: no cell was added or moved"
} else {
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set base_block [[$base_db getChip] getBlock]
set covered [dict create]
foreach inst [$block getInsts] {
  if {[$base_block findInst [$inst getName]] ne "NULL"} continue
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach filler [$base_block getInsts] {
  if {![[$filler getMaster] isFiller]} continue
  set box [$filler getBBox]
  set free 1
  if {[dict exists $covered [$box yMin]]} {
    foreach span [dict get $covered [$box yMin]] {
      lassign $span x0 x1
      if {$x0 < [$box xMax] && $x1 > [$box xMin]} { set free 0; break }
    }
  }
  if {!$free} { incr dropped; continue }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster [[$filler getMaster] getName]] [$filler getName]]
  $copy setOrient [$filler getOrient]
  $copy setLocation {*}[$filler getLocation]
  $copy setPlacementStatus [$filler getPlacementStatus]
  incr restored
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $FILL_CELLS
say "fill cells of the base restored $restored, left out $dropped, new [expr {[llength [$block getInsts]] - $before}]"
global_connect
}
check_placement -verbose

# ---- outputs, written before extraction, which drops the router's patches -------------------------------
write_db $out/$DESIGN.odb
write_def $out/$DESIGN.def
write_verilog -remove_cells $FILL_CELLS $out/$DESIGN.v
read_signoff_sdc {clock_tree_built 1}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/$DESIGN.sdc

# ---- timing on extracted parasitics ------------------------------------------------------------------------
write_extracted {slow fast} $out
read_extracted {slow fast} $out
report_stage_timing eco_final $out
write_sdf -scene slow -include_typ -no_timestamp -no_version $out/$DESIGN.sdf

# ---- the ECO's own endpoints ------------------------------------------------------------------------------
set fh [open $eco_dir/route/patch_cells.txt]
set endpoints {}
foreach line [split [read $fh] \n] {
  if {[regexp {^endpoints (.*)$} $line -> names]} {
    set endpoints [lmap name [regexp -all -inline {\S+} $names] {sta::find_pin $name}]
  }
}
close $fh
report_checks -path_delay max -scenes slow -to $endpoints -group_path_count 5 -digits 3 \
  -format full_clock_expanded > $out/eco_setup.rpt
report_checks -path_delay min -scenes fast -to $endpoints -group_path_count 5 -digits 3 > $out/eco_hold.rpt
set worst_setup [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
say "ECO endpoints: [llength $endpoints], worst setup slack [format %.3f $worst_setup] ns (slow)"

set fh [open $eco_dir/route/markers.txt]
set markers [string trim [read $fh]]
close $fh
record_stage eco_final $out - $markers
report_stage_summary eco_final $out/summary.txt

# ============================================================================
# final.tcl : fill cells, final database, DEF and netlist
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fill.tcl]
set out $BUILD/final
file mkdir $out
set_thread_count $THREADS

load_db route_eco {slow fast}
apply_dont_use
if {[fill_net] eq "NULL"} { error "[stage_db route_eco] holds no metal fill" }

# ---- spare cells: every one dont-touch in the hand-off ----------------------------------------------------------
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr spares
}
say "spare cells held dont-touch: $spares"

# ---- fill: plain fill cells only (decap cells break M1.b next to the rails) -------------------------------
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# ---- outputs, written before extraction, which drops the router's patches ---------------------------------------
write_db $out/$DESIGN.odb
write_def $out/$DESIGN.def
write_verilog -remove_cells $FILL_CELLS $out/$DESIGN.v
read_signoff_sdc {clock_tree_built 1}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/$DESIGN.sdc

# ---- timing on extracted parasitics ----------------------------------------------------------------------------
write_extracted {slow fast} $out
read_extracted {slow fast} $out
report_stage_timing final $out
write_sdf -scene slow -include_typ -no_timestamp -no_version $out/$DESIGN.sdf
set fh [open $BUILD/route_eco/record.txt]
set markers [lindex [regexp -all -inline {\S+} [read $fh]] 5]
close $fh
record_stage final $out - $markers
report_stage_summary final $out/summary.txt

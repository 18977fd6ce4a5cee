# ============================================================================
# views.tcl : abstract, timing model, SPEF, netlist and SDC of the block
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set out $BUILD/views
file mkdir $out
set_thread_count $THREADS

# One corner a session: with several loaded the fast model takes the slow clock-to-output.
read_db [stage_db final]
load_libs [list $corner]
write_extracted [list $corner] $out
read_extracted [list $corner] $out
read_sdc_strict $SDC(func) {clock_tree_built 1}
set_propagated_clock [all_clocks]

write_timing_model -library_name ${DESIGN}_$corner -cell_name $DESIGN $out/${DESIGN}_$corner.lib

# ---- corner-free views, once ------------------------------------------------------------------------
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/$DESIGN.lef
  write_verilog -remove_cells $FILL_CELLS $out/$DESIGN.v
  write_sdc -no_timestamp $out/$DESIGN.sdc
}

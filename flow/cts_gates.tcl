# ============================================================================
# cts_gates.tcl : trees under clock gates the tree builder passed over
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set out $BUILD/cts
set_thread_count $THREADS

# The builder can pass over a clock gate's net (seen once in 80, which then drove 46 sinks at 1 ns of
# slew). A second call in the same session stops with CTS-0065, so it runs in a session of its own.
load_db cts {slow}
read_flow_sdc {clock_tree_built 1}
apply_rc
apply_routing_settings
apply_dont_use
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_TRUNK_LAYERS
set_wire_rc -clock -layer [lindex [split $CTS_TRUNK_LAYERS -] 0]

set buffer_masters [concat $CTS_BUFFERS $CTS_TRUNK_CELL $CTS_SHIFT_DELAY_CELL]
set bare {}
foreach net [sta::find_all_clk_nets] {
  set driver ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
  if {$driver eq "" || [[$driver getMaster] getName] in $buffer_masters} continue
  if {[llength [$net getITerms]] - 1 > $CTS_LEAF_SINKS} { lappend bare [$net getName] }
}
say "clock nets without a tree: [llength $bare] {$bare}"
if {[llength $bare]} {
  clock_tree_synthesis \
    -clk_nets [join $bare] \
    -buf_list $CTS_BUFFERS \
    -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_enable \
    -sink_clustering_size $CTS_LEAF_SINKS \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -distance_between_buffers $CTS_BUFFER_DISTANCE \
    -dont_use_dummy_load
  set_propagated_clock [all_clocks]
  detailed_placement
  global_connect
  check_placement -verbose
}
write_db $out/$DESIGN.odb

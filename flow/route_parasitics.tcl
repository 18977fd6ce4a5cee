# ============================================================================
# route_parasitics.tcl : extracted wires under global-route estimates
# ============================================================================
# The incremental global route starts first, and the extraction is read over estimates from its routes.
# A net that a fix changes is then estimated on its own global route, detours round the SRAMs included.
# Placement estimates run straight: one net read 0.035 pF there, 0.078 pF on its global route and
# 0.088 pF extracted, and fixes estimated on them came back worse after routing (run 16).
# check_placement sets up the detailed placer, which the resizer calls to place a new buffer in this mode:
# without it insert_buffer stopped with a floating-point exception in dpl::Opendp::pointOffMacro.
proc read_extracted_on_routes {corners dir} {
  check_placement
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_extracted $corners $dir
}

# ============================================================================
# route_parasitics.tcl : extracted wires under global-route estimates
# ============================================================================
# The incremental global route starts first, and the extraction is read over estimates from its routes.
# A net that a fix changes is then estimated on its own global route, detours round the SRAMs included.
# Placement estimates run straight: one net read 0.035 pF there, 0.078 pF on its global route and
# 0.088 pF extracted, and fixes estimated on them came back worse after routing (run 16).
proc read_extracted_on_routes {corners dir} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_extracted $corners $dir
}

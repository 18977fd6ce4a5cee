# ============================================================================
# placeholder_inverted.sed : edit of ring_node.sv, last placeholder term inverted
# ============================================================================
/assign last_placeholder /s/= placeholder \&/= ~placeholder \&/

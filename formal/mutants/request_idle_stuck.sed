# ============================================================================
# request_idle_stuck.sed : edit of table_port.sv, request stuck at 0 when idle
# ============================================================================
/assign handshake_idle /s/~response_request \&/~1'b0 \&/

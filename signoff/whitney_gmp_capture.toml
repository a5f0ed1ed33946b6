# ==========================================================================
# whitney_gmp_capture.toml    Power with the capture store armed
# ==========================================================================

# The block as signed off, with the power taken from the bench's capture
# run in place of the workload run. Only its power check is run (make
# power-capture), for the integration notes.
include = "signoff/whitney_gmp.toml"
name    = "whitney_gmp_capture"

[power]
workload = "+test=capture +rx_phase0=200 +rx_phase1=400 +axi_delay=120"

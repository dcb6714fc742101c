# =============================================================================
# floorplan_band_release.mk    Compact settings with release 1.1's band
# =============================================================================

export DESIGN_NAME                = injection_arbiter
export PLATFORM                   = asap7
export MIN_ROUTING_LAYER          = M2
export MAX_ROUTING_LAYER          = M7
export FLOORPLAN_UTILIZATION_BAND = 0.45 0.60

# ============================================================================
# extra_bresp_follows.sed    Loads the write response on every core answer
# ============================================================================

/^        CORE_WAIT: begin$/a\          axi_bresp <= access_response;

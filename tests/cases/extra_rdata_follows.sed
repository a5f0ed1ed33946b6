# ============================================================================
# extra_rdata_follows.sed    Loads the read data on every core answer
# ============================================================================

/^        CORE_WAIT: begin$/a\          axi_rdata <= access_read_data;\
          axi_rresp <= access_response;

# ============================================================================
# scan_order_swap.sed    Swaps two neighbouring flops of one chain report
# ============================================================================

# Flops 10 and 11 of chain 7 trade names and keep their numbers, so that the
# chain's length, polarity, head and tail still agree with the netlist.
/^Chain 7$/,/^Chain 8$/{
  /^ *10  /{
    N
    s/^\( *10  *\)\(\S*\)\n\( *11  *\)\(\S*\)$/\1\4\n\3\2/
  }
}

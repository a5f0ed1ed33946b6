.. ============================================================================
.. f7_respin_baseline.rst    Run F7, baseline of the re-spin
.. ============================================================================

============================
F7, baseline of the re-spin
============================

F7 is release 1.1's function rebuilt from the RTL: eco/rtl.patch and
eco/model.patch folded into rtl/ and model/, the locked bench of release
1.1 in tb/, and the flow of release 1.0 unchanged but for the two fixes
below. It ran ``make signoff`` in the build folder on eight threads, at
commit 54d2e91. Its figures are the "before" column of release 1.2.

First tries
===========

The first ``make signoff`` stopped in the stitch stage::

    scan_stitch: chain end u_event_counters.g_counter\[28\].value\[15\]$_SDFF_PP0_ is behind a clock gate

The new netlist places differently, and the stitch moved a synchronizer's
second stage from a chain's head to behind its first stage, which left a
gated counter flop at the head. The first free flop outside every
synchronizer now heads the chain (commit 188965e).

The second try routed with one hold miss in the flow's report, -11.3 ps on
the scan link from the egress flop u_egress.tx_data0[0] into
u_egress.mask_data[69]/SI. The link hangs on the lane's data net, which is
kept out of hold repair, and the routed repair padded only links between
two egress flops, where this one ends on a flop of another bank. It now pads
every SI pin on a kept data net (commit 54d2e91), one link here, and the
flow's worst hold became +14.7 ps.

Result
======

Sign-off passed 29 checks and failed one::

    ERROR frozen       0 of 1 items passed, 68 s
            error run: .../signoff/full/frozen/start.v holds no cell in whitney_gmp

The frozen check writes the start DEF out as a netlist and refuses one
without cells, and the pin plan holds none by design. The item is pending
with a 'tool:' reason, and ``make check-pin-plan`` holds the layout's die
area, rows, tracks and pins to the plan in its place (commit 9fb3185). It
passes on F7's placed and final DEFs.

Of the own steps, check-bad-measures failed because the placed database's
utilization of 50.0% fell outside the old rule of 52 +- 2%, which added a
fourth miss to the three that the bad input must cause. With the outline
fixed, a re-spin with fewer cells can only come in under the figure, so
the rule is now "at most 52%" (commit d780ac9). check-timing-model failed
on one port: the model's hold arc of axi_arvalid reads 5.5 ps less slack
than the flat netlist at SS, in func and shift, against the 5 ps allowed.
The model is pessimistic there. It is left for the release layout, where
the check runs again.

The figures are listed below against release 1.1 (R5).

============================== ============== ==============
Figure                         1.1 (R5)       F7
============================== ============== ==============
Workload power                 91.26 mW       91.42 mW
Macro power                    75.75 mW       75.73 mW
Placed cells                   43,409         43,318
Registers                      9,425          9,425
Hold cells                     1,643          1,789
  SRAM inputs                  306            528
  rx crossings                 74             44
  scan links                   881            896
  other                        382            321
Setup, worst (func FF)         +63.8 ps       +60.8 ps
Hold, worst (FF)               +10.1 ps       +4.7 ps
core_clk insertion / skew, SS  248.9 / 36.3   249.8 / 44.1
Gated against free, SS         +1.2 ps        +5.7 ps
Utilization (plan)             51.0%          50.9%
Wire length                    317,202 um     313,121 um
IR drop                        2.61%          2.61%
Mutants caught, all / control  90.0 / 95.0%   90.0 / 95.0%
============================== ============== ==============

The SRAM-input hold cells rose by 222 on the new placement. Their cause
was not traced, because the gated macro clocks of F8 hang most of those
pins on the tree anew. The rest is the spread of a new synthesis and
placement.

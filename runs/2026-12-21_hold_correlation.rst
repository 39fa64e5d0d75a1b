.. ----------------------------------------------------------------------------
.. 2026-12-21_hold_correlation.rst : top hold margin against the flow's own
.. ----------------------------------------------------------------------------

==========================================
Top hold margin and the clock trunk rule
==========================================

1 The thin margin
=================

The whole sign-off runs of commits ``3f5d1f3``, ``3596dd6`` and ``bf5bc18``
(runs ``s5_final_top``, ``s6_clean_top`` and ``s7_record_top``) pass the top
with hold +2.7 ps at FF, in both modes, on the remapper::

    slack     hold/func/FF: 0.002716 ns (at least 0), u_remapper.input_data[168]$_SDFF_PP0_/QN to u_remapper.cross_data[72]$_SDFF_PP0_/D

Thirty-six endpoints read under 10 ps at FF in sign-off's ``func`` timing,
most of them the remapper's ``cross_data`` and ``llr_data`` registers. The
flow's ECO repairs hold to a margin of 10 ps, and its own timing of the same
database reads that path at +26.4 ps.

2 First attempt: a wider hold margin
====================================

The ECO's hold margin was raised from 10 to 20 ps on the same routed
database (not committed). The ECO then added 9,278 hold buffers (7,615 in the
``func`` pass and 1,663 in the ``shift`` pass), changed 10,374 cells and
routed 18,782 nets again, and the top's own cell area grew by 723 um2, or
12%. ``signoff --only slack`` read hold +11.0 ps and setup +41.8 ps (from
+43.2 ps). That margin applies to every endpoint, to cover a gap on a few,
and it leaves the gap itself in place. It was not adopted.

3 Cause
=======

Three probes on the routed top of ``bf5bc18`` (layout-tool sessions on
``6_final.odb``) located the gap.

* A session with the fast corner alone gives the same +26.4 ps as the
  flow's two-corner session, so the gap is not the several-corner effect
  on clock latency.
* The same session with sign-off's own FF parasitics read in place of the
  flow's gives +2.6 ps, against sign-off's +2.7 ps. The gap lies in the
  parasitics, not in the timer or the constraints.
* Stage by stage, the capture clock differs on one trunk net of the core
  tree, ``clknet_4_2_0__1649_``, from ``clkbuf_4_2_0__1649_`` to
  ``clkbuf_5_2_0__1649_``:

  =====================================  ==========  ==========
  Net ``clknet_4_2_0__1649_``            Flow        Sign-off
  =====================================  ==========  ==========
  wire delay to ``clkbuf_5_2_0/A``       23.2 ps     38.5 ps
  slew at ``clkbuf_5_2_0/A``             71 ps       117 ps
  total resistance                       2,255 ohm   2,265 ohm
  total capacitance                      31.1 fF     33.8 fF
  resistors in the network               50          14
  largest resistor                       49 ohm      1,423 ohm
  =====================================  ==========  ==========

  Both extractions see the same wire, and 19.4 fF of its 31.1 fF is
  coupling to two rebuffered remapper nets (``net1000`` and ``net993``) that
  run beside it. The flow's network spreads that coupling over 100 nodes
  along the wire; sign-off's puts 21 fF of it on one node at the far end of
  a 1,423 ohm resistor. The trunk's delay then reads 15 ps longer at
  sign-off, and the next stage 4 ps longer, on the capture side of the
  remapper's paths only. Extraction with ``-max_res`` of 2,000 and 100,000
  ohm gave the flow the same delay as before, so no extraction setting of
  the flow closes the gap.

A clock trunk whose capacitance is two thirds coupling is also exposed to
crosstalk, which the sign-off's static timing does not judge. The cause is
the spacing of the trunk, not the margin of the repair.

4 Change
========

The global route stage gives the top's clock trunks, the 134 nets whose
every sink is a clock tree buffer, a rule of twice the layers' spacing
(``CLOCK_TRUNK_SPACING`` in the top's settings). The leaf nets to the
registers keep the default rule. The partition is unchanged.

On the trunk above, coupling fell from 21.6 fF to 7.8 fF and the total from
31.1 fF to 18.6 fF. The global route had no overflow, the router left no
violation, and the ECO changed 2,791 cells (2,851 before).

=================================  ============  ============
``signoff --only slack``, top      Before        With rule
=================================  ============  ============
setup/func/SS                      +43.2 ps      +50.6 ps
hold/func/FF                       +2.7 ps       +9.1 ps
hold/shift/FF                      +2.7 ps       +9.1 ps
removal/shift/FF                   +19.4 ps      +19.1 ps
output_hold/func/FF                +42.2 ps      +52.7 ps
=================================  ============  ============

The worst hold endpoint is now a scan input in deskew writer 6::

    slack     hold/func/FF: 0.009055 ns (at least 0), gen_writer[6].u_deskew_writer.gen_hold[3].word[32]$_DFF_P_/QN to gen_writer[6].u_deskew_writer.gen_hold[7].word[32]$_DFF_P_/SI

which the flow's own final report reads at +9.8 ps: flow and sign-off now
agree within a picosecond at the worst endpoint.

``signoff --only clocks,electrical,routing`` passed on the same layout (run
``s8_ndr_clocks``); the routing check notes that it holds the trunks to the
technology's spacing, not to the rule's. The project's own checks on it
(run ``s8_ndr_checks``) give:

=================================  ============  ============
Own check, whole design            Before        With rule
=================================  ============  ============
flat hold, ``func``, FF            +1.8 ps       +9.8 ps
flat hold, ``shift``, FF           +10.0 ps      +9.8 ps
``core_clk`` skew, SS and FF       60.5, 45.2    67.6, 49.2
``core_clk`` insertion, SS         467.3 ps      458.1 ps
top cells placed, without fill     41,062        41,158
=================================  ============  ============

The lane table did not change. The static drop sum failed there for want of
the sign-off command's drop maps, which that run did not make; the whole
sign-off of the change (runs ``s8_record_chan`` and ``s8_record_top``)
judges it.

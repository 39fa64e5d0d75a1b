.. ----------------------------------------------------------------------------
.. 2026-12-21_top_closure.rst : top shift hold pass and LLR band
.. ----------------------------------------------------------------------------

===================================
Top shift hold pass and LLR band
===================================

1 Shift-mode hold pass in the ECO
=================================

The top's ECO had no shift-mode hold pass, because at N = 64 the ring
bridge's shift misses lay on functional paths, where the pass's buffers cost
742 ps of functional setup. Since the ring root and the partitions'
``scan_clk`` pins hang on the core tree, shift hold is positive before the
ECO, and the top's whole run on ``830b046`` passed with thin margins at FF::

    removal/shift/FF 0.002577 ns, u_ring_bridge.core_request$_SDFF_PP1_/QN to u_ring_bridge.u_ring_side_reset.u_stage2/SETN
    hold/shift/FF    0.003156 ns, u_ring_bridge.u_inbound.storage[58]$_DFFE_PP_/QN to u_ring_bridge.u_inbound.read_data[10]$_SDFF_PP0_/D

The ECO now runs the shift pass at its 10 ps margin on the top too. It
changed 120 more cells. The table gives ``signoff --only slack`` on the same
placement, without and with the pass.

=================================  ===========  ===========
Item                               Without      With
=================================  ===========  ===========
setup/func/SS                      +54.5 ps     +49.1 ps
hold/func/FF                       +10.6 ps     +9.7 ps
hold/shift/FF                      +3.2 ps      +9.7 ps
removal/shift/FF                   +2.6 ps      +28.4 ps
=================================  ===========  ===========

2 LLR output register in the repeater band
==========================================

With the core ending above the SRAMs' halo (run record "Supply slivers at
the top's north edge"), the top's whole run on ``89ed274`` failed port skew
on one register::

    fail port_skew/func/SS/core_clk: 0.065207 ns (at most 0.047059), u_remapper.llr_data[68]$_SDFF_PP0_/CLK
         at 0.4989, mean 0.4337; 1 of 209 port registers over

The register stood at (326.9, 136.4) um, in the LLR column's repeater band,
whose clock comes down the column. The soft blockage over the band holds
only for global placement, and legalization after the repair had put the
register there.

Three fixes were tried. A region for the LLR output registers over the foot
and the strip was refused by the global placer, because a region that holds
cells is closed to every other cell, the port buffers included. A group of
the band's region for the 182 repeaters that the repair puts there (run
``s5_layout_bandgroup``, commit ``c769fcc``) kept the registers out, but the
tree builder's buffers too: the foot's clock then came 230 um down the
column unbuffered, and the whole run failed port skew on 102 of 209 port
registers and clock slew on two pins::

    fail port_skew/func/SS/core_clk: 0.11872 ns (at most 0.047059), u_remapper.llr_data[158]$_SDFF_PP0_/CLK
         at 0.5325, mean 0.4137; 102 of 209 port registers over
    fail slew/func/SS: 2 pins over; worst clkbuf_7_6__f__1649_/A 0.3478 ns (at most 0.32)

The band now stays a soft blockage, and after placement's legalization every
register found in the band moves to the foot's top row at its own x and is
legalized again (3 registers on this placement). The tree then keeps its
buffer in the band (``clkbuf_5_2_0__1649_``, BUFx12f at y = 136.35 um), as
on the layouts before, no register stands in the column between the foot
and the strip, and the top's final stage reads +38.9 ps of setup and
+10.0 ps of hold (run ``s5_layout``). Later legalizations (tree, ECO) are
not guarded the same way, and the port skew check of the whole run is what
judges them.

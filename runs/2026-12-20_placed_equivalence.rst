.. ----------------------------------------------------------------------------
.. 2026-12-20_placed_equivalence.rst : placed partition netlist against the RTL
.. ----------------------------------------------------------------------------

=====================================
Equivalence of the placed partition
=====================================

1 Runs
======

The partition was taken through global placement three times from the same
synthesized netlist (commit ``9b49e53`` with local changes, in a scratch
copy), and each time the netlist written at the end of the stage was proved
against the RTL with ``make equivalence-place-fde_chan
CHAN_LAST_STAGE=3_1_global_place``.

2 Failures and fixes
====================

The first proof was rejected at once, because timing-driven placement had
swapped flip-flops to RVT and SLVT masters::

    Verdict: REJECTED (exit 3): candidate-undefined-module in/net.v:41269:
    instance coef_clear$_SDFF_PP1_ (SDFHx1_ASAP7_75t_R) in module fde_chan:
    SDFHx1_ASAP7_75t_R is defined nowhere

Synthesis maps every register, latch and clock gate to LVT, and the
equivalence job reads only that sequential library. The flow now reads the
LVT sequential library alone at every stage, so repair can no longer choose
another flavour for these cells. Combinational cells keep all three flavours.

The second proof was rejected on the open scan inputs, since the chains were
not yet stitched::

    Verdict: REJECTED (exit 3): candidate-undriven-net in/net.v:67617:
    instance u_equalizer.train_valid$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L),
    open pin SI has no source and is compared

The stitching of the scan chains is called right after global placement, so
the netlist of the stage is written with every scan input driven. With the
chains stitched (two chains of 3,812 and 3,811 flops, three lockup latches)
the third proof passed in 33 s::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
    scan_en=0, test_mode=0

3 Netlist format
================

The equivalence rule removes ``scan_out`` from a port list written with a
space after each comma. The layout's netlist has one port per line, so the
make target adds that space to its header in a copy before the proof. The
netlist itself is unchanged.

4 Results
=========

The following table gives the three proofs.

=====================  ==========================  ==========
Netlist                Verdict                     Time
=====================  ==========================  ==========
All flavours of flops  rejected, undefined module  2 s
LVT flops, unstitched  rejected, undriven SI       2 s
LVT flops, stitched    equivalent                  33 s
=====================  ==========================  ==========

The later CI run on the checkout (commit ``330e22b`` with local changes)
proved the stitched netlist of global placement equivalent as well. The
netlist of the whole place stage, after repair and legalization, was proved
equivalent in 30 s with ``make equivalence-place-fde_chan`` (commit
``4ca6713`` with local changes).

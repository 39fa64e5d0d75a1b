.. ----------------------------------------------------------------------------
.. 2026-12-22_clock_gating_plan.rst : clock gating plan for every bank
.. ----------------------------------------------------------------------------

=====================================
Clock gating plan for every bank
=====================================

1 Cause
=======

The statement of work asks for clock gating throughout. In release 1.1 only
240 of the partition's 6,363 flops (3.8%) and 4,617 of the top's 8,056
(57.3%) sat behind a gate, spare flops included. ASAP7 has no flip-flop with
an enable, so every enabled bit without a gate costs an AO22 multiplexer.
Synthesis of release 1.1's RTL left 1,062 enabled bits in the partition and
889 at the top, counted from the netlists' enabled register cells. Of the
partition's, 672 are the lane-domain FIFO storage and 208 sat behind the
pilot detector's single gate with an enable of their own. The largest of the
top's were the deskew writers' first symbols (200), the ring bridge's FIFO
entries (192) and its packet and shift registers (96)::

    672 $_DFFE_PP_      u_capture_fifo.u_write.storage[*]
     24 $_SDFFE_PP0P_   u_pilot_phase.x[*]          (behind u_work_gate)
     24 $_SDFFE_PP0P_   u_framer.inverse_queue[*][*]
    200 $_DFFE_PP_      gen_writer[*].u_deskew_writer.symbol_a[*]
     96 $_DFFE_PP_      u_ring_bridge.u_inbound.storage[*]
     64 $_SDFFE_PP0P_   gen_writer[*].u_deskew_writer.write_pointer[*]

2 Change
========

Every enabled bank of at least 4 bits got a ``clock_gate`` of its own, with
an enable that is the OR of the bank's load conditions, its synchronous
clears (the deskew flush, the pipeline reset) and its reset, and the
register is written without an enable under the gated clock. Banks without
a reset get no reset term. Where several conditions load one bank, the
priority among them is kept. The pilot detector's one gate became six, one a
bank, and the vector gate opens for a rotation only when x is negative, which
removed the last 48 enabled bits behind a gate. Modules that gained a gate
and had no ``scan_en`` input gained one: ``framer``, ``chan_regs``,
``ring_node``, ``async_fifo``, ``ring_bridge``, ``top_regs``, ``remapper`` and
``deskew_control``. No other port, module name or parameter changed, and the
top's ports are release 1.1's.

A probe bound to every ``clock_gate`` (``make gating-shares``) counted the
cycles with the enable high in the two sign-off power runs. Four candidate
banks loaded in more than 75% of the stream run's cycles, and their gates
were taken out again::

    u_capture_fifo.u_monitor.u_count_gate      5568   5577   99.8%
    u_capture_fifo.u_read.u_grid_gate          5509   5577   98.8%
    u_capture_fifo.u_read.u_pointer_gate       5509   5577   98.8%
    u_equalizer.u_position_gate                5460   5577   97.9%

The deskew control's frame position, which loads on three cycles of four in
``RUN``, loads in 31.6% of the workload's cycles and keeps its gate. The
specification's section 2.6 gives the rules, both tables of gated banks and
the ungated kinds. The layout's lists of ungated flops
(``flow/fde_chan/ungated.list``, ``flow/fde_top/ungated.list``) name every
ungated flop of the synthesized netlists by pattern and kind.

3 Runs
======

The runs below were made on this worktree at N = 32 with 3 threads.
Synthesis ran from this tree's RTL (``LAYOUT_BASE=`` empty, since the
default takes the partition from release 1.0's rebuilt base). The
equivalence job of ``make equivalence`` asks for 4 threads, so its recipe
was run by hand with the same inputs and ``threads: 2``.

.. code-block:: text

    make build/fde_chan/synth.v build/fde_top/synth.v LAYOUT_BASE= SYNTH_THREADS=3
    make gating-shares THREADS=3
    make bench THREADS=3                         12 of 12 pass, llr_slots_per_kcycle 6000
    make bench-sim THREADS=3                     12 of 12 pass
    make bench-chan THREADS=3                    12 of 12 pass
    make bench-chan-sim THREADS=3                12 of 12 pass
    make unit-ring unit-deskew unit-reacquire unit-pilot unit-estimator \
         unit-estimator_turn unit-coef_swap unit-equalizer_ready THREADS=3
                                                 every run passes in both simulators
    equivalence recipe, fde_chan, new RTL        EQUIVALENT (exit 0), 14 s
    equivalence recipe, fde_top, new RTL         EQUIVALENT (exit 0)
    equivalence recipe, fde_chan, RTL of ea68545 no answer (see section 5)
    equivalence recipe, fde_top, RTL of ea68545  no answer (see section 5)
    signoff run signoff/fde_chan.toml --only design,bench,coverage,mutants -j 3 --out build/signoff/gating_chan
    signoff run signoff/fde_top.toml --only design,bench,coverage,mutants -j 3 --out build/signoff/gating_top

The partition's sign-off run gave the following lines::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        17 of 17 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 265 s
    coverage  lines: 98.721 % (at least 90), 772 of 782 covered
    coverage  branches: 98.634 % (at least 90), 361 of 366 covered
    mutants   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    mutants   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The top's sign-off run gave the following lines::

    PASS  design       14 of 14 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  bench        25 of 25 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 1116 s
    coverage  lines: 97.938 % (at least 90), 1520 of 1552 covered
    coverage  branches: 97.753 % (at least 90), 696 of 712 covered
    mutants   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    mutants   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

One survivor of the top's control draw is the reset term of a new gate::

    survivor 106 (control): rtl/chan/pilot_phase.sv:184: '~rst_n' stuck at 0,
      in the logic of u_chan3.u_pilot_phase.u_vector_gate.enable

The pilot detector's x and y are loaded from zero at the first term of every
block, before they are read, so the missing reset does not reach a port.
The other two control survivors (the capture FIFO's ``request_next`` and
the deskew writer's ``keep``) lie in logic that this change left alone.
Among the top's uncovered branches is the negation in ``ROTATE``
(``rtl/chan/pilot_phase.sv:256``), which the top's runs do not reach. The
partition's runs cover it.

4 Results
=========

The following table gives the figures before and after the change. Flops
behind a gate and enabled bits are counted in the synthesized netlists,
where a flop is behind a gate when its clock pin is on a gate's output, and
an enabled bit is a register cell with an enable. The spare flops that the
layout adds are not in these counts. The sign-off figures before are release
1.1's release runs.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
Partition flops behind a gate               240 of 6,303     359 of 6,303
Partition share behind a gate               3.8%             5.7%
Partition gates                             2                21
Partition enabled bits left                 1,062            735
Partition cells (synthesis)                 33,238           33,136
Partition cell area (synthesis)             4,746.4 um2      4,714.3 um2
Partition slack estimate (synthesis)        1 ps             1 ps
Top flops behind a gate                     4,617 of 7,997   5,346 of 7,997
Top share behind a gate                     57.7%            66.9%
Top gates                                   65               114
Top enabled bits left                       889              152
Top cells (synthesis)                       24,316           23,580
Top cell area (synthesis)                   8,088.8 um2      8,022.7 um2
Top slack estimate (synthesis)              5 ps             2 ps
Partition lines, branches covered           98.7%, 98.7%     98.7%, 98.6%
Partition mutants caught (all, control)     28/30, 20/20     28/30, 20/20
Top lines, branches covered                 97.8%, 97.9%     97.9%, 97.8%
Top mutants caught (all, control)           26/30, 19/20     26/30, 17/20
==========================================  ===============  ===============

The partition's 735 enabled bits left are the lane domain's 683 (storage,
write pointers and overflow toggle), the four banks above 75% (21 bits) and
31 bits of registers under 4 bits. The top's 152 are all in registers under 4 bits. The
partition's branch count fell from 373 to 366, because the enables under the
gates left the processes, and the same five branches stay uncovered.

5 Not checked
=============

The proof of the new netlists against release 1.1's RTL (``ea68545``) gave
no answer. The partition's job was tried four ways, and the results are
given in the following table. The top's job with the gates as enables ended
inconclusive in 81 s, with 308 registers without a partner, and with
``core_rst_n`` and ``ring_rst_n`` named as resets for 8 cycles it used up a
search budget of 9 minutes without an answer. No job found a difference at
a port. The function at
the ports therefore rested on the testbench runs of both levels and on the
proofs against the new RTL, until the sign-off command's equiv, with release
1.1's synthesized netlists as reference and the gates taken as enables,
proved both levels' final netlists of the candidate (run ``s12_equiv_1.1``,
run record "Sign-off of the release 1.2 candidate").

=============================================  ===========================================
Partition job against ``ea68545``              Verdict
=============================================  ===========================================
as ``make equivalence``, no hints              inconclusive in 88 s, 359 registers without a partner
with ``clock_gates: as_enables``               inconclusive in 79 s, the same 359
with the gates as enables and ``rst_n`` reset  no answer after 16 min, stopped
with ``controls: plain``                       refused, the clock roots pass a multiplexer
=============================================  ===========================================

The 359 registers without a partner are exactly the flops behind a gate.

No layout was run, so the enable paths were not timed at SS against the
gates' early clocks, the ungated lists were checked against the synthesized
netlists and not against final netlists, and the ``spare_*`` patterns match
nothing there. The gate-level, power and equivalence checks of the sign-off
command were not run. The shares were measured in two-state simulation on
the sign-off power runs only, and a bank near the 75% bar in another load
(the partition's banks read 78% in the top's workload) was not looked at.

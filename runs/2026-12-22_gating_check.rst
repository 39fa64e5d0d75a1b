.. ----------------------------------------------------------------------------
.. 2026-12-22_gating_check.rst : ungated-flop check on release 1.1
.. ----------------------------------------------------------------------------

=====================================
Ungated-flop check on release 1.1
=====================================

1 Cause
=======

The release 1.2 candidate gives every register bank a clock-gating plan,
and a flop that stays ungated must be listed with its kind. The sign-off
command counts registers but does not say which of them sit behind a clock
gate, so the project needs its own check of the final netlists against the
lists ``flow/fde_chan/ungated.list`` and ``flow/fde_top/ungated.list``.

2 Change
========

``scripts/clock_gating/check_gating.py`` reads a level's final Verilog and
the kit's cell views for the pin directions. Each flop's clock pin is
followed back through buffers and inverters. It is gated when the trace
ends at an ICG cell's ``GCLK`` pin, and ungated at the clock multiplexer, a
port, a tie cell or any other driver. Lockup latches are not flops. The
check fails on an ungated flop that no pattern holds, a pattern that
matches nothing, a pattern that matches a gated flop, an unknown kind, a
line without a kind, a missing list and a netlist statement that it cannot
read. ``make gating-check`` runs both levels and writes
``$(GATING_DIR)/<level>.json``. The netlists, lists and report folder are
make variables (``GATING_STAGE``, ``GATING_NETLIST_<level>``,
``GATING_LIST_<level>``, ``GATING_DIR``), so another build can be named.

3 Runs
======

Release 1.1 has no list, so the check ran three times on release 1.1's
final netlists (``BUILD=/var/cache/hambo-fde/clean-ea68545-build``) with
lists kept outside the repository::

    make gating-check BUILD=... GATING_DIR=.../records/gating_none
    make gating-check BUILD=... GATING_DIR=.../records/gating_draft \
      GATING_LIST_fde_chan=.../draft_fde_chan.list GATING_LIST_fde_top=.../draft_fde_top.list
    make gating-check BUILD=... GATING_DIR=.../records/gating_short \
      GATING_LIST_fde_chan=.../short_fde_chan.list GATING_LIST_fde_top=.../short_fde_top.list

Without a list both levels fail, as they must::

    gating check: fde_chan: no list of ungated flops at flow/fde_chan/ungated.list
    GATING FAIL fde_chan

A draft list of 37 partition and 30 top patterns, written from release
1.1's register names, passes both levels::

    gating check: fde_chan: 6363 flops, 240 gated (3.8%), 2 clock gates
    gating check: fde_chan: 6123 ungated, listed by kind: reset 3, lane 746, synchronizer 28, spare 60, every_cycle 5079, narrow 207; 0 not listed
    gating check: fde_top: 8056 flops, 4617 gated (57.3%), 65 clock gates
    gating check: fde_top: 3439 ungated, listed by kind: reset 33, lane 0, synchronizer 32, spare 59, every_cycle 2602, narrow 713; 0 not listed

The gated figures equal those of the integration figures' clock gating
table, which traces forward from each gate's output in the database. Every
ungated flop ends at a clock multiplexer (AO22) except the spare flops,
whose clock is tied low.

A deliberately short copy of the draft (the partition's
``u_capture_fifo.*`` and ``u_framer.*`` lines and the top's ``u_top_regs.*``
line taken out, an unused pattern and a pattern over the deskew holding
words added) fails both levels::

    gating check: fde_chan: 6123 ungated, listed by kind: ... narrow 79; 128 not listed
    gating check: fde_top: line 31: pattern u_ring_bridge.u_spare_sync.* matches no flop
    gating check: fde_top: line 32: pattern gen_writer[*].u_deskew_writer.gen_hold* matches gated flop gen_writer[0].u_deskew_writer.gen_hold[0].word[0]$_DFF_P_ and 3199 more

The check reads each netlist in under two seconds. The results are given
in the following table.

============  =========  ======  =====  ==========  ============  =======
Level         List       Flops   Gated  Gated (%)   Not listed    Verdict
============  =========  ======  =====  ==========  ============  =======
partition     none       6363    240    3.8         6123          FAIL
top           none       8056    4617   57.3        3439          FAIL
partition     draft      6363    240    3.8         0             PASS
top           draft      8056    4617   57.3        0             PASS
partition     short      6363    240    3.8         128           FAIL
top           short      8056    4617   57.3        110           FAIL
============  =========  ======  =====  ==========  ============  =======

``make script-tests`` runs the check on a hand-written netlist
(``tests/cases/gating``) in a good case, with an ungated flop left out of
the list, an unused pattern, a listed gated flop, an unknown kind, a line
without a kind, an unreadable statement and a missing list.

4 Not checked
=============

The draft lists are trials at size and are not the candidate's lists,
whose kinds and reasons the gating plan gives. The trace recognizes buffers
and inverters by their ASAP7 master names (``BUF``, ``INV``, ``CKINV``,
``HB``) and flops by ``DFF`` and ``SDF``. A clock that passes any other
cell, such as a clock gate built from logic, counts as ungated. Whether a
gate's enable is correct is not checked here.

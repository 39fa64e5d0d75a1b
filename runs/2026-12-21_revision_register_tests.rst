.. ----------------------------------------------------------------------------
.. 2026-12-21_revision_register_tests.rst : testbench reads of REVISION
.. ----------------------------------------------------------------------------

========================================
Testbench reads of the REVISION register
========================================

1 Cause
=======

Release 1.1 adds the read-only register ``REVISION`` at address 0x13 of the
top's ring node (hop 0). It holds the major release number in bits 7:4 and
the minor in bits 3:0, reads 0x11 in release 1.1 and ignores writes
(Hambo-FDE interface document, section 6, and Hambo-FDE specification,
section 5.8). Release 1.0 reads 0x00 there, as at every unused address.

The top testbench still read 0x13 as an unused address in its reset check
of ``core_reset`` and expected 0x00, so that run failed on the present RTL.
The returned packet shows the header (0x40, a performed read), the address
and the data byte::

    ring: packet 401311, expected 401300 (mask ffffff)

No run read the new value, and no run checked that a write to 0x13 is
ignored.

2 Change
========

The reads were put into two runs of the sign-off list, so that no run was
added. The top registers of ``core_reset``'s reset check became a task of
their own, which reads each top register at its reset value, ``CLEAR``
(0x12), ``REVISION`` (0x13) and the unused address 0x14 among them.
``READY`` and the aligned bit of ``STATUS`` are left out as before, because
a channel can be ready while the reads are made. The reads are made in
these steps:

#. After the core reset of ``core_reset``, every top register is read once.
   ``CLEAR`` must read 0x00 (every lane runs), ``REVISION`` 0x11 and 0x14
   0x00.
#. The existing writes to the read-only ``CLEAR`` and ``MOD_ACTIVE`` follow
   as before, and then a write of 0xEE to ``REVISION``. That value is the
   complement of 0x11, so a write that lands in any bit changes the value
   read back.
#. Every top register is read again. ``REVISION`` must still read 0x11, and
   each other register its reset value, so a write to 0x13 that reaches
   another register through its address decode is caught.

``lane_clock`` already wrote 0xFF to 0x13 among its writes to read-only and
unused addresses. It now also reads ``REVISION`` after those writes and
expects 0x11. The RTL and the documents are unchanged.

3 Runs
======

The runs below were made on this worktree at N = 32 with 3 threads. Each
sign-off run had its own output folder.

.. code-block:: text

    make bench THREADS=3                                                       12 of 12 pass
    make bench-sim THREADS=3                                                   12 of 12 pass
    signoff run signoff/fde_top.toml --only bench -j 3 --out <folder>         PASS  bench 25 of 25 items passed
    make synth-fde_top SYNTH_THREADS=3 THREADS=3                               24,316 cells
    make build/fde_chan/fde_chan.lef build/fde_chan/fde_chan_SS.lib \
         build/fde_chan/fde_chan_TT.lib build/fde_chan/fde_chan_FF.lib \
         CHAN_VIEW_STAGE=3_1_global_place NUM_CORES=3 SYNTH_THREADS=3 THREADS=3
    signoff run signoff/fde_top.toml --only gatesim -j 3 --out <folder>       ERROR gatesim 12 of 13 items passed

The gate-level check needs the partition's views at all three corners even
for the synthesized netlist. They were written from the partition's global
placement, as CI writes them. Every run passes on the top's synthesized
netlist from three random starts and from all ones, 48 runs in all. The
check's remaining item ends in an error, because the final netlist of
release 1.1 does not exist yet::

    error final/build: files.def: there is no file build/fde_top/6_final.def

The new checks were seen to fail on scratch copies of the RTL, kept outside
the repository, each with one fault in ``rtl/top/top_regs.sv``. The release
1.0 copy takes that file from ``2cdf2e8``. Both runs were made in the
two-state build, and ``core_reset`` of the release 1.0 copy also in the
four-state simulator, which gives the same two errors. The first error of
each is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Fault
     - ``core_reset``
     - ``lane_clock``
     - First error
   * - release 1.0 (no ``REVISION``)
     - FAIL
     - FAIL
     - ``ring: packet 401300, expected 401311 (mask ffffff)``, in both
       reads of ``core_reset`` and in the read of ``lane_clock``
   * - value 0x10 (bit 0 flipped)
     - FAIL
     - FAIL
     - ``ring: packet 401310, expected 401311 (mask ffffff)``
   * - writes taken by a register with reset value 0x11
     - FAIL
     - FAIL
     - ``ring: packet 4013ee, expected 401311 (mask ffffff)`` in
       ``core_reset`` and ``ring: packet 4013ff, expected 401311 (mask
       ffffff)`` in ``lane_clock``
   * - a write to 0x13 also writes ``CHMAP2``
     - FAIL
     - pass
     - ``ring: packet 4003ee, expected 4003fa (mask ffffff)``
   * - 0x14 reads ``REVISION``
     - FAIL
     - pass
     - ``ring: packet 401411, expected 401400 (mask ffffff)``

4 Results
=========

The following table gives the figures before and after the change. The
figures before come from the same runs on the commit before it. The run
times were taken with other jobs on the machine and vary by about 1 s.
Sign-off's bench build takes the twelve runs in 12.7 s against its limit of
40 s. The build of ``make bench`` is the simulator's own and takes about 3.5
times as long for the same runs.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
Top runs passing, two-state build              11 of 12        12 of 12
Top runs passing, four-state simulator         11 of 12        12 of 12
Sign-off bench check                           24 of 25 items  25 of 25 items
The 12 top runs in sign-off's build            13.4 s          12.7 s
The 12 top runs in the build of make bench     48.5 s          48.0 s
Reads of ``REVISION`` at 0x11                  0               3
Top registers read back after a write to 0x13  0               18
Runs passing on the synthesized netlist        not run         12 of 12
=============================================  ==============  ==============

The simulated length of every run is unchanged (``core_reset`` ends at
39,560 ns in both), because its steps wait for frames and not for a fixed
number of reads.

5 Not checked
=============

No gate-level run was made on a final netlist, since release 1.1's patched
layout does not exist yet. The synthesized netlist's run used partition
views from global placement and not from the released partition. The
check that a stray write leaves the other registers alone covers the top
registers only. It reads the shadows and not the active values, which are
not readable, and no commit follows the write before the run programs every
register again. The mutant draw and coverage were not run with this change.
``REVISION`` is read only after a core reset and in mid-traffic, not after
a ring reset alone.

.. ----------------------------------------------------------------------------
.. 2026-12-22_targets_check.rst : release 1.2 target check on release 1.1
.. ----------------------------------------------------------------------------

==========================================
Release 1.2 target check on release 1.1
==========================================

1 Cause
=======

The release 1.2 candidate recovers area and power, and its targets are not
sign-off goals, because a listed goal would leave the verdict open. The
project's own check must judge them for both levels together, from the
figures of a run, and fail on a miss that signoff/pending does not list
under a ``targets:`` key.

2 Change
========

``scripts/targets/check_targets.py`` reads the sign-off figures
``placed_cells``, ``power_mw`` and ``macro_power_mw`` from each level's
``report.json``, the hold buffer counts from the hold-cause figures, the
gating check's verdicts, and the worst hold at a pin of a
``fakeregfile_*`` instance from the top's FF timing reports of both modes.
The reports are read by the integration figures' path reader, which now
also keeps the cell of each end pin. A report lists only the worst paths
of each group, so when no SRAM pin is among them the check gives the
largest slack listed in a full group as a lower bound. A missed target
fails unless a ``targets:<name>`` row is pending, and then it is printed as
a listed miss. A pending row whose target is met fails as stale, and a
figure that cannot be read fails as not measured. ``make targets`` removes
the old gating and hold-cause figures, runs ``make gating-check`` and ``make
hold-causes`` again and then the check, reading from ``$(BUILD)``.

The targets and release 1.1's figures are held in the script. The figure
on scan inputs counts every hold buffer with a scan input downstream of it
(5,998 at release 1.1's top). The integration figures' first-pin count gives
5,896 for the same layout.

3 Runs
======

The check ran on release 1.1's build, which has no gating lists::

    make targets BUILD=/var/cache/hambo-fde/clean-ea68545-build \
      GATING_DIR=.../records/targets/gating HOLD_DIR=.../records/targets/hold_causes

Release 1.1's figures stand in both columns, and the result is given in
the following table. It fails, as a candidate must that still has release
1.1's layout::

    ========================================================  ====================  =================  ==============  =======
    Target                                                    Release 1.1           Candidate          Bound           Verdict
    ========================================================  ====================  =================  ==============  =======
    top_hold_buffers: top hold buffers                        10,443                10,443             at most 3,000   MISSED
    top_scan_hold_buffers: top hold buffers on scan inputs    5,998                 5,998              at most 800     MISSED
    chan_hold_buffers: partition hold buffers                 1,199                 1,199              at most 400     MISSED
    top_placed_cells: top placed_cells                        39,644                39,644             at most 32,000  MISSED
    chan_placed_cells: partition placed_cells                 36,071                36,071             at most 35,400  MISSED
    top_cell_power: top standard-cell power (mW)              12.38                 12.38              at most 11.50   MISSED
    chan_power: partition power (mW)                          23.89                 23.89              at most 23.89   met
    top_sram_hold_ff: top worst hold at an SRAM pin, FF (ps)  +6.7                  +6.7               at least +10.0  MISSED
    chan_gating: partition gating check                       3.8% gated, no list   FAIL, 3.8% gated   passes          MISSED
    top_gating: top gating check                              57.3% gated, no list  FAIL, 57.3% gated  passes          MISSED
    ========================================================  ====================  =================  ==============  =======
    TARGETS FAIL

The worst SRAM hold, +6.7 ps at ``u_deskew_ram1.u_ram/raddr_in[6]`` from
``u_deskew_control.sram_raddr[6]``, is the first path of the ``core_clk``
group in both modes. The timer's table of every endpoint in the same report
folder gives 0.006689 ns at that pin too.

Two more runs used scratch copies of signoff/pending and the draft gating
lists of the gating check's run record. With a row for each of the seven
missed targets the check prints them as listed misses and passes. A further
row for the met partition power fails it, as the results in the following
table show.

=============================================  ======  =============================
Pending file                                   Exit    Last line
=============================================  ======  =============================
the repository's, no ``targets:`` row          1       TARGETS FAIL
seven ``targets:`` rows for the misses         0       TARGETS OPEN, listed misses: ...
the same and ``targets:chan_power``            1       TARGETS FAIL (stale pending row)
=============================================  ======  =============================

``make script-tests`` runs the check on small run folders: every target
met, an SRAM hold miss, that miss listed, a stale row, the top's cell power
over its bound, a failed gating check and a missing hold-cause file.

4 Not checked
=============

The candidate's build does not exist yet, so no candidate figure was
judged. The partition's power target takes release 1.1's figure as
rounded, 23.89 mW, so a candidate at 23.893 mW fails it. The SRAM hold
bound rests on the report listing the worst paths of each group, and the
check does not read the timer's full table of endpoints. No row was added
to signoff/pending.

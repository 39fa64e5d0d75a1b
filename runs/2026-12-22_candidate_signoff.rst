.. ----------------------------------------------------------------------------
.. 2026-12-22_candidate_signoff.rst : sign-off of the release 1.2 candidate
.. ----------------------------------------------------------------------------

=========================================
Sign-off of the release 1.2 candidate
=========================================

1 Cause
=======

The release 1.2 candidate must build from a clean checkout of its commit,
pass the sign-off command at both levels with the frozen footprint and the
outline goals, pass every own check and its targets, be proved against
release 1.1's function, pass its release runs and CI, and give a hand-off
set whose LEF and pin files equal release 1.1's.

2 Runs
======

Every run took a clean clone of the work tree at ``4748a7c`` in
``/work/clean-4748a7c``, beside the locked copies, with ``build/`` linked to
an empty folder::

    make signoff SIGNOFF_FLAGS="-j 12 --record"
    signoff run signoff/fde_chan.toml --release --out build/release_chan -j 12
    signoff run signoff/fde_top.toml --release --out build/release_top -j 12
    make -j 3 handoff

``make signoff`` rebuilt release 1.0's layouts from ``2cdf2e8`` and matched
them to the release 1.0 manifests (4 of 4 files), synthesized release 1.1's
commit ``ea68545``, built both levels, ran the sign-off command on each
level and then on each level's release 1.1 configuration with ``--only
equiv``, and ran the own checks and the target check. CI ran ``bash
.ci/run`` in a fresh clone with an empty ``HOME`` at ``THREADS=2``, beside
the release runs. The DRC draws beside these runs are given in the run
record "DRC draws on the candidate".

The work tree's layout of ``4748a7c``, made before the clean run at the same
thread counts, has the same GDS and DEF sums at both levels, so the
pictures and the DRC draws made on it stand for the record run's layout.

3 Results
=========

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Run
     - Verdict
     - Figures
   * - ``make signoff`` (``s12_record``)
     - every level and check passed, 38 min
     - own checks pass (``s12_record_checks``): lane table, clock skew
       (``core_clk`` 37.4 ps at SS and 33.2 ps at FF, insertion 443.5 ps),
       flat timing (hold +9.3 ps at FF in ``func``), SLVT share (9.6% and
       6.5%), summed drop, scan shift, start-up, floorplan, gating check
       and target check
   * - ``s12_record_chan``
     - SIGNOFF PASS, 28 checks
     - frozen 4 of 4 against release 1.0's final DEF (ports, pins,
       pin_order, outline); setup 0.0 ps (lockup latches), hold +8.0 ps at
       FF; placed_cells 35,085; power 23.64 mW; mutants 28 of 30 and 20 of
       20 (survivors 1 and 26); coverage 98.7% and 98.6%
   * - ``s12_record_top``
     - SIGNOFF PASS, 30 checks
     - frozen 4 of 4; levels against ``s12_record_chan``; setup +41.9 ps
       at SS, hold +12.1 ps at FF; placed_cells 29,873; own standard-cell
       power 11.35 mW; mutants 26 of 30 and 17 of 20 (survivors 1, 12, 13,
       17, 96, 106 and 110); coverage 97.9% and 97.8%
   * - ``s12_equiv_1.1``
     - PARTIAL, equiv passes
     - partition 5 of 5, top 6 of 6 against release 1.1's synthesized
       netlists, with ``scan_en`` at 0 and the gates as enables
   * - ``s12_release_chan``
     - SIGNOFF PASS, 29 checks
     - 7.6 min
   * - ``s12_release_top``
     - SIGNOFF PASS, 31 checks
     - levels passes against ``s12_release_chan``; 22.6 min beside CI and
       the DRC draws
   * - ``s12_handoff``
     - both folders, tree clean
     - SDC COMPARISON PASS, every group and port within 1.0 ps; against
       release 1.1 the LEF and every pin file are equal at both levels (3 of
       the partition's 16 files, 5 of the top's 19) and the rest changed
   * - ``ci_4748a7c``
     - 6 of 6
     - 14.7 min at two threads, beside the release runs and the DRC draws

The target check, run inside ``make signoff``, gave::

    top_hold_buffers       10,443   1,213          at most 3,000   met
    top_scan_hold_buffers   5,998     204          at most 800     met
    chan_hold_buffers       1,199     200          at most 400     met
    top_placed_cells       39,644  29,873          at most 32,000  met
    chan_placed_cells      36,071  35,085          at most 35,400  met
    top_cell_power          12.38   11.35          at most 11.50   met
    chan_power              23.89   23.64          at most 23.89   met
    top_sram_hold_ff         +6.7   at least +13.4 at least +10.0  met
    chan_gating             3.8%    PASS, 5.6%     passes          met
    top_gating             57.3%    PASS, 66.4%    passes          met
    TARGETS PASS

The target check counts a buffer as on a scan input when any pin behind it
is one, which gives 5,998 for release 1.1's top where the integration
figures, which take the first pin, give 5,896. Excerpts of the record runs
stand in ``runs/2026-12-22_signoff_s12_record_*.txt``.

4 Not checked
=============

The SRAM hold figure is a bound, since no SRAM pin is among the hold paths
that the sign-off report lists. The leading-path model case stays missed.
The hand-off manifests are not committed, since the candidate is not a
release: they are committed when the release is cut. A first ``make -j 3
handoff`` right after the release runs saw ``runs/signoff.csv`` changed by
the record and wrote "not clean", and the run was made again with that file
as committed.

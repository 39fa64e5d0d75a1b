.. ----------------------------------------------------------------------------
.. 2026-12-21_handoff_sdc.rst : hand-off constraints, views and manifest
.. ----------------------------------------------------------------------------

==========================================
Hand-off constraints, views and manifest
==========================================

1 Cause
=======

The four SDC files of the two levels source the sign-off command's helper
and take the port budgets from ``at_mean_arrival``, which picks, on the
layout in hand, the register nearest the mean clock arrival and returns it
as a ``-reference_pin``. An integrator has no such helper, so the files did
not read outside this machine. The helper resolves a different register at
each corner. The release runs of ``dd94c86`` show it in their effective
constraints, for instance for the top's ``core_clk`` in ``func``::

    SS  u_phase_loop.phase[86]$_SDFF_PP0_/CLK
    TT  gen_writer[7].u_deskew_writer.gen_hold[3].word[2]$_DFF_P_/CLK
    FF  gen_writer[4].u_deskew_writer.gen_hold[2].word[45]$_DFF_P_/CLK

The top's Liberty view carries none of the top's exceptions, and the
integration notes claimed without a figure that it could read tighter than
the top's own timing.

2 Change
========

``scripts/handoff/`` resolves and writes the hand-off constraints:

* ``resolve_reference.tcl`` opens a level's final database with the flow's
  libraries and SPEF of one corner (or of all three as scenes), reads the
  sign-off SDC as it stands and records the register that each
  ``at_mean_arrival`` line returned.
* ``write_sdc.tcl`` copies the sign-off SDC, drops the helper and puts in
  place of each such line a table of the registers at SS, TT, FF and all
  corners, selected by ``timing_corner``, which must be set before the file
  is read. The header names the generator, the source file and its hash.
  It stops if any helper call or sourced file would remain.
* ``time_sdc.tcl`` times one SDC on the final database at one corner and
  records the worst setup and hold slack of every path group, and of every
  port.
* ``compare_sdc.tcl`` compares the two records of every level, mode and
  corner and exits 1 on any group or port that differs by more than 1 ps or
  is timed on one side only.
* ``view_exceptions.tcl`` and ``write_exceptions.tcl`` measure every
  exception of the top's functional SDC on the top's own database and
  through its Liberty view under a wrapper, and write the list of
  section 7.
* ``write_manifest.tcl`` writes each level's manifest.

``mk/handoff.mk`` adds ``make handoff`` and ``make handoff-sdc-check``, each
timing session on one thread so that ``make -j3`` keeps to three cores. The
layout's stamps run on every call, so a rule that named a final file of the
flow makes ``make -n`` list every stage again. The hand-off names only files
without a rule of their own (database, SPEF, netlist) and copies the others
by path, following them by content. The manifest step fails where any
stage's stamp no longer matches its inputs. ``TOOL_VERSIONS`` in the tools'
make include gives the version lines, read at run time.

3 Runs
======

All runs used a copy of the build of ``dd94c86`` (``cp -a`` of both levels
and of ``checks/``). The copy's file dates lay before the checkout's, which
made synthesis look stale, so they were moved after the checkout with their
order kept. Every stage stamp matched its inputs. The commands were::

    make -n handoff           # only copies and manifest steps once built
    make -j3 handoff          # 52 s from an empty build/handoff, 7 s again
    make -j3 handoff-sdc-check

``make -n handoff`` listed no synthesis or layout step, neither with an
empty ``build/handoff`` nor after a run. The final run was at ``2903431``
with a clean tree. The hand-off folders hold 199 MB (partition) and 323 MB
(top). The start of the partition's manifest reads::

    Commit     290343158fefdd4f29aaaaf2bb064fb72aeec586
    Tree       clean

    671a0601290f8cd15bab5af53af78eb9472f9dcebe29ce53d52cc424adc7a393     49113504  fde_chan.def

Between the two, the manifest lists the version lines that the four tools
of the tools' make include and KLayout printed during the run.

4 Sign-off SDC against hand-off SDC
===================================

The table gives the worst slack of every path group in ps, with the
sign-off SDC (SO) and with the hand-off SDC (HO), each read in its own
session at one corner on the final database with the flow's SPEF. Every
difference was 0.0000 ps, and so were those of the 344 port checks of each
partition run, 808 of each top ``func`` run and 472 of each top ``shift``
run. A setup slack of 0.0 is a lockup latch that borrows time.

=========  ======  ======  =============  =========  =========  =========  =========
Level      Mode    Corner  Path group     Setup SO   Setup HO   Hold SO    Hold HO
=========  ======  ======  =============  =========  =========  =========  =========
fde_chan   func    SS      core_clk       21.4       21.4       20.5       20.5
fde_chan   func    SS      rx_fclk        0.0        0.0        29.0       29.0
fde_chan   func    SS      asynchronous   688.8      688.8
fde_chan   func    SS      path delay     195.0      195.0
fde_chan   func    TT      core_clk       188.1      188.1      14.5       14.5
fde_chan   func    TT      rx_fclk        0.0        0.0        17.9       17.9
fde_chan   func    TT      asynchronous   737.8      737.8
fde_chan   func    TT      path delay     410.8      410.8
fde_chan   func    FF      core_clk       220.2      220.2      10.3       10.3
fde_chan   func    FF      rx_fclk        0.0        0.0        10.5       10.5
fde_chan   func    FF      asynchronous   767.8      767.8
fde_chan   func    FF      path delay     526.1      526.1
fde_chan   shift   SS      asynchronous   9707.5     9707.5     73.9       73.9
fde_chan   shift   SS      scan_clk       0.0        0.0        28.9       28.9
fde_chan   shift   TT      asynchronous   9767.1     9767.1     44.2       44.2
fde_chan   shift   TT      scan_clk       0.0        0.0        17.9       17.9
fde_chan   shift   FF      asynchronous   9803.5     9803.5     26.5       26.5
fde_chan   shift   FF      scan_clk       0.0        0.0        10.5       10.5
fde_top    func    SS      core_clk       44.5       44.5       29.9       29.9
fde_top    func    SS      ring_clk       9223.4     9223.4     38.6       38.6
fde_top    func    SS      rx_fclk_0      188.5      188.5      169.1      169.1
fde_top    func    SS      rx_fclk_1      188.5      188.5      169.1      169.1
fde_top    func    SS      rx_fclk_2      188.4      188.4      169.1      169.1
fde_top    func    SS      rx_fclk_3      188.4      188.4      169.1      169.1
fde_top    func    SS      rx_fclk_4      188.5      188.5      169.1      169.1
fde_top    func    SS      rx_fclk_5      188.5      188.5      169.1      169.1
fde_top    func    SS      rx_fclk_6      188.4      188.4      169.1      169.1
fde_top    func    SS      rx_fclk_7      188.5      188.5      169.1      169.1
fde_top    func    SS      asynchronous   291.5      291.5
fde_top    func    SS      path delay     601.9      601.9
fde_top    func    TT      core_clk       221.7      221.7      17.7       17.7
fde_top    func    TT      ring_clk       9280.9     9280.9     22.7       22.7
fde_top    func    TT      rx_fclk_0      198.9      198.9      182.2      182.2
fde_top    func    TT      rx_fclk_1      199.0      199.0      182.2      182.2
fde_top    func    TT      rx_fclk_2      198.9      198.9      182.2      182.2
fde_top    func    TT      rx_fclk_3      198.9      198.9      182.2      182.2
fde_top    func    TT      rx_fclk_4      199.0      199.0      182.2      182.2
fde_top    func    TT      rx_fclk_5      199.0      199.0      182.2      182.2
fde_top    func    TT      rx_fclk_6      198.9      198.9      182.2      182.2
fde_top    func    TT      rx_fclk_7      199.0      199.0      182.2      182.2
fde_top    func    TT      asynchronous   473.5      473.5
fde_top    func    TT      path delay     679.5      679.5
fde_top    func    FF      core_clk       276.8      276.8      9.8        9.8
fde_top    func    FF      ring_clk       9313.6     9313.6     14.4       14.4
fde_top    func    FF      rx_fclk_0      207.3      207.3      190.1      190.1
fde_top    func    FF      rx_fclk_1      207.3      207.3      190.1      190.1
fde_top    func    FF      rx_fclk_2      207.3      207.3      190.1      190.1
fde_top    func    FF      rx_fclk_3      207.3      207.3      190.2      190.2
fde_top    func    FF      rx_fclk_4      207.3      207.3      190.1      190.1
fde_top    func    FF      rx_fclk_5      207.3      207.3      190.1      190.1
fde_top    func    FF      rx_fclk_6      207.3      207.3      190.2      190.2
fde_top    func    FF      rx_fclk_7      207.3      207.3      190.1      190.1
fde_top    func    FF      asynchronous   571.7      571.7
fde_top    func    FF      path delay     721.5      721.5
fde_top    shift   SS      asynchronous   291.5      291.5      49.1       49.1
fde_top    shift   SS      scan_clk       4615.2     4615.2     29.9       29.9
fde_top    shift   TT      asynchronous   473.5      473.5      29.4       29.4
fde_top    shift   TT      scan_clk       4706.4     4706.4     17.7       17.7
fde_top    shift   FF      asynchronous   571.7      571.7      20.1       20.1
fde_top    shift   FF      scan_clk       4757.7     4757.7     9.8        9.8
=========  ======  ======  =============  =========  =========  =========  =========

The hand-off SDC names the registers that the generator resolved with the
flow's SPEF. The release runs, which extract their own parasitics, chose
other registers (section 1), so their port slack is not reproduced to the
picosecond (section 5).

5 Register choice
=================

Two further readings, with the comparison script and copies of the hand-off
SDC and of the timing script outside the repository, show how much the
reference register moves port slack.

* ``timing_corner`` set to ``all`` (the register nearest the mean at all
  three corners) against the sign-off SDC at each corner. Largest port
  difference, SS, TT, FF: partition ``func`` 20.7, 14.4, 11.1 ps, partition
  ``shift`` 6.7, 4.4, 3.3 ps, top ``func`` 0.2, 19.5, 15.1 ps, top ``shift``
  5.6, 19.6, 15.1 ps. Path groups moved by up to 6.4 ps (the top's
  ``core_clk`` setup at FF).
* The registers of the release runs' effective constraints in place of the
  generator's, ``func`` only. Largest port difference, SS, TT, FF: partition
  7.4, 14.3, 7.1 ps, top 35.3, 11.6, 6.4 ps (at SS, +17.5 ps on 176 of the
  201 LLR outputs). The partition's ``core_clk`` setup moved by 6.2 ps at TT.

The differences vary from port to port and change sign, so they do not come
from the reference arrival alone. They follow from the clock path that a
port's register shares with the reference register. The hand-off SDC
therefore refuses to be read without ``timing_corner``, and the integration
notes say so. No budget is missed by these amounts: the tightest LLR output
reads +109.4 ps of setup at SS.

6 Seen to fail
==============

A copy of the top's hand-off ``func`` SDC with the LLR output budget raised
from 420 to 430 ps was timed at the three corners against the recorded
sign-off slack, with ``PNR`` set to the layout tool's command of the tools'
make include::

    sed 's/-max 420.0 \$llr_outputs/-max 430.0 $llr_outputs/' \
      build/handoff/fde_top/fde_top_func.sdc > /tmp/handoff_bad/fde_top_func.sdc
    LEVEL=fde_top CORNER=SS SDC=/tmp/handoff_bad/fde_top_func.sdc \
      SLACK_FILE=/tmp/handoff_bad/work/fde_top_func_SS.handoff.slack \
      $PNR -threads 1 -exit scripts/handoff/time_sdc.tcl        # and TT, FF
    tclsh scripts/handoff/compare_sdc.tcl /tmp/handoff_bad/work \
      fde_top:func:SS fde_top:func:TT fde_top:func:FF

::

    fde_top   func   SS     setup  core_clk            44.5463      44.5463     0.0000
    fde_top   func   SS     ports  808 checks                -            -    10.0000
    fde_top   func   TT     setup  core_clk           221.7393     213.7505    -7.9888
    fde_top   func   FF     setup  core_clk           276.7891     266.7891   -10.0000
    fde_top   func   SS     setup  to llr_data[133]     109.4378      99.4378   -10.0000
    SDC COMPARISON FAIL: 605 groups or ports differ by more than 1.0 ps or are timed on one side only
    exit status 1

At SS the ``core_clk`` group kept its slack, since its worst path lies
inside the top. A comparison of path groups alone would have passed there,
which is why every port is compared as well. The 603 port rows are the 201
LLR outputs at three corners.

A build of links to the same files, with one digit of the top's
``6_final.stamp`` changed, stopped the hand-off at the top's manifest::

    make -j3 handoff BUILD=/tmp/handoff_stale
    /tmp/handoff_stale/fde_top/6_final.stamp: inputs changed since the stage ran, run make layout first
    make: *** [mk/handoff.mk:169: /tmp/handoff_stale/handoff/fde_top/manifest.txt] Error 1

A copy of the partition's ``func`` SDC with a ``mean_clock_arrival`` call
added stopped the generator::

    tclsh scripts/handoff/write_sdc.tcl fde_chan func build/handoff/work /tmp/handoff_guard/out/fde_chan_func.sdc
    /tmp/handoff_guard/out/fde_chan_func.sdc would still name mean_clock_arrival
    exit status 1

A call of the comparison with no run named passed at first, when a shell
loop lost its list. The script now exits 1 on it, as it did when tried.

7 Exceptions left out of the top's Liberty view
===============================================

The list below is the body of ``fde_top_view_exceptions.txt`` of this run.
Own slack is the worst path from the port on the final database with the
hand-off SDC. View slack is the same port through ``fde_top_<corner>.lib``
under a wrapper with the SDC's clocks, with the exception given again at
the wrapper's pins. A positive difference means that the view reads
looser::

    1. set_max_delay 850 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

       Covers no port arc. No input port launched by the first clock reaches a
       register of the second, and no output port clocked by the second is
       reached from the first, at any corner. The view leaves out nothing here.

    2. set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

       Covers no port arc. No input port launched by the first clock reaches a
       register of the second, and no output port clocked by the second is
       reached from the first, at any corner. The view leaves out nothing here.

    3. set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

       Covers no port arc. No input port launched by the first clock reaches a
       register of the second, and no output port clocked by the second is
       reached from the first, at any corner. The view leaves out nothing here.

    4. set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

       Covers no port arc. No input port launched by the first clock reaches a
       register of the second, and no output port clocked by the second is
       reached from the first, at any corner. The view leaves out nothing here.

    5. set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

       Port         Check  Corner Endpoints  Own slack View slack  View - own
       core_rst_n   setup  SS            29     291.55     637.42     +345.87
       ring_rst_n   setup  SS             2     824.41     919.61      +95.20
       core_rst_n   setup  TT            29     473.52     735.13     +261.61
       ring_rst_n   setup  TT             2     830.36     901.39      +71.03
       core_rst_n   setup  FF            29     571.72     786.59     +214.87
       ring_rst_n   setup  FF             2     836.64     893.94      +57.30

    6. set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

       Port         Check  Corner Endpoints  Own slack View slack  View - own
       core_rst_n   hold   SS             0          -          -     no path
       ring_rst_n   hold   SS             0          -          -     no path
       core_rst_n   hold   TT             0          -          -     no path
       ring_rst_n   hold   TT             0          -          -     no path
       core_rst_n   hold   FF             0          -          -     no path
       ring_rst_n   hold   FF             0          -          -     no path

The view does not read tighter anywhere. At the reset pins it reads looser,
by 214 to 346 ps on ``core_rst_n`` and 57 to 95 ps on ``ring_rst_n``. The
view's setup arc folds in the clock latency at the reset synchronizers,
which the exception's ``-ignore_clock_latency`` leaves out of the top's own
check. The SDC sets no input delay on either pin, so without the exception
the view leaves both pins untimed. The four clock-to-clock exceptions
cover only paths inside the top. The integration notes now state this in
place of the former claim.

8 Not checked
=============

* The hand-off SDC was read only by the layout tool's timer. It needs a
  Tcl-based reader that takes ``-reference_pin``, ``dict`` and ``ni``.
  No other timer was tried.
* No ``signoff run`` was made with the hand-off SDC, and the hand-off SDC
  does not reproduce the release runs' port slack to the picosecond
  (section 5). The comparison agrees to 0.0000 ps because both files
  resolve the same registers in the same sessions. It proves the generated
  text, not the helper's choice.
* The top's Liberty was compared with the top's own timing only on the arcs
  that an exception covers. There is no view of the ``shift`` mode. An
  exception with ``-through``, or in a form other than from ports or from
  clock to clock, would be listed as unexamined. There is none today.
* GDS, DEF and LEF are copied and hashed. No DRC, LVS or LEF-to-GDS check
  runs in the hand-off step.
* The lane table's rule (``make lane-table STAGE=6_final`` when either
  final database is newer) was not exercised, because the copied table was
  up to date. The whole flow was not rebuilt from an empty build folder
  before ``make handoff``.
* The stale-layout check was seen to fail on an edited stamp, not on an
  edited flow input.

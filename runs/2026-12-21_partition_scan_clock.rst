.. ----------------------------------------------------------------------------
.. 2026-12-21_partition_scan_clock.rst : partition scan_clk in func mode
.. ----------------------------------------------------------------------------

====================================
Partition scan_clk in func mode
====================================

1 Cause
=======

Since the shift-mode balance at the top, each partition's ``scan_clk`` pin
takes the top's muxed core clock, so in func mode it carries ``core_clk``.
The partition's functional constraints still held the pin at 0 and gave it
no clock. The whole partition run on the layout of ``b7823b6`` (run
``n32_final_chan``) then failed its power check, and its static drop for
want of power::

    fail period/scan_clk: the workload test=workload,verilator+error+limit+100 runs scan_clk at 0.94118 ns,
         and the mode func signs it off at 10 ns; pass the bench that period in power.workload

2 Fix
=====

The functional constraints give ``core_clk`` the ``scan_clk`` port as a
second source. ``test_mode`` is held at 0, so every multiplexer passes the
``core_clk`` input and the second source reaches no register.

The first layout with that clock defined from the start went wrong at the
clock tree. The tree builder took the ``scan_clk`` net as a root, built the
lane tree from it through the lane multiplexer's test input, and left
``rx_fclk`` a single sink::

    [INFO CTS-0010]  Clock net "scan_clk" has 764 sinks.
    [INFO CTS-0010]  Clock net "rx_fclk" has 1 sinks.
    clock insertion rx_fclk: 320.9 ps at 761 registers (limit 150.0 ps)

The second source is therefore created only once the tree stands, and the
pin stays held at 0 before. The scan stitcher names a domain by its clock
rather than its root port, so that a clock with two source ports is one
domain (the first attempt stopped there, with ``coef_clear`` "clocked by
core_clk:rise and scan_clk:rise").

3 Result
========

The table gives the partition's power and static-drop checks before and
after, from whole runs of the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - ``n32_final_chan`` (``b7823b6``)
     - after (``1017790``)
   * - rx_fclk insertion at the final stage
     - 110.6 ps
     - 112.2 ps
   * - power, period/scan_clk
     - fail (0.941 ns run, 10 ns signed off)
     - pass
   * - ir
     - fail (no power)
     - pass

The run on ``1017790`` was stopped after these checks had reported, once the
RTL change of ``ad04705`` was ready, and its only failures were the two
pending rows that no longer had anything to hold. Both rows are removed. The
whole run on ``830b046`` (run ``s3_pass_chan``, excerpt in
``runs/2026-12-21_signoff_pass_chan.txt``) gave SIGNOFF PASS for the
partition, with 19.85 mW at TT and a static drop of 0.32% on VDD and 0.28% on
VSS.
The top's checks on the same partition views (``--only
timing,power,ir,clocks,crossings,levels``) passed apart from levels, which
waits for the partition's own whole run. Shift-mode hold at FF reads 3.2 ps
and removal 2.6 ps at the ring bridge there, the thinnest margins of the
top.

.. ----------------------------------------------------------------------------
.. 2026-12-22_hold_causes.rst : causes of release 1.1's hold buffers
.. ----------------------------------------------------------------------------

=====================================
Causes of release 1.1's hold buffers
=====================================

1 Cause
=======

Release 1.1's layout holds 1,199 hold buffers in the partition and 10,443
at the top, and the integration figures' hold buffer table counts 2,878 of
the top's as "logic ahead of a flop". The release 1.2 candidate removes
hold buffers at their causes, so each chain must be traced to the pins it
delays and to the point that launches into it. A first reading of the top
put most of the 2,878 on the deskew writers' ``write_word``, ``sram_waddr``
and ``sram_wen`` registers, on the way to the deskew SRAMs' inputs.

2 Change
========

``scripts/hold_buffers/hold_causes.py`` reads a final netlist with the
kit's cell views and takes the instances named ``hold<N>``, as the layout's
repair names them. A chain starts at a hold buffer whose input is not driven
by another one, through the repair and port buffers that the integration
figures also pass. Each buffer is counted by the classes of the pins
downstream of it, and each chain by its launching point: a flop's output
with its register name (indices folded), an inverter or buffer behind a
flop, a partition output, an SRAM, a port or a logic cell. For chains that
end at logic, the logic cell and the pins that it drives next (through
buffers and inverters) are given. ``make hold-causes`` writes
``$(HOLD_DIR)/<level>.txt`` with the tables and ``<level>.json`` with the
figures that the target check reads::

    make hold-causes BUILD=/var/cache/hambo-fde/clean-ea68545-build HOLD_DIR=.../records/hold_causes

Both levels take about four seconds in all.

3 Runs
======

3.1 Delayed pins
----------------

The buffers of the partition by the pins downstream of each of them are
given in the following table.

==============================================================  =======
Delayed pin                                                     Buffers
==============================================================  =======
scan input of a flop or lockup latch                            981
data input of a flop                                            214
scan input of a flop or lockup latch and logic ahead of a flop  3
logic ahead of a flop                                           1
==============================================================  =======

The buffers of the top by the same classes are given in the following
table.

==============================================================  =======
Delayed pin                                                     Buffers
==============================================================  =======
scan input of a flop or lockup latch                            5672
logic ahead of a flop                                           2770
SRAM input                                                      991
data input of a flop                                            663
scan input of a flop or lockup latch and logic ahead of a flop  326
partition input                                                 10
data input of a flop and logic ahead of a flop                  7
logic ahead of a flop and SRAM input                            4
==============================================================  =======

A buffer whose chain branches to pins of two classes is counted under both
until the branch. The integration figures count each buffer by the first
pin that their database trace reaches and so give 981, 214 and 4 in the
partition, exactly the figures above with the three mixed buffers as
logic. At the top they give 5,896 on scan inputs and 2,878 ahead of logic,
which fall between this table's single and mixed rows. The target check
counts a buffer as on a scan input when any pin downstream of it is one,
which gives 5,998 at the top and 984 in the partition.

3.2 Launching points
--------------------

The partition's buffers by launching point and the pins that the whole
chain delays are given in the following table. The partition's hold
buffers are nearly all scan chain fixes between neighbouring flops of the
transforms' delay lines, the demapper and the capture FIFO.

======================  ==============================================================  =======
Launching point         Delayed pin                                                     Buffers
======================  ==============================================================  =======
flop QN                 scan input of a flop or lockup latch                            968
input port              data input of a flop                                            96
inverter after flop QN  data input of a flop                                            71
logic cell              data input of a flop                                            40
input port              scan input of a flop or lockup latch                            9
flop QN                 scan input of a flop or lockup latch and logic ahead of a flop  6
flop QN                 data input of a flop                                            5
inverter                data input of a flop                                            2
input port              logic ahead of a flop                                           1
inverter after flop QN  scan input of a flop or lockup latch                            1
======================  ==============================================================  =======

The top's buffers by launching point are given in the following table.

======================  ==============================================================  =======
Launching point         Delayed pin                                                     Buffers
======================  ==============================================================  =======
flop QN                 scan input of a flop or lockup latch                            5538
flop QN                 logic ahead of a flop                                           2680
inverter after flop QN  SRAM input                                                      765
flop QN                 scan input of a flop or lockup latch and logic ahead of a flop  548
logic cell              data input of a flop                                            429
partition output        SRAM input                                                      200
inverter after flop QN  data input of a flop                                            140
inverter                data input of a flop                                            64
inverter                SRAM input                                                      26
input port              data input of a flop                                            19
inverter after flop QN  data input of a flop and logic ahead of a flop                  11
input port              partition input                                                 10
flop QN                 data input of a flop                                            7
partition output        logic ahead of a flop and SRAM input                            4
partition output        scan input of a flop or lockup latch                            2
======================  ==============================================================  =======

3.3 Chains ahead of logic
-------------------------

The top's chains that end at logic are given in the following table by the
logic cell and what it drives next.

======================  ========================================  =======
Launching point         Logic and what it drives                  Buffers
======================  ========================================  =======
flop QN                 INV to fakeregfile_128x64 wdata_in        2312
flop QN                 INV to fakeregfile_128x64 waddr_in        341
flop QN                 INV to flop D + logic                     271
flop QN                 OA332 to logic                            72
flop QN                 INV to fakeregfile_128x64 wen_in          59
flop QN                 OA331 to logic                            53
flop QN                 INV to fakeregfile_128x64 ren_in + logic  30
flop QN                 INV to fakeregfile_64x64 wen_in           26
flop QN                 NOR2 to flop D                            25
flop QN                 INV to logic                              15
flop QN                 OAI21 to flop D                           12
inverter after flop QN  AO32 to flop D                            11
flop QN                 INV to fakeregfile_64x64 wmask_in         5
partition output        AND2 to flop D                            4
flop QN                 INV to fakeregfile_128x64 raddr_in        4
flop QN                 OA211 to logic                            3
======================  ========================================  =======

The registers that launch those chains are given in the following table.

=================================================  ======================  ========================================  =======
Register                                           Launching point         Logic and what it drives                  Buffers
=================================================  ======================  ========================================  =======
gen_writer[i].u_deskew_writer.write_word[i]        flop QN                 INV to fakeregfile_128x64 wdata_in        2312
gen_writer[i].u_deskew_writer.sram_waddr[i]        flop QN                 INV to fakeregfile_128x64 waddr_in        341
gen_writer[i].u_deskew_writer.in_data[i]           flop QN                 INV to flop D + logic                     144
gen_writer[i].u_deskew_writer.symbol_a[i]          flop QN                 INV to flop D + logic                     125
gen_writer[i].u_deskew_writer.gen_hold[i].word[i]  flop QN                 OA332 to logic                            72
gen_writer[i].u_deskew_writer.sram_wen             flop QN                 INV to fakeregfile_128x64 wen_in          59
gen_writer[i].u_deskew_writer.gen_hold[i].word[i]  flop QN                 OA331 to logic                            53
u_deskew_control.sram_ren[i]                       flop QN                 INV to fakeregfile_128x64 ren_in + logic  30
u_training_estimator.write_enable[i]               flop QN                 INV to fakeregfile_64x64 wen_in           26
u_remapper.cross_data[i]                           flop QN                 NOR2 to flop D                            22
u_deskew_control.symbol[i]                         flop QN                 INV to logic                              13
gen_writer[i].u_deskew_writer.gen_hold[i].word[i]  flop QN                 OAI21 to flop D                           12
gen_writer[i].u_deskew_writer.in_data[i]           inverter after flop QN  AO32 to flop D                            11
u_training_estimator.write_upper                   flop QN                 INV to fakeregfile_64x64 wmask_in         5
coef_ren                                           partition output        AND2 to flop D                            4
=================================================  ======================  ========================================  =======

4 Result
========

The first reading holds, with one correction of place. The 464 launching
flops of ``write_word``, ``sram_waddr`` and ``sram_wen`` are all
``SDFHx1``, which has a ``QN`` output only, so synthesis put an inverter
between each flop and its SRAM pin. The hold buffers sit between the
flop's ``QN`` and that inverter, not behind the inverter. Of the 3,243 top
buffers in chains that end at logic, 2,777 pass through that inverter to an
SRAM pin (2,746 of them to the deskew SRAMs), and 2,712 of these are on the
deskew writers' three registers. They are SRAM input hold fixes, as are the
991 counted directly as SRAM input, which come mainly from the training
estimator's ``write_data`` (476) behind its inverter and from the
partitions' outputs (200). Together 3,768 of the top's 10,443 buffers fix
hold at SRAM inputs. The largest single group, 3,953 buffers, fixes scan
hold between the deskew writers' holding words (``gen_hold[i].word``).

The release 1.1 figures of both levels are summarized in the following
table.

==================================================  =========  ======
Figure                                              Partition  Top
==================================================  =========  ======
hold buffers                                        1199       10443
chains                                              1090       5177
buffers with a scan input downstream                984        5998
buffers in chains that end at logic                 7          3243
of these, through the logic to an SRAM pin          0          2777
buffers counted directly as SRAM input              0          991
==================================================  =========  ======

5 Not checked
=============

The analysis reads connectivity only and gives no slack, so it does not say
which buffers a change of the inverter's place or of the SRAM's hold window
would remove. Cells are classified by their ASAP7 master names. Chains are
taken from the final netlist, which leaves out fill, taps and row ends; the
hold buffers are all in it. The candidate's netlists have not been read
yet.

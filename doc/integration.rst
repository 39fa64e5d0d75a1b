.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Hambo-FDE integration notes
==============================

1 Block
=======

``fde_top`` is a hard block with its signal routing on M1 to M7 and its power
on M8 and M9. It contains eight copies of the hardened partition ``fde_chan``
and 16 register-file macros. Its ports, registers and ordering rules are given
in the interface document, and its function in the specification.

2 Clock references
==================

2.1 Core clock
--------------

``core_clk`` enters on the west edge. The top's tree is balanced to the
partitions' own insertion delay. Every port budget of the ``core_clk`` domain
counts from the mean clock arrival at the top's registers, not from the
``core_clk`` pin. The LLR outputs therefore leave the block 420 ps (setup) and
0 ps (hold) before the next edge at the mean register arrival, and the
decoder's clock must be balanced to that reference.

The reference and the clock of the LLR output registers, measured from the
``core_clk`` pin at the final stage with extracted parasitics, are given in
the following table. Each arrival is taken midway between the early and the
late arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Arrival
     - SS
     - FF
   * - Mean at the top's registers (reference)
     - 451.2 ps
     - 276.5 ps
   * - LLR output registers
     - 438.4 to 518.8 ps
     - 266.5 to 320.1 ps

2.2 Forwarded clocks
--------------------

Each lane's data is timed against its own forwarded clock at the pin, on both
edges, with the data valid from 250 ps before to 250 ps after each edge. The
block holds no assumption about the phase between lanes or between a lane and
``core_clk``. The lane clock reaches its latest sink 118 ps after the top's
pin at SS in the worst lane (74.6 ps at FF), against a limit of 150 ps, and
the margins of every lane are given in the lane capture table. Each lane clock must run whenever its lane is in use. A lane
whose clock stops keeps its channel out of the ready state and is shown in its
channel's status register.

2.3 Ring clock
--------------

``ring_clk`` (50 MHz) is asynchronous to every other clock. The ring pins are
timed against it with 10 ns outside the block on both inputs and outputs.

3 Port order
============

The pins follow the neighbours' orders, which the pin-order files of the flow
state. The lanes are placed west to east in the front end's order (lane 0 at
the west) over their partitions, each lane clock in the middle of its group.
The LLR bus is placed at the east end of the south edge in the decoder's
order, with its pins alternating between M5 and M7.

4 Power
=======

Supply is brought in by an area bump array over the block on M9. The M9
straps stand in pairs of VDD and VSS, one pair centred over each SRAM and
two pairs in every 43.2 um column, and the bumps must land on them. The
static IR-drop budget of 3% per rail is split as 2% for the top (bump to
partition pin) and 1% inside each partition. The SRAMs are counted at 4 mW
per deskew macro and 3 mW per coefficient macro, and the levels' drops are
summed as the specification states in its static IR drop section.

5 Views
=======

``make handoff`` writes the hand-off of each level from its final database
into ``build/handoff/fde_top`` and ``build/handoff/fde_chan``. Each folder
contains the GDS, DEF, LEF and netlist, the Liberty and SPEF of the slow,
typical and fast corners, the SDC of both modes, the pin-order files, the
lane capture table, the scan chain description and a manifest. The manifest
gives the SHA-256 and size of every file, the commit, whether the tree was
clean, and the tool versions. Each level's LEF, Liberty and SPEF are written
from its final routed database, one corner per session, from the functional
SDC without driving cells. Timing through the SRAMs rests on their
typical-only Liberty with a 10% derate and is an estimate.

The hand-off SDC is generated from the project's own SDC and reads without
any other file. Its port budgets count from the mean clock arrival at the
level's own registers, as sign-off takes them, and the final layout puts
that mean nearest a different register at each corner. The file names the
register of each corner, and ``timing_corner`` must be set to ``SS``, ``TT``
or ``FF`` before it is read (``all`` selects one register for a session that
holds every corner). Port slack follows the register taken, by tens of
picoseconds at some ports, because the clock path that a port's register
shares with the reference changes with it.

The top's Liberty holds no timing exception and describes the functional
mode only. Its reset pins ``core_rst_n`` and ``ring_rst_n`` carry a setup arc
against their clock, while the top's own constraints bound them by a maximum
delay that ignores clock latency, so the view reads those pins looser than
the top's own timing. The file ``fde_top_view_exceptions.txt`` of the
hand-off lists every exception of the top with the port arcs that it covers
and the slack of both readings at each corner.

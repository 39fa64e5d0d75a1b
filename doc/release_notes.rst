.. ----------------------------------------------------------------------------
.. release_notes.rst : releases of the equalizer block
.. ----------------------------------------------------------------------------

===========================
Hambo-FDE release notes
===========================

1 Release contents
==================

Release 1.0 of Hambo-FDE is the eight-channel bonded single-carrier
frequency-domain equalizer in ASAP7 at a core clock of 1.0625 GHz. The
channel partition ``fde_chan`` is placed eight times under the top
``fde_top``. The release is built from commit ``2cdf2e8`` and is recorded
in the table of runs as run ``s10_record`` (``s10_record_chan``,
``s10_record_top`` and ``s10_record_checks``), with its release runs
``s10_release_chan`` and ``s10_release_top``.

The design is not signed off. Both levels passed the sign-off command with
their outline goals in run ``s10_record`` and in the release runs, but the
leading-path model case stays missed after three attempts (section 3.1), and
the capture FIFO's shortest residency is 0.31 ns below the specification's
figure (section 3.4).

The release contains the items listed in the following table. Layouts and
hand-off views are built from the checkout and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Item
     - Location
     - Contents
   * - RTL
     - ``rtl/``
     - SystemVerilog of both levels as frozen at commit ``ad04705``, which
       no later commit has changed
   * - Layouts
     - built by ``make signoff``
     - both levels from synthesis to GDS, with their sign-off runs and the
       project's checks
   * - Hand-off set
     - built by ``make handoff``
     - GDS, DEF, LEF, Liberty and SPEF at SS, TT and FF, netlist and the
       hand-off SDC of both modes for each level, with the pin-order files,
       the lane capture table, the scan chains, the top's list of exceptions
       that its Liberty view leaves out, and a manifest, as the Hambo-FDE
       integration guide lists them in section 9
   * - Testbenches
     - ``tb/``, ``tests/``
     - the self-checking testbenches of the top and the partition with
       their SRAM and cell models, the unit testbenches and the generated
       cases
   * - Models
     - ``model/``
     - the bit-exact reference model with its case generators, and the
       Murphi models
   * - Constraints
     - ``constraints/``
     - SDC of both levels in ``func`` and ``shift``
   * - Flow
     - ``flow/``, ``mk/``, ``Makefile``, ``tools/``
     - the layout scripts of both levels, the pin orders and the make
       targets, with the synthesis script and everything that names the
       team's tools kept in ``tools/``
   * - Sign-off configuration
     - ``signoff/``, ``scripts/``
     - the configuration and locked limits of each level, the open items in
       ``signoff/pending``, and the project's sign-off scripts (the
       four-state start-up check and scan shift among them)
   * - Documents
     - ``doc/``
     - specification, interface, integration guide and its generated
       figures, design review, lane capture table and these notes
   * - Run records
     - ``runs/``
     - the table of runs, a record of each run that decided something, and
       excerpts of the sign-off reports

2 Changes since the RTL freeze
==============================

The RTL was frozen at commit ``ad04705``. No file of the RTL or of the
constraints has changed since. The later commits changed the flow, the
testbenches and models, the sign-off configuration, CI and the documents.
The three merge commits (``76e4428``, ``50ecad7`` and ``89ed274``) add no
change.

The following table lists each change or group of commits in ``git log
ad04705..HEAD``, grouped by kind, with the report, run or failing test that
called for it and what it gained. Runs are named as in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Change
     - Commits
     - Called for by
     - Gained
   * - **Flow**
     -
     -
     -
   * - The final stage stops when the ECO route's fault report lists a
       router fault or is missing.
     - ``83bef07``
     - The flow wrote GDS and views from a database that the router had left
       with faults, which only the DRC of the sign-off command would find.
       The ECO route of run ``n32_chan_eco`` had left 12 such faults (run
       record "Layout of both levels at N = 32", section 2).
     - A layout with router faults goes no further. The check was seen to
       pass on an empty report and to fail on one fault and on a missing
       report, and the layouts since ``s3_layout`` have passed it.
   * - The top's ECO repairs hold in ``shift`` mode as well.
     - ``dba4613``
     - The top's whole run on ``830b046`` passed with shift hold at +3.2 ps
       and removal at +2.6 ps at FF in the ring bridge (run record "Top
       shift hold pass and LLR band", section 1).
     - Shift hold at FF rose to +9.7 ps and removal to +28.4 ps, for 5.4 ps
       of functional setup at SS (+54.5 to +49.1 ps) and 120 more changed
       cells.
   * - The top's core ends above the SRAMs' halo, and the floorplan stage
       stops on supply shapes narrower than their layer's strap width.
     - ``6062e85``
     - Run ``s3_top_drc`` failed DRC on rule M8.S.5 with 8 markers, where
       the grid generator had cut straps into supply slivers at the north
       edge (run record "Supply slivers at the top's north edge",
       section 1).
     - The slivers are gone and the top is DRC clean from ``s5_final_top``
       on. The new check finds 49 slivers on the old floorplan and none on
       the new. The die is 1.08 um taller (294.30 um), and the top's
       utilization falls from 48.8% to 47.9%.
   * - Registers that legalization puts in the LLR repeater band move to the
       foot's top row. A group of the band's region was tried first and
       replaced.
     - ``c769fcc``, ``3f5d1f3``
     - Run ``s4_top_portskew`` failed port skew at
       ``u_remapper.llr_data[68]`` (65 ps against 47 ps). The band group
       then failed port skew on 102 of 209 port registers and clock slew on
       two pins in run ``s5_top_bandgroup`` (run record "Top shift hold
       pass and LLR band", section 2).
     - No register stands in the column between the foot and the strip, and
       the clock tree keeps its buffer in the band. The top passed the
       sign-off command in run ``s5_final_top``.
   * - The top's clock trunks are routed at twice the layers' spacing.
     - ``ab7c673``
     - Sign-off read the top's hold at FF as +2.7 ps on the remapper where
       the flow read +26.4 ps, because the sign-off extraction places the
       coupling of the core trunk at the far end of the wire (run record
       "Top hold margin and the clock trunk rule", sections 1 and 3). A
       wider ECO margin of 20 ps was tried and not adopted (section 2).
     - Hold at FF rose from +2.7 to +9.1 ps and setup at SS from +43.2 to
       +50.6 ps. Flat ``func`` hold at FF rose from +1.8 to +9.8 ps. Flow
       and sign-off now agree within a picosecond at the worst endpoint.
   * - The GDS merge writes no timestamps.
     - ``3596dd6``
     - A layout rebuilt from a clean checkout must give the GDS that the
       sign-off command read. No failing run is recorded for it.
     - Rebuilt layouts are equal byte for byte. The partition GDS of
       ``s8_record`` equals that of ``s7_record``, and both levels of
       ``s9_record`` equal those of ``s8_record`` (run record "Sign-off
       from clean checkouts and releases", section 1).
   * - The flow writes the top's hand-off views (LEF, Liberty at SS, TT and
       FF, SPEF and netlist) from its final routed database, one corner a
       session. The integration notes describe the views.
     - ``f7e473f``
     - The statement of work asks for LEF and timing models of the top,
       which the flow had not written.
     - Run ``s8_views`` wrote the top's LEF and Liberty in 50 s, and the
       top's release run ``s8_release_top`` passed with the views in place.
   * - Synthesis receives the kit path from the make include when the
       environment sets none.
     - ``a22d323``
     - The CI placement step, run with an emptied environment, stopped in
       synthesis on the unset path. No run record holds this failure.
     - CI passed from fresh clones with an empty ``HOME`` (runs
       ``ci_f7e473f``, ``ci_6311b97`` and ``ci_dd94c86``).
   * - The tools' README lists the ECO, fill and both levels' views among
       the layout tool's steps.
     - ``bcabe4c``
     - The top's views joined the flow in ``f7e473f``.
     - The README in ``tools/`` names the tool of each step that the flow
       runs.
   * - **Testbenches and models**
     -
     -
     -
   * - The partition testbench judges the first cycle of ``rst_n`` against
       the blocks in flight, requires ``coef_clear`` from the second cycle,
       and ``core_reset`` gains a reset that starts on a pilot error inside
       the training tap.
     - ``39ce798``
     - The freeze commit makes ``coef_clear`` follow the pipeline reset one
       cycle late during ``rst_n`` too, and the old testbench failed
       ``core_reset`` on it (run record "Partition testbench and mutant
       draw", section 2.2).
     - The listed miss ``reset_order`` is gone. The RTL before the freeze
       fails ``core_reset`` with 17 errors, and two other faulted copies
       fail it too. Coverage and mutant figures are unchanged.
   * - The top testbench compares lane 0's closed phase loop word for word
       with a model case (``model/loop_case.py``, ``tests/cases/loop``),
       and ``coefficient`` ends with a short lane soft reset.
     - ``fb5f4c6``
     - The top testbench alone caught 24 of the partition's 30 mutants
       against the release bar of 26. Mutant 10 shows at the top's pins
       only through the closed loop (run record "Partition mutants with the
       top testbench alone", sections 1 and 2).
     - The top testbench alone catches 25 of 30, mutant 10 among them. The
       coverage of both levels is unchanged.
   * - The partition testbench becomes the partition's main bench. It drives
       ``scan_clk`` from the core clock as the top does, gains the runs
       ``leading_path`` and ``late_lane_clock``, and gives the power
       workload with its ``stream`` run. The interface lists the
       partition's ``scan_clk`` pin in a row of its own.
     - ``e555df0``
     - The release bar stayed one mutant short with the top testbench
       alone, and the partition testbench had failed as main bench on the
       ``scan_clk`` period and at 24 of 30 (run record "Partition mutants
       with the top testbench alone", section 6.1).
     - The partition testbench alone catches 26 of 30 and 19 of 20, which
       meets the release bar (run ``s7_release_chan``). The partition's
       power reads 23.69 mW at TT on the stream run.
   * - The leading-path case gets a settled noise definition, a model script
       (``model/leading_path.py``) that measures any attempt, and three
       recorded attempts. The pending row and design review finding V3 were
       updated.
     - ``0161913``
     - The case generator fails on the leading-path case (``cases_leading``
       in ``signoff/pending``), and a miss may stand only after three
       attempts (run record "Leading-path case at N = 32", sections 1
       to 3).
     - Delays of 5 and 6 and the estimator's noise term were measured over
       1,000 frames. None closes the case, and the miss stays listed with
       its cause.
   * - The partition testbench gains the runs ``lane_core_reset``,
       ``reset_pulse`` and ``overflow``, a third ``frame_edge`` pause and a
       watch on the release of ``coef_clear``. The interface states how
       ``STATUS`` bit 0 is set and cleared.
     - ``38c0b70``, ``29d3de3``, ``92c8503``, ``0b24cae``, ``6ffd210``,
       ``caede65``
     - No run applied a core reset during a lane soft reset or an ``rst_n``
       of one cycle (Hambo-FDE specification, section 4.3.5), and
       mutants 3 and 99 survived the partition testbench (run record "Reset
       runs and two survivors of the partition testbench", section 1).
     - Seven faulted RTL copies each fail one new run. The partition
       testbench alone catches 27 of 30 (26 before) and 20 of 20 (19
       before), and its coverage rose from 97.65% and 97.59% to 98.69% and
       98.66% (section 4).
   * - The top testbench stops all eight lane clocks for 19 samples inside a
       block, compares all eight lanes with the closed loop, and resets all
       eight lanes in aligned reading.
     - ``a742c3a``, ``5c4dd2f``, ``884c5d0``, ``9042e02``, ``5da3539``,
       ``6accb68``
     - The top's draw caught 16 of 20 in control logic, with survivors 91,
       98, 106 and 108 (run record "Control survivors of the top's mutant
       draw", section 1).
     - Mutants 91, 106 and 108 fail on every lane. Control rose to 19 of
       20, all stays at 26 of 30, and coverage is unchanged. Mutant 98 is
       argued to change no port (section 4).
   * - **Sign-off configuration and CI**
     -
     -
     -
   * - The partition's power and drop rows and the top's levels row leave
       ``signoff/pending``. The specification's planned sizes take the
       synthesis after the ``coef_clear`` change.
     - ``830b046``, ``d295c90``
     - Run ``n32_final_chan`` failed power on the ``scan_clk`` period and
       the drop for want of power. The functional constraints fixed this
       before the freeze (run record "Partition scan_clk in func mode",
       sections 1 and 3).
     - The partition passed the sign-off command with 26 checks (run
       ``s3_pass_chan``), with a static drop of 0.32% on VDD and 0.28% on
       VSS.
   * - A stale note that ``frame_edge`` is left out was removed from the
       partition's configuration, and two run records were corrected.
     - ``fc71e8c``, ``c142398``
     - ``frame_edge`` passes since the framer fix of design review finding
       V2 (run record "Partition testbench and mutant draw", section 2.1).
       The trial of the partition testbench as main bench was not yet
       recorded.
     - The configuration and the records state what runs. The trial's
       result (24 of 30) is kept in the run record "Partition mutants with
       the top testbench alone", section 4.
   * - CI runs the partition's coverage and mutant checks and the partition
       testbench's four-state runs.
     - ``65d6d27``
     - The partition testbench had become the partition's main bench, and
       its four-state runs ran only under ``make ci``.
     - CI passed 5 of 5 steps in 13 min (run ``ci_6311b97``), against 4 of
       4 in 11 min before (run ``ci_f7e473f``).
   * - The excerpt script writes the sign-off report's lines for the run
       records, and names no folder outside the checkout.
     - ``bf5bc18``, ``2585f1d``
     - Run records must quote the sign-off report, and ``make signoff`` from
       a clean checkout is the run that signs off.
     - Runs ``s6_clean`` to ``s9_record`` and the releases are recorded with
       excerpts (run record "Sign-off from clean checkouts and releases").
   * - The limits hold outline goals on die area, 9,005 um2 for the
       partition and 99,507 um2 for the top.
     - ``c7b106a``
     - The outlines that the utilization targets give at the freeze
       (Hambo-FDE specification, section 7) were not yet in the limits.
     - The die area is held to the outline in every whole run. The release
       runs pass both goals (9,004.1 um2 and 99,506.4 um2).
   * - **Documents and run records**
     -
     -
     -
   * - Records of the top's closure runs, the specification's outline
       (338.112 um x 294.30 um, 47.9%), and the README status after both
       levels passed.
     - ``ae6d3fc``, ``0ef120e``, ``e53e597``
     - Runs ``s3_top_drc`` to ``s5_final_top``.
     - The documents match the layout of ``3f5d1f3``.
   * - Records of the clean-checkout and release runs, and the README status
       and targets from them.
     - ``2ddfb0d``, ``b57d5b4``, ``6311b97``, ``65ae121``, ``d31d92d``
     - Runs ``s7_record``, ``s7_release_chan``, ``s8_record``,
       ``s8_release_chan``, ``s8_release_top``, ``s9_record``,
       ``s9_release_chan`` and ``s9_release_top``.
     - The README's targets and status rested on ``s9_record``, which
       rebuilt the layout of ``ab7c673`` byte for byte, and on its release
       runs, until release 1.0.
   * - The specification's clock tree figures, loads, static drops and
       routed picture are those of ``ab7c673``.
     - ``f2c21bb``, ``d5bc729``
     - The clock trunk rule changed the layout of the top.
     - The specification gives the figures of the layout of ``ab7c673``,
       which ``s9_record`` rebuilt.
   * - The README names the top's survivor 11 as bit 16 of a signed test,
       and lists the weaknesses left after the new reset and survivor runs.
     - ``8995893``, ``dd94c86``
     - Run record "Rounding case of the top's workload", section 4, and
       runs ``s9_chan_resets`` and ``s9_top_survivors``.
     - The README's known weaknesses are current (section 3 below).
   * - **This release**
     -
     -
     -
   * - Spare-cell groups at both levels, 60 in the partition and 59 at the
       top, on an even grid and at the units that a late fix most likely
       touches, fixed, tied low and kept from repair; the floorplan check
       counts them apart from utilization and the scan share.
     - ``365c95b``, ``9cdbfe8``
     - A metal-only change after tape-out needs cells that already stand in
       the layout, and ``s9_record`` had none (run record "Spare-cell
       groups at both levels", section 1).
     - 74.4 um2 (1.43%) and 73.1 um2 (1.58%) of spare cells inside the
       frozen outlines. The new check item was seen to fail on the layout
       of ``s9_record``.
   * - The partition's ``scan_clk`` gets a port buffer by name at global
       placement.
     - ``da5c141``
     - The first sign-off of the layout with spares failed the electrical
       check's port buffer item on ``scan_clk`` (run record "Spare-cell
       groups at both levels", section 2).
     - The electrical check passes without relying on a buffer that the
       clock-tree stage happened to insert.
   * - Hand-off SDC written from the sign-off SDC on the final layout, with
       the budget reference registers resolved per corner, a comparison of
       both SDCs in every path group and port, and ``make handoff`` with a
       manifest of checksums, commit and tool versions.
     - ``cfed436``, ``a8aa59c``, ``ee090ad``, ``2903431``, ``7249e00``
     - The sign-off SDC sources the sign-off command's helper, which an
       integrator does not have, and the hand-off set was not one folder.
     - Both SDCs agree to 0.0 ps at SS, TT and FF in both modes, and the
       comparison was seen to fail on an SDC with one budget changed (run
       record "Hand-off constraints, views and manifest").
   * - The top's Liberty view is compared with the top's own timing at the
       exceptions that it leaves out.
     - ``ee090ad``
     - The README listed the left-out exceptions as a weakness without a
       figure.
     - The view reads the reset pins 57 to 346 ps looser than the top's own
       timing, and the other exceptions cover no port arc.
   * - The integration notes grow into the integration guide, with a
       generated figures document.
     - ``9a30c87``, ``9084f78``, ``d94526b``, ``9f162cf``, ``1184db8``
     - An integrator needs clocks, pin order, test, reset, power, timing and
       instances without reading the RTL.
     - ``make integration-figures`` regenerates the tables from any build.
       The instance breakdown named hold buffers on scan inputs as the main
       cause of the top's added cells, which the specification now states.
   * - Tests that rest on the run's timing check that their situation was
       reached, and run at more lane phases outside sign-off.
     - ``4f5233d``, ``be3bc71``, ``5ada346``, ``f21a785``, ``5289f8a``,
       ``2ffc48f``, ``4b6e012``, ``ef12c28``
     - The README listed the tests of the top's mutants 91 and 108, the
       loop case's training order and the partition's ``STATUS`` mask as
       resting on run timing.
     - Each situation check was seen to fail with its timing moved. The loop
       case derives the training order in the model. The partition's new
       residency check fails on the present RTL (14.60 ns against the
       specification's 14.9 ns) and stays listed as the miss
       ``residency``.
   * - DRC window cover over several sign-off DRC draws.
     - ``7de61a7``
     - Sign-off's DRC runs on a sample of windows.
     - The record of the DRC draws states how many windows were drawn.

3 Known limits
==============

The limits below stand as the README lists them. Their figures come from the
release run ``s10_record`` at commit ``2cdf2e8``.

3.1 Leading-path model case
---------------------------

At N = 32 the leading-path model case ends 3.3 dB above its mean error at
kept index 23, against its 3 dB criterion. The coefficient delay of N/8
leaves the equalizer four taps on each side of its main tap (design review
finding V3). A delay of 5 or 6 evens the case out but gives wrong decisions
in the static case, and the noise term that the specification's rule gives
moves the excess by 0.04 dB (run record "Leading-path case at N = 32"). The
case generator writes every case and then fails. The miss is kept in
``signoff/pending`` as ``cases_leading``, and it is one reason that the
design is not signed off.

3.2 Top utilization
-------------------

The top's utilization is 47.9% without its spare cells and 48.3% with them,
below its target of 52%. The partition width is bound by its north pins, the
band under the SRAMs needs 8.64 um for routing, and the core ends above the
SRAMs' halo to avoid supply slivers (Hambo-FDE specification, section 7.3).

3.3 Timing
----------

The worst hold at FF is +6.7 ps at the top, +9.8 ps in the partition and
+8.0 ps flat, below or close to the flow's repair margin of 10 ps. The
flow's extraction reads a long wire with much coupling faster than
sign-off's, and the clock trunk rule removes most of that coupling on the
top's trunks only (run record "Top hold margin and the clock trunk rule").

Timing through the 16 register-file macros rests on their typical-only
models with a 10% derate, so those figures are estimates.

The partition's setup slack reads 0 at the scan lockup latches, because
they borrow time. Its worst setup between flops is 21.8 ps at SS with the
flow's parasitics, which the top reads as the minimum-period slack at the
partitions' clock pins (Hambo-FDE integration guide, section 7).

The top's Liberty view leaves out the path exceptions that name
intermediate or end points. It reads the reset pins 57 ps to 346 ps looser
than the top's own timing, and the other exceptions cover no port arc
(Hambo-FDE integration guide, section 9). The hand-off SDC names a
different budget reference register at each corner, so the corner must be
selected before the file is read.

3.4 Verification
----------------

The sign-off command's equivalence leaves 442 of the top's 27,205 compare
points (in the training estimator's divider) and 1,142 of the partition's
19,000 (in the demapper's products) resting on 20,000 random cycles, not on
a proof.

The partition's residency check fails on the present RTL and is listed as
the miss ``residency``. A block's last new sample leaves the capture FIFO
14.59 ns after its capture edge at the worst lane phase, against the
specification's 14.9 ns, which came from a simulation in 13 ps phase steps.
The frame sample, on which the deskew's range rests, stays inside the
stated range (run record "Tests that rest on the run's timing"). Release 1.1
corrects the range and closes the miss (section 4.3).

The tests that rest on the run's timing check that their situation was
reached, but the top's short-stop check takes its residency bound from the
partition testbench, the loop case's training order uses two estimator
timings read at one lane phase, and the top's phase runs move all lanes
together. The partition testbench overflows the capture FIFO with a lane
clock 25% fast, off the 3/8 ratio of the design.

The training estimator's interlock checks only the channel of the last run.
If a channel restarts while its writes are still in the pipeline, after an
abandoned one-bin run of another channel, it could set the complete flag of
a block that saw ``coef_clear``. The partitions' timing prevents this at the
top, because ``train_first`` follows the fall of ``coef_clear`` by at least
about 43 cycles. The argument for the top's survivor 15 rests on the same timing
(run record "Rounding case of the top's workload", section 4).

The remaining mutant survivors (1, 26 and 29 in the partition, and 1, 11,
12, 15 and 98 at the top) are argued in the run records to change no port,
from the RTL and from checks of the operators. The sign-off command proved
none of them in the runs of this release.

3.5 Physical verification
-------------------------

The sign-off command checks DRC on a sample of windows, 204 of the top's
1,020 and 36 of the partition's 100 in each run. Further draws on the
release layout ran at least 99 of the partition's windows in 15 draws and
553 of the top's in 7, with no marker (run record "DRC draws on the release
layout"), and a fault in a window that no run drew stays unseen. LVS treats the SRAMs as black boxes. No metal-only change has
been tried on a spare group.

4 Release 1.1
=============

4.1 Contents
------------

Release 1.1 is a metal-only revision of the top on the layout of release
1.0. It adds the register ``REVISION`` at the top's address 0x13, which
reads 0x11, because a metal-only release cannot otherwise be told apart
from the release it revises: software reads the same registers, and a
parent design sees the same pins and outline. Release 1.0 reads 0x00 at
that address. This is the only change of the RTL since the freeze, in
``rtl/top/top_regs.sv``. The partition is release 1.0's, file for file.

The release corrects the capture FIFO's residency range of the
specification (section 4.3) and closes the partition miss ``residency``,
with no change of the RTL. The leading-path model case stays missed
(section 3.1).

4.2 Base and patch
------------------

``make`` rebuilds release 1.0's layouts of both levels from commit
``2cdf2e8``, with that commit's own RTL and flow, and compares their GDS
and DEF with the SHA-256 sums of the release 1.0 manifests before any later
stage reads them (run record "Release 1.0 rebuilt as the 1.1 base"). The
partition's files are then taken from that base, and the top's final stage
applies the patch to release 1.0's final database.

The patch was derived by hand from the fan-in of the only registers whose
next state changes, the ring node's output byte, and maps onto 19 spare
cells in the eight spare groups nearest the ring node: three gates for the
address match, an AO22 a bit that adds the match ANDed with the bit's value
to release 1.0's read data, and each group's tie-high cell (Hambo-FDE
specification, sections 5.8 and 7.8). The map
``flow/fde_top/metal_patch.map`` of commit ``ea68545`` lists every pin with the net that it joins
and the net that it leaves. The stage takes the wires off the 39 nets that
the map touches, routes them again and writes the final views as the flow
does. The router also moved the wires of two neighbouring nets. No cell was
added, removed, resized or moved (run record "REVISION register on spare
cells").

4.3 Capture FIFO residency
--------------------------

Release 1.1 corrects the capture FIFO latency of the Hambo-FDE
specification (section 4.3.4) and closes the partition miss ``residency``.
The RTL is unchanged. Release 1.0 stated that a new sample leaves the FIFO
between 14.9 ns and 24.3 ns after its capture edge. That range came from a
simulation in 13 ps steps across 314 ps of lane phase, and it was a
measurement that no user of the figure had set.

The release 1.0 runs saw only part of the range. The 314 ps hold every place
of the lane's edges against the core clock, but every step of 313.7 ps
moves the frame sample to a neighbouring edge, so those phases give the
frame sample a third of its places and one kind of edge. Over one core
period of phase, with the frame sample on rising and on falling edges, a
new sample leaves between 14.43 ns and 23.85 ns, so both ends of the 1.0
figure lay about 0.46 ns too high. The frame sample alone spans 21.64 ns to
23.85 ns.

The range was then held to what its two users need of it, as the following
table shows (run record "Capture FIFO residency over every lane phase").

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Check
     - Need
     - Result
   * - Spread of the frame sample's residency, for the deskew window of
       346 cycles at 256 symbols (specification, section 5.5.5)
     - at most 4.67 cycles
     - 2.33 cycles
   * - Shortest residency taken by the top testbench's short stop
     - at most the shortest measured, above 6.90 ns
     - 14.43 ns, in place of 14.5 ns, which lay above the 14.432 ns
       measured
   * - Residency over every lane phase, 1,882 partition runs
       (``make bench-chan-residency``)
     - inside the stated range
     - 14.432 ns to 23.842 ns, every run passes
   * - 256 symbols of skew with the leading lane at the place of the
       shortest frame-sample residency and with the lagging lane at that of
       the longest (``make bench-deskew-phases``)
     - aligned, exact LLRs
     - both pass, with the markers 343 cycles apart at the deskew

The partition testbench now holds every ``+residency`` run to the stated
range and checks that the range meets both needs. Its sign-off list runs
the stream next to the longest and the shortest residency
(``residency_long`` and ``residency_short``) in place of the stream at the
default phase, since the sign-off command allows 12 runs.

4.4 Sign-off
------------

One ``make signoff`` from a clean checkout of ``ea68545`` rebuilt the base,
applied the patch and gave SIGNOFF PASS at both levels (runs
``s11_record_chan`` and ``s11_record_top``), and every own check passed
(``s11_record_checks``). The frozen figures of the sign-off command are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Partition
     - Top
   * - Start
     - release 1.0's final netlist
     - release 1.0's final DEF
   * - Kinds held
     - ports, netlist, clock_tree, logic
     - ports, clock_tree, placement, base_layers, pins, pin_order, outline
   * - Cells added, removed, resized, moved
     - 0, 0, 0, not counted
     - 8, 0, 0, 0
   * - Nets rerouted
     - not counted
     - 41

The top's configuration needs no ``except`` entry, since no kept kind
changed. The check refuses a DEF start that equals the final layout, which
the unchanged partition's is, so its layout kinds rest on the byte equality of
its files with release 1.0's, listed as the ``tool:`` row
``frozen_partition_layout``. The top's count of 8 added cells comes from
the check; the database holds the same 155,523 instances before and after
the patch. The 8 are the spare tie-high cells that the patch joined, which
had no connected pin in release 1.0's final DEF (run record "Sign-off and
hand-off of release 1.1", section 3.1). The top's setup and hold are those of release 1.0 within
0.01 ps (+73.0 ps at SS, +6.7 ps at FF), and the patched paths have
+81.4 ps of setup at SS, 97 ps less than release 1.0 had on the same
registers. Mutants are 26 of 30 and 19 of 20 at the top, 28 of 30 and 20 of
20 in the partition. Every window of the top that holds a rerouted wire
was drawn by the DRC check, with no marker (run record "DRC draws on the
patch").

4.5 Known limits of release 1.1
-------------------------------

The limits of section 3 stand, apart from the residency of section 3.4,
which release 1.1 closes, and the spare-cell sentence of section 3.5. The
address match of the patch rests on two terms of the release 1.0 netlist,
proved only as part of the patched netlist by the sign-off command's equiv
and rtl checks. The router moved the wires of two nets that the map does
not name. The top's view files other than its LEF change, so a parent
design reads its timing again. The top testbench's ``core_reset`` run
failed on the RTL commit that added the register (``3fe8c06``), since it
still expected 0x00 at address 0x13, until its reads were changed
(``249f975``).


5 Release 1.2 candidate
=======================

5.1 Contents and reason
-----------------------

The release 1.2 candidate is commit ``4748a7c``. It is a full-layer
implementation of both levels that keeps release 1.0's footprint (ports,
pins, pin order and outline) and recovers area and power. A review of
release 1.1's records, netlists and the sign-off command's power table found
that the top's layout added 18,329 cells to the 24,292 of synthesis, 10,443
of them hold buffers, that the chains were stitched before the clock trees
existed, and that only 3.8% of the partition's flops and 57.3% of the top's
sat behind a clock gate, while the statement of work asks for clock gating
throughout. The candidate answers that finding and the statement of work's
clock gating. Its testbench is release 1.1's, held fixed, so ``REVISION``
reads 0x11 and the candidate is not for tape-out.

5.2 Clock gating
----------------

Every register bank of at least 4 bits that holds its value in at least a
quarter of the workload's cycles is clocked through the ``clock_gate``
wrapper, with an enable that is the OR of its loads, clears and reset, and
is written without an enable of its own, so synthesis leaves no
multiplexer (Hambo-FDE specification, section 2.6). The partition has 21
gates (2 in release 1.1) over 359 flops, the top 114 (65) over 5,346. The
banks that stay ungated are listed by kind: reset synchronizers and stages,
the lane domain, synchronizers, spare flops, banks that load in nearly
every cycle (four measured above 75%) and registers under 4 bits. A check
of the project reads each final netlist against the lists of ungated flops
(``make gating-check``). Eight units gained a ``scan_en`` input for their
gates; no other port, module name or parameter changed.

5.3 Scan chains and hold
------------------------

The chains are stitched by location after global placement and again along
the clock trees once they are built, leaf by leaf, with the same lengths
and the same lockup latches (Hambo-FDE integration guide, section 4.1).
Each SRAM's clock is taken from a net further up the core tree through a
second buffer, so that it runs ahead of the registers that launch into it,
the partition keeps 6 ps of hold in hand instead of 10, and the top's
outputs keep 40 ps of shift-mode hold for the project's flat timing check
(run record "Hold buffers fixed at their causes"). Each clock gate is held at
the middle of its registers during placement.

5.4 Footprint and function
--------------------------

Both levels' frozen checks start from release 1.0's final DEF, rebuilt from
its commit, and keep ports, pins, pin order and outline, which release 1.1
kept too. The netlist, its logic, the clock trees, the placement and every
layer change, so no other kind is held. The partition's outline stays at
release 1.0's 917 rows, although the gated netlist is smaller, and the
hand-off LEF and pin files of both levels equal release 1.1's. The spare
groups are placed again with the new layout at the same spots. A second
configuration of each level runs the sign-off command's equiv with release
1.1's synthesized netlists, rebuilt from ``ea68545``, as the reference, with
``scan_en`` at 0 and the clock gates taken as enables.

5.5 Sign-off
------------

One ``make signoff`` from a clean checkout of ``4748a7c`` gave SIGNOFF PASS
at both levels (runs ``s12_record_chan``, 28 checks, and ``s12_record_top``,
30 checks), with the frozen footprint, the outline goals and the goals of
the targets that a run's figures give. equiv against release 1.1's
synthesized netlists passed at both levels (5 of 5 and 6 of 6), and every
own check passed, the gating check and the target check among them (run
``s12_record_checks``). The figures that the candidate changes are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Candidate
   * - Hold buffers, partition and top
     - 1,199 and 10,443
     - 200 and 1,213
   * - ``placed_cells``, partition and top
     - 36,071 and 39,644
     - 35,085 and 29,873
   * - Partition power, top's own standard-cell power
     - 23.89 mW, 12.38 mW
     - 23.64 mW, 11.35 mW
   * - Flops behind a gate, partition and top
     - 3.8%, 57.3%
     - 5.6%, 66.4%
   * - Top setup at SS, hold at FF
     - +73.0 ps, +6.7 ps
     - +41.9 ps, +12.1 ps
   * - Partition hold at FF
     - +9.8 ps
     - +8.0 ps
   * - Mutants caught at the top (whole draw, control draw)
     - 26 of 30, 19 of 20
     - 26 of 30, 17 of 20

5.6 Known limits of the candidate
---------------------------------

The limits of section 3 stand, apart from the residency that release 1.1
closed. ``REVISION`` reads 0x11 and the testbench is release 1.1's, so the
candidate is not for tape-out. Three control mutants survive at the top
(96, 106 and 110), of which only 106 is argued, and no test was added,
since the testbench is held. The top's worst hold at an SRAM pin is a bound
of at least +13.4 ps read from the sign-off report, on typical-only SRAM
views, and ten of the sixteen SRAM clocks stop short of the 100 ps advance
that the flow aims at. The partition's placed cells and power and the top's
own power meet their targets by about 1%, against a scatter of hold
buffers between layouts of the same design of up to 170 cells in the
partition. DRC draws on the candidate's layout ran 99 of the partition's
100 windows and 630 of the top's 1,020, with no marker, and the rest stay
unseen (run record "DRC draws on the candidate").

6 Release 1.2 candidate, second layout
======================================

6.1 Contents and reason
-----------------------

The second layout of the release 1.2 candidate is commit ``50ec68d``. It
mends three defects that verification of the first layout (commit
``4748a7c``) found against the documents, and meets the core clock's skew
limit over every sink, which the first layout met on the registers only.
Both levels were laid out again inside release 1.0's footprint. ``REVISION``
still reads 0x11, because the release has not been cut.

6.2 Commit holding
------------------

A partition loaded ``MOD`` and ``NOISE`` from the live shadows at its own
next frame marker. A partition without a marker at the commit, such as a
lane whose clock starts late, or the first marker after a commit made with
no channel ready, could therefore run with writes made after the commit had
completed, and with a ``MOD`` and ``NOISE`` that were never committed
together. Each partition now holds both at the ``ring_commit`` pulse, and the
top holds ``CHMAP`` with the loop gains at its own load (Hambo-FDE interface,
sections 7 and 8). Each partition gained 10 flops and one clock gate, the top
25 flops, 24 of them under an existing gate.

6.3 Deskew membership
---------------------

A member whose ready fell and returned within a frame was read again at
once, from a buffer that its writer had not filled for that frame. A member
is now dropped in the cycle after its ready falls and stays out of the
reads, the output and the checks until the realignment (Hambo-FDE
specification, section 5.5.4).

6.4 Reset assertion
-------------------

The ring bridge's ring-domain registers take a clocked copy of each of the
bridge's two reset synchronizers, so a core or ring reset that falls at any
phase reaches them at one ``ring_clk`` edge, and a reply waiting in the
outbound FIFO leaves whole or not at all. Each copy is a chain of two
flops without scan, four in all. The same change in the core reset
pipelines and the lane domains let a level run one edge on its power-up
state and was taken back, so those resets keep their asynchronous assertion
(specification, sections 2.3 and 5.9).

6.5 Core clock skew
-------------------

The SRAM clock pins count among the ``core_clk`` sinks. Each SRAM's clock
taps the tree at most 60 ps ahead of its launching registers at SS, through
one of four tap buffers, and the skew over every sink is 81.9 ps at SS,
70.0 ps at TT and 64.9 ps at FF in run ``s13_record`` (specification,
section 8.1). The top's outputs keep 55 ps of shift-mode hold for the
project's flat timing check.

6.6 Proof
---------

The mends change the function, so the final netlists are no longer compared
with release 1.1's synthesized netlists. The sign-off command proves each
final netlist against the new RTL, and each mend has a test that fails on
the first layout's RTL. The first layout's configurations against release
1.1 are kept in ``eco/`` with the commit at which they run.

7 Release 1.2 candidate, third layout
=====================================

7.1 Contents and reason
-----------------------

The third layout of the release 1.2 candidate is commit ``f0b8509``, whose
RTL is that of ``b712601``. It mends the one place where a core reset that
falls at any phase of ``core_clk`` could be taken one edge apart by a bank
whose outputs leave the reset: the LLR output registers, which could show a
word with its valid high and its data partly cleared. The partition's RTL
is unchanged. Both levels were laid out again inside release 1.0's
footprint, and ``REVISION`` still reads 0x11, because the release has not
been cut.

7.2 LLR path reset
------------------

The core reset synchronizer gains a clocked copy with a first stage of its
own, and a tenth reset pipeline of three plain stages carries it to the
remapper, whose every register takes it (Hambo-FDE specification, sections
2.3, 2.5 and 5.9). The LLR pins go to 0 at the second ``core_clk`` edge
after the reset falls, or at the third where it falls within the copy's
setup time of the first, and carry a whole word until then. Every other
register still takes the reset at the first edge, also from power-up, and
the remapper takes it at the second. The change adds five flops without
scan to the top.

The other banks whose outputs leave the core or a lane reset are listed in
the specification's section 2.3 with the reason why none takes a
half-reset value into use. Unit tests model the reset's spread over the
loads of the LLR path, of the ring bridge's core side and of both capture
FIFO sides, and the first fails on the second layout's RTL (run record
"Clocked reset of the LLR output path").

7.3 Clock tree
--------------

The top's tree came out two levels deeper than in the second layout. The
tree builder placed its first branch points about 65 um and its root
multiplexer 52 um further east, every partition's clock pin sits one buffer
deeper, and
the top's registers are balanced to the partitions. The skew over every
``core_clk`` sink is 97.3 ps at SS against the limit of 100 ps, the
insertion 486.3 ps, and the top needs 2,358 hold buffers against 1,163. The
flow is unchanged, and every target is met.

7.4 Sign-off
------------

The partition passes the sign-off command. The top passes every check but
the mutant draw, which catches 25 of 30 against 26. The new pipeline
brought into the draw a mutant that releases the remapper one edge early,
while every register ahead of it is still held, so it changes no port. The
command's proof cuts out the instantiated reset flop that is its only load.
The item stands in ``signoff/pending`` with a ``tool:`` reason, the unit
test ``llr_reset_spread`` catches the mutant by the release cycle, and a
release run cannot pass until the item is closed.
The mutant draw alone was run again on the top (run
``retry_mutants_top``), with the same command version, on sources and a
testbench equal to those of ``5952eff``, and gave the same draw and
verdict: 25 of 30, with mutant 29 a survivor.

7.5 Cosine and sine test
------------------------

A coarse-table value of the cosine and sine unit one LSB off changes the
result at only 8 of the 4096 phases, at none of which either level's
testbench runs a block, and it passed every test. The unit test ``cos_sin``
now compares the unit with the model at every phase and fails with such a
value (run record "Cosine and sine at every phase"). The specification's
section 4.7 gives the table's largest error as 0.70 LSB, against 0.71
before. No RTL changed.

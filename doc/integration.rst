.. =============================================================================
.. integration.rst : notes for placing pec_engine in the ASIC
.. =============================================================================

==============================
pec_engine Integration Notes
==============================

1 Block
=======

``pec_engine`` is a flat ASAP7 hard macro that corrects the exposure dose of
one writing stripe. The data-path ASIC places eight copies. The outline is a
3:2 rectangle of 246.24 x 164.16 um, fixed at RTL freeze, whose derivation is
in the pec_engine Design Specification, Section 9.1. The ports and registers
are specified in the pec_engine Interface Specification.

Unless a figure names another run, the figures of these notes come from
flow run 22 (commit 7cbf8eb), recorded in ``runs/``. Figures that rest on
the SRAMs' typical-only Liberty views or on their power estimates are marked
as estimates.

2 Views
=======

``make views`` writes the hand-off views from the final database into
``build/views/``, as listed in the following table. They are read without any
file of this repository or of the sign-off tools, with the ASAP7 platform's
technology LEF, cell LEF and Liberty files and the SRAMs' views from the same
platform.

============================  ======================================  =============================================
File                          View                                    Made by
============================  ======================================  =============================================
``pec_engine.gds``            layout                                  the final stage's stream-out
``pec_engine.lef``            abstract                                ``write_abstract_lef``, occupied layers bloated
``pec_engine_ss.lib``         timing model, SS, 0.63 V, 100 C         ``write_timing_model``, SS corner alone
``pec_engine_ff.lib``         timing model, FF, 0.77 V, 0 C           ``write_timing_model``, FF corner alone
``pec_engine.v``              netlist, with scan chains               the final stage
``pec_engine.spef``           parasitics                              extraction of the routed layout
``pec_engine_func.sdc``       constraints, ``func`` mode              ``write_sdc``, budgets resolved
``pec_engine_shift.sdc``      constraints, ``shift`` mode             ``write_sdc``, budgets resolved
``pec_engine_clocks.csv``     clock insertion delays                  the SS and FF timing-model sessions
============================  ======================================  =============================================

Each Liberty view is written in a session of its own with only its corner
loaded, because with both corners loaded the fast view takes the slow
corner's clock-to-output and hides hold misses at the ASIC. The model is
characterized in the ``func`` mode with ``scan_en`` left free, so that it
also holds the scan arcs, from the final constraints without the input
driving cell (which the model would count into every arc) and with a source
latency of 0. The arcs from ``clk`` and ``pclk`` include the block's clock
tree (Section 5).

The two constraint files are the project's constraints read on the final
database and written out flat. Their input and output delays name the
register nearest the mean clock arrival as ``-reference_pin``, so they apply
to the netlist and SPEF of the same run only. Each file is read back in a
session of its own, and the build stops unless it gives the same worst setup
slack, hold slack and total negative slack as the source constraints.

A gate-level simulation of the netlist needs the SRAM models of Section 10.

3 Outline, pins and layers
==========================

The abstract is a ``CLASS BLOCK`` of 246.24 x 164.16 um. Every signal pin is
on M4, on the west or the east edge, as counted in the following table.

====  ===========================================================  ====
Edge  Interfaces                                                   Pins
====  ===========================================================  ====
West  ``clk``, ``rst_n``, ``pclk``, ``presetn``, coverage, APB,    218
      scan
East  dose                                                         131
====  ===========================================================  ====

The block uses every routing layer, as given in the following table. The
abstract obstructs M1 to M9 over the whole outline, so the ASIC routes no
signal over the block, and its own nets reach the pins from the west and
east.

======  ==================================================================
Layer   Use inside the block
======  ==================================================================
M1      cell rails and cell pins
M2      cell rails and signals
M3, M4  signals, with every pin on M4
M5, M6  signals and power straps, M5 straps over the SRAMs' supply pins
M7      power straps and a few signals
M8      power straps
M9      power straps, which are the block's supply pins
======  ==================================================================

4 Power grid interface
======================

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, running
north to south over the full height of the core (y = 1.071 to 163.089 um in
the block's frame). Their figures are given in the following table, with x
measured from the block's west edge. The ASIC grid must land M9 straps of
the same width and pitch on them.

=======  =====  ==========  ==========  ===============  ======
Pin      Layer  Width (um)  Pitch (um)  First edge (um)  Straps
=======  =====  ==========  ==========  ===============  ======
``VSS``  M9     1.60        21.60       2.82             12
``VDD``  M9     1.60        21.60       6.42             11
=======  =====  ==========  ==========  ===============  ======

The abstract obstructs M9 over the whole block, pins aside, so a grid
generator that keeps clear of obstructions (pdngen does) stops its M9 straps
at the block's outline, short of the pins. The ASIC's M9 straps over the
block must be drawn over the pins on purpose, as the integration check does
(Section 7). Copies stacked north to south at a pitch of 172.8 um (8.64 um
apart) keep every row and track in step.

Static IR drop inside the block is held to 3% per rail, measured from its M9
supply pins with ideal supplies there. Flow run 22 measured 1.70% on the
worst rail, with the SRAM power taken as an estimate (Section 8). This is
the block's own share of the drop. The drop of the ASIC grid up to those
pins adds to it and must be budgeted at the ASIC level.

5 Clocks
========

``clk`` and ``pclk`` are asynchronous to each other, and the block holds its
own synchronizers for every crossing. The ASIC treats the two clocks as
asynchronous at the block. The clock requirements are given in the following
table. In the ``func`` mode either clock may run at any period from its
functional period up to its longest.

========  ============  ==================  =============  =================  ================
Clock     Period, func  Longest, func       Period, shift  Setup uncertainty  Hold uncertainty
========  ============  ==================  =============  =================  ================
``clk``   888.88 ps     ``pclk`` period     10 ns          27 ps              8 ps
``pclk``  10 ns         20 ``clk`` periods  10 ns          300 ps             8 ps
========  ============  ==================  =============  =================  ================

The block contains its own clock trees. The insertion delay from each clock
pin to the registers of its domain is given in the following table
(``pec_engine_clocks.csv``). Each register's arrival is taken midway between
its early and its late arrival, the mean is that of all registers of the
domain, and the earliest and latest are the extreme early and late arrivals.
The figures hold with an ideal edge at the pin and exclude the ASIC's driver.

=========  ======  =========  =========  =============  ===========
Clock      Corner  Registers  Mean (ps)  Earliest (ps)  Latest (ps)
=========  ======  =========  =========  =============  ===========
``clk``    SS      9,807      380.1      309.4          462.5
``clk``    FF      9,807      231.0      190.5          286.6
``pclk``   SS      86         48.9       43.0           55.0
``pclk``   FF      86         31.2       27.4           35.0
=========  ======  =========  =========  =============  ===========

The port budgets (Section 7) count from the mean arrival at the block's
registers. The ASIC clock tree must therefore treat each block's ``clk``
pin as a sink with a pin insertion delay equal to the block's mean, so that
the block's registers are clocked together with the ASIC registers that
drive and take its coverage and dose ports. The pin is then reached
380.1 ps ahead of those registers at SS and 231.0 ps ahead at FF.
The timing models include the tree in every arc from ``clk``. With the pin
balanced so, an arc's delay less the mean insertion delay is the path
inside the block from its mean register edge, and the ASIC path that meets
it has the 578 ps coverage budget or the 400 ps dose budget. For example, at
10 fF the SS model gives ``dose_valid`` 747 ps (rising) and 761 ps
(falling) after ``clk``, which is 367 and 381 ps after the mean register
edge, within the 462 ps that the period leaves inside the block after the
400 ps budget and 27 ps of uncertainty. The same rule holds
for ``pclk`` and the APB budget.

6 Resets
========

``rst_n`` and ``presetn`` are active low and are synchronized inside the
block on both edges, so they can be driven from any source without regard
to the clocks. Both clocks must run continuously, not only while either
reset is held, because each reset also acts on the other domain through a
crossing and a stopped ``pclk`` loses events. ``rst_n`` must be
held for at least 4 clk cycles and ``presetn`` for at least 4 pclk cycles.
Where both are asserted, at power-on in particular, the reset controller
must keep ``rst_n`` low until ``presetn`` has been low for 4 pclk cycles.
The coverage source should be reset together with the core. A source that
continues in mid-tile after a core reset alone has its remaining words
framed as a short tile and flagged. In the ``shift`` mode both resets are
held high.

7 Port budgets
==============

The budgets of every port are given with the ports in the pec_engine
Interface Specification, Section 1, and are summarized in the following
table. Each is the share of the clock period that is left to the ASIC
outside the block, counted from the mean clock arrival at the block's
registers, with a minimum delay of 0, a BUFx2_ASAP7_75t_L driving every
input and 10 fF on every output.

==================================  =====  ========================
Ports                               Clock  Budget outside the block
==================================  =====  ========================
``cov_valid``, ``cov_last``,        clk    578 ps
``cov_data``, ``cov_ready``
``dose_valid``, ``dose_last``,      clk    400 ps
``dose_data``, ``dose_ready``
APB                                 pclk   5 ns
``scan_in``, ``scan_out`` of        clk    half the period
chains 0 to 30, ``scan_en``,
``scan_mode``
``scan_in[31]``, ``scan_out[31]``   pclk   half the period
==================================  =====  ========================

The coverage budget covers the route from the rasterizer across the die, and
the ASIC must deliver the coverage port within it. ``rst_n`` and ``presetn``
have no budget, since they are synchronized, and are held to one clk period
to their first synchronizer stage.

The integration check (``make views-check``, record Integration Check of
the Views) reads only the views and the platform files. It links a top of
eight copies stacked in one column (289.44 x 1391.04 um, halos of 4.32 um),
draws an M8 and M9 grid over the copies' straps, places the top pins,
routes the top globally and times the top at SS and FF, each in a session
of its own, against these budgets. The top's input and output delays are
set against a clock whose latency is the mean insertion delay of Section 5.
On the release views it passed with no overflow and no unconnected supply
pin. Its worst top slack was +16.4 ps of setup at SS (``cov_ready``) and
+20.9 ps of hold at FF (``scan_in``).

The Liberty views of releases 1.0 and 1.1 carry no OCV derates and only
the latest clock-to-output delay of each output. Against the block's own
flat timing with the sign-off derates and drivers, they read up to 64 ps
more slack at the ports (FF hold at ``cov_in``: 4.7 ps flat, 39.8 ps at the
top), so with them the ASIC must apply its own derates to the paths to and
from the block. The views of release 1.1.1 carry the block's own derates
and both clock-to-output delays, and their accuracy against the block's
sign-off timing is given by interface in Section 12.2. The eleven
``apb_prdata`` bits that no register defines are tied low and have no arc.
The shared APB inputs of the check's top run unbuffered over 1.39 mm and
take 3.5 ns at SS, so the ASIC must buffer them.

With the derated views at SS, ``cov_ready`` meets its 578 ps budget at the
block's pin with 2.5 ps to spare. The budget counts from the pin, so the
ASIC's route from the pin to its top port is part of it. In the check's top
that route takes 13.8 ps, which leaves the ASIC 566 ps for ``cov_ready``
from such a top port at SS. Every other port keeps the budgets of the table
above at SS and FF.

8 Power
=======

On the testbench's sustained workload run, at TT and the ``func`` clock,
sign-off gives the power of the following table for flow run 22. Its
activity comes from a zero-delay simulation, so glitches are not counted,
and the SRAM figures are the platform's typical view, so the total is an
estimate.

=============================  ===========
Part                           Power (mW)
=============================  ===========
SRAM macros (estimate)         47.3
Clock network                  7.3
Registers                      10.1
Combinational logic            5.2
Total                          69.9
=============================  ===========

Leakage is 1.2 mW of the total at TT.
The workload run lasts 21.8 us and takes 1,525 nJ.

9 Scan
======

The block has full scan with 32 chains. The scan ports and modes are given
in the following table.

=============  =====  ===================================================================
Port           Width  Use
=============  =====  ===================================================================
``scan_en``    1      1 in the ``shift`` mode
``scan_mode``  1      1 in the ``shift`` mode and in test, bypasses the reset synchronizers
``scan_in``    32     chain inputs
``scan_out``   32     chain outputs
=============  =====  ===================================================================

Chains 0 to 30 are clocked by ``clk`` and chain 31 by ``pclk``, and each
holds at most 400 flops. Both clocks run at 10 ns in the ``shift`` mode,
with ``rst_n`` and ``presetn`` held high. The scan flops (SDFH) have only an
inverting output, so the chain data inverts at each stage, and the pattern
generator takes the inversions from the netlist. The reset synchronizers
are not on the chains. The ``shift`` constraints (``pec_engine_shift.sdc``)
time the chains at the 10 ns shift clock.

10 SRAM models
==============

The eight SRAMs are the ASAP7 platform's fakeram_256x128 and fakeram_256x64
abstracts. Their Liberty files are a single typical view (0.7 V, 25 C), which
sign-off uses at every corner with a 10% derate on delays and checks. Timing
and power figures that involve the macros are therefore estimates.

The platform's simulation model of these macros ORs each write into the
stored word. Every simulation of the block uses the project's own models
instead (``tb/models/fakeram_256x128.v`` and ``tb/models/fakeram_256x64.v``),
which overwrite the word, read before write, drive unknown read data after a
cycle with chip enable low and start with an unknown array. These models
must also be used in any simulation of the block at the ASIC level.

11 Open items
=============

The release is signed off (flow run 22: ``SIGNOFF PASS`` in ``make
signoff`` and under the release bars). The items of the following table
stay open, and the ASIC team should know them.

=====================================  ==================================================================
Item                                   State
=====================================  ==================================================================
Hold at the coverage inputs            +4.1 ps at FF in the block's sign-off (``cov_data[13]``). Flat
                                       timing of a top can read a few ps less than the block alone, so
                                       the ASIC must time hold at these ports flat or with margin.
``cov_ready`` while word 511 is due    it toggles while word 511 is due and not offered, so the source
                                       must raise ``cov_valid`` for that word without waiting for
                                       ``cov_ready`` and hold it (Section 14.1); mended in release 1.2
Three design faults no input shows     a status hold removed altogether, the skid buffer's empty term
                                       and the ingest gate's reset term, listed in ``signoff/pending``
                                       with their reasons, and the two surviving mutants among them
SRAM figures                           timing, power and IR drop through the macros rest on their
                                       typical-only views and are estimates
Timing views                           releases 1.0 and 1.1: no OCV derates, only the latest
                                       clock-to-output of each output; every release: no arcs for the
                                       eleven tied ``apb_prdata`` bits
Views check                            reads neither the GDS nor the ``shift`` constraints, builds no
                                       clock tree and routes the top globally only
M9 over the block                      the abstract obstructs it, so the ASIC's straps must be drawn
                                       over the supply pins (Section 4)
=====================================  ==================================================================

12 Release 1.1
==============

Release 1.1 changes the block for the integrator as listed in the following
table. Nothing else changes at the ports: pins, pin order, outline, port
registers and port budgets are those of release 1.0, and the frozen check of
the ECO's sign-off holds the ports, pins, pin order, outline, placement and
clock tree to release 1.0's final database.

==========================  ==============================================================
Item                        Change
==========================  ==============================================================
Register map                DOSEMAX at 0x18, read-only, the largest dose of the tile that
                            TILES last counted. An access at 0x18 no longer gives PSLVERR.
ID                          0x5045_4302 (version 2), against 0x5045_4301 in release 1.0
Software                    read TILES, then DOSEMAX, and TILES again where a tile may end
                            between the reads (interface specification, Section 7)
Timing and physical views   from the ECO's final database (runs 29 and 30); release 1.1.1
                            replaces the timing views (Section 12.1)
==========================  ==============================================================

Release 1.1 is signed off on run 30 from a clean checkout, whose ECO
database has the SHA-256 of run 29's (``runs/15_dosemax_eco.rst``, Sections
15 to 17). The views first written from that database, by release 1.0's
recipe, passed the views check of that release: eight copies at a top, with
+20.75 ps of setup at SS and +24.23 ps of hold at FF at the worst top path.
Their two Liberty views are nominal, like release 1.0's, and ``make
dosemax-views-released`` writes them again into
``build/views_dosemax_released``, byte for byte as run 30 handed them off.
The clock arrivals of the 1.1 views differ from release 1.0's by a few
picoseconds, so the integrator takes them from the ``pec_engine_clocks.csv``
written with them. Release 1.0's views of Section 2 describe the block
without DOSEMAX.

12.1 Views of release 1.1.1
---------------------------

Release 1.1.1 is release 1.1's database with new timing views. The layout,
netlist, SPEF, abstract and ports are unchanged, and ``make dosemax-views``
checks the SHA-256 of the ECO's databases (``eco/dosemax/release_1_1.sha256``)
before it writes ``build/views_dosemax``, as listed in the following table.

============================  ========================================  =============================================
File                          View                                      Made by
============================  ========================================  =============================================
``pec_engine.gds``            layout                                    the ECO's final stage
``pec_engine.lef``            abstract                                  ``write_abstract_lef``, as in Section 2
``pec_engine.v``              netlist, with scan chains                 the ECO's final stage
``pec_engine.spef``           parasitics                                extraction of the routed layout
``pec_engine_ss_late.lib``    timing model, SS, late                    nominal model moved by the derated timing
``pec_engine_ss_early.lib``   timing model, SS, early                   nominal model moved by the derated timing
``pec_engine_ff_late.lib``    timing model, FF, late                    nominal model moved by the derated timing
``pec_engine_ff_early.lib``   timing model, FF, early                   nominal model moved by the derated timing
``pec_engine_func_ss.sdc``    constraints, ``func`` mode, SS            ``write_sdc`` in a session with SS alone
``pec_engine_func_ff.sdc``    constraints, ``func`` mode, FF            ``write_sdc`` in a session with FF alone
``pec_engine_shift_ss.sdc``   constraints, ``shift`` mode, SS           ``write_sdc`` in a session with SS alone
``pec_engine_shift_ff.sdc``   constraints, ``shift`` mode, FF           ``write_sdc`` in a session with FF alone
``pec_engine_clocks.csv``     clock insertion delays                    the SS and FF model sessions, derated
============================  ========================================  =============================================

Each corner has a late and an early view with the same arcs, to be read
with OpenSTA's ``read_liberty -max`` (late) and ``read_liberty -min``
(early). The late view serves setup and every max path; its setup and hold
constraints carry the block's own 5% OCV as sign-off applies it, and its
clock-to-output tables the latest arrival at each output under the late
derate. The early view serves hold and every min path; it has the same
constraints and the earliest arrival at each output under the early derate.
The slopes of the output tables are the output driver's, derated. The
inputs' constraints are those of a port driven by the ``BUFx2_ASAP7_75t_L``
of the budgets, less that driver's own delay, which the ASIC counts with its
own driver. No driving cell is counted into any arc, and the clock pins keep
an ideal edge, so the clock ports' source latency is the ASIC's. The views
are characterized in the ``func`` mode, so ``scan_en`` has no arc; the
``shift`` constraints are handed off for flat timing.

The standalone constraints are written for each corner, since the
register nearest the mean clock arrival differs between corners. With the
netlist and SPEF they time the block flat as the block's sign-off does: at
every port that sign-off reports, the ``func`` files gave sign-off's slack
within 0.001 ps in run 31 (``runs/16_views_derated.rst``).

12.2 Accuracy of the release 1.1.1 views
----------------------------------------

``make dosemax-views-check`` compares the ideal top through the views, with
driven inputs and its own derates, with the block's sign-off timing at each
interface. The views differ from the block by r, the distance between the
reference register's arrival and the mean, since sign-off counts the
budgets from that register's late arrival on max paths and its early
arrival on min paths while the ASIC counts from the mean. The figures of
run 31 are given in the following table, in ps, as the views' slack less
the block's at each interface's worst path, with r in parentheses (positive:
the views read more slack than the block).

==============  ===============  ===============  ===============  ===============
Interface       SS setup         SS hold          FF setup         FF hold
==============  ===============  ===============  ===============  ===============
``cov_in``      +33.4 (31.1)     +33.5 (31.1)     +17.5 (16.4)     +17.4 (16.4)
``cov_ready``   -30.5 (31.1)     -31.5 (31.1)     -15.9 (16.4)     -16.8 (16.4)
``dose_out``    -30.6 (31.1)     -31.6 (31.1)     -15.8 (16.4)     -16.8 (16.4)
``dose_ready``  +33.2 (31.1)     +33.8 (31.1)     +17.4 (16.4)     +17.5 (16.4)
APB inputs      +8.9 (5.2)       +9.1 (5.2)       +4.7 (3.2)       +4.3 (2.7)
APB outputs     -4.5 (5.2)       -5.5 (5.2)       -2.6 (3.2)       -3.1 (2.7)
``scan_in``     +33.3 (31.1)     +11.1 (31.1)     +17.4 (16.4)     +6.2 (16.4)
``scan_out``    -29.9 (31.1)     -31.6 (31.1)     -15.2 (16.4)     -16.9 (16.4)
==============  ===============  ===============  ===============  ===============

Beyond r, the views read at most 2.7 ps more slack than the block (the APB
inputs at SS, where the ``pclk`` driver's share is largest) and at most
1.5 ps less. On the inputs, the views are optimistic by r at setup and at
hold: an ASIC that needs sign-off's figures there must time the block flat
with the netlist, SPEF and the corner's standalone constraints. On the
outputs they are pessimistic by r. With these views, ``cov_ready`` leaves
the ASIC 566 ps at SS from a top port placed as in the check (Section 7).

13 Release 1.2
==============

Release 1.2 replaces release 1.1 in the same slot. It has release 1.1's
function and register map (Section 12), ID 0x5045_4302, with the
coverage-port fault of Section 14.1 mended, and is built by the full flow
from the patched RTL with spare cells for metal-only ECOs
(pec_engine Design Specification, Section 12). The die, core, ports, pin
shapes and pin order, the SRAM places and the power grid are those of
release 1.0, and the frozen check of its sign-off holds the ports, pins,
pin order, outline and SRAM placements to release 1.0's final layout. The
changes for the integrator are listed in the following table.

==========================  ==============================================================
Item                        Change
==========================  ==============================================================
Coverage port               ``cov_ready`` stays high while word 511 of a tile is due and
                            falls at the edge that transfers it (Section 14.1)
Layout                      a new placement and route of the whole block; no cell place,
                            clock tree or wire of releases 1.0 and 1.1 is kept
Spare cells                 66 clusters of 29 gates, 3 ``clk`` flops and ties, and 8
                            ``pclk`` flops, listed in ``pec_engine_spares.csv``
Scan                        the 206 spare flops sit inside the chains of their clocks;
                            chain ends and chain count are unchanged
Views                       written from release 1.2's final database by the method of
                            release 1.1.1 (Section 12.1), into ``build/views_base2``
Clock arrivals              those of ``pec_engine_clocks.csv`` written with the views
==========================  ==============================================================

``make base2-views`` writes the files of Section 12.1 and
``pec_engine_spares.csv``. The spare list gives, for each spare, its cell,
cluster, place (um, lower left), orientation, clock, clock net and, for a
flop, the flop ahead of it in its chain. Gates and ties are dont_touch in
the database. A metal-only ECO keeps every cell in its place and reconnects
spares; a held stage in a gated unit takes the cluster's AO22 as its hold
select, its BUFx2 spares as hold delay and its BUFx4 on the enable branch
(specification, Section 12.3).

13.1 Accuracy of the release 1.2 views
--------------------------------------

The views of release 1.2 are written by the method of Section 12.1 and
checked by the signed rule: each interface row must read the reference
register's offset r from the mean (+r on inputs, -r on outputs) within the
clock ports' driver share c plus 2 ps, and no row may be optimistic beyond
that. On run 36's views all 40 rows passed, with residuals from -0.73 to
+4.15 ps (``runs/18_cov_ready.rst``, Section 6). r was 31.6 ps at SS and
16.3 ps at FF. As for release 1.1.1, the
views read the inputs r more optimistic than the block's sign-off and the
outputs r more pessimistic, so an ASIC that needs sign-off's figures at the
inputs times the block flat with the netlist, SPEF and the corner's
standalone constraints.

Release 1.2 is signed off on flow run 36 (``SIGNOFF PASS`` with 29
checks, ``runs/18_cov_ready.rst``). Its pins sit where release 1.0's do
(``[frozen]``: 0 changes), its ``clk`` port registers are within 30 ps of
the mean at every corner (-28.9 ps at SS, +22.4 ps at TT and +22.7 ps at
FF), and with its views ``cov_ready`` keeps +5.23 ps of the 566 ps of
Section 7 at SS at the check's top. Its views (``make base2-views``)
replace those of release 1.1.1 for the slot.

14 Errata
=========

14.1 ``cov_ready`` while word 511 is due
----------------------------------------

Releases 1.0 and 1.1 (with its views of release 1.1.1) do not hold
``cov_ready`` high while word 511 of a tile is due, as the interface
specification, Section 2.2, requires. Once words 0 to 510 have been
transferred, ``cov_ready`` falls at the next clk edge whether or not word
511 is transferred there. If it is not, ``cov_ready`` rises and falls at
alternate edges until it is: with word 510 transferred at edge c and no
transfer at edge c + 1, ``cov_ready`` is low at c + 2, c + 4 and every
later even distance, and high at every odd one. A source that offers word
511 only at the edges with ``cov_ready`` low never transfers it. The tile
then never ends, none of its dose words is sent, no later tile is taken and
the block hangs. Two sources that the interface allows do this: one that
offers a word at every second clk edge in that phase, and one that raises
``cov_valid`` only in the cycle after it has seen ``cov_ready`` high.

With releases 1.0 and 1.1 the source must raise ``cov_valid`` for word 511
without waiting for ``cov_ready`` and hold it high until the word is
transferred. Word 511 is then transferred within two edges. A source that
offers word 511 at the edge after word 510 never meets the fault.

Release 1.2 mends the fault: ``cov_ready`` stays high while word 511 is due
and falls at the edge that transfers it. Its testbench runs both sources
above around word 511 (run ``last_word``).

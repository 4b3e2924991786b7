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
3:2 rectangle, wider than tall, fixed at RTL freeze, and the LEF gives its
size. Its derivation is in the pec_engine Design Specification, Section 9.1. The
ports and registers are specified in the pec_engine Interface Specification.

2 Views
=======

``make views`` builds the hand-off views from the routed database into
``build/views/``, as listed in the following table.

============  =========================  ================================
View          File                       Corner or mode
============  =========================  ================================
Layout        ``pec_engine.gds``         all corners
Abstract      ``pec_engine.lef``         all corners
Timing model  ``pec_engine_ss.lib``      SS, 0.63 V, 100 C
Timing model  ``pec_engine_ff.lib``      FF, 0.77 V, 0 C
Netlist       ``pec_engine.v``           final, with scan chains
Parasitics    ``pec_engine.spef``        extracted from the routed layout
Constraints   ``pec_engine_func.sdc``    ``func``
Constraints   ``pec_engine_shift.sdc``   ``shift``
Constraints   ``pec_engine_common.sdc``  both modes, sourced by the two
============  =========================  ================================

Each Liberty view is written in a session of its own, with only its corner
loaded, from the final SDC without its input driving cell and with a source
latency of 0. The constraints count the port budgets from the mean clock
arrival through ``at_mean_arrival``, which ``pec_engine_common.sdc`` sources
from the installed sign-off command (``/opt/signoff/sdc.tcl``).

A gate-level simulation of the netlist needs the SRAM models
``tb/models/fakeram_256x128.v`` and ``tb/models/fakeram_256x64.v`` from the
repository (Section 8).

3 Pins and layers
=================

The pins are placed on two edges, as given in the following table. The LEF
gives their layers and positions.

====  ==============================================================
Edge  Interfaces
====  ==============================================================
West  ``clk``, ``rst_n``, coverage, ``pclk``, ``presetn``, APB, scan
East  dose
====  ==============================================================

The block routes its signals on M1 to M7 and uses M8 and M9 for its power
grid. The supply pins VDD and VSS are the block's M9 straps, to which the
ASIC grid connects.

Static IR drop inside the block is held to 3% per rail, measured from the M9
supply pins. This is the block's own share of the drop. The drop of the ASIC
grid up to those pins adds to it and must be budgeted at the ASIC level.

4 Clocks and resets
===================

``clk`` and ``pclk`` are asynchronous to each other, and the block holds its
own synchronizers for every crossing. The ASIC treats the two clocks as
asynchronous at the block. The clock requirements are given in the following
table.

========  ============  =============  =================  ================
Clock     Period, func  Period, shift  Setup uncertainty  Hold uncertainty
========  ============  =============  =================  ================
``clk``   888.88 ps     10 ns          27 ps              8 ps
``pclk``  10 ns         10 ns          300 ps             8 ps
========  ============  =============  =================  ================

``rst_n`` and ``presetn`` are active low and are synchronized inside the block
on both edges, so they can be driven from any source without regard to the
clocks. Both clocks must run while either reset is held, because each reset
also acts on the other domain through a crossing. ``rst_n`` must be held for
at least 4 clk cycles and ``presetn`` for at least 4 pclk cycles. Where both
are asserted, at power-on in particular, the reset controller must keep
``rst_n`` low until ``presetn`` has been low for 4 pclk cycles. The
coverage source should be reset together with the core. A source that
continues in mid-tile after a core reset alone has its remaining words framed
as a short tile and flagged.

5 Port budgets
==============

The budgets of every port are given with the ports in the pec_engine
Interface Specification, Section 1. They count from the mean clock arrival at the port registers, with
a minimum delay of 0, a BUFx2_ASAP7_75t_L driving every input and 10 fF on
every output. The coverage budget covers the route from the rasterizer across
the die, and the ASIC must deliver the coverage port within it.

6 Scan
======

The block has full scan with 32 chains. The scan ports and modes are given in
the following table.

=============  =====  =====================================================================
Port           Width  Use
=============  =====  =====================================================================
``scan_en``    1      1 in the ``shift`` mode
``scan_mode``  1      1 in the ``shift`` mode and in test, bypasses the reset synchronizers
``scan_in``    32     chain inputs
``scan_out``   32     chain outputs
=============  =====  =====================================================================

Chains 0 to 30 are clocked by ``clk`` and chain 31 by ``pclk``, and each holds
at most 400 flops. Both clocks run at 10 ns in the ``shift`` mode, with
``rst_n`` and ``presetn`` held high. The scan flops invert the chain data at
each stage, so the pattern generator takes the inversions from the netlist.
The reset synchronizers are not on the chains.

7 Timing models
===============

The Liberty models are generated from the routed block with its extracted
parasitics. The crossings between ``clk`` and ``pclk`` are closed inside the
block and give no timing arc between the two clocks.

8 SRAM models
=============

The eight SRAMs are the ASAP7 kit's fakeram_256x128 and fakeram_256x64
abstracts. Their Liberty files are a single typical view (0.7 V, 25 C), which
sign-off uses at every corner with a 10% derate. Timing and power figures that
involve the macros are therefore estimates.

The kit's simulation model of these macros ORs each write into the stored
word. Every simulation of the block uses the project's own models instead,
which overwrite the word, read before write, drive unknown read data after a
cycle with chip enable low and start with an unknown array. These models stand
in for the abstracts and must also be used in any simulation of the block at
the ASIC level.

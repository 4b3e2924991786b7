.. =============================================================================
.. 13_port_registers.rst : port registers balanced on the routed slow corner
.. =============================================================================

=================================================
Port Registers on the Routed Slow Corner (Run 21)
=================================================

1 Cause
=======

The specification (Clocks) asks the registers on port paths to arrive
within 30 ps of the mean clock arrival of all registers, at every corner.
Sign-off's own bar is 5% of the period (44.4 ps), so the project added a
check of its own, ``make port-arrival`` (``scripts/port_arrival``). It reads
the final database with its extracted SPEF, one session per corner with only
that corner's Liberty loaded, takes each register's arrival midway between
its early and late arrival, and compares the port registers (the whole
fan-in and fan-out of the ports, scan ports included) with the mean of all
registers of their clock. On flow run 20's database it gave:

::

   clk  ss: 9807 registers, mean arrival 388.9 ps; 247 port registers from -26.9 ps (u_sequencer/line[191]$_DFF_P_) to +35.6 ps (u_apb_regs/status_data[0]$_SDFFCE_PP0P_)
   clk  ss: worst +35.6 ps at u_apb_regs/status_data[0]$_SDFFCE_PP0P_, 36 over 30 ps: FAIL
   clk  tt: worst +30.0 ps at u_apb_regs/status_data[0]$_SDFFCE_PP0P_, 2 over 30 ps: FAIL
   clk  ff: worst +27.6 ps at u_apb_regs/status_data[0]$_SDFFCE_PP0P_, 0 over 30 ps: PASS
   PORT_ARRIVAL FAIL

These figures equal sign-off's port-skew items of run 20 to 0.1 ps. The 35
late registers sat on eight leaf nets of the west quarter of the register
tree, which all hang from ``clkbuf_2_0_0_clk_regs``, a BUFx8 that drives
50 um of wire to a split buffer. Those leaves read +31 to +36 ps at SS and
+23 to +28 ps at FF. A stronger driver gains more at SS than at FF, which the
tree script's estimate over both corners did not see.

The check was run once on a bad input: ``scripts/port_arrival/spoil.tcl``
hangs the register of ``dose_valid`` on the ``clk`` port's net in a copy of
run 20's database. The check then read it 287.1 ps early at TT and 232.6 ps
early at FF, and ended in ``PORT_ARRIVAL FAIL``. The same fault stands in
``signoff/pec_engine.toml`` as ``[[fault]] port_register_early``, so that
every sign-off run sees the check fail on it.

2 Fix
=====

The ECO stage (``flow/eco_ports.tcl``) now balances the port registers on
its extracted routed database, both corners loaded, before its hold and
setup repair. It tries each tree buffer above the late port registers one
size up, most late registers first, and keeps a size only where the worst
offset over both corners shrinks. A resize keeps the routed wires, so the
extracted parasitics stay valid for the next trial. A register still beyond
the goal of 26 ps then moves to a leaf net within 25 um, under the same
clock gate, whose registers arrive nearest the mean. The 4 ps left to the
specification's 30 ps are for the routing of the changed nets.

The ECO hold margin was raised from 5 to 9 ps at the same time, because
hold at the block's edge reads 4 to 6 ps worse in flat timing of a top than
in the block alone.

3 Run
=====

Flow run 21 is the ECO and final stages of the new scripts (commit 0123eed)
on flow run 20's routed database, which the same scripts rebuild unchanged
up to detailed routing, followed by a full ``signoff run`` and the project's
checks. The ECO stage wrote:

::

   [INFO FLW-0964] eco: port registers from -27.8 to +34.5 ps of the mean before resizing
   [INFO FLW-0965] eco: clkbuf_2_0_0_clk_regs from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, port registers from -27.6 to +25.1 ps
   [INFO FLW-0963] eco: port register u_sequencer/line\[191\]$_DFF_P_ at 27.6 ps moved from clknet_leaf_52_clk_regs to clknet_port_0_26004 (registers at 2.5 ps)
   [INFO FLW-0961] eco: 1 port registers moved, now from -24.8 to +25.1 ps of the mean
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   [INFO FLW-0953] eco: 119 instances new, moved or resized, 119 nets to route again

Detailed routing of the changed nets took 18.6 minutes (26 GB) and ended
with no violation, and the ECO and final stages together 31 minutes on 8
threads. Sign-off then gave ``SIGNOFF PASS pec_engine: 30 passed``, with the
new outline goal and the planted fault among them:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 95 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goal items read ``die_area_um2/min: 40423 (at least 40422)`` and
``die_area_um2/max: 40423 (at most 40423)`` (40,422.76 um2).

4 Before and after
==================

The port-register offsets from the project's check are given by corner in
the following table. Sign-off's port-skew items of run 21 give the same
figures (26.05, 23.82 and 25.04 ps).

======  ========================  ========================  ======
Corner  Run 20 (early / late)     Run 21 (early / late)     Limit
======  ========================  ========================  ======
SS      -26.9 / +35.6 ps          -23.7 / +26.1 ps          30 ps
TT      -17.1 / +30.0 ps          -14.0 / +23.8 ps          30 ps
FF      -10.7 / +27.6 ps          -8.8 / +25.0 ps           30 ps
======  ========================  ========================  ======

The other sign-off figures moved as given in the following table.

=====================  ==========================  ==========================
Figure                 Run 20                      Run 21
=====================  ==========================  ==========================
Setup, SS / TT / FF    +9.2 / +104.2 / +147.1 ps   +8.3 / +101.1 / +144.1 ps
Hold, SS / TT / FF     +6.1 / +5.7 / +4.2 ps       +13.6 / +9.4 / +4.1 ps
Port skew, SS          35.6 ps                     26.1 ps
Cell area              9,962 um2                   9,967 um2
IR drop                1.70%                       1.70%
Power, workload at TT  69.9 mW                     69.9 mW
=====================  ==========================  ==========================

5 Open
======

The hold margin of 9 ps was not reached everywhere. The repair stopped on
``u_apb_regs/hold_count[2]`` at +4.5 ps (RSZ-0064), and sign-off's worst
hold at FF is +4.1 ps, on ``cov_data[13]`` to ``u_ingest/port_data[13]``.
The flow counts the input delays from the register nearest the mean at both
corners at once, and sign-off from the one nearest the mean at FF alone,
which reads about 5 ps earlier there, so the input hold paths read shorter
at sign-off than in the repair. This cause is reasoned from the reports and
the views check's reference offsets, and was not tried in a run of its own. The views check times the same ports at the
top with 20.9 ps of hold at FF or more (Integration Check of the Views).

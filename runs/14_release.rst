.. =============================================================================
.. 14_release.rst : release 1.0, make signoff from a clean checkout, run 22
.. =============================================================================

==========================================
Release 1.0 from a Clean Checkout (Run 22)
==========================================

1 Run
=====

Flow run 22 is one ``make signoff`` in a clean clone of commit 7cbf8eb, with
an empty build folder, on 8 threads. It built ``pec_engine`` from the RTL to
GDS, ran ``signoff run signoff/pec_engine.toml -j 8`` and every project
check of ``scripts/signoff_all.sh``, the views and their integration check
included, in 109 minutes. The stages took the following times.

==============  ========  ===================================================
Stage           Time      Result
==============  ========  ===================================================
synthesis       2.2 min   63,650 cells
floorplan       1.8 min   macros, blockages, scan swap, taps, grid
placement       7.1 min   chains stitched, port buffers at their pins
clock tree      4.8 min   port registers balanced on the estimate
global route    8.1 min   no overflow
detailed route  31 min    0 markers, 26 GB
ECO             21 min    one size up above the late port registers, one
                          register moved, 111 hold buffers, 0 markers
final           5.2 min   ``6_final.odb``, GDS, picture
sign-off        14 min    ``signoff run``, every group
own checks      14 min    11 steps, views and views check included
==============  ========  ===================================================

The databases of synthesis, floorplan, placement, clock tree and detailed
route have the same SHA-256 as those of flow run 20, and ``6_final.odb`` the
same as that of flow run 21 (Port Registers on the Routed Slow Corner), so
the flow repeats at 8 threads and run 21's figures are run 22's.

.. image:: route_layout.png

The layout picture and the congestion map in ``runs/`` are now run 22's.

2 ECO
=====

::

   [INFO FLW-0964] eco: port registers from -27.8 to +34.5 ps of the mean before resizing
   [INFO FLW-0965] eco: clkbuf_2_0_0_clk_regs from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, port registers from -27.6 to +25.1 ps
   [INFO FLW-0961] eco: 1 port registers moved, now from -24.8 to +25.1 ps of the mean
   [INFO RSZ-0032] Inserted 111 hold buffers.
   [INFO FLW-0953] eco: 119 instances new, moved or resized, 119 nets to route again

3 Sign-off
==========

The sign-off run of ``make signoff`` ended:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goal on the outline read ``die_area_um2/min: 40423 (at least 40422)``
and ``die_area_um2/max: 40423 (at most 40423)``. A run of the group alone,
``signoff run signoff/pec_engine.toml --only goals --out
build/signoff-goals``, measured no figure and failed (``error die_area_um2:
this run measured no figure die_area_um2``), since the goals judge figures
that other checks measure. With the checks that measure them,
``--only placement,bench,goals`` on its own ``--out`` gave:

::

   PASS  placement    4 of 4 items passed, 22 s
   PASS  bench        14 of 14 items passed, 38 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_tile_cycles=1895 die_area_um2=40423 core_area_um2=39366 cell_area_um2=9967.3

The three planted faults were each caught: a 20-cycle status hold by the bench's ``core_reset`` run,
the first-record rebase removed by its ``apb_reset`` run, and an early port
register by ``make port-arrival`` (``PORT_ARRIVAL FAIL``).

The main figures are given in the following table.

=============================  ======================  ===================================
Check                          Limit                   Run 22
=============================  ======================  ===================================
Setup, func, SS / TT / FF      slack at least 0        +8.3 / +101.1 / +144.1 ps
Hold, func, SS / TT / FF       slack at least 0        +13.6 / +9.4 / +4.1 ps
Setup, shift, SS / TT / FF     slack at least 0        +564.3 / +670.4 / +727.4 ps
Hold, shift, FF                slack at least 0        +4.1 ps
Port registers of clk          44.4 ps                 26.1 ps SS, 23.8 TT, 25.0 FF
Clock-pin slew, TT             60 ps                   49.2 ps
Data slew, SS                  320 ps                  270.7 ps
IR drop                        3% per rail             1.70% VDD, 1.70% VSS
Power, workload at TT          none                    69.9 mW (47.3 mW macro estimates)
Router markers, DRC deck       none                    0, 0 (258 rules)
LVS, equivalence, gatesim      pass                    pass (20 of 20 gate-level runs)
Die area                       40,422 to 40,423 um2    40,422.76 um2
Cells, buffers and ties aside  100,000                 59,913
Utilization after routing      none                    50.6% (cells 9,967 um2)
Mutants                        85% and 70%             29 of 30, 19 of 20
Coverage                       90%                     100% of lines and branches
=============================  ======================  ===================================

The worst path of each check in the ``func`` mode, from sign-off's reports,
is given in the following table. The ``shift`` mode has the same hold paths.

======  =======  ===============================================================  ==========
Corner  Check    Path                                                             Slack
======  =======  ===============================================================  ==========
SS      setup    ``dose_ready`` to ``u_output/dose_data[67]``                     +8.3 ps
SS      hold     ``u_output/dose_data[5]`` to ``u_output/entry[3][63]/SI``        +13.6 ps
TT      setup    ``u_ingest/ready_q`` to ``cov_ready``                            +101.1 ps
TT      hold     ``u_output/dose_data[5]`` to ``u_output/entry[3][63]/SI``        +9.4 ps
FF      setup    ``u_ingest/ready_q`` to ``cov_ready``                            +144.1 ps
FF      hold     ``cov_data[13]`` to ``u_ingest/port_data[13]``                   +4.1 ps
======  =======  ===============================================================  ==========

4 Own checks
============

``scripts/signoff_all.sh`` ended with ``11 passed, 0 failed``:

::

   TERM_LOOP terms 4 writes 880 worst 16 cycles limit 20
   bench faults: 11 builds and 49 runs in 132 s
   BENCH_FAULTS PASS
   check_floorplan: all checks passed
   SCAN_SHIFT PASS
   FOUR_STATE PASS
   clk  ss: worst +26.1 ps at u_apb_regs/status_data[0]$_SDFFCE_PP0P_, 0 over 30 ps: PASS
   clk  tt: worst +23.8 ps at u_apb_regs/status_data[0]$_SDFFCE_PP0P_, 0 over 30 ps: PASS
   clk  ff: worst +25.0 ps at u_output/dose_data[100]$_DFFE_PP_, 0 over 30 ps: PASS
   PORT_ARRIVAL PASS
   VIEWS_CHECK PASS
   BAD_VIEWS pin: the check failed as it must, see build/views_check_bad_pin.log
   BAD_VIEWS port: the check failed as it must, see build/views_check_bad_port.log

5 Views
=======

``make views`` took 5.3 minutes and wrote the views listed in the
integration notes, Section 2. The constraints of both modes, read back in
sessions of their own, timed the block as the source constraints did
(``func``: setup +9.41 ps and hold +4.66 ps at both corners loaded;
``shift``: +564.33 and +8.51 ps). The clock insertion delays
(``pec_engine_clocks.csv``) were:

::

   corner,clock,mean_ps,earliest_ps,latest_ps,registers
   ss,clk,380.1,309.4,462.5,9807
   ss,pclk,48.9,43.0,55.0,86
   ff,clk,231.0,190.5,286.6,9807
   ff,pclk,31.2,27.4,35.0,86

These are 8.6 ps (clk) and 17.6 ps (pclk) below sign-off's mean arrivals at
SS, which count the BUFx2 input driver of the constraints that the views
leave to the ASIC.

The views check passed in 2.3 minutes, with the figures of the following
table. Its tolerances and method are in the record Integration Check of the
Views.

======  =====  ===========  =========  ===========  ==========  =====
Corner  Check  Interface    Top (ps)   Block (ps)   Views (ps)  Tol
======  =====  ===========  =========  ===========  ==========  =====
SS      setup  cov_in       69.18      14.39        10.32       12.31
SS      setup  cov_ready    16.35      27.43        -9.85       12.31
SS      setup  dose_out     71.61      71.96        -9.83       12.31
SS      setup  dose_ready   68.50      9.41         10.31       12.31
SS      hold   cov_in       76.13      15.44        10.80       12.80
SS      hold   scan_in      51.65      28.82        2.55        4.56
FF      setup  cov_ready    139.40     144.34       -4.65       7.09
FF      hold   cov_in       39.82      4.66         4.90        6.90
FF      hold   scan_in      20.87      8.91         1.24        3.24
======  =====  ===========  =========  ===========  ==========  =====

6 Release verdict
=================

``signoff run signoff/pec_engine.toml --release -j 6`` on the same database
applied the release bars and ended:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 110 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/pec_engine.toml --record -j 6`` on the same database
then wrote ``runs/signoff.csv`` anew (``N/A record: 14 figures were
written to runs/signoff.csv, not compared``) and ended in ``SIGNOFF PASS
pec_engine: 29 passed``.

Three rows stay in ``signoff/pending``, each a fault of the design that no
input of the bench can show, with its reason: a status hold removed
altogether, the skid buffer's empty term and the ingest clock gate's reset
term (Planted Faults in the Bench). They name no check of sign-off, so the
release bars pass with them listed.

7 Not checked
=============

The views check reads neither the GDS nor the ``shift`` constraints, and its
top has no clock tree and is routed globally only. The release run's flow
repeats run 21's database, so the ECO's hold margin of 9 ps was again not
reached at the coverage inputs (Port Registers on the Routed Slow Corner,
Section 5).

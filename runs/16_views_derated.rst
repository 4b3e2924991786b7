.. =============================================================================
.. 16_views_derated.rst : derated timing views of release 1.1.1, run 31
.. =============================================================================

=============================================
Release 1.1.1, Derated Timing Views (Run 31)
=============================================

1 Cause
=======

The Liberty views of releases 1.0 and 1.1 are the nominal output of
``write_timing_model``: one view for each corner, with no OCV derate and
only the latest clock-to-output delay of each output. The views check held
them to the block timed the same way, without derates or drivers, so it
passed views that read more slack at the ports than the block's sign-off
gives. Against sign-off's own timing of run 30's database, the views that
release 1.1 handed off read up to 70.8 ps more setup slack at SS
(``dose_ready``) and 57.1 ps more hold slack at SS (``dose_ready``); at FF,
hold at the coverage inputs read 41.0 ps at the ideal top where sign-off
gives 9.8 ps (Section 6). A top that derates only its own cells and wires
closes hold at these ports on slack that the block does not have.

Run 31 is ``make signoff-dosemax FLOW_THREADS=8`` on commit 74c3dbb. It
kept every stage by its input digests, ran ``signoff run
signoff/pec_engine_dosemax.toml`` again, which gave ``SIGNOFF PASS
pec_engine-dosemax: 30 passed`` (``record`` 16 of 16 against
``runs/signoff.csv``), and ended with the project's checks ``13 passed, 0
failed`` in 22.4 minutes: the release databases, the frozen table, the
planted bench faults, scan shift, four-state, port arrival, the views, the
released views, the views check and its three bad inputs.

Release 1.1.1 changes the timing views and their check only. The database
is run 30's, unchanged: ``eco/dosemax/release_1_1.sha256`` lists the
SHA-256 of its eleven ECO databases and netlist, and ``make dosemax-views``
checks them before it writes anything.

2 What the Tool Writes
======================

``write_timing_model`` moves the port delays, port loads, derates and
source latencies of the session aside while it builds the model. The record
Integration Check of the Views, Section 4.4, found a model written after a
timing update whose clock-to-output arcs were later by about each output
buffer's delay into a further 10 fF, and took it for the late derate. Before
any correction was written, a probe session (``make dosemax-views-probe``,
``eco/dosemax/model_probe.tcl``) read run 30's database with the ``func``
constraints of the corner without port delays, loads and drivers, updated
the timing with the derates loaded and then wrote the model. At SS and at
FF, every value of every arc (248 setup, 244 hold, 372 clock-to-output and
372 transition tables, 8 clock tree arcs) equalled the nominal model's
written before any update. With these constraints the derates never reach
the model, and the earlier shift more likely came from the 10 fF port loads
that that session held; that cause was not tried. The views script still
writes the model right after the constraints are read, and every
measurement follows it.

The nominal pass of the new script reproduces the model before any arc is
moved (Section 3). In run 31, at both corners:

* every setup constraint equals the period less the nominal slack less one
  uncertainty per clock, 27.000 ps for ``clk`` and 300.000 +- 0.001 ps for
  ``pclk``, and every hold constraint the negative slack less 8.000 ps;
* every clock-to-output table, read at the port's own load, equals the
  latest nominal arrival at the port within 0.05 ps;
* the minimum and maximum clock tree arcs equal the earliest and latest
  nominal arrival at the registers' clock pins within 0.05 ps.

The first trial of the script failed this self-check, as it must: it had
written the clock period in seconds scaled twice and the falling clock
arrivals from time 0, and ``views_libs.py`` stopped on both
(``setup constraints against clk imply uncertainties of 888879947550927.000
to 888879947550927.125 ps``, ``min clock tree path of clk, fall: model
342.236 ps, nominal pass 786.676 ps``).

3 Method
========

The views are written by ``eco/dosemax/views.sh`` from release 1.1's final
database, in sessions that each read one corner:

1. The standalone constraints of each mode and corner are written by
   ``flow/views_sdc.tcl`` (unchanged) in a session of their own. With one
   corner loaded, the budgets' reference registers are those that sign-off
   chooses at that corner: ``u_column_filter/g_lane[6].row[69]`` and
   ``u_apb_regs/status_record[1]`` at SS, ``u_term/d_wdata0[71]`` and
   ``u_apb_regs/dose_max[15]`` at FF, the registers that sign-off's sta.tsv
   names. Release 1.1's single file, written with both corners loaded,
   named others.
2. ``eco/dosemax/views.tcl`` reads the corner's ``func`` constraints without
   port delays, loads and drivers, writes the nominal model, and times every
   port twice. The nominal pass has no derates and ideal input edges, as the
   model. The derated pass has sign-off's derates and its
   ``BUFx2_ASAP7_75t_L`` driving cell on every data input, so that the
   input slew reaches the first cells as at sign-off, with the driver's own
   delay taken out of each slack, since the top counts its own driver.
   Inputs are timed with an input delay of 0 against each clock, outputs by
   the latest and earliest arrival that each clock launches.
3. ``eco/dosemax/views_libs.py`` moves every arc of the model by the
   difference of the two passes and writes a late and an early view.

The arcs of the two views are given in the following table, where D is the
model's nominal clock-to-output at the port's own load and T(C) its table.

=========================  =====================================  =====================================
Arc                        Late view                              Early view
=========================  =====================================  =====================================
setup, hold                constraint + nominal slack - derated   the same
                           slack
clock-to-output (table)    latest derated arrival                 earliest derated arrival
                           + 1.05 (T(C) - D)                      + 0.95 (T(C) - D)
transition (table)         nominal                                nominal
clock tree path, min/max   earliest/latest derated arrival        the same
=========================  =====================================  =====================================

Both views hold the same arcs, as OpenSTA's ``read_liberty -max`` and
``-min`` require, and differ only in the clock-to-output tables. The load
axis keeps the driver's own delay slope, derated. No tool option carries
the derates, and separate sessions do not help since the tool sets the
derates aside in every session, so the correction is this committed
script. The corrections of run 31 are given in the following table
(``views_libs`` lines, in ps).

=========  ==============  ===================  ===================
Corner     Arc             ``clk``              ``pclk``
=========  ==============  ===================  ===================
SS         setup           +4.38 to +37.53      +3.94 to +18.22
SS         hold            +18.87 to +27.99     +1.81 to +5.83
SS         latest          +23.93 to +38.06     +7.43 to +15.76
SS         earliest        -187.48 to -40.57    -139.87 to -16.74
FF         setup           +2.10 to +25.49      +1.85 to +9.68
FF         hold            +12.11 to +18.13     +1.66 to +3.36
FF         latest          +14.61 to +24.60     +4.09 to +8.59
FF         earliest        -137.51 to -22.90    -73.72 to -8.42
=========  ==============  ===================  ===================

Latest and earliest are counted from the nominal latest arrival, so the
earliest column holds the difference between the shortest and the longest
path to each output as well as the derate. Each corner has 248 setup and
244 hold constraints (four of them the resets' path delays, moved but not
held to the uncertainty rule), 372 clock-to-output tables and 8 clock tree
arcs.

4 The Views Check Against Sign-off
==================================

``make dosemax-views-check`` runs ``scripts/views_check/run.sh`` in its
derated mode. The block pass reads the netlist, SPEF and the corner's own
standalone constraints as they are, with sign-off's derates and drivers.
Every slack that sign-off's ``timing/func/CORNER/sta.tsv`` gives at an
endpoint that is a port, or on a path that starts at one, must be the block
pass's within 1 ps; run 31 gave:

::

   ss     block pass against sign-off's sta.tsv: 797 port slacks, worst difference 0.001 ps
   ff     block pass against sign-off's sta.tsv: 794 port slacks, worst difference 0.001 ps

The ideal top reads the late and the early view of the corner with
``read_liberty -max`` and ``-min``, drives every input with the same
``BUFx2_ASAP7_75t_L`` and derates its own cells and wires by 5%, the views
excepted. The shared APB inputs are left on the first copy only, so that
each driver sees one block as at sign-off. Each row's views error is the
ideal top's slack less the block pass's, and its tolerance keeps what the
views cannot carry:

* r, the distance between the reference register's clock arrival and the
  clocks file's mean. Sign-off counts a budget from the reference
  register's late arrival on max paths and its early arrival on min paths,
  while the top counts from the mean. It is read on the worst path of the
  clock pass, which is the block pass without the clock ports' drivers, as
  the views have an ideal clock edge. Its means equal the clocks file
  within rounding (SS 383.38 and 53.44 ps, FF 232.60 and 34.26 ps).
* c, the clock ports' drivers: the block pass's slack less the clock pass's.
  A driver on ``clk`` delays the reference and the capturing registers
  alike, but not under the same derate, and its slew reaches the tree.
* 2 ps for reading the output tables at 10 fF and for rounding.

The term h of the nominal check, the spread between the latest and earliest
arrival at an output, goes, since the early view carries the earliest. The
results of run 31 are given in the following table, in ps (views = ideal -
block).

======  =====  ==========  ========  ========  ========  =======  ======  =====  ====
Corner  Check  Interface   Top       Block     Ideal     Views    Tol     r      c
======  =====  ==========  ========  ========  ========  =======  ======  =====  ====
SS      setup  cov_in      30.12     7.66      41.04     33.38    35.12   31.06  2.06
SS      setup  cov_ready   0.76 [1]  33.08     2.54      -30.54   33.06   31.06  0.00
SS      setup  dose_out    17.60     57.39     26.84     -30.55   33.06   31.06  0.00
SS      setup  dose_ready  33.46     13.21     46.45     33.24    35.11   31.06  2.05
SS      setup  apb_in      940.66    4401.78   4410.67   8.89     10.84   5.19   3.65
SS      setup  apb_out     4380.57   4398.92   4394.38   -4.54    7.19    5.19   0.00
SS      setup  scan_in     129.40    108.92    142.17    33.25    35.12   31.06  2.06
SS      setup  scan_out    11.03     46.68     16.76     -29.92   33.06   31.06  0.00
SS      hold   cov_in      69.07     25.63     59.10     33.47    35.16   31.10  2.06
SS      hold   cov_ready   182.32    203.04    171.51    -31.53   33.10   31.10  0.00
SS      hold   dose_out    75.37     96.96     65.40     -31.56   33.10   31.10  0.00
SS      hold   dose_ready  115.69    70.26     104.10    33.84    35.16   31.10  2.06
SS      hold   apb_in      188.77    30.89     39.97     9.08     10.81   5.15   3.66
SS      hold   apb_out     101.29    96.91     91.39     -5.52    7.15    5.15   0.00
SS      hold   scan_in     53.92     32.84     43.97     11.13    35.16   31.10  2.06
SS      hold   scan_out    95.66     117.28    85.66     -31.62   33.10   31.10  0.00
FF      setup  cov_in      167.24    156.41    173.95    17.54    19.26   16.36  0.90
FF      setup  cov_ready   119.43    142.30    126.39    -15.91   18.36   16.36  0.00
FF      setup  dose_out    161.35    183.56    167.73    -15.83   18.36   16.36  0.00
FF      setup  dose_ready  157.33    146.70    164.09    17.39    19.26   16.36  0.90
FF      setup  apb_in      1237.62   4537.94   4542.67   4.73     6.69    3.20   1.49
FF      setup  apb_out     4534.94   4544.47   4541.86   -2.61    5.21    3.20   0.01
FF      setup  scan_in     249.04    237.87    255.26    17.39    19.26   16.36  0.90
FF      setup  scan_out    153.06    172.71    157.50    -15.21   18.36   16.36  0.00
FF      hold   cov_in      32.83     9.81      27.17     17.36    19.26   16.36  0.90
FF      hold   cov_ready   100.18    110.06    93.26     -16.80   18.36   16.36  0.00
FF      hold   dose_out    45.84     55.80     39.01     -16.79   18.36   16.36  0.00
FF      hold   dose_ready  65.86     42.32     59.83     17.51    19.26   16.36  0.90
FF      hold   apb_in      113.90    12.95     17.24     4.29     6.16    2.68   1.48
FF      hold   apb_out     49.24     45.96     42.86     -3.10    4.68    2.68   0.00
FF      hold   scan_in     22.57     10.69     16.92     6.23     19.26   16.36  0.90
FF      hold   scan_out    47.23     57.78     40.86     -16.92   18.36   16.36  0.00
======  =====  ==========  ========  ========  ========  =======  ======  =====  ====

[1] Against the ASIC's share of 566 ps from the top port (Section 5).

Every row is within its tolerance, and the run ended in ``VIEWS_CHECK
PASS``. Once r is taken off, the views read 0.6 to 2.7 ps more slack than
the block on the inputs and the outputs' setup, and up to 1.5 ps less on
the outputs' hold. The largest remainders are at ``apb_in``, where c is
largest (the ``pclk`` driver adds 18 ps to the mean arrival at SS).

Six rows at SS are more pessimistic than 30 ps: ``cov_ready``,
``dose_out`` and ``scan_out``, setup and hold (-29.9 to -31.6 ps). Their
cause is r alone: sign-off counts the output budgets from the reference
register's late arrival for setup and its early arrival for hold, 31.1 ps
from the mean at SS, which gives the outputs that much more slack than a
top that counts from the mean, and the inputs that much less. This is the
block's clock tree OCV at the reference register, which the views cannot
carry without a second latency for the top's port clocks. It costs the ASIC
margin on the outputs at SS, and the integration notes (Port Budgets) give
it.

5 The Eight-Copy Top
====================

The routed top derates its own cells and wires by 5% and reads the derated
views. With the specification's 578 ps at the top port, ``cov_ready`` missed
setup at SS by 11.24 ps on the first trial (``FAIL ss cov_ready setup: top
slack -11.24 ps``). At the block's pin it meets the budget with 2.54 ps to
spare (ideal top), and the check's route from the pin to the top port takes
13.8 ps, which the coverage budget must hold, since it counts from the pin.
The integration notes therefore give the ASIC 566 ps for ``cov_ready`` at SS
counted from a top port placed as in the check, that is 578 ps from the pin
less the route, and the routed top is timed against that budget: +0.76 ps.
Every other port keeps non-negative slack at SS setup and FF hold with the
specification's budgets. The worst top slacks are given in the following
table.

======  ========================  =============================
Corner  Setup, worst (ps)         Hold, worst (ps)
======  ========================  =============================
SS      +0.76 (``cov_ready``)     +53.92 (``scan_in``)
        +11.03 (``scan_out``)
FF      +119.43 (``cov_ready``)   +22.57 (``scan_in``)
======  ========================  =============================

6 Bad Inputs
============

``make dosemax-views-check-bad`` runs the check on a copy of the views with
one fault. Each must fail for its own reason, and in run 31 each did:

::

   BAD=pin       VIEWS_CHECK FAIL route: pin_access: DRT-0073
   BAD=port      VIEWS_CHECK FAIL link: 8 of 2792 block pins without a top port: u_stripe0/cov_valid ...
   BAD=released  FAIL ss cov_in setup: views differ by 67.03 ps, tolerance 35.12 ps
                 ... 19 rows in all
                 VIEWS_CHECK FAIL

The third puts release 1.1's two Liberty views back, each as the early and
the late view of its corner. ``make dosemax-views-released`` writes them
again by release 1.1's recipe (``flow/views.tcl``), and they are byte for
byte the files that run 30 handed off. The views error of each interface
(ideal top less block, in ps) is given in the following table for release
1.1's views and for release 1.1.1's, with the tolerance, which is the same
for both. Release 1.1's views fail 19 of the 32 rows.

==========  =====  =================  =================  =================  =================
Interface   Views  SS setup           SS hold            FF setup           FF hold
==========  =====  =================  =================  =================  =================
cov_in      1.1    67.03 (fail)       54.30 (fail)       36.17 (fail)       31.16 (fail)
cov_in      1.1.1  33.38              33.47              17.54              17.36
cov_ready   1.1    1.11               37.04 (fail)       2.67               14.47
cov_ready   1.1.1  -30.54             -31.53             -15.91             -16.80
dose_out    1.1    8.42               12.31              9.26               8.35
dose_out    1.1.1  -30.55             -31.56             -15.83             -16.79
dose_ready  1.1    70.77 (fail)       57.07 (fail)       42.88 (fail)       32.63 (fail)
dose_ready  1.1.1  33.24              33.84              17.39              17.51
apb_in      1.1    26.43 (fail)       10.88 (fail)       14.41 (fail)       6.32 (fail)
apb_in      1.1.1  8.89               9.08               4.73               4.29
apb_out     1.1    12.56 (fail)       12.42 (fail)       6.55 (fail)        5.96 (fail)
apb_out     1.1.1  -4.54              -5.52              -2.61              -3.10
scan_in     1.1    67.46 (fail)       13.74              37.81 (fail)       7.88
scan_in     1.1.1  33.25              11.13              17.39              6.23
scan_out    1.1    7.41               10.08              8.24               6.69
scan_out    1.1.1  -29.92             -31.62             -15.21             -16.92
Tolerance          33.06 to 35.12     7.15 to 35.16      5.21 to 19.26      4.68 to 19.26
==========  =====  =================  =================  =================  =================

The match with sign-off's timing was seen to fail too. Pointed at the
``shift`` mode's sta.tsv of run 30 in place of the ``func`` mode's, the
check ended:

::

   FAIL block pass 4689.122 ps from sign-off at ss (max u_ingest/port_data[41]$_DFF_P_/D from cov_data[41], sign-off 4720.12 ps), limit 1.0 ps
   FAIL block pass 4693.845 ps from sign-off at ff (max cov_ready from u_ingest/ready_q$_SDFF_PN0_/QN, sign-off 4836.14 ps), limit 1.0 ps
   VIEWS_CHECK FAIL

7 Release 1.1 Figures
=====================

The figures of release 1.1 lacked two of the specification's targets. Both
are taken from run 30's database, which run 31 did not change.

============  ======================  ====================================================  ===================================
Target        Limit                   Release 1.1                                           Source
============  ======================  ====================================================  ===================================
SLVT share    at most 32% of cells    12.3% (22,987 of 186,599 cells, fill and taps         ``scripts/check_floorplan.tcl`` on
                                      counted); 13.8% of the 72,210 logic cells             run 30's ``6_final.odb``
Shift mode    slack at least 0        setup +559.4 ps at SS, +667.0 at TT, +725.1 at FF;    sign-off's sta.tsv, run 30
                                      hold +11.6 ps at SS, +10.6 at TT, +7.2 at FF
============  ======================  ====================================================  ===================================

The floorplan check counts every standard cell, fill and taps included, as
it does for release 1.0. The logic-cell share was counted once with an
OpenROAD query that is not part of the project (12.85% on release 1.0's
final database).

8 Not Run and Open
==================

* Run 31 is ``make signoff-dosemax FLOW_THREADS=8`` on commit 74c3dbb in
  the checkout of run 30, with a copy of run 30's build folder: every stage
  was kept by its input digests, and the eleven ECO databases had run 30's
  SHA-256. A clean checkout with an empty build folder was not run on this
  commit, since it takes about 6 hours (run 30).
* The views check's tolerance terms were derived on run 30's database alone;
  no other database was tried.
* The commit that lands this record follows 74c3dbb and adds only the probe
  target (``make dosemax-views-probe``, run after run 31 on its model
  constraints) and a failure line in the check's summary for a missing
  clock-pass row. Neither changes a view or a figure of the check.
* The views are written from the ``func`` constraints. The ``shift``
  constraints are handed off for each corner too, but no view is
  characterized in ``shift``. Timed with the kit's Liberty files in a stock
  session, they leave the registers behind clock gates untimed in
  ``shift``, where the gates' SE is held at 1 (the ``shift`` file of SS reads
  hold +27.16 ps where sign-off gives +11.60 ps).
* The tolerance holds r, up to 31.1 ps at SS, because the top counts the
  budgets from the mean arrival and sign-off from the reference register's
  late or early arrival. An ASIC that wants sign-off's figures at the ports
  must time the block flat with the standalone constraints of the corner.
* The views check still builds no clock tree at the top, routes globally
  only and reads neither the GDS nor the ``shift`` constraints.

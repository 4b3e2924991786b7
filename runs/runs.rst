.. =============================================================================
.. runs.rst : flow runs of pec_engine and their figures
.. =============================================================================

=========
Flow Runs
=========

1 Runs
======

The flow takes ``pec_engine`` from RTL to GDS on ASAP7 with
OpenROAD-flow-scripts, 8 threads a run. The runs that decided a setting or an
RTL change are listed in the following table. Setup is at SS and hold at FF,
in the func mode with the sign-off derates and uncertainty. Before the tree
the clocks are ideal. From the tree on, the figures are the flow's own
session at both corners with the flow SDC, which times the shift paths too,
and estimated or global-route parasitics. Overflow is the global placer's
density overflow and, after the slash, the tiles over their routing
capacity. At global route it is the router's total overflow. The DRC count
is that of the detailed router's last iteration. Cell area excludes the
macros and fill and includes taps and end caps.

===  ==================  ==========  ============  ==========  ============  ==========  ==========  ==========================================
Run  Stage               Setup WNS   Setup TNS     Hold WNS    Overflow      DRC         Cell area   Record
===  ==================  ==========  ============  ==========  ============  ==========  ==========  ==========================================
1    synthesis, first    none [1]    none [1]      n/a         n/a           n/a         8,660 um2   First Synthesis
2    placement, failed   n/a         n/a           n/a         n/a           n/a         n/a         Legalization in the Macro Row
3    placement, first    -95.8 ps    -7,798.7 ps   -15.9 ps    0.099 / 230   not routed  9,781 um2   Placed Timing by Unit
4    synthesis, second   none [1]    none [1]      n/a         n/a           n/a         8,589 um2
5    placement, second   +28.9 ps    0             -15.8 ps    0.099 / 62    not routed  9,396 um2   Placed Timing by Unit
6    placement, final    +27.2 ps    0             -16.0 ps    0.099 / 66    not routed  9,369 um2   Flow Checks
7    clock tree, trial   -9.7 ps     n/a           -19.6 ps    n/a           not routed  10,104 um2  Clock Tree Trial
8    placement, current  +11.0 ps    0             -15.8 ps    0.099 / 212   not routed  9,386 um2   Placed Timing by Unit
9    clock tree, first   +6.1 ps     n/a           -37.2 ps    n/a           not routed  n/a         Late Port Registers
10   global route, stop  -56.2 ps    -81.1 ps      -139.2 ps   0             not routed  n/a         Late Port Registers
11   clock tree, split   -4.4 ps     -6.1 ps       -12.5 ps    n/a           not routed  10,118 um2  Late Port Registers
12   global route        -11.3 ps    -12.4 ps      -28.2 ps    0             not routed  10,208 um2  Routing and First Sign-off
13   routed, extracted   -14.9 ps    -20.4 ps      -35.7 ps    0             1           10,208 um2  Routing and First Sign-off
14   placement, outline  +9.6 ps     0             -15.8 ps    0.194 / 298   not routed  9,424 um2   Grid, Outline and Port Clocks
15   clock tree, ports   +0.3 ps     n/a           +1.0 ps     n/a           not routed  9,667 um2   Grid, Outline and Port Clocks
16   global route        -37.1 ps    -40.3 ps      -2.3 ps     0             not routed  10,155 um2  Grid, Outline and Port Clocks
17   routed, sign-off    -9.0 ps     -13.6 ps      -1.6 ps     0             1           10,155 um2  Grid, Outline and Port Clocks
18   ECO on run 17       +12.7 ps    0             +1.7 ps     n/a           stopped     n/a         ECO on the Path to GDS
19   routed, sign-off    -17.3 ps    -83.6 ps      +3.2 ps     0             0           9,964 um2   ECO on the Path to GDS
20   routed, sign-off    +9.2 ps     0             +4.2 ps     0             0           9,962 um2   Sign-off from a Clean Checkout
21   ECO on run 20       +8.3 ps     0             +4.1 ps     n/a           0           9,967 um2   Port Registers on the Routed Slow Corner
22   routed, release     +8.3 ps     0             +4.1 ps     0             0           9,967 um2   Release 1.0 from a Clean Checkout
23   routed, rebuilt     +8.3 ps     0             +4.1 ps     0             0           9,967 um2   Release 1.1, the DOSEMAX ECO
24   DOSEMAX ECO, trial  +20.3 ps    0             +7.8 ps     n/a           open nets   n/a         Release 1.1, the DOSEMAX ECO
25   DOSEMAX ECO, route  +20.3 ps    0             +7.8 ps     n/a           5, stopped  n/a         Release 1.1, the DOSEMAX ECO
26   DOSEMAX ECO, route  +20.3 ps    0             +7.8 ps     n/a           stopped     n/a         Release 1.1, the DOSEMAX ECO
27   DOSEMAX ECO, final  +7.2 ps     0             +0.003 ps   n/a           1           10,307 um2  Release 1.1, the DOSEMAX ECO
28   DOSEMAX ECO, final  +10.3 ps    0             +3.6 ps     n/a           0           10,296 um2  Release 1.1, the DOSEMAX ECO
29   DOSEMAX ECO, final  +7.7 ps     0             +7.2 ps     n/a           0           10,295 um2  Release 1.1, the DOSEMAX ECO
30   DOSEMAX ECO, clean  +7.7 ps     0             +7.2 ps     n/a           0           10,295 um2  Release 1.1, the DOSEMAX ECO
31   views, derated      +7.7 ps     0             +7.2 ps     n/a           0           10,295 um2  Release 1.1.1, Derated Timing Views
32   release 1.2, gate   -0.3 ps     -0.3 ps       -17.7 ps    0             0 [2]       10,861 um2  Release 1.2, a New Base with Spares
33   release 1.2, final  +8.4 ps     0             +1.0 ps     0             0           10,728 um2  Release 1.2, a New Base with Spares
34   release 1.2, stop   -122.5 ps   n/a           n/a         n/a           not routed  n/a         Release 1.2 with the Coverage-Port Mend
35   release 1.2, final  +12.7 ps    0             -3.9 ps     0             0           10,564 um2  Release 1.2 with the Coverage-Port Mend
36   release 1.2, final  +6.9 ps     0             +0.9 ps     0             0           10,536 um2  Release 1.2 with the Coverage-Port Mend
===  ==================  ==========  ============  ==========  ============  ==========  ==========  ==========================================

[1] The floorplan's repair with wire-load estimates found no setup
violation, which says little, so no synthesis slack is listed.

[2] Run 32's timing is that of its global route; its detailed route ended
with 0 violations, and its cell area is that of the final database. Its
sign-off stopped on the tie cells' names and was not finished. Run 33's
figures are those of its sign-off, which failed on the frozen pins. Run 34
was stopped at global placement, whose timing with ideal clocks is given.
Runs 35 and 36 give their sign-off's figures.

Run 23 rebuilt release 1.0 from a clean checkout of commit 0b79c76, with
databases equal to run 22's, so its figures are run 22's. Runs 24 and 25
are the DOSEMAX ECO of release 1.1 on that database; their figures are the
ECO's first repair round, on the release's extraction and with the ECO's
own nets unextracted. Run 24 left 2,229 new nets unrouted, and run 25 was
stopped in detailed routing at 5 markers. Runs 27 and 28 reached the ECO's
GDS, and their figures are sign-off's. Run 28 is ``make signoff-dosemax``
from a clean checkout of commit 05945aa on a new machine, release 1.0
included, whose seven databases again matched run 22's.

Run 21 is the ECO and final stages of commit 0123eed on run 20's routed
database, which that commit rebuilds unchanged up to detailed routing, and
its figures are sign-off's. Run 22 is ``make signoff`` from a clean checkout
of commit 7cbf8eb, the release. Its databases through detailed routing equal
run 20's and its final database equals run 21's, byte for byte.

Run 18's figures are the ECO stage's estimate after its repair; its
detailed routing stopped on DRT-1231. Run 19 is ``make signoff`` from a clean
checkout with the ECO stage on the path to GDS, and run 20 the same on
commit 51e092a in one command; their figures are sign-off's.

Runs 14 to 17 are on the 243 x 162 um outline with the M7 straps and the
port-register balancing (commit 1c10950). Run 16's setup is the gate's, which
counts the input ports from a reference register 33 ps after the routed mean
(record, Global route). Run 17's figures are sign-off's own, at SS and FF,
with extracted parasitics.

The RTL of runs 1 to 3 is that of the first synthesis. Runs 4 to 7 are on
the rebalanced datapath stages, and run 8 adds the ingest's ``cov_ready``
change for ENABLE 0 (63,635 cells, 9,893 flops at synthesis). Run 6 differs
from run 5 in the flow SDC, which leaves the setup of ``scan_en`` untimed.
Run 7 reports the flow's own session at both corners after its hold repair
and legalization. A second synthesis, floorplan and placement of run 8's
inputs in another folder gave the same netlist and the same databases
through detailed placement (equal hashes of every stage's database), so the
runs repeat at 8 threads.

``runs/signoff.csv`` is written by ``signoff run --record`` (on flow run 22)
and holds the figures that sign-off's check ``record`` compares with.

2 Commands and times
====================

The commands and their times on 8 threads are given in the following table.
Each stage reruns only when the content of its inputs changes.

==============================  ========  ====================================================
Command                         Time      Does
==============================  ========  ====================================================
``make synth``                  2.2 min   Yosys synthesis, ``1_synth.odb``
``make floorplan``              1.8 min   outline, macros, blockages, scan swap, taps, grid
``make place``                  7.1 min   stitching, pins, placement, timing report, picture
``make cts``                    4.8 min   tree, SRAM buffers, split nets, port balancing, repair
``make route``                  40 min    global route and repair (8 min), gate, detailed route
                                          (31 min, 26 GB)
``make eco``                    21 min    port registers, repair on the routed mean and one
                                          detailed route; a second, full route if the first stops
``make final``                  5.2 min   fill, ``6_final.odb``, report, GDS, picture
``make signoff``                28 min    after the stages through ``final``: the full sign-off
                                          (14 min) and ``scripts/signoff_all.sh`` (14 min)
``make views``                  5.3 min   the hand-off views of the final database
``make views-check``            2.3 min   eight copies at a top from the views alone
``make port-arrival``           1 min     port registers against the mean at SS, TT and FF
``make bench-faults``           2.2 min   planted faults and internal checks of the bench
``make check-floorplan``        1.5 min   floorplan and settings against the plan
``make flow-checks``            1.5 min   names, check_setup, macros, legality, supplies
``make flow-early``             3.5 min   ``flow-checks`` and the early sign-off
``make cell-count``             10 s      ``runs/cell_count.rst`` from the netlist
``make dosemax-views``          5.9 min   release 1.1.1's views: constraints of each mode and
                                          corner, early and late Liberty views
``make dosemax-views-check``    3.1 min   the views check against sign-off's timing
``make base2-final``            103 min   release 1.2 from the patched sources to GDS, spares
                                          included (run 35); 131 min when the ECO's route
                                          stops on DRT-1231 and routes every net (run 36)
``make base2-spares``           18 s      the spare check, list and picture
``make signoff-base2``          27 min    after ``base2-spares``: sign-off beside the project's
                                          checks, the views and the views check (run 33)
``make base2-spare-trials``     1.5 min   wire, splice and held-flop trials of the spares
==============================  ========  ====================================================

The times are those of flow run 22, where it ran the command, and from a
clean checkout ``make signoff`` took 109 minutes. The two ``dosemax-views``
times are those of run 31 and of its trial on the same database.

Run 29 is ``make signoff-dosemax FLOW_THREADS=8`` on run 28's build of
release 1.0 (kept by input digests, not a clean checkout), with the ECO of
commit 6b53825: the new flops' own clock tree. Its sign-off gave SIGNOFF PASS
with 29 checks, and the project's checks passed 11 of 11.

Run 30 is ``make signoff-dosemax FLOW_THREADS=8`` in a clean checkout of
commit 905676b with an empty build folder: release 1.0 in 98 minutes with
the SHA-256 of flow run 22, then the same ECO, whose databases have the
SHA-256 of run 29's, and its sign-off, SIGNOFF PASS with 30 checks and the
project's checks 11 of 11, in 6 h 0 min in all. Release 1.1 is signed off on
it.

Run 31 is ``make signoff-dosemax FLOW_THREADS=8`` on commit 74c3dbb in run
30's checkout with a copy of its build folder, every stage kept by its
digests: release 1.1's database with the derated timing views of release
1.1.1. Sign-off gave SIGNOFF PASS with 30 checks again, and the project's
checks passed 13 of 13, the views check and its three bad inputs among
them, in 22.4 minutes. Its figures are run 30's.

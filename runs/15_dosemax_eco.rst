.. =============================================================================
.. 15_dosemax_eco.rst : the DOSEMAX ECO of release 1.1, runs 23 to 30
.. =============================================================================

============================================
Release 1.1, the DOSEMAX ECO (Runs 23 to 30)
============================================

1 Release 1.0 Rebuilt
=====================

Flow run 23 is ``make final FLOW_THREADS=8`` in a clean clone of commit
0b79c76 with an empty build folder. It built release 1.0 in 75 minutes, and
its seven databases have the SHA-256 of flow run 22's, as
``sha256sum --check eco/dosemax/release_1_0.sha256`` reported:

::

   build/flow/results/asap7/pec_engine/base/1_synth.odb: OK
   build/flow/results/asap7/pec_engine/base/2_floorplan.odb: OK
   build/flow/results/asap7/pec_engine/base/3_place.odb: OK
   build/flow/results/asap7/pec_engine/base/4_cts.odb: OK
   build/flow/results/asap7/pec_engine/base/5_route.odb: OK
   build/flow/results/asap7/pec_engine/eco/5_route.odb: OK
   build/flow/results/asap7/pec_engine/eco/6_final.odb: OK

The stages took the following times.

==============  ========
Stage           Time
==============  ========
synthesis       109 s
floorplan       94 s
placement       406 s
clock tree      283 s
global route    451 s
detailed route  1,733 s
ECO             1,161 s
final           254 s
==============  ========

The DOSEMAX runs that followed were made in the same checkout, updated to
later commits, so that every release stage was kept by its input digest
(``inputs unchanged``).

2 Patch and Classification (Run 24)
===================================

Run 24 tried the ECO's steps one at a time on a copy of run 22's database.
A first synthesis of the whole patched RTL gave a netlist in which 1,738
registers had a cone that differed in structure from the release netlist,
616 of them in ``u_term``, whose RTL the patch does not touch. Yosys numbers
its internal cells from one counter across the design, and the new unit
renumbered the modules after it, so ABC mapped ``pec_term`` to 13,682 cells
where the release has 13,723. The ECO therefore keeps the release netlist
of every module whose source file is unchanged (``eco/dosemax/splice.py``),
and compares the rest by function: 669 registers and outputs that differ in
structure alone were simulated on 65,536 random patterns and proved equal by
Yosys's SAT solver. Simulation alone passed four changed read-data bits
(``apb_prdata[2]``, ``[6]``, ``[8]``, ``[9]``), whose difference needs an
access at 0x18 with DOSEMAX bit set, about 1.5 patterns in 65,536; the proof
found them. The transplant then gave:

::

   [INFO ECO-0006] transplant: 669 registers and outputs differ in structure alone, proved equal, and keep the release cone
   [INFO ECO-0001] transplant: 10214 registers and macros, 310 added, 17 with a new cone, 0 removed
   [INFO ECO-0003] transplant: 1979 gates copied, 2289 nets made, 310 flops added
   [INFO ECO-0004] transplant: 55 dead gates of the old cones removed

The 17 registers are ``apb_prdata[15:0]`` and ``apb_pslverr``, as the plan
expects.

Three more faults of the first cut were found in run 24 and fixed.

- Joined to the nearest free leaf nets, the new ``clk`` flops lay 124 um
  from their leaf buffer at the median, since only 36 of the 80 ungated
  leaves were free of port registers (design review, E1). They now get 16
  leaf buffers of their own.
- With every release cell dont_touch, ``repair_design`` stopped on a scan
  enable net whose loads were all release flops (``RSZ-3006 Failed to insert
  buffer before loads``). The repair may now resize a release cell, and the
  frozen table lists those that move.
- The incremental router routes only nets that change in its own session.
  After the first round 2,229 of the ECO's nets had no wire and no guide,
  while the detailed router reported 0 markers. The repair now routes every
  net globally (16 s), and stops if an unrouted net is left without a guide.

Before any repair the worst new paths read +272.7 ps of setup
(``u_dose_max/s1_max[2]`` to ``s2_max[9]``) and -12.4 ps of hold
(``u_dose_max/s1_max[33]``), on placement estimates. The picture of the new
cells (``runs/dosemax_new_cells.png``, run 25, before repair) showed them along
the SRAMs' lower edge and beside the dose banks, at their read data pins.

3 ECO from the Clean Checkout (Run 25)
======================================

Run 25 is ``make dosemax-final FLOW_THREADS=8`` in run 23's checkout at
commit eb269aa. Its first repair round read:

::

   [INFO FLW-0987] fast reference: worst hold from the clk inputs 3.7 ps
   [INFO FLW-0982] repair before: setup worst 20.9 ps total 0.0 ps, hold worst -65.0 ps total -486.5 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 143 hold buffers.
   [INFO FLW-0982] repair after: setup worst 20.3 ps total 0.0 ps, hold worst 7.8 ps total 0.0 ps

The 3.7 ps is the hold of the coverage inputs counted from sign-off's
fast-corner reference register, against +4.1 ps in release 1.0's sign-off.
In run 24's second round the same measure read 8.9 ps, and the repair left
8.9 ps of hold over the design with 254 more hold buffers (``RSZ-0064``
again). That extraction lacked the 2,229 unrouted nets of the first round,
so these figures are not sign-off's.

Detailed routing of the first round went from 10,348 markers to 5 in 30
iterations and then stayed at 5 for 15 more, about 50 minutes in all. The
run was stopped there. All five markers lie at x = 196.3 um, y = 86.9 to
89.4 um, between the two dose banks, on M2 and M3, four of them against the
VDD and VSS straps:

::

   violation type: Short          srcs: net:eco_dm_n_916 net:eco_dm_n_1200  on Layer M2
   violation type: Metal Spacing  srcs: net:VSS net:eco_dm_n_1126           on Layer M3

Legalization had put 2,022 of the 2,305 new cells in rows that reach above
the SRAMs' lower edge, the rows of the channels and halos of the SRAM band. Legalization now has a blockage over that band, which it removes
before the database is written, so the new cells go into the rows below
the SRAMs (0 of 2,305 above the band on the trial, maximum displacement
71.5 um, wire length 3% up).

With the blockage (run 26, ``runs/dosemax_new_cells_band.png``) the new
cells lie in the rows along the SRAMs' lower edge. Before repair the new
paths read +257.6 ps of setup at worst (``u_dose_max/tile_max[9]``) and
-18.2 ps of hold, and the design's worst setup of -56.2 ps lies on release
paths, whose placement estimates the report uses.

4 Sign-off Groups Run So Far
============================

On run 23's checkout, ``signoff run signoff/pec_engine_dosemax.toml --only
lock,design,bench,coverage,mutants -j 4`` gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        14 of 14 items passed, 36 s
   PASS  coverage     5 of 5 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 149 s
   figures: bench_tile_cycles=1895

The two survivors of the mutants check are release 1.0's own (the skid
buffer's empty term and the ingest gate's reset term). The frozen check was
run once on run 24's repaired database, with a frozen table written by
``eco/dosemax/frozen.py`` from that run: ``PASS frozen 7 of 7``, with
``cells_added`` 2,451, ``cells_removed`` 55, ``cells_resized`` 2,
``cells_moved`` 2 and ``nets_rerouted`` 455. Without the table it failed
with ``placement: 57 changes`` and ``clock_tree: 326 changes``.

5 ECO to GDS (Runs 26 and 27)
=============================

Run 26, the ECO with the band blockage, was stopped by the end of a session
in its first detailed route. Run 27 is the same command,
``make dosemax-final FLOW_THREADS=8`` in run 23's checkout at commit 645f9a0,
and reached the final database and GDS. Its steps gave:

::

   [INFO FLW-0971] legalize: 2305 new cells placed, 69721 release cells held
   [INFO FLW-0987] fast reference: worst hold from the clk inputs 3.7 ps
   [INFO FLW-0982] repair after: setup worst 20.3 ps total 0.0 ps, hold worst 7.8 ps total 0.0 ps
   [INFO FLW-0987] fast reference: worst hold from the clk inputs 11.7 ps
   [INFO FLW-0982] repair before: setup worst -37.2 ps total -851.8 ps, hold worst -24.0 ps total -757.0 ps
   [INFO RSZ-0032] Inserted 248 hold buffers.
   [INFO FLW-0982] repair after: setup worst 5.5 ps total 0.0 ps, hold worst 9.1 ps total 0.0 ps
   [INFO FLW-0983] repair: 2708 cells new, moved or resized, 2923 routed nets cleared

The two detailed routes are the bulk of the stage, as the following table
shows.

=================  ======================  ==========  ===========
Route              Markers                 Time        Peak memory
=================  ======================  ==========  ===========
first round        11,416 to 1, 60 passes  111 min     26.7 GB
second round       10,162 to 1, 53 passes  64 min      26.7 GB
=================  ======================  ==========  ===========

Both ended on one marker that the router kept through some 40 passes:

::

   violation type: Metal Spacing
     srcs: inst:u_dose_bank0/u_ram net:u_term/_03023_
     bbox = (182.9160, 79.0430) - (182.9340, 79.0560) on Layer M3

``u_term/_03023_`` is a release net from a gate in the channel between the
dose banks to a flop below ``u_dose_bank0``. The ECO's cells took the
tracks that it had used, and its new route runs along the SRAM's lower edge.
Most of the router's time went into the same place: after the first pass,
879 of 1,146 markers lay in the 20 um square below the channel between the
dose banks, where legalization had packed the new cells to 76% of the
area (309 new cells in one 10 um square, against about 50% in the rows
below). The picture of the final new cells (``runs/dosemax_final_new_cells.png``,
now from run 28, which placed them the same way) shows their wires crowding
that channel.

6 Sign-off of Run 27
====================

``make dosemax-frozen`` wrote the frozen table from run 27's records and
database (55 removed, 2 moved, 310 flops and 16 leaf buffers added), and
``signoff run signoff/pec_engine_dosemax.toml -j 6`` then took 24 minutes
and ended:

::

   FAIL  electrical   7 of 13 items passed, 165 s
         fail slew/func/SS: 286 pins over; worst u_dose_max/s1_max[7]$_DFF_P_/SE 0.6402 ns (at most 0.32)
   PASS  frozen       7 of 7 items passed, 191 s
   FAIL  routing      5 of 6 items passed, 982 s
         fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_dose_bank0/u_ram and u_term/_03023_ at 182.961 79.049 um
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 129 s
   SIGNOFF FAIL pec_engine-dosemax (not signed off): 28 passed; failed: routing, electrical, record; not applicable: antenna, rebuilt, levels

Every other check passed, timing, equivalence, LVS, DRC, crossings,
gate-level simulation, power and IR drop among them. The check ``record``
failed because ``runs/signoff.csv`` holds no row for ``pec_engine-dosemax``
yet, and one is recorded only from a passing run. The frozen figures were
``cells_added`` 2,705 (goal at most 3,160), ``cells_removed`` 55,
``cells_resized`` 5, ``cells_moved`` 2 and ``nets_rerouted`` 4,812.

The release and the ECO compare as follows, both from sign-off (release
1.0 from flow run 22, release 1.1 from run 27; functional mode).

==============================  ===============  ===============
Figure                          Release 1.0      Run 27
==============================  ===============  ===============
setup, SS                       +8.3 ps          +7.2 ps
setup, TT                       +105.5 ps        +104.8 ps
setup, FF                       +147.5 ps        +147.2 ps
hold, SS                        +13.6 ps         +10.4 ps
hold, TT                        +9.4 ps          +8.9 ps
hold, FF                        +4.1 ps          +0.003 ps
hold at the coverage inputs,    +4.1 ps          +11.8 ps
FF
port register skew, clk, SS     26.1 ps          30.0 ps
port register skew, clk, TT     23.8 ps          19.5 ps
port register skew, clk, FF     25.0 ps          20.7 ps
power, workload, TT             69.93 mW         71.18 mW
IR drop, VDD and VSS            1.705%, 1.700%   1.705%, 1.699%
cell area                       9,967 um2        10,307 um2
wire length                     397,536 um       437,190 um
router markers                  0                1
==============================  ===============  ===============

The hold at the coverage inputs is the worst hold of a ``cov_*`` or
``dose_ready`` input path in sign-off's FF timing (``cov_data[15]`` in run
27, ``cov_data[13]`` in release 1.0). It now exceeds the 9 ps margin that
the repair aims at. The worst hold at FF, +0.003 ps, is a scan path into
``u_dose_max/running_max[4]`` that the repair could not see, as explained
below.

7 Unannotated ECO Nets
======================

The slew failures are all on scan enable pins of the new flops. Each new
flop took the scan enable net of its chain neighbour, and ``net5933`` (the
release buffer ``place5970``, BUFx6f) then drove 108 pins, 60 um apart.
An OpenROAD session on the final database with the ECO's own SPEF read the
same pin at 229.6 ps with no wire capacitance, and
``report_parasitic_annotation`` listed ``place5970/Y`` among 580
unannotated drivers. ``read_spef`` had dropped 1,001 lines with warnings
such as:

::

   [WARNING STA-1648] .../6_final.spef line 1443065, instance u_dose_max/s1_max\[48\]$_DFF_P_:SE not found.

OpenSTA finds a cell of a hierarchical database through its module
instances, and the transplant had made none for ``u_dose_max``. With the
module instance created in the same session, the net read 25.2 fF of wire
and 640.2 ps of slew, sign-off's figure. Every repair of the ECO had seen
the ``u_dose_max`` nets without wires, so it missed these slews, and it
timed the hold paths into the new flops short (+0.003 ps at FF in sign-off
against the 9 ps margin).

Two changes follow, neither yet run through a full ECO:

- The transplant now gives each new unit the module instance that it has
  in the patched netlist (``ECO-0008``).
- A last step, ``eco/dosemax/route_clean.tcl``, takes off each signal net
  that a marker of the last route names, and routes it globally and in
  detail again.

The last step was tried twice on run 27's routed database. Taking off
every net whose global route passed within 4 um of the marker (401 nets)
stopped the router in its third pass:

::

   [ERROR DRT-1231] Pin u_term/g_lane\[1\].dose_stage3\[0\]$_DFF_P_/SI does not have access point

Taking off only ``u_term/_03023_``, the net that the marker names (an
earlier form of the script, which selected the nets by a search over all of
them rather than by name lookup), the router went from 37 markers to 0 in six passes and 20.5 minutes
(``DRT-0198 Complete detail routing``).
With that database in place of run 27's final one,
``signoff run signoff/pec_engine_dosemax.toml -D variant=dosemax_clean
--only routing`` on its own ``--out`` gave ``PASS routing 6 of 6 items
passed``.

Round 7's repair was also run again on run 27's first-round database, with
the module instance made at the start of the session. It then read 368
scan enable pins over the limit (up to 628 ps) before repair_design, which
inserted 15 buffers in 8 nets, and the hold repair inserted 67 buffers
where run 27's had needed 248, because the new flops' paths now carry their
wires:

::

   [INFO FLW-0982] repair before: setup worst -37.2 ps total -851.8 ps, hold worst -23.2 ps total -140.8 ps
   [INFO RSZ-0038] Inserted 15 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   [INFO FLW-0982] repair after: setup worst 5.5 ps total 0.0 ps, hold worst 9.1 ps total 0.0 ps

A slow-corner session on the repaired database, with the first round's SPEF,
still read 39 scan enable pins at up to 334 ps. That SPEF predates the
repair's buffers, so it gives the split nets their old wires, and the figure
is not sign-off's. Whether any slew is left is known only after the next
ECO's route and sign-off.

8 Project Checks of Run 27
==========================

The project's checks that ``make signoff-dosemax`` runs after sign-off were
run one at a time on run 27's database, with the results in the following
table. The bench faults and the four-state run need only the patched
sources.

==============================  ======  ==========================================
Check                           Result  Figures
==============================  ======  ==========================================
``make dosemax-bench-faults``   PASS    16 builds and 55 runs in 218 s
``make dosemax-four-state``     PASS
``make dosemax-port-arrival``   PASS    clk at SS from -29.8 to +21.4 ps of the
                                        mean (limit 30 ps), at FF -12.3 to +20.8
``make dosemax-scan-shift``     PASS    32 chains, simulation 113 s
``make dosemax-views``          done    344 s on 6 threads
``make dosemax-views-check``    PASS    eight copies at a top: setup +18.5 ps
                                        at SS, hold +23.8 ps at FF
==============================  ======  ==========================================

The port registers of ``clk`` at SS now reach -29.8 ps of the mean
(``u_output/out_done``), 0.2 ps inside the limit, against -24.8 ps in
release 1.0. The 310 new flops and their 16 leaf buffers moved the mean
arrival to 394.3 ps. Sign-off's own port skew read 30.0 ps at SS (limit
44.4 ps).

The views target depends on ``dosemax-final``, and the stage digests cover
the thread count, so a first call with ``FLOW_THREADS=4`` started the
release stages again from synthesis in this checkout. It was stopped in the
floorplan stage, the seven release databases still had their SHA-256
(``sha256sum --check eco/dosemax/release_1_0.sha256``), and the views were
then written with ``make -o dosemax-final dosemax-views``. Only one thread
count must be used in a checkout, as ``make signoff-dosemax`` does.

9 Run 28 from a Clean Checkout
==============================

Run 28 is ``make signoff-dosemax FLOW_THREADS=8`` in a clean clone of commit
05945aa on a new machine, with an empty build folder. Release 1.0 was built
again in 88 minutes (a CI run shared the machine during placement), and the
ECO stage started from it with both changes of Section 7. The transplant
made the module instance, and every later session read the ECO's SPEF
without a warning for ``u_dose_max`` (``STA-1648`` and ``STA-1650`` appear
only in the first round, for the 55 removed gates, whose nets the release
SPEF still holds):

::

   [INFO ECO-0003] transplant: 1979 gates copied, 2289 nets made, 310 flops added
   [INFO ECO-0004] transplant: 55 dead gates of the old cones removed
   [INFO ECO-0008] transplant: module instances made: u_dose_max
   [INFO FLW-0971] legalize: 2305 new cells placed, 69721 release cells held
   [INFO FLW-0987] fast reference: worst hold from the clk inputs 3.7 ps
   [INFO FLW-0982] repair after: setup worst 20.3 ps total 0.0 ps, hold worst 7.8 ps total 0.0 ps
   [INFO FLW-0987] fast reference: worst hold from the clk inputs 11.8 ps
   [INFO FLW-0982] repair before: setup worst -37.2 ps total -861.5 ps, hold worst -23.2 ps total -140.8 ps
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   [INFO FLW-0982] repair after: setup worst 5.3 ps total 0.0 ps, hold worst 9.1 ps total 0.0 ps

The first round's repair gave run 27's figures. In the second round the
repair saw the new flops' wires: it found the scan enable nets over their
slew limit and split them, and the hold repair needed 67 buffers in place of
248, since the hold paths into the new flops now carried their wire delay.

The routes took the times in the following table, against 111 and 64
minutes in run 27.

=================  ==================  ==========  ===========
Route              Markers             Time        Peak memory
=================  ==================  ==========  ===========
first round        11,416 to 1         123 min     26.8 GB
second round       10,205 to 1         58 min      26.8 GB
marker route       1 net, 28 to 0      18 min      27.2 GB
=================  ==================  ==========  ===========

Both rounds again ended on the M3 spacing marker between
``u_term/_03023_`` and ``u_dose_bank0``'s lower edge, 0.1 to 0.4 um west of
run 27's. The last step took that net off and routed it again:

::

   [INFO FLW-0994] route clean: 1 markers, 1 nets taken off
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The final stage and GDS then took 5 minutes. Release 1.0 and the ECO
together, from an empty build folder to the ECO's GDS, took 5 hours and 17
minutes on 8 threads.

10 Sign-off of Run 28
=====================

When the ECO's GDS was written, ``make signoff-dosemax`` was stopped at the
start of ``scripts/signoff_dosemax.sh``, and the checkout was updated to
commit a9fcb6d, which changes only that script (``RECORD=1``, and the
sign-off run beside the other checks). No input of a flow stage changed.
``make -o dosemax-final dosemax-frozen`` then found the frozen table out of
date: the second round's slew repair had resized two more release buffers,
which legalization moved (``place5967`` and ``place5971``). The table was
written afresh and committed (30e14f3), and
``RECORD=1 JOBS=8 bash scripts/signoff_dosemax.sh`` ran the sign-off and the
project's checks. Both fixes of Section 7 held:

::

   PASS  electrical   13 of 13 items passed, 126 s
   PASS  frozen       7 of 7 items passed, 177 s
   PASS  routing      6 of 6 items passed, 521 s
   FAIL  clocks       14 of 16 items passed, 302 s
           fail slew/func/TT: 73.061 ps (at most 60), u_dose_max/s0_last$_DFF_P_/CLK; 4 of 10203 pins over
           fail slew/shift/TT: 73.061 ps (at most 60), u_dose_max/s0_last$_DFF_P_/CLK; 4 of 10203 pins over

The sign-off ended:

::

   ERROR faults       2 of 3 items passed, 76 s
           error port_register_early: the command fails without the fault: make: *** [eco/dosemax.mk:153: dosemax-port-arrival] Error 1
   SIGNOFF FAIL pec_engine-dosemax (not signed off): 27 passed; failed: clocks, faults; not applicable: lock, antenna, rebuilt, levels, record

The planted fault ``port_register_early`` needs ``make dosemax-port-arrival``
to pass on the design as built, and that check failed (Section 11), so
this item follows the port-arrival miss. ``lock`` is not applicable in a
clone outside the project's folder, and ``record`` is not judged in a run
with ``--record``; the ``runs/signoff.csv`` that this run wrote is not
committed, because the run failed. The release and the ECO compare as
follows (release 1.0 from flow run 22; functional mode).

==============================  ===============  ===============  ===============
Figure                          Release 1.0      Run 27           Run 28
==============================  ===============  ===============  ===============
setup, SS                       +8.3 ps          +7.2 ps          +10.3 ps
setup, TT                       +105.5 ps        +104.8 ps        +104.8 ps
setup, FF                       +147.5 ps        +147.2 ps        +147.7 ps
hold, SS                        +13.6 ps         +10.4 ps         +10.4 ps
hold, TT                        +9.4 ps          +8.9 ps          +9.3 ps
hold, FF                        +4.1 ps          +0.003 ps        +3.6 ps
port register skew, clk, SS     26.1 ps          30.0 ps          29.9 ps
port register skew, clk, TT     23.8 ps          19.5 ps          24.2 ps
port register skew, clk, FF     25.0 ps          20.7 ps          30.5 ps
data slew, worst                270.7 ps         640.2 ps         under 320 ps
clock-pin slew, TT              49.2 ps          under 60 ps      73.1 ps
power, workload, TT             69.93 mW         71.18 mW         71.15 mW
IR drop, VDD and VSS            1.705%, 1.700%   1.705%, 1.699%   1.705%, 1.699%
cell area                       9,967 um2        10,307 um2       10,296 um2
wire length                     397,536 um       437,190 um       436,380 um
router markers                  0                1                0
==============================  ===============  ===============  ===============

The worst hold of a ``cov_*`` or ``dose_ready`` input path in sign-off's FF
timing is +11.8 ps (``cov_data[15]``, from the endpoint slacks that
sign-off writes), above the repair's 9 ps margin, as in run 27. The worst
hold at FF, +3.6 ps, is the release scan path from
``u_output/dose_data[1]`` to ``u_output/read_index[0]``, and no longer a
path into the new flops. Sign-off's port skew of ``clk`` (30.5 ps at FF)
is within its own limit of 44.4 ps, but not within the specification's 30 ps
that ``make dosemax-port-arrival`` checks.

The clock-pin slew miss lies on one of the 16 leaf nets that the stitch
step gives the new ``clk`` flops. ``eco_dm_clknet_15`` is driven by
``eco_dm_clkbuf_15`` (BUFx12f) and reaches 18 flops over 40 um (x = 156 to
195 um, y = 64 to 77 um) with 103 um of wire, and the four flops at its far
end see 73.1 ps at TT. The stitch step splits the new flops into groups of
at most 20 by halving along their wider spread, with their places before
legalization, so nothing bounds a leaf's span or wire. Run 27's sign-off
passed the same check, so this net's wire or loads differ between the two
runs' second rounds. That has not been traced.

Its feed is shared with the port-register miss of Section 11. An odb
session on run 28's database traced the clock path of
``u_output/dose_data[100]`` in both databases. Every net and buffer is
release 1.0's but one: ``net5988``, the trunk net that ``wire6025``
(BUFx16f, SLVT) drives to six release leaf buffers, now also feeds the new
leaf buffers ``eco_dm_clkbuf_12`` to ``eco_dm_clkbuf_15``, with 10 loads
for 6 and 139.0 um of wire for 125.7 um. The stitch step feeds each new
leaf buffer from the input net of the nearest release leaf buffer, and the
nearest was ``clkbuf_leaf_62`` to ``clkbuf_leaf_68`` for four of them. The
added load makes ``net5988`` slower, which delays its six release leaves,
``clkbuf_leaf_63`` of the ``u_output/dose_data`` port registers among them,
and reaches ``eco_dm_clkbuf_15`` with a slower edge. The correction for the
next ECO run is to give each release trunk net at most one new leaf buffer
(or a new trunk buffer of its own) and to bound each new leaf's span; the
delays have not yet been measured with that change.

11 Project Checks of Run 28
===========================

The project's checks ran beside the sign-off, with the results in the
following table.

==============================  ======  ==========================================
Check                           Result  Figures
==============================  ======  ==========================================
``make dosemax-bench-faults``   PASS
``make dosemax-scan-shift``     PASS    32 chains
``make dosemax-four-state``     PASS
``make dosemax-port-arrival``   FAIL    clk at FF up to +30.5 ps of the mean
                                        (``u_output/dose_data[100]``, 17
                                        registers over 30 ps); at SS -29.9 to
                                        +23.5 ps, at TT -18.8 to +24.2 ps
``make dosemax-views``          done
``make dosemax-views-check``    PASS    eight copies at a top: setup +18.5 ps
                                        at SS, hold +23.9 ps at FF
==============================  ======  ==========================================

The port registers of ``clk`` at FF are now up to +30.5 ps after the mean of
the 10,085 registers (mean arrival 239.1 ps), against +20.8 ps in run 27 and
25.0 ps of spread in release 1.0. The late ones are all
``u_output/dose_data`` flops at the east edge, which the ECO does not
touch. Their clock path differs from release 1.0's only in the trunk net
``net5988``, which now also feeds four of the ECO's leaf buffers
(Section 10). At SS ``u_output/out_done`` stays at -29.9 ps, 0.1 ps inside the
limit.

12 Open after Run 28
====================

Release 1.1 is not signed off. The next ECO run must feed the new leaf
buffers without loading one release trunk net with four of them, and must
bound each new leaf's span (Section 10). Run 27's numbers for ``net5988``
were not kept, so why the same stitch passed both checks there is not
known.
``runs/signoff.csv`` holds no row for ``pec_engine-dosemax``, because no
run has yet passed everything else.

13 Run 28's Clock Arrivals Traced
=================================

Before run 29, STA sessions read release 1.0's and run 28's final
databases with their SPEF at SS and FF, and took every ``clk`` register's
arrival as ``make dosemax-port-arrival`` does (one-off scripts, not kept in
the project). The mean arrival moved from 388.7 to 394.6 ps at SS and from
235.3 to 239.1 ps at FF. The clock path of ``u_output/out_done``, the
earliest port register at SS, is release 1.0's to within 0.2 ps (through
``clkbuf_3_7_0_clk_regs`` and ``clkbuf_leaf_46_clk_regs``), so its move
from -23.7 to -29.9 ps is the mean's alone. The mean's move at SS came
from three parts:

==========================================  =========  =================
Part                                        Registers  Share of the mean
==========================================  =========  =================
new flops (mean arrival 415.1 ps)           278        +0.7 ps
release subtrees given new leaf buffers     309        +0.2 ps
registers under the clock gates             8,610      +5.0 ps
==========================================  =========  =================

The registers under the clock gates arrive 3 to 6 ps later at SS, and up to
16 ps for some of ``u_term``. Their tree nets keep release 1.0's loads and
wire length, but the ECO's extraction gives them more capacitance:
``clknet_2_3_0_term_clk`` 8.35 fF for 6.03, ``clknet_0_term_clk`` 8.89 fF
for 7.20, ``delaynet_12_clk`` 0.48 fF for 0.25. These trunks pass the rows
below the SRAMs, where the new cells and their wires now lie, so the added
capacitance is taken to be coupling to the new wires; it was not traced
net by net. It is not the stitch step's doing, and run 29 does not change
it.

At FF the ``u_output/dose_data`` registers arrive 9.3 ps later than in
release 1.0, all of it on ``net5988`` and its six release leaves
(Section 10); the mean moved by 3.8 ps, so they stand 5.5 ps further out.

14 Run 29: the New Flops' Own Clock Tree
========================================

The stitch step no longer clocks the new ``clk`` flops. ``clock.py`` runs
between two legalization passes: on the legal places of the first pass it
cuts the flops into leaves of at most 18 within 20 um (a set too large is
halved at its median, a set too wide is cut at its largest gap), puts the
leaves in x order on branches of at most eight, and hangs one root buffer
on ``clknet_2_0_0_clk_regs``, beside that net's one load
``clksplit_106037``. The second pass legalizes the 22 new buffers alone.
In release 1.0 the tap's end is reached at 280 ps at SS, so the new flops
arrive near the mean after three buffer stages, and its subtree's port
registers lie from -28.1 to +19.4 ps of the mean at SS and FF on the screen below, away
from the late limit that a slower tap could reach.

``make dosemax-clock-screen`` (new, a diagnostic that judges nothing)
estimates every net's parasitics from placement and prints the port
registers' arrivals against the mean for the placed ECO and for release
1.0's final database. On run 29's placed database:

======  ==================  ==================  ==================  ==========
Corner  Release 1.0         Run 28 placed       Run 29 placed       New flops
======  ==================  ==================  ==================  ==========
SS      -29.5 to +18.9 ps   -29.9 to +21.2 ps   -29.1 to +22.9 ps   -23.7 to
                                                                    -13.9 ps
TT      -19.3 to +22.6 ps                       -19.2 to +22.6 ps   -10.7 to
                                                                    -0.5 ps
FF      -13.6 to +29.4 ps   -14.2 to +31.6 ps   -13.8 to +29.2 ps   -3.2 to
                                                                    +7.2 ps
======  ==================  ==================  ==================  ==========

The run 28 column is the same screen on run 28's placed database, read
before run 29 with the earlier form of the script. The screen's slew is
60.3 ps at TT at worst, on the input of ``eco_dm_clkbranch_2``, which is not
a register's clock pin; the flops' clock pins are below it. The leaves hold
1 to 18 flops; two hold one flop each, the outliers at x = 59 and 196 um.

Run 29 is ``make signoff-dosemax FLOW_THREADS=8`` in the checkout of run
28, updated to commit 6b53825. It is not a clean checkout: every release 1.0
stage and the patched synthesis were kept by their input digests from run
28's build, which was made from an empty build folder (Section 9), and the
ECO stage ran again because its scripts changed. The clock step wrote:

::

   [INFO ECO-0001] clock: 278 new clk flops on 18 leaf buffers, 3 branch buffers and one root buffer on clknet_2_0_0_clk_regs

Before any repair, the worst new paths (``eco_new_paths.rpt``) hold by
+29.5 ps at SS (``u_dose_max/s2_max[21]``), where run 28's were at
-18.2 ps, and set up by +267.2 ps; the new cells lie in the rows below the
SRAMs as in run 28.

The first round's repair then read (``eco_5_2_repair.log``):

::

   [INFO FLW-0987] fast reference: worst hold from the clk inputs 3.4 ps
   [INFO FLW-0982] repair before: setup worst 19.8 ps total 0.0 ps, hold worst -78.2 ps total -900.1 ps
   [INFO RSZ-0032] Inserted 94 hold buffers.
   [INFO FLW-0982] repair after: setup worst 18.4 ps total 0.0 ps, hold worst 7.5 ps total 0.0 ps

The first route ended with 0 markers after 91 minutes. In the second round
the repair inserted 15 buffers in 8 nets for slew and 66 hold buffers, and
its route stopped on ``DRT-1231`` (no access point for the SI pin of
``u_term/dose_hold[0][105]``), so ``eco.sh`` routed every net again, as it
is written to do; that route ended with 0 markers, and the marker step found
none. The ECO's GDS was written before 13:28, when the sign-off script
started, 3 h 53 min after the run began at 09:35.

15 Sign-off of Run 29
=====================

When the GDS was written, ``make signoff-dosemax`` was stopped at the start
of ``scripts/signoff_dosemax.sh`` and the checkout updated to commit
a54eca9, which changes only documents and ``make dosemax-clock-screen``.
``make -o dosemax-final dosemax-frozen`` found the frozen table out of date
(the new tree's 22 buffers in place of run 28's 16 leaf buffers; the moved
release cells are the same four), the table was written afresh, and
``RECORD=1 JOBS=8 bash scripts/signoff_dosemax.sh`` ran:

::

   PASS  frozen       7 of 7 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 293 s
   PASS  electrical   13 of 13 items passed, 125 s
   PASS  routing      6 of 6 items passed, 523 s
   PASS  faults       3 of 3 items passed, 97 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pec_engine-dosemax: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

``lock`` is not applicable in a checkout outside the project's folder, and
``record`` is not judged in a run with ``--record``; its
``runs/signoff.csv`` is committed. The figures by corner (functional mode):

==============================  ===============  ===============
Figure                          Release 1.0      Run 29
==============================  ===============  ===============
Setup slack SS / TT / FF        +8.3 ps / n/a    +7.7 / +104.9 /
                                                 +142.3 ps
Hold slack SS / TT / FF         +4.1 ps at FF    +11.6 / +10.6 /
                                                 +7.2 ps
Port skew of clk (sign-off)                      29.2 ps
Clock-pin slew, TT (limit 60)                    49.3 ps
Power                                            71.17 mW
IR drop                                          1.705 %
Cell area                       9,967 um2        10,295 um2
Cells added / removed /                          2,489 / 55 / 11 / 4
resized / moved
Nets rerouted                                    32,771
==============================  ===============  ===============

The release 1.0 column gives only the figures that this record has for it
(flow run 22); the others are in ``runs/signoff.csv`` under ``pec_engine``.
``cells_added`` is 2,489 against the goal of twice the patch's estimate.
The nets rerouted include every net of the second round's full route.

16 Project Checks of Run 29
===========================

==============================  ======  ==========================================
Check                           Result  Figures
==============================  ======  ==========================================
``make dosemax-bench-faults``   PASS
``make dosemax-scan-shift``     PASS    32 chains
``make dosemax-four-state``     PASS
``make dosemax-port-arrival``   PASS    clk at SS -28.2 to +29.2 ps of the mean,
                                        at TT -17.2 to +26.6 ps, at FF -11.6 to
                                        +27.4 ps (limit 30 ps)
``make dosemax-views``          PASS
``make dosemax-views-check``    PASS    eight copies at a top: setup +20.75 ps
                                        at SS, hold +24.23 ps at FF
views check, two bad inputs     PASS    each failed as it must
==============================  ======  ==========================================

The script ended ``11 passed, 0 failed``. The port registers are inside
the limit with little room: ``u_output/out_done`` at -28.2 ps at SS and
``u_apb_regs/status_data[0]`` at +29.2 ps at SS. The mean's move at SS from
the coupling on the gated trunks (Section 13) is still there.

17 Run 30: Both Releases from a Clean Checkout
==============================================

Run 30 is ``make signoff-dosemax FLOW_THREADS=8`` in a fresh clone of commit
905676b with an empty build folder, started at 15:08. The one command built
release 1.0, ran the ECO and then ``scripts/signoff_dosemax.sh``, without
``RECORD``, so that sign-off's ``record`` check compared the figures with the
committed ``runs/signoff.csv`` (run 29's).

Release 1.0 was written at 16:46, 98 minutes after the start, with the
patched synthesis beside it. Its seven databases have the SHA-256 of flow
run 22 (``release-databases`` step). The patched netlist equals run 29's
apart from the checkout's path in Yosys's source attributes. Every ECO
database that run 29 left in its build folder has the same SHA-256 in run
30:

==================================  ==========================================
Database                            SHA-256 (first 12 digits), runs 29 and 30
==================================  ==========================================
``eco_transplant.odb``              1bc30d4b8ce9
``eco_stitched.odb``                835bfade64ef
``eco_placed_cells.odb``            3f4e06c5b256
``eco_clocked.odb``                 f33dbbd69b1a
``eco_placed.odb``                  0b155a56e475
``eco_routed_first.odb``            80f2a8cd51b3
``eco_repaired.odb``, second round  348fd94b6a0d
``5_route.odb``, ``6_final.odb``    7668a7cdc022
``6_final.v``                       055f6089a21b
``6_final.def``                     3b15629fa666
==================================  ==========================================

``eco_routed_first.spef`` and ``6_final.spef`` differ only in their
``*DATE`` lines, and ``6_final.gds`` only in the dates of its library and
structure headers: a script (not part of the project) that reads both GDS
files record by record found the same 10,622,053 records, equal apart from
those dates. The ECO is therefore repeatable with the thread count pinned:
run 30's second round stopped on the same pin without access point (Section
18) at 18:55, 27 minutes into the route, and routed every net again, and the
GDS was written at 20:49, 5 h 41 min after the start.

The sign-off script started at about 20:50 and ended at 21:08, 6 h 0 min
after the start. ``scripts/signoff_dosemax.sh`` gave (the tool's lines in the order
they ended, shortened):

::

   PASS  release-databases
   PASS  frozen-table
   PASS  frozen       7 of 7 items passed, 238 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  clocks       16 of 16 items passed, 413 s
   PASS  drc          3 of 3 items passed, 963 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 113 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_engine-dosemax: 30 passed; not applicable: lock, antenna, rebuilt, levels
   figures: bench_tile_cycles=1895 ... cell_area_um2=10295 ... power_mw=71.167 period_ns=0.88888 setup_slack_ns=0.007665 hold_slack_ns=0.007202 ...
   11 passed, 0 failed

Against run 29, ``record`` was judged: the 16 figures equal those of
``runs/signoff.csv`` (run 29's). ``lock`` is not applicable in a checkout
outside the project's folder. The project's checks passed 11 of 11 with
run 29's figures: port registers of ``clk`` at SS from -28.2 to +29.2 ps of
the mean, at TT -17.2 to +26.6 ps, at FF -11.6 to +27.4 ps; views check
setup +20.75 ps at SS and hold +24.23 ps at FF; both bad views failed as
they must. Sections 15 and 16 give the figures by corner, which are the same
for run 30. The coverage inputs hold by +9.8 ps at FF (Section 19).

18 The Pin Without Access Point in the Second Route
===================================================

Runs 29 and 30 stopped in the second route on the same pin, from the same
database. Run 29's second route (``eco_7_3_route.log``) started at 11:19 from
``eco_repaired.odb`` and stopped at 11:48 in the router's 2nd optimization
iteration, at 90% of its passes with 1,655 markers, on::

   [ERROR DRT-1231] Pin u_term/dose_hold\[0\]\[105\]$_DFFE_PP_/SI does not have access point

A script read ``eco_routed_first.odb`` (after the first route),
``eco_repaired.odb`` (the second round's input) and release 1.0's
``6_final.odb`` with OpenROAD's Python interface (the script is not part of
the project):

- In all three, the flop ``u_term/dose_hold[0][105]`` (SDFHx1, orientation MX) stands at
  the same place, (192.078, 74.790) um, and its ``SI`` net ``u_term/_00204_``
  (driver ``u_term/dose_hold[0][97]``, loads the flop's ``SI`` and two
  AOI21x1) is a release net with its wires in place. Neither repair round
  changed the net or the flop, so the router did not start from it.
- In both ECO databases, its left neighbour ``u_output/eco_dm_3719``
  (NAND2x1) is a new cell of the patch that abuts the flop's left edge, and
  twelve more of the patch's cells lie within 0.4 um of the flop in its row
  and the rows above and below. They were placed before the first route,
  which ended with 0 markers with the same neighbours.

The router therefore took the untouched net up in its search and repair
around the second round's markers and then found no access point for the
pin in the changed neighbourhood. How the router builds access points was
not read in its source. ``flow/eco_route.tcl``, which the ECO shares with
the release flow, answers a DRT-1231 with a route of every net, since on
flow run 17's database the router stopped a second time on a new pin after
the first pin's nets were cleared. In run 29 that route took 94 minutes,
against 29 minutes to the stop. Taking off only the named net's wires and
routing again was not tried on this database.

19 Hold of the Coverage Inputs at FF
====================================

The release review found the coverage inputs at +4.1 ps of hold at FF in
release 1.0's sign-off, under the 9 ps margin that the release's ECO stage
aims at. The ECO's repair reads the ``clk`` inputs against sign-off's fast
reference (``eco/dosemax/fast_reference.tcl``). The sign-off timing of runs
29 and 30
(``timing/func/FF/sta.tsv`` of ``signoff run
signoff/pec_engine_dosemax.toml``) gives for the 66 endpoints that start at
``cov_valid``, ``cov_last`` and ``cov_data[*]``:

==========  ===========================================  ==========
Corner      Worst endpoint                               Hold slack
==========  ===========================================  ==========
SS          ``u_ingest/port_valid`` from ``cov_valid``   +25.6 ps
TT          ``u_ingest/port_valid`` from ``cov_valid``   +21.4 ps
FF          ``u_ingest/port_data[56]`` from              +9.8 ps
            ``cov_data[56]``
==========  ===========================================  ==========

The shift mode gives the same figures. At FF the next worst are
``cov_data[15]`` (+11.1 ps) and ``cov_data[63]`` (+11.6 ps), so every
coverage input holds by the 9 ps margin. The other ``clk`` input,
``dose_ready``, holds by +42.3 ps at FF.

20 Open
=======

- The port registers of ``clk`` have 0.8 ps of room at SS (+29.2 ps of the
  mean, ``u_apb_regs/status_data[0]``), and the coupling of the new wires to
  the gated clock trunks (Section 13) was not reduced.
- The second round's route stops on a pin without access point (Section 18)
  and then routes every net, 94 minutes in runs 29 and 30. Taking off only
  the named net's wires was not tried; ``flow/eco_route.tcl`` stays as
  released, so such a change would go into the ECO's own scripts.
- Release 1.0 keeps its coverage-input hold of +4.1 ps at FF; release 1.1
  has +9.8 ps (Section 19).

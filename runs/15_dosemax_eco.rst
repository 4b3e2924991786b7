.. =============================================================================
.. 15_dosemax_eco.rst : the DOSEMAX ECO of release 1.1, runs 23 to 26
.. =============================================================================

============================================
Release 1.1, the DOSEMAX ECO (Runs 23 to 26)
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

5 Not Run
=========

No run has reached the ECO's final database, so its timing, layout, DRC,
LVS, power and IR drop, its equivalence and gate-level checks, the port
arrivals, the scan shift, the views and the views check are not yet
measured, and release 1.1 is not signed off. Run 26, the ECO with the band
blockage, was started from the clean checkout at commit c8d1194 as these
records were written. Its first repair round gave the same figures as run
25's, and its first detailed route had gone from 11,416 markers to 4,433 in
three iterations (run 25: 10,348 to 3,691) when the session ended; its
result is not recorded here.

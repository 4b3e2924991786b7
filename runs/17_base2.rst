.. =============================================================================
.. 17_base2.rst : release 1.2 with spare cells, runs 32 and 33
.. =============================================================================

================================================
Release 1.2, a New Base with Spares (Runs 32-33)
================================================

1 Design
========

Release 1.2 is release 1.1's function built by the full flow from the
patched RTL that ``make dosemax-sources`` writes, with the settings of
release 1.0 and 2,384 spare cells added after global placement
(specification, Section 12). ``base2/`` holds what is its own: the ORFS
configuration (``base2/config.mk``, which includes ``flow/config.mk``), the
post-global-placement hook that adds the spares, the spare check, the
views script, the spare trials and the start of the frozen check. The
stages of ``flow/flow.mk`` run again in ``build/base2`` through
``base2/base2.mk``. ``flow/flow.mk`` gained one empty variable
(``FLOW_PLACE_EXTRA``), so that the spare scripts count in the placement
stage's digest. ``signoff/pec_engine_base2.toml`` names the sign-off
``pec_engine-base2`` and includes ``signoff/pec_engine.limits.toml``.

Releases 1.0 and 1.1 still rebuild as before. ``scripts/stage_digests.sh``
hands every recipe line of ``make final dosemax-final`` to a stand-in
shell that computes each stage's digest as ``flow/stage.sh`` does and runs
nothing. In run 30's checkout at commit 28a0f75, all 15 stages of the two
releases matched their stamps, and ``sha256sum --check`` passed on
``eco/dosemax/release_1_0.sha256`` and ``release_1_1.sha256``. With one
comment line added to ``flow/pins.tcl`` the tool printed ``DIGEST DIFFERS
place`` and stopped.

2 Drop-in Start
===============

``base2/start_def.py`` writes ``base2/release_1_0_start.def`` from release
1.0's ``6_final.def``: the die, the 1,552 rows, the eight SRAMs as placed
and the 351 pins with their shapes, the M9 supply pins included. The
committed file equals a fresh copy written from run 30's build (``make
base2-start`` runs the same two commands; release 1.0's ``6_final.odb``
had run 22's SHA-256). ``[frozen]`` keeps ``ports``, ``pins``,
``pin_order``, ``outline`` and ``placement``, the last of which holds the
eight SRAMs, since they are the start's only cells. The power grid is not
among the kinds that ``[frozen]`` compares. It is built by the same
``flow/pdn.tcl``, and its M9 straps are the supply pins, which ``pins``
compares. Tried on release 1.1's final database before any release 1.2 run,
the check passed 5 of 5 items.

3 Spare Plan and Review
=======================

The plan as first written had 33 clusters on a lattice of 40.5 x 27 um.
The first start of run 32 reached placement with it (setup +24.3 ps at SS,
``check_floorplan`` passing with 32 chains of 123 to 336 flops). The
review (design review, Section 5) found three serious faults: the wire cost
was half the measured one, no spare flop could serve a gated unit, and the
final check was partial and never seen to fail. The run was stopped, and
run 32 was started again on commit 138ac97 with the lattice halved in y
(66 clusters, every row site within 27 um), three AO22 a cluster, centers
with 3 um of free rows around them, no two spare flops after the same
design flop, and the fuller check with its three planted faults.

Insertion in run 32 and run 33::

   [INFO FLW-0955] spares: 2120 cells and 264 ties in 66 clusters, 206 flops on chains,
                   pclk flops in r4c0,r3c0,r5c0,r2c0, reach 26.9 um

The spare trials (``make base2-spare-trials``, ``base2/spare_trials.sh``)
ran on copies of run 32's placed and final databases, on 2 threads:

==============  =============================================================  =======
Trial           Result                                                         Verdict
==============  =============================================================  =======
wire            a 27 um leg costs 9.2 (BUFx4) to 29.5 ps (NOR2x1) at SS,        pass
                far-end slew at most 85 ps (specification, Section 12.3)
splice          30 paths of 100 to 300 ps keep setup after an AO22x1 or a      pass
                BUFx4 splice, on the placed and on the final database
                (mean cost 48 ps, worst 70 ps on the final)
held flop       a bare held stage behind the term gate reads -28.3 ps of raw   fail
                hold at FF and brings the gate's enable check to -33.2 ps on
                the final database
==============  =============================================================  =======

The wire trial was first written against the plan's earlier figure of 25 ps
a leg and failed on five x1 gates (26.5 to 29.5 ps); the specification now
states the measured cost, 30 ps, and the trial holds the spares to it. The
held-flop trial stays failing. It times the stage without the hold delay and
enable buffer that the specification says such a stage takes, and the
trial was not extended to them. The splice and held trials stop with
FLW-0976 on a database without spares (release 1.1's) and on an unknown
spare name.

4 Run 32
========

Run 32 is ``make signoff-base2 FLOW_THREADS=8 RECORD=1`` in a clean clone
of commit 138ac97 with an empty build folder. The stage times were: synthesis
159 s, floorplan 120 s, placement 509 s, clock tree 408 s, global route
818 s, gate 37 s, detailed route 2,475 s, ECO 1,728 s, final 333 s. The
figures along the way, at the reports of each stage:

=====================  ===================  ===================  ======================
Stage                  Setup worst (SS)     Hold worst (FF)      Other
=====================  ===================  ===================  ======================
placement              +24.3 ps             -16.0, no repair     cells 9,793 um2
global route (gate)    -0.3 ps              -17.7 ps             overflow 0
ECO, before            +13.8 ps             -11.8 ps             port registers -16.7
                                                                 to +62.0 ps
ECO, after (estimate)  +4.3 ps              +3.1 ps              port registers -20.3
                                                                 to +31.5 ps
final                                                            cells 10,861 um2,
                                                                 52.6%
=====================  ===================  ===================  ======================

The hold misses at the gate were the ``cov_data`` inputs into
``u_ingest/port_data``, whose clock arrives 98 ps after the budget's
reference register at FF. The ECO repaired them.

Sign-off did not finish. Every check that reads the netlist stopped on the
same line::

   ERROR: Cannot add cell `\spare_r0c0_tie_0' because a signal with the same
   name was already created

Each tie cell and its net had one name, which OpenDB allows and a Verilog
netlist or a SPEF does not. gatesim, equiv, rtl, structure, crossings,
frozen, power and ir stopped with ERROR, parasitics failed on 264 nets, and
the project's scan shift could not compile the netlist. The checks that do
not read the netlist passed, slack 36 of 36 among them. The tie nets are
now ``spare_<cluster>_low_<n>``.

The project's checks gave: bench faults, floorplan, four-state and views
pass; term loop failed because ``scripts/signoff_base2.sh`` passed the
patched file list through ``RTL_DIR`` as well, which doubled the path (run
by hand on the same sources: ``TERM_LOOP PASS``, 16 cycles); port arrival
failed::

   clk  ss: worst +38.6 ps at u_output/dose_data[28]$_DFFE_PP_, 48 over 30 ps: FAIL
   clk  tt: worst +35.8 ps at u_output/dose_data[28]$_DFFE_PP_, 42 over 30 ps: FAIL
   clk  ff: worst +33.8 ps at u_output/dose_data[23]$_DFFE_PP_, 37 over 30 ps: FAIL

The ECO stage had estimated +31.5 ps after moving 81 port registers to
other leaves, and the routed leaves came out later with their new loads.
A second round of the same stage was tried on run 32's ECO database in a
scratch folder: it resized two tree buffers, moved 29 more port registers
(estimate -29.6 to +28.7 ps) and inserted 20 hold buffers, but reported
``0 nets to route again`` and kept the routed database, leaving those nets
unrouted. ``flow/eco.tcl`` counts a changed net only where it destroys a
wire, and new nets have none, but the moved registers' clock nets had
their wires in the input database (read back in a session of its own), so
why they were not counted was not found. The round was not added to the
flow, and ``flow/eco.tcl`` was not changed, since release 1.0's ECO stage
reads it.

5 Run 33
========

Run 33 is ``make signoff-base2 FLOW_THREADS=8 RECORD=1`` in a clean clone
of commit 37d7f84 with an empty build folder, the tie nets renamed. A first
start on commit ee37249, with the second ECO round, was stopped in
placement once that round had been seen to keep unrouted nets (Section 4).
The stages took 155, 144, 492, 379, 730, 39, 2,232, 1,634 and 352 s
(synthesis to final), 104 minutes to the spare check, and every figure up
to the ECO equalled run 32's. Sign-off and the project's checks beside it
took 27 minutes more, and the run ended ``11 passed, 3 failed`` in 7,831 s
(sign-off, port arrival and the views check failed). The final database holds 10,861 um2 of cells (52.6%
with the macros), and the spare check passed::

   SPARES PASS 2384 spares in 66 clusters, 1914 gates and 206 flops, reach 27.1 um

The project's checks gave:

=================  =======  ===================================================================
Check              Verdict  Figure
=================  =======  ===================================================================
term loop          pass     16 cycles, limit 20
bench faults       pass     the patched bench's planted faults and internal checks
floorplan          pass     SLVT 9,665 of 71,077 placed cells (13.6%), 32 chains of 123 to 342
                            flops, 10,399 scan flops, every signal pin on its edge
scan shift         pass     10,399 scan flops on 32 chains, every chain flushed
four-state         pass     the patched RTL from reset
port arrival       fail     ``clk`` +38.6 ps at SS, +35.8 at TT, +33.8 at FF (limit 30 ps);
                            ``pclk`` within 2.2 ps
views              pass     the views of Section 12.1 and ``pec_engine_spares.csv``
views check        fail     40 of 40 rows within the signed rule; eight-copy top ``cov_ready``
                            SS setup -7.91 ps
bad views          pass     pin, port, released and early each failed on its own line
                            (Section 6.3)
=================  =======  ===================================================================

Sign-off ended in ``SIGNOFF FAIL pec_engine-base2 (not signed off): 27
passed; failed: frozen, faults``. Its figures::

   figures: bench_tile_cycles=1895 synth_cells=65189 die_area_um2=40423 core_area_um2=39366
            cell_area_um2=10728 wire_length_um=4.3532e+05 power_mw=71.96 period_ns=0.88888
            setup_slack_ns=0.008432 hold_slack_ns=0.001039 timed_endpoints=43517

Slack passed in both modes at SS, TT and FF (setup +8.4, +95.0 and
+138.9 ps; hold +10.5, +9.8 and +1.0 ps), as did clocks (port skew 38.6 ps
at SS against sign-off's 44.4 ps, clock-pin slew 44.3 ps at TT), electrical,
IR drop (1.71% and 1.70%), power (71.96 mW), DRC, LVS, equivalence, RTL
match, 20 of 20 gate-level runs, 100% line and branch coverage, mutants
(29 of 30, 19 of 20) and goals. ``frozen`` failed on ``pins`` and
``pin_order``::

   fail pins: 242 changes: apb_paddr[0] (was M4 0.0 73.152 0.084 73.176, is M4 0.0 60.48 0.084 60.504), ...
   fail pin_order: 240 changes: apb_paddr[0] (was left edge after apb_prdata[6], is left edge after apb_paddr[10]), ...

and ``faults`` ran 3 of 6: ``spare_flop_gated`` and the two bench faults
were caught, ``spare_input_untied`` and ``spare_deleted`` stopped in their
builds (ODB-0372, the tie net is dont_touch), and ``port_register_early``
could not be judged, since the check fails without the fault.

The pins moved. ``flow/pins.tcl`` gives each interface its edge and lets
the pin placer order the pins along it by the netlist's placement, so the
patched netlist and the spares led it to other places. 242 pins changed
place and 240 changed order; the die, the rows, the SRAMs and every port
name were kept. A drop-in needs the pins placed from release 1.0's, which
the start DEF holds; that is the first fix for the next run.

The port registers are as in run 32, since the flow repeats exactly. A
further attempt ran on run 32's ECO database in a scratch folder
(``base2/ports.tcl``): the moves of ``flow/eco_ports.tcl`` with a goal of
22 ps and a reach of 40 um, and the script's own count of the changed
clock nets, which were routed again. It moved 81 port registers, but its
own estimate stayed at +38.7 ps, and once routed and extracted
(``scripts/port_arrival/run.sh`` on its database, 2,215 s in all) the
registers read worse::

   clk  ss: worst +40.9 ps at u_output/dose_data[17]$_DFFE_PP_, 72 over 30 ps: FAIL
   clk  tt: worst +40.0 ps at u_output/dose_data[17]$_DFFE_PP_, 65 over 30 ps: FAIL
   clk  ff: worst +39.3 ps at u_output/dose_data[17]$_DFFE_PP_, 53 over 30 ps: FAIL

Three attempts have now missed: the ECO stage's round (+38.6 ps at SS, the
best figure), a second round (unroutable as written) and the wider move
(+40.9 ps). Each moves registers between existing leaves, and every leaf
within reach of the ``u_output/dose_data`` registers at the east edge
arrives late, so a move only loads another late leaf. What limits the
figure is the branch that feeds those leaves, which the next attempt must
make faster or shorter.

6 Views and the Signed Check
============================

The rule of run 31 held each row to ``|ideal - block| <= r + c + 2`` ps,
although the sign of r is known: sign-off launches the inputs and captures
the outputs at the reference register, whose late arrival (setup) lies
above the mean and its early arrival (hold) below, so the views should read
+r on every input row and -r on every output row. The unsigned rule let an
output be up to 2r + c + 2 ps optimistic (about 64 ps at SS), and release
1.1's views passed at ``dose_out`` SS setup 39.5 ps optimistic. The derated
mode of ``scripts/views_check`` now takes, for each row, the expected
offset (the reference register's signed offset from the mean on the clock
pass's worst path), the residual (ideal less block less expected, positive
where the views are optimistic) and the allowance c + 2 ps. An optimistic
residual beyond the allowance fails. A pessimistic one fails unless
``scripts/views_check/pessimistic.tsv`` names the row with a limit and its
cause, and the check then prints the row with that cause; the list is
empty. A row whose top and block worst paths lie on different clocks fails.
The nominal mode of releases 1.0 and 1.1 is unchanged: on release 1.1's
nominal views every report file before and after the change was byte for
byte the same (``make views-check`` itself was not run, since release 1.0's
views were not in the build).

6.1 Cause of the scan_in hold rows
----------------------------------

Run 31 read ``scan_in`` hold 20 ps pessimistic at SS and 10 ps at FF. The
group held chain 31, on ``pclk``, with chains 0 to 30 on ``clk``: at the
top its worst hold path was ``scan_in[31]`` (43.97 ps at SS), in the block
a ``clk`` chain (32.84 ps), and r came from ``clk`` (31.10 ps), so
43.97 - 32.84 - 31.10 = -19.97 ps. Each chain against its own clock reads
+3.97 ps (chain 31) and +2.33 ps (chains 0 to 30) at SS, and +1.62 and
+1.02 ps at FF. The derated mode now gives chain 31 rows of its own
(``scan_in_pclk``, ``scan_out_pclk``), 40 rows in all.

6.2 Release 1.1.1 under the signed rule
---------------------------------------

``make dosemax-views-check`` on run 30's database and release 1.1.1's views
(3 threads) ended in ``VIEWS_CHECK PASS`` with residuals from -0.71 to
+3.97 ps on all 40 rows, each within its allowance (2.00 to 5.66 ps). The
block pass matched sign-off's sta.tsv at 797 (SS) and 794 (FF) port
slacks within 0.001 ps. The bad inputs each failed on their own line:

::

   BAD=pin       VIEWS_CHECK FAIL route: pin_access: DRT-0073
   BAD=port      VIEWS_CHECK FAIL link: 8 of 2792 block pins without a top port: u_stripe0/cov_valid ...
   BAD=released  FAIL ss dose_out setup: views optimistic by 39.48 ps against the expected -31.06 ps,
                 allowance 2.00 ps (39 of 40 rows fail)
   BAD=early     FAIL ss cov_ready setup: views optimistic by 20.52 ps against the expected -31.06 ps,
                 allowance 2.00 ps (and FF by 20.45 ps; only these two rows fail)

``BAD=early`` moves ``cov_ready``'s clock-to-output 20 ps early in both late
views. The scripts of commit c986a23, run from a copy, passed these views
(-10.54 ps against a tolerance of 33.06 ps at SS). Run 31's record gave
release 1.1's ``cov_ready`` SS setup row as 13.11 ps where its log reads
1.11 ps; the record is corrected.

6.3 Release 1.2
---------------

``make base2-views`` wrote release 1.2's views from run 33's final database
by the method of release 1.1.1, with ``pec_engine_spares.csv``. The views
check's block pass matched sign-off's sta.tsv at 792 (SS) and 793 (FF) port
slacks within 0.001 ps, r was 30.42 and 29.85 ps at SS (setup, hold) and
16.63 and 16.80 ps at FF, and every one of the 40 rows was within its
allowance (residuals -2.64 to +10.89 ps against allowances of 2.00 to
12.56 ps; c, the clock ports' drivers, reached 10.56 ps on the SS input
rows, against 2.06 ps in release 1.1.1, and that was not looked into). The check failed on its eight-copy
top: ``cov_ready`` SS setup -7.91 ps against the budget of the integration
notes, where release 1.1.1 read +0.76 ps. The block's own ``cov_ready``
slack at SS is +19.03 ps, against +33.08 ps in release 1.1. The worst top
hold at FF was +26.51 ps. The bad inputs:

::

   BAD=pin       VIEWS_CHECK FAIL route: pin_access: DRT-0073
   BAD=port      VIEWS_CHECK FAIL link: 8 of 2792 block pins without a top port: u_stripe0/cov_valid ...
   BAD=released  FAIL ss dose_out setup: views optimistic by 31.91 ps against the expected -30.42 ps,
                 allowance 3.93 ps
   BAD=early     FAIL ss cov_ready setup: views optimistic by 22.74 ps against the expected -30.42 ps,
                 allowance 3.93 ps

``BAD=released`` is release 1.2's database written by release 1.1's recipe
(nominal views, ``make base2-views-released``), since release 1.1's own
views describe another layout and a clean checkout of release 1.2 does not
build them.

7 Open
======

* Sign-off of release 1.2 is not passed. Run 33 failed ``frozen`` on the
  pins (242 moved, 240 reordered), because the pin placer ordered them by
  the new netlist's placement. The pins must be placed from release 1.0's,
  which ``base2/release_1_0_start.def`` holds, and the whole flow run
  again.
* Port registers: ``clk`` up to +38.6 ps of the mean at SS, +35.8 ps at TT
  and +33.8 ps at FF against 30 ps, on ``u_output/dose_data``. Three
  attempts missed (Sections 4 and 5); the best is run 33's, and the late
  east branch limits it.
  The sign-off fault ``port_register_early`` cannot be judged while the
  clean database fails the check.
* The planted spare faults ``spare_input_untied`` and ``spare_deleted``
  stopped in their builds in run 33, since ``base2/spoil_spares.tcl`` did
  not clear dont_touch on the tie net (ODB-0372). Fixed after the run; on
  copies of run 33's final database all three spoiled copies failed the
  spare check with their own lines (``/A is not tied``, ``xor2x1_0 is
  gone``, ``is clocked from ICGx1_ASAP7_75t_R``). Sign-off has not run them
  since.
* Hold at FF is +1.0 ps in run 33's sign-off, against +4.1 ps in release
  1.0 and +7.2 ps in release 1.1, on the scan path from
  ``u_term/term_word[5]`` into ``u_output/dose_data[75]``, one of the late
  port registers. At SS the worst hold is +10.5 ps, from the spare flop
  ``spare_r11c4_clk_flop_1`` into the gated ``u_term/d_wdata0[124]``.
* The held-flop trial fails on the bare stage (Section 3).
* No run from a clean checkout has passed every check of release 1.2;
  ``runs/signoff.csv`` keeps release 1.1's figures.

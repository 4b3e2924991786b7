.. =============================================================================
.. 18_cov_ready.rst : release 1.2 with the coverage-port mend, runs 34 to 36
.. =============================================================================

====================================================
Release 1.2 with the Coverage-Port Mend (Runs 34-36)
====================================================

1 Fault
=======

The interface specification, Section 2.2, keeps ``cov_ready`` high while
word 511 of a started tile has not been transferred. In every release built
so far, ``pec_ingest`` cleared its ready flop at each edge at which the flop
was high with 511 words counted, whether or not word 511 was transferred
there::

   assign tile_full_soon = ready_q & ~discard_next & (port_count_next == LAST_WORD);

With word 510 transferred at edge c and no word at c + 1, the flop fell at
c + 1, rose at c + 2 (the term is 0 while ``ready_q`` is 0), fell at c + 3,
and so on, so ``cov_ready`` was low at every even distance from c. A source
that offered word 511 only at those edges never transferred it: a source at
half the clk rate in that phase, or one that raised ``cov_valid`` only after
seeing ``cov_ready`` high. The tile never ended and the block hung. Releases
1.0 and 1.1 have the fault (integration notes, Section 14.1), since the
DOSEMAX patch leaves ``pec_ingest`` as it was.

2 Mend
======

``eco/cov_ready/rtl.patch``, applied by ``make base2-sources`` over release
1.1's patched copy, clears the flop only at the edge that transfers word
511::

   assign ready_allowed = room & start_allowed & (tiles_held_next == 2'd0);
   assign last_word_due = cov_ready & ~discard_next & (port_count_next == LAST_WORD);
   ready_q <= ready_allowed & ~(cov_valid & last_word_due);

The other way, letting one word beyond word 511 wait in the skid buffer as
after an early ``cov_last``, would have changed what Sections 2.2 and 2.3
say is accepted, so it was not taken. The mend puts ``cov_valid`` on the
path into the ready flop, inside the 311 ps that the 578 ps input delay
leaves of the cycle.

The first form of the mend wrote the look-ahead as one expression. Run 34,
started on it, was stopped at global placement, where ``cov_valid`` to
``u_ingest/ready_q`` read -122.45 ps at SS with ideal clocks: synthesis had
put ``cov_valid`` at the head of an eight-gate chain with the word-count
compare (an AO21, AO21, AO22, AO21, buffer, NOR3, AO21, AO21, AND4). The two
terms without ``cov_valid`` are now kept nets (``(* keep *)``), and the
synthesized input of the flop is an inverter and one OA211 from the port
buffer. Run 35 then read +9.92 ps at global placement, the worst path of the
block.

3 Testbench
===========

``eco/cov_ready/tb.patch`` adds the run ``last_word`` to the patched bench
and a check to every run. The run sends one tile each from three sources
that the interface allows, with every dose word compared with the
reference:

==============================================  ==========================  =======================
Source                                          Word 511 first offered      Release 1.1 RTL
==============================================  ==========================  =======================
half rate, word 511 at odd distances from 510   3 edges after word 510      check fails, tile ends
half rate, word 511 at even distances           2 edges after word 510      hangs
offers only after seeing ``cov_ready`` high     3 edges after word 510      hangs
==============================================  ==========================  =======================

The check in every run requires ``cov_ready`` high from the edge after word
510's transfer until word 511's, except in a core reset or for a tile that
the reset drops. On release 1.1's RTL with this bench the run fails::

   ERROR 2023.020 ns [framing] cov_ready low 2 edges after word 510 of tile 0, before word 511
   ERROR 4424.209 ns [framing] cov_ready low 2 edges after word 510 of tile 1, before word 511
   ERROR 39073.973 ns [watchdog] tile 1 not finished after 40000 cycles (511 input words accepted, 0 output words)
   BENCH FAIL

The third source hangs as well when it is run first (a scratch copy of the
bench with its tile first, ``tile 0 not finished after 40000 cycles``), and
the existing run ``stalls +seed=1`` fails the new check, because its random
gaps already pause after word 510. With the mend, word 511 is taken at its
first offer in all three cases (3, 2 and 3 edges after word 510), and
``signoff run signoff/pec_engine_base2.toml --only design,bench`` passes all
11 runs in 3.0 s of CPU. Coverage stays at 702 of 702 lines and 313 of 313
branches and the mutants at 29 of 30 and 19 of 20; the mutant drawn on the
mend (``~(cov_valid & last_word_due)`` inverted) is caught by ``last_word``.
Two faults planted on the mend were caught: the look-ahead removed (all 11
runs fail) and ``cov_valid`` dropped from it, as in release 1.1
(``last_word`` and ``stalls +seed=1`` fail).

Not covered: a paced or following source's first word of the next tile, and
``cov_ready`` dips earlier in a tile than word 510, which the check does not
look at. An unknown ``cov_valid`` while word 511 is due now makes the ready
flop unknown in a four-state simulation.

4 Pins from Release 1.0
=======================

Run 33 failed ``[frozen]`` on 242 moved and 240 reordered pins, because
``flow/pins.tcl`` lets the pin placer order each edge by placement.
``base2/pins.tcl``, release 1.2's ``PRE_IO_PLACEMENT_TCL``, reads the pins
of ``base2/release_1_0_start.def`` and places each of the 349 signal pins
with ``place_pin`` on its layer, with its shape and at its place, fixed. The
pin placer that follows then has nothing to place::

   pins.tcl: 349 pins placed as in .../base2/release_1_0_start.def
   [INFO PPL-0002] Number of I/O             0

A DEF written from run 34's ``3_2_place_iop.odb`` had every signal pin's
layer, rectangle and place equal to the start's, and in run 35's sign-off
``frozen`` passed its pins and pin_order items.

5 Runs 35 and 36
================

Run 35 is ``make base2-spares FLOW_THREADS=8`` in a clean clone of commit
a72464f (the mend with its kept nets), continued from its ECO stage on
commit a885ec1, and then ``scripts/signoff_base2.sh`` with ``RECORD=1``.
Its ECO stage first stopped in the clock-pin slew repair: a leaf BUFx12f
drove ``u_ingest/upper[61]$_DFFE_PP_/CLK`` at 66.8 ps at SS, and the branch
that clones such a buffer looked the sink up in OpenDB by the name that
STA prints, without OpenDB's escapes of the brackets::

   Error: eco.tcl, 193 invalid command name "NULL"

``flow/eco.tcl`` now takes the pin from STA (``sta::sta_to_db_pin``). No run
of releases 1.0 and 1.1 entered that branch, since it could only have
stopped there.

Run 35 reached GDS and sign-off gave ``SIGNOFF FAIL``: 26 checks passed,
and three failed.

* ``frozen`` passed ports, pins, pin order, outline and placement, and
  failed only on the two pending rows of the pins, under which nothing
  failed any more.
* ``slack`` failed hold on ``cov_valid`` to ``u_ingest/port_valid``:
  -3.89 ps at FF and -0.32 ps at TT. The ECO stage's hold repair had
  stopped at -4.37 ps on that endpoint (RSZ-0064) after 155 buffers
  elsewhere. The mend gave ``cov_valid`` a second load, the ready flop's
  input, whose setup at SS had +46.7 ps.
* ``faults`` could not judge the spare faults, because the clean database
  already failed the spare check. The legalizations of the clock tree and
  global route stages had moved ``spare_r11c4_tiehix1_0`` from 199.9 to
  221.6 um and ``spare_r11c4_tie_2`` by 8.1 um, in the full rows beside the
  north SRAM row, against the check's 8 um.

The project's checks passed 13 of 14. Port arrival passed at every corner
for the first time in release 1.2, with the pins where release 1.0 has them:
``clk`` port registers from -29.2 to +25.0 ps of the mean at SS, up to
+24.7 ps at TT and +25.2 ps at FF. The views check passed, the eight-copy
top with +2.50 ps at ``cov_ready`` SS setup, and so did its four bad inputs.

Two fixes went into the flow for run 36, and neither touches what releases
1.0 and 1.1 run:

* ``base2/post_place.tcl`` (release 1.2's ``POST_DETAIL_PLACE_TCL``) sets
  the 2,178 dont_touch spare gates and ties FIRM after detailed placement,
  so later legalization works around them. The 206 spare flops stay free
  for the tree builder.
* ``flow/eco.tcl`` gives each endpoint that hold repair leaves below 0 ps a
  delay cell at its own pin, when ``PEC_ECO_HOLD_DELAY`` names one (release
  1.2: ``HB3xp67_ASAP7_75t_R``; release 1.0 names none). Tried on run 35's
  routed database in the flow's own timing, a BUFx2 at the pin made the
  endpoint -7.8 ps, because the sharper slew at D raised the hold time by
  5 ps, an HB2 +4.9 ps, and an HB3 +15.6 ps at FF with +23.4 ps of setup
  at SS.

6 Run 36
========

Run 36 is ``make base2-spares FLOW_THREADS=8`` in a clean clone of commit
89216b4 with a copy of run 35's build folder. The stage digests did not
match in the new checkout, so every stage ran again. Commit dc94359 (the
hold-delay step) was pulled in during detailed routing, before the ECO
stage started. It changed ``base2/config.mk`` and ``flow/eco.tcl``, which
no stage before the ECO reads but as part of its digest, so commit dc94359
rebuilds the same database. Sign-off and the project's checks then ran by
``scripts/signoff_base2.sh`` with ``RECORD=1``, and sign-off once more on
commit f8fea6e, after the pending rows that nothing failed under any more
were removed. The stage times were: synthesis 134 s, floorplan 122 s,
placement 558 s, clock tree 317 s, global route 522 s, gate 36 s, detailed
route 2,189 s, ECO 3,610 s, final 312 s. The ECO's route stopped on a pin
that the ECO had not touched::

   [ERROR DRT-1231] Pin u_row_filter/g_lane\[5\].centre\[7\]$_DFF_P_/SE does not have access point

and ``flow/eco.sh`` routed every net again from the repaired database, as
for release 1.1, which took most of the stage's hour. The ECO's own lines::

   [INFO FLW-0951] eco before: setup worst 12.2 ps total 0.0 ps, hold worst -6.1 ps total -20.6 ps
   [INFO FLW-0956] eco: clock pin u_ingest/upper[61]$_DFFE_PP_/CLK at 65.2 ps, clkbuf_leaf_19_ingest_clk cloned for 1 far loads
   [INFO FLW-0957] eco: u_ingest/port_valid$_DFF_P_/D at -1.5 ps of hold behind hold_delay_0
   [INFO FLW-0951] eco after, changed nets estimated: setup worst 8.1 ps total 0.0 ps, hold worst 1.0 ps total 0.0 ps

The runs compare as follows (sign-off's figures, setup at SS and hold at
FF; port registers by ``make base2-port-arrival``):

======================  ===========  ===========  ===========
Figure                  Run 33       Run 35       Run 36
======================  ===========  ===========  ===========
Setup, SS               +8.4 ps      +12.7 ps     +6.9 ps
Hold, FF                +1.0 ps      -3.9 ps      +0.9 ps
Pins moved (frozen)     242          0            0
Port registers, SS      +38.6 ps     -29.2 ps     -28.9 ps
Port registers, TT      +35.8 ps     +24.7 ps     +22.4 ps
Port registers, FF      +33.8 ps     +25.2 ps     +22.7 ps
Clock-pin slew, TT      44.3 ps      29.2 ps      45.2 ps
Spare check             pass         fail         pass
Cell area               10,728 um2   10,564 um2   10,536 um2
Power, TT               71.96 mW     71.73 mW     71.71 mW
======================  ===========  ===========  ===========

Sign-off on commit f8fea6e gave ``SIGNOFF PASS pec_engine-base2: 29
passed; not applicable: lock, antenna, rebuilt, levels, record``. ``frozen``
found 0 changes to ports, pins, pin order, outline and the SRAM places, all
six planted faults were caught, the two spare faults among them, and
gatesim passed 22 of 22 runs. The first sign-off, on commit dc94359, failed
only on the three pending rows of the pins, the pin order and the early
port register, under which nothing failed, and they were removed. lock is
not applicable in a checkout with no shared lock beside it. The project's
checks passed 13 of 13 besides sign-off: term loop, bench faults,
floorplan (SLVT 13.7%, 32 chains of 123 to 340 flops), scan shift,
four-state, port arrival, the views, the views check (40 of 40 rows,
residuals -0.73 to +4.15 ps, top slack +5.23 ps at SS setup and +20.61 ps
at FF hold) and its four bad inputs. ``make base2-spare-trials`` on the
final database passed the wire and splice trials and failed the held-flop
trial (-17.7 ps of setup at SS and -7.7 ps of raw hold at FF), which stays
pending. The hold at FF, +0.9 ps on ``cov_data[20]`` to
``u_ingest/port_data[20]``, is under the ECO's 9 ps margin. Releases 1.0
and 1.1 were not rebuilt after the changes to ``flow/eco.tcl``.

.. =============================================================================
.. 11_bench_faults.rst : planted faults in the bench and their results
.. =============================================================================

===========================
Planted Faults in the Bench
===========================

1 Runs
======

``signoff/pending`` listed four faults that the bench did not catch: the
64-cycle status hold after a core reset, the first-record rebase after an APB
reset, the empty term of the skid buffer's bypass and the reset term of the
ingest clock gate. ``make bench-faults`` (``tb/faults/run.sh``) builds the
bench with the Verilator options of sign-off's bench build on copies of the
RTL, each with one fault planted by a sed that must change exactly one line.
Three internal checks are bound into every build, and some builds use
``tb/faults/pec_sync_late.sv``, a ``pec_sync`` model that lets each change
take two or three cycles at random. The script fails unless every planted
fault gives its expected result and every bench run passes on the unmodified
RTL. The bench changes are in commit 7b46cc8 and the script in commit
bae865d.

The faults and their results in the last run are listed in the following
table.

==========================  ===================================================  ===============  ===========================================
Fault                       Change in the copy                                   Run              Result
==========================  ===================================================  ===============  ===========================================
status_hold_removed         ``status_load`` without ``hold_done``                core_reset       caught by the status-record check; passes
                                                                                                  with the checks off
status_hold_20              hold ends after 20 cycles                            core_reset       caught by the hold sweep
status_hold_28              hold ends after 28 cycles                            core_reset       passes with two-cycle synchronizers; caught
                                                                                                  with the late model at 50%
first_record_removed        ``rebase`` on the restart mark alone                 apb_reset        caught by the first-record sweep
skid_bypass_stuck           ``bypass = pop``                                     all ten          every run passes
ingest_gate_reset_removed   ``ingest_gate_enable = (phase == INGEST)``           all ten          every run passes
ingest_gate_reset_inverted  ``... | rst_n``                                      all ten          every run passes
skid_check                  RECEIVE pops only a filled buffer                    framing          caught by the skid check
row_buffer_check            INGEST ends one weight write early                   terms            caught by the row-buffer check
==========================  ===================================================  ===============  ===========================================

The last two copies break the conditions of the internal checks, so each
check is seen to fail. The unmodified RTL passes all ten bench runs with the
checks, and the core-reset run with the late model as well.

2 Cause and fix
===============

Status hold. The earlier fine sweep changed the reset length with every
1.3 ns phase step, so for any one length its phases were 3.9 ns apart, wider
than the window of about two clk cycles in which a short hold lets the
marked record go out unseen. The new sweep holds the reset at 4 and then 6
cycles and moves it in 0.43 ns steps across a whole status transfer. It
catches a hold of 20 cycles, which the earlier bench passed. With the late
model a hold of 28 cycles is caught too. In the last run the fine sweep met
it first, and in development the hold sweep alone caught it. The derivation
now in the specification's Resets section gives 20.5 cycles as the least
hold with two-cycle synchronizers and 32.75 with three.

A hold removed altogether behaves differently. The sender then loads the
marked record while the core is still in reset, and the capture of the cut
request takes the new record cleanly in a two-state simulation, so no sweep
at the ports shows it, with or without the late model. In development,
6,000 random resets with two-cycle synchronizers and 6,000 with the late
model found nothing, and the core-reset run passed with the late model too.
Only the status-record check shows it, which requires at every capture that
the record is unchanged since its request rose.

First record. An odd number of events before an APB reset cannot show the
rebase, because the APB reset leaves the reference unchanged, so the first
record after it matches the reference. The apb_reset run already started
with one short tile, one long tile and three tiles. The rebase matters only
for an event whose record is in flight when the reset acts. The new sweep
puts a SHORT_TILE event 25 to 55 ns ahead of the reset in six phases of the
status transfer and expects ERROR to read 0. The interface specification's
APB-reset section now states the rule that the sweep checks.

Skid buffer and ingest gate. Neither term can change an output (the
specification's Skid buffer and Clock gates sections give the reasons), and
every bench run passes with the bypass term stuck at 1 and with the gate's
reset term removed or inverted. The skid check and the row-buffer check
hold in every bench run, so the rows stay in ``signoff/pending`` with their
reasons. They are the two survivors of sign-off's mutants check, as in flow
run 20.

3 Tool lines
============

The lines of ``make bench-faults`` for the caught faults and for two of the
passing runs were:

::

   PASS  status_hold_removed test=core_reset: caught, [32783000] %Error: pec_bench_checks.sv:56: Assertion failed in pec_engine_tb.dut.u_apb_regs.u_status_record_check: CHECK status record changed at 3277
   PASS  status_hold_removed test=core_reset,internal_checks_off: BENCH PASS
   PASS  status_hold_20 test=core_reset,internal_checks_off: caught, ERROR 107853.317 ns [register] ERROR after a 4-cycle core reset at step 38 of the hold sweep: read 00000001 at 010, expected 00000000
   PASS  status_hold_28 test=core_reset,internal_checks_off,sync_late_percent=0: BENCH PASS
   PASS  status_hold_28 test=core_reset,internal_checks_off,sync_late_percent=50: caught, ERROR 79233.317 ns [register] ERROR after fine status sweep reset 43: read 00000001 at 010, expected 00000000
   PASS  first_record_removed test=apb_reset,internal_checks_off: caught, ERROR 41133.317 ns [register] after an APB reset 25 ns behind a SHORT_TILE event, phase 1: ERROR: read 00000001 at 010, expected 00000000
   PASS  skid_check test=framing: caught, [2283000] %Error: pec_bench_checks.sv:83: Assertion failed in pec_engine_tb.dut.u_ingest.u_skid_check: CHECK skid buffer popped with 1 entries in a cy
   PASS  row_buffer_check test=terms: caught, [1513000] %Error: pec_bench_checks.sv:109: Assertion failed in pec_engine_tb.dut.u_row_buffer_check: CHECK row buffer load outside the INGEST phase
   bench faults: 11 builds and 49 runs in 141 s
   BENCH_FAULTS PASS

Sign-off ran on the bench of commit 7b46cc8, which the later commits leave
unchanged. The runs of lock, design and bench, of gatesim, and of bench,
coverage and mutants gave these lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        14 of 14 items passed, 28 s

   PASS  gatesim      20 of 20 items passed, 186 s

   PASS  bench        14 of 14 items passed, 55 s
   PASS  coverage     5 of 5 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 186 s
         note: survivor 5 (all): rtl/pec_ingest.sv:150: 'skid_count == 2'd0' stuck at 1, in the logic of u_ingest.bypass
         note: survivor 91 (control): rtl/pec_sequencer.sv:459: '~rst_n' inverted, in the logic of u_sequencer.ingest_gate_enable
   SIGNOFF PARTIAL pec_engine (not signed off): 3 passed; not run: lock, design, gatesim, size, ...

Gatesim ran on the netlists of flow run 20 through a link to its flow
folder. Coverage stayed at 658 of 658 lines and 288 of 288 branches, and the
mutants at 29 of 30 and 19 of 20, as in flow run 20.

4 Times
=======

The commands were run on 4 threads, on a machine shared with other work, and
took the times of the following table.

================================================================  ==================
Command                                                           Time
================================================================  ==================
``make bench-faults`` (11 builds of 10 to 12 s, 49 runs)          141 s
``signoff run ... --only lock,design,bench -j 4``                 31 s
``signoff run ... --only gatesim -j 4``                           189 s
``signoff run ... --only bench,coverage,mutants -j 4``            189 s
================================================================  ==================

The bench additions lengthen two runs, as given in the following table. The
CPU times are the mean of three runs of each binary, before and after the
change, on the same machine.

==============  =================  =================  ==========  =========
Run             Simulated before   Simulated after    CPU before  CPU after
==============  =================  =================  ==========  =========
core_reset      88 us              256 us             0.34 s      1.03 s
apb_reset       34 us              80 us              0.15 s      0.37 s
All ten runs    357 us             571 us
==============  =================  =================  ==========  =========

The additions take about 0.9 s of CPU against the 40 s that design.json
allows for all runs. Sign-off's figure ``rtl_simulation_s`` read 2.44 s
before and 2.41 and 2.53 s after, so the load of the machine moves it more
than the change does. On the final netlist the core-reset run took 7.0 to
14.2 s from each start, against 2.8 to 3.2 s in the sign-off of flow run 20.

5 Before and after
==================

The rows of ``signoff/pending`` before and after the change are compared in
the following table.

==============================  ===================================  ==============================================
Row                             Before                               After
==============================  ===================================  ==============================================
bench_core_reset_status_hold    not exposed by 356 reset phases      kept: a removed hold is caught only by the
                                                                     internal check, a hold of 20 cycles by the
                                                                     bench
bench_apb_reset_first_record    not caught                           removed: caught by the apb_reset run
bench_skid_pop_with_port_word   term has no effect                   kept: checked in every bench run
bench_ingest_gate_reset         term changes no output               kept: checked in every bench run
==============================  ===================================  ==============================================

6 What failed and what was not checked
======================================

The first run of the script failed 2 of its 19 runs. The status-record check
never fired on the removed hold, because Verilator does not wake a plain
``always @(status_data)`` on a bound port, so the check compared against a
change time of 0. It now samples the record and the request on clk. The
first input for the skid check, a ready that ignores ENABLE, was stopped by
ten bench errors before any take met a port word, and a different copy is
used. The line count of a planted sed was seen to fail on a copy of the
script that expected two changed lines::

   BENCH_FAULTS FAIL fault status_hold_removed changed 1 lines of pec_apb_regs.sv, not 2

The sign-off bench cannot carry the internal checks or the late model. Its
design check counts every ``bind`` and ``dut.`` reference in the bench files
as reaching inside the design, and a module under ``[sim] models`` does not
replace one that the RTL defines. The checks and the model therefore run only
in ``make bench-faults``, on the RTL, and gatesim runs neither. The removed
hold is caught there and nowhere else.

The 28-cycle result rests on the draws of the late model with
``+verilator+seed+1``. A hold of 32 cycles, which the derivation says can
still fail with three-cycle synchronizers, was not caught at 50% in
development. The apb_reset run was not run with the late model, because
several of its checks time reset edges for two-cycle synchronizers. The
script uses ``scripts/icg_model.v`` for the clock gate, where sign-off
derives its model from the Liberty file. The core-reset run now takes 256 of
the 400 us that the bench's watchdog allows.

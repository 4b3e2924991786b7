.. =============================================================================
.. 09_eco_scan_ends.rst : ECO on the path to GDS, scan ends, port buffers
.. =============================================================================

==========================================
ECO on the Path to GDS and the Scan Ends
==========================================

Runs 18 and 19 took up the misses of run 17 (Grid, Outline and Port
Clocks). Run 18 is the ECO stage alone on run 17's routed database; run 19
is ``make signoff`` from a clean checkout, with the ECO stage on the path to
GDS.

1 Causes read from run 17
=========================

Each miss of run 17's sign-off was traced to its cause in the databases and
sign-off's own tables before anything was changed.

* Port registers (100.7 ps at SS). The nine registers over the window were
  all chain ends: the first or last flop of six chains on the ingest clock
  gate's tree (92.6 to 100.7 ps late) and of three chains in the sequencer
  (50 ps early). Sign-off times ``scan_in`` and ``scan_out`` in the
  ``func`` mode too, so their flops are port registers there; the 204
  functional port registers were all inside the window.
* Data slew (375 ps). The seven pins were on the ``scan_mode`` net, not on
  ``rst_n``: one BUFx2 at the west pin drove the bypass gates of the three
  ``clk`` reset synchronizers about 155 um away. The flow holds
  ``scan_mode`` by case analysis, so no repair takes the net. The eighth,
  the ingest gate's root buffer (333 ps), was driven by the ICGx1 65 um away.
* Clock-pin slew (62.2 ps at TT). The slow corner read 69.6 ps on the same
  pin, on a leaf net 74 um wide; TT was 1.12 times lower.
* M6.W.2 (6 markers) and the M4 marker: as listed in run 17's record.

2 Changes
=========

* ECO stage on the path to GDS (``flow/eco.sh``): ``flow/eco.tcl`` extracts
  in a session of its own, reads the SDC once, repairs slew, clock-pin slew
  (a tree buffer over 63 ps at SS is sized up, a BUFx12f cloned), hold and
  setup, locks the unchanged cells around legalization and writes the
  repaired database; ``flow/eco_route.tcl`` routes it in a session of its
  own. The final stage and sign-off take the ``eco`` variant.
* Global route reads the flow SDC again on its own parasitics before its
  repair (``flow/pre_global_route.tcl``).
* Scan chains begin and end on flops of the ungated clock net
  (``flow/scan_stitch.tcl``: 55 ends moved in run 19).
* ``flow/post_cts.tcl`` counts the scan ports' registers among the port
  registers, moves a clock gate beside its root buffer when they are more
  than 10 um apart, and balances in up to three rounds (below).
* ``scan_mode`` gets a buffer at its pin, one at its loads and a repeater
  every 40 um between (``flow/post_global_place.tcl``).
* Macro grids with M6 and M7 straps in place of the M5-to-M8 stacks; the
  second weight bank 1.08 um below the first. A floorplan of the synthesized
  netlist in a scratch folder showed two M7 straps of each net over every
  macro and no M6 shape taller than 640 nm. ``scripts/check_floorplan.tcl``
  holds the gap, and ``flow/spoil_floorplan.tcl`` now also moves the second
  bank up against the first; on the spoiled copy of run 19's placed database
  the check failed on it, beside the eight faults it already caught:

  ::

     FAIL  macro u_weight_bank1 north edge: -0.024 um below u_weight_bank0, plan 1.08 um and the M4 track
     check_floorplan: 9 checks failed

3 Run 18: ECO stage on run 17's database
=========================================

On the routed mean its repair found what sign-off had found, and ended
clean on the estimate:

::

   [INFO FLW-0951] eco before: setup worst -7.9 ps total -13.6 ps, hold worst -1.6 ps total -3.9 ps
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO FLW-0953] eco: 25 instances new, moved or resized, 30 nets to route again
   [INFO FLW-0951] eco after, changed nets estimated: setup worst 12.7 ps total 0.0 ps, hold worst 1.7 ps total 0.0 ps

The detailed router, in a session of its own on the repaired database,
stopped again on DRT-1231 at ``u_term/g_lane[7].sum_vec[22]/SI``, the pin of
the second ECO attempt of run 17, although only 30 nets had changed. With
the four nets of that instance cleared it stopped at a new pin,
``u_term/u_wdata0[91]/SE``, after three passes (200, then 62 markers). A
``pin_access`` run in a bare session on the same database found an access
point for every pin (``#stdCellPinNoAp = 0``), so the pins cannot be found
ahead of the router. The third attempt was stopped by hand, since the
router's 25 GB could not run beside run 19's. The route step now runs once
on the changed nets and, on DRT-1231, once more with every wire taken off,
routing the whole design from its kept global routes (all 70,802 nets have
them).

4 Run 19: make signoff from a clean checkout
============================================

``make signoff`` ran in a clean clone of commit 4f22f5c with an empty build
folder. Its first tree balanced the port registers, now with the scan ends,
from -40.0 to +73.5 ps, and one round of delay stages and the shortened root
chain left them at -43.8 to +50.6 ps (estimate, both corners), so the run
was stopped by hand at global route. Commit eb3e817 (up to three rounds of
delay stages, the tree then shifted either way) was pulled into the clone and
``make signoff`` run again; it kept the synthesis, floorplan and placement
and rebuilt from the tree. Commit 71eced6 (the second route attempt of the
ECO stage) was pulled in before the ECO stage began.

::

   [INFO FLW-0915] scan stitch: 55 chain ends moved to ungated flops
   [INFO FLW-0932] post-placement: scan_mode buffered at the pin, at 4.0, 81.9 um and by 1 repeaters over 45 um
   [INFO FLW-0925] post-CTS: 248 port registers from -40.0 to +73.5 ps of the mean
   [INFO FLW-0925] post-CTS: after round 0, port registers from -13.4 to +73.4 ps of the mean
   [INFO FLW-0925] post-CTS: after round 1, port registers from +6.5 to +73.4 ps of the mean
   [INFO FLW-0927] post-CTS: delaybuf_20_clk taken out, port registers from -33.9 to +42.5 ps
   [INFO FLW-0926] post-CTS: delaybuf_19_clk kept, without it -47.3 to +34.3 ps
   [INFO RSZ-0032] Inserted 3603 hold buffers.

In this placement the tree builder put the ingest gate's root buffer beside
the gate, so the gate was not moved. Global routing ended with no overflow;
the gate read -26.2 ps of setup and +6.0 ps of hold. Detailed routing took
29 minutes (26 GB) and ended with no marker: the gap between the weight
banks removed the M4 one. The ECO stage took 20 minutes, with one route:

::

   [INFO FLW-0951] eco before: setup worst -22.3 ps total -164.5 ps, hold worst -4.1 ps total -7.6 ps
   [INFO FLW-0954] eco: clock pin u_ingest/weight_wdata1[20]$_DFFE_PP_/CLK at 65.7 ps, clkport_0_06016 from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [INFO FLW-0953] eco: 68 instances new, moved or resized, 75 nets to route again
   [INFO FLW-0951] eco after, changed nets estimated: setup worst 4.4 ps total 0.0 ps, hold worst 3.5 ps total 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.

The whole ``make signoff`` took 83 minutes from the tree on (8 threads).
Sign-off (report in the clone's ``build/signoff``) ended in SIGNOFF FAIL
with 22 checks passed; ``lock`` was not applicable in that clone, which had
no locked copy beside it. Against run 17:

===========================  ===============================  =====================================
Figure                       Run 17                           Run 19
===========================  ===============================  =====================================
Setup, SS                    -9.0 ps, 2 endpoints             -17.3 ps, 20 endpoints (``dose_ready``)
Output setup, SS             -9.0 ps (``cov_ready``)          +67.6 ps
Hold, FF                     -1.6 ps, 3 endpoints             +3.2 ps
Port registers of clk        100.7 ps SS, 62.1 TT, 44.1 FF    63.8 ps SS, 47.0 TT, 44.49 FF (1 each)
Clock-pin slew, TT           62.2 ps                          50.5 ps
Data slew, SS                375.2 ps on 7 pins               268.2 ps, none over
IR drop                      pass                             1.70% VDD, 1.70% VSS
Router markers               1                                0
DRC deck                     6 M6.W.2                         0
Power                        70.1 mW                          69.9 mW
Wire length                  425,060 um                       390,990 um
===========================  ===============================  =====================================

The rows of the six misses that the run removed failed as 'nothing fails
under the pending row', and ``record`` failed on the wire length, 8% under
the recorded figure. Three misses were new or left:

* Setup from ``dose_ready`` (-17.3 ps): the port drove 112.8 ps of wire, at
  0.23 ns of slew, to its buffer ``input269``, which global placement had
  drawn 120 um from the pin into the center channel (it was there at
  placement already, at 127.06, 83.97 um).
* ``u_ingest/ready_q``, which drives ``cov_ready`` beside the reset
  synchronizer, was 63.8 ps early at SS. The flow took the port registers
  from the worst path of each port, which reached the synchronizer only.
  ``get_fanin`` and ``get_fanout`` over the ports give 247 registers, the
  number sign-off counts. At FF a ``dose_data`` register read 44.49 ps
  against 44.44, estimated at +42.5 ps after the tree.
* ``make scan-shift`` on the final netlist failed on chain 21 (45 of 89
  bits wrong), and on the routed database of the base variant on chains 14
  and 21; the placed netlist passed. The kit's models have no delay, so
  every flop samples in the same time step, ordered by the buffers on its
  clock path, and a flop one buffer deeper than the one before it took its
  new value. Sign-off's hold in the ``shift`` mode passed (+3.2 ps at FF).
  With 20 ps of clock-to-output in the flop models, the routed and final
  netlists of this run passed and the netlist with chain 21 cut still
  failed (``SCAN_CUT=21``: chain 21 untraced, FAIL).

5 Next
======

Commit 51e092a moves every data port's buffer to the core edge beside its
pin after global placement (312 buffers on run 19's placement), takes the
port registers from the ports' whole fan-in and fan-out, balances them to
32 ps, and gives the scan simulation's flops their delay. Flow run 20 is
``make signoff`` from a clean checkout of that commit.

.. =============================================================================
.. 12_views_check.rst : eight-stripe integration check of the hand-off views
.. =============================================================================

===============================
Integration Check of the Views
===============================

1 Check
=======

``make views-check`` places eight copies of ``pec_engine`` at a small top,
one per writing stripe, from ``build/views`` and the installed ASAP7 files
alone. The top netlist is generated from the LEF by
``scripts/views_check/top_netlist.py``. Each stripe's coverage, dose, scan
and APB read-back ports have top ports of their own, and the APB inputs,
clocks, resets and scan controls are shared. Nine OpenROAD sessions follow,
each on 4 threads and under 8 GB of address space:

=========================  =======================================================
Session                    Work
=========================  =======================================================
``top_physical``           link, floorplan, M8/M9 grid, pins, pin access, global route
``top_timing``, 4          SS and FF, each with ideal wires and with the routed top
``block_timing``, 4        SS and FF, each with the SDC as written and nominal
=========================  =======================================================

The run ends with one line, ``VIEWS_CHECK PASS`` or ``VIEWS_CHECK FAIL``,
and exits 0 or 1. A missing file, a tool error, an unparsed report line,
overflow, a pin without access, an unconnected supply pin, a top slack below
0 and a views difference beyond its tolerance each fail it.
``make views-check-bad BAD=pin`` or ``BAD=port`` runs the same check on a
copy of the views with one fault and passes only if the check fails on it.

2 Floorplan and grid
====================

The copies stand in one column in R0, so that the coverage, APB and scan
pins (M4, west edge) face the west channel and the dose pins (M4, east edge)
the east channel. The sizes of the top are derived as follows.

======================  ===================  ==============================================
Size                    Value                Reason
======================  ===================  ==============================================
Halo, every side        4.32 um              half the channel between two copies
Channel between copies  8.64 um              an M8 pair (1.6 + 2.0 + 1.6 um) with 1.72 um
                                             to each copy
West and east channels  21.6 um              one M9 strap pitch
Die                     289.44 x 1391.04 um  8 x (164.16 + 8.64) + 8.64 um tall
======================  ===================  ==============================================

The channel of 8.64 um is also the least common multiple of the M2 row, M4,
M6 and M8 pitches, so every copy sits on the same tracks. With side channels
of one strap pitch, the top's M9 grid keeps the block's offset.

The block's supply pins are its M9 straps. The check reads them from the LEF
and prints the figures that the ASIC grid must meet:

=====================  ===================================================
Figure                 Value from ``pec_engine.lef``
=====================  ===================================================
Width                  1.600 um, both nets
Pitch                  21.600 um for each net, VDD 3.6 um east of VSS
First VSS centre       3.620 um from the west edge (edge at 2.820 um), 12 straps
First VDD centre       7.220 um from the west edge (edge at 6.420 um), 11 straps
Length                 y 1.071 to 163.089 um of 164.16 um
=====================  ===================================================

The top grid has M9 straps of that width on that pitch and M8 pairs of the
same width and gap in every channel, joined by V8 arrays at a 0.114 um cut
pitch. The LEF obstructs all of M9 over the block, so pdngen stops each M9
strap about 1 um outside the copies, 2 um short of their supply pins, and
none reaches one. The check therefore draws each strap column that meets the
block's straps over the whole die height. It then counts, for every supply
pin of every copy, a top M9 shape of its own net that covers it wholly and
none of the other net.

.. image:: views_check_top.png

3 Physical results
==================

The physical figures of the run on ``build/views`` follow. The run with the
first Liberty views gave the same figures.

::

   link        8 copies, 2792 block pins on 2421 top ports
   placement   check_placement clean, 8 halos of 4.32 um inside the die and apart, die 289.44 x 1391.04 um
   grid        184 of 184 supply pins under a strap of their net, check_power_grid clean on VDD and VSS
   pin access  1047 access points, 0 block pins without
   route       overflow 0 (horizontal 0, vertical 0)

Global routing on M2 to M7 took 15 s for 117,508 um of wire. The shared APB
inputs, resets and clocks run unbuffered over the 1.39 mm column. The
``apb_psel`` net loads its driver with 197 fF and reaches ``u_stripe0``
3.48 ns after the port at SS, which the ASIC must buffer.

4 Timing
========

4.1 Method
----------

The top's clocks are defined on the eight copies' clock pins, where the
ASIC tree delivers one edge to all of them. The budgets count from the mean
clock arrival at the block's registers, one insertion delay past the pin.
The top's input and output delays are therefore set against virtual port
clocks that carry the mean of ``pec_engine_clocks.csv`` as latency (SS: clk
380.3 ps, pclk 48.9 ps; FF: clk 231.1 ps, pclk 31.2 ps).

Every row compares four timings of the interface's worst path, in the
``func`` mode:

* top: the routed top, BUFx2_ASAP7_75t_L on every input, 10 fF on every
  output, 5% net derates on the top wires.
* block: the block flat from ``pec_engine.v``, ``pec_engine.spef`` and
  ``pec_engine_func.sdc``, with the kit's cell and SRAM Liberty files.
* ideal: the top with ideal wires and ideal input edges.
* nominal: the block flat with the same SDC, without its driving cells and
  with ``unset_timing_derate``.

write_timing_model sets the derates aside while it builds a view, and the
views are written from an SDC without driving cells. The ideal top and the
nominal block are therefore timed alike, and their difference is the views'
own error. The tolerance of each row is derived from what the views cannot
carry:

* r, the distance between the clock arrival from which the block counts the
  budget and the CSV mean. The standalone SDC counts every clk budget from
  ``u_term/d_wdata1[92]`` and every pclk budget from ``u_apb_regs/ratio[6]``,
  at their late arrival for setup and their early arrival for hold, while the
  top counts from the mean.
* h, on output hold rows only, the latest minus the earliest arrival at the
  port, since a view holds only the latest clock-to-output delay.
* 2 ps for reading the output tables between their 5.76 and 11.52 fF points
  at 10 fF, and for rounding.

4.2 Results
-----------

The check was run four times from commit f6851e8, on the same netlist,
SPEF, LEF, SDC and clocks file in ``build/views`` (copied after the
standalone constraints and ``pec_engine_clocks.csv`` were added):

=================================  ===============  =======  ================
Views                              Liberty views    Time     Result
=================================  ===============  =======  ================
``build/views``                    current          3.0 min  VIEWS_CHECK FAIL
``build/views_first_liberty``      first of run 20  2.8 min  VIEWS_CHECK PASS
``build/views_bad_pin`` (BAD=pin)  current          4 s      VIEWS_CHECK FAIL
``build/views_bad_port``           SS without a     1 s      VIEWS_CHECK FAIL
(BAD=port)                         port
=================================  ===============  =======  ================

The first Liberty views are the pair that ``make views`` wrote in flow run
20 before the constraints were made standalone. They were put in place of
the current pair in ``build/views_first_liberty`` by hand, beside links to
the other files of ``build/views``.

The slack of each interface follows, in ps, for the current views. The
views column of the first Liberty views is given beside it.

======  =====  ==========  ========  ========  ========  =======  ========  ======
Corner  Check  Interface   Top       Block     Top -     Views    Views,    Tol
                                               block              first
======  =====  ==========  ========  ========  ========  =======  ========  ======
SS      setup  cov_in      79.17     26.21     52.96     10.12    10.12     12.11
SS      setup  cov_ready   -2.53     36.15     -38.68    -37.03   -9.65     12.11
SS      setup  dose_out    43.45     61.87     -18.42    -28.38   -9.63     12.11
SS      setup  dose_ready  68.29     9.40      58.89     10.11    10.11     12.11
SS      setup  apb_in      956.18    4407.05   -3450.87  2.35     2.35      4.34
SS      setup  apb_out     4385.70   4414.62   -28.92    -29.04   -1.72     4.34
SS      setup  scan_in     164.70    111.31    53.39     10.11    10.11     12.11
SS      setup  scan_out    55.37     58.55     -3.18     -14.67   -9.02     12.11
SS      hold   cov_in      77.79     16.96     60.83     11.00    11.00     13.00
SS      hold   cov_ready   268.93    206.49    62.44     41.04    18.50     44.27
SS      hold   dose_out    145.13    98.37     46.76     30.98    8.38      39.03
SS      hold   dose_ready  124.76    60.67     64.09     11.00    11.00     13.00
SS      hold   apb_in      184.53    31.58     152.95    2.55     2.55      4.56
SS      hold   apb_out     147.25    101.84    45.41     29.54    6.93      19.39
SS      hold   scan_in     51.65     23.98     27.67     2.55     2.55      4.56
SS      hold   scan_out    170.44    126.25    44.19     26.90    3.81      31.54
FF      setup  cov_in      191.41    162.79    28.62     4.99     4.99      6.99
FF      setup  cov_ready   125.62    142.40    -16.78    -16.59   -4.55     6.99
FF      setup  dose_out    184.32    192.15    -7.83     -14.52   -4.48     6.99
FF      setup  dose_ready  183.94    147.29    36.65     4.99     4.99      6.99
FF      setup  apb_in      1255.21   4541.16   -3285.95  1.13     1.13      3.13
FF      setup  apb_out     4540.36   4552.92   -12.56    -12.65   -0.57     3.13
FF      setup  scan_in     269.55    237.42    32.13     4.99     4.99      6.99
FF      setup  scan_out    180.91    181.55    -0.64     -7.40    -3.86     6.99
FF      hold   cov_in      40.66     4.92      35.74     5.00     5.00      7.00
FF      hold   cov_ready   144.66    109.83    34.83     21.64    8.70      27.69
FF      hold   dose_out    84.01     56.96     27.05     17.27    5.00      17.61
FF      hold   dose_ready  73.11     34.73     38.38     5.00     5.00      7.00
FF      hold   apb_in      114.12    10.39     103.73    1.24     1.24      3.24
FF      hold   apb_out     73.79     49.52     24.27     14.99    2.89      7.91
FF      hold   scan_in     20.87     4.89      15.98     1.24     1.24      3.24
FF      hold   scan_out    87.59     62.67     24.92     14.76    2.41      15.59
======  =====  ==========  ========  ========  ========  =======  ========  ======

The run on ``build/views`` ended:

::

   FAIL ss cov_ready setup: views differ by -37.03 ps, tolerance 12.11 ps
   FAIL ss cov_ready setup: top slack -2.53 ps
   FAIL ss dose_out setup: views differ by -28.38 ps, tolerance 12.11 ps
   FAIL ss apb_out setup: views differ by -29.04 ps, tolerance 4.34 ps
   FAIL ss scan_out setup: views differ by -14.67 ps, tolerance 12.11 ps
   FAIL ss apb_out hold: views differ by 29.54 ps, tolerance 19.39 ps
   FAIL negative top slack at ss: setup -2.53 ps, hold 51.65 ps
   FAIL ff cov_ready setup: views differ by -16.59 ps, tolerance 6.99 ps
   FAIL ff dose_out setup: views differ by -14.52 ps, tolerance 6.99 ps
   FAIL ff apb_out setup: views differ by -12.65 ps, tolerance 3.13 ps
   FAIL ff scan_out setup: views differ by -7.40 ps, tolerance 6.99 ps
   FAIL ff apb_out hold: views differ by 14.99 ps, tolerance 7.91 ps
   VIEWS_CHECK FAIL

4.3 Cause
---------

The current Liberty views differ from the first pair in the clock-to-output
arcs of all 186 output pins that have one. Each arc is later by the same
amount at every load, 5.4 to 28.6 ps at SS and 3.2 to 13.4 ps at FF, and the
least on the strongest drivers (``scan_out``). The input checks and the
output slews are unchanged. At 10 fF the current SS view gives ``cov_ready``
652.6 ps after the clock pin, the first view 625.2 ps and the nominal flat
timing 626.4 ps. The shift is about the delay of each output buffer into a
further 10 fF. A session that ran write_timing_model at SS on the netlist,
SPEF and ``pec_engine_func.sdc`` of ``build/views`` without the driving
cells gave the first pair's arc (``cov_ready`` 602.41 ps at 1.44 fF), with
the SDC's ``set_load`` lines and without them. The current views are
pessimistic at setup, which takes ``cov_ready`` below 0 at the top, and
optimistic at hold by the same amount. With the first pair every row is
within its tolerance and the check passes. The current views must be written
again before the ASIC uses them.

The other differences between the top and the block are expected. The views
carry no derates, so the block's own figure is lower by the on-chip
variation of its clock and data paths and by its driving cells, up to
66.5 ps (``dose_ready`` setup, SS). At FF the block's own hold slack at
``cov_in`` and ``scan_in`` is 4.9 ps, while the top reads 40.7 and 20.9 ps.
The top's wires and port drivers cost 4 to 20 ps on each stripe's own ports
and 3.3 to 3.5 ns on the shared APB inputs.

4.4 Fix
-------

``flow/views.tcl`` had been given the measurement of the clock insertion
delays ahead of ``write_timing_model``, and that measurement updates the
timing with the OCV derates loaded. The model written after it took the
late derate into its clock-to-output arcs (5% of a 400 to 570 ps arc is the
shift seen). The insertion delays are now measured after the model is
written (commit 8c04dbe). On the views of flow run 21, written so, every
row was within its tolerance, the worst top slack was +16.35 ps of setup at
SS (``cov_ready``) and +20.87 ps of hold at FF (``scan_in``), and the run
ended in ``VIEWS_CHECK PASS`` in 2.6 minutes. The release run's figures are
in its own record.

4.5 Untimed at the top
----------------------

The resets are held false at the top, since they are synchronized inside the
block, and its bound on them runs from its own pins. Eleven bits of
``apb_prdata`` (17, 19 to 21, 23 to 27, 29 and 31) are driven by TIELO cells
in ``pec_engine.v``. Neither view has an arc for them, so 88 top outputs are
untimed. The check accepts these two kinds only and fails on any other
untimed endpoint. The interface specification's Ports section names these bits as the only
outputs that do not come from a flop.

5 Bad input
===========

``make views-check-bad BAD=pin`` moved ``cov_valid`` by half an M4 pitch in
a copy of the LEF, off its track. Pin access stopped the check in the first
session:

::

   build/views_bad_pin/pec_engine.lef: cov_valid at y 100.224 to 100.248 moved to 0 100.248 0.084 100.272
   [WARNING DRT-0418] Term u_stripe0/cov_valid has no pins on routing grid
   [ERROR DRT-0073] No access point for u_stripe0/cov_valid (pec_engine).
   VIEWS_CHECK FAIL route: pin_access: DRT-0073
   VIEWS_CHECK FAIL top physical, see build/views_check_bad_pin/top_physical.log
   BAD_VIEWS pin: the check failed as it must, see build/views_check_bad_pin.log

``make views-check-bad BAD=port`` left ``cov_valid`` out of a copy of the SS
view, and the link failed:

::

   VIEWS_CHECK FAIL link: 8 of 2792 block pins without a top port: u_stripe0/cov_valid ...
   BAD_VIEWS port: the check failed as it must, see build/views_check_bad_port.log

6 Time and memory
=================

The sessions of the run on ``build/views`` took the following times.

=====================  ====  ==============  ============
Session                Runs  Time each       Peak memory
=====================  ====  ==============  ============
``top_physical``       1     21.0 s          2,528 MB
``top_timing``         4     0.9 to 1.6 s    166 MB
``block_timing``       4     34.2 to 44.4 s  1,050 MB
=====================  ====  ==============  ============

The nine sessions took 180 s together, one after another.

7 Not checked
=============

The GDS and the ``shift`` constraints are not read. The ``func`` mode is the
one in which the views were written, and the scan paths are compared in it.
The top has no clock tree and no buffers, and its nets are routed globally
only. ``check_power_grid`` found every shape connected, but no drop was
computed at the top.

.. =============================================================================
.. specification.rst : pec_engine design specification
.. =============================================================================

================================
pec_engine Design Specification
================================

1 Design
========

Sambava-PEC is the proximity-effect dose correction engine of one writing
stripe of a VSB mask writer. It receives 64 x 64 tiles of 8-bit pattern
coverage and returns the corrected exposure dose of each tile's interior. The
dose is computed as a series expansion of one to four terms, each of which is
the negated backscatter convolution of the previous term weighted by the local
coverage. The data-path ASIC carries eight copies, one per stripe.

The engine is one flat ASAP7 hard macro with the top module and sign-off level
``pec_engine``. It is closed at 1.125 GHz (888.88 ps) at SS, 0.63 V, 100 C,
with hold also checked at FF. It contains about 50,000 standard cells and
eight single-port SRAM macros. The ports and registers are specified in the
pec_engine Interface Specification.

The block has the units of the following table, each one module in its own
file. The data path is eight lanes wide (``LANES`` in ``rtl/pec_pkg.sv``), so
eight output cells are computed per cycle.

+----------------+-----------------------+------------------------------------------------------------+
| Unit           | Module                | Contents                                                   |
+================+=======================+============================================================+
| Ingest         | ``pec_ingest``        | Coverage port registers, two-entry skid buffer, tile       |
|                |                       | framing, eight-lane c * r multiply and rounding, one-row   |
|                |                       | weight buffer of 512 bits, writes of the weight grid and   |
|                |                       | of u(0) into the ping grid                                 |
+----------------+-----------------------+------------------------------------------------------------+
| Row filter     | ``pec_row_filter``    | Read staging, horizontal reduction network from 16 cells   |
|                |                       | to 8 outputs, one rounding                                 |
+----------------+-----------------------+------------------------------------------------------------+
| Column filter  | ``pec_column_filter`` | Nine-row window of h over eight lanes, vertical sum,       |
|                |                       | rounding, negation and saturation                          |
+----------------+-----------------------+------------------------------------------------------------+
| Term stage     | ``pec_term``          | Dose add and saturation, w * t multiply and rounding,      |
|                |                       | row-pair write assembly                                    |
+----------------+-----------------------+------------------------------------------------------------+
| Tile sequencer | ``pec_sequencer``     | Phases, strip and row-pair counters, every SRAM address    |
|                |                       | and enable                                                 |
+----------------+-----------------------+------------------------------------------------------------+
| Output packing | ``pec_output``        | Dose reads in raster order, output FIFO of at least three  |
|                |                       | words, dose port registers                                 |
+----------------+-----------------------+------------------------------------------------------------+
| APB registers  | ``pec_apb_regs``      | Register bank in the ``pclk`` domain and both clock-domain |
|                |                       | crossing bundles                                           |
+----------------+-----------------------+------------------------------------------------------------+

Every kit cell sits behind a wrapper of its own: ``pec_sram_256x128``,
``pec_sram_256x64``, ``pec_clock_gate``, ``pec_sync`` (two-flop synchronizer)
and ``pec_reset_sync``. The top level ``pec_engine`` connects the units and
holds the eight SRAM wrappers.

A tile passes through the phases IDLE, INGEST, TERM 1 to n and OUTPUT, and
then returns to IDLE. The phases never overlap, so the next tile is not taken
in until the last dose word of the current tile has been accepted.

The design targets are listed in the following table. The port budgets are
given with the ports in the interface specification.

====================================================  =======================================
Target                                                Limit
====================================================  =======================================
Core clock period, SS 0.63 V 100 C                    888.88 ps
Four-term tile, first input word to last output word  2,800 cycles
Term loop, SRAM read to dependent SRAM write          20 cycles
Outline                                               3:2 rectangle, 47% starting utilization
SLVT cells                                            at most 32% of cells
Signal routing layers                                 M1 to M7
Static IR drop                                        at most 3% per rail
====================================================  =======================================

2 Arithmetic
============

2.1 Formats
-----------

Every grid is 64 x 64 cells, addressed by column x and row y, both 0 to 63.
The number formats are given in the following table. A value in format Qm.f
is an integer scaled by 2^-f.

+----------------------+-----------------+----------------------+------+-----------------+
| Quantity             | Symbol          | Format               | Bits | Range           |
+======================+=================+======================+======+=================+
| Coverage             | c               | unsigned Q0.8        | 8    | 0 to 255/256    |
+----------------------+-----------------+----------------------+------+-----------------+
| Backscatter ratio    | r               | unsigned Q0.8        | 8    | 0 to 255/256    |
| (RATIO register)     |                 |                      |      |                 |
+----------------------+-----------------+----------------------+------+-----------------+
| Weight               | w               | unsigned Q0.8        | 8    | 0 to 254/256    |
+----------------------+-----------------+----------------------+------+-----------------+
| Kernel tap           | g(i), i = -4..4 | unsigned Q0.12       | 12   | sum exactly 1   |
+----------------------+-----------------+----------------------+------+-----------------+
| Weighted term        | u(k)            | signed Q1.14         | 16   | -2 to 2 - 2^-14 |
+----------------------+-----------------+----------------------+------+-----------------+
| Pass results         | h, v            | signed Q1.14         | 16   | -2 to 2 - 2^-14 |
+----------------------+-----------------+----------------------+------+-----------------+
| Term                 | t(k)            | signed Q1.14,        | 16   | -2 to 2 - 2^-14 |
|                      |                 | saturating           |      |                 |
+----------------------+-----------------+----------------------+------+-----------------+
| Dose                 | d               | unsigned Q2.14,      | 16   | 0 to 4 - 2^-14  |
|                      |                 | saturating           |      |                 |
+----------------------+-----------------+----------------------+------+-----------------+

2.2 Rounding
------------

Every product and sum is formed at full precision and rounded once, to
nearest with ties to even. Rounding a signed or unsigned integer x by s bits
is defined as follows, with q the floor of x / 2^s::

    q      = x >>> s
    rem    = x & (2^s - 1)
    half   = 2^(s-1)
    RNE(x, s) = q + ((rem > half) || (rem == half && q[0] == 1))

2.3 Term recursion
------------------

A tile of n terms (n = 1 to 4) is computed in the steps below. All sums run
over i or j from -4 to 4.

1. Weight. w = RNE(c * r, 8), from the 16-bit product.
2. Initial term. u(0) = w * 64 (w shifted left by 6 into Q1.14).
3. Horizontal pass. h(x, y) = RNE(sum of g(i) * u(k-1)(x+i, y), 12).
4. Vertical pass. v(x, y) = RNE(sum of g(j) * h(x, y+j), 12).
5. Term. t(k) = -v, saturated to -32768 to 32767. Only v = -32768 saturates,
   to 32767.
6. Dose. After term 1, d = sat(16384 + t(1)). After term k >= 2,
   d = sat(d + t(k)). The saturation clamps to 0 to 65535.
7. Next term. u(k) = RNE(w * t(k), 8), from the signed 24-bit product, for
   k < n. The result always fits in 16 bits.

The sums of both passes are 28 bits wide before rounding, since the taps sum
to 2^12. Term k is valid for x and y in [4k, 63 - 4k], because each pass
widens the invalid border by four cells. The output is d on [4n, 63 - 4n],
the (64 - 8n)-square interior. Values outside the valid region of a grid are
never read and need not be defined.

3 Kernel
========

The backscatter of the writer's 50 kV beam in the substrate is modelled as a
Gaussian exp(-r^2 / beta^2) with the backscatter range beta of about 10 um.
The coverage grid pitch is beta / (2 * sqrt 2), about 3.54 um, which makes the
kernel a Gaussian with a standard deviation of exactly 2 cells. The
two-dimensional Gaussian is the product of its x and y factors, so the
convolution is done as a horizontal pass followed by a vertical pass with the
same nine taps.

The taps are exp(-i^2 / 8) for i = -4 to 4, normalized to a sum of 1 and
scaled by 4096. This gives 836.25, 737.99, 507.21, 271.49 and 113.17 for
i = 0 to 4. Rounding each to nearest gives a sum of 4094, so the pair with
the largest fraction (i = +-3, 271.49) is rounded up instead. The nine taps
then sum to exactly 4096, and a uniform grid passes both filters unchanged.

The taps and their digit counts are given in the following table. The
canonic signed-digit (CSD) form has no two adjacent nonzero digits and the
fewest nonzero digits of any signed-digit form ("MIMO Multiplierless FIR
System", Section 2.3.1).

===  ====  ==========  =============  ======================  ==========
i    g(i)  Binary      Binary digits  CSD                     CSD digits
===  ====  ==========  =============  ======================  ==========
0    836   1101000100  4              2^10 - 2^8 + 2^6 + 2^2  4
+-1  738   1011100010  5              2^10 - 2^8 - 2^5 + 2^1  4
+-2  507   0111111011  8              2^9 - 2^2 - 2^0         3
+-3  272   0100010000  2              2^8 + 2^4               2
+-4  113   0001110001  4              2^7 - 2^4 + 2^0         3
===  ====  ==========  =============  ======================  ==========

4 Constant multiplication
=========================

4.1 Method
----------

The taps are fixed, so both passes are built from shifts and additions
without multipliers. A subtraction costs the same as an addition and both are
counted as adders. Each pass computes, for every lane, a sum of nine
products of one tap with one cell, which is the sum-of-products form of
multiple constant multiplication ("MIMO Multiplierless FIR System",
Section 1.3). The taps are symmetric, so the cells at +i and -i are added
first (pre-add) and only five products remain.

Adders are saved further by sharing subexpressions, following "ILP Modelling
of the Common Subexpression Sharing Problem" (Gustafsson and Wanhammar),
Section 2, and the multiple-input, multiple-output search of "MIMO
Multiplierless FIR System", Section 3.1. Subexpressions are shared across
taps (738 and 836 both begin with 2^10 - 2^8) and, in the row filter, across
outputs, since neighbouring lanes read the same cells at shifted taps. Where
two choices save the same number of adders, the one with the smaller adder
depth is taken ("MIMO Multiplierless FIR System", Section 5.2.5).

4.2 Candidate networks
----------------------

The candidate networks are compared per pass in the following table. The
figures for the networks without sharing follow from the digit counts of
Section 3. An adder tree over N operands is ceil(log2 N) adders deep, and the
pre-add adds one level. The row filter and the column filter have the same
figures, since both are nine-tap symmetric sums over eight lanes.

==========================  =================  ===============  ===============  ===========
Network                     Operands per lane  Adders per lane  Adders, 8 lanes  Adder depth
==========================  =================  ===============  ===============  ===========
Direct form, binary digits  42                 41               328              6
Direct form, CSD digits     28                 27               216              5
Pre-add, CSD digits         16                 19               152              5
==========================  =================  ===============  ===============  ===========

The pre-add network with CSD digits is the starting point of the sharing
search. Its 19 adders per lane are the 4 pre-adders and the 15 adders that
sum 16 shifted operands.

4.3 Chosen networks
-------------------

Both passes use the same network. The pre-add stage forms the centre cell c
and the four pair sums p1 to p4 of cells at equal distance from it. The first
tree stage forms five shared partial sums of these, each a single two-input
addition, and the second tree stage combines them::

    near      = c + p1
    outer     = c + 4 p3
    edge      = 2 p1 + p4
    side_high = 4 p2 + p4
    side_low  = 4 p2 + p2
    sum       = 1024 near - 256 near + 64 outer + 4 outer
              + edge - 16 edge + 128 side_high - side_low

The sum near carries the digits 2^10 - 2^8 that g(0) and g(1) have in
common. The sum outer carries the digits of g(0) and g(3), which differ by a
factor of 4, and edge carries the digits -2^5 + 2^1 of g(1) together with
-2^4 + 2^0 of g(4) ("ILP Modelling of the Common Subexpression Sharing
Problem", Section 2). The second tree stage reduces its eight shifted operands
and one constant to a sum and a carry vector through four levels of full
adders, with no carry-propagate addition. The constant holds the sign
corrections, the +1 of each negated operand and the rounding half. The single
carry-propagate addition, with the tie detection of the rounding, is in the
rounding stage. No stage holds more than one carry chain, and no chain is
longer than 17 bits. The column filter negates the operands in its tree, since
RNE(-x) = -RNE(x) for ties to even.

The chosen network is compared in the following table with the starting point
and with the network of fewest adders.

=====================  ===============  ===============  ===========
Network                Adders per lane  Adders, 8 lanes  Adder depth
=====================  ===============  ===============  ===========
Pre-add, CSD digits    19               152              5
Minimum adder graph    15               120              6
Chosen network         16               128              5
=====================  ===============  ===============  ===========

The minimum adder graph comes from an exhaustive search over adder graphs for
the odd parts of the taps (209, 369, 507, 17 and 113), which need 7 adders,
or 15 per lane with the pre-add and the final sum. It reuses a sum inside the
first tree stage, which missed the period by 250 ps in a trial mapping to RVT
cells at SS. Of the 16-adder networks that fit the stages, the one of smaller
depth was taken ("MIMO Multiplierless FIR System", Section 5.2.5).

No subexpression is shared across lanes. After the pre-add every operand
belongs to one lane, and a sum of two cells shared by neighbouring lanes costs
one adder per cell position, so it saves adders only where each lane uses it
twice. The search over lanes ("MIMO Multiplierless FIR System", Section 3.1)
found no such sum that beats the pre-add. The network has 4 pre-adders,
5 adders in the first tree stage and 7 in the second per lane, 128 for the
eight lanes, at an adder depth of 5.

5 Units and pipeline
====================

5.1 Term schedule
-----------------

Term k reads its input grid (ping for odd k, pong for even k), writes u(k)
into the other grid, reads and writes the dose grid and reads the weight
grid. Term 1 writes the dose without reading it, and the last term writes no
u.

A term is computed in vertical strips of two output chunks a and a + 1 (lanes
0 to 3 hold x = 4a to 4a + 3, lanes 4 to 7 the next chunk). The strips are
a = k, k + 2, ... 14 - k, which makes 8 - k strips, and they follow each
other with no gap. Within a strip the input row pairs p = 2k - 2 to 33 - 2k
are read from top to bottom, two cycles each. Read A fetches chunks a - 1 and
a, and read B fetches chunks a + 1 and a + 2, so both banks of the input grid
are read in every cycle of a term. Since a mod 2 equals k mod 2 in every
strip, the left chunk of each read lies in bank (k + 1) mod 2 for the whole
term.

Input row pair p completes the window for output row pair p - 2, which is
written when p - 2 lies in [2k, 31 - 2k]. The first four row pairs of each
strip only fill the column filter window, and the sequencer issues no write
for them. After the last read of a term the sequencer waits for the last
write before the first read of the next term. This drain takes at most 20
cycles.

5.2 Pipeline
------------

The timing of one input row pair is given in the following table. Edge 0 is
the clk edge that loads the SRAM address register for read A of row pair p,
and cycle n is the interval after edge n. These offsets are also named in
``rtl/pec_pkg.sv``.

=====================================================================  =======
Step                                                                   Cycle
=====================================================================  =======
Read A address at the SRAM pins                                        0
Read A data at the SRAM output                                         1
Read B data at the SRAM output                                         2
Row filter h of the even row valid                                     7
Row filter h of the odd row valid                                      8
Dose and weight read address at the SRAM pins (output row pair p - 2)  10
Dose and weight read data at the SRAM output                           11
Column filter t of output row 2(p - 2) valid                           11
Column filter t of output row 2(p - 2) + 1 valid                       12
Write register (u and d, both banks) at the SRAM pins                  17
SRAM write                                                             edge 18
=====================================================================  =======

The register stages of the term loop are counted in the following table.

================================================================================  ======
Step                                                                              Cycles
================================================================================  ======
Address register to registered SRAM read data                                     2
Row-pair staging (the second row waits one cycle)                                 1
Row filter (pre-add, two adder tree stages, rounding)                             4
Window shift and column filter (two tree stages, rounding and negation)           4
Term stage (weight multiply in two stages with the dose add alongside, rounding)  3
Row-pair write assembly and write register                                        2
Total                                                                             16
================================================================================  ======

The term loop runs from read B of the last input row pair, sampled by the
SRAM at edge 2, to the write of the output word that needs it, sampled at
edge 18. It is 16 cycles long against the specification's limit of 20, which
leaves a margin of 4 cycles for added stages.

5.3 Skid buffer
---------------

The coverage inputs are loaded into the port flops at every edge, and a word
counts only if ``cov_ready`` was high at the edge that loaded it. A counted
word goes straight to the tile logic when the ingest takes a word in that
cycle and the two-entry skid buffer is empty, and into the buffer otherwise.
The ingest always takes the oldest word first.

Words wait in the buffer only between tiles, while the core holds no
captured configuration with ENABLE 1 or while the previous tile is still
held after an early ``cov_last`` (interface specification, Section Handshake).
Either condition also holds the ``cov_ready`` flop low. It ends at the clk
edge after which the ingest takes the waiting words, one a cycle, and
``cov_ready`` can rise only at the edge after that. The first port word
after the wait is therefore counted two cycles after the first take, when
the buffer is empty again, and a take from a filled buffer never meets a port
word in the same cycle.

The buffer is bypassed when the ingest takes a word while the buffer is
empty (``bypass = pop & (skid_count == 2'd0)`` in ``pec_ingest``). Because of
the timing above, the empty term changes no output, and with it stuck at 1
every bench run still passes. No test at the ports can show the term, so the bench fault runs
(Section Sign-off and project scripts) check in every bench run that no take
from a filled buffer meets a port word.

6 Memories
==========

6.1 Layout and banking
----------------------

Every grid is stored as blocks of 4 x 2 cells. Block (c, p) holds chunk
c = x / 4 (0 to 15) of row pair p = y / 2 (0 to 31). Cell
i = (x mod 4) + 4 * (y mod 2) of the block is stored in bits
[16i + 15 : 16i] of a 128-bit word, or in bits [8i + 7 : 8i] of a 64-bit
weight word. The block is stored in bank c mod 2 at address 8p + c / 2
(integer division). Any eight outputs that start at a multiple of 4 then need
one word of each bank for both rows of a row pair.

The eight SRAM instances of ``pec_engine`` are listed in the following table.
The macro instance inside each wrapper is ``u_ram``, so the flattened name of
the first ping macro is ``u_ping_bank0.u_ram``.

+----------------------+-----------------+------------+--------------------+----------------------+
| Instances            | Macro           | Holds      | Written by         | Read by              |
+======================+=================+============+====================+======================+
| ``u_ping_bank0``,    | fakeram_256x128 | u(0), u(2) | ingest, term stage | row filter           |
| ``u_ping_bank1``     |                 |            |                    |                      |
+----------------------+-----------------+------------+--------------------+----------------------+
| ``u_pong_bank0``,    | fakeram_256x128 | u(1), u(3) | term stage         | row filter           |
| ``u_pong_bank1``     |                 |            |                    |                      |
+----------------------+-----------------+------------+--------------------+----------------------+
| ``u_dose_bank0``,    | fakeram_256x128 | d          | term stage         | term stage, output   |
| ``u_dose_bank1``     |                 |            |                    | packing              |
+----------------------+-----------------+------------+--------------------+----------------------+
| ``u_weight_bank0``,  | fakeram_256x64  | w          | ingest             | term stage           |
| ``u_weight_bank1``   |                 |            |                    |                      |
+----------------------+-----------------+------------+--------------------+----------------------+

6.2 Access schedule
-------------------

The macros are single-port with no write mask, so every write is a full word
and a bank must never see a read and a write in the same cycle. The accesses
that one input row pair of a term makes in its two cycles are listed in the
following table. Term 1 makes no dose reads, and the last term writes no
output grid.

===========  ===============  ===============  ==========================================
Grid         Bank 0           Bank 1           Edges at which the SRAM samples
===========  ===============  ===============  ==========================================
Input grid   2 reads          2 reads          every edge
Weight       1 read           1 read           odd (11 + 2m)
Dose         1 read, 1 write  1 read, 1 write  reads odd (11 + 2m), writes even (18 + 2m)
Output grid  1 write          1 write          even (18 + 2m)
===========  ===============  ===============  ==========================================

The dose read of a word precedes its write by 7 cycles. Because this distance
is odd, reads and writes of a dose bank always fall on opposite edges. The
output grid is never read during the term that writes it, and the weight grid
is only written during ingest. Ingest, terms and output run one after
another, so no two phases compete for a bank.

During ingest, the even row of each row pair is held in the row buffer. On
the odd row, coverage word j and the buffered word j form the blocks of
chunks 2j and 2j + 1, which are written to both weight banks and both ping
banks at address 8p + j in one cycle. During output, each dose word of the
port takes one read of each dose bank and uses the half of each SRAM word
that holds its row.

6.3 Macro behaviour and simulation model
----------------------------------------

Read data appears at ``rd_out`` in the cycle after an access with chip enable
high and is registered there. A write also returns the old word (read before
write). The read data is undefined after a cycle with chip enable low.

The simulation model supplied with the kit ORs each write into the stored
word, which would merge u(2) into u(0) and each tile's weights into the last.
Every simulation of the project (testbench, gate-level, four-state and scan
runs) therefore uses the project's own models ``tb/models/fakeram_256x128.v``
and ``tb/models/fakeram_256x64.v``, with the kit's module and port names. They
overwrite the word on a write, keep the read-before-write order, drive
unknown read data after a cycle with chip enable low and start with an
unknown array. These models stand in for the kit's abstract views in every
simulation.

7 Tile time
===========

Term k reads 8 - k strips of 36 - 4k row pairs at two cycles each, and then
drains for at most 20 cycles. A tile of n terms sends (8 - n)(64 - 8n) dose
words. The estimated tile time with continuous input and an always-ready
output is given in the following table. The ingest column includes 4 cycles
of pipeline behind the 512 coverage words, and the output start column counts
the cycles from the first dose read to the first word at the port.

=====  ======  ================  ============  ============  ==============
Terms  Ingest  Terms with drain  Output start  Output words  Total (cycles)
=====  ======  ================  ============  ============  ==============
1      516     468               4             392           1,380
2      516     824               4             288           1,632
3      516     1,084             4             200           1,804
4      516     1,264             4             128           1,912
=====  ======  ================  ============  ============  ==============

The four-term estimate of 1,912 cycles (1.70 us) leaves 888 cycles of margin
against the limit of 2,800. The testbench measures the figure in its workload
run and prints it as ``FIGURE tile_cycles N``.

7.1 Lane count
--------------

The engine is built with eight lanes (``LANES``). The first synthesis gave
67,256 cells, and the current netlist has 63,635, of which the row filter,
column filter and term stage hold about 49,000. These scale with the lane
count, so four lanes would give about 40,000 cells, nearer the estimate of
50,000. A term would then read one output chunk per strip instead of two and
take twice as long, so a four-term tile would need about 516 + 2 x 1,264 +
132 = 3,176 cycles, which exceeds the limit of 2,800. Eight lanes are
therefore kept, with 27% more cells than estimated. The strip schedule of
the sequencer and the row staging of the row filter are written for two
chunks per strip, so ``LANES`` is fixed at 8 in this design.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The two clocks are listed in the following table. They are asynchronous to
each other.

========  ====  ============  =============  =================  ================
Clock     Port  Period, func  Period, shift  Setup uncertainty  Hold uncertainty
========  ====  ============  =============  =================  ================
``clk``   clk   888.88 ps     10 ns          27 ps              8 ps
``pclk``  pclk  10 ns         10 ns          300 ps             8 ps
========  ====  ============  =============  =================  ================

One clock tree serves the flops and the SRAM clock pins of the ``clk``
domain. The registers on port paths, those of the ports' whole fan-in and
fan-out with the scan ports' included, are to arrive within 30 ps of the
mean clock arrival of all registers at every corner. The clock-tree script
balances them to 32 ps on its estimate. The ECO stage then brings them to
26 ps on the extracted routed database at SS and FF, by sizing up the tree
buffers above late branches and by moving single registers to a nearby leaf
net of the same clock gate, and leaves the rest of the 30 ps to the routing
of the changed clock nets. Sign-off holds them to 5% of the period (44.4 ps)
at every corner.

Two bundles cross between the domains, each on a free-running four-phase
handshake. The request and the acknowledge each pass through ``pec_sync``,
and the data is held while the request is high. The receiver captures the
data when it sees the request high with its acknowledge low. The
configuration bundle carries ENABLE, TERMS and RATIO from ``pclk`` to
``clk``. The status bundle carries a restart mark, BUSY and the toggles of the
tile-done, short-tile and long-tile events from ``clk`` to ``pclk``. Each
event is at most one pulse per tile, far slower than a transfer, so while
both clocks run a toggle never changes twice between two records. The crossing paths are constrained
by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period together with
``set_false_path -hold``.

8.2 Resets
----------

Each reset port is synchronized on both edges. Assertion as well as release
passes through ``pec_reset_sync``, a chain of plain flops outside the scan
chains, whose output is the raw port when ``scan_mode`` is 1. Every other
flop uses a synchronous active-low reset from a synchronizer output, since the
ASAP7 scan flops have no asynchronous reset. The synchronizers are listed in
the following table.

=====================  =====  ======  ============================================================
Instance               Clock  Stages  Drives
=====================  =====  ======  ============================================================
``u_core_reset_sync``  clk    3       synchronous reset of every clk flop
``u_cov_reset_sync``   clk    2       gate of ``cov_ready`` only
``u_dose_reset_sync``  clk    2       gate of ``dose_valid`` only
``u_apb_reset_sync``   pclk   3       synchronous reset of every pclk flop, gate of ``apb_pready``
=====================  =====  ======  ============================================================

The assertion is synchronized so that every port handshake signal falls on a
clock edge. If ``cov_ready``, ``dose_valid`` or ``apb_pready`` fell between
edges, the partner could sample it against its own setup time, and the two
sides could disagree about whether a transfer took place. Because assertion
passes through flops, both clocks must run while a reset is held, and each
reset must be held for at least 4 cycles of its own clock. Outside the
resets the clocks must run too, since a stopped ``pclk`` lets a toggle change
twice between two records.

The port copies of the core reset are independent chains from ``rst_n``, one
stage shorter than the core chain and placed at the port edges, so that the
reset net of about 10,000 flops stays out of the 578 ps ``cov_ready`` budget.
Being shorter, a port copy never falls later than the core reset, so no
transfer is accepted while the logic behind the port is in reset. Its earlier
release has no effect, because the ready and valid flops are held low by the
core reset until it ends.

The synchronized APB reset also crosses into ``clk`` through ``pec_sync`` and
clears the core copy of ENABLE and the core's record of a valid configuration
at once. A reset clears only the request of a bundle and the acknowledge of
its receiver, never the held data, so a receiver never captures data while it
changes. After a core reset, the status sender keeps its request low and its
data unchanged for 64 clk cycles. It then waits until the synchronized
acknowledge is low and loads a record with the restart mark set. The APB side
takes a marked record, and the first record after its own reset, as the new
reference for the event toggles without counting an event. The outcome of
each reset at the ports and registers is specified in the interface
specification.

The hold covers the transfer that a core reset cuts. A request that the reset
clears at edge R + 3 may already be in the APB side's synchronizer, which
then captures the record up to 20 ns later, or 30 ns when a synchronizer
takes a third cycle, and the acknowledge of that capture returns two or three
clk cycles after it. A marked record loaded in that interval raises the
request while the APB side still holds its acknowledge, so the APB side
misses the marked record and compares the next record with its old
reference. The hold is counted from edge S + 3, at least 4 cycles after
R + 3, and is derived in the following table.

=====================================================  =========  ===========
Item                                                   2 stages   3 stages
=====================================================  =========  ===========
Capture after the request was cleared, at most         22.5       33.75
Acknowledge back at the sender, at most                2          3
Reset held for its minimum, from R + 3 to S + 3        -4         -4
Hold needed, more than                                 20.5       32.75
Hold                                                   64         64
=====================================================  =========  ===========

The figures are in clk cycles of 888.88 ps. The hold of 64 cycles leaves a
margin of 31 cycles over the case with a third synchronizer cycle. The record
must also stay unchanged while the core is in reset. A record loaded then
changes under a capture that is still on its way, and the APB side can take a
mix of the old and the marked record. A two-state simulation resolves such a
capture cleanly to one of the two, so no bench run at the ports can show a
hold that is missing altogether. The bench fault runs (Section Sign-off and
project scripts) check in every bench run that the record has not changed
since its request rose when the APB side captures it.

8.3 Clock gates
---------------

Three unit-level clock gates (``pec_clock_gate`` on ICGx1_ASAP7_75t_R) stop
idle logic, as listed in the following table. Every gate is also open while
the core reset is asserted, so that the synchronous reset reaches the flops
behind it after reset and after every scan shift. The test enable of every
gate is ``scan_en``.

===========  =====================================  ================================
Gate         Clocks                                 Open during
===========  =====================================  ================================
Term gate    row filter, column filter, term stage  term phases, including the drain
Ingest gate  ingest row buffer                      ingest
Output gate  output FIFO                            output
===========  =====================================  ================================

The reset term of the ingest gate changes no output. The gate clocks only the
row buffer, which has no reset and loads only while the weight pipeline is
valid. That pipeline is valid only in the INGEST phase, in which the gate is
open anyway, and the core reset clears it. With the term removed or
inverted every bench run still passes, and the term is kept so that the three
gates follow one rule. No test at the ports can show it, so the bench fault runs (Section
Sign-off and project scripts) check in every bench run that the row buffer
never loads outside the INGEST phase.

8.4 Modes
---------

The block has the two modes of the following table.

=========  =======  =========  ====================================================
Mode       scan_en  scan_mode  Use
=========  =======  =========  ====================================================
``func``   0        0          normal operation
``shift``  1        1          scan shift, with ``rst_n`` and ``presetn`` held high
=========  =======  =========  ====================================================

Every flop except those of the reset synchronizers is a scan flop (SDFH,
whose QN output inverts the chain data at each flop). There are 32 chains
(``SCAN_CHAINS``). Chains 0 to 30 are clocked by ``clk`` and chain 31 by
``pclk``, and each holds at most 400 flops. The chains are stitched by
placement, so ``scan_out`` is tied low in the RTL. No chain ends on the first
stage of a synchronizer. Each ``clk`` chain begins and ends on a flop of the
ungated clock, never behind a unit clock gate: the first and last flops are
on port paths in the ``func`` mode too, so they are held with the other port
registers to 5% of the period of the mean clock arrival.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall, at 47% starting utilization
(cell and macro area over core area). It is derived in the following table
from the cell estimate and the LEF macro area. The Liberty files give
9,632 um2 for the eight macros, which would place the outline at 47.55%.

================  ====================  ==========
Item              Calculation           Area (um2)
================  ====================  ==========
Standard cells    50,000 x 0.146 um2    7,300
256x128 macros    6 x 16.72 x 84.00 um  8,427
256x64 macros     2 x 16.72 x 42.00 um  1,404
Cells and macros                        17,131
Core at 47%       17,131 / 0.47         36,450
Core, 3:2         234 x 156 um          36,504
================  ====================  ==========

The estimate's core of 234 x 156 um is at 46.9% utilization. The outline is fixed
at RTL freeze from the measured synthesis cell area and the LEF macro area.

The synthesized netlist of the eight-lane engine has 63,635 cells of
8,612 um2, so the estimate's core is 50.5% full before placement and 52.7%
after it. The outline of RTL freeze is derived from the measured area in the
following table, and the flow uses it.

==================  ========================  ==========
Item                Calculation               Area (um2)
==================  ========================  ==========
Standard cells      synthesized netlist       8,612
Macros              LEF area, as above        9,831
Cells and macros                              18,443
Core at 47%         18,443 / 0.47             39,241
Core, 3:2           243.00 x 162.00 um        39,366
Die, 3:2            246.24 x 164.16 um        40,423
==================  ========================  ==========

The core of 243 x 162 um (4,500 sites of 0.054 um by 600 rows of 0.27 um)
starts at 46.85% utilization, and the die keeps the 1.62 um and 1.08 um
margins of the estimate's. Scan flops, taps and placement buffers raise the
placed figure to 48.9%.

9.2 Macros and channels
-----------------------

The macros form one row along the north edge, 84 um tall (one 256x128 macro,
or the two 256x64 macros stacked 1.08 um apart, 85.1 um), and the logic fills
the band below them and the channels between them. The macro pins are on M4 along one long
side of each macro. The orientation turns them towards the logic they serve,
as given in the following table (x is the west edge of the macro, measured
from the west edge of the core).

===========================================  ===========  ======  =============================
Macros                                       Orientation  x (um)  Pins face
===========================================  ===========  ======  =============================
``u_weight_bank0`` above ``u_weight_bank1``  MY           24      east (1.08 um apart)
``u_pong_bank0``                             MY           46      east, across ``u_ping_bank0``
``u_ping_bank0``                             MY           67      east, into the center channel
``u_ping_bank1``                             R0           128     west, into the center channel
``u_pong_bank1``                             R0           149     west, across ``u_ping_bank1``
``u_dose_bank0``                             MY           172     east, into the dose channel
``u_dose_bank1``                             R0           201     west, into the dose channel
===========================================  ===========  ======  =============================

The macros are 16.72 um wide, which leaves the channels and bands of the
following table.

==========================  ======  ======  ==========
Space                       From x  To x    Width (um)
==========================  ======  ======  ==========
West band                   0       24.00   24.00
Weight to pong bank 0       40.72   46.00   5.28
Pong bank 0 to ping bank 0  62.72   67.00   4.28
Center channel              83.72   128.00  44.28
Ping bank 1 to pong bank 1  144.72  149.00  4.28
Pong bank 1 to dose bank 0  165.72  172.00  6.28
Dose channel                188.72  201.00  12.28
East band                   217.72  243.00  25.28
==========================  ======  ======  ==========

The 256-bit read from both ping banks meets the partial sums of every lane in
the center channel, where 1,068 macro nets of the four term banks land. Only
the row filter's read registers, staging and pre-adders are placed there. The
whole row filter, about 1,800 um2, would make the channel 55 to 60% dense
while the rest of the core is near 24%, so its adder trees, the column filter
and the term stage are placed in the south band. Ingest and the APB registers
take the west band, and output packing the dose channel and the east band.

The pong banks face the narrow gaps behind the ping banks, and their 266
signal nets each cross the ping bank to the center channel on M6, the only
horizontal layer among M5 to M7. The 84 um height of a ping bank holds 1,312
M6 tracks at the 64 nm pitch, so one pong bank uses about 20% of them. The M6
power straps over the ping banks are kept sparse to leave these tracks free.

9.3 Pins
--------

The pins are placed on two edges, as counted in the following table.

====  =======================================================  ====
Edge  Interfaces                                               Pins
====  =======================================================  ====
West  clock and reset (4), coverage (67), APB (81), scan (66)  218
East  dose (131)                                               131
====  =======================================================  ====

9.4 Layers and power grid
-------------------------

Signals are routed on M1 to M7, and M8 and M9 carry only power. The grid layers are
listed in the following table.

======  ====================================================================
Layer   Use
======  ====================================================================
M1, M2  standard-cell rails
M5, M6  straps over the core; over each macro, M5 straps across its M4
        supply pins and M6 straps (four times sparser over the ping banks,
        which the pong nets cross on M6)
M7      straps, 0.544 um wide, at a 21.6 um pitch for each rail over the core
        and at 8 um over each macro, which join the M6 straps to M8
M8, M9  straps, with the block's supply pins on M9
======  ====================================================================

Static IR drop is at most 3% per rail. The analysis uses the power of the
final netlist on the workload run and 3.0 mW for each 256x128 macro and
1.8 mW for each 256x64 macro, 21.6 mW for all eight. These macro figures are
estimates.

9.5 Hold buffers
----------------

The SRAM inputs need about 63 ps of hold at FF (50 ps derated by 10%, plus
8 ps of uncertainty) against 29 ps of scan-flop clock-to-output. The eight
macros have 976 input pins besides their clocks (138 on each 256x128 macro
and 74 on each 256x64 macro). About three buffers per pin, some 2,900 cells,
are budgeted within the cell estimate and placed in the channels ahead of the
crossings.

10 Verification
===============

10.1 Model and test vectors
---------------------------

A bit-exact reference model in ``model/`` implements Section 2 and writes the
test vectors to ``tests/cases/`` (``make cases``). The vector files are read by
the testbench with ``$readmemh`` and are described in the following table.

+------------------+--------------------------------------------------------------------------------------+
| File             | Contents                                                                             |
+==================+======================================================================================+
| ``params.hex``   | One line of 16 hex digits per case: [7:0] ratio, [15:8] terms (1 to 4), [31:16]      |
|                  | number of expected output words, [47:32] number of input words to send (512 for a    |
|                  | full tile, k for a short tile whose ``cov_last`` is on word k - 1), [63:48] zero     |
+------------------+--------------------------------------------------------------------------------------+
| ``coverage.hex`` | 512 lines of 16 hex digits per case, the coverage words in port order. For a short   |
|                  | case, words k to 511 are zero and are not sent.                                      |
+------------------+--------------------------------------------------------------------------------------+
| ``dose.hex``     | 392 lines of 32 hex digits per case, the expected output words in port order, padded |
|                  | with zeros to 392                                                                    |
+------------------+--------------------------------------------------------------------------------------+
| ``dosemax.hex``  | One line of 4 hex digits per case, the largest cell of the expected output words     |
|                  | (DOSEMAX, release 1.1)                                                               |
+------------------+--------------------------------------------------------------------------------------+

10.2 Testbench
--------------

The self-checking top-level testbench ``pec_engine_tb`` is written from this
specification by an engineer other than the RTL's author. It uses the SRAM
models of Section 6.3 and compares every output word with the model. Its runs
are selected by plusargs and listed in the following table.

+------------------------------------+--------------------------------------------------------------------+
| Run                                | Covers                                                             |
+====================================+====================================================================+
| ``+test=workload``                 | Sustained four-term tiles with continuous input and ``dose_ready`` |
|                                    | high. Prints ``FIGURE tile_cycles N`` for the longest tile and     |
|                                    | gives the activity for power.                                      |
+------------------------------------+--------------------------------------------------------------------+
| ``+test=terms``                    | Tiles of 1, 2, 3 and 4 terms with random coverage and ratios, back |
|                                    | to back with different parameters                                  |
+------------------------------------+--------------------------------------------------------------------+
| ``+test=extremes``                 | Ratio 0 and 255, full and zero coverage, ``dose_ready`` high,      |
|                                    | every word exactly once and one a cycle                            |
+------------------------------------+--------------------------------------------------------------------+
| ``+test=stalls +seed=1``,          | Random back-pressure on ``dose_ready`` and random gaps on          |
| ``+test=stalls +seed=2``           | ``cov_valid``                                                      |
+------------------------------------+--------------------------------------------------------------------+
| ``+test=registers``                | Every register, back-to-back zero-wait accesses, undefined         |
|                                    | addresses, TERMS 0 and 5 with PSLVERR, CONFIG_VALID falling on a   |
|                                    | write and rising after the transfer                                |
+------------------------------------+--------------------------------------------------------------------+
| ``+test=framing``                  | Short tile, long tile, early ``cov_last`` with a TERMS change      |
|                                    | pending and the next tile right behind it                          |
+------------------------------------+--------------------------------------------------------------------+
| ``+test=core_reset``               | Core reset alone in mid-tile after an odd number of tiles and      |
|                                    | errors, at several phases against ``pclk``, with and without a     |
|                                    | source reset, an access in the first cycle after the reset, no     |
|                                    | transfer accepted in reset, resets of 4 and 6 cycles swept across  |
|                                    | a status transfer in 0.43 ns steps                                 |
+------------------------------------+--------------------------------------------------------------------+
| ``+test=apb_reset``                | APB reset alone in mid-tile after an odd number of tiles and       |
|                                    | errors, no new tile until ENABLE is written, an APB access in the  |
|                                    | first cycle after the reset, a SHORT_TILE event 25 to 55 ns ahead  |
|                                    | of the reset in six phases of a status transfer                    |
+------------------------------------+--------------------------------------------------------------------+
| ``+test=collisions``               | W1C of an ERROR bit swept across the arrival of a new error of the |
|                                    | same kind, register writes meeting a tile start                    |
+------------------------------------+--------------------------------------------------------------------+

10.3 Sign-off and project scripts
---------------------------------

Sign-off is run by the installed ``signoff`` command with the configuration in
``signoff/``. It covers the testbench on the RTL and on both netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in both
modes at the slow and fast corners, the port budgets, the layout, the power
grid, static IR drop, DRC and LVS. The project's own scripts cover the
remaining targets, as listed in the following table.

+--------------------------+--------------------------------------------------------------------------+
| Script                   | Checks                                                                   |
+==========================+==========================================================================+
| Term-loop latency script | Term loop from the SRAM wrapper pins in simulation, at most 20 cycles    |
+--------------------------+--------------------------------------------------------------------------+
| Floorplan check          | Utilization, keep-outs, pin sides, macro orientation, scan chains,       |
|                          | routing layers and the SLVT share, on the placed design and the flow     |
|                          | settings                                                                 |
+--------------------------+--------------------------------------------------------------------------+
| Scan shift simulation    | Shift through every chain in the ``shift`` mode                          |
+--------------------------+--------------------------------------------------------------------------+
| Four-state run           | Short Icarus simulation in which no control output is unknown after      |
|                          | reset                                                                    |
+--------------------------+--------------------------------------------------------------------------+
| Bench fault runs         | The bench on copies of the RTL with one fault planted in each, with      |
|                          | three internal checks bound into the design and with a ``pec_sync``      |
|                          | model that adds a cycle at random. Every planted fault must be caught    |
|                          | and every bench run must pass on the unmodified RTL with the checks.     |
+--------------------------+--------------------------------------------------------------------------+

The sign-off bench must not reach inside the design, because it also runs on
the netlists, so the internal checks are bound only in the bench fault runs
(``make bench-faults``). They check that the status record is unchanged from
its request to its capture (Section Resets), that no take from a filled skid
buffer meets a port word (Section Skid buffer) and that the row buffer loads
only in the INGEST phase (Section Clock gates).

Figures that rest on the SRAM abstract views or on their typical-only timing
model are estimates.

11 Release 1.1: DOSEMAX
=======================

11.1 Function
-------------

Release 1.1 adds one read-only register, DOSEMAX at offset 0x18, and sets the
block identifier to 0x5045_4302 (version 2). DOSEMAX[15:0] holds the largest
dose, unsigned Q2.14, among the cells that the dose output carried for the
last completed tile, which is the interior of its last term. Bits [31:16]
read 0, and the reset value is 0. The writer reads it to set the shot-time
range of the stripe before the next tile is exposed. Nothing else changes at
the ports, and the tile time is unchanged.

DOSEMAX is loaded from the status record that carries the tile-done event,
on the same ``pclk`` edge at which TILES increments. Once TILES has changed,
DOSEMAX therefore holds the maximum of the tile that TILES last counted, and
keeps it for at least one tile time. In each reset case DOSEMAX behaves as
TILES does (Section 8.2). A core reset alone keeps it, and a tile cut by that
reset never reaches it. An APB reset alone clears it, and the first record
after that reset only sets the reference, so a tile in progress that
completes later loads its maximum.

11.2 Pipeline
-------------

The maximum is taken in a new unit, ``pec_dose_max`` (``u_dose_max``), on
the ungated ``clk`` and the core reset. Its input is the 128-bit word where
it enters the output FIFO (the FIFO entry of ``pec_output`` without its last
flag), with the FIFO push as valid and the last flag that is pushed with the
word (``out_rd_last``, bit 128 of the entry), so all 129 bits of the entry are
taken on the push edge. The unit never
reads ``dose_ready`` or the port registers, so the dose port's paths are
unchanged. The stages are given in the following table, where e0 is the edge
at which the word is pushed into the FIFO.

=====  ====  =====================================================  ===============
Stage  Edge  Operation                                              Flops
=====  ====  =====================================================  ===============
0      e0    word, valid and last captured, data without enable     128 + 2
1      e1    four pairwise maxima of the eight cells                64 + 2
2      e2    two maxima of the four                                 32 + 2
3      e3    maximum of the two and of the running maximum. On a    16 + 16
             word without last it becomes the running maximum. On
             the last word it becomes the tile maximum and the
             running maximum returns to 0.
=====  ====  =====================================================  ===============

Each stage holds one unsigned 16-bit comparison and a select. Stage 3 compares
the two inputs and the running maximum pairwise in parallel and selects one
of the three, so it has the depth of one comparison. The core reset clears
the valid flags and the running maximum. Data flops have no reset, and the
tile maximum is read only through a record that carries a tile event.

The tile-done event cannot come before edge e3 + 1. The last word is pushed
at e0, leaves the FIFO no earlier than e1, is accepted no earlier than the
cycle after e1, which sets the output's done flag at e2, and the sequencer
raises the tile-done event at e3, so the event toggle changes at e4. The tile
maximum is therefore stable one cycle before the toggle, and any record
that carries the toggle carries that tile's maximum. An assertion in
``pec_dose_max`` checks that the pipeline holds no valid word when the
tile-done event is raised.

11.3 Status record and register
-------------------------------

The status record grows from 5 to 21 bits. Bits [20:5] carry the tile
maximum, loaded with the other fields at each record load and held like them
from the request to the capture. The APB side keeps the record's bits in
``status_record`` and loads DOSEMAX from bits [20:5] whenever it counts a
tile event. The crossing is the existing qualified crossing of the status
bundle, with 16 more data bits and no new synchronizer. The APB decode
accepts offsets 0x00 to 0x18, so an access at 0x18 no longer gives PSLVERR,
and an access above 0x18 still does.

11.4 Cost and placement
-----------------------

The change adds about 310 flops: 262 in ``u_dose_max`` and 48 in
``u_apb_regs`` (16 record bits on each side of the crossing and DOSEMAX).
The comparisons and selects add some 600 gates, and the read multiplexer
and address decode change for PRDATA[15:0] and PSLVERR. The patch's own
synthesized cell count is given in Section 11.5.

The ECO places only new and resized cells, in the free rows near their
loads, and holds every release cell where it is. Stages 0 to 3 go south of
the dose banks beside the output FIFO, whose word they read. The 16 record
bits of the ``clk`` side stand beside the status sender of ``u_apb_regs``,
and the ``pclk`` record bits, DOSEMAX and the new read multiplexer beside
the APB registers at the west edge. The tile maximum crosses the die to the
status sender as an ordinary ``clk`` path with a whole cycle. New flops are
SDFH scan flops stitched into the middle of the nearest chain of their
clock, never at a chain end, with every chain kept at 400 flops or fewer.

No release leaf net takes a new ``clk`` flop, and at most one release clock
net takes a new pin: a few new clock pins on a leaf of the port registers,
which are within 26 ps of the mean arrival at SS in release 1.0, would take
the rest of the 30 ps. The new ``clk`` flops have a tree of their own
(Section 11.5, step 3) whose root hangs on ``clknet_2_0_0_clk_regs``. An
earlier form fed each new leaf buffer from the input net of the nearest
release leaf buffer; in ECO run 28 four of them shared one trunk net, which
put 17 ``u_output/dose_data`` port registers at up to +30.5 ps of the mean
at FF. The ``pclk`` port registers are within 2 ps of their mean, so the
new ``pclk`` flops join the nearest ``pclk`` leaves, at most eight a leaf.
The port-register arrivals are checked again at SS, TT and FF on the ECO's
database.

11.5 Patch size and ECO
-----------------------

The patch is synthesized as the release was, and the modules whose source
files it leaves unchanged keep the release's netlist (``make dosemax-synth``).
Yosys numbers its internal cells from one counter across the design, so the
new unit renumbers the modules synthesized after it, and ABC then maps some
of them differently although their RTL is the same. The patch's own cells
are those of the changed modules, listed in the following table against the
release (``runs/cell_count.py``).

=====================  =======================  ========  ========  ========
Unit                   Instance                 Release   Patched   Added
=====================  =======================  ========  ========  ========
Output packing         ``u_output``             3,775     3,845     70
APB registers          ``u_apb_regs``           518       760       242
Dose maximum           ``u_dose_max``           0         1,268     1,268
Total                                           63,650    65,230    1,580
=====================  =======================  ========  ========  ========

The patch adds 1,580 cells, 310 of them flops. The ECO's sign-off holds the
cells that it adds to twice that figure, 3,160.

The ECO starts from release 1.0's final database and runs these steps, each
in a session of its own (``make dosemax-eco``):

1. Each register of the patched netlist is compared with the release
   netlist's. A register whose next-state cone differs in structure is
   simulated on 65,536 random patterns of the register outputs and ports and
   then proved equal by SAT. Registers that are new or whose function
   changed take their whole cone from the patched netlist into the release
   database, and the old cone's gates that then drive nothing are removed.
2. The new ``pclk`` flops join the nearest ``pclk`` leaves, and every new
   flop is stitched into the middle of its nearest chain (Section 11.4).
3. Only the new cells are legalized, with every release cell locked and a
   blockage over the SRAM band, so that they go into the rows below the
   SRAMs and not into the channels between the banks. The new ``clk`` flops
   then get a clock tree of their own, cut on their legal places: leaves of
   at most 18 flops within 20 um (BUFx12f), branches of at most eight
   leaves (BUFx16f) and one root (BUFx24), which takes the only new pin on
   a release clock net, ``clknet_2_0_0_clk_regs``. That net has one load
   and ends beside the new cells' west end, and three buffer stages from
   it bring the new flops near the mean register arrival. A second pass
   legalizes the new buffers alone. The worst new paths and a picture of
   the new cells are written before any repair, and
   ``make dosemax-clock-screen`` estimates the port registers' arrivals on
   placement parasitics against release 1.0's.
4. Slew, setup and hold are repaired with 9 ps of hold margin and the clk
   inputs also counted from sign-off's fast-corner reference register, the
   changed nets are routed, and the same repair runs again on the extraction
   of the routed database.

12 Release 1.2: Base with Spare Cells
=====================================

12.1 Base
---------

Release 1.2 has exactly the function of release 1.1 (Section 11), with the
block identifier 0x5045_4302. It is built by the full flow from the patched
RTL of release 1.1, with the settings of release 1.0, and is not an ECO of
either database. It fills the slot of releases 1.0 and 1.1: the die, core,
ports, pin shapes and pin order, the SRAM places and the power grid are
those of release 1.0. Sign-off holds it to them with a frozen check whose
start is release 1.0's die, rows, SRAM placements and pins, written from
release 1.0's final DEF (``make base2-start``) and kept under ``base2/``, so
that the check needs no release 1.0 build.

The scan architecture of Section 8.4 holds, with the spare flops of
Section 12.2 on the chains.

12.2 Spare cells
----------------

The spares are sized for the fixes that a metal-only ECO of this block is
expected to need: a changed condition or enable (an inverter and a NAND,
NOR or AND-OR term), a select on a data or status bit (an AND-OR with an
inverter, since the library has no 2:1 multiplexer), a polarity or parity
fix (XOR, XNOR), a hold or drive fix (buffers) and one to three register
stages on ``clk``, or a sticky or qualified status bit on ``pclk``. Such a
fix takes a few flops and some tens of gates next to the logic that it
changes, so every unit needs a cluster within a short wire.

Each cluster holds the cells of the following table. All are LVT, the
flavour of the flops and of the clock tree.

=====================  =====  ==========================================
Cell                   Count  Use
=====================  =====  ==========================================
INVx2, INVx4           3, 1   inversions, select complements
BUFx2, BUFx4           2, 1   hold delay, drive of a longer wire
NAND2x1, NAND3x1       3, 1   enable and qualifier terms
NOR2x1, NOR3x1         3, 1   enable and qualifier terms
AOI21x1, AOI22x1       2, 2   and-or terms, inverted
OAI21x1, OAI22x1       2, 2   or-and terms, inverted
AO22x1                 3      2:1 select with an inverter, or the hold
                              select of a spare flop
XOR2x1, XNOR2x1        1, 1   polarity and parity
TIEHIx1                1      a constant 1 for a changed input
SDFHx1 on ``clk``      3      register stages
=====================  =====  ==========================================

The spare flops are clocked from the ungated ``clk`` root. Most of the
block's flops (85%) stand behind the three unit clock gates, so a stage added
in a gated unit must hold whenever its gate is closed. It does so with one
of the cluster's AO22 selects and an inverter, the select driven by the
gate's enable and the other side by the flop's own QN, which is why a
cluster has one AO22 for each spare flop. The cluster has no spare clock
gate. The four clusters nearest the centroid of the ``pclk`` registers hold
two more SDFHx1 flops on ``pclk``. The ``pclk`` registers stand at the west
edge with the APB pins, and spare flops spread over the whole block would
lengthen the ``pclk`` tree to no use. The kit has no metal-programmable
cells, and the fill already holds decap cells, so neither is spared.

The cluster centers lie on a lattice of 40.5 x 13.5 um over the core, six
columns by twelve rows. In each lattice cell the free point nearest its
middle is taken, searched in rings of 1 um. A point is free where rows
pass under it and 3 um to each side and no blockage covers it, so that the
cluster legalizes beside its center and not over a macro. This gives one
cluster in each of the 66 lattice cells that hold rows, the channels
between the macros included, and puts every row site within 27 um (half a
pitch in x plus half in y) of a cluster center. Clusters also stand in the
empty south corners, where few cells are placed, since the lattice follows
the rows rather than the logic. The cost of a leg of that length is given
in Section 12.3.

=============================  ==============  ===========
Item                           Count           Area (um2)
=============================  ==============  ===========
Gates, 29 a cluster            1,914           210.7
``clk`` flops, 3 a cluster     198             72.2
``pclk`` flops, in 4 clusters  8               2.9
Tie-low cells, 4 a cluster     264             11.5
Total                          2,384           297.3
=============================  ==============  ===========

The spares are added after global placement (``base2/spares.tcl``), with
every input but the flops' clock and scan pins tied low in groups of at
most 20 on tie cells of their own, and are then legalized, clocked,
repaired and routed with the rest of the design. Gates and tie cells are
set dont_touch, so that no repair sizes or removes them. The flops are left
free, because the clock tree builder will not hang a dont_touch flop on a
leaf, and no repair resizes them, because every SDF cell is dont_use in the
flow. They take their place in the clock tree like any other sink.

Each spare flop is put into the chain of its clock right after the nearest
design flop whose QN drives the next flop's SI, and its SE is taken from
that flop. No two spare flops follow the same design flop, so a chain never
runs from one cluster to another. No chain end moves, so the port-register
paths of Section 8.4 are unchanged, and the spare flops are tested by the
scan patterns like the rest. A spare flop used by an ECO keeps its scan
pins and its place in the chain, and only its D and QN change.

The final database is checked against the list written at insertion
(``make base2-spares``). Every spare must be there with its cell and within
8 um of its cluster center. Gates and ties must keep dont_touch, every gate
input its tie and every gate output no load, and each tie net its own tie
cell. Each spare flop must have its D tied and be clocked from its port
through buffers and inverters only. Every row site must lie within 30 um of
a cluster as placed. Sign-off plants three faults in a copy of the final
database (an input untied, a spare removed, a spare flop moved behind a
clock gate), and the check must fail on each. The list of spares, with
cell, cluster, place, clock, clock net and the flop ahead in the chain, is
handed off with the views (``pec_engine_spares.csv``).

12.3 Cost of a spare
--------------------

A spare costs the delay of the leg that reaches it. The cost of one leg,
each spare driving one NAND2x1 input over the flow's signal wire (32.3 ohm
and 0.173 fF per um) at SS without derates, is given in the following
table in ps, as the delay less that of a leg of 0 um
(``make base2-spare-trials``, wire trial, run 32).

========  ==============  ====================  ====================
Spare     Slowest input   Cost at 27 um         Cost at 33.75 um
========  ==============  ====================  ====================
INVx2     A               19.6                  24.0
BUFx2     A               13.2                  16.5
BUFx4     A               9.2                   11.8
NAND2x1   A               28.6                  35.5
NOR2x1    B               29.5                  36.3
AOI22x1   A1              27.0                  33.7
OAI22x1   B2              27.1                  33.8
AO22x1    A2              26.5                  33.4
XOR2x1    A               20.8                  27.4
========  ==============  ====================  ====================

At the reach of 27 um a leg costs at most 30 ps, with at most 85 ps of slew
at its far end, and the trial holds every spare to that. A spare spliced into
a path adds a leg in and a leg out and its own arc. Spliced in front of 30
register inputs with 100 to 300 ps of setup slack on run 32's final
database, an AO22x1 cost 48 ps on average and 70 ps at most, and every path
kept setup. The ``u_ingest/port_data`` registers, with 6 to 15 ps, cannot
take a spare in front of their D pins, since their budgets are the ASIC's.

A held stage in a gated unit (Section 12.2) needs more than its AO22 and
inverter. On run 32's final database, such a stage behind the term gate read
-28.3 ps of hold at FF on its data input before any repair, since the
ungated clock reaches the spare flop about 72 ps after the term leaf reaches
the register that feeds it, and the 136 um branch of the gate's enable to
the select brought the clock gate's enable check to -33.2 ps. The stage
therefore takes the cluster's BUFx2 spares as hold delay and its BUFx4 on
the enable branch, and the held-flop trial, which times the bare stage, fails
on the final database.

.. =============================================================================
.. design_review.rst : review findings and their fixes
.. =============================================================================

=============================
pec_engine Design Review
=============================

1 Plan review
=============

The plan of ``pec_engine`` was reviewed before design work began, against the
requirements alone. The review read it three ways (ordinary operation, limits
with errors and mode changes, and budgets), worked concrete cases through it
and recomputed its budgets. Every finding is fixed in the design.

The findings are listed in the following table. Bench runs are those of
``pec_engine_tb`` (pec_engine Design Specification, Section 10.2), and sign-off
checks are named by their group and check.

+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| #   | Finding        | Failing case              | Severity | Fix                     | Covered by            |
+=====+================+===========================+==========+=========================+=======================+
| R1  | Registered     | A word transferred at one | serious  | ``dose_ready`` drives   | ``+test=extremes``,   |
|     | ``dose_ready`` | edge is seen by the port  |          | the port register load  | ``+test=stalls        |
|     | breaks the     | register only at the next |          | enable and the FIFO pop | +seed=1`` and         |
|     | dose handshake | and is sent twice, or the |          | directly. A registered  | ``+seed=2``, signoff  |
|     |                | output rate halves to 256 |          | copy only paces the     | timing (port budgets) |
|     |                | cycles for four terms.    |          | dose reads.             |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R2  | Zero-wait APB  | A STATUS read loads       | serious  | The setup-phase inputs  | ``+test=registers``,  |
|     | read           | PRDATA from the idle bus  |          | reach the PRDATA,       | signoff timing (port  |
|     | impossible     | and returns the previous  |          | PREADY and PSLVERR      | budgets)              |
|     | with flops on  | value with PREADY high.   |          | flops through the       |                       |
|     | the APB inputs | PSLVERR fails the same    |          | decode.                 |                       |
|     |                | way.                      |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R3  | Event toggles  | After one tile and one    | serious  | The first status record | ``+test=core_reset``, |
|     | count false    | cleared short-tile error, |          | after either reset      | ``+test=apb_reset``   |
|     | events after a | a core reset alone zeroes |          | carries a restart mark  |                       |
|     | reset of one   | the toggles and TILES and |          | and only sets the       |                       |
|     | domain         | SHORT_TILE take a false   |          | reference. A reset      |                       |
|     |                | event. An APB reset alone |          | clears a bundle's       |                       |
|     |                | does the reverse.         |          | request, never its      |                       |
|     |                |                           |          | data.                   |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R4  | An APB reset   | With ``presetn`` held low | serious  | The synchronized APB    | ``+test=apb_reset``   |
|     | alone does not | during an output phase,   |          | reset crosses into clk  |                       |
|     | stop the next  | the core keeps ENABLE 1   |          | and clears the core     |                       |
|     | tile           | and takes the next tile   |          | copy of ENABLE and its  |                       |
|     |                | with stale TERMS and      |          | configuration.          |                       |
|     |                | RATIO.                    |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R5  | Synchronous    | The output FIFO gate is   | serious  | Every clock gate is     | signoff function      |
|     | reset never    | closed in reset, the FIFO |          | also open while the     | (gatesim), four-state |
|     | reaches flops  | pointers keep stale       |          | core reset is asserted. | run                   |
|     | behind a       | values and ``dose_last``  |          |                         |                       |
|     | closed clock   | is misplaced. The same    |          |                         |                       |
|     | gate           | happens after a scan      |          |                         |                       |
|     |                | shift.                    |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R6  | The kit's SRAM | u(2) is ORed over u(0),   | serious  | The project's own model | ``+test=terms``,      |
|     | model ORs      | the second term's dose    |          | for both macros         | signoff function      |
|     | writes         | over the first and each   |          | overwrites, reads       | (bench, gatesim)      |
|     |                | tile's weights over the   |          | before write and gives  |                       |
|     |                | last.                     |          | unknown data after a    |                       |
|     |                |                           |          | cycle with chip enable  |                       |
|     |                |                           |          | low.                    |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R7  | An early       | TERMS is changed from 4   | serious  | The word beyond the     | ``+test=framing``     |
|     | ``cov_last``   | to 1 during a tile that   |          | last is held in the     |                       |
|     | lets the next  | ends early, and the next  |          | skid buffer, and the    |                       |
|     | tile's first   | tile's first word,        |          | snapshot is taken when  |                       |
|     | word retake    | accepted at once, makes   |          | it leaves.              |                       |
|     | the snapshot   | the ending tile run one   |          |                         |                       |
|     |                | term.                     |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R8  | A core reset   | The source goes on after  | minor    | The interface           | ``+test=core_reset``  |
|     | alone in       | the reset with the rest   |          | specification states    |                       |
|     | mid-tile       | of its tile, which the    |          | that the first word     |                       |
|     | frames a       | core takes as a new tile. |          | after a core reset      |                       |
|     | fragment as a  |                           |          | starts a tile, and that |                       |
|     | tile           |                           |          | a fragment is processed |                       |
|     |                |                           |          | as a short tile and     |                       |
|     |                |                           |          | flagged.                |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R9  | Reset gating   | Flop, AND gate and driver | minor    | Separate copies of the  | signoff timing (port  |
|     | of             | leave about 130 ps for a  |          | reset synchronizer at   | budgets, clocks)      |
|     | ``cov_ready``  | reset net that also feeds |          | the port edges drive    |                       |
|     | eats the 578   | about 10,000 flops.       |          | only the port gates.    |                       |
|     | ps budget      |                           |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R10 | SRAM input     | Each of 976 SRAM input    | minor    | About 2,900 hold        | signoff timing        |
|     | hold at FF     | pins needs about 63 ps of |          | buffers budgeted and    | (slack, hold at FF),  |
|     | missing from   | hold against 29 ps of     |          | placed in the channels  | signoff layout        |
|     | the cell and   | clock-to-output, about    |          | ahead of the crossings. | (placement)           |
|     | channel budget | three buffers each.       |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R11 | The pong       | M5 and M7 run north to    | minor    | M6 named for the        | Global-route          |
|     | crossing has   | south, so the 266 nets of |          | crossing, with sparse   | congestion of the     |
|     | one horizontal | each pong bank cross the  |          | straps over the ping    | flow, signoff layout  |
|     | layer          | ping bank on M6 alone,    |          | banks.                  | (routing)             |
|     |                | which also carries        |          |                         |                       |
|     |                | straps.                   |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R12 | Term-loop      | The row filter and the    | minor    | Stage table corrected   | Term-loop latency     |
|     | stage counts   | term stage listed four    |          | to 16 cycles, with the  | script                |
|     | did not add up | steps each but counted    |          | dose add alongside the  |                       |
|     |                | three, so the loop is 16  |          | multiply.               |                       |
|     |                | cycles, not 15.           |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R13 | Center channel | The whole row filter in   | minor    | Only read registers,    | Placement density and |
|     | far denser     | the center channel is 55  |          | staging and pre-adders  | global-route          |
|     | than the rest  | to 60% dense against      |          | in the channel. Adder   | congestion of the     |
|     |                | about 24% elsewhere, with |          | trees, column filter    | flow, floorplan check |
|     |                | 1,068 macro nets landing  |          | and term stage in the   |                       |
|     |                | there.                    |          | south band.             |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+
| R14 | Liberty        | An outline sized from the | minor    | The outline uses the    | Floorplan check       |
|     | understates    | Liberty area of 9,632 um2 |          | LEF macro area.         | (utilization)         |
|     | the macro area | instead of the LEF area   |          |                         |                       |
|     |                | of 9,831 um2 lands at     |          |                         |                       |
|     |                | 47.55%.                   |          |                         |                       |
+-----+----------------+---------------------------+----------+-------------------------+-----------------------+

The review found the following sound: the arithmetic ranges, the 4 x 2 block
layout with its bank and address mapping, the SRAM schedule per row pair, the
term and output word counts, the four-term tile estimate of 1,912 cycles, the
SRAM read path, the pin counts per edge and the outline arithmetic. The IR
drop and the SLVT share were not reviewed, since the plan gave no strap
pitches and no threshold-voltage mix.

2 Second review
===============

A second reading of the plan against the requirements found four more cases
in the clock-domain crossings and the resets, with nothing run. Each case was
then made a directed check of the testbench and run on the design. The cases
are listed in the following table, each with the fix in the design and the
check that covers it.

+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| #  | Finding        | Failing case              | Severity | Fix                     | Covered by            |
+====+================+===========================+==========+=========================+=======================+
| C1 | CONFIG_VALID   | CONFIG_VALID reads 1      | serious  | Cleared by every        | ``+test=registers``,  |
|    | can be stale   | after a CTRL write        |          | accepted CTRL or RATIO  | ``+test=core_reset``  |
|    |                | because a transfer loaded |          | write, by the APB reset |                       |
|    |                | before the write is       |          | and by a marked status  |                       |
|    |                | acknowledged after it, or |          | record. Set only by the |                       |
|    |                | after a core reset alone  |          | acknowledgement of a    |                       |
|    |                | has cleared the core's    |          | transfer loaded after   |                       |
|    |                | copy. A tile started then |          | the last clear, and the |                       |
|    |                | uses old values.          |          | clear wins on a shared  |                       |
|    |                |                           |          | edge.                   |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| C2 | Ports fall     | A reset asserted between  | serious  | Both edges of every     | ``+test=core_reset``, |
|    | asynchronously | clock edges lowers        |          | reset are synchronized, | ``+test=apb_reset``,  |
|    | on reset       | ``cov_ready``,            |          | so the port gates fall  | signoff logic         |
|    |                | ``dose_valid`` or         |          | on a clock edge. The    | (crossings)           |
|    |                | ``apb_pready`` within the |          | clocks must run during  |                       |
|    |                | partner's setup window,   |          | a reset of at least 4   |                       |
|    |                | and the two sides         |          | cycles.                 |                       |
|    |                | disagree about a          |          |                         |                       |
|    |                | transfer.                 |          |                         |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| C3 | A status       | A core reset in the       | serious  | After a core reset the  | ``+test=core_reset``  |
|    | transfer is    | middle of a status        |          | sender keeps its        |                       |
|    | corrupted by a | handshake lets the sender |          | request low and its     |                       |
|    | core reset     | start the marked record   |          | data unchanged for 64   |                       |
|    |                | before the APB side has   |          | clk cycles, waits for   |                       |
|    |                | finished the interrupted  |          | the synchronized        |                       |
|    |                | transfer. The record is   |          | acknowledge to be low   |                       |
|    |                | missed or captured while  |          | and then loads the      |                       |
|    |                | it changes, and TILES or  |          | marked record.          |                       |
|    |                | ERROR take a false count. |          |                         |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| C4 | W1C loses an   | A write of 1 to           | serious  | The event wins and the  | ``+test=collisions``, |
|    | event that     | SHORT_TILE and a new      |          | bit stays 1.            | with an assertion in  |
|    | arrives on the | short-tile event meet on  |          |                         | ``pec_apb_regs``      |
|    | same edge      | one pclk edge, the clear  |          |                         |                       |
|    |                | wins and the new error is |          |                         |                       |
|    |                | lost.                     |          |                         |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+

The bench checks of C3 sweep core resets across a status transfer, among
them resets of 4 and 6 cycles in 0.43 ns steps, and find no false event. On
copies of ``pec_apb_regs`` they catch a hold cut to 20 cycles, and a hold of
28 cycles when a ``pec_sync`` model adds a third cycle at random. With the
hold removed altogether, the sender loads the marked record while the core is
still in reset, and the capture of the cut request takes the changing record
cleanly in a two-state simulation, so every bench run still passes. That
fault is caught only by an internal check of the bench fault runs, which the
sign-off bench cannot carry, and the weakness stays listed in
``signoff/pending``.

3 Findings of the design's own checks
=====================================

The checks of the design found two more faults after the reviews. They are
listed in the following table with their fixes.

+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| #  | Finding        | Failing case              | Severity | Fix                     | Covered by            |
+====+================+===========================+==========+=========================+=======================+
| D1 | The core can   | Both resets held for      | serious  | With both resets        | Four-state run        |
|    | capture an     | their minimum times: the  |          | asserted, ``rst_n``     | (``make four-state``) |
|    | unknown        | core leaves reset at      |          | stays low until         |                       |
|    | configuration  | about 7 ns, before the    |          | ``presetn`` has been    |                       |
|    | after both     | APB reset reaches the     |          | low for 4 pclk cycles   |                       |
|    | resets         | handshake flops at about  |          | (interface              |                       |
|    |                | 30 ns, and samples an     |          | specification, Section  |                       |
|    |                | unreset request.          |          | 8.1).                   |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| D2 | ``dose_last``  | The flop loads only when  | minor    | ``dose_last`` has a     | Four-state run        |
|    | unknown after  | a word leaves the output  |          | synchronous reset.      |                       |
|    | reset          | FIFO, so the port is      |          |                         |                       |
|    |                | unknown from power-on     |          |                         |                       |
|    |                | until the first word.     |          |                         |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+

4 Review of the release 1.1 plan
================================

The plan of the DOSEMAX register (pec_engine Design Specification, Section
11) was reviewed before the ECO ran, against the specification and the plan
alone. The review worked the fastest tile end, back-pressure, short, long and
cut tiles, each reset case and the APB decode through the plan, and
recomputed the stage timing, the flop count and the placement. It found the
latency, the reset behaviour, the crossing, the decode and the stage timing
sound. Its findings are listed in the following table.

+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| #  | Finding        | Failing case              | Severity | Fix                     | Covered by            |
+====+================+===========================+==========+=========================+=======================+
| E1 | No clock plan  | The new flops would join  | serious  | No release leaf takes a | ``make                |
|    | for the new    | the nearest free leaves.  |          | new ``clk`` flop. The   | port-arrival`` on the |
|    | flops          | Near the output FIFO      |          | ``clk`` flops get 16    | ECO database, signoff |
|    |                | these clock the dose port |          | leaf buffers of their   | timing (clocks)       |
|    |                | registers, which are      |          | own, each fed beside a  |                       |
|    |                | within 26 ps of the mean  |          | tree leaf buffer. The   |                       |
|    |                | arrival against a 30 ps   |          | 32 ``pclk`` flops join  |                       |
|    |                | limit. Eight more clock   |          | ``pclk`` leaves, whose  |                       |
|    |                | pins delay such a leaf by |          | port registers are      |                       |
|    |                | up to about 10 ps.        |          | within 2 ps of their    |                       |
|    |                |                           |          | mean.                   |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| E2 | Last flag one  | If the maximum took the   | serious  | The unit takes          | Every bench run       |
|    | word early     | flag raised when the last |          | ``out_rd_last``, the    | (DOSEMAX after each   |
|    |                | dose read is issued, two  |          | flag that is pushed     | tile), bench faults   |
|    |                | edges ahead of the push,  |          | into the FIFO with the  | of the maximum        |
|    |                | the tile maximum would    |          | word, so all 129 bits   |                       |
|    |                | close on word 126 of a    |          | of the entry are taken  |                       |
|    |                | four-term tile and word   |          | on one edge. Section    |                       |
|    |                | 127 would count for the   |          | 11.2 says so.           |                       |
|    |                | next tile.                |          |                         |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| E3 | Cell count     | Section 11.4 referred to  | minor    | Section 11.5 gives the  | ``make dosemax-synth``|
|    | missing        | a count that the          |          | patch's synthesized     |                       |
|    |                | specification did not     |          | cell count.             |                       |
|    |                | give.                     |          |                         |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+
| E4 | Interface      | The interface             | minor    | Register map, ID,       | ``+test=registers``   |
|    | specification  | specification gave ID     |          | PSLVERR table and the   | of the patched bench  |
|    | not updated    | version 1, a map ending   |          | ignored writes include  |                       |
|    |                | at 0x14 and PSLVERR above |          | DOSEMAX. The bench      |                       |
|    |                | 0x14, and the bench fault |          | fault check of the      |                       |
|    |                | check of the record held  |          | record covers all 21    |                       |
|    |                | 5 bits.                   |          | bits.                   |                       |
+----+----------------+---------------------------+----------+-------------------------+-----------------------+

The fix of E1 as first built fed each new leaf buffer from the input net of
the nearest release leaf buffer. ECO run 28 showed what that leaves open:
four new leaf buffers shared the trunk net ``net5988``, which slowed the
release leaves of the ``u_output/dose_data`` port registers to +30.5 ps of
the mean at FF, and one new leaf spread 18 flops over 40 um (73 ps of
clock-pin slew at TT). From run 29 the new flops have a tree of their own,
cut on their legal places, which takes one pin on one release net
(specification, Section 11.5, step 3). The covering checks are the same.

5 Review of the release 1.2 spare plan
======================================

The spare plan of release 1.2 (pec_engine Design Specification, Section
12.2) was reviewed by an engineer with no part in it, against the
specification, the insertion and check scripts and the first placement with
spares, before the release run. The review recomputed the count and area,
reran the cluster search on release 1.0's placement, timed one spare leg at
the slow corner and read release 1.1's slack distribution. It found the
count and area arithmetic, the coverage of the SRAM interfaces, the keeping
of the spares by dont_touch, the chain lengths and the leakage sound. Its
findings are listed in the following table. The plan as first reviewed had
33 clusters on a lattice of 40.5 x 27 um.

+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| #   | Finding         | Failing case               | Severity | Fix                        | Covered by                 |
+=====+=================+============================+==========+============================+============================+
| S1  | Wire cost       | The plan gave 25 ps for a  | serious  | The lattice pitch in y is  | the reach check at         |
|     | understated     | leg of 33.75 um. Timed, an |          | halved to 13.5 um, which   | insertion and on the       |
|     |                 | x1 spare took 30 to 37 ps, |          | brings every row site      | final database, and        |
|     |                 | so a splice at full reach  |          | within 27 um of a cluster  | ``base2/spare_trials.sh``  |
|     |                 | cost 90 to 100 ps, and 481 |          | (66 clusters). Section     | (wire and splice           |
|     |                 | ``clk`` endpoints of       |          | 12.3 gives the measured    | trials)                    |
|     |                 | release 1.1 have less than |          | cost.                      |                            |
|     |                 | 100 ps of setup slack.     |          |                            |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S2  | No usable spare | 85% of the ``clk`` flops   | serious  | One AO22 hold select for   | held-flop trial of         |
|     | flop for the    | stand behind unit clock    |          | each spare flop (three a   | ``base2/spare_trials.sh``  |
|     | gated units     | gates. A spare flop on the |          | cluster), with the gate's  |                            |
|     |                 | ungated root loads on      |          | enable as its select.      |                            |
|     |                 | every edge, and a cluster  |          | No spare clock gate        |                            |
|     |                 | had two AO22 for three     |          | (Section 12.2).            |                            |
|     |                 | flops.                     |          |                            |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S3  | Final spare     | The check did not trace    | serious  | The check traces each      | three planted faults of    |
|     | check partial   | the flops' clocks, D ties, |          | flop's clock to its port,  | the sign-off               |
|     | and never seen  | gate outputs, tie drivers  |          | and checks D ties, gate    | (``spare_input_untied``,   |
|     | to fail         | or distances, and had no   |          | outputs, tie drivers,      | ``spare_deleted``,         |
|     |                 | bad input.                 |          | distance and reach as      | ``spare_flop_gated``)      |
|     |                 |                            |          | placed.                    |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S4  | Grid follows    | Three corner clusters were | minor    | Kept, and stated in        | none                       |
|     | rows, not logic | nearest to 41 to 220 logic |          | Section 12.2: the lattice  |                            |
|     |                 | cells, against about 3,700 |          | covers every row.          |                            |
|     |                 | for the middle ones.       |          |                            |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S5  | Shallow mix     | One cluster within reach,  | minor    | The halved pitch puts two  | reach check                |
|     |                 | with one each of several   |          | clusters within about      |                            |
|     |                 | cell types.                |          | 27 um of most sites.       |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S6  | Reach check     | Limit 34.0 um against a    | minor    | Limit equal to the plan    | reach check                |
|     | loose           | plan of 33.75, sampled     |          | (27 um), sampled every     |                            |
|     |                 | every 2 um, centers 0.09   |          | 1 um, 3 um of free rows    |                            |
|     |                 | um from a row end, never   |          | around each center, and    |                            |
|     |                 | measured as placed.        |          | measured again as placed.  |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S7  | Hand-off list   | No chain position for the  | minor    | The list gives the flop    | ``make base2-spares``      |
|     | short           | spare flops.               |          | ahead of each spare flop   |                            |
|     |                 |                            |          | in its chain.              |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S8  | Spares chained  | 40 of 107 spare flops      | minor    | No two spare flops follow  | ``make base2-spares``      |
|     | onto spares     | followed another spare,    |          | the same design flop.      | (flop ahead in chain)      |
|     |                 | across clusters.           |          |                            |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S9  | Wording         | The gate count held the    | minor    | Reworded, and the dont_use | none                       |
|     |                 | TIEHI, and the flops are   |          | list named.                |                            |
|     |                 | kept from resizing by the  |          |                            |                            |
|     |                 | dont_use list.             |          |                            |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+
| S10 | Fill and        | Not addressed.             | minor    | Section 12.2 says the kit  | none                       |
|     | programmable    |                            |          | has none and the fill      |                            |
|     | cells           |                            |          | holds decap.               |                            |
+-----+-----------------+----------------------------+----------+----------------------------+----------------------------+

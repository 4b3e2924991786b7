.. =============================================================================
.. interface.rst : pec_engine ports, registers and reset behaviour
.. =============================================================================

===================================
pec_engine Interface Specification
===================================

1 Ports
=======

``pec_engine`` takes coverage tiles on a valid/ready input, returns the
corrected dose on a valid/ready output and is configured through a 32-bit APB
port. The coverage and dose ports run on ``clk``, the APB port on ``pclk``,
and the two clocks are asynchronous. Either clock may run slower than the
period given with its port below, as long as the ``pclk`` period is at least
one and at most 20 ``clk`` periods. The arithmetic behind the dose values is
given in the pec_engine Design Specification, Section 2.

The ports are listed by interface in the following table. The budget is the
delay outside the block, set as the maximum input or output delay against the
mean clock arrival at the port registers. The minimum input and output delay
is 0, every input is driven by a BUFx2_ASAP7_75t_L and every output drives
10 fF.

+-----------------+-----+-------+-----------+--------+----------------------------------------+
| Port            | Dir | Width | Clock     | Budget | Function                               |
+=================+=====+=======+===========+========+========================================+
| ``clk``         | in  | 1     |           |        | Core clock, 888.88 ps                  |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``rst_n``       | in  | 1     | clk       |        | Core reset, active low                 |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``cov_valid``   | in  | 1     | clk       | 578 ps | Coverage word valid                    |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``cov_data``    | in  | 64    | clk       | 578 ps | Eight coverage cells                   |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``cov_last``    | in  | 1     | clk       | 578 ps | Last word of a tile                    |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``cov_ready``   | out | 1     | clk       | 578 ps | Coverage word accepted                 |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``dose_valid``  | out | 1     | clk       | 400 ps | Dose word valid                        |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``dose_data``   | out | 128   | clk       | 400 ps | Eight dose cells                       |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``dose_last``   | out | 1     | clk       | 400 ps | Last word of a tile                    |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``dose_ready``  | in  | 1     | clk       | 400 ps | Dose word accepted                     |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``pclk``        | in  | 1     |           |        | APB clock, 10 ns                       |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``presetn``     | in  | 1     | pclk      |        | APB reset, active low                  |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``apb_psel``    | in  | 1     | pclk      | 5 ns   | APB select                             |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``apb_penable`` | in  | 1     | pclk      | 5 ns   | APB enable                             |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``apb_pwrite``  | in  | 1     | pclk      | 5 ns   | APB write                              |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``apb_paddr``   | in  | 12    | pclk      | 5 ns   | APB byte address                       |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``apb_pwdata``  | in  | 32    | pclk      | 5 ns   | APB write data                         |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``apb_prdata``  | out | 32    | pclk      | 5 ns   | APB read data                          |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``apb_pready``  | out | 1     | pclk      | 5 ns   | APB ready                              |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``apb_pslverr`` | out | 1     | pclk      | 5 ns   | APB error                              |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``scan_en``     | in  | 1     |           | 50%    | Scan shift enable                      |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``scan_mode``   | in  | 1     |           | 50%    | Test mode, bypasses the reset          |
|                 |     |       |           |        | synchronizers                          |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``scan_in``     | in  | 32    | clk, pclk | 50%    | Scan chain inputs, chain 31 on pclk    |
+-----------------+-----+-------+-----------+--------+----------------------------------------+
| ``scan_out``    | out | 32    | clk, pclk | 50%    | Scan chain outputs, chain 31 on pclk   |
+-----------------+-----+-------+-----------+--------+----------------------------------------+

The scan budgets are a percentage of the clock period, in both modes. In the
``shift`` mode every port has a budget of 50% of the 10 ns shift period.

Every output comes from a flop, except the ``apb_prdata`` bits that no
register defines (17, 19 to 21, 23 to 27, 29 and 31), which synthesis ties
low and which therefore have no timing arc. ``cov_ready`` and ``dose_valid`` are each
ANDed with a copy of the synchronized core reset, and ``apb_pready`` with the
synchronized APB reset. The coverage inputs go straight into flops.
``dose_ready`` drives the load enable of the dose port register and the pop of
the output FIFO, which leaves about 460 ps inside the block. The APB inputs of
the setup phase reach the PRDATA, PREADY and PSLVERR flops through the
address decode, which leaves 4.7 ns. No combinational path joins an input to
an output.

2 Coverage input
================

2.1 Word format
---------------

A tile is 64 x 64 coverage cells sent as 512 words in raster order. Word
8y + j of a tile holds cells x = 8j to 8j + 7 of row y, with cell 8j + b in
bits [8b + 7 : 8b]. Each cell is an unsigned Q0.8 coverage. ``cov_last`` is
high on word 511.

2.2 Handshake
-------------

A word is transferred at every rising clk edge at which ``cov_valid`` and
``cov_ready`` are both high. ``cov_data`` and ``cov_last`` are sampled only at
a transfer. The source may hold ``cov_valid`` low for any number of cycles and
may lower it without a transfer.

``cov_ready`` is low in the cases below and high otherwise.

* After the last word of a tile (word 511, or an earlier word with
  ``cov_last``) until the last dose word of that tile has been accepted.
  ``cov_ready`` rises at the second clk edge after the transfer of that word,
  so the next tile's first word can be transferred at the third.
  ``cov_ready`` falls at the edge that transfers word 511, so no word beyond
  it is accepted. An early ``cov_last`` cannot be
  foreseen, and because ``cov_ready`` comes from a flop, one further word can
  be accepted at the edge that follows its transfer. This word is held in the
  skid buffer and starts the next tile.
* Between tiles, while the core holds no configuration captured since the
  last reset of either domain, or while the captured ENABLE is 0. The words of
  a tile that has started are accepted whatever ENABLE is, because the tile
  runs with its snapshot (Section 6.1). Since ``cov_ready`` comes from a
  flop, it falls one edge after the core's copy of ENABLE clears, so up to
  two words of a tile that has not started can be accepted then. They wait
  in the skid buffer and start the tile once ENABLE is 1 again, with the
  configuration of that moment.
* While the core reset is asserted, from the clk edge given in Section 8.1.

2.3 Framing
-----------

The framing cases are given in the following table. Every tile that ends is
processed in full and returns the full number of dose words for its TERMS.

+----------------------+------------------------------------------+------------------------------------------+
| Case                 | Words at the port                        | Result                                   |
+======================+==========================================+==========================================+
| Normal tile          | 512 words, ``cov_last`` on word 511      | Processed                                |
+----------------------+------------------------------------------+------------------------------------------+
| Short tile           | ``cov_last`` on word k < 511             | The tile ends at word k. Its missing     |
|                      |                                          | cells are taken as zero coverage and     |
|                      |                                          | SHORT_TILE is set once.                  |
+----------------------+------------------------------------------+------------------------------------------+
| Long tile            | word 511 without ``cov_last``            | The tile ends at word 511 and LONG_TILE  |
|                      |                                          | is set once. After its last dose word,   |
|                      |                                          | the words up to and including the next   |
|                      |                                          | ``cov_last`` are accepted and discarded, |
|                      |                                          | and the word after them starts the next  |
|                      |                                          | tile.                                    |
+----------------------+------------------------------------------+------------------------------------------+
| Word beyond the last | one word accepted at the edge after an   | Held in the skid buffer. It starts the   |
|                      | early ``cov_last``                       | next tile. After word 511 no further     |
|                      |                                          | word is accepted.                        |
+----------------------+------------------------------------------+------------------------------------------+
| After a core reset   | any                                      | The first word accepted starts a tile. A |
|                      |                                          | source that was in mid-tile and is not   |
|                      |                                          | reset with the core sends the rest of    |
|                      |                                          | its tile, which is framed as a short     |
|                      |                                          | tile and flagged.                        |
+----------------------+------------------------------------------+------------------------------------------+

A tile starts when the ingest takes its first word out of the skid buffer,
not when the word is accepted at the port. The configuration is taken at that
moment (Section 6.1).

3 Dose output
=============

3.1 Word format and order
-------------------------

A tile of n terms returns its (64 - 8n)-square interior, x and y from 4n to
63 - 4n, in raster order. Row y is sent as 8 - n words, and word i of the row
(i = 0 to 7 - n) holds cells x = 4n + 8i to 4n + 8i + 7, with cell
4n + 8i + b in bits [16b + 15 : 16b]. Each cell is an unsigned Q2.14 dose, in
which 16384 stands for 1.0. ``dose_last`` is high on the final word of the
tile. The word counts are given in the following table.

=====  ====  =============  ==============
TERMS  Rows  Words per row  Words per tile
=====  ====  =============  ==============
1      56    7              392
2      48    6              288
3      40    5              200
4      32    4              128
=====  ====  =============  ==============

3.2 Handshake and back-pressure
-------------------------------

A word is transferred at every rising clk edge at which ``dose_valid`` and
``dose_ready`` are both high. Once ``dose_valid`` is high, it stays high and
``dose_data`` and ``dose_last`` hold their values until the word is
transferred. Only a core reset lowers ``dose_valid`` without a transfer. The
block never waits for ``dose_ready`` before raising ``dose_valid``, so the sink
may wait for ``dose_valid`` before raising ``dose_ready``.

The sink may hold ``dose_ready`` low at any time and for any number of cycles.
While ``dose_ready`` is low the output phase stops, and since the next tile is
not taken in before the last dose word is accepted, the coverage input stops
too. With ``dose_ready`` held high through the output phase, the words follow
one per cycle and each is sent exactly once. After ``dose_ready`` has been low,
``dose_valid`` may show gaps.

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide and word aligned, at the byte offsets of
``apb_paddr[11:0]`` given in the following table.

======  ======  ======  ===========  ======================================
Offset  Name    Access  Reset value  Description
======  ======  ======  ===========  ======================================
0x00    ID      RO      0x5045_4302  Block identifier ("PEC") and version 2
0x04    CTRL    RW      0x0000_0040  Enable and number of terms
0x08    RATIO   RW      0x0000_0000  Backscatter ratio
0x0C    STATUS  RO      0x0000_0000  Core state
0x10    ERROR   W1C     0x0000_0000  Framing errors
0x14    TILES   RO      0x0000_0000  Tiles completed
0x18    DOSEMAX RO      0x0000_0000  Largest dose of the last tile
======  ======  ======  ===========  ======================================

Release 1.1 adds DOSEMAX and raises the version in ID to 2. Release 1.0
reads ID 0x5045_4301 and treats offset 0x18 as undefined.

4.2 Fields
----------

The fields are given in the following table. Bits not listed read 0 and
ignore writes.

+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| Register | Bits   | Field        | Access | Reset       | Description                                             |
+==========+========+==============+========+=============+=========================================================+
| ID       | [31:0] | ID           | RO     | 0x5045_4302 | Fixed value                                             |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| CTRL     | [0]    | ENABLE       | RW     | 0           | 1 lets new tiles start. A tile that has started always  |
|          |        |              |        |             | completes.                                              |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| CTRL     | [6:4]  | TERMS        | RW     | 4           | Number of terms n, 1 to 4                               |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| RATIO    | [7:0]  | RATIO        | RW     | 0           | Backscatter ratio r, unsigned Q0.8                      |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| STATUS   | [0]    | BUSY         | RO     | 0           | A tile is in progress, from its start until its last    |
|          |        |              |        |             | dose word is accepted, as last reported by the core     |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| STATUS   | [1]    | CONFIG_VALID | RO     | 0           | The core holds every accepted CTRL and RATIO write      |
|          |        |              |        |             | (Section 6.2)                                           |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| ERROR    | [0]    | SHORT_TILE   | W1C    | 0           | A tile ended early on ``cov_last``                      |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| ERROR    | [1]    | LONG_TILE    | W1C    | 0           | A tile reached word 511 without ``cov_last``            |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| TILES    | [15:0] | TILES        | RO     | 0           | Tiles completed, counted when the last dose word is     |
|          |        |              |        |             | accepted, wrapping from 65535 to 0                      |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+
| DOSEMAX  | [15:0] | DOSEMAX      | RO     | 0           | Largest dose, unsigned Q2.14, among the cells that the  |
|          |        |              |        |             | dose output carried for the tile that TILES last        |
|          |        |              |        |             | counted (Section 7)                                     |
+----------+--------+--------------+--------+-------------+---------------------------------------------------------+

Writes to ID, STATUS, TILES and DOSEMAX are ignored without error. Reads have no side
effects. A write of 1 to an ERROR bit clears it, and a write of 0 leaves it
unchanged.

5 APB access
============

5.1 Timing
----------

The port follows the AMBA APB protocol with PREADY and PSLVERR, without
PSTRB and PPROT. Every access has zero wait states outside the APB reset. The
setup phase takes one ``pclk`` cycle and the access phase one cycle with
``apb_pready`` high, so back-to-back accesses complete every two cycles.
``apb_pready`` is high only in access phases.

A write takes effect at the ``pclk`` edge that ends its access phase. A read
returns the register contents of the cycle before ``apb_pready`` rises, which
is the setup phase of a zero-wait access, so a read right after a write
returns the written value. ``apb_prdata`` and ``apb_pslverr`` are valid in the
access phase while ``apb_pready`` is high.

5.2 Errors
----------

The accesses that end with ``apb_pslverr`` high are listed in the following
table. Every other access completes without error.

+------------------------------------------+--------------------------------------------------------+
| Access                                   | Effect                                                 |
+==========================================+========================================================+
| Any access with ``apb_paddr[1:0]`` not 0 | No effect, read data 0                                 |
+------------------------------------------+--------------------------------------------------------+
| Any access above offset 0x18             | No effect, read data 0                                 |
+------------------------------------------+--------------------------------------------------------+
| CTRL write with TERMS 0, 5, 6 or 7       | No field changes, ENABLE included, and CONFIG_VALID is |
|                                          | not cleared                                            |
+------------------------------------------+--------------------------------------------------------+

6 Configuration
===============

6.1 Snapshot
------------

ENABLE, TERMS and RATIO reach the core together as one configuration
transfer, which carries the register values at the time it is loaded. The
core copy changes in one clk cycle when a transfer is captured. A tile starts
only while the core holds a captured configuration with ENABLE 1. At the
start, ENABLE, TERMS and RATIO are taken as a snapshot that the tile uses to
its end, whatever is written meanwhile. A tile therefore uses the values of
exactly one transfer.

A write to CTRL and a write to RATIO can travel in different transfers, and a
tile can start between them. To have a tile use both, the host writes both
and reads STATUS until CONFIG_VALID is 1 before the tile starts, for example
with ENABLE written 1 last, after the other values have arrived.

6.2 CONFIG_VALID
----------------

CONFIG_VALID is cleared by each of the following.

* An accepted write to CTRL or RATIO, including a write of the value already
  held. A write rejected with PSLVERR does not clear it.
* The APB reset.
* The arrival of a status record with the restart mark, which follows every
  core reset (Section 8.2).

CONFIG_VALID is set when the core acknowledges a configuration transfer that
was loaded after the last clear. If a clear and such an acknowledgement fall
on the same ``pclk`` edge, the clear wins. Outside the resets, an accepted
write reaches the core copy at most 8 pclk plus 12 clk cycles after the
``pclk`` edge that ends its access phase. Unless it is cleared again
meanwhile, CONFIG_VALID returns to 1 at most 12 pclk plus 12 clk cycles after
that edge. A tile that starts after CONFIG_VALID has been read as 1 uses the
values of every write that completed before that read.

7 Status, errors and tile count
===============================

BUSY, the tile-done event and the framing errors reach the APB domain in
status records, each carried by a four-phase handshake between the clocks.
Each tile causes at most one event of each kind. A short or long tile sets its
ERROR bit when the ingest detects the framing error, and increments TILES
like any other tile when its last dose word is accepted. Outside the resets, a
change of BUSY or an event reaches STATUS, ERROR, TILES and DOSEMAX at most
13 pclk plus 10 clk cycles after the clk edge at which it occurs. For BUSY,
TILES and DOSEMAX that edge is the start of the tile or the transfer of its
last dose word, and for ERROR the edge at which the ingest takes the word
that ends the tile.

SHORT_TILE and LONG_TILE are sticky until cleared by writing 1. An event and a
write of 1 to the same bit may meet on one ``pclk`` edge. The outcomes are
given in the following table, where e is the edge at which the event sets the
bit and w the edge that ends the write's access phase.

==========  =================================================
Order       ERROR bit after edge w
==========  =================================================
e before w  0, the event is merged with the one being cleared
e = w       1, the event wins
e after w   1
==========  =================================================

TILES counts every tile-done event once and wraps at 16 bits. An increment
at the edge that ends a read's setup phase is not seen by that read.

Each status record also carries the largest dose of the last tile whose
output ended, taken from the dose words as they enter the output FIFO.
DOSEMAX loads it on the same ``pclk`` edge at which TILES counts that tile,
so once TILES has changed, DOSEMAX holds the largest dose of the tile that
TILES last counted. The next tile ends at least one tile time later, so a
read of TILES followed by a read of DOSEMAX gives the figures of one tile
unless a tile ends between the two reads. Reading TILES once more after
DOSEMAX and comparing the two values shows this case. In every reset case
DOSEMAX follows TILES: a core reset alone keeps it, a tile cut by a core
reset never reaches it, and an APB reset clears it to 0, after which a tile
in progress that completes loads its own maximum as TILES counts it.

8 Resets
========

8.1 Reset timing at the ports
-----------------------------

Both edges of each reset are synchronized inside the block, so ``rst_n`` and
``presetn`` may change at any time. Both clocks must run continuously, not
only while either reset is held. ``rst_n`` must be held low for at least 4 clk
cycles and ``presetn`` for at least 4 pclk cycles. When both resets are
asserted, at power-on or later, ``rst_n`` must stay low until ``presetn`` has
been low for 4 pclk cycles. The APB side's handshake flops then hold their
reset values before the core samples them, and the core cannot capture an old
or unknown configuration in the interval before the APB reset reaches it.

The timing of the core reset is given in the following table. Edge R is the
clk edge at which the first synchronizer stage captures ``rst_n`` low, and
edge S the one at which it captures ``rst_n`` high again. The port chains and
the core chain sample ``rst_n`` independently and may resolve R and S one edge
apart, but a port never falls later than the core reset.

+-------------------------------------------------------+------------------------------------------+
| Event                                                 | clk edge                                 |
+=======================================================+==========================================+
| Last possible transfer on the coverage and dose ports | R + 1                                    |
+-------------------------------------------------------+------------------------------------------+
| ``cov_ready`` and ``dose_valid`` low                  | after R + 1                              |
+-------------------------------------------------------+------------------------------------------+
| Core logic takes its reset state                      | R + 3                                    |
+-------------------------------------------------------+------------------------------------------+
| Core logic leaves its reset state                     | S + 3                                    |
+-------------------------------------------------------+------------------------------------------+
| ``cov_ready`` rises                                   | after a configuration with ENABLE 1 has  |
|                                                       | been captured                            |
+-------------------------------------------------------+------------------------------------------+

The timing of the APB reset is given in the following table. Edge P is the
pclk edge at which the first synchronizer stage captures ``presetn`` low, and
edge Q the one at which it captures ``presetn`` high again.

+-----------------------------------------------------------+------------------------------------------+
| Event                                                     | pclk edge                                |
+===========================================================+==========================================+
| Last access that completes normally                       | ends at P + 2                            |
+-----------------------------------------------------------+------------------------------------------+
| ``apb_pready`` low                                        | after P + 2                              |
+-----------------------------------------------------------+------------------------------------------+
| Registers take their reset values                         | P + 3                                    |
+-----------------------------------------------------------+------------------------------------------+
| Core copy of ENABLE and of the configuration cleared      | after P + 2, through a two-flop          |
|                                                           | synchronizer on clk                      |
+-----------------------------------------------------------+------------------------------------------+
| Registers leave their reset state                         | Q + 3                                    |
+-----------------------------------------------------------+------------------------------------------+
| Access whose setup phase is in the cycle after edge Q + 2 | ends at Q + 4, zero wait                 |
+-----------------------------------------------------------+------------------------------------------+
| Access in progress during the reset                       | ends at Q + 4 against the reset values,  |
|                                                           | with ``apb_pready`` low until Q + 3      |
+-----------------------------------------------------------+------------------------------------------+

8.2 Core reset alone
--------------------

A core reset alone discards the tile in progress, including any dose words
not yet sent. The registers keep their values. APB accesses continue with
zero wait states during and after the reset.

STATUS shows the last record sent before the reset until the record with the
restart mark arrives. That record is sent no earlier than 64 clk cycles after
the reset ends, once the previous handshake has finished. With it,
CONFIG_VALID is cleared, and ERROR and TILES take no event from it. BUSY shows
the core state when the record is loaded, which is 1 if a tile has started
since the reset. CONFIG_VALID returns to 1 after the next configuration
transfer. An event counts only if the APB side captured a record that carries
it before the marked record. Events that occurred well before the reset are
therefore counted, while an event less than one transfer before the reset may
be lost. The discarded tile produces no tile-done event.

After the reset the core holds no configuration. The free-running
configuration handshake delivers the unchanged register values, and
``cov_ready`` rises once they are captured with ENABLE 1. A word offered in the
first cycle after the reset waits for ``cov_ready`` and then starts a tile.

8.3 APB reset alone
-------------------

An APB reset alone returns every register to its reset value, including
ERROR, TILES and CONFIG_VALID. The synchronized reset also clears the core
copy of ENABLE and the core's captured configuration. A tile in progress is
not disturbed. It completes with its snapshot, including any of its coverage
words still to come, and all its dose words are sent. No new tile starts
until ENABLE is written 1 and that configuration has been captured.

The first status record captured after the APB reset only sets the reference
for the events. Its BUSY can show the core state of the moment the reset
began, until the next record. Events carried by later records are counted, so
a tile in progress that completes later increments TILES from 0 to 1. An event
that occurs at least two pclk cycles before edge P is never counted after the
reset, because the record that carries it is either captured before the
registers take their reset values or is the first record after the reset.

8.4 Both resets
---------------

With both resets asserted, with ``rst_n`` held as Section 8.1 requires, the
block returns to its power-on state. The order in which they are released is
then free. The block takes no tile until ENABLE is written 1 and that
configuration has been captured. A core reset released before the APB reset
has acted lets the core capture the configuration that the APB side held
before its reset, or an unknown one at power-on, until the synchronized APB
reset clears it.

9 Meeting requests
==================

The cases in which two requests meet on one register, bundle or port are
listed in the following table with their outcomes. APB accesses are
serialized by the protocol and never meet each other.

+--------------------------------------------+------------------------------------------------------------+
| Requests                                   | Outcome                                                    |
+============================================+============================================================+
| CTRL or RATIO write and a tile start in    | The tile uses the configuration before or after the write, |
| the same cycle                             | never part of each. The order is free.                     |
+--------------------------------------------+------------------------------------------------------------+
| CTRL write and RATIO write, with a tile    | The tile may use the new CTRL with the old RATIO. The      |
| start between their transfers              | order is free (Section 6.1).                               |
+--------------------------------------------+------------------------------------------------------------+
| Configuration write while a tile runs      | The tile keeps its snapshot. The next tile uses the new    |
|                                            | values.                                                    |
+--------------------------------------------+------------------------------------------------------------+
| ENABLE written 0 while a word waits in the | The word waits until ENABLE 1 is captured and then starts  |
| skid buffer                                | a tile with the configuration of that moment.              |
+--------------------------------------------+------------------------------------------------------------+
| Word beyond the last and a pending         | The snapshot is taken when the word leaves the skid        |
| configuration change                       | buffer, so the change applies to the tile that word        |
|                                            | starts.                                                    |
+--------------------------------------------+------------------------------------------------------------+
| Event and W1C of the same ERROR bit        | The event wins if they meet on one edge (Section 7).       |
+--------------------------------------------+------------------------------------------------------------+
| Event and W1C of the other ERROR bit       | Independent                                                |
+--------------------------------------------+------------------------------------------------------------+
| Short-tile or long-tile event and          | Both take effect.                                          |
| tile-done event in one record              |                                                            |
+--------------------------------------------+------------------------------------------------------------+
| Register read and an update on the edge    | The read returns the value before the update.              |
| that ends the setup phase                  |                                                            |
+--------------------------------------------+------------------------------------------------------------+
| Accepted CTRL or RATIO write and an        | CONFIG_VALID is 0.                                         |
| acknowledgement on one edge                |                                                            |
+--------------------------------------------+------------------------------------------------------------+
| Marked status record and an                | CONFIG_VALID is 0.                                         |
| acknowledgement on one edge                |                                                            |
+--------------------------------------------+------------------------------------------------------------+
| Core reset and a status record in flight   | The events in it count if the APB side captured it before  |
|                                            | the marked record, otherwise they are lost.                |
+--------------------------------------------+------------------------------------------------------------+
| Core reset and a configuration transfer in | The transfer completes after the reset, and the core       |
| flight                                     | captures it then.                                          |
+--------------------------------------------+------------------------------------------------------------+
| Core reset and a coverage or dose transfer | The last transfer can take place at edge R + 1 (Section    |
|                                            | 8.1). A coverage word taken then is discarded with the     |
|                                            | tile.                                                      |
+--------------------------------------------+------------------------------------------------------------+
| APB reset and a tile start                 | A tile that starts before the reset reaches the core runs  |
|                                            | with its snapshot. The order is free.                      |
+--------------------------------------------+------------------------------------------------------------+
| APB reset and an APB access                | As given in Section 8.1                                    |
+--------------------------------------------+------------------------------------------------------------+

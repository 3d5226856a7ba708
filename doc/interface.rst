gannet-puppi interface
======================

``puppi_top`` receives one event every 648 cycles of its 1.44 GHz clock from
the regionizer, on six 64-bit links, one for each φ sector, and the four
vertex hypotheses of each event on a seventh link. It returns each event on
six output links with each neutral's pT scaled by its PUPPI weight and words of
zero pT removed. A register port on its own slow clock reaches the weight
tables, the cuts, the vertex priorities and the counters. Inside the top, six
copies of the hardened partition ``puppi_engine`` (``u_engine0`` to
``u_engine5``) each process one sector.

This document defines what you see at the ports and registers of both levels.
The word formats, the arithmetic and the placement of candidates inside an
engine are defined in the *gannet-puppi specification*, and this document
refers to its sections by name.

Clocks
------

=========== ==================== ========== ===============================
Clock       Functional mode      Shift mode Clocks
=========== ==================== ========== ===============================
``clk``     0.6944 ns (1.44 GHz) 10 ns      the core and the engines
``csr_clk`` 20 ns (50 MHz)       10 ns      the register port's own flops
=========== ==================== ========== ===============================

The two clocks are asynchronous to each other. Only the register port crosses
between them. Both clocks must run while their resets are asserted and
released, because both resets are released through synchronizers.
``csr_clk`` may stop while ``csr_req`` and ``csr_ack`` are both low.

Top-level ports
---------------

K runs from 0 to 5. The reset value is the value that an output holds at each
rising edge of its clock while its reset is asserted. Data outputs have no
defined value while their valid or acknowledge is low, and a testbench must not
check them then.

.. table:: Ports of ``puppi_top``

   ============== === ===== ============================= ================= ========================================================
   Name           Dir Width Clock                         Reset             Meaning
   ============== === ===== ============================= ================= ========================================================
   ``clk``        in  1                                                     Core clock.
   ``rst_n``      in  1     asynchronous                                    Core reset, active low. See Resets.
   ``rgnK_valid`` in  1     ``clk``                                         A word is offered on regionizer link K.
   ``rgnK_last``  in  1     ``clk``                                         The word is the trailer of an event.
   ``rgnK_data``  in  64    ``clk``                                         Header, candidate or trailer word.
   ``rgnK_ready`` out 1     ``clk``                       0                 Link K takes the offered word at this edge.
   ``vtx_valid``  in  1     ``clk``                                         A vertex word is offered.
   ``vtx_data``   in  64    ``clk``                                         Vertex word, one an event.
   ``vtx_ready``  out 1     ``clk``                       0                 The vertex link takes the offered word at this edge.
   ``outK_valid`` out 1     ``clk``                       0                 A word is offered on output link K.
   ``outK_last``  out 1     ``clk``                       0, see Core reset The word is the trailer of an event.
   ``outK_data``  out 64    ``clk``                       none              Candidate or trailer word.
   ``outK_ready`` in  1     ``clk``                                         Your receiver takes the offered word at this edge.
   ``csr_clk``    in  1                                                     Register port clock.
   ``csr_rst_n``  in  1     asynchronous                                    Register port reset, active low. See Resets.
   ``csr_req``    in  1     ``csr_clk``                                     Access request, held until ``csr_ack`` is high.
   ``csr_write``  in  1     ``csr_clk``                                     1 for a write, 0 for a read.
   ``csr_addr``   in  16    ``csr_clk``                                     Register address, one 32-bit word an address.
   ``csr_wdata``  in  32    ``csr_clk``                                     Write data. Ignored on a read.
   ``csr_ack``    out 1     ``csr_clk``                   0                 Access done.
   ``csr_rdata``  out 32    ``csr_clk``                   none              Read data, valid while ``csr_ack`` is high after a read.
   ``scan_en``    in  1                                                     0 in functional mode, 1 in shift mode.
   ``scan_in``    in  9     ``clk``, bit 8 on ``csr_clk``                   Scan chain inputs.
   ``scan_out``   out 9     ``clk``, bit 8 on ``csr_clk`` none              Scan chain outputs. Not defined in functional mode.
   ============== === ===== ============================= ================= ========================================================

Port timing
~~~~~~~~~~~

The figures are the delays outside the block on the port's clock. An input
settles at most that long after a rising edge, and an output is needed that
long before the next one. The engine's own ports leave 55% of the period to
the top on each side.

===================== ===== ===== =================== ===================
Ports                 Edge  Mode  Input delay         Output delay
===================== ===== ===== =================== ===================
``rgnK_*``            west  func  451 ps              451 ps
``vtx_*``             north func  280 ps              280 ps
``outK_*``            east  func  310 ps              310 ps
``csr_*``             south func  8 ns on ``csr_clk`` 8 ns on ``csr_clk``
``rst_n``, ``scan_*`` south func  200 ps              200 ps
all top ports               shift 3 ns                3 ns
all engine ports            func  382 ps              382 ps
===================== ===== ===== =================== ===================

Streams
-------

Handshake at the chip's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regionizer, vertex and output links are valid/ready streams on ``clk``. A
word moves at a rising edge at which valid and ready are both high. The sender
holds valid, last and data unchanged until the word moves, and may leave valid
low between words. Ready may rise and fall in any cycle. Valid must never wait
for ready. The block's ready and valid outputs come from flops, so they never
depend on your inputs in the same cycle.

The block keeps to these rules on the ``outK`` links, with one exception. A
core reset withdraws an offered word at once (see Resets).

Events on the links
~~~~~~~~~~~~~~~~~~~

The word formats are given in the specification, section *Word formats*. An
event is carried as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stream
     - Words of one event
   * - ``rgnK``
     - A header (``last`` low, event number in bits 15:0), the sector's
       candidates in any order, and a trailer (``last`` high). An empty event
       is a header and a trailer.
   * - ``vtx``
     - One vertex word, with the event number in bits 59:44.
   * - ``outK``
     - The own-sector charged candidates, then the valid neutrals, then a
       trailer. There is no header.

You must follow these rules at the inputs.

* Each link carries each event, an empty one as a header and a trailer. A
  link that sends nothing holds up the others.
* Each event needs its vertex word on the vertex link, in event order. An
  event without one is dropped (see Event alignment).
* Event numbers need not be consecutive. Each event's number must be newer
  than the one before it on the same link, in the sense defined under Event
  alignment.
* The first word of an event is a header with ``last`` low. A trailer where
  a header is due is dropped without a count.
* ``phi`` lies from 0 to 1439. The other fields may take any value.
* The block ignores bits 63:16 of a header and all of a trailer.

Output of an event
~~~~~~~~~~~~~~~~~~

Each event that passes the alignment appears on all six output links, in the
same order on each. Output link K carries, for event E:

#. the own-sector charged candidates of link K in the order in which they
   arrived, as engine words (ranks in bits 45:38, ``halo`` clear, bit 47 zero,
   bits 63:56 passed through),
#. the valid neutrals of sector K in the order (entry 0, lane 0), (entry 0,
   lane 1) and so on to (entry 15, lane 7), each with its weighted pT and with
   bits 47:38 and 63:56 zero,
#. a trailer with ``outK_last`` high, E in bits 15:0 and zero elsewhere.

Words whose ``pt`` is zero, after weighting for neutrals, are removed.
Trailers are always sent, so an event with no candidate left is a trailer
alone. Only the first 128 own-sector charged candidates of an event are kept,
and their order and the placement of neutrals into lanes and entries follow
the specification, section *The engine*.

Event alignment
~~~~~~~~~~~~~~~

The block holds up to four vertex words. The oldest held vertex word gives the
current event number E. A number n is older than E when ``(E - n) mod 65536``
is from 1 to 32767, and newer when ``(n - E) mod 65536`` is from 1 to 32767.
A number exactly 32768 away from E is treated as older. Each link is held at
its next header until that header is decided.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Link K holds header E
     - Event E of link K passes to engine K.
   * - Link K holds a header older than E
     - The whole event is discarded and ``LINK_DROPK`` counts one. The link
       then presents its next header.
   * - Link K holds a header newer than E
     - The header is kept. Once any link holds header E, engine K and both
       its neighbours' halo streams receive an empty event E, so output link
       K carries a trailer alone for E.
   * - All six links hold headers newer than E
     - Vertex word E is discarded and ``VTX_DROP`` counts one.
   * - No vertex word is held
     - All links wait.

E is retired, and the next vertex word becomes E, once all links have
delivered event E. As a result the following holds, and a testbench can check
it.

* A lost vertex word costs its event on all links. Each ``LINK_DROPK`` counts
  one, and no output link carries the event.
* A vertex word for an event that no link carries is discarded and counted in
  ``VTX_DROP``.
* An event missing on some links is output as a trailer alone on those links
  and in full on the others.
* After a core reset all engines see the same sequence of events.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With all ``outK_ready`` high, the block sustains one event every 648 cycles
of ``clk`` for the full event of the specification, section *Per-event
capacity*. The latency from an event's last input word on any link to its last
output word on any link is at most 720 cycles when no bank conflict occurs. The
workload run of the testbench prints the two figures as ``FIGURE
cycles_per_event`` and ``FIGURE latency_cycles``.

When an output link is held not ready, its engine stops and the inputs of all
links are stalled in turn through the alignment and the halo copies. No word is
lost or repeated.

Register port
-------------

The register port is a four-phase handshake on the rising edges of
``csr_clk``.

#. You drive ``csr_write``, ``csr_addr`` and, for a write, ``csr_wdata``, no
   later than the cycle in which you raise ``csr_req``.
#. You hold all four until you sample ``csr_ack`` high.
#. You lower ``csr_req``. For a read, ``csr_rdata`` holds the data at each
   edge at which ``csr_ack`` is high.
#. The block lowers ``csr_ack``. Only then may you raise ``csr_req`` for the
   next access.

``csr_ack`` rises only while ``csr_req`` is high and falls only after
``csr_req`` has been sampled low. ``csr_ack`` rises at most 8 cycles after
the first edge at which ``csr_req`` is sampled high, and falls at most 8
cycles after the first edge at which ``csr_req`` is sampled low. Across a
reset, the bounds count from the first edge after the reset has ended (for
``csr_rst_n``, after its two synchronizer edges) at which ``csr_req`` is
sampled high. All inputs are captured in ``csr_clk`` flops at the same edge, so
an address that settles late within its 8 ns budget is still used whole. When
``csr_ack`` of a write is sampled high, the new value is in use everywhere.

The table shows a write of 0x000000A5 to ``SCRATCH`` followed by a read of it.
Each row gives the values at one rising edge of ``csr_clk``. The edges at which
``csr_ack`` changes are typical and may come later within the bounds above.

.. table:: Write then read of ``SCRATCH`` (``csr_`` left off the names)

   ======== === ===== ====== ========== === ========== =========================================
   Edge     req write addr   wdata      ack rdata      Action
   ======== === ===== ====== ========== === ========== =========================================
   0        0   any   any    any        0   any        Port idle.
   1        1   1     0x0001 0x000000A5 0   any        The port captures the write.
   2 to 4   1   1     0x0001 0x000000A5 0   any        Crossing, write, crossing back.
   5        1   1     0x0001 0x000000A5 1   any        You see ``csr_ack`` and lower ``csr_req``.
   6 to 8   0   any   any    any        1   any        Crossing and back.
   9        0   any   any    any        0   any        The write is complete.
   10       1   0     0x0001 any        0   any        The port captures the read.
   11 to 13 1   0     0x0001 any        0   any        Crossing, read, crossing back.
   14       1   0     0x0001 any        1   0x000000A5 You take the data and lower ``csr_req``.
   15 to 17 0   any   any    any        1   0x000000A5 Data held.
   18       0   any   any    any        0   any        The read is complete.
   ======== === ===== ====== ========== === ========== =========================================

Registers
---------

Each address holds one 32-bit word. Bits above a register's width read as
zero and are ignored on a write. An address that is not listed reads as zero
and ignores writes, and all 16 address bits are decoded, so no register
appears at a second address. All accesses are acknowledged, including those to
read-only and unlisted addresses.

A write to a configuration or ``WEIGHT`` address goes to the copies in all six
engines, and ``csr_ack`` rises once all of them have taken it. A read of these
addresses returns the copy in engine 0. Counters are 16 bits, read only,
saturate at 0xFFFF, and are cleared only by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 15 7 7 11 42

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 32
     - 0x50550108
     - Block identification.
   * - 0x0001
     - ``SCRATCH``
     - RW
     - 32
     - 0
     - Free for your use, with no effect.
   * - 0x0010
     - ``DR2_MAX``
     - RW
     - 17
     - 8403
     - ΔR² cut in counts². A pair updates its neutral only when
       ``dr2 <= DR2_MAX``.
   * - 0x0011
     - ``DR2_MIN``
     - RW
     - 17
     - 16
     - Lower bound of ΔR² in the division.
   * - 0x0012
     - ``RANK_SHIFT``
     - RW
     - 12
     - 0x688
     - Right shift of a pair's term for each rank, 3 bits a rank, rank r in
       bits 3r+2:3r. The reset value gives shifts 0, 2, 4 and 6.
   * - 0x0013
     - ``VERTEX_PRIO``
     - RW
     - 8
     - 0xE4
     - Right shift of each vertex's weight before the maximum, 2 bits a vertex,
       vertex v in bits 2v+1:2v. The reset value gives shifts 0, 1, 2 and 3.
   * - 0x0014 to 0x0016
     - ``ETA_EDGE0`` to ``ETA_EDGE2``
     - RW
     - 12
     - 344, 573, 688
     - η band edges on ``|eta|``. The band of a neutral is the number of edges
       at most its ``|eta|``.
   * - 0x0020 to 0x0025
     - ``LINK_DROP0`` to ``LINK_DROP5``
     - RO
     - 16
     - 0
     - Events that link K discarded because their header was older than the
       current vertex word.
   * - 0x0026
     - ``VTX_DROP``
     - RO
     - 16
     - 0
     - Vertex words discarded because all links held newer headers.
   * - 0x0100 + 64·b + i
     - ``WEIGHT``
     - RW
     - 9
     - 256
     - Weight of band b (0 to 3) at index i (0 to 46). 256 is a weight of 1.
       Indices 47 to 63 are not listed.
   * - 0x0200 + 16·K
     - ``HALO_LOST``
     - RO
     - 16
     - 0
     - Engine K, halo copies dropped on arrival or overwritten because the
       charged store was full.
   * - 0x0200 + 16·K + 1
     - ``NEUTRAL_DROP``
     - RO
     - 16
     - 0
     - Engine K, neutrals dropped because no lane had room.
   * - 0x0200 + 16·K + 2
     - ``PAIR_DROP``
     - RO
     - 16
     - 0
     - Engine K, pairs not issued because their lane already had 512 in the
       event.
   * - 0x0200 + 16·K + 3
     - ``DISPATCH_CAP``
     - RO
     - 16
     - 0
     - Engine K, events whose dispatch stopped after 600 cycles.
   * - 0x0200 + 16·K + 4
     - ``EVENTS``
     - RO
     - 16
     - 0
     - Engine K, events whose trailer the engine has sent, empty events
       included.

Own-sector charged candidates beyond the 128th of an event are dropped without
a count. The discard of words after a core reset up to the first trailer (see
Resets) is not counted in ``LINK_DROPK``.

Engine ports
------------

Each input of ``puppi_engine`` goes into a flop at its pin and each output
comes from a flop. All ports are on ``clk``. In the top, a stream may pass one
more pipeline flop in a channel in each direction.

.. table:: Ports of ``puppi_engine``

   ============== === ===== ===== ===============================================================
   Name           Dir Width Reset Meaning
   ============== === ===== ===== ===============================================================
   ``clk``        in  1           Core clock.
   ``rst_n``      in  1           Engine reset, active low, synchronous.
   ``in_valid``   in  1           A word of the own stream is sent.
   ``in_last``    in  1           The word is the own stream's trailer.
   ``in_data``    in  64          Engine word or trailer.
   ``in_ready``   out 1     0     The own stream's receive buffer has at least six free entries.
   ``halo_valid`` in  1           A word of the halo stream is sent.
   ``halo_last``  in  1           The word is the halo stream's trailer.
   ``halo_data``  in  64          Halo copy or trailer.
   ``halo_ready`` out 1     0     The halo stream's receive buffer has at least six free entries.
   ``out_valid``  out 1     0     A word of the output stream is sent.
   ``out_last``   out 1     0     The word is the trailer of an event.
   ``out_data``   out 64    none  Candidate or trailer word.
   ``out_ready``  in  1           The top's receive buffer has at least six free entries.
   ``cfg_valid``  in  1           One-cycle configuration request.
   ``cfg_write``  in  1           1 for a write, 0 for a read. Valid with ``cfg_valid``.
   ``cfg_addr``   in  10          Engine-local address. Valid with ``cfg_valid``.
   ``cfg_wdata``  in  32          Write data. Valid with ``cfg_valid``.
   ``cfg_ack``    out 1     0     One-cycle answer to a request.
   ``cfg_rdata``  out 32    none  Read data, valid with ``cfg_ack`` after a read.
   ``scan_en``    in  1           0 in functional mode, 1 in shift mode.
   ``scan_in``    in  8           Scan chain inputs.
   ``scan_out``   out 8     none  Scan chain outputs. Not defined in functional mode.
   ============== === ===== ===== ===============================================================

Early stop between top and engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``in``, ``halo`` and ``out`` streams use ready as an early stop, because
ready crosses at least two flops on its way back and cannot stop a word in the
same cycle. The rules are these.

* The receiver takes each word that arrives with valid high and refuses
  none.
* The sender raises valid only while the latest ready that it has sampled is
  high.
* The receiver has eight entries and keeps ready high only while at least six
  of them are free.
* After the edge at which the receiver's ready output falls, at most six words
  may arrive at its pins before the sender stops. A pin flop at each end and
  one channel flop in each direction stay within this.

A testbench that drives an engine alone meets the rules when it samples the
ready output at each edge and changes valid at the next one.

Events on the engine streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stream
     - Words of one event
   * - ``in``
     - Engine words of link K, for engine K, in the order of the link, charged with ranks
       and ``halo`` clear in bits 47:38, neutrals unchanged. Then a trailer
       with E in bits 15:0 and zero elsewhere.
   * - ``halo``
     - Charged copies from both neighbours, with ``halo`` set, interleaved in
       any order. Then one trailer with E in bits 15:0, sent once both
       neighbours' copies of E have ended.
   * - ``out``
     - As on ``outK``, but with the words of zero ``pt`` still present. The
       egress removes them.

There are no headers inside the chip. An empty event is a trailer alone. The
engine takes the event number from the own stream's trailer and ignores the
number in the halo trailer. It pairs the two streams by counting trailers, so
each event must arrive on both.

Configuration bus
~~~~~~~~~~~~~~~~~

The top reaches each engine's copy of the configuration over a request and
acknowledge bus on ``clk``.

* A request is ``cfg_valid`` high for one cycle, with ``cfg_write``,
  ``cfg_addr`` and ``cfg_wdata`` valid in that cycle.
* The engine answers with ``cfg_ack`` high for exactly one cycle, at most 8
  cycles after the edge at which it samples ``cfg_valid``, and with the read
  data on ``cfg_rdata`` in the same cycle. ``cfg_rdata`` is not defined after
  a write.
* The sender waits for ``cfg_ack`` before it sends the next request, so at
  most one request is outstanding.
* A write is in effect from the cycle after the engine raises ``cfg_ack``.

.. list-table:: Engine-local addresses
   :header-rows: 1
   :widths: 30 70

   * - ``cfg_addr``
     - Contents
   * - 0x010 to 0x016
     - ``DR2_MAX`` to ``ETA_EDGE2``, as at ``csr_addr`` 0x0010 to 0x0016.
   * - 0x100 + 64·b + i
     - ``WEIGHT``, as at the same ``csr_addr``.
   * - 0x200 to 0x204
     - The engine's own counters ``HALO_LOST`` to ``EVENTS``, read only. The
       top maps ``csr_addr`` 0x0200 + 16·K + j to engine K at 0x200 + j.

Any other engine-local address reads as zero and ignores writes.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Effect of this reset alone
   * - ``rst_n``
     - 16 cycles of ``clk``
     - All events in flight are lost, the vertex words held are discarded,
       and all counters and configuration registers return to its reset
       value. ``rgnK_ready``, ``vtx_ready`` and ``outK_valid`` go low at the
       assertion. The ``csr_clk`` domain is not touched.
   * - ``csr_rst_n``
     - 4 cycles of ``csr_clk``
     - ``csr_ack`` goes low at the assertion and no request is taken. An
       access in progress is abandoned. Registers, counters and traffic are
       not touched.
   * - engine ``rst_n``
     - 16 cycles of ``clk``
     - Resets the whole engine, configuration and counters included. The top
       drives it from its synchronized core reset through two pipeline flops,
       so at the chip level it always follows the core reset.

``rst_n`` and ``csr_rst_n`` are asserted asynchronously and may be asserted
and released in any order. ``csr_rst_n`` is released through a two-flop
synchronizer, so the register port stays in reset for two more rising edges of
``csr_clk`` after you release it. ``rst_n`` is released through a two-flop
synchronizer beside its port and then through one at each edge of the die, so
the stream ports stay in reset for four more rising edges of ``clk``.

Core reset
~~~~~~~~~~

``rgnK_ready``, ``vtx_ready`` and ``outK_valid`` are forced low as soon as
``rst_n`` falls, so no word moves at the first edge of the reset or at any
edge while it lasts. All three are low at the first four edges at which
``rst_n`` is sampled high, and ``rgnK_ready`` and ``vtx_ready`` are high again
at the fifth. A word that you offer in that time simply waits.
``outK_last`` is 0 from the third edge at which ``rst_n`` is sampled low and,
like ``outK_data``, has no meaning while ``outK_valid`` is low.

A word that an output link was offering is withdrawn at the assertion, and the
event that it belonged to ends without a trailer. The next word on that link
after the reset starts a new event, so your receiver must drop its partial
event when it sees ``rst_n`` low.

After the reset, each regionizer link discards all words up to and including
its first trailer. This happens even when the first word after the reset is a
header, so the first event on each link after a core reset is always lost. To
lose nothing, send an empty event on each link first. The vertex link
discards nothing. Event alignment then brings all links to the same event.

Register port reset
~~~~~~~~~~~~~~~~~~~

While ``csr_rst_n`` is low, ``csr_ack`` is low and ``csr_req`` is not sampled.
A request that you still hold high when the reset has been released is taken
as a new access. An abandoned read returns nothing. An abandoned write takes
effect in all six engines or in none, so repeat it after the reset.

Engine reset
~~~~~~~~~~~~

``rst_n`` is sampled at the rising edge of ``clk``. ``in_ready``,
``halo_ready``, ``out_valid`` and ``cfg_ack`` reach their reset values by the
second edge at which ``rst_n`` is sampled low and keep them while it stays
low. A ``cfg_valid`` sampled at an edge at which ``rst_n`` is sampled low is
ignored and never acknowledged. The engine takes no stream word while its
ready is low, as the early stop requires.

Requests that meet
------------------

Where two requests can reach one address or resource in the same cycle, the
outcome is as follows. "Free" means that either order can occur, and a
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A configuration or ``WEIGHT`` write while events flow
     - A write is in effect in each engine from the cycle after its
       ``cfg_ack``, and the engines may switch in different cycles. Pairs and
       neutrals weighed before use the old value and those after use the new
       one, so the order is free within an event. An event whose first
       word arrives after ``csr_ack`` of the write has risen uses the new
       value. To avoid mixed events, stop the links and wait for the last
       output trailer before you write.
   * - Updates of one neutral's sums in consecutive cycles
     - All of them accumulate, and the sums are exact. The saturating sum of
       non-negative terms does not depend on their order.
   * - An own word and a halo word for the single-port charged store in one
       cycle
     - The own word is written first and the halo word waits.
   * - An own word that finds the charged store full
     - It overwrites the newest halo copy, which ``HALO_LOST`` counts. Own
       candidates are lost only beyond 128.
   * - A halo word that finds the charged store full
     - It is dropped and ``HALO_LOST`` counts it.
   * - Halo copies of one event from both neighbours
     - They merge in any order. Which copies are lost when the store is full,
       and so which sums they reach, is free. Own candidates, counters and
       the sums that lost copies cannot reach are exact.
   * - Fill of the next event and the readout of the previous event in the
       same slot, on one entry
     - Fill of entry e waits until readout token e of the previous event in
       that slot has passed, whether or not the entry was valid.
   * - Fill of the next event into a charged store still in use
     - Fill waits until the dispatcher and the output have both finished with
       that store.
   * - The dispatcher and the output reading the charged store in one cycle
     - The dispatcher reads first. The output uses free cycles, so own
       candidates are sent even when dispatch stops at its cap.
   * - A write and a read of one register in flight across the clocks
     - Cannot occur. The four-phase handshake allows one access at a time.
   * - A counter read while the counter counts
     - The value read is the count at some cycle between the capture of the
       request and ``csr_ack``.
   * - A stream transfer offered during a reset or at its first edge
     - Not taken, because ready (or ``outK_valid``) is low from the assertion.
   * - A register access pending across a core reset
     - It completes after the core reset ends. A write may take effect
       before the reset, and be cleared by it, or after the reset values, so
       repeat a write that must hold. A write ends with the same value in all
       six engines. A read may return a value from either side of the reset. ``csr_ack`` keeps the four-phase order throughout.
   * - A register request during ``csr_rst_n``
     - Not taken. It is taken after the release only if you still hold
       ``csr_req`` high.
   * - Vertex words and link headers that disagree
     - Resolved by the rules under Event alignment.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains never mix
clocks. The top has nine chains. Chain k (0 to 7) runs through chain k of
engines 0 to 5 and then through the top's own segment k, and chain 8 holds
the ``csr_clk`` flops. Each engine has eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Hold ``scan_en`` at 0 in functional mode, and assert both
resets after a shift before you send traffic.


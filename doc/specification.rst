gannet-puppi specification
==========================

gannet-puppi computes multi-vertex PUPPI weights for the Level-1 correlator.
It takes each event's candidates on six regionizer links, one link per φ
sector, ranks every charged candidate against four vertex hypotheses, sums
rank-scaled pT²/ΔR² of the charged neighbours of every neutral candidate for
each vertex, maps the four sums through per-η-band weight tables, and returns
the event on six output links with every neutral's pT scaled by its weight and
zero-pT words removed. One event arrives every 648 cycles of the 1.44 GHz core
clock.

The design is built as two sign-off levels. The top, ``puppi_top``, holds the
shared logic and six instances ``u_engine0`` to ``u_engine5`` of one hardened
partition, ``puppi_engine``. Engine K serves φ sector K. All 156 SRAM macros
(26 an engine) are inside the engines.

The reference model in ``model/puppi_model.sv`` implements every rule of this
document bit-exactly and is the scoreboard of the testbench.

Word formats
------------

Every stream carries 64-bit words with a ``last`` flag. An event on a
regionizer link is a header, the sector's candidates in any order and a
trailer.

.. table:: Candidate word (link, engine and output streams)

   ======== =========== =====================================================
   bits     field       meaning
   ======== =========== =====================================================
   13:0     ``pt``      unsigned, 0.25 GeV a count
   25:14    ``eta``     signed, π/720 a count (0.00436)
   36:26    ``phi``     unsigned global φ, 0 to 1439, π/720 a count
   37       ``charged`` 1 for a charged candidate, 0 for a neutral
   47:38    ``z0``      signed, charged candidates on the link only
   55:48    ``id``      particle identification, passed through
   63:56    ``spare``   passed through for charged candidates
   ======== =========== =====================================================

A neutral is stored in 46 bits (``pt``, ``eta``, ``phi`` and ``id``). Its bits
47:38 and 63:56 are not stored and come back as zero on the output.

Header and trailer words carry the 16-bit event number in bits 15:0. The
header is the first word of an event and has ``last`` low. The trailer has
``last`` high and carries no candidate. An empty event is a header and a
trailer. The top reads the number from the header only. Bits 63:16 of both are
ignored.

.. table:: Vertex word

   ======== ==========================================================
   bits     field
   ======== ==========================================================
   9:0      ``zv0``, signed, same scale as ``z0``
   19:10    ``zv1``
   29:20    ``zv2``
   39:30    ``zv3``
   43:40    ``vtx_valid[3:0]``, one bit per hypothesis
   59:44    event number
   63:60    ignored
   ======== ==========================================================

Inside the chip a charged word has its ``z0`` field replaced (the engine word).

.. table:: Engine word, bits 47:38 of a charged candidate

   ======== =========================================================
   bits     field
   ======== =========================================================
   39:38    ``rank0``, rank of vertex 0 for this candidate
   41:40    ``rank1``
   43:42    ``rank2``
   45:44    ``rank3``
   46       ``halo``, set on a copy sent to a neighbouring engine
   47       zero
   ======== =========================================================

The engine and output trailers carry the event number in bits 15:0 and zero
elsewhere.

Vertex association
------------------

For charged candidate ``z0`` and vertex word ``zv``, ``valid``, the distance
to hypothesis v is ``d[v] = |z0 - zv[v]|`` (11 bits). For a valid hypothesis v,
``rank[v]`` is the number of valid hypotheses u with ``d[u] < d[v]``, or with
``d[u] == d[v]`` and ``u < v``. An invalid hypothesis has rank 3.

Sectors and halo
----------------

Sector K covers ``phi`` from 240·K to 240·K + 239. For a charged candidate on
link K, let ``offset = (phi - 240·K) mod 1440``. A copy goes to sector
(K + 5) mod 6 when ``offset <= 91`` and to sector (K + 1) mod 6 when
``148 <= offset <= 239``. The halo width of 92 counts is ΔR 0.401. Neutral
candidates are never copied.

Event flow at the top
---------------------

Ingress
  ``u_ingress`` captures every regionizer and vertex input in a flop with no
  logic in front of it, then holds words in a three-entry buffer.
  ``rgnK_ready`` and ``vtx_ready`` come from flops, and ready falls when the
  buffer holds three words, or two while ready is high, so it may drop for a
  cycle with no word offered. Both are also forced low by
  the asynchronously asserted core reset. After every core reset, power-on
  included, each regionizer link discards words up to and including its first
  trailer, uncounted, so you start each link with a lone trailer. A trailer
  where a header is due is dropped without a count.

Event alignment
  ``u_vertex`` holds up to four vertex words, oldest first. The oldest held
  number is the current event E, and all six links run in step at event
  boundaries. A number n is older than E when ``(E - n) mod 65536`` is from 1 to 32768 and
  newer when ``(n - E) mod 65536`` is from 1 to 32767. Each link, once it holds a
  header, does one of three things:

  * header E: it passes its event;
  * header older than E: it discards that whole event, counts it in
    ``LINK_DROP``, and looks at its next header;
  * header newer than E: it keeps its header and, once some link holds header
    E, sends an empty event E (a trailer alone) to its engine and to both
    neighbours' halo streams. "Some link holds header E" holds from the first
    such header until E is retired.

  When all six links hold headers newer than E, vertex word E is discarded and
  counted in ``VTX_DROP``. E is retired, and the next vertex word becomes E,
  once every link has delivered event E. A link waits while no vertex word is
  held. A lost vertex word therefore costs exactly its event on every link,
  and after a reset every engine sees the same sequence of events, empty ones
  standing in for links that had already passed an event.

Ranking
  Each charged candidate of event E is ranked against vertex word E and gets
  the engine word of the table above. Neutrals pass unchanged.

Distributor
  ``u_distributor`` sends each engine word of link K to engine K's own stream
  and every halo copy to the halo stream of the neighbour, with ``halo`` set.
  A word is taken from a link only when every FIFO it goes to has room. Each
  engine's halo stream merges a FIFO of copies from each neighbour, takes
  words from either in any order, and gives one halo trailer for event E once
  both neighbours' copies of E have ended. When both sides have copies waiting,
  the merge alternates. Each FIFO holds four words. The engine's streams carry
  no header: an event is its candidates and a trailer holding E, and an empty
  event is a trailer alone.

Egress
  ``u_egress`` removes engine output words whose ``pt`` is zero, except
  trailers, and drives ``outK_valid``, ``outK_last`` and ``outK_data`` from
  flops.

Handshakes
----------

The regionizer, vertex and output links are valid/ready streams: a word moves
on a rising edge of ``clk`` where valid and ready are both high. Valid, last
and data of a sender hold until the word moves. Ready may change at any time.

Between the top and an engine, every signal goes into a flop at the receiving
pin and may pass one more pipeline flop in a channel. Ready is therefore an
early stop, not a per-cycle handshake. The sender raises valid only while its
latest sampled ready is high, and the receiver takes every word sent with
valid high. A receiver has eight entries and keeps ready high only while at least six are
free. Counted from the last edge at which ready was high, at most six words
arrive, so the buffer cannot overflow. This
holds for the ``in``, ``halo`` and ``out`` streams of every engine.

The engine
----------

Fill
  ``u_fill`` takes the own stream and the halo stream at once, one word each a
  cycle, into the filling charged store and the neutral banks of the filling
  slot. Own charged words are written from store address 0 upward and halo
  copies from 127 downward. The store has one port, so a halo word waits in a
  cycle where an own charged word is written. An own word that finds the store
  full overwrites the newest halo copy, so own candidates are lost only beyond
  128 of them. A halo copy that finds the store full is dropped. Both cases
  count in ``HALO_LOST``. An own word that finds 128 own words stored is
  dropped without a count. Every word on the halo stream is stored as a halo
  copy. Fill of an event ends when both streams' trailers have been
  taken. The event number is that of the own stream's trailer.

Slots
  The slot bit toggles at the end of every fill. It selects the charged store
  (ping-pong) and the half of every bank (address bit 4). Event numbers are
  never used to select a slot, so dropped or unaligned numbers cannot put two
  events in one slot.

Neutral placement
  A neutral's bin is its (``eta_bin``, ``phi_bin``) pair with
  ``eta_bin = clamp(eta + 512, 0, 1023) >> 7`` (0 to 7) and
  ``phi_bin = (phi / 120) mod 4`` (integer division). A neutral goes to the
  least-full lane with room that its bin has not used yet in this event, else to
  the least-full lane with room, the lower lane number winning a tie. Its entry is
  the lane's count of neutrals so far. A lane holds 16 neutrals, so nothing is
  dropped below 128 neutrals. Each entry has a valid flag and a written flag
  per slot. Fill sets valid and clears written.

Fill and readout of one slot
  Fill may write entry e of a slot only after readout token e of the previous event in that slot has passed, whether or not that entry was
  valid, and the fill ends only after all 16 tokens of that event have passed. Fill of
  the next event into a store waits until the dispatcher and the output have
  both finished with it.

Dispatch
  ``u_dispatcher`` walks the charged candidates of the dispatching store in
  address order, own words 0 upward and then halo copies from 127 downward.
  A charged candidate's neighbours are the valid neutrals whose bin has
  ``|eta_bin_c - eta_bin_n| <= 1`` and ``(phi_bin_c - phi_bin_n) mod 4`` in
  {0, 1, 3}. Each cycle it issues the charged candidate to all lanes with, to
  each lane, the lowest neighbour entry not yet issued. A candidate with
  several neighbours in one lane takes several cycles. A candidate with no
  neighbour takes one cycle. A lane takes at most 512 pairs an event, and
  later pairs to that lane are dropped and counted. A dropped pair still
  takes its dispatch cycle, so caps do not change the dispatch order. Every
  issued pair counts toward the 512, whether or not it passes the cut.
  ``PAIR_DROP`` counts issued pairs beyond the 512th, and pairs never issued
  because dispatch stopped are not counted. ``DISPATCH_CAP`` counts an event
  only when work remains after 600 cycles. Dispatch of an event stops
  after 600 cycles (readout bubbles not counted), and that event is counted.

Readout
  When the lanes report that the event's last update is written (14 cycles after
  the last issue), the dispatcher issues readout tokens for entries 0 to 15 as
  bubbles to all lanes, at most one every eight cycles, interleaved with the
  dispatch of the next event. Tokens wait until the output has sent the
  event's own charged words, and each is issued only while the output queue of
  32 words has room for its valid entries and the trailer. A token reads the neutral bank and the sum banks at their own
  stages, writes nothing, clears the entry's flags and lands in the weight
  stage's eight-entry buffer.

Output
  The engine sends each event as its own charged candidates in address order
  (engine words, ``halo`` clear), then every valid neutral in the order
  (entry 0, lane 0), (entry 0, lane 1) and so on to (entry 15, lane 7), then
  the trailer. The output reads charged words from the store in cycles that the dispatcher
  leaves free on that store (reads of the other store never delay it), so own
  candidates are sent even when dispatch stops at its cap. Under a backlog, an
  event of own charged words alone is sent within 300 cycles of the previous
  one. When full events alternate with empty ones under a backlog, each full
  event fills the store that the previous full event has just left, and its
  neutral of entry e waits until readout token e of that event has landed,
  about 550 + 8e cycles after that event's fill ended. A full event is then
  sent every 950 cycles or fewer, whatever the order of its words and the
  split of own words and halo copies. By cycle 670 every token has landed, so
  nothing holds the fill after it. The rest of the event goes in one word a
  cycle at most, 128 neutrals and 128 charged candidates, because own words
  and halo copies share the store's one port (256 cycles). About 16 cycles of
  ingress, alignment and distribution bring the end of fill to cycle 942, and
  the trailer follows the end of fill by the same timeline in both events.
  Halo copies are never sent.

Pair arithmetic
~~~~~~~~~~~~~~~

For charged candidate c and neutral n, with all values integers:

#. ``deta = eta_c - eta_n``; ``adeta = min(|deta|, 255)``.
#. ``dphi = phi_c - phi_n``, then ``dphi - 1440`` if it is above 719 and
   ``dphi + 1440`` if it is below -720; ``adphi = min(|dphi|, 255)``.
#. ``dr2 = adeta² + adphi²`` (17 bits).
#. The pair updates nothing unless ``dr2 <= DR2_MAX``.
#. ``dr2e = max(dr2, DR2_MIN, 1)``; ``e = floor(log2(dr2e))``;
   ``m = ((dr2e << 4) >> e) & 15``.
#. ``recip = RECIP[m]`` with RECIP = 255, 241, 228, 216, 205, 195, 186, 178,
   171, 164, 158, 152, 146, 141, 137, 132, which is ``round(4096 / (16 + m))``
   limited to 255.
#. ``ptq = pt_c >> 2``; ``prod = ptq · ptq · recip`` (32 bits).
#. For each vertex v: ``term[v] = min(prod >> (e + RANK_SHIFT[rank_c[v]]), 2²³ - 1)``.
#. ``sum[v] = min(sum[v] + term[v], 2²³ - 1)`` for the neutral's entry.

A sum that has not been written in the event reads as zero. Because every term
is non-negative and the sum saturates, the final sums do not depend on the
order of the pairs. Only the pair and dispatch caps make the order matter.

Weight
~~~~~~

For each valid neutral, at readout:

#. For each vertex v with sum s: ``idx = 0`` when s is zero, else
   ``idx = 2p + b + 1`` with ``p = floor(log2 s)`` and b the bit of s below
   the leading one (0 when p is 0). idx runs from 0 to 46.
#. ``band`` is the number of ``ETA_EDGE0..2`` that are at most ``|eta_n|``.
#. ``w[v] = WEIGHT[band][idx]`` (9 bits, 256 is a weight of 1).
#. ``w = max over v of (w[v] >> VERTEX_PRIO[v])``.
#. ``pt_out = min((pt_n · w) >> 8, 16383)``.

Lane pipeline
~~~~~~~~~~~~~

The lane computes one pair a cycle. The issue register stands at the lane,
one copy a lane. The neutral bank is read at the first stage, the arithmetic
above takes one operation a stage, and the sum banks are read two stages
before the adder so that their data is registered. The loop that closes in
one cycle is the result register, the forward select and the 23-bit
saturating add. The sum banks are written from the result register, and a
read of an address written on the same edge returns the old word, so the
forward select compares the incoming pair's entry and slot with every update
whose write edge is at or after its read edge, and forwards the newest. The
written flag is forwarded the same way. The edge-by-edge table is in
``rtl/puppi_lane.sv`` beside the stage registers.

Per-event capacity
------------------

=========================================== ========= =============================
item                                        capacity  when exceeded
=========================================== ========= =============================
charged per engine, halo copies included    128       halo copies lost first, counted
neutrals per engine                         128       dropped, counted
pairs per lane                              512       dropped, counted
dispatch cycles per event                   600       dispatch stops, counted
=========================================== ========= =============================

The bench's full event has, in every sector, 128 charged candidates (own words
and halo copies in any split) and 128 neutrals, 16 a lane, with every charged candidate having exactly
four neighbours in every lane: 4,096 pairs an engine in 512 conflict-free
cycles.

Event timeline
--------------

Cycle 0 is the end of fill of event N in one engine.

=============== ============================= ============================ =====================
cycles          dispatcher and lanes          weight stage and output      fill
=============== ============================= ============================ =====================
0 to 512        dispatch N                    N's charged words out        N+1
512 to 530      lanes drain N                                              N+1
530 to 660      a token every 8 cycles        N's neutrals, one a cycle    N+1, then N+2
=============== ============================= ============================ =====================

A lane is busy 512 + 16 of the 648 cycles. Latency from an event's last input
to its last output is about 16 cycles of ingress, alignment, distribution and
fill, 512 of dispatch, 18 of lane drain, 130 of readout and weight pipeline
and 7 of output, ingress capture and egress, 683 cycles against the 720
allowed. The bench measures 702 cycles for full events offered every 648 cycles. The bound holds
for conflict-free events whose starts are at least 648 cycles apart. When
events are offered back to back, only throughput is bounded (one full event
every 536 cycles measured), and latency grows with the backlog.

Register map
------------

The register port addresses 32-bit words by ``csr_addr``. Configuration
writes go to all six engines' copies, and reads return engine 0's copy.
Unlisted addresses read zero and ignore writes. Counters are 16 bits,
saturate, and are cleared only by the core reset.

================= ================= ==== ============= ============================================
address           name              bits reset         meaning
================= ================= ==== ============= ============================================
0x0000            ``ID``            32   0x50550108    read only
0x0001            ``SCRATCH``       32   0             read and write, no effect
0x0010            ``DR2_MAX``       17   8403          ΔR² cut, counts²
0x0011            ``DR2_MIN``       17   16            lower bound of ΔR² in the division
0x0012            ``RANK_SHIFT``    12   0x688         3 bits a rank, rank 0 in bits 2:0
0x0013            ``VERTEX_PRIO``   8    0xE4          2 bits a vertex, vertex 0 in bits 1:0
0x0014 to 0x0016  ``ETA_EDGE0..2``  12   344, 573, 688 band edges on ``|eta|``
0x0020 to 0x0025  ``LINK_DROP0..5`` 16   0             events discarded on link K
0x0026            ``VTX_DROP``      16   0             vertex words discarded
0x0100 + 64·b + i ``WEIGHT``        9    256           band b (0 to 3), index i (0 to 46)
0x0200 + 16·K     ``HALO_LOST``     16   0             engine K, halo copies dropped or overwritten
0x0200 + 16·K + 1 ``NEUTRAL_DROP``  16   0             engine K, neutrals dropped
0x0200 + 16·K + 2 ``PAIR_DROP``     16   0             engine K, pairs dropped
0x0200 + 16·K + 3 ``DISPATCH_CAP``  16   0             engine K, events whose dispatch was capped
0x0200 + 16·K + 4 ``EVENTS``        16   0             engine K, trailers sent
================= ================= ==== ============= ============================================

Inside the chip the top reaches each engine's copy over the core-clock
configuration bus: ``cfg_valid`` is a one-cycle request with ``cfg_write``,
``cfg_addr[9:0]`` (the engine's own address, ``csr_addr`` less 0x10·K for the
counters) and ``cfg_wdata``. The engine answers every request with a one-cycle ``cfg_ack`` and
``cfg_rdata`` three cycles after ``cfg_valid`` reaches its pin, and a write
takes effect at the edge that raises ``cfg_ack``. The top decodes ``csr_addr`` itself, so unlisted addresses never reach an
engine (whose answer to one is undefined), and it sends no request
for 16 cycles after a core reset. Reads return fields zero-extended, writes
keep the low bits, ``SCRATCH`` is cleared by the core reset only, ``csr_rdata`` is undefined
after a write, and a ``WEIGHT`` read returns the 9-bit value last written to
engine 0's copy.

Clocks and resets
-----------------

=========== ============ ========== ========== ===========================================
clock       port         func       shift      domain
=========== ============ ========== ========== ===========================================
``clk``     ``clk``      0.6944 ns  10 ns      everything but the register port's handshake
``csr_clk`` ``csr_clk``  20 ns      10 ns      register port, asynchronous to ``clk``
=========== ============ ========== ========== ===========================================

The register port is a four-phase handshake on ``csr_clk``. You raise
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` held, wait for
``csr_ack``, then lower ``csr_req``, and the block lowers ``csr_ack``. Read
data is valid on ``csr_rdata`` while ``csr_ack`` is high. All register-port
inputs are captured in ``csr_clk`` flops, and ``csr_ack`` and ``csr_rdata``
come from ``csr_clk`` flops.

Inside, a request level crosses to ``clk`` and a done level crosses back,
each through a two-flop synchronizer. The request level is high only while
a held request waits for its answer, and it falls when the port takes the
answer, so a core that restarts after its own reset repeats only an
unanswered access. The command is held from its request edge until a
``csr_clk`` edge after the request level has fallen. After a core reset the
core takes no request until it has seen three toggles of a ``csr_clk`` beat
through a third synchronizer, so that the port has sampled ``csr_req`` again
and no done from before the reset is left in the port's synchronizer. Read
data is written only by an access begun after that, and the port takes it
when the synchronized done is high. An access whose request falls before it
ends, as in a register port reset, finishes in the engines but raises no
done.

``rst_n`` resets the ``clk`` domain and ``csr_rst_n`` the ``csr_clk`` domain.
Each is asserted asynchronously and released through a two-flop synchronizer
of its own domain (see Clock tree for the edge synchronizers of ``rst_n``). Every other flop has a synchronous reset or none. The top
passes its synchronized core reset to each engine through two pipeline flops.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum
     - effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every event in flight is lost, and counters and configuration return
       to their reset values. ``rgnK_ready``, ``vtx_ready`` and
       ``outK_valid`` are low from the assertion. Links then resynchronize
       as under Event alignment. A register access pending across the reset
       completes after it, so a write may take effect after the reset
       values.
   * - ``csr_rst_n``
     - 4 ``csr_clk`` cycles
     - ``csr_ack`` is low from the assertion and no request is taken. An
       access in progress is abandoned. A write that had reached the core
       domain may or may not take effect, so you repeat it after the reset.

Modes and test
--------------

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` is 1, both
clocks run at 100 MHz, and every clock gate is open through its test enable.
Clock gates are ``ICGx*`` cells behind the wrapper ``puppi_clock_gate``, with
the test enable on ``scan_en``. Each engine has eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``. The top has nine: chain k (0 to 7) runs from
``scan_in[k]`` through chain k of engines 0 to 5 and then through the top's
own segment k to ``scan_out[k]``, and chain 8 holds the ``csr_clk`` flops.
The RTL already threads the engines, so stitching after placement rewires
only the nets into the scan outputs. No chain mixes clocks.

Floorplan
---------

Data flows west to east at both levels.

The engine is 194.184 µm wide and 122.040 µm high (1.59:1), as fixed at RTL freeze. Its core was sized
for 62% utilization from the first synthesis (13,552 µm² of cells and
macros, 3,174 µm² of them the 26 macros) at a width of 1.6 times the height,
and ends near 75% after the clock tree, hold repair and routing. The two
charged stores stand at the west end beside the fill logic. The banks of
lanes 0 to 3 stand along the north edge and those of lanes 4 to 7 along the
south edge, three a lane side by side, flush with the edge and unrotated,
with 4 µm gaps on their pin side. The dispatcher fills the middle and the
weight stage and output lie at the east end. The own and halo streams enter
on the west edge, the output stream leaves on the east edge, and the
configuration bus, clock, reset and scan pins are on the south edge. The
engine routes signals on M2 to M6 and has M1 rails, M5 and M6 straps, and
its supply pins on M6. The M5 straps are 0.216 µm wide, the width that takes
the kit's bar via to M4. Each register file draws about 12.6 mA in the
workload, so the banks get M5 pairs every 1.08 µm joined to their M4
stripes and to M6, and every row end beside a macro gets two strap pairs
for the clock buffers that stand there. The engine's abstract gives each
M6 supply stripe as overlapping pieces, one centred on each M5 strap of its
net, because the top's IR analysis draws a block's current at the middle of
each pin shape (DR-22).

The top is 441.450 µm wide and 404.460 µm high, as fixed at RTL freeze. The engines stand in two
columns of three, sectors 0, 1 and 2 down the west column and 3, 4 and 5 up
the east column, so that neighbours in φ are neighbours on the die. Channels
between engines are 12 µm wide. A west strip holds the ingress, the vertex
association and the distributor, with the register port at its south end,
and a 10.8 µm east strip holds the egress. The regionizer links enter on
the west edge, the vertex link on the north edge, the output links leave on
the east edge, and the register port, clock, reset and scan pins are on the
south edge with ``clk`` at its middle. The west column's output streams and
the east column's input streams run in the channels with a pipeline flop
each way. The top routes signals on M2 to M7 with only M7 over the
engines, and M8 and M9 carry the power mesh.

Clock tree
----------

Each engine's tree is built from LVT buffers with a skew bound of 25 ps.
The SRAM clock pins are taken off the clock net before the tree is built
and tapped back onto it beside each macro, so that every macro is clocked
about 50 ps ahead of the registers that drive its inputs at SS (37 to 67 ps
measured). Its 50 ps input hold is then met by skew at FF before any hold
repair. The top's tree is balanced against each engine's clock pin plus
the insertion delay of its timing view (about 300 ps at SS), so that paths
between the top and the engines see little skew.

The top's registers are clocked at about 550 ps at SS. An input budget of
451 ps counts from the mean register arrival, and 5% OCV on both that
reference and a capture flop at the mean would leave the regionizer
inputs a window of only a few ps between setup at SS and hold at FF. The
396 capture flops of the ``rgn*`` inputs are therefore taken off the main
tree and given a branch of their own, which starts behind the tree's root
buffer so that it shares that buffer with every register for common-path
credit. Delay buffers at its start make it arrive about 105 ps ahead of
the mean at SS (about 45 ps at FF), and the capture flops then need no
hold buffers on their inputs. Each capture flop's output carries four or
five pad buffers, as many as its lead at FF takes, so that the skid
registers behind it keep their hold without padding on the paths between
skid registers. The capture flops are listed as registers clocked apart
for pin timing in the top's sign-off configuration. On the extracted
wires, the ECO stage moves the branch by one delay buffer or one SLVT
swap along its delay chain at a time, until the capture flops' setup
slack and twice their hold slack are balanced.

Each regionizer link gates its ``rgnK_ready`` with a reset synchronizer
of its own, placed beside the link's ports, because one synchronizer for
all six would drive a net along the whole west edge. The vertex port and the
output links have one each as well. These edge synchronizers are cleared
from the output of the core synchronizer, which is fenced beside ``rst_n``
on the south edge. The only recovery path timed from the port is then a few
µm long, and each edge synchronizer's release is timed from a flop with a
whole cycle. Assertion reaches every port without a clock edge, and the
ports are released two edges after the core.

Clock plan of release 1.1
-------------------------

Release 1.0 clocks the top's registers at a mean of about 545 ps at SS,
78% of the period, because the top reaches the engines' clock pins after
about 250 ps and balances its registers to pin arrival plus each engine's
own insertion of about 285 ps. The regionizer window pays 5% OCV on both
latencies at each edge. Release 1.1 cuts the insertion at both levels and
keeps the RTL, the floorplan and the port budgets.

- Engine: the tree's buffers are SLVT (BUFx4 to BUFx12, root BUFx16f) on
  M4 to M6, with the same 25 ps skew bound. The SRAM clock taps keep their
  50 ps lead, with the tap search's buffer delay set for the faster tree.
  Aim: at most 230 ps late at SS from the ``clk`` pin without a driver, the
  way the timing view is written.
- Top, engines: the six engine clock pins are taken off the clock net and
  driven by a trunk of SLVT buffers (BUFx12f) placed by script in the
  middle channel and in the channel south of each row of engines, from a
  root buffer beside the ``clk`` pin. Its nets carry a non-default rule of
  double width and spacing. Aim: pins at about 135 ps late at SS, within
  5 ps of each other at SS and FF.
- Top, registers: the register tree is built from ``clk`` with SLVT buffers
  and then delayed at its root buffer, so that the top's registers follow
  the engines' registers by about 20 ps at SS, as in release 1.0. The
  target is pin arrival plus the engine view's insertion at the pin's slew.
- Top, capture flops: the capture branch starts from ``clk`` ahead of the
  register tree's delay buffers, on a root buffer of its own beside the
  pin, and is delayed to its lead on the register mean.
- The top's register mean is then about 360 ps nominal at SS. The aim is
  350 ps.

The capture lead is derived again for these latencies with the terms of
the regionizer budget of release 1.0 (243.4 ps inside the die at SS, an
input path of 35.6 ps, 21 ps of setup uncertainty and 22.9 ps of setup
time, 4.3 ps of hold need at FF). With a nominal reference latency R and
a nominal lead L at the corner in question, setup at SS allows a derated lead of L + 0.05 (2R - L) of at most
163.9 ps, and hold at FF needs L - 0.05 (2R - L) of at least 4.3 ps. The
lead at FF was 0.36 of the lead at SS in release 1.0.

.. table:: Capture window by reference latency

   ============================== ================ =================
   figure                         release 1.0      release 1.1 plan
   ============================== ================ =================
   reference, nominal, SS and FF  551, 321 ps      360, 210 ps
   largest lead at SS             114.5 ps         134.6 ps
   least lead at SS (hold at FF)  96.3 ps          67.0 ps
   lead for 15 ps at both edges   none             106.6 to 118.8 ps
   slack at a lead of 112 ps      +2 setup, +6 hold +21 setup, +17 hold
   ============================== ================ =================

The branch therefore keeps a lead of about 110 ps at SS, and the window
grows by the OCV that the shorter latencies take off. The lead and the
slack are checked again on the routed layout, and the figures that stand
are recorded with the run that made them.

The first build of the plan (runs E14 and T28) differs from it in four
places, each for a report:

- The engine's SRAMs no longer tap the register tree. Each row of banks
  (lanes 0 to 3, lanes 4 to 7) and the pair of ping-pong stores gets a
  buffer on the ``clk`` net and a tree of its own, delayed at that buffer
  while its macros stay more than 30 ps ahead of their drivers at FF. On
  the shallower tree no tap point within reach of the outer banks arrived
  early enough. The engine's insertion is 198.8 ps late at SS routed.
- The router writes the trunk's double width as taper at the least width,
  because the width tables of M5 to M7 have no double width. The trunk is
  therefore routed on M6 and M7 at single width, and the engine pins
  arrive at 169.3 to 177.9 ps late at SS.
- The capture branch is delayed to a lead of the worst reference and
  capture pair with OCV of 142 ps at SS, and the timing ECO moves it by
  whole delay cells until its setup and twice its hold balance. It keeps
  84.7 to 88.8 ps ahead of the register mean late at SS and 50.4 to
  54.0 ps early at FF.
- The core reset's distribution to the edge synchronizers and the
  pipeline reset flops is rebuilt at the tree stage from chains of
  ``BUFx12f_ASAP7_75t_L`` a group of loads, one every 60 µm, because
  placement's repair strings it through small buffers.

The top's registers reach a mean of 393.5 ps at SS in flat timing, and
the capture flops keep +37.3 ps of setup at SS and +17.0 ps of hold at
FF. The mean stays above the aim of 350 ps, because the top's own SLVT
register tree reaches its registers at about 429 ps late at the tree
stage, later than the engines' registers. The tree builder gives every
register 12 to 13 levels. Larger leaf clusters take out levels (384.3 ps
late at SS in the final report with clusters of 40), but they move the
register tree's delay from wire into cell delay, which shrinks more at FF
than the capture branch's, and the capture flops' hold at FF then falls
to +7.0 ps in the flow. The window is the aim that the mean serves, so
the tree of T28 stands (``runs/top_register_tree_1.rst``).

On the routed layouts the reference register is clocked at about 400 ps
nominal at SS, and the capture branch keeps a nominal lead of 95.6 ps at
SS and 45.6 ps at FF. With OCV that is 130.9 ps at SS and 22.3 ps at FF,
108.6 ps apart against 150.5 ps in release 1.0, which leaves the capture
flops +37.4 ps of setup and +17.0 ps of hold in flat timing of T29
(``runs/top_capture_window_2.rst``).

The setup margin of about 15 ps at sign-off (section *Sizes and margins*)
is kept by the top's timing ECO, which swaps the logic cells of every path
under 15 ps to their SLVT twins. Run T29 is T28 with this ECO: 17 cells
swapped, +12.6 ps of setup in the final report and +14.2 ps in flat
timing at SS.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - size
     - about 290,000 cells and 156 macros placed in the requirements, an
       estimate (44,000 cells an engine and 28,000 at the top). Corrected
       after trial synthesis (run E1, 68,069 an engine and 29,649 at the
       top) to about 68,000 cells an engine and 30,000 at the top, about
       438,000 in all, inside the locked 88,000 an engine and 56,000 at the
       top; 68,995 an engine and 32,489 at the top measured (runs E11 and
       T25), 446,459 in all
     - eight lanes an engine are kept, because the throughput target needs
       them and the 156 macros follow them. The excess over the estimate is
       registers outside the lanes (10,159 of the engine's 21,729 flops in
       the netlist of run E10).
   * - engine port budget
     - 382 ps outside
     - the top keeps 55% of the 694.4 ps period on each side of an engine
       port, because every engine pin has a flop behind it and the top
       adds at most one channel flop
   * - regionizer budget
     - 451 ps outside, 243 ps inside
     - 65% of the period is spent in the regionizer's repeaters, so each
       input goes straight into a capture flop at the west edge, clocked
       ahead of the mean (Clock tree), and each ready comes from a flop
       through one gate with the link's reset
   * - receive buffers
     - 8 entries, ready while 6 are free
     - a word in flight crosses a pin flop, at most one channel flop and
       the sender's flop each way, at most 5 words after ready falls
   * - lane work per event
     - 528 of 648 cycles
     - 512 pair cycles and 16 readout tokens
   * - latency
     - 683 cycles planned, 702 measured
     - Event timeline
   * - static IR drop
     - 0.6% engine, 2.4% top
     - the drops of the two levels add, and the top carries the whole
       die's current through the thin M9 mesh, so it gets the larger share
       of the 3%
   * - setup margin at sign-off
     - about 15 ps at SS
     - left so that the kit update's 12% more M1 to M4 capacitance can be
       closed in 8% of the instances

Kit update
----------

After sign-off the kit is updated, and the update is closed as an ECO on
the frozen engine and top (``make kit``, ``make eco``). The update bans the
SLVT cells below and raises the wire capacitance per unit length by 12% on
M1 to M4, both in the layer RC that placement and repair use and in the
extraction rules. Resistance and the other layers are unchanged.

Every SLVT flip-flop is banned. Latches and clock gates hold state in the
same sequential library, so they are read as flip-flops and banned too.
The x1 SLVT buffers and inverters are read as drive x1 and below. The
banned cells are:

* flip-flops: ``DFFASRHQNx1``, ``DFFHQNx1`` to ``x3``, ``DFFHQx4``,
  ``DFFLQNx1`` to ``x3``, ``DFFLQx4``, ``DFFHQNV2Xx1`` to ``x3``,
  ``DFFHQNV4Xx1`` to ``x3``, ``DFFHQNH2V2Xx1`` to ``x3``, ``DFHV2Xx1`` to
  ``x4``, ``SDFHx1`` to ``x4`` and ``SDFLx1`` to ``x4``;
* latches and clock gates: ``DHLx1`` to ``x3``, ``DLLx1`` to ``x3``,
  ``ICGx1``, ``ICGx2``, ``ICGx2p67DC``, ``ICGx3``, ``ICGx4``, ``ICGx4DC``,
  ``ICGx5``, ``ICGx5p33DC``, ``ICGx6p67DC`` and ``ICGx8DC``;
* buffers and inverters: ``INVx1``, ``INVxp67``, ``INVxp33`` and the delay
  buffers ``HB1xp67`` to ``HB4xp67``. The SLVT library has no buffer
  smaller than ``BUFx2``.

Each name ends in ``_ASAP7_75t_SL``. The flow reads only the LVT sequential
library, so neither frozen level holds a banned cell. The ECO replaces a
banned cell by its LVT twin, which has the same footprint, and mends
setup and hold by Vt swaps first, because every added, removed, resized
or moved instance counts against the 8% bound. Outlines, pins and macros
stay where they are.

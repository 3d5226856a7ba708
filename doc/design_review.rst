gannet-puppi design review
==========================

The plan was reviewed before design work for faults that can be shown by
working a concrete case through it, and its budgets were recomputed. DR-01 to
DR-13 are the findings on the plan. DR-14 to DR-19 were found on a second
reading of the plan. Each finding is fixed in the specification. DR-23 to
DR-29 are the findings of a review of the clock plan of release 1.1 by a
reviewer with no part in it. Each gives what the first build of release
1.1 (runs E14 and T28) shows and what is still planned, because release
1.1 is not signed off yet.

Runs of the testbench ``tb/puppi_tb.sv`` are named by their plusargs
(``+test=NAME``). A row marked planned names a run that has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 33 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Fill chose a neutral's lane round-robin within its bin, whatever the
       lanes held. 24 neutrals, one a bin, all went to lane 0 and 8 were
       dropped at 19% of capacity.
     - high
     - Fill counts the neutrals of each lane. A neutral goes to the least-full
       lane that its bin has not used yet, else to the least-full lane with
       room, so nothing is dropped below 128.
     - ``lanes``: one neutral in every bin, then 128 neutrals crowded into two
       bins, none dropped and all sent
   * - DR-02
     - Readout sent all 128 entries, but only the sums had flags. A slot
       reused with fewer neutrals sent the old event's entries again, and
       after reset ``outK_valid`` was unknown in four-state simulation.
     - high
     - A valid flag per entry and slot, set by fill and cleared by readout.
       The readout skips invalid entries.
     - ``slots``: a full event, then a sparse one in the same slot; ``reset_x``
       and the four-state reset check: no control output unknown after reset
   * - DR-03
     - The weight stage took a lane's read ports for one cycle, but the
       neutral and sum banks are read at different stages, so it met a pair
       already in the lane. Dispatch of N+1 during the readout of N mixed the
       sums of two events.
     - high
     - The readout is a token carried in a dispatcher bubble down all eight
       lanes. It reads each bank at that bank's own stage and writes nothing.
     - ``lanes``: a full event followed at once by a short one, readout
       overlapping dispatch, checked bit-exact
   * - DR-04
     - The same neutral issued again three cycles later added to a stale sum.
       The bank is written three edges after the read, and a read on the write
       edge returns the old word.
     - high
     - The forward select compares every update whose write edge is at or
       after the read edge, three with this pipeline, and forwards the
       written flags too.
     - ``lanes``: the same neutral again after 1, 2, 3 and 4 cycles with
       saturating sums, bit-exact
   * - DR-05
     - 512 cycles of dispatch, 10 of drain and 128 of readout made 650 cycles
       against 648. Latency grew by 2 cycles an event, and throughput fell
       below one event per 648 cycles.
     - high
     - Sixteen readout tokens read the eight lanes into an eight-entry buffer,
       so a lane is busy 528 of 648 cycles. The readout starts when the lanes
       have drained.
     - ``workload``: eight back-to-back full events, ``FIGURE cycles_per_event``
       648 and ``FIGURE latency_cycles`` 702
   * - DR-06
     - One merged engine input put halo copies behind own words. A full event
       with uniform φ brought 259 words to it while the own link sent 202, so
       fill ended 57 cycles late and latency reached about 729 cycles.
     - medium
     - Separate own and halo streams into the engine, filled in parallel,
       with distributor FIFOs a few words deep.
     - ``halo_heavy``: about 38% of charged in each halo band, latency 639
       cycles, checked at most 720
   * - DR-07
     - The 73-bit engine word (candidate, ranks and halo flag) did not fit the
       64-bit charged store.
     - medium
     - Ranks and the halo flag replace z0, so the engine word is 64 bits.
       Output charged words carry the ranks in place of z0.
     - every run: output charged words checked bit-exact against the model,
       ranks in place of z0
   * - DR-08
     - After a core reset alone, or one lost vertex word, streams paired by
       count stayed misaligned for good. Ready flops with a synchronous reset
       took a word at the first edge of a reset.
     - high
     - Event numbers in headers and vertex words, pairing by number, discard
       up to the first trailer after a reset, mismatches dropped and counted.
       Ready and valid at the ports are forced low by the asynchronously
       asserted reset.
     - ``core_reset``: core reset alone in mid-traffic and a transfer on the
       first edge of reset; ``alignment``: a missing vertex word
   * - DR-09
     - ``csr_req`` was synchronized straight from the pin. With ``csr_addr``
       settling late within its 8 ns budget, the core used the old address. A
       request was taken while ``csr_rst_n`` was low.
     - high
     - Every register-port input is captured in ``csr_clk`` flops, the
       registered request is synchronized, and address and data cross as
       qualified data. ``csr_ack`` and ``csr_rdata`` come from ``csr_clk``
       flops, and no request is taken in reset.
     - ``registers``: an address settling late in its budget, and a core
       reset at each ``clk`` cycle of the release of a write with another
       command left on the bus; ``csr_reset``: requests during ``csr_rst_n``
       and resets in each cycle of the handshake; ``core_reset``: a core
       reset at each ``clk`` cycle of a read of an engine register; the
       power-up bench (``make power-up``): a request left in the port's flops
       with the resets in both orders; sign-off crossings check
   * - DR-10
     - With 128 charged candidates per engine including halo copies, the
       store dropped own-sector words in arrival order and they were missing
       from the output.
     - medium
     - Own words fill from address 0 and halo copies from 127. An own word
       that finds the store full replaces the newest halo copy.
     - ``capacity``: more than 128 charged in an engine, own candidates all
       sent, counters read back
   * - DR-11
     - Macro clocks arriving 60 ps after the flops made the macros' 50 ps input
       hold worse. About 2,600 macro inputs per engine would need 2 to 3 hold
       buffers each at FF.
     - high
     - The macro clock pins are tapped 40 to 60 ps (SS) ahead of the flops
       that drive them.
     - run E7 in ``runs/engine_route_1.rst``: macros clocked 37 to 67 ps ahead
       of their drivers, +11.2 ps hold at the macro inputs at FF before repair,
       54 hold cells at macro inputs
   * - DR-12
     - Setting the lane count to come nearest 44,000 cells changes all
       per-lane figures. At 7 lanes the 4,096-pair bench event no longer fits
       and the banks become 64x64.
     - medium
     - None to the rule, which the requirements allow. Pair capacity is 512
       times the lane count, and bank depth, floorplan and the bench's full
       event follow the count.
     - ``runs/engine_synthesis_1.rst``: 68,069 cells at eight lanes, lane count
       kept at eight
   * - DR-13
     - A split of the IR-drop limit into 1.0% for the engine and 2.0% for the
       top left the top too little. At about 2 W/mm² with a point source per
       bump, the top alone would drop 3.2% or more.
     - medium
     - Split 0.6% for the engine and 2.4% for the top. Bumps are at most
       50 µm apart on each rail, each given as points over its pad.
     - sign-off ir at both levels (engine 0.40% on VDD, run E9) and
       ``make check-ir-sum`` (planned: the top's ir needs the full top run)
   * - DR-14
     - The event number came only in the trailer, after the candidates that
       needed it, so an event whose number did not match the vertex word
       could not be dropped.
     - high
     - A header word carries the event number, and event alignment passes,
       discards or replaces each link's event by that number.
     - ``alignment``: headers ahead of, behind and missing their vertex word,
       counters read back
   * - DR-15
     - Fill overtook the readout through entries that the previous event in
       the slot had left unused, so neutrals came out in the wrong event.
     - high
     - Fill of entry e of a slot waits for readout token e of the previous
       event in that slot.
     - ``slots``: a sparse event, outputs held not ready, the next event in the
       same slot
   * - DR-16
     - The slot was the event number's parity, which does not alternate when
       every event number is even (18, 36, 54) or an event is dropped, so two
       events met in one slot.
     - high
     - A slot bit toggles at the end of each fill, and event numbers never
       select a slot.
     - ``slots`` and ``alignment``: numbers 18, 36, 54, 72, 90 and a dropped
       event
   * - DR-17
     - After a core reset in mid-traffic the links restarted at different
       events, and a halo merge waited for ever for a trailer that one
       neighbour had already sent.
     - high
     - Event alignment, with empty events standing in for a link that has
       already passed the current event.
     - ``core_reset``: a core reset while one link has finished a short event
       and another has not
   * - DR-18
     - When dispatch stopped at 600 cycles, the own-sector charged candidates
       not yet dispatched were lost from the output.
     - medium
     - The output reads own charged words from the store in cycles that the
       dispatcher leaves free, and the store is released only when both are
       done.
     - ``capacity``: an event that needs more than 600 dispatch cycles, every
       own charged word sent
   * - DR-19
     - Ready registered at the engine pins reached the sender a cycle late,
       so words were lost or repeated under back-pressure.
     - high
     - Ready between top and engine is an early stop. Each receiver has eight
       entries and keeps ready high only while six are free.
     - ``backpressure``: output links held not ready for long stretches, no
       word lost or repeated; ``capacity``: halo copies at an early stop
   * - DR-20
     - Every edge synchronizer took ``rst_n`` from the south edge, so the
       release of the east one was timed from the port across the die. With
       the vias extracted at their resistance, recovery into
       ``u_east_reset_sync`` missed by 86.3 ps at SS (run T23).
     - high
     - The core synchronizer is fenced beside ``rst_n`` and clears the edge
       synchronizers, which stay beside their ports. Assertion stays
       asynchronous at every port, and the ports are released two edges after
       the core.
     - sign-off recovery at SS (run T24 onward); ``core_reset`` and
       ``reset_x`` bench runs
   * - DR-21
     - Scan stitching put the top's own segment of each chain ahead of the
       engines, so it rewired the engines' ``scan_in`` pins, which the RTL
       drives from the ports. The register comparison with the RTL then saw 8
       engine inputs that the RTL does not have.
     - medium
     - The top's segment k follows engine 5, so stitching rewires only the net
       into ``scan_out[k]``.
     - ``make check-scan-top`` (chain order and shift), sign-off equiv and rtl
       at the top
   * - DR-22
     - The engine's abstract gave each supply net 23 whole M6 stripes. The
       top's IR analysis draws a hardened block's current at the middle of
       each pin shape, so each engine's 387 mA ran along 0.288 µm stripes to
       their middles, and the top's drop was 17.95% against its 2.4% share
       (run T24).
     - high
     - The abstract writes each supply stripe as pieces centred on the
       engine's own M5 straps of that net, which take the current in the
       engine. The pieces overlap by more than a top M7 strap, so the top's
       via arrays are unchanged.
     - top sign-off ir and ``make check-ir-sum`` (run T25 onward),
       ``runs/top_ir_1.rst``
   * - DR-23
     - The capture lead had no single measure. For 15 ps at both edges the
       nominal lead at SS must lie between 106.6 and 118.8 ps, but the branch
       grows in steps of about 20 ps, so it lands anywhere from 100 to 120 ps
       (hold at FF +12.5 ps at 100, setup at SS +13.9 ps at 120), and the
       documents gave the lead of T24 as 111, 94 to 99 and 110 ps.
     - high
     - The lead is the derated lead of the worst reference and capture pair,
       as in the plan's table, in the tree stage's target and the ECO's rule
       alike. The last step of the branch is about 5 ps, by cell size or Vt.
     - ``cts_capture.txt`` gives the worst pair's lead with OCV (run T28:
       141.8 ps at SS against a target of 142 ps, 35.3 ps at FF), and the
       last delay cell is sized. Flat timing of E14 in T28 gives the capture
       flops +37.3 ps of setup at SS and +17.0 ps of hold at FF
       (``runs/clock_insertion_4.rst``). Sign-off of T29 gives them +37.9 ps
       of setup at SS and +17.2 ps of hold at FF (``runs/signoff_3.rst``), and
       ``runs/top_capture_window_2.rst`` gives the budget term by term
   * - DR-24
     - The plan took the lead at FF as 0.36 of the lead at SS, as measured on
       the branch of release 1.0. With a lead of 110 ps the hold slack at FF
       is 115.5 r - 25.3 ps, so it misses 15 ps below r = 0.349 and fails
       below 0.219. The ratio read 0.39 and 0.46 at the tree stage of T26 and
       attempt T-A.
     - high
     - The lead at FF is a target of its own (at least 38.4 ps nominal), and
       the pad buffers on the capture flops' outputs follow it.
     - ``cts_capture.txt`` gives the lead at FF on its own (T28: 60.1 ps
       nominal, 35.3 ps with OCV), and the pads follow it (six a flop).
       Sign-off hold of the ``rgn*`` capture flops at FF is +17.2 ps (T29)
   * - DR-25
     - With the SLVT engine tree some SRAMs were clocked up to 71 ps after
       their drivers (attempt E-A, ``runs/clock_insertion_1.rst``). The tap
       search corrects its delay guess after one try, so the cause is that no
       tap point within its 50 µm reach arrives early enough on the shallower
       tree. The plan also gave the macros' lead at SS only, where their hold
       is met at FF.
     - high
     - Each row of banks gets an early tap net of its own, and the plan gives
       the least lead at SS (37 ps) and at FF.
     - Each row of macros got a tree of its own from ``clk`` (attempt E-G,
       run E14): least lead 61.7 ps at SS and 24.7 ps at FF in
       ``cts_macro_clocks.txt``, +0.15 ps in ``cts_macro_hold_taps.txt``, 92
       macro hold cells (``runs/clock_insertion_2.rst``)
   * - DR-26
     - The register tree's delay is set against the trunk's estimated wires.
       The tree stage prices them as M5 at single width, while the trunk has
       a rule of double width, and nothing balances again after routing. In
       release 1.0 the lag of the top's registers behind the engines' moved
       from 21 ps at the tree stage to 33 ps routed. Clock layers from M4 let
       the branches take the kit update's 12% more capacitance.
     - medium
     - The trunk is routed on M5 to M7 and extracted before the register
       tree's delay is set, and the offset between engines and top is given
       at SS and at FF.
     - Open. The router writes the double width as taper, and the routed
       pins of T28 arrive at 169.3 to 177.9 ps late at SS against 165.5 to
       166.4 ps at the tree stage. Flat timing of E14 in T28 passes at SS,
       TT and FF. Balancing on the routed trunk is not built
       (``runs/clock_insertion_3.rst``)
   * - DR-27
     - The only trial of the plan's top missed setup at the tree stage by
       37.3 ps (T-A) and 24.2 ps (T-B). Repair built the reset path from the
       core synchronizer to the edge synchronizers of 639 ps of small buffers
       (336 ps in T26) and padded eight egress port stems.
     - high
     - The reset distribution is buffered by placement ahead of repair, and
       the cause of the egress padding is found before the plan is routed.
     - Keeping the placement's buffers (T-E) failed on a new placement
       (-86.5 ps to ``u_north_reset_sync``). The tree stage now rebuilds the
       distribution from chains of placed strong buffers, and the same path
       keeps +142.3 ps before repair (T28). The egress padding is set by hold
       at FF on the ``outK_ready`` inputs (``runs/clock_insertion_3.rst``).
       The top's final report of T28 gave +4.3 ps of setup, short of 15 ps.
       The timing ECO now swaps the logic of every path under 15 ps to SLVT
       (T29, 17 cells), and sign-off of T29 gives +15.1 ps of setup at SS
       (``runs/top_register_tree_1.rst``)
   * - DR-28
     - The plan did not give the order of the tree's steps. A trunk built
       before the tree builder runs is buffered again, and with
       ``-clk_nets`` to stop that, ``csr_clk`` and every branch behind a clock
       gate are left without a tree or unbalanced.
     - medium
     - The engine pins come off the clock net, every clock's tree is built,
       and then the trunk is placed, as attempt T-A did.
     - The tree stage runs in this order from attempt T-A on. Planned:
       sign-off clocks check in both modes
   * - DR-29
     - The plan left stale text and gaps. The section *Clock tree* still puts
       the capture branch behind the root buffer, and the top's offset reason
       in its sign-off configuration cites 550 ps. The integration notes' clock
       arrivals change for the integrator. The plan's 20 ps lag disagrees with
       the routed 33 ps. The aim of 5 ps between engine pins was missed at FF
       (81.8 to 87.4 ps in T-A). The SLVT register tree alone reaches 364 to
       382 ps against a target of about 376 ps, which leaves its root delay
       nothing to set. The delay cells are not named, and the SLVT delay cells
       are among those that the kit update bans.
     - medium
     - When release 1.1 is built, these texts and the integration notes are
       written again from its runs, the pins' spread is given at FF, the
       register tree is made shallower, and the delay cells are named.
     - The delay cells are named (``register_delay``, ``capture_delay``: LVT
       buffers and HB cells, the last one sized). The register tree was not
       made shallower; at the tree stage of T28 it reaches 428.6 ps against
       a target of 396.8 ps. Larger leaf clusters take out levels but narrow
       the capture window at FF, so T28's tree stands
       (``runs/top_register_tree_1.rst``). The integration notes give the
       clock arrivals of release 1.1 (E14, T29)

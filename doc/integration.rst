gannet-puppi integration notes
==============================

``puppi_top`` is a hard block of 441.450 µm by 404.460 µm on ASAP7. It
contains the shared logic of the PUPPI weighting block and six copies of the
hardened engine ``puppi_engine`` (194.184 µm by 122.040 µm, ``u_engine0`` to
``u_engine5``), so you place it in your chip as one macro and never see the
engines. Behaviour at the ports is defined in the *gannet-puppi interface*
and the design in the *gannet-puppi specification*.

The final layouts of release 1.1 are run E14 of the engine and run T29 of
the top. The release run from an empty build folder on commit cf2e61d
rebuilt them byte for byte as runs E15 and T30. Release 1.0's layouts
were E10 and T24, which the ``make signoff`` run on commit c739cdb rebuilt
byte for byte as runs E11 and T25, with only the engine's abstract changed
(its supply pins, see Power). The kit update is closed as an ECO on each
of them, and every figure below names the layout it was taken on or the
sign-off run that measured it.

Hand-off views
--------------

Each level has two builds, and each build writes the same set of views into
its own folder. The frozen build (``build/engine``, ``build/top``) is the
routed and timing-repaired database of E14 or T29 (E10 or T24 in
release 1.0). The ECO build
(``build/engine_eco``, ``build/top_eco``) starts from that database, applies
the kit update and is extracted on the updated rules. The top needs the
engine's views, so the engine is built first, and the ECO of the top reads
the views of the ECO of the engine.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 40 60

   * - target
     - builds
   * - ``make engine``, ``make top``
     - the frozen level through its final report, with every view below
   * - ``make gds-engine``, ``make gds-top``
     - the frozen GDS alone
   * - ``make kit``
     - the updated kit files in ``build/kit``
   * - ``make eco-engine``, ``make eco-top``, ``make eco``
     - the ECO build of one or both levels, its final report and every view
   * - ``make eco-changes-engine``, ``make eco-changes-top``
     - the count of changed instances against the frozen level

.. list-table:: Views of one build
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - how it is made
   * - layout
     - ``final.gds``
     - The routed DEF streamed with the kit's cells and the supply pins of
       the SRAM abstracts. The top's GDS has the engine's GDS of the same
       kind of build merged in.
   * - abstract
     - ``puppi_top.lef``
     - Pins and obstructions. Every layer that the block uses is closed over
       its whole area, at the top M1 to M9. Each supply stripe is written as
       overlapping pieces centred on the block's own straps below it.
   * - timing
     - ``puppi_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - A timing model of the routed block on its extracted wires, written in
       a session of its own for each corner. The constraints are read
       without their driving cells, so the arcs start at the pins and you
       time your own drivers.
   * - netlist
     - ``puppi_top.v``
     - The routed netlist without fill and tap cells. The engines are
       instances of ``puppi_engine``, whose netlist is ``puppi_engine.v``.
   * - parasitics
     - ``puppi_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenROAD's extraction of the final DEF, with the kit's resistance on
       the cut layers as sign-off extracts. ASAP7 has one set of extraction
       rules, so the three files hold one extraction.
   * - constraints
     - ``puppi_top.sdc``
     - The block's constraints at TT as the built tree leaves them, with
       propagated clocks.

The engine has the same set under the name ``puppi_engine``. The ECO views
are extracted with the updated rules (``build/kit/rcx_patterns.rules``), so
their SPEF, Liberty and SDC carry the higher M1 to M4 capacitance. The
ECO of E10 changes no cell, so its DEF, LEF and netlist are identical to
those of E10. The ECO of T24 keeps the LEF of T24, because pins and outline
are frozen.

Pins
----

Signal pins are shapes of 0.024 µm by 0.084 µm at the die edge, on M4 on
the west and east edges and on M5 on the north and south edges. K runs from
0 to 5. Positions are pin centres measured along the edge from the
south-west corner. The ECO of T24 moves no pin.

.. table:: Pins of ``puppi_top``, run T24

   ================================= ====== ===== ===== ==================
   pins                              edge   layer count position (µm)
   ================================= ====== ===== ===== ==================
   ``rgnK_valid``, ``rgnK_last``,    west   M4    402   143.1 to 291.8
   ``rgnK_data``, ``rgnK_ready``
   ``outK_valid``, ``outK_last``,    east   M4    402   73.4 to 365.2
   ``outK_data``, ``outK_ready``
   ``vtx_valid``, ``vtx_data``,      north  M5    66    2.0 to 29.1
   ``vtx_ready``
   ``rst_n``                         south  M5    1     18.3
   ``csr_*``                         south  M5    85    118.1 to 126.2
   ``scan_en``                       south  M5    1     184.9
   ``scan_in``                       south  M5    9     220.4 to 221.4
   ``clk``                           south  M5    1     220.7
   ``scan_out``                      south  M5    9     220.9 to 328.4
   ``VDD``, ``VSS``                  area   M9    36    see Power
   ================================= ====== ===== ===== ==================

The pins of the six links interleave along each edge, so take every pin's
place from the LEF. The regionizer's repeaters should end beside the west
pins, because the input budget leaves only 243 ps inside the block.

The engine has its stream pins on M4 on the west (``in_*``, ``halo_*``) and
east (``out_*``) edges, and its configuration, clock, reset and scan pins
on M5 on the south edge.

Clocks
------

``clk`` enters at the middle of the south edge. In release 1.1 it drives
three things from beside the pin: a placed trunk of SLVT buffers up the
middle channel to the six engines' clock pins, the top's register tree,
and the branch of the 396 regionizer capture flops. Each engine has its
own tree below its pin, and each row of its SRAMs a tree of its own from
the engine's ``clk``. ``csr_clk`` is asynchronous to ``clk`` and clocks only
the register port's 90 flops. Release 1.0 drove the engines' pins from the
register tree, and its figures follow those of release 1.1 below.

.. table:: Clock arrival in ps, release 1.1 (runs E14 and T29)

   =============================================== ============ ============ ============
   registers                                       SS           TT           FF
   =============================================== ============ ============ ============
   top, ``clk``, mean of 15,242 (port reference)   393.5        307.4        260.6
   engines' registers, mean (flat)                 355.8        282.9        244.5
   engines' registers against the top's mean       -37.7        -24.5        -16.0
   top, ``csr_clk``, mean of 90                    106.2        79.8         65.4
   engine, insertion from its own ``clk`` pin      198.8        153.4        129.0
   =============================================== ============ ============ ============

These rows come from flat timing of the hand-off netlists (``make
flat-timing-routed``) and, for the engine's insertion, from its own clock
report, each at the nominal corner. The flow's clock report of T29 gives
the rest with the 5% derates, late at SS and early at FF:

.. table:: Derated clock arrival in ps, run T29

   =============================================== ================ ================
   registers                                       SS, late         FF, early
   =============================================== ================ ================
   top, ``clk``, mean of 15,242                    421.1            243.3
   top, ``clk``, port registers, offset            14.3             16.9
   capture flops, arrival                          332.3 to 336.4   189.3 to 192.9
   capture flops, lead on the top's mean           84.7 to 88.8     50.4 to 54.0
   engines' ``clk`` pins                           169.3 to 177.9   106.3 to 113.6
   =============================================== ================ ================

The kit-update ECO of T29 moves the capture branch by one cell and no
other clock cell, and the engine's ECO changes nothing.

Release 1.0 (runs E10 and T24, and their ECO builds) measured the
following.

The figures below are clock arrivals in ps, measured from the edge at the
``clk`` or ``csr_clk`` pin on the extracted layout with propagated clocks,
one corner a session. Each is taken midway between early and late with the
5% derates, as the port budgets take it. The port registers are the 498
registers of the top (264 of the engine) on functional port paths, the
capture flops aside, and their offset is the largest distance of one of
them from the mean, which is what sign-off bounds as port skew.

.. table:: Clock arrival in ps, runs E10 and T24

   =============================================== ============ ============ ============
   registers                                       SS           TT           FF
   =============================================== ============ ============ ============
   top, ``clk``, mean of 15,242 (port reference)   544.7        406.8        327.1
   top, ``clk``, port registers, offset            12.7         13.5         14.2
   top, ``clk``, port registers, spread            25.2         23.3         24.3
   capture flops, arrival                          445.5 to     337.9 to     275.0 to
                                                   450.3        341.6        278.3
   capture flops, lead on the top's mean           94.4 to 99.1 65.2 to 68.9 48.7 to 52.1
   engines' ``clk`` pins, mean                     243.9        185.3        151.1
   engines' registers, mean (flat)                 511.7        386.4        314.5
   engines' registers against the top's mean       -33.0        -20.4        -12.6
   engine, insertion from its own ``clk`` pin      275.5        206.6        167.6
   engine, port registers, offset                  30.1         20.4         15.5
   engine SRAMs, lead on the engine's mean         52.1         36.4         26.7
   top, ``csr_clk``, mean of 90                    141.9        104.4        83.4
   =============================================== ============ ============ ============

The engines' register mean is read from flat timing of the two hand-off
netlists, and every other row from the clock report of one level. Sign-off
of E10 reads the same engine insertion (275.5, 206.5 and 167.6 ps), a port
skew of 29.9 ps at SS and a worst clock-pin slew of 23.9 ps at TT.

The 396 capture flops of the ``rgn*`` inputs
(``u_ingress.g_link*.u_skid.capture_data`` and ``capture_valid``) hang on a
branch of their own that starts behind the tree's root buffer (in release
1.1 at the ``clk`` pin) and arrives ahead of the mean, so that a 451 ps
input budget leaves them both setup and hold. The specification derives
this branch under *Clock tree*. The lead shrinks from SS to FF with the
tree's delay, and the branch spreads over at most 4.8 ps at any corner. You
need do nothing for it, because the Liberty arcs of the ``rgn*`` inputs
already carry its lead.

The updated extraction rules add a few ps of wire delay to each tree.

.. table:: Clock arrival in ps, ECO builds

   =============================================== ============ ============ ============
   registers                                       SS           TT           FF
   =============================================== ============ ============ ============
   top, ``clk``, mean (ECO of T24)                 548.3        409.4        329.0
   capture flops, lead on the top's mean           97.2 to      67.3 to      50.2 to
   (ECO of T24)                                    101.9        71.0         53.6
   engine, insertion from its ``clk`` pin          276.9        207.6        168.2
   (ECO of E10)
   =============================================== ============ ============ ============

Port budgets
------------

The budgets of every port are given in the *gannet-puppi interface*,
section *Port timing*. They count from the mean clock arrival at the top's
own registers, not from the ``clk`` pin. These are the 15,242 rising-edge
registers of the top on ``clk``, the capture flops among them, and the 90
on ``csr_clk``. Clock gates, the engines' registers and the SRAMs are not
among them. The register nearest that mean is the reference of the
constraints, and in flat timing of E10 and T24 it lies within 0.01 ps of the
mean at every corner.

Your clock tree should therefore deliver the edge at the ``clk`` pin
earlier than at your own registers by the top's mean arrival in the tables
above (393.5 ps at SS in release 1.1, 544.7 ps in release 1.0), and the
budgets then read as plain shares of the period. Take the mean of the build
whose views you integrate, because the ECO of T24 moves it by up to
3.6 ps. The Liberty views count the same insertion delay into their
arcs. At SS, for example, ``puppi_top_SS.lib`` of T24 asks the
``rgn0_data[0]`` input to hold for about 435 ps after the edge at the
``clk`` pin, and gives ``rgn0_ready`` a clock-to-output delay of 614 ps
rising and 659 ps falling at the lightest load.

Power
-----

.. table:: Supply pins, runs E10 and T24

   ================ ====== ============== ========== ======= =================
   level            layer  direction      width (µm) pitch   stripes per net
   ================ ====== ============== ========== ======= =================
   ``puppi_top``    M9     north to south 1.6        25.0 µm 18
   ``puppi_engine`` M6     east to west   0.288      5.4 µm  23
   ================ ====== ============== ========== ======= =================

The top's ``VDD`` stripes are centred at x = 8.68 µm plus multiples of
25 µm and its ``VSS`` stripes 2.6 µm to the west of each, and all run from
y = 1.07 µm to 403.39 µm. Inside the block, M7 straps join the engines' M6
pins, and an M8 and M9 mesh carries the supply up to the M9 stripes.
Because the LEF closes M1 to M9 over the whole block, your grid must reach
the M9 stripes from above, through V9 and the Pad layer. Feed every stripe
of each net along its length, with bumps at most 50 µm apart on each net,
as the split of the drop assumes (*gannet-puppi design review*, DR-13).

The static drop limit of 3% per rail is shared between the levels because
their drops add.

.. table:: Static IR drop per rail

   ========== ========= ============================== ===================
   level      share     measured                       run
   ========== ========= ============================== ===================
   engine     0.6%      VDD 0.40% (2.81 mV),           E11 sign-off
                        VSS 0.36% (2.55 mV)
   top        2.4%      VDD 1.61% (11.3 mV),           T25 sign-off
                        VSS 1.68% (11.8 mV)
   both       3%        2.08%                          E11 with T25
   ========== ========= ============================== ===================

The top's figures are those of run T25's sign-off, taken at 0.70 V with
every M9 stripe held at its supply along its whole length and with the
whole die's 1.67 W of the workload at TT, the engines' 271 mW each
included. The worst points are the east column's engines, and the top's
own cells see at most 8.9 mV. The analysis draws a hardened block's current
at the middle of each of its pin shapes, so the engine's LEF gives each M6
stripe as overlapping pieces centred on the engine's own M5 straps. If your
analysis reads the engine from its LEF, read this one. Written as whole
stripes, the same layout read 17.95% (run T24, ``runs/top_ir_1.rst``).

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz, with 3 ns
budgets on every port. The top has nine chains, and no chain mixes clocks.
Chain k (0 to 7) runs from ``scan_in[k]`` through chain k of engines 0 to 5
in turn and then through the top's own segment k to ``scan_out[k]``. Chain 8
holds the ``csr_clk`` flops. Every scan flop is an LVT ``SDFH`` cell, whose
only output is inverted, so the data inverts at each stage. Your pattern
tool reads the polarity from the netlist.

.. table:: Scan chains, walked in the netlists of E10 and T24

   ======== ============= ============================== ========== ========
   chain    clock         segments                       flops      shift
   ======== ============= ============================== ========== ========
   0 to 7   ``clk``       six engine chains of 2,685     18,012 to  180.2 µs
                          (2,686 on chain 7) and a top   18,019
                          segment of 1,902 (chains 0
                          and 4) or 1,903
   8        ``csr_clk``   the register port              86         0.9 µs
   ======== ============= ============================== ========== ========

The shift time is that of one load at 100 MHz through the longest chain.
The netlist of the ECO of T24 has the same chains. The 24 flops of the
reset and handshake synchronizers are the only flops of the top outside the
chains. Hold ``scan_en`` at 0 in functional mode and assert both resets
after a shift before you send traffic.

Reset sequence
--------------

``rst_n`` is released through a two-flop synchronizer that is fenced beside
the ``rst_n`` pin on the south edge. That core synchronizer clears a second
two-flop synchronizer at each edge of the die, one beside each regionizer
link's ports, one for the vertex port and one for the output links, and
these gate the ready and valid outputs. Assertion reaches every port
without a clock edge. The stream ports are released four rising edges of
``clk`` after ``rst_n`` rises, and the register port two rising edges of
``csr_clk`` after ``csr_rst_n`` rises. The engines receive the core reset
through pipeline flops, so they always follow it.

The resets and their minimum lengths are defined in the *gannet-puppi
interface*, section *Resets*. At power-up you:

#. start ``clk`` and ``csr_clk``, which must run while either reset is
   asserted and released;
#. assert ``rst_n`` and ``csr_rst_n``, in either order, for at least their
   minimum lengths;
#. release them in either order, then wait the four ``clk`` edges and two
   ``csr_clk`` edges above;
#. write the configuration over the register port;
#. send an empty event on each regionizer link, because every link
   discards the words up to and including its first trailer after a core
   reset.

A core reset in operation loses the events in flight, and your receivers
must drop a partial output event when they see ``rst_n`` low.

Kit update
----------

The kit update bans every SLVT sequential and clock-gate cell and the SLVT
buffers and inverters of drive x1 and below, 53 cells in all, which
``make kit`` lists in ``build/kit/banned_cells.txt``. It raises the wire
capacitance of M1 to M4 by 12%. The extraction rules get 1.12 times the
coupling and fringe capacitance of every M1 to M4 table. In the placer's
RC, the layer capacitance of M1 to M4 gets the same factor, and the one
signal wire estimate for all layers rises by 7.8%, because about 65% of
the routed signal wire lies on M2 to M4.

Neither level held a banned cell before the ECO, because flip-flops and
clock cells are LVT from the start. The ECO therefore only recovers timing
on the updated extraction.

.. table:: Kit update ECO

   ========== ============= ============= ============= =============================
   level      setup before  setup after   hold after    changed cells
   ========== ============= ============= ============= =============================
   ECO of E10 +12.6 ps      +12.6 ps      +4.8 ps       0 of 85,927 (0.00%)
   ECO of T24 -1.7 ps       +2.2 ps       +2.1 ps       7 of 62,169 (0.01%)
   ECO of E14 +26.2 ps      +26.2 ps      +5.8 ps       0 of 81,013 (0.00%)
   ECO of T29 +10.6 ps      +10.6 ps      +4.5 ps       1 of 63,294 (0.00%)
   ========== ============= ============= ============= =============================

Setup is at SS and hold at FF, both from the flow's timing on the updated
extraction. "Before" is the frozen layout on the updated rules, against
+14.3 ps (E10), +1.1 ps (T24), +30.0 ps (E14) and +12.6 ps (T29) on the
kit's own rules. The ECO of T29 moves the capture branch by one cell swap
and changes nothing else. The ECO of T24
swaps six input buffers of the regionizer data ports
(``rgn1_data[10]``, ``rgn1_data[15]``, ``rgn2_data[22]``, ``rgn2_data[52]``,
``rgn2_data[55]`` and ``rgn5_data[17]``) from ``BUFx2`` LVT to ``BUFx2``
SLVT and adds one hold buffer. At both levels ``make eco-changes-*`` passes
with no banned cell left and no pin, macro or outline changed.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - sign-off of the engine, E14 (release 1.1)
     - SIGNOFF PASS, also as a release run, and again as E15 in the
       release run from an empty build folder. Setup +30.3 ps at SS, hold
       +5.7 ps at FF, IR drop 0.40%, 270 mW at TT in the workload.
   * - sign-off of the top, T29 (release 1.1)
     - SIGNOFF PASS, also as a release run, and again as T30 in the release
       run from an empty build folder. Setup +15.1 ps at SS on an egress ready input, hold
       +4.2 ps at FF on a register port input, capture flops +37.9 ps of
       setup at SS and +17.2 ps of hold at FF, IR drop 1.68%, 1.66 W at TT
       in the workload with the engines.
   * - sign-off of the ECO of E14 (EK5)
     - Every check passes but the frozen comparison and its goal on the
       changed share. Setup +27.1 ps at SS, hold +5.75 ps at FF.
   * - flat timing of the views of E14 and T29, and of their ECO builds
     - Passes in both modes at SS, TT and FF. Functional setup at SS is
       +14.2 ps (+10.6 ps on the ECO chip) and hold at FF +4.3 ps (+4.6 ps).
   * - sign-off of the engine, E11
     - SIGNOFF PASS. Setup +14.6 ps at SS, hold +4.9 ps at FF, IR drop
       0.40%, 271 mW at TT in the workload.
   * - sign-off of the top, T25
     - SIGNOFF PASS. Setup +3.2 ps at SS at a regionizer capture flop,
       hold +2.0 ps at FF on a scan path of the distributor, IR drop 1.68%,
       1.67 W at TT in the workload with the engines.
   * - final report of the top, T25
     - Setup +1.1 ps at SS and hold +2.0 ps at FF, with no router
       violation, open net or unconstrained endpoint.
   * - sign-off of the ECO of E11 (EK2) and of the ECO of T25 (TK2)
     - Every check passes but the engine's frozen comparison and its goal
       on the changed share, and the top's levels check, which reads the
       engine's ECO run. Setup +12.95 and +3.4 ps at SS, hold +4.86 and
       +2.2 ps at FF.
   * - flat timing of the views of E11 and T25
     - Passes in both modes at SS, TT and FF. Functional setup is +3.4,
       +65.8 and +98.6 ps and hold +2.2, +2.7 and +2.0 ps at SS, TT and FF.
       Hold at TT is reported and not judged.
   * - ``make check-ir-sum``
     - Passes, 2.01% on VDD and 2.05% on VSS of the 3% allowed.
   * - final reports of the ECO of E11 and the ECO of T25
     - Pass, with the figures of the table above.
   * - ``make eco-changes-engine``, ``make eco-changes-top``
     - Pass, 0 and 7 changed cells.
   * - scan shift and chain walk of the netlists of E11 and T25
     - Every chain in the order given under Scan, 2,048 and 2,304 bits
       shifted without a mismatch.

Not run or not yet seen:

- the ECOs of E11 and E14 are their frozen DEFs byte for byte, which
  sign-off's frozen comparison refuses as its start, and
  ``make eco-changes-engine`` stands in for that comparison;
- static IR drop of the top with your own bumps, and of the chip;
- DRC and LVS of the block placed in a chip, and timing against your clock
  tree;
- SRAM timing beyond the kit's typical views, which a 10% derate stands in
  for at SS and FF, so SRAM paths and the engines' power are estimates.

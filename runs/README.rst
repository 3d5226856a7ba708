Runs
====

Each row is one run of the flow at full size, from synthesis to the
last stage it reached. Slack is setup and hold with 5% OCV and the
21 ps and 8 ps uncertainty. Up to placement it is taken at SS with
ideal clocks and wires estimated from the placement. Routed runs are
timed with the built tree on extracted wires, at SS for setup and at SS
and FF for hold. Area is that of the standard cells and macros over the
core. Overflow is that of global placement up to placement, and that of
global routing over the real capacity for routed runs, and DRC is the
router's count. Runs E1 to T3 were made from the working tree on commit
8f93ab1, E5 to T11 on commit 01f409a, and E8 to T22 on the working
trees between commits ea85bf2 and b42ee39, each with the RTL of its day.
E10 and T24 were made from the working tree that became commit 4ea7381.
E11, T25, EK2 and TK2 are one ``make -j2 signoff`` from an empty build
folder on commit c739cdb. Their DEFs are those of E10, T24, EK1 and TK1
byte for byte, and only the engine's abstract differs (DR-22).
E12, T26, EK3 and TK3 are the record run of release 1.0, one ``make -j2
signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
ae7cb3b, and E13, T27, EK4 and TK4 its release run, one ``make -j2 signoff
SIGNOFF_RELEASE=--release`` from an empty build folder on commit 6ac61b2.
Their DEFs equal those of E11, T25, EK2 and TK2, and each other, byte for
byte.
E14 and T28 are the first build of the clock plan of release 1.1, made
with ``make top`` from the working tree that became commit 6e87fe0, on
the placement of E12 for the engine and from synthesis for the top, and
EK5 and TK5 their kit-update ECO (``make eco``). T29 is T28's routed
database with the timing ECO of commit bfa03c1, which swaps the logic of
paths under the 15 ps setup margin to SLVT, and TK6 its kit-update ECO;
the ECO of E14 in that build is EK5 byte for byte.
E15, T30, EK6 and TK7 are the release run of release 1.1, one ``make -j2
signoff SIGNOFF_RELEASE=--release`` from an empty build folder on commit
cf2e61d. Their DEFs equal those of E14, T29, EK5 and TK6 byte for byte.
E16, T31, EK7 and TK8 are release 1.2, built by ``make engine top`` and
``make eco`` from an empty build folder with the RTL and flow of commit
d59c602, whose register port is mended (``register_port_1.rst``). E16 is the engine of
E14 rebuilt unchanged, with the same slack, areas and wire length; T31
is the top rebuilt from synthesis. EK7 and TK8 change no cell, and their
DEFs equal those of E16 and T31 byte for byte.
From E9 and T19 on, routed runs are timed on OpenROAD's extraction. Runs
T8 to T11 start from one and the same placement. The global route
overflow of T8 to T22 was not read off.

.. table:: Runs by level

   ===== ====== ========== ======== ======== ========= ======== ===== =============== ================================
   run   level  stage      WNS (ps) TNS (ps) hold (ps) overflow DRC   area (um2)      change
   ===== ====== ========== ======== ======== ========= ======== ===== =============== ================================
   E1    engine synthesis  (-23)    n/a      n/a       n/a      n/a   13,552          first RTL of the engine
   E2    engine placement  -30.2    -9,172   8.5       0.099    open  16,114 (71%)    first placement
   E3    engine placement  +8.3     0        6.0       0.099    open  16,056 (71%)    cells barred in layout too
   E4    engine placement  +35.6    0        10.4      0.099    open  16,053 (71%)    scan enable on ten periods
   T1    top    placement  -284.9   -13,237  7.0       0.100    open  147,806 (86%)   first placement, engine of E3
   T2    top    placement  -140.6   -3,700   12.4      0.100    open  147,499 (86%)   engine of E4
   T3    top    placement  -165.6   -4,452   11.6      0.100    open  147,489 (86%)   scan tail flop, slew repair
   E5    engine routing    +24.4    0        +3.2      0        0     16,882 (74%)    tree, SRAM clock taps, routing
   E6    engine routing    +12.0    0        -3.8      0        0     17,301 (75%)    RTL with 21,507 registers
   E7    engine routing    +21.9    0        +5.1      0        0     17,292 (75%)    taps at tree buffer inputs
   T4    top    routing    n/a      n/a      n/a       0        9     n/a             engine of E6, stopped
   T5    top    clock tree -219.4   n/a      n/a       n/a      n/a   n/a             east strip of 10.8 um
   T6    top    routing    +3.1     0        -40.3     0        0     151,857 (86%)   scan ports by their own clock
   T8    top    routing    -50.5    -11,817  +0.8      n/a      0     152,357 (86%)   capture flop on every input
   T9    top    clock tree +0.1     0        -14.1     n/a      n/a   151,168 (86%)   LVT hold buffers, no effect
   T10   top    clock tree -40.6    -5,819   +0.9      n/a      n/a   151,222 (86%)   capture flops on own taps
   T11   top    routing    -36.7    -11,070  +0.9      n/a      0     152,314 (86%)   reference on timed wires
   E8    engine routing    +27.2    0        +4.9      n/a      0     17,196 (75%)    tables read by explicit match
   T12   top    routing    -33.0    -6,699   -6.3      n/a      0     152,396 (86%)   engine rows on the rounded pitch
   T13   top    routing    -87.8    -1,802   -8.1      n/a      0     153,041 (87%)   capture flops on tree taps
   T14   top    routing    -23.1    -4,439   +2.3      n/a      0     152,997 (87%)   capture branch from the root
   T15   top    routing    -28.9    -105     +2.0      n/a      0     n/a             ECO moves the capture branch
   T16   top    routing    -1.6     -1.6     +1.9      n/a      0     n/a             pads on the capture outputs
   T17   top    routing    +3.6     0        +1.9      n/a      0     153,261 (87%)   SLVT swaps in the ECO
   T18   top    routing    +3.4     0        -1.0      n/a      0     n/a             port buffers back, capture bias
   E9    engine routing    +17.9    0        +4.6      n/a      0     17,366 (75%)    grid over the banks, OpenROAD RC
   T19   top    routing    -10.5    -128     -3.1      n/a      0     n/a             OpenROAD extraction
   T20   top    routing    -6.0     -73      +3.4      n/a      0     n/a             branch behind the root buffer
   T21   top    routing    -6.0     -18      +3.4      n/a      0     n/a             ECO takes out hold buffers
   T22   top    routing    +3.9     0        +3.4      n/a      0     152,773 (86%)   hold room of 12 ps
   T23   top    routing    -86.3    -213     +2.1      n/a      0     n/a             cut resistance in extraction
   E10   engine routing    +14.3    0        +5.0      n/a      0     17,366 (75%)    cut resistance, fixed outline
   T24   top    routing    +1.1     0        +2.0      n/a      0     152,519 (86%)   edge resets, scan after engines
   EK1   engine kit ECO    +12.6    0        +4.8      n/a      0     17,366 (75%)    kit update, no change needed
   TK1   top    kit ECO    +2.2     0        +2.1      n/a      0     152,519 (86%)   kit update, 7 cells changed
   E11   engine routing    +14.3    0        +5.0      n/a      0     17,366 (75%)    E10 again, supply pins in pieces
   T25   top    routing    +1.1     0        +2.0      n/a      0     152,519 (86%)   T24 again, on E11's abstract
   EK2   engine kit ECO    +12.6    0        +4.8      n/a      0     17,366 (75%)    kit update of E11
   TK2   top    kit ECO    +2.2     0        +2.1      n/a      0     152,519 (86%)   kit update of T25
   E12   engine routing    +14.3    0        +5.0      n/a      0     17,366 (75%)    record run of release 1.0
   T26   top    routing    +1.1     0        +2.0      n/a      0     152,519 (86%)   record run of release 1.0
   EK3   engine kit ECO    +12.6    0        +4.8      n/a      0     17,366 (75%)    record run of release 1.0
   TK3   top    kit ECO    +2.2     0        +2.1      n/a      0     152,519 (86%)   record run of release 1.0
   E13   engine routing    +14.3    0        +5.0      n/a      0     17,366 (75%)    release run of release 1.0
   T27   top    routing    +1.1     0        +2.0      n/a      0     152,519 (86%)   release run of release 1.0
   EK4   engine kit ECO    +12.6    0        +4.8      n/a      0     17,366 (75%)    release run of release 1.0
   TK4   top    kit ECO    +2.2     0        +2.1      n/a      0     152,519 (86%)   release run of release 1.0
   E14   engine routing    +30.0    0        +5.7      n/a      0     16,893 (73%)    SLVT tree, macro row trees
   T28   top    routing    +4.3     0        +4.3      n/a      0     152,622 (86%)   trunk, capture branch at clk
   EK5   engine kit ECO    +26.2    0        +5.8      n/a      0     16,893 (73%)    kit update of E14
   TK5   top    kit ECO    +3.2     0        +4.5      n/a      0     152,622 (86%)   kit update of T28
   T29   top    routing    +12.6    0        +4.3      n/a      0     152,622 (86%)   ECO swaps under the margin
   TK6   top    kit ECO    +10.6    0        +4.5      n/a      0     152,622 (86%)   kit update of T29
   E15   engine routing    +30.0    0        +5.7      n/a      0     16,893 (73%)    release run of release 1.1
   T30   top    routing    +12.6    0        +4.3      n/a      0     152,622 (86%)   release run of release 1.1
   EK6   engine kit ECO    +26.2    0        +5.8      n/a      0     16,893 (73%)    release run of release 1.1
   TK7   top    kit ECO    +10.6    0        +4.5      n/a      0     152,622 (86%)   release run of release 1.1
   E16   engine routing    +30.0    0        +5.7      n/a      0     16,893 (73%)    release 1.2, E14 rebuilt
   T31   top    routing    +12.1    0        +4.6      n/a      0     152,537 (86%)   register port mended
   EK7   engine kit ECO    +26.2    0        +5.8      n/a      0     16,893 (73%)    kit update of E16, no change
   TK8   top    kit ECO    +5.4     0        +4.9      n/a      0     152,537 (86%)   kit update of T31, no change
   ===== ====== ========== ======== ======== ========= ======== ===== =============== ================================

The synthesis figure in parentheses is the estimate of synthesis, not a
placed slack. The top's area counts the six engines as macros.

Records
-------

- ``engine_synthesis_1.rst``: first synthesis of both levels, cell counts
  and the lane count.
- ``engine_placement_1.rst``: placement of the engine, runs E2 to E4.
- ``top_placement_1.rst``: placement of the top, runs T1 to T3, with the
  paths that the RTL must fix.
- ``engine_route_1.rst``: clock tree, SRAM clock taps and routing of the
  engine, runs E5 to E7.
- ``top_route_1.rst``: clock tree and routing of the top, runs T4 to T11,
  with the hold and setup misses at the regionizer inputs.
- ``top_route_2.rst``: the capture clock branch, the timing ECO and the
  extraction that close the top, runs T12 to T22.
- ``flat_timing_1.rst``: flat timing of the routed chip.
- ``flat_timing_2.rst``: flat timing against the top's own register
  mean, one corner a session, on runs E9 and T22 and again on E10 and
  T24.
- ``top_drc_1.rst``: the top's M4.W.3 markers, traced to macro grid vias
  that the GDS showed without their macro pins.
- ``top_capture_window_1.rst``: the budget of the regionizer capture
  window at sign-off of run T24.
- ``eco_kit_update.rst``: the kit update and its effect on one net a
  layer.
- ``eco_1.rst``: the kit-update ECO on the frozen engine and top, runs
  EK1 and TK1.
- ``top_ir_1.rst``: the top's static IR drop, traced to the engine's
  abstract, runs T24 and T25.
- ``signoff_1.rst``: the sign-off of release 1.0, runs E11, T25, EK2 and
  TK2, with excerpts of their reports.
- ``flat_timing_3.rst``: flat timing of the ECO chip against the frozen
  chip, with the capture flops' slack, on the views of E12, T26, EK3 and
  TK3.
- ``clock_insertion_1.rst``: attempts at a shorter clock insertion at both
  levels, judged at the clock tree stage on the placements of E12 and T26
  (attempts E-A, E-B, T-A and T-B, not routed).
- ``signoff_2.rst``: the record run and the release run of release 1.0,
  with excerpts of their reports.
- ``clock_insertion_2.rst``: the engine's SLVT tree with a tree of its own
  for each row of macros, attempts E-C to E-G, E-G routed.
- ``clock_insertion_3.rst``: the top's trunk and the capture branch at the
  clock pin on the engine views of release 1.0, attempts T-C to T-G, T-E
  and T-G routed.
- ``clock_insertion_4.rst``: the first build of release 1.1, runs E14 and
  T28, with the rebuilt reset distribution and flat timing.
- ``top_register_tree_1.rst``: the depth of the top's register tree, the
  trials on its leaf clusters and why T28's tree stands, and the setup
  margin closed in the timing ECO (run T29).
- ``signoff_3.rst``: the sign-off of release 1.1 (E14, T29, EK5, TK6),
  with excerpts of its reports, and its release run from an empty build
  folder (E15, T30, EK6, TK7).
- ``top_capture_window_2.rst``: the budget of the regionizer capture
  window of T29 against that of T24, term by term.
- ``top_register_mean_1.rst``: the floor that the engines' registers and
  the lag set under the top's register mean in release 1.1, the routed
  trunk stage by stage, and trunk trials F to J at the tree stage.
- ``top_register_tree_2.rst``: leaf clusters of 64 with the register
  tree's delay cell kept (trials K and L, L routed through the timing ECO,
  flat timing and the kit-update ECO, not signed off).
- ``register_port_1.rst``: the register port's handshake across a core
  reset, its mend and tests, and the layout of release 1.2 (E16, T31,
  EK7, TK8).
- ``signoff_4.rst``: the sign-off of release 1.2 (E16, T31, EK7, TK8),
  with excerpts of its reports.

Pictures
--------

``puppi_engine.png`` shows the engine of run E12 as its floorplan: the
placement density in grey, and the 24 register-file banks and the two
ping-pong stores outlined and labelled by instance. ``puppi_top.png``
shows the routed top of run T31 without the power grid. You rebuild them with ``make pictures``.

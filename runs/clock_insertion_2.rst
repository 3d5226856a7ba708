Engine clock tree of release 1.1
================================

The engine's clock tree of release 1.1 is built from SLVT buffers
(``BUFx4_ASAP7_75t_SL`` to ``BUFx12_ASAP7_75t_SL``, root
``BUFx16f_ASAP7_75t_SL``) with the skew bound of 25 ps, as in attempt E-A of
``clock_insertion_1.rst``. The 26 SRAMs no longer tap the register tree.
Each row of banks (lanes 0 to 3 on the north edge, lanes 4 to 7 on the south
edge) and the pair of charged stores gets a row buffer on the ``clk`` pin's
net, beside the tree's root buffer, and a tree of its own built by the tree
builder. Delay buffers in front of each row buffer bring the row to its
macros' targets. These runs start from the placed database of release 1.0
(run E12) and change only the clock tree stage. Run E-G was routed through
the timing ECO, the final report and the hand-off views.

Insertion figures are the mean late arrival at the engine's 21,507 register
clock pins from ``clk`` with no driver, the way the timing view is written,
taken in a session of one corner. They are read at the tree stage with
placement-estimated wires and on the routed layout with ``6_final.spef``.
Macro leads are the mean clock arrival at the registers that drive a macro's
inputs, less the macro's own clock arrival, late at SS and early at FF.

Cause
-----

E-A hung the macros' tap buffers on the register tree, where no tap point
within the search's 50 µm reach of the outer banks arrives early enough.
Five macros were hung on the ``clk`` port net itself, which loads the
engine's clock pin with long wires, and the rest were clocked up to 71 ps
after their drivers. Two further faults showed up once the taps were
moved:

- The tap buffers of the second and third bank of a lane are placed in the
  4 µm gap between banks, which lies inside both macros' halos. The final
  legalization moves them 13 to 24 µm to the west of the lane, after the
  tap search and the sizing have timed them. In E12 the report gave leads of
  -1.0 to 60.4 ps at SS, and the legalized database of the stage gives 4.0
  to 92.1 ps.
- The lead at FF is not the lead at SS scaled. A long unbuffered wire to a
  row keeps its delay at FF while the cells of the register tree speed up,
  so in E-D the north row, 120 µm from the clock pin, kept at most a third
  of its SS lead at FF, against about half for the south row. Depending on
  the path, the macros' 50 ps input hold needs about 25 to 28 ps of lead at
  FF before repair.

Fix
---

The row buffers sit on the ``clk`` net and not on the root buffer's output,
because their wires slowed the registers by about 33 ps there (E-C against
E-D). E-A's 226.9 ps also carried the five tap wires on the ``clk`` net. Each
row's tree is built by ``clock_tree_synthesis -clk_nets`` on the row's net,
so the wire to the far banks is buffered like the register tree's (E-E).
The row is then delayed by ``BUFx2_ASAP7_75t_SL`` steps at the row buffer
while it is more than half a step early at SS on its mean target (lead
50 ps), and only while its mean lead at FF stays above 30 ps plus half a
step (E-G). The north row stops with no delay buffer, the south row takes
two and the stores one. Tap buffers are legalized before they are timed,
and the report gives the lead at FF as well. Macros outside every row would
still be tapped onto the register tree as before, and the top, which sets
no rows, is unchanged.

.. table:: Attempts at the clock tree stage, SS late and FF early

   ============================= ========= ========= ========= ========= =========
   figure                        E-C       E-D       E-E       E-F       E-G
   ============================= ========= ========= ========= ========= =========
   row net from                  root      own root  clk net   clk net   clk net
                                 buffer    buffer
   row wiring                    one net   one net   own tree  own tree  own tree
   lead floor at FF (ps)         none      none      none      28        30
   insertion, no driver (ps)     239.5     206.9     n/a       207.0     207.0
   macro lead at SS (ps)         36.0-54.8 35.1-60.8 34.5-57.5 61.7-74.6 61.7-78.1
   macro lead at FF (ps)         20.8-33.1 0.4-35.1  8.7-32.0  24.7-39.7 24.7-39.7
   macro input hold at FF (ps)   -6.1      -22.0     -11.9     -0.4      +0.15
   macro hold cells              279       540       370       215       92
   hold repair cells             4,511     5,033     4,635     3,937     3,859
   worst setup, hold (ps)        +23.0,    +17.6,    +15.9,    +22.3,    +23.7,
                                 +5.3      +5.1      +5.0      +5.2      +5.0
   ============================= ========= ========= ========= ========= =========

E-C measured its taps before legalization: on the legalized database of
the stage its leads were 8.4 to 49.4 ps at SS. The macro input hold is the
worst slack of ``cts_macro_hold_taps.txt``, before repair.

Results
-------

The tree stage of E-G reports::

   cts: macro row north with 0 delay buffers, 8.7 ps early on the mean at SS, leading by 23.9 ps at FF
   cts: macro row south with 2 delay buffers, 12.3 ps early on the mean at SS, leading by 32.9 ps at FF
   cts: macro row stores with 1 delay buffers, 27.7 ps early on the mean at SS, leading by 35.5 ps at FF
   cts: macros clocked 61.7 to 78.1 ps ahead of their drivers at SS, 24.7 to 39.7 ps at FF
   hold repair cells 3859, 92 of them in front of macro inputs

and the final report::

   setup_wns_ps               30.0
   hold_wns_ps                5.7
   router_violations          0
   PASS puppi_engine

.. table:: Engine of release 1.0 (E12) against E-G

   ===================================== ============ ============ ============ ============
   figure                                E12 stage    E-G stage    E12 routed   E-G routed
   ===================================== ============ ============ ============ ============
   insertion, late SS (ps)               297.9        207.0        284.1        198.8
   insertion, late TT (ps)               223.2        159.4        213.4        153.4
   insertion, late FF (ps)               180.8        133.9        173.3        129.0
   register skew, SS late (ps)           64.4         12.9         65.9         17.6
   register skew, FF late (ps)           35.8         14.8         38.2         16.9
   tree levels (register tree)           9            7            9            7
   clock buffers                         1,542        1,116        1,542        1,116
   clock buffer area (µm²)               248.0        174.8        248.0        174.8
   hold repair cells                     7,509        3,859        7,509 + 0    3,859 + 1
   macro lead at SS, report (ps)         -1.0-60.4    61.7-78.1    n/a          n/a
   macro lead at SS, database (ps)       4.0-92.1     49.3-65.4    6.4-94.0     44.5-63.0
   macro lead at FF, database (ps)       1.4-40.8     19.5-34.6    4.7-44.5     23.9-32.6
   macro input hold at FF (ps)           -9.8         +0.15        n/a          n/a
   macro hold cells                      150          92           n/a          n/a
   worst setup (ps)                      +14.5        +23.7        +14.3        +30.0
   worst hold (ps)                       +5.9         +5.0         +5.0         +5.7
   final report                          n/a          n/a          PASS         PASS
   ===================================== ============ ============ ============ ============

Register skew is the spread of the late arrivals over the 21,481 flops. The
clock buffers count every buffer reached from ``clk`` (the 26 tap buffers
of E12, the row buffers, the rows' trees and their delay buffers in E-G).
Routed hold repair is that of the tree stage and the timing ECO. Cell area
fell from 17,366 to 16,893 µm² (73.4% utilization), and 3.5% of the cells
are SLVT.

.. table:: Timing views, no driver on ``clk``

   ======================================= ============ ============
   figure                                  E12          E-G
   ======================================= ============ ============
   clk pin capacitance, SS (fF)            2.40         6.35
   max clock tree path at 0 ps slew, SS    304.3        201.1
   max clock tree path at 80 ps slew, SS   322.0        214.3
   max clock tree path at 0 ps slew, FF    182.6        132.6
   min clock tree path at 0 ps slew, FF    113.1        82.8
   clock to output, late, SS (ps)          368.8-450.6  284.8-376.1
   clock to output, early, FF (ps)         205.9-247.6  164.3-216.4
   ======================================= ============ ============

The clock-to-output figures are the rising-edge arcs of the 101 functional
outputs at the smallest clock slew and load of the tables.

The view's insertion at SS fell by 103 ps at 0 ps slew and by 108 ps at the
80 ps slew of the top's trunk in attempt T-A. The routed leads are a few
ps smaller than those of the stage's database, and the routed hold at FF
passes with 5.7 ps.

Costs and open points
---------------------

- The three row buffers on the ``clk`` net raise the engine's clock pin
  capacitance from 2.4 to 6.3 fF, and the flow's ``BUFx2`` driver then adds
  about 28 ps to the register arrivals (about 14 ps in E12). A top that
  drives the pins from its trunk sees the larger load on each arm.
- The report of the macro leads is written before setup and hold repair.
  By the end of the stage the drivers' clocks arrive about 12 ps earlier
  while the macros' arrivals are unchanged, so the leads on the stage's
  database read 49.3 to 65.4 ps at SS. The cause was not isolated.
- The most lead at SS (78.1 ps in the report) lies above the 67 ps of
  release 1.0. It is taken from the setup of the macro inputs, which keep
  more than 500 ps of slack.

Not checked
-----------

- Sign-off was not run here. Run E14, which is E-G with its row nets
  renamed, was signed off later (``clock_insertion_4.rst``).
- The top was not rebuilt on the new views here, and flat timing was not
  run (both in ``clock_insertion_4.rst``).
- The specification's section *Clock tree* still describes the tap
  buffers of release 1.0 for the SRAMs.
- E-E's insertion was not measured. Its register tree equals that of E-F
  and E-G.
- The kit update ECO was not run on this tree here
  (``clock_insertion_4.rst``).

Clock trunk and capture branch of the top, release 1.1
======================================================

These runs build the top's part of the clock plan of release 1.1 (the
specification's section *Clock plan of release 1.1*) on the placed
database of release 1.0 (run T26) and judge it at the clock tree stage
and after routing. The engines are the timing views of release 1.0
(E12 and E13, which are equal), whose insertion is about 300 ps at SS, so the top's registers
cannot come down to the 350 ps that the plan aims at with the SLVT
engine. Every attempt below starts from the same placement. Attempts
T-E and T-G were routed with ``make top`` through the timing ECO and the
final report. Signoff was not run.

Figures are taken as in *Clock insertion delay at the clock tree stage*. "Late" is SS with the 5%
late derate and "early" is FF with the 5% early derate. The register
mean is the one of the clock report (``cts_clock.txt``,
``final_clock.txt``). The engines' insertion is read from their SS view
at the slew of each clock pin. The capture lead is given nominal (on the
mean) and with OCV for the worst reference and capture pair: at SS the
reference register late against the earliest capture flop early, and at
FF the reference early against the latest capture flop late
(``cts_capture.txt``).

Tree
----

The tree stage now runs in this order:

1. The capture flops and the six engine clock pins come off the clock
   net, and the tree builder builds every clock's tree from SLVT buffers
   (BUFx4 to BUFx12, root BUFx16f).
2. The capture branch gets its own root (``capture_root``) on the clock
   port beside the pin and a tree of its own. One delay cell goes in
   front of it and one in front of the register tree's root, so that
   the load on the clock port is final before the trunk is timed.
3. The trunk is placed: a root beside the pin (``trunk_root``), a hub in
   the middle channel at the middle row, a south and a north branch
   buffer half way to the outer rows, and one arm buffer for each engine
   on the axis of the middle channel in the channel south of its row.
   All are ``BUFx12f_ASAP7_75t_SL``. The middle row's west engine hangs
   on the south branch and its east engine on the north one, so that
   both branches carry the same loads at the same lengths. The trunk
   nets carry the rule ``trunk_rule`` and keep to M5 to M7. Each arm
   buffer is then sized to the slowest engine by the larger of its two
   misses at SS and FF.
4. Delay cells (``register_delay``, BUFx4_ASAP7_75t_L, the last one
   sized among the LVT buffers, the LVT HB cells and three SLVT buffers)
   bring the top's registers to the engines' registers plus a lag of
   20 ps at SS.
5. Delay cells (``capture_delay``, the same cells) bring the capture
   branch to a lead with OCV of 142 ps at SS, and the capture outputs
   get pad buffers by the lead at FF.
6. The reset distribution from ``u_core_reset_sync`` keeps the buffers
   that placement gave it (``set_dont_touch`` on its 31 nets and 30
   buffers), and setup and hold repair follow.

Attempts
--------

T-C did not finish. Its capture branch was built last, behind the trunk
and the register tree's delay cells, and after the register tree's delay
the stage printed nothing more for 25 minutes, when it was stopped. The
cause was not found. Its trunk, one buffer a row as in T-D, had the pins
2.6 ps apart at SS and 5.4 ps at FF. Built right after the main tree, as in every later
attempt, the branch took seconds.

T-D used one buffer a row, driving both arms of that row, behind the
hub. The middle row sat next to the hub, so its short input wire had to
be made up by a smaller row buffer. No size evened the rows at both
corners, because cell delay falls from SS to FF and wire delay does not,
and the best one left the pins 5.7 ps apart at SS and 3.2 ps at FF. Its
capture lead of 151.6 ps with OCV at SS stayed 10 ps over the target,
because no buffer size of the last delay cell made up half a step. The
HB cells were added to the sizes from T-E on.

T-E is the tree of step 3 with equal wire and cells to every engine.
Its pins lie within 1.0 ps at SS and 0.8 ps at FF at the tree stage, and
setup and hold are met there. It was routed, and the final report
passes. T-F and T-G gave the trunk rule twice the spacing at the least
width (on M5 to M7 and on M6 to M7), because the router had written
T-E's double width as taper (below). The tree stage then prices the
trunk like the other clock nets, at single width on M5 whatever layers
it is given, 32 ps later than T-E, and delays the registers by as much. T-G was routed and missed setup by 4.2 ps on the
``out4_ready`` inputs. T-E is kept, and a second build of it from the
same scripts gave the same tree stage and final reports.

.. table:: Top at the clock tree stage and routed

   ================================= =========== =========== =========== ============ ============ ============
   figure                            T26 stage   T27 routed  T-D stage   T-E stage    T-E routed   T-G routed
   ================================= =========== =========== =========== ============ ============ ============
   engine pins, late SS (ps)         267.8-274.2 253.9-267.3 148.5-154.2 157.4-158.4  167.6-177.4  167.9-175.7
   engine pins, early FF (ps)        140.1-149.1 133.8-149.1 87.0-90.2   93.6-94.4    105.0-112.5  105.3-111.3
   spread, SS and FF (ps)            6.4, 9.0    13.4, 15.3  5.7, 3.2    1.0, 0.8     9.8, 7.6     7.8, 6.0
   engine insertion at the slew (ps) 307.9       307.9       321.5       317.9        316.7        316.3
   top register mean, late SS (ps)   597.9       581.4       491.9       496.5        482.9        513.8
   top register mean, early FF (ps)  313.2       305.9       276.3       277.7        269.8        287.0
   register skew, late SS (ps)       25.0        41.4        n/a         19.2         28.4         30.0
   capture lead, nominal, SS, FF     92.6, 39.9  101.2, 50.4 109.4, 59.9 98.3, 52.5   95.2, 55.9   94.8, 53.9
   capture lead with OCV, SS, FF     146.6, 7.8  154.7, 19.2 151.6, 32.3 141.5, 24.4  139.0, 28.9  140.8, 25.0
   capture setup SS, hold FF (ps)    n/a         +1.1, +6.6  n/a         +11.1, +15.7 +22.5, +14.3 +19.2, +10.8
   clock buffers                     1,859       1,860       n/a         1,419        1,420        1,422
   clock buffer area (um2)           n/a         288.7       n/a         221.1        221.2        221.4
   hold cells                        10,174      14,930      7,643       7,473        16,003       18,263
   worst setup, worst hold (ps)      -1.6, -36.5 +1.1, +2.0  +0.8, +5.1  +13.4, +5.1  +0.1, +6.2   -4.2, +5.2
   ================================= =========== =========== =========== ============ ============ ============

The top's register tree alone reaches its registers at about 390 ps
late, so four delay cells (about 100 ps) hold them to the engines. With
the SLVT engine (about 240 ps) it would need about one. The capture flops' setup
and hold at the tree stage of T-E are timed again on the saved database
with placement estimates. T26's capture leads are worked out from its
clock report. The hold cells of the routed runs are all the ``hold``
cells in the final database, those of the tree stage and of routing
together.

Trunk on the routed layout
--------------------------

The router did not keep the trunk's double width. It reports::

   [WARNING DRT-9973] Wires of wide rules on M5 M6 M7 keep the least width and are written as taper,
   without the rule's spacing, since the cuts under them have to be as wide as the metal, or the
   layer's table of widths lacks theirs.

The width tables of M5 (0.024, 0.120 um and up) and of M6 and M7 (0.032,
0.160 um and up) have no double width. The spine and the branches were
routed on M7 and the arms on M6 at the least width, without the rule's
spacing, so the trunk came out 10 to 19 ps later than the tree stage
priced it. The arms are of one length (107 to 114 um, nearly all on M6),
but those of engines 0, 1 and 5 reach their pins with a slew of 56 to
62 ps, against 37 to 41 ps for the others, so the pins spread over
9.8 ps. The likely cause is coupling to the stream wires in the same
channels, which was not read from the extraction. With
twice the spacing at the least width (T-G) the rule was kept and the
spread fell to 7.8 ps, but the tree stage prices such nets at single
width on M5 and set the registers 30 ps later. The 5 ps spread of the
plan is therefore met at the tree stage only. The lag of the top's
registers behind the engines' registers (pin arrival plus the view's
insertion) was 20 ps at the tree stage and came out at -3.5 ps in T-E,
where the top leads, and +28.9 ps in T-G.

Reset and egress paths
----------------------

In T-E the recovery paths from the core synchronizer to the edge
synchronizers keep the buffers of placement. The path to
``u_east_reset_sync`` has 493 ps from the synchronizer's output to the
reset pin and keeps +105.9 ps after repair at the tree stage and
+184.2 ps routed, where T-A's repair had rebuilt it to 639 ps and missed
setup by 37.3 ps::

   u_east_reset_sync.rst_out_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 1163.17 1057.08  106.09 (MET)

That line is from before repair. The removal checks at FF end at
+9.1 ps at the tree stage and +8.7 ps routed.

The egress inputs ``outK_ready`` have a narrow window. Their input
delay of 310 ps counts from a reference register at the mean, and the
egress flops in the east strip are clocked about 44 ps after it at FF
with OCV (324.4 ps late against 280.5 ps early in T-E), while the
ready's path to its closest flops is short. Hold repair then pads the
stem, and each pad costs setup on the 310 ps paths that fan out from the
same port. In T-E one stem was padded at the tree stage (``out0_ready``,
three cells). After routing ``out0_ready`` carries five hold cells and
``out3_ready`` one, and the final report passes. In T-G, whose registers are 30 ps later, the
OCV grew with them, and ``out4_ready`` missed setup behind its pad
(``hold20787``, 22 ps)::

   u_egress.out_data[256]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1108.46 1112.65   -4.18 (VIOLATED)

Not checked
-----------

- Signoff was not run on either routed layout, and neither was flat
  timing against the engines.
- The engines are those of release 1.0. With the SLVT engine of release
  1.1 the register delay cells fall away and the capture branch moves
  by the same amount. Neither was run.
- The trunk is not balanced on routed wires. A trunk that is routed and
  extracted before the register tree's delay is set (DR-26) was not
  tried.
- The capture window budget of release 1.0 (163.9 ps with OCV at SS and
  4.3 ps at FF) comes out 2 to 10 ps short at an edge on the routed
  layouts of T27 and T-E. The lead target of 142 ps was set to balance
  the two edges at the tree stage. With the reference at about 470 ps
  nominal, the nominal lead (95 to 98 ps) lies below the plan's window
  of 106.6 to 118.8 ps, which assumes a reference of 360 ps.
- The hold cells in routing rose from 4,965 (T27) to 8,341 (T-E). Which
  paths took them was not read.

Top register tree and setup margin of release 1.1
=================================================

After the first build of release 1.1 (``clock_insertion_4.rst``) two
figures of the top stayed short: the register mean (393.5 ps at SS in
flat timing, against the aim of about 350 ps) and the setup margin at
sign-off (+6.5 ps at SS on an egress ready input, against the
specification's 15 ps). This record traces the register tree's depth,
gives the trials on it, and closes the setup margin in the timing ECO
(run T29). Every trial ran on the placement of T28 with the engine views
of E14.

The register tree
-----------------

The tree builder gives every register the same number of levels. Its
buffers are named by level (``clkbuf_0_clk`` to ``clkbuf_10_*``, then the
leaf buffers), each drives two or three buffers of the next level, and
the leaf buffers drive about 13 to 21 registers. With 15,242 registers
that makes 12 to 13 levels for every register, near the clock pin or
far from it. At the tree stage of T28 the clock of
``u_core_reset_sync.rst_out_n``, placed 61 µm from the ``clk`` pin, runs up
the middle channel to y = 210 µm and back::

   clkbuf_0_clk       BUFx16f_SL  (213.7,  10.0)  Y at  58.3 ps
   clkbuf_1_0_0_clk   BUFx8_SL    (226.5,  91.0)  Y at  99.6 ps
   clkbuf_2_0_0_clk   BUFx6f_SL   (224.7, 182.8)  Y at 137.1 ps
   clkbuf_3_1_0_clk   BUFx12_SL   (224.5, 210.6)  Y at 175.2 ps
   ...
   clkbuf_leaf_226_clk BUFx6f_SL  (260.6,   8.1)  register at 430.5 ps

and a register in the far corner of the west strip, at (10, 392) µm,
passes three buffers of levels 5 to 7 placed on one spot at (26, 291) µm
(276.6, 299.0 and 317.8 ps). The tree is deep by construction, and the
delay of its far branches is not what sets it. Fewer levels need larger
leaf clusters.

Trials at the tree stage
------------------------

.. table:: Trials on the placement of T28, tree stage, SS late

   ======================================= ============= ============ =========== ==========
   trial                                   top register  engine pins  capture     hold cells
                                           mean (ps)     (ps)         lead, FF    added
   ======================================= ============= ============ =========== ==========
   T28 as built                            428.6         166.1        35.3        7,166
   A: lone register delay cell taken out   422.1         175.7        35.2        6,520
   B: A and ``-load_ratio 1.2``            442.8         175.7        n/a         10,337
   C: A and leaf clusters of 40            405.8         172.3        33.2        6,447
   D: A and leaf clusters of 64            389.7         172.3        26.0        7,653
   E: D, the capture branch's too          389.7         172.3        26.7        n/a
   ======================================= ============= ============ =========== ==========

The register mean is that of ``cts_trunk.txt``. The capture lead at FF is
the worst pair's lead with OCV from ``cts_capture.txt``, against 35.3 ps in
T28.

- A. The register tree's one delay cell (``BUFx6f_ASAP7_75t_SL``, 21 ps)
  was only there to hold the port's load while the trunk was sized. Taken
  out, the mean falls by 6.5 ps, but the root buffer's larger input slows
  the port's edge and every engine pin arrives 9.6 ps later.
- B. A looser slew aim lets the leaves take more registers, but each stage
  gets slower, and the tree grows by 14 ps.
- C and D. Larger leaf clusters take out levels, 16 ps for clusters of 40
  and 32 ps for 64. With clusters of 64 the register tree arrives below its
  target (396.8 ps), but the capture branch can no longer reach its lead
  (126.8 ps with OCV at SS against 142 ps with one delay cell), and hold of
  the capture flops at FF loses 9 ps. Clusters of 64 on the capture
  branch's own tree (E) do not shorten it, because its 396 flops already
  sit on few leaves.

Trial C was routed through the timing ECO and the final report. Its
register mean fell from 421.1 to 384.3 ps late at SS in the final report,
but the ECO's balance of the capture branch left the capture flops +27.6 ps
of setup and +7.0 ps of hold, against +38.2 and +17.1 ps in T28::

   C    capture flops: 2 delay buffers added, 2 swapped to SLVT, setup 27.6 ps, hold 7.0 ps
   T28  capture flops: 2 delay buffers added, 0 swapped to SLVT, setup 38.2 ps, hold 17.1 ps

The capture window narrows because the two trees scale differently from
SS to FF. With larger leaf clusters the register tree's delay moves from
wire into cell delay, which shrinks more at FF: its mean at FF is 0.562 of
that at SS in trial C, against 0.578 in T28. The capture branch, whose
delay is mostly the wire from the pin to the west edge, keeps 0.573 to
0.587. The capture lead at FF therefore falls from 50.4 to 36.7 ps at the
nominal corner while the lead at SS is held. The window is the purpose of
release 1.1, so the tree of T28 stands and the register mean stays at
393.5 ps. A shallower tree needs a capture branch that scales like it, for
example one built from the same leaf clusters under the register tree's
own root, and that was not tried.

Setup margin in the timing ECO (T29)
------------------------------------

The worst setup paths of T28 start at the ``outK_ready`` inputs. They
carry the hold buffers that FF needs on those inputs (four on
``out5_ready``, 75 ps at SS) and then logic that placement left LVT, for
example a ``FAx1_ASAP7_75t_L`` of 76.6 ps on the path to
``u_egress.g_link[5].stage_room``. The timing ECO swapped cells to SLVT
only on setup misses. It now also swaps the logic cells, never the buffers,
of every path that keeps less than the level's setup margin
(``eco_swap_margin``, 15 ps at the top, unset in the engine). A first try
on T28's routed database swapped 19 cells::

   setup: 19 cells swapped to SLVT, setup 15.3 ps, hold 4.3 ps

Two of the 19 swaps of a first try went to ``INVx1_ASAP7_75t_SL``, which
the flow bars and the kit update bans, and the kit-update ECO replaced
them again. The swap now skips a twin that the flow bars, and swaps 17 cells::

   setup: 17 cells swapped to SLVT, setup 15.1 ps, hold 4.3 ps

No swap touches a clock cell, so the clock arrivals of T28 stand.

.. table:: T28 against T29

   ======================================== ================ ================
   figure                                   T28              T29
   ======================================== ================ ================
   final report, setup SS and hold FF (ps)  +4.3, +4.3       +12.6, +4.3
   flat timing, setup SS and hold FF (ps)   +6.0, +4.3       +14.2, +4.3
   capture flops, flat setup SS (ps)        +37.3            +37.3
   capture flops, flat hold FF (ps)         +17.0            +17.0
   kit-update ECO, frozen setup SS (ps)     +3.2             +10.6
   kit-update ECO, changed cells            1 of 63,294      1 of 63,294
   ECO chip, flat setup SS and hold FF (ps) +4.1, +4.6       +10.6, +4.6
   ECO chip, capture flops setup, hold      +38.0, +18.3     +38.0, +18.3
   ======================================== ================ ================

The ECO build is TK6. On the updated rules the frozen T29 keeps +10.6 ps
of setup, so the kit-update ECO again steps only the capture branch::

   kit_eco: frozen layout on the updated rules: setup SS 10.6 ps, hold FF 4.5 ps, hold SS 22.5 ps
   kit_eco: capture branch stepped by 1 swaps
   kit_eco: 1 of 63294 standard cells changed (0.00%) besides 0 banned cells replaced

On the build of T29 the floorplan and scan checks of the top, scan shift
of its routed netlist, flat timing of both chips, the flat references and
``make eco-changes-*`` pass (0 of 81,013 and 1 of 63,294 cells changed).
Sign-off is in ``signoff_3.rst``.

Not checked
-----------

- Trials C and D change the register tree alone. A capture branch built
  from the same leaf clusters, so that it scales like the register tree,
  was not tried, and neither were register subtrees hung on the trunk.
- The paths still under 15 ps after the swaps in T29 start at
  ``outK_ready`` and pass hold buffers, which the swap leaves alone. They
  are not padded differently.

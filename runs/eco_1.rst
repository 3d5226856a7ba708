Kit-update ECO on the frozen engine and top
===========================================

The kit update (``make kit``, see ``eco_kit_update.rst``) was closed with
``make eco`` on the frozen databases of runs E10 and T24, the engine first
and the top on the ECO engine's views. The stage is
``flow/scripts/kit_eco.tcl`` with ``flow/<level>/eco_settings.tcl``. The
ECO builds are named EK1 and TK1 below.

Engine
------

Neither level holds a banned cell, because the flow reads only the LVT
sequential library and bars the small SLVT inverters. On the updated
rules the frozen engine keeps +12.6 ps of setup at SS and +4.8 ps of hold
at FF in the flow's timing, so the stage changes nothing::

   frozen: setup SS 12.6 ps, hold FF 4.8 ps, hold SS 12.7 ps, tns max 0.0 ps, 0 slew, 0 capacitance, 0 fanout violations
   changed: 0 added, 0 removed, 0 resized, 0 moved, 0 in all of 85927 standard cells (0.00%)

The ECO engine's DEF is the frozen one byte for byte. Sign-off's frozen
check refuses a start that equals the final layout, and the goal on the
changed share then has no figures, so both stand in ``signoff/pending``
as faults of the command, with ``make eco-changes-engine`` in their place.
Every other check of the engine's ECO configuration passes, with setup
+12.95 ps at SS and hold +4.86 ps at FF on the updated rules.

Top
---

On the updated rules the frozen top missed setup at SS by 1.7 ps at the
regionizer capture flops, whose input wires run on M4::

   frozen: setup SS -1.7 ps, hold FF 1.6 ps, hold SS 1.1 ps, tns max -1.8 ps, 0 slew, 0 capacitance, 0 fanout violations
   capture flops: setup -1.7 ps, hold 8.6 ps

Stepping the capture branch by Vt would have moved every capture flop,
and the misses sat on six inputs, so the stage swapped the port buffers of
those six inputs to SLVT (``BUFx2_ASAP7_75t_SL``, the same footprint) and
padded the one hold miss that this left at FF::

   setup, swaps: 6 cells swapped to SLVT, setup SS 2.2 ps, hold FF 1.6 ps
   hold: 1 buffers inserted, setup SS 2.2 ps, hold FF 2.2 ps
   changed: 1 added, 0 removed, 6 resized, 0 moved, 7 in all of 62169 standard cells (0.01%)
   routing: 2 nets with changed pins, 2 nets without wires routed again

.. table:: Before and after, flow timing on the updated rules

   ========= ================== ================= ============= ======= ============== =========
   level     setup SS (ps)      hold FF (ps)      hold SS (ps)  banned  changed        router
   ========= ================== ================= ============= ======= ============== =========
   E10       +14.3 (old rules)  +5.0 (old rules)  n/a           0       n/a            0
   E10       +12.6              +4.8              +12.7         0       n/a            n/a
   EK1       +12.6              +4.8              +12.7         0       0 (0.00%)      0
   T24       +1.1 (old rules)   +2.0 (old rules)  n/a           0       n/a            0
   T24       -1.7               +1.6              +1.1          0       n/a            n/a
   TK1       +2.2               +2.1              +2.7          0       7 (0.01%)      0
   ========= ================== ================= ============= ======= ============== =========

``make eco-changes-engine`` and ``make eco-changes-top`` agree: 0 of
85,927 and 7 of 62,169 standard cells changed, no banned cell left, and
no macro, pin or outline moved. Both ECO GDS files carry no DRC class
beyond a stock block's at the engine (sign-off of EK1); the top's
figures are in the README with the run that made them.

Release 1.0
-----------

The ``make signoff`` run of release 1.0 on commit c739cdb rebuilt both
ECO builds as EK2 and TK2, on the frozen layouts of E11 and T25. Their
DEFs are those of EK1 and TK1 byte for byte, and so are the flow's
figures in the table above. Their sign-off passes every check but three.
The engine's frozen comparison and its goal on the changed share stay
open as before. The top's levels check is open because it reads the
engine's ECO run, which is open. The top's IR drop on the ECO layout is
1.61% on VDD and 1.68% on VSS, as on T25 (DR-22).

Frozen comparison of the engine
-------------------------------

The engine's ECO configuration keeps its start (the frozen DEF), its kept
items and its goal. Both starts that the command could read were tried on
the layouts of release 1.0 (``signoff run signoff/puppi_engine_eco.toml
--only frozen,goals``, the second with ``frozen.start`` pointed at the
frozen database in a copy of the configuration that was not kept). The
DEF start is refused because the ECO left the layout unchanged::

   OPEN  frozen       0 of 1 items passed, 27 s
           error run: frozen.start is the final layout itself

The frozen database cannot serve either, because the command reads it
with a database reader older than the router's::

   ERROR frozen       0 of 1 items passed, 92 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

Both were tried again with signoff 1.6d on the build of the release run
(EK4), after the command's notes on closing had been corrected, and
stopped with the same two lines (19 s and 70 s).

With no frozen figures, the goal on the changed share has none either
(``this run measured no figure cells_added``). Both rows stay in
``signoff/pending`` as faults of the command (``tool:``), and
``make eco-changes-engine`` stands in: 0 of 85,927 standard cells added,
removed, resized or moved, and no macro, pin or outline moved.

Flat timing of the ECO chip, the ECO engine inside the ECO top, passes in
both modes at SS, TT and FF, with +2.4 ps of setup at SS and +2.2 ps of
hold at FF (``flat_timing_3.rst``, runs EK3 and TK3).

Not checked
-----------

- The setup margin that the plan leaves the ECO at SS (about 15 ps) was
  not there at the top's capture flops (see ``top_capture_window_1.rst``),
  and the ECO closes them with 2.2 ps to spare in the flow's timing.

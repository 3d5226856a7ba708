Top static IR drop
==================

The top's whole sign-off of run T24 failed its static IR drop on both
rails: 17.95% on VDD and 16.77% on VSS, where the top's share is 2.4%.
The analysis holds every M9 stripe at its supply along its whole length
and loads the die with the workload's 1.67 W at TT, of which each engine
draws its own run's 271 mW (387 mA). The average drop was only 1.6 mV,
and the top's own cells saw at most 8.3 mV. Every one of the six worst
nodes was an engine:

::

   Worstcase voltage: 5.74e-01 V
   Average IR drop  : 1.56e-03 V
   Worstcase IR drop: 1.26e-01 V
   Percentage drop  : 17.95 %

   u_engine2  M1  126.2760  74.4810  0.574356
   u_engine0  M1  126.2760 342.4650  0.574541
   u_engine1  M1  126.2760 208.4970  0.577539

Cause
-----

The analysis joins a hardened block to the grid through one node of its
own, placed at the mean of its pin shapes (the engine's centre), and ties
that node to the middle of every pin shape through a negligible
resistance. The engine's current is drawn there. The engine's abstract
gave each supply net 23 M6 stripes, each 0.288 µm wide and 192 µm long, so
the whole 387 mA entered the 23 stripes at their middles. The current file
shows it: on every stripe of ``u_engine2`` the segments on either side of
x = 126.276 µm carry 5.6 to 19 mA towards that point from the nearest M7
straps of the top, 2.8 µm and 8.0 µm away. Those stripe segments (3.7 Ω
and 10.5 Ω) and the V6 arrays of the two straps next to the middle carry
the drop. Nothing else on the top's grid comes close.

In the engine, each stripe hands its current to the engine's M5 straps at
every crossing (pitch 1.08 µm over the register files and 5.4 µm
elsewhere), and the engine's own sign-off judges the drop below its pins.
So the top's analysis put a current along 90 µm of a 0.288 µm stripe
that the stripe never carries.

Fix
---

The hand-off script now writes every supply pin of a level's abstract as
pieces, each centred on a crossing of a strap of the same net on the layer
below and ending midway to the next one, so that the top draws the
engine's current where the engine's own grid takes it. The union of the
pieces is the stripe itself. The engine's abstract holds 2,870 pieces on
M6. The pieces overlap by 0.6 µm, more than the top's 0.544 µm M7 straps,
because the top's grid generator fits each via array inside one pin shape.
With pieces that only touched, 618 of the 6,150 arrays at the engines fell
on a cut and lost a column. With the overlap, the top's floorplan DEF is
identical to that of T24.

A first check on T24's own layout, with the stripes cut every 5.4 µm in a
scratch copy of the abstract, gave 1.84% on VDD and 1.87% on VSS. The worst
nodes were still the engines of the east column.

.. table:: Static IR drop of the top, worst node

   ======================= ============ ============ ==================
   run                     VDD          VSS          engine abstract
   ======================= ============ ============ ==================
   T24                     17.95%       16.77%       stripes whole
   T24, scratch abstract   1.84%        1.87%        cut every 5.4 µm
   T25                     1.61%        1.68%        cut at the M5 straps
   ======================= ============ ============ ==================

Run T25 is the top of the ``make signoff`` run from an empty build folder
on commit c739cdb, with the abstract of run E11. Its DEF is that of T24
byte for byte. The worst nodes are the east column's engines, at 11.3 mV
on VDD and 11.8 mV on VSS, and the top's own cells see at most 8.9 mV and
8.3 mV. With the engine's own 0.40% (run E11), the summed drop is 2.08% of
the 3% allowed.

Not checked
-----------

The analysis is static and counts the workload's mean power. The current
density of each via and strap is not judged, and the drop between the
engine's pins and its cells is the engine's own sign-off figure, which
the sum adds.

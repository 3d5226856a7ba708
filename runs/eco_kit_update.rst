Kit update: wire capacitance on M1 to M4
========================================

The kit update raises the wire capacitance per unit length of M1 to M4
by 12% and bans the SLVT sequential cells and the SLVT buffers and
inverters of drive x1 and below. It is applied to copies of the kit
files that ``make kit`` writes into ``build/kit/`` with
``scripts/kit_update.py``. Nothing of the kit is committed.

Extraction rules
----------------

Every row of a ``DIST`` table in the extraction rules holds the spacing,
the coupling capacitance, the fringe (ground) capacitance and the
resistance. The script multiplies the second and third columns by 1.12
in every ``OVER``, ``UNDER``, ``OVER ... UNDER`` and ``DIAGUNDER`` table
of Metal 1 to 4, which is 2,096 values. The ``RESOVER`` tables hold
resistance alone and are copied as they are, as are Metal 5 to 10. The
script fails on a row it cannot read, a table that does not hold its
count of rows, or a layer of M1 to M4 without capacitance.

In ``setRC.tcl`` the ``set_layer_rc`` capacitance of M1 to M4 is scaled
by 1.12. ``set_wire_rc -signal`` is one estimate for wire on every layer,
and about 65% of the routed signal wire of both levels lies on M2 to M4
(66% in the engine, 65% at the top), so it is raised by 7.8%. The clock
line is left as it is, because clocks are ideal before the tree and the
tree and routing stages use M5's layer values.

Effect on extracted nets
------------------------

The routed engine of run E9 was extracted twice with
``flow/scripts/extract.tcl``, once with the kit's rules and once with
``EXTRACT_RULES`` naming the scaled copy. Each net below has at least
97% of its routed length on one layer. No net of the engine has wire on
M1, because the router reaches the cell pins on M1 through ``VIA12``
alone, so M1 has no row.

.. table:: Total capacitance of one net per layer, engine of run E9

   ===== ============== =========== =========== ========== =====
   layer net            length (um) before (fF) after (fF) ratio
   ===== ============== =========== =========== ========== =====
   M2    ``net4942``    80.1        8.880       10.053     1.132
   M3    ``_047170_``   43.5        6.887       7.713      1.120
   M4    ``scan_in[1]`` 90.9        10.338      11.674     1.129
   M5    ``net1679``    102.8       21.329      21.376     1.002
   ===== ============== =========== =========== ========== =====

Over all 89,077 nets of the engine the wire capacitance rose from
93.110 pF to 100.535 pF, by 8.0%, which agrees with the share of wire on
M2 to M4. The M5 net changes by 0.2% through its short pieces and via
landings on the lower layers. On ``net4942`` the ground capacitance
rose by exactly 12.0% and the coupling capacitance by 15.4%, so the
M2 and M4 nets rise by slightly more than 12%. The cause of the larger
coupling change was not investigated.

Not checked
-----------

The top was not extracted with the scaled rules, and no timing has been
run on the scaled parasitics yet.

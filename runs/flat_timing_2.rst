Flat timing against the top's port reference
============================================

The first flat timing of the routed chip, recorded as *Flat timing of the
routed chip*, met every path between registers but missed the ``clk`` port paths by up to 7.9 ps,
because it counted the port budgets from another reference than the top's
sign-off does. This run fixes the reference, times each corner in a
session of its own, and passes in both modes at SS, TT and FF.

The inputs are the hand-off views of runs E9 and T22: each level's netlist
and its SPEF, which OpenROAD extracted from the routed DEF without
resistance on the cut layers. ASAP7 has one set of extraction rules, so the
SS file serves every corner. The run is::

   make flat-timing-routed THREADS=2

with ``FLAT_TOP_NETLIST``, ``FLAT_ENGINE_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_ENGINE_SPEF`` naming copies of those views. Its six sessions took
3 minutes 39 seconds in all on 2 threads.

Cause
-----

The port budgets count from the mean clock arrival at the registers
(the specification's section *Clock tree*), and the top's constraints take it through
``at_mean_arrival``, which picks the register nearest that mean. At the
top's sign-off the engines are macros, so the mean is over the top's own
registers. Linked flat, the engines' 128,886 flops joined the mean and
outnumbered the top's 15,242 eight to one. The reference became an engine
register about 13 ps ahead of the top's mean at SS, so every ``clk`` port
path moved by that much. Outputs and the hold of inputs lost it.

Sessions with one corner each, with the old reference, gave the same
slack as the session with all three corners to within 0.1 ps (SS setup
-8.0 ps, FF hold -0.1 ps), so the misses came from the reference alone.

Fix
---

The reference is the register nearest the mean clock arrival, taken
midway between early and late with the 5% derates, over the rising-edge
registers of the top's own logic on that clock. For ``clk`` these are
15,242 registers: the 396 regionizer capture flops on their early branch
are among them, and clock gates, the engines' flops and their SRAMs are
not. For ``csr_clk`` they are the 90 registers of the register port.

``scripts/flat_timing.tcl`` cuts the engines' ``clk`` pins with
``set_disable_timing`` while the top's constraints are read, so that
their own ``at_mean_arrival`` sees only the top's registers, and restores
the pins afterwards. It names each clock's reference, prints how far it
lies from the top's mean and the offset of the engines' mean from the
top's, and fails when the reference lies inside an engine. With the cut
left out, it stopped at that check::

   flat: FAIL clk ports count from u_engine5/u_lane3.prod_shift[3][1]$_DFF_P_/CLK, not from a register of the top

Each mode and corner now runs in its own session, as sign-off times them.
Setup is judged at every corner and hold at SS and FF, where the
specification binds it. Hold at TT is reported and not judged.

Results
-------

::

   flat: clk ports count from u_csr.g_counter[1].value[9]$_DFF_P_/CLK, at 543.2 ps, -0.00 ps from the mean of the top's 15242 registers (543.2 ps)
   flat: clk offset at SS -15.0 ps, engines' 128886 registers at 528.2 ps against the top's 543.2 ps
   flat: PASS func SS setup WNS 0.5 ps TNS 0.0 ps, hold WNS 10.4 ps TNS 0.0 ps
   flat: PASS func TT setup WNS 72.8 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps, not judged
   flat: PASS func FF setup WNS 107.3 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
   flat: PASS both modes at SS TT FF

.. table:: Port reference by corner, both modes

   ====== ================================================================ ========= ============
   corner ``clk`` reference register                                       arrival   engines' mean
   ====== ================================================================ ========= ============
   SS     ``u_csr.g_counter[1].value[9]``                                  543.2 ps  -15.0 ps
   TT     ``u_distributor.g_link[2].u_own_fifo.read_index[1]``             405.3 ps  -7.8 ps
   FF     ``u_distributor.g_link[3].u_lower_fifo.g_entry[0].value[20]``    325.6 ps  -3.1 ps
   ====== ================================================================ ========= ============

Each reference lies within 0.01 ps of the top's mean. The engines' mean
is given against the top's. The ``csr_clk`` references are
``u_csr.rdata_q[21]``, ``rdata_q[10]`` and ``rdata_q[18]``, at 137.8,
100.4 and 79.5 ps.

.. table:: Worst slack in ps, flat, before and after

   ===== ====== ============ =========== ============ =========== =============
   mode  corner setup before hold before setup after  hold after  judged
   ===== ====== ============ =========== ============ =========== =============
   func  SS     -7.9         -3.3        +0.5         +10.4       setup, hold
   func  TT     +63.7        -1.4        +72.8        +7.0        setup
   func  FF     +104.9       -0.2        +107.3       +3.2        setup, hold
   shift SS     +528.3       -3.3        +528.3       +10.4       setup, hold
   shift TT     +580.3       -1.4        +580.3       +7.0        setup
   shift FF     +608.1       -0.2        +608.1       +3.2        setup, hold
   ===== ====== ============ =========== ============ =========== =============

"Before" is the earlier script on the same views. The worst paths after
the fix are all port paths of ``clk``: setup at SS on ``rgn3_ready``,
hold at SS and TT from ``out5_ready`` into ``u_egress``, and hold at FF
from ``rgn4_data[22]`` into its capture flop.

.. table:: Worst slack in ps by kind of path, functional mode

   ======================= ========= ========= =========
   paths                   SS        TT        FF
   ======================= ========= ========= =========
   registers, setup        +8.7      +206.2    +306.8
   registers, hold         +12.8     +9.5      +4.9
   inputs, setup           +3.6      +72.8     +107.3
   outputs, setup          +0.5      +87.8     +119.0
   inputs, hold            +10.4     +7.0      +3.2
   outputs, hold           +30.6     +22.8     +12.8
   ======================= ========= ========= =========

The worst register paths are ``u_vertex.g_link[0].u_link.word_data[40]``
for setup at SS and ``u_lane7.dr2_value[1]`` of each engine for hold at FF.

Rerun on runs E10 and T24
-------------------------

The same script on the hand-off views of runs E10 and T24, whose
extraction gives the cuts their resistance (``make flat-timing-routed
THREADS=3``, commit 4ea7381 and later), passes as well::

   flat: clk offset at SS -33.0 ps, engines' 128886 registers at 511.7 ps against the top's 544.7 ps
   flat: PASS func SS setup WNS 3.4 ps TNS 0.0 ps, hold WNS 2.2 ps TNS 0.0 ps
   flat: PASS func TT setup WNS 65.8 ps TNS 0.0 ps, hold WNS 2.7 ps TNS 0.0 ps, not judged
   flat: PASS func FF setup WNS 98.6 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
   flat: PASS shift SS setup WNS 523.3 ps TNS 0.0 ps, hold WNS 2.2 ps TNS 0.0 ps
   flat: PASS both modes at SS TT FF

.. table:: Engines' register mean against the top's, runs E10 and T24

   ====== ============== ============ ========
   corner engines' mean  top's mean   offset
   ====== ============== ============ ========
   SS     511.7 ps       544.7 ps     -33.0 ps
   TT     386.4 ps       406.8 ps     -20.4 ps
   FF     314.5 ps       327.1 ps     -12.6 ps
   ====== ============== ============ ========

Not checked
-----------

- The SPEF of runs E9 and T22 gives the vias no resistance. The top's
  sign-off of T22, which does, reads the top's mean ``clk`` arrival at
  557.2 ps against 543.2 ps and misses setup at five capture flops by
  0.9 ps, which the first run above does not see. The rerun on E10 and
  T24 uses views extracted as sign-off extracts.
- 1,110 drivers have no parasitics, all without a load: 1,046 unused
  full-adder outputs (``CON``, ``SN``), 60 unused SRAM read bits and the
  four ignored inputs ``vtx_data[63:60]``.
- Only setup, hold, recovery and removal were timed. Slew, capacitance,
  fanout and clock slew are left to each level's sign-off.
- The SRAMs have a typical view only, which the 10% derate stands in for
  at SS and FF.

Sign-off of release 1.1
=======================

Release 1.1 was signed off on one build folder that holds the engine of
run E14, the top of run T29, and their kit-update ECO builds EK5 and TK6.
E14 and T28 are the build of commit 6e87fe0, which the CI test command
rebuilt byte for byte in a clean clone. T29 is T28's routed database with
the timing ECO of commit bfa03c1 (``top_register_tree_1.rst``), and EK5
and TK6 are ``make eco`` on E14 and T29. The CI test command, run in a
clean clone of commit bfa03c1 (2,615 s), rebuilt the DEFs of E14 and T29
byte for byte. Each configuration was run alone
with ``signoff run ... -j 8``, because two runs side by side have filled
the machine's 48 GB. The release run from an empty build folder follows
at the end (runs E15, T30, EK6 and TK7).

Verdicts
--------

::

   SIGNOFF PASS puppi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (E14, --record, 1,912 s)
   SIGNOFF PASS puppi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (E14, --release, 2,698 s)
   SIGNOFF OPEN puppi_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record   (EK5, --record, 2,905 s)
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record              (T29, --record, 3,675 s)
   SIGNOFF PASS puppi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (T29, --release, 3,767 s)
   SIGNOFF OPEN puppi_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record   (TK6, --record, 3,575 s)

The release runs of the engine and the top compare their figures with
``runs/signoff.csv`` (14 and 17 items) and pass them all (``"release":
true`` in both reports). The record runs
wrote the figures of E14, EK5, T29 and TK6 to ``runs/signoff.csv``.

The top's ECO passes its frozen check (pins, pin order and outline
unchanged) and its goals (0.0016% of cells changed, at most 8%), and is
open only on levels, which reads the engine's ECO run::

   OPEN  levels       0 of 1 items passed, 0 s
           fail puppi_engine: build/signoff/puppi_engine_eco/report.json says OPEN [open: listed at the block's level]

Both ECO configurations therefore fail on nothing but the listed rows, as
in release 1.0.

The engine's ECO is open only on the two ``tool:`` rows of
``signoff/pending``. The kit update again leaves the engine unchanged, and
the frozen check at version 1.6d stops as before::

   OPEN  frozen       0 of 1 items passed, 26 s
           error run: frozen.start is the final layout itself
   OPEN  goals        1 of 2 items passed, 0 s
           error changed_cells_pct: this run measured no figure cells_added

``make eco-changes-engine`` stands in and passes (0 of 81,013 cells
changed, no banned cell, no macro, pin or outline moved).

Timing, IR and DRC
------------------

Engine (E14, release run)::

   setup/func/SS 0.030281 ns, u_lane7.square_eta[0]$_DFF_P_/QN to u_lane7.dr2_value[15]$_DFF_P_/D
   hold/func/FF  0.005658 ns, u_output.u_queue.g_entry[1].value[60]$_SDFF_PP0_/QN to u_output.u_queue.g_entry[2].value[60]$_SDFF_PP0_/SI
   drop/VDD 0.40214 % (at most 0.6); drop/VSS 0.37986 % (at most 0.6)

Engine ECO (EK5, updated rules): setup +27.08 ps at SS, hold +5.75 ps at FF.

Top (T29)::

   setup/func/SS 0.015076 ns, out3_ready to u_egress.out_data[230]$_DFFE_PP_/D
   hold/func/FF  0.004244 ns, csr_wdata[25] to u_csr.command_wdata[25]$_DFF_P_/D
   port_skew/func/SS/clk 0.015112 ns (at most 0.03472), 0 of 506 port registers over
   slew/func/TT 24.242 ps (at most 60), 0 of 15332 pins over
   drop/VDD 1.6046 % (at most 2.4); drop/VSS 1.6757 % (at most 2.4)
   power total 1659 mW on the run test=workload, mode func, corner TT

The regionizer capture flops, read from the endpoint slacks of the top's
timing sessions (``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``)::

   setup SS 0.037878 ns  u_ingress.g_link[3].u_skid.capture_data[58]$_DFF_P_/D  rgn3_data[58]
   hold  FF 0.017159 ns  u_ingress.g_link[4].u_skid.capture_data[5]$_DFF_P_/D   rgn4_data[5]

Top ECO (TK6, updated rules)::

   setup/func/SS 0.011123 ns, u_ingress.g_link[1].u_skid.main_data[30]$_DFFE_PP_/QN to u_ingress.g_link[1].u_skid.spare_data[80]$_DFFE_PP_/D
   hold/func/FF  0.00452 ns, csr_wdata[25] to u_csr.command_wdata[25]$_DFF_P_/D
   capture flops: setup SS 0.038274 ns (rgn3_data[58]), hold FF 0.018185 ns (rgn4_data[5])
   drop/VDD 1.6063 % (at most 2.4); drop/VSS 1.6776 % (at most 2.4)

``make check-ir-sum`` on the frozen levels' reports::

   ir_sum: PASS VDD: engine 0.402% + top 1.605% = 2.007%, limit 3.0%
   ir_sum: PASS VSS: engine 0.380% + top 1.676% = 2.056%, limit 3.0%

``make check-targets`` on the final layouts passes, with an SLVT share of
3.5% in the engine, 10.2% at the top and 4.3% over the chip.

.. table:: Release 1.0 against release 1.1 at sign-off

   ======================================== ================ ================
   figure                                   release 1.0      release 1.1
                                            (E13, T27)       (E14, T29)
   ======================================== ================ ================
   engine setup SS, hold FF (ps)            +14.6, +4.9      +30.3, +5.7
   engine ECO setup SS, hold FF (ps)        +12.95, +4.86    +27.08, +5.75
   top setup SS, hold FF (ps)               +3.2, +2.0       +15.1, +4.2
   capture flops setup SS, hold FF (ps)     +3.2, +6.3       +37.9, +17.2
   top ECO setup SS, hold FF (ps)           +3.4, +2.2       +11.1, +4.5
   ECO capture flops setup SS, hold FF (ps) not read         +38.3, +18.2
   IR drop summed, VSS                      2.05%            2.06%
   engine power in the workload             271 mW           270 mW
   top power with the engines               1.67 W           1.66 W
   ======================================== ================ ================

Release run from an empty build folder
--------------------------------------

A first ``make -j2 signoff SIGNOFF_RELEASE=--release`` from an empty
build folder, on commit 0cc9bea, ran the engine's and the engine ECO's
sign-offs side by side, as the Makefile then did with ``-j2``. The
machine's memory ran out about 20 minutes in (48.2 GB in use) and the kernel
stopped the engine's run. The Makefile now runs the four sign-offs one
at a time (engine, engine ECO, top, top ECO) while the flow builds the
next level beside them.

The release run is one ``make -j2 signoff SIGNOFF_RELEASE=--release``
from an empty build folder on commit cf2e61d, runs E15, T30, EK6 and
TK7. Its flow is that of commit bfa03c1, and its final DEFs of all four
builds equal those of E14, T29, EK5 and TK6 byte for byte (``cmp``); the
GDS files differ only inside their BGNLIB and BGNSTR records, which
hold the time stamps (every differing byte of ``cmp -l`` lies in one). The flow took 4 minutes to
the engine's GDS and 8 more to the top's, beside the engine's sign-off::

   SIGNOFF PASS puppi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (E15, 42 min)
   SIGNOFF OPEN puppi_engine_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults   (EK6, 43 min)
   SIGNOFF PASS puppi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                  (T30, 70 min)
   SIGNOFF OPEN puppi_top_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults   (TK7, 69 min)

Every figure of the engine's and the top's reports equals that of E14
and T29 (setup +30.281 and +15.076 ps at SS, hold +5.658 and +4.244 ps at
FF, 270.3 and 1,658.8 mW in the workload). The engine's ECO is open on
the two ``tool:`` rows with the same two lines as in EK5, and the top's
ECO only on levels, which reads the engine's ECO run. Run once more with
the frozen database as the start of its frozen check (a copy of the
configuration, ``--only frozen``), the command at version 1.6d stopped
again::

   error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

After the four sign-offs the make stopped in the project's checks:
``make checks`` ran the engine's and the top's scan shift side by side
under ``-j2``, both wrote the shared cell models in ``build/scan``, and
the engine's read a half-written Liberty (``Syntax error in liberty
file``). Commit acf5ac0 makes the checks serial (``.NOTPARALLEL`` and
``-j1`` in ``make signoff``), and the two steps that follow the
sign-offs in ``make signoff`` were run again on the same build from that
commit::

   floorplan: PASS every check of engine / of top
   SCAN PASS 8 chains, 2048 bits checked            (engine, routed netlist)
   SCAN PASS 9 chains, 2304 bits checked            (top with the engines)
   targets: PASS every target                       (SLVT 3.5%, 10.2%, 4.3% of the chip)
   flat: PASS both modes at SS TT FF                (routed chip: setup SS +14.2 ps, hold FF +4.3 ps)
   ir_sum: PASS VSS: engine 0.380% + top 1.676% = 2.056%, limit 3.0%
   PASS reset_x: no control output unknown after reset
   PASS eco changes of puppi_engine                 (0 of 81013 standard cells)
   PASS eco changes of puppi_top                    (1 of 63294 standard cells)
   flat: PASS both modes at SS TT FF                (ECO chip: setup SS +10.6 ps, hold FF +4.6 ps)
   PASS flat references: every session of the ECO chip counts from the top's register mean

The two steps took 646 s. With them, the release run gives every verdict
and every check of ``make signoff`` on one build from an empty folder.

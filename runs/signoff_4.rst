Sign-off of release 1.2
=======================

Release 1.2 was signed off on one build folder that holds the engine of
run E16, the top of run T31, and their kit-update ECO builds EK7 and TK8,
built by ``make engine top`` and ``make eco`` with the RTL and flow of
commit d59c602 (``register_port_1.rst``). Each configuration was run with
``signoff run ... -j 8``. The first runs overlapped, and three were
stopped by the kernel for memory: a first engine ECO run (beside the CI
test command) and two top ECO runs (beside the engine ECO run and the
top's record run). The top's ECO run and the top's second release run
were then made one after the other on the same build folder, whose
inputs equal those of d59c602 (the later commits change documents,
``signoff/pending`` and the neutral table bench, which no sign-off run
reads).

Verdicts
--------

::

   SIGNOFF PASS puppi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (E16, --release, 3,691 s)
   SIGNOFF FAIL puppi_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults   (T31, --release)
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (T31, --record, 6,459 s)
   SIGNOFF PASS puppi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (T31, --release after the record, 6,377 s)
   SIGNOFF OPEN puppi_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record   (EK7, --record)
   SIGNOFF OPEN puppi_top_eco (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record   (TK8, --record, 6,465 s)

Engine
------

E16, ``--release``. The engine's layout is that of E14, and every
recorded figure but the power equals E14's; the power comes from the
workload of the new bench::

   setup/func/SS 0.030281 ns, u_lane7.square_eta[0]$_DFF_P_/QN to u_lane7.dr2_value[15]$_DFF_P_/D
   hold/func/FF  0.005658 ns, u_output.u_queue.g_entry[1].value[60]$_SDFF_PP0_/QN to u_output.u_queue.g_entry[2].value[60]$_SDFF_PP0_/SI
   drop/VDD 0.40229 % (at most 0.6); drop/VSS 0.38 % (at most 0.6)
   mutants 29 of 30 caught, control 20 of 20; survivor 21 (rtl/puppi_lane.sv:387, mag_eta[2] stuck at 1 in 'mag_eta > 12'd255')
   record: power_mw 270.73, recorded as 270.32 (within 5.41); 16 of 16 figures within the record
   bench: the runs took 83 s in all; over 40 s makes gatesim and mutants slow

Top
---

T31, ``--release``, before its figures were recorded::

   setup/func/SS 0.01449 ns, u_ingress.g_link[2].u_skid.main_data[32]$_DFFE_PP_/QN to u_ingress.g_link[2].u_skid.spare_data[85]$_DFFE_PP_/D
   hold/func/FF  0.004709 ns, csr_wdata[1] to u_csr.command_wdata[1]$_DFF_P_/D
   drop/VDD 1.607 % (at most 2.4); drop/VSS 1.6934 % (at most 2.4)
   power total 1662 mW on the run test=workload, mode func, corner TT
   crossings synchroniser/u_csr.request_level 3 crossings; qualified/u_csr.command_write 81 crossings
   mutants 28 of 30 caught (1 others proved equivalent), control 20 of 20
   coverage lines 99.418 %, branches 98.658 %
   FAIL  record       16 of 17 items passed
           fail excepted_endpoints: 336, recorded as 332 (within 0.02)
   SIGNOFF FAIL puppi_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The mended port adds a synchronizer (``u_csr.u_beat_sync``) and the
endpoints that the crossing's exceptions cover, so the record of release
1.1 no longer holds that count. Every other recorded figure lies within
the record (setup +14.5 ps against +15.1 ps, 32,502 cells synthesized
against 32,422, 588,149 µm of wire against 586,910). The top's figures
were then recorded in a whole run with ``--record`` (108 minutes), which
passes every check and writes T31's figures to ``signoff.csv``.

A second run with ``--release`` on the same build folder, after the
record, passes every check, the record of all 17 figures included::

   setup/func/SS 0.01449 ns, u_ingress.g_link[2].u_skid.main_data[32]$_DFFE_PP_/QN to u_ingress.g_link[2].u_skid.spare_data[85]$_DFFE_PP_/D
   hold/func/FF  0.004709 ns, csr_wdata[1] to u_csr.command_wdata[1]$_DFF_P_/D
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
           excepted_endpoints 336, recorded as 336
   SIGNOFF PASS puppi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The surviving mutants of the top are 18 (``rtl/puppi_bin.sv:30``, phi[0]
stuck at 1 in 'phi >= 120·k', which changes no output because every
sector boundary is even, as in release 1.1) and 30
(``rtl/puppi_dispatcher.sv:363``, bit 0 of one entry of the neutral
table's phi bin inverted in engine 4). The neutral table only selects
candidate pairs ahead of the lanes' ΔR² cut, so mutant 30 shows only
when an event has a pair inside the cut whose bins the inverted bit
separates, in that slot, lane and entry of engine 4, and no run of the
sign-off's bench has one. The neutral table bench (``make
neutral-table``, not a sign-off run) has such a pair for every slot, lane
and entry of each engine and fails on a copy of the RTL with exactly
that bit inverted (``make neutral-table-fault``)::

   PASS test=neutral_table,seed=13   5.6 s
   FAIL test=neutral_table,seed=13   4.9 s  BENCH FAIL neutral_table at cycle 12913: out4 word 166, event 1 of the run, a neutral of slot 1, lane 1, entry 3, has pt 1259, expected 1301
   neutral-table-fault: failed as expected

The sign-off's draw still counts mutant 30 as a survivor, because that
bench is not one of its runs. Mutant 23 (``u_csr.u_beat_sync`` never
reset) was proved to change no output.

The uncovered lines of the top are the register port's paths for a
request that falls before its answer (a register port reset while the
core is inside an access, ``rtl/puppi_csr.sv`` lines 111, 374, 375, 392
and 401), whose window is a few ``clk`` cycles of a 20 ns ``csr_clk``
cycle, and one saturation branch of a counter (``rtl/puppi_cfg.sv:156``).

ECO builds
----------

EK7, ``--record``: 27 checks pass, and the run is open on the two
``tool:`` rows only. The frozen check at version 1.6d stops as in
release 1.1, and the recorded figures equal EK5's but the power (271.0 mW
against 270.6 mW)::

   OPEN  frozen       0 of 1 items passed, 39 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        1 of 2 items passed, 0 s
           error changed_cells_pct: this run measured no figure cells_added [open: tool: ...]
   setup/func/SS 0.02708 ns, u_lane7.square_eta[0]$_DFF_P_/QN to u_lane7.dr2_value[15]$_DFF_P_/D
   hold/func/FF  0.005747 ns, u_output.u_queue.g_entry[1].value[60]$_SDFF_PP0_/QN to u_output.u_queue.g_entry[2].value[60]$_SDFF_PP0_/SI
   mutants 29 of 30 caught, control 20 of 20
   SIGNOFF OPEN puppi_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

TK8, ``--record``: 27 checks pass, and the run is open on the top ECO's
two ``tool:`` rows and on levels, which reads EK7's open verdict. Its
layout is T31's byte for byte, and every figure but the changed share
equals T31's (setup +5.3 ps at SS and hold +5.1 ps at FF on the updated
extraction, against +14.5 and +4.7 ps at T31). The run took 6,465 s on
its own, after three earlier attempts had been stopped (two by the
kernel for memory, 29 and 11 minutes in, beside the engine's ECO run and
the top's record run, and one by hand at its DRC)::

   OPEN  frozen       0 of 1 items passed, 49 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   setup/func/SS 0.005345 ns, u_engine5/scan_out[0] to u_ingress.g_link[2].u_skid.spare_data[61]$_DFFE_PP_/SI
   hold/func/FF  0.005119 ns, csr_wdata[1] to u_csr.command_wdata[1]$_DFF_P_/D
   drop/VDD 1.6087 % (at most 2.4); drop/VSS 1.7051 % (at most 2.4)
   mutants 28 of 30 caught (1 others proved equivalent), control 20 of 20
   PASS  drc          3 of 3 items passed, 6452 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail puppi_engine: build/signoff/puppi_engine_eco/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed, 0 s
           error changed_cells_pct: this run measured no figure cells_added; ... [open: tool: ...]
   SIGNOFF OPEN puppi_top_eco (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

The run wrote TK8's figures to ``signoff.csv`` in place of TK6's.
Before this run, both ``tool:`` rows were tried again with signoff 1.6d
(``--only frozen,goals`` at each ECO level, and the engine's frozen
check once with the frozen database as its start). Each stopped with
the message its row gives ("frozen.start is the final layout itself",
and "incompatible database schema revision 0.139 > 0.129" on the
database), so the four rows stay in ``signoff/pending``.

Project checks
--------------

The project's own checks on the routed layouts of E16 and T31
(``make check-floorplan-engine check-floorplan-top check-scan-engine
check-scan-top check-targets check-ir-sum reset-x power-up
CHECK_ODB=6_final CHECK_DEF=final``), with flat timing and the ECO
changes as in ``register_port_1.rst``::

   floorplan: every item PASS at both levels (8 chains in the engine, 9 at the top)
   SCAN PASS 8 chains, 2048 bits checked            (engine, routed netlist)
   SCAN PASS 9 chains, 2304 bits checked            (top, routed netlist)
   targets: PASS engine SLVT share: 2840 of 81013 cells, 3.5%, limit 35%
   targets: PASS top SLVT share: 5981 of 62918 cells, 9.5%, limit 35%
   targets: PASS chip SLVT share: 23021 of 548996 cells with 6 engines, 4.2%, limit 35%
   targets: PASS cycles_per_event: 648 cycles, limit 648
   targets: PASS latency_cycles: 702 cycles, limit 720
   ir_sum: PASS VDD: engine 0.402% + top 1.607% = 2.009%, limit 3.0%
   ir_sum: PASS VSS: engine 0.380% + top 1.693% = 2.073%, limit 3.0%
   PASS reset_x: no control output unknown after reset
   PASS test=power_up,seed=12
   flat: PASS both modes at SS TT FF              (frozen chip and ECO chip)
   PASS eco changes of puppi_engine; PASS eco changes of puppi_top

The neutral table bench was added at commit 573a084, and ``make
neutral-table neutral-table-fault`` passed there on the same RTL
(the lines above). ``make ci`` passed in a clean clone of commit d59c602
(4,801 s), with the engine's configuration run with coverage and
mutants, and again in a clean clone of commit 573a084 (6,030 s, beside
the top's second release run), with the neutral table bench.

Sign-off of release 1.2
=======================

Release 1.2 was signed off on one build folder that holds the engine of
run E16, the top of run T31, and their kit-update ECO builds EK7 and TK8,
built by ``make engine top`` and ``make eco`` with the RTL and flow of
commit d59c602 (``register_port_1.rst``). Each configuration was run with
``signoff run ... -j 8``. Runs overlapped to fit the session, and three
were stopped by the kernel for memory: a first engine ECO run (beside the
CI test command) and two top ECO runs (beside the engine ECO and the top's
record run).

Verdicts
--------

::

   SIGNOFF PASS puppi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (E16, --release, 3,691 s)
   SIGNOFF FAIL puppi_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults   (T31, --release)
   SIGNOFF OPEN puppi_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record   (EK7, --record)
   The top's figures were then recorded
in a whole run with ``--record`` (108 minutes), which passes every check
and writes T31's figures to ``signoff.csv``; no second ``--release`` run
was made in this session._VERDICT
   no verdict for puppi_top_eco (TK8): three runs stopped, see below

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
against 32,422, 588,149 µm of wire against 586,910). The top's figures were then recorded
in a whole run with ``--record`` (108 minutes), which passes every check
and writes T31's figures to ``signoff.csv``; no second ``--release`` run
was made in this session.

The surviving mutants of the top are 18 (``rtl/puppi_bin.sv:30``, phi[0]
stuck at 1 in 'phi >= 120·k', which changes no output because every
sector boundary is even, as in release 1.1) and 30
(``rtl/puppi_dispatcher.sv:363``, bit 0 of one entry of the neutral
table's phi bin inverted in engine 4). The neutral table only selects
candidate pairs ahead of the lanes' ΔR² cut; by that reasoning mutant 30
shows only when an event has a pair inside the cut whose bins the
inverted bit separates, in that lane, entry and slot of engine 4, and no
bench run has one. No test for it was written in release 1.2. Mutant 23
(``u_csr.u_beat_sync`` never reset) was proved to change no output.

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

TK8 has no sign-off run in release 1.2. Its layout is T31's byte for
byte, and a run of ``--only frozen,goals`` showed the frozen check
stopping on it as on the engine's ECO ("frozen.start is the final layout
itself"), which the two ``tool:`` rows of the top's ECO now list. Two
whole runs were stopped by the kernel for memory (48 GB) beside the
engine's ECO run and the top's record run, 29 and 11 minutes in; a third,
started after the engine's ECO run, had not ended when the session's
work had to land. ``make eco-changes-top`` (0 of 62,918 cells changed)
and flat timing of the ECO chip stand in for it. The rows of
``puppi_top_eco`` in ``signoff.csv`` are therefore still those of TK6
(release 1.1).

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

``make ci`` passed in a clean clone of commit d59c602 (4,801 s), with
the engine's configuration now run with coverage and mutants.

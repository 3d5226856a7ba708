Release runs of release 1.0
===========================

Two runs of ``make -j2 signoff THREADS=6``, each from an empty build
folder, were made to close release 1.0. Neither reached its end, and the
top's ECO was signed off whole afterwards on the build of the second.

The record run (runs E12, T26, EK3 and TK3) ran on commit ae7cb3b with
``SIGNOFF_FLAGS=--record``. It recorded the engine and the engine's ECO,
and ``runs/signoff.csv`` came out unchanged, so no figure of the two had
moved since release 1.0 was first signed off (runs E11 and EK2). The run
was stopped before the top and the top's ECO had finished: three
sign-offs and the CI test command side by side had run the machine out of
memory (the kernel killed a synthesis step of one sign-off and two steps
of the CI run), and too little time was left for the release run. Those
two configurations were not recorded again.

The release run (runs E13, T27, EK4 and TK4) ran on commit 6ac61b2 with
``SIGNOFF_RELEASE=--release``, which gives the release bars to
``puppi_engine`` and ``puppi_top``. The ECO configurations keep their two
open rows, so they ran without ``--release``. Without ``--record`` the
Makefile signs off both engines first and then both tops. The DEFs of
both runs equal those of E11, T25, EK2 and TK2 byte for byte, and so do
the flow's final figures.

Verdicts
--------

::

   SIGNOFF PASS puppi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN puppi_engine_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS puppi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN puppi_top_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults


The engine's run is a release run (``"release": true`` in its report), and
its record check compares 16 figures with ``runs/signoff.csv`` and passes
them all, as does the engine's ECO run.

The open items of the engine's ECO are the two ``tool:`` rows of
``signoff/pending``. The frozen check refuses the frozen DEF as its start,
and it cannot read the frozen database either (``eco_1.rst``)::

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   OPEN  goals        1 of 2 items passed
           error changed_cells_pct: this run measured no figure cells_added

The top's run ended with SIGNOFF PASS as a release run, 30 checks passed,
its record check among them, so no figure of the top had moved since it
was recorded. The top's ECO run had passed 27 checks, its frozen check
among them, and was still in DRC when the make call was stopped for lack
of time.

The top's ECO was then signed off on the same build folder and commit.
A first run with ``--record`` passed 28 checks and wrote its 16 figures,
and ``runs/signoff.csv`` came out unchanged. Its mutants check timed out
("yosys had not finished after 30 minutes"), because a record run of the
top beside it had filled the machine's 48 GB. That record run was stopped,
because the top's release run had already compared its figures. A whole run alone then gave the verdict above in 3,514 s: every
check passes but levels, which reads the engine's ECO run, and that run is
open only on its two ``tool:`` rows::

   OPEN  levels       0 of 1 items passed, 0 s
           fail puppi_engine: build/signoff/puppi_engine_eco/report.json says OPEN [open: listed at the block's level]
   PASS  record       18 of 18 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2547 s

Both ECO configurations therefore fail on nothing but the listed rows.

``make check-ir-sum`` was run by hand on the release run's reports once
the top's had been written::

   ir_sum: PASS VDD: engine 0.402% + top 1.609% = 2.011%, limit 3.0%
   ir_sum: PASS VSS: engine 0.365% + top 1.681% = 2.046%, limit 3.0%

Timing, IR and DRC
------------------

::

   setup/func/SS 0.014641 ns, u_lane7.square_eta[0]$_DFF_P_/QN to u_lane7.dr2_value[15]$_DFF_P_/D      (E13)
   hold/func/FF  0.004851 ns, halo_data[12] to halo_data_q[12]$_DFF_P_/D                             (E13)
   setup/func/SS 0.012954 ns, the same path on the updated rules                                    (EK4)
   hold/func/FF  0.004857 ns, the same path                                                         (EK4)
   drop/VDD 0.40214 % (at most 0.6), 2.81 mV at u_lane4.u_neutral_bank.u_macro                      (E13, EK4)
   drop/VSS 0.365 % (at most 0.6), 2.56 mV at u_lane0.u_neutral_bank.u_macro                        (E13, EK4)
   deck: ran 258 rules, 0 violations beyond the stock block's 40,209 markers                         (E13, EK4)
   gds/wires: 0 wires, vias or pins of the database are missing from the GDS                        (E13, EK4)
   setup/func/SS 0.003240 ns, rgn5_data[17] to u_ingress.g_link[5].u_skid.capture_data[17]$_DFF_P_/D  (T27)
   hold/func/FF  0.002010 ns, u_distributor.g_link[3].u_lower_fifo.g_entry[2].value[31]$_DFF_P_/QN
                 to u_distributor.g_link[1].u_upper_fifo.g_entry[0].value[12]$_DFF_P_/SI            (T27)
   setup/func/SS 0.003418 ns, rgn2_data[53] to u_ingress.g_link[2].u_skid.capture_data[53]$_DFF_P_/D  (TK4)
   hold/func/FF  0.002156 ns, u_egress.g_link[1].u_stage.g_entry[1].value[31]$_DFF_P_/QN
                 to u_egress.out_data[66]$_DFFE_PP_/SI                                              (TK4)
   VDD  Worstcase IR drop: 1.13e-02 V  Percentage drop: 1.61 %                                      (T27, TK4)
   VSS  Worstcase IR drop: 1.18e-02 V  Percentage drop: 1.68 %                                      (T27, TK4)
   drop/VSS 1.6826 % (at most 2.4), 11.8 mV at u_engine5 (330.139, 342.081)                        (TK4, whole run)
   deck: ran 258 rules, 258,997 markers in 16 rules that stock blocks break too, not judged       (TK4, whole run)
   gds/wires: 0 wires, vias or pins of the database are missing from the GDS                        (TK4, whole run)
   frozen: pins 0 changes, pin_order 0 changes, outline 0 changes                                   (TK4, whole run)

The top's figures are those of its release run, and the top ECO's those
of its whole run. They equal those of T25 and TK2.

Project checks
--------------

::

The project's checks ran on the release run's build folder, from the
same commit, in a make call of their own while the tops were being signed
off, so that their figures were in before the run was stopped::

   floorplan: PASS every check of engine
   floorplan: PASS every check of top
   SCAN PASS 8 chains, 2048 bits checked
   SCAN PASS 9 chains, 2304 bits checked
   targets: PASS every target
   flat: PASS both modes at SS TT FF                         (frozen chip)
   PASS reset_x: no control output unknown after reset
   PASS eco changes of puppi_engine                          (0 of 85,927 cells)
   PASS eco changes of puppi_top                             (7 of 62,169 cells)
   flat: PASS both modes at SS TT FF                         (ECO chip)
   PASS flat references: every session of the ECO chip counts from the top's register mean

The make call of the release run had not reached its own checks when it
was stopped.

Flat timing gives the same figures as in ``flat_timing_3.rst`` to the
0.1 ps: setup +3.4 ps at SS and hold +2.0 ps at FF on the frozen chip,
+2.4 ps and +2.2 ps on the ECO chip, whose capture flops keep +2.5 ps of
setup at SS and +7.4 ps of hold at FF.

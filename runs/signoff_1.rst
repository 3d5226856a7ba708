Sign-off of release 1.0
=======================

Release 1.0 was signed off by one ``make -j2 signoff THREADS=6
SIGNOFF_FLAGS=--record`` from an empty build folder on commit c739cdb.
It synthesized and built both levels and the kit-update ECO, ran
``signoff run`` on the four configurations and then the project's own
checks. The builds are runs E11 (engine), T25 (top), EK2 (engine ECO) and
TK2 (top ECO). Their DEFs are those of E10, T24, EK1 and TK1 byte for
byte. The whole run took 115 minutes on 15 cores, with the CI test
command running beside it for half an hour.

A first run of the same command on commit 0658c10 signed off the four
configurations with the same verdicts and figures and then stopped at
``make check-targets``, because nothing in an empty build folder wrote
the bench log that the targets script reads. Commit c739cdb gives that
log its own rule.

Verdicts
--------

::

   SIGNOFF PASS puppi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS puppi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN puppi_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN puppi_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The open items of the engine's ECO are the two ``tool:`` rows of
``signoff/pending``::

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   OPEN  goals        1 of 2 items passed
           error changed_cells_pct: this run measured no figure cells_added

and the top's ECO is open only through it::

   OPEN  levels       0 of 1 items passed
           fail puppi_engine: build/signoff/puppi_engine_eco/report.json says OPEN

Figures
-------

.. table:: Main figures of the four runs

   ===================== ========== ========== ========== ==========
   figure                E11        T25        EK2        TK2
   ===================== ========== ========== ========== ==========
   setup slack (ps)      +14.6      +3.2       +13.0      +3.4
   hold slack (ps)       +4.9       +2.0       +4.9       +2.2
   IR drop, worst rail   0.40%      1.68%      0.40%      1.68%
   power (mW)            271        1,665      271        1,668
   DRC beyond stock      0          0          0          0
   mutants caught        29 of 30   29 of 30   29 of 30   29 of 30
   lines, branches       100, 99.6% 100, 99.8% 100, 99.6% 100, 99.8%
   ===================== ========== ========== ========== ==========

The worst paths::

   setup/func/SS 0.014641 ns, u_lane7.square_eta[0]$_DFF_P_/QN to u_lane7.dr2_value[15]$_DFF_P_/D       (E11)
   setup/func/SS 0.00324 ns, rgn5_data[17] to u_ingress.g_link[5].u_skid.capture_data[17]$_DFF_P_/D      (T25)
   hold/func/FF  0.00201 ns, u_distributor.g_link[3].u_lower_fifo.g_entry[2].value[31]$_DFF_P_/QN
                 to u_distributor.g_link[1].u_upper_fifo.g_entry[0].value[12]$_DFF_P_/SI                  (T25)

The top's IR analysis::

   VDD  Worstcase IR drop: 1.13e-02 V  Percentage drop: 1.61 %
   VSS  Worstcase IR drop: 1.18e-02 V  Percentage drop: 1.68 %

Project checks
--------------

::

   floorplan: PASS every check of engine
   floorplan: PASS every check of top
   SCAN PASS 8 chains, 2048 bits checked
   SCAN PASS 9 chains, 2304 bits checked
   targets: PASS every target
   flat: PASS both modes at SS TT FF
   ir_sum: PASS VDD: engine 0.402% + top 1.609% = 2.011%, limit 3.0%
   ir_sum: PASS VSS: engine 0.365% + top 1.681% = 2.046%, limit 3.0%
   PASS reset_x: no control output unknown after reset
   PASS eco changes of puppi_engine
   PASS eco changes of puppi_top

``runs/signoff.csv`` holds the figures that the four runs recorded, which equal those of the first run.

Not run
-------

The four configurations were not run with ``--release``, because the
engine's ECO run is open.

Capture window of the regionizer inputs in release 1.1
======================================================

``top_capture_window_1.rst`` took the window of the 396 ``rgn*`` capture
flops apart at run T24 (release 1.0), where it kept +3.2 ps of setup at
SS and +6.3 ps of hold at FF. This record does the same for run T29
(release 1.1) with the terms of the same tables. The paths are read from
flat timing of the hand-off netlists of E14 and T29, one corner a session
(``scripts/flat_timing.tcl`` writes ``func_SS_capture_setup.txt`` and
``func_FF_capture_hold.txt``). Their slacks agree with sign-off of T29
within 0.6 ps (+37.9 ps and +17.2 ps there).

Setup at SS
-----------

The worst path is ``rgn3_data[58]`` into its capture flop. The reference
register is ``u_distributor.g_link[2].u_upper_fifo.g_entry[2].value[20]``,
the register nearest the top's mean::

   420.55 ^ u_distributor.g_link[2].u_upper_fifo.g_entry[2].value[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   451.00    871.55 ^ input external delay
    19.14    903.42 ^ input8596/Y (BUFx3_ASAP7_75t_SL)
             984.06 ^ u_ingress.g_link[3].u_skid.capture_data[58]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
   -21.00    963.06   clock uncertainty
   -22.12    940.94   library setup time
              37.35   slack (MET)

.. table:: Setup budget at SS, ps

   ================================================= ======== ========
   term                                              T24      T29
   ================================================= ======== ========
   period                                            694.4    694.4
   input delay, from the reference register          -451.0   -451.0
   left inside the die                               243.4    243.4
   lead of the capture branch, with 5% OCV           -160.7   -130.9
   input path (port wire, port buffer, flop wire)    -35.6    -32.0
   setup uncertainty                                 -21.0    -21.0
   library setup time                                -22.9    -22.1
   slack                                             +3.2     +37.4
   ================================================= ======== ========

The reference register is clocked at 420.6 ps (late, derated) and the
capture flop at 289.7 ps (early, derated), against 578.9 and 418.2 ps in
T24. Without derates the latencies are about 400.5 and 304.9 ps, so
95.6 ps of the lead is the branch's own and 35.3 ps is OCV (about 111 and
50 ps in T24).

Hold at FF
----------

.. table:: Hold budget at FF, ps

   ================================================= ======== ========
   term                                              T24      T29
   ================================================= ======== ========
   worst path                                        rgn0     rgn4
                                                     data[21] data[5]
   lead of the capture branch, with 5% OCV           +10.2    +22.3
   input path, port to flop                          +9.9     +9.2
   hold uncertainty                                  -8.0     -8.0
   library hold time                                 -6.2     -6.5
   slack                                             +6.0     +17.0
   ================================================= ======== ========

Here the reference is clocked at 242.7 ps (early) and the capture flop at
220.4 ps (late). The nominal lead at FF is about 45.6 ps, and OCV takes
23.3 ps of it (about 40 and 30 ps in T24).

Where the window went
---------------------

In T24 the derated leads at SS and FF were 150.5 ps apart, which left the
two slacks 9.2 ps. In T29 they are 108.6 ps apart and leave 54.4 ps. Of
the 41.9 ps gained between the leads, 21.4 ps is OCV (58.6 ps against
80 ps, because both latencies are shorter) and 21 ps is the nominal lead's
shrink from SS to FF (50.0 ps against 71 ps, because the lead itself is
shorter). The input path and the library times add 3.4 ps. The
branch sits near the middle of the window, with 37.4 ps on the setup side
and 17.0 ps on the hold side, as the timing ECO balances setup against
twice the hold.

The engines' registers do not enter this window. The reference is the
top's own register nearest its mean (393.5 ps at SS, 260.6 ps at FF in
flat timing), so a shallower top register tree would widen the window
further only if the capture branch shrank with it
(``top_register_tree_1.rst``).

On the ECO chip (EK5 in TK6, updated extraction) the same flops keep
+38.0 ps of setup at SS and +18.3 ps of hold at FF in flat timing, and
+38.3 ps and +18.2 ps at sign-off of TK6.

Not checked
-----------

- The tables are read from flat timing, not from sign-off's own path
  reports, which list only each group's worst paths. The slacks agree
  within 0.6 ps.
- The split of each lead into the branch's own and OCV is computed from
  the derate, not read from a report.

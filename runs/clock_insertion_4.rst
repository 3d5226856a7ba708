First build of the clock plan of release 1.1
============================================

Runs E14 and T28 put the engine tree of attempt E-G
(``clock_insertion_2.rst``) and the top trunk of attempt T-E
(``clock_insertion_3.rst``) together. E14 is E-G with its macro row nets
renamed (``macro_row_north_clock`` and so on), because a net and a
buffer of one name stopped the netlist reader of sign-off's equivalence
check. T28 is the top rebuilt from synthesis on E14's views, so its
placement is new. Both were built with ``make top`` through the timing
ECO, the final report and the hand-off views, and flat timing was run
on their views with ``make flat-timing-routed``.

Reset distribution
------------------

The first build of T28 missed setup by 193 ps at the clock tree stage
and stopped in the timing ECO. The new placement's repair had strung the
core reset to the edge synchronizers and the pipeline reset flops
through about twenty small buffers (``rebuffer`` and ``load_slew`` cells,
670 ps), and the tree stage of T-E kept that buffering as it found it
(``set_dont_touch``)::

   u_north_reset_sync.rst_out_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 1088.50 1174.99  -86.49 (VIOLATED)
   g_channel[0].reset_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1034.32 1229.00 -194.68 (VIOLATED)

The placement of T26, on which T-E was built, had happened to buffer the
same nets well (336 ps), so keeping the placement's buffers was no fix.
The tree stage now takes the buffers of the reset distribution out and
gives each group of loads (one synchronizer or one pipeline reset flop)
a chain of ``BUFx12f_ASAP7_75t_L`` along its own path from the driver,
with a buffer every 60 µm, behind one ``BUFx16f_ASAP7_75t_L`` root. Repair
keeps the chains (121 buffers). The same paths then read::

   u_north_reset_sync.rst_out_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 1088.78  946.50  142.28 (MET)
   g_channel[0].reset_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1050.90  934.54  116.36 (MET)

and the tree stage ends at +4.1 ps of setup and +5.2 ps of hold. The
timing ECO's swap to SLVT now skips cells marked dont_touch (the trunk
and the reset chains), where it had stopped with ODB-0368, and its
capture branch steps no longer swap HB delay cells to SLVT, which the
kit update bans.

Results
-------

Final reports::

   E14  setup_wns_ps 30.0  hold_wns_ps 5.7  router_violations 0  PASS puppi_engine
   T28  setup_wns_ps 4.3   hold_wns_ps 4.3  router_violations 0  PASS puppi_top

Flat timing of E14 in T28 passes in both modes at SS, TT and FF::

   flat: clk offset at SS -37.7 ps, engines' 128886 registers at 355.8 ps against the top's 393.5 ps
   flat: capture flops (396) at SS: setup 37.3 ps at u_ingress.g_link[3].u_skid.capture_data[58]$_DFF_P_/D
   flat: capture flops (396) at FF: ... hold 17.0 ps at u_ingress.g_link[4].u_skid.capture_data[5]$_DFF_P_/D
   flat: PASS func SS setup WNS 6.0 ps TNS 0.0 ps, hold WNS 18.5 ps TNS 0.0 ps
   flat: PASS func FF setup WNS 102.8 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps

.. table:: Release 1.0 (E13, T27) against the first build of release 1.1 (E14, T28)

   ======================================== ================ ================
   figure                                   release 1.0      E14, T28
   ======================================== ================ ================
   engine insertion, late SS, TT, FF (ps)   284.1, 213.4,    198.8, 153.4,
                                            173.3            129.0
   engine register skew, late SS (ps)       65.9             17.6
   engine clock buffers                     1,542            1,116
   engine hold cells                        9,536            5,160
   engine setup, hold (final report, ps)    +14.3, +5.0      +30.0, +5.7
   engine pins, late SS (ps)                253.9-267.3      169.3-177.9
   engine pins, early FF (ps)               133.8-149.1      106.3-113.6
   top register mean, late SS (ps)          581.4            421.1
   top register mean, flat SS (ps)          544.7            393.5
   top register mean, flat TT, FF (ps)      n/a              307.4, 260.6
   top registers behind the engines', SS    33.0             37.7
   capture lead on the mean, late SS (ps)   n/a              84.7-88.8
   capture lead on the mean, early FF (ps)  n/a              50.4-54.0
   capture flops, flat setup SS (ps)        +3.4             +37.3
   capture flops, flat hold FF (ps)         +6.0             +17.0
   top clock tree buffers                   1,852            1,346 + 10 trunk
   top hold cells                           14,930           15,067
   capture pad buffers                      1,584 (4 each)   2,376 (6 each)
   top setup, hold (final report, ps)       +1.1, +2.0       +4.3, +4.3
   flat setup SS, hold FF (ps)              +3.4, +2.0       +6.0, +4.3
   top cell area (µm², utilization)         152,519 (86%)    152,622 (86%)
   ======================================== ================ ================

Cell counts are those of the final DEFs without fill and taps: 81,039 in
the engine (85,953 in release 1.0) and 63,300 at the top (62,175). The
top's figures are read from ``final_clock.txt`` and from flat timing.

The regionizer window now keeps more than 15 ps at both edges in flat
timing. The register mean falls by 151 ps at SS but stays above the aim
of 350 ps. The top's own SLVT register tree reaches its registers later
than the engines' registers (target 396.8 ps against 428.6 ps at the tree
stage, with the one delay cell that the capture branch needs ahead of
it), so the register tree, not the trunk or the engine, now sets the
mean. The top's registers lag the engines' by 37.7 ps, against 33 ps in
release 1.0.

The register tree is deep rather than slow per stage. At the tree stage
of T28 the clock of ``u_core_reset_sync`` passes the delay cell and then
13 tree buffers (``clkbuf_0_clk`` to ``clkbuf_leaf_226_clk``), 18 to 32 ps
each, for 430.6 ps at SS. One trial at the tree stage on T28's placement
turned on the tree builder's sink clustering (``-sink_clustering_enable
-sink_clustering_size 30 -sink_clustering_max_diameter 60``): the tree
grew from 13 to 17 levels, and the register mean rose to 447.1 ps. Register
subtrees hung on the trunk's branches, so that the tree builder no longer
spans the die from the pin, are the next step and were not tried.

Kit-update ECO
--------------

``make eco`` ran unchanged on E14 and T28. The engine again needs no
change, and the top moves its capture branch by one swap::

   kit_eco: frozen layout on the updated rules: setup SS 26.2 ps, hold FF 5.8 ps, hold SS 18.4 ps   (engine)
   kit_eco: 0 of 81013 standard cells changed (0.00%) besides 0 banned cells replaced
   kit_eco: frozen layout on the updated rules: setup SS 3.2 ps, hold FF 4.5 ps, hold SS 22.5 ps    (top)
   kit_eco: capture branch stepped by 1 swaps
   kit_eco: 1 of 63294 standard cells changed (0.00%) besides 0 banned cells replaced

Both final reports pass, ``make eco-changes-engine`` and
``make eco-changes-top`` pass (no banned cell, no macro, pin or outline
moved), and flat timing of the ECO chip passes in both modes at SS, TT
and FF, every session counting from the top's register mean::

   flat: capture flops (396) at SS: setup 38.0 ps at u_ingress.g_link[3].u_skid.capture_data[58]$_DFF_P_/D
   flat: capture flops (396) at FF: ... hold 18.3 ps at u_ingress.g_link[4].u_skid.capture_data[5]$_DFF_P_/D
   flat: PASS func SS setup WNS 4.1 ps TNS 0.0 ps, hold WNS 18.4 ps TNS 0.0 ps
   flat: PASS func FF setup WNS 103.5 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps

The capture window of the ECO chip is +38.0 ps at SS and +18.3 ps at FF
(release 1.0: +2.5 and +7.4).

Sign-off of the engine
----------------------

``signoff run signoff/puppi_engine.toml`` on E14 (the layout of E-G, in
its build folder, 2,864 s) passes every check but record, whose figures
moved with the new tree::

   SIGNOFF FAIL puppi_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
           fail cell_area_um2: 13621, recorded as 14094 (within 282)
           fail setup_slack_ns: 0.030281, recorded as 0.014641 (within 0.0139)
   setup/func/SS 0.030281 ns, u_lane7.square_eta[0]$_DFF_P_/QN to u_lane7.dr2_value[15]$_DFF_P_/D
   hold/func/FF  0.005658 ns, u_output.u_queue.g_entry[1].value[60]$_SDFF_PP0_/QN to u_output.u_queue.g_entry[2].value[60]$_SDFF_PP0_/SI
   slew/func/TT 33.833 ps (at most 60); port_skew/func/SS/clk 0.0058777 ns (at most 0.03472)
   drop/VDD 0.40214 % (at most 0.6); drop/VSS 0.37986 % (at most 0.6)
   power total 270.3 mW on the run test=workload, mode func, corner TT

A second run with ``--record`` on the same build (1,912 s, alone on the
machine) wrote the engine's figures of release 1.1 to
``runs/signoff.csv``::

   SIGNOFF PASS puppi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's ECO figures in that file are still those of release 1.0. The workload's power is 270.3 mW against
271.4 mW in release 1.0, and the clock buffers in the power check's
instance table take 13.3 mW against 14.0 mW.

Sign-off of the top
-------------------

``signoff run signoff/puppi_top.toml`` on T28, with E14's engine run as
the one its levels check reads, passes every check but levels, which
fails only because that engine run failed its record (2,606 s). The
top's own record passes, 17 of 17::

   SIGNOFF FAIL puppi_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
           fail puppi_engine: build/signoff/puppi_engine/report.json says FAIL
   setup/func/SS 0.006497 ns, out5_ready to u_egress.g_link[5].stage_room$_DFF_P_/D
   hold/func/FF  0.004244 ns, csr_wdata[25] to u_csr.command_wdata[25]$_DFF_P_/D
   port_skew/func/SS/clk 0.015112 ns (at most 0.03472), 0 of 506 port registers over
   slew/func/TT 24.242 ps (at most 60)
   drop/VDD 1.6046 % (at most 2.4); drop/VSS 1.6757 % (at most 2.4)
   deck: 257268 markers lie in 17 rules that stock blocks break too, and are not judged
   power total 1659 mW on the run test=workload, mode func, corner TT

``make check-ir-sum`` on the two runs passes (VSS: engine 0.380% + top
1.676% = 2.056%, limit 3.0%). The worst setup at SS is now an egress
ready input (+6.5 ps), not a capture flop as in release 1.0 (+3.2 ps).

Project checks
--------------

On the same build folder the project's checks pass::

   floorplan: PASS every check of engine
   floorplan: PASS every check of top
   SCAN PASS 8 chains, 2048 bits checked
   SCAN PASS 9 chains, 2304 bits checked
   targets: PASS every target
   PASS reset_x: no control output unknown after reset
   flat: PASS both modes at SS TT FF                         (frozen chip)
   PASS eco changes of puppi_engine                          (0 of 81,013 cells)
   PASS eco changes of puppi_top                             (1 of 63,294 cells)
   flat: PASS both modes at SS TT FF                         (ECO chip)
   PASS flat references: every session of the ECO chip counts from the top's register mean

Not checked
-----------

- The top was not signed off again after the engine's record run, so its
  levels check has not been seen to pass.
- Both ECO builds were not signed off in this record, and no run of
  ``make -j2 signoff`` from an empty build folder was made on release 1.1
  here (it was made later as runs E15, T30, EK6 and TK7,
  ``signoff_3.rst``).
  A sign-off of EK5 was started beside a first record run of E14, and the
  kernel killed both when the two filled the machine's 48 GB (after 1,416
  and 1,630 s), so neither gave a verdict.
- The trunk's double width is still written as taper by the router
  (``clock_insertion_3.rst``). The engine pins spread over 8.6 ps late at
  SS and 7.3 ps early at FF, against the plan's 5 ps.
- The capture branch's lead target (142 ps with OCV at SS) was set for
  the reference of release 1.0's engine. The timing ECO moved the branch
  two delay buffers later on the extracted wires.
- Power was not measured.

Capture window of the regionizer inputs
=======================================

The ``rgn*`` inputs of the top are captured in 396 flops at the west edge,
clocked from a branch of their own that arrives ahead of the top's register
mean (the specification's section *Clock tree*). At sign-off of run T24
their setup slack at SS is +3.2 ps and their hold slack at FF +6.3 ps. This
record takes the window apart, term by term, from the sign-off report of
T24 (``--only timing,equiv,rtl``, commit 4ea7381) and the flow's timing of
the same layout, which agrees with sign-off within 0.3 ps here.

Setup at SS
-----------

The worst path is ``rgn5_data[17]`` into its capture flop::

   0.5789 ^ u_csr.rdata_in[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4510    1.0299 ^ input external delay
   0.0275    1.0649 ^ eco_port44867/Y (BUFx2_ASAP7_75t_L)
             1.1126 ^ u_ingress.g_link[5].u_skid.capture_data[17]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
   -0.0210   1.0916   clock uncertainty
    0.0000   1.0916   clock reconvergence pessimism
   -0.0229   1.0687   library setup time
              0.0032   slack (MET)

.. table:: Setup budget at SS, ps

   ================================================= ========
   term                                              ps
   ================================================= ========
   period                                            694.4
   input delay, from the reference register          -451.0
   left inside the die                               243.4
   lead of the capture branch, with 5% OCV           -160.7
   input path (port wire, port buffer, flop wire)    -35.6
   setup uncertainty                                 -21.0
   library setup time                                -22.9
   slack                                             +3.2
   ================================================= ========

The reference register is clocked at 578.9 ps (late, derated) and the
capture flop at 418.2 ps (early, derated). Without derates the two
latencies are about 551 ps and 440 ps, so about 111 ps of the lead is the
branch's own and about 50 ps is OCV: 5% of each latency. Sign-off credits
no common path here, because the input delay starts at the reference pin
(the report shows a reconvergence pessimism of 0.0). A longer common path
between the branch and the reference register therefore gains nothing.

Hold at FF
----------

.. table:: Hold budget at FF, ps, worst path ``rgn0_data[21]``

   ================================================= ========
   term                                              ps
   ================================================= ========
   lead of the capture branch, with 5% OCV           +10.2
   input path, port to flop                          +9.9
   hold uncertainty                                  -8.0
   library hold time                                 -6.2
   slack (flow; sign-off +6.3)                       +6.0
   ================================================= ========

Here the reference is clocked at 305.4 ps (early) and the capture flop at
295.2 ps (late). The nominal lead at FF is about 40 ps, and OCV takes
about 30 ps of it.

Where the window goes
---------------------

Setup asks for a derated lead of at most 163.9 ps at SS and hold for at
least 4.3 ps at FF. The same branch gives 160.7 ps at SS and 10.2 ps at
FF, 150.5 ps apart, which leaves the 9.1 ps of the two slacks. Of those
150.5 ps, about 71 ps is the nominal lead shrinking from 111 ps at SS to
40 ps at FF, because every delay of both branches scales with the
corner, and about 80 ps is OCV (50 ps at SS, 30 ps at FF).

The largest term whose cause can be cut is the OCV, which follows the
insertion delay of the top: about 260 ps from the ``clk`` pin to the
engines' clock pins and about 300 ps of the engines' own tree, to which
the top's registers are balanced. A trunk on M7 from the pin to the six
engines and the west strip, with the engines' trees shortened to match,
would take roughly a third off both latencies and return about 25 ps to
the window. That is a new clock tree at both levels, and it was not
attempted in this run: the window is open at +3.2 ps setup and +6.3 ps
hold, short of the 15 ps that the plan leaves the kit-update ECO at SS.
The engine keeps +14.3 ps (run E10).

Not checked
-----------

- The hold budget was read from the flow's timing of the layout, which
  extracts as sign-off does. Sign-off's own hold figure for the same
  flop is +6.3 ps.
- The split of the lead into the branch's own and OCV is computed from
  the derate, not read from a report.

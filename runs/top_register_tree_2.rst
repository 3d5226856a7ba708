Top register tree with larger leaf clusters (trials K and L)
============================================================

``top_register_tree_1.rst`` tried larger leaf clusters on the top's
register tree with the tree's lone delay cell taken out (trials C and D)
and rejected them: trial C, routed, left the capture flops +7.0 ps of
hold at FF in the flow. ``top_register_mean_1.rst`` then showed that the
trunk alone cannot give the 26 ps that the register mean's aim needs.
Two more trials go back to the leaf clusters, this time with the delay
cell kept, so that the clock port's load and with it the trunk and the
capture branch stay as in T28. Both start from T28's placement with the
views of E14, four threads a stage. The tree's option is
``-sink_clustering_size 64`` on the register tree's build, given through
the ``TRIAL_CTS_ARGS`` knob of ``top_register_mean_1_trials.diff``; the
capture branch's own build keeps its defaults.

- K: leaf clusters of 64 and the trunk without its branch level (trial F
  of ``top_register_mean_1.rst``), tree stage only.
- L: leaf clusters of 64 alone. It was taken through routing, the timing
  ECO, the final report, flat timing of the chip in both modes at SS, TT
  and FF, and the kit-update ECO with flat timing of its chip, each stage
  from the flow's own script and environment on a scratch build folder.
  It was not signed off, and it is not release 1.1's build.

At the tree stage
-----------------

.. table:: Tree stage on T28's placement, late at SS

   ============================== ============= ============= ====================== ==========
   trial                          top registers target        capture hold at FF     hold cells
                                  (ps)          (ps)          with OCV (ps)
   ============================== ============= ============= ====================== ==========
   T28                            428.6         396.8         35.3                   7,166
   K: clusters 64, no branches    400.2         385.5         34.2                   7,941
   L: clusters 64                 400.2         396.8         34.2                   7,755
   ============================== ============= ============= ====================== ==========

The larger clusters take 28.4 ps off the register tree at the tree stage.
In both trials the tree still arrives after its target, so K's faster
trunk gains nothing and L, with the built trunk, was routed. The capture
branch keeps its lead at FF within 1.1 ps of T28's, where trial D
(clusters of 64, delay cell out) lost 9 ps.

Routed: T29 against L
---------------------

.. table:: T29 (release 1.1) against trial L

   ================================================== ================ ================
   figure                                             T29              L
   ================================================== ================ ================
   top register mean, flat, SS / TT / FF (ps)         393.5, 307.4,    362.2, 282.0,
                                                      260.6            238.5
   engines' registers, flat, SS / TT / FF (ps)        355.8, 282.9,    364.5, 290.3,
                                                      244.5            251.4
   top against the engines, SS / TT / FF (ps)         +37.7, +24.5,    -2.3, -8.4,
                                                      +16.0            -12.9
   top register mean, final report, late SS (ps)      421.1            388.5
   top register mean, final report, early FF (ps)     243.3            222.2
   register skew, late SS and early FF (ps)           111.2, 70.9      120.8, 68.3
   port registers off the mean, late SS, early FF     14.3, 16.9       9.4, 10.1
   engine clock pins, late SS (ps)                    169.3 to 177.9   176.8 to 185.5
   capture lead on the mean, late SS (ps)             84.7 to 88.8     99.8 to 104.3
   capture lead on the mean, early FF (ps)            50.4 to 54.0     52.7 to 55.4
   capture branch in the timing ECO                   2 delay cells    1 delay cell
   capture flops, flow's ECO, setup SS and hold FF    +38.2, +17.1     +29.0, +22.9
   capture flops, flat, setup SS and hold FF          +37.3, +17.0     +26.7, +23.4
   final report, setup SS and hold FF (ps)            +12.6, +4.3      +14.3, +2.9
   flat timing, setup SS and hold FF (ps)             +14.2, +4.3      +12.8, +2.9
   clock buffers of the top (count, area)             1,362, 213.1 µm² 1,193, 187.4 µm²
   leaf buffers                                       1,155            997
   cells swapped to SLVT in the timing ECO            17               5
   kit-update ECO, frozen on the new rules, SS / FF   +10.6, +4.5      +12.4, +2.8
   kit-update ECO, changed cells                      1 of 63,294      1 of 62,047
   ECO chip, flat setup SS and hold FF (ps)           +10.6, +4.6      +12.0, +2.8
   ECO chip, capture flops setup SS and hold FF       +38.0, +18.3     +29.3, +22.5
   ================================================== ================ ================

The flat rows are nominal (midway between early and late with the 5%
derates), the final report's are derated. The clock buffers are the
register and capture trees' buffers, the trunk and the delay cells,
counted in the final DEF with their areas from the kit's LEF. The
workload's power of L was not measured, since L was not signed off.

What L shows
------------

- The register mean falls by 31.3 ps to 362.2 ps at SS, 12 ps above the
  aim of about 350 ps, against 43.5 ps above it in release 1.1.
- The capture window keeps more than 15 ps at both edges in the flow,
  in flat timing and in the ECO chip, and its two edges are closer to
  each other (+26.7 and +23.4 ps flat, against +37.3 and +17.0 ps). The
  capture branch's reference is the register mean, which fell, so the
  branch takes one delay cell fewer at the tree stage and one fewer in
  the timing ECO.
- The top's registers no longer lag the engines' registers by the plan's
  20 ps: they lead by 2.3 ps at SS and 12.9 ps at FF, because the tree
  now comes within 3.4 ps of its target at the tree stage while the routed
  trunk comes out 7.5 to 7.6 ps later than T29's (the register tree's target is set
  against estimated trunk wires, DR-26). The paths between the levels
  pass in flat timing, but the lag of the plan is not kept.
- Hold is thinner: the chip's worst hold at FF is +2.9 ps (T29: +4.3 ps),
  on a path inside the top from ``engine_halo_data[200]`` to the
  distributor's FIFO of link 3, and the frozen L keeps +2.8 ps at FF on
  the updated rules.
- Fewer cells need SLVT in the timing ECO (5 against 17), because setup
  at SS gains 1.7 ps in the final report.

L is the candidate for the register tree of a next build. It stays a
trial here: release 1.1 is signed off on T29, and L would need its own
sign-off of both frozen and ECO builds, the lag of the plan derived again
or the register tree delayed back onto it, and the capture window's
budget redone (``top_capture_window_2.rst``).

Not checked
-----------

- L was not signed off, and its power, IR drop, DRC and LVS were not run.
- The capture branch's own tree kept its default clusters in L; trial E
  of ``top_register_tree_1.rst`` found that larger clusters there do not
  shorten it.
- K was not routed.

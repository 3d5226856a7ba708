Floor of the top's register mean in release 1.1
===============================================

Release 1.1 aims at a register mean of the top of at most about 350 ps at
SS and reaches 393.5 ps (flat timing of T29, nominal, the basis of the
port budgets). ``top_register_tree_1.rst`` traces the register tree's
depth and the trials on it. This record reads the same reports for the
floor below which no register tree can take the mean, because the tree is
delayed to a target. Its figures come from the reports of T28 and T29, the
hand-off views of E14, one timing report of T29's routed trunk and five
trials on the trunk at the tree stage.

How the target is set
---------------------

The top's registers are balanced to the engines' registers, not to the
clock pin. The tree stage reads each engine's clock pin arrival, adds the
insertion that the engine's timing view gives at the pin's slew
(``max_clock_tree_path``, a table over the input slew), and delays the
register tree until its mean reaches that sum plus the lag of the plan
(``register_lag``, 20 ps at SS). A register tree that arrives earlier
than its target gets delay cells; one that arrives later keeps its own
depth. In T28, whose tree T29 keeps, it is the second case
(``cts_trunk.txt``, late at SS)::

   engine pins: late SS 165.5 to 166.4 ps (0.9), early FF 99.7 to 100.5 ps (0.8)
   engine registers: 376.8 ps late at SS, insertion 213.4 ps from the view
   top registers: 428.6 ps late at SS against a target of 396.8 ps, 1 delay cells

Trial D of ``top_register_tree_1.rst`` (leaf clusters of 64) brought the
register tree to 389.7 ps at the tree stage, below the target, so from
there on the target sets the mean and a shallower tree gains nothing.

The budget at SS
----------------

.. table:: The top's register mean at SS, T29 on E14

   ================================================ ========== =====================
   term                                             ps         source
   ================================================ ========== =====================
   engine insertion from its own ``clk`` pin         198.8      clock report of E14
   engine clock pins and the pin slew's share        157.0      difference of rows
   engines' registers, mean (flat)                   355.8      flat timing of T29
   lag of the top's registers behind the engines'    37.7       flat timing of T29
   top's register mean (flat)                        393.5      flat timing of T29
   mean with the register tree on its target         375.8      355.8 + 20
   aim                                               about 350  specification
   ================================================ ========== =====================

The flat figures are nominal, midway between early and late with the 5%
derates. A register tree that reached its target exactly would leave the
mean at about 375.8 ps, 25.8 ps above the aim. The target itself, the
engines' registers plus 20 ps, has to come down by that much.

Where the trunk's time goes
---------------------------

``make report-trunk`` (``scripts/trunk_stages.tcl``) reads the routed
database of T29 and its extraction at SS, one corner in the session, and
writes each trunk cell's input and output arrival and slew, each trunk
net's routed length and the engine pins' arrival to
``reports/trunk_stages.txt``. Late at SS, with the derates:

.. table:: The routed trunk of T29, late at SS

   ===================================== ============== ============ ==============
   stage                                 length (µm)    delay (ps)   arrival (ps)
   ===================================== ============== ============ ==============
   port to the root's input              n/a            14.5         14.5
   root, ``BUFx12f_ASAP7_75t_SL``        n/a            21.4         35.9
   spine to the hub (slew 68.8 ps)       146.1          21.7         57.6
   hub, ``BUFx12f_ASAP7_75t_SL``         n/a            28.1         85.7
   hub to the south and north branches   135.9          9.2, 9.8     94.9, 95.5
   branch, ``BUFx12f_ASAP7_75t_SL``      n/a            24.3, 24.7   119.6, 119.8
   branch to the arms                    138.1, 140.1   9.2 to 14.6  128.8 to 134.4
   arm, ``BUFx12f`` or ``BUFx16f`` SLVT  n/a            22.7 to 25.1 153.8 to 158.0
   arm to the engine pin (slew 50 to 66) 106.5 to 109.3 14.9 to 20.1 169.3 to 177.9
   ===================================== ============== ============ ==============

The four buffers take about 98 ps and the wires about 60 ps. The spine is
the longest net and the weakest link: the root drives 146 µm, and the hub
sees a slew of 68.8 ps and is the slowest stage (28.1 ps). The arms end
107 to 109 µm from their pins, which gives the pins a slew of 50 to
66 ps: at 58 ps the engine's view gives 211.7 ps of insertion, against
205.8 ps at a 20 ps slew.

Where the 26 ps could come from
-------------------------------

- The trunk. The built trunk (T-E of ``clock_insertion_3.rst``) gives
  every engine equal wire and cells and reaches the pins at 165.5 to
  166.4 ps late at the tree stage of T28 (157.4 to 158.4 ps in T-E, on the
  views of release 1.0) and 169.3 to 177.9 ps routed, against the plan's
  135 ps. Trunk T-A, with one branch a row, reached 132.3 to
  133.6 ps at the tree stage but was not balanced at FF (81.8 to
  87.4 ps). About 25 ps separate the two shapes at the tree stage, most
  of it wire (``clock_insertion_1.rst``: of T-A's 133 ps, 40 ps on the
  spine and 44 ps in the row branch).
- The pin's slew. The arms reach the engine pins with a slew of 70 to
  74 ps at the tree stage and 50 to 66 ps routed. The view's insertion is
  213.4 ps at 72.5 ps and 205.8 ps at 20 ps, so arm buffers placed beside
  the pins would take about 6 to 8 ps off the target, less what the
  longer branch nets then add (trials I and J below: nothing is left).
- The spine. The root buffer drives 146 µm alone, and the hub behind it
  is the slowest stage. Larger buffers were slower (trials G and H
  below); a repeater half way up the spine was not tried.
- The engine's own tree. At 198.8 ps it is already below its aim of about
  230 ps, and each ps there costs a new hardened engine and a new
  sign-off of both levels.
- The lag. The plan keeps the 20 ps of release 1.0. A smaller lag moves
  the top's registers against the engines' port registers and needs the
  port budgets between the levels derived again.

Each of these moves the reference of the regionizer capture branch, whose
lead is derived for the latencies of release 1.1, and the lead and the
capture window would have to be derived again with it
(``top_capture_window_2.rst``).

Trials on the trunk at the tree stage
-------------------------------------

Five trials changed the trunk alone, at the tree stage on T28's
placement with the views of E14, four threads each. Their knobs are
environment variables that ``top_register_mean_1_trials.diff`` adds to
the tree stage's script of this commit (``git apply``, then the tree
stage alone on a build folder that holds T28's ``3_place.odb``); none is
in the flow. Trial T28' is the tree stage of T28 again from the same
script and gives its reports to the tenth of a ps.

.. table:: Trunk trials, tree stage, late at SS and early at FF (ps)

   ===== ============================================= ============== ============== ========= ====== ==========
   trial change                                        pins, SS (ps)  pins, FF (ps)  insertion target hold cells
   ===== ============================================= ============== ============== ========= ====== ==========
   T28'  none                                          165.5 to 166.4 99.7 to 100.5  213.4     396.8  7,166
   F     no branch level: the hub drives the arms      153.2 to 156.1 88.9 to 96.2   213.8     385.5  7,714
   G     root ``BUFx24``, hub and branches ``BUFx16f`` 173.2 to 176.0 106.5 to 108.4 213.2     404.7  6,640
   H     root, hub and branches ``BUFx24``             184.0 to 185.7 114.7 to 116.4 213.3     415.2  6,549
   I     arms 90% of the way to their pins             177.8 to 178.5 102.0 to 102.5 205.8     401.5  7,241
   J     arms half way to their pins                   170.3 to 172.7 98.7 to 100.5  209.0     397.7  7,163
   ===== ============================================= ============== ============== ========= ====== ==========

The target is the engines' registers plus the 20 ps lag; the register
tree stays at 428.6 to 428.7 ps in every trial, above each target, so no
trial moves the mean by itself. All sizes are SLVT, and the arms are
sized to the slowest engine as in the flow.

- F takes out one buffer level and gains 11.3 ps on the target, but the
  middle row's arms then sit at the hub and the outer rows' about
  134 µm away: no arm size evens them at both corners, and the pins
  spread 7.3 ps at FF against the plan's 5 ps.
- G and H make the pins later by about 8 and 19 ps. The likely cause,
  not traced stage by stage, is the larger buffers' input capacitance on
  the same wires, which costs more than their stronger drive gives back.
- I and J move each arm buffer from the middle channel along its row
  channel towards its pin. The pin's slew falls and the engine's
  insertion with it (by 7.6 ps in I), but the branch then drives the long
  wire to every arm, and the pins arrive 5 to 12 ps later. The target
  gains nothing (J) or loses 4.7 ps (I).

The built trunk is therefore close to what its shape gives. The
largest trunk gain seen, 11.3 ps in F, is less than half of the 26 ps
that the aim needs and breaks the pin spread at FF.

Not checked
-----------

- The trunk trials stop at the tree stage and were not routed. The
  engine's tree and the lag were not tried, and neither was a trunk
  trial combined with the larger leaf clusters of
  ``top_register_tree_1.rst``, without which no trunk gain reaches the
  mean. The 375.8 ps is an estimate that assumes the tree lands on its
  target after routing as well.

Floor of the top's register mean in release 1.1
===============================================

Release 1.1 aims at a register mean of the top of at most about 350 ps at
SS and reaches 393.5 ps (flat timing of T29, nominal, the basis of the
port budgets). ``top_register_tree_1.rst`` traces the register tree's
depth and the trials on it. This record reads the same reports for the
floor below which no register tree can take the mean, because the tree is
delayed to a target. No new layout was made for it: every figure comes from
the reports of T28 and T29, the hand-off views of E14 and one timing
report of T29's routed trunk.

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
  every engine equal wire and cells and reaches the pins at 157.4 to
  158.4 ps late at the tree stage and 169.3 to 177.9 ps routed, against
  the plan's 135 ps. Trunk T-A, with one branch a row, reached 132.3 to
  133.6 ps at the tree stage but was not balanced at FF (81.8 to
  87.4 ps). About 25 ps separate the two shapes at the tree stage, most
  of it wire (``clock_insertion_1.rst``: of T-A's 133 ps, 40 ps on the
  spine and 44 ps in the row branch).
- The pin's slew. The arms reach the engine pins with a slew of 70 to
  74 ps at the tree stage and 50 to 66 ps routed. The view's insertion is
  213.4 ps at 72.5 ps and 205.8 ps at 20 ps, so arm buffers placed beside
  the pins would take about 6 to 8 ps off the target, less what the
  longer branch nets then add.
- The spine. The root buffer drives 146 µm alone, and the hub behind it
  is the slowest stage; a stronger root or a repeater half way is the
  first place to look inside the trunk.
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

Not checked
-----------

- None of the four levers was built or timed in release 1.1. The
  figures above are read from reports of the existing runs, and the
  375.8 ps is an estimate that assumes the tree lands on its target
  after routing as well.

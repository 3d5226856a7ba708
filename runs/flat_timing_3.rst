Flat timing of the ECO chip
===========================

Flat timing had been run on the frozen chip alone, so the kit-update ECO
was judged only level by level, with each engine as its timing view at
the top. ``make flat-timing-eco`` now times the ECO engine inside the ECO
top, linked flat from their hand-off netlists, with each level's SPEF from
the updated extraction rules, in both modes at SS, TT and FF. It runs the
same script as ``make flat-timing-routed`` on the frozen chip, one corner a
session, and ``make signoff`` runs it after the other checks.

The figures below come from the hand-off views of runs E12, T26, EK3 and
TK3 (the record run of release 1.0, on commit ae7cb3b), timed with
``make flat-timing-routed`` and ``make flat-timing-eco`` of commit c1e1530.

Every session of both chips also reports the worst setup and hold slack
at the 396 regionizer capture flops (``capture_data`` and
``capture_valid`` of the six links), which have their own clock branch
and the narrowest window of the chip.

Port reference
--------------

The port budgets count from the register nearest the mean clock arrival
at the top's own registers, with the engines cut off the clock while the
constraints pick it (``flat_timing_2.rst``). The ECO chip follows the same
rule over the same 15,242 registers for ``clk`` and 90 for ``csr_clk``.
The register it picks is another one, because the updated extraction moves
the top's mean by about 3.6 ps at SS::

   flat: clk ports count from cfg_rdata[118]$_DFF_P_/CLK, at 544.7 ps, 0.00 ps from the mean of the top's 15242 registers (544.7 ps)
   flat: clk ports count from u_egress.g_link[1].u_stage.g_entry[1].value[49]$_DFF_P_/CLK, at 548.3 ps, 0.00 ps from the mean of the top's 15242 registers (548.3 ps)

The first line is the frozen chip and the second the ECO chip. A first
version of the target compared the registers by name and failed all six
sessions for that reason. ``scripts/flat_references.py`` now holds every
session of the ECO chip to the rule instead: a reference within 1 ps of the
top's register mean, over the same number of registers as the frozen
chip's, with both arrivals printed. ``make flat-references-fault`` moves
one reference 5 ps off the mean in a copy of the logs and sees it fail::

   FAIL func_SS clk reference 5.00 ps from the mean
   FAIL flat references: 1 failed

Results
-------

.. table:: Flat timing in functional mode, ps

   ========= ======= ======= ============= ============ ============= ============
   chip      corner  setup   hold          capture      capture hold  ``clk``
                                           setup                      reference
   ========= ======= ======= ============= ============ ============= ============
   frozen    SS      +3.4    +2.2          +3.4         +33.2         544.7
   frozen    TT      +65.8   +2.7 (n/j)    +65.8        +14.4 (n/j)   406.8
   frozen    FF      +98.6   +2.0          +98.6        +6.0          327.1
   ECO       SS      +2.4    +2.7          +2.5         +34.2         548.3
   ECO       TT      +66.0   +2.8 (n/j)    +66.0        +15.9 (n/j)   409.4
   ECO       FF      +98.4   +2.2          +98.4        +7.4          329.0
   ========= ======= ======= ============= ============ ============= ============

Hold at TT is reported and not judged (n/j), as the specification binds
hold at SS and FF only. Shift mode passes at every corner on both chips,
with setup of +517 ps or more and the same hold as functional mode.

The ECO chip passes in both modes at every corner. Its worst setup at SS
is a capture flop of link 2 (``capture_data[53]``, +2.5 ps) where the
frozen chip's is link 5 (``capture_data[17]``, +3.4 ps): the heavier wire
capacitance of the update slows the port wires, and the six port buffers
that the ECO swapped to SLVT recover most of it. The capture window of
the ECO chip is therefore +2.5 ps of setup at SS and +7.4 ps of hold at
FF, against +3.4 ps and +6.0 ps on the frozen chip.

Flat timing reads 1 ps less setup at SS than the top's sign-off of the
ECO build (+3.4 ps), because the engine is timed from its netlist and SPEF
rather than from its timing view.

Not checked
-----------

- ``Found 1108 unannotated drivers`` is printed in every session of both
  chips. ``report_parasitic_annotation -report_unannotated`` on the frozen
  chip at SS lists them: 1,032 tie-cell outputs (168 in each engine and 24
  at the top), 60 SRAM data outputs that drive nothing (bit 45 of each
  lane's neutral bank and bit 46 of each ping-pong store), 12
  full-adder SN outputs that drive nothing (two in each engine) and the 4
  unread ``vtx_data`` inputs. None of them drives a timed path.

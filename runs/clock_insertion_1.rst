Clock insertion delay at the clock tree stage
=============================================

The regionizer capture window of release 1.0 keeps +3.2 ps of setup at SS
and +6.3 ps of hold at FF (``top_capture_window_1.rst``). About 80 ps of the
window goes to 5% OCV on the clock latencies, which follow the insertion
delay of both levels: each engine's own tree (about 284 ps nominal at SS)
and the top's path from ``clk`` to the engines' clock pins, to which the
top's registers are then balanced. These runs judge ways of cutting both
at the clock tree stage, before routing, on the placed databases of
release 1.0 (runs E12 and T26, the record run on commit ae7cb3b, whose
placements equal those of E11 and T25). Nothing here was routed, and
the flow of the release is unchanged.

All figures are from placement-estimated wires with propagated clocks at
SS. "Late" arrivals carry the 5% late derate, so they read about 5% above
nominal. The engine's insertion is the mean late arrival at its 21,507
registers with no driver on its ``clk`` pin, as its timing view is
written. The top's figures are the mean late arrival at its 15,242
registers and at the six engine clock pins, with the engines as their
timing views of E12.

Engine
------

The engine's tree is built by the tree builder from LVT buffers (BUFx4 to
BUFx12, root BUFx16f) with a 25 ps skew bound. It has 9 levels and 1,516
buffers. Its slowest stages are single BUFx6f buffers that drive long
wires (37 to 62 ps each at SS).

Attempt E-A used SLVT buffers of the same sizes (``BUFx4_ASAP7_75t_SL`` to
``BUFx12_ASAP7_75t_SL``, root ``BUFx16f_ASAP7_75t_SL``). The kit update bans
only the x1 SLVT buffers, so these survive the ECO. Attempt E-B used
larger SLVT buffers (BUFx8 to BUFx24, root BUFx24).

.. table:: Engine at the clock tree stage, SS

   ============================== ============ ============ ============
   figure                         E12 (LVT)    E-A (SLVT)   E-B (SLVT,
                                                            large)
   ============================== ============ ============ ============
   tree latency, nominal (ps)     267.9-278.6  205.5-217.7  201.9-214.9
   tree skew (ps)                 10.8         12.2         13.0
   levels                         9            7            7
   clock buffers                  1,516        1,045        609
   insertion, late, no driver     297.9        226.9        225.7
   macros ahead of drivers (ps)   -1.0 to 60.4 -71.1 to 58.4 -90.1 to 58.3
   hold repair cells              7,509        5,495        6,160
   worst setup, worst hold (ps)   +14.5, +5.9  +16.7, +5.4  +12.8, +5.2
   ============================== ============ ============ ============

E-A takes 71 ps off the engine's insertion and two levels off its tree,
with fewer buffers, fewer hold cells and more setup slack. E-B gains
nothing more, because the stages are slowed by wire rather than by drive.
Both move some SRAM clock taps out of place: the tap search assumes a
60 ps LVT tap buffer on an LVT tree, and with the faster tree a few macros
are clocked up to 90 ps after the registers that drive them. The taps
need their delay model set again for the SLVT tree before E-A can be
routed.

Top
---

In release 1.0 the engines' clock pins stay on the top's clock net, and
the tree builder reaches them through the same hierarchy as the top's
registers: at 267.8 to 274.2 ps (late), after up to 19 levels. The top's
registers are then balanced to pin arrival plus the engine's insertion,
which puts their mean at 597.9 ps late.

Attempt T-A takes the six engine pins off the clock net before the tree is
built and drives them from a trunk of five placed SLVT buffers
(``BUFx12f`` and one ``BUFx10``) up the middle channel, with a branch in the
channel south of each row of engines. The six trunk nets carry a
non-default rule of double width and spacing. The register tree is built
from ``clk`` as before, and delay buffers in front of its root buffer bring
the registers back to pin arrival plus the engine's insertion (read from
its view at the pin's slew) plus the 21 ps by which the top's registers
followed the engines' in E12. Attempt T-B adds SLVT buffers for the
register tree as in E-A.

.. table:: Top at the clock tree stage, SS late and FF early

   ===================================== ============ ============ ============
   figure                                T26 (stage)  T-A          T-B
   ===================================== ============ ============ ============
   engine pins, late SS (ps)             267.8-274.2  132.3-133.6  132.7
   engine pins, early FF (ps)            140.1-149.1  81.8-87.4    n/a
   engine insertion at the pin's slew    307.9        321.7        321.7
   register tree alone, nominal (ps)     n/a          about 415    364.3-382.2
   top register mean, late SS (ps)       597.9        467.9        474.7
   top register mean, early FF (ps)      313.2        252.6        n/a
   capture lead on the mean, SS (ps)     95.4-99.1    94.7-97.6    about 92
   capture lead on the mean, FF (ps)     36.9-39.0    43.4-45.2    n/a
   register skew, capture flops out      25.0         11.5         n/a
   clock buffers                         1,859        1,813        1,349
   hold repair cells                     10,174 (cap) 8,138        6,621
   worst setup, worst hold (ps)          -1.6, -36.5  -37.3, +5.2  -24.2, +5.3
   ===================================== ============ ============ ============

T-A clocks the engine pins 138 ps earlier and the top's registers 130 ps
earlier. The trunk's 133 ps is about 9 ps at the port, 24 ps in the root
buffer, 40 ps on the spine, 44 ps in the row branch and 20 ps on the arms
to the pins, so most of it is wire. The faster pins carry a slower slew (75 to 84 ps against 11
to 17), which adds 14 ps to the engine's insertion. Hold repair now
converges, where the stage of T26 stopped at its buffer cap and left the
misses to the timing ECO. Setup lost 36 ps at the stage: repair rebuilt
the reset path from the core synchronizer with small buffers (639 ps of
data path, against 336 ps in T26), and hold repair put its buffers on the
input stems of eight egress port paths. Neither is a clock effect, and the
capture flops' setup misses of the stage are gone.

T-B shows where the top stops: the SLVT register tree alone would reach
its registers at about 370 ps nominal, but the registers must wait for the
engines, so three delay buffers hold them at 474.7 ps against a target of
475.5 ps. The capture branch hangs behind those buffers and can no longer
reach its lead (0 delay buffers, 381.5 to 383.7 ps against a target of
361.1 ps). It must start ahead of them.

Combined estimate
-----------------

With E-A's engine (226.9 ps, about 241 ps at the trunk's slew), T-A's
trunk (133 ps) and the 21 ps lag, the top's registers would sit at about
395 ps late, 376 ps nominal, against 569 ps nominal at this stage of T26.
The routed figure of T26 read 4% below its stage figure, so about 360 ps
is expected after routing. That is short of the aim of 350 ps by a few
percent, and the next limit is then the register trees of both levels
(about 370 ps nominal for the top's alone), not the trunk.

Not checked
-----------

- Nothing was routed. Whether the double-width trunk routes in the 12 µm
  channels, and what the routed latencies are, is open.
- The capture window was not derived for these latencies. Only the lead
  of the capture branch on the mean is given.
- The workload's power and the clock tree's share of it were not measured.
- Flat timing and the engine's view at the new insertion were not run.

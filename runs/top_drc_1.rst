Top DRC, rule M4.W.3
====================

The top's sign-off DRC ran the flow's ASAP7 deck on 369 of the die's
1,845 windows of about 10 um and failed on one rule that stock blocks
never break, M4.W.3 (M4 vertical width). It reported 5,344 markers, the
first at (149.854, 266.688) um, and the window reports hold M4.W.3
markers in 89 of the 369 windows. Every other rule that it marked is one
that stock blocks break too. The layout was the routed top with the
engine of run E9 merged in. The engine's own sign-off DRC had no M4.W.3
marker.

::

   M4.W.3 149.854 266.688 149.854 266.784
   M4.W.3 150.07 266.688 150.07 266.784
   M4.W.3 150.934 266.688 150.934 266.784

Markers by class
----------------

Each marker is a vertical edge 0.096 um long. The M4 shape under every
one of them is the lower enclosure of the grid via
``VIA_via4_5_216_96_2_1_250_58``, a 0.216 by 0.096 um patch drawn in
the engine cell. None lies in the top cell, in a kit cell, in a pin or
on a signal wire. The via joins an M5 strap of the engine's grid to an
M4 supply pin of a macro, and each patch gives two markers.

.. table:: M4.W.3 markers by cause

   ================================ ============================== =======
   shape                            drawn by                       markers
   ================================ ============================== =======
   via on a register file VDD/VSS   engine grid ``banks``, M4-M5   4,940
   via on a charged store VDD/VSS   engine grid ``stores``, M4-M5  404
   anything else                                                   0
   ================================ ============================== =======

By engine, ``u_engine0`` to ``u_engine5`` hold 1,251, 429, 1,180, 1,122,
530 and 832 markers. Each engine holds 2,976 of these vias (2,640 on the
banks and 336 on the stores), so the whole die holds 17,856.

Cause
-----

The deck measures every M4 shape narrower than 0.481 um and marks a
vertical edge whose length is an even multiple of the 0.024 um minimum
width, from 0.048 to 0.480 um. A patch 0.096 um high (four times the
minimum) and 0.216 um wide is such a shape. In a full layout it lies on
the macro's M4 supply pin, 0.096 um high and 5.888 um (register file) or
16.624 um (store) long, and the merged shape is too wide to be measured.

The macros have no layout. The GDS merge script streams them as empty
cells, as ``fake.*`` allows, so the patches stand alone in the GDS. The
engine's sign-off draws such macros from their LEF pins, so the engine
shows no marker. At the top the macros lie inside the engine's GDS,
where nothing draws them, and every patch is marked.

Fix
---

The GDS merge script (``flow/scripts/stream.py``) draws the VDD and VSS
pins of each macro without layout into the level's top cell, on drawn
M4, taken from the macro's LEF and placed as the instance is. Signal
pins are left out, because their 0.024 um squares would break M4.W.5.
The macro cells stay empty, so the engine's sign-off still reads them
as black boxes. The top's merge takes the pins in with the engine's GDS.
The routed databases are unchanged, so only ``make gds-engine gds-top``
is needed.

The change, added after the merge of the cell layouts::

   # Draw the supply pins of macros without layout
   # The macro grids land their M4 vias on these pins. Without them each
   # via's M4 enclosure stands alone in the GDS, 0.096 um high and narrower
   # than the pin, which breaks M4.W.3 wherever the macro is not read as a
   # black box, as in the top. Signal pins stay out, since their 0.024 um
   # squares would break M4.W.5.
   allowed = re.compile(allow_empty) if allow_empty else None
   supplies = re.compile(r"^(VDD|VSS)$")
   pin_options = technology.load_layout_options
   pin_options.lefdef_config.lef_files = []
   pin_options.lefdef_config.pin_property_name = "pin"
   abstracts = {}
   for lef in lefs.split():
       abstract = pya.Layout()
       abstract.read(lef, pin_options)
       for cell in abstract.each_cell():
           if allowed and allowed.match(cell.name):
               abstracts[cell.name] = (abstract, cell)
   drawn = 0
   for instance in top_cell.each_inst():
       master = instance.cell
       if master.name not in abstracts or not master.is_empty():
           continue
       abstract, cell = abstracts[master.name]
       for index in abstract.layer_indexes():
           info = abstract.get_info(index)
           if not info.name.endswith(".PIN"):
               continue
           target = top_cell.shapes(layout.layer(info.layer, 0))
           for shape in cell.shapes(index).each():
               if shape.is_box() and supplies.match(str(shape.property("pin"))):
                   target.insert(shape.dbox.transformed(instance.dcplx_trans))
                   drawn += 1
   print(f"stream: drew {drawn} supply pin shapes of macros without layout")

How it was checked
------------------

Every one of the 5,344 patches lies whole within a placed supply pin of
its macro. The deck was run again on eleven of the sign-off's own window
files: the window of the first marker and, for each engine and macro
kind, the window with the most markers. The pins that touch the window's
M4 were added on drawn M4, and the table counts every marker in the
window reports, margins included.

.. table:: Markers in the eleven window reports

   =========== ====== ================== ==============
   rule        before supply pins added  all pins added
   =========== ====== ================== ==============
   M4.W.3      1,290  0                  800
   M4.W.5      0      0                  284
   V4.M4.EN.1  6      0                  6
   other rules 5,093  5,093              5,093
   =========== ====== ================== ==============

The run with all pins added drew only the pins near each window's
middle, so its M4.W.3 and V4.M4.EN.1 counts are not comparable. It was
made to see what the signal pins add, and 284 M4.W.5 markers appeared,
none of which the supply pins alone give.

With the changed script the engine was streamed again from its DEF
(640 supply pin shapes drawn), and then the top (none drawn in its own
cell). Against the engine GDS of run E9, only drawn M4 differs, by 3,616
added pieces, all 0.096 um high. The M4 of windows 10, 317 and 320 was
taken from the new top GDS, and the deck then found no M4.W.3 marker in
their reports where it had found 260, with every other rule's count
unchanged.

Not checked
-----------

The sign-off has not been run on the new GDS, so its drc, lvs and
gds checks at both levels are open. The other 78 windows with markers
were covered only by the check of the patches against the pins, and the
1,476 windows that the sign-off did not draw were not run.

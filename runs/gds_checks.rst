Hand-off GDS with the block prefix, and its checks
===================================================

The GDS that the layout flow writes holds, beside the top ``mvm`` and the
kit's cells, 25 via cells that the DEF reader generated (``VIA_Via1_XY``,
``VIA_via1_2_4600_440_1_4_410_410`` and so on). Every block read from DEF
gets cells of these names, so a chip that merges two such blocks would
silently keep one definition of each. For release 1.3 the hand-off GDS is
written by ``scripts/gds_prefix.py``, which gives every cell that is neither
the top nor named in the kit's own GDS files the prefix ``mvm_``. The
back-end GDS itself is left as it is. Release 1.1's sign-off reads it, and
release 1.2's sign-off reads the hand-off GDS.

``scripts/check_gds.py`` then checks the hand-off GDS against the kit and the
abstract:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - names
     - ``mvm`` is the only top cell, and every other cell is a kit cell or starts with ``mvm_``.
   * - kit
     - Every cell with a kit cell's name holds the same shapes, labels and instances as the kit's
       GDS, read in place. Where the instances differ, the flattened cell must match on every layer.
   * - pins
     - Every LEF port rectangle has a pin shape at the same place on the layer's pin datatype and a
       label of the pin's name inside it, and no pin shape or label in the top lacks a LEF port.
       Generated cells hold no pin or label shapes.
   * - obstructions
     - On every metal layer, all metal of the flattened block (datatypes 0, 2 and 22) lies inside the
       LEF's obstructions and pins of that layer.

Pin and label datatypes come from the flow platform's layer map for the DEF
reader, which puts pins on datatype 2 and their labels on datatype 25 of
each metal (Metal3 30/2 and 30/25, Metal4 50/2 and 50/25, TopMetal1 126/2
and 126/25). Any input that can't be read or parsed fails the run.

Run on release 1.2
------------------

Inputs were release 1.2's GDS of run r34 (the ECO's back-end GDS, 128 MB)
and the abstract of r34's ECO hand-off. We also ran the prefix, the checks
and the layer comparison on release 1.1's GDS and abstract of the same run,
with the same results.

.. code-block:: text

   gds_prefix.py .../build/eco/backend/mvm.gds .../gds/handoff/mvm.gds --prefix mvm_ --kit (kit GDS files)
   make -f scripts/gds_checks.mk check-gds HANDOFF_DIR=.../gds/handoff GDS_LEF=.../build/eco/handoff/mvm.lef
   make -f scripts/gds_checks.mk gds-xor HANDOFF_DIR=.../gds/handoff GDS_UNPREFIXED=.../build/eco/backend/mvm.gds
   make -f scripts/gds_checks.mk check-gds-bad

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - prefix
     - 25 cells renamed (all ``VIA_*``), 219 kit cells and the top kept
     - 4.6 s, 0.34 GB
   * - names
     - PASS, 245 cells
     - 3.8 s for all four checks
   * - kit
     - FAIL, ``RM_IHPSG13_1P_64x64_c2_bm_bist`` lacks the kit's 189/4 boundary
     -
   * - pins
     - PASS, 1708 port rectangles of 1690 pins
     -
   * - obstructions
     - PASS on Metal1 to TopMetal1, each covered by one OBS rectangle of the outline
     -
   * - layer comparison
     - ``changed layers: none``, zero XOR on all 34 layers
     - 177 s, 2.2 GB
   * - bad cases
     - every check failed its case and named the fault
     - 1.3 s

The kit check failed on one cell:

.. code-block:: text

   gds kit FAIL: 1 problem (219 cells compared with the kit's GDS, 13 of them equal to a kit file's cell only when flattened, 0.6 s)
     cell RM_IHPSG13_1P_64x64_c2_bm_bist differs from the kit's own, RM_IHPSG13_1P_64x64_c2_bm_bist.gds: 189/4 XOR 50489.1328 um2

The merge in the finishing step takes the 64x64 macro's GDS from the flow
platform, whose copy lacks the prBoundary rectangle (189/4, 784.48 by
64.36 um) of the kit's copy. Nothing else in it differs. The platform's
standard-cell GDS is identical to the kit's, byte for byte, and the 256x32
macro comes from the kit.

The finishing step is release 1.1's and stays as it is. The hand-off step
instead gives each SRAM's top cell the shapes of the kit's own top cell
(``gds_prefix.py --kit-macros``), after checking that both place the same
subcells at the same places. On the same inputs all four checks then passed
(``gds checks PASS: names kit pins obstructions``), and the layer comparison
against release 1.2's GDS still found no layer changed, because the
macro's boundary lies inside the prBoundary that the GDS already draws
there. Run r37 repeated both through the make rules.

The two SRAM files of the kit share 66 cell names, and 13 of them
(``RM_IHPSG13_1P_CTRL``, ``RM_IHPSG13_1P_COLDEC2`` and others) differ between
the files, though only in the names of their via subcells. The merge reads
the 256x32 macro last, so the block holds that file's versions in both
macros. The check compares them flattened against the 64x64 file's, finds no
difference on any layer and lists them. A chip that also merges the 64x64
macro's file from the kit will meet the same 13 names with other contents,
which draw the same geometry.

The obstruction check compares the bounding box of each layer's metal with
the covering rectangles first. A first version without this short cut ran the
boolean on the full hierarchy and gave the same result in 99 s.

Bad cases
---------

``check-gds-bad`` builds a small block from two kit cells, a generated via
cell and four pins, prefixes it as the hand-off is and requires all four
checks to pass on it. Each faulty copy must then fail its own check with the
fault named, and pass the other three.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Failing line
   * - plain
     - the unprefixed block
     - ``cell VIA_Via1_XY is neither a kit cell nor prefixed mvm_``
   * - kit_shape_moved
     - one Metal1 shape of ``sg13g2_inv_1`` moved by 50 nm
     - ``cell sg13g2_inv_1 differs from the kit's own, sg13g2_stdcell.gds: 8/0 XOR 0.1765 um2``
   * - label_moved
     - the label of ``din[0]`` moved 2 um off its pin
     - ``label din[0] on Metal3 at 2.25,10.1 lies in no LEF port of din[0]``
   * - label_renamed
     - the label ``dout`` renamed ``dout_n``
     - ``label dout_n on Metal4 at 20.1,0.3 names no LEF pin``
   * - metal_outside
     - a Metal5 bar 5 um past the east edge
     - ``Metal5: 2.0000 um2 of metal outside the OBS and pins, within (40,20;45,20.4)``
   * - no_lef
     - the abstract missing
     - ``gds checks FAIL: LEF .../missing/mvm.lef does not exist``

What was not run
----------------

DRC and LVS were not run on the prefixed GDS. The layer comparison shows
that it draws the same geometry as the back-end GDS that sign-off checks,
and only cell names differ. The pins check reads the labels of the top cell
alone. The rule that writes the hand-off GDS through the prefix step is not
yet in the back-end make file, so these figures come from the scripts run on
r34's files by hand, not from a build.

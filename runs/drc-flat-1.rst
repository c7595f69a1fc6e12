#########################################################################
Run drc-flat-1: the merged top's DRC with the partition read flat
#########################################################################

Run drc-flat-1 looks for the cause of the 4,096 metal1_pin_Offgrid markers that the kit's back-end
deck reported inside the partition in run change-1, where the top was judged with the partition
read flat. It used the layouts of the clean-clone release build of Release 1.3 (run release-1.3):
the Release 1.2 base top and the partition, each level's final DEF and merged GDS, with the
partition's abstract. The partition and its placement in the top are the same in the folded
design.

Cause
=====

The markers lie in the kit's SRAMs, not in the project's layout. Every one of them is a corner of
one Metal1 pin rectangle (layer 8/2) in the SRAM sub-cell RM_IHPSG13_1P_BLDRV, which the kit draws
from (0.001, 3.900) to (0.601, 4.500) um, 1 nm off the 5 nm grid. Drawn Metal1 covers the
rectangle whole, so the Metal1 mask is on the grid. A 512x64 SRAM places 256 of these cells, and
the partition's four SRAMs give 4 x 256 x 4 = 4,096 corners.

A KLayout query over every cell of the merged top GDS, on every layer, found this rectangle the
only shape off the grid, and every cell placement in both levels on it. The partition is placed at
(10.08, 15.12) um in N, its SRAMs at x = 863.52 um inside it. The merge copies the kit's SRAM
layout unchanged.

.. code-block:: text

   off-grid shapes, all cells and layers of the merged top: RM_IHPSG13_1P_BLDRV 8/2, 4 corners
   off-grid placements, all cells: none
   corners in the partition, placed in the top: 4096, all inside its 4 RM_IHPSG13_1P_512x64_c2_bm_bist
   run change-1, back.lyrdb: 4096 metal1_pin_Offgrid, the same 4096 points
   kit deck on the kit's RM_IHPSG13_1P_512x64_c2_bm_bist.gds alone: 1024 metal1_pin_Offgrid

The same rectangle is in every single-port SRAM of the kit that the design uses (1,024 corners in
each 512x64 and 256x64, 512 in each 256x32 and 512x32), so the merged top holds 11,264 such corners
in its 12 SRAMs. The sign-off command takes the kit's macros that the judged level places as black
boxes, so the partition's own run and the top with the partition as a macro never see them. When
the partition is read flat, the command inserts the partition's cell whole, and the four SRAMs
below it are judged inside.

Fix
===

No placement, orientation or step of the project draws the box, and the kit's SRAM layout is used
as installed. The box lies inside drawn Metal1, so it marks the pin and forms no mask. The GDS
merge (``scripts/merge_gds.py``) therefore shrinks every pin box of Metal1 to TopMetal2 that lies
off the 5 nm grid onto the grid, inward, so that it stays inside its drawn metal. It stops on an
off-grid pin shape that is not a box or that would vanish. In both levels' GDS this changes the one
box of RM_IHPSG13_1P_BLDRV, whose corners move from (0.001, 3.900) and (0.601, 4.500) um to
(0.005, 3.900) and (0.600, 4.500) um, and nothing else. Neither level's layout database changes, and no drawn layer
changes, so LVS, the routing check and the antenna check are not touched.

.. code-block:: text

   merge_gds: RM_IHPSG13_1P_BLDRV pin box on 8/2 (1,3900;601,4500) shrunk to the grid
   pin box outside drawn Metal1 after the change: 0 um2
   off-grid shapes in the merged top, every cell and layer, labels aside: 0

Runs
====

The first two DRC runs are ``signoff run signoff/orc_top.toml -j 3 --only drc`` on a copy of the release
layouts. In the first the partition's own run was absent, so the top read the partition flat. In
the second the release build's passing run of the partition, which judged the same GDS bytes
(SHA-256 c06026ec...), lay beside the output folder, so the top read the partition as a macro. The
top has over 10,000 cells and an ``--only`` run is no release, so the kit's extra rules ran in
both. The machine was shared with other sign-off runs, so the times are rough.

.. code-block:: text

   partition flat      FAIL  drc   3 of 4 items passed, 5325 s
                       fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer
                       is Offgrid (All features are on a drawing grid of 5 nm)' at (1611.05, 755.04)
                       in orc_top, (1611.05, 755.64) in orc_top, (1611.65, 755.64) in orc_top and 4093 more
   partition as macro  PASS  drc   3 of 3 items passed, 2034 s
                       note: black boxes, not checked inside: orc_cal (passed in .../orc_cal/report.json)

The flat run's 4,096 markers are the same points as those of run change-1, and the extra rules
found nothing in either run. The table below gives every DRC run on the question, with the kit's
deck run directly on the kit's SRAM GDS.

======================================  ==========  =================  =================
Run                                     Partition   Markers            Time
======================================  ==========  =================  =================
change-1, working build                 flat        4,096 (back end)   stopped at 73 min
drc-flat-1, release layouts             flat        4,096              88.8 min
drc-flat-1, release layouts             macro       0                  33.9 min
Kit deck, back end, 512x64 SRAM alone   none        1,024              2.4 min
======================================  ==========  =================  =================

In the flat run the deck runs took 838 s (back end), 857 s (front end), 291 s (wells) and 942 to
3,087 s for each of the six parts of the extra rules, against 286, 261, 219 and 315 to 1,081 s with
the partition as a macro.

After the fix, the working build's layouts of the folded sources (run route-21) were merged again
and judged by the same command with the partition read flat (``--only drc -D build=FOLDER`` with no
partition run in that folder).

.. code-block:: text

   partition flat, merge with the fix   PASS  drc   3 of 3 items passed, 5228 s
                                        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                                        RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist,
                                        RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The run took 87 minutes at three jobs, beside other runs. Run base-2 builds the same merge
from a clean clone and reads the partition as a macro, as every sign-off does.

The query below found the off-grid shapes and placements. It reads the merged top GDS and looks
at each cell's own shapes, so that a shape is reported once in the cell that draws it.

.. code-block:: python

   layout = db.Layout()
   layout.read("orc_top/eco/final.gds")
   for cell in layout.each_cell():
       for layer in layout.layer_indexes():
           corners = db.Region(cell.shapes(layer)).grid_check(5, 5).count()
           if corners:
               print(cell.name, layout.get_info(layer), corners)
       for instance in cell.each_inst():
           if instance.trans.disp.x % 5 or instance.trans.disp.y % 5:
               print(cell.name, "placement", instance.trans)

What was not checked
====================

- The flat run with the fix was made on the working build's layouts merged by hand with the new
  script, not from make. Run base-2 makes the same merge from a clean clone.
- Density was not checked in either run, as in every sign-off of the top.
- A chip that merges its own copy of the kit's SRAM cells over the block's GDS brings the box back
  (integration notes, section 9).

#########################################################################
Run route-4: correlation margin of 0.07 ns, and the partition's ECO
#########################################################################

Run route-4 rebuilt both levels with the setup margin of the repairs at 0.17 ns (0.10 ns aim
plus 0.07 ns correlation margin), commit e27d304. Sign-off's slack gave +0.362 ns setup and
+0.089 ns hold at the top, +0.939 and +0.129 in the partition, in every mode and corner.

The whole sign-off run of the top then failed LVS:

.. code-block:: text

   FAIL  lvs          13 of 14 items passed, 871 s
         fail gds/macros: 1 macros differ from their own GDS files: orc_cal

With its hold margin of 0.085 ns the partition's ECO stage now adds 13 cells, but the top merged
the partition's GDS from before the ECO, and the top's views of the partition came from that
database too. Commit 1856d76 writes the partition's views from its ECO database and merges its ECO
GDS into the top (run route-5). The run was stopped there; DRC had not finished.

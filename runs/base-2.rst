#########################################################################
Run base-2: the clean-clone sign-off with the grid-snapped GDS merge
#########################################################################

Run base-2 is ``make signoff SIGNOFF_JOBS=8`` on a clean clone of commit eeb8593, which differs
from run base-1's commit in the GDS merge (the kit SRAM's off-grid pin box shrunk onto the grid,
run drc-flat-1) and in documents. It took 64 minutes (3,844 s) and exited 0, with other runs
sharing the machine.

.. code-block:: text

   merge_gds: RM_IHPSG13_1P_BLDRV pin box on 8/2 (1,3900;601,4500) shrunk to the grid   (orc_cal)
   SIGNOFF PASS orc_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS orc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  drc      3 of 3 items passed, 1855 s      PASS  lvs  14 of 14 items passed     (orc_top)
   PASS  goals    7 of 7 items passed               PASS  record  25 of 25 items passed  (orc_top)
   orc_top  power_mw=32.739 setup_slack_ns=0.20207 hold_slack_ns=0.1088 function_cells=35774
   handoff: 406 files in build/handoff, commit eeb8593
   READBACK PASS (worst +3.7 ps)

Every figure equals that of run base-1, as the record check shows, and every project check and
every check's case passed as there. The top's DRC read the partition as a macro, because the
partition's run in the same folder judged the same GDS bytes. The merge leaves the top's own
SRAMs to the partition's snapped copy of the SRAM cells, so the top's merge reports no box of its
own. The picture of the README was drawn from this run's layouts (``make doc-picture``).

################################
Millinery-ORC Design Review
################################

The architecture plan was reviewed before any design work by three reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases through the plan,
recomputed its budgets and reported the faults that they could show, each with its failing case.
The plan was then changed as stated below, and the specification holds the changed design. Each
finding is covered by a run of the testbench, a sign-off check or one of the project's own
scripts, named in the last column. The testbench runs are described in the specification,
section 11.1.


=========================
1 Plan review
=========================

The findings of the plan review are listed below.

====  ======================  ========  ======================================  ====================================  ============================
No.   Finding                 Severity  Failing case                            Fix                                   Covered by
====  ======================  ========  ======================================  ====================================  ============================
R1    Histogram               high      In the last pixel row, columns 0 and 4  The write follows its read by three   review and workload runs,
      read-modify-write                 map to bank 0 two cycles apart. With    cycles, so each bank reads on even    which compare every bin with
      collides in one bank              the write two cycles after its read,    and writes on odd cycles              the model
                                        the write of column 0 and the read of   (specification, section 2.6).
                                        column 4 need the single-port macro in
                                        the same cycle, seven times per bank
                                        in each site row.
R2    A clamp with an         high      sg13g2_nor2b with the partition output  Clamps are sg13g2_and2_1 with the     ``scripts/check_clamps.py``,
      inverting input draws             on B_N. With VDD_CAL down B_N floats,   partition output on A and the enable  which checks the cell and
      IDDQ current                      and the internal inverter of each       on B, kept from optimization          pins of each clamp, and the
                                        clamp conducts from VDD to VSS while    (specification, section 7.2).         isolation simulation
                                        the output still reads 0.                                                     (``tests/iso``)
R3    Stack pairing is not    high      RES_COLS 2, spares at 4, 8, 12 and 20,  Distance rounds, the west spare       review run, with this row,
      nearest                           holes at 7 and 13. A stack along the    first and a contested spare to the    and the model self-test
                                        row gives 4 to 7 and leaves 8 unused.   hole east of it (specification,
                                        The nearest pairing is 8 to 7 and 12    section 2.3).
                                        to 13.
R4    A class with no spread  high      Bin 3 holds 150 empty samples and bins  Bins are taken at their centres and   review run, with this
      puts the threshold on             10 to 12 hold 30, 40 and 30. The empty  one twelfth of a bin squared is       histogram, and the model
      that class's bin                  class has no spread, so t equals its    added to each class variance, giving  self-test
                                        mean of 3 bins and all empty sites      t = 5.57 bins. Only an empty class
                                        read occupied.                          is a fit failure (specification,
                                                                                section 2.7).
R5    Isolation depends on    medium    pmu_cal_iso low while pmu_cal_ack is    A registered partition-on flag (ack   power run, with the power
      pmu_cal_iso alone, and            still low opens the clamps on a dead    high and iso low, reset to off).      controls in each order, and
      its release is untimed            rail. The release of the partition      Clamps active while iso is high or    sign-off timing in func_cal
                                        reset by pmu_cal_iso bypasses the       the flag is low, and iso alone in
                                        synchronizer, and case analysis leaves  test mode. Partition reset through
                                        the switching of the clamps untimed.    the synchronizer, and pmu_cal_iso
                                                                                free in func_cal (specification,
                                                                                section 7.2).
R6    A core reset after the  medium    An APB read whose acknowledge has       Request and response are held in      resets run, with each reset
      acknowledge has                   entered the pclk synchronizer, after    flops without reset. A transfer       in each cycle of an APB
      crossed returns zero              which rst_n clears the acknowledge and  whose acknowledge has crossed         transfer
      data as OKAY                      the response register. PREADY rises     completes with its data, and any
                                        with PSLVERR low and PRDATA 0.          other that meets a reset ends with
                                                                                PSLVERR (interface specification,
                                                                                section 6.2).
R7    Losses checked against  medium    Hole 7, spare 8, move 8 to 7 sent and   Losses are checked against the        review run, with a dropped
      the target alone miss             the atom dropped. In the next frame     expected image, the previous image    move, and the model
      atoms lost in transit             both sites are empty and no loss is     with the round's sources cleared and  self-test
                                        logged.                                 its destinations set (specification,
                                                                                section 2.4).
R8    The partition grid has  medium    Metal1 and Metal5 both run              Vertical Metal4 straps in the         sign-off grid and ir checks
      no vertical layer                 horizontally, so the Metal5 straps      partition's logic area                at orc_cal
                                        reach only the rails right under them,  (specification, section 9.2).
                                        about 7 of 45 rails per net in the
                                        channel.
R9    52% utilization holds   medium    A partition of 1.63 x 0.72 mm holding   52% is the flat figure over the top   utilization check of
      at neither level                  0.78 mm2 is at 66%, and the top with    core, with the cells of both levels   ``scripts/check_floorplan.py``
                                        the partition counted as one block is   and all twelve macros. The figures
                                        at 61%.                                 of each level are recorded as
                                                                                expected (specification, section
                                                                                9.6).
R10   SRAM input hold repair  medium    Hold of 0.85 to 1.08 ns at the slow     About 1.5 delay cells per SRAM input  cell count of the first
      is not in the cell                corner against a flop clock-to-output   pin are budgeted before FIT_LANES is  synthesis with its hold
      budget                            of about 0.3 ns needs one or two delay  chosen, and no falling-edge launch    allowance (specification,
                                        cells on each of about 1,100 to 1,500   is used (specification, section       section 11.3), and sign-off
                                        pins.                                   10.2).                                hold at both corners
====  ======================  ========  ======================================  ====================================  ============================

The reviewers checked the following and found them sound: the memory shapes and address maps, the
28-bit accumulators (largest sum 267,382,800), two histogram banks per cycle, the refit of 20,480
cycles with two lanes, the SRAM read paths with a flop beside the macro (about 1.3 ns to spare),
the latency of 10 of the 12 cycles, the pin counts per edge (199 on the west edge and 127 on the
north edge), the IR-drop split, the widths of the macro column and the partition, and resets of
80 ns against two-flop synchronizers.


=========================
2 Second plan review
=========================

The findings of the second plan review are listed below with the fixes adopted. The change of S6
also moves the per-level utilization figures of R9 to those of the specification, section 9.6.

====  ======================  ========  ======================================  ====================================  ============================
No.   Finding                 Severity  Failing case                            Fix                                   Covered by
====  ======================  ========  ======================================  ====================================  ============================
S1    Stream gaps make a      high      In the last pixel row pair 0 (banks 0   The write waits one cycle (t + 4)     framing run, with one-cycle
      histogram write meet a            and 1) arrives in cycle 0, pair 1 in    when its bank reads in cycle t + 3.   s_pix_tvalid gaps at every
      read                              cycle 1 and, after a gap of one cycle   Two reads of a bank are at least two  collision phase of the last
                                        in s_pix_tvalid, pair 2 (banks 0 and    cycles apart, so it waits at most     pixel row, comparing every
                                        1) in cycle 3. Bank 0 then has the      one cycle (specification, section     bin with the model
                                        write of column 0 and the read of       2.6).
                                        column 4 in cycle 3.
S2    Histogram start         high      After VDD_CAL comes up the SRAMs hold   A clear runs after each release of    power run, with the bins
      contents and                      random bins, and the first refit fits   the partition reset and on            read as zero after each
      saturation are                    them. A site sampled in 400 frames,     HIST_CLEAR. Sampling stops when       clear and HIST_FRAMES taken
      undefined                         80% of them empty, saturates bin 3 at   HIST_FRAMES reaches 255, so sampling  to 255, and workload run,
                                        255 while the occupied bins keep        alone cannot saturate a bin           with bins preset to 255
                                        growing, which biases the class         (specification, section 2.6).
                                        weights and moves the threshold.
S3    Replanning after a      medium    TARGET_SEL changes from mask 0 to mask  Each frame latches TARGET_SEL and     apb run, with the target
      target or setting                 1 between frames n and n + 1, and       RES_COLS at its first beat, and the   changed between frames and
      change                            frame n moved 8 to 7 under mask 0,      reference frame keeps its settings    writes to masks in use, and
                                        where mask 1 has no target at 7.        for the replan. APB writes to a mask  review run, with TARGET_SEL
                                        Replanning frame n with mask 1 gives    in use are refused with PSLVERR       and RES_COLS changed between
                                        no move, so the expected image has 8    (specification, section 2.4).         frames
                                        occupied, and frame n + 1 logs a false
                                        loss at 8. A write to the reference
                                        mask between frames has the same
                                        effect.
S4    A broken frame's rows   medium    Frame n breaks in site row 10 and the   The ring advances only when a frame   framing run, which checks
      become the reference              ring advances. Frame n + 1 then checks  ends good. A broken frame leaves its  the losses of the good frame
      image                             rows 10 to 31 against rows that frame   rows in its write slot, which the     after each broken one
                                        n did not write, which hold the image   next frame overwrites, and the        against its reference
                                        of eight frames before, and logs false  reference stays the last good frame
                                        losses.                                 (specification, section 2.4).
S5    Asynchronous partition  high      pmu_cal_rst_n falls within a cycle in   pmu_cal_rst_n is a timed synchronous  power run, with
      reset during a                    which a write-back is valid. The        input. It closes the clamps in the    pmu_cal_rst_n falling first
      write-back                        partition's flops clear at once, and    cycle in which it falls and asserts   in mid-refit,
                                        the always-on side can take a           the partition reset three cycles      ``scripts/check_clamps.py``,
                                        write-back whose site and threshold     later from an always-on flop, so a    which checks the source of
                                        are partly cleared, which writes a      write-back is taken whole or not at   the partition reset, and
                                        wrong threshold into a wrong site.      all (specification, sections 4.1 and  sign-off timing in func_cal
                                                                                7.2).
S6    The partition           medium    With two rows of two histogram macros   The four macros stand in one column   ``scripts/check_floorplan.py``
      floorplan cuts its                around a middle channel, the upper row  on the partition's east side in       on the placed layout (macro
      logic from its pins               spans 1,569 um of the partition's       face-to-face pairs, and the logic     positions, orientations and
                                        1,630 um and blocks Metal1 to Metal4    fills a column of the full partition  pin sides), and sign-off
                                        between the channel logic and the pins  height west of them, reaching the     routing at orc_cal
                                        on the north edge. About 200 partition  north-edge pins (specification,
                                        signals would have to cross the macros  section 9.2).
                                        on Metal5 or pass the 60 um left at
                                        the end of the row.
====  ======================  ========  ======================================  ====================================  ============================


=========================
3 Power recovery hazards
=========================

Release 1.1 adds clock gates to register banks, rebuilds the clock trees and the scan enable tree,
shares tie cells and recovers power after the setup repair (``runs/power-1.0.rst``). The hazards of
these changes are listed below with the run or proof that covers each.

====  ======================  ========  ======================================  ====================================  ============================
No.   Hazard                  Severity  Failing case                            Fix                                   Covered by
====  ======================  ========  ======================================  ====================================  ============================
P1    A load term is lost     high      A bank loaded on a write or a framing   Each gate's enable is the bank's      ``make equiv-release``,
      under a new gate                  break and cleared by a stats clear      1.0 load condition, whole, and the    which proves each changed
                                        gets a gate on the write alone. The     data expression stays. Every changed  module against its 1.0 RTL
                                        clear then no longer reaches the bank,  module is proved against its 1.0 RTL  with the gates read as
                                        and a test that never clears in the     with the gates read as enables.       enables; it fails on a gate
                                        same frame misses it.                                                         without its stats clear
P2    A gated bank with an    medium    A gate closed while rst_n is low in an  The gates of such banks also open     bench runs from zero and
      asynchronous reset                event simulation: rst_n is low from     while rst_n is low. The proof leaves  random start values, the
      keeps its start value             the first cycle, so no falling edge     the edge at reset release to          four-state reset simulation
                                        and no clock edge applies the reset,    timing, where the reset is released   on the final netlist, and
                                        and the configuration reads 0 in        just after an edge by its             sign-off's recovery and
                                        place of its reset value.               synchronizer.                         removal timing
P3    An SRAM read register   medium    A reader takes the held word in a       The register is clocked in the cycle  bench runs; the wrappers'
      held between reads                cycle in which the 1.0 register would   after a read only. The macro holds    proofs stay open with this
      differs from 1.0                  have taken the macro's output after a   its output between reads in the       reason, and their parents
                                        write or an idle cycle.                 kit's model, so both agree after the  are proved with the wrappers
                                                                                first read.                           as black boxes
P4    Recovery or the         high      A recovery pass that removes port       Recovery only sizes cells. It runs    sign-off ``electrical`` and
      scan enable tree                  buffers or buffers that the slew,       before the port buffers and the       ``slack`` at every corner,
      removes buffers that              capacitance or fanout bars need, as     hold repair, and keeps 0.3 ns of      and the scan shift
      are needed                        seen in run route-1, or a scan enable   setup slack for the clock tree. The   simulation on the final
                                        tree that breaks the fanout bar of 8.   scan enable tree has at most 8 loads  netlist
                                                                                a buffer.
P5    The top's tree moves    high      A partition tree shortened alone moves  Both trees are rebuilt together, and  ``make flat-timing``, which
      against the                       its clock pins earlier than the top's   the top is balanced against the       reports the skew of each
      partition's clock                 flops. The 74 clamped outputs lose      partition's clock-pin latency from    tree and across the
      pins                              setup and the 121 held inputs need      its routed views, with the skew       boundary, and sign-off
                                        hold repair.                            limit of 0.2 ns.                      ``slack`` at both levels
P6    IR shares per level     medium    A lower total power hides a level       The IR scripts solve each level and   ``make ir-scaled`` and
                                        whose own drop rose with a denser       the sum, partition on and off, at     ``make ir-iso``, and
                                        placement.                              1.25 times the sustained power.       sign-off ``ir``
P7    The scaled IR solve     medium    With Liberty read, the grid analysis    Liberty is read for the cross-check   ``make ir-scaled`` and
      counts every cell's               adds the timing tool's own power        alone, and a run with given powers    ``make ir-iso``, equal to
      power twice                       (76.3 mW at default activity) to the    fails if any Liberty is loaded.       sign-off ``ir`` on the same
                                        given 41.6 mW, and top VSS reads                                              layout and power
                                        1.133% at 1x against sign-off's
                                        0.502%.
P8    A gate enable mutant    low       A mutant that holds a gate open, whose  None needed: the mutation check       sign-off ``mutants``, which
      that no output shows              extra loads take the value the bank     replaces a mutant that its proof      replaces proved mutants
                                        already holds.                          shows changes no output.
====  ======================  ========  ======================================  ====================================  ============================


=========================
4 Spare-cell hazards
=========================

Release 1.2 adds spare cells to both levels and makes the revision field programmable in metal
(specification, sections 9.7, 9.8 and 12). The hazards of these changes are listed below with the
check or run that covers each. Row C9 is the power-up hazard that sign-off's gate-level runs found
in this release's first sign-off run, and the RTL change that removes it.

====  ======================  ========  ======================================  ====================================  ============================
No.   Hazard                  Severity  Failing case                            Fix                                   Covered by
====  ======================  ========  ======================================  ====================================  ============================
C1    A spare input is left   high      A spare NAND whose tie cell was         Every spare input is on a tie net of  floorplan check, which finds
      floating, at either               removed, or whose pin the insertion     its group, at most 8 loads each, or   no floating spare input at
      level                             stage missed, floats between the rails  on a network. Spares and ties are     either level, and the IDDQ
                                        and draws current in IDDQ test. The     fixed, and the logic spares, ties     state check
                                        IDDQ state check of Release 1.1 reads   and tie nets are dont_touch. The      (``make iddq-sim``)
                                        top-level cells only, so a floating     IDDQ state check covers the spares
                                        input inside the partition is not       of both levels (specification,
                                        seen.                                   section 9.7).
C2    Shared spare ties are   high      The repair that gives each tied input   The logic spares, ties and tie nets   floorplan check's counts of
      split or spares                   its own tie cell, as it did for the     are dont_touch, so the repairs keep   groups, of each group's mix
      removed by a repair               SRAM ties in run route-5, turns the 7   them. The spare flops and gates are   and of the loads of each tie
                                        ties of a group into 49, about 1,200    not, because the trees and the reset  net, on the final layout
                                        more cells at the top. A pass that      repair reconnect their pins
                                        removes cells whose outputs drive       (specification, section 9.7).
                                        nothing takes the spares out.
C3    A spare flop cannot     high      The scan enable tree fills its nets to  The spare flops' RESET_B and SCE are  the specification's worked
      reach its clock, reset            exactly 8 loads. A spare flop whose     loads of the reset and scan enable    example (section 9.8) and
      or scan enable without            SCE is joined to the tree by a metal    trees, which count them when they     the floorplan check's
      a ninth load                      change is a ninth load, and no buffer   are built, and their clock comes      network figures
                                        can be added without a change of the    through the group's spare gate,
                                        base layers. Clock and reset meet the   whose CLK is a load of the clock
                                        same limit.                             tree. A change moves GATE off
                                                                                spare_gNN_closed and pins off tie
                                                                                nets, and a spare flop on a chain
                                                                                keeps its gate open in shift with no
                                                                                ninth load (specification, section
                                                                                9.8).
C4    Spare flops are         high      A spare gate with GATE tied low leaves  GATE is on the Q of the group's       the flow's constraint check
      unclocked or off the              both flops unclocked, and the timer     flop0, which reset clears, so the     and sign-off's constrained
      chains                            reports their pins as unconstrained.    flops are clocked through a closed    check, and the scan checks'
                                        The spare flops are scan flops on no    gate. The exemption matches the       exemption, with a function
                                        chain, which the floorplan check's      spare pattern and counts exactly the  flop left off a chain seen
                                        chain count and the scan shift          flops of the spare map, and the scan  to fail
                                        simulation reject. An exemption wide    section lists the flops off chains
                                        enough to pass them would also pass a   (specification, sections 8 and 9.7).
                                        function flop left off a chain.
C5    A metal-only change     medium    A new net of about 250 um from a spare  Two antenna diodes in every group. A  the spare diodes, whose
      cannot repair an                  to its load, or a spare joined to a     change runs check_antennas and the    count in every group the
      antenna                           partition output, breaks an antenna     kit's antenna deck and is repaired    floorplan check holds
                                        rule. The flow's antenna repair         only with spare diodes or by a
                                        inserts diode cells, which is a change  change of layer (specification,
                                        of the base layers.                     section 12.3).
C6    Revision bits are       high      ID is a constant that synthesis merges  Each bit of REVISION comes from its   the revision netlist check
      merged into constants             into the pclk-side read logic, so no    own pair of tie cells, one high and   (``make check-revision``) on
      by synthesis                      net exists that a metal change could    one low, in a wrapper kept through    the synthesized and final
                                        move, and the revision cannot change    synthesis and layout (specification,  netlists
                                        without new base layers.                section 12.2).
C7    The spares move         high      The 957 spare and tie cells and the 16  Function cells are counted without    the kept figures of the
      timing, power and                 revision ties take the 35,221 placed    the spares and the revision ties,     sign-off run route-20:
      cells                             cells of Release 1.1 past 36,000. New   with the reason (specification,       setup, hold, power, function
                                        cells can shift the function            section 10.5). The group boxes are    cells and placed cells
                                        placement, whose count moved by up to   reserved at the floorplan, so
                                        2,300 cells between near-identical      placement works around them, and
                                        runs (run route-6). The spare gates     every spare gate is closed after
                                        add clock pins to the trees.            reset.
C8    A revision step fails   medium    Stepping REVISION to 0x02 makes ID      A change carries its RTL, model and   the change's own sign-off
      the locked bench                  read 0x4F524302, while the locked       bench edits as a patch in eco/ that   configuration
                                        bench and its cases expect 0x4F524301.  make applies to a copy, and the       (specification, section
                                                                                released sources and the locked       12.4)
                                                                                bench stay as they are
                                                                                (specification, section 12.5).
C9    A partition start       high      In a simulation from random start       The write-back valid is ANDed with    the power-up proof, which
      value leaks through               states the partition reset              cal_rst_n at the top (specification,  also fails on a flag cleared
      the open clamps                   synchronizer can start low. The         section 7.2). The clear holds the     to 1; 240 RTL runs from
                                        partition's clear then never acts, and  flag at 0 in the hardware, so the     random starts (seeds 1 to
                                        its write-back valid keeps its start    gate changes no value there           24, every bench run); sign-
                                        value until the first partition clock   (``make powerup-proof``).             off's gate-level runs of the
                                        edge, one cycle after the clamps open.                                        release
                                        Run route-19 failed 4 of 20 gate-level
                                        runs so, and the RTL of every release
                                        fails the apb run from random start
                                        seed 6.
====  ======================  ========  ======================================  ====================================  ============================


=============================
5 Metal-only change hazards
=============================

Release 1.3 is the first change made in metal alone on a released base, the Release 1.2 top
(specification, section 12). Its plan was reviewed once before the work, in one pass that hunted
faults where the change meets the base, the router, the bench and the sign-off configuration.
E1 to E5 are the findings of that review, and E6 to E10 the other hazards of the change. All are
listed below with the check or run that covers each.

====  ======================  ========  ======================================  ====================================  ============================
No.   Hazard                  Severity  Failing case                            Fix                                   Covered by
====  ======================  ========  ======================================  ====================================  ============================
E1    The field reports the   high      A failed site completes its write-back  The bit records the compare unit's    ``make fold-proofs``, whose
      wrong stores and the              handshake and stores nothing, so a bit  table write enable, which covers the  properties check the bit
      wrong round                       set on the handshake reads 1 with the   stores of write-backs that did not    against a count of stores
                                        table unchanged. An APB write to        fail and of APB writes, between       and the facts behind rule 1,
                                        THRESHOLDS changes the table and is     takes of status words. The interface  on the copy's RTL in Release
                                        not reported. Rows of frame f + 1 are   specification, section 3.1, gives     1.3 and on the folded RTL
                                        judged while status word f waits at     the move sequencer a rule for the     now,
                                        the head of the queue, so a store       rounds judged with one table,         ``make fold-proofs-cases``,
                                        reported in word f can act on round     derived from the queue's depth and    in which each fails on a bad
                                        f + 1, whose status word then reads 0.  hold.                                 copy, and the bench, which
                                                                                                                      fails on RTL that leaves out
                                                                                                                      APB writes or write-backs
                                                                                                                      and applies rules 2 and 3,
                                                                                                                      which are not proved
E2    The bench cannot carry  high      Seven new runs would make 17 against    The copy's bench adds no run and      sign-off bench, coverage and
      the checks of the                 sign-off's twelve runs and about 40 s.  records the time of every run. Bit    mutants of the change's
      field                             The write-back handshake has no port,   18 is checked where the ports decide  configuration (run
                                        and the model settles a refit between   it and masked where the model cannot  release-1.3), the apb run's
                                        frames, so a store in the cycle of a    give it. The cycle-exact cases and    take sweep, and
                                        take can neither be set up nor          the rule are proved on the changed    ``make fold-proofs``
                                        predicted, and a mutant of it cannot    RTL (specification, section 12.5).
                                        be killed.
E3    A digest of the base    high      The GDS writer stamps the time into     Digests of both levels' final         the base check of Release
      can never match                   every GDS it writes, and no digest of   databases, DEFs and GDS, taken from   1.3 (commit 4de6f56, run
                                        the Release 1.2 layouts was recorded,   a clean-clone build of the Release    release-1.3), and for a
                                        so a check against committed GDS        1.2 commit and committed with the     change on the current base
                                        digests fails on every clean clone.     change. A GDS is compared with its    ``make metal-base-check``
                                                                                header dates set to zero              with
                                                                                (specification, section 12.6).        ``make metal-base-check-cases``,
                                                                                                                      which fails on a cell moved
                                                                                                                      in the top's DEF or GDS, on
                                                                                                                      a missing DEF and on an
                                                                                                                      empty table
E4    An incremental route    high      A global and detailed route on the      The touched nets are routed in a      the wiring comparison of
      moves wires that the              routed database also moves              scratch session in which every other  ``make metal-change``, which
      change never touched              neighbouring nets and the clock         net's wiring is held as special       ``make metal-compare-cases``
                                        trunks, whatever their wire type and    wiring, and their wiring is spliced   shows failing on a moved
                                        even when they are marked fixed. Clock  into the patched DEF. The stage       spare and a shifted clock
                                        arrivals then shift on a top with       lists its touched nets and compares   wire, and sign-off frozen
                                        +0.108 ns of hold margin, and a count   the wiring of every other net, the    with its nets_rerouted goal
                                        of rerouted nets bounds nothing.        clock nets included, with the base.   (run release-1.3)
                                                                                The change's configuration holds
                                                                                nets_rerouted to that count as a
                                                                                goal (specification, section 12.6).
E5    The [frozen] layers     medium    The table's layers are those that must  keep is base_layers, pins and         sign-off frozen of the
      entry inverts its                 stay unchanged, so listing Metal1 to    outline, and layers is TopMetal2 and  change's configuration (run
      meaning and leaves                TopMetal1 there fails every new wire.   TopVia2 (specification, section       release-1.3), and
      TopMetal2 open                    base_layers compares cells and places   12.4, corrected).                     ``make metal-masks``, which
                                        only, so without an entry nothing                                             fails on any layer outside
                                        holds TopMetal2 and TopVia2.                                                  Metal1 to TopMetal1 and Via1
                                                                                                                      to TopVia1 and is seen to
                                                                                                                      fail on a GDS with one cell
                                                                                                                      moved and on one with a
                                                                                                                      TopMetal2 strap
E6    The change does more    high      A pin moved to the wrong net, or an     The changed netlist is proved equal   sign-off equiv and rtl of
      than its two fields               edit of the patch that also alters      to the synthesized patched RTL and    the change's configuration
                                        another bit of a word, changes the      to the patched RTL, and the patched   (run release-1.3), and the
                                        function where no bench run looks, and  RTL is proved equal to Release 1.2's  proof against Release 1.2 of
                                        the layout still matches its own        on every output in every cycle        Release 1.3 (commit
                                        netlist.                                except bit 18 of a status word and    4de6f56), which failed on a
                                                                                REVISION (specification, section      patch that changes bit 19
                                                                                12.5).
E7    The spare flop is       high      With GATE held at 1 and the gate's SCE  GATE is held at 1 by a spare          the scan shift simulation of
      unclocked in shift or             left on its tie, as the                 inverter, and the gate's test enable  the changed netlist with the
      off its chain                     specification's section 9.8 first had   moves to a scan enable leaf with a    change's chain report and
                                        it, the scan shift check fails chain 0  load to spare. The flag stands        spare map, in the checks of
                                        on the spare gate's test enable,        between two flops of chain 0, and     Release 1.3 (commit 4de6f56,
                                        although every flop shifts. A flag      the change's chain report counts 522  run release-1.3)
                                        whose SCD or whose successor's SCD is   flops on that chain (specification,
                                        left on the old net is a flop off its   section 9.8, corrected).
                                        chain, and it no longer stands in the
                                        spare map that exempts it.
E8    A ninth load on a       high      The scan enable tree fills many of its  The flag's clock, reset and scan      the floorplan check's
      clock, reset, scan                nets to exactly 8 loads, and the spare  enable pins are already loads of      network figures on the
      enable or function net            gate's test enable is not among their   their trees. The gate's test enable   change's layout, in the
                                        loads in the base. A new pin on a full  joins a leaf that had 6 loads, and    checks of Release 1.3
                                        net is a ninth load that no base-layer  the long run of the table write       (commit 4de6f56), sign-off
                                        buffer can relieve.                     enable is driven by a spare buf_4     fanout (run release-1.3),
                                                                                (specification, sections 9.8 and      and the load check of
                                                                                12.2). The stage fails on a touched   ``make metal-change``
                                                                                net with more than 8 loads.
E9    An antenna on a new     medium    The threshold table's write enable now  The router cures an antenna by a      check_antennas in the change
      long net                          runs 594 um, 561 um of it on Metal5,    change of layer alone, and a spare    stage, and sign-off antenna
                                        from a spare buffer near the compare    diode of a nearby group is the only   with the kit's deck (run
                                        unit to the spare group beside the      other repair (specification, section  release-1.3)
                                        move output register, and a long run    12.3). Neither check_antennas nor
                                        into a gate input can break the         the kit's deck finds a violation on
                                        antenna ratio. The flow's own repair    the change.
                                        would insert a diode cell, a change of
                                        the base layers.
E10   Hold on the new scan    medium    The predecessor's Q now reaches the     The flag's D path, its clock and      the change stage's timing of
      path                              flag's SCD through wire alone. The      both scan links are timed by the      its new ends, and sign-off
                                        predecessor is clocked behind the       change's sign-off in every mode and   slack of the change's
                                        queue's own clock gate and the flag     corner, and a hold miss is repaired   configuration at the fast
                                        through the spare gate on a later       with spare buffers only. With a       corner (run release-1.3)
                                        leaf, 0.18 ns later at the fast         plain wire the link held +0.066 ns,
                                        corner, so this path has less hold      the top's worst. A spare buf_4 of
                                        margin than the base's worst,           the group in the link gives
                                        +0.108 ns.                              +0.105 ns, and the top's worst hold
                                                                                end is that of the base again
                                                                                (specification, section 9.8).
====  ======================  ========  ======================================  ====================================  ============================



=====================================
6 Release 2.0 first-step hazards
=====================================

Release 2.0 is the next all-layer base of the block. Its first step folds the change of Release 1.3
into the sources with REVISION 0x10 (interface specification, section 4.5), proves the fold equal to
Release 1.3 outside REVISION, signs the fold off at 115 MHz and runs a trial at 125 MHz through the
clock trees and global route, which lists the failing path classes with their causes. The plan of
Release 2.0 and of this step was reviewed once before the work began, in one pass that had the
requirements, the plan, the locked limits, the released design and the sign-off command's notes. F1
to F5 are the findings of that review, and F6 to F10 the other hazards of the step. All are listed
below with the check or run that covers each.

====  ======================  ========  ======================================  ====================================  ============================
No.   Hazard                  Severity  Failing case                            Fix                                   Covered by
====  ======================  ========  ======================================  ====================================  ============================
F1    The fold's comparison   high      The cases carry the expected ID word,   The folded bench is compared with     the fold comparison,
      with Release 1.3                  six times in the apb script, twice in   the bench of Release 1.3 except       ``make fold-compare`` (run
      cannot pass as written            the resets script and once in the       ID_VALUE, the cases with the output   fold-1)
                                        workload script. Cases regenerated      of Release 1.3's own generator
                                        with ID 0x4F524310 differ from those    except the nine ID words, and the
                                        of Release 1.3 in these nine words,     model except its ID and the
                                        and cases forced equal to them fail     self-test's checks of it. Release
                                        three runs. A bench that read its       1.3 is taken from its commit's
                                        cases from a copy's folder would also   sources with its patch applied
                                        differ from the folded bench in three   (``make r13-copy``), so no path line
                                        path lines.                             differs.
F2    The 512-word SRAM read  high      The plan took the Liberty's smallest    The budget is -0.30 ns. A macro       run trial-125-1, and
      budget is about 1.3 ns            access, 6.42 ns, and proposed DOUT      clock leads its capture flops by at   sign-off slack of the
      too generous                      straight into a flop, which the loss    least 0.4 ns where the enables'       release at 125 MHz
                                        log already has. That path reads        setup at slow (A_MEN and A_WEN 0.32
                                        +0.398 ns at 8.695 ns (run route-5),    to 0.85 ns, A_REN up to 0.46 ns) and
                                        so about -0.30 ns at 8.000 ns. At the   the inputs' hold allow it, and the
                                        clock tree's slew and load the access   trial tries this lead. An RTL
                                        is 6.50 ns, 6.82 ns derated.            register stage is added where the
                                                                                lead cannot be had.
F3    The move output budget  medium    Port budgets count from the mean clock  Clock-to-output, wire and port        the port class of run
      counted clock                     arrival at the port registers, so       buffer get 3.84 ns from the mean      trial-125-1, and sign-off
      insertion that                    insertion cancels. The plan's 1.5 ns    clock arrival, the 8.000 ns period    clocks and slack of the
      sign-off already                  after 2.3 ns of insertion invited       less the 3.9 ns budget and 0.26 ns    release at both grades
      credits                           clocking the output registers about 1   of uncertainty. Each output register
                                        ns early, which breaks the clocks       stays within 0.5 ns of the mean.
                                        check's bound of 0.5 ns on port         Insertion figures are those of run
                                        registers, as run route-17 did at       route-20.
                                        0.600 ns. The insertion was also run
                                        route-7's and not route-20's (2.00 to
                                        2.59 ns).
F4    The power bar at 125    medium    One layout draws about 0.92 times its   Both power bars come from one energy  sign-off power and goals of
      MHz breaks the                    125 MHz power at 115 MHz, so 37.0 mW    a frame, at most 33.0 mW at 115 MHz   the release at both grades
      standard grade's                  at 125 MHz would allow 34.0 mW at 115   and 35.9 mW at 125 MHz. The top
                                        MHz, over the 33.0 mW of the            holds at most 37,000 function cells,
                                        specification, section 10.5. The cell   its Release 1.3 count of 35,948 (run
                                        bar of 37,600 was the synthesized       change-1) with room for pipeline
                                        total of both levels, not the top's     registers and repair.
                                        function cells.
F5    The lock cannot stand   high      The sign-off command refuses a pending  The bench and its cases leave the     sign-off lock at every
      open, so a folded                 row on its lock check, and CI checks    lock for the first step, whose lock   landing, and the relock
      bench under the old               the lock at every landing, so a bench   holds the limits alone. They are      before the second step
      lock stops every                  that differs from the locked one fails  locked again from the folded files
      landing                           CI until it is locked again. A clean    after the fold comparison (F1) and
                                        clone outside the working folder reads  before the speed work. The first
                                        the lock as not applicable, so the      step's sign-off expects SIGNOFF
                                        SIGNOFF OPEN that the plan expected     PASS.
                                        could never be seen either.
F6    The fold changes the    high      An edit made while folding the patch    The folded RTL is proved equal to     the fold's equivalence proof
      function beyond                   into the sources, such as a store       the Release 1.3 copy, made from the   against the Release 1.3
      REVISION                          source left out of bit 18 or a second   release commit's own sources and      copy, ``make fold-proofs``,
                                        bit of the status word changed, alters  patch, on every output in every       and ``make equiv-release``
                                        the function where no bench run looks.  cycle except the REVISION field of    for every other changed
                                        The netlist proofs then compare the     an ID read. The check against         module
                                        layout only with the changed RTL.       Release 1.1 is retired. It proved
                                                                                that Release 1.2 changed Release 1.1
                                                                                only in a revision field reading
                                                                                0x01. The folded bridge reads 0x10
                                                                                on purpose, and every other module
                                                                                changed since Release 1.1 is proved
                                                                                against Release 1.0 by
                                                                                ``make equiv-release``.
F7    REVISION 0x10 on the    medium    Bit 4 left on its tie-low or bit 0      ID_VALUE is 0x4F524310. orc_revision  ``make check-revision`` on
      wrong ties                        left on its tie-high, or a bit merged   draws bit 4 to its tie-high and bits  the synthesized and final
                                        into a constant by synthesis, gives an  0 to 3 and 5 to 7 to their tie-lows   netlists, which expects the
                                        ID other than 0x4F524310, and a die of  (interface specification, section     low byte of ID_VALUE, with
                                        this base reads as another release or   4.5).                                 its case of a bit merged
                                        cannot be stepped in metal.                                                   into a constant, and the
                                                                                                                      reset and isolation
                                                                                                                      simulations, whose ID reads
                                                                                                                      must return 0x4F524310
F8    The bench is weakened   high      While the bench and its cases stand     Before the relock the folded bench,   the fold comparison,
      in the fold                       outside the lock (F5), a folded bench   cases and model are compared with     ``make fold-compare`` (run
                                        that drops a check of bit 18, a         those of Release 1.3 as F1 gives,     fold-1)
                                        comparison or a run, or cases made by   and any difference outside the ID
                                        an altered model, still passes, and     lines named there fails.
                                        the relock would then take the weaker
                                        bench as its reference.
F9    Off-grid shapes in the  high      Read flat with the top in the merged    The markers are the corners of one    sign-off drc of the merged
      merged layout                     GDS, the partition gave 4,096           Metal1 pin box of the kit's SRAM      top with the partition read
                                        metal1_pin_Offgrid markers in the       sub-cell RM_IHPSG13_1P_BLDRV, 1 nm    flat, no marker after the
                                        kit's back-end deck (run change-1),     off the grid inside drawn Metal1,     fix (run drc-flat-1), and
                                        while its own sign-off DRC on the same  which the command judges only when    sign-off DRC of both levels
                                        layout found none (run route-20). Why   the partition is read flat. The GDS   in run base-2
                                        the readings differ was not looked      merge shrinks that box onto the
                                        into, and the merged GDS is what the    grid in both levels' GDS, with no
                                        chip receives.                          waiver and no change of a drawn
                                                                                layer.
F10   Path classes that fail  high      At 8.000 ns every path loses 0.695 ns   The trial runs both levels at 8.000   run trial-125-1 for the
      at 125 MHz                        against 115 MHz. From the slack at 115  ns through clock trees and global     classes, and sign-off of the
                                        MHz (runs route-5 and route-20),        route and lists every failing path    release at 125 MHz (limits
                                        pmu_cal_iso through the clamp band      class with its cause. The second      orc_top_125 and orc_cal_125)
                                        into the compare unit comes to about    step fixes each class at its cause,   for each fix
                                        -0.51 ns, the loss-log read to about    with no timing exception without a
                                        -0.30 ns (F2), the partition's worst    proof, and keeps the bench's
                                        path to about -0.08 ns and the          figures.
                                        front-end product to about +0.05 ns.
                                        These are estimates, and other paths
                                        can fail as well.
====  ======================  ========  ======================================  ====================================  ============================



=====================================
7 Release 2.0 second-step hazards
=====================================

The second step of Release 2.0 takes pmu_cal_iso and pmu_cal_rst_n into registers in clk before
they act on the clamps, the partition's clock gate and cal_ready (specification, sections 7.2 and
7.3), makes the bench's reset sweeps span a transfer at any core period, and settles the mutation
survivors, before the bench and its cases are locked again. The order of this step was reviewed
once before the work began, in one pass that had the requirements, the plan, the order, the record
of the 125 MHz trial, the isolation logic, the testbench, the constraints and the sign-off
command's notes. G1 to G5 are the findings of that review, and G6 to G11 the other hazards of the
step. All are listed below with the check or run that covers each.

====  ======================  ========  ======================================  ====================================  ============================
No.   Hazard                  Severity  Failing case                            Fix                                   Covered by
====  ======================  ========  ======================================  ====================================  ============================
G1    The partition reset     high      With pmu_cal_iso registered by the      Only pass takes the new register.     ``make iso-sim``, which
      moves onto the                    pins and the partition-on flag fed      The partition-on flag and the reset   drops VDD_CAL exactly four
      four-cycle rule                   from that copy, the partition reset     request keep sampling the ports, so   cycles after pmu_cal_iso
                                        falls at the fourth edge after          the holds close one cycle after the   rises and requires cal_rst_n
                                        pmu_cal_iso rises, the edge at which    clamps, the partition reset falls     and all 121 holds low first,
                                        the power controller may switch         three cycles after pmu_cal_iso rises  with its case of a partition
                                        VDD_CAL off, so no margin is left.      as in Release 1.3, and every release  reset one cycle later, which
                                        With only two of the three controls     keeps one delay (specification,       must fail; the power run's
                                        registered, a release by pmu_cal_ack    section 7.3).                         releases by each control
                                        comes one cycle before the others, and
                                        the power run's check of equal delays
                                        fails.
G2    The proof that only     high      When pmu_cal_iso rises while a          The proof has three parts. Every      ``make iso-proof`` against
      the response to the               write-back is offered, the RTL of       module other than orc_cal_iso is      303635d, with its case of a
      power controls changed            commit 303635d cuts it in that cycle    equal to its 303635d text.            copy that also moves
      cannot pass as first              and this base takes it one edge later,  orc_cal_iso is proved against its     cal_rst_n or test-mode pass,
      framed                            so the threshold table differs for      303635d text with each output's       which must fail; the power
                                        good and no cycle bound on the outputs  relation stated: function-mode pass   run's isolation sweep and
                                        holds after it.                         is the old expression on the          isolation in mid-refit
                                                                                previous cycle's pmu_cal_iso and
                                                                                pmu_cal_rst_n, the hold enable is
                                                                                pass one cycle late, and cal_rst_n,
                                                                                cal_on and every test-mode output
                                                                                are equal in every cycle. The
                                                                                effects at the ports are stated in
                                                                                the specification, section 7.3.
G3    The clamps open from a  high      After a scan load with pmu_cal_iso      The flop that pass takes,             ``make iso-sim`` and
      scan-loaded state when            high and the clocks stopped, a pattern  u_iso.iso_open, stays off the         ``make iddq-sim``, which
      test_mode falls                   leaves the partition-on flag and the    chains, takes ~pmu_cal_iso at every   take test_mode low after a
                                        reset request at 1 and a registered     clk edge in test mode too and is      scan load with pmu_cal_iso
                                        copy of pmu_cal_iso on a chain at 0.    cleared to isolated by the core       high and the clocks stopped,
                                        When test_mode falls, pass rises from   reset. It is listed with pass_late    each with its case of the
                                        these flops alone, so the 74 clamps     among the flops off the chains        flop on a chain, which must
                                        pass the dead partition's outputs, and  (specification, section 8).           fail; ``make scan-sim``,
                                        the first clk edge clocks the                                                 which fails on either plain
                                        unpowered partition and opens the                                             flop found on a chain
                                        holds.
G4    func_iso would time     medium    func_iso holds pmu_cal_iso at 1 by      func_iso sets the case analysis on    write_sdc in func_iso and
      the clamped paths as              case analysis on the port. Once pass    the output of u_iso.iso_open as       the flow's reports at 8.000
      open                              comes from a register, the constant     well, with its reason beside it, and  ns through global route (run
                                        stops at the register's D pin, so the   the constraints stop with an error    trial-125-2); sign-off
                                        mode with calibration off and clamped   when that flop is not found. The ban  exceptions and slack at both
                                        is timed with the clamps open.          on exceptions for the power-control   grades
                                                                                inputs covers false paths,
                                                                                multicycle paths and max and min
                                                                                delays, not a mode's cases.
G5    The closing condition   medium    The step could close, and name the      Each item's pass condition is stated  the bench at both grades
      left out what the lock            commit whose bench is to be locked,     for the close of the step, and the    with the time of every run
      depends on                        with the bench over its time budget at  commit to lock is named only when     (run sweep-1), and the
                                        8.000 ns, a saturation proof refuted    the bench items hold at both grades.  step's closing note
                                        or the failing copies of the sweeps
                                        never run. The bench would then be
                                        frozen for the third step.
G6    The clamps open where   high      At power-up rst_n is low and clk may    Every register behind pass and the    ``make powerup-proof`` with
      no clock runs                     not run, and after a scan load with     hold enable (on_flag, rst_request,    its assumptions restated for
                                        the clocks stopped no edge moves a      iso_open and pass_late) is cleared    iso_open, and its cases;
                                        register. A clamp or hold enable that   by the core reset, which asserts      ``make check-clamps`` and
                                        needs a clock edge to close would pass  without a clock, so the hold enable   its case; ``make iso-sim``
                                        the unpowered partition's unknown       and function-mode pass are low from   and ``make iddq-sim`` with
                                        outputs into the always-on domain and   the start of a power-up with rst_n    the cases of G3
                                        drive its inputs.                       low. After a scan load iso_open and
                                                                                pass_late keep the values of the
                                                                                last clock cycle with pmu_cal_iso
                                                                                high (G3). The write-back valid is
                                                                                also gated with the partition reset
                                                                                (specification, section 7.2).
G7    The four-cycle rule     high      A change that moves the partition       The partition reset keeps its         ``make iso-proof``, which
      broken                            reset or the holds one cycle later,     Release 1.3 timing, low after the     proves cal_rst_n equal to
                                        such as a register in front of the      third edge, and the holds close       303635d's in every function
                                                                                                                      cycle but the two after test
                                                                                                                      mode, where it is low, and
                                        partition-on flag (G1) or one more      after the second (specification,      the hold enable equal to
                                        synchronizer stage, leaves the reset    section 7.3). The rule stays at four  pass one cycle late;
                                        or a hold high when the power           cycles, with one cycle of margin on   ``make iso-sim`` with
                                        controller switches VDD_CAL off at the  the reset.                            VDD_CAL dropped exactly four
                                        fourth edge after pmu_cal_iso rises,                                          cycles after pmu_cal_iso and
                                        so an always-on driver feeds the                                              its case of a reset one
                                        falling rail.                                                                 cycle later
G8    A glitch on the         high      In Release 1.3 pmu_cal_iso and          In function mode the enable is pass,  ``make iso-proof``, which
      partition clock gate's            pmu_cal_rst_n reached the gate's        an AND of three flops in clk, so it   proves function-mode pass a
      enable                            enable within the cycle, against a      changes only after a rising edge,     function of the previous
                                        clock that arrives 1.85 ns before the   while the latch is closed, and no     cycle's ports; the setup and
                                        mean (-0.428 ns at 8.000 ns in run      power-control port reaches it within  hold of the gate's enable in
                                        trial-125-1). An enable that misses     a cycle (specification, section       sign-off slack at both
                                        the gate's latch can cut a partition    7.2).                                 grades; the worst path from
                                        clock pulse short or pass a runt pulse                                        each power-control port,
                                        while the clamps close.                                                       ending at its register, in
                                                                                                                      run trial-125-2
G9    A bench sweep that      high      The resets run's presetn sweep spans a  Each such sweep runs offsets until    the bench at core periods of
      spans less than a                 fixed ten pclk edges. At 8.000 ns the   both outcomes (a transfer completed   7.5, 8.0, 8.3, 8.695 and 9.0
      transfer                          clocks keep a ratio of 5:2, every       and one refused or cut) have been     ns with the time of each run
                                        transfer completes at the tenth edge,   seen and every cycle of a transfer    (run sweep-1);
                                        and all 20 points meet a transfer in    has been swept, at most 48 offsets    ``make sweep-cases``, whose
                                        flight, so the run fails a correct      with a failure past them. The APB     fixed-span and first-outcome
                                        design (run trial-125-1). The core      clock's phase steps between sweep     copies must fail at 8.000 ns
                                        reset sweep stops two core edges short  points, so a core period in a ratio
                                        of the transfer's end, so it leaves     of small whole numbers with 20 ns
                                        cycles untested and passes.             sweeps every phase. Every other
                                                                                sweep over a fixed number of edges
                                                                                is checked against the same failure.
G10   A mutation survivor     medium    Survivors 9, 20 and 92 of the top's     Each survivor, and any that this      ``make survivor-proofs``
      left to reasoning                 draw and 107 of the partition's stood   step's RTL or bench changes make, is  (survivors 9, 20, 92 and
                                        as unobservable on an argument that no  killed by a bench run or proved       107) with its cases;
                                        run or proof checks, so a blind spot    unobservable by a proof run by make   sign-off mutants of both
                                        of the bench could hide among them,     and seen to fail once, as mutant 14   levels; the resets run's
                                        and a later change could make one       is by ``make mutant-13-proof``. A     test-mode step for mutant
                                        observable unseen.                      bench change for a survivor is        30 (run proofs-2)
                                                                                listed with its mutant.
G11   The partition reset     medium    After a scan load with pmu_cal_iso      The reset synchronizer is kept off    ``make iso-sim`` and
      follows scan-loaded               high and the clocks stopped, the two    the chains and fed                    ``make iddq-sim``, which
      flops when test_mode              flops of the partition reset            rst_request & on_flag & iso_open &    check cal_rst_n low after
      falls                             synchronizer, on the clk chains in      ~test_mode. It holds 0 after two      the fall of test_mode;
                                        Release 1.3, may hold 1. When           clk edges of any scan load, and       ``make iso-proof`` (the
                                        test_mode falls, the partition reset    iso_open keeps it fed 0 while         reset equal to 303635d's in
                                        switches from its test-mode hold to     pmu_cal_iso is high. In function      every function cycle but the
                                        the synchronizer's output, so           mode on_flag implies iso_open, so     two after test mode); the scan
                                        cal_rst_n drives 1 into the             the reset keeps its timing.           check's plain flops
                                        partition's reset pins with VDD_CAL
                                        down.
====  ======================  ========  ======================================  ====================================  ============================

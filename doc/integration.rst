##################################
Millinery-ORC Integration Notes
##################################

Millinery-ORC is delivered as one hard block, orc_top, which contains the calibration partition
orc_cal on the switched supply VDD_CAL. It sits between the acquisition block, which streams the
images of the tweezer array into it, and the move sequencer, which takes its repair moves. The chip
supplies two clocks, two resets, three supply nets, the handshake of its power controller and the
scan ports. The ports, registers and formats are given in the interface specification and the
design in the specification.


=========================
1 Supplies and taps
=========================

The block has the three supply nets below, all at 1.2 V nominal.

========  ========================================================  ==============================
Net       Use                                                       Taps
========  ========================================================  ==============================
VDD       always-on logic, eight SRAMs, clamps and input holds      5, on the block's centre line
VDD_CAL   calibration partition and its four SRAMs, switched off    4, on the partition's centre
          by the board regulator outside calibration                line
VSS       ground of both domains, joined in metal                   5, on the block's centre line
========  ========================================================  ==============================

The chip's TopMetal2 straps drop to the block at these 14 taps, whose positions are given in the
specification, section 9.5. The block draws nothing on TopMetal2, and its top layer is TopMetal1,
which carries a strap of the tap's net through each tap. Where chip straps on TopMetal2 are wider
than 5 um and run side by side for more than 50 um, they must keep 5 um apart (the PDK's rule
TM2.bR).

The block's static IR drop, counted from its taps, is held to 1.6% at the power of its peak
workload, which is 2% at 1.25 times that power (specification, section 10.1). The drop of the
chip's grid up to the taps is not included.

Over the sustained frames of the bench's workload, with histogramming and a refit running, the
block draws 32.4 mW at the typical corner, 12.2 mW of it in the partition, and 19.9 mW with the
partition off (run route-7). These figures rest on the typical corner, the bench's activity and
the SRAMs' Liberty power, and are estimates.


=============================
2 Power controller
=============================

Software requests VDD_CAL by setting CONTROL.CAL_REQ, which drives pmu_cal_req. The power
controller then steps through the power-up sequence below, and after pmu_cal_req falls through the
power-down sequence.

====  ====================================  ======================================================
Step  Power controller                      Block
====  ====================================  ======================================================
Up 1  switches VDD_CAL on                   partition clamped, inputs and clock held low
Up 2  raises pmu_cal_ack once VDD_CAL is    no change while pmu_cal_iso is high
      within its range
Up 3  raises pmu_cal_rst_n                  no change while pmu_cal_iso is high
Up 4  lowers pmu_cal_iso once VDD_CAL is    partition-on flag set one cycle later, clamps open and
      stable and pmu_cal_ack is high        partition clock runs, input holds open one cycle after
                                            the clamps, partition reset released and STATUS.CAL_ON
                                            high two cycles after the flag, then a histogram clear
                                            of 512 cycles
Dn 1  raises pmu_cal_iso                    clamps close and partition clock stops at the next
                                            clk edge, input holds one cycle later, partition reset
                                            three cycles after pmu_cal_iso rises, refit aborted,
                                            partition requests refused
Dn 2  lowers pmu_cal_rst_n                  no further change
Dn 3  lowers pmu_cal_ack                    no further change
Dn 4  switches VDD_CAL off, four or more    no further change
      clk cycles after Dn 1
====  ====================================  ======================================================

The sequence has two timing rules. VDD_CAL may be switched off only four or more clk cycles after
pmu_cal_iso rises, because the input holds close two cycles after it and the partition's reset
input falls three cycles after it. pmu_cal_iso may fall only after VDD_CAL is stable and
pmu_cal_ack is high. In addition, pmu_cal_ack must be high only while VDD_CAL is up. With these
rules the block stays correct for any order of the three inputs and for isolation in the middle of
a fit or an access (specification, section 7.4). The three inputs are timed synchronous inputs of
clk with the budget of section 8, so they must come from flops of the controller clocked by clk,
or be synchronized to clk before the block. pmu_cal_iso and pmu_cal_ack may change at any clk edge
and have no minimum pulse width.

The block takes each of the three inputs into a register in clk, and in function mode no other
logic reads them. The clamps, the partition clock and the partition's readiness therefore change at
the clk edge that samples an input. When pmu_cal_iso rises after clk edge 0, the clamps close and
the partition clock stops at edge 1, the input holds close at edge 2 and the partition reset falls
at edge 3 (specification, section 7.3). VDD_CAL may be switched off from edge 4, when the partition
reset has been low for one cycle, the holds have been closed for two cycles and the clamps for
three. After any close the clamps stay closed until the partition reset has been low for a cycle,
so a pulse of one or two cycles on a power control resets the partition as a longer close does,
and STATUS.CAL_ON rises again after edge 6.

Against Release 1.3 the clamps close one edge later, at edge 1 instead of within the cycle in which
pmu_cal_iso rises, and the holds close one edge later too. The partition therefore takes one more
clock edge with its outputs passed, so a threshold write-back or an answer to a partition access
that is offered in the cycle after pmu_cal_iso rises completes at edge 1 where Release 1.3 cut it. A
write-back is cut at a clock edge in either case, so a threshold is written whole or not at all. The
partition reset falls at the same edge as in Release 1.3, so the four-cycle rule keeps its margin of
one cycle, and the rules above are those of Release 1.3. A release by pmu_cal_rst_n opens the clamps
one edge later than in Release 1.3, and a release by any of the three inputs still releases the
partition reset three cycles after the input changes. The power controller needs no change.

A core reset clears CAL_REQ, so pmu_cal_req falls and the controller powers the partition down.
Software sets CAL_REQ again after the reset. A refit should be started only after the clear that
follows power-up has ended and frames have been sampled, because a refit on cleared histograms
fails all sites.


=============================
3 Clamps and IDDQ
=============================

All outputs of the partition pass AND-gate clamps in the always-on domain, which close at the first
clk edge after isolation starts. The partition's clock stops at the same edge, its data and control
inputs are held low from the edge after, and its reset falls at the edge after that, three cycles
after pmu_cal_iso rises (specification, sections 7.2 and 7.3). That leaves one cycle before the
earliest switch-off of VDD_CAL that section 2 allows. At the block's ports VDD_CAL down is seen only
in the registers: STATUS.CAL_ON, HIST_FRAMES, STATUS.HIST_FULL and STATUS.HIST_CLEARING read 0,
partition requests end with PSLVERR, and scan_out[15:12] read 0. The streams are not affected.

Production test measures IDDQ on each rail after a scan load with the clocks stopped, once with
VDD_CAL up and once with it down. The tester holds test_mode high for the whole test, so each
synchronized reset follows its port and pmu_cal_iso alone controls the clamps. The input holds
follow pmu_cal_iso through a flop kept off the chains, so no scan load can open the clamps or the
holds while pmu_cal_iso is high. The clock must run for at least one cycle with pmu_cal_iso high
before the clocks are stopped. That cycle also clears the isolation flop that the clamps take
outside test mode, which is kept off the chains as well. If test_mode falls after the scan load
with pmu_cal_iso high and the clocks stopped, the clamps, the holds and the partition clock
therefore stay closed. The partition reset synchronizer is kept off the chains and fed 0 in test
mode, so the partition reset stays low too, and stays low when the clocks start again while
pmu_cal_iso is high (specification, section 8). The two measurements take the steps below. Inputs that are not named
hold the pattern's values and do not change from step 5 on.

====  ===========================================  ===========================================
Step  VDD_CAL up                                   VDD_CAL down
====  ===========================================  ===========================================
1     VDD and VDD_CAL on. test_mode 1, scan_en 0,  VDD on and VDD_CAL off. test_mode 1,
      pmu_cal_iso 1, pmu_cal_ack 0,                scan_en 0, pmu_cal_iso 1, pmu_cal_ack 0,
      pmu_cal_rst_n 0, rst_n 0 and presetn 0.      pmu_cal_rst_n 0, rst_n 0 and presetn 0.
                                                   The power controls keep these values for
                                                   the whole test, as after step Dn 3 of
                                                   section 2.
2     clk and pclk run at 40 ns, rising together,  The same.
      for at least four cycles.
3     pmu_cal_ack rises, then pmu_cal_rst_n rises  No change.
      and pmu_cal_iso falls, one clk cycle apart.
4     rst_n and presetn rise, then four cycles.    The same.
5     scan_en 1. Chains 0 to 15 are loaded         scan_en 1. Chains 0 to 11 are loaded
      through scan_in[15:0] with as many shifts    through scan_in[11:0] with as many shifts
      as the longest chain has flops.              as the longest chain has flops, and
                                                   scan_in[15:12] is held low.
6     clk and pclk stop low after the last shift.  The same.
7     scan_en 0, with no capture clock.            The same.
8     IDDQ is measured on VDD and on VDD_CAL       IDDQ is measured on VDD. scan_out[15:12]
      once the supply transient has settled.       read 0.
9     scan_en 1 and the clocks restart to unload   The same, with chains 0 to 11.
      the chains.
====  ===========================================  ===========================================

VSS is shared by both domains, so its current is the sum of both rails and is not measured on its
own. Both states are simulated on the final netlists by ``make iddq-sim``, which shows that after
step 7 no net of the always-on domain is unknown, the partition's outputs included while VDD_CAL is
up, that no input pin of the top level is left open, and that with VDD_CAL down every input of the
partition is low. The chain lengths are given in the scan chain table of the hand-off folder.


=============================
4 Clocks and resets
=============================

The block takes the clocks below. Setup uncertainty of 0.26 ns and hold uncertainty of 50 ps are
assumed at the clock pins.

======  ========================  =================  ===================================
Clock   Functional                Scan shift         Relation
======  ========================  =================  ===================================
clk     8.695 ns (115 MHz)        40 ns (25 MHz)     core clock
pclk    20 ns (50 MHz)            40 ns (25 MHz)     asynchronous to clk
======  ========================  =================  ===================================

rst_n and presetn assert asynchronously, may be released at any time and must each stay low for at
least 80 ns. pmu_cal_rst_n is a synchronous input with the same minimum. Each is synchronized inside
the block. A reset of one domain alone is legal at any time, and its effect is given in the
specification, section 4.2. In test mode the synchronizers are bypassed and the tester drives the
reset pins directly.


==================
5 Pins
==================

The pixel and move streams are on the long west edge of the block within its always-on region. Each
group has its control signals first from the north and its data bits in ascending order, with the
pixel group in the north part and the move group in the south part of the edge. The order, pitch
and offsets are given in the specification, section 9.4, and the acquisition block and the move
sequencer place their pins in the same order. The APB, the clocks and resets, the power controls and
the test ports are on the north edge. Each port of the block has a buffer inside it.


==========================================
6 Streams and the move sequencer
==========================================

The acquisition block sends frames of 2,048 beats with s_pix_tuser on the first beat and
s_pix_tlast on the last beat of each pixel row. Frames may follow each other with no idle cycle. The
block takes one beat per cycle and lowers s_pix_tready only when its move queue fills (interface
specification, section 2.2).

The move sequencer must keep these rules:

* It acts on a round only after the round's status word, because moves leave row by row before the
  frame is complete.
* It discards a round whose status word has FRAMING_ERROR set, and the loss-log entries of that
  frame are ignored. Such entries carry the frame number of the status word.
* It discards the moves received since the last status word when rst_n is asserted, because a core
  reset ends a round without its status word.
* A status word with NO_REFERENCE set reports no losses, because the block had no reference image.

From Release 1.3 on, bit 18 of the status word, THRESHOLDS_CHANGED, reads 1 when the threshold table
was written after the previous status word was taken, up to the take of this one (interface
specification, section 3.1). A refit writes the table back while frames keep arriving, so the
rounds during a refit are judged with a mix of old and new thresholds. The bit tells the
sequencer when the table has settled again. It does not mark the rounds that a write acted on,
because rows of later frames are judged while earlier status words still wait in the block's move
queue. A round counts as judged with one table by the rule below, in which status words are
counted in the order received since the last core reset, broken frames included.

1. Round f was judged with one table if THRESHOLDS_CHANGED is 0 in status word f and in the 13
   status words before it, or in every status word since the core reset where there are fewer.
2. If the last status word before f with FRAMING_ERROR 0 is word f - k, with k at most 13, it is
   enough that the bit is 0 in words f - k to f. In a stream of good frames the bit must be 0 in
   words f - 1 and f.
3. After a refit ends or is aborted, and with no APB write to THRESHOLDS while it ran or since,
   round f was judged wholly with the refit's last table if status word f was received after
   STATUS.REFIT_DONE or STATUS.REFIT_ABORTED was read set, and the bit is 0 in the words that rule
   1 or 2 names and in word f + 1.

Rule 1 rests on properties of the block proved on its RTL, and rules 2 and 3 are derived from them
(interface specification, section 3.1). A write of the table over APB is reported in the same way
as a refit's write-back, so software that writes thresholds itself settles the table by the same
rule. Release 1.2 reads 0 in bit 18, and
there the rule would take every round as settled. Software therefore applies it only where
REVISION reads 0x02 or later (section 10).

A round has at most 16 moves per site row. With m_move_tready held high the block applies no
back-pressure to the acquisition block unless a frame breaks so early that its frame end follows
the previous one within the bound of the specification, section 5.1. The
first move of the last site row leaves within the latency that the interface specification, section
3.3, gives.


==================
7 Scan
==================

The block has 16 mux-D scan chains on scan_in[n] and scan_out[n]. Chains 0 to 10 are clocked by clk,
chain 11 by pclk, and chains 12 to 15 hold the partition's flops on the gated clk. test_mode is
static and high for the whole test, and scan_en is high during shift. Shift runs at 25 MHz on both
clocks. Capture is timed at the functional periods, so at-speed patterns can be applied. In test
mode rst_n and presetn drive the reset pins directly, timed to one core period in capture and to the
shift period in shift (section 8). The SRAMs are black boxes for scan, and their read registers are
scan flops. With VDD_CAL down only chains 0 to 11 are used, and scan_out[15:12] read 0.


=============================
8 Boundary timing
=============================

The budgets below are the delays that the chip may spend outside the block. An input budget runs
from the clock edge to the block's input pin, and an output budget from the output pin to the
capturing edge of the next cycle. Both are counted from the mean clock arrival at the block's port
registers, whose latency is in the block's Liberty view. Inputs are taken as driven by
sg13g2_buf_4, and outputs drive a load of 20 fF.

==========  ==============================================  ======  =======  =======  ======================
Interface   Ports                                           Clock   Input    Output   Modes
==========  ==============================================  ======  =======  =======  ======================
Pixel       s_pix_tdata, s_pix_tvalid, s_pix_tuser,         clk     3.5 ns   3.5 ns   func_cal, func_iso,
            s_pix_tlast, s_pix_tready                                                 capture
Move        m_move_tdata, m_move_tvalid, m_move_tlast,      clk     3.9 ns   3.9 ns   func_cal, func_iso,
            m_move_tready                                                             capture
APB         paddr, psel, penable, pwrite, pwdata, prdata,   pclk    10 ns    10 ns    func_cal, func_iso,
            pready, pslverr                                                           capture
Power       pmu_cal_iso, pmu_cal_rst_n, pmu_cal_ack,        clk     4.4 ns   4.4 ns   func_cal, func_iso,
            pmu_cal_req                                                               capture
Test        test_mode, scan_en, scan_in, scan_out           both    10 ns    10 ns    all
All         every port                                      both    10 ns    10 ns    shift
==========  ==============================================  ======  =======  =======  ======================

Paths from rst_n and presetn are bounded by one core period (8.695 ns at the standard grade) in
function and capture modes, and by the shift period in shift, where the core clock runs at the
shift period. Paths between clk and pclk are bounded by one core period in every mode. Neither is
checked for hold.

The chip's timing of the block's Liberty view must keep four points in mind.

* The view's clock-to-output delays are nominal, while its setup and hold figures include the
  block's on-chip variation. The chip applies the same derates, 0.95 early and 1.05 late, to the
  view's arcs, as it does to its own cells.
* The view gives rst_n and presetn recovery and removal arcs against clk and pclk, taken with the
  clock latency inside the block. A chip constraint that bounds these ports with set_max_delay
  -ignore_clock_latency leaves out that latency (about 1.7 ns for rst_n and 0.2 ns for presetn at
  the slow corner) and must add it.
* The block's sign-off carries the worst slew of a gate's output into every path through it,
  which the view does not. On the paths from pmu_cal_iso and pmu_cal_rst_n and to scan_out[15:12]
  the view reads up to 41 ps less delay at the slow corner than the block's sign-off, so these
  ports keep that much margin at the chip.
* The view takes the setup arcs of each input with the late slew of every other input at its
  limit, the view's max_transition (about 2.5 ns), because a Liberty arc cannot carry the slews
  of other pins that meet it in one gate. Where the chip drives those inputs faster, the view asks
  more setup than the block needs, by up to 11.2 ps on paddr[10] to paddr[15] at pclk at the slow
  and typical corners. This errs on the safe side and needs no correction.


=============================
9 Hand-off views
=============================

``make handoff`` builds the folder ``build/handoff`` from the final databases of both levels, after
the ECOs, and ``make signoff`` builds it last. The top's abstract and timing models are written in
func_cal, where pmu_cal_iso is free, so the arcs through the clamp enable and through the open
clamps are both in them. They are written one corner a session, without the port drivers of the
block's own constraints. The constraints in the folder are those that the timer read in each mode
and corner, with the port budgets resolved against that corner's mean clock arrival. MANIFEST.tsv
lists every file with its size, SHA-256, the commit it was built from (marked dirty if the work
tree had changes) and the make target that made it.

The folder holds the files below.

=========================  ================================================  =====================
Path                       Contents                                          Covers
=========================  ================================================  =====================
gds/orc_top.gds            orc_top with orc_cal and all macros merged,       both levels
                           Metal1 to TopMetal1
gds/orc_cal.gds            the partition alone                               orc_cal
lef/orc_top.lef            abstract with pins, obstructions and supply pins  orc_top
lib/                       timing model at the ports, func_cal               slow, typical, fast
netlist/                   final netlists of both levels, scan stitched,     both levels
                           and orc_top_flat.v with both modules in one file
spef/                      parasitics as sign-off extracts them, slow at     slow, typical, fast
                           maximum RC (capacitance x1.12), fast at minimum
                           (x0.88)
sdc/                       constraints as the timer read them, one file a    every mode, slow and
                           mode and corner, and the block's own SDC files    fast
                           in sdc/source
upf/                       supplies, power domains and power states          both levels
timing/LEVEL/MODE/CORNER   summary, worst endpoint of each path group,       every mode, slow and
                           violators, worst setup and hold paths,            fast
                           electrical checks, annotation
timing/flat/               flat timing of both levels, with the clock        every top mode
                           trees of both
ir/on/, ir/off/            static IR drop at 1.25 times the sustained        partition on and off
                           workload's power
iso/                       isolation simulation log and probe list           final netlist
scan/                      chain table (chain, clock, length, first and      16 chains
                           last flop, scan ports) and the layout's reports
spares/                    spare map of each level: every spare and tie      both levels
                           cell with its group, place, tie nets and network
                           nets (specification, section 9.7)
summary.txt                timing table, verdicts, checks, step times        both levels
=========================  ================================================  =====================

The folder of Release 1.3 is built in the same way from the changed top and the released
partition by ``make release`` on a clean clone of its commit, 4de6f56. It holds the files above
and, in masks/, the mask list of the change (section 10).

func_cal is the partition-on state and func_iso the partition-off state of the timing reports. The
source constraints take the port budgets from the mean clock arrival with a helper of the block's
sign-off tools; the constraints as read carry the resolved reference pins, so the chip needs only
those. ``make readback`` places the LEF alone in an empty die and times each corner's Liberty in a
wrapper against the routed top's own port timing.

Each SRAM of the kit draws one Metal1 pin box in its sub-cell RM_IHPSG13_1P_BLDRV 1 nm off the
5 nm grid, inside drawn Metal1, and the kit's deck marks its corners (metal1_pin_Offgrid) wherever
the SRAM is read flat. The GDS merge shrinks that box onto the grid in both levels' GDS, so the
pin layer changes by under 5 nm and no drawn layer changes. A chip that merges its own copy of the
kit's SRAM cells over the block's will see the markers again.

The GDS holds filler cells but no metal or active fill, and its density was not checked. Fill and
the density rules are left to chip integration, where the density windows span the neighbouring
blocks. The chip must also keep its TopMetal2 straps over the block to the PDK's rule TM2.bR
(section 1).


=============================
10 Revisions
=============================

ID[7:0] is the field REVISION, which identifies the layout of the block (interface
specification, section 4.5). Its high nibble counts the all-layer bases and its low nibble the
metal revisions on a base. The releases up to 1.3 count as base 0, and the base of Release 2.0 is
base 1. A metal-only change on a base steps the low nibble by one, and a new base steps the high
nibble and starts again at metal revision 0. From Release 1.2 on, each bit of REVISION is drawn to
one tie cell of a pair in the base layers, so a metal-only change can step it. In the earlier
releases the whole ID was a constant of the read logic, and no revision could be set in metal. The
revision of each release is given below.

=======  ==========================  ========  ==========  =========================================
Release  Commit                      REVISION  ID          Revision set by
=======  ==========================  ========  ==========  =========================================
1.0      8521123                     0x01      0x4F524301  a constant of the read logic, fixed in
                                                           the base layers
1.1      eb051f0                     0x01      0x4F524301  a constant of the read logic, fixed in
                                                           the base layers
1.2      f6ff92b                     0x01      0x4F524301  tie cell pairs, alterable in metal
1.3      4de6f56                     0x02      0x4F524302  bits 0 and 1 moved to the other cell of
                                                           their tie pairs, in metal on the base
                                                           layers of Release 1.2
2.0      none yet                    0x10      0x4F524310  Release 2.0 base, in work; not released.
                                                           Bit 4 on its tie-high and the other bits
                                                           on their tie-lows, in new base layers
=======  ==========================  ========  ==========  =========================================

BLOCK_ID is the same in every release, and software tells the releases apart by REVISION:

* 0x01 marks Release 1.2 or an earlier release. Their status words read 0 in bit 18, and Releases
  1.0 to 1.2 cannot be told apart by ID.
* 0x02 marks Release 1.3, a change of metal alone on the base layers of Release 1.2. It differs
  from Release 1.2 at the ports in two fields only: THRESHOLDS_CHANGED in bit 18 of the status word
  (section 6) and REVISION.
* 0x10 marks the base of Release 2.0, which carries the function of Release 1.3 on base layers of
  its own. It differs from Release 1.3 at the ports in REVISION alone.

A die of Release 1.3 needs new masks only for the layers in which its layout differs from Release
1.2. The mask list compares the top's merged GDS of both releases, the partition included, layer
by layer (specification, section 12.7). Only Metal1 to TopMetal1 and Via1 to TopVia1 may differ,
and the base layers, TopMetal2 and TopVia2 are those of Release 1.2. The layers that differ are
listed below with the count of differing shapes on each, from the mask list of run change-1, as
merged polygons of the difference of the two flattened layouts.

=============  ===========  ==============  =====================
Layer          GDS layer    XOR polygons    XOR area (um2)
=============  ===========  ==============  =====================
Metal2         10/0         89              51.355
Via1           19/0         43              1.174
Via2           29/0         95              3.272
Metal3         30/0         56              158.177
Via3           49/0         29              0.944
Metal4         50/0         23              70.563
Via4           66/0         18              0.650
Metal5         67/0         9               189.764
=============  ===========  ==============  =====================

The masks of Metal1, TopMetal1, TopVia1, TopMetal2, TopVia2 and every base layer are those of
Release 1.2.

Every later base and every metal-only change on a base gets its own row here, with the revision
that it reads.

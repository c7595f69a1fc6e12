###########################
Millinery-ORC Specification
###########################

Millinery-ORC is the occupancy re-image and repair controller of the neutral-atom array control
chip. It serves the chip's single array of 32 x 32 tweezer sites. After each move round the
acquisition block streams a 128 x 128 pixel image of the array into the controller, which reduces
each 4 x 4 pixel box to a weighted site count, decides occupancy against a threshold held for each
site, compares the result with the selected target pattern and with the previous image, logs lost
atoms and plans the repair moves of each site row as soon as that row is complete. The moves go to
the chip's move sequencer. A calibration engine on the switched supply VDD_CAL collects a histogram
of the counts of each site, fits two Gaussians to it and writes the site's equal-error threshold
back.

The block is built in IHP SG13G2 and closes timing at 115 MHz at the slow corner (1.08 V, 125 C).
Ports, registers, stream formats and the outcome of requests that meet on one resource are given
in the interface specification. The chip-level view is given in the integration notes.

This specification describes the base of Release 2.0. Its sources carry the function of Release
1.3, with THRESHOLDS_CHANGED in the status word, and read REVISION 0x10 (interface specification,
section 4.5). Release 1.3 made that change in metal alone on the Release 1.2 top (section 12.8).


==========
1 Design
==========

1.1 Levels
----------

The design has two levels. The calibration engine is hardened as a partition of its own, so that
its supply, power grid, scan chains and isolation boundary are those of one block.

=========  =======  ========  ============  ===================================================
Level      Module   Instance  Supply        Contents
=========  =======  ========  ============  ===================================================
Top        orc_top  (top)     VDD, VSS      front end, compare, planner, move and loss-log
                                            writer, APB register file, partition boundary,
                                            8 SRAMs
Partition  orc_cal  u_cal     VDD_CAL, VSS  histogram update, fit lanes, threshold write-back,
                                            4 SRAMs
=========  =======  ========  ============  ===================================================

1.2 Units
---------

The units are listed below with the planned size of each. The first estimates sized the plan
before any RTL existed. After the first synthesis the plan was corrected to the synthesized counts
at FIT_LANES = 1, with the hold repair allowance of section 10.2 added, and section 11.3 gives
each unit's difference from its first estimate and its cause.

========================  ============  ========  =============  ==================================  ========  =======
Unit                      Module        Instance  Domain         Memories                            First     Planned
========================  ============  ========  =============  ==================================  ========  =======
Pixel front end           orc_frontend  u_fe      clk, VDD       weight map                          10,000    11,436
Threshold compare         orc_compare   u_cmp     clk, VDD       threshold table, target masks,      3,000     3,999
                                                                 occupancy images
Repair planner            orc_planner   u_plan    clk, VDD       none                                5,000     6,934
Move and loss-log writer  orc_movelog   u_mlw     clk, VDD       loss log                            2,000     3,694
APB register file         orc_apb       u_apb     pclk and clk,  none                                2,000     1,449
                                                  VDD
Partition boundary and    orc_cal_iso   u_iso     clk, VDD       none (clamps, input holds, clock    about     353
top glue                                                         gate, partition reset)              200
Calibration engine        orc_cal       u_cal     clk, VDD_CAL   site histograms                     8,000     9,730
Total                                                                                                30,000    37,595
========================  ============  ========  =============  ==================================  ========  =======

The boundary estimate follows from the partition's 197 boundary signals, which are 74 clamped
outputs, 121 held inputs, the partition reset and the partition clock (section 7.2). Kit cells and
macros are instantiated only inside the wrappers orc_sram_512x64, orc_sram_256x64, orc_sram_256x32,
orc_sram_512x32, orc_clock_gate, orc_sync, orc_reset_sync, orc_clamp, orc_test_mux and orc_revision.

FIT_LANES is a parameter of orc_cal (1 to 4) whose value is set in orc_pkg and is not overridden at
the instance. It is chosen after the first synthesis to bring the total of both levels nearest to
30,000 cells, which gives one lane (section 11.3), and it can be read back in the CAPABILITY
register.


============
2 Function
============

2.1 Site counts
---------------

A beat carries eight 16-bit pixels of one pixel row, pixel k in s_pix_tdata[16k+15:16k]. Pixel row
y (0 to 127) takes 16 beats, and beat b holds pixels x = 8b to 8b+7. Pixel (x, y) belongs to site
column x/4 and site row y/4 (integer division), so in beat b pixels 0 to 3 belong to column 2b and
pixels 4 to 7 to column 2b+1. A site row is four pixel rows (64 beats) and a frame is 2,048 beats.
Site s is 32 x row + column, with row 0 first in the stream.

Each pixel is multiplied by its unsigned 8-bit weight from the weight map. The four products of
each column are added, and the two sums of a beat are added into the site row's 32 accumulators
in the same cycle. The count of a site is its sum over the 16 products of its box, scaled and
saturated::

    count = min(sum >> COUNT_SHIFT, 65535)

The largest sum is 16 x 65,535 x 255 = 267,382,800, which fits the 28-bit accumulators.

2.2 Occupancy, holes and spares
-------------------------------

A site is occupied when its count is at least its threshold, both taken as unsigned 16-bit values.
The RES_COLS outermost columns at each end of a row (0 to 4) are reservoir columns. They are not
targets, and their atoms are not counted as spares. For one site row, with occ the occupancy and
tgt the row of the target mask (bit c is column c)::

    res    = columns c with c < RES_COLS or c > 31 - RES_COLS
    target = tgt  and not res
    holes  = target and not occ
    spares = occ  and not target and not res

2.3 Repair planning
-------------------

The planner takes one site row per cycle and pairs holes with spares of the same row in distance
rounds. All holes of a round decide at once from the state at the start of the round, so no
decision waits for another along the row::

    open = holes
    free = spares
    for d = 1 to 31
        for each hole h in open, all at once
            if h - d >= 0 and free[h - d]                               take spare h - d
            else if h + d <= 31 and free[h + d]
                    and not (h + 2d <= 31 and open[h + 2d])             take spare h + d
        remove the holes filled from open and the spares taken from free

A hole with free spares at the same distance on both sides takes the west one. A spare wanted by
two holes goes to the hole east of it, for which it is the west spare. Each hole thus receives the
nearest spare still free. For example, with RES_COLS = 2, spares at columns 4, 8, 12 and 20 and
holes at 7 and 13, the moves are 8 to 7 and 12 to 13.

Holes still open then take reservoir atoms, innermost first. The west atoms are the occupied
columns below RES_COLS, taken from RES_COLS - 1 down to 0. The east atoms are the occupied columns
above 31 - RES_COLS, taken from 32 - RES_COLS up to 31. The fill has two steps:

1. Own end (move kind 1). Open holes of columns 0 to 15 take west atoms, holes in order from west
   to east. Open holes of columns 16 to 31 take east atoms, holes in order from east to west.
2. Far end (move kind 2). Holes of columns 0 to 15 still open take the east atoms left, holes in
   order from east to west. Holes of columns 16 to 31 still open take the west atoms left, holes in
   order from west to east. At most one of these two fills can find both holes and atoms.

Holes still open after the fill are counted as unfilled. The moves of a row leave in ascending
destination column, and a row with no move sends nothing. The sources and destinations of the
moves form the row's source and destination masks, which the loss check uses. Each move takes an
atom from a column that is not a target to a target column, so a row has at most 16 moves.

2.4 Reference image and losses
------------------------------

The compare keeps the occupancy images of the last eight frames in a ring of eight slots of 32
rows. The reference frame is the last frame that ended good, and its slot (REF_SLOT), TARGET_SEL
and RES_COLS are kept with it. A frame writes its rows into slot W = (REF_SLOT + 1) mod 8. With no
reference image, as after a core reset, W is 0 and REF_SLOT reads 0. The ring advances (REF_SLOT
becomes W) only when a frame ends good. A broken frame leaves its rows in slot W, where the next
frame overwrites them, and the reference stays as it was.

Each frame latches TARGET_SEL and RES_COLS at its first beat and uses them for all its rows.
Settings written during a frame apply from the next frame. The target mask of the frame in
progress and that of the reference frame are locked against APB writes while they are in use
(interface specification, section 8.1).

A loss is an atom that the previous round should have left at a site and that is missing now. For site row r
of a frame whose reference frame is P, the planner plans P's row r again from P's stored image, the
row of P's target mask and P's RES_COLS. This gives the source mask SRC and destination mask DST of
the moves sent for that row, and::

    EXPECTED = (IMAGE_P[r] and not SRC) or DST
    LOSS     = EXPECTED and not OCC[r]

An atom dropped in transit, or lost while parked as a spare, is therefore counted. The planner has
room for the second plan, because it accepts a row per cycle and a row arrives once in 64 cycles.
Each loss is written to the loss log, in row order and in ascending column within a row. Until a
frame ends good after a core reset there is no reference frame. The status words of such frames
carry NO_REFERENCE, and no losses are checked.

2.5 Broken frames
-----------------

A frame whose framing breaks (interface specification, section 2.3) is counted in FRAMING_ERRORS.
The site row that holds the breaking beat and all later rows produce no occupancy, no moves and no
losses. The rows completed before it have been planned, and their moves and loss entries have gone
out. The round still ends with a status word, which carries FRAMING_ERROR.

Counts of boxes completed before the breaking beat are valid samples for the histograms. These
are all boxes of the completed site rows and, when the breaking beat is beat b of the last pixel
row of a site row, columns 0 to 2b - 1 of that site row.

2.6 Histograms
--------------

The calibration engine keeps a histogram of 16 bins of 8 bits for each site. A count is sampled
into bin::

    bin = 0                                          when count < BIN_BASE
    bin = min((count - BIN_BASE) >> BIN_SHIFT, 15)   otherwise

and that bin is incremented, saturating at 255.

A frame is sampled when, at its first beat, HIST_EN is set, the partition is on and out of reset,
no clear is running and HIST_FRAMES is below 255. HIST_FRAMES increments at the start of each
sampled frame, including a frame that breaks at its first beat. A site receives at most one
sample per frame, so sampling alone cannot take a bin past 255 between clears. Bins can saturate
only from values written over APB.

A clear writes zeros to all four banks at once, which takes 512 cycles, and sets HIST_FRAMES to 0.
It runs after each release of the partition reset and on the HIST_CLEAR command. A frame in
progress when a clear starts is not sampled further. SRAM contents are random after VDD_CAL comes
up, and the clear that follows the partition reset makes the histograms valid.

The banks are interleaved by column (bank = column mod 4), so the two counts of one cycle and the
two of the next cycle fall in four different banks. An update reads the word in cycle t,
increments the byte in a register and writes it back with a byte mask in cycle t + 3. Without
stream gaps each bank then reads on even cycles and writes on odd cycles during the last pixel
row of a site row. A write two cycles after its read would meet the next read of the same bank.
If a stream gap puts a read of the same bank in cycle t + 3, the write waits one cycle to t + 4,
which is free because two reads of one bank are at least two cycles apart. A bank
makes 16 update accesses (8 reads and 8 writes) in each site row of a sampled frame, and fit reads
and APB accesses use the remaining cycles.

2.7 Threshold fit
-----------------

A refit, started by the REFIT_START command, fits all 1,024 sites. Each of the FIT_LANES lanes
takes one site at a time, reads its 16 bins h[0] to h[15] and computes the site's threshold in
exact integer arithmetic as follows::

    N = sum of h[j]        T = sum of j*h[j]        U = sum of j*j*h[j]        (j = 0 to 15)

    LG(x) = 256*e + (((x - 2^e) << 8) >> e),  where e = bit length of x - 1    (x >= 1)

    for k = 1 to 15
        w0 = sum of h[j],  s0 = sum of j*h[j],  q0 = sum of j*j*h[j]           (j < k)
        k is valid when 0 < w0 < N
        a     = T*w0 - N*s0
        D     = w0*(N - w0)
        score = 2*LG(a) - LG(D)
    best k = the valid k with the highest score, the lowest k on a tie

    w1  = N - w0           s1 = T - s0           q1 = U - q0                   (at the best k)
    V0  = 12*(w0*q0 - s0*s0) + w0*w0             R0 = isqrt(V0)
    V1  = 12*(w1*q1 - s1*s1) + w1*w1             R1 = isqrt(V1)
    num = s0*R1 + s1*R0
    den = R0*w1 + R1*w0
    Q   = floor((2*num + den) * 4096 / (2*den))
    THR = min(BIN_BASE + (Q >> (12 - BIN_SHIFT)), 65535)

The split maximizes Otsu's between-class criterion a*a/D, compared through Mitchell's base-2
logarithm with 8 fraction bits. For a valid k, a is always positive. V0 and V1 are 12 w^2 times
each class's variance, and each variance includes the quantization variance of one twelfth of a
bin squared, so a class that falls in one bin still has a spread and the threshold lands between
the classes. num/den is the equal-error point t = (m0 sd1 + m1 sd0) / (sd0 + sd1) in bins, with
m the class means and sd their standard deviations. Bins are taken at their centres, so Q is
t + 1/2 with 12 fraction bits. isqrt is the integer square root, rounded down.

A site with no valid k (fewer than two bins that are not empty) is a fit failure. It keeps its old
threshold and is counted in FIT_FAILS.

For example, 150 samples in bin 3 and 30, 40 and 30 samples in bins 10 to 12 give k = 4, R0 = 150,
R1 = 286, num = 293,700, den = 57,900 and Q = 22,825 (t = 5.57 bins). With BIN_BASE = 100 and
BIN_SHIFT = 8 the threshold is 1,526. Without the quantization term the empty class would have no
spread, and the threshold would fall on bin 3 itself.

Bins hold at most 255, so the intermediate values stay within the widths below.

=====================  ====================  =====
Values                 Bound                 Bits
=====================  ====================  =====
N, w0, w1              4,080                 12
T, s0, s1              61,200                16
U, q0, q1              918,000               20
a                      249,696,000           28
D                      4,161,600             22
LG(a), LG(D)           7,167                 13
score                  -5,631 to 14,334      15
V0, V1                 11,252,966,400        34
R0, R1                 106,079               17
num                    6,492,034,800         33
den                    432,802,320           29
Q                      63,488                16
(2 num + den) x 4096   54,955,507,384,320    46
=====================  ====================  =====

Each lane accepts a new site at most once in 37 cycles, with the moment pass of one site overlapped
with the solve of the one before. A refit therefore takes about 1,024 x 37 / FIT_LANES cycles
without sampled frames (about 37,950 with one lane). The updates of sampled frames lengthen it
(section 11.2), and the limit is 44 cycles per site and lane. Lanes may share the sites in any
order, and the order of the write-backs is free. BIN_BASE and BIN_SHIFT are read at each site's
solve, and software must keep them stable while a refit runs.

The sites are read for the lanes one at a time, each as two words of its bank, bins 0 to 7 first.
A histogram clear that starts before the second word of a site has been read makes the fetch read
that site again from its first word after the clear, so both words of a site come from the same
side of the clear.

Each result goes to the always-on side over a valid and ready handshake that carries the site,
the threshold and a fail flag. A failed site is counted and writes nothing. Any other result is
written into the threshold table with a byte-masked write of its two bytes. It takes effect from
the next frame, or in the current frame when it lands before the prefetch of that site's row. From
Release 1.3 on, every store into the table, by a write-back or over APB, sets THRESHOLDS_CHANGED in
the next status word taken (interface specification, section 3.1). The refit ends after 1,024
write-backs, when REFIT_DONE is set and REFIT_CYCLES is latched.
REFIT_START during a refit restarts it. The partition then drops the fits in progress, so that
FIT_FAILS and the count of 1,024 write-backs cover the new refit alone. Isolation or a partition
reset during a refit sets REFIT_ABORTED and clears REFIT_BUSY.


=====================
3 Clocks and modes
=====================

The clocks are listed below.

=====  =====  ==================  =====================================================
Clock  Port   Period              Use
=====  =====  ==================  =====================================================
clk    clk    8.695 ns (115 MHz)  core clock of both levels, reaching the partition
                                  through an always-on clock gate
pclk   pclk   20 ns (50 MHz)      APB clock, asynchronous to clk
=====  =====  ==================  =====================================================

In scan shift both clocks run at 40 ns (25 MHz), and each chain is clocked by one of them. Paths
between clk and pclk pass only through the APB crossing, whose request and response words are
held stable by its four-phase handshake. These paths are bounded to one core period without clock
latency and are not checked for hold. Paths from rst_n and presetn are bounded in the same way by
one core period in the functional modes and in capture, and by the shift period in shift, where
the core clock runs at the shift period. They are not checked for hold either.

Setup is signed off at the slow corner and hold at the slow and fast corners, with 5% on-chip
variation, a setup uncertainty of 0.26 ns and a hold uncertainty of 50 ps. Each timing mode holds
its test controls by case analysis as shown below.

=========  =========  =========  =======  ===========  ==========
Mode       Level      test_mode  scan_en  pmu_cal_iso  Periods
=========  =========  =========  =======  ===========  ==========
func_cal   orc_top    0          0        free         functional
func_iso   orc_top    0          0        1            functional
shift      orc_top    1          1        free         40 ns
capture    orc_top    1          0        0            functional
func       orc_cal    0          0        (no port)    functional
shift      orc_cal    1          1        (no port)    40 ns
capture    orc_cal    1          0        (no port)    functional
=========  =========  =========  =======  ===========  ==========

The first two modes are the functional modes with calibration on and with calibration off and
clamped. Capture is timed at the functional periods, so the same netlist serves stuck-at and
at-speed patterns. pmu_cal_iso is left free in func_cal and shift, so that it is timed against its
4.4 ns budget into the registers of u_iso in func_cal, and through the clamp enable against the test
budget of 10 ns in shift. In func_iso the clamps take pmu_cal_iso through the isolation flop of
u_iso, where a constant on the port stops, so that mode also holds the flop's output at isolated
(section 7.2).

The core clock reaches the always-on registers and SRAMs through one tree. The partition's branch
leaves that tree at the clock gate of u_iso, which drives the partition's clock pin, and the
partition's own tree continues from that pin. The top's tree is built with the partition's clock
pin as a sink whose insertion delay comes from the clock tree path tables of the partition's
timing view, which is written from the partition's database after its ECO on sign-off's
parasitics of each corner. Both trees are built of buffers alone, at most 800 um apart, with
leaves of at most 8 sinks. The insertion delays below were measured by flat timing of both final
netlists with both levels' sign-off parasitics, from the clock edge at the port to the register
and SRAM clock pins, without on-chip derates (run route-7). They are the same in func_cal, shift
and capture. In func_iso the gate holds the partition's clock off, and the other trees are
unchanged. All times are in ns.

=====================================  =====  =====================  =====  =====================  =====
Tree                                   Sinks  Slow min, mean, max    Skew   Fast min, mean, max    Skew
=====================================  =====  =====================  =====  =====================  =====
clk, always-on registers and SRAMs     5,749  2.132, 2.281, 2.387    0.255  0.871, 0.937, 0.989    0.118
clk, port to the partition's pin       1      1.104                         0.445
clk, partition pin to its sinks        1,723  0.999, 1.056, 1.237    0.238  0.415, 0.444, 0.500    0.085
clk, port to the partition's sinks     1,723  2.103, 2.159, 2.341    0.238  0.860, 0.889, 0.945    0.085
pclk                                   95     0.344, 0.357, 0.364    0.020  0.142, 0.147, 0.150    0.008
=====================================  =====  =====================  =====  =====================  =====

The partition's timing view gives 1.010 to 1.248 ns from its clock pin to its registers at the slow
corner and 0.424 to 0.509 ns at the fast corner, and flat timing finds the partition's registers
within 5 ps of what the top's timing assumed at either corner. Any top register and any partition
register are at most 0.284 ns apart at the slow corner, and on average the partition's registers
clock 0.122 ns before the top's own. The smallest slack of a path across the partition's boundary
in flat timing is 0.385 ns (hold, fast corner).

=====================================  =====  =====================  =====  =====================  =====
Tree                                   Sinks  Slow min, mean, max    Skew   Fast min, mean, max    Skew
=====================================  =====  =====================  =====  =====================  =====
clk, always-on registers and SRAMs     5,742  2.136, 2.271, 2.425    0.289  0.844, 0.943, 0.985    0.141
clk, port to the partition's pin       1      1.053                         0.449
clk, partition pin to its sinks        1,719  0.989, 1.130, 1.254    0.265  0.456, 0.510, 0.568    0.112
clk, port to the partition's sinks     1,719  2.042, 2.183, 2.307    0.265  0.905, 0.959, 1.017    0.112
pclk                                   95     0.395, 0.399, 0.401    0.006  0.164, 0.166, 0.168    0.004
=====================================  =====  =====================  =====  =====================  =====

The partition's timing view gives 0.990 to 1.255 ns from its clock pin to its registers at the slow
corner and 0.457 to 0.569 ns at the fast corner, and flat timing finds the partition's registers
within 1 ps of what the top's timing assumed at either corner. On average the partition's
registers clock 0.087 ns before the top's own at the slow corner and 0.016 ns after them at the
fast corner. The
smallest slack of a path across the partition's boundary in flat timing is 0.462 ns (hold, fast
corner).


==========
4 Resets
==========

4.1 Reset inputs
----------------

rst_n and presetn assert without a clock, and each is released in its domain. pmu_cal_rst_n is a
timed synchronous input. The partition reset has no port and is held by the core reset,
by pmu_cal_rst_n and by the partition-on flag (section 7.2). pmu_cal_iso and pmu_cal_ack may change
at any clk edge and have no minimum pulse width.

=============  ==================  ===============================  ==================  =======
Reset          Domain              Assertion                        Release             Minimum
=============  ==================  ===============================  ==================  =======
rst_n          clk, always-on      asynchronous                     orc_reset_sync      80 ns
                                                                    in clk
presetn        pclk                asynchronous                     orc_reset_sync      80 ns
                                                                    in pclk
pmu_cal_rst_n  clk, partition      registered in clk, then a        same synchronizer   80 ns
                                   two-flop synchronizer
memory reset   clk, always-on      just after the first clk edge    with the core       80 ns
               SRAM inputs         that samples the core reset low  reset               (rst_n)
=============  ==================  ===============================  ==================  =======

The partition reset is the output of a two-flop synchronizer in the always-on domain whose input is
the registered pmu_cal_rst_n ANDed with the partition-on flag, and which the synchronized core
reset clears. pmu_cal_rst_n is a timed synchronous input, so its fall asserts the partition reset
three cycles later from an always-on flop and not within a cycle. It closes the clamps at the
first clk edge after it falls, from the same register (section 7.3). Its rise releases the
partition reset three cycles later in the same way, provided the partition-on flag is set.

The memory reset is a second reset of the core domain. It clears the 28 registers whose outputs
reach the input pins of the eight always-on SRAMs through logic. These are the SRAMs' enables and
write enables, the compare unit's select and data of an image row write, the move queue's read and
count registers, the loss pointer, the losses logged and the bus wait of the loss-log writer, the
planner's pr_valid, and the APB core's bus registers and loss-log request. It is made in the
orc_reset_sync of the core reset, where a flop without reset takes the synchronizer's released stage
at each clk edge, and the memory reset, low active, is that flop ORed with the released stage. It
therefore asserts just after the first clk edge that samples the core reset low, never between
edges, and it is released with the core reset. The loss log's pins come from the cleared registers
through the queue's logic, which settles after the next edge, so its enable is also cut by the
memory enable, the same function of the same flop on a net of its own. The enable is low from just
after the edge at which the memory reset asserts, and the SRAM's views condition the timing checks
of its other pins on the enable.

Each reset must stay low for at least 80 ns, which is four pclk periods and more than nine clk
periods. Each side of the APB crossing sees the other side's reset through a two-flop synchronizer.
The reset clears the side's up flag at once, and the flag stays low until the release synchronizer
of that side lets go, two periods of its clock after the reset rises. A core reset of 80 ns
therefore keeps the flag low for at least 97 ns, which spans at least four pclk edges, and the pclk
synchronizer captures it with an edge to spare for metastability. An APB reset of 80 ns is seen by
the faster core side in the same way. pmu_cal_rst_n needs one clk cycle for the input register and
two for the synchronizer, and 80 ns covers both with margin. All flops of a domain are cleared
asynchronously, those on the memory reset just after the first clk edge of the core reset, so no
pipeline needs a longer reset.

In test mode each synchronized reset is bypassed to its port. The core reset and the memory reset
follow rst_n, the partition reset follows rst_n through its test-mode hold (section 7.2), and the
APB reset follows presetn.

4.2 Reset of one domain
-----------------------

A reset of one domain alone is legal at any time. No port accepts a transfer while the logic behind
it is in reset. The effect of each reset alone is given below, and the port values are given in the
interface specification, section 6.

=============  ==============================================================  ======================
Reset          Effect                                                          Not affected
=============  ==============================================================  ======================
rst_n          Clears all core registers, so the configuration returns to its  memory contents, the
               reset values. Clears the counters, the move queue and the       APB clock side
               frame state, so the next frame is frame 0 and has no
               reference. A round in progress ends without its status word.
               Clears the partition-on flag and CAL_REQ, which closes the
               clamps, resets the partition and lowers pmu_cal_req.
presetn        Clears the APB slave and its side of the crossing. A transfer   core and partition
               in flight is dropped, and the core side abandons it when it     state, both streams
               sees the reset.
pmu_cal_rst_n  Closes the clamps at the first clk edge after it falls and the  always-on state, both
               input holds one cycle later, and resets all partition flops     streams
               three cycles after it falls. A refit in progress is aborted.
               The release starts a clear of the histograms, and a frame in
               progress is not sampled further.
=============  ==============================================================  ======================

A core reset keeps the contents of all memories, since the SRAMs have no reset. A write that meets
a core reset stores its old or its new word, and no other word changes, because the memory reset
changes no SRAM input pin except just after a clk edge (section 4.1). The histograms are cleared
all the same, by the clear that follows the release of the partition reset.


=============================
5 Pipeline and latency
=============================

5.1 Throughput
--------------

The block takes one beat per cycle, so a frame takes 2,048 cycles, and frames may follow each other
with no idle cycle. The front end completes two counts per cycle during the last pixel row of each
site row. The counts pass as a stream of column pairs to the compare and, through the input holds,
to the partition. The compare and the planner take one site row per cycle.

Moves leave row by row, before the frame is complete. The move and loss-log writer keeps a queue of
two planned rows and 16 records, a record being a row or a frame end. The queue holds the pixel
stream when it stores two rows or three records, which leaves room for the 13 records that can
still be on their way from the front end. s_pix_tready then falls as the interface specification,
section 2.2, gives. A row has at most 16 moves and 32 losses, which leave at one move and one loss
entry per cycle, and rows complete 64 cycles apart. With m_move_tready held high, at most one row
waits in the queue and it leaves within 32 cycles, so the queue reaches its hold level only when a
frame end reaches the queue within 32 cycles of the previous one.

5.2 Latency
-----------

The move latency and its bound are defined in the interface specification, section 3.3. Edge 0 is
the edge that completes the handshake of the frame's last pixel beat, and cycle n lies between
edges n - 1 and n. Each stage below holds its result in registers during the cycle given, so the
first move word, which the output register takes at edge 9, is seen at edge 10.

================================================================  ==========
Stage                                                             Cycle
================================================================  ==========
Input register                                                    1
Weight products, then the two four-pixel sums                     2, 3
Site sums of the last two sites of the row                        4
Counts, scaled and saturated                                      5
Row record: occupancy from the threshold compare, losses          6
Planner rounds 1 to 15                                            7
Planner rounds 16 to 31                                           8
Planner reservoir fill, giving the row's moves                    9
First move word in the output register, m_move_tvalid high        10
Reserve, unused                                                   11, 12
================================================================  ==========

The move writer takes a planned row from the planner's output register straight into its own
output register when its queue is empty, so the first move leaves one cycle after the plan. All
that the last row needs besides its counts is prefetched: thresholds, the target row, the reference
image row with the reference frame's target row, and the weights. No memory read lies on this path.
The two reserve cycles are kept for timing closure.


=============
6 Memories
=============

6.1 Instances
-------------

The twelve macros are single-port SRAMs of the PDK. The macro column gives the size in the macro's
name, as in RM_IHPSG13_1P_512x64_c2_bm_bist, and the macro stands in its wrapper as u_mem. The
users of each memory are listed in priority order.

================  =======  ===================  ===========  ===================  ==============================
Memory            Macro    Instances            Words        Word holds           Users
================  =======  ===================  ===========  ===================  ==============================
Weight map        512x64   u_fe.u_wt0 to u_wt3  4 x 512      8 weights of one     front-end prefetch, APB
                                                             beat
Thresholds        256x64   u_cmp.u_thr          256          4 thresholds         compare prefetch, write-back,
                                                                                  APB
Target masks      256x64   u_cmp.u_tgt          256          2 rows of one mask   compare prefetch, APB
Images            256x32   u_cmp.u_occ          256          1 site row           compare, APB
Loss log          512x32   u_mlw.u_log          512          1 loss entry         writer, APB
Histograms        512x64   u_cal.u_hist0 to     4 x 512      8 bins               clear, update, fit read, APB
                           u_hist3
================  =======  ===================  ===========  ===================  ==============================

The weight bank is the pixel row modulo 4, so the front end reads one bank for the 16 beats of a
pixel row and APB accesses use the other three. The histogram bank is the site column modulo 4
(section 2.6).

The read data of each macro is registered in a flop beside it with no logic in between, because the
slow-corner clock-to-output is 6.4 to 6.6 ns for 512 words and 5.2 to 5.3 ns for 256 words against
the 8.695 ns period. An access in cycle t gives its read data in cycle t + 2. A_DLY is tied high
and the BIST port is tied off.

6.2 Word layouts
----------------

The contents of one word of each memory are given below. Bits not listed are 0 when written by the
design. The addresses at which APB reaches these words are given in the interface specification,
section 5.

================  ==========================  ===============  ========================================
Memory            Word                        Bits             Content
================  ==========================  ===============  ========================================
Weight map        bank b, word w              8k+7 : 8k        weight of pixel k (0 to 7) of beat w mod
                                                               16 in pixel row 4 (w / 16) + b
Thresholds        word w                      16i+15 : 16i     threshold of site 4w + i (i = 0 to 3)
Target masks      word 16m + r / 2            32h+31 : 32h     row r of mask m, with h = r mod 2 and
                                                               bit c for column c
Images            word 32n + r                31 : 0           row r of the image in slot n, bit c for
                                                               column c
Loss log          word i                      31 : 0           loss entry i, in the format of the
                                                               interface specification, section 5.3
Histograms        bank c mod 4, word 2 (8r +  8j+7 : 8j        bin 8g + j (j = 0 to 7) of the site in
                  c / 4) + g                                   row r and column c
================  ==========================  ===============  ========================================


==============================
7 Power intent and isolation
==============================

7.1 Supplies and power states
-----------------------------

The UPF declares the supplies VDD (always-on), VDD_CAL and a shared VSS, all at 1.2 V nominal, the
power domain PD_TOP for the top level and PD_CAL for u_cal, and the power states below. The board
regulator switches VDD_CAL off outside calibration to hold the controller's heat budget near the
imaging optics.

=========  ====  =======  ====  ===========
State      VDD   VDD_CAL  VSS   Timing mode
=========  ====  =======  ====  ===========
CAL_RUN    on    on       0 V   func_cal
CAL_OFF    on    off      0 V   func_iso
=========  ====  =======  ====  ===========

7.2 Isolation
-------------

All isolation logic is made once in orc_cal_iso (u_iso) in the always-on domain. Its registers are
listed below. All are in clk and are cleared by the synchronized core reset, which leaves the
partition isolated and in reset.

=====================  ==========================  ==========  ====================================
Register               Input                       Scan        Drives
=====================  ==========================  ==========  ====================================
on_flag                pmu_cal_ack & ~pmu_cal_iso  chain       pass and the reset synchronizer
rst_request            pmu_cal_rst_n               chain       pass and the reset synchronizer
iso_open               ~pmu_cal_iso                plain flop  pass in function mode
reset_owed             see below                   chain       pass and the reset synchronizer
pass_late              pass                        plain flop  input holds
u_rst_sync, two flops  see below                   plain flop  partition reset (section 4.1)
=====================  ==========================  ==========  ====================================

on_flag is the partition-on flag. The output clamps pass partition signals while the signal pass
is high::

    pass = ~pmu_cal_iso                                      in test mode
    pass = iso_open & on_flag & rst_request & ~reset_owed    otherwise

The select between the two is a kit multiplexer (orc_test_mux), as for the partition reset, because
synthesis otherwise builds it from gates with a redundant term through which pmu_cal_iso still
reaches pass in timing with test_mode held at 0 (run trial-125-2).

In function mode the three power-control ports reach only on_flag, rst_request and iso_open, and
their 4.4 ns budget ends at these registers. pass, the clamps, the partition's clock gate enable and
cal_ready therefore follow the ports from the clock edge that samples them, and never within a
cycle. In that mode on_flag is high only while iso_open is high, because both take ~pmu_cal_iso at
the same edge and are cleared together. A scan load can break that, so iso_open changes pass only
between a fall of test_mode and the next clk edge, while on_flag may still hold the pattern's value
(section 8). The partition reset synchronizer takes::

    rst_request & on_flag & iso_open & ~reset_owed & ~test_mode

In function mode on_flag implies iso_open, so this is the input of Release 1.3, rst_request &
on_flag, except while reset_owed is set. In test mode, and while iso_open is low, the synchronizer
is fed 0. From the first clk edge after a fall of test_mode on, pass equals the synchronizer's
input, so the partition reset follows pass two cycles late, as the input holds follow it one cycle
late. Section 7.3 gives the cycles.

reset_owed is set when iso_open & on_flag & rst_request is low while the synchronizer's output,
rst_released, is high, and it clears once rst_released is low::

    reset_owed <= rst_released & (reset_owed | ~(iso_open & on_flag & rst_request))

After any close of the clamps in function mode they therefore stay closed until the partition
reset has been low for a cycle, so a partition cut off in its work is reset before it passes an
output again. A close of three cycles or more lasts that long anyway, and only a close of one or
two cycles is lengthened (section 7.3).

In test mode pmu_cal_iso alone controls the clamps, so the partition's scan outputs pass during
shift, and a scan load cannot open a clamp while the tester holds pmu_cal_iso high.

The input holds pass always-on signals into the partition while their own enable, pass_late, is
high. pass_late takes pass at every clk edge, so the holds close and open one cycle after the
clamps, and the partition's inputs stay open through its last clock edge. VDD_CAL is still up in
that cycle, because the power controller switches it off four or more cycles after isolation
(integration notes, section 2). pass_late and iso_open are kept off the scan chains, so a scan load
never opens the holds or the clamps while the tester holds pmu_cal_iso high. During shift the clock
runs, so the holds follow pmu_cal_iso one cycle late in test mode too.

The partition is a level with its own sign-off, and it must work with any FIT_LANES from 1 to 4.
Its functional ports are listed below with the rules that hold at them, which the top keeps at the
inputs and the partition at the outputs. All are in clk.

===============  ===  =====  =============================================================
Port             Dir  Width  Rule
===============  ===  =====  =============================================================
smp_frame_start  in   1      one cycle for a frame's first beat, where the sampling of the
                             frame is decided
smp_valid        in   1      at most one column pair a cycle, the pairs of a row in
                             ascending order
smp_row          in   5      site row of the pair, with smp_valid
smp_pair         in   4      column pair, with smp_valid
smp_count0       in   16     count of column 2 smp_pair, with smp_valid
smp_count1       in   16     count of column 2 smp_pair + 1, with smp_valid
cmd_refit        in   1      one-cycle pulse. With cmd_clear in the same cycle, the clear
                             runs first.
cmd_clear        in   1      one-cycle pulse
bus_req          in   1      one cycle for each access, one access at a time. An access is
                             answered after a running clear.
bus_addr         in   14     byte offset in the HISTOGRAMS window, stable until bus_ack
bus_write        in   1      stable until bus_ack
bus_wdata        in   32     stable until bus_ack
bus_ack          out  1      one cycle for each access, with bus_rdata
bus_rdata        out  32     read data, 0 on a write
wb_valid         out  1      held until taken with wb_ready. A refit command withdraws a
                             write-back that is offered.
wb_site          out  10     site of the write-back, stable while wb_valid is high
wb_threshold     out  16     threshold of the site, stable while wb_valid is high
wb_fail          out  1      fit failure, stable while wb_valid is high
wb_ready         in   1      the write-back is taken
st_clearing      out  1      the clear is running
st_hist_frames   out  8      frames sampled, which follows a sampled frame start within 4
                             cycles
===============  ===  =====  =============================================================

The clock, reset, scan and configuration ports are listed below.

=============  ===  =====  ================================================================
Port           Dir  Width  Function
=============  ===  =====  ================================================================
clk            in   1      partition clock, from the clock gate of u_iso
rst_n          in   1      partition reset, cal_rst_n
test_mode      in   1      held test_mode
scan_en        in   1      held scan_en, also the test enable of the partition's clock gates
scan_in        in   4      chains 12 to 15, through their holds
scan_out       out  4      chains 12 to 15, through their clamps
cfg_hist_en    in   1      HIST_EN, read at each frame start
cfg_bin_base   in   16     BIN_BASE, read at each sample and at each site's solve
cfg_bin_shift  in   4      BIN_SHIFT, read as BIN_BASE
=============  ===  =====  ================================================================

The rules below hold for all signals that cross the boundary.

* Each output of u_cal passes one clamp before any always-on load. A clamp is orc_clamp, a kit AND
  gate (sg13g2_and2_1) with the partition's output on A and pass on B, so it forces 0. The 74
  clamped outputs are the threshold write-back (28 bits), the APB read data and acknowledge (33),
  the status of the clear and HIST_FRAMES (9) and the four scan outputs.
* A clamp cell with an inverting input (such as sg13g2_nor2b) is not used, because with VDD_CAL
  down its internal inverter would see a floating input and draw current in IDDQ test.
* Each data and control input of u_cal is held low by an orc_clamp instance on the hold enable. The
  121 held inputs are the count samples (43 bits), the histogram settings and commands (23), the
  register bus (48), the write-back ready, scan_in, scan_en and test_mode. No always-on driver can
  then feed the unpowered rail through the partition's input diodes.
* The partition reset is held only in test mode, where it is rst_n through one more orc_clamp
  instance on the hold enable. In function it comes from the partition reset synchronizer (section
  4.1), which is low three cycles after pmu_cal_iso rises or pmu_cal_rst_n or pmu_cal_ack falls and
  so whenever the partition is off. The choice between the two is orc_test_mux, a kit multiplexer
  (sg13g2_mux2_1) with test_mode on its select, so that a held test_mode of 0 blocks rst_n
  structurally: a select built from gates may carry a redundant term that joins both inputs, and
  then rst_n would reach the partition's reset pin past the synchronizer in function.
* The partition clock comes from orc_clock_gate with pass as its enable and the held scan_en as its
  test enable, so it stops whenever the clamps are active, in test mode as well. In function mode
  the enable changes only after a rising clk edge, while the gate's latch is closed, so the
  partition clock cannot take a short pulse when the power controls change.
* The clamps and holds are kept from optimization and stand in the band along the partition's north
  edge. pass and the hold enable reach them through buffer trees.

The write-back valid that the compare unit and the fit-fail count read is the clamped valid ANDed
with the partition reset, cal_rst_n. A simulator applies an asynchronous clear only on its falling
edge. When the partition reset synchronizer starts low, the partition's flops therefore keep their
start values until the partition's first clock edge, which comes one cycle after the clamps open.
Without the gate, a start value of 1 on the valid flag was taken as a threshold write (the gate was
added for Release 1.2, after sign-off's gate-level runs from random start states failed on it).
``make powerup-proof`` proves two properties of the clamped outputs on the whole top's RTL, with
every asynchronous clear acting at its level (section 11.1). First, while cal_rst_n is low each
clamped output other than the scan outputs carries the value that the partition's reset forces.
This value is 0, except for the clear status, which equals pass because the reset starts a
histogram clear. The gate therefore changes no value in the hardware. Second, in function mode, in
a cycle in which cal_rst_n is low and was also low in the cycle before, no register of either
level, no SRAM that acts and no output port takes a value that depends on a clamped output. There
are two exceptions. The scan outputs reach the scan_out[15:12] ports, which the tester reads only
in shift. Their values are not proved, because the partition's chains are stitched after
synthesis. The clear status and HIST_FRAMES reach the read data of a STATUS or HIST_FRAMES read
that completes in that cycle. There the clamped outputs carry the partition's reset values, but the
register read gates HIST_CLEARING, HIST_FULL and HIST_FRAMES with cal_ready, so these fields read 0
until the partition is ready. In function mode cal_rst_n is pass two cycles late. It is therefore
low in the cycle before the partition's first clock edge and in the cycle before that whenever the
clamps were closed for the three cycles before they open, as in the power-up order of the
integration notes, section 2, and after every close that reset_owed holds. Test mode is not
covered by the second proof. Neither is a close of one cycle that begins one cycle after the
clamps open, which reset_owed does not hold because the partition reset is still low then.

The partition is ready (cal_ready) while pass is high and its reset has been released. Requests to
the partition are refused while it is not ready. When the partition becomes not ready during a
refit, the refit is marked aborted in an always-on status bit. A write-back is a single cycle
handshake cut at a clock edge by the clamps, so a threshold write is either made whole or not at
all.

7.3 Isolation and release timing
--------------------------------

The power controls are timed synchronous inputs of clk. In the tables below a control changes at
the pin after clk edge 0, the edge at which the power controller launches it, and edge 1 is the
first edge that samples it. Cycle 0 lies between edges 0 and 1. A step "after edge n" takes effect
with that edge's clock-to-output delay and holds from then on. The steps of isolation by
pmu_cal_iso are listed below, with those of Release 1.3 beside them.

=========================================  =====================  ============================
Step                                       This base              Release 1.3
=========================================  =====================  ============================
pmu_cal_iso high at the pin                after edge 0           after edge 0
Clamps closed, cal_ready low               after edge 1           in cycle 0, within the
                                                                  port's budget
Last partition clock edge                  edge 1                 edge 0
Last write-back or partition answer taken  edge 1                 edge 0
Partition-on flag low                      after edge 1           after edge 1
Input holds closed                         after edge 2           after edge 1
A running refit marked aborted             after edge 2           after edge 1
Partition reset low                        after edge 3           after edge 3
VDD_CAL switched off, earliest             edge 4                 edge 4
=========================================  =====================  ============================

The partition thus takes one more clock edge than in Release 1.3, edge 1, with its outputs passed
and its inputs open. A write-back or an answer to a partition access that is offered in the cycle
after edge 0 completes at edge 1 on both sides of the boundary, where Release 1.3 cut it. A
write-back is cut at a clock edge in either case, so a threshold write is made whole or not at all.
A refit whose last write-back completes at edge 1 ends with REFIT_DONE and is not aborted. A fall
of pmu_cal_rst_n or of pmu_cal_ack closes the partition at the same edges as a rise of
pmu_cal_iso. In Release 1.3 a fall of pmu_cal_rst_n closed the clamps in cycle 0 and a fall of
pmu_cal_ack after edge 1.

VDD_CAL may be switched off at edge 4 or later (integration notes, section 2). At edge 4 the
partition reset has been low for one cycle, as in Release 1.3, the input holds have been closed for
two cycles (three in Release 1.3), and the clamps have been closed and the partition clock stopped
for three. The partition reset sets the rule, and it keeps its Release 1.3 timing because only pass
takes the new register, while on_flag and rst_request keep sampling the ports. The rule therefore
stays at four cycles, with one cycle of margin less the delay from the synchronizer's output flop
to the partition's reset pins.

A release is given below for each control when it is the last of the three to reach its on value
(pmu_cal_iso low, pmu_cal_ack high, pmu_cal_rst_n high), the other two being there already.

=========================================  ============  ============  =============  =============
Step                                       pmu_cal_iso   pmu_cal_ack   pmu_cal_rst_n  pmu_cal_rst_n
                                           falls         rises         rises          rises,
                                                                                      Release 1.3
=========================================  ============  ============  =============  =============
Clamps open, partition clock enabled       after edge 1  after edge 1  after edge 1   in cycle 0
First partition clock edge                 edge 2        edge 2        edge 2         edge 1
Input holds open                           after edge 2  after edge 2  after edge 2   after edge 1
Partition reset released, cal_ready high   after edge 3  after edge 3  after edge 3   after edge 3
First partition clock edge out of reset    edge 4        edge 4        edge 4         edge 4
=========================================  ============  ============  =============  =============

Releases by pmu_cal_iso and by pmu_cal_ack take the same edges as in Release 1.3. A release by
pmu_cal_rst_n opens the clamps and starts the partition clock one edge later than in Release 1.3,
while the partition is still in reset, and releases the reset at the same edge. A release by any of
the three controls therefore reaches the partition's logic after the same delay as before.

After a close of one or two cycles, reset_owed keeps the clamps closed until the partition reset
has been low for a cycle. The steps are listed below for pmu_cal_iso high at edge 1 alone. A close
of two cycles, and a close of one or two cycles by pmu_cal_ack or pmu_cal_rst_n, take the same
edges apart from the pin's. The clamps reopen two cycles before the release, as after any release,
and a close of three cycles or more takes the edges of the tables above.

=========================================  ============
Step                                       Edge
=========================================  ============
pmu_cal_iso high at the pin                after edge 0
pmu_cal_iso low at the pin                 after edge 1
Clamps closed, cal_ready low               after edge 1
Last partition clock edge                  edge 1
reset_owed set, input holds closed         after edge 2
A running refit marked aborted             after edge 2
Partition reset low                        after edge 3
reset_owed clear, clamps open, partition   after edge 4
clock enabled
Input holds open                           after edge 5
Partition reset released, cal_ready high   after edge 6
First partition clock edge out of reset    edge 7
=========================================  ============

``make iso-proof`` relates this base to the RTL of commit 303635d, the last before the power
controls were registered. Every file of rtl/ other than orc_cal_iso.sv and the files of the
repairs is its 303635d text, and those files are their text of commit fc77c0c. orc_cal_iso is
proved against its 303635d text in every cycle from a core reset, both copies on the same free
inputs, with reset_owed held at 0. In function mode pass is then the 303635d expression
~pmu_cal_iso & on_flag & pmu_cal_rst_n on the previous cycle's pmu_cal_iso and pmu_cal_rst_n,
which equals on_flag & rst_request, and in test mode it is ~pmu_cal_iso as before. The 74 clamped
outputs, cal_ready and the partition clock gate's enable follow pass, and the 121 held inputs
follow pass one cycle late. cal_on is unchanged in every cycle. cal_rst_n is unchanged in every
function-mode cycle except the first two after test mode, where it is low because the
synchronizer is fed 0 in test mode. Every output is unchanged in a test-mode cycle that follows a
test-mode cycle. On the current text alone, with no reset owed the clamp enable and the
synchronizer's input equal those of the copy with reset_owed held at 0, a reset is owed only in
the two cycles after a close that followed three open cycles, the clamps reopen only after
cal_rst_n was low, and cal_rst_n is the clamp enable two cycles late. The effects at the ports are
those of the tables above, and the bench's isolation sweep, its short closes and isolation during
a refit cover them. The fold proof of section 12.8 reads orc_cal_iso at its 303635d text, so the
two proofs together relate this base to Release 1.3.

7.4 Power sequence
------------------

Software requests VDD_CAL through CONTROL.CAL_REQ, which drives pmu_cal_req, and the chip's power
controller answers with the sequence given in the integration notes, section 2. The block stays
correct for any order of pmu_cal_iso, pmu_cal_rst_n and pmu_cal_ack, and for isolation that
arrives in the middle of a fit or an access, provided that pmu_cal_ack is high only while VDD_CAL
is up and that VDD_CAL is switched at the times that the integration notes, section 2, give.

7.5 IDDQ
--------

Production test measures the quiescent current of each rail after a scan load with the clocks
stopped. With VDD_CAL down the tester holds test_mode and pmu_cal_iso high. All partition inputs,
the clock and the reset included, are then held low, all partition outputs are clamped to 0, and no
always-on node reads a floating net.


=================
8 Test and scan
=================

The design has full mux-D scan and clock gating. Scan ports are declared in the RTL with their
outputs tied low, and the flops are swapped and stitched after synthesis by an odb script. Clock
gates are orc_clock_gate with the test enable driven by scan_en (section 7.2 for the partition).
Every register bank that loads less than every cycle is behind such a gate, whose enable is the
bank's load condition. A gate in front of a bank with an asynchronous reset also opens while the
reset is asserted. Each SRAM wrapper clocks its read register only in the cycle after a read,
because the macro holds its output between reads. In test mode each synchronized reset is bypassed
to its port, and its paths are timed as section 3 gives. The SRAMs are black boxes for scan.
The chains are listed below.

========  =========  ===========  ===============================  ===========================
Chains    Domain     Clock        Ports                            Contents
========  =========  ===========  ===============================  ===========================
0 to 10   always-on  clk          scan_in[10:0], scan_out[10:0]    core flops of the top level
11        always-on  pclk         scan_in[11], scan_out[11]        APB clock flops
12 to 15  partition  clk (gated)  scan_in[15:12], scan_out[15:12]  partition flops, through
                                                                   u_cal scan_in[3:0] and
                                                                   scan_out[3:0]
========  =========  ===========  ===============================  ===========================

Chain lengths are balanced within 10% among chains of the same domain and clock. A chain is
clocked by one clock and does not end on the first stage of a synchronizer. The partition's chains
enter through the input holds and leave through the clamps, so they shift only while pmu_cal_iso
is low. With VDD_CAL down and pmu_cal_iso high, chains 0 to 11 shift normally and scan_out[15:12]
read 0.

Every flop is on a chain except those below.

================  ======  ============================================================================
Flops             Level   Reason
================  ======  ============================================================================
u_iso.pass_late   top     Enable of the partition's input holds, kept a plain flop so that a scan load
                          cannot open the holds (section 7.2).
u_iso.iso_open    top     Registered isolation request that pass takes in function mode (section 7.2),
                          kept a plain flop and cleared to isolated by the core reset. It takes
                          ~pmu_cal_iso at every clk edge, in test mode too, so once the clock has run
                          for a cycle with pmu_cal_iso high it holds 0 through any scan load. When
                          test_mode then falls with the clocks stopped, pass stays low whatever the
                          pattern left in on_flag and rst_request.
u_iso.u_rst_sync  top     The two flops of the partition reset synchronizer (section 7.2), kept plain
                          flops and cleared by the core reset. They are fed 0 in test mode, so after
                          two clk edges of any scan load both hold 0, and the partition reset stays
                          low when test_mode falls with the clocks stopped. Outside test mode they
                          are fed 0 while iso_open is low, so the clocks that follow keep it low
                          while pmu_cal_iso is high.
spare_gNN_flopk   both    The spare flops of section 9.7, 58 at the top and 26 in the partition. Their
                          SCD is tied low and the group's spare gate, closed after reset, does not
                          clock them, so they take no part in test until a metal-only change puts one
                          on a chain (section 9.8). Release 1.3 puts spare_g03_flop0 on chain 0, so
                          57 remain at the top.
================  ======  ============================================================================

The floorplan check's chain count and the scan shift simulation exempt, by the spare pattern of
section 9.7, exactly the flops that the level's spare map lists, and count them against the map.
Any other flop off a chain, a function flop included, fails either check. The scan shift
simulation also fails when u_iso.pass_late, u_iso.iso_open or a flop of u_iso.u_rst_sync is found
on a chain.

When test_mode falls after a scan load with pmu_cal_iso high and the clocks stopped, iso_open keeps
the clamps, the partition clock and cal_ready closed, pass_late keeps the input holds closed, and
the partition reset synchronizer, fed 0 through the load, keeps the partition reset low. The first
clk edge after that clears on_flag, and all of them stay closed while pmu_cal_iso is high, because
the synchronizer is fed 0 while iso_open is low.


==============
9 Floorplan
==============

9.1 Outline
-----------

The outline is a rectangle of 1.5:1 with its long edge west. It is sized so that the synthesized
cells of both levels and all twelve macros fill 52% of the core. The figures below are derived from
the first synthesis, with FIT_LANES = 1 (section 11.3). Coordinates have their origin at the
south-west corner of the outline, with x east and y north.

======================  ==========================================================  ================
Quantity                Derivation                                                  Value
======================  ==========================================================  ================
Macro area              8 x 512x64, 2 x 256x64, 256x32 and 512x32                   1,516,389 um2
Cell area               synthesized cells of orc_top (473,615 um2) and orc_cal      625,600 um2
                        (151,985 um2)
Core area at 52%        (1,516,389 + 625,600) / 0.52                                4,119,209 um2
Core width at 1.5:1     square root of the core area / 1.5                          1,657.2 um
Core                    nearest 1.5:1 in steps of 21 sites (10.08 um) across and    1,653.12 x
                        four rows (15.12 um) up                                     2,479.68 um
Outline                 core with margins of 10.08 um (21 sites) east and west      1,673.28 x
                        and 15.12 um (four rows) south and north                    2,509.92 um
Partition               core width by 240 rows (section 9.2)                        1,653.12 x
                                                                                    907.20 um
======================  ==========================================================  ================

The core of 4,099,209 um2 holds the synthesized cells and the macros at the flat utilization of
section 9.6, and the margins keep the outline at 1.5:1 as well. The macro sizes are those of the
PDK's views: 784.48 x 191.34 um (512x64), 784.48 x 118.78 um (256x64), 416.64 x 118.78 um (256x32)
and 416.64 x 191.34 um (512x32). The macro pins are on Metal2 along one long edge, which is the
south edge in R0.

9.2 Partition
-------------

The partition spans the full core width along the south edge, with its south-west corner at the
south-west corner of the core. Its four histogram macros stand in one column against its east edge,
in two face-to-face pairs. In each pair the lower macro is flipped (MX) with its pins up and the
upper macro is in R0 with its pins down, around a shared channel. The read registers, update
increments and hold cells of each pair stand in its channel. The partition's logic fills a column
of the full partition height west of the macros and reaches the partition's pins on its north edge
directly. The column of macros sets the partition's height, as given below from south to north.

==========================================  =========
Item                                        Height
==========================================  =========
Edge margin                                 3.78 um
u_hist0 (MX), channel, u_hist1 (R0)         443.16 um
Gap between the pairs                       7.56 um
u_hist2 (MX), channel, u_hist3 (R0)         443.16 um
Edge margin                                 3.78 um
Column with its margins                     901.44 um
Partition height, 240 rows                  907.20 um
==========================================  =========

A pair is 2 x 191.34 um plus a channel of 60.48 um (16 rows). Rows stop 10.08 um short of a macro
at its sides and 7.56 um (two rows) at its pin and back edges, so the channel keeps 45.36 um of
rows. These take the 128 read registers and about 420 hold cells of the pair, about 15,000 um2 or
under half of their area. The macro column stands on the site grid at x = 863.52 um inside the
partition, 5.12 um from its east edge, and with the keep-out on its west side it leaves a logic
column 848.64 um wide.

The partition routes its signals on Metal2 to Metal5 and has its supply pins as horizontal Metal5
straps. Metal1 and Metal5 both run horizontally, so vertical Metal4 straps in the logic column join
the rails to the Metal5 straps.

9.3 Always-on region
--------------------

The always-on region fills the core north of the partition, 1,572.48 um high. Its macros stand in
a column against the east edge of the core, as given below from south to north. In each
face-to-face pair the lower macro is flipped (MX) with its pins up and the upper macro is in R0
with its pins down.

==========================================================  ===========
Item                                                        Height
==========================================================  ===========
Band above the partition                                    45.36 um
u_log and u_occ side by side (R0, pins facing the band)     191.34 um
Gap                                                         7.56 um
u_tgt (MX), channel, u_thr (R0)                             313.16 um
Gap                                                         7.56 um
u_wt3 (MX), channel, u_wt2 (R0)                             458.28 um
Gap                                                         7.56 um
u_wt1 (MX), channel, u_wt0 (R0)                             458.28 um
Column with the band                                        1,489.10 um
Free for logic                                              22.90 um
APB band along the north edge                               60.48 um
==========================================================  ===========

The channels of these pairs are 75.60 um (20 rows), which keeps 60.48 um of rows between the
keep-outs. The band above the partition holds the clamps and input holds and serves as the
interface channel of u_occ and u_log. The widest row is u_log and u_occ with a gap of 10.08 um, so
the column is 843.36 um wide (x = 819.84 to 1,663.20 um). With the keep-outs the logic column west
of it is 799.68 um wide beside u_log and u_occ and 858.24 um wide beside the other macros. The APB
and power control logic stands in the band along the north edge. Logic fills the west column
beside the macros: the front end opposite the weight pairs next to the pixel pins, the compare and
planner opposite the threshold and mask pair, and the move and loss-log writer next to the move
pins, with u_log on the west side of its row.

9.4 Pins
--------

Pins are placed by script. The two streams are on the west edge within the always-on region, in
the pin order given below, which the acquisition block and the move sequencer share. All other
pins are on the north edge.

The west-edge pins are Metal3 shapes on a pitch of 5.04 um (twelve Metal3 tracks of 0.42 um), in
two groups. In each group the control signals come first from the north and the data bits follow
in ascending order. The pixel group starts one pitch below the APB band, 80.64 um below the north
edge of the outline, and runs south beside the front end. The move group ends one pitch above the
band over the partition, 50.40 um above the partition's north edge (y = 922.32 um), so that it
faces the move and loss-log writer. The offsets below are measured from those two references, and
the script places each pin on the Metal3 track nearest to its offset.

===========  ===================================  =================================================
Index        Pin                                  Offset
===========  ===================================  =================================================
P0           s_pix_tvalid                         80.64 um below the north edge of the outline
P1           s_pix_tuser                          85.68 um below the north edge
P2           s_pix_tlast                          90.72 um below the north edge
P3           s_pix_tready                         95.76 um below the north edge
P4 to P131   s_pix_tdata[n], n = 0 to 127         100.80 + 5.04 n um below the north edge
M0           m_move_tvalid                        383.04 um above the partition's north edge
M1           m_move_tlast                         378.00 um above the partition's north edge
M2           m_move_tready                        372.96 um above the partition's north edge
M3 to M66    m_move_tdata[n], n = 0 to 63         367.92 - 5.04 n um above the partition's north
                                                  edge
===========  ===================================  =================================================

The pixel group spans y = 2,429.28 to 1,769.04 um and the move group y = 1,305.36 to 972.72 um. The
199 west-edge pins take 993 um of the 1,572 um of west edge beside the always-on region.

The north edge holds the other 127 pins: the APB port, the clocks and resets, the power controls
and the test ports. The script leaves their order along the edge to the pin placement, which puts
each near its logic. The partition's pins are on its north edge, over its logic column, on Metal4.

9.5 Power grid
--------------

At the top level the grid consists of Metal1 rails and vertical TopMetal1 straps, joined by via
stacks, with Metal5 straps over each SRAM that join its Metal4 supply pins to the TopMetal1 straps.
Metal5 is kept out of the rest of the top's core, where it would block the via stacks to the rails.
TopMetal2 belongs to the chip and is not drawn. The chip drops to the block at ten taps on the
horizontal centre line of the outline, at x = (2k + 1) W / 20 for k = 0 to 9, VDD at even k and
VSS at odd k, and at four VDD_CAL taps on the partition's horizontal centre line at
x = (2k + 1) W / 8, where W is the outline width. A TopMetal1 strap of the tap's net passes through
each tap, and the TopMetal1 straps of VDD and VSS alternate at a pitch of W / 30. VDD_CAL straps
stand only over the partition, where they join its Metal5 pins. VSS straps run over the whole
core, and VDD straps over the always-on region.

The tap positions at the outline of section 9.1 are given below.

=======  =================================================  ===========
Net      x (um)                                             y (um)
=======  =================================================  ===========
VDD      83.66, 418.32, 752.98, 1,087.63, 1,422.29          1,254.96
VSS      250.99, 585.65, 920.30, 1,254.96, 1,589.62         1,254.96
VDD_CAL  209.16, 627.48, 1,045.80, 1,464.12                 468.72
=======  =================================================  ===========

9.6 Layers and utilization
--------------------------

Signals route on Metal2 to TopMetal1 at the top level, Metal1 being left to the cells' pins and
rails, and only TopMetal1 crosses the partition. The 52% figure is the flat one, over the cells of
both levels and all twelve macros in the top's core, and it is the figure that the project's
utilization check holds within one point. The figures of each level, derived from the first
synthesis, are given below.

============================================  ==========================================  =========
Level                                         Counted                                     Figure
============================================  ==========================================  =========
Flat                                          cells of both levels and 12 macros, over    52.3%
                                              the top's core
Top, partition as one block                   top cells, 8 macros and the partition's     70.5%
                                              outline, over the top's core
Partition                                     partition cells and 4 macros, over the      50.9%
                                              partition's core
============================================  ==========================================  =========

The figures leave out the hold repair of section 10.2, about 2,300 delay cells or 0.04 mm2, which
adds about one point to the flat figure.

9.7 Spare cells
---------------

Both levels carry spare cells in their base layers, so that a later change of function can be made
in metal alone (section 12). The spares stand in groups. Every group holds the cells below, all of
kinds that the design already uses, and the tie cells that hold their unused inputs low. At the top
the core clock is clk and the core reset is the synchronized rst_n. In the partition they are the
partition's clock and reset.

======  =================  ======  ==========  ========================================================
Kind    Cell               Count   Tied low    Pins on other nets
======  =================  ======  ==========  ========================================================
flop    sg13g2_sdfrbpq_1   2       D, SCD      CLK on spare_gNN_clock, RESET_B on the core reset, SCE on
                                               the scan enable tree, and flop0's Q on spare_gNN_closed
gate    sg13g2_slgcp_1     1       SCE         CLK on the core clock tree, GATE on spare_gNN_closed,
                                               GCLK on spare_gNN_clock
nand    sg13g2_nand2_1     4       A, B
nor     sg13g2_nor2_1      4       A, B
aoi     sg13g2_a21oi_1     2       A1, A2, B1
oai     sg13g2_o21ai_1     2       A1, A2, B1
mux     sg13g2_mux2_1      2       A0, A1, S
xor     sg13g2_xor2_1      1       A, B
inv     sg13g2_inv_1       4       A
buf     sg13g2_buf_4       2       A
diode   sg13g2_antennanp   2       A
tielo   sg13g2_tielo       7
======  =================  ======  ==========  ========================================================

The flops are the scan flop with asynchronous reset that the design's registers use, and the gate is
the cell that orc_clock_gate maps to. The kit's LEF declares the diode's only pin an input. It is
tied low like every other spare input, and the checks for open inputs need no exception for it. A
group holds 26 spares and 7 tie cells, 33 cells of 415.50 um2. Its 49 tied pins share the tie cells,
8 on each of six and 1 on the seventh.

The gate's GATE is on spare_gNN_closed, the Q of the group's flop0. The core reset clears flop0 and
its tied D keeps it at 0, so the gate is closed after reset and the flops are not clocked. Since SCD
is tied low as well, the first clock edge through a gate left open at power-up also clears flop0. A
tie on GATE is not used, because the timer propagates the constant through the gate, leaves both
flops unclocked and reports their pins as unconstrained, which the flow's constraint check and
sign-off's constrained check fail. The flops' RESET_B is on the net that resets the most flops among
the nets that no tie cell drives. This is the level's core reset, since synthesis ties RESET_B high
on flops without a reset and those nets are passed over.

Every cell of a group is named spare_gNN_KINDk, where NN is the group's number in two digits from
00, KIND is the kind given above and k counts from 0 within the kind (spare_g00_flop0). The group's
nets are spare_gNN_lowk (ties), spare_gNN_clock (GCLK to the flops) and spare_gNN_closed (flop0's Q
to GATE). The checks and the scan exemptions of section 8 find the spares by the pattern below::

    ^spare_g(\d\d)_(flop|gate|nand|nor|aoi|oai|mux|xor|inv|buf|diode|tielo)(\d+)$

Every function cell must lie within 300 um of a group's centre, measured Manhattan from the cell's
centre, and a group's centre is the centre of the bounding box of its cells. A group at the centre
of a rectangle of rows w wide and h high reaches its corners at (w + h) / 2. The rows of each level
form a west block beside the macro column and strips in the macro channels and bands, which run on
to the east edge.

The top's west block, 858.24 x 1,564.92 um, is divided into three columns of six rectangles, 286.08
x 260.82 um, which reach 273.45 um. Three columns allow rectangles up to 313.92 um high, but five
rows of them would reach 299.53 um and leave nothing for the snapping of the boxes to rows and
sites. Two or four columns would need 20 groups. The partition's west block, 848.64 x 899.64 um,
takes three columns of three, 282.88 x 299.88 um, which reach 291.38 um. The west part of every
strip lies inside its level's west block. The east part, 794.88 um long, is too long for one group
(397.44 um to each end) and takes two at its quarter points, 198.72 um from each end. The pocket
above u_occ takes one group at its centre.

The regions are given below with their rows, their centres and their reach, the largest distance
from the rows to the nearest centre, in um in the level's own coordinates. A strip's rows are
those of its east part.

=========  ======================  ====================  ====================  ======================  ====================  ======
Level      Region                  Rows, x               Rows, y               Centres, x              Centres, y            Reach
=========  ======================  ====================  ====================  ======================  ====================  ======
Top        west block              10.08 to 868.32       929.88 to 2,494.80    153.12, 439.20, 725.28  1,060.29, 1,321.11,   273.45
                                                                                                       1,581.93, 1,842.75,
                                                                                                       2,103.57, 2,364.39
Top        band above the          868.32 to 1,663.20    929.88 to 960.12      1,067.04, 1,464.48      945.00                213.84
           partition
Top        channel of u_tgt and    868.32 to 1,663.20    1,296.54 to 1,353.24  1,067.04, 1,464.48      1,324.89              227.07
           u_thr
Top        channel of u_wt3 and    868.32 to 1,663.20    1,689.66 to 1,746.36  1,067.04, 1,464.48      1,718.01              227.07
           u_wt2
Top        channel of u_wt1 and    868.32 to 1,663.20    2,154.60 to 2,211.30  1,067.04, 1,464.48      2,182.95              227.07
           u_wt0
Top        band along the north    868.32 to 1,663.20    2,419.20 to 2,494.80  1,067.04, 1,464.48      2,457.00              236.52
           edge
Top        pocket above u_occ      1,246.56 to 1,663.20  1,096.20 to 1,156.68  1,454.88                1,126.44              238.56
Partition  west block              4.80 to 853.44        3.78 to 903.42        146.24, 429.12, 712.00  153.72, 453.60,       291.38
                                                                                                       753.48
Partition  channel of u_hist0 and  853.44 to 1,648.32    204.12 to 245.70      1,052.16, 1,449.60      224.91                219.51
           u_hist1
Partition  channel of u_hist2 and  853.44 to 1,648.32    653.94 to 695.52      1,052.16, 1,449.60      674.73                219.51
           u_hist3
=========  ======================  ====================  ====================  ======================  ====================  ======

The totals of each level are given below. They follow from the mix and the cell sizes of the kit's
LEF, and the share of the level's standard-cell area and the largest distance as placed are those
of the final layouts of run route-20 (run route-19's gave the same). The spares of both levels, 17,451 um2, add about 0.4 points to
the flat utilization of section 9.6.

============================================  ==============  ==============
Figure                                        Top             Partition
============================================  ==============  ==============
Groups                                        29              13
Spare and tie cells                           957             429
Spare flops                                   58              26
Cell area                                     12,049 um2      5,401 um2
Share of the level's standard-cell area       1.84%           2.58%
Largest distance to a group, planned          273.45 um       291.38 um
Largest distance to a group, as placed        271.3 um        287.6 um
============================================  ==============  ==============

The floorplan stage reserves each group's box, three rows (11.34 um) high and 38.40 um wide on the
row and site grid around its centre, with a placement blockage. The function placement works around
the boxes, which stand in the same places in every run. The place stage stitches the scan chains,
then removes the blockages and inserts the groups in their boxes as fixed cells. The scan enable
tree and the reset repair come after, and count the flops' SCE and RESET_B among their loads, at
most 8 on a net. At the top, the clock stage takes the gates' CLK off the clock while it builds
the tree, so that the tree is balanced for the function's registers alone, and then joins each to
the nearest leaf of the built tree that drives flops, no buffer and fewer than 8 pins. As tree
sinks, the gates had drawn the top's tree out to the groups in the SRAM channels, with the
registers' arrivals 725 ps apart against 484 ps without spares (runs route-10 and route-11). In the
partition the gates stay sinks of the tree. Its spare flops take their reset from the rst_n port,
so sign-off holds their clock within 0.5 ns of the port registers' mean arrival, which a gate joined
after the tree missed by 0.10 ns (run route-17). The logic spares, diodes, tie cells and tie nets
are dont_touch, which keeps them from the repair that gives each tied input its own tie cell and
from any pass that removes cells whose outputs drive nothing. The spare flops and gates are not,
because the clock tree, the scan enable tree and the reset repair must reconnect their CLK, SCE and
RESET_B, and the database refuses to reconnect a pin of a dont_touch cell. Their survival is checked
by the floorplan check's counts on the final layout.

No spare input floats. Spare outputs stay unconnected, except the gate's GCLK and flop0's Q, which
stay inside the group. The top's spares stand in its always-on region on VDD and VSS, and the
partition's stand in the partition on VDD_CAL and VSS. With VDD_CAL down the partition's spares
lose their supply together with the tie cells that hold them, and no always-on net reaches them.

The flow writes a spare map of each level, a tab-separated file with a header line and a line for
every spare and tie cell, in the columns below. The place stage writes it with its reports, and the
ECO stage writes the final map, which the hand-off folder carries for each level.

==========  ====================================================================================
Column      Content
==========  ====================================================================================
instance    instance name, by the pattern above
cell        kit cell
group       group number NN
x_um        x of the cell's centre in um, in the level's coordinates
y_um        y of the cell's centre in um
tied        PIN=NET for each pin on a tie net of the group, separated by spaces, and L_LO=NET
            for a tie cell
networks    PIN=NET for each pin on another net (a flop's CLK, RESET_B and SCE and flop0's Q, a
            gate's CLK, GATE and GCLK), separated by spaces, or ``-`` where there is none
==========  ====================================================================================

The floorplan check judges at both levels the group count and each group's mix, the largest
distance from a function cell to a group's centre, that no spare input floats, the load count of
each tie net, and the spares' place on the networks. Each flop's CLK must be on its group's
spare_gNN_clock and each gate's GATE on its flop0's Q. The flops' RESET_B must be on a net that
resets function flops, their SCE on the scan enable tree and the gates' CLK on the core clock tree,
each on a net of at most 8 loads. The IDDQ state check covers the spares of both levels.

9.8 A spare flop taken into use
-------------------------------

A spare flop joins the function by a change of metal alone. Its own clock, reset and scan enable
pins need no new load, because the gate's CLK is a load of the core clock tree and the flop's
RESET_B and SCE are loads of the reset and scan enable trees, each net counted with them at 8 loads
or fewer. The gate's test enable is the exception, since it is tied low in the base and must join a
scan enable net that has a load to spare (step 2). The steps below took spare_g03_flop0 of the top
into use for THRESHOLDS_CHANGED in Release 1.3 (section 12.8). A pin's tie is the group's tie net
that the spare map gives for it. The predecessor is a flop of a clk chain (chains 0 to 10) near the
group, here u_mlw.u_queue.g_row[0].slot[199] at position 497 of chain 0, and the successor is the
flop whose SCD the predecessor's Q fed, here u_mlw.u_queue.g_row[0].slot[58].

====  ==========  ========================  ======================  ==================================
Step  Network     Pin                       Base                    After the change
====  ==========  ========================  ======================  ==================================
1     Clock       spare_g03_gate0/GATE      spare_g03_closed        Y of spare_g03_inv0, whose A stays
                                                                    on its tie
2     Clock       spare_g03_gate0/SCE       its tie                 a scan enable net with a load to
                                                                    spare
3     Reset       spare_g03_flop0/RESET_B   core reset tree         unchanged
4     Scan        spare_g03_flop0/SCE       scan enable tree        unchanged
5     Scan        spare_g03_flop0/SCD       its tie                 Q of the predecessor, through
                                                                    spare_g03_buf0 for hold
6     Scan        SCD of the successor      Q of the predecessor    spare_g03_flop0/Q
7     Data        spare_g03_flop0/D         its tie                 the function's next-state net
8     Output      spare_g03_flop0/Q         spare_g03_closed        the function's loads and the SCD
                                                                    of the successor
====  ==========  ========================  ======================  ==================================

Step 1 opens the gate by moving GATE from spare_g03_closed to a constant 1, as here, or to a
function enable, and flop0's Q is then free for the function. spare_g03_closed is left without pins
and is removed. The clock tree gains no load, since the gate's CLK is already one of its loads and
spare_g03_clock already drives the CLK of both flops. The group's other flop is clocked as well and
keeps loading 0 from its tied inputs. A spare flop on a chain must be clocked in shift, so its gate
keeps GATE on a constant 1, and any load enable is built by a spare mux in front of D.

Step 2 corrects the first text of this section, which left the gate's SCE on its tie. With GATE at
1 the flop shifts all the same, but the scan shift check requires every clock gate on a chain's
clock path to take its test enable from scan_en. It failed chain 0 on spare_g03_gate0 while SCE
stayed tied, although every flop of the chain shifted correctly, and it passed once SCE was moved.
The base reserves no load for this pin, so a change must find a scan enable leaf near the group
with fewer than 8 loads, or move loads of a full leaf behind a spare buffer. Release 1.3 found one
35 um away, which now has 7 loads.

RESET_B stays on the core reset tree, so the flop is cleared with the core reset of its level and
follows rst_n in test mode like every other flop. Steps 5 and 6 put the flop between the predecessor
and its successor, so the predecessor's Q keeps its load count and the chain grows by one flop,
within the balance of section 8. The scan shift simulation is run again on the changed netlist with
the change's chain report. The flop leaves the spare map and is no longer exempt from the scan
checks. A function net that already has 8 loads feeds D through a spare buffer.

The flop's D path, its clock through the spare gate and the new scan paths of steps 5 and 6 are
timed by the change's own sign-off (section 12.4) in every mode and corner. A hold miss on these
paths is repaired with spare buffers. In Release 1.3 the predecessor is clocked behind the queue's
own clock gate and the flag through the spare gate on a later leaf, 0.18 ns later at the fast
corner. With a plain wire from the predecessor's Q, the flag's scan input held +0.066 ns and was the
top's worst hold end, against the base's +0.108 ns. That was not a miss, but a spare buf_4 of the
group (spare_g03_buf0) in the link gives back the base's margin for one spare and two more touched
nets. The link then holds +0.105 ns, and the top's worst hold end at the fast corner is
m_move_tdata[0] again, as in the base (run change-1).


============
10 Budgets
============

10.1 Static IR drop
-------------------

The static IR drop is limited to 2% (24 mV at 1.2 V) at 1.25 times the power of the peak workload.
The peak workload is the bench's sustained run, with continuous frames while histogramming and a
refit run. Drop scales with current, so at the workload's power the limit is 1.6%. The
partition's internal drop adds to the top's on VDD_CAL and VSS, so the 1.6% is shared as below.

=========  ========================  =========================  =======
Level      Nets                      At the workload's power    At 1.25
=========  ========================  =========================  =======
orc_top    VDD, VDD_CAL, VSS         1.2%                       1.5%
orc_cal    VDD_CAL, VSS              0.4%                       0.5%
Sum        VDD_CAL, VSS              1.6%                       2.0%
=========  ========================  =========================  =======

Sign-off checks each level at the workload's power against its share. The project's IR script
adds the two levels' drops and scales the sum by 1.25 against 2%.

10.2 SRAM hold repair
---------------------

The SRAM inputs need 0.85 to 1.08 ns of hold at the slow corner, against a flop clock-to-output of
about 0.3 ns. Hold is repaired with delay cells, and the repair is budgeted at about 1.5 delay cells
per SRAM input pin. The SRAM inputs are launched from ordinary rising-edge flops, and no
falling-edge launch is used. The driven input pins of a macro are its address, data, bit mask and
the three enables.

=========  ================================================  ==========  ===========
Level      Macros                                            Input pins  Delay cells
=========  ================================================  ==========  ===========
orc_top    4 x 512x64, 2 x 256x64, 256x32, 512x32            989         about 1,480
orc_cal    4 x 512x64                                        560         about 840
=========  ================================================  ==========  ===========

10.3 Cell ceilings
------------------

The cell ceilings in sign-off are twice each level's unit estimate: 44,000 cells for orc_top and
16,000 for orc_cal. The hold repair of section 10.2 is counted inside these ceilings.

10.4 Partition boundary
-----------------------

An input of the partition is launched by an always-on flop, crosses the top with repeaters and
passes its input hold. An output passes its clamp and the top before it reaches a flop. The
partition is therefore given 70% of the core period from its inputs and 65% to its outputs.
Inputs arrive 2.61 ns after the clock edge, and outputs must be stable 3.04 ns before the next
one. Each data and control input is driven by its input hold (sg13g2_and2_1), and each output
drives one clamp.


10.5 Power and cells
--------------------

The block's power over the sustained frames of the bench's workload run, at the typical corner, is
at most 33.0 mW for both levels together at 115 MHz. The spares of section 9.7 add their leakage
and the clock pins of the spare gates only, because every spare gate is closed after reset and no
spare output drives a net outside its group. A spare gate that a metal-only change opens clocks its
group's flops in every cycle, and the spares that the change uses switch with the function.

The top level holds at most 37,000 function cells after layout. Function cells are the cells
placed at the top, as sign-off counts them, less the cells of the top's spare map and the 16 tie
cells of the revision field (section 12.2). Spares and revision ties are base-layer cells kept for
later metal-only changes and do no work in the function, so they are not counted against a bound
on the function's size. The cells as placed, spares and revision ties included, are reported
beside the function cells. A spare that a metal-only change takes into use leaves the change's
spare map and counts as a function cell from then on. The bar leaves about 1,000 cells over the
count of Release 1.3 for the pipeline registers and repair of the fast grade (section 13), because
the placed count moved by up to 2,300 cells between near-identical runs (run route-6).

Both bars are sign-off goals of the top's configuration (signoff/orc_top.toml). Its power goal
counts both levels once sign-off finds the partition's own run of the same GDS, and the power
breakdown (``scripts/power_report.py --max-total-mw``) bounds the same sum. The folded sources
draw 32.74 mW for both levels and count 35,774 function cells at the top (run route-21).
Releases 1.2 and 1.3 were held to 36,000 function cells and the same 33.0 mW. Release 1.1 drew
32.35 mW (run route-7), Release 1.2 32.90 mW with 35,939 function cells (run route-20), and
Release 1.3, which opened the gate of spare group 3 and used 9 spares, 32.91 mW with 35,948
(run change-1).


=============================
11 Verification and results
=============================

11.1 Bench runs
---------------

The self-checking top-level testbench compares the block with the reference model. Every run
compares each move and status word with the model and checks the port rules of the interface
specification in every cycle. The runs are listed below.

==============  ====================================================================================
Run             Content
==============  ====================================================================================
workload        Back-to-back frames with histogramming in every frame, over histograms whose bins 0
                and 15 start at 255, and a refit that starts in the fifth frame and runs through the
                later ones. The loss log, the thresholds and every bin are compared with the model.
                Prints the four figures of section 11.2, and frames_start_ns and frames_end_ns,
                which bracket the refit from the acknowledge of its command to its last write-back
                and must lie inside the back-to-back frames. That window gives the activity for
                power and IR drop.
latency         A single hole in the last site row, filled in turn from the own reservoir, a spare
                at distance 1, a spare at distance 27 and the far reservoir, with counts equal to
                their thresholds and one below them. Prints move_latency_cycles.
framing         Broken frames of each kind (s_pix_tlast wrong within a row, at a row end and in the
                last pixel row of a site row, s_pix_tuser within a frame and at the second beat),
                stray beats and idle cycles between frames, one-cycle s_pix_tvalid gaps at every
                collision phase of the last pixel row and random gaps, with histogramming on.
                Checks every bin, the status words, the losses of the good frame after each broken
                one, and STATS_CLEAR.
backpressure    m_move_tready low for 200 to 1,499 cycles at a time with short open spells, so that
                the move queue fills and holds the pixel stream, over frames with many moves and
                losses and a change of TARGET_SEL and RES_COLS between frames. Checks that the pixel
                stream stalled, the words held stable while stalled and the loss log. Then two rows
                that lose all 32 atoms and plan no move, each queued ahead of three frame ends of
                frames broken at their first beat. The first waits behind a row whose moves are held
                by a stalled move stream and holds s_pix_tready low with no move waiting for 32
                cycles, the bound of the interface specification, section 2.2. The second reaches an
                empty queue, as in that section's example, and holds it low for 29.
apb             Register map, reset values and field limits, unmapped addresses, writes to
                read-only registers, every memory window while idle and during a frame, commands
                refused while the partition is off, the lock of the reference frame's mask and of
                the frame's own, a target change between frames that replanning with the new mask
                would turn into false losses, a broken frame and STATS_CLEAR.
resets          Each reset alone in mid-frame, the core reset also between frames, all three
                together, each at 80 ns, and the core reset and presetn in each cycle of an APB
                read and write. Every written word is checked to hold its old or its new value, and
                an access follows in the first cycle after each reset ends.
power           The six power-up orders of pmu_cal_ack, pmu_cal_rst_n and pmu_cal_iso, each followed
                by a power-down order, with partition accesses refused until STATUS.CAL_ON.
                Isolation, and pmu_cal_rst_n falling first, in mid-refit, with every threshold
                checked to be the old or the new one. Isolation in each cycle of a histogram read,
                the bins read as zero after each clear, and 255 one-beat frames that take
                HIST_FRAMES to its limit. Releases of the partition by each power control in
                turn, each followed by a frame 506 to 511 cycles later, whose first sampled
                frame must come at the same delay for all three controls.
review          The failing cases of the design review that the model can reproduce: the planner
                row of R3 and rows with a contested spare, reservoir fills and no spare, a dropped
                move (R7), histogramming in every frame with every bin compared (R1), RES_COLS of 0
                and 4 with TARGET_SEL changed between frames, the fit case of R4 written over APB,
                fitted thresholds that saturate, and a clear and a refit in one write.
frames_iso      Eight back-to-back frames with moves and losses while the partition is clamped and
                VDD_CAL is off. The partition is powered up once and then down in the order of the
                power sequence, and pmu_cal_iso stays high with pmu_cal_rst_n and pmu_cal_ack low.
                Checks every word, the loss log, pmu_cal_req low and the refusal of histogram
                accesses and of REFIT_START. Prints iso_start_ns and iso_end_ns around the frames,
                which give the activity for power and IR drop with the partition off.
counters        65,537 frames that break at their first beat, one a cycle, and a frame broken in its
                sixth beat. Checks every status word across the wrap of the frame number from 65,535
                to 0, FRAME_COUNT, FRAMING_ERRORS one short of its limit of 65,535 and held there,
                and STATS_CLEAR.
==============  ====================================================================================

The bench expects ID 0x4F524310. The reference model predicts THRESHOLDS_CHANGED where the bench's
script orders a store between two status words, as with thresholds loaded or written over APB
between frames, or a refit polled to REFIT_DONE before the next frame. It leaves the bit unpredicted
in the status words before, of and after a frame during which a store is made, in those of the
workload run's refit up to the word after REFIT_DONE is read, and in the first status word after a
refit cut by isolation or a partition reset. There the stream comparison masks the bit, as the bench
masks other untimed status bits. A monitor judges every status word from the ports alone, with a
word taken at the edge before it is first seen with m_move_tvalid high and an APB write to
THRESHOLDS stored between its setup phase and the edge at which PREADY is seen.

* A word must read 1 when a write that completed without PSLVERR lies wholly after the previous
  take.
* A word must read 0 when no write, no refit and no uncertain transfer overlaps the interval since
  the previous take or the core reset.
* A write that spans a take must be reported by one of the words taken while it ran or by the
  first after it.
* The bit is free from the setup of REFIT_START until a STATUS read shows REFIT_BUSY low and for 32
  core cycles after, and for 32 core cycles after a transfer that ends with PSLVERR, is abandoned
  by presetn or meets a core reset.

Besides, the workload run requires a status word taken during the refit to read 1. The apb run
sweeps a take across a THRESHOLDS write of an unchanged value in 64 steps of three one-beat frames.
Word A is held by m_move_tready low and released 0 to 15 core cycles after the write's setup, word B
waits behind it and word C follows the write. A must read 0 and exactly one of B and C must read 1,
and both outcomes must occur. After the workload's refit and each of the power run's two aborts
three dark frames follow, which any table judges alike, and the rule of the interface
specification, section 3.1, must find a round received after the end whose status words let it
count as settled. The first status word after a core reset must read 0 when no write follows. The
time of each run is given below.

The times below are Verilator's wall times in the sign-off bench check of run change-1, which ran
the bench of the Release 1.3 copy on a shared machine. The ten runs took 25.4 s together, within the
40 s that sign-off allows for twelve.

==============  ==========
Run             Time (s)
==============  ==========
workload        5.36
latency         1.09
framing         2.48
backpressure    1.87
apb             1.56
resets          1.48
power           3.48
review          3.68
frames_iso      1.78
counters        2.58
Total           25.35
==============  ==========

Sign-off repeats every run on the synthesized and the final netlists from random start states. No
run reaches the saturation of LOSS_COUNT at 65,535 or that of REFIT_CYCLES at 1,048,575. A site row
of 64 beats writes at most 32 loss entries, so LOSS_COUNT needs at least 131,070 cycles of frames to
saturate, more than the time that the bench's runs are given.

The project's own checks below cover what the bench cannot see. The rows of the fold hold the
folded sources to Release 1.3, and those of a metal-only change serve any change of section 12.
``make ci`` runs the fold's proofs, the power-up, isolation and repair proofs and the memory reset
check. ``make signoff`` runs the checks' cases,
the fold's comparison and the proofs about earlier releases beside its sign-off runs.

========================================  ==========================================================
Check                                     Content
========================================  ==========================================================
model self-test                           The reference model's planner, fit, histogram, framing and
                                          loss cases, among them those of R3, R4 and R7.
``scripts/check_clamps.py``               From a netlist and the UPF, that every partition output
                                          passes one clamp (sg13g2_and2_1, output on A), every data
                                          and control input one hold, the clock the partition's
                                          clock gate, and that the partition reset comes from the
                                          always-on synchronizer or, in test mode, its hold.
isolation simulation (``tests/iso``)      A four-state run of a netlist that powers the partition
                                          down and up with its outputs forced unknown while it is
                                          down, checks every clamp and port in each cycle, then
                                          shifts the always-on chains with the rail down. Its ID
                                          reads must return 0x4F524310.
reset simulation (``tests/reset4``)       A four-state run in which no control output is unknown
                                          after reset, on the RTL and on the netlists. Its ID read
                                          must return 0x4F524310. It also sends a frame broken at
                                          its first beat, whose status word must be known with
                                          THRESHOLDS_CHANGED 0.
``scripts/check_floorplan.py``            Utilization, keep-outs, pin sides, macro orientations,
                                          scan chains, routing layers and the spare groups
                                          (section 9.7) of the placed levels.
power-up proof (``tests/powerup``)        That orc_top without the write-back gate of section 7.2,
                                          the wire thr_write of THRESHOLDS_CHANGED and the memory
                                          reset and enable (section 4.1) is its Release 1.1 text,
                                          and two proofs on the whole top's
                                          RTL with every asynchronous clear acting at its level.
                                          cal_rst_n = 0 holds each clamped output at the value that
                                          the partition's reset forces, and in function mode no
                                          register, SRAM input or output port other than those
                                          that section 7.2 names takes a value from a clamped
                                          output while cal_rst_n has been low for two cycles.
``make fold-proofs`` (``tests/fold``)     On the folded RTL of rtl/. On orc_movelog with every input
                                          free, that bit 18 of every status word equals a store
                                          since the previous take, the take's own cycle included,
                                          that it is 0 after reset with no store, and that a held
                                          word keeps its bit and passes later stores to the next
                                          word. On the whole top, with the APB register file, the
                                          partition, its boundary and the SRAMs as black boxes with
                                          free outputs, the planner's plan data free, scan off and
                                          the core reset free after the first cycle, that at every
                                          threshold read of a row whose frame has not ended at most
                                          13 status words of earlier frames are not yet taken, and
                                          that every judged row was read before its frame ended. The
                                          whole top, partition included, is proved equal to the
                                          Release 1.3 copy (``make r13-copy``, section 12.8) on
                                          every output and SRAM input in every cycle from any start
                                          state that the two share, outside REVISION of an ID
                                          answer, with orc_cal_iso at its 303635d text, the
                                          register file, the fit fetch and the partition top at
                                          their 9afdd2a text, and the memory reset read as the
                                          core reset.
``make fold-proofs-cases``                Each proof run on a bad copy of the folded RTL, which it
                                          must refute at the property or output named, among them
                                          five of the flag, a queue that holds at 4 records, the
                                          rule with 12 open status words, and copies that change
                                          bit 8 of ID, bit 19 of the status word or the compare
                                          unit's table reads.
``make fold-compare``                     The folded bench, model and cases against those of Release
                                          1.3, taken from its commit with its patch applied. The
                                          bench may differ in its ID_VALUE line and in its own later
                                          changes, which a committed patch lists, the model in its
                                          ID and the self-test's two checks of it, and the cases in
                                          the nine words that carry the ID. Its cases
                                          (``make fold-compare-cases``) must fail on each of seven
                                          bad copies at the line named.
``make repair-proofs``                    The register file, the fit fetch and the core's reset
(``tests/repairs``)                       synchronizer against their text of commit 9afdd2a, from
                                          any shared state with free clocks. The three partition
                                          fields read 0 while the partition is not ready and
                                          nothing else changes, the fetch is unchanged until a
                                          clear meets a site between its two words and both words
                                          come from one side of a clear, and the memory reset is
                                          the core reset but for its assertion, which waits for a
                                          clk edge, with the memory enable equal to it. Its cases
                                          (``make repair-proofs-cases``) must be refuted at the
                                          property named.
memory reset check                        From a netlist and the kit's Liberty, that exactly eight
(``scripts/check_mem_reset.py``)          always-on SRAMs stand outside u_cal and that every flop
                                          with a reset whose output reaches one of their input
                                          pins through logic takes the memory reset, judged by the
                                          function of its RESET_B net, and the memory enable is
                                          the memory reset's function on a cell of its own.
``make metal-base-check``                 The rebuilt final databases, DEFs and undated GDS of both
                                          levels against a base's recorded digests (section 12.6).
                                          Its cases fail on a cell moved in the top's DEF or GDS, on
                                          a missing DEF and on an empty table, and pass a GDS that
                                          differs in its dates alone.
``make metal-change``                     The layout comparison of a change's final DEF with the
                                          base's, every component and the wiring of every net that
                                          the stage did not touch, clock nets included (section
                                          12.6). Its cases fail on a moved spare and a shifted clock
                                          wire, and the stage's own cases refuse a short on a
                                          touched pin and a routed net with another pin.
``make metal-masks``                      The mask list of section 12.7. Its cases fail on a GDS
                                          with one cell moved and on one with a TopMetal2 strap.
========================================  ==========================================================

The check against Release 1.1 is retired. It proved that Release 1.2 changed Release 1.1 only in the
revision field, whose tie cells read 0x01 as Release 1.1 did. The folded bridge reads 0x10 on
purpose, and every other module that differs from Release 1.1 differs from Release 1.0 too and is
proved against it by ``make equiv-release`` (section 11.3), which leaves the bridge open. On the
folded RTL the retired check failed at the bridge, refused orc_compare and orc_movelog for their new
port thr_write, and proved no module that ``make equiv-release`` does not. The proof of the Release
1.3 copy against Release 1.2 is retired too, because the repository's RTL no longer holds Release
1.2. Both of its sides are fixed in history, so its result stands as it was run for Release 1.3
(run release-1.3).

11.2 Bench figures
------------------

The bench prints the figures below, and sign-off reads them from the workload run and holds them to
their bounds. The measured column gives the workload run at FIT_LANES = 1. The latency run gives the
same move latency.

====================  ===========================================  ===================  ==========
Figure                Meaning                                      Bound                Measured
====================  ===========================================  ===================  ==========
frame_cycles          mean cycles from one frame's first beat to   at most 2,048        2,048
                      the next over the sustained run
move_latency_cycles   worst move latency of the measured frames    at most 12           10
                      (interface specification, section 3.3)
refit_cycles          cycles of one full refit in the sustained    44 x 1,024 /         41,021
                      run, from the command to the last            fit_lanes
                      write-back                                   (section 2.7)
fit_lanes             FIT_LANES as read from CAPABILITY over APB   recorded             1
====================  ===========================================  ===================  ==========

A refit of 41,021 cycles with one lane takes about 40 cycles per site. The bench of the Release 1.3
copy gives the same four figures (run change-1).

11.3 Synthesis results
----------------------

The RTL is frozen at commit b65a24f. The outline that 52% flat utilization gives is 1673.28 x
2509.92 um, a die area of 4,199,799 um2; the synthesized cells of that commit fill 52.3% of it
(check-floorplan). The freeze was first declared at commit 03e4f0d; commit b65a24f then replaced the
gate-built test-mode select of the partition reset with a kept multiplexer cell, because the
crossing check of the top found rst_n reaching the partition's reset pin in functional mode
(section 7.2).

Release 1.1 changed the RTL after the freeze, for power, at commit dcb5524, which puts clock
gates in front of the register banks that load less than every cycle (section 8). Every changed
module is proved equal to its Release 1.0 text with the gates read as load enables, except the
SRAM wrappers, whose read registers now hold between reads (``make equiv-release``). Synthesis of
that commit gives 24,798 cells at the top, built at high effort, and 8,457 in the partition, against
26,390 and 8,894 for the Release 1.0 RTL with the same tools. Release 1.2 adds the revision
field's tie cells (section 12.2). Synthesized afresh, that small change drew the whole top anew,
25,096 cells with 202 more in the planner, which it does not touch. The top is therefore built
like the synthesis of Release 1.1, whose operators it keeps where they are the same, and has
24,630 cells, and 24,608 with the write-back gate of section 7.2. The partition's netlist is
unchanged. The table below keeps the counts of commit
b65a24f, on which the planned size rests.

Both levels were synthesized at the slow corner with every register kept as written, as the
register-by-register equivalence check needs. The cell counts of each unit are given below at
FIT_LANES = 1, from the synthesis of commit b65a24f. The hold repair of section 10.2 is added as 1.5
cells per SRAM input pin, and the sum is the planned size of section 1.2.

========================================  ======  =========  =======  =======  ========  ==========
Unit                                      Cells   SRAM pins  Hold     Planned  First     Difference
========================================  ======  =========  =======  =======  ========  ==========
Pixel front end (u_fe)                    10,596  560        840      11,436   10,000    +1,436
Threshold compare (u_cmp)                 3,469   353        530      3,999    3,000     +999
Repair planner (u_plan)                   6,934   0          0        6,934    5,000     +1,934
Move and loss-log writer (u_mlw)          3,580   76         114      3,694    2,000     +1,694
APB register file (u_apb)                 1,449   0          0        1,449    2,000     -551
Boundary, reset synchronizers, top glue   353     0          0        353      200       +153
Calibration engine, one lane (u_cal)      8,890   560        840      9,730    8,000     +1,730
Total                                     35,271  1,549      2,324    37,595   30,000    +7,595
========================================  ======  =========  =======  =======  ========  ==========

The causes of the differences are given below. The hold allowance, 2,324 cells in all, was not
part of the first estimates, which were made before the SRAM hold figures were known.

========================  =====================================================================
Unit                      Cause
========================  =====================================================================
Pixel front end           Hold allowance of the four weight banks. The logic is 6% over its
                          estimate, because the 64 weight products and their sums are built from
                          half adders and gates, since the PDK has no full-adder cell.
Threshold compare         Hold allowance of three SRAMs. The logic is 16% over, with 1,194
                          registers, among them the read and write registers beside each SRAM
                          and the prefetched threshold, target and image rows.
Repair planner            All 31 distance rounds are unrolled in logic, each with its own take
                          and distance decision for the 32 sites, so that a row is planned every
                          cycle, and its two stages register 994 bits of row records.
Move and loss-log writer  The queue of planned rows that absorbs back-pressure on the move stream
                          holds 1,067 registers, which the first estimate did not foresee.
APB register file         Below its estimate, with 292 registers.
Boundary and glue         The 197 boundary signals of section 7.2, the reset synchronizers and
                          the wiring of the top.
Calibration engine        Hold allowance of the four histogram banks. A fit lane is about 5,100
                          cells, because the PDK has no full-adder cell and each lane forms two
                          products for every split, two square roots and a division.
========================  =====================================================================

The top level thus holds 27,865 cells with its hold allowance against its ceiling of 44,000, and
the partition 9,730 against 16,000 (section 10.3). The partition boundary alone (u_iso) is 241 cells
against its estimate of about 200.

The partition was synthesized with one to four lanes, which gives the totals below. The count of the
partition excludes its four SRAMs.

==========  ================  ==================  =====================  ==============
FIT_LANES   Partition cells   Partition and hold  Total of both levels   Over 30,000
==========  ================  ==================  =====================  ==============
1           8,890             9,730               37,595                 7,595
2           14,187            15,027              42,892                 12,892
3           19,945            20,785              48,650                 18,650
4           25,333            26,173              54,038                 24,038
==========  ================  ==================  =====================  ==============

FIT_LANES is therefore 1, the value nearest to 30,000 cells. A lane holds about 5,100 cells, because
the PDK has no full-adder cell and each lane forms two products for every split, two square roots
and a division.

11.4 Layout results
-------------------

The results of the placed and routed levels are kept in the README's results table, and the rows
below point there.

==============================  ===================  ======================================
Result                          Target               Measured
==============================  ===================  ======================================
orc_top cells                   at most 44,000       see the README's results table
orc_cal cells                   at most 16,000       see the README's results table
Flat utilization as placed      52%, within 1 point  see the README's results table
Worst setup slack, each mode    not negative         see the README's results table
Worst hold slack, each mode     not negative         see the README's results table
Static IR drop, each level      section 10.1         see the README's results table
Power, both levels              section 10.5         see the README's results table
orc_top function cells          section 10.5         see the README's results table
orc_top cells as placed         recorded             see the README's results table
Spare groups and their reach    section 9.7          see the README's results table
==============================  ===================  ======================================


========================
12 Metal-only changes
========================

The base can be changed in metal alone. A metal-only change keeps every cell of the base with its
master, place and orientation and changes only the wiring between cells, using the spares of
section 9.7 and the tie pairs of the revision field. The make targets of this section serve any
change on the current base. Release 1.3, the first such change, is the worked example of
section 12.8.

12.1 Layers
-----------

The layers that a change may alter are given below. The cells' own Metal1 shapes, the power grid and
the pins stay as they are.

====================  ===========  ==================================================================
Layers                Change       Content
====================  ===========  ==================================================================
Metal1 to TopMetal1   may change   signal wiring between cell pins, with the vias Via1 to TopVia1
Base layers           never        wells, implants, active area, poly and contacts, which form the
                                   cells
TopMetal2             never        the chip's straps, with TopVia2
====================  ===========  ==================================================================

A change routes on the flow's signal layers, Metal2 to TopMetal1, and reaches Metal1 only inside
the cells' pins.

12.2 Spares and revision
------------------------

A change is written as RTL first (section 12.5), and its netlist is proved equal to that RTL. Each
gate that it adds is taken from a free spare of the same kind in a group within reach of the logic
that it joins (section 9.7), and a register is a spare flop taken into use as section 9.8 shows.
Logic that no spare kind forms alone is built from the group's NAND, NOR, AOI, OAI, MUX, XOR and
inverter spares. A spare's inputs move from its tie nets to the function's nets, and its output gets
a new net. A net that would pass 8 loads, or whose length, slew or capacitance needs it, is driven
through a spare buffer. A function cell that the change takes out of use stays in place with its
output unconnected. Spare flops belong to the core clock and core reset of their level, so a change
that needs a register of pclk or of the APB reset has no spare flop for it.

A free spare of the right kind can still be unusable as it stands, because the base's route may
have run other nets over its unconnected output pin and left it no access point. The change then
takes another spare of the kind, or reroutes the covering net, which counts as touched.

The change writes its own spare map without the spares that it has used, and these count as
function cells from then on (section 10.5). A used spare keeps its name and its place in its group.
The group's other cells stay in the map, a flop that an opened gate now clocks included. The
floorplan check therefore takes the change's list of used spares besides its map. A used spare must
be absent from the map, is left out of the group's mix and of the tie rules, and counts as a
function cell. The GATE of a used spare gate must be driven by a used spare.

Each bit of REVISION, ID[7:0] (interface specification, section 4.5), is driven by one tie cell of
its own pair, one tie-high and one tie-low, in a wrapper that synthesis and layout keep. The other
tie of the pair drives nothing. The place stage puts each pair side by side, fixed and dont_touch,
in the row nearest the middle of the bit's loads in the pclk-side read logic, so a metal change
moves a bit by rewiring one short net. REVISION's high nibble counts the all-layer bases and its low
nibble the metal revisions on a base. Every released metal-only change steps the low nibble by one
from the revision of the layout that it is made on, so that software can tell which change a die
carries. This base reads 0x10, and its first change will read 0x11, with bit 0 moved from its
tie-low to its tie-high. The revision check (``scripts/check_revision.py --revision``) holds the
changed netlist to the change's REVISION, and the integration notes, section 10, give the revision
of each release.

12.3 Antennas
-------------

The new wires of a change can break an antenna rule, for example a net of about 250 um from a
spare to the gate that it drives. A violation is repaired only with one of the two spare diodes of
a nearby group, whose A moves from its tie net to the net at the input that it protects, or by a
change of layer that takes the long run of the net up to a higher metal close to that input. The
flow's own antenna repair inserts diode cells, which is a change of the base layers, and is not
used. The change stage's scratch route repairs antennas by a change of layer alone, its last
session fails on any violation that check_antennas finds (section 12.6), and the change's sign-off
runs the kit's antenna deck on its GDS.

12.4 Sign-off configuration
---------------------------

A change carries its own sign-off configuration for each level that it alters, and a level that it
leaves unchanged keeps its own. The configuration includes that level's locked limits unchanged, and
it names the design description of the change's source copy (section 12.5), the netlist
synthesized from that copy and the change's netlist, DEF and GDS. On a base that is signed off at
both speed grades, a change carries a configuration for each grade, and each includes only its own
grade's limits (section 13).

The [frozen] table compares the change's layout with the base, as given below, so that sign-off
fails on a changed cell, pin or outline and on any change of TopMetal2 or TopVia2. Its figures
cells_added, cells_removed, cells_resized and cells_moved must all be 0.

========  ===============================================================================
Key       Value
========  ===============================================================================
start     the base top's routed DEF, as its ECO stage writes it
keep      base_layers, pins and outline
layers    TopMetal2 and TopVia2
========  ===============================================================================

The layers entry lists the layers that must not change, so the layers that a change may alter
(section 12.1) are not named there. base_layers compares the cells, their masters and their places
but no layer, so TopMetal2 and TopVia2 are held by the layers entry alone. Listing Metal1 to
TopMetal1 there would fail every new wire.

The change's own targets stand in the configuration as goals beside the unchanged limits. They are
given below.

================  ==========================================================================
Goal              Bound
================  ==========================================================================
function_cells    the bar of section 10.5, counted with the change's spare map, so the placed
                  cells less the rows of that map and the 16 revision ties
power_mw          the bar of section 10.5 for both levels, counted as there, or of section
                  13.5 at the fast grade
nets_rerouted     at most the number of nets that the change stage lists as touched
                  (section 12.6)
================  ==========================================================================

The project's checks of section 11.1 that judge a netlist or a layout run on the changed top as on
the base, with the change's spare map, its list of used spares and, where a spare flop joins a
chain, its chain report. The revision check and the ID reads of the reset and isolation
simulations expect the change's REVISION. The targets of sections 12.6 and 12.7 end at the change's
layout, views and mask list, so the change brings the targets that run these checks and time its
own new paths, as Release 1.3 did.

12.5 Sources, model and bench
-----------------------------

The change's edits of the RTL, the reference model, the bench and the cases' generator are one
unified diff in eco/, with paths from the repository's root. A target of the change applies it
without fuzz to a copy of the committed rtl/, model/, tb/, tests/cases/, constraints/ and design
descriptions in the build folder, as Release 1.3's copy is made (section 12.8), and a patch that
does not apply stops make. The copy's cases are then generated by the copy's own generator. Sign-off
runs the bench from the project's root, so the copy's bench reads its cases from the copy, and the
copy's design description names the copy's files by paths from the root. The released sources and
the locked bench and cases stay as they are, so the lock still holds and make still rebuilds the
base.

The change's synthesis, its netlist proofs, its bench runs and its sign-off all start from the copy.
The copy is synthesized like the base's top, with the same file of operator choices. The change's
layout is made from the base's layout and not from this netlist, which serves only as the reference
of sign-off's equivalence check.

The copy's bench keeps every comparison of the locked bench and its runs, and expects the change's
ID. A changed field is checked where the ports decide it and masked where the model cannot give it.
A change adds at most two runs, since the bench must stay within sign-off's time for it (section
11.1), and the time of every run is recorded. The cases that the ports cannot set up, such as an
event in the cycle in which a status word is taken, are proved on the copy's RTL by formal
properties, each seen to fail on a bad copy. The copy's RTL is also proved equal to the released
RTL on every output in every cycle, outside the fields that the change alters and the REVISION
field of an ID read, so that an edit that reaches further fails.

12.6 Change stage
-----------------

A change is made by ``make metal-change EDIT=FILE DIGESTS=FILE`` on the base top's final routed
database, the one that its ECO stage writes. It starts only from the released base. make rebuilds
the base from its committed sources, and the base check (``make metal-base-check DIGESTS=FILE``),
which the stage runs first, compares the rebuilt final databases, DEFs and GDS of both levels with
SHA-256 digests. The digests are recorded by ``make metal-base-record`` from a build of a clean
clone of the base's release commit and committed in eco/. The GDS writer stamps the time into every
GDS, so each GDS is compared by a digest of its stream with the dates of its headers set to zero. No
digest of the current base has been recorded, since it is not yet released. The check's cases
(``make metal-base-check-cases``) record the build's own digests and must then fail on a cell moved
in the top's DEF or GDS, on a missing DEF and on an empty table, and pass a GDS that differs in its
dates alone.

The edit script (EDIT) holds one ``metal_move INSTANCE PIN NET`` a pin, and a net that does not
exist is made. The logic spares, the tie cells and the tie nets are dont_touch (section 9.7), and
the database refuses to connect or disconnect a pin of such a cell or net, so metal_move clears
dont_touch on the cell and on both nets for its own edit and sets it again after. The first session
runs the script on the base's database. Every cell keeps its master, place and orientation, and no
cell is added, removed or resized. The session derives the touched nets and the used spares from
the connections before and after the edit. A pin that leaves a net touches it, and so does a pin
that joins one. A touched net left without pins is removed with its wiring. The session fails on an
edit that touches no net or removes a net that still has pins, and on a touched net without exactly
one driver or with more than 8 loads where the base had fewer. A net without loads is allowed, as
the idle tie of a revision pair drives one.

An incremental global and detailed route on the routed database also moves the wires of
neighbouring nets and the clock trunks, whatever their wire type and even when they are marked
fixed. The stage therefore routes the touched nets in a scratch session. The touched nets lose their
wiring in a patched DEF, and a held copy of it draws every other net's wiring as special wiring,
which the router never moves. The held copy differs from the layout in three ways that the stage
allows for.

* The special-wire writer refuses a box whose sides are both odd, which the router's patches of
  5 nm can be. Such a box is drawn one grid step (5 nm) wider in the copy alone.
* Special wiring carries no non-default rule, so a new wire could run beside a clock trunk at the
  plain spacing. Each clock run of 1 um or more is drawn wider in the copy by the extra spacing of
  its rule.
* The router's rule check reads markers between held nets that the real layout does not have. The
  scratch session fails only on a marker on a touched net, and the spliced layout's own check must
  read none.

The scratch session routes the touched nets on Metal2 to TopMetal1, with the router's antenna repair
limited to a change of layer, and fails on an open. The routed wiring of the touched nets is then
spliced into the patched DEF, which becomes the change's final DEF. The splice refuses a routed net
whose pins differ from the patched DEF's.

The final DEF is compared with the base's. Everything before the nets (cells, pins, rows, tracks,
vias and special nets) must equal the base line for line, every net that the stage did not list
must keep its wiring, the clock nets included, and the nets that differ must be those listed. Any
difference fails the stage. The last session reads the final DEF and fails on any routing
violation, open or antenna violation. It writes the files below into build/metal/change/, and the
top's GDS is then merged with the partition's.

======================  ===========================================================================
File                    Content
======================  ===========================================================================
final.def, final.odb    the changed top, the patched DEF with the touched nets' wiring spliced in,
                        and the database read from it
final.v                 the changed netlist
final_slow.spef,        parasitics of each corner, extracted as the base's ECO stage extracts them
final_typ.spef,
final_fast.spef
final.gds               the top's GDS merged with the partition's, as the base's
spare_map.tsv           the spare map less the spares that the change uses
spares_used.txt         the spares whose pins the edit moved, one a line
touched_nets.txt        every net that the edit touched, one a line
reports/                the comparison with the base, the rule checks of the scratch route and of
                        the final layout, the antenna check, and the changed top's timing at the
                        slow and fast corners
======================  ===========================================================================

The stage's cases run on the current base. ``make metal-route-cases`` requires the stage to pass an
edit in which a spare inverter drives two other spares of its group, with exactly its three nets
touched, the scratch route to refuse the same edit with a VSS box over a touched pin, and the splice
to refuse a routed net with another pin. ``make metal-compare-cases`` requires the comparison to
fail on a base DEF with one spare moved and one clock wire shifted.

12.7 Mask list
--------------

``make metal-masks`` compares the top's merged GDS of the base and of the change, the partition
included, layer by layer after flattening. It writes every layer that differs, named by the kit's
layer names, with the count of XOR polygons on it. Only the drawing, pin and text datatypes of
Metal1 to TopMetal1 and Via1 to TopVia1 may differ. A difference on any other layer, TopMetal2 and
TopVia2 included, fails it. Its cases (``make metal-masks-cases``) must list no layer for the base
against itself, pass a copy rewired in metal, and fail a copy with one cell moved and one with a
TopMetal2 strap. The list goes into the hand-off as the masks that the change needs, and the
integration notes, section 10, give it.

12.8 Release 1.3
----------------

Release 1.3 (commit 4de6f56) was the first metal-only change, made on the Release 1.2 top with the
partition unchanged. It added THRESHOLDS_CHANGED in bit 18 of the status word (interface
specification, section 3.1), because a refit writes thresholds back while frames keep arriving and
the move sequencer had no marker that the table had settled. It stepped REVISION from 0x01 to 0x02
by moving bit 0 to its tie-low and bit 1 to its tie-high. The flag is spare_g03_flop0 behind its
opened gate, taken into use as section 9.8 shows, with a NOR2, an AOI21, a MUX2 and two inverters of
the same group as its logic. A spare buf_4 of group 5 drives the table write enable on its run of
594 um to group 3, 561 um of it on Metal5, and a spare buf_4 of group 3 holds the flag's scan input
for hold.

Its patch of the sources, the digests of the Release 1.2 base, its change stage and its sign-off
configurations are kept at commit 4de6f56, and ``make release`` on a clean clone of that commit
rebuilds the Release 1.2 base, checks it against those digests, makes the change and signs it off.
No digest had been recorded when Release 1.2 was released, so they were taken from a build of a
clean clone of its commit, f6ff92b. The current sources carry the function of Release 1.3 with
REVISION 0x10, and ``make r13-copy`` still makes its patched copy of the sources from its commit
for the fold's proofs and comparison (section 11.1).

The figures of the change are given below. Run change-1 is the change judged in the working build,
and run release-1.3 is ``make release`` on a clean clone of commit 4de6f56, which gave the same DEF
and netlist.

===========================================  ==================================================  ===========
Figure                                       Release 1.3                                         Run
===========================================  ==================================================  ===========
Nets touched, spares used                    24 nets, 9 spares of groups 3 and 5                 change-1
Nets rerouted, sign-off frozen               23, the 24 listed less the two idle revision nets,  release-1.3
                                             which carry no wiring, and with spare_g03_closed,
                                             which is removed
Cells added, removed, resized, moved         0, 0, 0, 0                                          release-1.3
Clock nets equal to the base                 1,640 of 1,640, and every untouched net             release-1.3
Wire and vias added                          1,440 um on Metal2 to Metal5, 63 vias on Via1 to    change-1
                                             Via4, nothing on TopMetal1
Layers changed, mask list                    Metal2 to Metal5 and Via1 to Via4                   release-1.3
Antenna violations                           0 in check_antennas and in the kit's deck, so no    release-1.3
                                             spare diode was used
Function cells at the top                    35,948 against the bar of 36,000 then in force      release-1.3
Power, both levels, typical                  32.91 mW                                            release-1.3
Setup and hold at the top                    +0.189 ns and +0.105 ns                             release-1.3
Base check                                   6 of 6 digests equal                                release-1.3
Layout stage, antenna deck                   48 to 84 s on 8 threads, about 25 minutes on 4      change-1
                                             threads
Whole release                                64 minutes, SIGNOFF PASS at both levels             release-1.3
===========================================  ==================================================  ===========

The change found the faults below, and the rules that they gave stand in the sections named.

* spare_g03_aoi0 had no access point on its output, because the base's route ran other nets over
  the unconnected pin, and spare_g03_aoi1 of the same group was taken instead (section 12.2).
* The spare gate's test enable was first left on its tie. Every flop of chain 0 shifted, but the
  scan shift check failed the chain because a clock gate on its clock path did not take scan_en.
  It passed once the pin moved to a scan enable leaf 35 um away, which then had 7 loads
  (section 9.8).
* The first scratch route ran the table write enable beside a clock net on Metal5 for 130 um at
  half the clock's spacing, because special wiring carries no non-default rule. Clock runs are
  therefore drawn wider in the held copy (section 12.6).
* The special-wire writer refused boxes of the router's patches whose sides were both odd, so
  such a box is drawn one grid step wider in the held copy (section 12.6).
* The database refused to move pins of the dont_touch spares and tie nets, so each edit clears
  dont_touch for itself and sets it again (section 12.6).
* Without the list of used spares the floorplan check failed on the nine cells of the spare
  pattern that the change's map lacked and on a gate whose GATE had left its flop0's Q
  (section 12.2).


==========================
13 Fast grade, 125 MHz
==========================

Release 2.0 signs off one layout at two speed grades. The standard grade is the 115 MHz of the
earlier sections. The fast grade runs the core clock at 125 MHz (8.000 ns) and differs from it in
the core period alone. The modes, the uncertainty of 0.26 ns for setup and 0.05 ns for hold, the 5%
on-chip variation, the port budgets in ns from the mean clock arrival at the port registers, the
APB clock of 50 MHz, scan shift at 25 MHz, the outline, the supply taps, the layers and the IR
shares are those of sections 3, 9 and 10. Each grade has its own locked limits and sign-off
configuration, and only its own limits are included there.

13.1 Period and budgets
-----------------------

The constraints of both levels hold each grade's core period once, in a table chosen by the
variable SPEED_GRADE (115 or 125). Sign-off's configuration of the fast grade sets it in every
mode, and make passes it to synthesis and to every layout stage as ``make SPEED_GRADE=125``.
Without it the standard grade applies, and the constraints as read are then identical to those of
Release 1.3 in every mode of both levels, except that capture bounds the paths from rst_n and
presetn by the core period, where Release 1.3 took the shift period (section 3). The figures that
follow from the period are listed below.

===================================================  ==========  ==========
Figure                                               115 MHz     125 MHz
===================================================  ==========  ==========
Core period (ns)                                     8.695       8.000
Register to register after setup uncertainty (ns)    8.435       7.740
Bound on the clk and pclk crossing, and on the       8.695       8.000
resets outside shift (ns, without clock latency)
Partition inputs arrive after the edge, 30% (ns)     2.609       2.400
Partition outputs stable before the edge, 35% (ns)   3.043       2.800
Frame of 2,048 cycles (us)                           17.81       16.38
===================================================  ==========  ==========

The port budgets stay 3.5 ns for the pixel stream, 3.9 ns for the move stream, 4.4 ns for the power
controls and 10 ns for APB and, in shift, the test ports. The bench's figures are counted in cycles
and are the same at both grades: at most 12 cycles of move latency, 2,048 cycles a frame and at
most 44 fit cycles a site a lane. The fast grade's design description runs the bench with
+period_ns=8.0.

13.2 SRAM read budget
---------------------

Read data is registered at the macro's DOUT pins (section 6). The access time below is read from
the kit's Liberty at the slow corner by bilinear interpolation of cell_rise and cell_fall, at a
clock slew of 0.10 ns and a DOUT load of 0.005 pF (one scan flop's D pin and a short wire), and
taken with the 5% late derate. The SRAM clock pins see 0.055 to 0.092 ns of slew at the slow corner
(run trial-125-1), and over 0.055 to 0.10 ns the access moves by less than 0.02 ns. What remains
after the uncertainty and a register setup of 0.34 ns is the room for the wire from DOUT to the
register and for any clock difference between macro and register.

=====================  =========  ===========  ================  ================
Macro                  Access     Derated      Room at 115 MHz   Room at 125 MHz
                       (ns)       (ns)         (ns)              (ns)
=====================  =========  ===========  ================  ================
512x64 (weights,       6.464      6.787        1.308             0.613
histograms)
512x32 (loss log)      6.429      6.750        1.345             0.650
256x64 (thresholds,    5.201      5.461        2.634             1.939
targets)
256x32 (occupancy)     5.176      5.435        2.660             1.965
=====================  =========  ===========  ================  ================

A register 0.5 mm from the pins (0.030 pF on DOUT, as the loss log in run trial-125-1) makes the
512-word access 6.82 ns derated, and every buffer between DOUT and the register is spent from the
room above. A 512-word read at 125 MHz therefore has a register at its pins, with one short wire
and no buffer.

13.3 Enables' setup against a macro clock lead
----------------------------------------------

A macro clock that leads its read registers by a time L adds L to the read path's slack, takes L
from the setup of every macro input and relaxes their hold by L. The input constraints below are
read from the same Liberty at the slow corner, at a clock slew of 0.10 ns and data slews of 0.03
to 0.20 ns, in ns.

======================  ===============  ===============
Pins                    Setup            Hold
======================  ===============  ===============
A_MEN                   0.26 to 0.54     0.28 to 0.44
A_WEN                   0.25 to 0.53     0.27 to 0.44
A_REN                   -0.14 to 0.21    0.32 to 0.47
A_ADDR                  -0.80 to -0.50   0.61 to 0.91
A_DIN, A_BM             -0.94 to -0.59   0.70 to 1.06
======================  ===============  ===============

With a lead of at least 0.4 ns, an enable launched at the mean clock arrival must reach its pin
within 8.000 - 0.4 - 0.26 - 0.54 = 6.80 ns at 125 MHz, less the clock-to-output of its register.
The lead falls with the tree's delay at the fast corner, so hold is checked there with the fast
corner's own lead. In run trial-125-1 a lead of 0.48 to 0.57 ns at the slow corner was 0.18 to
0.23 ns at the fast one. The worst enable was the loss log's A_WEN, 24 levels from the move queue,
at +1.307 ns without the lead and +0.668 ns with it. The SRAM inputs' hold rose from +0.213 to
+0.737 ns at the slow corner and from +0.085 to +0.286 ns at the fast corner.

13.4 Synchronizer MTBF
----------------------

The mean time between failures of a two-flop synchronizer is

    MTBF = exp(t_r / tau) / (T_w * f_c * f_d)

with t_r the resolution time, tau the first stage's resolution time constant, T_w its window,
f_c the capturing clock and f_d the rate of changes at its input. tau and T_w come from a transient
simulation of the kit's schematic netlists of sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1 with the slow
models at 1.08 V and 125 C, rising and falling data, and a fit of clock-to-output against the
data's distance from the metastable point over 4.6e-17 to 2.2e-12 s. It gave tau of 104.0 to
111.4 ps and T_w of 20.1 to 38.7 ps, and the figures below take tau = 111.4 ps and T_w = 40 ps.
These rest on a schematic netlist without layout parasitics, so they are estimates. t_r is the
setup slack of the path from the first stage to the second at the slow corner, with derates and
uncertainty, in run trial-125-1 at 125 MHz, and 0.695 ns more at 115 MHz for the synchronizers in
clk. The input rates are upper bounds: one change in two pclk periods for the request and the APB
side's up flag, one in two clk periods for the acknowledge and the core side's up flag, and one in
80 ns for a reset release.

=============================  =====  ======  ========  ===================  ===================
Synchronizer                   Clock  f_d     t_r at    MTBF at 115 MHz      MTBF at 125 MHz
                                      (MHz)   125 (ns)  (years)              (years)
=============================  =====  ======  ========  ===================  ===================
u_apb.u_core.u_req_sync        clk    25.0    6.496     3e15                 5e12
u_apb.u_core.u_apb_up_sync     clk    25.0    6.890     1e17                 2e14
u_core_rst_sync                clk    12.5    7.020     6e17                 1e15
u_apb.u_bridge.u_ack_sync      pclk   62.5    19.015    over 1e60            over 1e60
u_apb.u_bridge.u_core_up_sync  pclk   62.5    19.033    over 1e60            over 1e60
u_apb_rst_sync                 pclk   12.5    19.014    over 1e60            over 1e60
=============================  =====  ======  ========  ===================  ===================

u_iso.u_rst_sync takes its input from flops in clk and sees no asynchronous change. The shortest
MTBF, of the APB request into clk, falls by a factor of about 600 at the fast grade and stays above
1e12 years.

13.5 Release 2.0 bars
---------------------

The power over the sustained frames of the bench's workload, at the typical corner and for both
levels together, is bounded by one energy a frame at both grades. 33.0 mW over a frame of 17.81 us
at 115 MHz is 587.7 nJ, and the same energy over 16.38 us at 125 MHz is 35.9 mW. The bars are
listed below. Function cells are counted as in section 10.5.

====================================================  ===========  ===========
Bar                                                   115 MHz      125 MHz
====================================================  ===========  ===========
Power, sustained frames, typical, both levels         33.0 mW      35.9 mW
Function cells of the top                             37,000       37,000
Setup and hold, every mode and corner                 as locked    as locked
====================================================  ===========  ===========

Run trial-125-1 measured no power. The flow counted 35,580 function cells at the top's global
route and 35,788 after a repair round on the routed trial, before the finish and ECO stages, so
these are estimates of sign-off's count.

13.6 Timing at 125 MHz
----------------------

Run trial-125-1 took both levels of the Release 1.3 RTL through clock trees and global routing at
8.000 ns with the floorplan and settings of the standard grade, and the top on through a routed
trial. The partition met sign-off's setup at +0.285 ns and hold at +0.124 ns. The top's worst
paths by class at the slow corner on the routed trial's extracted parasitics, and the fixes planned
for the second step, are listed below. The top's paths to and from the partition rest on the
partition's timing view.

==================================  ========  =====================================================
Class                               Slack     Planned fix
                                    (ns)
==================================  ========  =====================================================
pmu_cal_iso to the partition's      -0.428    pmu_cal_iso and pmu_cal_rst_n each pass one flop by
clock gate enable                             their pins: one more cycle of isolation response,
                                              none of the 12-cycle latency, about +3.9 ns
pmu_cal_iso through the clamps to   -0.166    the same register stage, about +3.5 ns
the APB response and write-back
pmu_cal_rst_n to the clock gate     -0.352    the same register stage
512-word SRAM reads                 +0.089    read registers placed at the DOUT pins, about +0.5
                                              ns; a macro clock lead of 0.5 ns as the second choice
256-word SRAM reads                 +0.197    read registers at the pins, about +1.6 ns on the
                                              occupancy images
Pixel and move inputs               +0.265    layout of the s_pix_tvalid and m_move_tready fanout
Planner                             +0.551    under watch; a fourth stage spends one reserve cycle
Front end, product sums             +1.274    none
Partition                           +0.285    none
Crossings                           +4.152    none
==================================  ========  =====================================================

With the register stage, the clamps close one cycle after pmu_cal_iso rises. VDD_CAL may still be
switched off four clk cycles after it (integration notes, section 2), because only pass takes the
new register and the partition reset keeps its timing (section 7.3). The clock tree gave 2.25 to
2.86 ns of insertion at the slow corner, against 2.00 to 2.59 ns in Release 1.2, and is to be
designed from the floorplan.

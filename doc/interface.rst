#########################################
Millinery-ORC Interface Specification
#########################################

Millinery-ORC receives images on a 128-bit AXI4-Stream slave and sends repair moves on a 64-bit
AXI4-Stream master, both in the core clock domain. It is configured and read through an APB3 slave
on its own clock, and it exchanges a handshake with the chip's power controller for its switched
calibration partition. This document gives what is seen at these ports and in the registers. The
function behind them is given in the specification.

The document describes the base of Release 2.0. Its status word carries THRESHOLDS_CHANGED
(section 3.1), and it reads REVISION 0x10 (section 4.5). The integration notes, section 10, tell
it apart from the earlier releases.


===========
1 Ports
===========

The ports of orc_top are listed below by interface. Inputs marked clk or pclk are timed
synchronous inputs of that clock.

==============  ============  ====  =====  =========  ==================================================
Port            Interface     Dir   Width  Clock      Function
==============  ============  ====  =====  =========  ==================================================
s_pix_tdata     Pixel         in    128    clk        eight pixels of one pixel row
s_pix_tvalid    Pixel         in    1      clk        beat valid
s_pix_tuser     Pixel         in    1      clk        first beat of a frame
s_pix_tlast     Pixel         in    1      clk        last beat of a pixel row
s_pix_tready    Pixel         out   1      clk        the block takes the beat
m_move_tdata    Move          out   64     clk        move word or status word
m_move_tvalid   Move          out   1      clk        word valid
m_move_tlast    Move          out   1      clk        status word, last word of a round
m_move_tready   Move          in    1      clk        the move sequencer takes the word
paddr           APB           in    16     pclk       byte address, bits 1:0 ignored
psel            APB           in    1      pclk       select
penable         APB           in    1      pclk       access phase
pwrite          APB           in    1      pclk       write
pwdata          APB           in    32     pclk       write data
prdata          APB           out   32     pclk       read data, 0 on a write or an error
pready          APB           out   1      pclk       transfer complete
pslverr         APB           out   1      pclk       transfer refused, valid with pready
pmu_cal_iso     Power         in    1      clk        high: partition isolated
pmu_cal_rst_n   Power         in    1      clk        low: partition reset
pmu_cal_ack     Power         in    1      clk        high: VDD_CAL is up
pmu_cal_req     Power         out   1      clk        request for VDD_CAL, CONTROL.CAL_REQ
clk             Clock, reset  in    1                 core clock, 115 MHz
pclk            Clock, reset  in    1                 APB clock, 50 MHz, asynchronous to clk
rst_n           Clock, reset  in    1                 core reset, low active, asynchronous assertion
presetn         Clock, reset  in    1                 APB reset, low active, asynchronous assertion
test_mode       Test          in    1      static     high in scan shift and capture
scan_en         Test          in    1      clk, pclk  high in scan shift
scan_in         Test          in    16     clk, pclk  chain inputs, chain n on bit n
scan_out        Test          out   16     clk, pclk  chain outputs, chain n on bit n
==============  ============  ====  =====  =========  ==================================================

Vector bits are numbered from 0, and bit 0 is the least significant.


==================
2 Pixel stream
==================

2.1 Beats and frames
--------------------

A beat carries eight unsigned 16-bit pixels of one pixel row, pixel k (0 to 7) in
s_pix_tdata[16k+15:16k]. Beat b (0 to 15) of a pixel row holds pixels x = 8b + k. A frame is 128
pixel rows of 16 beats, 2,048 beats in all, sent from row 0 onwards. s_pix_tuser is high on the
first beat of a frame, and s_pix_tlast is high on beat 15 of each pixel row. A beat is taken in a
cycle in which s_pix_tvalid and s_pix_tready are both high.

Each frame start takes the next frame number. The first frame after a core reset is frame 0, and
the numbers count up in 16 bits, so frame 65,535 is followed by frame 0. Broken frames take numbers
in the same way as good ones.

2.2 Flow control
----------------

s_pix_tready is low during a core reset and rises within 16 core cycles after the reset is released,
once the front end has loaded its first weights. From then on it is a register loaded in every cycle
with the inverse of the move queue's hold condition. The queue holds when it stores two planned
rows, or three or more records of rows and frame ends together. s_pix_tready therefore falls one
cycle after the queue reaches that level and rises one cycle after it drops below it. The queue
fills under back-pressure on the move stream, or when a frame breaks so early that its frame end
follows the previous one within the bound of the specification, section 5.1. A queued row leaves the
queue once its moves have been sent and its losses written to the loss log, one entry per cycle, so
the queue can also stay full while m_move_tvalid is low: a row of 32 losses and no moves followed by
three frame ends in consecutive cycles holds s_pix_tready low for 30 cycles, 29 of them with
m_move_tvalid low. After the last cycle in which a move word waits with m_move_tready low,
s_pix_tready rises within 32 cycles in which m_move_tvalid is low, the time that a row takes to
write its 32 losses.

s_pix_tready does not depend on s_pix_tvalid, and beats outside a frame are taken at full rate. The
source may leave any number of cycles between beats.

2.3 Framing
-----------

The front end is either idle or within a frame at position (y, b), the pixel row and beat that it
expects next. A beat is handled as follows.

1. Idle. A beat with s_pix_tuser low is dropped without notice. A beat with s_pix_tuser high starts
   a frame at position (0, 0).
2. Within a frame, a beat with s_pix_tuser low continues the frame when s_pix_tlast is high on
   beat 15 of a row and low on the other beats. The frame ends good with beat (127, 15), and the
   front end is then idle.
3. A beat with s_pix_tuser high within a frame breaks the frame and starts a new frame at position
   (0, 0).
4. A beat whose s_pix_tlast does not match its position breaks the frame. The beat is discarded,
   and the front end is idle until the next beat with s_pix_tuser high.

A beat with both s_pix_tuser and s_pix_tlast high starts a frame and breaks it at its first beat.
That frame takes a frame number, is counted in FRAMING_ERRORS and counts as sampled when sampling
was on (specification, section 2.6). Its round holds only its status word. A beat with s_pix_tuser
high and s_pix_tlast low at position (0, 0) is a normal frame start.

A broken frame is counted in FRAMING_ERRORS. Its round holds the moves of the site rows completed
before the breaking beat and ends with a status word with FRAMING_ERROR set. The rows that the
frame still produces and its effect on the reference image are given in the specification,
sections 2.4 and 2.5.


==================
3 Move stream
==================

3.1 Words
---------

Each word is one move or one status word. A move word has m_move_tlast low and the fields below,
with all other bits 0.

=======  ========  ==============================================================================
Bits     Field     Meaning
=======  ========  ==============================================================================
4:0      SRC_COL   column of the atom to move
12:8     DST_COL   column of the hole
20:16    ROW       site row of the move
25:24    KIND      0: spare in the row, 1: reservoir at the hole's own end, 2: reservoir at the
                   far end
47:32    FRAME     number of the frame
63       TYPE      0 in a move word
=======  ========  ==============================================================================

The status word ends a round. It has m_move_tlast high and the fields below, with all other bits 0.

=======  ==================  ====================================================================
Bits     Field               Meaning
=======  ==================  ====================================================================
15:0     FRAME               number of the frame
16       FRAMING_ERROR       the frame broke (section 2.3)
17       NO_REFERENCE        no reference frame, so losses were not checked
18       THRESHOLDS_CHANGED  the threshold table was written after the previous status word was
                             taken, up to the take of this one
42:32    UNFILLED            holes left unfilled in the frame's completed rows, 0 to 1,024
58:48    LOSSES              losses found in the frame's completed rows, 0 to 1,024
63       TYPE                1 in a status word
=======  ==================  ====================================================================

A status word is taken in the cycle in which it is loaded into the move output register, which is
the cycle before it first appears on m_move_tdata with m_move_tvalid high. It is loaded when it
reaches the head of the move queue while the output register is empty or hands its word over in that
cycle. THRESHOLDS_CHANGED is 1 when at least one store into the threshold table took place in the
cycles after the take of the previous status word, up to and including the cycle in which this
status word is taken. For the first status word after a core reset the cycles are counted from the
release of the reset.

A store is a cycle in which the compare unit writes the threshold table. Two sources make stores: a
refit's write-back of a site whose fit did not fail, and an APB write to the THRESHOLDS window. A
failed site writes nothing and is not reported. A store is reported even when it leaves the stored
value unchanged. An APB write to THRESHOLDS stores in one core cycle after the setup phase of its
transfer and before PREADY rises, so a status word taken while the transfer runs may report it, and
the next status word reports it otherwise. A write that meets a reset (section 6.2) may store or
not, and a store that it makes is reported like any other. A refit's last store takes place no later
than the first core cycle in which STATUS.REFIT_BUSY is 0, whether the refit ends or is aborted, so
a STATUS read that shows REFIT_BUSY low completes after every store of the refit. In a move word
bit 18 is ROW[2].

The cases below follow from this definition.

=================================  =================================================================
Case                               THRESHOLDS_CHANGED
=================================  =================================================================
A store in the cycle in which a    Reported in that status word, and not in the next one unless a
status word is taken               further store follows. Every threshold read from that cycle on
                                   sees the stored value.
A status word held in the output   Keeps the value that it had when it was taken. Stores made while
register by m_move_tready low      it waits are reported in the next status word.
A broken frame                     Its status word, with FRAMING_ERROR set, carries the bit like any
                                   other and counts as one status word in the rule below. A frame
                                   broken at its first beat has a round of its status word alone.
A core reset                       The record of stores is cleared, and no store takes place while
                                   the core is in reset. Status words not taken before the reset are
                                   lost, and with them the stores that they would have reported.
                                   The first status word after the release reports the stores since
                                   the release. A THRESHOLDS write whose transfer met the reset may
                                   still store after the release (section 6.2), and that word then
                                   reads 1.
The partition powered down or      Write-backs stop at the clamps. A write-back whose handshake
reset during a refit               completed before the clamps closed is stored whole and reported
                                   like any other (section 6.2). The refit is aborted (section 4.4).
A refit restarted by REFIT_START   The restarted refit's write-backs are new stores, so the bit
                                   reads 1 again in the status words taken while it runs.
=================================  =================================================================

The bit reports when the table was written, not which rounds a store acted on. The thresholds of a
site row are read by a prefetch early in the row (specification, section 5.2), and rows of later
frames are judged while earlier status words still wait in the move queue. A store reported in
status word w can therefore act on rounds w to w + 13, and never on a round before w. Rounds from
w + 14 on are judged wholly with it. The rule below tells the move sequencer, from the status words
alone, which rounds were judged with one table. Status words are counted in the order in which
they are received since the last core reset, broken frames included.

1. Round f was judged with one table, the table as it stood when status word f - 14 was taken, if
   THRESHOLDS_CHANGED is 0 in status word f and in the 13 status words before it, or in every
   status word since the core reset where there are fewer.
2. If the last status word before f with FRAMING_ERROR 0 is word f - k, with k at most 13, it is
   enough that the bit is 0 in words f - k to f. In a stream of good frames (k = 1) the bit must be
   0 in words f - 1 and f, and a store reported in word w acts on rounds w and w + 1 only.
3. After a refit ends or is aborted, and with no APB write to THRESHOLDS while it ran or since,
   round f was judged wholly with the refit's last table if status word f was received after
   STATUS.REFIT_DONE or STATUS.REFIT_ABORTED was read set, and the bit is 0 in the words that rule
   1 or 2 names and in word f + 1. Word f + 1 is needed because word f may have been taken before
   the refit's last write-back and then held by m_move_tready low.

The rule follows from the depth and the hold of the move queue (specification, section 5.1). The
pixel stream is held while the queue stores two rows or three records, so when the first beat of a
site row is taken at most two records wait in the queue. At most 11 more frame ends can be on their
way from the front end, because a frame end reaches the queue 10 cycles after its breaking beat and
frames broken at their first beat can end in every cycle. At every threshold read for a row of frame
f, at most 13 status words of earlier frames are therefore not yet taken. A row's thresholds are
read at the edges 7 to 14 after the handshake of its first beat, before the frame's end exists, so
every read for round f comes before status word f is taken. All reads of round f thus fall between
the takes of words f - 14 and f, and a read sees every store of its own cycle and the cycles before.
A bit of 0 in words f - 13 to f means that no store took place in that span. A good frame sends its
32 rows through the queue behind the status word of the frame before it, so that word has been taken
before the first row of any later frame begins, which gives rule 2.

The two facts behind rule 1, at most 13 status words of earlier frames open at every threshold read
and every read of a round made before its status word is taken, are proved on the RTL of the top of
Release 1.3 (specification, section 11.1). Rule 2 and rule 3 are derived from them as given here
and are not proved.

3.2 Rounds
----------

Each frame that starts gives one round. The round holds the moves of the frame's completed rows
with rows in ascending order and, within a row, moves in ascending DST_COL, followed by one status
word. A row with no moves sends nothing. Moves leave while the frame is still arriving, and the
status word follows the last move of the round. m_move_tdata and m_move_tlast are stable while
m_move_tvalid is high and m_move_tready is low. A core reset ends the round in progress without its
status word.

The status word of frame f is the only marker of the end of round f. The rules that the move
sequencer keeps are given in the integration notes, section 6.

3.3 Move latency
----------------

The move latency of a frame is counted in rising edges of clk after the edge that completes the
handshake of the frame's last pixel beat, up to and including the first edge at which m_move_tvalid
is seen high with a move of site row 31. A move word that the output register takes at the ninth
edge is seen at the tenth, so its latency is 10. With m_move_tready held high and the move queue
empty, the latency must be at most 12 in every frame whose last site row has a move. The pipeline
behind this figure is given in the specification, section 5.2.


============================
4 Register interface
============================

4.1 Protocol
------------

The register interface is an APB3 slave with PREADY and PSLVERR. Accesses are 32-bit words,
paddr[1:0] are ignored, and there is no byte strobe. Each transfer has at least one wait state,
and transfers that reach the core cross the clocks through a four-phase handshake. Besides the
crossing, a WEIGHTS access waits at most 16 core cycles for the weight prefetch. A HISTOGRAMS
access waits for a running histogram clear (at most 512 core cycles), then behind the sample
updates and fit reads (section 8.4) for at most 19 core cycles with one fit lane, 23 with two, 26
with three and 28 with four. Its path through the partition adds 4 core cycles to a write and 6 to
a read, so outside a clear and with one fit lane the core answers a HISTOGRAMS write at most 23 and
a read at most 25 core cycles later than a register access. Every transfer completes within the
crossing and these waits.

ID and CAPABILITY are answered on the pclk side. All other addresses need the core. A transfer
completes with PSLVERR in these cases:

* the address is unmapped
* the address needs the core while the core is in reset
* the address needs the partition while the partition is not ready (section 7)
* a write to a target mask in use (section 8.1)
* a COMMAND write with REFIT_START or HIST_CLEAR set while the partition is not ready
* a transfer that meets a reset (section 6.2)

A transfer with PSLVERR reads 0, and it has no effect unless section 6.2 says otherwise. Writes to
read-only registers and to COMMAND bits above 2 are ignored and complete without error. A write
reads 0. Unused bits of a register read 0.

4.2 Register map
----------------

The registers are listed below at their byte addresses. All addresses from 0x0000 to 0x0FFF that
are not listed are unmapped.

======  ==============  ======  ============  =====================================================
Offset  Name            Access  Reset         Contents
======  ==============  ======  ============  =====================================================
0x0000  ID              RO      0x4F524310    block identifier and revision
0x0004  CAPABILITY      RO      FIT_LANES     build parameters
0x0010  CONTROL         RW      0x00000020    target, reservoirs, sampling, power request
0x0014  COUNT_SHIFT     RW      0x00000008    count scale
0x0018  HIST_CONFIG     RW      0x000C0000    bin base and width
0x001C  COMMAND         WO      (reads 0)     refit, clear and statistics commands
0x0020  STATUS          RO      (see below)   partition, refit, clear and frame state
0x0024  FRAME_COUNT     RO      0x00000000    last frame started
0x0028  FRAMING_ERRORS  RO      0x00000000    broken frames
0x002C  LOSS_COUNT      RO      0x00000000    losses logged
0x0030  LOSS_POINTER    RO      0x00000000    loss-log write index
0x0034  UNFILLED        RO      0x00000000    unfilled holes of the last round
0x0038  FIT_FAILS       RO      0x00000000    fit failures of the current or last refit
0x003C  REFIT_CYCLES    RO      0x00000000    length of the last refit
0x0040  HIST_FRAMES     RO      0x00000000    frames sampled since the last clear
0x0044  REF_SLOT        RO      0x00000000    ring slot of the reference image
======  ==============  ======  ============  =====================================================

The reset values are those after a core reset. STATUS reads 0 after a core reset except for CAL_ON
and HIST_CLEARING, which follow the partition. The partition can become ready again after a core
reset, within the time that section 4.3 gives, while the power controller still holds VDD_CAL on,
and it then runs its clear.

4.3 Register fields
-------------------

The fields of each register are given below.

==============  ==============  =====  ======  ==========  ===============================================
Field           Register        Bits   Access  Reset       Meaning
==============  ==============  =====  ======  ==========  ===============================================
BLOCK_ID        ID              31:8   RO      0x4F5243    identifier of Millinery-ORC
REVISION        ID              7:0    RO      0x10        all-layer base in bits 7:4 and metal revision
                                                           in bits 3:0, set by tie cells (section 4.5)
FIT_LANES       CAPABILITY      2:0    RO                  number of fit lanes (1 to 4)
TARGET_SEL      CONTROL         3:0    RW      0           target mask of the frames that start next
RES_COLS        CONTROL         6:4    RW      2           reservoir columns of the frames that start
                                                           next. A write of 5 to 7 stores 4.
HIST_EN         CONTROL         8      RW      0           sample the frames that start next
CAL_REQ         CONTROL         9      RW      0           drives pmu_cal_req
COUNT_SHIFT     COUNT_SHIFT     3:0    RW      8           right shift from box sum to count
BIN_BASE        HIST_CONFIG     15:0   RW      0           count at the lower edge of bin 0
BIN_SHIFT       HIST_CONFIG     19:16  RW      12          bin width is 2 to the power BIN_SHIFT. A write
                                                           above 12 stores 12.
REFIT_START     COMMAND         0      WO                  start or restart a refit
HIST_CLEAR      COMMAND         1      WO                  clear the histograms
STATS_CLEAR     COMMAND         2      WO                  clear FRAMING_ERRORS, LOSS_COUNT and
                                                           LOSS_POINTER
CAL_ON          STATUS          0      RO                  the partition is ready
REFIT_BUSY      STATUS          1      RO      0           a refit is running
REFIT_DONE      STATUS          2      RO      0           the last refit ended with 1,024 write-backs
REFIT_ABORTED   STATUS          3      RO      0           the last refit was cut by isolation or a
                                                           partition reset
HIST_CLEARING   STATUS          4      RO                  a histogram clear is running. Reads 0 while the
                                                           partition is not ready.
HIST_FULL       STATUS          5      RO      0           HIST_FRAMES is 255, so no frame is sampled.
                                                           Reads 0 while the partition is not ready.
FRAME_ACTIVE    STATUS          6      RO      0           a frame is in progress, from its first beat to
                                                           its last or breaking beat
REF_VALID       STATUS          7      RO      0           a frame has ended good since the core reset
FRAME_NUMBER    FRAME_COUNT     15:0   RO      0           number of the last frame started
FRAME_STARTED   FRAME_COUNT     16     RO      0           a frame has started since the core reset
FRAMING_ERRORS  FRAMING_ERRORS  15:0   RO      0           broken frames, saturating at 65,535
LOSS_COUNT      LOSS_COUNT      15:0   RO      0           loss entries written, saturating at 65,535
LOSS_POINTER    LOSS_POINTER    8:0    RO      0           index of the next loss-log entry
WRAPPED         LOSS_POINTER    16     RO      0           the pointer has passed 511 since the last clear
UNFILLED        UNFILLED        10:0   RO      0           UNFILLED of the last status word
FIT_FAILS       FIT_FAILS       10:0   RO      0           fit failures of the current or last refit
REFIT_CYCLES    REFIT_CYCLES    19:0   RO      0           length of the last completed refit in core
                                                           cycles, counting those after the one in which
                                                           the core takes REFIT_START, up to and including
                                                           the one in which the last write-back is taken,
                                                           saturating at 1,048,575
HIST_FRAMES     HIST_FRAMES     7:0    RO      0           frames sampled since the last clear. Reads 0
                                                           while the partition is not ready.
REF_SLOT        REF_SLOT        2:0    RO      0           ring slot of the reference image, 0 while there
                                                           is none
==============  ==============  =====  ======  ==========  ===============================================

FRAME_COUNT, STATUS.FRAME_ACTIVE, STATUS.REF_VALID and REF_SLOT follow the beat that changes them
within 6 core cycles, and FRAMING_ERRORS within 16. UNFILLED changes in the cycle in which its
status word is taken. With the power controls on, STATUS.CAL_ON rises within 10 core cycles after
rst_n rises.

4.4 Commands
------------

A COMMAND write acts on each bit set. A write with REFIT_START or HIST_CLEAR set while the
partition is not ready is refused whole with PSLVERR, so a STATS_CLEAR bit in the same write has no
effect. When REFIT_START and HIST_CLEAR are set in one write, the clear runs first and the refit
then starts on the cleared histograms, where all sites fail.

REFIT_START clears REFIT_DONE, REFIT_ABORTED and FIT_FAILS and sets REFIT_BUSY. The refit ends
after 1,024 write-backs, failed sites included. REFIT_BUSY then falls, REFIT_DONE is set and
REFIT_CYCLES is latched. REFIT_START during a refit restarts it, and the counts cover the new refit
alone. When the partition stops being ready during a refit, REFIT_ABORTED is set and REFIT_BUSY
cleared. REFIT_DONE and REFIT_ABORTED stay set until the next REFIT_START or core reset.

HIST_CLEAR sets STATUS.HIST_CLEARING for the 512 cycles of the clear and sets HIST_FRAMES to 0.
STATS_CLEAR clears FRAMING_ERRORS, LOSS_COUNT, LOSS_POINTER and WRAPPED.

4.5 Revision
------------

REVISION tells apart the layouts of the block. Its high nibble, REVISION[7:4], counts the
all-layer bases, and its low nibble, REVISION[3:0], the metal revisions on a base. This base is
base 1 as drawn, so REVISION reads 0x10 and ID 0x4F524310. A metal-only change on it steps the low
nibble by one, and the next all-layer base reads 0x20. The releases before this base count as base
0, so Releases 1.2 and 1.3 read as base 0 with metal revisions 1 and 2 (0x01 and 0x02). The
integration notes, section 10, give the revision of each release. REVISION does not depend on any
reset or clock.

Each bit of REVISION has a pair of tie cells of its own, one high and one low, which are placed
side by side next to the APB read logic in the pclk domain. The bit's net is drawn to exactly one
cell of its pair, and the other cell stays in the base layers with its output open. A metal change
alters a bit by rewiring its one short net from one cell of the pair to the other, so the revision
is stepped without a change to the base layers. The cells are listed below, bit 0 first.

==========  ======================================================  ============
Cell        Instances                                               Kit cell
==========  ======================================================  ============
High        u_apb.u_bridge.u_revision.u_bit0_high to u_bit7_high    sg13g2_tiehi
Low         u_apb.u_bridge.u_revision.u_bit0_low to u_bit7_low      sg13g2_tielo
==========  ======================================================  ============

At REVISION 0x10 the net of bit 4 is on its high cell and those of bits 0 to 3 and 5 to 7 on their
low cells.


=======================
5 Memory windows
=======================

5.1 Windows
-----------

The memories are reached through the windows below. Addresses from 0x1000 to 0xFFFF outside these
windows are unmapped.

=============  ===============  ======  =====================  ====================================
Window         Addresses        Access  Memory                 Note
=============  ===============  ======  =====================  ====================================
THRESHOLDS     0x1000-0x17FF    RW      u_cmp.u_thr
TARGETS        0x1800-0x1FFF    RW      u_cmp.u_tgt            writes to a mask in use are refused
IMAGES         0x2000-0x23FF    RW      u_cmp.u_occ
LOSS_LOG       0x2800-0x2FFF    RW      u_mlw.u_log
WEIGHTS        0x4000-0x7FFF    RW      u_fe.u_wt0 to u_wt3
HISTOGRAMS     0x8000-0xBFFF    RW      u_cal.u_hist0 to       needs the partition, waits for a
                                        u_hist3                clear
=============  ===============  ======  =====================  ====================================

5.2 Word layouts
----------------

A 32-bit APB word is one half of a 64-bit SRAM word where the memory is 64 bits wide. The other
half is masked on a write. The addresses and contents of the words are given below, with integer
division.

===========  ======================================  ================================================
Window       Address of the word                     Contents
===========  ======================================  ================================================
THRESHOLDS   0x1000 + 4i                             threshold of site 2i in bits 15:0 and of site 2i
                                                     + 1 in bits 31:16, so site s is at byte address
                                                     0x1000 + 2s
TARGETS      0x1800 + 128m + 4r                      row r of target mask m, bit c for column c
IMAGES       0x2000 + 128n + 4r                      row r of the occupancy image in ring slot n, bit
                                                     c for column c
LOSS_LOG     0x2800 + 4i                             loss-log entry i (section 5.3)
WEIGHTS      0x4000 + 0x1000 b + 8w + 4h             bank b = y mod 4, SRAM word w = 16 (y / 4) + x /
                                                     8 and half h = (x mod 8) / 4 hold the weight of
                                                     pixel (x, y) in byte j = x mod 4
HISTOGRAMS   0x8000 + 0x1000 b + 8w + 4h             bank b = c mod 4, SRAM word w = 2 (8r + c / 4) +
                                                     n / 8 and half h = (n mod 8) / 4 hold bin n of
                                                     the site in row r and column c in byte j = n mod
                                                     4
===========  ======================================  ================================================

Bytes are packed in ascending order: weight or bin 4h + j of an SRAM word sits in bits [8j+7:8j]
of half h. For example, the weight of pixel x = 19 of pixel row y = 5 is byte 3 of the word at
0x5090 (bank 1, SRAM word 18, half 0). Bin 13 of the site in row 2 and column 5 is byte 1 of the
word at 0x911C (bank 1, SRAM word 35, half 1).

5.3 Loss-log entries
--------------------

Each loss is written as one 32-bit entry with the fields below. Other bits are 0.

=======  ========  ================================================================
Bits     Field     Meaning
=======  ========  ================================================================
4:0      COL       site column of the lost atom
12:8     ROW       site row of the lost atom
31:16    FRAME     number of the frame in which the loss was found
=======  ========  ================================================================

Entries are written at LOSS_POINTER, which then advances modulo 512. WRAPPED is set when the
pointer returns to 0. Within a frame the entries follow row order and ascending column. The entries
of a broken frame's completed rows are written too, and the reader of the log ignores them
(integration notes, section 6).


===========================
6 Resets at the ports
===========================

6.1 Port values
---------------

The minimum length of each reset is 80 ns (specification, section 4). No port accepts a transfer
while the logic behind it is in reset. The ports take the values below during each reset and while
the partition is not ready.

=======================  ==============================  ======================  ======================
Port                     rst_n low                       presetn low             Partition not ready
=======================  ==============================  ======================  ======================
s_pix_tready             0                               as usual                as usual
m_move_tvalid            0, with m_move_tdata and        as usual                as usual
                         m_move_tlast 0
pmu_cal_req              0                               as usual                as usual
pready, pslverr, prdata  ID and CAPABILITY answered,     0                       partition accesses
                         any other address PSLVERR                               PSLVERR (section 7)
=======================  ==============================  ======================  ======================

6.2 Transfers that meet a reset
-------------------------------

An APB transfer that reaches the core crosses the clocks in a four-phase handshake, and each side
sees the other side's reset through a synchronizer. The request and the response are held in flops
without reset, stable while the handshake holds them. The outcomes are these:

* A transfer whose acknowledge has entered the pclk synchronizer before a reset of either side
  completes normally with its data.
* Any other transfer that meets a core reset completes with PSLVERR and reads 0.
* A presetn reset ends the transfer in progress without a response, since the APB master is reset
  with it. The core side abandons the request when it sees the reset.
* A write that meets a reset of either side leaves the addressed word with either its old or its
  new value, never a mix of the two. A write that is answered without PSLVERR has been made. A
  register that a core reset clears takes its reset value in any case.
* A transfer that starts while the synchronized presetn is still low waits with PREADY low and is
  then answered normally.
* A transfer that needs the core and starts within 100 ns after rst_n rises may complete with
  PSLVERR, as if the core were still in reset. Later transfers complete normally.

A core reset in the middle of a frame drops the frame without a status word, and the front end is
idle after the release. A move word offered but not yet taken is withdrawn with m_move_tvalid.
After the release, s_pix_tready rises as section 2.2 gives, and the first frame is frame 0 with no
reference. A presetn reset has no effect on either stream.

A partition reset or isolation in the middle of a frame stops the frame's samples. The frame
continues on the streams. A threshold write-back is a single-cycle handshake that the clamps cut at
a clock edge, so the threshold table is either written whole or not written.


==================================
7 Isolation at the ports
==================================

The partition is ready while pmu_cal_iso was low and pmu_cal_ack and pmu_cal_rst_n were high at the
last clk edge, and the partition reset has been released since the clamps last closed. STATUS.CAL_ON
shows it. Every close of the clamps resets the partition, a close by a pulse of one cycle on a power
control too (specification, section 7.3). The partition reset is released through a register and a
two-flop synchronizer (specification, section 4.1), so after pmu_cal_rst_n rises the partition stays
not ready for a few cycles. An access to the partition in that time ends with PSLVERR and reads 0,
as at any other time before STATUS.CAL_ON rises. While the partition is not ready:

* HISTOGRAMS accesses and COMMAND writes with REFIT_START or HIST_CLEAR complete with PSLVERR
* HIST_FRAMES, STATUS.HIST_FULL and STATUS.HIST_CLEARING read 0
* no frame is sampled and no threshold is written back
* scan_out[15:12] read 0
* the streams, the always-on registers and the eight always-on memories work as usual

A request to the partition that has not been acknowledged when the partition stops being ready
completes with PSLVERR, and its effect on the histogram word is not guaranteed. A refit in progress
is aborted (section 4.4), and the thresholds written back before stay. Isolation also resets the
partition, so the histograms are cleared when it becomes ready again. STATUS.HIST_CLEARING is high
during that clear, and HISTOGRAMS accesses wait until it ends.

pmu_cal_req follows CONTROL.CAL_REQ alone. It does not fall by itself when the partition is
isolated.


==========================================
8 Requests that meet on one resource
==========================================

8.1 Memories
------------

The users of each memory are listed in priority order, and a user waits while one of higher
priority holds the bank. The outcome where two users meet on one word is given below. "Order free"
means that either order can occur and that both outcomes are correct.

==================  ======================  ==========================================================
Memory              Users                   Outcome
==================  ======================  ==========================================================
u_wt0 to u_wt3      front-end prefetch,     An APB access waits while the prefetch reads its bank, at
                    APB                     most 16 core cycles. An APB write during a frame is
                                            order free for the beats that use that word, which take
                                            the old or the new weights. A write between frames takes
                                            effect from the next frame.
u_thr               compare prefetch,       An APB write that meets the prefetch of its row (section
                    write-back, APB         3.1) takes effect in the current frame or the next (order
                                            free). An APB write changes only the two sites that it
                                            addresses. Write-backs are given in section 8.5.
u_tgt               compare prefetch, APB   A write to a mask in use completes with PSLVERR and writes
                                            nothing. Between frames only the reference frame's mask is
                                            in use. During a frame the mask of the frame in progress
                                            is in use too. A write to the mask of the frame in
                                            progress whose transfer overlaps the frame's first beat,
                                            or the 16 core cycles after its last beat, may be refused
                                            or made (order free). A broken frame's mask is released
                                            in the same way after its breaking beat. The reference
                                            frame's mask stays in use until the next frame that ends
                                            good ends, with the same window after that frame's last
                                            beat. Reads are not refused.
u_occ               compare (write of the   An APB access to the slot being written or to the
                    frame's rows, read of   reference slot during a frame is order free, and the
                    the reference rows),    compare may overwrite an APB write to the slot being
                    APB                     written. An APB write to the reference slot between frames
                                            changes the expected image of the next frame.
u_log               loss-log writer, APB    An APB access to the entry being written is order free. An
                                            APB write to another entry stays until the writer reaches
                                            that entry.
u_hist0 to u_hist3  clear, update, fit      See section 8.4.
                    read, APB
==================  ======================  ==========================================================

8.2 Counters and status
-----------------------

The registers below are changed both by software and by the hardware.

==========  ================  ============  ================  ============================================
Group       Registers         Software      Hardware          Outcome
==========  ================  ============  ================  ============================================
Statistics  FRAMING_ERRORS,   STATS_CLEAR   broken frame,     In a cycle in which both act, the clear wins
            LOSS_COUNT,                     loss entry        and the event is not counted. An event
            LOSS_POINTER,                                     during the transfer that writes STATS_CLEAR
            WRAPPED                                           may or may not be counted (order free). The
                                                              next loss entry after the clear is written
                                                              at index 0.
Refit       REFIT_BUSY,       REFIT_START   write-back, end   REFIT_START restarts a running refit. When
            REFIT_DONE,                     of refit,         REFIT_START meets the partition becoming not
            REFIT_ABORTED,                  isolation         ready, the write is either refused with
            FIT_FAILS,                                        PSLVERR or starts a refit that is then
            REFIT_CYCLES                                      aborted (order free).
Histogram   HIST_FRAMES,      HIST_CLEAR    frame start,      A frame in progress when a clear starts
            HIST_FULL,                      partition reset   gives no further samples and is not counted
            HIST_CLEARING                                     after the clear. A frame that starts while a
                                                              clear runs is not sampled.
Control     CONTROL           APB write     core reset only   The hardware does not write CONTROL.
==========  ================  ============  ================  ============================================

8.3 Configuration against traffic
---------------------------------

Each setting is read by the hardware at the point given below. A write whose transfer overlaps
that point takes effect there or at the next such point (order free).

======================  ====================================  ========================================
Setting                 Read by the hardware                  Note
======================  ====================================  ========================================
TARGET_SEL, RES_COLS    at the first beat of each frame       kept with the frame for its replanning
                                                              as reference
HIST_EN                 at the first beat of each frame
COUNT_SHIFT             at each count                         a write during a frame may give that
                                                              frame either value, also within a row
BIN_BASE, BIN_SHIFT     at each sample and at each site's     must stay stable while a refit runs,
                        solve                                 otherwise order free for each site
CAL_REQ                 continuously, as pmu_cal_req
======================  ====================================  ========================================

8.4 Histograms
--------------

The histogram banks are shared by the clear, the sample updates, the fit reads and APB, in that
order of priority. Their outcomes are these:

* A clear takes all four banks for 512 cycles. APB accesses and fit reads wait until it ends, and
  the frame in progress is not sampled further.
* An update and a fit read of one site are order free. The fit sees the bins with or without the
  increment.
* An update and an APB write of one word are order free. The incremented bin holds the APB value,
  the APB value plus one or its old value plus one, and the other bins of the APB half take the APB
  value.
* An APB read of a word that an update is changing returns the old or the new bin (order free).
* A fit read and an APB write of one site are order free.
* A clear during a refit leaves the sites read before it fitted from the old bins and fails the
  later ones, which read zeros. A site whose second word has not been read when the clear starts
  is read again from its first word after the clear, so it counts as a later one. Which sites fall
  on each side is free.

The update of one sample is a read in cycle t and a byte-masked write in cycle t + 3, or t + 4 when
the bank reads in cycle t + 3 (specification, section 2.6). Fit reads and APB accesses take the
cycles in between.

8.5 Threshold write-back
------------------------

A write-back that meets the compare prefetch of its row (section 3.1) takes effect in the current
frame or in the next one, and the order is free. A write-back and an APB write to the same site are
order free, and the later one in memory order stays. A failed site writes nothing. Section 7 gives
the outcome of isolation during a write-back.
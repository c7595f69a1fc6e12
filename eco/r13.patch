diff --git a/model/orc_model.py b/model/orc_model.py
index 8487664..c216b7b 100644
--- a/model/orc_model.py
+++ b/model/orc_model.py
@@ -59,7 +59,7 @@ LOSS_LOG_BASE      = 0x2800
 WEIGHTS_BASE       = 0x4000
 HISTOGRAMS_BASE    = 0x8000
 
-ID_VALUE           = 0x4F524301
+ID_VALUE           = 0x4F524302
 
 COMMAND_REFIT_START = 1 << 0
 COMMAND_HIST_CLEAR  = 1 << 1
@@ -74,6 +74,9 @@ STATUS_HIST_FULL     = 1 << 5
 STATUS_FRAME_ACTIVE  = 1 << 6
 STATUS_REF_VALID     = 1 << 7
 
+# Status word
+THRESHOLDS_CHANGED   = 1 << 18
+
 # The model settles every operation between frames, so these bits depend on
 # cycle timing it does not keep. A testbench masks them before comparing.
 UNTIMED_BITS = {
@@ -237,19 +240,22 @@ def unpack_move(word):
     }
 
 
-def status_word(frame, framing_error, no_reference, unfilled, loss_count):
+def status_word(frame, framing_error, no_reference, unfilled, loss_count,
+                thresholds_changed=False):
     return ((frame & 0xFFFF) | int(bool(framing_error)) << 16 | int(bool(no_reference)) << 17
-            | (unfilled & 0x7FF) << 32 | (loss_count & 0x7FF) << 48 | 1 << 63)
+            | int(bool(thresholds_changed)) << 18 | (unfilled & 0x7FF) << 32
+            | (loss_count & 0x7FF) << 48 | 1 << 63)
 
 
 def unpack_status(word):
     return {
-        'frame':         word & 0xFFFF,
-        'framing_error': word >> 16 & 1,
-        'no_reference':  word >> 17 & 1,
-        'unfilled':      word >> 32 & 0x7FF,
-        'losses':        word >> 48 & 0x7FF,
-        'last':          word >> 63 & 1,
+        'frame':              word & 0xFFFF,
+        'framing_error':      word >> 16 & 1,
+        'no_reference':       word >> 17 & 1,
+        'thresholds_changed': word >> 18 & 1,
+        'unfilled':           word >> 32 & 0x7FF,
+        'losses':             word >> 48 & 0x7FF,
+        'last':               word >> 63 & 1,
     }
 
 
@@ -419,6 +425,8 @@ class OrcModel:
         self.fit_fails = 0
         self.refit_done = False
         self.refit_aborted = False
+        self.thresholds_changed = False
+        self.refit_running = False
 
         # The partition reset follows the core reset, and its release starts a clear.
         self.hist_clear()
@@ -432,6 +440,23 @@ class OrcModel:
         self.hist.clear()
         self.hist_frames = 0
 
+    # Threshold stores and THRESHOLDS_CHANGED
+    # The flag is True after a store that the script orders between two status
+    # words, and None where a store may or may not fall before the next one.
+    def threshold_store(self):
+        self.thresholds_changed = True
+
+    def thresholds_unsettled(self):
+        if self.thresholds_changed is not True:
+            self.thresholds_changed = None
+
+    # A refit that runs on while frames arrive is settled here at once, but its
+    # write-backs reach the table over many frames, so status words stay
+    # unpredicted until the refit is seen to end, and one more after that.
+    def refit_settled(self):
+        self.refit_running = False
+        self.thresholds_unsettled()
+
     def mask_in_use(self, mask):
         return self.ref_valid and mask == self.ref_target_sel
 
@@ -504,14 +529,22 @@ class OrcModel:
         else:
             self.framing_errors = min(self.framing_errors + 1, 0xFFFF)
         self.unfilled_last = unfilled
+
+        # THRESHOLDS_CHANGED, None where the bit is not predicted
+        changed = self.thresholds_changed
+        if changed is False and self.refit_running:
+            changed = None
+        self.thresholds_changed = False
         return {
-            'moves':     moves,
-            'status':    status_word(number, not good, no_reference, unfilled, len(entries)),
-            'losses':    entries,
-            'occupancy': occupancy,
-            'counts':    counts,
-            'slot':      slot,
-            'sampled':   sampled,
+            'moves':              moves,
+            'status':             status_word(number, not good, no_reference, unfilled,
+                                              len(entries), changed is True),
+            'thresholds_changed': changed,
+            'losses':             entries,
+            'occupancy':          occupancy,
+            'counts':             counts,
+            'slot':               slot,
+            'sampled':            sampled,
         }
 
     def _log_loss(self, entry):
@@ -523,7 +556,7 @@ class OrcModel:
         return entry
 
     # Calibration
-    def refit(self):
+    def refit(self, running=False):
         failures = 0
         for site in range(SITES * SITES):
             threshold = fit_site(self.hist.site(site // SITES, site % SITES),
@@ -535,6 +568,13 @@ class OrcModel:
         self.fit_fails = failures
         self.refit_done = True
         self.refit_aborted = False
+
+        # Failed sites store nothing
+        if failures < SITES * SITES:
+            if running:
+                self.refit_running = True
+            else:
+                self.threshold_store()
         return failures
 
     # Register access
@@ -609,6 +649,7 @@ class OrcModel:
         if kind == 'thresholds':
             self.thresholds[2 * where] = data & 0xFFFF
             self.thresholds[2 * where + 1] = data >> 16
+            self.threshold_store()
         elif kind == 'targets':
             if self.mask_in_use(where[0]):
                 return True
diff --git a/model/test_orc_model.py b/model/test_orc_model.py
index b381c10..e8e9752 100755
--- a/model/test_orc_model.py
+++ b/model/test_orc_model.py
@@ -72,7 +72,13 @@ def test_packers():
     word = status_word(0xBEEF, 1, 1, 1024, 1024)
     assert word == 0xBEEF | 1 << 16 | 1 << 17 | 1024 << 32 | 1024 << 48 | 1 << 63
     assert unpack_status(word) == {'frame': 0xBEEF, 'framing_error': 1, 'no_reference': 1,
-                                   'unfilled': 1024, 'losses': 1024, 'last': 1}
+                                   'thresholds_changed': 0, 'unfilled': 1024, 'losses': 1024,
+                                   'last': 1}
+    assert status_word(7, 0, 0, 0, 0, True) == 7 | orc.THRESHOLDS_CHANGED | 1 << 63
+    assert unpack_status(status_word(7, 0, 0, 0, 0, True))['thresholds_changed'] == 1
+
+    # Bit 18 of a move word is ROW[2]
+    assert move_word(0, 0, 4, 0, 0) == orc.THRESHOLDS_CHANGED
 
     entry = loss_entry(31, 17, 0xFFFF)
     assert entry == 31 | 17 << 8 | 0xFFFF << 16
@@ -263,7 +269,7 @@ def test_first_frame_no_reference():
     result = model.frame(occupancy_image([0xFFFFFFFF] * 32))
     status = unpack_status(result['status'])
     assert status == {'frame': 0, 'framing_error': 0, 'no_reference': 1,
-                      'unfilled': 0, 'losses': 0, 'last': 1}
+                      'thresholds_changed': 0, 'unfilled': 0, 'losses': 0, 'last': 1}
     assert result['slot'] == 0 and result['losses'] == []
 
     result = model.frame(occupancy_image([0] * 32))
@@ -293,7 +299,8 @@ def test_dropped_move_loss():
     assert result['moves'] == []
     assert result['losses'] == [loss_entry(7, 3, 1)]
     assert unpack_status(result['status']) == {'frame': 1, 'framing_error': 0, 'no_reference': 0,
-                                               'unfilled': 1, 'losses': 1, 'last': 1}
+                                               'thresholds_changed': 0, 'unfilled': 1,
+                                               'losses': 1, 'last': 1}
     assert model.loss_log[0] == loss_entry(7, 3, 1)
     assert model.reg_read(orc.REG_LOSS_POINTER) == (1, False)
     assert model.reg_read(orc.REG_UNFILLED) == (1, False)
@@ -474,7 +481,7 @@ def test_partition_off():
 
 def test_registers():
     model = OrcModel()
-    assert model.reg_read(orc.REG_ID) == (0x4F524301, False)
+    assert model.reg_read(orc.REG_ID) == (0x4F524302, False)
     assert model.reg_read(orc.REG_CAPABILITY) == (2, False)
     assert model.reg_read(orc.REG_CONTROL) == (0x20, False)
     assert model.reg_read(orc.REG_COUNT_SHIFT) == (8, False)
@@ -488,7 +495,7 @@ def test_registers():
     assert model.reg_read(orc.REG_HIST_CONFIG) == (0x1234 | 12 << 16, False)
 
     assert not model.reg_write(orc.REG_ID, 0)
-    assert model.reg_read(orc.REG_ID) == (0x4F524301, False)
+    assert model.reg_read(orc.REG_ID) == (0x4F524302, False)
     for address in (0x0048, 0x0FFC, 0x2400, 0x3000, 0xC000):
         assert model.reg_read(address) == (0, True)
         assert model.reg_write(address, 1)
@@ -509,6 +516,72 @@ def test_registers():
     assert model.images[7][31] == 0xCAFEF00D
 
 
+def test_thresholds_changed():
+    model = unit_model(cal_ready=True)
+    image = occupancy_image([0] * 32)
+
+    def changed(**options):
+        return model.frame(image, **options)['thresholds_changed']
+
+    # unit_model sets the table directly, so nothing is stored yet
+    assert changed() is False
+
+    # APB stores, also of an unchanged value, in the next status word only
+    address = orc.THRESHOLDS_BASE + 4 * 9
+    assert not model.reg_write(address, model.reg_read(address)[0])
+    result = model.frame(image)
+    assert result['thresholds_changed'] is True
+    assert unpack_status(result['status'])['thresholds_changed'] == 1
+    assert changed() is False
+
+    # Other windows and registers store nothing
+    for address in (orc.TARGETS_BASE + 128 * 5, orc.IMAGES_BASE, orc.LOSS_LOG_BASE,
+                    orc.WEIGHTS_BASE, orc.HISTOGRAMS_BASE, orc.REG_COUNT_SHIFT):
+        assert not model.reg_write(address, 0)
+    assert model.reg_write(0x0FFC, 1)
+    assert changed() is False
+
+    # Broken frames report like good ones
+    assert not model.reg_write(orc.THRESHOLDS_BASE, 0)
+    assert changed(break_at=(0, 0), break_kind='tlast') is True
+    assert changed(break_at=(9, 3), break_kind='tuser') is False
+
+    # A core reset clears the flag
+    assert not model.reg_write(orc.THRESHOLDS_BASE, 0)
+    model.core_reset()
+    model.set_cal_ready(True)
+    assert changed() is False
+
+    # A refit stores only its sites that did not fail
+    model.hist.set_site(3, 4, R4_HISTOGRAM)
+    assert not model.reg_write(orc.REG_HIST_CONFIG, 7 << 16)
+    assert model.refit() == 1023
+    assert changed() is True
+    model.hist_clear()
+    assert model.refit() == 1024
+    assert changed() is False
+
+    # A refit that runs over frames leaves them unpredicted until it is seen
+    # to end, and the status word after that
+    model.hist.set_site(3, 4, R4_HISTOGRAM)
+    model.refit(running=True)
+    assert [changed() for _ in range(3)] == [None] * 3
+    assert not model.reg_write(orc.THRESHOLDS_BASE, 0)
+    assert changed() is True
+    model.refit_settled()
+    assert [changed() for _ in range(2)] == [None, False]
+
+    # A certain store outweighs an uncertain one
+    model.thresholds_unsettled()
+    assert changed() is None
+    assert not model.reg_write(orc.THRESHOLDS_BASE, 0)
+    model.thresholds_unsettled()
+    assert changed() is True
+    model.thresholds_unsettled()
+    model.core_reset()
+    assert changed() is False
+
+
 def test_frame_random_consistency():
     model = unit_model(cal_ready=True)
     rng = random.Random(5)
@@ -533,6 +606,7 @@ def test_frame_random_consistency():
         assert status['frame'] == number
         assert status['framing_error'] == (break_at is not None)
         assert status['no_reference'] == (reference is None)
+        assert status['thresholds_changed'] == 0
 
         # Moves form a valid matching in row order
         decoded = [unpack_move(word) for word in result['moves']]
diff --git a/rtl/orc_compare.sv b/rtl/orc_compare.sv
index 438f236..f1e2600 100644
--- a/rtl/orc_compare.sv
+++ b/rtl/orc_compare.sv
@@ -34,6 +34,7 @@ module orc_compare (
   input  logic [15:0] wb_threshold,
   input  logic        wb_fail,
   output logic        wb_ready,
+  output logic        thr_write,
 
   // Register bus
   input  logic        bus_req,
@@ -400,6 +401,8 @@ module orc_compare (
     end
   end
 
+  assign thr_write = thr_we;
+
   orc_sram_256x64 u_thr (
     .clk     (clk),
     .scan_en (scan_en),
diff --git a/rtl/orc_movelog.sv b/rtl/orc_movelog.sv
index 157f6d8..c310c84 100644
--- a/rtl/orc_movelog.sv
+++ b/rtl/orc_movelog.sv
@@ -21,6 +21,9 @@ module orc_movelog (
   input  logic [31:0]      pr_dst,
   input  logic [5:0]       pr_unfilled,
 
+  // Threshold table write enable
+  input  logic             thr_write,
+
   // Move stream
   output logic [63:0]      m_move_tdata,
   output logic             m_move_tvalid,
@@ -196,6 +199,22 @@ module orc_movelog (
     end
   end
 
+  // Threshold change flag
+  // A write in the cycle that a status word is taken is reported in that
+  // word, so the flag starts again at 0.
+  logic thresholds_changed;
+  logic changed_seen;
+
+  assign changed_seen = thresholds_changed | thr_write;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      thresholds_changed <= 1'b0;
+    end else begin
+      thresholds_changed <= changed_seen & ~status_go;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Output register
   // ---------------------------------------------------------------------------
@@ -222,7 +241,7 @@ module orc_movelog (
 
   always_comb begin
     if (head_end) begin
-      next_low  = {3'b000, head_no_ref, head_error, head_frame};
+      next_low  = {2'b00, changed_seen, head_no_ref, head_error, head_frame};
       next_kind = 2'b00;
       next_high = {frame_losses, 5'b00000, frame_unfilled};
     end else begin
diff --git a/rtl/orc_revision.sv b/rtl/orc_revision.sv
index f7a5eff..9f04898 100644
--- a/rtl/orc_revision.sv
+++ b/rtl/orc_revision.sv
@@ -11,24 +11,24 @@ module orc_revision (
   // drawn to exactly one of them. A metal change steps the revision by
   // moving a bit's net to the other cell of its pair, so both cells stay in
   // the base layers and the idle one keeps its output open. The wiring
-  // below gives revision 0x01.
+  // below gives revision 0x02.
 
   // Bit 0
   sg13g2_tiehi u_bit0_high (
-    .L_HI (revision[0])
+    .L_HI ()
   );
 
   sg13g2_tielo u_bit0_low (
-    .L_LO ()
+    .L_LO (revision[0])
   );
 
   // Bit 1
   sg13g2_tiehi u_bit1_high (
-    .L_HI ()
+    .L_HI (revision[1])
   );
 
   sg13g2_tielo u_bit1_low (
-    .L_LO (revision[1])
+    .L_LO ()
   );
 
   // Bit 2
diff --git a/rtl/orc_top.sv b/rtl/orc_top.sv
index 070adec..6e5e5b3 100644
--- a/rtl/orc_top.sv
+++ b/rtl/orc_top.sv
@@ -143,6 +143,7 @@ module orc_top (
   logic [15:0]       wb_threshold;
   logic              wb_fail;
   logic              wb_ready;
+  logic              thr_write;
   logic              st_clearing;
   logic [7:0]        st_hist_frames;
 
@@ -324,6 +325,7 @@ module orc_top (
     .wb_threshold   (wb_threshold),
     .wb_fail        (wb_fail),
     .wb_ready       (wb_ready),
+    .thr_write      (thr_write),
     .bus_req        (cmp_bus_req),
     .bus_addr       (bus_addr),
     .bus_write      (bus_write),
@@ -400,6 +402,7 @@ module orc_top (
     .pr_move_kind  (pr_move_kind),
     .pr_dst        (pr_dst),
     .pr_unfilled   (pr_unfilled),
+    .thr_write     (thr_write),
     .m_move_tdata  (m_move_tdata),
     .m_move_tvalid (m_move_tvalid),
     .m_move_tlast  (m_move_tlast),
diff --git a/tb/orc_tb.sv b/tb/orc_tb.sv
index 153f0b7..396157d 100644
--- a/tb/orc_tb.sv
+++ b/tb/orc_tb.sv
@@ -52,6 +52,8 @@ module orc_tb;
   localparam int OP_MOVE_READY     = 8'h35;
   localparam int OP_BURST          = 8'h36;
   localparam int OP_ISO_FIGURES    = 8'h37;
+  localparam int OP_TAKE_SWEEP     = 8'h38;
+  localparam int OP_REFIT_SETTLED  = 8'h39;
 
   localparam int TABLE_WEIGHTS     = 0;
   localparam int TABLE_THRESHOLDS  = 1;
@@ -82,8 +84,9 @@ module orc_tb;
   localparam logic [15:0] BASE_LOSS_LOG     = 16'h2800;
   localparam logic [15:0] BASE_WEIGHTS      = 16'h4000;
   localparam logic [15:0] BASE_HISTOGRAMS   = 16'h8000;
-  localparam logic [31:0] ID_VALUE          = 32'h4F52_4301;
+  localparam logic [31:0] ID_VALUE          = 32'h4F52_4302;
   localparam logic [31:0] STATUS_CAL_ON     = 32'h01;
+  localparam logic [31:0] STATUS_BUSY       = 32'h02;
   localparam logic [31:0] STATUS_CLEARING   = 32'h10;
   localparam logic [31:0] COMMAND_REFIT     = 32'h01;
 
@@ -106,6 +109,15 @@ module orc_tb;
   localparam int          STREAM_WAIT_LIMIT = 200000;
   localparam int          ERROR_LIMIT       = 25;
 
+  // THRESHOLDS_CHANGED is bit 18 of a status word. An expected status word
+  // with bit 64 set leaves it to the monitor below.
+  localparam logic [63:0] CHANGED_BIT       = 64'h1 << 18;
+  localparam int          UNPREDICTED       = 64;
+  localparam int          STORE_MARGIN      = 32;
+  localparam int          TAKE_OFFSETS      = 16;
+  localparam int          TAKE_SETTLE       = 40;
+  localparam int          RULE_WORDS        = 13;
+
   // ---------------------------------------------------------------------------
   // Design under test
   // ---------------------------------------------------------------------------
@@ -220,7 +232,7 @@ module orc_tb;
   logic [31:0] script_words    [OP_WORDS * (MAX_OPS + 1)];
   logic [31:0] frame_words     [FRAME_WORDS * (MAX_FRAMES + 1)];
   logic [15:0] image_words     [1 + MAX_IMAGES * SITES];
-  logic [63:0] stream_words    [1 + MAX_STREAM];
+  logic [67:0] stream_words    [1 + MAX_STREAM];
   logic [31:0] weight_words    [1 + 4096];
   logic [31:0] threshold_words [1 + 512];
   logic [31:0] target_words    [1 + 512];
@@ -512,6 +524,9 @@ module orc_tb;
   int          burst_left       = 0;
   logic [15:0] burst_frame      = '0;
   bit          burst_no_ref     = 1'b0;
+  int          burst_index      = 0;
+  logic        burst_changed    [256];
+  logic [63:0] expected_care    = '1;
 
   // A frame that breaks at its first beat sends its status word alone
   function automatic logic [63:0] burst_status(input logic [15:0] frame, input bit no_ref);
@@ -520,8 +535,9 @@ module orc_tb;
 
   function automatic string move_text(input logic [63:0] word);
     if (word[63]) begin
-      return $sformatf("status frame %0d error %0d noref %0d unfilled %0d losses %0d (%016h)",
-                       word[15:0], word[16], word[17], word[42:32], word[58:48], word);
+      return {$sformatf("status frame %0d error %0d noref %0d changed %0d", word[15:0],
+                        word[16], word[17], word[18]),
+              $sformatf(" unfilled %0d losses %0d (%016h)", word[42:32], word[58:48], word)};
     end
     return $sformatf("move row %0d %0d->%0d kind %0d frame %0d (%016h)", word[20:16],
                      word[4:0], word[12:8], word[25:24], word[47:32], word);
@@ -579,19 +595,23 @@ module orc_tb;
     // Expected words, the status words of a burst of one-beat frames first
     if (core_live && m_move_tvalid === 1'b1 && m_move_tready === 1'b1) begin
       if (burst_left > 0) begin
-        if (m_move_tdata !== burst_status(burst_frame, burst_no_ref)
+        if ((m_move_tdata & ~CHANGED_BIT) !== burst_status(burst_frame, burst_no_ref)
             || m_move_tlast !== 1'b1) begin
           fail($sformatf("burst word is %s, expected %s", move_text(m_move_tdata),
                          move_text(burst_status(burst_frame, burst_no_ref))));
         end
+        burst_changed[burst_index % 256] = m_move_tdata[18];
+        burst_index++;
         burst_frame++;
         burst_left--;
       end else if (stream_head >= stream_count) begin
         fail($sformatf("unexpected word: %s", move_text(m_move_tdata)));
       end else begin
-        if (m_move_tdata !== stream_words[1 + stream_head]) begin
+        expected_care = stream_words[1 + stream_head][UNPREDICTED] ? ~CHANGED_BIT : '1;
+        if ((m_move_tdata & expected_care)
+            !== (stream_words[1 + stream_head][63:0] & expected_care)) begin
           fail($sformatf("word %0d is %s, expected %s", stream_head, move_text(m_move_tdata),
-                         move_text(stream_words[1 + stream_head])));
+                         move_text(stream_words[1 + stream_head][63:0])));
         end
         if (m_move_tlast !== stream_words[1 + stream_head][63]) begin
           fail($sformatf("word %0d has tlast %b", stream_head, m_move_tlast));
@@ -641,6 +661,228 @@ module orc_tb;
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // THRESHOLDS_CHANGED monitor
+  // ---------------------------------------------------------------------------
+
+  // A status word is taken into the output register one edge before it is
+  // first seen with m_move_tvalid, and it reports the stores into the threshold
+  // table after the previous take up to and including its own. An APB write to
+  // THRESHOLDS stores in a core cycle after its setup phase, and it has stored
+  // once PREADY is seen (Millinery-ORC Interface Specification, section 6.2), so
+  // a status word taken within that window may report it or leave it to the
+  // next one, and one of the two must. Refit write-backs are not seen at the
+  // ports, so from the refit command until a STATUS read shows REFIT_BUSY low
+  // the bit is free, and it is held free for STORE_MARGIN more cycles because
+  // the last store can follow REFIT_BUSY by a few cycles. A transfer that ends
+  // with PSLVERR or meets a reset may or may not store, up to STORE_MARGIN
+  // cycles after its end. Elsewhere the bit must read 0, and 1 after a write
+  // made wholly since the previous take.
+
+  // Transfer events. Each is applied at the next core edge after the take
+  // that the edge shows, because that take happened one edge earlier.
+  bit  store_begin     = 1'b0;
+  bit  store_end       = 1'b0;
+  bit  store_made      = 1'b0;
+  real store_end_ns    = 0.0;
+  bit  refit_begin     = 1'b0;
+  bit  refit_end       = 1'b0;
+  real refit_end_ns    = 0.0;
+
+  // Monitor state
+  real edge_prev_ns    = 0.0;
+  real take_prev_ns    = 0.0;
+  bit  move_prev_valid = 1'b0;
+  bit  move_prev_ready = 1'b0;
+  bit  move_prev_live  = 1'b0;
+  bit  store_open      = 1'b0;
+  bit  store_void      = 1'b0;
+  int  store_takes     = 0;
+  int  store_ones      = 0;
+  bit  store_inside    = 1'b0;
+  bit  straddle        = 1'b0;
+  int  straddle_ones   = 0;
+  real maybe_until_ns  = -1.0;
+  bit  refit_open      = 1'b0;
+  real refit_until_ns  = -1.0;
+  int  refit_takes     = 0;
+  int  refit_ones      = 0;
+  int  changed_checked = 0;
+  int  changed_free    = 0;
+
+  // The move sequencer's rule (Millinery-ORC Interface Specification, section
+  // 3.1): round f was judged with one table when THRESHOLDS_CHANGED is 0 in
+  // status words f-k to f+1, where f-k is the latest word before f with
+  // FRAMING_ERROR 0 and k is at most RULE_WORDS, else in words f-13 to f+1, or
+  // in every word since the core reset. After a refit or an abort, f must be
+  // received after its end was seen. The bench requires the rule to find such
+  // a round after each refit that the script marks.
+  logic [1:0]  rule_word       [16];
+  logic [15:0] rule_frame      [16];
+  bit          rule_late       [16];
+  int          rule_count      = 0;
+  real         rule_end_ns     = -1.0;
+  bit          rule_settled    = 1'b0;
+  int          rule_round      = 0;
+  int          rule_after      = 0;
+
+  task automatic rule_receive(input logic [63:0] word);
+    int f;
+    int low;
+    bit clean;
+
+    rule_word[rule_count % 16]  = {word[16], word[18]};
+    rule_frame[rule_count % 16] = word[15:0];
+    rule_late[rule_count % 16]  = rule_end_ns >= 0.0 && $realtime > rule_end_ns;
+    if (rule_late[rule_count % 16]) rule_after++;
+    rule_count++;
+
+    // Round f, now that word f+1 has come
+    f = rule_count - 2;
+    if (f < 0 || rule_settled || !rule_late[f % 16]) return;
+    low = f - RULE_WORDS < 0 ? 0 : f - RULE_WORDS;
+    for (int back = 1; back <= RULE_WORDS && f - back >= 0; back++) begin
+      if (rule_word[(f - back) % 16][1] == 1'b0) begin
+        low = f - back;
+        break;
+      end
+    end
+    clean = 1'b1;
+    for (int index = low; index <= f + 1; index++) begin
+      if (rule_word[index % 16][0] !== 1'b0) clean = 1'b0;
+    end
+    if (clean) begin
+      rule_settled = 1'b1;
+      rule_round   = int'(rule_frame[f % 16]);
+    end
+  endtask
+
+  task automatic changed_take(input logic [15:0] frame, input logic changed);
+    bit may;
+
+    may = store_open || store_inside || straddle || maybe_until_ns > take_prev_ns
+          || refit_open || refit_until_ns > take_prev_ns;
+    if (store_inside && changed !== 1'b1) begin
+      fail({$sformatf("status word of frame %0d reads THRESHOLDS_CHANGED %b", frame, changed),
+            " after a threshold write made since the previous status word"});
+    end else if (!may && changed !== 1'b0) begin
+      fail({$sformatf("status word of frame %0d reads THRESHOLDS_CHANGED %b", frame, changed),
+            " with no table write since the previous status word"});
+    end
+    if (store_inside || !may) changed_checked++;
+    else changed_free++;
+
+    // A write across the previous take is reported in one of the words
+    // taken while it ran, or in this one
+    if (straddle) begin
+      straddle = 1'b0;
+      if (straddle_ones == 0 && changed !== 1'b1) begin
+        fail($sformatf("a threshold write across a take is reported by no status word to frame %0d",
+                       frame));
+      end
+    end
+    if (store_open) begin
+      store_takes++;
+      if (changed === 1'b1) store_ones++;
+    end
+    if (refit_open || refit_until_ns > take_prev_ns) begin
+      refit_takes++;
+      if (changed === 1'b1) refit_ones++;
+    end
+    store_inside = 1'b0;
+    take_prev_ns = edge_prev_ns;
+  endtask
+
+  always @(posedge clk) begin
+    if (!core_live || rst_n !== 1'b1) begin
+      // A core reset clears the flag and stops the partition. A transfer in
+      // flight may still store after the release.
+      store_inside   = 1'b0;
+      straddle       = 1'b0;
+      refit_open     = 1'b0;
+      refit_until_ns = -1.0;
+      if (store_open) store_void = 1'b1;
+      take_prev_ns    = $realtime;
+      move_prev_live  = 1'b0;
+      rule_count      = 0;
+    end else begin
+      if (move_prev_live && m_move_tvalid === 1'b1 && m_move_tlast === 1'b1
+          && (move_prev_valid !== 1'b1 || move_prev_ready === 1'b1)) begin
+        changed_take(m_move_tdata[15:0], m_move_tdata[18]);
+      end
+      move_prev_live = 1'b1;
+    end
+    move_prev_valid = m_move_tvalid === 1'b1;
+    move_prev_ready = m_move_tready === 1'b1;
+
+    // Events since the previous edge, all later than the take just handled
+    if (store_end) begin
+      store_end  = 1'b0;
+      store_open = 1'b0;
+      if (store_void || !store_made) begin
+        if (store_end_ns + STORE_MARGIN * period_ns > maybe_until_ns) begin
+          maybe_until_ns = store_end_ns + STORE_MARGIN * period_ns;
+        end
+      end else if (store_takes == 0) begin
+        store_inside = 1'b1;
+      end else begin
+        straddle      = 1'b1;
+        straddle_ones = store_ones;
+      end
+    end
+    if (store_begin) begin
+      store_begin = 1'b0;
+      store_open  = 1'b1;
+      store_void  = rst_n !== 1'b1;
+      store_takes = 0;
+      store_ones  = 0;
+    end
+    if (refit_end) begin
+      refit_end = 1'b0;
+      if (refit_open) begin
+        refit_open     = 1'b0;
+        refit_until_ns = refit_end_ns + STORE_MARGIN * period_ns;
+        rule_end_ns    = refit_end_ns;
+        rule_settled   = 1'b0;
+        rule_after     = 0;
+      end
+    end
+    if (refit_begin) begin
+      refit_begin = 1'b0;
+      refit_open  = 1'b1;
+      refit_takes = 0;
+      refit_ones  = 0;
+    end
+
+    // Status words received, for the rule
+    if (core_live && rst_n === 1'b1 && m_move_tvalid === 1'b1 && m_move_tready === 1'b1
+        && m_move_tlast === 1'b1) begin
+      rule_receive(m_move_tdata);
+    end
+    edge_prev_ns = $realtime;
+  end
+
+  // After a refit that ran over status words, one of them must report its
+  // stores. After any refit or abort, the rule must find the table settled.
+  task automatic refit_settled_check(input bit stored);
+    if (stored) begin
+      $display("THRESHOLDS_CHANGED read 1 in %0d of %0d status words during the last refit",
+               refit_ones, refit_takes);
+      if (refit_takes == 0 || refit_ones == 0) begin
+        fail($sformatf("no status word during the refit reads THRESHOLDS_CHANGED 1 (%0d taken)",
+                       refit_takes));
+      end
+    end
+    if (rule_end_ns < 0.0 || !rule_settled) begin
+      fail($sformatf("the sequencer's rule finds no round settled in %0d status words %s",
+                     rule_after, "after the end of the refit"));
+    end else begin
+      $display("table settled for round %0d by the sequencer's rule, %0d words after the refit",
+               rule_round, rule_after);
+    end
+    rule_end_ns = -1.0;
+  endtask
+
   bit apb_live       = 1'b0;
   int apb_down_edges = 0;
 
@@ -753,6 +995,10 @@ module orc_tb;
     if (write && address == REG_COMMAND && (wdata & COMMAND_REFIT) != 0) begin
       refit_setup_ns = $realtime;
       refit_acked_ns = -1.0;
+      refit_begin    = 1'b1;
+    end
+    if (write && address >= BASE_THRESHOLDS && address < BASE_TARGETS) begin
+      store_begin = 1'b1;
     end
     @(posedge pclk);
 
@@ -781,6 +1027,22 @@ module orc_tb;
         end
       end
     end
+
+    // Store and refit windows end at the PREADY edge
+    if (write && address >= BASE_THRESHOLDS && address < BASE_TARGETS) begin
+      store_end    = 1'b1;
+      store_made   = completed && !error;
+      store_end_ns = $realtime;
+    end
+    if (write && address == REG_COMMAND && (wdata & COMMAND_REFIT) != 0
+        && (!completed || error)) begin
+      refit_end    = 1'b1;
+      refit_end_ns = $realtime;
+    end
+    if (!write && address == REG_STATUS && completed && !error && (rdata & STATUS_BUSY) == 0) begin
+      refit_end    = 1'b1;
+      refit_end_ns = $realtime;
+    end
     #(SKEW);
     psel     = 1'b0;
     penable  = 1'b0;
@@ -1224,6 +1486,88 @@ module orc_tb;
     end
   endtask
 
+  // Status words taken in each core cycle of a threshold write, in frames
+  // that break at their first beat. Word A waits in the output register with
+  // m_move_tready low and word B waits behind it, so B is taken in the cycle
+  // in which A's handshake completes, a set number of core cycles after the
+  // write's setup phase. Word C follows the write. Exactly one of B and C
+  // reports the write, and the sweep must see both. The offsets are taken in
+  // several passes, since the write lands at a core cycle that depends on the
+  // phase of the two clocks.
+  task automatic take_sweep(input logic [15:0] address, input logic [31:0] value,
+                            input int steps, input bit no_ref, input logic [15:0] first);
+    int setups;
+    int offset;
+    int waited;
+    int held;
+    int passed;
+
+    held   = 0;
+    passed = 0;
+    burst_frame  = first;
+    burst_no_ref = no_ref;
+    burst_left   = 3 * steps;
+    burst_index  = 0;
+    for (int step = 0; step < steps; step++) begin
+      offset = step % TAKE_OFFSETS;
+
+      // A held, B queued
+      @(posedge clk);
+      #(SKEW);
+      m_move_tready = 1'b0;
+      put_beat({8{16'(step)}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+      put_beat({8{16'(step)}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+      idle_cycle();
+      repeat (TAKE_SETTLE) @(posedge clk);
+      if (m_move_tvalid !== 1'b1 || m_move_tlast !== 1'b1) begin
+        fail($sformatf("take sweep step %0d: no status word waits", step));
+      end
+
+      // Release A a set number of core cycles into the write
+      setups = apb_setups;
+      fork
+        apb_write(address, value, 1'b0);
+        begin
+          wait (apb_setups != setups);
+          repeat (offset) @(posedge clk);
+          #(SKEW);
+          m_move_tready = 1'b1;
+        end
+      join
+
+      // C after the write
+      put_beat({8{16'(step)}}, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+      idle_cycle();
+      waited = 0;
+      while (burst_index < 3 * step + 3) begin
+        @(posedge clk);
+        waited++;
+        if (waited > STREAM_WAIT_LIMIT) begin
+          fail($sformatf("take sweep step %0d: status words never came", step));
+          $finish;
+        end
+      end
+      if (burst_changed[(3 * step) % 256] !== 1'b0) begin
+        fail($sformatf("take sweep step %0d: word before the write reads THRESHOLDS_CHANGED %b",
+                       step, burst_changed[(3 * step) % 256]));
+      end
+      case ({burst_changed[(3 * step + 1) % 256], burst_changed[(3 * step + 2) % 256]})
+        2'b10:   held++;
+        2'b01:   passed++;
+        default: begin
+          fail($sformatf("take sweep offset %0d: THRESHOLDS_CHANGED %b and %b after the write",
+                         offset, burst_changed[(3 * step + 1) % 256],
+                         burst_changed[(3 * step + 2) % 256]));
+        end
+      endcase
+    end
+    $display("take sweep: write reported by the word taken at the handshake %0d times, %s %0d",
+             held, "by the next word", passed);
+    if (held == 0 || passed == 0) begin
+      fail($sformatf("take sweep did not span the write (%0d and %0d)", held, passed));
+    end
+  endtask
+
   // The partition reset falls a set number of core cycles after the first
   // pclk edge of a refit command. The core samples the request on the same
   // edges, so each offset cuts the refit in one known cycle. The wait lets
@@ -1483,6 +1827,8 @@ module orc_tb;
         m_move_tready = a[0];
       end
       OP_BURST:          send_burst(int'(a), b[15:0], c[0]);
+      OP_TAKE_SWEEP:     take_sweep(a[15:0], b, int'(c[15:0]), c[16], argument[15:0]);
+      OP_REFIT_SETTLED:  refit_settled_check(a[0]);
       default:           fail($sformatf("unknown script operation %02h", code));
     endcase
   endtask
@@ -1568,6 +1914,8 @@ module orc_tb;
 
     play();
 
+    $display("THRESHOLDS_CHANGED checked in %0d status words and free in %0d", changed_checked,
+             changed_free);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 55bb66c..5a11aaa 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -67,6 +67,8 @@ OP_STARVE_CHECK   = 0x34
 OP_MOVE_READY     = 0x35
 OP_BURST          = 0x36
 OP_ISO_FIGURES    = 0x37
+OP_TAKE_SWEEP     = 0x38
+OP_REFIT_SETTLED  = 0x39
 
 TABLE_WEIGHTS     = 0
 TABLE_THRESHOLDS  = 1
@@ -87,6 +89,10 @@ THR_OLD_OR_NEW    = 1
 
 STATUS_MASK_ALL   = 0xFF
 
+# Marks an expected status word whose THRESHOLDS_CHANGED the model leaves
+# unpredicted. The stream file holds 17 hex digits a word for it.
+STREAM_UNPREDICTED = 1 << 64
+
 # -----------------------------------------------------------------------------
 # Pixel image
 # -----------------------------------------------------------------------------
@@ -238,6 +244,7 @@ class Case:
         self.place = (0, 0, 0)
         self.loss_valid = [False] * om.LOSS_LOG_ENTRIES
         self.renders = {}
+        self.unsettle_after = False
 
     # Placement of script operations
     def before(self):
@@ -253,11 +260,28 @@ class Case:
 
     # Register access through the model
     def write(self, address, data, error=None):
+        changed = self.model.thresholds_changed
+        self.model.thresholds_changed = False
         model_error = self.model.reg_write(address, data)
+        stored = self.model.thresholds_changed is True
+        self.model.thresholds_changed = changed
+        if stored and self.place[1]:
+            self.store_during_frame()
+        elif stored:
+            self.model.threshold_store()
         expect = model_error if error is None else error
         self.op(OP_WRITE, address, data, error=expect)
         return expect
 
+    # A store made during a frame is ordered by the script against neither the
+    # previous status word nor the frame's own, and it could in principle land
+    # after the frame's own, so all three are left to the testbench's monitor.
+    def store_during_frame(self):
+        if self.stream and self.stream[-1] >> 63 & 1:
+            self.stream[-1] |= STREAM_UNPREDICTED
+        self.model.thresholds_unsettled()
+        self.unsettle_after = True
+
     def write_only(self, address, data, error):
         self.op(OP_WRITE, address, data, error=error)
 
@@ -287,8 +311,11 @@ class Case:
         self.op(OP_LOAD, TABLE_WEIGHTS, bank_mask)
 
     def load_thresholds(self, values):
+        if self.place[1]:
+            raise SystemExit(f'{self.name}: threshold table loaded during a frame')
         self.thresholds = list(values)
         self.model.thresholds = list(values)
+        self.model.threshold_store()
         self.op(OP_LOAD, TABLE_THRESHOLDS)
 
     def load_targets(self, masks, count):
@@ -351,8 +378,33 @@ class Case:
         model.frame_number = (first + count - 1) & 0xFFFF
         model.framing_errors = min(model.framing_errors + count, 0xFFFF)
         model.unfilled_last = 0
+        model.thresholds_changed = False
         self.op(OP_BURST, count, first, int(not model.ref_valid))
 
+    # One-beat frames whose status words the testbench holds with m_move_tready
+    # while it rewrites one threshold word, three frames for each step. Every
+    # store is reported within the sweep, and the table keeps its values.
+    def take_sweep(self, address, steps):
+        model = self.model
+        if model.hist_en and model.cal_ready:
+            raise SystemExit(f'{self.name}: a take sweep would be sampled')
+        value = model.reg_read(address)[0]
+        model.reg_write(address, value)
+        count = 3 * steps
+        first = (model.frame_number + 1) & 0xFFFF if model.frame_started else 0
+        model.frame_started = True
+        model.frame_number = (first + count - 1) & 0xFFFF
+        model.framing_errors = min(model.framing_errors + count, 0xFFFF)
+        model.unfilled_last = 0
+        model.thresholds_changed = False
+        self.op(OP_TAKE_SWEEP, address, value, steps | int(not model.ref_valid) << 16, arg=first)
+
+    # A refit that runs on while frames arrive
+    def refit_running(self):
+        self.model.refit(running=True)
+        if self.place[1]:
+            self.store_during_frame()
+
     def fitted(self):
         values = list(self.model.thresholds)
         failures = 0
@@ -446,7 +498,13 @@ class Case:
         header = [image_index, seed, noise_mask | self.row_mask << 16, breaking,
                   idle | stray << 16, gap_rows, gap_rate, flags]
         self.frames.append(header + [0] * (FRAME_WORDS - len(header)))
-        self.stream += result['moves'] + [result['status']]
+        status = result['status']
+        if result['thresholds_changed'] is None:
+            status |= STREAM_UNPREDICTED
+        self.stream += result['moves'] + [status]
+        if self.unsettle_after:
+            self.model.thresholds_unsettled()
+            self.unsettle_after = False
 
         pointer = self.model.loss_pointer
         for back in range(1, len(result['losses']) + 1):
@@ -473,7 +531,7 @@ class Case:
         write_hex(f'{self.name}_script.hex', script, 8)
         write_hex(f'{self.name}_frames.hex', frames, 8)
         write_hex(f'{self.name}_images.hex', images, 4)
-        write_hex(f'{self.name}_stream.hex', [len(self.stream)] + self.stream, 16)
+        write_hex(f'{self.name}_stream.hex', [len(self.stream)] + self.stream, 17)
         write_table(f'{self.name}_thresholds.hex', self.threshold_words(self.thresholds), 8)
         targets = [row for mask in self.targets for row in mask]
         write_table(f'{self.name}_targets.hex', targets, 8)
@@ -590,6 +648,18 @@ def image_traffic(case, rows):
         else:
             case.write(address, case.rng.getrandbits(32))
 
+# A frame of zero pixels leaves every site empty whatever its threshold, so
+# these frames may follow a refit or an abort that left the table unknown.
+SETTLED_FRAMES = 3
+
+
+def settled_frames(case):
+    dark = [0] * (SITES * SITES)
+    for _ in range(SETTLED_FRAMES):
+        result = case.frame(dark, seed=1)
+        if result['thresholds_changed'] is not False:
+            raise SystemExit(f'{case.name}: a status word after the refit is not predicted')
+
 # -----------------------------------------------------------------------------
 # workload: sustained frames, histogramming and a refit
 # -----------------------------------------------------------------------------
@@ -640,13 +710,14 @@ def run_workload(per_pixel, lanes):
             occupancy[SITES - 1] = random_mask(rng, 0.55)
         if index == 4:
             case.during(300)
-            case.model.refit()
+            case.refit_running()
             case.write_only(om.REG_COMMAND, om.COMMAND_REFIT_START, False)
             case.read_status(om.STATUS_REFIT_BUSY | om.STATUS_REFIT_DONE | om.STATUS_REFIT_ABORTED,
                              om.STATUS_REFIT_BUSY)
         if index == total - 1:
             case.during(1024)
             case.poll(om.REG_STATUS, om.STATUS_REFIT_DONE, om.STATUS_REFIT_DONE, 60)
+            case.model.refit_settled()
         levels = early if index < 4 else late
         result = occupancy_frame(case, occupancy, levels,
                                  flags=FLAG_LATENCY | FLAG_THROUGHPUT)
@@ -658,7 +729,12 @@ def run_workload(per_pixel, lanes):
                     raise SystemExit('workload: a late frame depends on the refit')
         occupancy = next_occupancy(case, result['occupancy'], 0, 2, 0.06, 0.10)
 
+    # Three dark frames follow at once, judged alike by any table. The refit
+    # has ended, so their status words must read THRESHOLDS_CHANGED 0, and the
+    # sequencer's rule must find the table settled.
+    settled_frames(case)
     case.before()
+    case.op(OP_REFIT_SETTLED, 1)
     case.read_status(om.STATUS_REFIT_BUSY | om.STATUS_REFIT_DONE | om.STATUS_REFIT_ABORTED
                      | om.STATUS_CAL_ON, om.STATUS_REFIT_DONE | om.STATUS_CAL_ON)
     case.read(om.REG_FIT_FAILS)
@@ -1038,6 +1114,10 @@ def write_site_bins(case, row, col, bins):
             case.read(hist_address(bank, line, half))
 
 
+# Steps of the take sweep, four passes over the testbench's 16 offsets
+TAKE_STEPS = 64
+
+
 def dark_overrides(dark, occupancy):
     return {site: DARK for site in dark if not occupancy[site // SITES] >> (site % SITES) & 1}
 
@@ -1231,6 +1311,11 @@ def run_apb(per_pixel, lanes):
     case.read(om.IMAGES_BASE + 128 * model.ref_slot + 4 * 17)
     case.hist_check(2)
     case.loss_check()
+
+    # Status words taken in each cycle of a threshold write
+    case.take_sweep(om.THRESHOLDS_BASE + 4 * 100, TAKE_STEPS)
+    for address in (om.REG_FRAME_COUNT, om.REG_FRAMING_ERRORS, om.REG_UNFILLED):
+        case.read(address)
     return case
 
 
@@ -1328,6 +1413,9 @@ def run_resets(per_pixel, lanes):
     case.op(OP_APB_SWEEP, 1, address, first, arg=second)
     case.op(OP_APB_SWEEP, 2, address, first, arg=second)
     case.core_reset()
+
+    # The presetn sweep, after the last core reset, ends by writing the word back
+    case.model.threshold_store()
     case.read(address)
     case.read(address + 4)
     for address in REGISTERS:
@@ -1444,11 +1532,23 @@ def run_power(per_pixel, lanes):
         case.model.refit_aborted = True
         case.model.refit_done = False
 
+    # A frame broken at its first beat follows an abort and may report the
+    # refit's last stores. The dark frames after it must read
+    # THRESHOLDS_CHANGED 0, and the sequencer's rule must find the table settled.
+    dark = [0] * (SITES * SITES)
+
+    def after_abort():
+        case.frame(dark, seed=1, break_at=(0, 0), break_kind='tlast')
+        settled_frames(case)
+        case.before()
+        case.op(OP_REFIT_SETTLED, 0)
+
     # Isolation alone in mid-refit
     bimodal_pair()
     case.before()
     fitted, _ = case.fitted()
     case.write_only(om.REG_COMMAND, om.COMMAND_REFIT_START, False)
+    case.model.thresholds_unsettled()
     case.idle(3000)
     case.op(OP_PMU_PIN, PIN_ISO, 1)
     case.model.set_cal_ready(False)
@@ -1456,6 +1556,7 @@ def run_power(per_pixel, lanes):
     abort_check()
     case.read(probe)
     case.thr_check(fitted, old=thresholds)
+    after_abort()
     case.load_thresholds(thresholds)
     case.op(OP_PMU_PIN, PIN_ISO, 0)
     case.poll(om.REG_STATUS, om.STATUS_CAL_ON, om.STATUS_CAL_ON | om.STATUS_HIST_CLEARING, 400)
@@ -1468,6 +1569,7 @@ def run_power(per_pixel, lanes):
     case.before()
     fitted, _ = case.fitted()
     case.write_only(om.REG_COMMAND, om.COMMAND_REFIT_START, False)
+    case.model.thresholds_unsettled()
     case.idle(2000)
     case.op(OP_PMU_PIN, PIN_RST_N, 0)
     case.model.set_cal_ready(False)
@@ -1480,6 +1582,7 @@ def run_power(per_pixel, lanes):
     case.op(OP_PMU_PIN, PIN_ACK, 0)
     case.idle(10)
     case.thr_check(fitted, old=thresholds)
+    after_abort()
     case.load_thresholds(thresholds)
 
     # Isolation in each cycle of a histogram access
@@ -1534,6 +1637,7 @@ def run_power(per_pixel, lanes):
                 case.write(hist_address(bank, word, half),
                            byte_word(site_bins[4 * half:4 * half + 4]))
         case.op(OP_REFIT_CUT, CUT_FIRST + offset)
+        case.model.thresholds_unsettled()
         case.model.set_cal_ready(False)
         case.write(om.REG_HIST_CONFIG, hist_config(stray_base, bin_shift))
         case.op(OP_PMU_PIN, PIN_RST_N, 1)

diff --git a/rtl/dca_back_end.sv b/rtl/dca_back_end.sv
index 869f420..5217757 100644
--- a/rtl/dca_back_end.sv
+++ b/rtl/dca_back_end.sv
@@ -16,6 +16,7 @@ module dca_back_end (
   input  logic [31:0] drain_sab,
 
   input  logic [3:0]  forget_k,
+  input  logic [11:0] min_count,
 
   input  logic        cm_req,
   input  logic        cm_we,
@@ -113,6 +114,7 @@ module dca_back_end (
   logic        model_hold;
   logic        model_en;
   logic        model_we;
+  logic        model_keep;
   logic [5:0]  model_addr;
   logic [63:0] model_wdata;
   logic [63:0] model_rdata;
@@ -124,6 +126,7 @@ module dca_back_end (
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .forget_k     (forget_k),
+    .min_count    (min_count),
     .score_start  (score_start),
     .count        (count),
     .slot         (slot),
@@ -142,6 +145,7 @@ module dca_back_end (
     .model_hold   (model_hold),
     .model_en     (model_en),
     .model_we     (model_we),
+    .model_keep   (model_keep),
     .model_addr   (model_addr),
     .model_wdata  (model_wdata),
     .model_rdata  (model_rdata),
@@ -156,6 +160,7 @@ module dca_back_end (
     .model_hold  (model_hold),
     .model_en    (model_en),
     .model_we    (model_we),
+    .model_keep  (model_keep),
     .model_addr  (model_addr),
     .model_wdata (model_wdata),
     .model_rdata (model_rdata),
diff --git a/rtl/dca_class_model.sv b/rtl/dca_class_model.sv
index aa8007a..51d4933 100644
--- a/rtl/dca_class_model.sv
+++ b/rtl/dca_class_model.sv
@@ -7,6 +7,7 @@ module dca_class_model (
   input  logic        model_hold,
   input  logic        model_en,
   input  logic        model_we,
+  input  logic        model_keep,
   input  logic [5:0]  model_addr,
   input  logic [63:0] model_wdata,
   output logic [63:0] model_rdata,
@@ -70,13 +71,15 @@ module dca_class_model (
 
   assign writing = (model_en & model_we) | (grant & pending_we);
 
+  // A contact that keeps its class runs its write steps with mem_en low, so
+  // the words stay unchanged while mem_we and the write data move as usual.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mem_en   <= 1'b0;
       mem_we   <= 1'b0;
       mem_addr <= '0;
     end else begin
-      mem_en   <= model_en | grant;
+      mem_en   <= (model_en & ~(model_we & model_keep)) | grant;
       mem_we   <= writing;
       mem_addr <= model_en ? model_addr : pending_index;
     end
diff --git a/rtl/dca_regs.sv b/rtl/dca_regs.sv
index b7f3974..ee24fe4 100644
--- a/rtl/dca_regs.sv
+++ b/rtl/dca_regs.sv
@@ -20,6 +20,7 @@ module dca_regs #(
   output logic [7:0]  offset_wr_dx,
   output logic [7:0]  offset_wr_dy,
   output logic [3:0]  forget_k,
+  output logic [11:0] min_count,
   output logic        cm_req,
   output logic        cm_we,
   output logic [5:0]  cm_index,
@@ -54,6 +55,7 @@ module dca_regs #(
   localparam logic [5:0] WORD_CANDIDATES  = 6'h0A;
   localparam logic [5:0] WORD_UNSCORED    = 6'h0B;
   localparam logic [5:0] WORD_FRAMES      = 6'h0C;
+  localparam logic [5:0] WORD_MIN_COUNT   = 6'h0D;
 
   localparam logic [31:0] ID_VALUE = {24'h0DCA01, 8'(LAGS)};
 
@@ -191,11 +193,15 @@ module dca_regs #(
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       forget_k    <= 4'd4;
+      min_count   <= 12'd0;
       class_index <= 6'd0;
     end else begin
       if (write && word == WORD_FORGET) begin
         forget_k <= wdata[3:0];
       end
+      if (write && word == WORD_MIN_COUNT) begin
+        min_count <= wdata[11:0];
+      end
       if (write && word == WORD_CLASS_INDEX) begin
         class_index <= wdata[5:0];
       end
@@ -327,6 +333,7 @@ module dca_regs #(
       WORD_CANDIDATES:  read_value = candidates;
       WORD_UNSCORED:    read_value = unscored;
       WORD_FRAMES:      read_value = frames;
+      WORD_MIN_COUNT:   read_value = {20'd0, min_count};
       default:          read_value = '0;
     endcase
   end
diff --git a/rtl/dca_scorer.sv b/rtl/dca_scorer.sv
index b2f7f80..7fef7e6 100644
--- a/rtl/dca_scorer.sv
+++ b/rtl/dca_scorer.sv
@@ -4,6 +4,7 @@ module dca_scorer (
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic [3:0]  forget_k,
+  input  logic [11:0] min_count,
 
   input  logic        score_start,
   input  logic [11:0] count,
@@ -27,6 +28,7 @@ module dca_scorer (
   output logic        model_hold,
   output logic        model_en,
   output logic        model_we,
+  output logic        model_keep,    // leave the class words unchanged
   output logic [5:0]  model_addr,
   output logic [63:0] model_wdata,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -115,6 +117,7 @@ module dca_scorer (
   logic [3:0]  class_q;
   logic        taint_q;
   logic [3:0]  shift_k;
+  logic        class_kept;
 
   dca_clock_gate u_contact_gate (
     .clk     (clk),
@@ -125,17 +128,19 @@ module dca_scorer (
 
   always_ff @(posedge contact_clk or negedge rst_n) begin
     if (!rst_n) begin
-      count_q <= '0;
-      slot_q  <= '0;
-      class_q <= '0;
-      taint_q <= '0;
-      shift_k <= '0;
+      count_q    <= '0;
+      slot_q     <= '0;
+      class_q    <= '0;
+      taint_q    <= '0;
+      shift_k    <= '0;
+      class_kept <= 1'b0;
     end else begin
-      count_q <= count;
-      slot_q  <= slot;
-      class_q <= class_id;
-      taint_q <= taint;
-      shift_k <= forget_k;
+      count_q    <= count;
+      slot_q     <= slot;
+      class_q    <= class_id;
+      taint_q    <= taint;
+      shift_k    <= forget_k;
+      class_kept <= (count < min_count);
     end
   end
 
@@ -268,6 +273,7 @@ module dca_scorer (
   assign model_hold = step != '0;
   assign model_en   = reading | (writing & scored);
   assign model_we   = writing;
+  assign model_keep = class_kept;
 
   always_comb begin
     model_addr  = {class_q, 2'd0};
diff --git a/rtl/dubbo_dca.sv b/rtl/dubbo_dca.sv
index c320455..603347c 100644
--- a/rtl/dubbo_dca.sv
+++ b/rtl/dubbo_dca.sv
@@ -108,6 +108,7 @@ module dubbo_dca #(
   logic [7:0]  offset_dx;
   logic [7:0]  offset_dy;
   logic [3:0]  forget_k;
+  logic [11:0] min_count;
   logic        flush_busy;
   logic        idle;
   logic        sweep_busy;
@@ -143,6 +144,7 @@ module dubbo_dca #(
     .offset_wr_dx    (offset_wr_dx),
     .offset_wr_dy    (offset_wr_dy),
     .forget_k        (forget_k),
+    .min_count       (min_count),
     .cm_req          (cm_req),
     .cm_we           (cm_we),
     .cm_index        (cm_index),
@@ -260,6 +262,7 @@ module dubbo_dca #(
     .drain_sbb       (drain_sbb),
     .drain_sab       (drain_sab),
     .forget_k        (forget_k),
+    .min_count       (min_count),
     .cm_req          (cm_req),
     .cm_we           (cm_we),
     .cm_index        (cm_index),
diff --git a/design.json b/design.json
index 1155060..e048436 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=workload",
       "+test=directed",
       "+test=stalls +seed=1",
-      "+test=stalls +seed=2",
+      "+test=min_count +stalls +seed=2",
       "+test=registers",
       "+test=classes",
       "+test=offsets",
diff --git a/model/dca_model.py b/model/dca_model.py
index 14bdbb3..7299c50 100644
--- a/model/dca_model.py
+++ b/model/dca_model.py
@@ -50,6 +50,7 @@ REG_CONTACTS = 0x24
 REG_CANDIDATES = 0x28
 REG_UNSCORED = 0x2C
 REG_FRAMES = 0x30
+REG_MIN_COUNT = 0x34
 
 REGISTER_NAMES = {
     REG_ID: 'ID',
@@ -65,6 +66,7 @@ REGISTER_NAMES = {
     REG_CANDIDATES: 'CANDIDATES',
     REG_UNSCORED: 'UNSCORED',
     REG_FRAMES: 'FRAMES',
+    REG_MIN_COUNT: 'MIN_COUNT',
 }
 
 ID_BASE = 0x0DCA0100
@@ -75,6 +77,7 @@ STATUS_SWEEP = 0x4
 STATUS_IDLE = 0x8
 GEOMETRY_RESET = (256 << 16) | 256
 FORGET_RESET = 4
+MIN_COUNT_RESET = 0
 
 # record fields, as (lsb, width)
 RECORD_N = (0, 12)
@@ -123,6 +126,7 @@ def reset_values(lags=LAGS_DEFAULT):
         REG_CANDIDATES: 0,
         REG_UNSCORED: 0,
         REG_FRAMES: 0,
+        REG_MIN_COUNT: MIN_COUNT_RESET,
     }
 
 
@@ -368,6 +372,7 @@ class Block:
         self.height = 256
         self.offset = (0, 0)
         self.forget = FORGET_RESET
+        self.min_count = MIN_COUNT_RESET
         self.class_index = 0
         self.class_low = 0
         self.class_high = 0
@@ -568,7 +573,7 @@ class Block:
         base = 4 * class_id
         words = self.class_memory[base:base + 4]
         scored, candidate = score(moments, class_fields(words))
-        if scored:
+        if scored and sums[0] >= self.min_count:
             self.class_memory[base:base + 4] = update_class(words, moments, self.forget)
         record = pack_record(sums[0], moments.mean_a, moments.mean_b, slot, class_id, candidate,
                              not scored, sums[6])
@@ -610,6 +615,8 @@ class Block:
             return self.unscored
         if address == REG_FRAMES:
             return self.frames
+        if address == REG_MIN_COUNT:
+            return self.min_count
         return 0
 
     def reg_write(self, address, data):
@@ -637,6 +644,8 @@ class Block:
                 self.offset = (dx, dy)
         elif address == REG_FORGET:
             self.forget = data & 0xF
+        elif address == REG_MIN_COUNT:
+            self.min_count = data & 0xFFF
         elif address == REG_CLASS_INDEX:
             self.class_index = data & 0x3F
         elif address == REG_CLASS_LO:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 48e8d91..b4aa1c8 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,6 +2,7 @@
 import argparse
 import bisect
 import collections
+import copy
 import math
 import os
 import random
@@ -19,6 +20,7 @@ OP_WDRAIN = 0x07
 OP_FLUSH = 0x08
 OP_END = 0x09
 OP_WIDLE = 0x0A
+OP_WSENT = 0x0B
 
 HERE = os.path.dirname(os.path.abspath(__file__))
 DEFAULT_OUT = os.path.join(os.path.dirname(HERE), 'tests', 'cases')
@@ -35,6 +37,7 @@ class Case:
         self.lines = ['// %s.hex is generated by model/gen_cases.py and must not be edited' % name]
         self.entries = collections.deque()
         self.pairs = 0
+        self.entries_sent = 0
 
     def note(self, text):
         self.lines.append('// ' + text)
@@ -70,17 +73,41 @@ class Case:
 
     def send(self, pairs):
         for tdata, tuser in pairs:
-            self.command(OP_PIX, 0, (tuser << 32) | tdata)
-            self.block.push_pixel(tdata, tuser)
-            self._feed_map()
-        self.pairs += len(pairs)
+            self._send_pair(tdata, tuser)
         self.records()
 
+    # The model takes the writes as soon as it has scored the contact whose
+    # record has the given number. The testbench queues every pair first and
+    # raises the writes a fixed number of cycles after both streams have
+    # passed that contact's last pixel.
+    def send_during(self, pairs, record, writes, idle):
+        mark = None
+        for tdata, tuser in pairs:
+            self._send_pair(tdata, tuser)
+            if mark is None and len(self.block.records) > record:
+                mark = (self.pairs, self.entries_sent)
+                for address, data in writes:
+                    self.block.reg_write(address, data)
+        if mark is None:
+            raise dca.ModelError('%s: record %d is not made by these pairs' % (self.name, record))
+        self.command(OP_WSENT, mark[0], mark[1])
+        self.wait(idle)
+        for address, data in writes:
+            self.command(OP_REGW, address, data)
+        self.records()
+
+    def _send_pair(self, tdata, tuser):
+        self.command(OP_PIX, 0, (tuser << 32) | tdata)
+        self.block.push_pixel(tdata, tuser)
+        self.pairs += 1
+        self._feed_map()
+
     def _feed_map(self):
         while self.block.blocked_on_map and self.entries:
             entry = self.entries.popleft()
             self.command(OP_MAP, 0, entry)
             self.block.push_entry(entry)
+            self.entries_sent += 1
 
     # The flush entries are queued only after WDRAIN, because the map queue
     # cannot drain before the flush pulls them.
@@ -469,7 +496,7 @@ def case_registers(lags):
     for address in sorted(dca.REGISTER_NAMES):
         if address != dca.REG_CLASS_LO:
             case.regr(address)
-    for address in (0x34, 0x80, 0xFC):
+    for address in (0x38, 0x80, 0xFC):
         case.regr(address)
 
     case.note('read-only and unmapped addresses')
@@ -1041,6 +1068,252 @@ def case_resets(lags):
     return case
 
 
+# MIN COUNT
+
+# A contact starts scoring about 22 cycles after both streams have passed its
+# last pixel, 25 cycles before its record, and writes its class after the
+# record. A write raised 30 cycles after that point takes effect 16 to 18
+# cycles into the scoring, clear of both ends by more than the jitter of the
+# clock crossing.
+SCORING_IDLE = 30
+
+
+def differs(case, twin):
+    return (twin.block.records != case.block.records
+            or twin.block.class_memory != case.block.class_memory)
+
+
+def case_min_count(lags):
+    rng = random.Random(1212)
+    case = Case('min_count', lags)
+
+    case.note('register: reset value, 12 bits, address bits 1:0, neighbours')
+    case.regr(dca.REG_MIN_COUNT)
+    case.regw(dca.REG_MIN_COUNT, 0xFFFFFFFF)
+    case.regr(dca.REG_MIN_COUNT)
+    case.regw(dca.REG_MIN_COUNT | 1, 0x5A5A5123)
+    case.regr(dca.REG_MIN_COUNT | 2)
+    case.regw(0x38, 0xFFFFFFFF)
+    case.regr(0x38)
+    case.regr(dca.REG_MIN_COUNT)
+    case.regr(dca.REG_FORGET)
+    case.regr(dca.REG_FRAMES)
+    case.regw(dca.REG_MIN_COUNT, 0x1000)
+    case.regr(dca.REG_MIN_COUNT)
+
+    specs = random_specs(rng, 6)
+    boundary = ClassSpec(420, 330, 12, 9, 0.3, 9)
+    write_specs(case, specs)
+    case.write_class(6, dca.pack_class(500 * 256, 500 * 256, 0, 0, 512, 144))
+    case.write_class(7, class_words(boundary))
+
+    # scan 1: small contacts of every class, n = 11, 12 and 13 around MIN_COUNT = 12
+    width, height, frames = 64, 16, 2
+    case.geometry(width, height)
+    case.offset(0, 0)
+    case.regw(dca.REG_FORGET, 1)
+    case.regw(dca.REG_MIN_COUNT, 12)
+    layout = Layout(width, height, frames)
+    for size in (11, 12, 13, 1, 11, 12):
+        layout.add_random(rng, size, 1, 7)
+    for size in (4, 30):
+        layout.add_random(rng, size, 1, 6)
+    layout.scatter(rng, 50, (1, 6), (1, 4), range(6))
+    layout.assign_slots(rng)
+    scene = Scene(layout, rng)
+    for contact in layout.contacts:
+        defect = rng.uniform(2.5, 6.0) if rng.random() < 0.3 else 0.0
+        if contact.class_id < 6:
+            scene.paint(rng, contact, specs[contact.class_id], defect)
+        elif contact.class_id == 7:
+            scene.paint(rng, contact, boundary, defect)
+    entries = layout.entries()
+    pairs = scan_pairs(scene)
+    twin = copy.deepcopy(case)
+    twin.regw(dca.REG_MIN_COUNT, 0)
+    for run in (case, twin):
+        run.scan(entries)
+        run.send(pairs)
+        run.finish()
+    if twin.block.class_memory[28:32] == case.block.class_memory[28:32]:
+        raise dca.ModelError('min_count: scan 1 leaves class 7 as MIN_COUNT = 0 does')
+    case.note('scan 1: %d contacts, %d of them under MIN_COUNT' % (
+        len(layout.contacts), sum(1 for c in layout.contacts if len(c.pixels) < 12)))
+    case.read_counters()
+    for class_id in range(8):
+        case.read_class(class_id)
+
+    # scan 2: one class with contact ends every 32 pixels, small and large
+    # contacts mixed. With k = 0 a class that took a constant contact has no
+    # variance left, so the next contact's candidate bit shows whether the
+    # small one before it was kept out.
+    width, height = 128, 8
+    case.geometry(width, height)
+    case.regw(dca.REG_FORGET, 0)
+    case.regw(dca.REG_MIN_COUNT, 20)
+    spec = ClassSpec(450, 350, 10, 8, 0.4, 9)
+    case.write_class(1, class_words(spec))
+    layout = Layout(width, height, 1)
+    scene = Scene(layout, rng)
+    sizes = (32, 6, 32, 19, 32, 20, 32, 1, 32, 3, 32, 21, 32, 12, 32, 2)
+    for number, size in enumerate(sizes):
+        end = 2 * width + 32 * number + 31
+        contact = layout.add(layout.run(end - size + 1, size), 1)
+        if size == 32:
+            scene.paint(rng, contact, spec)
+        else:
+            scene.fill(contact, 450 + rng.choice((-25, 25)), 350 + rng.choice((-20, 20)))
+    layout.assign_slots(rng)
+    entries = layout.entries()
+    pairs = scan_pairs(scene)
+    twin = copy.deepcopy(case)
+    twin.regw(dca.REG_MIN_COUNT, 0)
+    for run in (case, twin):
+        run.scan(entries)
+        run.send(pairs)
+        run.finish()
+    flips = sum(1 for ours, theirs in zip(case.block.records, twin.block.records)
+                if ours != theirs)
+    if flips < 5:
+        raise dca.ModelError('min_count: scan 2 changes %d records only' % flips)
+    case.note('scan 2: %d contacts of class 1 back to back, %d records differ from MIN_COUNT = 0'
+              % (len(sizes), flips))
+    case.read_counters()
+    case.read_class(1)
+
+    # scan 3: writes in the middle of a contact's scoring, each followed by
+    # a contact of the same class
+    width, height = 64, 24
+    case.geometry(width, height)
+    case.regw(dca.REG_FORGET, 1)
+    case.regw(dca.REG_MIN_COUNT, 20)
+    delay = dca.delay_steps(width, lags)
+    plans = {
+        2: (ClassSpec(300, 600, 10, 10, 0.0, 9), ClassSpec(360, 600, 10, 10, 0.0, 9)),
+        3: (ClassSpec(500, 250, 12, 12, -0.3, 9), ClassSpec(440, 250, 12, 12, -0.3, 9)),
+        4: (ClassSpec(700, 400, 15, 15, 0.2, 9), None),
+        5: (ClassSpec(200, 800, 10, 20, 0.5, 9), None),
+    }
+    for class_id, (spec, _) in plans.items():
+        case.write_class(class_id, class_words(spec))
+    layout = Layout(width, height, 1)
+    scene = Scene(layout, rng)
+    segments = []
+    for class_id, first_end, first_size, second_end, second_size, offset in (
+            (2, 170, 6, 202, 32, (3.0, 3.0)),
+            (3, 500, 24, 532, 32, (2.0, 0.0)),
+            (4, 800, 30, 960, 30, (2.0, 0.0)),
+            (5, 1150, 30, 1300, 30, (3.0, 0.0))):
+        spec = plans[class_id][0]
+        first = layout.add(layout.run(first_end - first_size + 1, first_size), class_id)
+        second = layout.add(layout.run(second_end - second_size + 1, second_size), class_id)
+        shifted = spec._replace(mean_a=spec.mean_a + offset[0] * spec.sd_a,
+                                mean_b=spec.mean_b + offset[1] * spec.sd_b)
+        scene.paint(rng, first, shifted, jitter=0.0)
+        scene.paint(rng, second, spec)
+        segments.append((class_id, first.first + delay - 40, second_end + delay + 1))
+    layout.assign_slots(rng)
+    case.scan(layout.entries())
+    pairs = scan_pairs(scene)
+    position = 0
+
+    for class_id, start, stop in segments:
+        case.send(pairs[position:start])
+        case.wait_records()
+        record = len(case.block.records)
+        written = class_words(plans[class_id][1]) if plans[class_id][1] else None
+        if written:
+            case.regw(dca.REG_CLASS_INDEX, 4 * class_id)
+            case.regw(dca.REG_CLASS_LO, written[0] & dca.MASK32)
+            writes = [(dca.REG_CLASS_HI, written[0] >> 32)]
+        else:
+            writes = [(dca.REG_MIN_COUNT, 40 if class_id == 4 else 10)]
+
+        # the same writes before the first contact or after the second, and
+        # a first contact that is not kept out
+        early = copy.deepcopy(case)
+        for address, data in writes:
+            early.block.reg_write(address, data)
+        early.send(pairs[start:stop])
+        late = copy.deepcopy(case)
+        late.send(pairs[start:stop])
+        for address, data in writes:
+            late.block.reg_write(address, data)
+        kept = copy.deepcopy(case)
+        kept.block.reg_write(dca.REG_MIN_COUNT, 0)
+        kept.send_during(pairs[start:stop], record, writes, SCORING_IDLE)
+
+        case.send_during(pairs[start:stop], record, writes, SCORING_IDLE)
+        if class_id == 2 and not (differs(case, late) and differs(case, kept)):
+            raise dca.ModelError('min_count: the class 2 segment cannot tell its cases apart')
+        if class_id != 2 and not differs(case, early):
+            raise dca.ModelError('min_count: an early write to class %d goes unseen' % class_id)
+        position = stop
+
+    case.note('scan 3: CLASS_HI writes during a contact under and over MIN_COUNT, '
+              'MIN_COUNT raised and lowered during a contact')
+    case.send(pairs[position:])
+    case.finish()
+    case.read_counters()
+    for class_id in plans:
+        case.read_class(class_id)
+
+    # scan 4: the largest contact at the largest MIN_COUNT
+    width, height = 256, 32
+    case.geometry(width, height)
+    case.regw(dca.REG_MIN_COUNT, dca.CONTACT_PIXELS_MAX)
+    case.regr(dca.REG_MIN_COUNT)
+    large = [ClassSpec(600, 500, 40, 30, 0.1, 16), ClassSpec(350, 450, 30, 40, -0.2, 16)]
+    write_specs(case, large, first=8)
+    layout = Layout(width, height, 1)
+    scene = Scene(layout, rng)
+    for class_id, size in ((8, dca.CONTACT_PIXELS_MAX), (9, dca.CONTACT_PIXELS_MAX - 1)):
+        origin = (class_id - 8) * 16 * width
+        contact = layout.add(layout.run(origin, size), class_id)
+        scene.paint(rng, contact, large[class_id - 8]._replace(
+            mean_a=large[class_id - 8].mean_a + 50))
+    layout.assign_slots(rng)
+    case.note('scan 4: n = 4095 and 4094 with MIN_COUNT = 4095')
+    case.scan(layout.entries())
+    case.send(scan_pairs(scene))
+    case.finish()
+    for class_id in (8, 9):
+        case.read_class(class_id)
+
+    # scan 5: MIN_COUNT = 0 again, so every scored contact updates its class
+    width, height, frames = 32, 8, 2
+    case.geometry(width, height)
+    case.regw(dca.REG_FORGET, 2)
+    case.regw(dca.REG_MIN_COUNT, 0)
+    case.regr(dca.REG_MIN_COUNT)
+    small = random_specs(rng, 4)
+    write_specs(case, small, first=10)
+    layout = Layout(width, height, frames)
+    for row, size in ((2, 1), (3, 2), (4, 3)):
+        layout.add(layout.run(row * width + 31 - size + 1, size), 10)
+    layout.scatter(rng, 12, (1, 3), (1, 2), range(10, 14))
+    layout.assign_slots(rng)
+    scene = Scene(layout, rng)
+    for contact in layout.contacts:
+        scene.paint(rng, contact, small[contact.class_id - 10], 2.0)
+    entries = layout.entries()
+    pairs = scan_pairs(scene)
+    twin = copy.deepcopy(case)
+    twin.regw(dca.REG_MIN_COUNT, 4)
+    for run in (case, twin):
+        run.scan(entries)
+        run.send(pairs)
+        run.finish()
+    if twin.block.class_memory == case.block.class_memory:
+        raise dca.ModelError('min_count: scan 5 updates no class with n below 4')
+    case.note('scan 5: MIN_COUNT = 0, contacts of 1 to 6 pixels')
+    case.read_counters()
+    for class_id in range(10, 14):
+        case.read_class(class_id)
+    case.end()
+    return case
+
+
 CASES = {
     'workload': case_workload,
     'directed': case_directed,
@@ -1053,6 +1326,7 @@ CASES = {
     'bright': case_bright,
     'moments': case_moments,
     'resets': case_resets,
+    'min_count': case_min_count,
 }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index e52bb9f..e5a387b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -122,6 +122,34 @@ def test_negative_determinant():
     assert block.reg_read(dca.REG_UNSCORED) == 1
 
 
+def test_min_count_keeps_small_contacts_out_of_the_class():
+    words = dca.pack_class(400 * 256, 300 * 256, 900, 900, 100, 144)
+    sums = {n: [n, 410 * n, 290 * n, 410 * 410 * n + n, 290 * 290 * n, 410 * 290 * n, False]
+            for n in (4, 5)}
+    plain = dca.Block()
+    gated = dca.Block()
+    gated.reg_write(dca.REG_MIN_COUNT, 5)
+    for block in (plain, gated):
+        block.class_memory[0:4] = words
+        block._score(9, 0, list(sums[4]))
+    assert gated.class_memory[0:4] == words
+    assert plain.class_memory[0:4] != words
+    assert gated.records == plain.records
+    for address in (dca.REG_CONTACTS, dca.REG_CANDIDATES, dca.REG_UNSCORED):
+        assert gated.reg_read(address) == plain.reg_read(address)
+
+    # n equal to MIN_COUNT is not below it
+    gated._score(9, 0, list(sums[5]))
+    plain.class_memory[0:4] = words
+    plain._score(9, 0, list(sums[5]))
+    assert gated.class_memory[0:4] == plain.class_memory[0:4] != words
+
+    gated.reg_write(dca.REG_MIN_COUNT, 0)
+    gated.class_memory[0:4] = words
+    gated._score(9, 0, [1, 410, 290, 410 * 410, 290 * 290, 410 * 290, False])
+    assert gated.class_memory[0:4] != words
+
+
 def test_zero_determinant_is_scored():
     entry = dca.class_fields(dca.pack_class(300 * 256, 200 * 256, 3, 0, 2, 144))
     assert dca.score(contact(302 * 256, 201 * 256), entry) == (True, False)
@@ -354,6 +382,20 @@ def test_registers():
     assert block.class_memory[0] == 1
 
 
+def test_min_count_register():
+    block = dca.Block()
+    assert block.reg_read(dca.REG_MIN_COUNT) == 0
+    block.reg_write(dca.REG_MIN_COUNT, 0xFFFFFFFF)
+    assert block.reg_read(dca.REG_MIN_COUNT) == 0xFFF
+    block.reg_write(dca.REG_MIN_COUNT | 3, 0xABCD1234)
+    assert block.reg_read(dca.REG_MIN_COUNT | 2) == 0x234
+    block.reg_write(0x38, 7)
+    assert block.reg_read(0x38) == 0
+    assert block.reg_read(dca.REG_FORGET) == dca.FORGET_RESET
+    block.reset()
+    assert block.reg_read(dca.REG_MIN_COUNT) == 0
+
+
 # GENERATOR
 
 def test_generator_is_reproducible(tmp_path):
diff --git a/tb/dubbo_dca_tb.sv b/tb/dubbo_dca_tb.sv
index 509bcd4..f9cf9a5 100644
--- a/tb/dubbo_dca_tb.sv
+++ b/tb/dubbo_dca_tb.sv
@@ -17,6 +17,7 @@ module dubbo_dca_tb;
   localparam logic [7:0] OPCODE_FLUSH  = 8'h08;
   localparam logic [7:0] OPCODE_END    = 8'h09;
   localparam logic [7:0] OPCODE_WIDLE  = 8'h0A;
+  localparam logic [7:0] OPCODE_WSENT  = 8'h0B;
 
   localparam int COMMAND_DEPTH = 1 << 20;
   localparam int STREAM_DEPTH  = 1 << 20;
@@ -32,6 +33,7 @@ module dubbo_dca_tb;
   localparam logic [7:0] ADDRESS_CLASS_LO    = 8'h1C;
   localparam logic [7:0] ADDRESS_CLASS_HI    = 8'h20;
   localparam logic [7:0] ADDRESS_CONTACTS    = 8'h24;
+  localparam logic [7:0] ADDRESS_MIN_COUNT   = 8'h34;
 
   localparam logic [31:0] STATUS_IDLE  = 32'h8;
   localparam logic [31:0] FORGET_RESET = 32'h4;
@@ -104,6 +106,7 @@ module dubbo_dca_tb;
 
   // RUN SETTINGS
   string       test_name = "";
+  string       cases_folder = "tests/cases/";
   int unsigned seed = 1;
   real         period_ns = 7.142;
   real         cfg_phase_ns = 0.0;
@@ -442,7 +445,7 @@ module dubbo_dca_tb;
 
   // COMMAND FILE
   task automatic load_commands();
-    string   file_name = {"tests/cases/", test_name, ".hex"};
+    string   file_name = {cases_folder, test_name, ".hex"};
     int      handle;
     longint  budget = 100000;
     longint  frame_pairs = 65536;
@@ -478,7 +481,7 @@ module dubbo_dca_tb;
           if (argument[7:0] == ADDRESS_GEOMETRY && data[8:0] >= 16 && data[8:0] <= 256 && data[31:16] >= 4)
             frame_pairs = longint'(data[8:0]) * longint'(data[31:16]);
         end
-        OPCODE_REGR, OPCODE_WREC, OPCODE_WDRAIN:
+        OPCODE_REGR, OPCODE_WREC, OPCODE_WDRAIN, OPCODE_WSENT:
           budget += 300;
         OPCODE_FLUSH:
           budget += 2 * frame_pairs + 5000;
@@ -533,6 +536,9 @@ module dubbo_dca_tb;
           flush_scan();
         OPCODE_WIDLE:
           wait_cycles(int'(argument));
+        OPCODE_WSENT:
+          while (pixel_head < int'(argument) || map_head < int'(data[23:0]))
+            @(posedge clk);
         OPCODE_END: begin
           wait_records();
           wait_cycles(200);
@@ -671,6 +677,7 @@ module dubbo_dca_tb;
   // first cfg_clk cycle after the release
   task automatic compute_reset_in_traffic(real length_ns, int after_pairs, ref int slot);
     register_write(ADDRESS_FORGET, 32'd11);
+    register_write(ADDRESS_MIN_COUNT, 32'd2000);
     append_scan(6, 0, slot);
     wait_pairs_sent(after_pairs);
 
@@ -686,6 +693,7 @@ module dubbo_dca_tb;
 
     register_write(ADDRESS_GEOMETRY, {16'(FRAME_HEIGHT), 16'(FRAME_WIDTH)});
     register_check(ADDRESS_FORGET, FORGET_RESET);
+    register_check(ADDRESS_MIN_COUNT, 32'h0);
     wait_pixels_sent();
     wait_cycles(16);
     flush_scan();
@@ -913,6 +921,7 @@ module dubbo_dca_tb;
 
   task automatic run_test();
     int unsigned hash;
+    string       pattern;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test given");
@@ -921,11 +930,17 @@ module dubbo_dca_tb;
     end
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
-    stalls = test_name == "stalls";
-
+    void'($value$plusargs("cases=%s", cases_folder));
+    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/")
+      cases_folder = {cases_folder, "/"};
+    stalls = test_name == "stalls" || $test$plusargs("stalls");
+
+    // Stall mode seeds its patterns and the cfg_clk phase as the stalls test does, so that +stalls +seed=N
+    // gives another case exactly the pattern of the stalls run with that seed.
+    pattern = stalls ? "stalls" : test_name;
     hash = seed * 32'd2654435761;
-    foreach (test_name[index])
-      hash = hash * 31 + int'(test_name[index]);
+    foreach (pattern[index])
+      hash = hash * 31 + int'(pattern[index]);
     cfg_phase_ns = real'(hash % 997) / 997.0 * CFG_PERIOD_NS;
     pixel_random = hash | 32'h1;
     map_random = xorshift(pixel_random ^ 32'h5A5A_0F0F);

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0c9ea5c..82c7878 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -73,9 +73,16 @@ EV_CORE_OUTPUT = 3
 EV_CORE_HOLD   = 4
 NONE           = 0xFFFFFFFF
 
+# ring script markers: hold until the numbered adc reset has fallen or risen
+WAIT_ADC_LOW   = 1
+WAIT_ADC_HIGH  = 2
+
 # adc words lost to the reset synchronizer after adc_rst_n rises
 RELEASE_WORDS  = 3
 
+# adc words around a status sample in which the model must see no detection or end
+STATUS_MARGIN  = 100
+
 # adc words from a packet's last chip until its last block has left the core
 OUTPUT_WORDS   = 900
 
@@ -109,6 +116,7 @@ class Case:
         self.registers = None
         self.ring = None
         self.snapshots = []
+        self.model_events = []
 
     def packet(self, blocks, flags=DETECT | EXACT, **options):
         placed = self.stream.packet(blocks, **options)
@@ -161,6 +169,16 @@ def run_detect():
         case.packet(1, channel=channel, phase_offset=phase)
     channel = tx.Channel(ppm=10.0, level=6.0, phase=0.7)
     case.packet(1, channel=channel, gap_words=160, phase_offset=0.6)
+
+    # st_sync in each packet's data, with adc_detect high, and after the packet has ended
+    script = RingScript()
+    for index, entry in enumerate(case.entries):
+        script.status(_ring_edge(mid_data(entry.placed, 0)), index)
+        script.send(ring.frame(ring.NODE_ID, 0, ring.STATUS["st_sync"][0]))
+        script.status(_ring_edge(entry.placed.word_of_chip(entry.placed.stop_chip) + 220), index)
+        script.send(ring.frame(ring.NODE_ID, 0, ring.STATUS["st_sync"][0]))
+    script.idle(8)
+    case.ring = script
     return case
 
 
@@ -206,6 +224,7 @@ def run_adc_reset():
     case.stream.words_total = reset_word + hold
     case.event(reset_word, EV_ADC_RESET, 15, reset_word + hold)
     case.blank(reset_word, reset_word + hold)
+    second_release = reset_word + hold + RELEASE_WORDS
 
     # empty, adc_detect high: reset inside the training field, held while the packet
     # goes on, which the design must ignore
@@ -216,7 +235,33 @@ def run_adc_reset():
     case.event(reset_word, EV_ADC_RESET, NONE, release)
     case.blank(reset_word, release)
 
-    case.packet(2, channel=tx.Channel(ppm=-5.0), gap_words=0)
+    fourth = case.packet(2, channel=tx.Channel(ppm=-5.0), gap_words=0)
+
+    # adc status read during the third reset, which holds the sample taken before it with
+    # adc_detect high, then in the first ring cycle after the release, and again once the
+    # reset values have crossed and after the fourth packet
+    script = RingScript()
+    adc_status = [ring.STATUS[name][0] for name in ring.STATUS if ring.STATUS[name][1] == "adc"]
+    script.idle(4)
+    script.wait(WAIT_ADC_LOW, 3)
+    script.idle(4)
+    script.sample(reset_word - 1, second_release, reset_word - 1)
+    for value in adc_status:
+        script.send(ring.frame(ring.NODE_ID, 0, value))
+    script.idle(2)
+    script.wait(WAIT_ADC_HIGH, 3)
+    script.send(ring.frame(ring.NODE_ID, 0, ring.STATUS["st_sync"][0]))
+    script.idle(24)
+    script.sample(release, release, release + _words(len(script.edges) - script.marks[-1] + 40))
+    for value in adc_status:
+        script.send(ring.frame(ring.NODE_ID, 0, value))
+    settled = fourth.word_of_chip(fourth.stop_chip) + 300
+    script.idle(_ring_edge(settled - release) - (len(script.edges) - script.marks[-1]))
+    script.sample(settled, release, settled + 60)
+    for value in adc_status:
+        script.send(ring.frame(ring.NODE_ID, 0, value))
+    script.idle(8)
+    case.ring = script
     return case
 
 
@@ -343,6 +388,10 @@ def _ring_edge(word):
     return int(word * ADC_PERIOD_NS / RING_PERIOD_NS)
 
 
+def _words(edges):
+    return int(edges * RING_PERIOD_NS / ADC_PERIOD_NS) + 1
+
+
 def run_noise():
     case = Case("noise", 109, noise_rms=0.6, drain=1000)
     case.stream.idle(2500)
@@ -350,6 +399,16 @@ def run_noise():
     case.stream.invalidate(1500, 1)
     case.stream.burst(900, 500, 9.0)
     case.stream.burst(1700, 300, 3.0)
+
+    # status with no packet, after each burst
+    script = RingScript()
+    for word in (1450, 2100):
+        script.idle(_ring_edge(word) - len(script.edges))
+        script.sample(word, 0, word + 200)
+        for value in (ring.STATUS["st_sync"][0], ring.STATUS["st_packets"][0]):
+            script.send(ring.frame(ring.NODE_ID, 0, value))
+    script.idle(8)
+    case.ring = script
     return case
 
 
@@ -420,6 +479,9 @@ class RingScript:
         self.check = []
         self.pending = {}
         self.points = []
+        self.waits = {}
+        self.marks = []
+        self.sync_reads = set()
 
     def idle(self, count, pin=1):
         self.edges += [(pin, 0, 0)] * count
@@ -429,6 +491,8 @@ class RingScript:
         """pending: XFER bits that a read in this frame must see, settled ones being zero."""
         for edge in range(len(self.edges), len(self.edges) + len(frame) + 2):
             self.pending[edge] = dict({"adc": 0, "core": 0}, **(pending or {}))
+            if frame[:2] == [ring.NODE_ID, ring.STATUS["st_sync"][0]]:
+                self.sync_reads.add(edge)
         self.edges += [(1, 1, byte) for byte in frame]
         self.check += [1 if check else 0] * len(frame)
         self.idle(gap)
@@ -447,26 +511,84 @@ class RingScript:
 
     def status(self, edge, packet):
         """From `edge` on, the status registers hold their values after `packet` is out."""
+        assert edge >= len(self.edges), f"status point at edge {edge} is behind the script"
         self.idle(edge - len(self.edges))
         self.points.append((edge, packet))
 
-    def expected(self, snapshots):
+    def sample(self, word, release, last):
+        """From here on, the adc status registers hold the model's values for a sample at
+        `word`, counted from the adc reset release at word `release` and unchanged up to
+        word `last`."""
+        self.points.append((len(self.edges), (word, release, last)))
+
+    def wait(self, code, count):
+        """A marker at which the bench holds the script until adc reset `count` has fallen
+        (WAIT_ADC_LOW) or risen (WAIT_ADC_HIGH). The marker itself takes no edge, and the
+        next entry is driven at the first edge after the condition holds."""
+        assert self.edges[-2:] == [(1, 0, 0)] * 2 and not self.waits.get(len(self.edges) - 1)
+        self.waits[len(self.edges)] = code
+        self.marks.append(len(self.edges) + 1)
+        self.edges.append((1, 0, count))
+        self.check.append(0)
+
+    def stimulus(self):
+        return [(self.waits.get(edge, 0) << 10) | (pin << 9) | (valid << 8) | data
+                for edge, (pin, valid, data) in enumerate(self.edges)]
+
+    def expected(self, snapshots, events):
         """Replies per edge, with the status registers zero before the first status point."""
         node = ring.RingNode()
         pins = [pin for pin, _, _ in self.edges]
         seen = ring.synchronized_reset(pins)
         out = []
         for edge, ((_, valid, data), rst_n) in enumerate(zip(self.edges, seen)):
+            if edge in self.waits:
+                out.append((0, 0))
+                continue
             status = {name: 0 for name in ring.STATUS}
-            for point, packet in self.points:
-                if point <= edge:
-                    status = snapshots[packet]
+            snapshot = False
+            for point, values in self.points:
+                if point <= edge and isinstance(values, tuple):
+                    status.update(adc_status(events, *values))
+                elif point <= edge:
+                    status = dict(snapshots[values])
+                    snapshot = True
+
+            # A run with snapshots has no pauses, so the edge gives the word at which
+            # adc_detect is sampled.
+            if snapshot and edge in self.sync_reads:
+                status["st_sync"] |= ring.sync_status(0, detect_level(events, _words(edge), _words(edge) + 4))
             node.status.update(status)
             node.pending = self.pending.get(edge, {"adc": 0, "core": 0})
             out.append(node.step(rst_n, valid, data))
         return out
 
 
+def detect_level(events_list, first, last):
+    """adc_detect over the words first to last of the model's runs, which must agree and
+    hold one level from STATUS_MARGIN words before first."""
+    levels = set()
+    for events in events_list:
+        changes = [word for word in events.detect + events.end if first - STATUS_MARGIN <= word <= last]
+        assert not changes, f"adc_detect changes at words {changes}, inside a status read from {first} to {last}"
+        rises = len([word for word in events.detect if word < first])
+        falls = len([word for word in events.end if word < first])
+        levels.add(rises > falls)
+    assert len(levels) <= 1, f"the register settings disagree on adc_detect at word {first}"
+    return levels.pop() if levels else False
+
+
+def adc_status(events_list, sample, release, last):
+    """adc status that the ring returns for a sample at word `sample`, with the adc domain out
+    of reset from word `release` on; the model's values must hold up to word `last`."""
+    events = events_list[-1]
+    detect = detect_level([events], sample, last)
+    syncs = [record for record in events.sync if release <= record[0] <= sample]
+    phase, cfo = (syncs[-1][1], syncs[-1][3]) if syncs else (0, 0)
+    packets = len([word for word in events.detect if release <= word <= sample])
+    return {"st_cfo": cfo & 0xFFFF, "st_packets": packets & 0xFFFF, "st_sync": ring.sync_status(phase, detect)}
+
+
 def _chip_at_word(placed, word):
     position = word * tx.SAMPLES_PER_WORD
     scale = 1.0 + placed.channel.ppm * 1e-6
@@ -512,6 +634,7 @@ def expected_blocks(case, words, valid, width):
             if _owner(case, packet.sync_word) == index:
                 blocks[index] = [np.asarray(block) for block in packet.blocks]
                 status["st_cfo"] = packet.cfo_inc & 0xFFFF
+                status["st_sync"] = ring.sync_status(packet.phase, False)
                 if packet.taps_i is not None:
                     status["st_noise"] = packet.raw_noise & 0xFFFF
         if index < len(case.entries):
@@ -525,6 +648,7 @@ def expected_blocks(case, words, valid, width):
                 status["st_packets"] = (status["st_packets"] + 1) & 0xFFFF
             status["st_blocks"] = (status["st_blocks"] + len(blocks[index])) & 0xFFFF
             case.snapshots.append(dict(status))
+    case.model_events = [result.events for result in results.values()]
     for result in results.values():
         for packet in result.packets:
             if _owner(case, packet.sync_word) is None:
@@ -617,8 +741,8 @@ def write_case(case, width):
     folder = CASES / case.name
     folder.mkdir(parents=True, exist_ok=True)
     if case.ring is not None:
-        replies = case.ring.expected(case.snapshots)
-        stimulus = [(pin << 9) | (valid << 8) | data for pin, valid, data in case.ring.edges]
+        replies = case.ring.expected(case.snapshots, case.model_events)
+        stimulus = case.ring.stimulus()
         # a reply byte leaves PASS_LATENCY edges after its frame byte came in
         checked = [0] * ring.PASS_LATENCY + case.ring.check[:-ring.PASS_LATENCY]
         expected = [(check << 9) | (valid << 8) | data for check, (valid, data) in zip(checked, replies)]
diff --git a/tb/fde_tb.sv b/tb/fde_tb.sv
index 3953b47..80690b6 100644
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -160,12 +160,13 @@ module fde_tb;
   // Case data
   // ---------------------------------------------------------------------------
   string       test_name;
+  string       case_root;
   string       case_dir;
   logic [48:0] adc_words [MAX_WORDS];
   logic [39:0] eq_expected [MAX_BLOCKS * BLOCK_PAIRS];
   logic [39:0] symbols [MAX_BLOCKS * BLOCK_PAIRS];
   logic [31:0] info [INFO_SIZE];
-  logic [9:0]  ring_stimulus [MAX_RING];
+  logic [11:0] ring_stimulus [MAX_RING];
   logic [9:0]  ring_expected [MAX_RING];
 
   int word_count;
@@ -201,6 +202,8 @@ module fde_tb;
   bit  playing       = 1'b0;
   bit  adc_live      = 1'b0;
   int  adc_reset_edges = 0;
+  int  adc_resets_begun = 0;
+  int  adc_resets_ended = 0;
   bit  detect_last   = 1'b0;
   int  detections    = 0;
   int  detect_worst  = -1;
@@ -455,6 +458,15 @@ module fde_tb;
   int ring_index       = 0;
   int ring_bytes_out  = 0;
   int ring_mismatches  = 0;
+  bit ring_held        = 1'b0;
+
+  // A marker holds the script until the numbered adc reset has fallen (bit 10)
+  // or risen (bit 11). It takes no edge once the reset has done so.
+  function automatic bit ring_waiting(logic [11:0] entry);
+    if (entry[10] && adc_resets_begun < int'(entry[7:0])) return 1'b1;
+    if (entry[11] && adc_resets_ended < int'(entry[7:0])) return 1'b1;
+    return 1'b0;
+  endfunction
 
   always @(negedge ring_clk) begin
     logic [9:0] expected;
@@ -464,7 +476,9 @@ module fde_tb;
       fail("ring_out_valid high two edges after ring_rst_n fell");
 
     // reply of the edge that has just passed
-    if (ring_playing && ring_index > 0 && ring_index <= ring_count) begin
+    if (ring_held) begin
+      if (ring_out_valid) fail("ring_out_valid while the ring script waits");
+    end else if (ring_playing && ring_index > 0 && ring_index <= ring_count) begin
       expected = ring_expected[ring_index - 1];
       if (ring_out_valid !== expected[8]
           || (expected[9] && expected[8] && ring_out_data !== expected[7:0])) begin
@@ -478,7 +492,15 @@ module fde_tb;
     end
 
     // input for the next edge
-    if (ring_playing && ring_index < ring_count) begin
+    ring_held = 1'b0;
+    if (ring_playing && ring_index < ring_count && ring_stimulus[ring_index][11:10] != 2'b00) begin
+      if (ring_waiting(ring_stimulus[ring_index])) ring_held = 1'b1;
+      else ring_index++;
+    end
+    if (ring_held) begin
+      ring_in_valid <= 1'b0;
+      ring_in_data  <= '0;
+    end else if (ring_playing && ring_index < ring_count) begin
       ring_rst_n    = ring_stimulus[ring_index][9];
       ring_in_valid <= ring_stimulus[ring_index][8];
       ring_in_data  <= ring_stimulus[ring_index][7:0];
@@ -529,6 +551,7 @@ module fde_tb;
     else @(negedge adc_clk);
     #(adc_period / 4.0);
     adc_rst_n = 1'b0;
+    adc_resets_begun++;
     for (int p = 0; p < packet_count; p++) begin
       if (word_next >= packet_field(p, P_START) && word_next <= packet_field(p, P_END) + 200) adc_reset_hit[p] = 1'b1;
     end
@@ -540,6 +563,7 @@ module fde_tb;
       #(adc_period / 4.0);
     end while (word_on_bus < release_word);
     adc_rst_n = 1'b1;
+    adc_resets_ended++;
     $display("reset: adc_rst_n high, word %0d next", word_on_bus);
   endtask
 
@@ -693,7 +717,8 @@ module fde_tb;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if ($value$plusargs("period_ns=%f", period)) core_period = period;
-    case_dir = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    case_dir = {case_root, "/", test_name};
     $display("run %s, core_clk %.4f ns", test_name, core_period);
 
     for (int i = 0; i < INFO_SIZE; i++) info[i] = '0;

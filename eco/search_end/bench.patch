--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -441,15 +441,37 @@
 
 def run_gaps():
     case = Case("gaps", 112)
+    case.evm_limit_db, case.decision_radius = RESTART_LIMITS
     first = case.packet(1, channel=tx.Channel(ppm=-30.0), phase_offset=1.5)
     case.stream.invalidate(first.word_of_chip(0) - 6, 1)
     case.packet(1, channel=tx.Channel(ppm=30.0, level=9.0), gap_words=130, phase_offset=0.5)
     third = case.packet(2, modulation="qpsk", channel=tx.Channel(ppm=15.0, level=16.0), gap_words=130,
                         phase_offset=2.5)
     case.stream.invalidate(third.word_of_chip(0) - 1, 1)
+
+    # A pause in the word after a peak of the strongest path hides its next
+    # peak, so the search starts again at a later path's peak. The strongest
+    # path must still be locked.
+    for delay, gain, repetition, low, modulation in ((24.0, 0.5, 1, 1, "bpsk"), (30.0, 0.6, 2, 2, "qpsk")):
+        placed = case.packet(2, flags=DETECT | EXACT | DECIDE, modulation=modulation,
+                             channel=tx.Channel(paths=((0.0, 1.0), (delay, gain)), ppm=0.0))
+        case.stream.invalidate(stf_word(placed, repetition) + low, 1)
+
+    # adc_valid falls in the word after the final guard's last chip, and every
+    # block, the last one included, must be output
+    for blocks, ppm, phase in ((2, 10.0, 0.4), (3, -20.0, 1.7)):
+        placed = case.packet(blocks, channel=tx.Channel(ppm=ppm), phase_offset=phase)
+        last_word = placed.word_of_chip(placed.stop_chip - 1)
+        case.stream.invalidate(last_word + 1, case.stream.words_total - last_word + 40)
+        case.stream.idle(40)
     return case
 
 
+# EVM limit (dB) and decision half-width (x 128) of the packets after a search
+# restart. The limits catch a block equalized on a later path (about +5 dB).
+RESTART_LIMITS = (-8.0, 100)
+
+
 # EVM limit (dB) and decision half-width (x 128) of the multipath run by transform
 # width. At W = 8 the response bins lose about 10 dB against the floating-point
 # receiver on this channel, so the limits there only catch a misplaced or wrong block.

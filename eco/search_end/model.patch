--- a/model/fde_model/acquisition.py
+++ b/model/fde_model/acquisition.py
@@ -23,7 +23,7 @@
 ENERGY_WORDS     = 32
 WINDOW_WORDS     = 65
 PERIOD_WORDS     = 64
-REFINE_WORDS     = 15
+REFINE_WORDS     = 63
 MAX_PRODUCTS     = 16
 MIN_REPEAT       = 3
 MAX_REPEAT       = 15
--- a/model/fde_model/frontend.py
+++ b/model/fde_model/frontend.py
@@ -13,6 +13,7 @@
 # -----------------------------------------------------------------------------
 WORD_DELAY      = 21          # raw word delay line, clocks
 SYNC_LATENCY    = 12          # sync_valid after the word with the last -Ga128 chip
+END_DELAY       = 10          # pkt_end held back to the word that ended the packet
 FIELD_ADVANCE   = 16          # F and W sit 16 chips ahead of the field and windows
 FIELD_TO_WINDOW = 1216        # F to the first window start, chips
 WINDOW_CHIPS    = 512
@@ -134,7 +135,7 @@
     last = len(words) - 1
     end_word = None
     if sync.end is not None:
-        end_word = sync.end - WORD_DELAY
+        end_word = sync.end + END_DELAY - WORD_DELAY
     if stop is not None:
         last = min(last, stop - WORD_DELAY)
     span = 2 * (last - first + 2) + WINDOW_CHIPS
@@ -177,7 +178,7 @@
             chips.append(pack_chip(i, q))
             tags.append(tag)
         entries.append(pack_entry(chips[0], chips[1], tags[0], tags[1], drift))
-    if end_word is not None and (stop is None or sync.end < stop):
+    if end_word is not None and (stop is None or sync.end + END_DELAY < stop):
         entries.append(eop_entry())
     return entries
 
--- a/model/tests/test_acquisition.py
+++ b/model/tests/test_acquisition.py
@@ -197,6 +197,19 @@
     assert len(events.sync) == 1 and events.sync[0][:3] in expected_sync(placed)
 
 
+
+def test_search_restart_between_peaks_locks_strongest_path():
+    # the pause hides the strongest path's next peak, so the search starts
+    # again at the later path's peak, 12 words on
+    stream = tx.Stream(53, noise_rms=0.27)
+    channel = tx.Channel(paths=((0.0, 1.0), (24.0, 0.5)))
+    placed = stream.packet(1, channel=channel, gap_words=300)
+    stream.idle(200)
+    stream.invalidate(placed.word_of_chip(2 * 128 - 1) + 1)
+    words, valid = stream.build()
+    events, _ = acq.acquire(words, valid)
+    assert len(events.sync) == 1 and events.sync[0][:3] in expected_sync(placed)
+
 # -----------------------------------------------------------------------------
 # End of packet
 # -----------------------------------------------------------------------------
--- a/model/tests/test_chain.py
+++ b/model/tests/test_chain.py
@@ -73,6 +73,18 @@
         assert reference.evm_db(measured, placed.packet.symbols[block]) < -18.0
 
 
+
+def test_valid_low_end_keeps_the_last_window():
+    stream = tx.Stream(23, noise_rms=0.3)
+    placed = stream.packet(2, channel=tx.Channel(ppm=10.0), phase_offset=0.4)
+    last_word = placed.word_of_chip(placed.stop_chip - 1)
+    stream.invalidate(last_word + 1, stream.words_total - last_word + 40)
+    stream.idle(400)
+    words, valid = stream.build()
+    result = chain.run(list(words), valid, width=10)
+    assert len(result.packets) == 1
+    assert len(result.packets[0].blocks) == 2
+
 def test_width_comes_from_the_package(tmp_path):
     assert 8 <= chain.design_width() <= 12
     package = tmp_path / "fde_pkg.sv"
--- a/model/tests/test_frontend.py
+++ b/model/tests/test_frontend.py
@@ -232,7 +232,7 @@
     sync.end = sync.word + 12 + 50
     ended = frontend.packet_entries(words, np.ones(len(words), dtype=np.int64), sync, 1907)
     assert ended[-1] == frontend.eop_entry()
-    assert len(ended) == sync.end - frontend.WORD_DELAY - first + 1
+    assert len(ended) == sync.end + frontend.END_DELAY - frontend.WORD_DELAY - first + 1
 
 
 # -----------------------------------------------------------------------------

diff -ru a/flow/eco_corner_check.py b/flow/eco_corner_check.py
--- a/flow/eco_corner_check.py	2026-12-23 06:34:22.540832562 +0000
+++ b/flow/eco_corner_check.py	2026-12-23 06:34:22.697927316 +0000
@@ -119,8 +119,15 @@
 # From the second pass on, a held net at a hit is routed again too, since a
 # net that meets a held corner once more tends to meet another after each pass.
 FREE = os.environ.get("ECO_CORNER_FREE", "0") == "1"
+
+
+def routable(owner):
+    net = block.findNet(owner[4:]) if owner.startswith("net:") else None
+    return net is not None and not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK")
+
+
 again = {owner[4:] for _, owner, _, _, _, _ in found}
-again |= {other[4:] for _, _, _, other, _, _ in found if other[4:] in touched or FREE and other.startswith("net:")}
+again |= {other[4:] for _, _, _, other, _, _ in found if other[4:] in touched or FREE and routable(other)}
 for kind, layer, box, sources in markers:
     names = {source[4:] for source in sources if source.startswith("net:")}
     again |= names
@@ -129,7 +136,7 @@
         owners = {owner for keep_layer, x, y, owner in keepouts if keep_layer == layer
                   and box[0] - corners.SPACING <= x <= box[2] + corners.SPACING
                   and box[1] - corners.SPACING <= y <= box[3] + corners.SPACING}
-        again |= {owner[4:] for owner in owners if owner.startswith("net:")}
+        again |= {owner[4:] for owner in owners if routable(owner)}
     print(f"ECO-CORNERS marker {kind} {layer} ({' '.join(f'{value / 1000:.3f}' for value in box)}) "
           f"{' '.join(sorted(names))} keep-outs of {' '.join(sorted(owners)) or 'none'}", flush=True)
 
diff -ru a/flow/eco_window.py b/flow/eco_window.py
--- a/flow/eco_window.py	2026-12-23 06:34:22.540881654 +0000
+++ b/flow/eco_window.py	2026-12-23 06:34:22.698244730 +0000
@@ -90,14 +90,33 @@
     ref_block = reference.getChip().getBlock()
     report(f"read {IN_DB} and {REF_DB}")
 
+# A cell swapped for one of another threshold voltage keeps its footprint and
+# pin shapes, so its wires stand as they are, and its nets are not touched.
+footprints = {}
+
+
+def footprint(master):
+    if master.getName() not in footprints:
+        pins = sorted((mterm.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
+                      for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()
+                      if box.getTechLayer() is not None)
+        footprints[master.getName()] = (master.getWidth(), master.getHeight(), tuple(pins))
+    return footprints[master.getName()]
+
+
+swapped = 0
 for inst in block.getInsts() if not REPAIR else ():
     master = inst.getMaster()
     if master.getName().startswith("FILLER"):
         continue
     old = ref_block.findInst(inst.getName())
-    if (old is None or old.getLocation() != inst.getLocation() or old.getOrient() != inst.getOrient()
-            or old.getMaster().getName() != master.getName()):
+    if old is None or old.getLocation() != inst.getLocation() or old.getOrient() != inst.getOrient():
         changed.append(inst)
+    elif old.getMaster().getName() != master.getName():
+        if footprint(old.getMaster()) == footprint(master):
+            swapped += 1
+        else:
+            changed.append(inst)
 
 for net in block.getNets() if not REPAIR else ():
     if net.isSpecial():
@@ -119,7 +138,7 @@
 
 if not REPAIR:
     odb.dbDatabase.destroy(reference)
-report(f"{len(changed)} changed instances, {len(touched)} touched nets")
+report(f"{len(changed)} changed instances, {swapped} swapped in place, {len(touched)} touched nets")
 if not touched:
     fail("no touched net")
 for inst in changed:

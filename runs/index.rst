====
Runs
====

Each run of the flow that decided something is listed below, failed ones too, with
its record. Slack figures are at SS with ideal clocks before the clock tree; a dash
marks a figure that the run did not reach. Runs 003 and 005 to 007 were read after
design-rule repair, ahead of setup repair. Runs 004 and 008 ran without setup
repair, so their slack means little; run 008's slack and hold are estimates at
global routing with the trial tree. Runs 011 to 015 give those of the extracted
routed block with the flow's constraints.

=== ============================ ======= ========== ======== ========= ======== ========= ===== =========
Run Record                       Commit  Stage      WNS (ps) TNS (ns)  Hold     Overflow  DRC   Area um2
=== ============================ ======= ========== ======== ========= ======== ========= ===== =========
001 first synthesis, W = 10      87cef55 synthesis  \-       \-        \-       \-        \-    23,257
002 transform width              0a647b8 synthesis  \-       \-        \-       \-        \-    16,633
003 placement timing             01df4d6 placement  -566     -137.2    -8       \-        \-    \-
004 clock tree, trial            \-      global rt. \-       \-        -83      0         \-    \-
005 arithmetic in synthesis      b29e82f placement  -522     -147.0    \-       \-        \-    \-
006 RTL timing, round 1          544d78e placement  -307     -59.3     \-       \-        \-    16,755
007 RTL timing, round 2          ffe99bc placement  -363     -58.9     \-       \-        \-    \-
008 first pass to a GDS          b29e82f detail rt. -603     -217.3    -59      0         48949 \-
009 placement, frozen RTL        5b92dda placement  -6.8     -0.1      -7       \-        \-    16,776
010 clock trees                  95c9a70 tree rep.  -1.4     -0.002    +0.9     \-        \-    \-
011 routed pass                  63f0a3f routed     -13.8    -0.03     -8       0         0     16,780
012 mode repair, before ECO      891aa63 routed     -18.3    -0.04     -17      0         0     16,783
013 global route repair          d0bb353 routed     +25.3    0         +1.2     0         0     16,783
014 release run, clean rebuild   50904d6 routed     +25.3    0         +1.2     0         0     16,783
015 release 1.1, st_sync ECO     ede9718 routed     +25.3    0         +1.2     0         0     16,783
016 release 1.1, window route    0ac96c2 routed     +25.3    0         +1.2     0         0     16,783
017 release 1.2, spares, 1st     1cdd3f1 routed     +16.1    0         +2.8     0         0     \-
018 release 1.2, released        5b69eba routed     +24.4    0         +2.6     1         0     \-
019 release 1.3, record run      ddd4d22 routed     +17.4    0         +2.7     15        0     \-
=== ============================ ======= ========== ======== ========= ======== ========= ===== =========

Each run has a record of its own in this folder, named by its number.

Release 1.1 run
===============

The release run is ``make signoff`` on a clean clone of commit fb2f346 with
``build/`` empty, followed by ``make handoff``. These are the step lines of its log.

::

   === layout
   --- layout: PASS (185 s)
   === signoff-tile
   SIGNOFF PASS dsc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   --- signoff-tile: PASS (465 s)
   === signoff-top
   SIGNOFF OPEN dsc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   --- signoff-top: OPEN (1679 s)
   === worst-paths
   --- worst-paths: PASS (1 s)
   === four-state-reset
   --- four-state-reset: PASS (0 s)
   === stall-hold
   === stall_toggle
   === stall_phase
   === idle_stall
   --- stall-hold: PASS (367 s)
   === slvt-share
   --- slvt-share: PASS (4 s)
   === gated-flops
   --- gated-flops: PASS (4 s)
   === scan-shift
   --- scan-shift: PASS (10 s)
   === flat-timing
   --- flat-timing: PASS (31 s)
   === idle-power
   --- idle-power: PASS (385 s)
   === floorplan
   --- floorplan: PASS (0 s)
   === floorplan-routed
   --- floorplan-routed: PASS (0 s)
   === dont-use
   --- dont-use: PASS (3 s)
   open steps: signoff-top
   13 passed, 1 open, 0 failed
   real	52m14.108s

The release candidate before it (run 36, commit 10cbaf6) failed the top's
sign-off on one slack item and the flat timing; the record "Area recovery for
release 1.1" gives the cause and fix.

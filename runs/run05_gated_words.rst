=========================
Run 5: gated lane words
=========================

With a registered select and a gated word register for each lane, and the
four gated words ORed at the centre (commit 4f1ccd1), the placed block came
within the bar of 45 ps::

   worst slack max -6.60
   tns max -12.65
   worst slack min 9.77
   place check: all passed

The figures below were read from the placed database with
``scripts/placed_figures.tcl``.

=====================================  =========
Figure                                 Run 5
=====================================  =========
Cells, taps and fill aside             91,708
SLVT share of those cells              21.5%
Core                                   428.7 x 106.9 um
Utilization at the floorplan           54.1%
Utilization after scan swap and taps   58.2%
=====================================  =========

The layout picture (``doc/pictures/placed.png``) shows a weakness of the
placement. No region is fenced, and placement is driven by wirelength, so the
units do not sit where the floorplan of the specification puts them: the
pre-compensation is at the west end rather than the centre, the receivers of
lanes 1 and 2 sit at the ends of the strip with lanes 0 and 3, and the
columns spread over the centre and the east. The pins and macros are where
the plan puts them. Timing is met at placement all the same, but the clock
tree and the Gray bounds have not yet been judged on this layout.

Not checked in this run: the clock tree, routing, and every check that needs
extracted parasitics.

Run 7 is the same block after the scan stitching was changed to remove the
tie cell and output buffer left on each scan_out port net: WNS -7.8 ps, TNS
-14.4 ps, hold +9.8 ps, and the scan shift simulation passes on all eight
chains of 2,211 to 2,212 flops.

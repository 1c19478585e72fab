===========================
Run 4: two carry stages
===========================

The second carry stage made timing worse (commit cdb2fef)::

   worst slack max -295.02
   tns max -4457.49
   worst slack min 9.92

Placement is driven by wirelength, not timing (timing-driven global placement
stalled for over 25 minutes on the nets with thousands of pins). The placer
put both carry registers of each lane beside its receiver, so nothing crossed
the strip earlier than before, and the 4:1 issue multiplexer, selected by the
slot counter at the centre, was pulled out to the lanes. The worst path ran
from ``alignment/slot[0]`` through about 530 ps of repeaters to a NAND gate
near lane 0 and about 280 ps back to ``alignment/smp_data[30]``.

The receivers of lanes 1 and 2 were also placed at the ends of the strip
(x = 69 and 405 um) rather than under their ports, since their core side
belongs to the lane alignment as much as to the lane.

The fix gives each lane a registered select and a gated word register, and
the centre ORs the four gated words, so no select goes out and back within
one cycle (commit 4f1ccd1). The issue cycle is unchanged.

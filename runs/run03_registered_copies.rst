==================================
Run 3: registered copies in place
==================================

With both fixes of run 2 (commit bc24bd5) the placed block came close::

   worst slack max -62.55
   tns max -810.09
   worst slack min 7.52
   correlator/columns     worst      2.8 ps,     0 failing D pins of   6122
   alignment              worst    -62.5 ps,    72 failing D pins of    325

The columns met timing. What was left ran from a lane's synchronized write
pointer through its not-empty compare and about 290 ps of repeaters to the
centre, and on through the next-state logic into the slot counters, and from
the carry registers into the issue register (up to 19 ps short).

The slot counters were moved onto the registered state, which is equivalent
at every port, and the words were given a second carry stage (commit
cdb2fef). The release decision itself still reads the synchronizer output
directly, as the specification requires.

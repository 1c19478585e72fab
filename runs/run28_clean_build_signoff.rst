====================================================================
Run 28: the mended RTL's block from an empty build folder at 836d72b
====================================================================

Run 28 builds the block of the mended RTL with main's flow, the final
stage's M7 supply straps included, in a clean clone of 836d72b with an
empty build folder, on 2027-01-01. The flow's inputs are those of c8d0669
(run 25's), and the route stage's recipes those of da376a4. The clone
ran::

    make final THREADS=8

from 06:35:36 at the flow's pinned thread count (``NUM_CORES = 8`` in
``flow/config.mk``). The steps that follow, in the same clone::

    make signoff SIGNOFF_AFTER= SIGNOFF_ARGS=--record THREADS=14
    signoff run signoff/ashtabula.toml --release -j 8 --out build/signoff/release

The machine has 15 cores (AMD EPYC) and 47 GiB. Times are those of the
stage logs.

1. Synthesis to the route gate
==============================

Running when this part of the record was committed.

2. Detailed routing
===================

Not started when this part of the record was committed.

3. Final stage
==============

Not started when this part of the record was committed.

4. Sign-off
===========

Not started when this part of the record was committed. The mended RTL's
block has no sign-off verdict from an empty build folder yet.

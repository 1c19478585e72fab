=================================
Run 2: first placement, 6 columns
=================================

The first complete flow through global placement (commit 33cab83) met the
floorplan, scan and supply checks, but missed timing badly::

   worst slack max -469.33
   tns max -53380.69
   worst slack min 13.20
   alignment              worst   -469.3 ps,   115 failing D pins of    263
   correlator/columns     worst   -218.4 ps,   352 failing D pins of   4941

Two causes were read from the paths.

The lane words crossed the strip in one cycle. The path ran from a lane
receiver's read pointer through its 16-word read multiplexer, about 370 ps of
repeaters to the centre, and on to the aligned sample register there, 1,318 ps
against 849 ps required. The aligned sample register was moved into each
receiver, loaded at the same edge, and the words now reach the centre through
later registers (commit 66edb92).

In the columns about 480 ps of each worst path went into distributing one
select register (``tap``) to the partial-product rows before any arithmetic.
Every wide select, enable and ring head select became a set of registered
copies with at most about 30 loads, and the rotation and squarer operands are
held twice (commit bc24bd5). A column fell from 9,195 to 8,482 cells.

Global routing of this placement had no overflow (M2 at 32%, all layers 16%).

====================================
Run 6: clock tree on the run 5 block
====================================

``make cts`` ran on the placement of run 5 (commit 4f1ccd1 with the clock
tree hooks of commit 931ddfd), in 8 minutes 42 seconds. The SRAM clock gates
were joined to the register tree after it was built, and each lane root was
padded into the insertion window::

   Root padding core_clk   built  376.8 ps,  0 buffers, mean  376.8 ps at the slow corner
   Root padding lane0_clk  built  156.7 ps,  8 buffers, mean  346.4 ps at the slow corner
   Root padding lane3_clk  built  181.2 ps,  7 buffers, mean  344.1 ps at the slow corner
   [INFO RSZ-0032] Inserted 17982 hold buffers.
   worst slack max -0.3
   worst slack min -68.9
   tns min -7305.0

These figures use the flow's clock wire estimate on M5, not extracted
parasitics.

=======================================  ==============
Figure                                   Run 6
=======================================  ==============
Setup WNS after repair, slow corner      -0.3 ps
Hold WNS and TNS after repair            -68.9 ps, -7,305 ps
Hold buffers inserted                    17,982
Core mean insertion, slow corner         376.8 ps (target 335 to 365)
Lane mean insertion, slow corner         339.8 to 354.5 ps
=======================================  ==============

Two faults are open. The core tree is 12 ps deeper than the window allows,
and the root padding adds nothing to a tree that is already too deep. Hold
is repaired mostly on the scan inputs, where chain neighbours hang on
different branches of the tree with a direct QN to SI connection; ordering
each chain's hops by clock leaf is the planned fix. The stage did not go on
to routing in this session.

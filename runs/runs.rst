==============
Ashtabula runs
==============

1. Run table
============

Every run that decided something is listed in the following table, failed
ones too. Timing is at the slow corner (SS, 0.63 V, 100 C) in the func mode,
with 5% derates, the 27 ps core uncertainty and placement parasitics; hold is
read at the fast corner. Each run was made by ``make place-check`` on the
commit named, unless the record says otherwise.

====  ========  =================  ============  =========  ==========  =======  ========  =====  =================
Run   Commit    Stage reached      WNS (ps)      TNS (ps)   Hold (ps)   Overflow DRC       Cells  Cell area (um2)
====  ========  =================  ============  =========  ==========  =======  ========  =====  =================
1     06a2ef2   synthesis          n/a           n/a        n/a         n/a      n/a       127,303 17,231
2     33cab83   global placement   -469.3        -53,380.7  +13.2       0        n/a       93,943  12,853
3     bc24bd5   global placement   -62.6         -810.1     +7.5        n/a      n/a       89,977  13,237
4     cdb2fef   global placement   -295.0        -4,457.5   +9.9        n/a      n/a       89,977  13,237
====  ========  =================  ============  =========  ==========  =======  ========  =====  =================

Cells and cell area are those of the synthesized netlist, before the scan
swap and the taps. Overflow is the global router's, where it was run on the
placed database; DRC is counted only after detailed routing.

2. Records
==========

.. toctree::

   run01_first_synthesis
   run02_first_placement
   run03_registered_copies
   run04_carry_stages

======================================
Run 1: first synthesis at 8 columns
======================================

The whole RTL was synthesized through the flow (Yosys with the slang front
end, hierarchical, no full-adder cells, LVT first) at the planned
NUM_COLUMNS = 8, on the working tree that became commit 06a2ef2.

The synthesis report gave the following lines::

   127303 2.86E+04 ashtabula
     5846  727.863   combiner_column$ashtabula.correlator.columns[0].combiner
     6566  805.064   combiner_column$ashtabula.correlator.columns[1].combiner
    11316 1.37E+03 doppler_precomp$ashtabula.precompensation

The block came to 127,303 cells, against about 50,000 in the requirements and
66,000 in the plan. The columns alone were about 49,000 cells. The
specification accepts 6 to 10 columns and sets the count from the first
synthesis to come nearest 50,000, so NUM_COLUMNS was set to 6 (18 bins). The
count then stays above 50,000; the specification's unit table carries the
corrected sizes, and the item stays open. Nothing was padded or cut.

========================  ==========  ==========
Figure                    8 columns   6 columns
========================  ==========  ==========
Cells                     127,303     93,943
Cell area (um2)           17,231      13,097
========================  ==========  ==========

The 6-column figure is from run 2.

================================================
Run 17 to 22: live-count buffer through layout
================================================

The bench's ``evict_rate`` run held the compressor stream for 2,183 of
4,168 cycles at one overwrite per 32 cycles per bank, with 48 write-table
entries. A monitor bound into a private copy of the bench showed bank 1
with all 16 live-count cache entries waiting for their write-back
responses, the writer unable to open a tail slot, and the write table
full:

.. code-block:: text

   t=15400 occ=18 fl=18 pcred=30 rcred=232 | lc v=16 wb=16 open=0 | wst=3 | rec=19 | stall op=19
   t=16400 occ=48 fl=47 pcred=0  rcred=108 | lc v=16 wb=16 held=1 | wst=3 | rec=25 | stall op=1019

About 30 tail slots are live per bank at that rate, and each dirty count
held its entry for the 1,250-cycle write response. Larger caches were
tried in private builds: 32 entries still held 1,377 cycles, 48 entries
passed the short run and failed the long one. A 32-entry write-back
buffer, searched on a miss like the map's victim buffer, frees the cache
entry at eviction. With it and 64 response records the run holds the
stream for 0 cycles, also on the long run (1,000 overwrites).

The whole design was then taken through the flow again on this RTL.

====  =========  ==========  ======  ======  =======  =======
Run   Level      Stage       WNS ps  TNS ps  Hold ps  Cells
====  =========  ==========  ======  ======  =======  =======
17    cpk_bank   synthesis   n/a     n/a     n/a      54,138
18    cpk_bank   placed      +29.0   0       -6.7     57,866
19    cpk_bank   routed      +41.3   0       +0.8     67,359
20    terek_cpk  synthesis   n/a     n/a     n/a      71,146
21    terek_cpk  placed      +29.0   0       n/a      96,474
22    terek_cpk  clock tree  -88.6   -491.2  +7.6     106,882
====  =========  ==========  ======  ======  =======  =======

The bank routes with 0 router violations. Its synthesized size rose by
about 5,000 cells to 54,138, within the sign-off bound of 78,000 (1.5
times the planned 52,000). At the top the failing endpoints after the
tree are the scan ports of banks 0 and 1 (-88.6 ps at worst) and the
breq stage into bank 0 (-43.1 ps at worst), which crosses the spine
without a stage near the bank.

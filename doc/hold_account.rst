Hold account of the write-group unit
====================================

Hold is repaired at FF (0.77 V, 0 C) with both corners loaded, in the clock
stage and again after global routing, with ``scan_en`` left free so that the
shift paths are repaired too. The hold account (``make hold-account``) sorts
every hold buffer by the cause at the start of the worst hold path through
it, and holds the total to 10% of the cell area.

Run ``route-macro-pitch`` (fix3), extracted at FF:

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - area (um2)
     - share of cell area
   * - scheduled skew
     - 0
     - 0.00
     - 0.00%
   * - macro paths
     - 2
     - 0.15
     - 0.00%
   * - scan
     - 3,166
     - 244.65
     - 1.95%
   * - input ports
     - 1,601
     - 144.53
     - 1.15%
   * - other
     - 359
     - 29.85
     - 0.24%
   * - total
     - 5,128
     - 419.18
     - 3.34% of 12,553.8 um2

The early macro clocks leave the SRAM and register file inputs with almost
no hold buffers. Most buffers are on shift paths, where one scan flop feeds
the next with no logic between them. The input port registers take the next
share, because their budget allows no early delay against the mean clock
arrival.

The account fails on a bad input. On the clock stage's database with the
repair's buffers renamed as hold buffers and every hold buffer made
``BUFx24``, it reported "hold buffers take 18.06% of cell area, over the
budget" and exit 1.

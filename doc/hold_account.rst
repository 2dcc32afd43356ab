Hold account of the write-group unit
====================================

Hold is repaired at FF (0.77 V, 0 C) with both corners loaded, in the clock
stage and again after global routing, with ``scan_en`` left free so that the
shift paths are repaired too. The hold account (``make hold-account``) sorts
every hold buffer by the cause at the start of the worst hold path through
it, and holds the total to 10% of the cell area.

Run ``clock-schedule-eco`` (commit 1c77fc5), extracted at FF:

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
     - 5
     - 0.36
     - 0.00%
   * - scan
     - 2,957
     - 229.71
     - 1.83%
   * - input ports
     - 849
     - 83.76
     - 0.67%
   * - other
     - 28
     - 2.13
     - 0.02%
   * - total
     - 3,839
     - 315.96
     - 2.52% of 12,537.8 um2

The early macro clocks leave the SRAM and register file inputs with almost
no hold buffers. Most buffers are on shift paths, where one scan flop feeds
the next with no logic between them. The input port registers take the next
share, because their budget allows no early delay against the mean clock
arrival.

The account fails on a bad input. On the clock stage's database with the
repair's buffers renamed as hold buffers and every hold buffer made
``BUFx24``, it reported "hold buffers take 18.06% of cell area, over the
budget" and exit 1.

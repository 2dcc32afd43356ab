Sign-off of both grades on the 2.0 layout (run grade-1100-signoff)
==================================================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean checkout
of a444ca3, with the stages of the build of 857ad15 copied in and every stage
stamp matching the committed flow (no stage was redone), eight cores. The
1.1 GHz sign-off read its benches at 0.909 ns from the grade's design
description. It ended with SIGNOFF FAIL on one gate-level run, so ``make``
stopped after it, and ``make signoff-1000`` with the same arguments then
signed off the 1.0 GHz grade on the same layout. After the main bench's
clock edges were mended (run ``bench-edges-1100``), ``make -k signoff`` with
the same arguments on a clean checkout of 6c2a751, on the same stages, signed
off both grades, and wrote the rows of both configurations in
``runs/signoff.csv``.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 991 s
           fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL at 25565770 ns, core cycle 28094: CNT_ACK_ERRORS reads 2 after an acknowledge sampled at the clk_media edge 1 after rst_core_n rose with test_mode at 1, expected 1
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL wgu_1100 (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record
   signoff_1100: own checks missed, listed in signoff/pending: none
   signoff_1100: own checks missed, not listed: none
   SIGNOFF PASS wgu
   signoff: signed off, every own check passed

   6c2a751:
   PASS  gatesim      24 of 24 items passed, 1289 s
   SIGNOFF PASS wgu_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff_1100: signed off, every own check passed
   SIGNOFF PASS wgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: signed off, every own check passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``wgu_1100`` (909 ps)
     - ``wgu`` (1,000 ps)
     - release 1.2 (``wgu``)
   * - setup at SS, ``func`` / ``shift``
     - +25.2 / +264.9 ps
     - +113.5 / +355.9 ps
     - +63.9 / +378.6 ps
   * - hold at FF
     - +13.5 ps
     - +13.5 ps
     - +12.3 ps
   * - logic power at the workload
     - 19.67 mW (limit 22.0); 19.66 mW at 6c2a751
     - 18.65 mW (limit 27.7)
     - 18.35 mW
   * - total power
     - 114.5 mW
     - 110.2 mW
     - 109.9 mW
   * - static IR drop
     - 2.74%
     - 2.64%
     - 2.64%
   * - sustained writes, cycles per 1,000 beats
     - 1460 (limit 1,540); 1442 at 6c2a751
     - 1320 (limit 1,400)
     - 1320
   * - ``clk_core`` latest arrival, skew, port registers
     - 258.7, 38.5, 13.7 ps
     - the same layout
     - 275.8, 34.5, 12.4 ps
   * - placed cells
     - 64,638
     - 64,638
     - 64,587
   * - coverage, mutants
     - 99.8%, 99.7%; 100%, 95%
     - 99.8%, 99.7%
     - 99.8%, 99.7%; 100%, 95%

The other figures of 6c2a751 equal those of a444ca3, at both grades. Every own check of
``make signoff-1100`` passed in both runs: floorplan, clock report and
schedule (every target met), hold account (hold buffers 2.12% of cell area),
macro hold, schedule neighbours, Vt share (SLVT 3.8%), hold margin, four-state
reset check, scan flush (20 chains, 18,402 flops), scan ports and spare check
(every register within 40 um of each kind). The hold margin of the 1.0 GHz
report passed too.

The failing gate-level run passes on the RTL and on the synthesized netlist at
0.909 ns and on the final netlist at 1.0, 0.95, 0.92 and 0.9 ns. At 1 ps
precision the bench's ``clk_core`` half period of 0.4545 ns lands clock edges
exactly on ``clk_media`` edges and on stimulus that the bench applies 0.2 ns
after a ``clk_media`` edge, about every 567.5 ns, which the bench's fixed
offsets keep apart at 1.0 ns. Run ``bench-edges-1100`` gives its cause and
fix. Not run here: the hand-off views and their chip sessions, and the
release bars.

Benches at 0.909 ns (run bench-period-1100)
===========================================

The sign-off command runs every bench at the period of the first clock of
the design description, so ``wgu_1100`` reads ``build/wgu_1100/design.json``
(``make grade-design``), with ``clk_core`` at 0.909 ns. With the benches of
857ad15, ``signoff run signoff/wgu_1100.toml --only bench,coverage`` failed
at 0.909 ns exactly as the design review's F2 foretold:

.. code-block:: text

   FAIL  bench        15 of 17 items passed, 48 s
           fail run/test=workload: BENCH FAIL ... groups of 5 to 16 lines took 1460 cycles per 1000 beats, over 1400
           fail run/test=group_sizes: BENCH FAIL ... groups of 5 lines took 1508 cycles per 1000 beats, over 1400

Every other run of the three benches passed at 0.909 ns with the same
benches, each run by its own build outside the sign-off command, since the
coverage check stops at the first failing run.

Fix
---

The sustained bound of ``test=workload`` and ``test=group_sizes`` is the
media port's 1.4 ns a beat in whole core cycles of the run, rounded down:
1,400 cycles per 1,000 beats at 1.0 ns and 1,540 at 0.909 ns, each exact.
The watchdog of the sustained writes, 4 cycles a beat at 1.0 ns and the one
other bound written as a media-paced rate, follows the period too (32,000 and
35,203 cycles); it did not fail. Every other wait of the benches on a
media-paced event was measured at 0.909 ns and kept at least four times its
need, and the settle time of the reset checks already followed the period.
Run at 0.8, 0.7 and 0.6 ns, the unchanged benches broke no other bound above
0.45 ns.

``test=forward_at_release`` (boundary bench) is design review F5's run. A
read to a one-line SEALED group is taken 3 to 10 edges after the group's line
acknowledge, twice each, with the acknowledge released at a fixed phase of
``clk_media`` against ``clk_core``, ``host_rsp_ready`` low and the response
path filled so that only the first beat can leave. The slot is then freed and
reopened at the same line while the second beat waits. The last forwarded
offset is a forward decided in the cycle of its group's release, and the run
fails unless at least one attempt lands there.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 ns (``wgu``)
     - 0.909 ns (``wgu_1100``)
   * - sustained bound
     - 1,400
     - 1,540
   * - workload, cycles per 1,000 beats
     - 1320
     - 1460, and 1442 with the clock edges of run ``bench-edges-1100``
   * - 4, 5 and 16 lines
     - 1405, 1373, 1288
     - 1545, 1508, 1415; then 1546, 1510, 1416
   * - bursts, forwarded reads, forward latency
     - 1000, 200, 5
     - 1000, 200, 5
   * - forwards decided in the cycle of the release
     - 2 (offset 7)
     - 2 (offset 6)
   * - bench (12 runs)
     - PASS, 17 of 17 items
     - PASS, 17 of 17 items
   * - coverage, lines and branches
     - \-
     - 99.8%, 99.7%
   * - mutants, all and control
     - \-
     - 30 of 30, 19 of 20

The bench's clock applied 910 ps at a stated 0.909 ns in both columns (its
half period rounds to 455 ps), while the bound is taken from the stated
period (1,540, where 910 ps would give 1,538); the sign-off command accepts the
applied period within 1%. The 4-line figure is not held to the bound (design review R11). The single
control survivor is a constant in ``rtl/wgu_staging.sv`` line 58, the reset
value of ``forward_read``. Each changed check failed once on a broken copy of
the bench: the inverted data check of ``test=forward_at_release`` (10 errors
at 1.0 ns, 8 at 0.909 ns), its attempt count forced to zero, an RTL copy
whose slot frees without its second DRAIN cycle (exactly the two landing
attempts fail), and media credits returned 40 cycles late (the sustained
check gives 1939 over 1400 and 2108 over 1540) or 300 cycles late (the
watchdog fires at 32,000 and 35,203 cycles).

Weaknesses found
----------------

Two locked figures leave little room at 0.909 ns, and neither may change
here. ``RELEASE_SHARE_CYCLES`` of the forward-off reference model counts 8
core cycles after the last line acknowledge, which include the acknowledge's
crossing from ``clk_media``; ``test=counters`` leaves one cycle of margin at
0.909 ns (264 against 253 to 265) and fails at 0.6 ns. The forward-off bench's
``test=apb_reset`` raises ``presetn`` a fixed 0.4 ns after a core edge, which
leaves about 55 ps at 0.909 ns and fails at 0.8 ns with "CNT_FORWARDED reads
1, the model counts 0". The 16-line case of ``test=group_sizes`` was not
reached before the fix, since the run stops at its first error.

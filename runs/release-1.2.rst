release-1.2
===========

The sign-off run of release 1.2: ``make signoff THREADS=8 SIGNOFF_ARGS="-j 12
--record"`` on a clean checkout of a79b499, which signs off release 1.1.1
(``wgu``) and then the change of release 1.2 (``wgu-1.2``), each with its own
checks. Release 1.1.1's stages and release 1.0's layout had been built from
committed files in this checkout's flow, and the change's layout by ``make
eco-layout`` (try 6 of run ``eco-1.2-layout``); the builds were copied into
the clean checkout and every stage stamp there matched its inputs, so no
stage ran again. ``make eco-source`` made the patched copy from the commit's
patch, and the patched synthesis stamp matched. The run took 46 minutes: about 25 for ``wgu`` with its own checks and 21 for
``wgu-1.2`` with its own, the ``clocks`` check the longest part of each.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF PASS wgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: signed off, every own check passed
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  frozen       14 of 14 items passed, 256 s
   PASS  crossings    10 of 10 items passed, 280 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgu-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff_1_2: signed off, every own check passed

``equiv`` proved the 1.2 netlist against the patched RTL synthesized, and
``rtl`` (7 of 7) against the patched RTL, with the four new registers under
their spare names. ``crossings`` took the new ``pclk`` register under its own
qualified entry. ``frozen`` held the cells, fill, pins, pin order, outline and
every shape on M5 to M9 and V4 to V8 against release 1.1.1's final DEF, and
counted 0 cells added, removed, moved or resized and 69 nets rerouted, the
69 of ``build/wgu_1_2/reports/eco_nets.txt``. The bench ran the twelve locked
runs and the five boundary runs on the patched RTL, and coverage and mutants
also ran the nine runs of ``wgu_forward_off_tb``. The gate-level check ran
the twelve locked runs on both netlists, 24 of 24.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (``wgu``, this run)
     - release 1.2 (``wgu-1.2``)
   * - setup at SS, ``func`` / ``shift``
     - +66.2 / +380.0 ps
     - +63.9 / +378.6 ps
   * - hold at FF, both modes
     - +12.3 ps
     - +12.3 ps
   * - logic power, total power at the workload
     - 18.35, 109.9 mW
     - 18.35, 109.9 mW
   * - IR drop, worse rail
     - 2.64%
     - 2.64%
   * - placed cells, registers
     - 64,587, 18,397 and 156 spare flops
     - 64,587, 18,401 and 152 spare flops
   * - coverage, mutants
     - 99.8 / 99.7%, 100 / 95%
     - 99.8 / 99.7%, 100 / 95%

Own checks of the 1.2 layout (used spares counted as logic):

.. code-block:: text

   floorplan check: all passed
   flops on chains                    18401 of 18401                     all                            pass
   clock report: every target met
   hold account: hold buffers take 2.20% of cell area, within the budget
   macro hold: every macro input holds at FF as built
   vt share: SLVT 4.3% of cells, within the limit of 35%
   hold margin: hold_slack_func_FF_ns +12.3 ps meets the margin of 10 ps
   XCHECK PASS
   SCAN PASS: 20 chains, 18401 flops
   scan port buffers: 40 within 10.0 um of their pins, the furthest 3.6 um
   spare check: every planned cluster is present and every register is within 40.0 um of each kind

The worst ``func`` path at SS is now the change's own, from
``u_conflict.in_request[0]`` through the match cone and the new AO32x1 to
``u_conflict.decision_media`` (+63.9 ps in the sign-off command's
``timing/func/SS/setup.rpt``); release 1.1.1's worst path, from
``host_done_ready`` to ``u_group_table.done_count[5]``, follows at +65.0 ps,
and ``decision_forward`` at +79.5 ps. At the layout's own extraction the
change's paths keep at least 42.2 ps (``make eco-report``). On the same layout ``make eco-checks-fail`` saw the
floorplan check, the clock report, the hold account, the scan flush and the
spare check each fail on a copy of the list of used spares without
``spare_tile4_8_SDFHx1_0`` (run before this run, on the same build), and
``make eco-views`` rebuilt every view with 0 misses in the chip session.

Not run or not judged
---------------------

The tests of the bit were not run on the 1.2 netlist, only on the patched
RTL. Because the sign-off command keeps only the last run's logs, their
passes were read again in a coverage-only run on the same sources
(``signoff run signoff/wgu_1_2.toml --only coverage`` with an output folder
of its own, commit f11cde4): each of the nine runs of ``wgu_forward_off_tb``
ended with BENCH PASS, and ``test=wait_workload`` printed
``FIGURE forward_off_wait_cycles 68`` and ``forward_off_wait_max_cycles 78``.
That run gave 99.8% of lines and 99.7% of branches in all, and 99.5% and
99.5% by the locked bench alone. ``make eco-model`` is not part of ``make signoff``; run on the patched copy
of the same patch beside it, its twelve runs passed (``pipeline`` 725,162
states in 100 s, ``pipeline_forward_set`` 1,163,680 in 158 s,
``pipeline_forward_cleared`` 1,288,456 in 166 s, and the nine runs of the
message model) and each of its nine counterexample runs found its
counterexample, the three of ``FORWARD_DISABLE`` among them. The record was written, not
compared; run ``release-1.2-bars`` compares it.

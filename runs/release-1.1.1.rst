release-1.1.1
=============

The sign-off run of release 1.1.1: ``make signoff THREADS=8 SIGNOFF_ARGS="-j 12
--record"`` on a clean checkout of 0dc1ab6 (RTL of 31bfa92), with the layout
of release 1.0 rebuilt from commit 76d24be for the frozen check.

The machine was fresh, so every stage was built from committed files: ``make
synth floorplan place cts route eco finish THREADS=8`` (pinned to eight
cores) in a checkout whose stage inputs are those of 0dc1ab6, and ``make
v1.0-layout`` with four threads beside it. The build was copied into the clean
checkout, and every stage stamp there matched its inputs (``sha256sum -c`` on
each ``.sum`` file), so ``make signoff`` ran no stage again. The whole flow
took about five minutes, the sign-off command about 20.

Stages
------

.. code-block:: text

   synthesis     50,541 cells, 18,397 registers, 384 clock gates; SLVT 1.3%
   place         52 spare clusters, 884 spare and tie cells; write data buffered once per SRAM row
   tree          clk_core SS mean 244.9 ps, latest 277.5 ps, skew 28.5 ps; 987 hold buffers
   route         no overflow at the first global route nor after the repairs
                 routed   clk_core setup +15.8 ps at SS, hold -9.5 ps at FF
                 repaired clk_core setup +49.4 ps, hold +9.5 ps
                 extracted clk_core setup +58.6 ps, hold +9.0 ps; 0 DRC
   eco           macro clocks retuned, worst scheduled pin 3.8 ps off its plan
                 clk_core setup +69.2 ps at SS, hold +12.7 ps at FF (extracted)
   finish        0 routing violations, 0 antenna violations

The stage figures are those of run ``route-spares`` to the tenth of a
picosecond: the only change between the two is the names of the spare tie
nets. The ECO stage's incremental global route reported three gcell edges one
track over their adjusted capacity with free tracks left, which the route
stage's rule does not judge, since that rule applies to the route stage's two
global routes; detailed routing closed with no marker.

Sign-off command
----------------

.. code-block:: text

   PASS  lock, size, structure, bench, design, coverage, equiv, placement,
         frozen (3 of 3), grid, crossings (9 of 9), macros, lvs, electrical,
         parasitics, slack (36 of 36), corners, rtl, gatesim (24 of 24),
         power, routing, ir, drc, mutants, clocks (22 of 22), constrained,
         exceptions, sdc, goals (7 of 7)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures (``build/signoff/wgu/report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1.1
   * - setup at SS, ``func`` / ``shift``
     - +116.7 / +394.7 ps
     - +66.2 / +380.0 ps
   * - hold at FF, both modes
     - +13.5 ps
     - +12.3 ps
   * - power at the workload
     - 109.3 mW
     - 109.9 mW
   * - macros (Liberty and stated power)
     - 91.5 mW
     - 91.5 mW
   * - logic, ``power_mw - macro_power_mw``
     - 17.75 mW
     - 18.35 mW (spares 0.19 mW)
   * - flops, clock network, combinational
     - 7.65, 4.48, 5.63 mW
     - 7.84, 4.57, 5.94 mW
   * - IR drop, worse rail
     - 2.64% (18.4 mV)
     - 2.64% (18.4 mV)
   * - placed cells, synthesized cells
     - 61,952, 50,541
     - 64,587 (884 spares and ties), 50,541
   * - cell area, utilization
     - 10,954 um2, 54.4%
     - 11,201 um2 (118 um2 of spares), 55.0%
   * - wire length, vias
     - 752,997 um, -
     - 755,648 um, 719,826
   * - coverage, lines / branches
     - 99.8% / 99.7%
     - 99.8% / 99.7%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95%
   * - clock latency / skew / port skew (sign-off's clocks check)
     - \-
     - 238.2 / 33.0 / 13.9 ps

Setup at SS fell from +116.7 to +66.2 ps. In the sign-off's timing report
(``timing/func/SS/setup.rpt``) the worst ``func`` path runs from the input
``host_done_ready``, whose 400 ps input delay counts from the clock of the
constraints' reference register (257.2 ps at SS), through an OA21, five full
adders, an XNOR2 and an AND2 of the done counter to
``u_group_table.done_count[5]``, whose clock arrives at 206.5 ps: the 50.7 ps
between the two clocks is a large part of the path's budget. Release 1.1's
worst path was not compared with it.

Own checks
----------

Every own check of ``make signoff`` passed: the floorplan check (18,397 of
18,397 flops on chains, spares left out), the clock report (``clk_core``
latest 275.8 ps at SS, skew 34.5 / 25.7 ps, port registers within 12.4 ps,
worst scheduled pin 2.6 ps at SS and 3.8 ps at FF, 15,098 of 18,553 registers
behind gates, the 156 spare flops among the ungated), the hold account (3,683
buffers, 2.20% of 11,082.5 um2 of cells without the spares: input ports 0.91%,
shift paths 0.19%, others 1.10%), the macro hold check, the schedule
neighbours in both modes, the SLVT share (4.3%), the hold margin (+12.3 ps in
both modes), the four-state reset check, the scan flush (20 chains, 18,397
flops), the scan port check (40 buffers, the furthest 3.6 um from its pin)
and the spare check (52 clusters, every register within 34.6 um of a spare of
each kind, 95% within 21.2 um).

On the same build:

* ``make spare-check-fail`` removed the cluster ``spare_conflict_0`` from a
  copy of the final database, and the spare check failed on it ("no cluster
  in u_conflict"). As committed at 0dc1ab6 the target itself failed there,
  because the recipe's shell stopped at the failed pipeline before its test
  of the exit status ran; the recipe now tests the failure in an ``if``.
* ``make spare-example``: the decision register
  ``u_conflict.decision_forward`` at (41.1, 189.7) um; the six spares of the
  worked change all from ``spare_conflict_0``, 9.2 to 10.9 um away; seven new
  wires of 24.2 um in all, the longest 9.9 um (cell centres, Manhattan).
  With ``SPARE_EXAMPLE_ANCHOR`` set to a name that matches nothing the script
  failed.
* ``make spare-power`` on the power check's per-instance table: the 156 spare
  flops 190.5 uW (190.1 uW internal, at their clock pins), the 520
  combinational spares 0.48 uW of leakage, the 208 ties none; 191.0 uW, 1.04%
  of the logic's 18.35 mW. On a copy of the table without the spare rows, and
  on a missing table, the script failed.

Hand-off views
--------------

``make views`` on the same build rebuilt every view, each timing model in a
session with its corner alone. The chip session gave 0 misses in 24 groups,
both modes at SS and FF. The largest difference at one port was 3.9 ps at an
input (``apb_addr[11]``, setup at SS) and 0.9 ps at an output
(``scan_out[17]``). See *Integration of the write-group unit*, section Release
1.1.1, for the table.

Release bars
------------

The run under the release bars is run ``release-1.1.1-bars``.

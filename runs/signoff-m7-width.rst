signoff-m7-width: whole sign-off with 0.64 um M7 straps
=======================================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran on a fresh clone
of commit 9bbdc31 (RTL d244f5e, M7 straps 0.64 um wide), reusing the
synthesis of run ``signoff-clean-checkout``, whose inputs were unchanged.
The sign-off command passed every check and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2678 s
   PASS  ir           2 of 2 items passed, 1918 s
   PASS  slack        36 of 36 items passed, 1122 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die
     - 169.02 x 253.53 um, 173.34 x 257.85 um (44,696 um2)
   * - synthesized cells, placed cells, utilization
     - 67,483, 80,908, 58.2%
   * - setup slack at SS, ``func`` / ``shift``
     - +101.0 ps / +269.6 ps
   * - hold slack at FF, both modes
     - +3.8 ps
   * - power at the workload, static drop
     - 125.3 mW, 2.64% (18.5 mV)
   * - wire, router markers
     - 799,002 um, 0
   * - coverage, mutants
     - 99.3% lines, 99.5% branches; 30 of 30, 18 of 20 control
   * - clk_core latest arrival at SS, skew SS / FF
     - 251.1 ps, 28.6 / 27.6 ps
   * - port and return registers from their mean
     - 10.9 ps
   * - hold buffers
     - 2.65% of cell area

The project's clock report, which ``make signoff`` runs after the command,
found two scheduled pins off their plan, so ``make signoff`` ended with an
error:

.. code-block:: text

   MISS u_staging.bank[0].u_bank.u_high.u_macro/clk -57.6 ps against a plan of -75 ps at ss
   MISS u_staging.bank[0].u_bank.u_low.u_macro/clk -56.9 ps against a plan of -75 ps at ss

Both SRAMs of bank 0 are late, 17.4 and 18.1 ps at SS and 11.3 and 11.6 ps
at FF, where their hold is judged. The ECO stage can only slow a pin (it
changes threshold flavours), and these two were already on the fastest. The
miss is open: a later tap for them, or a trunk that the ECO stage can also
speed up, is the next change.

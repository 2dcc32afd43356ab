signoff-clean-checkout: make signoff from a clean checkout
==========================================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran on a fresh clone
of commit 11a59c7, with an empty build folder and an empty home folder. It
synthesized the RTL with the credit fix (d244f5e), ran every stage to GDS
with the register file grid and 1.088 um M7 straps (e21a163), then the
sign-off command and the project's own checks. Synthesis and layout took 25
minutes, the sign-off command 59 minutes on eight cores.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3080 s
         fail rule/M7.W.2: 32 of 'Max. horizontal width of M7 : 640nm' at (30.16, 128.93) in wgu, (35.56, 128.93) in wgu, (19.36, 128.93) in wgu and 29 more; stock blocks have none
   SIGNOFF FAIL wgu (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants (survivors
105 and 106, both equivalent at the interface), gate-level simulation,
equivalence, crossings, placement, grid, macros, routing, LVS, slack in both
modes at every corner, clocks, electrical, power, IR, SDC, exceptions and the
goals. The M7 straps, widened to 1.088 um for the IR drop (run
``ir-feed-points``), break the kit's maximum M7 width of 0.64 um; the flow now
draws them 0.64 um wide (commit 9bbdc31). The own checks that ``make signoff``
ran after the command all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die
     - 169.02 x 253.53 um, 173.34 x 257.85 um (44,696 um2)
   * - synthesized cells, placed cells
     - 67,483, 80,933
   * - setup slack at SS, ``func`` / ``shift``
     - +52.4 ps / +294.2 ps
   * - hold slack at FF, both modes
     - +5.0 ps
   * - power at the workload, static drop
     - 125.6 mW, 2.61% (18.2 mV)
   * - wire, router markers
     - 811,238 um, 0
   * - clk_core latest arrival at SS, skew SS / FF
     - 251.3 ps, 27.7 / 24.7 ps
   * - port and return registers from their mean
     - 8.2 ps
   * - scheduled macro pins, worst off plan
     - 9.4 ps (``bank[3].u_high`` ``clk``)
   * - hold buffers
     - 4,004, 2.61% of cell area, none for scheduled skew or macro paths
   * - SLVT cells
     - 2.5%
   * - scan chains
     - 20, 18,397 flops, every chain shifts
   * - floorplan check, four-state reset check
     - pass, pass

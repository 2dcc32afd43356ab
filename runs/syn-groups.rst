syn-groups: sizing GROUPS from the first synthesis
==================================================

The first synthesis of the whole RTL at full size (SS, LVT, RVT and SLVT,
register names and polarity kept) gave far more cells than the planned
50,000. GROUPS was then set from the measured cost of one slot.

.. list-table::
   :header-rows: 1

   * - GROUPS
     - cells
     - registers
     - area with macros (um2)
     - clk_core estimate
   * - 32
     - 80,871
     - 21,064
     - 23,890
     - missed by 76 ps
   * - 24
     - 70,322
     - 18,600
     - 22,359
     - missed by 19 ps

One slot costs about 1,320 cells, and the rest of the design about 38,700,
so 50,000 cells would need about 9 slots. GROUPS = 24, the lowest that the
requirements accept, is the nearest and was taken. The media write queue's
64-entry header FIFO in flops (about 3,000 registers) and the group table's
overlap and order matrices are the largest parts.

The first netlist also showed that the CRC-32 of the intent record, written
as a loop over the record bits, was mapped as a chain about 100 gates deep
(1.7 ns short). Synthesis now rebuilds XOR networks (see the tools' notes).

On the committed RTL (124f838, GROUPS = 24) synthesis gives 67,723 cells,
18,393 registers, 22,040 um2 with 12,172 um2 of macros, and an SLVT share of
2.5% (LVT 20,005, RVT 46,020, SLVT 1,686). The equivalence check proves that
netlist equal to the RTL in 27 s, and a netlist with one AND2 changed to an
OR2 is refused.

Not run here: any layout. The estimates of slack are synthesis's own.

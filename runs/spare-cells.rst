Spare cells in the layout (run spare-cells)
============================================

Run ``spare-cells`` took the layout of commit 3099412 from floorplan to finish on four threads with the spare
cells in. The placement stage put 52 clusters after global placement: twelve in the control units
(``u_conflict`` 1, ``u_group_table`` 6, ``u_commit`` 3, ``u_intent`` 1, ``u_apb_regs`` 1, one for about 800
registers) and 40 more by 30 um tile wherever a register lay further than 30 um from every cluster. Each
cluster contains two INVx1, one each of BUFx2, AND2x2, NOR2x1, NAND2x1, AO32x1 and OA332x1, two AO22x2, two
SDFHx1 and one SDFHx2 (all LVT), and four TIELOx1 with at most 12 loads each. The flops are clocked from the port net of
the clock that most registers of their group use. The stage fixes the cells after detailed placement and
keeps them dont_touch, and it frees the flops only while the tree is built.

Every stage passed. The scan chains stayed 20 and hold all 18,397 other flops, and the flush passed
("SCAN PASS: 20 chains, 18397 flops").

==============================  ===================================================
check                           result on ``build/wgu/6_final.odb``
==============================  ===================================================
placed cells (final netlist)    64,234, of which 884 spare and tie cells (118.27 um2)
clock stage, clk_core           skew 30.8 ps at SS and 28.0 ps at FF after repair
route, clk_core                 repaired setup WNS 28.8 ps, hold WNS 10.1 ps at FF
ECO, clk_core                   setup WNS 47.2 ps at SS, hold WNS 13.5 ps at FF
router                          0 DRC violations, 0 antenna violations
hold account                    2.28% of 11,050.2 um2 (spares left out), within 3%
SLVT share                      4.1% of cells, within 35%
spare check                     worst register 34.2 um from a NOR2x1, 95th percentile 21.2 um, reach 40 um
==============================  ===================================================

The spare check was seen to fail on a copy of the final database without the conflict decision's cluster
(``make spare-check-fail``, which passes only when the check fails)::

  spare drop: 17 cells removed
  spare check: no cluster in u_conflict
  Error: spare_check.tcl, 113 spare check: 1 faults

Not run in this record: the sign-off command (see run ``release-1.1.1-try-1``,
which found the tie nets named as their tie cells). The equivalence of
``3_place.v`` against the RTL and the early check were run afterwards on this
build and passed (equivalent, with ``scan_en`` held at 0; early check 4 of 4).
The leakage and clock power of the spares were not measured, and there is no
run without spares on this netlist to compare with.

eco-1.2-layout
==============

The change of release 1.2 (``CTRL.FORWARD_DISABLE``) was built by
``flow/eco_1_2.tcl`` on release 1.1.1's ``6_final.odb``, rebuilt from the
committed flow of c38032a with every stage stamp matching. The script took
six tries to a layout that every check accepts. Each try ran the whole
script, two to ten minutes on four or eight threads, most of it the detailed
route's rule checks.

Tries 1 and 2: a spacing marker against a held net
--------------------------------------------------

The first try copied every held shape inside one window around all changed
nets as blockages, 1.47 million shapes, because the reset copies that the
change reads span most of the APB and conflict regions. The detailed route
then took about four minutes a pass and kept three markers against the
blockages after twelve passes, so the try was stopped. The second try copied
only the shapes within 3 um of each changed net's own box (735,400 shapes),
routed in a few passes, and after the blockages were taken off the rule check
of the layout found two markers at one place:

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_036486_ net:net5304
           bbox = (67.5590, 254.4660) - (67.5670, 254.4840) on Layer M2
   violation type: Lef58SpacingEndOfLine
           srcs: net:_036486_ net:net5304

``net5304`` (the inverted load select of ``apb_rdata``) had been taken as an
input of the read-back gate, so it was routed again, and its new way into a
pin of ``_068333_`` came too close to the held wire of ``_036486_`` on the
neighbouring pin. The read-back gate now reads ``_036502_``, the same signal
at the input of that inverter, which has two loads and short wires.

Tries 3 and 4: the chain links
------------------------------

The used spare flops were then joined to the scan chains. The first version
looked for a link only among the registers on the spare flop's own clock
leaf, and stopped:

.. code-block:: text

   Error: eco_1_2.tcl, 328 eco: no chain link for fd_reg on clknet_leaf_13_pclk

That leaf clocks spares only. The link is now the nearest register on any
leaf of the same clock whose scan input and enable nets have no wire above
M4. The fourth try routed with no marker, 0 antenna violations and 0 wiring
faults. A second run of it through ``make eco-layout``, on four threads in
place of eight, wrote a DEF with the same sum
(``ff9cc36f68e34eb7833b0d409f008a185ae772313ae18d6ec5cbf778e801b23f``), so
the script rebuilds its layout exactly.

The sign-off command on that layout failed only its goal on rerouted nets
(70, against a bound of 63 written before the chain links) and the record,
which had no figures of ``wgu-1.2`` yet; setup at SS was +63.6 ps and hold at
FF +12.3 ps, and the frozen check passed (14 of 14). Its own checks missed
the spare reach, the floorplan check's chains and the hold margin (no report
of its own yet):

.. code-block:: text

   spare check: 1 registers lie over 40.0 um from a spare NOR2x1, such as u_apb_regs.apb_rdata\[1\]$_DFFE_PP_
   spare check: 1 registers lie over 40.0 um from a spare AO32x1, such as u_apb_regs.apb_rdata\[1\]$_DFFE_PP_
   chains per clock                   clk_core 12, clk_media 2, pclk 0   clk_core 16, clk_media 2, pclk 2 FAIL

The read-back gates had used the last NOR2x1 and AO32x1 near
``apb_rdata[1]``, which was left 40.0 and 40.4 um from the nearest remaining
ones. The floorplan check lost chains on the routed layout, where hold
buffers stand in strings longer than the six cells that its chain walk
followed; it now follows 24.

Try 5: other kinds for three cells
----------------------------------

Three cells of the change were given other kinds that the same clusters hold
in reserve: the ``CTRL`` load multiplexer an AO22x2 in place of an AO32x1
(its third input was a repeat), the read-back decode an OA332x1 wired as a
three-input AND, and the read-back data term an AND2x2 with the true
``presetn`` copy in place of a NOR2x1. The spare check then passed, the
furthest register 35.1 um from the nearest AO32x1.

Try 6: the clock trunks' spacing
--------------------------------

A review of the fourth layout found metal of the change inside the spacing of
the clock trunks' non-default rule at five places (design review, E6), and
the fifth layout's own rule check showed six:

.. code-block:: text

   [WARNING DRT-9801] Metal lies inside the spacing of a non-default rule at 6 places; the first is of net clknet_3_0__f_clk_core.

The blockages that stand for held wires kept only the minimum spacing. The
copied shapes of a net with a non-default rule are now widened by the rule's
extra spacing (622 shapes), and ``make eco-layout`` fails when the route's
log has that warning. The sixth try routed with no marker and no such place,
and its spare picks equal the fifth's. It is the layout of run
``release-1.2``.

.. list-table::
   :header-rows: 1

   * - try
     - changed nets
     - blockage shapes
     - markers after the route
     - checks missed
   * - 1
     - 63
     - 1,471,730
     - stopped in the route
     - not run
   * - 2
     - 63
     - 735,400
     - 2 (``net5304``)
     - not run
   * - 3
     - \-
     - \-
     - stopped before the route
     - no chain link
   * - 4
     - 70
     - 744,100
     - 0
     - spare reach, floorplan chains, nets-rerouted goal
   * - 5
     - 69
     - 762,583
     - 0 (6 places inside a non-default spacing)
     - none run but the spare check, which passed
   * - 6
     - 69
     - 762,583 (622 widened)
     - 0
     - none (run ``release-1.2``)

The global route of the change had 2 tracks over on 2 gcell edges in its
first routes and none at its end, in every try that reached it. The layout
tool's own timing of the fourth layout at SS gave +41.9 ps, on the path
through the new AO32x1 into ``u_conflict.decision_media``, which took
53.2 ps of it. ``make eco-equivalence`` on the fourth layout was stopped
after 17 minutes of its 30-minute budget without an answer and the target
was not kept (design review, E5); the sign-off command's own equivalence of
the netlist against the patched RTL passed (6 of 6) in the sign-off run of
that layout and in run ``release-1.2``.

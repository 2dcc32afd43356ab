APB input buffers at their pins (run eco-port-buffers)
======================================================

The flow of release 2.0 built the layout of the mended RTL (7d33460) with
func setup at SS of +14.8 ps and hold at FF of +11.8 ps in sign-off
(``signoff run --only slack,electrical,clocks``), but ``make views`` then
failed the chip session of grade 1100 on input hold at the APB port:

.. code-block:: text

   MISS 1100_func_ss apb_* input hold optimism: model 55.8 ps, flat 55.8 ps, port apb_wdata[6] 7.2 ps optimistic, bound 5 ps
   MISS 1100_func_ff apb_* input hold optimism: model 21.1 ps, flat 20.3 ps, port apb_wdata[6] 5.1 ps optimistic, bound 5 ps
   (and the same two in shift: 4 misses)

Cause
-----

The north strip of port registers runs along the whole north edge, two rows
deep, while the APB pins lie between x 60 and 94 um. Placement spread the 80
registers, their port buffers and the repair cells that joined the strip
(294 cells in all) along the row from x 6.6 to 169 um, and 43 input buffers
lay more than 10 um from their pins, the farthest 106 um. At
``apb_wdata[6]`` the pin is at x 72.9 um, its buffer at x 170.4 um and the
buffer's load back at x 81.6 um, so the port net is 99.9 um long. The timing
model gives the chip's driver the whole port net as a lumped load without
its resistance (integration notes, section Input hold at the block's
inputs), and the optimism grows with that net. In release 2.0 the largest
figure was 4.2 ps at ``apb_addr[3]``.

Tried
-----

A north strip that spans only the connected APB pins, with 8 um on each
side and deep enough for its registers and one port buffer each (1.62 um),
was tried from the floorplan on, with synthesis reused:

.. list-table::
   :header-rows: 1

   * - stage
     - strip along the edge (7d33460)
     - strip over the pins (trial)
   * - placed ``clk_core`` setup at SS
     - -2.4 ps, 1 endpoint
     - -110.7 ps, 43 endpoints (``u_commit.read_valid`` to ``line_count``)
   * - route stage, global route
     - no edge over
     - 2 gcell edges over, the stage stopped

The change moves every cell of the north band, and the placement that
followed no longer closed, so it was dropped.

Fix
---

The ECO stage (``flow/eco.tcl``, commit 74f58ef) moves each APB input
buffer that lies more than 10 um from its pin to the pin, in the top row,
and routes its two nets again through the same incremental session as the
clock retune, holding the global route to no edge over. The route stage's
database is unchanged.

.. code-block:: text

   eco port buffers: 43 APB input buffers moved to their pins, farthest 106.3 um before and 3.9 um after, 0 gcell edges over capacity
   eco port buffers: no gcell edge over capacity
   eco hold: clk_core  setup WNS 10.8 ps at SS, hold WNS 12.2 ps at FF
   eco hold: pclk      setup WNS 5029.9 ps at SS, hold WNS 14.5 ps at FF

The move took ``pclk`` hold at FF to -12.6 ps before the stage's hold
repair, which closed it at +14.5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before the move
     - after the move
   * - chip session misses, grade 1100 / 1000
     - 4 / not run (make stopped at grade 1100)
     - 0 / 0
   * - largest input hold optimism of the model
     - 7.2 ps (``apb_wdata[6]``, SS)
     - 4.7 ps (``media_rd_credit``, SS); APB ports 0.0 ps
   * - func setup at SS in sign-off, hold at FF
     - +14.8 ps, +11.8 ps
     - +15.2 ps, +11.8 ps
   * - routing violations after finishing
     - 0
     - 0

The largest optimism left, 4.7 ps at ``media_rd_credit``, whose port net
runs 82 um to its buffer, is within the bound of 5 ps; the east ports were
not moved.

route-scan-ports: port buffers on the scan ports
================================================

The sign-off command's electrical check failed on ``scan_out[0]`` and
``scan_out[1]`` (run ``route-congestion``): the chains are stitched after
``buffer_ports``, so those two ports met the last flop of their chain, whose
output also feeds logic, with no buffer between. The other scan ports had
picked up a repair buffer by chance. The placement stage now gives every
``scan_in`` and ``scan_out`` a ``BUFx2`` of its own at its pin right after
stitching (commit 2bddd21).

.. code-block:: text

   scan: 40 scan port buffers

Global routing then stopped with two M6 edges one track over capacity at the
pin column of staging bank 0 (x 69.5 um, y 13.7 um):

.. code-block:: text

   violation type: Horizontal congestion
   srcs: net:_018434_ net:_018435_ net:_018676_ net:net10655
   comment: capacity:3 usage:4 congestion:1
   bbox = (68.9700, 13.6800) - (69.5400, 14.2500) on Layer -

The scan pins had been placed anywhere on the south edge, and the 20
``scan_out`` pins stood under bank 0 (x 70.9 to 78.1 um). Their new buffers
could not sit under the macro and were legalized into the mouth of the west
channel at x 67 um, beside the SRAM pin column, where the read data nets of
banks 0 and 1 and a repair net leave the channel on M6. A lower M6
adjustment (0.05 for 0.10) was tried first and left both edges as they were,
because their capacity is set by the macro edge, so it was not kept. The
scan and test pins now lie on the south edge east of the staging block
(commit 09552b6).

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow
     - detailed route markers
     - clk_core setup at SS, extracted
     - worst hold at FF, extracted
   * - scan port buffers, pins anywhere on the south edge
     - 2 edges, stage stopped
     - \-
     - \-
     - \-
   * - the same with M6 at 0.05
     - 2 edges, stage stopped
     - \-
     - \-
     - \-
   * - scan pins east of the staging block
     - 0
     - 0
     - +54.9 ps
     - +4.2 ps (``pclk``)

The last layout met every timing and routing figure, but the clock report
found three SRAM clock pins 15.1 to 18.6 ps off their planned latency at SS
(for example ``bank[3].u_high`` at -56.4 ps against -75 ps). That is taken up
in run ``clock-schedule-eco``.

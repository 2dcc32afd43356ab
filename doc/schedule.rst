Clock schedule of the write-group unit
======================================

Every register of a clock sits at that clock's mean arrival within the skew
target, except the groups below, which are clocked early on purpose. Each
group has a planned latency against the mean flop arrival of its clock, at
SS and at FF, and a path that needs it. The clock stage takes the sixteen
macro clock pins off their nets before the trees are built, so that no
separate macro tree forms, and hangs each pin afterwards from a trunk of its
own (a buffer at a tap net of the right arrival, a repeater where the trunk
is long, and a buffer beside the pin), routed on M5 to M7.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - planned latency, SS / FF
     - path that needs it
   * - staging SRAM clock
     - ``clk`` of the eight ``fakeram_256x128``
     - -75 / -50 ps
     - hold at the 1,104 SRAM inputs at FF: 50 ps of macro hold (derated
       10%, estimate) plus 8 ps of uncertainty, which would otherwise take
       several hold buffers on each input
   * - register file write clock
     - ``wclk`` of the four ``fakeregfile_64x64``
     - -75 / -50 ps
     - hold at the 284 timed write inputs at FF, as for the SRAMs
   * - register file read clock
     - ``rclk`` of the four ``fakeregfile_64x64``
     - 0 / 0 ps (unscheduled)
     - none; hung at the ``clk_media`` mean so that no macro tree forms

The plan gave about 90 ps at SS for 50 ps at FF. The trunks that reach 50 ps
at FF give 69 to 75 ps at SS, because the SS to FF ratio of the trunk's
buffers and wire is about 1.47, so the SS plan is 75 ps. The early clock
costs the paths into the SRAMs the same amount at SS. The longest of them,
from the decision register through the bank arbiter to the SRAM address,
keeps +286.7 ps at placement (run ``place-groups-24``).

No other group has been added. A further group is added only from a placed
path report, and never next to a return-path flop or a port register, whose
branches stay within 30 ps of their own mean.

Figures of the routed tree
--------------------------

Run ``route-macro-pitch`` (fix3), extracted, measured by the clock report
(``make clock-report``):

.. list-table::
   :header-rows: 1

   * - group
     - SS, plan -75 / 0 ps
     - FF, plan -50 / 0 ps
     - worst off plan
   * - SRAM ``clk``, 8 pins
     - -68.9 to -79.2 ps
     - -49.2 to -57.4 ps
     - 7.4 ps
   * - register file ``wclk``, 4 pins
     - -77.4 to -85.5 ps
     - -46.5 to -54.4 ps
     - 10.5 ps
   * - register file ``rclk``, 4 pins
     - -5.4 to +3.6 ps
     - -7.1 to +0.3 ps
     - 7.1 ps

Every group is within the 15 ps allowed. The hold account of the same run
gives two hold buffers on macro paths and none for scheduled skew.

The clock report fails on a group that is off its plan. Moving one SRAM's
clock pin onto a leaf net of the tree gave "MISS ... bank[0].u_high ... clk
-7.6 ps against a plan of -75 ps at ss" and exit 1.

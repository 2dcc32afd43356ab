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

Tuning
------

The clock stage hangs each pin on the tap net whose arrival, with the two
buffers and the trunk, comes nearest the plan at both corners. Each pin loads
its tap, and moving a pin between the root nets and the next level shifts
the means, so the stage tunes again, in up to five passes, every pin more
than 5 ps off at the current means, and once more after timing repair and
legalization. The routed extraction still moves a long trunk by up to 8 ps
against the placement estimate. The ECO stage on the routed database
(``make eco``) therefore gives the two buffers of each pin more than 8 ps
off the threshold flavours that bring it nearest, which keeps the routing
as it is (run ``clock-schedule-eco``).

Figures of the routed tree
--------------------------

Run ``clock-schedule-eco`` (commit 1c77fc5), extracted, after the ECO,
measured by the clock report (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - group
     - SS, plan -75 / 0 ps
     - FF, plan -50 / 0 ps
     - worst off plan
   * - SRAM ``clk``, 8 pins
     - -66.2 to -81.4 ps
     - -44.8 to -56.4 ps
     - 8.8 ps
   * - register file ``wclk``, 4 pins
     - -71.6 to -81.7 ps
     - -48.1 to -53.2 ps
     - 6.7 ps
   * - register file ``rclk``, 4 pins
     - -2.6 to +1.4 ps
     - -6.1 to -3.1 ps
     - 6.1 ps

Every group is within the 15 ps allowed. The hold account of the same run
gives five hold buffers on macro paths and none for scheduled skew.

The schedule is not yet robust to a new placement. In run
``signoff-clean-checkout`` the worst pin was 9.4 ps off, but in run
``signoff-m7-width`` both SRAMs of bank 0 are 17.4 and 18.1 ps late at SS
(11.3 and 11.6 ps at FF), which misses the 15 ps. The ECO stage only slows a
pin, and these were already on the fastest flavour. Their hold is met.

Hold with and without the offset
--------------------------------

The macro hold report (``make macro-hold``) gives, for each macro, the worst
hold slack at FF on its scheduled clock as built, and the same slack with the
measured offset taken away, that is with the clock pin at the mean register
arrival. Run ``clock-schedule-eco``, extracted at FF:

.. list-table::
   :header-rows: 1

   * - macro
     - offset at FF
     - hold as built
     - hold without the offset
   * - register file ``wclk``, 4 macros
     - -48.1 to -53.2 ps
     - +36.2 to +44.5 ps
     - -15.8 to -8.3 ps
   * - SRAM ``clk``, 8 macros
     - -44.8 to -56.4 ps
     - +51.4 to +69.0 ps
     - +4.2 to +13.3 ps

Without the offset every register file write input would need hold
buffers, and the SRAM inputs would keep 4 to 13 ps. The report fails on a
negative slack as built and on a macro clock pin without an edge. With one
register file's ``wclk`` disconnected it gave "MISS
u_media_write.g_data[0].u_regfile.u_macro/wclk has no clk_core edge at FF"
and exit 1.

The clock report fails on a group that is off its plan. Moving one SRAM's
clock pin onto a leaf net of the tree gave "MISS ... bank[0].u_high ... clk
-7.6 ps against a plan of -75 ps at ss" and exit 1.

views-reset-bound: the reset pins of the timing models against flat timing
==========================================================================

``make views-check`` ran on the final database of run ``release-1.0``
(commit 6376c5c, RTL bc48470) with the model writer of commit 1b24891 and
the comparison of commit 5038499. Only the four timing models and the four
chip sessions were made again. The LEF, SPEF, netlist, hand-off constraints,
schedule and GDS kept their content, so their targets did not run, and the
flat timing of the SDC check is that of run ``release-1.0``.

The reset pins are bounded to the first stages of their synchronizers in
``func``, and to every reset flop in ``shift``, with the clock latency
ignored. The model writer counts every setup arc from the clock pin, so it
took the latency of the capturing register's clock off each reset arc. The
chip session applies the same bound to the model's pin, ignores the latency
there as well, and so read that latency as slack. The chip session did not
compare the reset pins, so nothing stopped it.

The model writer now finds every input whose bound ignores clock latency
(an unclocked start whose required time holds no clock arrival) and times its
worst data arrival with setup time to each clock, for each edge of the input.
After the model is written, each such setup table takes that figure at no
slew on the clock pin and the input, keeps the model's change with the
input's slew along the first row, and repeats the first row for every clock
slew. The shift equalled the latency of the worst path's register within
0.01 ps in 54 of the 56 arcs. In the other two (``presetn`` to ``clk_core``
in ``shift`` at FF) the model had counted another reset flop as its worst,
and the shift is 0.2 and 0.3 ps less than that latency.

.. code-block:: text

   liberty: rst_media_n fall to clk_media, setup arc 110.75 ps, 224.12 ps with the latency ignored (u_rst_media.first_stage$_DFF_P_/D, latency 113.37 ps)
   liberty: rst_core_n rise to clk_core, setup arc -67.46 ps, 128.78 ps with the latency ignored (u_rst_core.first_stage$_DFF_P_/D, latency 196.24 ps)
   liberty: rst_core_n fall to clk_core, setup arc 625.08 ps, 818.71 ps with the latency ignored (u_media_write.full$_SDFF_PP1_/D, latency 193.63 ps)

The last line is from the ``shift`` model at SS, where the bound reaches
every reset flop. The chip session now compares the reset pins as a group
with the input setup check alone, under the 10 ps input bound. The table
gives the setup slack of each reset pin in ps, flat, then the model of run
``release-1.0`` and the model of this run with their differences from flat.

.. list-table::
   :header-rows: 1

   * - pin
     - mode and corner
     - flat
     - ``release-1.0`` model
     - this run's model
   * - ``rst_core_n``
     - ``func`` SS
     - 821.2
     - 938.2 (+117.0)
     - 820.1 (-1.1)
   * - ``rst_core_n``
     - ``func`` FF
     - 913.2
     - 988.3 (+75.1)
     - 912.2 (-1.0)
   * - ``rst_core_n``
     - ``shift`` SS
     - 3744.5
     - 3821.1 (+76.6)
     - 3743.4 (-1.1)
   * - ``rst_core_n``
     - ``shift`` FF
     - 4392.4
     - 4443.1 (+50.8)
     - 4391.4 (-0.9)
   * - ``rst_media_n``
     - ``func`` SS
     - 757.2
     - 874.5 (+117.3)
     - 756.4 (-0.8)
   * - ``rst_media_n``
     - ``func`` FF
     - 886.5
     - 963.8 (+77.2)
     - 885.8 (-0.7)
   * - ``rst_media_n``
     - ``shift`` SS
     - 3908.3
     - 4022.5 (+114.2)
     - 3907.5 (-0.8)
   * - ``rst_media_n``
     - ``shift`` FF
     - 4455.7
     - 4529.7 (+74.0)
     - 4455.1 (-0.6)
   * - ``presetn``
     - ``func`` SS
     - 903.4
     - 983.7 (+80.3)
     - 903.2 (-0.2)
   * - ``presetn``
     - ``func`` FF
     - 956.0
     - 1009.6 (+53.6)
     - 955.9 (-0.1)
   * - ``presetn``
     - ``shift`` SS
     - 3750.7
     - 3828.3 (+77.5)
     - 3750.5 (-0.2)
   * - ``presetn``
     - ``shift`` FF
     - 4400.9
     - 4452.5 (+51.6)
     - 4400.8 (-0.1)

Every other arc of the models is unchanged, and the rows of the other port
groups equal those of run ``release-1.0``. The comparison passed ("compare:
24 groups in 4 scenes ... 0 misses"), and ``make views-check-shifted`` still
failed the ``host_*`` group as it should.

The new group was seen to fail. Fed the chip results of run ``release-1.0``,
whose models held the latency, the comparison ended with exit 1 and a miss in
every scene:

.. code-block:: text

   MISS func_ss resets input setup: model 874.5 ps, flat 757.2 ps, port rst_media_n off by 117.3 ps, bound 10 ps
   MISS func_ff resets input setup: model 963.8 ps, flat 886.5 ps, port rst_media_n off by 77.2 ps, bound 10 ps
   MISS shift_ss resets input setup: model 3821.1 ps, flat 3744.5 ps, port rst_media_n off by 114.2 ps, bound 10 ps
   MISS shift_ff resets input setup: model 4443.1 ps, flat 4392.4 ps, port rst_media_n off by 74.0 ps, bound 10 ps

The ``func`` model of run ``release-1.0`` at SS, timed again in the chip
session of this run in place of the new one, gave the first miss again and
exit 1.

The figures of the models' input hold were traced at the same time. The
specification gave 7.7 ps at SS and 5.8 ps at FF, which are those of run
``views-handoff`` (commit 9c8cffe, at ``return_in[219]`` and ``apb_enable``).
In run ``release-1.0`` the largest is at ``apb_addr[7]``, 137.9 ps in the
model against 130.0 ps flat at SS (7.9 ps) and 76.9 against 71.3 ps at FF
(5.6 ps), in both modes. This run leaves them as they were.

Not checked: a setup-falling arc at a bounded input, which the writer refuses
(none exists), and the rewritten arcs in a timer other than the layout tool.
The arcs assume that the chip ignores clock latency on the reset bound, and
are pessimistic by the latency where it does not. ``make signoff`` was not
run, because the layout and the sign-off inputs did not change.

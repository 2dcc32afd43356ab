Four faults at the ports (run port-faults)
==========================================

The RTL of release 2.0 (d9bb1f8) showed four faults at its ports. Each was
mended in the RTL (7d33460), each has a test of its own in the boundary
bench (c39231b), and the four go into one new layout, built by the flow of
release 2.0 from synthesis on (run ``release-2.1``).

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault at the ports
     - cause
     - mend
   * - A group sealed before a ``LOAD`` reaches the core, but built after
       it, wrote its record at the new ``LOG_BASE`` with its old index and
       sequence number, in neither log. A replayed record went the same way.
     - The intent builder formed the address from the live base, which the
       settings copy moved one cycle before ``load_pulse`` moved the index.
     - The base travels with the load values and moves in the cycle of
       ``load_pulse`` (``log_base_current``), and each slot takes it with
       its index at the seal (``log_base_q``); the builder adds the slot's
       own base. 24 slots of 41 bits.
   * - An APB write that began in a core reset ended only after the reset,
       for every setting and ``LOAD``.
     - The core reset held ``copy_pending`` at 1, and a write waits for no
       copy pending. The same clear dropped ``copy_load``.
     - During a core reset a write ends without waiting, since no copy is
       open. A ``LOAD`` written during the reset is kept for the reload
       after it, and one written before it is dropped with it
       (``core_reset_held``).
   * - A media read request was launched at the third ``clk_media`` edge
       after ``rst_core_n`` fell, the first edge held in reset.
     - The read request was sent on the queue's empty flag, a register that
       rises one edge after the media clear.
     - The request is also gated by the media clear.
   * - After a core reset inside a media reset the host ports stayed closed
       until the media reset ended.
     - The core's copy of the zero count of unacknowledged writes was
       cleared by the media reset too, although the media reset clears the
       count itself.
     - The synchronizer is cleared by the core reset alone.

The tests
---------

Each test drives the case of its fault and its neighbours, and judges the
ports only. ``test=load_placement`` sweeps the last beat of a one-line group
over 80 core cycles from the start of the ``LOAD`` access, with a new log
each time, and checks every record's address, sequence number, index and CRC
against the ``LOAD`` that gave them; it adds records held behind used-up
write credits across a ``LOAD`` and a record replayed after a media reset
that follows a ``LOAD``. ``test=apb_write_core_reset`` writes each of
``CTRL``, ``SEQ_START``, ``LOG_BASE_LO``, ``LOG_BASE_HI``, ``LOG_INDEX``,
``LOG_SLOTS``, ``TIMEOUT``, ``OPEN_LIMIT`` and ``LOAD`` 5 ``pclk`` cycles
into a 3 us core reset, requires the write to end within 6 ``pclk`` cycles of
access phase, and checks the value's effect after the reload.
``test=media_read_core_reset`` holds the read credits back, queues reads,
and samples one credit 0 to 3 edges before the last ``clk_media`` edge
before the fall, at two phases. ``test=ports_media_reset`` requires
``host_wr_ready`` within 500 ns of the core reset while ``rst_media_n`` is
low, at power-up with ``rst_media_n`` released 3 to 5 us after the others
and three times in mid-traffic, and then a group written during the media
reset to commit.

Runs
----

Each test ran on the RTL of d9bb1f8 and of 7d33460 with the same bench file
(c39231b), through ``make extra-gatesim EXTRA_NETLISTS=rtl`` with a
configuration that lists only the boundary bench, at 1.0 and 0.909 ns from
seeds 1 to 3 and all ones:

.. list-table::
   :header-rows: 1

   * - test
     - d9bb1f8
     - 7d33460
   * - ``load_placement``
     - 0 of 8
     - 8 of 8
   * - ``apb_write_core_reset``
     - 0 of 8
     - 8 of 8
   * - ``media_read_core_reset``
     - 0 of 8
     - 8 of 8
   * - ``ports_media_reset``
     - 0 of 8
     - 8 of 8
   * - the six earlier boundary tests
     - \-
     - 48 of 48

.. code-block:: text

   d9bb1f8, 1.0 ns, seed 1:
   BENCH FAIL at 24342.2 ns in test load_placement: k 45: record of tag 2 with sequence number adcbff67 and index 273 of the log at 0624da33784 written at 1a1fd36f530, expected 0624da33895
   BENCH FAIL at 44447.2 ns in test load_placement: replayed across a LOAD: replayed record of tag 5 with sequence number 95e4ad3d written at 1eecaf4eeb4, expected 0f681f33fca
   BENCH FAIL at 2096.8 ns in test apb_write_core_reset: write of CTRL during the core reset still waits after 6 pclk cycles of access phase
   BENCH FAIL at 4036.1 ns in test apb_write_core_reset: write of CTRL during the core reset took 201 pclk cycles of access phase, expected at most 6
   BENCH FAIL at 2404.7 ns in test media_read_core_reset: media read 016 launched at clk_media edge 3 after rst_core_n fell, with the media domain held in the core reset
   BENCH FAIL at 620.5 ns in test ports_media_reset: host_wr_ready still 0 501 ns after rst_core_n rose at power-up, with rst_media_n low
   BENCH FAIL at 4948.5 ns in test ports_media_reset: round 0: host_wr_ready still 0 500 ns after the core reset, with rst_media_n low

On d9bb1f8 the misplaced records fell at k 45 to 48 at 1.0 ns and 50 to 53
at 0.909 ns. The case of records held behind used-up credits passes on
d9bb1f8 as well, because those records have left the builder before the
``LOAD`` arrives, so it only widens the test. Three checks that no run of
d9bb1f8 reached (a lost read requested after the reset, a record without its
group's fields, a record for no group sent) were each seen to fail once in a
scratch copy of the bench with the condition forced.

On 7d33460 a write during the core reset took 4 ``pclk`` cycles of access
phase (limit 6), and the host ports opened 25 to 42 ns after the core reset
(limit 500 ns).

The held benches
----------------

The main bench, its reference models and the forward-off bench were not
changed, and no run of theirs changed its verdict. In run ``release-2.1``
(a clean checkout of 01b964d) the sign-off command's bench check passed 17 of
17 items at 0.909 ns and at 1.0 ns, with the sustained figures of release 2.0
(1,442 and 1,320 cycles per 1,000 beats), coverage was 99.8% of lines and
99.7% of branches, and mutants 100% with 95% of the control mutants, the
figures of release 2.0. The gate-level check of the main bench passed 24 of
24 items. ``make extra-gatesim`` on the netlists of the new layout passed
every boundary run, 40 of 40 at each netlist and period, and the forward-off
bench failed its 44 listed runs from seed 3 as before (292 of 336). The
four-state reset check passed.

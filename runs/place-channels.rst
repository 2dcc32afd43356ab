place-channels: capping the channel density (not kept)
======================================================

The placer fills the two 20 um staging channels with logic of the north
band and the media write path (about 2,000 registers in each, mostly
``u_group_table``, ``u_commit`` and ``u_media_write``), since the RTL has no
registers that belong there. A partial placement blockage of 25% over each
channel was tried to keep room for the hold buffers of the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - channels
     - clk_core WNS
     - clk_core TNS
     - SRAM to bank mux
     - decision to SRAM address
   * - free
     - -6.4 ps
     - -6.4 ps (1)
     - +201.9 ps
     - +278.6 ps
   * - capped at 25%
     - -124.0 ps
     - -1,241.5 ps (32)
     - -75.1 ps
     - +259.8 ps

With the cap the bank mux registers moved away from the macros and the
staging read failed. The first try also failed check_placement, because the
blockage covered the end caps of the channel rows. The channels stay free.
The clock schedule later left only two hold buffers on the macro inputs
(see ``clock-schedule.rst``), so the room was not needed.

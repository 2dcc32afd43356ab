Release 1.1.1, first sign-off (run release-1.1.1-try-1)
========================================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 12 --record"`` on a clean checkout
of 6c6a2ec (scan port buffers and spare cells, without the write data
buffering), on the build of run ``spare-cells`` (the same stage inputs, so no
stage ran again), ended with SIGNOFF FAIL:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
   fail SS: 208 of 65673 loaded nets have no or partial parasitics (unrouted or open?): spare_apb_regs_0_tie_0, ...
   ERROR: Cannot add cell `\spare_apb_regs_0_tie_0' because a signal with the same name was already created
   SIGNOFF FAIL wgu (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, power, ir, parasitics, goals
   flops on chains                    18397 of 18553                     all                            FAIL

Each tie net had the name of its tie cell, which the sign-off's netlist
reader refuses, so every check that reads the final netlist failed, and the
208 tie nets are the nets without parasitics. The floorplan check counted the
156 spare flops among the flops that the chains must hold. Commit 6b58ac8
names the tie nets ``spare_*_low_N`` and leaves the spares out of that count.
The sign-off was not run again on a layout with that commit, so whether the
parasitics miss had a cause beyond the names is not known.

Extra benches on the netlists (run extra-gatesim)
=================================================

The sign-off command's gate-level check runs the main bench only. ``make
extra-gatesim`` runs every run of the boundary bench (6) and the forward-off
bench (10), as ``signoff/wgu.common.toml`` lists them at 9cfa994, on the
synthesized and the final netlist of the build of 857ad15, at 0.909 and
1.0 ns, from three random starts and from all ones: 256 runs. It was run with
``EXTRA_JOBS=3`` on three cores beside other jobs of the machine, from no
build at all, on the checkout of 80c6d13.

.. code-block:: text

   fail final/wgu_boundary_tb/test=return_path at 0.909 ns: fails from seed1, seed2, seed3, passes from ones:
        BENCH FAIL at 1.4 ns in test return_path: return_out differs from the two-stage model at clk_core cycle 1 (test_mode 0, ...)
   fail final/wgu_forward_off_tb/test=flip_write at 0.909 ns: fails from seed3, passes from seed1, seed2, ones:
        BENCH FAIL at 1.4 ns: response beat for unknown read 4d1 (BENCH FAIL: 2 errors in test flip_write)
   extra benches on netlists: 144 of 256 runs passed, 112 failed
   extra-gatesim: 75 s with 3 jobs

.. list-table::
   :header-rows: 1

   * - netlist
     - period (ns)
     - boundary passed
     - boundary failed
     - forward-off passed
     - forward-off failed
   * - synthesized
     - 0.909
     - 6
     - 18
     - 30
     - 10
   * - synthesized
     - 1.0
     - 6
     - 18
     - 30
     - 10
   * - final
     - 0.909
     - 6
     - 18
     - 30
     - 10
   * - final
     - 1.0
     - 6
     - 18
     - 30
     - 10
   * - RTL, same models and starts
     - 0.909
     - 6
     - 18
     - 0
     - 40
   * - RTL, same models and starts
     - 1.0
     - 6
     - 18
     - 0
     - 40

The whole target took 81 s, and the four builds took 7 to 18 s each beside
the runs. Run again with nothing changed it took 2 s, since no build or run
was redone. With eight jobs on eight free cores it was not timed.

Cause of the failures
---------------------

Every failing run fails only in its first 2.5 ns, within the first three
``clk_core`` edges, and passes every check after that. The core reset is
taken through two flops, so the registers are reset at the third edge, and
until then they hold their start state. Each bench judges an output from its
first edge:

- The boundary bench compares ``return_out`` with its two-stage model from
  cycle 1, and the return stages are not reset. Every run fails from the three
  random starts on both netlists at both periods and passes from all ones.
- The forward-off bench takes a ``host_rsp`` beat whenever ``host_rsp_valid``
  and ``host_rsp_ready`` are high, and ``host_rsp_valid`` holds its start
  value until the reset acts. Every run fails from seed 3 on both netlists at
  both periods and passes from the other starts.

The RTL run from the same starts (``make extra-gatesim EXTRA_NETLISTS=rtl``)
fails every one of these runs in the same way, at 0.5 to 1.5 ns. It also fails
the forward-off runs from seeds 1 and 2 and from all ones, because the RTL's
registers take the start values directly, while each netlist flop holds the
complement of its register at its QN pin and the random values fall on other
bits. The final netlist's forward-off bench was also built in Verilator, the
sign-off command's simulator, with the same models. From seeds 1 to 3 at
0.909 ns ``test=flip_write``, ``test=ctrl`` and ``test=release_queue_full``
failed with the same message at 0.5 to 2.3 ns, and from all ones the first two
passed. Its ``$urandom`` differs, so its figures differ slightly (``test=ctrl``
222 media reads, against 225). No failure points at the netlists. The benches
must leave their outputs unjudged until the core reset has acted, which is a
change to the benches, so each failing run stays in the check and is listed
in ``signoff/pending``.

Failure test
------------

``make extra-gatesim-fail`` replaced the inverter that loads the read
decision's hold bit from the core copy of ``CTRL.FORWARD_DISABLE`` by a tie
low cell in a copy of the final netlist:

.. code-block:: text

   forward-off plant: _079441_ (INVx1_ASAP7_75t_R) on the path from u_apb_regs.cfg_forward_disable$_DFF_P_ to
   u_conflict.decision_hold$_DFF_P_ replaced by TIELOx1_ASAP7_75t_R
   caught: planted/wgu_forward_off_tb/test=flip_write at 0.909 ns from seed1: BENCH FAIL at 1441.0 ns: read 002 of
   7eef8a1c41 was expected to go to media but got a response beat (BENCH FAIL: 14 errors in test flip_write)
   changed netlist: 60 runs of wgu_forward_off_tb fail that pass on the final netlist from the same start, of 80 compared
   extra-gatesim-fail: the planted change is caught

On the planted copy every forward-off run failed from every start at both
periods (80 of 80), and the boundary bench gave the results of the final
netlist. The target took 79 s. The check also failed with the netlist missing
(``netlist final (build/wgu/missing.v) is missing``, and every run without a
log) and with ``EXTRA_RUN_SECONDS=0.2`` (every run timed out).

Not checked
-----------

- The main bench was not run on the planted copy.
- The cell models were not compared with the kit's Verilog models. Each
  netlist passed every run from at least one start, and the planted copy
  failed.
- No input exists in the netlists alone, since the RTL has the scan ports,
  so the holding of such inputs that ``[[inserted]]`` states is not built.

On the release layout
---------------------

With the boundary bench mended (run ``boundary-random-start``) and the
forward-off bench's ``test=release_media_reset`` added, the check runs 272
runs. On the release layout, as an own check of run ``release-2.0``, 228
passed in 23 s with eight jobs: every boundary run from every start, and
every forward-off run but those from seed 3, which fail on both netlists at
both periods with "response beat for unknown read" at 1.4 and 1.5 ns (44
runs, listed in ``signoff/pending``). The record of run ``release-2.0``
gives the table.

Write-group unit
================

The write-group unit (``wgu``) is the persistent atomic write-group block of
the CXL 2.0 memory expander, one per DDR5 channel. It stages atomic groups of
up to 16 lines on chip and commits each group all-or-nothing to media behind
an acknowledged intent record. It is a flat ASAP7 block at 1.0 GHz with eight
SRAMs and four register files.

The block is described in these documents.

* *Interface of the write-group unit*, every port and register and the outcome
  wherever requests meet on one address or resource.
* *Specification of the write-group unit*, the units, pipelines, life cycle,
  clocks, resets, crossings, scan, floorplan, clock tree, power grid, budgets
  and targets.
* *Integration of the write-group unit*, what the chip must provide and what it
  receives.
* *Design review*, the cases that failed on the plan, their fixes and the runs
  that cover them.
* *Protocol models of the write-group unit*, the Murphi models of the ordering
  rules, what they check, their counterexamples and their results.
* *Clock schedule of the write-group unit*, each early-clocked group with its
  planned latency, the path that needs it and what the routed tree gives.
* *Hold account of the write-group unit*, the hold buffers by cause against
  their budget.

=====================================
Flow gate after global placement
=====================================

The gate reads the stitched slice DEF after global placement with the
functional constraints at the slow corner, and fails on a lookup in the
SDC that finds nothing, a register input or output port with no timed path,
a supply pin that is not on a supply net, or a macro that is not fixed,
inside the core and clear of the other macros. It is ``make flow-gate``.

First run
=========

On the stitched DEF of an export of commit bf48c83, with the SDC of commit
3168afb (``make flow-gate``, 22 s)::

  ok    constraints match objects (0 lookups found nothing)
  ok    every register input and output port is timed (0 unconstrained)
  ok    every supply pin is on a supply net (0 not)
  ok    7 macros placed, fixed, inside the core and apart (0 not)
  flow-gate: PASS

The first version matched every pin named D, which also caught the fourth
input of AND4 and AND5 gates and reported 1,456 unconstrained endpoints. It
now takes the data pins from the timer's list of registers.

Bad inputs
==========

A scratch copy of the SDC with a false path from a port that does not exist
and with the two output delays of ``in_ready`` removed::

  FAIL  constraints match objects (1 lookups found nothing)
        get_ports no_such_port
  FAIL  every register input and output port is timed (1 unconstrained)
        in_ready
  flow-gate: FAIL (2 checks)

A scratch copy of the DEF whose VSS net no longer connects the cells::

  FAIL  every supply pin is on a supply net (35477 not)
  flow-gate: FAIL (1 checks)

Not tried: an illegal macro, since no flow stage wrote one to try with.

=======================================
Hand-off of slice s11 and top t32
=======================================

``make -j 4 handoff HANDOFF_REBUILD=0 HANDOFF_RUN=t32-on-s11`` ran from
commit 4b1f3ef (with the README's and the pending list's edits not yet committed) on the
final layouts of slice run s11 and top run t32, in 32 s. It wrote 30 files
under ``build/handoff`` and their manifest, ``MANIFEST.tsv``, with each
file's level, kind, corner or mode, SHA-256, run and commit.

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice
     - Top
   * - GDS, LEF abstract
     - ``wtp_slice.gds``, ``wtp_slice.lef``
     - ``wtp_top.gds``, ``wtp_top.lef``
   * - Liberty, one session a corner, without the driving cell
     - slow, typical, fast (layout mode)
     - slow, typical, fast (func mode)
   * - SPEF
     - slow, typical, fast
     - slow, typical, fast
   * - Netlists
     - ``wtp_slice.sim.v`` without physical-only cells, ``wtp_slice.lvs.v``
       with them and the supply pins
     - ``wtp_top.sim.v``, ``wtp_top.lvs.v``
   * - SDC
     - func, shift, capture, mbist
     - func, shift, capture, mbist
   * - Chain report
     - ``wtp_slice_scan_chains.txt``
     - ``wtp_top_scan_chains.txt``

The kit has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics. The checks of the views:

.. code-block:: text

   abstract check wtp_slice: PASS
   abstract check wtp_slice in wtp_top: PASS
   abstract check wtp_top: PASS
   timing view check wtp_slice slow: PASS (44 arcs within 2 ps)
   timing view check wtp_slice typical: PASS (44 arcs within 2 ps)
   timing view check wtp_slice fast: PASS (44 arcs within 2 ps)
   timing view check wtp_top slow: PASS (64 arcs within 2 ps)
   timing view check wtp_top typical: PASS (64 arcs within 2 ps)
   timing view check wtp_top fast: PASS (64 arcs within 2 ps)
   manifest: PASS (30 files in /work/main/build/handoff/MANIFEST.tsv)

The timing view check was seen to fail on a view of the wrong corner (the
top's slow view compared at the fast corner, on the layout of run t21): 64
of 64 arcs off by more than 2 ps, for example ``tx_valid`` clock-to-output
962.35 ps in the view against 566.53 ps in the layout. The abstract check
was seen to fail on a copy of the top's LEF with ``in0_valid`` moved by
48 nm (2 faults).

The top is not signed off, so this is a hand-off of the best routed
layouts, not a release.

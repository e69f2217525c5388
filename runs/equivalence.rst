=====================================
Equivalence after placement
=====================================

``make slice-equiv`` proves the last netlist of the CI flow, the slice after
global placement and scan stitching (``build/wtp_slice/stitched.v``), equal
to the RTL of ``rtl/slice/files.txt``. Scan is held in its functional
setting (``scan_en`` at 0) and ``scan_out`` is left out on both sides, since
the chains are stitched after synthesis. Registers are matched by behaviour,
from any power-up state of the RTL, and the seven SRAMs are compared at their
pins. The target prints its progress and ends with ``equiv wtp_slice: PASS``
or ``FAIL``. How it is set up is described in ``tools/README.rst``.

First run
=========

The flow ran in a clean export of commit ``339fbd5`` with the new make
include, in ``build/equiv_src``, because the team's build folder was being
rebuilt by other runs at the time (see below). Synthesis gave 25,578 cells,
and 6,054 scan flops were stitched into 8 chains.

.. code-block:: text

   make slice-ci THREADS=4       (22 s)
   make slice-equiv THREADS=4    (9 s)

.. code-block:: text

   equiv wtp_slice: reference from 19 sources
   equiv wtp_slice: the reference holds x, which the netlist may fill with any value
   equiv candidate: output scan_out taken off
   equiv candidate: 3762 TAPCELL_ASAP7_75t_R without connections dropped
   equiv wtp_slice: proving with 4 threads, at most 900 s
   equiv wtp_slice: exit 0, equivalent, after 9 s
   equiv wtp_slice: 311 outputs and 1225 macro pins compared
   equiv wtp_slice: PASS

The only x in this RTL is a constant one. An earlier proof, on the working
tree before commit ``8bf9d48``, also held with every x of the RTL required
to match for both of its values. The proof took 7 s.

Failed runs
===========

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Input
     - Result
     - Cause
   * - Team build folder, working tree during other edits
     - not equivalent at ``u_bank0.u_ram.addr_in[1]``, 53 s
     - The setup, not the netlist. The netlist copy was byte for byte the
       one proved 4 minutes earlier, and it proves again against the
       reference written then. The RTL had been edited between synthesis
       and the second reference, which holds one more register bit (6,718
       against 6,717). A second
       synthesis in the same build folder had also overlapped this one
       (two runs in one synthesis log).
   * - Export of ``8bf9d48``, every x required to match
     - no answer, budget used at 665 s
     - Reads past the end of five-entry arrays
       (``wtp_slice_park_queue.sv`` lines 97 to 99,
       ``wtp_slice_output_queue.sv`` line 54) are x in the RTL and take
       whatever value synthesis chose in the netlist. With an x allowed any
       value the same netlist proved in 13 s, with or without a four-cycle
       reset. The script now allows this whenever the reference names an
       x. Those reads are gone at ``339fbd5``.

A proof is only as good as the match between the RTL and the netlist. Run
the check in a checkout that nobody edits while the flow runs, as CI does.

Bad input
=========

A scratch copy of the first run's netlist had one gate changed. The changed
gate, ``_32513_``, forms bit 48 of the translated address in cycle 3 (the
D input of ``u_decision.addr3[48]``), and it was changed from an
``AND2x2_ASAP7_75t_R`` to an ``OR2x2_ASAP7_75t_R``.

.. code-block:: text

   sed 's/^ AND2x2_ASAP7_75t_R _32513_ (/ OR2x2_ASAP7_75t_R _32513_ (/' \
       build/wtp_slice/stitched.v > build/equiv_bad/stitched.v
   make slice-equiv THREADS=4 SLICE_EQUIV_NETLIST=build/equiv_bad/stitched.v \
       SLICE_EQUIV_BUILD=build/equiv_bad/equiv

.. code-block:: text

   equiv wtp_slice: proving with 4 threads, at most 900 s
   equiv wtp_slice: exit 1, not equivalent, after 109 s
   equiv wtp_slice: FAIL
   make: *** [/var/cache/wtp-build/equiv_src/tools/equiv.mk:15: slice-equiv] Error 1

The first output that the checker found to differ was ``out_addr[48]``. The
make status was 2. The same change on the ``8bf9d48`` export failed the same
way, at ``out_addr[48]`` after 254 s.

Top
===

``make top-equiv`` proves the top after global placement and scan stitching
(``build/wtp_top/stitched.odb`` of run t08, RTL of 805847a) equal to the RTL
that top synthesis reads, with the six slices as black boxes compared at
their pins. ``scan_en`` is held at 0 and ``scan_out`` is left out, as for the
slice. The check counts ticks of ``clk``, ``axil_aclk`` and ``tck``, and
with three clocks it does not look for glitches on clocks and resets, nor at
the crossings. Stitching puts the top's own chain segment in front of the
lockup latch that feeds ``u_slice0/scan_in``, so the netlist copy takes the
eight latch inputs back to ``scan_in``, as in the RTL.

.. code-block:: text

   equiv wtp_top: netlist written from /var/cache/wtp-build/wtp_top/stitched.odb
   equiv wtp_top: reference from 18 sources, black boxes wtp_slice
   equiv candidate: 13328 TAPCELL_ASAP7_75t_R without connections dropped
   equiv wtp_top: exit 0, equivalent, after 9 s
   equiv wtp_top: 760 outputs and 2190 macro pins compared
   equiv wtp_top: PASS

Two runs show that the check can fail. The copy written without the eight
connections failed after 27 s, and the first pin found to differ was
``u_slice0.scan_in[6]``. A copy of the netlist with the gate that forms
``tx_valid`` (``_25523_``) changed from ``AND2x2_ASAP7_75t_R`` to
``OR2x2_ASAP7_75t_R`` failed after 25 s at ``tx_valid``.

Not covered
===========

The netlists after repair, clock tree and routing are not yet proved. Scan
shift (``scan_en`` at 1) is outside these proofs, and is left to the scan
shift simulation. Where the RTL gives x, the proof says nothing about the
value that the netlist takes there.

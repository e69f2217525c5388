=====================================
Slice equivalence after placement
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

Not covered
===========

The top has no equivalence target yet, and the netlists after repair,
clock tree and routing are not yet proved. Scan shift (``scan_en`` at 1) is
outside this proof, and is left to the scan shift simulation. Where the RTL
gives x, the proof says nothing about the value that the netlist takes
there.

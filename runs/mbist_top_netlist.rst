========================
MBIST on the top netlist
========================

``make mbist-top-netlist`` runs the top testbench's MBIST entries on the
final top netlist with the final slice netlists inside, the kit's cell
models and the SRAM models of ``tb/sram``, from X at the 941 ps clock. The
entries are the ``+test=mbist`` and ``+test=mbist_fault`` plusargs of the
bench list in ``designs/wtp_top.json``, one run without a fault and two
with one. The bench files are those of ``tb/top/files.txt``. Each run must
end in ``BENCH PASS`` with the simulator's status 0.

The runs recorded here were made on a pre-final stand-in, because the top's
final database does not exist yet. The stand-in is the top's previous
global route, from before the ingress skid registers were added to the RTL,
and the netlist written from it, as described under "Stand-in" in the scan
shift record of the top. Every figure below belongs to that stand-in and
must be measured again on the final database.

What the runs check
===================

The run without a fault starts slices 0 and 2 through the TAP and slices
1, 3, 4 and 5 through AXI4-Lite. It also covers a second start during a
run, a TAP start that names a busy slice, a start while slice 3 holds
writes, an invalidation during a run of every slice, a core reset during a
run, and ``trst_n`` during a run started through the TAP. Traffic follows
the runs. The results are read back through AXI4-Lite and the TAP.

The fault runs start all six slices through AXI4-Lite with a stuck bit in
the named SRAM of every slice. The bench then requires every slice to
report done and fail in MBIST_STATUS, and the expected SRAM and first
failing address in its MBIST_RESULT register. It also reads them for the
last slice from the TAP's MBIST register.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Expected first failure
   * - ``+test=mbist +seed=8``
     - none
     - none
   * - ``+test=mbist_fault +seed=9``
     - ``u_tag_ram``, address 20, bit 7 stuck at 1
     - SRAM 5, address 20
   * - ``+test=mbist_fault +seed=12``
     - ``u_bank2``, address 201, bit 100 stuck at 0
     - SRAM 2, address 201

First run
=========

In a clean export of commit ``441a2bc`` (``build/checks/export_441a2bc``),
on the stand-in top database and the final slice DEF of the team build
folder. The simulated design has 235,427 cells and 42 SRAM models, and the
simulator ran with 4 threads.

.. code-block:: text

   make -f checks/checks.mk mbist-top-netlist \
       TOP_FINAL_ODB=/work/main/build/checks/top_standin/global_route.odb \
       TOP_FINAL_NETLIST=/work/main/build/checks/top_standin/record_441a2bc/wtp_top.v \
       SLICE_FINAL_DEF=/work/main/build/wtp_slice/final/wtp_slice.def \
       TOP_SLICE_LEF=/work/main/build/wtp_slice/views/wtp_slice.lef

.. code-block:: text

   mbist-top-netlist: .../top_standin/record_441a2bc/wtp_top.v with .../final_netlist/wtp_slice.v, 3 runs
     PASS test=mbist,seed=8 in 3 s: [26496] run through trst_n: MBIST done in slices 100000, fail 000000
     PASS test=mbist_fault,seed=9,path=u_tag_ram,addr=20,bit=7,value=1 in 2 s:
          [2832] fault run: MBIST done in slices 111111, fail 111111
          [47] mbist_fault: every slice, expecting SRAM 5 of slices 111111 to fail at address 20
     PASS test=mbist_fault,seed=12,path=u_bank2,addr=201,bit=100,value=0 in 2 s:
          [2636] fault run: MBIST done in slices 111111, fail 111111
          [47] mbist_fault: every slice, expecting SRAM 2 of slices 111111 to fail at address 201
   mbist-top-netlist: PASS

Each run, compile included, took 1 to 4 s in the runs made for this record.
The whole target took 13 s, with a peak of 0.60 GB. The run without a fault
simulates 26,676 cycles.

Failing run
===========

A netlist copy in which the top reads bit 0 of ``u_slice2``'s
``mbist_fail_addr`` as 0 (the input of buffer ``load_slew4400`` tied to 0):

.. code-block:: text

   PASS test=mbist,seed=8 in 4 s: ...
   PASS test=mbist_fault,seed=9,path=u_tag_ram,addr=20,bit=7,value=1 in 2 s: ...
   FAIL test=mbist_fault,seed=12,path=u_bank2,addr=201,bit=100,value=0 in 2 s, simulator status 0
        ERROR [cycle 2684] fault run: MBIST_RESULT 2: read 000302c8 from 028, expected 000302c9 under mask 000307ff
   mbist-top-netlist: FAIL (1 of 3 runs)

make exited with status 2. The two other runs pass, and rightly so, since
their expected addresses, 0 and 20, have bit 0 at 0.

On the final database
=====================

Once ``build/wtp_top/final/wtp_top.odb`` exists, the defaults are the final
paths:

.. code-block:: text

   make -f checks/checks.mk mbist-top-netlist

Not covered
===========

The runs are zero-delay, and the SRAM models are behavioural. The stand-in
has neither the skid registers nor detailed routes.

Final top database, run t12
===========================

The same target at ``365c1fa`` on the netlist written from run t12's final
top database, with the final slice netlist of run r07: PASS. The run without
a fault reports MBIST done in the slices it started and no fail; the fault
runs report every slice done and failing, with SRAM 5 address 20 and SRAM 2
address 201 as their bench entries expect.

Final top database, run t21
===========================

The same target at ``dd11825`` on the netlist written from run t21's final
top database, with the final slice netlist of run r08: PASS, as for t12
(SRAM 5 address 20 and SRAM 2 address 201 in all six slices, and no fail
without a fault).

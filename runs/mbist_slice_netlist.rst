=====================================
MBIST on the final slice netlist
=====================================

``make mbist-slice-netlist`` runs the slice testbench's MBIST entries of
``tb/slice/plusargs.txt`` on the final netlist, written from the final DEF as
for the scan shift run, with the kit's cell models and the SRAM models of
``tb/sram``, from X. ``scan_en`` and ``test_mode`` are 0. The runs are
``test=mbist`` with no fault, and ``test=mbist_fault`` with a stuck-at-1 bit
at address 93 of data bank 2 and a stuck-at-0 bit at address 37 of the tag
SRAM. The bench itself requires ``mbist_fail`` with the expected SRAM and
address, and each run must end in ``BENCH PASS``.

First run
=========

In a clean export of commit ``30cbf24``, on the final DEF of the team build
folder. The target took 9 s, and each run about 1 s.

.. code-block:: text

   make -f checks/checks.mk mbist-slice-netlist \
       SLICE_FINAL_DEF=/work/main/build/wtp_slice/final/wtp_slice.def

.. code-block:: text

   mbist-slice-netlist: .../build/checks/final_netlist/wtp_slice.v, 3 runs
     PASS test=mbist,seed=9 in 1122 ms: [8648] mbist: MBIST done after 2570 cycles, fail 0 ram 0 addr 0
     PASS test=mbist_fault,seed=10,path=bank2,addr=93,bit=77,value=1,expect_fail_ram=2 in 1078 ms:
          [2579] mbist_fault: MBIST done after 2569 cycles, fail 1 ram 2 addr 93
     PASS test=mbist_fault,seed=10,path=tag_ram,addr=37,bit=200,value=0,expect_fail_ram=5 in 967 ms:
          [2579] mbist_fault: MBIST done after 2569 cycles, fail 1 ram 5 addr 37
   mbist-slice-netlist: PASS

The run without a fault also covers the bench's other MBIST cases: a start
that waits while writes are held, an invalidation that completes during the
march, empty tables afterwards, and a second start. Sign-off's own netlist
simulation of the same DEF (same checksum), in Verilator, reported the same
2,570 cycles.

Failing run
===========

A netlist copy in which write data bit 0 of data bank 1 is tied to 0:

.. code-block:: text

   FAIL test=mbist,seed=9 in 1133 ms, simulator status 0
        [2713] MISMATCH MBIST failed on SRAM 1 address 0 without a fault
   PASS test=mbist_fault,seed=10,path=bank2,addr=93,bit=77,value=1,expect_fail_ram=2 ...
   FAIL test=mbist_fault,seed=10,path=tag_ram,addr=37,bit=200,value=0,expect_fail_ram=5 ...
        [2579] MISMATCH MBIST reported SRAM 1 address 0, expected SRAM 5 address 37
   mbist-slice-netlist: FAIL (2 runs)

make exited with status 2. The bank 2 run still passes, and rightly so. Its
stuck-at-1 bit reads wrong in the first read-0 element of March C-, while
the bank 1 bit, stuck at 0, shows only in the first read-1 element, so
address 93 of bank 2 is the first failure. A missing final DEF also fails
(``final netlist: FAIL (cannot read /nonexistent.def)``).

Not covered
===========

The runs are zero-delay, and the SRAM models are behavioural. The top-level MBIST paths through the TAP and AXI4-Lite
are simulated on the top's RTL bench only, since the top has no final
netlist yet.

=============================================
Project checks on the slice of s11 and top t32
=============================================

``make -k project-checks-slice`` and ``make -k project-checks-top`` ran from
commit e240777 on the final layouts of slice run s11 (with the abstract of
10a93b1) and top run t32. Each check writes its own netlists from the final
databases, without fill, tap and decap cells.

Slice
=====

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock-pin slew, 3 corners x 4 modes
     - PASS, 6,773 pins, worst 59.4 ps at SS (``clkbuf_leaf_94_clk/A``),
       44.1 ps at TT, 41.9 ps at FF
   * - Scan shift, zero delay
     - PASS, 6,057 cycles, 24,232 bits compared
   * - Scan shift with SDF at SS and FF
     - PASS at both corners
   * - MBIST on the final netlist
     - PASS: clean run in 2,570 cycles; SRAM 2 address 93 and SRAM 5
       address 37 read back from injected faults
   * - Layout report
     - PASS, 10 checks: start utilization 53.9%, widest channel 10.8 um,
       SLVT 3.7%, chains 756 to 757 flops (0.13%)

Top
===

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state simulation of both final netlists
     - PASS
   * - Chain report
     - PASS, 5,931 to 5,938 shifts (0.12%), top segments 1,395 to 1,396,
       7 lockups a chain and 8 on chain 7 at its axil_aclk segment
   * - Scan shift, zero delay
     - PASS, 47,505 cycles, 190,088 bits compared
   * - MBIST on the final netlist
     - PASS: clean run started through the TAP; injected faults in SRAM 5
       address 20 and SRAM 2 address 201 of every slice read back
   * - Flat timing at SS
     - FAIL in func, capture and mbist: setup -69.3 ps, 191 ends; shift
       PASS (+272.6 ps); hold +19.8 ps
   * - Flat timing at FF
     - PASS in every mode, hold +2.1 ps in func, capture and mbist and
       +7.8 ps in shift
   * - Layout report
     - PASS, 12 checks: widest channel 9.936 um, SLVT 11.7%
   * - Clock-pin slew, 3 corners x 5 modes
     - FAIL: 14,619 pins; 319 over 60 ps at SS (worst 76.3 ps at
       ``clkbuf_2_4__f__13354_/A``), 3 at TT (68.6 ps), 2 at FF (65.4 ps),
       all in the gated trees of the merge
   * - IR split
     - see ``runs/t32_top_signoff.txt``: slice 0.78% and top 2.44% on VSS
       make 3.22% against 3%

Run t21 had passed the clock-pin slew check with 57.3 ps; the tree of t32
came out differently behind the merge's clock gates.

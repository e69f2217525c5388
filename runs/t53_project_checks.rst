=============================================
Project checks on the slice of s14 and top t53
=============================================

``make -k project-checks-slice`` and the top's checks (``make -k
four-state-netlist top-scan-chains scan-shift-top mbist-top-netlist
flat-timing layout-report-top top-clock-slew``) ran from commit ``fcec9d0``
on the final layouts of slice run s14 and top run t53, whose layout files
are those that commit ``1a41e86`` builds. Each check writes its own
netlists from the final databases, without fill, tap and decap cells. The
IR split needs the top's whole sign-off report and is given with it.

Slice (s14)
===========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock-pin slew, 3 corners x 4 modes
     - FAIL at SS: 6,819 pins, 5 over 60 ps, worst 62.9 ps at
       ``clkbuf_leaf_60_clk/A``; 55.2 ps at TT and 52.8 ps at FF (s11:
       59.4 ps at SS)
   * - Scan shift, zero delay
     - PASS, 6,057 cycles, 24,232 bits compared
   * - Scan shift with SDF at SS and FF
     - PASS at both corners
   * - MBIST on the final netlist
     - PASS: clean run in 2,570 cycles; SRAM 2 address 93 and SRAM 5
       address 37 read back from injected faults
   * - Layout report
     - PASS, 10 checks: start utilization 53.9%, widest channel 10.8 um,
       SLVT 6.1%, chains 756 to 757 flops (0.13%)

The slice built with a clock-tree slew target (45 ps, run s17) read 48.2 ps
at worst, but the top on it needed 122 ps more clock insertion and missed
setup (run t60); see ``runs/t35_top_closure_by_class.rst``.

Top (t53)
=========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state simulation of both final netlists
     - PASS: 510 slice cycles and 2,161 top core cycles after reset, no
       control output unknown
   * - Chain report
     - PASS: 8 chains of 5,931 to 5,938 shifts (0.12%), top segments of
       1,395 to 1,396 flops (0.07%), 7 lockups a chain (8 on chain 7)
   * - Scan shift through every chain, zero delay
     - PASS: 47,505 cycles, 190,088 bits compared
   * - MBIST on the final netlist
     - PASS: started through ``trst_n`` and the TAP; faults injected in the
       tag SRAM (address 20) and bank 2 (address 201) of every slice read
       back as failing in all six
   * - Flat timing across the hierarchy
     - FAIL at SS in ``func``, ``capture`` and ``mbist``: setup -3.6 ps at
       4 ends (``in5_data[90]`` into ``u_slice5``'s ingress register, and
       ``tx_ready`` into ``u_inv_fanout``'s drain counter); ``shift``
       +312.1 ps; hold +27.3 ps at SS and +13.1 ps at FF in every mode
   * - Layout report
     - PASS, 12 checks: widest channel 9.936 um, SLVT 14.0%, chains as
       above
   * - Clock-pin slew, 3 corners x 5 modes
     - FAIL at SS and TT: 14,507 pins; at SS 12 over 60 ps, worst 68.0 ps
       at ``clkbuf_2_3__f__13337_/A`` (the first buffers behind the
       merge's clock gates); at TT one, 61.1 ps at ``clkbuf_7_1_0_clk/A``;
       58.8 ps at FF

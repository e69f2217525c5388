==================
Integration notes
==================

IKARIA-WTP is delivered as one hardened top, ``wtp_top``, that holds six
copies of the hardened slice ``wtp_slice``. You integrate it with the DMA
engines on the south edge, the PCIe transaction layer and ATS logic on the
north edge, and the register bus, JTAG and test control on the west edge.
The ports and registers are specified in the interface document.

Clocks
======

``clk`` runs at 1.0625 GHz. ``axil_aclk`` must be ``clk`` divided by two
outside the block, with each rising edge of ``axil_aclk`` on a rising edge of
``clk`` at the block's pins. The two are timed as one synchronous family, so
the skew between them at the pins must be balanced like any clock skew, and
the divider must never be replaced by an independent source. ``tck`` is
asynchronous and may stop at any time.

In scan shift mode the chip's clock control must bypass the divider, so
that ``axil_aclk`` pulses once for every shift pulse of ``clk``. With the
divider in place a chain that passes from a ``clk`` flop through a lockup
latch into an ``axil_aclk`` flop would drop or repeat bits.

Resets
======

Assert ``por_n`` and ``trst_n`` with the chip's power-on reset. ``por_n``
clears the link state (outstanding ATS tags and queued invalidations), so
assert it also on a link reset, and never on a core reset alone. ``rst_n`` is
the core reset and may be asserted alone while the link stays up.
``trst_n`` clears the TAP without any ``tck`` edge, so ``test_mode`` is 0 from
power-up even with no tester attached.

Transaction layer
=================

The TX stream carries chunks of up to 64 bytes. Chunks from different slices
interleave, so the transaction layer must rebuild up to six writes at once,
keyed by ``tx_src``. Within one slice, chunks arrive in order and one write's
chunks are never interleaved with another write of that slice. Writes never
cross a 4 KB boundary, because the DMA engines must not issue such writes.

Translation completions must be accepted by the block in every cycle in
which ``ats_cpl_valid`` is 1, and the block never stalls them. Invalidation
requests are queued eight deep, which is the Invalidate Queue Depth that
the function must advertise.

Test
====

``test_mode`` comes from the TAP's SCAN_MODE register. Load SCAN_MODE with 1
before shifting, and drive ``scan_en`` from the tester. The eight top-level
chains run from ``scan_in[k]`` through the slices in the order 0, 1, 2, 5, 4,
3 and then through the top's own segment to ``scan_out[k]``. The SRAMs are not
in the chains. Test them with MBIST, which you start and read through either
the TAP's MBIST register or AXI4-Lite.

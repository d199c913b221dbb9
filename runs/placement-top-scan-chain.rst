Top scan chain end
==================

After the scan-enable fix the top's only failing endpoint at placement was its clk chain's scan output::

    Startpoint: u_hwb_port.u_port.q[231]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[0] (output port clocked by clk)
                                 -2.2   slack (VIOLATED)

Every output is driven from a register, so scan_out[0] comes straight from the last flop of the chain, with
the port's 300 ps output budget. The stitching ordered each chain as a U that starts and ends at the south
edge, which suits the partitions, whose scan ports lie there. The top's scan ports lie on the west edge,
and its 12,631-flop clk chain ended on a writeback port register near the east end of the spine strip, so
the last flop drove a wire across most of the 671 um die.

The stitching now takes the edge of the scan ports for each level. At the top the U runs east through the
southern half of the flops and back west through the northern half, so that both ends lie by the west
edge. The partitions keep their south-edge order.

=============  ==========  ==========  ======================
Run            WNS         TNS         Worst endpoint
=============  ==========  ==========  ======================
Before         -2.2 ps     -2.2 ps     scan_out[0]
After          +5.2 ps     0           u_hwb_port.slot_free
=============  ==========  ==========  ======================

The new worst path runs from the hwb_ready port (370 ps budget) through four cells to one register. The
chain lengths did not change (12,631 on clk, 60 on reg_clk). Shift-mode timing of the chains was not
judged here, since the flow times the functional constraints.

Top cell growth in repair
=========================

The top's netlist has 26,915 cells, 44,300 after the scan swap, the port buffers and the first
repair at placement. The first routed top ended at 73,600 cells. The same growth was reproduced in a
scratch run on the present netlist (71,041 cells without taps and fill), and the added cells were
counted by the name that each step gives them.

Two kinds of buffer made up almost all of the growth. Global-route repair put 18,585 ``load_slew`` and
1,632 ``wire`` buffers on 11,715 nets, reported as nets "into or over blocks that need sharper edges"::

    [INFO RSZ-9972] Found 11715 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 18066 buffers in 16253 nets.

These are the router's cures against crosstalk on the partitions' inputs and on wires that cross the
partitions. No limit of the specification or of sign-off asks for them, and they slowed the long
scan wires too (29 buffers of 20 ps each on one net). The flow now leaves them out at the top
(``tools/pnr_noise_cures.tcl``, set once before global placement and kept in the database). An
environment variable for the same setting was tried first and had no effect, because ORFS clears
variables that come from the environment before each step.

The other kind is hold padding (17,726 ``hold`` buffers). Three causes were separated:

- The flow-only multicycle on ``scan_en`` counts its hold cycles in the launch clock, so the 60
  register-file flops on reg_clk see a hold check 2.2 ns after the edge (``u_axil.s_axil_rdata[6]/SE``
  at -1,548 ps). Repair spent about 6,600 buffers on these pins and stopped at its buffer cap before
  the real hold endpoints were done. The fix (``-end`` on the hold multicycle) was tried on a
  scratch copy first and is now in the top's constraints.
- The reg_clk tree ended 60 ps after the edge, against about 700 ps for the clk registers, which wait
  behind the partitions' insertion delay. A delay chain at the reg_clk root now aligns the two
  (``flow/rdm_top/post_cts.tcl``). It took the register file's setup from -51.6 to +203 ps; it saved
  few buffers.
- Hold repair pads endpoints that already meet hold narrowly, in rounds that add thousands of
  buffers without changing the total negative slack. A hold margin of -1 ps ends that padding.

=================================  ======  =========  ======  ===========  ==========  ===========
Scratch run (routed views 15:07)   Cells   load_slew  hold    Setup WNS    Hold FF     Hold FF
                                           and wire                        (clk)       (reg_clk)
=================================  ======  =========  ======  ===========  ==========  ===========
Stock (cures on), margin 10        71,041  20,217     17,726  -448.5 ps    -38.9 ps    not read
Cures off                          52,984  1,276      17,695  -160.0 ps    -17.2 ps    not read
Cures off, reg_clk aligned         52,395  1,547      17,608  -193.0 ps    -10.1 ps    -12.1 ps
Same, scan_en hold fixed (copy)    45,716  1,481      11,021  -190.7 ps    +5.1 ps     -7.4 ps
Same, hold margin -1               41,202  1,479      6,513   -186.0 ps    +3.2 ps     -9.0 ps
=================================  ======  =========  ======  ===========  ==========  ===========

Setup and hold are from a single-corner session on the flow's own SPEF with the functional SDC as
sign-off reads it (scan_en held low). The remaining setup misses are the partitions' scan ports, which
cross the die unregistered and are timed at clk in the functional mode (up to -190 ps at
``u_slice3/scan_in[1]``), and the status counters cleared from the register file. The remaining
reg_clk hold misses at both corners come from the delay chain ending 66 ps late on the extracted layout
while the placement estimate saw it 15 ps late; the chain now aims 50 ps short of the estimate.

SLVT stayed between 4 and 9% of the top's cells in every run. Not checked here: sign-off's own
extraction, the shift mode, and whether the margin of -1 ps holds at sign-off on the final views.

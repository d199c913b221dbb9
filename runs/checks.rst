Project checks
==============

These checks cover what the sign-off command does not measure: scan shift through every chain, a
four-state reset run, and the targets that neither the sign-off command nor the floorplan check reads.
Each check also has a bad input in ``tests/cases/`` and a make target that must refuse it. You run them
all with ``make -k checks`` (``-k`` keeps going past a failing check), or one at a time with the targets
in the table below. Outputs go to ``build/checks/``.

============================  ===========================================================  ============
Target                        What it does                                                 Result
============================  ===========================================================  ============
``scan-sim``                  Shifts a random pattern through every chain of each level    pass
``scan-sim-bad``              Same, on a slice netlist with chain 1 cut                    refused
``xprop``                     Four-state run of the RTL from an all-X start                pass
``xprop-netlist``             Same, on the synthesized netlists of all three levels        fail
``xprop-bad``                 Same as ``xprop``, with the reset of ``dec_sync`` removed    refused
``targets``                   Layer settings, SLVT after placement, read-modify-write      pass
``targets-bad``               Same, with a slice pin layer on M8                           refused
============================  ===========================================================  ============

Scan shift
----------

A netlist is written from a copy of each level's database (``SCAN_STAGE=placed`` by default, or
``routed``). ``scripts/scan_shift.py`` then traces every chain from ``scan_in`` through the SI and QN
pins, past any buffers and inverters, to ``scan_out``. It also traces back from ``scan_out`` so that
a cut chain shows where it breaks. No length is typed in. The trace gives each chain's length and
polarity (SDFH has only QN, so every flop inverts), and the testbench ``tb/scan/rdm_scan_tb.sv``
shifts a random pattern into every chain at once with ``scan_en`` high and a 5 ns clock on ``clk``
and ``reg_clk``. Each output must equal its input from exactly one chain length earlier, with the
chain's polarity, for 256 bits. The simulation starts from X, so a short or broken chain shows up as
wrong or unknown bits.

The simulator takes the kit's cell models with specify blocks off. The kit ships them for RVT only,
so the script writes LVT and SLVT copies with renamed modules into the build folder. At the top, each
partition is replaced by a stub with one register per scan bit, which checks that the top connects
``scan_in`` and ``scan_out`` bits 2 to 11 to the partitions' pins.

=========  ======  =====  ========================  ============================  ======
Level      Stage   Chain  Length (cells)            Polarity                      Result
=========  ======  =====  ========================  ============================  ======
rdm_slice  placed  0, 1   6,179 and 6,180           inverting, non-inverting      pass
rdm_front  placed  0, 1   6,141 and 6,141           inverting, inverting          pass
rdm_top    placed  0      12,764 (``clk``)          non-inverting                 pass
rdm_top    placed  1      60 (``reg_clk``)          non-inverting                 pass
rdm_top    placed  2–11   1 each (partition stub)   non-inverting                 pass
=========  ======  =====  ========================  ============================  ======

The routed databases gave the same lengths and passed as well. The partitions' routed databases come
from the flow run before the last placement. Note that the top's ``clk`` chain now has 12,764 flops, against 12,631 in the
placement run record, because the top was synthesized again since then.

For the bad input, ``tests/cases/scan_cut/cut.txt`` names a level, a chain and a position. The script
ties the SI pin of that flop low in a copy of the netlist (here ``u_banks.wd_data[123]$_DFF_P_``,
position 3,000 of the slice's chain 1)::

    scan_shift: chain 1: 6180 cells, non-inverting, OPEN between scan_in and scan_out
    rdm_scan_tb: chain 1: length 6180, non-inverting, 256 bits compared, 124 wrong, 0 unknown, open in the netlist
    SCAN FAIL: rdm_slice, 1 of 2 chains

Four-state reset
----------------

``tb/xprop/rdm_xprop_tb.sv`` runs ``rdm_top`` from an all-X start with every input idle and at 0.
Both resets are low from the first edge for their minimum lengths (``rst_n`` for 8 ``clk`` cycles,
``reg_rst_n`` for 4 ``reg_clk`` cycles), and the run goes on for 64 cycles after that. It checks in
every cycle that the following outputs are known:

- at the top, from edge 2 (where the interface says that ``rst_n`` has acted): every valid, ready,
  first, last, sync and flush output, ``hld_req_valid``, and the AXI4-Lite ready and valid outputs;
- in each partition, from edge 8 (the partitions' resets arrive through the top's staggered reset
  registers, the farthest slice last): the credit, valid, first, last, ready, busy and done pins.

The first RTL run failed on two outputs. ``dec_first`` and ``dec_last`` were unknown from edge 2 to
edge 12 (11 cycles), while ``dec_valid`` was low. They sit in the decoder port's gated data register
with ``dec_data`` (``rdm_top_dec_port``), which was enabled during ``hold`` but loaded the head of the
decoder OR chain rather than zero, so it became known only once the chain had flushed zeros into it.
No transfer saw the unknown flags, since the core leaves reset at edge 16, but it broke the rule that
no control output is unknown once the reset has acted. The register now loads zero while ``hold`` is
high or the port's reset register is low, which is known from edge 2. The RTL run then passes, and
the sign-off bench check still passes all twelve runs.

The synthesized netlists were made before that fix. They show the same two outputs, and also
``hwb_first`` and ``hwb_last`` from edge 2 to edge 5, which the RTL does not show. The cause of that
difference was not found, so it may be X pessimism of the gate models or a real difference in the
reset path. ``xprop-netlist`` stays out of CI and is listed as open until it is understood.

=====================  ===========================================  ======
Run                    Unknown outputs (edges)                      Result
=====================  ===========================================  ======
RTL, first run         ``dec_first``, ``dec_last`` (2–12)           fail
RTL, after the fix     none                                         pass
Synthesized netlists   ``dec_first``, ``dec_last`` (2–12),          fail
(before the fix)       ``hwb_first``, ``hwb_last`` (2–5)
RTL with the patch     ``dec_sync`` (2–5)                           refused
=====================  ===========================================  ======

The bad input is ``tests/cases/xprop_no_reset/dec_sync.patch``, which removes ``!port_rst_n`` from
the ``dec_sync`` register. ``scripts/xprop.sh`` applies it to a copy of ``rtl/`` under the build
folder. The check must then report ``dec_sync`` as unknown, which it does in edges 2 to 5.

Targets
-------

The floorplan check (``scripts/check_floorplan.tcl``) already covers the starting utilization, the SLVT share at placement, the
channels between partitions, ``MAX_ROUTING_LAYER`` and the layers of the supply shapes, and the
sign-off command checks the routed wires against the top layer. ``scripts/targets.py`` checks the rest:

- the other layer settings of each level (``MIN_ROUTING_LAYER``, ``MIN_CLK_ROUTING_LAYER`` and the pin
  layers) lie within M1 to M6 in the partitions and M1 to M7 at the top;
- the partitions' supply straps stay within M6, and the top's power grid has straps on M8 and M9;
- the SLVT share of each database after placement (CTS, routed, final), at most 25%;
- the read-modify-write assertion ``a_rmw_write_back`` exists in the slice's banks and checks a
  bound of at most 7 cycles, stays quiet in the bench's ``small_buffers`` run, and fires on a copy of
  the slice patched with ``tests/cases/rmw_late/late_write_back.patch``, which delays the write-back by
  two cycles (8 cycles from read to write-back).

=========  =====  ===========  ==================
Level      CTS    Routed       Final
=========  =====  ===========  ==================
rdm_slice  4.4%   5.0%         5.0%
rdm_front  4.7%   6.5%         6.5%
rdm_top    5.9%   13.7%        no final database
=========  =====  ===========  ==================

The SLVT shares are taken over every standard cell other than taps, fill and decaps. The top's routed
database has 73,626 such cells against 44,319 after CTS, so about 29,000 cells were added between the
clock tree and routing, about 7,500 of them SLVT. The share is within the limit, but the growth is
worth a look in the top's repair settings.

The patched slice gave 88 failures of ``a_rmw_write_back``, the first at 55,870 ps in
``u_slice0.u_banks.g_rmw_check[0]``. Note that the bench's own comparison still passed that run:
``small_buffers`` does not revisit a quad 7 or 8 cycles after it was read, so only the assertion
catches a late write-back there.

The bad input for the settings is ``tests/cases/targets_bad/config.mk``, a copy of the slice's
settings with ``IO_PLACER_V`` on M8, which the check refuses::

    FAIL rdm_slice/setting/IO_PLACER_V: M8, range M1 to M6

What was not run
----------------

Flat timing across the hierarchy is not written yet. The scan shift was run on the placed and routed
databases only, since no level has a final database from the current placement. The four-state run
uses idle inputs, so it does not cover a reset in mid-traffic, which the bench's reset runs do.

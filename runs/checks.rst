Project checks
==============

These checks cover what the sign-off command does not measure: scan shift through every chain, a
four-state reset run, the flow's stop conditions on each level's final database, flat timing across the
hierarchy, and the targets that neither the sign-off command nor the floorplan check reads.
Each check also has a bad input in ``tests/cases/`` and a make target that must refuse it. You run them
all with ``make -k checks`` (``-k`` keeps going past a failing check), or one at a time with the targets
in the table below. Outputs go to ``build/checks/``. The checks run on the base revision unless you
add ``REVISION=eco`` (see `ECO revision`_).

============================  ===========================================================  ============
Target                        What it does                                                 Result
============================  ===========================================================  ============
``scan-sim``                  Shifts a random pattern through every chain of each level    pass
``scan-sim-bad``              Same, on a slice netlist with chain 1 cut                    refused
``xprop``                     Four-state run of the RTL from an all-X start                pass
``xprop-netlist``             Same, on the synthesized netlists of all three levels        fail
``xprop-bad``                 Same as ``xprop``, with the reset of ``dec_sync`` removed    refused
``flow-gate-LEVEL``           Stop conditions on the level's final database                pass
``flow-gate-bad``             Same, on a broken slice database, faulty constraints and a   refused
                              routing log with violations
``flat-timing``               Top and partitions timed flat, both modes, both corners      fail
``flat-timing-bad``           Same, with one slice pin left open in the top's netlist      refused
``targets``                   Layers, SLVT, utilization, channels, clock across levels,    pass
                              read-modify-write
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

Flow stop conditions
--------------------

``make flow-gate-LEVEL`` judges a level once the flow has written ``build/LEVEL/pnr/final.odb``. It
copies the database and runs ``scripts/flow_gate.tcl`` in two layout sessions, one for each mode, with
the slow and the fast corner loaded side by side. The func session extracts the routed wires with the
platform's rules and keeps the netlist (``netlist.v``, without taps and fill) and the parasitics
(``parasitics.spef``) in ``build/checks/gate/LEVEL/``, and the shift session reads the same file.
Constraints are read as the sign-off command reads them, with ``SIGNOFF_MODE`` set, so ``scan_en`` is
held by case analysis and the flow's multicycle on ``scan_en`` is left out. The top also reads the
partitions' Liberty views. ``scripts/flow_gate.py`` then gives the verdict and names each condition
that fails:

==============================  ===================================================================
Condition                       Fails on
==============================  ===================================================================
``unconstrained``               any endpoint, register clock pin, input or output that
                                ``check_setup`` lists as untimed, in either mode
``constraint_matches_nothing``  a warning while the constraints are read that an object was not
                                found or that a command does nothing
``illegal_macro``               a macro or partition that is not fixed, is turned by 90 degrees, lies
                                outside the die, is off the manufacturing grid or overlaps another,
                                and any fault of ``check_placement``
``unconnected_supply``          a supply pin of any instance that is not on a supply net, or a supply
                                net without wires
``unrouted_net``                a signal net with two or more pins and no wire
``router_drc``                  a violation in the router's own report (``5_route_drc.rpt``, copied
                                with the database), or in the router's check of the final database
                                (``drt::check_drc``)
``slack``                       negative setup or hold slack at either corner in either mode, unless
                                ``tb/pending`` has a row ``LEVEL:slack`` or
                                ``LEVEL:slack:CHECK/MODE/CORNER`` (``*`` allowed) for it
``extraction``                  an extraction that stops on faults of the layout; slack is then
                                taken from placement estimates and judged as failed
==============================  ===================================================================

The library warnings of the kit's fast RVT cells (``STA-1122`` on the XOR and XNOR cells) come out
while the constraints are read, because that is when the timing graph is first built. They are not
counted as constraint faults.

The gate was run on the partitions' final databases of 15:58 (slice) and 15:59 (front) and on the top's
of 17:50, which was built on the partitions' routed views (run at 18:02):

=========  ==========  ==========  ==========  ==========  ==========  ==========
Level      Setup SS    Hold SS     Setup FF    Hold FF     Hold SS     Hold FF
           func        func        func        func        shift       shift
=========  ==========  ==========  ==========  ==========  ==========  ==========
rdm_slice  +17.4 ps    +21.0 ps    +122.8 ps   +10.1 ps    +21.0 ps    +10.1 ps
rdm_front  +12.9 ps    +18.2 ps    +104.9 ps   +10.0 ps    +18.2 ps    +10.0 ps
rdm_top    -31.4 ps    +20.9 ps    +165.9 ps   +5.0 ps     +20.9 ps    +5.0 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

The router's check of each final database finds no violation, and the partitions pass every condition.
A run at 16:47 on the top of 16:37 failed on ``unconstrained``::

    FAIL unconstrained: func: 12 unconstrained_endpoints (first u_axil.aw_addr[7]$_DFFE_PP_/SI)

The twelve endpoints were the first flop of each scan chain: the SI pins of ``u_axil.aw_addr[7]`` and
``u_ingress.u_llr_data.q[21]`` and the ten ``scan_in`` pins of the partitions. Their only data comes
from a ``scan_in`` port, and the top's func constraints then declared ``set_false_path -from [get_ports
scan_in*]``, which left them with no timed path. The constraints now give the scan data ports two-cycle
paths in func instead, and a run at 17:31 on the same database found no unconstrained endpoint. Before
that change the worst setup paths of the top were those scan ports (-220.9 ps at the slow corner on the
top of 16:20, ``scan_in[10]`` to the SI pin of ``u_slice3/cmb_data_q[14]``).

The top passes the gate at 18:02 only because ``signoff/pending`` still holds the row ``rdm_top:slack``
from before the top was routed. Its one miss, -31.4 ps at the slow corner from ``u_axil.clear_counts``
on ``reg_clk``, must stand in that row with its figure, or the gate fails the top.

``make flow-gate-bad`` runs two bad cases from ``tests/cases/flow_gate_bad/``. The first breaks a copy
of the slice's final database with ``break.tcl`` (one SRAM turned to R90, the wires of ``dec_grant``
removed, the VDD pin of one scan flop cut off) and gives the router report ``5_route_drc.rpt``, which
holds one short in the router's format. The turned SRAM also gives 785 violations in the gate's own
check of the wires. The gate refuses it on each of those conditions::

    FAIL extraction: extraction_fault extract_parasitics stopped with RCX-0577
    FAIL illegal_macro: 16 macros, 4 faults, first: macro_fault u_banks.g_bank\[0\].u_sram.u_mem has orientation R90
    FAIL unconnected_supply: 1 supply pins off a supply net, first: supply_fault cmb_credit$_DFF_P_/VDD is not on a supply net
    FAIL unrouted_net: 1 signal nets without wires, first: unrouted_net dec_grant
    FAIL router_drc: 1 violations in tests/cases/flow_gate_bad/5_route_drc.rpt
    FAIL router_drc: 785 violations in build/checks/gate/bad_layout/drc.rpt

The second keeps the database and edits the slice's constraints with ``constraints.sed``: the period
is halved and ``dec_grant`` is misspelled. The gate refuses the constraints and the slack, and then
passes the same setup slack once ``tests/cases/flow_gate_bad/pending`` lists it::

    FAIL unconstrained: func: 1 no_input_delay (first dec_grant)
    FAIL constraint_matches_nothing: func: 2 warnings, first: [WARNING STA-0366] port 'dec_grnt' not found. Near it: dec_grant.
    FAIL slack: setup/func/slow -352.9 ps (TNS -1102119.0), not listed in signoff/pending
    PASS slack: setup/func/slow -352.9 ps (TNS -1102119.0), listed in tests/cases/flow_gate_bad/pending

Flat timing
-----------

``make flat-timing`` times the top with its five partitions as one design. It uses the netlists and
parasitics that the gate writes, so it first runs the gate's sessions on all three levels.
``scripts/flat_timing.tcl`` reads the corner's cells and the SRAM's view, links the top's netlist
with the front's and the slice's (``link_design -hier``), reads the top's parasitics and then the
slice's once for each of ``u_slice0`` to ``u_slice3`` and the front's for ``u_front`` with
``read_spef -path``. It reads the top's constraints of the mode as sign-off does and derates the SRAMs
by 10%, as the partitions' own constraints do. Four timing sessions run side by side, one for each mode
and corner, with one thread each. A session takes about 30 seconds.

Each session fails on negative setup or hold slack, on an unconstrained endpoint, on a partition pin
that the top leaves open or undriven, and on a driver whose net has parasitics in part only (a boundary
net whose two levels' parasitics do not join). It writes ``build/checks/flat/levels/`` with the worst
paths, the worst path between registers into and out of each partition at setup and hold
(``crossings_MODE_CORNER.txt``), and the mean clock arrival at each level's registers
(``clock_MODE_CORNER.txt``). The table of the run stands in ``build/checks/flat/table.txt``.

The parasitics of two levels meet at each partition pin, where the top's file and the partition's name
the same node. In the run at 17:31 no driver is partly without parasitics, and the 83 drivers without
any are unloaded outputs of adder cells (CON, SN) and tie cells. A boundary net then holds the wire of
both levels: on the top of 15:28, ``net9808``, which drives ``u_slice3/dec_grant``, carried 10.63 fF of
wire in the flat run, which is the top's 8.65 fF and the slice's 1.97 fF. When the top's
netlist was read without its own parasitics (the synthesized top, while the script was written), the
timer warned that the loads inside the partitions were not joined by resistors to the top's driver
(``STA-3192``, on 1,045 port nets of a slice), and the check now fails such a run::

    flat: FAIL func slow: setup WNS -866.3 ps, hold WNS -1041.0 ps, 1045 drivers with parasitics in part only

Note that the port budgets of the top's constraints count from the register nearest the mean clock
arrival. In the flat design that mean is taken over the partitions' registers too, so the top's port
paths move by the difference between the flat mean and the top's own. The difference vanishes once the
levels' clocks are balanced.

Three runs are recorded, all with the partitions' final databases: the top of 15:28, built on the
partitions' placement views (with the partitions of 15:07), and the tops of 16:37 and 17:50, built on
the routed views (with the partitions of 15:58 and 15:59). The 16:37 figures come from a run at 17:31,
after the change of the scan port exceptions described under the flow stop conditions, and the 17:50 figures from a run at 18:02:

=====  =========  =========  =========  =========  =========  =========  =========
Top    Setup SS   Hold SS    Setup FF   Hold FF    Hold SS    Hold FF    Setup TNS
       func       func       func       func       shift      shift      SS func
=====  =========  =========  =========  =========  =========  =========  =========
15:28  -684.2 ps  -418.5 ps  -122.9 ps  -267.9 ps  -631.8 ps  -405.6 ps  -772,330
16:37  -46.7 ps   +18.2 ps   +125.4 ps  +3.4 ps    +12.1 ps   -38.7 ps   -948
17:50  -31.4 ps   +18.2 ps   +146.8 ps  +5.0 ps    +18.2 ps   +5.0 ps    -205
=====  =========  =========  =========  =========  =========  =========  =========

Setup in shift has over 2.2 ns of slack in every run. No run had an open partition pin, and the two runs
on the routed views had no driver with parasitics in part only (that condition was added after the first
run). With the false paths on the scan data ports, the 16:37 top had the same twelve
unconstrained endpoints in func as the top's gate, here at the partitions' first SI pins
(``u_slice3/cmb_data_q[14]/SI`` and its like). With the two-cycle paths that replaced them it has none.

The first run failed on the clock. At the slow corner the top's registers saw the clock at 1,120 ps on
average, the front's at 761 ps and the slices' at 630 to 662 ps, so every path from the top into a
partition lost about 480 ps at setup and every path out of a partition lost as much at hold. The top
had been built against the partitions' placement views, whose ``clk`` pin carries the whole unbuffered
clock net of the partition (1,557 fF), so its tree was balanced against a load that the routed
partitions do not have. The worst path between registers across a boundary was::

    func   slow   setup u_slice3 input    -684.2  u_drain.grant_q[3]$_DFF_P_/QN -> u_slice3/dec_grant_q$_SDFF_PP0_/D

On the routed views the levels agree within 29.0 ps (16:37) and 30.6 ps (17:50) at the slow corner.
On the 16:37 top one path between registers across a boundary still missed, and the top alone, timed
with the slice's slow view, gave the same figure within 1 ps (-18.0 ps on ``g_return[2]`` of the top of
16:33, where flat timing gave -17.2 ps)::

    func   slow   setup u_slice3 output    -17.7  u_slice3/sts_done$_DFF_P_/QN -> g_return[3].u_west.stage[0][1]$_DFF_P_/D

On the 17:50 top every path between registers across a boundary meets timing. The worst are::

    func   slow   setup u_slice0 output     31.6  u_slice0/hwb_data[155]$_DFF_P_/QN -> u_hwb_port.g_chain[0].u_stage.u_data.q[155]$_DFF_P_/D
    func   fast   hold  u_front  output     28.6  u_front/cmb_data[129]$_DFF_P_/QN -> u_dispatch.u_merge_data.q[129]$_DFF_P_/D

The run still fails on one group of paths inside the top, from ``u_axil.clear_counts`` on ``reg_clk``
(-31.4 ps at the slow corner, as in the top's own gate).

Flat timing reproduces each partition's own timing. Inside the partitions, the worst setup and hold
slack between registers is the same flat as in a session of the partition alone: +28.16 ps and
+37.08 ps in the slice, and +16.29 ps and +38.08 ps in the front flat against +16.15 ps and +38.06 ps
alone (slow corner, func).

The bad input is ``tests/cases/flat_open_pin/open_pin.sed``, which leaves ``hld_last`` of
``u_slice2`` open in a copy of the top's netlist. ``make flat-timing-bad`` runs func at the slow corner
on it and expects the failure to name that pin::

    flat: FAIL func slow: setup WNS -46.7 ps, 1 partition pins open or undriven, first u_slice2/hld_last

(This run used the top of 16:37.)

The slack alone would not show the fault, since ``hld_last_q`` inside the slice also takes its data
from other logic and stays timed.

Targets
-------

The floorplan check (``scripts/check_floorplan.tcl``) covers the floorplan and the placed design, and
the sign-off command checks the routed wires against the top layer. ``scripts/targets.py`` reads the
newest database of each level (``final.def``, else the routed, CTS or placed one, and it names the one
that it read) and checks the rest:

- the other layer settings of each level (``MIN_ROUTING_LAYER``, ``MIN_CLK_ROUTING_LAYER`` and the pin
  layers) lie within M1 to M6 in the partitions and M1 to M7 at the top;
- the partitions' supply straps stay within M6, and the top's power grid has straps on M8 and M9;
- the SLVT share of the newest database, at most 25% of the standard cells other than taps, fill and
  decaps;
- the starting utilization of each partition in its ``floorplan.def``, within one point of 56% (slice)
  and 54% (front), taken as the standard cells other than taps, ties and fill over the core less the
  SRAMs, and the same ratio in the newest database for comparison;
- the channels between the partitions in the top's newest database, west to east, at most 12 um;
- the clock arrival across levels, from flat timing: the mean arrival of ``clk`` at the registers of
  the top and of each partition, at both corners, must agree within 5% of the core period (37.0 ps);
- the read-modify-write assertion ``a_rmw_write_back`` exists in the slice's banks and checks a
  bound of at most 7 cycles, stays quiet in the bench's ``small_buffers`` run, and fires on a copy of
  the slice patched with ``tests/cases/rmw_late/late_write_back.patch``, which delays the write-back by
  two cycles (8 cycles from read to write-back).

The specification gives no figure for the clock across levels. The check takes the window that the
sign-off command applies on ASAP7 to the registers on port paths (5% of the period), because every path
across a partition boundary runs from a port register of one level to a port register of the other. It
needs ``make flat-timing`` to have written ``build/checks/flat/levels/clock_func_slow.txt`` and
``clock_func_fast.txt``, and fails without them.

Databases of 15:58 (slice), 15:59 (front) and 17:50 (top), with the flat timing of the same top, run
at 18:02:

=========  ==========  ======  ============  ==============================  ======
Level      Database    SLVT    Utilization   Mean ``clk`` arrival,           Result
                               start, final  slow and fast
=========  ==========  ======  ============  ==============================  ======
rdm_slice  final.def   4.8%    56.0%, 65.8%  617.2 to 623.4, 386.7 to 394.6  pass
rdm_front  final.def   4.2%    54.0%, 65.6%  630.0 ps, 394.2 ps              pass
rdm_top    final.def   2.6%                  599.4 ps, 369.3 ps              pass
=========  ==========  ======  ============  ==============================  ======

The levels' mean arrivals lie within 30.6 ps at the slow corner and 25.3 ps at the fast one, against
37.0 ps, with the top's registers early. The channels at the top are 10.96 um between ``u_front`` and
``u_slice0`` and 11.34 um between the slices. On the first top (15:28, placement views) the clock check
failed by 490.5 ps at the slow corner and 304.3 ps at the fast one, and that top held 77,271 cells with
17.7% SLVT, against 40,040 cells and 2.6% now. The spread moved between 22.2 ps and 37.4 ps over the
tops built from 16:20 on, so it stands close to the limit.

The patched slice gave 88 failures of ``a_rmw_write_back``, the first at 55,870 ps in
``u_slice0.u_banks.g_rmw_check[0]``. Note that the bench's own comparison still passed that run:
``small_buffers`` does not revisit a quad 7 or 8 cycles after it was read, so only the assertion
catches a late write-back there.

The bad input for the settings is ``tests/cases/targets_bad/config.mk``, a copy of the slice's
settings with ``IO_PLACER_V`` on M8, which the check refuses::

    FAIL rdm_slice/setting/IO_PLACER_V: M8, range M1 to M6

ECO revision
------------

The ECO revision is the base front, the ECO 1 slice in all four places and the ECO 2 top. Every
check runs on it with ``REVISION=eco`` and writes to ``build/checks/eco/``, so the base's results in
``build/checks/`` stay as they are::

    make -k flow-gate flat-timing scan-sim xprop xprop-netlist targets REVISION=eco

The checks build nothing. You run ``make eco`` first, and a check whose input is missing fails and
names the file. The inputs of the two revisions are:

==========================  ==================================  ============================================
Input                       Base                                ECO revision
==========================  ==================================  ============================================
Slice and top layouts       ``build/LEVEL/pnr/``                ``build/eco/LEVEL/pnr/``
Front layout                ``build/rdm_front/pnr/``            the same
Synthesized netlists        ``build/LEVEL/synth/``              ``build/eco/LEVEL/synth/``, the base front's
RTL                         ``rtl/``                            ``build/eco/src/rtl/``, the patched copy
Bench of ``targets``        ``tb/``                             ``build/eco/src/tb/``, with ``RDM_ECO``
Scan netlist stage          ``placed`` (``SCAN_STAGE``)         ``final``, the only database of an ECO
Router violations           the flow's ``5_route_drc.rpt``      the routing runs in ``eco.log``
Starting utilization        each partition's ``floorplan.def``  the base's, which the ECO keeps
Key in ``tb/pending``  ``LEVEL``                           ``rdm_slice.eco``, ``rdm_top.eco``
==========================  ==================================  ============================================

The ECO layout places and routes its change in one session, which writes no router report. The gate
therefore reads every detailed routing run in that session's log and fails unless each one ended with
no violation, beside the router's own check of the final database, which it runs in both revisions.
The gate judges the ECO slice's and top's slack under the names of their sign-off configurations, so
that a pending row of the base never covers the ECO. The front is the same database in both
revisions and keeps its rows.

``targets`` runs the ECO's own bench, whose ``small_buffers`` run also drives sums of -128 and below
and expects them clamped at -127, with the patched RTL. The late write-back patch is applied to a copy
of that RTL. The other targets need no figure of their own, because the ECO keeps the floorplan, pins
and clock tree.

The bad inputs run on the base alone, because each check takes the same path in both revisions, and
with ``REVISION=eco`` their targets refuse to run. The routing log is the one path that only the ECO
takes, so it has a bad input of its own, ``tests/cases/flow_gate_route_log/route.log``, whose second
routing run ends with three violations. ``make flow-gate-bad`` gives it to the gate with the base
slice's sessions::

    FAIL router_drc: routing run 2 of 2 in tests/cases/flow_gate_route_log/route.log left 3 violations

Both revisions were checked one after the other with ``make -k checks SCAN_STAGE=final`` and ``make -k
checks REVISION=eco``. The base run used the slice of 00:29, the front of 00:51 and the top of 06:45
(the top with the 1.6 um M9 straps). The ECO run used the ECO slice of 07:18 and the ECO top of 07:24,
both made on those base layouts, with the same front. Every check passed in both runs, and every bad
input was refused in the base run:

==============================================  ======================  ======================
Figure                                          Base                    ECO revision
==============================================  ======================  ======================
Gate, slice: setup SS, hold FF (func)           +18.3 ps, +13.4 ps      +12.3 ps, +9.7 ps
Gate, front: setup SS, hold FF (func)           -3.7 ps (listed),       the same database
                                                +10.1 ps
Gate, top: setup SS, hold FF (func)             +1.3 ps, +11.6 ps       +1.3 ps, +11.6 ps
Router violations, slice and top                0 in each report        0 after each of the
                                                                        3 routing runs
Router check of the final databases             0                       0
Flat timing between registers, setup SS         +0.8 ps                 +0.8 ps
Flat timing between registers, hold FF          +10.1 ps                +9.7 ps
Flat timing, port paths, setup SS               +0.8 ps                 +0.1 ps
Scan chains shifted (slice, front, top)         2, 2, 13 of 2, 2, 13    2, 2, 13 of 2, 2, 13
Longest chain at the top                        6,383                   6,383
No control output unknown, RTL and netlists     pass                    pass
SLVT share, slice and top                       3.3%, 3.3%              3.4%, 3.3%
Spread of mean ``clk`` arrival, SS and FF       28.3 ps, 23.8 ps        28.3 ps, 23.7 ps
``a_rmw_write_back`` failures, late write-back  1,052                   1,312
==============================================  ======================  ======================

The ECO slice keeps 6.0 ps less setup slack than the base slice, on the accumulate loop
(``u_accum.take_stored`` into ``u_accum.sum_q``), where the symmetric clamp adds gates. Its hold at FF
drops to +9.7 ps, and the same figure is the flat design's worst hold, from
``u_slice0/u_align.addend_mask[20]`` to ``u_slice0/u_accum.sum_q[160]``. The ECO top's own timing is
that of the base top, since the credit compare lies off its worst paths. In the flat design one port
path comes to within 0.1 ps at SS (``hwb_ready`` to the clock gate of ``u_hwb_port``). Port paths are
judged by the top's own timing, so that figure is given for information only. The ECO bench's
``small_buffers`` run is longer than the base's, because it starts with the saturation cases, so the
late write-back fires more often.

The synthesized netlists of the four-state run were made at 02:09 (ECO slice and top) from the same
patched copy as the layouts. The checks do not tell whether ``build/eco/src`` is older than the
checkout's RTL and patches, since only ``make eco-src`` compares them.

What was not run
----------------

The flow gate and flat timing ran while the top was still being rebuilt, so the top's figures are those
of the snapshots named above (16:37 and 17:50). ``targets`` reads the DEFs in the build folder
directly, so a run while the flow rewrites them reports the level as missing. The scan shift was run on
the placed and routed databases only, since no level had a final database from the current placement
when it ran. The four-state run uses idle inputs, so it does not cover a reset in mid-traffic, which the
bench's reset runs do. Sign-off's ``constrained`` check was not run on the top here.

ECO 2: drain start on credit for the whole code block
=====================================================

The top's drain scheduler now starts a slice's drain only when the decoder
credit count is at least that code block's ``dec_beats``, instead of at
least one beat. The change is made as a script on the closure base's routed
top (``make eco-layout-rdm_top``, base top of commit 6d42580, RTL patch
``eco/top_block_credit.patch``, ECO scripts of commit 9747727), with the
base front's views and the ECO 1 slice's views in place of the base slice's.
Its GDS merges the base front and the changed slice. The stage takes about
6 minutes at 4 threads once the slice's views exist.

What the script did
-------------------

The patched top RTL was synthesized with the base's own script, its flops
were given the base database's scan masters and chain order, and the place
and route tool took the netlist in on the routed top::

    [INFO ECO-0020] Of 54351 inputs of registers, blocks and output ports 0 get another signal.
                    16 gates of the new netlist come, 0 signals are mended by a few gates, 88 inputs
                    of gates move. The solver proved 299 nets equal and gave up on 0.
    [INFO ECO-0023] Of 283809 cells 6 go and 24 come; 0 pins of cells that stay change nets

No register input gets another signal in the sense of the tool's count,
because the compare feeds the enable of the next-drain registers and the
start of the current drain through gates that stay: 88 gate inputs move to
the new compare instead. The 24 new cells are the 12-bit compare of
``credit`` against ``next_dec_beats`` and cells for polarity and load. No
flop was added. Every base cell was held in place while the new cells were
placed beside the drain scheduler, and only the changed nets were routed
again, with no router violation and no overflow.

Cause and repair of the setup miss
----------------------------------

After routing, setup at SS missed by 62.4 ps on 74 endpoints. Each runs from
the credit register through the new compare into ``start``, then through
the load enable of the next-drain registers::

    u_drain.credit[3]$_DFF_P_/QN (SDFHx1)      748.5
    _35443__eco22385/Y (AO32x1_ASAP7_75t_L)    816.9
    ... six gates of the compare ...
    _35522__eco22364/Y (OR2x2_ASAP7_75t_SL)    1067.0
    rebuffer2114/Y (BUFx5_ASAP7_75t_SL)        1186.0   fanout 42
    u_drain.next_hld_beats[2]$_DFFE_PP_/D      1279.2   slack -62.4

The base compared the count with the constant 1, a wide OR, while the
change puts a 12-bit magnitude compare there. Repair on the extracted wires,
aimed at the flow's 10 ps setup margin, resized cells only (35 in the first
round, 8 larger, 2 smaller, 25 to another threshold voltage) and met setup
(+12.2 ps by the flow's extraction after the last round kept).

On this base the first ECO run also padded hold and added 962 cells, 938 of
them hold buffers, against the 400 allowed. The flow's quick extraction
reads the base top's hold at -4.8 ps at FF on 22 input-port endpoints
(``u_hld.port_tag`` and the like) before any change, where sign-off reads
the base at +11.3 ps, and the repair pads every such endpoint of the level.
The ECO stage now notes the base's hold endpoints under 1 ps before the
change and repairs hold only where the change makes a miss deeper than
0.5 ps or deepens a base miss by as much (``tools/eco_repair.tcl``). Two
endpoints had read -0.1 and -0.0 ps after the change, against small positive
slacks before, as the extraction prices a sample of the nets afresh; neither
lies near the change. No endpoint met the rule, so hold was not repaired.

Slew and load repair is left out of the ECO's repair, since each round at
the top adds about 65 buffers.

Results
-------

The ECO top's whole sign-off run (``signoff run signoff/rdm_top.eco.toml
--record``, 2026-12-24 10:21, build/signoff/rdm_top.eco) ended::

    PASS  frozen       5 of 5 items passed, 537 s
    PASS  ir           2 of 2 items passed, 2565 s
    PASS  drc          3 of 3 items passed, 5331 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rdm_top.eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The base column is the closure base top's whole run (06:46).

============================  ===========  ===========  ==============
Figure (sign-off)             Base         ECO          Goal or limit
============================  ===========  ===========  ==============
Cells added                   -            24
Cells moved                   -            10
Added plus moved              -            34           <= 400
Cells resized                 -            31
Cells removed                 -            6
Setup, SS                     +0.4 ps      +0.3 ps      >= 0
Hold, FF                      +11.3 ps     +11.3 ps     >= 0
Static IR drop, worst rail    0.67%        0.67%        <= 2.25%
Power, workload               641.0 mW     641.1 mW
Throughput, llr_in_per_cycle  15.984       15.984       >= 15.84
Die area                      194,116 um2  194,116 um2  frozen outline
============================  ===========  ===========  ==============

The frozen check found ports, pin shapes, pin order, outline and the clock
tree unchanged from the base's routed DEF. The changed netlist is proved
equal to the patched RTL with the partitions as boxes compared at their
pins (``make eco-equivalence-rdm_top``, verdict EQUIVALENT). The own checks
pass on the ECO revision (``make -k checks REVISION=eco``, ``runs/checks.rst``).

Failed or unchecked
-------------------

The top is timed by the partitions' views in sign-off and flat only in the
own checks. The partitions' power in the top's figure is what their own
runs state. Antenna is not applicable on this kit.

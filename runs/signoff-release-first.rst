First release run
=================

``make signoff`` ran from a clean clone of commit cbdadae, with its build
folder empty and ``PNR_THREADS=6``. It synthesized every level, took the
slice and the front to GDS, wrote their timing views from the routed
databases one corner a session, took the top to a merged GDS and started the
whole sign-off command on each level in turn. The slice was signed off at
cbdadae. The front's and the top's runs were started again at c39a710, after
their stale pending rows were cleared, on the same layouts and RTL (the
commits between change only the top's sign-off configuration, its shift
constraints and the flat-timing script). Each run used ``--record``, which
wrote ``runs/signoff.csv``.

=========  =================================  ===========================
Level      Verdict                            Run time
=========  =================================  ===========================
rdm_slice  SIGNOFF PASS, 27 passed            about 10 minutes
rdm_front  SIGNOFF PASS, 27 passed            about 12 minutes
rdm_top    SIGNOFF FAIL, 26 passed, 3 failed  about 57 minutes, 44 in DRC
=========  =================================  ===========================

Partitions
----------

=======================  ===================  ===================  ==============
Figure                   rdm_slice            rdm_front            Limit
=======================  ===================  ===================  ==============
Setup, func, SS          +21.5 ps             +25.6 ps             >= 0
Hold, worst corner       +8.7 ps              +8.0 ps              >= 0
Clock-pin slew, TT       36.0 ps              28.0 ps              <= 60 ps
Port-register skew, SS   14.1 ps              26.4 ps              <= 37.0 ps
Clock latency, SS        291 ps               288 ps               none
IR drop                  0.26%                0.50%                <= 1%
Power, workload, TT      122.3 mW             127.9 mW             none
DRC, LVS                 clean                clean                clean
=======================  ===================  ===================  ==============

Paths that touch the SRAM rest on its typical-only timing view, so those
slacks are estimates. The DRC deck ran on 51 of each die's 252 windows.

Top
---

The top failed three checks, all listed in ``signoff/pending``::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 144 pins over; worst u_front/cmb_data[130] 0.4594 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: hwb_ready
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.019897 ns, hld_data[237] to u_hld.u_port_data.q[237]$_DFF_P_/D;
                 240 of 27975 endpoints miss, by 1.874 ns in all
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.9127 % (at most 2), 48.4 mV at u_slice0 (236.25, 170.444)
            fail drop/VSS: 6.4714 % (at most 2), 45.3 mV at u_front (110.295, 170.06)

Every other check ran and passed, DRC and LVS included (the DRC deck on 392 of
the die's 1,960 windows), and so did ``levels``, which finds that both
partitions passed their whole runs on this GDS and RTL. The reg_clk
paths have +138.8 ps at SS, and hold is met at every corner (+4.7 ps).

=======================  =====================  ==============
Figure                   rdm_top                Limit
=======================  =====================  ==============
Setup, func, SS          -19.9 ps               >= 0
Hold, worst corner       +4.7 ps                >= 0
Clock-pin slew, TT       29.5 ps                <= 60 ps
Port-register skew       20.9 ps                <= 37.0 ps
Clock latency, SS        718 ps                 none
IR drop                  6.9% VDD, 6.5% VSS     <= 2%
Power, workload, TT      640.3 mW               none
Die                      696.654 x 278.64 um    2.5:1
=======================  =====================  ==============

The project's own checks ran after the sign-off on the same build: the flow
gate failed the top on its setup slack (-20.9 ps by its own timing), which
the pending list of that commit did not yet name; flat timing passed between
registers (setup +16.1 ps at SS, hold +4.6 ps at FF); the scan shift passed
on every chain of the routed netlists; both four-state runs passed; and every
target passed, the clock arrival across levels at 36.8 ps (SS) against the
project's own bound of 37.0 ps.

Slew at the partitions' outputs. The sign-off reads the partitions through
their timing views, which give 459 ps at ``u_front/cmb_data[130]``, driven
inside the front by a BUFx3 output buffer. The top's first buffer stands
about 3 um from that pin. Flat timing of the same output on the CI build,
with the front's netlist and parasitics, gives 182.6 ps at SS, with the
BUFx3 driving 49 fF. The front's own buffers were sized for the 5 fF output
load of its constraints. The next step is a larger output load in the
partitions' constraints, so that their repair sizes the output buffers for
the top's wires. Why the view reads so much higher than flat timing was not
found.

Setup at the HARQ load inputs. On the CI build of the same commit the path
reads -20.9 ps: the input budget counts from the mean clock arrival of the
top's registers, 721 ps with the late derate at SS, while the port register
is clocked at 635 ps with the early one. With 5% derates on both and no
common path credited against the reference, about 85 ps of the 740.7 ps
period go to clock pessimism, and the path also carries hold buffers for the
fast corner. The clock latency is that large because the top's tree is
delayed to the partitions' insertion delay, so that paths between the levels
meet (``top-clock-balance.rst``).

IR drop. The top's grid feeds the partitions through its M7 straps onto their
M6 supply pins. The worst drop lies inside ``u_slice0`` and ``u_front``, about
100 um north of the spine strip. The grid and its connections to the
partitions were not changed in this pass.

After this run
--------------

Two flow changes were made at 0030c2d and 4f88198 and tried on a copy of
this build (the same partitions), with ``--only electrical,slack``: each data
input is buffered again after the tree, which cleared ``port_buffers``
(``hwb_ready``, and four ``scan_in`` bits), and a repair round on the routed
wires, which took the worst setup to -13.3 ps on 195 endpoints. The slew at
the partitions' outputs stayed at 461 ps. No whole run was made on that top.

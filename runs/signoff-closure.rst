Closure runs
============

After the first release run the top failed IR drop, slew at the partitions'
outputs and setup at the HARQ load inputs, and the levels' clocks stood
41.1 ps apart against the project's 37 ps. Each class was fixed at its cause
(records ``top-clock-structure.rst``, ``top-hld-setup.rst``,
``top-power-grid.rst``, ``partitions-output-load.rst``,
``partitions-clock-insertion.rst``, ``partitions-overflow.rst``) and the
levels were built again with ``make`` at 4 layout threads and signed off one
after another with ``--record``, on 2026-12-24:

=========  =============  ===================================  =======
Level      Layout commit  Verdict                              Started
=========  =============  ===================================  =======
rdm_slice  19782ad        SIGNOFF PASS, 27 passed              00:33
rdm_front  464c51e        SIGNOFF PASS, 27 passed              01:01
rdm_top    5d835a2        SIGNOFF FAIL, 28 passed, drc failed  01:59
rdm_top    6d42580        SIGNOFF PASS, 29 passed              06:46
=========  =============  ===================================  =======

These runs are not one ``make signoff`` from a clean checkout. The levels
were built in one build folder while the flow changed, and each was signed
off once its layout was final. The RTL, the partitions' views and the flow
scripts named by each layout's content hash are those of the commits above;
later commits change only the pending list, documents, the ECO stage and
checks that read the layouts.

A first whole run of the top, on the layout of commit f7756af, was
stopped at 10 minutes: its electrical check failed only because the pending
row for the partitions' slew no longer matched a failure, and sign-off read
one endpoint 0.3 ps short of setup::

    fail setup/func/SS: -0.000302 ns (at least 0), hwb_ready to u_hwb_port.u_port.u_icg.u_icg/ENA; 1 of 27975 endpoints miss

The path runs from the ``hwb_ready`` port through its port buffer, an
inverter and an OAI21 to the enable of the writeback port's clock gate,
whose clock pin stands about 250 ps ahead of the top's registers, so the
clock gate's setup leaves the port about 45 ps. The routed repair at the top
now aims at 5 ps of setup margin with rounds of any gain (commits 8832a5e
and 5d835a2); the flow still reads the path at about +1 ps, and sign-off
read +0.4 ps in ``--only slack,electrical`` and in the whole run.

=============================  ===================  ===================  ===================
Figure (sign-off)              rdm_slice            rdm_front            rdm_top
=============================  ===================  ===================  ===================
Setup, SS                      +22.0 ps             +8.5 ps              +0.4 ps
Hold, worst corner             +13.2 ps             +6.5 ps              +11.3 ps
IR drop, worst rail            0.24%                0.28%                0.57%
Power (workload)               122.6 mW             128.8 mW             641 mW
Electrical                     pass                 pass                 pass
=============================  ===================  ===================  ===================

The own checks on the same layouts (``make flow-gate flat-timing scan-sim
xprop xprop-netlist targets SCAN_STAGE=final``) all pass: flat timing between
registers +0.8 ps setup at SS and +10.1 ps hold at FF, levels 28.3 ps apart
at SS and 23.8 ps at FF, every chain of every level shifts. The flow gate
passes the front only because ``signoff/pending`` lists its setup of
-3.7 ps on ``cmb_data[28]``: the gate times the front's own 16 fF output
load, where sign-off's port budget takes 5 fF.

The top's DRC failed on one rule that stock blocks do not break::

    fail rule/M9.W.5: 40 of 'Max. width of M9 : 2000nm' at (406.67, 169.49) in rdm_top, (156.40, 169.49) in rdm_top, (139.40, 171.02) in rdm_top and 37 more; stock blocks have none

The new grid's M9 straps over the partitions were 7 um wide, and the
technology LEF gives no maximum width, so neither the grid generator nor the
router's checker saw it. The grid now lays 1.6 um M9 straps that alternate
between the rails (``top-power-grid.rst``). A top built with it passed the
grid, macros, routing, power and IR checks (0.66% on each rail), but has not
been through DRC or a whole run.

The top was then built again by ``make final-rdm_top`` with the 1.6 um
straps (the partitions' layouts unchanged, their files equal by checksum to
those of their whole runs), its bump feed points written again by ``make
bumps-rdm_top`` (commit 6d42580), and signed off whole::

    PASS  ir           2 of 2 items passed, 3637 s
    PASS  lvs          7 of 7 items passed, 4029 s
    PASS  drc          3 of 3 items passed, 7965 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS rdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

DRC ran on 392 of the die's 1,960 windows of 10 um, as the command samples a
die of this size, with no marker outside the rules that stock blocks break
too. Setup (+0.4 ps), hold (+11.3 ps) and power (641 mW) equal the earlier
top's, since only the supply straps changed. IR drop is 0.66% on VDD and
0.67% on VSS, both at u_front about 100 um north of the spine.

=============================  ===================  ===================  ===================
Figure (sign-off)              rdm_slice            rdm_front            rdm_top (6d42580)
=============================  ===================  ===================  ===================
Setup, SS                      +22.0 ps             +8.5 ps              +0.4 ps
Hold, worst corner             +13.2 ps             +6.5 ps              +11.3 ps
IR drop, worst rail            0.24%                0.28%                0.67%
DRC                            clean                clean                clean
=============================  ===================  ===================  ===================

The own checks pass on the base with this top (``make -k checks
SCAN_STAGE=final``, ``runs/checks.rst``). Still not done: one ``make
signoff`` from a clean checkout. The base's levels were signed off one at a
time from one build folder, each on layouts that ``make`` built from
committed files.

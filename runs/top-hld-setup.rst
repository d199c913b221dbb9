Setup at the HARQ load inputs
=============================

The release run missed setup at SS on 240 HARQ load input paths, the worst
by 19.9 ps from ``hld_data[237]`` to ``u_hld.u_port_data``. An input's budget
counts from the register nearest the mean clock arrival of the top's
registers, and no clock path is shared between that register and the port
register, so the 5% derates act on the whole latency of both. With the top's
registers about 700 ps after the edge that took 86 ps from each path, and
the inputs carried hold cells for FF, where the same derates and the 0 ps
minimum input delay call for data delay.

After the new clock structure (Top clock structure) the paths read as
follows in sign-off's extraction (build/signoff/top.topclk3)::

    638.5  u_dec_port.g_chain[3].u_stage.u_data.q[125]/CLK   reference, late
    370.0  input external delay
    236.3  input113 (BUFx2) and four hold cells to u_hld.u_port_data.q[118]/D
    567.9  u_hld.u_port_data.q[118]/CLK                      capture, early
            18.8 slack (MET)

The derates and skew between the two registers now take 70.6 ps, against 86
ps in the release, because the latency fell from 718 to 596 ps. The port
registers stand 12 to 63 um from their pins (median 32 um), in the spine
strip below the pins, so the wire from pin to register is not what limits
the path. The hold cells are what FF needs: the worst input's early data
arrives 9.8 ps after its hold requirement at FF, which is about one of its
six cells (11 to 16 ps each at FF). The FF requirement is 79 ps, of which
the derates give 39 ps and the port register's lag behind the reference
register 27 ps, and the input buffer gives 12 ps of it.

=====================================  ===============  ===============
Figure (sign-off timing, SS / FF)      Release          Trunk and taps
=====================================  ===============  ===============
Worst hld\_ setup, SS                  -19.9 ps         +18.8 ps
Failing hld\_ endpoints                240              0
Derates and skew, worst path, SS       86 ps            70.6 ps
Worst hld\_ hold, FF                   not read         +9.8 ps
Cells between pin and register         not read         6 (mean 5.96)
Worst hwb\_ setup, SS                  not read         +74.5 ps
=====================================  ===============  ===============

The rest of the derate goes with the partitions' insertion, which the top
must wait for. A lower insertion in the partitions (their own class) takes
about 0.1 ps from this loss for each ps. Not done: the port registers were
not fenced at their pins, and no hold cell was removed after routing.

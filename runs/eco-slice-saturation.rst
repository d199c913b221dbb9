ECO 1: symmetric saturation in the slice
========================================

The slice's sum stage now clamps each combined LLR to -127 to +127 instead
of -128 to +127. The change is made as a script on the closure base's routed
slice (``make eco-abstract-rdm_slice``, RTL patch
``eco/slice_symmetric_saturation.patch``, ECO scripts of commit 9747727), and
the four slices of the ECO revision's top take its views and GDS. The whole
stage, from the patched copy to the three timing views, takes about 3 minutes
at 4 threads.

What the script did
-------------------

The patched RTL was synthesized with the base's own script. The scan flops
of the base database, their masters and their chain order were written out,
and the new netlist was given the same scan flops and chains, so that it
differs from the database in function only. The place and route tool then
took in that netlist on the routed database: it kept every cell whose signal
it could prove equal and brought in the rest::

    [INFO ECO-0020] Of 51294 inputs of registers, blocks and output ports 32 get another signal.
                    204 gates of the new netlist come, 0 signals are mended by a few gates, 0 inputs
                    of gates move. The solver proved 1708 nets equal and gave up on 0.
    [INFO ECO-0023] Of 81550 cells 76 go and 284 come; 0 pins of cells that stay change nets

The 32 inputs are bit 0 of ``u_accum.sum_q`` in each lane, the only bit
that differs between -128 (``0x80``) and -127 (``0x81``). No flop was added,
so the clock tree and the scan chains are untouched. Every base cell was held
in place while the new cells were placed into the free sites that the base
placement left beside the sum stage (every new cell lies within 0.54 um of a
sum stage cell), and only the changed nets were routed again, with no router
violation and no overflow.

Cause and repair of the setup miss
----------------------------------

After routing, setup at SS missed by 67.3 ps on 37 endpoints, bit 0 of the
lanes. The new compare hangs behind the adder's carry chain on the one-cycle
loop that closes the accumulation. Repair on the extracted wires, aimed at
the flow's 10 ps setup margin, swapped the threshold voltage of the adder's
carry cells and of the new gates and met setup in two rounds (+12.5 ps by
the flow's extraction). It added one cell, resized 40 and moved one. No hold
endpoint was made or deepened by the change, so hold was not repaired.

Results
-------

The ECO slice's whole sign-off run (``signoff run signoff/rdm_slice.eco.toml
--record``, 2026-12-24 09:16, build/signoff/rdm_slice.eco) ended::

    PASS  frozen       5 of 5 items passed, 319 s
    PASS  drc          3 of 3 items passed, 1357 s
    PASS  ir           2 of 2 items passed, 1504 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rdm_slice.eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base column is the closure base slice's whole run.

==============================  ===========  ===========  ==============
Figure (sign-off)               Base         ECO          Goal or limit
==============================  ===========  ===========  ==============
Cells added                     -            285
Cells moved                     -            1
Added plus moved                -            286          <= 400
Cells resized                   -            40
Cells removed                   -            76
Setup, SS                       +22.0 ps     +18.7 ps     >= 0
Hold, FF                        +13.2 ps     +8.5 ps      >= 0
Static IR drop                  0.24%        0.24%        <= 0.75%
Power, workload                 122.6 mW     122.6 mW
Throughput, llr_in_per_cycle    15.984       15.984       >= 15.84
Mutants caught                  29 of 30     29 of 30     85%
Die area                        22,867 um2   22,867 um2   unchanged
==============================  ===========  ===========  ==============

The frozen check found ports, pin shapes, pin order, outline and the clock
tree unchanged from the base's routed DEF. The changed netlist is proved
equal to the patched RTL (``make eco-equivalence-rdm_slice``, verdict
EQUIVALENT). Hold at FF fell by 4.7 ps, on a path from the realigner's
addend mask into the sum register, which the new gates lengthen on the
short side too.

Failed or unchecked
-------------------

The fillers are all taken out while the new cells are placed and put back
afterwards, so their names change; the frozen check does not count fill.
Paths through the SRAM rest on its typical-only timing view, so those
slacks are estimates. Antenna is not applicable on this kit.

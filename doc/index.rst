Juazeiro-RDM documents
======================

Juazeiro-RDM is the 5G NR LDPC rate de-matcher, bit deinterleaver and HARQ
soft combiner of the handset modem, built in the ASAP7 PDK at 1.35 GHz.

- `Design specification <specification.rst>`_: the data flow, the levels and
  their units, floorplan, clocks, resets, budgets, throughput and the late
  changes.
- `Interface <interface.rst>`_: ports, registers and protocols, the reference
  for the testbench.
- `Partitions <partitions.rst>`_: the signals between the top and its
  partitions.
- `Design review <design_review.rst>`_: the failing cases found in the
  review, their fixes and the runs that cover them.
- `Protocol models <models.rst>`_: what the protocol models check and what
  they found.
- `Integration notes <integration.rst>`_: the hand-off and what the chip
  must provide around the block.

Metal-only ECO
==============

The ECO gates the estimate-valid bit at the east port with the frame's sensor-fault flag, on estimate beats only::

    m_axis_tdata[0] = valid_flag_q & ~(fault_flag_q & ~status_q)

The frozen RTL, model and testbench stay as they are, so that ``make`` still rebuilds the pre-ECO database. The ECO
is carried by the files here:

``function.patch``
    The change to the stream output's RTL, to the reference model (the estimate beats of a frame with a sensor fault
    carry a low valid bit) and to the testbench (it reads the ECO's cases). ``make eco-source`` applies it to a copy
    under ``build/flow/eco-source`` and writes that copy's bench cases from its model, and ``make eco-synth``
    synthesizes the patched RTL as the reference for the equivalence check.
``design.py``
    Writes the design description of the patched copy from the block's, for the ECO's sign-off configuration
    (``signoff/rubellite_tpe_eco.toml``).

The layout change is ``flow/eco.tcl``, run by ``make eco`` on the routed database: it wires the nearest unused
spare ``inv``, ``nor2b`` and ``nor2`` into the port buffer's input, routes the touched nets again and writes the
GDS with fill. ``make check-xor`` compares the base layers of the two GDS files.

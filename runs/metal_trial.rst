Metal-only trial on release 1.3
===============================

From release 1.3 on, the base layers are held, and a fix must be made in metal alone (plan, section ECO
of release 1.3). This trial proves the method on a copy of release 1.3's routed database before a
release relies on it. ``make metal-trial`` runs eco/metal_trial.tcl on build/gatehouse_crx_spare/
10_2_route.odb and writes the result, its GDS and a trial sign-off configuration under
build/metal_trial. The configuration is generated from release 1.3's by eco/metal_trial_config.py, with
a [frozen] table that starts from release 1.3's final DEF and keeps ports, pins, pin order, outline,
placement, clock tree and base layers. It stays under build/ and is not a design of the project.
``make metal-trial-fault`` does the same with one planted cell, under build/metal_trial_fault.

The run below was made on the release 1.3 database that the scripts of commit 0677813 build (final DEF sha256 e75afbb6...,
the same as the clean checkout's), at 8 threads.

The change
----------

::

    trial: revision bit 0, net eco_spare_net_2 (2 loads) moved from u_register_ring.u_node.u_revision.g_bit\[0\].u_low/L_LO to u_register_ring.u_node.u_revision.g_bit\[0\].u_high/L_HI
    trial: net u_register_ring._0404_, u_register_ring._1450_/Y (sg13g2_a22oi_1) to u_register_ring._1451_/B1 (sg13g2_o21ai_1), ring_clk slack 33.652 ns at slow
    trial: spare_x07_y08_buf_0/A from spare_x07_y08_tie_3 to u_register_ring._0404_, u_register_ring._1451_/B1 to eco_trial_net_1 from spare_x07_y08_buf_0/X
    trial: 4 nets to route
    trial: slack through spare_x07_y08_buf_0 33.532 ns at slow
    trial: 220040 cells against 220040, 0 added, 0 removed, 0 moved or resized

The revision bit's net moves from the bit's tie-low cell to its tie-high neighbour, so the trial's ID
would read 0x43525803. A spare buffer of the nearest island, 11 um away, goes into a two-pin net of
the ring node that has 33.7 ns of slack: its input leaves the island's tie net for the net, and the net's
load moves to a new net from the buffer's output. The spares and ties are dont_touch, so the script
releases each for its own edit and sets it again. The four touched nets lose their wires and are routed
again incrementally, globally and in detail (0 violations, 1.3 s for the edits and routes). The sign-off
counts 6 nets rerouted: the router also moved the wires of two neighbouring nets.

Results
-------

::

    make metal-trial
    PASS  frozen       7 of 7 items passed, 35 s
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass base_layers: 0 changes
    PASS  routing      6 of 6 items passed, 946 s
            pass opens: 0 of 54383 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts

    make metal-trial-fault (a sg13g2_buf_1 in place of the decap cell FILLER_262_1853)
    FAIL  frozen       6 of 7 items passed, 36 s
            pass placement: 0 changes
            fail base_layers: 2 changes: FILLER_262_1853 (sg13g2_decap_4 gone from 919.68 1020.6 R0), eco_trial_added_buf (sg13g2_buf_1 new at 919.68 1020.6 R0)

The change passes the frozen check with the base layers kept, and routes clean. The planted cell fails
it, on base_layers alone, since the placement item does not count a removed fill or decap cell, so
``make metal-trial-fault`` succeeds only when base_layers fails.

The trial configuration leaves out release 1.3's list of exceptions, which names release 1.3's changes
against release 1.2: the frozen check fails every name that matches no change.

Not run
-------

Timing, equivalence and the other checks were not run on the trial, which changes the ID value and is
not a design. A change that takes a spare flip-flop, with its clock, reset and chain, was not tried.

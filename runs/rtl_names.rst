Register names and the RTL check
================================

The sign-off's RTL check compares the final netlist with the RTL register by register. Until this change a renamed-register entry in the sign-off configuration covered the whole ring node (u_register_ring.u_node.*) and the framer's input register (u_capture_framer.in_entry*). The check then proved none of those registers, and what they feed rested on its random runs.

Cause
-----

The sign-off reads the RTL with its own front end and names each bit of an unpacked array by one index over the whole array (slot_data[37] for bit 5 of slot_data[1]). Synthesis named the same bits by element and bit (slot_data[1][5]). The check pairs most such registers by their function, but the ring node's two request slots and the framer's two input entries are alike, so their bits could not be told apart. Two bits of in_entry that are zero from reset on were also dropped by synthesis and had no partner.

Synthesis now reads the RTL with array bits named over the whole array (tools/synth.tcl, commit 0c9e6fc), and the entry is gone (commit b9b4bc5). Under that naming synthesis pairs the two constant bits of in_entry too. The chain tail rule and the chain check name a multi-bit synchronizer's stage bits the same way, so each of them is now taken as a possible first stage.

Runs
----

Each run was `signoff run ... --only rtl` on the routed layout named.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Entry
     - Verdict
     - Registers proved
     - Points on random runs
   * - before
     - element naming (commit 74f8593)
     - ring node and in_entry
     - pass
     - 9,189 of 9,715
     - 526
   * - without the entry
     - element naming (commit 74f8593)
     - none
     - fail: 121 registers differ, 83 RTL and 79 netlist registers without a partner
     - 121 of 9,531 differ
     - 526
   * - after
     - whole-array naming (commit b9b4bc5)
     - none
     - pass
     - 9,152 of 9,667
     - 515

The registers without a partner in the second run were slot_data (64 bits), slot_index (8), slot_status (6 in the RTL, 4 in the netlist) and response_status (3) of the ring node and two bits of in_entry. The 121 registers that differed were the rest of the ring node, which read them.

Points list, before (526 points, every one a register whose next state was undecided):

.. code-block:: text

   u_fft64.u_twiddle1.product_common, product_of_im, product_of_re    23 each
   u_fft64.u_twiddle2.product_common, product_of_im, product_of_re    21 each
   u_gfsk_lane.ctx_wr_data                                             69
   u_gfsk_lane.entry                                                   49
   u_gfsk_lane.entry_valid, update_context                              1 each
   u_gfsk_lane.u_angle.stage3                                           3
   u_oqpsk_lane.count_errors                                           43
   u_oqpsk_lane.u_angle.stage3                                          4
   u_pfb_fir.product_re, product_im                                    84 each
   u_synthesis_filter.partial                                          26
   u_synthesis_filter.out_re, out_im                                   14 each
   u_synthesis_filter.delay                                             2

Points list, after (515 points, every one undecided):

.. code-block:: text

   u_fft64.u_twiddle1.product_common, product_of_im, product_of_re    23 each
   u_fft64.u_twiddle2.product_common, product_of_im, product_of_re    21 each
   u_gfsk_lane.ctx_wr_data                                             69
   u_gfsk_lane.entry                                                   49
   u_gfsk_lane.entry_valid                                              1
   u_gfsk_lane.u_angle.stage3                                           1
   u_oqpsk_lane.count_errors                                           40
   u_oqpsk_lane.u_angle.stage3                                          1
   u_pfb_fir.product_re, product_im                                    84 each
   u_synthesis_filter.partial                                          23
   u_synthesis_filter.out_re, out_im                                   14 each
   u_synthesis_filter.delay                                             3

Every point left is a product, a partial sum or a register loaded from one (the lanes' context write data and entries take the updated offsets and correlations). The check leaves such points to its 64 random runs of 20,000 cycles, which found no difference in either run. No register of the ring node or the framer is on the list.

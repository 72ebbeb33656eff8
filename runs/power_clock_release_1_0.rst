Power and clock trees of release 1.0
====================================

Release 1.0 (commit a654382, run closure-signoff) draws 119.36 mW at the typical corner on the
receive workload. This record splits that figure by kind of power, by unit and by scan group,
describes the clock trees that the tree builder and the balance stage made, and lists the registers
that are clocked in every cycle but loaded in few. The layout was not changed.

What was run
------------

The sign-off command's power and clock checks were run on the release database from a separate
checkout of a654382 (``signoff run signoff/gatehouse_crx.toml --only power -j 4``, then
``--only clocks -j 4``). Both passed. The power check's instance table is identical, byte for byte,
to that of the closure sign-off run, so the activity and the extraction are the ones signed off.

``scripts/power_breakdown.tcl`` reads ``final.def`` in OpenROAD with the sign-off's typical
extraction, its workload activity and its copies of the SRAM views, and adds up the power of every
cell. The switching power of each clock net is split between its wire and its loads by their
capacitance. The share of the clock pin in a register's internal power is what remains when every
other pin of the register is held still at its own duty, which leaves only the clock pin's energy
tables of the Liberty view. ``scripts/clock_tree_report.tcl`` walks each tree from its multiplexer
at the slow and the fast corner, one session a corner, on the sign-off's extraction and without
the OCV derates, as the sign-off's clock means are given. ``flow/clock_picture.tcl`` drew the
picture below.

========================================  ========  ========
figure                                    sign-off  analysis
========================================  ========  ========
power (mW)                                119.36    119.355
internal, switching (mW)                  99.61     99.605
                                          19.74     19.735
clock cells (mW)                          22.42     22.417
registers (mW)                            48.74     48.741
macros (mW)                               37.71     37.708
other cells (mW)                          10.49     10.490
core_clk mean arrival, slow, fast (ns)    3.340     3.341
                                          1.394     1.395
ring_clk mean arrival, slow (ns)          3.351     3.351
core_clk skew, slow (ns)                  0.216     0.216
========================================  ========  ========

The sign-off's mean arrival is taken over the port registers (68 of core_clk) and the analysis'
over all 8,994 core_clk flip-flops, which happen to agree to 1 ps. The macro figures rest on the
SRAMs' Liberty energy per access, which the kit gives at typical only, so they are estimates.

Power by kind
-------------

=====================================  =======  =====
kind                                   mW       share
=====================================  =======  =====
clock cells, internal                  13.045   10.9%
clock wires, switching                 3.804    3.2%
register clock pins, switching         3.314    2.8%
clock cell inputs, switching           2.215    1.9%
macro clock pins, switching            0.037    0.0%
registers, internal, clock pin         26.700   22.4%
registers, internal, data              18.571   15.6%
registers, output switching            3.463    2.9%
combinational cells and buffers        10.485   8.8%
macros (estimate)                      37.706   31.6%
leakage                                0.015    0.0%
=====================================  =======  =====

The clock costs 49.1 mW, 41% of the block: 22.4 mW in the 2,306 tree cells and their nets and
26.7 mW in the clock pins of the 9,549 flip-flops, which is 59% of the registers' own internal
power. The tree's 1,285 sg13g2_buf_8 cells alone draw 13.2 mW.

Power by unit and by group
--------------------------

Cells without a unit prefix (repair, hold and port buffers) are counted with the unit of the first
register they feed, and every cell takes the scan group of that register. The clock cells stand in
a row of their own.

=============================  ========  =========  ==================
unit                           total mW  registers  of which clock pin
=============================  ========  =========  ==================
clock tree (all groups)        22.417
u_fft64                        25.418    21.798     11.087
u_synthesis_filter             9.846     7.719      2.462
u_pfb_fir                      7.236     5.387      2.829
u_gfsk_lane                    5.452     4.640      3.145
u_oqpsk_lane                   3.969     3.243      2.156
u_register_ring                1.854     1.847      1.837
u_input_fifo                   1.676     1.377      1.126
u_bin_dispatch                 1.506     1.441      0.920
u_hist0 to u_hist2 (macros)    17.633    0.165      0.144
u_coef0, u_coef1 (macros)      9.334     0.207      0.194
u_gctx0 to u_gctx2 (macros)    7.529     0.161      0.144
u_octx0 to u_octx2 (macros)    4.774     0.154      0.144
=============================  ========  =========  ==================

The other units (BIST, framer, clock and reset unit, capture memories, untraced top cells) draw
0.71 mW together. The register ring draws nearly all its power in clock pins: its configuration and
coefficient registers are clocked at core_clk in every cycle and the workload never writes them.

=====  ========  =====  =========  ===========  ========  ======
group  total mW  clock  registers  reg. clock   other     macros
=====  ========  =====  =========  ===========  ========  ======
G0     51.358    7.179  15.271     8.469        2.641     26.267
G1     23.744    5.078  15.144     7.867        3.522     0
G2     12.589    2.745  7.731      2.474        2.112     0
G3     31.493    7.335  10.595     7.891        2.121     11.442
=====  ========  =====  =========  ===========  ========  ======

The trunk from the clock pins to the multiplexers draws 0.08 mW.

Clock trees
-----------

====================  ==========  =====  ====  =====  ======  ========  =========  =========
tree                  flip-flops  cells  pads  gates  levels  wire mm   slow (ns)  fast (ns)
====================  ==========  =====  ====  =====  ======  ========  =========  =========
u_mux_g0 (G0)         1,931       427    6     3      19-20   51.2      3.393      1.416
u_mux_adc (G0)        220         56     17    0      21      4.0       2.498      1.082
u_mux_g1 (G1)         2,055       448    6     2      18-19   42.0      3.364      1.409
u_mux_g2 (G2)         2,647       639    2     47     17      81.0      3.328      1.404
u_mux_g3 (G3)         2,361       631    0     3      16-17   84.1      3.291      1.354
u_mux_ring (G3)       335         85     17    0      21      5.9       3.351      1.481
====================  ==========  =====  ====  =====  ======  ========  =========  =========

Levels count the buffers, pads and clock gates between the multiplexer and a sink, and the
latencies are mean arrivals at the flip-flops from the clock pin. Within a tree the flip-flops
spread by 0.008 to 0.171 ns at the slow corner. The core_clk trunk (five sg13g2_buf_2 over 982 um)
reaches the multiplexers at 0.894 ns and the ring_clk trunk (eight cells over 2,103 um) at
0.951 ns, so each tree itself is 2.2 to 2.3 ns long. The trees use 1,285 sg13g2_buf_8, 680
sg13g2_buf_4, 202 sg13g2_buf_16, 63 sg13g2_buf_2 and 15 sg13g2_buf_1 cells, 55 clock gates and
272 mm of wire with the trunks.

The depth has three causes, which the chain to the deepest sink of each tree shows:

* The tree builder makes one balanced tree over the whole spread of each multiplexer's sinks, with
  a buffer at least every 200 um, and brings every sink to the same depth. G3 spans the die (lanes
  in band S, framer in the east, ring and BIST west of the root), so the BIST flip-flop
  ``u_mbist.bist_pattern``, 389 um from its multiplexer, is reached through 17 buffers and 3,910 um
  of wire, nearly all of them at a fanout of one or two and 150 to 400 um apart. In G1 a dispatch
  flip-flop 116 um from the root gets 2,172 um of wire.
* The tree builder evens out branches of different depth with buffers that drive one load over a
  few microns: 60 in G2, whose 47 clock gates of the synthesis filter each add a level to their
  branch, 26 in G3 and 15 in G0, where four sg13g2_buf_8 on 13 to 26 um wires add 0.39 ns ahead of
  the hist0 clock pins.
* The balance stage pads every tree behind its multiplexer to the length of the longest from its
  scan clock pin: six sg13g2_buf_8 in G0 and G1, two in G2, and 17 each in the adc_clk and ring_clk
  trees, which are otherwise four levels deep and sit near their multiplexers.

.. code-block:: text

   u_clock_reset.u_mux_g3.u_cell  sg13g2_mux2_2     1   0.000   0.005   1.123     144
   clkbuf_0__1652_                sg13g2_buf_8      1   0.155   0.007   1.283     191
   clkbuf_2_0_0__1652_            sg13g2_buf_16     1   0.115   0.007   1.405     193
   ...                            (13 more, fanout 1 or 2, 27 to 370 um each)
   clkbuf_leaf_58__1652_          sg13g2_buf_16     2   0.129   0.008   3.345     406
   3910 um of wire on the way, 389 um from the multiplexer in a straight line

.. image:: clock_release_1_0.png
   :width: 100%

The picture shows only the clock nets and cells, coloured by tree, with the macros outlined. The
multiplexers and the pads sit together at the clock root in band C, near x = 930 um and y = 850 um.
The core_clk trunk comes down from the north pin through the gap between hist0 and hist1, and the
ring_clk trunk enters through the gap between hist1 and cap0 and turns west and south to the root.
The scan clocks rise from the south pins through the row gaps, and scan_clk0 runs west along band C
to the adc multiplexer beside the FIFO. G0 fills band N west and middle, and G1 band N east and
band C east. G2 covers band S west and middle and the middle of band C, and G3 reaches from band S
to the framer in the east and the ring in the west, crossing the S2 and N2 rows on upper metal.
The clock gates sit within their units, so the gated trees are local, but each gate hangs at the
end of a long group trunk.

Registers loaded on an enable
-----------------------------

The kit has no flip-flop with an enable, and synthesis builds each enable multiplexer from and-or
gates (the netlist holds only 7 sg13g2_mux2 cells). A register counts as loaded on an enable when
its D cone, up to three gates deep, holds its own Q and some values of the other inputs give D equal
to Q. The share of cycles in which it loads follows from the duties of those inputs, taken as
independent. This finds 1,489 bits in 131 registers, 1,411 of the 1,507 bits that synthesis names
as enable registers. Gating a register's clock would save its clock pin's internal power and its
share of the leaf net, 5.8 mW for all of them and 5.1 mW for the 1,323 bits that load in less than
a tenth of their cycles. The largest:

=============================================  =====  ===========  ===========  ===========
register                                       bits   clocked      loaded       saving (uW)
=============================================  =====  ===========  ===========  ===========
u_input_fifo.memory (adc_clk)                  192    0.999        0.079        959
u_register_ring (cfg, coef, access,            385    1.000        below 0.09   1,625
slot registers, 45 in all)
u_gfsk_lane.frame_start_bank, channel_known    104    0.897        0.007-0.011  602
u_oqpsk_lane.frame_start_bank, channel_known   80     0.550        0.007-0.026  283
nibble_fail of the 13 memory wrappers          120    1.000        below 0.035  998
u_synthesis_filter.out_frame_start             32     0.821        0.016        173
u_pfb_fir.slot_count                           31     0.821        0.027        164
=============================================  =====  ===========  ===========  ===========

A clock gate of the kind already used draws about 3 uW (the 55 gates draw 0.157 mW), so each of
these would pay for its gate many times over. The savings leave out the leaf buffers, which keep
toggling unless every sink of a leaf is gated.

What the figures suggest
------------------------

A designed clock structure. The trees are 16 to 21 levels deep and 2.2 to 2.3 ns long behind the
multiplexers, because the builder balances each group as one tree over the die and the balance
stage then pads every tree to the longest. The 311 clock cells that drive a single load (the 48
pads among them) draw 2.5 mW and the clock wires 3.8 mW, so shorter trees of equal depth, built
from a root in each band and matched by construction, would save a few mW rather than tens. The
larger gain is in time. The 5% derates alone put 0.24 to 0.28 ns between the late and the early
arrival at one flip-flop in shift (specification, section Clocks, resets and modes), about half of
what the group spacing loses against the tester's 2.5 ns step at the slow corner, and trees half
as long would halve that.

Gating. Clock gates on the registers that load in under a tenth of their cycles save up to 5.1 mW
(4.3%), half of it in the register ring and the memory wrappers' comparators, which the receive
workload loads rarely or never.

Downsizing. The tree's sg13g2_buf_8 cells draw 6.2 uW each of internal power and the sg13g2_buf_16
cells 13.1 uW, against 3.3 uW for sg13g2_buf_4, and the sign-off's worst clock slew at the typical
corner is 58 ps against a limit of 150 ps. One size down on those 1,487 cells would save up to about
5 mW if the slow corner's slew allows it. The flip-flops' clock pins (26.7 mW) are already on the
smallest scan flip-flop except for 250 sg13g2_sdfrbpq_2.

Not checked
-----------

No change was built, so every saving above is an estimate from the release's own activity and
Liberty tables, and none includes the tree that the tree builder would make instead. The shift mode
was not analysed. The group of a combinational cell is that of the first register it feeds, which
splits cells shared between groups arbitrarily. The enable search misses 96 of the bits that
synthesis names as enable registers, whose cones are deeper than three gates or have more than ten
inputs, and its load share assumes independent inputs.

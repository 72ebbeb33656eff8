Group edges in shift
====================

The four scan clock groups must have their edges at least 1.5 ns apart at every corner, and the layout aims at 1.6 ns. The layout of the previous sign-off had 1.505, 1.532 and 1.574 ns between the rising edges of G0 and G1, G1 and G2, and G2 and G3 at the slow corner (runs/signoff.csv, final-signoff), with the tester's 2.0 ns step. This record reads where those figures came from and what changed them.

Arrivals by group
-----------------

Every flip-flop's clock arrival in shift was written by scripts/group_arrivals.tcl on the routed database with its extracted parasitics at the slow corner, with the derates of the shift constraints, and binned by scripts/arrival_histogram.py. The tables count flip-flops in 50 ps bins of arrival after the group's own tester edge, late and early.

Before, on the layout rebuilt from commit 74f8593 (the same netlist and layout as the signed-off one; routed parasitics before the ECO stage, which left these figures unchanged), with a 2.0 ns step:

.. code-block:: text

   ========  =======  =======  =======  =======  ========  ========  ========  ========
   bin (ns)  G0 late  G1 late  G2 late  G3 late  G0 early  G1 early  G2 early  G3 early
   ========  =======  =======  =======  =======  ========  ========  ========  ========
       1.95                                           914                 226
       2.00                                           423       861      1252       384
       2.05                                           499       968      1137       656
       2.10                                            24       226        32      1073
       2.15                                            67                           229
       2.20                                           224                            10
       2.25      342                                                                344
       2.30      773        3        8
       2.35      400      754     1961
       2.40      360     1258      662      584
       2.45      272       40       16      766
       2.50        4                        776
       2.55                                 561
       2.60                                   9
   ========  =======  =======  =======  =======  ========  ========  ========  ========

The closest edges were 1.505 ns (G0 to G1), 1.532 ns (G1 to G2) and 1.574 ns (G2 to G3).

* The late and the early arrival at one flip-flop differ by 0.32 to 0.38 ns on average (late mean less early mean by group: 0.315, 0.348, 0.349, 0.377 ns). The trees are 2.3 to 2.5 ns long from their pins, so the 5% derates account for 0.23 to 0.25 ns of that. The rest was not broken down.
* Within a group the gated trees differ in their means: in G0 the FFT's first gated tree averaged 2.305 ns and the adc_clk tree 2.488 ns; in G3 the framer's gated tree 2.437 ns and the ring_clk tree 2.577 ns.
* The latest G0 flip-flops were four comparator flip-flops of coef0 and coef1 and the G0 reset synchronizer on one leaf of the group's ungated tree (2.528 ns), 0.094 ns after that tree's mean. The earliest G1 flip-flops sat on one leaf of the FFT's gated tree (2.032 ns). The other edges were set in the same way by single leaves of the dispatch, synthesis filter and framer trees.

A calculation from the same data, with every gated tree of a group brought to the same mean and the skew inside each tree left as it was, gives 1.52 to 1.58 ns at a 2.0 ns step.

Attempts
--------

1. Synthesis with array bits named as the sign-off reads the RTL (commit 0c9e6fc) changed the netlist and the tree builder's result. The trees grew to 2.6 to 2.8 ns but tightened inside the groups. At a 2.0 ns step the edges would have been 1.580, 1.510 and 1.610 ns.
2. A balance of the gated trees in the balance stage, which put buffers ahead of each clock gate whose tree fell short of its group's latest tree at placement estimates, added 12 buffers on gates of the synthesis filter. After routing the G2 trees were later and the G2 to G3 edge fell by 0.1 ns (to 1.495 ns at a 2.0 ns step), because the differences between gated trees show only with routed parasitics. The step was taken out again.
3. The tester's step was widened to 2.5 ns (commit a8ff0a2), reviewed as C5 to C8 of the design review. It spaces the eight edges of the 20 ns cycle evenly and leaves about 0.4 ns over the 1.6 ns aim at the slow corner.

After, on the layout of commit a8ff0a2, with a 2.5 ns step:

.. code-block:: text

   ========  =======  =======  =======  =======  ========  ========  ========  ========
   bin (ns)  G0 late  G1 late  G2 late  G3 late  G0 early  G1 early  G2 early  G3 early
   ========  =======  =======  =======  =======  ========  ========  ========  ========
       2.20                                                               267       268
       2.25                                                              2351      1901
       2.30                                            29      1350        29       186
       2.35                                          1647       673                   6
       2.40                                           475        32                 335
       2.45                                  44
       2.50                        788      850
       2.55                       1856     1323
       2.60       40     1430        3      138
       2.65     1495      569                 6
       2.70      616       56               335
   ========  =======  =======  =======  =======  ========  ========  ========  ========

Each group's late arrivals now lie within 0.10 to 0.16 ns, and the late means of G0 to G3 are 2.689, 2.649, 2.557 and 2.581 ns (2.362, 2.409, 2.389 and 2.501 ns before), so the skew between the groups in functional mode is no larger than before.

Spacing by corner
-----------------

The group spacing check (scripts/group_spacing.tcl) now takes the eight edges of a cycle in time order, falling edges and the wrap to the next G0 included, against 1.6 ns. On the layout of commit a8ff0a2 with its ECO-stage parasitics:

.. list-table::
   :header-rows: 1

   * - Edge pair
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - G0 rise to G1 rise
     - 2.080
     - 2.231
     - 2.309
   * - G1 rise to G2 rise
     - 2.010
     - 2.199
     - 2.304
   * - G2 rise to G3 rise
     - 2.110
     - 2.243
     - 2.318
   * - G3 rise to G0 fall
     - 2.190
     - 2.333
     - 2.362
   * - G0 fall to G1 fall
     - 1.882
     - 2.091
     - 2.217
   * - G1 fall to G2 fall
     - 2.030
     - 2.209
     - 2.306
   * - G2 fall to G3 fall
     - 2.075
     - 2.220
     - 2.300
   * - G3 fall to G0 rise
     - 1.917
     - 2.103
     - 2.255

The check was seen to fail on tests/cases/group_spacing/stagger_1p6ns.sdc, which cuts the step to 1.6 ns (G0 rise to G1 rise 1.105 ns at the slow corner, exit status 1). The sign-off run's figures are in runs/signoff.rst.

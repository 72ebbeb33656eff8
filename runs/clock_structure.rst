Clock structure and power of release 1.1
========================================

Release 1.0 brought every group tree up to the longest with 48 sg13g2_buf_8 pads behind the
multiplexers, and its trees were 16 to 21 levels deep under a buffer distance of 200 um and a skew
bound of 0.15 ns. Its sign-off gave a clock latency of 3.35 ns (ring_clk) and 3.34 ns (core_clk)
at the slow corner, 22.42 mW of clock power and 119.36 mW in all at the typical corner on the
receive workload (runs, power and clock analysis of release 1.0). Release 1.1 rebuilt the clock
structure and gated rarely loaded registers. This record gives the trials at the tree stage, the
runs through routing, and the figures before and after.

Trials at the tree stage
------------------------

Each trial built the trees on the stitched placement of release 1.0 with the slow corner loaded and
reported the builder's latency at the registers and the clock group of the timer's power report
with default activities, which serves only to compare the trials. Latency is counted from the
core_clk pin, before the balance stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings changed from release 1.0
     - core_clk latency (ns)
     - Clock buffers
     - Clock power, default activity (mW)
   * - A
     - none (buffer distance 200 um, skew bound 0.15 ns)
     - 3.38 to 3.44
     - 2,197
     - 7.74
   * - B
     - a list of buffers sg13g2_buf_2 to _16
     - 2.87 to 2.94
     - 2,001
     - 8.01
   * - C
     - distance 400 um, skew bound 0.3 ns
     - 2.17 to 2.38
     - 1,771
     - 5.94
   * - E
     - distance 700 um, skew bound 0.3 ns
     - 1.88 to 2.11
     - 1,737
     - 5.69
   * - J
     - distance 1000 um, skew bound 0.3 ns
     - 1.75 to 2.01
     - 1,696
     - 5.34
   * - H
     - E with sg13g2_buf_4 leaves
     - 1.71 to 1.96
     - 1,957
     - 5.32
   * - K
     - E with sg13g2_buf_2 leaves (172 ps of clock slew at a register)
     - 1.83 to 2.11
     - 2,158
     - 4.57
   * - M
     - J with sg13g2_buf_2 leaves and a sink slew aim of 0.18 ns
     - 1.65 to 1.89
     - 2,227
     - 4.80
   * - G2
     - M without inverters, clock gates at the centre of their registers
     - 1.76 to 2.03
     - 2,263
     - 4.76
   * - T3
     - G2 with a tap buffer for each group and band ahead of the builder
     - 1.85 to 2.10
     - 2,238
     - 4.99
   * - R1
     - G2 with a root buffer at the pin ahead of the builder
     - 1.91 to 2.18
     - 2,256
     - 4.94

The buffer distance sets the depth: at 200 um the builder repeats the clock at fanout one every
200 um along each branch, and at 1000 um a tree has 8 to 10 levels. Smaller leaves cut the clock
power by a third. The tap buffers of T3 were kept by the builder but fed through its own leaf
buffers, at arrivals from 0.85 to 2.0 ns, so they added a level without shaping the tree, and the
builder replaced the root buffer of R1 and then built a slower tree. The root buffer is therefore
put in after the tree. G2's settings went into the flow.

Runs through routing
--------------------

Each run below went from the tree stage to the routed and repaired design. Sign-off figures are
from the command's power, slack and clocks checks, or from a whole run where the run's name says
so (runs, table of runs).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, func slow (ns)
     - Hold, func fast (ns)
     - Closest group edge, slow (ns)
     - Clock latency (ns)
     - Clock power (mW)
     - Power (mW)
     - Clock skew (ns)
   * - exp1
     - G2's tree, gates at their registers, one feed for the group multiplexers, no functional pads
     - +0.361
     - -0.0001
     - 1.505 (G3 fall to G0 rise)
     - 1.83
     - 13.46
     - 110.00
     - 0.715
   * - exp2
     - adc and ring trees padded to their group's mean, the wrap edge measured, ECO hold margin 0.05 ns
     - +0.290
     - +0.075
     - 1.777
     - 2.02
     - 13.59
     - 110.18
     - 0.394
   * - exp3
     - ECO setup margin 0.4 ns
     - +0.417
     - +0.075
     - 1.777
     - 2.02
     - 13.59
     - 110.18
     - 0.394
   * - exp4
     - exp3 with a skew bound of 0.2 ns, not kept
     - +0.311
     - +0.104
     - 
     - 2.11
     - 13.69
     - 110.35
     - 0.447
   * - clock-structure (whole run, commit c6a85fd)
     - exp3 with the root buffer at the pin
     - +0.509
     - +0.087
     - 
     - 2.02
     - 13.64
     - 110.19
     - 0.364
   * - power-1 (whole run, commit 928f128)
     - 44 clock gates on rarely loaded registers
     - +0.435
     - +0.073
     - 1.651
     - 2.06 (ring_clk)
     - 11.85
     - 105.30
     - 0.625
   * - scan-side-pads (commit cbbb86d)
     - the builder's feeds kept, every pad on the scan clock inputs
     - +0.446
     - +0.085
     - 2.015
     - 1.96
     - 11.81
     - 105.17
     - 0.315
   * - record-1.1 (whole run, commit 08a33a6)
     - review findings C9 to C13
     - +0.471
     - +0.054
     - 2.022
     - 1.90
     - 12.21
     - 105.54
     - 0.298

exp1 failed two ways. The adc tree, 1.15 ns long behind its multiplexer against 1.8 ns for the G0
tree, held the earliest G0 flip-flop, and the balance stage did not measure the wrap from G3 to G0,
so that edge came to 1.505 ns at the slow corner. One hold path, u_mbist.bist_pattern to the
A_BIST_DIN pins of gctx1, missed by 0.1 ps, since the ECO then repaired hold only where it missed.
exp2 brought the side trees to their group's mean, measured the wrap and set the ECO's hold margin
to 0.05 ns, which lost setup on the BIST comparator of coef0 (+0.290 ns, against +0.315 ns in
release 1.0); a setup margin of 0.4 ns in the ECO gave it back with one cell resized. A tighter
skew bound built a slower tree and a larger sign-off skew, and was dropped.

The gates on rarely loaded registers took 1.8 mW of clock power and 3.3 mW of register power off
(power-1). That run also showed the cost of the one feed: moving every group multiplexer onto the
earliest feed of the builder's tree left the group trees up to 0.5 ns apart in func, so the
core_clk flip-flops spread over 1.08 ns and the sign-off's clock skew read 0.625 ns, while the adc
and ring pads sat in their functional trees and made ring_clk the latest clock (2.06 ns). Keeping
the builder's feeds, which balance the functional tree, and padding only the scan clock inputs,
which switch only in shift, gave 0.315 ns of skew and 1.12 ns for ring_clk and adc_clk.

Before and after
----------------

The figures come from the sign-off runs release-1.0 and record-1.1, and the breakdowns from
``make power-report`` and ``make clock-report`` on each routed design with that run's activity and
extraction (runs, power and clock trees of release 1.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - record-1.1
   * - Power at typical, receive (mW)
     - 119.36
     - 105.54
   * - Clock cells and nets (mW)
     - 22.42
     - 12.21
   * - Registers (mW), of which clock pins
     - 48.74, 26.70
     - 45.34, 22.84
   * - Macros, combinational (mW)
     - 37.71, 10.49
     - 37.71, 10.28
   * - Clock latency, slow (ns), and its clock
     - 3.351 (ring_clk)
     - 1.901 (scan_clk1 in shift); core_clk 1.823, ring_clk 1.014, adc_clk 1.089
   * - Clock skew, slow (ns)
     - 0.216
     - 0.298
   * - Levels below a multiplexer
     - 16 to 21
     - 3 to 8
   * - Clock buffers
     - 2,245: 1,284 buf_8, 680 buf_4, 195 buf_16, 57 buf_2, 15 buf_1, 14 in the trunks
     - 2,272: 1,846 buf_2, 228 buf_8, 100 buf_4, 47 buf_16, 46 buf_1, 5 in the trunks; 24 buf_8 on the scan clock inputs
   * - Pads in the functional trees
     - 48
     - 0
   * - Clock gates
     - 55
     - 99
   * - Group edges, least of eight at slow, typical, fast (ns)
     - 1.882, 2.091, 2.217
     - 2.022, 2.177, 2.288
   * - Setup, func slow and fast (ns)
     - +0.315, +2.452
     - +0.471, +2.752
   * - Setup, shift slow and fast (ns)
     - +0.833, +2.651
     - +1.461, +2.896
   * - Hold, func slow and fast (ns)
     - +0.269, +0.049
     - +0.156, +0.054
   * - Hold, shift slow and fast (ns)
     - +0.332, +0.101
     - +0.336, +0.101

The register power fell by the clock pins of the gated registers (26.70 to 22.84 mW), and the
clock tree by the smaller leaves (internal power of the tree's cells 13.05 to 5.11 mW). The clock
wires (3.80 to 3.16 mW) and the leaves' loads changed little, as the registers are the same. The
skew is 0.08 ns above release 1.0's, whose trees were all padded to one length; it stays within the
builder's bound and the setup and hold margins grew.

.. image:: clock_release_1_1.png
   :width: 100%

The picture shows the clock nets of record-1.1 coloured by tree. The trunk comes down from the
core_clk pin to the multiplexer bank in band C, and the scan clocks come up from the south edge.
G0's tree covers band N west and middle (FIR), G1's band N east and band C east (FFT), G2's band S
(synthesis filter) and G3's the lanes in band S and C, the framer in the north-east and the ring
and BIST at the root. Against release 1.0 (runs, power and clock trees of release 1.0) the trunks
run in long straight sections with few cells, and the fanout-one chains are gone.

Not checked
-----------

exp1 to exp4 and scan-side-pads ran only the sign-off's power, slack and clocks checks, and exp1,
exp2 and scan-side-pads the project's spacing check as well. The trials at the tree stage used default activities for
their power, which compare trials but are no estimate of the block's power. Shift power was not
broken down.

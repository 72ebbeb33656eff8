Macro channels on the fixed outline
===================================

The macro slots of the floorplan were set for the first core, 2560 um wide. On the fixed core of 2598.24 um they leave these gaps between the macro columns, in die coordinates:

.. list-table::
   :header-rows: 1

   * - Gap
     - x (um)
     - Width at rows S1, S2, N1 (um)
     - Width at row N2 (um)
   * - West edge
     - 30.24 to 70.56
     - 40.3
     - 40.3
   * - Channel 1, west to middle column
     - 773.39 (855.04 at N2) to 944.16
     - 170.8
     - 89.1
   * - Channel 2, middle to east column
     - 1646.99 to 1755.36
     - 108.4
     - 108.4
   * - East strip
     - 2458.19 to 2628.48
     - 170.3
     - 170.3

This record reads whether the channels carry congestion, detours or the spread of the shift clock trees, on the routed layout of commit a8ff0a2.

Congestion
----------

The last global route of the route stage ended with 5 gcell edges over their adjusted capacity, each by one track, all with free tracks, and 0.0% of the die above what detailed routing can fill. The five lie at x 590 to 727 um and y 468 to 612 um, on the pin edge of the west S2 macro (gctx0), and the tightest area is at (1324.8, 475.2) um on the pin edge of gctx1. None lies in channel 1, channel 2 or the east strip. Usage by layer was 26% on Metal2, 27% on Metal3, 17% on Metal4, 11% on Metal5 and 14% on TopMetal1. Detailed routing ended with no violation.

Detours
-------

Each routed net's wire length was compared with its pins' half perimeter, with a short script on the routed database (not kept in the project). Over all 50,766 signal nets the routed length is 1.114 times the half perimeter. A net whose pins lie above and below a macro row must pass a gap, and 935 nets cross row S2 or row N2:

.. list-table::
   :header-rows: 1

   * - Row
     - Nets whose pins span a gap
     - Nets that must reach a gap
     - Their routed length over half perimeter
     - Their detour (mm)
   * - S2
     - 235
     - 330
     - 1.40 to 1.47 (channels 1 and 2), 1.11 (west edge)
     - 53.2
   * - N2
     - 63
     - 307
     - 1.39 to 1.63 (channels 1 and 2, east strip, west edge)
     - 63.2

Nets whose pins already span a gap are routed at 1.04 to 1.05 times their half perimeter, so a gap itself adds no detour. The 116 mm of detour of the other nets (4.3% of the 2,735 mm of signal wire) is the way round a 703 to 784 um macro to the nearest gap. It depends on how far a net's pins lie from that gap, which wider channels would not shorten, and only 45 of the 637 nets use the east strip.

Clock trees
-----------

On the same layout the latest and earliest flip-flops of each shift group lie inside the logic bands (for example the latest G0 flip-flop at (719, 1263) um in the FIR, the earliest G1 at (1886, 1040) um in the FFT), on the trees of clock gates, and not in or beside the channels. The group arrivals record gives the spread by tree.

Result
------

The channels carry neither congestion nor detours beyond the forced ones, and they do not set the spread of the group trees, so the slots stay as they are.

Gatehouse-CRX integration
=========================

Gatehouse-CRX is handed to the chip as one hard block, ``gatehouse_crx``, in IHP SG13G2. It holds 13 SRAM macros and about 56,600 cells besides decap and fill on Metal1 to TopMetal1, takes its supplies from the chip's TopMetal2 at six taps per net, and has three functional clocks, which are asynchronous to each other, and four scan clocks for the tester. The block was signed off in both modes by the recorded sign-off run named in the README, and figures below name their run. Port behaviour and the register map are specified in the Gatehouse-CRX interface specification, and the design in the Gatehouse-CRX specification.

Releases
--------

Release 1.5 (revision 0x43525804) is the current hand-off. It is laid out anew from synthesis, with the registers and functions of release 1.4, and corrects seven faults that releases 1.1 to 1.4 share (Gatehouse-CRX specification, section Release 1.5). The interface specification gives the rules of revision 0x43525804. Software that drives releases 1.1 to 1.4 must allow for their faults, which are these:

* A frame for this node cut after one to five bytes, and followed within a few cycles by whole frames for this node, can make a later write take effect although it is answered with status 0x03. A driver that retries a refused COEF_COMMIT then loads the next branch.
* An access whose crossing starts while core_rst_n is low, or within about 5.5 ring cycles after its release, can be answered 0x03 and still take effect, and a refused COEF_COMMIT can advance COEF_INDEX.
* A read that meets the assertion of core_rst_n can return status 0x01 with data 0, and a commit refused with 0x04 can return 0x01.
* When two entries leave a full receiver back to back, entries judged two and three cycles after the second one's last word are dropped, set STATUS.loss, and drop the rest of their packets.
* BIST started while samples flow filters the last sample before the stop with a coefficient word of zero, and leaves two pre-run samples in the cleared history for five frames. Entries of lane inputs that arrive just after the CONTROL write can be lost without setting STATUS.loss, or entries can be dropped that the arithmetic does not give.
* On a BLE channel that carries only noise for 50 us or more, the GFSK lane's offset estimate settles near -200 kHz, so a strong packet that follows can be missed, most often at positive carrier offsets.
* The O-QPSK lane keeps the first timing phase that passes the preamble check, so long frames from a transmitter whose chip clock is slow (-20 ppm and beyond) can be captured with wrong bits toward their end.

Release 1.5 differs from release 1.4 for the chip in these points:

* ID reads 0x43525804.
* BIST waits ten core cycles after its start for the lanes' last memory accesses, so bist_done is set at the end of the 2,824th core cycle after the first cycle, from the eleventh after the CONTROL write on, in which no entry is held or judged (interface specification, section BIST).
* The layout is new: every cell is placed and routed again by the flow, which also places the revision ties, spare islands and decap cells. The outline, the pins and their order, and the taps come from the same floorplan and power grid scripts as before. The chain and group lists come from the new scan stitch.

Release 1.4 was made by a change in metal alone on release 1.3's routed design, and it keeps release 1.3's cells, every one in its place with its master, so its base layers are release 1.3's (Gatehouse-CRX specification, section ECO of release 1.4). For the chip, it differs from release 1.3 in these points:

* ID reads 0x43525803, and CONTROL bit 2 is stop_on_loss, which stops capture while STATUS.loss is set (interface specification, sections Register map and Stop on loss). With the bit at its reset value of 0 the block behaves as release 1.3.
* Nine spare cells are in use: the flip-flop spare_x06_y07_sdfrbpq_1 holds stop_on_loss, and eight gates of islands (6, 7), (7, 7), (13, 7) and (13, 7)c form its write, read-back and the stop of each lane. Revision bit 0 is taken from its tie-high cell.
* The new flip-flop is on chain 12, in its group 3 run, between u_mbist.element[0] and u_register_ring.u_registers.cfg_channel_mask[20], so chain 12 holds 605 flip-flops and group G3 2,809. It is clocked from a free-running leaf of the G3 core clock tree.
* The views are written again from the routed database, under build/gatehouse_crx_metal, with the same names, and the chain and group lists come from the ECO stage.

Release 1.3 was made as an ECO on release 1.2's routed design and keeps release 1.2's function, revision 0x43525802, outline, pins, pin order, taps, placement and clock tree (Gatehouse-CRX specification, section ECO of release 1.3). It prepares the block for fixes in metal alone. From release 1.3 on, the base layers are held, so a later release changes only wires, vias and the connections of the cells that release 1.3 placed. For the chip, it differs from release 1.2 in these points:

* 217 islands of spare cells are spread over the standard-cell area, each with two scan flip-flops with reset (sg13g2_sdfrbpq_1), a multiplexer, two NAND2, two NOR2, two inverters, an a22oi, an a21oi, an o21ai, an XNOR2, a buffer and five tie-low cells that hold every spare input low. Their names begin with spare_x, and every standard cell lies within 129 um (Manhattan) of a spare of each kind. The spare flip-flops have their clock, reset, data and scan pins tied low and are on no chain and in no group.
* Each bit of the ID register comes from one of a pair of tie cells placed side by side (u_register_ring.u_node.u_revision.g_bit[i].u_high and .u_low), so a metal change can set a new revision value.
* The free sites hold the kit's decap cells, 142,178 of them with 4.89 nF between VDD and VSS at typical (from a simulation of the kit's cell netlist), and plain fill in the 3.1% of sites in gaps too narrow for them. They add 0.11 mW of leakage at typical.
* The views are written again from the ECO's routed database, under build/gatehouse_crx_spare, with the same names. The chain and group lists are release 1.2's.

Release 1.3's figures from its sign-off run are in the README and the ECO's run record (runs, ECO of release 1.3). A metal-only change on release 1.3 was tried on a copy and passed the frozen check with the base layers kept (runs, metal-only trial on release 1.3).

Release 1.2 (revision 0x43525802, read from the ID register) was made as an ECO on release 1.1's routed design, and it keeps release 1.1's outline, pins, pin order, taps, placement and clock tree (Gatehouse-CRX specification, section ECO of revision 0x43525802). For the chip, it differs from release 1.1 in these points:

* The register map has CHANNEL_MASK0 at 0x34 and CHANNEL_MASK1 at 0x38, and ID reads 0x43525802 (interface specification, sections Register map and Capture mask). Both masks reset to all ones, so software written for release 1.1 sees the same stream.
* The ring node no longer carries out an access that it refused with status 0x03 near the end of a core reset.
* The chain list has 112 more flip-flops in group G3, 7 on each chain, so the chains hold 602 to 605 flip-flops, and the group list gives G3 2,808 flip-flops, 175 to 176 a chain. The scan ports and waveform are unchanged.
* Every view is written again from the ECO's routed database, under build/gatehouse_crx_mask, with the same names as release 1.1's under build/gatehouse_crx. The LEF is identical to release 1.1's, byte for byte.

The figures below are release 1.1's where they were measured on it (run record-1.1). Release 1.2's figures from run record-1.2 are in the README and the ECO's run record: receive power 105.61 mW, IR drop 0.47% at the receive load and 0.79% in shift at 1.25 times, group edges at least 2.009 ns at slow, setup +0.399 ns and hold +0.072 ns.

Outline
-------

Coordinates are in um, with the origin at the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Die
     - 2658.72 by 1685.88 um, 4.482 mm\ :sup:`2`
     - record-1.1
   * - Core
     - 2598.24 by 1625.40 um at (30.24, 30.24), 430 rows of 3.78 um
     - record-1.1
   * - Utilization
     - 51.1% (cells, taps and macros over the core)
     - record-1.1
   * - Cells
     - 51,139 placed, and 13 macros
     - record-1.1
   * - Signal layers
     - Metal2 to TopMetal1, Metal1 inside the cells
     -
   * - Supply layers
     - Metal1 rails, Metal5 and TopMetal1 straps, a Metal5 and TopMetal1 ring in the 30.24 um margin
     -
   * - TopMetal2 and TopVia2
     - no shape
     -

The block's LEF view is the reference for the outline, the pins and the obstructions.

Pins
----

Every signal pin is a rectangle of 0.20 by 0.72 um on the die edge, on Metal4 on the north and south edges and on Metal3 on the west and east edges. Positions are the centres of the pins along their edge (x on the north and south edges, y on the west and east edges) in the routed layout of run record-1.1. The pin placer chose the order inside each range, and a rebuilt layout gives the same order only from the same netlist, so the LEF view decides. The netlist of release 1.1 differs from release 1.0's, and its pins moved within their ranges.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 68

   * - Edge
     - Layer
     - Range
     - Order along the edge (west to east, or south to north)
   * - north
     - Metal4
     - 922.08 and 927.84
     - core_clk, core_rst_n
   * - north
     - Metal4
     - 1663.20 to 1681.44, pitch 0.96
     - ring_out_valid, ring_in[4], ring_in[3], ring_in[6], ring_in[5], ring_in[7], ring_in[1], ring_in[2], ring_in[0], ring_clk, ring_out[7], ring_rst_n, ring_in_valid, ring_out[4], ring_out[3], ring_out[6], ring_out[2], ring_out[1], ring_out[5], ring_out[0]
   * - south
     - Metal4
     - 870.24 to 900.96
     - scan_out[0], scan_out[10] to scan_out[15], scan_out[1] to scan_out[9]
   * - south
     - Metal4
     - 923.04 to 927.84, pitch 0.96
     - scan_mode, scan_en, scan_clk0, scan_clk1, scan_clk2, scan_clk3
   * - south
     - Metal4
     - 1662.24 to 1740.00
     - scan_in[0], scan_in[10] to scan_in[15], scan_in[1] to scan_in[5] (1662.24 to 1672.80, pitch 0.96), then scan_in[6] to scan_in[9] (1737.12 to 1740.00)
   * - west
     - Metal3
     - 1037.82 to 1048.74
     - adc_rst_n, adc_q[5] to adc_q[0], adc_i[5], adc_clk (1044.54), adc_i[4] to adc_i[0]
   * - east
     - Metal3
     - 1229.34 to 1236.90
     - cap_valid, cap_ready, cap_last
   * - east
     - Metal3
     - 1238.58 to 1295.70
     - cap_data bits 17, 23, 4, 26, 5, 0, 7, 2, 15, 6, 10, 31, 8, 16, 12, 13, 18, 14, 27, 30, 11, 1, 20, 19, 29, 24, 21, 22, 28, 25, 3, 9

The four scan clock pins stand side by side so that their wires to the clock root match. The north and south ranges lie in the gaps between the macros of the outer rows (N1 and S1).

Supplies
--------

The block has one supply, VDD at 1.20 V nominal (1.08 V at the slow corner and 1.32 V at the fast one), and its ground VSS. The SRAM array supply is joined to VDD inside the block. The supply pins are the TopMetal1 straps, 6 um wide, which run north to south over the whole core and end on the ring.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 straps (x of the centre)
     - Span in y
   * - VDD
     - 75.24 to 2595.24, every 60 um (43 straps)
     - 8.24 to 1677.64
   * - VSS
     - 45.24 to 2625.24, every 60 um (44 straps)
     - 8.24 to 1677.64

TopMetal2 belongs to the chip. The block draws nothing on TopMetal2 or on TopVia2, so the chip may run TopMetal2 anywhere over the outline. The chip must not route on Metal1 to TopMetal1 inside the outline, and reaches the block's supplies only through TopVia2 at the taps below.

The chip feeds each net through six taps, three on the north edge and three on the south edge, at x = W/6, W/2 and 5W/6 of the die width W. The block takes each tap on its nearest strap of the net.

.. list-table::
   :header-rows: 1

   * - Net
     - x of the taps (um)
     - y of the taps (um)
   * - VDD
     - 435.24, 1335.24, 2235.24
     - 10.00 (south) and 1676.46 (north)
   * - VSS
     - 465.24, 1305.24, 2205.24
     - 10.00 (south) and 1676.46 (north)

These are the feed points of the block's IR-drop analysis. If the chip moves a tap, the block's sign-off configuration must take the new point and the drop must be judged again. The worst drop lies on the east-west centre line, farthest from both rows of taps.

IR drop
~~~~~~~

Static drops add across the levels of a hierarchy, the chip's from its supply pads to the taps and the block's from the taps to its cells. The specification's 2% per rail at 1.25 times the heavier load is therefore divided between the chip and the block. The block's share is taken as 1.0% of the supply (12.0 mV at 1.20 V), which covers every drop measured on it, and the chip's grid must hold each tap within the remaining 1.0% (12.0 mV) at 1.25 times the block's heavier load. The block's own sign-off judged it against the whole limit (1.6% at the load's own power), and it passes the share as well.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Load and analysis
     - Power
     - Worst drop
     - Run
   * - Receive workload, sign-off ir, typical corner, at the load's own power
     - 105.5 mW
     - 0.47% (5.63 mV)
     - record-1.1
   * - Receive workload, power view, fast corner (the worst), at 1.25 times
     - 132.9 mW at its own power
     - VDD 0.60%, VSS 0.60% (7.96 mV)
     - record-1.1, views
   * - Shift with half the scan flip-flops toggling, power view, fast corner, at 1.25 times
     - 111.1 mW at its own power
     - VDD 0.61%, VSS 0.75% (9.89 mV)
     - record-1.1, views
   * - Shift, the project's ir-shift check, typical corner, at 1.25 times
     - 
     - VDD 0.76%, VSS 0.78% (9.33 mV)
     - record-1.1, ir-shift check

The power view and the ir-shift check solve the same grid with different tools, and the ir-shift check reads the higher drops, so the share is set above its largest figure (0.78%, and 0.89% in release 1.0). The receive workload draws the more power, and shift loads the east taps more. The SRAM power in every figure comes from the macros' Liberty files, so the figures are estimates. The power view (gatehouse_crx_power.txt) gives the current through each of the six taps of each net for both loads at the slow, typical and fast corners. At the typical corner in receive the three north VDD taps carry 17.4, 17.3 and 13.7 mA and the three south ones 13.7, 13.7 and 12.9 mA.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 10 16 24

   * - Clock
     - Source
     - Frequency
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Relation
   * - core_clk
     - the chip's core clock
     - 140 MHz
     - 7.142
     - 0.2143 / 0.05
     - asynchronous to adc_clk and ring_clk
   * - adc_clk
     - the ADC, sent with its data
     - 128 MHz
     - 7.8125
     - 0.2344 / 0.05
     - asynchronous to core_clk and ring_clk
   * - ring_clk
     - the chip's register ring
     - up to 25 MHz
     - 40.0
     - 1.2 / 0.05
     - asynchronous to core_clk and adc_clk
   * - scan_clk0 to scan_clk3
     - the tester, one clock on four pins
     - 50 MHz
     - 20.0
     - 0.6 / 0.05
     - one clock, each pin 2.5 ns after the one before

The setup uncertainty is 3% of each period. Every clock is constrained with a 50% duty cycle. All crossings between the functional clocks are made inside the block through synchronizers, so the chip needs no phase relation between them. Inside the block each crossing is bounded by one core period (7.142 ns) and has no hold check. The scan clocks are used in shift only, and the functional clocks in functional mode only. The timing views carry the clock insertion delays. In run record-1.1 the mean insertion delay from the core_clk pin to its flip-flops is 1.82 ns at the slow corner and 0.79 ns at the fast one, with 0.30 and 0.20 ns between the earliest and the latest flip-flop. adc_clk and ring_clk reach theirs at 1.09 and 1.01 ns at the slow corner. In shift the mean insertion delay from each scan clock pin to its group's flip-flops is 1.83 to 1.90 ns at the slow corner. core_clk enters a sg13g2_buf_16 10 um inside its pin, so the chip's clock driver sees one cell input and a short wire (specification, section Clock distribution).

The core must run faster than the ADC, because the input FIFO takes one sample in each core cycle that holds one, except the cycle of a coefficient write. At 140 and 128 MHz the design takes 127.99 samples per 140 core cycles (run record-1.1, workload figure in runs/signoff.csv).

Port budgets
------------

The budgets below are the block's share of each interface path. An input budget of min and max says when the chip's data arrives after the reference edge. An output budget of max is the time that the chip keeps for its wire and its register's setup before the next edge, and a min of 0 is a zero hold requirement at the chip's register. Budgets against a mean arrival count from the mean clock arrival at the block's port registers, which the timing views include. The sign-off clock check, which passed in run record-1.1, holds the clock arrival at every port register close to that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 15 15

   * - Ports
     - Mode
     - Reference
     - Input min / max (ns)
     - Output min / max (ns)
   * - adc_i, adc_q
     - func
     - adc_clk at its pin
     - 0 / 3.5
     -
   * - cap_ready
     - func
     - core_clk, mean arrival
     - 0 / 3.2
     -
   * - cap_data, cap_valid, cap_last
     - func
     - core_clk, mean arrival
     -
     - 0 / 3.2
   * - ring_in, ring_in_valid
     - func
     - ring_clk, mean arrival
     - 0 / 16.0
     -
   * - ring_out, ring_out_valid
     - func
     - ring_clk, mean arrival
     -
     - 0 / 16.0
   * - core_rst_n, adc_rst_n, ring_rst_n
     - func
     - asynchronous
     - no budget
     -
   * - scan_mode, scan_en
     - func
     - static, held at 0
     - no budget
     -
   * - scan_in
     - shift
     - scan_clk3 at its pin
     - 0 / 8.0
     -
   * - scan_out
     - shift
     - scan_clk0 at its pin
     -
     - 0 / 8.0
   * - adc_i, adc_q, adc_rst_n
     - shift
     - scan_clk0, mean arrival of group G0
     - 0 / 8.0
     -
   * - core_rst_n, ring_rst_n, ring_in, ring_in_valid, cap_ready
     - shift
     - scan_clk3, mean arrival of group G3
     - 0 / 8.0
     -
   * - ring_out, ring_out_valid, cap_data, cap_valid, cap_last
     - shift
     - scan_clk3, mean arrival of group G3
     -
     - 0 / 8.0
   * - scan_mode, scan_en
     - shift
     - static, held at 1
     - no budget
     -

The ADC sends its clock with the data, so its budget counts from the adc_clk pin, and the scan ports are timed by the tester against its own clock pins. The three reset ports are asserted asynchronously and released through synchronizers, so they have no budget in functional mode. In shift they must be held high, and their budgets there only keep those paths timed.

Every port was timed with these drivers and loads, and the chip's must be no weaker and no heavier:

.. list-table::
   :header-rows: 1

   * - Ports
     - Assumed
   * - core_clk, adc_clk, ring_clk, scan_clk0 to scan_clk3
     - driven by sg13g2_buf_8
   * - every other input
     - driven by sg13g2_buf_4
   * - every output
     - 30 fF of load

In the routed layout every output is driven by a buffer and every input meets one buffer, with four exceptions: scan_mode meets two buffers, scan_clk1 and scan_clk2 meet their group's clock multiplexer, and scan_clk0 and scan_clk3 each meet a multiplexer and a buffer. The timing views give each pin's capacitance.

Resets
------

Each reset port is active low, asserted asynchronously and released through a two-stage synchronizer in its own clock, two rising edges after the port rises. Assertion needs no clock, but the release does. A reset of one domain alone leaves the other two running.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Effect
     - Unaffected
   * - core_rst_n
     - Every register but ID returns to its reset value (rx_enable 0, SAMPLE_COUNT 0). The lanes take every channel's context as zero until it is written again, and the entries held for the stream are lost. The input FIFO stays in reset until rx_enable is set again.
     - the coefficient memory, except during a BIST run, and the ring, whose frames pass as usual (an access to any register but ID answers status 0x03 during the reset)
   * - adc_rst_n
     - The input FIFO is held in reset on both sides until the reset has ended on both. Samples are discarded and STATUS.gap is set.
     - the configuration, the entries held, which continue on the stream, and the ring. SAMPLE_COUNT holds while no samples arrive.
   * - ring_rst_n
     - The ring node is cleared and any bytes inside it are lost. ring_out and ring_out_valid are 0.
     - every register, the receiver and the stream

The port behaviour in and after each reset, including the first cycles after it, is given in the interface specification, section Resets. At power-up the chip goes through these steps:

1. Start core_clk, adc_clk and ring_clk, and hold scan_mode and scan_en at 0.
2. Assert core_rst_n, adc_rst_n and ring_rst_n, and release them in any order.
3. Send the first ring frame no earlier than 4 ring_clk cycles after the later of ring_rst_n and core_rst_n rises, with ring_in_valid low in the cycle before its header. An access sent earlier can be dropped or answered with status 0x03.
4. Read ID (0x43525804 in release 1.5).
5. Run BIST as below when the memories are to be tested. The receiver itself does not need it, because the FIR and the lanes take a history or context that was never written as zero, and step 6 writes every coefficient word.
6. Load the 64 coefficient words, write BLE_ACCESS_ADDRESS, BLE_CONFIG and OQPSK_CONFIG if their reset values do not serve, set CONTROL.rx_enable and clear STATUS.gap.

After a core reset alone, steps 3 and 6 are repeated without the coefficient load, which the reset leaves in place unless it fell during a BIST run.

BIST
----

The memory BIST runs March C- on all 13 macros at core_clk (addresses 0 to 255, and 0 to 63 on coef0 and coef1). It is started and read over the ring:

1. Write CONTROL with bist_start set and rx_enable clear (0x00000002). The input FIFO is held in reset, samples from the ADC are discarded, and entries that arrive during the run are dropped.
2. Let the stream drain. The run waits until every entry held has left on the stream, as long as cap_ready is low.
3. Read STATUS until bist_done (bit 3) is 1 and bist_busy (bit 2) is 0.
4. Read BIST_FAIL. STATUS.bist_fail (bit 4) is the OR of its bits.
5. Reload all 64 coefficient words (COEF_INDEX 0, then COEF_DATA0, COEF_DATA1, COEF_DATA2 and COEF_COMMIT for each branch), set rx_enable and clear STATUS.gap.

A write reaches the core within the node's deadline, ring_clk cycle 15 of its frame. bist_done is set at the end of the 2,824th core cycle after the first cycle, from the eleventh after the write on, in which the stream is drained and no entry is judged (20.2 us at 140 MHz), and the memories are in test for 2,822 of those cycles. During the run a coefficient commit is refused with status 0x04, a second bist_start is ignored, and every other register can be accessed. At the end rx_enable is cleared, whatever was written during the run.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Content after a run
   * - STATUS
     - 0x08
     - bist_busy (bit 2) 0, bist_done (bit 3) 1, bist_fail (bit 4) the OR of BIST_FAIL
   * - BIST_FAIL
     - 0x0C
     - one bit per macro that failed: 0 hist0, 1 hist1, 2 hist2, 3 coef0, 4 coef1, 5 gctx0, 6 gctx1, 7 gctx2, 8 octx0, 9 octx1, 10 octx2, 11 cap0, 12 cap1
   * - CONTROL
     - 0x04
     - rx_enable 0

A run leaves every word of every macro at zero: the coefficients, the FIR history, the lane contexts and the capture buffer. The configuration registers keep their values. The result names the failing macro only, not its address or bit.

On the final netlist the BIST run passed with BIST_FAIL 0, and with a cell stuck at one in octx2 (and, in a second run, in coef0) it reported that macro alone (Scan test, section BIST and shift on the final netlist).

Scan shift
----------

Shift mode tests the 16 scan chains. Capture with scan_mode at 1 and scan_en at 0 is not timed and not signed off, so the hand-off supports chain shift only.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
     - Resets
   * - functional
     - 0
     - 0
     - core_clk, adc_clk, ring_clk
     - as above
   * - shift
     - 1
     - 1
     - scan_clk0 to scan_clk3
     - all three held high

Each group clock passes a plain two-input multiplexer selected by scan_mode, so scan_mode must change only while every functional and scan clock is low, to avoid a short pulse on the group clocks. scan_en is set with scan_mode before the first scan clock edge and kept static while shifting. In shift the synchronized resets are held inactive, but the reset ports still clear the synchronizer flip-flops, which lie on the chains, so the reset ports must stay high. After shift, with scan_mode back at 0, scan_out reads 0.

The tester drives its 50 MHz clock on the four scan clock pins, 2.5 ns apart, so that the eight edges of a cycle lie evenly 2.5 ns apart, and each pin clocks one group of flip-flops. Every chain runs from group G3 to group G0, so the later clocks feed the earlier ones and the stagger adds hold margin at each group boundary. The stagger exists to spread the tester's peak current. The specification asks for at least 1.5 ns between the latest flip-flop of one group and the earliest of the next, and the block is held to 1.6 ns, which leaves 0.1 ns for skew between the four scan clock pins. The chip's wiring from its test pads to these pins must therefore match within 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Time in the 20 ns cycle
     - Tester
   * - 0, 2.5, 5.0 and 7.5 ns
     - scan_clk0, scan_clk1, scan_clk2 and scan_clk3 rise
   * - 10, 12.5, 15.0 and 17.5 ns
     - scan_clk0 to scan_clk3 fall
   * - 7.5 to 15.5 ns
     - scan_in changes, and then holds until 7.5 ns of the next cycle
   * - 12 to 20 ns
     - scan_out is strobed

The order of the clocks must never be reversed, because a flip-flop clocked after its predecessor on a chain takes the bit that was just shifted in. The chain shift simulation drives scan_in at 9 ns and strobes scan_out at 19 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Scan clock
     - Units
     - Flip-flops
   * - G0
     - scan_clk0
     - input FIFO, FIR, first radix-2\ :sup:`2` stage of the FFT
     - 2,151
   * - G1
     - scan_clk1
     - rest of the FFT, bin dispatch
     - 2,055
   * - G2
     - scan_clk2
     - synthesis filter
     - 2,647
   * - G3
     - scan_clk3
     - both lanes, capture framer, register ring, memory BIST
     - 2,696

A chain of length L shows on scan_out[k] the bit that entered scan_in[k] L cycles before. The 16 chains hold 595 to 598 flip-flops (run record-1.1, chain check), so 598 shift cycles fill every chain.

.. list-table::
   :header-rows: 1

   * - Edges at the flip-flops
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - G0 rise to G1 rise
     - 2.127
     - 2.256
     - 2.333
   * - G1 rise to G2 rise
     - 2.063
     - 2.234
     - 2.334
   * - G2 rise to G3 rise
     - 2.064
     - 2.217
     - 2.297
   * - G3 rise to G0 fall
     - 2.150
     - 2.289
     - 2.320
   * - G0 fall to G1 fall
     - 2.093
     - 2.234
     - 2.315
   * - G1 fall to G2 fall
     - 2.091
     - 2.254
     - 2.335
   * - G2 fall to G3 fall
     - 2.049
     - 2.200
     - 2.288
   * - G3 fall to G0 rise
     - 2.022
     - 2.177
     - 2.290

These are the spacing check's figures for run record-1.1, against 1.6 ns at every corner.

Chain and group lists
~~~~~~~~~~~~~~~~~~~~~

Both lists are plain text with fields separated by single spaces, and a line that begins with # is a comment. Instance names are written as in the DEF, with brackets escaped. The chain list (scan_chains.txt) has one line per scan flip-flop, sorted by chain and by position.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - chain
     - chain number, 0 to 15, fed from scan_in[chain]
   * - position
     - place on the chain, 0 at scan_in, the last position driving scan_out[chain] through its AND gate with scan_mode
   * - group
     - G0 to G3
   * - instance
     - the flip-flop's instance name

The group list (scan_groups.txt) has one line per group.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - group
     - G0 to G3
   * - scan_clock
     - the scan clock pin of the group
   * - flip_flops
     - scan flip-flops in the group
   * - per_chain
     - the fewest and the most of them on one chain, as in 134-135
   * - multiplexers
     - the group's clock multiplexer instances, separated by commas

Hand-off views
--------------

``make views`` writes the views from the final routed database into build/gatehouse_crx/views. Each Liberty view is a timing model of one mode and corner, and its library name is its file's base name (gatehouse_crx_func_slow, for example).

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 20 16

   * - View
     - File
     - Mode
     - Corner
     - Target
   * - Abstract
     - gatehouse_crx.lef
     - both
     - none
     - ``make views``
   * - Timing, functional
     - gatehouse_crx_func_slow.lib, gatehouse_crx_func_typ.lib, gatehouse_crx_func_fast.lib
     - func
     - slow, typical, fast
     - ``make views``
   * - Timing, shift
     - gatehouse_crx_shift_slow.lib, gatehouse_crx_shift_typ.lib, gatehouse_crx_shift_fast.lib
     - shift
     - slow, typical, fast
     - ``make views``
   * - Constraints
     - gatehouse_crx_func.sdc, gatehouse_crx_shift.sdc
     - one each
     - all
     - ``make views``
   * - Parasitics
     - gatehouse_crx_slow.spef, gatehouse_crx_typ.spef, gatehouse_crx_fast.spef
     - both
     - slow, typical, fast
     - ``make views``
   * - Netlist
     - gatehouse_crx.v, without supplies
     - both
     - none
     - ``make views``
   * - Netlist with supplies
     - gatehouse_crx.pg.v, with VDD and VSS, fill cells left out
     - both
     - none
     - ``make views``
   * - LVS netlist
     - gatehouse_crx.cdl, which includes the kit's cell and SRAM netlists by their installed paths
     - none
     - none
     - ``make views``
   * - Power
     - gatehouse_crx_power.txt, power, leakage and the current of each tap, and the drop at 1.25 times
     - receive and shift loads
     - slow, typical and fast (fast is the worst)
     - ``make views``
   * - Layout
     - build/gatehouse_crx/gatehouse_crx.gds
     - none
     - none
     - ``make gds``
   * - Chain and group lists
     - build/gatehouse_crx/scan_chains.txt, build/gatehouse_crx/scan_groups.txt
     - shift
     - none
     - ``make stitch``

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM macros
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The kit has no SRAM Liberty at -40 C, so the fast views take the macros at -55 C. The CDL names the kit's netlists by the paths of the installation that built it, so the chip's LVS must read the same kit or have those paths changed. Sign-off's LVS compared the GDS with the routed netlist and passed in runs record-1.1 and record-1.2, for both releases.

Not checked
-----------

These were not run or not judged for the hand-off:

* The kit's extra DRC decks are left out of the sign-off run, as at a release of this size. They were run on their own on the layouts of release 1.0, release 1.1 and release 1.2, all six clean each time (runs, extra DRC decks).
* Capture-mode timing (scan_mode 1, scan_en 0) was not signed off.
* The chain shift and BIST simulations of the final netlist ran without timing. Timing in shift rests on static timing at the slow, typical and fast corners.
* The tester's peak current in shift was not simulated. The group edge spacing stands in for it.
* Only static IR drop was judged. Dynamic drop and the current density in the straps were not checked.
* The three SPEF views are one nominal extraction, while sign-off times its slow and fast corners with RC 12% above and below it. The typical timing models were not compared with the flat timing.
* The LVS netlist was read by netgen with the kit's netlists but was not run through an LVS against the GDS.
* The timing models' delay arcs carry no derate, and their checks carry the block's 5%, so the chip derates the models' arcs as its own cells.
* The latency and context write-back checks ran on the RTL only.
* Reset pulses shorter than those of the benches (130 ns and more) were not simulated.

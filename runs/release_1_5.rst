Release 1.5: the seven corrections laid out from synthesis
==========================================================

Release 1.5 (revision 0x43525804) corrects seven faults of releases 1.1 to 1.4 (Gatehouse-CRX specification, section Release 1.5). The corrections touch the ring node, the register file, the capture framer, the BIST unit, the FIR and both lanes. Release 1.3's spares hold two scan flip-flops and a dozen gates an island, and the lanes' corrections alone add about 70 cells and 6 flip-flops of new arithmetic in two units, so a metal change was not tried, and the design was laid out again from synthesis. The sources took release 1.4's patches in place, and the flow took over release 1.3's revision ties, spare islands, decap and fill as stages of its own.

Faults and corrections
----------------------

Each fault was first shown on the sources of release 1.4 by a test that fails there, and each test passes on the corrected sources. The unit benches were extended by the units' authors, and the top-level bench by authors who wrote none of the RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Correction
     - Failing before, passing after
   * - A frame for this node cut after one to five bytes breaks later accesses: writes answered 0x03 took effect.
     - A cut frame kept its slot, so a third header took it, and the cut frame's header then cleared the new frame's slot flags at the output end; the access ran without being marked done.
     - A cut frame frees its slot in the cycle after the gap; only frames with all data bytes keep one. A request with no acknowledge 6 ring cycles after it rose is withdrawn.
     - ring_tb: 199 errors before. Bench config run, cut sequences: "cut after 1 bytes, 1 idle cycles, 0 before the write: frame 2 ended with status 03" (64 errors).
   * - A request that stood through a core reset was served after it.
     - armed was set while the core-side synchronizer, cleared by the same reset, still read req as 0.
     - The core side takes requests from the third core edge after its release.
     - Bench core_reset run, bursts around the assertion: "BLE_ACCESS_ADDRESS reads 00005003 after the burst" (55 errors).
   * - A read that met a core reset assertion returned 0x01 with data 0.
     - ack_refused and ack_data were cleared by the core reset after the node's first stage had taken ack.
     - The two registers have no reset and load only when an access is carried out.
     - Bench core_reset run: "read with core reset 2.00 ring cycles after its crossing: status 01, data 00000000" (17 of 17 steps).
   * - After two entries left a full receiver back to back, entries judged in e + 2 and e + 3 were dropped.
     - The occupancy fell only when the stream issued its next buffer read, which waited for the holding register.
     - The count covers the stream stage and falls at the edge that takes an entry's last word; the stream reads ahead.
     - framer_tb: 221 errors. Bench room case: "START of channel 29 judged at edge 65138 stored 0, expected 1".
   * - BIST took the memories with receive-path accesses pending.
     - crx_mbist switched as soon as the stream was empty; the FIR advances only in slots, and the lanes read their contexts after the macros were held.
     - BIST samples the stream only from the tenth cycle after the start; the FIR reads its last sample's branch again once the FIFO leaves reset.
     - mbist_tb: 23 errors. Bench bist_traffic case: "channel 1 entry 0180000100003d40 not expected"; its trials alone: "loss: register 0008 reads 00000029, expected 00000002".
   * - Strong BLE packets after quiet time were lost.
     - Idle bins quantize to four points whose half-turn steps read as -128 both ways, pulling the offset to about -200 kHz.
     - A quiet sample (in_re and in_im in -32 to 31) feeds zero frequency to the offset update.
     - Lane unit case gfsk_quiet. Bench gfsk_quiet case: "channel 3 packet sent at sample 6400 of segment 0 never captured" (4 packets).
   * - Long 802.15.4 frames from a slow transmitter came out with wrong bits.
     - The lane kept the first timing phase that passed the preamble, with no timing correction.
     - The better of the two phases is chosen at the preamble, and timing is tracked by moving the locked phase one sample after a net eight early or late votes.
     - Lane unit case oqpsk_drift. Bench oqpsk_drift case: "channel 53 packet sent at sample 872 of segment 0 captured with bit 6 wrong".

Measured on the reference model through the whole receive chain (model/quiet_channel.py and model/oqpsk_drift.py, fixed seeds), before and after:

.. list-table::
   :header-rows: 1

   * - Input
     - Release 1.4 arithmetic
     - Release 1.5 arithmetic
   * - BLE, 20 LSB, after 50 us of 0.3 LSB noise, +150 kHz
     - 29 of 80 captured
     - 80 of 80
   * - BLE, 20 LSB, after 150 us of 1 LSB noise, +150 kHz
     - 68 of 80
     - 80 of 80
   * - 802.15.4, 127-octet PSDU, 16 channels, -30 ppm, -72 kHz
     - 45 of 80 with every bit right
     - 80 of 80
   * - 802.15.4, as above, -40 ppm, -96 kHz
     - 37 of 80
     - 80 of 80

Layout
------

The flow builds the design from synthesis in the stages of the Gatehouse-CRX specification, section Layout stages. Release 1.3's ECO scripts became the last two stages: the spare islands, decap and fill are placed on the sites that the timing ECO leaves free, and their tie nets are routed in detail. The 32 revision tie pairs are held from the start of placement and set side by side near the ring node's slot data registers. A whole build from synthesis to GDS takes about two minutes at 8 threads on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - flow-1.5
     - Release 1.4's sources with the patches in place, before the corrections, at 4 threads, on a working branch
     - ``signoff run ... --only slack,electrical,placement,routing``: 42/42, 19/19, 3/3 and 6/6 items. Setup +0.367 ns and hold +0.070 ns at the sign-off's corners. ``make ci`` passed 6 of 6 steps in 15 minutes. No constraint or flow change was needed for the merged sources.
   * - integ-1
     - flow-1.5 with the ring, framer, BIST and GFSK lane corrections, at 4 threads, in a scratch merge of two working branches
     - Routed with setup +0.452 ns and hold +0.106 ns in the flow's own timing at slow and fast. ``--only lock,design,crossings,structure,equiv,rtl,sdc,constrained,exceptions`` passed every group, the crossings with the new waiver of ack_refused and ack_data.
   * - record-1.5
     - Release 1.5, all seven corrections, with the bench cases of the ring and capture buffer corrections
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: SIGNOFF PASS and 12 of 12 project checks, in 48 minutes
   * - release-1.5
     - Release 1.5, the bench cases of all seven corrections
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: SIGNOFF PASS under the release bars, the record check 16 of 16 items, and 12 of 12 project checks, in 49 minutes. The same routed DEF as record-1.5 (sha256 32da879d...), and every figure of the report the same but the bench's simulation time.

   * - record-1.5b
     - Release 1.5 as landed (commit 9eab54c), the sources of release-1.5 with the config run's twelve cut reads
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout: SIGNOFF FAIL, every check passed but gatesim (23 of 24 items), and 12 of 12 project checks, in 93 minutes. The same routed DEF as record-1.5, and the same 14 recorded figures.
   * - release-1.5b
     - As record-1.5b, with the tools' time-outs doubled (commit e1d7fa7)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: SIGNOFF PASS under the release bars, the record check 16 of 16 items, and 12 of 12 project checks, in 100 minutes. The same routed DEF and recorded figures as record-1.5b.

The commits of runs flow-1.5, integ-1, record-1.5 and release-1.5 stood on working branches and in a checkout that were lost with their build machine before they landed. The same sources landed as commits 5bb71cc to 9eab54c, with the config run's cut reads, and runs record-1.5b and release-1.5b repeated the sign-off from them.

The thread count changes the layout: integ-1's routed DEF at 4 threads differs from the 8-thread build that make runs by default, so only runs at 8 threads are compared byte for byte.

Runs record-1.5 and release-1.5
-------------------------------

Run release-1.5 differs from record-1.5 only in the record check and in three more bench cases (gfsk_quiet, oqpsk_drift and bist_traffic), which left coverage and the mutant draw as they were. Lines of run record-1.5:

::

    PASS  slack        42 of 42 items passed, 96 s
    PASS  crossings    10 of 10 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  bench        17 of 17 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  power        5 of 5 items passed, 735 s
    PASS  lvs          11 of 11 items passed, 882 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1232 s
            note: survivor 26 (all): rtl/crx_fft_butterfly.sv:85: 'in_position == 6'(SPAN)' inverted ...
            note: survivor 104 (control): rtl/crx_pfb_fir.sv:73: '~reread' stuck at 1, in the logic of u_bin_dispatch.slot
    PASS  ir           2 of 2 items passed, 1297 s
    PASS  routing      6 of 6 items passed, 1501 s
    PASS  gatesim      24 of 24 items passed, 2017 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gatehouse_crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    12 passed, 0 failed

and of run release-1.5:

::

    PASS  bench        17 of 17 items passed, 544 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1442 s
    PASS  gatesim      24 of 24 items passed, 2022 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gatehouse_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (record-1.4)
     - Release 1.5 (record-1.5 and release-1.5)
   * - Setup, func at slow
     - +0.249 ns
     - +0.534 ns
   * - Setup, shift at slow
     - +1.405 ns
     - +1.545 ns
   * - Hold, func at fast
     - +0.089 ns
     - +0.099 ns
   * - Hold, shift at fast
     - +0.081 ns
     - +0.102 ns
   * - Receive power at typical
     - 105.76 mW
     - 106.41 mW
   * - Clock power at typical
     - 12.27 mW
     - 12.64 mW
   * - Clock latency at slow
     - 1.93 ns
     - 2.26 ns (scan_clk0 in shift)
   * - Cells after synthesis, placed
     - 40,077; 56,547
     - 40,432; 56,626
   * - Flip-flops on the chains
     - 9,662
     - 9,681
   * - Utilization
     - 52.9%
     - 53.0%
   * - Least group edge at slow, typical, fast
     - 1.988, 2.155, 2.276 ns
     - 1.949, 2.164, 2.279 ns
   * - Hold buffers
     - 1.33%
     - 1.43%
   * - IR drop, receive and shift at 1.25 times
     - 0.47%; 0.77% and 0.79%
     - 0.50%; 0.726% and 0.735%
   * - Spare reach
     - 129.0 um
     - 131.7 um (buf)
   * - Views read back
     - 10.4 ps
     - 12.7 ps (scan_out[5], shift slow)
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.86%, 99.62%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

The worst func path is no longer release 1.4's lane 1 enable through two spares, since stop on loss is now synthesized with the rest. The power rose by 0.65 mW, of which the spare islands and the decap cells, now placed by the flow on a new layout, and the lanes' new registers are the likely share; no breakdown was run. Coverage fell below 100% because the ring node's shorter withdrawal no longer lets the core_reset run leave two slots ready, and no run of the bench cuts a read while it crosses (Verification, section Release 1.5's draw).

Runs record-1.5b and release-1.5b
---------------------------------

Run record-1.5b, on the landed commits and on this build machine, built the same routed DEF as record-1.5 (sha256 32da879d...) and wrote the same 14 figures to runs/signoff.csv. Every check passed but one:

::

    FAIL  gatesim      23 of 24 items passed, 3390 s
            fail final/test=stop,watchdog_us=12000,then=mask: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL gatehouse_crx (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record
    12 passed, 0 failed

The stop run covers 12 ms of bench time. The other runs' logs gave the final netlist's speed as 6.3 to 8.8 us of bench time a second, against 68 to 118 on the synthesized netlist, so the stop run needs about 27 minutes on the final netlist, past the netlist simulation's 20-minute time-out. The synthesized netlist's stop runs passed in 3.5 minutes. The bench and the design were left as they were, and the sign-off configuration sets ``patience = 2``, which doubles every tool's time-out and changes no bar (commit 2b774f0). A CI run beside it on the same machine slowed the first half of the run, which took 93 minutes in all.

Run release-1.5b, with the doubled time-outs, passed:

::

    PASS  bench        17 of 17 items passed, 666 s
            note: the runs took 129 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 2631 s
    PASS  gatesim      24 of 24 items passed, 3625 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gatehouse_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    12 passed, 0 failed

The four seeds of the stop run took 1,515 to 1,542 s each on the final netlist. The routed DEF and every recorded figure are those of record-1.5 and record-1.5b, and so are the figures of the table above, but coverage:

.. list-table::
   :header-rows: 1

   * - Figure
     - record-1.5 and release-1.5
     - record-1.5b and release-1.5b
   * - Coverage, lines and branches
     - 99.86%, 99.62%
     - 100% (1,382 of 1,382), 99.81% (529 of 530)
   * - Branch not reached
     - two, in the ring node
     - one: the launch of the older of two ready slots (rtl/crx_ring_node.sv, line 292)
   * - Bench runs on the RTL, in all
     - 53 s
     - 114 s (beside a CI run) and 129 s

The config run's twelve cut reads reach the release of a slot while its read is crossing. The bench took more than twice as long on this machine as on the earlier one.

On the earlier build machine CI (``.ci/run`` with an empty HOME, in a clean clone of the lost checkout, with the equivalence job started from reset and the config run's cut reads) passed 6 of 6 steps in 8 minutes 51 seconds; before the equivalence job named the reset, the same steps passed but equivalence, which stopped undecided (tools/README.rst, section Equivalence from reset).
On this machine CI of commit 9eab54c, beside run record-1.5b, passed 6 of 6 steps in 28 minutes 37 seconds. CI of commit e1d7fa7 alone passed 6 of 6 steps in 26 minutes, of which the function step took 18 and the flow, equivalence, early, layout and chain steps 8; commit 427970d runs the function step beside the others, and CI of commit bdf6e47 (``.ci/run`` with an empty HOME, in a clean clone, alone on the machine) then passed 6 of 6 steps in 13 minutes 3 seconds.

Not run: the kit's extra DRC decks (left out of the release configuration, as before), ``make power-report`` and ``make clock-report``.


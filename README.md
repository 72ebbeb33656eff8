Gatehouse-CRX
=============

Gatehouse-CRX is the receiver baseband of a capture chip for protocol analyzers and multi-radio gateways. It takes 6-bit I/Q samples at 128 MS/s from an outside ADC, splits the 2.4 GHz band into 64 channels of 2 MHz with a polyphase filter bank, demodulates all 40 BLE channels and all 16 IEEE 802.15.4 channels in two time-shared lanes, and writes every detected packet, with its channel and timestamp, into a capture buffer that the chip drains as a 32-bit valid/ready stream. A daisy-chained register ring on its own clock configures it, loads the filter coefficients and starts the memory BIST.

The block is one flat level, `gatehouse_crx`, in IHP SG13G2: a 140 MHz core clock, 13 SRAM macros, 56,626 placed cells in release 1.5 besides decap and fill, of which 3,234 spare and 1,155 tie cells form 231 spare islands, and full scan on 16 chains with four staggered shift clocks.

![routed layout of release 1.5](runs/routed.png)

The picture shows release 1.5's routed layout: standard cells coloured by unit, each macro by its instance name, and the spare islands and decap cells among the grey sites.

Status
------

**Release 1.5 is the current hand-off, signed off under the release bars: revision 0x43525804, commit e1d7fa7, run release-1.5b.** Run release-1.5b (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of e1d7fa7) gave SIGNOFF PASS, with the record check holding its figures within 2% of run record-1.5b's, and all twelve project checks passed, in 100 minutes. Run record-1.5b (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 9eab54c) built the same routed DEF (sha256 32da879d...) and passed all twelve project checks and every check of the sign-off command but one: its simulation of the stop run on the final netlist met the tools' 20-minute time-out, so the run gave SIGNOFF FAIL; commit 2b774f0 doubles the time-outs (runs/release_1_5.rst). The commits after e1d7fa7 change documents, run records and the order of CI's steps (commit 427970d, which passed CI in 13 minutes), and the README's figures come from run release-1.5b.

Release 1.5 (revision 0x43525804) corrects seven faults that releases 1.1 to 1.4 share, in the register ring, the capture buffer, the start of BIST and both lanes, and it is laid out anew from synthesis, because the corrections need more logic than release 1.3's spare cells can carry in metal (Gatehouse-CRX specification, section Release 1.5). It keeps the registers and functions of release 1.4, and the flow places release 1.3's revision ties, spare islands and decap cells itself. The sources hold release 1.4's RTL, model, cases and bench with the corrections. The design review of the changed specification gave findings Q1 to Q5 (doc/design_review.rst).

Releases 1.1 to 1.4 stay as built. They were signed off under the release bars at commit 1ebd308 (run release-1.4b, runs/signoff.rst), and `make signoff` at that commit still builds them: release 1.1 from synthesis, releases 1.2 to 1.4 as ECOs on it. Their ECO scripts and patches stay in eco/ and their sign-off configurations in signoff/ (gatehouse_crx_mask, gatehouse_crx_spare, gatehouse_crx_metal), outside the current Makefile and CI, and run only at that commit. Releases 1.1 to 1.4 have these faults, which release 1.5 corrects (doc/integration.rst, section Releases, says what software must allow for):

| Fault of releases 1.1 to 1.4 | Seen |
|---|---|
| A frame for this node cut after one to five bytes, followed closely by whole frames | a later write is carried out but answered 0x03 |
| A request that stood through a core reset | served after the release although answered 0x03 (with release 1.1's own refused-slot fault besides) |
| A read that meets a core reset assertion | status 0x01 with data 0 |
| Two entries leaving a full receiver back to back | the freed place counted two cycles late; entries dropped and STATUS.loss set |
| BIST started while samples flow | the last sample filtered with a zero coefficient word, pre-run samples in the cleared history, lane entries lost without STATUS.loss |
| A quiet BLE channel | the GFSK lane's offset estimate settles near -200 kHz; strong packets after it are lost, mostly at positive offsets |
| Long 802.15.4 frames from a slow transmitter | captured with wrong bits toward their end (5 to 10 of 16 at -30 ppm) |

Targets and results
-------------------

Figures are from run release-1.5b (runs/release_1_5.rst), on release 1.5's design; the release 1.4 column is from run record-1.4 (runs/eco_metal.rst).

| Target (specification, or a release goal) | Limit | Release 1.5 | Release 1.4 | Check |
|---|---|---|---|---|
| Setup, func and shift, slow 1.08 V 125 C, 5% OCV, extracted | >= 0 | +0.534 ns (func); shift +1.545 ns | +0.249 ns; shift +1.405 ns | sign-off slack |
| Hold, func and shift, slow and fast | >= 0 | +0.099 ns (func, fast); shift +0.102 ns | +0.089 ns; shift +0.081 ns | sign-off slack |
| Receive power at typical (release 1.1 goal) | <= 107.4 mW | 106.41 mW, of which leakage 0.124 mW | 105.76 mW | sign-off power and goals |
| Clock power at typical, receive (release 1.1 goal) | <= 16.8 mW | 12.64 mW | 12.27 mW | sign-off power and goals |
| Clock latency at slow (release 1.1 goal) | <= 2.5 ns | 2.26 ns (scan_clk0 in shift); core_clk 1.98 ns | 1.93 ns | sign-off clocks and goals |
| Throughput | 128 samples per 140 core cycles (goal 127.9) | 127.99 | 127.99 | bench, workload run |
| Latency, a frame's first sample to its first bin at the lanes | <= 96 slots | 92 (BLE); the 802.15.4 path is fixed at 156 to 171 slots by channel | same | `make check-latency` on the RTL |
| Context write-back after its read, no bypass | <= 8 cycles | 4 (GFSK), 5 (O-QPSK) | same | `make check-context` on the RTL |
| Shift group edges at the flip-flops, every corner | >= 1.5 ns (layout aim 1.6 ns) | at least 1.949, 2.164 and 2.279 ns at slow, typical and fast | 1.988, 2.155, 2.276 ns | `make check-spacing` |
| Hold buffers | < 10% of cell area | 1.43% (1,328 cells) | 1.33% | `make check-hold-buffers` |
| Static IR drop per rail at 1.25 x the heavier load | 2% (1.6% at the receive workload's own power) | receive 0.50%; shift 0.726% (VDD) and 0.735% (VSS) at 1.25 times | 0.47%; 0.77% and 0.79% | sign-off ir; `make check-ir-shift` |
| Scan chains | 16, lengths within 5% | 16 of 603 to 607 flip-flops (spread 0.7%); 462 spare flip-flops on none | 602 to 605 | `make check-chains` |
| Chain shift and BIST simulations on the final netlist | pass | both pass | both pass | `make check-shift`, `make check-bist` |
| Spare reach, each kind, from every standard cell (plan) | <= 150 um | at most 131.7 um (buf) | 129.0 um | `make signoff-reach` |
| Utilization | 52% at RTL freeze | 53.0% | 52.9% | sign-off placement |
| Cells (first estimate about 34,000) | planned-size bar 68,000 (limits) | 40,432 after synthesis; 56,626 placed | 40,077; 56,547 | sign-off size |
| Testbench on the RTL | all runs pass | 12 of 12; coverage 100% of lines and 99.81% of branches; mutants 29 of 30 and 19 of 20 | 12 of 12; 100%; 29 of 30 and 18 of 20 | sign-off bench, coverage, mutants |
| Testbench on the synthesized and final netlists | all runs pass | 24 of 24 items | pass | sign-off gatesim |
| Hand-off views read back | models within 20 ps of the routed design's port timing | largest difference 12.7 ps | 10.4 ps | `make check-views` |

TAPS, the FIR's taps per branch, is 6, the setting from 6 to 8 that brings the cell count nearest the first estimate (runs/synthesis.rst). The 96-bit coefficient word holds at most 8 taps.

Open items
----------

Nothing is open in the sign-off configuration (signoff/pending is empty). These weaknesses are known and written down:

* One branch of the ring node is not reached by the top-level bench (coverage 99.81% of branches in run release-1.5b): the older of two ready slots launched first. It needs the older slot still ready when the next header takes the other slot, which a running core never allows, so the rule that the older slot goes first is not checked at the ports.
* Mutant 104 (the FIR's slot not held off by its repeated read after BIST) survives. The FIFO gives its first sample at least two cycles after it leaves reset, and the repeated read comes in the first of them, or one cycle later behind a coefficient write, so a slot never meets it; no proof was run. Mutant 26 is the earlier mutant 25, proved equivalent by the project's own script (doc/verification.rst, section Mutants and coverage).
* The GFSK lane's quiet rule (in_re and in_im within -32 to 31) also holds the offset of a packet so weak that its bins stay inside that bound, about half an LSB at the ADC, so such packets at 100 to 150 kHz offset are lost where release 1.4 kept some (review finding Q4). Channels whose noise lies above the bound still move the offset by 20 to 70 kHz, and a few strong packets (3 of 1,120 in the lane measurement) keep one or two wrong payload bits when the offset follows long runs of equal bits.
* The O-QPSK lane's timing tracking is tested in the bench on 24-octet frames from a transmitter 40 ppm slow; maximum-length frames from -40 to +40 ppm are measured on the reference model only (O-QPSK lane specification, section Detection). The drift table stops at 40 ppm, although a receiver's own reference can add as much again.
* BIST waits a fixed ten cycles for the lanes' last accesses, which depends on the lanes' pipeline depth. A BIST start answered 0x03 because a core reset met it can have cleared the memories when the ring clock is below about 10 MHz (review finding Q2); the benches run the ring clock at 25 MHz only.
* The ring node's withdrawal after 6 ring cycles relies on a running core answering well within them, which holds at 25 MHz against 140 MHz.
* CI's equivalence proof of the stitched netlist starts from the three resets and lets the register file's ack_refused and ack_data, which have no reset, hold any value after them; without that the search stopped undecided on release 1.5 (tools/README.rst, section Equivalence from reset). The sign-off command's own equivalence and RTL checks passed on the synthesized and final netlists.
* The bench's runs take about two minutes together on the RTL on this build machine (129 s in run release-1.5b), over the 40 s above which the sign-off command notes that gatesim and mutants slow down. The final netlist simulates about eleven times slower than the synthesized one, so the stop run (12 ms) needs about 27 minutes there, and the sign-off configuration doubles the tools' 20-minute time-out (`patience = 2`).
* The stop case does not try a START of the other lane in the cycle of a drop, nor pin the first cycle in which a START can be discarded after a drop.
* The layout flow and the project's own timing checks read the kit's Liberty files, whose input pins carry a capacitance range; the sign-off command reads the flow platform's copies, which give nominal values. The flow is therefore pessimistic against the sign-off by about 0.1 ns of setup slack.
* The spares' tied inputs and open outputs are not listed for the structure check: the check finds nothing on them, and an [[allow]] entry that matches nothing fails.
* The kit's extra DRC decks are left out of `make signoff` (`[decks] extra_rules = false`, as a release does above 10,000 cells). They were run on the layouts of releases 1.0 to 1.4 (runs/extra_decks.rst), and not on release 1.5.
* The decoupling figure of release 1.3 (4.89 nF) is the decap cells' device capacitance from the kit's cell netlist; wiring and well capacitance are not counted, and no dynamic supply noise analysis was run.
* The synthesis filter's interpolator leaves an image of about -15 dB for tones 0.5 MHz off a channel centre (review finding C2).
* The 802.15.4 path cannot meet 96 slots with a streaming FFT (review finding R5); its latency is fixed per channel instead.
* The views' three SPEF files are one nominal extraction; the sign-off command scales RC 12% up and down at its slow and fast corners (runs/handoff_views.rst).
* The layout tool does not take the SRAMs as macros in the constraints' mean-arrival helper, so the layout stages count the shift budgets of the G0 ports from an SRAM clock pin; sign-off and the constraint views count them from a flip-flop (tools/README.rst).
* The macros' power, a third of the block's, rests on the SRAMs' Liberty energy per access and is an estimate.
* The block is one flat level, so flat timing across a hierarchy does not apply.

Building
--------

The project needs the IHP SG13G2 kit (`PDK_ROOT`), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) with the step each runs, the open tools OpenROAD, OpenSTA, KLayout and Verilator, `patch`, Python 3 with numpy for the reference model, and the installed `signoff` command, which is the project's sign-off. `build/` holds every result and starts empty.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement and scan stitching, the equivalence check of the stitched netlist, sign-off's early constraint checks, and the layout and chain checks. |
| `make` | Release 1.5's routed design, GDS, and chain and group lists under build/gatehouse_crx. |
| `make stitch` | Synthesis, floorplan, scan swap, power grid, placement and scan stitching. |
| `make cts route eco spare gds` | Clock tree, routing, the timing ECO, the spare islands, decap and fill with their detailed route, and the merged GDS (Gatehouse-CRX specification, section Layout stages). |
| `make views` | The hand-off views under build/gatehouse_crx/views (doc/integration.rst lists them); the power view needs the workload activity of a sign-off run. |
| `make check-views` | Reads the views back: the timing models against the routed design, the LEF in the layout tool and against the GDS, the LVS netlist in netgen. |
| `make checks` | The project's reset, latency and context checks on the RTL. |
| `make signoff` | Every stage, the sign-off command on signoff/gatehouse_crx.toml, then the project's twelve checks (chains, shift, BIST, reset, latency, context, group spacing, hold buffers, IR in shift, layout, views and spare reach); passes only when the command gives SIGNOFF PASS and every check passes. `SIGNOFF_FLAGS=--record` or `--release` is passed to the command. |
| `make power-report clock-report clock-picture` | After `make signoff`: receive power by class, unit and scan group, each clock tree's levels, cells, gates and latency at slow and fast, and a picture of the clock nets. |
| `make routed-picture` | The layout picture above. |
| `python3 model/make_cases.py` | Regenerates the testbench cases from the reference model. |

Hand-off
--------

[doc/integration.rst](doc/integration.rst) is the reference for chip integration: the outline and pin map, the supplies and taps with the block's share of the IR-drop limit, the clocks, port budgets and resets, the scan shift waveform, the BIST procedure, and each hand-off view with the mode and corner it covers. Every file below is built from the checkout under build/gatehouse_crx, and `make signoff` builds all of them.

| File | Content | Built by |
|---|---|---|
| gatehouse_crx.gds | the layout, cells and SRAMs merged | `make gds` |
| views/gatehouse_crx.cdl | LVS netlist, one subcircuit with VDD and VSS, the kit's netlists by their installed paths | `make views` |
| views/gatehouse_crx.v, views/gatehouse_crx.pg.v | netlists without and with supplies, fill left out | `make views` |
| views/gatehouse_crx.lef | abstract with pins, the supply pins under the taps, Metal1 to TopMetal1 blocked | `make views` |
| views/gatehouse_crx_func_slow.lib to views/gatehouse_crx_shift_fast.lib | timing models of func and shift at slow, typical and fast | `make views` |
| views/gatehouse_crx_func.sdc, views/gatehouse_crx_shift.sdc | constraints of each mode | `make views` |
| views/gatehouse_crx_slow.spef, _typ.spef, _fast.spef | parasitics | `make views` |
| views/gatehouse_crx_power.txt | power, leakage, tap currents and drop at 1.25 times, receive and shift, each corner | `make views`, after the sign-off |
| scan_chains.txt, scan_groups.txt | chain and group lists | `make stitch` |

The BIST description is in doc/integration.rst (section BIST) and doc/interface.rst.

Documents
---------

* doc/plan.rst, the specification, with the floorplan, clocking, layout stages and each unit's section.
* doc/interface.rst, the ports, ring protocol, register map, capture stream and reset behaviour.
* doc/integration.rst, the integration notes for the chip.
* doc/design_review.rst, the review findings and the tests that cover them.
* doc/verification.rst, doc/checks.rst and doc/test.rst, the testbench, the project's checks and the scan chains.
* runs/, the table of runs and a record of each run that decided something.

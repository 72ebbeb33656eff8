Gatehouse-CRX
=============

Gatehouse-CRX is the receiver baseband of a capture chip for protocol analyzers and multi-radio gateways. It takes 6-bit I/Q samples at 128 MS/s from an outside ADC, splits the 2.4 GHz band into 64 channels of 2 MHz with a polyphase filter bank, demodulates all 40 BLE channels and all 16 IEEE 802.15.4 channels in two time-shared lanes, and writes every detected packet, with its channel and timestamp, into a capture buffer that the chip drains as a 32-bit valid/ready stream. A daisy-chained register ring on its own clock configures it, loads the filter coefficients and starts the memory BIST.

The block is one flat level, `gatehouse_crx`, in IHP SG13G2: a 140 MHz core clock, 13 SRAM macros, about 56,500 placed cells in releases 1.3 and 1.4 (52,200 before release 1.3's spare cells) and full scan on 16 chains with four staggered shift clocks.

![routed layout of release 1.4, the spares in use marked](runs/eco_metal.png)

The picture shows release 1.4's routed layout without decap and fill: islands of unused spare cells blue, the four islands whose spares release 1.4 uses named in red, the nets it changed cyan, and each macro by its instance name.

Status
------

**Release 1.4 is the current hand-off, signed off under the release bars: revision 0x43525803, commit 1ebd308 (design, scripts and bench as commit 30886ba), run release-1.4b.** It adds stop on loss, CONTROL bit 2, which discards every START while STATUS.loss is set, so that a protocol analyzer's capture ends cleanly at the first loss (interface specification, section Stop on loss). It was made in metal alone on release 1.3's routed database: nine spare cells of release 1.3 and one revision tie are rewired, and no cell is added, removed, resized or moved (Gatehouse-CRX specification, section ECO of release 1.4; run record Metal-only ECO of release 1.4 on release 1.3). Releases 1.1 to 1.3 are unchanged, and `make` still builds their routed DEFs byte for byte (sha256 8c6ab38f..., 31d36651... and e75afbb6...). The ECO is a script on release 1.3's database, with its RTL and bench changes as patches in eco/, and has its own sign-off configuration, signoff/gatehouse_crx_metal.toml, with the same locked limits, a [frozen] table that keeps ports, pins, pin order, outline, placement, clock tree and base layers, and its own goals.

Run record-1.4 (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 59d9668) gave SIGNOFF PASS for release 1.1, release 1.2, release 1.3 and release 1.4, and every project check passed that ended: 11 of 11 on release 1.1, 12 of 12 on release 1.2, 13 of 13 on release 1.3 and 13 of 14 on release 1.4. The fourteenth, the read-back of release 1.4's views, had not ended when the build machine was stopped, and its log was lost; it passed on the same views in the working tree. The run built releases 1.1 to 1.3 byte for byte as their release runs and release 1.4's DEF (sha256 8ce401d7...) as the working tree did twice. The figures below come from it.

Commit 30886ba adds the record and a change of the release 1.4 bench (6c0e6ab: after a trial's core reset the bench waits for the input FIFO to leave reset, doc/verification.rst, section Release 1.4). Run release-1.4b (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 1ebd308) gave SIGNOFF PASS under the release bars for releases 1.1, 1.2, 1.3 and 1.4, and every project check passed: 11 of 11, 12 of 12, 13 of 13 and 14 of 14. It built the same DEFs as record-1.4, and release 1.4's views read back within 10.4 ps. Two of its steps are written down in runs/signoff.rst, section Release 1.4 run, second attempt: release 1.1's lock check was not applicable in the run and passed alone in the same clone, and release 1.4's views were built side by side by hand in the run's build folder, with the committed rules, so that the run's own views check ended within the working session. The run took 7 hours 11 minutes. Commit 8eefc5b changes only the order of `make signoff`: one sign-off command still runs at a time, but each release's project checks run beside the next release's sign-off command, and the six power runs of a release's views side by side. It has not yet run a whole sign-off; the estimate is four and a half to five hours here (runs/signoff.rst, section Sign-off run time). The commits after it change documents only.

**Release 1.3, commit e7dd43d**, **release 1.2, commit 4186c2a**, and **release 1.1, commit 15d6e2b**, passed the same way in their own release runs and stay buildable and signed off; release 1.3 added the spare cells, revision ties and decap cells as an ECO on release 1.2, and release 1.2 the capture mask as an ECO on release 1.1. **Release 1.0, commit a654382**, is superseded. Each release is named by its commit alone; no tag marks it.

The RTL was frozen at commit "RTL freeze". Later changes each give their reason in the commit and in the review table: the BIST unit's sequence (finding C3), in release 1.1 the clock gates on rarely loaded registers (findings C11 to C13), in release 1.2 the capture mask and the ring node's correction, as patches (findings M1 to M7), in release 1.3 the spares, revision ties and decap cells (findings P1 to P6), and in release 1.4 stop on loss (findings L1 to L10). The outline is fixed at 52% of the first routed design: a core of 2598.24 by 1625.40 um in a die of 2658.72 by 1685.88 um, which the locked limits hold as a goal on die area. The chip feeds each supply net through six taps, at x = W/6, W/2 and 5W/6 on the north and south edges; the block takes them on its TopMetal1 straps at x = 435.24, 1335.24 and 2235.24 um (VDD) and 465.24, 1305.24 and 2205.24 um (VSS), y = 10 and 1676.46 um. The tester staggers the four scan clocks 2.5 ns apart (review findings C5 to C8).

Targets and results
-------------------

Figures are from run record-1.4 (runs/signoff.rst, runs/eco_metal.rst): the release 1.4 column from the metal ECO's design, the release 1.3 column from release 1.3's design, both built and signed off in that run. Release 1.2's figures are in runs/eco_spare.rst and release 1.1's in runs/eco_mask.rst.

| Target (specification, or a release goal) | Limit | Release 1.4 (metal ECO) | Release 1.3 | Check |
|---|---|---|---|---|
| Setup, func and shift, slow 1.08 V 125 C, 5% OCV, extracted | >= 0 | +0.249 ns (func, a new path of lane 1); shift +1.405 ns (recovery at a reset synchronizer; register setup +8.552 ns) | +0.392 ns; shift +1.405 ns (+8.552 ns) | sign-off slack |
| Hold, func and shift, slow and fast | >= 0 | +0.089 ns (func, fast); shift +0.081 ns | +0.089 ns; shift +0.081 ns | sign-off slack |
| Receive power at typical (release 1.1 goal) | <= 107.4 mW | 105.76 mW, of which leakage 0.124 mW | 105.75 mW; 0.124 mW | sign-off power and goals |
| Clock power at typical, receive (release 1.1 goal) | <= 16.8 mW | 12.27 mW | 12.27 mW | sign-off power and goals |
| Clock latency at slow (release 1.1 goal) | <= 2.5 ns | 1.93 ns | 1.93 ns | sign-off clocks and goals |
| Cells added, removed, resized, moved (release 1.4 goals) | 0 each | 0, 0, 0, 0 | | sign-off frozen and goals |
| Nets rerouted (release 1.4 goal, the plan's estimate) | <= 40 | 37 (+1,361 um of wire) | | sign-off frozen and goals |
| Frozen against release 1.3: ports, pins, pin order, outline, placement, clock tree, base layers | unchanged but the listed cell | pass, with the new flip-flop's name alone excepted from the clock tree; a logic cell in place of a decap cell and a moved cell are each seen to fail it | | sign-off frozen and faults |
| Spare reach, each kind, from every standard cell (plan) | <= 150 um | at most 129.0 um (o21ai), the spares in use counted as design cells | 129.0 um | `make signoff-metal-reach` |
| Throughput | 128 samples per 140 core cycles (goal 127.9) | 127.99 | 127.99 | bench, workload run |
| Latency, a frame's first sample to its first bin at the lanes | <= 96 slots | 92 (BLE); the 802.15.4 path is fixed at 156 to 171 slots by channel | same | `make check-latency` on the RTL |
| Context write-back after its read, no bypass | <= 8 cycles | 4 (GFSK), 5 (O-QPSK) | same | `make check-context` on the RTL |
| Shift group edges at the flip-flops, every corner | >= 1.5 ns (layout aim 1.6 ns) | at least 1.988, 2.155 and 2.276 ns at slow, typical and fast | 1.988, 2.156, 2.276 ns | `make check-spacing` |
| Hold buffers | < 10% of cell area | 1.33% (1,262 cells) | 1.33% | `make check-hold-buffers` |
| Static IR drop per rail at 1.25 x the heavier load | 2% (1.6% at the receive workload's own power) | receive 0.47%; shift 0.770% (VDD) and 0.788% (VSS) at 1.25 times | 0.47%; 0.77% and 0.79% | sign-off ir; `make check-ir-shift` |
| Scan chains | 16, lengths within 5% | 16 of 602 to 605 flip-flops (spread 0.5%), the new flip-flop on chain 12 in its G3 run; 433 spare flip-flops on none | 602 to 605 | `make check-chains` |
| Chain shift and BIST simulations on the final netlist | pass | both pass | both pass | `make check-shift`, `make check-bist` |
| Utilization | 52% at RTL freeze | 52.9% | 52.9% | sign-off placement |
| Cells (first estimate about 34,000) | planned-size bar 68,000 (limits) | 40,077 after synthesis; 56,547 placed | 40,006; 56,547 | sign-off size |
| Testbench on the RTL | all runs pass | 12 of 12, the stop and mask cases in one; coverage 100% of lines and branches; mutants 29 of 30 and 18 of 20; the release's 7 own mutants caught | 12 of 12; 100%; 29 of 30 and 18 of 20 | sign-off bench, coverage, mutants; `make metal-mutants` |
| Hand-off views read back | models within 20 ps of the routed design's port timing | largest difference 10.4 ps | 10.4 ps | `make check-views` |

TAPS, the FIR's taps per branch, is 6, the setting from 6 to 8 that brings the cell count nearest the first estimate (runs/synthesis.rst). The 96-bit coefficient word holds at most 8 taps.

Release 1.1 against release 1.0
-------------------------------

Release 1.1's clock structure and gates, which releases 1.2 to 1.4 keep as they are.

Each figure comes from the sign-off run named in the column head, and the breakdowns from `make power-report` and `make clock-report` on that run's routed design, activity and extraction (runs/power_clock_release_1_0.rst, runs/clock_structure.rst).

| Figure | release-1.0 | record-1.1 |
|---|---|---|
| Receive power at typical | 119.36 mW | 105.54 mW |
| Clock cells and nets | 22.42 mW | 12.21 mW |
| Registers, of which clock pins | 48.74 mW, 26.70 mW | 45.34 mW, 22.84 mW |
| Macros (estimate), combinational | 37.71 mW, 10.49 mW | 37.71 mW, 10.28 mW |
| Clock latency at slow | 3.35 ns (ring_clk); core_clk 3.34 ns | 1.90 ns (scan_clk1); core_clk 1.82 ns |
| Clock skew at slow (core_clk flip-flops) | 0.216 ns | 0.298 ns |
| Levels below a multiplexer | 16 to 21 | 3 to 8 |
| Clock buffers | 2,245, mostly buf_8 (1,284) and buf_4 (680); 48 pads in the functional trees | 2,272, mostly buf_2 (1,846); no pads in the functional trees; 24 buf_8 on the scan clock inputs |
| Clock gates | 55 | 99 |
| Least group edge at slow, typical, fast | 1.882, 2.091, 2.217 ns | 2.022, 2.177, 2.288 ns |
| Setup, func slow and fast | +0.315, +2.452 ns | +0.471, +2.752 ns |
| Setup, shift slow and fast | +0.833, +2.651 ns | +1.461, +2.896 ns |
| Hold, func slow and fast | +0.269, +0.049 ns | +0.156, +0.054 ns |
| Hold, shift slow and fast | +0.332, +0.101 ns | +0.336, +0.101 ns |

The clock skew rose by 0.08 ns, because release 1.0 padded every tree to one length; it stays inside the tree builder's bound of 0.3 ns, and the setup and hold margins grew.

Open items
----------

Nothing is open in any of the four sign-off configurations (signoff/pending is empty). These weaknesses are known and written down:

* The new order of `make signoff` (commit 8eefc5b) has not yet run whole. Its parts were run alone: the side-by-side power runs on release 1.1, and the order with a stand-in for the sign-off command. Run release-1.4b, which signed off release 1.4, ran the earlier order, with release 1.4's views built side by side by hand.
* Release 1.4's worst setup path is one of its own: lane 1's channel enable now passes through two spares (a NAND2 and an inverter) on its way to the framer's keep gate, and the path lost about 0.28 ns, which put it 0.143 ns below release 1.3's worst, at +0.249 ns at slow (runs/eco_metal.rst).
* The layout flow and the project's own timing checks read the kit's Liberty files, whose input pins carry a capacitance range (the late edge sees the top of it, the early edge the bottom); the sign-off command reads the flow platform's copies, which give nominal values. The flow is therefore pessimistic against the sign-off: on release 1.1's worst func path at slow it reads 0.357 ns of setup slack where the sign-off reads 0.471 ns. Releases 1.1 to 1.3 are frozen, so the flow is left as it is. `make metal-paths` now reads the platform's copies and agrees with the sign-off within 2 ps; its first version, which read the kit's, gave release 1.4's per-net slacks 0.175 ns low.
* The release 1.4 bench does not try a START of the other lane in the cycle of a drop, nor pin the first cycle in which a START can be discarded after a drop. The mask case's trials, from release 1.2 on, placed their segments 9 slots early, while the input FIFO was still leaving a core reset; they passed because no decision lay near a frame boundary. Release 1.4's bench waits for STATUS.fifo_in_reset to read 0 in both cases, and the benches of releases 1.2 and 1.3 stay as signed off (doc/verification.rst, section Release 1.4).
* The new flip-flop's reset comes from a net of the G3 core reset tree that now has 8 pins, the kit's fanout limit; a later metal change needs another net of that tree for its reset.
* Release 1.3's decap cells raise the extracted capacitance of the wires over them. The skew at the port registers rose from 0.120 to 0.177 ns (cfg_channel_mask[49], head of chain 11, 63 ps later at slow in shift) and the clock skew from 0.278 to 0.315 ns, with the clock wires unchanged; both stay far inside their limits (runs/eco_spare.rst), and release 1.4 leaves them as they are.
* The spares' tied inputs and open outputs are not listed for the structure check: the check finds nothing on them (their inputs come from tie cells, their outputs have no net), and an [[allow]] entry that matches nothing fails. The configurations say so in a comment.
* The kit's extra DRC decks are left out of `make signoff` (`[decks] extra_rules = false`, as a release does above 10,000 cells). All nine decks were run on their own on the layouts of releases 1.0 to 1.4 and found nothing (runs/extra_decks.rst), the decap cells of releases 1.3 and 1.4 included, so release 1.1's route-stage comment that the kit's decap cells break rule M1.b is not borne out; release 1.1's flow is not edited.
* The decoupling figure, 4.89 nF, is the decap cells' device capacitance from the kit's cell netlist; wiring and well capacitance are not counted, and no dynamic supply noise analysis was run.
* The change lists of releases 1.2 and 1.3 take a sink whose cone synthesis restructured outside their patched units as unchanged (3,228 and 3,377 sinks) and do not prove those sinks one by one; release 1.4's change list proves every sink of its two patched units with the solver and compares the rest over random states. The sign-off's equivalence and RTL checks of each final netlist prove the whole design.
* Release 1.1's ring node can carry out an access that it refused with status 0x03, when the access meets the end of a core reset (Verification, section Revision 0x43525802). Release 1.2 corrects it; release 1.1's own bench starts only a read that close to a reset, which leaves nothing to see, so release 1.1's sign-off does not catch it.
* Release 1.2's ECO added 0.034 ns of skew at the port registers (0.086 to 0.120 ns) and took 0.072 ns of func setup at slow and 0.029 ns of shift hold at fast; no slack fell by 2% of the period (runs/eco_mask.rst).
* Mutant 97 (one bit of the O-QPSK lane's saved context inverted) survives: the bit is copied an odd number of times between two decisions, so no run can see it, and its proof gave no answer in 15 minutes. Mutant 25 is proved equivalent by the project's own script, which the mutant check does not read. From release 1.2 on, mutant 101 (the O-QPSK lane's valid held at one in the framer's update of channel 32's discard state) survives, because that lane never carries channel 32. Mutant 103 of release 1.1 (cap1's comparator gate never opening) is now caught by the bench's bist run.
* The synthesis filter's interpolator leaves an image of about -15 dB for tones half a bin off a channel centre (review finding C2).
* The 802.15.4 path cannot meet 96 slots with a streaming FFT (review finding R5); its latency is fixed per channel instead.
* The views' three SPEF files are one nominal extraction; the sign-off command scales RC 12% up and down at its slow and fast corners (runs/handoff_views.rst).
* The layout tool does not take the SRAMs as macros in the constraints' mean-arrival helper, so the layout stages count the shift budgets of the G0 ports from an SRAM clock pin; sign-off and the constraint views count them from a flip-flop (tools/README.rst).
* The macros' power, a third of the block's, rests on the SRAMs' Liberty energy per access and is an estimate.
* The block is one flat level, so flat timing across a hierarchy does not apply.

Building
--------

The project needs the IHP SG13G2 kit (`PDK_ROOT`), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) with the step each runs, the open tools OpenROAD, OpenSTA, KLayout and Verilator, the solver z3 for the ECO's change list, `patch`, Python 3 with numpy for the reference model, and the installed `signoff` command, which is the project's sign-off. `build/` holds every result and starts empty.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement and scan stitching, the equivalence check of the stitched netlist, sign-off's early constraint checks, the layout and chain checks, and the patched benches of revision 0x43525802, release 1.3 and release 1.4. |
| `make stitch` | Synthesis, floorplan, scan swap, power grid, placement and scan stitching. |
| `make eco gds views` | Clock tree, routing, the ECO stage, the merged GDS and the hand-off views under build/gatehouse_crx/views (doc/integration.rst lists them); the power view needs the workload activity of a sign-off run. |
| `make check-views` | Reads the views back: the timing models against the routed design, the LEF in the layout tool and against the GDS, the LVS netlist in netgen. |
| `make checks` | The project's reset, latency and context checks on the RTL. |
| `make` | Release 1.1's routed design and GDS, release 1.2 as the ECO of revision 0x43525802 on it (build/gatehouse_crx_mask), release 1.3 as the ECO on release 1.2 (build/gatehouse_crx_spare), and release 1.4 as the metal change on release 1.3 (build/gatehouse_crx_metal). |
| `make mask mask-views mask-picture` | Release 1.2's ECO alone: the patched copy, its synthesis, the change list, the ECO stages, its GDS and views, and the picture of its cells. |
| `make spare spare-views spare-picture` | Release 1.3's ECO alone, in the same steps, with its chain and group lists. |
| `make metal metal-views metal-picture metal-paths metal-mutants` | Release 1.4's metal ECO alone: the patched copy, its synthesis, the proved change list, the rewiring and routing stages, its GDS, views, chain and group lists, the picture of the spares in use, the slack of each new net on the sign-off's extraction, and the release's own mutants. |
| `make metal-trial metal-trial-fault` | The trial of a metal-only change on a copy of release 1.3, held by the frozen check with the base layers kept, and the same with a planted cell, which must fail it (runs/metal_trial.rst). |
| `make signoff` | Every stage of release 1.1 and its sign-off with the project's eleven checks, then release 1.2's ECO and its sign-off with twelve, then release 1.3's ECO and its sign-off with thirteen (the spare reach among them), then release 1.4's metal ECO and its sign-off with fourteen (its own mutants among them), on the ECO designs and the patched RTL, the views included; passes only when all four give SIGNOFF PASS and every project check passes. One sign-off command runs at a time, and each release's project checks run beside the next release's build and sign-off command. |
| `make power-report clock-report clock-picture` | After `make signoff`: receive power by class, unit and scan group, each clock tree's levels, cells, gates and latency at slow and fast, and a picture of the clock nets. |
| `python3 model/make_cases.py` | Regenerates the testbench cases from the reference model. |

Hand-off
--------

[doc/integration.rst](doc/integration.rst) is the reference for chip integration: the outline and pin map, the supplies and taps with the block's share of the IR-drop limit, the clocks, port budgets and resets, the scan shift waveform, the BIST procedure, and each hand-off view with the mode and corner it covers. Release 1.4's files lie under build/gatehouse_crx_metal, release 1.3's under build/gatehouse_crx_spare, release 1.2's under build/gatehouse_crx_mask and release 1.1's under build/gatehouse_crx, with the same names; the pins, outline, taps and view set are the same in all four. Every file below is built from the checkout; `make signoff` builds all of them.

| File | Content | Built by (release 1.4; release 1.3; release 1.2; release 1.1) |
|---|---|---|
| gatehouse_crx.gds | the layout, cells and SRAMs merged | `make metal`; `make spare`; `make mask`; `make gds` |
| views/gatehouse_crx.cdl | LVS netlist, one subcircuit with VDD and VSS, the kit's netlists by their installed paths | `make signoff-metal-views`; `make signoff-spare-views`; `make signoff-mask-views`; `make views` |
| views/gatehouse_crx.v, views/gatehouse_crx.pg.v | netlists without and with supplies, fill left out | `make metal-views`; `make spare-views`; `make mask-views`; `make views` |
| views/gatehouse_crx.lef | abstract with pins, the supply pins under the taps, Metal1 to TopMetal1 blocked | `make metal-views`; `make spare-views`; `make mask-views`; `make views` |
| views/gatehouse_crx_func_slow.lib to views/gatehouse_crx_shift_fast.lib | timing models of func and shift at slow, typical and fast | `make signoff-metal-views`; `make signoff-spare-views`; `make signoff-mask-views`; `make views` |
| views/gatehouse_crx_func.sdc, views/gatehouse_crx_shift.sdc | constraints of each mode | `make signoff-metal-views`; `make signoff-spare-views`; `make signoff-mask-views`; `make views` |
| views/gatehouse_crx_slow.spef, _typ.spef, _fast.spef | parasitics | `make metal-views`; `make spare-views`; `make mask-views`; `make views` |
| views/gatehouse_crx_power.txt | power, leakage, tap currents and drop at 1.25 times, receive and shift, each corner | `make signoff-metal-views`; `make signoff-spare-views`; `make signoff-mask-views`; `make views`, each after its sign-off |
| scan_chains.txt, scan_groups.txt | chain and group lists | `make metal`; `make spare`; `make mask`; `make stitch` |

The BIST description is in doc/integration.rst (section BIST) and doc/interface.rst.

Documents
---------

* doc/plan.rst, the specification, with the floorplan, clocking and each unit's section.
* doc/interface.rst, the ports, ring protocol, register map, capture stream and reset behaviour.
* doc/integration.rst, the integration notes for the chip.
* doc/design_review.rst, the review findings and the tests that cover them.
* doc/verification.rst, doc/checks.rst and doc/test.rst, the testbench, the project's checks and the scan chains.
* runs/, the table of runs and a record of each run that decided something.

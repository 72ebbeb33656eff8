run,netlist,stage reached,cells,flip-flops,area_um2,utilization_pct,wns_ns,tns_ns,wns_global_route_ns,tns_global_route_ns,hold_ns,overflow,drc,record
grid-one-grid,top with stand-in units,power grid failed (PDN-0179),38150,6728,,,,,,,,,,power_grid.rst
grid-two-grids,top with stand-in units,placement,44990,6728,1932085,47,0.35,0.00,,,,,,power_grid.rst
synth-taps-6,rtl with TAPS 6,synthesis,40669,9549,1923668,,,,,,,,,synthesis.rst
synth-taps-7,rtl with TAPS 7,synthesis,41435,9647,1934568,,,,,,,,,synthesis.rst
synth-taps-8,rtl with TAPS 8,synthesis,42190,9707,1944331,,,,,,,,,synthesis.rst
synth-taps-9,rtl with TAPS 9,synthesis refused by the FIR parameter check,,,,,,,,,,,,synthesis.rst
place-gaps-open,rtl with TAPS 8 before the last commits,placement,50271,9707,2145475,52,-0.205,-0.205,-0.160,-0.160,,0,,row_gaps.rst
place-gaps-kept,rtl with TAPS 8 before the last commits,placement,50630,9707,2148360,52,0.25,0.00,0.15,0.00,,0,,row_gaps.rst
place-committed,rtl with TAPS 8 as committed,placement,50495,9707,2147761,52,0.38,0.00,0.22,0.00,,0,,row_gaps.rst
place-pins-clear,rtl with TAPS 8 as committed,placement,50514,9707,2147063,52,0.34,0.00,-0.38,-0.63,,0,,setup_repair.rst
place-setup-repair,rtl with TAPS 8 as committed,placement,50107,9707,2143485,52,0.41,0.00,0.19,0.00,,0,,setup_repair.rst
cts-unbalanced,rtl with TAPS 8 as committed,clock tree on the unstitched placement,,9707,,54,,,,,,,,clock_tree.rst
cts-balanced,rtl with TAPS 8 as committed,clock tree on the unstitched placement,53545,9707,2209558,54,0.047,0.00,,,0.055,,,clock_tree.rst
route-trial,rtl with TAPS 8 as committed,detailed route on the unstitched placement,,9707,,54,0.168,0.00,0.250,0.00,-0.187,6,0,routing.rst
route-stitched,rtl with TAPS 8 and stitched chains,detailed route,,9707,2212229,54,-0.034,-0.034,0.076,0.00,0.007,18,0,routing.rst
route-repaired,rtl with TAPS 8 and stitched chains,detailed route and views,53857,9707,2214482,54,0.297,0.00,0.303,0.00,0.045,17,0,routing.rst
route-slew-margin,rtl with TAPS 8 and stitched chains,detailed route and views,54123,9707,2217258,54,0.305,0.00,0.301,0.00,0.044,14,0,routing.rst
route-port-buffers,rtl with TAPS 6 and stitched chains,detailed route and views,52831,9549,2197327,54,0.276,0.00,0.259,0.00,0.058,8,0,port_buffers_removal.rst
route-ring-clock-buffer,rtl with TAPS 6 and stitched chains,detailed route and views,52481,9549,2193923,54,0.275,0.00,0.199,0.00,0.067,8,0,port_buffers_removal.rst
route-committed-flow-taps-6,rtl with TAPS 6 and stitched chains,detailed route and views; G2 to G3 1.402 ns at slow,52422,9549,2180393,53,0.206,0.00,0.237,0.00,0.028,8,0,port_buffers_removal.rst
route-outline,rtl with TAPS 6 and stitched chains,detailed route and views on the 52% outline; G2 to G3 1.485 ns at slow,,9549,2192537,52,0.150,0.00,,,0.068,4,0,outline_spacing.rst
route-outline-edge-balance,rtl with TAPS 6 and stitched chains,detailed route and views on the 52% outline,52514,9549,2187651,52,-0.004,-0.004,0.014,0.00,0.071,4,0,outline_spacing.rst
eco-coef-read-buffers,rtl with TAPS 6 and stitched chains,ECO on the routed design and views on the 52% outline,52514,9549,2187680,52,0.068,0.00,,,0.071,,0,eco.rst
final-signoff,rtl frozen with the BIST comparator change; TAPS 6; 52% outline,sign-off PASS (make signoff from a clean checkout),52377,9549,2180330,51.6,0.198,0.00,,,0.068,1,0,signoff.rst
array-bits-stagger-2p5,frozen rtl; array bits named over the whole array; scan clocks 2.5 ns apart,detailed route and ECO; rising group edges 2.080/2.010/2.110 ns at slow,,9549,2196257,52,0.271,0.00,,,0.048,5,0,group_arrivals.rst
gated-tree-balance,as above with buffers ahead of short gated trees,detailed route; G2 to G3 edge 0.1 ns worse; step dropped,,9549,,52,0.262,0.00,,,0.030,,0,group_arrivals.rst
eco-slew-repair,as array-bits-stagger-2p5,ECO with slew repair on the extracted wires; electrical passes,52556,9549,2196280,52,0.315,0.00,,,0.049,,0,signoff.rst
closure-signoff,frozen rtl; array bits named over the whole array; TAPS 6; 52% outline; 2.5 ns stagger,sign-off PASS (make signoff from a clean checkout of db6f393),52556,9549,2196280,52.0,0.315,0.00,,,0.049,5,0,signoff.rst
release-1.0,as closure-signoff (commit a654382),sign-off PASS under the release bars (make signoff SIGNOFF_FLAGS=--release from a clean checkout),52556,9549,2196280,52.0,0.315,0.00,,,0.049,5,0,signoff.rst
no-bist-exception,release 1.0 rtl; the BIST comparator exception removed (commit a65f9ec),detailed route and ECO; netlist and DEF byte for byte those of release-1.0,52556,9549,2196280,52.0,0.315,0.00,,,0.049,5,0,bist_exception.rst
clock-structure,release 1.0 rtl; gates at their registers; 1 mm buffer distance; buf_2 leaves; one feed; ECO margins 0.4 and 0.05 ns (commit c6a85fd),sign-off 29 of 30 (record failed as expected: new figures); power 110.19 mW,52950,9549,2170129,51.4,0.509,0.00,,,0.087,,0,clock_structure.rst
power-1,as clock-structure with 44 more clock gates on rarely loaded registers (commit 928f128),sign-off 29 of 30 (record); power 105.30 mW; clock skew 0.625 ns,51660,9549,2162674,51.2,0.435,0.00,,,0.073,,0,clock_structure.rst
scan-side-pads,as power-1; builder's feeds kept; shift pads on the scan clock inputs (commit cbbb86d),sign-off power slack clocks only; power 105.17 mW; skew 0.315 ns,,9549,,,0.446,0.00,,,0.085,,,clock_structure.rst
record-1.1,as scan-side-pads with review findings C9 to C13 (commit 08a33a6),sign-off PASS with --record (make signoff from a clean checkout); power 105.54 mW,51139,9549,2158553,51.1,0.471,0.00,,,0.054,1,0,signoff.rst
release-1.1,as record-1.1 (commit 15d6e2b),sign-off PASS under the release bars (make signoff SIGNOFF_FLAGS=--release from a clean checkout); same DEF as record-1.1,51139,9549,2158553,51.1,0.471,0.00,,,0.054,1,0,signoff.rst
eco-1,release 1.1 routed database with the patched synthesis's cones; change set by structure (592 sinks); new cells at the mean of their connections; no repair,detailed route left 93 violations after 685 s; stopped,,,,,,,-2.348,-341.9,,4605,93,eco_mask.rst
eco-2,as eco-1 with the change set decided by values and a solver (254 sinks); placer spread among held start cells; repair on global routes,detailed route clean in 4 s; repair legalization moved 112 start cells,52256,9661,,52.1,,,0.484,0.000,0.095,190,0,eco_mask.rst
eco-3,as eco-2 with start cells locked during repair,sign-off logic timing layout decks: equiv failed (212 registers) and clock slew 176 ps,52256,9661,,,0.419,0.00,,,0.097,,0,eco_mask.rst
eco-4,as eco-3 with reuse from the layout's netlist and wide leaves on buf_4,sign-off equiv frozen electrical slack clocks passed; port skew 0.177 ns,,9661,,,0.398,0.00,,,0.079,,,eco_mask.rst
record-1.2,release 1.1 and the ECO of revision 0x43525802 with new leaves only and the ring node's correction (commit a09b063),sign-off PASS with --record for both configurations (make signoff from a clean checkout); ECO power 105.61 mW,52212,9661,1014703,51.5,0.399,0.00,,,0.072,,0,eco_mask.rst
release-1.2,as record-1.2 (commit 4186c2a),sign-off PASS under the release bars for both configurations (make signoff SIGNOFF_FLAGS=--release from a clean checkout); same DEFs as record-1.2,52212,9661,1014703,51.5,0.399,0.00,,,0.072,,0,signoff.rst
spare-1,release 1.2 with revision ties and 207 spare islands; decap before the detailed route,sign-off: structure (allow matching nothing) frozen (spare flip-flops as clock sinks) equiv rtl gatesim failed (stale release 1.2 netlist in the change list); drc passed,56364,9661,,,,,0.481,0.000,0.091,129,0,eco_spare.rst
spare-2,as spare-1 with the fixes (scratch build),spare reach failed for six kinds at 150 um (155.6 um),,9661,,,,,,,,,0,eco_spare.rst
decap-after-route,release 1.2's routed layout with its fill replaced by decap cells and no further routing,sign-off routing and drc passed (0 violations; 590 rules 0 markers),,9661,,,,,,,,,0,eco_spare.rst
spare-3,as spare-2 with islands at far cells (217) from a clean checkout,sign-off: every check but record passed; group edge check failed on the spare flip-flops and then passed,56547,9661,1075934,52.9,0.392,0.000,,,0.081,,0,eco_spare.rst
metal-trial,release 1.3 with one revision bit moved and a spare buffer inserted in metal alone,sign-off frozen with base layers kept and routing passed; a planted cell failed base_layers,56547,9661,,,,,,,,,0,metal_trial.rst
record-1.3,releases 1.1 and 1.2 and release 1.3's ECO on release 1.2 (commit 2912223),sign-off PASS with --record for all three configurations; release 1.3's views check failed (spare flip-flops in the shift power load; open pins in the LVS netlist check),56547,9661,1075934,52.9,0.392,0.00,,,0.081,,0,signoff.rst
release-1.3,as record-1.3 with the views fixes (commit e7dd43d),sign-off PASS under the release bars for all three configurations and every project check (make signoff SIGNOFF_FLAGS=--release from a clean checkout); same DEFs as record-1.3,56547,9661,1075934,52.9,0.392,0.00,,,0.081,,0,signoff.rst
metal-1,release 1.3 with stop on loss rewired onto lattice islands only (working tree),sign-off of logic layout timing and decks passed but power and IR (release 1.3's bench); lane 0 took spares 78 and 80 um away,56547,9662,1075934,52.9,0.145,0.000,0.322,0.000,,,0,eco_metal.rst
metal-2,as metal-1 with every island searched and the path slack rule (working tree; same DEF twice),sign-off: every check but record passed once the stop case shared the mask case's run,56547,9662,1075934,52.9,0.249,0.000,0.465,0.000,0.081,,0,eco_metal.rst
record-1.4,releases 1.1 to 1.3 and release 1.4's metal ECO on release 1.3 (commit 59d9668),"sign-off PASS with --record for all four configurations; 13 of 14 project checks on release 1.4 passed, the views check had not ended when the machine stopped",56547,9662,1075934,52.9,0.249,0.00,,,0.081,,0,signoff.rst
release-1.4,as record-1.4 with the release 1.4 bench change (commit 30886ba),"sign-off PASS under the release bars for releases 1.1, 1.2 and 1.3, 11/11 and 12/12 project checks on 1.1 and 1.2 and 12 of 13 on 1.3 (views not ended); stopped with the working session before release 1.4; same DEFs as record-1.4",56547,9661,1075934,52.9,0.392,0.00,,,0.081,,0,signoff.rst
release-1.4b,as release-1.4 (commit 1ebd308; same design and bench as 30886ba),"sign-off PASS under the release bars for all four configurations and every project check (11/11, 12/12, 13/13, 14/14); release 1.1's lock passed alone; release 1.4's views made side by side by hand in the run's build folder; same DEFs as record-1.4",56547,9662,1075934,52.9,0.249,0.00,,,0.081,,0,signoff.rst
flow-1.5,"release 1.4's sources with the patches of releases 1.2 to 1.4 in place; revision ties in placement; spare islands, decap and fill after the timing ECO (a working branch whose commits did not land)","sign-off slack, electrical, placement and routing passed; make ci 6 of 6",51804,9662,,53,0.367,0.000,,,0.070,16,0,release_1_5.rst
integ-1,"flow-1.5 with the ring, framer, BIST and GFSK lane corrections, at 4 threads (a scratch merge of two working branches)","routed; sign-off lock, design, structure, equiv, crossings, exceptions, sdc, constrained and rtl passed",,,,,0.452,0.000,,,0.106,,0,release_1_5.rst
record-1.5,release 1.5 with all seven corrections and the bench cases of the ring and capture buffer corrections (a commit lost with its build machine before it landed),sign-off PASS with --record (make signoff from a clean checkout); 12 of 12 project checks,56626,9681,1078383,53.0,0.534,0.000,,,0.099,14,0,release_1_5.rst
release-1.5,release 1.5 with the bench cases of all seven corrections (a commit lost with its build machine before it landed),sign-off PASS under the release bars (make signoff SIGNOFF_FLAGS=--release from a clean checkout); 12 of 12 project checks; same DEF as record-1.5,56626,9681,1078383,53.0,0.534,0.000,,,0.099,14,0,release_1_5.rst
record-1.5b,release 1.5 as landed (commit 9eab54c; the sources of release-1.5 with the config run's cut reads),"sign-off FAIL with --record: every check but gatesim passed, whose stop run on the final netlist met the 20-minute time-out; 12 of 12 project checks; same DEF as record-1.5",56626,9681,1078383,53.0,0.534,0.000,,,0.099,14,0,release_1_5.rst
release-1.5b,as record-1.5b with the tools' time-outs doubled (commit e1d7fa7),sign-off PASS under the release bars (make signoff SIGNOFF_FLAGS=--release from a clean checkout); 12 of 12 project checks; same DEF and figures as record-1.5b,56626,9681,1078383,53.0,0.534,0.000,,,0.099,14,0,release_1_5.rst

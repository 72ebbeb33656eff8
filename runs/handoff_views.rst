Hand-off views
==============

The views were first written and checked with THREADS=3 on a copy of an earlier routed layout, with
the constraints of commit 6b47886 (scan clocks 2.5 ns apart); the figures of sections Timing models
and Power that name that copy come from it. The figures below that name run closure-signoff come
from ``make signoff`` on a clean checkout of commit db6f393, which builds every view and runs
``make views check-views`` as its eleventh project check after the sign-off command. The power view
takes the activity that the sign-off power check leaves in build/signoff/gatehouse_crx/activity.
There ``make views`` took about 15 minutes, most of it in the six power runs, and
``make check-views`` about 4.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - gatehouse_crx_func_slow.lib to gatehouse_crx_shift_fast.lib
     - Timing model of one mode at one corner, each from a session of its own, library name equal
       to the file's base name. Checks carry the block's 5% derates and delay arcs carry none.
   * - gatehouse_crx_func.sdc, gatehouse_crx_shift.sdc
     - The mode's constraints as written by OpenROAD with the three corners' parasitics loaded.
       Each port budget names its reference register, so nothing is sourced from the sign-off
       command's installation.
   * - gatehouse_crx_slow.spef, gatehouse_crx_typ.spef, gatehouse_crx_fast.spef
     - One extraction with the rules of the layout flow, written once for each corner.
   * - gatehouse_crx.lef
     - Abstract with the signal pins on their edges, VDD and VSS as pins on the three TopMetal1
       straps of each net under the chip's taps, and Metal1 to TopMetal1 blocked over the die.
   * - gatehouse_crx.v, gatehouse_crx.pg.v
     - Netlist without and with supplies, fill cells left out.
   * - gatehouse_crx.cdl
     - LVS netlist, one subcircuit with the 109 signal pins and VDD, VSS, 52,569 instances of 57
       kit cells and macros (run closure-signoff), and the kit's cell and SRAM netlists included by their installed paths.
   * - gatehouse_crx_power.txt
     - Power, leakage, macro share, the current of each tap and the static drop at 1.25 times the
       load, for the receive workload and for shift at every corner, marked as estimates.

Timing models
-------------

The first models differed from the flat netlist at the outputs. With the wrapper around the func
slow model timed in sta against the flat netlist with its parasitics, every clock-to-output arc
was 1.3 to 1.7 ns slow (cap_data[13] 6.198 ns against 4.715 ns). The session had read the
parasitics before the constraints, whose set_load on the outputs the model did not take until
the parasitics were read again, although report_checks in the same session gave 4.714 ns.
``flow/views.tcl`` now reads them again after the constraints.

The outputs then still differed by 0.19 to 0.25 ns in both directions. Timed without derates the
flat netlist agreed with the model within 6 ps (cap_data[13] setup -0.7626 against -0.7661 ns),
so the delay arcs carry no derate while the checks carry the block's. The chip derates the model's
delay arcs as it does its own cells, and the comparison keeps the derates at the wrapper too.

Each model was then compared with the flat netlist on every port that the mode times against a
clock (``scripts/view_timing.tcl``). The port delays count from the clock pins, as they will at the
chip, and the port drivers are left out, as they were when the models were written.

=====  ======  ===========  =============================  ========================
mode   corner  port checks  largest model minus flat (ns)  at
=====  ======  ===========  =============================  ========================
func   slow    130          -0.0042                        cap_data[15] setup
func   fast    130          -0.0022                        cap_data[15] setup
shift  slow    156          +0.0120                        scan_out[5] hold
shift  fast    156          +0.0040                        scan_out[1] hold
=====  ======  ===========  =============================  ========================

That table is from run closure-signoff, against a tolerance of 20 ps. The next one is from the
first copy.

===========================  ===========  ===========  ============
func slow setup slack (ns)   first model  final model  flat netlist
===========================  ===========  ===========  ============
cap_data[13]                 -2.4707      -0.9907      -0.9872
ring_out[2]                  15.7238      17.4570      17.4635
===========================  ===========  ===========  ============

In shift the models time scan_in against scan_clk3 and scan_out from scan_clk0, adc_rst_n against
scan_clk0, ring_rst_n and the stream and ring outputs against scan_clk3, and core_rst_n against all
four group clocks. The data inputs adc_i, adc_q, ring_in, ring_in_valid and cap_ready have no
arc in shift, as in the block, whose D checks are removed while scan_en is high. In func the
resets, scan_en and scan_in are bounded by exceptions alone, and the model's checks on them were
not compared.

A fast model written in one session with the slow and fast corners loaded came within 1.1 ps of
the flat timing as well.

Constraints
-----------

The layout tool does not mark the SRAMs as macros, so the sign-off command's at_mean_arrival there
took u_hist1.u_macro/A_CLK as the reference of the group 0 ports in shift. OpenROAD, which the
sign-off timing uses, takes u_pfb_fir.pin_history[8], so the constraint views are written there.
The layout stages call at_mean_arrival in the layout tool, and their group 0 budgets in shift count
from that SRAM clock pin too.

Read as written in sta on the flat netlist with the views' parasitics (run closure-signoff):

=====  ======  ================  ===============
mode   corner  worst setup (ns)  worst hold (ns)
=====  ======  ================  ===============
func   slow    +0.274            +0.151
func   fast    +2.352            +0.048
shift  slow    +0.841            +0.296
shift  fast    +2.607            +0.088
=====  ======  ================  ===============

The views' parasitics are nominal, so these come within 0.05 ns of the sign-off command's
(+0.315 and +0.049 ns in func, +0.833 and +0.101 ns in shift), which scales RC at the slow and fast
corners.

Power
-----

On the first copy the layout tool's report_power gave 98.6 mW for the receive workload at the typical corner, with
33.6 mW of sequential power, where OpenROAD gave 114.7 mW and 48.7 mW and the sign-off power check
113.4 mW and 48.8 mW. The power view is computed in OpenROAD. Each tap's current is summed over
the grid pieces at the node that the grid analysis feeds it at, about 3.2 um inward from the tap's
point on its strap, and the six taps of each net must carry the load's current within 1%.

=======  ======  ========  ==========  ========  ===================  ===================
load     corner  power mW  leakage mW  macro mW  VDD drop at 1.25x    VSS drop at 1.25x
=======  ======  ========  ==========  ========  ===================  ===================
receive  typ     120.39    0.0153      37.60     7.62 mV (0.635%)     8.13 mV (0.677%)
receive  slow    99.75     0.0714      31.64     6.99 mV (0.647%)     7.47 mV (0.691%)
receive  fast    150.18    0.0347      47.65     8.63 mV (0.654%)     9.20 mV (0.697%)
shift    typ     93.06     0.0156      2.42      8.38 mV (0.698%)     8.36 mV (0.696%)
shift    slow    77.63     0.0735      1.94      7.63 mV (0.707%)     7.66 mV (0.709%)
shift    fast    117.56    0.0349      4.53      9.53 mV (0.722%)     9.57 mV (0.725%)
=======  ======  ========  ==========  ========  ===================  ===================

The table is from run closure-signoff. The fast corner draws the most current for both loads and
is the worst corner of the view. At the typical corner the north taps of VDD carry 19.6, 19.5 and
15.4 mA and the south taps 15.8, 15.7 and 14.3 mA in receive. Shift loads the east taps most (14.4
and 13.9 mA). All figures are estimates, because the SRAMs' Liberty gives a fixed energy per access
and no leakage. The leakage is the cells' alone.

Abstract, GDS and LVS netlist
-----------------------------

The layout tool read the abstract back beside the routed database: 2658.72 by 1685.88 um, 111
pins with 49 shapes on Metal3 and 60 on Metal4, VDD on the TopMetal1 straps at x = 432.24,
1332.24 and 2232.24 um and VSS at 462.24, 1302.24 and 2202.24 um, and Metal1 to TopMetal1 blocked.
Every port had the block's layer, shape and direction, and every tap lay on a supply pin.

KLayout read the abstract with the kit's layer map and the GDS. The outline equals the GDS
boundary, no GDS shape lies outside it or on TopMetal2, and each of the 115 pin shapes is a pin
of the GDS with its name: 14 on the west edge (Metal3), 35 on the east edge (Metal3), 22 on the
north edge and 38 on the south edge (Metal4). The GDS labels each supply net once, so for VDD and
VSS the name was matched on the layer rather than inside each strap.

netgen read gatehouse_crx.cdl, which includes the kit's standard-cell netlist and the two SRAM
netlists. In run closure-signoff it found 52,569 instances, the deck's count by cell, and 53,432
nets, the layout's 53,430 and VDD and VSS. The two SRAM netlists define 42 leaf cells each, which netgen renamed
with a warning. The deck was not compared with the GDS in an LVS run.

Checks seen to fail
-------------------

=========================  ==================================================  ======================================================
script                     bad input                                           result
=========================  ==================================================  ======================================================
view_timing.tcl            func slow model renamed as the fast one             FAIL, 130 of 130 port checks differ
view_timing.tcl            the slow model under the fast file name             stops, library gatehouse_crx_func_slow in that file
read_abstract.tcl          scan_in[0] 10 um inside, TopMetal1 left open        FAIL, 2 faults
check_abstract.py          the same abstract                                   FAIL, TopMetal1 not blocked, scan_in[0] off the edge
check_cdl.py               one instance of a cell that the kit lacks           FAIL, netgen made a placeholder cell
write_cdl.py               the same cell, and a constant on a cell pin         FAIL for each
abstract.tcl               a VDD tap moved 30 um onto a VSS strap              stops, the tap lands on no strap of VDD
power_view.tcl             the same taps                                       stops, a VDD grid node is no tap's
power_table.py             a power run cut short                               FAIL, the run is incomplete
=========================  ==================================================  ======================================================

Not checked
-----------

* The three SPEF files are one extraction. Sign-off times its slow and fast corners with RC about
  11% above and below it, which the views do not. The kit's LibreLane rules give 1,097 pF of
  capacitance against 440 pF for the layout flow's and were not used.
* The typical models were not compared with the flat netlist.
* The drop is OpenROAD's. The layout tool's grid analysis, which the shift IR check uses, reads
  about twice as much. Current density in the straps was not judged.

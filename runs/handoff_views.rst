Hand-off views
==============

``make views`` and ``make check-views`` were run with THREADS=3 on a copy of the routed layout of
the ECO stage (final.def SHA-256 c4d97312..., 8_eco.odb ca4169c1...), with the constraints of
commit 6b47886 (scan clocks 2.5 ns apart). The views went to a folder of their own through
BUILD, VIEW_INPUT, VIEW_DEF and VIEW_GDS, and POWER_ACTIVITY named the activity of
``signoff run signoff/gatehouse_crx.toml --only power``, which took 128 s and gave 113.4 mW on
``test=workload``. That run leaves the activity in its output folder as activity/activity.tcl, so
after ``make signoff`` the power view finds it under build/signoff/gatehouse_crx. ``make views``
took 15 minutes, 12 of them in the six power runs, and ``make check-views`` 4 minutes.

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
     - LVS netlist, one subcircuit with the 109 signal pins and VDD, VSS, 52,390 instances of 57
       kit cells and macros, and the kit's cell and SRAM netlists included by their installed paths.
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
func   slow    130          -0.0073                        ring_out[1] setup
func   fast    130          -0.0011                        cap_data[15] setup
shift  slow    156          +0.0094                        scan_out[15] hold
shift  fast    156          +0.0035                        scan_out[2] hold
=====  ======  ===========  =============================  ========================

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

Read as written in sta on the flat netlist with the views' parasitics:

=====  ======  ================  ===============
mode   corner  worst setup (ns)  worst hold (ns)
=====  ======  ================  ===============
func   slow    +0.177            +0.111
func   fast    +2.540            +0.044
shift  slow    +0.909            +0.220
shift  fast    +2.583            +0.075
=====  ======  ================  ===============

Power
-----

The layout tool's report_power gave 98.6 mW for the receive workload at the typical corner, with
33.6 mW of sequential power, where OpenROAD gave 114.7 mW and 48.7 mW and the sign-off power check
113.4 mW and 48.8 mW. The power view is computed in OpenROAD. Each tap's current is summed over
the grid pieces at the node that the grid analysis feeds it at, about 3.2 um inward from the tap's
point on its strap, and the six taps of each net must carry the load's current within 1%.

=======  ======  ========  ==========  ========  ===================  ===================
load     corner  power mW  leakage mW  macro mW  VDD drop at 1.25x    VSS drop at 1.25x
=======  ======  ========  ==========  ========  ===================  ===================
receive  typ     114.73    0.0148      37.60     7.17 mV (0.598%)     7.77 mV (0.648%)
receive  fast    143.28    0.0337      47.65     8.12 mV (0.615%)     8.80 mV (0.667%)
shift    typ     90.22     0.0150      2.42      7.15 mV (0.596%)     7.89 mV (0.657%)
shift    fast    114.11    0.0339      4.53      8.21 mV (0.622%)     9.04 mV (0.685%)
=======  ======  ========  ==========  ========  ===================  ===================

The fast corner draws the most current for both loads. At the typical corner the north taps of
VDD carry 18.8, 18.6 and 14.5 mA and the south taps 15.1, 14.9 and 13.6 mA in receive. Shift loads
the east taps most (14.4 and 13.8 mA). The slow corner is in the view as well. All figures are
estimates, because the SRAMs' Liberty gives a fixed energy per access and no leakage.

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
netlists. It found 52,390 instances, the deck's count by cell, and 53,256 nets, the layout's
53,254 and VDD and VSS. The two SRAM netlists define 42 leaf cells each, which netgen renamed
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
* ``make views`` was not run into build/gatehouse_crx/views after ``make signoff``, and the views
  were built from a copy of the layout, not from one signed off.
* The drop is OpenROAD's. The layout tool's grid analysis, which the shift IR check uses, reads
  about twice as much. Current density in the straps was not judged.

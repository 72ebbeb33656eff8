Full sign-off runs
==================

First full run
--------------

The first whole run of the sign-off command (``signoff run signoff/gatehouse_crx.toml -j 10``) read
the routed design of the ``route-ring-clock-buffer`` run: TAPS 6, the plan's first outline of
2560.32 by 1598.94 um, port buffers and hold repair in both modes. It was stopped after 80 minutes,
when every check but drc had given its verdict and one of the six extra DRC decks was still
running on one core.

Every group passed except two:

::

    FAIL  rtl          5 of 6 items passed
            fail registers: 120 of 9531 registers' next states differ from the RTL:
                 u_register_ring.u_node.busy_slot, u_register_ring.u_node.in_address_high[0], ...
            note: 83 registers of the RTL have no partner: u_register_ring.u_node.slot_data[63],
                 u_capture_framer.in_entry[118], u_capture_framer.in_entry[119], ...
            note: 79 registers of the final netlist have no partner:
                 u_register_ring.u_node.slot_data[0][0], ...

    drc (not finished): main deck, back end   1288 markers of M2.b, all at y = 1118.955 um, x 70 to 855 um
                        main deck, wells       258 markers of NW.b1, 1.66 um wide, y 1100.06 to 1137.90 um
                        extra decks 1 to 5     0 markers
                        extra deck 0           unfinished after 75 minutes

The register check failed on names, not on function: the ring node keeps its slot buffers in
two-dimensional arrays, which the netlist names by two indices and the sign-off's reading of the
RTL by one, and two bits of the framer's input register are zero from reset on and were dropped.
The equivalence check proves the netlist equal to the RTL, so those registers are listed under
[[retimed]] with that reason, and what they feed rests on the command's random runs.

Every DRC marker lay on the seam between coef0 and coef1, which the floorplan stacked back to back
in the west slot of row N2 (coef0 from y 1054.62 to 1118.98 um, coef1 mirrored on top of it). The
macros' edge shapes on Metal2 came within 0.05 um of each other across the seam, and the PWell
between their NWells was 1.66 um wide against 1.80. The floorplan now leaves one row (3.78 um)
between stacked macros. The stack is then 132.50 um tall and still fits under hist2 (136.97 um).

=========================  =============  =====================
figure                     first run      limit
=========================  =============  =====================
setup, func slow (ns)      +0.250         >= 0
hold, func fast (ns)       +0.061         >= 0
IR drop VDD / VSS (%)      0.52 / 0.52    1.6 at the workload
bench                      9 of 9 runs    all pass
mutants                    pass           26 of 30, 14 of 20
coverage, lines/branches   100 / 100%     90%
gate-level runs            18 of 18       all pass
lvs                        pass
=========================  =============  =====================

Final run
---------

The final run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2ef72c7, so
every stage from synthesis to the views was rebuilt from committed files (its DEF was byte for byte
the one of the developers' build). It differs from the first run in the fixed outline (52% of the
first routed design), the gap between the coefficient macros, the ECO stage, a two-cycle exception
for the BIST comparators, the renamed-register entry and the extra DRC decks left out. The command
gave:

::

    PASS  lock  design  size  structure  placement  bench  antenna  grid  equiv  parasitics
          electrical  slack  corners  crossings  coverage  macros  exceptions  clocks  sdc
          constrained  routing  power  ir  rtl  lvs  drc  goals  gatesim  mutants
    SIGNOFF PASS gatehouse_crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Of the project's checks that ``make signoff`` runs after the command, nine passed and the layout
check failed: it traced three chains' tails to no scan output, because on the routed design they
reach scan_out through more repair buffers than it followed. The shift simulation on the same
netlist passed every chain. The check now follows up to 16 cells and passes on the final DEF; the
whole run was not repeated after that fix.

=========================================  ======================  ========================
figure                                     first run               final run
=========================================  ======================  ========================
setup, worst of both modes and corners     +0.250 ns               +0.198 ns (func slow)
hold, worst                                +0.061 ns               +0.068 ns (func fast)
IR drop at the receive workload            0.52%                   0.52% (113.4 mW)
IR drop in shift at 1.25 times             0.86 / 0.93% [#]_       0.82 / 0.82% (VDD / VSS)
utilization                                53.6%                   51.6%
DRC markers, main decks                    1546                    0
group edges at slow (G0-G1, G1-G2, G2-G3)  1.743, 1.719, 1.520 ns  1.505, 1.532, 1.574 ns
hold buffers, share of cell area           2.11%                   2.34%
=========================================  ======================  ========================

The group edges pass at every corner, but the slow-corner margin over the 1.5 ns limit is only
5 ps on G0 to G1, where the latest G0 register is a comparator of coef1.

.. [#] Measured by the shift IR script on the routed design of commit 70714f2, the same layout as
   the first run but for the port buffers, not by the first run itself.

Confirming run
--------------

``make signoff`` ran once more in a fresh clone of commit f8be11b, with the corrected layout check
and without recording. No input of the flow had changed, so its stages were not redone, and the record check held its figures to
runs/signoff.csv:

::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS gatehouse_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  chains  shift  bist  reset  latency  context  spacing  hold-buffers  ir-shift  layout
    10 passed, 0 failed

Closure run
-----------

Run closure-signoff was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit db6f393
beside the locked limits, so the lock was compared. It rebuilt every stage from the RTL and gave
the same DEF, byte for byte, as the working tree. It took 22 minutes on 8 threads. Since the final
run above the layout changed in four ways: synthesis names array bits as the sign-off reads the
RTL (runs/rtl_names.rst), the scan clocks are staggered 2.5 ns (runs/group_arrivals.rst), the ECO
stage repairs slew on the extracted wires, and the bench gained two runs (doc/verification.rst).

::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 25 (all): rtl/crx_fft_butterfly.sv:85: 'in_position == 6'(SPAN)' inverted ...
            note: survivor 97 (control): rtl/crx_oqpsk_lane.sv:235: u_oqpsk_lane.count_context[82] inverted
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 512 of 32752 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    sign-off command: SIGNOFF PASS gatehouse_crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed

The eleven project checks were chains, shift, bist, reset, latency, context, spacing, hold-buffers,
ir-shift, layout and views. The worst path of each mode at the slow and fast corners, read from
the command's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - From
     - To
   * - func
     - slow
     - setup
     - +0.315
     - u_gctx2.u_macro (read data)
     - u_gctx2.nibble_fail[6]
   * - func
     - slow
     - hold
     - +0.269
     - u_oqpsk_lane.ctx_wr_data[91]
     - u_octx2.u_macro (write data)
   * - func
     - fast
     - setup
     - +2.451
     - cap_ready
     - u_capture_framer.u_stream.cap_data[14]
   * - func
     - fast
     - hold
     - +0.049
     - u_oqpsk_lane.ctx_wr_data[91]
     - u_octx2.u_macro (write data)
   * - shift
     - slow
     - setup
     - +0.833
     - core_rst_n (recovery)
     - u_clock_reset.u_sync_g0.first
   * - shift
     - slow
     - hold
     - +0.332
     - u_register_ring.u_registers.cfg_ble_access_address[27]
     - u_register_ring.u_registers.cfg_ble_capture_bits[7]
   * - shift
     - fast
     - setup
     - +2.651
     - core_rst_n (recovery)
     - u_clock_reset.u_sync_g0.first
   * - shift
     - fast
     - hold
     - +0.101
     - u_register_ring.u_registers.cfg_ble_access_address[27]
     - u_register_ring.u_registers.cfg_ble_capture_bits[7]

==========================================  ==================  =====================
figure                                      final run           closure-signoff
==========================================  ==================  =====================
setup, func slow                            +0.198 ns           +0.315 ns
hold, func fast                             +0.068 ns           +0.049 ns
cells after synthesis                       40,510              40,636
placed cells                                52,377              52,556
rising group edges at slow                  1.505 to 1.574 ns   2.010 to 2.110 ns
all eight group edges, least, slow          not measured        1.882 ns
hold buffers                                2.34%               2.21%
receive power and IR drop (typical)         113.4 mW, 0.52%     119.4 mW, 0.54%
IR drop in shift at 1.25 times              0.82 / 0.82%        0.85 / 0.89% (VDD / VSS)
mutants, all and control                    26 and 19 of 30/20  29 (one more equivalent) and 19
==========================================  ==================  =====================

The shift setup path is the recovery of core_rst_n at the G0 reset synchronizer, timed against the
G3 mean arrival plus 8 ns; with the 2.5 ns step that input comes 1.5 ns later in the cycle than
before, as the review of the stagger change (C5 to C8) computed among the cases it checked. Functional hold at the fast corner has 49 ps
beyond the 50 ps hold uncertainty on the O-QPSK context write data into octx2; the ECO stage's
hold margin is kept just under zero so that it pads only ends that miss.

Release run
-----------

Run release-1.0 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit a654382
beside the locked limits. A first attempt with ``--release --record`` stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``,
and the views check then failed for want of the workload activity, so the record stays the one
that run closure-signoff wrote, and the release run compares with it.

::

    PASS  record       17 of 17 items passed
    PASS  drc          3 of 3 items passed
    sign-off command: SIGNOFF PASS gatehouse_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    11 passed, 0 failed

The run took 19 minutes on 8 threads and built the same DEF as run closure-signoff, byte for byte,
so every figure of that section holds for it. ``make views`` in the same checkout afterwards found
every view built. The tag v1.0 that was made on the commit did not reach the repository, so release 1.0 is named by its commit alone.

Release 1.1 record run
----------------------

Run record-1.1 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 08a33a6
beside the locked limits. It has the new clock structure, the 44 clock gates on rarely loaded
registers, the review findings C9 to C13 and the goals of release 1.1 (runs, clock structure).

::

    PASS  goals        5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       25 of 25 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=105.54 period_ns=7.142 setup_slack_ns=0.47087 hold_slack_ns=0.054136
    SIGNOFF PASS gatehouse_crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed

The run took 32 minutes on 8 threads. The worst path of each check:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ns)
     - From
     - To
   * - func, slow, setup
     - +0.471
     - u_mbist.bist_pattern
     - u_cap1.nibble_fail[1]
   * - func, fast, hold
     - +0.054
     - u_gfsk_lane.ctx_wr_data[52]
     - u_gctx1.u_macro (write data)
   * - func, slow, hold
     - +0.156
     - u_gfsk_lane.ctx_wr_data[52]
     - u_gctx1.u_macro (write data)
   * - shift, slow, setup
     - +1.461
     - core_rst_n
     - a port budget of 8 ns in shift
   * - shift, fast, hold
     - +0.101
     - u_gctx1.nibble_fail[6]
     - u_gfsk_lane.context_pins[57], a scan chain link
   * - shift, slow, hold
     - +0.336
     - u_synthesis_filter.bin_word[808]
     - u_synthesis_filter.bin_word[648]

The worst functional setup path now runs from the BIST unit's pattern register to a comparator,
not from the macros' read data.

Release 1.1 run
---------------

Run release-1.1 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 15d6e2b,
which holds the record of run record-1.1, beside the locked limits.

::

    PASS  goals        5 of 5 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS gatehouse_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    11 passed, 0 failed

It built the same routed DEF as run record-1.1, byte for byte (sha256 8c6ab38f...), so every figure
of that section holds for it. The two merged GDS files differ only in the time stamps of their library and cell records (1,372 bytes, all in BGNLIB and BGNSTR records).

Release 1.2 record run
----------------------

Run record-1.2 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a09b063. make
built release 1.1 from the checkout, with the same routed DEF as run release-1.1 (sha256 8c6ab38f...),
signed it off and ran its eleven checks, then built the ECO of revision 0x43525802 on it and signed
that off with its own configuration and twelve checks. The whole run took 47 minutes.

::

    == release 1.1
    sign-off command: SIGNOFF PASS gatehouse_crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed
    == revision 0x43525802 (ECO)
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    sign-off command: SIGNOFF PASS gatehouse_crx_mask: 31 passed; not applicable: rebuilt, levels, record
    12 passed, 0 failed

Release 1.1's figures were written again unchanged. The ECO's figures beside release 1.1's, and the
change that the frozen check counted, are in the ECO's run record (ECO of revision 0x43525802).

Release 1.2 run
---------------

Run release-1.2 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 4186c2a,
which holds the record of run record-1.2, beside the locked limits. It took 49 minutes.

::

    == release 1.1
    PASS  goals        5 of 5 items passed
    PASS  record       16 of 16 items passed
    sign-off command: SIGNOFF PASS gatehouse_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    11 passed, 0 failed
    == revision 0x43525802 (ECO)
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed
    sign-off command: SIGNOFF PASS gatehouse_crx_mask: 32 passed; not applicable: rebuilt, levels
    12 passed, 0 failed

It built the same routed DEFs as run record-1.2, byte for byte: release 1.1's (sha256 8c6ab38f...) and
the ECO's (sha256 31d36651...), so every figure of the ECO's run record holds for it.

Release 1.3 record run
----------------------

Run record-1.3 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2912223. make
built release 1.1 and release 1.2 from the checkout, with the same routed DEFs as their release runs
(sha256 8c6ab38f... and 31d36651...), signed each off with its checks, then built release 1.3's ECO on
release 1.2 (final DEF sha256 e75afbb6..., the same as the clean build of trial spare-3) and signed it
off with its own configuration and thirteen checks. The whole run took 88 minutes.

::

    == release 1.1
    sign-off command: SIGNOFF PASS gatehouse_crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed
    == revision 0x43525802 (ECO, release 1.2)
    sign-off command: SIGNOFF PASS gatehouse_crx_mask: 31 passed; not applicable: rebuilt, levels, record
    12 passed, 0 failed
    == release 1.3 (ECO)
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed, 78 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    FAIL  views (see build/gatehouse_crx_spare/signoff-views.log)
    sign-off command: SIGNOFF PASS gatehouse_crx_spare: 31 passed; not applicable: rebuilt, levels, record
    12 passed, 1 failed

The sign-off command passed all three configurations, and the figures of releases 1.1 and 1.2 were
written again unchanged. The project's views check failed on release 1.3 in two places, both from the
spare cells:

* The power view's shift load counts the scan flip-flops of the four groups against all scan
  flip-flops of the design: "9661 scan flip-flops in the groups, 10095 in the design". The 434 spare
  flip-flops have their clock tied low. Release 1.3's views now take a copy of the power view script,
  eco/spare_power_view.tcl, that leaves them out by name; release 1.1's flow is not edited.
* The LVS netlist check compares the nets that netgen reads with the layout's: "netgen read 57422
  nets, the layout has 54382 signal nets and two supplies". The LVS netlist writer gives each open
  pin a net of its own, and the spares' 3,038 outputs are open. The check now counts those nets.

In the same clone, ``make signoff-spare-views`` with the first fix passed the timing models (model
minus flat slack at most 0.0104 ns against 0.020 ns), the abstract and the abstract against the GDS,
and the check of the LVS netlist, run alone with the second fix, passed. Run release-1.3 runs every
check again.

Release 1.3 run
---------------

Run release-1.3 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit e7dd43d,
which holds the record of run record-1.3 and the two fixes of release 1.3's views. It took 86 minutes.

::

    == release 1.1
    PASS  goals        5 of 5 items passed
    PASS  record       16 of 16 items passed
    sign-off command: SIGNOFF PASS gatehouse_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    11 passed, 0 failed
    == revision 0x43525802 (ECO, release 1.2)
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed
    sign-off command: SIGNOFF PASS gatehouse_crx_mask: 32 passed; not applicable: rebuilt, levels
    12 passed, 0 failed
    == release 1.3 (ECO)
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed
    sign-off command: SIGNOFF PASS gatehouse_crx_spare: 32 passed; not applicable: rebuilt, levels
    13 passed, 0 failed

It built the same routed DEFs as run record-1.3, byte for byte: release 1.1's (sha256 8c6ab38f...),
release 1.2's (31d36651...) and release 1.3's (e75afbb6...), so every figure of release 1.3's run
record holds for it. Release 1.3's views read back within 10.4 ps of the routed design's port timing
(shift, slow, scan_out[15]), against 20 ps, and its LVS netlist check passed with the spares' 3,038
open pins counted.

Release 1.4 record run
----------------------

Run record-1.4 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 59d9668. make built releases 1.1, 1.2 and 1.3 from the checkout, with the same routed DEFs as their release runs (sha256 8c6ab38f..., 31d36651... and e75afbb6...), signed each off with its checks, then built release 1.4's metal change on release 1.3 (final DEF sha256 8ce401d7..., the same as the two builds of trial metal-2 in the working tree) and signed it off with its own configuration and fourteen checks. A first start of this run was stopped and started again in a new clone, because a process of an earlier attempt, left running in a removed folder, had written into the same log and build folder.

::

    == release 1.1
    sign-off command: SIGNOFF PASS gatehouse_crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed
    == revision 0x43525802 (ECO, release 1.2)
    sign-off command: SIGNOFF PASS gatehouse_crx_mask: 31 passed; not applicable: rebuilt, levels, record
    12 passed, 0 failed
    == release 1.3 (ECO)
    sign-off command: SIGNOFF PASS gatehouse_crx_spare: 31 passed; not applicable: rebuilt, levels, record
    13 passed, 0 failed
    == release 1.4 (metal ECO)
    PASS  frozen       8 of 8 items passed, 140 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 82 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    PASS  stop-mutants

The sign-off command passed all four configurations. The figures of releases 1.1 to 1.3 were written again unchanged, and release 1.4's fourteen were added. Every figure of release 1.4's run record (runs/eco_metal.rst) comes from this run, and the working tree's trial metal-2 gave the same. Release 1.4's last project check, the read-back of its views, had not ended when the build machine was stopped, and the run's log and build folder were lost with it. The check passed on trial metal-2's views in the working tree (largest difference 10.4 ps), but record-1.4 itself is therefore not a complete pass. A repeat from a clean checkout of bbd5f7e (record-1.4b) passed release 1.1 (SIGNOFF PASS, 11 of 11 project checks) and was stopped during release 1.2's sign-off, when the release 1.4 bench was changed (commit 6c0e6ab). Its remaining checks are run by release-1.4 on the new commit.


Release 1.4 run
---------------

Run release-1.4 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 30886ba, which holds the record of run record-1.4 and the bench change of 6c0e6ab. On this build machine each release's sign-off and project checks took about 80 minutes, against about 30 on the machine of run release-1.3; the decks alone took 38 minutes on release 1.3's layout.

::

    == release 1.1
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    sign-off command: SIGNOFF PASS gatehouse_crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    11 passed, 0 failed
    == revision 0x43525802 (ECO, release 1.2)
    PASS  frozen       7 of 7 items passed, 606 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 275 s
    PASS  record       16 of 16 items passed, 0 s
    sign-off command: SIGNOFF PASS gatehouse_crx_mask: 32 passed; not applicable: rebuilt, levels
    12 passed, 0 failed
    == release 1.3 (ECO)
    PASS  frozen       7 of 7 items passed, 591 s
    PASS  drc          3 of 3 items passed, 2289 s
    PASS  routing      6 of 6 items passed, 4560 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 268 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  except ... layout (12 of the 13 project checks)
    SIGNOFF PASS gatehouse_crx_spare: 32 passed; not applicable: rebuilt, levels (its own log)

Release 1.3's sign-off command passed every check, with the routing check alone taking 76 minutes on its layout with decap cells. Its views check had not ended, and release 1.4's part had not started, when the working session in which the run was started ended, and the run stopped with the session. Release 1.4 is therefore not yet signed off under the release bars, and the run is to be repeated whole.

Release 1.4 run, second attempt
-------------------------------

Run release-1.4b was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 1ebd308, whose design, scripts and bench are those of 30886ba. It built the same routed DEFs as record-1.4 (sha256 8c6ab38f..., 31d36651..., e75afbb6... and 8ce401d7...).

::

    == release 1.1
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  drc          3 of 3 items passed, 1726 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    sign-off command: SIGNOFF PASS gatehouse_crx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    11 passed, 0 failed
    == revision 0x43525802 (ECO, release 1.2)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 642 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 233 s
    sign-off command: SIGNOFF PASS gatehouse_crx_mask: 32 passed; not applicable: rebuilt, levels
    12 passed, 0 failed
    == release 1.3 (ECO)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 624 s
    PASS  routing      6 of 6 items passed, 4932 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 310 s
    sign-off command: SIGNOFF PASS gatehouse_crx_spare: 32 passed; not applicable: rebuilt, levels
    13 passed, 0 failed
    == release 1.4 (metal ECO)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 454 s
    PASS  routing      6 of 6 items passed, 3623 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 202 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  except ... layout, views (the fourteen project checks, stop-mutants among them)
    sign-off command: SIGNOFF PASS gatehouse_crx_metal: 32 passed; not applicable: rebuilt, levels
    14 passed, 0 failed

The run ended with exit status 0 after 7 hours 11 minutes. It built release 1.4's DEF with sha256 8ce401d7..., the same as record-1.4. Every configuration gave SIGNOFF PASS under the release bars, and every project check passed: 11 of 11, 12 of 12, 13 of 13 and 14 of 14. Release 1.4's views read back within 10.4 ps (shift, slow, scan_out[15]) against 20 ps. Release 1.3's did the same.

Two steps of this run differ from a run left alone, and both are written down here:

- The clone was first made in a folder beside which the command found no copy of the locked limits, so release 1.1's lock check was not applicable. The limits file of that commit is byte for byte the locked one, and ``signoff run signoff/gatehouse_crx.toml --only lock`` in the same clone passed (2 of 2 items). The locked limits were made reachable from the clone before release 1.2's sign-off, and releases 1.2, 1.3 and 1.4 compared them in the run. Every configuration includes the same limits file.
- Release 1.4's views check would have ended after the working session, because its six power runs and six timing models ran one after another. At 23:49, while the run was in release 1.4's stop-mutants check, ``make -j 6 signoff-metal-views`` was started in the run's clone and build folder. It built the remaining views side by side with the committed rules and passed its read-back in 16 minutes. When the run reached its own views check at 00:16, make found those views up to date, and the run read them back again and passed.

Sign-off run time
-----------------

The times of run release-1.4b, in minutes:

==========  =====  =====================  ===========================  ==========================
release     build  sign-off command       project checks but views     views check
==========  =====  =====================  ===========================  ==========================
1.1         6      29                     4                            37
1.2         1      34                     3                            40
1.3         1      88                     3                            81
1.4         2      63                     32                           16 (side by side, by hand)
==========  =====  =====================  ===========================  ==========================

Release 1.3's sign-off command spends most of its time in the routing check, which routes its tiles one after another. The views check spends most of its time in the six power runs, which ran one after another at about one core each. Run release-1.4b took 7 hours 11 minutes with release 1.4's views made side by side, and would have taken about 8 hours without, which is a whole working session on this build machine.

Commit 8eefc5b changes only the order of ``make signoff``. One sign-off command still runs at a time, but each release's project checks run beside the next release's build and sign-off command, and the six power runs of a release's views run side by side. On release 1.1 in the working tree the six power runs took 6 minutes side by side in place of 33, and gave the same six tables byte for byte as run release-1.4b's. A stand-in for the sign-off command, with one check per release and release 1.2 set to fail, showed the order, each release's summary and the failed status. From the times above, a whole run should then take about four and a half to five hours here; this is an estimate, and the next whole run measures it.

Release 1.5
-----------

From release 1.5 on, ``make signoff`` builds and signs off one configuration, release 1.5's, and the order of commit 8eefc5b for four releases is no longer used; it was never run whole. Runs record-1.5 and release-1.5 took 48 and 49 minutes from a clean checkout, the build, the sign-off command and the project checks together. On the build machine of runs record-1.5b and release-1.5b the same work took 93 and 100 minutes. In release-1.5b the netlist simulations ended an hour into the sign-off command, and the views and spare reach checks took the last 27 minutes. Their record is in runs/release_1_5.rst.

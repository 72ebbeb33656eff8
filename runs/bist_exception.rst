BIST comparator exception
=========================

Release 1.0 held a two-cycle setup exception, with its hold on the launching edge, from the SRAMs'
read data pins to the wrappers' BIST comparator flip-flops (review finding C3). Each layout stage
and the sign-off's timing run reported that no path can start at those pins, since a path through
an SRAM starts at its clock pin, and dropped the exception. The comparators were therefore timed in
one cycle all along. The worst functional setup path of release 1.0, gctx2 read data to
u_gctx2.nibble_fail[6] at +0.315 ns at the slow corner, is one of them.

Run without the exception
-------------------------

The two exceptions were taken out of the functional constraints and the flow was run again from
synthesis (commit a65f9ec). The synthesized netlist and the routed DEF were byte for byte those of
release 1.0 (sha256 ebf842a7... and 06de1f5a...), so the exception had changed nothing in synthesis
or layout either. The BIST ordering rule and the read_held assertion in each wrapper stay, as the
BIST unit's sequence is unchanged.

Check of the logs
-----------------

Every layout step now reads its own log and fails where the timer reports a constraint that matches
nothing: an object that is not found, a command with an empty list, a -from or -to at which no path
can start or end, or an exception dropped because its pins are gone. The step's database is then
deleted. The check failed on the release 1.0 constraints at the floorplan, the first stage that
reads them, with the two warnings above (tools/logs/unmatched_exception.txt), and passes without
them. It also caught a slip in the new clock tree script, a set_dont_touch on a buffer name that
the tool had extended with a number, before the stage ran on.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Exceptions
     - Setup, func, slow (ns)
     - Worst setup path
   * - release-1.0
     - 16 (two of them dropped)
     - +0.315
     - gctx2 read data to u_gctx2.nibble_fail[6]
   * - clock-structure (commit c6a85fd, same RTL, new clock tree)
     - 14
     - +0.509
     - coef0 read data to u_coef0.nibble_fail[9], timed in one cycle

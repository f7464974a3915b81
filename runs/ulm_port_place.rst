ulm_port through placement
==========================

The partition was synthesized from designs/ulm_port.json with ``EB_DEPTH`` at
8, floorplanned at 54% starting utilization and aspect 2.4, given its grid to
M6, swapped to scan flops (chains not yet stitched), placed, repaired for slew
and capacitance and legalized. The commands were ``make place`` and
``make checks report``.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 19,172 (7,696 flops, 127 clock gates, 2 SRAMs)
   * - placed_cells (no taps, end caps or fill)
     - 20,767
   * - buffers from repair_design
     - 1,595
   * - core
     - 156.4 x 65.1 um
   * - utilization after placement
     - 56.9%
   * - SLVT share
     - 0.8%

The SRAM pair sits against the north edge in the east half, the west one
mirrored so that both pin edges face the 10 um channel, which is centred over
the TX pins.

.. image:: ulm_port_place.png

Slack
-----

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ps)
     - setup TNS (ps)
     - failing
     - hold WNS (ps)
   * - core_clk
     - -720.7
     - -87,024
     - 486
     - -6.8
   * - tx_symclk
     - 176.5
     - 0
     - 0
     - 53.7
   * - rx_symclk0
     - 388.3
     - 0
     - 0
     - -6.7
   * - rx_symclk1
     - 385.6
     - 0
     - 0
     - -6.6

Hold is before the clock tree and before any hold repair. The misses are
register-to-register paths of a few picoseconds with ideal clocks.

Worst paths
-----------

Every failing core_clk path starts at the TX link layer's sequence number
(``u_dl_tx.next_seq``, named after its output net ``next_seq``) and runs
through a carry chain of 26 to 30 levels into the TX word counter
(``u_dl_tx.sent_words[15:0]``) and the frame counter
(``u_regs.tx_frames[15:0]``). The chain is logic depth, not placement: about
1.6 ns of logic against 0.86 ns.

.. code-block:: text

   slack_ps levels startpoint -> endpoint
   -720.7  30 next_seq[1]$_SDFFE_PP0P_/QN -> u_dl_tx.sent_words[15]$_SDFFE_PP0P_/D
   -715.7  30 next_seq[1]$_SDFFE_PP0P_/QN -> u_dl_tx.sent_words[14]$_SDFFE_PP0P_/D
   -689.6  30 next_seq[1]$_SDFFE_PP0P_/QN -> u_dl_tx.sent_words[13]$_SDFFE_PP0P_/D
    176.5  21 u_tx_fifo.rd_pos[2]$_SDFF_PN0_/QN -> rmmi_tx0_data[14]$_SDFF_PN0_/D
    388.3   0 rmmi_rx0_data[*] -> u_rx0_capture lane flops

In the first run (21,713 cells, an earlier RTL) the same start point reached
``u_regs.tx_frames[15]`` at -871.4 ps through 31 levels.

Checks
------

The flow's own checks passed on this run: constraints in both modes
(check_setup with only the asynchronous PHY inputs and the idle clock ports
left without input delay), macros, supplies, legal placement, and the
floorplan script (utilization 0.541 at the start, keep-outs, pin sides and
order, R0 and MY facing across the channel, every flop a scan flop, nothing
above M6). ``signoff run signoff/ulm_port.toml --early`` on the placed
database passed lock, placement (taps), constrained, exceptions and sdc.

Each check was seen to fail on a bad input: an SDC with the RX lane 0 input
delays removed and an exception on a missing synchronizer (unconstrained
endpoints, missing input delays, and the not-found warning caught in the log),
a database with one SRAM moved onto the cells and a cell's supply pin cut
(check_placement and the supply check), the repair buffers before
``global_connect`` was added to the placement stage (supply check), and for
the floorplan script an SRAM turned to R0, a pin moved to the south edge, a
plain flop added, ``MAX_LAYER`` set to M7 and ``CORE_UTIL`` set to 0.6.

Sizing
------

The specification sets ``EB_DEPTH`` at the first placement to bring the
placed cells nearest 22,000. At ``EB_DEPTH`` = 8 the partition places 20,767
cells, below 22,000, so a smaller depth would move it further away. No other
depth was run.

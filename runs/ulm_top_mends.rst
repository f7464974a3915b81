ulm_top: build 18, the top on the mended RTL
============================================

Build 18 is the top built by ``make final gds LEVEL=ulm_top`` from an empty
build folder on partition build 9's hand-off views (runs/ulm_port_mends.rst),
with the RTL of commit 87c704d and the flow of commit 04baec6. The RTL takes
``hresetn`` as the AHB-Lite slave's synchronous reset, and the flow is build
15's with two changes: the scan enable and test mode trees' branch buffers
cover 150 um tiles instead of 300 um (build 15 read 329.8 ps of slew at FF at
six leaf inputs), and the shift stage finds the clock muxes' scan inputs
through buffers. It also carries the free-track pin repair of commit 68fd945
in a whole build for the first time.

Three attempts stopped early
----------------------------

The first attempt timed ``hresetn`` as an AHB-Lite input (2.0 ns) and kept
the 600 ps maximum delay from the pin to the core clock's reset synchronizer
of the register handshake. OpenSTA starts that bound at the input delay, so
global route read:

.. code-block:: text

   u_handshake_reset_sync.release_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  624.7 2308.6 -1683.9 (VIOLATED)
   u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[11]$_DFF_P_/D        1266.2 1302.5  -36.3 (VIOLATED)

A bound of 2600 ps (the second attempt, stopped at the tree stage) broke the
specification's limit of 0.6 ns on maximum delays in early sign-off (``fail
limits/func: set_max_delay: 2.6 (at most 0.6)``), which also asked for a port
budget for ``hresetn``. Commit 87c704d registers ``hresetn`` in ``hclk``
(``bus_reset_n``) ahead of the core clock's synchronizer, so the crossing
starts at a register under the usual 600 ps bound from ``hclk``, and adds
``hresetn`` to the sign-off configuration's AHB-Lite port budgets. Early
sign-off on the synthesized netlist then passed sdc (48 of 48), constrained
and exceptions.

The third attempt stopped in the shift stage:

.. code-block:: text

   Error: shift_hold.tcl, 199 shift: no input of _42321_ is driven from scan_clk

Synthesis now shares one ``test_mode`` and ``scan_clk`` gate between the
hclk and core_clk muxes, and the tree stage's repair had put a max-length
buffer (``max_length24108``) on the ``scan_clk`` net ahead of it. Commit
04baec6 follows up to four buffers back to the port buffer's net; on the
attempt's tree database the stage then ran through, with 16 and 39 delay
buffers on the two muxes' scan inputs.

Build 18
--------

Global route: no overflow. The stage's log reads ``worst slack max -113.3``
after its repair on global-route estimates. Read again in an OpenROAD
session on ``8_grt.odb`` with the trunk's estimate, the worst setup paths
are port 0's egress word register, as in builds 13 and 15, and nothing else
fails:

.. code-block:: text

   u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[23]$_DFF_P_/D 1249.9 1268.7 -18.8 (VIOLATED)
   u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[11]$_DFF_P_/D 1263.6 1281.8 -18.2 (VIOLATED)
   u_crossbar.gen_port[0].gen_stage[0].gen_rx.u_rx_data.d[34]$_DFF_P_/D 1263.8 1267.5  -3.7 (VIOLATED)
   u_port2/reg_addr[2] (ulm_port)                                        877.0  870.8    6.2 (MET)

Route: 0 violations, and the route's macro pin repair reported ``0 macro
pins without a wire, 0 left``, so bank 3's ``wd_in[58]``, left open by builds
13 and 15, has its wire. Extracted at the first ECO round's start: setup
-67.6 ps and hold -17.9 ps; that round's repair (43 setup endpoints, 93 hold
buffers) ended at 0.0 and +6.0 ps on its estimates, and its route at 0
violations after three passes (176, 3, 0). The second round started at
-182.9 ps of setup and +4.4 ps of hold on its extraction, with 5 of the 71
trunk taps late after trimming, and its repair ended at -15.6 ps; its route
ended at 0 violations after four passes (4,898, 248, 80, 0). The second round
is the top's last (``ECO_LAST``).

Final stage (extracted, SS with the late derate for setup, SS and FF for
hold; ``build/ulm_top/final_report.txt`` and ``final.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - build 15
     - build 18
   * - setup, core_clk
     - -53.5 ps (port 0's egress word register)
     - -13.5 ps
   * - maximum-delay group
     - met
     - -9.1 ps, ``u_ahb_regs.held_block[0]`` into ``answer_rdata[0]`` (the
       600 ps bound on the held request fields into the core clock), and
       -2.2 ps and less into ``irq_enable``
   * - hold, SS and FF
     - +18.7 and +4.7 ps
     - +18.4 and +3.9 ps (core_clk), +19.1 and +6.1 ps (hclk)
   * - TX symbol clock setup at the pins
     - +22.5 ps
     - +73.4 ps worst over the ports
   * - core clock insertion and skew, SS
     - 618.3 ps, 94.3 ps
     - 623.4 ps, 97.1 ps (the top's registers 540.1 to 596.3 ps, the
       partition pins 343.1 to 358.0 ps plus 183.1 to 265.4 ps inside)
   * - SRAM pins without a wire
     - 1 (bank 3's ``wd_in[58]``)
     - 0

.. image:: ulm_top_build18.png
   :alt: ulm_top build 18 after the final stage

The build reached the final stage and its stream at 03:00 UTC on 29 December.
Sign-off has not run on it, nor flat timing, the clock tree script or the
other own checks: the whole top sign-off takes over two hours and did not fit
in the session. The held-field bound is new at this stage; in build 15 the
same path met, and it was not traced further.

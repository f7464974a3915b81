ulm_port timing and electrical ECO
==================================

The partition's whole sign-off run (runs/ulm_port_signoff.rst) failed on
setup from ``core_rx_ready``, on functional hold at three scan inputs, on
shift-mode hold and output hold, on the slew of one net and on thirteen ports
without a buffer. This run mends them in a scripted stage, ``9_eco``, between
``9_route`` and ``final``, on the routed database of the frozen RTL
(bca65fc). The RTL, the constraints and the earlier stages are unchanged.
The command is ``make eco`` (``make final gds views`` runs it on the way).

Stage
-----

OpenROAD times one mode at a time, and the sign-off command's SDC procedures refuse a
second set of port budgets in one session, so the stage runs four sessions
one after another:

.. list-table::
   :header-rows: 1

   * - session
     - script
     - what it does
   * - extraction
     - flow/common/eco_extract.tcl
     - OpenRCX on ``9_route.odb`` with the kit's via resistances, as sign-off
       extracts; ``9_eco_start.spef`` equals sign-off's ``SS.spef`` of the
       same database but for its date line
   * - shift
     - flow/common/eco_shift.tcl
     - record of the cells and nets; fillers off; the shift SDC on the
       extracted parasitics; a buffer at each port whose net meets logic;
       hold repair
   * - functional
     - flow/common/eco.tcl
     - the functional SDC; nets changed by the shift session estimated from
       placement; ``repair_design``; the ``test_mode`` inverter sized up;
       setup and hold repair; detailed placement with the unchanged cells
       locked; wires off the changed nets and the data nets of their
       neighbours; global route of those nets
   * - route
     - flow/common/eco_route.tcl
     - detailed route, fillers, ``global_connect``; started again, up to
       three times, when the router stops at a pin without access point
       (DRT-1231), with those pins' nets added

The settings are in flow/ulm_port/eco.mk. The stage reads ``9_route.odb``,
the stage's own output, rather than ``9_droute.odb``: make knows how to build
it, and removing the fillers costs a second.

Parasitics
----------

The repair reads parasitics extracted in the stage itself, with the kit's via
resistances (the figures of the platform's setRC.tcl). These equal sign-off's
``parasitics/SS.spef`` byte for byte but for the date. ``final.spef`` of the
flow leaves the vias out; on the routed database it read the same setup slack
(-20.2 ps) but differs on short nets. Nets that a repair changes are estimated
from their placement until they are routed.

Scratch run r1
--------------

Run r1 (``OUT=build/eco/r1``, four threads) held ``scan_en`` at 1 in the
shift session. Sign-off's timing and layout checks on it gave:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - r1
   * - setup, func, SS
     - -20.2 ps, 14 endpoints
     - -38.8 ps, 23 endpoints (``core_rx_ready``)
   * - hold, func, FF
     - -3.2 ps, 3 endpoints
     - +3.7 ps
   * - hold, shift, SS
     - -30.4 ps, 56 endpoints
     - -26.5 ps, 51 endpoints
   * - output hold, shift, FF
     - -21.6 ps, 73 endpoints
     - -4.2 ps, 20 endpoints
   * - slew, capacitance, port buffers
     - 12 pins, 13 ports
     - pass
   * - routing (router violations, opens, shorts)
     - pass
     - pass

Two causes stood out:

- The failing shift-mode endpoints are mostly not the synchronizers: they are
  the RX elastic buffers' entries into ``u_deskew.lane*_word``, whose
  registers sit behind clock gates. With ``scan_en`` held at 1 OpenSTA
  passes no edge through an ICG, so the shift session saw neither these
  paths nor the gated registers in the mean clock arrival of the output
  budgets. The shift session now leaves ``scan_en`` free with a false path
  from it, which times the gated registers and nothing from ``scan_en``
  itself.
- The setup repair met ``core_rx_ready`` at +11.3 ps on its own estimates,
  and sign-off read -38.8 ps. Resizing the drivers of the queue's
  high-fanout select nets (43 and 32 loads) turns their extracted wires into
  placement estimates, which read about 35 ps fast there; the detailed route
  cost another 14 ps. The head-select and ``core_rx_data`` registers are now
  repaired with 40 ps more setup uncertainty, in the session only.

The first attempts also showed that a shift-session hold buffer right behind
the ``core_rx_ready`` port cost 80 ps of functional setup; the port buffers
now go in before the shift hold repair, so that their delay counts towards
the input hold. The first detailed route stopped at 40% with DRT-1231 on two
untouched flops beside new cells; with the data nets of the cells beside
each new, moved or resized cell routed again, it ran through.

The detailed route reroutes all of the partition in its first iteration
(16,655 violations, then 1,194, 704, 30 and 0), so every net's parasitics
move a little, not only the changed ones. In r1 the stage took 46 minutes,
40 of them in detailed route.

Canonical run
-------------

With those two changes the stage ran once in ``build/ulm_port`` at eight
threads (``make final gds views LEVEL=ulm_port``), followed by a whole
``signoff run signoff/ulm_port.toml --out build/eco/so_full``. The stage
took 33 minutes: one for extraction, two for the shift session, three for
the functional session and 27 for the detailed route, which ran through at
its first attempt and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - buffers at ``core_rst_n``, ``core_rx_ready``, ``reg_addr[0..4]``,
       ``reg_valid``, ``scan_in[1,5,6]`` and ``scan_out[3,4]``
     - 13 added (BUFx4, LVT)
   * - shift-mode hold, margin 6 ps
     - 700 added (549 endpoints, most of them scan links and the RX
       entries into the deskew registers)
   * - setup repair, functional
     - 2 buffers and 1 clone added, 12 resized (VT and size)
   * - ``test_mode`` inverter, INVx1 to INVx8
     - 1 resized
   * - functional hold
     - none needed after the shift-mode buffers
   * - in all
     - 716 added, 13 resized, 0 removed; 5,845 nets routed again (1,455
       with changed or moved pins, the rest beside them); 42,115 placed
       cells, 67.6% utilization

Sign-off's figures before (runs/ulm_port_signoff.rst) and after:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - setup, func, SS
     - -20.2 ps, 14 endpoints
     - +0.4 ps
   * - hold, func, SS / TT / FF
     - +13.2 / +8.2 / -3.2 ps
     - +20.2 / +12.9 / +3.2 ps
   * - hold, shift, SS / TT / FF (registers and outputs)
     - -30.4 / -21.5 / -21.6 ps
     - +0.0 / +0.1 / -1.6 ps
   * - output hold, shift, FF
     - -21.6 ps, 73 endpoints
     - -1.6 ps, 3 endpoints (``rmmi_tx1_data[30]``, ``[27]``, ``[22]``)
   * - output setup, func, SS
     - +68.4 ps (``rmmi_tx0_ctrl[1]``)
     - +14.0 ps
   * - slew, func and shift, SS
     - 12 pins, worst 0.707 ns against 0.32
     - none over
   * - port buffers
     - 13 ports
     - pass
   * - routing (router violations, opens, shorts)
     - pass
     - pass

The shift-mode hold is met with no margin, and three RMMI TX outputs miss
their output hold in shift at FF by up to 1.6 ps. The shift session had
repaired every endpoint to +6.0 ps; the full detailed route and the choice
of the mean-arrival reference register, which the session makes over both
corners at once and sign-off at each corner alone, took the 6 ps. The hold
buffers on the TX outputs also cost 54 ps of their functional output setup.

The whole run's verdict was ``SIGNOFF FAIL ulm_port (not signed off): 26
passed; failed: electrical; open: slack, record``. Every electrical item
passed; the check failed only because signoff/pending still lists
``ulm_port:electrical``, under which nothing fails now. DRC (0 judged
markers) and LVS pass, as do routing, placement, grid, IR drop, equivalence
and gate-level simulation on the new netlist.

Open
----

- Output hold in shift at FF misses by 1.6 ps on three RMMI TX outputs, and
  the shift-mode hold of the registers is met with no margin, against the
  5 ps that the top's flat timing needs. The next round should repair the
  shift session with a larger margin, or time it one corner at a time as
  sign-off does.
- Functional setup is met by 0.4 ps. The head-select paths rely on the 40 ps
  over-constraint of the functional session; a buffer tree for the queue's
  ``core_rx_ready`` select nets, built before the route, would leave margin.
- The detailed route reroutes the whole partition in its first iteration,
  so an ECO costs about as much routing time as the route stage.

Second round: shared outputs and hold margin
--------------------------------------------

The top's whole sign-off run failed LVS with 102 shorts between TX control
pass-through nets (runs/ulm_top_route_2.rst). Synthesis had merged the equal
flag registers, so one net drove ``rmmi_tx0_ctrl[3:1]`` and another
``rmmi_tx1_ctrl[3:0]``; at the top those pins are different nets. The
partition also had almost no hold margin left for flat timing, which reads
hold inside a partition 4 to 6 ps worse than the partition alone. The stage
changed in three ways (commit 3f77035):

- The shift session gives each output port on a shared net a BUFx4 of its
  own, placed at the pin, before any repair (7 ports).
- After the shift session's hold repair at 6 ps, the output ports get a second
  pass at 12 ps (``ECO_PORT_HOLD_MARGIN``) with the registers' hold checks set
  aside, because routing the new port buffers had taken 7.6 ps off their hold
  in the first round.
- The functional hold repair runs at 12 ps (``ECO_FUNC_HOLD_MARGIN``). It
  stopped with RSZ-3009 (``insertBufferBeforeLoads: no loads specified`` on
  ``u_deskew.word_data[31]``) after about 920 buffers, and the stage then
  repairs again at the ECO's own 6 ps, as it now does whenever the wider pass
  stops.

The shift session first failed at 12 ps for every endpoint (2,174 buffers,
then RSZ-0060 at its cap), which is why the wider margin is for the output
ports only. The stage ran once in ``build/ulm_port`` at eight threads:

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - shift
     - 7 own port buffers, 13 port buffers as before; hold -30.4 ps, 542
       endpoints, 698 buffers, then +6.0 ps; output ports 28 endpoints,
       28 buffers, +12.3 ps
   * - functional
     - setup -46.3 ps to +19.7 ps (2 buffers, 1 clone, 12 resized); hold
       2,874 endpoints at 12 ps, stopped with RSZ-3009; +8.7 ps after the
       pass at 6 ps; 1,669 cells added in all
   * - route
     - 12,584 nets routed again (3,327 with changed or moved pins, the rest
       of 7,101 neighbouring cells), twice the first round; the first two
       attempts stopped with DRT-1231 on ``u_tx_fifo`` flops
       (``g_entry[1].value[21]/SI``, ``g_entry[7].value[25]/D``), the third
       ran through to 0 violations. The stage now allows five attempts.

The stage took 83 minutes on a shared machine, 75 of them in the three route attempts.

The first netlist written from it had a loop through each shared TX control
net: the shared net kept the name of the port that it used to carry
(``rmmi_tx0_ctrl[1]``, ``rmmi_tx1_ctrl[0]``), and ``write_verilog`` then
joined it to that port. Sign-off's structure check reported two combinational
loops and two nets with fighting drivers, and equivalence seven differing
outputs. The hand-off stage now renames such nets
(``shared_rmmi_tx0_ctrl_1_``), which changes no geometry: the LEF and the
three Liberty views came out byte for byte the same.

``signoff run signoff/ulm_port.toml --record --out build/signoff/ulm_port_2``
on the renamed hand-off ended ``SIGNOFF FAIL ulm_port (not signed off): 26
passed; failed: electrical; open: slack``. Against the first round:

.. list-table::
   :header-rows: 1

   * - item
     - first round
     - second round
   * - setup, func, SS
     - +0.4 ps
     - +12.3 ps (``core_rx_ready`` to the RX queue's head select)
   * - output setup, func, SS
     - +14.0 ps
     - +20.1 ps (``rmmi_tx1_data[19]``)
   * - hold, func, SS / TT / FF
     - +20.2 / +12.9 / +3.2 ps
     - +18.9 / +12.5 / +5.4 ps (FF at the replay SRAM's ``wd_in[61]``)
   * - hold, shift, SS / TT / FF
     - +0.0 / +0.1 / -1.6 ps
     - -0.2 / +0.4 / +0.8 ps (SS: ``core_rst_n`` to ``u_replay.hold_valid``)
   * - output hold, shift, FF
     - -1.6 ps, 3 endpoints (``rmmi_tx1_data``)
     - -6.4 ps, 4 endpoints (the shared TX control outputs,
       ``rmmi_tx1_ctrl[0]`` worst)
   * - slew, both modes
     - none over
     - 39 pins at SS, worst 0.368 ns against 0.32, all on net ``_13565_``
       (an INVx8 driving 91 loads)
   * - structure, equivalence, LVS, DRC, routing, IR (0.50% VDD)
     - pass
     - pass
   * - placed cells
     - 42,113
     - 43,066

The shared outputs now have a net each, which is what the top's LVS needed,
and functional timing has the margin that flat timing asks for. Two things
went the wrong way. The new port buffers on the TX control outputs read
+12.3 ps of shift-mode output hold on placement estimates and -6.4 ps once
routed, so 18 ps went in routing, twice the first round's loss on the data
outputs. And the route of twice as many nets left ``_13565_``, which the ECO
never touched but whose neighbours it moved, on longer wires, with no repair
after the route to see it. Both need a repair on the routed parasitics after
the ECO's route, which the stage does not have yet; they are listed in
signoff/pending.

``make gray_bus`` on the second round's layout passes: four buses, worst
delay 398.5 ps (``u_tx_fifo.u_sync_rd_pos``) and worst skew 33.4 ps at SS,
against 391.2 and 34.2 ps after the first round.
``make scan_sim LEVEL=ulm_port SCAN_DB=build/ulm_port/final.odb`` passes on
the new netlist: 8 chains, 2,319 shift cycles, longest chain 2,255.

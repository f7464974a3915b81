ulm_top placement after the second RTL revisions
================================================

This run places the top RTL of commit d0a72ab around the partition of commit
9400bc4, whose abstract and timing views were written again from the
partition's new placement (``ulm_port_place_4``). The command was
``make views place report LEVEL=ulm_top``. The first top placement (*ulm_top
through placement*) missed core_clk by 790 ps on the reset and the register
bus, each broadcast from the centre of the row in one cycle, and hclk by 296
ps on the AHB answer fields, which had no crossing constraint. The top RTL now
pipelines both broadcasts through stages at the inner and outer pair of
partitions in each half, keeps parked words in the SRAM pair north of their
own partition, and precomputes the ``host_space`` outcomes; the SDC bounds
the answer fields as held data into hclk.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - die
     - 1307.2 x 170.1 um
     - 1511.1 x 180.9 um
   * - partition outline
     - 158.5 x 67.2 um (64-word RX queue)
     - 183.9 x 78.0 um (128-word RX queue)
   * - channel between partitions
     - 4.3 um
     - 4.4 um
   * - top cells synthesized
     - 26,603
     - 25,563
   * - top cells placed (own, with 16 SRAMs)
     - 37,775
     - 35,859
   * - core_clk setup WNS / TNS / failing
     - -790.1 ps / -72,358 ps / 982
     - -98.2 ps / -3,910 ps / 119
   * - hclk setup WNS
     - -296.1 ps
     - +1,628.3 ps
   * - symbol clocks setup WNS
     - +173.3 ps
     - +194.1 ps
   * - hold WNS (before the tree and repair)
     - -9.1 ps
     - -9.1 ps

Two groups still fail core_clk, by more than the 5% of the period that the
placement stage was to reach:

- ``u_crossbar.gen_port[0].gen_stage[1].u_skid.in_ready`` to
  ``u_port0/core_rx_ready`` (-98.2 ps): the skid buffer's ready flop feeds
  only the partition pin, but the placer pulls it toward its fan-in at the
  centre, 300 to 400 um from the partition. A placement region for each
  partition-facing stage is the next fix.
- ``host_in_valid`` to each port's ``u_ingress.gen_port[N].space`` (-65 ps,
  about 100 endpoints): the host inputs arrive 400 ps into the cycle and fan
  out to all eight ports' space counters. Synthesis does not see the input
  delay; the next step is to map this cone for delay or to duplicate the
  first register stage of the host inputs per port.

.. image:: ulm_top_place_2.png

ulm_port placement with prefix adders and setup repair
======================================================

The first placement on the real RTL missed core_clk by 720.7 ps, all on the
TX sequence and credit counters (see *ulm_port through placement*). Two of
the 30 levels on those paths were flow, not RTL. Yosys mapped every adder as a
ripple carry, and the placement stage ran no setup repair and placed without
timing. This run changed three things in the flow and nothing in the RTL
(commit 683475d):

- adders mapped to Kogge-Stone prefix trees (``techmap`` with
  ``+/choices/kogge-stone.v`` before the fine synthesis step);
- timing-driven global placement;
- ``repair_timing -setup`` after ``repair_design``.

The first change alone took the worst slack from -720.7 to -485.8 ps (25
levels, same endpoints). With all three:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ps)
     - setup TNS (ps)
     - failing
     - hold WNS (ps)
   * - core_clk
     - -8.9
     - -19.7
     - 6
     - -6.6
   * - tx_symclk
     - 205.3
     - 0
     - 0
     - 53.8
   * - rx_symclk0
     - 387.6
     - 0
     - 0
     - -6.8
   * - rx_symclk1
     - 384.8
     - 0
     - 0
     - -6.8

Placed cells fell from 20,767 to 20,189, because the prefix adders need fewer
repair buffers than the ripple chains did. SLVT stays at 0.8%. The remaining
misses, 24 to 26 levels from the acknowledged sequence number into the replay
buffer's owed-word count and the TX word counter, are within 1% of the period
and go to the RTL's next revision. Hold is before the tree and before repair.

.. image:: ulm_port_place_3.png

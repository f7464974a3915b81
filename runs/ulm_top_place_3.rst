ulm_top placement after the timing revision of its RTL
======================================================

The placed top of *ulm_top placement after the second RTL revisions* missed
core_clk by 98.2 ps at two groups: the skid buffers' ready flops toward each
partition's ``core_rx_ready``, which the placer pulled 300 to 400 um from
their partition, and ``host_in_valid`` into every port's space counter,
arriving 400 ps into the cycle. The RTL of commit 87f32fa changes both:

- The host beat is decoded to a lane mask per port right behind the input
  registers and applied one cycle later, choosing between outcomes of each
  credit count computed a cycle earlier, so the host inputs reach a register
  through about four gates.
- Egress is credit based. A 3-bit count beside each partition drives
  ``core_rx_ready`` from a flop, and each word that leaves the port's queue
  at the centre returns its credit along the row (queues of 4 words for
  ports 2 to 5 and 6 for the outer ports, the credit round trip). The count
  takes the partition's own reset from the reset pipeline, whose net keeps
  it beside the partition.

The runs were ``make place report LEVEL=ulm_top VIEWS=build/views_place``
(partition views from its placement, ideal clocks; SS, 5% OCV). Two other
forms were tried before this one: a plain ready pipeline, whose stages the
placer dragged to the centre (-91.5 ps, 474 endpoints), and a credit count
pulled away by its clock-gated word register (-87.9 ps, 4 endpoints).

.. list-table::
   :header-rows: 1

   * - figure
     - before (d0a72ab)
     - this run (87f32fa)
   * - core_clk setup WNS / TNS / failing
     - -98.2 ps / -3,909.9 ps / 119
     - -0.8 ps / -0.8 ps / 1
   * - hclk setup WNS
     - +1,628.3 ps
     - +1,642.5 ps
   * - symbol clocks setup WNS
     - +194.1 ps
     - +194.1 ps
   * - core_clk hold WNS (before the tree)
     - -9.1 ps
     - -6.7 ps
   * - top cells synthesized / placed
     - 25,563 / 35,859
     - 29,770 / 40,151

The one failing endpoint is the register bus's outer stage
(``gen_half[1].outer_fields``) to ``u_port7/reg_addr`` at -0.8 ps, and port
0's ``core_rx_data`` into its first register has +1.2 ps, so the margin is
thin. The ready paths have +168 to +237 ps at the outer ports, ``host_space``
+60 ps and the host inputs at least +78 ps. The top bench passed all its runs
on this RTL, and a random comparison of the old and new ingress (8 seeds of
400,000 cycles) and egress (4 seeds of 200,000 cycles) in scratch benches
found no difference but the error flags of ingress, one cycle later; a formal
equivalence of the ingress did not finish.

.. image:: ulm_top_place_3.png

The picture is the placed top (``6_place.png``, reduced with ImageMagick
``convert -resize 1400x -colors 64``).

Release 3.0 spare placement
===========================

Release 3.0 places its spares afresh on the folded RTL by release 2.2's plan, with a delay cell
added to every cluster's mix, a spare flip-flop of each flip-flop's own domain within 150 um,
and clusters kept off the pixel decode tree. The runs were made from synthesis to the final
layout with ``make groute`` and ``make final`` (``NUM_CORES=4``) in a development build, and each
final layout was copied aside and timed with
``signoff run signoff/dsirx_chip.toml --only slack,clocks -D layout=COPY``. The spare items of
the targets check were run alone on each final DEF, because a whole targets run needs sign-off's
power report.

Same-domain spare flip-flops
----------------------------

The stage of release 2.2 gave a cluster's first flip-flop the domain with the most flip-flops
within reach, and the second, cluster by cluster, to the domain that gained most. In the north
band the escape unit, the pixel timing generator and the byte side of the escape unit's
register image meet, and the two rules left no byte-domain slot within reach of the image's
entry crossing. The final
layout of the folded RTL, before this change, showed::

    check_targets: byte domain: 6749 flip-flops, 99 spare flip-flops, 10 beyond 150 um, the farthest 171.6 um
    check_targets: 171.6 um from a byte spare flip-flop: u_core.u_escape.u_reg_hs_image.u_entry_cdc.u_sync_ack.stage1_reg$_DFF_PN0_
    check_targets: esc domain: 1675 flip-flops, 22 spare flip-flops, 0 beyond 150 um, the farthest 142.5 um
    check_targets: pix domain: 528 flip-flops, 19 spare flip-flops, 0 beyond 150 um, the farthest 147.6 um

The stage now gives each spare flip-flop in turn the domain that brings the most bare
flip-flops into reach, and then trades a spare to another domain wherever that covers more than
it leaves bare. That alone still left 20 byte and 7 pixel flip-flops bare at the planning reach,
because two slots a cluster cannot serve three domains there. A full cluster is then added at the
centre of the bare flip-flops, with its flip-flops on the domains that they need. A third
flip-flop beside a cluster would cost 2 cells instead of 19, but the floorplan check holds every
cluster to the planned mix, so it was dropped after one run::

    check_floorplan: FAIL cluster 75 (full) differs from the planned mix: an extra flop_2 (sg13g2_sdfrbpq_1), an extra tielo_flop_2 (sg13g2_tielo)

Detailed placement moves the logic after the domains are chosen, so they are chosen for a reach
``SPARE_FLOP_MARGIN`` short of 150 um. With 10 um two clusters were added, with 5 um one::

    spares: spare_c83 added at (1641.6, 2211.3) for 20 flip-flops, domains byte+pix
    spares: 1 clusters added where flip-flops lacked a spare of their domain
    check_targets: spare flip-flop reach: 144.2 um, u_core.u_escape.u_esc_regs.u_pix_shadow.data_reg\[31\]$_DFF_PN0_ (pix); 0 beyond

Delay cell and decode tree
--------------------------

Every cluster now holds one ``sg13g2_dlygate4sd3_1``, tied low. It fits in the gate row, which
grows from 32.16 to 36.48 um under the 37.44 um of the flip-flop row, so a full cluster keeps its
box. The strip cluster grows from 4 to 6 rows.

The stage traces the combinational fan-in of the 48 ``lcd_rgb`` output registers (895 cells at
the spare stage) and keeps every cluster 10 um from each of those cells. Before the change,
clusters 10 and 18 stood among the FIFO's read data select in the spine, with 6 and 12 cells of
the tree within 20 um. The path from ``u_timing.de`` to ``lcd_rgb[36]`` went from +1.404 to
+2.265 ns at slow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before (``46323e8``)
     - Margin 10 um (working tree)
     - Margin 5 um (``215af63``)
   * - Clusters, full and strip
     - 80 (70 and 10)
     - 85 (75 and 10)
     - 84 (74 and 10)
   * - Spare cells
     - 1,400
     - 1,575
     - 1,556
   * - Spare area
     - 19,632 um2, 1.17%
     - 22,335 um2, 1.33%
     - 22,056 um2, 1.31%
   * - Utilization (``check-util``)
     - 52.9%
     - not run
     - 53.5%
   * - Flip-flops beyond 150 um of a same-domain spare
     - 10, the farthest 171.6 um
     - 0, the farthest 137.5 um
     - 0, the farthest 144.2 um
   * - Full clusters without a delay cell
     - 70 of 70
     - 0 of 75
     - 0 of 74
   * - ``de`` to ``lcd_rgb``, slow
     - +1.404 ns
     - +1.806 ns
     - +2.265 ns
   * - ``pix_clk`` group, slow
     - +1.404 ns (``de`` to ``lcd_rgb[36]``)
     - +1.108 ns (``te`` port)
     - +1.230 ns (``te`` port)
   * - ``lcd_clk`` group, slow
     - +1.473 ns
     - +1.380 ns
     - +1.490 ns
   * - ``byte_clk`` group, slow
     - +0.005 ns
     - -0.123 ns (lane 1 delay code)
     - +0.423 ns
   * - Hold, fast
     - +0.129 ns
     - not read
     - +0.127 ns

A run with a 15 um clearance from the decode tree, otherwise as the last column, read +1.053 ns
on ``pix_clk`` (the ``te`` port), +1.370 ns on ``lcd_clk`` and -0.159 ns on the byte clock (lane 1
delay code), and was not kept.

Open
----

The pixel group's worst path is now the ``te`` output, at +1.230 ns against the +1.553 ns it had
before. Its register is clocked 0.354 ns later (2.190 ns against 1.836 ns), because the pixel
tree built on the new layout has one more level. The delay-code outputs and ``te`` follow the
tree's depth on every layout, and the margin-10 layout lost 0.13 ns on the byte clock the same
way. The group therefore loses 0.17 ns on its worst path
although the decode tree gains 0.86 ns, and the change does not yet hold the pixel group's
+1.40 ns.

The self-test cases ``spares_flop_far`` and ``spares_no_delay_cell`` were run through the spare
items of the check on the sed output of the last layout, where each failed with its message,
and the items passed on the unedited DEF. ``make check-selftest`` and ``make check-targets`` were
not run, for want of a sign-off power report. DRC, LVS, IR drop, power and the bench on the
netlists were not run on these layouts.

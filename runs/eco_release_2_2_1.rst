Release 2.2.1: MODE[0] on the spare cells
==========================================

The make targets, scripts and files of the change level named here are those of commit c3728f5;
release 3.0 builds from RTL and no longer has them.

Release 2.2.1 holds a ``MODE[0]`` change to the end of the active line and carries the applied
mode to the byte side, made in metal and vias alone on release 2.2's final database. These runs
were made in the development build, whose release 2.2 layout is the release build's to the byte
(the DEF's MD5 sums agree), from commits 20f769c to the one that names this record. The figures
of the release run are in *Release 2.2.1 sign-off run*.

The change
----------

``eco/change_list.tsv`` takes ten spares of three clusters and changes 27 nets. Distances are
between cell centres.

.. list-table::
   :header-rows: 1
   :widths: 20 40 28 12

   * - Spare
     - Function
     - Serves
     - Distance
   * - ``spare_c52_mux2_0``
     - ``mode_applied = de ? mode_reg : cfg.cmd_mode``
     - pixel side's ``mode_reg``
     - 87.3 um
   * - ``spare_c52_buf_0``
     - drives the crossing from ``mode_reg``
     - ``spare_c49_flop_0``
     - 623.6 um
   * - ``spare_c49_inv_0``, ``_1``
     - inverter pair, hold padding of the crossing in scan shift
     - ``spare_c49_flop_0``
     - 6.1, 7.3 um
   * - ``spare_c49_flop_0``, ``_1``
     - two-flop synchronizer on the byte tree and reset
     - each other, the reader's buffer
     - 18.7, 4.2 um
   * - ``spare_c49_buf_0``
     - drives the applied mode to the reader's loads
     - reader's ``mode_reg``
     - 971.2 um
   * - ``spare_c22_buf_0``
     - drives the reader's copy to the parser's check
     - reader's ``mode_reg``
     - 84.8 um
   * - ``spare_c49_nand2_0``, ``spare_c49_mux2_0``
     - ``is_pixel | is_vss`` for the parser's command-mode check
     - the parser's check gate ``_21459_``
     - 75.4, 76.4 um

Cluster 49 lies beside the packet parser, on the short side of the crossing: 634 um from the
pixel side's mode register, against 1,348 um for the reader's cluster 22. Its buffer drives the
long wire to the reader, as 2.2's ``load_slew26179`` did from the byte copy of ``MODE[0]``, which
is now read by nothing. Fifteen cuts take spare inputs off their ties, 25 connections join
spare pins to ten new nets and to existing ones, and 14 loads move from the two register copies
and the parser's ``is_pixel`` onto the new nets. The scan connections of the old nets stay, so the chains are 2.2's.

The stage ``flow/eco_spares.tcl`` checks every line before it acts: each spare's distance within
1 um of the list, each cut and move from the net that the list names, no cell added, removed,
resized, moved or turned, and no net changed outside the list. It failed on two bad lists while
the change was written, which shows both checks working::

    [ERROR FLW-0129] u_core.u_scan_out.u_output.mode_reg$_DFF_PN0_/D is not on u_core.u_escape.u_esc_regs.u_pix_shadow.data_reg[147]
    [ERROR FLW-0124] spare_c49_inv_0 lies 6.1 um from spare_c49_flop_0, where the change list gives 12.5 um

The first came from the database's escaped bus brackets, which the stage now matches; the
second from a distance typed before the cell was measured.

Routing
-------

The stage routes the changed nets again with the global router's incremental mode and the
detailed router, on Metal2 to Metal5 with pin access on Metal1. The router moved no other net::

    eco_spares: 10 spares used, 27 nets changed; 1252 unused spare gates and ties keep dont-touch
    eco_spares: 0 nets break the antenna rules after routing
    eco_spares: 0 router violations
    eco_rerouted: 27 nets rerouted: 27 change nets, 0 neighbours

So 27 nets are rerouted, against the plan's 60 and 1% of the design's 41,002 nets. No antenna
needed a bridge, so no diode and no layer change was made.

Hold of the crossing
--------------------

In scan shift every flip-flop is on the scan clock, so the crossing from the pixel side's
``mode_reg`` into the first synchronizer stage is a timed path there. Wired directly it met hold
by 0.082 ns at the fast corner, under the scan group's floor of 0.113 ns (release 1.1's):

=====================================  ================  ============
Crossing                               shift hold, fast  fast, func
=====================================  ================  ============
``mode_reg`` straight to the flop      +0.082 ns         untimed
a spare buffer of cluster 52           +0.092 ns         untimed
that buffer and an inverter pair       +0.130 ns         untimed
=====================================  ================  ============

The functional crossing has no hold check (the constraints' clock groups), and its setup is
bounded by the 8.0 ns limit, with 6.6 ns to spare. The second stage, 18.7 um from the first on
the same leaf, meets hold by +0.172 ns.

New paths
---------

``make eco-paths`` times every path through the change's new nets on the final layout, with its
extracted wires, setup at slow and hold at fast:

=========================  =========  =========  ==============================================
New net                    Setup, ns  Hold, ns   Worst setup endpoint
=========================  =========  =========  ==============================================
``eco_mode_applied``       +0.903     +0.344     ``u_output.lcd_rgb[34]``
``eco_mode_crossing``      +6.606     untimed    ``spare_c49_flop_0/D`` (8.0 ns bound)
``eco_mode_sync``          +7.075     +0.172     ``spare_c49_flop_1/D``
``eco_mode_byte``          +0.890     +0.431     ``u_reader.line_index[9]``
``eco_mode_reader``        +0.890     +0.431     ``u_reader.line_index[9]``
``eco_mode_checked``       +3.119     +0.597     ``u_pkt_parse.data_left[13]``
``eco_type_low_n``         +2.905     +0.575     ``u_pkt_parse.data_left[13]``
``eco_pixel_or_vss``       +2.905     +0.559     ``u_pkt_parse.data_left[13]``
=========================  =========  =========  ==============================================

The scan-shift figures of the same nets are +25 ns and more for setup, and the hold figures are
those above, the crossing's +0.130 ns among them.

The pixel clock's setup
-----------------------

Release 2.2's pixel clock lost 0.77 ns of setup against release 2.1 (+1.105 against +1.875 ns at
sign-off). The worst paths of both, timed alike on each release's own extracted wires, are the
same logic: ``cfg_pix_valid`` through the scan-out's enable (``_22642_``, ``_22643_``) and its
decode tree of buffers to the 16 output registers of the upper pixel, ``lcd_rgb[32]`` to
``lcd_rgb[47]``. Path by path the loss comes from three places:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the worst path
     - 2.1 (11962c6)
     - 2.2 (2a53350)
     - Change
   * - launch clock at ``cfg_pix_valid``
     - 2.030 ns
     - 2.369 ns
     - +0.339 ns
   * - data path to ``lcd_rgb[42]`` and ``lcd_rgb[34]``
     - 11.392 ns
     - 12.154 ns
     - +0.762 ns
   * - capture clock at the output register
     - 16.164 ns
     - 16.424 ns
     - +0.260 ns
   * - slack
     - +1.945 ns
     - +1.084 ns
     - -0.861 ns

The launch is later because the pixel tree gained two levels (``clkbuf_6_10_0``,
``clkbuf_7_10__f``) on the branch that also feeds spare flip-flops of clusters beside the
register unit. The data path is longer in its two long nets: in 2.2 an ``inv_1`` and a ``buf_1``
each drive 0.19 pF (0.97 and 1.07 ns), where 2.1 had a ``buf_2`` and an ``inv_2`` on 0.29 and
0.10 pF (0.73 and 0.92 ns), and the last ``nand4`` of the path drives a longer wire (1.36 against
0.73 ns). The clusters between the scan-out's decode and its output registers spread those cells
further apart, and the repair chose weaker cells for the new lengths. The other eleven of the
twelve worst pixel endpoints of each release show the same pattern on the same decode tree.

The change's new pixel paths share the cause: the worst one starts at ``mode_reg``, passes the
new multiplexer (0.48 ns at slow) and the compare, and then follows the same decode tree to
``lcd_rgb[34]``. It sets the pixel clock's worst setup of release 2.2.1, +0.903 ns.

What went unchecked here
------------------------

These runs used the development build and its bench before the bench change was complete. The
whole sign-off of both levels, the bench on the patched RTL and the final netlist, coverage,
mutants, the own checks and the power states are in the release run's record.

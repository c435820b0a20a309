Release 3.0.2 RTL mends and the core's area
===========================================

Release 3.0.2 mends three faults of release 3.0.1's RTL that were found at its ports (review rows
Q1 to Q3) and brings the cells back within the utilization bar (Q4). Each fault has a test that
fails on release 3.0.1's RTL and passes after the mend, listed with the lines it printed in
*Kathmandu-DSIRX verification*, section Release 3.0.2 checks. This record gives the causes, the
area attempt and the layouts on the way.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Cause
     - Mend
   * - Q1
     - ``overflow`` in ``rtl/lane_merge.sv`` (``lane_valid && !pop && count == DEPTH``) also
       counted the clock in which the burst ends, where ``pop`` is held low while the FIFOs are
       reloaded. With a waiting lane at a 16-bit spread the first lanes' FIFOs stay full for the
       whole burst, so a lane that still delivered in that clock pulsed ``skew_error``.
     - the overflow also needs ``!ending`` (bb4e0c1). An overflow inside a burst is still
       counted, which the lane test's bursts beyond the FIFO check.
   * - Q2
     - ``rtl/lane_rx.sv`` took every ``preamble_match`` of lane 0 for a calibration preamble, and
       HS-zero, a sync with its seventh bit wrong and a data identifier with one zero make one.
     - lane 0 takes a match whose zero lies in bits 5 to 12 only once lane 3's new
       ``preamble_seen`` is set, holding its sync meanwhile, and takes the held sync when lane 3
       takes one (9613144). A waiting lane 1 to 3 also takes its held sync when lane 3 does while
       lane 0 is deciding, which keeps the first bytes within the FIFO. A check of the pattern's
       0, 1, 0 after lane 0's match (eea26f5) came first, and a review then showed an RGB888 stream
       on virtual channel 3 with 0x17 in the six low bits of its first payload byte taken for a
       calibration burst in 32 of 32 bursts, since pixel data can copy the pattern. A check
       of every legal ECC, each single sync-bit error and every bit offset then found one way for
       lane 3 to match in a data burst (its last sync bit wrong, an ECC of 0x00 and two bytes of
       ones at offset 0), so a match whose zero byte starts after a sync found in the same clock is
       no preamble on any lane.
   * - Q3
     - the order queue of ``rtl/reg_hs_image.sv`` held ``MODE`` like every other register, so it
       left behind every entry written before it, 200 ns each.
     - ``MODE`` has a dirty flag of its own and leaves first; the queue keeps the host's order of
       the others and has 23 places (00e669b).

Area
----

Release 3.0.1's final layout held 0.929 mm2 of cells, 55.3% of the 1.681 mm2 that the SRAMs,
their halos and the keep-out leave, against 52 +/- 2. Its mends had added about 36,000 um2 to a
core that is fixed at RTL freeze. The cell census of its final DEF showed where a single change
could take that much back: 63% of the cell area is flip-flops, and the memory read crossing
(``u_read_cdc``) held two 519-bit copies of the read-back response, a held word in the byte domain
and the escape side's copy, beside ``mem_cmd``'s own 512-bit response buffer. The held word only
let ``mem_cmd`` start the next read while a response crossed.

``cdc_handshake`` now takes ``SOURCE_HOLDS``, with which the escape side samples the source word
in place, and ``mem_cmd`` starts a read's fetch only when ``rd_ready`` is high, so its response
and ``read_target`` stay unchanged from the launch until the acknowledge returns (472aadb). The
crossing check names ``rd_bytes`` and ``read_target`` as the held word. A read that arrives while
a response crosses starts up to about 250 ns later, which no stated response time depends on.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout (own build, same scripts)
     - Logic cells (synthesis)
     - Placed, utilization
     - Final, utilization
   * - release 3.0.1 (8c38082)
     - 30,338
     - 52.3%
     - 55.3%
   * - without the read crossing's held word
     - 29,890
     - 50.2%
     - 53.2%
   * - with the merger mend and lane 0's pattern check as well
     - (not recorded)
     - (not recorded)
     - 52.9%
   * - with the lane 3 rule in place of the pattern check
     - 30,126
     - 50.4%
     - 53.5%
   * - the same, hold padded with delay cells alone (release 3.0.2)
     - 30,126
     - 50.4%
     - 53.6%

Hold cells
----------

The hold cells (``make hold-census``, the targets check's bar of at most 1,869) went from 1,439
at release 3.0.1 to 1,238 on the layout with the pattern check, and then to 2,115 on the layout
with the lane 3 rule, built by the same scripts. The census of that layout by launch and capture
group shows where they went:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Hold cells on the way to
     - release 3.0.1
     - lane 3 rule, buffers allowed
   * - D pins of the held copies in ``esc_regs`` (escape to byte and pixel)
     - 397
     - 707
   * - scan data pins in the scan-out FIFO
     - 86
     - 391
   * - reset pins
     - 29
     - 156
   * - inputs of slew buffers
     - 60
     - 209

These are scan shift paths. Shift mode clocks every tree from the escape-clock pad, so the held
copies that cross from the escape domain become timed paths, and the scan group's floor of
+0.113 ns pads them. The kit's Liberty gives the D pin's hold without a condition on the scan
enable, and the same paths are real in a tester's capture cycle, so they keep their padding.
The worst path of the byte shadow launched at 1.252 ns behind the escape tree's gated branch
and was captured at 1.527 ns behind the byte tree's, and hold repair had strung up to 39 small
buffers on one hop, since it was free to use the plain buffers.

Two changes were tried, each from the placed database of the lane 3 rule:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - Hold cells at the tree
     - Hold cells, final
     - Utilization
   * - none (buffers and delay cells allowed)
     - 1,205 (448 added by the tree's round)
     - 2,115
     - 53.5%
   * - byte clock mux's test input moved up the escape tree, to bring the byte tree's mean
       register arrival in shift to the escape tree's (not kept)
     - 563 added against 448
     - not built
     - not built
   * - hold repair with the plain buffers barred, so it pads with delay cells alone (kept)
     - 1,105
     - 1,642
     - 53.6%

The trees' mean arrivals in shift were 3.775 ns (byte) and 3.715 ns (escape) at the slow corner,
so the first change moved the byte tree's test input one level up (3.678 ns), and its repair
then added more cells than before: the skew that the held copies see lies between their gated
branches, not between the trees. With the plain buffers barred during the three hold rounds
(``HOLD_PLAIN_BUFFERS``), each padded hop takes one or two delay cells, the worst hold at the fast
corner stays +0.121 ns, the byte clock's setup +0.323 ns at the flow's final report, and
sign-off's slack, electrical and clocks groups pass on that layout. About 620 cells named
``hold`` are still buffers, which the repair inserts to split a net's loads.

Targets check
-------------

The release run at 8c38082 stopped ``reset_random`` (seeds 1 and 7 in one run) on the final
netlist at the check's 40 s, on a machine loaded with other jobs; alone it took 34.4 s. The check
now runs the two seeds as two runs on the netlists, which the bench supports without
``next_seed``. On this layout's final netlist, on an idle machine, seed 1 took 14.7 s and seed 7
17.3 s, each ending in BENCH PASS.

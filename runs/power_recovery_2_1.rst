Power and hold recovery of release 2.1
======================================

Release 2.0 drew 41.15 mW of core power on sign-off's workload and carried 2,804 hold cells
(run record *Power and hold baseline of release 2.0*). Three changes were made and judged one
at a time on final layouts of development builds, each with sign-off's own power check
(``--only power``) and timing groups (``--only timing``) on a copy of its final layout.

Changes
-------

Hold cells from the kit's delay cells (commit 32ce19d)
   The flow's dont-use list barred the kit's ``sg13g2_dlygate4sd*`` cells with the latches. Hold
   repair now frees them for its own calls. Hold cells fell from 2,804 to 934 with every group's
   hold unchanged. Run record *Hold cells from the kit's delay cells*. A later clock tap for the
   SRAM input registers was tried on top and not kept: it saved 6 cells and cost 97 clock buffers
   and 0.2 ns of byte setup.

Lighter clock trees (commit 4ca4012)
   The trees used ``buf_8`` and ``buf_16`` leaves for a 54 ps worst slew against a 150 ps limit.
   Leaves of ``buf_2`` at a 0.13 ns slew aim at slow took core power from 41.12 to 39.30 mW. A
   power recovery stage (``repair_timing -recover_power``) saved only 0.04 mW and took byte setup
   to +0.085 ns, so it was not kept. Run record *Clock tree power*.

Clock gates in the RTL (commits 05d387b to 7e90052)
   The byte-domain flip-flops that loaded on every edge drew most of the core's power. New gates,
   each with ``scan_en`` as its test enable, stop the read-back and transfer hold registers
   between transfers, the packet parser's stages and the CRC between steps, the pixel unpacker
   outside a payload, the lanes' byte path while the line shows LP-11 and the merger's FIFO by
   byte valid. Flip-flops behind a gate rose from 4,118 to 7,024 of 8,954, and gates from 111 to
   147. The gates replace enable multiplexers, so the targets check's count of logic cells fell
   from 31,761 to 28,032. The
   specification's section *Clock gating* lists every gate.

First layout of the three together
----------------------------------

Core power came to 29.08 mW, but sign-off failed the slack group on ``rst_n``'s 8.0 ns bound::

    Startpoint: rst_n (input port)
    Endpoint: u_core.u_clk_rst.u_byte_reset_sync.stage2_reg$_DFF_PN0_
              (recovery check against rising-edge clock byte_clk)
       0.107    1.257 ^ hold31652/X (sg13g2_buf_8)
       ...
       0.104    4.009 ^ hold31674/X (sg13g2_buf_16)
       ...
               -0.224   slack (VIOLATED)

Shift mode times ``rst_n`` against the scan clock like a chain input, and with the reset
synchronizers bypassed it reaches the reset term of the new gates' enables. Hold repair padded
``rst_n`` for those enable pins. The byte synchronizer's first stage was also placed in the
north-east, at (2365, 2351) um, and its second in the west, so ``rst_n`` crossed the core twice
through a chain of about 60 repair buffers.

Two fixes followed (commit 8dc3bab). Shift mode leaves out ``rst_n``'s hold at the gates' enable
pins alone, because ``scan_en`` holds every gate open in that mode (unit test ``shift_gate_tb``
shows the gate passing the clock for any enable while its test enable is high, and failing with
it low). The reset synchronizers are placed with the lanes, whose box holds the nearest rows to
the ``rst_n`` pad beyond the west SRAM column. A first attempt at a box beside the pad failed,
because the west column fills the core's edge there and the placer found no rows in it.

Results
-------

Sign-off figures on each development layout (power at the typical corner on the workload, slack
at slow and fast):

=================================  =======  =========  ==========  ===========  ==========
Layout                             Core mW  Total mW   Hold cells  Setup (ns)   Hold (ns)
=================================  =======  =========  ==========  ===========  ==========
release 2.0 (270bffb)              41.15    110.78     2,804       +0.456       +0.129
delay cells (32ce19d)              41.12    110.75     934         +0.251       +0.129
``buf_2`` leaves (4ca4012)         39.30    108.93     939         +0.262       +0.127
clock gates, first layout          29.08    98.71      1,310       -0.231       +0.123
exception only                     not run  not run    1,259       +0.092       +0.126
exception and reset placement      28.73    98.36      1,448       +0.479       +0.127
=================================  =======  =========  ==========  ===========  ==========

On the last layout, by unit (mW, sign-off's per-instance table): packet layer 6.90 to 4.43,
escape and registers 6.49 to 1.52, clock trees 9.78 to 6.41, merger 1.26 to 0.78, each lane
0.59 to about 0.41. The SRAMs (6.01 mW) and the scan-out (3.51 mW) are unchanged. Flip-flops
draw 13.22 mW against 21.88, the trees' buffers and gates 6.69 against 9.97.

The worst hold of each group at fast is byte +0.127, escape +0.135, pixel +0.167 and scan
+0.127 ns, each above release 1.1's. The panel clock's group reads +3.786 ns against 1.1's
+3.803 ns; that is the panel window's hold at the pins, set by the output pads and the pixel
tree, and no hold cell serves it.

Not done: the scan-out and the pixel side were not gated, since the targets were met without
them and the logic cell count (28,032 at synthesis) is already near the low end of the
specification's band of 31,000 +/- 10%. Each layout is one placement; the tree builder's result
moves with small changes.

Hold cells from the kit's delay cells
=====================================

Release 2.0 closed with 2,804 hold cells, all buffers (2,014 ``sg13g2_buf_1``, 694 ``buf_2``,
96 ``buf_4``). The pattern ``sg13g2_dl*`` in ``DONT_USE_CELLS`` was meant for the latches, but it
also barred ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``, so hold repair built chains of up to
17 buffers at the SRAM address pins and 49 elsewhere.

Cause
-----

``scripts/hold_census.py`` (``make hold-census``) follows each chain of hold cells to its timing
endpoints and its clock. On release 2.0's final layout:

==========================  ======  =====  =======
Endpoint                    Chains  Cells  Longest
==========================  ======  =====  =======
SRAM ``A_ADDR``             41      373    17
SRAM ``A_DIN``              256     1,153  6
SRAM ``A_BM``               31      119    5
SRAM ``A_MEN/A_WEN/A_REN``  6       37     12
front end                   4       13     10
the rest                    377     1,109  49
==========================  ======  =====  =======

Every SRAM chain is in the byte clock. The SRAM's Liberty needs about 1.0 ns of hold at
``A_DIN`` and ``A_BM`` and 0.85 ns at ``A_ADDR`` at the slow corner, at this layout's slews of 30
to 100 ps, and 0.39 and 0.34 ns at the fast corner, where its setup is negative at both. The
SRAM clock leads the bank registers by 0.96 to 1.39 ns at the slow corner but only 0.33 to 0.53
ns at the fast one (``cts_sram_clock.txt``), so with a clock-to-Q of 0.16 ns the fast corner
leaves about 0.05 ns against the 0.1 ns margin and the 0.05 ns uncertainty. Release 2.0's
smaller fast leads on banks 0, 1, 4 and 5 (0.33 to 0.43 ns), where the DOUT path at 8.0 ns
takes the earliest tap, are where the SRAM chains grew from release 1.x's 891. Filling that gap
with ``buf_1`` stages of about 25 ps each at the fast corner makes the chains long.

Fix
---

The delay cells stay barred for placement and every other repair, because freed in
``DONT_USE_CELLS`` they were taken as 21 slew buffers by ``repair_design``. Hold repair in the
clock tree stage, at global route and in the ECO round frees them (``HOLD_DELAY_CELLS``) for
its own call alone.

Results
-------

Sign-off timing (``--only timing``) on the new
layout passed all eight checks. Worst slack by group, ns:

=====  ======  =====  ========  ==========  ==========  =====
Mode   Corner  Check  Group     2.0         Delay cells Floor
=====  ======  =====  ========  ==========  ==========  =====
func   fast    hold   byte_clk  +0.129      +0.129      0.123
func   fast    hold   esc_clk   +0.139      +0.139      0.129
func   fast    hold   pix_clk   +0.166      +0.166      0.162
shift  fast    hold   scan_clk  +0.129      +0.129      0.123
func   slow    hold   byte_clk              +0.377
func   slow    setup  byte_clk  +0.456      +0.251
func   slow    setup  pix_clk   +1.582      +1.740
func   slow    setup  path      +0.432      +0.445
=====  ======  =====  ========  ==========  ==========  =====

============================  =======  ===========
Figure                        2.0      Delay cells
============================  =======  ===========
Hold cells                    2,804    934
at SRAM pins                  1,661    426
delay cells among them        0        545
scan shift port skew          0.977    0.974 ns
clock slew, typical           54 ps    54.9 ps
============================  =======  ===========

The worst byte-clock setup path is now the ``u_copy_gate`` enable of ``u_mem_cmd`` at +0.251 ns,
0.2 ns less than release 2.0 but met.

A later clock for the SRAM input registers
------------------------------------------

A trial hung the 672 registers that drive ``A_ADDR``, ``A_DIN``, ``A_BM`` and the enables on 97
``buf_2`` buffers below their leaves. The SRAM chains fell from 426 to 342 cells, but the
registers' own D pins then needed 78 more, so the layout held 928 hold cells and 97 more clock
buffers, and the flow's byte-clock setup fell to +0.047 ns. The trial was not kept.

Not run
-------

Utilization, power, DRC, LVS, IR drop and the testbench on the new layout were not run, and
neither was the GDS merge.

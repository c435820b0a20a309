SRAM clock tap after the clock tree
===================================

The SRAM inputs need far more hold than a balanced tree leaves them. In the kit's tables, at the slews
of this layout, ``A_DIN`` and ``A_BM`` need 1.05 ns at the slow corner and 0.41 ns at the fast one, and
``A_ADDR`` needs 1.48 ns and 1.11 ns. The bank registers that drive them have a clock-to-Q of 0.39 ns
(slow) and 0.16 ns (fast) and no logic in between. With the SRAM clock pins left on the tree, hold
repair at a margin of 0.1 ns put 7,211 delay cells on the bank interface:

::

    Endpoint u_core.u_line_store.g_bank[1].u_bank.u_sram.u_sram/A_DIN[7]   fast
       0.992 ^ u_core.u_line_store.g_bank[1].u_bank.wdata_reg[7]$_DFF_PN0_/CLK
       1.093 ^ u_core.u_line_store.g_bank[1].u_bank.u_sram.u_sram/A_CLK
       0.369   library hold time
      -0.335   slack (VIOLATED)

The clock tree stage therefore takes the eight SRAM clock pins off the byte clock net before the
tree is built and hangs each one, through a buffer of its own, on an earlier branch afterwards.

Choice of the branch
--------------------

The first version picked the tree buffer whose slow-corner arrival came nearest the bank registers'
leaves less a fixed lead. A lead of 0.5 ns, as first planned, still left 3,134 hold cells, because
0.5 ns covers less than the 0.81 ns that ``A_DIN`` needs at the slow corner. A lead of 1.2 ns, derived
from that figure and the 1.24 ns of ``A_ADDR``, left 131 cells on the first placement, but 1,858
on the next one. There the chosen buffers stood high in the tree, far from their
SRAMs, and the wire to the pin kept its delay at the fast corner while the skipped tree levels lost
half of theirs. Bank 4 then led by only 0.2 ns at the fast corner:

::

       0.435 ^ clkbuf_2_0_0__00774_/X (sg13g2_buf_16)
       0.525 ^ sram_clock_buffer_410712/X (sg13g2_buf_8)
       0.931 ^ u_core.u_line_store.g_bank[4].u_bank.u_sram.u_sram/A_CLK
       1.128 ^ u_core.u_line_store.g_bank[4].u_bank.row_reg[4]$_DFF_PN0_/CLK

The stage now takes its candidates from the ungated buffers above the bank's own registers, so that
the SRAM clock shares their path for as long as it can, and times each candidate at both corners. It
keeps the one that leaves the SRAM's inputs the smallest sum of hold shortfall below the 0.1 ns
margin. The lead then comes out at 0.90 to 1.60 ns at the slow corner and 0.33 to 0.65 ns at the fast
one (``build/backend/reports/cts_sram_clock.txt``):

::

    bank   slow_leaf_ns slow_sram_ns  lead_ns fast_leaf_ns fast_sram_ns  lead_ns  tap
    0             2.584        1.242    1.342        1.159        0.694    0.465  clkbuf_2_0_0__00774_
    4             2.575        1.677    0.898        1.134        0.804    0.330  clkbuf_5_0_0__00774_
    slow: SRAM input hold 0.285 ns, DOUT setup 1.930 ns
    fast: SRAM input hold 0.100 ns, DOUT setup 6.603 ns

Results
-------

All figures are after the clock tree, on estimated wires, with setup repair at a 0.1 ns margin and
hold repair at 0.1 ns at both corners.

================================================  ===========  ============  ===========  ==========
SRAM clock                                        Placement    Slow lead ns  Hold cells   DOUT setup
================================================  ===========  ============  ===========  ==========
On the tree, balanced with the registers          second       0             7,211        1.07 ns
Nearest arrival, 0.5 ns lead                      first        0.51 to 0.55  3,134        1.49 ns
Nearest arrival, 1.2 ns lead                      first        1.03 to 1.21  131          1.95 ns
Nearest arrival, 1.2 ns lead                      second       1.10 to 1.33  1,858        1.85 ns
Least hold shortfall on the bank's own path       second       0.90 to 1.60  752          1.93 ns
Least hold shortfall on the bank's own path       third        0.72 to 1.25  939          1.75 ns
================================================  ===========  ============  ===========  ==========

The lead is larger than the plan's 0.5 ns, because the registers' clock-to-Q covers only 0.39 ns of
the 1.05 ns that ``A_DIN`` needs at the slow corner, and ``A_ADDR`` needs 1.48 ns. It costs nothing
elsewhere: the SRAM inputs keep 5.95 ns of setup slack, and the DOUT path gains what the clock pin
leads by. On the second placement, before repair, 283 SRAM inputs missed the margin at the fast
corner (12.0 ns summed over ``A_DIN``, 5.5 ns over 27 ``A_ADDR`` pins) and 29 at
the slow one (0.7 ns). The remaining hold cells therefore serve the fast corner, in banks 0, 4 and 5
(17.2 of the 19.1 ns summed over the SRAM inputs) and on the address pins of bank 0.

Not yet checked: the lead on routed and extracted wires, and sign-off's own timing of the bank
interface. Both wait for a placement that routes.

Spare-cell stage
================

The spare stage was brought up on development builds of release 2.1's RTL in the main build
folder, each run from synthesis to the final layout with ``make final``, and judged with
sign-off's timing, power and logic groups run on a copy of the final layout
(``signoff run signoff/dsirx_chip.toml --only GROUP -D layout=COPY``). The release run of the
finished stage is recorded in *Release 2.2 sign-off run*.

Clock pins of the spare flip-flops
----------------------------------

The first version tied each spare flip-flop's clock pin low. Timing the stage's database with
the functional constraints showed the cost at once::

    Warning: There are 120 unclocked register/latch pins.
      spare_c00_flop_0/CLK
      spare_c00_flop_1/CLK

Sign-off's constrained group requires a clean ``check_setup``, so every spare flip-flop was put on
its domain's tree and reset instead, as the specification now gives.

First layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 12 12 28

   * - Run
     - Clusters
     - Setup, ns
     - Hold, ns
     - Core, mW
     - Result
   * - Release 2.1 (release run)
     - 0
     - +0.479
     - +0.127
     - 28.73
     - reference
   * - Lattice over placed cells (624259b)
     - 61
     - +0.316 (flow)
     - +0.122 (flow)
     - not run
     - parasitics and power groups fail on the tie nets
   * - Delay-code clearance, tie nets renamed (working tree, folded into 4e7644b)
     - 61
     - +0.425
     - +0.123
     - 29.62
     - 25 cells out of reach on the final layout
   * - Reach over the free rows (4e7644b)
     - 86
     - not run
     - not run
     - not run
     - stopped before detailed routing: 8 clusters off VDD
   * - Rows with rails only, domains by majority (026bdcf)
     - 80
     - +0.281 (flow)
     - +0.123 (flow)
     - not run
     - escape spare flip-flops on the read handshake's reset
   * - Reset from the synchronizers, second flip-flop by coverage (804d415)
     - 80
     - +0.528
     - +0.129
     - 29.87
     - every group run passes

Setup and hold are sign-off's worst at slow and fast, except where marked as the flow's own
extraction. Core power is sign-off's power less its pad power.

The first layout put cluster 37 over the lane 2 delay-code registers beside the front end's pins.
Detailed placement pushed them aside, and their output path to ``LANE2_DLY[4]`` fell from the
flow's +0.563 ns to +0.316 ns of its 2.96 ns budget. The stage now keeps clusters 10 um from the
cells that drive the front end's code pins. The same layout failed sign-off's parasitics and power
groups, because each tie net had its tie cell's name, and the written netlist then held a net and
an instance of one name::

    FAIL  parasitics   303 of 41624 loaded nets have no or partial parasitics (unrouted or open?):
          spare_c00_tiehi_0, spare_c00_tielo_0, ...
    ERROR power        Cannot add cell `\spare_c00_tiehi_0' because a signal with the same name
                       was already created

Tie nets now end in ``_net``. The electrical group also read a slew of 3.838 ns at two
scan-enable buffers of that layout. The next layout had none, and the cause was not traced.

With the clearance and the new names every timing group passed, but the final layout held 25 logic
cells beyond the 150 um reach, up to 398.8 um, all repair and clock buffers that the later stages
had put in the strips beside the columns and the south-east corner. The stage now keeps the reach
over the free rows as well, sampled every 5 um, and places strip clusters where a full cluster
does not fit. That run stopped in the flow's grid check before detailed routing::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 8 part(s) with 144 cell and 0 block
    pins. The largest: (380.160, 359.100) - (417.600, 366.660) um, 18 cell and 0 block pins; ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

The grid draws no Metal1 rails in the rows between the SRAM columns and the core's south edge, so
clusters now lie only on rows with rails along both edges, found from the grid's followpins. The
first review of the spare plan then found the escape spare flip-flops on the read handshake's reset
and too few pixel spares beside the scan-out (rows S1 and S2 of the review table), which the last
change fixed.

Last development layout
-----------------------

The layout of 804d415, as its reports and checks gave it::

    spares: 80 clusters; farthest logic cell 143.0 um from its nearest cluster
    spares: byte domain: 13 of 6862 flip-flops without a spare of their domain within reach
    check_floorplan: spares: 70 full and 10 strip clusters, 1400 cells, 19632 um2 (1.17 points of utilization)
    spare_report: PASS 1400 spares in 80 clusters; 3860 spare pins with an access point, 0 without;
                  0 clusters over 80% of the tracks of a layer; 0 of 40036 logic cells beyond the 150 um reach
    check_targets: spare reach: 143.0 um, _38396_ (sg13g2_a22oi_1) (every logic cell within 150 um)
    check_targets: spare cell area: 19632 um2, 1.17% of 1.681 mm2 (at most 1.5% of the free core)
    check_targets: spare cells' power: 0.605 mW, 0.61% of 99.500 mW in 1400 rows (reported)
    check_utilization: PASS utilization 52.4% (0.882 mm2 of cells in 1.681 mm2 left by SRAMs, halos and keep-out)

Sign-off's logic group (size, structure, crossings, equivalence and the RTL check) passed on it
with no allow entry for the spares, and its timing group passed with a clock slew of 86 ps and a
port skew of 0.891 ns. The most crowded cluster window, cluster 76 in the north band, reads 77.8% on
Metal4 in the spare report. The
global route after the trees had no overflow.

Not run on the development layouts: DRC, LVS, IR drop and the bench on the netlists. They ran in
the release run.

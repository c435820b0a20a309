Second floorplan through the first global route
===============================================

The trial floorplan failed its gate at the first global route, with the spine at 124% of its
Metal2 and Metal4 tracks and the channel mouths at 86 to 90% of their Metal3 and Metal5
tracks, against the 60% of the design review table (R9). The redesigned floorplan keeps the
plan's structure and changes four things: the core is sized for the specification's 52% from
the cell area after the tree, the channels are narrowed to what their mouths need, every unit
is fenced where the plan puts it, and the scan chains are stitched in true serpentine order.
Two runs decided it, both through ``make groute pictures``. The figures given for the second
come from its repeat in ``build/flow``, which undoes one change of the trials (the last
paragraph of Second run).

Floorplan
---------

The first pass placed 0.854 mm2 of cells. With 17.5% for the tree and repairs (the middle of
15 to 20%) that is 1.003 mm2, and at 52% it needs 1.929 mm2 of free core. The SRAMs with
their halos take 2.294 mm2 and the front end with its guard band 0.130 mm2, so the core is
2086.56 um square, a whole number of sites and rows. The ring keeps 25 sites an edge in the
pad list's order, spread evenly at 86 um, each pad with 3 um of I/O filler on either side.

Each mouth passes the 237 nets between its bank pair and the rest, counted on the synthesized
netlist (two DOUT buses, the common write bus and byte enables, two rows, controls, clock,
reset and scan enable). At 4.76 Metal3 and Metal5 tracks a micron they need 83 um of mouth
under 60%, so the channels are 90 um. The 40 um that the two channels of a column give up
against 110 um go to the band above the columns, which is 510.72 um tall.

==========================  ==============================  ==============================
Item                        First pass                      Second floorplan
==========================  ==============================  ==============================
Core                        1980.00 x 1980.72 um            2086.56 x 2086.56 um
Die, ring pitch             2690 um, 82 um                  2790 um, 86 um
Free core                   1.498 mm2                       1.930 mm2
Channel                     110 um                          90 um
Spine (between halos)       350 um, 1462 tracks             457 um, 1906 tracks
Band above the columns      about 0.58 mm2 of rows          0.93 mm2 of rows
==========================  ==============================  ==============================

Global placement now puts each unit in a region found from the SRAMs and the front end:
each bank pair's registers in their channel (``EXCLUSIVE``), the crossbar and the line
store's port registers at the spine's centre, the reader and the FIFO's write side below
it, and in the band the lane receivers under the front end, the escape unit beside it, the
merger and packet layer under the escape unit at the head of the spine, and the pixel side
by the north-east panel pads. The band's boxes are divided so that every unit fills about
60% of its rows, and soft blockages keep the rest of the spine for wires.

The placer keeps every cell that is not a region's member out of the region, so gates
without a unit's name could not follow their registers into a fence. Each such gate joins the
unit that its output nets lead to. After legalization the regions are dropped, because the
clock tree's and the repairs' buffers would otherwise be pushed out of the units they serve.
In the final run 22,857 gates join by their loads, 823 by their drivers, and 6 join none.

First run
---------

The first run still failed::

  groute: spine: 2032 of 1906 tracks, 106.6% (OVER 60%)
  groute: mouth 6/7: 338 of 430 tracks, 78.6% (OVER 60%)
  place: byte_clk: worst setup slack -3.281 ns, total -31.136 ns over 41 endpoints

Of the 2,031 nets across the worst spine cut (y = 1295 um), 1,298 crossed only to reach a
scan input, and 99 to 155 at each mouth. The stitcher meant to order each clock tree's flops
by 30 um rows and then along each row, but its outer sort was on the position along the row,
so consecutive flops came from anywhere up and down the die. The chains held 3.4 m of wire,
3.37 m of it vertical, more than the 2.9 m of all the other nets together. The first pass had
the same fault (3.9 m of chain), and in its layout 1,311 of the 1,792 nets across the worst
spine cut cross only for a scan input.

The timing misses had a second cause. The first rule for unnamed gates (the unit that most of
their neighbours belong to) split logic cones between two fences, so the worst path, from
the escape unit's byte shadow into the reader, ran a carry chain whose stages alternated
between the band and the spine, about 0.2 pF a stage. A P1 address path to bank 5 crossed the
850 um between the packet layer and the crossbar five times.

Second run
----------

The second run sorts the serpentine by row first, which brings the chains to 0.20 m with 17
links over 100 um tall, and gives each gate the unit of the registers that it feeds, so that
a cone stands whole and only register outputs cross between units. Cones that end at bank
registers go to the crossbar, since no gate may stand in a channel::

  groute: overflow 205 tracks on 158 gcell edges
  groute: spine: 947 of 1906 tracks, 49.7% (below 60%)
  groute: mouth 0/1: 201 of 430 tracks, 46.7% (below 60%)
  groute: mouth 2/3: 217 of 430 tracks, 50.5% (below 60%)
  groute: mouth 4/5: 203 of 430 tracks, 47.2% (below 60%)
  groute: mouth 6/7: 222 of 430 tracks, 51.6% (below 60%)

The worst spine cut is now in the crossbar (y = 1175 um), crossed by 889 nets, 75 of them for
a scan input only. The spine above the northern channels carries about 540 runs, the ports
and the configuration shadows. The whole pass takes about 45 s, with global placement at 18 s
and the global route at 3 s.

Slack is at the slow corner with 5% derates and ideal clocks (setup, worst and count of
failing endpoints).

==============  ===============  ===============  ===============  ===============
Clock           Place, first     Groute, first    Place, second    Groute, second
                pass             pass             floorplan        floorplan
==============  ===============  ===============  ===============  ===============
byte_clk        0.435            -1.832 (142)     0.800            0.776
pix_clk         1.719            -0.922 (2)       4.319            4.774
lcd_clk         -0.033 (2)       -0.979 (8)       -0.013 (2)       0.604
esc_clk         38.379           37.098           38.033           38.530
==============  ===============  ===============  ===============  ===============

===========================  ================  ===================  ===================
Figure                       First pass        First run            Second run
===========================  ================  ===================  ===================
Placed cells, utilization    0.854 mm2, 57.0%  0.854 mm2, 44.2%     0.836 mm2, 43.3%
Spine                        123.6%            106.6%               49.7%
Mouths                       85.9 to 89.5%     62.6 to 78.6%        46.7 to 51.6%
Overflow (tracks, edges)     170,239, 18,093   148,625, 14,248      205, 158
Scan chain wire              3.9 m             3.4 m                0.20 m
byte_clk at global route     -1.832 ns         -9.128 ns            0.776 ns
===========================  ================  ===================  ===================

Both runs also opened the soft strips beside the columns for the panel's output registers.
Their 10 um of rows take no scan flop (16.8 um), so the repeat in ``build/flow`` has them
soft-blocked again as in the first pass. With the strips open, the second run gave 50.4% on
the spine, 47.2 to 54.2% at the mouths and 267 tracks of overflow.

Checks
------

The floorplan check now holds each bank's cells to its own channel and keeps other units'
registers and gates out of the channels. Buffers, inverters and tie cells that repair and
stitching put on nets through a channel may stand there, and bank cells may reach into the
halo columns at a channel's ends. Its utilization window is 40 to 48% before the tree. On the
broken copy, which now also moves a packet-layer register into a channel and a DOUT register
into the spine, it reports 16 faults, among them::

  check_floorplan: FAIL bank 4 has 1 cells outside its channel, such as u_core.u_line_store.g_bank\[4\].u_bank.dout_reg\[0\]$_DFF_PN0_
  check_floorplan: FAIL the channel of banks 0 and 1 holds 1 cells of other units, such as u_core.u_packet_layer.u_pkt_parse.crc_left\[0\]$_DFFE_PN0P_

``make ci-flow`` passes (the check at 41.5% after stitching, the stitched netlist equivalent
to the RTL), and the early sign-off run on the placed DEF passes lock, sdc, exceptions and
constrained (SIGNOFF PARTIAL).

Open
----

The 205 tracks of overflow all lie inside the crossbar's fence and at the top of the reader's
(x 1200 to 1700 um, y 1000 to 1200 um), 133 of the 158 edges vertical, where the buses of all
four mouths and the ports meet. A crossbar fence at a lower fill than the band's would spread
them. The panel's output registers join no fence and follow the FIFO's read data into the
spine's bottom margin and the halo columns, up to 2.6 mm from their pads, which costs
``lcd_clk`` 13 ps at placement on two east pads. With 0.836 mm2 placed, the tree and repairs
would bring the core to 49.8 to 52.0%.

Not checked: no clock tree was built, so hold (-0.69 ns into the SRAM data pins, as before),
skew and the SRAM clock tap are not judged. The clock tree's leaf buffers for the channel
registers are not placed by this flow. The slack at the global route is from estimated
parasitics, and the congestion picture is OpenROAD's own short route of the same placement.
IR drop with the new pad positions and the ring's spacing rules were not run.

Pictures: ``runs/pictures/place.png`` (placement) and ``runs/pictures/congestion.png``.

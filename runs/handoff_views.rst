Hand-off views of the final layout
==================================

The final stage wrote the abstract, one netlist and the three corners' parasitics, and ``make
views`` added the timing views, the constraints and a copy of the GDS. The netlist in the views was
a copy of the final stage's own, which keeps the ring's I/O filler, corners and bond pads, and no
netlist held the core's filler and decap cells or the supply connections. The final stage now
writes the netlist without any physical cell and a second one with every cell and its supply
pins. ``make views`` names each view as a target, so that a missing one fails, and checks the
committed package pin table against the final layout.

The views were built at commit 9980686 with these changes, in a folder of their own, from a copy
of the fill stage's database of the final layout then in ``build/backend``, whose DEF has a
SHA-256 sum beginning 7c571674::

    make NUM_CORES=4 BACKEND=/var/cache/dsirx/build/handoff/backend \
         -o /var/cache/dsirx/build/handoff/backend/fill/dsirx_chip.odb views

That layout has since been rebuilt, and the counts below belong to the earlier one. The views of the
release build were read again in the same way (run record *Release 1.0 sign-off run*). The
rebuilt layout gives the same package pin table.

The final stage reported the same timing as the layout's own run::

    final: slow: setup 1.128 ns (total 0.000 over 0 endpoints), hold 0.235 ns (0 failing)
    final: fast: setup 3.032 ns (total 0.000 over 0 endpoints), hold 0.079 ns (0 failing)
    final: wrote the abstract and both netlists
    backend: view_slow_1p08V_125C took 3 s

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Before
     - After
   * - Netlist without physical cells
     - copy of the final netlist, 296 ring cells in it
     - 32,619 instances, 140 antenna diodes among them
   * - Netlist with physical cells
     - none
     - 100,401 instances, supply pins connected
   * - Abstract, parasitics
     - written, not named by ``make views``
     - written and named
   * - Timing views, constraints, GDS
     - made by ``make views``
     - the same
   * - Package pin table
     - none
     - checked by ``make views``

What was read
-------------

Each view was read once as its user would, by a short script outside the project.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Reading
   * - Abstract
     - Read by OpenROAD with the kit's technology LEF: 2740 x 2740 um, 78 pins, 7 obstruction
       shapes. Every pin is on TopMetal2 at a bond pad: 53 outputs, 9 inputs, 12 inouts and
       the four supplies, with 4 or 6 bond pads each. The obstructions cover Metal1 to TopMetal1
       over the whole die and TopMetal2 from 70 um inside its edge, the bond pads included.
   * - Timing views
     - Read by OpenSTA at all three corners, 76 pins each. At 10 pF and a sharp clock edge,
       ``lcd_rgb``, ``lcd_de`` and the syncs change 6.34 to 7.45 ns after ``pix_clk`` at the
       slow corner, 3.72 to 4.55 at typical and 2.47 to 3.10 at fast, and ``lcd_clk`` follows
       ``pix_clk`` by 6.18 to 6.59, 3.84 to 3.90 and 2.56 to 2.70 ns. ``rst_n`` has setup arcs
       to ``pix_clk`` and ``esc_clk``. The lane pins, ``dphy_avdd`` and ``dphy_avss`` are
       inouts of 1.0 pF with no arc, and no arc refers to the byte clock. The voltage map gives
       ``IOVDD`` 1.08, 1.20 and 1.32 V, the core's voltage.
   * - Parasitics
     - 43,072 nets at each corner, the same as the regular nets of the DEF, with a capacitance
       unit of 1.12, 1.0 and 0.88 pF. The 74 port nets are special nets of the DEF and have no
       parasitics.
   * - Netlists
     - Instances counted by cell: the physical one adds 61,283 filler cells, 6,203 decap cells,
       198 I/O fillers, 4 corners and 94 bond pads, and ``u_dphy`` connects ``VDD`` and ``VSS``.
   * - GDS
     - The GDS of ``build/backend/final`` read by KLayout: one top cell of 2740 x 2740 um, the
       seal ring over the whole die, the kit's and the merge's fill cells, and ``dphy_fe`` at
       (357.12, 2085.18) um with its outline alone.
   * - Constraints
     - Copies of the committed files, read by the timing-view sessions and the final stage.

``make views`` finished with every view in 17 minutes, most of it the GDS merge (638 s) and the
kit's fill (334 s). It ran a second time after a change to the settings had landed, rebuilt the
final stage and the GDS with the same timing, and passed again. The GDS steps of both runs read
the merge script with the denser Activ and GatPoly tiles of commit 5825468, which was already in
the working tree. The GDS that KLayout read was the earlier one, merged before that change.

The netlists were not simulated and the physical one was not run through LVS. The parasitics
were not read into a timing run apart from the final stage's own (slow and fast) and the
typical timing view's session. No GDS built here was run through DRC, and the sign-off runs
judged the GDS of commit 7905447.

Package pin table
-----------------

``scripts/pad_table.py`` reads the pad list, the final DEF and the pad cells' sizes. It finds
each pad cell's and bond pad's site from its position, and fails when a site holds a pad that
the pad list does not give, or a port has no terminal on its pad's bond pad. ``make
pad-table-check`` writes the table again and compares it with the committed one. Each failure
was seen once on a copy made by hand under the build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Result
   * - ``doc/package.rst`` with ``lcd_rgb[6]`` changed to ``lcd_rgb[5]`` at pin 32
     - ``pad_table: FAIL ... differs from the table of the final layout; run make pad-table``
   * - ``flow/pad_list.csv`` with ``lcd_rgb[0]`` and ``lcd_rgb[1]`` swapped
     - ``pad_table: FAIL port lcd_rgb[0] has no terminal on the bond pad of south site 24 (446.000, 105.000)``
   * - Final DEF with the bond pad of ``lcd_rgb[1]`` moved to the north edge
     - ``pad_table: FAIL two bond pads on north site 2``

On the final layout the check passes with 94 bonded pins out of 100.

Read latency
------------

The bench's ``latency`` run on the RTL (``tb/run_bench.sh latency``) passed in both simulators
and gave 5 byte clocks for every bank. Sign-off's gatesim group passed 24 of 24 items, and its
``latency`` runs on the synthesized and the final netlist gave 5 for every bank from each of the
four starts. The group writes no figure to its report, so the figures come from the run logs.

Other changes to the bench were being made in the shared working tree during the first runs, so
both were run again from an export of commit 9980686, on the same final DEF. The second runs gave
the same figures, and the gatesim group again passed 24 of 24 items, in 152 s::

    PASS  gatesim      24 of 24 items passed, 152 s
    bench:   FIGURE read_latency_bank7 5.000

Front end
---------

The front end's documentation was checked against its LEF and Liberty views and the final
layout. It gave the lane bytes as valid 4.10 to 4.30 ns after ``BYTE_CLK`` at the slow corner,
where the views give 4.30 to 4.50 ns (2.88 to 3.02 at typical, 1.98 to 2.07 at fast), since the
lightest-load delay was raised to the specification's 4.3 ns. It also said the block had no supply
pins, where the views have had ``VDD`` and ``VSS`` stripes on Metal5. The final layout places the
block 0.30 um off the 0.42 um grid in y, so its Metal3 pins lie 0.12 um below their tracks, and
the guard band's north and west parts reach 23 to 25 um into the pad ring, which holds only the
front end's own pads there. The document now gives all of these. No standard cell or SRAM lies in
the south and east parts of the band.

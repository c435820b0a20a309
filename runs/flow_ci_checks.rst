Checks of the flow through global placement
===========================================

``make ci-flow`` runs the flow through global placement and scan stitching, holds the stitched
layout to ``scripts/check_floorplan.tcl``, proves its netlist equal to the RTL and copies its
DEF to ``build/flow/early/`` for ``signoff run --early``. Each check was run once on a bad
input, each in a build folder of its own (``FLOW_BUILD``), to see it fail.

======================================  ================================  =====================
Bad input                               Where it stops                    Message
======================================  ================================  =====================
constraints without rst_n's delay       place_global, check_setup         FLW-0002
bound
constraints with a false path from a    floorplan, reading the            FLW-0001
port that does not exist                constraints
SRAM channel of -40 um (overlap)        floorplan, place_macro            MPL-0041
SRAM edge margin of -30 um (outside)    floorplan, place_macro            MPL-0034
bank 0 moved by 1 nm, 400 um, -30 um    check_macros                      FLW-0004
power grid without the VDDARRAY! rule   pdn, supply pin check             FLW-0003
broken DEF and settings                 check_floorplan                   14 faults
======================================  ================================  =====================

Lines from the runs::

  [ERROR FLW-0002] check_setup finds 1 unconstrained endpoints or ports, such as rst_n
  [ERROR FLW-0001] build/flow/faults/missing_object.sdc names objects that do not exist or does nothing:
  [ERROR MPL-0041] Couldn't place u_core.u_line_store.g_bank\[1\].u_bank.u_sram.u_sram. Found overlap with other macros
  u_core.u_line_store.g_bank\[0\].u_bank.u_sram.u_sram at (375.361, 375.32) is off the site grid
  u_core.u_line_store.g_bank\[0\].u_bank.u_sram.u_sram overlaps u_core.u_line_store.g_bank\[1\].u_bank.u_sram.u_sram
  u_core.u_line_store.g_bank\[0\].u_bank.u_sram.u_sram lies outside the core
  [ERROR FLW-0003] 8 supply pins are unconnected, such as {u_core.u_line_store.g_bank\[0\].u_bank.u_sram.u_sram/VDDARRAY!}

The placer refuses an overlapping or outside macro before the flow's own macro check runs, so
that check was driven by moving a placed SRAM in a script on the floorplan's checkpoint.
With ``VDDARRAY!`` left off the grid, ``check_power_grid`` still reported both nets
connected; only the flow's pin check caught it.

The committed constraints first failed check_setup on 19 items: ``rst_n`` and
``scan_in[3:0]`` without an input delay, ``lcd_clk`` without an output delay, and the twelve
first synchronizer stages behind the front end's LP pins. Each of these is bounded by a
``set_max_delay`` from a start without a clock, or is the forwarded clock's own port, and
sign-off's constrained check passes them. The flow now counts such an item as constrained
when a timed path with a finite slack reaches it, and still fails on any other, as the first
line above shows.

``make check-floorplan-broken`` applies ``tests/cases/floorplan_broken.sed`` to the placed DEF
and ``tests/cases/floorplan_broken_settings.mk`` to the settings::

  check_floorplan: FAIL signals route on Metal2 to TopMetal1, not Metal2 to Metal5
  check_floorplan: FAIL signals over the SRAMs may use Metal4 Metal5, not Metal5 alone
  check_floorplan: FAIL utilization 57.0% lies outside 60% to 65%
  check_floorplan: FAIL 1 instances lie in the front end's keep-out, such as scan_enable_buffer_1_0
  check_floorplan: FAIL te (u_pad_te) stands at west site 17, the pad list says west site 13
  check_floorplan: FAIL bank 0 stands in R180, not R0 or MX
  check_floorplan: FAIL the channel of banks 0 and 1 is 110.00 um, not 90
  check_floorplan: FAIL chain 1 does not reach u_scan_out_mux1 after 472 flops
  check_floorplan: FAIL the chains differ by 1735 flops: 2207 472 2207 2207
  check_floorplan: failed on the broken copy, as it must

Not seen failing: the rules that a synchronizer's first stage is followed by its second and
ends no chain. The stitcher keeps each pair together, so no run so
far has offered either case.

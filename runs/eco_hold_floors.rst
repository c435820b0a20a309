Hold floors in the ECO round
============================

Release 2.0's release run at commit 263dfb8 read less hold than release 1.1 in four clock
groups. The worst was +0.099 ns at the front end's ``LP_TX`` pins, against +0.119 ns in 1.1.
An earlier trial had raised the ECO round's hold margin from 0.03 to 0.13 ns for every
endpoint, which cost 2,290 hold buffers and put utilization outside its bar, so the release went
out with the cause written down (record *Release 2.0 sign-off closure runs*).

Diagnosis
---------

The flow's extraction of the release build's final layout was read endpoint by endpoint at the
fast corner and set beside sign-off's report. It agrees within 3 ps at the three worst
endpoints:

==========================================================  ===========  =========
Endpoint                                                    Flow, ns     Sign-off
==========================================================  ===========  =========
``u_dphy/LP_TX_DP``                                         +0.102       +0.099
lane 3 ``pass_map[0]``, scan data input                     +0.109       +0.107
pixel shadow ``data_reg[47]``, scan data input              +0.140       +0.139
==========================================================  ===========  =========

Few endpoints lie below release 1.1's figures. On the flow's extraction, 34 byte-clock
endpoints are under +0.12 ns (all scan data inputs), 2 escape-clock endpoints under +0.13 ns
(``LP_TX_DP`` and ``LP_TX_DN``), and 12 pixel-clock endpoints under +0.16 ns. A margin for
every endpoint therefore pads far more than needed.

A first run of the fix showed a second cause. With the floors in place and the round's margin
at 0.03 ns, the repair found 69 failing endpoints and inserted 1,902 buffers, because from a
margin of zero up it also pads every endpoint that meets hold narrowly, up to a share of the
area (tools/README.rst has the log lines).

Fix
---

Commit d56ad20 gives each clock its own floor in the ECO round, its worst hold in release 1.1
plus 10 ps for the difference between the two extractions and for the wires that the round
itself reroutes:

=========  ===========  ===========
Clock      Release 1.1  Floor, ns
=========  ===========  ===========
byte_clk   +0.113       0.123
esc_clk    +0.119       0.129
pix_clk    +0.152       0.162
scan_clk   +0.113       0.123
=========  ===========  ===========

While it repairs hold, the round raises each clock's hold uncertainty by its floor, and its
margin stands at -0.001 ns so that only endpoints below a floor are padded. The round then
added 174 hold buffers, against 32 before.

Result
------

The development build took the release build's routed database through the new round, fill,
the final stage and the GDS, and ``signoff run --only timing,placement,power,ir,structure,crossings``
judged it (13 groups passed). Worst slack by group, in ns:

=====  ======  =====  =============  ========  =========
Mode   Corner  Check  Group          263dfb8   d56ad20
=====  ======  =====  =============  ========  =========
func   fast    hold   byte_clk       +0.107    +0.129
func   fast    hold   esc_clk        +0.099    +0.139
func   fast    hold   pix_clk        +0.139    +0.166
func   fast    hold   lcd_clk        +3.816    +3.816
shift  fast    hold   scan_clk       +0.099    +0.129
func   slow    setup  byte_clk       +0.456    +0.456
func   slow    setup  pix_clk        +1.593    +1.582
func   slow    setup  lcd_clk        +2.022    +2.022
func   slow    setup  path           +0.432    +0.432
func   slow    setup  asynchronous   +0.769    +0.769
=====  ======  =====  =============  ========  =========

Every group now holds at least release 1.1's hold. The pixel clock lost 11 ps of setup, on the
same path to the ``lcd_rgb[40]`` output register, where the new buffers moved its wires. The
final layout holds 2,804 hold cells by name (2,662 before), utilization stays at 53.7%, and the
workload's power is 110.78 mW (110.77 before).

What was not run
----------------

The development build's DRC, LVS, antenna and own checks were not run there. The release run of
commit 270bffb rebuilt the same layout from a fresh clone (its final DEF is byte for byte the
development build's) and ran them (run record *Release 2.0 sign-off run*).

Clock tree power
================

On the delay-cell layout the clock trees drew 9.8 mW of the 41.1 mW core power on the workload,
6.4 mW of it in the 1,300 leaf buffers. The tree builder aimed at its own slew of 84 ps at the
slow corner, where sign-off allows 150 ps at the typical corner, and the worst register clock
pin read 54.9 ps there. Its leaves were 719 ``sg13g2_buf_4``, 512 ``buf_8``, 28 ``buf_16`` and
41 ``buf_2``.

Cause
-----

A leaf drives up to 8 clock pins (the Liberty fanout limit), and the net it drives switches the
same capacitance whatever the buffer. What a larger leaf adds is its own internal power and the
load of its input on the branch above, and neither buys anything once the edge at the pins is
well inside the limit.

Raising the slew aim alone does not shrink the leaves. With ``-max_slew 0.13`` and the same
buffer list the tree builder took 981 ``buf_8`` leaves, and the core power rose from 41.12 to
42.50 mW (leaf buffers 6.43 to 7.42 mW), with 1,434 hold cells. That trial was not kept.

Fix
---

The tree builder now takes ``sg13g2_buf_2`` for every leaf (``CTS_LEAF_BUFFER``) and aims at
0.13 ns at the register clock pins at the slow corner (``CTS_MAX_SLEW``). The branches keep the
whole buffer list. The leaves hold fewer sinks each, so the tree has more buffers but less area.
The stage now writes ``cts_tree_cells.txt``::

  level    master             cells   area_um2
  branch   sg13g2_buf_16         86     3901.0
  branch   sg13g2_buf_2         141     1279.2
  branch   sg13g2_buf_4          64      929.0
  branch   sg13g2_buf_8         340     8019.6
  leaf     sg13g2_buf_16         24     1088.6
  leaf     sg13g2_buf_2        1687    15304.5
  leaf     sg13g2_buf_8          13      306.6
  total                        2355    30828.5

The worst leaf output slew at the slow corner, on the extracted wires, is 140 ps
(``clkbuf_leaf_11__00893_``, a ``buf_2`` with 6 sinks).

Results
-------

Each layout was copied out of the build folder and judged by sign-off's power and timing groups
alone. Power is at the typical corner on the workload, and core power is the total less the pads.
Tree figures count the ``clkbuf_*`` cells and the SRAM and delay-code clock buffers.

============================  ===========  ============  ============
Figure                        Delay cells  buf_2 leaves  Recovery
============================  ===========  ============  ============
power_mw                      110.75       108.93        108.90
pad_power_mw                  69.63        69.63         69.64
core power, mW                41.12        39.30         39.26
clock_power_mw                1.52         1.28          1.28
sequential_power_mw           21.88        21.70         21.72
combinational_power_mw        11.68        10.28         10.22
leaf buffers, mW              6.43         5.05          5.05
other tree buffers, mW        3.35         3.09          3.10
tree buffers                  1,722        2,355         2,355
tree area, um2                33,755       30,828        30,828
setup, func slow, ns          +0.251       +0.262        +0.085
hold, func fast, ns           +0.129       +0.127        +0.126
scan shift port skew, ns      0.974        1.140         1.136
clock slew, typical, ps       54.9         85.5          84.1
clock latency, ns             3.78         4.67          4.69
hold cells                    934          939           not counted
============================  ===========  ============  ============

Release 2.0 measured 41.15 mW of core power by the same command, so the delay-cell layout
starts within 0.03 mW of it. The ``buf_2`` leaves take 1.82 mW (4.4%) off the core, which is
well short of the 15% that the release asks for; the rest must come from clock gating.

Hold by clock group at the fast corner, from the final stage's own timing, which matched
sign-off within 3 ps:

========  ===========  ============  =====
Group     Delay cells  buf_2 leaves  Floor
========  ===========  ============  =====
byte_clk  0.130        0.130         0.123
esc_clk   0.141        0.141         0.129
pix_clk   0.167        0.168         0.162
scan_clk  0.129        0.127         0.123
========  ===========  ============  =====

The worst byte-clock setup at the final stage rose from +0.181 to +0.370 ns. The worst setup in
sign-off is now a reset path into the pixel-clock reset synchronizer's test mux (+0.262 ns), and
every DOUT path and delay-code output lies above it. The four lanes' delay-code registers are
clocked 0.86 to 0.99 ns ahead of the byte tree's mean at the slow corner, which sets the scan
shift port skew of 1.140 ns against its 1.2 ns limit. That leaves 60 ps, where release 2.0 left
0.22 ns.

Power recovery
--------------

A trial called ``repair_timing -recover_power 100`` at global route, after setup repair and
before hold repair. With a setup margin of 0.45 ns it changed nothing and was taken back, because
the worst path (+0.323 ns) already stood under that margin. With 0.3 ns it took 6,800 um2 of
cell area out, but the routed wires then took the reset recovery path into the lane 3 delay-code
register to +0.010 ns in the flow and sign-off's worst setup to +0.085 ns, for 0.04 mW of core
power. Combinational logic draws only about 2 mW here, so sizing has little to give. The trial
was not kept.

Not run
-------

Utilization, DRC, LVS, IR drop, antennas, the testbench on the new netlist and the GDS merge were
not run on the new layout, and neither was a whole sign-off. The scan shift simulation was not
run either. The idle power in ULPS was not measured. The per-bank DOUT setup is not broken out
here; it is covered only by the worst setup over every endpoint. Each figure comes from one
placement, and the tree builder's choices moved a lot with small changes of its options.

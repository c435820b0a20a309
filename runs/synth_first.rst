First synthesis and the scan-out FIFO depth
============================================

The scan-out FIFO depth is the one size the specification leaves open: 16 or 32 entries, whichever
brings the cell count nearer the planned 31,000. Both depths were synthesized at the slow corner
from the same RTL (commit cfb532c), with every register kept, by ``make synth``; the depth-32 run
read a copy of ``rtl/dsirx_pkg.sv`` with ``SO_FIFO_DEPTH`` set to 32.

.. list-table::
   :header-rows: 1

   * - Depth
     - All cells
     - Without buffers, ties, pads and macros
     - Distance from 31,000
   * - 16
     - 32,709
     - 30,744
     - 256 below
   * - 32
     - 34,329
     - 32,228
     - 1,228 above

The depth stays at 16. The scan-out unit test shows the lowest fill while a 1920-pixel line is
shown at 7 of 16 entries with every read granted and 6 of 16 with P2 granted every other cycle,
against 23 and 22 of 32 (*Kathmandu-DSIRX specification*, Scan-out), and the workload run of the
chip bench reports no underrun cycles at depth 16.

Synthesis estimates the byte clock 1.30 ns short at ideal clocks with wires by fan-out, before any
repair; placement then gives the figures in ``flow_first_pass.rst``.

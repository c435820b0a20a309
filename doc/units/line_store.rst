Line store
----------

The line store holds eleven lines of 1920 pixels in eight single-port SRAM banks of
1024 words by 64 bits. It runs on the byte clock and serves two write ports and two read
ports through a crossbar with one arbiter per bank. Word address ``W[12:0]`` selects bank
``W[2:0]`` and row ``W[12:3]``, so consecutive words fall in consecutive banks. Line slot
``s`` starts at word ``720*s``.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Module
     - Instances
     - Contents
   * - ``line_store``
     - one
     - Port data registers, the read-back latency counter and the latency register.
   * - ``ls_xbar``
     - ``u_xbar``
     - Bank arbiters, forward multiplexers, the return select and the return registers.
       It belongs in the spine.
   * - ``ls_bank``
     - ``g_bank[0..7].u_bank``
     - Bank input register, the SRAM wrapper ``sram_1024x64`` as ``u_sram`` and the DOUT
       register. Each one belongs in the pin channel of its SRAM.

Ports
~~~~~

All ports are on the byte clock. The write ports share one form, and so do the read ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Byte clock.
   * - ``rst_n``
     - in
     - 1
     - Byte-domain reset, active low, asynchronous assertion.
   * - ``soft_reset``
     - in
     - 1
     - The synchronized byte soft reset, high from the clock edge before ``rst_n`` asserts for
       a soft reset. While it is high no access reaches an SRAM.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, the test enable of every clock gate.
   * - ``p0_req``, ``p1_req``
     - in
     - 1
     - Write request of the video port (P0) and the command port (P1).
   * - ``p0_addr``, ``p1_addr``
     - in
     - 13
     - Word address of the write.
   * - ``p0_data``, ``p1_data``
     - in
     - 64
     - Write data.
   * - ``p0_be``, ``p1_be``
     - in
     - 8
     - Byte enables. Bit ``i`` writes data bits ``8i+7`` to ``8i``.
   * - ``p2_req``, ``p3_req``
     - in
     - 1
     - Read request of the scan-out port (P2) and the read-back port (P3).
   * - ``p2_addr``, ``p3_addr``
     - in
     - 13
     - Word address of the read.
   * - ``p2_gnt``, ``p3_gnt``
     - out
     - 1
     - The request is taken in this cycle.
   * - ``p2_rvalid``, ``p3_rvalid``
     - out
     - 1
     - Read data is valid in this cycle.
   * - ``p2_rdata``, ``p3_rdata``
     - out
     - 64
     - Read data.
   * - ``ls_latency``
     - out
     - 32
     - Read-back latency of each bank, described below.

Writing
~~~~~~~

To write a word, drive ``p0_req`` or ``p1_req`` high for one cycle together with the
address, the data and the byte enables. The line store takes the write in that cycle, so
the write ports have no grant. Only the enabled bytes of the stored word change. P0 and P1
come from one packet stream and must never request in the same cycle. If they do, the P0
write is done and the P1 write is lost.

Reading
~~~~~~~

To read a word, drive ``p2_req`` or ``p3_req`` high with the address and hold both until
the grant is high at the end of a cycle. The grant depends combinationally on the four
requests of the same cycle. In the cycle after a grant you may already present the next
address, so each read port can start one read per cycle.

The word returns with ``rvalid`` high for one cycle, exactly 5 cycles after the cycle in
which request and grant were both high. This holds for every bank and against any traffic
on the other ports. ``rdata`` keeps the last returned word until the next ``rvalid``.

Drive every request and address straight from a register in your unit, because the grants
and the forward path to the banks use most of the cycle behind these registers. Use a grant
only to load your request register for the next cycle, and never let it change a request or
an address in the cycle in which it is high.

Arbitration
~~~~~~~~~~~

Each bank has its own arbiter with a fixed priority.

======== ==========================================
Priority Port
======== ==========================================
1        P0 or P1 (video or command write)
2        P2 (scan-out read)
3        P3 (read-back)
======== ==========================================

A write is never refused, because the link cannot be held back. A read is refused only when
a port of higher priority addresses the same bank in the same cycle. A write and a read to
different banks, and two reads to different banks, go in the same cycle. A refused read
waits in its request register and is granted in the first cycle in which its bank is free.

Read pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Cycle
     - Step
     - Register and place
   * - 0
     - The request is granted and steered to its bank.
     - Bank input register, in the channel
   * - 1
     - The SRAM captures the bank input register at the edge ending the cycle.
     - SRAM
   * - 2
     - DOUT settles and loads with no logic between.
     - DOUT register, in the channel
   * - 3
     - One eight-to-one select per bit and read port picks the bank.
     - Return register, in the spine
   * - 4
     - The word moves to the port.
     - Port data register, in the spine
   * - 5
     - ``rvalid`` is high and ``rdata`` holds the word.
     -

The latency bound is 6 cycles, so one stage stays in reserve for the farthest banks.

The SRAM's clock-to-DOUT time is 7.2 to 7.6 ns at the slow corner and 7.9 ns with the 5%
derate, against a 9.624 ns period. The DOUT register therefore sits within about 100 um of the pins and
takes DOUT directly. The bank input register drives ``A_ADDR``, ``A_DIN``, ``A_BM``,
``A_MEN`` and ``A_WEN`` directly as well, so you can tap the SRAM clock pins about 0.5 ns
ahead of the register leaves. That meets most of the 1.05 ns hold of DIN and BM without
delay cells and gives the DOUT path the same time. The byte enables are registered as
8 bits, and each bit drives its 8 BM pins.

Each read port carries the bank number of its reads through the pipeline, and that number
steers its return select.

Order of writes and reads
~~~~~~~~~~~~~~~~~~~~~~~~~

Every access reaches its SRAM at the second clock edge after its grant, so each bank
serves its accesses in grant order.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Outcome
   * - A read granted in a later cycle than a write to the same word
     - The read returns the new data.
   * - A read granted in an earlier cycle than a write to the same word
     - The read returns the old data.
   * - A write and a read of the same word requested in the same cycle
     - The read waits at least one cycle and returns the new data.
   * - P2 and P3 read the same word in different cycles
     - Each returns the word as it stood at its own grant.

A write with all byte enables low changes nothing but still takes its bank for that cycle.

Latency register
~~~~~~~~~~~~~~~~

``ls_latency`` holds one 4-bit field per bank. The escape unit shows banks 0 to 3 in
LS_LATENCY_LO and banks 4 to 7 in LS_LATENCY_HI.

=========== ====== ===== =========================================================
Bits        Bank   Reset Content
=========== ====== ===== =========================================================
``[3:0]``   0      0     Latency of the last read-back of bank 0, in byte clocks
``[7:4]``   1      0     The same for bank 1
``[11:8]``  2      0     The same for bank 2
``[15:12]`` 3      0     The same for bank 3
``[19:16]`` 4      0     The same for bank 4
``[23:20]`` 5      0     The same for bank 5
``[27:24]`` 6      0     The same for bank 6
``[31:28]`` 7      0     The same for bank 7
=========== ====== ===== =========================================================

A free-running 4-bit counter stamps each P3 request in its first cycle, and the stamp travels
with the read once it is granted. When the P3 data register loads, the field of that read's bank
takes the counter's new value minus the stamp. That is the number of byte clocks from the port's
registered request to its registered data, the cycles in which the request waited for the bank
included. An uncontended read gives 5, and the bound is 6. The field is current in the cycle in
which ``p3_rvalid`` is high.
A bank with no read-back since reset reads 0. The register changes only with P3 reads, so
take it across to another clock through a held transfer.

Clock gating
~~~~~~~~~~~~

The large register groups load only when they have work, through ``clk_gate`` cells whose
test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Register group
     - Clock enabled in a cycle with
   * - Bank input register (row, data and byte enables)
     - any access to the bank
   * - DOUT register
     - a read at the SRAM edge before
   * - P2 and P3 return registers
     - a read of that port in the DOUT stage
   * - P2 and P3 data registers
     - a read of that port in the return stage

The SRAM clock is not gated, because ``A_MEN`` is low in idle cycles. The access controls,
the read pipelines, the counter and the latency register run on the free clock.

Reset
~~~~~

``rst_n`` clears every register of the line store at once and needs no running clock,
except the address, data, mask and write-select registers on the SRAM pins. After reset both
``rvalid`` outputs are low, and ``p2_rdata``, ``p3_rdata`` and ``ls_latency`` are 0. Reads in
flight are lost. The SRAM contents are not reset and survive every reset.

An SRAM pin must never move inside the SRAM's setup window of an access, so a reset moves no pin
but the enable. The address, data, mask and write-select registers have no reset, load only with
an access and otherwise keep their value. For a soft reset, ``soft_reset`` rises on the clock edge
before ``rst_n`` asserts and turns the enable off on that edge, so the reset's clear moves no pin
at all, and an access granted for that edge is dropped. The chip reset clears the enable at any
time, so it can lose only the access registered in the cycle before it asserts.

The grants follow the requests even while reset is asserted, so keep your requests low
during reset, as the requesters do on the shared byte reset. The line store needs no
minimum reset length of its own. Its assertions expect a reset to last at least 5 cycles,
which the chip's reset rules give.

Assertions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assertion
     - Rule
   * - ``write_ports_exclusive``
     - P0 and P1 never request in the same cycle.
   * - ``p0_never_refused``, ``p1_never_refused``
     - A write reaches its bank in its own cycle with its row, data and byte enables.
   * - ``p2_request_held``, ``p3_request_held``
     - A refused read keeps its request and address in the next cycle.
   * - ``p2_read_returns``, ``p3_read_returns``
     - ``rvalid`` is high 5 cycles after each grant.
   * - ``p2_rvalid_granted``, ``p3_rvalid_granted``
     - ``rvalid`` is never high without a grant 5 cycles before.

Size
~~~~

=============================== ==========
Item                            Count
=============================== ==========
SRAM macros                     8
Flip-flops                      1,531
Clock gates                     20
Cells after synthesis           about 2,950
=============================== ==========

Each bank holds 149 flip-flops. The bank input register has 84 of them, the DOUT register
64, and one flag marks a completed read. The cell count is taken before scan insertion,
clock trees and hold repair.

Choices
~~~~~~~

Where the interface description leaves a point open, the line store does the following.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Choice
   * - Time of the grant
     - In the request cycle, combinational from the registered requests.
   * - ``rdata`` between returns
     - Holds the last returned word.
   * - Start of the read-back latency count
     - The grant, not the first cycle of the request.
   * - Scan enable
     - A ``scan_en`` input drives the test enable of the clock gates.
   * - Write with no byte enables
     - Takes the bank for the cycle and changes nothing.
   * - Return steering
     - Each read port carries its own bank numbers.

Unit test
~~~~~~~~~

``tests/unit/line_store_tb.sv`` runs the line store with the SRAM's behavioral model. In
every cycle it compares the grants with a reference arbiter, each returned word with a
reference memory taken at the grant, the return time with 5 cycles, and ``ls_latency``
with the latencies it measured itself. It also checks that ``rdata`` holds between returns
and that no control output is unknown after reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - What it shows
   * - reset values
     - Outputs and grants at rest after reset.
   * - fill
     - Every word written through both write ports.
   * - latency per bank
     - An isolated read of each bank on P2 and on P3, and each latency field set by its
       own read-back only.
   * - write then read
     - A read in the cycle after a write sees the new data, a read against a write to its
       bank waits one cycle, P3 waits for P2 on one bank, a write and two reads on three
       banks go together, and a run of writes holds P2 off for its length.
   * - byte enables
     - Each byte enable alone, and a write with none.
   * - random traffic
     - 40,000 cycles on all four ports over a small hot region and the whole store.
   * - command writes during scan-out
     - P1 writes on three clocks of four against a steady P2 stream, with P3 reads.
   * - reset
     - Reset clears the pipeline and the latency register and keeps the SRAM contents.
   * - sweep
     - Every word read back through P2 and P3 against the reference.
   * - coverage
     - The run met contention on both read ports, writes beside reads, reads right behind
       writes to the same word, and reads of every bank on both ports.

The test prints its progress phase by phase and ends with a pass or fail line and the
number of phases passed and failed.

.. list-table:: Measured uncontended latency, in cycles from request to ``rvalid``
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - P2
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
   * - P3
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
   * - ``ls_latency`` field
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5

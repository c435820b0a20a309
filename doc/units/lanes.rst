Lane receivers and merger
-------------------------

Each of the four lane receivers (``lane_rx``) watches its lane's LP state, finds HS sync, aligns
the raw bytes of the front end and sweeps its lane's delay code on calibration bursts. The merger
(``lane_merge``) lines the four lanes up into 32-bit words. Both run on the byte clock.

HS entry and exit
~~~~~~~~~~~~~~~~~

The LP state (Dp, Dn) passes through a two-flop synchronizer and one more register
(``lp_sample``), and a state is taken once two samples agree. The extra register keeps the line
state in step with the raw byte register below, so HS entry and exit fall on the same bytes as in
release 1.x. A burst begins with LP-11, LP-01 and LP-00. From LP-00 on, the receiver waits for two
raw bytes of all zeros (HS-zero) and then searches for the sync byte. One byte was not enough,
because a lane that starts late can deliver two bytes from before HS entry after LP-00, and a
zero byte among them with a near match of sync behind it passed for HS-zero and sync. It leaves HS when LP-11 is
seen, and every byte in between is passed on, trail bytes included.

Sync search
~~~~~~~~~~~

Each raw byte from the front end is registered in ``raw_reg`` with no logic in front, because it
arrives 4.3 ns into the 8.0 ns period. The receiver keeps this registered byte and the three before
it. Bit 0 of a raw byte is the first bit received, so the sync sequence 00011101 is the byte 0xB8.
At each byte clock it compares the eight bytes that start at bit offsets 0 to 7 of the two oldest of
these raw bytes against 0xB8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Rule
   * - Exact match at one or more offsets
     - the lowest such offset is taken
   * - Matches with one bit wrong only
     - the lowest such offset is taken, and ``sot_error`` pulses (error report bit 0)
   * - No match within 64 byte clocks of LP-00
     - ``sot_sync_error`` pulses (error report bit 1) and the lane waits for LP-11
   * - Calibration preamble seen
     - the burst is a calibration burst, even if the search window also matches sync, on lane 0
       alone and on lanes 1 to 3 once lane 0 has found a preamble too (see Calibration)

The search runs two bytes behind the newest raw byte. The edge between HS-zero and the sixteen ones
of a calibration preamble is one bit away from the sync byte, so the receiver looks for the preamble
in all four raw bytes before it accepts a sync. A preamble is recognized at any of the eight bit
offsets where a byte of zeros is followed by sixteen bits with at most one zero. A sync that starts
up to eight bits before the preamble is judged in the same byte clock as the preamble or later, so
the preamble wins at every offset. A match whose byte of zeros starts after a sync found in the same
clock is not a preamble, because the zeros of a calibration preamble come before the sync that its
ones make. Such a match needs a sync with its last bit wrong, a first byte of 0x00 and two bytes of
ones, which lane 3 receives when the header ECC is 0x00.

Once sync is found the offset is held for the burst, and each aligned byte is taken from the middle
two of the four raw bytes at that offset. The first aligned byte is the first byte after sync.
``byte_data`` is registered three byte clocks after the edge that samples the raw byte holding the
aligned byte's first bit, one more than in release 1.x because of ``raw_reg``. A lane that waits
for another lane (see Calibration) takes its bytes from further raw bytes of history, so that no
byte is lost. Lanes 1 to 3 keep three further raw bytes and lane 0 keeps two. The bytes are then
registered as many byte clocks later as the lane waited, at most four on lanes 1 to 3 and three on
lane 0, and as many trail bytes are cut off at LP-11.

Calibration
~~~~~~~~~~~

A calibration burst starts, after HS-zero, with sixteen ones (one may be wrong) followed by the
alternating pattern 0101, which arrives as raw bytes 0x55 or 0xAA at any alignment. When
``CAL_CTRL[0]`` is set, the receiver sweeps its delay code from 0 to 31.

Each lane looks for its own preamble, the sixteen bits after HS-zero. They match when at most one
of them is zero, at every bit offset of the lane. This holds for a wrong bit in any position. A
wrong first bit looks like one more bit of HS-zero, and the sixteen bits then end with the first
zero of the pattern. The one wrong bit is allowed because a misplaced sampling point can spoil the
edge between HS-zero and the preamble.

A match alone does not make a calibration burst. With its fourth bit wrong, a preamble is the
exact sync byte followed by 0xFF and a byte that starts with three ones, and with the pattern after
it the bits are those of data that continues 0x57, 0x55, 0x55. Lanes 1 to 3 carry such data in a
legal burst, because their first bytes are a word count, short-packet data or the ECC. Lane 0's first
byte is the data identifier, and 0xFF there (virtual channel 3, data type 0x3F) is reserved. With
its zero in bits 5 to 12, a preamble is also HS-zero and a sync with its seventh bit wrong, followed
by a data identifier with one zero (such as 0xF7, set_maximum_return_packet_size on virtual channel
3, or 0xFE, RGB888 on virtual channel 3) and a byte that starts with three ones. Pixel data after
it can go on as the pattern, so lane 0's own bits cannot tell such a burst from a calibration burst.

Lane 3 can. Its first byte in a data burst is the header ECC, whose bits 7 and 6 are zero, so
lane 3's own match never fires in a data burst, with or without one wrong bit in its sync. In a
calibration burst it always fires when lane 3's preamble has at most one wrong bit. Each lane
therefore reports every match of its own in ``preamble_seen``, a register that does not depend on
lane 0 and stays set until LP-11. The lanes decide as follows:

* Lane 0 takes a match whose zero lies outside bits 5 to 12, or that has no zero, as a calibration
  preamble by itself. A match with its zero in bits 5 to 12 is taken as a preamble as soon as
  lane 3's ``preamble_seen`` is set. Lane 0 holds the first sync that it sees meanwhile and takes it,
  with its one-bit tolerance and SoT error, as soon as lane 3 has taken a sync (``hs_active`` of
  lane 3). If neither comes before the held sync is three raw bytes old, or within four byte clocks
  when no sync was held, lane 0 takes the preamble. ``deciding`` is set while lane 0 waits. Lane 0
  sets ``preamble_found``, a register that stays set until LP-11, when it takes a preamble.
* Lane 1, 2 or 3 takes a match as a calibration preamble only when lane 0 has found one too. A lane
  whose own preamble matches before lane 0's ``preamble_found`` is set waits for lane 0, and holds
  the first sync that it sees meanwhile. It calibrates as soon as ``preamble_found`` is set. It takes
  the held sync as soon as lane 0 has taken a sync (``hs_active`` of lane 0), or lane 3 has taken one
  while lane 0 is deciding, or after four byte clocks, or longer while lane 0 is deciding and the
  held sync still fits in the lane's history.

Lane 0's time-out is reached only in a calibration burst whose lane 3 preamble is spoiled, because
in a data burst lane 3 takes its sync no later than that (see the timing below). Lane 0 then takes
the preamble, so that lanes 1 and 2 can still calibrate. A poor delay code on lane 0, which spoils
its first preamble bit and its pattern at random, therefore loses a calibration only where lane 0's
sixteen bits hold no match at all.

The first bits after HS-zero of the four lanes can lie up to 16 bit times (two byte clocks) apart,
which is the front end's limit. Two lanes' matches, and their syncs, then fall at most two byte
clocks apart. The worst cases at that spread are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Timing and margin
   * - lane 0 waits for lane 3, data
     - Lane 3 takes its sync at most two clocks after lane 0 finds its own, and its ``hs_active``
       follows one clock later, in the clock in which lane 0's held sync is three raw bytes old.
       Lane 0 commits in that clock, from the last of its two extra raw bytes. No clock is spare.
   * - lane 0 waits for lane 3, calibration
     - Lane 3's ``preamble_seen`` is set at most three clocks after the match of the earliest lane,
       lane 0 takes the preamble in that clock, and its ``preamble_found`` reaches a waiting lane 1
       or 2 in the fourth clock of its wait, the clock in which it would otherwise take its held
       sync. No clock is spare.
   * - lane 1 or 2 waits for lane 0 while lane 0 waits for lane 3, data
     - With the waiting lane and the other of lanes 1 and 2 first and lanes 0 and 3 two byte clocks
       later, lane 3 delivers its first byte two clocks after the first lane. Lane 0 and the
       waiting lane both take their syncs when lane 3's ``hs_active`` arrives and deliver theirs one
       clock later. The merger sees first bytes three byte clocks apart, which its four-deep FIFO
       takes with no entry to spare.
   * - lane 1 or 2 waits for lane 0, lane 0 takes its sync at once
     - The waiting lane delivers its first byte one clock after lane 0's. With lane 0 two byte
       clocks after the first lane the merger again sees first bytes three byte clocks apart.

A lane further than 16 bit times from the others can therefore overflow the merger's FIFOs (error
report bit 15) when a lane waits. Lane 3 more than 16 bit times after lane 0 in a data burst in
which lane 0 waits for it is reached by lane 0's time-out first, so lane 0 takes that burst for a
calibration burst. Without a waiting lane the FIFO takes lanes up to 24 bit times apart. The unit
test also calibrates every lane with the lanes up to 23 bit times apart in the arrangements of its
one-wrong-bit phase. Note that lanes 1 to 3 start their sweep no earlier than one byte clock after
lane 0.

Two faults in one burst still lose it. When lane 0's match has its zero in bits 5 to 12 and lane 3's
preamble has two or more wrong bits in the same calibration burst, lane 0 takes the preamble only at
its time-out, and a lane 1 or 2 that finds its sync a byte clock or more before lane 0 has then
taken its held sync and does not calibrate. When lane 3's spoiled preamble also reads as a sync, lane 0 takes its own
held sync and no lane calibrates.

With two or more zeros among the sixteen bits the burst is not a calibration burst on that lane. The
lane keeps its delay code and its ``CAL_STATUS`` bits and searches for sync as in any burst. HS-zero
followed by five ones is one bit away from the sync byte, so when the wrong bits lie after the
fifth, the lane takes that edge for a sync with one bit wrong and reports a SoT error (error report
bit 0). Its bytes are then handled as in any burst. A lane 1 to 3 that receives data alone while the
other lanes calibrate overflows its deskew FIFO in the merger, which sets error report bit 15. The
other lanes calibrate as usual.

When lane 0's preamble has two or more wrong bits, no lane calibrates, even where the other
preambles are clean. Every lane keeps its code and its ``CAL_STATUS`` bits. Lanes 1 to 3 take the
edge after HS-zero for a sync and receive the burst as data. Lane 0 receives it as data too
wherever its bits hold a sync with at most one wrong bit, and otherwise reports a sync error (error
report bit 1) and delivers no bytes, which the merger reports with bit 15. The host must then send
the calibration burst again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Rule
   * - Dwell per code
     - 20 byte clocks: 4 to settle, then 16 checked. A byte sampled with a new code reaches
       ``raw_reg`` two clocks after the code changes, and the first checked byte is also
       compared with the one before it, so one settle clock is spare (two in release 1.x).
   * - Pass
     - all 16 checked raw bytes are equal, and each is 0x55 or 0xAA
   * - Choice
     - the centre of the longest run of passing codes, the lower centre for an even run
       (start + (length - 1) / 2); the first such run on a tie
   * - Time
     - 640 byte clocks of sweep and 33 more to choose, so the pattern must last at least 700
       byte clocks after its preamble
   * - No passing code
     - the previous code stays, the lane's failed bit is set in ``CAL_STATUS``, and
       ``cal_fail_event`` pulses for one clock
   * - Burst ends early
     - the sweep stops and the previous code stays

``LANEn_DLY`` is driven by ``dly_code``, a register with no logic between it and the pin. It is
loaded with the code that the next state applies: 0 when a sweep starts, the next code at the end of
each dwell, the chosen centre when the choice ends, and otherwise the stored code. The pin therefore
changes in the same clock as the state, as in release 1.x. The register is placed beside the front
end, and its clock timing is given in section Timing budgets at 8.0 ns. The calibrated code,
``dly_code`` and the status bits are reset only by ``rst_n`` (code 16), because the host calibrates
once, at PHY start. The calibration registers sit behind a clock gate that is enabled only while a
burst is being searched or swept.

The byte soft reset clears the state from which these survivors load. The lane's ``soft_reset``
input, the synchronized soft reset, rises on the clock edge before the reset asserts, and each of
the survivors' loads, and ``cal_fail_event``, needs it low. While it is high, ``dly_code`` keeps the
stored code and nothing else loads, so a soft reset in the clock that applies a result leaves the
previous code and status bits and gives no failure event.

``CAL_STATUS`` shows the levels of ``cal_done`` and ``cal_fail``. ``STATUS[4]`` is set from the OR of
the four ``cal_fail_event`` pulses, so every calibration without a passing code sets it once, and a
byte reset never does.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Meaning
   * - ``preamble_found``
     - output, registered: the lane found a calibration preamble in this burst, until LP-11. Lane
       0's output drives ``lane0_preamble`` of every lane.
   * - ``preamble_seen``
     - output, registered: the lane's own preamble matched in this burst, whatever lane 0 found,
       until LP-11. Lane 3's output drives ``lane3_preamble`` of every lane.
   * - ``deciding``
     - output, registered: the lane waits with a match for the other lane's decision. Lane 0's
       output drives ``lane0_deciding`` of every lane.
   * - ``lane0_preamble``, ``lane0_active``, ``lane0_deciding``
     - inputs, used by lanes 1 to 3 only: lane 0's ``preamble_found``, ``hs_active`` and ``deciding``
   * - ``lane3_preamble``, ``lane3_active``
     - inputs: lane 3's ``preamble_seen``, used by lane 0, and lane 3's ``hs_active``, used by every
       lane
   * - ``cal_fail_event``
     - output, registered: one clock after a calibration ends without a passing code

The raw byte, its three older copies and ``byte_data`` sit behind a second gate, which is closed
while all three registers of the line state read LP-11. The LP synchronizers and the state
machine stay on the plain clock, so HS entry is seen as before, and the byte registers are
reloaded in the four or more clocks between leaving LP-11 and the start of the sync search.
``byte_data`` therefore holds its last value between bursts, and it is defined only with
``byte_valid``.

Merger
~~~~~~

Byte ``n`` of a burst travels on lane ``n mod 4``, so the merger's word holds lane 0's byte in bits
7:0 up to lane 3's byte in bits 31:24. Each lane has a four-deep deskew FIFO. A word is taken when
every FIFO holds a byte, so lanes whose first bytes arrive up to three byte clocks apart are
aligned, and the FIFOs of the earliest lanes then stay full for the whole burst. The burst ends in
the clock in which the first of its lanes leaves HS. The FIFOs are cleared in that clock, because
the bytes left in them are trail bytes, and a byte that another lane delivers in the same clock is
dropped with them and is not an overflow. A lane that starts four or more byte clocks after the
first overflows the FIFOs of the others inside the burst, and a lane that has not started within
four byte clocks of the first is flagged as late. Either pulses ``skew_error`` (error report bit
15).

Each lane's FIFO entries are clocked through a gate enabled by that lane's ``byte_valid``, and
``word_data`` through a gate enabled by ``in_burst``, so the merger's data registers hold between
bursts.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Meaning
   * - ``word_valid``, ``word_data``
     - one merged word per byte clock during a burst, registered. ``word_data`` is defined only
       with ``word_valid``.
   * - ``burst_start``
     - with the first word of a burst
   * - ``burst_end``
     - one byte clock after the last word; no word follows until the next burst

Unit test
~~~~~~~~~

``tests/unit/lane_tb.sv`` (``make unit``) runs the four receivers and the merger on bit streams
that it builds itself, and compares the merged words with the bytes it sent. Outside a lane's
passing window every bit that differs from the bit before it comes out random. The front end's
model samples each lane's delay code in the clock before the byte that uses it. A lane can leave HS
whole byte clocks after the others, so that the lanes leave as far apart as their bits lag.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase or check
     - What it shows
   * - lane check, in the first three phases
     - Each lane's own bytes are the payload bytes of that lane, followed by ones up to the raw
       byte sent with LP-11. Each is registered exactly 3 byte clocks after the edge that
       sampled the raw byte holding its first bit. The lane counts a SoT error only for a
       flipped sync bit, and no sync error.
   * - code check, in every phase but escape entry
     - ``LANEn_DLY`` in every clock since the burst began. A lane that found a preamble drives
       codes 0 to 31 for 20 clocks each, from 2 clocks after the edge that launched the
       preamble's last byte (on lane 0, for a match with its zero in bits 5 to 12, the later of
       that byte and the byte after lane 3's match, or the byte in which its held sync is three
       bytes old when lane 3 has none, unless a match with its zero elsewhere comes first), then
       its old code for the 33 clocks of the choice, then the
       chosen code. Lanes 1 to 3 do so only if lane 0 found a preamble, and start no earlier than one
       clock after lane 0. LP-11 stops the sweep 5 clocks after the edge that launched the last
       byte, and the old code stays. Every other lane keeps its code.
   * - offsets and skew
     - Eight bursts with sync at every bit offset and lane skew of 0 to 2 byte clocks.
   * - ones after sync
     - Sync at every bit offset followed by 0xFE, 0xFF, 0xFF on each lane, which must stay data.
   * - 0xFF after sync
     - The generic short write ``23 11 FF 0C`` and the EoT packet, then sync followed by 0xFF and
       0x0F on lane 1, 2 and 3 in turn, with lane 0 carrying the data identifier 0x23, at eight
       sets of bit offsets and skew. Each burst must arrive whole, with no code change, no SoT,
       sync or skew error, and the lane's bytes at most 4 clocks late.
   * - widest spread with a waiting lane
     - The same burst with one other data lane two byte clocks ahead of the rest, at each of the
       eight common bit offsets, checked as in the phase above.
   * - waiting lane at the widest spread, lanes leaving HS apart
     - Lanes 0 to 3 start 16, 2, 0 and 5 bit times after the earliest. The burst holds the generic
       short writes of 0xFF to ``TE_LINE`` and 0x97 to ``BG_R`` and three generic long writes of
       ``BG_GB``, so lane 2 waits for lane 0. Each lane leaves HS as many byte clocks late as its
       bits lag, with LP-11 at each of the eight bit phases. Checked as 0xFF after sync.
   * - spreads within 16 bit times
     - Each lane starts 0, 1 or 2 byte clocks late and leaves HS in the clock of the earliest lanes
       of its start or one clock later. Every combination that fits in 16 bit times (994) is sent
       with no lane waiting, and with lane 1, 2 or 3 waiting for lane 0. Checked as 0xFF after sync.
   * - spreads beyond the FIFO
     - One lane four byte clocks after the others, and lane 0 three byte clocks after a lane that
       waits for it. The merger must pulse ``skew_error`` before the burst ends.
   * - pattern after 0xFF
     - Sync followed by 0xFF, 0x57 and then 0x55 on lane 1, at eight sets of offsets and skew,
       checked as in the phase above.
   * - sync bit 6 wrong before return sizes
     - Lane 0 receives HS-zero and a sync with its seventh bit wrong. The burst holds
       set_maximum_return_packet_size on virtual channel 3 (``F7 40 00``), the same on channel 0
       with a size of 2, 9, 17, 33, 47 or 60, and a generic short write of ``TE_LINE``, at eight
       sets of offsets within 16 bit times, with ``CAL_CTRL[0]`` set and clear. Checked as 0xFF
       after sync, with a SoT error on lane 0 and lane 0's bytes at most 3 clocks late.
   * - sync bit 6 wrong with a waiting lane at the widest spread
     - The same on lane 0, with lane 1 or 2 carrying 0xFF and a byte that starts with three ones.
       Lane 0 starts 16 bit times after that lane and the others 2 and 5 bit times after it, all
       moved by 0 to 7 bits, with LP-11 at each bit phase. Checked as in the phase above, and the
       waiting lane must have waited at least two clocks.
   * - RGB888 on channel 3 after sync bit 6 wrong
     - Lane 0 receives the same sync, then an RGB888 packet on virtual channel 3 (``FE 09 00``)
       whose first pixel byte is 0x17, 0x57, 0x97 or 0xD7, so that its bits go on as the pattern,
       and a generic short write of ``TE_LINE``. Eight sets of offsets, two of them with lane 3 16
       bit times after lane 0, and ``CAL_CTRL[0]`` set and clear. Checked as in the phase above.
   * - a lane waiting for lane 0 waiting for lane 3
     - The bursts of the phase before last, with the waiting lane and the other of lanes 1 and 2
       first, lane 3 16 bit times later and lane 0 with either, all moved by 0 to 7 bits, with LP-11
       at each bit phase. Checked as in that phase, lane 0 must have waited and the waiting lane no
       less, and the first bytes must reach the merger three byte clocks apart in at least one
       burst.
   * - one wrong bit in lane 3's sync too
     - Lane 0's sync with bit 6 wrong and lane 3's with each of its bits wrong, at each of lane 3's
       bit offsets, before an RGB888 packet on virtual channel 3 of 321 bytes, whose ECC is 0x00,
       with 0x17 first on lane 0 and 0xFF on lane 3 after the ECC. Checked as in the phase before
       last, with a SoT error on lane 3 too.
   * - sync errors
     - Sync with each of its bits wrong on lane 0, which must still be found.
   * - escape entry
     - The LP-01, LP-00 inside an escape entry give no SoT sync error and no bytes.
   * - calibration
     - A different window on each lane, each code set to the window's centre.
   * - no-window calibration
     - A lane with no passing code keeps its code and sets its failed bit.
   * - preamble offsets
     - Eight calibration bursts with the lanes at different bit offsets, one lane clean and the
       others with bit 0, bit 3 or one of bits 8 to 15 wrong, so that each of these cases meets
       every offset. Every lane must move to the centre of its shifted window.
   * - two wrong bits
     - Eight bursts with two wrong bits on one lane, at each bit offset in turn. That lane must
       keep its code while the others calibrate. Where that lane is lane 0, every lane must keep
       its code.
   * - one wrong bit at every offset and skew
     - 1,536 calibration bursts: each of the 16 preamble bits wrong on each lane in turn, with lane
       0 at bit positions 0 to 23 (offset and skew of 0 to 2 bytes) and the other lanes up to 23
       bits before or after it. Every lane must move to the centre of its shifted window.
   * - lane 0 waiting for lane 3 at the widest spread
     - Calibration bursts with one of bits 5 to 12 of lane 0's preamble wrong, lanes 1 and 2 first,
       and lane 0, lane 3 or both 16 bit times later, at every bit offset. Every lane must move to
       the centre of its shifted window.
   * - lane 0 at a poor code
     - 64 calibration bursts with one of bits 5 to 12 of lane 0's preamble wrong and lane 0's code
       outside its window, so that its first preamble bit and its pattern come out random. In every
       burst in which lane 0's bits still hold a match, lanes 1 to 3 must move to the centre of
       their shifted windows.
   * - one-code windows
     - A window of one code on each lane (5, 17, 0 and 31), which passes only if every checked
       byte was sampled at that code. Each lane must calibrate to it, so the settle clocks cover
       the front end and ``raw_reg``.
   * - short burst
     - A calibration pattern of 300 bytes, which ends the burst in the middle of the sweep. Every
       lane must keep its code and its status bits.
   * - failure events
     - Two calibrations in which lane 3 finds no passing code must give two one-clock pulses of
       ``cal_fail_event``, counted as rises with the last value cleared by the byte reset, as the
       status register takes them. A byte reset and then a passing calibration must give none.
   * - reset in the apply clock
     - ``soft_reset`` raised for the clock in which lane 0, then lane 3, applies its result, and
       the byte reset asserted after that edge. Each lane that applies in that clock must keep its
       code and status bits and give no failure event. This is a zero-delay simulation, so it
       checks the outcome only and not the timing of the reset against the clock.

The two checks and the last two phases came with release 2.0's change to the receiver. Each of
them, and each phase in the table below, was seen failing once on a copy of the RTL with a fault
planted by hand, in a scratch folder outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase
     - Planted fault
     - Result
   * - ones after sync
     - the byte of zeros before the preamble no longer required
     - every burst is taken for calibration, and no bytes arrive
   * - preamble offsets
     - the receiver before the fix, with the preamble checked in its two newest raw bytes only
     - 23 lanes keep their code; the ones-after-sync phase also fails where a lane sits at bit
       offset 0 or 1
   * - two wrong bits
     - a preamble may have two zeros
     - each of the eight lanes with two wrong bits calibrates

The phase spreads beyond the FIFO also fails on ``tests/cases/mutant_merge_overflow.patch``, in
which an overflow no longer pulses ``skew_error``: none of its six bursts shows a skew error inside
the burst.

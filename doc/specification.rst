Yarra-TCM specification
=======================

Yarra-TCM is one slice of the transcoding mapper in a 500G OTN muxponder. It
carries five 40GBASE-R clients in each direction between the client PCS on its
west edge and the ODU framer on its east edge. In the transmit direction
(client to line) it descrambles each client's 66b blocks, transcodes each
group of eight blocks into a 513b body, pairs the bodies into 1027b units and
maps the unit stream, with the bodies scrambled, into OPU3 payload words with
GMP. In the receive direction (line to client) it removes the GMP stuff,
delineates the 1027b units, descrambles their bodies, checks them, restores the
66b blocks, rescrambles them and releases each client at the rate that it
recovers for that client. One datapath per direction serves all channels in
turn, and per-channel state is a flop array indexed by the channel tag. The
block is closed flat in ASAP7 at 1.0 GHz.

The top module is ``yarra_tcm``. Its parameter ``CHANNELS`` is 5 by default,
and you can set it to 4 or 6. Channel tags are 3 bits wide. The ports, the line
format, the register map and the outcome wherever requests meet are given in
the Yarra-TCM interface, which is the contract at the boundary. This document
explains how the block produces that behaviour and where its sizes and margins
come from. In the text, ``C`` stands for ``CHANNELS`` and ``R`` for the rows of
one channel's region.

Rates
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - client rate
     - 41.25 Gb/s of 66b blocks, +-100 ppm
     - 4 x 10.3125 Gb/s
   * - client group interval
     - 12.8 ns per channel
     - 528 bits / 41.25 Gb/s
   * - transcoded stream
     - 40.117 Gb/s per channel
     - 41.25 Gb/s x 1027 / 1056
   * - OPU3 payload per frame
     - 476 words of 256 bits
     - 4 x 3808 bytes = 121,856 bits
   * - OPU3 payload rate
     - 40.1505 Gb/s
     - 238/236 x 4 x 9.95328 Gb/s
   * - frame period
     - 3.035 us (3035 cycles)
     - 121,856 bits / 40.1505 Gb/s
   * - nominal Cm
     - 475.60 words per frame
     - 476 x 40.117 / 40.1505
   * - line slots at five channels
     - 78.4% of cycles
     - 5 x 476 words per 3035 cycles
   * - buffer traffic at five channels
     - 0.39 row writes and 0.39 row reads per cycle, each direction
     - 5 rows per 12.8 cycles
   * - recovered rate unit
     - 2^-24 groups per cycle, about 0.763 ppm
     - nominal word 1,310,720 = 5/64 x 2^24

The client bus can carry a group in every cycle, but the PCS never offers one
channel more than one group in any 12 consecutive cycles. A burst on the client
bus is therefore at most ``C`` groups long. On the line side each word moves
its channel 256 bits along its stream, so a channel needs a new 512-bit row at
most every second slot. The framer may give one channel slots in consecutive
cycles, and the row crossings of different channels can line up, so ``C`` row
reads (transmit) or ``C`` row writes (receive) can fall in consecutive cycles.
Each single-port buffer is 78% busy on average at five channels and 94% at six.

Units
-----

Each unit is one module in its own file under ``rtl/``. The top instantiates
exactly the instances below. Kit cells and macros are named only in the
wrappers (``tcm_sram_256x128``, ``tcm_sram_32x46``, ``tcm_clock_gate``,
``tcm_sync`` and ``tcm_reset_sync``).

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
     - per-channel state
   * - ``u_tx_ingress``
     - ``tcm_tx_ingress``
     - registers the client bus at the west edge, discards groups with an
       invalid tag, drives ``tx_ready``
     -
   * - ``u_descrambler``
     - ``tcm_descrambler``
     - self-synchronous x^58 + x^39 + 1 descrambler over the 8 x 64 payload
       bits of a group
     - last 58 received bits
   * - ``u_transcoder``
     - ``tcm_transcoder``
     - checks sync headers and block types, replaces invalid blocks, sort
       crossbar, control bytes and flag, group and block-error events
     -
   * - ``u_tx_buffer``
     - ``tcm_tx_buffer``
     - four 256x128 macros, one row per body, body flags in flops, staging
       queue, overflow drop of whole units, drop events
     - write and read pointers, fill, body 1 or 2, drop state
   * - ``u_gmp_mapper``
     - ``tcm_gmp_mapper``
     - answers slot requests, sigma-delta, stream offset, row reads, body
       scrambler, funnel, unit header, Cm choice, error units on underrun, Cm
       events
     - Cm in use, Cm announced, accumulator, stream offset, read pointer,
       current segment, last 58 scrambled body bits
   * - ``u_gmp_demapper``
     - ``tcm_gmp_demapper``
     - registers the line receive bus, data or stuff decision from the received
       Cm, packs two words per row, frame starts for the pacer
     - first frame seen, Cm, accumulator, half-row register
   * - ``u_rx_buffer``
     - ``tcm_rx_buffer``
     - four 256x128 macros of raw stream rows, writes win, fill
     - write and read pointers, fill
   * - ``u_rx_delineator``
     - ``tcm_rx_delineator``
     - paced reader, start at half fill, hunt and lock, extraction of header
       and bodies, body descrambler, checks, error and local-fault groups,
       water-mark slips, receive events
     - started, hunt and lock counts, current row and the 64 bits before it,
       offset, unit progress, pending releases
   * - ``u_untranscoder``
     - ``tcm_untranscoder``
     - unsort crossbar, type bytes and sync headers, error and local-fault
       groups
     -
   * - ``u_scrambler``
     - ``tcm_scrambler``
     - x^58 + x^39 + 1 scrambler, output register on ``client_rx_*``
     - last 58 transmitted bits
   * - ``u_rx_pacer``
     - ``tcm_rx_pacer``
     - per-channel NCO with a closed rate loop, releases, rate report
     - phase, integrator, frequency word, due groups, frame age
   * - ``u_tx_counters``, ``u_rx_counters``
     - ``tcm_counter_bank``
     - one 32x46 macro each, pre-counters, flush, APB read, clear sweep
     - pre-counters
   * - ``u_registers``
     - ``tcm_registers``
     - register map, core side of the APB crossing, ``core_ready``
     -
   * - ``u_apb_slave``
     - ``tcm_apb_slave``
     - APB3 target on ``apb_clk``, APB side of the crossing
     -
   * - ``u_core_reset_sync``, ``u_apb_reset_sync``
     - ``tcm_reset_sync``
     - asynchronous assert, release through two flops, bypass in
       ``test_mode``
     -

Each unit has the inputs ``clk``, ``rst_n`` and ``scan_en``. The units connect
through the signals below.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``tx_evt_valid[k]``, ``tx_evt_channel[k]`` (3 bits),
       ``tx_evt_amount[k]`` (10 bits), k = 0 to 3
     - transcoder, tx buffer and mapper to ``u_tx_counters``
     - one event channel per transmit counter slot, at most one event per
       slot per cycle
   * - ``rx_evt_*`` in the same form
     - delineator to ``u_rx_counters``
     - one event channel per receive counter slot, slot 3 tied to zero
   * - ``rd_req``, ``rd_addr[4:0]``, ``rd_ack``, ``rd_data[45:0]``,
       ``sweep_done``
     - registers and each counter bank
     - counter read port, address {slot, channel}
   * - ``tx_cm`` (C x 10), ``rx_lock`` (C), ``rx_rate`` (C x 24)
     - mapper, delineator and pacer to registers
     - status for ``TX_CM``, ``STATUS`` and ``RX_RATE``
   * - ``overflow_tx_staging``, ``overflow_rx_region``
     - tx buffer and rx buffer to registers
     - one-cycle pulses, sticky in ``ERROR``
   * - ``xreq``, ``xaddr[11:2]``, ``xwrite``, ``xwdata[31:0]``
     - APB slave to registers
     - request level and its held data
   * - ``xack``, ``xrdata[31:0]``, ``xerr``, ``core_ready``
     - registers to APB slave
     - acknowledge level, held response, core-ready level
   * - ``rel_valid``, ``rel_channel[2:0]``, ``rel_ready``
     - pacer and delineator
     - a release is taken when ``rel_valid`` and ``rel_ready`` are both high
   * - ``body_valid``, ``body_channel``, ``body_kind[1:0]``, ``body_flag``,
       ``body_data[511:0]``
     - delineator to untranscoder
     - kind 0 stream body, 1 error group, 2 local-fault group
   * - ``grp_valid``, ``grp_channel``, ``grp_data[527:0]``
     - untranscoder to scrambler
     - unscrambled 66b blocks in client bit order
   * - ``fill`` (C x 6)
     - rx buffer to pacer and delineator
     - rows written and not yet read by the reader, saturating at 63 when R
       is 64 (four channels)
   * - ``frame_valid``, ``frame_channel``
     - demapper to pacer
     - a pulse at each accepted ``line_rx_sof``
   * - ``lock``, ``started`` (C each)
     - delineator to pacer
     - channel in lock, reader started
   * - ``tx_ready``
     - tx ingress to the top
     - drives ``client_tx_ready`` and ``line_tx_ready``

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper (macro)
     - size
     - content
   * - ``u_tx_buffer.u_ram_0`` to ``u_ram_3``
     - ``tcm_sram_256x128`` (``fakeram_256x128``)
     - 16.72 x 84.0 um each
     - transmit bodies, row bits 128k+127 to 128k in wrapper k
   * - ``u_rx_buffer.u_ram_0`` to ``u_ram_3``
     - ``tcm_sram_256x128`` (``fakeram_256x128``)
     - 16.72 x 84.0 um each
     - raw receive stream, two line words per row
   * - ``u_tx_counters.u_ram``, ``u_rx_counters.u_ram``
     - ``tcm_sram_32x46`` (``fakeram_32x46``)
     - 6.08 x 11.2 um each
     - counters at address {slot[1:0], channel[2:0]}

A generate loop named ``g_ram[k].u_ram`` may replace ``u_ram_0`` to
``u_ram_3``. Inside each wrapper the macro instance is ``u_macro``.

Both macros are single-port. The read data of an access is valid after the next
rising edge and is not registered again in the wrapper, so each reader
captures it in a register placed in the pin channel, in the cycle after the
access. An access that reads and writes the same row returns the old data, and
``rdata`` is undefined while ``ce`` is low. The 256x128 macro has only a
typical view. It reads in 218 ps, needs 50 ps of setup and hold on each input
and blocks M1 to M4 only. Its 270 pins lie on one 84 um edge on M4, with read
data in the lowest 37 um, write data in the next 37 um and address and controls
at the top. Timing that rests on this view is an estimate.

Each buffer has 256 rows. Channel c owns rows c x R to c x R + R - 1 with
R = floor(256 / C), so all regions have the same size and its base is a
constant multiple of the tag. Each module computes R from ``CHANNELS`` in a
localparam.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - R
     - R/2
     - high water mark R - 6
     - low water mark
     - unused rows
   * - 4
     - 64
     - 32
     - 58
     - 6
     - 0
   * - 5
     - 51
     - 25
     - 45
     - 6
     - 1
   * - 6
     - 42
     - 21
     - 36
     - 6
     - 4

A region fills in R x 12.8 cycles (653 cycles at five channels). The flags of
the transmit bodies are kept in flops, one per used row (255 at five channels),
written with the row and read with it, so the mapper learns a unit's two flags
during the row read.

Transmit path
-------------

Pipeline and latency
^^^^^^^^^^^^^^^^^^^^

A group accepted at the west edge passes the ingress register, the descrambler,
the classify and type-map stage, the sort crossbar and the staging queue, and
is then written to its channel's region as one row. The latency up to the
staging queue is fixed, and a body waits in the queue only while the mapper
reads. The descrambler's state is the last 58 received bits of the channel,
zero after a core reset, so it has no feedback loop.

The mapper is driven by requests. For a request sampled on rising edge n the
word is driven from the output register loaded on edge n + 8, always. Between
the two edges the request passes the east-edge request register, the
per-channel loop (accumulator, stream offset and read pointer), the row read
(macro access, then capture in the pin channel), the funnel and the output
register. The per-channel loop reads a channel's state, updates it and writes
it back with a bypass in one cycle, from registered inputs only, so two slots
of one channel in consecutive cycles are answered at the same latency and the
second sees the state that the first left.

Transcoding
^^^^^^^^^^^

The transcoder checks each block. A block is invalid when its sync pair is
neither data (0 then 1) nor control (1 then 0), or when it is a control block
whose type byte (payload bits 7 to 0) is not in the type table of the Yarra-TCM
interface. An invalid block is replaced by the error control block and counted
in transmit slot 1, the amount being the number of blocks replaced in the
group. The body flag is 1 when all eight blocks are data. Otherwise the control
blocks come first in position order, each with its control byte in place of
the type byte and its payload bits 63 to 8 kept, and the data payloads follow
in order. Each accepted group is counted in transmit slot 0.

Per channel the first accepted group after a core reset becomes body 1 of a
unit, and bodies alternate from then on. The unit header holds flag 1 at unit
bit 0, flag 2 at bit 1 and the parity bit ~(flag 1 ^ flag 2) at bit 2, so the
three bits always hold an odd number of ones.

The structure follows ITU-T G.709 Annex B (513b blocks) and Annex F (flag
parity over two blocks). The bit format is the project's own and does not
interwork with a G.709 mapper, because the flag here is 1 for an all-data body
where G.709 uses 0. The far end must use this format, body scrambling
included.

Transmit buffer and staging queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each body is one 512-bit row in its channel's region. The mapper's reads always
win and have a fixed latency. Writes wait in a staging queue of ``C + 2``
bodies (7 at five channels).

The depth follows from two bounds on a window of W cycles. A channel with k
slots in the window crosses into at most ceil(k/2) new rows, so the mapper
reads at most (W + C)/2 rows, a tighter form of the simple bound W/2 + C. The
client offers at most one body per cycle and at most C x ceil(W/12) bodies.
With reads winning, the writes get at least (W - C)/2 cycles. The backlog is largest when C bodies arrive in the C cycles in which
the lined-up crossings of all channels read, and working through longer windows
never gives more, so the backlog peaks at C bodies. Two more entries cover the
registered hand-over at the input and the output of the queue.

An overflow of the queue would break flag pairing without a count, which the
bound excludes. If it happened, the buffer would pulse ``overflow_tx_staging``
and ``ERROR`` bit 0 would be set. The testbench asserts that this bit stays 0.

When body 1 of a unit arrives and the region, counting rows written and rows
queued, lacks room for two bodies, body 1 and the following body 2 of that
channel are dropped and one unit is counted in transmit slot 2. Dropping whole
units keeps the flag pairs aligned.

GMP mapper
^^^^^^^^^^

Per channel the mapper keeps the Cm in use, the Cm announced, the sigma-delta
accumulator, the stream offset, the read pointer and the current segment. A
body-1 segment is 515 bits (the 3-bit header, then the 512-bit body) and a
body-2 segment is 512 bits. The accumulator follows
``acc(j) = (acc(j-1) + Cm) mod 476`` with ``acc(0) = 0``, where slot j = 1 is
the one that carries sof, and slot j is data when ``acc(j) < Cm``. This is the
rule ``(j x Cm) mod 476 < Cm`` of the interface, the sigma-delta distribution
of ITU-T G.709 Annex D. Stuff words are zero.

Each data slot takes the next 256 bits of the channel's stream. A slot whose
bits cross into the next segment reads that row at once, and the funnel takes
256 bits from the current segment and the arriving row. A slot crosses at most
one segment boundary, so it needs at most one read. After a core reset the
stream starts at a unit boundary.

The mapper scrambles each body as the slot that enters it takes it, whether the
body is a written row or an error body, with x^58 + x^39 + 1 over body bits
alone. Each channel keeps its last 58 scrambled body bits, zero after a core
reset, and the 3-bit header is placed in front of body 1 after scrambling.
Scrambling at the mapper rather than at the buffer write keeps the scrambler
state on the bodies actually sent, error bodies included. The Delineation
section gives the reason for the scrambling.

At a request with sof the mapper moves the announced Cm into use (0 after a
reset) and announces the Cm of the next frame:

- 476 when the channel's fill (rows written and not yet read) is R/2 or more,
- 475 otherwise.

The new value leaves on ``line_tx_cm`` with the answer and is counted in
transmit slot 3. The accumulator restarts at each sof.

This choice tracks any client within tolerance. A client at nominal rate
needs 475.60 words per frame. The client's +-100 ppm and the line's +-20 ppm
move that figure by at most 0.06 words, to between 475.55 and 475.66, so a mix
of 475 and 476 always matches the client. The pair spans -1272 ppm to +831 ppm
around nominal. A frame at 476 takes about 101 bits (0.2 body) more than the
client delivers in a frame, and a frame at 475 about 155 bits (0.3 body) fewer,
so the fill stays within about one row of R/2. The announcement acts one frame
late, which moves the fill by less than half a body.

Underrun
^^^^^^^^

Cm is fixed for a frame once it is announced, so the mapper must fill Cm data
slots even when a client slows or stops. When a slot crosses into a new unit
(a body-1 segment) and the region does not hold both bodies of that unit as
written rows, the mapper sends an error unit in its place (header 0, 0, 1 and
two scrambled error bodies) and consumes no rows. Bodies still in the staging queue do
not count as written. The check repeats at each unit boundary, so data resumes
at the first unit whose two bodies are both written. The far end receives whole
error units and keeps its lock.

Start-up
^^^^^^^^

Slots that come before the first sof after a core reset are stuff, and the
first frame carries Cm = 0 because no Cm was announced for it. Clients may send
as soon as ``client_tx_ready`` rises, so a region fills in about 653 cycles
(25.5 units) and the units that arrive after that, until the first frame that
carries data, are dropped and counted in transmit slot 2. A frame period is
118.6 units, so about 93 units per channel are dropped when the first sof
comes at once and up to about 212 when it comes a frame later (``test=resets``
counted 204 after a core reset in mid-traffic). The first announcement is then
476, which drains the region toward R/2 at about 0.2 body per frame, in about
130 frames (0.4 ms). If you drive traffic from reset, expect these drops and
measure throughput after the drain.

Receive path
------------

Pipeline and pacing
^^^^^^^^^^^^^^^^^^^

A line word passes the ingress register, the data or stuff decision and the row
packing, and each full row is written to its channel's region. Reading is
paced. Each release from the pacer asks the delineator for one group of the
released channel. The delineator counts the pending releases of each channel
(up to 3) and takes one at a time into its issue stage, which performs one row
operation per cycle. The row read waits while the demapper writes, then the row
is captured in the pin channel, the funnel extracts the header or body, the
body is descrambled and checked, the untranscoder restores the blocks and the
scrambler's output register drives ``client_rx_*``.

From a taken release to the delineator's output takes at least 9 cycles, and to
``client_rx_valid`` at least 13. The delay grows while the row read waits
behind writes, while other channels' operations occupy the issue stage, and
when a unit needs an extra row operation (a header step for a header at row
bit 506 or later, or a skip), and groups of one channel leave the issue stage at least 4 cycles
apart. A probe added to the bench for the workload, staging, hunt and rate
runs saw at most 24 cycles to the delineator's output and 28 to
``client_rx_valid``.

Demapper and receive buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Words of a channel are ignored until its first accepted sof after a core
reset. The demapper runs the same accumulator as the mapper with the Cm
received with sof, and a received Cm above 476 acts as 476. Data words are
packed two per row in a per-channel half-row register, the first word in bits
255 to 0, and a full row is written at the channel's write pointer. Writes win
over reads, and the writer never drops. A write to a full region is excluded
by the water marks. If it happened, the oldest unread row would be lost and the
buffer would pulse ``overflow_rx_region``, setting ``ERROR`` bit 1.

Delineation
^^^^^^^^^^^

After a core reset each channel's reader waits until its region holds R/2
rows, then raises ``started``. Until then each release returns a local-fault
group. From the start the reader hunts from stream bit 0. It keeps one current
row (512 bits), the last 64 bits of the row before it and an offset, and reads
a unit in three steps: the 3-bit header, body 1 and body 2. Each step reads at
most one new row. A separate header step, which reads a row, is taken when the
header starts at row bit 506 or later (see the table below). The first release of a unit carries the header and body 1, and
the second carries body 2. A channel's next unit waits until the unit before it
has been judged, because a failure moves the next header by one bit.

Each body is descrambled before it is checked, from the 58 stream bits before
it that are not header bits: for body 1 the 58 bits before the candidate
header, for body 2 the last 58 bits of body 1. These bits are at hand at any
candidate offset, so the hunt keeps no descrambler state and a one-bit move
needs nothing more. The first body after a reset is descrambled from 58 zero
bits, the reset state of the mapper's scrambler.

Body 1's step also extracts the type code of body 2's first control byte (body
2 bits 3 to 0) and descrambles it from the last 58 bits of body 1, in the same
check cycle as body 1 itself. The reader keeps whether that code is defined in
one flop per channel, and body 2's check takes its first type code from there
instead of from body 2. The code is therefore at hand when body 1 leaves the
reader, which the ECO revision needs. Where the four bits lie depends on the
row bit h at which the header starts, counted from the start of the current
row:

.. list-table::
   :header-rows: 1

   * - header at row bit h
     - first release
     - body 2's type code
     - second release
   * - 0 to 505
     - one step for header and body 1, reading the row in which body 1 ends
     - in that row, after the end of body 1
     - body 2 reads the next row
   * - 506 to 509
     - a header step reads the row in which body 1 ends (bits 508 to 511), and
       body 1's step reads the row after it
     - in the last 0 to 3 bits of the first row and the first bits of the
       second
     - body 2 reads no row
   * - 510 and above (the header crosses the row end, or starts in the next
       row, as after a unit at 509, a slip or a skip and at the start of the
       hunt)
     - a header step reads the row in which the header ends, and body 1's step
       reads the next row
     - in the row read by body 1's step
     - body 2 reads the next row

In the middle case the row after body 1's end is read one release early, and
the 64 bits kept from the row before still hold body 1's history, because body
1 starts at row bit 509 or later. Every unit reads the same rows in the same
order in all three cases, so the groups, their order and the counts do not
depend on the early read. Only the timing moves. Like a header that crosses
the row end, this header costs one more row operation in the first release,
and body 2 then does not wait for a row write.

Parity holds when the header has an odd number of ones. A body whose flag is 0
is well formed when its control bytes have defined type codes, rising
positions, and a continuation bit of 0 on the last one, with at most eight
control bytes. Any position may start the list.

.. list-table::
   :header-rows: 1

   * - unit
     - while hunting
     - in lock
   * - parity fails
     - fail, the next unit starts one bit later
     - failing unit, two error groups
   * - parity holds, a flag-0 body is not well formed
     - fail, the next unit starts one bit later
     - failing unit, an error group for that body
   * - parity holds, both flags 1
     - neutral, the pass count is kept
     - delivered
   * - parity holds, a flag is 0, every flag-0 body well formed
     - pass
     - delivered

Lock needs 32 consecutive passes and is lost after 3 consecutive failing units,
after which hunting resumes one bit later. Lock is gained or lost when a unit
has been judged, after its body 2. The unit that completes the 32 passes
therefore still gives two local-fault groups and is not counted in slot 0, and
the unit that is the third failure in lock is still handled as in lock. While
the channel is not locked, each release returns a local-fault group and the
stream is still consumed at the pace of the releases. In lock, a body that is
delivered goes to the untranscoder, and each unit that is not a failing unit
counts in receive slot 0. A parity failure counts in receive slot 1 only in
lock, because a hunt fails parity at most false offsets.

A body whose first control block is not at position 0 is legal and common (a
group D D D T I I I I gives a list that starts at position 3), so the check
accepts any first position. A position-0 rule would make the true offset fail
during the hunt and good units fail in lock.

A unit whose flags are both 1 carries nothing that the check can test.
Counting it as a pass would let a false offset whose header reads 1, 1, 1 lock
on a repeating stream, and counting it as a fail would throw the hunt off the
true offset during long frames, which give runs of all-data units. It
therefore neither passes nor fails. The price is that a hunt on all-data
traffic does not lock until units with control blocks arrive, which in
practice happens at frame boundaries.

The bodies are scrambled because an idle or local-fault client repeats every
unit. With clear bodies the unit stream repeats every 1027 bits, and shifted
idle bodies read as well-formed control lists, because all nonzero 4-bit codes
are defined. At offset 69 of the idle unit, for example, the header reads 0, 0,
1 and both bodies begin with the byte 0x04 (code 4, position 0, last), so that
offset passes in every unit. With clear bodies and lock after 5 passes, 961 of
1,027 idle hunts from bit 0 end at a false offset (``--clear-bodies`` below).
With scrambled bodies the three bits at a false header position change from
unit to unit.

A false candidate can still see a descrambled body that is a shifted copy of
the clear one, whenever its 570-bit window lies inside the 1024 body bits of a
true unit, so on idle traffic its bodies may be well formed in every unit. Its
unit then passes with a probability of 3/8, is neutral with 1/8 and fails with
1/2, and n passes before the first failure have a probability of (3/7)^n. At 5
passes that is 1.4% per visit, and the model still ends 158 of 1,027 idle hunts
at a false offset (``--lock-passes 5``). At 32 passes it is 1.7 x 10^-12 per
visit. On random body content a unit that is not neutral passes with a
probability of about 0.21, which gives about 3 x 10^-22.

``model/lock_check.py`` hunts all 1,027 rotations of each stream from bit 0,
and of idle also from random starts. It gave:

.. code-block:: text

   $ python3 model/lock_check.py
   idle            pass  true 1027  false    0  stalled    0  no lock    0
   local fault     pass  true 1027  false    0  stalled    0  no lock    0
   64-byte frames  pass  true 1027  false    0  stalled    0  no lock    0
   idle, random    pass  true 1027  false    0  stalled    0  no lock    0
   LOCK CHECK PASS
   $ python3 model/lock_check.py --clear-bodies
   idle            FAIL  true   58  false  961  stalled    8  no lock    0
   local fault     FAIL  true   40  false  790  stalled  197  no lock    0
   64-byte frames  FAIL  true  776  false  251  stalled    0  no lock    0
   idle, random    FAIL  true   62  false  960  stalled    5  no lock    0
   LOCK CHECK FAIL
   $ python3 model/lock_check.py --rule parity-only
   idle            FAIL  true   39  false  988  stalled    0  no lock    0
   local fault     FAIL  true   50  false  977  stalled    0  no lock    0
   64-byte frames  FAIL  true   18  false 1009  stalled    0  no lock    0
   idle, random    FAIL  true   39  false  988  stalled    0  no lock    0
   LOCK CHECK FAIL

The two failing settings are the expected result.

At the true offset an idle stream passes every unit, so lock comes 32 units
(about 820 cycles at the nominal pace of one unit per 25.6 cycles) after the
hunt reaches it. Each failing candidate costs at least one unit, and a false
candidate may pass or stay neutral for a few units before it fails. Over the
rotations above, a hunt from bit 0 took 691 to 750 units on average, depending
on the stream, and at most 1,449 units, about 37 us. In lock a unit at the
true offset fails only through a bit error in its header or in a checked body
bit, about 10^-9 per unit at a bit error ratio of 10^-12, while at a false
offset about 70% of units fail on random content. Three failing units in a row
therefore drop a false lock within a few units and practically never drop a
true one.

Water marks
^^^^^^^^^^^

At each unit boundary the reader compares its region's fill with two marks. The
fill is the number of the region's rows that have been written whole and not
yet read from the buffer. A row stops counting when the reader reads it, for a
body, a header step or a skip. At R - 6 rows or more the reader skips one whole
unit (1027 bits) without output. At 6 rows or fewer it inserts one error unit
(two error groups) without consuming the stream. While the channel is not
locked, an inserted unit gives two local-fault groups. Each is a slip and is
counted in receive slot 2, in hunt and in lock. A slip is not a judged unit, so
it leaves the pass and failure counts unchanged. Skipping and inserting whole
units keeps the unit alignment, which row drops would break because 512 and
1027 are coprime. A skip still reads the two rows that it passes, because the
body after it is descrambled from the last 58 bits of the skipped unit.

The margin of 6 rows covers the fill movement that the reader cannot see
between two decisions:

.. list-table::
   :header-rows: 1

   * - term
     - rows
   * - a row lands whole when its second word arrives
     - 1
   * - a row leaves the count when the reader reads it, so no row that the
       reader holds is counted
     - 0
   * - up to 3 due groups of the channel (1.5 units of stream) can be pending
       in the pacer
     - 3
   * - the reader's latency, up to C cycles behind lined-up row completions
       plus 2 cycles for access and capture, during which the channel's
       writer can complete one more row
     - 1
   * - total
     - 5

The same terms apply in the other direction at the low mark. The total leaves
one row of the margin spare, so the fill stays between 1 and R - 1 rows.
Between the marks the pacer has R - 12 rows to work in, 39 at five channels and
30 at six, with its target R/2 in the middle.

Untranscoder and scrambler
^^^^^^^^^^^^^^^^^^^^^^^^^^

For a flag-1 body the untranscoder restores eight data blocks. For a flag-0
body the control bytes give the positions of the control blocks, and the data
blocks fill the other positions in order. Type bytes and sync headers are
rebuilt. A body that is not well formed becomes the error group. Kind 1 gives
the error group (eight error control blocks) and kind 2 the local-fault group
(eight local fault blocks).

The scrambler keeps the last 58 transmitted bits per channel, starting from
zero after a reset, and scrambles the payload bits only. It does not reproduce
the client's original scrambled bits, so you compare descrambled payloads end
to end. Groups of one channel reach it at least 4 cycles apart, so its state
update may take more than one cycle.

Pacer
^^^^^

Each channel has an NCO with a 24-bit phase. In each cycle the phase adds the
frequency word F, and each carry makes one group due. A channel holds up to 3
due groups. The pacer offers one release per cycle at most, round-robin among
the channels with due groups, and releases of one channel are at least 4 cycles
apart.

The frequency word is ``F = I + Kp x e``, where e is the fill error
``fill - R/2`` in rows and I the integrator. Every T cycles the integrator adds
``Ki x e``. I is a 28-bit register with 4 fraction bits, so its smallest step
is 1/16 unit, and ``rate_word`` and ``RX_RATE`` report its 24 integer bits.
Both I and F are clamped to nominal +-1311 units (+-1000 ppm). I starts at the
nominal word after a reset and is not seeded from the received Cm in this
revision. Until the reader has started, F is nominal.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - update interval T
     - 16 cycles per channel
   * - proportional gain Kp
     - 448 units per row (342 ppm per row)
   * - integral gain Ki
     - 1/16 unit per row per update
   * - natural frequency
     - 1.53 x 10^-5 rad per cycle (2.4 kHz)
   * - damping
     - 0.88
   * - time constant 1/(damping x natural frequency)
     - 75 us, 2% settling in about 0.3 ms
   * - peak fill error for a +-500 ppm step
     - about 1 row

A release consumes 1027/1024 of a row on average, so with
``g = (1027/1024) / 2^24`` rows per unit per cycle and w the writer's rate in
rows per cycle the fill error obeys ``de/dt = w - g x F``. With
``dI/dt = (Ki/T) x e`` this is a second-order loop with
``wn^2 = g x Ki / T`` and ``2 x zeta x wn = g x Kp``, which gives the
figures above. A step of the client rate by d rows per cycle gives a peak fill
error of ``0.40 x d / wn`` at this damping. A 500 ppm step is
d = 3.9 x 10^-5 rows per cycle, so the peak is about 1 row, far inside the 19
rows to either mark. Because the fill is a whole number of rows, the loop
dithers by about one row around R/2.

The integrator holds its value while the channel has not started, is not
locked, or has had no frame start for 8192 cycles (2.7 frame periods). It also
holds while F sits at a clamp and the fill error pushes it further, so that a
long outage cannot wind it up. When line data stops, the proportional term
slows the channel, at most to 1000 ppm below nominal, the reader reaches the
low mark and inserts error units, and ``rate_word`` keeps the last good rate
for the clock synthesizer. A channel that has not started still gets releases
at the nominal rate, and they return local-fault groups.

The run ``test=rate`` (see Verification) runs the far end of the five channels
at fixed offsets and reads ``rate_word`` after about 200 us in lock. It passed
with these offsets from nominal:

.. list-table::
   :header-rows: 1

   * - channel
     - 0
     - 1
     - 2
     - 3
     - 4
   * - far end, units
     - +655
     - -655
     - +328
     - -328
     - 0
   * - ``rate_word`` after 200 us, units
     - +537
     - -594
     - +259
     - -310
     - -31

This is not slower than the loop figures imply, because 200 us comes before
the 2% settling time. The integrator follows a rate step as
``1 - exp(-zeta x wn x t) x (cos(wd x t) + zeta / sqrt(1 - zeta^2) x sin(wd x t))``
with ``wd = wn x sqrt(1 - zeta^2)``, which is 0.87 at 200 us, so +570 units are
expected for +655. The 0 ppm channel read -31 at the same time, a start-up
offset that was still decaying and that the other channels carry as well. With
it taken out, all four channels lie within 7 units of the step response.

``rate_valid`` is high once every 16 cycles with the channels in turn.

Counters and registers
----------------------

.. list-table::
   :header-rows: 1

   * - slot
     - transmit event, source, amount
     - receive event, source, amount
   * - 0
     - group accepted, transcoder, 1
     - unit delivered without replacement, delineator, 1
   * - 1
     - invalid blocks replaced, transcoder, 1 to 8 (only when nonzero)
     - flag parity failure, delineator, 1
   * - 2
     - unit dropped on a full region, tx buffer, 1
     - slip (skip or insert), delineator, 1
   * - 3
     - Cm announced, mapper at each sof answer, the Cm value
     - none in this revision (tied to zero)

Events collect in pre-counters in flops, one per slot and channel (4 x C per
bank), and are flushed into the macro by read-modify-write in slots of 4
cycles. The macro reads the address in the first cycle, the pre-count is taken
in the second and restarts from that cycle's event, so no event is lost or
counted twice, and the sum is written back in the third. The macro therefore
sees an access at most every second cycle. The slots visit all 32 addresses
({slot, channel}, channels C to 7 included) in turn, one round every 128
cycles. An APB read takes the next slot for its own address and returns the
macro value plus the pending pre-count. The round-robin pointer stays put for
it, so the address that it displaced is flushed in the following slot.
``rd_ack`` comes 9 cycles after ``rd_req``. After a core reset the bank writes
zero to all 32 addresses in 32 consecutive cycles and then raises
``sweep_done``.

A pre-counter must hold the largest sum that can arrive between two flushes of
its address. A round is 128 cycles plus 4 for each read slot in it. The
register block issues a read only after the previous one has been
acknowledged, so at most every second slot is a read and a round lasts at most
256 cycles. The 32-cycle sweep comes before the first round after a reset, so
about 290 cycles bound the interval whatever the APB does. An amount of 1023 in
every cycle over 290 cycles is 296,670, more than 2^18, so
``tcm_counter_bank`` makes the pre-counters 19 bits wide. The real sources
give far less:

.. list-table::
   :header-rows: 1

   * - counter
     - largest sum per channel in 290 cycles
     - bits needed
   * - transmit groups
     - 25 (one group per 12 cycles)
     - 5
   * - transmit invalid blocks
     - 200 (8 per group)
     - 8
   * - transmit units dropped
     - 13 (one per two groups)
     - 4
   * - transmit Cm sum
     - 476 (one sof per 476 slots, slots at most one per cycle)
     - 9
   * - receive units delivered, parity failures, slips
     - 37 (releases at least 4 cycles apart, two per unit, at most one event
       per unit)
     - 6

Nine bits would therefore serve the real sources.

The register map is given in the Yarra-TCM interface. ``ERROR`` holds two
sticky bits, set by ``overflow_tx_staging`` and ``overflow_rx_region`` and
cleared only by a core reset. Both must stay 0. The testbench reads them
because it cannot see inside the block.

Clocks, resets and test
-----------------------

Clocks and the crossing
^^^^^^^^^^^^^^^^^^^^^^^

``core_clk`` (1.000 ns) drives everything but the APB slave, which runs on
``apb_clk`` (10.0 ns, asynchronous). The only crossings are the APB handshake
and the core-ready level. Each level passes a two-flop ``tcm_sync`` in the
receiving domain, and the data that goes with a level is held stable while the
level is in flight. The handshake has four phases:

1. The slave drives ``xaddr``, ``xwrite`` and ``xwdata``, raises ``xreq`` and
   holds all four while ``xreq`` is high.
2. The core sees ``xreq`` rise, performs the access, loads ``xrdata`` and
   ``xerr``, raises ``xack`` and holds all three while ``xack`` is high.
3. The slave sees ``xack`` high, ends the APB access with ``apb_pready`` and
   drops ``xreq``.
4. The core sees ``xreq`` low and drops ``xack``. The slave starts its next
   request only after it has seen ``xack`` low.

The core acts on a rising ``xreq`` only after it has seen it low since its
reset. A ``tcm_sync`` reads zero for two cycles after its reset whatever its
input, so each side trusts its synchronizers only once both flops hold samples
taken after the reset. ``xrdata`` and ``xerr`` have no reset, so a core reset
cannot change them under a slave that is sampling them. ``core_ready`` is high
when the core is out of reset and both clear sweeps are done. While the slave
reads it low, every access ends in its first access cycle with ``apb_pslverr``
high and ``apb_prdata`` zero, and a request in flight is dropped. With the core
ready, a register access takes 1 + 4 ``apb_clk`` cycles and a counter low word
1 + 5 to 6, the extra cycles being the 9-cycle counter read.

The crossing is constrained with ``set_max_delay -ignore_clock_latency`` of one
core period and ``set_false_path -hold``. There is no blanket false path.

Clock gates
^^^^^^^^^^^

``tcm_clock_gate`` instances gate the wide per-channel state (one gate per
channel for a current-row or half-row register, enabled when that channel's
register loads) and the wide pipeline stages (enabled by the stage's valid).
The gates save power only. The behaviour is the same without them.
A synchronous reset needs clock edges, so each gate's enable is forced on while
its unit's retimed reset is asserted (``enable = condition | ~rst_n_q``).
The test enable of each gate is the unit's ``scan_en`` input.

Resets
^^^^^^

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through their own ``tcm_reset_sync`` (``u_core_reset_sync``,
``u_apb_reset_sync``). Each unit retimes its ``rst_n`` once in its first
register (``rst_n_q``, which has no reset) and uses ``rst_n_q`` as the
synchronous reset of all its flops. The registers of ``line_tx_valid``,
``line_tx_sof``, ``line_tx_cm`` and ``client_rx_valid`` also load their next
value ANDed with ``rst_n`` itself, so they fall at the edge at which
``rst_n_q`` falls and no request or group in flight leaves after the ready
outputs have fallen. Only ``tcm_reset_sync`` has asynchronous reset flops, so
all other flops map to the ASAP7 scan flop SDFH. The memories are not cleared.
Their contents become unreachable when the pointers reset, and the counter
macros are cleared by the sweep.

In the layout, a ``rst_n_q`` that more than 128 cells read is copied after
global placement: its loads are split by place into groups of at most 48, the
register keeps the first group and a copy (``rst_n_q_copyN``, with the same D,
clock and scan enable) drives each other group from the group's centre. At the
release, which is synchronous, every copy takes the same value on the same
edge. At the assertion the copies sample the reset synchronizer's output, which
falls asynchronously, so a fall within an edge's setup time can reach two
copies one edge apart. At the ports ``client_tx_ready`` and ``line_tx_ready``
can then fall one cycle apart. Each copy is a scan flop in a chain. The receive
delineator's reset reached 655 loads across the south strip from one register,
through about 900 ps of buffered wire to the farthest of its copied clock
gates' enables (run 14), which the copies cut to one group's span.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - at the ports
   * - core alone
     - clears the datapaths, buffer pointers and fill, lock and pacer state,
       pre-counters and registers, then runs the 32-cycle clear sweep of both
       counter macros
     - ``client_tx_ready``, ``line_tx_ready``, ``line_tx_valid`` and
       ``client_rx_valid`` are low, and groups, requests and line words are
       not taken. APB accesses end with ``apb_pslverr`` until the sweep is
       done. An access in flight completes normally if the slave has already
       seen ``xack``, and otherwise ends with ``apb_pslverr`` after 2 to 3
       access cycles, as does one that starts before the slave sees
       ``core_ready`` fall.
   * - APB alone
     - clears the APB slave and aborts its access in flight. The core finishes
       an access that it has already taken and keeps running.
     - The aborted access does not complete. A write that the core had taken
       takes effect, so ``SCRATCH`` holds either value. An access that starts
       while the slave is still in reset waits with ``apb_pready`` low and is
       then served.
   * - both
     - both of the above, in either order of release
     - APB accesses end with ``apb_pslverr`` until the sweep is done

After ``core_rst_n`` rises, ``client_tx_ready`` and ``line_tx_ready`` rise
after the third ``core_clk`` edge. The sweep ends about 37 cycles after the
release, and ``core_ready`` reaches the slave about 3 ``apb_clk`` cycles later,
about 70 ns after the release. After ``apb_rst_n`` rises, the slave serves
accesses after about 5 ``apb_clk`` cycles (two in the reset synchronizer, one
retiming, two to refill its synchronizers), so an access that starts in the
first cycle after the release sees about 8 wait states, as ``test=resets``
measured.

Hold each reset low for at least 60 ns with both clocks running, which is 6
``apb_clk`` cycles and 60 ``core_clk`` cycles. The length must cover the
reset's own domain and the abort of any handshake in flight, so that both
sides of the crossing are idle before the reset ends.

.. list-table::
   :header-rows: 1

   * - core reset, from assertion
     - time
   * - ``rst_n_q`` falls in each unit (retiming register)
     - 1 core cycle
   * - gates forced open, all flops take their synchronous reset
     - 1 core cycle
   * - ``core_ready`` falls (its register)
     - 1 core cycle
   * - ``core_ready`` passes the slave's ``tcm_sync`` (a cycle to the first
       sample, one more if that sample is metastable, one through the second
       flop)
     - 3 ``apb_clk`` cycles
   * - the slave ends the access with ``apb_pslverr`` and drops ``xreq``
     - 1 ``apb_clk`` cycle
   * - total, ``xreq`` low before the core leaves reset
     - 43 ns

.. list-table::
   :header-rows: 1

   * - APB reset, from assertion
     - time
   * - ``rst_n_q`` of the slave falls
     - 1 ``apb_clk`` cycle
   * - the slave's flops reset, ``xreq`` falls
     - 1 ``apb_clk`` cycle
   * - ``xreq`` low passes the core's ``tcm_sync``
     - 3 core cycles
   * - the core finishes the access it took (longest is a counter read, 9
       cycles from ``rd_req`` to ``rd_ack`` plus decode and response)
     - 13 core cycles
   * - ``xack`` rises, then falls because ``xreq`` is already low
     - 2 core cycles
   * - total, ``xack`` low before the slave leaves reset
     - 38 ns

60 ns leaves 17 ns of margin on the core reset and 22 ns on the APB reset. The
clear sweep then keeps ``core_ready`` low for at least 35 ns after the core
release, longer than the two ``apb_clk`` edges (20 ns) that the slave's
synchronizer needs to catch it, so even a reset cut short would still reach the
APB side. Shorter resets are not tested.

Modes and scan
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1.000 ns, ``apb_clk`` 10.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10.0 ns

In ``test_mode`` the reset synchronizers are bypassed and the reset pins drive
the resets directly. There are 16 scan chains (``scan_in[15:0]``,
``scan_out[15:0]``). Chains 0 to 14 are on ``core_clk`` and chain 15 on
``apb_clk``, so no chain changes clock and no lockup latch is needed. Chains
are stitched by placement after global placement, and chains 0 to 14 are
balanced within 5%. Chain 15 holds only the APB slave's flops (about 100) and
is short. Macros and the reset synchronizer flops are not on chains. Until
insertion, ``scan_out`` is driven low.

Alignment markers
-----------------

The client stream is taken after lane deskew in the client PCS. This revision
assumes that it carries no 40GBASE-R alignment markers, so the PCS must remove
them on the way in and insert them on the way out. A client stream that still
contains markers is not supported by this revision.

In IEEE 802.3 clause 82 a marker is a 66b block with a control sync header
whose payload is not scrambled, sent on each of the four PCS lanes once every
16,384 blocks of that lane. After deskew four markers follow each other about
every 105 us. If such a stream reached this block, the descrambler would treat
each marker's payload as scrambled data. The descrambled type byte would almost
never be defined, so the transcoder would replace the marker with an error
control block and count it. The marker's bits would also enter the
descrambler's 58-bit state, which corrupts the following 58 payload bits. A
data block after a marker would then be delivered with a corrupted payload and
a valid sync header, which only the client's frame check sequence would catch.

A later revision that carries markers needs these rules:

- recognize markers before descrambling, by their lane position and fixed
  bytes (IEEE 802.3 clause 82),
- keep them out of both 58-bit states, so that the descrambler and the
  scrambler step over them as the IEEE 802.3 clause 82 scrambler does,
- carry each marker among the control entries of its body under a type code
  reserved for markers (code 0 is the only one that this format leaves free),
  as ITU-T G.709 Annex E carries them in the 513b control rows,
- restore them unscrambled, at their position, in the receive direction,
- handle the marker's BIP fields. They cover the scrambled bits of their lane,
  and the receive scrambler does not reproduce the client's scrambled bits, so
  the receive side must compute them again over the bits that it sends and
  fold in the errors that the transmit side found.

Floorplan and clocking
----------------------

The die is a 1.6:1 rectangle with its long axis west to east. At 52% starting
utilization, macros included, the estimate is 22,000 um2 of instances (10,500
um2 of scan-mapped cells and 11,400 um2 of macros), so the core is about
260 x 163 um. The outline is fixed at RTL freeze from the synthesized scan
netlist, and these figures are estimates until then.

The eight 256x128 macros stand in one row across the middle of the core (about
y = 40 to 124 um), the receive group to the west and the transmit group to the
east. Within each group the macros form two pin-facing pairs, each pair
serving one 24 um pin channel, and the backs abut. The row is 229.8 um long
and leaves strips of about 40 um north and south, and end regions of about
40 um west and east.

Each pin channel takes the escape of two macro pin edges (2 x 267 signal
pins). Its width is set by the vertical tracks at its mouths and by the cells
that must sit in it, and both were measured in the first routed layout (run
12, 15 um channels). The worst channel, between receive slices 2 and 3, held
889 um2 of cells (71%, against 756 um2 at the 60% budget): the read and write
registers of both macros (about 540 flops, 195 um2), the hold buffers on the
macro inputs, and logic that the placer drew in. Of the nets with a pin in it,
854 left through its north mouth and 799 through its south mouth. A mouth
offers the vertical tracks of M3, M5 and M7, and global routing reserves a
quarter of them. That derate of 0.25 on every routing layer is the one that
predicts detailed routing: run 12's database, routed globally again at 0.25,
overflows where 85% of its detailed-route violations lie, while at no derate
it showed none.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks per um
     - after power straps
     - at the 0.25 derate
   * - M3
     - 0.036
     - 27.8
     - 27.8 (13.9 left by pin access in the channel)
     - 10.4
   * - M5
     - 0.048
     - 20.8
     - 19.2
     - 14.4
   * - M7
     - 0.064
     - 15.6
     - 15.2
     - 11.4

Half of M3 inside the channel is taken by pin access and local wiring, so a
mouth passes about 36 nets per um of width, and 854 nets need 23.6 um. The
channel is therefore 24 um wide, and at the 60% budget it holds 1,210 um2 of
cells. Four 24 um channels make the
row 229.8 um long, within the about 235 um that the frozen core leaves for it.

Transmit runs west to east in the north strip: client pins, descrambler and
transcoder, the write bus to the transmit group's pin channels, then the mapper
above the transmit group and the line pins. Receive runs east to west in the
south strip: line pins, demapper, the write bus to the receive group, then the
delineator, untranscoder and scrambler below the receive group and the client
pins. Each buffer's reader sits next to its own macros and only the write buses
travel, because writes tolerate latency and reads close loops. The transmit
write bus ends at the staging queue, so the queue's flops and its head select
are placed beside the transmit macros, next to the write register of their
bit. Placed anywhere along the bus, they make the head select cross the row
and the selected bit cross it back in one cycle. The ready register drives
``client_tx_ready`` at the west edge and ``line_tx_ready`` at the east edge, so
the layout gives the line port its own copy of the register, with the same
input and clock. The readers are
the largest units (about 3,500 to 4,300 um2 each). Each gets about two thirds
of its strip and the end region beside it, and the writer packs into the rest.
How the strips are divided is set from per-unit synthesized areas at a local
density of 60% or less. The read and write registers of each pair sit in its
pin channel, which also needs room for hold buffers on the macro inputs. The
APB slave and the transmit counter bank sit at the north edge near the middle,
with the APB pins above them, and the receive counter bank in the south strip
beside the delineator, with its macro at the south end of its region so that
the wires between the receive row and the region keep their horizontal tracks. Room for
the ECO (about 150 cells and a few flops) is kept beside the delineator's
parity check and the receive counter bank, within the reader's 60% density
budget.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``client_tx_*``
     - west, upper half
     - M4, M6
   * - ``client_rx_*``
     - west, lower half
     - M4, M6
   * - ``line_tx_*``
     - east, upper half
     - M4, M6
   * - ``line_rx_*``
     - east, lower half
     - M4, M6
   * - clocks, resets, ``apb_*``, ``scan_*``, ``test_mode``, ``rate_*``
     - north
     - M5, M7

Signals route on M1 to M7. The power grid uses M1 and M2 rails along the rows,
M5 (vertical) and M6 (horizontal) straps over the core and the macros, with the
M5 straps reaching the macros' M4 supply pins, and an M8 (horizontal) and M9
(vertical) mesh whose M9 straps are the block's supply pins. M7 carries only
the via stacks between M6 and M8: each stack sits on a minimum-width M7 wire
on an M7 track, one every 2.688 um with the nets alternating, so that 2 of
every 84 vertical M7 tracks are taken. (Arrays along the whole overlap of
the M6 and M8 straps would make each stack's M7 landing one bar across the
core, and leave no vertical M7 track free.) The static IR drop must stay within 2% per
rail at the typical corner, with 6 mW per 256x128 macro and 1 mW per 32x46
macro. The estimated total is about 120 mW, of which 50 mW is in the macros.

Each 32x46 counter macro has a grid of its own. It consists of four pairs of
0.12 um M5 straps at a 1.52 um pitch, over the macro only, which connect to
its M4 supply pins and to the core's M6 straps. This is needed because the
macro is 6.08 um wide, so the core's 5.4 um M5 pitch leaves one strap of each
net over it, and that strap meets its net's M6 straps only twice. At sign-off
power the macro takes 3.85 mW (its Liberty's 2.85 mW plus the 1 mW above), or
5.5 mA. A 256x128 macro takes 12.8 mA over three straps of each net, and each
of them meets about 15 M6 straps of its net. The standard cells around the
transmit counter macro draw about half of the core's average power density,
and the nearest M9 straps are 1.0 um (VSS) and 2.2 um (VDD) from its edges.
The drop therefore builds up on the single strap and its few vias, not in the
top mesh. In run 12 the worst path to the transmit counter macro on VDD lost
18.6 mV, made up as follows.

.. list-table::
   :header-rows: 1

   * - part of the path
     - one core strap (run 12)
     - own grid
   * - M4 pin and V4 (2 cuts per tap)
     - 7.6 mV
     - 2.6 mV
   * - M5 and V5 (2 cuts per crossing)
     - 3.0 mV
     - 1.2 mV
   * - M6 to the M7 stack, V6 (3 cuts)
     - 5.8 mV
     - 3.0 mV
   * - V7, M8, V8 and M9
     - 2.3 mV
     - 2.7 mV
   * - total
     - 18.6 mV
     - 9.5 mV

The macro grid takes 22 to 26 of the 127 M5 tracks over each counter macro,
for its 11.2 um height, and no track on M2 to M4, M6 or M7. The added V4
vias lie inside the macro's M4 obstruction. The largest part of what is left
is in the V6 and V7 stacks (4.4 mV). Wider M8 or M9 straps, or an M9 strap
over the macro, would gain at most 1.3 mV.

.. list-table::
   :header-rows: 1

   * - rail
     - one core strap (run 12)
     - own grid
   * - VDD
     - 18.6 mV (2.66%), transmit counter macro
     - 9.5 mV (1.36%), transmit counter macro
   * - VSS
     - 15.2 mV (2.18%), transmit counter macro
     - 10.4 mV (1.48%), cells in a receive pin channel

These figures are from the static analysis of run 12's final placement, with
the grid removed and built again by each script, at the sign-off power of
138 mW. The run 12 grid built this way gives exactly the sign-off figures.
With the new grid the worst VSS point in run 12's placement is a pair of
BUFx16f clock delay buffers at the west end of the rows in the west receive
pin channel (79.2, 118.8 um). The nearest strap pair ends 0.15 to 0.46 um
short of those rows and does not meet their rails, which are therefore fed
from one end over 4.9 um.

The clock pin is at the middle of the north edge. Insertion delay must stay
within 350 ps at the slow corner and skew within 80 ps over all sinks, the ten
macro clock pins included, at SS, TT and FF, and clock slew within 60 ps at TT
at every clock pin. The centre of the core lies on the macro row, and the rows
nearest to it are the pin channels, where global routing is most congested. The
tree is therefore built in two halves. Two buffers under the pin each drive a
wide-rule trunk (three times the width and twice the spacing on M4 to M7;
the kit forbids a wire end of an even multiple of the minimum width), one to the centre of
the north half and one straight over the macro row on the vertical layers to
the centre of the south half, so that no sink is more than about 210 um from
the root of its half. The earlier half is delayed at its root.

Every clock gate is copied so that each copy drives one compact group of
registers (at most 32 within a 36 um half perimeter) and is placed at the
centroid of its group. A copy keeps the enable, test enable and clock nets of
its gate. The ungated registers get groups of the same size behind buffers
whose delay matches a gate's. Gates and group buffers are the leaves of one
tree, so that gated and ungated registers arrive together, and a leaf group
that still arrives early gets delay buffers in front of it. A leaf driver
steps up a size while its registers see more than 50 ps of clock slew at SS
on the placement estimate, which leaves room for the extracted wires (run 14,
stepped at 70 ps, had 370 clock pins over the 60 ps limit at TT). The macro clock
pins hang on the register tree after clock tree synthesis and may run up to
40 ps early within the skew window, which with hold buffers covers their 50 ps
hold. Registers at the ports lie near the mean arrival. SLVT is kept for the
loops, funnels and clock cells (buffers and gates), within 32% of cells. LVT is
the main flavour.

Clock budget
^^^^^^^^^^^^

The tree is built and judged on the placement estimate, in which every clock
wire has the resistance of M5. Each segment's share of the 350 ps comes from
one calibration against an extracted tree: run 12's tree, measured at SS by the
clock tree probe (``flow/cts_probe.tcl``) on its final database, once with the
placement estimate and once with its extracted parasitics. For its 24,257 gated
registers the segments read as below, in ps. The latest 1% are the 242
registers latest on the extracted tree.

.. list-table::
   :header-rows: 1

   * - segment
     - placed, mean
     - extracted, mean
     - ratio
     - placed, latest 1%
     - extracted, latest 1%
     - ratio
   * - trunk, port to tree root
     - 52.7
     - 42.4
     - 0.80
     - 52.7
     - 42.4
     - 0.80
   * - tree, root to gate clock pins
     - 180.0
     - 191.3
     - 1.06
     - 146.1
     - 209.3
     - 1.43
   * - gate and subtree
     - 126.4
     - 129.9
     - 1.03
     - 176.5
     - 221.8
     - 1.26
   * - total
     - 359.0
     - 363.6
     - 1.01
     - 375.3
     - 473.5
     - 1.26

The estimate holds on average, and its error sits in long nets. Cell delays
extract within 3% of the estimate. A net under 40 um from driver to load gains
1 to 2 ps, a net of 40 to 60 um 27%, and a net over 60 um up to 76%, with up
to 60% more slew. Every path to run 12's latest registers ran through such
nets, and its latest register read 427.6 ps placed and 514.5 ps extracted.

The tree is therefore built from nets under 40 um between driver and load,
apart from the trunks, and its segments below the trunk are counted at a ratio
of 1.10. That is run 12's mean ratio for tree and gate (1.06 and 1.03) plus
about 1.6 ps for each of eight stages on 250 ps.

.. list-table::
   :header-rows: 1

   * - segment
     - extracted budget (ps)
     - ratio
     - placed target (ps)
   * - trunk
     - 45
     - 0.80
     - 56
   * - tree to the gate clock pins
     - 200
     - 1.10
     - 182
   * - gate and its registers
     - 70
     - 1.10
     - 64
   * - reserve
     - 35
     -
     -
   * - latest register
     - 350
     -
     - 300
   * - skew over all sinks
     - 80
     -
     - 50

The reserve and the 30 ps between the skew targets cover the spread of the
extraction error from register to register. Run 12's extraction widened its
skew by 42 ps, most of it on the long nets. Note that the placement estimate
does not see congestion. A clock net that runs sideways over the macro row,
where only M5 to M7 are free, or along a pin channel took up to 95 ps on
global-route parasitics where the estimate gave 31, so a tree that meets the
placed targets must also be checked on global-route parasitics
(``GLOBAL_ROUTE=1`` for the probe).

Setup is closed at the SS corner (0.63 V, 100 C) and hold also at FF, with
30 ps of setup and 8 ps of hold uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - client ports
     - 400 ps outside, so 570 ps inside less OCV, with a register at each pin
   * - line ports
     - 500 ps outside, so 470 ps inside, with a register at each pin and the
       slot request registered before the loop uses it
   * - APB ports
     - 4.5 ns of the 10 ns period
   * - macro read
     - 240 ps access (218 ps plus 10% for the typical-only view), then about
       650 ps to a register in the pin channel
   * - per-channel loops
     - read, update, write back and bypass in one cycle, from registered inputs
   * - crossings
     - one core period of max delay, hold false path on the handshake

ECO revision
------------

When flag parity fails in lock, the base revision replaces both bodies of the
unit with error groups. The ECO revision, pending the customer's approval of
the new error behaviour, first weighs the three readings that one bit error
could have left: flag 1 flipped, flag 2 flipped, or the parity bit itself
wrong. A reading is valid when every body that it calls control starts with a
control byte whose type code (bits 3 to 0) is defined, at any position. A body
that it calls data is always valid, because data can hold any byte. Only the
first control byte of each body is judged, not the whole control list, because
that byte is all that the reader holds of body 2 when body 1 leaves (see
Delineation).

When exactly one reading is valid and it changes a flag, the delineator
corrects that flag. The unit is then handled as if it had arrived with the
corrected header: each body is checked as in the base revision and delivered
when it passes, and the unit counts as a passing or failing unit for the lock
counts by the same rule. Otherwise the base behaviour is kept, which includes
the case in which the parity reading alone is valid. The single bit error
leaves the sent reading valid, so a correction always restores the sent flags.
With b1 and b2 standing for "the body's first type code is defined", the
received flags decide as follows:

.. list-table::
   :header-rows: 1

   * - flags received, parity failing
     - valid readings
     - corrected
   * - 0, 0
     - flag 1 flipped if b2, flag 2 flipped if b1, parity if both
     - to 1, 0 when b2 alone holds, to 0, 1 when b1 alone holds
   * - 0, 1
     - flag 1 flipped always, parity if b1, flag 2 flipped if b1 and b2
     - to 1, 1 when b1 does not hold
   * - 1, 0
     - flag 2 flipped always, parity if b2, flag 1 flipped if b1 and b2
     - to 1, 1 when b2 does not hold
   * - 1, 1
     - parity always, each flip only with a defined code in the body that it
       makes control
     - never

While the channel hunts, a parity failure fails the unit as in the base
revision, and nothing is corrected.

The ECO revision changes no port. The counters of a corrected unit are these:

.. list-table::
   :header-rows: 1

   * - receive slot
     - counts for a corrected unit
   * - 0
     - one unit when both bodies pass their checks under the corrected flags
   * - 1
     - one parity failure, as received
   * - 3
     - one correction (zero in the base revision)

The ECO is applied as an RTL patch in ``eco/`` and a script on the routed
base database, with macros, clock tree and power grid frozen, at most 200
cells added or moved, and new flops on existing clock-gate leaves and scan
chains. The patch adds the reading logic to the check stage of the
delineator, writes the corrected header into the channel's header flops so
that body 2 and the unit's judgement see it, and drives receive slot 3 with
one new event flop. Slot 3 of the receive counter bank, its pre-counters and
its flush exist in the base revision with their event inputs tied to zero.

Verification
------------

The top-level testbench ``yarra_tcm_tb`` checks the block from its ports only,
against this specification and the Yarra-TCM interface. The reference model in
``model/`` implements the same algorithms bit for bit. The findings of the
design review and the run that answers each are in the Yarra-TCM design
review.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``test=workload``
     - five clients at nominal rate with ppm offsets, tx looped to rx, blocks
       end to end, throughput of 206 Gb/s or more, activity for power
   * - ``test=staging``
     - lined-up row crossings with an aligned client burst, no staging
       overflow, line words equal to the expected stream
   * - ``test=tx_cases``
     - the model's directed groups against its expected unit stream
   * - ``test=errors``
     - header and block errors, all 256 type bytes at every block position,
       invalid tags, every single header-bit error; in the ECO revision's
       bench also the decision table for every parity failure, the
       ``rx_eco`` case on all five channels, and corrected units around the
       lock rule, with receive slots 0 to 3
   * - ``test=hunt``
     - start-up, hunt on idle traffic at random offsets, Cm step, +-500 ppm,
       slips on every channel, release rate at the upper clamp, a body whose
       list starts at position 3, and in lock a control body 2 with first
       type code 0 at all 512 header row bits on every channel (error group,
       no count in slot 0, lock kept with up to two such units in a row and
       lost after three)
   * - ``test=resets``
     - each reset alone and together at 60 ns, from random start states and
       in each cycle of an APB transfer, access in the first cycle after each
       reset; 12 core resets falling just after an edge whose next edge loads
       a slot answer (some of them frame starts, some with a receive group
       due), with every output checked from the first edge that samples the
       reset
   * - ``test=apb``
     - all registers, error responses, counters with reads meeting flushes,
       and a frame start in every slot for 6,000 cycles, so that each Cm sum
       passes the pre-counter's range and slot 3 reads the exact sum
   * - ``test=underrun``
     - error units while a client stops, lock kept at the far end
   * - ``test=pacer_hold``
     - frames of one channel stop, ``rate_word`` holds the rate from before
       the stop, release rate at the lower clamp, relock when frames return
   * - ``test=rate``
     - far end at +500, -500, +250, -250 and 0 ppm, ``rate_word`` within 150
       units of the far-end rate after 200 us, lock kept, no parity failure
       or slip
   * - ``test=drops``
     - a transmit region filled with no slot requests, exact units dropped,
       a region filled to its last row, kept units in order, pairing after
       the drops, and one channel's groups in consecutive cycles after a core
       reset, with exactly R/2 units kept per channel
   * - ``model/lock_check.py``
     - all rotations of idle, local-fault and 64-byte-frame streams, and idle
       from random starts, through the lock rule. With ``--clear-bodies`` or
       ``--rule parity-only`` it must fail.
   * - ``model/selftest.py``
     - round trips of the model's functions and the ECO rule

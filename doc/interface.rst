Yarra-TCM interface
===================

Yarra-TCM connects five 40GBASE-R clients on its west edge to the ODU framer
on its east edge. This document gives what you see at every port and register,
with enough detail to verify the block from outside. The design itself is
described in the specification (Yarra-TCM specification).

All ports except the APB group and ``apb_rst_n`` belong to ``core_clk``. Every
input is sampled on the rising edge and every output is driven from a register
clocked on the rising edge. ``CHANNELS`` is the parameter of ``yarra_tcm``
(5 in this build, 4 to 6 accepted). A channel tag is 3 bits wide, and only
tags 0 to ``CHANNELS`` - 1 are valid.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.000 ns
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``apb_clk``
     - 1
     - in
     -
     - APB clock, 10.0 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - APB reset, active low, asserted asynchronously
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan test: reset synchronizers are bypassed
   * - ``scan_en``
     - 1
     - in
     - static in ``func``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 16
     - in
     - chain 0 to 14 ``core_clk``, chain 15 ``apb_clk``
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - as ``scan_in``
     - scan chain outputs, driven low until scan insertion

In functional use you tie ``test_mode`` and ``scan_en`` low.

Client transmit (west edge, upper half)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``client_tx_valid``
     - 1
     - in
     - a group is present
   * - ``client_tx_channel``
     - 3
     - in
     - channel tag of the group
   * - ``client_tx_data``
     - 528
     - in
     - eight 66b blocks, scrambled as received from the PCS
   * - ``client_tx_ready``
     - 1
     - out
     - high when the transmit path accepts groups (core out of reset)

A group holds blocks 0 to 7, block k in bits ``66k+65`` to ``66k``. Block 0 is
the earliest in time. Within a block, bit ``66k`` is the first sync header bit
and bit ``66k+1`` the second. Payload bit i (0 to 63, i = 0 first on the line)
is bit ``66k+2+i``. A data block has sync bits 0 then 1, and a control block 1
then 0. Any other pair is an invalid header. The payload is scrambled by the
client's x^58 + x^39 + 1 self-synchronous scrambler, and the sync header is
not.

The PCS never offers one channel more than one group in any 12 consecutive
cycles. A group is accepted when ``client_tx_valid`` is high, its tag is valid
and ``client_tx_ready`` is high. A group with an invalid tag, or one offered
while ``client_tx_ready`` is low, is discarded and counted nowhere.

Client receive (west edge, lower half)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``client_rx_valid``
     - 1
     - out
     - a group is present, for one cycle
   * - ``client_rx_channel``
     - 3
     - out
     - channel tag of the group
   * - ``client_rx_data``
     - 528
     - out
     - eight 66b blocks, scrambled, in the same bit order as ``client_tx_data``

Each channel receives one group per due slot of its pacer, at the client rate
recovered for that channel, so a channel's groups come about 12.8 cycles apart
on average and never less than 4 cycles apart. The spacing is not regular,
because the delay from the pacer's release to the reader's output is at least
9 cycles and grows while the buffer is written or other channels are read. The
groups of different channels are interleaved, one group per cycle at most.
There is no back-pressure.

A channel whose reader has not started, or that is not in lock, receives groups
of eight local fault blocks. A channel locks after 32 consecutive units that
pass the check of Line format and loses lock after 3 consecutive failing units.
In lock, a unit whose parity fails becomes two error groups, and a body that is
not well formed becomes one error group. When
the channel's buffer region reaches a water mark, the reader skips one unit or
inserts an error unit, and both count as slips.

Line transmit (east edge, upper half)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``line_tx_req``
     - 1
     - in
     - the framer requests one payload word (a slot)
   * - ``line_tx_req_channel``
     - 3
     - in
     - channel tag of the slot
   * - ``line_tx_req_sof``
     - 1
     - in
     - the slot is the first of an OPU3 frame for this channel
   * - ``line_tx_ready``
     - 1
     - out
     - high when the mapper answers requests (core out of reset)
   * - ``line_tx_valid``
     - 1
     - out
     - a word is present, for one cycle
   * - ``line_tx_channel``
     - 3
     - out
     - channel tag of the word (the request's)
   * - ``line_tx_sof``
     - 1
     - out
     - the word answers a request with ``line_tx_req_sof``
   * - ``line_tx_data``
     - 256
     - out
     - payload word, data or stuff
   * - ``line_tx_cm``
     - 10
     - out
     - with ``line_tx_sof``: the Cm of the channel's next frame; 0 otherwise

Every request that is sampled while ``line_tx_ready`` is high is answered with
exactly one word, 8 cycles later: for a request sampled on rising edge n, the
word is driven from the output register loaded on rising edge n + 8. Requests
sampled while ``line_tx_ready`` is low are not answered, and neither are
requests still in flight when a core reset is asserted. Each channel has 476
slots per OPU3 frame and the framer marks the first with
``line_tx_req_sof``. The framer may give one channel slots in consecutive
cycles. A request with an invalid tag is answered with an all-zero word, and
``line_tx_cm`` 0.

The Cm that leaves with the first word of frame i is the number of data words
in frame i + 1 of that channel, and the framer carries it in the frame overhead
to the far end. Frame 1 after a reset carries Cm = 0, because no Cm has been
announced for it, so all its words are stuff. Slots that come before the first
``line_tx_req_sof`` after a reset are stuff as well.

Line receive (east edge, lower half)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``line_rx_valid``
     - 1
     - in
     - a payload word is present
   * - ``line_rx_channel``
     - 3
     - in
     - channel tag of the word
   * - ``line_rx_sof``
     - 1
     - in
     - the word is the first of an OPU3 frame for this channel
   * - ``line_rx_cm``
     - 10
     - in
     - with ``line_rx_sof``: the Cm of the frame that starts with this word
   * - ``line_rx_data``
     - 256
     - in
     - payload word, data or stuff

The framer delivers all 476 words of each frame, stuff included, in order,
and gives with the first word the Cm that the far end announced for that frame.
Words of a channel are ignored until its first ``line_rx_sof`` after a core
reset. A word is taken when ``line_rx_valid`` is high, its tag is valid and
``line_tx_ready`` is high, and is dropped otherwise.

Rate report (north edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``rate_valid``
     - 1
     - out
     - a rate word is present, for one cycle
   * - ``rate_channel``
     - 3
     - out
     - channel of the rate word
   * - ``rate_word``
     - 24
     - out
     - the channel's recovered client rate, in units of 2^-24 groups per
       ``core_clk`` cycle

``rate_valid`` is high once every 16 cycles and the channels follow in turn,
0 to ``CHANNELS`` - 1. The nominal rate of 41.25 Gb/s is 78.125 million
groups per second, which at 1.000 GHz is 5/64 of a group per cycle, so
``rate_word`` = 1,310,720. One unit is about 0.76 ppm.

APB (north edge)
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``apb_psel``
     - 1
     - in
     - APB3 select
   * - ``apb_penable``
     - 1
     - in
     - access phase
   * - ``apb_pwrite``
     - 1
     - in
     - write when high
   * - ``apb_paddr``
     - 12
     - in
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - 1
     - out
     - ends the access phase
   * - ``apb_pslverr``
     - 1
     - out
     - error, valid with ``apb_pready``

The slave is an APB3 target. Each access crosses to the core domain and back,
so it takes several wait states. The slave launches an access only after it has
seen the previous access's ``xack`` low, so an access whose setup phase directly
follows the end of the previous access takes one cycle more.

.. list-table::
   :header-rows: 1

   * - access
     - ``apb_clk`` cycles, setup included
     - setup directly after the previous access
   * - register read or write
     - 1 + 4
     - 1 + 5
   * - counter low word
     - 1 + 5 to 6
     - 1 + 6 to 7
   * - counter high word
     - 1 + 4
     - 1 + 5
   * - access to an unlisted address, or write to a read-only address
     - 1 + 4, with ``apb_pslverr``
     - 1 + 5, with ``apb_pslverr``
   * - first access after ``apb_rst_n`` rises
     - about 8 wait states
     -
   * - while the core is in reset or its counter clear sweep runs
     - 1 + 1, with ``apb_pslverr``
     - 1 + 1, with ``apb_pslverr``

While the core is in reset or its counter clear sweep has not finished, every
access ends in its first access cycle with ``apb_pslverr`` high and
``apb_prdata`` zero. The slave learns of a core reset about 3 ``apb_clk``
cycles after ``core_rst_n`` falls. An access that is in flight then, or that
starts within those cycles, ends with ``apb_pslverr`` and zero data after 2 to 3
access cycles, unless the slave had already seen the core's answer.

Line format
-----------

The mapper carries each channel as a continuous stream of 1027b units. A
unit is the 3-bit header followed by two 512-bit bodies, and the stream is cut
into 256-bit payload words with stream bit 0 in ``line_tx_data[0]``.

.. list-table:: 1027b unit
   :header-rows: 1

   * - unit bits
     - content
   * - 0
     - flag of body 1: 1 if all eight blocks of the body are data
   * - 1
     - flag of body 2
   * - 2
     - parity: the three header bits hold an odd number of ones
   * - 3 to 514
     - body 1
   * - 515 to 1026
     - body 2

The 1024 body bits of each unit are scrambled on the line by a
self-synchronous x^58 + x^39 + 1 scrambler that runs over the body bits alone,
body 1 then body 2 of each unit in stream order, with one state per channel
that starts at zero after a core reset. The header bits are sent clear and do
not enter the scrambler state. Error units sent on underrun are scrambled in
the same way. A receiver therefore descrambles a body from the 58 body bits
before it: for body 1 these are the last 58 bits of the previous unit's body 2,
which end just before the header. The tables below give the bodies before
scrambling.

A body with flag 1 holds the eight data block payloads, block k in body bits
``64k+63`` to ``64k``. A body with flag 0 first holds its n control blocks in
order, then its data blocks in order, each in a 64-bit slot. A control block's
slot holds the control byte in bits 7 to 0 and the block's payload bits 63 to
8 in slot bits 63 to 8.

.. list-table:: Control byte
   :header-rows: 1

   * - bits
     - field
   * - 3 to 0
     - type code (table below); 0 is not defined
   * - 6 to 4
     - position of the block in its group, 0 to 7
   * - 7
     - 1 if another control block follows in this body

.. list-table:: Block type codes
   :header-rows: 1

   * - block type
     - code
   * - 0x1E
     - 0x1
   * - 0x2D
     - 0x2
   * - 0x33
     - 0x3
   * - 0x66
     - 0x4
   * - 0x55
     - 0x5
   * - 0x78
     - 0x6
   * - 0x4B
     - 0x7
   * - 0x87
     - 0x8
   * - 0x99
     - 0x9
   * - 0xAA
     - 0xA
   * - 0xB4
     - 0xB
   * - 0xCC
     - 0xC
   * - 0xD2
     - 0xD
   * - 0xE1
     - 0xE
   * - 0xFF
     - 0xF

A body is well formed when its flag is 1, or when its control bytes have
defined type codes, rising positions, and a continuation bit of 0 on the last
one, with at most eight control blocks. Any position may start the list. A
unit passes the check when its header has an odd number of ones and each body
is well formed. A unit whose flags are both 1 passes it too, but while a
channel hunts such a unit neither counts toward lock nor breaks the run of
passes.

The error control block has block type 0x1E and eight 7-bit control codes
0x1E (payload bits 8 + 7i to 14 + 7i hold code i). The local fault block has
block type 0x4B, payload bits 31 to 24 equal to 0x01, and every other payload
bit zero. An error body is eight error control blocks in transcoded form, and an
error unit has header 0, 0, 1 and two error bodies.

GMP
---

Within a frame, slot j (1 to 476, j = 1 carries ``sof``) of a channel with
Cm data words is a data word when (j x Cm) mod 476 < Cm, and a stuff word
otherwise. Stuff words are all zero. Both the mapper and the demapper use this
rule.

Registers
---------

Registers are 32 bits wide. Reads of reserved bits return zero. An access to
an address that is not listed, and a write to a read-only address, ends with
``apb_pslverr`` high, changes nothing and returns zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5954_0100
   * - 0x004
     - ``CONFIG``
     - RO
     - bits 2 to 0: ``CHANNELS``
   * - 0x008
     - ``STATUS``
     - RO
     - bit c: channel c of the receive direction is in lock
   * - 0x00C
     - ``SCRATCH``
     - RW
     - any value; reset value 0
   * - 0x010
     - ``ERROR``
     - RO
     - sticky since the last core reset: bit 0 a transmit staging queue
       overflow, bit 1 a write to a full receive region; both must stay 0
   * - 0x020 + 4c
     - ``TX_CM``
     - RO
     - bits 9 to 0: the Cm in use for channel c's current transmit frame,
       c from 0 to ``CHANNELS`` - 1
   * - 0x040 + 4c
     - ``RX_RATE``
     - RO
     - bits 23 to 0: ``rate_word`` of channel c, c from 0 to ``CHANNELS`` - 1
   * - 0x100 + 8a
     - transmit counter a, low word
     - RO
     - bits 31 to 0 of the counter; takes a snapshot of all 46 bits
   * - 0x104 + 8a
     - transmit counter a, high word
     - RO
     - bits 45 to 32 of the snapshot
   * - 0x200 + 8a
     - receive counter a, low word
     - RO
     - bits 31 to 0 of the counter; takes a snapshot of all 46 bits
   * - 0x204 + 8a
     - receive counter a, high word
     - RO
     - bits 45 to 32 of the snapshot

Counter address a is 8 x slot + channel, with slot 0 to 3 and channel 0 to 7,
so a runs from 0 to 31. The high word returns the snapshot that the last low
word read of the same bank took, so you read a counter low word first. A high
word reads zero until the first low word read of its bank after a core reset.
Counters
are 46 bits wide, count up from zero after a core reset, wrap, and are never
cleared by a read. Channels 5 to 7 of a bank (``CHANNELS`` to 7 in general)
read zero. ``TX_CM`` and ``RX_RATE`` of channels ``CHANNELS`` to 7 (0x034 to
0x03C and 0x054 to 0x05C at five channels) are not listed, so an access to them
ends with ``apb_pslverr`` and zero data.

.. list-table:: Counter slots
   :header-rows: 1

   * - slot
     - transmit
     - receive
   * - 0
     - groups accepted
     - 1027b units delivered without replacement
   * - 1
     - invalid blocks replaced by error control blocks
     - units whose flag parity failed, counted in lock only
   * - 2
     - 1027b units dropped on a full region
     - slips (units skipped or inserted), counted in hunt and in lock
   * - 3
     - sum of the Cm values announced
     - zero in the base revision; flag corrections in the ECO revision

In the ECO revision a unit whose flags are corrected counts once in receive
slot 3, once in slot 1 as a parity failure, as received, and in slot 0 when
both of its bodies pass their checks under the corrected flags. Nothing else
seen at the ports or registers differs between the revisions, apart from the
groups of a corrected unit, which are delivered instead of error groups.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counter flush and an APB read of the same counter
     - the read returns the macro value plus the pending pre-count, and no
       event is lost or counted twice
   * - two slots of one channel in consecutive cycles
     - both are answered at the fixed latency; the second sees the first's
       state
   * - a transmit buffer row read and a staged write in one cycle
     - the read wins and the write waits in the staging queue
   * - a receive buffer row write and a read in one cycle
     - the write wins and the reader waits
   * - a group or line word during a core reset
     - discarded; no transfer is accepted while the logic behind a port is in
       reset
   * - an APB access during a core reset or during the clear sweep
     - ends with ``apb_pslverr`` and zero data, at once or, if it began
       before the slave saw the reset, after 2 to 3 access cycles
   * - an APB access in flight when ``apb_rst_n`` is asserted
     - aborted; the core finishes it, and the slave waits for its acknowledge
       to fall before the next access
   * - an invalid channel tag
     - a client group or line word is discarded, and a slot request is
       answered with an all-zero word

Resets
------

Each reset is asserted asynchronously and released synchronously. Hold each
reset low for at least 60 ns with both clocks running (6 ``apb_clk`` cycles and
60 ``core_clk`` cycles). The specification gives the derivation.

A core reset clears the datapaths, buffer pointers, pre-counters and registers,
and then runs a 32-cycle clear sweep of both counter macros. ``client_tx_ready``
and ``line_tx_ready`` rise when the core leaves reset, and APB accesses succeed
again once the sweep has finished. From the first ``core_clk`` edge that
samples ``core_rst_n`` low (the first edge after it falls, or the second when
it falls within that edge's setup time), ``client_tx_ready``, ``line_tx_ready``,
``line_tx_valid`` and ``client_rx_valid`` are low, and no request in flight is
answered. An APB reset alone aborts the access in
flight and leaves the core running.

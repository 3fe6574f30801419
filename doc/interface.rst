Pomeroy-RTR interfaces
======================

This document lists what is seen at the chip pins, at the ports of the ``spw_port``
partition, in the registers and in the RMAP address map. It is written to verify
from. Clock names and periods are those of the specification (see the plan).

Chip pins
---------

Every signal pin is behind an IHP pad cell (``sg13g2_IOPadIn`` for inputs,
``sg13g2_IOPadOut16mA`` for outputs).

======================= ===== ====== ===========================================
Pin                     Dir   Side   Function
======================= ===== ====== ===========================================
``clk_core``            in    south  133 MHz core clock (7.518 ns)
``clk_scan``            in    south  scan shift clock, 25 MHz, used in test mode
``rst_n``               in    south  chip reset, active low, asynchronous assert
``test_mode``           in    south  1 selects ``clk_scan`` on every clock and
                                     takes every domain reset from ``rst_n``
``scan_en``             in    south  scan shift enable
``scan_in[5:0]``        in    south  scan chain inputs
``scan_out[5:0]``       out   south  scan chain outputs
``spw_din[2:1]``        in    west   SpaceWire data in, ports 1 and 2
``spw_sin[2:1]``        in    west   SpaceWire strobe in, ports 1 and 2
``spw_dout[2:1]``       out   west   SpaceWire data out, ports 1 and 2
``spw_sout[2:1]``       out   west   SpaceWire strobe out, ports 1 and 2
``spw_din[4:3]`` etc.   \-    east   the same for ports 3 and 4
======================= ===== ====== ===========================================

The vectors are ``[4:1]``; bit *n* belongs to port *n*. The north side carries
supply pads only (``VDD``/``VSS`` core, ``IOVDD``/``IOVSS`` pad ring).

In functional mode ``test_mode`` and ``scan_en`` are held low and ``clk_scan``
may be left toggling or quiet. All four links start on their own after reset
(see ``PORT_CONTROL``), so the first RMAP command can arrive on any port.

Partition ports
---------------

``spw_port`` is placed four times. Every signal port except clocks, resets and
``spw_*`` is driven by a flop and captured by a flop, with no logic between pin
and flop.

======================== ===== ========== ==========================================
Port                     Dir   Clock      Function
======================== ===== ========== ==========================================
``clk_core``             in    \-         core clock
``clk_link``             in    \-         link clock, ``clk_core`` divided by 2
``clk_cfg``              in    \-         configuration clock, divided by 4
``rx_clk``               in    \-         receive clock, ``Din xor Sin``
``rst_core_n``           in    \-         reset of the ``clk_core`` domain
``rst_link_n``           in    \-         reset of the ``clk_link`` domain
``rst_cfg_n``            in    \-         reset of the ``clk_cfg`` domain
``rst_switch_n``         in    \-         reset of the switch (chip ``clk_core``)
``test_mode``            in    \-         test mode (static)
``scan_en``              in    \-         scan shift enable
``scan_in``              in    \-         scan chain input
``scan_out``             out   \-         scan chain output
``spw_din``              in    ``rx_clk`` data line, sampled on both edges
``spw_dout``             out   clk_link   data line, from a flop
``spw_sout``             out   clk_link   strobe line, from a flop
``sw_rx_data[8:0]``      out   clk_core   character at the head of the receive buffer
``sw_rx_valid``          out   clk_core   ``sw_rx_data`` holds a character
``sw_rx_ready``          in    clk_core   one-cycle pulse: the character is taken
``sw_tx_data[8:0]``      in    clk_core   character for the transmit buffer
``sw_tx_valid``          in    clk_core   one-cycle pulse: write ``sw_tx_data``
``sw_tx_free[7:0]``      out   clk_core   free positions in the transmit buffer
``sw_tx_ready``          out   clk_core   link in Run and buffers out of reset
``cfg_link_start``       in    clk_cfg    LinkStart
``cfg_autostart``        in    clk_cfg    AutoStart
``cfg_link_disable``     in    clk_cfg    LinkDisabled
``cfg_tx_div[7:0]``      in    clk_cfg    run-rate divisor (0 is taken as 1)
``cfg_scrub_enable``     in    clk_cfg    receive-buffer scrubbing on
``sts_link_state[2:0]``  out   clk_cfg    link state, coded as below
``sts_err_disconnect``   out   clk_cfg    one-cycle pulse per disconnect error
``sts_err_parity``       out   clk_cfg    one-cycle pulse per parity error
``sts_err_escape``       out   clk_cfg    one-cycle pulse per escape error
``sts_err_credit``       out   clk_cfg    one-cycle pulse per credit error
``sts_ecc_corrected``    out   clk_cfg    one-cycle pulse per corrected character
``sts_ecc_uncorrected``  out   clk_cfg    one-cycle pulse per uncorrectable character
``tc_rx_valid``          out   clk_link   one-cycle pulse: a time-code was received
``tc_rx_data[7:0]``      out   clk_link   the received time-code (flags and count)
``tc_tx_valid``          in    clk_link   one-cycle pulse: send ``tc_tx_data``
``tc_tx_data[7:0]``      in    clk_link   time-code to send
======================== ===== ========== ==========================================

Link state codes: 0 ErrorReset, 1 ErrorWait, 2 Ready, 3 Started, 4 Connecting,
5 Run.

Characters
~~~~~~~~~~

A character on ``sw_rx_data`` and ``sw_tx_data`` is nine bits. Bit 8 is 0 for a
data byte in bits 7:0. Bit 8 is 1 for an end marker: ``9'h100`` is EOP and
``9'h101`` is EEP. No other value with bit 8 set is used.

Receive side
~~~~~~~~~~~~

The port shows the oldest character of its receive buffer on ``sw_rx_data``
with ``sw_rx_valid`` high. The switch takes it with a one-cycle pulse on
``sw_rx_ready``. If the pulse is launched at ``clk_core`` edge *k*, the port
shows the next character, or ``sw_rx_valid`` low, from edge *k+2* at the
latest. The switch therefore ignores what it captured at edges *k+1* and *k+2*
and pulses ``sw_rx_ready`` at most once in four cycles. A pulse while
``sw_rx_valid`` is low is ignored.

A character whose SEC-DED check finds two bit errors is given to the switch as
EEP and counted as uncorrectable. The rest of its packet then follows as a
packet of its own, because the lost character may have been its end marker.

Transmit side
~~~~~~~~~~~~~

The switch writes one character with a one-cycle pulse on ``sw_tx_valid``.
``sw_tx_free`` counts a write launched at edge *k* from edge *k+3* at the latest,
so the switch writes at most once in four cycles and judges free space from a
count captured four or more edges after its last write. A data character or
EOP is written only while ``sw_tx_free`` is at least 2. The last position is
kept for the EEP that closes a packet spilled by the blocking timeout, which
may be written while ``sw_tx_free`` is 1. ``sw_tx_ready`` low means the link is
not in Run or the buffers are in reset; the switch then writes nothing and
spills what is routed to the port. A write while ``sw_tx_free`` is 0 is lost.

Configuration, status and time-codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_*`` are levels held in ``cfg_regs`` and may change at any ``clk_cfg``
edge. ``sts_*`` pulses are counted by ``cfg_regs``. Two events of one kind
within four ``clk_cfg`` cycles may be counted once.

A time-code received in Run gives one ``tc_rx_valid`` pulse. A pulse on
``tc_tx_valid`` sends ``tc_tx_data`` as the next character of the link, ahead
of FCTs and N-Chars, if the link is in Run; otherwise it is dropped.

Link behaviour
--------------

The link state machine follows ECSS-E-ST-50-12C, clause 8. The 6.4 us and
12.8 us timers count 213 and 426 ``clk_cfg`` cycles. The disconnect timeout
counts 113 ``clk_core`` cycles (850 ns) from the last received bit edge, so it
is met between 727 ns and 1000 ns at any bit rate from 2 Mb/s up.

The transmitter sends at ``clk_link``/7 (9.5 Mb/s) from reset until the link is
in Run. In Run it sends one bit every ``cfg_tx_div`` ``clk_link`` cycles (1 gives
66.5 Mb/s and ten ``clk_link`` cycles a data character). It sends, in order of
priority, a time-code, an FCT, an N-Char, and a NULL when nothing else is due.
After every start it sends one whole NULL before its first FCT, and no N-Char or
time-code before that FCT. A time-code asked for in Run before then waits.

The receiver reports no parity or escape error before the first NULL after it
is enabled, because until then it is not in step with the character boundaries.
LinkDisabled takes a link out of Run and keeps it from leaving Ready.

Credit
~~~~~~

The receive buffer holds 512 characters. On entering Connecting the port sends
FCTs for the free space up to 56 characters (seven FCTs into an empty buffer).
After that it queues one FCT whenever the free space exceeds the credit it has
given by eight or more, while that credit stays at most 56. One position is kept
for an EEP, so the free space is 511 less the characters stored. With the buffer
nearly full, each FCT therefore follows the read that frees its eighth position;
with room to spare, it follows the eighth character received. An
N-Char that arrives without credit is a credit error. A data character or EOP
received while more than 56 characters are outstanding is not possible from a
correct partner. The transmitter sends an N-Char only while it holds credit,
and an FCT that would raise its credit above 56 is a credit error.

Packets and routing
-------------------

The switch has five ports: port 0 is the RMAP target and ports 1 to 4 are the
links. The first character of a packet is its destination address.

============== =============================================================
Address        Routing
============== =============================================================
0              RMAP target (port 0); the address character is deleted
1 to 4         that link; the address character is deleted
5 to 31        no such port: the packet is spilled
32 to 255      routing table entry of that number
============== =============================================================

A routing table entry has eleven bits:

====== ==============================================================
Bits   Meaning
====== ==============================================================
2:0    output port, 0 to 4 (5 to 7 spill the packet)
3      delete the address character
4      entry valid
10:5   reserved, written as 0
====== ==============================================================

A packet whose entry is invalid is spilled. After a pad reset every entry is
written invalid, with correct check bits, before the first lookup and before
scrubbing starts. Every packet that arrives meanwhile waits, path-addressed ones
too. A soft reset of ``clk_core`` keeps the table. A packet that starts with an
end marker is dropped and not counted.

The switch is wormhole routed. An output is held by one input from the header
to its end marker. When several inputs ask for one output in the same cycle,
a round-robin arbiter grants one; the order between them is free, and each
packet goes out whole. Every output can be granted in the same ``clk_core``
cycle.

Spilling means reading the rest of the packet, up to and including its end
marker, and discarding it. A packet is spilled when:

* its address is 5 to 31, or its table entry is invalid or names port 5 to 7;
* it comes from port 0 and its path address is 0 or its table entry names
  port 0. A reply therefore never reaches the RMAP target (revision 0x03 on);
* its output link is not in Run when it is routed, or leaves Run while the
  packet is going out (the output then sends nothing more of it);
* its output has been blocked for the time in ``TIMEOUT`` with no character
  taken. The output then closes the packet with EEP in the reserved
  transmit-buffer position and is free at once. The EEP follows at most 217
  characters of the packet beyond the partner's credit (215 in the transmit
  buffer beside the kept position and 2 read ahead for the transmitter). The
  next packet to that output is timed in the same way; if none of its
  characters entered the buffer when its time runs out, it is spilled without
  an EEP.

Packets cut off at the input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When an input link leaves Run, or its receive buffer is reset, in the middle of
a packet, the port gives the switch one EEP for that packet before any later
character. The port keeps this open-packet flag in ``clk_core`` on
``rst_switch_n``, the reset of the switch, outside the buffer reset and the
port's own resets. A reset of the port's ``clk_link`` domain, or of the whole
port, therefore still closes the packet at the switch.

RMAP target
-----------

The target on port 0 follows ECSS-E-ST-50-52C. A command reaches it through
path address 0, so its first character is the target logical address.

============================ ==================================================
Item                         Value
============================ ==================================================
target logical address       ``TARGET[7:0]``, reset ``0xFE``
key                          ``TARGET[15:8]``, reset ``0x00``
protocol identifier          1
extended address             must be 0
addresses                    word aligned (bits 1:0 zero), incrementing only
data length                  a multiple of 4; at most 1024 bytes for a
                             verified write; 8 for read-modify-write
============================ ==================================================

Read, write and read-modify-write are supported, verified or not, with or
without a reply. An access must lie wholly in one region of the address map. Words are
big-endian: the first data byte of a command or reply is bits 31:24.

A packet whose protocol identifier is not 1 is discarded without reply and
counted as a failed command. Header checks give codes in the order 2, 12, 3,
11, 9, 10. In the data, 7 is given before 5, 5 before 4 and 4 before 6. A read
with characters after its header CRC gets code 6, or code 7 if it ends with EEP.
A failed read or read-modify-write is answered with data length 0, and its
reply ends after the header CRC. A read of length 0 that succeeds carries the
data CRC of no data (0x00).
A read that meets an uncorrectable packet-memory word ends its reply with EEP.

Status codes in replies:

===== =================================================================
Code  Cause
===== =================================================================
0     command executed
2     packet type or command code not supported (including
      non-incrementing addresses)
3     key does not match
4     data CRC wrong (verified write: nothing is written)
5     EOP before the end of the data
6     more data than the data length
7     EEP in the command
9     verified write longer than 1024 bytes
10    address misaligned, outside the map or crossing a region, extended
      address not 0, or data length not a multiple of 4; or a write or
      read-modify-write into the routing table while ``CONTROL[3]`` is
      set
11    read-modify-write with a data length other than 8
12    target logical address does not match
===== =================================================================

A command whose header CRC is wrong, or which ends before its header CRC, is
discarded without reply and counted in ``RMAP_ERRORS[7:0]``. Any other failed
command gets a reply with its code if it asked for one. An unverified write
writes each word as it arrives, so a later data CRC error or early end leaves
the words before it written; the reply then carries code 4 or 5. A verified
write is held in the staging buffer and written only after its data CRC passes.
With more data than its length (code 6), a verified write or a
read-modify-write writes nothing.

Table write protection
~~~~~~~~~~~~~~~~~~~~~~

While ``CONTROL[3]`` is set, a write, verified or not, or a read-modify-write
whose range touches the routing table is refused with code 10 at the header
check. The protection is one more cause of code 10, so it is judged after
codes 2, 12, 3, 11 and 9, together with the address checks. Nothing of the
command is written or staged, its data is spilled, the reply carries code 10
if the command asks for one, and ``RMAP_ERRORS[23:16]`` counts it. Reads of the
table are served. Switch lookups and the scrubber's write-back into the table
do not see the bit, so a corrected word is still written back.

Only the RMAP target writes ``CONTROL``, and it runs one command at a time, so
the bit cannot change while a command is checked or executed. A write that sets
the bit protects the table from the next command on. ``CONTROL[3]`` resets to 0
with the pad reset and with a ``clk_cfg`` soft reset, and a ``clk_core`` soft
reset leaves it as it is.

The reply goes back through the switch as a packet from port 0. Its first
characters are the command's reply address with leading zeros removed,
followed by the initiator logical address. The reply carries the command's
target logical address, with code 12 too.

Address map
~~~~~~~~~~~

=========================== ===============================================
Address                     Content
=========================== ===============================================
``0x0000_0000-0x0000_1FFF`` packet memory, 8 KiB, read and write
``0x0001_0000-0x0001_007F`` registers
``0x0002_0000-0x0002_03FF`` routing table, one entry a word, bits 10:0
=========================== ===============================================

Registers
~~~~~~~~~

Registers are 32 bits in ``clk_cfg``. Reserved bits read 0 and ignore writes.
"Clear on write" counters are set to 0 by any write; all counters saturate.

=========== ================ ===== ========== =====================================
Address     Name             Type  Reset      Fields
=========== ================ ===== ========== =====================================
0x0001_0000 ``ID``           RO    0x525452xx identification, [7:0] revision
0x0001_0004 ``CONTROL``      RW    0x00000007 [0] scrub enable, [1] timeout enable,
                                              [2] time-code forwarding enable,
                                              [3] routing-table write protection
                                              (revision 0x02 on)
0x0001_0008 ``SOFT_RESET``   WO    \-         [0] ``clk_core``, [1] ``clk_link``,
                                              [2] ``clk_cfg``, [7:4] port 1 to 4
0x0001_000C ``TIMEOUT``      RW    0x000003E8 [15:0] blocking timeout in units of
                                              32 ``clk_cfg`` cycles (0 is taken as 1)
0x0001_0010 ``TARGET``       RW    0x000000FE [7:0] logical address, [15:8] key
0x0001_0014 ``TIMECODE``     RW    0x00000000 read: [7:0] last time-code; write:
                                              send [7:0] on every running link
0x0001_0018 ``ECC_PKTMEM``   RC    0          [15:0] corrected, [31:16] uncorrectable
0x0001_001C ``ECC_TABLES``   RC    0          [7:0] routing table corrected, [15:8]
                                              uncorrectable, [23:16] staging
                                              corrected, [31:24] uncorrectable
0x0001_0020 ``RMAP_ERRORS``  RC    0          [7:0] header CRC, [15:8] data CRC,
                                              [23:16] other failed commands
0x0001_0024 ``SPILLED``      RC    0          [15:0] spilled by timeout or link,
                                              [31:16] spilled for their address
0x0001_0040 ``PORT_CONTROL`` RW    0x00000103 port 1: [0] LinkStart, [1] AutoStart,
                                              [2] LinkDisabled, [15:8] run divisor
0x0001_0044 ``PORT_STATUS``  RO    \-         port 1: [2:0] link state
0x0001_0048 ``PORT_ERRORS``  RC    0          port 1: [7:0] disconnect, [15:8]
                                              parity, [23:16] escape, [31:24] credit
0x0001_004C ``PORT_ECC``     RC    0          port 1: [15:0] corrected, [31:16]
                                              uncorrectable
=========== ================ ===== ========== =====================================

The revision is 0x01 in release 1.5 (``ID`` 0x52545201). Revision 0x02 is
the same chip with a metal-only change (``ID`` 0x52545202).
Release 1.5 has no ``CONTROL[3]``: the bit reads 0 and ignores writes there.
Revision 0x03 (``ID`` 0x52545203) is a new layout with the same registers. It
spills a packet that port 0 routes back to itself, and counts every event in
``ECC_PKTMEM``, ``ECC_TABLES[15:0]`` and ``SPILLED``, however many come in one
cycle. Earlier revisions may count two such events within four ``clk_cfg``
cycles once.

Ports 2, 3 and 4 repeat the four port registers at ``0x0001_0050``,
``0x0001_0060`` and ``0x0001_0070``. An address in the register region that is
not listed reads 0 and ignores writes.

After a pad reset the packet memory and the staging buffer are written with
zeros and correct check bits (2,048 ``clk_core`` cycles, about 15.4 us). RMAP
accesses wait until it is done. A soft reset does not clear them.

``ECC_PKTMEM`` counts corrections made for reads and for the scrubber, so one
upset can be counted twice. A write to ``TIMECODE`` also becomes the last
time-code, and is sent whatever ``CONTROL[2]`` holds. The last time-code is held
in ``clk_link``, so the pad reset and a ``clk_link`` soft reset clear it and a
``clk_cfg`` soft reset leaves it.

A ``SOFT_RESET`` bit holds that reset for eight ``clk_cfg`` cycles, and each
domain is released on the second edge of its own clock after that. Bits [2:0]
reset one clock domain across the chip, ports included; bits [7:4] reset every
domain of one port. The reply to a write that resets ``clk_cfg`` or
``clk_core`` is not sent.

Where requests meet
-------------------

========================================= ===========================================
Requests                                  Outcome
========================================= ===========================================
scrubber and functional access, any SRAM  the functional access goes first; the
                                          scrubber drops its write-back if a
                                          functional write reached the word after
                                          its read
RMAP access and switch lookup, routing    the lookup goes first and the RMAP access
table                                     waits one cycle; a lookup sees an entry
                                          written by an RMAP reply that has been sent
staging commit and reads                  the target commits the whole verified
                                          write before it starts the next command,
                                          so a later read sees all of it
receive-buffer SRAM, port A write and     port B never accesses the word port A
port B read or scrub on one edge          writes on the same edge; it waits a cycle
two inputs for one output                 round robin; the order is free and each
                                          packet goes out whole
time-codes on two ports in one cycle      the lower-numbered port is taken first;
                                          the other then carries no new count and
                                          is not forwarded
RMAP write to ``PORT_CONTROL`` and link   the link sees the new value within four
state change                              ``clk_cfg`` cycles; the order is free
========================================= ===========================================

Time-codes
----------

A time-code received on a link whose count is one more (modulo 64) than the
last one is sent on every other link in Run and stored in ``TIMECODE``. One with
any other count is stored but not sent. A write to ``TIMECODE`` sends its value
on every link in Run. Forwarding stops while ``CONTROL[2]`` is 0.

Resets
------

The pad reset ``rst_n`` resets everything. The three domain resets are asserted
at once and released on their own clock. A reset of one domain alone, by
``SOFT_RESET``, has these outcomes:

================= =================================================================
Domain reset      Outcome
================= =================================================================
``clk_core``      switch, routing-table logic, packet memory logic and both sides of
                  every port's buffers are reset; each link goes to ErrorReset; the
                  RMAP target aborts its command and both sides of ``rmap_port0``
                  are cleared; the routing table is not rewritten
``clk_link``      transmitters, link state machines, both sides of every port's
                  buffers and the last time-code are reset; each link goes to
                  ErrorReset and the switch receives an EEP for each packet cut
                  off at an input
``clk_cfg``       registers but the last time-code return to their reset values;
                  the RMAP target aborts its command, both sides of
                  ``rmap_port0`` are cleared, the rest of a command still
                  arriving at port 0 is taken and spilled (``sw_tx_ready`` of
                  port 0 stays high for it), and a reply partly sent is ended
                  with EEP; a command that reaches port 0, or waits at the
                  switch for it, during the reset is spilled, and ``SPILLED``,
                  itself in reset then, may miss it; the links stay in Run
port *n*          every domain of that port; its link goes to ErrorReset; the
                  switch receives an EEP for a packet cut off at that input and
                  spills what is routed to that output
receiver          (from the link state machine's ErrorReset) the ``rx_clk`` logic
                  and its FIFO are cleared; the next character starts after a NULL
================= =================================================================

While any part of a port's buffers is in reset, ``sw_rx_valid`` and
``sw_tx_ready`` are low and ``sw_tx_free`` is 0, so the port accepts nothing.

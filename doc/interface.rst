====================
Easelo-RNC interface
====================

Easelo-RNC meets the ring through two byte-wide ports with forwarded transmit
clocks, one upstream and one downstream, and meets the ECU's host through an SPI
slave, a 4-bit MII-style packet port and four TDM lanes in each direction. The
host configures the chip and reaches its memories over SPI. This note gives what
is seen at the ports and registers. The frame format, ring roles, clocking and
resets are in *Easelo-RNC specification*.

This note describes release 3.0, whose ports, timing and function are those
of releases 1.2 and 2.0. Releases 1.0 and 1.1 stay supported, and a short
note marks each place where they differ.

Ports
=====

Each output drives a 5 pF board load. Outputs use 16 mA pads, and the clock
outputs may use 30 mA pads. Budgets hold at the slow corner (1.08 V, 125 C),
and hold budgets at the fast corner too. Clock uncertainty is 0.3 ns for setup
and 50 ps for hold.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
   * - ``ring_clk``
     - in
     - west, next to the southwest corner
     -
     - 100 MHz, 20 MHz in scan shift
   * - ``us_rxd[7:0]``
     - in
     - west
     - ``ring_clk`` at its pad
     - input delay 1.0 ns min, 4.5 ns max, scan-in of chain i in test mode
   * - ``us_sd``
     - in
     - west
     - asynchronous
     - synchronized
   * - ``us_txd[7:0]``
     - out
     - west
     - ``us_tx_clk``
     - output delay 4.0 ns max, 0 ns min
   * - ``us_tx_clk``
     - out
     - west
     - ``ring_clk`` forwarded
     -
   * - ``ds_rxd[7:0]``
     - in
     - south
     - ``ring_clk`` at its pad
     - input delay 1.0 ns min, 4.5 ns max
   * - ``ds_sd``
     - in
     - south
     - asynchronous
     - synchronized
   * - ``ds_txd[7:0]``
     - out
     - south
     - ``ds_tx_clk``
     - output delay 4.0 ns max, 0 ns min, scan-out of chain i in test mode
   * - ``ds_tx_clk``
     - out
     - south
     - ``ring_clk`` forwarded
     -
   * - ``spi_sck``
     - in
     - north
     -
     - up to 25 MHz, idle low
   * - ``spi_cs_n``
     - in
     - north
     - ``spi_sck``
     - input delay 50% of the period, also the asynchronous transfer reset
   * - ``spi_mosi``
     - in
     - north
     - ``spi_sck``
     - input delay 50% of the period
   * - ``spi_miso``
     - out
     - north
     - ``spi_sck``
     - output delay 50% of the period
   * - ``irq_n``
     - out
     - north
     - asynchronous level
     -
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - see the specification's reset timing
   * - ``wake_out``
     - out
     - north
     - asynchronous level
     -
   * - ``tdm_bclk``
     - out
     - north
     - ``ring_clk`` / 8
     - 12.5 MHz
   * - ``tdm_fsync``
     - out
     - north
     - ``tdm_bclk``
     - output delay 40% of the bit period (32 ns)
   * - ``tdm_din[3:0]``
     - in
     - north
     - ``tdm_bclk``
     - input delay 40% of the bit period (32 ns)
   * - ``tdm_dout[3:0]``
     - out
     - north
     - ``tdm_bclk``
     - output delay 40% of the bit period (32 ns)
   * - ``mii_tx_clk``
     - out
     - east
     - ``ring_clk`` / 4
     - 25 MHz
   * - ``mii_txd[3:0]``, ``mii_tx_en``, ``mii_tx_er``
     - in
     - east
     - ``mii_tx_clk``
     - input delay 18 ns
   * - ``mii_rx_clk``
     - out
     - east
     - ``ring_clk`` / 4
     - 25 MHz, rises one ring clock (10 ns) before ``mii_tx_clk`` (in
       releases 1.0 and 1.1 the same clock)
   * - ``mii_rxd[3:0]``, ``mii_rx_dv``, ``mii_rx_er``
     - out
     - east
     - ``mii_rx_clk``
     - output delay 16 ns
   * - ``test_mode``
     - in
     - east
     - static
     - 0 in operation
   * - ``scan_en``
     - in
     - east
     - ``ring_clk`` in test mode
     - 0 in operation

MII naming follows the host's view, so the host transmits on ``mii_txd`` and
receives on ``mii_rxd``.

Port timing
-----------

Ring receive
   The transceiver launches a byte at a rising edge of ``ring_clk`` at its pad.
   The byte is valid from 4.5 ns after that edge until 1.0 ns after the next
   edge, and the chip captures it at the next edge.

Ring transmit
   A byte is launched at a ``ring_clk`` edge together with the forwarded clock
   edge. It is valid at the pad at least 4.0 ns before the next rising edge of
   the forwarded clock and changes no earlier than the forwarded edge that
   launched it.

MII
   Both MII clocks have a 40 ns period and a 50% duty cycle, and
   ``mii_rx_clk`` rises one ring clock (10 ns) before ``mii_tx_clk``. The chip
   launches ``mii_rxd``, ``mii_rx_dv`` and ``mii_rx_er`` at the ring clock
   edge where ``mii_tx_clk`` rises, one ring clock after the rising edge of
   ``mii_rx_clk``. At the pins they change after a rising edge of
   ``mii_rx_clk``, never before it, and are valid 16 ns before the next rising
   edge, where the host samples them, 30 ns after the launch. ``mii_txd``,
   ``mii_tx_en`` and ``mii_tx_er`` may change from 0 ns to 18 ns after a
   rising edge of ``mii_tx_clk`` at its pin, and the chip samples them at the
   next rising edge.

   The host must time each direction from its own clock. It launches
   ``mii_txd``, ``mii_tx_en`` and ``mii_tx_er`` from ``mii_tx_clk`` and
   samples ``mii_rxd``, ``mii_rx_dv`` and ``mii_rx_er`` at the rising edge of
   ``mii_rx_clk``. A host that launches ``mii_txd`` from ``mii_rx_clk`` can
   change it at the chip's sampling edge.

   In releases 1.0 and 1.1 both MII clocks are the same clock, and a host
   may time both directions from either. The receive outputs launch at the
   ring clock edge where that clock rises, and at the pins they can change up
   to 1.296 ns (slow corner) and 0.707 ns (fast corner) before the rising
   ``mii_rx_clk`` edge, which the rule above rules out. This is a known miss
   of those releases.

TDM
   ``tdm_dout`` and ``tdm_fsync`` change after a falling edge of ``tdm_bclk``
   and are valid 32 ns before the next rising edge. ``tdm_din`` may change from
   0 ns to 32 ns after a falling edge of ``tdm_bclk`` at its pin, and the chip
   samples it at the next rising edge.

SPI
   Mode 0. ``spi_mosi`` may change up to 20 ns after a rising edge of
   ``spi_sck`` (at 25 MHz) and is sampled at the next rising edge. The chip
   launches ``spi_miso`` on the rising edge, one bit ahead, and it is valid
   20 ns before the next rising edge.

Ring ports
==========

Each ring port carries frames of 1,024 positions, one byte per ``ring_clk``,
with the header, scrambler and CRC-8 given in *Easelo-RNC specification*,
section Directions and frames. The forward direction runs from ``us_rxd`` to
``ds_txd`` and the return direction from ``ds_rxd`` to ``us_txd``. A byte that
is relayed leaves the opposite transmit pad five clocks after it was at the
receive pad, in bypass and out of it.

``us_sd`` and ``ds_sd`` are the transceiver's signal detect, high when a signal
is present. A low ``us_sd`` forces the forward receiver to hunt. A low
``ds_sd`` selects loopback, and the return receiver then takes its bytes from
the forward transmit register. Each change of the loopback select, by
``CTRL.role`` or by ``ds_sd``, sends the return receiver back to hunting, and a
receiver that was locked counts one lock-lost event. In release 1.0 the
receiver keeps the old lock until three bad headers.

In test mode ``us_rxd[i]`` is the scan input and ``ds_txd[i]`` the scan output
of chain i, for i = 0 to 7.

SPI protocol
============

A transfer runs from ``spi_cs_n`` falling to ``spi_cs_n`` rising, with bits MSB
first. We number the rising edges of ``spi_sck`` in a transfer from 1. The chip
samples MOSI bit j (from 0) at edge j + 1. MISO bit 0 is valid from
``spi_cs_n`` falling, and MISO bit j from 1 on is launched at edge j, so the
host samples MISO bit j at edge j + 1. MISO is 0 in the bits not listed below.

.. list-table::
   :header-rows: 1

   * - transfer
     - MOSI
     - MISO
     - request made at
   * - write
     - command ``02`` (edges 1 to 8), address[15:0] (9 to 24), data[31:0]
       (25 to 56), then further data words of 32 bits each
     - status byte in bits 0 to 7
     - edge 56, then 88, 120 and so on for a burst
   * - read
     - command ``03`` (edges 1 to 8), address[15:0] (9 to 24), then ignored
     - status byte in bits 0 to 7, 0 in bits 8 to 31, the valid bit in bit 32,
       data[31:0] in bits 33 to 64
     - edge 24
   * - status
     - any other command
     - status byte in bits 0 to 7
     - none

Status byte
-----------

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 7
     - busy
     - a request is pending
   * - 6
     - last write dropped
     - set by a write that was refused or a burst word that was dropped,
       cleared by a write that completes and was requested after the last
       refusal
   * - 5
     - init done
     - the initialisation after chip reset has ended
   * - 4
     - irq pending
     - ``irq_n`` is low
   * - 3
     - datapath reset
     - the datapath reset is active
   * - 2:0
     -
     - 0

The status byte is taken in the SPI clock domain, which runs only during
transfers. A bit can therefore show its source as it was near the end of the
previous transfer, and busy in particular can read 1 for a request that
completed between transfers. The testbench checks a status bit only when its
source has held its value through the whole previous transfer. The pending
decision at edge 8 is the one that counts.

Writes and bursts
-----------------

At edge 56 the command, address and data go to a hold register, which the
transfer reset does not clear, and the request is made. Each further complete
32-bit word writes the next word address (address + 1, address + 2, modulo
65,536) as a request of its own, made at the word's last edge. If the previous
request is still pending at that edge, that word alone is dropped, last write
dropped is set, and the burst goes on with the next address. A partial last word
is ignored, and a write transfer that ends before edge 56 makes no request. Each
word of a burst is decoded by its address, so a burst can cross from one
region of the address map into the next.

Reads
-----

The request is made at edge 24. If the access has completed by edge 32, the
valid bit is 1 and the data follows. Otherwise the valid bit and the data are
0, and the access still completes later with its data discarded. At 25 MHz the
ring side has about 20 ring clocks between the request and the valid decision,
after both synchronizers. Register, connection-table, routing-memory and
control-buffer reads fit in it and return valid unless refused. A stream-buffer
read waits behind the engine and the mapper, and can return valid 0 under load.
A slower ``spi_sck`` gives it more time.

Pending rule
------------

The chip decides once per transfer, at edge 8, whether the previous request is
still pending. If it is, a read or write transfer is refused whole. Nothing is
captured and no request is made, a write sets last write dropped, and a read
returns valid 0 with data 0. A status transfer is never refused or counted.
A request that completes within two ``spi_sck`` periods before edge 8 may be
seen as pending or not, since the acknowledge crosses through a synchronizer
clocked by ``spi_sck``.

With ``ring_clk`` stopped, a request stays pending and each later transfer is
refused until the clock runs again and the request completes.

Refusals by the bridge
----------------------

The bridge on the ring side refuses:

- routing-memory and stream-buffer accesses before the initialisation ends,
- routing-memory, stream-buffer and control-buffer accesses while the datapath
  reset is active, at once and without waiting,
- accesses to unmapped addresses,
- stream-buffer accesses that have waited 4,096 ring clocks.

A refused write has no effect and sets last write dropped, and a refused read
returns valid 0 with data 0. Each refusal by the bridge counts in ``COUNT[20]``.
Refusals on the SPI side (the pending rule, and a dropped burst word) reach the
ring side as a toggle through a synchronizer and count there too. Two such
refusals made while ``ring_clk`` is stopped leave the toggle as it was and are
not counted, so for these ``COUNT[20]`` is a lower bound.

.. list-table:: Outcome of one access
   :header-rows: 1

   * - case
     - write
     - read
   * - completes
     - written, last write dropped cleared if no refusal followed the request
     - valid 1, data
   * - refused by the pending rule
     - nothing captured, last write dropped set
     - nothing captured, valid 0, data 0
   * - refused by the bridge
     - no effect, last write dropped set, ``COUNT[20]`` + 1
     - valid 0, data 0, ``COUNT[20]`` + 1
   * - read not complete by edge 32
     -
     - valid 0, data 0, the access completes later and stays pending until then
   * - unlisted register, or table entry at or above ``CHANNELS``
     - ignored, completes, last write dropped cleared if no refusal followed the
       request
     - valid 1, data 0
   * - read-only register other than COUNT
     - ignored, completes, last write dropped cleared if no refusal followed the
       request
     - valid 1, the register's value

Address map
===========

Addresses are 16-bit word addresses, and each word is 32 bits.

.. list-table::
   :header-rows: 1

   * - range
     - target
   * - ``0000`` to ``00FF``
     - registers
   * - ``0100`` to ``013F``
     - connection-table entries 0 to 63 (at or above ``CHANNELS``: read 0, write
       ignored, not refused)
   * - ``1000`` to ``13FF``
     - forward routing memory, position 0 to 1023
   * - ``1400`` to ``17FF``
     - return routing memory, position 0 to 1023
   * - ``2000`` to ``20FF``
     - forward stream buffer
   * - ``2100`` to ``21FF``
     - return stream buffer
   * - ``3000`` to ``30FF``
     - forward control buffer
   * - ``3100`` to ``31FF``
     - return control buffer
   * - all others
     - unmapped, refused

Registers
=========

Registers are 32 bits. Unlisted bits read 0, and unlisted addresses in ``00`` to
``FF`` read 0 and ignore writes. Chip reset sets each register to the reset
value given, and the datapath reset leaves them as they are.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``00``
     - ID
     - RO
     - ``524E4301``
     - chip identifier
   * - ``01``
     - CTRL
     - RW
     - 0
     - [1:0] role, [2] dp_reset, [3] force_bypass_f, [4] force_bypass_r,
       [5] sleep, [8] promisc, [9] tx_dir
   * - ``02``
     - STATUS
     - RO
     - live
     - see below
   * - ``03``
     - IRQ_STATUS
     - RW1C
     - 0
     - see below
   * - ``04``
     - IRQ_MASK
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - ``05``
     - NODE_ADDR
     - RW
     - 0
     - [15:0] node address for control messages
   * - ``06``
     - MAC_LO
     - RW
     - 0
     - [31:0] MAC address bits 31 to 0
   * - ``07``
     - MAC_HI
     - RW
     - 0
     - [15:0] MAC address bits 47 to 32
   * - ``08``
     - CTL_CMD
     - WO, reads 0
     - 0
     - write 1 to pulse [0] send_f, [1] send_r, [2] rx_release_f,
       [3] rx_release_r
   * - ``10`` to ``24``
     - COUNT[0] to COUNT[20]
     - RO, a write clears
     - 0
     - [15:0] saturating count of event i
   * - ``25`` to ``27``
     - COUNT[21] to COUNT[23]
     - reserved, reads 0
     - 0
     - not built, writes ignored

.. list-table:: CTRL fields
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 1:0
     - role
     - 0 relay, 1 last node, 2 timing master, 3 relay
   * - 2
     - dp_reset
     - 1 holds the datapath in reset
   * - 3, 4
     - force_bypass_f, force_bypass_r
     - 1 puts that direction in bypass
   * - 5
     - sleep
     - 1 puts both directions in bypass and arms ``wake_out``
   * - 8
     - promisc
     - 1 accepts ring packets for any destination
   * - 9
     - tx_dir
     - direction of packets from the MII: 0 forward, 1 return

.. list-table:: STATUS fields
   :header-rows: 1

   * - bits
     - name
   * - 0
     - init_done
   * - 1, 2
     - locked_f, locked_r (forward is 1 in the master role)
   * - 3, 4
     - bypass_f, bypass_r
   * - 5
     - loopback
   * - 6
     - master
   * - 7, 8
     - us_sd, ds_sd, after their synchronizers
   * - 9, 10
     - tx_busy_f, tx_busy_r, a control message is being sent
   * - 15:12
     - rx_count_f, filled control receive slots
   * - 19:16
     - rx_count_r
   * - 20
     - dp_in_reset, the datapath reset is active

.. list-table:: IRQ_STATUS and IRQ_MASK bits
   :header-rows: 1

   * - bit
     - set by
   * - 0, 1
     - a change of locked_f, of locked_r, either way
   * - 2
     - a ring packet delivered toward the MII, either direction, when the MII
       has sent the frame's last nibble
   * - 3
     - a control message stored, either direction
   * - 4, 5
     - a control message sent, forward, return
   * - 6
     - the end of the initialisation
   * - 7
     - an error event: COUNT[2] to COUNT[8], COUNT[11] to COUNT[14], COUNT[17]
       or COUNT[20]

``irq_n`` is low while any bit is set in both IRQ_STATUS and IRQ_MASK, from a
register, so it follows one clock after the bits.

.. list-table:: Counted events
   :header-rows: 1

   * - i
     - event
     - i
     - event
   * - 0, 1
     - good frame header while locked, forward, return (not the two headers
       that make the lock)
     - 13
     - packet lost: buffer full, or frame aborted by bypass
   * - 2, 3
     - header error, forward, return
     - 14
     - bad MII frame: FCS, ``mii_tx_er`` or length
   * - 4, 5
     - lock lost to three bad headers or to a loss of signal, forward, return
       (not to a datapath reset or the end of the master role)
     - 15
     - packet sent on the ring
   * - 6, 7
     - stream byte lost in a full write queue, forward, return
     - 16
     - control message stored
   * - 8
     - TDM miss: a source word not written or a sink word not read in time
     - 17
     - control message dropped: CRC, address filter or no free slot
   * - 9, 10
     - packet delivered toward the MII, forward, return, counted when the MII
       has sent the frame's last nibble
     - 18, 19
     - control message sent, forward, return
   * - 11
     - ring packet with bad FCS or length
     - 20
     - access refused by the bridge
   * - 12
     - ring packet filtered by address
     - 21 to 23
     - reserved, not built

Routing entry
=============

Each routing memory holds one 32-bit entry per position. Entries act only on
payload positions 8 to 1023, and only while the direction is out of bypass. All
bytes are in the descrambled domain. The initialisation writes 0 (relay) to each
entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - action
     - 0 relay, 1 replace, 2 drop, 3 copy
   * - 3:2
     - target
     - 0 stream buffer, 1 packet engine, 2 control channel, 3 none
   * - 9:4
     - channel
     - 0 to 63, stream target only
   * - 11:10
     - lane
     - byte of the stream word, 0 is bits 7:0
   * - 31:12
     - reserved
     - stored and read back, no function

.. list-table:: Actions
   :header-rows: 1

   * - action
     - written to the target
     - outgoing byte
   * - relay
     - nothing
     - incoming byte
   * - replace
     - nothing
     - the lane of word {``rfidx``, channel} for the stream target, the next
       byte of the packet stream or of the message stream for the others
   * - drop
     - incoming byte (stream: through the write queue to that lane)
     - idle ``00``
   * - copy
     - incoming byte, as for drop
     - incoming byte

Target 3, and a stream channel at or above ``CHANNELS``, act as relay whatever
the action. Channel and lane are ignored for the packet and control targets.
The packet and control streams send idle ``00`` at replace positions when they
have nothing to send.

Streaming
=========

Connection table
----------------

The table has ``CHANNELS`` entries at ``0100`` + index. Chip reset clears them,
and the datapath reset leaves them.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 1
     - dir: 0 forward stream buffer, 1 return stream buffer
   * - 2
     - sink: 1 ring to TDM output, 0 source from TDM input to ring
   * - 4:3
     - TDM port 0 to 3
   * - 8:5
     - first slot 0 to 15
   * - 10:9
     - width minus 1 (1 to 4 bytes)
   * - 23:16
     - label, stored only
   * - others
     - read 0

An entry covers slots first to first + width - 1 and stops at slot 15. Where
enabled entries of the same kind (source or sink) overlap on a port and slot,
the lowest index wins.

A source entry writes the input bytes of its slots in TDM frame n to lanes 0 to
width - 1 of word {``tdm_fidx(n)``, index} of its stream buffer, first slot to
lane 0. A sink entry sends lanes 0 to width - 1 of word {``tdm_fidx(n)`` - 1,
index} in its slots of TDM frame n. An output slot that no entry covers sends
``00``, and an input slot that no entry covers is ignored. The ring side reaches
the same words through routing entries with target stream and channel = index,
and the engine's frame index ``rfidx`` keeps it one to three frames away from
the TDM side (see the specification's section on stream buffers).

TDM format
----------

Each port carries a frame of 128 bit clocks, 16 slots of 8 bits, MSB first. A
TDM frame lasts one ring frame, 10.24 us. ``tdm_fsync`` is high for bit 0 of slot
0, one bit clock long. Each bit, ``tdm_fsync`` included, is driven at the
falling edge of ``tdm_bclk`` before it and sampled at its rising edge. The four
ports share ``tdm_bclk`` and ``tdm_fsync``.

Stream buffer words
-------------------

The host sees a stream buffer at ``2000`` (forward) or ``2100`` (return) plus
{frame_index[1:0], channel[5:0]}. Byte lane l is bits 8l+7 to 8l.

Packets
=======

MII frames
----------

On ``mii_txd`` and ``mii_rxd`` a frame is seven bytes of ``55``, the SFD ``D5``
and the frame, low nibble first. The frame runs from the destination address to
the FCS (CRC-32 of IEEE 802.3) and is 64 to 1,518 bytes long. ``mii_tx_en`` and
``mii_rx_dv`` are high from the first preamble nibble to the last FCS nibble.

A frame from the host with a good FCS, a good length and no ``mii_tx_er`` goes
to the transmit buffer of the direction in ``CTRL.tx_dir``. Any other frame is
dropped and counted in ``COUNT[14]``. A frame that finds the buffer full is
dropped whole and counted in ``COUNT[13]``, by the buffer rules of section Ring
packet stream.

Toward the host the chip sends frames with the same preamble and SFD, with at
least 12 byte times (24 MII clocks) between frames. Only frames with a good FCS
are delivered, so ``mii_rx_er`` stays low. When both receive buffers hold
frames they are served alternately, one frame each.

Ring packet stream
------------------

At the packet positions of a direction the bytes form a stream with idle
``00``. A packet is ``7E``, the length [15:8], the length [7:0] and then the
frame, where the length counts the frame with its FCS.

The receiver hunts for ``7E`` and ignores other bytes while hunting. A length
outside 64 to 1,518 returns it to hunting and counts in ``COUNT[11]``. A frame
with a good FCS whose destination (its first six bytes) equals the MAC address
in MAC_HI and MAC_LO (the first byte is MAC_HI[15:8], the sixth MAC_LO[7:0]), or is ``FF:FF:FF:FF:FF:FF``, or any frame with
``CTRL.promisc`` set, goes to the receive buffer of its direction. A bad FCS
counts in ``COUNT[11]`` and a filtered frame in ``COUNT[12]``.

Each buffer holds 512 words. A frame takes one word for its length and its
bytes in whole words. It is dropped whole when a word of it finds the buffer
full, and its words are freed when it has left whole (on the MII for a receive
buffer, on the ring or aborted for a transmit buffer). A frame dropped for room
counts in ``COUNT[13]``, and the frames already in the buffer are kept.

When a direction enters bypass, the frames in flight in its receive and
transmit paths are aborted and each is counted in ``COUNT[13]``. A receive
frame is in flight once its length has been taken, so a frame cut before its
length is not counted. The aborted transmit frame is not sent again.

Control messages
================

Format
------

At the control positions of a direction the bytes form a stream with idle
``00``. A message is ``C3``, destination [15:8], destination [7:0], source
[15:8], source [7:0], length (0 to 56), the payload bytes and the CRC-16 [15:8]
and [7:0]. The CRC-16 covers destination to payload, with the parameters in
*Easelo-RNC specification*, section Check codes.

The receiver hunts for ``C3`` and ignores other bytes while hunting. A message
is stored when its CRC is good and its destination equals NODE_ADDR
or is ``FFFF``. Otherwise, or with a length above 56, or when no receive slot is
free, it is dropped and counted in ``COUNT[17]``. A message cut by bypass on
receive is dropped and not counted.

Control buffer
--------------

Neither reset nor the initialisation clears a control buffer, so a word reads
as an undefined value until the host or a received message writes it.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - transmit header: [31:16] destination, [15:8] length, [7:0] 0
   * - 1 to 14
     - transmit payload, four bytes a word, lane 0 first
   * - 15 to 127
     - unused
   * - 128 + 16 s
     - receive slot s (0 to 7) header: [31:16] source, [15:8] length, [7:0] 0
   * - 129 + 16 s to 142 + 16 s
     - receive slot s payload, lane 0 first

To send, the host writes the header and payload, then writes 1 to
``CTL_CMD.send_f`` or ``send_r``. The chip sends the message with NODE_ADDR as
its source, and ``STATUS.tx_busy`` stays high until the last CRC byte has gone.
The length in the header must be 56 or less. A message whose direction is in
bypass when it is sent, or enters bypass while it is sent, is abandoned:
``tx_busy`` falls, nothing more of it reaches the ring, and neither the done
interrupt nor a counter records it. The host sees this as ``tx_busy`` falling
without IRQ_STATUS bit 4 or 5.

The receive slots form a FIFO of eight. A stored message takes the next free
slot and raises ``rx_count``. ``CTL_CMD.rx_release`` frees the oldest slot.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - routing entry
     - host access on port B and engine read on port A, same address, same clock
     - the host access waits one clock and the engine reads the old entry
   * - routing entry
     - host write and the engine's use of that position
     - free within the frame in which the write completes, and the new entry
       is used from the next frame on
   * - routing memory, stream buffer
     - host access and the initialisation
     - the host access is refused until init done
   * - stream buffer
     - replace read, write-queue retirement, mapper, host
     - one access per clock in that order of priority, and the host is
       refused after 4,096 clocks
   * - stream buffer word
     - TDM side and ring side
     - they use different frames' words (``rfidx`` = ``tdm_fidx`` + 2 at each
       frame boundary in bypass, sinks play ``tdm_fidx`` - 1)
   * - stream buffer word
     - host write and an engine or mapper access to the same word
     - order free, each access is whole
   * - stream buffer
     - mapper and the initialisation
     - order free, and a word holds either 0 or the TDM byte afterwards
   * - write queue
     - a drop byte with all eight words in use
     - the byte is lost and counted in ``COUNT[6]`` or ``COUNT[7]``
   * - control buffer
     - control channel and host
     - the host is granted within eight clocks
   * - control transmit area
     - host write while ``tx_busy``
     - order free per word, so the host writes it only while ``tx_busy`` is 0
   * - control receive slot
     - host read and a message being stored
     - the channel writes only the next free slot, so filled slots are stable
   * - control transmit
     - ``send`` while ``tx_busy``
     - ignored
   * - control receive
     - ``rx_release`` with ``rx_count`` 0
     - ignored
   * - control receive slots
     - a message with all eight slots filled
     - dropped, ``COUNT[17]``
   * - packet receive buffer
     - a ring frame without room
     - dropped whole, ``COUNT[13]``
   * - packet transmit buffer
     - an MII frame without room
     - dropped whole, ``COUNT[13]``
   * - packet receive buffers
     - both hold frames for the MII
     - served alternately, one frame each
   * - connection-table entry
     - host write and the mapper's use
     - free within the TDM frame of the write and the first two slots of the
       next, and the new entry applies from slot 2 of the next TDM frame on. A
       table write counts no TDM miss.
   * - IRQ_STATUS bit
     - event and write-1-to-clear in the same clock
     - the bit stays set
   * - COUNT[i]
     - event and clear in the same clock
     - order free, the count reads 0 or 1 afterwards
   * - SPI request
     - a read or write transfer while a request is pending
     - refused by the pending rule
   * - SPI burst word
     - its last edge while the previous request is pending
     - that word is dropped, the burst goes on
   * - datapath memories
     - any access during the datapath reset
     - refused at once, and an access in progress when the reset starts either
       completes or is refused without waiting for the reset to end

Ports during resets
===================

.. list-table::
   :header-rows: 1

   * - port
     - chip reset
     - datapath reset
   * - ring data
     - bypass, relaying
     - bypass, relaying
   * - ``us_tx_clk``, ``ds_tx_clk``
     - running
     - running
   * - SPI
     - transfers ignored
     - working, datapath memories refused
   * - ``irq_n``
     - high
     - working
   * - ``wake_out``
     - low
     - working
   * - ``mii_tx_clk``, ``mii_rx_clk``, ``tdm_bclk``
     - held low
     - running
   * - ``mii_rxd``, ``mii_rx_dv``, ``mii_rx_er``
     - 0
     - 0 from the first ring clock edge where they launch
   * - MII inputs, ``tdm_din``
     - ignored
     - ignored
   * - ``tdm_dout``, ``tdm_fsync``
     - 0
     - 0 from the first falling edge of ``tdm_bclk``

Chip reset clears the MII and TDM outputs at once. A datapath reset clears
each group only at the edge where it launches, so the outputs keep to the
windows of section Port timing. The MII receive outputs keep their last value
until the first ring clock edge in the reset where ``mii_tx_clk`` rises, one
ring clock after a rising ``mii_rx_clk`` edge, and are 0 from there. The TDM
outputs keep theirs until the first falling edge of ``tdm_bclk`` in the reset
and are 0 from there. Release 3.0 makes this clear in the output flops' data
instead of at their reset pins, and the pins change in the same ring clocks
as in 1.2 and 2.0. In releases 1.0 and 1.1 a datapath reset clears both
groups at the first ring clock edge after the register write, whatever the
phase of their clocks, so they can change within a bit time.

After the datapath reset ``tdm_fsync`` marks the start of a new TDM frame, and a
testbench aligns to it.

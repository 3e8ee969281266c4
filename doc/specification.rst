========================
Easelo-RNC specification
========================

Easelo-RNC is the node controller of a coaxial infotainment quasi-ring on
IHP SG13G2. It sits in each ECU on the ring (head unit, amplifiers, cameras)
between an external dual-link coax transceiver and the ECU's host. The chip
relays two byte streams at 100 MHz, one per ring direction, and adds or removes
streaming audio, packets and control messages at byte positions that the host
configures over SPI.

The chip is one flat level, ``easelo_rnc``. The pad ring, the seal ring and the
core ``rnc_core`` are built and signed off together. All core flops run on
the rising edge of ``ring_clk`` except the SPI shift logic. The ports,
registers and message formats are specified in *Easelo-RNC interface*.

This note describes release 3.0, an all-layer respin whose pins, pad order,
interface timing and function are those of release 2.0, and so of release
1.2. Release 3.0 changes how the design is built. The registers behind the
power plan's clock gates load at every edge of their gated clock (see Power),
the MII and TDM output clears act in the output flops' data (see Resets),
counters 21 to 23 are not built, and the core is sized again from the 3.0
netlist (see Floorplan). Releases 1.0 to 2.0 stay supported, and a short note
marks each place where they behave differently or were built differently.

Directions and frames
=====================

We call the stream from the upstream port to the downstream port the forward
direction (``fwd``) and the stream back the return direction (``ret``).

.. list-table::
   :header-rows: 1

   * - direction
     - receive pads
     - transmit pads
     - receiver, engine, framer
   * - forward
     - ``us_rxd[7:0]``
     - ``ds_txd[7:0]``, ``ds_tx_clk``
     - ``u_rx_fwd``, ``u_route_fwd``, ``u_tx_fwd``
   * - return
     - ``ds_rxd[7:0]``, or the forward transmit register in loopback
     - ``us_txd[7:0]``, ``us_tx_clk``
     - ``u_rx_ret``, ``u_route_ret``, ``u_tx_ret``

A frame has 1,024 byte positions, one per clock, so it lasts 10.24 us and the
frame rate is 97.656 kHz. Each direction carries 800 Mb/s. Positions 0 to 7 are
the header and positions 8 to 1023 are payload.

.. list-table:: Frame header
   :header-rows: 1

   * - position
     - content
     - when originated by the timing master
   * - 0, 1
     - sync word ``F6``, ``28``
     - ``F6``, ``28``
   * - 2
     - frame count
     - 0 for the first frame of the role and after bypass, then +1 per frame
   * - 3
     - hop count
     - 0
   * - 4
     - flags
     - 0
   * - 5, 6
     - reserved
     - 0
   * - 7
     - CRC-8 over positions 0 to 6
     - computed

A relay that is locked and out of bypass regenerates the header. The sync word,
frame count, flags and reserved bytes go out as received, the hop count goes out
as received plus one (255 wraps to 0), and the CRC-8 is recomputed over the
outgoing bytes 0 to 6. In bypass the raw received byte leaves unchanged, header
included.

Scrambler
---------

The payload is scrambled by a frame-synchronous additive scrambler. The header
is never scrambled. A 15-bit register ``s[14:0]`` is set to ``7FFF`` at the
start of position 8. For each bit the key bit is ``k = s[14] ^ s[13]`` and the
register shifts to ``{s[13:0], k}``. A position's key byte is eight successive
key bits, the first being bit 7, and the wire byte is the data byte XOR the key
byte. Descrambling is the same operation. The key bytes of positions 8 to 15
are ``00 02 00 0C 00 28 00 F0``. The sequence has a period of 32,767 bits, so it
does not repeat within one frame's 8,128 payload bits.

A relay descrambles at stage 2 and scrambles again at stage 4 with the same
position, so a relayed byte leaves exactly as it arrived. Routing, replace and
drop work in the descrambled domain. The idle byte is ``00`` before scrambling.

Check codes
-----------

.. list-table::
   :header-rows: 1

   * - code
     - covers
     - polynomial
     - initial value
     - notes
   * - CRC-8
     - header positions 0 to 6
     - ``07``
     - ``00``
     - MSB first, no reflection, no final XOR (CRC-8/SMBUS, check value ``F4``)
   * - CRC-16
     - control message, destination to payload
     - ``1021``
     - ``FFFF``
     - CRC-16/CCITT-FALSE, check value ``29B1``
   * - CRC-32
     - ring packet frame
     - IEEE 802.3
     - IEEE 802.3
     - the Ethernet FCS, carried in the frame

A master's first header is ``F6 28 00 00 00 00 00 05``, and after one relay it is
``F6 28 00 01 00 00 00 13``.

Receiver lock
-------------

A receiver in hunting looks for ``F6 28`` in consecutive bytes and takes the
next six bytes as positions 2 to 7. A header whose CRC-8 matches is a
candidate. If the header 1,024 clocks later also has a good sync word and CRC,
the receiver is locked. A bad second header returns it to hunting.

While locked, each header is checked. A bad sync word or CRC is a header error,
and three bad headers in a row lose lock and restart the hunt. Signal detect
low, after its synchronizer, forces hunting at once. The forward receiver
follows ``us_sd`` and the return receiver ``ds_sd``, except in loopback, where
the return receiver takes the signal as present, and in the clock after the
loopback select changes, where it takes the signal as lost. A hunt takes a
sync word only from the last byte of the bad header that started it, or of the
last clock without signal, in reset or in the master role, onward. The stage 2
position is valid only while locked.

Ring roles
==========

A node has one of three roles, set in ``CTRL.role`` (*Easelo-RNC interface*,
section Registers). The routing engines behave the same in all roles.

.. list-table::
   :header-rows: 1

   * - role
     - forward direction
     - return direction
   * - relay (0, or 3)
     - relays from ``us_rxd`` to ``ds_txd``
     - relays from ``ds_rxd`` to ``us_txd``
   * - last node (1)
     - relays, and its stage 5 register also feeds the return receiver
     - receives the looped forward stream, relays it to ``us_txd``
   * - timing master (2)
     - originates frames from a local position counter
     - relays from ``ds_rxd`` to ``us_txd``

The master's upstream port normally has no neighbour, so the return stream ends
there.

Loopback is selected when the synchronized ``ds_sd`` shows no downstream
signal, or when the role is last node. The select and the ``us_sd`` and
``ds_sd`` synchronizers are flops that chip reset does not clear. A last node
sees no downstream signal, so it keeps the ring closed through a chip
reset, while ``CTRL`` reads relay. A relay node with a downstream neighbour
keeps the select off through a reset for the same reason.

In the master role the forward receiver hands stage 2 a local frame. The
position comes from a free-running counter, the byte is idle and the frame
counts as locked, while the raw path still carries ``us_rxd`` for bypass. The
forward direction therefore takes its frame boundaries from the counter and
leaves bypass once the initialisation is done, without waiting for a received
lock. The return direction keeps the ordinary rules.

Role changes
------------

- To timing master: if the forward receiver is locked, the rest of the
  received frame is relayed and the local frame starts at the next position 0,
  so no short frame is sent. If it is not locked, the counter starts from 0
  at once and the forward direction leaves bypass at the counter's next
  position 0.
- From timing master: the forward receiver returns to hunting, and the forward
  direction enters bypass at once.
- To or from last node: the loopback select follows at the next clock, and
  the return receiver takes the change as a loss of signal in the clock after
  it. The receiver returns to hunting on the new stream, the return direction
  enters bypass as for any lost lock (three clocks after the select changes,
  four after ``CTRL.role``), and it leaves bypass at position 0 of the first
  frame locked on the new stream. If the receiver was locked, the host sees
  one lock-lost event on the return direction (``COUNT[5]``, and
  ``IRQ_STATUS`` bit 7 where masked in).

The same holds when the select changes because ``ds_sd`` drops or returns.
The register that holds the previous select is cleared by the datapath reset,
so a last node's return receiver also sees one clock without signal after
each reset, while it is hunting anyway.

In release 1.0 the return receiver keeps the old lock through a role change
until three bad headers, and for up to three frames its routing engine acts on
the old stream's positions in the new stream. Releases 1.1 and 1.2 behave as
described above.

After a chip reset ``CTRL`` reads relay, so the host must set the master role
again. Until it does, the forward stream out of that node is the raw
``us_rxd`` in bypass.

Bypass and wake
---------------

``u_bypass`` holds one bypass select per direction. A direction enters bypass at
once when any of these hold:

- chip reset or datapath reset (the select is forced on asynchronously),
- its force bit in ``CTRL``, or ``CTRL.sleep``,
- its receiver not locked (the forward direction in the master role is always
  locked from its counter),
- the initialisation not done.

It leaves bypass only when none holds, at a frame boundary (stage 2 position 0
while locked). Entering bypass mid-frame can cut that frame's payload, but the
next sync word and header pass intact, so downstream nodes stay locked.
Leaving bypass at a boundary neither drops nor repeats a byte.

While ``CTRL.sleep`` is set, ``wake_out`` goes high on a rising edge of either
synchronized signal detect and stays high until sleep is cleared.

The byte pipeline
=================

A byte passes five registers in its own direction. The byte-path registers of
stages 1 to 5 and the bypass delay registers have no reset, so bytes keep
flowing through a node in bypass during any reset.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - owner
     - work
   * - 1
     - receive capture, near the receive pads
     - ``rnc_ring_rx``
     - pad to flop, with hold delay on the data
   * - 2
     - align
     - ``rnc_ring_rx``
     - position, sync compare, descramble, raw byte kept for bypass
   * - 3
     - route
     - ``rnc_route_engine``
     - relay, replace or drop by the prefetched entry
   * - 4
     - frame
     - ``rnc_ring_tx``
     - header regeneration, CRC-8, scramble, bypass select
   * - 5
     - transmit, near the transmit pads
     - ``rnc_ring_tx``
     - flop to pad, through the scan-out mux

Latency
-------

The requirement is ten clocks from a receive pad to the opposite transmit pad,
with bypass on or off. Counted from the clock cycle in which a byte is at the
receive pad to the cycle in which it is at the transmit pad, the five stages
give a hop of five clocks. Bypass takes the raw path through the same registers,
so it gives the same hop.

.. list-table:: Hop budget
   :header-rows: 1

   * - item
     - clocks
   * - register stages 1 to 5, pads included
     - 5
   * - transport stages allowed for wire between the west and south edges
     - up to 3
   * - hop at most
     - 8
   * - margin to the requirement
     - 2

The transmit pad holds the byte for one more clock before the transceiver takes
it at the next forwarded clock edge, which the margin covers. Wire delay to far
memories is absorbed in the prefetch distance K, not in the byte's path, because
the routing-memory read, the buffer read and the replace mux would otherwise sit
in series in stage 3.

In the last node a looped byte passes stage 5 of the forward direction and then
stages 1 to 5 of the return direction, so it reaches ``us_txd`` ten clocks after
it entered ``us_rxd``. This turn is not a hop in the sense of the requirement,
since it returns to the same port. The testbench reports ``hop_clocks`` from a
receive pad to the opposite transmit pad only.

Routing
=======

Each direction has a routing memory with one entry per position (format in
*Easelo-RNC interface*, section Routing entry). Entries act only on payload
positions. Header positions always relay, since the framer regenerates them.

The entry and the replace data depend only on the position, which is known once
the receiver is locked. The engine therefore reads the entry for position
p + K while byte p is in stage 2, and reads the replace word as soon as the entry
is decoded. K covers the SRAM read (7.4 ns from clock to output at the slow
corner for the 1024x32), the output register at each macro, the transport stages
across the die and the buffer read.

Each SRAM wrapper registers DOUT in flops at the macro's pin edge with no logic
on that path. The 7.4 ns read leaves about 1.5 ns of the 10 ns cycle after OCV,
the 0.3 ns uncertainty and the 0.3 ns setup margin.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - port A
     - port B
     - collision rule
   * - ``u_rmem_fwd``, ``u_rmem_ret``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - engine read, each clock
     - initialisation, host read and write
     - a host access to the address that port A reads in that clock waits one
       clock
   * - ``u_pkt_rx_fwd``, ``u_pkt_rx_ret``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - engine write
     - MII side read
     - FIFO pointers in one clock domain
   * - ``u_pkt_tx_fwd``, ``u_pkt_tx_ret``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - MII side write
     - engine read
     - FIFO pointers in one clock domain
   * - ``u_strm_fwd``, ``u_strm_ret``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - single port
     -
     - one access per clock, fixed priority
   * - ``u_ctl_fwd``, ``u_ctl_ret``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - single port
     -
     - one access per clock, host served within eight clocks

The BIST ports are tied off and A_DLY and B_DLY are tied to 1. Each macro is
reached through its wrapper (``rnc_sram_2p_1024x32``, ``rnc_sram_2p_512x32``,
``rnc_sram_1p_256x32``), whose read data is valid two clocks after the read and
held until the next read's data arrives. The testbench asserts one access per
clock on each single-port macro.

Stream buffers
--------------

A stream buffer holds four frames of up to 64 channel words. The word address is
``{frame_index[1:0], channel[5:0]}``, and byte lane l is bits 8l+7 to 8l. The
TDM side uses a frame index ``tdm_fidx``, which advances at each TDM frame
start. The ring side of each direction holds ``rfidx``.

While the direction is in bypass, the engine loads ``rfidx`` with ``tdm_fidx``
+ 2 (mod 4) at every ring frame boundary, so the value is fresh when the
direction leaves bypass at a boundary after a lock, or at the start of the
master role. Once the direction is active, ``rfidx`` advances by one at each
ring frame boundary. ``rfidx`` is the index of the frame whose byte is in stage
2; the prefetch for positions 0 to 8 of the next frame uses the next frame's
value. Drop writes use the index of their own position.

The ring side of a frame with index R runs from a point in TDM frame R - 2 to
the same point in TDM frame R - 1. A source channel's replace reads of word R
therefore find the word that TDM frame R - 4 wrote, which was complete at least
one frame earlier. A sink channel's drop writes to word R end, queue wait
included, before TDM frame R starts, and the mapper plays word R in TDM frame
R + 1 (a sink plays the word of ``tdm_fidx`` - 1). The two sides therefore never
use one word in the same frame, whatever the phase between ring and TDM frames.
A stream byte crosses the chip in one to three frames as a source and in two to
three frames as a sink.

The buffer takes one access per clock, in this order of priority:

1. engine replace read, at a fixed distance ahead of its position (consecutive
   positions that read the same word share one read),
2. retirement of the oldest word in the engine's write queue,
3. mapper,
4. host.

Drop and copy bytes wait in a write queue of eight words, each holding an
address, data and byte mask. A byte for a word already in the queue merges into
that word, and any other byte takes a new word. A byte that finds the queue full
is lost and counted (``COUNT[6]``, ``COUNT[7]``). A host access that has waited
4,096 clocks completes as refused.

The drop write for position q and the replace read for position q + D would meet
in one clock without the queue. K and D follow from the engine's pipeline and
are fixed there.

.. list-table:: Prefetch distances
   :header-rows: 1

   * - figure
     - meaning
     - value
   * - K
     - positions between the routing-entry read and the byte's stage 2
     - 9
   * - D
     - distance from a drop write for position q to the replace read of
       position q + D that falls in the same clock
     - 5

The engine's prefetch runs as follows, with T the clock in which position p is
in stage 2.

.. list-table:: Prefetch of position p
   :header-rows: 1

   * - clock
     - step
   * - T - 9
     - address p into the routing memory's port A registers
   * - T - 8
     - routing memory read
   * - T - 6
     - entry in the wrapper's register, copied into the engine
   * - T - 5
     - decode (action, target, channel, word, shared read)
   * - T - 4
     - stream-buffer arbitration
   * - T - 3
     - stream-buffer read; ``pkt_tx_req`` or ``ctl_tx_req`` at T - 2
   * - T - 1
     - buffer word or packet or control byte in the engine
   * - T
     - lane select and relay, replace or idle into stage 3

A configuration is safe on a stream buffer when no drop byte can be lost. We
call a position a run start when it drops or copies into the buffer and the
position before it does not drop or copy into the same word. We call a position
free when it is not a drop or copy into the buffer and the position four later
issues no replace read (it is not a stream replace, or it shares the word of the
position before it). No drop byte is lost when every run of eight consecutive
positions holds no more run starts than free positions. The exact condition is
that for every s <= t the run starts in s..t are at most 8 plus the free
positions in s+1..t. Header positions count as free, and runs cross the frame
boundary. The queue retires no word in a clock whose stage 2 position is a drop
or copy into the buffer, so consecutive bytes of one word always merge.

The mapper makes at most four reads and four writes per TDM slot (64 clocks) on
one buffer. It meets its deadlines when the engine leaves it at least eight free
clocks within each slot; a word that misses its deadline is counted
(``COUNT[8]``), and a sink slot then sends 0x00. The testbench runs a
configuration at the limit, with no loss and no TDM miss, and one that overflows
the queue and counts the lost bytes.

The testbench also plays distinct bytes on every slot of port 3 through source
and sink words of each width. Lower entries take one slot of two of the words,
so that these are assembled from lanes 1 to 3 and from lanes 0 and 2 alone.
Every lane is checked at the pads, and the lanes that no slot writes must keep
the value that the host wrote. This lane body runs after a restart at the
end of ``+test=stream``.

Control buffers
---------------

``u_ctrl`` owns both control buffers. Its ring side makes at most one access per
four clocks on average, since a 32-bit word holds four message bytes, and it
grants a waiting host access within eight clocks.

Initialisation
--------------

After chip reset, and only then, a 1,024-clock initialisation writes relay
(all zeros) to every routing entry over port B and zeroes all 256 words of both
stream buffers. Until it ends the engines stay in bypass, and the host bridge
refuses routing-memory and stream-buffer accesses. ``STATUS.init_done`` and the
status byte show its end. A datapath reset neither repeats nor stops it.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - job
     - estimate (cells)
   * - ``rnc_ring_rx``
     - ``u_rx_fwd``, ``u_rx_ret``
     - capture, sync search, lock, descramble, header check
     - 700 each
   * - ``rnc_route_engine``
     - ``u_route_fwd``, ``u_route_ret``
     - prefetch, relay, replace, drop, write queue, initialisation
     - 2,500 each
   * - ``rnc_ring_tx``
     - ``u_tx_fwd``, ``u_tx_ret``
     - header regeneration, CRC-8, scramble, output register, bypass select
     - 700 each
   * - ``rnc_bypass_wake``
     - ``u_bypass``
     - bypass control, loopback select, wake detection, sleep
     - 400
   * - ``rnc_stream_mapper``
     - ``u_stream``
     - four TDM inputs and outputs, connection table, buffer requests
     - 2,300 + 150 per channel
   * - ``rnc_packet_engine``
     - ``u_packet``
     - ring packets per direction, CRC-32, address filter, MII
     - 7,000
   * - ``rnc_ctrl_channel``
     - ``u_ctrl``
     - control messages per direction, CRC-16, address filter
     - 2,500
   * - ``rnc_host``
     - ``u_host``
     - SPI slave, clock-crossing bridge, registers, counters, interrupt
     - 4,500
   * - ``rnc_clock_reset``
     - ``u_clkrst``
     - reset synchronizers, dividers, forwarded clocks, test clock mux
     - 500

The connection table has ``CHANNELS`` entries, a parameter of ``rnc_core``
accepted from 32 to 60, and the number of streaming connections is
``CHANNELS``. At 48 the estimates add up to about 32,200 cells, and the range
spans about 29,800 to 34,000. After the first synthesis we set ``CHANNELS`` to
the value that comes nearest 32,000 cells.
The first synthesis found the table at about 47 cells an entry, against the
estimate's 150, and the ring receivers and transmitters far smaller than
estimated, so even at 60 entries the logic came to about 25,200 cells,
below the estimate. ``CHANNELS`` is therefore 60, the top of the range, and
no function was added to reach the estimate (run 000). The sign-off's cell
setting of 64,000 is a ceiling at twice the estimate, not the plan.

The host counts events in 21 counters, ``COUNT[0]`` to ``COUNT[20]``.
Counters 21 to 23 are reserved and are not built, because no event was ever
defined for them. Their addresses read 0 and ignore writes. Release 2.0 built
them with their events tied low, so software sees no difference
(*Easelo-RNC interface*, section Registers). The testbench reads ``COUNT[18]``
and ``COUNT[19]`` after a clear and after each of two control messages in
each direction, then clears one and reads both again. This counter body runs
after a restart at the end of ``+test=ctrl``.

SRAMs, clock gates, clock muxes and synchronizers are reached only through
``rnc_sram_*``, ``rnc_clock_gate`` (sg13g2_slgcp_1, test enable on
``scan_en``), ``rnc_clock_mux``, ``rnc_test_mux`` and ``rnc_sync``.

Clocking
========

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - notes
   * - ``ring_clk``
     - pad next to the southwest corner
     - 10 ns, 50 ns in shift
     - receive data is timed against it at its pad
   * - ``spi_sck``
     - pad, asynchronous
     - 40 ns at the fastest
     - mode 0, used on its rising edge only
   * - ``mii_clk_div``, ``mii_tx_clk``
     - ``ring_clk`` divided by 4 (``mii_clk_out``), forwarded
     - 40 ns
     - 25 MHz
   * - ``mii_rx_clk_div``, ``mii_rx_clk``
     - ``mii_clk_out`` inverted one ring clock later (``mii_rx_clk_out``),
       forwarded
     - 40 ns
     - 25 MHz, rises one ring clock before ``mii_tx_clk``. In releases 1.0
       and 1.1 it is ``mii_clk_out`` on a second pad, the same clock as
       ``mii_tx_clk``, generated from ``mii_clk_div``.
   * - ``tdm_clk_div``, ``tdm_bclk``
     - ``ring_clk`` divided by 8, forwarded
     - 80 ns
     - 12.5 MHz, 128 bit clocks per TDM frame, one ring frame
   * - ``us_tx_clk``, ``ds_tx_clk``
     - ``ring_clk`` through an always-enabled clock gate to a pad
     - 10 ns
     - forwarded with each transmit byte

A three-bit counter ``div_cnt`` in ``u_clkrst`` advances at each ``ring_clk``
edge and is cleared by chip reset. The MII transmit clock is a flop
(``mii_clk_out``) that copies ``div_cnt[1]``, and ``tdm_bclk`` a flop that
copies ``div_cnt[2]``. The MII receive clock is a flop of its own
(``mii_rx_clk_out``) that loads the inverse of ``mii_clk_out``, so it rises
one ring clock before ``mii_tx_clk`` and one ring clock ahead of the MII
receive data, with the same period and a 50% duty cycle. Chip reset clears it
with the divider, so ``mii_rx_clk`` is low in reset and rises at the first
edge after it. In releases 1.0 and 1.1 ``mii_clk_out`` drives both MII clock
pads. The MII and TDM logic runs on ``ring_clk`` with enables from the
counter, and the divided clocks only leave the chip. Port paths to them carry
multicycle exceptions that follow from these phases, and the testbench asserts
the phases.

.. list-table:: Divider phases, by the value of ``div_cnt`` before the edge
   :header-rows: 1

   * - ``div_cnt``
     - at this ``ring_clk`` edge
   * - 0, 4
     - ``mii_rx_clk`` rises
   * - 1, 5
     - ``mii_tx_clk`` rises, MII outputs update, MII inputs are sampled
   * - 2, 6
     - ``mii_rx_clk`` falls
   * - 3
     - ``mii_tx_clk`` falls, ``tdm_bclk`` rises, TDM inputs are sampled
   * - 7
     - ``mii_tx_clk`` falls, ``tdm_bclk`` falls, TDM outputs update

In releases 1.0 and 1.1 both MII clocks rise at 1, 5 and fall at 3, 7.

The host launches MII transmit data after a rising ``mii_tx_clk`` edge and the
chip samples it at the next, 40 ns later. The chip launches MII receive data
one ring clock after a rising ``mii_rx_clk`` edge and the host samples it at
the next rising ``mii_rx_clk`` edge, 30 ns after the launch. TDM data changes
at the falling edge and is sampled at the rising edge half a bit period later.

The receive outputs may change in the 24 ns from a rising ``mii_rx_clk`` edge
to 16 ns before the next. A launch one ring clock after the rise leaves about
14 ns of that window for the data's delay to its pad beyond the clock's own,
and 10 ns for hold. A launch at its falling edge, two ring clocks after the
rise, would leave about 4 ns. Clock and data leave through the same kind of
pad and reach their pins within about 0.2 ns of each other, so about 3.5 ns of
slack would remain at the slow corner. We keep the one-clock lead for its wider
margins and because it leaves the clock low in reset.

The constraints are those of release 1.2. Each MII clock is generated at its
own pad from the buffer that drives it, so sign-off times each pin on its real
path. The timer gives both clocks the same ideal waveform, and the receive
output multicycles carry the lead. Setup spans three ring clocks
(``-start 3``, 30 ns), and hold stays at ``-start 3``, which puts the check at
the receive clock rise one ring clock before the launch (hold relation
-10 ns). The usual ``-hold -start 2`` would check against a receive clock edge
at the launch, which the chip does not have. The constraints of 1.0 and 1.1
time ``mii_rx_clk`` from the ``mii_tx_clk`` pad's driver, which does not reach
the ``mii_rx_clk`` pad, so their sign-off did not see the miss given in
*Easelo-RNC interface*, section Port timing.

Transition limits
-----------------

Three transition limits hold at every corner and in every mode. The clock
limit dates from release 3.1 and the core's data limit from release 3.2.

.. list-table::
   :header-rows: 1

   * - pins
     - limit
     - where it stands
   * - every clock pin of the core: trunk and tree buffers, clock gates, the
       SPI clock mux, the forward buffers, register and SRAM clock pins
     - 0.22 ns
     - ``set_max_transition -clock_path`` in ``constraints/transitions.sdc``
   * - every other pin of a standard cell or SRAM
     - 1.0 ns
     - ``set_max_transition`` on the design in ``constraints/layout_limits.sdc``
   * - the pads' core-side pins (``c2p``, ``c2p_en``, ``p2c``)
     - the tighter of their Liberty limit (1.2 ns out of an input pad,
       2.5 ns into an output pad) and 1.0 ns
     - as the core's data pins
   * - the board nets: the pads' board-side pins, the bond pads and the ports
     - 2.0 ns
     - ``set_max_transition`` on the design in ``constraints/transitions.sdc``

The clock limit carries the sign-off's clock pin bar of 150 ps at the typical
corner to the slow corner, where the tree is built and checked. We compared
the slow and typical output transition tables of the clock cells
(``sg13g2_buf_2`` to ``sg13g2_buf_16``, the clock gate ``sg13g2_slgcp_1`` and
the SPI clock mux ``sg13g2_mux2_2``) at every point with an input transition
up to 0.33 ns and a typical output transition of 50 to 200 ps. The slow
transition is 1.48 to 1.65 times the typical one (median 1.55). The smallest
ratio keeps the bar, since 1.48 x 150 ps = 222 ps, so the limit is 0.22 ns.
That is 2.2% of the 10 ns period.

The core's data limit is a tenth of the period. The slow tables set what a
slow edge costs. Over the 148 delay tables of the slow library (the first
rise and fall arc of each cell, at 23.4 fF), delay grows with input
transition at a median rate that falls steadily from 0.54 ns per ns at the
smallest edges to 0.26 ns per ns between 0.33 and 0.64 ns, 0.19 ns per ns
between 0.64 and 1.26 ns and 0.13 ns per ns above. An edge of 1.0 ns against
one of 0.2 ns adds a median 0.19 ns (at most 0.30 ns) to the stage that it
drives, and 0.25 ns to the setup of a ``sg13g2_dfrbp_1`` whose D pin it
reaches (0.26 to 0.51 ns). One such edge ahead of a register therefore costs
at most about 0.55 ns of the 10 ns period, within the margin that the 0.3 ns
setup goal and the measured slack leave. At 2.0 ns the same edge costs up
to 0.52 ns in the stage (median 0.34 ns) and 0.42 ns in setup, nearly twice
as much, and the timer interpolates in the tables' last interval, 1.24 ns
wide. A limit of 1.0 ns
stays inside the interval from 0.64 to 1.26 ns. The tables show no knee
below 1.0 ns, since the cost per ns only falls as edges slow, so they do not
argue for a tighter figure, and a tighter one would add buffers against the
1.08 mW left under the power goal.

The board nets keep 2.0 ns, a fifth of the period. The outputs' bond pads sit
on the board net and carry the output pad's edge into the 5 pF load (1.56 ns
at the slow corner). No repair changes that edge, and the sign-off's timer
holds every pin, bond pads included, to the one design limit of its
constraints, so the sign-off constraints cannot hold the core alone to
1.0 ns. ``make check-transitions`` holds the core to it instead.

The pads cannot be repaired from the core. Each output pad drives the fixed
board load, 2.08 ns at the slow corner at its pad pin against its own limit of
1.2 ns. Sign-off lists these pins under ``[[timing.macro_pin]]``, which leaves
their slew unjudged and holds their load to the range of the pad's tables.
The ``ring_clk`` pad's core pin has an edge of its own, about 0.21 ns at the
smallest load of the pad's tables, whatever it drives. The first trunk buffer
therefore stands at the core corner next to the pad (see Clock tree), so that
the pad drives 23.6 fF (7.7 fF of wire and the buffer's input). Its core pin
then switches in 0.20 ns at the slow corner, and the buffer's input sees
0.15 ns (run 051).

How the limits are read:

- Once the clocks are propagated, the sign-off's timer ignores clock-path
  limits and holds clock pins to the data limit instead. ``make
  check-transitions`` measures every clock pin of the core against the clock
  limit, every other core pin against the core's data limit and every pad
  core-side pin against its figure, on the routed layout with the sign-off
  run's parasitics, in each mode at each corner. It leaves out only the
  board-side pad pins and the bond pads, and it fails on any pin over its
  limit and on any pin that it cannot place in a class.
- Synthesis reads the mode constraints alone. The layout's repairs read
  ``constraints/layout_limits.sdc`` on top of them: the repair after
  placement, the repair after the tree once the tree is built, and the
  repairs at global route and in the ECO stage. The tree builder never sees
  it, because it takes a design limit as its aim. The clock-path limit stays
  out of the layout, since the tree builder would take it as an aim of
  167 ps against the 84 ps that it takes from the libraries (run 051).
- The layout's repairs leave the board's signal nets alone, since their
  edges are set by the pads and the board load.

Clock-domain crossing
---------------------

The only crossing is between ``spi_sck`` and ``ring_clk``. The SPI side captures
the command, address and write data into a hold register at the last
``spi_sck`` edge of their field. The hold register is outside the transfer reset,
so a quick rise of ``spi_cs_n`` cannot clear it. The SPI side then toggles a
request, which ``rnc_sync`` brings into ``ring_clk``. The access is done there,
and its read data and result are held until an acknowledge toggle, synchronized
back into ``spi_sck``, loads them during the eight dummy clocks of a read. The
hold register and the read data stay still while a request is pending, so they
cross as qualified buses.

The SPI side takes no new request while one is pending. The decision is made
once per transfer, at the eighth ``spi_sck`` edge, and a refused transfer
captures nothing. Within a burst each word is checked at its last edge.
The full rules are in *Easelo-RNC interface*, section SPI protocol.

``rst_n``, ``us_sd`` and ``ds_sd`` are asynchronous inputs and pass through
``rnc_sync``.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
   * - chip reset
     - ``rst_n`` low, asserted asynchronously, released through a synchronizer
       in ``ring_clk`` and directly in the SPI logic
     - every register, the dividers, the request and acknowledge toggles, and
       it forces both bypass selects on
   * - datapath reset
     - ``CTRL.dp_reset``, or chip reset
     - receivers, engines, mapper TDM and buffer logic, packet engine, control
       channel, and it forces both bypass selects on
   * - transfer reset
     - ``spi_cs_n`` high, or ``rst_n`` low
     - SPI bit counter and shift register

Resets are active low, asserted asynchronously and released synchronously. In
test mode each reset follows the ``rst_n`` pin directly. The SPI logic is reset
asynchronously and released while ``spi_sck`` is idle low, so it needs no
synchronizer and loses no bit of the first transfer. The SDC times that release
as recovery against ``spi_sck``.

The MII receive output flops (``mii_rxd[3:0]``, ``mii_rx_dv`` in
``rnc_packet_mii_tx``) and the TDM output flops (``tdm_dout[3:0]``,
``tdm_fsync`` in ``rnc_stream_mapper``) take the datapath reset in their data.
Each group loads only at its launch edge, the ring clock edge where
``mii_tx_clk`` rises (the MII rising-edge enable) or where ``tdm_bclk``
falls, and there it loads zero while the datapath reset or the interface's
retiming flop ``out_rst_q`` is low. The retiming flop loads the datapath
reset at the launch edge only, so it holds the outputs at zero through the
first launch edge after the release. A clear therefore lands where a new
value would, and the pins are low in exactly the ring clocks in which they
are low in releases 1.2 and 2.0.

Only the chip reset reaches the output flops' reset pins, through the
test-mode mux of the chip reset (``u_chip_rst_mux``) like every other flop
that it clears. Chip reset clears the outputs and the retiming flops at once.
The data that shifts through a retiming flop reaches the output flops only
through their data pins, which shift does not use, so the chains through them
are not disturbed.

Releases 1.2 and 2.0 drive the output flops' reset pins from ``out_rst_q``.
In test mode a mux on ``test_mode`` (``u_out_rst_mux``) gives those pins the
datapath reset directly, because an asynchronous reset must be held from a
pin during shift. In releases 1.0 and 1.1 the output flops take the datapath
reset directly, so it clears them at the first ring clock edge after the
register write.

What each reset does alone
--------------------------

Chip reset
   The ring keeps flowing through the node in bypass with its latency unchanged.
   The registers read their reset values, ``irq_n`` and ``wake_out`` are
   inactive, the MII and TDM outputs are idle, and SPI transfers are ignored.
   After release the host sees the registers at once. Routing-memory and
   stream-buffer accesses are refused until the initialisation ends 1,024
   clocks later, and the ring leaves bypass at the first frame boundary after
   lock and initialisation. A last node keeps its loopback, as described under
   Ring roles.

Datapath reset
   Both directions go to bypass at once and the ring keeps flowing. The host
   bridge, registers, counters, connection table and dividers keep running. The
   bridge refuses each routing-memory, stream-buffer and control-buffer access
   at once for as long as the reset lasts, while registers and the connection
   table stay accessible. Packets in the packet buffers and messages in the
   control buffers are lost, the MII and TDM outputs are idle, and MII and TDM
   inputs are ignored. The MII receive outputs go idle at their first launch
   edge in the reset, one ring clock after a rising
   ``mii_rx_clk`` edge, and the TDM outputs at the first falling edge of
   ``tdm_bclk``. Each holds its last value until then. ``tdm_bclk`` and the
   MII clocks keep running. After release the receivers hunt, and each
   direction leaves bypass at the first frame boundary after lock, with
   ``rfidx`` loaded again.

Transfer reset
   Only the SPI bit counter and shift register are cleared. A request already
   captured in the hold register completes, and its result shows in the status
   byte of a later transfer.

No port accepts a transfer while the logic behind it is in reset. The ring ports
keep relaying in bypass, which is not an acceptance, since nothing is taken from
or added to the stream.

Minimum lengths
---------------

A reset shorter than these does not clear what it must. Every flop that a reset
clears is cleared asynchronously, except the MII and TDM output flops, which
the datapath reset clears at their launch edge. The figures cover the
synchronizers and pipelines that must see the release and that launch edge,
with margin.

.. list-table:: Reset timing
   :header-rows: 1

   * - figure
     - value
     - what it covers
   * - ``rst_n`` low, minimum
     - 100 ns (10 ring clocks)
     - the ``ring_clk`` reset synchronizer and the SPI-side toggles. ``ring_clk``
       must run for at least three clocks within it, so that the loopback select
       and the signal-detect synchronizers, which have no reset, are known.
   * - ``rst_n`` high to first ``spi_cs_n`` falling
     - 40 ns
     - recovery of the SPI-side release against ``spi_sck``, and the
       ``ring_clk`` synchronizer (two clocks) before a request can arrive
   * - datapath reset, minimum
     - 8 ring clocks (4 in releases 1.0 and 1.1)
     - the registered reset and the bridge's view of it, and a falling
       ``tdm_bclk`` edge, where the TDM output clear lands. Two SPI writes are
       at least 56 ``spi_sck`` periods apart (2.24 us at 25 MHz), so a reset
       set and cleared by the host always exceeds it.
   * - ``spi_cs_n`` high, minimum
     - 40 ns
     - the asynchronous clear of the bit counter and shift register
   * - ``spi_cs_n`` falling to first ``spi_sck`` rising edge
     - 20 ns
     - at least 20 ns for the recovery budget, plus the ``spi_cs_n`` to
       ``spi_miso`` delay, since status bit 7 must meet the 20 ns output
       budget at the first edge

The testbench applies each reset at its minimum length, alone and together, in
mid-traffic and from a random start state, in each cycle of a request crossing
between the clocks, and makes an access in the first cycle after each reset
ends.
A datapath reset is also written at each of the eight ring clocks of a TDM
bit while every TDM output carries data and a frame leaves on MII, so that
the bench's clock-phase assertions see each output clear at its launch edge
(``+test=dpreset``).

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``ring_clk``
     - SPI flops clocked by
   * - ``func``
     - 0
     - 0
     - 10 ns
     - ``spi_sck``
   * - ``shift``
     - 1
     - 1
     - 50 ns (20 MHz)
     - ``ring_clk`` through ``rnc_clock_mux``
   * - ``capture``
     - 1
     - 0
     - 10 ns, at speed
     - ``ring_clk``

Eight scan chains of equal length are stitched by location after the first
global placement. Chain i enters on ``us_rxd[i]`` and leaves on ``ds_txd[i]``
through the test-mode mux (``rnc_test_mux`` in ``u_tx_fwd``) ahead of the
output pad. In test mode ``rst_n`` drives the resets directly and the dividers
are plain scan flops. Every flop of the core is in one of the eight chains,
among them the register of the previous loopback select, the MII receive clock
flop and the two retiming flops of the output clears. The SRAM macros are
outside the chains, and their DOUT flops are in them. In shift the MII and TDM
clock flops carry scan data, so ``mii_tx_clk``, ``mii_rx_clk`` and
``tdm_bclk`` toggle with it.

The output clears need no mux of their own in test mode (see Resets), so
capture observes the retiming flops and their clear terms like any other
logic. The 10 faults that release 2.0's clear muxes left untestable are gone
with the muxes.

Scan cannot test the unselected input of a mux on ``test_mode``, because
every such mux passes A1 through shift and capture. There are 20 of them:

- the chip, datapath and transfer reset muxes (``u_chip_rst_mux``,
  ``u_dp_rst_mux``, ``u_xfer_rst_mux``), which pass ``rst_n``
- the SPI clock mux (``u_spi_clk_mux``), which passes ``ring_clk``
- the 16 scan-out muxes ahead of the ring transmit pads (``g_scan_mux`` in
  ``u_tx_fwd`` and ``u_tx_ret``), which pass the chains or 0.

We count uncollapsed pin faults. Each mux gives stuck-at-0 and stuck-at-1 at
its unselected input and its select stuck at the test-mode value. Every logic
cell whose output leads only to that input adds stuck-at-0 and stuck-at-1 at
each of its pins, and an input pad there adds both at its core-side pin. The
cone ends at a flop and at a net with any other load, such as a flop's data
pin or an output, since that load observes the net. The ``spi_cs_n`` pad, the transfer reset's
gate and the buffers behind it feed only ``u_xfer_rst_mux``, and the
``spi_sck`` pad and its first tree buffer only ``u_spi_clk_mux``. The mux
faults follow from the RTL, while the cones grow with the layout's buffers.
``make report-reset-mux-faults`` lists every fault, and the count is the
``reset_mux_faults`` row of ``signoff/pending``.

The power plan's clock gates are transparent in shift, with their test enable
on ``scan_en``, and follow their enable in capture. Since release 3.0 a gated
register no longer keeps its own load condition (see Power), so a gate stuck
open loads its registers in a capture clock where they should hold. The
stuck-at-1 faults on the gates' enables, and on their test enables, which hold
a gate open in the same way, can therefore be tested. In release 2.0 these
were 280 redundant faults at 140 gates (``make report-gate-faults``).

In releases 1.1 and 1.2 the flops that their metal-only ECOs added were spare
flops outside the chains, and in 1.2 the receive clock flop followed the
scanned ``mii_clk_out`` in shift.

Pinout
======

There are 90 pads: 70 signals, six VDD and six VSS core pads, and one IOVDD and
one IOVSS pad per edge. The ports of ``easelo_rnc`` are the pad pins, named as
below.

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - core supply
     - pads
   * - west
     - ``ring_clk`` (next to the southwest corner), ``us_rxd[7:0]``, ``us_sd``,
       ``us_txd[7:0]``, ``us_tx_clk``
     - 2 VDD, 2 VSS
     - 25
   * - south
     - ``ds_rxd[7:0]``, ``ds_sd``, ``ds_txd[7:0]``, ``ds_tx_clk``
     - 2 VDD, 2 VSS
     - 24
   * - north
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq_n``,
       ``rst_n``, ``wake_out``, ``tdm_bclk``, ``tdm_fsync``, ``tdm_din[3:0]``,
       ``tdm_dout[3:0]``
     - 1 VDD, 1 VSS
     - 21
   * - east
     - ``mii_tx_clk``, ``mii_txd[3:0]``, ``mii_tx_en``, ``mii_tx_er``,
       ``mii_rx_clk``, ``mii_rxd[3:0]``, ``mii_rx_dv``, ``mii_rx_er``,
       ``test_mode``, ``scan_en``
     - 1 VDD, 1 VSS
     - 20

The ring ports sit on the west and south edges beside the clock corner, and the
host ports on the north and east. Each transmit byte sits beside its forwarded
clock and an IO supply pair. Each output drives a 5 pF board load.

Floorplan
=========

.. list-table:: Areas
   :header-rows: 1

   * - item
     - size
     - area
   * - 2 x RM_IHPSG13_2P_1024x32
     - 685.49 x 385.37 um
     - 0.528 mm2
   * - 4 x RM_IHPSG13_2P_512x32
     - 685.49 x 219.77 um
     - 0.603 mm2
   * - 4 x RM_IHPSG13_1P_256x32
     - 416.64 x 118.78 um
     - 0.198 mm2
   * - macros
     -
     - 1.329 mm2
   * - standard cells of the 3.0 netlist with scan flops, ties, repair
       buffers, spares and clock tree
     -
     - 0.705 mm2
   * - decap, 8% of standard-cell area
     -
     - 0.056 mm2
   * - core at 53% utilization, (1.329 + 0.705) / 0.53
     - 1.962 mm square
     - 3.85 mm2

Utilization is standard cells and macros over the core, without fill and decap,
as the sign-off figure counts it. With decap the rows are 54.3% full.

Release 3.0 sized the core from its netlist and rounded the side up to whole
rows and sites, 1962.24 um (*Floorplan, clocks and power*, section Outline).
From release 3.1 that side is a setting of the floorplan stage, so that the
die and every pad and bond pad centre of the hand-off hold when repair adds
cells. Around it the pad ring takes 380 um on each side
(60 um for the core ring and pad connections, 180 um pads, and 140 um for the
bond pads and the seal ring margin), so the die is 2722.24 um square, or
7.411 mm2 against a limit of 7.54 mm2. The west edge's 25 pads of 80 um fit
along any core side of 1880 um or more, so the core, not the pad ring, sets
the die.

The plan estimated 32,000 cells, about 0.74 mm2, and a die of about 2.5 mm,
which left out the bond pads and the seal ring margin. Release 2.0 kept
release 1.2's core of 1984.80 um (a 2744.8 um die, 7.534 mm2), because a core
sized from its netlist, which the clock gates had grown, would have taken the
die past the limit. Release 3.0 sizes the core again. Its netlist is
46,220 um2 smaller than 2.0's, and on the kept core its projected utilization
would be 51.6%, below the 52.5% that the routed layout must reach.

::

               north pads: SPI, TDM, rst_n, wake_out
      +---------------------------------------------------+
      | u_strm_fwd  u_strm_ret  u_ctl_fwd  u_ctl_ret      |  pins facing south
      |    stream mapper, host, control channel    MII    |
    w | u_rmem_fwd (pins south)                  logic    | e
    e |                                   +-------------+ | a
    s |  ring receivers, engines,         | u_pkt_*     | | s
    t |  framers (southwest)              | four 512x32 | | t
      |                  u_rmem_ret       | stacked,    | |
      |                  (pins north)     | pins paired | |
      +---------------------------------------------------+
        ring_clk corner    south pads: downstream port

Both ring ports meet at the southwest corner, so the receivers, engines and
framers sit there, with each routing memory beside its engine. The packet
buffers form a column on the east side between the engines and the MII pads, in
facing pairs with a common pin channel. The stream and control buffers sit along
the north edge beside the TDM and SPI pads.

.. list-table:: Macro placement sizes
   :header-rows: 1

   * - item
     - derivation
     - size
   * - packet column height
     - 4 x 219.77 um + 3 channels of 80 um
     - 1,119 um
   * - north row width
     - 4 x 416.64 um + 3 channels of 40 um
     - 1,787 um of 1,962 um
   * - east side, north row and packet column
     - 118.78 + 40 + 1,119 um
     - 1,278 um of 1,962 um
   * - width left between a routing memory and the packet column
     - 1,962 - 2 x 685.49 um
     - 591 um

The packet column has 80 um channels, since a facing pair brings up to 237 nets
into its common channel. Other macros keep at least 40 um channels, with soft
blockages at the channel mouths.

Spare groups (NAND, NOR, inverter, mux and scan flop, inputs tied) are placed on
a grid so that each point of the standard-cell rows is within 150 um of one. The
interior of each 1024x32 memory lies up to 193 um from its edge, and no spare can
stand there. The part beyond 150 um of any spare is (685.49 - 300) x
(385.37 - 300) um, about 32,900 um2 of each. That part of the requirement is
listed as a miss with its figure. No point of the smaller memories lies more
than 110 um from their edge, so they are covered.

Clock tree
==========

The clock must reach each sink within 3.5 ns of the pad with at most 0.7 ns of
skew. From the corner pad the far corner of the core is about 4 mm of wire
away, and the core centre about 2 mm. We build a buffered trunk on Metal4 and
Metal5 with a double-width rule from the pad to the core centre, and the tree
builder works from there, with SRAM clock pins on the register tree. Receive
and transmit port registers stay within 0.3 ns of the mean arrival, against a
sign-off bar of 0.5 ns.

The receive capture sets the window for the data path. With L the insertion
delay at a stage 1 flop and d the delay from its data pad to the flop, the
4.5 ns and 1.0 ns input delays give at the slow and fast corners:

- setup: 4.5 + d + t_su <= 10 - 0.3 + L, so d <= 5.2 + L - t_su,
- hold: 1.0 + d >= L + 0.05 + t_h, so d >= L - 0.95 + t_h.

The delay d includes the input pad. The insertion is balanced with the whole
tree, and where L exceeds 0.95 ns plus the pad's fast delay the difference is
added as hold delay on the data. The window is about 6 ns wide, and keeping the
sixteen capture flops near one arrival lets one delay setting fit them all.

On transmit, data and forwarded clock start from the same tree region near the
pads, so the insertion cancels. With A the data arrival at its pad and F the
forwarded clock at its pad, the 4.0 ns output delay and the 0 ns minimum give
0.05 <= A - F <= 10 - 4.0 - 0.3 = 5.7 ns.

Power
=====

The core ring and straps are on TopMetal1 and TopMetal2, Metal5 straps cross
each SRAM's Metal4 supply pins, and signals stay on Metal1 to Metal5. Wide
TopMetal2 lines keep 5 um apart where one is wider than 5 um and they run side by
side for over 50 um, in the ring and straps too. The rails are fed by six VDD
and six VSS core pads.

Static drop scales with current, so the limit of 2% at 1.25 times the peak
workload is 1.6% at the peak workload itself. It is judged at the slow corner
(1.08 V), where it is 17.3 mV per rail. The peak workload has each payload
position replaced in both directions, packets flowing both ways and all TDM
ports running. Supply current density stays under 70% of the kit's DC limit.

Power at the workload
---------------------

Release 1.2 drew 79.175 mW at the peak workload (slow corner, the workload
window of ``+test=workload``, run 028). The folded RTL drew 80.085 mW on its
first layout (run 031), split as below. The pads' power is set by the board
load and the data and stays. Logic switches little (0.93 mW), so holding the
inputs of pipelines on invalid data has almost nothing to save. Almost all of
a register's power is its clock pin: a flop whose clock runs draws 3.2 uW on
average where its output seldom toggles, and one behind a shut gate draws
0.006 uW.

=====================  ===========  ========
group                  instances    mW
=====================  ===========  ========
pads                   180          39.048
registers              7,235        20.415
clock tree buffers     1,533        9.495
SRAMs                  10           9.290
logic                  21,947       0.934
repair buffers         5,353        0.648
hold buffers           1,246        0.180
clock gates            62           0.074
=====================  ===========  ========

Release 2.0 puts a clock gate in front of each register group whose load
condition is false in most clocks of the workload. The gate's enable is the
group's existing load condition, computed in the same clock, so no register
loads in a different clock than in 1.2. In 2.0 the registers also keep that
condition in their own logic, so the function does not depend on the gate
(release 3.0 no longer does, see below). Every gate is the kit's latch-based
gate with its test enable on ``scan_en``, so it is transparent in shift and
follows its enable in capture. The saving of each gate is estimated from the
share of workload clocks in which its enable is high (``make gate-duty``),
the 3.2 uW of a running flop less the 0.006 uW of a stopped one, the 0.9 uW
share of leaf buffer power that each flop brings to the tree, and 3 uW for
the gate.

===========================  =====  =====  =========  ====================================
measure                      gates  flops  saving mW  cause
===========================  =====  =====  =========  ====================================
route write queues           16     704    2.83       entries load only on a push or retire
packet ring transmitters     20     420    1.64       FIFO words and frame state load per word or frame
stream mapper                5      389    1.54       assembly, sink and slot words load per TDM slot
host counters                24     384    1.50       each counter loads only on its event or clear
control channel              12     672    2.72       message words and parser state load per control byte
packet ring receivers        16     278    1.09       CRC, write and header registers load per packet byte
SRAM read data registers     10     320    1.22       load only in the clock after a read
stream lookup                2      209    0.81       result and slot registers load per slot
routing memory ports         10     302    1.14       request, response and host registers load per access
MII sender and receiver      15     289    1.05       load at the MII enable or per frame
host registers and bridge    6      163    0.65       load on SPI writes and host transfers
stream request orders        2      54     0.21       load on a push
route initialisation         2      22     0.08       runs only until the table is cleared
**total**                    140    4,206  **16.49**
===========================  =====  =====  =========  ====================================

The release's target is 1.2's figure less the sum of the estimates,
79.175 - 16.49 = 62.7 mW at the workload. It is a goal of the project on
``power_mw`` in the sign-off configuration. The locked limits stay as they
are.

Hazards of the gates:

- A gate's enable must meet setup at the gate, whose clock arrives earlier
  than at its flops. Before layout the worst enable has 4.5 ns of slack.
- A gate adds insertion and skew at its flops. The tree is built below each
  gate and balanced with the rest, within 3.5 ns of insertion and 0.7 ns of
  skew (2.517 ns and 0.361 ns at the slow corner on run 044, 2.691 ns and
  0.505 ns on release 3.2's layout, run 056, 2.491 ns and 0.373 ns on
  release 3.3's, run 065).
- Hold is thin (0.067 ns at the fast corner on run 031, 0.075 ns on run
  044, 0.093 ns on run 056, 0.091 ns on run 065), so the tree and the repair are judged at the fast corner.
- Registers that are loaded in every clock keep a free clock, and so do the
  synchronizers, the clock divider, the MII and TDM output flops with their
  retiming flops, and the SPI registers, whose clock runs only during a
  transfer.

Causes that were examined and left:

- SRAM enables. Each memory's enable is already high only in clocks with an
  access. The routing memories' port A reads the routing entry of every
  position, which is what their 7.3 mW pay for.
- Pipelines on invalid data. All logic together draws 0.93 mW.
- Repair and hold cells (0.83 mW together) are rebuilt by the new layout's
  own repair and counted in its result, not in the estimate.
- Clock tree depth and leaf sizing. The gates take 4,206 sinks off the free
  tree. A smaller leaf buffer was not tried, because its slew and skew would
  need a layout of their own.

Savings that show only at idle are reported beside the workload figure and
do not count toward the goal.

The first gated layout drew 62.245 mW at the workload (run 032), 17.84 mW
less than the folded RTL's first layout and 0.455 mW under the goal. The
estimate credited the tree only with the leaf buffers of the gated flops,
but the upper levels of the free tree shrank as well:

=====================  ===========  ===========
group                  run 031 mW   run 032 mW
=====================  ===========  ===========
pads                   39.048       39.039
registers              20.415       7.121
clock tree buffers     9.495        4.797
clock gates            0.074        0.245
SRAMs                  9.290        9.290
logic and buffers      1.762        1.755
**total**              80.085       62.245
=====================  ===========  ===========

Release 2.0 kept release 1.2's outline (run 033), and there the layout drew
62.602 mW, 0.098 mW under the goal. The smaller core cost most of the
difference in the clock tree (5.106 mW).

Gated registers in release 3.0
------------------------------

In release 2.0 each gated register still held its value through its own load
condition, a path from its output back to its input that the gate made
redundant. Release 3.0 takes these hold paths out. Where a register's load
condition is its gate's enable, the register loads at every edge of its gated
clock. Where the condition is narrower, as for a queue entry that loads on a
push to its own index, the register keeps only the part that the enable does
not give. The enable is still the existing load condition, computed in the
same clock, so no register loads in a different clock than in 2.0.

Groups whose registers had different load conditions behind one gate now have
a gate for each condition, so that none of their registers needs a hold path.

=========================  ==========  ==========  ===============================================
measure                    2.0 gates   3.0 gates   change
=========================  ==========  ==========  ===============================================
host registers and bridge  6           7           one gate for each half of the MAC address
control channel            12          18          one gate for each of a transmitter's three
                                                   message words and for each entry of a
                                                   receiver's write queue
stream mapper              5           11          one gate for the sink word and one for the
                                                   read request of each TDM port
host counters              24          21          counters 21 to 23 are not built
**total**                  140         150
=========================  ==========  ==========  ===============================================

The other measures keep their gates. The 150 gates of the power plan clock
4,158 flops, beside the connection table's 60 gates and the two forwarded
clock gates. Of the gated flops 230 keep a narrower condition: entries that
load on a push to their own index, the stream lookup's per-port results,
the send state's output byte while the ring is inactive, and the write
queues' lanes. Every gate also has a flop that loads whenever the gate
opens, so a gate stuck open shows in capture and no gate's enable fault is
redundant (``make report-gate-faults``).

Without their hold paths, registers fed by a shared or streaming source see
it on their data pins in every clock, and the flops' data pins draw power
for it. The first 3.0 layout drew 63.68 mW at the workload, over the goal
(run 043). The write queues' entries therefore take the push fields only
with their own write, and the ring packet receivers take a ring byte only
while a frame is parsed. A queue entry that is not written then takes zero
into its address and keeps its lanes and mask, and the receivers' length,
CRC and buffer registers take zero. The figures script of run 042 then
counts 645 gated flops whose data pin equals their output while the gate is
closed, against 230 without the isolation. Synthesis gives 24,213
cells, 506,279 um2 of cells without pads and memories and 7,051 flops,
against 29,442 cells, 552,781 um2 and 7,102 flops for 2.0 (runs 042 and
044).

The gates are placed in the RTL through ``rnc_clock_gate``, as in 2.0. Gates
inferred by synthesis from enable registers were tried instead, on release
2.0's RTL (run 042). Synthesis gated only the SRAM read data registers, 344
flops behind 76 gates, and it cannot join the test enable of a gate that it
infers to ``scan_en``. On 3.2's RTL the same trial gates only the routing
memories' 24 port A read data bits, since the groups whose load condition
was their gate's enable have no enable left once the gate is a wire (run
062).

The function now rests on the gates:

- A gate's enable must meet setup at the gate, whose clock arrives earlier
  than at its flops, at the slow corner, and hold at the fast corner.
  ``make report-gate-timing`` reports both for every gate on the routed
  layout with the sign-off run's parasitics. In run 044 the worst enable has
  2.793 ns of setup slack at the slow corner and 0.264 ns of hold slack at
  the fast corner.
- In shift every gate is transparent, and in capture it follows its enable,
  so scan tests the enables (see Modes and scan).

The goal stays at 62.7 mW. Runs 032 and 033, two 2.0 layouts whose core
sides differ by 3.84 um, drew 0.36 mW apart, so a goal at 2.0's 62.602 mW
would leave no margin. On the 3.0 outline the layout draws 61.623 mW at the
workload (run 044), against 2.0's 62.602 mW.

Figures from the testbench
==========================

The testbench prints ``FIGURE ring_mbps N`` in the workload run, the lower
direction's rate of correct bytes at the transmit pads in Mb/s, with a goal of
800. It prints ``FIGURE hop_clocks N`` in each run that relays, the largest
receive-pad to opposite transmit-pad latency in ring clocks, with a limit of 10.

Figbird-WDE interface
=====================

This document gives what is seen at the ports and registers of
``figbird_wde``, fully enough to verify the block from it. Bit 0 is the least
significant bit of a field, and a multi-byte field in a frame is sent most
significant byte first. Cycles are counted in the clock of the interface
concerned, and edge 0 is the edge at which a transfer is taken.


Ports
-----

Every output comes from a register or is a constant (``axi_arsize``,
``axi_arburst``, ``axi_arcache``, ``axi_arprot`` and, until scan insertion,
``scan_out``). Every input is taken by its interface's
first register, except ``axi_arready`` and ``port_tx_ready``, which reach the
output registers' enables through one gate level. The budget is the input or
output delay outside the block, counted from the mean clock arrival at the
block's registers of that clock.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 46 12

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``core_clk``
     - 1
     - in
     -
     - 1.0625 GHz main clock, scan_clk in the shift mode
     -
   * - ``fab_clk``
     - 1
     - in
     -
     - core_clk divided by two outside, rising edges aligned with core_clk
     -
   * - ``link_clk``
     - 1
     - in
     -
     - 300 MHz, asynchronous to the other two
     -
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low, also the AXI ARESETn and the descriptor
       interface's reset
     - 941 ps max
   * - ``link_rst_n``
     - 1
     - in
     - async
     - Link reset, active low, also the reset of the link layer behind
       ``port_*``
     - 941 ps max

AXI4 read master (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 46 12

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``axi_arvalid``
     - 1
     - out
     - core_clk
     - AR valid
     - 425 ps
   * - ``axi_arready``
     - 1
     - in
     - core_clk
     - AR ready
     - 470 ps
   * - ``axi_arid``
     - 3
     - out
     - core_clk
     - Port number
     - 425 ps
   * - ``axi_araddr``
     - 64
     - out
     - core_clk
     - Host byte address, may be unaligned
     - 425 ps
   * - ``axi_arlen``
     - 8
     - out
     - core_clk
     - Beats minus one
     - 425 ps
   * - ``axi_arsize``
     - 3
     - out
     - core_clk
     - Always 5 (32 bytes)
     - 425 ps
   * - ``axi_arburst``
     - 2
     - out
     - core_clk
     - Always INCR (2'b01)
     - 425 ps
   * - ``axi_arcache``
     - 4
     - out
     - core_clk
     - Always 4'b0010
     - 425 ps
   * - ``axi_arprot``
     - 3
     - out
     - core_clk
     - Always 3'b000
     - 425 ps
   * - ``axi_rvalid``
     - 1
     - in
     - core_clk
     - R valid
     - 470 ps
   * - ``axi_rready``
     - 1
     - out
     - core_clk
     - R ready
     - 425 ps
   * - ``axi_rid``
     - 3
     - in
     - core_clk
     - Port number of the read
     - 470 ps
   * - ``axi_rdata``
     - 256
     - in
     - core_clk
     - Read data
     - 470 ps
   * - ``axi_rresp``
     - 2
     - in
     - core_clk
     - Response, OKAY or an error
     - 470 ps
   * - ``axi_rlast``
     - 1
     - in
     - core_clk
     - Last beat of the read
     - 470 ps

Descriptors (south edge, west third)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 46 12

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``desc_valid``
     - 1
     - in
     - core_clk
     - Descriptor valid
     - 375 ps
   * - ``desc_ready``
     - 1
     - out
     - core_clk
     - Descriptor taken when high with ``desc_valid``
     - 375 ps
   * - ``desc_data``
     - 128
     - in
     - core_clk
     - Descriptor (see Descriptor)
     - 375 ps

AHB-Lite slave (south edge, west third)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every AHB port is on fab_clk. Inputs have a budget of 940 ps and outputs
850 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``ahb_hresetn``
     - 1
     - in
     - HRESETn, active low, asserted and released on fab_clk edges
   * - ``ahb_hsel``
     - 1
     - in
     - Slave select
   * - ``ahb_haddr``
     - 16
     - in
     - Byte address within the register map
   * - ``ahb_htrans``
     - 2
     - in
     - Transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - Write when high
   * - ``ahb_hsize``
     - 3
     - in
     - Size, only 3'b010 (word) is accepted
   * - ``ahb_hburst``
     - 3
     - in
     - Burst type, not used
   * - ``ahb_hprot``
     - 4
     - in
     - Protection, not used
   * - ``ahb_hwdata``
     - 32
     - in
     - Write data
   * - ``ahb_hready``
     - 1
     - in
     - Bus ready, qualifies the address phase
   * - ``ahb_hreadyout``
     - 1
     - out
     - Slave ready
   * - ``ahb_hresp``
     - 1
     - out
     - Response, 1 for ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - Read data

Port streams (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~

Each signal is a vector with one lane a port. Port *p* uses bit *p* of a
one-bit signal, bits 2\ *p*\ +1:2\ *p* of ``port_tx_keep`` and bits
64\ *p*\ +63:64\ *p* of ``port_tx_data`` and ``port_open_addr``. Every port
signal is on link_clk, with a budget of 1,330 ps in and out.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``port_tx_valid``
     - 8
     - out
     - Frame word valid
   * - ``port_tx_ready``
     - 8
     - in
     - Link layer takes the word
   * - ``port_tx_sof``
     - 8
     - out
     - First word of a frame
   * - ``port_tx_eof``
     - 8
     - out
     - Last word of a frame
   * - ``port_tx_abort``
     - 8
     - out
     - Frame is aborted, only with ``port_tx_eof``
   * - ``port_tx_keep``
     - 16
     - out
     - Bit 0 low dword valid, bit 1 high dword valid
   * - ``port_tx_data``
     - 512
     - out
     - Frame word
   * - ``port_open_req``
     - 8
     - out
     - OPEN request
   * - ``port_open_addr``
     - 512
     - out
     - Destination SAS address of the OPEN
   * - ``port_open_accept``
     - 8
     - in
     - OPEN accepted
   * - ``port_open_reject``
     - 8
     - in
     - OPEN rejected
   * - ``port_close_req``
     - 8
     - out
     - Close request
   * - ``port_closed``
     - 8
     - in
     - Connection closed
   * - ``port_rrdy``
     - 8
     - in
     - One frame credit

Pass-through and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 46 12

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``pt_in``
     - 288
     - in
     - core_clk
     - Host bridge completion bus, north edge, middle third
     - 515 ps
   * - ``pt_out``
     - 288
     - out
     - core_clk
     - ``pt_in`` delayed by two register stages, south edge, middle third
     - 515 ps
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - Shift enable, 0 in the functional mode
     - 30%
   * - ``test_mode``
     - 1
     - in
     - scan_clk
     - Test mode, 0 in the functional mode, forces the clock gates on
     - 30%
   * - ``scan_in``
     - 16
     - in
     - scan_clk
     - Chain inputs
     - 30%
   * - ``scan_out``
     - 16
     - out
     - scan_clk
     - Chain outputs, tied low in the RTL
     - 30%

The test ports are held to 30% of the clock period in the functional mode.
In the shift mode every port is held to 3 ns in and out against scan_clk.
Drivers are ``BUFx4_ASAP7_75t_L`` and loads 10 fF. The block has 2,324 signal
pins.

``pt_out`` carries no reset and no enable, so the two stages pass ``pt_in``
through during any reset too.


Descriptor
----------

``desc_data`` holds one XFER_RDY or first-burst descriptor.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 1:0
     - Kind: 0 XFER_RDY, 1 first burst, 2 and 3 reserved
   * - 9:2
     - Context index
   * - 15:10
     - Reserved, ignored
   * - 31:16
     - Target port transfer tag (TPTT), copied to every DATA frame of the
       grant
   * - 63:32
     - Requested offset, the relative offset of the grant's first byte
   * - 95:64
     - Write data length, the granted length in bytes
   * - 127:96
     - Reserved, ignored

The context pipeline checks a descriptor in this order, and the first check
that fails gives the status:

#. Kind 2 or 3 gives BAD_KIND.
#. Context valid bit 0 gives CONTEXT_INVALID.
#. First burst with first burst disabled in the context, or with an offset
   other than 0, gives BAD_KIND.
#. An offset other than the context's next offset gives OFFSET_MISMATCH.
#. A length of 0 or above 16,777,215, or an offset plus length (without
   overflow) above the expected data transfer length, gives LENGTH_ERROR.
#. A port whose link half is in reset, or has not finished its flush after
   a link reset, gives LINK_RESET. Like the other checks it applies in the
   descriptor's first cycle in the check stage. A passing descriptor that
   then waits for grant space when the link reset is seen becomes a grant
   with status LINK_RESET, as the queued grants of its port do.

A descriptor that passes writes next offset = offset + length back to the
context and becomes a grant. A descriptor that fails changes nothing in the
context, and its done entry is posted.

Descriptor stream
~~~~~~~~~~~~~~~~~

A write command has at most one XFER_RDY in flight, because a target may
send the next XFER_RDY for a command only once it has received the write
data that the previous one asked for (SAS Protocol Layer - 4 (SPL-4), SSP
transport layer, XFER_RDY frame). One context is one command, and a
descriptor is in flight from its handshake on ``desc_*`` until the last
frame of its grant has started on its port. The receive transport block
passes descriptors on in the order of their frames, so a stream from
targets that keep the rule has at most one descriptor in flight for each
context, and a port without credit then never holds back descriptors for
other ports, whatever the number of contexts waiting on it.

A first-burst descriptor and an XFER_RDY descriptor of one command count as
two descriptors of that context, so a target that sends the XFER_RDY for
the rest of a command before it has received the first burst goes beyond
the rule.

A stream beyond the rule is still processed in order and completely, but a
port without credit can then hold back the others. A grant waits in the
pending store when its port's queue is full or an older grant of the port
waits in its park, list or refill, and a context has at most one grant
there (specification, Pending grants). A further passing descriptor for a
context that has a grant in the store holds the check stage until that
grant has left the store for the park, and every later descriptor waits
with it, whatever its port. Four descriptors for one context on a port
without other grants are therefore taken without a hold.


Context
-------

A context is 192 bits in three 64-bit words, one in each context RAM, at the
context index.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Word
     - Bits
     - Field
   * - 0
     - 63:0
     - Destination SAS address, driven on ``port_open_addr``
   * - 1
     - 15:0
     - Initiator tag, the SSP tag in the frame header
   * - 1
     - 18:16
     - Port (phy) number
   * - 1
     - 19
     - Valid
   * - 1
     - 20
     - First burst enabled
   * - 1
     - 29:21
     - First SGE index, 0 to 511
   * - 1
     - 39:30
     - SGE count, 1 to 512. A count of 0 means no SGL, and any grant ends
       SGL_SHORT
   * - 1
     - 63:40
     - Hashed destination SAS address, for the frame header
   * - 2
     - 31:0
     - Expected data transfer length of the command, in bytes
   * - 2
     - 63:32
     - Next offset, the bytes granted so far, written back by the pipeline

In the window registers the context is bits 191:0, word *w* being bits
64\ *w*\ +63:64\ *w*.


Scatter-gather entry
--------------------

An SGE is 128 bits, and the SGE store holds entries 0 to 511.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63:0
     - Host byte address
   * - 95:64
     - Length in bytes, 0 for an entry that is skipped
   * - 127:96
     - Reserved

A context's SGL is the entries from its first SGE index on, for its SGE count,
wrapping from 511 to 0. The grant's range, from offset to offset + length, is
mapped onto the SGL's entries laid end to end from the first one. If the SGL
ends before the end of the range, the frame in which it ends and the rest of
the grant are discarded, and the grant ends SGL_SHORT. The frames before it
are sent. When the SGL ends exactly at the end of a frame, that frame is the
one discarded, although all of its bytes are in the SGL. Entries of length 0
at the end of the SGL do not change this.


DATA frame
----------

A grant is sent as frames of 1,024 payload bytes, except the last, which
carries the rest. Frames of a grant are sent in order of offset, on the port
of the context, and frame *k* carries the data offset grant offset +
1,024 *k*.

Frame byte *b* is in word *b* / 8, at bits 8(*b* mod 8)+7:8(*b* mod 8).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bytes
     - Field
   * - 0
     - Frame type, 0x01 (DATA)
   * - 1 to 3
     - Hashed destination SAS address (context word 1, bits 63:40)
   * - 4
     - 0
   * - 5 to 7
     - Hashed source SAS address (register SOURCE_HASH)
   * - 8 to 10
     - 0
   * - 11
     - Bits 1:0 the number of fill bytes, other bits 0
   * - 12 to 15
     - 0
   * - 16 to 17
     - Initiator tag (context word 1, bits 15:0)
   * - 18 to 19
     - TPTT of the descriptor
   * - 20 to 23
     - Data offset of the first payload byte
   * - 24 on
     - Payload, then 0 to 3 fill bytes of 0 up to the next dword

A frame with *n* payload bytes has *f* = (4 - *n* mod 4) mod 4 fill bytes and
3 + ceil((*n* + *f*) / 8) words. ``port_tx_keep`` is 2'b11 on every word but
the last, and on the last it is 2'b01 when (*n* + *f*) mod 8 is 4 and 2'b11
otherwise. The high dword of a last word with keep 2'b01 carries nothing and
is not checked. The CRC is added by the link layer.


Done entry
----------

Each descriptor produces exactly one done entry, read through the DONE
register. A core reset loses the entries of the grants in flight.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 31
     - Valid, 0 when the done queue was empty (the whole word is then 0)
   * - 30:27
     - Status
   * - 26:24
     - Port, context word 1 bits 18:16 as read, also for an invalid context
   * - 23:16
     - Context index of the descriptor
   * - 15:0
     - TPTT of the descriptor

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - Every frame sent, the last word of the last frame taken on the
       port. A link reset after the entry is posted leaves it OK, although
       the link layer drops what it still holds of the frame.
   * - 1
     - CONTEXT_INVALID
     - Context not valid
   * - 2
     - OFFSET_MISMATCH
     - Offset is not the context's next offset
   * - 3
     - LENGTH_ERROR
     - Length 0, too long, or past the expected length
   * - 4
     - BAD_KIND
     - Reserved kind, or first burst not allowed
   * - 5
     - SGL_SHORT
     - SGL ended inside the grant
   * - 6
     - HOST_ERROR
     - A read beat of the grant had an error response
   * - 7
     - OPEN_REJECTED
     - The OPEN for the grant was rejected
   * - 8
     - LINK_RESET
     - The port's link half was reset, or was in reset

A successful grant's entry is posted after the last word of its last frame
has moved on the port. Until then the grant is in flight, and a core reset
loses its entry. A grant that fails after the check is posted once the
last frame that it sends is written into the port's FIFO and its other
planned frames are discarded, so a core reset can still drop that frame or
end it with an abort word. The frames that were not yet planned when it
failed are never planned, so they are neither read (see AXI read rules) nor
sent. Its status is OPEN_REJECTED or LINK_RESET, whichever came first, if
either reached the grant before that point, otherwise the status of its
first discarded frame in frame order, and otherwise OK. A short frame that
also has a bad beat gives HOST_ERROR.

A reject or link reset can therefore replace an earlier HOST_ERROR or
SGL_SHORT. The grant's planned frames are discarded inside the block, and
the ports do not show when the last of them goes. When the
``port_open_reject`` pulse for the grant's OPEN, or the fall of
``link_rst_n``, comes after the handshake of the grant's first bad beat and
before its done entry can be read through DONE, the status is either
HOST_ERROR or that of the reject or reset, and both are correct. A reject
or link reset before the bad beat gives its own status, and one after
the done entry has been posted leaves the entry as it is.

The grants of a port complete in order of their descriptors. Descriptors
that fail the check, LINK_RESET included, are posted at once, in descriptor
order, and may pass earlier grants of their port. The order across ports is
free.


AXI read rules
--------------

Every read has ``axi_arsize`` = 5, ``axi_arburst`` = INCR, ``axi_arcache`` =
4'b0010, ``axi_arprot`` = 3'b000 and ``axi_arid`` = port. A read carries 1
to 1,024 bytes from ``axi_araddr``, which may be unaligned, and
``axi_arlen`` = ceil((``axi_araddr`` mod 32 + bytes) / 32) - 1. A read crosses
no 4 KB host boundary, SGE boundary or frame boundary. A frame with a
boundary inside it is read by several reads, which share its tag.

The reads of one port are issued in order, and the host bridge must return
them in order on their ID. Beats of different IDs may interleave beat by
beat. The block has at most ``NUM_TAGS`` frames and at most 8 reads a port in
flight. An ``axi_rresp`` other than OKAY on any beat marks the frame that
the beat belongs to as HOST_ERROR, and the beat's data is not used.

A grant fails after the check by HOST_ERROR, OPEN_REJECTED or LINK_RESET
(see Done entry). The reads of a failed grant are a leading part, in order,
of those that it would have issued had it not failed. The reads of frames planned
before the failure was recorded are issued and their data dropped, and no
frame after them is read. Counted from the cause, at most 8,192 payload
bytes of a failed grant are read by reads whose AR handshake comes after
it. The cause is the ``port_open_reject`` pulse that rejects the grant's
OPEN, the fall of ``link_rst_n``, or the handshake of the grant's first beat
with a response other than OKAY. A grant that fails while the block still
looks for its first byte in the SGL, which takes about three core cycles
for each entry before it, issues no read.

``axi_rready`` may be low in any cycle. The alignment path holds for a cycle
when a beat completes two buffer words or when its write would meet a read
phase that the port's frame builder claims, which it does only while its
FIFO holds fewer than 16 words, and ``axi_rready`` falls when the two-beat
skid buffer in front of it is full. It is low during a core reset.

The host round trip of a read is the time from its AR handshake to the
handshake of its last beat.


Port protocol
-------------

The rules below hold for each port separately, in link_clk. Rules on an
input are obligations of the link layer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Dir
     - Rule
   * - ``port_open_req``
     - out
     - Level. Rises with ``port_open_addr`` already stable and stays high
       until the request is answered. It falls at the second link_clk edge
       after the answer pulse rises, so it is still high in the cycle after
       the pulse, which is not a new request. It is never withdrawn, by a
       core reset neither.
   * - ``port_open_addr``
     - out
     - Destination SAS address, stable while ``port_open_req`` is high.
   * - ``port_open_accept``, ``port_open_reject``
     - in
     - One-cycle pulse, only while ``port_open_req`` is high. Exactly one of
       them answers each request.
   * - ``port_close_req``
     - out
     - Level, raised only while a connection is open and the output
       register is empty, so between frames or, in a flush, after the
       abort word has moved. Held until ``port_closed``, and falls like
       ``port_open_req`` one cycle after the pulse.
   * - ``port_closed``
     - in
     - One-cycle pulse, only while a connection is open, and one for each
       connection. It acknowledges ``port_close_req``, or, without a
       request, tells that the link layer closed the connection itself. A
       frame whose first word was offered by then is still sent to its end
       (see below). A pulse in the
       same cycle as ``port_open_accept`` means a connection that closed at
       once.
   * - ``port_rrdy``
     - in
     - One-cycle pulse, one frame credit. A pulse counts from the cycle of
       ``port_open_accept`` until ``port_closed``. Credits start at zero at
       each open, and pulses that would put more than 127 credits ahead of
       the frames sent are ignored.
   * - ``port_tx_*``
     - out, ``port_tx_ready`` in
     - A word moves in a cycle in which ``port_tx_valid`` and
       ``port_tx_ready`` are both high. While no connection is open, the
       link layer takes the words offered and discards them.

A frame is sent only inside an open connection and with a credit, and takes
one credit. Once the first word of a frame has moved, ``port_tx_valid`` stays
high until its last word has moved, so there is no gap inside a frame. The
next frame may start in the cycle after the last word of the one before.
``port_tx_sof`` marks the first word and ``port_tx_eof`` the last.

A frame that cannot be completed is ended by an abort word, an extra word
after the last word sent, with ``port_tx_eof`` and ``port_tx_abort`` high,
``port_tx_keep`` 2'b11 and ``port_tx_data`` 0. ``port_tx_abort`` is never
high on any other word. A link half sends an abort word only when the core
stops feeding the frame, during a core reset or a flush.

A close by the link layer can cross a close request. ``port_close_req`` can
rise in the cycle after an unsolicited ``port_closed`` and then falls after
one cycle. The link layer takes that pulse as the answer to it, sends no
second ``port_closed``, and ignores ``port_close_req`` while it has no
connection.

A close by the link layer can also meet the start of a frame. A frame
belongs to the connection when its first word is offered (``port_tx_valid``
and ``port_tx_sof`` high) in or before the cycle in which ``port_closed`` is
high, whether or not that word moves in that cycle. The link layer sends such
a frame to its end, and a ``port_closed`` never cuts it. From the cycle after
the pulse, the link half offers no first word until the next connection is
open. A frame that had not offered its first word by the cycle of the pulse
stays in the port's FIFO and is sent on the next connection, with a credit of
that connection, so every frame that a grant counts was sent inside a
connection. ``port_tx_ready`` must not depend on the connection, or the port
hangs.

A rejected OPEN ends the grant with OPEN_REJECTED, and the port opens anew
for the next grant. A port connected to one destination closes before it
opens to another. When the link layer closes a connection on its own, frames
already in the port's FIFO are sent on the next connection, which opens to
the same destination, and each waits for a credit of that connection. If
that OPEN is rejected, every frame in the FIFO is dropped, and the grant
that had frames there ends OPEN_REJECTED.

Every reset ends with a flush of each port, in which the link half answers
any OPEN it has requested, closes any connection and empties its FIFO before
the port opens again.

.. list-table:: Ports during and after a reset
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Seen at ``port_*``
   * - ``core_rst_n``
     - During the core reset a link half raises only an OPEN or close that
       the core requested before it saw the reset, which can still rise up
       to about 15 ns after ``core_rst_n`` falls. It may complete frames
       that are whole in its FIFO, and ends a frame whose words stop
       arriving with an abort word. After it the flush keeps an outstanding
       OPEN up until it is answered, closes an open or just-accepted
       connection with ``port_close_req`` and ends a frame in progress with
       an abort word. The port then opens only for a new grant.
   * - ``link_rst_n``
     - ``port_tx_valid``, ``port_open_req`` and ``port_close_req`` are low
       from the third link_clk edge after ``link_rst_n`` falls until the
       synchronized reset ends, and the inputs are ignored in that time.
       ``port_tx_data`` and ``port_open_addr`` then hold no defined value.
       The link layer is reset by the same signal. After the reset and the
       flush the first action on a port is an OPEN request.


Register map
------------

The AHB-Lite slave takes 32-bit word transfers at byte offsets in
``ahb_haddr``. Unmapped offsets read 0 and ignore writes, with an OKAY
response, and writes to read-only registers are ignored and do not pop DONE.
Bits that the table does not name read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x46570001
   * - 0x004
     - SOURCE_HASH
     - RW, core
     - Bits 23:0 hashed source SAS address, held on core_clk, set to 0 by
       the core reset and kept through an AHB reset. A write takes effect at
       the core edge that takes the request.
   * - 0x008
     - STATUS
     - RO, core
     - Bits 7:0 connection open or closing, as the core sees it one cycle
       late. Bits 15:8 link reset, from the cycle the core sees it until the
       port's flush is complete. Bits 20:16 done queue count (0 to 16) at
       the core edge that takes the read.
   * - 0x00C
     - DONE
     - RO, core, read pops
     - Oldest done entry (see Done entry), 0 when empty
   * - 0x010
     - WINDOW_COMMAND
     - RW, write core
     - A write starts a window access. Bit 0 is write (1) or read (0), bit 1
       selects an SGE (1) or a context (0), and bits 17:8 hold the index.
       A context uses bits 15:8 and an SGE bits 16:8, so the index is taken
       modulo 256 or 512. A read returns these bits and 0 elsewhere.
   * - 0x020 to 0x034
     - WINDOW_DATA0 to WINDOW_DATA5
     - RW
     - Staging data, DATA0 bits 31:0 up to DATA5 bits 191:160 of a
       context. An SGE uses DATA0 to DATA3.

The staging registers (WINDOW_COMMAND, WINDOW_DATA0 to WINDOW_DATA5) have no
reset and read back undefined until first written after power-up.

Transfer timing
~~~~~~~~~~~~~~~

The address phase is only registered, so every OKAY transfer has at least
one wait state. A transfer marked core goes to core_clk through a request
and acknowledge handshake. Back-to-back transfers run without idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Transfer
     - Data phase (fab_clk cycles)
     - Wait states
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - none, OKAY
     - 0
   * - ID, WINDOW_DATA0 to WINDOW_DATA5, WINDOW_COMMAND read, unmapped
       offsets, writes to read-only registers
     - 2
     - 1
   * - SOURCE_HASH read or write, STATUS read, DONE read
     - 3
     - 2
   * - WINDOW_COMMAND write of a context write
     - 4
     - 3
   * - WINDOW_COMMAND write of a context read or of an SGE access
     - 5
     - 4
   * - ``ahb_hsize`` other than 3'b010, at any offset
     - 2, ERROR
     - ERROR response

The figures hold when the window access is taken at once. A window access
waits longer for a locked context (at most three core cycles) or for the
walker, and a core transfer waits through a core reset. It never waits for a
grant queue, the done queue or a port's credit. An ERROR response is two cycles, ``ahb_hresp``
high with ``ahb_hreadyout`` low and then both high, and the transfer has no
effect. ``ahb_hreadyout`` is high whenever no transfer of this slave is in
its data phase.

Windows
~~~~~~~

A window write takes the index and the staging data as they are when
WINDOW_COMMAND is written, and the core copies index, command and all 192
data bits when it takes the request. A context read loads WINDOW_DATA0 to
WINDOW_DATA5, and an SGE read loads WINDOW_DATA0 to WINDOW_DATA3 and leaves
WINDOW_DATA4 and WINDOW_DATA5 unchanged. The data are loaded one cycle before
the transfer completes.

DONE
~~~~

The oldest entry is popped when the core takes the DONE read, at the first
core edge after the request, and the read returns it with bit 31 set, or 0
when the queue is empty at that edge. A DONE read and new entries in the same
core cycle all take effect, and the new entries stay in the queue, so a read
of an empty queue returns 0 even when an entry arrives in that cycle.

Resets seen from the AHB side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0 and
``ahb_hrdata`` 0. After the release, the data phase of every OKAY transfer,
local ones included, is extended with ``ahb_hreadyout`` low until the core has
no request in progress and its last response has been dropped. An ERROR
response does not wait. A transfer offered in the first cycle after the
release is taken, and with the core idle it completes in its normal time.

A window request that the core took before the AHB reset completes with the
index, command and data that it was given, and its response is dropped. A
request raised but not yet taken is dropped. A DONE read that the core took
before the reset pops its entry, which is then lost. SOURCE_HASH is kept.

During a core reset a core transfer waits with ``ahb_hreadyout`` low until the
core is out of reset and then completes, with SOURCE_HASH and DONE reading 0.
A window request in flight when the core is reset is carried out again after
the reset from the staging registers, so a window write is done once or
twice with the same data, and a read returns the value after the reset.
Local registers keep working during a core reset.


Latency
-------

The descriptor handshake is at core edge 0. The context RAM is addressed in
cycle 1, the context registered at edge 2, checked in cycle 3, and the port's
OPEN request flag is set at edge 3. The link half samples the flag in a
two-register synchronizer, and ``port_open_req`` rises two link_clk edges
after the edge whose first stage captured it.

``open_latency_cycles`` is the number of core cycles from the descriptor
handshake edge to that first sampling link edge, rounded up. The testbench
finds that edge by counting the two link stages back from ``port_open_req``,
steps the descriptor one core cycle at a time across a link period, and
prints the smallest count. It must be at most 6. The measurement is made
without contention, on a port with no connection, no open or close in
progress and an idle link half.

The pass-through adds exactly two core_clk cycles. A value on ``pt_in`` that
stage 1 takes at edge 0 is on ``pt_out`` after edge 1, and the receiving
register takes it at edge 2.


Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Window access and a descriptor for the same context
     - Ordered by arrival at the context pipeline arbiter. In the same
       cycle a write-back goes first, then the window access, then the
       descriptor. A window access to a locked context waits until the
       checks of the descriptors already in the pipeline for that context
       are decided and their next offsets written back, and every
       descriptor that arrives meanwhile waits behind the window access.
   * - Window write of a context with queued or parked grants
     - Those grants keep the values read at their check, and the write
       applies to descriptors checked after it.
   * - Window write of a context with a grant in the pending store
     - The stored grant takes words 0 and 1 of the context as they are when
       it leaves the store, and its offset is the context's next offset at
       that time less its length. A grant stays on the port of its check.
       Software cannot see whether a grant is queued, parked or stored, so
       a window write of a context between the handshake of a passing
       descriptor and its done entry gives that grant either the old or the
       new destination, SGL and offset, and software must not make one
       (release 2.1 kept the old values for every waiting grant).
   * - Refill and window access on the same context
     - The window access goes first at the arbiter. A window write before
       the refill's RAM read applies to the grant, and one after it does
       not.
   * - Write-back and a read of the same context
     - The write-back has the RAM. A descriptor that read the context
       before the write-back landed takes the written value by forwarding,
       so every descriptor sees the next offset of the one before it.
   * - Two descriptors for one context
     - Processed in order of acceptance. The second is checked against the
       next offset written by the first. A stream keeps one descriptor in
       flight for each context (Descriptor stream). A second passing
       descriptor while the first waits in the pending store holds the check
       stage until the first has moved on to the park.
   * - Two descriptors for one port
     - Their grants are sent in order of acceptance. When the destinations
       differ, the first grant's frames are all sent before the connection
       is closed and the second opens.
   * - Grant queue full (2 grants a port)
     - A passing descriptor for that port waits in the port's park, which
       holds one grant, and then in the pending store, which holds one grant
       for each context, in order of acceptance, and descriptors for other
       ports go on. The check stage holds a passing descriptor only while
       its context already has a grant in the store, which a stream that
       keeps the Descriptor stream rule never gives, and descriptors behind
       it then wait, whatever their port. A descriptor that fails its check
       does not wait for grant queue space.
   * - Port buffer read and write
     - The frame builder's read wins in a read cycle that it claims (its
       FIFO holds fewer than 16 words), and the write waits one cycle in the
       alignment path, with ``axi_rready`` falling only if the skid buffer
       fills. In an unclaimed read cycle the write wins and the read waits
       four cycles.
   * - Tags all in use
     - A frame's first read waits in its port's address register until a
       tag is freed, and the walker passes the port over. No read is lost.
   * - Slots of a port all in use
     - The walker passes the port over, and the other ports keep their
       turns.
   * - Burst queue of a port full
     - The port's next read waits, and the walker passes the port over.
   * - Frame queue of a port
     - Cannot overflow, because a frame holds a slot.
   * - Done queue full (16 entries)
     - A completion or a failed check waits until software pops an entry.
       A failed check needs two free entries, so the last one is kept for
       a completion. No entry is lost. Each port holds up to two finished
       grants outside its grant queue. A further waiting grant keeps its
       place in the grant queue, and descriptors behind it may then wait
       too.
   * - Completion and failed check in the same cycle
     - Both are taken when there is room, the completion first.
   * - DONE read and a new entry in the same cycle
     - Both take effect, and the read returns the oldest entry (see DONE).
   * - SGE window write while a grant uses that SGE
     - Not checked. Software must not do it, and the order is free.
   * - Window access and the walker on the SGE store
     - Both complete. The order between them is free.
   * - Done entries
     - Grants of one port complete in order. A failed check may pass
       earlier grants of its port, and the order across ports is free.
